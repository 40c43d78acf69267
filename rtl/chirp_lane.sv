// Lane partition

module chirp_lane #(
  parameter int LANES = 1
) (
  input  logic                                   clk_core,
  input  logic                                   rst_core_n,
  input  logic                                   rx_clk,
  input  logic                                   rst_rx_n,
  input  logic [63:0]                            rx_data,
  input  logic                                   rx_valid,
  output logic [63:0]                            mrg_data,
  output logic                                   mrg_valid,
  input  logic                                   mrg_ready,
  output logic                                   mrg_last,
  output logic [15:0]                            mrg_chirp,
  output logic                                   mrg_rebuilt,
  input  logic [3:0]                             mrg_space,
  output logic                                   frm_start_out,
  output logic [15:0]                            frm_number_out,
  output logic                                   frm_pending_out,
  input  logic                                   frm_start_in,
  input  logic [15:0]                            frm_number_in,
  output logic                                   ann_valid_out,
  output logic [15:0]                            ann_chirp_out,
  output logic [15:0]                            ann_frame_out,
  input  logic                                   ann_valid_in,
  input  logic [15:0]                            ann_chirp_in,
  input  logic [15:0]                            ann_frame_in,
  input  logic                                   ctl_enable,
  input  logic [15:0]                            ctl_chirps_per_frame,
  input  logic [15:0]                            ctl_chirp_interval,
  input  logic [15:0]                            ctl_timeout,
  output logic [15:0]                            cnt_crc_errors,
  output logic [15:0]                            cnt_header_corrected,
  output logic [15:0]                            cnt_header_uncorrectable,
  output logic [15:0]                            cnt_missing,
  output logic [15:0]                            cnt_rebuilt,
  output logic [15:0]                            cnt_dropped,
  input  logic                                   scan_en,
  input  logic                                   test_mode,
  input  logic [chirp_pkg::SCAN_LANE_CHAINS-1:0] scan_in,
  output logic [chirp_pkg::SCAN_LANE_CHAINS-1:0] scan_out
);

  import chirp_pkg::*;

  logic rx_reset_n;
  logic core_reset_n;
  logic core_reset_rx_n;
  logic rx_reset_core_n;

  logic        entry_valid;
  logic [2:0]  entry_kind;
  logic [63:0] entry_data;
  logic        read_ready;
  logic        read_valid;
  logic [2:0]  read_kind;
  logic [63:0] read_data;

  logic        merge_ready;
  logic [3:0]  merge_space;
  logic        relay_start;
  logic [15:0] relay_number;
  logic        announce_valid;
  logic [15:0] announce_chirp;
  logic [15:0] announce_frame;
  logic        control_enable;
  logic [15:0] control_chirps;
  logic [15:0] control_interval;
  logic [15:0] control_timeout;

  logic [3:0]       slot_enable;
  logic [3:0]       slot_write;
  logic [3:0][7:0]  slot_address;
  logic [3:0][63:0] slot_write_data;
  logic [3:0][63:0] slot_read_data;

  logic                predict_valid;
  logic [32*LANES-1:0] predict_prev;
  logic [32*LANES-1:0] predict_prev2;
  logic [32*LANES-1:0] predict_next;
  logic                predict_prev_ok;
  logic                predict_phase_ok;
  logic                predict_next_ok;
  logic                predicted_valid;
  logic [32*LANES-1:0] predicted_sample;

  logic        push_valid;
  logic [63:0] push_data;
  logic        push_last;
  logic [15:0] push_chirp;
  logic        push_rebuilt;
  logic        push_ready;
  logic        sending;

  logic        count_crc_error;
  logic        count_header_corrected;
  logic        count_header_uncorrectable;
  logic [3:0]  count_missing;
  logic        count_rebuilt;
  logic        count_dropped;

  // Synchronize each reset into each clock that it reaches
  reset_sync u_reset_rx (
    .clk(rx_clk),
    .reset_in_n(rst_rx_n),
    .test_mode(test_mode),
    .reset_out_n(rx_reset_n)
  );

  reset_sync u_reset_core (
    .clk(clk_core),
    .reset_in_n(rst_core_n),
    .test_mode(test_mode),
    .reset_out_n(core_reset_n)
  );

  // Assert the other domain's reset through flops too, since the logic
  // that takes it keeps running
  reset_sync #(
    .SYNCHRONOUS_ASSERT(1'b1)
  ) u_reset_core_rx (
    .clk(rx_clk),
    .reset_in_n(rst_core_n),
    .test_mode(test_mode),
    .reset_out_n(core_reset_rx_n)
  );

  reset_sync #(
    .SYNCHRONOUS_ASSERT(1'b1)
  ) u_reset_rx_core (
    .clk(clk_core),
    .reset_in_n(rst_rx_n),
    .test_mode(test_mode),
    .reset_out_n(rx_reset_core_n)
  );

  // Receive the link
  csi_rx u_csi_rx (
    .clk(rx_clk),
    .reset_n(rx_reset_n),
    .rx_data(rx_data),
    .rx_valid(rx_valid),
    .entry_valid(entry_valid),
    .entry_kind(entry_kind),
    .entry_data(entry_data)
  );

  // Cross into clk_core
  rx_fifo u_rx_fifo (
    .rx_clk(rx_clk),
    .rx_reset_n(rx_reset_n),
    .core_reset_rx_n(core_reset_rx_n),
    .write_valid(entry_valid),
    .write_kind(entry_kind),
    .write_data(entry_data),
    .clk_core(clk_core),
    .core_reset_n(core_reset_n),
    .rx_reset_core_n(rx_reset_core_n),
    .read_ready(read_ready),
    .read_valid(read_valid),
    .read_kind(read_kind),
    .read_data(read_data)
  );

  // Register the partition inputs
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      merge_ready <= 1'b0;
      merge_space <= 4'd0;
      relay_start <= 1'b0;
      announce_valid <= 1'b0;
      control_enable <= 1'b1;
      control_chirps <= DEFAULT_CHIRPS_PER_FRAME;
      control_interval <= DEFAULT_CHIRP_INTERVAL;
      control_timeout <= DEFAULT_TIMEOUT;
    end else begin
      merge_ready <= mrg_ready;
      merge_space <= mrg_space;
      relay_start <= frm_start_in;
      announce_valid <= ann_valid_in;
      control_enable <= ctl_enable;
      control_chirps <= ctl_chirps_per_frame;
      control_interval <= ctl_chirp_interval;
      control_timeout <= ctl_timeout;
    end
    relay_number <= frm_number_in;
    announce_chirp <= ann_chirp_in;
    announce_frame <= ann_frame_in;
  end

  // Track chirps and drive the slots
  chirp_tracker #(
    .LANES(LANES)
  ) u_tracker (
    .clk(clk_core),
    .reset_n(core_reset_n),
    .rx_reset_n(rx_reset_core_n),
    .read_ready(read_ready),
    .read_valid(read_valid),
    .read_kind(read_kind),
    .read_data(read_data),
    .merge_ready(merge_ready),
    .merge_space(merge_space),
    .relay_start(relay_start),
    .relay_number(relay_number),
    .announce_in_valid(announce_valid),
    .announce_in_chirp(announce_chirp),
    .announce_in_frame(announce_frame),
    .control_enable(control_enable),
    .control_chirps(control_chirps),
    .control_interval(control_interval),
    .control_timeout(control_timeout),
    .frame_start_out(frm_start_out),
    .frame_number_out(frm_number_out),
    .frame_pending_out(frm_pending_out),
    .announce_out_valid(ann_valid_out),
    .announce_out_chirp(ann_chirp_out),
    .announce_out_frame(ann_frame_out),
    .slot_enable(slot_enable),
    .slot_write(slot_write),
    .slot_address(slot_address),
    .slot_write_data(slot_write_data),
    .slot_read_data(slot_read_data),
    .predict_valid(predict_valid),
    .predict_prev(predict_prev),
    .predict_prev2(predict_prev2),
    .predict_next(predict_next),
    .predict_prev_ok(predict_prev_ok),
    .predict_phase_ok(predict_phase_ok),
    .predict_next_ok(predict_next_ok),
    .predicted_valid(predicted_valid),
    .predicted_sample(predicted_sample),
    .push_valid(push_valid),
    .push_data(push_data),
    .push_last(push_last),
    .push_chirp(push_chirp),
    .push_rebuilt(push_rebuilt),
    .push_ready(push_ready),
    .sending(sending),
    .count_crc_error(count_crc_error),
    .count_header_corrected(count_header_corrected),
    .count_header_uncorrectable(count_header_uncorrectable),
    .count_missing(count_missing),
    .count_rebuilt(count_rebuilt),
    .count_dropped(count_dropped)
  );

  // Hold one chirp in each slot RAM
  for (genvar i = 0; i < 4; i++) begin : slot_ram
    sram_256x64 u_slot_ram (
      .clk(clk_core),
      .enable(slot_enable[i]),
      .write(slot_write[i]),
      .address(slot_address[i]),
      .write_data(slot_write_data[i]),
      .read_data(slot_read_data[i])
    );
  end

  // Rebuild samples
  predictor #(
    .LANES(LANES)
  ) u_predictor (
    .clk(clk_core),
    .reset_n(core_reset_n),
    .in_valid(predict_valid),
    .in_prev(predict_prev),
    .in_prev2(predict_prev2),
    .in_next(predict_next),
    .in_prev_ok(predict_prev_ok),
    .in_phase_ok(predict_phase_ok),
    .in_next_ok(predict_next_ok),
    .out_valid(predicted_valid),
    .out_sample(predicted_sample)
  );

  // Drive the partition link from flops
  lane_out u_lane_out (
    .clk(clk_core),
    .reset_n(core_reset_n),
    .in_valid(push_valid),
    .in_data(push_data),
    .in_last(push_last),
    .in_chirp(push_chirp),
    .in_rebuilt(push_rebuilt),
    .in_ready(push_ready),
    .out_valid(mrg_valid),
    .out_data(mrg_data),
    .out_last(mrg_last),
    .out_chirp(mrg_chirp),
    .out_rebuilt(mrg_rebuilt),
    .out_ready(mrg_ready)
  );

  // Count errors and concealment
  lane_counters u_counters (
    .clk(clk_core),
    .reset_n(core_reset_n),
    .count_crc_error(count_crc_error),
    .count_header_corrected(count_header_corrected),
    .count_header_uncorrectable(count_header_uncorrectable),
    .count_missing(count_missing),
    .count_rebuilt(count_rebuilt),
    .count_dropped(count_dropped),
    .crc_errors(cnt_crc_errors),
    .header_corrected(cnt_header_corrected),
    .header_uncorrectable(cnt_header_uncorrectable),
    .missing(cnt_missing),
    .rebuilt(cnt_rebuilt),
    .dropped(cnt_dropped)
  );

  // Tie the scan outputs until scan insertion
  assign scan_out = '0;

  // Check that a started chirp is never stalled
  always @(posedge clk_core) begin
    if (core_reset_n) begin
      assert (!(mrg_valid && !mrg_ready));
      assert (!(sending && !merge_ready));
    end
  end

endmodule
