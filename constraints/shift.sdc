set constraints [file dirname [info script]]
source [file join $constraints clocks.sdc]

# scan shift mode
# test_mode selects tclk at the APB clock mux and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
# scan flops in shift
set_case_analysis 1 [get_ports test_scan_en]
# The controllers see test_mode and test_scan_en only through synchronizers, so the port values stop there. Their
# functional gates are held closed, as they are in shift, so that tclk alone clocks every domain.
set_case_analysis 0 [get_pins {u_mclk_controller.u_functional_gate.u_cell/ENA u_fclk_controller.u_functional_gate.u_cell/ENA}]

source [file join $constraints environment.sdc]

source [file join $constraints crossings.sdc]

# reset bypass
set source [get_ports {mclk_rst_n fclk_rst_n pclk_rst_n}]
# In test mode each reset pin passes the synchronizer bypass to every flop of its domains. The tester holds the reset
# pins still while it pulses any clock, so the bypass is bounded by one tclk period.
set_max_delay 10000 -ignore_clock_latency -from $source
set_false_path -hold -from $source

# ports
# Every domain shifts on tclk, so each data port is timed on tclk with the tester's budget.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival tclk]
set inputs [get_ports -filter "direction == input" {dfi_* mesh_* apb_* test_scan_in*}]
set outputs [get_ports -filter "direction == output" {dfi_* mesh_* apb_* test_scan_out*}]
set_input_delay {*}$outside -max 4500 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4500 $outputs
set_output_delay {*}$outside -min 0 $outputs
