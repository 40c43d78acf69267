// Top scan shift bench

`timescale 1ns/1ps

module top_shift_tb #(
  parameter int CHAINS = 116,
  parameter int CYCLES = 700
);

  // One tester clock at 100 MHz for every clock port
  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [CYCLES];

  // Shift mode, resets released, functional inputs low
  chirp_merger dut (
    .clk_core(clock),
    .rst_core_n(1'b1),
    .rx_clk0(clock),
    .rx_clk1(clock),
    .rx_clk2(clock),
    .rx_clk3(clock),
    .rst_rx_n0(1'b1),
    .rst_rx_n1(1'b1),
    .rst_rx_n2(1'b1),
    .rst_rx_n3(1'b1),
    .rx_data0(64'd0),
    .rx_data1(64'd0),
    .rx_data2(64'd0),
    .rx_data3(64'd0),
    .rx_valid0(1'b0),
    .rx_valid1(1'b0),
    .rx_valid2(1'b0),
    .rx_valid3(1'b0),
    .m_axis_tdata(),
    .m_axis_tvalid(),
    .m_axis_tready(1'b0),
    .m_axis_tlast(),
    .m_axis_tuser(),
    .cfg_clk(clock),
    .rst_cfg_n(1'b1),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr(8'd0),
    .reg_wdata(32'd0),
    .reg_ack(),
    .reg_rdata(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #5 clock = ~clock;

  `include "shift.svh"

endmodule
