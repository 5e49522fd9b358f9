// Event counters at any EVENT_COUNTERS
`timescale 1ns / 1ps

module tb_evcnt;
  import sshub_pkg::*;

  parameter int EVENT_COUNTERS = 8;

  logic              clk;
  logic              rst_n;
  logic              scan_en;
  logic [EVENTS-1:0] ev [PORTS];
  logic              sel_we;
  logic [1:0]        port;
  logic [3:0]        index;
  logic [3:0]        sel_wdata;
  logic              clear;
  logic [31:0]       count;
  logic [3:0]        sel;

  initial begin
    clk = 1'b0;
    forever #4 clk = !clk;
  end

  sshub_evcnt #(
    .EVENT_COUNTERS (EVENT_COUNTERS)
  ) u_evcnt (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .ev        (ev),
    .sel_we    (sel_we),
    .port      (port),
    .index     (index),
    .sel_wdata (sel_wdata),
    .clear     (clear),
    .count     (count),
    .sel       (sel)
  );

  int    passed;
  int    failed;
  int    errors;
  string current;
  string inject;

  // Expected state
  int unsigned expect_count [PORTS][EVENT_COUNTERS];
  logic [3:0]  expect_sel   [PORTS][EVENT_COUNTERS];

  function automatic void check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      if (errors < 20) begin
        $display("  error in %s: %s", current, what);
      end
    end
  endfunction

  task automatic cycles(input int n);
    repeat (n) @(posedge clk);
    #1;
  endtask

  // The read path is registered: the value is valid one cycle after the address
  task automatic read_counter(input int p, input int k, output logic [31:0] value, output logic [3:0] select);
    port  = 2'(p);
    index = 4'(k);
    cycles(1);
    value  = count;
    select = sel;
  endtask

  task automatic compare_all(input string what);
    logic [31:0] value;
    logic [3:0]  select;
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < EVENT_COUNTERS; k++) begin
        read_counter(p, k, value, select);
        check(value == expect_count[p][k], $sformatf("%s: port %0d counter %0d is %0d, expected %0d", what, p + 1, k, value, expect_count[p][k]));
        check(select == expect_sel[p][k], $sformatf("%s: port %0d counter %0d select %0d, expected %0d", what, p + 1, k, select, expect_sel[p][k]));
      end
    end
  endtask

  // Drive one cycle of events and account for them. The selected event is
  // registered before it counts, so the count follows one cycle later.
  task automatic events_cycle(input logic [EVENTS-1:0] vector [PORTS]);
    for (int p = 0; p < PORTS; p++) begin
      ev[p] = vector[p];
      for (int k = 0; k < EVENT_COUNTERS; k++) begin
        if (vector[p][expect_sel[p][k]]) begin
          expect_count[p][k]++;
        end
      end
    end
    cycles(1);
    for (int p = 0; p < PORTS; p++) begin
      ev[p] = '0;
    end
  endtask

  task automatic reset_all();
    rst_n     = 1'b1;
    #1;
    rst_n     = 1'b0;
    scan_en   = 1'b0;
    sel_we    = 1'b0;
    clear     = 1'b0;
    port      = 2'd0;
    index     = 4'd0;
    sel_wdata = 4'd0;
    for (int p = 0; p < PORTS; p++) begin
      ev[p] = '0;
      for (int k = 0; k < EVENT_COUNTERS; k++) begin
        expect_count[p][k] = 0;
        expect_sel[p][k]   = 4'(k % EVENTS);
      end
    end
    cycles(3);
    rst_n = 1'b1;
    cycles(2);
  endtask

  task automatic test_counting();
    logic [EVENTS-1:0] vector [PORTS];
    logic [31:0]       value;
    logic [3:0]        select;

    compare_all("after reset");

    // New selects for every counter
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < EVENT_COUNTERS; k++) begin
        port      = 2'(p);
        index     = 4'(k);
        sel_wdata = 4'($urandom);
        sel_we    = 1'b1;
        expect_sel[p][k] = sel_wdata;
        cycles(1);
        sel_we = 1'b0;
      end
    end
    cycles(2);

    // Random events on every port
    for (int t = 0; t < 2000; t++) begin
      for (int p = 0; p < PORTS; p++) begin
        vector[p] = EVENTS'($urandom) & EVENTS'($urandom);
      end
      events_cycle(vector);
    end
    cycles(2);
    if (inject == "counting") begin
      ev[2] = '1;
      cycles(1);
      ev[2] = '0;
      cycles(2);
    end
    compare_all("after random events");

    // Clear every second counter; an event in the cycle of the clear is
    // counted after it
    for (int p = 0; p < PORTS; p++) begin
      for (int k = 0; k < EVENT_COUNTERS; k += 2) begin
        port  = 2'(p);
        index = 4'(k);
        clear = 1'b1;
        ev[p] = '1;
        for (int j = 0; j < EVENT_COUNTERS; j++) begin
          expect_count[p][j]++;
        end
        expect_count[p][k] = 1;
        cycles(1);
        clear = 1'b0;
        ev[p] = '0;
        cycles(1);
      end
    end
    cycles(2);
    compare_all("after clears");

    // Addresses beyond the counters read zero
    if (EVENT_COUNTERS < 16) begin
      read_counter(1, EVENT_COUNTERS, value, select);
      check(value == 0 && select == 0, "counter beyond EVENT_COUNTERS reads nonzero");
    end
  endtask

  // Each counter has its own clock gate, closed while nothing happens and
  // opened by scan_en without changing the count
  int gated_edges;

  always @(posedge u_evcnt.g_port[1].g_counter[0].u_counter.gclk) begin
    gated_edges++;
  end

  task automatic test_gating();
    gated_edges = 0;
    if (inject == "gating") begin
      ev[1] = '1;
      cycles(1);
      ev[1] = '0;
    end
    cycles(50);
    check(gated_edges == 0, $sformatf("%0d gated clock edges with no event", gated_edges));
    scan_en = 1'b1;
    cycles(50);
    scan_en = 1'b0;
    check(gated_edges >= 49, $sformatf("%0d gated clock edges with scan_en", gated_edges));
    compare_all("after scan_en");
  endtask

  task automatic start_test(input string name);
    reset_all();
    current = name;
    errors  = 0;
    $display("test %s (EVENT_COUNTERS %0d)", name, EVENT_COUNTERS);
  endtask

  task automatic finish_test();
    if (errors == 0) begin
      passed++;
      $display("PASS %s", current);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", current, errors);
    end
  endtask

  initial begin
    passed = 0;
    failed = 0;
    if (!$value$plusargs("inject=%s", inject)) begin
      inject = "";
    end
    if (inject == "" || inject == "counting") begin
      start_test("counting");
      test_counting();
      finish_test();
    end
    if (inject == "" || inject == "gating") begin
      start_test("gating");
      test_gating();
      finish_test();
    end
    $display("tb_evcnt: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
