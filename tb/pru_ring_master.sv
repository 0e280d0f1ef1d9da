// Register ring master

`timescale 1ns/1ps

module pru_ring_master (
  input  logic        clk,
  input  logic        rst_n,
  output logic [33:0] ring_in,
  input  logic [33:0] ring_out
);

  import pru_tb_pkg::*;

  localparam int PENDING_IDLE = 0;
  localparam int PENDING_SURE = 1;
  localparam int PENDING_UNKNOWN = 2;

  // knobs set by the test
  int other_percent = 25;

  // words waiting to be sent, with their transaction number
  bit [33:0] queue_word [$];
  int queue_id [$];
  int next_id = 0;
  bit [19:0] result [int];
  bit finished [int];
  bit aborted [int];
  int capture_state [int];
  bit [19:0] capture_value [int];

  // words sent one and two cycles ago
  bit [33:0] flight1 = '0;
  bit [33:0] flight2 = '0;
  int flight1_id = -1;
  int flight2_id = -1;

  // register contents as the unit must hold them
  bit [19:0] model [bit [6:0]];
  int pending_state = 0;
  int pending_sure_edges = 0;
  bit last_start = '0;
  real apply_capture_time = -1.0;

  // own reset synchronizer, like every unit on the ring
  bit [1:0] sync = '0;
  bit first_after_reset = 1'b1;

  // statistics
  longint sent_words = 0;
  longint returned_words = 0;
  longint other_sent = 0;
  longint other_returned = 0;
  longint dropped_words = 0;
  longint register_reads = 0;
  longint register_writes = 0;

  initial ring_in = '0;

  function automatic bit [33:0] random_other_word();
    bit [33:0] word = 34'({$urandom, $urandom});
    case ($urandom_range(2))
      0: begin
        word[33] = 1'b1;
        word[31] = 1'b0;
        word[30:27] = 4'($urandom_range(15, 1));
      end
      1: begin
        word[33] = 1'b1;
        word[31] = 1'b1;
      end
      default: word[33] = 1'b0;
    endcase
    return word;
  endfunction

  function automatic bit for_this_unit(bit [33:0] word);
    return word[33] && !word[31] && word[30:27] == 4'd0;
  endfunction

  function automatic bit [19:0] masked(bit [6:0] address, bit [19:0] data);
    int width = register_width(address);
    return width == 0 ? 20'd0 : data & 20'((1 << width) - 1);
  endfunction

  // apply a word for this unit to the register model, as the unit takes it
  function automatic void model_capture(bit [33:0] word);
    bit [6:0] address = word[26:20];
    if (!word[32])
      return;
    if (address == REG_CTRL) begin
      if (word[0] && pending_state == PENDING_IDLE) begin
        last_start = word[1];
        apply_capture_time = $realtime;
        pending_state = PENDING_SURE;
        pending_sure_edges = 1;
        return;
      end
      if (word[0] && pending_state == PENDING_UNKNOWN)
        fail("test wrote CTRL.APPLY while an apply may still be pending");
    end else if (register_width(address) != 0) begin
      if (pending_state == PENDING_IDLE)
        model[address] = masked(address, word[19:0]);
      else if (pending_state == PENDING_UNKNOWN)
        fail($sformatf("test wrote register 0x%02h while an apply may still be pending", address));
    end
  endfunction

  // check the word leaving the unit against the one that entered a cycle earlier
  function automatic void check_return(bit [33:0] sent, int id, bit [33:0] seen);
    bit [33:0] expected = sent;
    if (sent[33] && !sent[31] && sent[30:27] != 4'd0)
      expected[30:27] = sent[30:27] - 4'd1;
    if (for_this_unit(sent)) begin
      expected[31] = 1'b1;
      if (!sent[32])
        expected[19:0] = seen[19:0];
    end
    if (seen != expected)
      fail($sformatf("ring_out 0x%09h, expected 0x%09h for ring_in 0x%09h", seen, expected, sent));
    if (sent[33]) begin
      returned_words++;
      if (id < 0)
        other_returned++;
    end
    if (id >= 0) begin
      result[id] = seen[19:0];
      finished[id] = 1'b1;
    end
  endfunction

  // only idle words leave while the ring is in reset
  always @(posedge clk)
    if (!rst_n && ring_out != '0)
      fail($sformatf("ring_out 0x%09h while ring_rst_n is low", ring_out));

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin

      // reset the master with the ring: words in flight are lost
      ring_in <= '0;
      sync = 2'b00;
      first_after_reset = 1'b1;
      dropped_words += longint'(flight1[33]) + longint'(flight2[33]);
      foreach (queue_id[i])
        if (queue_id[i] >= 0)
          aborted[queue_id[i]] = 1'b1;
      if (flight1_id >= 0)
        aborted[flight1_id] = 1'b1;
      if (flight2_id >= 0)
        aborted[flight2_id] = 1'b1;
      queue_word.delete();
      queue_id.delete();
      flight1 = '0;
      flight2 = '0;
      flight1_id = -1;
      flight2_id = -1;
      model.delete();
      pending_state = PENDING_IDLE;
      last_start = 1'b0;
    end else begin
      bit [33:0] word;
      int id;
      word = '0;
      id = -1;

      // check what left the unit
      check_return(flight2, flight2_id, ring_out);

      // count down the edges that surely see the apply pending
      if (pending_state == PENDING_SURE) begin
        if (pending_sure_edges == 0)
          pending_state = PENDING_UNKNOWN;
        else
          pending_sure_edges--;
      end

      // take the word that the unit captures now
      if (flight1_id >= 0) begin
        capture_state[flight1_id] = pending_state;
        capture_value[flight1_id] = model.exists(flight1[26:20]) ? model[flight1[26:20]] : 20'd0;
      end
      if (for_this_unit(flight1))
        model_capture(flight1);

      // pick the next word
      sync = {sync[0], 1'b1};
      if (sync[1]) begin
        if (queue_word.size() > 0 && (first_after_reset || $urandom_range(99) >= other_percent)) begin
          word = queue_word.pop_front();
          id = queue_id.pop_front();
        end else if (first_after_reset || $urandom_range(99) < other_percent) begin
          word = random_other_word();
          if (first_after_reset && !word[33]) begin
            word[33] = 1'b1;
            word[31] = 1'b1;
          end
          if (word[33])
            other_sent++;
        end
        first_after_reset = 1'b0;
      end
      if (word[33])
        sent_words++;
      flight2 = flight1;
      flight2_id = flight1_id;
      flight1 = word;
      flight1_id = id;
      ring_in <= word;
    end
  end

  // queue a register access and return its number
  function automatic int post(bit write, bit [6:0] address, bit [19:0] data);
    int id = next_id++;
    queue_word.push_back({1'b1, write, 1'b0, 4'd0, address, data});
    queue_id.push_back(id);
    return id;
  endfunction

  // wait for an access to come back
  task automatic collect(int id, output bit [19:0] value, output bit lost);
    while (!finished.exists(id) && !aborted.exists(id))
      @(posedge clk);
    lost = aborted.exists(id);
    value = finished.exists(id) ? result[id] : 20'd0;
  endtask

  task automatic access(bit write, bit [6:0] address, bit [19:0] data, output bit [19:0] value,
                        output bit lost);
    int id = post(write, address, data);
    collect(id, value, lost);
  endtask

  // compare a read with what the unit held when it took the word
  function automatic void check_read(int id, bit [6:0] address, bit [19:0] value);
    int state = capture_state[id];
    if (address == REG_CTRL) begin
      if (value[19:2] != 0 || value[1] != last_start)
        fail($sformatf("CTRL reads 0x%05h, START of the last apply was %0d", value, last_start));
      if (state == PENDING_IDLE && value[0])
        fail("CTRL.pending reads 1 with no apply written");
      if (state == PENDING_SURE && !value[0])
        fail("CTRL.pending reads 0 directly after an apply");
      if (!value[0] && pending_state == PENDING_UNKNOWN)
        pending_state = PENDING_IDLE;
    end else if (address != REG_STATUS) begin
      if (value != capture_value[id])
        fail($sformatf("register 0x%02h reads 0x%05h, expected 0x%05h", address, value, capture_value[id]));
    end
  endfunction

  task automatic write_register(bit [6:0] address, bit [19:0] data);
    bit [19:0] value;
    bit lost;
    access(1'b1, address, data, value, lost);
    register_writes++;
  endtask

  // read a register and compare it with the model where the model knows its value
  task automatic read_register(bit [6:0] address, output bit [19:0] value);
    int id = post(1'b0, address, 20'd0);
    bit lost;
    collect(id, value, lost);
    register_reads++;
    if (!lost)
      check_read(id, address, value);
  endtask

  // write a frame's settings from the case back to back, then read each back
  task automatic write_frame(int f, bit read_back = 1'b1);
    int ids [$];
    bit [6:0] addresses [$];
    bit [19:0] value;
    bit lost;
    for (int i = 0; i < write_count; i++)
      if (int'(write_lines[i][39:32]) == f)
        ids.push_back(post(1'b1, write_lines[i][26:20], write_lines[i][19:0]));
    foreach (ids[k]) begin
      collect(ids[k], value, lost);
      register_writes++;
    end
    if (!read_back)
      return;
    ids.delete();
    for (int i = 0; i < write_count; i++)
      if (int'(write_lines[i][39:32]) == f) begin
        ids.push_back(post(1'b0, write_lines[i][26:20], 20'd0));
        addresses.push_back(write_lines[i][26:20]);
      end
    foreach (ids[k]) begin
      collect(ids[k], value, lost);
      register_reads++;
      if (!lost)
        check_read(ids[k], addresses[k], value);
    end
  endtask

  // return every setting to its reset value
  task automatic clear_settings();
    for (int a = int'(REG_FRAME_STRIPES); a <= int'(REG_LAST); a++)
      write_register(7'(a), 20'd0);
  endtask

  // request an apply; with START the frame is armed in the scoreboard at once
  task automatic apply(bit start, int f);
    arm_frame(start ? f : -1);
    write_register(REG_CTRL, {18'd0, start, 1'b1});
  endtask

  // request an apply without waiting for the word to come back
  function automatic void apply_now(bit start, int f);
    arm_frame(start ? f : -1);
    void'(post(1'b1, REG_CTRL, {18'd0, start, 1'b1}));
  endfunction

  // poll CTRL until the apply has crossed
  task automatic wait_apply();
    bit [19:0] value;
    for (int poll = 0; poll < 40; poll++) begin
      read_register(REG_CTRL, value);
      if (!value[0])
        return;
    end
    fail("CTRL.pending still set after 40 polls");
  endtask

  function automatic bit idle();
    return queue_word.size() == 0 && !for_this_unit(flight1) && !for_this_unit(flight2);
  endfunction

endmodule
