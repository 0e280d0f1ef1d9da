// Passing bus sender and receiver

`timescale 1ns/1ps

module pru_pass_channel (
  input  logic         clk,
  input  logic         rst_n,
  output logic [599:0] pass_in,
  input  logic [599:0] pass_out
);

  import pru_tb_pkg::*;

  localparam int DELAY = 3;

  // knobs set by the test
  int busy_percent = 30;
  bit enable = 1'b1;

  // words in the channel, with the edge at which each must leave
  bit [598:0] expected_word [$];
  longint expected_edge [$];
  longint edge_count = 0;
  longint sequence_number = 0;

  // sender pattern
  int burst_left = 0;
  int gap_left = 0;

  // own reset synchronizer, as at the channel's other ends
  bit [1:0] sync = '0;
  bit first_after_reset = 1'b1;

  // statistics
  longint sent_words = 0;
  longint received_words = 0;
  longint dropped_words = 0;
  longint single_gap_words = 0;
  longint long_gap_words = 0;
  int last_gap = 0;

  initial pass_in = '0;

  function automatic bit [598:0] new_word();
    bit [598:0] word;
    for (int i = 0; i < 19; i++)
      word[32 * i +: 32] = $urandom;
    word[63:0] = {32'h9a55_0000, 32'(sequence_number)};
    sequence_number++;
    return word;
  endfunction

  // no word leaves while the channel is in reset
  always @(posedge clk)
    if (!rst_n && pass_out[599])
      fail("pass_out valid while bus_rst_n is low");

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin

      // reset both ends: words in the stages are lost
      pass_in <= '0;
      sync = 2'b00;
      dropped_words += longint'(expected_word.size());
      expected_word.delete();
      expected_edge.delete();
      first_after_reset = 1'b1;
    end else begin
      bit send;
      edge_count++;

      // receive
      if (expected_edge.size() > 0 && expected_edge[0] == edge_count) begin
        if (!pass_out[599])
          fail($sformatf("pass word %0d missing at pass_out", expected_word[0][31:0]));
        else if (pass_out[598:0] != expected_word[0])
          fail($sformatf("pass word %0d arrived changed", expected_word[0][31:0]));
        else
          received_words++;
        void'(expected_word.pop_front());
        void'(expected_edge.pop_front());
      end else if (pass_out[599]) begin
        fail($sformatf("pass_out valid with no word due (data bits 31:0 = %0d)", pass_out[31:0]));
      end

      // send: bursts, single words after one idle cycle, and long gaps
      sync = {sync[0], 1'b1};
      send = 1'b0;
      if (sync[1] && enable) begin
        if (first_after_reset) begin
          send = 1'b1;
          first_after_reset = 1'b0;
        end else if (burst_left > 0) begin
          send = 1'b1;
          burst_left--;
        end else if (gap_left > 0) begin
          gap_left--;
        end else begin
          send = 1'b1;
          case ($urandom_range(99) < busy_percent ? 0 : $urandom_range(2, 1))
            0: burst_left = $urandom_range(12);
            1: gap_left = 1;
            default: gap_left = $urandom_range(60, 5);
          endcase
        end
      end
      if (send) begin
        bit [598:0] word;
        word = new_word();
        pass_in <= {1'b1, word};
        expected_word.push_back(word);
        expected_edge.push_back(edge_count + longint'(DELAY));
        sent_words++;
        if (last_gap == 1)
          single_gap_words++;
        else if (last_gap > 4)
          long_gap_words++;
        last_gap = 0;
      end else begin
        pass_in <= {1'b0, pass_in[598:0]};
        last_gap++;
      end
    end
  end

endmodule
