// Four-state outputs after reset
`timescale 1ns / 1ps

module four_state_tb;

  localparam real CORE_PERIOD_NS = 8.333;
  localparam real RING_PERIOD_NS = 50.0;
  localparam int  RESET_RING_PERIODS = 12;
  localparam int  IDLE_CYCLES = 400;
  localparam int  TRAFFIC_CYCLES = 400;
  localparam int  REPORT_LIMIT = 10;

  localparam logic [6:0] REG_CONTROL = 7'h00;
  localparam logic [6:0] REG_STATUS  = 7'h10;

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

  // Watch every output in the middle of each core cycle
  logic checking = 1'b0;
  int   checked_cycles = 0;
  int   unknown_cycles = 0;
  int   stim_count = 0;
  int   flag_count = 0;
  int   egress_count = 0;

  function automatic string unknown_outputs();
    string names = "";
    if ($isunknown(ring_out))   names = {names, " ring_out"};
    if ($isunknown(ing_ready))  names = {names, " ing_ready"};
    if ($isunknown(stim_valid)) names = {names, " stim_valid"};
    if ($isunknown(stim_data))  names = {names, " stim_data"};
    if ($isunknown(flag_valid)) names = {names, " flag_valid"};
    if ($isunknown(flag_fail))  names = {names, " flag_fail"};
    if ($isunknown(egr_valid))  names = {names, " egr_valid"};
    if ($isunknown(egr_data))   names = {names, " egr_data"};
    if ($isunknown(scan_out))   names = {names, " scan_out"};
    return names;
  endfunction

  always @(negedge clk_core) begin
    if (checking) begin
      string names;
      checked_cycles++;
      names = unknown_outputs();
      if (names != "") begin
        unknown_cycles++;
        if (unknown_cycles <= REPORT_LIMIT) begin
          $display("four-state: X or Z at %0.1f ns on%s", $realtime, names);
        end
      end
      stim_count += int'(stim_valid === 1'b1);
      flag_count += int'(flag_valid === 1'b1);
      egress_count += int'(egr_valid === 1'b1 && egr_ready);
    end
  end

  // Offer one ingress beat, mid-cycle, until the block takes it
  task automatic send_beat(input logic [127:0] beat);
    logic taken;
    @(negedge clk_core);
    ing_valid = 1'b1;
    ing_data = beat;
    do begin
      taken = ing_ready === 1'b1;
      @(negedge clk_core);
    end while (!taken);
    ing_valid = 1'b0;
    ing_data = '0;
  endtask

  // Random responses during traffic
  logic random_responses = 1'b0;

  always @(negedge clk_core) begin
    if (random_responses) begin
      for (int word = 0; word < 8; word++) begin
        resp_data[32 * word +: 32] = $urandom;
      end
    end
  end

  // Watchdog
  initial begin
    #200us;
    $display("four-state: watchdog expired");
    $display("FOUR-STATE FAIL");
    $finish;
  end

  initial begin
    logic [31:0] status;
    logic [79:0] shifts;

    // Assert both resets with the clocks running
    #5;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    $display("four-state: resets asserted at %0.1f ns", $realtime);
    repeat (RESET_RING_PERIODS) @(posedge clk_ring);
    @(negedge clk_ring);
    rst_ring_n = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    checking = 1'b1;
    $display("four-state: resets released at %0.1f ns, checking outputs every core cycle", $realtime);

    // Keep every input idle
    repeat (IDLE_CYCLES) @(negedge clk_core);
    $display("four-state: idle phase done, %0d cycles checked, %0d with unknown outputs",
             checked_cycles, unknown_cycles);

    // Start the sequencer and read STATUS back
    ring_write(REG_CONTROL, 32'h0000_0001);
    repeat (12) @(posedge clk_ring);
    ring_read(REG_STATUS, status);
    $display("four-state: STATUS reads %h", status);

    // Send a seed frame and one pattern of eight shifts
    egr_ready = 1'b1;
    random_responses = 1'b1;
    send_beat({4'h3, 83'd0, 1'b0, 1'b0, 7'd3, 32'h1357_9bdf});
    send_beat({4'h3, 83'd0, 1'b1, 1'b0, 7'd3, 32'h2468_ace0});
    send_beat({4'h1, 60'd0, 32'h0000_1234, 9'd0, 7'd3, 5'd0, 11'd8});
    for (int beat = 0; beat < 4; beat++) begin
      shifts = {$urandom, $urandom, $urandom};
      send_beat({4'h2, 44'd0, shifts});
    end
    $display("four-state: pattern sent at %0.1f ns", $realtime);

    repeat (TRAFFIC_CYCLES) @(negedge clk_core);
    checking = 1'b0;
    $display("four-state: traffic phase done, %0d stimulus shifts, %0d flag cycles, %0d egress entries",
             stim_count, flag_count, egress_count);
    $display("four-state: %0d cycles checked, %0d with unknown outputs", checked_cycles, unknown_cycles);

    if (unknown_cycles != 0) begin
      $display("FOUR-STATE FAIL");
    end else if (stim_count == 0 || flag_count == 0) begin
      $display("four-state: the pattern never reached the stimulus and flag outputs");
      $display("FOUR-STATE FAIL");
    end else begin
      $display("FOUR-STATE PASS");
    end
    $finish;
  end

endmodule
