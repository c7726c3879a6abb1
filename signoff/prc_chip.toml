include = "signoff/prc_chip.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/prc_chip/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/prc_chip/base/6_final.odb"
gds = "build/gds/prc_chip.gds"

# The drc check runs the kit's whole deck, its extra rules included, in every whole run and with
# --only drc. Those rules add about 5,000 s on this die, most of it in one partition that runs on one
# thread.
[decks]
extra_rules = true

# Corners: the kit's, with the pad cells' views beside the standard cells
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Macros, with models that corrupt a same-address read and write
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v"]

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"
model = ["tb/models/RM_IHPSG13_2P_512x16_c2_bm_bist.v"]

# Test-mode port budgets. The specification gives the link budgets in func and mbist only. In shift and
# capture the same pads carry scan data under the tester's own timing against clk, as the interface's
# Scan test section describes: inputs driven 4.5 ns after the rising edge, outputs strobed within the
# shift cycle and not at all in capture.
[[timing.port]]
name = "rx_*"
modes = ["shift"]
input_ns = [4.5, 4.5]

[[timing.port]]
name = "rx_*"
modes = ["capture"]
input_ns = [4.5, 4.5]

[[timing.port]]
name = "tx_*"
modes = ["shift"]
output_ns = [0.0, 16.0]

# The cycles in which scan_en changes run at the shift rate (interface, Scan test), so its change is
# timed in shift with the tester's delay. In func and mbist it reaches no register while test_mode is 0,
# and the same delay only keeps it constrained; capture holds it at 0.
[[timing.port]]
name = "scan_en"
modes = ["func", "shift", "mbist"]
input_ns = [4.5, 4.5]


# Board load on the output pads
[[timing.macro_pin]]
name = ["u_pad_tx_*/pad", "u_pad_tdo/pad"]
reason = "the 10 pF board load of the specification lies above the output pads' Liberty capacitance limit, inside the range of their delay tables"

# Scan, stitched after global placement
[[inserted]]
hold = { scan_en = 0, "scan_out_mux_*/S" = 0 }
stage = "layout"
reason = "scan chains, lockup latches and the tx_data scan output muxes are stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches (sg13g2_dllrq_1, RESET_B tied high) between clock trees and ahead of falling-edge flops"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_mbist.bist_busy", "u_core.u_mbist.bist_done", "u_core.u_mbist.bist_fail", "u_core.u_parser.error_count", "u_core.u_window.closed_count", "u_core.u_window.skipped_count", "u_core.u_tx_link.last_fault", "u_core.u_peak.scan_busy_status", "u_core.u_tap.mbist_run", "u_core.u_rx_link.write_gray_q", "u_core.u_rx_link.write_pointer_q[3]"]
reason = "BIST and STATUS bits into TCK one bit at a time (a count read mid-change can mix values, as the interface states), the BIST run request into clk, and the receive FIFO's Gray write pointer into clk, whose top bit synthesis shares with the binary pointer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_rx_link.entry_q"]
reason = "receive FIFO words, read in the core domain only once the synchronized Gray write pointer shows them written"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_clocks.u_core_reset_sync.meta_q", "u_core.u_clocks.u_core_reset_sync.sync_q"]
modes = ["func", "mbist"]
reason = "rst_n asserts asynchronously and the core domain releases it through its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core.u_clocks.u_core_reset_sync.sync_q"]
modes = ["func", "mbist"]
reason = "the core reset reaches the receive domain through that domain's own reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_tap.mbist_run", "u_core.u_tap.test_mode_q"]
modes = ["func", "mbist"]
reason = "rst_n clears SCAN_SETUP and MBIST_CTRL in the TCK domain directly; at its release each register's next value is its reset value unless an Update-DR writes it in that TCK cycle, so the release cannot leave it in between"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "trst_n resets the TAP asynchronously as IEEE 1149.1 allows; the probe holds TMS high while it releases trst_n, so the controller stays in Test-Logic-Reset whichever TCK edge first sees the release"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[power]
workload = "test=workload"
# Add the votes that the workload misses to each accumulator bank, at r = 0 (doc/plan.rst, Power).
macro_mw = { RM_IHPSG13_2P_512x16_c2_bm_bist = 6.17 }

# Release 2.0 draws at least 7 mW less than release 1.1, whose power check gave 104.98 mW
# (runs/release_1.1.rst). The 7 mW are about 11% of the 61.8 mW that the design draws beyond the added
# bank power, and the workload and the added macro power above stay as they are.
[[goal]]
figure = "power_mw"
max = 98.0

# Design review faults, each removed at its cause in the RTL
[[fault]]
patch = "tests/faults/dr1_forward_first.patch"
fails = "bench:run/test=vote_sequences"

[[fault]]
patch = "tests/faults/dr1_forward_second.patch"
fails = "bench:run/test=vote_sequences"

[[fault]]
patch = "tests/faults/sr1_min_votes.patch"
fails = "bench:run/test=missing_mark"

[[fault]]
patch = "tests/faults/sr2_divider_reset.patch"
fails = "bench:run/test=tx_reset_sweep,then=revision"

[[fault]]
patch = "tests/faults/sr2_divider_clear.patch"
fails = "bench:run/test=resets"

[[fault]]
patch = "tests/faults/sr3_stale_lines.patch"
fails = "bench:run/test=stale_lines"

# The SCAN_SETUP exit, the first of the run, already fails on this fault.
[[fault]]
patch = "tests/faults/sr4_test_mode_exit.patch"
fails = "bench:run/test=test_mode_exit"

[[fault]]
patch = "tests/faults/dr10_closed_copy.patch"
fails = "bench:run/test=config_window"

[[fault]]
patch = "tests/faults/dr6_bist_enable.patch"
fails = "bench:run/test=mbist"
