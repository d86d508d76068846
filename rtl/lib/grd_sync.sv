// Two-flop synchronizer for a level signal
module grd_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage1_n;

  // Each flop inverts, so two in a row give the input back
  DFFHQNx1_ASAP7_75t_R u_stage1 (
    .CLK (clk),
    .D   (d),
    .QN  (stage1_n)
  );

  DFFHQNx1_ASAP7_75t_R u_stage2 (
    .CLK (clk),
    .D   (stage1_n),
    .QN  (q)
  );

endmodule
