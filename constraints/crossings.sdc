# Every crossing between mclk and fclk is bounded by the fclk period, the shorter of the two, so that the bits of a
# Gray word reach their synchronizer within one cycle of either clock. Crossings with the APB domain take the mclk period.

# request fifo, fclk to mclk
set source [get_cells u_request_fifo.u_fifo.write_gray_q*]
set target [get_cells u_request_fifo.u_fifo.u_write_pointer_sync.stage_q*]
# Gray write pointer into its mclk synchronizer
set_max_delay 714 -ignore_clock_latency -from $source -to $target
set_false_path -hold -from $source -to $target

set source [get_cells u_request_fifo.u_fifo.read_gray_q*]
set target [get_cells u_request_fifo.u_fifo.u_read_pointer_sync.stage_q*]
# Gray read pointer back into its fclk synchronizer
set_max_delay 714 -ignore_clock_latency -from $source -to $target
set_false_path -hold -from $source -to $target

set source [get_cells u_request_fifo.u_fifo.memory*]
set target [get_cells u_request_fifo.u_fifo.read_data*]
# A FIFO word is written two mclk cycles or more before the synchronized write pointer lets mclk read it.
set_max_delay 714 -ignore_clock_latency -from $source -to $target
set_false_path -hold -from $source -to $target

# slot release fifo, mclk to fclk
set source [get_cells u_slot_release_fifo.u_fifo.write_gray_q*]
set target [get_cells u_slot_release_fifo.u_fifo.u_write_pointer_sync.stage_q*]
# Gray write pointer into its fclk synchronizer
set_max_delay 714 -ignore_clock_latency -from $source -to $target
set_false_path -hold -from $source -to $target

set source [get_cells u_slot_release_fifo.u_fifo.read_gray_q*]
set target [get_cells u_slot_release_fifo.u_fifo.u_read_pointer_sync.stage_q*]
# Gray read pointer back into its mclk synchronizer
set_max_delay 714 -ignore_clock_latency -from $source -to $target
set_false_path -hold -from $source -to $target

set source [get_cells u_slot_release_fifo.u_fifo.memory*]
set target [get_cells u_slot_release_fifo.u_fifo.read_data*]
# A released slot number is written two fclk cycles or more before the synchronized write pointer lets fclk read it.
set_max_delay 714 -ignore_clock_latency -from $source -to $target
set_false_path -hold -from $source -to $target

# completed-line and credit counts
set source [get_cells u_write_lines_crossing.source_gray_q*]
set target [get_cells u_write_lines_crossing.u_count_sync.stage_q*]
# Gray count of complete write-buffer lines, fclk to mclk
set_max_delay 714 -ignore_clock_latency -from $source -to $target
set_false_path -hold -from $source -to $target

set source [get_cells u_read_release_crossing.source_gray_q*]
set target [get_cells u_read_release_crossing.u_count_sync.stage_q*]
# Gray count of released read-buffer lines, fclk to mclk
set_max_delay 714 -ignore_clock_latency -from $source -to $target
set_false_path -hold -from $source -to $target

set source [get_cells u_read_lines_crossing.source_gray_q*]
set target [get_cells u_read_lines_crossing.u_count_sync.stage_q*]
# Gray count of complete read-buffer lines, mclk to fclk
set_max_delay 714 -ignore_clock_latency -from $source -to $target
set_false_path -hold -from $source -to $target

set source [get_cells u_read_credit_crossing.source_gray_q*]
set target [get_cells u_read_credit_crossing.u_count_sync.stage_q*]
# Gray count of freed read-queue entries, the read credits, mclk to fclk
set_max_delay 714 -ignore_clock_latency -from $source -to $target
set_false_path -hold -from $source -to $target

# read tags, mclk to fclk
set source [get_cells u_read_buffer.tag_q*]
set target [get_cells u_read_return.tag_q*]
# A tag is written when its line is reserved and read only after the completed-line count has crossed, so it is held.
set_max_delay 714 -ignore_clock_latency -from $source -to $target
set_false_path -hold -from $source -to $target

