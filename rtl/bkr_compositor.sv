// Front-to-back compositor
module bkr_compositor #(
  parameter int OUTPUT_DEPTH = 6
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,

  input  logic            sum_valid,
  input  logic [3:0][63:0] sum_data,
  input  logic [42:0]     sharp_word,
  input  logic            sharp_emit,
  input  logic            sharp_sos,
  input  logic            sharp_eol,
  input  logic            sharp_eos,

  output logic            out_valid,
  output logic [47:0]     out_data,
  input  logic            out_ready,
  output logic            out_taken,
  output logic            out_direct
);

  localparam int LAYERS = 4;
  localparam int STAGES = 12;
  localparam int STORE = OUTPUT_DEPTH - 1;
  localparam int STORE_BITS = $clog2(STORE);
  localparam logic [15:0] ONE = 16'd8192;

  // Stage valid bits
  // Stage 1 works on the channel registers' sums, stage 12 feeds the output register.
  // Sums of one slot arrive at least 8 cycles after the last, so every register below
  // holds its value for 8 cycles and the dividers iterate in place.
  logic [STAGES:1] live;

  assign live[1] = sum_valid & sharp_emit;

  always_ff @(posedge clk) begin
    if (rst) begin
      live[STAGES:2] <= '0;
    end else begin
      live[STAGES:2] <= live[STAGES-1:1];
    end
  end

  // Clock gates of the stage groups
  logic gclk_load;
  logic gclk_fraction;
  logic gclk_product;
  logic gclk_late;
  logic gclk_blend;

  bkr_clock_gate u_gate_load (
    .clk    (clk),
    .en     (live[1]),
    .rst    (rst),
    .scan_en(scan_en),
    .gclk   (gclk_load)
  );

  bkr_clock_gate u_gate_fraction (
    .clk    (clk),
    .en     (|live[6:1]),
    .rst    (rst),
    .scan_en(scan_en),
    .gclk   (gclk_fraction)
  );

  bkr_clock_gate u_gate_product (
    .clk    (clk),
    .en     (|live[7:3]),
    .rst    (rst),
    .scan_en(scan_en),
    .gclk   (gclk_product)
  );

  bkr_clock_gate u_gate_late (
    .clk    (clk),
    .en     (live[8]),
    .rst    (rst),
    .scan_en(scan_en),
    .gclk   (gclk_late)
  );

  bkr_clock_gate u_gate_blend (
    .clk    (clk),
    .en     (|live[11:8]),
    .rst    (rst),
    .scan_en(scan_en),
    .gclk   (gclk_blend)
  );

  // Stage 1: weights from the clamped running sum of alphas
  // W_k = min(alpha_k, 1 - sum of the weights in front) equals the clamped prefix sum
  // minus the one before, formed here without a subtraction after the clamp.
  logic [LAYERS-1:0][15:0] coverage;
  logic [LAYERS-1:0][13:0] alpha;
  logic [LAYERS-1:0][15:0] prefix;
  logic [LAYERS-1:0][13:0] weight;
  logic [13:0]             total;

  always_comb begin
    for (int k = 0; k < LAYERS; k++) begin
      coverage[k] = sum_data[k][63:48];
      alpha[k] = (coverage[k] >= ONE) ? 14'(ONE) : coverage[k][13:0];
    end
    prefix[0] = 16'(alpha[0]);
    for (int k = 1; k < LAYERS; k++) begin
      prefix[k] = prefix[k-1] + 16'(alpha[k]);
    end
    weight[0] = alpha[0];
    for (int k = 1; k < LAYERS; k++) begin
      if (prefix[k] <= ONE) begin
        weight[k] = alpha[k];
      end else if (prefix[k-1] < ONE) begin
        weight[k] = 14'(ONE - prefix[k-1]);
      end else begin
        weight[k] = 14'd0;
      end
    end
    total = (prefix[LAYERS-1] >= ONE) ? 14'(ONE) : prefix[LAYERS-1][13:0];
  end

  logic [LAYERS-1:0][15:0]      divisor;
  logic [LAYERS-1:0][17:0]      divisor_3;
  logic [LAYERS-1:0][18:0]      divisor_5;
  logic [LAYERS-1:0][18:0]      divisor_7;
  logic [LAYERS-1:0][2:0][15:0] color;
  logic [13:0]                  total_q;
  logic [42:0]                  sharp_early;
  logic [2:0]                   flags_early;

  always_ff @(posedge gclk_load) begin
    for (int k = 0; k < LAYERS; k++) begin
      divisor[k] <= coverage[k];
      divisor_3[k] <= 18'(coverage[k]) + 18'({coverage[k], 1'b0});
      divisor_5[k] <= 19'(coverage[k]) + 19'({coverage[k], 2'b00});
      divisor_7[k] <= 19'({coverage[k], 3'b000}) - 19'(coverage[k]);
      color[k][0] <= sum_data[k][15:0];
      color[k][1] <= sum_data[k][31:16];
      color[k][2] <= sum_data[k][47:32];
    end
    total_q <= total;
    sharp_early <= sharp_word;
    flags_early <= {sharp_sos, sharp_eol, sharp_eos};
  end

  // Stages 2 to 6: f_k = floor(W_k * 2^14 / A_k), three quotient bits a cycle
  // The remainder starts at W_k / 2 and takes W_k's last bit in the first step, which is
  // the long division of W_k * 2^14 from quotient bit 14 down. Each step tries all seven
  // multiples of the divisor at once instead of three subtractions in a row, so it takes
  // one subtraction and a select.
  logic [LAYERS-1:0][15:0] remainder;
  logic [LAYERS-1:0]       carry_bit;
  logic [LAYERS-1:0]       zero_divisor;
  logic [LAYERS-1:0][2:0]  digit;
  logic [LAYERS-1:0][15:0] remainder_next;
  logic [LAYERS-1:0][2:0]  digit_next;

  always_comb begin
    for (int k = 0; k < LAYERS; k++) begin
      logic [7:1][18:0] multiple;
      logic [7:0][15:0] rest;
      logic [8:0]       fits;
      logic [18:0]      trial;
      logic [19:0]      difference;
      multiple[1] = 19'(divisor[k]);
      multiple[2] = 19'({divisor[k], 1'b0});
      multiple[3] = 19'(divisor_3[k]);
      multiple[4] = 19'({divisor[k], 2'b00});
      multiple[5] = divisor_5[k];
      multiple[6] = 19'({divisor_3[k], 1'b0});
      multiple[7] = divisor_7[k];
      trial = {remainder[k], carry_bit[k], 2'b00};

      // Subtract every multiple, those that fit run from 1 up to the digit
      fits[0] = 1'b1;
      fits[8] = 1'b0;
      rest[0] = trial[15:0];
      for (int m = 1; m < 8; m++) begin
        difference = subtract(trial, multiple[m]);
        fits[m] = ~difference[19];
        rest[m] = difference[15:0];
      end

      // Select the last multiple that fits
      digit_next[k] = 3'd0;
      remainder_next[k] = 16'd0;
      for (int m = 0; m < 8; m++) begin
        if (fits[m] & ~fits[m+1]) begin
          digit_next[k] = digit_next[k] | 3'(m);
          remainder_next[k] = remainder_next[k] | rest[m];
        end
      end
      if (zero_divisor[k]) begin
        digit_next[k] = 3'd0;
      end
    end
  end

  always_ff @(posedge gclk_fraction) begin
    for (int k = 0; k < LAYERS; k++) begin
      if (live[1]) begin
        remainder[k] <= 16'(weight[k][13:1]);
        carry_bit[k] <= weight[k][0];
        zero_divisor[k] <= coverage[k] == 16'd0;
      end else begin
        remainder[k] <= remainder_next[k];
        carry_bit[k] <= 1'b0;
      end
      digit[k] <= digit_next[k];
    end
  end

  // Stages 3 to 7: colour times f_k, three bits of f_k a cycle, most significant first
  logic [LAYERS-1:0][2:0][29:0] product;

  always_ff @(posedge gclk_product) begin
    for (int k = 0; k < LAYERS; k++) begin
      for (int c = 0; c < 3; c++) begin
        if (live[3]) begin
          product[k][c] <= 30'(color[k][c] * digit[k]);
        end else begin
          product[k][c] <= (product[k][c] << 3) + 30'(color[k][c] * digit[k]);
        end
      end
    end
  end

  // Stage 8: blend sum and the start of the division by the total weight
  // out = floor((S * 2048 + Wtot) / (2 * Wtot)) is the long division of that dividend;
  // its bits above 9 start the remainder and an overflow means the value clamps at 1023.
  logic [2:0][17:0] blend;
  logic [2:0][19:0] start_remainder;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      blend[c] = 18'd0;
      for (int k = 0; k < LAYERS; k++) begin
        blend[c] = blend[c] + 18'(product[k][c][29:14]);
      end
      start_remainder[c] = {1'b0, blend[c], 1'b0} + 20'(total_q[13:10]);
    end
  end

  logic [14:0] double_total;
  logic [15:0] double_total_3;
  logic [16:0] double_total_5;
  logic [16:0] double_total_7;
  logic [9:0]  low_bits;
  logic        use_sharp;
  logic [41:0] sharp_late;
  logic [2:0]  flags_late;

  always_ff @(posedge gclk_late) begin
    double_total <= {total_q, 1'b0};
    double_total_3 <= 16'({total_q, 1'b0}) + 16'({total_q, 2'b00});
    double_total_5 <= 17'({total_q, 1'b0}) + 17'({total_q, 3'b000});
    double_total_7 <= 17'({total_q, 4'b0000}) - 17'({total_q, 1'b0});
    low_bits <= total_q[9:0];
    use_sharp <= (total_q == 14'd0) | sharp_early[42];
    sharp_late <= sharp_early[41:0];
    flags_late <= flags_early;
  end

  // Stages 9 to 11: quotient bits 9 to 1, three a cycle, all seven multiples at once
  // The remainder is below 2 * Wtot, at most 16384, unless the value overflows, and then
  // the clamp replaces the quotient.
  logic [2:0][19:0] out_remainder;
  logic [2:0][9:0]  quotient;
  logic [2:0]       overflow;
  logic [2:0][15:0] out_remainder_next;
  logic [2:0][2:0]  out_digit;
  logic [2:0]       next_bits;

  always_comb begin
    next_bits = low_bits[9:7];
    if (live[10]) begin
      next_bits = low_bits[6:4];
    end
    if (live[11]) begin
      next_bits = low_bits[3:1];
    end
    for (int c = 0; c < 3; c++) begin
      logic [7:1][17:0] multiple;
      logic [7:0][15:0] rest;
      logic [8:0]       fits;
      logic [17:0]      trial;
      logic [19:0]      difference;
      multiple[1] = 18'(double_total);
      multiple[2] = 18'({double_total, 1'b0});
      multiple[3] = 18'(double_total_3);
      multiple[4] = 18'({double_total, 2'b00});
      multiple[5] = 18'(double_total_5);
      multiple[6] = 18'({double_total_3, 1'b0});
      multiple[7] = 18'(double_total_7);
      trial = {out_remainder[c][14:0], next_bits};

      // Subtract every multiple, those that fit run from 1 up to the digit
      fits[0] = 1'b1;
      fits[8] = 1'b0;
      rest[0] = trial[15:0];
      for (int m = 1; m < 8; m++) begin
        difference = subtract(19'(trial), 19'(multiple[m]));
        fits[m] = ~difference[19];
        rest[m] = difference[15:0];
      end

      // Select the last multiple that fits
      out_digit[c] = 3'd0;
      out_remainder_next[c] = 16'd0;
      for (int m = 0; m < 8; m++) begin
        if (fits[m] & ~fits[m+1]) begin
          out_digit[c] = out_digit[c] | 3'(m);
          out_remainder_next[c] = out_remainder_next[c] | rest[m];
        end
      end
    end
  end

  always_ff @(posedge gclk_blend) begin
    for (int c = 0; c < 3; c++) begin
      if (live[8]) begin
        out_remainder[c] <= start_remainder[c];
      end else begin
        out_remainder[c] <= 20'(out_remainder_next[c]);
        quotient[c] <= {quotient[c][6:0], out_digit[c]};
      end
      if (live[9]) begin
        overflow[c] <= out_remainder[c] >= 20'(double_total);
      end
    end
  end

  // Stage 12: last quotient bit, clamp, sharp pixel where nothing covers or the stripe is bypassed
  logic [47:0]     result;
  logic [2:0][9:0] blended;
  logic [2:0]      last_digit;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      last_digit[c] = {out_remainder[c][14:0], low_bits[0]} >= {1'b0, double_total};
      if (use_sharp) begin
        blended[c] = sharp_late[10 * c +: 10];
      end else if (overflow[c]) begin
        blended[c] = 10'd1023;
      end else begin
        blended[c] = {quotient[c][8:0], last_digit[c]};
      end
    end
    result = {2'b00, flags_late[0], flags_late[1], flags_late[2], 1'b0, sharp_late[41:30], blended[2], blended[1], blended[0]};
  end

  // Output register and its store
  // A result goes straight to the output register when the store is empty, which keeps
  // the latency fixed; the sequencer's credit keeps the store from overflowing.
  // Every next value is formed from registers for both cases, so out_ready only selects.
  // The pop is registered here at the east edge, because out_ready arrives too late in the
  // cycle to cross the die to the sequencer's credit count.
  logic [STORE-1:0][47:0] store;
  logic [STORE_BITS-1:0]  store_write;
  logic [STORE_BITS-1:0]  store_read;
  logic [STORE_BITS:0]    store_fill;
  logic                   out_free;
  logic                   stored;
  logic                   have;
  logic [47:0]            candidate;
  logic [STORE_BITS-1:0]  write_next;
  logic [STORE_BITS-1:0]  read_next;
  logic [STORE_BITS:0]    fill_free;
  logic [STORE_BITS:0]    fill_held;

  assign out_free = ~out_valid | out_ready;
  assign stored = store_fill != '0;
  assign have = stored | live[STAGES];
  assign candidate = stored ? store[store_read] : result;
  assign write_next = (store_write == STORE_BITS'(STORE - 1)) ? '0 : store_write + 1'b1;
  assign read_next = (store_read == STORE_BITS'(STORE - 1)) ? '0 : store_read + 1'b1;
  assign fill_free = store_fill + (STORE_BITS + 1)'(live[STAGES] & stored) - (STORE_BITS + 1)'(stored);
  assign fill_held = store_fill + (STORE_BITS + 1)'(live[STAGES]);

  // Form the next state for both values of out_ready
  // Without out_ready the output register is free only while it holds nothing.
  logic                  valid_ready;
  logic                  valid_wait;
  logic [47:0]           data_ready;
  logic [47:0]           data_wait;
  logic                  direct_ready;
  logic                  direct_wait;
  logic [STORE_BITS-1:0] write_ready;
  logic [STORE_BITS-1:0] write_wait;
  logic [STORE_BITS-1:0] read_ready;
  logic [STORE_BITS-1:0] read_wait;
  logic [STORE_BITS:0]   fill_wait;

  assign valid_ready = have;
  assign valid_wait = out_valid | have;
  assign data_ready = have ? candidate : out_data;
  assign data_wait = (~out_valid & have) ? candidate : out_data;
  assign direct_ready = ~stored & live[STAGES];
  assign direct_wait = ~out_valid & ~stored & live[STAGES];
  assign write_ready = (live[STAGES] & stored) ? write_next : store_write;
  assign write_wait = (live[STAGES] & (stored | out_valid)) ? write_next : store_write;
  assign read_ready = stored ? read_next : store_read;
  assign read_wait = (~out_valid & stored) ? read_next : store_read;
  assign fill_wait = out_valid ? fill_held : fill_free;

  // Select by out_ready
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_direct <= 1'b0;
      out_taken <= 1'b0;
      store_write <= '0;
      store_read <= '0;
      store_fill <= '0;
    end else begin
      out_valid <= out_ready ? valid_ready : valid_wait;
      out_direct <= out_ready ? direct_ready : direct_wait;
      out_taken <= out_valid & out_ready;
      store_write <= out_ready ? write_ready : write_wait;
      store_read <= out_ready ? read_ready : read_wait;
      store_fill <= out_ready ? fill_free : fill_wait;
    end
  end

  // The output register is not clock gated, because its next value follows out_ready
  always_ff @(posedge clk) begin
    out_data <= out_ready ? data_ready : data_wait;
  end

  // Write every result at the write pointer
  // The entry there is free whenever a result arrives, so a result that goes straight out
  // may be written too; only the pointer decides whether it is kept.
  for (genvar i = 0; i < STORE; i++) begin : g_store
    logic gclk;

    bkr_clock_gate u_gate (
      .clk    (clk),
      .en     (live[STAGES] & (store_write == STORE_BITS'(i))),
      .rst    (rst),
      .scan_en(scan_en),
      .gclk   (gclk)
    );

    always_ff @(posedge gclk) begin
      store[i] <= result;
    end
  end

  // Subtract in blocks of five bits, each block formed for both borrows in
  // The divider steps take the borrow out as the sign, and a ripple through all bits
  // would be the longest path of their cycle.
  function automatic logic [19:0] subtract(logic [18:0] minuend, logic [18:0] subtrahend);
    logic [19:0] left;
    logic [19:0] right;
    logic [19:0] outcome;
    logic [5:0]  plain;
    logic [5:0]  less;
    logic        borrow;
    left = {1'b0, minuend};
    right = {1'b0, subtrahend};
    borrow = 1'b0;
    for (int i = 0; i < 4; i++) begin
      plain = {1'b0, left[5 * i +: 5]} - {1'b0, right[5 * i +: 5]};
      less = {1'b0, left[5 * i +: 5]} - {1'b0, right[5 * i +: 5]} - 6'd1;
      outcome[5 * i +: 5] = borrow ? less[4:0] : plain[4:0];
      borrow = borrow ? less[5] : plain[5];
    end
    outcome[19] = borrow;
    return outcome;
  endfunction

  // Slots reach the compositor at least 8 cycles apart, and the store never overflows
  sum_spacing: assert property (@(posedge clk) disable iff (~bkr_top.rst_n || (rst !== 1'b0)) sum_valid |-> !($past(sum_valid, 1) | $past(sum_valid, 2) | $past(sum_valid, 3) | $past(sum_valid, 4) | $past(sum_valid, 5) | $past(sum_valid, 6) | $past(sum_valid, 7)));
  store_bound: assert property (@(posedge clk) disable iff (~bkr_top.rst_n || (rst !== 1'b0)) !(live[STAGES] & (stored | ~out_free) & (store_fill == (STORE_BITS + 1)'(STORE))));

endmodule
