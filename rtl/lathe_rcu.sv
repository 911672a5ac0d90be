// Lathe-RCU scan-response compare unit

module lathe_rcu #(
  parameter int FAIL_QUEUE_DEPTH = 6
) (
  input  logic         clk_ring,
  input  logic         rst_ring_n,
  input  logic         ring_in,
  input  logic         ring_shift,
  input  logic         ring_capture,
  input  logic         ring_update,
  output logic         ring_out,
  input  logic         ing_valid,
  output logic         ing_ready,
  input  logic [127:0] ing_data,
  input  logic         clk_core,
  input  logic         rst_core_n,
  output logic         stim_valid,
  output logic [15:0]  stim_data,
  input  logic [255:0] resp_data,
  output logic         flag_valid,
  output logic [15:0]  flag_fail,
  output logic         egr_valid,
  input  logic         egr_ready,
  output logic [63:0]  egr_data,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // Core reset
  logic rst_core_sync_n;

  rcu_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_sync_n)
  );

  // Unit interconnect
  logic         cfg_loaded;
  logic         cfg_run;
  logic         cfg_mask_disable;
  logic [3:0]   cfg_delay;
  logic [15:0]  cfg_site_enable;
  logic         cfg_bist_start;

  logic         traffic_clear;
  logic         ingress_hold;
  logic         core_idle;
  logic         bist_refused;

  logic         mbist_start;
  logic         mbist_busy;
  logic         mbist_done;
  logic         mbist_pass;
  logic [10:0]  mbist_fail;
  logic         bist_enable;

  logic         buffer_write_enable0;
  logic         buffer_write_enable1;
  logic [8:0]   buffer_write_addr;
  logic [31:0]  stim_write_data;
  logic [31:0]  expected_write_data;
  logic [15:0]  inject_write_data;
  logic [10:0]  write_pointer;
  logic [10:0]  release_pointer;

  logic         seed_write_enable;
  logic [7:0]   seed_write_addr;
  logic [31:0]  seed_write_data;
  logic         seed_read_enable;
  logic [7:0]   seed_read_addr;
  logic [31:0]  seed_read_data;

  logic [2:0]   queue_count;
  logic         header_push;
  logic [10:0]  header_length;
  logic [31:0]  header_pattern;
  logic         header_seed_valid;
  logic [31:0]  seed_word;
  logic         seed_low_load;
  logic         seed_high_load;
  logic         ingress_empty;
  logic [15:0]  invalid_seed_count;
  logic [15:0]  frame_error_count;

  logic         stim_read_enable0;
  logic         stim_read_enable1;
  logic [8:0]   stim_read_addr;
  logic         stim_read_half;
  logic [31:0]  stim_read_data0;
  logic [31:0]  stim_read_data1;

  logic         compare_read_enable0;
  logic         compare_read_enable1;
  logic [8:0]   compare_read_addr;
  logic [31:0]  expected_read_data0;
  logic [31:0]  expected_read_data1;
  logic [15:0]  inject_read_data0;
  logic [15:0]  inject_read_data1;

  logic         capture_enable0;
  logic         capture_enable1;
  logic         mask_step;
  logic         mask_load;
  logic         mask_select;
  logic         mask_half;
  logic [63:0]  pattern_seed;
  logic         pattern_seed_valid;
  logic         pattern_mask_disable;
  logic [15:0]  mask_word;
  logic [15:0]  expected_word;

  logic         lane_valid;
  logic         lane_start;
  logic [15:0]  pattern_site_enable;
  logic         result_valid;
  logic [9:0]   result_shift;
  logic [31:0]  result_pattern;
  logic         running;
  logic [31:0]  pattern_count;

  logic [15:0]       lane_fail;
  logic [15:0]       lane_arriving;
  logic [15:0]       lane_nonempty;
  logic [15:0]       lane_multiple;
  logic [15:0][57:0] lane_head;
  logic [15:0][15:0] lane_drop_count;
  logic [15:0]       grant;

  logic         log_write_enable0;
  logic         log_write_enable1;
  logic [8:0]   log_write_addr;
  logic [63:0]  log_write_data;
  logic [10:0]  log_write_pointer;
  logic         log_empty;
  logic         log_read_enable0;
  logic         log_read_enable1;
  logic [8:0]   log_read_addr;
  logic [31:0]  log_read_data0_low;
  logic [31:0]  log_read_data0_high;
  logic [31:0]  log_read_data1_low;
  logic [31:0]  log_read_data1_high;
  logic [10:0]  taken_pointer;
  logic [10:0]  log_level;

  // Configuration ring
  rcu_ring u_ring (
    .clk_ring              (clk_ring),
    .rst_ring_n            (rst_ring_n),
    .ring_in               (ring_in),
    .ring_shift            (ring_shift),
    .ring_capture          (ring_capture),
    .ring_update           (ring_update),
    .ring_out              (ring_out),
    .clk_core              (clk_core),
    .rst_core_sync_n       (rst_core_sync_n),
    .test_mode             (test_mode),
    .scan_en               (scan_en),
    .cfg_loaded            (cfg_loaded),
    .cfg_run               (cfg_run),
    .cfg_mask_disable      (cfg_mask_disable),
    .cfg_delay             (cfg_delay),
    .cfg_site_enable       (cfg_site_enable),
    .cfg_bist_start        (cfg_bist_start),
    .st_running            (running),
    .st_idle               (core_idle),
    .st_bist_busy          (mbist_busy),
    .st_bist_done          (mbist_done),
    .st_bist_pass          (mbist_pass),
    .st_bist_refused       (bist_refused),
    .st_bist_fail          (mbist_fail),
    .st_invalid_seed_count (invalid_seed_count),
    .st_frame_error_count  (frame_error_count),
    .st_pattern_count      (pattern_count),
    .st_log_level          (log_level),
    .st_drop_count         (lane_drop_count)
  );

  // Idle test for memory BIST and status
  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      core_idle <= 1'b0;
    end else begin
      core_idle <= ingress_empty
                   && queue_count == 3'd0
                   && !running
                   && write_pointer == release_pointer
                   && lane_nonempty == '0
                   && log_empty;
    end
  end

  // Memory BIST start control
  // Ingress stops for 32 cycles so that accepted beats are written and
  // compares in flight reach their queues before the idle test.
  localparam logic [1:0] BIST_IDLE  = 2'd0;
  localparam logic [1:0] BIST_WAIT  = 2'd1;
  localparam logic [1:0] BIST_RUN   = 2'd2;
  localparam logic [1:0] BIST_CLEAR = 2'd3;

  logic [1:0] bist_state;
  logic [4:0] bist_wait;
  logic       bist_seen_busy;

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      bist_state     <= BIST_IDLE;
      bist_wait      <= '0;
      bist_seen_busy <= 1'b0;
      bist_refused   <= 1'b0;
      mbist_start    <= 1'b0;
      traffic_clear  <= 1'b0;
    end else begin
      mbist_start <= 1'b0;
      case (bist_state)
        BIST_IDLE: begin
          if (cfg_bist_start) begin
            bist_state <= BIST_WAIT;
            bist_wait  <= '0;
          end
        end
        BIST_WAIT: begin
          bist_wait <= bist_wait + 5'd1;
          if (bist_wait == 5'd31) begin
            if (core_idle) begin
              bist_state     <= BIST_RUN;
              bist_seen_busy <= 1'b0;
              bist_refused   <= 1'b0;
              mbist_start    <= 1'b1;
            end else begin
              bist_state   <= BIST_IDLE;
              bist_refused <= 1'b1;
            end
          end
        end
        BIST_RUN: begin
          if (mbist_busy) begin
            bist_seen_busy <= 1'b1;
          end
          if (bist_seen_busy && !mbist_busy) begin
            bist_state    <= BIST_CLEAR;
            traffic_clear <= 1'b1;
          end
        end
        default: begin
          bist_state    <= BIST_IDLE;
          traffic_clear <= 1'b0;
        end
      endcase
    end
  end

  assign ingress_hold = bist_state != BIST_IDLE;

  // Macro BIST group inputs
  logic              buf_a_men;
  logic              buf_a_wen;
  logic              buf_a_ren;
  logic [8:0]        buf_a_addr;
  logic [31:0]       buf_a_din;
  logic [31:0]       buf_a_bm;
  logic              buf_b_men;
  logic              buf_b_wen;
  logic              buf_b_ren;
  logic [8:0]        buf_b_addr;
  logic [31:0]       buf_b_din;
  logic [31:0]       buf_b_bm;
  logic              seed_a_men;
  logic              seed_a_wen;
  logic              seed_a_ren;
  logic [7:0]        seed_a_addr;
  logic [31:0]       seed_a_din;
  logic [31:0]       seed_a_bm;
  logic              seed_b_men;
  logic              seed_b_wen;
  logic              seed_b_ren;
  logic [7:0]        seed_b_addr;
  logic [31:0]       seed_b_din;
  logic [31:0]       seed_b_bm;
  logic              log_a_men;
  logic              log_a_wen;
  logic              log_a_ren;
  logic [8:0]        log_a_addr;
  logic [31:0]       log_a_din;
  logic [31:0]       log_a_bm;
  logic              log_b_men;
  logic              log_b_wen;
  logic              log_b_ren;
  logic [8:0]        log_b_addr;
  logic [31:0]       log_b_din;
  logic [31:0]       log_b_bm;
  logic [10:0][31:0] bist_a_dout;
  logic [10:0][31:0] bist_b_dout;
  logic [15:0]       inject_bist_a_dout0;
  logic [15:0]       inject_bist_a_dout1;

  rcu_mbist u_mbist (
    .clk         (clk_core),
    .scan_en     (scan_en),
    .rst_n       (rst_core_sync_n),
    .start       (mbist_start),
    .busy        (mbist_busy),
    .done        (mbist_done),
    .pass        (mbist_pass),
    .fail        (mbist_fail),
    .bist_enable (bist_enable),
    .buf_a_men   (buf_a_men),
    .buf_a_wen   (buf_a_wen),
    .buf_a_ren   (buf_a_ren),
    .buf_a_addr  (buf_a_addr),
    .buf_a_din   (buf_a_din),
    .buf_a_bm    (buf_a_bm),
    .buf_b_men   (buf_b_men),
    .buf_b_wen   (buf_b_wen),
    .buf_b_ren   (buf_b_ren),
    .buf_b_addr  (buf_b_addr),
    .buf_b_din   (buf_b_din),
    .buf_b_bm    (buf_b_bm),
    .seed_a_men  (seed_a_men),
    .seed_a_wen  (seed_a_wen),
    .seed_a_ren  (seed_a_ren),
    .seed_a_addr (seed_a_addr),
    .seed_a_din  (seed_a_din),
    .seed_a_bm   (seed_a_bm),
    .seed_b_men  (seed_b_men),
    .seed_b_wen  (seed_b_wen),
    .seed_b_ren  (seed_b_ren),
    .seed_b_addr (seed_b_addr),
    .seed_b_din  (seed_b_din),
    .seed_b_bm   (seed_b_bm),
    .log_a_men   (log_a_men),
    .log_a_wen   (log_a_wen),
    .log_a_ren   (log_a_ren),
    .log_a_addr  (log_a_addr),
    .log_a_din   (log_a_din),
    .log_a_bm    (log_a_bm),
    .log_b_men   (log_b_men),
    .log_b_wen   (log_b_wen),
    .log_b_ren   (log_b_ren),
    .log_b_addr  (log_b_addr),
    .log_b_din   (log_b_din),
    .log_b_bm    (log_b_bm),
    .a_dout      (bist_a_dout),
    .b_dout      (bist_b_dout)
  );

  // Pattern ingress
  rcu_ingress u_ingress (
    .clk                  (clk_core),
    .rst_n                (rst_core_sync_n),
    .clear                (traffic_clear),
    .scan_en              (scan_en),
    .hold                 (ingress_hold),
    .ing_valid            (ing_valid),
    .ing_ready            (ing_ready),
    .ing_data             (ing_data),
    .buffer_write_enable0 (buffer_write_enable0),
    .buffer_write_enable1 (buffer_write_enable1),
    .buffer_write_addr    (buffer_write_addr),
    .stim_write_data      (stim_write_data),
    .expected_write_data  (expected_write_data),
    .inject_write_data    (inject_write_data),
    .write_pointer        (write_pointer),
    .release_pointer      (release_pointer),
    .seed_write_enable    (seed_write_enable),
    .seed_write_addr      (seed_write_addr),
    .seed_write_data      (seed_write_data),
    .seed_read_enable     (seed_read_enable),
    .seed_read_addr       (seed_read_addr),
    .seed_read_data       (seed_read_data),
    .queue_count          (queue_count),
    .header_push          (header_push),
    .header_length        (header_length),
    .header_pattern       (header_pattern),
    .header_seed_valid    (header_seed_valid),
    .seed_word            (seed_word),
    .seed_low_load        (seed_low_load),
    .seed_high_load       (seed_high_load),
    .empty                (ingress_empty),
    .invalid_seed_count   (invalid_seed_count),
    .frame_error_count    (frame_error_count)
  );

  // Shift sequencer
  rcu_sequencer u_sequencer (
    .clk                  (clk_core),
    .rst_n                (rst_core_sync_n),
    .clear                (traffic_clear),
    .scan_en              (scan_en),
    .cfg_run              (cfg_run),
    .cfg_loaded           (cfg_loaded),
    .cfg_mask_disable     (cfg_mask_disable),
    .cfg_delay            (cfg_delay),
    .cfg_site_enable      (cfg_site_enable),
    .header_push          (header_push),
    .header_length        (header_length),
    .header_pattern       (header_pattern),
    .header_seed_valid    (header_seed_valid),
    .seed_word            (seed_word),
    .seed_low_load        (seed_low_load),
    .seed_high_load       (seed_high_load),
    .queue_count          (queue_count),
    .write_pointer        (write_pointer),
    .release_pointer      (release_pointer),
    .stim_read_enable0    (stim_read_enable0),
    .stim_read_enable1    (stim_read_enable1),
    .stim_read_addr       (stim_read_addr),
    .stim_read_half       (stim_read_half),
    .compare_read_enable0 (compare_read_enable0),
    .compare_read_enable1 (compare_read_enable1),
    .compare_read_addr    (compare_read_addr),
    .capture_enable0      (capture_enable0),
    .capture_enable1      (capture_enable1),
    .mask_step            (mask_step),
    .mask_load            (mask_load),
    .mask_select          (mask_select),
    .mask_half            (mask_half),
    .pattern_seed         (pattern_seed),
    .pattern_seed_valid   (pattern_seed_valid),
    .pattern_mask_disable (pattern_mask_disable),
    .lane_valid           (lane_valid),
    .lane_start           (lane_start),
    .pattern_site_enable  (pattern_site_enable),
    .result_valid         (result_valid),
    .result_shift         (result_shift),
    .result_pattern       (result_pattern),
    .running              (running),
    .pattern_count        (pattern_count)
  );

  // Stimulus output
  // The read enable and half travel beside the macro access; each macro
  // output goes straight into its own capture register.
  logic        stim_access0;
  logic        stim_access1;
  logic        stim_access_half;
  logic        stim_captured;
  logic        stim_captured_select;
  logic        stim_captured_half;
  logic        stim_capture_clk0;
  logic        stim_capture_clk1;
  logic [31:0] stim_capture0;
  logic [31:0] stim_capture1;
  logic [31:0] stim_word;

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      stim_access0         <= 1'b0;
      stim_access1         <= 1'b0;
      stim_access_half     <= 1'b0;
      stim_captured        <= 1'b0;
      stim_captured_select <= 1'b0;
      stim_captured_half   <= 1'b0;
    end else begin
      stim_access0         <= stim_read_enable0;
      stim_access1         <= stim_read_enable1;
      stim_access_half     <= stim_read_half;
      stim_captured        <= stim_access0 || stim_access1;
      stim_captured_select <= stim_access1;
      stim_captured_half   <= stim_access_half;
    end
  end

  rcu_clock_gate u_stim_capture_gate0 (
    .clk         (clk_core),
    .enable      (stim_access0),
    .test_enable (scan_en),
    .gated_clk   (stim_capture_clk0)
  );

  rcu_clock_gate u_stim_capture_gate1 (
    .clk         (clk_core),
    .enable      (stim_access1),
    .test_enable (scan_en),
    .gated_clk   (stim_capture_clk1)
  );

  always_ff @(posedge stim_capture_clk0) begin
    stim_capture0 <= stim_read_data0;
  end

  always_ff @(posedge stim_capture_clk1) begin
    stim_capture1 <= stim_read_data1;
  end

  assign stim_word = stim_captured_select ? stim_capture1 : stim_capture0;

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      stim_valid <= 1'b0;
      stim_data  <= '0;
    end else if (!stim_captured) begin
      stim_valid <= 1'b0;
      stim_data  <= '0;
    end else begin
      stim_valid <= 1'b1;
      stim_data  <= stim_captured_half ? stim_word[31:16] : stim_word[15:0];
    end
  end

  // Mask generator
  rcu_mask_gen u_mask_gen (
    .clk             (clk_core),
    .rst_n           (rst_core_sync_n),
    .scan_en         (scan_en),
    .inject_data0    (inject_read_data0),
    .inject_data1    (inject_read_data1),
    .expected_data0  (expected_read_data0),
    .expected_data1  (expected_read_data1),
    .capture_enable0 (capture_enable0),
    .capture_enable1 (capture_enable1),
    .step            (mask_step),
    .load            (mask_load),
    .select          (mask_select),
    .half            (mask_half),
    .seed            (pattern_seed),
    .seed_valid      (pattern_seed_valid),
    .mask_disable    (pattern_mask_disable),
    .mask            (mask_word),
    .expected        (expected_word)
  );

  // Responses as received (R1)
  logic [255:0] response_stage;

  always_ff @(posedge clk_core) begin
    response_stage <= resp_data;
  end

  // Site lanes
  for (genvar s = 0; s < 16; s++) begin : lane
    logic [15:0] response;

    // Gather channel c of this site from bit 16c + s
    for (genvar c = 0; c < 16; c++) begin : channel
      assign response[c] = response_stage[16 * c + s];
    end

    rcu_lane #(
      .QUEUE_DEPTH (FAIL_QUEUE_DEPTH)
    ) u_lane (
      .clk            (clk_core),
      .rst_n          (rst_core_sync_n),
      .clear          (traffic_clear),
      .scan_en        (scan_en),
      .response       (response),
      .expected       (expected_word),
      .mask           (mask_word),
      .valid          (lane_valid),
      .start          (lane_start),
      .site_enable    (pattern_site_enable[s]),
      .shift_index    (result_shift),
      .pattern_number (result_pattern),
      .pop            (grant[s]),
      .fail           (lane_fail[s]),
      .arriving       (lane_arriving[s]),
      .nonempty       (lane_nonempty[s]),
      .multiple       (lane_multiple[s]),
      .head           (lane_head[s]),
      .drop_count     (lane_drop_count[s])
    );
  end

  // Fail flags (R4)
  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      flag_valid <= 1'b0;
      flag_fail  <= '0;
    end else begin
      flag_valid <= result_valid;
      flag_fail  <= lane_fail;
    end
  end

  // Fail-log arbiter
  rcu_fail_arbiter u_arbiter (
    .clk               (clk_core),
    .rst_n             (rst_core_sync_n),
    .clear             (traffic_clear),
    .scan_en           (scan_en),
    .arriving          (lane_arriving),
    .nonempty          (lane_nonempty),
    .multiple          (lane_multiple),
    .heads             (lane_head),
    .grant             (grant),
    .taken_pointer     (taken_pointer),
    .log_write_enable0 (log_write_enable0),
    .log_write_enable1 (log_write_enable1),
    .log_write_addr    (log_write_addr),
    .log_write_data    (log_write_data),
    .write_pointer     (log_write_pointer),
    .empty             (log_empty)
  );

  // Fail-log egress
  rcu_egress u_egress (
    .clk            (clk_core),
    .rst_n          (rst_core_sync_n),
    .clear          (traffic_clear),
    .scan_en        (scan_en),
    .write_pointer  (log_write_pointer),
    .read_enable0   (log_read_enable0),
    .read_enable1   (log_read_enable1),
    .read_addr      (log_read_addr),
    .log_data0_low  (log_read_data0_low),
    .log_data0_high (log_read_data0_high),
    .log_data1_low  (log_read_data1_low),
    .log_data1_high (log_read_data1_high),
    .egr_valid      (egr_valid),
    .egr_ready      (egr_ready),
    .egr_data       (egr_data),
    .taken_pointer  (taken_pointer),
    .log_level      (log_level)
  );

  // Pattern buffer macros
  rcu_sram_2p_512x32 u_stim0 (
    .clk          (clk_core),
    .write_enable (buffer_write_enable0),
    .write_addr   (buffer_write_addr),
    .write_data   (stim_write_data),
    .read_enable  (stim_read_enable0),
    .read_addr    (stim_read_addr),
    .read_data    (stim_read_data0),
    .bist_enable  (bist_enable),
    .bist_a_men   (buf_a_men),
    .bist_a_wen   (buf_a_wen),
    .bist_a_ren   (buf_a_ren),
    .bist_a_addr  (buf_a_addr),
    .bist_a_din   (buf_a_din),
    .bist_a_bm    (buf_a_bm),
    .bist_a_dout  (bist_a_dout[0]),
    .bist_b_men   (buf_b_men),
    .bist_b_wen   (buf_b_wen),
    .bist_b_ren   (buf_b_ren),
    .bist_b_addr  (buf_b_addr),
    .bist_b_din   (buf_b_din),
    .bist_b_bm    (buf_b_bm)
  );

  rcu_sram_2p_512x32 u_stim1 (
    .clk          (clk_core),
    .write_enable (buffer_write_enable1),
    .write_addr   (buffer_write_addr),
    .write_data   (stim_write_data),
    .read_enable  (stim_read_enable1),
    .read_addr    (stim_read_addr),
    .read_data    (stim_read_data1),
    .bist_enable  (bist_enable),
    .bist_a_men   (buf_a_men),
    .bist_a_wen   (buf_a_wen),
    .bist_a_ren   (buf_a_ren),
    .bist_a_addr  (buf_a_addr),
    .bist_a_din   (buf_a_din),
    .bist_a_bm    (buf_a_bm),
    .bist_a_dout  (bist_a_dout[1]),
    .bist_b_men   (buf_b_men),
    .bist_b_wen   (buf_b_wen),
    .bist_b_ren   (buf_b_ren),
    .bist_b_addr  (buf_b_addr),
    .bist_b_din   (buf_b_din),
    .bist_b_bm    (buf_b_bm)
  );

  rcu_sram_2p_512x32 u_exp0 (
    .clk          (clk_core),
    .write_enable (buffer_write_enable0),
    .write_addr   (buffer_write_addr),
    .write_data   (expected_write_data),
    .read_enable  (compare_read_enable0),
    .read_addr    (compare_read_addr),
    .read_data    (expected_read_data0),
    .bist_enable  (bist_enable),
    .bist_a_men   (buf_a_men),
    .bist_a_wen   (buf_a_wen),
    .bist_a_ren   (buf_a_ren),
    .bist_a_addr  (buf_a_addr),
    .bist_a_din   (buf_a_din),
    .bist_a_bm    (buf_a_bm),
    .bist_a_dout  (bist_a_dout[2]),
    .bist_b_men   (buf_b_men),
    .bist_b_wen   (buf_b_wen),
    .bist_b_ren   (buf_b_ren),
    .bist_b_addr  (buf_b_addr),
    .bist_b_din   (buf_b_din),
    .bist_b_bm    (buf_b_bm)
  );

  rcu_sram_2p_512x32 u_exp1 (
    .clk          (clk_core),
    .write_enable (buffer_write_enable1),
    .write_addr   (buffer_write_addr),
    .write_data   (expected_write_data),
    .read_enable  (compare_read_enable1),
    .read_addr    (compare_read_addr),
    .read_data    (expected_read_data1),
    .bist_enable  (bist_enable),
    .bist_a_men   (buf_a_men),
    .bist_a_wen   (buf_a_wen),
    .bist_a_ren   (buf_a_ren),
    .bist_a_addr  (buf_a_addr),
    .bist_a_din   (buf_a_din),
    .bist_a_bm    (buf_a_bm),
    .bist_a_dout  (bist_a_dout[3]),
    .bist_b_men   (buf_b_men),
    .bist_b_wen   (buf_b_wen),
    .bist_b_ren   (buf_b_ren),
    .bist_b_addr  (buf_b_addr),
    .bist_b_din   (buf_b_din),
    .bist_b_bm    (buf_b_bm)
  );

  rcu_sram_2p_512x16 u_inj0 (
    .clk          (clk_core),
    .write_enable (buffer_write_enable0),
    .write_addr   (buffer_write_addr),
    .write_data   (inject_write_data),
    .read_enable  (compare_read_enable0),
    .read_addr    (compare_read_addr),
    .read_data    (inject_read_data0),
    .bist_enable  (bist_enable),
    .bist_a_men   (buf_a_men),
    .bist_a_wen   (buf_a_wen),
    .bist_a_ren   (buf_a_ren),
    .bist_a_addr  (buf_a_addr),
    .bist_a_din   (buf_a_din[15:0]),
    .bist_a_bm    (buf_a_bm[15:0]),
    .bist_a_dout  (inject_bist_a_dout0),
    .bist_b_men   (buf_b_men),
    .bist_b_wen   (buf_b_wen),
    .bist_b_ren   (buf_b_ren),
    .bist_b_addr  (buf_b_addr),
    .bist_b_din   (buf_b_din[15:0]),
    .bist_b_bm    (buf_b_bm[15:0])
  );

  rcu_sram_2p_512x16 u_inj1 (
    .clk          (clk_core),
    .write_enable (buffer_write_enable1),
    .write_addr   (buffer_write_addr),
    .write_data   (inject_write_data),
    .read_enable  (compare_read_enable1),
    .read_addr    (compare_read_addr),
    .read_data    (inject_read_data1),
    .bist_enable  (bist_enable),
    .bist_a_men   (buf_a_men),
    .bist_a_wen   (buf_a_wen),
    .bist_a_ren   (buf_a_ren),
    .bist_a_addr  (buf_a_addr),
    .bist_a_din   (buf_a_din[15:0]),
    .bist_a_bm    (buf_a_bm[15:0]),
    .bist_a_dout  (inject_bist_a_dout1),
    .bist_b_men   (buf_b_men),
    .bist_b_wen   (buf_b_wen),
    .bist_b_ren   (buf_b_ren),
    .bist_b_addr  (buf_b_addr),
    .bist_b_din   (buf_b_din[15:0]),
    .bist_b_bm    (buf_b_bm[15:0])
  );

  // Seed macro
  rcu_sram_2p_256x32 u_seed (
    .clk          (clk_core),
    .write_enable (seed_write_enable),
    .write_addr   (seed_write_addr),
    .write_data   (seed_write_data),
    .read_enable  (seed_read_enable),
    .read_addr    (seed_read_addr),
    .read_data    (seed_read_data),
    .bist_enable  (bist_enable),
    .bist_a_men   (seed_a_men),
    .bist_a_wen   (seed_a_wen),
    .bist_a_ren   (seed_a_ren),
    .bist_a_addr  (seed_a_addr),
    .bist_a_din   (seed_a_din),
    .bist_a_bm    (seed_a_bm),
    .bist_a_dout  (bist_a_dout[6]),
    .bist_b_men   (seed_b_men),
    .bist_b_wen   (seed_b_wen),
    .bist_b_ren   (seed_b_ren),
    .bist_b_addr  (seed_b_addr),
    .bist_b_din   (seed_b_din),
    .bist_b_bm    (seed_b_bm)
  );

  // Fail-log macros
  rcu_sram_2p_512x32 u_log0l (
    .clk          (clk_core),
    .write_enable (log_write_enable0),
    .write_addr   (log_write_addr),
    .write_data   (log_write_data[31:0]),
    .read_enable  (log_read_enable0),
    .read_addr    (log_read_addr),
    .read_data    (log_read_data0_low),
    .bist_enable  (bist_enable),
    .bist_a_men   (log_a_men),
    .bist_a_wen   (log_a_wen),
    .bist_a_ren   (log_a_ren),
    .bist_a_addr  (log_a_addr),
    .bist_a_din   (log_a_din),
    .bist_a_bm    (log_a_bm),
    .bist_a_dout  (bist_a_dout[7]),
    .bist_b_men   (log_b_men),
    .bist_b_wen   (log_b_wen),
    .bist_b_ren   (log_b_ren),
    .bist_b_addr  (log_b_addr),
    .bist_b_din   (log_b_din),
    .bist_b_bm    (log_b_bm)
  );

  rcu_sram_2p_512x32 u_log0h (
    .clk          (clk_core),
    .write_enable (log_write_enable0),
    .write_addr   (log_write_addr),
    .write_data   (log_write_data[63:32]),
    .read_enable  (log_read_enable0),
    .read_addr    (log_read_addr),
    .read_data    (log_read_data0_high),
    .bist_enable  (bist_enable),
    .bist_a_men   (log_a_men),
    .bist_a_wen   (log_a_wen),
    .bist_a_ren   (log_a_ren),
    .bist_a_addr  (log_a_addr),
    .bist_a_din   (log_a_din),
    .bist_a_bm    (log_a_bm),
    .bist_a_dout  (bist_a_dout[8]),
    .bist_b_men   (log_b_men),
    .bist_b_wen   (log_b_wen),
    .bist_b_ren   (log_b_ren),
    .bist_b_addr  (log_b_addr),
    .bist_b_din   (log_b_din),
    .bist_b_bm    (log_b_bm)
  );

  rcu_sram_2p_512x32 u_log1l (
    .clk          (clk_core),
    .write_enable (log_write_enable1),
    .write_addr   (log_write_addr),
    .write_data   (log_write_data[31:0]),
    .read_enable  (log_read_enable1),
    .read_addr    (log_read_addr),
    .read_data    (log_read_data1_low),
    .bist_enable  (bist_enable),
    .bist_a_men   (log_a_men),
    .bist_a_wen   (log_a_wen),
    .bist_a_ren   (log_a_ren),
    .bist_a_addr  (log_a_addr),
    .bist_a_din   (log_a_din),
    .bist_a_bm    (log_a_bm),
    .bist_a_dout  (bist_a_dout[9]),
    .bist_b_men   (log_b_men),
    .bist_b_wen   (log_b_wen),
    .bist_b_ren   (log_b_ren),
    .bist_b_addr  (log_b_addr),
    .bist_b_din   (log_b_din),
    .bist_b_bm    (log_b_bm)
  );

  rcu_sram_2p_512x32 u_log1h (
    .clk          (clk_core),
    .write_enable (log_write_enable1),
    .write_addr   (log_write_addr),
    .write_data   (log_write_data[63:32]),
    .read_enable  (log_read_enable1),
    .read_addr    (log_read_addr),
    .read_data    (log_read_data1_high),
    .bist_enable  (bist_enable),
    .bist_a_men   (log_a_men),
    .bist_a_wen   (log_a_wen),
    .bist_a_ren   (log_a_ren),
    .bist_a_addr  (log_a_addr),
    .bist_a_din   (log_a_din),
    .bist_a_bm    (log_a_bm),
    .bist_a_dout  (bist_a_dout[10]),
    .bist_b_men   (log_b_men),
    .bist_b_wen   (log_b_wen),
    .bist_b_ren   (log_b_ren),
    .bist_b_addr  (log_b_addr),
    .bist_b_din   (log_b_din),
    .bist_b_bm    (log_b_bm)
  );

  // Read data for the BIST comparators, 16-bit macros in the low half
  assign bist_a_dout[4] = {16'h0000, inject_bist_a_dout0};
  assign bist_a_dout[5] = {16'h0000, inject_bist_a_dout1};

  assign bist_b_dout[0]  = stim_read_data0;
  assign bist_b_dout[1]  = stim_read_data1;
  assign bist_b_dout[2]  = expected_read_data0;
  assign bist_b_dout[3]  = expected_read_data1;
  assign bist_b_dout[4]  = {16'h0000, inject_read_data0};
  assign bist_b_dout[5]  = {16'h0000, inject_read_data1};
  assign bist_b_dout[6]  = seed_read_data;
  assign bist_b_dout[7]  = log_read_data0_low;
  assign bist_b_dout[8]  = log_read_data0_high;
  assign bist_b_dout[9]  = log_read_data1_low;
  assign bist_b_dout[10] = log_read_data1_high;

endmodule
