// Two-flop synchronizer

module pru_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] first_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      first_q <= '0;
      data_out <= '0;
    end else begin
      first_q <= data_in;
      data_out <= first_q;
    end
  end

endmodule
