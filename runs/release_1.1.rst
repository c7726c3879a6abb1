Release 1.1
===========

Release 1.1 is the layout that ``make signoff`` built in one uninterrupted run on a clean clone of
commit 721fde2 (an empty build folder, no stage taken from another clone). It adds to the closure flow
592 spare cells in 37 islands, the kit's whole DRC deck in the sign-off configuration, the stricter
antenna deck on the SRAM pin nets and the metal fill's capacitance in the ECO stage and in
``make fill-timing``. The RTL is the frozen RTL of the closure run.

Threads: the flow on 8, the ECO stage on 4; the sign-off command inside ``make signoff`` on 8
(``-j 8``); beside it the project's steps on the threads that each status file gives (below). Once the
layout had passed, ``signoff run --record`` ran in a second clone of 721fde2 whose ``build`` is a link
to the first clone's, and ``signoff run --release`` in the first clone with its own ``--out``, each on 4
cores (``-j 4``), beside the sign-off step of ``make signoff``.

Layout
------

``make signoff`` started at 05:21 UTC and passed the layout in 5,263 s: 21 minutes to global route,
23 minutes of detailed routing, 32 minutes for the ECO stage and 12 for the final report, the flow's
GDS and ``flow/finish_gds.py``. ``5_route.odb`` (MD5 bb46703d...) and ``6_final.def`` (MD5
34dd7290...) are byte for byte those of the second rehearsal build (commit c01b66a,
``route/13_release_rehearsal.rst``), as the layout's inputs are unchanged since then and every stage
ran at the same thread count. The ECO stage judged every capacitance times 1.07 for the metal fill:

.. code-block:: text

   eco: before func     slow  setup   -0.816 tns   -3.729 hold    0.175 slew  93 cap  86 fanout  15 core cap  73
   eco: func 149 cells added, 28 resized, 0 moved, 0 removed, 338 nets changed
   eco: final  capture  slow  setup    0.152 tns    0.000 hold    0.180 slew  14 cap  13 fanout   0 core cap   0
   eco: final  func     fast  setup    2.491 tns    0.000 hold    0.024 slew  13 cap  13 fanout   1 core cap   0

The ECO stage's own slew and capacitance counts include the 13 pad pins that face the board, which
sign-off holds to their delay tables' range instead, and its fanout count takes antenna diodes as
fanout, which sign-off does not. Sign-off's electrical check found no pin over in any mode or corner.

Verdicts
--------

==============================================  ======  =======  ==================================================
run                                             s       threads  verdict
==============================================  ======  =======  ==================================================
``signoff run`` inside ``make signoff``         7,760   8        SIGNOFF OPEN: 29 passed; open: routing; not
                                                                 applicable: lock, frozen, rebuilt, levels
``signoff run --record`` (second clone)         7,312   4        SIGNOFF OPEN: 28 passed; open: routing; not
                                                                 applicable: lock, frozen, rebuilt, levels, record
``signoff run --release`` (own ``--out``)       2,545   4        SIGNOFF FAIL: 29 passed; failed: routing; not
                                                                 applicable: lock, frozen, rebuilt, levels
==============================================  ======  =======  ==================================================

``make signoff`` ended with exit status 0 after 13,060 s: ``signoff: 15 passed, 0 failed``. Its
sign-off step ran from 5,263 s to 13,023 s; the whole DRC deck was its longest part.

The design is **not signed off**: no run gave SIGNOFF PASS. The one item that is not met in any of the
three runs is ``routing:top_layer``, which counts the 30 chip ports above Metal5 from their bond-pad
terminals on TopMetal2, while no wire or via of any net lies above Metal5. It stays a ``tool:`` row in
``signoff/pending``, tried again on this build with signoff 1.6d, and ``make check-route-layers``
stands in for it and passed (11 s). Under the release bars an open item fails, so ``--release`` fails on
that row alone; every other check passed there.

Bars named in the runs:

- ``--release``: an open item fails (``routing``); the kit's extra DRC rules are left out ("the kit's
  extra rules were not run: this is a release of over 10,000 cells", 591 rules and density); the record
  check compared all 20 figures with ``runs/signoff.csv`` and passed (setup within 0.167 ns of 0.35123,
  hold within 0.167 ns of 0.019592, wire length within 5.58e+04 um, cell area within 1.65e+04 um2, power
  within 2.1 mW, and the rest within 2%). All other bars were the same as in the plain run.
- The plain run inside ``make signoff``: the record check compared the same 20 figures with the committed
  ``runs/signoff.csv`` and passed, 20 of 20; drc ran the kit's whole deck (863 rules and density,
  ``decks.extra_rules`` true) with no marker.
- ``--record``: drc with the whole deck (863 rules, no marker, 6,996 s); record not compared, and the 18
  figures it wrote to ``runs/signoff.csv`` are the committed ones to the last digit, so the file is
  unchanged.
