// Depth-of-field bypass testbench
module bkr_bypass_tb;

  import bkr_pkg::*;

  localparam int MAX_WORDS = 1 << 15;
  localparam int RESET_CYCLES = 8;
  localparam longint CLEAR_CYCLES = 320;
  localparam real TCK_PERIOD_NS = 20.0;
  localparam int ROW_CYCLES = COLUMNS * SLOT_CYCLES;

  // A port may still take a transfer on the first four rising edges after rst_n falls, through the
  // reset synchroniser, the tree register and the port register
  localparam longint RESET_ENTRY_CYCLES = 4;

  // No transfer in this many cycles while a case is running is a hang
  localparam longint IDLE_LIMIT = 4 * HALF * ROW_CYCLES;
  localparam longint CYCLE_LIMIT = 64'd600_000;

  // An input held off this long behind a stalled output word shows that the stall has filled every place
  // behind the port
  localparam int BACKPRESSURE_CYCLES = 100;

  // Configuration addresses
  localparam logic [9:0] ADDR_HEIGHT = 10'h000;
  localparam logic [9:0] ADDR_BYPASS = 10'h007;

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
  logic out_ready = 1'b0;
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
  string test_name = "stripes";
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
  int unsigned random_state = 32'h6b43_a9b5;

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

  // Pixels from each input word to the next sos pixel, counting that pixel
  int sos_distance [MAX_WORDS];

  task automatic load_case(input string name);
    string base = {case_dir, "/", name};
    int distance = 0;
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
    for (int i = stimulus_count; i >= 1; i--) begin
      if (!stimulus[i][42]) distance = stimulus[i][43] ? 1 : (distance == 0 ? 0 : distance + 1);
      sos_distance[i] = distance;
    end
    case_name = name;
    $display("[%0t] case %s: %0d input words, %0d output words, %0d BYPASS writes, error bits %02h", $time, name,
             stimulus_count, expected_count, bypass_writes(), expected_errors());
  endtask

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
  bit restart_request = 1'b0;
  int stream_next = 1;
  int out_index = 0;
  longint last_progress = 0;
  int out_column = 0;
  bit out_open = 1'b0;
  int out_rows = 0;
  int out_stripes = 0;

  // Stalls: random ones of any length, and one near each stripe boundary of the input
  bit stall_mode = 1'b0;
  int stall_left = 0;
  int gap_left = 0;
  int boundary_offset = 1;
  int stall_draw = 0;
  int stalls_given = 0;
  int boundary_stalls = 0;
  int input_wait = 0;
  int longest_input_wait = 0;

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

    // Check that no port takes or gives a transfer in reset or in the ring clear
    if ((!rst_n && since_fall > RESET_ENTRY_CYCLES) || (rst_n && since_rise <= CLEAR_CYCLES)) begin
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

    // Measure how long the input is held off behind a stalled output word
    if (rst_n && in_valid && in_ready !== 1'b1 && out_valid === 1'b1 && !out_ready) begin
      input_wait++;
      if (input_wait > longest_input_wait) longest_input_wait = input_wait;
    end else begin
      input_wait = 0;
    end

    // Take an input word
    if (in_fire) begin
      if (!stream_on || stream_next > stimulus_count || in_data !== stimulus[stream_next]) begin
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
      if (out_index % 4096 == 0 || out_index == expected_count) begin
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

  // Drive the streams on the falling edge
  always @(negedge clk) begin
    if (restart_request) begin
      restart_request = 1'b0;
      stream_next = 1;
      gap_left = 0;
      in_valid <= stream_on;
      in_data <= stimulus[1];
    end else if (!(in_valid && !in_fire)) begin
      if (in_fire && stall_mode) begin
        gap_left = (random_next() % 100 < 5) ? random_range(1, 12) : 0;

        // Stall the output a few pixels ahead of each sos, so the last pixels of a stripe wait behind it
        if (!stimulus[stream_next - 1][42] && sos_distance[stream_next - 1] == boundary_offset + 1) begin
          stall_left = random_range(40, 700);
          boundary_offset = random_range(0, 5);
          boundary_stalls++;
        end
      end
      if (gap_left > 0) begin
        gap_left--;
        in_valid <= 1'b0;
      end else if (stream_on && stream_next <= stimulus_count) begin
        in_valid <= 1'b1;
        in_data <= stimulus[stream_next];
      end else begin
        in_valid <= 1'b0;
      end
    end

    // Random stalls, mostly short, sometimes long enough to fill every place behind the port
    if (stall_mode && stall_left == 0) begin
      stall_draw = int'(random_next() % 1000);
      if (stall_draw < 20) stall_left = random_range(1, 40);
      else if (stall_draw < 22) stall_left = random_range(100, 900);
      if (stall_left > 0) stalls_given++;
    end
    if (stall_left > 0) begin
      stall_left--;
      out_ready <= 1'b0;
    end else begin
      out_ready <= 1'b1;
    end
  end

  // Start offering the loaded case from its first word
  task automatic start_stream();
    @(posedge clk);
    stream_next = 1;
    out_index = 0;
    out_column = 0;
    out_open = 1'b0;
    out_rows = 0;
    out_stripes = 0;
    last_progress = cycle;
    stream_on = 1'b1;
  endtask

  // Stripes that the input opens
  function automatic int stripes_in();
    int count = 0;
    for (int i = 1; i <= stimulus_count; i++) begin
      if (!stimulus[i][42] && stimulus[i][43]) count++;
    end
    return count;
  endfunction

  function automatic int bypass_writes();
    int count = 0;
    for (int i = 1; i <= stimulus_count; i++) begin
      if (stimulus[i][42] && stimulus[i][41:32] == ADDR_BYPASS) count++;
    end
    return count;
  endfunction

  // Wait for every expected word, then for a while longer to catch extra words
  task automatic finish_stream();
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

  // Forget the output of a case cut by a reset and offer its first word again
  task automatic restart_after_cut();
    repeat (RESET_ENTRY_CYCLES + 1) @(posedge clk);
    restart_request = 1'b1;
    @(posedge clk);
    out_index = 0;
    out_column = 0;
    out_open = 1'b0;
    out_rows = 0;
    out_stripes = 0;
    last_progress = cycle;
  endtask

  // Expected sticky error bits, with BYPASS in the known set
  function automatic bit known_address(logic [9:0] address);
    return address <= 10'h005 || address == ADDR_BYPASS || (address >= 10'h010 && address <= 10'h05f);
  endfunction

  function automatic logic [7:0] expected_errors();
    logic [7:0] bits = '0;
    int shadow_height = 16;
    int height = 16;
    bit open = 1'b0;
    int column = 0;
    int row = 0;
    for (int i = 1; i <= stimulus_count; i++) begin
      logic [47:0] word = stimulus[i];
      bit last;
      bit cut = 1'b0;
      if (word[47:46] != 2'b00) bits[5] = 1'b1;
      if (word[42]) begin
        if (word[41:32] == ADDR_HEIGHT) shadow_height = word[10:0] == 11'd0 ? 1 : int'(word[10:0]);
        if (!known_address(word[41:32])) bits[4] = 1'b1;
        continue;
      end

      // Open a stripe, or drop the pixel
      if (open && word[43]) begin
        bits[2] = 1'b1;
        open = 1'b0;
      end
      if (!open) begin
        if (!word[43]) begin
          bits[1] = 1'b1;
          continue;
        end
        open = 1'b1;
        height = shadow_height;
        column = 0;
        row = 0;
      end

      // Check the row length and the end of the stripe
      last = column == COLUMNS - 1 && row == height - 1;
      if (word[44] != (column == COLUMNS - 1)) begin
        bits[0] = 1'b1;
        cut = 1'b1;
      end
      if (word[45] != last) begin
        bits[3] = 1'b1;
        cut = 1'b1;
      end
      if (cut || last) begin
        open = 1'b0;
      end else if (column == COLUMNS - 1) begin
        column = 0;
        row++;
      end else begin
        column++;
      end
    end
    return bits;
  endfunction

  task automatic check_error_status();
    logic [7:0] bits;
    logic [7:0] wanted = expected_errors();
    read_error_status(bits);
    if (bits !== wanted) fail($sformatf("ERR_STATUS after case %s: expected %08b, got %08b", case_name, wanted, bits));
    $display("[%0t] ERR_STATUS after case %s reads %08b", $time, case_name, bits);
  endtask

  // One case from reset
  task automatic run_case(input string name);
    load_case(name);
    if (bypass_writes() == 0) fail($sformatf("case %s writes no BYPASS", name));
    reset_all();
    start_stream();
    finish_stream();
    check_error_status();
  endtask

  // Every case with random output stalls, some of them near each stripe boundary
  task automatic test_stalls();
    string names [3] = '{"bypass_stripes", "bypass_write", "bypass_cut"};
    stall_mode = 1'b1;
    foreach (names[k]) begin
      longest_input_wait = 0;
      stalls_given = 0;
      boundary_stalls = 0;
      run_case(names[k]);
      $display("[%0t] case %s: %0d stalls, %0d of them at a stripe boundary, input held off up to %0d cycles", $time,
               names[k], stalls_given, boundary_stalls, longest_input_wait);
      if (boundary_stalls < stripes_in() - 1) fail($sformatf("case %s: %0d boundary stalls for %0d stripes", names[k],
                                                             boundary_stalls, stripes_in()));
      if (longest_input_wait < BACKPRESSURE_CYCLES) begin
        fail($sformatf("case %s: the input was held off for %0d cycles at most, so no stall filled the pipeline", names[k],
                       longest_input_wait));
      end
    end
    stall_mode = 1'b0;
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

  // rst_n inside a bypassed stripe and again while it drains, then a clean stream from the reset value of BYPASS
  task automatic test_reset();
    int from;
    int to;
    int cut;
    load_case("bypass_write");
    reset_all();

    // Cut the input inside the second stripe, which runs with BYPASS set
    from = stripe_start(2);
    to = stripe_start(3);
    if (from == 0 || to == 0) fail("case bypass_write has fewer than three stripes");
    cut = random_range(from + 8, to - 8);
    start_stream();
    wait (stream_next >= cut);
    @(posedge clk);
    fork
      pulse_rst(RESET_CYCLES);
      begin
        wait (rst_n == 1'b0);
        $display("[%0t] rst_n falls at input word %0d, inside the second stripe", $time, stream_next);
        restart_after_cut();
      end
    join

    // Cut the output while it drains, once the last BYPASS write has gone in
    wait (stream_next > stimulus_count);
    repeat (random_range(0, 2 * ROW_CYCLES)) @(posedge clk);
    if (out_index >= expected_count) fail("case bypass_write drained before the second reset");
    fork
      pulse_rst(RESET_CYCLES);
      begin
        wait (rst_n == 1'b0);
        $display("[%0t] rst_n falls after %0d output words and %0d input words", $time, out_index, stream_next - 1);
        restart_after_cut();
      end
    join
    finish_stream();
    check_error_status();
  endtask

  // Memory BIST with a stuck-at fault on the bypass bit of the delay word
  // Controller 4 tests the delay macros, whose wrappers select the BIST data on all 64 bits.
  localparam logic [4:0] EVERY_CONTROLLER = 5'b11111;
  localparam logic [4:0] DELAY_CONTROLLER = 5'b10000;
  localparam int BYPASS_BIT = 42;
  localparam int FAULT_MACRO = 3;

  // An idle design takes in_ready low within this many cycles of the start. A run of two March C- passes and a
  // clear pass takes about four status reads.
  localparam longint GRANT_CYCLES = 100;
  localparam int BIST_STATUS_READS = 40;

  // Wait for the input port to open
  task automatic wait_in_ready(input longint limit, input string when);
    longint from = cycle;
    while (in_ready !== 1'b1) begin
      @(posedge clk);
      if (cycle - from > limit) fail($sformatf("in_ready still low %0d cycles %s", limit, when));
    end
    $display("[%0t] in_ready high %0d cycles %s", $time, cycle - from, when);
  endtask

  // Set or clear the stuck-at bit of the memory model
  task automatic set_fault(input bit enable, input string scope, input int address, input bit value);
    bkr_sram_fault_pkg::enable = enable;
    bkr_sram_fault_pkg::scope = scope;
    bkr_sram_fault_pkg::addr = address;
    bkr_sram_fault_pkg::bit_index = BYPASS_BIT;
    bkr_sram_fault_pkg::value = value;
    if (enable) $display("[%0t] stuck-at-%0d fault at %s address %02h bit %0d", $time, value, scope, address, BYPASS_BIT);
    else $display("[%0t] fault cleared", $time);
  endtask

  // Check that every selected controller is done, that the failing ones report the fault's macro and address, and
  // that the controllers left out report nothing
  task automatic check_bist_status(input logic [BIST_STATUS_BITS-1:0] status, input logic [4:0] selected,
                                   input logic [4:0] failing, input int macro, input int address, input string name);
    for (int c = 0; c < CONTROLLERS; c++) begin
      if (!selected[c]) begin
        if (status[14 * c +: 14] !== 14'd0) fail($sformatf("BIST %s: controller %0d was left out but reports:%s", name, c,
                                                            bist_text(status)));
      end else if (bist_done_of(status, c) !== 1'b1) begin
        fail($sformatf("BIST %s: controller %0d is not done:%s", name, c, bist_text(status)));
      end else if (failing[c]) begin
        if (bist_fail_of(status, c) !== 1'b1 || bist_bank_of(status, c) !== 4'(macro) ||
            bist_address_of(status, c) !== 8'(address)) begin
          fail($sformatf("BIST %s: controller %0d should fail at macro %0d address %02h:%s", name, c, macro, address,
                         bist_text(status)));
        end
      end else if (bist_fail_of(status, c) !== 1'b0) begin
        fail($sformatf("BIST %s: controller %0d fails:%s", name, c, bist_text(status)));
      end
    end
  endtask

  // Start a run on the idle design, poll it to the end, check it and drop the start again
  task automatic run_bist(input logic [4:0] selected, input logic [4:0] failing, input int macro, input int address,
                          input string name);
    logic [BIST_STATUS_BITS-1:0] status;
    longint from;
    int reads = 0;
    bit done = 1'b0;
    bist_control(1'b1, selected);
    from = cycle;
    while (in_ready !== 1'b0) begin
      @(posedge clk);
      if (cycle - from > GRANT_CYCLES) fail($sformatf("BIST %s: in_ready still high %0d cycles after the start", name,
                                                      GRANT_CYCLES));
    end

    while (!done) begin
      read_bist_status(status);
      reads++;
      done = 1'b1;
      for (int c = 0; c < CONTROLLERS; c++) begin
        if (selected[c] && bist_done_of(status, c) !== 1'b1) done = 1'b0;
      end
      if (!done && reads >= BIST_STATUS_READS) fail($sformatf("BIST %s not done after %0d status reads:%s", name, reads,
                                                            bist_text(status)));
    end
    $display("[%0t] BIST %s done after %0d status reads:%s", $time, name, reads, bist_text(status));
    check_bist_status(status, selected, failing, macro, address, name);

    // Drop the start, which clears the status and lets the input in again
    bist_control(1'b0, EVERY_CONTROLLER);
    read_bist_status(status);
    if (status !== '0) fail($sformatf("BIST status not cleared after the start was dropped:%s", bist_text(status)));
    wait_in_ready(4 * CLEAR_CYCLES, $sformatf("after BIST %s", name));
  endtask

  // Passes without a fault, a stuck-at-1 and a stuck-at-0 bypass bit in one delay macro, then a bypass case
  // through the macros that the last run cleared
  task automatic test_bist42();
    string scope = $sformatf("u_delay.g_row[%0d]", FAULT_MACRO);
    reset_all();
    wait_in_ready(4 * CLEAR_CYCLES, "after reset");

    // Run every controller, then the delay controller alone
    run_bist(EVERY_CONTROLLER, 5'b00000, 0, 0, "of every controller without a fault");
    run_bist(DELAY_CONTROLLER, 5'b00000, 0, 0, "of the delay controller without a fault");

    // Stick the bit at 1, which the first read of the solid background finds
    set_fault(1'b1, scope, 8'h6e, 1'b1);
    run_bist(DELAY_CONTROLLER, DELAY_CONTROLLER, FAULT_MACRO, 8'h6e, "of the delay controller with bit 42 stuck at 1");

    // Stick the bit at 0 with every controller running, so that only the delay controller may fail
    set_fault(1'b1, scope, 8'hb3, 1'b0);
    run_bist(EVERY_CONTROLLER, DELAY_CONTROLLER, FAULT_MACRO, 8'hb3, "of every controller with bit 42 stuck at 0");
    set_fault(1'b0, "", 0, 1'b0);

    // Send a bypass case without a reset, so the delay macros hold what the last clear pass wrote
    load_case("bypass_cut");
    if (bypass_writes() == 0) fail("case bypass_cut writes no BYPASS");
    start_stream();
    finish_stream();
    check_error_status();
  endtask

  // Run the selected test
  int seed = 1;

  initial begin
    $timeformat(-9, 1, " ns", 12);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_dir));
    if ($value$plusargs("seed=%d", seed)) random_state ^= seed * 32'h9e37_79b9;
    for (int i = 0; i < 8; i++) void'(random_next());
    $display("[%0t] test %s, clk period %.5f ns, seed %0d", $time, test_name, period_ns, seed);

    case (test_name)
      "stripes", "write": begin
        run_case({"bypass_", test_name});
        if (expected_errors() != 8'h00) fail($sformatf("case %s is not clean", case_name));
      end
      "cut": begin
        logic [7:0] bits;
        run_case("bypass_cut");
        bits = expected_errors();
        if (!bits[4]) fail("case bypass_cut writes no unknown address");
      end
      "stalls": test_stalls();
      "reset": test_reset();
      "bist42": test_bist42();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (!failed) begin
      $display("[%0t] test %s done after %0d cycles", $time, test_name, cycle);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
