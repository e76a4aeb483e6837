// Core side of the register ring. When the synchronized request toggle differs from
// the acknowledge toggle, the request held by the ring side is taken and carried out
// on one partition's register bus or in the top registers. The answer is stored with
// its done flag, and the acknowledge toggle is then set equal to the request toggle.
module jcp_ring_core (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         request_toggle,
  input  logic         request_write,
  input  logic [2:0]   request_unit,
  input  logic [9:0]   request_addr,
  input  logic [31:0]  request_wdata,
  output logic         answer_toggle,
  output logic         answer_done,
  output logic [31:0]  answer_rdata,
  output logic [3:0]   bus_valid,
  output logic         bus_write,
  output logic [9:0]   bus_addr,
  output logic [31:0]  bus_wdata,
  input  logic [3:0]   bus_rvalid,
  input  logic [127:0] bus_rdata,
  output logic         reg_valid,
  input  logic [31:0]  reg_rdata
);

  logic request_synced;

  jcp_sync u_request_sync (
    .clk(clk),
    .data_in(request_toggle),
    .data_out(request_synced)
  );

  logic active;
  logic take;
  logic no_unit;
  logic answer;

  // The request registers of the ring side are stable once the new toggle is seen.
  assign take = !active && (request_synced != answer_toggle);
  assign no_unit = (request_unit > 3'd4);
  assign answer = active && ((bus_rvalid != 4'b0000) || reg_valid);

  // In reset the acknowledge toggle follows the request toggle, so that a request seen
  // now is answered as not done and never carried out after the reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      bus_valid <= '0;
      reg_valid <= 1'b0;
      answer_toggle <= request_synced;
      answer_done <= 1'b0;
    end else begin
      active <= (take && !no_unit) || (active && !answer);
      bus_valid <= (take && (request_unit < 3'd4)) ? (4'b0001 << request_unit[1:0]) : 4'b0000;
      reg_valid <= take && (request_unit == 3'd4);
      if (answer || (take && no_unit)) begin
        answer_toggle <= request_synced;
        answer_done <= answer;
      end
    end
  end

  // request
  logic clk_request;

  jcp_clock_gate u_request_gate (
    .clk(clk),
    .enable(take),
    .test_en(scan_en),
    .clk_gated(clk_request)
  );

  always_ff @(posedge clk_request) begin
    bus_write <= request_write;
    bus_addr <= request_addr;
    bus_wdata <= request_wdata;
  end

  // read data of whichever unit answered
  logic [31:0] read_data;

  always_comb begin
    read_data = reg_valid ? reg_rdata : 32'd0;
    for (int unit = 0; unit < 4; unit++) begin
      read_data = read_data | (bus_rdata[32*unit +: 32] & {32{bus_rvalid[unit]}});
    end
  end

  logic clk_answer;

  jcp_clock_gate u_answer_gate (
    .clk(clk),
    .enable(answer),
    .test_en(scan_en),
    .clk_gated(clk_answer)
  );

  always_ff @(posedge clk_answer) begin
    answer_rdata <= read_data;
  end

endmodule
