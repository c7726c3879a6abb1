Scan chain stitching
====================

Every flop of ``prc_chip`` is a scan flop from the floorplan on (``flow/scan_replace.tcl``). After
global placement, ``flow/scan/stitch.tcl`` stitches them into eight chains from ``rx_data[7:0]``
(the core side of the input pads) to ``tx_data[7:0]``, checks the result with ``flow/scan/chains.tcl``
and writes the chain order. It was run on a copy of the placed database ``3_3_place_gp.odb``, and as
the flow's ``POST_GLOBAL_PLACE_TCL`` hook through detailed placement.

Chains
------

``stitch.tcl`` sorts each scan flop by the clock tree that its clock pin traces back to (``clk``, the
``rx_clk`` tree behind ``u_core/u_clocks/u_rx_clock_mux``, the ``tx_div`` tree behind
``u_core/u_clocks/u_tx_clock_mux``, or ``tck``) and by its active edge. ``flow/scan/order.py`` then
numbers the three regions that the two bank strips leave, cuts the flops by region and from south to
north into eight chains of equal length, and orders each chain as a serpentine of lanes. For each chain
it tries every lane count from one to seven in both directions and keeps the shortest order, where a
connection across a strip is charged its detour to the nearest gap between banks. Within a chain the
``rx_clk`` flops go first and the ``tx_div`` flops last, which they are in place anyway, so that few
lockup latches are needed. The stages of each ``prc_sync`` stay together and in order, so every first
stage hands on to its own second stage and no chain ends on one.

A lockup latch (``sg13g2_dllrq_1``, ``RESET_B`` tied high, ``GATE_N`` on the launching flop's clock
net) is placed wherever a chain leaves a rising-edge flop for another clock tree or for a falling-edge
flop. The latch closes at the launching edge and opens half a cycle later, so the receiving flop on
another tree has half a cycle of hold margin. In front of a falling-edge flop (``tx_clk_q`` in
``u_clocks``, ``mark_half_q`` in ``u_tx_link``) it makes that flop take the previous bit, so the flop
counts as a full stage, holds its own bit at capture, and can sit anywhere in its chain. Behind a
falling-edge flop no latch is needed, because the next rising edge comes half a cycle later.

These flops stay off the chains, with ``SCE`` and ``SCD`` tied low by a ``sg13g2_tielo`` each:

