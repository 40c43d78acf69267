// Partition scan shift bench

`timescale 1ns/1ps

module lane_shift_tb #(
  parameter int CHAINS = 24,
  parameter int CYCLES = 700
);

  // One tester clock at 100 MHz for every clock port
  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [CYCLES];

  // Shift mode, resets released, functional inputs low
  chirp_lane dut (
    .clk_core(clock),
    .rst_core_n(1'b1),
    .rx_clk(clock),
    .rst_rx_n(1'b1),
    .rx_data(64'd0),
    .rx_valid(1'b0),
    .mrg_data(),
    .mrg_valid(),
    .mrg_ready(1'b0),
    .mrg_last(),
    .mrg_chirp(),
    .mrg_rebuilt(),
    .mrg_space(4'd0),
    .frm_start_out(),
    .frm_number_out(),
    .frm_pending_out(),
    .frm_start_in(1'b0),
    .frm_number_in(16'd0),
    .ann_valid_out(),
    .ann_chirp_out(),
    .ann_frame_out(),
    .ann_valid_in(1'b0),
    .ann_chirp_in(16'd0),
    .ann_frame_in(16'd0),
    .ctl_enable(1'b0),
    .ctl_chirps_per_frame(16'd0),
    .ctl_chirp_interval(16'd0),
    .ctl_timeout(16'd0),
    .cnt_crc_errors(),
    .cnt_header_corrected(),
    .cnt_header_uncorrectable(),
    .cnt_missing(),
    .cnt_rebuilt(),
    .cnt_dropped(),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #5 clock = ~clock;

  `include "shift.svh"

endmodule
