// Sharp pixel delay rows
module bkr_delay (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  input  logic                          slot_start,
  input  logic [7:0]                    slot_col,
  input  logic [$clog2(bkr_pkg::HALF)-1:0] delay_row,
  input  logic                          delay_read,
  input  logic                          delay_write,
  input  logic [42:0]                   delay_word,
  input  logic                          emit,
  input  logic                          emit_sos,
  input  logic                          emit_eol,
  input  logic                          emit_eos,

  output logic [42:0]                   sharp_word,
  output logic                          sharp_emit,
  output logic                          sharp_sos,
  output logic                          sharp_eol,
  output logic                          sharp_eos,

  input  logic                          bist_sel,
  input  logic                          bist_ce,
  input  logic                          bist_we,
  input  logic [7:0]                    bist_addr,
  input  logic [63:0]                   bist_wdata,
  output logic [bkr_pkg::HALF-1:0][63:0] rdata
);

  localparam int HALF = bkr_pkg::HALF;
  localparam int ROW_BITS = $clog2(HALF);

  // Slot cycles after the sequencer's
  // Cycle 1 reads the retiring word, cycle 2 writes the new one into the same place,
  // cycle 3 holds the word read, cycle 10 hands it on. The compositor samples it at
  // cycle 16, together with the partitions' sums after the two channel registers.
  logic [9:1] step;

  always_ff @(posedge clk) begin
    if (rst) begin
      step <= '0;
    end else begin
      step <= {step[8:1], slot_start};
    end
  end

  // Take the command near the macros
  logic                gclk_command;
  logic [7:0]          address;
  logic [ROW_BITS-1:0] row;
  logic                write;
  logic [42:0]         word;
  logic [3:0]          flags;

  bkr_clock_gate u_gate_command (
    .clk    (clk),
    .en     (slot_start),
    .rst    (rst),
    .scan_en(scan_en),
    .gclk   (gclk_command)
  );

  always_ff @(posedge gclk_command) begin
    address <= slot_col;
    row <= delay_row;
    write <= delay_write;
    word <= delay_word;
    flags <= {emit, emit_sos, emit_eol, emit_eos};
  end

  // Macro enables, read then write
  logic [HALF-1:0] enable;
  logic            write_enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      enable <= '0;
      write_enable <= 1'b0;
    end else begin
      for (int j = 0; j < HALF; j++) begin
        enable[j] <= (slot_start & delay_read & (delay_row == ROW_BITS'(j))) | (step[1] & write & (row == ROW_BITS'(j)));
      end
      write_enable <= step[1];
    end
  end

  for (genvar j = 0; j < HALF; j++) begin : g_row
    bkr_sram_256x64 u_sram (
      .clk       (clk),
      .ce        (enable[j]),
      .we        (write_enable),
      .addr      (address),
      .wdata     ({21'd0, word}),
      .rdata     (rdata[j]),
      .bist_sel  (bist_sel),
      .bist_ce   (bist_ce),
      .bist_we   (bist_we),
      .bist_addr (bist_addr),
      .bist_wdata(bist_wdata)
    );
  end

  // Hold the word read, then hand it on
  logic        gclk_read;
  logic        gclk_hand;
  logic [42:0] read_word;
  logic [3:0]  read_flags;

  bkr_clock_gate u_gate_read (
    .clk    (clk),
    .en     (step[2]),
    .rst    (rst),
    .scan_en(scan_en),
    .gclk   (gclk_read)
  );

  bkr_clock_gate u_gate_hand (
    .clk    (clk),
    .en     (step[9]),
    .rst    (rst),
    .scan_en(scan_en),
    .gclk   (gclk_hand)
  );

  always_ff @(posedge gclk_read) begin
    read_word <= rdata[row][42:0];
    read_flags <= flags;
  end

  always_ff @(posedge gclk_hand) begin
    sharp_word <= read_word;
    {sharp_emit, sharp_sos, sharp_eol, sharp_eos} <= read_flags;
  end

endmodule
