// Lane index lookup and line-buffer access

module pru_lane_access (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,

  // read request at cycle 0
  input  logic                  read_valid,
  input  logic                  read_far,
  input  logic                  read_half,
  input  logic [7:0]            read_pixel,

  // row headers
  input  logic [1:0][15:0][8:0] header_index,
  input  logic [1:0][2:0]       header_stripe,
  input  logic [1:0][10:0]      header_row,

  // patch read address at cycle 0
  output logic [8:0]            lookup_index,

  // line-buffer data at cycle 1
  input  logic [1:0][19:0]      geometry_read_data,
  input  logic [1:0][59:0]      attribute_read_data,

  // stage registers
  output logic                  lookup_valid,
  output logic                  access_valid,
  output logic                  access_far,
  output logic                  access_bank,
  output logic [10:0]           access_u,
  output logic [10:0]           access_v,
  output logic [9:0]            access_depth,
  output logic [29:0]           access_color
);

  logic [15:0][8:0] half_index;
  logic        lookup_clock;
  logic        lookup_far;
  logic        lookup_half;
  logic        lookup_bank;
  logic [10:0] lookup_u;
  logic [10:0] lookup_v;
  logic        access_clock;
  logic [19:0] geometry_word;
  logic [59:0] attribute_word;

  // cycle 0: look up the pixel's block entry
  assign half_index = header_index[read_half];
  assign lookup_index = half_index[read_pixel[7:4]];

  pru_clock_gate u_lookup_gate (
    .clk(clk),
    .enable(read_valid),
    .scan_en(scan_en),
    .gated_clk(lookup_clock)
  );

  always_ff @(posedge lookup_clock) begin
    lookup_far <= read_far;
    lookup_half <= read_half;
    lookup_bank <= lookup_index[8];
    lookup_u <= {header_stripe[read_half], read_pixel};
    lookup_v <= header_row[read_half];
  end

  // cycle 1: take the near or far depth and color
  assign geometry_word = geometry_read_data[lookup_half];
  assign attribute_word = attribute_read_data[lookup_half];

  pru_clock_gate u_access_gate (
    .clk(clk),
    .enable(lookup_valid),
    .scan_en(scan_en),
    .gated_clk(access_clock)
  );

  always_ff @(posedge access_clock) begin
    access_far <= lookup_far;
    access_bank <= lookup_bank;
    access_u <= lookup_u;
    access_v <= lookup_v;
    access_depth <= lookup_far ? geometry_word[19:10] : geometry_word[9:0];
    access_color <= lookup_far ? attribute_word[59:30] : attribute_word[29:0];
  end

  // stage valids
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookup_valid <= 1'b0;
      access_valid <= 1'b0;
    end else begin
      lookup_valid <= read_valid;
      access_valid <= lookup_valid;
    end
  end

endmodule
