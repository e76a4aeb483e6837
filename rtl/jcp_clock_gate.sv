// Clock gate on the kit's integrated clock gating cell
module jcp_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_en,
  output logic clk_gated
);

  ICGx1_ASAP7_75t_L u_icg (
    .CLK(clk),
    .ENA(enable),
    .SE(test_en),
    .GCLK(clk_gated)
  );

endmodule
