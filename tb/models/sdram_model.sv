// ============================================================================
// sdram_model.sv  --  16M x 32 SDR SDRAM with pin timing checks
// ============================================================================
`timescale 1ns/1ps

module sdram_model #(
  // Words modelled, as {row, bank, column}. Rows above it are reported.
  parameter int  ADDRESS_W     = 24,

  // Data sheet figures of a -6 speed part at CL 3 (assumed)
  parameter real T_AC          = 5.4,
  parameter real T_OH          = 2.5,
  parameter real T_IS          = 1.5,
  parameter real T_IH          = 0.8,
  parameter real T_RCD         = 18.0,
  parameter real T_RP          = 18.0,
  parameter real T_RAS         = 42.0,
  parameter real T_RFC         = 60.0,
  parameter real T_WR          = 12.0,
  parameter real T_REFI        = 7812.5,
  parameter real T_INIT        = 100000.0,
  parameter int  MAX_POSTPONED = 8,

  // Board flight time of read data (assumed)
  parameter real T_BOARD_OUT   = 0.0
) (
  input  logic        clk,
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [12:0] a,
  input  logic [3:0]  dqm,
  inout  wire  [31:0] dq
);

  localparam int COLUMN_W = 9;
  localparam int ROW_W    = ADDRESS_W - COLUMN_W - 2;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("%0t ps sdram_model: %s", $realtime, message);
  endtask

  // ==========================================================================
  // Storage and state
  // ==========================================================================
  logic [31:0] memory [1 << ADDRESS_W];

  logic        bank_active [4];
  logic [12:0] bank_row    [4];
  longint      bank_activated [4];
  longint      bank_precharged [4];
  longint      bank_written [4];

  logic        mode_set;
  int          cas_latency;
  int          burst_length;
  realtime     refreshed;
  int          refresh_count;
  realtime     refresh_base;
  logic        refresh_started;
  realtime     first_edge;
  logic        clock_seen;

  // burst engine
  logic        burst_active;
  logic        burst_write;
  logic [1:0]  burst_bank;
  logic [8:0]  burst_column;
  int          burst_left;

  // read pipeline, index 0 leaves first
  logic [31:0] pipe_data  [8];
  logic        pipe_valid [8];
  logic [3:0]  mask_previous;

  logic [3:0]  drive_enable;
  logic [31:0] drive_data;

  for (genvar b = 0; b < 4; b++) begin : gen_byte
    assign dq[8*b +: 8] = drive_enable[b] ? drive_data[8*b +: 8] : 8'hzz;
  end

  initial begin
    for (int b = 0; b < 4; b++) begin
      bank_active[b]     = 1'b0;
      bank_row[b]        = '0;
      bank_activated[b] = 0;
      bank_precharged[b] = 0;
      bank_written[b] = 0;
    end
    for (int i = 0; i < 8; i++) begin
      pipe_data[i]  = '0;
      pipe_valid[i] = 1'b0;
    end
    mask_previous   = '0;
    mode_set        = 1'b0;
    cas_latency     = 3;
    burst_length    = 512;
    refreshed       = 0.0;
    refresh_count   = 0;
    refresh_base    = 0.0;
    refresh_started = 1'b0;
    first_edge      = 0.0;
    clock_seen      = 1'b0;
    burst_active    = 1'b0;
    burst_write     = 1'b0;
    burst_bank      = '0;
    burst_column    = '0;
    burst_left      = 0;
    drive_enable    = 4'b0000;
    drive_data      = '0;
  end

  // bank times are kept in ps, as integers
  function automatic longint stamp(input realtime now);
    return longint'(now * 1000.0);
  endfunction

  function automatic real since(input longint stamped, input realtime now);
    return now - real'(stamped) / 1000.0;
  endfunction

  function automatic int word_address(input logic [1:0] bank, input logic [12:0] row,
                                      input logic [8:0] column);
    return (int'(row) << (COLUMN_W + 2)) | (int'(bank) << COLUMN_W) | int'(column);
  endfunction

  // ==========================================================================
  // Setup and hold
  // ==========================================================================
  realtime last_edge = -100.0;
  realtime control_changed = -100.0;
  realtime data_changed = -100.0;

  always @(cke, cs_n, ras_n, cas_n, we_n, ba, a, dqm) begin
    control_changed = $realtime;
    if (clock_seen && $realtime - last_edge < T_IH && $realtime > last_edge)
      fail($sformatf("control hold %0d ps", longint'(($realtime - last_edge) * 1000.0)));
  end

  always @(dq) begin
    if (drive_enable == 4'b0000) begin
      data_changed = $realtime;
      if (burst_active && burst_write && $realtime - last_edge < T_IH && $realtime > last_edge)
        fail($sformatf("dq hold %0d ps", longint'(($realtime - last_edge) * 1000.0)));
    end
  end

  // ==========================================================================
  // Commands
  // ==========================================================================
  always @(posedge clk) begin
    realtime now;
    logic [3:0] command;
    now = $realtime;
    last_edge = now;
    if (!clock_seen) begin
      clock_seen = 1'b1;
      first_edge = now;
    end

    // read data leaves the pipeline
    // A word due at the next edge is driven from this one, tAC after it, and
    // the previous word holds until tOH after it. DQM masks the word due two
    // edges after it is registered.
    for (int i = 0; i < 7; i++) begin
      pipe_data[i]  = pipe_data[i+1];
      pipe_valid[i] = pipe_valid[i+1];
    end
    pipe_valid[7] = 1'b0;
    if (pipe_valid[8 - cas_latency]) begin
      drive_enable <= #(T_OH + T_BOARD_OUT) ~mask_previous;
      drive_data   <= #(T_OH + T_BOARD_OUT) 'x;
      drive_data   <= #(T_AC + T_BOARD_OUT) pipe_data[8 - cas_latency];
    end else begin
      drive_enable <= #(T_OH + T_BOARD_OUT) 4'b0000;
    end
    mask_previous = dqm;

    if (cke === 1'b1) begin
      if (now - control_changed < T_IS)
        fail($sformatf("control setup %0d ps", longint'((now - control_changed) * 1000.0)));
      command = {cs_n, ras_n, cas_n, we_n};
      if ($isunknown(cs_n) || (!cs_n && $isunknown(command)))
        fail("unknown command");

      // burst data phase
      if (burst_active) begin
        if (burst_write) begin
          if (now - data_changed < T_IS)
            fail($sformatf("dq setup %0d ps", longint'((now - data_changed) * 1000.0)));
          for (int b = 0; b < 4; b++)
            if (!dqm[b]) begin
              memory[word_address(burst_bank, bank_row[burst_bank], burst_column)][8*b +: 8] = dq[8*b +: 8];
              bank_written[burst_bank] = stamp(now);
              if ($isunknown(dq[8*b +: 8]))
                fail("unknown write data");
            end
        end else begin
          pipe_data[7]  = memory[word_address(burst_bank, bank_row[burst_bank], burst_column)];
          pipe_valid[7] = 1'b1;
        end
        burst_column = burst_column + 1'b1;
        burst_left--;
        if (burst_left == 0)
          burst_active = 1'b0;
      end

      if (!cs_n && command[2:0] != 3'b111)
        execute(command[2:0], now);

      if (refresh_started &&
          (now - refresh_base) / T_REFI - real'(refresh_count) > real'(MAX_POSTPONED + 1))
        fail("refresh rate below 8192 per 64 ms");
    end
  end

  task automatic execute(input logic [2:0] operation, input realtime now);
    if (now - first_edge < T_INIT)
      fail("command before the power-up wait");
    case (operation)
      3'b011: begin  // ACTIVE
        if (!mode_set)
          fail("ACTIVE before mode register set");
        if (bank_active[ba])
          fail("ACTIVE to an open bank");
        if (since(bank_precharged[ba], now) < T_RP)
          fail("tRP");
        if (now - refreshed < T_RFC)
          fail("tRFC");
        if (int'(a) >= (1 << ROW_W))
          fail("row outside the modelled size");
        bank_active[ba]    = 1'b1;
        bank_row[ba]       = a;
        bank_activated[ba] = stamp(now);
      end
      3'b101, 3'b100: begin  // READ, WRITE
        if (!bank_active[ba])
          fail("READ or WRITE to a closed bank");
        if (since(bank_activated[ba], now) < T_RCD)
          fail("tRCD");
        if (a[10])
          fail("auto precharge is not modelled");
        burst_active = 1'b1;
        burst_write  = operation == 3'b100;
        burst_bank   = ba;
        burst_column = a[8:0];
        burst_left   = burst_length;
        if (burst_write) begin
          if (now - data_changed < T_IS)
            fail($sformatf("dq setup %0d ps", longint'((now - data_changed) * 1000.0)));
          for (int b = 0; b < 4; b++)
            if (!dqm[b]) begin
              memory[word_address(ba, bank_row[ba], a[8:0])][8*b +: 8] = dq[8*b +: 8];
              bank_written[ba] = stamp(now);
            end
          burst_column = burst_column + 1'b1;
          burst_left--;
        end else begin
          pipe_data[7]  = memory[word_address(ba, bank_row[ba], a[8:0])];
          pipe_valid[7] = 1'b1;
          burst_column  = burst_column + 1'b1;
          burst_left--;
        end
      end
      3'b010: begin  // PRECHARGE
        for (int b = 0; b < 4; b++)
          if ((a[10] || ba == 2'(b)) && bank_active[b]) begin
            if (since(bank_activated[b], now) < T_RAS)
              fail("tRAS");
            if (since(bank_written[b], now) < T_WR)
              fail("tWR");
            bank_active[b]     = 1'b0;
            bank_precharged[b] = stamp(now);
            if (burst_active && burst_bank == 2'(b)) begin
              burst_active = 1'b0;
              if (!burst_write)
                pipe_valid[7] = 1'b0;
            end
          end else if (a[10] || ba == 2'(b)) begin
            bank_precharged[b] = stamp(now);
          end
      end
      3'b001: begin  // AUTO REFRESH
        for (int b = 0; b < 4; b++) begin
          if (bank_active[b])
            fail("REFRESH with an open bank");
          if (since(bank_precharged[b], now) < T_RP)
            fail("tRP before REFRESH");
        end
        if (now - refreshed < T_RFC)
          fail("tRFC between refreshes");
        refreshed = now;
        if (mode_set) begin
          if (!refresh_started) begin
            refresh_started = 1'b1;
            refresh_base    = now;
          end
          refresh_count++;
        end
      end
      3'b000: begin  // LOAD MODE REGISTER
        for (int b = 0; b < 4; b++)
          if (bank_active[b])
            fail("MODE with an open bank");
        if (now - refreshed < T_RFC)
          fail("tRFC before MODE");
        cas_latency  = int'(a[6:4]);
        burst_length = (a[2:0] == 3'b111) ? 512 : (1 << a[2:0]);
        if (cas_latency < 2 || cas_latency > 3)
          fail("CAS latency not supported");
        if (a[3] || a[9])
          fail("interleaved burst or single writes are not modelled");
        mode_set = 1'b1;
      end
      3'b110: begin  // BURST TERMINATE
        burst_active = 1'b0;
      end
      default: ;
    endcase
  endtask

endmodule
