ECO on the routed database
==========================

``make eco`` repairs the routed database in place of a new pass through the flow, and ``make finish``
now reads its output. ``flow/eco.tcl`` extracts the routed wires with the platform's OpenRCX rules and
times every mode at the slow and fast corners, one session each. It then repairs slew, capacitance,
fanout and setup at the slow corner, in func, capture and mbist in turn. Only the new and resized cells
are legalized, and the nets that changed are rerouted with an incremental global route and a detailed
route. Antennas on the rerouted nets are repaired, the fill cells are put back and the result is
extracted and timed again. Hold is repaired only in the modes and at the corners where it then misses.
The metal fill goes in last, and the database is written as ``6_1_fill.odb``.

The test ran on a copy of the routed database of the run described in "Channel taps for the core clock
tree" (a clean clone of commit 163101c), in a build folder of its own, on 4 threads:

.. code-block:: text

   make eco ECO_INPUT=COPY/5_route.odb ECO_OUTPUT=COPY/6_1_fill.odb ECO_DIR=COPY/eco

Extraction
----------

Sign-off extracts with the same rules, and its SPEF differs from the raw extraction only in the unit
of capacitance, 1.12 pF at the slow corner and 0.88 pF at the fast one. The ECO applies the same
factors with ``adjust_rc``. Every figure before repair then equals the sign-off run's, in every mode and
at both corners: setup -0.385 ns at the slow corner in func, capture and mbist, +5.082 ns in shift, and
hold +0.165 ns at the slow corner and +0.020 ns at the fast one.

Repair sees the nets that it leaves alone through that SPEF, and the nets that it changes through
their global routes. The global routes give too little capacitance on the long nets. On nets over 100 fF
the extraction at the slow corner has 1.26 times the estimate, and on the nets over the bank strips it
has 1.5 to 1.9 times (0.489 pF against 0.283 pF on ``u_core/u_edge/net11955``). With the estimate as it
stands, ``repair_design`` left four long nets at 310 to 350 fF against 300 fF. The estimate is now
scaled up by 1.4, and after extraction no core net misses capacitance.

Run
---

.. code-block:: text

   eco: before func     slow  setup   -0.385 tns   -0.385 hold    0.165 slew  78 cap  61 fanout  19
   [INFO RSZ-0039] Resized 26 instances.
   [INFO RSZ-0038] Inserted 114 buffers in 96 nets.
   [INFO RSZ-0094] Found 175 endpoints with setup violations.
   [INFO RSZ-0051] Resized 9 instances: 9 up, 0 up match, 0 down, 0 VT
   eco: func 114 cells added, 32 resized, 0 moved, 0 removed, 276 nets changed
   eco: antennas repaired on the global routes of 276 nets after 13 s
   eco: routed after 739 s
   eco: antenna round 1 routed after 1309 s
   eco: 0 antenna violations
   eco: 0 router violations
   eco: since the routed database 150 cells added, 32 resized
   eco: added sg13g2_antennanp 36 sg13g2_buf_1 33 sg13g2_buf_2 6 sg13g2_buf_8 75
   eco: hold met in every mode at both corners
   eco: done after 1624 s

Capture and mbist found nothing more to repair after func. The setup miss ran through
``u_edge/place11955``, a ``sg13g2_buf_1`` driving 544 fF across the upper strip, in a chain of such
buffers that placement had put on the net. Repair resized the chain and buffered its longest legs, and
the worst path is now an untouched Kalman path at +0.210 ns.

======================================  ===============  ===============
figure (slow corner unless noted)       before           after
======================================  ===============  ===============
setup, func, capture, mbist             -0.385 ns        +0.210 ns
setup, shift                            +5.082 ns        +5.082 ns
TNS, func, capture, mbist               -0.385 ns        0.000 ns
hold, every mode                        +0.165 ns        +0.165 ns
hold at the fast corner, every mode     +0.020 ns        +0.019 ns
slew pins (all / sign-off)              78 / 65          36 / 23
capacitance pins (all / sign-off)       61 / 49          13 / 1
fanout pins (all / sign-off)            19 / 0           2 / 0
router violations, antenna violations   0, 0             0, 0
======================================  ===============  ===============

"All" is the count of ``report_check_types -violators`` in func. Sign-off leaves out the 13 pad pins
that face the 10 pF board load, and it does not count antenna diodes as fanout. The 2 fanout pins after
the ECO are nets with 8 logic loads and the diodes added to them.

Sign-off's own slack and electrical checks were run on the result, copied into a clean clone of
commit 163101c as its final database (``signoff run signoff/prc_chip.toml --only slack,electrical``).
Slack passed in every mode at every corner (``setup_slack_ns=0.2097 hold_slack_ns=0.019177``). The
electrical check is left with the 23 pins of the ``test_mode`` net and ``u_pad_tdo/pad`` at 10.25 pF.

The round took 27 minutes on 4 threads, with another flow run on the machine at the same time: 70 s of
extraction and reports, 137 s of repair in three modes, 739 s of detailed routing (188 s of it pin
access), 570 s for the one antenna round, 63 s of extraction and reports after it and 18 s of metal
fill. The peak memory was 3.3 GB.

Problems met on the way
-----------------------

``repair_design`` legalizes while it buffers, and in the first trial it moved 132 antenna diodes and 49
tie cells beside the macros. Their nets would have needed routing and antenna checks again. The diodes
and tie cells are now locked before repair, and nothing else moved.

Repairing antennas after detailed routing cost a full pass of the router each time. In the first trial
the router found 15 antenna misses, and two rounds of repair followed, 8 minutes each. ``repair_antennas``
on the global routes, before detailed routing, finds 14 of them in 13 s. Run there, it leaves the wires
that it draws from the global routes in the database. The router then started from 21,186 violations
and stopped with ``DRT-1231`` (``u_core/u_edge/pixel_value[10]$_DFF_P_/SCD`` had no access point).
Those wires are now taken up after the repair. Four nets still miss after detailed routing, and they
take one round.

What was not checked
--------------------

The ``test_mode`` net keeps its 23 slew misses. Every mode holds it constant by case analysis, so repair
never takes it up. The flow now buffers that net in placement. ``u_pad_tdo/pad`` keeps its 10.25 pF
until the pad changes. DRC, LVS and the antenna deck were not run on the ECO's GDS, and the hold round
was not needed on this database.

Note that this record was made with a working version of the script that is later than the one
committed at 231197d. Release 1.0 used the committed version, and its figures are in
``../release_1.0.rst``.
