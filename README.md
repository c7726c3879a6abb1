# Portolan-PRC

Portolan-PRC is the print-to-cut registration controller of a die-cut label press, in IHP SG13G2 at
120 MHz. It takes 2,048-pixel camera lines over an 8-bit receive link, finds the edges of each label's
registration mark to 1/16 pixel, fits cross-web and along-web lines to them with a Hough transform in
seven two-port SRAM banks, filters print, die and web offsets with a four-state Kalman filter, and sends
a phase correction to the die servo drive over an 8-bit transmit link. The first correction byte
follows `tx_mark` by exactly 1,024 core cycles, and the testbench measures 1,053 core cycles from the
last byte of the window's closing line at the receive pins to that byte at the transmit pins (at most
1,100 allowed). A JTAG TAP sets up scan and runs the memory BIST on all twelve SRAMs.

![routed layout](runs/route/routed.png)

The specification is in `doc/`: `interface.rst` (pins, packets, registers), `plan.rst` (the design,
its arithmetic, floorplan and clock trees), `design_review.rst` (the faults found in the plan and their
tests) and `integration.rst` (the hand-off views and how to use them).

## Status

The **closure run** is the layout in a clean clone of commit fafe87d, built there by `make route`,
by `make final-gds` at commit 6f3f241 (the second ECO round) and by `make signoff` at commit 26ffa05,
which found every layout stage current and ran the sign-off command and the project's checks
(`runs/route/09_closure_run.rst`). The sign-off command's verdict on it is **SIGNOFF OPEN**, 29 checks
passed, with one item open: a `tool:` row, for which the project's own check stands in. It is therefore
**not signed off**, since only SIGNOFF PASS counts. Every project step of `make signoff` passed.
`signoff run --record` on the same build gave the same verdict and renewed `runs/signoff.csv`.
The hand-off views of this build (`make handoff`) name commit 26ffa05 in their manifest. Release 1.0
(`runs/release_1.0.rst`) is the previous layout.

| closed | open |
|---|---|
| setup and hold in every mode and corner (ECO stage with a second round on the routed database) | routing:top_layer, a `tool:` row: the check counts the 30 chip ports above Metal5 from their bond pad shapes, while no wire or via lies above Metal5; `make check-route-layers` stands in and passes |
| electrical: no slew, capacitance or fanout miss in any mode or corner | mutant 91 survives; no test at the pins can see it (runs/function.rst) |
| DRC 0 (kit extra rules too, in a separate drc run), LVS clean, antennas 0, density of every layer | |
| equivalence and the RTL comparison, crossings, structure | |
| bench, coverage and mutants on the RTL (mutant 94 now caught); 24 of 24 runs on the final netlist, BIST failing runs included | |
| four-state reset simulation with STATUS and MBIST_STATUS read through the TAP, scan shift of all eight chains of the final netlist | |
| static drop, power, clocks, hold-buffer area, correction latency, goals, planted faults | |

## Targets against measured results

Figures from the closure run: the sign-off command in `make signoff` at commit 26ffa05 and the project's
checks in the same `make signoff` (`runs/route/09_closure_run.rst`).

| target | bound | measured | source |
|---|---|---|---|
| pixels taken per core cycle | at least 1.0 | 1.0 in every line (unit bench, 228 lines back to back); no backlog at the link's 0.83 pixels a cycle at the pins | unit bench edge, bench workload |
| edge points voted per core cycle | at least 1.0 | 1.0 over a 224 x 224 window (unit bench); no backlog at the pins | unit bench vote, bench workload |
| lines per second, back to back | at least 45,000 | 48,780 | bench, workload |
| window close to first correction byte | at most 1,100 cycles | 1,053, on the final netlist too | bench, check-latency |
| memory BIST through the TAP | at most 50,000 cycles | 20,585 on the final netlist, all twelve macros pass; a stuck bit in pix1 and a coupling fault in bank4 each end with FAIL naming that macro alone | bench, gatesim |
| size | about 32,000 cells | 34,837 cells with pads and ties (32,187 logic cells) | sign-off size |
| die | 7,212,448 um2 at most | 7,212,447 um2 (2,685.6 um square) with seal ring and fill | sign-off goals |
| core clock, slow corner with OCV | 8.333 ns, no negative slack | setup +0.133 ns (func, capture, mbist), +5.673 ns (shift) | sign-off slack |
| hold, every mode and corner | no negative slack | +0.118 ns slow, +0.093 ns typical, +0.023 ns fast | sign-off slack |
| slew, capacitance, fanout | Liberty's limits | no pin over in any mode or corner | sign-off electrical |
| scan | 8 chains within 10 flops | 8 chains shifted on the final netlist, 772 flops each | scan-sim |
| hold buffers | under 8% of cell area | 1.76% | check-hold-area |
| static drop | 1.6% | 0.54% at 104.75 mW | sign-off ir |
| DRC, LVS | no marker | DRC 0, LVS clean | sign-off drc, lvs |
| density | kit minimums | Activ 40.53%, Metal1 37.74%, Metal2 38.10%, Metal3 41.10%, Metal4 41.86%, Metal5 42.62% | density |

