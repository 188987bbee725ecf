// ============================================================================
// eth_dispatch.sv  --  hand record groups to the free ports
// ============================================================================
module eth_dispatch
  import eth_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,

  input  logic [95:0]               out_record,
  input  logic                      out_last,
  input  logic                      out_valid,
  output logic                      out_ready,

  input  logic [PORTS-1:0]          port_open,
  input  logic [PORTS-1:0]          port_paused,
  output logic [PORTS-1:0]          group_write_enable,
  output logic [GROUP_WORDS_W-1:0]  group_write_address,
  output logic [31:0]               group_write_data,
  output logic [PORTS-1:0]          group_close,
  output logic [6:0]                group_count,
  output logic [31:0]               group_sequence,
  output logic                      group_marker
);

  logic        target_valid;
  logic        target;
  logic        last_served;
  logic        choice;
  logic [95:0] held;
  logic        held_valid;
  logic        held_closing;
  logic        free_known;
  logic [PORTS-1:0] free;
  logic [1:0]  close_wait;
  logic [1:0]  lane;
  logic [6:0]  position;
  logic        accept;
  logic        record_marker;
  logic [6:0]  records;
  logic        marker_seen;

  // ---------------------------------------------------------------- port choice
  // With both ports free the one after the port served last takes the group.
  // Space and enable are registered, so a new group waits two cycles after a
  // close until they show the half just filled. A pause counts at once.
  logic [PORTS-1:0] open_step;

  assign free = open_step & ~port_paused;

  always_ff @(posedge clk) begin
    open_step  <= port_open;
    close_wait <= {close_wait[0], group_close != '0};
    if (rst)
      close_wait <= '0;
  end

  assign free_known    = close_wait == '0;
  assign choice        = free[!last_served] ? !last_served : last_served;
  assign position      = records + 7'(held_valid);
  assign record_marker = held[15:8] == 8'h00;
  assign group_count   = records + 7'd1;
  assign group_marker  = marker_seen | record_marker;
  assign out_ready     = !rst && (!held_valid || (lane == 2'd2 && !held_closing)) &&
                         (target_valid || (free_known && free != '0));
  assign accept        = out_valid && out_ready;

  // ---------------------------------------------------------------- group writes
  always_comb begin
    group_write_enable = '0;
    group_close        = '0;
    if (held_valid) begin
      group_write_enable[target] = 1'b1;
      group_close[target]        = lane == 2'd2 && held_closing;
    end
    case (lane)
      2'd0:    group_write_data = held[95:64];
      2'd1:    group_write_data = held[63:32];
      default: group_write_data = held[31:0];
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      target_valid        <= 1'b0;
      target              <= 1'b0;
      last_served         <= 1'b1;
      held_valid          <= 1'b0;
      lane                <= '0;
      group_write_address <= '0;
      records             <= '0;
      marker_seen         <= 1'b0;
      group_sequence      <= '0;
    end else begin
      if (held_valid) begin
        group_write_address <= group_write_address + 1'b1;
        lane                <= (lane == 2'd2) ? 2'd0 : lane + 1'b1;
        if (lane == 2'd2) begin
          held_valid <= 1'b0;
          if (held_closing) begin
            target_valid        <= 1'b0;
            group_write_address <= '0;
            records             <= '0;
            marker_seen         <= 1'b0;
            group_sequence      <= group_sequence + 1'b1;
          end else begin
            records     <= records + 1'b1;
            marker_seen <= group_marker;
          end
        end
      end

      if (accept) begin
        held         <= out_record;
        held_closing <= out_last || position == 7'(GROUP_MAX - 1);
        held_valid   <= 1'b1;
        if (!target_valid) begin
          target_valid <= 1'b1;
          target       <= choice;
          last_served  <= choice;
        end
      end
    end
  end

endmodule
