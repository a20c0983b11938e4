// Clock gate fed by an unreset enable
`timescale 1ns / 1ps

module gate_unreset_tb;

  localparam real CLK_PERIOD_NS = 0.84175;
  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 32;

  logic clk = 1'b0;
  logic rst;
  logic enable_q;
  logic gclk;
  int gated_edges = 0;

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  // Toggle the enable register, which holds its unknown start value unless it is reset
`ifdef RESET_ENABLE
  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q <= 1'b0;
    end else begin
      enable_q <= ~enable_q;
    end
  end
`else
  always_ff @(posedge clk) begin
    enable_q <= ~enable_q;
  end
`endif

  bkr_clock_gate u_gate (
    .clk    (clk),
    .en     (enable_q),
    .rst    (rst),
    .scan_en(1'b0),
    .gclk   (gclk)
  );

  always @(posedge gclk) begin
    gated_edges++;
  end

  // Reset, then run with the gate opening every other cycle
  initial begin
    $timeformat(-9, 3, " ns", 12);
    rst = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    #(CLK_PERIOD_NS / 4.0);
    rst = 1'b0;
    $display("[%0t] reset released", $time);

    gated_edges = 0;
    repeat (RUN_CYCLES) @(posedge clk);
    #(CLK_PERIOD_NS / 4.0);
    $display("[%0t] %0d gated edges in %0d cycles", $time, gated_edges, RUN_CYCLES);
    if (gated_edges != RUN_CYCLES / 2) begin
      $display("BENCH FAIL: expected %0d gated edges", RUN_CYCLES / 2);
      $fatal(1, "gated edge count");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
