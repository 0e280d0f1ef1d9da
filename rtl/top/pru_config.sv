// Core configuration and status

module pru_config
  import pru_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         apply_request,
  input  logic         apply_start,
  output logic         apply_ack,

  input  logic [3:0]   ring_stripes,
  input  logic [11:0]  ring_rows,
  input  logic [9:0]   ring_patches,
  input  logic [33:0]  ring_index_base,
  input  logic [33:0]  ring_patch_base,
  input  logic [33:0]  ring_geometry_base,
  input  logic [33:0]  ring_attribute_base,
  input  logic [19:0]  ring_index_pitch,
  input  logic [19:0]  ring_geometry_pitch,
  input  logic [19:0]  ring_attribute_pitch,
  input  logic [125:0] ring_coef,
  input  logic [29:0]  ring_offset,

  input  logic         frame_start,
  input  logic         frame_done,
  input  logic         running,
  output logic         armed,
  output logic [7:0]   frame_count_gray,
  output logic         busy,

  output logic [33:0]  index_base,
  output logic [33:0]  patch_base,
  output logic [33:0]  geometry_base,
  output logic [33:0]  attribute_base,
  output logic [6:0]   patch_beats,
  output logic [19:0]  index_pitch,
  output logic [19:0]  geometry_pitch,
  output logic [19:0]  attribute_pitch,
  output logic [2:0]   last_stripe,
  output logic [10:0]  last_row,
  output logic         rows_empty,
  output logic [125:0] cfg_coef,
  output logic [29:0]  cfg_offset
);

  localparam int SHADOW_WIDTH = 4 + 12 + 10 + 4 * 34 + 3 * 20 + 126 + 30;
  localparam int ACTIVE_WIDTH = 3 * 20 + 3 + 11 + 1 + 126 + 30;

  logic                    request_seen;
  logic                    load;
  logic [3:0]              stripes;
  logic [11:0]             rows;
  logic [9:0]              patches;
  logic [19:0]             shadow_index_pitch;
  logic [19:0]             shadow_geometry_pitch;
  logic [19:0]             shadow_attribute_pitch;
  logic [125:0]            shadow_coef;
  logic [29:0]             shadow_offset;
  logic [2:0]              first_last_stripe;
  logic [10:0]             first_last_row;
  logic [7:0]              frame_count;

  // The shadow load is enabled from the synchronized request, and the ring
  // holds its registers for as long as the request is high.
  pru_sync u_apply_sync (
    .clk(clk),
    .reset_n(reset_n),
    .data_in(apply_request),
    .data_out(request_seen)
  );

  assign load = request_seen && !apply_ack;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      apply_ack <= 1'b0;
    end else begin
      apply_ack <= request_seen;
    end
  end

  // load the shadow copy
  pru_gated_register #(
    .WIDTH(SHADOW_WIDTH)
  ) u_shadow (
    .clk(clk),
    .scan_en(scan_en),
    .enable(load),
    .data_in({ring_stripes, ring_rows, ring_patches,
              ring_index_base, ring_patch_base, ring_geometry_base, ring_attribute_base,
              ring_index_pitch, ring_geometry_pitch, ring_attribute_pitch,
              ring_coef, ring_offset}),
    .data_out({stripes, rows, patches,
               index_base, patch_base, geometry_base, attribute_base,
               shadow_index_pitch, shadow_geometry_pitch, shadow_attribute_pitch,
               shadow_coef, shadow_offset})
  );

  // A new apply replaces the armed flag even in the cycle a frame starts.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      armed <= 1'b0;
    end else if (load) begin
      armed <= apply_start;
    end else if (frame_start) begin
      armed <= 1'b0;
    end
  end

  // Clamp the frame size to 8 stripes, 2048 rows and 512 patches. A zero
  // stripe or row count gives a frame without stripe rows.
  assign first_last_stripe = stripes > 4'd8 ? 3'd7 : 3'(stripes - 4'd1);
  assign first_last_row = rows > 12'd2048 ? 11'd2047 : 11'(rows - 12'd1);
  assign patch_beats = patches > 10'(8 * PATCH_BEATS) ? 7'(PATCH_BEATS) : 7'((11'(patches) + 11'd7) >> 3);

  // copy the shadow at frame start
  pru_gated_register #(
    .WIDTH(ACTIVE_WIDTH)
  ) u_active (
    .clk(clk),
    .scan_en(scan_en),
    .enable(frame_start),
    .data_in({shadow_index_pitch, shadow_geometry_pitch, shadow_attribute_pitch,
              first_last_stripe, first_last_row, stripes == 4'd0 || rows == 12'd0,
              shadow_coef, shadow_offset}),
    .data_out({index_pitch, geometry_pitch, attribute_pitch,
               last_stripe, last_row, rows_empty,
               cfg_coef, cfg_offset})
  );

  // count finished frames in Gray code
  always_comb begin
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      frame_count[bit_index] = ^(frame_count_gray >> bit_index);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frame_count_gray <= '0;
      busy <= 1'b0;
    end else begin
      if (frame_done) begin
        frame_count_gray <= (frame_count + 8'd1) ^ ((frame_count + 8'd1) >> 1);
      end
      busy <= armed || running;
    end
  end

endmodule
