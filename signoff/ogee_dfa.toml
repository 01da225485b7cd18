include = "signoff/ogee_dfa.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/ogee_dfa/synth.v"
odb = "build/ogee_dfa/final.odb"
gds = "build/ogee_dfa/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# scan data ports in func and capture
# The locked entry gives these ports a driver and load only. The specification holds them to the
# shift mode's share of the period. In func test_mode holds every scan_out at 0 through its gate,
# and in capture the last register of each chain drives it through that gate.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "capture"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

[[crossing]]
scheme = "other"
modes = ["shift", "capture"]
from = ["core_rst_n", "fabric_rst_n"]
reason = "test_mode bypasses both reset synchronizers, so the tester drives the resets straight and holds them while clocks run"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage_n"]
reason = "core reset enters a three-flop synchronizer of plain flip-flops, so assertion and release are both synchronous"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["fabric_rst_n"]
to = ["u_fabric_reset_sync.stage"]
reason = "fabric reset asserts asynchronously and releases through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_fabric_reset_sync.stage[1]"]
reason = "the synchronized fabric reset also tells the core side of the report FIFO that the fabric side is in reset, through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_report_fifo.core_state[0]", "u_report_fifo.flush_ack", "u_report_fifo.read_gray", "u_report_fifo.read_pointer[3]", "u_report_fifo.write_gray", "u_report_fifo.write_pointer[3]"]
reason = "report FIFO Gray pointers and the flush request and acknowledge, each into a two-flop synchronizer; synthesis merges the flush request into core_state[0] and each pointer's top Gray bit into its binary top bit"

[[crossing]]
scheme = "qualified"
from = ["u_report_fifo.gen_word[*].word"]
to = ["u_report_fifo.out_data"]
reason = "report FIFO words are read only after the synchronized write pointer shows them written, and stay unchanged until the synchronized read pointer frees them"

[power]
from_ns = "peak_window_start_ns"
to_ns = "peak_window_end_ns"

[decks]
extra_rules = false

# hand-off views
[[rebuilt]]
committed = "views/ogee_dfa.lef"
built = "build/ogee_dfa/views/ogee_dfa.lef"

[[rebuilt]]
committed = "views/ogee_dfa_*.lib"
built = "build/ogee_dfa/views/ogee_dfa_*.lib"

[[rebuilt]]
committed = "views/ogee_dfa_*.sdc"
built = "build/ogee_dfa/views/ogee_dfa_*.sdc"

[[rebuilt]]
committed = "views/ogee_dfa_spares.csv"
built = "build/ogee_dfa/views/ogee_dfa_spares.csv"

# slow timing model in place of the fast one
[[fault]]
name = "model_wrong_corner"
build = "tests/cases/model_wrong_corner.sh"
command = "make model-check"
says = "port arcs outside 5.0 ps"
needs = ["build/ogee_dfa/final.odb", "build/ogee_dfa/views/ogee_dfa_slow.spef", "build/ogee_dfa/views/ogee_dfa_typ.spef", "build/ogee_dfa/views/ogee_dfa_fast.spef"]

# own checks, planted faults
# Each bad input is written into build/faults from the final build. signoff first runs the command
# on a clean copy, where the bad input is absent, so every command falls back to the built file
# there, and em to an IR run of its own.
[[fault]]
name = "clock_trunk_cut"
build = "TRUNK_FAULT=cut openroad -exit -no_init -threads 1 tests/cases/clock_trunk.tcl"
command = "make clock-tree CLOCK_TREE_ODB=$(ls build/faults/trunk_cut.odb 2>/dev/null || echo build/ogee_dfa/final.odb)"
says = "is not reached by wire from"
needs = ["build/ogee_dfa/final.odb"]

[[fault]]
name = "clock_trunk_narrow"
build = "TRUNK_FAULT=narrow openroad -exit -no_init -threads 1 tests/cases/clock_trunk.tcl"
command = "make clock-tree CLOCK_TREE_ODB=$(ls build/faults/trunk_narrow.odb 2>/dev/null || echo build/ogee_dfa/final.odb)"
says = "1.00 x minimum"
needs = ["build/ogee_dfa/final.odb"]

[[fault]]
name = "clock_skew"
build = "openroad -exit -no_init -threads 1 tests/cases/clock_skew.tcl"
command = "make clock-tree CLOCK_TREE_ODB=$(ls build/faults/clock_skew.odb 2>/dev/null || echo build/ogee_dfa/final.odb)"
says = "2 limits exceeded"
needs = ["build/ogee_dfa/final.odb"]

