// Lane pixel scan

module pru_lane_scan (
  input  logic             clk,
  input  logic             reset_n,

  // flags of both halves
  input  logic [1:0]       ready,
  input  logic [1:0][255:0] occupied_flags,
  input  logic [1:0][255:0] far_flags,

  // queue room for one more point
  input  logic             space,

  // line-buffer read, to the SRAM registers
  output logic             scan_active,
  output logic             scan_half,
  output logic             issue,
  output logic [7:0]       issue_pixel,

  // read request at cycle 0
  output logic             read_valid,
  output logic             read_far,
  output logic             read_half,
  output logic [7:0]       read_pixel,

  // half handover
  output logic             release_valid,
  output logic             row_credit,
  output logic             idle
);

  // The current group is issued lowest pixel first while the next occupied
  // group waits behind it. The lowest pixel and the lowest unvisited group
  // are kept one-hot in registers, so no search spans all 256 flags and none
  // sits in front of the issue decision.
  logic [255:0] half_occupied;
  logic [255:0] half_far;
  logic [15:0]  group_occupied;
  logic [15:0]  remaining;
  logic [15:0]  remaining_lowest;
  logic [15:0]  unvisited;
  logic [15:0]  found;
  logic [3:0]   found_group;
  logic [15:0]  found_occupied;
  logic [15:0]  found_far;

  logic         next_valid;
  logic [3:0]   next_group;
  logic [15:0]  next_occupied;
  logic [15:0]  next_far;
  logic         current_valid;
  logic [3:0]   current_group;
  logic [15:0]  current_occupied;
  logic [15:0]  current_far;
  logic [15:0]  current_lowest;
  logic         near_done;

  logic [15:0]  left;
  logic         single;
  logic         far_pixel;
  logic         split;
  logic         consume;
  logic         advance;
  logic         start;

  // Return the bits below each position (log-depth prefix OR).
  function automatic logic [15:0] lower_bits(input logic [15:0] bits);
    logic [15:0] result;
    result = bits << 1;
    for (int step = 1; step < 16; step = step * 2) begin
      result = result | (result << step);
    end
    return result;
  endfunction

  // Encode a one-hot group.
  function automatic logic [3:0] encode(input logic [15:0] onehot);
    logic [3:0] result;
    result = '0;
    for (int i = 0; i < 16; i++) begin
      if (onehot[i]) begin
        result = result | 4'(i);
      end
    end
    return result;
  endfunction

  // select the half being scanned
  assign half_occupied = occupied_flags[scan_half];
  assign half_far = far_flags[scan_half];

  for (genvar g = 0; g < 16; g++) begin : gen_group
    assign group_occupied[g] = |half_occupied[16*g +: 16];
  end

  // take the lowest unvisited group
  assign found = remaining_lowest;
  assign found_group = encode(found);
  assign unvisited = remaining & ~found;

  always_comb begin
    found_occupied = '0;
    found_far = '0;
    for (int g = 0; g < 16; g++) begin
      found_occupied = found_occupied | ({16{found[g]}} & half_occupied[16*g +: 16]);
      found_far = found_far | ({16{found[g]}} & half_far[16*g +: 16]);
    end
  end

  // check the current pixel
  assign left = current_occupied & ~current_lowest;
  assign single = !(|left);
  assign far_pixel = |(current_lowest & current_far);

  // A far-differs pixel is issued twice, near first.
  assign issue = current_valid && space;
  assign split = far_pixel && !near_done;
  assign consume = issue && !split;
  assign advance = scan_active && (!current_valid || (consume && single));
  assign issue_pixel = {current_group, encode(current_lowest)};

  assign start = !scan_active && ready[scan_half];
  assign release_valid = scan_active && !current_valid && !next_valid && !(|remaining);

  // scan state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      scan_active <= 1'b0;
      scan_half <= 1'b0;
      current_valid <= 1'b0;
      next_valid <= 1'b0;
      near_done <= 1'b0;
    end else if (start) begin
      scan_active <= 1'b1;
      current_valid <= 1'b0;
      next_valid <= 1'b0;
      near_done <= 1'b0;
    end else if (release_valid) begin
      scan_active <= 1'b0;
      scan_half <= !scan_half;
    end else begin
      if (issue) begin
        near_done <= split;
      end
      if (advance) begin
        current_valid <= next_valid;
        next_valid <= |remaining;
      end
    end
  end

  // group registers
  always_ff @(posedge clk) begin
    if (start) begin
      remaining <= group_occupied;
      remaining_lowest <= group_occupied & ~lower_bits(group_occupied);
    end else if (advance) begin
      current_group <= next_group;
      current_occupied <= next_occupied;
      current_far <= next_far;
      current_lowest <= next_occupied & ~lower_bits(next_occupied);
      next_group <= found_group;
      next_occupied <= found_occupied;
      next_far <= found_far;
      remaining <= unvisited;
      remaining_lowest <= unvisited & ~lower_bits(unvisited);
    end else if (consume) begin
      current_occupied <= left;
      current_lowest <= left & ~lower_bits(left);
    end
  end

  // read request
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
      row_credit <= 1'b0;
    end else begin
      read_valid <= issue;
      row_credit <= release_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_far <= near_done;
    read_half <= scan_half;
    read_pixel <= issue_pixel;
  end

  assign idle = !scan_active && !read_valid;

endmodule
