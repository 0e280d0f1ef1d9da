// Point reconstruction lane

module pru_lane
  import pru_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   scan_en,
  // Scan chains are stitched after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LANE_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [LANE_CHAINS-1:0] scan_out,
  input  logic                   fill_valid,
  input  logic [1:0]             fill_kind,
  input  logic [5:0]             fill_beat,
  input  logic [2:0]             fill_stripe,
  input  logic [10:0]            fill_row,
  input  logic [511:0]           fill_data,
  output logic                   fill_geometry_credit,
  output logic                   fill_attribute_credit,
  output logic                   fill_row_credit,
  input  logic [125:0]           cfg_coef,
  input  logic [29:0]            cfg_offset,
  output logic                   point_valid,
  output logic [63:0]            point_data,
  input  logic                   point_credit,
  output logic                   status_idle
);

  logic                  reset_n;

  logic                  beat_valid;
  logic [1:0]            beat_kind;
  logic [5:0]            beat_number;
  logic [2:0]            beat_stripe;
  logic [10:0]           beat_row;

  logic                  geometry_write;
  logic                  geometry_write_half;
  logic [7:0]            geometry_write_address;
  logic [19:0]           geometry_write_data;
  logic [1:0][15:0][8:0] header_index;
  logic [1:0][2:0]       header_stripe;
  logic [1:0][10:0]      header_row;
  logic [1:0][255:0]     occupied_flags;
  logic [1:0][255:0]     far_flags;
  logic [1:0]            geometry_done;
  logic                  geometry_fill_idle;

  logic                  attribute_write;
  logic                  patch_write;
  logic                  attribute_write_select;
  logic [7:0]            attribute_write_address;
  logic [63:0]           attribute_write_data;
  logic [1:0]            attribute_done;
  logic                  attribute_fill_idle;

  logic                  space;
  logic                  scan_active;
  logic                  scan_half;
  logic                  issue;
  logic [7:0]            issue_pixel;
  logic                  read_valid;
  logic                  read_far;
  logic                  read_half;
  logic [7:0]            read_pixel;
  logic                  release_valid;
  logic                  scan_idle;

  logic [8:0]            lookup_index;
  logic [1:0][19:0]      geometry_read_data;
  logic [1:0][59:0]      attribute_read_data;
  logic [1:0][63:0]      patch_read_data;

  logic                  lookup_valid;
  logic                  access_valid;
  logic                  access_far;
  logic                  access_bank;
  logic [10:0]           access_u;
  logic [10:0]           access_v;
  logic [9:0]            access_depth;
  logic [29:0]           access_color;

  logic                  patch_valid;
  logic                  local_valid;
  logic                  finish_valid;
  logic                  finish_far;
  logic [10:0]           finish_x;
  logic [10:0]           finish_y;
  logic [10:0]           finish_z;
  logic [29:0]           finish_color;

  logic [2:0]            reserved;
  logic [2:0]            queue_count;
  logic                  queue_idle;

  assign scan_out = '0;

  // register the reset
  always_ff @(posedge core_clk) begin
    reset_n <= core_rst_n;
  end

  // Register the fill controls at the port. The top presents fill_data one
  // cycle after them, so the data goes straight into the beat buffers.
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= fill_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    beat_kind <= fill_kind;
    beat_number <= fill_beat;
    beat_stripe <= fill_stripe;
    beat_row <= fill_row;
  end

  // fill
  pru_lane_geometry_fill u_geometry_fill (
    .clk(core_clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .fill_valid(beat_valid),
    .fill_kind(beat_kind),
    .fill_beat(beat_number[3:0]),
    .fill_stripe(beat_stripe),
    .fill_row(beat_row),
    .fill_data(fill_data),
    .fill_credit(fill_geometry_credit),
    .write_enable(geometry_write),
    .write_half(geometry_write_half),
    .write_address(geometry_write_address),
    .write_data(geometry_write_data),
    .header_index(header_index),
    .header_stripe(header_stripe),
    .header_row(header_row),
    .occupied_flags(occupied_flags),
    .far_flags(far_flags),
    .geometry_done(geometry_done),
    .release_valid(release_valid),
    .release_half(scan_half),
    .idle(geometry_fill_idle)
  );

  pru_lane_attribute_fill u_attribute_fill (
    .clk(core_clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .fill_valid(beat_valid),
    .fill_kind(beat_kind),
    .fill_beat(beat_number),
    .fill_data(fill_data),
    .fill_credit(fill_attribute_credit),
    .patch_busy(read_valid),
    .attribute_write(attribute_write),
    .patch_write(patch_write),
    .write_select(attribute_write_select),
    .write_address(attribute_write_address),
    .write_data(attribute_write_data),
    .attribute_done(attribute_done),
    .release_valid(release_valid),
    .release_half(scan_half),
    .idle(attribute_fill_idle)
  );

  // scan
  pru_lane_scan u_scan (
    .clk(core_clk),
    .reset_n(reset_n),
    .ready(geometry_done & attribute_done),
    .occupied_flags(occupied_flags),
    .far_flags(far_flags),
    .space(space),
    .scan_active(scan_active),
    .scan_half(scan_half),
    .issue(issue),
    .issue_pixel(issue_pixel),
    .read_valid(read_valid),
    .read_far(read_far),
    .read_half(read_half),
    .read_pixel(read_pixel),
    .release_valid(release_valid),
    .row_credit(fill_row_credit),
    .idle(scan_idle)
  );

  // line buffers and patch tables
  pru_lane_memories u_memories (
    .clk(core_clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .scan_active(scan_active),
    .scan_half(scan_half),
    .issue(issue),
    .issue_pixel(issue_pixel),
    .lookup_request(read_valid),
    .lookup_index(lookup_index),
    .geometry_write(geometry_write),
    .geometry_write_half(geometry_write_half),
    .geometry_write_address(geometry_write_address),
    .geometry_write_data(geometry_write_data),
    .attribute_write(attribute_write),
    .patch_write(patch_write),
    .attribute_write_select(attribute_write_select),
    .attribute_write_address(attribute_write_address),
    .attribute_write_data(attribute_write_data),
    .geometry_read_data(geometry_read_data),
    .attribute_read_data(attribute_read_data),
    .patch_read_data(patch_read_data)
  );

  // pixel pipeline
  pru_lane_access u_access (
    .clk(core_clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .read_valid(read_valid),
    .read_far(read_far),
    .read_half(read_half),
    .read_pixel(read_pixel),
    .header_index(header_index),
    .header_stripe(header_stripe),
    .header_row(header_row),
    .lookup_index(lookup_index),
    .geometry_read_data(geometry_read_data),
    .attribute_read_data(attribute_read_data),
    .lookup_valid(lookup_valid),
    .access_valid(access_valid),
    .access_far(access_far),
    .access_bank(access_bank),
    .access_u(access_u),
    .access_v(access_v),
    .access_depth(access_depth),
    .access_color(access_color)
  );

  pru_lane_geometry u_geometry (
    .clk(core_clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .access_valid(access_valid),
    .access_far(access_far),
    .access_bank(access_bank),
    .access_u(access_u),
    .access_v(access_v),
    .access_depth(access_depth),
    .patch_read_data(patch_read_data),
    .patch_valid(patch_valid),
    .local_valid(local_valid),
    .finish_valid(finish_valid),
    .finish_far(finish_far),
    .finish_x(finish_x),
    .finish_y(finish_y),
    .finish_z(finish_z)
  );

  pru_lane_color u_color (
    .clk(core_clk),
    .scan_en(scan_en),
    .cfg_coef(cfg_coef),
    .cfg_offset(cfg_offset),
    .access_valid(access_valid),
    .patch_valid(patch_valid),
    .local_valid(local_valid),
    .access_color(access_color),
    .finish_color(finish_color)
  );

  // output
  pru_lane_queue u_queue (
    .clk(core_clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .read_valid(read_valid),
    .space(space),
    .finish_valid(finish_valid),
    .finish_point({finish_far, finish_color, finish_z, finish_y, finish_x}),
    .point_credit(point_credit),
    .point_valid(point_valid),
    .point_data(point_data),
    .reserved(reserved),
    .count(queue_count),
    .idle(queue_idle)
  );

  // report idle
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      status_idle <= 1'b1;
    end else begin
      status_idle <= geometry_fill_idle
                  && attribute_fill_idle
                  && scan_idle
                  && !lookup_valid
                  && !access_valid
                  && !patch_valid
                  && !local_valid
                  && !finish_valid
                  && queue_idle;
    end
  end

  // Judge only once the lane has been through a reset. A 2-state flop
  // starts at 0 in simulation from any start state, and synthesis drops it
  // with the assertions.
  bit checking;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      checking <= 1'b1;
    end
  end

  // Every point read at cycle 0 is in exactly one stage register or in the
  // queue until it is loaded into the output register. With no stage enables
  // this puts a near point in the output register six cycles after its read
  // whenever the queue is empty and a credit is available.
  always_ff @(posedge core_clk) begin
    if (checking && reset_n) begin
      assert (32'(reserved) == 32'(lookup_valid) + 32'(access_valid) + 32'(patch_valid)
                             + 32'(local_valid) + 32'(finish_valid) + 32'(queue_count))
        else $error("point lost or held in the pixel pipeline");
    end
  end

endmodule
