// Unit testbench of the SRAM wrapper's port clock gates and read data.
`timescale 1ns / 1ps
module sram_port_gate_tb;

  localparam realtime PERIOD = 9.433;
  localparam int TRAFFIC_CYCLES = 3000;
  localparam int RESET_CYCLES = 6;
  localparam int SHIFT_CYCLES = 40;
  localparam int REPORTED_ERRORS = 20;

  logic        clock = 1'b0;
  logic        reset_n = 1'b0;
  logic        test_enable = 1'b0;
  logic        enable0;
  logic        write0;
  logic [3:0]  mask0;
  logic [8:0]  address0;
  logic [31:0] write_data0;
  logic [31:0] read_data0;
  logic        enable1;
  logic [8:0]  address1;
  logic [31:0] read_data1;

  sram_512x32 u_dut (
    .clock       (clock),
    .reset_n     (reset_n),
    .test_enable (test_enable),
    .enable0     (enable0),
    .write0      (write0),
    .mask0       (mask0),
    .address0    (address0),
    .write_data0 (write_data0),
    .read_data0  (read_data0),
    .enable1     (enable1),
    .address1    (address1),
    .read_data1  (read_data1)
  );

  always #(PERIOD / 2.0) clock = ~clock;

  int errors = 0;
  int cycles_checked = 0;
  int edges_seen [2] = '{0, 0};
  int accesses_seen [2] = '{0, 0};
  int reads_checked = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= REPORTED_ERRORS)
      $display("ERROR %t: %s", $realtime, message);
  endtask

  // CALLER
  // The selects and the access fields are registers of the caller, reset with the wrapper as the
  // callers in the design are.
  logic        want_enable0;
  logic        want_write0;
  logic [3:0]  want_mask0;
  logic [8:0]  want_address0;
  logic [31:0] want_data0;
  logic        want_enable1;
  logic [8:0]  want_address1;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      enable0 <= 1'b0;
      write0 <= 1'b0;
      enable1 <= 1'b0;
    end else begin
      enable0 <= want_enable0;
      write0 <= want_write0;
      enable1 <= want_enable1;
    end
  end

  always_ff @(posedge clock) begin
    mask0 <= want_mask0;
    address0 <= want_address0;
    write_data0 <= want_data0;
    address1 <= want_address1;
  end

  // ACCESS PATTERN
  // Bursts of one to four selected cycles with idle runs of zero to five cycles between them, so
  // that every port stops right after single accesses and after bursts.
  int run_left [2] = '{0, 0};
  bit run_selected [2] = '{1'b0, 1'b0};

  function automatic bit next_select(input int port);
    if (run_left[port] == 0) begin
      run_selected[port] = !run_selected[port];
      run_left[port] = run_selected[port] ? $urandom_range(1, 4) : $urandom_range(0, 5);
      if (run_left[port] == 0) begin
        run_selected[port] = !run_selected[port];
        run_left[port] = $urandom_range(1, 4);
      end
    end
    run_left[port]--;
    return run_selected[port];
  endfunction

  logic [31:0] memory [0:511];
  bit          known [0:511];

  initial begin
    for (int address = 0; address < 512; address++)
      known[address] = 1'b0;
  end

  // Port 0 never writes the word that port 1 reads in the same cycle, which the macro forbids.
  task automatic pick_accesses(input bit traffic);
    want_enable0 = traffic && next_select(0);
    want_enable1 = traffic && next_select(1);
    want_address1 = 9'($urandom_range(0, 511));
    want_address0 = 9'($urandom_range(0, 511));
    want_write0 = $urandom_range(0, 2) != 0;
    if (want_enable1 && want_address0 == want_address1)
      want_address0 = want_address0 + 9'd1;
    want_mask0 = 4'($urandom_range(1, 15));
    want_data0 = $urandom;
  endtask

  // EDGE COUNT AT THE MACRO PINS
  int pin_edges [2] = '{0, 0};

  always @(posedge u_dut.u_macro.clk0)
    pin_edges[0]++;

  always @(posedge u_dut.u_macro.clk1)
    pin_edges[1]++;

  // An edge passes a gate when its enable was high during the low phase before it, so the rule is
  // evaluated at each falling edge and compared with the edge count at the next one. Out of reset a
  // port takes an edge in every selected cycle and in the cycle after it, and no other. In reset and
  // in scan shift every edge passes.
  bit selected_last [2] = '{1'b0, 1'b0};
  bit expect_edge [2] = '{1'b1, 1'b1};
  string expect_reason [2] = '{"", ""};
  bit armed = 1'b0;
  int edges_before [2] = '{0, 0};

  always @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      selected_last[0] <= 1'b0;
      selected_last[1] <= 1'b0;
    end else begin
      selected_last[0] <= enable0;
      selected_last[1] <= enable1;
    end
  end

  always @(negedge clock) begin
    bit selected [2];
    int edges;
    selected[0] = enable0;
    selected[1] = enable1;
    for (int port = 0; port < 2; port++) begin
      edges = pin_edges[port] - edges_before[port];
      if (armed && edges != int'(expect_edge[port]))
        fail($sformatf("port %0d: %0d clock edges at the macro in a cycle %s, expected %0d", port, edges,
                       expect_reason[port], int'(expect_edge[port])));
      edges_seen[port] += edges;
      edges_before[port] = pin_edges[port];
      expect_edge[port] = !reset_n || test_enable || selected[port] || selected_last[port];
      if (!reset_n)
        expect_reason[port] = "in reset";
      else if (test_enable)
        expect_reason[port] = "in scan shift";
      else if (selected[port])
        expect_reason[port] = "with the port selected";
      else if (selected_last[port])
        expect_reason[port] = "after a selected cycle";
      else
        expect_reason[port] = "with the port idle";
      if (reset_n && selected[port])
        accesses_seen[port]++;
    end
    if (armed)
      cycles_checked++;
    armed = 1'b1;
  end

  // READ DATA
  // A read selected in cycle n gives its word in cycle n+1, after the falling edge.
  bit          read_pending [2] = '{1'b0, 1'b0};
  logic [8:0]  read_address [2];

  always @(posedge clock) begin
    logic [31:0] got [2];
    got[0] = read_data0;
    got[1] = read_data1;
    for (int port = 0; port < 2; port++) begin
      if (read_pending[port] && reset_n && !test_enable && known[read_address[port]]) begin
        reads_checked++;
        if (got[port] !== memory[read_address[port]])
          fail($sformatf("port %0d: read of word %0d gives %08h, expected %08h", port, read_address[port],
                         got[port], memory[read_address[port]]));
      end
    end
    read_pending[0] = reset_n && enable0 && !write0;
    read_address[0] = address0;
    read_pending[1] = reset_n && enable1;
    read_address[1] = address1;
    if (reset_n && !test_enable && enable0 && write0) begin
      for (int lane = 0; lane < 4; lane++)
        if (mask0[lane])
          memory[address0][8*lane +: 8] = write_data0[8*lane +: 8];
      if (mask0 == 4'hF)
        known[address0] = 1'b1;
    end
  end

  // SEQUENCE
  // Inputs change at the falling edge, so that every simulator samples them settled, and the resets
  // at 30% of the cycle.
  task automatic run_cycles(input int count, input bit traffic);
    repeat (count) begin
      @(negedge clock);
      pick_accesses(traffic);
    end
  endtask

  task automatic reset_pulse(input int cycles);
    @(posedge clock);
    #(PERIOD * 0.3);
    reset_n = 1'b0;
    repeat (cycles) @(posedge clock);
    #(PERIOD * 0.3);
    reset_n = 1'b1;
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    pick_accesses(1'b0);

    // Reset from power-up with the clock running
    repeat (RESET_CYCLES) @(posedge clock);
    #(PERIOD * 0.3);
    reset_n = 1'b1;

    // Whole words first, so that reads have known data
    for (int address = 0; address < 512; address++) begin
      @(negedge clock);
      pick_accesses(1'b0);
      want_enable0 = 1'b1;
      want_write0 = 1'b1;
      want_mask0 = 4'hF;
      want_address0 = 9'(address);
    end
    run_cycles(8, 1'b0);

    // Traffic, a reset in mid-traffic with an access in the first cycle after it, more traffic
    run_cycles(TRAFFIC_CYCLES, 1'b1);
    fork
      reset_pulse(RESET_CYCLES);
      run_cycles(RESET_CYCLES + 1, 1'b1);
    join
    pick_accesses(1'b1);
    want_enable0 = 1'b1;
    want_write0 = 1'b0;
    want_enable1 = 1'b1;
    run_cycles(TRAFFIC_CYCLES, 1'b1);

    // Scan shift opens every gate
    test_enable = 1'b1;
    run_cycles(SHIFT_CYCLES, 1'b0);
    test_enable = 1'b0;
    run_cycles(SHIFT_CYCLES, 1'b1);
    run_cycles(4, 1'b0);

    $display("port 0: %0d edges for %0d selected cycles; port 1: %0d edges for %0d selected cycles",
             edges_seen[0], accesses_seen[0], edges_seen[1], accesses_seen[1]);
    $display("%0d cycles and %0d reads checked", cycles_checked, reads_checked);
    if (reads_checked < 1000 || accesses_seen[0] < 1000 || accesses_seen[1] < 1000)
      fail("too few accesses checked");
    if (errors == 0)
      $display("PORT GATE PASS");
    else begin
      $display("PORT GATE FAIL (%0d errors)", errors);
      $error("port gate check failed");
    end
    $finish;
  end

endmodule
