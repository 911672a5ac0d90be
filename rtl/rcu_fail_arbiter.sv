// Fail-log arbiter

module rcu_fail_arbiter (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              clear,
  input  logic              scan_en,

  input  logic [15:0]       arriving,
  input  logic [15:0]       nonempty,
  input  logic [15:0]       multiple,
  input  logic [15:0][57:0] heads,
  output logic [15:0]       grant,

  input  logic [10:0]       taken_pointer,
  output logic              log_write_enable0,
  output logic              log_write_enable1,
  output logic [8:0]        log_write_addr,
  output logic [63:0]       log_write_data,
  output logic [10:0]       write_pointer,
  output logic              empty
);

  // Keep only the lowest request
  function automatic logic [15:0] lowest(input logic [15:0] request);
    logic [15:0] below;
    logic [15:0] result;
    for (int i = 0; i < 16; i++) begin
      below     = (16'd1 << i) - 16'd1;
      result[i] = request[i] && !(|(request & below));
    end
    return result;
  endfunction

  // Requests
  // A queue asks for the next cycle whenever it will still hold an entry then.
  // The entry arriving in this cycle counts, so that a lone site is served
  // at one entry a cycle and a queue of two never fills while the log has room.
  logic [15:0] request;
  logic [10:0] granted_pointer;
  logic        log_full;

  assign request  = (grant & multiple) | (~grant & nonempty) | arriving;
  assign log_full = granted_pointer - taken_pointer == 11'd1024;

  // Round robin from the site after the last one served
  logic [3:0]  next_site;
  logic [15:0] upper_request;
  logic [15:0] grant_next;
  logic [3:0]  grant_site;
  logic [3:0]  granted_site;

  assign upper_request = request & ~((16'd1 << next_site) - 16'd1);

  always_comb begin
    if (log_full) begin
      grant_next = '0;
    end else if (|upper_request) begin
      grant_next = lowest(upper_request);
    end else begin
      grant_next = lowest(request);
    end
  end

  always_comb begin
    grant_site = '0;
    for (int i = 0; i < 16; i++) begin
      if (grant_next[i]) begin
        grant_site = 4'(i);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant           <= '0;
      granted_site    <= '0;
      next_site       <= '0;
      granted_pointer <= '0;
    end else if (clear) begin
      grant           <= '0;
      granted_site    <= '0;
      next_site       <= '0;
      granted_pointer <= '0;
    end else begin
      grant        <= grant_next;
      granted_site <= grant_site;
      if (|grant_next) begin
        next_site       <= grant_site + 4'd1;
        granted_pointer <= granted_pointer + 11'd1;
      end
    end
  end

  // Select the granted queue head
  logic [57:0] selected;

  always_comb begin
    selected = '0;
    for (int i = 0; i < 16; i++) begin
      selected = selected | (heads[i] & {58{grant[i]}});
    end
  end

  // Log write
  logic data_clk;

  rcu_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (|grant),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    log_write_addr <= write_pointer[8:0];
    log_write_data <= {selected[57:26], 2'b00, granted_site, selected[25:0]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      log_write_enable0 <= 1'b0;
      log_write_enable1 <= 1'b0;
      write_pointer     <= '0;
    end else if (clear) begin
      log_write_enable0 <= 1'b0;
      log_write_enable1 <= 1'b0;
      write_pointer     <= '0;
    end else begin
      log_write_enable0 <= |grant && !write_pointer[9];
      log_write_enable1 <= |grant && write_pointer[9];
      if (|grant) begin
        write_pointer <= write_pointer + 11'd1;
      end
    end
  end

  assign empty = granted_pointer == taken_pointer;

endmodule
