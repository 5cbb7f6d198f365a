// Refocus engine testbench

module lfr_engine_tb;

  localparam int IMAGE_BEATS = 756;
  localparam int IMAGE_MAX = 16;
  localparam int CONFIG_WORDS = 14;
  localparam int CONTROL_MAX = 4096;
  localparam int RING_CONTROL_MAX = 8192;
  localparam int SEGMENT_MAX = 256;
  localparam int OUTPUT_MAX = 16384;
  localparam int RING_OUT_MAX = 16384;
  localparam int DUE_SLOTS = 256;
  localparam int ERROR_LIMIT = 10;
  localparam int PROGRESS_CYCLES = 10000;

  // Time grid in steps of 0.1 ns, as in the reference model
  // Each clock first rises half a period after the start; inputs change 1.0 ns after a rising edge and
  // outputs are sampled 1.0 ns before the falling edge. ring_clk first rises at 26.5 ns. clk runs at
  // +period_ns and ring_clk at +ring_period_ns, 50 ns unless a run says otherwise: 12.0 ns and 50 ns
  // give 120 and 500 steps.
  localparam real STEP_NS = 0.1;
  localparam int DRIVE_STEPS = 10;
  localparam int RING_EDGE = 265;
  localparam int RING_DRIVE = DRIVE_STEPS;
  localparam int CLK_DRIVE = DRIVE_STEPS;
  localparam int BASE_CLK_PERIOD = 120;
  localparam int BASE_RING_PERIOD = 500;

  // Ports
  logic        clk;
  logic        rst_n;
  logic [63:0] view_data;
  logic        view_valid;
  logic        view_first;
  logic        view_ready;
  logic [23:0] out_data;
  logic        out_valid;
  logic        out_credit;
  logic        ring_clk;
  logic        ring_rst_n;
  logic        ring_in;
  logic        ring_shift;
  logic        ring_update;
  logic        ring_out;
  logic        scan_en;
  logic        scan_mode;
  logic [8:0]  scan_in;
  logic [8:0]  scan_out;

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

  // Case data
  logic [63:0] images        [IMAGE_MAX * IMAGE_BEATS];
  logic [31:0] config_words  [CONFIG_WORDS];
  logic [47:0] controls      [CONTROL_MAX];
  logic [27:0] ring_controls [RING_CONTROL_MAX];
  logic [31:0] segments      [SEGMENT_MAX];
  logic [55:0] outputs       [OUTPUT_MAX];
  logic [27:0] ring_outs     [RING_OUT_MAX];

  int cycles;
  int control_count;
  int ring_control_count;
  int segment_count;
  int output_count;
  int ring_out_count;
  int ring_cycles;
  int beats_expected;
  int pool;
  int grant_offset;
  int credit_delay;
  int figure_tiles;
  int figure_first;
  int figure_last;

  string test;
  string cases;
  real   period_ns;
  real   ring_period_ns;
  real   unit;
  int    clk_period;
  int    clk_edge;
  int    clk_sample;
  int    ring_period;
  int    ring_sample;
  logic [31:0] case_periods [2];

  // Bench state
  logic        stopped;
  int          errors;
  int          beats;
  int          figure_first_cycle;
  int          figure_last_cycle;
  logic        seen_reset;
  int          high_count;
  logic [1:0]  rst_n_before;
  logic        core_reset_seen;
  int          owed;
  int          due [DUE_SLOTS];
  int          segment;
  int          beat_index;
  int          control_next;
  int          ring_control_next;
  int          output_next;
  int          ring_out_next;
  logic [7:0]  flags;
  logic [7:0]  period;
  logic [7:0]  on;
  logic        junk;
  logic [55:0] expected;
  logic [27:0] ring_expected;

  function automatic real grid(int base, int step, int index, int offset);
    return unit * (real'(base) + real'(step) * real'(index) + real'(offset));
  endfunction

  task automatic wait_until(real moment);
    if (moment > $realtime)
      #(moment - $realtime);
  endtask

  task automatic finish_run(string reason);
    // The simulator ends the run at the end of the time step, and the caller goes on until then:
    // only the first verdict is printed
    if (stopped)
      return;
    stopped = 1'b1;
    if (reason != "")
      $display("ERROR %s", reason);
    if (errors == 0 && reason == "")
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  task automatic report(string message);
    errors++;
    $display("ERROR %s", message);
    if (errors >= ERROR_LIMIT)
      finish_run("too many errors");
  endtask

  // A period in grid steps: a whole even number of them above two drive offsets, so that its half is on the grid
  task automatic period_steps(input string name, input real ns, output int count);
    count = int'(ns / STEP_NS);
    if (count % 2 != 0 || count <= 2 * DRIVE_STEPS || (real'(count) * STEP_NS - ns) > 1.0e-9
        || (ns - real'(count) * STEP_NS) > 1.0e-9)
      finish_run($sformatf("%s period %.4f ns is not an even number of 0.1 ns steps above 2.0 ns", name, ns));
  endtask

  // Case folder of the clock periods: tests/cases/ at 12.0 ns and 50 ns, else tests/cases_Nns/ for clk
  // at N ns, unless +cases= names one. A folder made at other periods than those holds periods.hex.
  task automatic choose_cases();
    int    handle;
    string source;
    if (!$value$plusargs("cases=%s", cases)) begin
      if (clk_period == BASE_CLK_PERIOD && ring_period == BASE_RING_PERIOD)
        cases = "tests/cases/";
      else if (clk_period % 10 == 0 && ring_period == BASE_RING_PERIOD)
        cases = $sformatf("tests/cases_%0dns/", clk_period / 10);
      else
        finish_run($sformatf("no case folder for clk at %.1f ns and ring_clk at %.1f ns: give +cases=", period_ns,
                             ring_period_ns));
    end
    case_periods[0] = BASE_CLK_PERIOD;
    case_periods[1] = BASE_RING_PERIOD;
    source = "no periods.hex";
    handle = $fopen({cases, "periods.hex"}, "r");
    if (handle != 0) begin
      $fclose(handle);
      $readmemh({cases, "periods.hex"}, case_periods);
      source = "periods.hex";
    end
    if (int'(case_periods[0]) != clk_period || int'(case_periods[1]) != ring_period)
      finish_run($sformatf("cases in %s (%s) are for clk at %.1f ns and ring_clk at %.1f ns, not %.1f and %.1f ns",
                           cases, source, STEP_NS * real'(case_periods[0]), STEP_NS * real'(case_periods[1]),
                           period_ns, ring_period_ns));
  endtask

  // Load a case
  task automatic load_case();
    string folder;
    folder = {cases, test, "/"};
    $readmemh("tests/cases/images.hex", images);
    $readmemh({folder, "config.hex"}, config_words);
    $readmemh({folder, "control.hex"}, controls);
    $readmemh({folder, "ring_control.hex"}, ring_controls);
    $readmemh({folder, "segments.hex"}, segments);
    $readmemh({folder, "outputs.hex"}, outputs);
    $readmemh({folder, "ring_out.hex"}, ring_outs);
    cycles             = int'(config_words[0]);
    control_count      = int'(config_words[1]);
    ring_control_count = int'(config_words[2]);
    segment_count      = int'(config_words[3]);
    output_count       = int'(config_words[4]);
    ring_out_count     = int'(config_words[5]);
    ring_cycles        = int'(config_words[6]);
    beats_expected     = int'(config_words[7]);
    pool               = int'(config_words[8]);
    grant_offset       = int'(config_words[9]);
    credit_delay       = int'(config_words[10]);
    figure_tiles       = int'(config_words[11]);
    figure_first       = int'(config_words[12]);
    figure_last        = int'(config_words[13]);
    if (cycles <= 0 || control_count <= 0 || output_count <= 0 || ring_out_count <= 0
        || control_count > CONTROL_MAX || ring_control_count > RING_CONTROL_MAX
        || segment_count > SEGMENT_MAX || output_count > OUTPUT_MAX || ring_out_count > RING_OUT_MAX
        || credit_delay < 1 || credit_delay >= DUE_SLOTS)
      finish_run({"case ", test, " is missing or malformed"});
  endtask

  // Clocks
  task automatic run_clk();
    for (int index = 0; ; index++) begin
      wait_until(grid(clk_edge, clk_period, index, 0));
      clk = 1'b1;
      wait_until(grid(clk_edge, clk_period, index, clk_period / 2));
      clk = 1'b0;
    end
  endtask

  task automatic run_ring_clk();
    for (int index = 0; ; index++) begin
      wait_until(grid(RING_EDGE, ring_period, index, 0));
      ring_clk = 1'b1;
      wait_until(grid(RING_EDGE, ring_period, index, ring_period / 2));
      ring_clk = 1'b0;
    end
  endtask

  // Ring controller
  task automatic run_ring();
    logic [3:0] action;
    logic       known;
    action = 4'd0;
    for (int index = 0; ; index++) begin
      wait_until(grid(RING_EDGE, ring_period, index, RING_DRIVE));

      // Take the actions of this ring cycle
      while (ring_control_next < ring_control_count && int'(ring_controls[ring_control_next][27:4]) <= index) begin
        action = ring_controls[ring_control_next][3:0];
        ring_control_next++;
      end
      if (action[3]) begin
        ring_shift  = 1'($urandom);
        ring_in     = 1'($urandom);
        ring_update = 1'($urandom);
      end else begin
        ring_shift  = action[0];
        ring_in     = action[1];
        ring_update = action[2];
      end

      // Compare ring_out
      wait_until(grid(RING_EDGE, ring_period, index, ring_sample));
      if (index < ring_cycles) begin
        while (ring_out_next + 1 < ring_out_count && int'(ring_outs[ring_out_next + 1][27:4]) <= index)
          ring_out_next++;
        ring_expected = ring_outs[ring_out_next];
        known = ring_expected[1];
        if (known && ring_out !== ring_expected[0])
          report($sformatf("ring cycle %0d: ring_out %b, expected %b", index, ring_out, ring_expected[0]));
      end
    end
  endtask

  // Stop a run that does not end
  task automatic run_watchdog();
    wait_until(grid(clk_edge, clk_period, cycles + 1000, 0));
    finish_run("watchdog: the run did not end");
  endtask

  // Encoder: grant the pool after reset, return each credit after its beat
  task automatic drive_credit(int cycle);
    if (!flags[0]) begin
      seen_reset = 1'b1;
      high_count = 0;
      owed = 0;
      for (int slot = 0; slot < DUE_SLOTS; slot++)
        due[slot] = 0;
    end else begin
      if (high_count < 1000)
        high_count++;
      if (seen_reset && high_count == 3 + grant_offset)
        owed += pool;
    end
    owed += due[cycle % DUE_SLOTS];
    due[cycle % DUE_SLOTS] = 0;
    if (junk) begin
      out_credit = 1'($urandom);
    end else if (flags[3]) begin
      out_credit = 1'b1;
    end else if (owed > 0 && !flags[4]) begin
      out_credit = 1'b1;
      owed--;
    end else begin
      out_credit = 1'b0;
    end
  endtask

  // Decoder: offer the next beat in the cycles that the pattern allows
  task automatic drive_view(int cycle);
    logic willing;
    int   image;
    willing = (cycle % ((period == 8'd0) ? 1 : int'(period))) < int'(on);
    if (junk) begin
      view_valid = 1'($urandom);
      view_first = 1'($urandom);
      view_data  = {$urandom, $urandom};
    end else if (willing && segment < segment_count) begin
      image      = int'(segments[segment][31:24]);
      view_valid = 1'b1;
      view_first = (beat_index == 0);
      view_data  = images[image * IMAGE_BEATS + beat_index];
    end else begin
      view_valid = 1'b0;
      view_first = 1'b0;
      view_data  = 64'd0;
    end
  endtask

  task automatic next_view_beat();
    if (beat_index == int'(segments[segment][11:0])) begin
      segment++;
      if (segment < segment_count)
        beat_index = int'(segments[segment][23:12]);
    end else begin
      beat_index++;
    end
  endtask

  // Compare the clk-domain outputs of one cycle
  task automatic check_outputs(int cycle);
    logic known;
    logic in_reset;
    while (output_next + 1 < output_count && int'(outputs[output_next + 1][55:32]) <= cycle)
      output_next++;
    expected = outputs[output_next];
    known = expected[26];
    // Both synchronizer stages sample rst_n, so the core is in reset two cycles after each level
    in_reset = seen_reset && !rst_n_before[1];

    if (in_reset && (view_ready !== 1'b0 || out_valid !== 1'b0))
      report($sformatf("cycle %0d: view_ready %b, out_valid %b during reset", cycle, view_ready, out_valid));
    if (!known)
      return;
    if (view_ready !== expected[25])
      report($sformatf("cycle %0d: view_ready %b, expected %b", cycle, view_ready, expected[25]));
    if (out_valid !== expected[24])
      report($sformatf("cycle %0d: out_valid %b, expected %b (beat %0d)", cycle, out_valid, expected[24], beats));
    else if (out_data !== expected[23:0] && out_valid)
      report($sformatf("cycle %0d: beat %0d out_data %06h, expected %06h", cycle, beats, out_data, expected[23:0]));
    else if (out_data !== expected[23:0])
      report($sformatf("cycle %0d: out_data %06h while out_valid is low, expected %06h", cycle, out_data,
                       expected[23:0]));
  endtask

  // Core domain
  initial begin : main
    clk         = 1'b0;
    ring_clk    = 1'b0;
    rst_n       = 1'b1;
    ring_rst_n  = 1'b1;
    ring_in     = 1'b0;
    ring_shift  = 1'b0;
    ring_update = 1'b0;
    view_data   = 64'd0;
    view_valid  = 1'b0;
    view_first  = 1'b0;
    out_credit  = 1'b0;
    scan_en     = 1'b0;
    scan_mode   = 1'b0;
    scan_in     = 9'd0;
    stopped            = 1'b0;
    errors             = 0;
    beats              = 0;
    figure_first_cycle = 0;
    figure_last_cycle  = 0;
    seen_reset         = 1'b0;
    high_count         = 0;
    rst_n_before       = 2'b11;
    core_reset_seen    = 1'b0;
    owed               = 0;
    segment            = 0;
    beat_index         = 0;
    control_next       = 0;
    ring_control_next  = 0;
    output_next        = 0;
    ring_out_next      = 0;
    flags              = 8'h03;
    period             = 8'd1;
    on                 = 8'd0;
    junk               = 1'b0;
    expected           = 56'd0;
    ring_expected      = 28'd0;
    for (int slot = 0; slot < DUE_SLOTS; slot++)
      due[slot] = 0;

    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 12.0;
    if (!$value$plusargs("ring_period_ns=%f", ring_period_ns))
      ring_period_ns = 50.0;
    unit = STEP_NS;
    period_steps("clk", period_ns, clk_period);
    period_steps("ring_clk", ring_period_ns, ring_period);
    clk_edge    = clk_period / 2;
    clk_sample  = clk_period / 2 - DRIVE_STEPS;
    ring_sample = ring_period / 2 - DRIVE_STEPS;
    choose_cases();
    if (!stopped)
      load_case();
    if (stopped)
      disable main;
    if (segment_count > 0)
      beat_index = int'(segments[0][23:12]);
    $display("lfr_engine_tb: test %s, clk %.3f ns, ring_clk %.3f ns, cases %s, %0d cycles, %0d beats", test,
             unit * real'(clk_period), unit * real'(ring_period), cases, cycles, beats_expected);

    fork
      run_clk();
      run_ring_clk();
      run_ring();
      run_watchdog();
    join_none

    for (int cycle = 0; cycle < cycles; cycle++) begin
      wait_until(grid(clk_edge, clk_period, cycle, CLK_DRIVE));

      // Apply the controls of this cycle
      while (control_next < control_count && int'(controls[control_next][47:24]) <= cycle) begin
        flags  = controls[control_next][23:16];
        period = controls[control_next][15:8];
        on     = controls[control_next][7:0];
        control_next++;
      end
      junk = flags[2];
      rst_n_before = {rst_n_before[0], rst_n};
      // Outputs count only once the core has been in reset, two cycles after rst_n first falls
      if (!rst_n_before[1])
        core_reset_seen = 1'b1;
      rst_n      = flags[0];
      ring_rst_n = flags[1];
      drive_credit(cycle);
      drive_view(cycle);

      // Sample and compare
      wait_until(grid(clk_edge, clk_period, cycle, clk_sample));
      check_outputs(cycle);
      if (view_valid && view_ready && !junk && segment < segment_count)
        next_view_beat();
      if (out_valid && core_reset_seen) begin
        if (beats == figure_first)
          figure_first_cycle = cycle;
        if (beats == figure_last)
          figure_last_cycle = cycle;
        beats++;
        due[(cycle + credit_delay) % DUE_SLOTS]++;
      end
      if (cycle % PROGRESS_CYCLES == PROGRESS_CYCLES - 1)
        $display("cycle %0d: %0d of %0d beats, %0d errors", cycle + 1, beats, beats_expected, errors);
    end

    // Results
    if (beats != beats_expected)
      report($sformatf("%0d beats seen, %0d expected", beats, beats_expected));
    if (figure_tiles > 1 && beats > figure_last)
      $display("FIGURE lane_cycles %.2f", real'(figure_last_cycle - figure_first_cycle) * 10.0
               / (320.0 * real'(figure_tiles - 1)));
    $display("test %s: %0d cycles, %0d beats, %0d errors", test, cycles, beats, errors);
    finish_run("");
  end

endmodule
