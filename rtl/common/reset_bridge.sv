// ============================================================================
// reset_bridge.sv  --  joint reset handshake for a two-clock crossing
// ============================================================================
module reset_bridge (
  input  logic write_clk,
  input  logic write_rst,
  output logic write_hold,
  output logic write_clear,

  input  logic read_clk,
  input  logic read_rst,
  output logic read_hold,
  output logic read_clear
);

  typedef enum logic [2:0] {
    READ_IDLE,
    READ_REQUEST,
    READ_HOLD,
    READ_DROP,
    READ_SETTLE
  } read_state_t;

  read_state_t read_state;
  logic        read_request;
  logic        acknowledge_at_read;
  logic        alarm_at_read;
  initial read_state = READ_IDLE;

  // ---------------------------------------------------------------- write side
  logic request_at_write;
  logic acknowledge_early;
  logic acknowledge;
  logic alarm;
  initial acknowledge_early = 1'b0;
  initial acknowledge       = 1'b0;
  initial alarm             = 1'b0;

  // The handshake flops have no reset. They start at zero from configuration
  // and keep their value through a reset of either side.
  sync_bits #(.WIDTH(1)) request_sync (
    .clk (write_clk),
    .rst (1'b0),
    .in  (read_request),
    .out (request_at_write)
  );

  always_ff @(posedge write_clk) begin
    acknowledge_early <= request_at_write;
    acknowledge       <= acknowledge_early;

    if (write_rst)
      alarm <= 1'b1;
    else if (request_at_write)
      alarm <= 1'b0;
  end

  assign write_hold  = write_rst | alarm | request_at_write | acknowledge_early | acknowledge;
  assign write_clear = acknowledge_early & ~request_at_write;

  // ---------------------------------------------------------------- read side
  // The read side leads each clear cycle and clears its pointer first. The
  // write side clears its own only when request falls, so neither pointer is
  // cleared while the other side still samples it.
  sync_bits #(.WIDTH(2)) write_flags_sync (
    .clk (read_clk),
    .rst (1'b0),
    .in  ({acknowledge, alarm}),
    .out ({acknowledge_at_read, alarm_at_read})
  );

  always_ff @(posedge read_clk) begin
    case (read_state)
      READ_IDLE:    if (read_rst || alarm_at_read) read_state <= READ_REQUEST;
      READ_REQUEST: if (acknowledge_at_read)       read_state <= READ_HOLD;
      READ_HOLD:    if (!read_rst && !alarm_at_read) read_state <= READ_DROP;
      READ_DROP:    if (!acknowledge_at_read)      read_state <= READ_SETTLE;
      default:                                     read_state <= READ_IDLE;
    endcase
  end

  assign read_request = (read_state == READ_REQUEST) || (read_state == READ_HOLD);
  assign read_hold    = read_rst || (read_state != READ_IDLE);
  assign read_clear   = (read_state == READ_REQUEST) && acknowledge_at_read;

endmodule
