Release 1.2
===========

Release 1.2 is the first revision of release 1.1: a metal-only functional ECO from release 1.1's own
spare cells that adds ``CONTROL`` bit 2, ``FLAT_FAULT``, and ``IDCODE`` version 2 (interface, Release
1.2; plan, Release 1.2 revision). ``make signoff`` built it in one uninterrupted run on a clean clone
of commit 0337267 with an empty build folder: release 1.1 from synthesis to its finished GDS, then the
ECO on release 1.1's final database, then both sign-off configurations beside each other with each
one's project checks. No stage was taken from another clone.

Threads: the flow on 8 and its ECO stage on 4; the revision's ECO script on 8; release 1.1's sign-off
command on 8 (``-j 8``) and the revision's on 6 (``-j 6``), beside each other; the project's steps on
the threads that each status file gives (below). ``signoff run --record`` for the revision ran in a
second clone of 0337267 whose ``build`` is a link to the first clone's, with its own ``--out``, on 4
cores, while both sign-off steps were in their DRC decks.

Layout
------

``make signoff`` started at 15:13 UTC. Release 1.1's layout passed in 5,653 s. Its ``5_route.odb``
(MD5 bb46703d...), ``6_final.odb`` (MD5 ace8535f...) and ``6_final.def`` (MD5 34dd7290...) are byte
for byte those of the release 1.1 build (``release_1.1.rst``), so the revision starts from release
1.1's database as taped out.

The revision's layout step (``make eco-source eco-synth eco1 eco1-finish eco1-gds``, 1,251 s) applied
the five patches of ``eco/`` to a copy of the sources under ``build/``, synthesized the patched RTL for
the equivalence check, ran ``eco/functional_eco.tcl`` on release 1.1's ``6_final.odb`` (400 s, routing
366 s of it), wrote the flow's final report and GDS of the ``eco1`` variant (207 s and 10 s) and added
the seal ring and front-end fill (``flow/finish_gds.py``, 496 s). Its ``6_1_fill.odb`` (MD5
5d35c54b...) and ``6_final.def`` (MD5 4a9a0ff3...) are byte for byte those of the development build
(``route/14_release_1_2_eco.rst``). From the ECO's log:

.. code-block:: text

   eco1: read build/flow/results/ihp-sg13g2/prc_chip/base/6_final.odb
   eco1: CONTROL write decode u_core/u_config/_0691_, active low
   eco1: line term u_core/u_tx_link/_0447_ through u_core/u_tx_link/_0940_ into u_core/u_tx_link/_0942_
   eco1: instruction decode u_core/u_tap/_126_, Capture-DR u_core/u_tap/state\[7\], inverted u_core/u_tap/_112_
   eco1: 258342 fill shapes taken out of Metal1 to Metal5
   eco1: spare_vote5_dfrbp_1_1 clock clknet_leaf_168_core_clk_vote_regs (89 um to its buffer) from core_clk, reset u_core/net12189
   eco1: spare_vote6_dfrbp_1_1 clock clknet_leaf_358_core_clk_vote_regs (173 um to its buffer) from core_clk, reset u_core/net12124
   eco1: spare_vote7_dfrbp_1_1 clock clknet_leaf_300_core_clk_vote_regs (139 um to its buffer) from core_clk, reset u_core/u_config/net12117
   eco1: test_mode taken from u_core/u_clocks/net6078
   eco1: Capture-DR taken inverted from u_core/u_tap/_112_
   eco1: 15 spare cells used
   eco1: 46 nets changed after 16 s
   eco1: routed after 366 s
   eco1: 0 antenna violations
   eco1: 0 nets unrouted, 0 router violations
   eco1: fill on Metal1 to Metal5: 258046 shapes kept, 296 removed, 244 added, each within 719.7 um of a changed net's route
   eco1: since release 1.1 0 cells added, 0 removed, 0 moved, 0 resized

Spares used
-----------

