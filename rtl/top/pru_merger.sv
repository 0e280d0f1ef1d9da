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

  // Every lane fills at most one slot a cycle, so the slots above LANES
  // stay zero.
  localparam int SLOTS = LANES;
  localparam int INFO_WIDTH = 5;
  localparam int WORD_WIDTH = INFO_WIDTH + 64 * SLOTS;

  logic [LANES-1:0]        head_valid;
  logic [LANES-1:0]        head_direct;
  logic [63:0]             head_data [LANES];
  logic [LANES-1:0]        queue_idle;
  logic [3:0]              position [LANES];
  logic [64*SLOTS-1:0]     packed_data;
  logic [3:0]              packed_count;
  logic                    packed_any;

  logic                    take;
  logic                    pack_load;
  logic                    pack_valid_q;
  logic [WORD_WIDTH-1:0]   pack_word;
  logic                    end_pending_q;

  logic                    ready_q;
  logic [1:0]              stored_q;
  logic                    presented_q;
  logic                    pop;
  logic [1:0]              left;
  logic [1:0]              stored_next;
  logic                    held_valid_q;
  logic                    taken_valid_q;
  logic                    held_valid_next;
  logic                    taken_valid_next;
  logic [INFO_WIDTH-1:0]   held_info_q;
  logic [INFO_WIDTH-1:0]   taken_info_q;
  logic [INFO_WIDTH-1:0]   held_info_next;
  logic [INFO_WIDTH-1:0]   taken_info_next;
  logic                    shown_last_q;
  logic                    room;
  logic                    move;
  logic [2:0]              slot_state [SLOTS];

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

  // Hold two words behind the port. pt_ready is only registered, so each
  // slot keeps the word to show if the last one stays and the word to show
  // if it leaves, and a registered copy of pt_ready beside the port muxes
  // picks between them. The buffer state is kept here for the control and
  // again in every slot.
  always_ff @(posedge clk) begin
    ready_q <= pt_ready;
  end

  assign pop = presented_q && ready_q;
  assign left = stored_q - 2'(pop);
  assign room = left != 2'd2;
  assign move = pack_valid_q && room;
  assign stored_next = left + 2'(move);
  assign held_valid_next = stored_next != '0;
  assign taken_valid_next = stored_next == 2'd2 || (stored_next == 2'd1 && left == '0);

  // Hold pt_last and pt_count at zero between words, so that they are never
  // unknown after reset.
  always_comb begin
    held_info_next = held_info_q;
    if (left == '0) begin
      held_info_next = pack_word[WORD_WIDTH-1 -: INFO_WIDTH];
    end else if (pop) begin
      held_info_next = taken_info_q;
    end
    taken_info_next = move ? pack_word[WORD_WIDTH-1 -: INFO_WIDTH] : taken_info_q;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stored_q <= '0;
      presented_q <= 1'b0;
      held_valid_q <= 1'b0;
      taken_valid_q <= 1'b0;
      held_info_q <= '0;
      taken_info_q <= '0;
      shown_last_q <= 1'b0;
    end else begin
      stored_q <= stored_next;
      presented_q <= left != '0;
      held_valid_q <= held_valid_next;
      taken_valid_q <= taken_valid_next;
      held_info_q <= held_valid_next ? held_info_next : '0;
      taken_info_q <= taken_valid_next ? taken_info_next : '0;
      shown_last_q <= pt_last;
    end
  end

  pru_output_select #(
    .WIDTH(1 + INFO_WIDTH)
  ) u_info_select (
    .clk(clk),
    .pt_ready(pt_ready),
    .held_word({held_valid_q, held_info_q}),
    .taken_word({taken_valid_q, taken_info_q}),
    .word_out({pt_valid, pt_last, pt_count})
  );

  for (genvar slot = 0; slot < SLOTS; slot++) begin : gen_slot
    pru_output_slot #(
      .WIDTH(64)
    ) u_slot (
      .clk(clk),
      .reset_n(reset_n),
      .scan_en(scan_en),
      .pt_ready(pt_ready),
      .move(move),
      .word_in(pack_word[64*slot +: 64]),
      .word_out(pt_data[64*slot +: 64]),
      .state(slot_state[slot])
    );
  end

  if (SLOTS < 8) begin : gen_unused
    assign pt_data[511:64*SLOTS] = '0;
  end

  assign end_sent = pop && shown_last_q;
  assign idle = queue_idle == '1 && !pack_valid_q && stored_q == '0 && !end_pending_q;

  // Judge only once the domain has been through a reset. A 2-state flop
  // starts at 0 in simulation from any start state, and synthesis drops it
  // with the assertions.
  bit checking_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      checking_q <= 1'b1;
    end
  end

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
      if (checking_q && reset_n && check_pack_q[lane]) begin
        assert (pack_valid_q && pack_word[64*check_slot_q[lane] +: 64] == check_point_q[lane])
          else $error("near point of lane %0d not packed one cycle after its input register", lane);
      end
    end
    if (checking_q && reset_n) begin
      assert (!ready_q || take)
        else $error("pack register held without an output stall");
    end
    check_output_q <= reset_n && move && (!pt_valid || pt_ready);
    check_word_q <= pack_word;
    if (checking_q && reset_n && check_output_q) begin
      assert (pt_valid && {pt_last, pt_count, pt_data[64*SLOTS-1:0]} == check_word_q)
        else $error("packed word not at the port one cycle after the pack register");
    end
  end

  always_ff @(posedge clk) begin
    if (checking_q && reset_n) begin
      assert (!(end_pending_q && packed_any))
        else $error("end-of-frame word requested with points left");
      assert (!(pt_count != '0 && pt_last))
        else $error("end-of-frame word with points");
      for (int slot = 0; slot < SLOTS; slot++) begin
        assert (slot_state[slot] == {stored_q, presented_q})
          else $error("output buffer state of slot %0d differs from the control copy", slot);
      end
    end
  end

endmodule
