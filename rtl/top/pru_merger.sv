// Point merger

module pru_merger
  import pru_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,

  input  logic [LANES-1:0]       point_valid,
  input  logic [LANES-1:0][63:0] point_data,
  output logic [LANES-1:0]       point_credit,

  output logic                   pt_valid,
  output logic [511:0]           pt_data,
  output logic [3:0]             pt_count,
  output logic                   pt_last,
  input  logic                   pt_ready,

  input  logic                   end_request,
  output logic                   end_sent,
  output logic                   idle
);

  localparam int SLOTS = 8;
  localparam int WORD_WIDTH = 1 + 4 + 64 * SLOTS;
  // one state copy for each 64-bit slot of the port, and one for the control
  localparam int GROUPS = SLOTS + 1;
  localparam int CONTROL = SLOTS;

  logic [LANES-1:0]      head_valid;
  logic [LANES-1:0]      head_direct;
  logic [63:0]           head_data [LANES];
  logic [LANES-1:0]      queue_idle;
  logic [3:0]            position [LANES];
  logic [64*SLOTS-1:0]   packed_data;
  logic [3:0]            packed_count;
  logic                  packed_any;

  logic                  take;
  logic                  pack_load;
  logic                  pack_valid_q;
  logic [WORD_WIDTH-1:0] pack_word;
  logic                  end_pending_q;

  logic [WORD_WIDTH-1:0] entry_word [2];
  logic [1:0]            entry_valid_q [GROUPS];
  logic                  head_index_q [GROUPS];
  logic                  presented_q [GROUPS];
  logic                  popped [GROUPS];
  logic                  current [GROUPS];
  logic [1:0]            live [GROUPS];
  logic                  room;
  logic                  write_index;
  logic                  move;

  logic                  ready_q;

  // queue each lane's points
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_queue
    pru_merge_queue u_queue (
      .clk(clk),
      .reset_n(reset_n),
      .scan_en(scan_en),
      .point_valid(point_valid[lane]),
      .point_data(point_data[lane]),
      .take(take),
      .head_valid(head_valid[lane]),
      .head_data(head_data[lane]),
      .head_direct(head_direct[lane]),
      .credit(point_credit[lane]),
      .idle(queue_idle[lane])
    );
  end

  // Pack every queue head into the low slots, in lane order.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      position[lane] = '0;
      for (int lower = 0; lower < lane; lower++) begin
        position[lane] = position[lane] + 4'(head_valid[lower]);
      end
    end
    packed_data = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot = 0; slot <= lane; slot++) begin
        if (head_valid[lane] && position[lane] == 4'(slot)) begin
          packed_data[64*slot +: 64] = packed_data[64*slot +: 64] | head_data[lane];
        end
      end
    end
    packed_count = position[LANES-1] + 4'(head_valid[LANES-1]);
  end

  assign packed_any = head_valid != '0;

  // load the pack register
  assign take = !pack_valid_q || room;
  assign pack_load = take && (packed_any || end_pending_q);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pack_valid_q <= 1'b0;
      end_pending_q <= 1'b0;
    end else begin
      if (take) begin
        pack_valid_q <= packed_any || end_pending_q;
      end
      if (end_request) begin
        end_pending_q <= 1'b1;
      end else if (pack_load) begin
        end_pending_q <= 1'b0;
      end
    end
  end

  // The end-of-frame word is loaded only once every queue is empty, so its
  // count and data are zero.
  pru_gated_register #(
    .WIDTH(WORD_WIDTH)
  ) u_pack (
    .clk(clk),
    .scan_en(scan_en),
    .enable(pack_load),
    .data_in({end_pending_q, packed_count, packed_data}),
    .data_out(pack_word)
  );

  // Output buffer of two words. pt_ready is only registered, so the word
  // taken in the last cycle is known now and the port is switched to the
  // next entry by a mux behind the registers. Each 64-bit slot keeps its own
  // copy of the buffer state, so that no select drives more than one slot.
  always_ff @(posedge clk) begin
    ready_q <= pt_ready;
  end

  for (genvar group = 0; group < GROUPS; group++) begin : gen_group
    assign popped[group] = presented_q[group] && ready_q;
    assign current[group] = head_index_q[group] ^ popped[group];
    assign live[group][0] = entry_valid_q[group][0] && !(popped[group] && !head_index_q[group]);
    assign live[group][1] = entry_valid_q[group][1] && !(popped[group] && head_index_q[group]);

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        entry_valid_q[group] <= '0;
        head_index_q[group] <= 1'b0;
        presented_q[group] <= 1'b0;
      end else begin
        entry_valid_q[group][0] <= live[group][0] || (move && !write_index);
        entry_valid_q[group][1] <= live[group][1] || (move && write_index);
        head_index_q[group] <= current[group];
        presented_q[group] <= live[group][current[group]];
      end
    end
  end

  assign room = !(live[CONTROL][0] && live[CONTROL][1]);
  assign write_index = live[CONTROL][current[CONTROL]] ? !current[CONTROL] : current[CONTROL];
  assign move = pack_valid_q && room;

  for (genvar entry = 0; entry < 2; entry++) begin : gen_entry
    pru_gated_register #(
      .WIDTH(WORD_WIDTH)
    ) u_word (
      .clk(clk),
      .scan_en(scan_en),
      .enable(move && write_index == 1'(entry)),
      .data_in(pack_word),
      .data_out(entry_word[entry])
    );
  end

  // drive the port
  for (genvar slot = 0; slot < SLOTS; slot++) begin : gen_slot
    assign pt_data[64*slot +: 64] = entry_word[current[slot]][64*slot +: 64];
  end

  // Hold pt_last and pt_count at zero between words, so that they are never
  // unknown after reset.
  assign pt_valid = live[CONTROL][current[CONTROL]];
  assign {pt_last, pt_count} = {5{pt_valid}} & entry_word[current[CONTROL]][WORD_WIDTH-1 -: 5];

  assign end_sent = popped[CONTROL] && entry_word[head_index_q[CONTROL]][WORD_WIDTH-1];
  assign idle = queue_idle == '1 && !pack_valid_q && live[CONTROL] == '0 && !end_pending_q;

  // Check the near-point latency. A point in the lane output register at
  // cycle 6 is in its input register at cycle 7. With its queue empty it is
  // packed at cycle 8, and with no output stall it is at the port at cycle 9.
  logic [LANES-1:0]      check_pack_q;
  logic [63:0]           check_point_q [LANES];
  logic [3:0]            check_slot_q [LANES];
  logic                  check_output_q;
  logic [WORD_WIDTH-1:0] check_word_q;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      check_pack_q[lane] <= reset_n && take && head_valid[lane] && head_direct[lane] && !head_data[lane][63];
      check_point_q[lane] <= head_data[lane];
      check_slot_q[lane] <= position[lane];
      if (reset_n && check_pack_q[lane]) begin
        assert (pack_valid_q && pack_word[64*check_slot_q[lane] +: 64] == check_point_q[lane])
          else $error("near point of lane %0d not packed one cycle after its input register", lane);
      end
    end
    if (reset_n) begin
      assert (!ready_q || take)
        else $error("pack register held without an output stall");
    end
    check_output_q <= reset_n && move && (!pt_valid || pt_ready);
    check_word_q <= pack_word;
    if (reset_n && check_output_q) begin
      assert (pt_valid && {pt_last, pt_count, pt_data} == check_word_q)
        else $error("packed word not at the port one cycle after the pack register");
    end
  end

  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(end_pending_q && packed_any))
        else $error("end-of-frame word requested with points left");
      for (int group = 0; group < SLOTS; group++) begin
        assert (entry_valid_q[group] == entry_valid_q[CONTROL]
                && head_index_q[group] == head_index_q[CONTROL]
                && presented_q[group] == presented_q[CONTROL])
          else $error("output buffer state copies differ");
      end
    end
  end

endmodule
