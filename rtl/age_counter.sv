// Saturating reference age counter

module age_counter (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        load,
  input  logic [7:0]  load_value,
  input  logic        copy,
  input  logic [19:0] copy_age,
  input  logic        copy_carry,
  output logic [19:0] age,
  output logic        carry
);

  logic        full;
  logic [19:0] copy_next;
  logic        copy_next_carry;

  // Stop at the largest age
  assign full = (&age[19:10]) & (&age[9:0]);

  // Count the copied age on to the value it reaches in the copy cycle
  always_comb begin
    copy_next = copy_age;
    copy_next_carry = copy_carry;
    if (!((&copy_age[19:10]) & (&copy_age[9:0]))) begin
      copy_next[9:0] = copy_age[9:0] + 10'd1;
      if (copy_carry) begin
        copy_next[19:10] = copy_age[19:10] + 10'd1;
      end
      copy_next_carry = copy_age[9:0] == 10'h3FE;
    end
  end

  // Count in two halves. The carry into the upper half is registered a cycle
  // ahead, when the lower half reaches 0x3FE, to keep the chain short.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      age <= 20'hFFFFF;
      carry <= 1'b0;
    end else if (load) begin
      age <= {12'd0, load_value};
      carry <= 1'b0;
    end else if (copy) begin
      age <= copy_next;
      carry <= copy_next_carry;
    end else if (!full) begin
      age[9:0] <= age[9:0] + 10'd1;
      if (carry) begin
        age[19:10] <= age[19:10] + 10'd1;
      end
      carry <= age[9:0] == 10'h3FE;
    end
  end

endmodule