`bench_pixels_per_cycle` and `bench_edges_per_cycle` of the chip testbench are taken at the pins and
only show that no backlog builds up at the link's full rate. The unit testbenches of the edge and vote
units drive one item in every core cycle and measure the full rate.

## Known weaknesses

- Mutant 91 (`config_write_q` stuck at 1) rewrites a staging field with the value it already holds, so
  no test at the pins can see it, and the sign-off command's bounded proof stops undecided
  (runs/function.rst).
- The count saturation in the vote unit cannot be reached from the pins and is tested only in its unit
  test. In RTL simulation the `SCAN_SETUP` exit starts from functional state, and random scan data reach
  it only on the final netlist.
- The stricter antenna deck for the SRAM pins was not run. Sign-off leaves out the kit's extra DRC
  rules on this die (`decks.extra_rules` is false), because they add over an hour. A drc run with them
  switched on, on the closure GDS, passed with no marker in 7,739 s (runs/route/09_closure_run.rst).
- The Metal2 fill sits 0.5 um from signal wires, and the sign-off parasitics, taken from the routed
  database, do not include it.
- The BANKS_BUSY timing check in the `mbist` run allows one cycle, because the pins do not show the
  phase of `tx_div` at the close, and both windows of the check probably see the same phase.

## Building and testing

You need the tools of the machine image: Yosys with read_slang, Verilator, Icarus Verilog, OpenROAD
and OpenROAD-flow-scripts (`$FLOW_HOME`), KLayout, the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`), Python 3
with pytest, and the sign-off command `signoff`. Only a `signoff` verdict of SIGNOFF PASS counts as
signed off.

| command | what it does |
|---|---|
| `make test` | the CI test: unit tests, model tests, `signoff run --only lock,design,bench,mutants,coverage`, synthesis and placement, the floorplan check and `signoff run --early` on the placed database |
| `make synth` | hierarchical synthesis, prints the logic cell count |
| `make place` | floorplan, pads, macros, scan flops, power grid and global placement, with the placed timing report |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed database |
| `make cts`, `make grt`, `make route`, `make finish` | clock trees with hold repair in every mode, global route, detailed route, final report and the flow's GDS |
| `make final-gds` | seal ring, front-end fill and metal top-up, the GDS that sign-off reads |
| `make eco` | sizing, buffering and setup repair on the routed database with the sign-off constraints, routing of the changed nets, then a second round for hold and any core pin over its capacitance limit on the extracted result, and the metal fill |
| `make signoff` | everything from synthesis to the finished GDS, the ECO stage included, then `signoff run` and the project's own checks |
| `make check-route-layers` | every routed signal and clock wire on Metal1 to Metal5 |
| `make handoff` | GDS, LEF, Liberty and SPEF at three corners, netlists with and without supplies, the chain order and table, SDC of every mode, the TAP register map, and a manifest with SHA-256 and the commit |
| `python3 model/cases.py` | regenerates the bench's case files in `tests/cases/` |

Build output goes to `build/`, which is never committed. `make test` (`.ci/run`) passed in 822 s on a clean
clone of commit 13bc1dd with an empty HOME (8 passed, 0 failed); later commits change only README and
run records.
