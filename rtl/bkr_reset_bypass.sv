// Reset bypass for test mode
module bkr_reset_bypass (
  input  logic test_mode,
  input  logic rst_n,
  input  logic rst_sync_n,
  output logic core_rst_n
);

  // Gate the raw reset in a kit cell
  // Synthesis must not read rst_n anywhere but through this gate, or a redundant term of the
  // multiplexer gives the raw reset a path around the synchroniser outside test mode.
  logic test_rst_n;

  AND2x2_ASAP7_75t_L u_cell (
    .A(rst_n),
    .B(test_mode),
    .Y(test_rst_n)
  );

  assign core_rst_n = test_mode ? test_rst_n : rst_sync_n;

endmodule
