// Lane partition unit testbench

`timescale 1ps / 1ps

module lane_tb #(
  parameter int LANES = 1
);

  import chirp_pkg::*;

  // Clock half periods in ps
  localparam int CORE_HALF = 444;
  localparam int RX_HALF = 3200;

  // Core cycles from a chirp's last word to its quarter's release
  localparam int READOUT_CYCLES = 12;

  // Core cycles to run after the stimulus ends
  localparam int DRAIN_CYCLES = 20000;

  logic        clk_core = 1'b0;
  logic        rx_clk = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_rx_n = 1'b0;
  logic [63:0] rx_data = '0;
  logic        rx_valid = 1'b0;
  logic [63:0] mrg_data;
  logic        mrg_valid;
  logic        mrg_ready;
  logic        mrg_last;
  logic [15:0] mrg_chirp;
  logic        mrg_rebuilt;
  logic [3:0]  mrg_space;
  logic        frm_start_out;
  logic [15:0] frm_number_out;
  logic        frm_pending_out;
  logic        frm_start_in;
  logic [15:0] frm_number_in;
  logic        ann_valid_out;
  logic [15:0] ann_chirp_out;
  logic [15:0] ann_frame_out;
  logic        ann_valid_in;
  logic [15:0] ann_chirp_in;
  logic [15:0] ann_frame_in;
  logic [15:0] chirps_per_frame;
  logic [15:0] interval;
  logic [15:0] timeout;
  logic [15:0] cnt_crc_errors;
  logic [15:0] cnt_header_corrected;
  logic [15:0] cnt_header_uncorrectable;
  logic [15:0] cnt_missing;
  logic [15:0] cnt_rebuilt;
  logic [15:0] cnt_dropped;
  logic [SCAN_LANE_CHAINS-1:0] scan_out;

  int unsigned cycle = 0;
  int          log_file;
  logic        stimulus_done = 1'b0;

  // Parts per million by which rx_clk runs slow, from +rx_slow_ppm
  int unsigned rx_slow_ppm = 0;
  longint      rx_stretch = 0;

  always #(CORE_HALF) clk_core = ~clk_core;

  // Stretch a half period by 1 ps whenever the slow clock has lost 1 ps
  always begin
    rx_stretch += longint'(rx_slow_ppm) * RX_HALF;
    if (rx_stretch >= 1000000) begin
      rx_stretch -= 1000000;
      #(RX_HALF + 1) rx_clk = ~rx_clk;
    end else begin
      #(RX_HALF) rx_clk = ~rx_clk;
    end
  end

  chirp_lane #(
    .LANES(LANES)
  ) u_lane (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .rx_clk(rx_clk),
    .rst_rx_n(rst_rx_n),
    .rx_data(rx_data),
    .rx_valid(rx_valid),
    .mrg_data(mrg_data),
    .mrg_valid(mrg_valid),
    .mrg_ready(mrg_ready),
    .mrg_last(mrg_last),
    .mrg_chirp(mrg_chirp),
    .mrg_rebuilt(mrg_rebuilt),
    .mrg_space(mrg_space),
    .frm_start_out(frm_start_out),
    .frm_number_out(frm_number_out),
    .frm_pending_out(frm_pending_out),
    .frm_start_in(frm_start_in),
    .frm_number_in(frm_number_in),
    .ann_valid_out(ann_valid_out),
    .ann_chirp_out(ann_chirp_out),
    .ann_frame_out(ann_frame_out),
    .ann_valid_in(ann_valid_in),
    .ann_chirp_in(ann_chirp_in),
    .ann_frame_in(ann_frame_in),
    .ctl_enable(1'b1),
    .ctl_chirps_per_frame(chirps_per_frame),
    .ctl_chirp_interval(interval),
    .ctl_timeout(timeout),
    .cnt_crc_errors(cnt_crc_errors),
    .cnt_header_corrected(cnt_header_corrected),
    .cnt_header_uncorrectable(cnt_header_uncorrectable),
    .cnt_missing(cnt_missing),
    .cnt_rebuilt(cnt_rebuilt),
    .cnt_dropped(cnt_dropped),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // Count core cycles
  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // Model the top: ready outside reset, one quarter per chirp in running order
  logic [3:0]  occupied = '0;
  int          release_timer [4] = '{0, 0, 0, 0};
  int          hold_timer [4] = '{0, 0, 0, 0};
  int unsigned running = 0;
  logic        inside_chirp = 1'b0;

  assign mrg_space = ~occupied & {hold_timer[3] == 0, hold_timer[2] == 0, hold_timer[1] == 0, hold_timer[0] == 0};

  always @(posedge clk_core) begin
    mrg_ready <= rst_core_n;
    for (int q = 0; q < 4; q++) begin
      if (release_timer[q] == 1) begin
        occupied[q] <= 1'b0;
      end
      if (release_timer[q] > 0) begin
        release_timer[q] <= release_timer[q] - 1;
      end
      if (hold_timer[q] > 0) begin
        hold_timer[q] <= hold_timer[q] - 1;
      end
    end
    if (mrg_valid && mrg_ready) begin
      if (!inside_chirp) begin
        occupied[running % 4] <= 1'b1;
        $fdisplay(log_file, "B %0d %0d %0d", cycle, mrg_chirp, mrg_rebuilt);
      end
      inside_chirp <= !mrg_last;
      $fdisplay(log_file, "D %0d %0d %0d %016x", mrg_chirp, mrg_rebuilt, mrg_last, mrg_data);
      if (mrg_last) begin
        release_timer[running % 4] <= READOUT_CYCLES;
        running <= running + 1;
      end
    end
  end

  // Relay Frame Starts once the lane has taken the previous one. A Frame
  // Start of the other links comes from the stimulus through other_start.
  logic        relay_held = 1'b0;
  logic [15:0] relay_number = '0;
  logic [15:0] relayed_number = '0;
  int          relay_quiet = 0;
  logic        other_start = 1'b0;
  logic [15:0] other_number = '0;

  always @(posedge clk_core) begin
    frm_start_in <= 1'b0;
    if (relay_quiet > 0) begin
      relay_quiet <= relay_quiet - 1;
    end
    if (frm_start_out && (frm_number_out != relayed_number) && (frm_number_out != relay_number)) begin
      relay_held <= 1'b1;
      relay_number <= frm_number_out;
    end else if (other_start && (other_number != relayed_number) && (other_number != relay_number)) begin
      relay_held <= 1'b1;
      relay_number <= other_number;
    end else if (relay_held && !frm_pending_out && (relay_quiet == 0)) begin
      frm_start_in <= 1'b1;
      frm_number_in <= relay_number;
      relayed_number <= relay_number;
      relay_held <= 1'b0;
      relay_quiet <= 8;
      $fdisplay(log_file, "F %0d %0d", cycle, relay_number);
    end
  end

  // Loop the lane's announcements back two cycles later, and pass the other
  // links' announcements from the stimulus in the cycles between
  logic [1:0]       loop_valid = '0;
  logic [1:0][15:0] loop_chirp;
  logic [1:0][15:0] loop_frame;
  logic [31:0]      other_queue [$];
  logic             other_valid = 1'b0;
  logic [15:0]      other_chirp;
  logic [15:0]      other_frame;

  always @(posedge clk_core) begin
    loop_valid <= {loop_valid[0], ann_valid_out};
    loop_chirp <= {loop_chirp[0], ann_chirp_out};
    loop_frame <= {loop_frame[0], ann_frame_out};
    other_valid <= 1'b0;
    if (!loop_valid[0] && (other_queue.size() != 0)) begin
      other_valid <= 1'b1;
      other_chirp <= other_queue[0][15:0];
      other_frame <= other_queue[0][31:16];
      void'(other_queue.pop_front());
    end
    if (loop_valid[1]) begin
      $fdisplay(log_file, "A %0d %0d %0d", cycle, loop_chirp[1], loop_frame[1]);
    end
    if (other_valid) begin
      $fdisplay(log_file, "A %0d %0d %0d", cycle, other_chirp, other_frame);
    end
  end

  assign ann_valid_in = loop_valid[1] | other_valid;
  assign ann_chirp_in = loop_valid[1] ? loop_chirp[1] : other_chirp;
  assign ann_frame_in = loop_valid[1] ? loop_frame[1] : other_frame;

  // Log each change of the MISSING counter
  logic [15:0] missing_before = '0;

  always @(posedge clk_core) begin
    missing_before <= cnt_missing;
    if (cnt_missing != missing_before) begin
      $fdisplay(log_file, "U %0d %0d", cycle, cnt_missing);
    end
  end

  // Count n + 2 writes into the slot of n - 2 during a rebuild, and their waits
  int n2_writes = 0;
  int n2_waits = 0;

  always @(posedge clk_core) begin
    if (u_lane.u_tracker.sender_rebuilding) begin
      if (u_lane.u_tracker.u_arbiter.writer_use[u_lane.u_tracker.u_arbiter.shared_slot]) begin
        n2_writes <= n2_writes + 1;
      end
      if (u_lane.u_tracker.u_arbiter.head_valid && (u_lane.u_tracker.u_arbiter.next_slot == u_lane.u_tracker.u_arbiter.shared_slot) && !u_lane.u_tracker.u_arbiter.writer_allowed) begin
        n2_waits <= n2_waits + 1;
      end
    end
  end

  // Log chirps settled as missing, by slot
  always @(posedge clk_core) begin
    if (u_lane.u_tracker.missing_now != 4'd0) begin
      $fdisplay(log_file, "M %0d %0d %0d", cycle, u_lane.u_tracker.missing_now, u_lane.u_tracker.head_count);
    end
  end

  // Log each packet end on the link with its length in words
  int unsigned packet_words = 0;

  always @(posedge rx_clk) begin
    if (rx_valid) begin
      packet_words <= packet_words + 1;
    end else if (packet_words != 0) begin
      $fdisplay(log_file, "K %0d %0d", cycle, packet_words);
      packet_words <= 0;
    end
  end

  // Log the last word of each chirp, each rebuild start, each LONG_START taken,
  // and the wait of each LONG_START that follows a waiting Line Start
  always @(posedge clk_core) begin
    if (mrg_valid && mrg_ready && mrg_last) begin
      $fdisplay(log_file, "L %0d %0d", cycle, mrg_chirp);
    end
    if (u_lane.u_tracker.start_rebuild) begin
      $fdisplay(log_file, "T %0d", cycle);
    end
    if (u_lane.u_tracker.long_start_go) begin
      $fdisplay(log_file, "O %0d", cycle);
    end
    if (u_lane.u_tracker.long_start_go && u_lane.u_tracker.expect_long) begin
      $fdisplay(log_file, "G %0d %0d", cycle, u_lane.u_tracker.wait_count);
    end
  end

  // Assert rst_rx_n 100 ps ahead of a clk_core edge and split the tracker
  // there. Its count output keeps the value that it had before the edge, as
  // if it had not yet seen the reset, for one cycle; the slot states take the
  // reset at that edge. Where the tracker's rx reset is released and asserted
  // through clk_core flops, the count output has not seen the reset at that
  // edge anyway, and the hold changes nothing. The case keeps every other
  // settling away from the reset.
`ifndef SPLIT_COUNT_NET
`define SPLIT_COUNT_NET u_lane.u_tracker.count_missing
`endif
  task automatic split_reset(input int length);
    logic [3:0] held;
    logic [3:0] taken;
    @(posedge clk_core);
    #(2 * CORE_HALF - 100);
    rst_rx_n = 1'b0;
    held = `SPLIT_COUNT_NET;
    @(posedge clk_core);
    #1;
    taken = `SPLIT_COUNT_NET;
    force `SPLIT_COUNT_NET = held;
    $fdisplay(log_file, "X %0d %0d %0d", cycle, held, taken);
    #(2 * CORE_HALF - 2);
    release `SPLIT_COUNT_NET;
    @(posedge rx_clk);
    #1;
    rx_valid = 1'b0;
    repeat (length) @(posedge rx_clk);
    #1;
    rst_rx_n = 1'b1;
    $fdisplay(log_file, "R %0d", cycle);
  endtask

  // Drive the link from the stimulus file
  initial begin
    string stimulus_path;
    string log_path;
    string command;
    string line;
    int    stimulus_file;
    int    count;
    int    quarter;
    int    chirp;
    logic [63:0] word;

    if (!$value$plusargs("stimulus=%s", stimulus_path)) begin
      $fatal(1, "no +stimulus");
    end
    if (!$value$plusargs("log=%s", log_path)) begin
      $fatal(1, "no +log");
    end
    if (!$value$plusargs("chirps=%d", chirps_per_frame)) begin
      chirps_per_frame = 16'd6;
    end
    if (!$value$plusargs("interval=%d", interval)) begin
      interval = DEFAULT_CHIRP_INTERVAL;
    end
    if (!$value$plusargs("timeout=%d", timeout)) begin
      timeout = DEFAULT_TIMEOUT;
    end
    if ($value$plusargs("rx_slow_ppm=%d", rx_slow_ppm)) begin
      $display("rx_clk runs %0d ppm slow", rx_slow_ppm);
    end
    stimulus_file = $fopen(stimulus_path, "r");
    log_file = $fopen(log_path, "w");
    if (stimulus_file == 0) begin
      $fatal(1, "cannot open %s", stimulus_path);
    end

    // Release the resets
    repeat (20) @(posedge rx_clk);
    rst_core_n = 1'b1;
    rst_rx_n = 1'b1;
    repeat (4) @(posedge rx_clk);

    while (!$feof(stimulus_file)) begin
      void'($fgets(line, stimulus_file));
      if ((line.len() == 0) || (line.substr(0, 0) == "#")) begin
        continue;
      end
      if (line.substr(0, 0) == "W") begin
        void'($sscanf(line, "W %h", word));
        @(posedge rx_clk);
        #1;
        rx_valid = 1'b1;
        rx_data = word;
      end else if (line.substr(0, 0) == "I") begin
        void'($sscanf(line, "I %d", count));
        for (int i = 0; i < count; i++) begin
          @(posedge rx_clk);
          #1;
          rx_valid = 1'b0;
        end
      end else if (line.substr(0, 0) == "R") begin
        void'($sscanf(line, "R %d", count));
        @(posedge rx_clk);
        #1;
        rx_valid = 1'b0;
        rst_rx_n = 1'b0;
        repeat (count) @(posedge rx_clk);
        #1;
        rst_rx_n = 1'b1;
        $fdisplay(log_file, "R %0d", cycle);
      end else if (line.substr(0, 0) == "S") begin
        void'($sscanf(line, "S %d %d %d", quarter, chirp, count));
        hold_timer[quarter] = count;
      end else if (line.substr(0, 0) == "Q") begin
        void'($sscanf(line, "Q %d", count));
        relay_quiet = count;
      end else if (line.substr(0, 0) == "F") begin
        void'($sscanf(line, "F %d %d", count, chirp));
        fork
          automatic int delay = count;
          automatic logic [15:0] number = 16'(chirp);
          begin
            repeat (delay) @(posedge clk_core);
            other_number <= number;
            other_start <= 1'b1;
            @(posedge clk_core);
            other_start <= 1'b0;
          end
        join_none
      end else if (line.substr(0, 0) == "N") begin
        void'($sscanf(line, "N %d %d %d", count, chirp, quarter));
        fork
          automatic int delay = count;
          automatic logic [31:0] announcement = {16'(quarter), 16'(chirp)};
          begin
            repeat (delay) @(posedge clk_core);
            other_queue.push_back(announcement);
          end
        join_none
      end else if (line.substr(0, 0) == "X") begin
        void'($sscanf(line, "X %d", count));
        split_reset(count);
      end else if (line.substr(0, 0) == "E") begin
        break;
      end
    end
    @(posedge rx_clk);
    #1;
    rx_valid = 1'b0;
    stimulus_done = 1'b1;

    // Let the lane finish, then report the counters
    repeat (DRAIN_CYCLES) @(posedge clk_core);
    $fdisplay(log_file, "C %0d %0d %0d %0d %0d %0d", cnt_crc_errors, cnt_header_corrected, cnt_header_uncorrectable, cnt_missing, cnt_rebuilt, cnt_dropped);
    $fdisplay(log_file, "P %0d %0d", n2_writes, n2_waits);
    $fdisplay(log_file, "END");
    $fclose(log_file);
    $display("LANE TEST DONE");
    $finish;
  end

endmodule
