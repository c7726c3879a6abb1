# Portolan-PRC

Portolan-PRC is the print-to-cut registration controller of a die-cut label press, in IHP SG13G2 at
120 MHz. It takes 2,048-pixel camera lines over an 8-bit receive link, finds the edges of each label's
registration mark to 1/16 pixel, fits cross-web and along-web lines to them with a Hough transform in
seven two-port SRAM banks, filters print, die and web offsets with a four-state Kalman filter, and sends
a phase correction to the die servo drive over an 8-bit transmit link, a fixed 1,024 core cycles after
each window closes. A JTAG TAP sets up scan and runs the memory BIST on all twelve SRAMs.

![placement](runs/placement/placement.png)

The specification is in `doc/`: `interface.rst` (pins, packets, registers), `plan.rst` (the design,
its arithmetic and floorplan) and `design_review.rst` (the faults found in the plan and their tests).

## Status

STATUS_TABLE

## Targets against measured results

TARGET_TABLE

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

Build output goes to `build/`, which is never committed.
