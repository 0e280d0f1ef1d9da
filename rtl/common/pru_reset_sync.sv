// Reset synchronizer

module pru_reset_sync (
  input  logic clk,
  input  logic reset_pin_n,
  output logic reset_n
);

  logic stage_q;

  // Synchronize both edges, so the domain's flops see the reset as an
  // ordinary synchronous input.
  always_ff @(posedge clk) begin
    stage_q <= reset_pin_n;
    reset_n <= stage_q;
  end

endmodule
