// Lane attribute and patch fill

module pru_lane_attribute_fill
  import pru_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  // beats from the distributor
  input  logic         fill_valid,
  input  logic [1:0]   fill_kind,
  input  logic [5:0]   fill_beat,
  input  logic [511:0] fill_data,
  output logic         fill_credit,

  // attribute line-buffer and patch-table writes
  input  logic         patch_busy,
  output logic         attribute_write,
  output logic         patch_write,
  output logic         write_select,
  output logic [7:0]   write_address,
  output logic [63:0]  write_data,

  // half handover
  output logic [1:0]   attribute_done,
  input  logic         release_valid,
  input  logic         release_half,
  output logic         idle
);

  localparam int POINTER_WIDTH = $clog2(ATTRIBUTE_BUFFERS);

  logic [POINTER_WIDTH-1:0]                 write_pointer;
  logic [POINTER_WIDTH-1:0]                 read_pointer;
  logic [ATTRIBUTE_BUFFERS-1:0]             full;
  logic [ATTRIBUTE_BUFFERS-1:0]             capture;
  logic [ATTRIBUTE_BUFFERS-1:0]             buffer_clock;
  logic [ATTRIBUTE_BUFFERS-1:0][511:0]      buffer_data;
  logic [ATTRIBUTE_BUFFERS-1:0]             buffer_patch;
  logic [ATTRIBUTE_BUFFERS-1:0][5:0]        buffer_beat;

  logic                                     attribute_kind;
  logic                                     head_valid;
  logic [511:0]                             head_data;
  logic                                     head_patch;
  logic [5:0]                               head_beat;
  logic                                     step;
  logic                                     pop;
  logic [2:0]                               slice;
  logic [4:0]                               beat_count;
  logic                                     fill_half;

  // capture a beat into the next buffer
  assign attribute_kind = fill_kind == KIND_PATCH || fill_kind == KIND_ATTRIBUTE;

  for (genvar b = 0; b < ATTRIBUTE_BUFFERS; b++) begin : gen_buffer
    logic [511:0] data;
    logic         patch;
    logic [5:0]   beat;

    assign capture[b] = fill_valid && attribute_kind && write_pointer == POINTER_WIDTH'(b);

    pru_clock_gate u_buffer_gate (
      .clk(clk),
      .enable(capture[b]),
      .scan_en(scan_en),
      .gated_clk(buffer_clock[b])
    );

    always_ff @(posedge buffer_clock[b]) begin
      patch <= fill_kind == KIND_PATCH;
      beat <= fill_beat;
    end

    // Gate each 64-bit slice of the beat on its own. A gate that drives the
    // whole beat sits so early in the clock tree that its enable, which comes
    // from the lane's fill port, misses the gate's setup.
    for (genvar s = 0; s < 8; s++) begin : gen_slice
      logic slice_clock;

      pru_clock_gate u_slice_gate (
        .clk(clk),
        .enable(capture[b]),
        .scan_en(scan_en),
        .gated_clk(slice_clock)
      );

      always_ff @(posedge slice_clock) begin
        data[64*s +: 64] <= fill_data[64*s +: 64];
      end
    end

    assign buffer_data[b] = data;
    assign buffer_patch[b] = patch;
    assign buffer_beat[b] = beat;
  end

  // select the oldest beat
  assign head_valid = full[read_pointer];
  assign head_data = buffer_data[read_pointer];
  assign head_patch = buffer_patch[read_pointer];
  assign head_beat = buffer_beat[read_pointer];

  // Patch writes wait while the index lookup owns the patch address.
  assign step = head_valid && !(head_patch && patch_busy);
  assign pop = step && slice == 3'd7;

  // track buffers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      full <= '0;
      fill_credit <= 1'b0;
    end else begin
      if (|capture) begin
        write_pointer <= write_pointer == POINTER_WIDTH'(ATTRIBUTE_BUFFERS - 1) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer == POINTER_WIDTH'(ATTRIBUTE_BUFFERS - 1) ? '0 : read_pointer + 1'b1;
      end
      full <= (full | capture) & ~(ATTRIBUTE_BUFFERS'(pop) << read_pointer);
      fill_credit <= pop;
    end
  end

  // track the row being filled
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slice <= '0;
      beat_count <= '0;
      fill_half <= 1'b0;
      attribute_done <= '0;
    end else begin
      if (step) begin
        slice <= slice + 1'b1;
      end
      if (pop && !head_patch) begin
        beat_count <= beat_count + 1'b1;
      end
      if (pop && !head_patch && beat_count == 5'(ATTRIBUTE_BEATS - 1)) begin
        fill_half <= !fill_half;
      end
      for (int h = 0; h < 2; h++) begin
        if (pop && !head_patch && beat_count == 5'(ATTRIBUTE_BEATS - 1) && fill_half == h[0]) begin
          attribute_done[h] <= 1'b1;
        end else if (release_valid && release_half == h[0]) begin
          attribute_done[h] <= 1'b0;
        end
      end
    end
  end

  // write one entry per cycle
  assign attribute_write = step && !head_patch;
  assign patch_write = step && head_patch;
  assign write_select = head_patch ? head_beat[5] : fill_half;
  assign write_address = {head_beat[4:0], slice};
  assign write_data = head_data[64*slice +: 64];

  assign idle = !(|full) && beat_count == 5'd0 && !(|attribute_done);

  // Judge only once the lane has been through a reset. A 2-state flop
  // starts at 0 in simulation from any start state, and synthesis drops it
  // with the assertions.
  bit checking;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      checking <= 1'b1;
    end
  end

  // check the credit and the half
  always_ff @(posedge clk) begin
    if (checking && reset_n) begin
      assert (!(|(capture & full)))
        else $error("attribute beat buffer overrun");
      assert (!(attribute_write && attribute_done[fill_half]))
        else $error("fill into a half that is not free");
    end
  end

endmodule
