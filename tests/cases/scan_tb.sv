// Scan shift through every chain
`timescale 1ns / 1ps

module scan_tb;

  localparam real SHIFT_PERIOD_NS = 20.0;
  localparam int  CHAINS = 16;
  localparam int  MARGIN = 64;

  logic         clk_ring = 1'b0;
  logic         rst_ring_n = 1'b1;
  logic         clk_core = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         test_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;
  wire          ring_out;
  wire          ing_ready;
  wire          stim_valid;
  wire  [15:0]  stim_data;
  wire          flag_valid;
  wire  [15:0]  flag_fail;
  wire          egr_valid;
  wire  [63:0]  egr_data;

  lathe_rcu dut (
    .clk_ring     (clk_ring),
    .rst_ring_n   (rst_ring_n),
    .ring_in      (1'b0),
    .ring_shift   (1'b0),
    .ring_capture (1'b0),
    .ring_update  (1'b0),
    .ring_out     (ring_out),
    .ing_valid    (1'b0),
    .ing_ready    (ing_ready),
    .ing_data     (128'd0),
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .stim_valid   (stim_valid),
    .stim_data    (stim_data),
    .resp_data    (256'd0),
    .flag_valid   (flag_valid),
    .flag_fail    (flag_fail),
    .egr_valid    (egr_valid),
    .egr_ready    (1'b0),
    .egr_data     (egr_data),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Both clocks shift together, with the resets held off
  initial begin
    forever begin
      #(SHIFT_PERIOD_NS / 2.0);
      clk_core = ~clk_core;
      clk_ring = ~clk_ring;
    end
  end

  int          cycles = 0;
  int          flops = 0;
  logic [15:0] sent[];
  logic [15:0] seen[];

  // Find the delay and polarity at which scan_out follows one scan_in
  function automatic int chain_delay(input int chain_out, input int chain_in, output logic inverted);
    for (int delay = 0; delay <= cycles - MARGIN; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        logic match;
        match = 1'b1;
        for (int step = delay; step < cycles && match; step++) begin
          match = seen[step][chain_out] == (sent[step - delay][chain_in] ^ polarity[0]);
        end
        if (match) begin
          inverted = polarity[0];
          return delay;
        end
      end
    end
    return -1;
  endfunction

  initial begin
    logic [31:0] state[CHAINS];
    int          errors;
    int          total;

    // Shift past the longest possible chain, which holds every flop
    if (!$value$plusargs("flops=%d", flops) || flops <= 0) begin
      $display("scan: no +flops=N given");
      $display("SCAN FAIL");
      $finish;
    end
    cycles = flops + MARGIN;
    sent = new[cycles];
    seen = new[cycles];
    $display("scan: shifting %0d cycles through %0d chains (%0d flops, margin %0d)", cycles, CHAINS, flops, MARGIN);

    // Drive a different pseudo-random sequence into each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h1234_5678 + 32'h0101_0101 * chain;
    end
    for (int step = 0; step < cycles; step++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = {state[chain][30:0], state[chain][31] ^ state[chain][21] ^ state[chain][1] ^ state[chain][0]};
        sent[step][chain] = state[chain][0];
      end
      scan_in = sent[step];
      #1;
      seen[step] = scan_out;
      if (step % 2000 == 0) begin
        $display("scan: cycle %0d", step);
      end
    end

    // Judge each chain
    errors = 0;
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int   delay;
      logic inverted;
      delay = chain_delay(chain, chain, inverted);
      if (delay < 0) begin
        int other;
        other = -1;
        for (int source = 0; source < CHAINS && other < 0; source++) begin
          if (source != chain && chain_delay(chain, source, inverted) >= 0) begin
            other = source;
          end
        end
        if (other >= 0) begin
          $display("scan: chain %0d: scan_out[%0d] carries scan_in[%0d]", chain, chain, other);
        end else begin
          $display("scan: chain %0d: missing or broken, scan_out[%0d] never shows scan_in[%0d]", chain, chain, chain);
        end
        errors++;
      end else if (delay == 0) begin
        $display("scan: chain %0d: zero length, scan_out[%0d] follows scan_in[%0d] without a flop", chain, chain, chain);
        errors++;
      end else begin
        if (inverted) begin
          $display("scan: chain %0d: %0d flops, inverted", chain, delay);
        end else begin
          $display("scan: chain %0d: %0d flops", chain, delay);
        end
        total += delay;
      end
    end
    $display("scan: the working chains hold %0d of %0d flops", total, flops);

    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("scan: %0d of %0d chains failed", errors, CHAINS);
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
