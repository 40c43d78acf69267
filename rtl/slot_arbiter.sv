// Slot RAM port arbiter and link writer

module slot_arbiter #(
  parameter int LANES = 1
) (
  input  logic              clk,
  input  logic              reset_n,
  input  logic [1:0]        head_slot,
  input  logic              head_good,
  input  logic              head_sent,
  input  logic [8:0]        read_count,
  input  logic              read_request,
  input  logic [3:0]        read_slots,
  input  logic              stream_request,
  input  logic [7:0]        request_address,
  input  logic              writeback_request,
  input  logic [7:0]        writeback_address,
  input  logic [63:0]       writeback_data,
  input  logic              writer_load,
  input  logic              writer_push,
  input  logic [1:0]        writer_slot,
  input  logic [7:0]        writer_address,
  input  logic [63:0]       writer_data,
  input  logic              writer_flush,
  output logic              writer_full,
  output logic              writer_empty,
  output logic [3:0]        slot_enable,
  output logic [3:0]        slot_write,
  output logic [3:0][7:0]   slot_address,
  output logic [3:0][63:0]  slot_write_data
);

  // Size the link writer's buffer. At LANES = 2 the predictor holds the port
  // of n - 2 for all 256 cycles of a rebuild, in which up to 36 link words of
  // n + 2 arrive, and a tracker held up just before may add a full rx_fifo.
  localparam int DEPTH = (LANES == 2) ? 64 : 4;
  localparam int INDEX_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0][1:0]  buffer_slot;
  logic [DEPTH-1:0][7:0]  buffer_address;
  logic [DEPTH-1:0][63:0] buffer_data;
  logic [INDEX_BITS:0]    write_pointer;
  logic [INDEX_BITS:0]    read_pointer;
  logic [DEPTH-1:0]       below_read;
  logic                   head_valid;
  logic [1:0]             next_slot;
  logic [7:0]             next_address;
  logic [63:0]            next_data;
  logic                   pop;
  logic [1:0]             shared_slot;
  logic                   writer_allowed;
  logic [3:0]             predictor_use;
  logic [3:0]             stream_use;
  logic [3:0]             writeback_use;
  logic [3:0]             writer_use;

  // Report the buffer level from pointers with a wrap bit
  assign writer_full = (write_pointer[INDEX_BITS-1:0] == read_pointer[INDEX_BITS-1:0])
                     & (write_pointer[INDEX_BITS] != read_pointer[INDEX_BITS]);
  assign writer_empty = write_pointer == read_pointer;
  assign head_valid = ~writer_empty;

  // Read the oldest word
  assign next_slot = buffer_slot[read_pointer[INDEX_BITS-1:0]];
  assign next_address = buffer_address[read_pointer[INDEX_BITS-1:0]];
  assign next_data = buffer_data[read_pointer[INDEX_BITS-1:0]];

  // Keep the writer below the predictor's read address in the slot of n - 2.
  // Each entry's comparison is registered, and cleared for a word written in
  // that cycle, so it can only lag the read address and never lead it.
  always_ff @(posedge clk) begin
    for (int p = 0; p < DEPTH; p++) begin
      below_read[p] <= ({1'b0, buffer_address[p]} < read_count) & ~(writer_push & (write_pointer[INDEX_BITS-1:0] == INDEX_BITS'(p)));
    end
  end

  assign shared_slot = head_slot + 2'd2;
  assign writer_allowed = (next_slot != shared_slot) | head_good | head_sent | below_read[read_pointer[INDEX_BITS-1:0]];

  // Give each slot port to its highest request
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      predictor_use[s] = read_request & read_slots[s];
      stream_use[s] = stream_request & (s[1:0] == head_slot);
      writeback_use[s] = writeback_request & (s[1:0] == head_slot);
      writer_use[s] = head_valid & writer_allowed & (next_slot == s[1:0]) & ~predictor_use[s] & ~stream_use[s] & ~writeback_use[s];
    end
  end

  // Drive the RAM pins
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slot_enable[s] = predictor_use[s] | stream_use[s] | writeback_use[s] | writer_use[s];
      slot_write[s] = writeback_use[s] | writer_use[s];
      if (predictor_use[s] || stream_use[s]) begin
        slot_address[s] = request_address;
      end else if (writeback_use[s]) begin
        slot_address[s] = writeback_address;
      end else begin
        slot_address[s] = next_address;
      end
      slot_write_data[s] = writeback_use[s] ? writeback_data : next_data;
    end
  end

  // Move the buffer pointers
  assign pop = |writer_use;

  always_ff @(posedge clk) begin
    if (!reset_n || writer_flush) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (writer_push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  // Write each offered word at the write pointer, which moves only on a push
  always_ff @(posedge clk) begin
    for (int p = 0; p < DEPTH; p++) begin
      if (writer_load && !writer_full && (write_pointer[INDEX_BITS-1:0] == INDEX_BITS'(p))) begin
        buffer_slot[p] <= writer_slot;
        buffer_address[p] <= writer_address;
        buffer_data[p] <= writer_data;
      end
    end
  end

  // Check single use of each port, the writer's address and the buffer level
  always @(posedge clk) begin
    if (reset_n) begin
      for (int s = 0; s < 4; s++) begin
        assert (!(predictor_use[s] && stream_use[s]));
        assert (!(predictor_use[s] && writeback_use[s]));
        assert (!(stream_use[s] && writeback_use[s]));
        assert ((32'(predictor_use[s]) + 32'(stream_use[s]) + 32'(writeback_use[s]) + 32'(writer_use[s])) <= 1);
      end
      if (writer_use[shared_slot] && !head_good && !head_sent) begin
        assert ({1'b0, next_address} < read_count);
      end
      assert (!(writer_push && writer_full));
    end
  end

endmodule
