Closure run: second ECO round and fill spacing
==============================================

Release 1.0 (``release_1.0.rst``) left one electrical item open: ``u_edge/place11676/X`` drove 312.8 fF
against 300 fF at the slow corner. This run closes it in the ECO stage and brings the Metal2 fill to the
kit's fill spacing.

Cause
-----

The ECO stage repaired slew, capacitance and setup against an estimate of the nets it changed, routed
them, and then only reported the extracted result. Repair had seen the net under 300 fF on its
estimate, and the router lengthened it. Nothing after routing looked at capacitance again, and hold was
repaired in the same session as setup, before routing, so the rerouted nets were not judged for hold
either.

Fix
---

``flow/eco.tcl`` and ``mk/eco.mk`` now work in two rounds, each followed by routing and extraction:

- The first round repairs slew, capacitance, fanout and setup at the slow corner, in func, capture and
  mbist in turn.
- After extraction a second round runs in every mode and at every corner where hold misses or a core pin
  misses its capacitance limit. It upsizes each such driver to the next drive strength of its cell and
  repairs hold. It leaves ``repair_design`` out, because that counts the antenna diodes as fanout and
  buffered three nets of the test database, at a cost of 0.11 ns of setup.
- Each changed net is handed to the global router by name. Without that, a net that repair built under
  the placement estimate got no guide, and the detailed router left it unrouted without a warning. The
  route step now stops on any signal net left without wires.
- Hold is repaired against the extraction with a margin of 0.01 ns. With the flow's 0.05 ns, the
  sessions at the fast corner put delay cells on paths that already met hold there, and the slow corner,
  which those sessions do not load, lost 0.39 ns of setup.
- The metal fill goes in once, after the last round.

``flow/finish_gds.py`` keeps the Metal2 fill 0.6 um from the flow's own fill (MFil.b), where the first
version kept 0.5 um (``05_metal_fill.rst``).

ECO stage
---------

``make route`` on a clean clone of commit fafe87d reproduced the release's routed database exactly
(``5_route.odb`` MD5 8d8ea91f80009148ca80081d04100999 in both), in 2,175 s on 8 threads. The clone was
brought to commit 6f3f241 and ``make final-gds`` ran the ECO stage on 4 threads (2,476 s) and the finish:

.. code-block:: text

   eco: before func     slow  setup   -1.004 tns   -1.928 hold   -0.013 slew  45 cap  62 fanout  19 core cap  49
   eco: design func     slow  setup   -0.654 tns   -2.289 hold   -0.013 slew  13 cap  13 fanout   1 core cap   0
   eco: repair func     slow  setup    0.113 tns    0.000 hold   -0.013 slew  13 cap  13 fanout   1 core cap   0
   eco: after  func     slow  setup    0.133 tns    0.000 hold   -0.006 slew  13 cap  14 fanout   3 core cap   1
   eco: after  func     fast  setup    2.631 tns    0.000 hold   -0.001 slew  13 cap  13 fanout   3 core cap   0
   eco: second round in func/slow shift/slow capture/slow mbist/slow func/fast shift/fast capture/fast mbist/fast
   eco: u_core/u_edge/fanout14365 from sg13g2_buf_1 to sg13g2_buf_2
   eco: repair func     slow  setup    0.133 tns    0.000 hold    0.117 slew  13 cap  13 fanout   3 core cap   0
   eco: final  func     slow  setup    0.133 tns    0.000 hold    0.118 slew  13 cap  13 fanout   3 core cap   0
   eco: final  func     fast  setup    2.631 tns    0.000 hold    0.023 slew  13 cap  13 fanout   3 core cap   0
   eco: since the routed database 140 cells added, 25 resized

The 13 slew and 13 capacitance items that stay in the stage's own count are the pad pins of ``tdo`` and
the transmit outputs, which face the board's 10 pF and are held to their tables' range by sign-off. Its
fanout count includes antenna diodes, which sign-off leaves out. A test of the same scripts on a copy of
the release's routed database gave the same lines.

Sign-off
--------

``make signoff`` at commit 26ffa05 in the same clone found every layout stage current (``signoff: layout
passed in 0 s``) and ran the sign-off command on 8 threads (2,007 s):

