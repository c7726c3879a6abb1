Closure after the channel-tap run
=================================

The whole sign-off run with the channel taps (``04_channel_taps.rst``) ended with every failure in
``signoff/pending``. This record follows each class of those failures to its cause and fix, over two
runs:

- Run D, a development run in the working tree at commit 2beede2 (RTL changes, macro spacing, the flow
  SDC with ``test_mode`` free), with the ECO stage and the Metal2 fill as they stood at 04:10 and 04:50.
  ``make route``, ``make finish final-gds``, then ``signoff run`` at 4 threads.
- Run E, the release run: ``make signoff`` on a clean clone of commit 556e432, 8 threads for the flow
  and sign-off, 4 for the ECO stage (``release_1.0.rst``).

Run D's layout up to detailed routing is the same database as run E's (``5_2_route`` SHA-1
18ff583c85bd280847bf in both logs), so its figures before the ECO stage hold for both.

Equivalence and the RTL comparison
----------------------------------

The old hold named the output pin of the TAP's ``test_mode`` buffer, and sign-off holds only input
ports and input pins:

.. code-block:: text

   error run: [[inserted]] hold: u_core/u_tap/u_test_mode_buf/X matches no input port, INSTANCE/PIN or CELL/PIN of the final netlist

The hierarchy separator was not the cause. The hold now names the select pins of the scan output muxes
(``scan_out_mux_*/S``), the only test points that the layout adds and the RTL lacks. With it both
proofs ran on the routed netlist of the channel-tap run (equiv 19 s, rtl 82 s, no point left open) and
on run D's netlist (``note: compared only with scan_en = 0, scan_out_mux_*/S = 0``).

Setup across the strips
-----------------------

``06_strip_nets.rst`` traces the miss to the edge unit, half of whose registers the placer puts in the
vote channel, so that its window logic crosses the magnitude row and the upper strip. Run D's routed
database showed the same class at its worst, before the ECO stage:

.. code-block:: text

   eco: before func     slow  setup   -1.004 tns   -1.928 hold   -0.013 slew  45 cap  62 fanout  19

The ECO stage (``07_eco.rst``) sizes and buffers those drivers for the extracted load at the slow
corner, with the sign-off constraints of func, capture and mbist in turn:

.. code-block:: text

   eco: repair func     slow  setup    0.097 tns    0.000 hold   -0.013 slew  13 cap  13 fanout   1
   eco: func 110 cells added, 24 resized, 0 moved, 0 removed, 253 nets changed

Sign-off then read +0.113 ns of setup at the slow corner in run D.

Electrical limits
-----------------

``test_mode`` is no longer held constant in the flow's SDC. The clock mux selects carry the case
analysis instead, and the net's paths are cut, so placement buffers it (``sg13g2_buf_8`` and
``sg13g2_buf_2`` after the TAP, against a single ``sg13g2_buf_1`` before). ``tdo`` moved to
``sg13g2_IOPadOut16mA``, whose tables reach 15 pF (doc/plan.rst, Output pads). The long nets over the
strips are sized by the ECO stage.

DRC
---

``flow/macro_place.tcl`` now puts the line buffers of a row 5 um apart (3.2 um needed), and the
floorplan check fails under 5 um, which ``tests/cases/abutting_buffers.tcl`` shows in ``check-faults``.
The Metal2 fill uses smaller shapes in the gaps of the row routing (``05_metal_fill.rst``). Run D's
density table:

.. code-block:: text

   Metal1     Density % = 37.74%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 38.20%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 41.11%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 42.36%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 42.61%  [Min = 35.00%,  Max = 60.00%]

Pad nets on TopMetal2
---------------------

``scripts/check_route_layers.tcl`` found no wire, via or patch of any net above Metal5. The 30 nets that
the routing check counts are the chip ports, whose terminals, bond pads and pad cell pins are drawn on
TopMetal1 and TopMetal2 by the kit's I/O library. The row is now a ``tool:`` row, and the project's own
check stands in, in ``make signoff``.

Results
-------

=========================  =======================  ======================  ======================
figure                     channel-tap run          run D                   run E
=========================  =======================  ======================  ======================
setup, slow                -0.385 ns                +0.113 ns               +0.123 ns
hold, worst                +0.020 ns                -0.003 ns (one path)    +0.022 ns (fast)
slew misses                65                       0                       0
capacitance misses         49                       1                       1 (312.8 fF)
DRC markers                28                       0                       0
LVS                        clean                    clean                   clean
equiv, rtl                 not run                  pass                    pass
static drop                0.539%                   0.54%                   0.54%
power                      105.3 mW                 104.75 mW               104.75 mW
=========================  =======================  ======================  ======================

What is still open
------------------

Run D left one hold endpoint (-0.003 ns at the slow corner, a scan path into
``u_kalman/die_offset_q[3]`` behind the filter's capture clock gate) and one capacitance pin
(``u_edge/place11676``, 314.4 fF). The ECO stage that run D used judged hold on figures rounded to three
places and skipped the hold round. In run E the committed stage saw the miss, and its hold round on the
rerouted database stopped with EST-0104. Hold is now repaired in the setup session, which closed it
(+0.117 ns slow, +0.022 ns fast). The capacitance pin stays open at 312.8 fF, because the stage judges
the nets that it reroutes only after routing.