The 15 spare cells that the ECO used (``spares_used.csv`` of the ECO's reports), by island and function:

=====================  ======  =========================  ===============
function               island  instance                   cell
=====================  ======  =========================  ===============
stage copy             vote5   ``spare_vote5_dfrbp_1_1``  sg13g2_dfrbp_1
stage copy             vote5   ``spare_vote5_mux2_1_0``   sg13g2_mux2_1
active copy            vote6   ``spare_vote6_dfrbp_1_1``  sg13g2_dfrbp_1
active copy            vote6   ``spare_vote6_mux2_1_0``   sg13g2_mux2_1
closed copy            vote7   ``spare_vote7_dfrbp_1_1``  sg13g2_dfrbp_1
closed copy            vote7   ``spare_vote7_mux2_1_0``   sg13g2_mux2_1
flat term              vote9   ``spare_vote9_nor2_1_1``   sg13g2_nor2_1
flat term              vote9   ``spare_vote9_nor2_1_0``   sg13g2_nor2_1
flat term              vote9   ``spare_vote9_a21o_1_0``   sg13g2_a21o_1
``IDCODE`` version 2   south5  ``spare_south5_nor2_1_1``  sg13g2_nor2_1
``IDCODE`` version 2   south5  ``spare_south5_inv_1_0``   sg13g2_inv_1
``IDCODE`` version 2   south5  ``spare_south5_nor2_1_0``  sg13g2_nor2_1
``IDCODE`` version 2   south5  ``spare_south5_a21o_1_0``  sg13g2_a21o_1
``IDCODE`` version 2   south5  ``spare_south5_mux2_1_0``  sg13g2_mux2_1
``IDCODE`` version 2   south5  ``spare_south5_tiehi_0``   sg13g2_tiehi
=====================  ======  =========================  ===============

The hand-off spare list of the revision (``make eco1-handoff``) has 576 rows: release 1.1's 592 less
these 15 and the tie-low ``spare_south5_tielo_1``, which still holds an input of a used cell low.

Nets changed
------------

The 46 nets whose pins the ECO changed (``nets_changed.txt`` of the ECO's reports), as the plan counts
them: 3 clock leaves that gained a new register, 12 spare tie nets whose used inputs were lifted, and 31
nets of the logic that the new cells join or drive.

.. code-block:: text

   clknet_leaf_168_core_clk_vote_regs      u_core/u_config/net13332
   clknet_leaf_300_core_clk_vote_regs      u_core/u_config/stage_flat_fault_next
   clknet_leaf_358_core_clk_vote_regs      u_core/u_config/stage_flat_fault_q
   spare_south5_tielo_0_lo                 u_core/u_tap/_027_
   spare_south5_tielo_1_lo                 u_core/u_tap/_028_
   spare_south5_tielo_2_lo                 u_core/u_tap/_112_
   spare_vote5_tielo_1_lo                  u_core/u_tap/_126_
   spare_vote5_tielo_2_lo                  u_core/u_tap/idcode_capture
   spare_vote6_tielo_1_lo                  u_core/u_tap/idcode_selected
   spare_vote6_tielo_2_lo                  u_core/u_tap/idcode_selected_n
   spare_vote7_tielo_1_lo                  u_core/u_tap/idcode_tie_high
   spare_vote7_tielo_2_lo                  u_core/u_tap/idcode_version_next\[28\]
   spare_vote9_tielo_0_lo                  u_core/u_tap/idcode_version_next\[29\]
   spare_vote9_tielo_1_lo                  u_core/u_tap/instruction\[2\]
   spare_vote9_tielo_2_lo                  u_core/u_tx_link/_0447_
   u_core/config_data\[2\]                 u_core/u_tx_link/flat_peak_enabled
   u_core/net12124                         u_core/u_tx_link/flat_peak_n
   u_core/net12189                         u_core/u_tx_link/packet_q\[66\]
   u_core/u_clocks/net6078                 u_core/u_tx_link/packet_q\[67\]
   u_core/u_config/_0691_                  u_core/u_tx_link/send_fault_next
   u_core/u_config/active_flat_fault_next
   u_core/u_config/active_flat_fault_q
   u_core/u_config/closed_flat_fault
   u_core/u_config/closed_flat_fault_next
   u_core/u_config/net11506
   u_core/u_config/net12117

Sign-off's frozen check counts 92 nets rerouted (bound 100, written in the plan before the first routing
run): the 46 above and the neighbours and clock trunks that the router mended.

.. image:: route/eco1_changes.png

``route/eco1_changes.png`` (``make eco1-picture`` on this build) shows the changed nets' wires (signal
blue, clock leaves orange, tie nets green) and the used spares (red) among the free spares (grey) and
release 1.1's macros, widened to show at about 1.2 um a pixel: the three registers in the vote channel
between the bank rows, the flat term beside the transmit link on the east side and the ``IDCODE``
cells in the south band.

