// Reset synchronizer

module reset_sync #(
  // Assert through flops too, for logic that runs while the reset's own
  // domain is in reset
  parameter bit SYNCHRONOUS_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic first_stage;
  logic second_stage;

  // Clear at once, release through the first flop
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      first_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
    end
  end

  if (SYNCHRONOUS_ASSERT) begin : g_synchronous_assert
    logic third_stage;

    // Take both edges through two more flops. The first stage keeps a reset
    // that comes while the clock is stopped until the clock runs again.
    always_ff @(posedge clk) begin
      second_stage <= first_stage;
      third_stage <= second_stage;
    end

    // Pass the reset port through in test mode
    assign reset_out_n = test_mode ? reset_in_n : third_stage;
  end else begin : g_asynchronous_assert
    // Assert at once, release through the second flop
    always_ff @(posedge clk or negedge reset_in_n) begin
      if (!reset_in_n) begin
        second_stage <= 1'b0;
      end else begin
        second_stage <= first_stage;
      end
    end

    // Pass the reset port through in test mode
    assign reset_out_n = test_mode ? reset_in_n : second_stage;
  end

endmodule
