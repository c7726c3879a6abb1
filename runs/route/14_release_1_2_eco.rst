Release 1.2 ECO, development runs
=================================

Release 1.2 adds ``CONTROL`` bit 2, ``FLAT_FAULT``, and ``IDCODE`` version 2 to release 1.1 in the metal
layers alone (plan, Release 1.2 revision). ``eco/functional_eco.tcl`` rewires spare cells of release
1.1's final database, and ``make eco1 eco1-finish eco1-gds`` writes the ``eco1`` variant of the flow and
its finished GDS. These runs built the ECO on the database of the release 1.1 build of commit 721fde2
(``5_route.odb`` and ``6_final.odb`` of that build, copied) and signed it off in a clone of commit
b137789 with its build folder seeded from that copy. They are development runs: release 1.2 is
declared only from one uninterrupted ``make signoff`` on a clean clone.

The ECO
-------

The script finds the release 1.1 nets that it joins by name or by walking from a named register, takes
15 spare cells from the five islands nearest their logic and changes the pins of 46 nets. It routes
on 8 threads and needs 8 to 9 minutes, most of it in the detailed router's passes over the whole die.
From its log:

.. code-block:: text

   eco1: CONTROL write decode u_core/u_config/_0691_, active low
   eco1: line term u_core/u_tx_link/_0447_ through u_core/u_tx_link/_0940_ into u_core/u_tx_link/_0942_
   eco1: instruction decode u_core/u_tap/_126_, Capture-DR u_core/u_tap/state\[7\], inverted u_core/u_tap/_112_
   eco1: spare_vote5_dfrbp_1_1 clock clknet_leaf_168_core_clk_vote_regs (89 um to its buffer) from core_clk, reset u_core/net12189
   eco1: spare_vote6_dfrbp_1_1 clock clknet_leaf_358_core_clk_vote_regs (173 um to its buffer) from core_clk, reset u_core/net12124
   eco1: spare_vote7_dfrbp_1_1 clock clknet_leaf_300_core_clk_vote_regs (139 um to its buffer) from core_clk, reset u_core/u_config/net12117
   eco1: 46 nets changed after 18 s
   eco1: 0 antenna violations
   eco1: 0 nets unrouted, 0 router violations
   eco1: fill on Metal1 to Metal5: 258046 shapes kept, 296 removed, 244 added, each within 719.7 um of a changed net's route
   eco1: since release 1.1 0 cells added, 0 removed, 0 moved, 0 resized

====================  ======  =========================  ==============================================
function              island  spare cells                joins
====================  ======  =========================  ==============================================
stage copy            vote5   dfrbp_1_1, mux2_1_0        ``_0691_``, ``config_data[2]``, leaf 168
active copy           vote6   dfrbp_1_1, mux2_1_0        ``window_open`` copy ``net11506``, leaf 358
closed copy           vote7   dfrbp_1_1, mux2_1_0        ``window_close`` copy ``net13332``, leaf 300
flat term             vote9   nor2_1_0, nor2_1_1,        ``packet_q[66]``, ``packet_q[67]``, ``test_mode``
                              a21o_1_0                   copy ``net6078``, ``_0447_``, inverter ``_0940_``
``IDCODE`` version 2  south5  nor2_1_0, nor2_1_1,        ``_126_``, ``instruction[2]``, ``_112_``,
                              inv_1_0, a21o_1_0,         ``dr_shift[28]`` and ``[29]`` inputs
                              mux2_1_0, tiehi_0
====================  ======  =========================  ==============================================

The Metal1 to Metal5 fill is taken out before routing and put in again by the flow's rules for those
layers, so 99.9% of its shapes come back where they were. The shapes that moved lie along the changed
nets and along the neighbours that the router mended (the farthest, 720 um from a changed net's route,
sits beside the Kalman clock trunks that it rerouted).

What failed on the way
----------------------

- The first routing run stopped after the router with a Tcl error, because the script was edited
  while it ran. The make rule now runs a copy of the script.
- The first development sign-off failed equiv on ``send_fault_q``: the resynthesized RTL was older
  than the ``test_mode`` term of the RTL patch. Synthesized again, equiv proved all 6,336 registers.
