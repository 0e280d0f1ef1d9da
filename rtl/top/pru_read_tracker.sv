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
  output logic [LANE_BITS-1:0] beat_lane,
  output logic [1:0]           beat_kind,
  output logic [5:0]           beat_number,
  output logic [2:0]           beat_stripe,
  output logic [10:0]          beat_row
);

  localparam int TAG_WIDTH = LANE_BITS + 2;

  logic                         issued_q;
  logic [LANE_BITS-1:0]         issued_lane_q;
  logic [1:0]                   issued_kind_q;
  logic [2:0]                   issued_stripe_q;
  logic [10:0]                  issued_row_q;

  logic                         head_valid;
  logic [TAG_WIDTH-1:0]         head_tag;
  logic                         second_valid;
  logic [TAG_WIDTH-1:0]         second_tag;
  logic [LANE_BITS-1:0]         head_lane;
  logic [1:0]                   head_kind;
  logic [LANE_BITS-1:0]         second_lane;
  logic [1:0]                   second_kind;

  logic [LANES-1:0]             geometry_return_q;
  logic [LANES-1:0]             attribute_return_q;
  logic [GEOMETRY_BUFFERS-1:0]  geometry_credit_q [LANES];
  logic [ATTRIBUTE_BUFFERS-1:0] attribute_credit_q [LANES];
  logic [LANES-1:0]             head_geometry;
  logic [LANES-1:0]             head_attribute;
  logic [LANES-1:0]             second_geometry;
  logic [LANES-1:0]             second_attribute;
  logic                         hold_ready;
  logic                         next_ready;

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
    .pop(accept),
    .head_valid(head_valid),
    .head_tag(head_tag),
    .second_valid(second_valid),
    .second_tag(second_tag)
  );

  assign {head_lane, head_kind} = head_tag;
  assign {second_lane, second_kind} = second_tag;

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
    .pop(accept && head_kind == KIND_INDEX),
    .head_valid(index_valid),
    .head_data({beat_stripe, beat_row})
  );

  // decode the credits each tag spends
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      head_geometry[lane] = head_lane == LANE_BITS'(lane)
                         && (head_kind == KIND_INDEX || head_kind == KIND_GEOMETRY);
      head_attribute[lane] = head_kind == KIND_PATCH
                          || (head_kind == KIND_ATTRIBUTE && head_lane == LANE_BITS'(lane));
      second_geometry[lane] = second_lane == LANE_BITS'(lane)
                           && (second_kind == KIND_INDEX || second_kind == KIND_GEOMETRY);
      second_attribute[lane] = second_kind == KIND_PATCH
                            || (second_kind == KIND_ATTRIBUTE && second_lane == LANE_BITS'(lane));
    end
  end

  // Credit counts are thermometer codes, so bit k says more than k credits.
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
        case ({accept && head_geometry[lane], geometry_return_q[lane]})
          2'b10: geometry_credit_q[lane] <= geometry_credit_q[lane] >> 1;
          2'b01: geometry_credit_q[lane] <= {geometry_credit_q[lane][GEOMETRY_BUFFERS-2:0], 1'b1};
          default: ;
        endcase
        case ({accept && head_attribute[lane], attribute_return_q[lane]})
          2'b10: attribute_credit_q[lane] <= attribute_credit_q[lane] >> 1;
          2'b01: attribute_credit_q[lane] <= {attribute_credit_q[lane][ATTRIBUTE_BUFFERS-2:0], 1'b1};
          default: ;
        endcase
      end
    end
  end

  // Predict read_ready for the next cycle from registers: the head tag if no
  // beat is taken now, else the second tag after the head's credit is spent.
  // Credits returning this cycle are counted a cycle later.
  always_comb begin
    hold_ready = head_valid;
    next_ready = second_valid;
    for (int lane = 0; lane < LANES; lane++) begin
      if (head_geometry[lane] && !geometry_credit_q[lane][0]) begin
        hold_ready = 1'b0;
      end
      if (head_attribute[lane] && !attribute_credit_q[lane][0]) begin
        hold_ready = 1'b0;
      end
      if (second_geometry[lane] && !geometry_credit_q[lane][head_geometry[lane] ? 1 : 0]) begin
        next_ready = 1'b0;
      end
      if (second_attribute[lane] && !attribute_credit_q[lane][head_attribute[lane] ? 1 : 0]) begin
        next_ready = 1'b0;
      end
    end
  end

  assign accept = read_valid && read_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_ready <= 1'b0;
    end else begin
      read_ready <= accept ? next_ready : hold_ready;
    end
  end

  // number the patch beats of the frame
  always_ff @(posedge clk) begin
    if (!reset_n || frame_start) begin
      patch_received_q <= '0;
    end else if (accept && head_kind == KIND_PATCH) begin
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
      end else if (accept && head_lane == LANE_BITS'(lane)) begin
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

  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(accept && !head_valid))
        else $error("read data accepted without a tag");
      assert (!(accept && head_kind == KIND_INDEX && !index_valid))
        else $error("index beat without its stripe and row");
      for (int lane = 0; lane < LANES; lane++) begin
        assert (!(accept && head_geometry[lane] && !geometry_credit_q[lane][0]))
          else $error("geometry beat accepted without a lane credit");
        assert (!(accept && head_attribute[lane] && !attribute_credit_q[lane][0]))
          else $error("attribute beat accepted without a lane credit");
      end
    end
  end

endmodule
