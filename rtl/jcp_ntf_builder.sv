// Notification arbiter at the south end of the strip. A pending flag per partition
// feeds a round-robin lookup of the requesting source in the hold-off table, one
// lookup at a time: read, compare, then grant or drop, and on a grant a write of the
// time of the grant decision. A grant to partition p leaves p cycles after the
// decision, which makes every partition's beats reach the FIFO six cycles after the
// decision, so grants three cycles apart give back-to-back frames. Grants are held
// back until the FIFO has room for the beats, so the chain never stalls.
module jcp_ntf_builder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [3:0]  cn_req,
  input  logic [35:0] cn_source,
  output logic [3:0]  cn_grant,
  output logic [3:0]  cn_drop,
  output logic        frame_granted,
  input  logic [31:0] holdoff_interval,
  input  logic        beat_moved
);

  localparam int FIFO_BEATS = 12;

  logic        sweeping;
  logic [7:0]  sweep_addr;
  logic [47:0] time_count;
  logic [3:0]  pending;
  logic [1:0]  current;
  logic [3:0]  current_onehot;
  logic [8:0]  source;
  logic        reading;
  logic        comparing;
  logic        waiting;
  logic        writing;
  logic [47:0] grant_time;
  logic [3:0]  room_used;
  logic [3:0]  grant_decided;
  logic [3:1]  grant_delay1;
  logic [3:2]  grant_delay2;
  logic        grant_delay3;

  // round-robin choice after the last served partition
  logic       select_found;
  logic [1:0] select;
  logic [1:0] candidate;

  always_comb begin
    select_found = 1'b0;
    select = current;
    for (int step = 1; step <= 4; step++) begin
      candidate = current + 2'(step);
      if (!select_found && pending[candidate]) begin
        select_found = 1'b1;
        select = candidate;
      end
    end
  end

  // Hold-off compare. The held-off times of a lookup form the window from T + 1 minus
  // the interval up to T. Its start is formed ahead from the free-running time count
  // in two cycles, the low 32 bits first and the carry into the high bits next, so the
  // compare after the macro read is just two comparisons side by side. A negative
  // start (bit 49) means that the window wraps below zero.
  logic [63:0] word_low;
  logic [63:0] word_high;
  logic [63:0] word;
  logic [33:0] window_low;
  logic [15:0] window_time_high;
  logic [49:0] window_start;
  logic        window_wraps;
  logic        after_start;
  logic        up_to_now;
  logic        held_off;

  always_ff @(posedge clk) begin
    window_low <= {2'b00, time_count[31:0]} + 34'd3 - {2'b00, holdoff_interval};
    window_time_high <= time_count[47:32];
    window_start[31:0] <= window_low[31:0];
    window_start[49:32] <= {2'b00, window_time_high} + {{16{window_low[33]}}, window_low[33:32]};
  end

  assign word = source[8] ? word_high : word_low;
  assign window_wraps = window_start[49];
  assign after_start = (word[47:0] >= window_start[47:0]) && (window_wraps || !window_start[48]);
  assign up_to_now = (word[47:0] <= time_count);
  assign held_off = word[48] && (window_wraps ? (after_start || up_to_now) : (after_start && up_to_now));

  // grant conditions
  logic       grant_ready;
  logic       grant_now;
  logic       drop_now;
  logic       idle;
  logic       start;

  assign current_onehot = 4'b0001 << current;
  assign grant_ready = room_used <= 4'(FIFO_BEATS - 3);
  assign grant_now = ((comparing && !held_off) || waiting) && grant_ready;
  assign drop_now = comparing && held_off;
  assign idle = !reading && !comparing && !waiting && !writing;

  // A lookup may start at the edge of the previous table write, since its read takes
  // the port one edge later. This keeps one lookup every three cycles.
  assign start = !sweeping && select_found && (idle || writing);

  // lookup sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweeping <= 1'b1;
      sweep_addr <= '0;
      time_count <= '0;
      pending <= '0;
      current <= 2'd3;
      reading <= 1'b0;
      comparing <= 1'b0;
      waiting <= 1'b0;
      writing <= 1'b0;
      grant_decided <= '0;
      grant_delay1 <= '0;
      grant_delay2 <= '0;
      grant_delay3 <= '0;
      cn_drop <= '0;
    end else begin
      if (sweeping) begin
        sweep_addr <= sweep_addr + 8'd1;
        sweeping <= (sweep_addr != 8'd255);
      end
      time_count <= time_count + 48'd1;
      pending <= cn_req | (pending & ~((grant_now || drop_now) ? current_onehot : 4'b0000));
      if (start) begin
        current <= select;
      end
      reading <= start;
      comparing <= reading;
      waiting <= ((comparing && !held_off) || waiting) && !grant_ready;
      writing <= grant_now;
      grant_delay1 <= grant_decided[3:1];
      grant_delay2 <= grant_delay1[3:2];
      grant_delay3 <= grant_delay2[3];
      grant_decided <= grant_now ? current_onehot : 4'b0000;
      cn_drop <= drop_now ? current_onehot : 4'b0000;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      source <= cn_source[9*select +: 9];
    end
  end

  // grant to partition p, p cycles after the decision
  assign cn_grant = {grant_delay3, grant_delay2[2], grant_delay1[1], grant_decided[0]};
  assign frame_granted = grant_decided != 4'b0000;

  // Time of the grant decision, kept for the table write: loaded in the compare cycle
  // and in every cycle that waits for FIFO room, so at the write it holds the time
  // count of the cycle before the grant edge
  logic clk_grant_time;

  jcp_clock_gate u_grant_time_gate (
    .clk(clk),
    .enable(comparing || waiting),
    .test_en(scan_en),
    .clk_gated(clk_grant_time)
  );

  always_ff @(posedge clk_grant_time) begin
    grant_time <= time_count;
  end

  // FIFO room. Lookups are at least three cycles apart, so frames never meet in the
  // chain. Both late inputs, the hold-off result and ntf_ready, meet only at the last
  // mux of the room count.
  logic [3:0] room_left;

  assign room_left = room_used - {3'b0, beat_moved};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room_used <= '0;
    end else begin
      room_used <= grant_now ? room_left + 4'd3 : room_left;
    end
  end

  // hold-off table, source bit 8 picks the macro
  logic        table_access;
  logic        table_write;
  logic [7:0]  table_addr;
  logic [63:0] table_data;

  assign table_access = reading || writing;
  assign table_write = sweeping || writing;
  assign table_addr = sweeping ? sweep_addr : source[7:0];
  assign table_data = sweeping ? 64'd0 : {15'd0, 1'b1, grant_time};

  jcp_holdoff_ram u_table_low (
    .clk(clk),
    .enable(sweeping || (table_access && !source[8])),
    .write(table_write),
    .addr(table_addr),
    .wr_data(table_data),
    .rd_data(word_low)
  );

  jcp_holdoff_ram u_table_high (
    .clk(clk),
    .enable(sweeping || (table_access && source[8])),
    .write(table_write),
    .addr(table_addr),
    .wr_data(table_data),
    .rd_data(word_high)
  );

endmodule
