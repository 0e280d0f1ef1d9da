// Lane color conversion

module pru_lane_color (
  input  logic         clk,
  input  logic         scan_en,

  // settings
  input  logic [125:0] cfg_coef,
  input  logic [29:0]  cfg_offset,

  // stage valids
  input  logic         access_valid,
  input  logic         patch_valid,
  input  logic         local_valid,

  // near or far YUV at cycle 2
  input  logic [29:0]  access_color,

  // RGB at cycle 5
  output logic [29:0]  finish_color
);

  logic [8:0][13:0]       coefficient;
  logic [2:0][9:0]        offset;

  logic [2:0][5:0]        one_next;
  logic [2:0][5:0]        two_next;
  logic [2:0][4:0]        negative_next;
  logic                   booth_clock;
  logic [2:0][5:0]        booth_one;
  logic [2:0][5:0]        booth_two;
  logic [2:0][4:0]        booth_negative;

  logic [8:0][25:0]       partial_sum;
  logic [8:0][25:0]       partial_carry;
  logic                   product_clock;
  logic [8:0][25:0]       product_sum;
  logic [8:0][25:0]       product_carry;

  logic [2:0][25:0]       merge_sum;
  logic [2:0][25:0]       merge_carry;
  logic                   channel_clock;
  logic [2:0][25:0]       channel_sum;
  logic [2:0][25:0]       channel_carry;

  // Add three rows without carry propagation.
  function automatic logic [51:0] compress(input logic [25:0] first, input logic [25:0] second, input logic [25:0] third);
    logic [25:0] total;
    logic [24:0] majority;
    total = first ^ second ^ third;
    majority = (first[24:0] & second[24:0]) | (first[24:0] & third[24:0]) | (second[24:0] & third[24:0]);
    return {majority, 1'b0, total};
  endfunction

  // Add two rows with a Kogge-Stone carry tree. The final sum sits in front
  // of the output register, so a ripple adder would not fit the cycle.
  function automatic logic [25:0] add_prefix(input logic [25:0] first, input logic [25:0] second);
    logic [25:0] generate_bits;
    logic [25:0] propagate_bits;
    logic [25:0] group_generate;
    logic [25:0] group_propagate;
    generate_bits = first & second;
    propagate_bits = first ^ second;
    group_generate = generate_bits;
    group_propagate = propagate_bits;
    for (int span = 1; span < 26; span = span * 2) begin
      group_generate = group_generate | (group_propagate & (group_generate << span));
      group_propagate = group_propagate & ((group_propagate << span) | ((26'd1 << span) - 26'd1));
    end
    return propagate_bits ^ (group_generate << 1);
  endfunction

  // register the settings
  always_ff @(posedge clk) begin
    coefficient <= cfg_coef;
    offset <= cfg_offset;
  end

  // Each input is coded as d + 1024, which is never negative, so the top Booth
  // digit needs no sign. The 1024 * coefficient that this adds to each product
  // is taken out by a coefficient row in the channel sum.

  // cycle 2: subtract the offsets and Booth-code the inputs
  for (genvar j = 0; j < 3; j++) begin : gen_input
    logic [10:0] difference;
    logic [12:0] digit_bits;

    assign difference = {1'b0, access_color[10*j +: 10]} - {1'b0, offset[j]};
    assign digit_bits = {1'b0, !difference[10], difference[9:0], 1'b0};

    for (genvar i = 0; i < 6; i++) begin : gen_digit
      logic high;
      logic middle;
      logic low;

      assign high = digit_bits[2*i+2];
      assign middle = digit_bits[2*i+1];
      assign low = digit_bits[2*i];
      assign one_next[j][i] = middle ^ low;
      assign two_next[j][i] = (high && !middle && !low) || (!high && middle && low);
      if (i < 5) begin : gen_sign
        assign negative_next[j][i] = high;
      end
    end
  end

  pru_clock_gate u_booth_gate (
    .clk(clk),
    .enable(access_valid),
    .scan_en(scan_en),
    .gated_clk(booth_clock)
  );

  always_ff @(posedge booth_clock) begin
    booth_one <= one_next;
    booth_two <= two_next;
    booth_negative <= negative_next;
  end

  // cycle 3: partial products of each coefficient
  for (genvar c = 0; c < 3; c++) begin : gen_channel_product
    for (genvar j = 0; j < 3; j++) begin : gen_input_product
      pru_lane_color_product u_product (
        .coefficient(coefficient[3*c+j]),
        .booth_one(booth_one[j]),
        .booth_two(booth_two[j]),
        .booth_negative(booth_negative[j]),
        .sum(partial_sum[3*c+j]),
        .carry(partial_carry[3*c+j])
      );
    end
  end

  pru_clock_gate u_product_gate (
    .clk(clk),
    .enable(patch_valid),
    .scan_en(scan_en),
    .gated_clk(product_clock)
  );

  always_ff @(posedge product_clock) begin
    product_sum <= partial_sum;
    product_carry <= partial_carry;
  end

  // cycle 4: sum the three products, the coefficient rows and the constant
  for (genvar c = 0; c < 3; c++) begin : gen_channel_merge
    logic [2:0][25:0] coefficient_row;
    logic [25:0]      sum_coefficient;
    logic [25:0]      carry_coefficient;
    logic [25:0]      sum_static;
    logic [25:0]      carry_static;
    logic [25:0]      sum_first;
    logic [25:0]      carry_first;
    logic [25:0]      sum_second;
    logic [25:0]      carry_second;
    logic [25:0]      sum_third;
    logic [25:0]      carry_third;
    logic [25:0]      sum_fourth;
    logic [25:0]      carry_fourth;
    logic [25:0]      sum_fifth;
    logic [25:0]      carry_fifth;

    // Each row is 1024 * ~coefficient. The constant adds back 3 * 1024 for
    // the missing +1 of each negation, 512 for rounding and 32 * 1024, which
    // is -3 * S modulo the sum width.
    for (genvar j = 0; j < 3; j++) begin : gen_coefficient_row
      assign coefficient_row[j] = {~16'(signed'(coefficient[3*c+j])), 10'd0};
    end

    // reduce the rows that depend on the settings only
    assign {carry_coefficient, sum_coefficient} = compress(coefficient_row[0], coefficient_row[1], coefficient_row[2]);
    assign {carry_static, sum_static} = compress(sum_coefficient, carry_coefficient, {16'd35, 10'd512});

    // reduce all rows to two
    assign {carry_first, sum_first} = compress(product_sum[3*c], product_carry[3*c], product_sum[3*c+1]);
    assign {carry_second, sum_second} = compress(product_carry[3*c+1], product_sum[3*c+2], product_carry[3*c+2]);
    assign {carry_third, sum_third} = compress(sum_first, carry_first, sum_second);
    assign {carry_fourth, sum_fourth} = compress(carry_second, sum_static, carry_static);
    assign {carry_fifth, sum_fifth} = compress(sum_third, carry_third, sum_fourth);
    assign {merge_carry[c], merge_sum[c]} = compress(sum_fifth, carry_fifth, carry_fourth);
  end

  pru_clock_gate u_channel_gate (
    .clk(clk),
    .enable(local_valid),
    .scan_en(scan_en),
    .gated_clk(channel_clock)
  );

  always_ff @(posedge channel_clock) begin
    channel_sum <= merge_sum;
    channel_carry <= merge_carry;
  end

  // cycle 5: add, round and clamp
  for (genvar c = 0; c < 3; c++) begin : gen_channel_result
    logic [15:0] rounded;

    assign rounded = 16'(add_prefix(channel_sum[c], channel_carry[c]) >> 10);
    assign finish_color[10*c +: 10] = rounded[15] ? 10'd0 : (|rounded[14:10] ? 10'd1023 : rounded[9:0]);
  end

endmodule
