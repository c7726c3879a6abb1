# Portolan-PRC

Portolan-PRC is the print-to-cut registration controller of a die-cut label press, in IHP SG13G2 at
120 MHz. It takes 2,048-pixel camera lines over an 8-bit receive link, finds the edges of each label's
registration mark to 1/16 pixel, fits cross-web and along-web lines to them with a Hough transform in
seven two-port SRAM banks, filters print, die and web offsets with a four-state Kalman filter, and sends
a phase correction to the die servo drive over an 8-bit transmit link. A JTAG TAP sets up scan and runs
the memory BIST on all twelve SRAMs.

![routed layout](runs/route/routed.png)

The specification is in `doc/`: `interface.rst` (pins, packets, registers), `plan.rst` (the design,
its arithmetic, floorplan, clock trees and power recovery), `design_review.rst` (the faults found in the
plan and their tests) and `integration.rst` (the hand-off views and how to use them).

## Status

**Release 2.0 is in development.** It is the all-layer revision of releases 1.1 (commit 721fde2) and
1.2 (commit 0337267, the metal-only revision), with the same package, pads, pad order, die and macro
placement: release 1.2's `FLAT_FAULT` in the RTL with its registers on the scan chains, `IDCODE` version 3
(0x35052001), a clock tree built from `sg13g2_buf_2/4/8` instead of `sg13g2_buf_16`, and 17 clock gates on
the configuration copies, the peak unit, the BIST engine and every SRAM wrapper's read data (plan, Power
recovery; design review PR-1 to PR-9). Time stamps and configuration writes act in the order of the pins
(interface, Mark windows), and `scan_en` is qualified by `TEST_MODE` at the core's boundary, so it does
nothing in function; the cycles in which it changes run at the shift rate and are timed in shift. The
testbench is the specification's locked copy.

Release 2.0 is **not signed off** and has no release build yet. The latest layout is D24
(`runs/route/18_fill_eco.rst`): D23's layout (synthesis to detailed route from the RTL, constraints and
flow of commit 9bc3844, the ECO stage and finish of commit 9dcd23b) with the ECO round against the fill of
commit baa968b, which extracts the first GDS's fill and sizes up cells in the modes that fail with it:
three cells here, on the BIST compare path and one line buffer net. Its sign-off ends SIGNOFF OPEN:
30 checks passed, slack in every mode at both corners among them, and only `routing` stays open, on its
`tool:` row. The project's `make fill-timing` passes on D24: +0.178 ns of setup at the slow corner with
the fill extracted as grounded metal, where D23 had -0.046 ns.

| run | verdict and figures |
|---|---|
| D24, `signoff run` in `scripts/run_signoff.sh` (8 threads, 22:43 to 00:46 UTC) | SIGNOFF OPEN: 30 passed (slack 78 of 78 in every mode at both corners with setup +0.358 ns and hold +0.005 ns, electrical 37 of 37, DRC with no marker, LVS, equiv, crossings, clocks, sdc 44 of 44, bench 17 of 17, gatesim 24 of 24, mutants, coverage, power, ir, goals 7 of 7, faults 9 of 9, record 20 of 20); open: routing, the `tool:` row, tried again; 7,346 s |
| D24, `signoff run --record --only design,size,bench,placement,slack,sdc,constrained,exceptions,power,routing` | setup +0.358 ns, hold +0.005 ns, 84.40 mW, cell area 819,630 um2; `runs/signoff.csv` renewed from D24 |
| D24, project checks in `scripts/run_signoff.sh` | passed: check-floorplan, check-hold-area (1.36%), check-route-layers, sram-antennas, fill-timing, density, reset-sim, scan-sim, scan-enable-sim, check-faults-final, gatesim-faults, handoff, check-clocks, check-latency (16 of 16 steps in 7,380 s); `make ir-bound` beside them: 101.21 mW, 0.52% |
| D24, `make fill-timing` | passed: setup +0.178 ns at the slow corner in func, capture and mbist with the fill extracted (+0.358 ns without it), hold +0.023 ns fast with it, no core pin over its slew or capacitance limit |
| D23, `signoff run` (8 threads, 18:47 to 20:50 UTC) | SIGNOFF OPEN: 30 passed (slack 78 of 78, setup +0.342 ns, hold +0.007 ns); open: routing, the `tool:` row; its `make fill-timing` failed (-0.046 ns of setup at the slow corner with the fill), which D24 mends |
| `make test` (`.ci/run`) on a clean clone of commit 2623227 with an empty HOME | 10 passed, 0 failed, 885 s |

