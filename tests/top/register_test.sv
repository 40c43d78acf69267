// Register port test across unrelated clocks with random resets

module register_test;

  // Accesses per run
  localparam int ACCESSES = 4000;

  // Clocks, resets and test controls
  logic cfg_clk = 1'b0;
  logic clk_core = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic rst_core_n = 1'b0;
  logic test_mode = 1'b0;

  // Register port
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = 8'd0;
  logic [31:0] reg_wdata = 32'd0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  // Synchronized resets
  logic core_reset_n;
  logic cfg_reset_n;
  logic core_reset_cfg_n;
  logic cfg_reset_core_n;

  // Crossing
  logic        request;
  logic        request_write;
  logic [7:0]  request_address;
  logic [31:0] request_data;
  logic        acknowledge;
  logic [31:0] read_data;

  // Configuration and counters
  logic             ctl_enable;
  logic [15:0]      ctl_chirps_per_frame;
  logic [15:0]      ctl_chirp_interval;
  logic [15:0]      ctl_timeout;
  logic [5:0][3:0][15:0] counters;

  // Run the clocks at unrelated periods: 10 ns and 0.889 ns with a slow drift
  initial begin
    #($urandom % 5000);
    forever #5000 cfg_clk = !cfg_clk;
  end

  initial begin
    #($urandom % 889);
    forever begin
      #444 clk_core = 1'b1;
      #($urandom % 3 + 444) clk_core = 1'b0;
    end
  end

  reset_sync u_core_reset (.clk(clk_core), .reset_in_n(rst_core_n), .test_mode(test_mode), .reset_out_n(core_reset_n));
  reset_sync u_cfg_reset (.clk(cfg_clk), .reset_in_n(rst_cfg_n), .test_mode(test_mode), .reset_out_n(cfg_reset_n));
  reset_sync #(.SYNCHRONOUS_ASSERT(1'b1)) u_core_reset_cfg (.clk(cfg_clk), .reset_in_n(rst_core_n),
                                                             .test_mode(test_mode), .reset_out_n(core_reset_cfg_n));
  reset_sync #(.SYNCHRONOUS_ASSERT(1'b1)) u_cfg_reset_core (.clk(clk_core), .reset_in_n(rst_cfg_n),
                                                             .test_mode(test_mode), .reset_out_n(cfg_reset_core_n));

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
    .cnt_crc_errors(counters[0]),
    .cnt_header_corrected(counters[1]),
    .cnt_header_uncorrectable(counters[2]),
    .cnt_missing(counters[3]),
    .cnt_rebuilt(counters[4]),
    .cnt_dropped(counters[5])
  );

  // Statistics and errors
  int errors;
  int accesses;
  int reads_checked;
  int writes_done;
  int abandoned;
  int core_resets;
  int cfg_resets;
  int latency_max;
  int latency_min = 1000;

  // Values each configuration register may hold, now and at the last acknowledge
  logic [15:0] allowed [4][$];
  logic [15:0] allowed_at_ack [4][$];
  int          core_resets_at_ack;
  localparam logic [15:0] DEFAULTS [4] = '{16'd1, 16'd128, 16'd2250, 16'd2717};

  // Write in flight
  bit          write_pending;
  int          pending_register;
  logic [15:0] pending_value;

  // Counter values seen during a read
  bit          counter_watch;
  int          watch_type;
  int          watch_lane;
  logic [15:0] counter_seen [$];

  function automatic void report(string text);
    if (errors < 10) begin
      $display("FAIL: %s at %0t", text, $time);
    end
    errors++;
  endfunction

  // Field of a configuration register
  function automatic logic [15:0] field(int index, logic [31:0] data);
    return index == 0 ? {15'd0, data[0]} : data[15:0];
  endfunction

  // Change counters now and then, and clear them in a core reset
  always @(posedge clk_core) begin
    if (!core_reset_n) begin
      counters <= '0;
      if (counter_watch) begin
        counter_seen.push_back(16'd0);
      end
    end else if ($urandom % 8 == 0) begin
      int kind;
      int lane;
      logic [15:0] value;
      kind = $urandom % 6;
      lane = $urandom % 4;
      value = 16'($urandom);
      counters[kind][lane] <= value;
      if (counter_watch && kind == watch_type && lane == watch_lane) begin
        counter_seen.push_back(value);
      end
    end
  end

  // Count cfg_clk edges in each core reset. The register port takes the
  // reset two edges after it falls, so an access that the core side finished
  // before the reset may still be acknowledged at those edges.
  int          core_reset_edges;
  logic [15:0] allowed_before_reset [4][$];

  always @(posedge cfg_clk) begin
    if (!rst_core_n) begin
      core_reset_edges++;
    end
  end

  // Apply a core reset to the model
  always @(negedge rst_core_n) begin
    core_resets++;
    core_reset_edges = 0;
    allowed_before_reset = allowed;
    if (write_pending) begin
      allowed_before_reset[pending_register].push_back(pending_value);
    end
    for (int index = 0; index < 4; index++) begin
      allowed[index] = '{DEFAULTS[index]};
    end
  end

  // Apply an abandoned write to the model
  always @(negedge rst_cfg_n) begin
    if (write_pending) begin
      allowed[pending_register].push_back(pending_value);
      write_pending = 1'b0;
    end
  end

  // Apply an acknowledged write when the acknowledge rises
  always @(posedge reg_ack) begin
    if (!rst_cfg_n || (!rst_core_n && core_reset_edges > 2)) begin
      report("reg_ack rose during a reset");
    end
    if (!reg_req) begin
      report("reg_ack rose without reg_req");
    end
    if (!rst_core_n) begin
      // Take an access finished before the core reset, whose write the reset undid
      write_pending = 1'b0;
      allowed_at_ack = allowed_before_reset;
      core_resets_at_ack = core_resets - 1;
    end else begin
      if (write_pending) begin
        allowed[pending_register] = '{pending_value};
        write_pending = 1'b0;
      end
      allowed_at_ack = allowed;
      core_resets_at_ack = core_resets;
    end
  end

  // Check a read value against the model
  task automatic check_read(logic [7:0] address, logic [31:0] data);
    int word;
    word = int'(address[7:2]);
    reads_checked++;
    if (word < 4) begin
      bit found;
      found = 1'b0;
      foreach (allowed_at_ack[word][index]) begin
        if (data == {16'd0, allowed_at_ack[word][index]}) begin
          found = 1'b1;
        end
      end
      if (!found) begin
        report($sformatf("register %0d read %h, not one of %p", word, data, allowed_at_ack[word]));
      end else if (core_resets == core_resets_at_ack) begin
        allowed[word] = '{data[15:0]};
      end
    end else if (word >= 16 && word < 48 && word % 8 < 6) begin
      bit found;
      found = 1'b0;
      foreach (counter_seen[index]) begin
        if (data == {16'd0, counter_seen[index]}) begin
          found = 1'b1;
        end
      end
      if (!found) begin
        report($sformatf("counter %0d of lane %0d read %h, not one of %p", word % 8, (word - 16) / 8, data,
                         counter_seen));
      end
    end else if (data != 32'd0) begin
      report($sformatf("unlisted address %h read %h", address, data));
    end
  endtask

  // Pick an address, mostly listed ones
  function automatic logic [7:0] pick_address();
    int choice;
    choice = $urandom % 10;
    if (choice < 5) begin
      return 8'(4 * ($urandom % 4) + $urandom % 4);
    end else if (choice < 9) begin
      return 8'(8'h40 + 8'h20 * ($urandom % 4) + 4 * ($urandom % 6) + $urandom % 4);
    end else begin
      return 8'($urandom);
    end
  endfunction

  // Issue accesses as a host on cfg_clk
  initial begin : host
    for (int index = 0; index < 4; index++) begin
      allowed[index] = '{DEFAULTS[index]};
    end
    wait (rst_cfg_n && rst_core_n);
    repeat (4) @(posedge cfg_clk);
    while (accesses < ACCESSES) begin
      logic [7:0]  address;
      logic [31:0] data;
      bit          write;
      int          waited;
      bit          reset_seen;
      repeat ($urandom % 4) @(posedge cfg_clk);
      if (!rst_cfg_n) begin
        wait (rst_cfg_n);
        @(posedge cfg_clk);
        continue;
      end
      address = pick_address();
      write = $urandom % 2 == 0;
      data = $urandom;
      accesses++;
      if (write && address[7:2] < 4) begin
        write_pending = 1'b1;
        pending_register = int'(address[7:2]);
        pending_value = field(pending_register, data);
      end
      if (!write && address[7:2] >= 16) begin
        watch_type = int'(address[4:2]);
        watch_lane = (int'(address[7:5]) - 2) % 4;
        counter_seen = '{counters[watch_type % 6][watch_lane]};
        counter_watch = 1'b1;
      end
      reg_req <= 1'b1;
      reg_write <= write;
      reg_addr <= address;
      reg_wdata <= data;
      waited = 0;
      reset_seen = 1'b0;
      // Wait for the acknowledge or an abandoning cfg reset
      do begin
        @(posedge cfg_clk);
        waited++;
        if (!rst_core_n) begin
          reset_seen = 1'b1;
        end
        if (waited > 400) begin
          report($sformatf("no reg_ack for address %h", address));
          $finish;
        end
      end while (!reg_ack && rst_cfg_n);
      if (!rst_cfg_n) begin
        reg_req <= 1'b0;
        counter_watch = 1'b0;
        abandoned++;
        wait (rst_cfg_n);
        @(posedge cfg_clk);
        continue;
      end
      if (!reset_seen) begin
        if (waited > latency_max) latency_max = waited;
        if (waited < latency_min) latency_min = waited;
      end
      if (write) begin
        writes_done++;
      end else begin
        check_read(address, reg_rdata);
      end
      counter_watch = 1'b0;
      reg_req <= 1'b0;
      // Wait for the acknowledge to fall
      waited = 0;
      do begin
        @(posedge cfg_clk);
        waited++;
        if (waited > 400) begin
          report("reg_ack stuck high");
          $finish;
        end
      end while (reg_ack && rst_cfg_n);
      if (accesses % 1000 == 0) begin
        $display("register test: %0d accesses, %0d core resets, %0d cfg resets", accesses, core_resets,
                 cfg_resets);
      end
    end
    $display("register test: %0d accesses, %0d reads checked, %0d writes, %0d abandoned", accesses,
             reads_checked, writes_done, abandoned);
    $display("register test: %0d core resets, %0d cfg resets", core_resets, cfg_resets);
    $display("register test: reg_ack %0d to %0d cfg_clk cycles after reg_req without a core reset",
             latency_min, latency_max);
    if (errors == 0) begin
      $display("REGISTER TEST PASS");
    end else begin
      $display("REGISTER TEST FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Reset each domain at random times, for at least three cfg_clk periods
  initial begin : core_resetter
    #(30000 + $urandom % 1000);
    rst_core_n = 1'b1;
    forever begin
      #(200000 + $urandom % 600000);
      rst_core_n = 1'b0;
      #(30000 + $urandom % 40000);
      rst_core_n = 1'b1;
    end
  end

  initial begin : cfg_resetter
    #(30000 + $urandom % 1000);
    rst_cfg_n = 1'b1;
    forever begin
      #(200000 + $urandom % 600000);
      rst_cfg_n = 1'b0;
      cfg_resets++;
      #(30000 + $urandom % 40000);
      rst_cfg_n = 1'b1;
    end
  end

endmodule
