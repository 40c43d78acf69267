// Chirp merger testbench

`timescale 1ns/1ps

module chirp_merger_tb;

  import chirp_pkg::*;
  import chirp_bench_pkg::*;

  // Bench sizes
  localparam int MAX_FRAMES = 40;
  localparam int MAX_CHIRPS = 128;
  localparam int LINKS = 4;
  localparam int LINK_BUFFER = 320;

  // What was sent for a chirp on one link
  localparam int SENT_GOOD = 0;
  localparam int SENT_CRC = 1;
  localparam int SENT_TRUNCATED = 2;
  localparam int SENT_NOTHING = 3;
  localparam int SENT_NO_LONG = 4;
  localparam int SENT_NO_LINE = 5;
  localparam int SENT_LINE_UNCORRECTABLE = 6;
  localparam int SENT_LONG_UNCORRECTABLE = 7;
  localparam int SENT_LINE_CORRECTED = 8;
  localparam int SENT_LONG_CORRECTED = 9;
  localparam int SENT_PARITY_CORRECTED = 10;
  localparam int SENT_EXTRA_WORDS = 11;
  localparam int SENT_BOTH_CORRECTED = 12;

  // What the output must show for a chirp on one lane
  localparam int EXPECT_STREAM = 0;
  localparam int EXPECT_REBUILD = 1;
  localparam int EXPECT_EITHER = 2;

  // Packet kinds and faults on a link
  localparam int PACKET_FRAME_START = 0;
  localparam int PACKET_FRAME_END = 1;
  localparam int PACKET_LINE_START = 2;
  localparam int PACKET_CHIRP = 3;
  localparam int PACKET_OTHER_TYPE = 4;
  localparam int PACKET_OTHER_COUNT = 5;
  localparam int FAULT_NONE = 0;
  localparam int FAULT_CRC = 1;
  localparam int FAULT_TRUNCATE = 2;
  localparam int FAULT_ECC_DATA = 3;
  localparam int FAULT_ECC_PARITY = 4;
  localparam int FAULT_ECC_DOUBLE = 5;
  localparam int FAULT_ECC_HIGH = 6;
  localparam int FAULT_EXTRA = 7;

  // Payload sources
  localparam int SOURCE_FUNCTION = 0;
  localparam int SOURCE_DIRECTED = 1;

  // Counter order within a lane's register block
  localparam int COUNT_CRC = 0;
  localparam int COUNT_CORRECTED = 1;
  localparam int COUNT_UNCORRECTABLE = 2;
  localparam int COUNT_MISSING = 3;
  localparam int COUNT_REBUILT = 4;
  localparam int COUNT_DROPPED = 5;

  // Register addresses
  localparam logic [7:0] ADDRESS_CONTROL = 8'h00;
  localparam logic [7:0] ADDRESS_CHIRPS = 8'h04;
  localparam logic [7:0] ADDRESS_INTERVAL = 8'h08;
  localparam logic [7:0] ADDRESS_TIMEOUT = 8'h0C;

  // Port-level parts of the rebuild latency that are off the sample's path,
  // at their structural least: receiver and crossing 32, decision 3, the
  // first group's reads 6, readout 2. tests/latency holds the bound to the
  // latency measured inside the design.
  localparam int REBUILD_PATH_OFFSET = 43;

  // Clocks and resets
  real core_period_ns = 0.888889;
  logic clk_core = 1'b0;
  logic cfg_clk = 1'b0;
  logic [3:0] rx_clk = '0;
  logic rst_core_n = 1'b1;
  logic rst_cfg_n = 1'b1;
  logic [3:0] rst_rx_n = '1;

  // Links
  logic [63:0] rx_data [LINKS];
  logic [3:0] rx_valid;

  // Stream output
  logic [255:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic m_axis_tlast;
  logic [20:0] m_axis_tuser;

  // Register port
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  // Test controls
  logic [SCAN_TOP_CHAINS-1:0] scan_out;

  chirp_merger dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .rx_clk0(rx_clk[0]),
    .rx_clk1(rx_clk[1]),
    .rx_clk2(rx_clk[2]),
    .rx_clk3(rx_clk[3]),
    .rst_rx_n0(rst_rx_n[0]),
    .rst_rx_n1(rst_rx_n[1]),
    .rst_rx_n2(rst_rx_n[2]),
    .rst_rx_n3(rst_rx_n[3]),
    .rx_data0(rx_data[0]),
    .rx_data1(rx_data[1]),
    .rx_data2(rx_data[2]),
    .rx_data3(rx_data[3]),
    .rx_valid0(rx_valid[0]),
    .rx_valid1(rx_valid[1]),
    .rx_valid2(rx_valid[2]),
    .rx_valid3(rx_valid[3]),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .cfg_clk(cfg_clk),
    .rst_cfg_n(rst_cfg_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in({SCAN_TOP_CHAINS{1'b0}}),
    .scan_out(scan_out)
  );

  // Run state

  string test_name = "workload";
  int seed = 1;
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;
  longint unsigned ready_random_state = 64'h2545_F491_4F6C_DD1D;
  int fail_count = 0;
  string first_failure = "";
  longint core_cycle = 0;
  longint last_ack_ps = 0;
  real watchdog_ns = 400000.0;

  // Chirp interval of the run's frames. Runs whose cases are not timed against the
  // 2,250-cycle default send their chirps 1,950 cycles apart, which still leaves about
  // 80 idle cycles between a long packet's end and the next Line Start on each link.
  int chirp_interval = 2250;

  // Draw from the bench's own generator
  function automatic longint unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random() % longint'(limit));
  endfunction

  // Record a failed check
  function automatic void fail(string message);
    fail_count++;
    if (fail_count == 1) first_failure = message;
    if (fail_count <= 40) $display("CHECK FAILED at %t: %s", $realtime, message);
  endfunction

  // Read the time through a variable, since Verilator rounds $realtime to the unit in an expression
  function automatic longint now_ps();
    realtime now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  function automatic longint core_period_ps();
    return longint'(core_period_ns * 1000.0);
  endfunction

  // Clocks

  // Link clocks differ by a picosecond or two so that their phases drift
  localparam int RX_HIGH_PS [LINKS] = '{3200, 3200, 3199, 3201};
  localparam int RX_LOW_PS [LINKS] = '{3200, 3201, 3200, 3201};
  int rx_start_ps [LINKS];
  int cfg_start_ps;
  bit clocks_configured = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever begin
      #(core_period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    wait (clocks_configured);
    #(cfg_start_ps * 1ps);
    forever begin
      #5ns;
      cfg_clk = ~cfg_clk;
    end
  end

  for (genvar p = 0; p < LINKS; p++) begin : g_clock
    initial begin
      wait (clocks_configured);
      #(rx_start_ps[p] * 1ps);
      forever begin
        #(RX_LOW_PS[p] * 1ps);
        rx_clk[p] = 1'b1;
        #(RX_HIGH_PS[p] * 1ps);
        rx_clk[p] = 1'b0;
      end
    end
  end

  // Frames and chirps sent

  int frame_count = 0;
  int next_frame_number = 1;
  int frame_cpf [MAX_FRAMES];
  int frame_number [MAX_FRAMES];
  int frame_source [MAX_FRAMES];
  bit frame_opened [MAX_FRAMES];
  bit frame_cut [MAX_FRAMES];
  bit frame_done [MAX_FRAMES];
  int frame_chirps_out [MAX_FRAMES];
  longint frame_start_ps [MAX_FRAMES];
  int frame_interval [MAX_FRAMES];
  longint frame_lag_ps [MAX_FRAMES][LINKS];
  longint frame_start_offset_ps [MAX_FRAMES][LINKS];
  bit frame_silent [MAX_FRAMES][LINKS];
  bit frame_start_lost [MAX_FRAMES][LINKS];
  byte sent_status [MAX_FRAMES][LINKS][MAX_CHIRPS];
  byte expect_kind [MAX_FRAMES][LINKS][MAX_CHIRPS];
  bit manual_send [MAX_FRAMES][LINKS][MAX_CHIRPS];
  longint chirp_extra_ps [MAX_FRAMES][LINKS][MAX_CHIRPS];
  longint long_end_cycle [MAX_FRAMES][LINKS][MAX_CHIRPS];
  longint long_start_ps [MAX_FRAMES][LINKS][MAX_CHIRPS];
  longint line_start_cycle [MAX_FRAMES][LINKS][MAX_CHIRPS];
  longint frame_start_cycle [MAX_FRAMES][LINKS];
  bit constant_payload [MAX_FRAMES][LINKS][MAX_CHIRPS];
  int merge_latency [MAX_FRAMES][MAX_CHIRPS];
  bit merge_measured [MAX_FRAMES][MAX_CHIRPS];
  bit observed_rebuilt [MAX_FRAMES][LINKS][MAX_CHIRPS];
  int rebuild_latency [MAX_FRAMES][MAX_CHIRPS];
  longint first_beat_cycle [MAX_FRAMES][MAX_CHIRPS];
  logic [31:0] first_sample [MAX_FRAMES][LINKS][MAX_CHIRPS];

  // Directed cases from the Python model
  logic [31:0] directed_input [LINKS * 8 * SAMPLES];
  logic [31:0] directed_expected [LINKS * 8 * SAMPLES];
  logic [31:0] directed_status [LINKS * 8];
  logic [31:0] directed_user [8];
  int directed_disagreements = 0;

  // Cosine table for the payload targets
  real cosine_table [360];

  // Open a new frame record
  function automatic int new_frame(int cpf, int source);
    int id;
    id = frame_count;
    if (id >= MAX_FRAMES) begin
      fail("bench frame table full");
      return MAX_FRAMES - 1;
    end
    frame_count++;
    frame_cpf[id] = cpf;
    frame_number[id] = next_frame_number;
    next_frame_number++;
    frame_source[id] = source;
    frame_opened[id] = 1'b1;
    frame_cut[id] = 1'b0;
    frame_done[id] = 1'b0;
    frame_chirps_out[id] = 0;
    frame_start_ps[id] = 0;
    frame_interval[id] = chirp_interval;
    for (int p = 0; p < LINKS; p++) begin
      frame_lag_ps[id][p] = 0;
      frame_start_offset_ps[id][p] = 0;
      frame_silent[id][p] = 1'b0;
      frame_start_lost[id][p] = 1'b0;
      frame_start_cycle[id][p] = -1;
      for (int c = 0; c < MAX_CHIRPS; c++) begin
        sent_status[id][p][c] = SENT_GOOD;
        expect_kind[id][p][c] = EXPECT_STREAM;
        manual_send[id][p][c] = 1'b0;
        chirp_extra_ps[id][p][c] = 0;
        long_end_cycle[id][p][c] = -1;
        long_start_ps[id][p][c] = -1;
        line_start_cycle[id][p][c] = -1;
        constant_payload[id][p][c] = 1'b0;
      end
    end
    for (int c = 0; c < MAX_CHIRPS; c++) begin
      merge_latency[id][c] = -1;
      merge_measured[id][c] = 1'b0;
      rebuild_latency[id][c] = -1;
      first_beat_cycle[id][c] = -1;
    end
    return id;
  endfunction

  // Set what a link sends for a chirp, and what the output must then show
  function automatic void set_status(int frame_id, int link, int chirp, int status);
    sent_status[frame_id][link][chirp] = byte'(status);
    case (status)
      SENT_GOOD, SENT_LINE_CORRECTED, SENT_LONG_CORRECTED, SENT_PARITY_CORRECTED,
      SENT_EXTRA_WORDS, SENT_BOTH_CORRECTED: expect_kind[frame_id][link][chirp] = EXPECT_STREAM;
      default: expect_kind[frame_id][link][chirp] = EXPECT_REBUILD;
    endcase
  endfunction

  function automatic bit status_good(int status);
    return status == SENT_GOOD || status == SENT_LINE_CORRECTED ||
           status == SENT_LONG_CORRECTED || status == SENT_PARITY_CORRECTED ||
           status == SENT_EXTRA_WORDS || status == SENT_BOTH_CORRECTED;
  endfunction

  // Hash a few integers into 32 bits
  function automatic int unsigned mix(int unsigned a, int unsigned b, int unsigned c,
                                      int unsigned d, int unsigned e);
    int unsigned h;
    h = 32'h811C_9DC5;
    h = (h ^ a) * 32'h0100_0193;
    h = (h ^ b) * 32'h0100_0193;
    h = (h ^ c) * 32'h0100_0193;
    h = (h ^ d) * 32'h0100_0193;
    h = (h ^ e) * 32'h0100_0193;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B_3C6D;
    h = h ^ (h >> 12);
    return h;
  endfunction

  // Sample of a target: rotating phasors of several steps and sizes, noise, blanks
  function automatic logic [31:0] function_sample(int link, int frame_id, int chirp, int bin,
                                                  int receiver);
    int kind;
    int start;
    int step;
    int amplitude;
    int degrees;
    int unsigned noise;
    longint i_part;
    longint q_part;
    kind = (bin + link) % 8;
    start = int'(mix(link, bin, receiver, 7, 0) % 360);
    noise = mix(link, frame_id, chirp, bin, receiver);
    step = 0;
    amplitude = 0;
    case (kind)
      0: begin
        step = 60;
        amplitude = 20000;
      end
      1: begin
        step = 90;
        amplitude = 3000;
      end
      2: begin
        step = 330;
        amplitude = 500;
      end
      3: return noise;
      4: begin
        step = 120;
        amplitude = 32767;
      end
      5: begin
        if (link % 2 == 0) return 32'h0;
        return join_sample(longint'(noise % 5) - 2, longint'((noise >> 8) % 3) - 1);
      end
      6: begin
        step = 15;
        amplitude = 9000 + bin * 40;
      end
      default: return join_sample(longint'(noise % 511) - 255, longint'((noise >> 9) % 511) - 255);
    endcase
    degrees = (start + step * (frame_id * 16 + chirp)) % 360;
    i_part = longint'($rtoi(amplitude * cosine_table[degrees] + ((cosine_table[degrees] >= 0) ? 0.5 : -0.5)));
    q_part = longint'($rtoi(amplitude * cosine_table[(degrees + 270) % 360] +
                            ((cosine_table[(degrees + 270) % 360] >= 0) ? 0.5 : -0.5)));
    return join_sample(clamp(i_part, -32768, 32767), clamp(q_part, -32768, 32767));
  endfunction

  // Sample s (bin s / 4, receiver s mod 4) of a chirp as sent on a link
  function automatic logic [31:0] chirp_sample(int link, int frame_id, int chirp, int s);
    if (constant_payload[frame_id][link][chirp]) return join_sample(1000, 0);
    if (frame_source[frame_id] == SOURCE_DIRECTED && chirp < 8) begin
      return directed_input[(link * 8 + chirp) * SAMPLES + s];
    end
    return function_sample(link, frame_id, chirp, s / 4, s % 4);
  endfunction

  // Link drivers

  typedef struct packed {
    longint start_ps;
    logic [7:0] kind;
    logic [15:0] field;
    logic [7:0] frame_id;
    logic [7:0] chirp;
    logic [7:0] fault;
    logic [15:0] fault_arg;
  } packet_t;

  packet_t link_queue [LINKS][$];
  logic [63:0] link_words [LINKS][LINK_BUFFER];
  bit link_abort [LINKS];
  bit link_busy [LINKS];
  int link_packets [LINKS];

  // Queue one packet on a link, sent no earlier than start_ps
  function automatic void queue_packet(int link, longint start, int kind, int field,
                                       int frame_id, int chirp, int fault, int fault_arg);
    packet_t packet;
    packet.start_ps = start;
    packet.kind = 8'(kind);
    packet.field = 16'(field);
    packet.frame_id = 8'(frame_id);
    packet.chirp = 8'(chirp);
    packet.fault = 8'(fault);
    packet.fault_arg = 16'(fault_arg);
    link_queue[link].push_back(packet);
  endfunction

  // Pick two header bits whose flips give an uncorrectable syndrome
  function automatic void uncorrectable_pair(int first_hint, output int first, output int second);
    first = 0;
    second = 1;
    for (int offset = 0; offset < 24; offset++) begin
      for (int other = 0; other < 24; other++) begin
        int candidate;
        candidate = (first_hint + offset) % 24;
        if (other != candidate &&
            !syndrome_correctable(ECC_COLUMN[candidate] ^ ECC_COLUMN[other])) begin
          first = candidate;
          second = other;
          return;
        end
      end
    end
  endfunction

  // Build a packet's words into the link buffer and return their count
  function automatic int build_packet(int link, packet_t packet);
    logic [7:0] bytes [LINK_BUFFER * 8];
    logic [5:0] data_type;
    logic [15:0] field;
    logic [23:0] header;
    logic [7:0] ecc;
    logic [15:0] crc;
    logic [31:0] sample;
    int payload_bytes;
    int total_words;
    int first;
    int second;
    int flip;
    bit long_packet;

    // Choose data type and field
    long_packet = 1'b0;
    payload_bytes = 0;
    case (int'(packet.kind))
      PACKET_FRAME_START: begin
        data_type = TYPE_FRAME_START;
        field = packet.field;
      end
      PACKET_FRAME_END: begin
        data_type = TYPE_FRAME_END;
        field = packet.field;
      end
      PACKET_LINE_START: begin
        data_type = TYPE_LINE_START;
        field = packet.field;
      end
      PACKET_CHIRP: begin
        data_type = TYPE_CHIRP;
        field = 16'd2048;
        long_packet = 1'b1;
        payload_bytes = PAYLOAD_BYTES;
      end
      PACKET_OTHER_TYPE: begin
        data_type = TYPE_OTHER_LONG;
        field = 16'd2048;
        long_packet = 1'b1;
        payload_bytes = PAYLOAD_BYTES;
      end
      default: begin
        data_type = TYPE_CHIRP;
        field = 16'd1024;
        long_packet = 1'b1;
        payload_bytes = 1024;
      end
    endcase

    // Form the header with a random virtual channel and its ECC
    header = {field, 2'(next_random()), data_type};
    ecc = {2'b00, header_parity(header)};
    case (int'(packet.fault))
      FAULT_ECC_DATA: header[packet.fault_arg % 24] = ~header[packet.fault_arg % 24];
      FAULT_ECC_PARITY: ecc[packet.fault_arg % 6] = ~ecc[packet.fault_arg % 6];
      FAULT_ECC_DOUBLE: begin
        uncorrectable_pair(packet.fault_arg, first, second);
        header[first] = ~header[first];
        header[second] = ~header[second];
      end
      FAULT_ECC_HIGH: ecc[6 + packet.fault_arg % 2] = 1'b1;
      default: ;
    endcase
    for (int i = 0; i < LINK_BUFFER * 8; i++) bytes[i] = 8'(next_random());
    bytes[0] = header[7:0];
    bytes[1] = header[15:8];
    bytes[2] = header[23:16];
    bytes[3] = ecc;

    // Fill the payload and its CRC
    total_words = 1;
    if (long_packet) begin
      crc = 16'hFFFF;
      for (int s = 0; s < payload_bytes / 4; s++) begin
        if (int'(packet.kind) == PACKET_CHIRP) begin
          sample = chirp_sample(link, packet.frame_id, packet.chirp, s);
        end else begin
          sample = 32'(next_random());
        end
        for (int b = 0; b < 4; b++) begin
          bytes[4 + 4 * s + b] = sample[8 * b +: 8];
          crc = crc_byte(crc, sample[8 * b +: 8]);
        end
      end
      bytes[4 + payload_bytes] = crc[7:0];
      bytes[5 + payload_bytes] = crc[15:8];
      if (int'(packet.fault) == FAULT_CRC) begin
        flip = int'(packet.fault_arg) % (payload_bytes + 2);
        bytes[4 + flip] = bytes[4 + flip] ^ 8'(1 << (packet.fault_arg % 8));
      end
      total_words = (payload_bytes + 6 + 7) / 8;
      if (int'(packet.fault) == FAULT_TRUNCATE) total_words = int'(packet.fault_arg);
      if (int'(packet.fault) == FAULT_EXTRA) total_words = total_words + int'(packet.fault_arg);
    end

    // Pack bytes into words, byte 0 in bits 7:0
    for (int w = 0; w < total_words; w++) begin
      for (int b = 0; b < 8; b++) link_words[link][w][8 * b +: 8] = bytes[8 * w + b];
    end
    return total_words;
  endfunction

  // Least rx_clk cycles from a Line Start's header word to its long packet's first word.
  // Without a setting a long packet follows its Line Start after one idle cycle, 2 cycles on.
  int long_gap_cycles [LINKS] = '{0, 0, 0, 0};

  for (genvar p = 0; p < LINKS; p++) begin : g_link
    initial begin
      packet_t packet;
      int words;
      bit chirp_packet;
      int since_line;
      rx_valid[p] = 1'b0;
      rx_data[p] = '0;
      link_busy[p] = 1'b0;
      link_packets[p] = 0;
      since_line = 0;
      forever begin
        @(posedge rx_clk[p]);
        since_line++;
        rx_valid[p] <= 1'b0;
        rx_data[p] <= next_random();
        link_busy[p] = 1'b0;
        if (link_queue[p].size() != 0 && now_ps() >= link_queue[p][0].start_ps &&
            !(int'(link_queue[p][0].kind) == PACKET_CHIRP && since_line < long_gap_cycles[p])) begin
          packet = link_queue[p].pop_front();
          words = build_packet(p, packet);
          chirp_packet = int'(packet.kind) == PACKET_CHIRP;
          link_busy[p] = 1'b1;
          link_abort[p] = 1'b0;
          if (int'(packet.kind) == PACKET_LINE_START) since_line = 0;
          for (int i = 0; i < words; i++) begin
            rx_data[p] <= link_words[p][i];
            rx_valid[p] <= 1'b1;
            @(posedge rx_clk[p]);
            since_line++;

            // Note when the receiver takes the first and last words
            if (int'(packet.kind) == PACKET_LINE_START && i == 0) begin
              line_start_cycle[packet.frame_id][p][packet.chirp] = core_cycle;
            end
            if (int'(packet.kind) == PACKET_FRAME_START && i == 0) begin
              frame_start_cycle[packet.frame_id][p] = core_cycle;
            end
            if (chirp_packet && i == 0) begin
              long_start_ps[packet.frame_id][p][packet.chirp] = now_ps();
            end
            if (chirp_packet && i == LONG_WORDS - 1) begin
              long_end_cycle[packet.frame_id][p][packet.chirp] = core_cycle;
            end
            if (link_abort[p]) break;
          end
          rx_valid[p] <= 1'b0;
          link_packets[p]++;
        end
      end
    end
  end

  // Queue a chirp's packets as its status asks
  function automatic void queue_chirp(int link, int frame_id, int chirp, longint start);
    int status;
    int line_fault;
    int long_fault;
    int line_arg;
    int long_arg;
    status = sent_status[frame_id][link][chirp];
    line_fault = FAULT_NONE;
    long_fault = FAULT_NONE;
    line_arg = random_below(24);
    long_arg = random_below(24);
    case (status)
      SENT_CRC: begin
        long_fault = FAULT_CRC;
        long_arg = random_below(2050 * 8);
      end
      SENT_TRUNCATED: begin
        long_fault = FAULT_TRUNCATE;
        long_arg = 2 + random_below(250);
      end
      SENT_LINE_UNCORRECTABLE: line_fault = FAULT_ECC_DOUBLE;
      SENT_LONG_UNCORRECTABLE: long_fault = (random_below(2) == 0) ? FAULT_ECC_DOUBLE : FAULT_ECC_HIGH;
      SENT_LINE_CORRECTED: line_fault = FAULT_ECC_DATA;
      SENT_LONG_CORRECTED: long_fault = FAULT_ECC_DATA;
      SENT_BOTH_CORRECTED: begin
        line_fault = FAULT_ECC_DATA;
        long_fault = FAULT_ECC_DATA;
      end
      SENT_PARITY_CORRECTED: begin
        long_fault = FAULT_ECC_PARITY;
        long_arg = random_below(6);
      end
      SENT_EXTRA_WORDS: begin
        long_fault = FAULT_EXTRA;
        long_arg = 1 + random_below(4);
      end
      default: ;
    endcase
    if (status != SENT_NOTHING && status != SENT_NO_LINE) begin
      queue_packet(link, start, PACKET_LINE_START, chirp, frame_id, chirp, line_fault, line_arg);
    end
    if (status != SENT_NOTHING && status != SENT_NO_LONG) begin
      queue_packet(link, start, PACKET_CHIRP, 2048, frame_id, chirp, long_fault, long_arg);
    end
  endfunction

  // A Frame Start leads chirp 0 by 20 ns. The relayed Frame Start sets the deadlines of
  // chirps 0 to 2, so a longer lead eats into the timeout's margin for lagging links.
  localparam longint FRAME_START_LEAD_PS = 20000;

  // A new frame starts 100 ns after the bench sets it up
  localparam longint SETUP_PS = 100000;

  // Queue a whole frame on every link that is not silent
  function automatic void queue_frame(int frame_id);
    longint interval_ps;
    longint base;
    int cpf;
    interval_ps = longint'(frame_interval[frame_id]) * core_period_ps();
    cpf = frame_cpf[frame_id];
    for (int p = 0; p < LINKS; p++) begin
      if (frame_silent[frame_id][p]) continue;
      base = frame_start_ps[frame_id] + frame_lag_ps[frame_id][p];
      if (!frame_start_lost[frame_id][p]) begin
        queue_packet(p, base - FRAME_START_LEAD_PS + frame_start_offset_ps[frame_id][p], PACKET_FRAME_START,
                     frame_number[frame_id], frame_id, 0, FAULT_NONE, 0);
      end
      for (int c = 0; c < cpf; c++) begin
        if (manual_send[frame_id][p][c]) continue;
        queue_chirp(p, frame_id, c, base + c * interval_ps + chirp_extra_ps[frame_id][p][c]);
      end
      queue_packet(p, base + (cpf - 1) * interval_ps + 1720000, PACKET_FRAME_END,
                   frame_number[frame_id], frame_id, 0, FAULT_NONE, 0);
    end
  endfunction

  // Start time of chirp c of a frame on a link
  function automatic longint chirp_time_ps(int frame_id, int link, int chirp);
    return frame_start_ps[frame_id] + frame_lag_ps[frame_id][link] +
           longint'(chirp) * longint'(frame_interval[frame_id]) * core_period_ps() +
           chirp_extra_ps[frame_id][link][chirp];
  endfunction

  // End of a frame's traffic on its latest link
  function automatic longint frame_end_ps(int frame_id);
    longint latest;
    latest = 0;
    for (int p = 0; p < LINKS; p++) begin
      if (chirp_time_ps(frame_id, p, frame_cpf[frame_id] - 1) > latest) begin
        latest = chirp_time_ps(frame_id, p, frame_cpf[frame_id] - 1);
      end
    end
    return latest + 1800000;
  endfunction

  // Expected counters

  int count_low [LINKS][6];
  int count_high [LINKS][6];
  int rebuilt_seen [LINKS];

  function automatic void clear_expected_counts();
    for (int p = 0; p < LINKS; p++) begin
      rebuilt_seen[p] = 0;
      for (int k = 0; k < 6; k++) begin
        count_low[p][k] = 0;
        count_high[p][k] = 0;
      end
    end
  endfunction

  function automatic void expect_count(int link, int counter, int low, int high);
    count_low[link][counter] += low;
    count_high[link][counter] += high;
  endfunction

  // Add the counts that a chirp's outcome implies
  function automatic void count_outcome(int link, int status, int kind, bit rebuilt);
    bit strict;
    strict = kind != EXPECT_EITHER;
    if (!rebuilt) return;
    case (status)
      SENT_CRC, SENT_TRUNCATED: begin
        if (strict) begin
          expect_count(link, COUNT_CRC, 1, 1);
          if (status == SENT_TRUNCATED) expect_count(link, COUNT_MISSING, 0, 1);
        end else begin
          expect_count(link, COUNT_CRC, 0, 1);
          expect_count(link, COUNT_MISSING, 0, 1);
          expect_count(link, COUNT_DROPPED, 0, 1);
        end
      end
      SENT_NOTHING, SENT_NO_LONG: expect_count(link, COUNT_MISSING, 1, 1);
      SENT_NO_LINE, SENT_LINE_UNCORRECTABLE: begin
        expect_count(link, COUNT_MISSING, 1, 1);
        expect_count(link, COUNT_DROPPED, strict ? 1 : 0, 1);
      end
      SENT_LONG_UNCORRECTABLE: begin
        expect_count(link, COUNT_MISSING, 1, 1);
        expect_count(link, COUNT_DROPPED, 0, 1);
      end
      default: begin
        // A good packet that was not used was dropped, cut by a reset or late
        expect_count(link, COUNT_MISSING, 1, 1);
        expect_count(link, COUNT_DROPPED, 0, 1);
      end
    endcase
  endfunction

  // Add the header counts of a frame's faults as sent
  function automatic void count_headers(int frame_id);
    for (int p = 0; p < LINKS; p++) begin
      if (frame_silent[frame_id][p]) continue;
      for (int c = 0; c < frame_cpf[frame_id]; c++) begin
        case (int'(sent_status[frame_id][p][c]))
          SENT_LINE_CORRECTED, SENT_LONG_CORRECTED, SENT_PARITY_CORRECTED:
            expect_count(p, COUNT_CORRECTED, 1, 1);
          SENT_BOTH_CORRECTED: expect_count(p, COUNT_CORRECTED, 2, 2);
          SENT_LINE_UNCORRECTABLE, SENT_LONG_UNCORRECTABLE:
            expect_count(p, COUNT_UNCORRECTABLE, 1, 1);
          default: ;
        endcase
      end
    end
  endfunction

  // Output checker and reference model

  bit out_started = 1'b0;
  int out_frame = 0;
  int out_index = 0;
  int out_beat = 0;
  int out_next_frame = 0;
  int chirps_out = 0;
  logic [20:0] out_user;
  longint out_first_cycle;
  longint out_group_last_cycle;
  longint out_last_cycle = -1;
  longint last_ready_low_cycle = -1;
  longint last_core_reset_cycle = -1;
  longint previous_last_cycle = -1;
  logic [31:0] observed [LINKS][SAMPLES];
  logic [31:0] model_prev [LINKS][SAMPLES];
  logic [31:0] model_prev2 [LINKS][SAMPLES];
  bit model_prev_holds [LINKS];
  bit deferred [LINKS];
  int deferred_frame [LINKS];
  int deferred_chirp [LINKS];
  logic [31:0] deferred_observed [LINKS][SAMPLES];

  // Figures
  int figure_merge = -1;
  int figure_rebuild_latency = -1;
  int figure_rebuild_cycles = -1;

  // First opened frame at or after an index
  function automatic int next_opened_frame(int from);
    for (int f = from; f < frame_count; f++) begin
      if (frame_opened[f]) return f;
    end
    return -1;
  endfunction

  // Compare a lane's chirp with what the model expects
  function automatic void compare_chirp(int link, int frame_id, int chirp, bit rebuilt,
                                        logic [31:0] seen [SAMPLES],
                                        logic [31:0] want [SAMPLES]);
    int wrong;
    int first_wrong;
    int carried_frame;
    int carried_chirp;
    string carried;
    string how;
    wrong = 0;
    first_wrong = -1;
    for (int s = 0; s < SAMPLES; s++) begin
      if (seen[s] !== want[s]) begin
        wrong++;
        if (first_wrong < 0) first_wrong = s;
      end
    end
    if (wrong != 0) begin
      // Name the chirp sent on the link that a streamed chirp carries instead
      carried = "";
      how = "rebuilt";
      if (!rebuilt) begin
        how = "streamed";
        identify_chirp(link, seen, carried_frame, carried_chirp);
        if (carried_frame < 0) carried = ", no chirp sent on the link";
        else carried = $sformatf(", it carries frame %0d chirp %0d", carried_frame, carried_chirp);
      end
      fail($sformatf("lane %0d frame %0d chirp %0d (%s): %0d of 512 samples differ, first bin %0d receiver %0d: got %08h, expected %08h%s",
                     link, frame_id, chirp, how, wrong, first_wrong / 4, first_wrong % 4, seen[first_wrong],
                     want[first_wrong], carried));
    end
  endfunction

  // Push a lane's chirp into the model's slot history. A slot holds a chirp when its
  // chirp was received good or rebuilt from at least one neighbour.
  function automatic void push_slots(int link, logic [31:0] values [SAMPLES], bit holds);
    for (int s = 0; s < SAMPLES; s++) begin
      model_prev2[link][s] = model_prev[link][s];
      model_prev[link][s] = values[s];
    end
    model_prev_holds[link] = holds;
  endfunction

  // Work out a rebuilt chirp from the lane's slots and its next neighbour
  function automatic void model_rebuild(int link, int frame_id, int chirp, bit next_ok,
                                        output logic [31:0] values [SAMPLES], output bit holds);
    bit prev_ok;
    bit phase_ok;
    logic [31:0] next;
    prev_ok = chirp != 0 && model_prev_holds[link];
    phase_ok = chirp >= 2;
    holds = prev_ok || next_ok;
    for (int s = 0; s < SAMPLES; s++) begin
      next = next_ok ? chirp_sample(link, frame_id, chirp + 1, s) : 32'h0;
      values[s] = rebuild_sample(model_prev[link][s], model_prev2[link][s], next, prev_ok,
                                 phase_ok, next_ok);
    end
  endfunction

  // Check a deferred rebuilt chirp once its next neighbour is known
  function automatic void resolve_deferred(int link, bit next_ok);
    logic [31:0] want [SAMPLES];
    logic [31:0] seen [SAMPLES];
    int frame_id;
    int chirp;
    int differ;
    bit holds;
    frame_id = deferred_frame[link];
    chirp = deferred_chirp[link];
    deferred[link] = 1'b0;
    for (int s = 0; s < SAMPLES; s++) seen[s] = deferred_observed[link][s];
    model_rebuild(link, frame_id, chirp, next_ok, want, holds);
    compare_chirp(link, frame_id, chirp, 1'b1, seen, want);

    // Hold the SV reference to the Python model's expected words
    if (frame_source[frame_id] == SOURCE_DIRECTED && chirp < 8) begin
      differ = 0;
      for (int s = 0; s < SAMPLES; s++) begin
        if (want[s] !== directed_expected[(link * 8 + chirp) * SAMPLES + s]) differ++;
      end
      if (differ != 0) begin
        directed_disagreements++;
        fail($sformatf("lane %0d chirp %0d: the SV reference and the Python model differ in %0d samples",
                       link, chirp, differ));
      end
    end
    push_slots(link, want, holds);
  endfunction

  // Check a deferred rebuilt chirp whose neighbour was lost to a core reset
  function automatic void resolve_either(int link);
    logic [31:0] without_next [SAMPLES];
    logic [31:0] with_next [SAMPLES];
    bit match_without;
    bit match_with;
    bit holds;
    deferred[link] = 1'b0;
    model_rebuild(link, deferred_frame[link], deferred_chirp[link], 1'b0, without_next, holds);
    model_rebuild(link, deferred_frame[link], deferred_chirp[link], 1'b1, with_next, holds);
    match_without = 1'b1;
    match_with = 1'b1;
    for (int s = 0; s < SAMPLES; s++) begin
      if (deferred_observed[link][s] !== without_next[s]) match_without = 1'b0;
      if (deferred_observed[link][s] !== with_next[s]) match_with = 1'b0;
    end
    if (!match_without && !match_with) begin
      fail($sformatf("lane %0d frame %0d chirp %0d: rebuilt samples match neither neighbour rule",
                     link, deferred_frame[link], deferred_chirp[link]));
    end
  endfunction

  // Start a chirp on the output: order, tuser and the neighbours of deferred chirps
  function automatic void begin_chirp(logic [20:0] user);
    int index;
    int want_frame;
    int want_index;
    index = int'(user[15:0]);
    if (!out_started) begin
      want_frame = next_opened_frame(out_next_frame);
      want_index = 0;
    end else if (out_index >= frame_cpf[out_frame] - 1) begin
      want_frame = next_opened_frame(out_frame + 1);
      want_index = 0;
    end else begin
      want_frame = out_frame;
      want_index = out_index + 1;
    end
    if (want_frame < 0) begin
      fail($sformatf("chirp %0d leaves with no frame left to send it", index));
      want_frame = (frame_count > 0) ? frame_count - 1 : 0;
    end
    if (index != want_index) begin
      fail($sformatf("chirp index %0d leaves where chirp %0d of frame %0d was due", index,
                     want_index, want_frame));
    end
    if (user[20] != (index == 0)) begin
      fail($sformatf("chirp %0d: first-chirp flag is %0d", index, user[20]));
    end

    // Measure the previous chirp's latencies now that this chirp's flags are known
    if (pending_valid) begin
      if (pending_frame == want_frame && pending_chirp + 1 == index) measure_pending(user[19:16]);
      else pending_valid = 1'b0;
    end

    // Resolve the deferred rebuilds with this chirp as their next neighbour
    for (int p = 0; p < LINKS; p++) begin
      if (deferred[p]) begin
        if (deferred_frame[p] == want_frame && deferred_chirp[p] + 1 == index) begin
          resolve_deferred(p, !user[16 + p]);
        end else begin
          resolve_deferred(p, 1'b0);
        end
      end
    end
    out_frame = want_frame;
    out_index = (index < frame_cpf[want_frame]) ? index : want_index;
    out_started = 1'b1;
    out_user = user;
  endfunction

  // Latency inputs of the last finished chirp, measured once its next chirp shows its flags
  bit pending_valid = 1'b0;
  int pending_frame;
  int pending_chirp;
  logic [3:0] pending_rebuilt;
  longint pending_first_cycle;
  longint pending_last_cycle;
  longint pending_previous_last_cycle;
  longint pending_ready_low_cycle;

  // Tell whether a long packet that the bench sent whole also reached the tracker whole
  function automatic bit packet_reached(int frame_id, int link, int chirp, bit rebuilt);
    int status;
    status = sent_status[frame_id][link][chirp];
    if (long_end_cycle[frame_id][link][chirp] < 0) return 1'b0;
    return (status_good(status) && !rebuilt) ||
           ((status == SENT_CRC || status == SENT_LINE_UNCORRECTABLE || status == SENT_NO_LINE) &&
            expect_kind[frame_id][link][chirp] == EXPECT_REBUILD);
  endfunction

  // Measure the latency figures of chirp n once chirp n + 1 starts on the output
  function automatic void measure_pending(logic [3:0] next_rebuilt);
    longint reference;
    longint value;
    bit complete;
    int frame_id;
    int chirp;
    frame_id = pending_frame;
    chirp = pending_chirp;
    pending_valid = 1'b0;

    // Merge latency from the slowest end of chirp n + 1, negative when chirp n left first
    complete = 1'b1;
    reference = 0;
    for (int p = 0; p < LINKS; p++) begin
      if (!packet_reached(frame_id, p, chirp + 1, next_rebuilt[p])) complete = 1'b0;
      else if (long_end_cycle[frame_id][p][chirp + 1] > reference) reference = long_end_cycle[frame_id][p][chirp + 1];
    end
    if (complete && pending_ready_low_cycle < reference && last_core_reset_cycle < reference) begin
      value = pending_last_cycle - reference;
      merge_latency[frame_id][chirp] = int'(value);
      merge_measured[frame_id][chirp] = 1'b1;
      if (value > figure_merge) figure_merge = int'(value);
    end

    // Rebuild latency from the rebuilt lanes' end of chirp n + 1
    if (pending_rebuilt == 0) return;
    complete = 1'b1;
    reference = 0;
    for (int p = 0; p < LINKS; p++) begin
      if (pending_rebuilt[p]) begin
        if (!packet_reached(frame_id, p, chirp + 1, next_rebuilt[p])) complete = 1'b0;
        else if (long_end_cycle[frame_id][p][chirp + 1] > reference) reference = long_end_cycle[frame_id][p][chirp + 1];
      end
    end
    for (int p = 0; p < LINKS; p++) begin
      if (!pending_rebuilt[p] && (!packet_reached(frame_id, p, chirp, 1'b0) ||
                                  long_end_cycle[frame_id][p][chirp] >= reference)) begin
        complete = 1'b0;
      end
    end
    if (complete && reference <= pending_first_cycle && pending_ready_low_cycle < reference &&
        last_core_reset_cycle < reference && pending_previous_last_cycle < reference) begin
      value = pending_first_cycle - reference - REBUILD_PATH_OFFSET;
      rebuild_latency[frame_id][chirp] = int'(value);
      if (value > figure_rebuild_latency) figure_rebuild_latency = int'(value);
    end
  endfunction

  // Keep a finished chirp's times, and measure its rebuild cycles at once
  function automatic void measure_chirp(int frame_id, int chirp, logic [3:0] rebuilt);
    longint value;
    pending_valid = chirp + 1 < frame_cpf[frame_id];
    pending_frame = frame_id;
    pending_chirp = chirp;
    pending_rebuilt = rebuilt;
    pending_first_cycle = out_first_cycle;
    pending_last_cycle = out_last_cycle;
    pending_previous_last_cycle = previous_last_cycle;
    pending_ready_low_cycle = last_ready_low_cycle;

    // Rebuild cycles from the first beats of groups 0 and 63
    if (rebuilt != 0 && last_ready_low_cycle < out_first_cycle) begin
      value = ((out_group_last_cycle - out_first_cycle) * 64 + 62) / 63;
      if (value > figure_rebuild_cycles) figure_rebuild_cycles = int'(value);
    end
  endfunction

  // Finish a chirp: check each lane against the model
  function automatic void finish_chirp();
    logic [31:0] want [SAMPLES];
    logic [31:0] seen [SAMPLES];
    logic [3:0] rebuilt;
    int frame_id;
    int chirp;
    int kind;
    int status;
    frame_id = out_frame;
    chirp = out_index;
    rebuilt = out_user[19:16];
    for (int p = 0; p < LINKS; p++) begin
      kind = expect_kind[frame_id][p][chirp];
      status = sent_status[frame_id][p][chirp];
      if (kind == EXPECT_STREAM && rebuilt[p]) begin
        fail($sformatf("lane %0d frame %0d chirp %0d: rebuilt, but it was sent good", p,
                       frame_id, chirp));
      end
      if (kind == EXPECT_REBUILD && !rebuilt[p]) begin
        fail($sformatf("lane %0d frame %0d chirp %0d: streamed, but it must be rebuilt", p,
                       frame_id, chirp));
      end
      for (int s = 0; s < SAMPLES; s++) seen[s] = observed[p][s];
      if (!rebuilt[p]) begin
        for (int s = 0; s < SAMPLES; s++) want[s] = chirp_sample(p, frame_id, chirp, s);
        compare_chirp(p, frame_id, chirp, 1'b0, seen, want);
        push_slots(p, want, 1'b1);
      end else begin
        rebuilt_seen[p]++;
        for (int s = 0; s < SAMPLES; s++) deferred_observed[p][s] = observed[p][s];
        deferred[p] = 1'b1;
        deferred_frame[p] = frame_id;
        deferred_chirp[p] = chirp;
        if (chirp == frame_cpf[frame_id] - 1) resolve_deferred(p, 1'b0);
      end
      count_outcome(p, status, kind, rebuilt[p]);
      observed_rebuilt[frame_id][p][chirp] = rebuilt[p];
      first_sample[frame_id][p][chirp] = observed[p][0];
    end
    if (frame_source[frame_id] == SOURCE_DIRECTED && chirp < 8 &&
        out_user !== directed_user[chirp][20:0]) begin
      fail($sformatf("directed chirp %0d: tuser %06h, the Python model gives %06h", chirp,
                     out_user, directed_user[chirp][20:0]));
    end
    first_beat_cycle[frame_id][chirp] = out_first_cycle;
    measure_chirp(frame_id, chirp, rebuilt);
    previous_last_cycle = out_last_cycle;
    chirps_out++;
    frame_chirps_out[frame_id]++;
    if (chirp == frame_cpf[frame_id] - 1) begin
      frame_done[frame_id] = 1'b1;
      $display("[%t] frame %0d (number %0d) out: %0d chirps, rebuilt per lane %0d %0d %0d %0d",
               $realtime, frame_id, frame_number[frame_id], frame_chirps_out[frame_id],
               rebuilt_seen[0], rebuilt_seen[1], rebuilt_seen[2], rebuilt_seen[3]);
    end
  endfunction

  // Take one accepted beat
  function automatic void accept_beat(logic [255:0] data, logic [20:0] user, logic last);
    int bin;
    int half;
    int channel;
    if (out_beat == 0) begin
      begin_chirp(user);
      out_first_cycle = core_cycle;
    end else if (user !== out_user) begin
      fail($sformatf("tuser changes within chirp %0d at beat %0d: %06h then %06h", out_index,
                     out_beat, out_user, user));
    end
    if (out_beat == 252) out_group_last_cycle = core_cycle;

    // Split the beat into channels
    half = out_beat % 2;
    bin = out_beat / 2;
    for (int c = 0; c < 8; c++) begin
      channel = half * 8 + c;
      observed[channel / 4][4 * bin + channel % 4] = data[32 * c +: 32];
    end
    if (last != (out_beat == BEATS - 1)) begin
      fail($sformatf("tlast is %0d at beat %0d of chirp %0d", last, out_beat, out_index));
    end
    if (out_beat == BEATS - 1) begin
      out_last_cycle = core_cycle;
      finish_chirp();
      out_beat = 0;
    end else begin
      out_beat++;
    end
  endfunction

  // Forget the output in flight at a core reset
  function automatic void note_core_reset();
    for (int p = 0; p < LINKS; p++) begin
      if (deferred[p]) resolve_either(p);
    end
    for (int f = 0; f < frame_count; f++) begin
      if (frame_opened[f] && !frame_done[f]) frame_cut[f] = 1'b1;
    end
    out_beat = 0;
    out_started = 1'b0;
    pending_valid = 1'b0;
    out_next_frame = frame_count;
    clear_expected_counts();
  endfunction

  // Alignment checker

  // Runs that change the frame length or the enable inside a frame may leave a frame with
  // the old or the new length, or skip it, so they judge the cube by alignment alone. Each
  // lane that streams a cube chirp must carry the chirp of the same frame and the same
  // index as every other lane that streams it, and that index must be the chirp's tuser
  // index. The run's last frame must leave whole with all four lanes streamed.
  bit align_check = 1'b0;
  int align_chirps = 0;
  int align_wrong = 0;
  bit align_whole [MAX_FRAMES][MAX_CHIRPS];

  // Find the frame and chirp whose samples a lane carries, or -1
  function automatic void identify_chirp(int link, logic [31:0] seen [SAMPLES], output int frame_id,
                                         output int chirp);
    bit same;
    frame_id = -1;
    chirp = -1;
    for (int f = 0; f < frame_count; f++) begin
      for (int c = 0; c < frame_cpf[f]; c++) begin
        same = 1'b1;
        for (int s = 0; s < SAMPLES && same; s++) begin
          if (seen[s] !== chirp_sample(link, f, c, s)) same = 1'b0;
        end
        if (same) begin
          frame_id = f;
          chirp = c;
          return;
        end
      end
    end
  endfunction

  // Judge one cube chirp by the chirps that its streamed lanes carry
  function automatic void judge_aligned(logic [20:0] user);
    int index;
    int frame_id [LINKS];
    int chirp [LINKS];
    int first;
    string carried;
    bit wrong;
    index = int'(user[15:0]);
    first = -1;
    wrong = 1'b0;
    carried = "";
    for (int p = 0; p < LINKS; p++) begin
      frame_id[p] = -1;
      chirp[p] = -1;
      if (user[16 + p]) begin
        carried = {carried, $sformatf(" lane %0d rebuilt", p)};
        continue;
      end
      identify_chirp(p, observed[p], frame_id[p], chirp[p]);
      if (frame_id[p] < 0) begin
        carried = {carried, $sformatf(" lane %0d no chirp sent", p)};
        wrong = 1'b1;
        continue;
      end
      carried = {carried, $sformatf(" lane %0d frame number %0d chirp %0d", p, frame_number[frame_id[p]],
                                    chirp[p])};
      if (chirp[p] != index) wrong = 1'b1;
      if (first < 0) first = p;
      else if (frame_id[p] != frame_id[first] || chirp[p] != chirp[first]) wrong = 1'b1;
    end
    if (user[20] != (index == 0)) wrong = 1'b1;
    align_chirps++;
    if (wrong) begin
      align_wrong++;
      fail($sformatf("cube chirp %0d (tuser index %0d, first flag %0d) is misaligned:%s", align_chirps - 1,
                     index, user[20], carried));
    end else if (first == 0 && user[19:16] == 4'b0000) begin
      align_whole[frame_id[0]][chirp[0]] = 1'b1;
    end
    chirps_out++;
  endfunction

  // Take one accepted beat for the alignment checker
  function automatic void accept_aligned(logic [255:0] data, logic [20:0] user, logic last);
    int bin;
    int half;
    int channel;
    if (out_beat == 0) out_user = user;
    else if (user !== out_user) begin
      fail($sformatf("tuser changes within a chirp at beat %0d: %06h then %06h", out_beat, out_user, user));
    end
    half = out_beat % 2;
    bin = out_beat / 2;
    for (int c = 0; c < 8; c++) begin
      channel = half * 8 + c;
      observed[channel / 4][4 * bin + channel % 4] = data[32 * c +: 32];
    end
    if (last != (out_beat == BEATS - 1)) begin
      fail($sformatf("tlast is %0d at beat %0d", last, out_beat));
    end
    if (out_beat == BEATS - 1) begin
      judge_aligned(out_user);
      out_beat = 0;
    end else begin
      out_beat++;
    end
  endfunction

  // Close an alignment run: its last frame must have left whole and streamed
  task automatic finish_aligned(input int last_frame, input string where);
    int whole;
    whole = 0;
    for (int c = 0; c < frame_cpf[last_frame]; c++) begin
      if (align_whole[last_frame][c]) whole++;
      else fail($sformatf("%s: chirp %0d of the last frame never left with all four lanes streamed in step",
                          where, c));
    end
    $display("[%t] %s: %0d cube chirps, %0d misaligned, last frame (number %0d) %0d of %0d chirps whole",
             $realtime, where, align_chirps, align_wrong, frame_number[last_frame], whole, frame_cpf[last_frame]);

    // The frames were judged here, not by the frame checker
    for (int f = 0; f < frame_count; f++) frame_done[f] = 1'b1;
    align_check = 1'b0;
  endtask

  // Stream monitor and back-pressure

  int ready_mode = 0;
  int ready_percent = 100;
  int core_reset_edges = 0;
  int core_release_edges = 100;
  bit hold_pending = 1'b0;
  logic [255:0] held_data;
  logic [20:0] held_user;
  logic held_last;

  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

  function automatic longint unsigned next_ready_random();
    ready_random_state = ready_random_state ^ (ready_random_state << 13);
    ready_random_state = ready_random_state ^ (ready_random_state >> 7);
    ready_random_state = ready_random_state ^ (ready_random_state << 17);
    return ready_random_state;
  endfunction

  always @(posedge clk_core) begin
    core_cycle++;
    if (!m_axis_tready) last_ready_low_cycle = core_cycle;

    // Check that the output is idle in a core reset
    if (!rst_core_n) begin
      core_reset_edges++;
      core_release_edges = 0;
      last_core_reset_cycle = core_cycle;
    end else begin
      core_reset_edges = 0;
      core_release_edges++;
    end
    if (core_reset_edges >= 3 && m_axis_tvalid) begin
      fail("m_axis_tvalid is high in a core reset");
    end

    // Check that a beat is held until it is taken
    if (hold_pending && core_release_edges > 4) begin
      if (!m_axis_tvalid) fail("m_axis_tvalid falls before its beat is taken");
      else if (m_axis_tdata !== held_data || m_axis_tuser !== held_user ||
               m_axis_tlast !== held_last) begin
        fail("a beat changes while m_axis_tready is low");
      end
    end
    hold_pending = m_axis_tvalid && !m_axis_tready;
    held_data = m_axis_tdata;
    held_user = m_axis_tuser;
    held_last = m_axis_tlast;

    // Take a beat
    if (m_axis_tvalid && m_axis_tready && core_reset_edges == 0) begin
      if (align_check) accept_aligned(m_axis_tdata, m_axis_tuser, m_axis_tlast);
      else accept_beat(m_axis_tdata, m_axis_tuser, m_axis_tlast);
    end

    // Drive back-pressure
    case (ready_mode)
      READY_HIGH: m_axis_tready <= 1'b1;
      READY_RANDOM: m_axis_tready <= (next_ready_random() % 100) < longint'(ready_percent);
      default: m_axis_tready <= 1'b0;
    endcase
  end

  // Register port

  int cfg_reset_edges = 0;
  int access_limit = 60;
  bit chain_accesses = 1'b0;
  longint access_end_ps = -1;
  logic ack_before = 1'b0;
  logic req_before = 1'b0;

  always @(posedge cfg_clk) begin
    if (!rst_cfg_n) cfg_reset_edges++;
    else cfg_reset_edges = 0;
    if (cfg_reset_edges >= 3 && reg_ack) fail("reg_ack is high in a cfg reset");
    if (rst_cfg_n && cfg_reset_edges == 0 && reg_ack && !ack_before && !req_before) begin
      fail("reg_ack rises without a request");
    end
    ack_before = reg_ack;
    req_before = reg_req;
  end

  // One four-phase access, abandoned when the cfg domain is reset
  task automatic register_access(input bit write, input logic [7:0] address,
                                 input logic [31:0] data, output logic [31:0] read_data,
                                 output bit acknowledged);
    int waited;
    acknowledged = 1'b0;
    read_data = '0;

    // Raise a chained request on the edge that saw the last acknowledge fall
    if (!chain_accesses || now_ps() != access_end_ps) @(posedge cfg_clk);
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    waited = 0;
    forever begin
      @(posedge cfg_clk);
      if (!rst_cfg_n) break;
      if (reg_ack) begin
        read_data = reg_rdata;
        acknowledged = 1'b1;
        last_ack_ps = now_ps();
        break;
      end
      waited++;
      if (waited > access_limit) begin
        fail($sformatf("register access to %02h not acknowledged in %0d cycles", address,
                       access_limit));
        break;
      end
    end
    reg_req <= 1'b0;

    // Wait for the acknowledge to fall
    waited = 0;
    while (acknowledged && rst_cfg_n) begin
      @(posedge cfg_clk);
      if (!reg_ack) break;
      waited++;
      if (waited > access_limit) begin
        fail($sformatf("reg_ack for %02h does not fall", address));
        break;
      end
    end
    access_end_ps = (acknowledged && rst_cfg_n && !reg_ack) ? now_ps() : -1;
  endtask

  task automatic register_read(input logic [7:0] address, output logic [31:0] value);
    bit acknowledged;
    register_access(1'b0, address, '0, value, acknowledged);
  endtask

  task automatic register_write(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] unused;
    bit acknowledged;
    register_access(1'b1, address, value, unused, acknowledged);
  endtask

  task automatic register_expect(input logic [7:0] address, input logic [31:0] value,
                                 input string where);
    logic [31:0] got;
    register_read(address, got);
    if (got !== value) begin
      fail($sformatf("%s: register %02h reads %08h, expected %08h", where, address, got, value));
    end
  endtask

  function automatic logic [7:0] counter_address(int link, int counter);
    return 8'(8'h40 + 8'h20 * link + 4 * counter);
  endfunction

  // Read every counter and compare with the expected range
  task automatic check_counters(input string where);
    logic [31:0] value;
    int low;
    int high;

    // Chain the reads back to back
    chain_accesses = 1'b1;
    for (int p = 0; p < LINKS; p++) begin
      for (int k = 0; k < 6; k++) begin
        register_read(counter_address(p, k), value);
        low = (k == COUNT_REBUILT) ? rebuilt_seen[p] : count_low[p][k];
        high = (k == COUNT_REBUILT) ? rebuilt_seen[p] : count_high[p][k];
        if (int'(value) < low || int'(value) > high) begin
          fail($sformatf("%s: counter %02h (lane %0d) reads %0d, expected %0d to %0d", where,
                         counter_address(p, k), p, value, low, high));
        end
      end
    end
    chain_accesses = 1'b0;
    $display("[%t] %s: counters checked (rebuilt %0d %0d %0d %0d)", $realtime, where,
             rebuilt_seen[0], rebuilt_seen[1], rebuilt_seen[2], rebuilt_seen[3]);
  endtask

  // Scenario helpers

  task automatic wait_until_ps(input longint when);
    while (now_ps() < when) @(posedge clk_core);
  endtask

  task automatic wait_core_cycles(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // Wait for a frame's last chirp to leave
  task automatic wait_frame_done(input int frame_id, input longint limit_ps);
    longint deadline;
    deadline = now_ps() + limit_ps;
    while (!frame_done[frame_id] && now_ps() < deadline) @(posedge clk_core);
    if (!frame_done[frame_id]) begin
      fail($sformatf("frame %0d not finished: %0d of %0d chirps left", frame_id,
                     frame_chirps_out[frame_id], frame_cpf[frame_id]));
    end
  endtask

  // Wait for a frame's chirp to leave
  task automatic wait_chirp_out(input int frame_id, input int chirp, input longint limit_ps);
    longint deadline;
    deadline = now_ps() + limit_ps;
    while (frame_chirps_out[frame_id] <= chirp && now_ps() < deadline) @(posedge clk_core);
    if (frame_chirps_out[frame_id] <= chirp) begin
      fail($sformatf("frame %0d chirp %0d has not left", frame_id, chirp));
    end
  endtask

  // Wait for a long packet to start on a link
  task automatic wait_long_start(input int frame_id, input int link, input int chirp);
    while (long_start_ps[frame_id][link][chirp] < 0) @(posedge rx_clk[link]);
  endtask

  // Wait until every link has sent all it has queued
  task automatic wait_links_idle();
    bit busy;
    busy = 1'b1;
    while (busy) begin
      @(posedge clk_core);
      busy = 1'b0;
      for (int p = 0; p < LINKS; p++) begin
        if (link_queue[p].size() != 0 || link_busy[p]) busy = 1'b1;
      end
    end
  endtask

  function automatic void flush_links();
    for (int p = 0; p < LINKS; p++) begin
      link_queue[p].delete();
      link_abort[p] = 1'b1;
    end
  endfunction

  // Resets, asserted and released at any time
  task automatic pulse_core_reset(input real length_ns);
    rst_core_n = 1'b0;
    note_core_reset();
    #(length_ns * 1ns);
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_rx_reset(input int link, input real length_ns);
    rst_rx_n[link] = 1'b0;
    #(length_ns * 1ns);
    rst_rx_n[link] = 1'b1;
  endtask

  task automatic pulse_cfg_reset(input real length_ns);
    rst_cfg_n = 1'b0;
    #(length_ns * 1ns);
    rst_cfg_n = 1'b1;
  endtask

  task automatic pulse_all_resets(input real length_ns);
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    rst_rx_n = '0;
    note_core_reset();
    #(length_ns * 1ns);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    rst_rx_n = '1;
  endtask

  // Set the frame length and check the rest of the configuration
  task automatic configure(input int cpf);
    register_write(ADDRESS_CHIRPS, cpf);
    register_expect(ADDRESS_CHIRPS, cpf, "configure");

    // Set the run's chirp interval, which a core reset returns to its default
    if (chirp_interval != 2250) begin
      register_write(ADDRESS_INTERVAL, chirp_interval);
      register_expect(ADDRESS_INTERVAL, chirp_interval, "configure");
    end
    register_expect(ADDRESS_CONTROL, 32'h1, "configure");
  endtask

  // Reset everything, start the clocks' traffic and set the frame length
  task automatic start_up(input int cpf, input real reset_ns);
    pulse_all_resets(reset_ns);
    ready_mode = READY_HIGH;
    wait_core_cycles(20);
    configure(cpf);
  endtask

  // Schedule frames back to back from a start time
  function automatic longint frame_length_ps(int frame_id);
    return longint'(frame_cpf[frame_id]) * longint'(frame_interval[frame_id]) * core_period_ps();
  endfunction

  // Give a frame random errors at the given rates in percent
  function automatic void random_errors(int frame_id, int crc_percent, int loss_percent,
                                        int other_percent);
    int draw;
    for (int p = 0; p < LINKS; p++) begin
      for (int c = 0; c < frame_cpf[frame_id]; c++) begin
        draw = random_below(100);
        if (draw < crc_percent) set_status(frame_id, p, c, SENT_CRC);
        else if (draw < crc_percent + loss_percent) set_status(frame_id, p, c, SENT_NOTHING);
        else if (draw < crc_percent + loss_percent + other_percent) begin
          case (random_below(5))
            0: set_status(frame_id, p, c, SENT_TRUNCATED);
            1: set_status(frame_id, p, c, SENT_NO_LONG);
            2: set_status(frame_id, p, c, SENT_LINE_CORRECTED);
            3: set_status(frame_id, p, c, SENT_LONG_CORRECTED);
            default: set_status(frame_id, p, c, SENT_EXTRA_WORDS);
          endcase
        end
      end
    end
  endfunction

  // Relax the outcome of every good chirp of a frame
  function automatic void relax_frame(int frame_id);
    for (int p = 0; p < LINKS; p++) begin
      for (int c = 0; c < frame_cpf[frame_id]; c++) begin
        expect_kind[frame_id][p][c] = EXPECT_EITHER;
      end
    end
  endfunction

  function automatic int lane_rebuilt_count(int frame_id, int link);
    int total;
    total = 0;
    for (int c = 0; c < frame_cpf[frame_id]; c++) begin
      if (!status_good(sent_status[frame_id][link][c])) total++;
    end
    return total;
  endfunction

  // Runs

  // Sustained traffic with random errors
  task automatic run_workload();
    int frames [2];
    longint start;
    $display("[%t] workload: four links at 10 Gb/s, 2,250-cycle chirp interval", $realtime);
    start_up(8, 40.0);
    start = now_ps() + SETUP_PS;
    for (int f = 0; f < 2; f++) begin
      frames[f] = new_frame(8, SOURCE_FUNCTION);
      frame_start_ps[frames[f]] = start;
      for (int p = 0; p < LINKS; p++) frame_lag_ps[frames[f]][p] = 37000 * p + 11000 * f;
      random_errors(frames[f], 5, 3, 3);
      count_headers(frames[f]);
      queue_frame(frames[f]);
      start = start + frame_length_ps(frames[f]);
    end
    wait_frame_done(frames[0], frame_end_ps(frames[0]) - now_ps() + 20000000);
    $display("[%t] workload: frame 0 checked", $realtime);

    // Add random back-pressure in the last frame
    ready_mode = READY_RANDOM;
    ready_percent = 85;
    wait_frame_done(frames[1], frame_end_ps(frames[1]) - now_ps() + 20000000);
    ready_mode = READY_HIGH;
    wait_links_idle();
    wait_core_cycles(200);
    check_counters("workload");
  endtask

  // Register port, counters during traffic, configuration writes and back-pressure
  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] previous [LINKS];
    int frame_a;
    int frame_b;
    int frame_c;
    int frame_d;
    longint start;
    logic [7:0] unmapped [12] = '{8'h10, 8'h14, 8'h20, 8'h3C, 8'h58, 8'h5C, 8'h78, 8'h7C,
                                  8'hB8, 8'hBC, 8'hC0, 8'hFC};
    $display("[%t] registers: defaults", $realtime);
    pulse_all_resets(40.0);
    ready_mode = READY_HIGH;
    wait_core_cycles(20);

    // Check the reset values
    register_expect(ADDRESS_CONTROL, 32'h1, "defaults");
    register_expect(ADDRESS_CHIRPS, 32'd128, "defaults");
    register_expect(ADDRESS_INTERVAL, 32'd2250, "defaults");
    register_expect(ADDRESS_TIMEOUT, 32'd2717, "defaults");
    configure(6);

    // Frame with every kind of packet fault
    $display("[%t] registers: header faults and counters read while they count", $realtime);
    start = now_ps() + SETUP_PS;
    frame_a = new_frame(6, SOURCE_FUNCTION);
    frame_start_ps[frame_a] = start;
    set_status(frame_a, 0, 1, SENT_CRC);
    set_status(frame_a, 0, 2, SENT_LINE_CORRECTED);
    set_status(frame_a, 0, 3, SENT_LONG_CORRECTED);
    set_status(frame_a, 0, 4, SENT_CRC);
    set_status(frame_a, 1, 2, SENT_PARITY_CORRECTED);
    set_status(frame_a, 1, 3, SENT_LINE_UNCORRECTABLE);
    set_status(frame_a, 1, 4, SENT_TRUNCATED);
    set_status(frame_a, 2, 1, SENT_LONG_UNCORRECTABLE);
    set_status(frame_a, 2, 3, SENT_NO_LINE);
    set_status(frame_a, 2, 5, SENT_EXTRA_WORDS);
    set_status(frame_a, 3, 2, SENT_NO_LONG);
    set_status(frame_a, 3, 3, SENT_CRC);
    set_status(frame_a, 3, 4, SENT_CRC);
    queue_frame(frame_a);

    // Read the reset values of the counters while chirp 0 arrives, since the first count
    // comes with the header of chirp 1
    check_counters("defaults");
    count_headers(frame_a);

    // Add long packets of another type and length, which must be discarded without a count
    queue_packet(1, chirp_time_ps(frame_a, 1, 5) - 100000, PACKET_OTHER_TYPE, 2048, frame_a, 5,
                 FAULT_NONE, 0);
    queue_packet(3, chirp_time_ps(frame_a, 3, 5) - 100000, PACKET_OTHER_COUNT, 1024, frame_a, 5,
                 FAULT_NONE, 0);

    // Write the next frame's length while this one runs
    wait_until_ps(chirp_time_ps(frame_a, 0, 3));
    register_write(ADDRESS_CHIRPS, 32'd5);
    register_write(ADDRESS_TIMEOUT, 32'd2600);

    // Read counters while they count
    for (int p = 0; p < LINKS; p++) previous[p] = '0;
    while (now_ps() < frame_end_ps(frame_a)) begin
      for (int p = 0; p < LINKS; p++) begin
        register_read(counter_address(p, COUNT_REBUILT), value);
        if (value < previous[p] || int'(value) > lane_rebuilt_count(frame_a, p)) begin
          fail($sformatf("REBUILT_%0d reads %0d after %0d", p, value, previous[p]));
        end
        previous[p] = value;
      end
    end
    wait_frame_done(frame_a, 20000000);
    wait_core_cycles(100);

    // Read the counters while the long packets of another type and length pass behind the
    // Frame End, so that the next frame starts on an idle link
    check_counters("header faults");

    // Next frame takes the new length, with back-pressure
    $display("[%t] registers: new frame length, random and long back-pressure", $realtime);
    frame_b = new_frame(5, SOURCE_FUNCTION);
    frame_start_ps[frame_b] = now_ps() + SETUP_PS;
    set_status(frame_b, 1, 1, SENT_CRC);
    set_status(frame_b, 2, 3, SENT_NOTHING);
    set_status(frame_b, 0, 4, SENT_CRC);
    queue_frame(frame_b);
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    wait_until_ps(chirp_time_ps(frame_b, 0, 3));

    // Stop the readout in the middle of a chirp for 3,000 cycles
    while (out_beat < 100) @(posedge clk_core);
    ready_mode = READY_LOW;
    wait_core_cycles(3000);
    ready_mode = READY_RANDOM;
    register_write(ADDRESS_TIMEOUT, 32'd2717);

    // Disable the lanes before the next frame opens, and send that frame right behind
    wait_until_ps(chirp_time_ps(frame_b, 0, 4));
    register_write(ADDRESS_CONTROL, 32'h0);
    frame_c = new_frame(4, SOURCE_FUNCTION);
    frame_opened[frame_c] = 1'b0;
    frame_start_ps[frame_c] = frame_start_ps[frame_b] + frame_length_ps(frame_b);
    set_status(frame_c, 0, 1, SENT_CRC);
    set_status(frame_c, 3, 0, SENT_NOTHING);
    queue_frame(frame_c);
    wait_frame_done(frame_b, 20000000);
    ready_mode = READY_HIGH;
    wait_core_cycles(100);
    check_counters("back-pressure");

    // Check field widths, ignored address bits, read-only counters and unmapped addresses
    // while the disabled lanes ignore their links. A lane samples CHIRPS_PER_FRAME only
    // when it opens a frame, and these lanes open none.
    $display("[%t] registers: fields, read-only and unmapped addresses during a frame sent while disabled",
             $realtime);
    register_write(ADDRESS_CHIRPS, 32'hFFFF_FFFF);
    register_expect(ADDRESS_CHIRPS, 32'hFFFF, "chirps field");
    register_write(ADDRESS_INTERVAL, 32'hABCD_1234);
    register_expect(ADDRESS_INTERVAL, 32'h1234, "interval field");
    register_write(ADDRESS_TIMEOUT, 32'h5A5A_9876);
    register_expect(ADDRESS_TIMEOUT, 32'h9876, "timeout field");
    register_expect(8'h05, 32'hFFFF, "address bits 1:0");
    register_expect(8'h0B, 32'h1234, "address bits 1:0");
    register_expect(8'h0E, 32'h9876, "address bits 1:0");
    register_write(8'h0A, 32'd2250);
    register_expect(ADDRESS_INTERVAL, 32'd2250, "write with address bits 1:0 set");
    register_write(8'h0F, 32'd2500);
    register_expect(ADDRESS_TIMEOUT, 32'd2500, "write with address bits 1:0 set");

    // Check that counters ignore writes and that unmapped addresses read zero
    for (int p = 0; p < LINKS; p++) begin
      for (int k = 0; k < 6; k++) register_write(counter_address(p, k), 32'hFFFF_FFFF);
    end
    for (int i = 0; i < 12; i++) begin
      register_write(unmapped[i], 32'hFFFF_FFFF);
      register_expect(unmapped[i], 32'h0, "unmapped address");
    end
    check_counters("after writes to counters");
    register_expect(ADDRESS_CONTROL, 32'h0, "after unmapped writes");
    register_expect(ADDRESS_CHIRPS, 32'hFFFF, "after unmapped writes");
    register_expect(ADDRESS_INTERVAL, 32'd2250, "after unmapped writes");
    register_expect(ADDRESS_TIMEOUT, 32'd2500, "after unmapped writes");
    wait_until_ps(frame_end_ps(frame_c));
    wait_links_idle();

    // Check the control field once the disabled frame has passed, and enable again
    register_write(ADDRESS_CONTROL, 32'hFFFF_FFFF);
    register_expect(ADDRESS_CONTROL, 32'h1, "control field");
    register_write(ADDRESS_CONTROL, 32'h0);
    register_expect(ADDRESS_CONTROL, 32'h0, "control cleared");
    register_write(ADDRESS_CONTROL, 32'h1);
    configure(4);

    // Send a frame whose first count comes at the end of chirp 1, while the counters show
    // that the disabled frame left them unchanged
    frame_d = new_frame(4, SOURCE_FUNCTION);
    frame_start_ps[frame_d] = now_ps() + SETUP_PS;
    set_status(frame_d, 2, 1, SENT_CRC);
    queue_frame(frame_d);
    check_counters("disabled frame");

    // Read the counters once chirp 1 has left, while the fault-free chirps 2 and 3 arrive
    wait_chirp_out(frame_d, 1, frame_end_ps(frame_d) - now_ps() + 20000000);
    check_counters("enabled again");
    wait_frame_done(frame_d, frame_end_ps(frame_d) - now_ps() + 20000000);
  endtask

  // Timing helpers for resets placed against link words

  function automatic longint rx_period_ps(int link);
    return longint'(RX_HIGH_PS[link] + RX_LOW_PS[link]);
  endfunction

  // First rising edge of a link clock at or after a time
  function automatic longint next_rx_edge_ps(int link, longint when);
    longint first;
    longint period;
    first = longint'(rx_start_ps[link] + RX_LOW_PS[link]);
    period = rx_period_ps(link);
    if (when <= first) return first;
    return first + ((when - first + period - 1) / period) * period;
  endfunction

  // Edge at which the receiver takes word 0 of a chirp's long packet, as scheduled
  function automatic longint predicted_long_start(int frame_id, int link, int chirp);
    return next_rx_edge_ps(link, chirp_time_ps(frame_id, link, chirp)) + 3 * rx_period_ps(link);
  endfunction

  task automatic wait_until_exact(input longint when);
    while (now_ps() + 2 * core_period_ps() < when) @(posedge clk_core);
    if (when > now_ps()) #((when - now_ps()) * 1ps);
  endtask

  // Put a chirp's packets at the head of a link's queue
  function automatic void queue_chirp_front(int link, int frame_id, int chirp, longint start);
    packet_t saved [$];
    saved = link_queue[link];
    link_queue[link].delete();
    queue_chirp(link, frame_id, chirp, start);
    foreach (saved[i]) link_queue[link].push_back(saved[i]);
  endfunction

  function automatic void queue_packet_front(int link, longint start, int kind, int field,
                                             int frame_id);
    packet_t saved [$];
    saved = link_queue[link];
    link_queue[link].delete();
    queue_packet(link, start, kind, field, frame_id, 0, FAULT_NONE, 0);
    foreach (saved[i]) link_queue[link].push_back(saved[i]);
  endfunction

  // Reset a receiver a number of words into a chirp's long packet
  task automatic rx_reset_in_packet(input int frame_id, input int link, input int chirp,
                                    input int words, input longint extra_ps,
                                    input real length_ns);
    longint start;
    start = predicted_long_start(frame_id, link, chirp);
    wait_until_exact(start + words * rx_period_ps(link) + extra_ps);
    pulse_rx_reset(link, length_ns);
  endtask

  // Release a core reset so that the receiver of a link takes a packet start first
  task automatic release_core_with_packet(input int link, input int frame_id, input int chirp,
                                          input bit frame_start);
    @(posedge rx_clk[link]);
    #1ns;
    if (frame_start) begin
      queue_packet_front(link, now_ps(), PACKET_FRAME_START, frame_number[frame_id], frame_id);
    end else begin
      queue_chirp_front(link, frame_id, chirp, now_ps());
    end
    @(posedge rx_clk[link]);
    #0.5ns;
    rst_core_n = 1'b1;
  endtask

  // Check the measured merge latency of the rebuilt chirps of a frame
  function automatic void check_merge_limit(int frame_id, string where);
    for (int c = 0; c + 1 < frame_cpf[frame_id]; c++) begin
      bit rebuilt_any;
      rebuilt_any = 1'b0;
      for (int p = 0; p < LINKS; p++) begin
        if (!status_good(sent_status[frame_id][p][c])) rebuilt_any = 1'b1;
      end
      if (!rebuilt_any) continue;
      if (!merge_measured[frame_id][c]) begin
        fail($sformatf("%s: merge latency of chirp %0d not measured", where, c));
      end else if (merge_latency[frame_id][c] > 600) begin
        fail($sformatf("%s: merge latency of chirp %0d is %0d cycles, limit 600", where, c,
                       merge_latency[frame_id][c]));
      end
    end
  endfunction

  // Reset runs

  task automatic run_resets();
    logic [31:0] value;
    logic [31:0] timeout_value;
    bit acknowledged;
    int frame_a;
    int frame_b;
    int frame_c;
    int frame_d;
    int frame_e;
    longint edge_ps;
    longint release_ps;
    longint start;

    // All resets together at the minimum length, from the start state (random with +verilator+rand+reset+2)
    $display("[%t] resets: all resets together for 30 ns from the start state", $realtime);
    ready_mode = READY_HIGH;
    pulse_all_resets(30.0);
    register_access(1'b0, ADDRESS_CONTROL, '0, value, acknowledged);
    if (!acknowledged || value !== 32'h1) begin
      fail($sformatf("read in the first cycle after all resets: acknowledged %0d, data %08h",
                     acknowledged, value));
    end
    register_expect(ADDRESS_CHIRPS, 32'd128, "after all resets");
    register_expect(ADDRESS_INTERVAL, 32'd2250, "after all resets");
    register_expect(ADDRESS_TIMEOUT, 32'd2717, "after all resets");
    configure(8);

    // rx reset alone in mid-packet, then a packet start in the first cycle after it
    $display("[%t] resets: rst_rx_n1 alone for three link cycles in mid-packet", $realtime);
    frame_a = new_frame(8, SOURCE_FUNCTION);
    frame_start_ps[frame_a] = now_ps() + SETUP_PS;
    set_status(frame_a, 3, 1, SENT_CRC);
    manual_send[frame_a][1][3] = 1'b1;
    manual_send[frame_a][2][6] = 1'b1;
    expect_kind[frame_a][1][2] = EXPECT_REBUILD;
    expect_kind[frame_a][1][3] = EXPECT_EITHER;
    queue_frame(frame_a);

    // Read the counters' reset values while chirp 0 arrives, since the first count comes at
    // the end of chirp 1
    check_counters("after all resets");
    wait_long_start(frame_a, 1, 2);
    repeat (100) @(posedge rx_clk[1]);
    edge_ps = now_ps();
    #2.3ns;
    rst_rx_n[1] = 1'b0;
    link_abort[1] = 1'b1;
    queue_chirp_front(1, frame_a, 3, edge_ps + 2 * rx_period_ps(1) + 1);
    #(3 * rx_period_ps(1) * 1ps);
    rst_rx_n[1] = 1'b1;

    // Core reset alone in mid-traffic, with a request raised inside it
    wait_long_start(frame_a, 0, 5);
    wait_chirp_out(frame_a, 3, 10000000);
    $display("[%t] resets: the chirp whose Line Start came in the first cycle after the rx reset was %0s",
             $realtime, observed_rebuilt[frame_a][1][3] ? "rebuilt" : "taken and streamed");
    #500ns;
    $display("[%t] resets: rst_core_n alone for 300 ns in mid-traffic", $realtime);
    flush_links();
    rst_core_n = 1'b0;
    note_core_reset();
    release_ps = 0;
    fork
      begin
        #20ns;
        register_access(1'b0, ADDRESS_CHIRPS, '0, value, acknowledged);
        if (!acknowledged) fail("read raised in a core reset is never acknowledged");
        else if (last_ack_ps <= release_ps || release_ps == 0) fail("read acknowledged inside a core reset");
        else if (value !== 32'd128) fail($sformatf("read raised in a core reset gives %08h, expected the default", value));
      end
      begin
        #300ns;
        release_core_with_packet(2, frame_a, 6, 1'b0);
        release_ps = now_ps();
      end
    join
    register_expect(ADDRESS_INTERVAL, 32'd2250, "after the core reset");
    register_expect(ADDRESS_TIMEOUT, 32'd2717, "after the core reset");
    configure(4);
    expect_count(2, COUNT_DROPPED, 0, 1);
    wait_links_idle();

    // Start the next frame, whose first count comes at chirp 2, and check the counters
    frame_b = new_frame(4, SOURCE_FUNCTION);
    frame_start_ps[frame_b] = now_ps() + SETUP_PS;
    set_status(frame_b, 0, 3, SENT_CRC);
    set_status(frame_b, 2, 2, SENT_NOTHING);
    queue_frame(frame_b);
    check_counters("after the core reset");

    // cfg resets stepped through a read and a write, in mid-traffic
    $display("[%t] resets: rst_cfg_n stepped through each cycle of a read and a write", $realtime);
    timeout_value = 32'd2717;
    for (int step = 0; step < 20; step++) begin
      bit write;
      write = step >= 10;
      fork
        register_access(write, write ? ADDRESS_TIMEOUT : ADDRESS_CHIRPS, 32'd2510 + step, value,
                        acknowledged);
        begin
          @(posedge cfg_clk);
          repeat (step % 10) @(posedge cfg_clk);
          #((1 + random_below(8)) * 1ns);
          pulse_cfg_reset(30.0);
        end
      join
      register_access(1'b0, ADDRESS_CONTROL, '0, value, acknowledged);
      if (!acknowledged || value !== 32'h1) begin
        fail($sformatf("cfg reset at step %0d: first read after it gives %08h (acknowledged %0d)",
                       step, value, acknowledged));
      end
      register_read(ADDRESS_TIMEOUT, value);
      if (value !== timeout_value && !(write && value == 32'd2510 + step)) begin
        fail($sformatf("cfg reset at step %0d: TIMEOUT_CYCLES reads %0d, expected %0d or %0d",
                       step, value, timeout_value, 32'd2510 + step));
      end
      timeout_value = value;
      register_expect(ADDRESS_CHIRPS, 32'd4, "after a cfg reset");
    end
    register_write(ADDRESS_TIMEOUT, 32'd2717);
    wait_frame_done(frame_b, frame_end_ps(frame_b) - now_ps() + 20000000);
    wait_core_cycles(100);
    check_counters("cfg resets");

    // Core resets stepped through a write
    $display("[%t] resets: rst_core_n stepped through a register write", $realtime);
    for (int step = 0; step < 6; step++) begin
      fork
        register_access(1'b1, ADDRESS_CHIRPS, 32'd8, value, acknowledged);
        begin
          @(posedge cfg_clk);
          repeat (step) @(posedge cfg_clk);
          #((1 + random_below(8)) * 1ns);
          pulse_core_reset(30.0);
        end
      join
      if (!acknowledged) fail($sformatf("write across a core reset at step %0d not acknowledged", step));
      register_read(ADDRESS_CHIRPS, value);
      if (value !== 32'd8 && value !== 32'd128) begin
        fail($sformatf("write across a core reset at step %0d leaves CHIRPS_PER_FRAME %0d", step, value));
      end
    end
    configure(8);

    // Start a frame without faults, and check the counters before the resets in its chirp 1
    frame_c = new_frame(8, SOURCE_FUNCTION);
    frame_start_ps[frame_c] = now_ps() + SETUP_PS;
    manual_send[frame_c][1][3] = 1'b1;
    queue_frame(frame_c);
    check_counters("core resets through a write");

    // All resets together in mid-traffic, with accesses in the first cycle after
    $display("[%t] resets: all resets together for 30 ns in mid-traffic", $realtime);
    wait_long_start(frame_c, 3, 1);
    #300ns;
    flush_links();
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    rst_rx_n = '0;
    note_core_reset();
    #30ns;
    rst_cfg_n = 1'b1;
    rst_rx_n = '1;
    fork
      begin
        register_access(1'b0, ADDRESS_CONTROL, '0, value, acknowledged);
        if (!acknowledged || value !== 32'h1) fail("read in the first cycle after all resets in mid-traffic");
      end
      release_core_with_packet(1, frame_c, 3, 1'b0);
    join
    configure(4);
    expect_count(1, COUNT_DROPPED, 0, 1);

    // Leave link 1 the time to finish the chirp it sent at the release. Read the counters
    // once chirp 1 has left, while the fault-free chirps 2 and 3 arrive.
    frame_d = new_frame(4, SOURCE_FUNCTION);
    frame_start_ps[frame_d] = now_ps() + 1000000;
    set_status(frame_d, 1, 1, SENT_CRC);
    set_status(frame_d, 3, 1, SENT_NOTHING);
    queue_frame(frame_d);
    wait_chirp_out(frame_d, 1, frame_end_ps(frame_d) - now_ps() + 20000000);
    check_counters("all resets in mid-traffic");
    wait_frame_done(frame_d, frame_end_ps(frame_d) - now_ps() + 20000000);

    // Frame Start in the first cycle after a core reset, with the default frame length
    $display("[%t] resets: Frame Start in the first link cycle after a core reset", $realtime);
    rst_core_n = 1'b0;
    note_core_reset();
    frame_e = new_frame(128, SOURCE_FUNCTION);
    frame_interval[frame_e] = 2250;
    #30ns;
    release_core_with_packet(0, frame_e, 0, 1'b1);
    start = now_ps() + 450000;
    frame_start_ps[frame_e] = start;
    for (int p = 1; p < LINKS; p++) begin
      queue_packet(p, now_ps() + 400000, PACKET_FRAME_START, frame_number[frame_e], frame_e, 0,
                   FAULT_NONE, 0);
    end
    for (int c = 0; c < 3; c++) begin
      for (int p = 0; p < LINKS; p++) queue_chirp(p, frame_e, c, chirp_time_ps(frame_e, p, c));
    end
    wait_chirp_out(frame_e, 2, 12000000);

    // Read the counters before the deadline of chirp 3 passes, then end the frame
    check_counters("after the Frame Start test");
    pulse_core_reset(30.0);
    wait_links_idle();
    case_first_frame_start_lost();
    case_reset_mid_frame();
    case_lone_frame();
    foreach (LOST_NAME[v]) case_every_frame_start_lost(v);
    case_chirp_zero_on_one_link();
    foreach (DISABLED_NAME[v]) case_disabled_frame_start_lost(v);
  endtask

  // Reset step c's link a number of words into its long packet, and the next link across
  // its Line Start or packet end, in the given chirp
  task automatic rx_reset_step(input int frame_id, input int c, input int chirp, input int words);
    int link;
    longint extra;
    real length_ns;
    int edge_link;
    int edge_words;
    longint edge_extra;
    link = c % 4;
    extra = (c % 8) * 800;
    expect_kind[frame_id][link][chirp] = (words <= 255) ? EXPECT_REBUILD : EXPECT_EITHER;
    length_ns = (c % 3 == 0) ? 50.0 : 3.0 * rx_period_ps(link) / 1000.0;
    edge_link = (c + 1) % 4;
    if (c <= 3) begin
      edge_words = c - 4;
      edge_extra = 2000;
      expect_kind[frame_id][edge_link][chirp] = EXPECT_REBUILD;
    end else if (c == 4) begin
      edge_words = 255;
      edge_extra = 5000;
      expect_kind[frame_id][edge_link][chirp] = EXPECT_REBUILD;
    end else begin
      edge_words = 256;
      edge_extra = 100 + (c - 5) * 1300;
      expect_kind[frame_id][edge_link][chirp] = EXPECT_EITHER;
    end
    fork
      rx_reset_in_packet(frame_id, link, chirp, words, extra, length_ns);
      rx_reset_in_packet(frame_id, edge_link, chirp, edge_words, edge_extra,
                         3.0 * rx_period_ps(edge_link) / 1000.0);
    join
  endtask

  // Receiver and core resets placed across a packet and its FIFO writes
  task automatic run_reset_steps();
    int frame_x;
    int frame_y;
    int link;
    int first;
    int second;
    longint next_start;
    int words_a [14] = '{2, 4, 6, 8, 10, 12, 14, 3, 5, 7, 100, 200, 255, 257};
    int words_core [4] = '{2, 6, 79, 255};
    int chirps_core [4] = '{0, 0, 1, 1};

    // Steps c and c + 2 reset four different links, so they share a chirp. Steps 13 and 14
    // share link 2 and take one frame each.
    int first_step [8] = '{1, 2, 5, 6, 9, 10, 13, 14};
    int second_step [8] = '{3, 4, 7, 8, 11, 12, 0, 0};
    start_up(4, 40.0);
    next_start = now_ps() + SETUP_PS;

    // Place each core reset across a Frame Start's FIFO write or in mid-packet at several
    // pointer values, in a frame of its own. A FIFO that replays stale entries after the
    // reset would reopen that frame. The frame after each reset takes the receiver resets
    // of one or two steps in its chirp 1, at word offsets through a long packet on one link
    // and across the Line Start or the packet end on the next.
    for (int i = 0; i < 8; i++) begin
      link = i % 4;
      frame_x = new_frame(4, SOURCE_FUNCTION);
      frame_start_ps[frame_x] = next_start;
      queue_frame(frame_x);
      if (i < 4) begin
        $display("[%t] reset_steps: rst_core_n %0d ns after the Frame Start on link %0d", $realtime,
                 1 + 4 * i, link);
        wait_until_exact(next_rx_edge_ps(link, chirp_time_ps(frame_x, link, 0) - FRAME_START_LEAD_PS) +
                         rx_period_ps(link) + 1000 + 4000 * i);
      end else begin
        $display("[%t] reset_steps: rst_core_n at word %0d of chirp %0d on link %0d", $realtime,
                 words_core[i - 4], chirps_core[i - 4], link);
        wait_until_exact(predicted_long_start(frame_x, link, chirps_core[i - 4]) +
                         words_core[i - 4] * rx_period_ps(link) + random_below(6000));
      end
      flush_links();
      pulse_core_reset(30.0);
      wait_core_cycles(50);
      configure(4);

      // Give each reset chirp a corrected Line Start header, so that a FIFO that replays stale
      // entries after the reset counts that header twice. The reset may also empty the FIFO
      // before the header entry is read, so one fewer count is allowed.
      first = first_step[i];
      second = second_step[i];
      if (second != 0) begin
        $display("[%t] reset_steps: rst_rx_n steps %0d and %0d in the frame after the core reset",
                 $realtime, first, second);
      end else begin
        $display("[%t] reset_steps: rst_rx_n step %0d in the frame after the core reset", $realtime,
                 first);
      end
      frame_y = new_frame(4, SOURCE_FUNCTION);
      frame_start_ps[frame_y] = now_ps() + SETUP_PS;
      set_status(frame_y, first % 4, 1, SENT_LINE_CORRECTED);
      if (second != 0) set_status(frame_y, second % 4, 1, SENT_LINE_CORRECTED);
      count_headers(frame_y);
      expect_count(first % 4, COUNT_CORRECTED, -1, 0);
      if (second != 0) expect_count(second % 4, COUNT_CORRECTED, -1, 0);
      queue_frame(frame_y);
      fork
        rx_reset_step(frame_y, first, 1, words_a[first - 1]);
        if (second != 0) rx_reset_step(frame_y, second, 1, words_a[second - 1]);
      join

      // Check that the resets fell where they were placed
      if (long_start_ps[frame_y][first % 4][1] != predicted_long_start(frame_y, first % 4, 1)) begin
        fail($sformatf("bench timing: step %0d started at %0d ps, predicted %0d ps", first,
                       long_start_ps[frame_y][first % 4][1], predicted_long_start(frame_y, first % 4, 1)));
      end
      if (second != 0 &&
          long_start_ps[frame_y][second % 4][1] != predicted_long_start(frame_y, second % 4, 1)) begin
        fail($sformatf("bench timing: step %0d started at %0d ps, predicted %0d ps", second,
                       long_start_ps[frame_y][second % 4][1], predicted_long_start(frame_y, second % 4, 1)));
      end

      // Read the counters once chirp 1 has left, while the fault-free chirps 2 and 3 arrive
      wait_chirp_out(frame_y, 1, frame_end_ps(frame_y) - now_ps() + 20000000);
      check_counters("after a core reset and rx reset steps");
      wait_frame_done(frame_y, frame_end_ps(frame_y) - now_ps() + 20000000);

      // Leave the next Frame Start until chirp 3 has left
      next_start = frame_start_ps[frame_y] + frame_length_ps(frame_y) + 400 * core_period_ps();
      if (next_start < now_ps() + SETUP_PS) next_start = now_ps() + SETUP_PS;
    end
  endtask

  // Review runs

  // One CRC error, and lanes rebuilding on different phases
  task automatic run_review_latency();
    int frame_phases;
    start_up(10, 40.0);

    // Two and three lanes rebuilding on the odd chirps and lane 3 alone on chirps 2, 4 and
    // 6, with each link's chirps shifted a link cycle at a time. Chirp 6 is lane 3's single
    // CRC error, with chirps 7 and 8 good, so chirp 8 arrives during its rebuild and must
    // be stored and streamed.
    $display("[%t] review_latency: lanes rebuilding on different phases at the 2,250-cycle interval",
             $realtime);
    frame_phases = new_frame(10, SOURCE_FUNCTION);
    frame_start_ps[frame_phases] = now_ps() + SETUP_PS;
    for (int c = 1; c < 11; c += 2) begin
      set_status(frame_phases, 0, c, SENT_CRC);
      set_status(frame_phases, 1, c, SENT_CRC);
      if (c >= 5) set_status(frame_phases, 2, c, SENT_CRC);
    end
    for (int c = 2; c < 8; c += 2) set_status(frame_phases, 3, c, SENT_CRC);

    // Lose chirps 0 and 1 on lane 2 and send chirp 2 as 1000 + 0j. Chirp 0 is rebuilt from
    // neither neighbour, so chirp 1 must be rebuilt from chirp 2 alone.
    $display("[%t] review_latency: lane 2 loses chirps 0 and 1, and sends chirp 2 as 1000 + 0j",
             $realtime);
    set_status(frame_phases, 2, 0, SENT_CRC);
    set_status(frame_phases, 2, 1, SENT_CRC);
    constant_payload[frame_phases][2][2] = 1'b1;

    // Make the Line Start of chirp 5 uncorrectable on lane 3, after chirp 4 failed its CRC.
    // The long packet of chirp 5 follows no good Line Start, so it is dropped and settles
    // chirp 5 as missing, and chirp 4 is rebuilt from chirp 3 alone within the merge bound.
    $display("[%t] review_latency: lane 3 fails the CRC of chirp 4 and sends chirp 5 with an uncorrectable Line Start",
             $realtime);
    set_status(frame_phases, 3, 5, SENT_LINE_UNCORRECTABLE);
    count_headers(frame_phases);
    for (int c = 0; c < 10; c++) begin
      chirp_extra_ps[frame_phases][1][c] = (c % 10) * rx_period_ps(1);
      chirp_extra_ps[frame_phases][2][c] = (c % 7) * rx_period_ps(2);
      chirp_extra_ps[frame_phases][3][c] = (c % 8) * rx_period_ps(3);
      chirp_extra_ps[frame_phases][0][c] = ((c + 3) % 5) * rx_period_ps(0);
    end
    queue_frame(frame_phases);
    wait_frame_done(frame_phases, frame_end_ps(frame_phases) - now_ps() + 20000000);
    wait_core_cycles(100);
    check_counters("lanes rebuilding together");
    check_merge_limit(frame_phases, "one, two and three lanes rebuilding");

    // Report the chirp rebuilt after one rebuilt from neither neighbour
    $display("[%t] review_latency: lane 2 chirp 1, rebuilt after chirp 0 was rebuilt from neither neighbour, starts with I %0d Q %0d",
             $realtime, sample_i(first_sample[frame_phases][2][1]),
             sample_q(first_sample[frame_phases][2][1]));
    if (first_sample[frame_phases][2][1] !== join_sample(1000, 0)) begin
      fail($sformatf("lane 2 chirp 1 must be rebuilt from chirp 2 alone as 1000 + 0j, but reads %0d + %0dj",
                     sample_i(first_sample[frame_phases][2][1]),
                     sample_q(first_sample[frame_phases][2][1])));
    end

    // Report the merge of chirp 4 against the slowest end of chirp 5
    if (merge_measured[frame_phases][4] && merge_latency[frame_phases][4] >= 0) begin
      $display("[%t] review_latency: merged chirp 4 left %0d cycles after the slowest end of chirp 5, limit 600",
               $realtime, merge_latency[frame_phases][4]);
    end else if (merge_measured[frame_phases][4]) begin
      $display("[%t] review_latency: merged chirp 4 left %0d cycles before the slowest end of chirp 5, limit 600 after it",
               $realtime, -merge_latency[frame_phases][4]);
    end
  endtask

  // Stop the readout for a number of cycles once a frame's chirp has reached a beat
  task automatic hold_readout(input int frame_id, input int chirp, input int beat,
                              input int cycles);
    while (frame_chirps_out[frame_id] < chirp ||
           (frame_chirps_out[frame_id] == chirp && out_beat < beat)) begin
      @(posedge clk_core);
    end
    ready_mode = READY_LOW;
    wait_core_cycles(cycles);
    ready_mode = READY_HIGH;
  endtask

  // The n + 2 rule under back-pressure, and long back-pressure during rebuilds
  task automatic run_review_backpressure();
    int frame_x;
    int frame_y;
    int frame_w;
    int stalled_index;
    int measured;
    bit stall_now;
    longint limit;
    longint early_ps;
    logic [31:0] missing_before;
    logic [31:0] dropped_before;
    start_up(8, 40.0);

    // Stop the readout before the frame, so that chirps 0 to 3 fill the bank quarters.
    // Chirp 4 is CRC-bad on lane 1 and cannot be rebuilt, so chirp 6 is dropped.
    $display("[%t] review_backpressure: n + 2 arrives before the rebuild of n can start", $realtime);
    frame_x = new_frame(8, SOURCE_FUNCTION);
    frame_start_ps[frame_x] = now_ps() + SETUP_PS;
    set_status(frame_x, 1, 4, SENT_CRC);
    expect_kind[frame_x][1][6] = EXPECT_REBUILD;
    queue_frame(frame_x);
    ready_mode = READY_LOW;

    // Lengthen the frames that follow once this one is open
    wait_long_start(frame_x, 1, 1);
    register_write(ADDRESS_CHIRPS, 32'd8);
    wait_long_start(frame_x, 1, 6);
    wait_core_cycles(300);

    // Release the readout with every quarter full, and hold it again inside chirps 0, 1 and
    // 2 while the lanes have their next chirp ready for the quarter being read. A lane that
    // started into a quarter before its last beat had left would overwrite the groups not
    // yet read, and the samples of that chirp would differ at the output.
    $display("[%t] review_backpressure: readout held in chirps 0, 1 and 2 while the lanes wait for their quarters",
             $realtime);
    ready_mode = READY_HIGH;
    hold_readout(frame_x, 0, 200, 300);
    hold_readout(frame_x, 1, 0, 600);
    hold_readout(frame_x, 2, 100, 300);
    wait_frame_done(frame_x, frame_end_ps(frame_x) - now_ps() + 20000000);
    wait_core_cycles(100);

    // Start the next frame, whose first counts come at chirp 2, and check these counters
    frame_y = new_frame(8, SOURCE_FUNCTION);
    frame_start_ps[frame_y] = now_ps() + SETUP_PS;
    relax_frame(frame_y);
    set_status(frame_y, 0, 2, SENT_CRC);
    set_status(frame_y, 0, 5, SENT_CRC);
    set_status(frame_y, 3, 3, SENT_NOTHING);
    set_status(frame_y, 3, 7, SENT_NOTHING);
    set_status(frame_y, 1, 6, SENT_CRC);
    set_status(frame_y, 2, 6, SENT_CRC);
    set_status(frame_y, 2, 7, SENT_CRC);
    queue_frame(frame_y);
    register_expect(counter_address(1, COUNT_DROPPED), 32'd1, "n + 2 dropped");
    register_expect(counter_address(1, COUNT_MISSING), 32'd1, "n + 2 missing");
    register_expect(counter_address(1, COUNT_CRC), 32'd1, "n CRC-bad");
    check_counters("n + 2 rule");

    // Stop the readout for 4,000 cycles inside the rebuilds of chirps 2 and 6
    $display("[%t] review_backpressure: long back-pressure during rebuilds", $realtime);
    stalled_index = -1;
    stall_now = 1'b0;
    limit = frame_end_ps(frame_y) + 40000000;
    while (!frame_done[frame_y] && now_ps() < limit) begin
      @(posedge clk_core);
      if (out_started && out_frame == frame_y && out_beat > 40 && out_user[19:16] != 0 &&
          out_index != stalled_index) begin
        stalled_index = out_index;
        stall_now = out_index == 2 || out_index == 6;
        if (stall_now) begin
          ready_mode = READY_LOW;
          wait_core_cycles(4000);
          ready_mode = READY_HIGH;
        end
      end
    end
    wait_frame_done(frame_y, 1000);

    // The rebuilt chirps that started unhindered give the rebuild latency
    measured = 0;
    for (int c = 0; c < 8; c++) begin
      if (rebuild_latency[frame_y][c] >= 0) begin
        measured++;
        if (rebuild_latency[frame_y][c] > 24) begin
          fail($sformatf("rebuild latency of chirp %0d is %0d cycles, limit 24", c,
                         rebuild_latency[frame_y][c]));
        end
      end
    end
    if (measured == 0) fail("no rebuild latency measured in the back-pressure frame");

    // Stop the readout for about 13,000 cycles from before an eight-chirp frame, so that
    // chirps 0 to 3 fill the bank quarters and chirps 4 to 6 the windows. Lane 1 rebuilds
    // chirp 1 into its quarter while the readout is stopped, and lane 3 loses chirp 6.
    // Link 2 loses chirp 6 and announces chirp 7
    // 350 cycles early, beyond lane 2's window, then sends chirp 7 on time. The readout
    // restarts 675 cycles before chirp 7, and chirp 7 enters the windows about 520 cycles
    // later, between its two Line Starts on link 2. Chirp 7 is then at the highest index
    // seen on link 2, so lane 2 settles it missing at once and drops the packet that
    // follows. The other lanes take chirp 7, whose deadline from the early Line Start falls
    // about 250 cycles after its packet ends.
    $display("[%t] review_backpressure: about 13,000 cycles without m_axis_tready, link 2 announcing chirp 7 early while the windows are full",
             $realtime);
    frame_w = new_frame(8, SOURCE_FUNCTION);
    frame_start_ps[frame_w] = now_ps() + SETUP_PS;
    set_status(frame_w, 1, 1, SENT_CRC);
    set_status(frame_w, 2, 6, SENT_NOTHING);
    set_status(frame_w, 3, 6, SENT_NOTHING);
    expect_kind[frame_w][2][7] = EXPECT_REBUILD;
    queue_frame(frame_w);
    ready_mode = READY_LOW;

    // Put the early Line Start of chirp 7 ahead of its Line Start, long packet and Frame End
    early_ps = chirp_time_ps(frame_w, 2, 7) - 350 * core_period_ps();
    link_queue[2].insert(link_queue[2].size() - 3,
                         '{start_ps: early_ps, kind: 8'(PACKET_LINE_START), field: 16'd7,
                           frame_id: 8'(frame_w), chirp: 8'd7, fault: 8'(FAULT_NONE),
                           fault_arg: 16'd0});

    // Check the last frames' counters while chirp 0 arrives, since the first count comes at
    // the end of chirp 1
    check_counters("long back-pressure");
    register_read(counter_address(2, COUNT_MISSING), missing_before);
    register_read(counter_address(2, COUNT_DROPPED), dropped_before);

    // Restart the readout between the two Line Starts
    wait_until_ps(chirp_time_ps(frame_w, 2, 7) - 675 * core_period_ps());
    ready_mode = READY_HIGH;
    wait_frame_done(frame_w, frame_end_ps(frame_w) - now_ps() + 20000000);
    wait_core_cycles(100);

    // Check lane 2's missing and dropped counts
    register_expect(counter_address(2, COUNT_MISSING), missing_before + 32'd2,
                    "chirps 6 and 7 missing on lane 2");
    register_expect(counter_address(2, COUNT_DROPPED), dropped_before + 32'd1,
                    "chirp 7 dropped on lane 2");
    check_counters("early Line Start");
  endtask

  // Directed cases from the Python model: rotating targets, blanked and tiny samples
  task automatic run_review_directed();
    int frame_directed;
    int status;
    int rebuilt_chirps;
    start_up(8, 40.0);
    if (directed_user[0][20] !== 1'b1) fail("directed cases not loaded from tests/cases/bench");
    frame_directed = new_frame(8, SOURCE_DIRECTED);
    frame_start_ps[frame_directed] = now_ps() + SETUP_PS;
    for (int p = 0; p < LINKS; p++) begin
      for (int c = 0; c < 8; c++) begin
        status = int'(directed_status[p * 8 + c]);
        set_status(frame_directed, p, c, status);
      end
    end

    // Lagging links must not change a rebuilt word or a flag
    frame_lag_ps[frame_directed][0] = 100 * core_period_ps();
    frame_lag_ps[frame_directed][2] = 300 * core_period_ps();
    queue_frame(frame_directed);
    $display("[%t] review_directed: the directed case, with links 0 and 2 lagging", $realtime);
    wait_frame_done(frame_directed, frame_end_ps(frame_directed) - now_ps() + 20000000);
    wait_core_cycles(100);
    check_counters("directed");
    rebuilt_chirps = 0;
    for (int p = 0; p < LINKS; p++) rebuilt_chirps += lane_rebuilt_count(frame_directed, p);
    $display("[%t] review_directed: %0d rebuilt chirps a frame held to the Python model, %0d disagreements",
             $realtime, rebuilt_chirps, directed_disagreements);
  endtask

  // Receivers held in reset, silent links and long losses
  task automatic run_review_silent();
    int frame_s0;
    int frame_s1;
    int frame_s2;
    int frame_s3;
    longint line_edge;
    logic [31:0] value;
    start_up(9, 40.0);

    // rx reset held after a Line Start, and seven chirps lost then recovered
    $display("[%t] review_silent: rx reset held after a Line Start, seven chirps lost, a burst of corrected headers",
             $realtime);
    frame_s0 = new_frame(9, SOURCE_FUNCTION);
    frame_start_ps[frame_s0] = now_ps() + SETUP_PS;
    for (int c = 1; c <= 7; c++) set_status(frame_s0, 1, c, SENT_NOTHING);
    for (int c = 4; c <= 6; c++) expect_kind[frame_s0][2][c] = EXPECT_REBUILD;

    // Send chirps 1 to 5 on link 0 back to back, each Line Start and long packet with a
    // corrected header, so that its receiver writes one FIFO entry more than it has cycles
    // for each chirp. Every one of the ten corrected headers must be counted. The burst
    // brings link 0's chirp 5 about 310 cycles early, which moves the frame's reference and
    // leaves the other links' chirps about 320 cycles inside their deadlines.
    for (int c = 1; c <= 5; c++) begin
      set_status(frame_s0, 0, c, SENT_BOTH_CORRECTED);
      chirp_extra_ps[frame_s0][0][c] = -(c - 1) * 200 * core_period_ps();
    end
    count_headers(frame_s0);

    // Link 3 silent for a whole frame
    frame_s1 = new_frame(4, SOURCE_FUNCTION);
    frame_start_ps[frame_s1] = frame_start_ps[frame_s0] + frame_length_ps(frame_s0);
    frame_silent[frame_s1][3] = 1'b1;
    for (int c = 0; c < 4; c++) set_status(frame_s1, 3, c, SENT_NOTHING);
    set_status(frame_s1, 0, 3, SENT_CRC);
    frame_s2 = new_frame(4, SOURCE_FUNCTION);
    frame_start_ps[frame_s2] = frame_start_ps[frame_s1] + frame_length_ps(frame_s1);
    set_status(frame_s2, 3, 1, SENT_CRC);
    queue_frame(frame_s0);
    queue_frame(frame_s1);
    queue_frame(frame_s2);

    // Shorten the frames that follow
    wait_until_ps(chirp_time_ps(frame_s0, 0, 2));
    register_write(ADDRESS_CHIRPS, 32'd4);
    line_edge = predicted_long_start(frame_s0, 2, 4) - 2 * rx_period_ps(2);
    wait_until_exact(line_edge + rx_period_ps(2) / 2);
    rst_rx_n[2] = 1'b0;
    wait_until_exact(chirp_time_ps(frame_s0, 2, 7) - 100000);
    rst_rx_n[2] = 1'b1;
    wait_frame_done(frame_s0, frame_end_ps(frame_s0) - now_ps() + 20000000);
    $display("[%t] review_silent: link 3 silent for a frame", $realtime);
    wait_frame_done(frame_s1, frame_end_ps(frame_s1) - now_ps() + 20000000);

    // Read the counters once chirp 1 of the last frame has left, while the fault-free
    // chirps 2 and 3 arrive
    wait_chirp_out(frame_s2, 1, frame_end_ps(frame_s2) - now_ps() + 20000000);
    register_read(counter_address(0, COUNT_CORRECTED), value);
    $display("[%t] review_silent: HEADER_CORRECTED_0 reads %0d after the burst of 10 corrected headers",
             $realtime, value);
    if (value != 32'd10) begin
      fail($sformatf("HEADER_CORRECTED_0 reads %0d after a burst of 10 corrected headers on link 0",
                     value));
    end
    check_counters("silent links");
    wait_frame_done(frame_s2, frame_end_ps(frame_s2) - now_ps() + 20000000);

    // Link 0 silent since a core reset while back-pressure holds
    $display("[%t] review_silent: link 0 silent since a core reset, readout stopped", $realtime);
    wait_links_idle();
    pulse_core_reset(30.0);
    wait_core_cycles(50);
    configure(8);
    frame_s3 = new_frame(8, SOURCE_FUNCTION);

    // Repeat the last number before the reset, which a core reset forgets, so the frame opens
    frame_number[frame_s3] = frame_number[frame_s2];
    frame_start_ps[frame_s3] = now_ps() + SETUP_PS;
    relax_frame(frame_s3);
    frame_silent[frame_s3][0] = 1'b1;
    for (int c = 0; c < 8; c++) set_status(frame_s3, 0, c, SENT_NOTHING);
    set_status(frame_s3, 2, 3, SENT_CRC);
    queue_frame(frame_s3);
    ready_mode = READY_LOW;
    wait_until_ps(chirp_time_ps(frame_s3, 1, 6));
    ready_mode = READY_HIGH;
    wait_frame_done(frame_s3, frame_end_ps(frame_s3) - now_ps() + 30000000);
    wait_core_cycles(100);
    check_counters("silent link under back-pressure");
  endtask

  // Back-to-back frames, lagging links, copies of Frame Start and a frame gap, then a
  // frame relayed with enable low right behind one that every lane ends with a rebuild
  task automatic run_review_frames();
    int frames [3];
    int quick [3];
    int lead;
    logic [31:0] corrected_before;
    longint start;
    start_up(4, 40.0);
    $display("[%t] review_frames: back-to-back frames, link 2 lagging by 400 cycles", $realtime);

    // Leave a gap of 2,000 cycles before the last frame. A deadline taken from a lane's own
    // last Line Start would then pass before the packets of chirps 0 to 2 end.
    start = now_ps() + SETUP_PS;
    for (int f = 0; f < 3; f++) begin
      frames[f] = new_frame(4, SOURCE_FUNCTION);
      if (f == 2) start = start + 2000 * core_period_ps();
      frame_start_ps[frames[f]] = start;
      start = start + frame_length_ps(frames[f]);
      if (f < 2) frame_lag_ps[frames[f]][2] = 400 * core_period_ps();
    end

    // Last chirp lost on one lane and on the lagging lane, and CRC-bad on another, across
    // the boundary of back-to-back frames. Then CRC-bad on lane 0 before the gap.
    set_status(frames[0], 1, 3, SENT_NOTHING);
    set_status(frames[0], 2, 3, SENT_NOTHING);
    set_status(frames[0], 3, 3, SENT_CRC);
    set_status(frames[1], 0, 3, SENT_CRC);

    // Copies of Frame Start 50 cycles apart
    frame_start_offset_ps[frames[1]][1] = 50 * core_period_ps();
    frame_start_offset_ps[frames[1]][3] = 100 * core_period_ps();
    frame_start_offset_ps[frames[1]][2] = 150 * core_period_ps();

    // Lose two chirps in a row after a CRC error on lanes 1 and 2. Chirp 2 sends no Line
    // Start on link 1 and nothing at all on link 2, so the Line Start of chirp 3 settles it.
    // Chirp 3 must still be stored and streamed, not dropped under the n + 2 rule.
    set_status(frames[1], 1, 1, SENT_CRC);
    set_status(frames[1], 1, 2, SENT_NO_LINE);
    set_status(frames[1], 2, 1, SENT_CRC);
    set_status(frames[1], 2, 2, SENT_NOTHING);
    for (int f = 0; f < 3; f++) queue_frame(frames[f]);
    for (int f = 0; f < 2; f++) wait_frame_done(frames[f], frame_end_ps(frames[f]) - now_ps() + 20000000);

    // Report the rebuild start of chirp 1 on the lagging lane 2, which sets chirp 1's first
    // beat. The rebuild issues the reads of group 0 in 6 cycles, and each word then takes
    // at least 18 cycles to its bank and 2 more to the first beat.
    lead = int'(first_beat_cycle[frames[1]][1] - line_start_cycle[frames[1]][2][3]);
    $display("[%t] review_frames: chirp 1's first beat leaves %0d cycles after chirp 3's Line Start on link 2, so the rebuild of chirp 1 starts at most %0d cycles after it",
             $realtime, lead, lead - 26);
    for (int p = 1; p <= 2; p++) begin
      if (observed_rebuilt[frames[1]][p][3]) begin
        fail($sformatf("lane %0d chirp 3, sent good after two chirps lost, was dropped and rebuilt", p));
      end
    end

    // Read the counters during the gap, since the last frame has no fault
    wait_core_cycles(100);
    check_counters("back-to-back frames");
    $display("[%t] review_frames: a frame after a gap of 2,000 cycles", $realtime);
    wait_frame_done(frames[2], frame_end_ps(frames[2]) - now_ps() + 20000000);

    // Send three Frame Starts 50 cycles apart on link 0, then a Line Start and a Frame End
    // with a corrected header. The lanes open the first frame and hold the second pending,
    // so the relay must hold the third. The Line Start, whose frame is then unknown, waits
    // at most 63 cycles and is dropped, and the corrected header behind it is counted. A
    // relay that passed the third frame to lanes that hold one pending would stall the entry
    // behind that Line Start. A core reset then ends the frames.
    $display("[%t] review_frames: three Frame Starts 50 cycles apart, a Line Start behind them",
             $realtime);
    register_read(counter_address(0, COUNT_CORRECTED), corrected_before);
    start = now_ps() + SETUP_PS;
    for (int f = 0; f < 3; f++) begin
      quick[f] = new_frame(4, SOURCE_FUNCTION);
      queue_packet(0, start + f * 50 * core_period_ps(), PACKET_FRAME_START,
                   frame_number[quick[f]], quick[f], 0, FAULT_NONE, 0);
    end
    queue_packet(0, start + 250 * core_period_ps(), PACKET_LINE_START, 0, quick[2], 0, FAULT_NONE, 0);
    queue_packet(0, start + 260 * core_period_ps(), PACKET_FRAME_END, frame_number[quick[2]],
                 quick[2], 0, FAULT_ECC_DATA, 9);
    wait_until_ps(start + 400 * core_period_ps());
    register_expect(counter_address(0, COUNT_CORRECTED), corrected_before + 32'd1,
                    "corrected header behind a Line Start of an unrelayed frame");
    flush_links();
    pulse_core_reset(30.0);
    wait_core_cycles(50);
    case_control_off_rebuilding();
  endtask

  // Deadlines against the references, lost Frame Starts and a timeout written mid-frame
  task automatic run_review_deadlines();
    int frame_drift;
    int frame_lost [2];
    int frame_late;
    int frame_write;
    int frame_jump;
    longint last_line_ps;
    longint start;
    start_up(6, 40.0);

    // Send chirps 2,400 cycles apart against the configured 2,250, with links 0 and 3
    // lagging by 1,000 cycles. Each deadline follows the latest Line Start, so the on-time
    // links' chirps are all taken. The lagging links' packets end after their chirps'
    // deadlines, 2,547 cycles after the on-time Line Starts, so lanes 0 and 3 rebuild all.
    $display("[%t] review_deadlines: chirps 2,400 cycles apart, links 0 and 3 lagging by 1,000 cycles",
             $realtime);
    frame_drift = new_frame(6, SOURCE_FUNCTION);
    frame_start_ps[frame_drift] = now_ps() + SETUP_PS;
    frame_interval[frame_drift] = 2400;
    for (int c = 0; c < 6; c++) begin
      expect_kind[frame_drift][0][c] = EXPECT_REBUILD;
      expect_kind[frame_drift][3][c] = EXPECT_REBUILD;
    end
    frame_lag_ps[frame_drift][0] = 1000 * core_period_ps();
    frame_lag_ps[frame_drift][3] = 1000 * core_period_ps();
    queue_frame(frame_drift);

    // Drop the Frame Starts of the next two frames on link 0, which lags by 400 cycles.
    // Each frame's chirp 0 comes below the highest index of the frame before, so lane 0
    // moves its link to the frame relayed from the other links and takes every chirp of
    // both frames, including chirp 0 of the second while that frame is still pending
    // behind the first one's last chirp.
    start = frame_start_ps[frame_drift] + frame_length_ps(frame_drift) + 500 * core_period_ps();
    for (int k = 0; k < 2; k++) begin
      frame_lost[k] = new_frame(4, SOURCE_FUNCTION);
      frame_start_ps[frame_lost[k]] = start;
      frame_start_lost[frame_lost[k]][0] = 1'b1;
      frame_lag_ps[frame_lost[k]][0] = 400 * core_period_ps();
      start = start + frame_length_ps(frame_lost[k]);
      queue_frame(frame_lost[k]);
    end

    // Delay the next frame's chirp 1 by 1,000 cycles on every link, so that it is rebuilt.
    // Lane 0 still owes the last chirps of the frame before and holds this frame pending
    // when its chirp 1 enters the window, so that deadline comes from the pending reference.
    frame_late = new_frame(4, SOURCE_FUNCTION);
    frame_start_ps[frame_late] = start;
    for (int p = 0; p < LINKS; p++) begin
      chirp_extra_ps[frame_late][p][1] = 1000 * core_period_ps();
      expect_kind[frame_late][p][1] = EXPECT_REBUILD;
    end
    queue_frame(frame_late);

    // Shorten the frames that follow
    wait_until_ps(chirp_time_ps(frame_drift, 0, 2));
    register_write(ADDRESS_CHIRPS, 32'd4);
    wait_frame_done(frame_drift, frame_end_ps(frame_drift) - now_ps() + 20000000);
    $display("[%t] review_deadlines: link 0 without the Frame Starts of two frames", $realtime);
    for (int k = 0; k < 2; k++) begin
      wait_frame_done(frame_lost[k], frame_end_ps(frame_lost[k]) - now_ps() + 20000000);
    end
    $display("[%t] review_deadlines: chirp 1 late on every link after a pending frame", $realtime);
    wait_frame_done(frame_late, frame_end_ps(frame_late) - now_ps() + 20000000);
    wait_core_cycles(100);

    // Stop the readout in chirp 0, so that chirps 4 to 6 wait in the window with chirp 6
    // at its far end. Write TIMEOUT_CYCLES to 600 while chirp 6's packets arrive and back
    // after them. Chirp 6's deadline was given at its Line Start and is kept, so chirp 6
    // is still taken on every lane.
    // The frame has no faults, so the last frames' counters are read while it starts.
    register_write(ADDRESS_CHIRPS, 32'd7);
    frame_write = new_frame(7, SOURCE_FUNCTION);
    frame_start_ps[frame_write] = now_ps() + SETUP_PS;
    queue_frame(frame_write);
    check_counters("lagging links, lost Frame Starts and a late chirp");
    $display("[%t] review_deadlines: TIMEOUT_CYCLES written while the window waits", $realtime);
    while (!(out_started && out_frame == frame_write && out_index == 0 && out_beat >= 100)) begin
      @(posedge clk_core);
    end
    ready_mode = READY_LOW;

    // Find the last link's Line Start of chirp 6
    last_line_ps = 0;
    for (int p = 0; p < LINKS; p++) begin
      if (chirp_time_ps(frame_write, p, 6) > last_line_ps) last_line_ps = chirp_time_ps(frame_write, p, 6);
    end
    wait_until_ps(last_line_ps + 300 * core_period_ps());
    register_write(ADDRESS_TIMEOUT, 32'd600);
    register_expect(ADDRESS_TIMEOUT, 32'd600, "timeout written mid-frame");
    wait_until_ps(last_line_ps + 2000 * core_period_ps());
    register_write(ADDRESS_TIMEOUT, 32'd2717);
    ready_mode = READY_HIGH;
    wait_frame_done(frame_write, frame_end_ps(frame_write) - now_ps() + 20000000);
    wait_core_cycles(100);

    // Let link 1 lead by 400 cycles, send chirps 0 to 2 and then announce chirp 33 of a
    // 40-chirp frame. That Line Start is the latest reference, 31 to 29 chirps ahead of
    // chirps 2 to 4 in the other lanes' windows, so their deadlines have passed and they
    // are rebuilt. Chirp 5 enters the window about when the next reference arrives and
    // may go either way. A core reset ends the frame once chirp 5 has left. No counter moves
    // before chirp 2, so the last frame's counters are read while this one starts.
    register_write(ADDRESS_CHIRPS, 32'd40);
    frame_jump = new_frame(40, SOURCE_FUNCTION);
    frame_start_ps[frame_jump] = now_ps() + SETUP_PS;
    for (int p = 0; p < LINKS; p++) begin
      if (p != 1) frame_lag_ps[frame_jump][p] = 400 * core_period_ps();
    end
    for (int c = 3; c < 40; c++) begin
      manual_send[frame_jump][1][c] = 1'b1;
      set_status(frame_jump, 1, c, SENT_NOTHING);
    end
    for (int p = 0; p < LINKS; p++) begin
      if (p == 1) continue;
      for (int c = 2; c <= 4; c++) expect_kind[frame_jump][p][c] = EXPECT_REBUILD;
      expect_kind[frame_jump][p][5] = EXPECT_EITHER;
    end
    queue_frame(frame_jump);

    // Put the Line Start of chirp 33 ahead of link 1's Frame End
    link_queue[1].insert(link_queue[1].size() - 1,
                         '{start_ps: chirp_time_ps(frame_jump, 1, 2) + 1900 * core_period_ps(),
                           kind: 8'(PACKET_LINE_START), field: 16'd33, frame_id: 8'(frame_jump),
                           chirp: 8'd0, fault: 8'(FAULT_NONE), fault_arg: 16'd0});
    check_counters("timeout written mid-frame");
    $display("[%t] review_deadlines: link 1 announces chirp 33 during chirp 2", $realtime);
    wait_chirp_out(frame_jump, 5, 30000000);
    $display("[%t] review_deadlines: chirps 0 to 5 checked, a core reset ends the frame", $realtime);
    flush_links();
    pulse_core_reset(30.0);
    wait_core_cycles(50);
  endtask

  // Frames opened against lagging links

  // Links 1 and 2 lag link 0 by 25 and 50 rx_clk cycles, and link 3 by 600 clk_core
  // cycles, the lag that the default timeout allows for
  localparam longint STEP_LAG_PS = 25 * 6400;
  localparam int OPEN_LAG_CYCLES = 600;

  // Cycles from link 0's Frame Start to the write reaching the register file, between
  // lane 0's opening of the frame and lane 3's
  localparam int OPEN_WRITE_CYCLES = 300;

  // Register write path from the task's call to the register file, about 20 cycles
  localparam int WRITE_PATH_CYCLES = 20;

  // Core cycle of the last timed write's acknowledge at the register port
  longint write_ack_cycle = -1;

  // Write a register so that it reaches the register file a number of cycles after a time
  task automatic write_at(input longint when, input int cycles, input logic [7:0] address,
                          input logic [31:0] value);
    wait_until_ps(when + longint'(cycles - WRITE_PATH_CYCLES) * core_period_ps());
    register_write(address, value);
    write_ack_cycle = core_cycle;
  endtask

  // Report where a write was acknowledged against link 0's Frame Start
  function automatic void report_write(string what, longint cycle, longint frame_start, int frame_id);
    longint start_cycle;
    start_cycle = core_cycle - (now_ps() - frame_start) / core_period_ps();
    $display("[%t] open_frames: %s acknowledged at the register port %0d cycles after link 0's Frame Start of frame number %0d",
             $realtime, what, cycle - start_cycle, frame_number[frame_id]);
  endfunction

  // Wait for the last chirp of an aligned frame to leave whole, up to a limit
  task automatic wait_aligned_whole(input int frame_id, input int cycles);
    for (int k = 0; k < cycles && !align_whole[frame_id][frame_cpf[frame_id] - 1]; k++) begin
      @(posedge clk_core);
    end
  endtask

  // Three frames against lagging links at the default interval and timeout. The first
  // checks that link 3, 600 cycles behind, loses nothing. CONTROL.enable is written to 0
  // while the lanes open the second and to 1 within it, and CHIRPS_PER_FRAME from 5 to 4
  // while they open the third. Every lane must take each frame's enable and length.
  // Three more frames then lead their chirp 0 by 20 rx_clk cycles with link 3 600
  // cycles behind.
  task automatic run_open_frames();
    int frames [3];
    longint start;
    longint frame_start;
    logic [31:0] interval;
    logic [31:0] timeout;
    start_up(4, 40.0);
    register_read(ADDRESS_INTERVAL, interval);
    register_read(ADDRESS_TIMEOUT, timeout);
    $display("[%t] open_frames: CHIRP_INTERVAL_CYCLES %0d and TIMEOUT_CYCLES %0d at their defaults", $realtime,
             interval, timeout);

    // Queue the frames with every long packet 8 rx_clk cycles after its Line Start
    $display("[%t] open_frames: links lagging 0, 25 and 50 rx_clk cycles and 600 clk_core cycles", $realtime);
    for (int p = 0; p < LINKS; p++) long_gap_cycles[p] = 8;
    start = now_ps() + SETUP_PS;
    foreach (frames[k]) begin
      frames[k] = new_frame(k == 2 ? 5 : 4, SOURCE_FUNCTION);
      frame_start_ps[frames[k]] = start;
      for (int p = 0; p < 3; p++) frame_lag_ps[frames[k]][p] = STEP_LAG_PS * p;
      frame_lag_ps[frames[k]][3] = OPEN_LAG_CYCLES * core_period_ps();
      queue_frame(frames[k]);
      start = start + frame_length_ps(frames[k]);
    end

    fork
      // Check the first frame chirp by chirp, then judge the cube by alignment
      begin
        wait_frame_done(frames[0], frame_end_ps(frames[0]) - now_ps() + 20000000);
        $display("[%t] open_frames: frame number %0d checked, rebuilt per lane %0d %0d %0d %0d", $realtime,
                 frame_number[frames[0]], rebuilt_seen[0], rebuilt_seen[1], rebuilt_seen[2], rebuilt_seen[3]);
        align_check = 1'b1;
      end

      // Write the configuration while the first frame is still checked
      begin
        // Disable the lanes as they open the second frame, and enable them again within it
        frame_start = frame_start_ps[frames[1]] - FRAME_START_LEAD_PS;
        write_at(frame_start, OPEN_WRITE_CYCLES, ADDRESS_CONTROL, 32'd0);
        report_write("CONTROL.enable 0", write_ack_cycle, frame_start, frames[1]);
        wait_until_ps(chirp_time_ps(frames[1], 0, 2));
        register_write(ADDRESS_CONTROL, 32'd1);
        $display("[%t] open_frames: CONTROL.enable 1 written in frame number %0d", $realtime,
                 frame_number[frames[1]]);

        // Lengthen the third frame once every lane has opened the second
        register_write(ADDRESS_CHIRPS, 32'd5);

        // Shorten the frame length as the lanes open the third frame, which keeps 5 chirps
        frame_start = frame_start_ps[frames[2]] - FRAME_START_LEAD_PS;
        write_at(frame_start, OPEN_WRITE_CYCLES, ADDRESS_CHIRPS, 32'd4);
        report_write("CHIRPS_PER_FRAME 4", write_ack_cycle, frame_start, frames[2]);
      end
    join
    for (int k = 1; k < 3; k++) begin
      wait_until_ps(frame_end_ps(frames[k]));
      $display("[%t] open_frames: frame number %0d sent, %0d cube chirps out, %0d misaligned", $realtime,
               frame_number[frames[k]], align_chirps, align_wrong);
    end
    wait_links_idle();
    wait_aligned_whole(frames[2], 4000);
    finish_aligned(frames[2], "open_frames");
    check_counters("open_frames");
    case_lead_and_lag();
  endtask

  // Cases that end the resets, review_frames and open_frames runs

  // Chirps 280 rx_clk cycles apart, and each Frame Start 20 rx_clk cycles (144 clk_core
  // cycles) ahead of its chirp 0 and behind the last chirp's slot of the frame before
  localparam int FAULT_INTERVAL = 2016;
  localparam longint FAULT_LEAD_PS = 20 * 6400;

  // Lag of the late link behind the first of the others, the most that the default
  // timeout allows for
  localparam int FAULT_LAG_CYCLES = 600;

  // Give a frame the fault cases' lead on every link
  function automatic void lead_frame(int frame_id);
    for (int p = 0; p < LINKS; p++) frame_start_offset_ps[frame_id][p] = FRAME_START_LEAD_PS - FAULT_LEAD_PS;
  endfunction

  // Start of the frame right behind a frame with that lead
  function automatic longint after_frame(int frame_id);
    return frame_start_ps[frame_id] + frame_length_ps(frame_id) + 2 * FAULT_LEAD_PS;
  endfunction

  // Send time of the late link's packet, so that the link takes it at its last edge no
  // more than the lag after the first edge at which links 0 to 2 take theirs
  function automatic longint late_send_ps(int link, longint when);
    longint first;
    longint latest;
    first = next_rx_edge_ps(0, when);
    for (int p = 1; p < 3; p++) begin
      if (next_rx_edge_ps(p, when) < first) first = next_rx_edge_ps(p, when);
    end
    latest = first + longint'(FAULT_LAG_CYCLES * core_period_ns * 1000.0);
    return next_rx_edge_ps(link, latest - rx_period_ps(link) + 1) - 1000;
  endfunction

  // Give a frame link lags in rx_clk cycles
  function automatic void lag_frame(int frame_id, int lag0, int lag1, int lag2, int lag3);
    frame_lag_ps[frame_id][0] = longint'(lag0) * 6400;
    frame_lag_ps[frame_id][1] = longint'(lag1) * 6400;
    frame_lag_ps[frame_id][2] = longint'(lag2) * 6400;
    frame_lag_ps[frame_id][3] = longint'(lag3) * 6400;
  endfunction

  // Send time of a link's Frame Start
  function automatic longint frame_start_send_ps(int frame_id, int link);
    return frame_start_ps[frame_id] + frame_lag_ps[frame_id][link] - FRAME_START_LEAD_PS +
           frame_start_offset_ps[frame_id][link];
  endfunction

  // Read each lane's loss counters and hold them to the chirps rebuilt from CRC errors
  task automatic check_losses(input string where, input int rebuilt);
    logic [31:0] missing;
    logic [31:0] rebuilt_count;
    logic [31:0] dropped;
    for (int p = 0; p < LINKS; p++) begin
      register_read(counter_address(p, COUNT_MISSING), missing);
      register_read(counter_address(p, COUNT_REBUILT), rebuilt_count);
      register_read(counter_address(p, COUNT_DROPPED), dropped);
      $display("[%t] %s: lane %0d MISSING %0d, REBUILT %0d, DROPPED %0d", $realtime, where, p,
               missing, rebuilt_count, dropped);
      if (missing != 0 || rebuilt_count != rebuilt || dropped != 0) begin
        fail($sformatf("%s: lane %0d counts MISSING %0d, REBUILT %0d, DROPPED %0d, expected 0, %0d, 0",
                       where, p, missing, rebuilt_count, dropped, rebuilt));
      end
    end
  endtask

  // Three frames of five chirps at the default timeout. Link 3 lags links 0 to 2 by up to
  // 600 cycles and starts each long packet 8 rx_clk cycles after its Line Start. Chirps 0
  // to 2 take their deadlines from the relayed Frame Start until a Line Start arrives, so
  // the Frame Start's lead of 144 cycles comes off their margin besides the lag. Every
  // chirp must be streamed.
  task automatic case_lead_and_lag();
    int frames [3];
    int lag;
    int lag_low;
    int lag_high;
    int first;
    longint start;
    longint send_ps;
    logic [31:0] timeout;
    chirp_interval = FAULT_INTERVAL;
    start_up(5, 40.0);
    register_read(ADDRESS_TIMEOUT, timeout);
    $display("[%t] open_frames: TIMEOUT_CYCLES %0d at its default, Frame Starts 20 rx_clk cycles ahead, link 3 up to %0d cycles behind",
             $realtime, timeout, FAULT_LAG_CYCLES);

    // Queue the frames with link 3's packets placed behind the first of the other links
    for (int p = 0; p < LINKS; p++) long_gap_cycles[p] = (p == 3) ? 8 : 0;
    start = now_ps() + SETUP_PS;
    foreach (frames[k]) begin
      frames[k] = new_frame(5, SOURCE_FUNCTION);
      frame_start_ps[frames[k]] = start;
      lead_frame(frames[k]);
      send_ps = frame_start_send_ps(frames[k], 0);
      frame_start_offset_ps[frames[k]][3] += late_send_ps(3, send_ps) - send_ps;
      for (int c = 0; c < 5; c++) begin
        send_ps = chirp_time_ps(frames[k], 0, c);
        chirp_extra_ps[frames[k]][3][c] = late_send_ps(3, send_ps) - send_ps;
      end
      queue_frame(frames[k]);
      start = after_frame(frames[k]);
    end
    foreach (frames[k]) wait_frame_done(frames[k], frame_end_ps(frames[k]) - now_ps() + 20000000);
    wait_links_idle();
    for (int p = 0; p < LINKS; p++) long_gap_cycles[p] = 0;

    // Report link 3's lag at its Line Starts
    lag_low = 1 << 30;
    lag_high = 0;
    foreach (frames[k]) begin
      for (int c = 0; c < 5; c++) begin
        first = 0;
        for (int p = 1; p < 3; p++) begin
          if (line_start_cycle[frames[k]][p][c] < line_start_cycle[frames[k]][first][c]) first = p;
        end
        lag = int'(line_start_cycle[frames[k]][3][c] - line_start_cycle[frames[k]][first][c]);
        if (lag < lag_low) lag_low = lag;
        if (lag > lag_high) lag_high = lag;
      end
    end
    $display("[%t] open_frames: link 3's Line Starts reached its receiver %0d to %0d cycles after the first of links 0 to 2",
             $realtime, lag_low, lag_high);
    wait_core_cycles(100);
    check_counters("lead and lag");
    check_losses("lead and lag", 0);
    foreach (SILENT_NAME[v]) case_silent_first_frame(v);
  endtask

  // Lose the first Frame Start after a core reset on a link, to an uncorrectable header or
  // to an rx reset. A link behind the relayed Frame Start takes the lane's frame at its
  // first Line Start. A link ahead of it sends its Line Start of chirp 0 before any frame
  // is relayed. Every chirp must still be streamed as received.
  task automatic case_first_frame_start_lost();
    int frames [6];
    int lost [2] = '{0, 1};
    longint word_ps;
    longint relay_cycle;
    longint ahead;
    logic [31:0] value;

    // Flip two header bits of the first Frame Start on links 0 and 1. Link 0 leads link
    // 2, whose Frame Start the top relays first, by 30 rx_clk cycles, so its Line Start of
    // chirp 0 comes 10 rx_clk cycles before link 2's Frame Start. Lane 0 is not yet
    // listening and does not count its header. Link 1 lags by 40, and lane 1 counts it.
    $display("[%t] resets: first Frame Start after a core reset uncorrectable on links 0 and 1, link 0 30 rx_clk cycles ahead",
             $realtime);
    chirp_interval = FAULT_INTERVAL;
    pulse_core_reset(30.0);
    wait_core_cycles(50);
    configure(4);
    frames[0] = new_frame(4, SOURCE_FUNCTION);
    frame_start_ps[frames[0]] = now_ps() + SETUP_PS;
    frames[1] = new_frame(4, SOURCE_FUNCTION);
    frame_start_ps[frames[1]] = after_frame(frames[0]);
    for (int f = 0; f < 2; f++) begin
      lead_frame(frames[f]);
      lag_frame(frames[f], 0, 40, 30, 60);
    end
    foreach (lost[i]) begin
      frame_start_lost[frames[0]][lost[i]] = 1'b1;
      queue_packet(lost[i], frame_start_send_ps(frames[0], lost[i]), PACKET_FRAME_START,
                   frame_number[frames[0]], frames[0], 0, FAULT_ECC_DOUBLE, random_below(24));
    end
    expect_count(1, COUNT_UNCORRECTABLE, 1, 1);
    for (int f = 0; f < 2; f++) queue_frame(frames[f]);
    for (int f = 0; f < 2; f++) wait_frame_done(frames[f], frame_end_ps(frames[f]) - now_ps() + 20000000);
    wait_links_idle();
    wait_core_cycles(100);

    // Check that link 0's Line Start came ahead of the relayed Frame Start
    ahead = frame_start_cycle[frames[0]][2] - line_start_cycle[frames[0]][0][0];
    $display("[%t] resets: link 0's Line Start of chirp 0 reached its receiver %0d cycles before link 2's Frame Start",
             $realtime, ahead);
    if (ahead < 36) fail($sformatf("bench timing: link 0's Line Start of chirp 0 came only %0d cycles ahead", ahead));
    register_read(counter_address(0, COUNT_UNCORRECTABLE), value);
    $display("[%t] resets: HEADER_UNCORRECTABLE_0 reads %0d, before lane 0 listens", $realtime, value);
    register_read(counter_address(1, COUNT_UNCORRECTABLE), value);
    $display("[%t] resets: HEADER_UNCORRECTABLE_1 reads %0d, once lane 1 listens", $realtime, value);
    check_counters("first Frame Start lost 30 rx_clk cycles ahead");
    check_losses("first Frame Start lost 30 rx_clk cycles ahead", 0);

    // Reset receiver 2 for 5 rx_clk cycles across its first Frame Start after a core reset
    $display("[%t] resets: first Frame Start after a core reset covered by an rx reset of link 2",
             $realtime);
    pulse_core_reset(30.0);
    wait_core_cycles(50);
    configure(4);
    frames[2] = new_frame(4, SOURCE_FUNCTION);
    frame_start_ps[frames[2]] = now_ps() + SETUP_PS;
    lead_frame(frames[2]);
    lag_frame(frames[2], 0, 15, 30, 45);
    queue_frame(frames[2]);
    word_ps = next_rx_edge_ps(2, frame_start_send_ps(frames[2], 2)) + rx_period_ps(2);
    wait_until_exact(word_ps - 5 * rx_period_ps(2) / 2);
    if (link_busy[2] || link_queue[2].size() == 0 || int'(link_queue[2][0].kind) != PACKET_FRAME_START) begin
      fail("bench timing: link 2 is not waiting to send its Frame Start at the rx reset");
    end
    pulse_rx_reset(2, 5 * rx_period_ps(2) / 1000.0);
    wait_frame_done(frames[2], frame_end_ps(frames[2]) - now_ps() + 20000000);
    wait_links_idle();
    wait_core_cycles(100);
    check_counters("first Frame Start in an rx reset");
    check_losses("first Frame Start in an rx reset", 0);

    // Lose the first Frame Start on link 0 to an rx reset of 5 rx_clk cycles and on link 1
    // to an uncorrectable header, in three frames. Links 2 and 3 lag link 0 by 60 rx_clk
    // cycles and send their Frame Starts 20 ns ahead of chirp 0, so links 0 and 1 send
    // chirp 0 about 57 rx_clk cycles before the top can relay a Frame Start. Each long
    // packet follows its Line Start after one idle cycle, the earliest that a link allows.
    // Neither lane listens when its link's Frame Start is lost, so neither counts a header.
    $display("[%t] resets: first Frame Start after a core reset lost on links 0 and 1, 60 rx_clk cycles ahead of links 2 and 3",
             $realtime);
    pulse_core_reset(30.0);
    wait_core_cycles(50);
    configure(4);
    for (int f = 3; f < 6; f++) begin
      frames[f] = new_frame(4, SOURCE_FUNCTION);
      frame_start_ps[frames[f]] = (f == 3) ? now_ps() + SETUP_PS : after_frame(frames[f - 1]);
      lead_frame(frames[f]);
      lag_frame(frames[f], 0, 1, 60, 60);
      for (int p = 2; p < LINKS; p++) frame_start_offset_ps[frames[f]][p] = 0;
    end
    frame_start_lost[frames[3]][1] = 1'b1;
    queue_packet(1, frame_start_send_ps(frames[3], 1), PACKET_FRAME_START, frame_number[frames[3]],
                 frames[3], 0, FAULT_ECC_DOUBLE, random_below(24));
    for (int f = 3; f < 6; f++) queue_frame(frames[f]);
    word_ps = next_rx_edge_ps(0, frame_start_send_ps(frames[3], 0)) + rx_period_ps(0);
    wait_until_exact(word_ps - 5 * rx_period_ps(0) / 2);
    if (link_busy[0] || link_queue[0].size() == 0 || int'(link_queue[0][0].kind) != PACKET_FRAME_START) begin
      fail("bench timing: link 0 is not waiting to send its Frame Start at the rx reset");
    end
    pulse_rx_reset(0, 5 * rx_period_ps(0) / 1000.0);
    for (int f = 3; f < 6; f++) wait_frame_done(frames[f], frame_end_ps(frames[f]) - now_ps() + 20000000);
    wait_links_idle();
    wait_core_cycles(100);

    // Check that chirp 0 of links 0 and 1 came ahead of the first Frame Start relayed
    relay_cycle = frame_start_cycle[frames[3]][2];
    if (frame_start_cycle[frames[3]][3] < relay_cycle) relay_cycle = frame_start_cycle[frames[3]][3];
    for (int p = 0; p < 2; p++) begin
      ahead = relay_cycle - line_start_cycle[frames[3]][p][0];
      $display("[%t] resets: link %0d's Line Start of chirp 0 reached its receiver %0d cycles before the first Frame Start of links 2 and 3",
               $realtime, p, ahead);
      if (ahead < 360) fail($sformatf("bench timing: link %0d's Line Start of chirp 0 came only %0d cycles ahead", p, ahead));
    end
    check_counters("first Frame Start lost 60 rx_clk cycles ahead");
    check_losses("first Frame Start lost 60 rx_clk cycles ahead", 0);
  endtask

  // A Frame Start leads chirp 0 by 6 rx_clk cycles in the silent link case, and the
  // next Frame Start follows the last chirp's slot by 20
  localparam int SILENT_LEAD_CYCLES = 6;
  localparam int SILENT_GAP_CYCLES = 20;

  // How the silent link loses its Frame Start of the second frame, or keeps it whole
  localparam int LOSS_HEADER = 0;
  localparam int LOSS_RX_RESET = 1;
  localparam int LOSS_NONE = 2;

  // Silent link cases with the link leading, lagging, losing its Frame Start to an rx
  // reset, and at three longer timeouts, and each link's lag in rx_clk cycles. The last
  // case keeps the Frame Start whole, as the control of the one before it.
  localparam string SILENT_NAME [7] = '{"silent_leading", "silent_lagging", "silent_rx_reset",
                                        "silent_timeout_6340", "silent_timeout_5000",
                                        "silent_timeout_6283", "silent_timeout_6283_whole"};
  localparam int SILENT_LINK [7] = '{0, 3, 2, 1, 1, 2, 2};
  localparam int SILENT_CHIRPS [7] = '{5, 6, 4, 4, 4, 4, 4};
  localparam int SILENT_LAGS [7][LINKS] = '{'{0, 56, 58, 60}, '{0, 10, 20, 60}, '{50, 55, 0, 60},
                                            '{30, 59, 18, 45}, '{30, 59, 18, 45}, '{29, 55, 0, 25},
                                            '{29, 55, 0, 25}};
  localparam int SILENT_LOSS [7] = '{LOSS_HEADER, LOSS_HEADER, LOSS_RX_RESET, LOSS_HEADER, LOSS_HEADER,
                                     LOSS_HEADER, LOSS_NONE};
  localparam int SILENT_TIMEOUT [7] = '{2717, 2717, 2717, 6340, 5000, 6283, 6283};

  // At the longer timeouts the lane still holds chirps of the first frame in its window
  // when the silent link's Line Start of chirp 0 of the second frame arrives. That chirp
  // may then lie beyond the window, and its Line Start and packet are dropped and it is
  // rebuilt. At 6,283 cycles the first frame's chirp 1 has not reached its deadline then,
  // so the window ends at chirp 3 of the first frame or earlier. The chirp must be rebuilt
  // when the link's Frame Start is whole, and may be rebuilt when it is lost.
  localparam int SILENT_FIRST [7] = '{EXPECT_STREAM, EXPECT_STREAM, EXPECT_STREAM, EXPECT_EITHER,
                                      EXPECT_EITHER, EXPECT_EITHER, EXPECT_REBUILD};

  // Read each lane's loss and header counters and hold them to the silent links' frame.
  // Each silent lane counts missing chirps and may count up to dropped_high packets
  // dropped, and each lane in the uncorrectable set counts one uncorrectable header.
  task automatic check_silent_counts(input string where, input logic [LINKS-1:0] silent, input int missing,
                                     input int dropped_high, input logic [LINKS-1:0] uncorrectable);
    logic [31:0] value [6];
    int want_missing;
    int want_dropped;
    int want_uncorrectable;
    for (int p = 0; p < LINKS; p++) begin
      for (int k = 0; k < 6; k++) register_read(counter_address(p, k), value[k]);
      want_missing = silent[p] ? missing : 0;
      want_dropped = silent[p] ? dropped_high : 0;
      want_uncorrectable = uncorrectable[p] ? 1 : 0;
      $display("[%t] %s: lane %0d MISSING %0d, REBUILT %0d, DROPPED %0d, HEADER_UNCORRECTABLE %0d", $realtime,
               where, p, value[COUNT_MISSING], value[COUNT_REBUILT], value[COUNT_DROPPED], value[COUNT_UNCORRECTABLE]);
      if (value[COUNT_MISSING] != want_missing || value[COUNT_REBUILT] != want_missing ||
          value[COUNT_DROPPED] > want_dropped || value[COUNT_UNCORRECTABLE] != want_uncorrectable) begin
        fail($sformatf("%s: lane %0d counts MISSING %0d, REBUILT %0d, DROPPED %0d, HEADER_UNCORRECTABLE %0d, expected %0d, %0d, 0 to %0d, %0d",
                       where, p, value[COUNT_MISSING], value[COUNT_REBUILT], value[COUNT_DROPPED],
                       value[COUNT_UNCORRECTABLE], want_missing, want_missing, want_dropped, want_uncorrectable));
      end
    end
  endtask

  // After a core reset, a link sends nothing in the first of three frames and loses its
  // Frame Start of the second, to an uncorrectable header or to an rx reset of 5 rx_clk
  // cycles, or keeps it whole in the control case. Its lane still holds the first frame
  // open for the missing chirps when the link's Line Start of chirp 0 of the second frame
  // arrives. That chirp of the first frame is already settled, so the Line Start belongs
  // to the second frame. Every chirp of the first frame must be rebuilt on that lane, and
  // the second and third frames must be streamed as received.
  task automatic case_silent_first_frame(input int variant);
    int frames [3];
    int link;
    int cpf;
    int timeout;
    int beyond;
    int loss_kind;
    longint start;
    longint word_ps;
    string where;
    string loss;
    link = SILENT_LINK[variant];
    cpf = SILENT_CHIRPS[variant];
    loss_kind = SILENT_LOSS[variant];
    timeout = SILENT_TIMEOUT[variant];
    where = $sformatf("link %0d silent in the first frame", link);
    if (timeout != 2717) where = $sformatf("%s, TIMEOUT_CYCLES %0d", where, timeout);
    case (loss_kind)
      LOSS_RX_RESET: loss = ", its next Frame Start in an rx reset";
      LOSS_NONE: begin
        loss = "";
        where = $sformatf("%s, next Frame Start whole", where);
      end
      default: loss = ", its next Frame Start uncorrectable";
    endcase
    $display("[%t] open_frames: %s%s, links lagging %0d, %0d, %0d and %0d rx_clk cycles, %0d chirps",
             $realtime, where, loss, SILENT_LAGS[variant][0],
             SILENT_LAGS[variant][1], SILENT_LAGS[variant][2], SILENT_LAGS[variant][3], cpf);
    chirp_interval = FAULT_INTERVAL;
    wait_links_idle();
    pulse_core_reset(30.0);
    wait_core_cycles(50);
    configure(cpf);

    // Lengthen the timeout, which stays below the frame's length less the links' lag
    if (timeout != 2717) begin
      register_write(ADDRESS_TIMEOUT, timeout);
      register_expect(ADDRESS_TIMEOUT, timeout, where);
    end

    // Queue three frames, each Frame Start 6 rx_clk cycles ahead of its chirp 0
    start = now_ps() + SETUP_PS;
    foreach (frames[k]) begin
      frames[k] = new_frame(cpf, SOURCE_FUNCTION);
      frame_start_ps[frames[k]] = start;
      for (int p = 0; p < LINKS; p++) begin
        frame_lag_ps[frames[k]][p] = longint'(SILENT_LAGS[variant][p]) * 6400;
        frame_start_offset_ps[frames[k]][p] = FRAME_START_LEAD_PS - SILENT_LEAD_CYCLES * 6400;
      end
      start = start + frame_length_ps(frames[k]) + (SILENT_LEAD_CYCLES + SILENT_GAP_CYCLES) * 6400;
    end
    frame_silent[frames[0]][link] = 1'b1;
    for (int c = 0; c < cpf; c++) set_status(frames[0], link, c, SENT_NOTHING);
    expect_kind[frames[1]][link][0] = SILENT_FIRST[variant];
    queue_frame(frames[0]);
    if (loss_kind == LOSS_HEADER) begin
      frame_start_lost[frames[1]][link] = 1'b1;
      queue_packet(link, frame_start_send_ps(frames[1], link), PACKET_FRAME_START, frame_number[frames[1]],
                   frames[1], 0, FAULT_ECC_DOUBLE, random_below(24));
      expect_count(link, COUNT_UNCORRECTABLE, 1, 1);
    end
    for (int k = 1; k < 3; k++) queue_frame(frames[k]);

    // Reset the receiver for 5 rx_clk cycles across the Frame Start of the second frame
    if (loss_kind == LOSS_RX_RESET) begin
      word_ps = next_rx_edge_ps(link, frame_start_send_ps(frames[1], link)) + rx_period_ps(link);
      wait_until_exact(word_ps - 5 * rx_period_ps(link) / 2);
      if (link_busy[link] || link_queue[link].size() == 0 ||
          int'(link_queue[link][0].kind) != PACKET_FRAME_START) begin
        fail($sformatf("bench timing: link %0d is not waiting to send its Frame Start at the rx reset", link));
      end
      pulse_rx_reset(link, 5 * rx_period_ps(link) / 1000.0);
    end
    foreach (frames[k]) wait_frame_done(frames[k], frame_end_ps(frames[k]) - now_ps() + 20000000);
    wait_links_idle();
    wait_core_cycles(100);
    check_counters(where);

    // Count chirp 0 of the second frame when it was dropped beyond the window
    beyond = observed_rebuilt[frames[1]][link][0] ? 1 : 0;
    if (SILENT_FIRST[variant] != EXPECT_STREAM && beyond == 1) begin
      $display("[%t] %s: link %0d's chirp 0 of the second frame was dropped beyond the window and rebuilt",
               $realtime, where, link);
    end else if (SILENT_FIRST[variant] != EXPECT_STREAM) begin
      $display("[%t] %s: link %0d's chirp 0 of the second frame was streamed", $realtime, where, link);
    end
    check_silent_counts(where, LINKS'(1) << link, cpf + beyond, beyond,
                        (loss_kind == LOSS_HEADER) ? LINKS'(1) << link : '0);
  endtask

  // Release a core reset while every link is inside a frame, so that the links' first Line
  // Starts after it come with no Frame Start. The first frame after the reset must leave
  // whole and carry none of the cut frame's chirps.
  task automatic case_reset_mid_frame();
    int cut;
    int whole;
    $display("[%t] resets: core reset released while every link is inside a frame", $realtime);
    chirp_interval = FAULT_INTERVAL;
    wait_links_idle();
    pulse_core_reset(30.0);
    wait_core_cycles(50);
    configure(4);
    cut = new_frame(4, SOURCE_FUNCTION);
    frame_start_ps[cut] = now_ps() + SETUP_PS;
    lead_frame(cut);
    lag_frame(cut, 0, 15, 30, 45);
    queue_frame(cut);

    // Reset the core inside chirp 1's long packet on every link, and keep the links sending
    wait_until_ps(chirp_time_ps(cut, 3, 1) + 800000);
    pulse_core_reset(30.0);
    wait_core_cycles(50);
    configure(4);
    whole = new_frame(4, SOURCE_FUNCTION);
    frame_start_ps[whole] = after_frame(cut);
    lead_frame(whole);
    lag_frame(whole, 0, 15, 30, 45);
    queue_frame(whole);
    wait_frame_done(whole, frame_end_ps(whole) - now_ps() + 20000000);
    wait_links_idle();
    wait_core_cycles(100);
    check_counters("core reset inside a frame");
    check_losses("core reset inside a frame", 0);
  endtask

  // After a core reset, link 0 alone sends a frame whose Frame Start is uncorrectable,
  // and then every link sends two frames. Lane 0 opens an early frame at link 0's Line
  // Start of chirp 0, and with no relay 1,023 cycles later reports it for relay as a
  // Frame Start of its own. Every lane then opens the lone frame. Lane 0 must stream its
  // chirps as received, lanes 1 to 3 must rebuild every chirp of it, and the two frames
  // after it must leave whole.
  task automatic case_lone_frame();
    int frames [3];
    $display("[%t] resets: link 0 alone sends a frame whose Frame Start is lost, then every link sends two frames",
             $realtime);
    chirp_interval = FAULT_INTERVAL;
    wait_links_idle();
    pulse_core_reset(30.0);
    wait_core_cycles(50);
    configure(4);
    foreach (frames[k]) begin
      frames[k] = new_frame(4, SOURCE_FUNCTION);
      frame_start_ps[frames[k]] = (k == 0) ? now_ps() + SETUP_PS : after_frame(frames[k - 1]);
      lead_frame(frames[k]);
      lag_frame(frames[k], 0, 15, 30, 45);
    end

    // Keep links 1 to 3 silent in the lone frame
    for (int p = 1; p < LINKS; p++) begin
      frame_silent[frames[0]][p] = 1'b1;
      for (int c = 0; c < 4; c++) set_status(frames[0], p, c, SENT_NOTHING);
    end
    frame_start_lost[frames[0]][0] = 1'b1;
    queue_packet(0, frame_start_send_ps(frames[0], 0), PACKET_FRAME_START, frame_number[frames[0]],
                 frames[0], 0, FAULT_ECC_DOUBLE, random_below(24));
    foreach (frames[k]) queue_frame(frames[k]);
    foreach (frames[k]) wait_frame_done(frames[k], frame_end_ps(frames[k]) - now_ps() + 20000000);
    wait_links_idle();
    wait_core_cycles(100);
    check_counters("lone frame on link 0");
    check_silent_counts("lone frame on link 0", 4'b1110, 4, 0, 4'b0000);
  endtask

  // Cases in which every link loses its first Frame Start after a core reset, with the
  // frames' numbers on the links. The first frame's number is never seen, since links 0
  // and 2 send no Frame Start and links 1 and 3 send it uncorrectable.
  localparam string LOST_NAME [3] = '{"every_frame_start_lost", "every_frame_start_lost_far",
                                      "every_frame_start_lost_wrapping"};
  localparam int LOST_CHIRPS [3] = '{6, 4, 4};
  localparam int LOST_NUMBERS [3][3] = '{'{1, 2, 3}, '{16'h9000, 16'h9001, 16'h9002}, '{16'hFFFF, 1, 2}};

  // After a core reset, every link loses its Frame Start of the first of three frames.
  // Each lane opens an early frame at its link's Line Start of chirp 0 and reports it for
  // relay when no relay has come 1,023 cycles later, numbered 0 since no frame has been
  // opened since the reset. The second frame's Frame Start then numbers the frames that
  // follow, however far its number lies from 0. Every frame must be streamed as received.
  task automatic case_every_frame_start_lost(input int variant);
    int frames [3];
    int cpf;
    string where;
    logic [31:0] value;
    cpf = LOST_CHIRPS[variant];
    where = $sformatf("every first Frame Start lost, frames numbered %04h, %04h and %04h",
                      LOST_NUMBERS[variant][0], LOST_NUMBERS[variant][1], LOST_NUMBERS[variant][2]);
    $display("[%t] resets: %s, %0d chirps, links lagging 7, 56, 40 and 24 rx_clk cycles", $realtime, where, cpf);
    chirp_interval = FAULT_INTERVAL;
    wait_links_idle();
    pulse_core_reset(30.0);
    wait_core_cycles(50);
    configure(cpf);
    foreach (frames[k]) begin
      frames[k] = new_frame(cpf, SOURCE_FUNCTION);
      frame_number[frames[k]] = LOST_NUMBERS[variant][k];
      frame_start_ps[frames[k]] = (k == 0) ? now_ps() + SETUP_PS : after_frame(frames[k - 1]);
      lead_frame(frames[k]);
      lag_frame(frames[k], 7, 56, 40, 24);
    end

    // Send no Frame Start on links 0 and 2, and an uncorrectable one on links 1 and 3.
    // No lane listens yet when those headers arrive, so each may count 0 or 1.
    for (int p = 0; p < LINKS; p++) frame_start_lost[frames[0]][p] = 1'b1;
    for (int p = 1; p < LINKS; p += 2) begin
      queue_packet(p, frame_start_send_ps(frames[0], p), PACKET_FRAME_START, frame_number[frames[0]],
                   frames[0], 0, FAULT_ECC_DOUBLE, random_below(24));
      expect_count(p, COUNT_UNCORRECTABLE, 0, 1);
    end
    foreach (frames[k]) queue_frame(frames[k]);
    foreach (frames[k]) wait_frame_done(frames[k], frame_end_ps(frames[k]) - now_ps() + 20000000);
    wait_links_idle();
    wait_core_cycles(100);
    for (int p = 1; p < LINKS; p += 2) begin
      register_read(counter_address(p, COUNT_UNCORRECTABLE), value);
      $display("[%t] resets: HEADER_UNCORRECTABLE_%0d reads %0d", $realtime, p, value);
    end
    check_counters(where);
    check_losses(where, 0);
  endtask

  // After a core reset, every link loses its Frame Start of the first of three frames of
  // four chirps, and links 0 to 2 also lose their Line Start of chirp 0 to an uncorrectable
  // header, with link 3 20 to 50 rx_clk cycles ahead of them. Lane 3 alone opens an early
  // frame at chirp 0 and reports it for relay 1,023 cycles later. Lanes 0 to 2 open it and
  // place their Line Starts of chirps 1 to 3 in it by index. Lanes 0 to 2 must rebuild
  // chirp 0 and stream the rest, lane 3 must stream every chirp, and the two frames after
  // it must leave whole. No lane listens before the relay, so none counts the lost
  // headers or the long packets dropped behind them.
  task automatic case_chirp_zero_on_one_link();
    int frames [3];
    longint ahead;
    longint after_report;
    string where;
    where = "chirp 0 on link 3 alone";
    $display("[%t] resets: every first Frame Start lost, Line Start of chirp 0 lost on links 0 to 2, link 3 20 to 50 rx_clk cycles ahead",
             $realtime);
    chirp_interval = 2250;
    wait_links_idle();
    pulse_core_reset(30.0);
    wait_core_cycles(50);
    configure(4);
    foreach (frames[k]) begin
      frames[k] = new_frame(4, SOURCE_FUNCTION);
      frame_start_ps[frames[k]] = (k == 0) ? now_ps() + SETUP_PS : after_frame(frames[k - 1]);
      lead_frame(frames[k]);
      lag_frame(frames[k], 35, 50, 20, 0);
    end

    // Send no Frame Start on links 0 and 2, and an uncorrectable one on links 1 and 3
    for (int p = 0; p < LINKS; p++) frame_start_lost[frames[0]][p] = 1'b1;
    for (int p = 1; p < LINKS; p += 2) begin
      queue_packet(p, frame_start_send_ps(frames[0], p), PACKET_FRAME_START, frame_number[frames[0]],
                   frames[0], 0, FAULT_ECC_DOUBLE, random_below(24));
    end

    // Lose chirp 0's Line Start on links 0 to 2. The long packet behind it comes before
    // the lane listens, so take back the drop that its rebuilt chirp adds.
    for (int p = 0; p < 3; p++) begin
      set_status(frames[0], p, 0, SENT_LINE_UNCORRECTABLE);
      expect_count(p, COUNT_DROPPED, -1, -1);
    end
    foreach (frames[k]) queue_frame(frames[k]);
    foreach (frames[k]) wait_frame_done(frames[k], frame_end_ps(frames[k]) - now_ps() + 20000000);
    wait_links_idle();
    wait_core_cycles(100);

    // Check that link 3 led, and that lane 3's report came before the others' chirp 1
    ahead = 1 << 30;
    after_report = 1 << 30;
    for (int p = 0; p < 3; p++) begin
      if (line_start_cycle[frames[0]][p][0] - line_start_cycle[frames[0]][3][0] < ahead) begin
        ahead = line_start_cycle[frames[0]][p][0] - line_start_cycle[frames[0]][3][0];
      end
      if (line_start_cycle[frames[0]][p][1] - line_start_cycle[frames[0]][3][0] - 1023 < after_report) begin
        after_report = line_start_cycle[frames[0]][p][1] - line_start_cycle[frames[0]][3][0] - 1023;
      end
    end
    $display("[%t] resets: link 3's Line Start of chirp 0 came %0d cycles ahead, the others' of chirp 1 %0d cycles after its report was due",
             $realtime, ahead, after_report);
    if (ahead < 100 || after_report < 1000) begin
      fail($sformatf("bench timing: link 3 leads by %0d cycles, chirp 1 follows the report by %0d", ahead, after_report));
    end
    check_counters(where);
    check_silent_counts(where, 4'b0111, 1, 0, 4'b0000);
  endtask

  // Cases in which CONTROL.enable is 0 at the first Frame Start after a core reset and one
  // link loses that Frame Start, with the lost link, the frame length, the first frame's
  // number and each link's lag in rx_clk cycles. The lost link lags the first link by 30
  // and 45 rx_clk cycles, so the top relays the frame before its Line Start of chirp 0.
  localparam string DISABLED_NAME [2] = '{"disabled_frame_start_lost", "disabled_frame_start_lost_link_1"};
  localparam int DISABLED_LINK [2] = '{3, 1};
  localparam int DISABLED_CHIRPS [2] = '{4, 5};
  localparam int DISABLED_NUMBER [2] = '{16'h7FF6, 16'h0200};
  localparam int DISABLED_LAGS [2][LINKS] = '{'{3, 51, 13, 33}, '{30, 45, 0, 15}};

  // After a core reset, CONTROL is written 0 before the first of three frames, and one
  // link sends that frame's Frame Start with an uncorrectable header. The lanes take the
  // frame relayed from the other links without opening it, and the lost link's Line Start
  // of chirp 0 comes after that relay. CONTROL returns to 1 half-way through the frame.
  // Nothing of the first frame may leave, and the second and third frames must leave
  // whole with every chirp as received.
  task automatic case_disabled_frame_start_lost(input int variant);
    int frames [3];
    int link;
    int cpf;
    int first;
    longint behind;
    string where;
    link = DISABLED_LINK[variant];
    cpf = DISABLED_CHIRPS[variant];
    where = $sformatf("enable 0 at the first Frame Start, lost on link %0d", link);
    $display("[%t] resets: %s, links lagging %0d, %0d, %0d and %0d rx_clk cycles, %0d chirps", $realtime, where,
             DISABLED_LAGS[variant][0], DISABLED_LAGS[variant][1], DISABLED_LAGS[variant][2],
             DISABLED_LAGS[variant][3], cpf);
    chirp_interval = FAULT_INTERVAL;
    wait_links_idle();
    pulse_core_reset(30.0);
    wait_core_cycles(50);
    configure(cpf);
    register_expect(ADDRESS_TIMEOUT, 32'd2717, where);
    register_write(ADDRESS_CONTROL, 32'h0);
    register_expect(ADDRESS_CONTROL, 32'h0, where);
    foreach (frames[k]) begin
      frames[k] = new_frame(cpf, SOURCE_FUNCTION);
      frame_number[frames[k]] = DISABLED_NUMBER[variant] + k;
      frame_start_ps[frames[k]] = (k == 0) ? now_ps() + SETUP_PS : after_frame(frames[k - 1]);
      lead_frame(frames[k]);
      lag_frame(frames[k], DISABLED_LAGS[variant][0], DISABLED_LAGS[variant][1], DISABLED_LAGS[variant][2],
                DISABLED_LAGS[variant][3]);
    end

    // Send the first Frame Start uncorrectable on the link. No lane listens while
    // disabled, so none counts it.
    frame_opened[frames[0]] = 1'b0;
    frame_start_lost[frames[0]][link] = 1'b1;
    queue_packet(link, frame_start_send_ps(frames[0], link), PACKET_FRAME_START, frame_number[frames[0]],
                 frames[0], 0, FAULT_ECC_DOUBLE, random_below(24));
    foreach (frames[k]) queue_frame(frames[k]);

    // Enable the lanes again at link 0's chirp 2 of the first frame
    wait_until_ps(chirp_time_ps(frames[0], 0, 2));
    register_write(ADDRESS_CONTROL, 32'h1);
    $display("[%t] resets: CONTROL back to 1 in frame number %04h", $realtime, frame_number[frames[0]]);
    for (int k = 1; k < 3; k++) wait_frame_done(frames[k], frame_end_ps(frames[k]) - now_ps() + 20000000);
    wait_links_idle();
    wait_core_cycles(100);

    // Check that the first whole Frame Start came well ahead of the link's Line Start of chirp 0
    first = -1;
    for (int p = 0; p < LINKS; p++) begin
      if (p == link) continue;
      if (first < 0 || frame_start_cycle[frames[0]][p] < frame_start_cycle[frames[0]][first]) first = p;
    end
    behind = line_start_cycle[frames[0]][link][0] - frame_start_cycle[frames[0]][first];
    $display("[%t] resets: link %0d's Line Start of chirp 0 reached its receiver %0d cycles after link %0d's Frame Start",
             $realtime, link, behind, first);
    if (behind < 200) begin
      fail($sformatf("bench timing: link %0d's Line Start of chirp 0 came only %0d cycles after the first Frame Start",
                     link, behind));
    end
    check_counters(where);
    check_losses(where, 0);
  endtask

  // Write CONTROL to 0 in frame one, whose last chirp every lane rebuilds, and send frame
  // two right behind it. Chirp 0 of frame two, relayed with enable low, arrives while
  // the lanes still rebuild. CONTROL returns to 1 in frame two. Frame one must leave whole,
  // no lane may take frame two or count its header faults and packets, and frame three
  // must leave whole.
  task automatic case_control_off_rebuilding();
    int frames [3];
    longint start;
    $display("[%t] review_frames: CONTROL written to 0 while every lane rebuilds the last chirp, next frame right behind",
             $realtime);
    chirp_interval = FAULT_INTERVAL;
    wait_links_idle();
    pulse_core_reset(30.0);
    wait_core_cycles(50);
    configure(4);
    start = now_ps() + SETUP_PS;
    foreach (frames[k]) begin
      frames[k] = new_frame(4, SOURCE_FUNCTION);
      frame_start_ps[frames[k]] = start;
      lead_frame(frames[k]);
      lag_frame(frames[k], 0, 3, 1, 5);
      start = after_frame(frames[k]);
    end
    for (int p = 0; p < LINKS; p++) set_status(frames[0], p, 3, SENT_CRC);
    frame_opened[frames[1]] = 1'b0;
    set_status(frames[1], 0, 0, SENT_LINE_CORRECTED);
    set_status(frames[1], 1, 0, SENT_LINE_UNCORRECTABLE);
    set_status(frames[1], 3, 1, SENT_CRC);
    foreach (frames[k]) queue_frame(frames[k]);

    // Disable the lanes after frame one's relay, and enable them again in frame two
    wait_until_ps(chirp_time_ps(frames[0], 0, 1));
    register_write(ADDRESS_CONTROL, 32'h0);
    wait_until_ps(chirp_time_ps(frames[1], 0, 2));
    register_write(ADDRESS_CONTROL, 32'h1);
    $display("[%t] review_frames: CONTROL back to 1 in frame number %0d", $realtime, frame_number[frames[1]]);
    wait_frame_done(frames[2], frame_end_ps(frames[2]) - now_ps() + 20000000);
    wait_links_idle();
    wait_core_cycles(100);
    check_counters("CONTROL written to 0 while rebuilding");
    check_losses("CONTROL written to 0 while rebuilding", 1);
  endtask

  // Run one of the cases that end the resets and open_frames runs alone, as +case names it
  task automatic run_case();
    string name;
    bit found;
    name = "";
    void'($value$plusargs("case=%s", name));
    $display("[%t] case %s alone", $realtime, name);
    start_up(4, 40.0);
    case (name)
      "first_frame_start_lost": case_first_frame_start_lost();
      "reset_mid_frame": case_reset_mid_frame();
      "lone_frame": case_lone_frame();
      "chirp_zero_on_one_link": case_chirp_zero_on_one_link();
      default: begin
        found = 1'b0;
        foreach (SILENT_NAME[v]) begin
          if (name == SILENT_NAME[v]) begin
            found = 1'b1;
            case_silent_first_frame(v);
          end
        end
        foreach (LOST_NAME[v]) begin
          if (name == LOST_NAME[v]) begin
            found = 1'b1;
            case_every_frame_start_lost(v);
          end
        end
        foreach (DISABLED_NAME[v]) begin
          if (name == DISABLED_NAME[v]) begin
            found = 1'b1;
            case_disabled_frame_start_lost(v);
          end
        end
        if (!found) fail($sformatf("unknown case %s", name));
      end
    endcase
  endtask

  // Mutant steps

  // The deadline step starts at a fixed time, after the start-up's register writes,
  // since its packet ends are placed to the cycle against the link clocks of seed 11.
  localparam longint DEADLINE_STEP_PS = 800000;

  // Chirp 0 of frame two leaves links 2 and 3 at this time after the step's start.
  // Its LONG_END then reaches lane 3's tracker 3,555 cycles after the relayed Frame
  // Start reaches the lanes, and lane 2's one cycle later.
  localparam longint DEADLINE_CHIRP_PS = 1516000;
  localparam int DEADLINE_TIMEOUT = 3555;

  // Times at which the receivers of links 2 and 3 take the first word of that chirp's
  // packet, and the cycles, counted from the run's start, at which they take its last
  localparam longint DEADLINE_START_PS [2] = '{2338869, 2336665};
  localparam longint DEADLINE_END_CYCLE [2] = '{4479, 4477};

  // Link 1 announces chirp 0 of frame two in the high index step this long after
  // the step's start, after link 0's Line Start of chirp 128 has been relayed
  localparam longint HIGH_REFERENCE_PS = 300000;

  // MISSING_0 is read in the high index step this long after the step's start, about
  // 250 ns after lane 0 has rebuilt chirps 0 to 3 of frame one and chirp 1 of frame two
  // has entered its window, and about 2,600 cycles before that chirp's deadline
  localparam longint HIGH_READ_PS = 2250000;

  // Race the deadline that a relayed Frame Start gives chirp 0 against its packet end
  task automatic step_relay_deadline();
    int frame_one;
    int frame_two;
    int links [3] = '{0, 2, 3};
    longint start;
    longint chirp_ps;
    $display("[%t] mutant_steps: chirp 0 ends on its deadline from a relayed Frame Start", $realtime);
    register_write(ADDRESS_TIMEOUT, DEADLINE_TIMEOUT);
    frame_one = new_frame(4, SOURCE_FUNCTION);
    frame_two = new_frame(4, SOURCE_FUNCTION);
    if (now_ps() > DEADLINE_STEP_PS) fail("bench timing: the deadline step starts late");
    start = DEADLINE_STEP_PS;

    // Open frame one from link 3. Link 1 sends the Frame Start of frame two a link
    // cycle later, so the relay holds it until every lane has opened frame one.
    queue_packet(3, start, PACKET_FRAME_START, frame_number[frame_one], frame_one, 0, FAULT_NONE, 0);
    queue_packet(1, start + 4000, PACKET_FRAME_START, frame_number[frame_two], frame_two, 0,
                 FAULT_NONE, 0);
    for (int c = 0; c < 4; c++) set_status(frame_one, 1, c, SENT_NOTHING);

    // Announce the chirps of frame one without their packets on the other links
    foreach (links[i]) begin
      if (links[i] != 3) begin
        queue_packet(links[i], start + 40000, PACKET_FRAME_START, frame_number[frame_one],
                     frame_one, 0, FAULT_NONE, 0);
      end
      for (int c = 0; c < 4; c++) begin
        queue_packet(links[i], start, PACKET_LINE_START, c, frame_one, c, FAULT_NONE, 0);
        set_status(frame_one, links[i], c, SENT_NO_LONG);
      end
      queue_packet(links[i], start, PACKET_FRAME_START, frame_number[frame_two], frame_two, 0,
                   FAULT_NONE, 0);
    end

    // Send chirp 0 of frame two on links 2 and 3 once it is in their windows
    for (int p = 2; p < LINKS; p++) begin
      chirp_ps = next_rx_edge_ps(p, start + DEADLINE_CHIRP_PS) - 1000;
      queue_packet(p, chirp_ps, PACKET_LINE_START, 0, frame_two, 0, FAULT_NONE, 0);
      queue_packet(p, chirp_ps, PACKET_CHIRP, 2048, frame_two, 0, FAULT_NONE, 0);
    end
    wait_long_start(frame_two, 2, 0);
    wait_long_start(frame_two, 3, 0);
    wait_until_ps(long_start_ps[frame_two][3][0] + 262 * rx_period_ps(3));

    // Check that the packets ended where the step places them
    for (int p = 2; p < LINKS; p++) begin
      if (long_start_ps[frame_two][p][0] != DEADLINE_START_PS[p - 2] ||
          long_end_cycle[frame_two][p][0] != DEADLINE_END_CYCLE[p - 2]) begin
        fail($sformatf("bench timing: link %0d sent chirp 0 from %0d ps to cycle %0d, planned %0d ps to cycle %0d",
                       p, long_start_ps[frame_two][p][0], long_end_cycle[frame_two][p][0],
                       DEADLINE_START_PS[p - 2], DEADLINE_END_CYCLE[p - 2]));
      end
    end

    // Lane 3's packet ends on the deadline and is taken. Lane 2's ends a cycle late and
    // is dropped. A reference taken at the relay's grant would take both, and a relay
    // that did not wait for the open grants' holds would drop both.
    register_expect(counter_address(2, COUNT_DROPPED), 32'd1,
                    "chirp 0 ending a cycle after its deadline on lane 2");
    register_expect(counter_address(3, COUNT_DROPPED), 32'd0,
                    "chirp 0 ending on its deadline on lane 3");
    flush_links();
    pulse_core_reset(30.0);
    wait_core_cycles(50);
  endtask

  // Announce chirp 128 of a pending frame, then let a chirp enter the window below it
  task automatic step_high_index();
    int frame_one;
    int frame_two;
    longint start;
    $display("[%t] mutant_steps: a Line Start 128 chirps ahead in the pending frame", $realtime);
    register_write(ADDRESS_CHIRPS, 32'd5);
    frame_one = new_frame(5, SOURCE_FUNCTION);
    frame_two = new_frame(4, SOURCE_FUNCTION);
    start = now_ps() + SETUP_PS;

    // Stop the readout, so that each lane holds the last chirp of frame one once
    // chirps 0 to 3 fill the four bank quarters
    ready_mode = READY_LOW;

    // Announce the chirps of frame one without their packets, on link 0 up to chirp 2
    for (int p = 0; p < LINKS; p++) begin
      queue_packet(p, start, PACKET_FRAME_START, frame_number[frame_one], frame_one, 0, FAULT_NONE, 0);
      for (int c = 0; c < 5; c++) begin
        set_status(frame_one, p, c, SENT_NOTHING);
        if (p == 0 && c > 2) continue;
        queue_packet(p, start, PACKET_LINE_START, c, frame_one, c, FAULT_NONE, 0);
        set_status(frame_one, p, c, SENT_NO_LONG);
      end
    end

    // Link 0 then announces chirp 128 of frame two, which the lanes hold pending
    queue_packet(0, start, PACKET_FRAME_START, frame_number[frame_two], frame_two, 0, FAULT_NONE, 0);
    queue_packet(0, start, PACKET_LINE_START, 128, frame_two, 0, FAULT_NONE, 0);

    // Link 1 announces chirp 0 of frame two after it, which moves the frame's reference
    // back, so that chirp 1 keeps a deadline far ahead. Link 0 itself cannot, since a
    // Line Start below 128 would move it to the next frame.
    queue_packet(1, start + HIGH_REFERENCE_PS, PACKET_FRAME_START, frame_number[frame_two],
                 frame_two, 0, FAULT_NONE, 0);
    queue_packet(1, start + HIGH_REFERENCE_PS, PACKET_LINE_START, 0, frame_two, 0, FAULT_NONE, 0);

    // Chirp 1 of frame two enters lane 0's window when lane 0 holds chirp 4 of frame
    // one, at running count 6, below the highest Line Start at 5 + 128 = 133, and is
    // missing at once with chirp 0. MISSING_0 then counts all five chirps of frame one
    // and chirps 0 and 1 of frame two.
    wait_until_ps(start + HIGH_READ_PS);
    register_expect(counter_address(0, COUNT_MISSING), 32'd7,
                    "chirp 1 of a pending frame whose link announced chirp 128");
    flush_links();
    pulse_core_reset(30.0);
    ready_mode = READY_HIGH;
    wait_core_cycles(50);
  endtask

  // Chirp 2 of the orphan step leaves within this many cycles of its slowest packet end
  localparam int ORPHAN_LAST_LIMIT = 1200;

  // Timeout of the orphan step, which puts a deadline well behind every packet end
  localparam int ORPHAN_TIMEOUT = 4500;

  // Send long packets that follow no good Line Start on three links of one frame
  task automatic step_orphan_packets();
    int frame_id;
    longint base;
    longint latest;
    int lead;
    $display("[%t] mutant_steps: long packets after an rx reset, after the wait bound and after an uncorrectable Line Start",
             $realtime);
    configure(3);
    register_write(ADDRESS_TIMEOUT, ORPHAN_TIMEOUT);
    frame_id = new_frame(3, SOURCE_FUNCTION);
    frame_start_ps[frame_id] = now_ps() + SETUP_PS;
    base = frame_start_ps[frame_id];

    // Queue the Frame Start of links 1 and 3 ahead of their own chirp 0
    for (int p = 1; p < LINKS; p += 2) begin
      frame_start_lost[frame_id][p] = 1'b1;
      queue_packet(p, base - FRAME_START_LEAD_PS, PACKET_FRAME_START, frame_number[frame_id],
                   frame_id, 0, FAULT_NONE, 0);
    end

    // Reset receiver 1 while the Line Start of chirp 0 waits, and send the long packet
    // after the reset. The packet may belong to that Line Start, so it must not settle
    // chirp 1, which is stored.
    manual_send[frame_id][1][0] = 1'b1;
    set_status(frame_id, 1, 0, SENT_NO_LONG);
    queue_packet(1, base, PACKET_LINE_START, 0, frame_id, 0, FAULT_NONE, 0);
    queue_packet(1, base + 200000, PACKET_CHIRP, 2048, frame_id, 0, FAULT_NONE, 0);

    // Send the long packet of chirp 0 on link 3 after the wait bound. It then follows
    // no good Line Start and settles chirp 1, whose own packet is dropped.
    manual_send[frame_id][3][0] = 1'b1;
    set_status(frame_id, 3, 0, SENT_NO_LONG);
    expect_kind[frame_id][3][1] = EXPECT_REBUILD;
    queue_packet(3, base, PACKET_LINE_START, 0, frame_id, 0, FAULT_NONE, 0);
    queue_packet(3, base + 200000, PACKET_CHIRP, 2048, frame_id, 0, FAULT_NONE, 0);

    // Make the Line Start of the last chirp uncorrectable on link 2. Its packet then
    // settles chirp 2 at once, as highest + 1, well before the deadline.
    set_status(frame_id, 2, 2, SENT_LINE_UNCORRECTABLE);
    queue_frame(frame_id);
    wait_until_ps(base + 70000);
    pulse_rx_reset(1, 30.0);
    wait_frame_done(frame_id, frame_end_ps(frame_id) - now_ps() + 8000000);

    // Report the last chirp against its slowest packet end
    latest = 0;
    for (int p = 0; p < LINKS; p++) begin
      if (long_end_cycle[frame_id][p][2] > latest) latest = long_end_cycle[frame_id][p][2];
    end
    lead = int'(first_beat_cycle[frame_id][2] - latest);
    $display("[%t] mutant_steps: chirp 2 left %0d cycles after its slowest packet end, limit %0d",
             $realtime, lead, ORPHAN_LAST_LIMIT);
    if (lead > ORPHAN_LAST_LIMIT) begin
      fail($sformatf("chirp 2 after an uncorrectable Line Start on link 2 left %0d cycles after its packets, limit %0d",
                     lead, ORPHAN_LAST_LIMIT));
    end
    register_expect(counter_address(1, COUNT_DROPPED), 32'd1,
                    "a long packet after an rx reset of link 1");
    register_expect(counter_address(2, COUNT_DROPPED), 32'd1,
                    "a long packet after an uncorrectable Line Start on link 2");
    register_expect(counter_address(3, COUNT_DROPPED), 32'd2,
                    "a long packet after the wait bound on link 3");
    flush_links();
    pulse_core_reset(30.0);
    wait_core_cycles(50);
  endtask

  // Chirp interval of the announcement step, short since few packets are sent
  localparam int SILENT_INTERVAL = 700;

  // Link 1 starts chirp 3 of the announcement step this many cycles after chirp 0.
  // Its packet then ends about 390 cycles after the chirp's deadline, and about 380
  // cycles before the deadline that an announcement of the orphan would give.
  localparam int SILENT_LATE_CYCLES = 3150;

  // Send an orphan packet on link 0 while the other links are silent
  task automatic step_orphan_silent();
    int frame_id;
    longint base;
    longint interval_ps;
    $display("[%t] mutant_steps: an orphan packet on link 0 leaves the other lanes' deadlines alone",
             $realtime);
    configure(4);
    register_write(ADDRESS_INTERVAL, SILENT_INTERVAL);
    frame_id = new_frame(4, SOURCE_FUNCTION);
    frame_interval[frame_id] = SILENT_INTERVAL;
    frame_start_ps[frame_id] = now_ps() + SETUP_PS;
    base = frame_start_ps[frame_id];
    interval_ps = longint'(SILENT_INTERVAL) * core_period_ps();

    // Announce chirps 0 and 1 without packets, except link 0's chirp 1, whose Line
    // Start is uncorrectable and whose packet is then an orphan
    for (int p = 0; p < LINKS; p++) begin
      queue_packet(p, base - FRAME_START_LEAD_PS, PACKET_FRAME_START, frame_number[frame_id],
                   frame_id, 0, FAULT_NONE, 0);
      for (int c = 0; c < 4; c++) set_status(frame_id, p, c, SENT_NOTHING);
      for (int c = 0; c < 2; c++) begin
        if (p == 0 && c == 1) continue;
        queue_packet(p, base + c * interval_ps, PACKET_LINE_START, c, frame_id, c, FAULT_NONE, 0);
        set_status(frame_id, p, c, SENT_NO_LONG);
      end
    end
    set_status(frame_id, 0, 1, SENT_LINE_UNCORRECTABLE);
    queue_chirp(0, frame_id, 1, base + interval_ps + 60000);

    // Send chirp 3 late on link 1. Its deadline comes from the announcement of chirp 1,
    // so the packet is dropped and the chirp rebuilt.
    set_status(frame_id, 1, 3, SENT_GOOD);
    expect_kind[frame_id][1][3] = EXPECT_REBUILD;
    queue_chirp(1, frame_id, 3, base + longint'(SILENT_LATE_CYCLES) * core_period_ps());
    wait_frame_done(frame_id, 8000000);
    register_expect(counter_address(1, COUNT_DROPPED), 32'd1,
                    "chirp 3 ending after its deadline on link 1");
    register_expect(counter_address(0, COUNT_DROPPED), 32'd1,
                    "an orphan packet on link 0");
    flush_links();
    pulse_core_reset(30.0);
    wait_core_cycles(50);
  endtask

  // The rx reset step sends frame two's Frame Start on link 0 at this fixed time, since
  // the reset is placed to the core cycle against it. Link 0's clock (6,400 ps) and
  // clk_core as the bench generates it (888 ps) return to one phase every 710.4 ns, so
  // the time is given as 22.2 us plus one such period.
  localparam longint PHASE_PERIOD_PS = 710400;
  localparam longint FRAME_RESET_PS = 22200000 + PHASE_PERIOD_PS;
  localparam longint FRAME_RESET_MARGIN_PS = 50000;

  // Receiver 0's reset falls this long after the link edge that drives that Frame Start.
  // Its synchronizer brings it to the tracker two core cycles later, and with the link
  // clocks of seed 11 that is the one core cycle in which lane 0's tracker holds the
  // entry. A core cycle later the tracker takes the entry and the step fails. A core
  // cycle earlier the entry is lost and the step passes without testing the rule.
  localparam longint FRAME_RESET_DELAY_PS = 26903;

  // Reset receiver 0 in the first cycle in which its tracker holds a Frame Start
  task automatic step_frame_start_reset();
    int frame_one;
    int frame_two;
    longint start;
    longint edge_ps;
    logic [31:0] missing;
    $display("[%t] mutant_steps: an rx reset meets the Frame Start that the tracker holds", $realtime);
    configure(4);
    frame_one = new_frame(4, SOURCE_FUNCTION);
    frame_two = new_frame(4, SOURCE_FUNCTION);
    start = now_ps() + SETUP_PS;

    // Announce the chirps of frame one without their packets on every link
    for (int p = 0; p < LINKS; p++) begin
      queue_packet(p, start, PACKET_FRAME_START, frame_number[frame_one], frame_one, 0, FAULT_NONE, 0);
      for (int c = 0; c < 4; c++) begin
        queue_packet(p, start, PACKET_LINE_START, c, frame_one, c, FAULT_NONE, 0);
        set_status(frame_one, p, c, SENT_NO_LONG);
        set_status(frame_two, p, c, SENT_NOTHING);
      end
      if (p != 0) frame_start_lost[frame_two][p] = 1'b1;
    end

    // Send frame two's Frame Start on link 0 alone, once frame one has left, and reset
    // its receiver while the tracker holds it
    wait_frame_done(frame_one, 4000000);
    if (now_ps() > FRAME_RESET_PS - FRAME_RESET_MARGIN_PS) fail("bench timing: frame one of the rx reset step ends late");
    edge_ps = next_rx_edge_ps(0, FRAME_RESET_PS);
    queue_packet(0, edge_ps - 1000, PACKET_FRAME_START, frame_number[frame_two], frame_two, 0,
                 FAULT_NONE, 0);
    wait_until_ps(edge_ps - 100000);
    if (link_queue[0].size() != 1 || link_busy[0]) fail("bench timing: link 0 is busy before the Frame Start");
    wait_until_exact(edge_ps + FRAME_RESET_DELAY_PS);
    pulse_rx_reset(0, 30.0);

    // Send chirp 3 of frame two on link 0 once its receiver has left reset. The reset
    // kept frame one as the link's frame, and chirp 3 is not below frame one's highest
    // index, so lane 0 drops the packet and settles nothing. A reset a core cycle late
    // lets lane 0 take the Frame Start, and chirp 3, beyond the window, then settles
    // chirps 0 to 2 of frame two as missing.
    register_read(counter_address(0, COUNT_MISSING), missing);
    queue_packet(0, now_ps() + 100000, PACKET_LINE_START, 3, frame_two, 3, FAULT_NONE, 0);
    queue_packet(0, 0, PACKET_CHIRP, 2048, frame_two, 3, FAULT_NONE, 0);
    wait_long_start(frame_two, 0, 3);
    wait_core_cycles(100);
    register_expect(counter_address(0, COUNT_DROPPED), 32'd1,
                    "chirp 3 after an rx reset that met its frame's Frame Start on link 0");
    register_expect(counter_address(0, COUNT_MISSING), missing,
                    "chirp 3 after an rx reset that met its frame's Frame Start on link 0");
    flush_links();
    pulse_core_reset(30.0);
    wait_core_cycles(50);
  endtask


  // The buffer wrap step starts at this fixed time, after the rx reset step, since it
  // is placed to the cycle against the link clocks of seed 11
  localparam longint WRAP_STEP_PS = 23200000 + PHASE_PERIOD_PS;

  // Timeout of the buffer wrap step, which keeps every deadline behind the step's packets
  localparam int WRAP_TIMEOUT = 8000;

  // Link 1 announces chirp 3 of frame one this many cycles after the step's start. Lane 1
  // then rebuilds chirps 2 and 3 and opens frame two about 1,350 cycles later.
  localparam longint WRAP_RELEASE_CYCLES = 2400;

  // Link 0 sends frame three's Frame Start, chirp 0's Line Start and its cut packet this
  // many cycles after the step's start. The Line Start then waits about 40 cycles for the
  // relay of frame three, and the packet's entries wait behind it in rx_fifo. Both times
  // hold the step within about 12 cycles either way.
  localparam longint WRAP_LATE_CYCLES = 3540;

  // Cycle of frame one's last beat. Lane 0 takes the cut packet's LONG_END 28 cycles
  // later, and receiver 0's reset falls in the cycle after.
  localparam longint WRAP_LAST_BEAT_CYCLE = 29755 + PHASE_PERIOD_PS / 888;
  localparam longint WRAP_RESET_CYCLES = 28;

  // Lane 1's counter is read this many cycles after link 1 repeats a Line Start of frame
  // one. It must count frame one's four chirps and chirp 0 of frame two, whose deadline
  // has passed, but not chirps 1 and 2, whose deadlines are still ahead.
  localparam int WRAP_STALE_CYCLES = 200;
  localparam int WRAP_STALE_MISSING = 5;

  // Store a cut packet behind a Line Start held for its frame's relay
  task automatic step_writer_wrap();
    int frames [3];
    longint start;
    longint core_ps;
    longint target;
    $display("[%t] mutant_steps: a cut packet stored behind a Line Start held for its relay", $realtime);
    configure(4);
    register_write(ADDRESS_TIMEOUT, WRAP_TIMEOUT);
    for (int f = 0; f < 3; f++) frames[f] = new_frame(4, SOURCE_FUNCTION);
    if (now_ps() > WRAP_STEP_PS) fail("bench timing: the buffer wrap step starts late");
    start = WRAP_STEP_PS;
    core_ps = core_period_ps();

    // Announce frame one without packets, except link 0's chirp 0, cut after one slot
    // word, which leaves lane 0's buffer pointers at 1. Link 1 holds back chirp 3, and
    // the other links announce chirps 0 to 2 of frame two.
    for (int p = 0; p < LINKS; p++) begin
      queue_packet(p, start, PACKET_FRAME_START, frame_number[frames[0]], frames[0], 0, FAULT_NONE, 0);
      for (int c = 0; c < 4; c++) begin
        set_status(frames[0], p, c, SENT_NO_LONG);
        set_status(frames[1], p, c, SENT_NOTHING);
        set_status(frames[2], p, c, SENT_NOTHING);
        if (p == 1 && c == 3) continue;
        queue_packet(p, start, PACKET_LINE_START, c, frames[0], c, FAULT_NONE, 0);
        if (p == 0 && c == 0) begin
          queue_packet(p, start, PACKET_CHIRP, 2048, frames[0], 0, FAULT_TRUNCATE, 4);
          set_status(frames[0], p, c, SENT_TRUNCATED);
        end
      end
      if (p == 1) continue;
      queue_packet(p, start, PACKET_FRAME_START, frame_number[frames[1]], frames[1], 0, FAULT_NONE, 0);
      for (int c = 0; c < 3; c++) begin
        queue_packet(p, start, PACKET_LINE_START, c, frames[1], c, FAULT_NONE, 0);
        set_status(frames[1], p, c, SENT_NO_LONG);
      end
    end
    queue_packet(1, start + WRAP_RELEASE_CYCLES * core_ps, PACKET_LINE_START, 3, frames[0], 3,
                 FAULT_NONE, 0);

    // Send frame three's chirp 0 on link 0, cut after four slot words, while lane 0 waits
    // to rebuild chirp 2 of frame two and lane 1 still owes chirp 3 of frame one
    queue_packet(0, start + WRAP_LATE_CYCLES * core_ps, PACKET_FRAME_START, frame_number[frames[2]],
                 frames[2], 0, FAULT_NONE, 0);
    queue_packet(0, start + WRAP_LATE_CYCLES * core_ps, PACKET_LINE_START, 0, frames[2], 0, FAULT_NONE, 0);
    queue_packet(0, start + WRAP_LATE_CYCLES * core_ps, PACKET_CHIRP, 2048, frames[2], 0, FAULT_TRUNCATE, 5);
    set_status(frames[2], 0, 0, SENT_TRUNCATED);

    // Reset receiver 0 in the cycle after lane 0 takes the cut packet's LONG_END
    wait_frame_done(frames[0], 5000000);
    if (out_last_cycle != WRAP_LAST_BEAT_CYCLE) begin
      fail($sformatf("bench timing: frame one of the buffer wrap step ends in cycle %0d, planned %0d",
                     out_last_cycle, WRAP_LAST_BEAT_CYCLE));
    end
    target = out_last_cycle + WRAP_RESET_CYCLES;
    while (core_cycle < target) @(negedge clk_core);
    pulse_rx_reset(0, 30.0);
    wait_core_cycles(100);

    // The LONG_END settles chirp 0 as CRC-bad. A LONG_END one cycle later is lost to the
    // reset, and the chirp is missing instead.
    register_expect(counter_address(0, COUNT_CRC), 32'd2,
                    "a cut packet ending behind a Line Start held for its relay on link 0");
    register_expect(counter_address(0, COUNT_MISSING), 32'd7,
                    "chirps missing on link 0 in the buffer wrap step");

    // Announce chirp 3 of frame one again on link 1, which never sent frame two's Frame
    // Start. Lane 1 holds frame two open and frame three pending, and the Line Start
    // belongs to neither, so it must settle nothing.
    $display("[%t] mutant_steps: a Line Start of a frame that lane 1 holds neither open nor pending",
             $realtime);
    queue_packet(1, now_ps(), PACKET_LINE_START, 3, frames[0], 3, FAULT_NONE, 0);
    wait_core_cycles(WRAP_STALE_CYCLES);
    register_expect(counter_address(1, COUNT_MISSING), WRAP_STALE_MISSING,
                    "a Line Start on link 1 of a frame before the open one");
    flush_links();
    pulse_core_reset(30.0);
    wait_core_cycles(50);
  endtask

  // The age copy step starts at this fixed time, after the buffer wrap step, since it is
  // placed to the cycle against the link clocks of seed 11
  localparam longint AGE_STEP_PS = 28500000;
  localparam int AGE_INTERVAL = 700;

  // Link 0 sends frame two's Frame Start this many cycles after the step's start, 50
  // cycles after the Line Start of frame one's chirp 2. With this timeout, chirp 3 of
  // frame one settles on its deadline, and frame two opens when its pending reference
  // is 4,095 cycles old, the age whose next count carries into the upper half.
  localparam longint AGE_RELAY_CYCLES = 1450;
  localparam int AGE_TIMEOUT = 2379;

  // Lane 0's counter is read this many cycles after the step's start, about 330 cycles
  // after the deadline of frame two's chirp 3 and about 700 cycles before the deadline
  // that an age without its carry gives, 1,024 cycles later
  localparam longint AGE_CHECK_CYCLES = 6300;
  localparam int AGE_MISSING = 8;

  // Open a frame whose pending reference is an exact multiple of 1,024 cycles old
  task automatic step_age_copy();
    int frames [2];
    longint base;
    longint interval_ps;
    longint core_ps;
    $display("[%t] mutant_steps: a frame opens as its pending reference turns a multiple of 1024 cycles old",
             $realtime);
    configure(4);
    register_write(ADDRESS_INTERVAL, AGE_INTERVAL);
    register_write(ADDRESS_TIMEOUT, AGE_TIMEOUT);
    for (int f = 0; f < 2; f++) begin
      frames[f] = new_frame(4, SOURCE_FUNCTION);
      frame_interval[frames[f]] = AGE_INTERVAL;
    end
    if (now_ps() > AGE_STEP_PS - SETUP_PS) fail("bench timing: the age copy step starts late");
    base = AGE_STEP_PS;
    core_ps = core_period_ps();
    interval_ps = longint'(AGE_INTERVAL) * core_ps;

    // Announce chirps 0 to 2 of frame one without packets, and nothing of frame two
    for (int p = 0; p < LINKS; p++) begin
      queue_packet(p, base - FRAME_START_LEAD_PS, PACKET_FRAME_START, frame_number[frames[0]],
                   frames[0], 0, FAULT_NONE, 0);
      for (int c = 0; c < 4; c++) begin
        set_status(frames[0], p, c, SENT_NOTHING);
        set_status(frames[1], p, c, SENT_NOTHING);
        if (c == 3) continue;
        queue_packet(p, base + c * interval_ps, PACKET_LINE_START, c, frames[0], c, FAULT_NONE, 0);
        set_status(frames[0], p, c, SENT_NO_LONG);
      end
    end
    queue_packet(0, base + AGE_RELAY_CYCLES * core_ps, PACKET_FRAME_START, frame_number[frames[1]],
                 frames[1], 0, FAULT_NONE, 0);

    // Chirp 3 of frame two enters the window after the frame opens, and must be missing
    // once its deadline from the relayed Frame Start has passed
    wait_until_ps(base + AGE_CHECK_CYCLES * core_ps);
    register_expect(counter_address(0, COUNT_MISSING), AGE_MISSING,
                    "chirps missing on link 0 after the deadline of frame two's chirp 3");
    flush_links();
    pulse_core_reset(30.0);
    wait_core_cycles(50);
  endtask

  // Chirp interval of the skipped frame step. Its frames keep to the link's spacing of
  // a long packet between Line Starts, with about 80 idle cycles after each packet.
  localparam int SKIP_INTERVAL = 1950;

  // The skipped frame step releases the readout this long after frame four starts,
  // once the relay holds frame four in place of frame three
  localparam longint SKIP_RELEASE_PS = 200000;

  // Let the relay skip a frame that link 2 misses, then restart link 2's Line Starts
  task automatic step_skipped_frame();
    int frames [4];
    longint base;
    $display("[%t] mutant_steps: link 2 restarts its Line Starts after the relay skipped the frame that it missed",
             $realtime);
    configure(5);
    register_write(ADDRESS_INTERVAL, SKIP_INTERVAL);
    base = now_ps() + SETUP_PS;
    for (int f = 0; f < 4; f++) begin
      frames[f] = new_frame((f == 0) ? 5 : 4, SOURCE_FUNCTION);
      frame_interval[frames[f]] = SKIP_INTERVAL;
      frame_start_ps[frames[f]] = base;
      base += frame_length_ps(frames[f]);
      for (int p = 0; p < LINKS; p++) begin
        for (int c = 0; c < frame_cpf[frames[f]]; c++) set_status(frames[f], p, c, SENT_NO_LONG);
      end
    end

    // Stop the readout, so that every lane holds chirp 4 of frame one open once chirps 0
    // to 3 fill the four bank quarters, and frame two pending behind it. The relay then
    // holds frame three and replaces it with frame four, which it relays once the readout
    // runs again. The lanes never open frame three.
    ready_mode = READY_LOW;
    frame_opened[frames[2]] = 1'b0;

    // Keep link 2 silent through frame three and lose its Frame Start and chirp 0 of
    // frame four, so that its first Line Start of frame four, chirp 1, comes after that
    // relay and lies below link 2's highest index in frame two
    frame_silent[frames[2]][2] = 1'b1;
    frame_start_lost[frames[3]][2] = 1'b1;
    set_status(frames[3], 2, 0, SENT_NOTHING);
    set_status(frames[3], 2, 2, SENT_GOOD);
    for (int f = 0; f < 4; f++) queue_frame(frames[f]);

    // Give the frames after frame one their length of 4 chirps
    wait_until_ps(frame_start_ps[frames[0]] + 1000000);
    register_write(ADDRESS_CHIRPS, 32'd4);
    wait_until_ps(frame_start_ps[frames[3]] + SKIP_RELEASE_PS);
    ready_mode = READY_HIGH;

    // Chirp 1 moves link 2 to frame four, which lane 2 holds pending while frame two is
    // open, and not to frame three, the number after its own. Lane 2 then stores chirp 2
    // of frame four.
    wait_long_start(frames[3], 2, 2);
    wait_core_cycles(200);
    register_expect(counter_address(2, COUNT_DROPPED), 32'd0,
                    "chirp 2 of frame four on link 2, after the relay skipped frame three");
    flush_links();
    pulse_core_reset(30.0);
    wait_core_cycles(50);
  endtask

  // Lose the Frame Start of a frame on every link, so that the lanes find it themselves
  task automatic step_frame_start_lost();
    int frames [2];
    longint start;
    $display("[%t] mutant_steps: every link loses the Frame Start of frame two", $realtime);
    configure(4);
    for (int f = 0; f < 2; f++) frames[f] = new_frame(4, SOURCE_FUNCTION);
    start = now_ps() + SETUP_PS;

    // Announce the chirps of both frames without their packets, and frame two without
    // its Frame Start
    for (int p = 0; p < LINKS; p++) begin
      queue_packet(p, start, PACKET_FRAME_START, frame_number[frames[0]], frames[0], 0, FAULT_NONE, 0);
      for (int f = 0; f < 2; f++) begin
        for (int c = 0; c < 4; c++) begin
          queue_packet(p, start, PACKET_LINE_START, c, frames[f], c, FAULT_NONE, 0);
          set_status(frames[f], p, c, SENT_NO_LONG);
        end
      end
    end

    // Each link's Line Start of chirp 0 of frame two lies below its highest index, and
    // no lane holds a later frame, so each lane reports the number after its link's own.
    // The relay passes it, and frame two must leave whole.
    wait_frame_done(frames[1], 6000000);
    flush_links();
    pulse_core_reset(30.0);
    wait_core_cycles(50);
  endtask

  // Steps for mutants that the other runs leave alive
  task automatic run_mutant_steps();
    start_up(4, 40.0);
    step_relay_deadline();
    step_high_index();
    step_orphan_packets();
    step_orphan_silent();
    step_frame_start_reset();
    step_writer_wrap();
    step_age_copy();
    step_skipped_frame();
    step_frame_start_lost();
  endtask

  // Start and finish

  // Print the figures measured in this run
  function automatic void print_figures();
    if (figure_rebuild_latency >= 0) $display("FIGURE rebuild_latency_cycles %0d", figure_rebuild_latency);
    if (figure_merge >= 0) $display("FIGURE merge_latency_cycles %0d", figure_merge);
    if (figure_rebuild_cycles >= 0) $display("FIGURE rebuild_cycles %0d", figure_rebuild_cycles);
  endfunction

  task automatic finish_run();
    for (int p = 0; p < LINKS; p++) begin
      if (deferred[p]) fail($sformatf("lane %0d: a rebuilt chirp has no next chirp", p));
    end
    for (int f = 0; f < frame_count; f++) begin
      if (frame_opened[f] && !frame_cut[f] && !frame_done[f]) begin
        fail($sformatf("frame %0d never finished (%0d chirps out)", f, frame_chirps_out[f]));
      end
    end
    $display("[%t] %0d chirps checked, %0d core cycles", $realtime, chirps_out, core_cycle);
    print_figures();
    if (fail_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d checks failed, first: %s", fail_count, first_failure);
    $finish;
  endtask

  // Stop a run that hangs
  initial begin
    real limit_us;
    #1ns;
    if ($value$plusargs("watchdog_us=%f", limit_us)) watchdog_ns = limit_us * 1000.0;
    while ($realtime < watchdog_ns) #(1000ns);
    fail($sformatf("watchdog: the run did not end within %0.0f us", watchdog_ns / 1000.0));
    finish_run();
  end

  initial begin
    logic [15:0] check;
    string check_text;
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ (longint'(seed) * 64'h1000_0000_01B3);
    ready_random_state = ready_random_state + longint'(seed);
    for (int p = 0; p < LINKS; p++) rx_start_ps[p] = random_below(6400);
    cfg_start_ps = random_below(10000);
    clocks_configured = 1'b1;
    for (int d = 0; d < 360; d++) cosine_table[d] = $cos(d * 3.14159265358979323846 / 180.0);
    for (int p = 0; p < LINKS; p++) begin
      rx_valid[p] = 1'b0;
      rx_data[p] = '0;
      deferred[p] = 1'b0;
      model_prev_holds[p] = 1'b0;
      link_abort[p] = 1'b0;
    end
    clear_expected_counts();

    // Check the bench's CRC against the specification's check value
    check = 16'hFFFF;
    check_text = "123456789";
    for (int i = 0; i < 9; i++) check = crc_byte(check, check_text[i]);
    if (check != 16'h6F91) fail($sformatf("bench CRC check value %04h", check));

    // Load the directed cases
    $readmemh("tests/cases/bench/directed_input.hex", directed_input);
    $readmemh("tests/cases/bench/directed_expected.hex", directed_expected);
    $readmemh("tests/cases/bench/directed_status.hex", directed_status);
    $readmemh("tests/cases/bench/directed_user.hex", directed_user);

    $display("[%t] run %s, seed %0d, clk_core period %0.6f ns", $realtime, test_name, seed,
             core_period_ns);

    // Assert the first resets with a falling edge, ahead of every clock edge
    #0.1ns;
    case (test_name)
      "workload": begin
        watchdog_ns = 160000.0;
        run_workload();
      end
      "registers": begin
        chirp_interval = 1950;
        watchdog_ns = 150000.0;
        run_registers();
      end
      "resets": begin
        chirp_interval = 1950;
        watchdog_ns = 400000.0;
        run_resets();
      end
      "reset_steps": begin
        chirp_interval = 1950;
        watchdog_ns = 200000.0;
        run_reset_steps();
      end
      "review_latency": begin
        watchdog_ns = 150000.0;
        run_review_latency();
      end
      "review_backpressure": begin
        chirp_interval = 1950;
        watchdog_ns = 160000.0;
        run_review_backpressure();
      end
      "review_directed": begin
        chirp_interval = 1950;
        watchdog_ns = 40000.0;
        run_review_directed();
      end
      "review_silent": begin
        chirp_interval = 1950;
        watchdog_ns = 160000.0;
        run_review_silent();
      end
      "review_frames": begin
        chirp_interval = 1950;
        watchdog_ns = 120000.0;
        run_review_frames();
      end
      "review_deadlines": begin
        watchdog_ns = 150000.0;
        run_review_deadlines();
      end
      "open_frames": begin
        watchdog_ns = 320000.0;
        run_open_frames();
      end
      "one_case": begin
        watchdog_ns = 100000.0;
        run_case();
      end
      "mutant_steps": begin
        watchdog_ns = 80000.0;
        run_mutant_steps();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
