// Configuration register stage

module pru_config_stage (
  input  logic         clk,
  input  logic [125:0] cfg_coef_in,
  input  logic [29:0]  cfg_offset_in,
  output logic [125:0] cfg_coef,
  output logic [29:0]  cfg_offset
);

  // The settings change only at frame start, so the stage needs no enable
  // and no reset.
  always_ff @(posedge clk) begin
    cfg_coef <= cfg_coef_in;
    cfg_offset <= cfg_offset_in;
  end

endmodule
