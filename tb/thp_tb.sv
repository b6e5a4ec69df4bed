`timescale 1ns/1ps

module thp_tb;
  import thp_model_pkg::*;

  // TIMING CONSTANTS
  localparam int LATENCY = 22;
  localparam real HCLK_PERIOD = 10.0;
  localparam real HCLK_PHASE = 3.217;           // odd offset, never on a clk edge
  localparam real RESET_MIN_NS = 40.0;          // four hclk cycles
  localparam int SNAPSHOT_AGE = 24;             // clk cycles a counter snapshot may lag (about 150 ns)
  localparam int COMMIT_TIMEOUT = 400;          // hclk cycles
  localparam int COMMIT_READS = 40;             // back-to-back reads that outlast a commit handshake
  localparam int TONES = 2048;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_COUNTER_CLEAR = 12'h010;
  localparam logic [11:0] ADDR_DROP_COUNT = 12'h014;
  localparam logic [11:0] ADDR_SEQUENCE_COUNT = 12'h018;
  localparam logic [11:0] ADDR_OVERRUN_COUNT = 12'h01C;
  localparam logic [11:0] ADDR_STAGE0 = 12'h040;
  localparam logic [11:0] ADDR_COMMIT = 12'h068;
  localparam logic [11:0] ADDR_POWER0_LO = 12'h080;
  localparam logic [31:0] ID_VALUE = 32'h5448_0101;

  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_ANY = 2;
  localparam int RESP_MAIN = 3;                 // ERROR exactly while MAIN_RESET holds in the address phase

  // RUN SETTINGS
  real period_ns = 8.51;
  string test_name = "workload";
  int seed = 1;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.51;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(HCLK_PHASE);
    forever begin
      hclk = ~hclk;
      #(HCLK_PERIOD / 2.0);
    end
  end

  // DUT PORTS
  logic s_axis_tvalid = 1'b0;
  logic [95:0] s_axis_tdata = '0;
  logic [15:0] s_axis_tuser = '0;
  wire m_axis_tvalid;
  wire [95:0] m_axis_tdata;
  wire [15:0] m_axis_tuser;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic foreign_wait = 1'b0;                    // wait state of another slave on the bus
  wire ahb_hready;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [31:0] ahb_hrdata;
  wire irq;
  logic scan_enable = 1'b0;
  logic test_mode = 1'b0;
  logic [19:0] scan_in = '0;
  wire [19:0] scan_out;

  assign ahb_hready = ahb_hreadyout & ~foreign_wait;

  thp_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .irq(irq),
    .scan_enable(scan_enable),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // ERROR REPORTING
  int error_count = 0;
  bit checking = 1'b0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 12)
      $display("MISMATCH %0t ps: %s", $time, message);
    else if (error_count == 13)
      $display("MISMATCH further mismatches not shown");
  endfunction

  function automatic void note(string message);
    $display("NOTE %0t ps: %s", $time, message);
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

  function automatic logic [95:0] random96();
    return {random32(), random32(), random32()};
  endfunction

  // COEFFICIENT SETS AND STORE STATE
  coef_set_t sets [$];
  int current_set [TONES];                      // -1 while the SRAM contents are unknown
  int pending_set [TONES];                      // -1 unless a commit of the tone is open
  int output_set [TONES];                       // newest set seen on the output, -1 before
  initial begin
    for (int tone = 0; tone < TONES; tone++) begin
      current_set[tone] = -1;
      pending_set[tone] = -1;
      output_set[tone] = -1;
    end
  end

  function automatic int add_set(coef_set_t set);
    sets.push_back(set);
    return sets.size() - 1;
  endfunction

  // Three kinds: full-range fields, gentle ones that seldom saturate, and mode-off mixes.
  function automatic int random_set(int kind);
    coef_set_t set;
    int loading;
    set = {random32(), random32(), random32(), random32(), random32(),
           random32(), random32(), random32(), random32(), random32()};
    if (kind >= 1) begin
      for (int line = 0; line < 3; line++)
        for (int mode = 0; mode < 3; mode++) begin
          set[72 + 20 * (3 * line + mode) +: 10] = 10'($signed(8'(random32())));
          set[72 + 20 * (3 * line + mode) + 10 +: 10] = 10'($signed(8'(random32())));
        end
      for (int mode = 0; mode < 3; mode++) begin
        set[256 + 16 * mode +: 12] = 12'(1024 + random_below(2048));
        set[256 + 16 * mode + 12 +: 4] = 4'(1 + random_below(14));
      end
    end
    if (kind == 2) begin
      loading = random_below(3);
      set[256 + 16 * loading + 12 +: 4] = (random32() & 1) ? 4'd15 : 4'd0;
    end
    return add_set(set);
  endfunction

  function automatic int random_kind_set();
    return random_set(random_below(8) == 0 ? 2 : random_below(2));
  endfunction

  function automatic bit tone_known(int tone);
    return current_set[tone] >= 0;
  endfunction

  function automatic bit lanes_zero(logic [95:0] tdata);
    for (int mode = 0; mode < 3; mode++)
      if (tdata[32 * mode +: 14] != 0 || tdata[32 * mode + 16 +: 14] != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  // Unprogrammed tones get zero points (bits outside the points stay random), which give zero
  // outputs with any coefficients, so the bench does not depend on the SRAMs' power-up contents.
  function automatic logic [95:0] tone_data(int tone);
    logic [95:0] data;
    data = random96();
    if (random_below(16) == 0)
      for (int mode = 0; mode < 3; mode++) begin
        data[32 * mode +: 14] = (random32() & 1) ? 14'h1FFF : 14'h2000;
        data[32 * mode + 16 +: 14] = (random32() & 1) ? 14'h1FFF : 14'h2000;
      end
    if (!tone_known(tone))
      for (int mode = 0; mode < 3; mode++) begin
        data[32 * mode +: 14] = '0;
        data[32 * mode + 16 +: 14] = '0;
      end
    return data;
  endfunction

  // INPUT STREAM DRIVER
  typedef struct {
    bit valid;
    logic [15:0] user;
    bit own_data;
    logic [95:0] data;
  } beat_t;

  beat_t stream_queue [$];

  function automatic logic [15:0] tone_user(int tone, bit start);
    logic [15:0] user;
    user = 16'(random32());
    user[10:0] = 11'(tone);
    user[11] = start;
    return user;
  endfunction

  function automatic void push_tone(int tone);
    beat_t beat;
    beat.valid = 1'b1;
    beat.user = tone_user(tone, tone == 0);
    beat.own_data = 1'b0;
    beat.data = '0;
    stream_queue.push_back(beat);
  endfunction

  function automatic void push_beat(logic [15:0] user);
    beat_t beat;
    beat.valid = 1'b1;
    beat.user = user;
    beat.own_data = 1'b0;
    beat.data = '0;
    stream_queue.push_back(beat);
  endfunction

  function automatic void push_data(logic [15:0] user, logic [95:0] data);
    beat_t beat;
    beat.valid = 1'b1;
    beat.user = user;
    beat.own_data = 1'b1;
    beat.data = data;
    stream_queue.push_back(beat);
  endfunction

  function automatic void push_idle(int cycles);
    beat_t beat;
    beat.valid = 1'b0;
    beat.user = '0;
    beat.own_data = 1'b0;
    beat.data = '0;
    for (int count = 0; count < cycles; count++)
      stream_queue.push_back(beat);
  endfunction

  function automatic void push_symbol();
    for (int tone = 0; tone < TONES; tone++)
      push_tone(tone);
  endfunction

  // Inputs change a little after the clock edge, so no sampling order between processes matters.
  localparam real DRIVE_SKEW = 1.0;

  always @(posedge clk) begin
    beat_t beat;
    if (stream_queue.size() > 0)
      beat = stream_queue.pop_front();
    else
      beat.valid = 1'b0;
    #(DRIVE_SKEW);
    s_axis_tvalid = beat.valid;
    if (beat.valid) begin
      s_axis_tuser = beat.user;
      s_axis_tdata = beat.own_data ? beat.data : tone_data(int'(beat.user[10:0]));
    end else begin
      s_axis_tuser = 16'(random32());
      s_axis_tdata = random96();
    end
  end

  task automatic wait_stream_empty();
    while (stream_queue.size() > 0)
      @(posedge clk);
    repeat (LATENCY + 4)
      @(posedge clk);
  endtask

  // MAIN RESET AS THE SPECIFICATION STATES IT
  // Two clk flops without a clear: a beat sampled while the second one is low is ignored, and
  // the output beat sampled on the edge that lowers it is the last one delivered.
  logic main_sync1 = 1'b0;
  logic main_sync2 = 1'b0;
  longint cycle = 0;

  // OUTPUT EXPECTATIONS
  typedef struct {
    longint due;
    longint sampled;
    int tone;
    logic [15:0] user;
    logic [95:0] expect_old;
    logic [95:0] expect_new;
    int old_set;
    int new_set;
  } expect_t;

  expect_t expect_queue [$];

  // stream rule state
  bit have_previous = 1'b0;
  int previous_tone = 0;
  bit accepted_valid [4];
  longint accepted_cycle [4];
  initial begin
    for (int part = 0; part < 4; part++) begin
      accepted_valid[part] = 1'b0;
      accepted_cycle[part] = 0;
    end
  end

  // counters as the main side holds them, with the range left open by a clear in flight
  typedef struct {
    longint high;
    longint low;
    longint since_open;
    bit clear_open;
  } counter_t;

  counter_t drop_counter = '{0, 0, 0, 1'b0};
  counter_t sequence_counter = '{0, 0, 0, 1'b0};

  localparam int HISTORY = 1024;
  longint drop_low_history [HISTORY];
  longint drop_high_history [HISTORY];
  longint sequence_low_history [HISTORY];
  longint sequence_high_history [HISTORY];
  int history_count = 0;
  initial begin
    for (int entry = 0; entry < HISTORY; entry++) begin
      drop_low_history[entry] = 0;
      drop_high_history[entry] = 0;
      sequence_low_history[entry] = 0;
      sequence_high_history[entry] = 0;
    end
  end

  function automatic void count_event(ref counter_t counter);
    counter.high++;
    counter.since_open++;
    if (!counter.clear_open)
      counter.low++;
  endfunction

  function automatic void counter_reset(ref counter_t counter);
    counter.high = 0;
    counter.low = 0;
    counter.since_open = 0;
  endfunction

  function automatic void counter_clear_open(ref counter_t counter);
    counter.clear_open = 1'b1;
    counter.since_open = 0;
    counter.low = 0;
  endfunction

  function automatic void counter_clear_close(ref counter_t counter);
    if (counter.clear_open) begin
      counter.clear_open = 1'b0;
      counter.high = counter.since_open;
      counter.low = 0;
    end
  endfunction

  // power sums of the output stream
  typedef struct {
    longint sums [3];
    longint closed_cycle;
  } result_t;

  result_t power_results [$];
  longint power_sums [3] = '{0, 0, 0};
  bit power_started = 1'b0;
  int power_next = 0;                            // first result not yet read or passed over
  bit redelivery = 1'b0;                         // after hresetn the last result may come again

  // output stream figures
  longint output_beats = 0;
  longint first_output_cycle = -1;
  longint last_output_cycle = -1;
  int latency_seen_min = 1000;
  int latency_seen_max = 0;
  logic [95:0] held_data = '0;
  logic [15:0] held_user = '0;
  bit held_known = 1'b0;
  longint last_start_output_cycle = -1;
  longint accepted_beats = 0;
  longint dropped_beats = 0;
  longint ignored_beats = 0;

  function automatic string lanes_text(logic [95:0] lanes);
    return $sformatf("A(%0d,%0d) B(%0d,%0d) P(%0d,%0d)",
                     $signed(lanes[15:0]), $signed(lanes[31:16]), $signed(lanes[47:32]),
                     $signed(lanes[63:48]), $signed(lanes[79:64]), $signed(lanes[95:80]));
  endfunction

  function automatic logic [95:0] expected_for(int set_id, logic [95:0] tdata, int tone);
    if (set_id < 0) begin
      if (!lanes_zero(tdata))
        $fatal(1, "BENCH FAIL: bench drove points on tone %0d whose coefficients it does not know", tone);
      return '0;
    end
    return precode(sets[set_id], tdata);
  endfunction

  function automatic void check_output(expect_t entry);
    bit old_match, new_match;
    int latency;
    old_match = m_axis_tdata == entry.expect_old;
    new_match = entry.new_set >= 0 && m_axis_tdata == entry.expect_new;
    if (m_axis_tuser != entry.user)
      fail($sformatf("tone %0d: tuser expected %h, got %h", entry.tone, entry.user, m_axis_tuser));
    if (entry.new_set >= 0 && output_set[entry.tone] == entry.new_set && !new_match)
      old_match = 1'b0;
    if (!old_match && !new_match) begin
      if (entry.new_set >= 0)
        fail($sformatf("tone %0d sampled at cycle %0d: expected old set %s or new set %s, got %s",
                       entry.tone, entry.sampled, lanes_text(entry.expect_old),
                       lanes_text(entry.expect_new), lanes_text(m_axis_tdata)));
      else
        fail($sformatf("tone %0d sampled at cycle %0d: expected %s, got %s", entry.tone, entry.sampled,
                       lanes_text(entry.expect_old), lanes_text(m_axis_tdata)));
    end else if (new_match && !old_match) begin
      output_set[entry.tone] = entry.new_set;
      if (pending_set[entry.tone] == entry.new_set) begin
        current_set[entry.tone] = entry.new_set;
        pending_set[entry.tone] = -1;
      end
    end
    latency = int'(cycle - entry.sampled);
    if (latency < latency_seen_min)
      latency_seen_min = latency;
    if (latency > latency_seen_max)
      latency_seen_max = latency;
  endfunction

  function automatic void power_beat();
    if (m_axis_tuser[11]) begin
      if (power_started) begin
        result_t result;
        for (int line = 0; line < 3; line++)
          result.sums[line] = power_sums[line];
        result.closed_cycle = cycle;
        power_results.push_back(result);
      end
      power_started = 1'b1;
      for (int line = 0; line < 3; line++)
        power_sums[line] = 0;
      last_start_output_cycle = cycle;
    end
    if (power_started)
      for (int line = 0; line < 3; line++)
        power_sums[line] = (power_sums[line] + line_energy(m_axis_tdata, line)) & ((longint'(1) << 43) - 1);
  endfunction

  // REFERENCE VECTORS
  localparam string CASE_COUNTS = "tests/cases/case_counts.hex";
  localparam string CASE_SETS = "tests/cases/coefficient_sets.hex";
  localparam string CASE_TONES = "tests/cases/tones.hex";
  localparam int CASE_SETS_MAX = 1024;
  localparam int CASE_TONES_MAX = 4096;

  logic [31:0] case_counts [2];
  logic [31:0] case_set_words [10 * CASE_SETS_MAX];
  logic [95:0] case_tone_words [4 * CASE_TONES_MAX];

  bit vector_checking = 1'b0;
  int vector_seen = 0;
  int vector_tones = 0;

  // SCOREBOARD ON EVERY CLK EDGE
  always @(posedge clk) begin
    bit in_reset, sequence_error, dropped;
    int tone, part;
    expect_t entry;

    cycle++;
    in_reset = !main_sync2;
    main_sync2 = main_sync1;
    main_sync1 = rst_n;

    if (checking) begin
      // output side
      if (in_reset) begin
        if (m_axis_tvalid)
          fail("m_axis_tvalid high while the main domain is in reset");
        expect_queue.delete();
        held_known = 1'b0;
        power_started = 1'b0;
      end else begin
        while (expect_queue.size() > 0 && expect_queue[0].due < cycle) begin
          fail($sformatf("tone %0d sampled at cycle %0d: no output beat at cycle %0d",
                         expect_queue[0].tone, expect_queue[0].sampled, expect_queue[0].due));
          void'(expect_queue.pop_front());
        end
        if (m_axis_tvalid) begin
          if (expect_queue.size() > 0 && expect_queue[0].due == cycle) begin
            entry = expect_queue.pop_front();
            check_output(entry);
          end else
            fail($sformatf("output beat of tone %0d at cycle %0d that no input explains",
                           m_axis_tuser[10:0], cycle));
          if (vector_checking) begin
            if (vector_seen < vector_tones &&
                (m_axis_tdata != case_tone_words[4 * vector_seen + 3] ||
                 m_axis_tuser != case_tone_words[4 * vector_seen + 1][15:0]))
              fail($sformatf("reference tone %0d: reference %s user %h, got %s user %h", vector_seen,
                             lanes_text(case_tone_words[4 * vector_seen + 3]),
                             case_tone_words[4 * vector_seen + 1][15:0], lanes_text(m_axis_tdata), m_axis_tuser));
            vector_seen++;
          end
          output_beats++;
          if (first_output_cycle < 0)
            first_output_cycle = cycle;
          last_output_cycle = cycle;
          power_beat();
          held_data = m_axis_tdata;
          held_user = m_axis_tuser;
          held_known = 1'b1;
        end else begin
          if (expect_queue.size() > 0 && expect_queue[0].due == cycle) begin
            fail($sformatf("tone %0d sampled at cycle %0d: no output beat at cycle %0d",
                           expect_queue[0].tone, expect_queue[0].sampled, cycle));
            void'(expect_queue.pop_front());
          end
          if (held_known && (m_axis_tdata != held_data || m_axis_tuser != held_user))
            fail("m_axis_tdata or m_axis_tuser changed while m_axis_tvalid was low");
        end
      end

      // input side
      if (in_reset) begin
        have_previous = 1'b0;
        for (int index = 0; index < 4; index++)
          accepted_valid[index] = 1'b0;
        counter_reset(drop_counter);
        counter_reset(sequence_counter);
        if (s_axis_tvalid)
          ignored_beats++;
      end else if (s_axis_tvalid) begin
        tone = int'(s_axis_tuser[10:0]);
        part = tone % 4;
        sequence_error = s_axis_tuser[11] != (tone == 0);
        if (have_previous && tone != (previous_tone + 1) % TONES)
          sequence_error = 1'b1;
        have_previous = 1'b1;
        previous_tone = tone;
        dropped = accepted_valid[part] && cycle - accepted_cycle[part] < 4;
        if (sequence_error)
          count_event(sequence_counter);
        if (dropped) begin
          count_event(drop_counter);
          dropped_beats++;
        end else begin
          accepted_valid[part] = 1'b1;
          accepted_cycle[part] = cycle;
          accepted_beats++;
          entry.due = cycle + LATENCY;
          entry.sampled = cycle;
          entry.tone = tone;
          entry.user = s_axis_tuser;
          entry.old_set = current_set[tone];
          entry.new_set = pending_set[tone];
          if (entry.new_set == entry.old_set)
            entry.new_set = -1;
          entry.expect_old = expected_for(entry.old_set, s_axis_tdata, tone);
          entry.expect_new = '0;
          if (entry.new_set >= 0)
            entry.expect_new = expected_for(entry.new_set, s_axis_tdata, tone);
          expect_queue.push_back(entry);
        end
      end

      // counter history, kept while the main domain runs
      if (!in_reset) begin
        drop_low_history[history_count % HISTORY] = drop_counter.low;
        drop_high_history[history_count % HISTORY] = drop_counter.high;
        sequence_low_history[history_count % HISTORY] = sequence_counter.low;
        sequence_high_history[history_count % HISTORY] = sequence_counter.high;
        history_count++;
      end
    end
  end

  // FABRIC SIDE AS THE SPECIFICATION STATES IT
  logic fabric_sync1 = 1'b0;
  logic fabric_sync2 = 1'b0;
  longint hcycle = 0;
  longint fabric_release_cycle = 0;             // clk cycle of the last hresetn release

  // MAIN_RESET as the fabric side registers it: set at the first hclk edge after rst_n falls,
  // cleared at the third after it rises (the first in test mode), and held at 1 while the fabric
  // side is in reset. The address phase that ends at an edge is judged by the value before it.
  int main_high_edges = 0;
  bit main_flag = 1'b1;
  bit main_flag_before = 1'b1;
  bit fabric_taking = 1'b0;                      // a transfer at the latest edge is taken
  real last_hclk_ns = 0.0;
  real main_rise_ns = 0.0;

  always @(posedge hclk) begin
    hcycle++;
    last_hclk_ns = $realtime;
    if (fabric_sync1 && !fabric_sync2)
      fabric_release_cycle = cycle;
    if (!rst_n)
      main_high_edges = 0;
    else if (main_high_edges < 3)
      main_high_edges++;
    main_flag_before = main_flag;
    if (test_mode) begin
      main_flag = !hresetn || !rst_n;
      fabric_taking = hresetn;
    end else begin
      main_flag = !fabric_sync2 || !fabric_sync1 || main_high_edges < 3;
      fabric_taking = fabric_sync2;
    end
    fabric_sync2 <= fabric_sync1;
    fabric_sync1 <= hresetn;
  end

  // AHB-LITE MASTER
  typedef struct {
    bit write;
    bit select;
    logic [1:0] trans;
    logic [11:0] address;
    logic [2:0] size;
    logic [31:0] wdata;
    int expect_resp;
    logic [31:0] rdata;
    bit error;
    bit taken;
    bit main_flag;                              // MAIN_RESET in the data phase
    real sample_ns;                             // hclk edge that ends the data phase
  } ahb_op_t;

  ahb_op_t ahb_ops [$];
  bit ahb_busy = 1'b0;
  bit data_phase = 1'b0;

  // Runs the listed transfers back to back, address phase of one in the data phase of the last.
  task automatic ahb_execute();
    int issue, in_data, on_bus, wait_cycles;
    bit first_error, start_data, end_data;
    while (ahb_busy)
      @(posedge hclk);
    ahb_busy = 1'b1;
    issue = 0;
    in_data = -1;
    on_bus = -1;
    wait_cycles = 0;
    first_error = 1'b0;
    forever begin
      @(posedge hclk);
      start_data = 1'b0;
      end_data = 1'b0;

      // data phase
      if (in_data >= 0) begin
        if (!ahb_hreadyout) begin
          if (!ahb_hresp)
            fail($sformatf("AHB wait state without ERROR at %h", ahb_ops[in_data].address));
          if (first_error)
            fail($sformatf("AHB ERROR response longer than two cycles at %h", ahb_ops[in_data].address));
          first_error = 1'b1;
          wait_cycles++;
          if (wait_cycles > 16) begin
            fail("AHB slave hangs with HREADYOUT low");
            in_data = -1;
            end_data = 1'b1;
          end
        end else begin
          ahb_ops[in_data].rdata = ahb_hrdata;
          ahb_ops[in_data].error = ahb_hresp;
          ahb_ops[in_data].sample_ns = $realtime;
          if (ahb_hresp && !first_error)
            fail($sformatf("AHB ERROR response without its first cycle at %h", ahb_ops[in_data].address));
          if (!ahb_hresp && first_error)
            fail($sformatf("AHB ERROR response ends in OKAY at %h", ahb_ops[in_data].address));
          if (ahb_ops[in_data].expect_resp != RESP_ANY && ahb_hresp != (ahb_ops[in_data].expect_resp == RESP_ERROR))
            fail($sformatf("AHB %s %h (data %h): expected %s, got %s", ahb_ops[in_data].write ? "write" : "read",
                           ahb_ops[in_data].address, ahb_ops[in_data].write ? ahb_ops[in_data].wdata : ahb_hrdata,
                           ahb_ops[in_data].expect_resp == RESP_ERROR ? "ERROR" : "OKAY", ahb_hresp ? "ERROR" : "OKAY"));
          if (checking && ahb_ops[in_data].taken && !ahb_ops[in_data].write && !ahb_hresp &&
              ahb_ops[in_data].address == ADDR_STATUS && ahb_hrdata[1] != ahb_ops[in_data].main_flag)
            fail($sformatf("STATUS.MAIN_RESET reads %0d, expected %0d", ahb_hrdata[1], ahb_ops[in_data].main_flag));
          in_data = -1;
          end_data = 1'b1;
        end
      end

      // address phase
      if (on_bus >= 0 && ahb_hready) begin
        if (ahb_ops[on_bus].select && ahb_ops[on_bus].trans[1]) begin
          in_data = on_bus;
          first_error = 1'b0;
          wait_cycles = 0;
          start_data = 1'b1;
        end
        on_bus = -1;
      end

      #(DRIVE_SKEW);
      if (end_data)
        data_phase = 1'b0;
      if (start_data) begin
        data_phase = 1'b1;
        ahb_hwdata = ahb_ops[in_data].wdata;
        ahb_ops[in_data].taken = fabric_taking;
        ahb_ops[in_data].main_flag = main_flag;
        if (ahb_ops[in_data].expect_resp == RESP_MAIN)
          ahb_ops[in_data].expect_resp = fabric_taking && main_flag_before ? RESP_ERROR : RESP_OKAY;
      end
      if (on_bus < 0) begin
        if (issue < ahb_ops.size()) begin
          ahb_hsel = ahb_ops[issue].select;
          ahb_htrans = ahb_ops[issue].trans;
          ahb_haddr = ahb_ops[issue].address;
          ahb_hwrite = ahb_ops[issue].write;
          ahb_hsize = ahb_ops[issue].size;
          on_bus = issue;
          issue++;
        end else begin
          ahb_hsel = random32() & 1;
          ahb_htrans = 2'b00;
          ahb_haddr = 12'(random32());
          ahb_hwrite = random32() & 1;
          ahb_hsize = 3'd2;
        end
      end
      if (issue >= ahb_ops.size() && on_bus < 0 && in_data < 0)
        break;
    end
    ahb_busy = 1'b0;
  endtask

  function automatic ahb_op_t ahb_op(bit write, logic [11:0] address, logic [31:0] wdata, int expect_resp);
    ahb_op_t op;
    op.write = write;
    op.select = 1'b1;
    op.trans = 2'b10;
    op.address = address;
    op.size = 3'd2;
    op.wdata = wdata;
    op.expect_resp = expect_resp;
    op.rdata = '0;
    op.error = 1'b0;
    op.taken = 1'b0;
    op.main_flag = 1'b0;
    op.sample_ns = -1.0;
    return op;
  endfunction

  task automatic reg_write(logic [11:0] address, logic [31:0] data, int expect_resp = RESP_OKAY);
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op(1'b1, address, data, expect_resp));
    ahb_execute();
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data, input int expect_resp = RESP_OKAY);
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op(1'b0, address, '0, expect_resp));
    ahb_execute();
    data = ahb_ops[0].rdata;
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = '1);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("register %h: expected %h, got %h (mask %h)", address, expected, data, mask));
  endtask

  // bus monitor: an idle slave answers OKAY with HREADYOUT high
  always @(posedge hclk) begin
    if (checking && fabric_sync2 && !data_phase && (!ahb_hreadyout || ahb_hresp))
      fail("AHB slave drives a wait or ERROR outside a data phase");
  end

  // IRQ CHECK
  logic [2:0] irq_enable_shadow = 3'b000;
  longint irq_enable_zero_since = 0;

  always @(posedge hclk) begin
    if (!fabric_sync2) begin
      irq_enable_shadow = 3'b000;
      irq_enable_zero_since = hcycle;
    end else if (checking && irq_enable_shadow == 0 && hcycle > irq_enable_zero_since + 2 && irq)
      fail("irq high while IRQ_ENABLE is zero");
  end

  task automatic set_irq_enable(logic [2:0] value);
    reg_write(ADDR_IRQ_ENABLE, {29'b0, value});
    if (value == 0 && irq_enable_shadow != 0)
      irq_enable_zero_since = hcycle;
    irq_enable_shadow = value;
  endtask

  // irq changes, stamped with the hclk edge that makes them
  bit irq_level = 1'b0;
  real irq_rise_ns = -1.0;
  real irq_fall_ns = -1.0;

  always @(posedge hclk) begin
    #(DRIVE_SKEW);
    if (irq !== irq_level) begin
      if (irq)
        irq_rise_ns = $realtime - DRIVE_SKEW;
      else
        irq_fall_ns = $realtime - DRIVE_SKEW;
      irq_level = irq;
    end
  end

  function automatic bit same_edge(real first_ns, real second_ns);
    return first_ns > second_ns - 0.5 && first_ns < second_ns + 0.5;
  endfunction

  // STAGING AND COMMIT
  logic [31:0] stage_shadow [10];
  bit stage_known [10];
  initial begin
    for (int word = 0; word < 10; word++) begin
      stage_shadow[word] = '0;
      stage_known[word] = 1'b0;
    end
  end

  task automatic write_staging(int set_id);
    ahb_ops.delete();
    for (int word = 0; word < 10; word++)
      if (!stage_known[word] || stage_shadow[word] != sets[set_id][32 * word +: 32]) begin
        ahb_ops.push_back(ahb_op(1'b1, ADDR_STAGE0 + 12'(4 * word), sets[set_id][32 * word +: 32], RESP_OKAY));
        stage_shadow[word] = sets[set_id][32 * word +: 32];
        stage_known[word] = 1'b1;
      end
    if (ahb_ops.size() > 0)
      ahb_execute();
  endtask

  task automatic wait_commit_done(int tone, output bit done);
    logic [31:0] status;
    done = 1'b0;
    for (int poll = 0; poll < COMMIT_TIMEOUT / 2; poll++) begin
      reg_read(ADDR_STATUS, status);
      if (!status[0]) begin
        done = 1'b1;
        break;
      end
    end
    if (!done)
      fail($sformatf("commit of tone %0d still pending after %0d hclk cycles", tone, COMMIT_TIMEOUT));
  endtask

  function automatic void commit_landed(int tone);
    if (pending_set[tone] >= 0) begin
      current_set[tone] = pending_set[tone];
      pending_set[tone] = -1;
    end
  endfunction

  task automatic start_commit(int tone, int set_id);
    write_staging(set_id);
    pending_set[tone] = set_id;
    reg_write(ADDR_COMMIT, 32'(tone));
  endtask

  task automatic commit_tone(int tone, int set_id);
    bit done;
    start_commit(tone, set_id);
    wait_commit_done(tone, done);
    if (done)
      commit_landed(tone);
  endtask

  // COMMIT_DONE after a finished commit, then cleared
  task automatic expect_commit_done(string when);
    logic [31:0] status;
    reg_read(ADDR_IRQ_STATUS, status);
    if (!status[2])
      fail($sformatf("IRQ_STATUS.COMMIT_DONE 0 %s", when));
    reg_write(ADDR_IRQ_STATUS, 32'h4);
  endtask

  // The firmware's interrupt sequence: irq, COMMIT_DONE read and cleared.
  task automatic wait_commit_irq(int tone, output bit done);
    bit seen;
    logic [31:0] status;
    done = 1'b0;
    wait_irq(COMMIT_TIMEOUT, seen);
    if (!seen) begin
      fail($sformatf("no irq for the commit of tone %0d", tone));
      return;
    end
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op(1'b0, ADDR_IRQ_STATUS, '0, RESP_OKAY));
    ahb_ops.push_back(ahb_op(1'b0, ADDR_STATUS, '0, RESP_OKAY));
    ahb_execute();
    if (!ahb_ops[0].rdata[2])
      fail($sformatf("irq for the commit of tone %0d with IRQ_STATUS %h", tone, ahb_ops[0].rdata));
    if (ahb_ops[1].rdata[0])
      fail($sformatf("STATUS.COMMIT_PENDING 1 after the irq for the commit of tone %0d", tone));
    done = ahb_ops[0].rdata[2] && !ahb_ops[1].rdata[0];
    clear_commit_done(1'b1);
  endtask

  // A write of 1 to COMMIT_DONE, which the next transfer sees; irq falls one hclk later.
  task automatic clear_commit_done(bit irq_high);
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op(1'b1, ADDR_IRQ_STATUS, 32'h4, RESP_OKAY));
    ahb_ops.push_back(ahb_op(1'b0, ADDR_IRQ_STATUS, '0, RESP_OKAY));
    irq_fall_ns = -1.0;
    ahb_execute();
    wait_hclk(2);
    if (ahb_ops[1].rdata[2])
      fail("IRQ_STATUS.COMMIT_DONE 1 in the transfer after a write of 1");
    if (irq_high && !same_edge(irq_fall_ns, ahb_ops[0].sample_ns + HCLK_PERIOD))
      fail($sformatf("irq fell at %.3f ns, expected one hclk after COMMIT_DONE was cleared at %.3f ns",
                     irq_fall_ns, ahb_ops[0].sample_ns));
    if (irq)
      fail("irq high after IRQ_STATUS.COMMIT_DONE was cleared");
  endtask

  int programmed [$];

  task automatic program_tone(int tone);
    if (current_set[tone] < 0) begin
      commit_tone(tone, random_kind_set());
      programmed.push_back(tone);
    end
  endtask

  task automatic program_all_tones(int pool_size);
    int pool [$];
    int choice [TONES];
    for (int index = 0; index < pool_size; index++)
      pool.push_back(random_kind_set());
    for (int tone = 0; tone < TONES; tone++)
      choice[tone] = random_below(pool_size);
    for (int index = 0; index < pool_size; index++)
      for (int tone = 0; tone < TONES; tone++)
        if (choice[tone] == index && current_set[tone] < 0) begin
          commit_tone(tone, pool[index]);
          programmed.push_back(tone);
        end
  endtask

  task automatic program_tones(int count);
    program_tone(0);
    program_tone(TONES - 1);
    while (programmed.size() < count)
      program_tone(random_below(TONES));
  endtask

  // POWER RESULTS
  task automatic read_power(output longint sums [3]);
    logic [31:0] low, high;
    for (int line = 0; line < 3; line++) begin
      reg_read(ADDR_POWER0_LO + 12'(8 * line), low);
      reg_read(ADDR_POWER0_LO + 12'(8 * line + 4), high);
      if (high[31:11] != 0)
        fail($sformatf("POWER%0d_HI bits 31:11 not zero: %h", line, high));
      sums[line] = {21'b0, high[10:0], low};
    end
  endtask

  // Matches a read result against the closed ones not yet passed over; returns its index.
  function automatic int match_result(longint sums [3], int first);
    for (int index = first; index < power_results.size(); index++)
      if (power_results[index].sums[0] == sums[0] && power_results[index].sums[1] == sums[1] &&
          power_results[index].sums[2] == sums[2])
        return index;
    return -1;
  endfunction

  task automatic take_result(int expected_index);
    longint sums [3];
    int index;
    read_power(sums);
    index = match_result(sums, redelivery && power_next > 0 ? power_next - 1 : power_next);
    redelivery = 1'b0;
    if (index < 0) begin
      fail($sformatf("POWER registers hold %0d %0d %0d, which is no closed symbol result", sums[0], sums[1], sums[2]));
      for (int candidate = power_next > 0 ? power_next - 1 : 0; candidate < power_results.size(); candidate++)
        note($sformatf("symbol result %0d closed at cycle %0d: %0d %0d %0d", candidate,
                       power_results[candidate].closed_cycle, power_results[candidate].sums[0],
                       power_results[candidate].sums[1], power_results[candidate].sums[2]));
    end
    else if (expected_index >= 0 && index != expected_index)
      fail($sformatf("POWER registers hold the result of symbol %0d, expected symbol %0d (cycle %0d, %0d closed)",
                     index, expected_index, cycle, power_results.size()));
    if (index >= 0)
      power_next = index + 1;
  endtask

  // Waits out the irq register, so that the next wait for irq sees only a new result.
  task automatic release_result();
    reg_write(ADDR_IRQ_STATUS, 32'h1);
    wait_hclk(2);
  endtask

  // COUNTER READS
  function automatic void window_bounds(bit drop, output longint low, output longint high);
    int first;
    low = 64'h7FFF_FFFF_FFFF_FFFF;
    high = 0;
    first = history_count - SNAPSHOT_AGE;
    if (first < 0)
      first = 0;
    if (history_count == 0) begin
      low = 0;
      return;
    end
    for (int entry = first; entry < history_count; entry++) begin
      longint entry_low, entry_high;
      entry_low = drop ? drop_low_history[entry % HISTORY] : sequence_low_history[entry % HISTORY];
      entry_high = drop ? drop_high_history[entry % HISTORY] : sequence_high_history[entry % HISTORY];
      if (entry_low < low)
        low = entry_low;
      if (entry_high > high)
        high = entry_high;
    end
    if (cycle - fabric_release_cycle < SNAPSHOT_AGE)
      low = 0;
  endfunction

  longint last_drop_read = 0;
  longint last_sequence_read = 0;

  task automatic check_counters(bit exact = 1'b0);
    logic [31:0] drop_value, sequence_value;
    longint low, high;
    reg_read(ADDR_DROP_COUNT, drop_value);
    window_bounds(1'b1, low, high);
    if (drop_value < low || drop_value > high)
      fail($sformatf("DROP_COUNT %0d outside %0d..%0d", drop_value, low, high));
    if (exact && drop_counter.low == drop_counter.high && drop_value != drop_counter.high)
      fail($sformatf("DROP_COUNT %0d, expected exactly %0d", drop_value, drop_counter.high));
    reg_read(ADDR_SEQUENCE_COUNT, sequence_value);
    window_bounds(1'b0, low, high);
    if (sequence_value < low || sequence_value > high)
      fail($sformatf("SEQUENCE_COUNT %0d outside %0d..%0d", sequence_value, low, high));
    if (exact && sequence_counter.low == sequence_counter.high && sequence_value != sequence_counter.high)
      fail($sformatf("SEQUENCE_COUNT %0d, expected exactly %0d", sequence_value, sequence_counter.high));
    last_drop_read = drop_value;
    last_sequence_read = sequence_value;
  endtask

  task automatic wait_clear_done();
    logic [31:0] status;
    bit done;
    done = 1'b0;
    for (int poll = 0; poll < 100; poll++) begin
      reg_read(ADDR_STATUS, status);
      if (!status[2]) begin
        done = 1'b1;
        break;
      end
    end
    if (!done)
      fail("CLEAR_PENDING stays set");
    counter_clear_close(drop_counter);
    counter_clear_close(sequence_counter);
  endtask

  task automatic clear_counters(logic [2:0] bits);
    if (bits[0])
      counter_clear_open(drop_counter);
    if (bits[1])
      counter_clear_open(sequence_counter);
    reg_write(ADDR_COUNTER_CLEAR, {29'b0, bits});
    wait_clear_done();
  endtask

  // RESETS
  task automatic wait_clk(int cycles);
    repeat (cycles)
      @(posedge clk);
  endtask

  task automatic wait_hclk(int cycles);
    repeat (cycles)
      @(posedge hclk);
  endtask

  // A delay that moves the next event off both clock edges by a random fraction.
  task automatic random_phase();
    #(0.013 + real'(random_below(8000)) / 1000.0);
  endtask

  task automatic pulse_main_reset(real length_ns);
    rst_n = 1'b0;
    #(length_ns);
    main_rise_ns = $realtime;
    rst_n = 1'b1;
  endtask

  task automatic pulse_fabric_reset(real length_ns);
    hresetn = 1'b0;
    #(length_ns);
    hresetn = 1'b1;
    fabric_reset_effects();
  endtask

  function automatic void fabric_reset_effects();
    redelivery = 1'b1;
  endfunction

  task automatic start_up();
    rst_n = 1'b0;
    hresetn = 1'b0;
    #(RESET_MIN_NS);
    rst_n = 1'b1;
    hresetn = 1'b1;
    checking = 1'b1;
    wait_hclk(4);
  endtask

  // Everything the firmware reads at the end of a run once traffic has stopped.
  task automatic final_checks();
    wait_stream_empty();
    wait_clk(SNAPSHOT_AGE + 8);
    check_counters(1'b1);
    if (expect_queue.size() != 0)
      fail($sformatf("%0d expected output beats never came", expect_queue.size()));
  endtask

  // BACKGROUND STREAM
  localparam int FEED_NONE = 0;
  localparam int FEED_SYMBOLS = 1;
  localparam int FEED_SHORT = 2;
  localparam int FEED_GROUP = 3;

  int feed_mode = FEED_NONE;
  int feed_tone = 0;
  int feed_length = 32;
  int feed_base = 4;

  always @(posedge clk) begin
    while (feed_mode != FEED_NONE && stream_queue.size() < 8) begin
      if (feed_mode == FEED_SYMBOLS) begin
        push_tone(feed_tone);
        feed_tone = (feed_tone + 1) % TONES;
      end else if (feed_mode == FEED_SHORT) begin
        push_tone(feed_tone);
        feed_tone = (feed_tone + 1) % feed_length;
      end else begin
        push_tone(feed_base + feed_tone);
        feed_tone = (feed_tone + 1) % 4;
      end
    end
  end

  // FIRMWARE TASKS
  task automatic wait_irq(int limit, output bit seen);
    seen = 1'b0;
    for (int count = 0; count < limit; count++) begin
      @(posedge hclk);
      if (irq) begin
        seen = 1'b1;
        break;
      end
    end
  endtask

  task automatic wait_result_polled(int limit, output bit seen);
    logic [31:0] status;
    seen = 1'b0;
    for (int count = 0; count < limit; count++) begin
      reg_read(ADDR_IRQ_STATUS, status);
      if (status[0]) begin
        seen = 1'b1;
        break;
      end
      wait_hclk(8);
    end
  endtask

  task automatic wait_start_beat();
    longint earlier;
    earlier = last_start_output_cycle;
    for (int count = 0; count < 20000 && last_start_output_cycle == earlier; count++)
      @(posedge clk);
    if (last_start_output_cycle == earlier)
      fail("no symbol start beat on the output");
  endtask

  function automatic bit near_edge(real time_ns);
    real clk_offset, hclk_offset;
    clk_offset = time_ns - period_ns / 2.0;
    clk_offset = clk_offset - period_ns * $floor(clk_offset / period_ns);
    hclk_offset = time_ns - HCLK_PHASE;
    hclk_offset = hclk_offset - HCLK_PERIOD * $floor(hclk_offset / HCLK_PERIOD);
    return clk_offset < 0.02 || clk_offset > period_ns - 0.02 || hclk_offset < 0.02 || hclk_offset > HCLK_PERIOD - 0.02;
  endfunction

  // Moves a reset so that neither its assertion nor its release meets a clock edge.
  task automatic avoid_edges(real length_ns = RESET_MIN_NS);
    while (near_edge($realtime) || near_edge($realtime + length_ns))
      #(0.05);
  endtask

  // Main reset at its minimum length, an access while it is held, then transfers back to back
  // from the release. The third hclk edge after it still refuses a POWER read and the fourth
  // serves one, and each variant puts one of them on a refused kind of access.
  task automatic main_reset_trial(int variant);
    logic [31:0] data;
    int edge_op;
    avoid_edges();
    fork
      pulse_main_reset(RESET_MIN_NS);
    join_none
    if (variant[0])
      reg_read(ADDR_POWER0_LO, data, RESP_ERROR);
    else begin
      reg_read(ADDR_STATUS, data);
      if (!data[1])
        fail("STATUS.MAIN_RESET clear while rst_n is low");
    end
    wait (rst_n == 1'b1);
    if (last_hclk_ns > main_rise_ns)
      fail("bench: the access in reset outlasted the first hclk edge after the release");

    // address phases end at the second hclk edge after the release and on
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op(1'b0, ADDR_STATUS, '0, RESP_OKAY));
    if (variant[1])
      ahb_ops.push_back(ahb_op(1'b0, ADDR_STATUS, '0, RESP_OKAY));
    edge_op = ahb_ops.size();
    ahb_ops.push_back(ahb_op(1'b0, ADDR_POWER0_LO + 12'(4 * random_below(6)), '0, RESP_MAIN));
    ahb_ops.push_back(ahb_op(1'b1, ADDR_COUNTER_CLEAR, 32'h4, RESP_MAIN));
    ahb_ops.push_back(ahb_op(1'b0, ADDR_POWER0_LO, '0, RESP_OKAY));
    ahb_execute();
    if (!ahb_ops[0].rdata[1])
      fail("STATUS.MAIN_RESET clear at the second hclk edge after rst_n rises");
    if (variant[1] && ahb_ops[1].rdata[1])
      fail("STATUS.MAIN_RESET set at the third hclk edge after rst_n rises");
    if (ahb_ops[edge_op].error != !variant[1])
      fail($sformatf("POWER read at the %s hclk edge after rst_n rises answered %s", variant[1] ? "fourth" : "third",
                     ahb_ops[edge_op].error ? "ERROR" : "OKAY"));
  endtask

  // Fabric reset at its minimum length. A transfer sampled while the synchronised reset still
  // holds is not taken; the next one is the first access after the reset. That one still sees
  // MAIN_RESET, which hresetn sets, so a POWER read there is refused.
  task automatic fabric_reset_trial(bit power_first);
    int first;
    avoid_edges();
    pulse_fabric_reset(RESET_MIN_NS);
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op(1'b1, ADDR_IRQ_ENABLE, 32'h7, RESP_OKAY));
    if (power_first)
      ahb_ops.push_back(ahb_op(1'b0, ADDR_POWER0_LO + 12'(4 * random_below(6)), '0, RESP_MAIN));
    first = ahb_ops.size();
    ahb_ops.push_back(ahb_op(1'b0, ADDR_IRQ_ENABLE, '0, RESP_OKAY));
    ahb_ops.push_back(ahb_op(1'b0, ADDR_STATUS, '0, RESP_OKAY));
    ahb_ops.push_back(ahb_op(1'b0, ADDR_IRQ_STATUS, '0, RESP_OKAY));
    ahb_execute();
    if (power_first && !ahb_ops[1].error)
      fail("POWER read in the first transfer after hresetn answered OKAY");
    if (ahb_ops[first].rdata != 0)
      fail($sformatf("IRQ_ENABLE %h after hresetn, or a write taken while the fabric side was in reset",
                     ahb_ops[first].rdata));
    if (ahb_ops[first + 1].rdata[0] || ahb_ops[first + 1].rdata[2] || ahb_ops[first + 1].rdata[3])
      fail($sformatf("STATUS %h right after hresetn", ahb_ops[first + 1].rdata));
    if (ahb_ops[first + 2].rdata[2:0] != 0)
      fail($sformatf("IRQ_STATUS %h right after hresetn", ahb_ops[first + 2].rdata));
  endtask

  task automatic check_staging();
    logic [31:0] data;
    for (int word = 0; word < 10; word++)
      if (stage_known[word]) begin
        reg_read(ADDR_STAGE0 + 12'(4 * word), data);
        if (data != stage_shadow[word])
          fail($sformatf("STAGE%0d holds %h, expected %h", word, data, stage_shadow[word]));
      end
  endtask

  task automatic report_rate(longint beats, longint first, longint last, string what);
    real cycles;
    cycles = real'(last - first + 1);
    $display("NOTE %s: %0d beats in %0d cycles, %.3f Mtone/s", what, beats, last - first + 1,
             real'(beats) * 1000.0 / (cycles * period_ns));
  endtask

  // WORKLOAD
  localparam int WORKLOAD_SETS = 48;
  localparam int WORKLOAD_SYMBOLS = 4;

  task automatic test_workload();
    bit seen;
    logic [31:0] status;
    int base;
    real cycles, rate;
    start_up();
    program_all_tones(WORKLOAD_SETS);
    set_irq_enable(2'b01);
    wait_clk(4);
    output_beats = 0;
    first_output_cycle = -1;
    last_output_cycle = -1;
    latency_seen_min = 1000;
    latency_seen_max = 0;
    base = power_results.size();
    $display("FIGURE workload_start_ns %.3f", $realtime);
    for (int symbol = 0; symbol < WORKLOAD_SYMBOLS; symbol++)
      push_symbol();
    push_tone(0);

    for (int result = 0; result < WORKLOAD_SYMBOLS; result++) begin
      wait_irq(4000, seen);
      if (!seen) begin
        fail($sformatf("no irq for the result of symbol %0d", result));
        break;
      end
      reg_read(ADDR_IRQ_STATUS, status);
      if (status[1:0] != 2'b01)
        fail($sformatf("IRQ_STATUS %h with a new result", status));
      take_result(base + result);
      release_result();
      if (irq)
        fail("irq stays high after IRQ_STATUS.RESULT was cleared");
    end

    wait_stream_empty();
    $display("FIGURE workload_end_ns %.3f", $realtime);
    cycles = real'(last_output_cycle - first_output_cycle + 1);
    rate = real'(output_beats) * 1000.0 / (cycles * period_ns);
    if (output_beats != WORKLOAD_SYMBOLS * TONES + 1)
      fail($sformatf("%0d output beats, expected %0d", output_beats, WORKLOAD_SYMBOLS * TONES + 1));
    if (longint'(cycles) != output_beats)
      fail("the output stream has gaps at full input rate");
    $display("FIGURE throughput_mtps %.3f", rate);
    if (latency_seen_min != LATENCY || latency_seen_max != LATENCY)
      fail($sformatf("latency from %0d to %0d cycles", latency_seen_min, latency_seen_max));
    $display("FIGURE latency_cycles %0d", latency_seen_max);
    final_checks();
  endtask

  // RANDOM GAPS AT THE NEEDED RATE
  task automatic test_gaps();
    bit seen;
    int base;
    longint idle_cycles;
    start_up();
    program_tones(96);
    set_irq_enable(2'b01);
    base = power_results.size();
    idle_cycles = 0;
    output_beats = 0;
    first_output_cycle = -1;

    // 98.3 of 117.5 Mtone/s leaves 0.195 idle cycles per tone
    for (int symbol = 0; symbol < 3; symbol++)
      for (int tone = 0; tone < TONES; tone++) begin
        push_tone(tone);
        if (random_below(16) < 3) begin
          push_idle(1);
          idle_cycles++;
        end
        if (random_below(1024) == 0) begin
          int length;
          length = 4 + random_below(8);
          push_idle(length);
          idle_cycles += length;
        end
      end
    push_tone(0);
    $display("NOTE input rate %.3f Mtone/s", real'(3 * TONES) * 1000.0 / (real'(3 * TONES + idle_cycles) * period_ns));

    fork
      wait_stream_empty();
      begin
        for (int result = 0; result < 3; result++) begin
          wait_irq(5000, seen);
          if (!seen) begin
            fail($sformatf("no irq for the result of symbol %0d", result));
            break;
          end
          check_counters();
          take_result(base + result);
          release_result();
        end
      end
    join
    report_rate(output_beats, first_output_cycle, last_output_cycle, "output");
    final_checks();
  endtask

  // SINGLE IDLE CYCLES AT EACH TONE POSITION
  task automatic test_idle();
    int pattern;
    start_up();
    program_tones(128);
    for (int symbol = 0; symbol < 2; symbol++) begin
      push_idle(1 + symbol);
      for (int tone = 0; tone < TONES; tone++) begin
        push_tone(tone);
        pattern = (tone / 256 + 3 * symbol) % 8;
        case (pattern)
          0, 1, 2, 3:
            if (tone % 4 == pattern)
              push_idle(1);
          4:
            push_idle(1);
          5: begin
            if (tone % 4 == 1)
              push_idle(2);
            if (tone % 4 == 3)
              push_idle(1);
          end
          6: begin
            if (tone % 4 == 2)
              push_idle(3);
            if (tone % 8 == 0)
              push_idle(5);
          end
          default:
            if (random_below(5) == 0)
              push_idle(1 + random_below(7));
        endcase
      end
    end
    push_tone(0);
    final_checks();
  endtask

  // COMMITS IN SERVICE
  task automatic test_commits();
    int tone, set_id;
    bit done;
    logic [31:0] status;
    start_up();
    program_tones(64);
    feed_mode = FEED_SYMBOLS;
    feed_tone = 0;
    wait_clk(200);

    // firmware updates tones of a stream at full rate, driven by the commit interrupt
    reg_write(ADDR_IRQ_STATUS, 32'h4);
    set_irq_enable(3'b100);
    for (int index = 0; index < 40; index++) begin
      tone = index % 10 == 3 ? random_below(TONES) : programmed[random_below(programmed.size())];
      set_id = random_kind_set();
      start_commit(tone, set_id);
      if (index % 4 == 0) begin
        reg_read(ADDR_STATUS, status);
        if (!status[0])
          fail("STATUS.COMMIT_PENDING clear in the access after COMMIT");
        reg_write(ADDR_STAGE0 + 12'(4 * random_below(10)), random32(), RESP_ERROR);
        reg_write(ADDR_COMMIT, 32'(random_below(TONES)), RESP_ERROR);
      end
      wait_commit_irq(tone, done);
      if (done) begin
        if (current_set[tone] < 0)
          programmed.push_back(tone);
        commit_landed(tone);
      end
      wait_hclk(random_below(50));
    end
    set_irq_enable(3'b000);

    // the same tone read every fourth cycle while its commit lands
    feed_base = 4 * (1 + random_below(TONES / 4 - 1));
    for (int offset = 0; offset < 4; offset++)
      program_tone(feed_base + offset);
    feed_mode = FEED_GROUP;
    feed_tone = 0;
    wait_clk(40);
    for (int index = 0; index < 16; index++) begin
      wait_hclk(random_below(8));
      random_phase();
      commit_tone(feed_base + index % 4, random_kind_set());
      wait_clk(30);
    end

    // every tone once more, now with its latest set
    feed_mode = FEED_SYMBOLS;
    feed_tone = 0;
    wait_clk(TONES + 100);
    feed_mode = FEED_NONE;
    final_checks();
  endtask

  // RESETS
  task automatic test_resets();
    int tone, other, set_id, first_a, first_b, done_count;
    bit done, seen;
    logic [31:0] data;
    start_up();
    program_tones(100);
    for (int tone_index = 0; tone_index < 32; tone_index++)
      program_tone(tone_index);
    first_b = 0;
    first_a = 48;
    feed_mode = FEED_SYMBOLS;
    feed_tone = 0;
    set_irq_enable(2'b01);
    wait_clk(300);

    // each reset alone in mid-traffic
    for (int trial = 0; trial < 4; trial++) begin
      wait_clk(100 + random_below(400));
      random_phase();
      main_reset_trial(trial);
      wait_clk(100 + random_below(400));
      random_phase();
      set_irq_enable(2'b11);
      fabric_reset_trial(trial[1]);
      check_staging();
    end

    // main reset in each cycle of the commit handshake
    reg_write(ADDR_IRQ_STATUS, 32'h4);
    for (int step = 0; step < 48; step++) begin
      tone = programmed[first_b + step];
      start_commit(tone, random_kind_set());
      wait_clk(step);
      random_phase();
      avoid_edges();
      if (step % 8 == 0)
        fork
          pulse_main_reset(RESET_MIN_NS);
          reg_write(ADDR_STAGE0 + 12'(4 * random_below(10)), random32(), RESP_ERROR);
        join
      else
        pulse_main_reset(RESET_MIN_NS);
      ahb_ops.delete();
      ahb_ops.push_back(ahb_op(1'b0, ADDR_IRQ_STATUS, '0, RESP_OKAY));
      ahb_ops.push_back(ahb_op(1'b0, ADDR_STATUS, '0, RESP_OKAY));
      ahb_execute();
      if (ahb_ops[0].rdata[2] && ahb_ops[1].rdata[0])
        fail("IRQ_STATUS.COMMIT_DONE 1 before COMMIT_PENDING fell, after a main reset");
      wait_commit_done(tone, done);
      if (done) begin
        commit_landed(tone);
        expect_commit_done("after a commit cut by a main reset");
      end
    end
    check_staging();

    // fabric reset in each cycle of the commit handshake, then a commit right after it
    for (int step = 0; step < 40; step++) begin
      tone = programmed[first_a + step];
      start_commit(tone, random_kind_set());
      wait_hclk(step);
      random_phase();
      avoid_edges();
      pulse_fabric_reset(RESET_MIN_NS);
      @(posedge hclk);
      reg_read(ADDR_STATUS, data);
      if (data[0])
        fail("STATUS.COMMIT_PENDING set after hresetn");

      // the withdrawn commit sets no COMMIT_DONE, the next one does
      reg_expect(ADDR_IRQ_STATUS, 32'h0, 32'h4);
      wait_hclk(30);
      reg_expect(ADDR_IRQ_STATUS, 32'h0, 32'h4);
      other = programmed[first_b + random_below(48)];
      commit_tone(other, random_kind_set());
      expect_commit_done("after the first commit that follows hresetn");
    end
    check_staging();

    // main reset in each cycle of the result handshake, on short symbols
    feed_mode = FEED_SHORT;
    feed_length = 32;
    feed_tone = 0;
    set_irq_enable(2'b00);
    wait_clk(200);
    for (int step = 0; step < 32; step++) begin
      wait_start_beat();
      wait_clk(step);
      random_phase();
      avoid_edges();
      pulse_main_reset(RESET_MIN_NS);
      wait_result_polled(100, seen);
      if (!seen)
        fail("no power result after a main reset");
      else begin
        take_result(-1);
        release_result();
      end
    end

    // fabric reset in each cycle of the result handshake
    for (int step = 0; step < 24; step++) begin
      wait_start_beat();
      wait_hclk(step);
      random_phase();
      avoid_edges();
      pulse_fabric_reset(RESET_MIN_NS);
      @(posedge hclk);
      wait_result_polled(100, seen);
      if (!seen)
        fail("no power result after a fabric reset");
      else begin
        take_result(-1);
        release_result();
      end
    end

    // both resets, together and overlapping, in mid-commit
    feed_mode = FEED_SYMBOLS;
    feed_tone = 0;
    for (int trial = 0; trial < 4; trial++) begin
      tone = programmed[first_a + 40 + trial];
      start_commit(tone, random_kind_set());
      wait_hclk(random_below(24));
      random_phase();
      avoid_edges(RESET_MIN_NS + 20.0);
      case (trial)
        0: begin
          rst_n = 1'b0;
          hresetn = 1'b0;
          #(RESET_MIN_NS);
          rst_n = 1'b1;
          hresetn = 1'b1;
        end
        1: begin
          rst_n = 1'b0;
          #(13.0);
          hresetn = 1'b0;
          #(RESET_MIN_NS - 13.0);
          rst_n = 1'b1;
          #(13.0);
          hresetn = 1'b1;
        end
        2: begin
          hresetn = 1'b0;
          #(7.0);
          rst_n = 1'b0;
          #(RESET_MIN_NS);
          rst_n = 1'b1;
          hresetn = 1'b1;
        end
        default: begin
          hresetn = 1'b0;
          rst_n = 1'b0;
          #(RESET_MIN_NS);
          hresetn = 1'b1;
          #(17.0);
          rst_n = 1'b1;
        end
      endcase
      fabric_reset_effects();
      @(posedge hclk);
      reg_read(ADDR_STATUS, data);
      if (data[1:0] != 2'b00)
        fail($sformatf("STATUS %h right after both resets", data));
      reg_expect(ADDR_IRQ_STATUS, 32'h0, 32'h4);
      reg_read(ADDR_POWER0_LO, data, RESP_OKAY);
      commit_tone(programmed[first_b + random_below(48)], random_kind_set());
      wait_clk(300);
    end

    // long main reset with a commit pending
    tone = programmed[first_a + 44];
    set_id = random_kind_set();
    reg_write(ADDR_IRQ_STATUS, 32'h4);
    start_commit(tone, set_id);
    avoid_edges(2000.0);
    rst_n = 1'b0;
    wait_hclk(3);
    reg_read(ADDR_STATUS, data);
    if (data[1:0] != 2'b11)
      fail($sformatf("STATUS %h with a commit pending in a long main reset", data));
    reg_expect(ADDR_IRQ_STATUS, 32'h0, 32'h4);
    reg_write(ADDR_STAGE0 + 12'(4 * random_below(10)), random32(), RESP_ERROR);
    reg_write(ADDR_COMMIT, 32'(random_below(TONES)), RESP_ERROR);
    reg_write(ADDR_COUNTER_CLEAR, 32'h1, RESP_ERROR);
    reg_read(ADDR_POWER0_LO + 12'h4, data, RESP_ERROR);
    reg_write(ADDR_COUNTER_CLEAR, 32'h4, RESP_ERROR);
    reg_read(ADDR_DROP_COUNT, data, RESP_OKAY);
    reg_expect(ADDR_ID, ID_VALUE);
    #(1600.0);
    rst_n = 1'b1;
    wait_commit_done(tone, done);
    if (done) begin
      commit_landed(tone);
      expect_commit_done("after a commit held over a long main reset");
    end
    check_staging();

    // counter clears cut by each reset
    counter_clear_open(drop_counter);
    counter_clear_open(sequence_counter);
    reg_write(ADDR_COUNTER_CLEAR, 32'h3);
    wait_clk(random_below(12));
    random_phase();
    avoid_edges();
    pulse_main_reset(RESET_MIN_NS);
    wait_clear_done();
    counter_clear_open(drop_counter);
    counter_clear_open(sequence_counter);
    reg_write(ADDR_COUNTER_CLEAR, 32'h3);
    wait_hclk(random_below(4));
    random_phase();
    avoid_edges();
    pulse_fabric_reset(RESET_MIN_NS);
    @(posedge hclk);
    reg_read(ADDR_STATUS, data);
    if (data[2])
      fail("STATUS.CLEAR_PENDING set after hresetn");
    clear_counters(3'b011);

    // a last symbol shows every tone's final set
    wait_clk(TONES + 200);
    feed_mode = FEED_NONE;
    final_checks();
    done_count = 0;
    for (int step = 0; step < 44; step++)
      if (pending_set[programmed[first_a + step]] < 0)
        done_count++;
    note($sformatf("of 44 commits cut by hresetn, %0d were seen done with their data, %0d not done", done_count,
                   44 - done_count));
  endtask

  // MALFORMED STREAMS AND COUNTERS
  function automatic void push_malformed(int beats);
    int tone, choice;
    tone = previous_tone;
    for (int step = 0; step < beats; step++) begin
      choice = random_below(100);
      if (choice < 45) begin
        tone = (tone + 1) % TONES;
        push_tone(tone);
      end else if (choice < 55) begin
        tone = (tone + 4 * (1 + random_below(2))) % TONES;
        push_tone(tone);
      end else if (choice < 63) begin
        tone = random_below(TONES);
        push_tone(tone);
      end else if (choice < 68) begin
        tone = (tone + 1) % TONES;
        push_beat(tone_user(tone, tone != 0));
      end else if (choice < 73)
        push_tone(tone);
      else
        push_idle(1 + random_below(4));
    end
  endfunction

  // Firmware reads the counters while they count, and clears them now and then when allowed.
  task automatic counter_firmware(ref bit stream_done, input bit with_clears);
    longint drop_earlier, sequence_earlier;
    bit clean;
    int choice;
    clean = 1'b0;
    while (!stream_done) begin
      drop_earlier = last_drop_read;
      sequence_earlier = last_sequence_read;
      check_counters();
      if (clean && (last_drop_read < drop_earlier || last_sequence_read < sequence_earlier))
        fail($sformatf("counters fell without a clear: drop %0d to %0d, sequence %0d to %0d",
                       drop_earlier, last_drop_read, sequence_earlier, last_sequence_read));
      clean = 1'b1;
      choice = with_clears ? random_below(8) : 7;
      if (choice == 0) begin
        clear_counters(3'(1 + random_below(3)));
        clean = 1'b0;
      end else if (choice == 1) begin
        counter_clear_open(drop_counter);
        counter_clear_open(sequence_counter);
        ahb_ops.delete();
        ahb_ops.push_back(ahb_op(1'b1, ADDR_COUNTER_CLEAR, 32'h3, RESP_OKAY));
        ahb_ops.push_back(ahb_op(1'b0, ADDR_STATUS, '0, RESP_OKAY));
        ahb_ops.push_back(ahb_op(1'b1, ADDR_COUNTER_CLEAR, 32'(random_below(8)), RESP_ERROR));
        ahb_execute();
        if (!ahb_ops[1].rdata[2])
          fail("STATUS.CLEAR_PENDING clear in the transfer after COUNTER_CLEAR");
        wait_clear_done();
        clean = 1'b0;
      end
      wait_hclk(random_below(60));
    end
  endtask

  task automatic test_malformed();
    bit stream_done;
    int tone;
    start_up();
    program_tones(32);

    // counting, read on the way, exact once quiet
    for (int part = 0; part < 2; part++) begin
      push_malformed(part == 0 ? 2500 : 3500);
      stream_done = 1'b0;
      fork
        begin
          wait_stream_empty();
          stream_done = 1'b1;
        end
        counter_firmware(stream_done, part == 1);
      join
      final_checks();
      if (part == 0 && (drop_counter.high == 0 || sequence_counter.high == 0))
        fail("bench: the malformed stream caused no drop or no sequence error");
    end

    // cleared while quiet, then a burst of known counts
    clear_counters(3'b011);
    wait_clk(SNAPSHOT_AGE + 8);
    reg_expect(ADDR_DROP_COUNT, 32'd0);
    reg_expect(ADDR_SEQUENCE_COUNT, 32'd0);
    tone = (previous_tone + 1) % TONES;
    push_tone(tone);
    push_tone((tone + 4) % TONES);
    push_tone((tone + 1) % TONES);
    push_tone((tone + 2) % TONES);
    push_idle(3);
    push_tone((tone + 3) % TONES);
    push_beat(tone_user((tone + 4) % TONES, (tone + 4) % TONES != 0));
    final_checks();
    reg_expect(ADDR_DROP_COUNT, 32'd1);
    reg_expect(ADDR_SEQUENCE_COUNT, 32'd3);
  endtask

  // POWER MONITOR
  task automatic test_power();
    coef_set_t loud;
    int loud_id, base;
    logic [31:0] status;
    logic [95:0] points;
    longint earlier [3];
    longint later [3];
    bit seen;
    start_up();

    // tones 0 to 3 drive every line to -32768 on I and Q, 2^31 per line and beat
    loud = '0;
    for (int line = 0; line < 3; line++)
      for (int mode = 0; mode < 3; mode++)
        loud[72 + 20 * (3 * line + mode) +: 10] = 10'h200;
    for (int mode = 0; mode < 3; mode++) begin
      loud[256 + 16 * mode +: 12] = 12'd4095;
      loud[256 + 16 * mode + 12 +: 4] = 4'd14;
    end
    loud_id = add_set(loud);
    for (int tone = 0; tone < 4; tone++) begin
      commit_tone(tone, loud_id);
      programmed.push_back(tone);
    end
    program_tones(128);
    reg_write(ADDR_IRQ_STATUS, 32'h4);
    set_irq_enable(2'b01);
    base = power_results.size();

    // a first symbol whose sums reach 2^42 exactly, then nine full symbols
    points = '0;
    for (int mode = 0; mode < 3; mode++) begin
      points[32 * mode +: 14] = 14'd127;
      points[32 * mode + 16 +: 14] = 14'd127;
    end
    for (int beat = 0; beat < TONES; beat++)
      push_data(tone_user(beat % 4, beat == 0), points);
    for (int symbol = 0; symbol < 9; symbol++)
      push_symbol();
    push_tone(0);

    // each result taken and released
    for (int result = 0; result < 2; result++) begin
      wait_irq(5000, seen);
      if (!seen)
        fail($sformatf("no irq for result %0d", result));
      reg_expect(ADDR_IRQ_STATUS, 32'h1);
      take_result(base + result);
      release_result();
      if (irq)
        fail("irq stays high after IRQ_STATUS.RESULT was cleared");
    end
    if (power_results[base].sums[0] != (longint'(1) << 42))
      fail("bench: the full-scale symbol does not sum to 2^42");

    // a result held over two more symbols
    wait_irq(5000, seen);
    take_result(base + 2);
    while (power_results.size() < base + 5)
      wait_clk(100);
    wait_clk(300);
    reg_expect(ADDR_OVERRUN_COUNT, 32'd2);
    reg_expect(ADDR_IRQ_STATUS, 32'h3);
    reg_expect(ADDR_STATUS, 32'h8);
    set_irq_enable(2'b10);
    wait_hclk(3);
    if (!irq)
      fail("irq low with IRQ_STATUS.OVERRUN set and enabled");
    reg_write(ADDR_IRQ_STATUS, 32'h2);
    reg_expect(ADDR_IRQ_STATUS, 32'h1);
    wait_hclk(3);
    if (irq)
      fail("irq high after IRQ_STATUS.OVERRUN was cleared");
    read_power(earlier);
    for (int line = 0; line < 3; line++)
      if (earlier[line] != power_results[base + 2].sums[line])
        fail("POWER registers changed while RESULT was set");
    set_irq_enable(2'b01);
    wait_hclk(3);
    if (!irq)
      fail("irq low with IRQ_STATUS.RESULT set and enabled");
    counter_clear_open(drop_counter);
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op(1'b1, ADDR_COUNTER_CLEAR, 32'h1, RESP_OKAY));
    ahb_ops.push_back(ahb_op(1'b1, ADDR_COUNTER_CLEAR, 32'h4, RESP_ERROR));
    ahb_ops.push_back(ahb_op(1'b0, ADDR_STATUS, '0, RESP_OKAY));
    ahb_execute();
    if (!ahb_ops[2].rdata[2])
      fail("STATUS.CLEAR_PENDING clear after a refused COUNTER_CLEAR write");
    wait_clear_done();
    reg_expect(ADDR_OVERRUN_COUNT, 32'd2);
    clear_counters(3'b100);
    reg_expect(ADDR_OVERRUN_COUNT, 32'd0);
    reg_expect(ADDR_IRQ_STATUS, 32'h1);
    release_result();

    // the next one delivered is the first to close after the release
    wait_irq(5000, seen);
    take_result(base + 5);

    // a fabric reset while RESULT is set keeps the POWER registers
    read_power(earlier);
    wait_clk(500);
    random_phase();
    avoid_edges();
    pulse_fabric_reset(RESET_MIN_NS);
    @(posedge hclk);
    reg_expect(ADDR_IRQ_STATUS, 32'h0);
    reg_expect(ADDR_STATUS, 32'h0);
    reg_expect(ADDR_IRQ_ENABLE, 32'h0);
    reg_expect(ADDR_OVERRUN_COUNT, 32'h0);
    read_power(later);
    for (int line = 0; line < 3; line++)
      if (later[line] != earlier[line])
        fail($sformatf("POWER%0d changed across hresetn: %0d to %0d", line, earlier[line], later[line]));
    set_irq_enable(2'b01);
    wait_irq(5000, seen);
    take_result(base + 6);
    release_result();

    // a main reset in mid-symbol: the rest of that symbol is not reported
    wait_clk(800 + random_below(400));
    random_phase();
    avoid_edges();
    pulse_main_reset(RESET_MIN_NS);
    while (power_results.size() < base + 8) begin
      reg_read(ADDR_IRQ_STATUS, status);
      if (status[0] && power_results.size() < base + 8)
        fail("a result was reported for the part of a symbol after a main reset");
      wait_hclk(100);
    end
    wait_irq(5000, seen);
    take_result(base + 7);
    release_result();
    wait_irq(5000, seen);
    if (!seen)
      fail("no irq for the last result");
    take_result(base + 8);
    release_result();
    final_checks();
    reg_expect(ADDR_OVERRUN_COUNT, 32'd0);
  endtask

  // COMMIT DONE
  // A read returns the flags as they stood after the hclk edge before the one that ends it, and
  // a write acts at the edge that ends it. irq edges are stamped by the monitor above.

  // Reads back to back, of STATUS (pattern 0), IRQ_STATUS (1) or both in turn (2), behind a
  // COMMIT if asked. Gives the edges at which COMMIT_PENDING fell and COMMIT_DONE rose (-1 if
  // unseen) and holds every pair of reads to one edge for both.
  task automatic commit_reads(bit with_commit, int tone, int pattern, int count, output real fall_ns,
                              output real rise_ns);
    int first;
    bit consistent;
    real status_edge, done_edge;
    ahb_ops.delete();
    if (with_commit)
      ahb_ops.push_back(ahb_op(1'b1, ADDR_COMMIT, 32'(tone), RESP_OKAY));
    first = ahb_ops.size();
    for (int index = 0; index < count; index++)
      ahb_ops.push_back(ahb_op(1'b0, pattern == 1 || (pattern == 2 && index % 2 == 1) ? ADDR_IRQ_STATUS : ADDR_STATUS,
                               '0, RESP_OKAY));
    ahb_execute();

    if (with_commit && ahb_ops[first].address == ADDR_STATUS && !ahb_ops[first].rdata[0])
      fail("STATUS.COMMIT_PENDING 0 in the transfer after COMMIT");
    fall_ns = -1.0;
    rise_ns = -1.0;
    for (int index = first; index < ahb_ops.size(); index++) begin
      if (ahb_ops[index].address == ADDR_STATUS) begin
        if (ahb_ops[index].rdata[0] && fall_ns >= 0)
          fail($sformatf("STATUS.COMMIT_PENDING 1 again at %.3f ns", ahb_ops[index].sample_ns));
        if (!ahb_ops[index].rdata[0] && fall_ns < 0)
          fall_ns = ahb_ops[index].sample_ns - HCLK_PERIOD;
      end else begin
        if (!ahb_ops[index].rdata[2] && rise_ns >= 0)
          fail($sformatf("IRQ_STATUS.COMMIT_DONE 0 again at %.3f ns", ahb_ops[index].sample_ns));
        if (ahb_ops[index].rdata[2] && rise_ns < 0)
          rise_ns = ahb_ops[index].sample_ns - HCLK_PERIOD;
      end
    end

    consistent = 1'b1;
    for (int status_index = first; status_index < ahb_ops.size(); status_index++)
      for (int done_index = first; done_index < ahb_ops.size(); done_index++)
        if (ahb_ops[status_index].address == ADDR_STATUS && ahb_ops[done_index].address == ADDR_IRQ_STATUS) begin
          status_edge = ahb_ops[status_index].sample_ns;
          done_edge = ahb_ops[done_index].sample_ns;
          if (ahb_ops[status_index].rdata[0] && ahb_ops[done_index].rdata[2] && done_edge < status_edge + 0.5)
            consistent = 1'b0;
          if (!ahb_ops[status_index].rdata[0] && !ahb_ops[done_index].rdata[2] && done_edge > status_edge - 0.5)
            consistent = 1'b0;
        end
    if (!consistent)
      fail($sformatf("COMMIT_DONE and COMMIT_PENDING reads of tone %0d do not change at one hclk edge", tone));
  endtask

  task automatic commit_done_trials();
    real fall_ns, rise_ns, change_ns, commit_ns, write_ns;
    int tone, set_id, fall_cycles, meets, sweep;
    bit done, expected;
    logic [31:0] data;
    ahb_op_t sweep_ops [$];

    // set at the fall of COMMIT_PENDING, read through each register and through both in turn
    set_irq_enable(3'b100);
    clear_commit_done(1'b0);
    fall_cycles = 0;
    for (int pattern = 0; pattern < 3; pattern++) begin
      tone = 9 + pattern;
      set_id = random_kind_set();
      write_staging(set_id);
      pending_set[tone] = set_id;
      irq_rise_ns = -1.0;
      commit_reads(1'b1, tone, pattern, COMMIT_READS, fall_ns, rise_ns);
      commit_ns = ahb_ops[0].sample_ns;
      wait_hclk(2);
      change_ns = pattern == 1 ? rise_ns : fall_ns;
      if (change_ns < 0) begin
        fail($sformatf("commit of tone %0d: no change of %s in %0d reads", tone,
                       pattern == 1 ? "IRQ_STATUS.COMMIT_DONE" : "STATUS.COMMIT_PENDING", COMMIT_READS));
        continue;
      end
      commit_landed(tone);
      if (!same_edge(irq_rise_ns, change_ns + HCLK_PERIOD))
        fail($sformatf("commit of tone %0d: %s at %.3f ns, irq rose at %.3f ns, expected one hclk later", tone,
                       pattern == 1 ? "COMMIT_DONE rose" : "COMMIT_PENDING fell", change_ns, irq_rise_ns));
      if (pattern == 0)
        fall_cycles = int'((fall_ns - commit_ns) / HCLK_PERIOD);
      if (pattern == 1)
        reg_expect(ADDR_STATUS, 32'h0);
      else
        reg_expect(ADDR_IRQ_STATUS, 32'h4);
      clear_commit_done(1'b1);
    end

    // enable masking, and writes of 0
    set_irq_enable(3'b011);
    irq_rise_ns = -1.0;
    commit_tone(9, random_kind_set());
    wait_hclk(4);
    if (irq_rise_ns >= 0 || irq)
      fail("irq rose with IRQ_STATUS.COMMIT_DONE set and its enable 0");
    reg_write(ADDR_IRQ_STATUS, 32'h3);
    reg_expect(ADDR_IRQ_STATUS, 32'h4);
    set_irq_enable(3'b100);
    wait_hclk(2);
    if (!same_edge(irq_rise_ns, ahb_ops[0].sample_ns + HCLK_PERIOD))
      fail($sformatf("irq rose at %.3f ns, expected one hclk after IRQ_ENABLE.COMMIT_DONE was set at %.3f ns",
                     irq_rise_ns, ahb_ops[0].sample_ns));
    irq_fall_ns = -1.0;
    set_irq_enable(3'b011);
    wait_hclk(2);
    if (!same_edge(irq_fall_ns, ahb_ops[0].sample_ns + HCLK_PERIOD))
      fail($sformatf("irq fell at %.3f ns, expected one hclk after IRQ_ENABLE.COMMIT_DONE was cleared at %.3f ns",
                     irq_fall_ns, ahb_ops[0].sample_ns));
    set_irq_enable(3'b100);
    irq_fall_ns = -1.0;
    reg_write(ADDR_IRQ_STATUS, 32'h0);
    wait_hclk(2);
    if (irq_fall_ns >= 0 || !irq)
      fail("irq fell on a write of 0 to IRQ_STATUS");
    clear_commit_done(1'b1);

    // a write of 1 on each edge round the fall of COMMIT_PENDING; on that edge the set wins
    if (fall_cycles < 4 || fall_cycles > COMMIT_READS)
      fall_cycles = COMMIT_READS / 2;
    meets = 0;
    sweep = 0;
    for (int reads = fall_cycles - 4; reads < fall_cycles + 2; reads++) begin
      tone = 13 + sweep % 3;
      sweep++;
      set_id = random_kind_set();
      write_staging(set_id);
      pending_set[tone] = set_id;
      ahb_ops.delete();
      ahb_ops.push_back(ahb_op(1'b1, ADDR_COMMIT, 32'(tone), RESP_OKAY));
      for (int index = 0; index < reads; index++)
        ahb_ops.push_back(ahb_op(1'b0, ADDR_STATUS, '0, RESP_OKAY));
      ahb_ops.push_back(ahb_op(1'b1, ADDR_IRQ_STATUS, 32'h4, RESP_OKAY));
      irq_rise_ns = -1.0;
      irq_fall_ns = -1.0;
      ahb_execute();
      sweep_ops = ahb_ops;
      write_ns = sweep_ops[reads + 1].sample_ns;
      wait_commit_done(tone, done);
      if (done)
        commit_landed(tone);
      wait_hclk(2);
      reg_read(ADDR_IRQ_STATUS, data);
      if (irq_rise_ns < 0) begin
        fail($sformatf("no irq for the commit of tone %0d", tone));
        continue;
      end
      fall_ns = irq_rise_ns - HCLK_PERIOD;
      for (int index = 1; index <= reads; index++)
        if (sweep_ops[index].rdata[0] != (sweep_ops[index].sample_ns - HCLK_PERIOD < fall_ns - 0.5))
          fail($sformatf("STATUS.COMMIT_PENDING %0d at %.3f ns, while irq rose one hclk after %.3f ns",
                         sweep_ops[index].rdata[0], sweep_ops[index].sample_ns, fall_ns));
      expected = fall_ns > write_ns - 0.5;
      if (data[2] != expected)
        fail($sformatf("COMMIT_PENDING fell at %.3f ns and 1 was written to COMMIT_DONE at %.3f ns: COMMIT_DONE %0d, expected %0d",
                       fall_ns, write_ns, data[2], expected));
      if (!expected && !same_edge(irq_fall_ns, write_ns + HCLK_PERIOD))
        fail($sformatf("irq fell at %.3f ns, expected one hclk after COMMIT_DONE was cleared at %.3f ns",
                       irq_fall_ns, write_ns));
      if (same_edge(fall_ns, write_ns))
        meets++;
      if (data[2])
        clear_commit_done(1'b1);
    end
    if (meets == 0)
      fail("bench: no write of 1 to IRQ_STATUS.COMMIT_DONE met the fall of COMMIT_PENDING");
    note($sformatf("%0d of %0d writes of 1 to COMMIT_DONE met the fall of COMMIT_PENDING", meets, sweep));

    // hresetn with a commit pending and COMMIT_DONE set clears both, and the withdrawn commit
    // sets no COMMIT_DONE
    for (int trial = 0; trial < 4; trial++) begin
      set_irq_enable(3'b100);
      commit_tone(9 + trial % 3, random_kind_set());
      reg_expect(ADDR_IRQ_STATUS, 32'h4);
      start_commit(20 + trial, random_kind_set());
      wait_hclk(1 + 4 * trial);
      random_phase();
      avoid_edges();
      pulse_fabric_reset(RESET_MIN_NS);
      @(posedge hclk);
      ahb_ops.delete();
      ahb_ops.push_back(ahb_op(1'b0, ADDR_STATUS, '0, RESP_OKAY));
      ahb_ops.push_back(ahb_op(1'b0, ADDR_IRQ_STATUS, '0, RESP_OKAY));
      ahb_execute();
      if (ahb_ops[0].rdata[0] || ahb_ops[1].rdata[2])
        fail($sformatf("STATUS %h and IRQ_STATUS %h after hresetn with a commit pending", ahb_ops[0].rdata,
                       ahb_ops[1].rdata));
      set_irq_enable(3'b100);
      irq_rise_ns = -1.0;
      wait_hclk(30);
      reg_expect(ADDR_IRQ_STATUS, 32'h0);
      if (irq_rise_ns >= 0)
        fail("irq for a commit withdrawn by hresetn");
    end

    // the first commit after hresetn raises irq as usual
    start_commit(11, random_kind_set());
    wait_commit_irq(11, done);
    if (done)
      commit_landed(11);

    // a main reset with a commit pending: COMMIT_DONE sets when the commit completes after it
    tone = 10;
    set_id = random_kind_set();
    write_staging(set_id);
    pending_set[tone] = set_id;
    reg_write(ADDR_COMMIT, 32'(tone));
    avoid_edges(600.0);
    rst_n = 1'b0;
    wait_hclk(3);
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op(1'b0, ADDR_STATUS, '0, RESP_OKAY));
    ahb_ops.push_back(ahb_op(1'b0, ADDR_IRQ_STATUS, '0, RESP_OKAY));
    ahb_execute();
    if (ahb_ops[0].rdata[1:0] != 2'b11 || ahb_ops[1].rdata[2])
      fail($sformatf("STATUS %h and IRQ_STATUS %h in a main reset with a commit pending", ahb_ops[0].rdata,
                     ahb_ops[1].rdata));
    #(560.0);
    while (near_edge($realtime))
      #(0.05);
    main_rise_ns = $realtime;
    rst_n = 1'b1;
    irq_rise_ns = -1.0;
    commit_reads(1'b0, tone, 0, 2 * COMMIT_READS, fall_ns, rise_ns);
    wait_hclk(2);
    if (fall_ns < 0)
      fail($sformatf("STATUS.COMMIT_PENDING still 1 %0d reads after the main reset", 2 * COMMIT_READS));
    else begin
      commit_landed(tone);
      if (!same_edge(irq_rise_ns, fall_ns + HCLK_PERIOD))
        fail($sformatf("COMMIT_PENDING fell at %.3f ns after the main reset, irq rose at %.3f ns", fall_ns,
                       irq_rise_ns));
    end
    reg_expect(ADDR_IRQ_STATUS, 32'h4);
    clear_commit_done(1'b1);
    set_irq_enable(3'b000);
  endtask

  // REGISTER MAP
  localparam int UNMAPPED_COUNT = 12;
  localparam logic [11:0] UNMAPPED [UNMAPPED_COUNT] = '{12'h020, 12'h024, 12'h03C, 12'h06C, 12'h070, 12'h07C,
                                                         12'h098, 12'h0FC, 12'h100, 12'h480, 12'h800, 12'hFFC};
  localparam int READ_ONLY_COUNT = 11;
  localparam logic [11:0] READ_ONLY [READ_ONLY_COUNT] = '{12'h000, 12'h004, 12'h014, 12'h018, 12'h01C, 12'h080,
                                                           12'h084, 12'h088, 12'h08C, 12'h090, 12'h094};

  task automatic test_ahb();
    logic [31:0] data;
    int tone;
    bit done;
    start_up();

    // reset values
    reg_expect(ADDR_ID, ID_VALUE);
    reg_expect(ADDR_STATUS, 32'h0);
    reg_expect(ADDR_IRQ_ENABLE, 32'h0);
    reg_expect(ADDR_IRQ_STATUS, 32'h0);
    reg_expect(ADDR_DROP_COUNT, 32'h0);
    reg_expect(ADDR_SEQUENCE_COUNT, 32'h0);
    reg_expect(ADDR_OVERRUN_COUNT, 32'h0);
    reg_expect(ADDR_COMMIT, 32'h0);
    reg_expect(ADDR_COUNTER_CLEAR, 32'h0);
    if (irq)
      fail("irq high after reset");
    program_tone(8);
    reg_expect(ADDR_IRQ_STATUS, 32'h4);

    // read-write registers
    for (int word = 0; word < 10; word++) begin
      data = random32();
      reg_write(ADDR_STAGE0 + 12'(4 * word), data);
      stage_shadow[word] = data;
      stage_known[word] = 1'b1;
    end
    check_staging();
    set_irq_enable(3'b011);
    reg_expect(ADDR_IRQ_ENABLE, 32'h3);
    set_irq_enable(3'b010);
    reg_expect(ADDR_IRQ_ENABLE, 32'h2);
    reg_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFF9);
    irq_enable_shadow = 3'b001;
    reg_expect(ADDR_IRQ_ENABLE, 32'h1);
    reg_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFC);
    irq_enable_shadow = 3'b100;
    reg_expect(ADDR_IRQ_ENABLE, 32'h4);
    set_irq_enable(3'b000);
    reg_write(ADDR_IRQ_STATUS, 32'hFFFF_FFFF);
    reg_expect(ADDR_IRQ_STATUS, 32'h0);

    // sizes other than a word
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        ahb_ops.delete();
        ahb_ops.push_back(ahb_op(1'b0, ADDR_ID, '0, RESP_ERROR));
        ahb_ops[0].size = 3'(size);
        ahb_ops.push_back(ahb_op(1'b1, ADDR_STAGE0 + 12'(4 * (size % 10)), random32(), RESP_ERROR));
        ahb_ops[1].size = 3'(size);
        ahb_ops.push_back(ahb_op(1'b1, ADDR_IRQ_ENABLE, 32'h3, RESP_ERROR));
        ahb_ops[2].size = 3'(size);
        ahb_execute();
      end

    // misaligned addresses
    for (int offset = 1; offset < 4; offset++) begin
      reg_write(ADDR_STAGE0 + 12'(4 * offset + offset), random32(), RESP_ERROR);
      reg_read(ADDR_ID + 12'(offset), data, RESP_ERROR);
      reg_write(ADDR_IRQ_ENABLE + 12'(offset), 32'h3, RESP_ERROR);
    end

    // unmapped addresses and read-only registers
    for (int index = 0; index < UNMAPPED_COUNT; index++) begin
      reg_read(UNMAPPED[index], data, RESP_ERROR);
      reg_write(UNMAPPED[index], random32(), RESP_ERROR);
    end
    for (int index = 0; index < READ_ONLY_COUNT; index++)
      reg_write(READ_ONLY[index], random32(), RESP_ERROR);
    reg_expect(ADDR_ID, ID_VALUE);
    reg_expect(ADDR_STATUS, 32'h0);
    reg_expect(ADDR_OVERRUN_COUNT, 32'h0);
    check_staging();
    reg_expect(ADDR_IRQ_ENABLE, 32'h0);

    // back to back, an ERROR between OKAY transfers
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op(1'b1, ADDR_STAGE0 + 12'h4, 32'hA5A5_0001, RESP_OKAY));
    ahb_ops.push_back(ahb_op(1'b0, ADDR_STAGE0 + 12'h4, '0, RESP_OKAY));
    ahb_ops.push_back(ahb_op(1'b1, 12'h0A0, 32'h1, RESP_ERROR));
    ahb_ops.push_back(ahb_op(1'b1, ADDR_STAGE0 + 12'h8, 32'h5A5A_0002, RESP_OKAY));
    ahb_ops.push_back(ahb_op(1'b0, 12'h0A4, '0, RESP_ERROR));
    ahb_ops.push_back(ahb_op(1'b0, ADDR_STAGE0 + 12'h8, '0, RESP_OKAY));
    ahb_ops.push_back(ahb_op(1'b0, ADDR_ID, '0, RESP_OKAY));
    ahb_execute();
    stage_shadow[1] = 32'hA5A5_0001;
    stage_shadow[2] = 32'h5A5A_0002;
    if (ahb_ops[1].rdata != 32'hA5A5_0001 || ahb_ops[5].rdata != 32'h5A5A_0002 || ahb_ops[6].rdata != ID_VALUE)
      fail($sformatf("back-to-back reads gave %h %h %h", ahb_ops[1].rdata, ahb_ops[5].rdata, ahb_ops[6].rdata));

    // transfers that are not taken: not selected, IDLE, BUSY, and held behind another slave's wait
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op(1'b1, ADDR_STAGE0, 32'h1111_1111, RESP_ANY));
    ahb_ops[0].select = 1'b0;
    ahb_ops.push_back(ahb_op(1'b1, ADDR_STAGE0, 32'h2222_2222, RESP_ANY));
    ahb_ops[1].trans = 2'b00;
    ahb_ops.push_back(ahb_op(1'b1, ADDR_STAGE0, 32'h3333_3333, RESP_ANY));
    ahb_ops[2].trans = 2'b01;
    ahb_execute();
    check_staging();
    fork
      begin
        @(posedge hclk);
        #(DRIVE_SKEW);
        foreign_wait = 1'b1;
        repeat (4)
          @(posedge hclk);
        #(DRIVE_SKEW);
        foreign_wait = 1'b0;
      end
      begin
        @(posedge hclk);
        ahb_ops.delete();
        ahb_ops.push_back(ahb_op(1'b0, 12'h0B0, '0, RESP_ERROR));
        ahb_ops.push_back(ahb_op(1'b1, ADDR_IRQ_ENABLE, 32'h1, RESP_OKAY));
        ahb_execute();
      end
    join
    irq_enable_shadow = 2'b01;
    reg_expect(ADDR_IRQ_ENABLE, 32'h1);
    set_irq_enable(2'b00);

    // writes while a commit is pending
    tone = 12;
    start_commit(tone, random_kind_set());
    reg_expect(ADDR_STATUS, 32'h1);
    reg_write(ADDR_STAGE0 + 12'h10, 32'hDEAD_BEEF, RESP_ERROR);
    reg_write(ADDR_COMMIT, 32'd13, RESP_ERROR);
    reg_read(ADDR_COMMIT, data);
    if (data != 0)
      fail($sformatf("COMMIT reads %h", data));
    wait_commit_done(tone, done);
    if (done) begin
      commit_landed(tone);
      programmed.push_back(tone);
    end
    check_staging();
    reg_write(ADDR_COMMIT, 32'h0000_F80C);
    pending_set[12] = current_set[12];
    wait_commit_done(12, done);

    // counter clears back to back: while one is pending every COUNTER_CLEAR write is refused,
    // bit 2 alone included, and a clear of bit 2 alone starts no handshake
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op(1'b1, ADDR_COUNTER_CLEAR, 32'h4, RESP_OKAY));
    ahb_ops.push_back(ahb_op(1'b1, ADDR_COUNTER_CLEAR, 32'h0, RESP_OKAY));
    ahb_ops.push_back(ahb_op(1'b0, ADDR_STATUS, '0, RESP_OKAY));
    ahb_ops.push_back(ahb_op(1'b1, ADDR_COUNTER_CLEAR, 32'h2, RESP_OKAY));
    ahb_ops.push_back(ahb_op(1'b1, ADDR_COUNTER_CLEAR, 32'h4, RESP_ERROR));
    ahb_ops.push_back(ahb_op(1'b1, ADDR_COUNTER_CLEAR, 32'h1, RESP_ERROR));
    ahb_ops.push_back(ahb_op(1'b1, ADDR_COUNTER_CLEAR, 32'h0, RESP_ERROR));
    ahb_ops.push_back(ahb_op(1'b0, ADDR_STATUS, '0, RESP_OKAY));
    counter_clear_open(sequence_counter);
    ahb_execute();
    if (ahb_ops[2].rdata != 32'h0)
      fail($sformatf("STATUS %h after COUNTER_CLEAR writes of bit 2 alone and of zero", ahb_ops[2].rdata));
    if (ahb_ops[7].rdata != 32'h4)
      fail($sformatf("STATUS %h while refused COUNTER_CLEAR writes follow a clear", ahb_ops[7].rdata));
    wait_clear_done();
    ahb_ops.delete();
    counter_clear_open(drop_counter);
    ahb_ops.push_back(ahb_op(1'b1, ADDR_COUNTER_CLEAR, 32'h1, RESP_OKAY));
    ahb_ops.push_back(ahb_op(1'b0, ADDR_STATUS, '0, RESP_OKAY));
    ahb_execute();
    if (ahb_ops[1].rdata != 32'h4)
      fail($sformatf("STATUS %h in the transfer after a COUNTER_CLEAR of DROP_COUNT", ahb_ops[1].rdata));
    wait_clear_done();

    // a STAGE write right behind COMMIT
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op(1'b1, ADDR_COMMIT, 32'd16, RESP_OKAY));
    ahb_ops.push_back(ahb_op(1'b1, ADDR_STAGE0 + 12'h24, 32'h0123_4567, RESP_ERROR));
    ahb_ops.push_back(ahb_op(1'b0, ADDR_STATUS, '0, RESP_OKAY));
    pending_set[16] = current_set[12];
    ahb_execute();
    if (ahb_ops[2].rdata != 32'h1)
      fail($sformatf("STATUS %h right behind COMMIT", ahb_ops[2].rdata));
    wait_commit_done(16, done);
    if (done)
      commit_landed(16);

    commit_done_trials();

    // accesses while the main domain is in reset
    avoid_edges(1000.0);
    rst_n = 1'b0;
    wait_hclk(2);
    reg_expect(ADDR_STATUS, 32'h2);
    reg_write(ADDR_STAGE0, random32(), RESP_ERROR);
    reg_write(ADDR_COMMIT, 32'd8, RESP_ERROR);
    reg_write(ADDR_COUNTER_CLEAR, 32'h1, RESP_ERROR);
    reg_write(ADDR_COUNTER_CLEAR, 32'h2, RESP_ERROR);
    reg_write(ADDR_COUNTER_CLEAR, 32'h4, RESP_ERROR);
    reg_write(ADDR_COUNTER_CLEAR, 32'h0, RESP_ERROR);
    for (int index = 0; index < 6; index++)
      reg_read(ADDR_POWER0_LO + 12'(4 * index), data, RESP_ERROR);
    reg_read(ADDR_DROP_COUNT, data, RESP_OKAY);
    reg_read(ADDR_SEQUENCE_COUNT, data, RESP_OKAY);
    reg_expect(ADDR_ID, ID_VALUE);
    set_irq_enable(2'b01);
    reg_expect(ADDR_IRQ_ENABLE, 32'h1);
    check_staging();
    #(600.0);
    while (near_edge($realtime))
      #(0.05);
    rst_n = 1'b1;

    // the third hclk edge after the release refuses a staging write, the fifth takes it
    data = random32();
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op(1'b0, ADDR_STATUS, '0, RESP_OKAY));
    ahb_ops.push_back(ahb_op(1'b1, ADDR_STAGE0 + 12'h14, random32(), RESP_MAIN));
    ahb_ops.push_back(ahb_op(1'b1, ADDR_STAGE0 + 12'h14, data, RESP_MAIN));
    ahb_ops.push_back(ahb_op(1'b0, ADDR_POWER0_LO, '0, RESP_OKAY));
    ahb_ops.push_back(ahb_op(1'b0, ADDR_STATUS, '0, RESP_OKAY));
    ahb_execute();
    if (!ahb_ops[1].error || ahb_ops[2].error)
      fail("staging writes at the third and fifth hclk edges after rst_n rises not answered ERROR and OKAY");
    if (!ahb_ops[2].error)
      stage_shadow[5] = data;
    if (ahb_ops[4].rdata != 32'h0)
      fail($sformatf("STATUS %h after the main reset", ahb_ops[4].rdata));
    check_staging();

    // hresetn keeps the staging words and clears the rest
    fabric_reset_trial(1'b1);
    check_staging();
    reg_expect(ADDR_OVERRUN_COUNT, 32'h0);

    // the committed tones on the stream
    for (int repeat_count = 0; repeat_count < 8; repeat_count++)
      for (int tone_index = 8; tone_index <= 16; tone_index++)
        push_tone(tone_index);
    final_checks();
    if (irq)
      fail("irq high with no result");

    test_mode_trial();
    for (int tone_index = 8; tone_index <= 16; tone_index++)
      push_tone(tone_index);
    final_checks();
  endtask

  // TEST MODE
  // Gated registers load on every edge in test mode, so only valid, TUSER, reset timing and
  // the register responses are checked here. Both resets then bring the bench back in step.
  task automatic expect_test_beat(logic [15:0] user, int edges);
    for (int count = 1; count <= edges; count++) begin
      @(posedge clk);
      if (m_axis_tvalid && count < edges)
        fail($sformatf("test mode: output beat at edge %0d after the input beat, expected at edge %0d", count, edges));
      if (!m_axis_tvalid && count == edges)
        fail($sformatf("test mode: no output beat at edge %0d after the input beat", edges));
    end
    if (m_axis_tuser != user)
      fail($sformatf("test mode: m_axis_tuser %h, expected %h", m_axis_tuser, user));
  endtask

  task automatic test_mode_trial();
    beat_t beat;
    checking = 1'b0;
    @(posedge clk);
    #(DRIVE_SKEW + 1.0);
    test_mode = 1'b1;

    // a beat keeps the stream latency
    beat.valid = 1'b1;
    beat.user = tone_user(8, 1'b0);
    beat.own_data = 1'b0;
    beat.data = '0;
    stream_queue.push_back(beat);
    @(posedge clk);
    expect_test_beat(beat.user, LATENCY + 1);

    // rst_n clears the east port at once
    for (int tone = 0; tone < 8; tone++)
      push_tone(8 + tone);
    for (int count = 0; count < 2 * LATENCY && !m_axis_tvalid; count++) begin
      @(posedge clk);
      #(DRIVE_SKEW + 1.0);
    end
    if (!m_axis_tvalid)
      fail("test mode: no output beat of a burst");
    rst_n = 1'b0;
    #(0.1);
    if (m_axis_tvalid)
      fail("test mode: m_axis_tvalid still high after rst_n fell");

    // and releases it at once: the beat at the next clk edge is taken
    wait (stream_queue.size() == 0);
    repeat (3)
      @(posedge clk);
    #(DRIVE_SKEW + 1.0);
    beat.user = tone_user(9, 1'b0);
    stream_queue.push_back(beat);
    @(posedge clk);
    #(DRIVE_SKEW + 1.0);
    rst_n = 1'b1;
    fork
      expect_test_beat(beat.user, LATENCY + 1);
      begin
        ahb_ops.delete();
        ahb_ops.push_back(ahb_op(1'b0, ADDR_POWER0_LO, '0, RESP_OKAY));
        ahb_ops.push_back(ahb_op(1'b0, ADDR_STATUS, '0, RESP_OKAY));
        ahb_execute();
        if (ahb_ops[1].rdata[1])
          fail("test mode: STATUS.MAIN_RESET set after rst_n rose");
      end
    join

    // hresetn acts at once too: a write at the second hclk edge after it is taken
    reg_write(ADDR_IRQ_ENABLE, 32'h2);
    avoid_edges();
    hresetn = 1'b0;
    #(RESET_MIN_NS);
    hresetn = 1'b1;
    ahb_ops.delete();
    ahb_ops.push_back(ahb_op(1'b1, ADDR_IRQ_ENABLE, 32'h1, RESP_OKAY));
    ahb_ops.push_back(ahb_op(1'b0, ADDR_IRQ_ENABLE, '0, RESP_OKAY));
    ahb_execute();
    if (ahb_ops[1].rdata != 32'h1)
      fail($sformatf("test mode: IRQ_ENABLE %h after a write at the second hclk edge after hresetn", ahb_ops[1].rdata));

    // back to functional mode through both resets
    wait (stream_queue.size() == 0);
    wait_clk(LATENCY + 4);
    #(DRIVE_SKEW + 1.0);
    test_mode = 1'b0;
    for (int word = 0; word < 10; word++)
      stage_known[word] = 1'b0;
    held_known = 1'b0;
    checking = 1'b1;
    avoid_edges();
    rst_n = 1'b0;
    hresetn = 1'b0;
    #(RESET_MIN_NS);
    rst_n = 1'b1;
    hresetn = 1'b1;
    fabric_reset_effects();
    wait_hclk(4);
  endtask

  // REFERENCE MODEL VECTORS
  function automatic bit file_present(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic test_vectors();
    int set_count, tone_count, set_base, case_set, tone, model_errors;
    coef_set_t set;
    logic [95:0] tdata, expected;
    logic [15:0] user;
    if (!file_present(CASE_COUNTS) || !file_present(CASE_SETS) || !file_present(CASE_TONES)) begin
      fail($sformatf("reference model vectors missing: %s, %s and %s are written by model/generate_cases.py",
                     CASE_COUNTS, CASE_SETS, CASE_TONES));
      return;
    end
    for (int index = 0; index < 2; index++)
      case_counts[index] = '0;
    $readmemh(CASE_COUNTS, case_counts);
    set_count = int'(case_counts[0]);
    tone_count = int'(case_counts[1]);
    if (set_count < 1 || set_count > CASE_SETS_MAX || tone_count < 1 || tone_count > CASE_TONES_MAX ||
        tone_count > TONES) begin
      fail($sformatf("reference model vectors: %0d sets and %0d tones is out of range", set_count, tone_count));
      return;
    end
    for (int index = 0; index < 10 * set_count; index++)
      case_set_words[index] = 'x;
    for (int index = 0; index < 4 * tone_count; index++)
      case_tone_words[index] = 'x;
    $readmemh(CASE_SETS, case_set_words);
    $readmemh(CASE_TONES, case_tone_words);
    if ($isunknown(case_set_words[10 * set_count - 1]) || $isunknown(case_tone_words[4 * tone_count - 1])) begin
      fail("reference model vectors are shorter than case_counts.hex says");
      return;
    end
    note($sformatf("%0d reference sets, %0d reference tones", set_count, tone_count));

    set_base = sets.size();
    for (int index = 0; index < set_count; index++) begin
      for (int word = 0; word < 10; word++)
        set[32 * word +: 32] = case_set_words[10 * index + word];
      void'(add_set(set));
    end

    // the bench model against the reference model
    model_errors = 0;
    for (int index = 0; index < tone_count; index++) begin
      tdata = case_tone_words[4 * index];
      case_set = int'(case_tone_words[4 * index + 2]);
      expected = case_tone_words[4 * index + 3];
      if (case_set >= set_count) begin
        fail($sformatf("reference tone %0d names set %0d of %0d", index, case_set, set_count));
        return;
      end
      if (precode(sets[set_base + case_set], tdata) != expected) begin
        model_errors++;
        if (model_errors <= 4)
          fail($sformatf("bench model against reference, tone %0d set %0d: reference %s, bench model %s",
                         index, case_set, lanes_text(expected), lanes_text(precode(sets[set_base + case_set], tdata))));
      end
    end
    if (model_errors > 0)
      fail($sformatf("bench model differs from the reference model on %0d of %0d tones", model_errors, tone_count));

    start_up();
    for (int index = 0; index < tone_count; index++) begin
      tone = int'(case_tone_words[4 * index + 1][10:0]);
      if (pending_set[tone] < 0 && current_set[tone] != set_base + int'(case_tone_words[4 * index + 2]))
        commit_tone(tone, set_base + int'(case_tone_words[4 * index + 2]));
    end

    // the design against the reference model, beat by beat
    vector_seen = 0;
    vector_tones = tone_count;
    for (int index = 0; index < tone_count; index++) begin
      user = case_tone_words[4 * index + 1][15:0];
      push_data(user, case_tone_words[4 * index]);
      if (index % 7 == 6)
        push_idle(1);
    end
    vector_checking = 1'b1;
    final_checks();
    vector_checking = 1'b0;
    if (vector_seen != tone_count)
      fail($sformatf("%0d of %0d reference tones came out", vector_seen, tone_count));
  endtask

  // WATCHDOG
  initial begin
    #(4_000_000.0);
    $display("BENCH FAIL watchdog: the run did not end within 4 ms of simulated time");
    $finish;
  end

  // RUN
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = random_state ^ (64'(seed) * 64'hD6E8_FEB8_6659_FD93);
    void'(random32());
    $display("NOTE test %s seed %0d period %.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": test_workload();
      "gaps": test_gaps();
      "idle": test_idle();
      "commits": test_commits();
      "resets": test_resets();
      "malformed": test_malformed();
      "power": test_power();
      "vectors": test_vectors();
      "ahb": test_ahb();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (accepted_beats == 0 && test_name != "ahb")
      fail("no tone was accepted");
    $display("NOTE %0d beats accepted, %0d dropped, %0d ignored in reset, %0d output", accepted_beats,
             dropped_beats, ignored_beats, output_beats);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d mismatches", error_count);
    $finish;
  end

endmodule
