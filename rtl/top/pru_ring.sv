// Register ring interface

module pru_ring
  import pru_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,
  input  logic [RING_WIDTH-1:0] ring_in,
  output logic [RING_WIDTH-1:0] ring_out,

  output logic                  apply_request,
  output logic                  apply_start,
  input  logic                  apply_ack,
  input  logic [7:0]            frame_count_gray,
  input  logic                  busy,

  output logic [3:0]            frame_stripes,
  output logic [11:0]           frame_rows,
  output logic [9:0]            patch_count,
  output logic [33:0]           index_base,
  output logic [33:0]           patch_base,
  output logic [33:0]           geometry_base,
  output logic [33:0]           attribute_base,
  output logic [19:0]           index_pitch,
  output logic [19:0]           geometry_pitch,
  output logic [19:0]           attribute_pitch,
  output logic [125:0]          coef,
  output logic [29:0]           offset
);

  localparam logic [6:0] ADDRESS_CTRL = 7'h00;
  localparam logic [6:0] ADDRESS_STATUS = 7'h01;
  localparam int CONFIG_FIRST = 'h02;
  localparam int CONFIG_LAST = 'h1b;

  // register widths by address
  function automatic int register_width(int address);
    case (address)
      'h02: return 4;
      'h03: return 12;
      'h04: return 10;
      'h06, 'h08, 'h0a, 'h0c: return 14;
      'h05, 'h07, 'h09, 'h0b, 'h0d, 'h0e, 'h0f: return 20;
      'h19, 'h1a, 'h1b: return 10;
      default: return 14;
    endcase
  endfunction

  logic        word_valid;
  logic        word_write;
  logic        word_done;
  logic [3:0]  word_hop;
  logic [6:0]  word_address;
  logic [19:0] word_data;
  logic        for_unit;
  logic        unit_write;
  logic        apply_write;
  logic        config_write;
  logic        config_address;
  logic        pending_q;
  logic        ack_seen;
  logic        busy_seen;
  logic [7:0]  count_gray_seen;
  logic [7:0]  count_seen;
  logic [19:0] register_value [CONFIG_FIRST:CONFIG_LAST];
  logic [19:0] read_value;
  logic [RING_WIDTH-1:0] ring_next;

  // split the ring word
  assign word_valid = ring_in[33];
  assign word_write = ring_in[32];
  assign word_done = ring_in[31];
  assign word_hop = ring_in[30:27];
  assign word_address = ring_in[26:20];
  assign word_data = ring_in[19:0];

  assign for_unit = word_valid && !word_done && word_hop == 4'd0;
  assign unit_write = for_unit && word_write;
  assign config_address = word_address >= 7'(CONFIG_FIRST) && word_address <= 7'(CONFIG_LAST);

  // Configuration writes are dropped while an apply is pending, so the core
  // reads stable data whenever it loads its shadow copy.
  assign apply_write = unit_write && word_address == ADDRESS_CTRL && word_data[0] && !pending_q;
  assign config_write = unit_write && config_address && !pending_q;

  // hold the configuration registers
  for (genvar address = CONFIG_FIRST; address <= CONFIG_LAST; address++) begin : gen_register
    localparam int WIDTH = register_width(address);

    logic [WIDTH-1:0] value;

    pru_gated_register #(
      .WIDTH(WIDTH)
    ) u_value (
      .clk(clk),
      .scan_en(scan_en),
      .enable(!reset_n || (config_write && word_address == 7'(address))),
      .data_in(reset_n ? word_data[WIDTH-1:0] : '0),
      .data_out(value)
    );

    assign register_value[address] = 20'(value);
  end

  // request an apply
  // The ring side's copies of core state are not cleared by a ring reset,
  // because the ring clock runs through it and a read at the first edge after
  // it must see the core as it is.
  pru_free_sync u_ack_sync (
    .clk(clk),
    .data_in(apply_ack),
    .data_out(ack_seen)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      apply_request <= 1'b0;
      apply_start <= 1'b0;
      pending_q <= 1'b0;
    end else if (apply_write) begin
      apply_request <= 1'b1;
      apply_start <= word_data[1];
      pending_q <= 1'b1;
    end else begin
      if (apply_request && ack_seen) begin
        apply_request <= 1'b0;
      end
      if (pending_q && !apply_request && !ack_seen) begin
        pending_q <= 1'b0;
      end
    end
  end

  // synchronize the status snapshot
  pru_free_sync #(
    .WIDTH(9)
  ) u_status_sync (
    .clk(clk),
    .data_in({busy, frame_count_gray}),
    .data_out({busy_seen, count_gray_seen})
  );

  always_comb begin
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      count_seen[bit_index] = ^(count_gray_seen >> bit_index);
    end
  end

  // select the read data
  always_comb begin
    if (word_address == ADDRESS_CTRL) begin
      read_value = {18'd0, apply_start, pending_q};
    end else if (word_address == ADDRESS_STATUS) begin
      read_value = {11'd0, busy_seen, count_seen};
    end else if (config_address) begin
      read_value = register_value[word_address];
    end else begin
      read_value = '0;
    end
  end

  // answer or forward the word
  always_comb begin
    ring_next = ring_in;
    if (for_unit) begin
      ring_next[31] = 1'b1;
      if (!word_write) begin
        ring_next[19:0] = read_value;
      end
    end else if (word_valid && !word_done) begin
      ring_next[30:27] = word_hop - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ring_out <= '0;
    end else begin
      ring_out <= ring_next;
    end
  end

  // assemble the configuration fields
  assign frame_stripes = register_value['h02][3:0];
  assign frame_rows = register_value['h03][11:0];
  assign patch_count = register_value['h04][9:0];
  assign index_base = {register_value['h06][13:0], register_value['h05]};
  assign patch_base = {register_value['h08][13:0], register_value['h07]};
  assign geometry_base = {register_value['h0a][13:0], register_value['h09]};
  assign attribute_base = {register_value['h0c][13:0], register_value['h0b]};
  assign index_pitch = register_value['h0d];
  assign geometry_pitch = register_value['h0e];
  assign attribute_pitch = register_value['h0f];

  for (genvar index = 0; index < 9; index++) begin : gen_coef
    assign coef[14*index +: 14] = register_value['h10 + index][13:0];
  end

  for (genvar index = 0; index < 3; index++) begin : gen_offset
    assign offset[10*index +: 10] = register_value['h19 + index][9:0];
  end

endmodule
