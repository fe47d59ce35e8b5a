`timescale 1ps / 10fs

module clock_controller_tb;

  localparam int TEST_PERIOD = 10000;
  localparam int FIRST_EDGE = 137;
  localparam int FUNCTIONAL_WINDOW = 8;
  localparam int SHIFT_WINDOW = 2;
  localparam int REQUESTS = 2;
  localparam int SETTLE_LIMIT = 10;

  typedef struct {
    logic mode_from;
    logic scan_from;
    logic mode_to;
    logic scan_to;
    string name;
  } transition_t;

  localparam int TRANSITIONS = 8;

  transition_t transitions [TRANSITIONS] = '{
    '{1'b0, 1'b1, 1'b1, 1'b1, "func-shift(test_mode)"},
    '{1'b1, 1'b1, 1'b0, 1'b1, "shift-func(test_mode)"},
    '{1'b0, 1'b0, 1'b1, 1'b0, "func-capture"},
    '{1'b1, 1'b0, 1'b0, 1'b0, "capture-func"},
    '{1'b1, 1'b1, 1'b1, 1'b0, "shift-capture"},
    '{1'b1, 1'b0, 1'b1, 1'b1, "capture-shift"},
    '{1'b0, 1'b0, 1'b1, 1'b1, "func-shift(both)"},
    '{1'b1, 1'b1, 1'b0, 1'b0, "shift-func(both)"}
  };

  string domain;
  int functional_period;
  int sweep_step;
  int errors_limit;
  int mode_settle;

  // clocks
  logic functional_clock = 1'b0;
  logic test_clock_free = 1'b0;
  logic test_clock_run = 1'b0;
  wire test_clock = test_clock_free & test_clock_run;

  logic test_mode = 1'b0;
  logic scan_enable = 1'b0;
  logic capture = 1'b0;
  wire clock_out;

  clock_controller u_dut (
    .functional_clock(functional_clock),
    .test_clock(test_clock),
    .test_mode(test_mode),
    .scan_enable(scan_enable),
    .capture(capture),
    .clock_out(clock_out)
  );

  // power-up instances, one per mode, each starting from an unknown state
  logic power_up_active = 1'b1;
  wire power_up_clock = functional_clock & power_up_active;
  wire power_up_test_clock = ~test_clock_free & power_up_active;
  logic power_up_capture = 1'b0;
  wire [2:0] power_up_out;

  clock_controller u_power_up_func (
    .functional_clock(power_up_clock),
    .test_clock(1'b0),
    .test_mode(1'b0),
    .scan_enable(1'b0),
    .capture(1'b0),
    .clock_out(power_up_out[0])
  );

  clock_controller u_power_up_shift (
    .functional_clock(power_up_clock),
    .test_clock(power_up_test_clock),
    .test_mode(1'b1),
    .scan_enable(1'b1),
    .capture(1'b0),
    .clock_out(power_up_out[1])
  );

  clock_controller u_power_up_capture (
    .functional_clock(power_up_clock),
    .test_clock(1'b0),
    .test_mode(1'b1),
    .scan_enable(1'b0),
    .capture(power_up_capture),
    .clock_out(power_up_out[2])
  );

`ifdef CLOCK_SIM_SDF
  // layout delays on every controller of the testbench
  initial begin
    string sdf_file;
    if (!$value$plusargs("sdf=%s", sdf_file)) begin
      $fatal(1, "CLOCK_SIM_SDF is defined but no +sdf=FILE is given");
    end
    $sdf_annotate(sdf_file, u_dut);
    $sdf_annotate(sdf_file, u_power_up_func);
    $sdf_annotate(sdf_file, u_power_up_shift);
    $sdf_annotate(sdf_file, u_power_up_capture);
  end
