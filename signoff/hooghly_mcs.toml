include = "signoff/hooghly_mcs.limits.toml"
design = "design.json"
patience = 2

[files]
synth = "build/flow/synth/hooghly_mcs.v"
def = "build/flow/final/hooghly_mcs.def"
gds = "build/flow/final/hooghly_mcs.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# The kit's placeholder views carry power figures of their own, which would
# come on top of the 1.5 mW that each macro is taken as. The flow writes
# copies without them and with the same timing.
[[macro]]
name = "fakeram7_256x32"
lib = { slow = "build/flow/views/fakeram7_256x32.lib", typical = "build/flow/views/fakeram7_256x32.lib", fast = "build/flow/views/fakeram7_256x32.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]
lib = { slow = "build/flow/views/fakeregfile_64x64.lib", typical = "build/flow/views/fakeregfile_64x64.lib", fast = "build/flow/views/fakeregfile_64x64.lib" }

# shift mode runs every domain on tclk, so the functional ports take the APB budget there
[[timing.port]]
name = ["dfi_*", "mesh_*", "apb_*", "test_scan_in*", "test_scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["apb_*"]
modes = ["capture"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { test_scan_en = 0 }
ports = ["test_scan_in*", "test_scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# The chip's horizontal straps above the block alternate VDD and VSS every
# 10 um (VDD at y = 10, 30, ... 110 and VSS at y = 20, 40, ... 120), and
# feed each M9 strap of their own rail only where they cross it.
[power]
sources.VDD = [
  ["M9", 12.56, 10.0], ["M9", 12.56, 30.0], ["M9", 12.56, 50.0], ["M9", 12.56, 70.0], ["M9", 12.56, 90.0], ["M9", 12.56, 110.0],
  ["M9", 23.36, 10.0], ["M9", 23.36, 30.0], ["M9", 23.36, 50.0], ["M9", 23.36, 70.0], ["M9", 23.36, 90.0], ["M9", 23.36, 110.0],
  ["M9", 34.16, 10.0], ["M9", 34.16, 30.0], ["M9", 34.16, 50.0], ["M9", 34.16, 70.0], ["M9", 34.16, 90.0], ["M9", 34.16, 110.0],
  ["M9", 44.96, 10.0], ["M9", 44.96, 30.0], ["M9", 44.96, 50.0], ["M9", 44.96, 70.0], ["M9", 44.96, 90.0], ["M9", 44.96, 110.0],
  ["M9", 55.76, 10.0], ["M9", 55.76, 30.0], ["M9", 55.76, 50.0], ["M9", 55.76, 70.0], ["M9", 55.76, 90.0], ["M9", 55.76, 110.0],
  ["M9", 66.56, 10.0], ["M9", 66.56, 30.0], ["M9", 66.56, 50.0], ["M9", 66.56, 70.0], ["M9", 66.56, 90.0], ["M9", 66.56, 110.0],
  ["M9", 77.36, 10.0], ["M9", 77.36, 30.0], ["M9", 77.36, 50.0], ["M9", 77.36, 70.0], ["M9", 77.36, 90.0], ["M9", 77.36, 110.0],
  ["M9", 88.16, 10.0], ["M9", 88.16, 30.0], ["M9", 88.16, 50.0], ["M9", 88.16, 70.0], ["M9", 88.16, 90.0], ["M9", 88.16, 110.0],
  ["M9", 98.96, 10.0], ["M9", 98.96, 30.0], ["M9", 98.96, 50.0], ["M9", 98.96, 70.0], ["M9", 98.96, 90.0], ["M9", 98.96, 110.0],
  ["M9", 109.76, 10.0], ["M9", 109.76, 30.0], ["M9", 109.76, 50.0], ["M9", 109.76, 70.0], ["M9", 109.76, 90.0], ["M9", 109.76, 110.0],
  ["M9", 120.56, 10.0], ["M9", 120.56, 30.0], ["M9", 120.56, 50.0], ["M9", 120.56, 70.0], ["M9", 120.56, 90.0], ["M9", 120.56, 110.0],
  ["M9", 131.36, 10.0], ["M9", 131.36, 30.0], ["M9", 131.36, 50.0], ["M9", 131.36, 70.0], ["M9", 131.36, 90.0], ["M9", 131.36, 110.0],
  ["M9", 142.16, 10.0], ["M9", 142.16, 30.0], ["M9", 142.16, 50.0], ["M9", 142.16, 70.0], ["M9", 142.16, 90.0], ["M9", 142.16, 110.0],
  ["M9", 152.96, 10.0], ["M9", 152.96, 30.0], ["M9", 152.96, 50.0], ["M9", 152.96, 70.0], ["M9", 152.96, 90.0], ["M9", 152.96, 110.0],
  ["M9", 163.76, 10.0], ["M9", 163.76, 30.0], ["M9", 163.76, 50.0], ["M9", 163.76, 70.0], ["M9", 163.76, 90.0], ["M9", 163.76, 110.0],
  ["M9", 174.56, 10.0], ["M9", 174.56, 30.0], ["M9", 174.56, 50.0], ["M9", 174.56, 70.0], ["M9", 174.56, 90.0], ["M9", 174.56, 110.0],
  ["M9", 185.36, 10.0], ["M9", 185.36, 30.0], ["M9", 185.36, 50.0], ["M9", 185.36, 70.0], ["M9", 185.36, 90.0], ["M9", 185.36, 110.0],
  ["M9", 196.16, 10.0], ["M9", 196.16, 30.0], ["M9", 196.16, 50.0], ["M9", 196.16, 70.0], ["M9", 196.16, 90.0], ["M9", 196.16, 110.0],
  ["M9", 206.96, 10.0], ["M9", 206.96, 30.0], ["M9", 206.96, 50.0], ["M9", 206.96, 70.0], ["M9", 206.96, 90.0], ["M9", 206.96, 110.0],
  ["M9", 217.76, 10.0], ["M9", 217.76, 30.0], ["M9", 217.76, 50.0], ["M9", 217.76, 70.0], ["M9", 217.76, 90.0], ["M9", 217.76, 110.0],
  ["M9", 228.56, 10.0], ["M9", 228.56, 30.0], ["M9", 228.56, 50.0], ["M9", 228.56, 70.0], ["M9", 228.56, 90.0], ["M9", 228.56, 110.0],
  ["M9", 239.36, 10.0], ["M9", 239.36, 30.0], ["M9", 239.36, 50.0], ["M9", 239.36, 70.0], ["M9", 239.36, 90.0], ["M9", 239.36, 110.0],
]
sources.VSS = [
  ["M9", 7.16, 20.0], ["M9", 7.16, 40.0], ["M9", 7.16, 60.0], ["M9", 7.16, 80.0], ["M9", 7.16, 100.0], ["M9", 7.16, 120.0],
  ["M9", 17.96, 20.0], ["M9", 17.96, 40.0], ["M9", 17.96, 60.0], ["M9", 17.96, 80.0], ["M9", 17.96, 100.0], ["M9", 17.96, 120.0],
  ["M9", 28.76, 20.0], ["M9", 28.76, 40.0], ["M9", 28.76, 60.0], ["M9", 28.76, 80.0], ["M9", 28.76, 100.0], ["M9", 28.76, 120.0],
  ["M9", 39.56, 20.0], ["M9", 39.56, 40.0], ["M9", 39.56, 60.0], ["M9", 39.56, 80.0], ["M9", 39.56, 100.0], ["M9", 39.56, 120.0],
  ["M9", 50.36, 20.0], ["M9", 50.36, 40.0], ["M9", 50.36, 60.0], ["M9", 50.36, 80.0], ["M9", 50.36, 100.0], ["M9", 50.36, 120.0],
  ["M9", 61.16, 20.0], ["M9", 61.16, 40.0], ["M9", 61.16, 60.0], ["M9", 61.16, 80.0], ["M9", 61.16, 100.0], ["M9", 61.16, 120.0],
  ["M9", 71.96, 20.0], ["M9", 71.96, 40.0], ["M9", 71.96, 60.0], ["M9", 71.96, 80.0], ["M9", 71.96, 100.0], ["M9", 71.96, 120.0],
  ["M9", 82.76, 20.0], ["M9", 82.76, 40.0], ["M9", 82.76, 60.0], ["M9", 82.76, 80.0], ["M9", 82.76, 100.0], ["M9", 82.76, 120.0],
  ["M9", 93.56, 20.0], ["M9", 93.56, 40.0], ["M9", 93.56, 60.0], ["M9", 93.56, 80.0], ["M9", 93.56, 100.0], ["M9", 93.56, 120.0],
  ["M9", 104.36, 20.0], ["M9", 104.36, 40.0], ["M9", 104.36, 60.0], ["M9", 104.36, 80.0], ["M9", 104.36, 100.0], ["M9", 104.36, 120.0],
  ["M9", 115.16, 20.0], ["M9", 115.16, 40.0], ["M9", 115.16, 60.0], ["M9", 115.16, 80.0], ["M9", 115.16, 100.0], ["M9", 115.16, 120.0],
  ["M9", 125.96, 20.0], ["M9", 125.96, 40.0], ["M9", 125.96, 60.0], ["M9", 125.96, 80.0], ["M9", 125.96, 100.0], ["M9", 125.96, 120.0],
  ["M9", 136.76, 20.0], ["M9", 136.76, 40.0], ["M9", 136.76, 60.0], ["M9", 136.76, 80.0], ["M9", 136.76, 100.0], ["M9", 136.76, 120.0],
  ["M9", 147.56, 20.0], ["M9", 147.56, 40.0], ["M9", 147.56, 60.0], ["M9", 147.56, 80.0], ["M9", 147.56, 100.0], ["M9", 147.56, 120.0],
  ["M9", 158.36, 20.0], ["M9", 158.36, 40.0], ["M9", 158.36, 60.0], ["M9", 158.36, 80.0], ["M9", 158.36, 100.0], ["M9", 158.36, 120.0],
  ["M9", 169.16, 20.0], ["M9", 169.16, 40.0], ["M9", 169.16, 60.0], ["M9", 169.16, 80.0], ["M9", 169.16, 100.0], ["M9", 169.16, 120.0],
  ["M9", 179.96, 20.0], ["M9", 179.96, 40.0], ["M9", 179.96, 60.0], ["M9", 179.96, 80.0], ["M9", 179.96, 100.0], ["M9", 179.96, 120.0],
  ["M9", 190.76, 20.0], ["M9", 190.76, 40.0], ["M9", 190.76, 60.0], ["M9", 190.76, 80.0], ["M9", 190.76, 100.0], ["M9", 190.76, 120.0],
  ["M9", 201.56, 20.0], ["M9", 201.56, 40.0], ["M9", 201.56, 60.0], ["M9", 201.56, 80.0], ["M9", 201.56, 100.0], ["M9", 201.56, 120.0],
  ["M9", 212.36, 20.0], ["M9", 212.36, 40.0], ["M9", 212.36, 60.0], ["M9", 212.36, 80.0], ["M9", 212.36, 100.0], ["M9", 212.36, 120.0],
  ["M9", 223.16, 20.0], ["M9", 223.16, 40.0], ["M9", 223.16, 60.0], ["M9", 223.16, 80.0], ["M9", 223.16, 100.0], ["M9", 223.16, 120.0],
  ["M9", 233.96, 20.0], ["M9", 233.96, 40.0], ["M9", 233.96, 60.0], ["M9", 233.96, 80.0], ["M9", 233.96, 100.0], ["M9", 233.96, 120.0],
]

[[allow]]
what = "unread_input"
names = ["apb_pprot"]
reason = "the protection type is ignored (the interface specification, section Transfers)"

[[allow]]
what = "unread_input"
names = ["apb_pstrb[2]", "apb_pstrb[3]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]",
  "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]",
  "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register field is wider than 16 bits, so the upper two byte lanes of a write change nothing"

[[allow]]
what = "unread_input"
names = ["mesh_req_addr[0]", "mesh_req_addr[1]", "mesh_req_addr[2]", "mesh_req_addr[3]", "mesh_req_addr[4]",
  "mesh_req_addr[5]", "mesh_req_addr[34]", "mesh_req_addr[35]", "mesh_req_addr[36]", "mesh_req_addr[37]",
  "mesh_req_addr[38]", "mesh_req_addr[39]", "mesh_req_addr[40]", "mesh_req_addr[41]", "mesh_req_addr[42]",
  "mesh_req_addr[43]", "mesh_req_addr[44]", "mesh_req_addr[45]", "mesh_req_addr[46]", "mesh_req_addr[47]"]
reason = "only address bits 33 to 6 select a line, since the mesh selects the channel upstream"

# resets in test mode: the pins pass the synchronizer bypass
[[crossing]]
scheme = "other"
from = ["mclk_rst_n", "fclk_rst_n", "pclk_rst_n"]
modes = ["capture"]
reason = "in test mode each reset pin drives its resets directly through the synchronizer bypass, and the tester holds the pins still while it pulses any clock"

[[crossing]]
scheme = "reset"
from = ["mclk_rst_n", "fclk_rst_n"]
to = ["u_mclk_reset_sync.stage_q", "u_mclk_reset_sync_fclk.stage_q", "u_fclk_reset_sync.stage_q", "u_fclk_reset_sync_mclk.stage_q"]
modes = ["func"]
reason = "each fast reset pin is asynchronous and enters a three-stage synchronizer in both fast domains"

[[crossing]]
scheme = "reset"
from = ["pclk_rst_n"]
to = ["u_pclk_reset_sync.stage_q"]
modes = ["func"]
reason = "the APB reset pin is asynchronous and enters a three-stage synchronizer in the APB domain"

[[crossing]]
scheme = "synchroniser"
from = ["test_capture_mclk", "test_capture_fclk"]
to = ["u_mclk_controller.u_capture_sync.stage_q", "u_fclk_controller.u_capture_sync.stage_q"]
reason = "the tester's capture requests are asynchronous to the functional clocks"

[[crossing]]
scheme = "synchroniser"
from = ["u_request_fifo.u_fifo.write_gray_q", "u_request_fifo.u_fifo.read_gray_q",
  "u_slot_release_fifo.u_fifo.write_gray_q", "u_slot_release_fifo.u_fifo.read_gray_q",
  "u_write_lines_crossing.source_gray_q", "u_read_release_crossing.source_gray_q",
  "u_read_lines_crossing.source_gray_q", "u_read_credit_crossing.source_gray_q"]
reason = "Gray-coded FIFO pointers and counts, one bit changing at a time"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_registers.apply_request_q", "u_apb_registers.apply_acknowledge_q", "u_command_path.u_scheduler.traffic_ready"]
reason = "levels that change once per handshake (settings apply request and acknowledge, traffic ready)"

[[crossing]]
scheme = "qualified"
from = ["u_request_fifo.u_fifo.memory", "u_slot_release_fifo.u_fifo.memory"]
to = ["u_request_fifo.u_fifo.read_data", "u_slot_release_fifo.u_fifo.read_data"]
reason = "a FIFO word is read only after the synchronized write pointer shows it written"

[[crossing]]
scheme = "qualified"
from = ["u_read_buffer.tag_q"]
to = ["u_read_return.tag_q"]
reason = "a tag is written when its line is reserved and read only after the completed-line count has crossed"

[[crossing]]
scheme = "qualified"
from = ["u_apb_registers.programmed_q"]
to = ["u_apb_registers.settings"]
reason = "the programmed values are held while an apply is pending and loaded only after the apply request has crossed"

# Faults of the project's own checks. A database or SPEF named by a relative
# path is taken as it lies, with no rule of the flow behind it, so these
# commands never rebuild a stage.
[[fault]]
name = "scan_in_hold_miss"
patch = "tests/faults/scan_in_hold_miss.patch"
command = "make --no-print-directory route-slack TIMING_MODES=shift TIMING_DIR=build/faults/route_slack ROUTE_TIMING_ODB=build/flow/final/hooghly_mcs.odb ROUTE_TIMING_SPEF=build/flow/orfs/results/asap7/hooghly_mcs/base/6_final.spef"
says = "FAIL route-hold-shift-FF-tclk-tclk"
needs = ["build/flow/final/hooghly_mcs.odb", "build/flow/orfs/results/asap7/hooghly_mcs/base/6_final.spef"]

[[fault]]
name = "capture_setup_miss"
patch = "tests/faults/capture_setup_miss.patch"
command = "make --no-print-directory place-slack TIMING_MODES=capture TIMING_DIR=build/faults/place_slack PLACE_TIMING_ODB=build/flow/place/hooghly_mcs.odb"
says = "FAIL place-setup-capture-SS-mclk-mclk"
needs = ["build/flow/place/hooghly_mcs.odb"]

[[fault]]
name = "moved_cell_drc"
build = "make --no-print-directory -f tests/faults/faults.mk moved-cell-drc"
command = "python3 scripts/check_router_drc.py --report build/flow/route/drc.rpt --pending signoff/pending"
says = "ROUTER DRC FAIL"
needs = ["build/flow/route/hooghly_mcs.odb", "build/flow/route/drc.rpt"]

[[fault]]
name = "late_read_command"
patch = "tests/faults/late_read_command.patch"
command = "make --no-print-directory read-latency"
says = "READ_LATENCY FAIL"

[[fault]]
name = "three_pulse_capture"
patch = "tests/faults/three_pulse_capture.patch"
command = "make --no-print-directory clocksim"
says = "CLOCKSIM FAIL"

[[rebuilt]]
committed = "handoff/*.lef"
built = "build/handoff/*.lef"

[[rebuilt]]
committed = "handoff/*.lib"
built = "build/handoff/*.lib"
