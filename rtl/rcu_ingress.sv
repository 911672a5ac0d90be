// Pattern ingress

module rcu_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic         scan_en,
  input  logic         hold,

  input  logic         ing_valid,
  output logic         ing_ready,
  input  logic [127:0] ing_data,

  output logic         buffer_write_enable0,
  output logic         buffer_write_enable1,
  output logic [8:0]   buffer_write_addr,
  output logic [31:0]  stim_write_data,
  output logic [31:0]  expected_write_data,
  output logic [15:0]  inject_write_data,
  output logic [10:0]  write_pointer,
  input  logic [10:0]  release_pointer,

  output logic         seed_write_enable,
  output logic [7:0]   seed_write_addr,
  output logic [31:0]  seed_write_data,
  output logic         seed_read_enable,
  output logic [7:0]   seed_read_addr,
  input  logic [31:0]  seed_read_data,

  input  logic [2:0]   queue_count,
  output logic         header_push,
  output logic [10:0]  header_length,
  output logic [31:0]  header_pattern,
  output logic         header_seed_valid,
  output logic [31:0]  seed_word,
  output logic         seed_low_load,
  output logic         seed_high_load,

  output logic         empty,
  output logic [15:0]  invalid_seed_count,
  output logic [15:0]  frame_error_count
);

  localparam logic [3:0] TYPE_HEADER = 4'h1;
  localparam logic [3:0] TYPE_DATA   = 4'h2;
  localparam logic [3:0] TYPE_SEED   = 4'h3;

  // Port register
  // The beat is taken whenever ing_ready was high, with no logic from the
  // pins. Only the type and the low 80 bits carry information.
  logic        port_valid;
  logic        port_taken;
  logic        port_clk;
  logic [3:0]  port_type;
  logic [79:0] port_data;
  logic        port_beat;

  rcu_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (ing_ready),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_type <= ing_data[127:124];
    port_data <= ing_data[79:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_taken <= 1'b0;
    end else begin
      port_valid <= ing_valid;
      port_taken <= ing_ready;
    end
  end

  assign port_beat = port_valid && port_taken;

  // Holding registers
  // A beat always leaves the port register at the next edge, into the head
  // or, while the head waits, into the second register.
  logic        head_valid;
  logic        head_header;
  logic        head_data;
  logic        head_seed;
  logic [79:0] head_beat;
  logic        second_valid;
  logic        second_header;
  logic        second_data;
  logic        second_seed;
  logic [79:0] second_beat;
  logic        head_clk;
  logic        second_clk;
  logic        head_free;
  logic        port_header;
  logic        port_data_beat;
  logic        port_seed;

  assign port_header    = port_type == TYPE_HEADER;
  assign port_data_beat = port_type == TYPE_DATA;
  assign port_seed      = port_type == TYPE_SEED;

  rcu_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_free && (second_valid || port_beat)),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (second_valid) begin
      head_header <= second_header;
      head_data   <= second_data;
      head_seed   <= second_seed;
      head_beat   <= second_beat;
    end else begin
      head_header <= port_header;
      head_data   <= port_data_beat;
      head_seed   <= port_seed;
      head_beat   <= port_data;
    end
  end

  rcu_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (port_beat),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_header <= port_header;
    second_data   <= port_data_beat;
    second_seed   <= port_seed;
    second_beat   <= port_data;
  end

  // Decode the head beat
  logic [10:0] length;
  logic [6:0]  header_seed_index;
  logic [6:0]  seed_index;
  logic        seed_high;
  logic        length_legal;
  logic        pattern_open;
  logic        copy_busy;
  logic        buffer_space;

  assign length            = head_beat[10:0];
  assign header_seed_index = head_beat[22:16];
  assign seed_index        = head_beat[38:32];
  assign seed_high         = head_beat[40];
  assign length_legal      = length != 11'd0 && length <= 11'd1024;

  logic header_accept;
  logic data_write;
  logic seed_write;
  logic beat_discard;
  logic drain;

  // Choose the action for the head beat
  assign header_accept = head_valid && head_header && !pattern_open && length_legal
                         && !queue_count[2] && !copy_busy;
  assign data_write    = head_valid && head_data && pattern_open && buffer_space;
  assign seed_write    = head_valid && head_seed && !pattern_open && !copy_busy;
  assign beat_discard  = head_valid
                         && (!(head_header || head_data || head_seed)
                             || (head_header && (pattern_open || !length_legal))
                             || (head_data && !pattern_open)
                             || (head_seed && pattern_open));
  assign drain         = header_accept || data_write || seed_write || beat_discard;
  assign head_free     = !head_valid || drain;

  // Occupancy after this edge
  logic next_head_valid;
  logic next_second_valid;
  logic next_header;
  logic next_data;
  logic next_seed;

  assign next_head_valid   = !head_free || second_valid || port_beat;
  assign next_second_valid = head_free ? second_valid && port_beat : second_valid || port_beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid   <= 1'b0;
      second_valid <= 1'b0;
    end else if (clear) begin
      head_valid   <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      head_valid   <= next_head_valid;
      second_valid <= next_second_valid;
    end
  end

  // Predict whether the next head can leave at the following edge
  // The conditions are taken pessimistically from the present state, so a
  // guaranteed departure is never missed.
  always_comb begin
    if (!head_free) begin
      next_header = head_header;
      next_data   = head_data;
      next_seed   = head_seed;
    end else if (second_valid) begin
      next_header = second_header;
      next_data   = second_data;
      next_seed   = second_seed;
    end else begin
      next_header = port_header;
      next_data   = port_data_beat;
      next_seed   = port_seed;
    end
  end

  logic       buffer_margin;
  logic       queue_space_next;
  logic       next_leaves;
  logic [2:0] queue_after_push;

  assign queue_after_push = queue_count + 3'(header_accept);
  assign queue_space_next = queue_after_push < 3'd4;

  // Test for free words a cycle early
  // One word of margin covers a write at this edge (buffer_space), two
  // cover the writes at this edge and the next (buffer_margin).
  logic [10:0] buffer_used;

  assign buffer_used = write_pointer - release_pointer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_space  <= 1'b0;
      buffer_margin <= 1'b0;
    end else begin
      buffer_space  <= buffer_used <= 11'd1022;
      buffer_margin <= buffer_used <= 11'd1021;
    end
  end

  always_comb begin
    if (!next_head_valid) begin
      next_leaves = 1'b0;
    end else if (next_header) begin
      next_leaves = queue_space_next && !header_accept;
    end else if (next_data) begin
      next_leaves = buffer_margin;
    end else if (next_seed) begin
      next_leaves = !header_accept;
    end else begin
      next_leaves = 1'b1;
    end
  end

  // Raise ing_ready two edges ahead of the holding registers
  // A beat admitted now reaches them two edges later, behind the one that
  // may arrive at the next edge. Both must fit, counting the next head as
  // gone only if it surely leaves.
  logic [1:0] next_count;

  assign next_count = 2'(next_head_valid) + 2'(next_second_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ing_ready <= 1'b0;
    end else begin
      ing_ready <= !clear && !hold
                   && 3'(next_count) + 3'(ing_ready) <= 3'd1 + 3'(next_leaves);
    end
  end

  // Framing
  logic [9:0] beats_left;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pattern_open <= 1'b0;
      beats_left   <= '0;
    end else if (clear) begin
      pattern_open <= 1'b0;
      beats_left   <= '0;
    end else if (header_accept) begin
      pattern_open <= 1'b1;
      beats_left   <= 10'((length + 11'd1) >> 1);
    end else if (data_write) begin
      beats_left <= beats_left - 10'd1;
      if (beats_left == 10'd1) begin
        pattern_open <= 1'b0;
      end
    end
  end

  // Buffer write
  logic buffer_clk;

  rcu_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (data_write),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer_write_addr   <= write_pointer[8:0];
    stim_write_data     <= {head_beat[55:40], head_beat[15:0]};
    expected_write_data <= {head_beat[71:56], head_beat[31:16]};
    inject_write_data   <= {head_beat[79:72], head_beat[39:32]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_write_enable0 <= 1'b0;
      buffer_write_enable1 <= 1'b0;
      write_pointer        <= '0;
    end else if (clear) begin
      buffer_write_enable0 <= 1'b0;
      buffer_write_enable1 <= 1'b0;
      write_pointer        <= '0;
    end else begin
      buffer_write_enable0 <= data_write && !write_pointer[9];
      buffer_write_enable1 <= data_write && write_pointer[9];
      if (data_write) begin
        write_pointer <= write_pointer + 11'd1;
      end
    end
  end

  // Seed write
  logic seed_clk;

  rcu_clock_gate u_seed_gate (
    .clk         (clk),
    .enable      (seed_write),
    .test_enable (scan_en),
    .gated_clk   (seed_clk)
  );

  always_ff @(posedge seed_clk) begin
    seed_write_addr <= {seed_index, seed_high};
    seed_write_data <= head_beat[31:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_write_enable <= 1'b0;
    end else if (clear) begin
      seed_write_enable <= 1'b0;
    end else begin
      seed_write_enable <= seed_write;
    end
  end

  // Seed valid bits
  // Word 0 invalidates the seed; word 1 validates it only right after word 0
  // of the same index.
  logic [6:0]   last_seed_index;
  logic         last_seed_low;
  logic [127:0] seed_valid;
  logic         seed_complete;

  assign seed_complete = seed_high && last_seed_low && last_seed_index == seed_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_seed_index <= '0;
      last_seed_low   <= 1'b0;
    end else if (clear) begin
      last_seed_index <= '0;
      last_seed_low   <= 1'b0;
    end else if (seed_write) begin
      last_seed_index <= seed_index;
      last_seed_low   <= !seed_high;
    end
  end

  for (genvar bank = 0; bank < 16; bank++) begin : valid_bank
    logic bank_clk;
    logic [7:0] bits;

    rcu_clock_gate u_valid_gate (
      .clk         (clk),
      .enable      (clear || (seed_write && seed_index[6:3] == 4'(bank))),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk or negedge rst_n) begin
      if (!rst_n) begin
        bits <= '0;
      end else if (clear) begin
        bits <= '0;
      end else begin
        bits[seed_index[2:0]] <= seed_complete;
      end
    end

    assign seed_valid[8*bank +: 8] = bits;
  end

  // Header copy
  // Both seed words are read on the read port in the two cycles after the
  // header is accepted. A seed beat waits one cycle behind a header, so a
  // word being copied is never written in the cycle that reads it.
  logic        copy_second;
  logic        read_pending;
  logic        read_pending_high;
  logic        capture_clk;

  assign copy_busy = copy_second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_second       <= 1'b0;
      seed_read_enable  <= 1'b0;
      read_pending      <= 1'b0;
      read_pending_high <= 1'b0;
      seed_low_load     <= 1'b0;
      seed_high_load    <= 1'b0;
    end else if (clear) begin
      copy_second       <= 1'b0;
      seed_read_enable  <= 1'b0;
      read_pending      <= 1'b0;
      read_pending_high <= 1'b0;
      seed_low_load     <= 1'b0;
      seed_high_load    <= 1'b0;
    end else begin
      copy_second       <= header_accept;
      seed_read_enable  <= header_accept || copy_second;
      read_pending      <= seed_read_enable;
      read_pending_high <= seed_read_addr[0];
      seed_low_load     <= read_pending && !read_pending_high;
      seed_high_load    <= read_pending && read_pending_high;
    end
  end

  always_ff @(posedge clk) begin
    if (header_accept) begin
      seed_read_addr <= {header_seed_index, 1'b0};
    end else begin
      seed_read_addr <= {seed_read_addr[7:1], 1'b1};
    end
  end

  rcu_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    seed_word <= seed_read_data;
  end

  // Header to the sequencer queue
  assign header_push       = header_accept;
  assign header_length     = length;
  assign header_pattern    = head_beat[63:32];
  assign header_seed_valid = seed_valid[header_seed_index];

  // Saturating counters
  logic invalid_clk;
  logic error_clk;

  rcu_clock_gate u_invalid_gate (
    .clk         (clk),
    .enable      (clear || (header_push && !header_seed_valid && invalid_seed_count != 16'hffff)),
    .test_enable (scan_en),
    .gated_clk   (invalid_clk)
  );

  always_ff @(posedge invalid_clk or negedge rst_n) begin
    if (!rst_n) begin
      invalid_seed_count <= '0;
    end else if (clear) begin
      invalid_seed_count <= '0;
    end else begin
      invalid_seed_count <= invalid_seed_count + 16'd1;
    end
  end

  rcu_clock_gate u_error_gate (
    .clk         (clk),
    .enable      (clear || (beat_discard && frame_error_count != 16'hffff)),
    .test_enable (scan_en),
    .gated_clk   (error_clk)
  );

  always_ff @(posedge error_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_error_count <= '0;
    end else if (clear) begin
      frame_error_count <= '0;
    end else begin
      frame_error_count <= frame_error_count + 16'd1;
    end
  end

  assign empty = !port_beat && !head_valid
                 && !buffer_write_enable0 && !buffer_write_enable1
                 && !seed_write_enable && !seed_read_enable
                 && !read_pending && !seed_low_load && !seed_high_load;

endmodule
