// Partition netlist reset check

`timescale 1ns/1ps

module lane_netlist_tb;

  // Minimum reset lengths from the specification
  localparam realtime CORE_RESET = 30.0;
  localparam realtime RX_RESET = 19.2;

  // Clocks and resets, released until the first reset
  logic clk_core = 1'b0;
  logic rx_clk = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_rx_n = 1'b1;

  // Outputs
  logic [63:0] mrg_data;
  logic        mrg_valid;
  logic        mrg_last;
  logic [15:0] mrg_chirp;
  logic        mrg_rebuilt;
  logic        frm_start_out;
  logic [15:0] frm_number_out;
  logic        frm_pending_out;
  logic        ann_valid_out;
  logic [15:0] ann_chirp_out;
  logic [15:0] ann_frame_out;
  logic [15:0] cnt_crc_errors;
  logic [15:0] cnt_header_corrected;
  logic [15:0] cnt_header_uncorrectable;
  logic [15:0] cnt_missing;
  logic [15:0] cnt_rebuilt;
  logic [15:0] cnt_dropped;
  logic [23:0] scan_out;

  int failures = 0;
  bit blind = 1'b0;
  int samples = 0;
  bit checking = 1'b0;

  // Hold every input at an idle value, the top's defaults and free quarters
  chirp_lane dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .rx_clk(rx_clk),
    .rst_rx_n(rst_rx_n),
    .rx_data(64'd0),
    .rx_valid(1'b0),
    .mrg_data(mrg_data),
    .mrg_valid(mrg_valid),
    .mrg_ready(1'b1),
    .mrg_last(mrg_last),
    .mrg_chirp(mrg_chirp),
    .mrg_rebuilt(mrg_rebuilt),
    .mrg_space(4'hf),
    .frm_start_out(frm_start_out),
    .frm_number_out(frm_number_out),
    .frm_pending_out(frm_pending_out),
    .frm_start_in(1'b0),
    .frm_number_in(16'd0),
    .ann_valid_out(ann_valid_out),
    .ann_chirp_out(ann_chirp_out),
    .ann_frame_out(ann_frame_out),
    .ann_valid_in(1'b0),
    .ann_chirp_in(16'd0),
    .ann_frame_in(16'd0),
    .ctl_enable(1'b1),
    .ctl_chirps_per_frame(16'd128),
    .ctl_chirp_interval(16'd2250),
    .ctl_timeout(16'd2500),
    .cnt_crc_errors(cnt_crc_errors),
    .cnt_header_corrected(cnt_header_corrected),
    .cnt_header_uncorrectable(cnt_header_uncorrectable),
    .cnt_missing(cnt_missing),
    .cnt_rebuilt(cnt_rebuilt),
    .cnt_dropped(cnt_dropped),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(24'd0),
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

  initial begin
    #1.1;
    forever begin
      #3.2;
      resolve_edge();
      rx_clk = ~rx_clk;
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

  // Check the flags, tags and counters always, the numbers with their pulses
  always @(posedge clk_core) begin
    if (checking) begin
      samples++;
      if ($isunknown(mrg_valid)) report("mrg_valid", $sformatf("%b", mrg_valid));
      if ($isunknown(mrg_last)) report("mrg_last", $sformatf("%b", mrg_last));
      if ($isunknown(mrg_chirp)) report("mrg_chirp", $sformatf("%b", mrg_chirp));
      if ($isunknown(mrg_rebuilt)) report("mrg_rebuilt", $sformatf("%b", mrg_rebuilt));
      if (mrg_valid === 1'b1 && $isunknown(mrg_data)) report("mrg_data", "in a valid word");
      if ($isunknown(frm_start_out)) report("frm_start_out", $sformatf("%b", frm_start_out));
      if ($isunknown(frm_pending_out)) report("frm_pending_out", $sformatf("%b", frm_pending_out));
      if (frm_start_out === 1'b1 && $isunknown(frm_number_out)) report("frm_number_out", "with frm_start_out");
      if ($isunknown(ann_valid_out)) report("ann_valid_out", $sformatf("%b", ann_valid_out));
      if (ann_valid_out === 1'b1 && $isunknown({ann_chirp_out, ann_frame_out})) report("ann_chirp_out, ann_frame_out", "with ann_valid_out");
      if ($isunknown(cnt_crc_errors)) report("cnt_crc_errors", $sformatf("%b", cnt_crc_errors));
      if ($isunknown(cnt_header_corrected)) report("cnt_header_corrected", $sformatf("%b", cnt_header_corrected));
      if ($isunknown(cnt_header_uncorrectable)) report("cnt_header_uncorrectable", $sformatf("%b", cnt_header_uncorrectable));
      if ($isunknown(cnt_missing)) report("cnt_missing", $sformatf("%b", cnt_missing));
      if ($isunknown(cnt_rebuilt)) report("cnt_rebuilt", $sformatf("%b", cnt_rebuilt));
      if ($isunknown(cnt_dropped)) report("cnt_dropped", $sformatf("%b", cnt_dropped));
      if ($isunknown(scan_out)) report("scan_out", $sformatf("%b", scan_out));
    end
  end

  // Count the unknown flag, tag and counter bits
  wire [117:0] always_known = {mrg_valid, mrg_last, mrg_rebuilt, frm_start_out, frm_pending_out,
                               ann_valid_out, mrg_chirp, cnt_crc_errors, cnt_header_corrected,
                               cnt_header_uncorrectable, cnt_missing, cnt_rebuilt, cnt_dropped};

  function automatic int unknown_outputs();
    int count = 0;
    for (int i = 0; i < $bits(always_known); i++) if ($isunknown(always_known[i])) count++;
    return count;
  endfunction

  initial begin
    // Start with every flop unknown, then reset both domains together
    #20;
    $display("%0d of %0d flag, tag and counter bits unknown before reset", unknown_outputs(), $bits(always_known));
    if (unknown_outputs() == 0) begin
      blind = 1'b1;
      $display("no output is unknown before reset, so the bench cannot see an unknown");
    end
    $display("resets asserted at %0t ps", $realtime);
    rst_core_n = 1'b0;
    rst_rx_n = 1'b0;
    resolving = 1'b1;
    #(RX_RESET);
    rst_rx_n = 1'b1;
    #(CORE_RESET - RX_RESET);
    rst_core_n = 1'b1;
    resolving = 1'b0;
    $display("%0d trials on unknown flops in the first reset, %0d reset values resolved",
             resolve_tried, resolve_resolved);
    $display("resets released at %0t ps, checking from here", $realtime);
    checking = 1'b1;
    #2000;

    // Reset each domain alone
    $display("rx reset alone at %0t ps", $realtime);
    rst_rx_n = 1'b0;
    #(RX_RESET);
    rst_rx_n = 1'b1;
    #2000;
    $display("core reset alone at %0t ps", $realtime);
    rst_core_n = 1'b0;
    #(CORE_RESET);
    rst_core_n = 1'b1;
    #2000;

    $display("checked %0d clk_core cycles", samples);
    summarize();
    if (failures == 0 && !blind) $display("RESET_X PASS");
    else if (blind) $display("RESET_X FAIL: the bench sees no unknown before reset");
    else $display("RESET_X FAIL: %0d unknown output samples", failures);
    $finish;
  end

endmodule
