// Point output select

(* keep_hierarchy *)
module pru_output_select #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             pt_ready,
  input  logic [WIDTH-1:0] held_word,
  input  logic [WIDTH-1:0] taken_word,
  output logic [WIDTH-1:0] word_out
);

  logic ready_q;

  // Register pt_ready beside the muxes that it drives, so that each port
  // bit is one mux from this flop. The module keeps its hierarchy, because
  // synthesis would merge the copies of every group into one flop.
  always_ff @(posedge clk) begin
    ready_q <= pt_ready;
  end

  assign word_out = ready_q ? taken_word : held_word;

endmodule
