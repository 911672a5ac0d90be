// Fail-log egress

module rcu_egress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        scan_en,

  input  logic [10:0] write_pointer,
  output logic        read_enable0,
  output logic        read_enable1,
  output logic [8:0]  read_addr,
  input  logic [31:0] log_data0_low,
  input  logic [31:0] log_data0_high,
  input  logic [31:0] log_data1_low,
  input  logic [31:0] log_data1_high,

  output logic        egr_valid,
  input  logic        egr_ready,
  output logic [63:0] egr_data,

  output logic [10:0] taken_pointer,
  output logic [10:0] log_level
);

  // Entries in flight
  // A read takes four cycles to reach egr_data (address, macro access,
  // capture, output). Four credits keep one entry a cycle moving while
  // egr_ready stays high, and the buffer holds what is in flight when it
  // falls.
  localparam int CREDITS = 4;
  localparam int BUFFER_DEPTH = CREDITS - 1;

  logic [10:0] read_pointer;
  logic [2:0]  outstanding;
  logic        take;
  logic        issue;

  assign take  = egr_valid && egr_ready;
  assign issue = read_pointer != write_pointer
                 && (outstanding < 3'(CREDITS) || take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer  <= '0;
      taken_pointer <= '0;
      outstanding   <= '0;
      read_enable0  <= 1'b0;
      read_enable1  <= 1'b0;
    end else if (clear) begin
      read_pointer  <= '0;
      taken_pointer <= '0;
      outstanding   <= '0;
      read_enable0  <= 1'b0;
      read_enable1  <= 1'b0;
    end else begin
      read_enable0 <= issue && !read_pointer[9];
      read_enable1 <= issue && read_pointer[9];
      if (issue) begin
        read_pointer <= read_pointer + 11'd1;
      end
      if (take) begin
        taken_pointer <= taken_pointer + 11'd1;
      end
      outstanding <= outstanding + 3'(issue) - 3'(take);
    end
  end

  always_ff @(posedge clk) begin
    read_addr <= read_pointer[8:0];
  end

  assign log_level = write_pointer - taken_pointer;

  // Follow each read through the macro access
  logic access0;
  logic access1;
  logic captured;
  logic captured_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access0         <= 1'b0;
      access1         <= 1'b0;
      captured        <= 1'b0;
      captured_select <= 1'b0;
    end else if (clear) begin
      access0         <= 1'b0;
      access1         <= 1'b0;
      captured        <= 1'b0;
      captured_select <= 1'b0;
    end else begin
      access0         <= read_enable0;
      access1         <= read_enable1;
      captured        <= access0 || access1;
      captured_select <= access1;
    end
  end

  // Capture registers at the macro outputs
  logic        capture_clk0;
  logic        capture_clk1;
  logic [63:0] capture0;
  logic [63:0] capture1;
  logic [63:0] arrived;

  rcu_clock_gate u_capture_gate0 (
    .clk         (clk),
    .enable      (access0),
    .test_enable (scan_en),
    .gated_clk   (capture_clk0)
  );

  rcu_clock_gate u_capture_gate1 (
    .clk         (clk),
    .enable      (access1),
    .test_enable (scan_en),
    .gated_clk   (capture_clk1)
  );

  always_ff @(posedge capture_clk0) begin
    capture0 <= {log_data0_high, log_data0_low};
  end

  always_ff @(posedge capture_clk1) begin
    capture1 <= {log_data1_high, log_data1_low};
  end

  assign arrived = captured_select ? capture1 : capture0;

  // Prefetch buffer
  logic [1:0] buffer_write;
  logic [1:0] buffer_read;
  logic [1:0] buffer_count;
  logic       output_free;
  logic       from_buffer;
  logic       buffer_push;
  logic [BUFFER_DEPTH-1:0][63:0] buffer;

  assign output_free = !egr_valid || egr_ready;
  assign from_buffer = output_free && buffer_count != 2'd0;
  assign buffer_push = captured && !(output_free && buffer_count == 2'd0);

  for (genvar i = 0; i < BUFFER_DEPTH; i++) begin : entry
    logic        entry_clk;
    logic [63:0] data;

    rcu_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (buffer_push && buffer_write == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= arrived;
    end

    assign buffer[i] = data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_write <= '0;
      buffer_read  <= '0;
      buffer_count <= '0;
    end else if (clear) begin
      buffer_write <= '0;
      buffer_read  <= '0;
      buffer_count <= '0;
    end else begin
      if (buffer_push) begin
        buffer_write <= buffer_write == 2'(BUFFER_DEPTH - 1) ? 2'd0 : buffer_write + 2'd1;
      end
      if (from_buffer) begin
        buffer_read <= buffer_read == 2'(BUFFER_DEPTH - 1) ? 2'd0 : buffer_read + 2'd1;
      end
      buffer_count <= buffer_count + 2'(buffer_push) - 2'(from_buffer);
    end
  end

  // Output register
  // The oldest entry goes out first: the buffer ahead of a newly captured one.
  logic output_clk;

  rcu_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_free || clear),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      egr_valid <= 1'b0;
      egr_data  <= '0;
    end else if (clear) begin
      egr_valid <= 1'b0;
      egr_data  <= '0;
    end else if (from_buffer) begin
      egr_valid <= 1'b1;
      egr_data  <= buffer[buffer_read];
    end else if (captured) begin
      egr_valid <= 1'b1;
      egr_data  <= arrived;
    end else begin
      egr_valid <= 1'b0;
      egr_data  <= '0;
    end
  end

endmodule
