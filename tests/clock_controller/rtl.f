rtl/synchronizer.sv
rtl/clock_gate.sv
rtl/clock_or.sv
rtl/clock_controller.sv