- Limits that every run held (from the checks' items): slack at least 0 in every mode and corner;
  static drop at most 1.6%; mutants at least 85% overall (30 of 30 caught, one more proved equivalent)
  and 70% of control mutants (19 of 20; survivor 91); clock port skew at most 0.5 ns on rx_clk and
  tx_div, 3 ns on tck, 1.2 ns on clk in shift; clock slew at most 150 ps; goals: latency at most 1,100
  cycles, BIST at most 50,000 cycles, line rate at least 45,000 Hz, pixels and edge points at least 1 a
  cycle, die at most 7,212,448 um2.

Project steps
-------------

Every project step of ``make signoff`` passed. Time, threads and start (seconds after the start of
``make signoff``) are from ``build/signoff_run/*.status``:

====================  ======  =======  ======  ===========================================================
step                  s       threads  start   result
====================  ======  =======  ======  ===========================================================
layout                5,263   8        0       synthesis to the finished GDS, ECO stage on 4 threads
check_floorplan       19      8        5,263   592 spare cells in 37 islands of 16, supplies joined,
                                               inputs tied low, outputs free; every cell within 195 um of
                                               an island (limit 200)
check_hold_area       3       8        5,282   hold buffers 8,540.4 um2, 1.04% of cell area (limit 8%)
check_route_layers    11      8        5,285   every signal and clock wire, via and patch on Metal1 to
                                               Metal5
sram_antennas         2,706   4        5,296   stricter antenna deck: 0 markers; worst SRAM net 171.9
fill_timing           146     4        8,002   every mode meets setup and hold at both corners with the
                                               fill; 0 core pins over their capacitance limit
density               609     4        8,148   every layer within the kit's bounds (table below)
reset_sim             46      1        8,757   four-state reset of the final netlist, STATUS and
                                               MBIST_STATUS read through the TAP
scan_sim              164     3        8,803   8 chains of 772 flops shifted on the final netlist; the
                                               broken netlist fails
check_faults_final    41      8        8,967   every damaged input caught
gatesim_faults        208     3        9,008   every bad input caught
handoff               159     3        9,216   manifest names commit 721fde2 and
                                               ``build/flow/results/ihp-sg13g2/prc_chip/base/6_final.odb``
                                               (SHA-256 7d6e6be5...)
signoff               7,760   8        5,263   the sign-off command (above)
check_clocks          36      8        13,023  rx_clk port registers spread 4 ps, tx_div 32 ps (limit
                                               300), SRAM clock pins -587 to -279 ps from the clk
                                               registers
check_latency         1       1        13,059  longest latency 1,053 core cycles (limit 1,100)
====================  ======  =======  ======  ===========================================================

Figures
-------

Setup and hold slack in ns, from sign-off's extraction (which holds no fill; see below), of the
sign-off step of ``make signoff``; the record and release runs gave the same figures:

=======  ========  ========  ========  ========  ========  ========
mode     slow      slow      typical   typical   fast      fast
         setup     hold      setup     hold      setup     hold
=======  ========  ========  ========  ========  ========  ========
func     +0.351    +0.165    +1.878    +0.086    +2.515    +0.020
shift    +5.691    +0.165    +6.264    +0.086    +6.542    +0.020
capture  +0.351    +0.165    +2.331    +0.086    +2.910    +0.020
mbist    +0.351    +0.165    +1.878    +0.086    +2.515    +0.020
=======  ========  ========  ========  ========  ========  ========

The worst setup path at the slow corner is in the Kalman filter's multiplier,
``u_core/u_kalman/u_mac/a_q[18]`` to ``high_partial_q[22]``; the worst hold, +0.020 ns at the fast
corner, is ``u_core/u_mbist/bist_end`` to ``u_core/u_peak/pending_clear_q``.

===========================  ==========================================================================
figure                       value
===========================  ==========================================================================
electrical                   no slew, capacitance or fanout pin over in any mode or corner
DRC                          0 markers with the kit's whole deck (863 rules and density), in the sign-off
                             step (7,514 s) and the record run; 591 rules and density in the release run
LVS                          clean: 357,667 instances, 44,801 nets and 34 ports compared, no open or short
antennas                     sign-off: 0 nets break a rule; stricter deck: 0 markers (below)
static drop                  0.542% (6.50 mV) on VDD, 0.457% on VSS, at 105.0 mW (typical corner, workload)
die, core                    7,212,447 um2 (2,685.6 um square), core 1,965.6 by 1,961.8 um
cell area, wire              823,545 um2 standard cells, 2,789,518 um of wire, 319,960 vias
cells                        34,837 with pads and ties after synthesis, 32,187 logic cells; 47,788 placed
                             cells in sign-off's placement figure
gate-level bench             24 of 24: 12 tests on the synthesised and 12 on the final netlist, each
                             passing from four initial states (seed1, seed2, seed3, ones), BIST fault
                             runs on pix1 and bank4 included
density                      Activ 40.55%, GatPoly 22.00%, Metal1 37.76%, Metal2 38.11%, Metal3 41.19%,
                             Metal4 41.80%, Metal5 42.76%, TopMetal1 49.12%, TopMetal2 41.04%
                             (``make density``, the kit's density deck: no violation)
spare cells                  592 in 37 islands, 1.8% of the 32,187 logic cells
hold buffers                 1.04% of cell area
===========================  ==========================================================================

Metal fill in the timing
------------------------

``make fill-timing`` on this build (146 s, 4 threads) extracts the finished GDS's fill as grounded
metal: total capacitance 486.879 pF without and 520.754 pF with it (+6.96%; 41,798 of 44,042 nets
change, median +3.5%). The routed database's own fill changes no net's capacitance, which is how sign-off
extracts. Slack in ns:

=======  ======  ========  ========  ========  ========
mode     corner  setup     setup     hold      hold
                 no fill   fill      no fill   fill
=======  ======  ========  ========  ========  ========
func     slow    +0.351    +0.157    +0.165    +0.125
func     fast    +2.515    +2.487    +0.020    +0.018
shift    slow    +5.691    +5.644    +0.165    +0.125
shift    fast    +6.542    +6.543    +0.020    +0.018
capture  slow    +0.351    +0.157    +0.165    +0.125
capture  fast    +2.910    +2.865    +0.020    +0.018
mbist    slow    +0.351    +0.157    +0.165    +0.125
mbist    fast    +2.515    +2.487    +0.020    +0.018
=======  ======  ========  ========  ========  ========

No core pin is over its capacitance limit with the fill. Grounded fill over-estimates the coupling for
setup; floating fill is not modelled, so the hold figures with fill are no bound.

SRAM pin antennas
-----------------

``make sram-antennas`` ran the stricter copy of the kit's antenna deck on the finished GDS (2,703 s for
the deck, 4 threads): 0 markers in its 32 rule sections, 13,739 gates on the nets of the 3,392 connected
macro pins. Worst cumulative ratio per pin class (metal on the whole net; limit 200):

==============  ==========  ==========
class           512x32      512x16
==============  ==========  ==========
address         128.5       136.0
data in         91.5        79.3
bit mask        64.6        65.6
enables         81.1        68.8
clock           142.2       171.9
delay select    48.6        49.5
BIST select     21.9        83.8
BIST address    126.3       126.5
BIST data in    63.6        65.1
BIST bit mask   68.4        58.1
BIST enables    82.0        90.8
BIST clock      142.2       171.9
data out        53.0        50.4
==============  ==========  ==========

The highest, 171.9, is bank6's clock leaf ``clknet_leaf_4_core_clk_vote`` (169.0 of it on Metal3).

Report excerpts
---------------

.. code-block:: text

   PASS  slack        78 of 78 items passed, 544 s
   PASS  electrical   37 of 37 items passed, 521 s
   OPEN  routing      5 of 6 items passed, 586 s
           fail top_layer: 30 nets above Metal5: clk on TopMetal2 at 1918.000 2580.000 um, rst_n on
           TopMetal2 at 2046.000 2580.000 um, rx_clk on TopMetal2 at 105.000 1279.000 um, ... [open: tool: ...]
   PASS  ir           2 of 2 items passed, 1313 s
   PASS  lvs          24 of 24 items passed, 1454 s
   PASS  gatesim      24 of 24 items passed, 1547 s
   PASS  mutants      2 of 2 items passed, 1784 s
           note: survivor 91 (control): rtl/prc_config.sv:98: u_core.u_parser.config_write_q stuck at 1
   PASS  drc          3 of 3 items passed, 7514 s
           note: not counted: 1012 markers inside black boxes, where a bond pad meets its I/O cell
   PASS  faults       9 of 9 items passed, 239 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF OPEN prc_chip (not signed off): 29 passed; open: routing; not applicable: lock, frozen,
   rebuilt, levels

From ``signoff run --release``:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2265 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   FAIL  routing      5 of 6 items passed, 1319 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL prc_chip (not signed off): 29 passed; failed: routing; not applicable: lock, frozen,
   rebuilt, levels

Times of the whole deck's partitions in the sign-off step, each on one thread: extra0 6,678 s, extra4
3,850 s, the other four 376 to 627 s, density 933 s; front, back and wells 254 to 317 s. Every
partition reported 0 errors.

The hand-off manifest of this build (``build/handoff/manifest.txt``, written by the ``handoff`` step):

.. code-block:: text

   # Portolan-PRC hand-off views
   # commit 721fde2d34ef30adb6b279d2739d43961b866a53
   # database build/flow/results/ihp-sg13g2/prc_chip/base/6_final.odb 7d6e6be5796d412108dfb16810a37d90a9c2dbcca4178f898c552a850585af87
   layout       bf12a01089454eda612eac313ac8e4f14227e8b62e20e47a2c2de53631b936e5  prc_chip.gds

The spare-cell list ``prc_chip_spares.csv`` has 592 rows.

Memory
------

The first ``--release`` run, started with the other two at 06:49 UTC, was ended by the kernel's
out-of-memory killer 16 minutes in: three sign-off processes of about 8 GB each, with their DRC
partitions, on 48 GB. Its processes had been given the highest out-of-memory score, so that it, and not
the other two, would be ended. Nothing of it is counted. It was started again at
07:46, once 19 GB stood free, and is the run above. The sign-off step and the record run were not
touched.

.. image:: route/routed.png

``route/routed.png`` is the flow's final routing picture scaled by ``make picture``; made again from
this build, it is pixel for pixel the committed picture of the second rehearsal build.
