// Strip registers beside one partition: reset stage, register bus both ways and chain stage
module jcp_band #(
  parameter logic [1:0] PARTITION = 2'd0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  output logic         partition_rst_n,
  input  logic         bus_valid,
  input  logic         bus_write,
  input  logic [9:0]   bus_addr,
  input  logic [31:0]  bus_wdata,
  output logic         bus_rvalid,
  output logic [31:0]  bus_rdata,
  output logic         cfg_valid,
  output logic         cfg_write,
  output logic [9:0]   cfg_addr,
  output logic [31:0]  cfg_wdata,
  input  logic         cfg_rvalid,
  input  logic [31:0]  cfg_rdata,
  input  logic         cn_valid,
  input  logic         cn_last,
  input  logic [255:0] cn_data,
  input  logic         chain_in_valid,
  input  logic         chain_in_last,
  input  logic [255:0] chain_in_data,
  output logic         chain_out_valid,
  output logic         chain_out_last,
  output logic [255:0] chain_out_data
);

  // reset stage
  always_ff @(posedge clk) begin
    partition_rst_n <= rst_n;
  end

  // register bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
      bus_rvalid <= 1'b0;
    end else begin
      cfg_valid <= bus_valid;
      bus_rvalid <= cfg_rvalid;
    end
  end

  always_ff @(posedge clk) begin
    cfg_write <= bus_write;
    cfg_addr <= bus_addr;
    cfg_wdata <= bus_wdata;
    bus_rdata <= cfg_rdata;
  end

  // frame chain
  jcp_frame_stage #(
    .PARTITION(PARTITION)
  ) u_stage (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cn_valid(cn_valid),
    .cn_last(cn_last),
    .cn_data(cn_data),
    .chain_in_valid(chain_in_valid),
    .chain_in_last(chain_in_last),
    .chain_in_data(chain_in_data),
    .chain_out_valid(chain_out_valid),
    .chain_out_last(chain_out_last),
    .chain_out_data(chain_out_data)
  );

endmodule
