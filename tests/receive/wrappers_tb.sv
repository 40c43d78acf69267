// Wrapper unit test

`timescale 1ns/1ps

module wrappers_tb;

  logic        clk = 1'b0;
  logic        enable = 1'b0;
  logic        write = 1'b0;
  logic [7:0]  address = 8'd0;
  logic [63:0] write_data = 64'd0;
  logic [63:0] read_data;
  logic        reset_in_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        reset_out_n;
  logic        flop_reset_out_n;
  logic        sync_reset_n = 1'b0;
  logic        data_in = 1'b0;
  logic        data_out;

  sram_256x64 u_sram (
    .clk(clk),
    .enable(enable),
    .write(write),
    .address(address),
    .write_data(write_data),
    .read_data(read_data)
  );

  reset_sync u_reset_sync (
    .clk(clk),
    .reset_in_n(reset_in_n),
    .test_mode(test_mode),
    .reset_out_n(reset_out_n)
  );

  reset_sync #(
    .SYNCHRONOUS_ASSERT(1'b1)
  ) u_flop_reset_sync (
    .clk(clk),
    .reset_in_n(reset_in_n),
    .test_mode(test_mode),
    .reset_out_n(flop_reset_out_n)
  );

  sync_bit #(.RESET_VALUE(1'b1)) u_sync_bit (
    .clk(clk),
    .reset_n(sync_reset_n),
    .data_in(data_in),
    .data_out(data_out)
  );

  // Run the clock
  always #5 clk = ~clk;

  // Drive one RAM cycle
  task automatic ram_cycle(input logic cycle_enable, input logic cycle_write, input logic [7:0] cycle_address,
                           input logic [63:0] cycle_data);
    @(negedge clk);
    enable = cycle_enable;
    write = cycle_write;
    address = cycle_address;
    write_data = cycle_data;
    @(posedge clk);
    #1;
  endtask

  // Stop on a wrong value
  task automatic check(input logic [63:0] seen, input logic [63:0] wanted, input string what);
    if (seen !== wanted) begin
      $fatal(1, "FAIL %s: %h, expected %h", what, seen, wanted);
    end
  endtask

  initial begin
    // Write, then read back
    ram_cycle(1'b1, 1'b1, 8'd5, 64'h0123_4567_89AB_CDEF);
    ram_cycle(1'b1, 1'b1, 8'd6, 64'hFFFF_0000_FFFF_0000);
    ram_cycle(1'b1, 1'b0, 8'd5, 64'd0);
    check(read_data, 64'h0123_4567_89AB_CDEF, "read after write");

    // Read the old word on a write cycle
    ram_cycle(1'b1, 1'b1, 8'd5, 64'h1111_2222_3333_4444);
    check(read_data, 64'h0123_4567_89AB_CDEF, "read on a write cycle");

    // Replace the word without the kit model's OR
    ram_cycle(1'b1, 1'b1, 8'd6, 64'h0000_FFFF_0000_0001);
    ram_cycle(1'b1, 1'b0, 8'd6, 64'd0);
    check(read_data, 64'h0000_FFFF_0000_0001, "write replaces the word");

    // Hold the read data while disabled
    ram_cycle(1'b0, 1'b1, 8'd5, 64'hDEAD_BEEF_DEAD_BEEF);
    check(read_data, 64'h0000_FFFF_0000_0001, "read data held while disabled");
    ram_cycle(1'b1, 1'b0, 8'd5, 64'd0);
    check(read_data, 64'h1111_2222_3333_4444, "no write while disabled");
    $display("wrappers: sram_256x64 and the RAM model pass");

    // Release the reset through two flops and assert it at once
    reset_in_n = 1'b0;
    @(posedge clk);
    #1;
    check(64'(reset_out_n), 64'd0, "reset held");
    reset_in_n = 1'b1;
    @(posedge clk);
    #1;
    check(64'(reset_out_n), 64'd0, "reset after one edge");
    @(posedge clk);
    #1;
    check(64'(reset_out_n), 64'd1, "reset released after two edges");
    #2;
    reset_in_n = 1'b0;
    #0.1;
    check(64'(reset_out_n), 64'd0, "reset asserted between edges");

    // Follow the reset port in test mode, in both forms
    test_mode = 1'b1;
    reset_in_n = 1'b1;
    #0.1;
    check(64'(reset_out_n), 64'd1, "test mode release");
    check(64'(flop_reset_out_n), 64'd1, "test mode release through flops");
    reset_in_n = 1'b0;
    #0.1;
    check(64'(reset_out_n), 64'd0, "test mode assert");
    check(64'(flop_reset_out_n), 64'd0, "test mode assert through flops");
    test_mode = 1'b0;
    $display("wrappers: reset_sync passes");

    // Hold the reset value, then pass a level after two edges
    sync_reset_n = 1'b0;
    @(posedge clk);
    #1;
    check(64'(data_out), 64'd1, "sync_bit reset value");
    sync_reset_n = 1'b1;
    data_in = 1'b0;
    @(posedge clk);
    #1;
    check(64'(data_out), 64'd1, "sync_bit after one edge");
    @(posedge clk);
    #1;
    check(64'(data_out), 64'd0, "sync_bit after two edges");
    $display("wrappers: sync_bit passes");

    $display("wrappers test PASS");
    $finish;
  end

endmodule
