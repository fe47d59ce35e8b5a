set constraints [file dirname [info script]]
source [file join $constraints clocks.sdc]

# at-speed capture mode
# test_mode selects tclk at the APB clock mux and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
# scan flops in capture
set_case_analysis 0 [get_ports test_scan_en]
# The controllers see test_mode and test_scan_en only through synchronizers, so the port values stop there. Their test
# gates are held closed, as they are in capture, and the functional gates pass the launch and capture pulses.
set_case_analysis 0 [get_pins {u_mclk_controller.u_test_gate.u_cell/ENA u_fclk_controller.u_test_gate.u_cell/ENA}]

source [file join $constraints environment.sdc]

set dfi_clock mclk
set mesh_clock fclk
set apb_clock tclk
source [file join $constraints interfaces.sdc]

source [file join $constraints crossings.sdc]

# reset bypass
set source [get_ports {mclk_rst_n fclk_rst_n pclk_rst_n}]
# In test mode each reset pin passes the synchronizer bypass to every flop of its domains. The tester holds the reset
# pins still while it pulses any clock, so the bypass is bounded by one tclk period.
set_max_delay 10000 -ignore_clock_latency -from $source
set_false_path -hold -from $source

# scan ports
# Scan flops are swapped in after the floorplan, and until then the scan ports reach nothing.
if {[llength [get_pins -quiet */SI]]} {
  set source [get_ports test_scan_in]
  # Scan data is sampled only in shift mode, where it is timed on tclk.
  set_max_delay 10000 -ignore_clock_latency -from $source
  set_false_path -hold -from $source

  set target [get_ports test_scan_out]
  # Scan data is sampled only in shift mode, where it is timed on tclk.
  set_max_delay 10000 -ignore_clock_latency -to $target
  set_false_path -hold -to $target
}
