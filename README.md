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

The design is not signed off. The full-size design (all twelve macros, all 64 pads, every unit,
`ANGLES` = 7) has been taken from RTL to a routed, filled GDS with seal ring, and `make signoff` has run
on it from a clean checkout. The RTL is frozen at commit c0c7eea. The latest whole sign-off run ends
with every failure listed in `signoff/pending` with its figure: one setup endpoint, slew and
capacitance, Metal2 density and two macro seams in DRC, the pad nets on TopMetal2, and equivalence,
which has not run.

| closed | open |
|---|---|
| specification, reference model, RTL of every unit (frozen) | setup -0.385 ns on one endpoint in the last whole run |
| bench, coverage (98.9% lines, 95.1% branches) and mutants in CI | 65 slew and 49 capacitance misses |
| hold met in every mode and corner, clock trees by channel | |
| bench on the final netlist, BIST through the TAP on it | DRC: Metal2 density and well spacing at two macro seams |
| scan chains, shift and four-state reset simulations of the final netlist | equivalence and the RTL comparison have not run |
| clock trees, hold repair in every mode, routing, antennas, fill, seal ring, GDS | pad nets on TopMetal2 (listed as a limit question) |
| LVS, static drop, power, crossings, faults, goals | |
| hand-off views (`make handoff`) | |

## Targets against measured results

Figures from the whole sign-off run with the channel taps on a clean clone of commit 163101c (flow as
of 082f5de, RTL as of c0c7eea), recorded in `runs/route/04_channel_taps.rst` and `runs/signoff.csv`.
`make signoff` itself ran end to end on c0c7eea (`runs/route/03_first_full_pass.rst`). Bench figures
come from the bench on the RTL and on the final netlist.

| target | bound | measured | source |
|---|---|---|---|
| pixels taken per core cycle | at least 1.0 | 1.0 | bench, workload |
| edge points voted per core cycle | at least 1.0 | 1.0 | bench, workload |
| lines per second, back to back | at least 45,000 | 48,780 | bench, workload |
| window close to first correction byte | at most 1,100 cycles | 1,053, on the final netlist too | bench, check-latency |
| memory BIST through the TAP | at most 50,000 cycles | 20,585, on the final netlist too | bench, gatesim |
| size | about 32,000 cells | 32,178 logic cells (34,832 with pads and fill) | sign-off size |
| core utilization | 52% | 52.2% planned, 53.7% placed, 56.7% final | floorplan, placement, sign-off |
| die | square, seal ring | 2,685.6 um square with seal ring and fill | sign-off placement |
| core clock, slow corner with OCV | 8.333 ns, no negative slack | setup -0.385 ns (1 endpoint) | sign-off slack |
| hold, every mode and corner | no negative slack | +0.020 ns worst (fast) | sign-off slack |
| scan | 8 chains within 10 flops | 769 to 770 flops, 10 lockup latches | check-floorplan |
| hold buffers | under 8% of cell area | 2.12% (first full pass) | check-hold-area |
| static drop | 1.6% at the workload's power | 0.539% at 105.3 mW with the added vote power | sign-off ir |
| DRC, LVS | no marker | DRC 28 markers, LVS clean | sign-off drc, lvs |

## Known weaknesses

- The BIST sequencer's state register has no reset, by design, and stops through its abort sequence
  under the held reset. A four-state simulation cannot follow that, so the BIST and STATUS bits read X
  there (runs/gatesim.rst), while the two-state gate-level runs from random starts pass.
- STATUS bit 22 is an OR of three registers ahead of its synchronizer, so one read can show a wrong value.
- The count saturation in the vote unit cannot be reached from the pins and is tested only in its unit
  test. The bench checks only `TEST_MODE` after a `SCAN_SETUP` exit, and removing the divider clear
  pulse alone is invisible at the pins.
- Mutants 91 and 94 survive (runs/function.rst).
- The stricter antenna deck for the SRAM pins and the kit's extra DRC rules were not run.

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
| `make signoff` | everything from synthesis to the finished GDS, then `signoff run` and the project's own checks (107 minutes on 8 threads) |
| `make handoff` | GDS, LEF, Liberty and SPEF at three corners, netlists with the chain order, SDC of every mode |
| `python3 model/cases.py` | regenerates the bench's case files in `tests/cases/` |

Build output goes to `build/`, which is never committed. `make test` took 740 s on a clean clone of commit
2d04d96, with an empty HOME, running the simulations beside the flow.
