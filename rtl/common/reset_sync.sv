// Reset synchronizer
module reset_sync (
  input  logic clock,
  input  logic async_reset_n,
  input  logic test_mode,
  output logic reset_n
);

  logic first_stage;
  logic second_stage;

  // Assert at once, release on the second edge
  always_ff @(posedge clock or negedge async_reset_n) begin
    if (!async_reset_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Bypass in test mode so that the reset pin controls every flop during shift
  assign reset_n = test_mode ? async_reset_n : second_stage;

endmodule
