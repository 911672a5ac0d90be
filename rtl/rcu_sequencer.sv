// Shift sequencer

module rcu_sequencer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic         scan_en,

  input  logic         cfg_run,
  input  logic         cfg_loaded,
  input  logic         cfg_mask_disable,
  input  logic [3:0]   cfg_delay,
  input  logic [15:0]  cfg_site_enable,

  input  logic         header_push,
  input  logic [10:0]  header_length,
  input  logic [31:0]  header_pattern,
  input  logic         header_seed_valid,
  input  logic [31:0]  seed_word,
  input  logic         seed_low_load,
  input  logic         seed_high_load,
  output logic [2:0]   queue_count,

  input  logic [10:0]  write_pointer,
  output logic [10:0]  release_pointer,

  output logic         stim_read_enable0,
  output logic         stim_read_enable1,
  output logic [8:0]   stim_read_addr,
  output logic         stim_read_half,

  output logic         compare_read_enable0,
  output logic         compare_read_enable1,
  output logic [8:0]   compare_read_addr,

  output logic         capture_enable0,
  output logic         capture_enable1,
  output logic         mask_step,
  output logic         mask_load,
  output logic         mask_select,
  output logic         mask_half,
  output logic [63:0]  pattern_seed,
  output logic         pattern_seed_valid,
  output logic         pattern_mask_disable,

  output logic         lane_valid,
  output logic         lane_start,
  output logic [15:0]  pattern_site_enable,
  output logic         result_valid,
  output logic [9:0]   result_shift,
  output logic [31:0]  result_pattern,

  output logic         running,
  output logic [31:0]  pattern_count
);

  localparam int QUEUE_DEPTH = 4;

  // Header queue
  // An entry is written when ingress accepts a header, gets its seed copy
  // a few cycles later, is started by the stimulus stream and is removed
  // when the compare stream begins the same pattern.
  logic [1:0] write_index;
  logic [1:0] fill_index;
  logic [1:0] start_index;
  logic [1:0] pop_index;
  logic [2:0] waiting_count;
  logic [QUEUE_DEPTH-1:0] entry_ready;

  logic [QUEUE_DEPTH-1:0][10:0] entry_length;
  logic [QUEUE_DEPTH-1:0][31:0] entry_pattern;
  logic [QUEUE_DEPTH-1:0]       entry_seed_valid;
  logic [QUEUE_DEPTH-1:0][31:0] entry_seed_low;
  logic [QUEUE_DEPTH-1:0][31:0] entry_seed_high;

  logic pattern_begin;
  logic pattern_pop;

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : entry
    logic header_clk;
    logic low_clk;
    logic high_clk;
    logic [10:0] length;
    logic [31:0] pattern;
    logic        seed_valid;
    logic [31:0] seed_low;
    logic [31:0] seed_high;

    rcu_clock_gate u_header_gate (
      .clk         (clk),
      .enable      (header_push && write_index == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (header_clk)
    );

    rcu_clock_gate u_low_gate (
      .clk         (clk),
      .enable      (seed_low_load && fill_index == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (low_clk)
    );

    rcu_clock_gate u_high_gate (
      .clk         (clk),
      .enable      (seed_high_load && fill_index == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (high_clk)
    );

    always_ff @(posedge header_clk) begin
      length     <= header_length;
      pattern    <= header_pattern;
      seed_valid <= header_seed_valid;
    end

    always_ff @(posedge low_clk) begin
      seed_low <= seed_word;
    end

    always_ff @(posedge high_clk) begin
      seed_high <= seed_word;
    end

    assign entry_length[i]     = length;
    assign entry_pattern[i]    = pattern;
    assign entry_seed_valid[i] = seed_valid;
    assign entry_seed_low[i]   = seed_low;
    assign entry_seed_high[i]  = seed_high;
  end

  // Track queue occupancy and seed copies
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index   <= '0;
      fill_index    <= '0;
      start_index   <= '0;
      pop_index     <= '0;
      queue_count   <= '0;
      waiting_count <= '0;
      entry_ready   <= '0;
    end else if (clear) begin
      write_index   <= '0;
      fill_index    <= '0;
      start_index   <= '0;
      pop_index     <= '0;
      queue_count   <= '0;
      waiting_count <= '0;
      entry_ready   <= '0;
    end else begin
      if (header_push) begin
        write_index <= write_index + 2'd1;
      end
      if (seed_high_load) begin
        fill_index <= fill_index + 2'd1;
      end
      if (pattern_begin) begin
        start_index <= start_index + 2'd1;
      end
      if (pattern_pop) begin
        pop_index <= pop_index + 2'd1;
      end
      queue_count   <= queue_count + 3'(header_push) - 3'(pattern_pop);
      waiting_count <= waiting_count + 3'(header_push) - 3'(pattern_begin);
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (header_push && write_index == 2'(i)) begin
          entry_ready[i] <= 1'b0;
        end else if (seed_high_load && fill_index == 2'(i)) begin
          entry_ready[i] <= 1'b1;
        end
      end
    end
  end

  // Scheduler
  // One slot a cycle: a start slot, seven empty slots for the seed reload,
  // then one slot for each shift once its buffer word has been written.
  logic        active;
  logic        in_gap;
  logic [2:0]  gap_count;
  logic [10:0] remaining;
  logic [10:0] schedule_word;
  logic        schedule_half;
  logic [3:0]  delay_active;
  logic        delay_busy;

  logic        slot_valid;
  logic        slot_start;
  logic        slot_last;
  logic [9:0]  slot_word;
  logic        slot_half;

  logic        can_begin;
  logic        word_written;
  logic        last_shift;

  assign can_begin = !active
                     && waiting_count != 3'd0
                     && entry_ready[start_index]
                     && cfg_run
                     && cfg_loaded
                     && cfg_delay == delay_active;

  assign word_written  = schedule_word != write_pointer;
  assign last_shift    = remaining == 11'd1;
  assign pattern_begin = can_begin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active        <= 1'b0;
      in_gap        <= 1'b0;
      gap_count     <= '0;
      remaining     <= '0;
      schedule_word <= '0;
      schedule_half <= 1'b0;
      slot_valid    <= 1'b0;
      slot_start    <= 1'b0;
      slot_last     <= 1'b0;
    end else if (clear) begin
      active        <= 1'b0;
      in_gap        <= 1'b0;
      gap_count     <= '0;
      remaining     <= '0;
      schedule_word <= '0;
      schedule_half <= 1'b0;
      slot_valid    <= 1'b0;
      slot_start    <= 1'b0;
      slot_last     <= 1'b0;
    end else begin
      slot_valid <= 1'b0;
      slot_start <= 1'b0;
      slot_last  <= 1'b0;

      if (!active) begin
        if (can_begin) begin
          active     <= 1'b1;
          in_gap     <= 1'b1;
          gap_count  <= '0;
          remaining  <= entry_length[start_index];
          slot_start <= 1'b1;
        end
      end else if (in_gap) begin
        gap_count <= gap_count + 3'd1;
        if (gap_count == 3'd6) begin
          in_gap <= 1'b0;
        end
      end else if (word_written) begin
        slot_valid <= 1'b1;
        slot_last  <= last_shift;
        remaining  <= remaining - 11'd1;
        if (last_shift || schedule_half) begin
          schedule_word <= schedule_word + 11'd1;
          schedule_half <= 1'b0;
        end else begin
          schedule_half <= 1'b1;
        end
        if (last_shift) begin
          active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    slot_word <= schedule_word[9:0];
    slot_half <= schedule_half;
  end

  // Stimulus stream read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stim_read_enable0 <= 1'b0;
      stim_read_enable1 <= 1'b0;
      stim_read_half    <= 1'b0;
    end else begin
      stim_read_enable0 <= slot_valid && !slot_word[9];
      stim_read_enable1 <= slot_valid && slot_word[9];
      stim_read_half    <= slot_half;
    end
  end

  always_ff @(posedge clk) begin
    stim_read_addr <= slot_word[8:0];
  end

  // Compare delay line
  // Entry 0 is the slot register; the compare stream takes entry D - 1 so
  // that it reads its first stage exactly D cycles after the slot.
  logic [14:0][2:0] delay_stages;
  logic [15:0][2:0] delay_line;
  logic [2:0]       delay_tap;

  assign delay_line = {delay_stages, slot_valid, slot_start, slot_last};
  assign delay_tap  = delay_line[delay_active];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_stages <= '0;
    end else if (clear) begin
      delay_stages <= '0;
    end else begin
      delay_stages <= delay_line[14:0];
    end
  end

  assign delay_busy = |delay_line;

  // Apply a new delay only while neither stream holds a pattern
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_active <= '0;
    end else if (clear) begin
      delay_active <= '0;
    end else if (!active && !delay_busy) begin
      delay_active <= cfg_delay;
    end
  end

  // Compare stream, stage 0
  logic        tap_valid;
  logic        tap_start;
  logic        tap_last;
  logic [10:0] compare_word;
  logic        compare_half;

  assign tap_valid   = delay_tap[2];
  assign tap_start   = delay_tap[1];
  assign tap_last    = delay_tap[0];
  assign pattern_pop = tap_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_word         <= '0;
      compare_half         <= 1'b0;
      compare_read_enable0 <= 1'b0;
      compare_read_enable1 <= 1'b0;
    end else if (clear) begin
      compare_word         <= '0;
      compare_half         <= 1'b0;
      compare_read_enable0 <= 1'b0;
      compare_read_enable1 <= 1'b0;
    end else begin
      compare_read_enable0 <= tap_valid && !compare_word[9];
      compare_read_enable1 <= tap_valid && compare_word[9];
      if (tap_valid) begin
        if (tap_last || compare_half) begin
          compare_word <= compare_word + 11'd1;
          compare_half <= 1'b0;
        end else begin
          compare_half <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    compare_read_addr <= compare_word[8:0];
  end

  assign release_pointer = compare_word;

  // Take the pattern from the queue as its compare stream begins
  logic        bundle_clk;
  logic [31:0] bundle_pattern;

  rcu_clock_gate u_bundle_gate (
    .clk         (clk),
    .enable      (tap_start),
    .test_enable (scan_en),
    .gated_clk   (bundle_clk)
  );

  always_ff @(posedge bundle_clk) begin
    pattern_seed         <= {entry_seed_high[pop_index], entry_seed_low[pop_index]};
    pattern_seed_valid   <= entry_seed_valid[pop_index];
    bundle_pattern       <= entry_pattern[pop_index];
    pattern_mask_disable <= cfg_mask_disable;
    pattern_site_enable  <= cfg_site_enable;
  end

  // Compare pipeline control
  // Stage k holds the slot whose compare read was issued k cycles earlier:
  // 1 macro access, 2 capture, 3 ring step, 4 mask word, 5 lane copies,
  // 6 fail bits (R3).
  logic [6:0] stage_valid;
  logic [6:0] stage_start;
  logic [6:0] stage_last;
  logic [2:0] stage_half;
  logic [2:0] stage_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid  <= '0;
      stage_start  <= '0;
      stage_last   <= '0;
      stage_half   <= '0;
      stage_select <= '0;
    end else if (clear) begin
      stage_valid  <= '0;
      stage_start  <= '0;
      stage_last   <= '0;
      stage_half   <= '0;
      stage_select <= '0;
    end else begin
      stage_valid  <= {stage_valid[5:0], tap_valid};
      stage_start  <= {stage_start[5:0], tap_start};
      stage_last   <= {stage_last[5:0], tap_last};
      stage_half   <= {stage_half[1:0], compare_half};
      stage_select <= {stage_select[1:0], compare_word[9]};
    end
  end

  assign capture_enable0 = stage_valid[1] && !stage_select[1];
  assign capture_enable1 = stage_valid[1] && stage_select[1];
  assign mask_step       = stage_valid[2];
  assign mask_load       = stage_start[2];
  assign mask_select     = stage_select[2];
  assign mask_half       = stage_half[2];
  assign lane_valid      = stage_valid[4];
  assign lane_start      = stage_start[4];
  assign result_valid    = stage_valid[6];

  // Shift index and pattern number beside the fail bits
  logic result_clk;

  rcu_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (stage_start[5]),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_pattern <= bundle_pattern;
  end

  // Start one below zero so that the first shift counts as 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_shift <= '0;
    end else if (clear) begin
      result_shift <= '0;
    end else if (stage_start[5]) begin
      result_shift <= '1;
    end else if (stage_valid[5]) begin
      result_shift <= result_shift + 10'd1;
    end
  end

  // Status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (clear) begin
      running <= 1'b0;
    end else begin
      running <= active || delay_busy || |stage_valid || |stage_start;
    end
  end

  logic count_clk;

  rcu_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (stage_last[6] || clear),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      pattern_count <= '0;
    end else if (clear) begin
      pattern_count <= '0;
    end else begin
      pattern_count <= pattern_count + 32'd1;
    end
  end

endmodule
