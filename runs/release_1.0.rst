Release 1.0
===========

Release 1.0 is the layout that ``make signoff`` built from a clean clone of commit 556e432, continued at
commit 231197d. The first pass built synthesis to detailed routing and stopped in the ECO stage, whose
hold round ended with EST-0104 in ``repair_timing``. Commit 231197d repairs hold in the setup session of
the ECO stage and sets the pending rows. The clone was brought to 231197d and ``make signoff`` run again;
its stamps kept every stage up to detailed routing, which no input of the commit touched, and rebuilt the
ECO stage, finish, the finished GDS and everything after. Flow, sign-off and the project's checks ran on
8 threads, the ECO stage on 4. The second pass built the layout in 2,236 s.

Verdicts
--------

========================================================  ========================================================
run                                                       verdict
========================================================  ========================================================
``signoff run`` inside ``make signoff`` (8 threads)       SIGNOFF FAIL: 27 passed; failed: record; open: routing,
                                                          electrical (``runs/signoff.csv`` still held the
                                                          channel-tap run's figures)
``signoff run --record`` in a second clone of 231197d     SIGNOFF OPEN: 27 passed; open: routing, electrical;
on the same build (4 threads, 2,965 s)                    ``runs/signoff.csv`` renewed from it
``signoff run --release`` in a third clone of 231197d     see below
on the same build (4 threads)
========================================================  ========================================================

The release bars fail every open item, so the two pending rows fail there too. The release run started
before ``runs/signoff.csv`` was renewed, and its record check compared the channel-tap run's figures:

.. code-block:: text

   fail excepted_endpoints: 1660, recorded as 1664 (within 0.02)
   fail setup_slack_ns: 0.12296, recorded as -0.38521 (within 0.167)
   fail wire_length_um: 2.8234e+06, recorded as 2.7517e+06 (within 5.5e+04)

It was not run again after the renewal. Both open items stand in ``signoff/pending``: the 30 chip ports that the routing check counts above
Metal5 (a ``tool:`` row, with ``make check-route-layers`` standing in) and one capacitance pin,
``u_edge/place11676/X`` at 312.8 fF against 300 fF at the slow corner. The design is therefore not signed
off.

Figures
-------

===========================  ====================================================================
figure                       value
===========================  ====================================================================
setup, slow corner           +0.123 ns in func, capture and mbist, +5.673 ns in shift
setup, typical and fast      +2.171 and +2.630 ns (func), +2.291 and +2.873 ns (capture)
hold                         +0.117 ns slow, +0.092 ns typical, +0.022 ns fast, in every mode
DRC, LVS, antennas           0 markers, clean, 0 (kit's extra rules not run, as for any release
                             over 10,000 cells)
density                      Activ 40.53%, Metal1 37.74%, Metal2 38.18%, Metal3 41.12%,
                             Metal4 42.36%, Metal5 42.62%, TopMetal1 49.12%, TopMetal2 41.04%
static drop                  0.54% (6.47 mV) on VDD, 0.46% on VSS, at 104.75 mW
electrical                   0 slew misses, 1 capacitance pin (312.8 fF), 0 fanout misses
equivalence, RTL comparison  pass, with scan_out_mux_*/S held at 0
bench on the final netlist   24 of 24 runs; BIST through the TAP DONE after 20,585 core cycles on
                             all twelve macros, and the two fault runs end with FAIL naming pix1
                             alone and bank4 alone
die, core, cell area         7,212,400 um2, 3,856,200 um2, 819,470 um2
wire length                  2.823 m
===========================  ====================================================================

The project's own checks in ``make signoff`` ran after the sign-off step, and all twelve steps other
than the sign-off command passed: check-floorplan, check-clocks, check-hold-area (1.76%),
check-route-layers, check-latency, density, reset-sim, scan-sim (eight chains of 772 flops traced and
shifted on the final netlist, the broken chain failing), check-faults-final, gatesim-faults and
handoff. The second pass of ``make signoff`` took 5,776 s. The hand-off manifest names commit 231197d
and the database's SHA-256 (ecb3f40b...).

.. image:: route/routed.png
