// Small FIFO

module pru_fifo #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int POINTER_BITS = DEPTH > 1 ? $clog2(DEPTH) : 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [POINTER_BITS-1:0] write_pointer_q;
  logic [POINTER_BITS-1:0] read_pointer_q;
  logic [COUNT_BITS-1:0]   count_q;
  logic [COUNT_BITS-1:0]   count_next;
  logic [WIDTH-1:0]        entry_data [DEPTH];

  // store the entries
  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
    pru_gated_register #(
      .WIDTH(WIDTH)
    ) u_entry (
      .clk(clk),
      .scan_en(scan_en),
      .enable(push && write_pointer_q == POINTER_BITS'(entry)),
      .data_in(push_data),
      .data_out(entry_data[entry])
    );
  end

  assign head_data = entry_data[read_pointer_q];

  always_comb begin
    case ({push, pop})
      2'b10: count_next = count_q + 1'b1;
      2'b01: count_next = count_q - 1'b1;
      default: count_next = count_q;
    endcase
  end

  // advance pointers and count
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
      head_valid <= 1'b0;
    end else begin
      if (push) begin
        write_pointer_q <= write_pointer_q == POINTER_BITS'(DEPTH - 1) ? '0 : write_pointer_q + 1'b1;
      end
      if (pop) begin
        read_pointer_q <= read_pointer_q == POINTER_BITS'(DEPTH - 1) ? '0 : read_pointer_q + 1'b1;
      end
      count_q <= count_next;
      head_valid <= count_next != '0;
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
      assert (!(push && count_q == COUNT_BITS'(DEPTH) && !pop))
        else $error("push into a full FIFO");
      assert (!(pop && !head_valid))
        else $error("pop from an empty FIFO");
      assert (head_valid == (count_q != '0))
        else $error("FIFO valid flag out of step with its count");
    end
  end

endmodule
