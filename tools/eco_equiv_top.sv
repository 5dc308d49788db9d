// Top with no write to PHASE_OFFSET

module vrs_no_offset_write (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        rx_clk0,
  input  logic        rx_clk1,
  input  logic        rx_clk2,
  input  logic        rx_clk3,
  input  logic        rx_rst_n0,
  input  logic        rx_rst_n1,
  input  logic        rx_rst_n2,
  input  logic        rx_rst_n3,
  input  logic [39:0] rx_data0,
  input  logic [39:0] rx_data1,
  input  logic [39:0] rx_data2,
  input  logic [39:0] rx_data3,
  output logic [63:0] vox_data,
  output logic        vox_valid,
  input  logic        vox_ready,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic [31:0] stage_pos,
  input  logic        sweep_pulse,
  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic write_allowed;

  // Turn a write to 0x74 into a read of it. Release 1.1 answers both alike, with 0 on reg_rdata in the
  // acknowledge cycle, so this changes nothing there and leaves the patched top's offset at its reset value.
  assign write_allowed = reg_write && (reg_addr != 8'h74);

  lualaba_vrs u_top (
    .reg_write (write_allowed),
    .*
  );

endmodule
