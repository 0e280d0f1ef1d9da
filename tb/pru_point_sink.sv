// Point output sink

`timescale 1ns/1ps

module pru_point_sink (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pt_valid,
  input  logic [511:0] pt_data,
  input  logic [3:0]   pt_count,
  input  logic         pt_last,
  output logic         pt_ready
);

  import pru_tb_pkg::*;

  // knobs set by the test
  int stall_percent = 0;
  int long_stall_percent = 0;
  bit hold = 1'b0;

  int stall_left = 0;

  // word offered but not taken
  logic held = '0;
  logic [511:0] held_data = '0;
  logic [3:0] held_count = '0;
  logic held_last = '0;

  initial pt_ready = 1'b1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else begin

      // an offered word stays until it is taken
      if (held && !(pt_valid && pt_data == held_data && pt_count == held_count && pt_last == held_last))
        fail("pt_valid, pt_data, pt_count or pt_last changed before pt_ready");
      held <= pt_valid && !pt_ready;
      held_data <= pt_data;
      held_count <= pt_count;
      held_last <= pt_last;

      // take a word
      if (pt_valid && pt_ready)
        take_word(pt_count, pt_last, pt_data);
      if (!pt_ready)
        ready_low_time = $realtime;

      // pick the next pt_ready
      if (stall_left > 0)
        stall_left--;
      else if ($urandom_range(99) < long_stall_percent)
        stall_left = $urandom_range(60, 8);
      pt_ready <= !hold && stall_left == 0 && $urandom_range(99) >= stall_percent;
    end
  end

endmodule
