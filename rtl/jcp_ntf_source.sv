// Notification source: serves the oldest waiting entry toward the top.
// We pop the head of the wait queue, copy its two header words from the
// header store into a staging register (or clear it when the entry has no
// header), pulse cn_req and wait for the answer. A grant sends the three beats
// from the output registers, and the entry is released after the last beat or
// at the drop.
module jcp_ntf_source (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         head_valid,
  input  logic         head_header,
  input  logic [4:0]   head_index,
  input  logic [8:0]   head_source,
  output logic         pop,

  input  logic         write_due,
  output logic         read_start,
  output logic         read_second,
  output logic [4:0]   entry_index,
  input  logic [255:0] read_data,

  input  logic [2:0]   read_priority,
  input  logic [4:0]   read_queue,
  input  logic [31:0]  read_key,
  input  logic [13:0]  read_length,
  input  logic [15:0]  read_tag,
  input  logic [5:0]   read_feedback,
  input  logic [15:0]  read_offset,
  input  logic [15:0]  read_delta,
  output logic         release_valid,

  output logic         cn_req,
  output logic [8:0]   cn_source,
  input  logic         cn_grant,
  input  logic         cn_drop,
  output logic         cn_valid,
  output logic         cn_last,
  output logic [255:0] cn_data,

  output logic         granted_event,
  output logic         dropped_event
);

  typedef enum logic [2:0] {
    IDLE,
    READ_ISSUE,
    READ_LOW,
    READ_HIGH,
    REQUEST,
    SEND_LOW,
    SEND_HIGH
  } state_t;

  state_t         state;
  logic           entry_header;
  logic           bare_start;
  logic           answer_grant;
  logic           answer_drop;
  logic           beat_load;
  logic           staging_low_load;
  logic           staging_high_load;
  logic           staging_low_clock;
  logic           staging_high_clock;
  logic           beat_clock;
  logic [255:0]   staging_low;
  logic [255:0]   staging_high;
  logic [255:0]   staging_next;
  logic [6:0]     encap_length;
  logic [127:0]   frame_fields;
  logic [255:0]   beat_next;

  // start of service
  assign read_start = state == IDLE && head_valid && head_header && !write_due;
  assign bare_start = state == IDLE && head_valid && !head_header;
  assign pop = read_start || bare_start;
  assign read_second = state == READ_ISSUE;

  // answer from the top
  assign answer_grant = state == REQUEST && cn_grant;
  assign answer_drop = state == REQUEST && !cn_grant && cn_drop;
  assign release_valid = answer_drop || state == SEND_HIGH;
  assign beat_load = answer_grant || state == SEND_LOW || state == SEND_HIGH;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (read_start) begin
            state <= READ_ISSUE;
          end else if (bare_start) begin
            state <= REQUEST;
          end
        end
        READ_ISSUE: state <= READ_LOW;
        READ_LOW: state <= READ_HIGH;
        READ_HIGH: state <= REQUEST;
        REQUEST: begin
          if (cn_grant) begin
            state <= SEND_LOW;
          end else if (cn_drop) begin
            state <= IDLE;
          end
        end
        SEND_LOW: state <= SEND_HIGH;
        default: state <= IDLE;
      endcase
    end
  end

  // handshake and events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cn_req <= 1'b0;
      cn_valid <= 1'b0;
      cn_last <= 1'b0;
      granted_event <= 1'b0;
      dropped_event <= 1'b0;
    end else begin
      cn_req <= bare_start || state == READ_HIGH;
      cn_valid <= beat_load;
      cn_last <= state == SEND_HIGH;
      granted_event <= answer_grant;
      dropped_event <= answer_drop;
    end
  end

  // entry in service
  always_ff @(posedge clk) begin
    if (pop) begin
      entry_index <= head_index;
      entry_header <= head_header;
      cn_source <= head_source;
    end
  end

  // staging register
  assign staging_low_load = bare_start || state == READ_LOW;
  assign staging_high_load = bare_start || state == READ_HIGH;
  // The state alone picks the clear, because in IDLE the only load is that
  // of a bare start. This keeps the wait queue out of the 512-bit fan-out.
  assign staging_next = state == IDLE ? '0 : read_data;

  jcp_clock_gate u_staging_low_gate (
    .clk(clk),
    .enable(staging_low_load),
    .test_en(scan_en),
    .clk_gated(staging_low_clock)
  );

  always_ff @(posedge staging_low_clock) begin
    staging_low <= staging_next;
  end

  jcp_clock_gate u_staging_high_gate (
    .clk(clk),
    .enable(staging_high_load),
    .test_en(scan_en),
    .clk_gated(staging_high_clock)
  );

  always_ff @(posedge staging_high_clock) begin
    staging_high <= staging_next;
  end

  // beat 0, partition bits left 0
  // The source field is taken from cn_source, which still holds it at the grant.
  assign encap_length = entry_header ? 7'd64 : 7'd0;
  assign frame_fields = {
    read_delta,
    read_offset,
    1'b0,
    encap_length,
    entry_header,
    read_feedback,
    read_queue,
    read_priority,
    cn_source,
    read_key,
    2'b00,
    read_length,
    read_tag
  };

  // output beats
  always_comb begin
    case (state)
      SEND_LOW: beat_next = staging_low;
      SEND_HIGH: beat_next = staging_high;
      default: beat_next = {128'd0, frame_fields};
    endcase
  end

  jcp_clock_gate u_beat_gate (
    .clk(clk),
    .enable(beat_load),
    .test_en(scan_en),
    .clk_gated(beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    cn_data <= beat_next;
  end

endmodule
