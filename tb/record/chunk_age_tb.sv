// ============================================================================
// chunk_age_tb.sv  --  chunk time-out against the microsecond prescaler
// ============================================================================
module chunk_age_tb;
  import ccu_pkg::*;
  import record_pkg::*;

  localparam int CLOCK_MHZ = 125;
  localparam int PERIOD_NS = 8;

  logic                        clk = 1'b0;
  logic                        rst = 1'b1;
  logic [RECORD_W-1:0]         fifo_data = RECORD_W'('h123);
  logic                        fifo_valid = 1'b0;
  logic                        fifo_ready;
  logic [15:0]                 chunk_timeout = 16'd1;
  logic                        chunk_ready;
  logic [CHUNK_WORDS_LOG2-1:0] fetch_address = '0;
  logic [31:0]                 fetch_data;

  always #(PERIOD_NS / 2) clk = ~clk;

  record_chunker #(.CLOCK_MHZ(CLOCK_MHZ)) dut (
    .clk, .rst, .fifo_data, .fifo_valid, .fifo_ready,
    .chunk_timeout, .ring_idle (1'b1),
    .chunk_ready, .chunk_granted (1'b0), .fetch_enable (1'b0), .fetch_address, .fetch_data
  );

  int errors = 0;
  int runs   = 0;

  // ---------------------------------------------------------------- one record
  // One record enters at the given cycle after reset, and the chunk must not
  // close before CHUNK_TIMEOUT has passed, nor more than a microsecond later.
  // Inputs change on the falling edge, so the handshake is seen as the
  // chunker sees it.
  task automatic one_record(input int timeout_us, input int delay);
    realtime taken;
    realtime waited;
    rst = 1'b1;
    chunk_timeout = 16'(timeout_us);
    repeat (3) @(negedge clk);
    rst = 1'b0;
    repeat (delay) @(negedge clk);
    fifo_valid = 1'b1;
    while (!fifo_ready) @(negedge clk);
    taken = $realtime + PERIOD_NS / 2;
    @(negedge clk);
    fifo_valid = 1'b0;
    while (!chunk_ready && $realtime - taken < 1000.0 * (timeout_us + 3)) @(negedge clk);
    waited = $realtime - PERIOD_NS / 2 - taken;
    runs++;
    if (!chunk_ready) begin
      errors++;
      $display("error: CHUNK_TIMEOUT %0d, record at cycle %0d: no close within %0.0f ns", timeout_us,
               delay, waited);
    end else if (waited < 1000.0 * timeout_us || waited > 1000.0 * (timeout_us + 1) + 64.0) begin
      errors++;
      $display("error: CHUNK_TIMEOUT %0d, record at cycle %0d: chunk closed %0.0f ns after it", timeout_us,
               delay, waited);
    end
  endtask

  initial begin
    // every prescaler phase at the least time-out, a few at 3 us
    for (int delay = 0; delay < CLOCK_MHZ; delay++)
      one_record(1, delay);
    for (int delay = 0; delay < CLOCK_MHZ; delay += 31)
      one_record(3, delay);

    // the largest time-out must still close
    one_record(65535, 60);

    if (errors == 0) $display("PASS chunk-age: %0d runs", runs);
    else             $display("FAIL chunk-age: %0d of %0d runs wrong", errors, runs);
    $finish;
  end

endmodule
