// One stage of the frame chain, in a partition's band
module jcp_frame_stage #(
  parameter logic [1:0] PARTITION = 2'd0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         cn_valid,
  input  logic         cn_last,
  input  logic [255:0] cn_data,
  input  logic         chain_in_valid,
  input  logic         chain_in_last,
  input  logic [255:0] chain_in_data,
  output logic         chain_out_valid,
  output logic         chain_out_last,
  output logic [255:0] chain_out_data
);

  logic cn_valid_before;
  logic first_beat;

  assign first_beat = cn_valid && !cn_valid_before;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_out_valid <= 1'b0;
      cn_valid_before <= 1'b0;
    end else begin
      chain_out_valid <= cn_valid || chain_in_valid;
      cn_valid_before <= cn_valid;
    end
  end

  // beat, with the partition number on beat 0
  logic clk_beat;

  jcp_clock_gate u_beat_gate (
    .clk(clk),
    .enable(cn_valid || chain_in_valid),
    .test_en(scan_en),
    .clk_gated(clk_beat)
  );

  always_ff @(posedge clk_beat) begin
    if (cn_valid) begin
      chain_out_last <= cn_last;
      chain_out_data[255:32] <= cn_data[255:32];
      chain_out_data[31:30] <= first_beat ? PARTITION : cn_data[31:30];
      chain_out_data[29:0] <= cn_data[29:0];
    end else begin
      chain_out_last <= chain_in_last;
      chain_out_data <= chain_in_data;
    end
  end

endmodule
