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

  // The head register holds the oldest point and the FIFO behind it the
  // later ones, so the lane's MERGE_DEPTH credits leave one entry fewer for
  // the FIFO. A push into a full FIFO, which the FIFO asserts against, means
  // a lane sent without a credit.
  localparam int ENTRIES = MERGE_DEPTH - 1;

  logic        stored_valid;
  logic [63:0] stored_data;
  logic        leave;
  logic        refill;
  logic        direct;
  logic        push;
  logic        pop;

  // Keep the packed head in a register, so that packing starts from flops.
  // A point goes straight into it when the FIFO is empty and the head is
  // free or leaving.
  assign leave = take && head_valid;
  assign refill = !head_valid || leave;
  assign direct = refill && !stored_valid && point_valid;
  assign pop = refill && stored_valid;
  assign push = point_valid && !direct;

  pru_gated_register #(
    .WIDTH(64)
  ) u_head (
    .clk(clk),
    .scan_en(scan_en),
    .enable(pop || direct),
    .data_in(stored_valid ? stored_data : point_data),
    .data_out(head_data)
  );

  pru_fifo #(
    .WIDTH(64),
    .DEPTH(ENTRIES)
  ) u_fifo (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .push(push),
    .push_data(point_data),
    .pop(pop),
    .head_valid(stored_valid),
    .head_data(stored_data)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      head_direct <= 1'b0;
      credit <= 1'b0;
    end else begin
      if (refill) begin
        head_valid <= stored_valid || point_valid;
        head_direct <= direct;
      end
      credit <= leave;
    end
  end

  assign idle = !head_valid;

  // Judge only once the domain has been through a reset. A 2-state flop
  // starts at 0 in simulation from any start state, and synthesis drops it
  // with the assertions.
  bit checking_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      checking_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checking_q && reset_n) begin
      assert (!(stored_valid && !head_valid))
        else $error("merger FIFO holds a point behind an empty head");
    end
  end

endmodule