| closed | open |
|---|---|
| setup with the metal fill extracted: D24 meets it at +0.178 ns at the slow corner in every mode (D23: -0.046 ns), and no core pin misses its capacitance limit with the fill (D23: one at 0.31 pF) | `routing:top_layer`, a `tool:` row: the check counts the 30 chip ports above Metal5 from their bond pad shapes; `make check-route-layers` stands in and passes on D24 |
| receive events in the order of the pins: the core bench's event order runs fail 238 of 2,582 checks per seed on the previous RTL and pass on this one | `make signoff` on a clean clone as release 2.0: D24 was built from D23's copied results with the round against the fill run on them (`runs/route/18_fill_eco.rst`), not in one run from the RTL |
| `scan_en` with no effect while `TEST_MODE` is 0: `make scan-enable-sim` fails on the previous design's placed netlist and passes on D24's final netlist (543,068 samples equal, every `SCE` pin behind the qualifier) | |
| the `scan_en` change timed in shift at both corners with the tester's 4.5 ns (sign-off slack and sdc on D24) | |
| one layout carrying all three mends and the round against the fill (D24), whose sign-off run passed slack in every mode at both corners, electrical, LVS, DRC with no marker and gatesim with every chain ending on its `tx_data` flop | |
| power 84.40 mW against the goal of 98.0 mW (release 1.1: 104.98 mW); 101.21 mW and 0.52% static drop with all 78 gates held open | |
| bench, 18 unit benches, 35 of 35 gate-enable and qualifier mutants killed, coverage, sign-off mutants, 9 of 9 planted faults | |
| the documents' six readings and the window's open and close at the pins (interface) | |

Releases 1.1 and 1.2 stay as released; their status, targets and weaknesses are in `runs/history.md`.
The scripts and patches of release 1.2's metal-only ECO are kept in `eco/release_1.2/`, outside every
make target and test; they run in a clean clone of commit 0337267.

## Targets against measured results

Release 2.0's column: D24's sign-off, its project checks and the ECO round's timing
(`runs/route/18_fill_eco.rst`), made from commit 9bc3844 to detailed route, commit 9dcd23b for the ECO
stage's first pass and commit baa968b from the round against the fill on. Release 1.1's column: `make
signoff` on a clean clone of commit 721fde2 (`runs/release_1.1.rst`).

| target | bound | release 2.0, D24 | release 1.1 (721fde2) | source |
|---|---|---|---|---|
| power, workload, typical corner | at most 98.0 mW | 84.40 mW | 104.98 mW | sign-off power |
| pixels and edge points per core cycle | at least 1.0 | 1.0 at the pins, no backlog; unit benches unchanged | 1.0 (unit benches) | bench, unit benches |
| lines per second, back to back | at least 45,000 | 48,780 | 48,780 | bench, workload |
| window close to first correction byte | at most 1,100 cycles | 1,053 | 1,053 | bench |
| memory BIST through the TAP | at most 50,000 cycles | 20,585, pix1 and bank4 fault runs end with FAIL naming that macro | 20,585 | bench |
| core clock, slow corner with OCV | 8.333 ns, no negative slack | sign-off +0.358 ns; round against the fill +0.176 ns (func, mbist, with every capacitance times 1.07), +5.113 ns (shift); +0.178 ns with the fill extracted | +0.351 ns, +5.691 ns; +0.157 ns with the fill | sign-off slack, the round's report, fill-timing |
| hold, every mode and corner | no negative slack | sign-off +0.005 ns; round against the fill +0.016 ns slow, +0.009 ns fast; +0.023 ns fast with the fill | +0.165 ns slow, +0.020 ns fast | sign-off slack, the round's report, fill-timing |
| slew, capacitance, fanout | Liberty's limits | no pin over in sign-off's extraction; no core pin over with the fill extracted | no pin over | sign-off electrical, fill-timing |
| SRAM clock pins against the core registers | 1.5 ns ahead to 0.5 ns behind | 1.327 to 0.551 ns ahead at the slow corner, 0.551 to 0.223 ns ahead at the fast one | up to 1.341 ns ahead (slow) | check-clocks |
| scan | 8 chains within 10 flops | 8 chains of 788 to 792 flops, 14 lockups, each ending on its `tx_data` flop | 8 chains of 772 | chain check |
| `scan_en` while `TEST_MODE` is 0 | no effect | outputs equal with `scan_en` at 0 and 1 on D24's final netlist (543,068 samples) | not tested | scan-enable-sim |
| hold buffers | under 8% of cell area | 1.36% | 1.04% | check-hold-area |
| static drop | 1.6% at a dense-edge print | sign-off ir passed at the workload's 84.40 mW; 0.52% at 101.21 mW with all 78 gates held open | 0.54% at 105.0 mW | sign-off ir, ir-bound |
| die | 7,212,448 um2 at most | 7,212,447 um2 | 7,212,447 um2 | sign-off goals |
| DRC, LVS | no marker | DRC 0 markers with the kit's whole deck, LVS clean | DRC 0 with the kit's whole deck, LVS clean | sign-off drc, lvs |

