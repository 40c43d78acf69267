// FIFO crossing unit test

`timescale 1ns/1ps

module rx_fifo_tb;

  localparam int DEPTH = 16;

  // Settings, from plusargs
  int      rx_ps = 6400;
  int      core_ps = 889;
  int      ready_percent = 70;
  int      write_percent = 80;
  int      resets = 1;
  int      overflow = 0;
  int      run_us = 200;
  realtime rx_half;
  realtime core_half;
  realtime reset_shortest;

  logic        rx_clk = 1'b0;
  logic        clk_core = 1'b0;
  logic        rst_rx_n = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rx_reset_n;
  logic        core_reset_rx_n;
  logic        core_reset_n;
  logic        rx_reset_core_n;
  logic        write_valid = 1'b0;
  logic [2:0]  write_kind = 3'd0;
  logic [63:0] write_data = 64'd0;
  logic        read_ready = 1'b0;
  logic        read_valid;
  logic [2:0]  read_kind;
  logic [63:0] read_data;

  logic [31:0] expected[$];
  logic [31:0] next_sequence = 32'd1;
  longint      pops = 0;
  longint      pops_seen [4] = '{default: 0};
  longint      writes = 0;
  int          rx_resets = 0;
  int          core_resets = 0;
  int          fill_highest = 0;
  logic        writing = 1'b1;
  logic        resetting = 1'b1;
  logic        reading = 1'b1;
  logic [31:0] overflow_count = 32'd0;

  // Synchronize each reset into each domain
  reset_sync u_rx_reset (.clk(rx_clk), .reset_in_n(rst_rx_n), .test_mode(1'b0), .reset_out_n(rx_reset_n));
  reset_sync #(.SYNCHRONOUS_ASSERT(1'b1)) u_core_reset_rx (.clk(rx_clk), .reset_in_n(rst_core_n), .test_mode(1'b0), .reset_out_n(core_reset_rx_n));
  reset_sync u_core_reset (.clk(clk_core), .reset_in_n(rst_core_n), .test_mode(1'b0), .reset_out_n(core_reset_n));
  reset_sync #(.SYNCHRONOUS_ASSERT(1'b1)) u_rx_reset_core (.clk(clk_core), .reset_in_n(rst_rx_n), .test_mode(1'b0), .reset_out_n(rx_reset_core_n));

  rx_fifo dut (
    .rx_clk(rx_clk),
    .rx_reset_n(rx_reset_n),
    .core_reset_rx_n(core_reset_rx_n),
    .write_valid(write_valid),
    .write_kind(write_kind),
    .write_data(write_data),
    .clk_core(clk_core),
    .core_reset_n(core_reset_n),
    .rx_reset_core_n(rx_reset_core_n),
    .read_ready(read_ready),
    .read_valid(read_valid),
    .read_kind(read_kind),
    .read_data(read_data)
  );

  // Read the settings and set the clocks
  initial begin
    void'($value$plusargs("rx_ps=%d", rx_ps));
    void'($value$plusargs("core_ps=%d", core_ps));
    void'($value$plusargs("ready=%d", ready_percent));
    void'($value$plusargs("write=%d", write_percent));
    void'($value$plusargs("resets=%d", resets));
    void'($value$plusargs("overflow=%d", overflow));
    void'($value$plusargs("run_us=%d", run_us));
    rx_half = rx_ps / 2000.0;
    core_half = core_ps / 2000.0;
    reset_shortest = 3.0 * ((rx_ps > core_ps) ? rx_ps : core_ps) / 1000.0;
  end

  // Run the two unrelated clocks
  always begin
    #(rx_half);
    rx_clk = ~rx_clk;
  end

  always begin
    #(core_half);
    clk_core = ~clk_core;
  end

  // Forget every write outstanding when either reset is asserted
  always @(negedge rst_rx_n) begin
    expected.delete();
    rx_resets++;
  end

  always @(negedge rst_core_n) begin
    expected.delete();
    core_resets++;
  end

  // Check that each pointer moves one bit at a time while its side runs
  logic [4:0] write_gray_last = 5'd0;
  logic [4:0] read_gray_last = 5'd0;
  logic       write_running = 1'b0;
  logic       read_running = 1'b0;

  always @(posedge rx_clk) begin
    if (write_running && ($countones(dut.write_gray ^ write_gray_last) > 1)) begin
      $fatal(1, "FAIL write pointer moved from %b to %b", write_gray_last, dut.write_gray);
    end
    write_gray_last <= dut.write_gray;
    write_running <= rx_reset_n && core_reset_rx_n && rst_rx_n && rst_core_n;
  end

  always @(posedge clk_core) begin
    if (read_running && ($countones(dut.read_gray ^ read_gray_last) > 1)) begin
      $fatal(1, "FAIL read pointer moved from %b to %b", read_gray_last, dut.read_gray);
    end
    read_gray_last <= dut.read_gray;
    read_running <= core_reset_n && rx_reset_core_n && rst_rx_n && rst_core_n;
  end

  // Record accepted writes and choose the next one; a reset port falling at the edge itself counts as before it
  always @(posedge rx_clk) begin
    if (write_valid && rx_reset_n && core_reset_rx_n && rst_rx_n && rst_core_n) begin
      expected.push_back(write_data[31:0]);
      writes++;
      if (expected.size() > fill_highest) begin
        fill_highest = expected.size();
      end
    end
    for (int n = 3; n > 0; n--) begin
      pops_seen[n] = pops_seen[n - 1];
    end
    pops_seen[0] = pops;

    // Keep below full, allowing for the read pointer's crossing
    if (writing && ($urandom_range(99) < write_percent) && (overflow != 0 || (expected.size() + int'(pops - pops_seen[3]) < DEPTH))) begin
      write_valid <= 1'b1;
      write_kind <= next_sequence[2:0];
      write_data <= {~next_sequence, next_sequence};
      next_sequence = next_sequence + 32'd1;
    end else begin
      write_valid <= 1'b0;
      write_kind <= 3'($urandom);
      write_data <= {$urandom, $urandom};
    end
  end

  // Check each entry taken against the oldest write outstanding
  always @(posedge clk_core) begin
    if (read_valid && read_ready && core_reset_n && rx_reset_core_n && rst_rx_n && rst_core_n) begin
      if (overflow != 0) begin
        overflow_count = overflow_count + 32'd1;
        if (read_data != {~overflow_count, overflow_count}) begin
          $fatal(1, "FAIL entry %h after overflow, expected sequence %0d", read_data, overflow_count);
        end
      end else if (expected.size() == 0) begin
        $fatal(1, "FAIL at %t: entry %h with no write outstanding (stale or duplicated)", $realtime, read_data);
      end else if ((read_data != {~expected[0], expected[0]}) || (read_kind != expected[0][2:0])) begin
        $fatal(1, "FAIL at %t: entry kind %0d data %h, expected sequence %0d", $realtime, read_kind, read_data, expected[0]);
      end else begin
        void'(expected.pop_front());
      end
      pops++;
    end
    read_ready <= reading && ($urandom_range(99) < ready_percent);
  end

  // Pulse rst_rx_n at random times
  initial begin
    #1;
    #(reset_shortest * 2);
    rst_rx_n = 1'b1;
    if (resets != 0) begin
      while (resetting) begin
        #($urandom_range(4000, 200) * 1.0);
        rst_rx_n = 1'b0;
        #(reset_shortest * (1.0 + $urandom_range(200) / 100.0));
        rst_rx_n = 1'b1;
      end
    end
  end

  // Pulse rst_core_n at random times
  initial begin
    #1;
    #(reset_shortest * 2 + $urandom_range(50));
    rst_core_n = 1'b1;
    if (resets != 0) begin
      while (resetting) begin
        #($urandom_range(4000, 200) * 1.0);
        rst_core_n = 1'b0;
        #(reset_shortest * (1.0 + $urandom_range(200) / 100.0));
        rst_core_n = 1'b1;
      end
    end
  end

  // Run, then drain and check that every write outstanding arrived
  initial begin
    $display("rx_fifo: rx_clk %0d ps, clk_core %0d ps, ready %0d%%, write %0d%%, resets %0d, overflow %0d",
             rx_ps, core_ps, ready_percent, write_percent, resets, overflow);
    if (overflow != 0) begin
      reading = 1'b0;
      writing = 1'b0;
      wait (rst_rx_n && rst_core_n);
      #100;
      writing = 1'b1;
      #2000;
      writing = 1'b0;
      #2000;
      reading = 1'b1;
      #2000;
      if ((overflow_count < DEPTH) || (overflow_count > DEPTH + 1)) begin
        $fatal(1, "FAIL %0d entries kept after overflow, expected %0d or %0d", overflow_count, DEPTH, DEPTH + 1);
      end
      $display("rx_fifo: %0d writes into a stalled FIFO keep the first %0d in order", next_sequence - 1, overflow_count);
      $display("rx_fifo test PASS");
      $finish;
    end
    #(run_us * 1000.0);
    resetting = 1'b0;
    writing = 1'b0;
    wait (rst_rx_n && rst_core_n);
    #(reset_shortest * 20);
    if (expected.size() != 0) begin
      $fatal(1, "FAIL %0d accepted writes never arrived", expected.size());
    end
    if ((pops < 1000) || ((resets != 0) && ((rx_resets < 10) || (core_resets < 10)))) begin
      $fatal(1, "FAIL run too thin: %0d entries, %0d rx resets, %0d core resets", pops, rx_resets, core_resets);
    end
    $display("rx_fifo: %0d writes taken, %0d entries checked, %0d rx resets, %0d core resets, fill up to %0d",
             writes, pops, rx_resets, core_resets, fill_highest);
    $display("rx_fifo test PASS");
    $finish;
  end

endmodule
