// Gumweed-PRU testbench package

`timescale 1ns/1ps

package pru_tb_pkg;

  import pru_pkg::*;

  // case array sizes
  localparam int MAX_BEATS = 8192;
  localparam int MAX_WRITES = 512;
  localparam int MAX_ROWS = 1024;
  localparam int MAX_POINTS = 65536;

  // port-side bound from a stripe row's last beat to its first point, in core cycles
  localparam int LATENCY_BOUND = 53;

  // sustained rate of the workload frame, points per lane per core cycle
  localparam real RATE_BOUND = 0.95;

  // fill job limits of the read port
  localparam int FILL_JOBS = 6;
  localparam int ATTRIBUTE_SPACING = 8;
  localparam int GEOMETRY_SPACING = 16;

  // register addresses
  localparam bit [6:0] REG_CTRL = 7'h00;
  localparam bit [6:0] REG_STATUS = 7'h01;
  localparam bit [6:0] REG_FRAME_STRIPES = 7'h02;
  localparam bit [6:0] REG_FRAME_ROWS = 7'h03;
  localparam bit [6:0] REG_PATCH_COUNT = 7'h04;
  localparam bit [6:0] REG_INDEX_BASE_LO = 7'h05;
  localparam bit [6:0] REG_PATCH_BASE_LO = 7'h07;
  localparam bit [6:0] REG_GEOMETRY_BASE_LO = 7'h09;
  localparam bit [6:0] REG_ATTRIBUTE_BASE_LO = 7'h0B;
  localparam bit [6:0] REG_INDEX_PITCH = 7'h0D;
  localparam bit [6:0] REG_GEOMETRY_PITCH = 7'h0E;
  localparam bit [6:0] REG_ATTRIBUTE_PITCH = 7'h0F;
  localparam bit [6:0] REG_LAST = 7'h1B;

  // run state
  int errors = 0;
  real core_period = 1.0;
  int seed = 1;

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors >= 10) begin
      $display("stopping after %0d errors", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void progress(string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  // writable width of each register, 0 for read-only or unmapped
  function automatic int register_width(bit [6:0] address);
    case (address)
      7'h02: return 4;
      7'h03: return 12;
      7'h04: return 10;
      7'h05, 7'h07, 7'h09, 7'h0B: return 20;
      7'h06, 7'h08, 7'h0A, 7'h0C: return 14;
      7'h0D, 7'h0E, 7'h0F: return 20;
      7'h10, 7'h11, 7'h12, 7'h13, 7'h14, 7'h15, 7'h16, 7'h17, 7'h18: return 14;
      7'h19, 7'h1A, 7'h1B: return 10;
      default: return 0;
    endcase
  endfunction

  // case contents
  bit [575:0] memory_lines [MAX_BEATS];
  bit [39:0] write_lines [MAX_WRITES];
  bit [95:0] row_lines [MAX_ROWS];
  bit [63:0] point_lines [MAX_POINTS];
  bit [31:0] count_lines [5];

  bit [511:0] beat_data [bit [33:0]];
  bit [19:0] beat_tag [bit [33:0]];  // kind[19:16] stripe[15:12] row[11:0]
  int beat_count = 0;
  int write_count = 0;
  int row_count = 0;
  int point_count = 0;
  int frame_count = 0;
  int frame_first_row [int];
  int frame_row_total [int];

  function automatic void load_case(string name);
    string root;
    string directory;
    if (!$value$plusargs("cases=%s", root))
      root = "tests/cases";
    directory = {root, "/", name, "/"};

    $readmemh({directory, "counts.hex"}, count_lines);
    beat_count = count_lines[0];
    write_count = count_lines[1];
    row_count = count_lines[2];
    point_count = count_lines[3];
    frame_count = count_lines[4];
    if (beat_count == 0 || beat_count > MAX_BEATS || write_count > MAX_WRITES ||
        row_count > MAX_ROWS || point_count > MAX_POINTS || frame_count == 0) begin
      fail($sformatf("case %s: counts out of range (%0d beats, %0d writes, %0d rows, %0d points)",
                     name, beat_count, write_count, row_count, point_count));
      $display("BENCH FAIL");
      $finish;
    end
    $readmemh({directory, "memory.hex"}, memory_lines, 0, beat_count - 1);
    $readmemh({directory, "ring.hex"}, write_lines, 0, write_count - 1);
    $readmemh({directory, "rows.hex"}, row_lines, 0, row_count - 1);
    if (point_count > 0)
      $readmemh({directory, "points.hex"}, point_lines, 0, point_count - 1);

    // index beats by address
    for (int i = 0; i < beat_count; i++) begin
      beat_data[memory_lines[i][545:512]] = memory_lines[i][511:0];
      beat_tag[memory_lines[i][545:512]] = memory_lines[i][575:556];
    end

    // find each frame's rows
    for (int f = 0; f < frame_count; f++) begin
      frame_first_row[f] = 0;
      frame_row_total[f] = 0;
    end
    for (int r = 0; r < row_count; r++) begin
      int f = int'(row_lines[r][95:88]);
      if (frame_row_total[f] == 0)
        frame_first_row[f] = r;
      frame_row_total[f]++;
    end
    progress($sformatf("case %s: %0d frames, %0d stripe rows, %0d points, %0d beats",
                       name, frame_count, row_count, point_count, beat_count));
  endfunction

  function automatic int row_first(int r);
    return int'(row_lines[r][63:32]);
  endfunction

  function automatic int row_points(int r);
    return int'(row_lines[r][31:0]);
  endfunction

  function automatic string row_name(int r);
    return $sformatf("frame %0d row %0d stripe %0d", row_lines[r][95:88], row_lines[r][87:76],
                     row_lines[r][75:72]);
  endfunction

  // frame settings, from the frame's own writes over reset values
  function automatic bit [19:0] frame_register(int f, bit [6:0] address);
    bit [19:0] value = 0;
    for (int i = 0; i < write_count; i++)
      if (int'(write_lines[i][39:32]) == f && write_lines[i][26:20] == address)
        value = write_lines[i][19:0];
    return value;
  endfunction

  function automatic bit [33:0] frame_base(int f, bit [6:0] low);
    return {frame_register(f, low + 7'd1)[13:0], frame_register(f, low)};
  endfunction

  // sizes above the supported ranges count as the largest
  function automatic int frame_stripes(int f);
    int stripes = int'(frame_register(f, REG_FRAME_STRIPES));
    return stripes > 8 ? 8 : stripes;
  endfunction

  function automatic int frame_rows(int f);
    int rows = int'(frame_register(f, REG_FRAME_ROWS));
    return rows > 2048 ? 2048 : rows;
  endfunction

  function automatic int frame_patch_beats(int f);
    int patches = int'(frame_register(f, REG_PATCH_COUNT));
    return patches > 512 ? 64 : (patches + 7) / 8;
  endfunction

  // scoreboard: frame order
  int armed_frame = -1;
  int started_frames [$];
  int axi_frame = -1;
  int axi_owed [bit [33:0]];
  int axi_owed_total = 0;
  int output_frame = -1;
  int frames_done = 0;
  int abandoned_frames = 0;

  // scoreboard: request order and pacing of the reading frame
  int patch_requests = 0;
  int index_requests = 0;
  int jobs_open = 0;
  int jobs_seen = 0;
  int geometry_requests [int];
  int attribute_requests [int];
  longint geometry_offer [int];
  longint attribute_offer [int];
  int most_jobs_open = 0;
  longint closest_geometry = -1;
  longint closest_attribute = -1;

  // scoreboard: rows and points of the output frame
  int point_row [bit [63:0]];
  int point_index [bit [63:0]];
  int row_head [int];
  int row_beats [int];
  real row_last_beat [int];
  int done_prefix [int];
  real prefix_done_time [int];
  bit after_reset = 1'b1;
  bit fresh_frame [int];
  int open_rows = 0;
  int max_open_rows = 0;

  // statistics
  longint points_out = 0;
  longint words_out = 0;
  longint end_words = 0;
  int latency_checks = 0;
  int latency_worst = -1;
  longint near_latency_points = 0;
  int near_latency_worst = -1;
  real ready_low_time = -1.0;
  int measure_frame = -1;
  longint measure_points = 0;
  longint measure_total = 0;
  real measure_start = -1.0;
  real measure_end = -1.0;
  longint measure_window_points = 0;

  // frame reads, counted per beat address
  function automatic void expect_reads(int f);
    int stripes = frame_stripes(f);
    int rows = frame_rows(f);
    bit [33:0] index_base = frame_base(f, REG_INDEX_BASE_LO);
    bit [33:0] patch_base = frame_base(f, REG_PATCH_BASE_LO);
    bit [33:0] geometry_base = frame_base(f, REG_GEOMETRY_BASE_LO);
    bit [33:0] attribute_base = frame_base(f, REG_ATTRIBUTE_BASE_LO);
    bit [33:0] index_pitch = 34'(frame_register(f, REG_INDEX_PITCH));
    bit [33:0] geometry_pitch = 34'(frame_register(f, REG_GEOMETRY_PITCH));
    bit [33:0] attribute_pitch = 34'(frame_register(f, REG_ATTRIBUTE_PITCH));

    axi_owed.delete();
    axi_owed_total = 0;
    for (int i = 0; i < frame_patch_beats(f); i++)
      owe(patch_base + 34'(i));
    for (int y = 0; y < rows; y++)
      for (int s = 0; s < stripes; s++) begin
        owe(index_base + 34'(y / 16) * index_pitch + 34'(s / 2));
        for (int b = 0; b < GEOMETRY_BEATS; b++)
          owe(geometry_base + 34'(y) * geometry_pitch + 34'(s * 16 + b));
        for (int b = 0; b < ATTRIBUTE_BEATS; b++)
          owe(attribute_base + 34'(y) * attribute_pitch + 34'(s * 32 + b));
      end
  endfunction

  function automatic void owe(bit [33:0] address);
    if (axi_owed.exists(address))
      axi_owed[address]++;
    else
      axi_owed[address] = 1;
    axi_owed_total++;
  endfunction

  // settings applied with START, waiting for the engine
  function automatic void arm_frame(int f);
    armed_frame = f;
  endfunction

  // the armed frame begins
  function automatic void start_frame();
    axi_frame = armed_frame;
    armed_frame = -1;
    started_frames.push_back(axi_frame);
    expect_reads(axi_frame);
    done_prefix[axi_frame] = 0;
    prefix_done_time[axi_frame] = 0.0;
    fresh_frame[axi_frame] = after_reset;
    after_reset = 1'b0;
    for (int r = frame_first_row[axi_frame]; r < frame_first_row[axi_frame] + frame_row_total[axi_frame]; r++) begin
      row_beats[r] = 0;
      row_last_beat.delete(r);
    end
    patch_requests = 0;
    index_requests = 0;
    jobs_open = 0;
    jobs_seen = 0;
    geometry_requests.delete();
    attribute_requests.delete();
    progress($sformatf("frame %0d started (%0d reads owed)", axi_frame, axi_owed_total));
  endfunction

  // Check a read against the request order: patch beats in order before any stripe row, each
  // stripe row's index beat ahead of its other beats, its attribute and geometry beats in order
  // and paced, and at most 6 jobs open. The offer cycle is the first in which the read was offered.
  function automatic void note_request(bit [33:0] address, longint offer);
    bit [19:0] tag;
    int stripes;
    int r;
    int y;
    int s;
    bit [33:0] beat;
    if (axi_frame < 0 || !beat_tag.exists(address))
      return;
    tag = beat_tag[address];
    case (tag[19:16])
      4'(KIND_PATCH): begin
        if (index_requests > 0)
          fail($sformatf("frame %0d: patch beat 0x%09h requested after a stripe row began", axi_frame, address));
        if (address != frame_base(axi_frame, REG_PATCH_BASE_LO) + 34'(patch_requests))
          fail($sformatf("frame %0d: patch beat 0x%09h requested out of order", axi_frame, address));
        patch_requests++;
      end
      4'(KIND_INDEX): begin
        index_requests++;
        jobs_open++;
        if (jobs_open > most_jobs_open)
          most_jobs_open = jobs_open;
        if (jobs_open > FILL_JOBS)
          fail($sformatf("frame %0d: %0d fill jobs open at once", axi_frame, jobs_open));
      end
      default: begin
        y = int'(tag[11:0]);
        s = int'(tag[15:12]);
        stripes = frame_stripes(axi_frame);
        r = frame_first_row[axi_frame] + y * stripes + s;
        if (!geometry_requests.exists(r)) begin
          geometry_requests[r] = 0;
          attribute_requests[r] = 0;
          jobs_seen++;
          if (jobs_seen > index_requests)
            fail($sformatf("%s: beat 0x%09h requested before the row's index beat", row_name(r), address));
        end
        if (tag[19:16] == 4'(KIND_GEOMETRY)) begin
          beat = address - frame_base(axi_frame, REG_GEOMETRY_BASE_LO)
                 - 34'(y) * 34'(frame_register(axi_frame, REG_GEOMETRY_PITCH)) - 34'(16 * s);
          if (beat != 34'(geometry_requests[r]))
            fail($sformatf("%s: geometry beat %0d requested, beat %0d expected", row_name(r), beat,
                           geometry_requests[r]));
          if (geometry_requests[r] > 0) begin
            if (closest_geometry < 0 || offer - geometry_offer[r] < closest_geometry)
              closest_geometry = offer - geometry_offer[r];
            if (offer - geometry_offer[r] < longint'(GEOMETRY_SPACING))
              fail($sformatf("%s: geometry beat %0d offered %0d cycles after the previous one, at least %0d required",
                             row_name(r), beat, offer - geometry_offer[r], GEOMETRY_SPACING));
          end
          geometry_offer[r] = offer;
          geometry_requests[r]++;
        end else begin
          beat = address - frame_base(axi_frame, REG_ATTRIBUTE_BASE_LO)
                 - 34'(y) * 34'(frame_register(axi_frame, REG_ATTRIBUTE_PITCH)) - 34'(32 * s);
          if (beat != 34'(attribute_requests[r]))
            fail($sformatf("%s: attribute beat %0d requested, beat %0d expected", row_name(r), beat,
                           attribute_requests[r]));
          if (attribute_requests[r] > 0) begin
            if (closest_attribute < 0 || offer - attribute_offer[r] < closest_attribute)
              closest_attribute = offer - attribute_offer[r];
            if (offer - attribute_offer[r] < longint'(ATTRIBUTE_SPACING))
              fail($sformatf("%s: attribute beat %0d offered %0d cycles after the previous one, at least %0d required",
                             row_name(r), beat, offer - attribute_offer[r], ATTRIBUTE_SPACING));
          end
          attribute_offer[r] = offer;
          attribute_requests[r]++;
        end

        // the job closes with its last request
        if (geometry_requests[r] == GEOMETRY_BEATS && attribute_requests[r] == ATTRIBUTE_BEATS)
          jobs_open--;
      end
    endcase
  endfunction

  // read address accepted
  function automatic void note_read(bit [33:0] address);
    if (axi_frame < 0 || axi_owed_total == 0) begin
      if (armed_frame < 0) begin
        fail($sformatf("read of beat 0x%09h with no frame armed", address));
        return;
      end
      if (output_frame >= 0 || started_frames.size() > 0)
        fail($sformatf("frame %0d began its reads before the previous frame's end-of-frame word transferred",
                       armed_frame));
      start_frame();
    end
    if (!axi_owed.exists(address) || axi_owed[address] == 0) begin
      fail($sformatf("frame %0d read beat 0x%09h, which it does not need or has read already",
                     axi_frame, address));
      return;
    end
    axi_owed[address]--;
    axi_owed_total--;
  endfunction

  // read beat accepted: find the stripe row that it completes
  function automatic void note_beat(bit [33:0] address);
    bit [19:0] tag;
    int stripes;
    int r;
    if (!beat_tag.exists(address) || axi_frame < 0)
      return;
    tag = beat_tag[address];
    if (tag[19:16] != 4'(KIND_GEOMETRY) && tag[19:16] != 4'(KIND_ATTRIBUTE))
      return;
    stripes = frame_stripes(axi_frame);
    r = frame_first_row[axi_frame] + int'(tag[11:0]) * stripes + int'(tag[15:12]);
    row_beats[r]++;
    if (row_beats[r] == GEOMETRY_BEATS + ATTRIBUTE_BEATS)
      row_last_beat[r] = $realtime;
  endfunction

  // core reset: the frame in progress and any armed settings are gone
  function automatic void core_reset();
    if (axi_frame >= 0 || output_frame >= 0 || armed_frame >= 0)
      abandoned_frames++;
    armed_frame = -1;
    started_frames.delete();
    axi_frame = -1;
    axi_owed.delete();
    axi_owed_total = 0;
    output_frame = -1;
    open_rows = 0;
    frames_done = 0;
    after_reset = 1'b1;
  endfunction

  function automatic void open_output_frame();
    int first;

    // a frame with nothing to read starts without a trace at the read port
    if (started_frames.size() == 0 && armed_frame >= 0 && frame_patch_beats(armed_frame) == 0 &&
        frame_stripes(armed_frame) * frame_rows(armed_frame) == 0)
      start_frame();
    if (started_frames.size() == 0) begin
      fail("point output before any frame started its reads");
      return;
    end
    output_frame = started_frames.pop_front();
    point_row.delete();
    point_index.delete();
    first = frame_first_row[output_frame];
    for (int r = first; r < first + frame_row_total[output_frame]; r++) begin
      row_head[r] = row_first(r);
      for (int i = row_first(r); i < row_first(r) + row_points(r); i++) begin
        point_row[point_lines[i]] = r;
        point_index[point_lines[i]] = i;
      end
    end
    open_rows = 0;
    if (output_frame == measure_frame) begin
      measure_points = 0;
      measure_total = 0;
      for (int r = first; r < first + frame_row_total[output_frame]; r++)
        measure_total += longint'(row_points(r));
    end
  endfunction

  // advance the count of leading rows that are fully out; a row without points stops it
  function automatic void advance_prefix();
    int first = frame_first_row[output_frame];
    int total = frame_row_total[output_frame];
    while (done_prefix[output_frame] < total) begin
      int r = first + done_prefix[output_frame];
      if (row_head[r] != row_first(r) + row_points(r) || row_points(r) == 0)
        break;
      done_prefix[output_frame]++;
      prefix_done_time[output_frame] = $realtime;
    end
  endfunction

  function automatic void take_point(bit [63:0] point);
    int r;
    int i;
    if (!point_row.exists(point)) begin
      fail($sformatf("frame %0d: point %016h is not a point of this frame", output_frame, point));
      return;
    end
    r = point_row[point];
    i = point_index[point];
    if (i < row_head[r]) begin
      fail($sformatf("%s: point %0d (%016h) repeated", row_name(r), i - row_first(r), point));
      return;
    end
    if (i > row_head[r]) begin
      fail($sformatf("%s: expected point %0d (%016h), seen point %0d (%016h)", row_name(r),
                     row_head[r] - row_first(r), point_lines[row_head[r]], i - row_first(r), point));
      row_head[r] = i;
    end

    // first point of a stripe row
    if (row_head[r] == row_first(r)) begin
      open_rows++;
      if (open_rows > max_open_rows)
        max_open_rows = open_rows;
      if (open_rows > LANES)
        fail($sformatf("%s starts while %0d stripe rows are already partly out", row_name(r), open_rows - 1));
      check_latency(r);
    end
    row_head[r]++;
    if (row_head[r] == row_first(r) + row_points(r)) begin
      open_rows--;
      advance_prefix();
    end

    points_out++;
    if (output_frame == measure_frame)
      measure();
  endfunction

  // A stripe row can wait for its own last beat and for the rows ahead of it in its lane. The lane
  // is known only for the first LANES rows of the first frame after a core reset, which go to the
  // idle lanes in order. Any other row is checked only when every earlier row of the frame is
  // already out, from the later of its last beat and that moment. pt_ready must be high throughout.
  function automatic void check_latency(int r);
    int cycles;
    real start;
    int first = frame_first_row[output_frame];
    if (!row_last_beat.exists(r))
      return;
    start = row_last_beat[r];
    if (!(fresh_frame[output_frame] && r - first < LANES)) begin
      if (done_prefix[output_frame] != r - first)
        return;
      if (prefix_done_time[output_frame] > start)
        start = prefix_done_time[output_frame];
    end
    if (ready_low_time >= start)
      return;
    cycles = int'(($realtime - start) / core_period);
    latency_checks++;
    if (cycles > latency_worst)
      latency_worst = cycles;
    if (cycles > LATENCY_BOUND)
      fail($sformatf("%s: first point %0d cycles after the row's last beat and the rows before it, bound %0d",
                     row_name(r), cycles, LATENCY_BOUND));
  endfunction

  // steady window: between the frame's first eighth and last eighth of points
  function automatic void measure();
    measure_points++;
    if (measure_points == measure_total / 8)
      measure_start = $realtime;
    if (measure_points == measure_total - measure_total / 8) begin
      measure_end = $realtime;
      measure_window_points = measure_points - measure_total / 8;
    end
  endfunction

  // one accepted output word
  function automatic void take_word(bit [3:0] count, bit last, bit [511:0] data);
    words_out++;
    if (output_frame < 0)
      open_output_frame();
    if (output_frame < 0)
      return;
    if (last) begin
      take_end_word(count, data);
      return;
    end
    if (count == 0 || int'(count) > LANES) begin
      fail($sformatf("frame %0d: word without pt_last carries pt_count %0d", output_frame, count));
      return;
    end
    for (int k = 0; k < int'(count); k++)
      take_point(data[64 * k +: 64]);
  endfunction

  function automatic void take_end_word(bit [3:0] count, bit [511:0] data);
    int first = frame_first_row[output_frame];
    int missing = 0;
    end_words++;
    if (count != 0 || data != 0)
      fail($sformatf("frame %0d: end word has pt_count %0d and data %s zero", output_frame, count,
                     data == 0 ? "" : "not"));
    for (int r = first; r < first + frame_row_total[output_frame]; r++)
      if (row_head[r] != row_first(r) + row_points(r)) begin
        if (missing == 0)
          fail($sformatf("frame %0d ended but %s still owes %0d points, next %016h", output_frame, row_name(r),
                         row_first(r) + row_points(r) - row_head[r], point_lines[row_head[r]]));
        missing++;
      end
    if (missing > 1)
      fail($sformatf("frame %0d ended with %0d stripe rows incomplete", output_frame, missing));
    if (axi_frame == output_frame && axi_owed_total != 0)
      fail($sformatf("frame %0d ended with %0d of its beats never read", output_frame, axi_owed_total));
    progress($sformatf("frame %0d complete (%0d points out so far)", output_frame, points_out));
    frames_done++;
    output_frame = -1;
  endfunction

endpackage