The known weaknesses that still apply: mutants 91 (`write_valid_q` stuck at 1, the former `config_write_q`)
and 17 (the `FLAT_FAULT` term, seen only by the core unit bench) survive at the pins (runs/function.rst),
and mutant 24 (the qualifier's pin A stuck at 0) survives the chip bench, which runs no scan, and is
killed by the core unit bench; `FLAT_FAULT` changes no pin with this peak unit (interface, Flat fault);
floating fill is not modelled, and the round against the fill only sizes cells up, since repair's other moves stop on the guides that the ECO's first pass leaves short of some pins (RSZ-0074), so a path that needs a buffer stays a miss that `make fill-timing` reports; the edge unit is unfenced; a stuck-at-1 gate enable changes only power and
is tested only by the unit benches (plan, Power recovery). `make scan-enable-sim` runs one stimulus
without delays and judges X only through two random start states (runs/gatesim.rst).

## Building and testing

You need the tools of the machine image: Yosys with read_slang, Verilator, Icarus Verilog, OpenROAD
and OpenROAD-flow-scripts (`$FLOW_HOME`), KLayout, the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`), Python 3
with pytest, and the sign-off command `signoff`. Only a `signoff` verdict of SIGNOFF PASS counts as
signed off.

| command | what it does |
|---|---|
| `make test` | the CI test: unit tests (the lockstep benches of the gated units and the core bench's event order and scan enable runs among them), model tests, the mutants of the gate enables and the scan enable qualifier, `signoff run --only lock,design,bench,mutants,coverage`, synthesis and placement, the floorplan check and its damaged inputs, `signoff run --early` and the scan enable simulation on the placed database |
| `make synth`, `make place` | hierarchical synthesis; floorplan, pads, macros, scan flops, power grid and global placement with the placed timing report |
| `make cts`, `make grt`, `make route`, `make finish` | clock trees (gate copies per channel, hold repair in every mode), global route, detailed route, the ECO stage (setup, hold and power recovery on the routed database), its first pass finished to a GDS (flow variant `first`), the round that repairs against that GDS's fill extracted (`mk/fill_eco.mk`) and the flow's GDS |
| `make final-gds` | seal ring, front-end fill and metal top-up, the GDS that sign-off reads |
| `make signoff` | everything from synthesis to the finished GDS, `signoff run` (8 threads) and the project's checks beside it; `build/signoff_run/*.status` gives each step's time, threads and start |
| `make check-floorplan`, `make check-clocks`, `make check-hold-area`, `make check-route-layers`, `make check-latency` | the project's checks of placement, clock trees and gates, hold buffers, routing layers and correction latency |
| `make sram-antennas`, `make fill-timing`, `make density`, `make reset-sim`, `make scan-sim`, `make scan-enable-sim` | stricter SRAM antenna deck, timing with the metal fill extracted, layer densities, four-state reset, scan shift and scan enable simulations of the final netlist |
| `make power-breakdown`, `make idle-shares`, `make ir-bound` | power by unit, clock tap and register group; the idle shares of the register groups in the workload; power and static drop with every new gate held open |
| `make handoff` | GDS, LEF, Liberty and SPEF at three corners, netlists, chain order, SDC of every mode, the TAP register map, the spare cell list and a manifest naming the commit |
| `python3 scripts/gate_mutants.py` | each mutant of a gate enable in `tests/cases/mutants/` must fail its unit bench |
| `python3 model/cases.py` | writes the bench's case files; the committed ones, locked with the bench, are the same without the `FLAT_FAULT` markers (code 0x8) that the model adds |

Releases 1.1 and 1.2 are rebuilt and signed off by `make signoff` in a clean clone of commit 721fde2 or
0337267; their status, targets and weaknesses as released are in `runs/history.md`, and their records
in `runs/release_1.1.rst` and `runs/release_1.2.rst`.

Build output goes to `build/`, which is never committed. Commit nothing to the checkout while `make
signoff` runs: its later steps call make, which redoes every stage whose inputs changed. `make test`
(`.ci/run`) passed in 885 s on a clean clone of commit 2623227 with an empty HOME, at a low priority
beside a sign-off run (10 passed, 0 failed).