`endif

  initial begin
    if (!$value$plusargs("domain=%s", domain)) domain = "mclk";
    if (!$value$plusargs("functional_period=%d", functional_period)) functional_period = 833;
    if (!$value$plusargs("sweep_step=%d", sweep_step)) sweep_step = 10;
    if (!$value$plusargs("errors_shown=%d", errors_limit)) errors_limit = 20;
    mode_settle = 16 * functional_period + TEST_PERIOD;
  end

  initial begin
    #(FIRST_EDGE);
    forever begin
      functional_clock = 1'b1;
      #(functional_period - functional_period / 2);
      functional_clock = 1'b0;
      #(functional_period / 2);
    end
  end

  initial begin
    #2000;
    forever begin
      test_clock_free = 1'b1;
      #(TEST_PERIOD / 2);
      test_clock_free = 1'b0;
      #(TEST_PERIOD / 2);
    end
  end

  // results
  int cases;
  int phases;
  int functional_total;
  int test_total;
  int requests;
  int runts;
  int malformed;
  int unknowns;
  int count_errors;
  int settle_errors;
  int errors_shown;
  string case_label = "power-up";

  function automatic void report(string kind, string detail, string label = "");
    if (errors_shown < errors_limit) begin
      $display("CLOCKSIM_ERROR %s %s case=%s time=%0t", domain, kind, label == "" ? case_label : label, $time);
      $display("  %s", detail);
    end
    errors_shown++;
  endfunction

  // phase measurement at the root
  bit checking;
  time last_change;
  logic last_level = 1'bx;
  int functional_pulses;
  int test_pulses;
  time pulse_rises [$];

  function automatic bit between(time width, int low_tenths, int high_tenths, int period);
    return width * 10 >= low_tenths * period && width * 10 <= high_tenths * period;
  endfunction

  // delays from the pins to the root and high phases at the root, as
  // smallest and largest value
  typedef enum int {FUNCTIONAL_RISE, FUNCTIONAL_FALL, TEST_RISE, TEST_FALL, FUNCTIONAL_HIGH, TEST_HIGH, MEASURES} measure_t;
  realtime measure_low [MEASURES];
  realtime measure_high [MEASURES];
  int measure_count [MEASURES];
  bit measuring_functional;
  bit measuring_test;
  realtime functional_pin_rise;
  realtime functional_pin_fall;
  realtime test_pin_rise;
  realtime test_pin_fall;
  realtime root_rise;

  function automatic void measure(measure_t which, realtime value);
    if (measure_count[which] == 0 || value < measure_low[which]) measure_low[which] = value;
    if (measure_count[which] == 0 || value > measure_high[which]) measure_high[which] = value;
    measure_count[which]++;
  endfunction

  function automatic string measured(measure_t which);
    if (measure_count[which] == 0) return "none";
    return $sformatf("%.1f:%.1f", measure_low[which], measure_high[which]);
  endfunction

  always @(posedge functional_clock) functional_pin_rise = $realtime;
  always @(negedge functional_clock) functional_pin_fall = $realtime;
  always @(posedge test_clock) test_pin_rise = $realtime;
  always @(negedge test_clock) test_pin_fall = $realtime;

  always @(posedge clock_out) begin
    root_rise = $realtime;
    if (measuring_functional) measure(FUNCTIONAL_RISE, $realtime - functional_pin_rise);
    if (measuring_test) measure(TEST_RISE, $realtime - test_pin_rise);
  end

  always @(negedge clock_out) begin
    if (measuring_functional) begin
      measure(FUNCTIONAL_FALL, $realtime - functional_pin_fall);
      measure(FUNCTIONAL_HIGH, $realtime - root_rise);
    end
    if (measuring_test) begin
      measure(TEST_FALL, $realtime - test_pin_fall);
      measure(TEST_HIGH, $realtime - root_rise);
    end
  end

  always @(clock_out) begin
    time width;
    width = $time - last_change;
    if (checking) begin
      if ($isunknown(clock_out)) begin
        unknowns++;
        report("unknown", "clock_out is not 0 or 1");
      end else if (!$isunknown(last_level)) begin
        phases++;
        if (width * 10 < 4 * functional_period) begin
          runts++;
          report("runt", $sformatf("%s phase of %0d ps", last_level ? "high" : "low", width));
        end
        if (last_level === 1'b1) begin
          if (between(width, 4, 6, functional_period)) begin
            functional_pulses++;
            functional_total++;
            pulse_rises.push_back(last_change);
          end else if (between(width, 4, 6, TEST_PERIOD)) begin
            test_pulses++;
            test_total++;
          end else begin
            malformed++;
            report("malformed", $sformatf("high phase of %0d ps is neither a functional nor a test pulse", width));
          end
        end
      end
    end
    last_change = $time;
    last_level = clock_out;
  end

  task automatic clear_counts();
    functional_pulses = 0;
    test_pulses = 0;
    pulse_rises.delete();
  endtask

  task automatic expect_counts(string what, int functional_expected, int test_expected);
    if (functional_pulses != functional_expected || test_pulses != test_expected) begin
      count_errors++;
      report("count", $sformatf("%s: %0d functional and %0d test pulses, expected %0d and %0d",
                                what, functional_pulses, test_pulses, functional_expected, test_expected));
    end
  endtask

  // tclk is started and stopped only while low, so it never has a short phase of its own
  task automatic stop_test_clock();
    if (test_clock_free) @(negedge test_clock_free);
    test_clock_run = 1'b0;
  endtask

  task automatic start_test_clock();
    if (test_clock_free) @(negedge test_clock_free);
    test_clock_run = 1'b1;
  endtask

  task automatic check_functional();
    @(negedge functional_clock);
    #(functional_period / 4);
    clear_counts();
    measuring_functional = 1'b1;
    repeat (FUNCTIONAL_WINDOW) @(negedge functional_clock);
    #(functional_period / 4);
    measuring_functional = 1'b0;
    expect_counts("func", FUNCTIONAL_WINDOW, 0);
  endtask

  task automatic check_shift();
    start_test_clock();
    @(negedge test_clock_free);
    #(functional_period / 4);
    clear_counts();
    measuring_test = 1'b1;
    repeat (SHIFT_WINDOW) @(negedge test_clock_free);
    #(functional_period / 4);
    measuring_test = 1'b0;
    expect_counts("shift", 0, SHIFT_WINDOW);
  endtask

  task automatic check_capture(int offset);
    for (int request = 0; request < REQUESTS; request++) begin
      @(posedge functional_clock);
      #((offset + request * 97) % functional_period);
      clear_counts();
      capture = 1'b1;
      requests++;
      repeat (8) @(posedge functional_clock);
      capture = 1'b0;
      repeat (6) @(posedge functional_clock);
      #(functional_period / 2);
      expect_counts("capture request", 2, 0);
      if (pulse_rises.size() == 2) begin
        if (!between(pulse_rises[1] - pulse_rises[0], 9, 11, functional_period)) begin
          count_errors++;
          report("rate", $sformatf("launch and capture rises %0d ps apart", pulse_rises[1] - pulse_rises[0]));
        end
      end
    end
  endtask

  task automatic run_case(int index, int offset, bit across_test_period, bit test_clock_running);
    transition_t transition;
    transition = transitions[index];
    cases++;

    // settle in the starting mode, with tclk held low across the change
    case_label = $sformatf("%s/return to the starting mode", transition.name);
    stop_test_clock();
    test_mode = transition.mode_from;
    scan_enable = transition.scan_from;
    #(mode_settle);
    if (test_clock_running || (transition.mode_from && transition.scan_from)) begin
      start_test_clock();
      @(posedge test_clock_free);
    end
    if (!test_clock_running) stop_test_clock();

    // the swept edge
    case_label = $sformatf("%s/%s/%s/offset=%0d", transition.name,
                           across_test_period ? "tclk-period" : "functional-period",
                           test_clock_running ? "tclk-running" : "tclk-stopped", offset);
    if (across_test_period) begin
      @(posedge test_clock_free);
    end else begin
      @(posedge functional_clock);
    end
    #(offset);
    test_mode = transition.mode_to;
    scan_enable = transition.scan_to;
    #(mode_settle);

    // the new mode
    if (!transition.mode_to) begin
      check_functional();
    end else if (transition.scan_to) begin
      check_shift();
    end else begin
      check_capture(offset);
    end
  endtask

  // unknown state at power-up
  bit power_up_unknown [3] = '{1'b1, 1'b1, 1'b1};
  time power_up_known_since [3] = '{0, 0, 0};
  int settle_cycles [3];
  int power_up_functional [3];
  int power_up_test [3];
  time power_up_rise [3];

  for (genvar i = 0; i < 3; i++) begin : g_power_up
    always @(power_up_out[i]) begin
      if ($isunknown(power_up_out[i])) begin
        power_up_unknown[i] = 1'b1;
      end else if (power_up_unknown[i]) begin
        power_up_unknown[i] = 1'b0;
        power_up_known_since[i] = $time;
      end
      if (power_up_out[i] === 1'b1) begin
        power_up_rise[i] = $time;
      end else if (power_up_out[i] === 1'b0) begin
        if ($time - power_up_rise[i] < TEST_PERIOD / 2 - 1) begin
          power_up_functional[i]++;
        end else begin
          power_up_test[i]++;
        end
      end
    end
  end

  task automatic check_power_up();
    string names [3] = '{"func", "shift", "capture"};
    #(40 * functional_period);
    for (int i = 0; i < 3; i++) begin
      settle_cycles[i] = (power_up_known_since[i] + functional_period - FIRST_EDGE) / functional_period;
      if (power_up_unknown[i] || settle_cycles[i] > SETTLE_LIMIT) begin
        settle_errors++;
        report("settle", $sformatf("%s instance unknown until cycle %0d", names[i], settle_cycles[i]), "power-up");
      end
    end
    for (int i = 0; i < 3; i++) begin
      power_up_functional[i] = 0;
      power_up_test[i] = 0;
    end

    // one pattern per mode after settling
    @(posedge power_up_clock);
    #(functional_period / 3);
    power_up_capture = 1'b1;
    #(3 * TEST_PERIOD);
    if (power_up_functional[0] < 3 * TEST_PERIOD / functional_period - 1 || power_up_test[0] != 0) begin
      settle_errors++;
      report("settle", "func instance does not run at the functional rate after power-up", "power-up");
    end
    if (power_up_functional[1] != 0 || power_up_test[1] < 2) begin
      settle_errors++;
      report("settle", "shift instance does not pass tclk alone after power-up", "power-up");
    end
    if (power_up_functional[2] != 2 || power_up_test[2] != 0) begin
      settle_errors++;
      report("settle", $sformatf("capture instance gave %0d pulses for one request after power-up",
                                 power_up_functional[2]), "power-up");
    end
    @(negedge test_clock_free);
    power_up_active = 1'b0;
  endtask

  initial begin
    int functional_steps;
    int test_steps;

    #1;
    fork
      check_power_up();
    join_none
    #(20 * functional_period);
    checking = 1'b1;

    functional_steps = (functional_period + sweep_step - 1) / sweep_step;
    test_steps = TEST_PERIOD / sweep_step;
    for (int index = 0; index < TRANSITIONS; index++) begin
      for (int running = 0; running < 2; running++) begin
        for (int step = 0; step < functional_steps; step++) begin
          run_case(index, step * sweep_step, 1'b0, running[0]);
        end
        for (int step = 0; step < test_steps; step++) begin
          run_case(index, step * sweep_step, 1'b1, running[0]);
        end
      end
    end
    wait (!power_up_active);

    $display("CLOCKSIM_RESULT domain=%s period=%0d step=%0d cases=%0d phases=%0d functional_pulses=%0d test_pulses=%0d requests=%0d runts=%0d malformed=%0d unknown=%0d count_errors=%0d settle_errors=%0d settle_cycles=%0d,%0d,%0d",
             domain, functional_period, sweep_step, cases, phases, functional_total, test_total, requests,
             runts, malformed, unknowns, count_errors, settle_errors,
             settle_cycles[0], settle_cycles[1], settle_cycles[2]);
    $display("CLOCKSIM_TIMING domain=%s functional_rise=%s functional_fall=%s functional_high=%s test_rise=%s test_fall=%s test_high=%s",
             domain, measured(FUNCTIONAL_RISE), measured(FUNCTIONAL_FALL), measured(FUNCTIONAL_HIGH),
             measured(TEST_RISE), measured(TEST_FALL), measured(TEST_HIGH));
    if (runts + malformed + unknowns + count_errors + settle_errors != 0) begin
      $error("clock controller simulation failed in %s", domain);
    end
    $finish;
  end

endmodule
