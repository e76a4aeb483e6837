// Frame FIFO at the end of the chain and the ntf_* port registers. The chain writes a
// beat whenever it delivers one, because the arbiter has reserved room for every
// granted beat. The port registers take the head whenever they are empty or their
// beat is being taken, and each such move is reported back to the arbiter.
module jcp_frame_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         chain_valid,
  input  logic         chain_last,
  input  logic [255:0] chain_data,
  output logic         ntf_valid,
  output logic         ntf_last,
  output logic [255:0] ntf_data,
  input  logic         ntf_ready,
  output logic         beat_moved
);

  localparam int DEPTH = 12;

  logic [3:0] write_index;
  logic [3:0] read_index;
  logic [3:0] count;

  assign beat_moved = (count != 4'd0) && (!ntf_valid || ntf_ready);

  // pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
      ntf_valid <= 1'b0;
    end else begin
      if (chain_valid) begin
        write_index <= (write_index == 4'(DEPTH - 1)) ? 4'd0 : write_index + 4'd1;
      end
      if (beat_moved) begin
        read_index <= (read_index == 4'(DEPTH - 1)) ? 4'd0 : read_index + 4'd1;
      end
      count <= count + {3'b0, chain_valid} - {3'b0, beat_moved};
      if (beat_moved) begin
        ntf_valid <= 1'b1;
      end else if (ntf_ready) begin
        ntf_valid <= 1'b0;
      end
    end
  end

  // storage, one clock gate per beat
  logic [256:0] head_part [DEPTH];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic         clk_entry;
    logic [256:0] beat;

    jcp_clock_gate u_gate (
      .clk(clk),
      .enable(chain_valid && (write_index == 4'(entry))),
      .test_en(scan_en),
      .clk_gated(clk_entry)
    );

    always_ff @(posedge clk_entry) begin
      beat <= {chain_last, chain_data};
    end

    assign head_part[entry] = beat & {257{read_index == 4'(entry)}};
  end

  // head to the port registers
  logic [256:0] head;

  always_comb begin
    head = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      head = head | head_part[entry];
    end
  end

  logic clk_port;

  jcp_clock_gate u_port_gate (
    .clk(clk),
    .enable(beat_moved),
    .test_en(scan_en),
    .clk_gated(clk_port)
  );

  always_ff @(posedge clk_port) begin
    ntf_last <= head[256];
    ntf_data <= head[255:0];
  end

endmodule