[[fault]]
name = "scan_broken_chain"
build = "tests/cases/scan_broken_chain.py"
command = "make scan-shift SCAN_NETLIST=$(ls build/faults/scan_broken.v 2>/dev/null || echo build/ogee_dfa/final.v)"
says = "marker never came out"
needs = ["build/ogee_dfa/final.v"]

[[fault]]
name = "fourstate_lost_reset"
build = "tests/cases/fourstate_lost_reset.py"
command = "make fourstate FOURSTATE_NETLIST=$(ls build/faults/lost_reset.v 2>/dev/null || echo build/ogee_dfa/final.v)"
says = "has an unknown control output after reset"
needs = ["build/ogee_dfa/final.v"]

[[fault]]
name = "sram_reset_cone_async"
build = "tests/cases/sram_reset_cone_async.py"
command = "make sram-reset-cone SRAM_RESET_NETLISTS=$(ls build/faults/sram_async.v 2>/dev/null || echo build/ogee_dfa/final.v)"
says = "asynchronously reset registers drive SRAM inputs"
needs = ["build/ogee_dfa/final.v"]

# a spare input moved from its tie cell to a logic net
[[fault]]
name = "spare_untied"
build = "openroad -exit -no_init -threads 1 tests/cases/spare_untied.tcl"
command = "make spares SPARE_ODB=$(ls build/faults/spare_untied.odb 2>/dev/null || echo build/ogee_dfa/final.odb)"
says = "spare_g000_nand2/A is not tied"
needs = ["build/ogee_dfa/final.odb", "build/ogee_dfa/spares_planned.txt"]

# port-only constraints with one budget 20 ps off
[[fault]]
name = "port_sdc_shifted"
build = "tests/cases/port_sdc_shifted.sh"
command = "make port-sdc-check PORT_SDC_MODES=func PORT_SDC_CORNERS=fast PORT_SDC_DIR=$(ls -d build/faults/port_sdc 2>/dev/null || echo build/ogee_dfa/views)"
says = "port paths outside 5.0 ps"
needs = ["build/ogee_dfa/final.odb", "build/ogee_dfa/views/ogee_dfa_fast.spef", "build/ogee_dfa/views/ogee_dfa_func.sdc", "build/ogee_dfa/views/ogee_dfa_func_slow.sdc", "build/ogee_dfa/views/ogee_dfa_func_typ.sdc", "build/ogee_dfa/views/ogee_dfa_func_fast.sdc", "build/ogee_dfa/views/ogee_dfa_shift_slow.sdc", "build/ogee_dfa/views/ogee_dfa_shift_typ.sdc", "build/ogee_dfa/views/ogee_dfa_shift_fast.sdc", "build/ogee_dfa/views/ogee_dfa_capture_slow.sdc", "build/ogee_dfa/views/ogee_dfa_capture_typ.sdc", "build/ogee_dfa/views/ogee_dfa_capture_fast.sdc"]

[[fault]]
name = "em_overload"
build = "tests/cases/em_overload.sh"
command = "make em EM_IR_DIR=$(ls -d build/faults/em_overload 2>/dev/null)"
says = "grid segments or vias above 60% of the DC limit"
release = true
needs = ["build/ogee_dfa/final.odb"]

# unconnected buffers worth 3% of the core added to the placed database
[[fault]]
name = "utilization_overfull"
build = "openroad -exit -no_init -threads 1 tests/cases/utilization_overfull.tcl"
command = "CHECK_DB=$(ls build/faults/utilization_overfull.odb 2>/dev/null || echo build/ogee_dfa/5_place.odb) openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl"
says = "is outside"
needs = ["build/ogee_dfa/5_place.odb"]

# one gate under a Metal2 plate without a diode, where the clean copy has one
[[fault]]
name = "antenna_plate_unprotected"
build = "python3 tests/cases/antenna_plate.py build/faults/antenna_plate.gds"
command = "python3 tests/cases/antenna_plate.py --diode build/antenna_plate_good.gds && make antenna-strict BLOCK=ogee_dfa ANTENNA_GDS=$(ls build/faults/antenna_plate.gds 2>/dev/null || echo build/antenna_plate_good.gds) ANTENNA_TOP=antenna_plate ANTENNA_DIR=build/antenna_plate THREADS=1"
says = "gates above 220"

# s_axis_tvalid one track off its release 1.3 place in the built abstract
[[fault]]
name = "pin_moved"
build = "tests/cases/pin_moved.sh"
command = "make pin-check PIN_CHECK_LEF=$(ls build/faults/pin_moved.lef 2>/dev/null || echo build/ogee_dfa/views/ogee_dfa.lef)"
says = "pin s_axis_tvalid moved"
needs = ["build/ogee_dfa/views/ogee_dfa.lef"]
