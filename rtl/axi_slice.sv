// AXI4-Stream output slice

module axi_slice (
  input  logic         clk,
  input  logic         reset_n,

  // Beats from the readout
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic         in_last,
  input  logic [20:0]  in_user,

  // AXI4-Stream master
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [255:0] m_axis_tdata,
  output logic         m_axis_tlast,
  output logic [20:0]  m_axis_tuser
);

  // Skid entry
  logic         skid_valid;
  logic [255:0] skid_data;
  logic         skid_last;
  logic [20:0]  skid_user;

  // Handshake terms
  logic in_take;
  logic main_open;
  logic skid_valid_next;

  assign in_take = in_valid && in_ready;
  assign main_open = !m_axis_tvalid || m_axis_tready;

  // Fill the skid entry when the port holds a beat
  always_comb begin
    skid_valid_next = skid_valid;
    if (main_open) begin
      skid_valid_next = 1'b0;
    end else if (in_take) begin
      skid_valid_next = 1'b1;
    end
  end

  // Update valid flags and the registered ready
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      m_axis_tvalid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (main_open) begin
        m_axis_tvalid <= skid_valid || in_take;
      end
      skid_valid <= skid_valid_next;
      in_ready <= !skid_valid_next;
    end
  end

  // Capture every accepted beat in the skid entry
  always_ff @(posedge clk) begin
    if (in_take) begin
      skid_data <= in_data;
      skid_last <= in_last;
      skid_user <= in_user;
    end
  end

  // Load the port data from the skid entry first
  always_ff @(posedge clk) begin
    if (main_open) begin
      if (skid_valid) begin
        m_axis_tdata <= skid_data;
      end else if (in_take) begin
        m_axis_tdata <= in_data;
      end
    end
  end

  // Load the port's last and user flags the same way, cleared by reset
  // so that no flag leaves the block unknown
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= '0;
    end else if (main_open) begin
      if (skid_valid) begin
        m_axis_tlast <= skid_last;
        m_axis_tuser <= skid_user;
      end else if (in_take) begin
        m_axis_tlast <= in_last;
        m_axis_tuser <= in_user;
      end
    end
  end

  // Check that a raised beat stays until accepted
  tvalid_held : assert property (
    @(posedge clk) disable iff (!reset_n)
    m_axis_tvalid && !m_axis_tready |=> m_axis_tvalid
  );

  // Check that a held beat keeps its last flag
  tlast_held : assert property (
    @(posedge clk) disable iff (!reset_n)
    m_axis_tvalid && !m_axis_tready && m_axis_tlast |=> m_axis_tlast
  );

endmodule
