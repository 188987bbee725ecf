// ============================================================================
// engine_rmw.sv  --  open-cluster table read-merge-write loop
// ============================================================================
module engine_rmw
  import ccu_pkg::*;
  import engine_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  input  access_t             issue,
  input  logic                issue_last,

  output logic                close_valid,
  output logic [ROW_ID_W-1:0] close_row,
  output row_t                close_data,
  output logic                close_split,
  output logic                close_overload,
  output logic                close_edge,

  output logic                drop_valid,
  output logic [SIZE_W-1:0]   drop_size,

  output logic                busy
);

  // ==========================================================================
  // Table
  // ==========================================================================
  // The RAM is written from the merge result two cycles after the last access
  // of a hit. The issue stage puts at least three cycles between the last
  // access of one hit and the first of the next, and a closing row was last
  // written long before, so no read needs forwarding.
  // Rows are kept exclusive-or the empty row, so the read register's
  // synchronous reset gives the empty row that an opening merges with.
  (* ram_style = "block", no_rw_check *)
  row_t                  table_ram [ROWS];
  row_t                  read_data;
  logic                  writes;

  // ==========================================================================
  // S2  read
  // ==========================================================================
  typedef struct packed {
    logic                valid;
    role_t               role;
    logic [ROW_ID_W-1:0] row;
    logic [ROW_ID_W-1:0] target;
    logic                last;
    logic                split;
    logic                overload;
    logic                edges;
  } stage_t;

  access_t               issued;
  stage_t                fetched;
  row_t                  fetched_row;
  row_t                  read_row;
  row_t                  hit_row;
  row_t                  accumulator;
  row_t                  merged;

  assign read_row = read_data ^ EMPTY_ROW;

  // hit as a one-hit row
  always_comb begin
    hit_row           = '0;
    hit_row.q         = Q_W'(issued.hit.tot);
    hit_row.sx        = SX_W'(issued.hit.tot * {issued.hit.x, 1'b1});
    hit_row.sy        = SY_W'(issued.hit.tot * {issued.hit.y, 1'b1});
    hit_row.st        = ST_W'(issued.hit.tot * issued.hit.t[OFFSET_W-1:0]);
    hit_row.size      = SIZE_W'(1);
    hit_row.t_first   = issued.hit.t;
    hit_row.t_last    = issued.hit.t[OFFSET_W-1:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issued.valid  <= 1'b0;
      fetched.valid <= 1'b0;
    end else begin
      issued.valid  <= issue.valid;
      fetched.valid <= issued.valid;
    end
    issued.role     <= issue.role;
    issued.row      <= issue.row;
    issued.target   <= issue.target;
    issued.split    <= issue.split;
    issued.overload <= issue.overload;
    issued.edges    <= issue.edges;
    issued.hit      <= issue.hit;

    fetched.role     <= issued.role;
    fetched.row      <= issued.row;
    fetched.target   <= issued.target;
    fetched.last     <= issue_last;
    fetched.split    <= issued.split;
    fetched.overload <= issued.overload;
    fetched.edges    <= issued.edges;
    fetched_row      <= read_row;
  end

  // A new hit preloads the accumulator, and an opening merges it with an
  // empty row, so the merge stage has a single form.
  always_ff @(posedge clk) begin
    if (issued.valid && (issued.role == ROLE_OPEN || issued.role == ROLE_FIRST))
      accumulator <= hit_row;
    else if (fetched.valid && !fetched.last && (fetched.role == ROLE_FIRST || fetched.role == ROLE_MORE))
      accumulator <= merged;
  end

  // ==========================================================================
  // S3  merge
  // ==========================================================================
  row_t                  merge_a;
  row_t                  merge_b;

  assign merge_a = accumulator;
  assign merge_b = fetched_row;

  // Every row of one merge lies in one epoch, so times compare on their offsets.
  always_comb begin
    logic          carry_q, carry_x, carry_y, carry_t, carry_n;
    logic [Q_W-1:0]    sum_q;
    logic [SX_W-1:0]   sum_x;
    logic [SY_W-1:0]   sum_y;
    logic [ST_W-1:0]   sum_t;
    logic [SIZE_W-1:0] sum_n;

    {carry_q, sum_q} = {1'b0, merge_a.q}    + {1'b0, merge_b.q};
    {carry_x, sum_x} = {1'b0, merge_a.sx}   + {1'b0, merge_b.sx};
    {carry_y, sum_y} = {1'b0, merge_a.sy}   + {1'b0, merge_b.sy};
    {carry_t, sum_t} = {1'b0, merge_a.st}   + {1'b0, merge_b.st};
    {carry_n, sum_n} = {1'b0, merge_a.size} + {1'b0, merge_b.size};

    merged.q    = carry_q ? '1 : sum_q;
    merged.sx   = carry_x ? '1 : sum_x;
    merged.sy   = carry_y ? '1 : sum_y;
    merged.st   = carry_t ? '1 : sum_t;
    merged.size = carry_n ? '1 : sum_n;

    merged.t_first   = (merge_b.t_first[OFFSET_W-1:0] < merge_a.t_first[OFFSET_W-1:0])
                     ? merge_b.t_first : merge_a.t_first;
    merged.t_last    = (merge_b.t_last > merge_a.t_last) ? merge_b.t_last : merge_a.t_last;
    merged.saturated = merge_a.saturated || merge_b.saturated ||
                       carry_q || carry_x || carry_y || carry_t || carry_n;
  end

  assign writes = fetched.valid && fetched.last &&
                  (fetched.role == ROLE_OPEN || fetched.role == ROLE_FIRST || fetched.role == ROLE_MORE);


  // ==========================================================================
  // Write and read
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (writes && !rst) table_ram[fetched.target] <= merged ^ EMPTY_ROW;
    if (issue.role == ROLE_OPEN) read_data <= '0;
    else                         read_data <= table_ram[issue.row];
  end

  // ==========================================================================
  // Close and drop outputs
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      close_valid <= 1'b0;
      drop_valid  <= 1'b0;
    end else begin
      close_valid <= fetched.valid && fetched.role == ROLE_CLOSE;
      drop_valid  <= fetched.valid && fetched.role == ROLE_DROP;
    end
    // the output keeps using these until its next close
    if (fetched.valid && fetched.role == ROLE_CLOSE) begin
      close_row      <= fetched.row;
      close_data     <= fetched_row;
      close_split    <= fetched.split;
      close_overload <= fetched.overload;
      close_edge     <= fetched.edges;
    end
    drop_size      <= fetched_row.size;
  end

  assign busy = issued.valid || fetched.valid;

endmodule
