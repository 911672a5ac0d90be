// Compare unit reference model

package rcu_model_pkg;

  // Sizes
  localparam int SITES = 16;
  localparam int CHANNELS = 16;
  localparam int SEEDS = 128;
  localparam int MAX_SHIFTS = 1024;
  localparam int LOG_ENTRIES = 1024;
  localparam int SEED_RELOAD_CYCLES = 8;
  localparam int FLAG_LATENCY = 4;

  // Beat types
  localparam logic [3:0] BEAT_HEADER = 4'h1;
  localparam logic [3:0] BEAT_DATA = 4'h2;
  localparam logic [3:0] BEAT_SEED = 4'h3;

  // Ring registers
  localparam logic [6:0] REG_CONTROL = 7'h00;
  localparam logic [6:0] REG_SITE_ENABLE = 7'h01;
  localparam logic [6:0] REG_STATUS = 7'h10;
  localparam logic [6:0] REG_BIST_FAIL = 7'h11;
  localparam logic [6:0] REG_INVALID_SEED_COUNT = 7'h12;
  localparam logic [6:0] REG_FRAME_ERROR_COUNT = 7'h13;
  localparam logic [6:0] REG_PATTERN_COUNT = 7'h14;
  localparam logic [6:0] REG_LOG_LEVEL = 7'h15;
  localparam logic [6:0] REG_DROP_COUNT = 7'h20;

  // CONTROL fields
  localparam int CONTROL_RUN = 0;
  localparam int CONTROL_MASK_DISABLE = 1;
  localparam int CONTROL_BIST_START = 16;

  // STATUS fields
  localparam int STATUS_RUNNING = 0;
  localparam int STATUS_IDLE = 1;
  localparam int STATUS_BIST_BUSY = 2;
  localparam int STATUS_BIST_DONE = 3;
  localparam int STATUS_BIST_PASS = 4;
  localparam int STATUS_BIST_REFUSED = 5;
  localparam int STATUS_CONFIG_LOADED = 6;

  localparam logic [15:0] SITE_ENABLE_DEFAULT = 16'hFFFF;
  localparam logic [15:0] COUNT_LIMIT = 16'hFFFF;

  // Settings a pattern keeps for all of its shifts
  typedef struct packed {
    logic        run;
    logic        mask_disable;
    logic [15:0] site_enable;
    logic [4:0]  delay;
  } settings_t;

  // One shift as the ingress carries it
  typedef struct packed {
    logic [15:0] stimulus;
    logic [15:0] expected;
    logic [7:0]  injection;
  } shift_t;

  // Outcome of one accepted beat
  typedef enum int {
    ACCEPT_HEADER,
    ACCEPT_DATA,
    ACCEPT_SEED,
    DISCARD_TYPE,
    DISCARD_DATA_WITHOUT_HEADER,
    DISCARD_FRAME_IN_PATTERN,
    DISCARD_LENGTH
  } beat_outcome_t;

  function automatic logic [15:0] saturate(logic [15:0] count);
    return (count == COUNT_LIMIT) ? count : count + 16'd1;
  endfunction

  function automatic logic [39:0] ring_command(logic write, logic [6:0] address, logic [31:0] data);
    return {write, address, data};
  endfunction

  function automatic logic [31:0] control_word(settings_t settings, logic bist_start);
    logic [31:0] word;
    word = '0;
    word[CONTROL_RUN] = settings.run;
    word[CONTROL_MASK_DISABLE] = settings.mask_disable;
    word[11:8] = 4'(settings.delay - 5'd1);
    word[CONTROL_BIST_START] = bist_start;
    return word;
  endfunction

  // Ring generator of the mask, after "Test Compression Bandwidth Management in
  // SoC Designs" (thesis), Chapter 2, Section 2.2 "Test data compression": a
  // 64-stage ring with three feedback taps, eight injectors one every eight
  // stages, and a phase shifter of 3-input XOR gates
  function automatic logic [63:0] ring_step(logic [63:0] state, logic [7:0] injection);
    logic [63:0] next;
    next = {state[62:0], state[63]};
    next[19] ^= state[16];
    next[35] ^= state[51];
    next[38] ^= state[13];
    for (int j = 0; j < 8; j++) begin
      next[8 * j] ^= injection[j];
    end
    return next;
  endfunction

  function automatic logic [15:0] phase_shift(logic [63:0] state);
    logic [15:0] mask;
    for (int c = 0; c < CHANNELS; c++) begin
      mask[c] = state[(4 * c + 1) % 64] ^ state[(4 * c + 22) % 64] ^ state[(4 * c + 45) % 64];
    end
    return mask;
  endfunction

  // Per-site compare
  function automatic logic [15:0] site_responses(logic [255:0] responses, int site);
    logic [15:0] word;
    for (int c = 0; c < CHANNELS; c++) begin
      word[c] = responses[16 * c + site];
    end
    return word;
  endfunction

  function automatic logic [255:0] place_site(logic [255:0] responses, int site, logic [15:0] word);
    logic [255:0] placed;
    placed = responses;
    for (int c = 0; c < CHANNELS; c++) begin
      placed[16 * c + site] = word[c];
    end
    return placed;
  endfunction

  function automatic logic [15:0] fail_vector(logic [255:0] responses, int site, logic [15:0] expected, logic [15:0] mask);
    return (site_responses(responses, site) ^ expected) & ~mask;
  endfunction

  // Fail-log entry
  function automatic logic [63:0] log_entry(logic [31:0] number, int site, int shift, logic [15:0] vector);
    return {number, 2'b00, 4'(site), 10'(shift), vector};
  endfunction

  // Ingress beats
  function automatic logic [127:0] header_beat(int length, int seed_index, logic [31:0] number);
    logic [127:0] beat;
    beat = '0;
    beat[127:124] = BEAT_HEADER;
    beat[10:0] = 11'(length);
    beat[22:16] = 7'(seed_index);
    beat[63:32] = number;
    return beat;
  endfunction

  function automatic logic [127:0] data_beat(shift_t first, shift_t second);
    logic [127:0] beat;
    beat = '0;
    beat[127:124] = BEAT_DATA;
    beat[15:0] = first.stimulus;
    beat[31:16] = first.expected;
    beat[39:32] = first.injection;
    beat[55:40] = second.stimulus;
    beat[71:56] = second.expected;
    beat[79:72] = second.injection;
    return beat;
  endfunction

  function automatic logic [127:0] seed_beat(int seed_index, logic word_select, logic [31:0] word);
    logic [127:0] beat;
    beat = '0;
    beat[127:124] = BEAT_SEED;
    beat[31:0] = word;
    beat[38:32] = 7'(seed_index);
    beat[40] = word_select;
    return beat;
  endfunction

  // One pattern from its header to the end of its compare stream
  class rcu_pattern;
    logic [31:0] number;
    int          length;
    int          seed_index;
    logic [63:0] seed;
    logic        seed_valid;
    shift_t      shifts[$];
    int          beats_left;

    settings_t   settings;
    logic [63:0] state;
    int          next_shift;
    int          first_stim_cycle;
    int          last_stim_cycle;

    function new(logic [127:0] header, logic [63:0] seed_value, logic seed_is_valid);
      number = header[63:32];
      length = int'(header[10:0]);
      seed_index = int'(header[22:16]);
      seed = seed_value;
      seed_valid = seed_is_valid;
      beats_left = (length + 1) / 2;
      next_shift = 0;
      first_stim_cycle = -1;
      last_stim_cycle = -1;
    endfunction

    // Latch settings and load the seed
    function void start(settings_t latched, int cycle);
      settings = latched;
      state = seed;
      first_stim_cycle = cycle;
    endfunction

    // Step with the shift's injection bits, then take the mask
    function logic [15:0] next_mask(logic [7:0] injection);
      state = ring_step(state, injection);
      if (!seed_valid) begin
        return 16'hFFFF;
      end
      if (settings.mask_disable) begin
        return 16'h0000;
      end
      return phase_shift(state);
    endfunction
  endclass

  // Ingress framing, seed store, header queue and counters
  class rcu_model;
    logic [63:0] seed_value[SEEDS];
    logic        seed_valid[SEEDS];
    logic        last_seed_beat_seen;
    int          last_seed_index;
    logic        last_seed_word;

    rcu_pattern  open_pattern;
    rcu_pattern  patterns[$];

    logic [15:0] frame_errors;
    logic [15:0] invalid_seeds;
    logic [31:0] patterns_done;
    int          headers_accepted;
    int          beats_accepted;

    function new();
      foreach (seed_value[index]) begin
        seed_value[index] = '0;
      end
      clear();
    endfunction

    // Apply a core reset or the clear after memory BIST
    function void clear();
      foreach (seed_valid[index]) begin
        seed_valid[index] = 1'b0;
      end
      last_seed_beat_seen = 1'b0;
      last_seed_index = 0;
      last_seed_word = 1'b0;
      open_pattern = null;
      patterns.delete();
      frame_errors = '0;
      invalid_seeds = '0;
      patterns_done = '0;
      headers_accepted = 0;
      beats_accepted = 0;
    endfunction

    function beat_outcome_t accept(logic [127:0] beat);
      beats_accepted++;
      case (beat[127:124])
        BEAT_HEADER: return accept_header(beat);
        BEAT_DATA: return accept_data(beat);
        BEAT_SEED: return accept_seed(beat);
        default: begin
          frame_errors = saturate(frame_errors);
          return DISCARD_TYPE;
        end
      endcase
    endfunction

    function beat_outcome_t accept_header(logic [127:0] beat);
      rcu_pattern pattern;
      int length;
      int index;
      if (open_pattern != null) begin
        frame_errors = saturate(frame_errors);
        return DISCARD_FRAME_IN_PATTERN;
      end
      length = int'(beat[10:0]);
      if (length < 1 || length > MAX_SHIFTS) begin
        frame_errors = saturate(frame_errors);
        return DISCARD_LENGTH;
      end

      // Copy the named seed and its valid bit into the queue entry
      index = int'(beat[22:16]);
      pattern = new(beat, seed_value[index], seed_valid[index]);
      if (!seed_valid[index]) begin
        invalid_seeds = saturate(invalid_seeds);
      end
      patterns.push_back(pattern);
      open_pattern = pattern;
      headers_accepted++;
      return ACCEPT_HEADER;
    endfunction

    function beat_outcome_t accept_data(logic [127:0] beat);
      shift_t first;
      shift_t second;
      if (open_pattern == null) begin
        frame_errors = saturate(frame_errors);
        return DISCARD_DATA_WITHOUT_HEADER;
      end
      first = {beat[15:0], beat[31:16], beat[39:32]};
      second = {beat[55:40], beat[71:56], beat[79:72]};
      open_pattern.shifts.push_back(first);

      // Drop the second shift of an odd pattern's last beat
      if (open_pattern.shifts.size() < open_pattern.length) begin
        open_pattern.shifts.push_back(second);
      end
      open_pattern.beats_left--;
      if (open_pattern.beats_left == 0) begin
        open_pattern = null;
      end
      return ACCEPT_DATA;
    endfunction

    function beat_outcome_t accept_seed(logic [127:0] beat);
      int index;
      logic word_select;
      if (open_pattern != null) begin
        frame_errors = saturate(frame_errors);
        return DISCARD_FRAME_IN_PATTERN;
      end
      index = int'(beat[38:32]);
      word_select = beat[40];
      if (!word_select) begin
        seed_value[index][31:0] = beat[31:0];
        seed_valid[index] = 1'b0;
      end else begin
        seed_value[index][63:32] = beat[31:0];
        seed_valid[index] = last_seed_beat_seen && !last_seed_word && last_seed_index == index;
      end
      last_seed_beat_seen = 1'b1;
      last_seed_index = index;
      last_seed_word = word_select;
      return ACCEPT_SEED;
    endfunction

    // Pattern bookkeeping for the stimulus stream
    function rcu_pattern next_to_play();
      foreach (patterns[index]) begin
        if (patterns[index].next_shift < patterns[index].length) begin
          return patterns[index];
        end
      end
      return null;
    endfunction

    function int queued_shifts();
      int count;
      count = 0;
      foreach (patterns[index]) begin
        count += patterns[index].length - patterns[index].next_shift;
      end
      return count;
    endfunction

    // Retire a pattern once its compare stream has ended
    function void compare_ended(rcu_pattern pattern);
      patterns_done++;
      foreach (patterns[index]) begin
        if (patterns[index] == pattern) begin
          patterns.delete(index);
          break;
        end
      end
    endfunction
  endclass

endpackage
