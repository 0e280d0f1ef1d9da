// Read data distributor

module pru_distributor
  import pru_pkg::*;
#(
  parameter int LANE_BITS = 3
) (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,
  input  logic                 accept,
  input  logic [511:0]         read_data,
  input  logic                 beat,
  input  logic [LANE_BITS-1:0] beat_lane,
  input  logic [1:0]           beat_kind,
  input  logic [5:0]           beat_number,
  input  logic [2:0]           beat_stripe,
  input  logic [10:0]          beat_row,
  output logic [LANES-1:0]     fill_valid,
  output logic [1:0]           fill_kind,
  output logic [5:0]           fill_beat,
  output logic [2:0]           fill_stripe,
  output logic [10:0]          fill_row,
  output logic [511:0]         fill_data
);

  logic [511:0] beat_data;
  logic [511:0] held_data;
  logic         data_load;

  // capture the beat at the port
  pru_gated_register #(
    .WIDTH(512)
  ) u_read (
    .clk(clk),
    .scan_en(scan_en),
    .enable(accept),
    .data_in(read_data),
    .data_out(beat_data)
  );

  // A patch beat goes to every lane.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!reset_n) begin
        fill_valid[lane] <= 1'b0;
      end else begin
        fill_valid[lane] <= beat && (beat_kind == KIND_PATCH || beat_lane == LANE_BITS'(lane));
      end
    end
  end

  pru_gated_register #(
    .WIDTH(2 + 6 + 3 + 11 + 512)
  ) u_beat (
    .clk(clk),
    .scan_en(scan_en),
    .enable(beat),
    .data_in({beat_kind, beat_number, beat_stripe, beat_row, beat_data}),
    .data_out({fill_kind, fill_beat, fill_stripe, fill_row, held_data})
  );

  // Present the data one cycle after its controls, which every lane
  // registers at its port before the beat buffers.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      data_load <= 1'b0;
    end else begin
      data_load <= beat;
    end
  end

  pru_gated_register #(
    .WIDTH(512)
  ) u_data (
    .clk(clk),
    .scan_en(scan_en),
    .enable(data_load),
    .data_in(held_data),
    .data_out(fill_data)
  );

endmodule
