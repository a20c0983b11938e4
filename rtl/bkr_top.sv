// Bokeh renderer top level
module bkr_top (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [47:0] in_data,
  output logic        in_ready,

  output logic        out_valid,
  output logic [47:0] out_data,
  input  logic        out_ready,

  input  logic        tck,
  input  logic        tms,
  input  logic        tdi,
  input  logic        trst_n,
  output logic        tdo,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  localparam int LAYERS = 4;
  localparam int HALF = bkr_pkg::HALF;
  localparam int ROW_BITS = $clog2(HALF);

  // Sequencer slot register to the partition's sum pin, and that pin to out_valid
  localparam int SUM_LATENCY = 14;
  localparam int PORT_LATENCY = 14;

  // Output words the sequencer may have in flight
  // A credit is held from the slot decision until the sequencer sees the word leave, which is
  // 1 + SUM_LATENCY + PORT_LATENCY cycles to the port and 3 more through the return registers,
  // 32 in all. Four entries keep full rate with out_ready high, and the other two let short
  // stalls pass without stopping slots.
  localparam int OUTPUT_DEPTH = 6;

  // Scan chains 16 to 19 are the top's own, stitched after placement
  assign scan_out[19:16] = scan_in[19:16];

  // Reset synchroniser, bypassed in test mode
  logic rst_sync_n;
  logic core_rst_n;

  bkr_sync #(
    .STAGES(2)
  ) u_rst_sync (
    .clk(clk),
    .d  (rst_n),
    .q  (rst_sync_n)
  );

  bkr_reset_bypass u_rst_bypass (
    .test_mode (test_mode),
    .rst_n     (rst_n),
    .rst_sync_n(rst_sync_n),
    .core_rst_n(core_rst_n)
  );

  // Registered reset tree, one stage to every unit and partition
  logic                rst_parser;
  logic                rst_evaluator;
  logic                rst_sequencer;
  logic                rst_delay;
  logic                rst_compositor;
  logic                rst_mbist;
  logic                rst_top;
  logic [LAYERS-1:0]   layer_rst_n;

  always_ff @(posedge clk) begin
    rst_parser <= ~core_rst_n;
    rst_evaluator <= ~core_rst_n;
    rst_sequencer <= ~core_rst_n;
    rst_delay <= ~core_rst_n;
    rst_compositor <= ~core_rst_n;
    rst_mbist <= ~core_rst_n;
    rst_top <= ~core_rst_n;
    layer_rst_n <= {LAYERS{core_rst_n}};
  end

  // Parser
  logic                  accept_enable;
  logic                  entry_ready;
  logic                  entry_valid;
  logic                  entry_marker;
  logic                  entry_first;
  logic                  entry_end_row;
  logic                  entry_end_stripe;
  logic                  entry_cut;
  logic [29:0]           entry_color;
  logic [11:0]           entry_depth;
  logic [2:0]            entry_rows_above;
  logic [2:0]            entry_rows_below;
  logic [1:0]            entry_row_phase;
  logic                  load_config;
  logic [11:0]           shadow_focus;
  logic [2:0][11:0]      shadow_bound;
  logic [16:0]           shadow_ramp_scale;
  logic [7:0][15:0]      shadow_ramp_start;
  logic [7:0][3:0]       shadow_ramp_exp;
  logic [7:0][12:0]      shadow_def_start;
  logic [7:0][3:0]       shadow_def_exp;
  logic [7:0][3:0][17:0] shadow_ramp_coef;
  logic [7:0][3:0][17:0] shadow_def_coef;
  logic                  shadow_bypass;
  logic                  word_waiting;
  logic                  config_waiting;
  logic [7:0]            errors;

  bkr_parser u_parser (
    .clk              (clk),
    .rst              (rst_parser),
    .accept_rst       (~core_rst_n),
    .scan_en          (scan_en),
    .in_valid         (in_valid),
    .in_data          (in_data),
    .in_ready         (in_ready),
    .accept_enable    (accept_enable),
    .entry_ready      (entry_ready),
    .entry_valid      (entry_valid),
    .entry_marker     (entry_marker),
    .entry_first      (entry_first),
    .entry_end_row    (entry_end_row),
    .entry_end_stripe (entry_end_stripe),
    .entry_cut        (entry_cut),
    .entry_color      (entry_color),
    .entry_depth      (entry_depth),
    .entry_rows_above (entry_rows_above),
    .entry_rows_below (entry_rows_below),
    .entry_row_phase  (entry_row_phase),
    .load_config      (load_config),
    .shadow_focus     (shadow_focus),
    .shadow_bound     (shadow_bound),
    .shadow_ramp_scale(shadow_ramp_scale),
    .shadow_ramp_start(shadow_ramp_start),
    .shadow_ramp_exp  (shadow_ramp_exp),
    .shadow_def_start (shadow_def_start),
    .shadow_def_exp   (shadow_def_exp),
    .shadow_ramp_coef (shadow_ramp_coef),
    .shadow_def_coef  (shadow_def_coef),
    .shadow_bypass    (shadow_bypass),
    .word_waiting     (word_waiting),
    .config_waiting   (config_waiting),
    .errors           (errors)
  );

  // Evaluator
  logic        room;
  logic        eval_busy;
  logic        result_valid;
  logic        result_marker;
  logic        result_first;
  logic        result_end_row;
  logic        result_end_stripe;
  logic        result_cut;
  logic [29:0] result_color;
  logic [11:0] result_depth;
  logic [2:0]  result_rows_above;
  logic [2:0]  result_rows_below;
  logic [1:0]  result_row_phase;
  logic [2:0]  result_radius;
  logic [1:0]  result_bound;
  logic [15:0] result_front;
  logic [15:0] result_back;
  logic        result_bypass;

  bkr_evaluator u_evaluator (
    .clk              (clk),
    .rst              (rst_evaluator),
    .scan_en          (scan_en),
    .room             (room),
    .entry_valid      (entry_valid),
    .entry_ready      (entry_ready),
    .entry_marker     (entry_marker),
    .entry_first      (entry_first),
    .entry_end_row    (entry_end_row),
    .entry_end_stripe (entry_end_stripe),
    .entry_cut        (entry_cut),
    .entry_color      (entry_color),
    .entry_depth      (entry_depth),
    .entry_rows_above (entry_rows_above),
    .entry_rows_below (entry_rows_below),
    .entry_row_phase  (entry_row_phase),
    .load_config      (load_config),
    .shadow_focus     (shadow_focus),
    .shadow_bound     (shadow_bound),
    .shadow_ramp_scale(shadow_ramp_scale),
    .shadow_ramp_start(shadow_ramp_start),
    .shadow_ramp_exp  (shadow_ramp_exp),
    .shadow_def_start (shadow_def_start),
    .shadow_def_exp   (shadow_def_exp),
    .shadow_ramp_coef (shadow_ramp_coef),
    .shadow_def_coef  (shadow_def_coef),
    .shadow_bypass    (shadow_bypass),
    .busy             (eval_busy),
    .result_valid     (result_valid),
    .result_marker    (result_marker),
    .result_first     (result_first),
    .result_end_row   (result_end_row),
    .result_end_stripe(result_end_stripe),
    .result_cut       (result_cut),
    .result_color     (result_color),
    .result_depth     (result_depth),
    .result_rows_above(result_rows_above),
    .result_rows_below(result_rows_below),
    .result_row_phase (result_row_phase),
    .result_radius    (result_radius),
    .result_bound     (result_bound),
    .result_front     (result_front),
    .result_back      (result_back),
    .result_bypass    (result_bypass)
  );

  // BIST start into the clk domain
  logic             tap_start;
  logic [4:0]       tap_mask;
  logic             bist_request;
  logic [4:0]       bist_start;
  logic [4:0]       bist_done;
  logic [4:0][13:0] bist_status;
  logic [4:0]       bist_seen;
  logic [4:0]       status_seen;

  bkr_sync #(
    .STAGES(2)
  ) u_start_sync (
    .clk(clk),
    .d  (tap_start),
    .q  (bist_request)
  );

  // Sequencer
  logic                 out_taken;
  logic                 slot_start;
  logic [7:0]           slot_col;
  logic [3:0]           slot_row;
  logic                 slot_flush;
  logic [3:0]           scat_valid;
  logic [3:0][15:0]     scat_share;
  logic [29:0]          scat_color;
  logic [2:0]           scat_radius;
  logic [2:0]           scat_rows_above;
  logic [2:0]           scat_rows_below;
  logic [3:0]           scat_dither;
  logic [ROW_BITS-1:0]  delay_row;
  logic                 delay_read;
  logic                 delay_write;
  logic [42:0]          delay_word;
  logic                 emit;
  logic                 emit_sos;
  logic                 emit_eol;
  logic                 emit_eos;

  bkr_sequencer #(
    .OUTPUT_DEPTH(OUTPUT_DEPTH)
  ) u_sequencer (
    .clk              (clk),
    .rst              (rst_sequencer),
    .scan_en          (scan_en),
    .result_valid     (result_valid),
    .result_marker    (result_marker),
    .result_first     (result_first),
    .result_end_row   (result_end_row),
    .result_end_stripe(result_end_stripe),
    .result_cut       (result_cut),
    .result_color     (result_color),
    .result_depth     (result_depth),
    .result_rows_above(result_rows_above),
    .result_rows_below(result_rows_below),
    .result_row_phase (result_row_phase),
    .result_radius    (result_radius),
    .result_bound     (result_bound),
    .result_front     (result_front),
    .result_back      (result_back),
    .result_bypass    (result_bypass),
    .eval_take        (entry_valid & entry_ready),
    .eval_busy        (eval_busy),
    .room             (room),
    .word_waiting     (word_waiting),
    .config_waiting   (config_waiting),
    .accept_enable    (accept_enable),
    .out_taken        (out_taken),
    .slot_start       (slot_start),
    .slot_col         (slot_col),
    .slot_row         (slot_row),
    .slot_flush       (slot_flush),
    .scat_valid       (scat_valid),
    .scat_share       (scat_share),
    .scat_color       (scat_color),
    .scat_radius      (scat_radius),
    .scat_rows_above  (scat_rows_above),
    .scat_rows_below  (scat_rows_below),
    .scat_dither      (scat_dither),
    .delay_row        (delay_row),
    .delay_read       (delay_read),
    .delay_write      (delay_write),
    .delay_word       (delay_word),
    .emit             (emit),
    .emit_sos         (emit_sos),
    .emit_eol         (emit_eol),
    .emit_eos         (emit_eos),
    .bist_request     (bist_request),
    .bist_mask        (tap_mask),
    .bist_done        (bist_done),
    .bist_start       (bist_start)
  );

  // Partitions, with one channel register each way and one more on the sums
  logic [LAYERS-1:0]        layer_sum_valid;
  logic [LAYERS-1:0][63:0]  layer_sum_data;
  logic [LAYERS-1:0]        first_sum_valid;
  logic [LAYERS-1:0][63:0]  first_sum_data;
  logic [LAYERS-1:0]        second_sum_valid;
  logic [LAYERS-1:0][63:0]  second_sum_data;
  logic [LAYERS-1:0]        layer_bist_done;
  logic [LAYERS-1:0]        layer_bist_fail;
  logic [LAYERS-1:0][3:0]   layer_bist_bank;
  logic [LAYERS-1:0][7:0]   layer_bist_addr;

  for (genvar k = 0; k < LAYERS; k++) begin : g_channel
    logic        slot_start_q;
    logic [7:0]  slot_col_q;
    logic [3:0]  slot_row_q;
    logic        slot_flush_q;
    logic        scat_valid_q;
    logic [29:0] scat_color_q;
    logic [15:0] scat_share_q;
    logic [2:0]  scat_radius_q;
    logic [2:0]  scat_rows_above_q;
    logic [2:0]  scat_rows_below_q;
    logic [3:0]  scat_dither_q;
    logic        bist_start_q;

    always_ff @(posedge clk) begin
      if (rst_top) begin
        slot_start_q <= 1'b0;
        bist_start_q <= 1'b0;
        first_sum_valid[k] <= 1'b0;
        second_sum_valid[k] <= 1'b0;
        bist_done[k] <= 1'b0;
      end else begin
        slot_start_q <= slot_start;
        bist_start_q <= bist_start[k];
        first_sum_valid[k] <= layer_sum_valid[k];
        second_sum_valid[k] <= first_sum_valid[k];
        bist_done[k] <= layer_bist_done[k];
      end
    end

    always_ff @(posedge clk) begin
      slot_col_q <= slot_col;
      slot_row_q <= slot_row;
      slot_flush_q <= slot_flush;
      scat_valid_q <= scat_valid[k];
      scat_color_q <= scat_color;
      scat_share_q <= scat_share[k];
      scat_radius_q <= scat_radius;
      scat_rows_above_q <= scat_rows_above;
      scat_rows_below_q <= scat_rows_below;
      scat_dither_q <= scat_dither;
      first_sum_data[k] <= layer_sum_data[k];
      second_sum_data[k] <= first_sum_data[k];
    end
  end

  bkr_layer u_layer0 (
    .clk            (clk),
    .rst_n          (layer_rst_n[0]),
    .slot_start     (g_channel[0].slot_start_q),
    .slot_col       (g_channel[0].slot_col_q),
    .slot_row       (g_channel[0].slot_row_q),
    .slot_flush     (g_channel[0].slot_flush_q),
    .scat_valid     (g_channel[0].scat_valid_q),
    .scat_color     (g_channel[0].scat_color_q),
    .scat_share     (g_channel[0].scat_share_q),
    .scat_radius    (g_channel[0].scat_radius_q),
    .scat_rows_above(g_channel[0].scat_rows_above_q),
    .scat_rows_below(g_channel[0].scat_rows_below_q),
    .scat_dither    (g_channel[0].scat_dither_q),
    .sum_valid      (layer_sum_valid[0]),
    .sum_data       (layer_sum_data[0]),
    .bist_start     (g_channel[0].bist_start_q),
    .bist_done      (layer_bist_done[0]),
    .bist_fail      (layer_bist_fail[0]),
    .bist_fail_bank (layer_bist_bank[0]),
    .bist_fail_addr (layer_bist_addr[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0])
  );

  bkr_layer u_layer1 (
    .clk            (clk),
    .rst_n          (layer_rst_n[1]),
    .slot_start     (g_channel[1].slot_start_q),
    .slot_col       (g_channel[1].slot_col_q),
    .slot_row       (g_channel[1].slot_row_q),
    .slot_flush     (g_channel[1].slot_flush_q),
    .scat_valid     (g_channel[1].scat_valid_q),
    .scat_color     (g_channel[1].scat_color_q),
    .scat_share     (g_channel[1].scat_share_q),
    .scat_radius    (g_channel[1].scat_radius_q),
    .scat_rows_above(g_channel[1].scat_rows_above_q),
    .scat_rows_below(g_channel[1].scat_rows_below_q),
    .scat_dither    (g_channel[1].scat_dither_q),
    .sum_valid      (layer_sum_valid[1]),
    .sum_data       (layer_sum_data[1]),
    .bist_start     (g_channel[1].bist_start_q),
    .bist_done      (layer_bist_done[1]),
    .bist_fail      (layer_bist_fail[1]),
    .bist_fail_bank (layer_bist_bank[1]),
    .bist_fail_addr (layer_bist_addr[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4])
  );

  bkr_layer u_layer2 (
    .clk            (clk),
    .rst_n          (layer_rst_n[2]),
    .slot_start     (g_channel[2].slot_start_q),
    .slot_col       (g_channel[2].slot_col_q),
    .slot_row       (g_channel[2].slot_row_q),
    .slot_flush     (g_channel[2].slot_flush_q),
    .scat_valid     (g_channel[2].scat_valid_q),
    .scat_color     (g_channel[2].scat_color_q),
    .scat_share     (g_channel[2].scat_share_q),
    .scat_radius    (g_channel[2].scat_radius_q),
    .scat_rows_above(g_channel[2].scat_rows_above_q),
    .scat_rows_below(g_channel[2].scat_rows_below_q),
    .scat_dither    (g_channel[2].scat_dither_q),
    .sum_valid      (layer_sum_valid[2]),
    .sum_data       (layer_sum_data[2]),
    .bist_start     (g_channel[2].bist_start_q),
    .bist_done      (layer_bist_done[2]),
    .bist_fail      (layer_bist_fail[2]),
    .bist_fail_bank (layer_bist_bank[2]),
    .bist_fail_addr (layer_bist_addr[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8])
  );

  bkr_layer u_layer3 (
    .clk            (clk),
    .rst_n          (layer_rst_n[3]),
    .slot_start     (g_channel[3].slot_start_q),
    .slot_col       (g_channel[3].slot_col_q),
    .slot_row       (g_channel[3].slot_row_q),
    .slot_flush     (g_channel[3].slot_flush_q),
    .scat_valid     (g_channel[3].scat_valid_q),
    .scat_color     (g_channel[3].scat_color_q),
    .scat_share     (g_channel[3].scat_share_q),
    .scat_radius    (g_channel[3].scat_radius_q),
    .scat_rows_above(g_channel[3].scat_rows_above_q),
    .scat_rows_below(g_channel[3].scat_rows_below_q),
    .scat_dither    (g_channel[3].scat_dither_q),
    .sum_valid      (layer_sum_valid[3]),
    .sum_data       (layer_sum_data[3]),
    .bist_start     (g_channel[3].bist_start_q),
    .bist_done      (layer_bist_done[3]),
    .bist_fail      (layer_bist_fail[3]),
    .bist_fail_bank (layer_bist_bank[3]),
    .bist_fail_addr (layer_bist_addr[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12])
  );

  // Delay rows and their memory test
  logic                     delay_bist_sel;
  logic                     delay_bist_ce;
  logic                     delay_bist_we;
  logic [7:0]               delay_bist_addr;
  logic [63:0]              delay_bist_wdata;
  logic [HALF-1:0][63:0]    delay_rdata;
  logic [42:0]              sharp_word;
  logic                     sharp_emit;
  logic                     sharp_sos;
  logic                     sharp_eol;
  logic                     sharp_eos;
  logic                     top_bist_done;
  logic                     top_bist_fail;
  logic [3:0]               top_bist_bank;
  logic [7:0]               top_bist_addr;

  bkr_delay u_delay (
    .clk        (clk),
    .rst        (rst_delay),
    .scan_en    (scan_en),
    .slot_start (slot_start),
    .slot_col   (slot_col),
    .delay_row  (delay_row),
    .delay_read (delay_read),
    .delay_write(delay_write),
    .delay_word (delay_word),
    .emit       (emit),
    .emit_sos   (emit_sos),
    .emit_eol   (emit_eol),
    .emit_eos   (emit_eos),
    .sharp_word (sharp_word),
    .sharp_emit (sharp_emit),
    .sharp_sos  (sharp_sos),
    .sharp_eol  (sharp_eol),
    .sharp_eos  (sharp_eos),
    .bist_sel   (delay_bist_sel),
    .bist_ce    (delay_bist_ce),
    .bist_we    (delay_bist_we),
    .bist_addr  (delay_bist_addr),
    .bist_wdata (delay_bist_wdata),
    .rdata      (delay_rdata)
  );

  bkr_mbist #(
    .MACROS(HALF)
  ) u_mbist (
    .clk           (clk),
    .rst           (rst_mbist),
    .scan_en       (scan_en),
    .bist_start    (bist_start[4]),
    .bist_sel      (delay_bist_sel),
    .bist_ce       (delay_bist_ce),
    .bist_we       (delay_bist_we),
    .bist_addr     (delay_bist_addr),
    .bist_wdata    (delay_bist_wdata),
    .rdata         (delay_rdata),
    .busy          (),
    .bist_done     (top_bist_done),
    .bist_fail     (top_bist_fail),
    .bist_fail_bank(top_bist_bank),
    .bist_fail_addr(top_bist_addr)
  );

  always_ff @(posedge clk) begin
    if (rst_top) begin
      bist_done[4] <= 1'b0;
    end else begin
      bist_done[4] <= top_bist_done;
    end
  end

  // Hand each controller's status to the TAP
  // The TAP reads the fields while its synchronised done is set, and that can outlast the done
  // here by two tck periods. The fields therefore load only while neither this done nor the
  // TAP's, sent back as bist_seen, is set, and done rises only then, so a reset that drops done
  // leaves the fields as they were until the TAP has seen it fall.
  logic [4:0][12:0] status_source;

  for (genvar k = 0; k < LAYERS; k++) begin : g_status_source
    assign status_source[k] = {layer_bist_addr[k], layer_bist_bank[k], layer_bist_fail[k]};
  end

  assign status_source[4] = {top_bist_addr, top_bist_bank, top_bist_fail};

  for (genvar k = 0; k < 5; k++) begin : g_status
    bkr_sync #(
      .STAGES(2)
    ) u_seen_sync (
      .clk(clk),
      .d  (bist_seen[k]),
      .q  (status_seen[k])
    );

    always_ff @(posedge clk) begin
      if (rst_top) begin
        bist_status[k][0] <= 1'b0;
      end else if (bist_status[k][0] | ~status_seen[k]) begin
        bist_status[k][0] <= bist_done[k];
      end
      if (~bist_status[k][0] & ~status_seen[k]) begin
        bist_status[k][13:1] <= status_source[k];
      end
    end
  end

  // Compositor and output port
  logic out_direct;

  bkr_compositor #(
    .OUTPUT_DEPTH(OUTPUT_DEPTH)
  ) u_compositor (
    .clk         (clk),
    .rst         (rst_compositor),
    .scan_en     (scan_en),
    .sum_valid   (second_sum_valid[0]),
    .sum_data    (second_sum_data),
    .sharp_word  (sharp_word),
    .sharp_emit  (sharp_emit),
    .sharp_sos   (sharp_sos),
    .sharp_eol   (sharp_eol),
    .sharp_eos   (sharp_eos),
    .out_valid   (out_valid),
    .out_data    (out_data),
    .out_ready   (out_ready),
    .out_taken   (out_taken),
    .out_direct  (out_direct)
  );

  // Test access port
  bkr_tap u_tap (
    .tck        (tck),
    .trst_n     (trst_n),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .bist_start (tap_start),
    .bist_mask  (tap_mask),
    .bist_status(bist_status),
    .bist_seen  (bist_seen),
    .errors     (errors)
  );

  // Fixed latencies
  // A slot's sums reach the partitions' pins SUM_LATENCY cycles after the sequencer drives
  // it, and a pixel that finds the output store empty leaves PORT_LATENCY cycles after them.
  logic [SUM_LATENCY:1] slot_history;

  always_ff @(posedge clk) begin
    if (rst_top) begin
      slot_history <= '0;
    end else begin
      slot_history <= {slot_history[SUM_LATENCY-1:1], slot_start};
    end
  end

  for (genvar k = 0; k < LAYERS; k++) begin : g_latency
    sum_alignment: assert property (@(posedge clk) disable iff (~rst_n || (rst_top !== 1'b0))
      layer_sum_valid[k] == slot_history[SUM_LATENCY]);
    port_latency: assert property (@(posedge clk) disable iff (~rst_n || (rst_top !== 1'b0))
      out_direct |-> (out_valid && $past(layer_sum_valid[k], PORT_LATENCY)));
  end

endmodule