- The same run failed electrical on fanout: the copy of ``window_close`` and Capture-DR (``state[7]``)
  each drove nine pins, one over the library's limit. The script now takes every signal from a copy
  with room, takes Capture-DR inverted through ``_112_`` (a second ``nor2_1``, an ``inv_1`` and the
  island's tie-high), and stops on a net over the limit. That made 15 spares and 46 nets where the
  plan had first counted 13 and 44.
- The frozen check compares the layers that ``[frozen] layers`` names, so Metal1 to Metal5 and their
  vias, listed there first, failed with the router's changes. The configuration now names the layers
  that must stay (TopVia1 to TopMetal2), and its reason names the changeable ones.
- The testbench's four new runs made sixteen, over the bench's limit of twelve (design check). Release
  1.1's ``tx_reset_sweep`` run now carries them.

Sign-off of the development build
---------------------------------

``signoff run signoff/prc_chip_eco1.toml -j 8`` on the development build (clone of b137789, 7,861 s):
SIGNOFF FAIL, 27 passed; failed: design, goals; open: routing. The design check failed because that
commit's bench still had sixteen runs; the bench, coverage, mutants and gatesim of the twelve-run bench
of commit 268a2a6 passed in a run of their own (below). The goals check failed on ``cells_added`` 1:
the frozen check leaves release 1.1's spare tie-high ``spare_south5_tiehi_0``, whose output had no net,
out of its start netlist with the filler cells, and counts it as added once the ECO connects it, while
the same instance stands at the same place (placement and base_layers 0 changes, 357,667 instances in
both listings). That is listed as a ``tool:`` row, with the ECO script's own cell count and the
base-layer comparison standing in. The routing row is the top-layer ``tool:`` row of release 1.1, which
shows again with the same 30 bond-pad ports.

========================  ==================================================================================
check                     result
========================  ==================================================================================
frozen                    10 of 10: base_layers, placement, ports, pins, pin_order, outline and TopVia1 to
                          TopMetal2 unchanged; cells_removed, cells_moved, cells_resized 0; nets_rerouted 92
                          (bound 100)
equiv                     6,336 registers, 13 outputs and 2,848 macro inputs proved equal to the patched RTL
rtl, structure            pass
crossings                 12 of 12
slack                     78 of 78, in every mode at every corner
electrical                37 of 37: no slew, capacitance or fanout miss
drc                       the kit's whole deck with its extra rules: no marker (7,853 s)
lvs, antenna, grid, ir    pass; static drop 0.542% (6.51 mV) at 105.0 mW
record                    20 of 20 against the rows recorded from this build
========================  ==================================================================================

Setup and hold by mode and corner, ns, against release 1.1 (runs/release_1.1.rst):

=======  ====================  ====================  ====================
mode     slow                  typical               fast
=======  ====================  ====================  ====================
func     +0.351 / +0.165       +1.878 / +0.086       +2.515 / +0.020
shift    +5.689 / +0.165       +6.265 / +0.086       +6.542 / +0.020
capture  +0.351 / +0.165       +2.330 / +0.086       +2.910 / +0.020
mbist    +0.351 / +0.165       +1.878 / +0.086       +2.515 / +0.020
=======  ====================  ====================  ====================

Release 1.1 gives the same figures but shift setup at the slow and typical corners (+5.691 and +6.264)
and capture setup at the typical corner (+2.331). The chip's worst paths do not pass through the ECO,
whose own paths are listed below. Wire length is 2,793,072 um against 2,789,518 um.

Checks of the project
---------------------

Run in the same clone on the development build, one after another beside the sign-off run (4 threads
at most, 1 for the simulations), with ``make eco1-*`` and ``make compare-base-layers``:

=======================  ======  ===========================================================================
check                    s       result
=======================  ======  ===========================================================================
compare-base-layers      88      20 layers below Metal1 and 357,785 placed cells the same as release 1.1
eco1-hold-area           3       hold buffers 1.04% of cell area, as in release 1.1
eco1-route-layers        12      every wire, via and patch of 44,055 routed nets on Metal1 to Metal5
eco1-reset-sim           53      passed, IDCODE 0x25052001, the three FLAT_FAULT registers 0 after each release
eco1-reset-faults        71      the closed copy without its reset is caught (``00x`` after each release)
eco1-scan-sim            220     8 chains of 772 flops shifted, broken chain caught
eco1-fill-timing         187     every mode meets setup, hold and the core capacitance limits with the fill
eco1-density             664     Activ 40.55, GatPoly 22.00, Metal1 37.76, Metal2 38.11, Metal3 41.19,
                                 Metal4 41.80, Metal5 42.76, TopMetal1 49.12, TopMetal2 41.04%
eco1-sram-antennas       2,567   no marker; worst SRAM net 171.9 (bank6 clock leaf), as in release 1.1
eco1-handoff             198     33 views; 576 spares left; TAP map with VERSION 0x2
eco1-clocks              46      both corners: every clock pin reached, link registers within 50 ps
eco1-latency             1       longest correction latency 1,053 core cycles (limit 1,100)
=======================  ======  ===========================================================================

With the fill extracted as grounded metal (``make eco1-fill-timing``), setup at the slow corner goes
from +0.351 to +0.157 ns in func, capture and mbist, and hold at the fast corner from +0.020 to +0.018
ns, as in release 1.1.

The revision's bench, coverage, mutants and gatesim were run again after the bench was brought to twelve
runs (``signoff run --only lock,design,bench,coverage,mutants,gatesim``, commit 268a2a6, 6 threads):
design and bench pass with twelve runs, gatesim 24 of 24 (every run on the resynthesized RTL and on the
ECO's final netlist), coverage and mutants pass. The mutants check leaves two survivors: 91 of release
1.1, and 15, ``closed_flat_fault`` stuck at 1 in the ``test_mode`` term, which no pin can show
(interface, Release 1.2) and which the revision's core unit bench catches. ``make eco-mutants`` catches
all 21 mutants of the patched lines, 12 of them only in the unit benches.

Timing of the new paths
-----------------------

``make eco1-paths`` times every path into, out of and through the new cells on sign-off's parasitics
(worst of the four modes, ns):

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

The worst new hold path is the stage copy into the active copy's mux at the fast corner, +0.144 ns,
against +0.020 ns for the whole chip. The ``IDCODE`` paths run on ``tck`` and have half its period.

Not done here
-------------

- The release run: one uninterrupted ``make signoff`` on a clean clone, then ``signoff run --record``.
  It was made later, on commit 0337267, and is recorded in ``release_1.2.rst``.
  A rehearsal of ``make signoff`` in a clean clone seeded with release 1.1's build found every layout
  stage current, built the ECO from committed files in 1,497 s and passed the first checks of the
  revision. It was stopped once the fanout miss above was found, so its sign-off steps did not finish.
- No test at the pins can see ``FLAT_FAULT`` (interface, Release 1.2), so the bench shows only that
  release 1.1's behaviour is kept. The new logic is proved equal to the patched RTL by equiv and driven
  directly by the revision's unit tests.
