`timescale 1ns/1ps

module thp_partition_tb;
  import thp_model_pkg::*;

  localparam int LATENCY = 15;                  // sampling edge to the edge that presents the line
  localparam int TONES = 512;
  localparam int RESET_MIN = 3;
  localparam int RUN_CYCLES = 60000;
  localparam int FILL_CYCLES = 700;
  localparam real DRIVE_SKEW = 1.0;

  // RUN SETTINGS
  real period_ns = 8.51;
  string test_name = "stream";
  int seed = 1;

  logic clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.51;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // DUT PORTS
  logic rst_n = 1'b0;
  logic tone_valid = 1'b0;
  logic [47:0] tone_data = '0;
  logic [8:0] tone_index = '0;
  logic coef_write = 1'b0;
  logic [2:0] coef_word = '0;
  logic [8:0] coef_index = '0;
  logic [63:0] coef_data = '0;
  wire line_valid;
  wire [95:0] line_data;
  logic scan_enable = 1'b0;
  logic test_mode = 1'b0;
  logic [3:0] scan_in = '0;
  wire [3:0] scan_out;

  thp_partition dut (
    .clk(clk),
    .rst_n(rst_n),
    .tone_valid(tone_valid),
    .tone_data(tone_data),
    .tone_index(tone_index),
    .coef_write(coef_write),
    .coef_word(coef_word),
    .coef_index(coef_index),
    .coef_data(coef_data),
    .line_valid(line_valid),
    .line_data(line_data),
    .scan_enable(scan_enable),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // ERROR REPORTING
  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 12)
      $display("MISMATCH %0t ps: %s", $time, message);
    else if (error_count == 13)
      $display("MISMATCH further mismatches not shown");
  endfunction

  // RANDOM NUMBERS
  // Own generator, so that a run repeats whatever the simulator seeds.
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0] ^ random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    return int'(random32() % limit);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [63:0] random64();
    return {random32(), random32()};
  endfunction

  // COEFFICIENT SETS
  // Three kinds: full-range fields, gentle ones that seldom saturate, and mode-off mixes.
  coef_set_t sets [$];
  int stored [TONES];                           // set in the SRAMs, -1 while unknown
  int hot_tones [12];
  int recent_tones [$];

  function automatic coef_set_t random_set();
    coef_set_t set;
    int kind;
    int mode;
    kind = random_below(8) == 0 ? 2 : random_below(2);
    for (int word = 0; word < 10; word++)
      set[32 * word +: 32] = random32();
    if (kind >= 1) begin
      for (int term = 0; term < 9; term++) begin
        set[72 + 20 * term +: 10] = 10'($signed(8'(random32())));
        set[82 + 20 * term +: 10] = 10'($signed(8'(random32())));
      end
      for (mode = 0; mode < 3; mode++) begin
        set[256 + 16 * mode +: 12] = 12'(1024 + random_below(2048));
        set[268 + 16 * mode +: 4] = 4'(1 + random_below(14));
      end
    end
    if (kind == 2) begin
      mode = random_below(3);
      set[268 + 16 * mode +: 4] = chance(50) ? 4'd15 : 4'd0;
    end
    return set;
  endfunction

  function automatic void note_recent(int tone);
    recent_tones.push_back(tone);
    if (recent_tones.size() > 6)
      void'(recent_tones.pop_front());
  endfunction

  // TONE POINTS
  // Points go to the port only for tones whose set the bench knows. Zero points give zero lines
  // with any set, so an SRAM word never written cannot change a result.
  function automatic logic [47:0] tone_points(bit known);
    logic [47:0] points;
    points = {16'(random32()), random32()};
    if (random_below(16) == 0)
      for (int field = 0; field < 6; field++)
        points[8 * field +: 8] = chance(50) ? 8'h7F : 8'h80;
    return known ? points : '0;
  endfunction

  // The port carries the low 8 bits of each axis. The model gets random upper bits, which the
  // normalising wrap must discard.
  function automatic lanes_t as_lanes(logic [47:0] points);
    lanes_t lanes;
    lanes = '0;
    for (int mode = 0; mode < 3; mode++) begin
      lanes[32 * mode +: 14] = {6'(random32()), points[16 * mode +: 8]};
      lanes[32 * mode + 16 +: 14] = {6'(random32()), points[16 * mode + 8 +: 8]};
    end
    return lanes;
  endfunction

  function automatic string lanes_text(logic [95:0] lanes);
    return $sformatf("A(%0d,%0d) B(%0d,%0d) P(%0d,%0d)",
                     $signed(lanes[15:0]), $signed(lanes[31:16]), $signed(lanes[47:32]),
                     $signed(lanes[63:48]), $signed(lanes[79:64]), $signed(lanes[95:80]));
  endfunction

  // PARTITION AS THE SPECIFICATION STATES IT
  typedef struct {
    longint due;
    longint sampled;
    int tone;
    int set_id;
    logic [95:0] expected;
  } flight_t;

  flight_t in_flight [$];
  flight_t due_entry;
  bit due_now = 1'b0;

  logic [63:0] collect_word [5];
  bit collect_known [5];
  bit write_pending = 1'b0;
  longint write_edge = 0;
  longint fifth_edge = -10;
  int write_tone = 0;
  int write_set = 0;
  int written_tone = -1;                        // tone written at the latest edge, else -1

  longint edge_number = 0;
  bit checking = 1'b0;
  logic [95:0] held_data = '0;
  bit held_known = 1'b0;

  // STATISTICS
  int outputs_checked = 0;
  int writes_done = 0;
  int writes_deferred = 0;
  int same_tone_meets = 0;
  int reads_after_write = 0;
  int back_to_back = 0;
  int commits_withdrawn = 0;
  int foreign_beats = 0;
  int idle_stretches = 0;
  int window_words [8];
  int resets = 0;
  int resets_minimum = 0;
  int writes_dropped = 0;
  int tones_lost = 0;
  int tones_in_reset = 0;
  int beats_in_reset = 0;
  int commits_in_reset = 0;
  int release_tones = 0;
  int release_beats = 0;
  int resets_after_line = 0;

  task automatic take_edge();
    int set_id;

    edge_number++;
    written_tone = -1;
    due_now = 1'b0;

    if (!rst_n) begin
      checking = 1'b1;
      if (tone_valid)
        tones_in_reset++;
      if (coef_write)
        beats_in_reset++;
      if (write_pending) begin
        writes_dropped++;
        note_recent(write_tone);
      end
      tones_lost += in_flight.size();
      in_flight.delete();
      write_pending = 1'b0;
      for (int word = 0; word < 5; word++)
        collect_known[word] = 1'b0;
      return;
    end

    // write of a collected set
    if (write_pending && write_edge == edge_number) begin
      stored[write_tone] = write_set;
      write_pending = 1'b0;
      written_tone = write_tone;
      writes_done++;
      note_recent(write_tone);
    end

    // beat
    if (coef_write) begin
      if (coef_word > 3'd4)
        $fatal(1, "BENCH FAIL: bench drove beat number %0d", coef_word);
      collect_word[coef_word] = coef_data;
      collect_known[coef_word] = 1'b1;
      if (coef_word == 3'd4) begin
        coef_set_t set;
        for (int word = 0; word < 5; word++) begin
          if (!collect_known[word])
            $fatal(1, "BENCH FAIL: fifth beat at edge %0d without a whole set", edge_number);
          set[64 * word +: 64] = collect_word[word];
        end
        sets.push_back(set);
        write_set = sets.size() - 1;
        write_tone = int'(coef_index);
        write_pending = 1'b1;
        write_edge = tone_valid ? edge_number + 2 : edge_number + 1;
        fifth_edge = edge_number;
        if (tone_valid) begin
          writes_deferred++;
          if (tone_index == coef_index)
            same_tone_meets++;
        end
      end
    end

    // tone
    if (tone_valid) begin
      flight_t entry;
      set_id = stored[tone_index];
      if (set_id < 0 && tone_data != '0)
        $fatal(1, "BENCH FAIL: points on tone %0d whose set the bench does not know", tone_index);
      entry.due = edge_number + LATENCY;
      entry.sampled = edge_number;
      entry.tone = int'(tone_index);
      entry.set_id = set_id;
      entry.expected = set_id < 0 ? '0 : precode(sets[set_id], as_lanes(tone_data));
      in_flight.push_back(entry);
      if (written_tone == int'(tone_index) && edge_number == fifth_edge + 1)
        reads_after_write++;
    end

    if (in_flight.size() > 0 && in_flight[0].due == edge_number) begin
      due_entry = in_flight.pop_front();
      due_now = 1'b1;
    end
  endtask

  // LINE PORT CHECK
  // Runs just after each edge, so the outputs are those presented from that edge.
  task automatic check_lines();
    if (!checking)
      return;
    if (due_now) begin
      if (line_valid !== 1'b1)
        fail($sformatf("tone %0d sampled at edge %0d: line_valid low at edge %0d",
                       due_entry.tone, due_entry.sampled, edge_number));
      if (line_data !== due_entry.expected)
        fail($sformatf("tone %0d sampled at edge %0d with set %0d: expected %s, got %s", due_entry.tone,
                       due_entry.sampled, due_entry.set_id, lanes_text(due_entry.expected),
                       lanes_text(line_data)));
      held_data = line_data;
      held_known = 1'b1;
      outputs_checked++;
    end else begin
      if (line_valid !== 1'b0)
        fail($sformatf("line_valid high at edge %0d with no tone due", edge_number));
      if (held_known && line_data !== held_data)
        fail($sformatf("line_data changed at edge %0d while line_valid is low: held %s, now %s",
                       edge_number, lanes_text(held_data), lanes_text(line_data)));
    end
  endtask

  // The partition's flops clear as soon as rst_n falls, so a line presented on the edge before
  // a reset is withdrawn within that cycle.
  task automatic check_reset_hold();
    if (checking && !rst_n && line_valid !== 1'b0)
      fail($sformatf("line_valid high after edge %0d while rst_n is low", edge_number));
  endtask

  // STIMULUS SETTINGS BY RUN
  bit free_bus = 1'b0;                          // bus lines random in every cycle with the strobe low
  bit with_resets = 1'b0;
  int commit_percent = 10;
  int meet_percent = 25;
  int foreign_percent = 6;
  bit filling = 1'b1;
  bit draining = 1'b0;

  // STIMULUS STATE
  int activity = 2;                             // 0 idle, 1 sparse, 2 full rate
  int activity_left = 0;
  longint last_pulse = -1;                      // -1 after a reset, when any phase may follow
  int own_next = -1;
  bit own_withdrawn = 1'b0;
  int own_tone = 0;
  coef_set_t own_set;
  longint meet_edge = -1;
  bit meet_same = 1'b0;
  int foreign_next = -1;
  bit foreign_withdrawn = 1'b0;
  int reset_left = 4;
  longint reset_at = -1;
  longint last_write_seen = -1;

  function automatic int pick_tone();
    int choice;
    choice = random_below(100);
    if (choice < 30 && write_pending)
      return write_tone;
    if (choice < 40 && recent_tones.size() > 0)
      return recent_tones[random_below(recent_tones.size())];
    if (choice < 75)
      return hot_tones[random_below(12)];
    return random_below(TONES);
  endfunction

  function automatic bit tone_known(int tone, longint at_edge);
    if (stored[tone] >= 0)
      return 1'b1;
    return write_pending && write_tone == tone && write_edge <= at_edge;
  endfunction

  function automatic void start_reset(longint at_edge);
    int length;
    int choice;
    choice = random_below(100);
    if (choice < 50)
      length = RESET_MIN;
    else if (choice < 80)
      length = RESET_MIN + 1 + random_below(3);
    else
      length = 10 + random_below(15);
    reset_left = length - 1;
    resets++;
    if (length == RESET_MIN)
      resets_minimum++;
    if (due_now)
      resets_after_line++;
    own_next = -1;
    foreign_next = -1;
    meet_edge = -1;
    if (at_edge == reset_at)
      reset_at = -1;
  endfunction

  task automatic drive_next();
    longint next_edge;
    bit next_rst;
    bit releasing;
    bit pulse;
    bit own_beat;
    bit window;
    int tone;

    next_edge = edge_number + 1;

    // resets around a fifth beat: before the write, at a deferred write, just after the write
    if (reset_at >= 0 && reset_at < next_edge)
      reset_at = -1;
    if (with_resets && rst_n && edge_number == fifth_edge && reset_at < 0) begin
      case (random_below(12))
        0: reset_at = edge_number + 1;
        1: reset_at = write_edge;
        2: reset_at = write_edge + 1;
        default: ;
      endcase
    end

    // reset
    next_rst = 1'b1;
    if (reset_left > 0) begin
      next_rst = 1'b0;
      reset_left--;
    end else if (with_resets && !filling && !draining &&
                 (next_edge == reset_at || random_below(400) == 0)) begin
      start_reset(next_edge);
      next_rst = 1'b0;
    end
    releasing = next_rst && !rst_n;
    if (releasing)
      last_pulse = -1;

    // tone activity
    if (activity_left == 0) begin
      activity = chance(20) ? 0 : (chance(60) ? 2 : 1);
      activity_left = activity == 0 ? 20 + random_below(280) : 50 + random_below(350);
      if (activity == 0)
        idle_stretches++;
    end
    activity_left--;
    if (filling)
      activity = 2;

    // tone
    pulse = 1'b0;
    if (!draining && (last_pulse < 0 || (next_edge - last_pulse) % 4 == 0)) begin
      if (next_edge == meet_edge)
        pulse = 1'b1;
      else if (releasing && with_resets)
        pulse = chance(60);
      else if (activity == 2)
        pulse = 1'b1;
      else if (activity == 1)
        pulse = chance(30);
    end
    if (pulse) begin
      tone = (next_edge == meet_edge && meet_same) ? own_tone : pick_tone();
      last_pulse = next_edge;
      tone_valid = 1'b1;
      tone_index = 9'(tone);
      tone_data = tone_points(tone_known(tone, next_edge));
      if (releasing)
        release_tones++;
    end else begin
      tone_valid = 1'b0;
      tone_index = 9'(random32());
      tone_data = {16'(random32()), random32()};
    end
    if (next_edge == meet_edge)
      meet_edge = -1;

    // own commit
    own_beat = 1'b0;
    if (own_next < 0 && foreign_next < 0 && !write_pending && !draining) begin
      bit start;
      start = chance(commit_percent) || filling;
      if (writes_done > 0 && last_write_seen != writes_done && edge_number == write_edge &&
          chance(20))
        start = 1'b1;
      if (releasing && with_resets && chance(50))
        start = 1'b1;
      if (!next_rst)
        start = reset_left >= 4 && chance(50);
      if (start) begin
        own_next = 0;
        own_tone = chance(60) ? hot_tones[random_below(12)] : random_below(TONES);
        own_set = random_set();
        own_withdrawn = !filling && next_rst && chance(4);
        meet_same = chance(50);
        if (!own_withdrawn && chance(meet_percent) &&
            (last_pulse < 0 || (next_edge + 4 - last_pulse) % 4 == 0))
          meet_edge = next_edge + 4;
        if (writes_done > 0 && edge_number == write_edge && last_write_seen != writes_done)
          back_to_back++;
        if (releasing && with_resets)
          release_beats++;
        if (!next_rst) begin
          commits_in_reset++;
          note_recent(own_tone);
        end
        if (own_withdrawn) begin
          commits_withdrawn++;
          note_recent(own_tone);
        end
      end
    end
    last_write_seen = writes_done;
    if (own_next >= 0) begin
      own_beat = 1'b1;
      coef_write = 1'b1;
      coef_word = 3'(own_next);
      coef_index = 9'(own_tone);
      coef_data = own_set[64 * own_next +: 64];
      own_next++;
      if (own_next == 5 || (own_withdrawn && own_next == 4))
        own_next = -1;
    end

    // other partitions' beats and the idle bus
    // The top holds the bus lines between beats. With free_bus they take any value while the
    // strobe is low, also between a fifth beat and its write.
    window = write_pending && next_edge <= write_edge;
    if (!own_beat) begin
      coef_write = 1'b0;
      if (free_bus && (window || chance(50))) begin
        coef_word = 3'(random32());
        coef_index = 9'(random32());
        coef_data = random64();
        if (window && write_edge == fifth_edge + 2 && next_edge == fifth_edge + 1)
          window_words[coef_word]++;
      end else if (!window && !draining && (foreign_next >= 0 || chance(foreign_percent))) begin
        if (foreign_next < 0) begin
          foreign_next = 0;
          foreign_withdrawn = chance(10);
          coef_index = 9'(random32());
        end
        coef_word = 3'(foreign_next);
        coef_data = random64();
        foreign_beats++;
        foreign_next++;
        if (foreign_next == 5 || (foreign_withdrawn && foreign_next == 4))
          foreign_next = -1;
      end
    end

    rst_n = next_rst;
  endtask

  // WATCHDOG
  initial begin
    #(1.0);
    #(period_ns * real'(RUN_CYCLES + 2000));
    $display("BENCH FAIL watchdog: the run did not end in time");
    $finish;
  end

  // RUN
  function automatic void require(string what, int count, int least);
    if (count < least) begin
      error_count++;
      $display("MISMATCH the run gave %0d of %s, fewer than %0d", count, what, least);
    end
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
    for (int tone = 0; tone < TONES; tone++)
      stored[tone] = -1;
    for (int slot = 0; slot < 12; slot++)
      hot_tones[slot] = random_below(TONES);
    for (int word = 0; word < 8; word++)
      window_words[word] = 0;
    for (int word = 0; word < 5; word++)
      collect_known[word] = 1'b0;

    case (test_name)
      "stream": begin
        commit_percent = 8;
        meet_percent = 30;
      end
      "bus": begin
        free_bus = 1'b1;
        commit_percent = 12;
        meet_percent = 80;
      end
      "reset": begin
        with_resets = 1'b1;
        commit_percent = 10;
        meet_percent = 40;
      end
      default: $fatal(1, "BENCH FAIL: unknown test %s", test_name);
    endcase
    $display("NOTE test %s, seed %0d", test_name, seed);

    for (int step = 0; step < RUN_CYCLES; step++) begin
      @(posedge clk);
      #(DRIVE_SKEW);
      take_edge();
      check_lines();
      if (step == FILL_CYCLES)
        filling = 1'b0;
      if (step == RUN_CYCLES - LATENCY - 10)
        draining = 1'b1;
      drive_next();
      #(DRIVE_SKEW);
      check_reset_hold();
    end

    if (in_flight.size() > 0)
      fail($sformatf("%0d tones still in flight at the end", in_flight.size()));

    // what the run covered
    $display("NOTE lines checked %0d, writes %0d, deferred %0d (same tone %0d), read after write %0d",
             outputs_checked, writes_done, writes_deferred, same_tone_meets, reads_after_write);
    $display("NOTE back to back %0d, withdrawn %0d, other partitions' beats %0d, idle stretches %0d",
             back_to_back, commits_withdrawn, foreign_beats, idle_stretches);
    require("lines checked", outputs_checked, 2000);
    require("writes", writes_done, 200);
    require("deferred writes", writes_deferred, 20);
    require("deferred writes of the tone read", same_tone_meets, 5);
    require("reads right after a write", reads_after_write, 3);
    require("idle stretches", idle_stretches, 3);
    if (test_name == "stream") begin
      require("back-to-back commits", back_to_back, 5);
      require("withdrawn commits", commits_withdrawn, 5);
      require("other partitions' beats", foreign_beats, 200);
    end
    if (test_name == "bus") begin
      $display("NOTE beat numbers between a fifth beat and its deferred write: %0d %0d %0d %0d %0d %0d %0d %0d",
               window_words[0], window_words[1], window_words[2], window_words[3],
               window_words[4], window_words[5], window_words[6], window_words[7]);
      for (int word = 0; word < 5; word++)
        require($sformatf("beat number %0d before a deferred write", word), window_words[word], 5);
    end
    if (test_name == "reset") begin
      $display("NOTE resets %0d (%0d of %0d cycles, %0d just after a line), writes dropped %0d, tones lost %0d",
               resets, resets_minimum, RESET_MIN, resets_after_line, writes_dropped, tones_lost);
      $display("NOTE in reset: tones %0d, beats %0d, commits %0d; at release: tones %0d, commits %0d",
               tones_in_reset, beats_in_reset, commits_in_reset, release_tones, release_beats);
      require("resets", resets, 40);
      require("resets of minimum length", resets_minimum, 15);
      require("resets just after a line", resets_after_line, 5);
      require("writes dropped by a reset", writes_dropped, 5);
      require("tones lost in a reset", tones_lost, 20);
      require("tones presented in reset", tones_in_reset, 10);
      require("commits presented in reset", commits_in_reset, 3);
      require("tones at the first edge after reset", release_tones, 5);
      require("commits at the first edge after reset", release_beats, 5);
    end

    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d mismatches", error_count);
    $finish;
  end

endmodule
