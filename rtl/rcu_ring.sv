// Configuration ring

module rcu_ring (
  input  logic         clk_ring,
  input  logic         rst_ring_n,
  input  logic         ring_in,
  input  logic         ring_shift,
  input  logic         ring_capture,
  input  logic         ring_update,
  output logic         ring_out,
  input  logic         clk_core,
  input  logic         rst_core_sync_n,
  input  logic         test_mode,
  input  logic         scan_en,
  output logic         cfg_loaded,
  output logic         cfg_run,
  output logic         cfg_mask_disable,
  output logic [3:0]   cfg_delay,
  output logic [15:0]  cfg_site_enable,
  output logic         cfg_bist_start,
  input  logic         st_running,
  input  logic         st_idle,
  input  logic         st_bist_busy,
  input  logic         st_bist_done,
  input  logic         st_bist_pass,
  input  logic         st_bist_refused,
  input  logic [10:0]  st_bist_fail,
  input  logic [15:0]  st_invalid_seed_count,
  input  logic [15:0]  st_frame_error_count,
  input  logic [31:0]  st_pattern_count,
  input  logic [10:0]  st_log_level,
  input  logic [255:0] st_drop_count
);

  localparam logic [15:0] SITE_ENABLE_RESET = 16'hffff;

  // Status word layout, low to high
  localparam int STATUS_WIDTH       = 349;
  localparam int FLAGS_BASE         = 0;
  localparam int BIST_FAIL_BASE     = 7;
  localparam int INVALID_SEED_BASE  = 18;
  localparam int FRAME_ERROR_BASE   = 34;
  localparam int PATTERN_COUNT_BASE = 50;
  localparam int LOG_LEVEL_BASE     = 82;
  localparam int DROP_COUNT_BASE    = 93;

  localparam logic [6:0] ADDRESS_CONTROL       = 7'h00;
  localparam logic [6:0] ADDRESS_SITE_ENABLE   = 7'h01;
  localparam logic [6:0] ADDRESS_STATUS        = 7'h10;
  localparam logic [6:0] ADDRESS_BIST_FAIL     = 7'h11;
  localparam logic [6:0] ADDRESS_INVALID_SEED  = 7'h12;
  localparam logic [6:0] ADDRESS_FRAME_ERROR   = 7'h13;
  localparam logic [6:0] ADDRESS_PATTERN_COUNT = 7'h14;
  localparam logic [6:0] ADDRESS_LOG_LEVEL     = 7'h15;
  localparam logic [2:0] ADDRESS_DROP_COUNT    = 3'b010;

  // Synchronize ring reset
  logic ring_reset_n;

  rcu_reset_sync u_ring_reset_sync (
    .clk       (clk_ring),
    .rst_in_n  (rst_ring_n),
    .test_mode (test_mode),
    .rst_out_n (ring_reset_n)
  );

  // Open the gates of reset banks while the reset is asserted.
  // A bank then reaches its reset value at a clock edge even where the reset
  // never falls in simulation, as when it starts low at time zero.
  logic ring_in_reset;

  assign ring_in_reset = !ring_reset_n;

  // Chain fields
  logic [31:0] chain_data;
  logic [6:0]  chain_address;
  logic        chain_write;

  assign ring_out = chain_data[0];

  // Decode writes
  logic write_control;
  logic write_site_enable;

  assign write_control     = ring_update && chain_write && chain_address == ADDRESS_CONTROL;
  assign write_site_enable = ring_update && chain_write && chain_address == ADDRESS_SITE_ENABLE;

  // Ring registers
  logic       control_run;
  logic       control_mask_disable;
  logic [3:0] control_delay;
  logic       control_clk;

  rcu_clock_gate u_control_gate (
    .clk         (clk_ring),
    .enable      (write_control || ring_in_reset),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      control_run          <= 1'b0;
      control_mask_disable <= 1'b0;
      control_delay        <= 4'd0;
    end else begin
      control_run          <= chain_data[0];
      control_mask_disable <= chain_data[1];
      control_delay        <= chain_data[11:8];
    end
  end

  logic [15:0] site_enable;
  logic        site_enable_clk;

  rcu_clock_gate u_site_enable_gate (
    .clk         (clk_ring),
    .enable      (write_site_enable || ring_in_reset),
    .test_enable (scan_en),
    .gated_clk   (site_enable_clk)
  );

  always_ff @(posedge site_enable_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      site_enable <= SITE_ENABLE_RESET;
    end else begin
      site_enable <= chain_data[15:0];
    end
  end

  // Select the captured register
  logic [STATUS_WIDTH-1:0] status_mirror;
  logic [255:0]            mirror_drop_count;
  logic [15:0]             drop_word;
  logic                    drop_address;
  logic [31:0]             read_data;

  assign mirror_drop_count = status_mirror[DROP_COUNT_BASE +: 256];
  assign drop_word         = mirror_drop_count[16 * chain_address[3:0] +: 16];
  assign drop_address      = chain_address[6:4] == ADDRESS_DROP_COUNT;

  logic [31:0] control_word;
  logic [31:0] site_enable_word;
  logic [31:0] status_word;
  logic [31:0] bist_fail_word;
  logic [31:0] invalid_seed_word;
  logic [31:0] frame_error_word;
  logic [31:0] pattern_count_word;
  logic [31:0] log_level_word;

  assign control_word       = {20'd0, control_delay, 6'd0, control_mask_disable, control_run};
  assign site_enable_word   = {16'd0, site_enable};
  assign status_word        = {25'd0, status_mirror[FLAGS_BASE +: 7]};
  assign bist_fail_word     = {21'd0, status_mirror[BIST_FAIL_BASE +: 11]};
  assign invalid_seed_word  = {16'd0, status_mirror[INVALID_SEED_BASE +: 16]};
  assign frame_error_word   = {16'd0, status_mirror[FRAME_ERROR_BASE +: 16]};
  assign pattern_count_word = status_mirror[PATTERN_COUNT_BASE +: 32];
  assign log_level_word     = {21'd0, status_mirror[LOG_LEVEL_BASE +: 11]};

  always_comb begin
    case (chain_address)
      ADDRESS_CONTROL:       read_data = control_word;
      ADDRESS_SITE_ENABLE:   read_data = site_enable_word;
      ADDRESS_STATUS:        read_data = status_word;
      ADDRESS_BIST_FAIL:     read_data = bist_fail_word;
      ADDRESS_INVALID_SEED:  read_data = invalid_seed_word;
      ADDRESS_FRAME_ERROR:   read_data = frame_error_word;
      ADDRESS_PATTERN_COUNT: read_data = pattern_count_word;
      ADDRESS_LOG_LEVEL:     read_data = log_level_word;
      default:               read_data = drop_address ? {16'd0, drop_word} : 32'd0;
    endcase
  end

  // Capture or shift the data field
  logic chain_data_enable;
  logic chain_data_clk;

  assign chain_data_enable = (!ring_update && (ring_capture || ring_shift)) || ring_in_reset;

  rcu_clock_gate u_chain_data_gate (
    .clk         (clk_ring),
    .enable      (chain_data_enable),
    .test_enable (scan_en),
    .gated_clk   (chain_data_clk)
  );

  always_ff @(posedge chain_data_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      chain_data <= '0;
    end else if (ring_capture) begin
      chain_data <= read_data;
    end else begin
      chain_data <= {chain_address[0], chain_data[31:1]};
    end
  end

  // Shift the address and write fields
  logic chain_header_enable;
  logic chain_header_clk;

  assign chain_header_enable = (!ring_update && !ring_capture && ring_shift) || ring_in_reset;

  rcu_clock_gate u_chain_header_gate (
    .clk         (clk_ring),
    .enable      (chain_header_enable),
    .test_enable (scan_en),
    .gated_clk   (chain_header_clk)
  );

  always_ff @(posedge chain_header_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      chain_address <= '0;
      chain_write   <= 1'b0;
    end else begin
      chain_address <= {chain_write, chain_address[6:1]};
      chain_write   <= ring_in;
    end
  end

  // Synchronize core handshake signals
  logic config_ack;
  logic config_ack_synced;
  logic config_loaded_synced;
  logic status_req;
  logic status_req_synced;

  rcu_sync u_config_ack_sync (
    .clk      (clk_ring),
    .rst_n    (ring_reset_n),
    .data_in  (config_ack),
    .data_out (config_ack_synced)
  );

  rcu_sync u_config_loaded_sync (
    .clk      (clk_ring),
    .rst_n    (ring_reset_n),
    .data_in  (cfg_loaded),
    .data_out (config_loaded_synced)
  );

  rcu_sync u_status_req_sync (
    .clk      (clk_ring),
    .rst_n    (ring_reset_n),
    .data_in  (status_req),
    .data_out (status_req_synced)
  );

  // Hold off the first launch after a ring reset.
  // The acknowledge synchronizer restarts from 0, so it must sample the core's
  // settled acknowledge before the holding register may change again.
  logic [1:0] ring_settle;

  always_ff @(posedge clk_ring or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      ring_settle <= '0;
    end else begin
      ring_settle <= {ring_settle[0], 1'b1};
    end
  end

  // Launch a configuration transfer.
  // The request is a four-phase level, so that only a rising request makes the
  // core copy, and a reset that drops the request never causes a second copy.
  logic config_dirty;
  logic bist_request;
  logic config_req;
  logic config_launch;

  assign config_launch = ring_settle[1] && !config_req && !config_ack_synced
                         && (config_dirty || !config_loaded_synced);

  always_ff @(posedge clk_ring or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      config_dirty <= 1'b1;
      bist_request <= 1'b0;
      config_req   <= 1'b0;
    end else begin
      if (write_control || write_site_enable) begin
        config_dirty <= 1'b1;
      end else if (config_launch) begin
        config_dirty <= 1'b0;
      end

      if (write_control && chain_data[16]) begin
        bist_request <= 1'b1;
      end else if (config_launch) begin
        bist_request <= 1'b0;
      end

      if (config_launch) begin
        config_req <= 1'b1;
      end else if (config_ack_synced) begin
        config_req <= 1'b0;
      end
    end
  end

  // Load the configuration holding register
  logic [22:0] config_hold;
  logic        config_hold_clk;

  rcu_clock_gate u_config_hold_gate (
    .clk         (clk_ring),
    .enable      (config_launch),
    .test_enable (scan_en),
    .gated_clk   (config_hold_clk)
  );

  always_ff @(posedge config_hold_clk) begin
    config_hold <= {bist_request, site_enable, control_delay, control_mask_disable, control_run};
  end

  // Copy status into the mirror
  logic [STATUS_WIDTH-1:0] status_hold;
  logic                    status_ack;
  logic                    status_copy;
  logic                    status_mirror_clk;

  assign status_copy = status_req_synced != status_ack;

  rcu_clock_gate u_status_mirror_gate (
    .clk         (clk_ring),
    .enable      (status_copy || ring_in_reset),
    .test_enable (scan_en),
    .gated_clk   (status_mirror_clk)
  );

  always_ff @(posedge status_mirror_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      status_mirror <= '0;
    end else begin
      status_mirror <= status_hold;
    end
  end

  always_ff @(posedge clk_ring or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      status_ack <= 1'b0;
    end else begin
      status_ack <= status_req_synced;
    end
  end

  // Open the core gates of reset banks during a core reset, as on the ring side
  logic core_in_reset;

  assign core_in_reset = !rst_core_sync_n;

  // Synchronize ring handshake signals
  // The core's half of the configuration handshake has no reset. A core reset
  // must neither copy a transfer a second time nor lose one in flight, and
  // both halves settle by themselves while the ring holds its request low.
  logic config_req_synced;
  logic status_ack_synced;

  rcu_sync u_config_req_sync (
    .clk      (clk_core),
    .rst_n    (1'b1),
    .data_in  (config_req),
    .data_out (config_req_synced)
  );

  rcu_sync u_status_ack_sync (
    .clk      (clk_core),
    .rst_n    (rst_core_sync_n),
    .data_in  (status_ack),
    .data_out (status_ack_synced)
  );

  // Copy the configuration
  logic config_bist_start;
  logic config_copy;
  logic config_clk;

  assign config_copy = config_req_synced && !config_ack && !core_in_reset;

  rcu_clock_gate u_config_gate (
    .clk         (clk_core),
    .enable      (config_copy || core_in_reset),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      config_bist_start <= 1'b0;
      cfg_site_enable   <= SITE_ENABLE_RESET;
      cfg_delay         <= 4'd0;
      cfg_mask_disable  <= 1'b0;
      cfg_run           <= 1'b0;
    end else begin
      {config_bist_start, cfg_site_enable, cfg_delay, cfg_mask_disable, cfg_run} <= config_hold;
    end
  end

  // Acknowledge the copy
  always_ff @(posedge clk_core) begin
    if (config_copy) begin
      config_ack <= 1'b1;
    end else if (!config_req_synced) begin
      config_ack <= 1'b0;
    end
  end

  // Mark the copy and pulse BIST_START
  // Each transfer is copied exactly once, so every copy may start BIST,
  // including the first one after a core reset.
  logic config_update;

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      cfg_loaded     <= 1'b0;
      config_update  <= 1'b0;
      cfg_bist_start <= 1'b0;
    end else begin
      if (config_copy) begin
        cfg_loaded <= 1'b1;
      end

      config_update  <= config_copy;
      cfg_bist_start <= config_update && config_bist_start;
    end
  end

  // Wait after a core reset before the first status load.
  // The reset moves the request toggle, and the ring may still copy the old
  // holding register up to four of its cycles later, so the register must stay
  // unchanged for longer than that (31 core cycles).
  logic [4:0] status_wait;
  logic       status_ready;
  logic       status_wait_clk;

  assign status_ready = &status_wait;

  rcu_clock_gate u_status_wait_gate (
    .clk         (clk_core),
    .enable      (!status_ready || core_in_reset),
    .test_enable (scan_en),
    .gated_clk   (status_wait_clk)
  );

  always_ff @(posedge status_wait_clk or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      status_wait <= '0;
    end else begin
      status_wait <= status_wait + 5'd1;
    end
  end

  // Load the status holding register
  logic [STATUS_WIDTH-1:0] status_now;
  logic                    status_load;
  logic                    status_hold_clk;

  assign status_now = {st_drop_count, st_log_level, st_pattern_count, st_frame_error_count,
                       st_invalid_seed_count, st_bist_fail, cfg_loaded, st_bist_refused,
                       st_bist_pass, st_bist_done, st_bist_busy, st_idle, st_running};

  assign status_load = status_ready && status_req == status_ack_synced;

  rcu_clock_gate u_status_hold_gate (
    .clk         (clk_core),
    .enable      (status_load),
    .test_enable (scan_en),
    .gated_clk   (status_hold_clk)
  );

  always_ff @(posedge status_hold_clk) begin
    status_hold <= status_now;
  end

  always_ff @(posedge clk_core or negedge rst_core_sync_n) begin
    if (!rst_core_sync_n) begin
      status_req <= 1'b0;
    end else if (status_load) begin
      status_req <= !status_req;
    end
  end

endmodule
