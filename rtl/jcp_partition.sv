// Jerboa-CP partition. Every descriptor passes ten register stages from the west
// port to the east port and leaves with its mark. On the way it updates the four
// sketch rows and the state of its queue, and a sample may take a notification
// entry. Feedback is known in stage 3 and the heavy bit in stage 4.
module jcp_partition #(
  parameter int NUM_QUEUES = 8
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         desc_in_valid,
  input  logic [95:0]  desc_in_data,
  input  logic         hdr_in_valid,
  input  logic         hdr_in_first,
  input  logic [255:0] hdr_in_data,
  output logic         desc_out_valid,
  output logic [95:0]  desc_out_data,
  output logic [7:0]   desc_out_mark,
  output logic         cn_req,
  output logic [8:0]   cn_source,
  input  logic         cn_grant,
  input  logic         cn_drop,
  output logic         cn_valid,
  output logic         cn_last,
  output logic [255:0] cn_data,
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [9:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_rvalid,
  output logic [31:0]  cfg_rdata,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // H3 matrices, Q[r][0] first
  localparam logic [287:0] H3_ROW0 = {
    32'h9b8b425a, 32'h16fb6803, 32'h890f6f48, 32'hf450609e, 32'h1852180f,
    32'h4a3d391c, 32'hffdde052, 32'h630c5b09, 32'h8e7a84d2
  };
  localparam logic [287:0] H3_ROW1 = {
    32'h4b38a5a6, 32'h39f5dc3a, 32'h9048a33f, 32'h5a8c9e96, 32'h9b004654,
    32'he475825f, 32'h03fa615b, 32'h9a5fae06, 32'h29c96baf
  };
  localparam logic [287:0] H3_ROW2 = {
    32'h8acfaeec, 32'h0630377b, 32'hba566121, 32'h4ef87c1d, 32'hff2e055e,
    32'h3c2df864, 32'h2dfe7221, 32'hf78b9d1d, 32'hf932e395
  };
  localparam logic [287:0] H3_ROW3 = {
    32'hbda356c3, 32'h794d6908, 32'h8c15160f, 32'hcac816ea, 32'h41301459,
    32'h3aa28a1e, 32'h2b5bf36d, 32'h7c540fdf, 32'h12bd1df1
  };

  logic        rst_n;

  logic        valid1;
  logic [95:0] desc1;
  logic        header_first1;
  logic [255:0] header1;
  logic        clk_header;
  logic [8:0]  hash1 [4];
  logic        queue_ok1;
  logic        sample1;
  logic        sample_taken1;
  logic        taken1;
  logic        dropped1;

  logic        valid2;
  logic [95:0] desc2;
  logic        queue_ok2;
  logic        taken2;
  logic        dropped2;

  logic        valid3;
  logic [95:0] desc3;
  logic        queue_ok3;
  logic        taken3;
  logic        dropped3;
  logic [5:0]  feedback3;
  logic [15:0] offset3;
  logic [15:0] delta3;
  logic [5:0]  mark_feedback3;

  logic        valid4;
  logic [95:0] desc4;
  logic        queue_ok4;
  logic [5:0]  feedback4;
  logic [14:0] count4 [4];
  logic        heavy4;

  logic        valid_late [5:10];
  logic [103:0] late [5:10];

  logic        sample_enable;
  logic [3:0]  weight;
  logic [3:0]  fb_shift;
  logic [14:0] heavy_threshold;
  logic [4:0]  epoch_shift;
  logic [NUM_QUEUES-1:0][15:0] eq_depth;
  logic [NUM_QUEUES-1:0][19:0] interval;
  logic [NUM_QUEUES-1:0][15:0] queue_depth;
  logic [NUM_QUEUES-1:0][15:0] sample_depth;
  logic [NUM_QUEUES-1:0][16:0] rate;
  logic [NUM_QUEUES-1:0][19:0] byte_count;
  logic [3:0]  epoch;
  logic        epoch_wrap;

  logic        headers_lost_event;
  logic        granted_event;
  logic        dropped_event;

  // reset register
  // The only flop on rst_core_n. Its output resets every control flop.
  always_ff @(posedge clk_core) begin
    rst_n <= rst_core_n;
  end

  // chains are stitched at scan insertion
  assign scan_out = '0;

  // stage 1: west port registers
  jcp_desc_stage #(
    .WIDTH(96)
  ) u_stage1 (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(desc_in_valid),
    .in_data(desc_in_data),
    .out_valid(valid1),
    .out_data(desc1)
  );

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      header_first1 <= 1'b0;
    end else begin
      header_first1 <= hdr_in_valid && hdr_in_first;
    end
  end

  // The beat after a first beat is loaded whatever hdr_in_valid says, because it
  // is the second beat of a header.
  jcp_clock_gate u_gate_header (
    .clk(clk_core),
    .enable(hdr_in_valid || header_first1),
    .test_en(scan_en),
    .clk_gated(clk_header)
  );

  always_ff @(posedge clk_header) begin
    header1 <= hdr_in_data;
  end

  // stage 1 logic: hashes
  jcp_h3_hash #(
    .MATRIX(H3_ROW0)
  ) u_hash0 (
    .key(desc1[95:64]),
    .hash(hash1[0])
  );

  jcp_h3_hash #(
    .MATRIX(H3_ROW1)
  ) u_hash1 (
    .key(desc1[95:64]),
    .hash(hash1[1])
  );

  jcp_h3_hash #(
    .MATRIX(H3_ROW2)
  ) u_hash2 (
    .key(desc1[95:64]),
    .hash(hash1[2])
  );

  jcp_h3_hash #(
    .MATRIX(H3_ROW3)
  ) u_hash3 (
    .key(desc1[95:64]),
    .hash(hash1[3])
  );

  // queue monitor, stages 1 to 3
  jcp_queue_monitor #(
    .NUM_QUEUES(NUM_QUEUES)
  ) u_queue_monitor (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .sample_enable(sample_enable),
    .weight(weight),
    .fb_shift(fb_shift),
    .eq_depth(eq_depth),
    .interval(interval),
    .valid1(valid1),
    .queue(desc1[54:50]),
    .depth(desc1[49:34]),
    .length(desc1[33:20]),
    .queue_ok(queue_ok1),
    .sample(sample1),
    .valid2(valid2),
    .feedback(feedback3),
    .offset_sat(offset3),
    .delta_sat(delta3),
    .queue_depth(queue_depth),
    .sample_depth(sample_depth),
    .rate(rate),
    .byte_count(byte_count)
  );

  // notification entries, header store and source
  jcp_ntf_unit u_ntf_unit (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .sample_req(sample1),
    .sample_hdr(desc1[16] && header_first1),
    .sample_source(desc1[63:55]),
    .sample_priority(desc1[19:17]),
    .sample_queue(desc1[54:50]),
    .sample_key(desc1[95:64]),
    .sample_length(desc1[33:20]),
    .sample_tag(desc1[15:0]),
    .sample_taken(sample_taken1),
    .hdr_beat(header1),
    .result_feedback(feedback3),
    .result_offset(offset3),
    .result_delta(delta3),
    .cn_req(cn_req),
    .cn_source(cn_source),
    .cn_grant(cn_grant),
    .cn_drop(cn_drop),
    .cn_valid(cn_valid),
    .cn_last(cn_last),
    .cn_data(cn_data),
    .headers_lost_event(headers_lost_event),
    .granted_event(granted_event),
    .dropped_event(dropped_event)
  );

  assign taken1 = sample1 && sample_taken1;
  assign dropped1 = sample1 && !sample_taken1;

  // stage 2
  jcp_desc_stage #(
    .WIDTH(99)
  ) u_stage2 (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(valid1),
    .in_data({dropped1, taken1, queue_ok1, desc1}),
    .out_valid(valid2),
    .out_data({dropped2, taken2, queue_ok2, desc2})
  );

  // stage 3
  jcp_desc_stage #(
    .WIDTH(99)
  ) u_stage3 (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(valid2),
    .in_data({dropped2, taken2, queue_ok2, desc2}),
    .out_valid(valid3),
    .out_data({dropped3, taken3, queue_ok3, desc3})
  );

  // sketch rows, stages 2 to 4
  jcp_epoch_timer u_epoch_timer (
    .clk(clk_core),
    .rst_n(rst_n),
    .epoch_shift(epoch_shift),
    .epoch(epoch),
    .epoch_wrap(epoch_wrap)
  );

  for (genvar r = 0; r < 4; r++) begin : g_row
    jcp_sketch_row u_row (
      .clk(clk_core),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .valid1(valid1),
      .valid2(valid2),
      .valid3(valid3),
      .hash(hash1[r]),
      .epoch(epoch),
      .epoch_wrap(epoch_wrap),
      .count(count4[r])
    );
  end

  // stage 3 logic: feedback of the mark
  assign mark_feedback3 = queue_ok3 ? feedback3 : 6'd0;

  // stage 4
  jcp_desc_stage #(
    .WIDTH(103)
  ) u_stage4 (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(valid3),
    .in_data({mark_feedback3, queue_ok3, desc3}),
    .out_valid(valid4),
    .out_data({feedback4, queue_ok4, desc4})
  );

  // stage 4 logic: heavy
  // The least of the four counts reaches the threshold exactly when every count
  // does, so four compares replace the minimum tree.
  assign heavy4 = queue_ok4
                  && (count4[0] >= heavy_threshold)
                  && (count4[1] >= heavy_threshold)
                  && (count4[2] >= heavy_threshold)
                  && (count4[3] >= heavy_threshold);

  // stage 5: mark assembled
  jcp_desc_stage #(
    .WIDTH(104)
  ) u_stage5 (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(valid4),
    .in_data({heavy4, (feedback4 != 6'd0), feedback4, desc4}),
    .out_valid(valid_late[5]),
    .out_data(late[5])
  );

  // stages 6 to 10, the last being the east port registers
  for (genvar s = 6; s <= 10; s++) begin : g_late
    jcp_desc_stage #(
      .WIDTH(104)
    ) u_stage (
      .clk(clk_core),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .in_valid(valid_late[s-1]),
      .in_data(late[s-1]),
      .out_valid(valid_late[s]),
      .out_data(late[s])
    );
  end

  assign desc_out_valid = valid_late[10];
  assign desc_out_data = late[10][95:0];
  assign desc_out_mark = late[10][103:96];

  // settings and counters
  // Descriptor counters count at the sketch update (stage 3 logic), except the
  // heavy marks, which are known one stage later.
  jcp_part_regs #(
    .NUM_QUEUES(NUM_QUEUES)
  ) u_regs (
    .clk(clk_core),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rdata(cfg_rdata),
    .sample_enable(sample_enable),
    .weight(weight),
    .fb_shift(fb_shift),
    .heavy_threshold(heavy_threshold),
    .epoch_shift(epoch_shift),
    .eq_depth(eq_depth),
    .interval(interval),
    .epoch(epoch),
    .queue_depth(queue_depth),
    .sample_depth(sample_depth),
    .rate(rate),
    .byte_count(byte_count),
    .descriptor_event(valid3),
    .heavy_event(valid4 && heavy4),
    .congested_event(valid3 && (mark_feedback3 != 6'd0)),
    .sample_event(valid3 && taken3),
    .sample_drop_event(valid3 && dropped3),
    .header_lost_event(headers_lost_event),
    .queue_error_event(valid3 && !queue_ok3),
    .granted_event(granted_event),
    .dropped_event(dropped_event)
  );

endmodule
