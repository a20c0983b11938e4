// Slot sequencer
module bkr_sequencer #(
  parameter int OUTPUT_DEPTH = 6
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  result_valid,
  input  logic                  result_marker,
  input  logic                  result_first,
  input  logic                  result_end_row,
  input  logic                  result_end_stripe,
  input  logic                  result_cut,
  input  logic [29:0]           result_color,
  input  logic [11:0]           result_depth,
  input  logic [2:0]            result_rows_above,
  input  logic [2:0]            result_rows_below,
  input  logic [1:0]            result_row_phase,
  input  logic [2:0]            result_radius,
  input  logic [1:0]            result_bound,
  input  logic [15:0]           result_front,
  input  logic [15:0]           result_back,
  input  logic                  result_bypass,

  input  logic                  eval_take,
  input  logic                  eval_busy,
  output logic                  room,
  input  logic                  word_waiting,
  input  logic                  config_waiting,
  output logic                  accept_enable,
  input  logic                  out_taken,

  output logic                  slot_start,
  output logic [7:0]            slot_col,
  output logic [3:0]            slot_row,
  output logic                  slot_flush,
  output logic [3:0]            scat_valid,
  output logic [3:0][15:0]      scat_share,
  output logic [29:0]           scat_color,
  output logic [2:0]            scat_radius,
  output logic [2:0]            scat_rows_above,
  output logic [2:0]            scat_rows_below,
  output logic [3:0]            scat_dither,

  output logic [$clog2(bkr_pkg::HALF)-1:0] delay_row,
  output logic                  delay_read,
  output logic                  delay_write,
  output logic [42:0]           delay_word,
  output logic                  emit,
  output logic                  emit_sos,
  output logic                  emit_eol,
  output logic                  emit_eos,

  input  logic                  bist_request,
  input  logic [4:0]            bist_mask,
  input  logic [4:0]            bist_done,
  output logic [4:0]            bist_start
);

  localparam int RING_ROWS = bkr_pkg::RING_ROWS;
  localparam int HALF = bkr_pkg::HALF;
  localparam int ROW_BITS = $clog2(HALF);
  localparam int LAST_COLUMN = bkr_pkg::COLUMNS - 1;
  localparam int FIFO_DEPTH = 4;
  localparam int CLEAR_CYCLES = 320;
  localparam int QUIET_CYCLES = 31;
  localparam int IDLE_CYCLES = 256;

  typedef struct packed {
    logic        bypass;
    logic        marker;
    logic        first;
    logic        end_row;
    logic        end_stripe;
    logic        cut;
    logic [1:0]  row_phase;
    logic [2:0]  rows_below;
    logic [2:0]  rows_above;
    logic [11:0] depth;
    logic [29:0] color;
    logic [2:0]  radius;
    logic [1:0]  bound;
    logic [15:0] front;
    logic [15:0] back;
  } entry_t;

  // Pixel FIFO
  // Places are reserved when the evaluator takes an entry, so its fixed pipeline never stalls.
  entry_t       entries [FIFO_DEPTH];
  entry_t       head;
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic [2:0]   fill;
  logic [2:0]   reserved;
  logic [2:0]   reserved_next;
  logic         head_valid;
  logic         pop;

  assign head = entries[read_pointer];
  assign head_valid = fill != 3'd0;
  assign reserved_next = reserved + 3'(eval_take) - 3'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      fill <= 3'd0;
      reserved <= 3'd0;
      room <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 2'(result_valid);
      read_pointer <= read_pointer + 2'(pop);
      fill <= fill + 3'(result_valid) - 3'(pop);
      reserved <= reserved_next;
      room <= reserved_next < 3'(FIFO_DEPTH);
    end
  end

  // Keep each entry in its own register, so that no tool reads the places as one memory with
  // four write clocks.
  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_fifo
    logic   gclk;
    entry_t entry;

    bkr_clock_gate u_gate (
      .clk    (clk),
      .en     (result_valid & (write_pointer == 2'(i))),
      .rst    (rst),
      .scan_en(scan_en),
      .gclk   (gclk)
    );

    always_ff @(posedge gclk) begin
      entry <= {result_bypass, result_marker, result_first, result_end_row, result_end_stripe, result_cut, result_row_phase,
                  result_rows_below, result_rows_above, result_depth, result_color, result_radius, result_bound,
                  result_front, result_back};
    end

    assign entries[i] = entry;
  end

  // Row and stripe state
  logic [7:0]          column;
  logic [3:0]          ring_row;
  logic [ROW_BITS-1:0] delay_index;
  logic                row_active;
  logic                row_flush;
  logic                filling;
  logic                stripe_open;
  logic [3:0]          flush_left;
  logic                current_first;
  logic                current_last;
  logic                current_cut;
  logic [HALF-1:0]     row_emit;
  logic [HALF-1:0]     row_first;
  logic [HALF-1:0]     row_last;
  logic                retire_emit_q;
  logic                retire_first_q;
  logic                retire_last_q;
  logic                retire_emit;
  logic                retire_first;
  logic                retire_last;
  logic                rows_pending;
  logic                row_end;

  // Flags of the retiring row are read at column 0, before this row's own are written
  assign retire_emit = (column == 8'd0) ? row_emit[delay_index] : retire_emit_q;
  assign retire_first = (column == 8'd0) ? row_first[delay_index] : retire_first_q;
  assign retire_last = (column == 8'd0) ? row_last[delay_index] : retire_last_q;
  assign rows_pending = |row_emit;
  assign row_end = column == 8'(LAST_COLUMN);

  // Slot spacing, output credit, clear, quiet and idle counters
  // A credit comes back two cycles after its word left the port, from the compositor's
  // register at the east edge and this one, so the credit count may run high but never low.
  logic [2:0] timer;
  logic [3:0] credit;
  logic       credit_return;
  logic [8:0] clear_count;
  logic [4:0] quiet_count;
  logic [8:0] idle_count;
  logic       cleared;
  logic       quiet;
  logic       idle;
  logic       hold;
  logic       credit_ok;

  assign cleared = clear_count == 9'd0;
  assign quiet = quiet_count == 5'(QUIET_CYCLES);
  assign idle = idle_count >= 9'(IDLE_CYCLES);
  assign credit_ok = ~retire_emit | (credit < 4'(OUTPUT_DEPTH));

  // Choose the next slot
  logic pixel;
  logic flush_kind;
  logic want;
  logic fire;
  logic marker_pop;
  logic new_row;

  always_comb begin
    want = 1'b0;
    pixel = 1'b0;
    flush_kind = 1'b0;
    marker_pop = 1'b0;
    if (row_active) begin
      if (row_flush | filling) begin
        want = 1'b1;
      end else if (head_valid & head.marker) begin
        marker_pop = 1'b1;
      end else if (head_valid) begin
        want = 1'b1;
        pixel = 1'b1;
      end
    end else if (stripe_open) begin
      if (head_valid & head.marker) begin
        marker_pop = 1'b1;
      end else if (head_valid) begin
        want = 1'b1;
        pixel = 1'b1;
      end
    end else if (flush_left != 4'd0) begin
      want = 1'b1;
      flush_kind = 1'b1;
    end else if (head_valid) begin
      want = 1'b1;
      pixel = 1'b1;
    end else if (rows_pending & idle & ~eval_busy & ~word_waiting & ~config_waiting) begin
      want = 1'b1;
      flush_kind = 1'b1;
    end
  end

  assign new_row = ~row_active;
  assign fire = want & ~hold & (timer == 3'd0) & credit_ok;

  // Flags of this row as they stand after the slot
  logic this_flush;
  logic this_first;
  logic this_last;
  logic this_cut;

  assign this_flush = row_active ? row_flush : flush_kind;
  assign this_first = row_active ? current_first : (pixel & head.first);
  assign this_last = current_last | (pixel & head.end_stripe);
  assign this_cut = current_cut | (pixel & head.cut);
  assign pop = (fire & pixel) | (marker_pop & ~hold);

  always_ff @(posedge clk) begin
    if (rst) begin
      column <= 8'd0;
      ring_row <= 4'd0;
      delay_index <= '0;
      row_active <= 1'b0;
      row_flush <= 1'b0;
      filling <= 1'b0;
      stripe_open <= 1'b0;
      flush_left <= 4'd0;
      current_first <= 1'b0;
      current_last <= 1'b0;
      current_cut <= 1'b0;
      row_emit <= '0;
      row_first <= '0;
      row_last <= '0;
      retire_emit_q <= 1'b0;
      retire_first_q <= 1'b0;
      retire_last_q <= 1'b0;
    end else if (marker_pop & ~hold) begin
      // A closing marker fills the rest of the row, or a whole row at column 0
      row_active <= 1'b1;
      filling <= 1'b1;
      current_last <= 1'b1;
      current_cut <= 1'b1;
      if (new_row) begin
        row_flush <= 1'b0;
        current_first <= 1'b0;
      end
    end else if (fire) begin
      retire_emit_q <= retire_emit;
      retire_first_q <= retire_first;
      retire_last_q <= retire_last;
      if (row_end) begin
        column <= 8'd0;
        ring_row <= (ring_row == 4'(RING_ROWS - 1)) ? 4'd0 : ring_row + 4'd1;
        delay_index <= (delay_index == ROW_BITS'(HALF - 1)) ? '0 : delay_index + 1'b1;
        row_active <= 1'b0;
        filling <= 1'b0;
        current_first <= 1'b0;
        current_last <= 1'b0;
        current_cut <= 1'b0;
        row_emit[delay_index] <= ~this_flush;
        row_first[delay_index] <= this_first;
        row_last[delay_index] <= this_last;
        if (~this_flush & this_last) begin
          stripe_open <= 1'b0;
        end else if (~this_flush) begin
          stripe_open <= 1'b1;
        end
        if (~this_flush & this_cut) begin
          flush_left <= 4'(HALF);
        end else if (this_flush & (flush_left != 4'd0)) begin
          flush_left <= flush_left - 4'd1;
        end
      end else begin
        column <= column + 8'd1;
        row_active <= 1'b1;
        row_flush <= this_flush;
        current_first <= this_first;
        current_last <= this_last;
        current_cut <= this_cut;
        if (~this_flush) begin
          stripe_open <= 1'b1;
        end
        if (pixel & head.end_row) begin
          filling <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      timer <= 3'd0;
      credit <= 4'd0;
      credit_return <= 1'b0;
      clear_count <= 9'(CLEAR_CYCLES);
      quiet_count <= 5'd0;
      idle_count <= 9'd0;
    end else begin
      if (fire) begin
        timer <= 3'(bkr_pkg::SLOT_CYCLES - 1);
      end else if (timer != 3'd0) begin
        timer <= timer - 3'd1;
      end
      credit_return <= out_taken;
      credit <= credit + 4'(fire & retire_emit) - 4'(credit_return);
      if (~cleared) begin
        clear_count <= clear_count - 9'd1;
      end
      if (fire) begin
        quiet_count <= 5'd0;
      end else if (~quiet) begin
        quiet_count <= quiet_count + 5'd1;
      end

      // Count idle input since the last slot that was not a flush, so that a short pause of the
      // stripe reader between stripes costs only the pause and not a whole flush row
      if ((fire & ~this_flush) | word_waiting | config_waiting) begin
        idle_count <= 9'd0;
      end else if (~idle) begin
        idle_count <= idle_count + 9'd1;
      end
    end
  end

  // Drive the slot
  logic gclk_slot;

  bkr_clock_gate u_gate_slot (
    .clk    (clk),
    .en     (fire),
    .rst    (rst),
    .scan_en(scan_en),
    .gclk   (gclk_slot)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_start <= 1'b0;
    end else begin
      slot_start <= fire;
    end
  end

  always_ff @(posedge gclk_slot) begin
    slot_col <= column;
    slot_row <= ring_row;
    slot_flush <= ~pixel;
    for (int k = 0; k < 4; k++) begin
      if (pixel & (head.bound == 2'(k))) begin
        scat_share[k] <= head.front;
        scat_valid[k] <= head.front != 16'd0;
      end else if (pixel & (head.bound == 2'(k - 1))) begin
        scat_share[k] <= head.back;
        scat_valid[k] <= head.back != 16'd0;
      end else begin
        scat_share[k] <= 16'd0;
        scat_valid[k] <= 1'b0;
      end
    end
    scat_color <= head.color;
    scat_radius <= head.radius;
    scat_rows_above <= head.rows_above;
    scat_rows_below <= head.rows_below;
    scat_dither <= bayer(head.row_phase, column[1:0]);
    delay_row <= delay_index;
    delay_read <= retire_emit;
    delay_write <= ~this_flush;
    delay_word <= pixel ? {head.bypass, head.depth, head.color} : 43'd0;
    emit <= retire_emit;
    emit_sos <= retire_first & (column == 8'd0);
    emit_eol <= row_end;
    emit_eos <= retire_last & row_end;
  end

  // Memory BIST grant
  // The synchronised start is seen by an edge flop that resets to 1, so a start still
  // high when reset ends starts nothing.
  typedef enum logic [2:0] {
    BIST_IDLE,
    BIST_RUN,
    BIST_DONE,
    BIST_CANCEL,
    BIST_GUARD
  } bist_state_t;

  bist_state_t bist_state;
  logic        request_seen;
  logic        bist_pending;
  logic [4:0]  mask;
  logic [8:0]  guard;
  logic        grant;
  logic        all_done;

  assign grant = bist_pending & (bist_state == BIST_IDLE) & bist_request & cleared & quiet & ~stripe_open
                 & ~row_active & ~rows_pending & (flush_left == 4'd0);
  assign all_done = &(bist_done | ~mask);
  assign hold = ~cleared | grant | (bist_state == BIST_RUN) | (bist_state == BIST_CANCEL);

  always_ff @(posedge clk) begin
    if (rst) begin
      bist_state <= BIST_IDLE;
      request_seen <= 1'b1;
      bist_pending <= 1'b0;
      guard <= 9'd0;
    end else begin
      request_seen <= bist_request;
      if (~bist_request | grant) begin
        bist_pending <= 1'b0;
      end else if (~request_seen) begin
        bist_pending <= 1'b1;
      end
      if (guard != 9'd0) begin
        guard <= guard - 9'd1;
      end
      case (bist_state)
        BIST_IDLE: begin
          if (grant) begin
            bist_state <= BIST_RUN;
          end
        end
        BIST_RUN: begin
          if (~bist_request) begin
            bist_state <= BIST_CANCEL;
            guard <= 9'(CLEAR_CYCLES);
          end else if (all_done) begin
            bist_state <= BIST_DONE;
          end
        end
        BIST_DONE: begin
          if (~bist_request) begin
            bist_state <= BIST_GUARD;
            guard <= 9'(CLEAR_CYCLES);
          end
        end
        default: begin
          if (guard == 9'd0) begin
            bist_state <= BIST_IDLE;
          end
        end
      endcase
    end
  end

  // Capture the mask on the grant
  // The TAP changes the select only while its start bit is 0, so it is stable at any grant.
  always_ff @(posedge clk) begin
    if (rst) begin
      mask <= 5'd0;
      bist_start <= 5'd0;
      accept_enable <= 1'b0;
    end else begin
      if (grant) begin
        mask <= bist_mask;
      end
      if ((bist_state == BIST_RUN) | (bist_state == BIST_DONE)) begin
        bist_start <= mask & {5{bist_request}};
      end else begin
        bist_start <= 5'd0;
      end
      accept_enable <= (clear_count <= 9'd1) & ~grant & (bist_state != BIST_RUN) & (bist_state != BIST_CANCEL);
    end
  end

  // Bayer dither index
  function automatic logic [3:0] bayer(logic [1:0] row, logic [1:0] col);
    logic [3:0] table_row [4];
    case (row)
      2'd0: table_row = '{4'd0, 4'd8, 4'd2, 4'd10};
      2'd1: table_row = '{4'd12, 4'd4, 4'd14, 4'd6};
      2'd2: table_row = '{4'd3, 4'd11, 4'd1, 4'd9};
      default: table_row = '{4'd15, 4'd7, 4'd13, 4'd5};
    endcase
    return table_row[col];
  endfunction

  // Slots keep their spacing and the pipeline its places
  slot_spacing: assert property (@(posedge clk) disable iff (~bkr_top.rst_n || (rst !== 1'b0)) slot_start |-> !($past(slot_start, 1) | $past(slot_start, 2) | $past(slot_start, 3) | $past(slot_start, 4) | $past(slot_start, 5) | $past(slot_start, 6) | $past(slot_start, 7)));
  fifo_bound: assert property (@(posedge clk) disable iff (~bkr_top.rst_n || (rst !== 1'b0)) (fill <= 3'(FIFO_DEPTH)) && (fill <= reserved));
  stripe_begins: assert property (@(posedge clk) disable iff (~bkr_top.rst_n || (rst !== 1'b0)) (fire & pixel & ~stripe_open & ~row_active) |-> head.first);

endmodule
