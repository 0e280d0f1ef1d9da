// Frame walk and read requests

module pru_fetcher
  import pru_pkg::*;
#(
  parameter int LANE_BITS = 3
) (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,

  input  logic                 armed,
  output logic                 frame_start,
  output logic                 frame_done,
  output logic                 running,
  input  logic [33:0]          index_base,
  input  logic [33:0]          patch_base,
  input  logic [33:0]          geometry_base,
  input  logic [33:0]          attribute_base,
  input  logic [6:0]           patch_beats,
  input  logic [19:0]          index_pitch,
  input  logic [19:0]          geometry_pitch,
  input  logic [19:0]          attribute_pitch,
  input  logic [2:0]           last_stripe,
  input  logic [10:0]          last_row,
  input  logic                 rows_empty,

  input  logic [LANES-1:0]     fill_row_credit,
  input  logic [LANES-1:0]     status_idle,
  input  logic                 merger_idle,
  output logic                 end_request,
  input  logic                 end_sent,

  output logic                 issue,
  output logic [LANE_BITS-1:0] issue_lane,
  output logic [1:0]           issue_kind,
  output logic [2:0]           issue_stripe,
  output logic [10:0]          issue_row,
  input  logic                 beat,

  output logic                 ar_valid,
  output logic [33:0]          ar_address,
  input  logic                 ar_ready
);

  // stripe rows filled at once
  localparam int JOBS = 6;
  localparam int OUTSTANDING_BITS = $clog2(MAX_OUTSTANDING + 1);
  // Issue is allowed from a count one cycle old, and the count grows by at
  // most one a cycle, so allowing it up to this value keeps it within
  // MAX_OUTSTANDING.
  localparam int ISSUE_LIMIT = MAX_OUTSTANDING - 2;
  // Lane status lags a delivered beat by up to five cycles (distributor,
  // lane port register, buffer, status register, capture here), so the drain check
  // waits this many quiet cycles before it trusts status_idle.
  localparam int QUIET_CYCLES = 7;

  typedef enum logic [2:0] {
    FRAME_IDLE,
    FRAME_PATCH,
    FRAME_ROWS,
    FRAME_DRAIN,
    FRAME_END
  } frame_state_t;

  frame_state_t                 state_q;

  logic [6:0]                   patch_left_q;
  logic [33:0]                  patch_address;
  logic                         patch_request_q;
  logic                         grant_patch;

  logic [10:0]                  walk_row_q;
  logic [2:0]                   walk_stripe_q;
  logic                         walk_done_q;
  logic                         row_end;
  logic                         block_row_end;
  logic [33:0]                  index_row_address;
  logic [33:0]                  geometry_row_address;
  logic [33:0]                  attribute_row_address;
  logic [33:0]                  index_address_q;
  logic [33:0]                  job_geometry_address;
  logic [33:0]                  job_attribute_address;

  logic [LANES-1:0]             row_credit_q;
  logic [LANES-1:0]             idle_q;
  logic [1:0]                   pending_q [LANES];
  logic [LANES-1:0]             pending_any;
  logic [LANES-1:0]             pending_pick;
  logic [LANE_BITS-1:0]         pending_lane;
  logic                         free_valid;
  logic [LANE_BITS-1:0]         free_lane;
  logic [LANE_BITS-1:0]         initial_lane_q;
  logic                         initial_second_q;
  logic                         initial_done_q;
  logic                         source_valid;
  logic [LANE_BITS-1:0]         source_lane;
  logic [LANES-1:0]             lane_filling;
  logic                         start_ready_q;
  logic [LANE_BITS-1:0]         start_lane_q;
  logic                         grant_start;

  logic [JOBS-1:0]              job_active;
  logic [JOBS-1:0]              job_request;
  logic [JOBS-1:0]              job_kept_request;
  logic [JOBS-1:0]              job_granted_request;
  logic [JOBS-1:0]              job_request_geometry;
  logic [LANE_BITS-1:0]         job_lane [JOBS];
  logic [33:0]                  job_address [JOBS];
  logic [JOBS-1:0]              job_free_pick_q;
  logic                         job_slot;
  logic [JOBS-1:0]              job_grant;
  logic [JOBS-1:0]              job_mask_q;
  logic [JOBS-1:0]              job_mask_next;
  logic [JOBS-1:0]              job_issued_request;
  logic [JOBS-1:0]              job_issued_mask;
  logic [JOBS-1:0]              job_pick_q;
  logic [JOBS-1:0]              job_pick_next;
  logic                         job_picked_q;
  logic [33:0]                  job_picked_address;
  logic [LANE_BITS-1:0]         job_picked_lane;
  logic                         job_picked_geometry;

  logic                         space_q;
  logic                         issue_space;
  logic [33:0]                  request_address;
  logic                         ar_pop;
  logic                         ar_load;
  logic [JOBS-1:0]              skid_job_q;
  logic                         skid_valid_q;
  logic [33:0]                  skid_address;
  logic [OUTSTANDING_BITS-1:0]  outstanding_q;
  logic [$clog2(QUIET_CYCLES+1)-1:0] quiet_q;
  logic                         drain_done;

  // sequence the frame
  assign frame_start = state_q == FRAME_IDLE && armed;
  assign running = state_q != FRAME_IDLE;
  assign drain_done = state_q == FRAME_DRAIN
                   && job_active == '0
                   && outstanding_q == '0
                   && quiet_q == $bits(quiet_q)'(QUIET_CYCLES)
                   && idle_q == '1
                   && merger_idle;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state_q <= FRAME_IDLE;
      end_request <= 1'b0;
      frame_done <= 1'b0;
    end else begin
      end_request <= drain_done;
      frame_done <= state_q == FRAME_END && end_sent;
      case (state_q)
        FRAME_IDLE: begin
          if (armed) begin
            state_q <= FRAME_PATCH;
          end
        end
        FRAME_PATCH: begin
          if (patch_left_q == '0 && rows_empty) begin
            state_q <= FRAME_DRAIN;
          end else if (patch_left_q == '0) begin
            state_q <= FRAME_ROWS;
          end
        end
        FRAME_ROWS: begin
          if (walk_done_q) begin
            state_q <= FRAME_DRAIN;
          end
        end
        FRAME_DRAIN: begin
          if (drain_done) begin
            state_q <= FRAME_END;
          end
        end
        default: begin
          if (end_sent) begin
            state_q <= FRAME_IDLE;
          end
        end
      endcase
    end
  end

  // count quiet cycles since the last delivered beat
  always_ff @(posedge clk) begin
    if (!reset_n || beat) begin
      quiet_q <= '0;
    end else if (quiet_q != $bits(quiet_q)'(QUIET_CYCLES)) begin
      quiet_q <= quiet_q + 1'b1;
    end
  end

  // Request the patch table from a flag set a cycle ahead. The state leaves
  // FRAME_PATCH only once the count is zero, so the count alone ends it.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      patch_left_q <= '0;
      patch_request_q <= 1'b0;
    end else if (frame_start) begin
      patch_left_q <= patch_beats;
      patch_request_q <= patch_beats != '0;
    end else if (grant_patch) begin
      patch_left_q <= patch_left_q - 7'd1;
      patch_request_q <= patch_left_q != 7'd1;
    end
  end

  pru_gated_register #(
    .WIDTH(34)
  ) u_patch_address (
    .clk(clk),
    .scan_en(scan_en),
    .enable(frame_start || grant_patch),
    .data_in(frame_start ? patch_base : patch_address + 34'd1),
    .data_out(patch_address)
  );

  // walk the stripe rows
  assign row_end = walk_stripe_q == last_stripe;
  assign block_row_end = walk_row_q[3:0] == 4'hf;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      walk_row_q <= '0;
      walk_stripe_q <= '0;
      walk_done_q <= 1'b0;
    end else if (frame_start) begin
      walk_row_q <= '0;
      walk_stripe_q <= '0;
      walk_done_q <= 1'b0;
    end else if (grant_start) begin
      if (row_end) begin
        walk_row_q <= walk_row_q + 11'd1;
        walk_stripe_q <= '0;
        walk_done_q <= walk_row_q == last_row;
      end else begin
        walk_stripe_q <= walk_stripe_q + 3'd1;
      end
    end
  end

  pru_gated_register #(
    .WIDTH(68)
  ) u_row_address (
    .clk(clk),
    .scan_en(scan_en),
    .enable(frame_start || (grant_start && row_end)),
    .data_in(frame_start ? {geometry_base, attribute_base}
                         : {geometry_row_address + 34'(geometry_pitch), attribute_row_address + 34'(attribute_pitch)}),
    .data_out({geometry_row_address, attribute_row_address})
  );

  pru_gated_register #(
    .WIDTH(34)
  ) u_index_row_address (
    .clk(clk),
    .scan_en(scan_en),
    .enable(frame_start || (grant_start && row_end && block_row_end)),
    .data_in(frame_start ? index_base : index_row_address + 34'(index_pitch)),
    .data_out(index_row_address)
  );

  // Add the index beat's offset a cycle ahead. A start is never followed by
  // another in the next cycle, so the sum is always in step with the walk.
  always_ff @(posedge clk) begin
    index_address_q <= index_row_address + 34'(walk_stripe_q[2:1]);
  end

  assign job_geometry_address = geometry_row_address + 34'({walk_stripe_q, 4'd0});
  assign job_attribute_address = attribute_row_address + 34'({walk_stripe_q, 5'd0});

  // capture lane status and row credits
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      row_credit_q <= '0;
      idle_q <= '0;
    end else begin
      row_credit_q <= fill_row_credit;
      idle_q <= status_idle;
    end
  end

  // Queue freed halves one a cycle, lowest lane first when several free
  // together. A lane can have both halves pending.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      pending_any[lane] = pending_q[lane] != 2'd0;
    end
    pending_pick = pending_any & (~pending_any + 1'b1);
    pending_lane = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (pending_pick[lane]) begin
        pending_lane = LANE_BITS'(lane);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!reset_n) begin
        pending_q[lane] <= 2'd0;
      end else begin
        pending_q[lane] <= pending_q[lane] + 2'(row_credit_q[lane]) - 2'(pending_pick[lane]);
      end
    end
  end

  pru_fifo #(
    .WIDTH(LANE_BITS),
    .DEPTH(2 * LANES)
  ) u_free_halves (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .push(pending_any != '0),
    .push_data(pending_lane),
    .pop(grant_start && initial_done_q),
    .head_valid(free_valid),
    .head_data(free_lane)
  );

  // After reset every half is free: lanes 0 to LANES-1, then their second
  // halves. These come first, ahead of the halves freed since.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      initial_lane_q <= '0;
      initial_second_q <= 1'b0;
      initial_done_q <= 1'b0;
    end else if (grant_start && !initial_done_q) begin
      if (initial_lane_q == LANE_BITS'(LANES - 1)) begin
        initial_lane_q <= '0;
        initial_second_q <= 1'b1;
        initial_done_q <= initial_second_q;
      end else begin
        initial_lane_q <= initial_lane_q + 1'b1;
      end
    end
  end

  assign source_valid = !initial_done_q || free_valid;
  assign source_lane = initial_done_q ? free_lane : initial_lane_q;

  always_comb begin
    lane_filling = '0;
    for (int job = 0; job < JOBS; job++) begin
      if (job_active[job]) begin
        lane_filling[job_lane[job]] = 1'b1;
      end
    end
  end

  // Decide a job start a cycle ahead. Only a start consumes what this looks
  // at, so a start is followed by one cycle without.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start_ready_q <= 1'b0;
    end else begin
      start_ready_q <= state_q == FRAME_ROWS
                    && !walk_done_q
                    && !grant_start
                    && job_active != '1
                    && source_valid
                    && !lane_filling[source_lane];
    end
  end

  always_ff @(posedge clk) begin
    start_lane_q <= source_lane;
  end

  // Choose the job for the next start a cycle ahead. A job becomes active
  // only by a start, and a start is never followed by another in the next
  // cycle, so the choice is never stale when a start uses it.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      job_free_pick_q <= '0;
    end else begin
      job_free_pick_q <= ~job_active & (job_active + 1'b1);
    end
  end

  // run the fill jobs

  for (genvar job = 0; job < JOBS; job++) begin : gen_job
    pru_fill_job #(
      .LANE_BITS(LANE_BITS)
    ) u_job (
      .clk(clk),
      .reset_n(reset_n),
      .scan_en(scan_en),
      .start(grant_start && job_free_pick_q[job]),
      .start_lane(start_lane_q),
      .start_geometry_address(job_geometry_address),
      .start_attribute_address(job_attribute_address),
      .grant(job_grant[job]),
      .hold(skid_valid_q && skid_job_q[job]),
      .active(job_active[job]),
      .lane(job_lane[job]),
      .request(job_request[job]),
      .kept_request(job_kept_request[job]),
      .granted_request(job_granted_request[job]),
      .request_geometry(job_request_geometry[job]),
      .request_address(job_address[job])
    );
  end

  // Allow issue from the outstanding count of the last cycle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      space_q <= 1'b0;
    end else begin
      space_q <= outstanding_q <= OUTSTANDING_BITS'(ISSUE_LIMIT);
    end
  end

  // Arbitrate one request a cycle: patch beats, then a job start with its
  // index beat, then the running jobs in turn. Patch beats and running jobs
  // never meet, since jobs run only after the patch table is read.
  assign issue_space = space_q && !skid_valid_q;
  assign grant_patch = issue_space && patch_request_q;
  assign grant_start = issue_space && start_ready_q;
  assign job_slot = issue_space && !start_ready_q;
  assign job_grant = job_slot ? job_pick_q : '0;

  // Pick the next job a cycle ahead, round-robin from the job after the
  // last granted one, from the requests that the jobs will have then. Both
  // picks, with and without an issue now, come from registers, and the
  // issue only chooses between them.
  function automatic logic [JOBS-1:0] round_robin(logic [JOBS-1:0] request, logic [JOBS-1:0] mask);
    logic [JOBS-1:0] masked;
    masked = request & mask;
    return masked != '0 ? masked & (~masked + 1'b1) : request & (~request + 1'b1);
  endfunction

  always_comb begin
    if (start_ready_q) begin
      job_issued_request = job_kept_request | job_free_pick_q;
      job_issued_mask = job_mask_q;
    end else begin
      job_issued_request = (job_kept_request & ~job_pick_q) | (job_granted_request & job_pick_q);
      job_issued_mask = job_picked_q ? ~((job_pick_q << 1) - 1'b1) : job_mask_q;
    end
  end

  assign job_pick_next = issue_space ? round_robin(job_issued_request, job_issued_mask)
                                     : round_robin(job_kept_request, job_mask_q);
  assign job_mask_next = issue_space ? job_issued_mask : job_mask_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      job_mask_q <= '0;
      job_pick_q <= '0;
      job_picked_q <= 1'b0;
    end else begin
      job_mask_q <= job_mask_next;
      job_pick_q <= job_pick_next;
      job_picked_q <= job_pick_next != '0;
    end
  end

  // select the request from registered choices
  always_comb begin
    job_picked_address = '0;
    job_picked_lane = '0;
    job_picked_geometry = 1'b0;
    for (int job = 0; job < JOBS; job++) begin
      job_picked_address = job_picked_address | ({34{job_pick_q[job]}} & job_address[job]);
      job_picked_lane = job_picked_lane | ({LANE_BITS{job_pick_q[job]}} & job_lane[job]);
      job_picked_geometry = job_picked_geometry | (job_pick_q[job] && job_request_geometry[job]);
    end
  end

  always_comb begin
    issue = issue_space && (patch_request_q || start_ready_q || job_picked_q);
    if (patch_request_q) begin
      request_address = patch_address;
      issue_lane = '0;
      issue_kind = KIND_PATCH;
    end else if (start_ready_q) begin
      request_address = index_address_q;
      issue_lane = start_lane_q;
      issue_kind = KIND_INDEX;
    end else begin
      request_address = job_picked_address;
      issue_lane = job_picked_lane;
      issue_kind = job_picked_geometry ? KIND_GEOMETRY : KIND_ATTRIBUTE;
    end
  end

  assign issue_stripe = walk_stripe_q;
  assign issue_row = walk_row_q;

  // drive the read address from a register and one skid entry
  assign ar_pop = ar_valid && ar_ready;
  assign ar_load = !ar_valid || ar_pop;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ar_valid <= 1'b0;
      skid_valid_q <= 1'b0;
      skid_job_q <= '0;
    end else begin
      if (ar_load) begin
        ar_valid <= skid_valid_q || issue;
      end
      skid_valid_q <= skid_valid_q ? !ar_load : issue && !ar_load;
      if (issue && !ar_load) begin
        skid_job_q <= job_grant;
      end
    end
  end

  pru_gated_register #(
    .WIDTH(34)
  ) u_ar_address (
    .clk(clk),
    .scan_en(scan_en),
    .enable(ar_load && (skid_valid_q || issue)),
    .data_in(skid_valid_q ? skid_address : request_address),
    .data_out(ar_address)
  );

  pru_gated_register #(
    .WIDTH(34)
  ) u_skid_address (
    .clk(clk),
    .scan_en(scan_en),
    .enable(issue && !ar_load),
    .data_in(request_address),
    .data_out(skid_address)
  );

  // Count outstanding reads until their beats leave for the distributor.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      outstanding_q <= '0;
    end else begin
      case ({issue, beat})
        2'b10: outstanding_q <= outstanding_q + 1'b1;
        2'b01: outstanding_q <= outstanding_q - 1'b1;
        default: ;
      endcase
    end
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

  always_ff @(posedge clk) begin
    if (checking_q && reset_n) begin
      assert (!(patch_request_q && job_request != '0))
        else $error("patch beats and row beats requested together");
      assert (!(patch_request_q && start_ready_q))
        else $error("patch beat and job start requested together");
      assert (patch_request_q == (state_q == FRAME_PATCH && patch_left_q != '0))
        else $error("patch request out of step with its count");
      assert ((job_pick_q & ~job_request) == '0 && job_picked_q == (job_pick_q != '0))
        else $error("picked job has no request");
      assert (!grant_start || (job_free_pick_q & ~job_active) != '0)
        else $error("job start without a free job");
      assert (!(beat && outstanding_q == '0))
        else $error("read data without an outstanding read");
      assert (outstanding_q <= OUTSTANDING_BITS'(MAX_OUTSTANDING))
        else $error("more reads outstanding than MAX_OUTSTANDING");
    end
  end

endmodule
