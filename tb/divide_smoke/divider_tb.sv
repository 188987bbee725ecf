// ============================================================================
// divider_tb.sv  --  smoke testbench for the centroid divider
// ============================================================================
module divider_tb;
  import ccu_pkg::*;

  localparam int SOURCES   = CHIPS + 1;
  localparam int LATENCY   = 19;      // input transfer to output transfer
  localparam int MAX_ITEMS = 70000;

  // ---------------------------------------------------------------- clock and reset
  logic clk;
  logic rst;

  initial begin
    clk = 1'b0;
    rst = 1'b1;
    forever #5 clk = ~clk;
  end

  // ---------------------------------------------------------------- device
  cluster_t [SOURCES-1:0] in_data;
  logic     [SOURCES-1:0] in_valid;
  logic     [SOURCES-1:0] in_ready;
  rec_t                   out_data;
  logic                   out_valid;
  logic                   out_ready;

  centroid_divider dut (.*);

  // ---------------------------------------------------------------- vectors
  logic [3:0]   item_source   [MAX_ITEMS];
  cluster_t     item_cluster  [MAX_ITEMS];
  rec_t         item_expected [MAX_ITEMS];
  logic [127:0] item_hits     [MAX_ITEMS];
  int           item_count;

  task automatic load(input string path);
    int           file, fields, source;
    logic [63:0]  q, sx, sy, st, size, t_first, flags, x, y, t, charge, rsize, rflags;
    logic [127:0] hits_in, hits_out;
    string        line;
    item_count = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL divide-smoke: cannot open %s", path);
      $finish(1);
    end
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() == 0 || line[0] == "#")
        continue;
      fields = $sscanf(line, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                       source, q, sx, sy, st, size, t_first, flags, hits_in,
                       x, y, t, charge, rsize, rflags, hits_out);
      if (fields != 16) begin
        $display("FAIL divide-smoke: unparsed line '%s'", line);
        $finish(1);
      end
      item_source[item_count]   = 4'(source);
      item_cluster[item_count]  = {Q_W'(q), SX_W'(sx), SY_W'(sy), ST_W'(st), SIZE_W'(size),
                                   TIME_W'(t_first), TIME_W'(t_first) + 32'd77, 8'(flags), hits_in};
      item_expected[item_count] = {16'(x), 16'(y), 32'(t), 16'(charge), 8'(rsize), 8'(rflags),
                                   hits_out};
      item_hits[item_count]     = hits_out;
      item_count++;
    end
    $fclose(file);
  endtask

  // ---------------------------------------------------------------- scoreboard
  // chip_hits is unique per line, so it finds the line of each record
  int     pending [$];
  longint accepted_at [MAX_ITEMS];
  longint cycle;
  int     errors;
  int     received;
  int     latency, latency_min, latency_max;

  initial begin
    cycle       = 0;
    errors      = 0;
    received    = 0;
    latency_min = 1 << 30;
    latency_max = 0;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // no unknown flow control once the first reset edge has passed
  always @(negedge clk)
    if (cycle > 1 && ($isunknown(in_ready) || $isunknown(out_valid))) begin
      errors++;
      $display("error: unknown ready %b or out_valid %b", in_ready, out_valid);
    end

  function automatic int find_pending(input logic [127:0] hits);
    int found = -1;
    for (int k = 0; k < pending.size(); k++)
      if (item_hits[pending[k]] == hits)
        found = k;
    return found;
  endfunction

  always @(posedge clk)
    if (out_valid && out_ready) begin
      int   slot;
      rec_t expected;
      slot = find_pending(out_data.chip_hits);
      if (rst) begin
        errors++;
        $display("error: record left during reset");
      end
      if (slot < 0) begin
        errors++;
        $display("error: unexpected record %h hits %h", out_data.record, out_data.chip_hits);
      end else begin
        expected = item_expected[pending[slot]];
        if (expected != out_data) begin
          errors++;
          if (errors < 10)
            $display("error: record %h, expected %h (hits %h)", out_data.record,
                     expected.record, out_data.chip_hits);
        end
        latency = int'(cycle - accepted_at[pending[slot]]);
        if (latency < latency_min) latency_min = latency;
        if (latency > latency_max) latency_max = latency;
        pending.delete(slot);
        received++;
      end
    end

  // ---------------------------------------------------------------- sources
  // valid holds until the transfer, as the stream rules require
  int gap_percent   = 30;
  int stall_percent = 20;

  // each source walks the vector list for its own lines, up to the limit
  int presented [SOURCES];
  int cursor    [SOURCES];
  int limit     = 0;

  function automatic int next_line(input int source, input int from);
    int line = from;
    while (line < limit && item_source[line] != 4'(source))
      line++;
    return line;
  endfunction

  for (genvar i = 0; i < SOURCES; i++) begin : driver
    always @(posedge clk) begin
      if (in_valid[i] && in_ready[i]) begin
        if (rst) begin
          errors++;
          $display("error: source %0d moved during reset", i);
        end
        accepted_at[presented[i]] = cycle;
        pending.push_back(presented[i]);
      end
      if ((in_valid[i] && in_ready[i]) || !in_valid[i]) begin
        in_valid[i] <= 1'b0;
        cursor[i] = next_line(i, cursor[i]);
        if (cursor[i] < limit && $urandom_range(99) >= gap_percent) begin
          presented[i] <= cursor[i];
          in_data[i]   <= item_cluster[cursor[i]];
          in_valid[i]  <= 1'b1;
          cursor[i]++;
        end
      end
    end
  end

  always @(posedge clk)
    out_ready <= $urandom_range(99) >= stall_percent;

  // ---------------------------------------------------------------- checks
  function automatic int queued();
    int count = 0;
    for (int i = 0; i < SOURCES; i++)
      count += (next_line(i, cursor[i]) < limit) ? 1 : 0;
    return count;
  endfunction

  task automatic restart(input int lines);
    limit = lines;
    for (int i = 0; i < SOURCES; i++)
      cursor[i] = 0;
  endtask

  task automatic drain(input int cycles);
    int waited = 0;
    while ((pending.size() > 0 || queued() > 0 || in_valid != '0) && waited < cycles) begin
      @(posedge clk);
      waited++;
    end
  endtask

  string path;
  int    moved;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $display("FAIL divide-smoke: no +vectors= file given");
      $finish(1);
    end
    load(path);
    in_valid = '0;
    out_ready = 1'b0;

    // random gaps and output stalls over every vector
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    restart(item_count);
    drain(item_count * 20 + 1000);
    if (pending.size() != 0 || received != item_count) begin
      errors++;
      $display("error: %0d of %0d records came out", received, item_count);
    end
    if (latency_min != LATENCY || latency_max < LATENCY) begin
      errors++;
      $display("error: latency %0d..%0d, expected %0d without stalls", latency_min, latency_max,
               LATENCY);
    end
    $display("records %0d, latency %0d cycles (%0d with stalls)", received, latency_min,
             latency_max);

    // throughput with every source busy and the output always ready
    gap_percent = 0;
    stall_percent = 0;
    received = 0;
    restart(item_count);
    repeat (LATENCY + 5) @(posedge clk);
    moved = received;
    repeat (1000) @(posedge clk);
    moved = received - moved;
    if (moved != 1000) begin
      errors++;
      $display("error: %0d records in 1000 cycles with all sources busy", moved);
    end
    $display("throughput %0d records in 1000 cycles", moved);
    drain(10000);

    // one busy source alone still moves an item every cycle
    restart(item_count);
    for (int i = 0; i < SOURCES - 1; i++)
      cursor[i] = item_count;
    repeat (LATENCY + 5) @(posedge clk);
    moved = received;
    repeat (100) @(posedge clk);
    moved = received - moved;
    if (moved != 100) begin
      errors++;
      $display("error: %0d records in 100 cycles from the merger alone", moved);
    end
    drain(10000);

    // reset in mid-traffic, then a transfer in the first cycle after it
    gap_percent = 10;
    stall_percent = 10;
    restart(item_count < 400 ? item_count : 400);
    repeat (30) @(posedge clk);
    rst <= 1'b1;
    @(posedge clk);
    pending.delete();
    repeat (3) begin
      @(posedge clk);
      if (in_ready != '0 || out_valid) begin
        errors++;
        $display("error: ready %b or out_valid %b during reset", in_ready, out_valid);
      end
    end
    rst <= 1'b0;
    @(negedge clk);
    if (in_ready == '0 || (in_valid & in_ready) == '0) begin
      errors++;
      $display("error: no transfer in the first cycle after reset (valid %b ready %b)",
               in_valid, in_ready);
    end
    drain(20000);
    if (pending.size() != 0) begin
      errors++;
      $display("error: %0d records lost after reset", pending.size());
    end

    if (errors == 0)
      $display("PASS divide-smoke");
    else
      $display("FAIL divide-smoke: %0d errors", errors);
    $finish(errors != 0);
  end

endmodule
