// Reset and BIST crossing testbench
module bkr_crossing_tb;

  import bkr_pkg::*;

  localparam int MAX_WORDS = 1 << 15;
  localparam int RESET_CYCLES = 8;
  localparam longint CLEAR_CYCLES = 320;
  localparam real TCK_PERIOD_NS = 20.0;
  localparam int ROW_CYCLES = COLUMNS * SLOT_CYCLES;

  // The port monitor lets a port take a transfer on the first four rising edges after rst_n falls, or two in
  // test_mode, so that the BIST cases fail only on their own rules. The reset word cases check the interface's
  // bound of three edges, or one in test_mode.
  localparam longint RESET_ENTRY_CYCLES = 4;
  localparam longint TEST_MODE_ENTRY_CYCLES = 2;

  // No transfer in this many cycles while a case is running is a hang
  localparam longint IDLE_LIMIT = 4 * HALF * ROW_CYCLES;
  localparam longint CYCLE_LIMIT = 64'd4_000_000;

  // An idle design takes in_ready low within this many cycles of a start
  localparam longint GRANT_CYCLES = 100;
  localparam int BIST_STATUS_READS = 60;

  // Configuration words
  localparam logic [47:0] BYPASS_ON_WORD = 48'h0407_0000_0001;

  // Controller selects
  localparam logic [4:0] PARTITION0 = 5'b00001;
  localparam logic [4:0] DELAY_CONTROLLER = 5'b10000;

  // Clocks
  real period_ns = 0.84175;
  logic clk = 1'b0;
  logic tck = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Start tck at an odd phase, since it is asynchronous to clk
  initial begin
    #(3.3);
    forever #(TCK_PERIOD_NS / 2.0) tck = ~tck;
  end

  // Ports
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic [47:0] in_data = '0;
  logic in_ready;
  logic out_valid;
  logic out_ready = 1'b1;
  logic [47:0] out_data;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic trst_n = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  bkr_top dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (in_valid),
    .in_ready (in_ready),
    .in_data  (in_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data (out_data),
    .tck      (tck),
    .tms      (tms),
    .tdi      (tdi),
    .tdo      (tdo),
    .trst_n   (trst_n),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Verdict
  string test_name = "reset_word";
  string case_dir = "tests/cases";
  bit failed = 1'b0;

  function automatic void fail(string message);
    if (!failed) begin
      failed = 1'b1;
      $display("[%0t] ERROR %s", $time, message);
      $display("BENCH FAIL test=%s: %s", test_name, message);
      $finish;
    end
  endfunction

  // Random numbers of the bench's own, so a run repeats from its seed
  int unsigned random_state = 32'h5d1c_3e87;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  `include "bkr_tb_tap.svh"

  // Case files
  logic [47:0] stimulus [MAX_WORDS];
  logic [47:0] expected [MAX_WORDS];
  int stimulus_count = 0;
  int expected_count = 0;
  string case_name = "";

  task automatic load_case(input string name);
    string base = {case_dir, "/", name};
    stimulus[0] = '0;
    expected[0] = '0;
    $readmemh({base, ".in.hex"}, stimulus);
    $readmemh({base, ".out.hex"}, expected);
    stimulus_count = int'(stimulus[0]);
    expected_count = int'(expected[0]);
    if (stimulus_count <= 0 || stimulus_count >= MAX_WORDS || expected_count <= 0 || expected_count >= MAX_WORDS) begin
      fail($sformatf("case %s is missing or has bad word counts (%0d in, %0d out)", name, stimulus_count, expected_count));
    end
    for (int i = 1; i <= stimulus_count; i++) begin
      if (^stimulus[i] === 1'bx) fail($sformatf("case %s: input word %0d is not a hex word", name, i));
    end
    for (int i = 1; i <= expected_count; i++) begin
      if (^expected[i] === 1'bx) fail($sformatf("case %s: output word %0d is not a hex word", name, i));
    end
    case_name = name;
    $display("[%0t] case %s: %0d input words, %0d output words", $time, name, stimulus_count, expected_count);
  endtask

  // Input word at which the given stripe of the loaded case opens, 1 for the first
  function automatic int stripe_start(input int stripe);
    int count = 0;
    for (int i = 1; i <= stimulus_count; i++) begin
      if (!stimulus[i][42] && stimulus[i][43]) begin
        count++;
        if (count == stripe) return i;
      end
    end
    return 0;
  endfunction

  function automatic int stripes_in();
    int count = 0;
    for (int i = 1; i <= stimulus_count; i++) begin
      if (!stimulus[i][42] && stimulus[i][43]) count++;
    end
    return count;
  endfunction

  // Cycle count and port samples of the last rising edge
  longint cycle = 0;
  bit in_fire = 1'b0;
  bit out_fire = 1'b0;
  bit last_out_valid = 1'b0;
  bit last_out_ready = 1'b0;
  logic [47:0] last_out_data = '0;
  bit last_rst_n = 1'b0;
  longint since_fall = 0;
  longint since_rise = 0;

  // Stream state
  bit stream_on = 1'b0;
  int stream_next = 1;
  int stream_limit = 0;
  int out_index = 0;
  longint last_progress = 0;
  int out_column = 0;
  bit out_open = 1'b0;
  int out_rows = 0;
  int out_stripes = 0;

  // A word offered while rst_n is low, and the first rising edge after the fall that offers it
  bit held_word_on = 1'b0;
  bit held_word_shown = 1'b0;
  bit reset_watch = 1'b0;
  longint word_edge = RESET_ENTRY_CYCLES;

  function automatic string word_text(logic [47:0] word);
    return $sformatf("%012h (eos %b eol %b sos %b cfg %b depth %0d rgb %0d,%0d,%0d)", word, word[45], word[44], word[43],
                     word[42], word[41:30], word[9:0], word[19:10], word[29:20]);
  endfunction

  function automatic void check_out_framing(logic [47:0] word);
    if (!out_open && !(word[43] && out_column == 0)) fail($sformatf("output word %0d starts a stripe without sos", out_index));
    if (out_open && word[43]) fail($sformatf("output word %0d has sos inside a stripe", out_index));
    if (word[44] != (out_column == COLUMNS - 1)) fail($sformatf("output word %0d at column %0d has eol %b", out_index,
                                                               out_column, word[44]));
    if (word[43]) out_open = 1'b1;
    if (word[44]) out_rows++;
    if (word[45]) begin
      out_open = 1'b0;
      out_stripes++;
    end
    out_column = (out_column + 1) % COLUMNS;
  endfunction

  // Sample the ports on the rising edge
  always @(posedge clk) begin
    longint entry;
    cycle++;
    in_fire = in_valid && in_ready;
    out_fire = out_valid && out_ready && rst_n;

    // Count cycles since the last reset edge
    if (!rst_n) begin
      since_fall = last_rst_n ? 1 : since_fall + 1;
      since_rise = 0;
    end else begin
      since_rise = last_rst_n ? since_rise + 1 : 1;
    end

    // Check the reset word's edges: in_ready low from the edge that first offers it, out_valid from the next
    if (reset_watch && !rst_n) begin
      if (since_fall >= word_edge && in_ready !== 1'b0) begin
        fail($sformatf("in_ready is %b at rising clk edge %0d after rst_n fell (test_mode %b), so the word offered from edge %0d is taken in reset",
                       in_ready, since_fall, test_mode, word_edge));
      end
      if (since_fall > word_edge && out_valid !== 1'b0) begin
        fail($sformatf("out_valid is %b at rising clk edge %0d after rst_n fell (test_mode %b)", out_valid, since_fall,
                       test_mode));
      end
    end

    // Check that no port takes or gives a transfer in reset or in the ring clear
    entry = test_mode ? TEST_MODE_ENTRY_CYCLES : RESET_ENTRY_CYCLES;
    if ((!rst_n && since_fall > entry) || (rst_n && since_rise <= CLEAR_CYCLES)) begin
      if (in_ready !== 1'b0 || out_valid !== 1'b0) begin
        fail($sformatf("in_ready %b and out_valid %b during reset or ring clear", in_ready, out_valid));
      end
    end
    if (rst_n && since_rise > 2 && (in_ready === 1'bx || out_valid === 1'bx)) fail("in_ready or out_valid unknown after reset");

    // Check that an output word holds until it is taken
    if (rst_n && last_rst_n && last_out_valid && !last_out_ready) begin
      if (out_valid !== 1'b1 || out_data !== last_out_data) begin
        fail($sformatf("output word %0d changed while out_ready was low: %s became %s", out_index,
                       word_text(last_out_data), word_text(out_data)));
      end
    end

    // Take an input word
    if (in_fire && held_word_shown) begin
      fail($sformatf("the word %012h offered in reset was taken at rising clk edge %0d after rst_n fell", in_data,
                     since_fall));
    end else if (in_fire) begin
      if (!stream_on || stream_next > stream_limit || in_data !== stimulus[stream_next]) begin
        fail($sformatf("bench fault: transfer of %012h, which is not input word %0d", in_data, stream_next));
      end
      stream_next++;
      last_progress = cycle;
    end

    // Compare an output word
    if (out_fire) begin
      if (out_index >= expected_count) begin
        fail($sformatf("extra output word %0d of case %s: %s", out_index, case_name, word_text(out_data)));
      end else if (out_data !== expected[out_index + 1]) begin
        fail($sformatf("mismatch at output word %0d (row %0d, column %0d) of case %s: expected %s, got %s", out_index,
                       out_index / COLUMNS, out_index % COLUMNS, case_name, word_text(expected[out_index + 1]),
                       word_text(out_data)));
      end
      check_out_framing(out_data);
      out_index++;
      last_progress = cycle;
      if (out_index == expected_count) begin
        $display("[%0t] case %s: %0d of %0d output words, %0d input words taken", $time, case_name, out_index,
                 expected_count, stream_next - 1);
      end
    end

    if (cycle > CYCLE_LIMIT) fail($sformatf("watchdog: %0d cycles", cycle));

    last_out_valid = out_valid;
    last_out_ready = out_ready;
    last_out_data = out_data;
    last_rst_n = rst_n;
  end

  // Drive the input on the falling edge
  // The reset word is taken back once rst_n has risen, which the handshake allows, so that it never enters.
  always @(negedge clk) begin
    if (held_word_on) begin
      held_word_shown = 1'b1;
      in_valid <= 1'b1;
      in_data <= BYPASS_ON_WORD;
    end else if (held_word_shown) begin
      held_word_shown = 1'b0;
      in_valid <= 1'b0;
    end else if (!(in_valid && !in_fire)) begin
      if (stream_on && stream_next <= stream_limit) begin
        in_valid <= 1'b1;
        in_data <= stimulus[stream_next];
      end else begin
        in_valid <= 1'b0;
      end
    end
  end

  // Start offering the loaded case from its first word
  task automatic start_stream(input int limit);
    @(posedge clk);
    stream_next = 1;
    stream_limit = limit;
    out_index = 0;
    out_column = 0;
    out_open = 1'b0;
    out_rows = 0;
    out_stripes = 0;
    last_progress = cycle;
    stream_on = 1'b1;
  endtask

  // Wait for every expected word, then for a while longer to catch extra words
  task automatic finish_stream();
    stream_limit = stimulus_count;
    while (out_index < expected_count) begin
      @(posedge clk);
      if (cycle - last_progress > IDLE_LIMIT) begin
        fail($sformatf("no transfer for %0d cycles in case %s: %0d of %0d input words taken, %0d of %0d output words",
                       IDLE_LIMIT, case_name, stream_next - 1, stimulus_count, out_index, expected_count));
      end
    end
    repeat (2 * ROW_CYCLES) @(posedge clk);
    if (stream_next <= stimulus_count) begin
      fail($sformatf("case %s: only %0d of %0d input words were taken", case_name, stream_next - 1, stimulus_count));
    end
    stream_on = 1'b0;
    if (out_open || out_stripes != stripes_in()) begin
      fail($sformatf("case %s: %0d sos pixels in, %0d stripes out", case_name, stripes_in(), out_stripes));
    end
    $display("[%0t] case %s complete: %0d words in %0d rows and %0d stripes match", $time, case_name, out_index, out_rows,
             out_stripes);
  endtask

  // Core reset at a random phase of clk, held for the given number of clk periods
  task automatic pulse_rst(input int cycles);
    #(period_ns * real'(random_range(0, 99)) / 100.0);
    rst_n = 1'b0;
    #(period_ns * real'(cycles));
    rst_n = 1'b1;
  endtask

  // Reset the core and start the TAP from its reset state
  task automatic reset_all();
    stream_on = 1'b0;
    @(negedge clk);
    fork
      pulse_rst(RESET_CYCLES);
      begin
        #(1.7);
        pulse_trst();
      end
    join
    tap_reset();
  endtask

  // Wait for the input port to open
  task automatic wait_in_ready(input longint limit, input string when);
    longint from = cycle;
    while (in_ready !== 1'b1) begin
      @(posedge clk);
      if (cycle - from > limit) fail($sformatf("in_ready still low %0d cycles %s", limit, when));
    end
    $display("[%0t] in_ready high %0d cycles %s", $time, cycle - from, when);
  endtask

  task automatic check_error_status(input logic [7:0] wanted);
    logic [7:0] bits;
    read_error_status(bits);
    if (bits !== wanted) fail($sformatf("ERR_STATUS after case %s: expected %08b, got %08b", case_name, wanted, bits));
    $display("[%0t] ERR_STATUS after case %s reads %08b", $time, case_name, bits);
  endtask

  // Stream the loaded case from its first word and check all of its output
  task automatic run_stream(input string when);
    $display("[%0t] case %s %s", $time, case_name, when);
    start_stream(stimulus_count);
    finish_stream();
    check_error_status(8'h00);
  endtask

  // Reset word

  // Falls of rst_n after rising edge 0, as fractions of the clk period, and the cycles it then stays low
  localparam int FALLS = 3;
  localparam real FALL_PHASES [FALLS] = '{0.3, 0.65, 0.9};
  localparam int FALL_CYCLES [FALLS] = '{RESET_CYCLES, RESET_CYCLES + 3, RESET_CYCLES + 1};

  // rst_n falls on the idle block, and a BYPASS write is offered from the edge after the last one that may take a
  // word. The write would turn the next stripe's blur off, so the case that follows shows a leak.
  task automatic test_reset_word();
    word_edge = test_mode ? TEST_MODE_ENTRY_CYCLES : RESET_ENTRY_CYCLES;
    load_case("basic");
    reset_all();
    wait_in_ready(4 * CLEAR_CYCLES, "after the first reset");

    for (int k = 0; k < FALLS; k++) begin
      // Check the block is idle at edge 0
      @(posedge clk);
      if (in_ready !== 1'b1 || out_valid !== 1'b0 || stream_on) begin
        fail($sformatf("bench fault: the block is not idle before the reset (in_ready %b, out_valid %b)", in_ready,
                       out_valid));
      end
      reset_watch = 1'b1;

      fork
        begin
          #(period_ns * FALL_PHASES[k]);
          rst_n = 1'b0;
          #(period_ns * real'(FALL_CYCLES[k]));
          rst_n = 1'b1;
        end
        begin
          wait (rst_n == 1'b0);
          $display("[%0t] test %s, rst_n falls %.2f of a period after edge 0, low for %0d cycles, test_mode %b", $time,
                   test_name, FALL_PHASES[k], FALL_CYCLES[k], test_mode);
          repeat (word_edge - 1) @(posedge clk);
          held_word_on = 1'b1;
          wait (rst_n == 1'b1);
          @(posedge clk);
          held_word_on = 1'b0;
        end
      join
      @(negedge clk);
      reset_watch = 1'b0;
      $display("[%0t] in_ready low from edge %0d after the fall and out_valid from edge %0d, the word %012h was not taken",
               $time, word_edge, word_edge + 1, BYPASS_ON_WORD);

      // Check the block works after the reset and took nothing from before it
      wait_in_ready(4 * CLEAR_CYCLES, "after rst_n rose");
      run_stream("after the reset");
    end
  endtask

  // BIST select

  // Read BIST_CTRL and shift what it captured back in behind it, so the update loads the same value
  task automatic read_bist_ctrl(output logic [BIST_CTRL_BITS-1:0] value);
    logic bit_out;
    value = '0;
    tap_instruction(IR_BIST_CTRL);
    tap_cycles(1'b1, 1);
    tap_cycles(1'b0, 2);
    for (int i = 0; i < 2 * BIST_CTRL_BITS; i++) begin
      tap_cycle(i == 2 * BIST_CTRL_BITS - 1, i < BIST_CTRL_BITS ? 1'b0 : value[i - BIST_CTRL_BITS], bit_out);
      if (i < BIST_CTRL_BITS) value[i] = bit_out;
    end
    tap_cycles(1'b1, 1);
    tap_cycles(1'b0, 1);
  endtask

  localparam int OPEN_PIXELS = 8;

  // Two starts to one open stripe: the run must use the select loaded with the first
  task automatic test_bist_select();
    logic [BIST_CTRL_BITS-1:0] control;
    logic [BIST_STATUS_BITS-1:0] status;
    int polls = 0;
    load_case("basic");
    reset_all();
    wait_in_ready(4 * CLEAR_CYCLES, "after reset");

    // Open the stripe with its sos and a few pixels, and hold the rest back
    start_stream(stripe_start(1) + OPEN_PIXELS - 1);
    wait (stream_next > stream_limit);
    $display("[%0t] stripe of case %s open after %0d input words", $time, case_name, stream_next - 1);

    // Load partition 0 with start, then the delay controller with start still 1
    bist_control(1'b1, PARTITION0);
    $display("[%0t] BIST_CTRL loaded with %02h", $time, {PARTITION0, 1'b1});
    bist_control(1'b1, DELAY_CONTROLLER);
    $display("[%0t] BIST_CTRL loaded with %02h", $time, {DELAY_CONTROLLER, 1'b1});
    read_bist_ctrl(control);
    if (control !== {PARTITION0, 1'b1}) begin
      fail($sformatf("BIST_CTRL reads %02h after %02h and then %02h were loaded, expected %02h", control,
                     {PARTITION0, 1'b1}, {DELAY_CONTROLLER, 1'b1}, {PARTITION0, 1'b1}));
    end
    $display("[%0t] BIST_CTRL reads %02h", $time, control);
    if (in_ready !== 1'b1) fail("in_ready fell while the stripe was still open");

    // Finish the stripe, so the grant comes after both writes
    stream_limit = stimulus_count;
    $display("[%0t] rest of the stripe released", $time);
    do begin
      read_bist_status(status);
      polls++;
      if (bist_done_of(status, 4) !== 1'b0) begin
        fail($sformatf("controller 4 (delay macros) reports done, so the run took the select of the second write:%s",
                       bist_text(status)));
      end
      for (int c = 1; c < CONTROLLERS - 1; c++) begin
        if (status[14 * c +: 14] !== 14'd0) fail($sformatf("controller %0d was left out but reports:%s", c,
                                                            bist_text(status)));
      end
      if (bist_done_of(status, 0) !== 1'b1 && polls >= BIST_STATUS_READS) begin
        fail($sformatf("controller 0 not done after %0d status reads:%s", polls, bist_text(status)));
      end
    end while (bist_done_of(status, 0) !== 1'b1);
    if (status[13:0] !== 14'd1) fail($sformatf("controller 0 should pass:%s", bist_text(status)));
    $display("[%0t] BIST done after %0d status reads:%s", $time, polls, bist_text(status));
    finish_stream();

    // Drop the start and check the block goes on
    bist_control(1'b0, 5'b00000);
    read_bist_status(status);
    if (status !== '0) fail($sformatf("BIST status not cleared after the start was dropped:%s", bist_text(status)));
    read_bist_ctrl(control);
    $display("[%0t] BIST_CTRL reads %02h after 00 was loaded", $time, control);
    wait_in_ready(4 * CLEAR_CYCLES, "after the start was dropped");
    run_stream("again after the run");
  endtask

  // Status across rst_n

  // A stuck-at-1 bit in one ring bank of partition 0, which the first read of the zero background finds
  localparam int FAULT_BANK = 5;
  localparam int FAULT_ADDRESS = 8'h5a;
  localparam int FAULT_BIT = 33;

  // Falls of rst_n move in 2 ns steps over two tck periods before a capture. Each phase is repeated with the capture
  // 0, 2, 4 and 6 tck periods later, so every one of the 8 tck edges after the fall takes a capture.
  localparam int PHASES = 20;
  localparam int PHASE_STEP_NS = 2;
  localparam int LATER_CAPTURES = 4;
  localparam int TRAIN = 2;
  localparam int TRAIN_IDLE = 8;

  // Edges from which a capture after rst_n must read zero
  localparam int ZERO_FROM_EDGE = 5;

  logic [BIST_STATUS_BITS-1:0] train_status [TRAIN];
  realtime train_edge [TRAIN];

  function automatic string status_text(logic [13:0] field);
    return $sformatf("done=%b,fail=%b,bank=%0d,addr=%02h", field[0], field[1], field[5:2], field[13:6]);
  endfunction

  // From Run-Test/Idle with BIST_STATUS loaded: stay idle, then capture and shift the whole status back to back,
  // through Update-DR and Select-DR with no stop in Run-Test/Idle
  task automatic capture_train(input int idle);
    logic bit_out;
    tap_cycles(1'b0, idle);
    for (int k = 0; k < TRAIN; k++) begin
      tap_cycles(1'b1, 1);
      tap_cycles(1'b0, 1);
      tap_cycle(1'b0, 1'b0, bit_out);
      train_edge[k] = $realtime;
      for (int i = 0; i < BIST_STATUS_BITS; i++) begin
        tap_cycle(i == BIST_STATUS_BITS - 1, 1'b0, bit_out);
        train_status[k][i] = bit_out;
      end
      tap_cycles(1'b1, 1);
    end
    tap_cycles(1'b0, 1);
  endtask

  // Start a run on partition 0 from an idle start bit, poll it to the end and check the fault's bank and address
  task automatic run_faulty(output logic [BIST_STATUS_BITS-1:0] status);
    int polls = 0;
    longint from;
    bist_control(1'b0, PARTITION0);
    repeat (CLEAR_CYCLES + 20) @(posedge clk);
    bist_control(1'b1, PARTITION0);
    from = cycle;
    while (in_ready !== 1'b0) begin
      @(posedge clk);
      if (cycle - from > GRANT_CYCLES) fail($sformatf("in_ready still high %0d cycles after the start", GRANT_CYCLES));
    end
    do begin
      read_bist_status(status);
      polls++;
      if (bist_done_of(status, 0) !== 1'b1 && polls >= BIST_STATUS_READS) begin
        fail($sformatf("controller 0 not done after %0d status reads:%s", polls, bist_text(status)));
      end
    end while (bist_done_of(status, 0) !== 1'b1);
    if (bist_fail_of(status, 0) !== 1'b1 || bist_bank_of(status, 0) !== 4'(FAULT_BANK) ||
        bist_address_of(status, 0) !== 8'(FAULT_ADDRESS) || status[BIST_STATUS_BITS-1:14] !== '0) begin
      fail($sformatf("controller 0 alone should fail at bank %0d address %02h:%s", FAULT_BANK, FAULT_ADDRESS,
                     bist_text(status)));
    end
  endtask

  // Check one capture against the status before the reset, controller by controller
  task automatic check_capture(input logic [BIST_STATUS_BITS-1:0] captured, input logic [BIST_STATUS_BITS-1:0] prior,
                               input int after_fall, input int after_rise, input int distance);
    for (int c = 0; c < CONTROLLERS; c++) begin
      logic [13:0] field = captured[14 * c +: 14];
      if (field !== prior[14 * c +: 14] && field !== 14'd0) begin
        fail($sformatf("capture on tck edge %0d after rst_n fell (%0d ns after the fall): controller %0d reads %s, neither its status before the reset (%s) nor zero",
                       after_fall, distance, c, status_text(field), status_text(prior[14 * c +: 14])));
      end
    end
    if (after_rise >= ZERO_FROM_EDGE && captured !== '0) begin
      fail($sformatf("capture on tck edge %0d after rst_n rose is not zero:%s", after_rise, bist_text(captured)));
    end
  endtask

  // Rising tck edges after a time, up to and including the given edge
  function automatic int edges_since(realtime start_time, realtime edge_time);
    if (start_time >= edge_time) return 0;
    return int'($floor((edge_time - start_time) / TCK_PERIOD_NS)) + 1;
  endfunction

  task automatic test_status_reset();
    logic [BIST_STATUS_BITS-1:0] prior;
    logic [BIST_STATUS_BITS-1:0] reference;
    realtime capture_time;
    realtime fall_time;
    realtime rise_time;
    int whole = 0;
    int zero = 0;
    reset_all();
    wait_in_ready(4 * CLEAR_CYCLES, "after reset");
    bkr_sram_fault_pkg::enable = 1'b1;
    bkr_sram_fault_pkg::scope = $sformatf("u_layer0.g_bank[%0d]", FAULT_BANK);
    bkr_sram_fault_pkg::addr = FAULT_ADDRESS;
    bkr_sram_fault_pkg::bit_index = FAULT_BIT;
    bkr_sram_fault_pkg::value = 1'b1;
    $display("[%0t] stuck-at-1 fault at %s address %02h bit %0d", $time, bkr_sram_fault_pkg::scope, FAULT_ADDRESS,
             FAULT_BIT);

    for (int phase = 0; phase < PHASES; phase++) begin
      for (int later = 0; later < LATER_CAPTURES; later++) begin
        int distance = 1 + PHASE_STEP_NS * phase + 2 * int'(TCK_PERIOD_NS) * later;
        int after_fall;
        int after_rise;
        string seen = "";

        // Run BIST afresh, since the last reset cleared the status
        run_faulty(prior);
        if (phase == 0 && later == 0) begin
          reference = prior;
          $display("[%0t] BIST of partition 0 done:%s", $time, bist_text(prior));
        end else if (prior !== reference) begin
          fail($sformatf("BIST of partition 0 reports%s, the first run reported%s", bist_text(prior),
                         bist_text(reference)));
        end

        // Pull rst_n low the given distance before the first capture of the train
        @(posedge tck);
        capture_time = $realtime + TCK_PERIOD_NS * real'(TRAIN_IDLE + 3);
        fork
          capture_train(TRAIN_IDLE);
          begin
            #(capture_time - real'(distance) - $realtime);
            rst_n = 1'b0;
            fall_time = $realtime;
            #(period_ns * real'(RESET_CYCLES));
            rst_n = 1'b1;
            rise_time = $realtime;
          end
        join
        if (train_edge[0] < capture_time - 0.001 || train_edge[0] > capture_time + 0.001) begin
          fail($sformatf("bench fault: the capture came at %.3f ns, planned for %.3f ns", train_edge[0], capture_time));
        end

        // Check each capture
        for (int k = 0; k < TRAIN; k++) begin
          after_fall = edges_since(fall_time, train_edge[k]);
          after_rise = edges_since(rise_time, train_edge[k]);
          check_capture(train_status[k], prior, after_fall, after_rise, int'(train_edge[k] - fall_time));
        end
        after_fall = edges_since(fall_time, train_edge[0]);
        after_rise = edges_since(rise_time, train_edge[0]);
        if (train_status[0][13:0] === '0) begin
          seen = "zero";
          zero++;
        end else begin
          seen = "the whole status";
          whole++;
        end
        $display("[%0t] phase %0d: rst_n fell %0d ns before the capture on tck edge %0d after it (%0d after the rise), which reads %s, then zero",
                 $time, phase, distance, after_fall, after_rise, seen);
        wait_in_ready(4 * CLEAR_CYCLES, "after rst_n rose");
      end
    end
    bkr_sram_fault_pkg::enable = 1'b0;
    $display("[%0t] %0d captures showed the whole status and %0d read zero", $time, whole, zero);
  endtask

  // Run the selected test
  int seed = 1;

  initial begin
    $timeformat(-9, 1, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_dir));
    if ($value$plusargs("seed=%d", seed)) random_state ^= seed * 32'h9e37_79b9;
    for (int i = 0; i < 8; i++) void'(random_next());
    if (test_name == "reset_word_test_mode") test_mode = 1'b1;
    $display("[%0t] test %s, clk period %.5f ns, seed %0d, test_mode %b", $time, test_name, period_ns, seed, test_mode);

    case (test_name)
      "reset_word", "reset_word_test_mode": test_reset_word();
      "bist_select": test_bist_select();
      "status_reset": test_status_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (!failed) begin
      $display("[%0t] test %s done after %0d cycles", $time, test_name, cycle);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
