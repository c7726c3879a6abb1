# Portolan-PRC

Portolan-PRC is the print-to-cut registration controller of a die-cut label press, in IHP SG13G2 at
120 MHz. It takes 2,048-pixel camera lines over an 8-bit receive link, finds the edges of each label's
registration mark to 1/16 pixel, fits cross-web and along-web lines to them with a Hough transform in
seven two-port SRAM banks, filters print, die and web offsets with a four-state Kalman filter, and sends
a phase correction to the die servo drive over an 8-bit transmit link, a fixed 1,024 core cycles after
each window closes. A JTAG TAP sets up scan and runs the memory BIST on all twelve SRAMs.

![placement](runs/placement/placed.png)

The specification is in `doc/`: `interface.rst` (pins, packets, registers), `plan.rst` (the design,
its arithmetic and floorplan) and `design_review.rst` (the faults found in the plan and their tests).

## Status

The design is not signed off. The RTL, the bench and the flow through placement are complete at full
size: all twelve macros, all 64 pads, every unit, `ANGLES` = 7. Clock trees, routing, fill, the seal ring,
the GDS and the whole sign-off run are still to come, so every check that reads the final layout stands
in `signoff/pending`.

| closed | open |
|---|---|
| specification, reference model, RTL of every unit | clock trees, hold repair, routing, fill, seal ring, GDS |
| bench: 11 runs pass on the RTL, mutants and planted faults caught | gate-level simulation, equivalence, crossings on the final netlist |
| first synthesis, floorplan, pads, power grid, scan flops, placement | timing in every mode and corner with extracted parasitics |
| scan chains stitched in placement order, shift simulation on the stitched netlist | power, static drop, DRC, LVS |
| `signoff run --early` on the placed database | coverage in CI, RTL freeze, hand-off views |

## Targets against measured results

Figures from commit 3bd0da6 (later commits change only documents). Bench figures come from `signoff run --only
lock,design,bench` (runs/function.rst), placement and scan figures from `make place` and `make check-floorplan` on a clean clone
(runs/placement/04_scan_stitched.rst).

| target | bound | measured | source |
|---|---|---|---|
| pixels taken per core cycle | at least 1.0 | 1.0 | bench, workload |
| edge points voted per core cycle | at least 1.0 | 1.0 | bench, workload |
| lines per second, back to back | at least 45,000 | 48,780 | bench, workload |
| window close to first correction byte | at most 1,100 cycles | 1,053 | bench, workload |
| memory BIST through the TAP | at most 50,000 cycles | 20,585 | bench, mbist |
| size | about 32,000 cells | 32,084 logic cells | first synthesis |
| core utilization | 52% | 52.2% planned, 53.7% placed | placement with scan |
| die | square, seal ring | 2,685.6 um square, no seal ring yet | placement |
| core clock, slow corner with OCV | 8.333 ns | placed: +0.647 ns inside the core; -1.196 ns on the transmit outputs against an ideal forwarded clock | placement with scan |
| vote channel | routable | 56.0% cell density, 0 global-route overflow (72 over the core) | placement with scan |
| scan | 8 chains within 10 flops | 769 to 770 flops, 10 lockup latches | placement with scan |
| hold buffers | under 8% of cell area | not measured yet | |
| static drop | 1.6% at the workload's power | not measured yet | |
| DRC, LVS | no marker | not run yet | |

## Building and testing

You need the tools of the machine image: Yosys with read_slang, Verilator, Icarus Verilog, OpenROAD
and OpenROAD-flow-scripts (`$FLOW_HOME`), KLayout, the IHP SG13G2 kit (`$PDK_ROOT/ihp-sg13g2`), Python 3
with pytest, and the sign-off command `signoff`. Only a `signoff` verdict of SIGNOFF PASS counts as
signed off.

| command | what it does |
|---|---|
| `make test` | the CI test: unit tests, model tests, `signoff run --only lock,design,bench` (and mutants), synthesis and placement, the floorplan check and `signoff run --early` on the placed database |
| `make synth` | hierarchical synthesis, prints the logic cell count |
| `make place` | floorplan, pads, macros, scan flops, power grid and global placement, with the placed timing report |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed database |
| `python3 model/cases.py` | regenerates the bench's case files in `tests/cases/` |

Build output goes to `build/`, which is never committed. `make test` took 845 s on a clean clone of commit
3bd0da6, with an empty HOME, running the simulations beside the flow.
