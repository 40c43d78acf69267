// Register file, clk_core side

module reg_file (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             cfg_reset_n,

  // Request from the cfg_clk side, held while the request is up
  input  logic             cfg_request,
  input  logic             cfg_write,
  input  logic [7:0]       cfg_address,
  input  logic [31:0]      cfg_data,

  // Acknowledge and read data, held until the request falls
  output logic             acknowledge,
  output logic [31:0]      read_data,

  // Configuration to the lanes
  output logic             ctl_enable,
  output logic [15:0]      ctl_chirps_per_frame,
  output logic [15:0]      ctl_chirp_interval,
  output logic [15:0]      ctl_timeout,

  // Lane counters
  input  logic [3:0][15:0] cnt_crc_errors,
  input  logic [3:0][15:0] cnt_header_corrected,
  input  logic [3:0][15:0] cnt_header_uncorrectable,
  input  logic [3:0][15:0] cnt_missing,
  input  logic [3:0][15:0] cnt_rebuilt,
  input  logic [3:0][15:0] cnt_dropped
);

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    READ,
    ACKED
  } file_state_t;

  file_state_t      state;
  logic             request;
  logic [3:0][15:0] lane_sample;
  logic [31:0]      read_value;

  // Synchronize the request, cleared while the cfg side is in reset
  sync_bit u_request_sync (
    .clk(clk),
    .reset_n(cfg_reset_n),
    .data_in(cfg_request),
    .data_out(request)
  );

  // Run the core half of the handshake
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
      acknowledge <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request) begin
            state <= ACCESS;
          end
        end
        ACCESS: begin
          state <= READ;
        end
        READ: begin
          acknowledge <= 1'b1;
          state <= ACKED;
        end
        default: begin
          if (!request) begin
            acknowledge <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Write the configuration in the access cycle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ctl_enable <= 1'b1;
      ctl_chirps_per_frame <= chirp_pkg::DEFAULT_CHIRPS_PER_FRAME;
      ctl_chirp_interval <= chirp_pkg::DEFAULT_CHIRP_INTERVAL;
      ctl_timeout <= chirp_pkg::DEFAULT_TIMEOUT;
    end else if (state == ACCESS && cfg_write) begin
      case (cfg_address[7:2])
        6'd0: ctl_enable <= cfg_data[0];
        6'd1: ctl_chirps_per_frame <= cfg_data[15:0];
        6'd2: ctl_chirp_interval <= cfg_data[15:0];
        6'd3: ctl_timeout <= cfg_data[15:0];
        default: ;
      endcase
    end
  end

  // Sample the addressed counter of every lane in the access cycle.
  // All lanes are sampled in one cycle, and the lane is picked in the next,
  // so that the path from the partitions stays short.
  always_ff @(posedge clk) begin
    if (state == ACCESS) begin
      for (int lane = 0; lane < 4; lane++) begin
        case (cfg_address[4:2])
          3'd0: lane_sample[lane] <= cnt_crc_errors[lane];
          3'd1: lane_sample[lane] <= cnt_header_corrected[lane];
          3'd2: lane_sample[lane] <= cnt_header_uncorrectable[lane];
          3'd3: lane_sample[lane] <= cnt_missing[lane];
          3'd4: lane_sample[lane] <= cnt_rebuilt[lane];
          3'd5: lane_sample[lane] <= cnt_dropped[lane];
          default: lane_sample[lane] <= 16'd0;
        endcase
      end
    end
  end

  // Select the read value
  always_comb begin
    read_value = 32'd0;
    case (cfg_address[7:2])
      6'd0: read_value[0] = ctl_enable;
      6'd1: read_value[15:0] = ctl_chirps_per_frame;
      6'd2: read_value[15:0] = ctl_chirp_interval;
      6'd3: read_value[15:0] = ctl_timeout;
      default: ;
    endcase
    for (int lane = 0; lane < 4; lane++) begin
      if (cfg_address[7:5] == 3'(lane + 2)) begin
        read_value[15:0] = lane_sample[lane];
      end
    end
  end

  // Capture the read data after the sample. A core reset leaves it alone,
  // since the cfg side can still take an acknowledge that was crossing when
  // the reset came.
  always_ff @(posedge clk) begin
    if (state == READ) begin
      read_data <= read_value;
    end
  end

endmodule
