// Stripe row fill job

module pru_fill_job
  import pru_pkg::*;
#(
  parameter int LANE_BITS = 3
) (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,
  input  logic                 start,
  input  logic [LANE_BITS-1:0] start_lane,
  input  logic [33:0]          start_geometry_address,
  input  logic [33:0]          start_attribute_address,
  input  logic                 grant,
  output logic                 active,
  output logic [LANE_BITS-1:0] lane,
  output logic                 request,
  output logic                 request_next,
  output logic                 request_geometry,
  output logic [33:0]          request_address
);

  // beat spacing in cycles
  localparam int ATTRIBUTE_INTERVAL = 8;
  localparam int GEOMETRY_INTERVAL = 16;

  logic [$clog2(GEOMETRY_BEATS+1)-1:0]    geometry_left_q;
  logic [$clog2(ATTRIBUTE_BEATS+1)-1:0]   attribute_left_q;
  logic [$clog2(GEOMETRY_INTERVAL)-1:0]   geometry_wait_q;
  logic [$clog2(ATTRIBUTE_INTERVAL)-1:0]  attribute_wait_q;
  logic [33:0]                            geometry_address;
  logic [33:0]                            attribute_address;
  logic                                   geometry_ready_q;
  logic                                   attribute_ready_q;
  logic                                   geometry_ready_next;
  logic                                   attribute_ready_next;
  logic                                   geometry_grant;
  logic                                   attribute_grant;

  // Geometry goes first when both are ready, since its own pacing already
  // leaves most slots to the attribute beats.
  assign request = geometry_ready_q || attribute_ready_q;
  assign request_geometry = geometry_ready_q;
  assign request_address = geometry_ready_q ? geometry_address : attribute_address;
  assign active = geometry_left_q != '0 || attribute_left_q != '0;

  assign geometry_grant = grant && geometry_ready_q;
  assign attribute_grant = grant && !geometry_ready_q;

  // Decide readiness a cycle ahead: a granted kind waits its interval, and
  // any other is ready once its wait ends with beats left.
  assign geometry_ready_next = start
                            || (!geometry_grant && geometry_left_q != '0 && geometry_wait_q <= 1);
  assign attribute_ready_next = start
                             || (!attribute_grant && attribute_left_q != '0 && attribute_wait_q <= 1);
  assign request_next = geometry_ready_next || attribute_ready_next;

  // count and pace the beats
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      geometry_left_q <= '0;
      attribute_left_q <= '0;
      geometry_wait_q <= '0;
      attribute_wait_q <= '0;
      geometry_ready_q <= 1'b0;
      attribute_ready_q <= 1'b0;
    end else begin
      geometry_ready_q <= geometry_ready_next;
      attribute_ready_q <= attribute_ready_next;
      if (start) begin
        geometry_left_q <= $bits(geometry_left_q)'(GEOMETRY_BEATS);
        attribute_left_q <= $bits(attribute_left_q)'(ATTRIBUTE_BEATS);
        geometry_wait_q <= '0;
        attribute_wait_q <= '0;
      end else begin
        if (geometry_grant) begin
          geometry_left_q <= geometry_left_q - 1'b1;
          geometry_wait_q <= $bits(geometry_wait_q)'(GEOMETRY_INTERVAL - 1);
        end else if (geometry_wait_q != '0) begin
          geometry_wait_q <= geometry_wait_q - 1'b1;
        end
        if (attribute_grant) begin
          attribute_left_q <= attribute_left_q - 1'b1;
          attribute_wait_q <= $bits(attribute_wait_q)'(ATTRIBUTE_INTERVAL - 1);
        end else if (attribute_wait_q != '0) begin
          attribute_wait_q <= attribute_wait_q - 1'b1;
        end
      end
    end
  end

  // hold the lane and running addresses
  pru_gated_register #(
    .WIDTH(LANE_BITS)
  ) u_lane (
    .clk(clk),
    .scan_en(scan_en),
    .enable(start),
    .data_in(start_lane),
    .data_out(lane)
  );

  pru_gated_register #(
    .WIDTH(34)
  ) u_geometry_address (
    .clk(clk),
    .scan_en(scan_en),
    .enable(start || geometry_grant),
    .data_in(start ? start_geometry_address : geometry_address + 34'd1),
    .data_out(geometry_address)
  );

  pru_gated_register #(
    .WIDTH(34)
  ) u_attribute_address (
    .clk(clk),
    .scan_en(scan_en),
    .enable(start || attribute_grant),
    .data_in(start ? start_attribute_address : attribute_address + 34'd1),
    .data_out(attribute_address)
  );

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
      assert (!(start && active))
        else $error("fill job started while busy");
      assert (!(grant && !request))
        else $error("fill job granted without a request");
      assert (geometry_ready_q == (geometry_left_q != '0 && geometry_wait_q == '0))
        else $error("geometry readiness out of step with its count");
      assert (attribute_ready_q == (attribute_left_q != '0 && attribute_wait_q == '0))
        else $error("attribute readiness out of step with its count");
    end
  end

endmodule
