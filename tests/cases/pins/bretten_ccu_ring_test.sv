// ============================================================================
// bretten_ccu_ring_test.sv  --  I/O ring with a token core for the pin proof
// ============================================================================
module bretten_ccu_ring_test
  import ccu_pkg::*;
(
  input  wire           osc_25m,
  input  wire  [15:0]   lane_p,
  output wire  [7:0]    ref_p,
  output wire           shutter_p,
  input  wire  [1:0]    shutter_loop_p,
  output wire           ctl_sclk,
  output wire           ctl_mosi,
  input  wire           ctl_miso,
  output wire  [7:0]    ctl_sel_n,
  output wire  [7:0]    chip_rst_n,
  output wire           eth0_txc,
  output wire  [3:0]    eth0_txd,
  output wire           eth0_tx_ctl,
  input  wire           eth0_rxc,
  input  wire  [3:0]    eth0_rxd,
  input  wire           eth0_rx_ctl,
  output wire           eth0_mdc,
  inout  wire           eth0_mdio,
  output wire           eth0_rst_n,
  output wire           eth1_txc,
  output wire  [3:0]    eth1_txd,
  output wire           eth1_tx_ctl,
  input  wire           eth1_rxc,
  input  wire  [3:0]    eth1_rxd,
  input  wire           eth1_rx_ctl,
  output wire           eth1_mdc,
  inout  wire           eth1_mdio,
  output wire           eth1_rst_n,
  output wire           sdram_clk,
  output wire           sdram_cke,
  output wire           sdram_cs_n,
  output wire           sdram_ras_n,
  output wire           sdram_cas_n,
  output wire           sdram_we_n,
  output wire  [1:0]    sdram_ba,
  output wire  [12:0]   sdram_a,
  inout  wire  [31:0]   sdram_dq,
  output wire  [3:0]    sdram_dqm
);

  // ---------------------------------------------------------------- ring
  logic                  clk_word_left, rst_word_left, clk_word_right, rst_word_right;
  logic                  clk_core, rst_core, clk_ref, rst_ref, clk_sys, rst_sys;
  logic                  clk_rx0, rst_rx0, clk_rx1, rst_rx1;
  logic                  pll_a_locked, pll_b_locked;
  logic [LANES-1:0][3:0] lane_bits;
  logic [LANES-1:0]      lane_delay_load_n, lane_delay_move, lane_delay_direction, lane_delay_cflag;
  logic [1:0][3:0]       loop_bits;
  logic [1:0]            loop_delay_load_n, loop_delay_move, loop_delay_direction, loop_delay_cflag;
  logic [CHIPS-1:0][1:0] ref_bits;
  logic [1:0]            shutter_bits;
  logic                  chip_sclk, chip_mosi, chip_miso;
  logic [CHIPS-1:0]      chip_sel_n, chip_reset_n;
  logic [1:0][7:0]       gmii_tx_data, gmii_rx_data;
  logic [1:0]            gmii_tx_enable, gmii_tx_error, gmii_rx_valid, gmii_rx_error;
  logic [1:0]            mdio_clock, mdio_out, mdio_enable, mdio_in, phy_reset_n;
  logic                  mem_cke, mem_cs_n, mem_ras_n, mem_cas_n, mem_we_n, mem_dq_oe;
  logic [1:0]            mem_ba;
  logic [12:0]           mem_a;
  logic [3:0]            mem_dqm;
  logic [31:0]           mem_dq_out, mem_dq_in;

  ccu_io ring (.*, .domain_reset_request(7'd0));

  // ---------------------------------------------------------------- word clocks
  logic [1:0]       clk_word;
  logic [1:0]       rst_word;
  logic [1:0][31:0] word_signature;
  logic [1:0][11:0] word_count;

  assign clk_word = {clk_word_right, clk_word_left};
  assign rst_word = {rst_word_right, rst_word_left};

  for (genvar side = 0; side < 2; side++) begin : g_side
    logic [31:0] lanes;
    logic [7:0]  flags;

    assign lanes = lane_bits[side * 8 +: 8];
    assign flags = lane_delay_cflag[side * 8 +: 8];

    always_ff @(posedge clk_word[side]) begin
      if (rst_word[side]) begin
        word_signature[side] <= '0;
        word_count[side]     <= '0;
      end else begin
        word_signature[side] <= {word_signature[side][30:0], word_signature[side][31]}
                              ^ lanes ^ {20'd0, loop_bits[side], flags}
                              ^ {31'd0, loop_delay_cflag[side]};
        word_count[side]     <= word_count[side] + 12'd1;
      end
    end

    assign lane_delay_load_n[side * 8 +: 8]    = {8{word_count[side] != 12'd0}};
    assign lane_delay_move[side * 8 +: 8]      = {8{word_count[side][3]}};
    assign lane_delay_direction[side * 8 +: 8] = {8{word_count[side][11]}};
    assign loop_delay_load_n[side]             = word_count[side] != 12'd0;
    assign loop_delay_move[side]               = word_count[side][4];
    assign loop_delay_direction[side]          = word_count[side][10];
  end

  // ---------------------------------------------------------------- core and reference clocks
  logic [15:0] core_count;
  logic [7:0]  ref_count;

  always_ff @(posedge clk_core) begin
    if (rst_core)
      core_count <= '0;
    else
      core_count <= core_count + 16'd1;
  end

  always_ff @(posedge clk_ref) begin
    if (rst_ref)
      ref_count <= '0;
    else
      ref_count <= ref_count + 8'd1;
  end

  assign ref_bits     = {CHIPS{2'b01}};
  assign shutter_bits = {2{ref_count[7]}};

  // ---------------------------------------------------------------- receive clocks
  logic [1:0]      clk_rx;
  logic [1:0]      rst_rx;
  logic [1:0][7:0] rx_signature;

  assign clk_rx = {clk_rx1, clk_rx0};
  assign rst_rx = {rst_rx1, rst_rx0};

  for (genvar port = 0; port < 2; port++) begin : g_port
    always_ff @(posedge clk_rx[port]) begin
      if (rst_rx[port])
        rx_signature[port] <= '0;
      else
        rx_signature[port] <= {rx_signature[port][6:0], rx_signature[port][7]}
                            ^ gmii_rx_data[port]
                            ^ {6'd0, gmii_rx_valid[port], gmii_rx_error[port]};
    end
  end

  // ---------------------------------------------------------------- system clock
  // Each interface takes its own counter, so the placer can keep every
  // register next to the pins it drives.
  logic [5:0]       seen;
  logic [1:0][15:0] port_count;
  logic [15:0]      chip_count;
  logic [31:0]      memory_count;
  logic [31:0]      capture;

  sync_bits #(
    .WIDTH (6)
  ) into_sys (
    .clk (clk_sys),
    .rst (rst_sys),
    .in  ({^word_signature[0], ^word_signature[1], core_count[15],
           ^rx_signature[0], ^rx_signature[1], pll_a_locked}),
    .out (seen)
  );

  always_ff @(posedge clk_sys) begin
    if (rst_sys) begin
      port_count   <= '0;
      chip_count   <= '0;
      memory_count <= '0;
      capture      <= '0;
    end else begin
      port_count[0] <= port_count[0] + {15'd0, seen[0] | seen[2]};
      port_count[1] <= port_count[1] + {15'd0, seen[1] | seen[3]};
      chip_count    <= chip_count + {15'd0, chip_miso ^ seen[4] ^ seen[5]};
      memory_count  <= memory_count + 32'd1;
      capture       <= mem_dq_in ^ {30'd0, mdio_in};
    end
  end

  assign chip_sclk      = chip_count[3];
  assign chip_mosi      = chip_count[4];
  assign chip_sel_n     = chip_count[15:8];
  assign chip_reset_n   = chip_count[7:0] ^ {8{pll_b_locked}};

  for (genvar port = 0; port < 2; port++) begin : g_transmit
    assign gmii_tx_data[port]   = port_count[port][7:0];
    assign gmii_tx_enable[port] = port_count[port][8];
    assign gmii_tx_error[port]  = port_count[port][9];
    assign mdio_clock[port]     = port_count[port][10];
    assign mdio_out[port]       = port_count[port][11];
    assign mdio_enable[port]    = port_count[port][12];
    assign phy_reset_n[port]    = port_count[port][13];
  end

  assign mem_cke        = memory_count[26];
  assign {mem_cs_n, mem_ras_n, mem_cas_n, mem_we_n} = memory_count[3:0] ^ capture[3:0];
  assign mem_ba         = capture[5:4];
  assign mem_a          = memory_count[12:0] ^ capture[18:6];
  assign mem_dqm        = capture[22:19];
  assign mem_dq_out     = capture ^ memory_count;
  assign mem_dq_oe      = memory_count[4];

endmodule
