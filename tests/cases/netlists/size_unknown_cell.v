// Netlist for the size table script: a cell that no LEF holds
module bkr_layer (a, y);
  input a;
  output y;
  wire n;
  INVx1_ASAP7_75t_L \u_scatter.inv (.A(a), .Y(n));
  NOSUCHCELL_ASAP7_75t_L \u_prefix.odd (.A(n), .Y(y));
endmodule
