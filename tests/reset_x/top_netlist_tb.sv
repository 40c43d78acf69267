// Top netlist reset check

`timescale 1ns/1ps

module top_netlist_tb;

  import chirp_pkg::*;

  // Minimum reset lengths from the specification
  localparam realtime CORE_RESET = 30.0;
  localparam realtime RX_RESET = 19.2;
  localparam realtime CFG_RESET = 30.0;

  // Clocks and resets, released until the first reset
  logic clk_core = 1'b0;
  logic cfg_clk = 1'b0;
  logic [3:0] rx_clk = '0;
  logic rst_core_n = 1'b1;
  logic rst_cfg_n = 1'b1;
  logic [3:0] rst_rx_n = '1;

  // Inputs held at known values
  logic m_axis_tready = 1'b1;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;

  // Outputs
  logic [255:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic [20:0] m_axis_tuser;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [SCAN_TOP_CHAINS-1:0] scan_out;

  int failures = 0;
  bit blind = 1'b0;
  int wrong_reads = 0;
  int samples = 0;
  bit checking = 1'b0;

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
    .rx_data0(64'd0),
    .rx_data1(64'd0),
    .rx_data2(64'd0),
    .rx_data3(64'd0),
    .rx_valid0(1'b0),
    .rx_valid1(1'b0),
    .rx_valid2(1'b0),
    .rx_valid3(1'b0),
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

  // Resolve reset values that Icarus leaves unknown
  `include "reset_resolution.svh"

  // Run the clocks at their own periods and phases
  always begin
    #0.444;
    resolve_edge();
    clk_core = ~clk_core;
  end

  always begin
    #5;
    resolve_edge();
    cfg_clk = ~cfg_clk;
  end

  for (genvar link = 0; link < 4; link++) begin : g_rx_clock
    localparam realtime PHASE = link == 0 ? 1.1 : link == 1 ? 2.3 : link == 2 ? 0.7 : 4.9;
    initial begin
      #(PHASE);
      forever begin
        #3.2;
        resolve_edge();
        rx_clk[link] = ~rx_clk[link];
      end
    end
  end

  // Count each unknown output, showing its first sample
  string unknown_names[$];
  int unknown_samples[$];

  task automatic report(input string name, input string value);
    int index = -1;
    failures++;
    foreach (unknown_names[i]) if (unknown_names[i] == name) index = i;
    if (index < 0) begin
      $display("X or Z on %s, first at %0t ps: %s", name, $realtime, value);
      unknown_names.push_back(name);
      unknown_samples.push_back(0);
      index = unknown_names.size() - 1;
    end
    unknown_samples[index]++;
  endtask

  // List the unknown outputs
  task automatic summarize();
    foreach (unknown_names[i]) $display("%s unknown in %0d samples", unknown_names[i], unknown_samples[i]);
  endtask

  // Check the stream's flags always, its data in a valid beat
  always @(posedge clk_core) begin
    if (checking) begin
      samples++;
      if ($isunknown(m_axis_tvalid)) report("m_axis_tvalid", $sformatf("%b", m_axis_tvalid));
      if ($isunknown(m_axis_tlast)) report("m_axis_tlast", $sformatf("%b", m_axis_tlast));
      if ($isunknown(m_axis_tuser)) report("m_axis_tuser", $sformatf("%b", m_axis_tuser));
      if (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata)) report("m_axis_tdata", "in a valid beat");
    end
  end

  // Check the acknowledge always, the read data while acknowledged
  always @(posedge cfg_clk) begin
    if (checking) begin
      if ($isunknown(reg_ack)) report("reg_ack", $sformatf("%b", reg_ack));
      if (reg_ack === 1'b1 && $isunknown(reg_rdata)) report("reg_rdata", $sformatf("%h", reg_rdata));
      if ($isunknown(scan_out)) report("scan_out", $sformatf("%h", scan_out));
    end
  end

  // Read one register by the four-phase handshake and compare its reset value
  task automatic register_read(input logic [7:0] address, input logic [31:0] expected);
    int waited;
    @(posedge cfg_clk);
    reg_addr <= address;
    reg_write <= 1'b0;
    reg_req <= 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 100) begin
      @(posedge cfg_clk);
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      wrong_reads++;
      $display("no reg_ack for address %h", address);
    end else if (reg_rdata !== expected) begin
      wrong_reads++;
      $display("address %h reads %h, its reset value is %h", address, reg_rdata, expected);
    end
    reg_req <= 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < 100) begin
      @(posedge cfg_clk);
      waited++;
    end
  endtask

  // Read the configuration and every lane's counters
  task automatic read_registers();
    register_read(8'h00, 32'd1);
    register_read(8'h04, {16'd0, DEFAULT_CHIRPS_PER_FRAME});
    register_read(8'h08, {16'd0, DEFAULT_CHIRP_INTERVAL});
    register_read(8'h0c, {16'd0, DEFAULT_TIMEOUT});
    for (int lane = 0; lane < 4; lane++) begin
      for (int counter = 0; counter < 6; counter++) begin
        register_read(8'h40 + 8'(32 * lane + 4 * counter), 32'd0);
      end
    end
    $display("read 28 registers by %0t ps", $realtime);
  endtask

  initial begin
    // Start with every flop unknown, then reset every domain together
    #20;
    if ($isunknown({m_axis_tvalid, reg_ack})) begin
      $display("m_axis_tvalid and reg_ack unknown before reset");
    end else begin
      blind = 1'b1;
      $display("m_axis_tvalid and reg_ack known before reset, so the bench cannot see an unknown");
    end
    $display("resets asserted at %0t ps", $realtime);
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    rst_rx_n = '0;
    resolving = 1'b1;
    #(RX_RESET);
    rst_rx_n = '1;
    #(CORE_RESET - RX_RESET);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    resolving = 1'b0;
    $display("%0d trials on unknown flops in the first reset, %0d reset values resolved",
             resolve_tried, resolve_resolved);
    $display("resets released at %0t ps, checking from here", $realtime);
    checking = 1'b1;
    read_registers();
    #1000;

    // Reset each domain alone
    for (int link = 0; link < 4; link++) begin
      $display("rx reset of link %0d alone at %0t ps", link, $realtime);
      rst_rx_n[link] = 1'b0;
      #(RX_RESET);
      rst_rx_n[link] = 1'b1;
      #500;
    end
    $display("cfg reset alone at %0t ps", $realtime);
    rst_cfg_n = 1'b0;
    #(CFG_RESET);
    rst_cfg_n = 1'b1;
    #500;
    $display("core reset alone at %0t ps", $realtime);
    rst_core_n = 1'b0;
    #(CORE_RESET);
    rst_core_n = 1'b1;
    read_registers();
    #1000;

    $display("checked %0d clk_core cycles", samples);
    summarize();
    if (failures == 0 && wrong_reads == 0 && !blind) $display("RESET_X PASS");
    else if (blind) $display("RESET_X FAIL: the bench sees no unknown before reset");
    else $display("RESET_X FAIL: %0d unknown output samples, %0d register reads wrong", failures, wrong_reads);
    $finish;
  end

endmodule
