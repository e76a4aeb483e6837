// Notification unit of the partition: 32 entries, the header store and the source.
// A sample takes the lowest free entry as it enters stage 2, and its two header
// beats go into the entry's two words of the header store at the next two edges.
// At stage 4 we release the entry when its feedback is zero, or else queue it in
// age order for the source. The source's staging reads share the store's single
// port, and a header that would meet a read is dropped rather than delayed.
module jcp_ntf_unit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         sample_req,
  input  logic         sample_hdr,
  input  logic [8:0]   sample_source,
  input  logic [2:0]   sample_priority,
  input  logic [4:0]   sample_queue,
  input  logic [31:0]  sample_key,
  input  logic [13:0]  sample_length,
  input  logic [15:0]  sample_tag,
  output logic         sample_taken,
  input  logic [255:0] hdr_beat,

  input  logic [5:0]   result_feedback,
  input  logic [15:0]  result_offset,
  input  logic [15:0]  result_delta,

  output logic         cn_req,
  output logic [8:0]   cn_source,
  input  logic         cn_grant,
  input  logic         cn_drop,
  output logic         cn_valid,
  output logic         cn_last,
  output logic [255:0] cn_data,

  output logic         headers_lost_event,
  output logic         granted_event,
  output logic         dropped_event
);

  logic         free_found;
  logic [4:0]   take_index;
  logic         stage2_valid;
  logic         stage2_header;
  logic [4:0]   stage2_index;
  logic         stage3_valid;
  logic         stage3_header;
  logic [4:0]   stage3_index;
  logic         result_zero;
  logic         result_push;
  logic         result_release;

  logic         head_valid;
  logic         head_header;
  logic [4:0]   head_index;
  logic         pop;

  logic         write_due;
  logic         header_store;
  logic         write_first;
  logic         read_start;
  logic         read_second;
  logic [4:0]   entry_index;
  logic         release_valid;

  logic [8:0]   head_source;
  logic [2:0]   read_priority;
  logic [4:0]   read_queue;
  logic [31:0]  read_key;
  logic [13:0]  read_length;
  logic [15:0]  read_tag;
  logic [5:0]   read_feedback;
  logic [15:0]  read_offset;
  logic [15:0]  read_delta;

  logic         port_next_enable;
  logic         port_next_write;
  logic [5:0]   port_next_address;
  logic         port_enable;
  logic         port_write;
  logic [5:0]   port_address;
  logic         port_data_load;
  logic         port_data_clock;
  logic [255:0] port_write_data;
  logic [255:0] port_read_data;

  assign sample_taken = sample_req && free_found;

  // header write or loss
  // A header is lost when a read starts at this edge or started at the last
  // one. The second beat of the previous sample's header also wins, which only
  // matters if headers arrive on consecutive descriptors.
  assign write_due = stage2_valid && stage2_header;
  assign header_store = !read_start && !read_second && !write_due;
  assign write_first = sample_taken && sample_hdr && header_store;

  // entry of stages 2 and 3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      headers_lost_event <= 1'b0;
    end else begin
      stage2_valid <= sample_taken;
      stage3_valid <= stage2_valid;
      headers_lost_event <= sample_taken && sample_hdr && !header_store;
    end
  end

  always_ff @(posedge clk) begin
    stage2_index <= take_index;
    stage2_header <= sample_hdr && header_store;
    stage3_index <= stage2_index;
    stage3_header <= stage2_header;
  end

  // stage 4 outcome
  assign result_zero = result_feedback == 6'd0;
  assign result_push = stage3_valid && !result_zero;
  assign result_release = stage3_valid && result_zero;

  jcp_ntf_entries u_entries (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .take(sample_req),
    .free_found(free_found),
    .take_index(take_index),
    .sample_source(sample_source),
    .sample_priority(sample_priority),
    .sample_queue(sample_queue),
    .sample_key(sample_key),
    .sample_length(sample_length),
    .sample_tag(sample_tag),
    .result_write(stage3_valid),
    .result_release(result_release),
    .result_index(stage3_index),
    .result_feedback(result_feedback),
    .result_offset(result_offset),
    .result_delta(result_delta),
    .release_valid(release_valid),
    .release_index(entry_index),
    .head_index(head_index),
    .head_source(head_source),
    .read_index(entry_index),
    .read_priority(read_priority),
    .read_queue(read_queue),
    .read_key(read_key),
    .read_length(read_length),
    .read_tag(read_tag),
    .read_feedback(read_feedback),
    .read_offset(read_offset),
    .read_delta(read_delta)
  );

  jcp_ntf_wait_queue u_wait_queue (
    .clk(clk),
    .rst_n(rst_n),
    .load(stage3_valid),
    .push(result_push),
    .push_header(stage3_header),
    .push_index(stage3_index),
    .pop(pop),
    .head_valid(head_valid),
    .head_header(head_header),
    .head_index(head_index)
  );

  jcp_ntf_source u_source (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .head_valid(head_valid),
    .head_header(head_header),
    .head_index(head_index),
    .head_source(head_source),
    .pop(pop),
    .write_due(write_due),
    .read_start(read_start),
    .read_second(read_second),
    .entry_index(entry_index),
    .read_data(port_read_data),
    .read_priority(read_priority),
    .read_queue(read_queue),
    .read_key(read_key),
    .read_length(read_length),
    .read_tag(read_tag),
    .read_feedback(read_feedback),
    .read_offset(read_offset),
    .read_delta(read_delta),
    .release_valid(release_valid),
    .cn_req(cn_req),
    .cn_source(cn_source),
    .cn_grant(cn_grant),
    .cn_drop(cn_drop),
    .cn_valid(cn_valid),
    .cn_last(cn_last),
    .cn_data(cn_data),
    .granted_event(granted_event),
    .dropped_event(dropped_event)
  );

  // header store port, one access an edge
  // The cases never meet, since a read starts only with no second beat due and
  // a first beat is not written while a read holds the port.
  always_comb begin
    port_next_enable = 1'b1;
    port_next_write = 1'b0;
    port_next_address = {take_index, 1'b0};
    if (write_due) begin
      port_next_write = 1'b1;
      port_next_address = {stage2_index, 1'b1};
    end else if (read_start) begin
      port_next_address = {head_index, 1'b0};
    end else if (read_second) begin
      port_next_address = {entry_index, 1'b1};
    end else if (write_first) begin
      port_next_write = 1'b1;
    end else begin
      port_next_enable = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_enable <= 1'b0;
    end else begin
      port_enable <= port_next_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (port_next_enable) begin
      port_write <= port_next_write;
      port_address <= port_next_address;
    end
  end

  assign port_data_load = write_due || write_first;

  jcp_clock_gate u_port_data_gate (
    .clk(clk),
    .enable(port_data_load),
    .test_en(scan_en),
    .clk_gated(port_data_clock)
  );

  always_ff @(posedge port_data_clock) begin
    port_write_data <= hdr_beat;
  end

  jcp_header_ram u_header_store (
    .clk(clk),
    .enable(port_enable),
    .write(port_write),
    .addr(port_address),
    .wr_data(port_write_data),
    .rd_data(port_read_data)
  );

endmodule
