include = "signoff/prc_chip.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/prc_chip/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/prc_chip/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/prc_chip/base/6_final.gds"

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
fails = "bench:run/test=tx_reset_sweep"

[[fault]]
patch = "tests/faults/sr3_stale_lines.patch"
fails = "bench:run/test=stale_lines"

[[fault]]
patch = "tests/faults/sr4_test_mode_exit.patch"
fails = "bench:run/test=test_mode_exit"

[[fault]]
patch = "tests/faults/dr10_closed_copy.patch"
fails = "bench:run/test=config_window"

[[fault]]
patch = "tests/faults/dr6_bist_enable.patch"
fails = "bench:run/test=mbist"
