// Gumweed-PRU top level

module pru_top
  import pru_pkg::*;
(
  input  logic                   core_clk,
  input  logic                   bus_clk,
  input  logic                   ring_clk,
  // Each reset pin feeds both synchronizer versions.
  /* verilator lint_off SYNCASYNCNET */
  input  logic                   core_rst_n,
  input  logic                   bus_rst_n,
  input  logic                   ring_rst_n,
  /* verilator lint_on SYNCASYNCNET */

  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  output logic [39:0]            axi_araddr,
  output logic [7:0]             axi_arlen,
  output logic [2:0]             axi_arsize,
  output logic [1:0]             axi_arburst,
  output logic [3:0]             axi_arid,
  output logic                   axi_arvalid,
  input  logic                   axi_arready,
  input  logic [511:0]           axi_rdata,
  input  logic [1:0]             axi_rresp,
  input  logic [3:0]             axi_rid,
  input  logic                   axi_rlast,
  input  logic                   axi_rvalid,
  output logic                   axi_rready,

  output logic                   pt_valid,
  output logic [511:0]           pt_data,
  output logic [3:0]             pt_count,
  output logic                   pt_last,
  input  logic                   pt_ready,

  input  logic [PASS_WIDTH-1:0]  pass_in,
  output logic [PASS_WIDTH-1:0]  pass_out,

  input  logic [RING_WIDTH-1:0]  ring_in,
  output logic [RING_WIDTH-1:0]  ring_out
);

  localparam int LANE_BITS = $clog2(LANES);
  localparam int COLUMNS = (LANES + 1) / 2;
  localparam int TOP_CHAINS = TOP_CORE_CHAINS + TOP_BUS_CHAINS + TOP_RING_CHAINS;

  // resets
  logic                     core_sync_reset_n;
  logic                     core_reset_n;
  logic                     bus_reset_n;
  logic                     ring_reset_n;

  // configuration
  logic                     apply_request;
  logic                     apply_start;
  logic                     apply_ack;
  logic [7:0]               frame_count_gray;
  logic                     busy;
  logic [3:0]               ring_stripes;
  logic [11:0]              ring_rows;
  logic [9:0]               ring_patches;
  logic [33:0]              ring_index_base;
  logic [33:0]              ring_patch_base;
  logic [33:0]              ring_geometry_base;
  logic [33:0]              ring_attribute_base;
  logic [19:0]              ring_index_pitch;
  logic [19:0]              ring_geometry_pitch;
  logic [19:0]              ring_attribute_pitch;
  logic [125:0]             ring_coef;
  logic [29:0]              ring_offset;
  logic [RING_WIDTH-1:0]    ring_word;

  logic                     armed;
  logic                     frame_start;
  logic                     frame_done;
  logic                     running;
  logic [33:0]              index_base;
  logic [33:0]              patch_base;
  logic [33:0]              geometry_base;
  logic [33:0]              attribute_base;
  logic [6:0]               patch_beats;
  logic [19:0]              index_pitch;
  logic [19:0]              geometry_pitch;
  logic [19:0]              attribute_pitch;
  logic [2:0]               last_stripe;
  logic [10:0]              last_row;
  logic                     rows_empty;
  logic [125:0]             cfg_coef;
  logic [29:0]              cfg_offset;
  logic [COLUMNS-1:0][125:0] column_coef;
  logic [COLUMNS-1:0][29:0] column_offset;

  // reads and fill
  logic                     issue;
  logic [LANE_BITS-1:0]     issue_lane;
  logic [1:0]               issue_kind;
  logic [2:0]               issue_stripe;
  logic [10:0]              issue_row;
  logic                     ar_valid;
  logic [33:0]              ar_address;
  logic                     read_ready;
  logic                     accept;
  logic                     beat;
  logic [LANE_BITS-1:0]     beat_lane;
  logic [1:0]               beat_kind;
  logic [5:0]               beat_number;
  logic [2:0]               beat_stripe;
  logic [10:0]              beat_row;
  logic [LANES-1:0]         fill_valid;
  logic [1:0]               fill_kind;
  logic [5:0]               fill_beat;
  logic [2:0]               fill_stripe;
  logic [10:0]              fill_row;
  logic [511:0]             fill_data;
  logic [LANES-1:0]         fill_geometry_credit;
  logic [LANES-1:0]         fill_attribute_credit;
  logic [LANES-1:0]         fill_row_credit;
  logic [LANES-1:0]         status_idle;

  // points
  logic [LANES-1:0]         point_valid;
  logic [LANES-1:0][63:0]   point_data;
  logic [LANES-1:0]         point_credit;
  logic                     merger_valid;
  logic                     merger_idle;
  logic                     end_request;
  logic                     end_sent;

  // passing bus
  logic [PASS_WIDTH-1:0]    pass_middle;
  logic [PASS_WIDTH-1:0]    pass_last;

  // Read response fields are not checked, and the top's own chains are
  // stitched after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]               read_response_unused;
  logic [3:0]               read_id_unused;
  logic                     read_last_unused;
  logic [TOP_CHAINS-1:0]    scan_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign read_response_unused = axi_rresp;
  assign read_id_unused = axi_rid;
  assign read_last_unused = axi_rlast;
  assign scan_unused = scan_in[SCAN_CHAINS-1 -: TOP_CHAINS];
  assign scan_out[SCAN_CHAINS-1 -: TOP_CHAINS] = '0;

  // synchronize the resets
  pru_reset_sync u_core_reset (
    .clk(core_clk),
    .reset_pin_n(core_rst_n),
    .reset_n(core_sync_reset_n)
  );

  // Register the core reset once more for its fan-out to the whole core.
  // The core starts only on an apply, so the extra cycle costs no access.
  always_ff @(posedge core_clk) begin
    core_reset_n <= core_sync_reset_n;
  end

  pru_reset_sync u_bus_reset (
    .clk(bus_clk),
    .reset_pin_n(bus_rst_n),
    .reset_n(bus_reset_n)
  );

  pru_reset_sync u_ring_reset (
    .clk(ring_clk),
    .reset_pin_n(ring_rst_n),
    .reset_n(ring_reset_n)
  );

  // serve the register ring
  pru_ring u_ring (
    .clk(ring_clk),
    .reset_n(ring_reset_n),
    .scan_en(scan_en),
    .ring_in(ring_in),
    .ring_out(ring_word),
    .apply_request(apply_request),
    .apply_start(apply_start),
    .apply_ack(apply_ack),
    .frame_count_gray(frame_count_gray),
    .busy(busy),
    .frame_stripes(ring_stripes),
    .frame_rows(ring_rows),
    .patch_count(ring_patches),
    .index_base(ring_index_base),
    .patch_base(ring_patch_base),
    .geometry_base(ring_geometry_base),
    .attribute_base(ring_attribute_base),
    .index_pitch(ring_index_pitch),
    .geometry_pitch(ring_geometry_pitch),
    .attribute_pitch(ring_attribute_pitch),
    .coef(ring_coef),
    .offset(ring_offset)
  );

  // keep configuration and status
  pru_config u_config (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .apply_request(apply_request),
    .apply_start(apply_start),
    .apply_ack(apply_ack),
    .ring_stripes(ring_stripes),
    .ring_rows(ring_rows),
    .ring_patches(ring_patches),
    .ring_index_base(ring_index_base),
    .ring_patch_base(ring_patch_base),
    .ring_geometry_base(ring_geometry_base),
    .ring_attribute_base(ring_attribute_base),
    .ring_index_pitch(ring_index_pitch),
    .ring_geometry_pitch(ring_geometry_pitch),
    .ring_attribute_pitch(ring_attribute_pitch),
    .ring_coef(ring_coef),
    .ring_offset(ring_offset),
    .frame_start(frame_start),
    .frame_done(frame_done),
    .running(running),
    .armed(armed),
    .frame_count_gray(frame_count_gray),
    .busy(busy),
    .index_base(index_base),
    .patch_base(patch_base),
    .geometry_base(geometry_base),
    .attribute_base(attribute_base),
    .patch_beats(patch_beats),
    .index_pitch(index_pitch),
    .geometry_pitch(geometry_pitch),
    .attribute_pitch(attribute_pitch),
    .last_stripe(last_stripe),
    .last_row(last_row),
    .rows_empty(rows_empty),
    .cfg_coef(cfg_coef),
    .cfg_offset(cfg_offset)
  );

  // fetch the frame
  pru_fetcher #(
    .LANE_BITS(LANE_BITS)
  ) u_fetcher (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .armed(armed),
    .frame_start(frame_start),
    .frame_done(frame_done),
    .running(running),
    .index_base(index_base),
    .patch_base(patch_base),
    .geometry_base(geometry_base),
    .attribute_base(attribute_base),
    .patch_beats(patch_beats),
    .index_pitch(index_pitch),
    .geometry_pitch(geometry_pitch),
    .attribute_pitch(attribute_pitch),
    .last_stripe(last_stripe),
    .last_row(last_row),
    .rows_empty(rows_empty),
    .fill_row_credit(fill_row_credit),
    .status_idle(status_idle),
    .merger_idle(merger_idle),
    .end_request(end_request),
    .end_sent(end_sent),
    .issue(issue),
    .issue_lane(issue_lane),
    .issue_kind(issue_kind),
    .issue_stripe(issue_stripe),
    .issue_row(issue_row),
    .beat(beat),
    .ar_valid(ar_valid),
    .ar_address(ar_address),
    .ar_ready(axi_arready)
  );

  pru_read_tracker #(
    .LANE_BITS(LANE_BITS)
  ) u_read_tracker (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .frame_start(frame_start),
    .issue(issue),
    .issue_lane(issue_lane),
    .issue_kind(issue_kind),
    .issue_stripe(issue_stripe),
    .issue_row(issue_row),
    .read_valid(axi_rvalid),
    .read_ready(read_ready),
    .fill_geometry_credit(fill_geometry_credit),
    .fill_attribute_credit(fill_attribute_credit),
    .accept(accept),
    .beat(beat),
    .beat_lane(beat_lane),
    .beat_kind(beat_kind),
    .beat_number(beat_number),
    .beat_stripe(beat_stripe),
    .beat_row(beat_row)
  );

  // distribute the read data
  pru_distributor #(
    .LANE_BITS(LANE_BITS)
  ) u_distributor (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .accept(accept),
    .read_data(axi_rdata),
    .beat(beat),
    .beat_lane(beat_lane),
    .beat_kind(beat_kind),
    .beat_number(beat_number),
    .beat_stripe(beat_stripe),
    .beat_row(beat_row),
    .fill_valid(fill_valid),
    .fill_kind(fill_kind),
    .fill_beat(fill_beat),
    .fill_stripe(fill_stripe),
    .fill_row(fill_row),
    .fill_data(fill_data)
  );

  // Register the settings once more in each lane column, between its two
  // lanes, because the configuration registers sit at the spine's west end.
  // Lane i stands in column i % COLUMNS, north of the spine for i < COLUMNS.
  for (genvar column = 0; column < COLUMNS; column++) begin : gen_column
    pru_config_stage u_cfg_stage (
      .clk(core_clk),
      .cfg_coef_in(cfg_coef),
      .cfg_offset_in(cfg_offset),
      .cfg_coef(column_coef[column]),
      .cfg_offset(column_offset[column])
    );
  end

  // place the lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    pru_lane u_lane (
      .core_clk(core_clk),
      .core_rst_n(core_reset_n),
      .scan_en(scan_en),
      .scan_in(scan_in[LANE_CHAINS*lane +: LANE_CHAINS]),
      .scan_out(scan_out[LANE_CHAINS*lane +: LANE_CHAINS]),
      .fill_valid(fill_valid[lane]),
      .fill_kind(fill_kind),
      .fill_beat(fill_beat),
      .fill_stripe(fill_stripe),
      .fill_row(fill_row),
      .fill_data(fill_data),
      .fill_geometry_credit(fill_geometry_credit[lane]),
      .fill_attribute_credit(fill_attribute_credit[lane]),
      .fill_row_credit(fill_row_credit[lane]),
      .cfg_coef(column_coef[lane % COLUMNS]),
      .cfg_offset(column_offset[lane % COLUMNS]),
      .point_valid(point_valid[lane]),
      .point_data(point_data[lane]),
      .point_credit(point_credit[lane]),
      .status_idle(status_idle[lane])
    );
  end

  // merge the points
  pru_merger u_merger (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .point_valid(point_valid),
    .point_data(point_data),
    .point_credit(point_credit),
    .pt_valid(merger_valid),
    .pt_data(pt_data),
    .pt_count(pt_count),
    .pt_last(pt_last),
    .pt_ready(pt_ready),
    .end_request(end_request),
    .end_sent(end_sent),
    .idle(merger_idle)
  );

  // pass the neighbor's bus
  pru_pass_stage u_pass_stage1 (
    .clk(bus_clk),
    .reset_n(bus_reset_n),
    .scan_en(scan_en),
    .word_in(pass_in),
    .word_out(pass_middle)
  );

  pru_pass_stage u_pass_stage2 (
    .clk(bus_clk),
    .reset_n(bus_reset_n),
    .scan_en(scan_en),
    .word_in(pass_middle),
    .word_out(pass_last)
  );

  // request single 64-byte beats
  assign axi_araddr = {ar_address, 6'd0};
  assign axi_arlen = 8'd0;
  assign axi_arsize = 3'd6;
  assign axi_arburst = 2'd1;
  assign axi_arid = 4'd0;

  // Hold every port handshake low from the moment its reset pin falls. Each
  // port group of the core has its own gate, so that the gate can be placed
  // beside its pins.
  pru_port_gate #(
    .WIDTH(2)
  ) u_core_axi_reset (
    .clk(core_clk),
    .reset_pin_n(core_rst_n),
    .handshake_in({ar_valid, read_ready}),
    .handshake_out({axi_arvalid, axi_rready})
  );

  pru_port_gate #(
    .WIDTH(1)
  ) u_core_point_reset (
    .clk(core_clk),
    .reset_pin_n(core_rst_n),
    .handshake_in(merger_valid),
    .handshake_out(pt_valid)
  );

  pru_port_gate #(
    .WIDTH(1)
  ) u_bus_port_reset (
    .clk(bus_clk),
    .reset_pin_n(bus_rst_n),
    .handshake_in(pass_last[PASS_WIDTH-1]),
    .handshake_out(pass_out[PASS_WIDTH-1])
  );

  assign pass_out[PASS_WIDTH-2:0] = pass_last[PASS_WIDTH-2:0];

  // The idle ring word is all zeros.
  pru_port_gate #(
    .WIDTH(RING_WIDTH)
  ) u_ring_port_reset (
    .clk(ring_clk),
    .reset_pin_n(ring_rst_n),
    .handshake_in(ring_word),
    .handshake_out(ring_out)
  );

endmodule