Verdicts
--------

================================================  ======  =======  =================================================
run                                               s       threads  verdict
================================================  ======  =======  =================================================
``signoff run`` of release 1.1 inside             7,159   8        SIGNOFF OPEN ``prc_chip``: 29 passed; open:
``make signoff``                                                   routing; not applicable: lock, frozen, rebuilt,
                                                                   levels
``signoff run`` of release 1.2 inside             8,269   6        SIGNOFF OPEN ``prc_chip_eco1``: 28 passed; open:
``make signoff``                                                   routing, goals; not applicable: lock, rebuilt,
                                                                   levels, faults
``signoff run --record`` of release 1.2           2,066   4        SIGNOFF PARTIAL: 26 passed; open: routing, goals;
(second clone, every check but drc)                                not applicable: lock, rebuilt, levels, faults,
                                                                   record; not run: drc
================================================  ======  =======  =================================================

``make signoff`` started at 15:13:55 UTC and ended at 19:29:27 with exit status 0 after 15,332 s:
``signoff: 30 passed, 0 failed``. Release 1.1's sign-off step ran from 5,653 s to 12,812 s, the
revision's from 6,904 s to 15,173 s; the kit's whole DRC deck was the longest part of each (6,917 s and
8,262 s).

Neither release is **signed off**: only SIGNOFF PASS counts. What stands:

- ``routing:top_layer`` in both configurations, a ``tool:`` row in ``signoff/pending``: the check counts
  the 30 chip ports above Metal5 from their bond-pad terminals on TopMetal2 (the same 30 ports in both),
  while no wire or via of any net lies above Metal5. ``make check-route-layers`` and ``make
  eco1-route-layers`` stand in and passed (11 s and 13 s).
- ``goals:cells_added`` of the revision, a ``tool:`` row: the frozen check counts release 1.1's spare
  tie-high ``spare_south5_tiehi_0``, which release 1.1 holds with no net on its output, as added once the
  ECO connects it. The same instance of the same cell stands at the same place in both: frozen
  ``placement`` and ``base_layers`` report 0 changes, cells_removed, cells_moved and cells_resized are
  0, the ECO script counts 0 cells added, removed, moved or resized, and ``make compare-base-layers``
  finds the 357,785 placements below Metal1 the same.

Tried again on this build with signoff 1.6d, both rows show the same fault as before.

The lock check is not applicable in these runs, which have no copy of the specification's locked limits
beside the clone. Run in the working checkout of the next commit (cb11c57), whose sign-off
configurations and limits file are those of 0337267, ``signoff run --only lock`` passed for both
configurations.

The record run wrote 18 figures to ``runs/signoff.csv`` for ``prc_chip_eco1``; they equal the rows
committed from the development build to the last digit, so the file is unchanged. Its drc was left out
to end within the session: the same build's whole deck ran in the revision's sign-off step above, and
the record writes no DRC figure. The record check of both sign-off steps compared 20 figures with
``runs/signoff.csv`` and passed.

Limits that every run held (from the checks' items): slack at least 0 in every mode and corner; static
drop at most 1.6%; mutants at least 85% overall and 70% of control mutants; clock port skew at most 0.5
ns on rx_clk and tx_div, 3 ns on tck, 1.2 ns on clk in shift; clock slew at most 150 ps; goals: latency
at most 1,100 cycles, BIST at most 50,000 cycles, line rate at least 45,000 Hz, pixels and edge points
at least 1 a cycle, die at most 7,212,448 um2; for the revision also cells added, removed, moved and
resized at most 0 and nets rerouted at most 100.

Frozen figures
--------------

The revision's frozen check (start: release 1.1's ``6_final.odb`` of this build), the same in the
sign-off step and the record run:

================  ========  ===================================================================
item              result    figure
================  ========  ===================================================================
base_layers       pass      0 changes
placement         pass      0 changes
ports             pass      0 changes
pins              pass      0 changes
pin_order         pass      0 changes
outline           pass      0 changes
TopVia1           pass      0 changes
TopMetal1         pass      0 changes
TopVia2           pass      0 changes
TopMetal2         pass      0 changes
cells_added       open      1 (at most 0): ``spare_south5_tiehi_0``, the ``tool:`` row above
cells_removed     pass      0 (at most 0)
cells_moved       pass      0 (at most 0)
cells_resized     pass      0 (at most 0)
nets_rerouted     pass      92 (at most 100)
================  ========  ===================================================================

