// Frame number relay test

module frame_number_test;

  // Cycles for a relay to settle after a step
  localparam int SETTLE = 20;

  logic clk = 1'b0;
  logic reset_n = 1'b0;

  always #500 clk = !clk;

  // Frame relay ports
  logic [3:0]       lane_start = 4'b0000;
  logic [3:0][15:0] lane_number = '0;
  logic [3:0]       lane_pending;
  logic             relay_start;
  logic [15:0]      relay_number;

  frame_relay u_frame_relay (
    .clk(clk),
    .reset_n(reset_n),
    .lane_start(lane_start),
    .lane_number(lane_number),
    .lane_pending(lane_pending),
    .enable(1'b1),
    .chirps_per_frame(16'd16),
    .relay_start(relay_start),
    .relay_number(relay_number)
  );

  int errors;
  int checks;

  // Count and show a failure
  function automatic void report(string text);
    $display("FAIL: %s", text);
    errors++;
  endfunction

  // Lane models, which take each relay three cycles after it unless told to
  // wait
  logic [3:0] waiting = 4'b0000;
  int         pending_age [4];
  int         relayed [$];

  always @(posedge clk) begin
    if (!reset_n) begin
      lane_pending <= 4'b0000;
      relayed = {};
    end else if (relay_start) begin
      // Record the relay and mark it pending in every lane
      if (lane_pending != 4'b0000) begin
        report($sformatf("0x%04h relayed before every lane took the last one", relay_number));
      end
      relayed.push_back(int'(relay_number));
      lane_pending <= 4'b1111;
      for (int lane = 0; lane < 4; lane++) begin
        pending_age[lane] = 0;
      end
    end else begin
      // Take the relay
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_pending[lane]) begin
          pending_age[lane]++;
          if (pending_age[lane] >= 3 && !waiting[lane]) begin
            lane_pending[lane] <= 1'b0;
          end
        end
      end
    end
  end

  // Apply a core reset
  task automatic core_reset();
    @(posedge clk);
    reset_n <= 1'b0;
    waiting <= 4'b0000;
    repeat (3) @(posedge clk);
    reset_n <= 1'b1;
    repeat (2) @(posedge clk);
  endtask

  // Pass a Frame Start from one lane
  task automatic send(int lane, logic [15:0] number);
    @(posedge clk);
    lane_start[lane] <= 1'b1;
    lane_number[lane] <= number;
    @(posedge clk);
    lane_start[lane] <= 1'b0;
    repeat (2) @(posedge clk);
  endtask

  // Pass Frame Starts from two lanes, the second one gap cycles after the first
  task automatic send_two(int lane_a, logic [15:0] number_a, int lane_b, logic [15:0] number_b, int gap);
    @(posedge clk);
    lane_start[lane_a] <= 1'b1;
    lane_number[lane_a] <= number_a;
    repeat (gap) begin
      @(posedge clk);
      lane_start[lane_a] <= 1'b0;
    end
    lane_start[lane_b] <= 1'b1;
    lane_number[lane_b] <= number_b;
    @(posedge clk);
    lane_start[lane_a] <= 1'b0;
    lane_start[lane_b] <= 1'b0;
    repeat (2) @(posedge clk);
  endtask

  // List frame numbers
  function automatic string listed(int numbers [$]);
    string text;
    if (numbers.size() == 0) begin
      return "none";
    end
    foreach (numbers[index]) begin
      text = {text, (index == 0) ? "" : " ", $sformatf("0x%04h", numbers[index])};
    end
    return text;
  endfunction

  // Compare the relays since the last check with the expected ones
  task automatic expect_relays(string step, int expected [$]);
    repeat (SETTLE) @(posedge clk);
    checks++;
    if (relayed == expected) begin
      $display("frame_number test: %s, relayed %s: pass", step, listed(relayed));
    end else begin
      report($sformatf("%s, relayed %s, expected %s", step, listed(relayed), listed(expected)));
    end
    relayed = {};
  endtask

  initial begin
    $display("frame_number test: starting");

    // Relay 0 and then any transceiver number, but never 0 again
    core_reset();
    send(1, 16'h0000);
    send(0, 16'h0000);
    send(2, 16'h0000);
    send(3, 16'h0000);
    expect_relays("check 1, 0 after a core reset", '{16'h0000});
    send(2, 16'h9001);
    send(0, 16'h9001);
    expect_relays("check 2, 0x9001 after 0", '{16'h9001});
    for (int lane = 0; lane < 4; lane++) begin
      send(lane, 16'h0000);
    end
    expect_relays("check 3, 0 after 0x9001", '{});

    // Relay a chain 0, 1 and then a transceiver number
    core_reset();
    send(3, 16'h0000);
    expect_relays("check 4, 0 after a core reset", '{16'h0000});
    send(0, 16'h0001);
    send(2, 16'h0001);
    expect_relays("check 4, 1 after 0", '{16'h0001});
    send(1, 16'h9003);
    expect_relays("check 4, 0x9003 after 1", '{16'h9003});

    // Follow the ordinary rule after a chain of two
    send(0, 16'h9002);
    send(1, 16'h1004);
    expect_relays("check 6, 0x9002 and 0x1004 after 0x9003", '{});
    send(2, 16'h9004);
    expect_relays("check 6, 0x9004 after 0x9003", '{16'h9004});

    // Hold 0x9001 while lane 3 has not taken 0, and offer 1 then
    core_reset();
    waiting <= 4'b1000;
    send(0, 16'h0000);
    expect_relays("check 5, 0 after a core reset", '{16'h0000});
    send(1, 16'h9001);
    send(2, 16'h0001);
    expect_relays("check 5, 0x9001 and 1 while lane 3 has not taken 0", '{});
    waiting <= 4'b0000;
    expect_relays("check 5, 0x9001 and 1 once lane 3 has taken 0", '{16'h9001});

    // Follow the ordinary rule after a chain of one
    core_reset();
    send(0, 16'h0000);
    expect_relays("check 6, 0 after a core reset", '{16'h0000});
    send(3, 16'h9001);
    expect_relays("check 6, 0x9001 after 0", '{16'h9001});
    send(1, 16'h9000);
    send(2, 16'h1002);
    send(3, 16'h9001);
    expect_relays("check 6, 0x9000, 0x1002 and 0x9001 after 0x9001", '{});
    send(0, 16'h9002);
    expect_relays("check 6, 0x9002 after 0x9001", '{16'h9002});

    // Wrap after a chain, so that 1 follows 65,535
    core_reset();
    send(2, 16'h0000);
    expect_relays("check 6, 0 after a core reset", '{16'h0000});
    send(1, 16'hFFFF);
    expect_relays("check 6, 0xffff after 0", '{16'hFFFF});
    send(0, 16'hFFFE);
    expect_relays("check 6, 0xfffe after 0xffff", '{});
    send(3, 16'h0001);
    expect_relays("check 6, 1 after 0xffff", '{16'h0001});

    // Before the first relay a number is held for one cycle only, so 0 and 5
    // meet in the hold when two lanes pass them in the same cycle or one
    // cycle apart
    core_reset();
    send_two(0, 16'h0000, 3, 16'h0005, 0);
    expect_relays("check 7, 0 on lane 0 and 5 on lane 3 together after a core reset", '{16'h0005});
    core_reset();
    send_two(0, 16'h0005, 3, 16'h0000, 0);
    expect_relays("check 7, 5 on lane 0 and 0 on lane 3 together after a core reset", '{16'h0005});
    core_reset();
    send_two(0, 16'h0005, 1, 16'h0000, 1);
    expect_relays("check 7, 5 and 0 a cycle later after a core reset", '{16'h0005});

    $display("frame_number test: %0d checks, %0d failed", checks, errors);
    if (errors == 0) begin
      $display("FRAME NUMBER TEST PASS");
    end else begin
      $display("FRAME NUMBER TEST FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
