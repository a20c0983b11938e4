// Layer partition
module bkr_layer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        slot_start,
  input  logic [7:0]  slot_col,
  input  logic [3:0]  slot_row,
  input  logic        slot_flush,

  input  logic        scat_valid,
  input  logic [29:0] scat_color,
  input  logic [15:0] scat_share,
  input  logic [2:0]  scat_radius,
  input  logic [2:0]  scat_rows_above,
  input  logic [2:0]  scat_rows_below,
  input  logic [3:0]  scat_dither,

  output logic        sum_valid,
  output logic [63:0] sum_data,

  input  logic        bist_start,
  output logic        bist_done,
  output logic        bist_fail,
  output logic [3:0]  bist_fail_bank,
  output logic [7:0]  bist_fail_addr,

  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  localparam int ROWS = bkr_pkg::RING_ROWS;
  localparam int HALF = bkr_pkg::HALF;
  localparam int TIERS = 2;

  // Leave the scan chains to layout
  assign scan_out = scan_in;

  // Capture every input at the pin
  logic        rst;
  logic        start_q;
  logic [7:0]  col_q;
  logic [3:0]  row_q;
  logic        flush_q;
  logic        valid_q;
  logic [29:0] color_q;
  logic [15:0] share_q;
  logic [2:0]  radius_q;
  logic [2:0]  above_q;
  logic [2:0]  below_q;
  logic [3:0]  dither_q;
  logic        bist_start_q;

  always_ff @(posedge clk) begin
    rst <= ~rst_n;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      start_q <= 1'b0;
    end else begin
      start_q <= slot_start;
    end
  end

  always_ff @(posedge clk) begin
    col_q <= slot_col;
    row_q <= slot_row;
    flush_q <= slot_flush;
    valid_q <= scat_valid;
    color_q <= scat_color;
    share_q <= scat_share;
    radius_q <= scat_radius;
    above_q <= scat_rows_above;
    below_q <= scat_rows_below;
    dither_q <= scat_dither;
    bist_start_q <= bist_start;
  end

  // Weigh the pixel and send its operands
  logic [TIERS-1:0][63:0] operand;

  bkr_scatter #(
    .TIERS(TIERS)
  ) u_scatter (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .slot_start(start_q),
    .color     (color_q),
    .share     (share_q),
    .radius    (radius_q),
    .dither    (dither_q),
    .operand   (operand)
  );

  // Test and clear the banks
  logic                 bist_sel;
  logic                 bist_ce;
  logic                 bist_we;
  logic [7:0]           bist_addr;
  logic [63:0]          bist_wdata;
  logic [ROWS-1:0][63:0] rdata;
  logic                 done;
  logic                 fail;
  logic [3:0]           fail_bank;
  logic [7:0]           fail_addr;

  bkr_mbist #(
    .MACROS(ROWS)
  ) u_mbist (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .bist_start    (bist_start_q),
    .bist_sel      (bist_sel),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .rdata         (rdata),
    .busy          (),
    .bist_done     (done),
    .bist_fail     (fail),
    .bist_fail_bank(fail_bank),
    .bist_fail_addr(fail_addr)
  );

  // Accumulate in two tiers of banks
  logic                  pixel_valid;
  logic [ROWS-1:0]       ring_read;
  logic [ROWS-1:0]       retire_valid;
  logic [ROWS-1:0][63:0] bank_sum;

  assign pixel_valid = valid_q & ~flush_q;

  for (genvar j = 0; j < ROWS; j++) begin : g_bank
    bkr_bank #(
      .INDEX(j)
    ) u_bank (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .slot_start  (start_q),
      .slot_col    (col_q),
      .slot_row    (row_q),
      .pixel_valid (pixel_valid),
      .radius      (radius_q),
      .rows_above  (above_q),
      .rows_below  (below_q),
      .operand     (operand[j / HALF]),
      .bist_sel    (bist_sel),
      .bist_ce     (bist_ce),
      .bist_we     (bist_we),
      .bist_addr   (bist_addr),
      .bist_wdata  (bist_wdata),
      .rdata       (rdata[j]),
      .ring_read   (ring_read[j]),
      .retire_valid(retire_valid[j]),
      .sum         (bank_sum[j])
    );
  end

  // Sum the retiring row
  logic        prefix_valid;
  logic [63:0] prefix_data;

  bkr_prefix u_prefix (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .slot_start(start_q),
    .slot_col (col_q),
    .words    (bank_sum),
    .retire   (retire_valid),
    .sum_valid(prefix_valid),
    .sum_data (prefix_data)
  );

  // Drive every output from a flop
  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
      bist_fail_bank <= 4'd0;
      bist_fail_addr <= 8'd0;
    end else begin
      sum_valid <= prefix_valid;
      bist_done <= done;
      bist_fail <= fail;
      bist_fail_bank <= fail_bank;
      bist_fail_addr <= fail_addr;
    end
  end

  always_ff @(posedge clk) begin
    sum_data <= prefix_data;
  end

  // Check that a sum reaches the pin exactly 4 cycles after its ring read
  // ring_read marks the cycle in which the retiring word leaves the macro. Checking starts with
  // the first reset, because a two-state simulation of the top's netlist starts the register that
  // drives this partition's reset at a random value. Only the check reads reset_seen.
  logic read_seen;
  bit   reset_seen = 1'b0;

  assign read_seen = |ring_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  sum_latency: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) sum_valid == $past(read_seen, 4));

endmodule
