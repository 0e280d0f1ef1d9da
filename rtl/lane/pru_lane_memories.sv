// Lane line buffers and patch tables

module pru_lane_memories (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,

  // scan reads
  input  logic                  scan_active,
  input  logic                  scan_half,
  input  logic                  issue,
  input  logic [7:0]            issue_pixel,

  // index lookup
  input  logic                  lookup_request,
  input  logic [8:0]            lookup_index,

  // geometry fill
  input  logic                  geometry_write,
  input  logic                  geometry_write_half,
  input  logic [7:0]            geometry_write_address,
  input  logic [19:0]           geometry_write_data,

  // attribute and patch fill
  input  logic                  attribute_write,
  input  logic                  patch_write,
  input  logic                  attribute_write_select,
  input  logic [7:0]            attribute_write_address,
  input  logic [63:0]           attribute_write_data,

  // read data, one cycle after each read
  output logic [1:0][19:0]      geometry_read_data,
  output logic [1:0][59:0]      attribute_read_data,
  output logic [1:0][63:0]      patch_read_data
);

  logic [1:0][7:0]  geometry_address;
  logic [1:0]       geometry_enable;
  logic [1:0]       geometry_write_enable;
  logic [19:0]      geometry_data;
  logic             geometry_data_clock;
  logic [1:0][7:0]  attribute_address;
  logic [1:0]       attribute_enable;
  logic [1:0]       attribute_write_enable;
  logic [63:0]      attribute_data;
  logic             attribute_data_clock;
  logic [7:0]       patch_address;
  logic [1:0]       patch_enable;
  logic [1:0]       patch_write_enable;

  // Geometry bits 31:20 are written as zero and attribute bits 63:60 are
  // spare, so neither is read back.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0][31:0] geometry_word;
  logic [1:0][63:0] attribute_word;
  /* verilator lint_on UNUSEDSIGNAL */

  // Every SRAM input comes straight from a register. The scan owns the half
  // it reads, the fill the half it writes, and they are never the same half.
  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      geometry_address[h] <= scan_active && scan_half == h[0] ? issue_pixel : geometry_write_address;
      attribute_address[h] <= scan_active && scan_half == h[0] ? issue_pixel : attribute_write_address;
    end
    patch_address <= lookup_request ? lookup_index[7:0] : attribute_write_address;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      geometry_enable <= '0;
      geometry_write_enable <= '0;
      attribute_enable <= '0;
      attribute_write_enable <= '0;
      patch_enable <= '0;
      patch_write_enable <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        geometry_enable[h] <= (issue && scan_half == h[0]) || (geometry_write && geometry_write_half == h[0]);
        geometry_write_enable[h] <= geometry_write && geometry_write_half == h[0];
        attribute_enable[h] <= (issue && scan_half == h[0]) || (attribute_write && attribute_write_select == h[0]);
        attribute_write_enable[h] <= attribute_write && attribute_write_select == h[0];
        patch_enable[h] <= (lookup_request && lookup_index[8] == h[0]) || (patch_write && attribute_write_select == h[0]);
        patch_write_enable[h] <= patch_write && attribute_write_select == h[0];
      end
    end
  end

  // write data
  pru_clock_gate u_geometry_data_gate (
    .clk(clk),
    .enable(geometry_write),
    .scan_en(scan_en),
    .gated_clk(geometry_data_clock)
  );

  always_ff @(posedge geometry_data_clock) begin
    geometry_data <= geometry_write_data;
  end

  pru_clock_gate u_attribute_data_gate (
    .clk(clk),
    .enable(attribute_write || patch_write),
    .scan_en(scan_en),
    .gated_clk(attribute_data_clock)
  );

  always_ff @(posedge attribute_data_clock) begin
    attribute_data <= attribute_write_data;
  end

  // geometry halves
  pru_sram_256x32 u_geometry_half0 (
    .clk(clk),
    .ce(geometry_enable[0]),
    .we(geometry_write_enable[0]),
    .addr(geometry_address[0]),
    .wdata({12'd0, geometry_data}),
    .rdata(geometry_word[0])
  );

  pru_sram_256x32 u_geometry_half1 (
    .clk(clk),
    .ce(geometry_enable[1]),
    .we(geometry_write_enable[1]),
    .addr(geometry_address[1]),
    .wdata({12'd0, geometry_data}),
    .rdata(geometry_word[1])
  );

  // attribute halves
  pru_sram_256x64 u_attribute_half0 (
    .clk(clk),
    .ce(attribute_enable[0]),
    .we(attribute_write_enable[0]),
    .addr(attribute_address[0]),
    .wdata(attribute_data),
    .rdata(attribute_word[0])
  );

  pru_sram_256x64 u_attribute_half1 (
    .clk(clk),
    .ce(attribute_enable[1]),
    .we(attribute_write_enable[1]),
    .addr(attribute_address[1]),
    .wdata(attribute_data),
    .rdata(attribute_word[1])
  );

  // patch banks
  pru_sram_256x64 u_patch_bank0 (
    .clk(clk),
    .ce(patch_enable[0]),
    .we(patch_write_enable[0]),
    .addr(patch_address),
    .wdata(attribute_data),
    .rdata(patch_read_data[0])
  );

  pru_sram_256x64 u_patch_bank1 (
    .clk(clk),
    .ce(patch_enable[1]),
    .we(patch_write_enable[1]),
    .addr(patch_address),
    .wdata(attribute_data),
    .rdata(patch_read_data[1])
  );

  for (genvar h = 0; h < 2; h++) begin : gen_read
    assign geometry_read_data[h] = geometry_word[h][19:0];
    assign attribute_read_data[h] = attribute_word[h][59:0];
  end

  // Judge only once the lane has been through a reset. A 2-state flop
  // starts at 0 in simulation from any start state, and synthesis drops it
  // with the assertions.
  bit checking;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      checking <= 1'b1;
    end
  end

  // check the port sharing
  always_ff @(posedge clk) begin
    if (checking && reset_n) begin
      assert (!(scan_active && geometry_write && geometry_write_half == scan_half))
        else $error("geometry fill and scan on one half");
      assert (!(scan_active && attribute_write && attribute_write_select == scan_half))
        else $error("attribute fill and scan on one half");
      assert (!(lookup_request && patch_write))
        else $error("patch fill during an index lookup");
    end
  end

endmodule
