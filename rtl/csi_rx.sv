// CSI-2 link receiver

module csi_rx (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [63:0] rx_data,
  input  logic        rx_valid,
  output logic        entry_valid,
  output logic [2:0]  entry_kind,
  output logic [63:0] entry_data
);

  // Give the ECC column of header bit D0 to D23
  function automatic logic [5:0] ecc_column(input int index);
    case (index)
      0: return 6'h07;
      1: return 6'h0B;
      2: return 6'h0D;
      3: return 6'h0E;
      4: return 6'h13;
      5: return 6'h15;
      6: return 6'h16;
      7: return 6'h19;
      8: return 6'h1A;
      9: return 6'h1C;
      10: return 6'h23;
      11: return 6'h25;
      12: return 6'h26;
      13: return 6'h29;
      14: return 6'h2A;
      15: return 6'h2C;
      16: return 6'h31;
      17: return 6'h32;
      18: return 6'h34;
      19: return 6'h38;
      20: return 6'h1F;
      21: return 6'h2F;
      22: return 6'h37;
      default: return 6'h3B;
    endcase
  endfunction

  // Packet types
  localparam logic [5:0] TYPE_FRAME_START = 6'h00;
  localparam logic [5:0] TYPE_LINE_START = 6'h02;
  localparam logic [5:0] TYPE_CHIRP = 6'h30;
  localparam logic [15:0] CHIRP_BYTES = 16'd2048;

  // Output queue depth, enough for a header entry that meets a body entry
  localparam int QUEUE_DEPTH = 2;

  // Advance the CRC by one word, byte 0 and bit 0 first
  function automatic logic [15:0] crc_update(input logic [15:0] crc_in, input logic [63:0] word);
    logic [15:0] value;
    logic feedback;
    value = crc_in;
    for (int i = 0; i < 64; i++) begin
      feedback = value[0] ^ word[i];
      value = (value >> 1) ^ ({16{feedback}} & 16'h8408);
    end
    return value;
  endfunction

  logic [63:0] link_data;
  logic        link_valid;
  logic        link_valid_last;
  logic        link_start;
  logic [31:0] link_upper;

  logic [23:0] header_bits;
  logic [7:0]  header_ecc;
  logic [5:0]  ecc_computed;
  logic [5:0]  syndrome;
  logic [23:0] bit_flip;
  logic        syndrome_single;
  logic        header_good;
  logic        header_fixed;
  logic [5:0]  header_type;
  logic [15:0] header_field;
  logic [2:0]  header_kind_next;
  logic [15:0] header_number_next;

  logic        header_valid;
  logic        header_corrected;
  logic [2:0]  header_kind;
  logic [15:0] header_number;
  logic        start_valid;
  logic        start_corrected;
  logic [2:0]  start_kind;
  logic [15:0] start_number;

  logic        long_active;
  logic [7:0]  word_index;
  logic        payload_valid;
  logic [63:0] payload_word;
  logic [15:0] crc;
  logic [15:0] crc_received;
  logic        crc_good;
  logic        end_step1;
  logic        end_step2;
  logic        end_step3;
  logic        cut_step1;
  logic        cut_step2;

  logic [63:0] slot_word0;
  logic [63:0] slot_word1;
  logic [31:0] slot_word2_upper;
  logic [63:0] slot_word3;
  logic        slot_step1;
  logic        slot_step2;

  logic        body_valid;
  logic [2:0]  body_kind;
  logic [63:0] body_data;
  logic        corrected_entry;
  logic        notice_valid;
  logic [2:0]  notice_kind;
  logic [63:0] notice_data;
  logic        first_valid;
  logic [2:0]  first_kind;
  logic [63:0] first_data;
  logic        second_valid;

  logic [QUEUE_DEPTH-1:0]       queue_valid;
  logic [QUEUE_DEPTH-1:0][2:0]  queue_kind;
  logic [QUEUE_DEPTH-1:0][63:0] queue_data;
  logic [QUEUE_DEPTH-1:0]       queue_above;
  logic [QUEUE_DEPTH-1:0]       first_slot;
  logic [QUEUE_DEPTH-1:0]       second_slot;

  // Capture the link
  always_ff @(posedge clk) begin
    link_data <= rx_data;
    link_valid <= rx_valid;
    link_valid_last <= link_valid;
    link_upper <= link_data[63:32];
  end

  assign link_start = link_valid & ~link_valid_last;

  // Split the header
  assign header_bits = link_data[23:0];
  assign header_ecc = link_data[31:24];

  // Compute the parity bits
  always_comb begin
    ecc_computed = 6'd0;
    for (int i = 0; i < 24; i++) begin
      ecc_computed = ecc_computed ^ (ecc_column(i) & {6{header_bits[i]}});
    end
  end

  assign syndrome = ecc_computed ^ header_ecc[5:0];

  // Match the syndrome to a data bit
  always_comb begin
    for (int i = 0; i < 24; i++) begin
      bit_flip[i] = syndrome == ecc_column(i);
    end
  end

  // Classify the syndrome
  assign syndrome_single = (syndrome != 6'd0) && ((syndrome & (syndrome - 6'd1)) == 6'd0);
  assign header_good = (header_ecc[7:6] == 2'b00) && ((syndrome == 6'd0) || (bit_flip != 24'd0) || syndrome_single);
  assign header_fixed = header_good && (syndrome != 6'd0);

  // Correct the data type and the data field
  assign header_type = header_bits[5:0] ^ bit_flip[5:0];
  assign header_field = header_bits[23:8] ^ bit_flip[23:8];

  // Choose the packet's entry
  always_comb begin
    header_kind_next = 3'd0;
    header_number_next = 16'd0;
    if (!header_good) begin
      header_kind_next = chirp_pkg::KIND_HEADER_ERROR;
    end else if (header_type == TYPE_FRAME_START) begin
      header_kind_next = chirp_pkg::KIND_FRAME_START;
      header_number_next = header_field;
    end else if (header_type == TYPE_LINE_START) begin
      header_kind_next = chirp_pkg::KIND_LINE_START;
      header_number_next = header_field;
    end else if ((header_type == TYPE_CHIRP) && (header_field == CHIRP_BYTES)) begin
      header_kind_next = chirp_pkg::KIND_LONG_START;
    end
  end

  // Register the header
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      header_valid <= 1'b0;
    end else begin
      header_valid <= link_start;
    end
    header_corrected <= header_fixed;
    header_kind <= header_kind_next;
    header_number <= header_number_next;
  end

  // Delay the start entry behind a corrected-header entry.
  // A header error takes in bit 0 whether its packet went on past the header
  // word, that is, whether it was a long packet.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start_valid <= 1'b0;
    end else begin
      start_valid <= header_valid && (header_kind != 3'd0);
    end
    start_corrected <= header_corrected;
    start_kind <= header_kind;
    if (header_kind == chirp_pkg::KIND_HEADER_ERROR) begin
      start_number <= {15'd0, link_valid};
    end else begin
      start_number <= header_number;
    end
  end

  // Track the words of a chirp packet
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      long_active <= 1'b0;
    end else if (link_start) begin
      long_active <= header_kind_next == chirp_pkg::KIND_LONG_START;
    end else if (!link_valid || (word_index == 8'd255)) begin
      long_active <= 1'b0;
    end
  end

  // Count payload words
  always_ff @(posedge clk) begin
    if (link_start) begin
      word_index <= 8'd0;
    end else if (payload_valid) begin
      word_index <= word_index + 8'd1;
    end
  end

  // Realign the payload
  assign payload_valid = long_active & link_valid;
  assign payload_word = {link_data[31:0], link_upper};

  // Accumulate the CRC
  always_ff @(posedge clk) begin
    if (link_start) begin
      crc <= 16'hFFFF;
    end else if (payload_valid) begin
      crc <= crc_update(crc, payload_word);
    end
  end

  // Capture the received CRC
  always_ff @(posedge clk) begin
    if (payload_valid && (word_index == 8'd255)) begin
      crc_received <= link_data[47:32];
    end
  end

  // Compare the CRC after the last word
  always_ff @(posedge clk) begin
    if (end_step1) begin
      crc_good <= crc == crc_received;
    end
  end

  // Time the packet end behind the last slot words.
  // A packet cut short ends two cycles after the cut, which puts its LONG_END
  // after its own LONG_START and before the next packet's start entry.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      end_step1 <= 1'b0;
      end_step2 <= 1'b0;
      end_step3 <= 1'b0;
      cut_step1 <= 1'b0;
      cut_step2 <= 1'b0;
    end else begin
      end_step1 <= payload_valid && (word_index == 8'd255);
      end_step2 <= end_step1;
      end_step3 <= end_step2;
      cut_step1 <= long_active && !link_valid;
      cut_step2 <= cut_step1;
    end
  end

  // Hold a group of four payload words
  always_ff @(posedge clk) begin
    if (payload_valid && (word_index[1:0] == 2'd0)) begin
      slot_word0 <= payload_word;
    end
    if (payload_valid && (word_index[1:0] == 2'd1)) begin
      slot_word1 <= payload_word;
    end
    if (payload_valid && (word_index[1:0] == 2'd2)) begin
      slot_word2_upper <= payload_word[63:32];
    end
    if (payload_valid && (word_index[1:0] == 2'd3)) begin
      slot_word3 <= payload_word;
    end
  end

  // Emit the last two slot words of a group
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_step1 <= 1'b0;
      slot_step2 <= 1'b0;
    end else begin
      slot_step1 <= payload_valid && (word_index[1:0] == 2'd3);
      slot_step2 <= slot_step1;
    end
  end

  // Select the packet body's entry
  always_comb begin
    body_valid = 1'b1;
    body_kind = chirp_pkg::KIND_PAYLOAD;
    body_data = {slot_word3[63:32], slot_word1[63:32]};
    if (cut_step2) begin
      body_kind = chirp_pkg::KIND_LONG_END;
      body_data = 64'd0;
    end else if (end_step3) begin
      body_kind = chirp_pkg::KIND_LONG_END;
      body_data = {63'd0, crc_good};
    end else if (payload_valid && (word_index[1:0] == 2'd2)) begin
      body_data = {payload_word[31:0], slot_word0[31:0]};
    end else if (payload_valid && (word_index[1:0] == 2'd3)) begin
      body_data = {slot_word2_upper, slot_word0[63:32]};
    end else if (slot_step1) begin
      body_data = {slot_word3[31:0], slot_word1[31:0]};
    end else if (!slot_step2) begin
      body_valid = 1'b0;
    end
  end

  // Mark a corrected header in its packet's start entry, bit 16, and give a
  // corrected-header entry only to a packet without one. That entry can meet
  // the previous packet's LONG_END, but the cycle after the packet's last word
  // is free, so the queue never holds more than two.
  assign corrected_entry = header_valid && header_corrected && (header_kind == 3'd0);

  // Select the header's entry
  assign notice_valid = start_valid | corrected_entry;
  assign notice_kind = start_valid ? start_kind : chirp_pkg::KIND_HEADER_CORRECTED;
  assign notice_data = start_valid ? {47'd0, start_corrected, start_number} : 64'd0;

  // Order the pushes, body first
  assign first_valid = body_valid | notice_valid;
  assign first_kind = body_valid ? body_kind : notice_kind;
  assign first_data = body_valid ? body_data : notice_data;
  assign second_valid = body_valid & notice_valid;

  // Find the queue positions of the pushes
  assign queue_above = {1'b0, queue_valid[QUEUE_DEPTH-1:1]};
  assign first_slot = {queue_valid[QUEUE_DEPTH-1:1] & ~queue_above[QUEUE_DEPTH-1:1], ~queue_valid[1]};
  assign second_slot = {first_slot[QUEUE_DEPTH-2:0], 1'b0};

  // Keep the valid entries contiguous from position 0
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_valid <= '0;
    end else begin
      queue_valid <= queue_above | (first_slot & {QUEUE_DEPTH{first_valid}}) | (second_slot & {QUEUE_DEPTH{second_valid}});
    end
  end

  // Shift the entries down and place the pushes
  always_ff @(posedge clk) begin
    for (int p = 0; p < QUEUE_DEPTH - 1; p++) begin
      if (queue_valid[p + 1]) begin
        queue_kind[p] <= queue_kind[p + 1];
        queue_data[p] <= queue_data[p + 1];
      end else if (first_slot[p]) begin
        queue_kind[p] <= first_kind;
        queue_data[p] <= first_data;
      end else begin
        queue_kind[p] <= notice_kind;
        queue_data[p] <= notice_data;
      end
    end
    if (first_slot[QUEUE_DEPTH-1]) begin
      queue_kind[QUEUE_DEPTH-1] <= first_kind;
      queue_data[QUEUE_DEPTH-1] <= first_data;
    end else begin
      queue_kind[QUEUE_DEPTH-1] <= notice_kind;
      queue_data[QUEUE_DEPTH-1] <= notice_data;
    end
  end

  assign entry_valid = queue_valid[0];
  assign entry_kind = queue_kind[0];
  assign entry_data = queue_data[0];

  // Check that no entry is lost and that a start entry never meets a body entry
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(second_valid && queue_valid[QUEUE_DEPTH-1]));
      assert (!(body_valid && start_valid));
    end
  end

endmodule
