// Four-state reset check
`timescale 1ns / 1ps

module lfr_engine_xcheck_tb;

  localparam real CLK_PERIOD = 12.0;
  localparam real RING_PERIOD = 50.0;
  localparam real RING_OFFSET = 7.3;
  localparam real RESET_START = 47.0;
  localparam real CORE_RESET_LENGTH = 3 * CLK_PERIOD;
  localparam real RING_RESET_LENGTH = 3 * RING_PERIOD;
  localparam int CHECK_CYCLES = 800;
  localparam int PROGRESS_CYCLES = 100;
  localparam int REPORT_LIMIT = 10;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;

  // Every input other than the clocks powers up unknown
  logic        rst_n;
  logic [63:0] view_data;
  logic        view_valid;
  logic        view_first;
  logic        view_ready;
  logic [23:0] out_data;
  logic        out_valid;
  logic        out_credit;
  logic        ring_rst_n;
  logic        ring_in;
  logic        ring_shift;
  logic        ring_update;
  logic        ring_out;
  logic        scan_en;
  logic        scan_mode;
  logic [8:0]  scan_in;
  logic [8:0]  scan_out;

  string       fault;
  bit          core_asserted;
  bit          core_running;
  bit          ring_asserted;
  bit          ring_running;
  int          core_cycle;
  int          core_low_edges;
  int          ring_low_edges;
  int          errors;

  lfr_engine dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .view_data   (view_data),
    .view_valid  (view_valid),
    .view_first  (view_first),
    .view_ready  (view_ready),
    .out_data    (out_data),
    .out_valid   (out_valid),
    .out_credit  (out_credit),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_in     (ring_in),
    .ring_shift  (ring_shift),
    .ring_update (ring_update),
    .ring_out    (ring_out),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Clocks
  // The ring clock starts off the core clock's grid, so that no two edges coincide.
  always #(CLK_PERIOD / 2) clk = !clk;

  initial begin
    #(RING_OFFSET);
    forever #(RING_PERIOD / 2) ring_clk = !ring_clk;
  end

  // Report one mismatch
  task automatic report(input string domain, input string name, input string expected, input logic [23:0] value);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("[xcheck] ERROR %t %s: %s is %0h, expected %s", $realtime, domain, name, value, expected);
    end
  endtask

  // Fault selection
  initial begin
    $timeformat(-9, 1, " ns", 1);
    if (!$value$plusargs("fault=%s", fault)) begin
      fault = "none";
    end
    if (fault != "none" && fault != "core_reset" && fault != "ring_reset") begin
      $display("[xcheck] ERROR unknown fault %s", fault);
      $display("XCHECK FAIL");
      $finish(0);
    end
    $display("[xcheck] fault: %s", fault);
  end

  // Core reset at its minimum length
  initial begin
    #(RESET_START);
    if (fault == "core_reset") begin
      rst_n = 1'b1;
      $display("[xcheck] %t: rst_n never asserted (fault)", $realtime);
    end else begin
      rst_n = 1'b0;
      core_asserted = 1'b1;
      $display("[xcheck] %t: rst_n asserted, every other input unknown", $realtime);
    end
    #(CORE_RESET_LENGTH - CLK_PERIOD / 2);

    // Set the static mode pins before either reset is released
    // scan_mode selects the reset source, so an unknown value at the release would be illegal.
    scan_en = 1'b0;
    scan_mode = 1'b0;
    #(CLK_PERIOD / 2);

    if (core_asserted) begin
      rst_n = 1'b1;
      $display("[xcheck] %t: rst_n released after %0d rising edges of clk", $realtime, core_low_edges);
    end

    // Keep the stream and credit inputs unknown until cycle 0, because the core ignores them before it
    @(posedge clk);
    @(posedge clk);
    core_running = 1'b1;
    $display("[xcheck] %t: core cycle 0", $realtime);
    #1;
    view_valid = 1'b0;
    out_credit = 1'b0;
  end

  // Ring reset at its minimum length
  initial begin
    #(RESET_START);
    if (fault == "ring_reset") begin
      ring_rst_n = 1'b1;
      $display("[xcheck] %t: ring_rst_n never asserted (fault)", $realtime);
    end else begin
      ring_rst_n = 1'b0;
      ring_asserted = 1'b1;
      $display("[xcheck] %t: ring_rst_n asserted", $realtime);
      #(RING_RESET_LENGTH);
      ring_rst_n = 1'b1;
      $display("[xcheck] %t: ring_rst_n released after %0d rising edges of ring_clk", $realtime, ring_low_edges);
    end

    // Keep the ring controls unknown until cycle 0 of the ring
    @(posedge ring_clk);
    @(posedge ring_clk);
    ring_running = 1'b1;
    $display("[xcheck] %t: ring cycle 0", $realtime);
    #1;
    ring_shift = 1'b0;
    ring_update = 1'b0;
  end

  // Count reset edges
  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      core_low_edges++;
    end
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n === 1'b0) begin
      ring_low_edges++;
    end
  end

  // Check the core outputs in the middle of every cycle
  // view_data, view_first, ring_in and scan_in stay unknown throughout, because the engine reads
  // them only with a beat that moves, with a shift, or in a scan shift.
  // The core enters reset at the second rising edge of clk that samples rst_n low.
  always @(negedge clk) begin
    if (core_asserted && !core_running && core_low_edges >= 2) begin
      if (view_ready !== 1'b0) report("core reset", "view_ready", "0", 24'(view_ready));
      if (out_valid !== 1'b0) report("core reset", "out_valid", "0", 24'(out_valid));
      if (out_data !== 24'h0) report("core reset", "out_data", "000000", out_data);
    end

    if (core_running) begin
      core_cycle++;
      if ($isunknown(view_ready)) begin
        report("core", "view_ready", "known", 24'(view_ready));
      end else if (view_ready !== 1'b1) begin
        report("core", "view_ready", "1 with both halves free", 24'(view_ready));
      end
      if ($isunknown(out_valid)) begin
        report("core", "out_valid", "known", 24'(out_valid));
      end else if (out_valid !== 1'b0) begin
        report("core", "out_valid", "0 with no tile sent", 24'(out_valid));
      end
      if ($isunknown(out_data)) begin
        report("core", "out_data", "known", out_data);
      end else if (out_data !== 24'h0) begin
        report("core", "out_data", "000000 before the first beat", out_data);
      end
      if (core_cycle % PROGRESS_CYCLES == 0) begin
        $display("[xcheck] core cycle %0d: view_ready %b out_valid %b out_data %h ring_out %b scan_out %b, %0d errors",
                 core_cycle, view_ready, out_valid, out_data, ring_out, scan_out, errors);
      end
    end

    if ((core_asserted || core_running) && $isunknown(scan_out)) begin
      report("scan", "scan_out", "known", 24'(scan_out));
    end
  end

  // Check the ring output in the middle of every ring cycle
  always @(negedge ring_clk) begin
    if (ring_asserted && !ring_running) begin
      if (ring_out !== 1'b0) report("ring reset", "ring_out", "0", 24'(ring_out));
    end

    if (ring_running) begin
      if ($isunknown(ring_out)) begin
        report("ring", "ring_out", "known", 24'(ring_out));
      end else if (ring_out !== 1'b0) begin
        report("ring", "ring_out", "0, bit 0 of the reset step", 24'(ring_out));
      end
    end
  end

  // Verdict
  initial begin
    wait (core_running && ring_running);
    wait (core_cycle == CHECK_CYCLES);
    $display("[xcheck] checked %0d core cycles, reset lengths %0d clk and %0d ring_clk edges", core_cycle, core_low_edges, ring_low_edges);
    if ((core_asserted && core_low_edges != 3) || (ring_asserted && ring_low_edges != 3)) begin
      $display("[xcheck] ERROR a reset was not held for exactly its minimum length");
      errors++;
    end
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("[xcheck] %0d errors", errors);
      $display("XCHECK FAIL");
    end
    $finish(0);
  end

  // Watchdog
  initial begin
    #(RESET_START + RING_RESET_LENGTH + 4 * RING_PERIOD + (CHECK_CYCLES + 100) * CLK_PERIOD);
    $display("[xcheck] ERROR watchdog expired");
    $display("XCHECK FAIL");
    $finish(0);
  end

endmodule
