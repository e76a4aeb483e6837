// Partition settings, status counters and the cfg register bus. The bus inputs
// are registered, the access is carried out at the next edge and the answer
// leaves from the output registers one edge later.
module jcp_part_regs #(
  parameter int NUM_QUEUES = 16
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // register bus
  input  logic                        cfg_valid,
  input  logic                        cfg_write,
  input  logic [9:0]                  cfg_addr,
  input  logic [31:0]                 cfg_wdata,
  output logic                        cfg_rvalid,
  output logic [31:0]                 cfg_rdata,

  // settings
  output logic                        sample_enable,
  output logic [3:0]                  weight,
  output logic [3:0]                  fb_shift,
  output logic [14:0]                 heavy_threshold,
  output logic [4:0]                  epoch_shift,
  output logic [NUM_QUEUES-1:0][15:0] eq_depth,
  output logic [NUM_QUEUES-1:0][19:0] interval,

  // status
  input  logic [3:0]                  epoch,
  input  logic [NUM_QUEUES-1:0][15:0] queue_depth,
  input  logic [NUM_QUEUES-1:0][15:0] sample_depth,
  input  logic [NUM_QUEUES-1:0][16:0] rate,
  input  logic [NUM_QUEUES-1:0][19:0] byte_count,

  // counter events
  input  logic                        descriptor_event,
  input  logic                        heavy_event,
  input  logic                        congested_event,
  input  logic                        sample_event,
  input  logic                        sample_drop_event,
  input  logic                        header_lost_event,
  input  logic                        queue_error_event,
  input  logic                        granted_event,
  input  logic                        dropped_event
);

  localparam logic [31:0] BLOCK_ID = 32'h4A435001;

  // counter order follows the addresses from 0x100
  localparam int DESCRIPTORS = 0;
  localparam int HEAVY_MARKS = 1;
  localparam int CONGESTED_MARKS = 2;
  localparam int SAMPLES = 3;
  localparam int SAMPLES_DROPPED = 4;
  localparam int HEADERS_LOST = 5;
  localparam int QUEUE_ERRORS = 6;
  localparam int NTF_GRANTED = 7;
  localparam int NTF_DROPPED = 8;
  localparam int NUM_COUNTERS = 9;

  logic        clk_access;
  logic        clk_answer;
  logic        clk_output;

  logic        access_valid;
  logic        access_write;
  logic [9:0]  access_addr;
  logic [19:0] access_wdata;
  logic        answer_valid;
  logic [31:0] answer_data;
  logic [31:0] read_value;

  logic [4:0]  index;
  logic        write_now;

  logic [15:0] eq_depth_at;
  logic [19:0] interval_at;
  logic [15:0] queue_depth_at;
  logic [15:0] sample_depth_at;
  logic [16:0] rate_at;
  logic [19:0] byte_count_at;
  logic [31:0] counter_at;

  logic [NUM_COUNTERS-1:0]       events;
  logic [NUM_COUNTERS-1:0][31:0] counters;

  // bus input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= cfg_valid;
    end
  end

  jcp_clock_gate u_gate_access (
    .clk(clk),
    .enable(cfg_valid),
    .test_en(scan_en),
    .clk_gated(clk_access)
  );

  always_ff @(posedge clk_access) begin
    access_write <= cfg_write;
    access_addr <= cfg_addr;
    access_wdata <= cfg_wdata[19:0];
  end

  assign index = access_addr[4:0];
  assign write_now = access_valid && access_write;

  // settings
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_enable <= 1'b1;
      weight <= 4'd8;
      fb_shift <= 4'd5;
      heavy_threshold <= 15'd1024;
      epoch_shift <= 5'd16;
      for (int q = 0; q < NUM_QUEUES; q++) begin
        eq_depth[q] <= 16'd416;
        interval[q] <= 20'd150000;
      end
    end else if (write_now) begin
      case (access_addr)
        10'h001: sample_enable <= access_wdata[0];
        10'h002: weight <= access_wdata[3:0];
        10'h003: fb_shift <= access_wdata[3:0];
        10'h004: heavy_threshold <= access_wdata[14:0];
        10'h005: epoch_shift <= (access_wdata[4:0] > 5'd24) ? 5'd24 : access_wdata[4:0];
        default: ;
      endcase
      for (int q = 0; q < NUM_QUEUES; q++) begin
        if (access_addr == 10'h040 + 10'(q)) begin
          eq_depth[q] <= access_wdata[15:0];
        end
        if (access_addr == 10'h060 + 10'(q)) begin
          interval[q] <= access_wdata[19:0];
        end
      end
    end
  end

  // counters
  assign events[DESCRIPTORS] = descriptor_event;
  assign events[HEAVY_MARKS] = heavy_event;
  assign events[CONGESTED_MARKS] = congested_event;
  assign events[SAMPLES] = sample_event;
  assign events[SAMPLES_DROPPED] = sample_drop_event;
  assign events[HEADERS_LOST] = header_lost_event;
  assign events[QUEUE_ERRORS] = queue_error_event;
  assign events[NTF_GRANTED] = granted_event;
  assign events[NTF_DROPPED] = dropped_event;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counters <= '0;
    end else begin
      for (int i = 0; i < NUM_COUNTERS; i++) begin
        if (events[i]) begin
          counters[i] <= counters[i] + 32'd1;
        end
      end
    end
  end

  // read
  always_comb begin
    eq_depth_at = '0;
    interval_at = '0;
    queue_depth_at = '0;
    sample_depth_at = '0;
    rate_at = '0;
    byte_count_at = '0;
    counter_at = '0;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (index == 5'(q)) begin
        eq_depth_at = eq_depth[q];
        interval_at = interval[q];
        queue_depth_at = queue_depth[q];
        sample_depth_at = sample_depth[q];
        rate_at = rate[q];
        byte_count_at = byte_count[q];
      end
    end
    for (int i = 0; i < NUM_COUNTERS; i++) begin
      if (index == 5'(i)) begin
        counter_at = counters[i];
      end
    end
  end

  always_comb begin
    read_value = '0;
    case (access_addr[9:5])
      5'h00: begin
        case (index)
          5'h00: read_value = BLOCK_ID;
          5'h01: read_value = {31'd0, sample_enable};
          5'h02: read_value = {28'd0, weight};
          5'h03: read_value = {28'd0, fb_shift};
          5'h04: read_value = {17'd0, heavy_threshold};
          5'h05: read_value = {27'd0, epoch_shift};
          5'h06: read_value = {28'd0, epoch};
          5'h07: read_value = 32'(NUM_QUEUES);
          default: ;
        endcase
      end
      5'h02: read_value = {16'd0, eq_depth_at};
      5'h03: read_value = {12'd0, interval_at};
      5'h04: read_value = {16'd0, queue_depth_at};
      5'h05: read_value = {16'd0, sample_depth_at};
      5'h06: read_value = {{15{rate_at[16]}}, rate_at};
      5'h07: read_value = {12'd0, byte_count_at};
      5'h08: read_value = counter_at;
      default: ;
    endcase
  end

  // answer, one edge after the access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_valid <= 1'b0;
    end else begin
      answer_valid <= access_valid;
    end
  end

  jcp_clock_gate u_gate_answer (
    .clk(clk),
    .enable(access_valid),
    .test_en(scan_en),
    .clk_gated(clk_answer)
  );

  always_ff @(posedge clk_answer) begin
    answer_data <= access_write ? 32'd0 : read_value;
  end

  // bus output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rvalid <= 1'b0;
    end else begin
      cfg_rvalid <= answer_valid;
    end
  end

  jcp_clock_gate u_gate_output (
    .clk(clk),
    .enable(answer_valid),
    .test_en(scan_en),
    .clk_gated(clk_output)
  );

  always_ff @(posedge clk_output) begin
    cfg_rdata <= answer_data;
  end

endmodule
