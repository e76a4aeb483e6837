// Notification entries: busy map, allocation and the fields of each entry
module jcp_ntf_entries (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         take,
  output logic         free_found,
  output logic [4:0]   take_index,
  input  logic [8:0]   sample_source,
  input  logic [2:0]   sample_priority,
  input  logic [4:0]   sample_queue,
  input  logic [31:0]  sample_key,
  input  logic [13:0]  sample_length,
  input  logic [15:0]  sample_tag,

  input  logic         result_write,
  input  logic         result_release,
  input  logic [4:0]   result_index,
  input  logic [5:0]   result_feedback,
  input  logic [15:0]  result_offset,
  input  logic [15:0]  result_delta,

  input  logic         release_valid,
  input  logic [4:0]   release_index,

  input  logic [4:0]   head_index,
  output logic [8:0]   head_source,

  input  logic [4:0]   read_index,
  output logic [2:0]   read_priority,
  output logic [4:0]   read_queue,
  output logic [31:0]  read_key,
  output logic [13:0]  read_length,
  output logic [15:0]  read_tag,
  output logic [5:0]   read_feedback,
  output logic [15:0]  read_offset,
  output logic [15:0]  read_delta
);

  localparam int ENTRIES = 32;

  logic [ENTRIES-1:0] busy;
  logic [ENTRIES-1:0] take_select;
  logic [ENTRIES-1:0] result_select;
  logic [ENTRIES-1:0] release_mask;

  logic [8:0]  entry_source   [ENTRIES];
  logic [2:0]  entry_priority [ENTRIES];
  logic [4:0]  entry_queue    [ENTRIES];
  logic [31:0] entry_key      [ENTRIES];
  logic [13:0] entry_length   [ENTRIES];
  logic [15:0] entry_tag      [ENTRIES];
  logic [5:0]  entry_feedback [ENTRIES];
  logic [15:0] entry_offset   [ENTRIES];
  logic [15:0] entry_delta    [ENTRIES];

  // lowest free entry
  assign free_found = !(&busy);

  always_comb begin
    take_index = '0;
    take_select = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (!busy[i]) begin
        take_index = 5'(i);
        take_select = '0;
        take_select[i] = take;
      end
    end
  end

  // result writes and releases
  always_comb begin
    result_select = '0;
    release_mask = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (result_write && result_index == 5'(i)) begin
        result_select[i] = 1'b1;
      end
      if (result_release && result_index == 5'(i)) begin
        release_mask[i] = 1'b1;
      end
      if (release_valid && release_index == 5'(i)) begin
        release_mask[i] = 1'b1;
      end
    end
  end

  // busy map
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
    end else begin
      busy <= (busy & ~release_mask) | take_select;
    end
  end

  // entry fields
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic sample_clock;
    logic result_clock;
    logic [8:0]  source;
    logic [2:0]  priority_level;
    logic [4:0]  queue;
    logic [31:0] key;
    logic [13:0] length;
    logic [15:0] tag;
    logic [5:0]  feedback;
    logic [15:0] offset;
    logic [15:0] delta;

    jcp_clock_gate u_sample_gate (
      .clk(clk),
      .enable(take_select[i]),
      .test_en(scan_en),
      .clk_gated(sample_clock)
    );

    always_ff @(posedge sample_clock) begin
      source <= sample_source;
      priority_level <= sample_priority;
      queue <= sample_queue;
      key <= sample_key;
      length <= sample_length;
      tag <= sample_tag;
    end

    // The result fields are written for every taken sample, also one that is
    // released at once, to keep the late feedback out of the gate enable.
    jcp_clock_gate u_result_gate (
      .clk(clk),
      .enable(result_select[i]),
      .test_en(scan_en),
      .clk_gated(result_clock)
    );

    always_ff @(posedge result_clock) begin
      feedback <= result_feedback;
      offset <= result_offset;
      delta <= result_delta;
    end

    assign entry_source[i] = source;
    assign entry_priority[i] = priority_level;
    assign entry_queue[i] = queue;
    assign entry_key[i] = key;
    assign entry_length[i] = length;
    assign entry_tag[i] = tag;
    assign entry_feedback[i] = feedback;
    assign entry_offset[i] = offset;
    assign entry_delta[i] = delta;
  end

  // read ports
  assign head_source = entry_source[head_index];
  assign read_priority = entry_priority[read_index];
  assign read_queue = entry_queue[read_index];
  assign read_key = entry_key[read_index];
  assign read_length = entry_length[read_index];
  assign read_tag = entry_tag[read_index];
  assign read_feedback = entry_feedback[read_index];
  assign read_offset = entry_offset[read_index];
  assign read_delta = entry_delta[read_index];

endmodule
