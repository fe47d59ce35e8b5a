set constraints [file dirname [info script]]
source [file join $constraints clocks.sdc]

# functional mode
# test_mode low selects pclk at the APB clock mux and takes the reset synchronizers out of bypass.
set_case_analysis 0 [get_ports test_mode]
# The controllers see test_mode only through synchronizers, so the port value stops there. Their test gates are held
# closed, as they are in functional operation, to keep tclk out of the mclk and fclk trees.
set_case_analysis 0 [get_pins {u_mclk_controller.u_test_gate.u_cell/ENA u_fclk_controller.u_test_gate.u_cell/ENA}]

source [file join $constraints environment.sdc]

set dfi_clock mclk
set mesh_clock fclk
set apb_clock pclk
source [file join $constraints interfaces.sdc]

source [file join $constraints crossings.sdc]

# scan ports
set source [get_ports test_scan_en]
# Scan enable is left free in this mode so that the scan paths are timed on the functional clocks. It is static in
# functional operation and enters the controllers through synchronizers. The test protocol changes it only while tclk
# is held low, and holds tclk low and any capture request off for 16 functional cycles after the change, so its
# network has 16 fclk cycles to settle.
set_max_delay 11424 -ignore_clock_latency -from $source
set_false_path -hold -from $source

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
