// Defocus and coverage evaluator
module bkr_evaluator (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  room,
  input  logic                  entry_valid,
  output logic                  entry_ready,
  input  logic                  entry_marker,
  input  logic                  entry_first,
  input  logic                  entry_end_row,
  input  logic                  entry_end_stripe,
  input  logic                  entry_cut,
  input  logic [29:0]           entry_color,
  input  logic [11:0]           entry_depth,
  input  logic [2:0]            entry_rows_above,
  input  logic [2:0]            entry_rows_below,
  input  logic [1:0]            entry_row_phase,
  input  logic                  load_config,

  input  logic [11:0]           shadow_focus,
  input  logic [2:0][11:0]      shadow_bound,
  input  logic [16:0]           shadow_ramp_scale,
  input  logic [7:0][15:0]      shadow_ramp_start,
  input  logic [7:0][3:0]       shadow_ramp_exp,
  input  logic [7:0][12:0]      shadow_def_start,
  input  logic [7:0][3:0]       shadow_def_exp,
  input  logic [7:0][3:0][17:0] shadow_ramp_coef,
  input  logic [7:0][3:0][17:0] shadow_def_coef,
  input  logic                  shadow_bypass,

  output logic                  busy,
  output logic                  result_valid,
  output logic                  result_marker,
  output logic                  result_first,
  output logic                  result_end_row,
  output logic                  result_end_stripe,
  output logic                  result_cut,
  output logic [29:0]           result_color,
  output logic [11:0]           result_depth,
  output logic [2:0]            result_rows_above,
  output logic [2:0]            result_rows_below,
  output logic [1:0]            result_row_phase,
  output logic [2:0]            result_radius,
  output logic [1:0]            result_bound,
  output logic [15:0]           result_front,
  output logic [15:0]           result_back,
  output logic                  result_bypass
);

  localparam int RMAX = bkr_pkg::RMAX;
  localparam int DEPTH = 16;
  localparam int SIDE_BITS = 55;

  // Offsets of the table reads
  // A newer sos loads the set on the edge that ends this pixel's offset 7, so no table may be
  // read later than that. The assertions at the end check each read against the loads.
  localparam int READ_BOUNDS = 0;
  localparam int READ_DEF_SEGMENT = 1;
  localparam int READ_DEF_ROW = 2;
  localparam int READ_SCALE = 2;
  localparam int READ_RAMP_SEGMENT = 5;
  localparam int READ_RAMP_ROW = 6;
  localparam int READ_BYPASS = 7;
  localparam int READS = 7;
  localparam int READ_OFFSETS [READS] = '{READ_BOUNDS, READ_DEF_SEGMENT, READ_DEF_ROW, READ_SCALE, READ_RAMP_SEGMENT,
                                          READ_RAMP_ROW, READ_BYPASS};

  // Schedule of the shared multiplier, in cycles after a pixel enters
  // Pixels enter only in phase 7, so each offset below has a fixed phase and a pixel's
  // registers hold for the 8 cycles until the next pixel reloads them. Issues fall on
  // offsets 3 (scale), 5, 7, 9 (defocus) and 8, 10, 12 (ramp): seven distinct phases.
  logic [2:0]       phase;
  logic             take;
  logic [DEPTH-1:0] stage;

  assign entry_ready = (phase == 3'd7) & room;
  assign take = entry_valid & entry_ready;
  assign busy = (|stage) | result_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 3'd0;
      stage <= '0;
      result_valid <= 1'b0;
    end else begin
      phase <= phase + 3'd1;
      stage <= {stage[DEPTH-2:0], take};
      result_valid <= stage[DEPTH-1];
    end
  end

  // Active configuration set
  // The sos pixel loads it on the edge that takes the pixel in. Pixels enter at least 8 cycles
  // apart and read the tables by offset 7, so one active set serves back-to-back stripes.
  logic [11:0]           focus;
  logic [2:0][11:0]      bound;
  logic [16:0]           ramp_scale;
  logic [7:0][15:0]      ramp_start;
  logic [7:0][3:0]       ramp_exp;
  logic [7:0][12:0]      def_start;
  logic [7:0][3:0]       def_exp;
  logic [7:0][3:0][17:0] ramp_coef;
  logic [7:0][3:0][17:0] def_coef;
  logic                  bypass;
  logic                  gclk_bounds;
  logic                  gclk_segments;
  logic                  gclk_ramp_coef;
  logic                  gclk_def_coef;

  bkr_clock_gate u_gate_bounds (
    .clk    (clk),
    .en     (load_config),
    .rst    (rst),
    .scan_en(scan_en),
    .gclk   (gclk_bounds)
  );

  bkr_clock_gate u_gate_segments (
    .clk    (clk),
    .en     (load_config),
    .rst    (rst),
    .scan_en(scan_en),
    .gclk   (gclk_segments)
  );

  bkr_clock_gate u_gate_ramp_coef (
    .clk    (clk),
    .en     (load_config),
    .rst    (rst),
    .scan_en(scan_en),
    .gclk   (gclk_ramp_coef)
  );

  bkr_clock_gate u_gate_def_coef (
    .clk    (clk),
    .en     (load_config),
    .rst    (rst),
    .scan_en(scan_en),
    .gclk   (gclk_def_coef)
  );

  always_ff @(posedge gclk_bounds) begin
    focus <= shadow_focus;
    bound <= shadow_bound;
    ramp_scale <= shadow_ramp_scale;
    bypass <= shadow_bypass;
  end

  always_ff @(posedge gclk_segments) begin
    ramp_start <= shadow_ramp_start;
    ramp_exp <= shadow_ramp_exp;
    def_start <= shadow_def_start;
    def_exp <= shadow_def_exp;
  end

  always_ff @(posedge gclk_ramp_coef) begin
    ramp_coef <= shadow_ramp_coef;
  end

  always_ff @(posedge gclk_def_coef) begin
    def_coef <= shadow_def_coef;
  end

  // Clock gate of each stage group
  logic [DEPTH-1:0] gclk_stage;
  logic             gclk_entry;

  bkr_clock_gate u_gate_entry (
    .clk    (clk),
    .en     (take),
    .rst    (rst),
    .scan_en(scan_en),
    .gclk   (gclk_entry)
  );

  for (genvar i = 0; i < DEPTH; i++) begin : g_stage
    if ((i <= 7) || (i == 10) || (i == 11) || (i == 13) || (i == 14) || (i == 15)) begin : g_gate
      bkr_clock_gate u_gate (
        .clk    (clk),
        .en     (stage[i]),
        .rst    (rst),
        .scan_en(scan_en),
        .gclk   (gclk_stage[i])
      );
    end else begin : g_none
      assign gclk_stage[i] = 1'b0;
    end
  end

  // Take the entry in
  logic [SIDE_BITS-1:0] side_early;
  logic [SIDE_BITS-1:0] side_late;
  logic [11:0]          depth;

  assign depth = side_early[41:30];

  always_ff @(posedge gclk_entry) begin
    side_early <= {entry_marker, entry_first, entry_end_row, entry_end_stripe, entry_cut, entry_row_phase,
                   entry_rows_below, entry_rows_above, entry_depth, entry_color};
  end

  // Offset 0: distances to focus and bounds
  logic signed [12:0]      x;
  logic signed [2:0][12:0] distance;

  always_ff @(posedge gclk_stage[READ_BOUNDS]) begin
    x <= $signed({1'b0, depth}) - $signed({1'b0, focus});
    for (int k = 0; k < 3; k++) begin
      distance[k] <= $signed({1'b0, depth}) - $signed({1'b0, bound[k]});
    end
  end

  // Offset 1: defocus segment, magnitudes
  logic [2:0]       def_segment;
  logic [2:0][11:0] magnitude;
  logic [2:0]       below;

  always_ff @(posedge gclk_stage[READ_DEF_SEGMENT]) begin
    def_segment <= 3'd0;
    for (int k = 0; k < 8; k++) begin
      if (x >= $signed(def_start[k])) begin
        def_segment <= 3'(k);
      end
    end
    for (int k = 0; k < 3; k++) begin
      below[k] <= distance[k][12];
      magnitude[k] <= distance[k][12] ? 12'(-distance[k]) : distance[k][11:0];
    end
  end

  // Offset 2: defocus offset and coefficients, nearest bound
  // Ties go to the lower bound.
  logic signed [13:0] def_offset;
  logic [12:0]        def_diff;
  logic [3:0]         def_shift;
  logic [3:0][17:0]   def_row;
  logic [1:0]         nearest;
  logic [11:0]        nearest_magnitude;
  logic [1:0]         bound_index;
  logic               bound_below;

  always_comb begin
    def_offset = 14'(x) - 14'($signed(def_start[def_segment]));
    nearest = 2'd0;
    nearest_magnitude = magnitude[0];
    if (magnitude[1] < nearest_magnitude) begin
      nearest = 2'd1;
      nearest_magnitude = magnitude[1];
    end
    if (magnitude[2] < nearest_magnitude) begin
      nearest = 2'd2;
      nearest_magnitude = magnitude[2];
    end
  end

  always_ff @(posedge gclk_stage[READ_DEF_ROW]) begin
    def_diff <= def_offset[13] ? 13'd0 : def_offset[12:0];
    def_shift <= def_exp[def_segment];
    def_row <= def_coef[def_segment];
    bound_index <= nearest;
    bound_below <= below[nearest];
  end

  // Offset 3: defocus local coordinate
  logic [15:0] def_u;

  always_ff @(posedge gclk_stage[3]) begin
    def_u <= local_coordinate(16'(def_diff), def_shift);
  end

  // Offset 4: ramp input from the scale product
  logic [15:0]        t;
  logic signed [35:0] product;

  always_ff @(posedge gclk_stage[4]) begin
    t <= (product[35:20] != 16'd0) ? 16'hFFFF : product[19:4];
  end

  // Offset 5: ramp segment
  logic [2:0] ramp_segment;

  always_ff @(posedge gclk_stage[READ_RAMP_SEGMENT]) begin
    ramp_segment <= 3'd0;
    for (int k = 0; k < 8; k++) begin
      if (t >= ramp_start[k]) begin
        ramp_segment <= 3'(k);
      end
    end
  end

  // Offset 6: ramp offset and coefficients
  logic [16:0]      ramp_offset;
  logic [15:0]      ramp_diff;
  logic [3:0]       ramp_shift;
  logic [3:0][17:0] ramp_row;

  assign ramp_offset = {1'b0, t} - {1'b0, ramp_start[ramp_segment]};

  always_ff @(posedge gclk_stage[READ_RAMP_ROW]) begin
    ramp_diff <= ramp_offset[16] ? 16'd0 : ramp_offset[15:0];
    ramp_shift <= ramp_exp[ramp_segment];
    ramp_row <= ramp_coef[ramp_segment];
  end

  // Offset 7: ramp local coordinate, late copy of the side data
  logic [15:0] ramp_u_next;
  logic [15:0] ramp_u;
  logic [1:0]  bound_late;
  logic        below_late;
  logic        bypass_late;

  assign ramp_u_next = local_coordinate(ramp_diff, ramp_shift);

  always_ff @(posedge gclk_stage[7]) begin
    ramp_u <= ramp_u_next;
    side_late <= side_early;
    bound_late <= bound_index;
    below_late <= bound_below;
    bypass_late <= bypass;
  end

  // Shared multiply-add
  // mac(acc, u, c) is formed as (acc * u + c * 2^16 + 2^15) >>> 16 with one saturation.
  logic signed [17:0] mul_a;
  logic [15:0]        mul_b;
  logic signed [35:0] mul_c;
  logic signed [17:0] next_a;
  logic [15:0]        next_b;
  logic signed [17:0] next_c;
  logic               next_mac;
  logic               prepare;
  logic               issue;
  logic signed [17:0] mac_result;
  logic               gclk_operand;
  logic               gclk_partial;

  assign prepare = stage[READ_SCALE] | stage[4] | stage[6] | stage[7] | stage[8] | stage[9] | stage[11];

  always_ff @(posedge clk) begin
    if (rst) begin
      issue <= 1'b0;
    end else begin
      issue <= prepare;
    end
  end

  always_comb begin
    next_a = mac_result;
    next_b = def_u;
    next_c = def_row[1];
    next_mac = 1'b1;
    if (stage[READ_SCALE]) begin
      next_a = $signed({1'b0, ramp_scale});
      next_b = {4'd0, nearest_magnitude};
      next_mac = 1'b0;
    end else if (stage[4]) begin
      next_a = $signed(def_row[3]);
      next_c = def_row[2];
    end else if (stage[7]) begin
      next_a = $signed(ramp_row[3]);
      next_b = ramp_u_next;
      next_c = ramp_row[2];
    end else if (stage[8]) begin
      next_c = def_row[0];
    end else if (stage[9]) begin
      next_b = ramp_u;
      next_c = ramp_row[1];
    end else if (stage[11]) begin
      next_b = ramp_u;
      next_c = ramp_row[0];
    end
  end

  bkr_clock_gate u_gate_operand (
    .clk    (clk),
    .en     (prepare),
    .rst    (rst),
    .scan_en(scan_en),
    .gclk   (gclk_operand)
  );

  bkr_clock_gate u_gate_partial (
    .clk    (clk),
    .en     (issue),
    .rst    (rst),
    .scan_en(scan_en),
    .gclk   (gclk_partial)
  );

  always_ff @(posedge gclk_operand) begin
    mul_a <= next_a;
    mul_b <= next_b;
    mul_c <= next_mac ? {{2{next_c[17]}}, next_c, 16'h8000} : 36'sd0;
  end

  // First cycle: two partial products
  logic signed [26:0] partial_low;
  logic signed [26:0] partial_high;
  logic signed [35:0] addend;

  always_ff @(posedge gclk_partial) begin
    partial_low <= 27'(mul_a * $signed({1'b0, mul_b[7:0]}));
    partial_high <= 27'(mul_a * $signed({1'b0, mul_b[15:8]}));
    addend <= mul_c;
  end

  // Second cycle: sum and saturate
  logic signed [19:0] scaled;

  always_comb begin
    product = 36'(partial_low) + (36'(partial_high) <<< 8) + addend;
    scaled = product[35:16];
    if (scaled > 20'sd131071) begin
      mac_result = 18'sd131071;
    end else if (scaled < -20'sd131072) begin
      mac_result = -18'sd131072;
    end else begin
      mac_result = scaled[17:0];
    end
  end

  // Offset 10 and 11: defocus result and radius
  logic signed [17:0] def_y;
  logic [17:0]        def_magnitude;
  logic [5:0]         radius_full;
  logic [2:0]         radius;

  assign def_magnitude = def_y[17] ? 18'(-def_y) : def_y;
  assign radius_full = 6'((19'(def_magnitude) + 19'd4096) >> 13);

  always_ff @(posedge gclk_stage[10]) begin
    def_y <= mac_result;
  end

  always_ff @(posedge gclk_stage[11]) begin
    radius <= (radius_full > 6'(RMAX)) ? 3'(RMAX) : radius_full[2:0];
  end

  // Offset 13 and 14: ramp result and coverage code
  logic signed [17:0] ramp_y;
  logic signed [18:0] ramp_half;
  logic [15:0]        share;

  assign ramp_half = (19'(ramp_y) + 19'sd1) >>> 1;

  always_ff @(posedge gclk_stage[13]) begin
    ramp_y <= mac_result;
  end

  always_ff @(posedge gclk_stage[14]) begin
    if (ramp_half[18]) begin
      share <= 16'd0;
    end else if (ramp_half > 19'sd32768) begin
      share <= 16'd32768;
    end else begin
      share <= ramp_half[15:0];
    end
  end

  // Offset 15: split between the two layers
  logic [15:0] complement;

  assign complement = 16'd32768 - share;

  always_ff @(posedge gclk_stage[15]) begin
    {result_marker, result_first, result_end_row, result_end_stripe, result_cut, result_row_phase,
     result_rows_below, result_rows_above, result_depth, result_color} <= side_late;
    result_radius <= radius;
    result_bound <= bound_late;
    result_back <= below_late ? complement : share;
    result_front <= below_late ? share : complement;
    result_bypass <= bypass_late;
  end

  // Local coordinate u = min(65535, offset << (16 - e))
  function automatic logic [15:0] local_coordinate(logic [15:0] offset, logic [3:0] exponent);
    logic [31:0] shifted;
    shifted = {16'd0, offset} << (5'd16 - {1'b0, exponent});
    return (shifted[31:16] != 16'd0) ? 16'hFFFF : shifted[15:0];
  endfunction

  // No table read comes after a newer sos has loaded the set
  for (genvar j = 0; j < READS; j++) begin : g_read
    for (genvar k = 1; k <= READ_OFFSETS[j]; k++) begin : g_load
      own_set: assert property (@(posedge clk) disable iff (~bkr_top.rst_n || (rst !== 1'b0)) stage[READ_OFFSETS[j]] |-> !$past(load_config, k));
    end
  end

endmodule
