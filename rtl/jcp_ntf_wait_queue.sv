// Waiting notification entries in age order, with their header flags
module jcp_ntf_wait_queue (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       load,
  input  logic       push,
  input  logic       push_header,
  input  logic [4:0] push_index,
  input  logic       pop,
  output logic       head_valid,
  output logic       head_header,
  output logic [4:0] head_index
);

  localparam int DEPTH = 32;

  // No more than 31 entries can wait, because one of 32 busy entries is always
  // in the source or in stage 2 or 3. So equal pointers always mean empty.
  logic [4:0] write_pointer;
  logic [4:0] read_pointer;
  logic       slot_header [DEPTH];
  logic [4:0] slot_index  [DEPTH];

  // pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 5'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 5'd1;
      end
    end
  end

  // The free slot at the write pointer is loaded for every stage-3 entry, and
  // only the pointer waits for push, which depends on the late feedback.
  always_ff @(posedge clk) begin
    if (load) begin
      slot_header[write_pointer] <= push_header;
      slot_index[write_pointer] <= push_index;
    end
  end

  assign head_valid = write_pointer != read_pointer;
  assign head_header = slot_header[read_pointer];
  assign head_index = slot_index[read_pointer];

endmodule
