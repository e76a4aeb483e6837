// Descriptor pipe stage with a clock-gated data field
module jcp_desc_stage #(
  parameter int WIDTH = 104
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  logic clk_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  jcp_clock_gate u_gate (
    .clk(clk),
    .enable(in_valid),
    .test_en(scan_en),
    .clk_gated(clk_data)
  );

  always_ff @(posedge clk_data) begin
    out_data <= in_data;
  end

endmodule
