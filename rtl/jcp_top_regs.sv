// Top registers, unit 4 of the register ring
module jcp_top_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [9:0]  access_addr,
  input  logic [31:0] access_wdata,
  output logic [31:0] access_rdata,
  input  logic        frame_granted,
  input  logic        frame_held,
  output logic [31:0] holdoff_interval
);

  localparam logic [31:0] IDENTITY = 32'h4A43_5054;

  logic [31:0] frames_granted;
  logic [31:0] frames_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holdoff_interval <= 32'd10600;
      frames_granted <= '0;
      frames_held <= '0;
    end else begin
      if (access_valid && access_write && (access_addr == 10'h001)) begin
        holdoff_interval <= access_wdata;
      end
      if (frame_granted) begin
        frames_granted <= frames_granted + 32'd1;
      end
      if (frame_held) begin
        frames_held <= frames_held + 32'd1;
      end
    end
  end

  always_comb begin
    case (access_addr)
      10'h000: access_rdata = IDENTITY;
      10'h001: access_rdata = holdoff_interval;
      10'h002: access_rdata = frames_granted;
      10'h003: access_rdata = frames_held;
      default: access_rdata = '0;
    endcase
  end

endmodule
