// ============================================================================
// crossing_reset_tb.sv  --  cdc_fifo and handshake_xfer under random resets
// ============================================================================
`timescale 1ns/1ps

module crossing_reset_tb;

  logic write_clk = 1'b0;
  logic read_clk  = 1'b0;
  logic write_rst = 1'b1;
  logic read_rst  = 1'b1;

  always #4.1 write_clk = ~write_clk;
  always #6.3 read_clk  = ~read_clk;

  // ---------------------------------------------------------------- devices
  logic [31:0] fifo_in = '0, fifo_out;
  logic        fifo_in_valid = 1'b0, fifo_in_ready, fifo_out_valid, fifo_out_ready = 1'b0;
  logic        discard_valid;
  logic [4:0]  discard_count;

  cdc_fifo #(.WIDTH(32), .DEPTH_LOG2(4)) fifo (
    .write_clk     (write_clk),
    .write_rst     (write_rst),
    .write_data    (fifo_in),
    .write_valid   (fifo_in_valid),
    .write_ready   (fifo_in_ready),
    .read_clk      (read_clk),
    .read_rst      (read_rst),
    .read_data     (fifo_out),
    .read_valid    (fifo_out_valid),
    .read_ready    (fifo_out_ready),
    .discard_valid (discard_valid),
    .discard_count (discard_count)
  );

  logic [31:0] xfer_in = '0, xfer_out;
  logic        xfer_in_valid = 1'b0, xfer_in_ready, xfer_out_valid, xfer_out_ready = 1'b0;

  handshake_xfer #(.WIDTH(32)) xfer (
    .src_clk   (write_clk),
    .src_rst   (write_rst),
    .src_data  (xfer_in),
    .src_valid (xfer_in_valid),
    .src_ready (xfer_in_ready),
    .dst_clk   (read_clk),
    .dst_rst   (read_rst),
    .dst_data  (xfer_out),
    .dst_valid (xfer_out_valid),
    .dst_ready (xfer_out_ready)
  );

  // ---------------------------------------------------------------- traffic
  int   written = 0, read_count = 0, discarded = 0, errors = 0;
  int   xfer_sent = 0, xfer_taken = 0;
  logic [31:0] fifo_expected = '0, xfer_last = '0;
  bit   ignore_discards = 1'b0;
  bit   running = 1'b1;

  task automatic error(input string what);
    errors++;
    if (errors < 5) $display("error: %s at %0t", what, $time);
  endtask

  always @(posedge write_clk) begin
    if (fifo_in_valid && fifo_in_ready) begin
      fifo_in <= fifo_in + 32'd1;
      written++;
    end
    if (xfer_in_valid && xfer_in_ready) begin
      xfer_in <= xfer_in + 32'd1;
      xfer_sent++;
    end
    fifo_in_valid <= running && ($urandom % 4 != 0);
    xfer_in_valid <= running && ($urandom % 2 != 0);
  end

  always @(posedge read_clk) begin
    fifo_out_ready <= $urandom % 3 != 0;
    xfer_out_ready <= $urandom % 3 != 0;
    if (discard_valid && !ignore_discards) begin
      discarded     += int'(discard_count);
      fifo_expected += 32'(discard_count);
    end
    if (fifo_out_valid && fifo_out_ready) begin
      if (fifo_out !== fifo_expected) error("FIFO word out of order or repeated");
      fifo_expected = fifo_out + 32'd1;
      read_count++;
    end
    if (xfer_out_valid && xfer_out_ready) begin
      if (xfer_taken > 0 && xfer_out <= xfer_last) error("handshake word repeated or out of order");
      xfer_last = xfer_out;
      xfer_taken++;
    end
  end

  // no transfer is accepted while the logic behind it is in reset
  always @(negedge write_clk)
    if (write_rst && (fifo_in_ready || xfer_in_ready)) error("ready during write reset");

  always @(negedge read_clk)
    if (read_rst && (fifo_out_valid || xfer_out_valid)) error("valid during read reset");

  // ---------------------------------------------------------------- resets
  initial begin
    ignore_discards = $test$plusargs("ignore_discards");
    #50;
    write_rst = 1'b0;
    read_rst  = 1'b0;
    repeat (300) begin
      #($urandom % 3000);
      case ($urandom % 3)
        0: begin
          @(posedge write_clk) write_rst <= 1'b1;
          repeat (1 + $urandom % 5) @(posedge write_clk);
          write_rst <= 1'b0;
        end
        1: begin
          @(posedge read_clk) read_rst <= 1'b1;
          repeat (1 + $urandom % 5) @(posedge read_clk);
          read_rst <= 1'b0;
        end
        default: begin
          @(posedge read_clk) read_rst <= 1'b1;
          #($urandom % 40);
          @(posedge write_clk) write_rst <= 1'b1;
          #($urandom % 100);
          @(posedge read_clk) read_rst <= 1'b0;
          @(posedge write_clk) write_rst <= 1'b0;
        end
      endcase
    end
    running = 1'b0;
    #5000;
    $display("FIFO: written %0d, read %0d, discarded %0d; handshake: sent %0d, taken %0d",
             written, read_count, discarded, xfer_sent, xfer_taken);
    if (written != read_count + discarded) error("FIFO words neither read nor reported");
    if (xfer_taken == 0 || xfer_taken > xfer_sent) error("handshake count");
    if (errors == 0) $display("PASS crossing-reset");
    else             $display("FAIL crossing-reset: %0d errors", errors);
    $finish;
  end

endmodule
