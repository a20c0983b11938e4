// Clock gate
module bkr_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic rst,
  input  logic scan_en,
  output logic gclk
);

  // Open the gate during reset, since scan flops have no reset pin
  logic enable;

  assign enable = en | rst;

  ICGx1_ASAP7_75t_L u_icg (
    .CLK (clk),
    .ENA (enable),
    .SE  (scan_en),
    .GCLK(gclk)
  );

  // Track the end of the first reset
  // Only the assertion reads these two bits, so synthesis removes them. Before the first reset
  // the enable's registers may still be unknown in a four-state simulation.
  bit reset_seen = 1'b0;
  bit reset_done = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && !rst) begin
      reset_done <= 1'b1;
    end
  end

  known_inputs: assert property (@(posedge clk) reset_done |-> !$isunknown({en, rst}))
    else $fatal(1, "clock gate %m: enable or reset unknown at a clock edge after reset");

endmodule
