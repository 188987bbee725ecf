// ============================================================================
// sys_counters.sv  --  port and record counters in block RAM, clk_sys
// ============================================================================
module sys_counters #(
  parameter int SOURCES = 21,
  parameter int W       = 16
) (
  input  logic                        clk,
  input  logic                        rst,

  input  logic [SOURCES-1:0][W-1:0]   add,

  input  logic                        read_request,
  input  logic [4:0]                  read_index,
  output logic                        read_done,
  output logic [47:0]                 read_value,

  input  logic                        clear,
  output logic                        clear_busy
);

  // ==========================================================================
  // Accumulators
  // ==========================================================================
  // The inputs are registered, so a clear empties every event that arrived
  // before its cycle and keeps the one that arrives in it. Accumulators and
  // the store have no reset.
  // The sweep runs over 24 slots in three groups of eight. Slots beyond the
  // sources carry nothing.
  localparam int SLOTS = 24;

  logic [4:0]                 sweep;
  logic [SLOTS-1:0]           take;
  logic [SOURCES-1:0][W-1:0]  add_q;
  logic [SOURCES-1:0][W-1:0]  accumulator;
  logic [SLOTS-1:0][W-1:0]    sum;
  initial begin
    sweep       = '0;
    take        = SLOTS'(1);
    accumulator = '0;
  end

  always_comb begin
    sum = '0;
    for (int s = 0; s < SOURCES; s++)
      sum[s] = accumulator[s] + add_q[s];
  end

  always_ff @(posedge clk) begin
    add_q <= add;
    for (int s = 0; s < SOURCES; s++) begin
      if (clear || take[s]) accumulator[s] <= '0;
      else                  accumulator[s] <= sum[s];
    end
    sweep <= (sweep == 5'(SLOTS - 1)) ? '0 : sweep + 1'b1;
    take  <= {take[SLOTS-2:0], take[SLOTS-1]};
  end

  // ==========================================================================
  // Read requests and clear
  // ==========================================================================
  logic               read_pending;
  logic [4:0]         read_slot;
  logic [SOURCES-1:0] zero_pending;
  logic [SOURCES-1:0] zero_next;
  initial zero_pending = '0;
  initial clear_busy   = 1'b0;

  // clear_busy is a flop, because the shutter sequencing waits on it
  assign zero_next = clear ? '1 : zero_pending & ~take[SOURCES-1:0];

  always_ff @(posedge clk) begin
    zero_pending <= zero_next;
    clear_busy   <= zero_next != '0;
  end

  // ==========================================================================
  // Fold pipeline
  // ==========================================================================
  // The taken sum is picked within its group in the cycle of the take and
  // between groups one cycle later. An entry comes back only after 24
  // cycles, so the store needs no forwarding.
  // Bits [35:0] fill one block RAM and bits [47:36] sit in distributed RAM,
  // which keeps the store to a single EBR. A read never meets the write of
  // its own entry, so no bypass is built around the block RAM output.
  (* ram_style = "block", no_rw_check *)       logic [35:0] memory_low  [32];
  (* ram_style = "distributed", no_rw_check *) logic [11:0] memory_high [32];
  logic [47:0] stored;
  initial for (int i = 0; i < 32; i++) begin
    memory_low[i]  = '0;
    memory_high[i] = '0;
  end

  // The taken sum is an AND-OR over the one-hot take ring, which is cheaper
  // than a multiplexer on the binary slot number.
  logic [2:0][W-1:0] part_b, taken;

  always_comb begin
    taken = '0;
    for (int s = 0; s < SOURCES; s++)
      taken[s / 8] = taken[s / 8] | (sum[s] & {W{take[s]}});
  end

  logic [W-1:0] delta_b;
  logic [4:0]   index_p, index_b, index_c, index_d;
  logic         zero_p, zero_b, zero_c, zero_d;
  logic         hit_p, hit_b, hit_c, hit_d;
  logic [47:0]  stored_p;
  logic [47:0]  base_c;
  logic [W-1:0] delta_c;
  logic [24:0]  low_d;
  logic [23:0]  high_d;
  logic [47:0]  value_d;

  always_ff @(posedge clk) begin
    stored_p <= {memory_high[sweep], memory_low[sweep]};
    part_b   <= taken;
    index_p  <= sweep;
    zero_p   <= |(zero_pending & take[SOURCES-1:0]);
    hit_p    <= read_pending && !read_request && read_slot == sweep;

    stored  <= stored_p;
    delta_b <= part_b[0] | part_b[1] | part_b[2];
    index_b <= index_p;
    zero_b  <= zero_p;
    hit_b   <= hit_p;

    index_c <= index_b;
    zero_c  <= zero_b;
    hit_c   <= hit_b;
    base_c  <= zero_b ? 48'd0 : stored;
    delta_c <= delta_b;

    index_d <= index_c;
    zero_d  <= zero_c;
    hit_d   <= hit_c;
    low_d   <= {1'b0, base_c[23:0]} + 25'(delta_c);
    high_d  <= base_c[47:24];

    if (index_d < 5'(SOURCES)) begin
      memory_low[index_d]  <= value_d[35:0];
      memory_high[index_d] <= value_d[47:36];
    end
  end

  assign value_d = {high_d + 24'(low_d[24]), low_d[23:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      read_done    <= 1'b0;
    end else begin
      read_done <= 1'b0;
      if (read_request) begin
        read_pending <= 1'b1;
        read_slot    <= read_index;
      end else if (hit_d) begin
        read_pending <= 1'b0;
        read_done    <= 1'b1;
        read_value   <= value_d;
      end
    end
  end

  logic unused;
  assign unused = ^{zero_d};

endmodule