# link state, mclk to fclk
set source [get_cells u_command_path.u_scheduler.traffic_ready*]
set target [get_cells u_request_ingress.u_traffic_ready_sync.stage_q*]
# traffic_ready is a level that rises once the guard time is over, and its fclk copy raises mesh_link_up.
set_max_delay 714 -ignore_clock_latency -from $source -to $target
set_false_path -hold -from $source -to $target

# settings apply, pclk and mclk
set source [get_cells u_apb_registers.apply_request_q*]
set target [get_cells u_apb_registers.u_request_sync.stage_q*]
# apply request level into its mclk synchronizer
set_max_delay 833 -ignore_clock_latency -from $source -to $target
set_false_path -hold -from $source -to $target

set source [get_cells u_apb_registers.apply_acknowledge_q*]
set target [get_cells u_apb_registers.u_acknowledge_sync.stage_q*]
# apply acknowledge level back into its pclk synchronizer
set_max_delay 833 -ignore_clock_latency -from $source -to $target
set_false_path -hold -from $source -to $target

set source [get_cells u_apb_registers.programmed_q*]
set target [get_cells u_apb_registers.settings*]
# The programmed values are held while an apply is pending, and mclk loads them only after the request has crossed.
set_max_delay 833 -ignore_clock_latency -from $source -to $target
set_false_path -hold -from $source -to $target

# reset pins
set source [get_ports {mclk_rst_n fclk_rst_n}]
set target [get_cells u_*reset_sync*.stage_q*]
# The mclk and fclk reset pins are asynchronous, and each enters a synchronizer in both fast domains.
set_max_delay 714 -ignore_clock_latency -from $source -to $target
set_false_path -hold -from $source -to $target

set source [get_ports pclk_rst_n]
set target [get_cells u_pclk_reset_sync.stage_q*]
# The APB reset pin is asynchronous and enters a synchronizer in the APB domain.
set_max_delay 10000 -ignore_clock_latency -from $source -to $target
set_false_path -hold -from $source -to $target

# clock controllers
set source [get_ports test_capture_mclk]
# capture request, asynchronous, into the mclk controller's synchronizer
set_max_delay 833 -ignore_clock_latency -from $source
set_false_path -hold -from $source

set source [get_ports test_capture_fclk]
# capture request, asynchronous, into the fclk controller's synchronizer
set_max_delay 714 -ignore_clock_latency -from $source
set_false_path -hold -from $source

set source [get_cells u_mclk_controller.test_enable_q*]
set target [get_pins u_mclk_controller.u_test_gate.u_cell/ENA]
# The test gate enable changes only while tclk is held low, and must settle within one mclk cycle.
set_max_delay 833 -ignore_clock_latency -from $source -to $target
set_false_path -hold -from $source -to $target

set source [get_cells u_fclk_controller.test_enable_q*]
set target [get_pins u_fclk_controller.u_test_gate.u_cell/ENA]
# The test gate enable changes only while tclk is held low, and must settle within one fclk cycle.
set_max_delay 714 -ignore_clock_latency -from $source -to $target
set_false_path -hold -from $source -to $target

set source [get_pins u_mclk_controller.u_test_gate.u_cell/GCLK]
set target [get_cells u_mclk_controller.u_test_clock_sync.stage_q*]
# The gated tclk is sampled as data by an mclk synchronizer, so that the functional gate opens only after the last
# tclk pulse has ended.
set_max_delay 833 -ignore_clock_latency -through $source -to $target
set_false_path -hold -through $source -to $target

set source [get_pins u_fclk_controller.u_test_gate.u_cell/GCLK]
set target [get_cells u_fclk_controller.u_test_clock_sync.stage_q*]
# The gated tclk is sampled as data by an fclk synchronizer, so that the functional gate opens only after the last
# tclk pulse has ended.
set_max_delay 714 -ignore_clock_latency -through $source -to $target
set_false_path -hold -through $source -to $target
