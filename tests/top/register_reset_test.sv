// Core reset into a running register read

// A reset that reaches cfg_clk logic asynchronously, as a synchronous term,
// can be seen at one edge by some flops and at the next by others. A
// two-state simulation shows all of them seeing it at once, so the bench
// makes the split itself. It asserts rst_core_n 50 ps before a cfg_clk edge
// of the read and holds one side at its old value across that edge.
//
// Splits between the state machine and its acknowledge synchronizer hold
// the named reset input of the late side at 1. Splits within the state
// machine are made only when its reset input has already fallen 10 ps
// before the edge, that is when it follows the reset asynchronously: the
// state machine then takes the acknowledge, as its state flops would, and
// the bench holds reg_ack at its old value, as the reg_ack flop would that
// saw the reset. A state machine whose reset asserts through cfg_clk flops
// still sees 1 at that edge, and the holds change nothing there.
//
// The defaults name the register port's core reset input, the reset of its
// acknowledge synchronizer and its reg_ack output.
`ifndef SPLIT_STATE_RESET
`define SPLIT_STATE_RESET dut.u_reg_port.core_reset_n
`endif
`ifndef SPLIT_ACKNOWLEDGE_RESET
`define SPLIT_ACKNOWLEDGE_RESET dut.u_reg_port.u_acknowledge_sync.reset_n
`endif
`ifndef SPLIT_ACK_OUTPUT
`define SPLIT_ACK_OUTPUT dut.u_reg_port.reg_ack
`endif

module register_reset_test;

  // Reset edges tried after the request rises, and reset length
  localparam int FIRST_EDGE = 1;
  localparam int LAST_EDGE = 10;
  localparam int RESET_NS = 45;

  // Cycles the host waits for an acknowledge
  localparam int ACCESS_LIMIT = 300;

  // Register addresses
  localparam logic [7:0] ADDRESS_CHIRPS = 8'h04;

  // Clocks and resets
  logic clk_core = 1'b0;
  logic cfg_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;

  // AXI4-Stream, always ready
  logic [255:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic [20:0]  m_axis_tuser;

  // Register port
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = 8'd0;
  logic [31:0] reg_wdata = 32'd0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [chirp_pkg::SCAN_TOP_CHAINS-1:0] scan_out;

  // Run the cfg clock at a fixed 10 ns so that its edges can be aimed at
  always #500 clk_core = !clk_core;
  always #3200 rx_clk = !rx_clk;
  initial begin
    #2300;
    forever #5000 cfg_clk = !cfg_clk;
  end

  chirp_merger dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .rx_clk0(rx_clk),
    .rx_clk1(rx_clk),
    .rx_clk2(rx_clk),
    .rx_clk3(rx_clk),
    .rst_rx_n0(rst_core_n),
    .rst_rx_n1(rst_core_n),
    .rst_rx_n2(rst_core_n),
    .rst_rx_n3(rst_core_n),
    .rx_data0(64'd0),
    .rx_data1(64'd1),
    .rx_data2(64'd2),
    .rx_data3(64'd3),
    .rx_valid0(1'b0),
    .rx_valid1(1'b0),
    .rx_valid2(1'b0),
    .rx_valid3(1'b0),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(1'b1),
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
    .scan_in('0),
    .scan_out(scan_out)
  );

  // Results
  int errors;
  int trials;
  int hung;
  int completed;
  int retried;

  function automatic void report(string text);
    if (errors < 20) begin
      $display("FAIL: %s at %0t", text, $time);
    end
    errors++;
  endfunction

  // One four-phase access. Returns 0 when the acknowledge does not come or does not fall.
  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output bit done);
    int waited;
    done = 1'b0;
    read_data = '0;
    reg_req <= 1'b1;
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (!reg_ack && waited <= ACCESS_LIMIT);
    if (!reg_ack) begin
      reg_req <= 1'b0;
      return;
    end
    read_data = reg_rdata;
    reg_req <= 1'b0;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (reg_ack && waited <= ACCESS_LIMIT);
    done = !reg_ack;
  endtask

  // Recover a hung port with a cfg reset so that the next trial starts clean
  task automatic recover();
    rst_cfg_n = 1'b0;
    #(60ns);
    rst_cfg_n = 1'b1;
    repeat (4) @(posedge cfg_clk);
  endtask

  // Sides of a split
  localparam int STATE_LATE = 0;
  localparam int ACKNOWLEDGE_LATE = 1;
  localparam int STATE_FLOPS_LATE = 2;
  localparam int SIDES = 3;
  localparam string SIDE_NAME [SIDES] = '{"state machine late", "acknowledge synchronizer late",
                                          "state flops late against reg_ack"};
  int exposed;
  logic ack_held;

  // Assert the core reset just before cfg_clk edge k of the read, with one side of the split late
  task automatic split_reset(input int edges, input int side);
    repeat (edges - 1) @(posedge cfg_clk);
    #(9950ps);
    case (side)
      STATE_LATE: force `SPLIT_STATE_RESET = 1'b1;
      ACKNOWLEDGE_LATE: force `SPLIT_ACKNOWLEDGE_RESET = 1'b1;
      default: ;
    endcase
    rst_core_n = 1'b0;
    #(40ps);
    if (side == STATE_FLOPS_LATE && `SPLIT_STATE_RESET === 1'b0 && reg_req && !reg_ack) begin
      exposed++;
      ack_held = `SPLIT_ACK_OUTPUT;
      force `SPLIT_STATE_RESET = 1'b1;
      force `SPLIT_ACK_OUTPUT = ack_held;
    end
    @(posedge cfg_clk);
    #(1ns);
    release `SPLIT_STATE_RESET;
    release `SPLIT_ACKNOWLEDGE_RESET;
    release `SPLIT_ACK_OUTPUT;
    #(RESET_NS * 1ns);
    rst_core_n = 1'b1;
  endtask

  // Run one trial: a read with the core reset at edge k, then a write and a read back
  task automatic trial(input int edges, input int side);
    logic [31:0] value;
    logic [31:0] written;
    bit done;
    string where;
    where = $sformatf("core reset at edge %0d of a read, %s", edges, SIDE_NAME[side]);
    trials++;

    // Raise the read on a cfg_clk edge and reset the core into it
    @(posedge cfg_clk);
    fork
      access(1'b0, ADDRESS_CHIRPS, '0, value, done);
      split_reset(edges, side);
    join
    if (!done) begin
      report($sformatf("%s: the read in flight hangs (reg_ack %b)", where, reg_ack));
      hung++;
      recover();
      return;
    end

    // Wait for the core to leave reset, then take the next accesses
    wait (rst_core_n);
    repeat (4) @(posedge cfg_clk);
    written = 32'(16'd2 + 16'($urandom % 1000));
    access(1'b1, ADDRESS_CHIRPS, written, value, done);
    if (!done) begin
      report($sformatf("%s: the next write is not acknowledged (reg_ack %b)", where, reg_ack));
      hung++;
      recover();
      return;
    end
    access(1'b0, ADDRESS_CHIRPS, '0, value, done);
    if (!done) begin
      report($sformatf("%s: the read back is not acknowledged (reg_ack %b)", where, reg_ack));
      hung++;
      recover();
      return;
    end
    if (value !== written) begin
      report($sformatf("%s: CHIRPS_PER_FRAME reads %0d after writing %0d", where, value, written));
      return;
    end
    completed++;
  endtask

  initial begin
    #(30ns);
    rst_cfg_n = 1'b1;
    rst_core_n = 1'b1;
    repeat (6) @(posedge cfg_clk);
    for (int edges = FIRST_EDGE; edges <= LAST_EDGE; edges++) begin
      for (int side = 0; side < SIDES; side++) begin
        trial(edges, side);
      end
      $display("register_reset test: reset at edge %0d tried, %0d trials, %0d hung", edges, trials, hung);
    end
    $display("register_reset test: %0d trials, %0d completed, %0d hung, %0d with the state machine exposed",
             trials, completed, hung, exposed);
    if (errors == 0 && dut.u_lane0.errors == 0 && dut.u_lane1.errors == 0
        && dut.u_lane2.errors == 0 && dut.u_lane3.errors == 0) begin
      $display("REGISTER RESET TEST PASS");
    end else begin
      $display("REGISTER RESET TEST FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
