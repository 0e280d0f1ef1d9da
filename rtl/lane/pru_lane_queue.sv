// Lane output queue

module pru_lane_queue
  import pru_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  // reservations
  input  logic        read_valid,
  output logic        space,

  // point at cycle 5
  input  logic        finish_valid,
  input  logic [63:0] finish_point,

  // merger side
  input  logic        point_credit,
  output logic        point_valid,
  output logic [63:0] point_data,

  // occupancy
  output logic [2:0]  reserved,
  output logic [2:0]  count,
  output logic        idle
);

  // Seven entries hold every point from the scan decision to cycle 5, so no
  // stage ever stalls. Room is counted from the registered read valid, a
  // cycle after the decision, so one entry is kept for the decision in flight.
  localparam int QUEUE_DEPTH = 7;
  localparam int CREDIT_WIDTH = $clog2(MERGE_DEPTH + 1);

  logic [QUEUE_DEPTH-1:0][63:0] entry;
  logic [QUEUE_DEPTH-1:0]       entry_capture;
  logic [QUEUE_DEPTH-1:0]       entry_clock;
  logic [2:0]                   write_pointer;
  logic [2:0]                   read_pointer;
  logic                         empty;
  logic                         queue_write;
  logic                         queue_read;
  logic                         credit_pulse;
  logic [CREDIT_WIDTH-1:0]      credits;
  logic                         available;
  logic                         output_load;
  logic                         output_clock;

  // A point leaves only with a merger credit. A returned credit can be used
  // in the cycle it arrives.
  assign available = credits != '0 || credit_pulse;
  assign empty = count == 3'd0;
  assign output_load = available && (!empty || finish_valid);
  assign queue_write = finish_valid && !(empty && available);
  assign queue_read = output_load && !empty;
  assign space = reserved < 3'(QUEUE_DEPTH - 1);

  // store waiting points
  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : gen_entry
    logic [63:0] point;

    assign entry_capture[e] = queue_write && write_pointer == 3'(e);

    pru_clock_gate u_entry_gate (
      .clk(clk),
      .enable(entry_capture[e]),
      .scan_en(scan_en),
      .gated_clk(entry_clock[e])
    );

    always_ff @(posedge entry_clock[e]) begin
      point <= finish_point;
    end

    assign entry[e] = point;
  end

  // load the output register, through the bypass when the queue is empty
  pru_clock_gate u_output_gate (
    .clk(clk),
    .enable(output_load),
    .scan_en(scan_en),
    .gated_clk(output_clock)
  );

  always_ff @(posedge output_clock) begin
    point_data <= empty ? finish_point : entry[read_pointer];
  end

  // pointers, counts and credits
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      reserved <= '0;
      credit_pulse <= 1'b0;
      credits <= CREDIT_WIDTH'(MERGE_DEPTH);
      point_valid <= 1'b0;
    end else begin
      if (queue_write) begin
        write_pointer <= write_pointer == 3'(QUEUE_DEPTH - 1) ? '0 : write_pointer + 1'b1;
      end
      if (queue_read) begin
        read_pointer <= read_pointer == 3'(QUEUE_DEPTH - 1) ? '0 : read_pointer + 1'b1;
      end
      count <= count + 3'(queue_write) - 3'(queue_read);
      reserved <= reserved + 3'(read_valid) - 3'(output_load);
      credit_pulse <= point_credit;
      credits <= credits + CREDIT_WIDTH'(credit_pulse) - CREDIT_WIDTH'(output_load);
      point_valid <= output_load;
    end
  end

  assign idle = empty && !point_valid;

  // Judge only once the lane has been through a reset. A 2-state flop
  // starts at 0 in simulation from any start state, and synthesis drops it
  // with the assertions.
  bit checking;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      checking <= 1'b1;
    end
  end

  // check the near-point latency and the counts
  always_ff @(posedge clk) begin
    if (checking && reset_n) begin
      assert (!(finish_valid && !finish_point[63] && empty && available) || output_load)
        else $error("near point missed the output register at cycle 6");
      assert (!(queue_write && !queue_read && count == 3'(QUEUE_DEPTH)))
        else $error("output queue overflow");
      assert (credits <= CREDIT_WIDTH'(MERGE_DEPTH))
        else $error("more merger credits than entries");
      assert (!(read_valid && reserved == 3'(QUEUE_DEPTH)))
        else $error("read issued without queue room");
    end
  end

endmodule
