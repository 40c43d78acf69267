// Frame Start relay

module frame_relay (
  input  logic            clk,
  input  logic            reset_n,

  // Frame Starts seen on each lane's link
  input  logic [3:0]      lane_start,
  input  logic [3:0][15:0] lane_number,
  input  logic [3:0]      lane_pending,

  // Configuration from the register file
  input  logic            enable,
  input  logic [15:0]     chirps_per_frame,

  // Relayed Frame Start to every lane, with the configuration of its frame
  output logic            relay_start,
  output logic [15:0]     relay_number,
  output logic            relay_enable,
  output logic [15:0]     relay_chirps_per_frame
);

  // Last relayed number
  logic        last_valid;
  logic [15:0] last_number;
  logic [15:0] last_following;
  logic        made_up;

  // Newest number waiting for relay
  logic        held_valid;
  logic [15:0] held_number;

  // Lane outputs, registered before use
  logic [3:0]       start_seen;
  logic [3:0][15:0] number_seen;
  logic [3:0]       pending_seen;

  // Lanes that have taken the last relay
  logic [3:0]  taken;
  logic [3:0]  pending_before;

  // Relay and update terms
  logic        relay;
  logic        arrival;
  logic [15:0] arrival_number;

  // Register the lane outputs
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start_seen <= 4'b0000;
      pending_seen <= 4'b0000;
    end else begin
      start_seen <= lane_start;
      pending_seen <= lane_pending;
    end
  end

  always_ff @(posedge clk) begin
    number_seen <= lane_number;
  end

  // Compare frame numbers, which count up and wrap
  function automatic logic is_later(logic [15:0] number, logic [15:0] reference);
    logic [15:0] difference;
    difference = number - reference;
    return difference != 16'd0 && !difference[15];
  endfunction

  // Take 0 as older than every other number. Only a lane sends 0, for the
  // first frame after a core reset when every link lost its Frame Start, and
  // the transceiver's next number may be any.
  function automatic logic is_after(logic [15:0] number, logic [15:0] reference);
    return number != 16'd0 && (reference == 16'd0 || is_later(number, reference));
  endfunction

  // Pick a number later than the last relayed and the held one, so that
  // copies and late Frame Starts of a skipped frame are ignored. The highest
  // lane wins a tie, but a 0 never displaces another lane's number. After a
  // number that the lanes made up, any new number but 0 is taken, and one
  // made up again, the number after the last, never displaces a held
  // transceiver's number.
  always_comb begin
    arrival = 1'b0;
    arrival_number = held_number;
    for (int lane = 0; lane < 4; lane++) begin
      if (start_seen[lane]
          && (number_seen[lane] != 16'd0 || !arrival)
          && (!last_valid
              || (made_up ? (number_seen[lane] != 16'd0 && number_seen[lane] != last_number)
                          : is_after(number_seen[lane], last_number)))
          && (!held_valid
              || (made_up ? (number_seen[lane] != held_number && number_seen[lane] != last_following)
                          : is_after(number_seen[lane], held_number)))) begin
        arrival = 1'b1;
        arrival_number = number_seen[lane];
      end
    end
  end

  // Relay once every lane has taken the previous one
  assign relay = held_valid && &taken;

  // Hold the newest number
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held_valid <= 1'b0;
    end else if (arrival) begin
      held_valid <= 1'b1;
    end else if (relay) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (arrival) begin
      held_number <= arrival_number;
    end
  end

  // Record the relayed number
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_valid <= 1'b0;
      relay_start <= 1'b0;
    end else begin
      relay_start <= relay;
      if (relay) begin
        last_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (relay) begin
      last_number <= held_number;
      relay_number <= held_number;
    end
    last_following <= last_number + ((last_number == 16'hFFFF) ? 16'd2 : 16'd1);
  end

  // Note a chain of numbers that the lanes made up, which starts at 0 and
  // goes on while each relayed number is the one after the last
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      made_up <= 1'b0;
    end else if (relay) begin
      made_up <= (held_number == 16'd0) | (made_up & (held_number == last_following));
    end
  end

  // Sample the configuration with each relay. Every lane has opened the
  // previous frame before the next relay, and opens this one after its
  // Frame Start, so all lanes take the same values for each frame.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      relay_enable <= 1'b1;
      relay_chirps_per_frame <= chirp_pkg::DEFAULT_CHIRPS_PER_FRAME;
    end else if (relay) begin
      relay_enable <= enable;
      relay_chirps_per_frame <= chirps_per_frame;
    end
  end

  // Mark lanes whose pending flag falls after a relay
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      taken <= 4'b1111;
      pending_before <= 4'b0000;
    end else begin
      pending_before <= pending_seen;
      if (relay) begin
        taken <= 4'b0000;
      end else begin
        taken <= taken | (pending_before & ~pending_seen);
      end
    end
  end

endmodule
