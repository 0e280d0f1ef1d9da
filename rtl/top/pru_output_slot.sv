// Point output slot

(* keep_hierarchy *)
module pru_output_slot #(
  parameter int WIDTH = 64,
  parameter int GROUP = 16
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             pt_ready,
  input  logic             move,
  input  logic [WIDTH-1:0] word_in,
  output logic [WIDTH-1:0] word_out,
  output logic [2:0]       state
);

  logic [1:0]       stored_q;
  logic             presented_q;
  logic             ready_q;
  logic             pop;
  logic [1:0]       left;
  logic             held_load;
  logic [WIDTH-1:0] held_word;
  logic [WIDTH-1:0] taken_word;

  // Hold the output buffer state in this slot's own flops. The module keeps
  // its hierarchy so that synthesis never merges these copies across slots.
  always_ff @(posedge clk) begin
    ready_q <= pt_ready;
  end

  assign pop = presented_q && ready_q;
  assign left = stored_q - 2'(pop);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stored_q <= '0;
      presented_q <= 1'b0;
    end else begin
      stored_q <= left + 2'(move);
      presented_q <= left != '0;
    end
  end

  // Keep the word shown when the last one stays and the word shown when it
  // leaves. An empty buffer loads a new word into both.
  assign held_load = left == '0 ? move : pop;

  pru_gated_register #(
    .WIDTH(WIDTH)
  ) u_held (
    .clk(clk),
    .scan_en(scan_en),
    .enable(held_load),
    .data_in(left == '0 ? word_in : taken_word),
    .data_out(held_word)
  );

  pru_gated_register #(
    .WIDTH(WIDTH)
  ) u_taken (
    .clk(clk),
    .scan_en(scan_en),
    .enable(move),
    .data_in(word_in),
    .data_out(taken_word)
  );

  // drive the port in groups, each with its own copy of pt_ready
  for (genvar group = 0; group < WIDTH / GROUP; group++) begin : gen_select
    pru_output_select #(
      .WIDTH(GROUP)
    ) u_select (
      .clk(clk),
      .pt_ready(pt_ready),
      .held_word(held_word[GROUP*group +: GROUP]),
      .taken_word(taken_word[GROUP*group +: GROUP]),
      .word_out(word_out[GROUP*group +: GROUP])
    );
  end

  assign state = {stored_q, presented_q};

endmodule
