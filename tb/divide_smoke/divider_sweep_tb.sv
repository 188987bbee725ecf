// ============================================================================
// divider_sweep_tb.sv  --  divider against exact division over every q
// ============================================================================
module divider_sweep_tb;
  import ccu_pkg::*;

  localparam longint unsigned Q_LAST      = (64'd1 << Q_W) - 1;
  localparam longint unsigned TIME_LIMIT  = (64'd1 << 23) - 1;
  localparam longint unsigned FIELD_LIMIT = 65535;

  logic clk;
  logic rst;

  initial begin
    clk = 1'b0;
    rst = 1'b1;
    forever #5 clk = ~clk;
  end

  // ---------------------------------------------------------------- device
  cluster_t [CHIPS:0] in_data;
  logic     [CHIPS:0] in_valid;
  logic     [CHIPS:0] in_ready;
  rec_t               out_data;
  logic               out_valid;

  centroid_divider dut (
    .clk, .rst, .in_data, .in_valid, .in_ready, .out_data, .out_valid, .out_ready(1'b1));

  // ---------------------------------------------------------------- reference
  function automatic logic [RECORD_W-1:0] reference(input cluster_t c);
    longint unsigned q, x, y, offset;
    logic            saturated;
    q = 64'(c.q);
    saturated = c.q > Q_W'(FIELD_LIMIT) || c.size > SIZE_W'(255);
    if (q == 0) begin
      x = FIELD_LIMIT;
      y = FIELD_LIMIT;
      offset = 0;
    end else begin
      x = (64 * 64'(c.sx) + q) / (2 * q);
      y = (64 * 64'(c.sy) + q) / (2 * q);
      offset = (32 * 64'(c.st) + q) / (2 * q);
      if (x > FIELD_LIMIT) x = FIELD_LIMIT;
      if (y > FIELD_LIMIT) y = FIELD_LIMIT;
      if (offset > TIME_LIMIT) begin
        offset = TIME_LIMIT;
        saturated = 1'b1;
      end
    end
    return {16'(x), 16'(y), 32'(64'(c.t_first) * 16 + offset),
            (c.q > Q_W'(FIELD_LIMIT)) ? 16'hFFFF : c.q[15:0],
            (c.size > SIZE_W'(255)) ? 8'hFF : c.size[7:0],
            (c.flags & 8'b1101_1111) | (saturated ? 8'b0000_1000 : 8'b0)};
  endfunction

  // numerators next to a quotient boundary, moved by a few units at random
  function automatic cluster_t pick(input longint unsigned q, input int variant);
    cluster_t        c;
    longint unsigned k, limit, value;
    c = '0;
    c.q = Q_W'(q);
    k = 64'($urandom) % (variant == 0 ? 65536 : 2048);
    value = ((2 * k + 1) * q - 64'($urandom_range(2))) / 64;
    c.sx = (value > (64'd1 << SX_W) - 1) ? '1 : SX_W'(value);
    k = 64'($urandom) % 65536;
    value = ((2 * k + 1) * q - 64'($urandom_range(2))) / 64;
    c.sy = (value > (64'd1 << SY_W) - 1) ? '1 : SY_W'(value);
    limit = (variant == 0) ? TIME_LIMIT + 2 : 64'd1 << 22;
    k = {$urandom, $urandom} % limit;
    value = ((2 * k + 1) * q - 64'($urandom_range(2))) / 32;
    c.st = (value > (64'd1 << ST_W) - 1) ? '1 : ST_W'(value);
    c.size = SIZE_W'($urandom);
    c.t_first = $urandom;
    c.flags = 8'($urandom);
    c.chip_hits = {$urandom, $urandom, $urandom, $urandom};
    return c;
  endfunction

  // ---------------------------------------------------------------- run
  // One source, always ready, so records leave in order.
  logic [RECORD_W-1:0] expected [$];
  longint unsigned     stride, q, checked;
  int                  errors;

  always @(posedge clk)
    if (out_valid) begin
      if (expected.size() == 0) begin
        errors++;
        $display("error: record %h with nothing expected", out_data.record);
      end else begin
        if (out_data.record != expected[0]) begin
          errors++;
          if (errors < 10)
            $display("error: record %h, expected %h", out_data.record, expected[0]);
        end
        void'(expected.pop_front());
        checked++;
      end
    end

  // the next cluster is loaded on each transfer
  logic finished;

  always @(posedge clk)
    if (!rst && !finished && (!in_valid[CHIPS] || in_ready[CHIPS])) begin
      if (in_valid[CHIPS])
        expected.push_back(reference(in_data[CHIPS]));
      if (q > Q_LAST) begin
        in_valid[CHIPS] <= 1'b0;
        finished <= 1'b1;
      end else begin
        in_data[CHIPS]  <= pick(q, int'(q % 2));
        in_valid[CHIPS] <= 1'b1;
        q = (q == Q_LAST) ? Q_LAST + 1 : (q + stride > Q_LAST ? Q_LAST : q + stride);
      end
    end

  initial begin
    if (!$value$plusargs("stride=%d", stride) || stride == 0) begin
      $display("FAIL divide-sweep-rtl: no +stride= given");
      $finish(1);
    end
    errors = 0;
    checked = 0;
    finished = 1'b0;
    q = 1;
    in_valid = '0;
    in_data = '0;
    repeat (3) @(posedge clk);
    rst = 1'b0;
    wait (finished);
    repeat (40) @(posedge clk);

    if (expected.size() != 0) begin
      errors++;
      $display("error: %0d records missing", expected.size());
    end
    $display("%0d clusters checked, stride %0d", checked, stride);
    if (errors == 0)
      $display("PASS divide-sweep-rtl");
    else
      $display("FAIL divide-sweep-rtl: %0d errors", errors);
    $finish(errors != 0);
  end

endmodule
