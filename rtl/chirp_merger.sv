// Chirp merger top level

module chirp_merger
  import chirp_pkg::SCAN_LANE_CHAINS;
  import chirp_pkg::SCAN_TOP_CHAINS;
(
  // Core clock and reset
  input  logic                       clk_core,
  input  logic                       rst_core_n,

  // Links from the four transceivers
  input  logic                       rx_clk0,
  input  logic                       rx_clk1,
  input  logic                       rx_clk2,
  input  logic                       rx_clk3,
  input  logic                       rst_rx_n0,
  input  logic                       rst_rx_n1,
  input  logic                       rst_rx_n2,
  input  logic                       rst_rx_n3,
  input  logic [63:0]                rx_data0,
  input  logic [63:0]                rx_data1,
  input  logic [63:0]                rx_data2,
  input  logic [63:0]                rx_data3,
  input  logic                       rx_valid0,
  input  logic                       rx_valid1,
  input  logic                       rx_valid2,
  input  logic                       rx_valid3,

  // Cube stream
  output logic [255:0]               m_axis_tdata,
  output logic                       m_axis_tvalid,
  input  logic                       m_axis_tready,
  output logic                       m_axis_tlast,
  output logic [20:0]                m_axis_tuser,

  // Register port
  input  logic                       cfg_clk,
  input  logic                       rst_cfg_n,
  input  logic                       reg_req,
  input  logic                       reg_write,
  input  logic [7:0]                 reg_addr,
  input  logic [31:0]                reg_wdata,
  output logic                       reg_ack,
  output logic [31:0]                reg_rdata,

  // Test
  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [SCAN_TOP_CHAINS-1:0] scan_in,
  output logic [SCAN_TOP_CHAINS-1:0] scan_out
);

  // Synchronized resets
  logic core_reset_n;
  logic cfg_reset_n;
  logic core_reset_cfg_n;
  logic cfg_reset_core_n;

  // Partition links
  logic [3:0][63:0] mrg_data;
  logic [3:0]       mrg_valid;
  logic [3:0]       mrg_ready;
  logic [3:0]       mrg_last;
  logic [3:0][15:0] mrg_chirp;
  logic [3:0]       mrg_rebuilt;
  logic [3:0][3:0]  mrg_space;

  // Between the two link slices
  logic [3:0][63:0] middle_data;
  logic [3:0]       middle_valid;
  logic [3:0]       middle_ready;
  logic [3:0]       middle_last;
  logic [3:0][15:0] middle_chirp;
  logic [3:0]       middle_rebuilt;

  // Into the bank writers
  logic [3:0][63:0] writer_data;
  logic [3:0]       writer_valid;
  logic [3:0]       writer_last;
  logic [3:0][15:0] writer_chirp;
  logic [3:0]       writer_rebuilt;

  // Bank writer registers and progress
  logic [15:0]           write_enable;
  logic [3:0][7:0]       write_address;
  logic [3:0][63:0]      write_data;
  logic [3:0]            write_first;
  logic [15:0]           write_next;
  logic [3:0][2:0]       done_count;
  logic [3:0][7:0]       done_words;
  logic [3:0][3:0][15:0] tag_chirp;
  logic [3:0][3:0]       tag_rebuilt;

  // Bank ports
  logic [15:0]       bank_enable;
  logic [15:0]       bank_write;
  logic [15:0][7:0]  bank_address;
  logic [15:0][63:0] bank_read_data;

  // Readout beats
  logic         beat_valid;
  logic         beat_ready;
  logic [255:0] beat_data;
  logic         beat_last;
  logic [20:0]  beat_user;

  // Frame Starts
  logic [3:0]       frm_start_out;
  logic [3:0][15:0] frm_number_out;
  logic [3:0]       frm_pending_out;
  logic             frm_start_in;
  logic [15:0]      frm_number_in;

  // Line Start announcements
  logic [3:0]       ann_valid_out;
  logic [3:0][15:0] ann_chirp_out;
  logic [3:0][15:0] ann_frame_out;
  logic             ann_valid_in;
  logic [15:0]      ann_chirp_in;
  logic [15:0]      ann_frame_in;

  // Register port crossing
  logic        request;
  logic        request_write;
  logic [7:0]  request_address;
  logic [31:0] request_data;
  logic        acknowledge;
  logic [31:0] read_data;

  // Configuration and counters
  logic             ctl_enable;
  logic [15:0]      ctl_chirps_per_frame;
  logic             frame_enable;
  logic [15:0]      frame_chirps_per_frame;
  logic [15:0]      ctl_chirp_interval;
  logic [15:0]      ctl_timeout;
  logic [3:0][15:0] cnt_crc_errors;
  logic [3:0][15:0] cnt_header_corrected;
  logic [3:0][15:0] cnt_header_uncorrectable;
  logic [3:0][15:0] cnt_missing;
  logic [3:0][15:0] cnt_rebuilt;
  logic [3:0][15:0] cnt_dropped;

  // Lanes in the middle of a chirp
  logic [3:0] lane_in_chirp;

  // Synchronize each reset into each top domain that uses it
  reset_sync u_core_reset (
    .clk(clk_core),
    .reset_in_n(rst_core_n),
    .test_mode(test_mode),
    .reset_out_n(core_reset_n)
  );

  reset_sync u_cfg_reset (
    .clk(cfg_clk),
    .reset_in_n(rst_cfg_n),
    .test_mode(test_mode),
    .reset_out_n(cfg_reset_n)
  );

  // Assert the other domain's reset through flops too, since the logic
  // that takes it keeps running
  reset_sync #(
    .SYNCHRONOUS_ASSERT(1'b1)
  ) u_core_reset_cfg (
    .clk(cfg_clk),
    .reset_in_n(rst_core_n),
    .test_mode(test_mode),
    .reset_out_n(core_reset_cfg_n)
  );

  reset_sync #(
    .SYNCHRONOUS_ASSERT(1'b1)
  ) u_cfg_reset_core (
    .clk(clk_core),
    .reset_in_n(rst_cfg_n),
    .test_mode(test_mode),
    .reset_out_n(cfg_reset_core_n)
  );

  // Tie the scan outputs low until scan insertion
  assign scan_out = '0;

  // Partitions, lane p taking scan chains from p x SCAN_LANE_CHAINS up.
  // Their scan outputs are joined by scan insertion.

  // Lane partition 0
  chirp_lane u_lane0 (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .rx_clk(rx_clk0),
    .rst_rx_n(rst_rx_n0),
    .rx_data(rx_data0),
    .rx_valid(rx_valid0),
    .mrg_data(mrg_data[0]),
    .mrg_valid(mrg_valid[0]),
    .mrg_ready(mrg_ready[0]),
    .mrg_last(mrg_last[0]),
    .mrg_chirp(mrg_chirp[0]),
    .mrg_rebuilt(mrg_rebuilt[0]),
    .mrg_space(mrg_space[0]),
    .frm_start_out(frm_start_out[0]),
    .frm_number_out(frm_number_out[0]),
    .frm_pending_out(frm_pending_out[0]),
    .frm_start_in(frm_start_in),
    .frm_number_in(frm_number_in),
    .ann_valid_out(ann_valid_out[0]),
    .ann_chirp_out(ann_chirp_out[0]),
    .ann_frame_out(ann_frame_out[0]),
    .ann_valid_in(ann_valid_in),
    .ann_chirp_in(ann_chirp_in),
    .ann_frame_in(ann_frame_in),
    .ctl_enable(frame_enable),
    .ctl_chirps_per_frame(frame_chirps_per_frame),
    .ctl_chirp_interval(ctl_chirp_interval),
    .ctl_timeout(ctl_timeout),
    .cnt_crc_errors(cnt_crc_errors[0]),
    .cnt_header_corrected(cnt_header_corrected[0]),
    .cnt_header_uncorrectable(cnt_header_uncorrectable[0]),
    .cnt_missing(cnt_missing[0]),
    .cnt_rebuilt(cnt_rebuilt[0]),
    .cnt_dropped(cnt_dropped[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[0 * SCAN_LANE_CHAINS +: SCAN_LANE_CHAINS]),
    .scan_out()
  );

  // Lane partition 1
  chirp_lane u_lane1 (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .rx_clk(rx_clk1),
    .rst_rx_n(rst_rx_n1),
    .rx_data(rx_data1),
    .rx_valid(rx_valid1),
    .mrg_data(mrg_data[1]),
    .mrg_valid(mrg_valid[1]),
    .mrg_ready(mrg_ready[1]),
    .mrg_last(mrg_last[1]),
    .mrg_chirp(mrg_chirp[1]),
    .mrg_rebuilt(mrg_rebuilt[1]),
    .mrg_space(mrg_space[1]),
    .frm_start_out(frm_start_out[1]),
    .frm_number_out(frm_number_out[1]),
    .frm_pending_out(frm_pending_out[1]),
    .frm_start_in(frm_start_in),
    .frm_number_in(frm_number_in),
    .ann_valid_out(ann_valid_out[1]),
    .ann_chirp_out(ann_chirp_out[1]),
    .ann_frame_out(ann_frame_out[1]),
    .ann_valid_in(ann_valid_in),
    .ann_chirp_in(ann_chirp_in),
    .ann_frame_in(ann_frame_in),
    .ctl_enable(frame_enable),
    .ctl_chirps_per_frame(frame_chirps_per_frame),
    .ctl_chirp_interval(ctl_chirp_interval),
    .ctl_timeout(ctl_timeout),
    .cnt_crc_errors(cnt_crc_errors[1]),
    .cnt_header_corrected(cnt_header_corrected[1]),
    .cnt_header_uncorrectable(cnt_header_uncorrectable[1]),
    .cnt_missing(cnt_missing[1]),
    .cnt_rebuilt(cnt_rebuilt[1]),
    .cnt_dropped(cnt_dropped[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[1 * SCAN_LANE_CHAINS +: SCAN_LANE_CHAINS]),
    .scan_out()
  );

  // Lane partition 2
  chirp_lane u_lane2 (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .rx_clk(rx_clk2),
    .rst_rx_n(rst_rx_n2),
    .rx_data(rx_data2),
    .rx_valid(rx_valid2),
    .mrg_data(mrg_data[2]),
    .mrg_valid(mrg_valid[2]),
    .mrg_ready(mrg_ready[2]),
    .mrg_last(mrg_last[2]),
    .mrg_chirp(mrg_chirp[2]),
    .mrg_rebuilt(mrg_rebuilt[2]),
    .mrg_space(mrg_space[2]),
    .frm_start_out(frm_start_out[2]),
    .frm_number_out(frm_number_out[2]),
    .frm_pending_out(frm_pending_out[2]),
    .frm_start_in(frm_start_in),
    .frm_number_in(frm_number_in),
    .ann_valid_out(ann_valid_out[2]),
    .ann_chirp_out(ann_chirp_out[2]),
    .ann_frame_out(ann_frame_out[2]),
    .ann_valid_in(ann_valid_in),
    .ann_chirp_in(ann_chirp_in),
    .ann_frame_in(ann_frame_in),
    .ctl_enable(frame_enable),
    .ctl_chirps_per_frame(frame_chirps_per_frame),
    .ctl_chirp_interval(ctl_chirp_interval),
    .ctl_timeout(ctl_timeout),
    .cnt_crc_errors(cnt_crc_errors[2]),
    .cnt_header_corrected(cnt_header_corrected[2]),
    .cnt_header_uncorrectable(cnt_header_uncorrectable[2]),
    .cnt_missing(cnt_missing[2]),
    .cnt_rebuilt(cnt_rebuilt[2]),
    .cnt_dropped(cnt_dropped[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[2 * SCAN_LANE_CHAINS +: SCAN_LANE_CHAINS]),
    .scan_out()
  );

  // Lane partition 3
  chirp_lane u_lane3 (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .rx_clk(rx_clk3),
    .rst_rx_n(rst_rx_n3),
    .rx_data(rx_data3),
    .rx_valid(rx_valid3),
    .mrg_data(mrg_data[3]),
    .mrg_valid(mrg_valid[3]),
    .mrg_ready(mrg_ready[3]),
    .mrg_last(mrg_last[3]),
    .mrg_chirp(mrg_chirp[3]),
    .mrg_rebuilt(mrg_rebuilt[3]),
    .mrg_space(mrg_space[3]),
    .frm_start_out(frm_start_out[3]),
    .frm_number_out(frm_number_out[3]),
    .frm_pending_out(frm_pending_out[3]),
    .frm_start_in(frm_start_in),
    .frm_number_in(frm_number_in),
    .ann_valid_out(ann_valid_out[3]),
    .ann_chirp_out(ann_chirp_out[3]),
    .ann_frame_out(ann_frame_out[3]),
    .ann_valid_in(ann_valid_in),
    .ann_chirp_in(ann_chirp_in),
    .ann_frame_in(ann_frame_in),
    .ctl_enable(frame_enable),
    .ctl_chirps_per_frame(frame_chirps_per_frame),
    .ctl_chirp_interval(ctl_chirp_interval),
    .ctl_timeout(ctl_timeout),
    .cnt_crc_errors(cnt_crc_errors[3]),
    .cnt_header_corrected(cnt_header_corrected[3]),
    .cnt_header_uncorrectable(cnt_header_uncorrectable[3]),
    .cnt_missing(cnt_missing[3]),
    .cnt_rebuilt(cnt_rebuilt[3]),
    .cnt_dropped(cnt_dropped[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3 * SCAN_LANE_CHAINS +: SCAN_LANE_CHAINS]),
    .scan_out()
  );

  // Cube banks, bank 4p + r holding channel 4p + r
  sram_256x64 u_cube_ram0 (
    .clk(clk_core),
    .enable(bank_enable[0]),
    .write(bank_write[0]),
    .address(bank_address[0]),
    .write_data(write_data[0]),
    .read_data(bank_read_data[0])
  );

  sram_256x64 u_cube_ram1 (
    .clk(clk_core),
    .enable(bank_enable[1]),
    .write(bank_write[1]),
    .address(bank_address[1]),
    .write_data(write_data[0]),
    .read_data(bank_read_data[1])
  );

  sram_256x64 u_cube_ram2 (
    .clk(clk_core),
    .enable(bank_enable[2]),
    .write(bank_write[2]),
    .address(bank_address[2]),
    .write_data(write_data[0]),
    .read_data(bank_read_data[2])
  );

  sram_256x64 u_cube_ram3 (
    .clk(clk_core),
    .enable(bank_enable[3]),
    .write(bank_write[3]),
    .address(bank_address[3]),
    .write_data(write_data[0]),
    .read_data(bank_read_data[3])
  );

  sram_256x64 u_cube_ram4 (
    .clk(clk_core),
    .enable(bank_enable[4]),
    .write(bank_write[4]),
    .address(bank_address[4]),
    .write_data(write_data[1]),
    .read_data(bank_read_data[4])
  );

  sram_256x64 u_cube_ram5 (
    .clk(clk_core),
    .enable(bank_enable[5]),
    .write(bank_write[5]),
    .address(bank_address[5]),
    .write_data(write_data[1]),
    .read_data(bank_read_data[5])
  );

  sram_256x64 u_cube_ram6 (
    .clk(clk_core),
    .enable(bank_enable[6]),
    .write(bank_write[6]),
    .address(bank_address[6]),
    .write_data(write_data[1]),
    .read_data(bank_read_data[6])
  );

  sram_256x64 u_cube_ram7 (
    .clk(clk_core),
    .enable(bank_enable[7]),
    .write(bank_write[7]),
    .address(bank_address[7]),
    .write_data(write_data[1]),
    .read_data(bank_read_data[7])
  );

  sram_256x64 u_cube_ram8 (
    .clk(clk_core),
    .enable(bank_enable[8]),
    .write(bank_write[8]),
    .address(bank_address[8]),
    .write_data(write_data[2]),
    .read_data(bank_read_data[8])
  );

  sram_256x64 u_cube_ram9 (
    .clk(clk_core),
    .enable(bank_enable[9]),
    .write(bank_write[9]),
    .address(bank_address[9]),
    .write_data(write_data[2]),
    .read_data(bank_read_data[9])
  );

  sram_256x64 u_cube_ram10 (
    .clk(clk_core),
    .enable(bank_enable[10]),
    .write(bank_write[10]),
    .address(bank_address[10]),
    .write_data(write_data[2]),
    .read_data(bank_read_data[10])
  );

  sram_256x64 u_cube_ram11 (
    .clk(clk_core),
    .enable(bank_enable[11]),
    .write(bank_write[11]),
    .address(bank_address[11]),
    .write_data(write_data[2]),
    .read_data(bank_read_data[11])
  );

  sram_256x64 u_cube_ram12 (
    .clk(clk_core),
    .enable(bank_enable[12]),
    .write(bank_write[12]),
    .address(bank_address[12]),
    .write_data(write_data[3]),
    .read_data(bank_read_data[12])
  );

  sram_256x64 u_cube_ram13 (
    .clk(clk_core),
    .enable(bank_enable[13]),
    .write(bank_write[13]),
    .address(bank_address[13]),
    .write_data(write_data[3]),
    .read_data(bank_read_data[13])
  );

  sram_256x64 u_cube_ram14 (
    .clk(clk_core),
    .enable(bank_enable[14]),
    .write(bank_write[14]),
    .address(bank_address[14]),
    .write_data(write_data[3]),
    .read_data(bank_read_data[14])
  );

  sram_256x64 u_cube_ram15 (
    .clk(clk_core),
    .enable(bank_enable[15]),
    .write(bank_write[15]),
    .address(bank_address[15]),
    .write_data(write_data[3]),
    .read_data(bank_read_data[15])
  );

  // Register each partition link twice and write the banks
  for (genvar lane = 0; lane < 4; lane++) begin : g_link
    link_slice u_lane_slice (
      .clk(clk_core),
      .reset_n(core_reset_n),
      .in_valid(mrg_valid[lane]),
      .in_ready(mrg_ready[lane]),
      .in_data(mrg_data[lane]),
      .in_last(mrg_last[lane]),
      .in_chirp(mrg_chirp[lane]),
      .in_rebuilt(mrg_rebuilt[lane]),
      .out_valid(middle_valid[lane]),
      .out_ready(middle_ready[lane]),
      .out_data(middle_data[lane]),
      .out_last(middle_last[lane]),
      .out_chirp(middle_chirp[lane]),
      .out_rebuilt(middle_rebuilt[lane])
    );

    // The bank writer takes a word every cycle
    link_slice u_bank_slice (
      .clk(clk_core),
      .reset_n(core_reset_n),
      .in_valid(middle_valid[lane]),
      .in_ready(middle_ready[lane]),
      .in_data(middle_data[lane]),
      .in_last(middle_last[lane]),
      .in_chirp(middle_chirp[lane]),
      .in_rebuilt(middle_rebuilt[lane]),
      .out_valid(writer_valid[lane]),
      .out_ready(1'b1),
      .out_data(writer_data[lane]),
      .out_last(writer_last[lane]),
      .out_chirp(writer_chirp[lane]),
      .out_rebuilt(writer_rebuilt[lane])
    );

    bank_writer u_bank_writer (
      .clk(clk_core),
      .reset_n(core_reset_n),
      .in_valid(writer_valid[lane]),
      .in_data(writer_data[lane]),
      .in_last(writer_last[lane]),
      .in_chirp(writer_chirp[lane]),
      .in_rebuilt(writer_rebuilt[lane]),
      .write_enable(write_enable[4 * lane +: 4]),
      .write_address(write_address[lane]),
      .write_data(write_data[lane]),
      .write_first(write_first[lane]),
      .write_next(write_next[4 * lane +: 4]),
      .done_count(done_count[lane]),
      .done_words(done_words[lane]),
      .tag_chirp(tag_chirp[lane]),
      .tag_rebuilt(tag_rebuilt[lane])
    );
  end

  // Merge the lanes and read out the cube
  merge_readout u_merge_readout (
    .clk(clk_core),
    .reset_n(core_reset_n),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_first(write_first),
    .write_next(write_next),
    .done_count(done_count),
    .done_words(done_words),
    .tag_chirp(tag_chirp[0]),
    .tag_rebuilt(tag_rebuilt),
    .bank_enable(bank_enable),
    .bank_write(bank_write),
    .bank_address(bank_address),
    .bank_read_data(bank_read_data),
    .lane_space(mrg_space),
    .beat_valid(beat_valid),
    .beat_ready(beat_ready),
    .beat_data(beat_data),
    .beat_last(beat_last),
    .beat_user(beat_user)
  );

  // Drive the AXI4-Stream port
  axi_slice u_axi_slice (
    .clk(clk_core),
    .reset_n(core_reset_n),
    .in_valid(beat_valid),
    .in_ready(beat_ready),
    .in_data(beat_data),
    .in_last(beat_last),
    .in_user(beat_user),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser)
  );

  // Relay Frame Starts, each with the enable and frame length of its frame
  frame_relay u_frame_relay (
    .clk(clk_core),
    .reset_n(core_reset_n),
    .lane_start(frm_start_out),
    .lane_number(frm_number_out),
    .lane_pending(frm_pending_out),
    .enable(ctl_enable),
    .chirps_per_frame(ctl_chirps_per_frame),
    .relay_start(frm_start_in),
    .relay_number(frm_number_in),
    .relay_enable(frame_enable),
    .relay_chirps_per_frame(frame_chirps_per_frame)
  );

  // Relay Line Start announcements
  announce_relay u_announce_relay (
    .clk(clk_core),
    .reset_n(core_reset_n),
    .lane_valid(ann_valid_out),
    .lane_chirp(ann_chirp_out),
    .lane_frame(ann_frame_out),
    .relay_valid(ann_valid_in),
    .relay_chirp(ann_chirp_in),
    .relay_frame(ann_frame_in)
  );

  // Register port on cfg_clk
  reg_port u_reg_port (
    .clk(cfg_clk),
    .reset_n(cfg_reset_n),
    .core_reset_n(core_reset_cfg_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .core_acknowledge(acknowledge),
    .core_read_data(read_data)
  );

  // Register file on clk_core
  reg_file u_reg_file (
    .clk(clk_core),
    .reset_n(core_reset_n),
    .cfg_reset_n(cfg_reset_core_n),
    .cfg_request(request),
    .cfg_write(request_write),
    .cfg_address(request_address),
    .cfg_data(request_data),
    .acknowledge(acknowledge),
    .read_data(read_data),
    .ctl_enable(ctl_enable),
    .ctl_chirps_per_frame(ctl_chirps_per_frame),
    .ctl_chirp_interval(ctl_chirp_interval),
    .ctl_timeout(ctl_timeout),
    .cnt_crc_errors(cnt_crc_errors),
    .cnt_header_corrected(cnt_header_corrected),
    .cnt_header_uncorrectable(cnt_header_uncorrectable),
    .cnt_missing(cnt_missing),
    .cnt_rebuilt(cnt_rebuilt),
    .cnt_dropped(cnt_dropped)
  );

  // Track each lane's chirp on the link for the ready check
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      lane_in_chirp <= 4'b0000;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (mrg_valid[lane] && mrg_ready[lane]) begin
          lane_in_chirp[lane] <= !mrg_last[lane];
        end
      end
    end
  end

  // Check that mrg_ready holds within a chirp
  for (genvar lane = 0; lane < 4; lane++) begin : g_ready_check
    ready_within_chirp : assert property (
      @(posedge clk_core) disable iff (!core_reset_n)
      lane_in_chirp[lane] |-> mrg_ready[lane]
    );
  end

endmodule
