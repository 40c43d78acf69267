// Scan shift sequence

// Drive each cycle's bits after the falling edge and record scan_out just
// before the next rising edge, so a chain of n flops returns its input n
// lines later.
initial begin
  string stimulus;
  string response;
  int file;
  if (!$value$plusargs("stimulus=%s", stimulus) || !$value$plusargs("response=%s", response)) begin
    $display("SHIFT FAIL: give +stimulus= and +response=");
    $finish;
  end
  $readmemh(stimulus, pattern);
  file = $fopen(response, "w");
  if (file == 0) begin
    $display("SHIFT FAIL: cannot write %s", response);
    $finish;
  end
  for (int cycle = 0; cycle < CYCLES; cycle++) begin
    @(negedge clock);
    scan_in = pattern[cycle];
    #4;
    $fdisplay(file, "%h", scan_out);
    if (cycle % 100 == 99) $display("shifted %0d of %0d cycles", cycle + 1, CYCLES);
  end
  $fclose(file);
  $display("SHIFT DONE");
  $finish;
end
