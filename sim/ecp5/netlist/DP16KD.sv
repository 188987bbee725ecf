// ============================================================================
// DP16KD.sv  --  behavioural true dual-port 18 Kbit block RAM
// ============================================================================
// The array is 1024 words of 18 bits, as INITVAL lays it out (18 of every
// 20 bits). A port of width 9 takes half a word by address bit 3. Widths 4,
// 2 and 1 take a part of the 16 bits without the two ninth bits. Width 36
// is the pseudo dual-port use: port A writes two words from DIA and DIB
// with four byte enables on ADA3 to ADA0, and port B reads them onto DOA
// and DOB. Only the configurations that synthesis writes are modelled, and
// any other stops the run.
module DP16KD #(
  parameter int    DATA_WIDTH_A        = 18,
  parameter int    DATA_WIDTH_B        = 18,
  parameter string REGMODE_A           = "NOREG",
  parameter string REGMODE_B           = "NOREG",
  parameter string RESETMODE           = "SYNC",
  /* verilator lint_off UNUSEDPARAM */
  parameter string ASYNC_RESET_RELEASE = "SYNC",
  parameter string GSR                 = "ENABLED",
  parameter string INIT_DATA           = "STATIC",
  /* verilator lint_on UNUSEDPARAM */
  parameter string CSDECODE_A          = "0b000",
  parameter string CSDECODE_B          = "0b000",
  parameter string WRITEMODE_A         = "NORMAL",
  parameter string WRITEMODE_B         = "NORMAL",
  parameter string CLKAMUX             = "CLKA",
  parameter string CLKBMUX             = "CLKB",
  parameter logic [319:0] INITVAL_00 = '0, parameter logic [319:0] INITVAL_01 = '0,
  parameter logic [319:0] INITVAL_02 = '0, parameter logic [319:0] INITVAL_03 = '0,
  parameter logic [319:0] INITVAL_04 = '0, parameter logic [319:0] INITVAL_05 = '0,
  parameter logic [319:0] INITVAL_06 = '0, parameter logic [319:0] INITVAL_07 = '0,
  parameter logic [319:0] INITVAL_08 = '0, parameter logic [319:0] INITVAL_09 = '0,
  parameter logic [319:0] INITVAL_0A = '0, parameter logic [319:0] INITVAL_0B = '0,
  parameter logic [319:0] INITVAL_0C = '0, parameter logic [319:0] INITVAL_0D = '0,
  parameter logic [319:0] INITVAL_0E = '0, parameter logic [319:0] INITVAL_0F = '0,
  parameter logic [319:0] INITVAL_10 = '0, parameter logic [319:0] INITVAL_11 = '0,
  parameter logic [319:0] INITVAL_12 = '0, parameter logic [319:0] INITVAL_13 = '0,
  parameter logic [319:0] INITVAL_14 = '0, parameter logic [319:0] INITVAL_15 = '0,
  parameter logic [319:0] INITVAL_16 = '0, parameter logic [319:0] INITVAL_17 = '0,
  parameter logic [319:0] INITVAL_18 = '0, parameter logic [319:0] INITVAL_19 = '0,
  parameter logic [319:0] INITVAL_1A = '0, parameter logic [319:0] INITVAL_1B = '0,
  parameter logic [319:0] INITVAL_1C = '0, parameter logic [319:0] INITVAL_1D = '0,
  parameter logic [319:0] INITVAL_1E = '0, parameter logic [319:0] INITVAL_1F = '0,
  parameter logic [319:0] INITVAL_20 = '0, parameter logic [319:0] INITVAL_21 = '0,
  parameter logic [319:0] INITVAL_22 = '0, parameter logic [319:0] INITVAL_23 = '0,
  parameter logic [319:0] INITVAL_24 = '0, parameter logic [319:0] INITVAL_25 = '0,
  parameter logic [319:0] INITVAL_26 = '0, parameter logic [319:0] INITVAL_27 = '0,
  parameter logic [319:0] INITVAL_28 = '0, parameter logic [319:0] INITVAL_29 = '0,
  parameter logic [319:0] INITVAL_2A = '0, parameter logic [319:0] INITVAL_2B = '0,
  parameter logic [319:0] INITVAL_2C = '0, parameter logic [319:0] INITVAL_2D = '0,
  parameter logic [319:0] INITVAL_2E = '0, parameter logic [319:0] INITVAL_2F = '0,
  parameter logic [319:0] INITVAL_30 = '0, parameter logic [319:0] INITVAL_31 = '0,
  parameter logic [319:0] INITVAL_32 = '0, parameter logic [319:0] INITVAL_33 = '0,
  parameter logic [319:0] INITVAL_34 = '0, parameter logic [319:0] INITVAL_35 = '0,
  parameter logic [319:0] INITVAL_36 = '0, parameter logic [319:0] INITVAL_37 = '0,
  parameter logic [319:0] INITVAL_38 = '0, parameter logic [319:0] INITVAL_39 = '0,
  parameter logic [319:0] INITVAL_3A = '0, parameter logic [319:0] INITVAL_3B = '0,
  parameter logic [319:0] INITVAL_3C = '0, parameter logic [319:0] INITVAL_3D = '0,
  parameter logic [319:0] INITVAL_3E = '0, parameter logic [319:0] INITVAL_3F = '0
) (
  input  logic DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
  input  logic DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  logic ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic OCEA, OCEB,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic CEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output logic DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
  output logic DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,

  input  logic DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
  input  logic DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  logic ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  logic CEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output logic DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
  output logic DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  // ==========================================================================
  // Array and initial contents
  // ==========================================================================
  localparam logic [64*320-1:0] INITVAL = {
    INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
    INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
    INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
    INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
    INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
    INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
    INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
    INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00
  };

  logic [17:0] memory [1024];

  initial begin
    for (int word = 0; word < 1024; word++)
      memory[word] = INITVAL[word * 20 +: 18];
  end

  // ---------------------------------------------------------------- configuration check
  function automatic bit width_ok(input int width);
    return width == 1 || width == 2 || width == 4 || width == 9 || width == 18 || width == 36;
  endfunction

  initial begin
    if (!width_ok(DATA_WIDTH_A) || !width_ok(DATA_WIDTH_B) || REGMODE_A != "NOREG" ||
        REGMODE_B != "NOREG" || CSDECODE_A != "0b000" || CSDECODE_B != "0b000" ||
        (RESETMODE != "SYNC" && RESETMODE != "ASYNC"))
      $fatal(1, "DP16KD %m: configuration not modelled");
  end

  // ==========================================================================
  // Word access
  // ==========================================================================
  // Bit positions in a word of the part that address and width select.
  function automatic int part_base(input int width, input logic [3:0] address);
    case (width)
      18:      return 0;
      9:       return 9 * int'(address[3]);
      4:       return 4 * int'(address[3:2]) + (address[3] ? 1 : 0);
      2:       return 2 * int'(address[3:1]) + (address[3] ? 1 : 0);
      default: return int'(address[3:0]) + (address[3] ? 1 : 0);
    endcase
  endfunction

  function automatic logic [17:0] read_part(input int width, input logic [13:0] address);
    logic [17:0] word;
    logic [17:0] result;
    int          base;
    word   = memory[address[13:4]];
    base   = part_base(width, address[3:0]);
    result = '0;
    for (int i = 0; i < width; i++)
      result[i] = word[base + i];
    return result;
  endfunction

  // Width 18 takes its byte enables on address bits 1 and 0.
  task automatic write_part(input int width, input logic [13:0] address, input logic [17:0] data);
    int base;
    base = part_base(width, address[3:0]);
    for (int i = 0; i < width; i++)
      if (width != 18 || (i < 9 ? address[0] : address[1]))
        memory[address[13:4]][base + i] = data[i];
  endtask

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic [13:0] address_a, address_b;
  logic [17:0] data_in_a, data_in_b;
  logic [17:0] data_out_a, data_out_b;
  logic        clock_a, clock_b;
  logic        select_a, select_b;

  assign address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  assign address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  assign data_in_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                      DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  assign data_in_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                      DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  assign clock_a   = (CLKAMUX == "INV") ? ~CLKA : CLKA;
  assign clock_b   = (CLKBMUX == "INV") ? ~CLKB : CLKB;
  assign select_a  = {CSA2, CSA1, CSA0} == 3'b000;
  assign select_b  = {CSB2, CSB1, CSB0} == 3'b000;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
          DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = data_out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
          DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = data_out_b;

  initial data_out_a = '0;
  initial data_out_b = '0;

  // One access per port and clock edge. The output of a writing port
  // follows WRITEMODE, and NORMAL keeps it. RST clears the output, at the
  // edge or at once.
  localparam int MODE_A = (WRITEMODE_A == "NORMAL") ? 0 : (WRITEMODE_A == "WRITETHROUGH") ? 1 : 2;
  localparam int MODE_B = (WRITEMODE_B == "NORMAL") ? 0 : (WRITEMODE_B == "WRITETHROUGH") ? 1 : 2;

  task automatic access(input int width, input int mode, input logic [13:0] address,
                        input logic write, input logic [17:0] data,
                        output logic update, output logic [17:0] value);
    update = !write || mode != 0;
    value  = read_part(width, address);
    if (write) begin
      write_part(width, address, data);
      if (mode == 1)
        value = read_part(width, address);
    end
  endtask

  logic        update_a, update_b;
  logic [17:0] value_a, value_b;

  // width 36: two words at an even and odd word address
  task automatic write_wide(input logic [13:0] address, input logic [35:0] data);
    for (int i = 0; i < 36; i++)
      if (address[i / 9])
        memory[{address[13:5], 1'(i / 18)}][i % 18] = data[i];
  endtask

  function automatic logic [35:0] read_wide(input logic [8:0] word);
    return {memory[{word, 1'b1}], memory[{word, 1'b0}]};
  endfunction

  /* verilator lint_off MULTIDRIVEN */
  if (DATA_WIDTH_A == 36 || DATA_WIDTH_B == 36) begin : g_wide
    initial begin
      if (DATA_WIDTH_A != 36 || (DATA_WIDTH_B != 36 && DATA_WIDTH_B != 18))
        $fatal(1, "DP16KD %m: width 36 only as a 36-bit write and a 36 or 18-bit read");
    end

    always @(posedge clock_a)
      if (CEA && WEA && select_a)
        write_wide(address_a, {data_in_b, data_in_a});

    if (RESETMODE == "ASYNC") begin : g_async
      always @(posedge clock_b or posedge RSTB)
        if (RSTB)
          {data_out_b, data_out_a} <= '0;
        else if (CEB && select_b && DATA_WIDTH_B == 36)
          {data_out_b, data_out_a} <= read_wide(address_b[13:5]);
        else if (CEB && select_b)
          data_out_b <= read_part(18, address_b);
    end else begin : g_sync
      always @(posedge clock_b)
        if (RSTB)
          {data_out_b, data_out_a} <= '0;
        else if (CEB && select_b && DATA_WIDTH_B == 36)
          {data_out_b, data_out_a} <= read_wide(address_b[13:5]);
        else if (CEB && select_b)
          data_out_b <= read_part(18, address_b);
    end
  end else if (RESETMODE == "ASYNC") begin : g_async
    always @(posedge clock_a or posedge RSTA)
      if (RSTA)
        data_out_a <= '0;
      else if (CEA && select_a) begin
        access(DATA_WIDTH_A, MODE_A, address_a, WEA, data_in_a, update_a, value_a);
        if (update_a)
          data_out_a <= value_a;
      end

    always @(posedge clock_b or posedge RSTB)
      if (RSTB)
        data_out_b <= '0;
      else if (CEB && select_b) begin
        access(DATA_WIDTH_B, MODE_B, address_b, WEB, data_in_b, update_b, value_b);
        if (update_b)
          data_out_b <= value_b;
      end
  end else begin : g_sync
    always @(posedge clock_a)
      if (RSTA)
        data_out_a <= '0;
      else if (CEA && select_a) begin
        access(DATA_WIDTH_A, MODE_A, address_a, WEA, data_in_a, update_a, value_a);
        if (update_a)
          data_out_a <= value_a;
      end

    always @(posedge clock_b)
      if (RSTB)
        data_out_b <= '0;
      else if (CEB && select_b) begin
        access(DATA_WIDTH_B, MODE_B, address_b, WEB, data_in_b, update_b, value_b);
        if (update_b)
          data_out_b <= value_b;
      end
  end
  /* verilator lint_on MULTIDRIVEN */

endmodule