equiv proved the ECO's final netlist equal to the resynthesized patched RTL: 13 of 13 outputs, 6,336 of
6,336 registers' next states, clocks and resets, 2,848 of 2,848 macro inputs.

GDS comparison
--------------

``make compare-base-layers`` (84 s, 4 threads) compared release 1.1's finished GDS and the revision's,
seal ring and front-end fill included, on every layer below Metal1:

.. code-block:: text

   compare_base_layers: [  82.5 s] placements of cells with shapes below Metal1 in prc_chip: base 357785, revision 357785, 0 in base only, 0 in revision only (6.5 s)
   PASS base layers: 20 layers below Metal1 and 357785 placements the same in 82.5 s, peak memory 0.87 GB

After ``make signoff`` had ended, ``make check-faults-base-layers`` ran on this build in the second
clone (74 s, its own folder): ``tests/cases/move_one_cell.py`` moved the inverter ``u_core/u_tap/_297_``
of a copy of release 1.1's GDS by 2 um, and the comparison failed as it must, on Activ, GatPoly, Cont,
pSD and NWell and on the placements (1 in base only, 1 in revision only).

Slack before and after
----------------------

Setup and hold slack in ns from sign-off's extraction, release 1.1 and release 1.2 of this build:

=======  =======  ===================  ===================
mode     corner   release 1.1          release 1.2
                  setup / hold         setup / hold
=======  =======  ===================  ===================
func     slow     +0.351 / +0.165      +0.351 / +0.165
func     typical  +1.878 / +0.086      +1.878 / +0.086
func     fast     +2.515 / +0.020      +2.515 / +0.020
shift    slow     +5.691 / +0.165      +5.689 / +0.165
shift    typical  +6.264 / +0.086      +6.265 / +0.086
shift    fast     +6.542 / +0.020      +6.542 / +0.020
capture  slow     +0.351 / +0.165      +0.351 / +0.165
capture  typical  +2.331 / +0.086      +2.330 / +0.086
capture  fast     +2.910 / +0.020      +2.910 / +0.020
mbist    slow     +0.351 / +0.165      +0.351 / +0.165
mbist    typical  +1.878 / +0.086      +1.878 / +0.086
mbist    fast     +2.515 / +0.020      +2.515 / +0.020
=======  =======  ===================  ===================

Release 1.1's figures equal those of its release build (``release_1.1.rst``). The chip's worst paths do
not pass through the ECO. With the fill extracted as grounded metal (``make fill-timing`` and ``make
eco1-fill-timing`` in this run):

=======  ======  ===========================  ===========================
mode     corner  release 1.1 setup / hold     release 1.2 setup / hold
                 with the fill                with the fill
=======  ======  ===========================  ===========================
func     slow    +0.157 / +0.125              +0.157 / +0.123
func     fast    +2.487 / +0.018              +2.487 / +0.018
shift    slow    +5.644 / +0.125              +5.642 / +0.123
shift    fast    +6.543 / +0.018              +6.543 / +0.018
capture  slow    +0.157 / +0.125              +0.157 / +0.123
capture  fast    +2.865 / +0.018              +2.865 / +0.018
mbist    slow    +0.157 / +0.125              +0.157 / +0.123
mbist    fast    +2.487 / +0.018              +2.487 / +0.018
=======  ======  ===========================  ===========================

No core pin is over its capacitance limit with the fill in either release.

The new cells' own paths
------------------------

