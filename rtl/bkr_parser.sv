// Input parser
module bkr_parser (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  accept_rst,
  input  logic                  scan_en,

  input  logic                  in_valid,
  input  logic [47:0]           in_data,
  output logic                  in_ready,
  input  logic                  accept_enable,

  input  logic                  entry_ready,
  output logic                  entry_valid,
  output logic                  entry_marker,
  output logic                  entry_first,
  output logic                  entry_end_row,
  output logic                  entry_end_stripe,
  output logic                  entry_cut,
  output logic [29:0]           entry_color,
  output logic [11:0]           entry_depth,
  output logic [2:0]            entry_rows_above,
  output logic [2:0]            entry_rows_below,
  output logic [1:0]            entry_row_phase,
  output logic                  load_config,

  output logic [11:0]           shadow_focus,
  output logic [2:0][11:0]      shadow_bound,
  output logic [16:0]           shadow_ramp_scale,
  output logic [7:0][15:0]      shadow_ramp_start,
  output logic [7:0][3:0]       shadow_ramp_exp,
  output logic [7:0][12:0]      shadow_def_start,
  output logic [7:0][3:0]       shadow_def_exp,
  output logic [7:0][3:0][17:0] shadow_ramp_coef,
  output logic [7:0][3:0][17:0] shadow_def_coef,
  output logic                  shadow_bypass,

  output logic                  word_waiting,
  output logic                  config_waiting,
  output logic [7:0]            errors
);

  localparam int RMAX = bkr_pkg::RMAX;
  localparam int LAST_COLUMN = bkr_pkg::COLUMNS - 1;

  // Register addresses
  localparam logic [9:0] ADDR_HEIGHT = 10'h000;
  localparam logic [9:0] ADDR_FOCUS = 10'h001;
  localparam logic [9:0] ADDR_BOUND = 10'h002;
  localparam logic [9:0] ADDR_RAMP_SCALE = 10'h005;
  localparam logic [9:0] ADDR_BYPASS = 10'h007;
  localparam logic [9:0] ADDR_RAMP_SEG = 10'h010;
  localparam logic [9:0] ADDR_DEF_SEG = 10'h018;
  localparam logic [9:0] ADDR_RAMP_COEF = 10'h020;
  localparam logic [9:0] ADDR_DEF_COEF = 10'h040;

  // Two-word input buffer
  // in_ready is a flop, so a word taken in the last cycle of a full window still needs a place.
  logic [1:0]  count;
  logic [1:0]  count_next;
  logic [47:0] head;
  logic [47:0] second;
  logic        push;
  logic        pop;
  logic        head_load;
  logic        second_load;

  assign push = in_valid & in_ready;
  assign count_next = count + 2'(push) - 2'(pop);
  assign head_load = (push & ((count == 2'd0) | ((count == 2'd1) & pop))) | (pop & (count == 2'd2));
  assign second_load = push & (count == 2'd1) & ~pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 2'd0;
    end else begin
      count <= count_next;
    end
  end

  // Drop in_ready one edge ahead of the buffer's reset
  // accept_rst leads rst by one register, so no word is taken at an edge that resets the buffer.
  always_ff @(posedge clk) begin
    if (accept_rst) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= accept_enable & (count_next < 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head <= (count == 2'd2) ? second : in_data;
    end
    if (second_load) begin
      second <= in_data;
    end
  end

  // Sample the port for the sequencer
  logic in_valid_q;
  logic in_cfg_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid_q <= 1'b0;
      in_cfg_q <= 1'b0;
    end else begin
      in_valid_q <= in_valid;
      in_cfg_q <= in_data[42];
    end
  end

  assign word_waiting = ((count != 2'd0) & ~head[42]) | ((count == 2'd2) & ~second[42]) | (in_valid_q & ~in_cfg_q);
  assign config_waiting = ((count != 2'd0) & head[42]) | ((count == 2'd2) & second[42]) | (in_valid_q & in_cfg_q);

  // Decode the head word
  logic        head_cfg;
  logic        head_reserved;
  logic        head_sos;
  logic        head_eol;
  logic        head_eos;
  logic        stripe_open;
  logic        start_stripe;
  logic        close_stripe;
  logic        drop;
  logic        take;

  assign head_cfg = head[42];
  assign head_reserved = |head[47:46];
  assign head_sos = head[43];
  assign head_eol = head[44];
  assign head_eos = head[45];

  assign start_stripe = ~head_cfg & head_sos & ~stripe_open;
  assign close_stripe = ~head_cfg & head_sos & stripe_open;
  assign drop = ~head_cfg & ~head_sos & ~stripe_open;

  // An sos inside a stripe first closes it with a marker, then starts the next one
  assign entry_valid = (count != 2'd0) & ~head_cfg & ~drop;
  assign take = entry_valid & entry_ready;
  assign pop = (count != 2'd0) & (head_cfg | drop | (take & ~close_stripe));

  // Frame the pixel
  logic [7:0]  column;
  logic [10:0] row;
  logic [10:0] height;
  logic [7:0]  column_q;
  logic [10:0] row_q;
  logic [10:0] height_q;
  logic [10:0] shadow_height;
  logic [10:0] rows_left;
  logic        last_row;
  logic        at_end;
  logic        bad_eol;
  logic        bad_eos;
  logic        cut;

  assign column = start_stripe ? 8'd0 : column_q;
  assign row = start_stripe ? 11'd0 : row_q;
  assign height = start_stripe ? ((shadow_height == 11'd0) ? 11'd1 : shadow_height) : height_q;
  assign rows_left = height - 11'd1 - row;
  assign last_row = rows_left == 11'd0;
  assign at_end = column == 8'(LAST_COLUMN);
  assign bad_eol = head_eol != at_end;
  assign bad_eos = head_eos != (at_end & last_row);
  assign cut = bad_eol | bad_eos;

  assign entry_marker = close_stripe;
  assign entry_first = start_stripe;
  assign entry_cut = close_stripe | cut;
  assign entry_end_row = close_stripe | cut | at_end;
  assign entry_end_stripe = close_stripe | cut | (at_end & last_row);
  assign entry_color = head[29:0];
  assign entry_depth = head[41:30];
  assign entry_rows_above = (row > 11'(RMAX)) ? 3'(RMAX) : row[2:0];
  assign entry_rows_below = (rows_left > 11'(RMAX)) ? 3'(RMAX) : rows_left[2:0];
  assign entry_row_phase = row[1:0];
  assign load_config = take & start_stripe;

  // Track the open stripe
  always_ff @(posedge clk) begin
    if (rst) begin
      stripe_open <= 1'b0;
      column_q <= 8'd0;
      row_q <= 11'd0;
      height_q <= 11'd1;
    end else if (take) begin
      stripe_open <= ~entry_end_stripe;
      if (start_stripe) begin
        height_q <= height;
      end
      if (at_end) begin
        column_q <= 8'd0;
        row_q <= row + 11'd1;
      end else begin
        column_q <= column + 8'd1;
        row_q <= row;
      end
    end
  end

  // Decode configuration writes
  // Only the head word is decoded, and a pixel leaves the head on the edge that takes it into
  // the evaluator and loads the set for an sos. A write therefore lands on its own side of the
  // load in stream order, however long the pixel waits.
  logic [9:0]  address;
  logic [31:0] data;
  logic        write;
  logic        known;

  assign address = head[41:32];
  assign data = head[31:0];
  assign write = (count != 2'd0) & head_cfg;

  always_comb begin
    known = 1'b0;
    if (address <= ADDR_RAMP_SCALE) begin
      known = 1'b1;
    end
    if ((address >= ADDR_RAMP_SEG) && (address < ADDR_DEF_COEF + 10'd32)) begin
      known = 1'b1;
    end
    if (address == ADDR_BYPASS) begin
      known = 1'b1;
    end
  end

  // Keep sticky errors
  always_ff @(posedge clk) begin
    if (rst) begin
      errors <= 8'd0;
    end else begin
      if (take & ~close_stripe & bad_eol) begin
        errors[0] <= 1'b1;
      end
      if (pop & drop) begin
        errors[1] <= 1'b1;
      end
      if (take & close_stripe) begin
        errors[2] <= 1'b1;
      end
      if (take & ~close_stripe & bad_eos) begin
        errors[3] <= 1'b1;
      end
      if (write & ~known) begin
        errors[4] <= 1'b1;
      end
      if (pop & head_reserved) begin
        errors[5] <= 1'b1;
      end
    end
  end

  // Shadow registers, one clock gate each
  logic gclk_height;
  logic gclk_focus;
  logic gclk_scale;

  bkr_clock_gate u_gate_height (
    .clk    (clk),
    .en     (write & (address == ADDR_HEIGHT)),
    .rst    (rst),
    .scan_en(scan_en),
    .gclk   (gclk_height)
  );

  bkr_clock_gate u_gate_focus (
    .clk    (clk),
    .en     (write & (address == ADDR_FOCUS)),
    .rst    (rst),
    .scan_en(scan_en),
    .gclk   (gclk_focus)
  );

  bkr_clock_gate u_gate_scale (
    .clk    (clk),
    .en     (write & (address == ADDR_RAMP_SCALE)),
    .rst    (rst),
    .scan_en(scan_en),
    .gclk   (gclk_scale)
  );

  always_ff @(posedge gclk_height) begin
    if (rst) begin
      shadow_height <= 11'd16;
    end else begin
      shadow_height <= data[10:0];
    end
  end

  always_ff @(posedge gclk_focus) begin
    if (rst) begin
      shadow_focus <= 12'd2048;
    end else begin
      shadow_focus <= data[11:0];
    end
  end

  always_ff @(posedge gclk_scale) begin
    if (rst) begin
      shadow_ramp_scale <= 17'd8192;
    end else begin
      shadow_ramp_scale <= data[16:0];
    end
  end

  // Bypass register
  // Bit 0 of a write to 0x007 sets the depth-of-field bypass of the set being loaded; reset clears it.
  always_ff @(posedge clk) begin
    if (rst) begin
      shadow_bypass <= 1'b0;
    end else if (write & (address == ADDR_BYPASS)) begin
      shadow_bypass <= data[0];
    end
  end

  for (genvar k = 0; k < 3; k++) begin : g_bound
    logic gclk;

    bkr_clock_gate u_gate (
      .clk    (clk),
      .en     (write & (address == ADDR_BOUND + 10'(k))),
      .rst    (rst),
      .scan_en(scan_en),
      .gclk   (gclk)
    );

    always_ff @(posedge gclk) begin
      if (rst) begin
        shadow_bound[k] <= 12'(1024 * (k + 1));
      end else begin
        shadow_bound[k] <= data[11:0];
      end
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_segment
    logic gclk_ramp;
    logic gclk_def;

    bkr_clock_gate u_gate_ramp (
      .clk    (clk),
      .en     (write & (address == ADDR_RAMP_SEG + 10'(k))),
      .rst    (rst),
      .scan_en(scan_en),
      .gclk   (gclk_ramp)
    );

    bkr_clock_gate u_gate_def (
      .clk    (clk),
      .en     (write & (address == ADDR_DEF_SEG + 10'(k))),
      .rst    (rst),
      .scan_en(scan_en),
      .gclk   (gclk_def)
    );

    always_ff @(posedge gclk_ramp) begin
      if (rst) begin
        shadow_ramp_start[k] <= bkr_tables_pkg::RAMP_START[k];
        shadow_ramp_exp[k] <= bkr_tables_pkg::RAMP_EXP[k];
      end else begin
        shadow_ramp_start[k] <= data[15:0];
        shadow_ramp_exp[k] <= data[19:16];
      end
    end

    always_ff @(posedge gclk_def) begin
      if (rst) begin
        shadow_def_start[k] <= bkr_tables_pkg::DEF_START[k];
        shadow_def_exp[k] <= bkr_tables_pkg::DEF_EXP[k];
      end else begin
        shadow_def_start[k] <= data[12:0];
        shadow_def_exp[k] <= data[16:13];
      end
    end

    for (genvar i = 0; i < 4; i++) begin : g_coef
      logic gclk_ramp_coef;
      logic gclk_def_coef;

      bkr_clock_gate u_gate_ramp (
        .clk    (clk),
        .en     (write & (address == ADDR_RAMP_COEF + 10'(4 * k + i))),
        .rst    (rst),
        .scan_en(scan_en),
        .gclk   (gclk_ramp_coef)
      );

      bkr_clock_gate u_gate_def (
        .clk    (clk),
        .en     (write & (address == ADDR_DEF_COEF + 10'(4 * k + i))),
        .rst    (rst),
        .scan_en(scan_en),
        .gclk   (gclk_def_coef)
      );

      always_ff @(posedge gclk_ramp_coef) begin
        if (rst) begin
          shadow_ramp_coef[k][i] <= bkr_tables_pkg::RAMP_COEF[k][i];
        end else begin
          shadow_ramp_coef[k][i] <= data[17:0];
        end
      end

      always_ff @(posedge gclk_def_coef) begin
        if (rst) begin
          shadow_def_coef[k][i] <= bkr_tables_pkg::DEF_COEF[k][i];
        end else begin
          shadow_def_coef[k][i] <= data[17:0];
        end
      end
    end
  end

endmodule
