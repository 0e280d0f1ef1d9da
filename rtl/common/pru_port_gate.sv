// Port handshake gate

module pru_port_gate #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             reset_pin_n,
  input  logic [WIDTH-1:0] handshake_in,
  output logic [WIDTH-1:0] handshake_out
);

  logic stage_q;
  logic open_q;

  // Close the port from the moment the pin falls. These two flops are the
  // only ones with an asynchronous clear and stay off the scan chains.
  // Release comes on the same edge as the plain synchronizer's.
  always_ff @(posedge clk or negedge reset_pin_n) begin
    if (!reset_pin_n) begin
      stage_q <= 1'b0;
      open_q <= 1'b0;
    end else begin
      stage_q <= 1'b1;
      open_q <= stage_q;
    end
  end

  // Gate the handshakes here, so that the gate is placed with its flops
  // beside the pins.
  assign handshake_out = {WIDTH{open_q}} & handshake_in;

endmodule
