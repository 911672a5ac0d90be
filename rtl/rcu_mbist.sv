// Memory BIST

module rcu_mbist (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              start,
  output logic              busy,
  output logic              done,
  output logic              pass,
  output logic [10:0]       fail,
  output logic              bist_enable,
  output logic              buf_a_men,
  output logic              buf_a_wen,
  output logic              buf_a_ren,
  output logic [8:0]        buf_a_addr,
  output logic [31:0]       buf_a_din,
  output logic [31:0]       buf_a_bm,
  output logic              buf_b_men,
  output logic              buf_b_wen,
  output logic              buf_b_ren,
  output logic [8:0]        buf_b_addr,
  output logic [31:0]       buf_b_din,
  output logic [31:0]       buf_b_bm,
  output logic              seed_a_men,
  output logic              seed_a_wen,
  output logic              seed_a_ren,
  output logic [7:0]        seed_a_addr,
  output logic [31:0]       seed_a_din,
  output logic [31:0]       seed_a_bm,
  output logic              seed_b_men,
  output logic              seed_b_wen,
  output logic              seed_b_ren,
  output logic [7:0]        seed_b_addr,
  output logic [31:0]       seed_b_din,
  output logic [31:0]       seed_b_bm,
  output logic              log_a_men,
  output logic              log_a_wen,
  output logic              log_a_ren,
  output logic [8:0]        log_a_addr,
  output logic [31:0]       log_a_din,
  output logic [31:0]       log_a_bm,
  output logic              log_b_men,
  output logic              log_b_wen,
  output logic              log_b_ren,
  output logic [8:0]        log_b_addr,
  output logic [31:0]       log_b_din,
  output logic [31:0]       log_b_bm,
  input  logic [10:0][31:0] a_dout,
  input  logic [10:0][31:0] b_dout
);

  localparam int GROUPS = 3;
  localparam int MACROS = 11;

  localparam logic [2:0] ELEMENT_LAST = 3'd5;

  logic start_run;

  assign start_run = start && !busy;

  // Per-group commands and read checks
  logic [GROUPS-1:0]      group_active;
  logic [GROUPS-1:0]      group_a_men;
  logic [GROUPS-1:0]      group_a_wen;
  logic [GROUPS-1:0]      group_a_ren;
  logic [GROUPS-1:0]      group_b_men;
  logic [GROUPS-1:0]      group_b_wen;
  logic [GROUPS-1:0]      group_b_ren;
  logic [GROUPS-1:0]      group_data;
  logic [GROUPS-1:0][8:0] group_address;
  logic [GROUPS-1:0]      check_a_zero;
  logic [GROUPS-1:0]      check_a_one;
  logic [GROUPS-1:0]      check_b_zero;
  logic [GROUPS-1:0]      check_b_one;

  // March C- generators, one beside each group of macros.
  // Elements: 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0,
  // 5 up r0, on port A and then on port B. Every register drives a macro pin
  // directly, so the command for the next cycle is decoded before the flops.
  for (genvar g = 0; g < GROUPS; g++) begin : gen_group
    localparam int WIDTH = (g == 1) ? 8 : 9;
    localparam logic [WIDTH-1:0] WORD_LAST = '1;

    logic             a_men;
    logic             b_men;
    logic [2:0]       element;
    logic             write_step;
    logic [WIDTH-1:0] word;

    logic             a_men_next;
    logic             b_men_next;
    logic [2:0]       element_next;
    logic             write_step_next;
    logic [WIDTH-1:0] word_next;

    logic active;
    logic descending;
    logic word_end;
    logic write_next;

    logic a_wen;
    logic a_ren;
    logic b_wen;
    logic b_ren;
    logic data_one;
    logic a_zero;
    logic a_one;
    logic b_zero;
    logic b_one;

    // Step through words, elements and ports.
    // A run leaves element, word and step at 0, so a start only selects port A.
    assign active     = a_men || b_men;
    assign descending = element == 3'd3 || element == 3'd4;
    assign word_end   = descending ? word == '0 : word == WORD_LAST;

    always_comb begin
      a_men_next      = a_men;
      b_men_next      = b_men;
      element_next    = element;
      write_step_next = write_step;
      word_next       = word;

      if (start_run) begin
        a_men_next = 1'b1;
        b_men_next = 1'b0;
      end else if (active) begin
        if (element != 3'd0 && element != ELEMENT_LAST && !write_step) begin
          write_step_next = 1'b1;
        end else begin
          write_step_next = 1'b0;
          if (!word_end) begin
            word_next = descending ? word - 1'b1 : word + 1'b1;
          end else if (element == 3'd2 || element == 3'd3) begin
            element_next = element + 3'd1;
            word_next    = WORD_LAST;
          end else if (element != ELEMENT_LAST) begin
            element_next = element + 3'd1;
            word_next    = '0;
          end else begin
            element_next = 3'd0;
            word_next    = '0;
            a_men_next   = 1'b0;
            b_men_next   = a_men;
          end
        end
      end
    end

    // Decode the next command.
    // Element 0 and the second step of elements 1 to 4 write. Odd elements
    // write ones and read zeros, even ones write zeros and read ones.
    assign write_next = element_next == 3'd0 || write_step_next;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        a_men      <= 1'b0;
        b_men      <= 1'b0;
        element    <= 3'd0;
        write_step <= 1'b0;
        word       <= '0;
        a_wen      <= 1'b0;
        a_ren      <= 1'b0;
        b_wen      <= 1'b0;
        b_ren      <= 1'b0;
        data_one   <= 1'b0;
        a_zero     <= 1'b0;
        a_one      <= 1'b0;
        b_zero     <= 1'b0;
        b_one      <= 1'b0;
      end else begin
        a_men      <= a_men_next;
        b_men      <= b_men_next;
        element    <= element_next;
        write_step <= write_step_next;
        word       <= word_next;
        a_wen      <= a_men_next && write_next;
        a_ren      <= a_men_next && !write_next;
        b_wen      <= b_men_next && write_next;
        b_ren      <= b_men_next && !write_next;
        data_one   <= element_next[0];
        a_zero     <= a_ren && element[0];
        a_one      <= a_ren && !element[0];
        b_zero     <= b_ren && element[0];
        b_one      <= b_ren && !element[0];
      end
    end

    assign group_active[g]  = active;
    assign group_a_men[g]   = a_men;
    assign group_a_wen[g]   = a_wen;
    assign group_a_ren[g]   = a_ren;
    assign group_b_men[g]   = b_men;
    assign group_b_wen[g]   = b_wen;
    assign group_b_ren[g]   = b_ren;
    assign group_data[g]    = data_one;
    assign group_address[g] = 9'(word);
    assign check_a_zero[g]  = a_zero;
    assign check_a_one[g]   = a_one;
    assign check_b_zero[g]  = b_zero;
    assign check_b_one[g]   = b_one;
  end

  // Drive the BIST pins
  assign bist_enable = busy;

  assign buf_a_men  = group_a_men[0];
  assign buf_a_wen  = group_a_wen[0];
  assign buf_a_ren  = group_a_ren[0];
  assign buf_a_addr = group_address[0];
  assign buf_a_din  = {32{group_data[0]}};
  assign buf_a_bm   = '1;
  assign buf_b_men  = group_b_men[0];
  assign buf_b_wen  = group_b_wen[0];
  assign buf_b_ren  = group_b_ren[0];
  assign buf_b_addr = group_address[0];
  assign buf_b_din  = {32{group_data[0]}};
  assign buf_b_bm   = '1;

  assign seed_a_men  = group_a_men[1];
  assign seed_a_wen  = group_a_wen[1];
  assign seed_a_ren  = group_a_ren[1];
  assign seed_a_addr = group_address[1][7:0];
  assign seed_a_din  = {32{group_data[1]}};
  assign seed_a_bm   = '1;
  assign seed_b_men  = group_b_men[1];
  assign seed_b_wen  = group_b_wen[1];
  assign seed_b_ren  = group_b_ren[1];
  assign seed_b_addr = group_address[1][7:0];
  assign seed_b_din  = {32{group_data[1]}};
  assign seed_b_bm   = '1;

  assign log_a_men  = group_a_men[2];
  assign log_a_wen  = group_a_wen[2];
  assign log_a_ren  = group_a_ren[2];
  assign log_a_addr = group_address[2];
  assign log_a_din  = {32{group_data[2]}};
  assign log_a_bm   = '1;
  assign log_b_men  = group_b_men[2];
  assign log_b_wen  = group_b_wen[2];
  assign log_b_ren  = group_b_ren[2];
  assign log_b_addr = group_address[2];
  assign log_b_din  = {32{group_data[2]}};
  assign log_b_bm   = '1;

  // Capture and compare read data.
  // The data of a read command appear in the next cycle. The macro access
  // takes most of that cycle, so each data pin goes straight into a capture
  // register at the macro edge, and the compare happens one cycle later
  // against the check flags delayed to match.
  logic [GROUPS-1:0] compare_a_zero;
  logic [GROUPS-1:0] compare_a_one;
  logic [GROUPS-1:0] compare_b_zero;
  logic [GROUPS-1:0] compare_b_one;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_a_zero <= '0;
      compare_a_one  <= '0;
      compare_b_zero <= '0;
      compare_b_one  <= '0;
    end else begin
      compare_a_zero <= check_a_zero;
      compare_a_one  <= check_a_one;
      compare_b_zero <= check_b_zero;
      compare_b_one  <= check_b_one;
    end
  end

  logic [MACROS-1:0] read_error;

  for (genvar m = 0; m < MACROS; m++) begin : gen_compare
    localparam int GROUP = (m < 6) ? 0 : (m == 6) ? 1 : 2;
    localparam int BYTES = (m == 4 || m == 5) ? 2 : 4;

    logic             capture_clk;
    logic [8*BYTES-1:0] a_capture;
    logic [8*BYTES-1:0] b_capture;
    logic [BYTES-1:0] byte_error;

    rcu_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (busy),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      a_capture <= a_dout[m][8*BYTES-1:0];
      b_capture <= b_dout[m][8*BYTES-1:0];
    end

    for (genvar b = 0; b < BYTES; b++) begin : gen_byte
      logic [7:0] a_byte;
      logic [7:0] b_byte;
      logic       mismatch;

      assign a_byte = a_capture[8*b +: 8];
      assign b_byte = b_capture[8*b +: 8];

      assign mismatch = (compare_a_zero[GROUP] && |a_byte)
                        || (compare_a_one[GROUP] && !(&a_byte))
                        || (compare_b_zero[GROUP] && |b_byte)
                        || (compare_b_one[GROUP] && !(&b_byte));

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          byte_error[b] <= 1'b0;
        end else begin
          byte_error[b] <= mismatch;
        end
      end
    end

    assign read_error[m] = |byte_error;
  end

  // Run, collect and report
  logic finished;

  assign finished = !(|group_active)
                    && !(|{check_a_zero, check_a_one, check_b_zero, check_b_one})
                    && !(|{compare_a_zero, compare_a_one, compare_b_zero, compare_b_one});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      pass <= 1'b0;
      fail <= '0;
    end else if (start_run) begin
      busy <= 1'b1;
      done <= 1'b0;
      pass <= 1'b0;
      fail <= '0;
    end else if (busy) begin
      fail <= fail | read_error;
      if (finished) begin
        busy <= 1'b0;
        done <= 1'b1;
        pass <= !(|(fail | read_error));
      end
    end
  end

endmodule
