// Chirp stream and rebuild sequencer

module chirp_sender #(
  parameter int LANES = 1
) (
  input  logic                clk,
  input  logic                reset_n,
  input  logic                start_stream,
  input  logic                start_rebuild,
  input  logic [1:0]          head_slot,
  input  logic [15:0]         head_index,
  input  logic                prev_ok,
  input  logic                phase_ok,
  input  logic                next_ok,
  output logic                busy,
  output logic                rebuilding,
  output logic                done,
  output logic [8:0]          read_count,
  output logic                read_request,
  output logic [3:0]          read_slots,
  output logic                stream_request,
  output logic [7:0]          request_address,
  output logic                writeback_request,
  output logic [7:0]          writeback_address,
  output logic [63:0]         writeback_data,
  input  logic [3:0][63:0]    slot_read_data,
  output logic                predict_valid,
  output logic [32*LANES-1:0] predict_prev,
  output logic [32*LANES-1:0] predict_prev2,
  output logic [32*LANES-1:0] predict_next,
  output logic                predict_prev_ok,
  output logic                predict_phase_ok,
  output logic                predict_next_ok,
  input  logic                predicted_valid,
  input  logic [32*LANES-1:0] predicted_sample,
  output logic                push_valid,
  output logic [63:0]         push_data,
  output logic                push_last,
  output logic [15:0]         push_chirp,
  output logic                push_rebuilt
);

  logic        streaming;
  logic        issuing;
  logic        stream_return;
  logic [7:0]  return_address;
  logic        stream_push;
  logic [7:0]  push_address;
  logic [63:0] stream_word;
  logic        stream_finish;
  logic        capture_load;
  logic [1:0]  next_slot;
  logic [1:0]  prev2_slot;
  logic [1:0]  prev_slot;
  logic [63:0] capture_prev;
  logic [63:0] capture_prev2;
  logic [63:0] capture_next;
  logic        feed_low;
  logic        feed_high;
  logic [8:0]  output_count;
  logic        output_half;
  logic [31:0] output_low;
  logic        rebuild_push;
  logic [63:0] rebuild_word;
  logic        rebuild_finish;
  logic [1:0]  send_slot;

  // Mark the chirp being sent
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      streaming <= 1'b0;
      rebuilding <= 1'b0;
    end else if (start_stream && !busy) begin
      streaming <= 1'b1;
    end else if (start_rebuild && !busy) begin
      rebuilding <= 1'b1;
    end else if (stream_finish || rebuild_finish) begin
      streaming <= 1'b0;
      rebuilding <= 1'b0;
    end
  end

  assign busy = streaming | rebuilding;

  // Follow the head chirp's slot, tags and flags until a chirp starts
  always_ff @(posedge clk) begin
    if (!busy) begin
      send_slot <= head_slot;
      push_chirp <= head_index;
      predict_prev_ok <= prev_ok;
      predict_phase_ok <= phase_ok;
      predict_next_ok <= next_ok;
    end
  end

  assign push_rebuilt = rebuilding;

  // Issue stream reads at one word a cycle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stream_request <= 1'b0;
    end else if (start_stream && !busy) begin
      stream_request <= 1'b1;
    end else if (stream_request && (request_address == 8'd255)) begin
      stream_request <= 1'b0;
    end
  end

  // Issue rebuild reads at one word every 2 / LANES cycles.
  // A read holds the ports of the neighbour slots, so at LANES = 2 the link
  // writer waits in its buffer until the rebuild's last read.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issuing <= 1'b0;
      read_request <= 1'b0;
    end else if (start_rebuild && !busy && !start_stream) begin
      issuing <= 1'b1;
      read_request <= 1'b1;
    end else if (read_request && (request_address == 8'd255)) begin
      issuing <= 1'b0;
      read_request <= 1'b0;
    end else if (issuing) begin
      read_request <= (LANES == 2) ? 1'b1 : ~read_request;
    end
  end

  // Step the shared read address
  always_ff @(posedge clk) begin
    if (!busy) begin
      request_address <= 8'd0;
    end else if (read_request || stream_request) begin
      request_address <= request_address + 8'd1;
    end
  end

  // Count the addresses that the rebuild has read
  always_ff @(posedge clk) begin
    if (!reset_n || !rebuilding) begin
      read_count <= 9'd0;
    end else if (read_request) begin
      read_count <= read_count + 9'd1;
    end
  end

  // Return stream words one cycle after their read and register them
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stream_return <= 1'b0;
      stream_push <= 1'b0;
    end else begin
      stream_return <= stream_request;
      stream_push <= stream_return;
    end
    return_address <= request_address;
    push_address <= return_address;
    stream_word <= slot_read_data[send_slot];
  end

  assign stream_finish = stream_push & (push_address == 8'd255);

  // Find the neighbour slots of the chirp
  assign next_slot = send_slot + 2'd1;
  assign prev2_slot = send_slot + 2'd2;
  assign prev_slot = send_slot + 2'd3;

  // Read only the neighbours that the predictor uses
  always_comb begin
    read_slots = 4'd0;
    read_slots[prev_slot] = predict_prev_ok;
    read_slots[prev2_slot] = predict_phase_ok;
    read_slots[next_slot] = predict_next_ok;
  end

  // Capture the three neighbour words, zero where unused
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      capture_load <= 1'b0;
    end else begin
      capture_load <= read_request;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_load) begin
      capture_prev <= predict_prev_ok ? slot_read_data[prev_slot] : 64'd0;
      capture_prev2 <= predict_phase_ok ? slot_read_data[prev2_slot] : 64'd0;
      capture_next <= predict_next_ok ? slot_read_data[next_slot] : 64'd0;
    end
  end

  // Feed the predictor, bin 2k first
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      feed_low <= 1'b0;
      feed_high <= 1'b0;
    end else begin
      feed_low <= capture_load;
      feed_high <= feed_low & (LANES == 1);
    end
  end

  generate
    if (LANES == 1) begin : g_feed_one
      assign predict_valid = feed_low | feed_high;
      assign predict_prev = feed_high ? capture_prev[63:32] : capture_prev[31:0];
      assign predict_prev2 = feed_high ? capture_prev2[63:32] : capture_prev2[31:0];
      assign predict_next = feed_high ? capture_next[63:32] : capture_next[31:0];
    end else begin : g_feed_two
      assign predict_valid = feed_low;
      assign predict_prev = capture_prev;
      assign predict_prev2 = capture_prev2;
      assign predict_next = capture_next;
    end
  endgenerate

  // Pack the predicted samples into words
  generate
    if (LANES == 1) begin : g_pack_one
      always_ff @(posedge clk) begin
        if (!reset_n || !rebuilding) begin
          output_half <= 1'b0;
        end else if (predicted_valid) begin
          output_half <= ~output_half;
        end
      end

      always_ff @(posedge clk) begin
        if (predicted_valid && !output_half) begin
          output_low <= predicted_sample;
        end
      end

      assign rebuild_push = rebuilding & predicted_valid & output_half;
      assign rebuild_word = {predicted_sample, output_low};
    end else begin : g_pack_two
      assign output_half = 1'b1;
      assign output_low = 32'd0;
      assign rebuild_push = rebuilding & predicted_valid;
      assign rebuild_word = predicted_sample;
    end
  endgenerate

  // Count the rebuilt words
  always_ff @(posedge clk) begin
    if (!reset_n || !rebuilding) begin
      output_count <= 9'd0;
    end else if (rebuild_push) begin
      output_count <= output_count + 9'd1;
    end
  end

  assign rebuild_finish = rebuild_push & (output_count == 9'd255);

  // Write each rebuilt word back into the slot of n
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      writeback_request <= 1'b0;
    end else begin
      writeback_request <= rebuild_push;
    end
    writeback_address <= output_count[7:0];
    writeback_data <= rebuild_word;
  end

  // Push words to the link slice
  assign push_valid = stream_push | rebuild_push;
  assign push_data = streaming ? stream_word : rebuild_word;
  assign push_last = streaming ? (push_address == 8'd255) : (output_count == 9'd255);

  // Report the end of the chirp
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      done <= 1'b0;
    end else begin
      done <= stream_finish | rebuild_finish;
    end
  end

  // Check that the predictor output arrives only inside a rebuild
  always @(posedge clk) begin
    if (reset_n) begin
      assert (!(predicted_valid && !rebuilding));
      assert (!(stream_push && rebuild_push));
    end
  end

endmodule
