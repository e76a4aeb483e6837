// Queue monitor with 802.1Qau style feedback. The per-queue state is read and
// written by the stage-1 logic, so the next descriptor of a queue always sees the
// update and no forwarding is needed. Stage 2 forms the offset and the weighted
// delta, and stage 3 adds them and quantizes the sum to 6 bits.
module jcp_queue_monitor #(
  parameter int NUM_QUEUES = 16
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // settings
  input  logic                        sample_enable,
  input  logic [3:0]                  weight,
  input  logic [3:0]                  fb_shift,
  input  logic [NUM_QUEUES-1:0][15:0] eq_depth,
  input  logic [NUM_QUEUES-1:0][19:0] interval,

  // stage 1
  input  logic                        valid1,
  input  logic [4:0]                  queue,
  input  logic [15:0]                 depth,
  input  logic [13:0]                 length,
  output logic                        queue_ok,
  output logic                        sample,

  // stage 3
  input  logic                        valid2,
  output logic [5:0]                  feedback,
  output logic [15:0]                 offset_sat,
  output logic [15:0]                 delta_sat,

  // queue state
  output logic [NUM_QUEUES-1:0][15:0] queue_depth,
  output logic [NUM_QUEUES-1:0][15:0] sample_depth,
  output logic [NUM_QUEUES-1:0][16:0] rate,
  output logic [NUM_QUEUES-1:0][19:0] byte_count
);

  logic        clk_stage2;
  logic        clk_stage3;

  logic [19:0] bytes_now;
  logic [19:0] interval_now;
  logic [15:0] sampled_now;
  logic [15:0] eq_now;
  logic [16:0] delta_now;
  logic [20:0] byte_sum;
  logic [19:0] byte_next;

  logic [15:0] depth2;
  logic [15:0] eq2;
  logic [16:0] delta2;
  logic [16:0] offset2;
  logic [20:0] product2;
  logic [18:0] weighted2;

  logic [16:0] offset3;
  logic [16:0] delta3;
  logic [18:0] weighted3;
  logic [19:0] value3;
  logic [18:0] scaled3;

  // stage 1: state read
  assign queue_ok = queue < 5'(NUM_QUEUES);

  always_comb begin
    bytes_now = '0;
    interval_now = '0;
    sampled_now = '0;
    eq_now = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (queue == 5'(q)) begin
        bytes_now = byte_count[q];
        interval_now = interval[q];
        sampled_now = sample_depth[q];
        eq_now = eq_depth[q];
      end
    end
  end

  assign sample = valid1 && queue_ok && sample_enable && (bytes_now >= interval_now);
  assign delta_now = {1'b0, depth} - {1'b0, sampled_now};
  assign byte_sum = {1'b0, bytes_now} + {7'd0, length};
  assign byte_next = byte_sum[20] ? 20'hFFFFF : byte_sum[19:0];

  // stage 1: state update
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_depth <= '0;
      sample_depth <= '0;
      rate <= '0;
      byte_count <= '0;
    end else begin
      for (int q = 0; q < NUM_QUEUES; q++) begin
        if (valid1 && (queue == 5'(q))) begin
          queue_depth[q] <= depth;
          if (sample) begin
            sample_depth[q] <= depth;
            rate[q] <= delta_now;
            byte_count[q] <= {6'd0, length};
          end else begin
            byte_count[q] <= byte_next;
          end
        end
      end
    end
  end

  // stage 2
  // The delta is registered instead of the old sample depth because stage 1
  // already forms it for the rate.
  jcp_clock_gate u_gate_stage2 (
    .clk(clk),
    .enable(valid1),
    .test_en(scan_en),
    .clk_gated(clk_stage2)
  );

  always_ff @(posedge clk_stage2) begin
    depth2 <= depth;
    eq2 <= eq_now;
    delta2 <= delta_now;
  end

  // offset and floor(W * delta / 4)
  assign offset2 = {1'b0, depth2} - {1'b0, eq2};
  assign product2 = $signed({{4{delta2[16]}}, delta2}) * $signed({17'd0, weight});
  assign weighted2 = product2[20:2];

  // stage 3
  jcp_clock_gate u_gate_stage3 (
    .clk(clk),
    .enable(valid2),
    .test_en(scan_en),
    .clk_gated(clk_stage3)
  );

  always_ff @(posedge clk_stage3) begin
    offset3 <= offset2;
    delta3 <= delta2;
    weighted3 <= weighted2;
  end

  // quantize
  assign value3 = {{3{offset3[16]}}, offset3} + {weighted3[18], weighted3};
  assign scaled3 = value3[18:0] >> fb_shift;

  always_comb begin
    if (value3[19] || (value3 == 20'd0)) begin
      feedback = 6'd0;
    end else if (scaled3 > 19'd63) begin
      feedback = 6'd63;
    end else begin
      feedback = scaled3[5:0];
    end
  end

  // notification fields saturated to 16 bits
  always_comb begin
    if (offset3[16] != offset3[15]) begin
      offset_sat = offset3[16] ? 16'h8000 : 16'h7FFF;
    end else begin
      offset_sat = offset3[15:0];
    end
    if (delta3[16] != delta3[15]) begin
      delta_sat = delta3[16] ? 16'h8000 : 16'h7FFF;
    end else begin
      delta_sat = delta3[15:0];
    end
  end

endmodule
