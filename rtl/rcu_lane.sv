// Site compare lane

module rcu_lane #(
  parameter int QUEUE_DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        scan_en,

  input  logic [15:0] response,
  input  logic [15:0] expected,
  input  logic [15:0] mask,
  input  logic        valid,
  input  logic        start,
  input  logic        site_enable,
  input  logic [9:0]  shift_index,
  input  logic [31:0] pattern_number,

  input  logic        pop,
  output logic        fail,
  output logic        arriving,
  output logic        nonempty,
  output logic        multiple,
  output logic [57:0] head,
  output logic [15:0] drop_count
);

  localparam int INDEX_WIDTH = QUEUE_DEPTH > 4 ? 3 : QUEUE_DEPTH > 2 ? 2 : 1;

  // Lane copies of the shared words
  // Each lane keeps its own registers so that the wires across the lane row
  // get a whole cycle and the compare stays inside the lane. The copies are
  // clocked through the lane's own gate, which also stops synthesis from
  // merging them across lanes.
  logic copy_clk;

  (* keep *) logic [15:0] expected_copy;
  (* keep *) logic [15:0] mask_copy;

  rcu_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (valid),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    expected_copy <= expected;
    mask_copy     <= mask;
  end

  // Slot control in the lane
  logic valid_copy;
  logic start_copy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_copy <= 1'b0;
      start_copy <= 1'b0;
    end else if (clear) begin
      valid_copy <= 1'b0;
      start_copy <= 1'b0;
    end else begin
      valid_copy <= valid;
      start_copy <= start;
    end
  end

  // Responses after the transposition (R2)
  logic [15:0] response_stage;

  always_ff @(posedge clk) begin
    response_stage <= response;
  end

  // Site enable for the pattern in the lane
  logic enabled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enabled <= 1'b0;
    end else if (clear) begin
      enabled <= 1'b0;
    end else if (start_copy) begin
      enabled <= site_enable;
    end
  end

  // Compare and mask (R3)
  logic [15:0] fail_bits;
  logic [15:0] fail_vector;

  assign fail_bits = (response_stage ^ expected_copy) & ~mask_copy;

  always_ff @(posedge clk) begin
    fail_vector <= fail_bits;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (clear) begin
      fail <= 1'b0;
    end else begin
      fail <= valid_copy && enabled && |fail_bits;
    end
  end

  // Fail-capture queue
  // The oldest entry sits in the head register, which the arbiter reads
  // directly; the others wait in a ring of QUEUE_DEPTH - 1 entries.
  localparam int STORE_DEPTH = QUEUE_DEPTH - 1;

  logic [INDEX_WIDTH-1:0] write_index;
  logic [INDEX_WIDTH-1:0] read_index;
  logic [INDEX_WIDTH:0]   count;
  logic [INDEX_WIDTH:0]   count_next;
  logic                   full;
  logic                   push;
  logic                   push_to_head;
  logic                   push_to_store;
  logic                   head_from_store;
  logic [57:0]            arrival;
  logic [STORE_DEPTH-1:0][57:0] store;

  assign arrival    = {pattern_number, shift_index, fail_vector};
  assign full       = count == (INDEX_WIDTH + 1)'(QUEUE_DEPTH);
  assign push       = fail && !full;
  assign arriving   = push;
  assign count_next = count + (INDEX_WIDTH + 1)'(push) - (INDEX_WIDTH + 1)'(pop);

  // Route the arrival and refill the head
  assign head_from_store = pop && multiple;
  assign push_to_head    = push && (!nonempty || (pop && !multiple));
  assign push_to_store   = push && !push_to_head;

  for (genvar i = 0; i < STORE_DEPTH; i++) begin : slot
    logic        entry_clk;
    logic [57:0] entry;

    rcu_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push_to_store && write_index == INDEX_WIDTH'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= arrival;
    end

    assign store[i] = entry;
  end

  logic head_clk;

  rcu_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (push_to_head || head_from_store),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (head_from_store) begin
      head <= store[read_index];
    end else begin
      head <= arrival;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
      nonempty    <= 1'b0;
      multiple    <= 1'b0;
    end else if (clear) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
      nonempty    <= 1'b0;
      multiple    <= 1'b0;
    end else begin
      if (push_to_store) begin
        write_index <= write_index == INDEX_WIDTH'(STORE_DEPTH - 1) ? '0 : write_index + 1'b1;
      end
      if (head_from_store) begin
        read_index <= read_index == INDEX_WIDTH'(STORE_DEPTH - 1) ? '0 : read_index + 1'b1;
      end
      count    <= count_next;
      nonempty <= count_next != '0;
      multiple <= count_next > (INDEX_WIDTH + 1)'(1);
    end
  end

  // Count drops at a full queue
  // The count alone decides, so an entry that arrives while the arbiter
  // takes one from a full queue is still dropped.
  logic drop_clk;

  rcu_clock_gate u_drop_gate (
    .clk         (clk),
    .enable      (clear || (fail && full && drop_count != 16'hffff)),
    .test_enable (scan_en),
    .gated_clk   (drop_clk)
  );

  always_ff @(posedge drop_clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else if (clear) begin
      drop_count <= '0;
    end else begin
      drop_count <= drop_count + 16'd1;
    end
  end

endmodule
