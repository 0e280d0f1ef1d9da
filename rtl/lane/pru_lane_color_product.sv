// Lane color partial products

module pru_lane_color_product (
  input  logic [13:0] coefficient,
  input  logic [5:0]  booth_one,
  input  logic [5:0]  booth_two,
  input  logic [4:0]  booth_negative,
  output logic [25:0] sum,
  output logic [25:0] carry
);

  logic [15:0]      single;
  logic [15:0]      double;
  logic [5:0][15:0] magnitude;
  logic [5:0][15:0] value;
  logic [5:0][25:0] row;
  logic [25:0]      sum_low;
  logic [25:0]      carry_low;
  logic [25:0]      sum_high;
  logic [25:0]      carry_high;
  logic [25:0]      sum_middle;
  logic [25:0]      carry_middle;

  // Add three rows without carry propagation.
  function automatic logic [51:0] compress(input logic [25:0] first, input logic [25:0] second, input logic [25:0] third);
    logic [25:0] total;
    logic [24:0] majority;
    total = first ^ second ^ third;
    majority = (first[24:0] & second[24:0]) | (first[24:0] & third[24:0]) | (second[24:0] & third[24:0]);
    return {majority, 1'b0, total};
  endfunction

  assign single = {{2{coefficient[13]}}, coefficient};
  assign double = {coefficient[13], coefficient, 1'b0};

  // Each row has its sign bit inverted instead of sign extension. The constant
  // that this adds is taken out in the channel sum.

  // build the six rows
  for (genvar i = 0; i < 6; i++) begin : gen_row
    assign magnitude[i] = ({16{booth_one[i]}} & single) | ({16{booth_two[i]}} & double);

    if (i < 5) begin : gen_signed
      assign value[i] = magnitude[i] ^ {16{booth_negative[i]}};
    end else begin : gen_unsigned
      assign value[i] = magnitude[i];
    end

    // The negative digit's +1 goes into the next row's free low bits.
    if (i == 0) begin : gen_first
      assign row[i] = 26'({~value[i][15], value[i][14:0]});
    end else begin : gen_next
      assign row[i] = 26'({~value[i][15], value[i][14:0], 1'b0, booth_negative[i-1]}) << (2 * i - 2);
    end
  end

  // reduce six rows to two
  assign {carry_low, sum_low} = compress(row[0], row[1], row[2]);
  assign {carry_high, sum_high} = compress(row[3], row[4], row[5]);
  assign {carry_middle, sum_middle} = compress(sum_low, carry_low, sum_high);
  assign {carry, sum} = compress(sum_middle, carry_middle, carry_high);

endmodule
