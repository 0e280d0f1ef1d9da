// Merger input queue of one lane

module pru_merge_queue
  import pru_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        point_valid,
  input  logic [63:0] point_data,
  input  logic        take,
  output logic        head_valid,
  output logic [63:0] head_data,
  output logic        head_direct,
  output logic        credit,
  output logic        idle
);

  // The input register holds the last of the lane's MERGE_DEPTH credits, so
  // the FIFO behind it needs one entry less. A push into a full FIFO, which
  // the FIFO asserts against, means a lane sent without a credit.
  localparam int ENTRIES = MERGE_DEPTH - 1;

  logic        input_valid_q;
  logic [63:0] input_data;
  logic        stored_valid;
  logic [63:0] stored_data;
  logic        leave;
  logic        leave_direct;
  logic        pop;
  logic        move;

  // capture the lane's point
  pru_gated_register #(
    .WIDTH(64)
  ) u_input (
    .clk(clk),
    .scan_en(scan_en),
    .enable(point_valid),
    .data_in(point_data),
    .data_out(input_data)
  );

  // Bypass the FIFO when it is empty.
  assign head_valid = stored_valid || input_valid_q;
  assign head_direct = !stored_valid;
  assign head_data = stored_valid ? stored_data : input_data;

  assign leave = take && head_valid;
  assign leave_direct = leave && !stored_valid;
  assign pop = leave && stored_valid;
  // The input register moves into the FIFO only to make room for the next
  // point. The lane's credits leave an entry free for it.
  assign move = input_valid_q && !leave_direct && point_valid;

  pru_fifo #(
    .WIDTH(64),
    .DEPTH(ENTRIES)
  ) u_fifo (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .push(move),
    .push_data(input_data),
    .pop(pop),
    .head_valid(stored_valid),
    .head_data(stored_data)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      input_valid_q <= 1'b0;
      credit <= 1'b0;
    end else begin
      input_valid_q <= point_valid || (input_valid_q && !leave_direct);
      credit <= leave;
    end
  end

  assign idle = !head_valid;

endmodule
