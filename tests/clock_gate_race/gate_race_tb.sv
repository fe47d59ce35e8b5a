`timescale 1ns/1ps

module gate_race_tb;

  localparam int CYCLES = 48;
  localparam realtime HALF_PERIOD = 0.4165;  // mclk
  localparam int REPORTED_MISMATCHES = 20;

  // patterns, bit n applied before edge n
  localparam logic [CYCLES-1:0] LOAD_A_PATTERN = 48'h003c_96f0_a5ff;
  localparam logic [CYCLES-1:0] LOAD_B_PATTERN = 48'h005a_0fcc_33ff;
  localparam logic [CYCLES-1:0] TEST_PATTERN   = 48'h3f00_0000_0000;

  logic       clock = 1'b0;
  logic       test_enable;
  logic       load_a;
  logic       load_b;
  logic [7:0] data;
  logic [7:0] root_launch;
  logic [7:0] gated_a;
  logic [7:0] gated_b;
  logic [7:0] root_capture;

  gate_race_design dut (
    .clock        (clock),
    .test_enable  (test_enable),
    .load_a       (load_a),
    .load_b       (load_b),
    .data         (data),
    .root_launch  (root_launch),
    .gated_a      (gated_a),
    .gated_b      (gated_b),
    .root_capture (root_capture)
  );

  // reference model, with a flag for each register that holds a known value
  logic [7:0] model_root_launch;
  logic [7:0] model_gated_a;
  logic [7:0] model_gated_b;
  logic       model_load_a;
  logic       model_load_b;
  bit         known_root_launch;
  bit         known_gated_a;
  bit         known_gated_b;
  bit         known_load_a;
  bit         known_load_b;

  // the design's registers at the previous falling edge
  logic [7:0] seen_root_launch;
  logic [7:0] seen_gated_a;
  logic [7:0] seen_gated_b;
  logic [7:0] seen_root_capture;

  int checks;
  int gated_loads;
  int gated_holds;
  int mismatches;
  int wrong_edges;
  string verdict;

  function automatic logic [7:0] pattern_data(int cycle);
    return 8'(cycle * 37) ^ 8'h5a;
  endfunction

  task automatic apply(int cycle);
    data        = pattern_data(cycle);
    load_a      = LOAD_A_PATTERN[cycle];
    load_b      = LOAD_B_PATTERN[cycle];
    test_enable = TEST_PATTERN[cycle];
  endtask

  // One register after an edge. A mismatch is explained from what the
  // design held at the previous falling edge, so that a wrong capture is told
  // apart from the mismatches that it carries downstream.
  task automatic check(int cycle, string name, logic [7:0] got, logic [7:0] expected, bit known, bit gate_open,
                       logic [7:0] source_before, logic [7:0] self_before, logic [7:0] source_after);
    string reason;
    if (!known) return;
    checks++;
    if (got === expected) return;
    mismatches++;
    if (got === (gate_open ? source_before : self_before))
      reason = "right for its inputs, so an earlier mismatch carried over";
    else if (gate_open && got === source_after) begin
      reason = "the value launched at the same edge, so it took the wrong edge";
      wrong_edges++;
    end
    else if (!gate_open && got === source_before)
      reason = "loaded with its gate closed";
    else if (gate_open && got === self_before)
      reason = "held with its gate open";
    else
      reason = "unexplained";
    if (mismatches <= REPORTED_MISMATCHES)
      $display("RACE MISMATCH edge %0d %s: expected %h, got %h, %s", cycle, name, expected, got, reason);
  endtask

  task automatic advance(int cycle);
    bit         open_a = test_enable || model_load_a;
    bit         open_b = test_enable || model_load_b;
    bit         known_open_a = test_enable || known_load_a;
    bit         known_open_b = test_enable || known_load_b;
    logic [7:0] next_root_launch = data;
    logic [7:0] next_gated_a = open_a ? model_root_launch : model_gated_a;
    logic [7:0] next_gated_b = open_b ? model_gated_a : model_gated_b;
    bit         next_known_gated_a = known_open_a && (open_a ? known_root_launch : known_gated_a);
    bit         next_known_gated_b = known_open_b && (open_b ? known_gated_a : known_gated_b);

    // transfers
    check(cycle, "root_launch", root_launch, next_root_launch, 1'b1, 1'b1,
          data, seen_root_launch, data);
    check(cycle, "gated_a", gated_a, next_gated_a, next_known_gated_a, open_a,
          seen_root_launch, seen_gated_a, root_launch);
    check(cycle, "gated_b", gated_b, next_gated_b, next_known_gated_b, open_b,
          seen_gated_a, seen_gated_b, gated_a);
    check(cycle, "root_capture", root_capture, model_gated_a, known_gated_a, 1'b1,
          seen_gated_a, seen_root_capture, gated_a);
    seen_root_launch  = root_launch;
    seen_gated_a      = gated_a;
    seen_gated_b      = gated_b;
    seen_root_capture = root_capture;

    // coverage of the gating
    if (known_open_a && next_known_gated_a) begin
      if (open_a) gated_loads++;
      else if (model_gated_a !== model_root_launch) gated_holds++;
    end
    if (known_open_b && next_known_gated_b) begin
      if (open_b) gated_loads++;
      else if (model_gated_b !== model_gated_a) gated_holds++;
    end

    model_root_launch  = next_root_launch;
    model_gated_a      = next_gated_a;
    model_gated_b      = next_gated_b;
    known_root_launch  = 1'b1;
    known_gated_a      = next_known_gated_a;
    known_gated_b      = next_known_gated_b;
    model_load_a       = load_a;
    model_load_b       = load_b;
    known_load_a       = 1'b1;
    known_load_b       = 1'b1;
  endtask

  // Inputs change and outputs are read at the falling edge, half a period
  // away from every capturing edge.
  initial begin
    apply(0);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #(HALF_PERIOD) clock = 1'b1;
      #(HALF_PERIOD) clock = 1'b0;
      advance(cycle);
      if (cycle + 1 < CYCLES) apply(cycle + 1);
    end

    verdict = (mismatches == 0 && checks > 0 && gated_loads > 0 && gated_holds > 0) ? "PASS" : "FAIL";
    $display("RACE %s %0d cycles, %0d checks, %0d gated loads, %0d gated holds, %0d mismatches, %0d on the wrong edge",
             verdict, CYCLES, checks, gated_loads, gated_holds, mismatches, wrong_edges);
    if (verdict == "PASS") $finish;
    else $fatal(1, "clock gate race test failed");
  end

endmodule
