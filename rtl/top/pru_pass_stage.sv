// Passing bus register stage

module pru_pass_stage
  import pru_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,
  input  logic [PASS_WIDTH-1:0] word_in,
  output logic [PASS_WIDTH-1:0] word_out
);

  logic valid_q;

  // clock the valid bit every cycle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= word_in[PASS_WIDTH-1];
    end
  end

  // load the payload with a valid word only
  pru_gated_register #(
    .WIDTH(PASS_WIDTH - 1)
  ) u_payload (
    .clk(clk),
    .scan_en(scan_en),
    .enable(word_in[PASS_WIDTH-1]),
    .data_in(word_in[PASS_WIDTH-2:0]),
    .data_out(word_out[PASS_WIDTH-2:0])
  );

  assign word_out[PASS_WIDTH-1] = valid_q;

endmodule
