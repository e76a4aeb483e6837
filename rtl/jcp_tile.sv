// Jerboa-CP tile, four partitions in a column with the strip logic on their east side
module jcp_tile (
  input  logic          clk_core,
  input  logic          clk_ring,
  input  logic          rst_core_n,
  input  logic          rst_ring_n,
  input  logic [3:0]    desc_in_valid,
  input  logic [383:0]  desc_in_data,
  input  logic [3:0]    hdr_in_valid,
  input  logic [3:0]    hdr_in_first,
  input  logic [1023:0] hdr_in_data,
  output logic [3:0]    desc_out_valid,
  output logic [383:0]  desc_out_data,
  output logic [31:0]   desc_out_mark,
  output logic          ntf_valid,
  output logic          ntf_last,
  output logic [255:0]  ntf_data,
  input  logic          ntf_ready,
  input  logic          ring_in_valid,
  input  logic [7:0]    ring_in_data,
  output logic          ring_out_valid,
  output logic [7:0]    ring_out_data,
  input  logic          scan_en,
  input  logic [8:0]    scan_in,
  output logic [8:0]    scan_out
);

  // reset port registers and south-end stage
  logic core_rst_port_n;
  logic core_rst_n;
  logic ring_rst_port_n;
  logic ring_rst_n;

  always_ff @(posedge clk_core) begin
    core_rst_port_n <= rst_core_n;
    core_rst_n <= core_rst_port_n;
  end

  always_ff @(posedge clk_ring) begin
    ring_rst_port_n <= rst_ring_n;
    ring_rst_n <= ring_rst_port_n;
  end

  // partitions, north to south
  logic [3:0]        partition_rst_n;
  logic [3:0]        cn_req;
  logic [35:0]       cn_source;
  logic [3:0]        cn_grant;
  logic [3:0]        cn_drop;
  logic [3:0]        cn_valid;
  logic [3:0]        cn_last;
  logic [3:0][255:0] cn_data;
  logic [3:0]        cfg_valid;
  logic [3:0]        cfg_write;
  logic [3:0][9:0]   cfg_addr;
  logic [3:0][31:0]  cfg_wdata;
  logic [3:0]        cfg_rvalid;
  logic [3:0][31:0]  cfg_rdata;
  logic [4:0][7:0]   scan_chain;

  assign scan_chain[0] = scan_in[7:0];
  assign scan_out[7:0] = scan_chain[4];
  assign scan_out[8] = 1'b0;

  jcp_partition u_part0 (
    .clk_core(clk_core),
    .rst_core_n(partition_rst_n[0]),
    .desc_in_valid(desc_in_valid[0]),
    .desc_in_data(desc_in_data[95:0]),
    .hdr_in_valid(hdr_in_valid[0]),
    .hdr_in_first(hdr_in_first[0]),
    .hdr_in_data(hdr_in_data[255:0]),
    .desc_out_valid(desc_out_valid[0]),
    .desc_out_data(desc_out_data[95:0]),
    .desc_out_mark(desc_out_mark[7:0]),
    .cn_req(cn_req[0]),
    .cn_source(cn_source[8:0]),
    .cn_grant(cn_grant[0]),
    .cn_drop(cn_drop[0]),
    .cn_valid(cn_valid[0]),
    .cn_last(cn_last[0]),
    .cn_data(cn_data[0]),
    .cfg_valid(cfg_valid[0]),
    .cfg_write(cfg_write[0]),
    .cfg_addr(cfg_addr[0]),
    .cfg_wdata(cfg_wdata[0]),
    .cfg_rvalid(cfg_rvalid[0]),
    .cfg_rdata(cfg_rdata[0]),
    .scan_en(scan_en),
    .scan_in(scan_chain[0]),
    .scan_out(scan_chain[1])
  );

  jcp_partition u_part1 (
    .clk_core(clk_core),
    .rst_core_n(partition_rst_n[1]),
    .desc_in_valid(desc_in_valid[1]),
    .desc_in_data(desc_in_data[191:96]),
    .hdr_in_valid(hdr_in_valid[1]),
    .hdr_in_first(hdr_in_first[1]),
    .hdr_in_data(hdr_in_data[511:256]),
    .desc_out_valid(desc_out_valid[1]),
    .desc_out_data(desc_out_data[191:96]),
    .desc_out_mark(desc_out_mark[15:8]),
    .cn_req(cn_req[1]),
    .cn_source(cn_source[17:9]),
    .cn_grant(cn_grant[1]),
    .cn_drop(cn_drop[1]),
    .cn_valid(cn_valid[1]),
    .cn_last(cn_last[1]),
    .cn_data(cn_data[1]),
    .cfg_valid(cfg_valid[1]),
    .cfg_write(cfg_write[1]),
    .cfg_addr(cfg_addr[1]),
    .cfg_wdata(cfg_wdata[1]),
    .cfg_rvalid(cfg_rvalid[1]),
    .cfg_rdata(cfg_rdata[1]),
    .scan_en(scan_en),
    .scan_in(scan_chain[1]),
    .scan_out(scan_chain[2])
  );

  jcp_partition u_part2 (
    .clk_core(clk_core),
    .rst_core_n(partition_rst_n[2]),
    .desc_in_valid(desc_in_valid[2]),
    .desc_in_data(desc_in_data[287:192]),
    .hdr_in_valid(hdr_in_valid[2]),
    .hdr_in_first(hdr_in_first[2]),
    .hdr_in_data(hdr_in_data[767:512]),
    .desc_out_valid(desc_out_valid[2]),
    .desc_out_data(desc_out_data[287:192]),
    .desc_out_mark(desc_out_mark[23:16]),
    .cn_req(cn_req[2]),
    .cn_source(cn_source[26:18]),
    .cn_grant(cn_grant[2]),
    .cn_drop(cn_drop[2]),
    .cn_valid(cn_valid[2]),
    .cn_last(cn_last[2]),
    .cn_data(cn_data[2]),
    .cfg_valid(cfg_valid[2]),
    .cfg_write(cfg_write[2]),
    .cfg_addr(cfg_addr[2]),
    .cfg_wdata(cfg_wdata[2]),
    .cfg_rvalid(cfg_rvalid[2]),
    .cfg_rdata(cfg_rdata[2]),
    .scan_en(scan_en),
    .scan_in(scan_chain[2]),
    .scan_out(scan_chain[3])
  );

  jcp_partition u_part3 (
    .clk_core(clk_core),
    .rst_core_n(partition_rst_n[3]),
    .desc_in_valid(desc_in_valid[3]),
    .desc_in_data(desc_in_data[383:288]),
    .hdr_in_valid(hdr_in_valid[3]),
    .hdr_in_first(hdr_in_first[3]),
    .hdr_in_data(hdr_in_data[1023:768]),
    .desc_out_valid(desc_out_valid[3]),
    .desc_out_data(desc_out_data[383:288]),
    .desc_out_mark(desc_out_mark[31:24]),
    .cn_req(cn_req[3]),
    .cn_source(cn_source[35:27]),
    .cn_grant(cn_grant[3]),
    .cn_drop(cn_drop[3]),
    .cn_valid(cn_valid[3]),
    .cn_last(cn_last[3]),
    .cn_data(cn_data[3]),
    .cfg_valid(cfg_valid[3]),
    .cfg_write(cfg_write[3]),
    .cfg_addr(cfg_addr[3]),
    .cfg_wdata(cfg_wdata[3]),
    .cfg_rvalid(cfg_rvalid[3]),
    .cfg_rdata(cfg_rdata[3]),
    .scan_en(scan_en),
    .scan_in(scan_chain[3]),
    .scan_out(scan_chain[4])
  );

  // bands: reset stage, register bus and frame chain beside each partition
  logic [3:0]        bus_valid;
  logic              bus_write;
  logic [9:0]        bus_addr;
  logic [31:0]       bus_wdata;
  logic [3:0]        bus_rvalid;
  logic [127:0]      bus_rdata;
  logic [3:0]        chain_valid;
  logic [3:0]        chain_last;
  logic [3:0][255:0] chain_data;

  jcp_band #(
    .PARTITION(2'd0)
  ) u_band0 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .partition_rst_n(partition_rst_n[0]),
    .bus_valid(bus_valid[0]),
    .bus_write(bus_write),
    .bus_addr(bus_addr),
    .bus_wdata(bus_wdata),
    .bus_rvalid(bus_rvalid[0]),
    .bus_rdata(bus_rdata[31:0]),
    .cfg_valid(cfg_valid[0]),
    .cfg_write(cfg_write[0]),
    .cfg_addr(cfg_addr[0]),
    .cfg_wdata(cfg_wdata[0]),
    .cfg_rvalid(cfg_rvalid[0]),
    .cfg_rdata(cfg_rdata[0]),
    .cn_valid(cn_valid[0]),
    .cn_last(cn_last[0]),
    .cn_data(cn_data[0]),
    .chain_in_valid(1'b0),
    .chain_in_last(1'b0),
    .chain_in_data(256'd0),
    .chain_out_valid(chain_valid[0]),
    .chain_out_last(chain_last[0]),
    .chain_out_data(chain_data[0])
  );

  jcp_band #(
    .PARTITION(2'd1)
  ) u_band1 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .partition_rst_n(partition_rst_n[1]),
    .bus_valid(bus_valid[1]),
    .bus_write(bus_write),
    .bus_addr(bus_addr),
    .bus_wdata(bus_wdata),
    .bus_rvalid(bus_rvalid[1]),
    .bus_rdata(bus_rdata[63:32]),
    .cfg_valid(cfg_valid[1]),
    .cfg_write(cfg_write[1]),
    .cfg_addr(cfg_addr[1]),
    .cfg_wdata(cfg_wdata[1]),
    .cfg_rvalid(cfg_rvalid[1]),
    .cfg_rdata(cfg_rdata[1]),
    .cn_valid(cn_valid[1]),
    .cn_last(cn_last[1]),
    .cn_data(cn_data[1]),
    .chain_in_valid(chain_valid[0]),
    .chain_in_last(chain_last[0]),
    .chain_in_data(chain_data[0]),
    .chain_out_valid(chain_valid[1]),
    .chain_out_last(chain_last[1]),
    .chain_out_data(chain_data[1])
  );

  jcp_band #(
    .PARTITION(2'd2)
  ) u_band2 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .partition_rst_n(partition_rst_n[2]),
    .bus_valid(bus_valid[2]),
    .bus_write(bus_write),
    .bus_addr(bus_addr),
    .bus_wdata(bus_wdata),
    .bus_rvalid(bus_rvalid[2]),
    .bus_rdata(bus_rdata[95:64]),
    .cfg_valid(cfg_valid[2]),
    .cfg_write(cfg_write[2]),
    .cfg_addr(cfg_addr[2]),
    .cfg_wdata(cfg_wdata[2]),
    .cfg_rvalid(cfg_rvalid[2]),
    .cfg_rdata(cfg_rdata[2]),
    .cn_valid(cn_valid[2]),
    .cn_last(cn_last[2]),
    .cn_data(cn_data[2]),
    .chain_in_valid(chain_valid[1]),
    .chain_in_last(chain_last[1]),
    .chain_in_data(chain_data[1]),
    .chain_out_valid(chain_valid[2]),
    .chain_out_last(chain_last[2]),
    .chain_out_data(chain_data[2])
  );

  jcp_band #(
    .PARTITION(2'd3)
  ) u_band3 (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .partition_rst_n(partition_rst_n[3]),
    .bus_valid(bus_valid[3]),
    .bus_write(bus_write),
    .bus_addr(bus_addr),
    .bus_wdata(bus_wdata),
    .bus_rvalid(bus_rvalid[3]),
    .bus_rdata(bus_rdata[127:96]),
    .cfg_valid(cfg_valid[3]),
    .cfg_write(cfg_write[3]),
    .cfg_addr(cfg_addr[3]),
    .cfg_wdata(cfg_wdata[3]),
    .cfg_rvalid(cfg_rvalid[3]),
    .cfg_rdata(cfg_rdata[3]),
    .cn_valid(cn_valid[3]),
    .cn_last(cn_last[3]),
    .cn_data(cn_data[3]),
    .chain_in_valid(chain_valid[2]),
    .chain_in_last(chain_last[2]),
    .chain_in_data(chain_data[2]),
    .chain_out_valid(chain_valid[3]),
    .chain_out_last(chain_last[3]),
    .chain_out_data(chain_data[3])
  );

  // notification builder and frame FIFO
  logic [31:0] holdoff_interval;
  logic        beat_moved;
  logic        frame_granted;

  jcp_ntf_builder u_builder (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .cn_req(cn_req),
    .cn_source(cn_source),
    .cn_grant(cn_grant),
    .cn_drop(cn_drop),
    .frame_granted(frame_granted),
    .holdoff_interval(holdoff_interval),
    .beat_moved(beat_moved)
  );

  jcp_frame_fifo u_fifo (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .chain_valid(chain_valid[3]),
    .chain_last(chain_last[3]),
    .chain_data(chain_data[3]),
    .ntf_valid(ntf_valid),
    .ntf_last(ntf_last),
    .ntf_data(ntf_data),
    .ntf_ready(ntf_ready),
    .beat_moved(beat_moved)
  );

  // register ring node, ring side and core side
  logic        request_toggle;
  logic        request_write;
  logic [2:0]  request_unit;
  logic [9:0]  request_addr;
  logic [31:0] request_wdata;
  logic        answer_toggle;
  logic        answer_done;
  logic [31:0] answer_rdata;
  logic        reg_valid;
  logic [31:0] reg_rdata;

  jcp_ring_node u_ring_node (
    .clk(clk_ring),
    .rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .core_rst_n(core_rst_n),
    .request_toggle(request_toggle),
    .request_write(request_write),
    .request_unit(request_unit),
    .request_addr(request_addr),
    .request_wdata(request_wdata),
    .answer_toggle(answer_toggle),
    .answer_done(answer_done),
    .answer_rdata(answer_rdata)
  );

  jcp_ring_core u_ring_core (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .request_toggle(request_toggle),
    .request_write(request_write),
    .request_unit(request_unit),
    .request_addr(request_addr),
    .request_wdata(request_wdata),
    .answer_toggle(answer_toggle),
    .answer_done(answer_done),
    .answer_rdata(answer_rdata),
    .bus_valid(bus_valid),
    .bus_write(bus_write),
    .bus_addr(bus_addr),
    .bus_wdata(bus_wdata),
    .bus_rvalid(bus_rvalid),
    .bus_rdata(bus_rdata),
    .reg_valid(reg_valid),
    .reg_rdata(reg_rdata)
  );

  jcp_top_regs u_top_regs (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .access_valid(reg_valid),
    .access_write(bus_write),
    .access_addr(bus_addr),
    .access_wdata(bus_wdata),
    .access_rdata(reg_rdata),
    .frame_granted(frame_granted),
    .frame_held(cn_drop != 4'b0000),
    .holdoff_interval(holdoff_interval)
  );

endmodule
