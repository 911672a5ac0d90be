// Memory BIST on a netlist
`timescale 1ns / 1ps

module bist_netlist_tb;

  localparam real CORE_PERIOD_NS = 8.333;
  localparam real RING_PERIOD_NS = 50.0;
  localparam int  BIST_LIMIT_CYCLES = 40000;
  localparam int  MACROS = 11;

  localparam logic [6:0] REG_CONTROL   = 7'h00;
  localparam logic [6:0] REG_STATUS    = 7'h10;
  localparam logic [6:0] REG_BIST_FAIL = 7'h11;

  localparam int STATUS_IDLE          = 1;
  localparam int STATUS_BIST_BUSY     = 2;
  localparam int STATUS_BIST_DONE     = 3;
  localparam int STATUS_BIST_PASS     = 4;
  localparam int STATUS_BIST_REFUSED  = 5;
  localparam int STATUS_CONFIG_LOADED = 6;

  string macro_names[MACROS] = '{"u_stim0", "u_stim1", "u_exp0", "u_exp1", "u_inj0", "u_inj1", "u_seed",
                                 "u_log0l", "u_log0h", "u_log1l", "u_log1h"};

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

  `include "ring_access.svh"

  // Clocks
  initial begin
    forever #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #3.1;
    forever #(RING_PERIOD_NS / 2.0) clk_ring = ~clk_ring;
  end

  int cycle = 0;
  int ready_low_cycles = 0;

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
    if (ing_ready !== 1'b1) begin
      ready_low_cycles <= ready_low_cycles + 1;
    end
  end

  task automatic finish(input string verdict);
    $display("BIST %s", verdict);
    $finish;
  endtask

  // Watchdog
  initial begin
    #2ms;
    $display("bist: watchdog expired at cycle %0d", cycle);
    finish("FAIL");
  end

  initial begin
    logic [31:0] status;
    logic [31:0] fail_bits;
    int          start_cycle;
    int          ready_low_start;
    int          polls;

    // Reset both domains with the clocks running
    #5;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    repeat (8) @(posedge clk_ring);
    @(negedge clk_ring);
    rst_ring_n = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    $display("bist: resets released at cycle %0d", cycle);

    // Wait for the first configuration copy and an idle core
    polls = 0;
    do begin
      repeat (10) @(posedge clk_ring);
      ring_read(REG_STATUS, status);
      polls++;
    end while (!(status[STATUS_CONFIG_LOADED] && status[STATUS_IDLE]) && polls < 20);
    $display("bist: STATUS reads %h at cycle %0d", status, cycle);
    if (!(status[STATUS_CONFIG_LOADED] && status[STATUS_IDLE])) begin
      $display("bist: the core never reported CONFIG_LOADED and IDLE");
      finish("FAIL");
    end

    // Request memory BIST
    ring_write(REG_CONTROL, 32'h0001_0000);
    start_cycle = cycle;
    ready_low_start = ready_low_cycles;
    $display("bist: BIST_START written at cycle %0d", start_cycle);

    // Poll until done
    do begin
      repeat (20) @(posedge clk_ring);
      ring_read(REG_STATUS, status);
      if (status[STATUS_BIST_BUSY]) begin
        $display("bist: busy at cycle %0d", cycle);
      end
    end while (!status[STATUS_BIST_DONE] && !status[STATUS_BIST_REFUSED]
               && cycle - start_cycle < BIST_LIMIT_CYCLES + 2000);
    $display("bist: STATUS reads %h at cycle %0d, %0d cycles after the start, ing_ready low for %0d",
             status, cycle, cycle - start_cycle, ready_low_cycles - ready_low_start);

    ring_read(REG_BIST_FAIL, fail_bits);
    $display("bist: BIST_FAIL reads %h", fail_bits);

    // Judge
    if (status[STATUS_BIST_REFUSED]) begin
      $display("bist: the start was refused");
      finish("FAIL");
    end
    if (!status[STATUS_BIST_DONE]) begin
      $display("bist: BIST_DONE not set within %0d cycles", BIST_LIMIT_CYCLES + 2000);
      finish("FAIL");
    end
    for (int macro = 0; macro < MACROS; macro++) begin
      $display("bist: macro %0d %s %s", macro, macro_names[macro], fail_bits[macro] ? "FAIL" : "pass");
    end
    if (fail_bits[31:MACROS] != '0) begin
      $display("bist: BIST_FAIL has bits set above macro %0d", MACROS - 1);
    end
    if (status[STATUS_BIST_PASS] && fail_bits == '0) begin
      finish("PASS");
    end else begin
      finish("FAIL");
    end
  end

endmodule
