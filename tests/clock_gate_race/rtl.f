rtl/clock_gate.sv
tests/clock_gate_race/gate_race_design.sv
