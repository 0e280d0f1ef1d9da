// Read tags, lane beat credits and read data ready

module pru_read_tracker
  import pru_pkg::*;
#(
  parameter int LANE_BITS = 3
) (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,
  input  logic                 frame_start,

  input  logic                 issue,
  input  logic [LANE_BITS-1:0] issue_lane,
  input  logic [1:0]           issue_kind,
  input  logic [2:0]           issue_stripe,
  input  logic [10:0]          issue_row,

  input  logic                 read_valid,
  output logic                 read_ready,
  input  logic [LANES-1:0]     fill_geometry_credit,
  input  logic [LANES-1:0]     fill_attribute_credit,

  output logic                 accept,
  output logic                 beat,
  output logic [LANE_BITS-1:0] beat_lane,
  output logic [1:0]           beat_kind,
  output logic [5:0]           beat_number,
  output logic [2:0]           beat_stripe,
  output logic [10:0]          beat_row
);

  localparam int TAG_WIDTH = LANE_BITS + 2;
  // tags that axi_rready looks at: the registered beat's, the next beat's
  // and the one after
  localparam int AHEAD = 3;

  logic                         issued_q;
  logic [LANE_BITS-1:0]         issued_lane_q;
  logic [1:0]                   issued_kind_q;
  logic [2:0]                   issued_stripe_q;
  logic [10:0]                  issued_row_q;

  logic [AHEAD-1:0]             tag_valid;
  logic [TAG_WIDTH-1:0]         tag [AHEAD];
  logic [LANE_BITS-1:0]         tag_lane [AHEAD];
  logic [1:0]                   tag_kind [AHEAD];
  logic [LANES-1:0]             tag_geometry [AHEAD];
  logic [LANES-1:0]             tag_attribute [AHEAD];
  logic [LANE_BITS-1:0]         head_lane;
  logic [1:0]                   head_kind;

  logic [LANES-1:0]             geometry_return_q;
  logic [LANES-1:0]             attribute_return_q;
  logic [GEOMETRY_BUFFERS-1:0]  geometry_credit_q [LANES];
  // Packed, so that synthesis keeps one register per lane and credit under
  // the RTL's name: as an unpacked array it was merged into three 8-bit
  // words, and the sign-off rtl check could not pair the registers. A lane's
  // count is copied whole before its bits are read, since Icarus cannot
  // select within a packed row picked by a variable.
  logic [LANES-1:0][ATTRIBUTE_BUFFERS-1:0] attribute_credit_q;
  logic [AHEAD-1:0]             tag_ready;
  logic                         ready_if_taken;
  logic                         ready_if_kept;

  logic                         index_valid;
  logic [5:0]                   patch_received_q;
  logic [$clog2(GEOMETRY_BEATS)-1:0]  geometry_received_q [LANES];
  logic [$clog2(ATTRIBUTE_BEATS)-1:0] attribute_received_q [LANES];

  // Register each issued tag before it fans out into storage. A beat comes
  // back two cycles after its issue at the earliest, when its tag is in
  // place.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issued_q <= 1'b0;
    end else begin
      issued_q <= issue;
    end
  end

  always_ff @(posedge clk) begin
    issued_lane_q <= issue_lane;
    issued_kind_q <= issue_kind;
    issued_stripe_q <= issue_stripe;
    issued_row_q <= issue_row;
  end

  // Take the beat at the port and register the handshake. Tags, credits and
  // beat numbers move one cycle later, on the registered copy, so that
  // axi_rvalid only drives this flop, the data enable and the ready choice.
  assign accept = read_valid && read_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat <= 1'b0;
    end else begin
      beat <= accept;
    end
  end

  // queue the tags in issue order
  pru_tag_fifo #(
    .WIDTH(TAG_WIDTH),
    .DEPTH(MAX_OUTSTANDING)
  ) u_tags (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .push(issued_q),
    .push_tag({issued_lane_q, issued_kind_q}),
    .pop(beat),
    .head_valid(tag_valid[0]),
    .head_tag(tag[0]),
    .second_valid(tag_valid[1]),
    .second_tag(tag[1]),
    .third_valid(tag_valid[2]),
    .third_tag(tag[2])
  );

  assign {head_lane, head_kind} = tag[0];

  // Index beats carry their stripe and row. At most two rows per lane are
  // in flight, one for each half.
  pru_fifo #(
    .WIDTH(14),
    .DEPTH(2 * LANES)
  ) u_index_rows (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .push(issued_q && issued_kind_q == KIND_INDEX),
    .push_data({issued_stripe_q, issued_row_q}),
    .pop(beat && head_kind == KIND_INDEX),
    .head_valid(index_valid),
    .head_data({beat_stripe, beat_row})
  );

  // decode the credits each held tag spends
  always_comb begin
    for (int position = 0; position < AHEAD; position++) begin
      {tag_lane[position], tag_kind[position]} = tag[position];
      for (int lane = 0; lane < LANES; lane++) begin
        tag_geometry[position][lane] = tag_lane[position] == LANE_BITS'(lane)
                                    && (tag_kind[position] == KIND_INDEX || tag_kind[position] == KIND_GEOMETRY);
        tag_attribute[position][lane] = tag_kind[position] == KIND_PATCH
                                     || (tag_kind[position] == KIND_ATTRIBUTE && tag_lane[position] == LANE_BITS'(lane));
      end
    end
  end

  // Credit counts are thermometer codes, so bit k says more than k credits.
  // A count moves when its beat leaves for the distributor.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!reset_n) begin
        geometry_return_q[lane] <= 1'b0;
        attribute_return_q[lane] <= 1'b0;
        geometry_credit_q[lane] <= '1;
        attribute_credit_q[lane] <= '1;
      end else begin
        geometry_return_q[lane] <= fill_geometry_credit[lane];
        attribute_return_q[lane] <= fill_attribute_credit[lane];
        case ({beat && tag_geometry[0][lane], geometry_return_q[lane]})
          2'b10: geometry_credit_q[lane] <= geometry_credit_q[lane] >> 1;
          2'b01: geometry_credit_q[lane] <= {geometry_credit_q[lane][GEOMETRY_BUFFERS-2:0], 1'b1};
          default: ;
        endcase
        case ({beat && tag_attribute[0][lane], attribute_return_q[lane]})
          2'b10: attribute_credit_q[lane] <= attribute_credit_q[lane] >> 1;
          2'b01: attribute_credit_q[lane] <= (attribute_credit_q[lane] << 1) | ATTRIBUTE_BUFFERS'(1);
          default: ;
        endcase
      end
    end
  end

  // Find for each held tag whether its lane has a credit left after the
  // tags ahead of it. Credits returning now are counted a cycle later.
  always_comb begin
    int geometry_spent;
    int attribute_spent;
    logic [ATTRIBUTE_BUFFERS-1:0] attribute_credit;
    for (int position = 0; position < AHEAD; position++) begin
      tag_ready[position] = tag_valid[position];
      for (int lane = 0; lane < LANES; lane++) begin
        geometry_spent = 0;
        attribute_spent = 0;
        attribute_credit = attribute_credit_q[lane];
        for (int ahead = 0; ahead < position; ahead++) begin
          geometry_spent += int'(tag_geometry[ahead][lane]);
          attribute_spent += int'(tag_attribute[ahead][lane]);
        end
        if (tag_geometry[position][lane]
            && (geometry_spent >= GEOMETRY_BUFFERS || !geometry_credit_q[lane][geometry_spent])) begin
          tag_ready[position] = 1'b0;
        end
        if (tag_attribute[position][lane]
            && (attribute_spent >= ATTRIBUTE_BUFFERS || !attribute_credit[attribute_spent])) begin
          tag_ready[position] = 1'b0;
        end
      end
    end
  end

  // Predict read_ready for the next cycle. The registered beat still holds
  // the head tag, so the next beat to take is one or two places further on,
  // and the port's handshake only picks between two registered choices.
  assign ready_if_kept = beat ? tag_ready[1] : tag_ready[0];
  assign ready_if_taken = beat ? tag_ready[2] : tag_ready[1];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_ready <= 1'b0;
    end else begin
      read_ready <= accept ? ready_if_taken : ready_if_kept;
    end
  end

  // number the patch beats of the frame
  always_ff @(posedge clk) begin
    if (!reset_n || frame_start) begin
      patch_received_q <= '0;
    end else if (beat && head_kind == KIND_PATCH) begin
      patch_received_q <= patch_received_q + 6'd1;
    end
  end

  // A lane's row brings exactly GEOMETRY_BEATS and ATTRIBUTE_BEATS beats, so
  // these counts wrap to zero at the end of every row.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!reset_n) begin
        geometry_received_q[lane] <= '0;
        attribute_received_q[lane] <= '0;
      end else if (beat && head_lane == LANE_BITS'(lane)) begin
        if (head_kind == KIND_GEOMETRY) begin
          geometry_received_q[lane] <= geometry_received_q[lane] + 1'b1;
        end
        if (head_kind == KIND_ATTRIBUTE) begin
          attribute_received_q[lane] <= attribute_received_q[lane] + 1'b1;
        end
      end
    end
  end

  assign beat_lane = head_lane;
  assign beat_kind = head_kind;

  always_comb begin
    case (head_kind)
      KIND_PATCH: beat_number = patch_received_q;
      KIND_GEOMETRY: beat_number = 6'(geometry_received_q[head_lane]);
      KIND_ATTRIBUTE: beat_number = 6'(attribute_received_q[head_lane]);
      default: beat_number = '0;
    endcase
  end

  // Judge only once the domain has been through a reset. A 2-state flop
  // starts at 0 in simulation from any start state, and synthesis drops it
  // with the assertions.
  bit checking_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      checking_q <= 1'b1;
    end
  end

  // Check that no beat is taken without a buffer in its lane. A beat spends
  // its credit as it leaves for the distributor, so the count must not be
  // empty then. A credit never returns to a full count.
  always_ff @(posedge clk) begin
    logic [ATTRIBUTE_BUFFERS-1:0] attribute_credit;
    if (checking_q && reset_n) begin
      assert (!(accept && !(beat ? tag_valid[1] : tag_valid[0])))
        else $error("read data accepted without a tag");
      assert (!(beat && head_kind == KIND_INDEX && !index_valid))
        else $error("index beat without its stripe and row");
      for (int lane = 0; lane < LANES; lane++) begin
        attribute_credit = attribute_credit_q[lane];
        assert (!(beat && tag_geometry[0][lane] && !geometry_credit_q[lane][0]))
          else $error("geometry beat of lane %0d accepted without a buffer credit", lane);
        assert (!(beat && tag_attribute[0][lane] && !attribute_credit[0]))
          else $error("attribute beat of lane %0d accepted without a buffer credit", lane);
        assert (!(geometry_return_q[lane] && geometry_credit_q[lane][GEOMETRY_BUFFERS-1]
                  && !(beat && tag_geometry[0][lane])))
          else $error("geometry credit of lane %0d returned to a full count", lane);
        assert (!(attribute_return_q[lane] && attribute_credit[ATTRIBUTE_BUFFERS-1]
                  && !(beat && tag_attribute[0][lane])))
          else $error("attribute credit of lane %0d returned to a full count", lane);
      end
    end
  end

endmodule
