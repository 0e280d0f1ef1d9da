// Two-flop synchronizer without reset

module pru_free_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] first_q;

  always_ff @(posedge clk) begin
    first_q <= data_in;
    data_out <= first_q;
  end

endmodule
