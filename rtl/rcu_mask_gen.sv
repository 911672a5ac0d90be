// Mask generator

module rcu_mask_gen (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [15:0] inject_data0,
  input  logic [15:0] inject_data1,
  input  logic [31:0] expected_data0,
  input  logic [31:0] expected_data1,
  input  logic        capture_enable0,
  input  logic        capture_enable1,

  input  logic        step,
  input  logic        load,
  input  logic        select,
  input  logic        half,
  input  logic [63:0] seed,
  input  logic        seed_valid,
  input  logic        mask_disable,

  output logic [15:0] mask,
  output logic [15:0] expected
);

  // Advance the ring generator by one shift
  function automatic logic [63:0] ring_step(input logic [63:0] state, input logic [7:0] inject);
    logic [63:0] next;
    for (int i = 0; i < 64; i++) begin
      next[i] = state[(i + 63) % 64];
    end
    next[19] = next[19] ^ state[16];
    next[35] = next[35] ^ state[51];
    next[38] = next[38] ^ state[13];
    for (int j = 0; j < 8; j++) begin
      next[8 * j] = next[8 * j] ^ inject[j];
    end
    return next;
  endfunction

  // Form the 16 phase-shifter outputs
  function automatic logic [15:0] phase_shift(input logic [63:0] state);
    logic [15:0] outputs;
    for (int c = 0; c < 16; c++) begin
      outputs[c] = state[(4 * c + 1) % 64] ^ state[(4 * c + 22) % 64] ^ state[(4 * c + 45) % 64];
    end
    return outputs;
  endfunction

  // Capture registers at the macro outputs
  logic        capture_clk0;
  logic        capture_clk1;
  logic [15:0] inject_capture0;
  logic [15:0] inject_capture1;
  logic [31:0] expected_capture0;
  logic [31:0] expected_capture1;

  rcu_clock_gate u_capture_gate0 (
    .clk         (clk),
    .enable      (capture_enable0),
    .test_enable (scan_en),
    .gated_clk   (capture_clk0)
  );

  rcu_clock_gate u_capture_gate1 (
    .clk         (clk),
    .enable      (capture_enable1),
    .test_enable (scan_en),
    .gated_clk   (capture_clk1)
  );

  always_ff @(posedge capture_clk0) begin
    inject_capture0   <= inject_data0;
    expected_capture0 <= expected_data0;
  end

  always_ff @(posedge capture_clk1) begin
    inject_capture1   <= inject_data1;
    expected_capture1 <= expected_data1;
  end

  // Pick this shift's half of the captured words
  logic [15:0] inject_word;
  logic [31:0] expected_word;
  logic [7:0]  inject;

  assign inject_word   = select ? inject_capture1 : inject_capture0;
  assign expected_word = select ? expected_capture1 : expected_capture0;
  assign inject        = half ? inject_word[15:8] : inject_word[7:0];

  // Ring generator state
  // The seed is loaded during the reload slots; each shift then steps the
  // state once, and its mask is taken from the state after the step.
  logic        state_clk;
  logic [63:0] state;

  rcu_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (load || step),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (load) begin
      state <= seed;
    end else begin
      state <= ring_step(state, inject);
    end
  end

  // Expected word beside the state
  logic        expected_clk;
  logic [15:0] expected_shift;

  rcu_clock_gate u_expected_gate (
    .clk         (clk),
    .enable      (step),
    .test_enable (scan_en),
    .gated_clk   (expected_clk)
  );

  always_ff @(posedge expected_clk) begin
    expected_shift <= half ? expected_word[31:16] : expected_word[15:0];
  end

  // Pattern mask mode
  logic force_all;
  logic force_none;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      force_all  <= 1'b0;
      force_none <= 1'b0;
    end else if (load) begin
      force_all  <= !seed_valid;
      force_none <= mask_disable;
    end
  end

  // Registered mask and expected words for the lane copies
  always_ff @(posedge clk) begin
    if (force_all) begin
      mask <= '1;
    end else if (force_none) begin
      mask <= '0;
    end else begin
      mask <= phase_shift(state);
    end
    expected <= expected_shift;
  end

endmodule
