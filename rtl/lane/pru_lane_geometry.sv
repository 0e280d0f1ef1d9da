// Lane point geometry

module pru_lane_geometry (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  // line-buffer stage
  input  logic             access_valid,
  input  logic             access_far,
  input  logic             access_bank,
  input  logic [10:0]      access_u,
  input  logic [10:0]      access_v,
  input  logic [9:0]       access_depth,

  // patch words, one cycle after the lookup
  input  logic [1:0][63:0] patch_read_data,

  // stage valids
  output logic             patch_valid,
  output logic             local_valid,
  output logic             finish_valid,

  // position at cycle 5
  output logic             finish_far,
  output logic [10:0]      finish_x,
  output logic [10:0]      finish_y,
  output logic [10:0]      finish_z
);

  // Patch bits 27:14 hold the patch size, which the lane does not use.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] patch_word;
  /* verilator lint_on UNUSEDSIGNAL */

  logic        patch_clock;
  logic        patch_far;
  logic [10:0] patch_u;
  logic [10:0] patch_v;
  logic [9:0]  patch_depth;
  logic [6:0]  patch_u0;
  logic [6:0]  patch_v0;
  logic [10:0] patch_shift_u;
  logic [10:0] patch_shift_v;
  logic [10:0] patch_shift_d;
  logic [1:0]  patch_axis;
  logic        patch_orientation;

  logic [10:0] offset_u;
  logic [10:0] offset_v;
  logic        local_clock;
  logic        local_far;
  logic [10:0] local_t;
  logic [10:0] local_b;
  logic [10:0] local_n;
  logic [10:0] local_shift_u;
  logic [10:0] local_shift_v;
  logic [1:0]  local_axis;

  logic [10:0] shifted_t;
  logic [10:0] shifted_b;
  logic        finish_clock;

  // cycle 2: select the bank and register the patch
  assign patch_word = access_bank ? patch_read_data[1] : patch_read_data[0];

  pru_clock_gate u_patch_gate (
    .clk(clk),
    .enable(access_valid),
    .scan_en(scan_en),
    .gated_clk(patch_clock)
  );

  always_ff @(posedge patch_clock) begin
    patch_far <= access_far;
    patch_u <= access_u;
    patch_v <= access_v;
    patch_depth <= access_depth;
    patch_u0 <= patch_word[6:0];
    patch_v0 <= patch_word[13:7];
    patch_shift_u <= patch_word[38:28];
    patch_shift_v <= patch_word[49:39];
    patch_shift_d <= patch_word[60:50];
    patch_axis <= patch_word[62:61];
    patch_orientation <= patch_word[63];
  end

  // cycle 3: local coordinates, orientation swap and depth shift
  assign offset_u = {patch_u[10:4] - patch_u0, patch_u[3:0]};
  assign offset_v = {patch_v[10:4] - patch_v0, patch_v[3:0]};

  pru_clock_gate u_local_gate (
    .clk(clk),
    .enable(patch_valid),
    .scan_en(scan_en),
    .gated_clk(local_clock)
  );

  always_ff @(posedge local_clock) begin
    local_far <= patch_far;
    local_t <= patch_orientation ? offset_v : offset_u;
    local_b <= patch_orientation ? offset_u : offset_v;
    local_n <= patch_shift_d + {1'b0, patch_depth};
    local_shift_u <= patch_shift_u;
    local_shift_v <= patch_shift_v;
    local_axis <= patch_axis;
  end

  // cycle 4: tangent shifts and axis mapping
  assign shifted_t = local_shift_u + local_t;
  assign shifted_b = local_shift_v + local_b;

  pru_clock_gate u_finish_gate (
    .clk(clk),
    .enable(local_valid),
    .scan_en(scan_en),
    .gated_clk(finish_clock)
  );

  always_ff @(posedge finish_clock) begin
    finish_far <= local_far;
    case (local_axis)
      2'd0: begin
        finish_x <= local_n;
        finish_y <= shifted_t;
        finish_z <= shifted_b;
      end
      2'd1: begin
        finish_x <= shifted_b;
        finish_y <= local_n;
        finish_z <= shifted_t;
      end
      default: begin
        finish_x <= shifted_t;
        finish_y <= shifted_b;
        finish_z <= local_n;
      end
    endcase
  end

  // stage valids
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      patch_valid <= 1'b0;
      local_valid <= 1'b0;
      finish_valid <= 1'b0;
    end else begin
      patch_valid <= access_valid;
      local_valid <= patch_valid;
      finish_valid <= local_valid;
    end
  end

endmodule
