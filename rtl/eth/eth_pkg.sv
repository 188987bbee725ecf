// ============================================================================
// eth_pkg.sv  --  Ethernet port settings, frame constants, CRC
// ============================================================================
package eth_pkg;

  // ---------------------------------------------------------------- sizes
  localparam int PORTS          = 2;
  localparam int RX_ADDR_W      = 11;
  localparam int RX_STORE_MAX   = 768;
  localparam int RX_HEAD        = 4;
  localparam int STAMP_W        = 12;
  localparam int SLOT_WORDS_W   = 8;
  localparam int GROUP_WORDS_W  = 9;
  localparam int GROUP_MAX      = 120;
  localparam int MIN_FRAME      = 60;
  localparam int GAP_BYTES      = 12;

  // ---------------------------------------------------------------- frame fields
  localparam logic [15:0] TYPE_IPV4     = 16'h0800;
  localparam logic [15:0] TYPE_ARP      = 16'h0806;
  localparam logic [15:0] TYPE_CONTROL  = 16'h8808;
  localparam logic [47:0] PAUSE_MAC     = 48'h0180_C200_0001;
  localparam logic [15:0] DATA_MAGIC    = 16'h4343;
  localparam logic [15:0] REQUEST_MAGIC = 16'h4352;
  localparam logic [31:0] CRC_RESIDUE   = 32'hDEBB_20E3;

  // ---------------------------------------------------------------- reply status
  localparam logic [7:0] STATUS_BAD_OPCODE = 8'h05;
  localparam logic [7:0] STATUS_UNALIGNED  = 8'h06;

  // ---------------------------------------------------------------- port settings
  typedef struct packed {
    logic [47:0] own_mac;
    logic [31:0] own_ip;
    logic [15:0] data_port;
    logic [15:0] register_port;
    logic [47:0] dest_mac;
    logic [31:0] dest_ip;
    logic [15:0] dest_port;
    logic        data_enable;
  } port_config_t;

  // ---------------------------------------------------------------- request slot
  // A slot holds the operation words and, from word 128 on, the words of the
  // request header that the reply needs.
  localparam logic [2:0] META_IP       = 3'd0;
  localparam logic [2:0] META_MAC_HIGH = 3'd1;
  localparam logic [2:0] META_MAC_LOW  = 3'd2;
  localparam logic [2:0] META_PORT     = 3'd3;
  localparam logic [2:0] META_TAG      = 3'd4;

  // ---------------------------------------------------------------- CRC-32
  // Reflected form, one byte per call. Sent as the complement, low byte first.
  function automatic logic [31:0] crc32_next(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] value;
    value = crc ^ {24'd0, data};
    for (int i = 0; i < 8; i++)
      value = value[0] ? ((value >> 1) ^ 32'hEDB8_8320) : (value >> 1);
    return value;
  endfunction

endpackage