``make eco1-paths`` (129 s, 1 thread, sign-off's parasitics) times every path into, out of and through
the new cells in every mode; the worst of the four modes, ns:

====================================  ======================  ======================
group                                 slow setup / hold       fast setup / hold
====================================  ======================  ======================
into ``stage_flat_fault_q``           +5.536 / +0.603         +7.116 / +0.200
from ``stage_flat_fault_q``           +7.068 / +0.477         +7.693 / +0.144
into ``active_flat_fault_q``          +3.182 / +0.477         +6.295 / +0.144
from ``active_flat_fault_q``          +6.936 / +0.676         +7.649 / +0.223
into ``closed_flat_fault``            +4.736 / +0.676         +6.875 / +0.223
from ``closed_flat_fault``            +6.158 / +0.861         +7.366 / +0.283
through ``send_fault_next``           +6.158 / +1.278         +7.366 / +0.433
through ``idcode_version_next[28]``   +44.082 / +0.939        +45.831 / +0.332
through ``idcode_version_next[29]``   +44.117 / +0.837        +45.841 / +0.298
====================================  ======================  ======================

The worst new setup path is ``u_core/u_peak/state[2]`` into the active copy ``spare_vote6_dfrbp_1_1``
at the slow corner, +3.182 ns; the worst new hold path is the stage copy ``spare_vote5_dfrbp_1_1`` into
the active copy at the fast corner, +0.144 ns, against +0.020 ns for the whole chip. The ``IDCODE``
paths run on ``tck``.

Project steps
-------------

Every step of ``make signoff`` passed. Time, threads and start (seconds after the start of ``make
signoff``) are from ``build/signoff_run/*.status``:

====================  ======  =======  ======  ===========================================================
step                  s       threads  start   result
====================  ======  =======  ======  ===========================================================
layout                5,653   8        0       release 1.1, synthesis to the finished GDS, ECO stage on 4
                                               threads
check_floorplan       19      8        5,653   592 spare cells in 37 islands; 8 chains of 772 flops
check_hold_area       4       8        5,672   hold buffers 8,540.4 um2, 1.04% of cell area
check_route_layers    11      8        5,676   every wire, via and patch of 44,042 routed nets on Metal1
                                               to Metal5
sram_antennas         2,616   4        5,687   stricter antenna deck: 0 markers
fill_timing           158     4        8,303   every mode meets setup, hold and the core capacitance
                                               limits at both corners with the fill
density               668     4        8,461   every layer within the kit's bounds
reset_sim             70      1        9,129   four-state reset of the final netlist
scan_sim              165     3        9,199   8 chains shifted; the broken netlist fails
check_faults_final    43      8        9,364   every damaged input caught
gatesim_faults        222     3        9,407   every bad input caught
handoff               179     3        9,629   release 1.1's views
signoff               7,159   8        5,653   release 1.1's sign-off command (above)
check_clocks          29      8        12,812  both corners: rx_clk port registers spread 4 ps, tx_div 32
                                               ps (limit 300)
check_latency         0       1        12,841  longest latency 1,053 core cycles (limit 1,100)
eco1_layout           1,251   8        5,653   the revision's sources, synthesis, ECO, final report, GDS
eco1_compare          84      4        6,904   20 layers below Metal1 and 357,785 placements the same
eco1_hold_area        3       8        6,988   hold buffers 1.04% of cell area, as in release 1.1
eco1_route_layers     13      8        6,991   every wire, via and patch of 44,057 routed nets on Metal1
                                               to Metal5
eco1_sram_antennas    2,531   4        7,004   stricter antenna deck: 0 markers; worst SRAM net 171.9
                                               (bank6 clock leaf), as in release 1.1
eco1_fill_timing      151     4        9,535   every mode meets setup, hold and the core capacitance
                                               limits at both corners with the fill
eco1_density          649     4        9,686   Activ 40.55, GatPoly 22.00, Metal1 37.76, Metal2 38.11,
                                               Metal3 41.19, Metal4 41.80, Metal5 42.76, TopMetal1 49.12,
                                               TopMetal2 41.04%, as in release 1.1
eco1_reset_sim        54      1        10,335  passed; ``IDCODE`` reads 0x25052001, the three
                                               ``FLAT_FAULT`` registers 0 after each release
eco1_reset_faults     59      1        10,389  the closed copy without its reset is caught
eco1_scan_sim         165     3        10,448  8 chains of 772 flops shifted; the broken netlist fails
eco1_handoff          163     3        10,613  33 views; 576 spares left; TAP map with ``VERSION`` 0x2
eco1_signoff          8,269   6        6,904   the revision's sign-off command (above)
eco1_clocks           29      8        15,173  both corners: every clock pin reached, port registers
                                               within 31 ps
eco1_latency          0       1        15,202  longest latency 1,053 core cycles (limit 1,100)
eco1_paths            129     1        15,202  the new cells' paths (above)
====================  ======  =======  ======  ===========================================================

Figures
-------

===========================  ==========================================================================
figure                       release 1.2 (release 1.1 of the same run where it differs)
===========================  ==========================================================================
electrical                   no slew, capacitance or fanout pin over in any mode or corner (37 of 37)
DRC                          0 markers with the kit's whole deck (863 rules and density), 8,262 s
                             (release 1.1: 0 markers, 6,917 s)
LVS                          clean: 357,667 instances, 44,801 nets and 34 ports compared, no open or short
antennas                     sign-off: 0 nets break a rule; stricter deck: 0 markers, worst SRAM net 171.9
static drop                  0.542% (6.51 mV) on VDD, 0.457% on VSS, at 105.0 mW (typical corner,
                             workload; release 1.1: 6.50 mV at 105.0 mW)
cell area, wire              823,545 um2 standard cells, as in release 1.1; 2,793,072 um of wire and
                             320,082 vias (release 1.1: 2,789,518 um and 319,960)
cells                        34,843 with pads and ties after synthesis of the patched RTL, 32,194 logic
                             cells; 47,788 placed cells, as in release 1.1
bench                        12 runs pass on the patched RTL; coverage 98.96% of lines and 94.95% of
                             branches; gate-level 24 of 24 (each run on the resynthesized RTL and on the
                             ECO's final netlist, from four initial states)
BIST                         20,585 core cycles (bench), all twelve macros pass, on the RTL and on the
                             final netlist; the pix1 and bank4 fault runs end with FAIL naming that
                             macro alone
latency                      1,053 core cycles (limit 1,100), on the final netlist
mutants                      29 of 30 caught, one more proved equivalent; 19 of 20 control mutants;
                             survivors 15 (``closed_flat_fault`` stuck at 1 in the ``test_mode`` term,
                             which no pin can show; caught by the revision's core unit bench) and 91
                             (release 1.1's)
spare cells                  576 left of 592 (hand-off list)
===========================  ==========================================================================

Report excerpts
---------------

From the revision's sign-off step (``build/signoff_run/eco1_signoff.log``):

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 205 s
   OPEN  routing      5 of 6 items passed, 890 s
           fail top_layer: 30 nets above Metal5: clk on TopMetal2 at 1918.000 2580.000 um, rst_n on
           TopMetal2 at 2046.000 2580.000 um, rx_clk on TopMetal2 at 105.000 1279.000 um, ... [open: tool: ...]
   PASS  slack        78 of 78 items passed, 1309 s
   PASS  electrical   37 of 37 items passed, 1307 s
   PASS  gatesim      24 of 24 items passed, 2463 s
   PASS  mutants      2 of 2 items passed, 2733 s
   PASS  drc          3 of 3 items passed, 8262 s
           note: not counted: 1012 markers inside black boxes, where a bond pad meets its I/O cell
   OPEN  goals        10 of 11 items passed, 0 s
           fail cells_added: 1 (at most 0) [open: tool: the frozen check (signoff 1.6d) counts
           spare_south5_tiehi_0 as added, ...]
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF OPEN prc_chip_eco1 (not signed off): 28 passed; open: routing, goals; not applicable: lock,
   rebuilt, levels, faults

The revision's hand-off manifest (``build/handoff_eco1/manifest.txt``):

.. code-block:: text

   # Portolan-PRC hand-off views
   # commit 03372673ca524014055a89dfaedcc685dfe6e62e
   # database build/flow/results/ihp-sg13g2/prc_chip/eco1/6_final.odb dc7b3603a6eeda7ae95a89085ad21e1f06f2bea13d5968dd23c37c98deac0b31
   layout       fc29bd4bb17a97f04b70993eedff2ead1c75373c459f32de815c10e2b526da83  prc_chip.gds
   registers    164f0779257ba5b3b97f999567f14055cb61cb61932cb27ca95e97de4636b4c6  prc_chip_tap_registers.csv
   spares       d312534265d9f228dea1670611588538c731eedebf837a0e9daee12b322fd451  prc_chip_spares.csv

The TAP map's ``IDCODE`` row reads ``VERSION`` bits 31 to 28, 0x2, ``0x25052001``. Release 1.1's views
(``make handoff``) were written in the same run, naming release 1.1's database.

Memory
------

Both sign-off steps with their DRC partitions and the project's steps stayed within the machine's 48 GB
(least memory available about 9.4 GB, at 18:06 UTC, with the record run beside them). The record run was
started once the sign-off steps were in their decks, with the highest out-of-memory score so that the
kernel would have ended it first; it was not needed.
