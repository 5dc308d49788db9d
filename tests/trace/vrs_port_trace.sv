// Port trace of the top

module vrs_port_trace (
  input logic        core_clk,
  input logic        core_rst_n,
  input logic        rx_clk0,
  input logic        rx_clk1,
  input logic        rx_clk2,
  input logic        rx_clk3,
  input logic        rx_rst_n0,
  input logic        rx_rst_n1,
  input logic        rx_rst_n2,
  input logic        rx_rst_n3,
  input logic [39:0] rx_data0,
  input logic [39:0] rx_data1,
  input logic [39:0] rx_data2,
  input logic [39:0] rx_data3,
  input logic [63:0] vox_data,
  input logic        vox_valid,
  input logic        vox_ready,
  input logic        reg_req,
  input logic        reg_write,
  input logic [7:0]  reg_addr,
  input logic [31:0] reg_wdata,
  input logic        reg_ack,
  input logic [31:0] reg_rdata,
  input logic [31:0] stage_pos,
  input logic        sweep_pulse,
  input logic        scan_clk,
  input logic        test_mode,
  input logic        scan_en,
  input logic [7:0]  scan_in,
  input logic [7:0]  scan_out
);

  integer file = 0;
  string  path;
  longint core_edges = 0;
  longint scan_edges = 0;
  longint lane_edges[4] = '{default: 0};

  // Open the trace named by the plusarg
  initial begin
    if ($value$plusargs("port_trace=%s", path)) begin
      file = $fopen(path, "w");
      if (file == 0)
        $fatal(1, "port trace: cannot open %s", path);
      $display("port trace: writing %s", path);
    end
  end

  // Every line is written with $fstrobe, at the end of the edge's time step, so that the values do not depend on
  // the order in which the simulator runs the design's and the bench's processes at that edge.
  always @(posedge core_clk) begin
    core_edges++;
    if (file != 0)
      $fstrobe(file, "core %0d %0d rst %b vox %b %h %b reg %b %b %h %h %b %h stage %h %b test %b %b %h %h",
               core_edges, longint'($realtime * 1000.0), core_rst_n, vox_valid, vox_data, vox_ready,
               reg_req, reg_write, reg_addr, reg_wdata, reg_ack, reg_rdata, stage_pos, sweep_pulse,
               test_mode, scan_en, scan_in, scan_out);
  end

  // Every domain runs on scan_clk in capture mode, and the lane words follow it
  always @(posedge scan_clk) begin
    scan_edges++;
    if (file != 0)
      $fstrobe(file, "scan %0d %0d rst %b %b%b%b%b vox %b %h %b reg %b %b %h %h %b %h stage %h %b test %b %b %h %h lanes %h %h %h %h",
               scan_edges, longint'($realtime * 1000.0), core_rst_n, rx_rst_n0, rx_rst_n1, rx_rst_n2, rx_rst_n3,
               vox_valid, vox_data, vox_ready, reg_req, reg_write, reg_addr, reg_wdata, reg_ack, reg_rdata,
               stage_pos, sweep_pulse, test_mode, scan_en, scan_in, scan_out, rx_data0, rx_data1, rx_data2, rx_data3);
  end

  // Lane words on their own clocks
  always @(posedge rx_clk0) begin
    lane_edges[0]++;
    if (file != 0)
      $fstrobe(file, "lane0 %0d %0d %b %h", lane_edges[0], longint'($realtime * 1000.0), rx_rst_n0, rx_data0);
  end

  always @(posedge rx_clk1) begin
    lane_edges[1]++;
    if (file != 0)
      $fstrobe(file, "lane1 %0d %0d %b %h", lane_edges[1], longint'($realtime * 1000.0), rx_rst_n1, rx_data1);
  end

  always @(posedge rx_clk2) begin
    lane_edges[2]++;
    if (file != 0)
      $fstrobe(file, "lane2 %0d %0d %b %h", lane_edges[2], longint'($realtime * 1000.0), rx_rst_n2, rx_data2);
  end

  always @(posedge rx_clk3) begin
    lane_edges[3]++;
    if (file != 0)
      $fstrobe(file, "lane3 %0d %0d %b %h", lane_edges[3], longint'($realtime * 1000.0), rx_rst_n3, rx_data3);
  end

  final begin
    if (file != 0)
      $fclose(file);
  end

endmodule

bind lualaba_vrs vrs_port_trace u_port_trace (.*);