.. code-block:: text

   PASS  electrical   37 of 37 items passed, 354 s
           note: 13 listed pad pins face the board: their load is held to their delay tables' range, and their slew is not judged
   PASS  slack        78 of 78 items passed, 361 s
   OPEN  routing      5 of 6 items passed, 676 s
           fail top_layer: 30 nets above Metal5: clk on TopMetal2 at 1918.000 2580.000 um, ...
   PASS  drc          3 of 3 items passed, 1786 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF OPEN prc_chip (not signed off): 29 passed; open: routing; not applicable: lock, frozen, rebuilt, levels

The clone has no copy of the locked limits beside it, so ``lock`` had nothing to compare. The open item
is the ``tool:`` row for the chip ports on their bond pads, which ``make check-route-layers`` stands in for
(``ok   every wire, via and patch of 44251 routed nets lies on Metal1 to Metal5``). The routing check of
signoff 1.6d still counts the ports' terminal shapes.

================================  ======================  ======================
figure                            release 1.0             closure run
================================  ======================  ======================
core pins over 300 fF, slow       1 (312.8 fF)            0
slew and fanout misses            0                       0
setup func, slow (ns)             +0.123                  +0.133
setup shift, slow (ns)            +5.673                  +5.673
hold slow / typical / fast (ns)   +0.117 / +0.092 /       +0.118 / +0.093 /
                                  +0.022                  +0.023
cell area (um2)                   819,470                 819,439
wire length (um)                  2.8234e6                2.8241e6
Metal2 density                    38.18%                  38.10%
Metal4 density                    42.36%                  41.86%
static drop                       0.54% at 104.75 mW      0.54% at 104.75 mW
================================  ======================  ======================

Setup and hold per mode and corner (ns):

=======  =================  =================  =================
mode     slow               typical            fast
=======  =================  =================  =================
func     +0.133 / +0.118    +2.172 / +0.093    +2.631 / +0.023
shift    +5.673 / +0.118    +6.257 / +0.093    +6.535 / +0.023
capture  +0.133 / +0.118    +2.292 / +0.093    +2.874 / +0.023
mbist    +0.133 / +0.118    +2.172 / +0.093    +2.631 / +0.023
=======  =================  =================  =================

DRC 0 markers, LVS clean, antennas 0, router violations 0. Densities from ``make density``: Activ
40.53%, GatPoly 22.01%, Metal1 37.74%, Metal2 38.10%, Metal3 41.10%, Metal4 41.86%, Metal5 42.62%,
TopMetal1 49.12%, TopMetal2 41.04%. Die 7,212,447 um2. The bench passed its twelve runs on the RTL and 24
of 24 on the final netlist; the mutants check caught 30 of 30 in the whole draw and 19 of 20 in the
control draw (91 survives). Coverage 98.95% of lines and 94.95% of branches.

``signoff run signoff/prc_chip.toml -j 8 --record`` at commit 26ffa05 on the same build (2,558 s) gave
``SIGNOFF OPEN prc_chip (not signed off): 28 passed; open: routing; not applicable: lock, frozen, rebuilt,
levels, record`` and renewed ``runs/signoff.csv`` (setup 0.133437 ns, hold 0.022576 ns, wire length
2.82408e6 um, cell area 819,439 um2). ``signoff run --release`` was not run, since it allows nothing open
and the ``tool:`` row stands.

The project's checks in the same ``make signoff`` all passed: check-floorplan, check-clocks (SRAM clock
pins 0.836 to 1.109 ns), check-hold-area (1.76% of cell area), check-route-layers, check-latency,
density, reset-sim, scan-sim, check-faults-final, gatesim-faults and handoff.

Not run
-------

- The kit's extra DRC rules are left out by the configuration. The drc check was run once more on
  this GDS with ``decks.extra_rules`` switched on, in a scratch copy of the configuration (``signoff run
  COPY.toml --only drc``, started at the same time as the sign-off step), and passed in 7,739 s:

  .. code-block:: text

     PASS  drc          3 of 3 items passed, 7739 s
     SIGNOFF PARTIAL prc_chip_extra (not signed off): 1 passed; not run: ...

  Its six partitions covered latch-up (LU.a, LU.c, LU.c1, LU.d, LU.d1), the front-end rules with the
  Activ and GatPoly fill rules, and the metal, via, fill and slit rules (``Rule M2Fil.b: 0 error``,
  ``Rule M2Fil.d: 0 error``), each with no marker. The committed configuration still leaves the extra
  rules out, because they add over an hour to every whole run.
- The stricter antenna deck for the SRAM pins.
