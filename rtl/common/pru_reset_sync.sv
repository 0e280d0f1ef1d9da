// Reset synchronizer

module pru_reset_sync (
  input  logic clk,
  input  logic reset_pin_n,
  output logic port_reset_n,
  output logic reset_n
);

  logic port_stage_q;
  logic sync_stage_q;

  // Gate the port handshakes from the moment the pin falls. These two flops
  // are the only ones with an asynchronous clear and stay off the scan chains.
  always_ff @(posedge clk or negedge reset_pin_n) begin
    if (!reset_pin_n) begin
      port_stage_q <= 1'b0;
      port_reset_n <= 1'b0;
    end else begin
      port_stage_q <= 1'b1;
      port_reset_n <= port_stage_q;
    end
  end

  // Synchronize both edges for the domain's flops. Both versions release on
  // the same edge, so a transfer in the first cycle after reset is taken.
  always_ff @(posedge clk) begin
    sync_stage_q <= reset_pin_n;
    reset_n <= sync_stage_q;
  end

endmodule
