// Ring side of the register ring node. Every byte passes a 12-stage shift register, so
// the node adds a fixed latency. A frame with hop count 0 is ours: its access goes to
// the core side by a flip of the request toggle, and the read data and status are put
// in as the frame leaves stage 10. Two answer slots are kept because a frame can be
// parsed while the one before it still leaves.
module jcp_ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  input  logic        core_rst_n,
  output logic        request_toggle,
  output logic        request_write,
  output logic [2:0]  request_unit,
  output logic [9:0]  request_addr,
  output logic [31:0] request_wdata,
  input  logic        answer_toggle,
  input  logic        answer_done,
  input  logic [31:0] answer_rdata
);

  localparam int STAGES = 12;
  localparam logic [3:0] NO_FRAME = 4'd8;
  localparam logic [3:0] CORE_WAIT = 4'd8;

  // crossings from the core side
  logic core_synced_n;
  logic answer_synced;

  jcp_sync u_core_reset_sync (
    .clk(clk),
    .data_in(core_rst_n),
    .data_out(core_synced_n)
  );

  jcp_sync u_answer_sync (
    .clk(clk),
    .data_in(answer_toggle),
    .data_out(answer_synced)
  );

  // Accesses are refused for 8 cycles after the core side leaves reset. The count does
  // not follow the ring reset, so a ring reset does not shorten the window.
  logic [3:0] core_wait;
  logic       core_ready;

  always_ff @(posedge clk) begin
    if (!core_synced_n) begin
      core_wait <= CORE_WAIT;
    end else if (core_wait != 4'd0) begin
      core_wait <= core_wait - 4'd1;
    end
  end

  assign core_ready = core_synced_n && (core_wait == 4'd0);

  // Frame start. The input valid is kept through the ring reset, so a frame whose
  // first byte comes right after the reset is still recognized.
  logic in_valid_before;

  always_ff @(posedge clk) begin
    in_valid_before <= ring_in_valid;
  end

  // forwarding shift register with frame tags
  logic [STAGES-1:0] stage_valid;
  logic [7:0]        stage_data [STAGES];
  logic [STAGES-2:0] stage_start;
  logic [STAGES-2:1] stage_ours;
  logic [7:0]        out_byte;
  logic              frame_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_start <= '0;
      stage_ours <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], ring_in_valid};
      stage_start <= {stage_start[STAGES-3:0], ring_in_valid && !in_valid_before};
      stage_ours[1] <= stage_start[0] && (stage_data[0] == 8'd0);
      stage_ours[7:2] <= stage_ours[6:1];
      stage_ours[8] <= stage_ours[7] && frame_full;
      stage_ours[STAGES-2:9] <= stage_ours[STAGES-3:8];
    end
  end

  always_ff @(posedge clk) begin
    stage_data[0] <= ring_in_data;
    for (int stage = 1; stage < STAGES - 1; stage++) begin
      stage_data[stage] <= stage_data[stage-1];
    end
    stage_data[STAGES-1] <= out_byte;
  end

  assign ring_out_valid = stage_valid[STAGES-1];
  assign ring_out_data = stage_data[STAGES-1];

  // parser at stage 0
  logic [3:0] parse_next;
  logic       parse_frame_ours;
  logic [3:0] parse_position;
  logic       parse_ours;
  logic [7:0] parse_byte;
  logic       parse_slot;
  logic       blocked;
  logic       busy;

  assign busy = (request_toggle != answer_synced);
  assign parse_position = stage_start[0] ? 4'd0 : parse_next;
  assign parse_ours = stage_start[0] ? (stage_data[0] == 8'd0) : parse_frame_ours;

  always_comb begin
    for (int position = 0; position < 8; position++) begin
      parse_byte[position] = stage_valid[0] && parse_ours && (parse_position == 4'(position));
    end
  end

  assign frame_full = parse_byte[7];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parse_next <= NO_FRAME;
      parse_frame_ours <= 1'b0;
    end else if (stage_valid[0]) begin
      parse_next <= (parse_position == NO_FRAME) ? NO_FRAME : parse_position + 4'd1;
      parse_frame_ours <= parse_ours;
    end else begin
      parse_next <= NO_FRAME;
      parse_frame_ours <= 1'b0;
    end
  end

  // answer slots
  logic [1:0]  slot_write;
  logic [1:0]  slot_no_unit;
  logic [1:0]  slot_started;
  logic [1:0]  slot_awaiting;
  logic [1:0]  slot_done;
  logic [31:0] slot_rdata [2];

  // access start, decided by the slot of the frame being parsed
  logic start;
  logic allowed;

  assign allowed = !blocked && !slot_no_unit[parse_slot] && core_ready;
  assign start = allowed && ((parse_byte[2] && !slot_write[parse_slot]) || (parse_byte[7] && slot_write[parse_slot]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parse_slot <= 1'b0;
      blocked <= 1'b0;
    end else begin
      if (parse_byte[0]) begin
        blocked <= busy;
      end
      if (frame_full) begin
        parse_slot <= !parse_slot;
      end
    end
  end

  // Request toggle and registers hold through a ring reset alone. With both resets the
  // request is cleared to a read, so that a toggle change seen late by the core side
  // can only repeat a read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      if (!core_synced_n) begin
        request_toggle <= 1'b0;
        request_write <= 1'b0;
      end
    end else begin
      if (start) begin
        request_toggle <= !request_toggle;
      end
      if (parse_byte[1] && !blocked) begin
        request_write <= stage_data[0][7];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!blocked) begin
      if (parse_byte[1]) begin
        request_unit <= stage_data[0][6:4];
        request_addr[9:8] <= stage_data[0][1:0];
      end
      if (parse_byte[2]) begin
        request_addr[7:0] <= stage_data[0];
      end
      for (int position = 3; position < 7; position++) begin
        if (parse_byte[position] && slot_write[parse_slot]) begin
          request_wdata[8*(position-3) +: 8] <= stage_data[0];
        end
      end
    end
  end

  // output side at stage 10, hop count decremented on every frame
  logic [3:0] out_next;
  logic       out_frame_ours;
  logic [3:0] out_position;
  logic       out_ours;
  logic [7:0] out_at;
  logic       out_slot;
  logic       read_done;
  logic [1:0] status;
  logic [1:0] freeze;
  logic       answer_taken;

  assign out_position = stage_start[STAGES-2] ? 4'd0 : out_next;
  assign out_ours = stage_start[STAGES-2] ? stage_ours[STAGES-2] : out_frame_ours;

  always_comb begin
    for (int position = 0; position < 8; position++) begin
      out_at[position] = stage_valid[STAGES-2] && out_ours && (out_position == 4'(position));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_next <= NO_FRAME;
      out_frame_ours <= 1'b0;
      out_slot <= 1'b0;
    end else begin
      if (stage_valid[STAGES-2]) begin
        out_next <= (out_position == NO_FRAME) ? NO_FRAME : out_position + 4'd1;
        out_frame_ours <= out_ours;
      end else begin
        out_next <= NO_FRAME;
        out_frame_ours <= 1'b0;
      end
      if (out_at[7]) begin
        out_slot <= !out_slot;
      end
    end
  end

  // A read is judged as its first data byte leaves, a write as its status leaves.
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      freeze[slot] = (out_slot == 1'(slot)) && ((out_at[3] && !slot_write[slot]) || out_at[7]);
    end
  end

  assign read_done = !slot_write[out_slot] && slot_started[out_slot] && slot_done[out_slot];

  always_comb begin
    if (slot_no_unit[out_slot]) begin
      status = 2'd3;
    end else if (slot_started[out_slot] && slot_done[out_slot]) begin
      status = 2'd1;
    end else begin
      status = 2'd2;
    end
  end

  always_comb begin
    out_byte = stage_data[STAGES-2];
    if (stage_start[STAGES-2]) begin
      out_byte = stage_data[STAGES-2] - 8'd1;
    end
    for (int position = 3; position < 7; position++) begin
      if (out_at[position] && read_done) begin
        out_byte = slot_rdata[out_slot][8*(position-3) +: 8];
      end
    end
    if (out_at[7]) begin
      out_byte = {6'd0, status};
    end
  end

  // slot updates
  assign answer_taken = (request_toggle == answer_synced);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_write <= '0;
      slot_no_unit <= '0;
      slot_started <= '0;
      slot_awaiting <= '0;
      slot_done <= '0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (parse_slot == 1'(slot) && parse_byte[0]) begin
          slot_started[slot] <= 1'b0;
          slot_awaiting[slot] <= 1'b0;
          slot_done[slot] <= 1'b0;
        end else if (parse_slot == 1'(slot) && start) begin
          slot_started[slot] <= 1'b1;
          slot_awaiting[slot] <= 1'b1;
        end else if (freeze[slot]) begin
          slot_awaiting[slot] <= 1'b0;
        end else if (slot_awaiting[slot] && answer_taken) begin
          slot_awaiting[slot] <= 1'b0;
          slot_done[slot] <= answer_done;
        end
        if (parse_slot == 1'(slot) && parse_byte[1]) begin
          slot_write[slot] <= stage_data[0][7];
          slot_no_unit[slot] <= (stage_data[0][6:4] > 3'd4);
        end
      end
    end
  end

  // The answer data is stable on the core side from its toggle on.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (slot_awaiting[slot] && answer_taken && !freeze[slot]) begin
        slot_rdata[slot] <= answer_rdata;
      end
    end
  end

endmodule
