// Receiver unit test

`timescale 1ns/1ps

module csi_rx_tb;

  // Entry kinds, as the specification numbers them
  localparam logic [2:0] FRAME_START = 3'd1;
  localparam logic [2:0] LINE_START = 3'd2;
  localparam logic [2:0] LONG_START = 3'd3;
  localparam logic [2:0] PAYLOAD = 3'd4;
  localparam logic [2:0] LONG_END = 3'd5;
  localparam logic [2:0] HEADER_ERROR = 3'd6;
  localparam logic [2:0] HEADER_CORRECTED = 3'd7;

  // Expectation modes
  localparam int EXACT = 0;
  localparam int PREFIX = 1;

  // Cycles from the last word on the port to its LONG_END at the monitor
  localparam int END_LATENCY = 5;

  typedef struct {
    logic [2:0]  kind;
    logic [63:0] data;
    int          mode;
    int          group;
    int          id;
  } expected_t;

  logic        clk = 1'b0;
  logic        reset_n = 1'b0;
  logic [63:0] rx_data = 64'd0;
  logic        rx_valid = 1'b0;
  logic        entry_valid;
  logic [2:0]  entry_kind;
  logic [63:0] entry_data;

  expected_t   expected[$];
  longint      due_cycle[int];
  longint      cycle = 0;
  longint      reset_pulse_at = -1;
  int          next_group = 1;
  int          next_id = 1;
  int          entries_seen = 0;
  int          corrected_seen = 0;
  int          corrected_sent = 0;
  int          latency_worst = 0;
  int          end_slack = 0;
  int          queue_fill = 0;
  int          queue_worst = 0;

  csi_rx dut (
    .clk(clk),
    .reset_n(reset_n),
    .rx_data(rx_data),
    .rx_valid(rx_valid),
    .entry_valid(entry_valid),
    .entry_kind(entry_kind),
    .entry_data(entry_data)
  );

  // Run rx_clk at 156.25 MHz
  always #3.2 clk = ~clk;

  // Give the ECC column of a header bit, from the specification's table
  function automatic logic [5:0] column(input int index);
    logic [143:0] table_columns;
    table_columns = {6'h3B, 6'h37, 6'h2F, 6'h1F, 6'h38, 6'h34, 6'h32, 6'h31,
                     6'h2C, 6'h2A, 6'h29, 6'h26, 6'h25, 6'h23, 6'h1C, 6'h1A,
                     6'h19, 6'h16, 6'h15, 6'h13, 6'h0E, 6'h0D, 6'h0B, 6'h07};
    return table_columns[6 * index +: 6];
  endfunction

  // Build a 32-bit header with its ECC byte
  function automatic logic [31:0] header_word(input logic [7:0] identifier, input logic [15:0] field);
    logic [23:0] bits;
    logic [5:0]  parity;
    bits = {field, identifier};
    parity = 6'd0;
    for (int i = 0; i < 24; i++) begin
      if (bits[i]) begin
        parity = parity ^ column(i);
      end
    end
    return {2'b00, parity, bits};
  endfunction

  // Compute CRC-16 bit by bit, least significant bit of each byte first
  function automatic logic [15:0] crc_of(input byte unsigned bytes[], input int first, input int count);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int n = first; n < first + count; n++) begin
      for (int b = 0; b < 8; b++) begin
        if (crc[0] != bytes[n][b]) begin
          crc = (crc >> 1) ^ 16'h8408;
        end else begin
          crc = crc >> 1;
        end
      end
    end
    return crc;
  endfunction

  // Count the set bits of a flip mask
  function automatic int bit_count(input logic [31:0] mask);
    int count;
    count = 0;
    for (int i = 0; i < 32; i++) begin
      count += int'(mask[i]);
    end
    return count;
  endfunction

  // Add one expectation
  function automatic void expect_entry(input logic [2:0] kind, input logic [63:0] data, input int mode, input int group);
    expected_t item;
    item.kind = kind;
    item.data = data;
    item.mode = mode;
    item.group = group;
    item.id = next_id;
    next_id++;
    expected.push_back(item);
  endfunction

  // Match one entry against the expectations
  function automatic void check_entry(input logic [2:0] kind, input logic [63:0] data);
    int group;
    forever begin
      if (expected.size() == 0) begin
        $fatal(1, "FAIL cycle %0d: unexpected entry kind %0d data %h", cycle, kind, data);
      end
      if ((expected[0].kind == kind) && (expected[0].data == data)) begin
        if (due_cycle.exists(expected[0].id)) begin
          if (cycle > due_cycle[expected[0].id]) begin
            $fatal(1, "FAIL cycle %0d: LONG_END %0d cycles late", cycle, cycle - due_cycle[expected[0].id]);
          end
          if (int'(cycle - due_cycle[expected[0].id]) + END_LATENCY + end_slack > latency_worst) begin
            latency_worst = int'(cycle - due_cycle[expected[0].id]) + END_LATENCY + end_slack;
          end
        end
        void'(expected.pop_front());
        return;
      end
      if (expected[0].mode == PREFIX) begin
        group = expected[0].group;
        while ((expected.size() != 0) && (expected[0].mode == PREFIX) && (expected[0].group == group)) begin
          void'(expected.pop_front());
        end
      end else begin
        $fatal(1, "FAIL cycle %0d: entry kind %0d data %h, expected kind %0d data %h",
               cycle, kind, data, expected[0].kind, expected[0].data);
      end
    end
  endfunction

  // Note the fullest output queue
  always @(posedge clk) begin
    queue_fill = $countones(dut.queue_valid);
    if (queue_fill > queue_worst) begin
      queue_worst = queue_fill;
    end
  end

  // Monitor the entries
  always @(posedge clk) begin
    if (entry_valid) begin
      check_entry(entry_kind, entry_data);
      entries_seen++;
      if ((entry_kind == HEADER_CORRECTED) || ((entry_kind <= LONG_START) && entry_data[16])) begin
        corrected_seen++;
      end
    end
    cycle <= cycle + 1;
  end

  // Pulse the reset for three cycles at a chosen cycle
  always @(posedge clk) begin
    if (cycle == reset_pulse_at) begin
      #0.1;
      reset_n = 1'b0;
      repeat (3) begin
        @(posedge clk);
      end
      #0.1;
      reset_n = 1'b1;
    end
  end

  // Drive a packet's words and then idle cycles with random data
  task automatic drive(input logic [63:0] words[$], input int gap, input int end_id);
    foreach (words[n]) begin
      @(posedge clk);
      #0.1;
      rx_data = words[n];
      rx_valid = 1'b1;
    end
    if (end_id != 0) begin
      due_cycle[end_id] = cycle + longint'(END_LATENCY) + longint'(end_slack);
    end
    repeat (gap) begin
      @(posedge clk);
      #0.1;
      rx_data = {$urandom, $urandom};
      rx_valid = 1'b0;
    end
  endtask

  // Expect the header outcome and tell whether the packet is used. A header
  // error gives bit 0 set for a packet of more than one word. A corrected
  // header sets bit 16 of the packet's start entry, or gives a corrected-header
  // entry to a packet without one.
  function automatic logic expect_header(input logic [31:0] flips, input int run_words, input logic has_start,
                                         output logic [63:0] mark);
    int count;
    count = bit_count(flips);
    mark = 64'd0;
    if ((count >= 2) || (flips[31:30] != 2'b00)) begin
      expect_entry(HEADER_ERROR, {63'd0, run_words > 1}, EXACT, 0);
      return 1'b0;
    end
    if (count == 1) begin
      corrected_sent++;
      if (has_start) begin
        mark = 64'h1_0000;
      end else begin
        expect_entry(HEADER_CORRECTED, 64'd0, EXACT, 0);
      end
    end
    return 1'b1;
  endfunction

  // Send a short packet
  task automatic send_short(input logic [5:0] data_type, input logic [15:0] field, input logic [31:0] flips,
                            input int run_words, input int gap);
    logic [63:0] words[$];
    logic [7:0]  identifier;
    logic [63:0] mark;
    identifier = {2'($urandom), data_type};
    words.push_back({$urandom, header_word(identifier, field) ^ flips});
    for (int n = 1; n < run_words; n++) begin
      words.push_back({$urandom, $urandom});
    end
    if (expect_header(flips, run_words, (data_type == 6'h00) || (data_type == 6'h02), mark)) begin
      if (data_type == 6'h00) begin
        expect_entry(FRAME_START, mark | {48'd0, field}, EXACT, 0);
      end else if (data_type == 6'h02) begin
        expect_entry(LINE_START, mark | {48'd0, field}, EXACT, 0);
      end
    end
    drive(words, gap, 0);
  endtask

  // Send a long packet of random samples; a negative flip index means no flip
  task automatic send_long(input logic [5:0] data_type, input logic [15:0] word_count, input logic [31:0] flips,
                           input int payload_flip, input int crc_flip, input int run_words, input int gap);
    byte unsigned bytes[];
    logic [63:0]  words[$];
    logic [63:0]  word;
    logic [31:0]  samples [2];
    logic [15:0]  crc;
    int           total_words;
    int           byte_count;
    logic [7:0]   identifier;
    int           group;
    int           end_id;
    logic         chirp;
    logic [63:0]  mark;

    // Fill header, payload, CRC and padding
    total_words = (4 + int'(word_count) + 2 + 7) / 8;
    bytes = new[total_words * 8];
    foreach (bytes[n]) begin
      bytes[n] = 8'($urandom);
    end
    identifier = {2'($urandom), data_type};
    {bytes[3], bytes[2], bytes[1], bytes[0]} = header_word(identifier, word_count) ^ flips;
    byte_count = int'(word_count);
    crc = crc_of(bytes, 4, byte_count);
    bytes[4 + byte_count] = crc[7:0];
    bytes[5 + byte_count] = crc[15:8];
    if (crc_flip >= 0) begin
      bytes[4 + byte_count + crc_flip / 8] = bytes[4 + byte_count + crc_flip / 8] ^ (8'd1 << (crc_flip % 8));
    end
    if (payload_flip >= 0) begin
      bytes[4 + payload_flip / 8] = bytes[4 + payload_flip / 8] ^ (8'd1 << (payload_flip % 8));
    end

    // Cut or extend the run
    for (int n = 0; n < run_words; n++) begin
      for (int b = 0; b < 8; b++) begin
        word[8 * b +: 8] = (n < total_words) ? bytes[8 * n + b] : 8'($urandom);
      end
      words.push_back(word);
    end

    // Expect LONG_START, the slot words and LONG_END
    end_id = 0;
    chirp = (data_type == 6'h30) && (word_count == 16'd2048);
    if (expect_header(flips, run_words, chirp, mark) && chirp) begin
      expect_entry(LONG_START, mark, EXACT, 0);
      group = next_group;
      next_group++;
      for (int k = 0; k < 64; k++) begin
        for (int r = 0; r < 4; r++) begin
          for (int half = 0; half < 2; half++) begin
            for (int m = 0; m < 4; m++) begin
              samples[half][8 * m +: 8] = bytes[4 + 16 * (2 * k + half) + 4 * r + m];
            end
          end
          expect_entry(PAYLOAD, {samples[1], samples[0]}, (run_words < 257) ? PREFIX : EXACT, group);
        end
      end
      end_id = next_id;
      expect_entry(LONG_END, {63'd0, (run_words >= 257) && (payload_flip < 0) && (crc_flip < 0)}, EXACT, 0);
    end
    drive(words, gap, end_id);
  endtask

  // Wait for the expectations to drain
  task automatic settle();
    repeat (16) begin
      @(posedge clk);
    end
    foreach (expected[n]) begin
      if (expected[n].mode == EXACT) begin
        $fatal(1, "FAIL cycle %0d: %0d entries missing, first kind %0d", cycle, expected.size(), expected[n].kind);
      end
    end
    expected.delete();
  endtask

  // Check that every corrected header sent so far was counted
  task automatic check_corrected();
    if (corrected_seen != corrected_sent) begin
      $fatal(1, "FAIL %0d corrected headers counted, %0d sent", corrected_seen, corrected_sent);
    end
  endtask

  // Pick a header fault: none, one bit or two bits
  function automatic logic [31:0] random_flips(input int single_percent, input int double_percent);
    int draw;
    int first;
    int second;
    draw = $urandom_range(99);
    first = $urandom_range(31);
    second = (first + 1 + $urandom_range(30)) % 32;
    if (draw < single_percent) begin
      return 32'd1 << first;
    end
    if (draw < single_percent + double_percent) begin
      return (32'd1 << first) | (32'd1 << second);
    end
    return 32'd0;
  endfunction

  // Send a random packet with one idle cycle after it
  task automatic send_random(input int single_percent, input int double_percent);
    logic [31:0] flips;
    int          kind;
    int          run;

    // Draw the packet and its header fault
    flips = random_flips(single_percent, double_percent);
    if (double_percent == 0) begin
      flips = flips & 32'h3FFF_FFFF;
    end
    kind = $urandom_range(9);
    run = 257;
    if (kind == 9) begin
      run = 1 + $urandom_range(255);
    end else if (kind == 8) begin
      run = 258 + $urandom_range(3);
    end

    // Send it
    if (kind < 4) begin
      send_short(6'(kind), 16'($urandom), flips, 1 + $urandom_range(1), 1);
    end else if (kind == 4) begin
      send_long(6'h24, 16'd2048, flips, -1, -1, 257, 1);
    end else begin
      send_long(6'h30, 16'd2048, flips, (kind == 6) ? $urandom_range(16383) : -1, -1, run, 1);
    end
  endtask

  initial begin
    byte unsigned check_bytes[];

    // Check the test's CRC against the standard check value
    check_bytes = new[9];
    foreach (check_bytes[n]) begin
      check_bytes[n] = 8'(8'h31 + n);
    end
    if (crc_of(check_bytes, 0, 9) != 16'h6F91) begin
      $fatal(1, "FAIL test CRC gives %h for 123456789", crc_of(check_bytes, 0, 9));
    end
    $display("csi_rx: test CRC check value 6f91 matches");

    // Reset
    repeat (4) begin
      @(posedge clk);
    end
    #0.1;
    reset_n = 1'b1;
    repeat (2) begin
      @(posedge clk);
    end

    // Short packets of every short data type
    for (int t = 0; t < 16; t++) begin
      for (int n = 0; n < 4; n++) begin
        send_short(6'(t), 16'($urandom), 32'd0, 1 + $urandom_range(2), 1 + $urandom_range(3));
      end
    end
    settle();
    $display("csi_rx: short packets of all 16 short data types pass");

    // Good chirp packets
    for (int n = 0; n < 8; n++) begin
      send_long(6'h30, 16'd2048, 32'd0, -1, -1, 257, 1 + $urandom_range(4));
    end
    settle();
    $display("csi_rx: 8 good chirp packets pass");

    // CRC-bad chirp packets
    send_long(6'h30, 16'd2048, 32'd0, 0, -1, 257, 2);
    send_long(6'h30, 16'd2048, 32'd0, 16383, -1, 257, 2);
    for (int n = 0; n < 6; n++) begin
      send_long(6'h30, 16'd2048, 32'd0, $urandom_range(16383), -1, 257, 2);
    end
    for (int b = 0; b < 16; b++) begin
      send_long(6'h30, 16'd2048, 32'd0, -1, b, 257, 2);
    end
    settle();
    $display("csi_rx: 8 payload-error and 16 CRC-error chirp packets pass");

    // Chirp packets cut short at every length
    for (int length = 1; length < 257; length++) begin
      send_long(6'h30, 16'd2048, 32'd0, -1, -1, length, 1 + $urandom_range(2));
    end
    settle();
    $display("csi_rx: chirp packets cut after 1 to 256 words pass");

    // Chirp packets with words beyond the 257th
    for (int extra = 1; extra < 6; extra++) begin
      send_long(6'h30, 16'd2048, 32'd0, -1, -1, 257 + extra * 3, 1);
    end
    settle();
    $display("csi_rx: over-long chirp packets pass");

    // Long packets of other types or word counts
    for (int t = 16; t < 56; t++) begin
      if (t != 48) begin
        send_long(6'(t), 16'd2048, 32'd0, -1, -1, 257, 1);
      end
    end
    send_long(6'h30, 16'd0, 32'd0, -1, -1, 1, 1);
    send_long(6'h30, 16'd8, 32'd0, -1, -1, 2, 1);
    send_long(6'h30, 16'd2040, 32'd0, -1, -1, 256, 1);
    send_long(6'h30, 16'd2046, 32'd0, -1, -1, 257, 1);
    send_long(6'h30, 16'd2049, 32'd0, -1, -1, 257, 1);
    send_long(6'h30, 16'd4096, 32'd0, -1, -1, 513, 1);
    send_long(6'h31, 16'd2048, 32'd1 << 3, -1, -1, 257, 2);
    send_long(6'h30, 16'd2050, 32'd1 << 20, -1, -1, 257, 2);
    settle();
    $display("csi_rx: other long packets are dropped");

    // Single-bit header errors in each bit
    for (int b = 0; b < 32; b++) begin
      send_short(6'h00, 16'($urandom), 32'd1 << b, 1, 1);
      send_short(6'h02, 16'($urandom), 32'd1 << b, 1, 1);
      send_short(6'h01, 16'($urandom), 32'd1 << b, 1, 1);
      send_long(6'h30, 16'd2048, 32'd1 << b, -1, -1, 257, 2);
    end
    settle();
    $display("csi_rx: single-bit header errors in all 32 bits pass");

    // Double-bit header errors in every pair of bits
    for (int first = 0; first < 32; first++) begin
      for (int second = first + 1; second < 32; second++) begin
        send_short(6'((first + second) % 4), 16'($urandom), (32'd1 << first) | (32'd1 << second), 1, 1);
      end
      send_long(6'h30, 16'd2048, (32'd1 << first) | (32'd1 << ((first + 7) % 32)), -1, -1, 257, 1);
    end
    settle();
    $display("csi_rx: double-bit header errors in all 496 bit pairs pass");

    // Random packets back to back with one idle cycle
    end_slack = 4;
    for (int n = 0; n < 400; n++) begin
      send_random(20, 5);
    end
    settle();
    $display("csi_rx: 400 random packets back to back pass");

    // Corrected chirp packets back to back
    for (int n = 0; n < 12; n++) begin
      send_long(6'h30, 16'd2048, 32'd1 << (n % 30), -1, -1, 257, 1);
    end
    settle();
    check_corrected();
    $display("csi_rx: 12 corrected chirp packets back to back pass");

    // Chirp packets each followed by a corrected Line End and a corrected Line
    // Start one idle cycle apart, the fullest case for the output queue
    for (int n = 0; n < 8; n++) begin
      send_long(6'h30, 16'd2048, 32'd1 << (n + 8), -1, -1, 257, 1);
      send_short(6'h03, 16'(n), 32'd1 << n, 1, 1);
      send_short(6'h02, 16'(n + 1), 32'd1 << (n + 16), 1, 1);
    end
    settle();
    check_corrected();
    $display("csi_rx: 8 chirp packets each with a corrected Line End and Line Start pass, output queue fill up to %0d",
             queue_worst);

    // Random packets back to back, every header corrected
    for (int n = 0; n < 300; n++) begin
      send_random(100, 0);
    end
    settle();
    check_corrected();
    $display("csi_rx: 300 random corrected packets back to back pass, %0d corrected headers counted of %0d sent",
             corrected_seen, corrected_sent);
    end_slack = 0;

    // Reset in the middle of a chirp packet, with the link running through the release
    reset_pulse_at = cycle + 100;
    send_long(6'h30, 16'd2048, 32'd1 << 5, -1, -1, 257, 3);
    for (int n = 0; n < expected.size(); n++) begin
      expected[n].mode = PREFIX;
      expected[n].group = next_group;
    end
    next_group++;
    send_long(6'h30, 16'd2048, 32'd0, -1, -1, 257, 2);
    settle();
    $display("csi_rx: reset in mid-packet drops the rest of the packet");

    // Start a packet in the first cycle after a reset
    @(posedge clk);
    #0.1;
    reset_n = 1'b0;
    repeat (3) begin
      @(posedge clk);
    end
    #0.1;
    reset_n = 1'b1;
    rx_valid = 1'b1;
    rx_data = {32'd0, header_word(8'h02, 16'h1234)};
    expect_entry(LINE_START, 64'h1234, EXACT, 0);
    @(posedge clk);
    #0.1;
    rx_valid = 1'b0;
    settle();

    // Run a Frame Start through the release of a reset
    @(posedge clk);
    #0.1;
    reset_n = 1'b0;
    rx_valid = 1'b1;
    rx_data = {32'd0, header_word(8'h00, 16'h0042)};
    repeat (3) begin
      @(posedge clk);
    end
    #0.1;
    reset_n = 1'b1;
    repeat (4) begin
      @(posedge clk);
    end
    #0.1;
    rx_valid = 1'b0;
    send_short(6'h00, 16'h0043, 32'd0, 1, 2);
    settle();
    $display("csi_rx: the first word after a reset is taken only when it starts a packet");

    $display("csi_rx: %0d entries checked, worst LONG_END latency %0d cycles, output queue fill up to %0d",
             entries_seen, latency_worst, queue_worst);
    $display("csi_rx test PASS");
    $finish;
  end

  // Stop a hung run
  initial begin
    #20ms;
    $fatal(1, "FAIL watchdog");
  end

endmodule