===============================================  =====  ====================================================
flops                                            count  reason
===============================================  =====  ====================================================
``u_core/u_tap/*`` (clocked by ``tck``)          152    they hold the test set-up during scan
``u_core/u_clocks/u_*_reset_sync``               6      held in reset during test mode
===============================================  =====  ====================================================

``scan_replace`` swapped every flop, so no flop is left without a scan twin. ``stitch.tcl`` warns about
any such flop and leaves it off the chains.

Each chain ends on a ``sg13g2_mux2_2`` (``scan_out_mux_N``) between the functional ``tx_data[N]`` net
and its pad, selected by the net at ``u_core/u_tap/u_test_mode_buf/X``. Every chain flop has ``SCE`` on
the core's ``scan_en`` net.

Chain check
-----------

``chains.tcl`` traces each chain from the database, through buffers and hold cells, and fails on: a
chain that branches, breaks or ends on another output mux; a scan flop on no chain; a tied-off flop
whose ``SCE`` or ``SCD`` is not tied low; ``SCE`` off ``scan_en``; a missing, superfluous or wrongly
clocked lockup latch; chain lengths more than 10 flops apart; a synchronizer stage that does not hand
on to its next stage; and a mean scan connection over 60 um, which a serpentine meets at about 21 um
and an order that ignores placement misses at about 1,100 um. It writes ``chain_N.txt`` for each chain:
the scan ports, flop and lockup counts, shift cycles, then each flop (position, instance as in the
netlist, cell, clock tree, edge) and each lockup (marked ``-``) in shift order from scan in. The
first flop takes the bit from ``rx_data[N]``. Run it on any later database to write the hand-off
copy:

.. code-block:: text

   SCAN_ODB=<database> SCAN_DIR=<folder> openroad -exit flow/scan/chains.tcl

On the copy of the placed database:

.. code-block:: text

   stitch: 6 flops left off as reset synchronizer
   stitch: 152 flops left off as TAP register
   stitch: chain 3 scan_lockup_3_2 from clk rise to clk fall
   stitch: chain 4 scan_lockup_4_2 from clk rise to tx_div rise
   stitch: 6158 flops on 8 chains, 10 lockup latches, 158 flops tied off
   chains: 769 to 770 flops, 10 lockups, mean connection 20.6 um, 1 connections over a bank
   chains: PASSED

=====  ===============  ===============  =====  =======  ============  ==========  ===========
chain  scan in          scan out         flops  lockups  shift cycles  scan wire   over a bank
=====  ===============  ===============  =====  =======  ============  ==========  ===========
0      ``rx_data[0]``   ``tx_data[0]``   770    1        770           18.9 mm     0
1      ``rx_data[1]``   ``tx_data[1]``   770    1        770           16.0 mm     0
2      ``rx_data[2]``   ``tx_data[2]``   770    1        770           15.2 mm     0
3      ``rx_data[3]``   ``tx_data[3]``   769    2        769           13.2 mm     0
4      ``rx_data[4]``   ``tx_data[4]``   770    2        770           14.8 mm     1
5      ``rx_data[5]``   ``tx_data[5]``   770    1        770           17.4 mm     0
6      ``rx_data[6]``   ``tx_data[6]``   770    1        770           17.1 mm     0
7      ``rx_data[7]``   ``tx_data[7]``   769    1        769           14.2 mm     0
=====  ===============  ===============  =====  =======  ============  ==========  ===========

Chains 0 and 4 span two regions. Chain 0 passes the lower strip at its open west end; chain 4 crosses
the upper strip once at its east end, where ``bank3`` meets the core edge, so that connection runs
beside the core. Connections to the scan ports are not counted: the scan outputs of chains 1 to 3 reach
their muxes beside the ``tx_data[1]`` to ``tx_data[3]`` pads past the lower strip's east end, as the
functional ``tx_data`` nets already do. The stitch adds 10 latches, 168 tie cells and 8 muxes
(1,669 um2).

The check was seen to fail on a database edited by ``tests/scan/cases/skip_flop.tcl``, which
reconnects one flop's ``SCD`` past its predecessor:

.. code-block:: text

   FAIL chain 3: 2 scan pins follow u_core/u_clocks/released_q$_DFF_PN0_
   FAIL 8 scan flops on no chain, first u_core/u_clocks/divider_clear$_DFF_PN0_
   [ERROR FLW-0320] scan chains: 2 findings

Shift simulation
----------------

``tests/scan/run_shift.py`` writes the netlist from the database, builds cell models from the kit's
typical Liberty (``tests/scan/cell_models.py``, by Yosys ``read_liberty``, with the SRAMs as ports only
and the ``sg13g2_slgcp_1`` clock gate written from its statetable), and runs
``tests/scan/shift_bench.cpp`` in Verilator. The bench resets the chip, sets ``TEST_MODE`` through the
TAP (IR ``SCAN_SETUP`` = 0x2, DR bit 1) and reads it back, then holds ``scan_en`` high and shifts a
random pattern of twice the longest chain into all eight chains at once. Each ``tx_data`` output must
repeat its pattern exactly the chain's shift cycles later. A lockup latch adds no cycle, so the shift
cycles equal the flops. The script then ties one ``SCD`` in the middle of chain 3 low in a copy of the
netlist, runs the same bench, and passes only if that run fails.

.. code-block:: text

   python3 tests/scan/run_shift.py --odb <stitched database> --chains <chain folder> --build <folder>

.. code-block:: text

   run_shift: stitched: shift: SCAN_SETUP written, TEST_MODE reads back 1
   run_shift: stitched: shift: chain 3 tx_data[3] shows the pattern after 769 cycles, expected 769: ok
   run_shift: stitched: shift: chain 4 tx_data[4] shows the pattern after 770 cycles, expected 770: ok
   run_shift: stitched: shift: PASSED
   run_shift: broken: scan input of u_core/u_parser/config_data[7]$_DFFE_PN0P_ on chain 3 tied low
   run_shift: broken: shift: chain 3 tx_data[3] never shows the pattern, expected after 769 cycles: FAIL
   run_shift: broken: shift: FAILED, 1 chains
   run_shift: stitched netlist passes, broken netlist FAILS as it must

With ``--only stitched`` or ``--only broken`` the script runs one case and returns its result, so
``--only broken`` exits 1.

Latch race in the first simulation
----------------------------------

The first run had chains 3 and 4, the two with a latch in front of a falling-edge flop, one cycle
short. Yosys maps the latch to an ``always @*`` block, which Verilator evaluates as soon as the clock
falls, before the falling-edge flop behind it samples, so the flop took the new bit. In silicon the
flop samples first, which the shift mode's hold check guarantees. ``cell_models.py`` now gives each
latch non-blocking assignments on every edge of its inputs, so it updates after the flops of the same
edge. Non-blocking assignments in the ``always @*`` block alone changed nothing, because Verilator
makes them blocking there.

=====  ============  ==============  ==============
chain  shift cycles  first run       after the fix
=====  ============  ==============  ==============
3      769           768             769
4      770           769             770
other  769 or 770    as expected     as expected
=====  ============  ==============  ==============

Flow trial
----------

With ``POST_GLOBAL_PLACE_TCL = flow/scan/stitch.tcl``, the flow ran global placement, the stitch,
``repair_design`` and detailed placement on the current floorplan. The stitch gave the same 769 to 770
flops and 10 lockups (the flops of ``tx_data[0]`` to ``tx_data[3]`` now sit by their pads,
so they end chain 0). On ``3_5_place_dp.odb``, after ``repair_design`` had buffered
``scan_en``, ``chains.tcl`` passed (mean connection 21.9 um, 2 connections over a bank), the
floorplan check ``scripts/check_floorplan.tcl`` passed, and the shift simulation passed on all eight
chains.

A trial of the sign-off ``structure`` and ``crossings`` checks on that database passed ``structure``
with the lockups listed as latches. With draft ``[[crossing]]`` entries, every synchronizer item
passed in ``func``, ``mbist`` and ``capture``, and sign-off notes that mode ``shift`` only shifts
scan chains and is not searched.

======================================  ==============
step                                    time
======================================  ==============
stitch and chain check, standalone      7 s
chain check alone                       3 s
global placement with the stitch        2 min
shift simulation, one netlist           90 s to build, 0.2 s to run
``run_shift.py``, both netlists         3 min
======================================  ==============

Chains traced in the final netlist
----------------------------------

``run_shift.py`` no longer takes the chain lengths from the flow's chain files alone. Before it builds
the bench, it traces every chain in the netlist that it simulates, from the ``p2c`` pin of the
``rx_data[N]`` pad through buffers, hold cells and inverters to the mux in front of the ``tx_data[N]``
pad, and takes the clock tree and edge of every flop and lockup latch from its clock pin. It counts the
shift cycles with the rule of ``chains.tcl`` and requires every scan flop off the chains to have ``SCE``
and ``SCD`` on a ``sg13g2_tielo``. The trace is then held to ``chain_N.txt``: the counts in the header,
and each element's kind, instance, clock tree, edge and polarity in order. A difference stops the run
before the simulation. A different cell size is only counted, because repair after the stitch resizes
some flops. The bench gets the shift cycles and polarity of the trace.

When the trace passes, the script writes ``scan_chains.txt`` (each chain with its ports, flops, lockups,
shift cycles and polarity, then each lockup latch with the flop positions on either side) and
``scan_order.txt`` (every element from scan in, one line each). ``make handoff`` runs ``run_shift.py
--only stitched`` on the hand-off netlist ``prc_chip.v`` against the chain files beside ``6_final.odb``,
writes both files into the hand-off folder only if the shift passes, and lists them as ``scan`` views in
``manifest.txt``.

On the reference routed netlist (``6_final.v`` of commit 163101c), ``make scan-sim`` passes the trace,
the stitched netlist and the broken one:

.. code-block:: text

   run_shift: trace: chain 0 rx_data[0] to tx_data[0]: 770 flops, 2 lockups (scan_lockup_0_1 after flop 59, scan_lockup_0_2 after flop 766), 770 shift cycles
   run_shift: trace: chain 3 rx_data[3] to tx_data[3]: 769 flops, 1 lockup (scan_lockup_3_1 after flop 766), 769 shift cycles
   run_shift: trace: 6158 flops on 8 chains, 769 to 770 a chain, 10 lockups, 158 scan flops off the chains
   run_shift: trace: 12 chain elements have another cell in the netlist than in .../base/scan
   run_shift: trace: the netlist gives the order of .../base/scan
   run_shift: stitched: shift: chain 3 tx_data[3] shows the pattern after 769 cycles, expected 769: ok
   run_shift: stitched: shift: PASSED
   run_shift: broken: scan input of u_core/u_vote/g_bank[2].write_enable_q$_DFF_PN0_ on chain 3 tied low
   run_shift: broken: shift: chain 3 tx_data[3] never shows the pattern, expected after 769 cycles: FAIL
   run_shift: broken: shift: FAILED, 1 chains
   run_shift: stitched netlist passes, broken netlist FAILS as it must

The hand-off rule was run alone on the reference database (``prc_chip.v`` written by
``flow/handoff/netlist.tcl`` from ``6_final.odb``), with the same trace and ``stitched: shift: PASSED``.

The current RTL has no routed netlist yet. Its placed database from a separate build (floorplan and
placement with the stitch) gives two more flops a chain and one more lockup, and passes in the same
way (``GATESIM_ODB`` on ``3_place.odb``):

.. code-block:: text

   run_shift: trace: chain 4 rx_data[4] to tx_data[4]: 772 flops, 2 lockups (scan_lockup_4_1 after flop 398, scan_lockup_4_2 after flop 770), 772 shift cycles
   run_shift: trace: 6176 flops on 8 chains, 772 to 772 a chain, 11 lockups, 157 scan flops off the chains
   run_shift: stitched: shift: PASSED
   run_shift: broken: shift: chain 3 tx_data[3] never shows the pattern, expected after 772 cycles: FAIL
   run_shift: stitched netlist passes, broken netlist FAILS as it must

=====  =====================  ===========================  =====================  ===========================
chain  flops, reference       lockups, reference           flops, current RTL     lockups, current RTL
=====  =====================  ===========================  =====================  ===========================
0      770                    after 59 and 766             772                    after 5 and 768
1      770                    after 78                     772                    after 91
2      770                    after 33 and 760             772                    after 69 and 763
3      769                    after 766                    772                    after 5
4      770                    after 768                    772                    after 398 and 770
5      770                    after 769                    772                    after 771
6      770                    after 769                    772                    after 771
7      769                    after 766                    772                    after 769
=====  =====================  ===========================  =====================  ===========================

The comparison was seen to fail on ``tests/cases/swapped_scan_inputs.edit``, which swaps the ``p2c``
connections of the ``rx_data[5]`` and ``rx_data[6]`` pads (``make gatesim-faults``):

.. code-block:: text

   run_shift: trace: chain 5 ends on scan_out_mux_6
   run_shift: trace: chain 6 ends on scan_out_mux_5
   run_shift: trace: chain 5: element 1 is flop u_core/u_tx_link/packet_q[49]$_DFFE_PN0P_ clk rise 0 in chain_5.txt, flop u_core/u_edge/gx_q[5]$_SDFF_PP0_ clk rise 0 in the netlist
   run_shift: trace: FAILED, 2 findings in the netlist, 2 differences from .../base/scan

==================================  ==========================================
step                                time
==================================  ==========================================
chain trace and comparison          1 s
shift simulation, one netlist       Verilator build 116 s to 126 s on 2 threads, 190 s on 1
``make scan-sim``, reference        4 min 3 s on 2 threads
hand-off scan views, reference      2 min 6 s with the hand-off netlist
==================================  ==========================================

Not checked
-----------

- Shift and capture timing were not run. The flow's SDC holds ``scan_en`` at 0, so its hold repair
  does not see the scan connections and lockup latches, and their hold is first judged by sign-off in
  mode ``shift``.
- The shift simulation has no delays, so it checks connection and order, not skew between the trees.
- The connections over a bank are counted on placed but not routed databases, from cell centres.
- No capture patterns were simulated and no fault coverage was measured.
- The current RTL's chains were traced and shifted on a placed database, not on its routed netlist, and
  the whole ``make handoff`` was not run.
