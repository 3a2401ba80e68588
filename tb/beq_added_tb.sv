// Written by make added-bench from tb/beq_tb.sv, with the added cases in its run list.
`timescale 1fs / 1fs

module beq_added_tb;

  // SIZES
  localparam int     MAX_EVENTS    = 8192;
  localparam int     MAX_PREAMBLES = 64;
  localparam int     MAX_RESULTS   = 1024;
  localparam longint RELEASE_EDGE  = 33;            // last clk_fast edge of the first reset
  localparam longint FIRST_EDGE    = RELEASE_EDGE + 1;
  localparam longint CAP_PERIOD    = 64'd1280000;   // fs
  localparam longint NEVER         = 64'h7fff_ffff_ffff_ffff;
  localparam longint READY_CYCLES  = 16;            // mac_ready after rst_n rises
  localparam longint PASS_CYCLES   = 512;           // one pass of 256 symbols at clk_half
  localparam longint WATCHDOG      = 2000;          // clk_fast cycles past the end event
  localparam int     OPTIONAL_BIT  = 179;           // expected header: a reset may cut this result

  // Idle MAC word: a configuration write that sets one pass. A port that takes
  // it without mac_valid changes every later result. scan_in is held at all
  // ones for the same reason.
  localparam logic [63:0] MAC_IDLE = 64'h2003_0000_0000_0011;

  // EVENT KINDS
  localparam int KIND_PACKET          = 1;
  localparam int KIND_PREAMBLE        = 2;
  localparam int KIND_RESET           = 3;
  localparam int KIND_CAP_RESET       = 4;
  localparam int KIND_PACKET_AFTER    = 5;
  localparam int KIND_PREAMBLE_AFTER  = 6;
  localparam int KIND_END             = 7;

  // CASES
  logic [31:0]  counts    [0:2];
  logic [319:0] events    [0:MAX_EVENTS-1];
  logic [255:0] preambles [0:MAX_PREAMBLES*64-1];
  logic [179:0] expected  [0:MAX_RESULTS*5-1];

  string  test_name;
  int     event_count;
  int     preamble_count;
  int     result_count;
  longint fast_period;      // fs
  longint fast_high;
  longint end_cycle;
  bit     started;
  bit     finished;

  // PORTS
  logic         clk_fast;
  logic         clk_cap;
  logic         rst_n;
  logic         cap_rst_n;
  logic         scan_en;
  logic         scan_mode;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;
  logic [255:0] cap_data;
  logic         cap_valid;
  logic         cap_start;
  logic [63:0]  mac_data;
  logic         mac_valid;
  wire          mac_ready;
  wire  [179:0] tap_data;
  wire          tap_valid;

  dogfish_beq dut (
    .clk_fast  (clk_fast),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .clk_cap   (clk_cap),
    .cap_rst_n (cap_rst_n),
    .cap_data  (cap_data),
    .cap_valid (cap_valid),
    .cap_start (cap_start),
    .mac_data  (mac_data),
    .mac_valid (mac_valid),
    .mac_ready (mac_ready),
    .tap_data  (tap_data),
    .tap_valid (tap_valid)
  );

  // EVENT FIELDS
  function automatic longint event_cycle(input int i);
    return longint'(events[i][319:288]);
  endfunction

  function automatic int event_kind(input int i);
    return int'(events[i][287:280]);
  endfunction

  function automatic int event_argument(input int i);
    return int'(events[i][279:256]);
  endfunction

  function automatic longint cycle_time(input longint cycle);
    return (cycle + FIRST_EDGE) * fast_period;
  endfunction

  // First clk_cap edge at or after a cycle. Cycle 0 falls on clk_cap edge 25,
  // and 34 clk_fast periods last 25 clk_cap periods. The ratio is used instead
  // of the femtosecond times so that rounding of the period never moves a beat
  // from an edge that coincides with its cycle.
  function automatic longint cap_edge_of(input longint cycle);
    return ((cycle + FIRST_EDGE) * 25 + 33) / 34;
  endfunction

  // Cycle of the last clk_fast edge, counted from cycle 0 of the case files.
  function automatic longint fast_cycle();
    return longint'($time) / fast_period - FIRST_EDGE;
  endfunction

  function automatic real ns(input longint femtoseconds);
    return real'(femtoseconds) / 1.0e6;
  endfunction

  // The verdict is printed by the final block, so that it stays the last line
  // whatever the processes still print in the time step of $finish.
  bit passed;

  task automatic fail(input string message);
    if (!finished) begin
      finished = 1'b1;
      $display("ERROR at %0.3f ns (cycle %0d): %s", ns($time), fast_cycle(), message);
      $finish;
    end
  endtask

  final begin
    if (passed)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
  end

  // CHANNELS
  // Each channel takes its own events in file order, so a packet that waits
  // for mac_ready never holds back a preamble, a reset or the end.
  int     mac_list       [0:MAX_EVENTS-1];
  int     cap_list       [0:MAX_EVENTS-1];
  int     reset_list     [0:MAX_EVENTS-1];
  int     cap_reset_list [0:MAX_EVENTS-1];
  int     mac_total;
  int     cap_total;
  int     reset_total;
  int     cap_reset_total;
  int     pulse_of       [0:MAX_EVENTS-1];   // reset event that a kind 5 or 6 follows, -1 for the first reset
  longint pulse_end      [0:MAX_EVENTS-1];   // time the pulse ended, NEVER before
  int     after_packet   [0:MAX_EVENTS-1];   // kind 5 tied to each rst_n pulse, -1 for none
  longint first_release;
  int     after_packet_initial;

  function automatic longint pulse_end_time(input int pulse);
    return (pulse < 0) ? first_release : pulse_end[pulse];
  endfunction

  // SETUP
  task automatic load_cases();
    string folder;
    real   period_ns;
    int    last_fast_pulse;
    int    last_any_pulse;
    longint previous;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    case (test_name)
      "workload", "reset_fast", "reset_cap", "back_to_back", "pairing", "first_onu",
      "config", "backpressure", "polarization", "phase", "failure", "registers", "invalidate_all", "lost_count", "saturation", "time_base_back", "age_after_set": ;
      default: begin
        fail($sformatf("no run named '%s'", test_name));
        return;
      end
    endcase

    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941176;
    fast_period = longint'(period_ns * 1.0e6);
    fast_high = fast_period / 2;

    folder = {"tests/cases/", test_name, "/"};
    for (int i = 0; i < 3; i++)
      counts[i] = '1;
    $readmemh({folder, "counts.hex"}, counts);
    if (counts[0] == '1 || counts[1] == '1 || counts[2] == '1) begin
      fail($sformatf("cannot read %scounts.hex", folder));
      return;
    end
    event_count = int'(counts[0]);
    preamble_count = int'(counts[1]);
    result_count = int'(counts[2]);
    if (event_count < 1 || event_count > MAX_EVENTS || preamble_count > MAX_PREAMBLES
        || result_count > MAX_RESULTS) begin
      fail($sformatf("case sizes %0d events, %0d preambles, %0d results exceed the bench",
                     event_count, preamble_count, result_count));
      return;
    end
    $readmemh({folder, "events.hex"}, events, 0, event_count - 1);
    if (preamble_count > 0)
      $readmemh({folder, "preambles.hex"}, preambles, 0, preamble_count * 64 - 1);
    if (result_count > 0)
      $readmemh({folder, "expected.hex"}, expected, 0, result_count * 5 - 1);

    // Sort the events into channels
    mac_total = 0;
    cap_total = 0;
    reset_total = 0;
    cap_reset_total = 0;
    end_cycle = -1;
    last_fast_pulse = -1;
    last_any_pulse = -1;
    previous = 0;
    after_packet_initial = -1;
    for (int i = 0; i < event_count; i++) begin
      pulse_of[i] = -1;
      pulse_end[i] = NEVER;
      after_packet[i] = -1;
      if (event_cycle(i) < previous)
        fail($sformatf("event %0d goes back in time", i));
      previous = event_cycle(i);
      case (event_kind(i))
        KIND_PACKET: begin
          mac_list[mac_total] = i;
          mac_total++;
        end
        KIND_PACKET_AFTER: begin
          pulse_of[i] = last_fast_pulse;
          if (last_fast_pulse < 0)
            after_packet_initial = mac_total;
          else
            after_packet[last_fast_pulse] = mac_total;
          mac_list[mac_total] = i;
          mac_total++;
        end
        KIND_PREAMBLE, KIND_PREAMBLE_AFTER: begin
          if (event_argument(i) % 256 >= preamble_count)
            fail($sformatf("event %0d names preamble %0d of %0d", i, event_argument(i) % 256,
                           preamble_count));
          if ((event_argument(i) >> 8) % 256 > 64 || (event_argument(i) >> 8) % 256 == 0)
            fail($sformatf("event %0d sends %0d beats", i, (event_argument(i) >> 8) % 256));
          pulse_of[i] = last_any_pulse;
          cap_list[cap_total] = i;
          cap_total++;
        end
        KIND_RESET: begin
          if (event_argument(i) < 1)
            fail($sformatf("event %0d is a reset pulse of no cycles", i));
          last_fast_pulse = i;
          last_any_pulse = i;
          reset_list[reset_total] = i;
          reset_total++;
        end
        KIND_CAP_RESET: begin
          if (event_argument(i) < 1)
            fail($sformatf("event %0d is a reset pulse of no cycles", i));
          last_any_pulse = i;
          cap_reset_list[cap_reset_total] = i;
          cap_reset_total++;
        end
        KIND_END: begin
          if (end_cycle < 0)
            end_cycle = event_cycle(i);
        end
        default: fail($sformatf("event %0d has unknown kind %0d", i, event_kind(i)));
      endcase
    end
    if (end_cycle < 0)
      fail("the events have no end");
    first_release = NEVER;
    if (finished)
      return;
    $display("run %s: %0d events, %0d preambles, %0d results, end at cycle %0d, clk_fast %0d fs",
             test_name, event_count, preamble_count, result_count, end_cycle, fast_period);
  endtask

  // CLOCKS AND FIRST RESET
  initial begin
    finished = 1'b0;
    passed = 1'b0;
    started = 1'b0;
    clk_fast = 1'b0;
    clk_cap = 1'b0;
    rst_n = 1'b0;
    cap_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '1;
    cap_data = '0;
    cap_valid = 1'b0;
    cap_start = 1'b0;
    mac_data = MAC_IDLE;
    mac_valid = 1'b0;
    load_cases();
    started = !finished;
    if (started) fork
      forever begin
        clk_fast = 1'b1;
        #(fast_high);
        clk_fast = 1'b0;
        #(fast_period - fast_high);
      end
      forever begin
        clk_cap = 1'b1;
        #(CAP_PERIOD / 2);
        clk_cap = 1'b0;
        #(CAP_PERIOD / 2);
      end
      begin
        #(cycle_time(end_cycle + WATCHDOG));
        fail($sformatf("watchdog: the run went %0d cycles past its end", WATCHDOG));
      end
    join_none
  end

  // BENCH STATE
  // MAC port
  int     mac_position;
  bit     mac_offering;
  bit     ready_seen;            // mac_ready at the last falling edge, sampled at this rising edge
  int     packets_taken;
  int     descriptors_taken;
  int     stall_cycles;
  // rst_n pulses
  int     reset_position;
  int     reset_remaining;
  int     reset_current;         // -1: the first reset
  longint reset_release;         // fs, NEVER while low
  bit     ready_found;
  bit     any_reset_pulse;
  // clk_cap side
  int     cap_position;
  int     cap_reset_position;
  int     cap_reset_remaining;
  int     cap_reset_current;
  bit     sending;
  int     send_event;
  int     send_base;
  int     send_beats;
  int     send_gap;
  int     send_beat;
  int     gap_left;
  int     starts_sent;
  int     full_sent;
  longint full_end          [0:MAX_EVENTS-1];
  longint sixth_edge;
  bit     after_preamble_pending;
  longint after_preamble_end;
  int     after_preamble_event;
  // results
  longint ready_time;            // earliest start of a result
  longint old_ready_time;
  longint grace_until;
  bit     in_frame;
  int     frame_word;
  bit     valid_seen;
  int     results_seen;
  int     expected_position;     // next expected result
  int     optional_seen;
  int     optional_cut;
  logic [179:0] frame [0:4];
  longint worst_latency;

  initial begin
    mac_position = 0;
    mac_offering = 1'b0;
    ready_seen = 1'b0;
    packets_taken = 0;
    descriptors_taken = 0;
    stall_cycles = 0;
    reset_position = 0;
    reset_remaining = 0;
    reset_current = -1;
    reset_release = NEVER;
    ready_found = 1'b0;
    any_reset_pulse = 1'b0;
    cap_position = 0;
    cap_reset_position = 0;
    cap_reset_remaining = 0;
    cap_reset_current = -1;
    sending = 1'b0;
    send_event = 0;
    send_base = 0;
    send_beats = 0;
    send_gap = 0;
    send_beat = 0;
    gap_left = 0;
    starts_sent = 0;
    full_sent = 0;
    sixth_edge = -1;
    after_preamble_pending = 1'b0;
    after_preamble_end = NEVER;
    after_preamble_event = -1;
    ready_time = NEVER;
    old_ready_time = NEVER;
    grace_until = 0;
    in_frame = 1'b0;
    frame_word = 0;
    valid_seen = 1'b0;
    results_seen = 0;
    expected_position = 0;
    optional_seen = 0;
    optional_cut = 0;
    worst_latency = 0;
  end

  // RESULT CHECKS
  function automatic string word_name(input int word);
    case (word)
      0: return "header";
      1: return "xx";
      2: return "xy";
      3: return "yx";
      default: return "yy";
    endcase
  endfunction

  task automatic report_mismatch(input int result, input int word, input logic [179:0] seen,
                                 input logic [179:0] want);
    string field;
    int    low;
    int    high;
    logic [179:0] differ;

    differ = seen ^ want;
    field = "";
    if (word == 0) begin
      // header fields in bit order, with the zero bits between them
      int lows  [15] = '{0, 6, 7, 8, 12, 16, 17, 21, 24, 40, 56, 80, 88, 96, 104};
      int highs [15] = '{5, 6, 7, 11, 15, 16, 20, 23, 39, 55, 79, 87, 95, 103, 179};
      string names [15] = '{"ONU", "converged", "switched", "constrained passes", "passes run",
                            "stored taps used", "starting step code", "zero bits 23:21",
                            "MSE x", "MSE y", "burst time", "lost-preamble count",
                            "missed-descriptor count", "unmatched-bank count",
                            "zero bits 179:104"};
      for (int f = 14; f >= 0; f--) begin
        if (((differ >> lows[f]) & ((180'd1 << (highs[f] - lows[f] + 1)) - 1)) != 0) begin
          field = names[f];
          low = lows[f];
          high = highs[f];
        end
      end
    end else begin
      for (int k = 8; k >= 0; k--) begin
        if (differ[20*k+10 +: 10] != 0) begin
          field = $sformatf("tap %0d Q", k);
          low = 20 * k + 10;
          high = low + 9;
        end
        if (differ[20*k +: 10] != 0) begin
          field = $sformatf("tap %0d I", k);
          low = 20 * k;
          high = low + 9;
        end
      end
    end
    $display("result %0d word %0d (%s), field %s [%0d:%0d]: expected 0x%0h, got 0x%0h",
             result, word, word_name(word), field, high, low,
             (want >> low) & ((180'd1 << (high - low + 1)) - 1),
             (seen >> low) & ((180'd1 << (high - low + 1)) - 1));
    $display("  expected %045h", want);
    $display("  got      %045h", seen);
  endtask

  // Every preamble start ends as a result, a lost preamble or an unmatched bank,
  // and every descriptor as a result or a miss. The counts in a header can lag
  // by what is still in flight, but never lead. The counts wrap at 256, so the
  // differences are taken modulo 256 and a lead shows as a large lag.
  task automatic check_counts(input logic [179:0] header);
    int lost;
    int missed;
    int unmatched;
    int done;
    int preambles_open;
    int descriptors_open;

    lost = int'(header[87:80]);
    missed = int'(header[95:88]);
    unmatched = int'(header[103:96]);
    done = results_seen + 1;
    preambles_open = (starts_sent - done - lost - unmatched) & 255;
    descriptors_open = (descriptors_taken - done - missed) & 255;
    $display("result %0d: %0d lost, %0d missed, %0d unmatched after %0d preambles and %0d descriptors",
             results_seen, lost, missed, unmatched, starts_sent, descriptors_taken);
    if (preambles_open > 4)
      fail($sformatf("header counts %0d lost and %0d unmatched with %0d results after %0d preambles",
                     lost, unmatched, done, starts_sent));
    if (descriptors_open > 12)
      fail($sformatf("header counts %0d missed with %0d results after %0d descriptors",
                     missed, done, descriptors_taken));
  endtask

  function automatic logic [179:0] expected_word(input int result, input int word);
    logic [179:0] value;

    value = expected[5 * result + word];
    if (word == 0)
      value[OPTIONAL_BIT] = 1'b0;
    return value;
  endfunction

  function automatic bit optional_result(input int result);
    return expected[5 * result][OPTIONAL_BIT];
  endfunction

  function automatic bit frame_matches(input int result);
    for (int w = 0; w < 5; w++)
      if (frame[w] !== expected_word(result, w))
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic finish_frame();
    longint edge_time;
    longint latency;
    int     position;

    // Optional results up to the first one that matches were cut. A frame that
    // matches none is reported against the first candidate.
    position = expected_position;
    while (optional_result(position) && position + 1 < result_count && !frame_matches(position))
      position++;
    if (!frame_matches(position)) begin
      for (int w = 0; w < 5; w++)
        if (frame[w] !== expected_word(expected_position, w))
          report_mismatch(expected_position, w, frame[w], expected_word(expected_position, w));
      fail($sformatf("result %0d differs from the model", expected_position));
      return;
    end
    if (position > expected_position)
      $display("optional results %0d to %0d cut", expected_position, position - 1);
    optional_cut += position - expected_position;
    expected_position = position;
    if (optional_result(expected_position)) begin
      $display("optional result %0d seen", expected_position);
      optional_seen++;
    end
    expected_position++;

    if (test_name == "workload") begin
      edge_time = (longint'($time) / fast_period) * fast_period;
      if (results_seen >= full_sent || frame[0][87:80] != 0 || frame[0][103:96] != 0)
        fail($sformatf("result %0d cannot be tied to a whole preamble", results_seen));
      latency = edge_time - full_end[results_seen];
      if (latency <= 0)
        fail($sformatf("result %0d ends before its preamble", results_seen));
      if (latency > worst_latency)
        worst_latency = latency;
      $display("result %0d: ONU %0d, %0.3f ns from the last beat of its preamble", results_seen,
               frame[0][5:0], ns(latency));
    end
    results_seen++;
  endtask

  // CLK_FAST FALLING EDGE
  // Inputs change on falling edges, half a period from every rising edge of the
  // root and of the divided clocks, and outputs are sampled there too.
  always @(negedge clk_fast) begin
    longint edge_index;
    longint cycle;
    bit     reset_at_edge;
    bit     taken;
    int     i;

    if (started && !finished) begin
      edge_index = longint'($time) / fast_period;
      cycle = edge_index - FIRST_EDGE;
      reset_at_edge = !rst_n;

      // OUTPUTS OF THE LAST RISING EDGE
      if (edge_index >= 2) begin
        if ($isunknown(tap_valid) || $isunknown(mac_ready))
          fail($sformatf("tap_valid %b, mac_ready %b", tap_valid, mac_ready));
        if (reset_at_edge && mac_ready)
          fail("mac_ready high while rst_n is low");
        if (reset_at_edge && tap_valid)
          fail("tap_valid high while rst_n is low");
        if (reset_at_edge && in_frame) begin
          $display("note: result %0d cut by rst_n after %0d words", results_seen, frame_word);
          in_frame = 1'b0;
        end

        if (tap_valid) begin
          if ($isunknown(tap_data))
            fail($sformatf("tap_data unknown in word %0d", in_frame ? frame_word : 0));
          if (!in_frame) begin
            if (valid_seen)
              fail("tap_valid high for more than five cycles");
            if (expected_position >= result_count)
              fail($sformatf("result %0d is more than the %0d expected", results_seen,
                             result_count));
            if ($time < ready_time && !($time < grace_until && $time >= old_ready_time))
              fail("result before any burst could have finished");
            if (!any_reset_pulse)
              check_counts(tap_data);
            if (after_preamble_pending && $time > after_preamble_end) begin
              $display("event %0d: the preamble after reset gave result %0d", after_preamble_event,
                       results_seen);
              after_preamble_pending = 1'b0;
            end
            in_frame = 1'b1;
            frame_word = 0;
          end
          frame[frame_word] = tap_data;
          frame_word++;
          if (frame_word == 5) begin
            in_frame = 1'b0;
            finish_frame();
          end
        end else if (in_frame) begin
          fail($sformatf("result of %0d cycles", frame_word));
        end
        valid_seen = tap_valid;
      end

      // MAC TRANSFER AT THE LAST RISING EDGE
      taken = mac_offering && ready_seen && rst_n;
      if (mac_offering && !ready_seen && rst_n)
        stall_cycles++;
      if (taken) begin
        i = mac_list[mac_position];
        if (events[i][63:60] == 4'h1)
          descriptors_taken++;
        packets_taken++;
        mac_position++;
        mac_offering = 1'b0;
      end

      // FIRST RESET
      if (edge_index == RELEASE_EDGE) begin
        rst_n = 1'b1;
        cap_rst_n = 1'b1;
        first_release = $time;
        reset_release = $time;
        ready_found = 1'b0;
      end

      // RST_N PULSES
      if (reset_remaining > 0) begin
        reset_remaining--;
        if (reset_remaining == 0) begin
          rst_n = 1'b1;
          pulse_end[reset_current] = $time;
          reset_release = $time;
          ready_found = 1'b0;
        end
      end else if (edge_index >= RELEASE_EDGE && reset_position < reset_total
                   && event_cycle(reset_list[reset_position]) <= cycle + 1) begin
        reset_current = reset_list[reset_position];
        reset_position++;
        reset_remaining = event_argument(reset_current);
        rst_n = 1'b0;
        reset_release = NEVER;
        any_reset_pulse = 1'b1;
        start_reset();
      end

      // MAC_READY AFTER RELEASE
      if (rst_n && !ready_found && reset_release != NEVER) begin
        if (mac_ready) begin
          ready_found = 1'b1;
          i = (reset_current < 0) ? after_packet_initial : after_packet[reset_current];
          if (i >= 0 && !(mac_offering && mac_position == i))
            fail("the packet after reset is not offered in the first cycle of mac_ready");
          else if (i >= 0)
            $display("event %0d: taken in the first cycle of mac_ready, %0d cycles after rst_n rose",
                     mac_list[i], ($time - reset_release) / fast_period + 1);
        end else if ($time - reset_release >= READY_CYCLES * fast_period) begin
          fail($sformatf("mac_ready still low %0d cycles after rst_n rose", READY_CYCLES));
        end
      end

      // MAC DRIVER
      if (edge_index >= RELEASE_EDGE && !mac_offering && mac_position < mac_total) begin
        i = mac_list[mac_position];
        if (event_kind(i) == KIND_PACKET_AFTER) begin
          if (pulse_end_time(pulse_of[i]) != NEVER)
            mac_offering = 1'b1;
        end else if (event_cycle(i) <= cycle + 1) begin
          mac_offering = 1'b1;
        end
      end
      mac_valid = mac_offering;
      mac_data = mac_offering ? events[mac_list[mac_position]][63:0] : MAC_IDLE;
      ready_seen = mac_ready;

      // END
      if (cycle >= end_cycle)
        end_run();
    end
  end

  task automatic start_reset();
    old_ready_time = ready_time;
    grace_until = $time + 32 * fast_period;
    ready_time = NEVER;
    if (after_preamble_pending)
      fail($sformatf("event %0d: the preamble after reset gave no result", after_preamble_event));
  endtask

  task automatic end_run();
    $display("packets offered %0d, taken %0d, stalled cycles %0d", mac_total, packets_taken,
             stall_cycles);
    while (expected_position < result_count && optional_result(expected_position)) begin
      optional_cut++;
      expected_position++;
    end
    if (after_preamble_pending)
      fail($sformatf("event %0d: the preamble after reset gave no result", after_preamble_event));
    else if (in_frame)
      fail($sformatf("result %0d still on the port at the end", results_seen));
    else if (expected_position != result_count)
      fail($sformatf("%0d of %0d results seen by the end", expected_position, result_count));
    else if (packets_taken != mac_total)
      fail($sformatf("%0d of %0d packets taken by the end", packets_taken, mac_total));
    else if (test_name == "backpressure" && stall_cycles == 0)
      fail("mac_ready never held a packet off");
    if (finished)
      return;
    if (test_name == "workload")
      $display("FIGURE preamble_to_taps_ns %0.3f", ns(worst_latency));
    $display("FIGURE cycles %0d", longint'($time) / fast_period + 1);
    $display("%0d results checked", results_seen);
    if (optional_seen + optional_cut > 0)
      $display("%0d optional results seen, %0d cut", optional_seen, optional_cut);
    finished = 1'b1;
    passed = 1'b1;
    $finish;
  endtask

  // CLK_CAP FALLING EDGE
  // Between beats and between preambles cap_data carries words that must not
  // be captured: the inverse of the last beat, or all ones.
  always @(negedge clk_cap) begin
    longint next_edge;
    longint next_time;
    int     i;
    int     argument;

    if (started && !finished) begin
      next_edge = longint'($time) / CAP_PERIOD + 1;
      next_time = next_edge * CAP_PERIOD;

      // CAP_RST_N PULSES
      if (cap_reset_remaining > 0) begin
        cap_reset_remaining--;
        if (cap_reset_remaining == 0) begin
          cap_rst_n = 1'b1;
          pulse_end[cap_reset_current] = $time;
        end
      end else if (first_release != NEVER && cap_reset_position < cap_reset_total
                   && next_edge >= cap_edge_of(event_cycle(cap_reset_list[cap_reset_position]))) begin
        cap_reset_current = cap_reset_list[cap_reset_position];
        cap_reset_position++;
        cap_reset_remaining = event_argument(cap_reset_current);
        cap_rst_n = 1'b0;
        any_reset_pulse = 1'b1;
        start_reset();
      end

      // NEXT PREAMBLE
      if (!sending && first_release != NEVER && cap_position < cap_total) begin
        i = cap_list[cap_position];
        argument = event_argument(i);
        if (event_kind(i) == KIND_PREAMBLE_AFTER) begin
          if (pulse_end_time(pulse_of[i]) != NEVER) begin
            // sixth rising edge after the end of the pulse
            sixth_edge = pulse_end_time(pulse_of[i]) / CAP_PERIOD + 6;
            if (next_edge > sixth_edge)
              fail($sformatf("event %0d: the preamble after reset cannot start at the sixth edge",
                             i));
            if (next_edge == sixth_edge) begin
              sending = 1'b1;
              after_preamble_pending = 1'b1;
              after_preamble_event = i;
              after_preamble_end = NEVER;
            end
          end
        end else if (next_edge >= cap_edge_of(event_cycle(i))) begin
          if (next_edge > cap_edge_of(event_cycle(i)))
            fail($sformatf("event %0d: preamble starts late behind the one before", i));
          sending = 1'b1;
        end
        if (sending) begin
          send_event = i;
          send_base = (argument % 256) * 64;
          send_beats = (argument >> 8) % 256;
          send_gap = (argument >> 16) % 256;
          send_beat = 0;
          gap_left = 0;
          cap_position++;
        end
      end

      // BEATS
      if (sending && gap_left == 0) begin
        cap_valid = 1'b1;
        cap_start = (send_beat == 0);
        cap_data = preambles[send_base + send_beat];
        if (send_beat == 0)
          starts_sent++;
        if (send_beat == 63) begin
          full_end[full_sent] = next_time;
          full_sent++;
          if (next_time + PASS_CYCLES * fast_period < ready_time)
            ready_time = next_time + PASS_CYCLES * fast_period;
        end
        if (send_event == after_preamble_event && send_beat == send_beats - 1)
          after_preamble_end = next_time;
        send_beat++;
        gap_left = send_gap;
        if (send_beat == send_beats)
          sending = 1'b0;
      end else if (sending) begin
        cap_valid = 1'b0;
        cap_start = 1'b0;
        cap_data = ~preambles[send_base + send_beat - 1];
        gap_left--;
      end else begin
        cap_valid = 1'b0;
        cap_start = 1'b0;
        cap_data = '1;
      end
    end
  end

endmodule
