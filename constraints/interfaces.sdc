source /opt/signoff/sdc.tcl

# dfi, south edge
set outside [at_mean_arrival $dfi_clock]
set dfi_inputs [get_ports -filter "direction == input" dfi_*]
set dfi_outputs [get_ports -filter "direction == output" dfi_*]
set_input_delay {*}$outside -max 330 $dfi_inputs
set_input_delay {*}$outside -min 0 $dfi_inputs
set_output_delay {*}$outside -max 330 $dfi_outputs
set_output_delay {*}$outside -min 0 $dfi_outputs

# mesh, north edge
set outside [at_mean_arrival $mesh_clock]
set mesh_inputs [get_ports -filter "direction == input" mesh_*]
set mesh_outputs [get_ports -filter "direction == output" mesh_*]
set_input_delay {*}$outside -max 360 $mesh_inputs
set_input_delay {*}$outside -min 0 $mesh_inputs
set_output_delay {*}$outside -max 360 $mesh_outputs
set_output_delay {*}$outside -min 0 $mesh_outputs

# apb, west edge
set outside [at_mean_arrival $apb_clock]
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$outside -max 4500 $apb_inputs
set_input_delay {*}$outside -min 0 $apb_inputs
set_output_delay {*}$outside -max 4500 $apb_outputs
set_output_delay {*}$outside -min 0 $apb_outputs
