// Lane geometry fill

module pru_lane_geometry_fill
  import pru_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,

  // beats from the distributor, of which bits 31:26 of each slot are unused
  input  logic                  fill_valid,
  input  logic [1:0]            fill_kind,
  input  logic [3:0]            fill_beat,
  input  logic [2:0]            fill_stripe,
  input  logic [10:0]           fill_row,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [511:0]          fill_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  fill_credit,

  // geometry line-buffer writes
  output logic                  write_enable,
  output logic                  write_half,
  output logic [7:0]            write_address,
  output logic [19:0]           write_data,

  // row headers and pixel flags of both halves
  output logic [1:0][15:0][8:0] header_index,
  output logic [1:0][2:0]       header_stripe,
  output logic [1:0][10:0]      header_row,
  output logic [1:0][255:0]     occupied_flags,
  output logic [1:0][255:0]     far_flags,

  // half handover
  output logic [1:0]            geometry_done,
  input  logic                  release_valid,
  input  logic                  release_half,
  output logic                  idle
);

  localparam int POINTER_WIDTH = $clog2(GEOMETRY_BUFFERS);

  // Each 32-bit slot keeps bits 25:0 only. Geometry uses bits 20:0 and the two
  // index entries of a slot use bits 9:0 and 25:16, so bits 31:26 are never read.
  localparam int SLOT_BITS = 26;

  logic [POINTER_WIDTH-1:0]                   write_pointer;
  logic [POINTER_WIDTH-1:0]                   read_pointer;
  logic [GEOMETRY_BUFFERS-1:0]                full;
  logic [GEOMETRY_BUFFERS-1:0]                capture;
  logic [GEOMETRY_BUFFERS-1:0]                buffer_clock;
  logic [16*SLOT_BITS-1:0]                    fill_slots;
  logic [GEOMETRY_BUFFERS-1:0][16*SLOT_BITS-1:0] buffer_data;
  logic [GEOMETRY_BUFFERS-1:0]                buffer_index;
  logic [GEOMETRY_BUFFERS-1:0][3:0]           buffer_beat;
  logic [GEOMETRY_BUFFERS-1:0][2:0]           buffer_stripe;
  logic [GEOMETRY_BUFFERS-1:0][10:0]          buffer_row;

  logic                                       geometry_kind;
  logic                                       head_valid;
  logic [16*SLOT_BITS-1:0]                    head_data;
  logic                                       head_index;
  logic [3:0]                                 head_beat;
  logic [2:0]                                 head_stripe;
  logic [10:0]                                head_row;
  logic                                       index_step;
  logic                                       pixel_step;
  logic                                       pop;
  logic [3:0]                                 slice;
  logic [3:0]                                 beat_count;
  logic                                       fill_half;
  logic                                       index_seen;

  logic [15:0][9:0]                           entry_next;
  logic [15:0][8:0]                           index_next;
  logic [15:0]                                occupied_entry_next;
  logic [15:0]                                fill_header_occupied;
  logic [1:0][15:0]                           header_occupied;
  logic [1:0]                                 header_capture;
  logic [1:0]                                 header_clock;
  logic                                       block_occupied;
  logic [15:0]                                occupied_next;
  logic [15:0]                                far_next;
  logic                                       flag_write;
  logic [1:0][15:0]                           flag_capture;
  logic [1:0][15:0]                           flag_clock;

  // drop the unused slot bits
  for (genvar k = 0; k < 16; k++) begin : gen_slot
    assign fill_slots[k*SLOT_BITS +: SLOT_BITS] = fill_data[32*k +: SLOT_BITS];
  end

  // capture a beat into the next buffer
  assign geometry_kind = fill_kind == KIND_INDEX || fill_kind == KIND_GEOMETRY;

  for (genvar b = 0; b < GEOMETRY_BUFFERS; b++) begin : gen_buffer
    logic [16*SLOT_BITS-1:0] data;
    logic                    index;
    logic [3:0]              beat;
    logic [2:0]              stripe;
    logic [10:0]             row;

    assign capture[b] = fill_valid && geometry_kind && write_pointer == POINTER_WIDTH'(b);

    pru_clock_gate u_buffer_gate (
      .clk(clk),
      .enable(capture[b]),
      .scan_en(scan_en),
      .gated_clk(buffer_clock[b])
    );

    always_ff @(posedge buffer_clock[b]) begin
      index <= fill_kind == KIND_INDEX;
      beat <= fill_beat;
      stripe <= fill_stripe;
      row <= fill_row;
    end

    // Gate each four slots on their own. A gate that drives the whole beat
    // sits so early in the clock tree that its enable, which comes from the
    // lane's fill port, misses the gate's setup.
    for (genvar s = 0; s < 4; s++) begin : gen_slice
      logic slice_clock;

      pru_clock_gate u_slice_gate (
        .clk(clk),
        .enable(capture[b]),
        .scan_en(scan_en),
        .gated_clk(slice_clock)
      );

      always_ff @(posedge slice_clock) begin
        data[4*SLOT_BITS*s +: 4*SLOT_BITS] <= fill_slots[4*SLOT_BITS*s +: 4*SLOT_BITS];
      end
    end

    assign buffer_data[b] = data;
    assign buffer_index[b] = index;
    assign buffer_beat[b] = beat;
    assign buffer_stripe[b] = stripe;
    assign buffer_row[b] = row;
  end

  // select the oldest beat
  assign head_valid = full[read_pointer];
  assign head_data = buffer_data[read_pointer];
  assign head_index = buffer_index[read_pointer];
  assign head_beat = buffer_beat[read_pointer];
  assign head_stripe = buffer_stripe[read_pointer];
  assign head_row = buffer_row[read_pointer];

  // An index beat takes one cycle, a geometry beat one cycle per pixel.
  assign index_step = head_valid && head_index;
  assign pixel_step = head_valid && !head_index;
  assign pop = index_step || (pixel_step && slice == 4'd15);

  // track buffers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      full <= '0;
      fill_credit <= 1'b0;
    end else begin
      if (|capture) begin
        write_pointer <= write_pointer == POINTER_WIDTH'(GEOMETRY_BUFFERS - 1) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer == POINTER_WIDTH'(GEOMETRY_BUFFERS - 1) ? '0 : read_pointer + 1'b1;
      end
      full <= (full | capture) & ~(GEOMETRY_BUFFERS'(pop) << read_pointer);
      fill_credit <= pop;
    end
  end

  // track the row being filled
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slice <= '0;
      beat_count <= '0;
      fill_half <= 1'b0;
      index_seen <= 1'b0;
      geometry_done <= '0;
    end else begin
      if (pixel_step) begin
        slice <= slice + 1'b1;
      end
      if (index_step) begin
        index_seen <= 1'b1;
      end
      if (pixel_step && pop) begin
        beat_count <= beat_count + 1'b1;
      end
      if (pixel_step && pop && beat_count == 4'(GEOMETRY_BEATS - 1)) begin
        fill_half <= !fill_half;
        index_seen <= 1'b0;
      end
      for (int h = 0; h < 2; h++) begin
        if (pixel_step && pop && beat_count == 4'(GEOMETRY_BEATS - 1) && fill_half == h[0]) begin
          geometry_done[h] <= 1'b1;
        end else if (release_valid && release_half == h[0]) begin
          geometry_done[h] <= 1'b0;
        end
      end
    end
  end

  // pick the stripe's half of the index beat
  for (genvar i = 0; i < 16; i++) begin : gen_entry
    localparam int LOW = SLOT_BITS * (i / 2) + 16 * (i % 2);
    localparam int HIGH = SLOT_BITS * (8 + i / 2) + 16 * (i % 2);

    assign entry_next[i] = head_stripe[0] ? head_data[HIGH +: 10] : head_data[LOW +: 10];
    assign index_next[i] = entry_next[i][8:0];
    assign occupied_entry_next[i] = entry_next[i][9];
  end

  // write the row header
  for (genvar h = 0; h < 2; h++) begin : gen_header
    logic [15:0][8:0] index;
    logic [15:0]      occupied;
    logic [2:0]       stripe;
    logic [10:0]      row;

    assign header_capture[h] = index_step && fill_half == h[0];

    pru_clock_gate u_header_gate (
      .clk(clk),
      .enable(header_capture[h]),
      .scan_en(scan_en),
      .gated_clk(header_clock[h])
    );

    always_ff @(posedge header_clock[h]) begin
      index <= index_next;
      occupied <= occupied_entry_next;
      stripe <= head_stripe;
      row <= head_row;
    end

    assign header_index[h] = index;
    assign header_occupied[h] = occupied;
    assign header_stripe[h] = stripe;
    assign header_row[h] = row;
  end

  // compute the flags of one block of pixels
  assign fill_header_occupied = header_occupied[fill_half];
  assign block_occupied = fill_header_occupied[head_beat];

  for (genvar k = 0; k < 16; k++) begin : gen_pixel
    assign occupied_next[k] = head_data[k*SLOT_BITS] && block_occupied;
    assign far_next[k] = head_data[k*SLOT_BITS+1 +: 10] != head_data[k*SLOT_BITS+11 +: 10];
  end

  // write the flags on a beat's first pixel
  assign flag_write = pixel_step && slice == 4'd0;

  for (genvar h = 0; h < 2; h++) begin : gen_half
    for (genvar g = 0; g < 16; g++) begin : gen_group
      logic [15:0] occupied;
      logic [15:0] far;

      assign flag_capture[h][g] = flag_write && fill_half == h[0] && head_beat == 4'(g);

      pru_clock_gate u_flag_gate (
        .clk(clk),
        .enable(flag_capture[h][g]),
        .scan_en(scan_en),
        .gated_clk(flag_clock[h][g])
      );

      always_ff @(posedge flag_clock[h][g]) begin
        occupied <= occupied_next;
        far <= far_next;
      end

      assign occupied_flags[h][16*g +: 16] = occupied;
      assign far_flags[h][16*g +: 16] = far;
    end
  end

  // write one pixel per cycle
  assign write_enable = pixel_step;
  assign write_half = fill_half;
  assign write_address = {head_beat, slice};
  assign write_data = head_data[slice*SLOT_BITS+1 +: 20];

  assign idle = !(|full) && !index_seen && beat_count == 4'd0 && !(|geometry_done);

  // Judge only once the lane has been through a reset. A 2-state flop
  // starts at 0 in simulation from any start state, and synthesis drops it
  // with the assertions.
  bit checking;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      checking <= 1'b1;
    end
  end

  // check the credit and row order
  always_ff @(posedge clk) begin
    if (checking && reset_n) begin
      assert (!(|(capture & full)))
        else $error("geometry beat buffer overrun");
      assert (!(index_step && index_seen))
        else $error("second index beat for one row");
      assert (!(pixel_step && !index_seen))
        else $error("geometry beat before its index beat");
      assert (!((index_step || pixel_step) && geometry_done[fill_half]))
        else $error("fill into a half that is not free");
    end
  end

endmodule
