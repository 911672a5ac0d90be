// Compare unit top-level testbench

module lathe_rcu_tb;
  import rcu_model_pkg::*;

  // Device failure policies
  localparam int FAIL_NONE = 0;
  localparam int FAIL_ALL = 1;
  localparam int FAIL_RANDOM = 2;
  localparam int FAIL_LAST = 3;
  localparam int FAIL_SITES = 4;
  localparam int FAIL_PLAN = 5;   // sites in plan_sites fail
  localparam int FAIL_DUAL = 6;   // old and new settings told apart
  localparam int FAIL_INVERT = 7; // sites in sites_of return the complement

  localparam int ERROR_LIMIT = 20;
  localparam int BIST_DETECT_CYCLES = 1000;
  localparam int BIST_LIMIT_CYCLES = 40000;
  localparam int BIST_IDLE_TEST_CYCLES = 32;
  localparam int CONFIG_LAG_RING_PERIODS = 8;
  localparam int STEADY_LAG_RING_PERIODS = 2;
  localparam int STEADY_SPACING_RING_PERIODS = 16;
  localparam int BIST_READY_CYCLES = 3;
  localparam real BIST_RESET_HOLD_NS = 2000.0;
  localparam real RING_PERIOD_NS = 50.0;
  localparam logic [39:0] RING_CHAIN_RESET = 40'h0;
  localparam logic [31:0] STATUS_AT_REST = 32'h0000_0042;

  // Ports
  logic         clk_ring = 1'b0;
  logic         rst_ring_n = 1'b1;
  logic         ring_in = 1'b0;
  logic         ring_shift = 1'b0;
  logic         ring_capture = 1'b0;
  logic         ring_update = 1'b0;
  wire          ring_out;
  logic         ing_valid = 1'b0;
  wire          ing_ready;
  logic [127:0] ing_data = '0;
  logic         clk_core = 1'b0;
  logic         rst_core_n = 1'b1;
  wire          stim_valid;
  wire  [15:0]  stim_data;
  logic [255:0] resp_data = '0;
  wire          flag_valid;
  wire  [15:0]  flag_fail;
  wire          egr_valid;
  logic         egr_ready = 1'b0;
  wire  [63:0]  egr_data;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  lathe_rcu dut (
    .clk_ring     (clk_ring),
    .rst_ring_n   (rst_ring_n),
    .ring_in      (ring_in),
    .ring_shift   (ring_shift),
    .ring_capture (ring_capture),
    .ring_update  (ring_update),
    .ring_out     (ring_out),
    .ing_valid    (ing_valid),
    .ing_ready    (ing_ready),
    .ing_data     (ing_data),
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .stim_valid   (stim_valid),
    .stim_data    (stim_data),
    .resp_data    (resp_data),
    .flag_valid   (flag_valid),
    .flag_fail    (flag_fail),
    .egr_valid    (egr_valid),
    .egr_ready    (egr_ready),
    .egr_data     (egr_data),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Clocks
  real core_period_ns = 8.333;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  // Start the ring clock off the core clock's phase
  initial begin
    #7.1;
    forever #(RING_PERIOD_NS / 2.0) clk_ring = ~clk_ring;
  end

  int cycle = 0;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // Run state
  string test_name = "";
  logic  verbose = 1'b0;
  string phase_name = "start";
  int    errors = 0;
  string first_error = "";
  logic  checks_on = 1'b0;
  logic  finished = 1'b0;

  rcu_model model = new();

  // Settings held by the ring and latched by a starting pattern
  settings_t ring_settings = '{run: 1'b0, mask_disable: 1'b0, site_enable: SITE_ENABLE_DEFAULT, delay: 5'd1};
  settings_t core_settings = '{run: 1'b0, mask_disable: 1'b0, site_enable: SITE_ENABLE_DEFAULT, delay: 5'd1};

  // Report
  function automatic void fail(string text);
    errors++;
    if (first_error == "") begin
      first_error = text;
    end
    $display("ERROR at %0.1f ns, cycle %0d [%s/%s] %s", $realtime, cycle, test_name, phase_name, text);
  endfunction

  function automatic void phase(string name);
    phase_name = name;
    $display("[%0.1f ns] %s: phase %s", $realtime, test_name, name);
  endfunction

  function automatic void note(string text);
    $display("[%0.1f ns] %s: %s", $realtime, test_name, text);
  endfunction

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors, the first: %s", errors, first_error);
      $display("BENCH FAIL %s", first_error);
    end
    $finish;
  endtask

  always @(negedge clk_core) begin
    if (errors >= ERROR_LIMIT && !finished) begin
      finish_run();
    end
  end

  // Traffic queues and device model state
  logic [127:0] beat_queue[$];
  logic         presenting = 1'b0;
  int           ingress_gap_percent = 0;
  int           egress_ready_percent = 100;
  int           beats_taken = 0;
  int           last_accept_cycle = -1;

  int           policy_of[logic [31:0]];
  int           rate_of[logic [31:0]];
  logic [15:0]  sites_of[logic [31:0]];
  int           stream_of[logic [31:0]];
  logic         delay_change_of[logic [31:0]];
  int           seed_slot[SEEDS];
  logic [31:0]  next_number = 32'h0;
  int           next_stream = 1;

  logic [255:0] response_at[int];

  int           flag_due[$];
  int           flag_edge[$];
  logic [15:0]  flag_value[$];
  rcu_pattern   flag_pattern[$];
  logic         flag_last[$];
  logic [15:0]  flag_value_new[$];
  logic [255:0] flag_vectors[$];
  logic [255:0] flag_vectors_new[$];
  int           flag_shift[$];
  int           flag_bits_compared[$];
  int           flag_bits_failed[$];

  // Failing sites by pattern number and shift
  logic [15:0]  plan_sites[logic [63:0]];

  // Dual patterns are played while a SITE_ENABLE or MASK_DISABLE write lands. Each shift's flags
  // are predicted for both the old and the new settings, and the pattern must keep one of the two.
  settings_t    dual_old_of[logic [31:0]];
  settings_t    dual_new_of[logic [31:0]];
  int           dual_old_count[logic [31:0]];
  int           dual_new_count[logic [31:0]];
  int           dual_result_of[logic [31:0]];
  real          first_stim_ns_of[logic [31:0]];
  localparam int DUAL_OLD = 0;
  localparam int DUAL_NEW = 1;
  localparam int DUAL_UNDECIDED = 2;
  localparam int DUAL_MIXED = 3;

  // Arbiter order, checked at egress because the log keeps the order of its writes
  int           last_site_served = -1;
  logic         strict_order = 1'b0;
  int           strict_order_checked = 0;
  logic         recording_order = 1'b0;
  logic [63:0]  recorded_entries[$];
  int           recorded_cycles[$];
  int           flag_cycle_of[logic [63:0]];

  // Workload power window activity
  logic         window_on = 1'b0;
  int           window_cycles = 0;
  int           window_ingress = 0;
  int           window_stimulus = 0;
  int           window_egress = 0;
  int           window_flags = 0;
  longint       window_bits_compared = 0;
  longint       window_bits_failed = 0;

  logic [63:0]  expected_entries[SITES][$];
  int           expected_next[SITES];
  int           received[SITES];
  int           skipped[SITES];

  // Measurements
  int           worst_overhead = -1000;
  int           worst_latency = 0;
  int           flags_compared = 0;
  int           patterns_started = 0;
  int           patterns_played = 0;
  int           timed_patterns = 0;
  int           previous_last_stim = -1;
  int           previous_stream = 0;
  real          last_stim_time = 0.0;
  int           first_stim_cycle_of_last_pattern = -1;

  // Reset and memory BIST tracking
  logic         core_in_reset = 1'b1;
  int           core_release_cycle = 0;
  logic         egress_hold = 1'b0;
  logic [63:0]  egress_held = '0;
  logic         bist_requested = 1'b0;
  int           bist_update_cycle = 0;
  int           bist_ready_fall_cycle = -1;
  logic         bist_ran = 1'b0;
  logic         bist_figure_shown = 1'b0;
  int           ready_low_cycles = 0;
  logic         ready_previous = 1'b0;
  int           ring_update_cycle = 0;
  logic         delay_pending = 1'b0;
  logic [4:0]   delay_pending_value = 5'd1;
  int           delay_landed_cycle = 0;

  // Configuration lag, in ns
  real          update_ns = -1.0e9;
  real          previous_update_ns = -1.0e9;
  real          core_release_ns = 0.0;
  real          ring_release_ns = 0.0;
  logic         lag_armed = 1'b0;
  real          lag_update_ns = 0.0;
  real          lag_deadline_ns = 0.0;
  real          lag_high_edge_ns = -1.0;
  string        lag_case = "";
  string        lag_origin = "";
  int           lags_checked = 0;

  function automatic logic [31:0] random_word();
    return $urandom();
  endfunction

  function automatic logic [63:0] random_seed();
    return {$urandom(), $urandom()};
  endfunction

  function automatic logic [127:0] random_beat();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  function automatic logic [255:0] random_responses();
    logic [255:0] value;
    for (int word = 0; word < 8; word++) begin
      value[32 * word +: 32] = $urandom();
    end
    return value;
  endfunction

  function automatic logic [15:0] random_nonzero16();
    logic [15:0] value;
    value = 16'($urandom());
    if (value == 16'h0) begin
      value = 16'h0001 << $urandom_range(15, 0);
    end
    return value;
  endfunction

  // Traffic building
  function automatic void queue_beat(logic [127:0] beat);
    beat_queue.push_back(beat);
  endfunction

  // Spread the seeds of every run over the whole store
  function automatic void shuffle_seed_slots();
    int other;
    int held;
    foreach (seed_slot[index]) begin
      seed_slot[index] = index;
    end
    for (int index = SEEDS - 1; index > 0; index--) begin
      other = $urandom_range(index, 0);
      held = seed_slot[index];
      seed_slot[index] = seed_slot[other];
      seed_slot[other] = held;
    end
  endfunction

  function automatic void queue_seed_frame(int slot, logic [63:0] value);
    queue_beat(seed_beat(seed_slot[slot], 1'b0, value[31:0]));
    queue_beat(seed_beat(seed_slot[slot], 1'b1, value[63:32]));
  endfunction

  function automatic int new_stream();
    next_stream++;
    return next_stream;
  endfunction

  function automatic logic [31:0] queue_pattern(int length, int slot, int policy, int rate, int stream,
                                                logic [15:0] sites = 16'h0000);
    logic [31:0] number;
    shift_t first;
    shift_t second;
    number = next_number;
    next_number = next_number + 32'h0001_0003;
    policy_of[number] = policy;
    rate_of[number] = rate;
    sites_of[number] = sites;
    stream_of[number] = stream;
    queue_beat(header_beat(length, seed_slot[slot], number));
    for (int index = 0; index < length; index += 2) begin
      first = {16'($urandom()), 16'($urandom()), 8'($urandom())};
      second = {16'($urandom()), 16'($urandom()), 8'($urandom())};
      queue_beat(data_beat(first, second));
    end
    return number;
  endfunction

  // Device model: responses of one shift for every site
  function automatic logic [255:0] device_responses(rcu_pattern pattern, int shift, logic [15:0] expected, logic [15:0] mask);
    logic [255:0] responses;
    logic [15:0] flip;
    logic [15:0] word;
    int policy;
    policy = policy_of.exists(pattern.number) ? policy_of[pattern.number] : FAIL_NONE;
    responses = '0;
    for (int site = 0; site < SITES; site++) begin
      flip = 16'h0000;
      case (policy)
        FAIL_ALL: flip = 16'hFFFF;
        FAIL_RANDOM: if ($urandom_range(99, 0) < rate_of[pattern.number]) flip = random_nonzero16();
        FAIL_LAST: if (shift == pattern.length - 1 && sites_of[pattern.number][site]) flip = random_nonzero16();
        FAIL_SITES: if (sites_of[pattern.number][site]) flip = 16'($urandom());
        FAIL_INVERT: if (sites_of[pattern.number][site]) flip = 16'hFFFF;
        FAIL_PLAN: if (plan_sites.exists({pattern.number, 32'(shift)}) && plan_sites[{pattern.number, 32'(shift)}][site])
          flip = random_nonzero16();
        default: flip = 16'h0000;
      endcase

      // Drive unknown values on masked channels, except where every channel must fail
      word = expected ^ flip;
      if (policy != FAIL_ALL && policy != FAIL_INVERT) begin
        word = (word & ~mask) | (16'($urandom()) & mask);
      end
      responses = place_site(responses, site, word);
    end
    return responses;
  endfunction

  // Expectation bookkeeping
  function automatic void clear_expectations();
    flag_due.delete();
    flag_edge.delete();
    flag_value.delete();
    flag_pattern.delete();
    flag_last.delete();
    flag_value_new.delete();
    flag_vectors.delete();
    flag_vectors_new.delete();
    flag_shift.delete();
    flag_bits_compared.delete();
    flag_bits_failed.delete();
    response_at.delete();
    last_site_served = -1;
    for (int site = 0; site < SITES; site++) begin
      expected_entries[site].delete();
      expected_next[site] = 0;
      received[site] = 0;
      skipped[site] = 0;
    end
    previous_last_stim = -1;
    previous_stream = 0;
    egress_hold = 1'b0;
  endfunction

  function automatic int pending_entries();
    int count;
    count = 0;
    for (int site = 0; site < SITES; site++) begin
      count += expected_entries[site].size() - expected_next[site];
    end
    return count;
  endfunction

  function automatic logic traffic_done();
    return beat_queue.size() == 0 && !presenting && model.patterns.size() == 0 && model.open_pattern == null
           && flag_due.size() == 0;
  endfunction

  // Stimulus stream
  function automatic void watch_stimulus();
    rcu_pattern pattern;
    shift_t shift;
    logic [15:0] mask;
    logic [255:0] responses;
    logic [15:0] flags;
    logic [15:0] vector;
    logic [15:0] mask_new;
    logic [15:0] flags_new;
    logic [255:0] vectors;
    logic [255:0] vectors_new;
    settings_t settings_new;
    logic dual;
    int failed_bits;
    int shift_index;
    int delay;
    int overhead;

    if (!stim_valid) begin
      if (stim_data !== 16'h0000) begin
        fail($sformatf("stim_data = %h while stim_valid is low, expected 0000", stim_data));
      end
      return;
    end
    if (core_in_reset || cycle <= core_release_cycle + 1) begin
      fail("stim_valid high during core reset");
      return;
    end
    pattern = model.next_to_play();
    if (pattern == null) begin
      fail($sformatf("stim_valid high with no scheduled shift (stim_data %h)", stim_data));
      return;
    end
    shift_index = pattern.next_shift;
    if (shift_index >= pattern.shifts.size()) begin
      fail($sformatf("pattern %h shift %0d played before its data beat was accepted", pattern.number, shift_index));
      return;
    end

    // Latch settings at the first shift; the first pattern after a DELAY change waits for both streams to empty
    if (shift_index == 0) begin
      if (delay_pending && cycle >= delay_landed_cycle) begin
        if (previous_last_stim >= 0 && cycle - previous_last_stim < int'(core_settings.delay) + SEED_RELOAD_CYCLES) begin
          fail($sformatf("pattern %h started %0d cycles after the last shift at D %0d, before both streams emptied",
                         pattern.number, cycle - previous_last_stim, core_settings.delay));
        end
        note($sformatf("D %0d applies from pattern %h, %0d cycles after the last shift before it", delay_pending_value,
                       pattern.number, cycle - previous_last_stim));
        core_settings.delay = delay_pending_value;
        delay_pending = 1'b0;
        delay_change_of[pattern.number] = 1'b1;
      end
      if (!core_settings.run) begin
        fail($sformatf("pattern %h started while RUN is clear", pattern.number));
      end
      if (dual_new_of.exists(pattern.number)) begin
        pattern.start(dual_old_of[pattern.number], cycle);
        first_stim_ns_of[pattern.number] = $realtime - core_period_ns / 2.0;
      end else begin
        pattern.start(core_settings, cycle);
      end
      patterns_started++;
      first_stim_cycle_of_last_pattern = cycle;
    end

    shift = pattern.shifts[shift_index];
    if (stim_data !== shift.stimulus) begin
      fail($sformatf("stim_data of pattern %h shift %0d: expected %h, seen %h", pattern.number, shift_index,
                     shift.stimulus, stim_data));
    end

    // Schedule the responses D cycles on and the flag four cycles after that
    mask = pattern.next_mask(shift.injection);
    dual = dual_new_of.exists(pattern.number);
    if (dual) begin
      // Same generator state under the new MASK_DISABLE
      settings_new = dual_new_of[pattern.number];
      mask_new = !pattern.seed_valid ? 16'hFFFF : settings_new.mask_disable ? 16'h0000 : phase_shift(pattern.state);
      responses = dual_responses(shift.expected, mask, mask_new);
    end else begin
      settings_new = pattern.settings;
      mask_new = mask;
      responses = device_responses(pattern, shift_index, shift.expected, mask);
    end
    delay = int'(pattern.settings.delay);
    if (response_at.exists(cycle + delay - 1)) begin
      fail("two shifts would be sampled at one edge");
    end
    response_at[cycle + delay - 1] = responses;
    flags = 16'h0000;
    flags_new = 16'h0000;
    vectors = '0;
    vectors_new = '0;
    failed_bits = 0;
    for (int site = 0; site < SITES; site++) begin
      vector = fail_vector(responses, site, shift.expected, mask);
      if (pattern.settings.site_enable[site] && vector != 16'h0000) begin
        flags[site] = 1'b1;
        vectors[16 * site +: 16] = vector;
        failed_bits += $countones(vector);
      end
      vector = fail_vector(responses, site, shift.expected, mask_new);
      if (settings_new.site_enable[site] && vector != 16'h0000) begin
        flags_new[site] = 1'b1;
        vectors_new[16 * site +: 16] = vector;
      end
    end
    flag_due.push_back(cycle + delay + FLAG_LATENCY - 1);
    flag_edge.push_back(cycle + delay);
    flag_value.push_back(flags);
    flag_pattern.push_back(pattern);
    flag_last.push_back(shift_index == pattern.length - 1);
    flag_value_new.push_back(flags_new);
    flag_vectors.push_back(vectors);
    flag_vectors_new.push_back(vectors_new);
    flag_shift.push_back(shift_index);
    flag_bits_compared.push_back($countones(~mask) * $countones(pattern.settings.site_enable));
    flag_bits_failed.push_back(failed_bits);

    pattern.next_shift++;
    pattern.last_stim_cycle = cycle;
    last_stim_time = $realtime;

    // Time the pattern from the previous one's last shift
    if (pattern.next_shift == pattern.length) begin
      if (stream_of.exists(pattern.number) && stream_of[pattern.number] != 0 && !delay_change_of.exists(pattern.number) &&
          stream_of[pattern.number] == previous_stream && previous_last_stim >= 0) begin
        overhead = cycle - previous_last_stim - pattern.length;
        timed_patterns++;
        if (overhead > worst_overhead) begin
          worst_overhead = overhead;
        end
        if (overhead > SEED_RELOAD_CYCLES) begin
          fail($sformatf("pattern %h of %0d shifts took %0d cycles after the previous one, over N + %0d",
                         pattern.number, pattern.length, cycle - previous_last_stim, SEED_RELOAD_CYCLES));
        end
      end
      previous_last_stim = cycle;
      previous_stream = stream_of.exists(pattern.number) ? stream_of[pattern.number] : 0;
      patterns_played++;
    end
  endfunction

  // Fail flags
  function automatic void watch_flags();
    int latency;
    logic use_new;
    use_new = 1'b0;
    if (!flag_valid) begin
      if (flag_fail !== 16'h0000) begin
        fail($sformatf("flag_fail = %h while flag_valid is low, expected 0000", flag_fail));
      end
      if (flag_due.size() > 0 && flag_due[0] <= cycle) begin
        fail($sformatf("flag_valid low where pattern %h expects a flag (sampled at edge %0d)",
                       flag_pattern[0].number, flag_edge[0]));
        void'(pop_flag());
      end
      return;
    end
    if (core_in_reset || cycle <= core_release_cycle + 1) begin
      fail("flag_valid high during core reset");
      return;
    end
    if (flag_due.size() == 0) begin
      fail($sformatf("flag_valid high with no compared shift (flag_fail %h)", flag_fail));
      return;
    end
    latency = cycle - flag_edge[0] + 1;
    if (latency > worst_latency) begin
      worst_latency = latency;
    end
    if (flag_due[0] != cycle) begin
      fail($sformatf("flag_valid at a latency of %0d cycles, expected %0d", latency, FLAG_LATENCY));
      void'(pop_flag());
      return;
    end
    if (window_on) begin
      window_flags++;
      window_bits_compared += flag_bits_compared[0];
      window_bits_failed += flag_bits_failed[0];
    end
    if (flag_value_new[0] != flag_value[0]) begin
      // Dual shift that tells the settings apart
      if (flag_fail === flag_value[0]) begin
        dual_old_count[flag_pattern[0].number]++;
      end else if (flag_fail === flag_value_new[0]) begin
        dual_new_count[flag_pattern[0].number]++;
        use_new = 1'b1;
      end else begin
        fail($sformatf("flag_fail of pattern %h shift %0d: expected %h (old settings) or %h (new settings), seen %h",
                       flag_pattern[0].number, flag_shift[0], flag_value[0], flag_value_new[0], flag_fail));
      end
    end else begin
      if (flag_fail !== flag_value[0]) begin
        fail($sformatf("flag_fail of pattern %h: expected %h, seen %h", flag_pattern[0].number, flag_value[0], flag_fail));
      end
      use_new = dual_new_count.exists(flag_pattern[0].number) && dual_new_count[flag_pattern[0].number] > 0;
    end
    flags_compared++;
    void'(pop_flag(use_new));
  endfunction

  // Retire the oldest flag and queue its expected log entries. The entries wait for the flag
  // because only the flag shows which settings a dual pattern used.
  function automatic logic pop_flag(logic use_new = 1'b0);
    rcu_pattern pattern;
    logic last;
    logic [255:0] vectors;
    logic [255:0] vectors_new;
    logic [63:0] entry;
    int shift_index;
    pattern = flag_pattern.pop_front();
    last = flag_last.pop_front();
    void'(flag_due.pop_front());
    void'(flag_edge.pop_front());
    void'(flag_value.pop_front());
    void'(flag_value_new.pop_front());
    vectors = flag_vectors.pop_front();
    vectors_new = flag_vectors_new.pop_front();
    shift_index = flag_shift.pop_front();
    void'(flag_bits_compared.pop_front());
    void'(flag_bits_failed.pop_front());
    if (use_new) begin
      vectors = vectors_new;
    end
    for (int site = 0; site < SITES; site++) begin
      if (vectors[16 * site +: 16] != 16'h0000) begin
        entry = log_entry(pattern.number, site, shift_index, vectors[16 * site +: 16]);
        expected_entries[site].push_back(entry);
        if (recording_order) begin
          flag_cycle_of[entry] = cycle;
        end
      end
    end
    if (last) begin
      if (dual_new_of.exists(pattern.number)) begin
        judge_dual(pattern);
      end
      model.compare_ended(pattern);
    end
    return last;
  endfunction

  // Check that a dual pattern kept either the old or the new settings
  function automatic void judge_dual(rcu_pattern pattern);
    int old_count;
    int new_count;
    old_count = dual_old_count.exists(pattern.number) ? dual_old_count[pattern.number] : 0;
    new_count = dual_new_count.exists(pattern.number) ? dual_new_count[pattern.number] : 0;
    if (old_count > 0 && new_count > 0) begin
      dual_result_of[pattern.number] = DUAL_MIXED;
      fail($sformatf("pattern %h changed its settings within its compare stream: %0d shifts compared with the old settings, %0d with the new",
                     pattern.number, old_count, new_count));
    end else if (old_count > 0) begin
      dual_result_of[pattern.number] = DUAL_OLD;
    end else if (new_count > 0) begin
      dual_result_of[pattern.number] = DUAL_NEW;
    end else begin
      dual_result_of[pattern.number] = DUAL_UNDECIDED;
    end
  endfunction

  // Build responses whose flags differ between the two masks, or between two site enables when the
  // masks are equal. Each site flips channels masked by only one of the masks, or else by neither.
  function automatic logic [255:0] dual_responses(logic [15:0] expected, logic [15:0] mask_old, logic [15:0] mask_new);
    logic [255:0] responses;
    logic [15:0] region;
    logic [15:0] flip;
    region = (mask_old ^ mask_new) != 16'h0000 ? (mask_old ^ mask_new) : ~(mask_old | mask_new);
    responses = '0;
    for (int site = 0; site < SITES; site++) begin
      flip = random_nonzero16() & region;
      if (flip == 16'h0000) begin
        flip = region & (~region + 16'h0001);
      end
      responses = place_site(responses, site, expected ^ flip);
    end
    return responses;
  endfunction

  // Fail-log entries at egress
  function automatic void take_entry(logic [63:0] entry);
    int site;
    int index;
    site = int'(entry[29:26]);
    if (entry[31:30] != 2'b00) begin
      fail($sformatf("fail-log entry %h has bits 31:30 set", entry));
    end
    index = expected_next[site];
    while (index < expected_entries[site].size() && expected_entries[site][index] != entry) begin
      index++;
    end
    if (index >= expected_entries[site].size()) begin
      fail($sformatf("unexpected fail-log entry %h (pattern %h, site %0d, shift %0d, vector %h); next expected %s", entry,
                     entry[63:32], site, entry[25:16], entry[15:0],
                     expected_next[site] < expected_entries[site].size() ?
                       $sformatf("%h", expected_entries[site][expected_next[site]]) : "none"));
      return;
    end
    skipped[site] += index - expected_next[site];
    expected_next[site] = index + 1;
    received[site]++;
    take_order(entry);
  endfunction

  // Check the order between sites while every queue is non-empty
  function automatic void take_order(logic [63:0] entry);
    int site;
    int expected_site;
    site = int'(entry[29:26]);
    if (strict_order) begin
      expected_site = (last_site_served + 1) % SITES;
      strict_order_checked++;
      if (site != expected_site) begin
        fail($sformatf("round robin: fail-log entry %0d since reset is from site %0d (pattern %h shift %0d), expected site %0d after site %0d with every queue non-empty",
                       strict_order_checked, site, entry[63:32], entry[25:16], expected_site, last_site_served));
      end
    end
    if (recording_order) begin
      recorded_entries.push_back(entry);
      recorded_cycles.push_back(cycle);
    end
    last_site_served = site;
  endfunction

  function automatic void watch_egress();
    logic ready;
    if (!egr_valid) begin
      if (egr_data !== 64'h0) begin
        fail($sformatf("egr_data = %h while egr_valid is low, expected 0", egr_data));
      end
      if (egress_hold) begin
        fail("egr_valid fell before its entry was taken");
      end
    end else begin
      if (core_in_reset || cycle <= core_release_cycle + 1) begin
        fail("egr_valid high during core reset");
      end
      if (egress_hold && egr_data !== egress_held) begin
        fail($sformatf("egr_data changed from %h to %h while egr_ready was low", egress_held, egr_data));
      end
    end
    egress_hold = 1'b0;

    ready = $urandom_range(99, 0) < egress_ready_percent;
    egr_ready = ready;
    if (egr_valid && ready) begin
      if (window_on) begin
        window_egress++;
      end
      take_entry(egr_data);
    end else if (egr_valid) begin
      egress_hold = 1'b1;
      egress_held = egr_data;
    end
  endfunction

  // Ingress driver: a beat offered while ing_ready is high is taken at the next edge
  function automatic void drive_ingress();
    beat_outcome_t outcome;
    if (!presenting && beat_queue.size() > 0 && $urandom_range(99, 0) >= ingress_gap_percent) begin
      presenting = 1'b1;
    end
    if (!presenting) begin
      ing_valid = 1'b0;
      ing_data = random_beat();
      return;
    end
    ing_valid = 1'b1;
    ing_data = beat_queue[0];
    if (ing_ready === 1'b1) begin
      if (window_on) begin
        window_ingress++;
      end
      outcome = model.accept(beat_queue[0]);
      if (verbose) begin
        note($sformatf("beat %0d taken at edge %0d: %s %h", beats_taken, cycle + 1, outcome.name(), beat_queue[0]));
      end
      void'(beat_queue.pop_front());
      presenting = 1'b0;
      beats_taken++;
      last_accept_cycle = cycle;
    end
  endfunction

  function automatic void drive_responses();
    if (response_at.exists(cycle)) begin
      resp_data = response_at[cycle];
      response_at.delete(cycle);
    end else begin
      resp_data = random_responses();
    end
  endfunction

  // Memory BIST seen from the ports: ingress held for thousands of cycles
  function automatic void watch_bist();
    if (ing_ready === 1'b0 && !core_in_reset) begin
      if (ready_previous && bist_requested && bist_ready_fall_cycle < 0) begin
        bist_ready_fall_cycle = cycle;
      end
      ready_low_cycles++;
      if (bist_requested && !bist_ran && ready_low_cycles == BIST_DETECT_CYCLES) begin
        bist_started();
      end
      if (bist_ran && (egr_valid !== 1'b0 || stim_valid !== 1'b0 || flag_valid !== 1'b0)) begin
        fail($sformatf("egr_valid %b, stim_valid %b, flag_valid %b while memory BIST runs, expected all low", egr_valid,
                       stim_valid, flag_valid));
      end
      if (bist_ran && ready_low_cycles == BIST_LIMIT_CYCLES + BIST_IDLE_TEST_CYCLES + 64) begin
        fail($sformatf("memory BIST still holds ing_ready low after %0d cycles", ready_low_cycles));
      end
    end else begin
      if (bist_ran && bist_requested && ready_low_cycles >= BIST_DETECT_CYCLES) begin
        bist_completed();
      end
      ready_low_cycles = 0;
    end
    ready_previous = ing_ready === 1'b1;
  endfunction

  // Check the BIST_START lag at ingress
  function automatic void watch_command_lag();
    real edge_ns;
    real lag_ns;
    if (!lag_armed) begin
      return;
    end
    edge_ns = $realtime - core_period_ns / 2.0;
    if (ing_ready === 1'b1) begin
      lag_high_edge_ns = edge_ns;
    end

    // Judge at the last edge within the bound
    if (edge_ns + core_period_ns <= lag_deadline_ns) begin
      return;
    end
    lag_armed = 1'b0;
    lags_checked++;
    if (ing_ready !== 1'b0) begin
      fail($sformatf("ing_ready still high at the last clk_core edge within the %s bound of %0.1f ns (%0.1f ns after %s)",
                     lag_case, lag_deadline_ns - lag_update_ns, edge_ns - lag_update_ns, lag_origin));
    end else if (lag_high_edge_ns < 0.0) begin
      note($sformatf("ing_ready low since %s, and low at the %s bound of %0.1f ns", lag_origin, lag_case,
                     lag_deadline_ns - lag_update_ns));
    end else begin
      lag_ns = lag_high_edge_ns + core_period_ns - lag_update_ns;
      note($sformatf("ing_ready fell %0.1f ns (%0.2f clk_ring periods) after %s, %s bound %0.1f ns",
                     lag_ns, lag_ns / RING_PERIOD_NS, lag_origin, lag_case, lag_deadline_ns - lag_update_ns));
    end
  endfunction

  // Apply the BIST clear to the model once the core is known to be testing
  function automatic void bist_started();
    bist_ran = 1'b1;
    note($sformatf("memory BIST running: ing_ready low since cycle %0d, %0d cycles after the BIST_START update",
                   bist_ready_fall_cycle, bist_ready_fall_cycle - bist_update_cycle));
    if (model.patterns.size() != 0 || model.open_pattern != null || flag_due.size() != 0) begin
      fail("memory BIST runs while traffic is queued or in the compare pipeline");
    end
    for (int site = 0; site < SITES; site++) begin
      if (expected_next[site] != expected_entries[site].size()) begin
        fail($sformatf("memory BIST runs while site %0d has %0d failing shifts not sent: entries lost", site,
                       expected_entries[site].size() - expected_next[site]));
      end
    end
    model.clear();
    clear_expectations();
  endfunction

  function automatic void bist_completed();
    note($sformatf("ing_ready high again after %0d cycles of memory BIST", ready_low_cycles));
    if (ready_low_cycles > BIST_LIMIT_CYCLES + BIST_IDLE_TEST_CYCLES + 64) begin
      fail($sformatf("memory BIST held ing_ready low for %0d cycles, over %0d", ready_low_cycles, BIST_LIMIT_CYCLES));
    end
    if (!bist_figure_shown) begin
      $display("FIGURE bist_cycles %0d", ready_low_cycles);
      bist_figure_shown = 1'b1;
    end
    bist_requested = 1'b0;
  endfunction

  // Outputs that must never be unknown after reset
  function automatic void watch_unknowns();
    if ($isunknown({ring_out, ing_ready, stim_valid, stim_data, flag_valid, flag_fail, egr_valid, egr_data, scan_out})) begin
      fail("an output is unknown after reset");
    end
  endfunction

  // Core side, once per cycle in the middle of the cycle
  logic ready_seen = 1'b0;

  always @(negedge clk_core) begin
    if (checks_on && !finished) begin
      watch_unknowns();
      if (core_in_reset || cycle <= core_release_cycle + 1) begin
        if (ing_ready !== 1'b0) begin
          fail("ing_ready high during core reset");
        end
      end
      if (window_on) begin
        window_cycles++;
        window_stimulus += int'(stim_valid === 1'b1);
      end
      watch_bist();
      watch_command_lag();
      watch_stimulus();
      watch_flags();
      watch_egress();
      ready_seen = ing_ready;
      drive_ingress();
      drive_responses();

      // Check that ing_ready ignores the beat offered in its own cycle
      #1;
      if (ing_ready !== ready_seen && !core_in_reset) begin
        fail("ing_ready changed with ing_valid or ing_data inside a cycle");
      end
    end
  end

  // Ring access, inputs set half a ring period ahead of the edge
  task automatic ring_edge(input logic shift, input logic capture, input logic update, input logic data_in,
                           output logic seen);
    @(negedge clk_ring);
    seen = ring_out;
    ring_shift = shift;
    ring_capture = capture;
    ring_update = update;
    ring_in = data_in;
  endtask

  task automatic ring_idle();
    logic seen;
    ring_edge(1'b0, 1'b0, 1'b0, 1'b0, seen);
  endtask

  task automatic ring_exchange(input logic [39:0] command, output logic [39:0] seen_bits);
    for (int bit_index = 0; bit_index < 40; bit_index++) begin
      ring_edge(1'b1, 1'b0, 1'b0, command[bit_index], seen_bits[bit_index]);
    end
  endtask

  task automatic ring_load(logic [39:0] command);
    logic [39:0] seen_bits;
    ring_exchange(command, seen_bits);
  endtask

  task automatic ring_commit();
    logic seen;
    ring_edge(1'b0, 1'b0, 1'b1, 1'b0, seen);
    @(posedge clk_ring);
    ring_update_cycle = cycle;
    previous_update_ns = update_ns;
    update_ns = $realtime;
    ring_idle();
  endtask

  task automatic ring_write(logic [6:0] address, logic [31:0] data);
    ring_load(ring_command(1'b1, address, data));
    ring_commit();
  endtask

  // Read several registers, shifting each next command in while the last value comes out
  task automatic ring_read_list(input logic [6:0] addresses[$], output logic [31:0] values[$]);
    logic seen;
    logic [39:0] command;
    logic [31:0] value;
    values.delete();
    ring_load(ring_command(1'b0, addresses[0], 32'h0));
    ring_edge(1'b0, 1'b1, 1'b0, 1'b0, seen);
    for (int index = 1; index <= addresses.size(); index++) begin
      command = ring_command(1'b0, index < addresses.size() ? addresses[index] : 7'h0, 32'h0);
      for (int bit_index = 0; bit_index < (index < addresses.size() ? 40 : 32); bit_index++) begin
        ring_edge(1'b1, 1'b0, 1'b0, command[bit_index], seen);
        if (bit_index < 32) begin
          value[bit_index] = seen;
        end
      end
      values.push_back(value);
      if (index < addresses.size()) begin
        ring_edge(1'b0, 1'b1, 1'b0, 1'b0, seen);
      end
    end
    ring_idle();
  endtask

  task automatic ring_read(input logic [6:0] address, output logic [31:0] value);
    logic [6:0] addresses[$];
    logic [31:0] values[$];
    addresses.push_back(address);
    ring_read_list(addresses, values);
    value = values[0];
  endtask

  task automatic expect_register(logic [6:0] address, logic [31:0] expected, logic [31:0] care, string name);
    logic [31:0] value;
    ring_read(address, value);
    if ((value & care) !== (expected & care)) begin
      fail($sformatf("%s (ring 0x%02h) reads %h, expected %h under mask %h", name, address, value, expected, care));
    end else begin
      note($sformatf("%s reads %h", name, value & care));
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic wait_config_lag();
    repeat (CONFIG_LAG_RING_PERIODS + 2) @(posedge clk_ring);
  endtask

  // Write SITE_ENABLE and CONTROL, read both back; the core must be idle or stopped
  task automatic configure(settings_t settings);
    ring_write(REG_SITE_ENABLE, {16'h0, settings.site_enable});
    ring_write(REG_CONTROL, control_word(settings, 1'b0));
    ring_settings = settings;
    core_settings = settings;
    check_configuration();
    wait_config_lag();
    note($sformatf("configured RUN %0d, MASK_DISABLE %0d, D %0d, SITE_ENABLE %h", settings.run, settings.mask_disable,
                   settings.delay, settings.site_enable));
  endtask

  task automatic check_configuration();
    logic [6:0] addresses[$];
    logic [31:0] values[$];
    addresses = '{REG_CONTROL, REG_SITE_ENABLE};
    ring_read_list(addresses, values);
    if (values[0] !== control_word(ring_settings, 1'b0)) begin
      fail($sformatf("CONTROL reads %h, expected %h", values[0], control_word(ring_settings, 1'b0)));
    end
    if (values[1] !== {16'h0, ring_settings.site_enable}) begin
      fail($sformatf("SITE_ENABLE reads %h, expected %h", values[1], {16'h0, ring_settings.site_enable}));
    end
  endtask

  // Resets
  task automatic core_reset_assert();
    @(posedge clk_core);
    #2.0;
    rst_core_n = 1'b0;
    core_in_reset = 1'b1;
    model.clear();
    clear_expectations();
    note($sformatf("rst_core_n asserted at cycle %0d", cycle));
  endtask

  task automatic core_reset_release();
    @(posedge clk_core);
    #2.0;
    rst_core_n = 1'b1;
    core_release_cycle = cycle;
    core_release_ns = $realtime;
    core_in_reset = 1'b0;
    ready_low_cycles = 0;
    note($sformatf("rst_core_n released at cycle %0d", cycle));
  endtask

  task automatic core_reset(int length);
    core_reset_assert();
    repeat (length - 1) @(posedge clk_core);
    core_reset_release();
  endtask

  task automatic ring_reset_pulse(int length);
    @(posedge clk_ring);
    #5.0;
    rst_ring_n = 1'b0;
    ring_settings = '{run: 1'b0, mask_disable: 1'b0, site_enable: SITE_ENABLE_DEFAULT, delay: 5'd1};
    note($sformatf("rst_ring_n asserted at cycle %0d", cycle));
    repeat (length) @(posedge clk_ring);
    @(negedge clk_ring);
    rst_ring_n = 1'b1;
    ring_release_ns = $realtime;
  endtask

  // Waiting
  task automatic wait_traffic_done(int limit);
    int start;
    int quiet;
    start = cycle;
    quiet = 0;
    while (!(traffic_done() && quiet >= 64)) begin
      @(negedge clk_core);
      quiet = (egr_valid || !traffic_done()) ? 0 : quiet + 1;
      if (cycle - start > limit) begin
        fail($sformatf("traffic not done after %0d cycles: %0d beats to send, %0d patterns open, %0d flags due, %0d entries not sent",
                       limit, beat_queue.size(), model.patterns.size(), flag_due.size(), pending_entries()));
        finish_run();
      end
    end
  endtask

  task automatic wait_until_beats_sent(int limit);
    int start;
    start = cycle;
    while (beat_queue.size() > 0 || presenting) begin
      @(negedge clk_core);
      if (cycle - start > limit) begin
        fail($sformatf("ingress did not take %0d beats within %0d cycles", beat_queue.size(), limit));
        finish_run();
      end
    end
  endtask

  // End of run: counters, drop accounting and figures
  task automatic check_counters(logic [31:0] status_expected, logic [31:0] status_care);
    logic [6:0] addresses[$];
    logic [31:0] values[$];
    int total;
    addresses = '{REG_STATUS, REG_INVALID_SEED_COUNT, REG_FRAME_ERROR_COUNT, REG_PATTERN_COUNT, REG_LOG_LEVEL};
    for (int site = 0; site < SITES; site++) begin
      addresses.push_back(REG_DROP_COUNT + 7'(site));
    end
    ring_read_list(addresses, values);

    if ((values[0] & status_care) !== (status_expected & status_care)) begin
      fail($sformatf("STATUS reads %h, expected %h under mask %h", values[0], status_expected, status_care));
    end
    if (values[1][15:0] !== model.invalid_seeds || values[1][31:16] !== 16'h0) begin
      fail($sformatf("INVALID_SEED_COUNT reads %0d, expected %0d", values[1], model.invalid_seeds));
    end
    if (values[2][15:0] !== model.frame_errors || values[2][31:16] !== 16'h0) begin
      fail($sformatf("FRAME_ERROR_COUNT reads %0d, expected %0d", values[2], model.frame_errors));
    end
    if (values[3] !== model.patterns_done) begin
      fail($sformatf("PATTERN_COUNT reads %0d, expected %0d", values[3], model.patterns_done));
    end
    if (values[4] !== 32'h0) begin
      fail($sformatf("LOG_LEVEL reads %0d with the log drained, expected 0", values[4]));
    end
    note($sformatf("STATUS %h, INVALID_SEED_COUNT %0d, FRAME_ERROR_COUNT %0d, PATTERN_COUNT %0d, LOG_LEVEL %0d",
                   values[0], values[1], values[2], values[3], values[4]));

    // Require every failing shift to be sent or counted as dropped
    total = 0;
    for (int site = 0; site < SITES; site++) begin
      int expected_count;
      int drops;
      expected_count = expected_entries[site].size();
      drops = int'(values[5 + site][15:0]);
      if (values[5 + site][31:16] !== 16'h0) begin
        fail($sformatf("DROP_COUNT of site %0d has bits above 15 set: %h", site, values[5 + site]));
      end
      if (received[site] + drops != expected_count && !(drops == 65535 && received[site] + drops < expected_count)) begin
        fail($sformatf("site %0d: %0d entries sent plus DROP_COUNT %0d, expected %0d failing shifts", site,
                       received[site], drops, expected_count));
      end
      total += drops;
    end
    note($sformatf("fail log: %0d failing shifts expected, %0d entries sent, %0d dropped", entries_total_epoch(),
                   received_total(), total));
  endtask

  function automatic int entries_total_epoch();
    int count;
    count = 0;
    for (int site = 0; site < SITES; site++) begin
      count += expected_entries[site].size();
    end
    return count;
  endfunction

  function automatic int received_total();
    int count;
    count = 0;
    for (int site = 0; site < SITES; site++) begin
      count += received[site];
    end
    return count;
  endfunction

  function automatic logic [31:0] status_word(logic running, logic idle, logic busy, logic done, logic pass,
                                              logic refused, logic loaded);
    logic [31:0] word;
    word = '0;
    word[STATUS_RUNNING] = running;
    word[STATUS_IDLE] = idle;
    word[STATUS_BIST_BUSY] = busy;
    word[STATUS_BIST_DONE] = done;
    word[STATUS_BIST_PASS] = pass;
    word[STATUS_BIST_REFUSED] = refused;
    word[STATUS_CONFIG_LOADED] = loaded;
    return word;
  endfunction

  task automatic end_run(logic [31:0] status_expected = STATUS_AT_REST);
    phase("final checks");
    wait_traffic_done(200000);
    if (lags_checked > 0) begin
      note($sformatf("%0d BIST_START lags checked against their bound", lags_checked));
    end
    check_counters(status_expected, 32'h7F);
    $display("FIGURE flag_latency_cycles %0d", worst_latency);
    if (timed_patterns > 0) begin
      $display("FIGURE pattern_overhead_cycles %0d", worst_overhead);
    end
    note($sformatf("%0d patterns played, %0d flags compared, %0d timed patterns, worst latency %0d", patterns_played,
                   flags_compared, timed_patterns, worst_latency));
    if (flags_compared == 0) begin
      fail("no flag was compared");
    end
    if (worst_latency > FLAG_LATENCY) begin
      fail($sformatf("flag latency %0d cycles, over %0d", worst_latency, FLAG_LATENCY));
    end
    finish_run();
  endtask

  // Assert both resets with a falling edge, since gated banks may see no clock edge during reset
  task automatic start_up();
    #1.0;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    core_in_reset = 1'b1;
    repeat (4) @(posedge clk_ring);
    @(negedge clk_ring);
    rst_ring_n = 1'b1;
    ring_release_ns = $realtime;
    @(posedge clk_core);
    #2.0;
    rst_core_n = 1'b1;
    core_release_cycle = cycle;
    core_release_ns = $realtime;
    core_in_reset = 1'b0;
    repeat (3) @(posedge clk_ring);
    checks_on = 1'b1;
    expect_register(REG_STATUS, STATUS_AT_REST, 32'h7F, "STATUS after reset");
    check_configuration();
  endtask

  function automatic settings_t make_settings(logic run, logic mask_disable, logic [15:0] site_enable, int delay);
    settings_t settings;
    settings.run = run;
    settings.mask_disable = mask_disable;
    settings.site_enable = site_enable;
    settings.delay = 5'(delay);
    return settings;
  endfunction

  // Peak workload
  task automatic run_workload();
    int stream;
    int patterns;
    real start_ns;
    real end_ns;
    logic [31:0] status;
    patterns = 6;

    phase("configure");
    configure(make_settings(1, 1, 16'hFFFF, 8));

    phase("stream");
    stream = new_stream();
    egress_ready_percent = 100;

    // Every site fails every shift, so every queue stays non-empty once the first shift fails. The
    // arbiter must then serve sites 0 to 15 in turn from the reset (Lathe-RCU interface, "Fail
    // capture, fail log and egress").
    if (last_site_served != -1) begin
      fail($sformatf("site %0d served before the workload", last_site_served));
    end
    strict_order = 1'b1;
    for (int index = 0; index < patterns; index++) begin
      queue_seed_frame(index, random_seed());
      void'(queue_pattern(MAX_SHIFTS, index, FAIL_ALL, 0, stream));
    end

    // Mark the steady state from the second pattern's first shift
    wait (patterns_started >= 2);
    start_ns = $realtime;
    window_on = 1'b1;
    $display("FIGURE workload_start_ns %0.1f", start_ns);
    ring_read(REG_STATUS, status);
    if (!status[STATUS_RUNNING] || status[STATUS_IDLE]) begin
      fail($sformatf("STATUS reads %h during the workload, expected RUNNING set and IDLE clear", status));
    end
    wait (patterns_played >= patterns);
    window_on = 1'b0;
    end_ns = last_stim_time;
    $display("FIGURE workload_end_ns %0.1f", end_ns);
    report_window();
    note($sformatf("%0d patterns played, worst overhead %0d cycles", patterns_played, worst_overhead));
    if (worst_overhead > SEED_RELOAD_CYCLES) begin
      fail($sformatf("pattern overhead %0d cycles, over %0d", worst_overhead, SEED_RELOAD_CYCLES));
    end
    if (timed_patterns < patterns - 1) begin
      fail($sformatf("only %0d patterns were timed", timed_patterns));
    end
    wait_traffic_done(20000);
    note($sformatf("round robin: %0d fail-log entries in strict site order from site 0", strict_order_checked));
    if (strict_order_checked < 1000) begin
      fail($sformatf("only %0d entries checked for the round-robin order", strict_order_checked));
    end
    strict_order = 1'b0;
    end_run();
  endtask

  // Report activity per clk_core cycle in the workload window. The fail log's writes are not seen
  // at a port, so they are counted as egress beats. This holds because egr_ready stays high and the
  // log's level is the same at both ends of the window.
  function automatic void report_window();
    real cycles;
    cycles = real'(window_cycles);
    if (window_cycles == 0 || window_bits_compared == 0) begin
      fail("no activity counted in the workload window");
      return;
    end
    $display("FIGURE workload_window_cycles %0d", window_cycles);
    $display("FIGURE workload_ingress_beats_per_cycle %0.4f", real'(window_ingress) / cycles);
    $display("FIGURE workload_stim_words_per_cycle %0.4f", real'(window_stimulus) / cycles);
    $display("FIGURE workload_log_writes_per_cycle %0.4f", real'(window_egress) / cycles);
    $display("FIGURE workload_egress_beats_per_cycle %0.4f", real'(window_egress) / cycles);
    $display("FIGURE workload_compared_bits_failing_share %0.4f", real'(window_bits_failed) / real'(window_bits_compared));
    note($sformatf("window of %0d cycles: %0d ingress beats, %0d stimulus words, %0d egress beats (= fail-log writes), %0d flags, %0d of %0d compared bits failing",
                   window_cycles, window_ingress, window_stimulus, window_egress, window_flags, window_bits_failed, window_bits_compared));
  endfunction

  // Mixed pattern lengths without gaps
  task automatic run_mixed(int delay);
    int lengths[$];
    int stream;
    int slot;
    lengths = '{1024, 1, 2, 1024, 3, 1, 1024, 2, 1024, 5, 1, 1, 2, 4, 1, 3, 2, 1, 7, 2};

    phase($sformatf("configure D = %0d", delay));
    configure(make_settings(1, 0, 16'hFFFF, delay));
    for (int index = 0; index < 4; index++) begin
      queue_seed_frame(index, random_seed());
    end
    wait_until_beats_sent(1000);

    phase("mixed lengths");
    stream = new_stream();
    foreach (lengths[index]) begin
      slot = index % 4;
      if (index % 3 == 2) begin
        queue_seed_frame(slot, random_seed());
      end
      void'(queue_pattern(lengths[index], slot, FAIL_RANDOM, 3, stream));
    end
    wait_traffic_done(20000);
    note($sformatf("%0d patterns of mixed lengths, worst overhead %0d cycles", timed_patterns + 1, worst_overhead));
    if (timed_patterns != lengths.size() - 1) begin
      fail($sformatf("%0d patterns timed, expected %0d", timed_patterns, lengths.size() - 1));
    end
    end_run();
  endtask

  // Seed store rules
  task automatic run_seeds();
    int stream;
    int slot;

    phase("configure");
    configure(make_settings(1, 0, 16'hFFFF, 16));

    // Rewrite each seed right after the pattern that names it
    phase("seed rewritten behind its header");
    queue_seed_frame(5, random_seed());
    queue_seed_frame(6, random_seed());
    stream = new_stream();
    for (int index = 0; index < 12; index++) begin
      slot = 5 + index % 2;
      void'(queue_pattern(1, slot, FAIL_SITES, 0, stream, (16'h0001 << (index % 16)) | (16'h8000 >> (index % 7))));
      queue_seed_frame(slot, random_seed());
    end
    wait_traffic_done(5000);
    note($sformatf("%0d patterns with rewritten seeds, worst overhead %0d cycles", patterns_played, worst_overhead));

    // Cut a seed frame with a core reset between its words
    phase("core reset inside a seed frame");
    queue_beat(seed_beat(seed_slot[9], 1'b0, random_word()));
    wait_until_beats_sent(1000);
    core_reset(3);
    queue_beat(seed_beat(seed_slot[9], 1'b1, random_word()));
    void'(queue_pattern(4, 9, FAIL_ALL, 0, 0));
    wait_traffic_done(5000);
    expect_register(REG_INVALID_SEED_COUNT, 32'd1, 32'hFFFF_FFFF, "INVALID_SEED_COUNT after the cut frame");

    // Patterns Z, A and B with a seed frame between A and B
    phase("seed frame between queued patterns");
    queue_seed_frame(0, random_seed());
    queue_seed_frame(1, random_seed());
    wait_until_beats_sent(1000);
    stream = new_stream();
    void'(queue_pattern(1, 1, FAIL_SITES, 0, stream, 16'h0110));
    void'(queue_pattern(1, 0, FAIL_SITES, 0, stream, 16'h2002));
    queue_seed_frame(0, random_seed());
    void'(queue_pattern(1, 0, FAIL_SITES, 0, stream, 16'h0C00));
    wait_traffic_done(5000);

    // Use every seed of the store once
    phase("every seed index");
    for (int slot = 0; slot < SEEDS; slot++) begin
      queue_seed_frame(slot, random_seed());
    end
    wait_until_beats_sent(2000);
    stream = new_stream();
    for (int slot = 0; slot < SEEDS; slot++) begin
      void'(queue_pattern(1, slot, FAIL_SITES, 0, stream, (16'h0001 << (slot % 16)) | (16'h0100 >> (slot % 9))));
    end
    wait_traffic_done(5000);
    end_run();
  endtask

  // Memory BIST against traffic
  task automatic commit_bist(logic check_lag = 1'b1);
    bist_ran = 1'b0;
    bist_ready_fall_cycle = -1;
    bist_requested = 1'b1;
    ring_commit();
    bist_update_cycle = ring_update_cycle;
    note($sformatf("BIST_START written, update edge in cycle %0d", bist_update_cycle));
    if (check_lag) begin
      arm_command_lag();
    end
  endtask

  // Pick the lag bound.
  // An update edge close to the previous one or to a reset release may find a
  // transfer still pending, so it gets the looser bound of eight ring periods.
  function automatic void arm_command_lag();
    real settled_ns;
    int periods;
    settled_ns = STEADY_SPACING_RING_PERIODS * RING_PERIOD_NS;
    if (update_ns - previous_update_ns >= settled_ns && update_ns - core_release_ns >= settled_ns
        && update_ns - ring_release_ns >= settled_ns) begin
      lag_case = "steady";
      periods = STEADY_LAG_RING_PERIODS;
    end else begin
      lag_case = "pending transfer";
      periods = CONFIG_LAG_RING_PERIODS;
    end
    arm_lag(update_ns, periods, "the BIST_START update edge");
  endfunction

  // Expect ing_ready low within a number of ring periods and three clk_core cycles of an origin
  function automatic void arm_lag(real origin_ns, int periods, string origin);
    lag_origin = origin;
    lag_update_ns = origin_ns;
    lag_deadline_ns = origin_ns + periods * RING_PERIOD_NS + BIST_READY_CYCLES * core_period_ns;
    lag_high_edge_ns = -1.0;
    lag_armed = 1'b1;
  endfunction

  task automatic request_bist(settings_t settings);
    ring_load(ring_command(1'b1, REG_CONTROL, control_word(settings, 1'b1)));
    commit_bist();
  endtask

  // Wait until the request is refused or the BIST is over, then check STATUS
  task automatic settle_bist(string name);
    logic [31:0] status;
    int start;
    start = cycle;
    wait_cycles(CONFIG_LAG_RING_PERIODS * 6 + BIST_IDLE_TEST_CYCLES + 64);
    while (ready_low_cycles > 0 && (bist_ran || ready_low_cycles < BIST_DETECT_CYCLES)) begin
      @(negedge clk_core);
      if (cycle - start > BIST_LIMIT_CYCLES + 4000) begin
        fail($sformatf("%s: ing_ready still low after %0d cycles", name, cycle - start));
        finish_run();
      end
    end
    wait_config_lag();
    ring_read(REG_STATUS, status);
    if (bist_ran) begin
      note($sformatf("%s: STATUS %h, BIST ran", name, status));
    end else begin
      note($sformatf("%s: STATUS %h, BIST refused", name, status));
    end
    if (status[STATUS_BIST_BUSY]) begin
      fail($sformatf("%s: BIST_BUSY still set", name));
    end
    if (bist_ran) begin
      if (!status[STATUS_BIST_DONE] || !status[STATUS_BIST_PASS] || status[STATUS_BIST_REFUSED]) begin
        fail($sformatf("%s: BIST ran but STATUS reads %h, expected DONE and PASS set, REFUSED clear", name, status));
      end
      expect_register(REG_BIST_FAIL, 32'h0, 32'hFFFF_FFFF, "BIST_FAIL");
    end else if (!status[STATUS_BIST_REFUSED]) begin
      fail($sformatf("%s: ing_ready came back within %0d cycles but BIST_REFUSED is clear (STATUS %h)", name,
                     BIST_DETECT_CYCLES, status));
    end
    bist_requested = 1'b0;
  endtask

  task automatic run_bist();
    settings_t settings;
    int command_latency;
    int start_latency;
    int header_cycle;
    int target;
    int base;
    int attempts;
    int first_stim;
    int last_stim;
    logic placed;

    phase("configure");
    settings = make_settings(1, 0, 16'hFFFF, 6);
    configure(settings);
    for (int index = 0; index < 4; index++) begin
      queue_seed_frame(index, random_seed());
    end

    // (a) Request in mid-traffic
    phase("BIST_START in mid-traffic");
    base = patterns_started;
    void'(queue_pattern(1024, 0, FAIL_RANDOM, 1, 0));
    void'(queue_pattern(300, 1, FAIL_RANDOM, 1, 0));
    void'(queue_pattern(7, 2, FAIL_RANDOM, 5, 0));
    void'(queue_pattern(600, 3, FAIL_RANDOM, 1, 0));
    wait (patterns_started > base);
    wait_cycles(200);
    request_bist(settings);
    settle_bist("mid-traffic request");
    if (bist_ran) begin
      fail("memory BIST ran in mid-traffic");
    end
    wait_traffic_done(20000);
    check_counters(status_word(0, 1, 0, 0, 0, 1, 1), 32'h7F);

    // (b) Request with the core idle; traffic offered while it runs
    phase("BIST_START with the core idle");
    queue_beat({4'h9, 124'h0});
    wait_until_beats_sent(100);
    wait_cycles(16);
    request_bist(settings);
    wait_cycles(CONFIG_LAG_RING_PERIODS * 6 + 16);
    if (ing_ready !== 1'b0) begin
      fail("ing_ready high after the BIST_START command reached the core");
    end
    queue_seed_frame(7, random_seed());
    void'(queue_pattern(40, 7, FAIL_RANDOM, 10, 0));
    void'(queue_pattern(5, 2, FAIL_ALL, 0, 0));
    wait (bist_ran || ready_low_cycles == 0);
    if (!bist_ran) begin
      fail("memory BIST did not run on an idle core");
    end
    command_latency = bist_ready_fall_cycle - bist_update_cycle;
    settle_bist("idle request");
    check_configuration();
    wait_traffic_done(5000);
    check_counters(status_word(0, 1, 0, 1, 1, 0, 1), 32'h7F);

    // Clear the results with a core reset
    phase("core reset clears the BIST results");
    core_reset(3);
    wait_config_lag();
    expect_register(REG_STATUS, STATUS_AT_REST, 32'h7F, "STATUS after core reset");

    // Measure the start latency of a pattern on an idle core
    queue_seed_frame(3, random_seed());
    void'(queue_pattern(2, 3, FAIL_NONE, 0, 0));
    wait_traffic_done(2000);
    start_latency = first_stim_cycle_of_last_pattern - last_accept_cycle;
    note($sformatf("command latency %0d cycles, last beat to first shift %0d cycles", command_latency, start_latency));

    // (c) Header offered in the cycle the command arrives
    phase("BIST_START with a header in the same cycle");
    queue_seed_frame(4, random_seed());
    wait_until_beats_sent(100);
    wait_cycles(64);
    base = model.patterns_done;
    request_bist(settings);
    target = bist_update_cycle + command_latency - 1;
    if (target > cycle) begin
      wait_cycles(target - cycle);
    end
    header_cycle = cycle;
    void'(queue_pattern(1, 4, FAIL_RANDOM, 50, 0));
    settle_bist("request against a header");
    note($sformatf("header offered in cycle %0d, ing_ready fell in cycle %0d", header_cycle + 1, bist_ready_fall_cycle));
    wait_traffic_done(5000);
    if (model.patterns_done < 1) begin
      fail("the pattern offered against BIST_START did not play");
    end

    // (d) Request while a failing last shift is in the compare pipeline
    phase("BIST_START with a failure in the compare pipeline");
    placed = 1'b0;
    attempts = 0;
    while (!placed && attempts < 3) begin
      core_reset(3);
      wait_config_lag();
      settings = make_settings(1, 1, 16'hFFFF, 16);
      configure(settings);
      queue_seed_frame(1, random_seed());
      wait_until_beats_sent(100);
      ring_load(ring_command(1'b1, REG_CONTROL, control_word(settings, 1'b1)));
      ring_idle();
      base = patterns_started;
      void'(queue_pattern(64, 1, FAIL_LAST, 0, 0, 16'h0208));
      wait (patterns_started > base);
      first_stim = first_stim_cycle_of_last_pattern;
      last_stim = first_stim + 63;
      target = last_stim + 8 - command_latency - attempts * 4;
      while (cycle < target - 3) begin
        @(negedge clk_core);
      end
      commit_bist();
      settle_bist("request against the pipeline");
      placed = bist_ready_fall_cycle >= last_stim && bist_ready_fall_cycle <= last_stim + settings.delay + 3;
      note($sformatf("attempt %0d: last shift in cycle %0d, command in cycle %0d, flag in cycle %0d", attempts + 1,
                     last_stim, bist_ready_fall_cycle, last_stim + settings.delay + 3));
      wait_traffic_done(5000);
      attempts++;
    end
    if (!placed) begin
      fail("the BIST_START command could not be placed while the last shift was in the compare pipeline");
    end
    end_run(status_word(0, 1, 0, bist_ran, bist_ran, !bist_ran, 1));
  endtask

  // Core reset alone in mid-traffic, and framing errors
  task automatic run_core_reset();
    settings_t settings;
    int header_index;
    logic [31:0] number;

    phase("configure");
    settings = make_settings(1, 0, 16'hFFFF, 5);
    configure(settings);
    for (int index = 0; index < 4; index++) begin
      queue_seed_frame(index, random_seed());
    end

    // Cut a pattern in its data beats, and keep offering them
    phase("core reset inside a pattern's data beats");
    egress_ready_percent = 50;
    void'(queue_pattern(100, 0, FAIL_RANDOM, 10, 0));
    number = queue_pattern(1024, 1, FAIL_RANDOM, 10, 0);
    header_index = beats_taken + beat_queue.size() - 513;
    void'(queue_pattern(50, 2, FAIL_RANDOM, 10, 0));
    wait (beats_taken >= header_index + 201);
    note($sformatf("pattern %h has taken 200 data beats; %0d entries sent so far", number, received_total()));
    core_reset(4);
    queue_seed_frame(2, random_seed());
    void'(queue_pattern(50, 2, FAIL_RANDOM, 10, 0));
    void'(queue_pattern(10, 3, FAIL_ALL, 0, 0));
    check_configuration();
    wait_traffic_done(10000);
    note($sformatf("%0d beats discarded after the reset", model.frame_errors));
    check_counters(STATUS_AT_REST, 32'h7F);

    // Offer a seed frame from the first ready cycle after a reset
    phase("beat in the first ready cycle after reset");
    egress_ready_percent = 100;
    core_reset_assert();
    queue_seed_frame(7, random_seed());
    void'(queue_pattern(30, 7, FAIL_RANDOM, 20, 0));
    wait_cycles(3);
    core_reset_release();
    wait (beats_taken > 0 && last_accept_cycle >= core_release_cycle);
    note($sformatf("first beat after the reset taken at edge %0d, reset released in cycle %0d", last_accept_cycle + 1,
                   core_release_cycle));
    wait_traffic_done(5000);
    if (model.invalid_seeds != 0) begin
      fail("the seed frame offered from the first ready cycle was not taken whole");
    end

    // Framing errors
    phase("framing errors");
    queue_beat({4'h0, 124'h0});
    queue_beat({4'h7, 28'h0, random_word(), 64'h0});
    queue_beat({4'hF, 124'h0});
    queue_beat(data_beat('0, '0));
    queue_beat(header_beat(0, 0, 32'hDEAD0000));
    queue_beat(data_beat('0, '0));
    queue_beat(header_beat(1025, 0, 32'hDEAD0001));
    for (int index = 0; index < 3; index++) begin
      queue_beat(data_beat('0, '0));
    end
    void'(queue_pattern(6, 0, FAIL_RANDOM, 20, 0));
    beat_queue.insert(beat_queue.size() - 1, header_beat(4, 1, 32'hDEAD0002));
    beat_queue.insert(beat_queue.size() - 1, seed_beat(1, 1'b0, 32'hDEAD0003));
    queue_seed_frame(3, random_seed());
    void'(queue_pattern(9, 3, FAIL_RANDOM, 20, 0));
    wait_traffic_done(5000);
    end_run();
  endtask

  // Ring reset alone, DELAY written while running
  task automatic run_ring_reset();
    logic [39:0] chain_reset;
    logic [39:0] early_command;
    logic seen;
    settings_t settings;
    settings_t delayed;
    int stream;
    int started;
    int played;
    logic [31:0] value;

    phase("configure");
    settings = make_settings(1, 0, 16'h5AF3, 12);
    configure(settings);
    for (int index = 0; index < 4; index++) begin
      queue_seed_frame(index, random_seed());
    end

    // DELAY written during a pattern waits for both streams to be idle
    phase("DELAY written while a pattern runs");
    stream = new_stream();
    started = patterns_started;
    void'(queue_pattern(1024, 0, FAIL_RANDOM, 5, stream));
    void'(queue_pattern(5, 1, FAIL_RANDOM, 20, stream));
    void'(queue_pattern(7, 2, FAIL_RANDOM, 20, stream));
    wait (patterns_started > started);
    wait_cycles(100);
    delayed = settings;
    delayed.delay = 4;
    ring_write(REG_CONTROL, control_word(delayed, 1'b0));
    ring_settings = delayed;
    delay_pending_value = delayed.delay;
    delay_landed_cycle = ring_update_cycle + CONFIG_LAG_RING_PERIODS * 6;
    delay_pending = 1'b1;
    wait_traffic_done(5000);
    if (delay_pending) begin
      fail("no pattern took the new DELAY");
    end
    void'(queue_pattern(20, 3, FAIL_RANDOM, 20, 0));
    wait_traffic_done(5000);

    // Ring reset in mid-pattern at D = 12
    phase("ring reset in mid-pattern");
    configure(settings);
    started = patterns_started;
    played = patterns_played;
    void'(queue_pattern(1024, 0, FAIL_RANDOM, 5, 0));
    void'(queue_pattern(8, 1, FAIL_RANDOM, 20, 0));
    wait (patterns_started > started);
    wait_cycles(100);
    ring_reset_pulse(2);
    core_settings.run = 1'b0;
    core_settings.site_enable = SITE_ENABLE_DEFAULT;
    core_settings.mask_disable = 1'b0;

    // Shift the first bit at the third ring edge after the release
    @(posedge clk_ring);
    @(posedge clk_ring);
    ring_write(REG_SITE_ENABLE, 32'h0000_0FF0);
    ring_settings.site_enable = 16'h0FF0;
    check_configuration();
    wait (patterns_played > played && flag_due.size() == 0);
    wait_cycles(600);
    if (patterns_started != started + 1) begin
      fail("a pattern started after the ring reset cleared RUN");
    end
    ring_read(REG_STATUS, value);
    if (value[STATUS_RUNNING] || value[STATUS_IDLE]) begin
      fail($sformatf("STATUS reads %h with a header waiting and RUN clear, expected RUNNING and IDLE clear", value));
    end

    // Restart the waiting pattern with the new enables
    settings = make_settings(1, 0, 16'h0FF0, 16);
    core_settings = settings;
    ring_write(REG_CONTROL, control_word(settings, 1'b0));
    ring_settings = settings;
    check_configuration();
    wait_traffic_done(5000);

    // Ring reset while a site-enable update is on its way to the core
    phase("ring reset during a site-enable transfer");
    ring_write(REG_SITE_ENABLE, 32'h0000_1234);
    ring_reset_pulse(1);
    core_settings = make_settings(0, 0, SITE_ENABLE_DEFAULT, 1);
    @(posedge clk_ring);
    @(posedge clk_ring);
    settings = make_settings(1, 1, SITE_ENABLE_DEFAULT, 7);
    core_settings = settings;
    ring_write(REG_CONTROL, control_word(settings, 1'b0));
    ring_settings = settings;
    check_configuration();
    wait_config_lag();
    void'(queue_pattern(16, 3, FAIL_SITES, 0, 0, 16'hFFFF));
    wait_traffic_done(5000);

    // Shift from the first edge after a ring reset; the first two edges must not act
    phase("ring access before the third edge");
    ring_reset_pulse(1);
    core_settings = make_settings(0, 0, SITE_ENABLE_DEFAULT, 1);
    @(posedge clk_ring);
    @(posedge clk_ring);
    ring_exchange(40'h0, chain_reset);
    ring_idle();
    note($sformatf("ring chain after reset: %h", chain_reset));

    // Compare every field, the address and write bit too
    if (chain_reset !== RING_CHAIN_RESET) begin
      fail($sformatf("ring chain after reset reads %h (write %b, address %h, data %h), expected %h",
                     chain_reset, chain_reset[39], chain_reset[38:32], chain_reset[31:0], RING_CHAIN_RESET));
    end
    early_command = ring_command(1'b1, REG_SITE_ENABLE, {16'h0, 16'hA5C0 | {14'h0, ~RING_CHAIN_RESET[39:38]}});
    ring_reset_pulse(1);
    ring_shift = 1'b1;
    ring_in = early_command[0];
    for (int bit_index = 1; bit_index < 40; bit_index++) begin
      ring_edge(1'b1, 1'b0, 1'b0, early_command[bit_index], seen);
    end
    ring_commit();
    ring_settings.site_enable = {early_command[15:2], RING_CHAIN_RESET[39:38]};
    check_configuration();

    // Settings writes against a pattern start
    check_settings_latch();

    // Read-only and unmapped registers
    phase("register map");
    ring_write(REG_STATUS, 32'hFFFF_FFFF);
    ring_write(7'h7F, 32'hFFFF_FFFF);
    expect_register(7'h7F, 32'h0, 32'hFFFF_FFFF, "unmapped register 0x7F");
    expect_register(7'h02, 32'h0, 32'hFFFF_FFFF, "unmapped register 0x02");
    end_run();
  endtask

  // Hold beats back to place a pattern's start against a ring update
  logic [127:0] held_beats[$];
  real          release_at_ns = 0.0;
  real          released_ns = 0.0;
  logic         release_armed = 1'b0;

  always @(negedge clk_core) begin
    if (release_armed && $realtime >= release_at_ns) begin
      foreach (held_beats[index]) begin
        beat_queue.push_back(held_beats[index]);
      end
      held_beats.delete();
      released_ns = $realtime;
      release_armed = 1'b0;
    end
  end

  function automatic logic [31:0] hold_dual_pattern(int length, int slot, settings_t old_settings, settings_t new_settings);
    logic [31:0] number;
    logic [127:0] beats[$];
    int before_size;
    before_size = beat_queue.size();
    number = queue_pattern(length, slot, FAIL_DUAL, 0, 0);
    dual_old_of[number] = old_settings;
    dual_new_of[number] = new_settings;
    while (beat_queue.size() > before_size) begin
      beats.push_front(beat_queue.pop_back());
    end
    foreach (beats[index]) begin
      held_beats.push_back(beats[index]);
    end
    return number;
  endfunction

  // Settings trials
  localparam int SWEEP_IDLE_RING_PERIODS = 12;
  real sweep_latency_ns = 0.0;

  // Offer pattern P (96 shifts) and then Q (8 shifts) so that P's first stimulus word comes about
  // offset cycles after the update edge. P must keep either the old or the new settings for all its
  // shifts, and Q must use the new ones.
  task automatic settings_trial(settings_t old_settings, settings_t new_settings, int offset, output int measured,
                                output int result);
    logic [31:0] p_number;
    logic [31:0] q_number;
    logic [39:0] command;
    real update_at;

    // Write the new settings
    p_number = hold_dual_pattern(96, 0, old_settings, new_settings);
    q_number = hold_dual_pattern(8, 1, old_settings, new_settings);
    if (old_settings.site_enable != new_settings.site_enable) begin
      command = ring_command(1'b1, REG_SITE_ENABLE, {16'h0, new_settings.site_enable});
    end else begin
      command = ring_command(1'b1, REG_CONTROL, control_word(new_settings, 1'b0));
    end
    ring_load(command);
    update_at = $realtime + RING_PERIOD_NS * (SWEEP_IDLE_RING_PERIODS + 1.5);
    release_at_ns = update_at + offset * core_period_ns - sweep_latency_ns;
    release_armed = 1'b1;
    repeat (SWEEP_IDLE_RING_PERIODS) ring_idle();
    ring_commit();
    if (update_ns < update_at - 0.01 || update_ns > update_at + 0.01) begin
      fail($sformatf("settings trial: update edge at %0.1f ns, planned at %0.1f ns", update_ns, update_at));
    end
    ring_settings = new_settings;
    wait_traffic_done(5000);
    core_settings = new_settings;

    // Judge P and Q
    measured = int'($ceil((first_stim_ns_of[p_number] - update_ns) / core_period_ns));
    result = dual_result_of[p_number];
    if (dual_result_of[q_number] != DUAL_NEW) begin
      string register_name;
      string outcome;
      register_name = "MASK_DISABLE";
      if (old_settings.site_enable != new_settings.site_enable) register_name = "SITE_ENABLE";
      outcome = "settings that could not be told apart";
      if (dual_result_of[q_number] == DUAL_OLD) outcome = "the old settings";
      fail($sformatf("pattern %h, the next after a %s write, compared with %s (the pattern before it had its first stimulus word %0d cycles after the update edge)",
                     q_number, register_name, outcome, measured));
    end
    if (result == DUAL_UNDECIDED) begin
      fail($sformatf("pattern %h: no shift told the old settings from the new", p_number));
    end
    if (verbose) begin
      note($sformatf("trial at %0d cycles: pattern %h %s", measured, p_number, result == DUAL_NEW ? "new" : "old"));
    end
  endtask

  // Sweep P's start across the update edge of one kind of write at one DELAY. Return the smallest
  // offset from the update edge to P's first stimulus word at which P takes the new value.
  task automatic settings_sweep(int delay, logic site_write, output int threshold);
    settings_t current;
    settings_t next;
    int offsets[$];
    int measured;
    int result;
    int measured_list[$];
    int result_list[$];
    int last_old;
    int first_new;
    logic [31:0] number;
    string kind;

    kind = site_write ? "SITE_ENABLE" : "MASK_DISABLE";
    phase($sformatf("%s write against a pattern start at D = %0d", kind, delay));
    current = make_settings(1, 0, 16'h00FF, delay);
    configure(current);
    queue_seed_frame(0, random_seed());
    queue_seed_frame(1, random_seed());
    wait_until_beats_sent(1000);

    // Measure the latency from release to first stimulus word
    number = hold_dual_pattern(8, 0, current, current);
    release_at_ns = $realtime;
    release_armed = 1'b1;
    wait_traffic_done(5000);
    sweep_latency_ns = first_stim_ns_of[number] - released_ns + core_period_ns / 2.0;

    // Sweep the offsets
    for (int offset = -45; offset <= 45; offset += 6) begin
      offsets.push_back(offset);
    end
    last_old = -1000;
    first_new = 1000;
    for (int index = 0; index < offsets.size() + 6; index++) begin
      if (index >= offsets.size()) begin
        // Fill in the cycles between the last old and the first new offset
        if (first_new - last_old <= 1 || first_new - last_old > 12) begin
          break;
        end
        offsets.push_back(last_old + (first_new - last_old) / 2);
      end
      next = current;
      if (site_write) begin
        next.site_enable = ~current.site_enable;
      end else begin
        next.mask_disable = !current.mask_disable;
      end
      settings_trial(current, next, offsets[index], measured, result);
      current = next;
      measured_list.push_back(measured);
      result_list.push_back(result);
      if (result == DUAL_OLD && measured > last_old) begin
        last_old = measured;
      end
      if (result == DUAL_NEW && measured < first_new) begin
        first_new = measured;
      end
    end

    // Check for a single switch point
    foreach (measured_list[index]) begin
      if (result_list[index] == DUAL_OLD && measured_list[index] >= first_new) begin
        fail($sformatf("%s at D = %0d: pattern starting %0d cycles after the update edge kept the old value, one starting %0d cycles after took the new",
                       kind, delay, measured_list[index], first_new));
      end
    end
    if (last_old == -1000 || first_new == 1000) begin
      fail($sformatf("%s at D = %0d: the sweep did not reach both outcomes (latest old %0d, earliest new %0d)", kind, delay,
                     last_old, first_new));
    end
    threshold = first_new;
    note($sformatf("%s at D = %0d: over %0d trials P keeps the old value up to %0d cycles and takes the new from %0d cycles between update edge and first stimulus word",
                   kind, delay, measured_list.size(), last_old, first_new));
  endtask

  // MASK_DISABLE and SITE_ENABLE are sampled when a pattern starts in the compare stream, D cycles
  // after its stimulus start, and are kept for all its shifts (Lathe-RCU interface, "Ring", and
  // Lathe-RCU design review, DR-5). A write that lands between the two starts is therefore used by
  // the pattern, and the switch point must move by the change in D.
  task automatic check_settings_latch();
    string kind_names[2];
    int threshold[2][2];
    int delays[2];
    int shift;
    delays = '{16, 1};
    kind_names = '{"SITE_ENABLE", "MASK_DISABLE"};
    for (int kind = 0; kind < 2; kind++) begin
      for (int index = 0; index < 2; index++) begin
        settings_sweep(delays[index], kind == 0, threshold[kind][index]);
      end
      shift = threshold[kind][1] - threshold[kind][0];
      note($sformatf("%s: a pattern whose first stimulus word came %0d to %0d cycles after the update edge compared with the old value at D = %0d but with the new at D = %0d, because the write landed after its stimulus start and before its compare start",
                     kind_names[kind], threshold[kind][0], threshold[kind][1] - 1, delays[1], delays[0]));
      if (shift < delays[0] - delays[1] - 1 || shift > delays[0] - delays[1] + 1) begin
        fail($sformatf("%s is latched %0d cycles later at D = %0d than at D = %0d, expected %0d because it must be sampled when the pattern starts in the compare stream, D cycles after its stimulus start",
                       kind_names[kind], shift, delays[0], delays[1], delays[0] - delays[1]));
      end
    end
    if (threshold[0][0] != threshold[1][0] || threshold[0][1] != threshold[1][1]) begin
      note($sformatf("SITE_ENABLE switches at %0d / %0d cycles, MASK_DISABLE at %0d / %0d (D = 16 / 1)", threshold[0][0],
                     threshold[0][1], threshold[1][0], threshold[1][1]));
    end
    if (threshold[0][0] > threshold[1][0] + 1 || threshold[1][0] > threshold[0][0] + 1) begin
      fail("SITE_ENABLE and MASK_DISABLE are sampled at different points of a pattern");
    end
  endtask

  // Back-pressure, full queues and a full log
  task automatic run_backpressure();
    logic [31:0] value;
    int sent_before;

    phase("configure");
    configure(make_settings(1, 0, 16'h6DB5, 3));
    for (int index = 0; index < 4; index++) begin
      queue_seed_frame(index, random_seed());
    end

    // Disabled sites, generator masks, random egr_ready and ingress gaps
    phase("random back-pressure, sites disabled, masks on");
    ingress_gap_percent = 30;
    egress_ready_percent = 40;
    for (int index = 0; index < 8; index++) begin
      void'(queue_pattern(index % 3 == 0 ? 200 : 1 + index, index % 4, FAIL_RANDOM, 30, 0));
    end
    wait_traffic_done(20000);

    // Fill the log with egress stalled
    phase("full fail log");
    configure(make_settings(1, 1, 16'hFFFF, 3));
    ingress_gap_percent = 0;
    egress_ready_percent = 0;
    void'(queue_pattern(1024, 0, FAIL_RANDOM, 20, 0));
    void'(queue_pattern(200, 1, FAIL_RANDOM, 20, 0));
    while (model.patterns.size() != 0 || beat_queue.size() != 0) begin
      @(negedge clk_core);
    end
    wait_cycles(64);
    ring_read(REG_LOG_LEVEL, value);
    if (value !== LOG_ENTRIES) begin
      fail($sformatf("LOG_LEVEL reads %0d with egress stalled, expected %0d", value, LOG_ENTRIES));
    end
    note($sformatf("LOG_LEVEL %0d with egress stalled, %0d failing shifts", value, entries_total_epoch()));
    sent_before = received_total();
    egress_ready_percent = 100;
    wait_traffic_done(5000);
    note($sformatf("%0d entries drained from the full log", received_total() - sent_before));
    if (received_total() - sent_before < LOG_ENTRIES) begin
      fail($sformatf("only %0d entries drained from a full log", received_total() - sent_before));
    end

    // Masks off, random egress
    phase("MASK_DISABLE set, random back-pressure");
    configure(make_settings(1, 1, 16'hFFFF, 9));
    ingress_gap_percent = 20;
    egress_ready_percent = 60;
    for (int index = 0; index < 6; index++) begin
      void'(queue_pattern(index == 2 ? 300 : 3 + 5 * index, index % 4, FAIL_RANDOM, 10, 0));
    end
    wait_traffic_done(20000);
    check_round_robin_bursts();
    check_drop_saturation();
    end_run();
  endtask

  // Check round robin over the non-empty queues, continuing after the last site served. Each burst
  // fails a random set of sites on one shift or on two shifts in a row. The bursts are spaced so that
  // each is served whole before the next arrives, because the order would otherwise depend on when
  // within a cycle an entry reaches its queue.
  task automatic check_round_robin_bursts();
    settings_t settings;
    logic [31:0] number;
    logic [15:0] sets[$];
    logic doubles[$];
    logic [15:0] sites;
    logic [47:0] expected_order[$];
    logic [47:0] seen;
    int spacing;
    int pointer;
    int mismatch;

    phase("round robin over sparse queues");
    settings = make_settings(1, 1, 16'hBFFF, 3);
    configure(settings);
    ingress_gap_percent = 0;
    egress_ready_percent = 100;
    spacing = 48;

    // Plan the bursts and their expected order
    sets = '{16'hFFFF, 16'h0001, 16'h4000, 16'h8001, 16'h0810, 16'hFFFF};
    doubles = '{1'b0, 1'b1, 1'b0, 1'b1, 1'b1, 1'b1};
    for (int index = sets.size(); index < 20; index++) begin
      sites = 16'($urandom()) & 16'($urandom_range(1, 0) == 1 ? 16'hFFFF : $urandom());
      sets.push_back(sites == 16'h0 ? 16'h0001 << $urandom_range(15, 0) : sites);
      doubles.push_back($urandom_range(1, 0) == 1);
    end
    number = queue_pattern(spacing * sets.size(), 0, FAIL_PLAN, 0, 0);
    pointer = last_site_served;
    foreach (sets[burst]) begin
      for (int round = 0; round <= int'(doubles[burst]); round++) begin
        plan_sites[{number, 32'(spacing * burst + round)}] = sets[burst];
        for (int step = 1; step <= SITES; step++) begin
          if ((sets[burst] & settings.site_enable) & (16'h0001 << ((pointer + step) % SITES))) begin
            expected_order.push_back({number, 6'((pointer + step) % SITES), 10'(spacing * burst + round)});
          end
        end
        if (expected_order.size() > 0) begin
          pointer = int'(expected_order[$][15:10]);
        end
      end
    end
    note($sformatf("%0d bursts, %0d entries, after site %0d", sets.size(), expected_order.size(), last_site_served));

    // Record the order at egress
    recorded_entries.delete();
    recording_order = 1'b1;
    wait_traffic_done(5000);
    recording_order = 1'b0;

    // Compare with the expected order
    mismatch = -1;
    for (int index = 0; index < expected_order.size() && mismatch < 0; index++) begin
      if (index >= recorded_entries.size()) begin
        mismatch = index;
      end else begin
        seen = {recorded_entries[index][63:32], 2'b00, recorded_entries[index][29:16]};
        if (seen != expected_order[index]) begin
          mismatch = index;
        end
      end
    end
    if (mismatch < 0 && recorded_entries.size() != expected_order.size()) begin
      mismatch = expected_order.size();
    end
    if (mismatch >= 0) begin
      fail($sformatf("round robin: fail-log entry %0d of the bursts is %s, expected site %0d shift %0d (sites in order: seen %s, expected %s)",
                     mismatch,
                     mismatch < recorded_entries.size() ? $sformatf("site %0d shift %0d", recorded_entries[mismatch][29:26],
                                                                    recorded_entries[mismatch][25:16]) : "missing",
                     mismatch < expected_order.size() ? int'(expected_order[mismatch][15:10]) : -1,
                     mismatch < expected_order.size() ? int'(expected_order[mismatch][9:0]) : -1,
                     site_list(recorded_entries, mismatch), expected_site_list(expected_order, mismatch)));
    end else begin
      note($sformatf("round robin: %0d entries of %0d bursts in the expected order between sites", recorded_entries.size(),
                     sets.size()));
    end
  endtask

  // List the sites around a mismatch
  function automatic string site_list(logic [63:0] entries[$], int around);
    string text;
    text = "";
    for (int index = (around > 8 ? around - 8 : 0); index < entries.size() && index <= around + 8; index++) begin
      text = {text, $sformatf("%0d", entries[index][29:26])};
      if (index == around) text = {text, "*"};
      text = {text, " "};
    end
    return text;
  endfunction

  function automatic string expected_site_list(logic [47:0] entries[$], int around);
    string text;
    text = "";
    for (int index = (around > 8 ? around - 8 : 0); index < entries.size() && index <= around + 8; index++) begin
      text = {text, $sformatf("%0d", entries[index][15:10])};
      if (index == around) text = {text, "*"};
      text = {text, " "};
    end
    return text;
  endfunction

  // Check that DROP_COUNT saturates at 65,535. With egress stalled the log fills and the arbiter
  // stops, so each failing shift at a full queue is one drop. Stage 1 brings every site to about
  // 64,400 drops, which are read while nothing moves. Stage 2 then fails each site on just enough
  // shifts to reach 65,534, 65,535, 65,536 or more.
  task automatic check_drop_saturation();
    logic [6:0] addresses[$];
    logic [31:0] values[$];
    int target[SITES];
    int need[SITES];
    int counted[SITES];
    logic [31:0] number;
    int length;

    phase("drop counter saturation");
    core_reset(3);
    wait_config_lag();
    configure(make_settings(1, 1, 16'hFFFF, 2));
    for (int index = 0; index < 4; index++) begin
      queue_seed_frame(index, random_seed());
    end

    // Stage 1 with egress stalled
    ingress_gap_percent = 0;
    egress_ready_percent = 0;
    for (int index = 0; index < 63; index++) begin
      void'(queue_pattern(MAX_SHIFTS, index % 4, FAIL_ALL, 0, 0));
    end
    wait_compares_done(80000);

    // Read the counts and plan stage 2
    for (int site = 0; site < SITES; site++) begin
      addresses.push_back(REG_DROP_COUNT + 7'(site));
    end
    ring_read_list(addresses, values);
    for (int site = 0; site < SITES; site++) begin
      counted[site] = int'(values[site]);
      target[site] = site == 0 ? 65534 : site == 1 ? 65535 : site == 2 ? 65536 : 65536 + 37 * site;
      need[site] = target[site] - counted[site];
      if (values[site] > 32'd65534 || expected_entries[site].size() - counted[site] < LOG_ENTRIES / SITES
          || need[site] < 1 || need[site] > 2 * MAX_SHIFTS) begin
        fail($sformatf("DROP_COUNT of site %0d reads %0d after %0d failing shifts with egress stalled", site,
                       values[site], expected_entries[site].size()));
        need[site] = 0;
        target[site] = counted[site];
      end
    end
    note($sformatf("stage 1: DROP_COUNT of site 0 reads %0d after %0d failing shifts, with %0d to %0d more drops planned",
                   counted[0], expected_entries[0].size(), need[0], need[SITES - 1]));

    // Fail site s on the first need[s] shifts of stage 2
    for (int first = 0; first < 2 * MAX_SHIFTS; first += MAX_SHIFTS) begin
      number = queue_pattern(MAX_SHIFTS, first / MAX_SHIFTS, FAIL_PLAN, 0, 0);
      for (int shift = 0; shift < MAX_SHIFTS; shift++) begin
        logic [15:0] sites;
        sites = '0;
        for (int site = 0; site < SITES; site++) begin
          sites[site] = first + shift < need[site];
        end
        plan_sites[{number, 32'(shift)}] = sites;
      end
    end
    wait_compares_done(5000);

    // Check the saturated counts
    ring_read_list(addresses, values);
    for (int site = 0; site < SITES; site++) begin
      if (values[site] !== 32'(target[site] > 65535 ? 65535 : target[site])) begin
        fail($sformatf("DROP_COUNT of site %0d reads %0d after %0d drops (%0d, then %0d more at a full queue), expected %0d with saturation at 65,535",
                       site, values[site], target[site], counted[site], need[site], target[site] > 65535 ? 65535 : target[site]));
      end
    end
    note($sformatf("stage 2: DROP_COUNT reads %0d, %0d, %0d and %0d for sites 0 to 3 after %0d, %0d, %0d and %0d drops",
                   values[0], values[1], values[2], values[3], target[0], target[1], target[2], target[3]));

    // Drain the log before end_run checks that each failing shift was sent or counted
    egress_ready_percent = 100;
    wait_traffic_done(5000);
  endtask

  // Wait until every beat is taken and every compare has reached its queue, with egress stalled
  task automatic wait_compares_done(int limit);
    int start;
    start = cycle;
    while (beat_queue.size() != 0 || presenting || model.patterns.size() != 0 || flag_due.size() != 0) begin
      @(negedge clk_core);
      if (cycle - start > limit) begin
        fail($sformatf("compares not done after %0d cycles", limit));
        finish_run();
      end
    end
    wait_cycles(64);
    wait_config_lag();
  endtask

  // One site enabled against the fail-log arbiter's rate. The arbiter moves an entry in every cycle
  // in which a queue holds one and the log has room, and an entry joins its queue at the edge that
  // drives its flag (Lathe-RCU interface, "Fail capture, fail log and egress"). A lone site failing
  // on consecutive shifts then finds at most one entry in its queue, the one that leaves at the same
  // edge, so no depth from 2 to 6 may drop an entry, and egress must take one a cycle.
  task automatic run_lone_site();
    int sites[3];
    int delays[3];
    sites = '{0, 7, 15};
    delays = '{4, 16, 1};
    foreach (sites[index]) begin
      lone_site_trial(sites[index], delays[index]);
    end
    end_run();
  endtask

  task automatic lone_site_trial(int site, int delay);
    logic [15:0] enable;
    logic [31:0] number;
    int bursts[$];
    int starts[$];
    int length;
    int base;

    enable = 16'h0001 << site;
    phase($sformatf("site %0d alone at D = %0d", site, delay));
    configure(make_settings(1, 1, enable, delay));
    ingress_gap_percent = 0;
    egress_ready_percent = 100;
    queue_seed_frame(0, random_seed());
    queue_seed_frame(1, random_seed());
    wait_until_beats_sent(1000);
    expect_register(REG_LOG_LEVEL, 32'h0, 32'hFFFF_FFFF, "LOG_LEVEL before the trial");

    // Fail every shift of a full-length pattern
    base = start_recording(site);
    void'(queue_pattern(MAX_SHIFTS, 0, FAIL_INVERT, 0, 0, enable));
    wait_traffic_done(5000);
    check_lone_entries(site, base, "complemented pattern");

    // Fail bursts of 1 to 16 shifts between 1 to 12 quiet shifts
    bursts = '{1, 2, 3, 4, 5, 6, 7, 8, 3, 4, 5, 6, 7, 8, 12, 16};
    bursts.shuffle();
    length = 0;
    foreach (bursts[index]) begin
      length += $urandom_range(12, 1);
      starts.push_back(length);
      length += bursts[index];
    end
    base = start_recording(site);
    number = queue_pattern(length + 4, 1, FAIL_PLAN, 0, 0);
    foreach (bursts[index]) begin
      for (int shift = starts[index]; shift < starts[index] + bursts[index]; shift++) begin
        plan_sites[{number, 32'(shift)}] = enable;
      end
    end
    note($sformatf("%0d bursts in a pattern of %0d shifts", bursts.size(), length + 4));
    wait_traffic_done(5000);
    check_lone_entries(site, base, "bursts");

    expect_register(REG_DROP_COUNT + 7'(site), 32'h0, 32'hFFFF_FFFF, $sformatf("DROP_COUNT of site %0d", site));
  endtask

  function automatic int start_recording(int site);
    recorded_entries.delete();
    recorded_cycles.delete();
    flag_cycle_of.delete();
    recording_order = 1'b1;
    return expected_entries[site].size();
  endfunction

  // Compare the entries seen at egress with every failing shift, then the egress rate
  function automatic void check_lone_entries(int site, int base, string name);
    logic [63:0] expected;
    logic [63:0] seen;
    int count;
    int matched;
    int streak;
    int longest;
    int gaps;

    recording_order = 1'b0;
    count = expected_entries[site].size() - base;
    if (count == 0) begin
      fail($sformatf("%s: no failing shift of site %0d", name, site));
      return;
    end

    // Check each entry in shift order
    matched = 0;
    while (matched < count && matched < recorded_entries.size()
           && recorded_entries[matched] === expected_entries[site][base + matched]) begin
      matched++;
    end
    if (matched < count) begin
      expected = expected_entries[site][base + matched];
      if (matched < recorded_entries.size()) begin
        seen = recorded_entries[matched];
        fail($sformatf("%s: egress entry %0d of site %0d is pattern %h site %0d shift %0d vector %h, expected shift %0d vector %h (%0d of %0d failing shifts sent in order)",
                       name, matched, site, seen[63:32], seen[29:26], seen[25:16], seen[15:0], expected[25:16], expected[15:0],
                       matched, count));
      end else begin
        fail($sformatf("%s: %0d of %0d failing shifts of site %0d reached egress, the first missing is pattern %h shift %0d",
                       name, matched, count, site, expected[63:32], expected[25:16]));
      end
    end else if (recorded_entries.size() > count) begin
      fail($sformatf("%s: %0d entries at egress for %0d failing shifts of site %0d", name, recorded_entries.size(), count,
                     site));
    end

    // Require one entry a cycle wherever the flags came one a cycle
    streak = 1;
    longest = 1;
    gaps = 0;
    for (int index = 1; index < recorded_entries.size(); index++) begin
      if (!flag_cycle_of.exists(recorded_entries[index]) || !flag_cycle_of.exists(recorded_entries[index - 1])
          || flag_cycle_of[recorded_entries[index]] != flag_cycle_of[recorded_entries[index - 1]] + 1) begin
        streak = 1;
      end else if (recorded_cycles[index] == recorded_cycles[index - 1] + 1) begin
        streak++;
        longest = streak > longest ? streak : longest;
      end else begin
        streak = 1;
        gaps++;
        if (gaps == 1) begin
          fail($sformatf("%s: egress took shift %0d of site %0d %0d cycles after shift %0d, though their flags came in consecutive cycles and egr_ready stayed high",
                         name, recorded_entries[index][25:16], site, recorded_cycles[index] - recorded_cycles[index - 1],
                         recorded_entries[index - 1][25:16]));
        end
      end
    end
    note($sformatf("%s: %0d of %0d entries in shift order, %0d gaps at egress, longest run of %0d entries in consecutive cycles, first entry %0d cycles after its flag",
                   name, matched, count, gaps, longest, matched > 0 ? recorded_cycles[0] - flag_cycle_of[recorded_entries[0]] : -1));
  endfunction

  // Memory BIST requested across a core reset
  real  release_edge_ns = -1.0;
  logic ready_watch = 1'b0;
  logic ready_watch_high = 1'b0;
  string ready_watch_name = "";

  // Flag any fall of ing_ready once it is back high, since only a new BIST start can cause one
  always @(negedge clk_core) begin
    if (ready_watch && !core_in_reset && !finished) begin
      if (ing_ready === 1'b1) begin
        ready_watch_high = 1'b1;
      end else if (ready_watch_high) begin
        fail($sformatf("%s: ing_ready fell again, so a memory BIST started a second time", ready_watch_name));
        ready_watch = 1'b0;
      end
    end
  end

  function automatic void watch_ready(string name);
    ready_watch_name = name;
    ready_watch_high = 1'b0;
    ready_watch = 1'b1;
  endfunction

  // Release the reset after a number of clk_core cycles and note the release of its synchronizer
  task automatic release_core(int cycles);
    repeat (cycles - 1) @(posedge clk_core);
    core_reset_release();
    repeat (2) @(posedge clk_core);
    release_edge_ns = $realtime;
  endtask

  task automatic run_bist_after_reset();
    // Sweep the update edge, with the whole BIST at the first and last edge
    for (int held = 1; held >= 0; held--) begin
      for (int edge_index = 1; edge_index <= 8; edge_index++) begin
        bist_reset_point(edge_index, held == 1, edge_index == 1 || edge_index == 8);
      end
    end

    // Reset a start that the core has already taken
    bist_taken_point(0, 0, 3);
    bist_taken_point(1, 0, 1);
    bist_taken_point(3, 0, 2);
    bist_taken_point(0, 4, 3);
    bist_taken_point(0, 6, int'(BIST_RESET_HOLD_NS / core_period_ns));
    bist_taken_point(0, 8, 4);

    // Play traffic after the resets
    phase("traffic after the resets");
    configure(make_settings(1, 0, 16'hFFFF, 5));
    queue_seed_frame(0, random_seed());
    void'(queue_pattern(64, 0, FAIL_RANDOM, 4, 0));
    end_run();
  endtask

  // Give the BIST_START update edge at the given clk_ring edge after rst_core_n falls. The reset is
  // either held for 2 us or released after one to four clk_core cycles, ahead of the update edge.
  // Either way the start must take effect within eight ring periods of the later of the update edge
  // and the release. Points that do not run the whole BIST see it start in STATUS and cut it short
  // with a second reset, to keep the run short.
  task automatic bist_reset_point(int edge_index, logic held, logic complete);
    string name;
    int hold_cycles;
    real fall_ns;
    logic [31:0] status;

    // Hold one cycle of reset at the first edge, so that the release comes before it
    hold_cycles = edge_index == 1 ? 1 : 1 + (edge_index - 1) % 4;
    name = held ? $sformatf("update edge %0d after the fall, reset held", edge_index)
                : $sformatf("update edge %0d after the fall, reset of %0d cycles", edge_index, hold_cycles);
    phase(name);

    // Shift the command in and hold back its update edge
    ring_load(ring_command(1'b1, REG_CONTROL, control_word(ring_settings, 1'b1)));
    ring_idle();

    // Assert the reset in the high phase of clk_ring
    @(posedge clk_ring);
    core_reset_assert();
    fall_ns = $realtime;
    release_edge_ns = -1.0;
    if (!held) begin
      fork
        release_core(hold_cycles);
      join_none
    end

    // Update at the chosen edge
    repeat (edge_index - 1) ring_idle();
    commit_bist(1'b0);
    note($sformatf("update edge %0.1f ns after rst_core_n fell", update_ns - fall_ns));
    if (held) begin
      #(fall_ns + BIST_RESET_HOLD_NS - $realtime);
      release_core(1);
    end
    wait (release_edge_ns >= 0.0);
    if (!held && update_ns <= release_edge_ns) begin
      fail($sformatf("%s: update edge %0.1f ns before the reset's release, expected after it", name,
                     release_edge_ns - update_ns));
    end
    if (held) begin
      arm_lag(release_edge_ns, CONFIG_LAG_RING_PERIODS, "the core reset's release");
      lag_case = "held reset";
    end else begin
      arm_lag(update_ns > release_edge_ns ? update_ns : release_edge_ns, CONFIG_LAG_RING_PERIODS,
              "the BIST_START update edge");
      lag_case = "pending transfer";
    end
    wait (!lag_armed);
    if (ing_ready !== 1'b0) begin
      bist_requested = 1'b0;
      return;
    end

    if (complete) begin
      wait_bist_end(name);
      watch_ready(name);
      settle_bist(name);
      if (!bist_ran) begin
        fail($sformatf("%s: memory BIST did not run", name));
      end
      expect_register(REG_STATUS, status_word(0, 1, 0, 1, 1, 0, 1), 32'h7F, "STATUS well after the BIST");
      ready_watch = 1'b0;
    end else begin
      // Cut the run short once STATUS shows it
      ring_read(REG_STATUS, status);
      if (!status[STATUS_BIST_BUSY] || status[STATUS_BIST_REFUSED]) begin
        fail($sformatf("%s: STATUS reads %h with ing_ready low after the start, expected BIST_BUSY set and BIST_REFUSED clear",
                       name, status));
      end else begin
        note($sformatf("%s: STATUS %h, BIST running", name, status));
      end
      bist_requested = 1'b0;
      core_reset(3);
      check_no_bist(name);
    end
  endtask

  // Wait for the end of a BIST that has started
  task automatic wait_bist_end(string name);
    int start;
    start = cycle;
    while (!(bist_ran && ing_ready === 1'b1)) begin
      @(negedge clk_core);
      if (!bist_ran && ing_ready === 1'b1) begin
        fail($sformatf("%s: ing_ready high again after %0d cycles, with no memory BIST run", name, cycle - start));
        return;
      end
      if (cycle - start > BIST_LIMIT_CYCLES + 4000) begin
        fail($sformatf("%s: memory BIST not over after %0d cycles", name, cycle - start));
        return;
      end
    end
  endtask

  // After a reset, ing_ready must come back and stay high, and STATUS must show no BIST
  task automatic check_no_bist(string name);
    repeat (2) @(posedge clk_core);
    watch_ready(name);
    repeat (2) wait_config_lag();
    if (ing_ready !== 1'b1) begin
      fail($sformatf("%s: ing_ready low %0d clk_ring periods after the reset's release, as if a memory BIST ran again",
                     name, 2 * (CONFIG_LAG_RING_PERIODS + 2)));
    end
    expect_register(REG_STATUS, STATUS_AT_REST, 32'h7F, "STATUS after the reset");
    ready_watch = 1'b0;
  endtask

  // Write BIST_START, wait until the core takes it, and reset the core a number of clk_core cycles
  // after ing_ready falls or a number of ring periods after the update edge. The start must not
  // run again after the release.
  task automatic bist_taken_point(int cycles_after_fall, int periods_after_update, int hold_cycles);
    string name;
    int start;
    real fall_ns;
    if (periods_after_update > 0) begin
      name = $sformatf("reset %0d clk_ring periods after a start taken", periods_after_update);
    end else begin
      name = $sformatf("reset %0d cycles after a start taken", cycles_after_fall);
    end
    phase(name);

    // Wait for the start
    request_bist(ring_settings);
    start = cycle;
    while (ing_ready !== 1'b0) begin
      @(negedge clk_core);
      if (cycle - start > CONFIG_LAG_RING_PERIODS * 6 + BIST_READY_CYCLES) begin
        fail($sformatf("%s: ing_ready still high %0d cycles after the BIST_START update edge", name, cycle - start));
        bist_requested = 1'b0;
        return;
      end
    end

    // Reset at the chosen point
    if (periods_after_update > 0) begin
      if (update_ns + periods_after_update * RING_PERIOD_NS > $realtime) begin
        #(update_ns + periods_after_update * RING_PERIOD_NS - $realtime);
      end
    end else begin
      repeat (cycles_after_fall) @(posedge clk_core);
    end
    bist_requested = 1'b0;
    core_reset_assert();
    fall_ns = $realtime;
    repeat (hold_cycles - 1) @(posedge clk_core);
    core_reset_release();
    note($sformatf("%s: reset for %0d cycles from %0.1f ns after the update edge", name, hold_cycles, fall_ns - update_ns));
    check_no_bist(name);
  endtask

  initial begin
    int delay;
    real limit_us;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("delay=%d", delay)) begin
      delay = 1;
    end
    next_number = random_word() & 32'hFFF0_0000;
    shuffle_seed_slots();
    clear_expectations();
    $display("[0 ns] %s: clk_core period %0.3f ns", test_name, core_period_ns);

    // Watchdog
    case (test_name)
      "bist": limit_us = 3000.0;
      "backpressure": limit_us = 1500.0;
      "ring_reset": limit_us = 1500.0;
      "bist_after_reset": limit_us = 2000.0;
      default: limit_us = 600.0;
    endcase
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: no verdict after %0.0f us in phase %s", limit_us, phase_name));
        finish_run();
      end
    join_none

    phase("reset");
    start_up();
    case (test_name)
      "workload": run_workload();
      "mixed": run_mixed(delay);
      "seeds": run_seeds();
      "bist": run_bist();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "backpressure": run_backpressure();
      "lone_site": run_lone_site();
      "bist_after_reset": run_bist_after_reset();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
  end

endmodule
