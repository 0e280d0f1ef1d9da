// Read tag FIFO with its four oldest entries in registers

module pru_tag_fifo #(
  parameter int WIDTH = 5,
  parameter int DEPTH = 256
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_tag,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_tag,
  output logic             second_valid,
  output logic [WIDTH-1:0] second_tag,
  output logic             third_valid,
  output logic [WIDTH-1:0] third_tag
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [POINTER_BITS-1:0] write_pointer_q;
  logic [POINTER_BITS-1:0] fifth_pointer_q;
  logic [COUNT_BITS-1:0]   count_q;
  logic [COUNT_BITS-1:0]   count_next;
  logic                    fourth_valid_q;
  logic                    fifth_valid_q;
  logic [WIDTH-1:0]        fourth_tag_q;
  logic [WIDTH-1:0]        entry_data [DEPTH];

  // Every tag is written into storage, so a write never waits for the read
  // side. The oldest tags are copied into registers, and axi_rready is
  // predicted from the first three.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
    pru_gated_register #(
      .WIDTH(WIDTH)
    ) u_entry (
      .clk(clk),
      .scan_en(scan_en),
      .enable(push && write_pointer_q == POINTER_BITS'(entry)),
      .data_in(push_tag),
      .data_out(entry_data[entry])
    );
  end

  // Count with the push and the pop known from registers, so that neither
  // the counts nor the valid flags wait for an adder.
  always_comb begin
    case ({push, pop})
      2'b10: count_next = count_q + 1'b1;
      2'b01: count_next = count_q - 1'b1;
      default: count_next = count_q;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer_q <= '0;
      fifth_pointer_q <= POINTER_BITS'(4);
      count_q <= '0;
      head_valid <= 1'b0;
      second_valid <= 1'b0;
      third_valid <= 1'b0;
      fourth_valid_q <= 1'b0;
      fifth_valid_q <= 1'b0;
    end else begin
      write_pointer_q <= write_pointer_q + POINTER_BITS'(push);
      fifth_pointer_q <= fifth_pointer_q + POINTER_BITS'(pop);
      count_q <= count_next;
      head_valid <= count_next >= COUNT_BITS'(1);
      second_valid <= count_next >= COUNT_BITS'(2);
      third_valid <= count_next >= COUNT_BITS'(3);
      fourth_valid_q <= count_next >= COUNT_BITS'(4);
      fifth_valid_q <= count_next >= COUNT_BITS'(5);
    end
  end

  // Copy the four oldest tags. Only the fourth reads storage, so the long
  // read mux ends in a register of its own, placed by the storage.
  always_ff @(posedge clk) begin
    if (pop) begin
      head_tag <= second_valid ? second_tag : push_tag;
      second_tag <= third_valid ? third_tag : push_tag;
      third_tag <= fourth_valid_q ? fourth_tag_q : push_tag;
      fourth_tag_q <= fifth_valid_q ? entry_data[fifth_pointer_q] : push_tag;
    end else begin
      if (!head_valid) begin
        head_tag <= push_tag;
      end
      if (!second_valid) begin
        second_tag <= push_tag;
      end
      if (!third_valid) begin
        third_tag <= push_tag;
      end
      if (!fourth_valid_q) begin
        fourth_tag_q <= push_tag;
      end
    end
  end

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
      assert (!(pop && !head_valid))
        else $error("tag popped from an empty FIFO");
      assert (!(push && !pop && count_q == COUNT_BITS'(DEPTH)))
        else $error("tag pushed into a full FIFO");
    end
  end

endmodule
