Receive event order and the scan enable qualifier
=================================================

Three faults of the release 2.0 development design were mended in the RTL, the constraints and the scan
flow. D21 is the layout built from the mends and signed off; D22 adds the fixes that D21's sign-off
called for, and D23 is D22's routed database with the ECO stage that D22's sign-off called for. D23's
sign-off ends SIGNOFF OPEN with only the routing check's ``tool:`` row open.

- A time stamp or configuration write that followed a line at the pins by less than the edge unit's
  pipeline delay acted before that line's window open or close, because the parser's strobes reached
  window control and the staging copy 17 core cycles ahead of the centre-line events. Each strobe now
  travels the token pipeline as an event token, and its value waits in ``prc_event_queue``.
- ``scan_en`` reached every scan flop's ``SCE`` and every clock gate's test enable unqualified, so at 1
  (or left open) it shifted every flop in function. ``prc_scan_enable`` now ANDs it with ``test_mode`` at
  the core's boundary, and the stitching and the chain check use its output.
- The ``scan_en`` change was timed in no mode. The interface now has the cycles in which it changes run
  at the shift rate, and the shift mode times it with the tester's 4.5 ns at both corners.

Tests
-----

=============================================  =================================  ==============================
test                                           before the mend                    after
=============================================  =================================  ==============================
core unit bench, event order runs (2 seeds)    238 of 2,582 checks fail per seed  2,979 checks pass
core unit bench, scan enable run               not present                        3,358 checks pass in all
qualifier mutants (``gate_mutants.py``)        not present                        35 of 35 mutants killed
``make scan-enable-sim``, placed database      FAILED: 6,230 ``SCE`` pins on the  PASSED: 543,068 samples
                                               pad, outputs differ from the       equal
                                               first compared cycle
chain check (``flow/scan/chains.tcl``)         6,231 findings on the earlier      PASSED
                                               placed database
=============================================  =================================  ==============================

The chip bench (the specification's locked copy) passes 17 of 17 items on the new RTL
(``signoff run --only lock,design,bench``), and sign-off's coverage and mutants pass. The mutants
check reports three survivors: 17 and 91 are release 1.1's and 1.2's, and 24 is the qualifier's pin A
stuck at 0, which no functional run can see at RTL level. The core unit bench kills the same fault as a
patch (``scan_enable_stuck_low``).

D21
---

D21 was built from synthesis to the finished GDS with the RTL, constraints and flow of commit fa9dee6
(10:14 to 12:03 UTC, 6,261 s, the flow on 8 threads and the ECO stage on 4). Global route ended with no
overflow and detailed routing with no violation. The scan stitching put 6,324 flops on 8 chains of 790
and 791 flops with 11 lockup latches, and the chain check found every scan flop and all 53 clock gates
on the qualified enable.

The ECO stage's own timing with the routed parasitics:

=================  ==============  ==============  ==============
mode               setup, slow     hold, slow      hold, fast
=================  ==============  ==============  ==============
func               +0.226 ns       +0.019 ns       +0.011 ns
shift              +5.108 ns       +0.019 ns       +0.011 ns
capture            +0.226 ns       +0.019 ns       +0.011 ns
mbist              +0.226 ns       +0.019 ns       +0.011 ns
=================  ==============  ==============  ==============

Before the ECO stage the slow corner missed setup by 0.464 ns in func, capture and mbist; its setup
round added 146 buffers and resized 30 cells. The power recovery resized 198 cells for 0.013 ns more
setup slack, but its check counted one more net over the fanout limit of 8 (antenna diodes counted as
fanout, which sign-off leaves aside), so the stage went on from the database before it, as on D20.

Sign-off of D21
---------------

``signoff run signoff/prc_chip.toml -j 8`` ran on D21 inside ``scripts/run_signoff.sh`` from 12:03 to
13:50 UTC:

.. code-block:: text

   FAIL  gatesim      23 of 24 items passed, 1134 s
   FAIL  drc          3 of 4 items passed, 5952 s
           fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (1349.28, 1171.13) in prc_chip
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       9 of 9 items passed, 275 s
   FAIL  record       20 of 22 items passed, 0 s
           fail pending/power_mw: nothing fails under the pending row prc_chip:record:power_mw: remove the row
           fail pending/cell_area_um2: nothing fails under the pending row prc_chip:record:cell_area_um2: remove the row
   SIGNOFF FAIL prc_chip (not signed off): 26 passed; failed: gatesim, drc, sdc, record; open: routing

Slack (78 of 78 items, every mode at both corners), electrical, LVS, equiv, crossings, bench, mutants,
coverage, power, ir, goals and faults passed; routing stayed open on its ``tool:`` row, tried again with
the same finding. The record check compared with the figures that the ``--record`` run below had
written from the same build and passed them; it failed only on the two ``tb/pending`` rows that the run
had read at its start, which are now removed. The DRC marker lies between routed Metal2 shapes (no fill)
beside a Via2 at (1349.18, 1170.86), where the router's own checker reported no violation; its nets
were not traced before the database was rebuilt. The
other failures:

- ``sdc``: func and mbist give ``scan_en`` an input delay, only to keep it constrained, with no port
  budget for it in those modes. ``signoff/prc_chip.toml`` now names func, shift and mbist in the
  ``scan_en`` budget, and ``signoff run --only sdc`` on the same build passed (44 of 44 items, 323 s).
- ``gatesim``: the chip bench's ``resets`` run failed at one seed of four on the final netlist. When
  ``SCAN_SETUP`` sets ``TEST_MODE``, the scan output muxes hand ``tx_data`` to the chain ends, and chain 1
  ended on ``u_peak/remainder_q[3]``, a register without reset, whose random value gave ``tx_data`` 02
  while ``tx_valid`` was 0 before the bench turned its transmit checks off:

.. code-block:: text

   [133.377 us] resets: ERROR tx outputs change 0.164 ns after tx_clk rises (hold 1.0 ns)
   [133.394 us] resets: ERROR tx_data 02 while tx_valid is 0
   [138.178 us] resets: STATUS 00100001: errors 1, windows 0, skipped 0, test mode 1, BIST 0, scan 0, fault 0

The chains were cut by placement alone, so their ends were whatever lay last. The scan order now ends
chain k on the flop of ``tx_data[k]``, whose scan output equals the functional ``tx_data``, and the chain
check requires it; on D21's placed database that check fails on 7 of the 8 chains. D22 is the layout
with that order.

The project's checks beside it passed on D21 for the floorplan, the hold buffers (1.29% of the cell
area), the routing layers and the stricter SRAM antenna deck (0 gates with markers, 2,148 s).
``make fill-timing`` failed: with the fill extracted, setup stayed at +0.158 ns and hold at +0.040 ns, but
``fanout16460/X`` reached 0.31 pF in shift and ``u_core/u_edge/place12771/X`` 0.30 pF in every mode
against their 0.30 pF limits. The ECO stage repaired func, capture and mbist only, and the first pin
belongs to the scan enable's buffer tree, which switches only in shift, so the stage now repairs shift
too. The later checks of D21 (density, the gate-level simulations, the hold-in-every-mode fault cases,
the views and ``check-clocks``) did not run: the scan order was committed to the checkout while the
sign-off script ran, and its next ``make`` step began to rebuild the layout from placement, so the
script and that rebuild were stopped with D21's routed database already removed.

A ``signoff run --record`` on D21 of the checks that give the record's figures (design, size, bench,
placement, slack, sdc, constrained, exceptions, power, routing) renewed ``runs/signoff.csv``:

=========================  ====================  ====================
figure                     release 1.1 (record)  D21
=========================  ====================  ====================
``power_mw``               104.98                84.273
``setup_slack_ns``         +0.351                +0.456
``hold_slack_ns``          +0.020                +0.008
``cell_area_um2``          823,545               819,584
``synth_cells``            34,837                35,875
``timed_endpoints``        62,401                70,722
``wire_length_um``         2,789,520             2,906,250
``exceptions``             23                    20
=========================  ====================  ====================

The timed endpoints grew because shift now times every ``SCE`` pin from ``scan_en``, and the exceptions
fell by the three case analyses of ``scan_en`` that func, mbist and shift no longer have. The power rose
by 2.8 mW against D20's 81.49 mW. D21 adds 149 flops without a gate (the event queue and tokens) and
has 80 gate copies by cluster where D20 had 4 by channel; the split of the 2.8 mW between them was not
measured.

D22
---

D22 was built in a checkout of its own from commit b112080 and then 9bc3844 (the scan order above, and the
ECO stage's repair in shift), from 12:40 UTC with the flow on 8 threads. The chain check passed with 8
chains of 788 to 792 flops, each ending on the flop of its ``tx_data`` pad.

Its first ECO stage (commit e0a43f7) did not finish:

- The first round repaired setup to an estimated +0.193 ns and the scan enable tree's capacitance in
  shift (8 buffers), but after its reroute the extraction gave -0.137 ns in func, capture and mbist at the
  slow corner, on the BIST compare path from ``u_mbist/compare_expect[2]`` in the south band to
  ``mismatch_q[2]`` in the vote channel, whose last gate (``sg13g2_nor3_2``) drove a 0.21 pF routed net with
  a 2.06 ns slew. Hold read -0.136 ns slow and -0.038 ns fast before the second round.
- A setup repair added to the second round (commit 3dca0df) stopped with signal 11 in its first
  iteration on that endpoint, and was withdrawn (commit e0a43f7).
- With the second round repairing hold alone again, its reroute left three nets unrouted
  (``u_core/u_line_buffers/u_mag1/net16755``, ``u_pix1/net16756`` and ``u_pix1/net16757``), the output nets of
  three delay cells that the hold round added, and the stage stopped on its own check.

Both failures have one cause. The second round estimates from the placement, so nothing in its sessions
loads the global router. A backtrace put the crash in ``GlobalRouter::addDirtyNet``, called from
``dbInst::swapMaster`` by the first resize, and an incremental global route in such a session routes
nothing (``Routed nets: 0``), so the new nets got no guide and the detailed router skipped them. A plain
``global_route`` on the routed database routes only the nets without wires (8 nets in 2 s on D22's
database) and loads the router; with the incremental route started ahead of repair, the three nets got
guides. Commit 4335ba9 does both in the second round and in power recovery, stops the step on a changed
net that has neither wires nor a guide (it stopped on the three nets with the global route taken out),
and brings back the setup repair of the second round.

The ECO stage of commit 4335ba9 ran on D22's routed database from 15:42 to 16:43 UTC (3,667 s, 4 threads),
and the finished GDS followed at 16:54 (``make finish final-gds``, 4,290 s in all):

=================  ==============  ==============  ==============  ==============
mode               setup, slow     hold, slow      hold, fast      setup, fast
=================  ==============  ==============  ==============  ==============
func               +0.202 ns       +0.016 ns       +0.009 ns       +2.631 ns
shift              +5.121 ns       +0.015 ns       +0.009 ns       +6.534 ns
capture            +0.310 ns       +0.016 ns       +0.009 ns       +2.859 ns
mbist              +0.202 ns       +0.016 ns       +0.009 ns       +2.631 ns
=================  ==============  ==============  ==============  ==============

Before the stage the slow corner missed setup by 1.365 ns. The first round added 162 buffers and 36
antenna diodes and resized 44 cells; the second resized one cell of the BIST compare path (+0.201 ns
estimated) and added 4 delay cells for hold and 3 diodes, and every net routed with no violation and no
antenna marker. Power recovery
resized 206 cells, but lost 0.029 ns of setup in func and mbist against its allowance of 0.02 ns, so the
stage went on from the database before it.

Sign-off of D22
---------------

``signoff run signoff/prc_chip.toml -j 8`` ran on D22 inside ``scripts/run_signoff.sh`` from 16:54 UTC.
Slack (78 of 78 items), LVS, clocks, sdc (44 of 44) and the rest up to gatesim passed. Two checks failed:

.. code-block:: text

   FAIL  electrical   33 of 37 items passed, 597 s
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core/u_line_buffers/u_dir/u_macro/B_DIN[5] 0.6594 ns (at most 0.5952)
   FAIL  gatesim      24 of 25 items passed, 1202 s
           fail pending/final/test=resets: nothing fails under the pending row prc_chip:gatesim:final/test=resets: remove the row

The gatesim failure is the pending row of D21's miss: the ``resets`` run now passes at every seed with the
chains ending on their ``tx_data`` flops. The slew miss (the same pin in shift, capture and mbist) lies
behind ``u_dir/place14126``, a ``sg13g2_buf_1`` that drives 0.08 pF over 210 um to the SRAM's data pin. The
ECO stage's own extraction had shown it from the first round on (0.70 ns against 0.60 ns), but the stage
upsized only drivers that missed their capacitance limit. Commit 9dcd23b counts the core pins over their
slew limit apart, upsizes the driver of each such net, runs the second round on them too, and makes
``make fill-timing`` judge them with the fill extracted; on D22's finished database the repair step then
took ``place14126`` to ``sg13g2_buf_2`` and the count to 0. D23 is that ECO stage on D22's routed database.

A ``signoff run --record`` of the figure checks on D22 gave setup +0.384 ns, hold +0.005 ns and 84.41 mW
(``build/signoff/record``), and ``make ir-bound`` held all 78 gates open by 15 spare tie cells: 101.21 mW
and a static drop of 0.521% (VDD) and 0.441% (VSS) against 1.6%.

D23
---

D23 is the ECO stage of commit 9dcd23b on D22's routed database (its checkout took D22's results up to
``5_route.odb`` and redid the stage and the finish), from 17:18 UTC: the stage took 3,325 s on 4 threads and
the finished GDS followed at 18:23 (``make finish final-gds``, 3,934 s in all). Its first round upsized the
drivers of the two core nets over their slew limit (``u_dir/place14126`` and ``u_core/fanout15585``, both
``sg13g2_buf_1`` to ``sg13g2_buf_2``), added 162 buffers and 39 antenna diodes and resized 44 cells; after its
reroute setup read +0.011 ns, so the second round repaired hold alone (4 delay cells). No core pin missed
its slew or capacitance limit after either round, every net routed with no violation and no antenna marker,
and power recovery resized 200 cells and passed its check this time (setup 0.015 to 0.007 ns at the slow
corner):

=================  ==============  ==============  ==============  ==============
mode               setup, slow     hold, slow      hold, fast      setup, fast
=================  ==============  ==============  ==============  ==============
func               +0.007 ns       +0.017 ns       +0.010 ns       +2.638 ns
shift              +5.113 ns       +0.017 ns       +0.010 ns       +6.534 ns
capture            +0.007 ns       +0.017 ns       +0.010 ns       +2.866 ns
mbist              +0.007 ns       +0.017 ns       +0.010 ns       +2.638 ns
=================  ==============  ==============  ==============  ==============

The stage times with every capacitance scaled by the fill's 1.07; sign-off's extraction of the same database
gave +0.342 ns of setup (below).

Sign-off of D23
---------------

The sign-off run that ``scripts/run_signoff.sh`` started at 18:23 UTC had read ``tb/pending`` with D21's
gatesim and DRC rows, which D22 had shown passing, so it was stopped 24 minutes in, the two rows were
removed, and ``signoff run signoff/prc_chip.toml -j 8`` ran again from 18:47 UTC, followed by
``make check-clocks`` and ``make check-latency``:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  structure    7 of 7 items passed, 19 s
   PASS  equiv        6 of 6 items passed, 34 s
   PASS  crossings    14 of 14 items passed, 120 s
   PASS  placement    3 of 3 items passed, 176 s
   PASS  antenna      1 of 1 items passed, 198 s
   PASS  parasitics   3 of 3 items passed, 385 s
   PASS  electrical   37 of 37 items passed, 387 s
   PASS  slack        78 of 78 items passed, 410 s
   PASS  corners      18 of 18 items passed, 420 s
   PASS  bench        17 of 17 items passed, 447 s
   PASS  grid         11 of 11 items passed, 452 s
   PASS  coverage     3 of 3 items passed, 513 s
   PASS  power        5 of 5 items passed, 554 s
   PASS  clocks       38 of 38 items passed, 682 s
   PASS  constrained  33 of 33 items passed, 682 s
   PASS  exceptions   3 of 3 items passed, 682 s
   PASS  sdc          44 of 44 items passed, 682 s
   PASS  macros       11 of 11 items passed, 782 s
   PASS  ir           2 of 2 items passed, 786 s
   OPEN  routing      5 of 6 items passed, 929 s
   PASS  gatesim      24 of 24 items passed, 1019 s
   PASS  rtl          6 of 6 items passed, 1304 s
   PASS  lvs          24 of 24 items passed, 1338 s
   PASS  mutants      2 of 2 items passed, 1483 s
   PASS  drc          3 of 3 items passed, 6978 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       9 of 9 items passed, 369 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF OPEN prc_chip (not signed off): 30 passed; open: routing; not applicable: frozen, rebuilt, levels

The project's checks beside it (``scripts/run_signoff.sh``, ``build/signoff_run/*.status``):

=========================  ==========================================================================
check                      D23
=========================  ==========================================================================
``check-floorplan``        passed; chains of 788 to 792 flops with 14 lockups, each ending on its pad
``check-hold-area``        passed, hold buffers 1.36% of the cell area (limit 8%)
``check-route-layers``     passed, every wire of 45,780 nets on Metal1 to Metal5
``sram-antennas``          passed, 6 gates with markers, all standing at a ratio up to 220 (2,196 s)
``fill-timing``            FAILED: setup -0.046 ns at the slow corner in func, capture and mbist;
                           ``u_line_buffers/place13521/X`` 0.31 pF against 0.30 pF (see below)
``density``                passed
``reset-sim``              passed
``scan-sim``               passed, 8 chains shifted through the final netlist, the broken copy fails
``scan-enable-sim``        passed, 543,068 samples equal with ``scan_en`` at 0 and 1, every ``SCE``
                           pin behind the qualifier
``check-faults-final``     passed, every damaged input caught
``gatesim-faults``         passed, every bad input caught
``handoff``                passed
``check-clocks``           passed, SRAM clock pins 1.327 to 0.551 ns ahead of the clk registers
                           (slow), 0.551 to 0.223 ns ahead (fast), limits 1.5 ahead to 0.5 behind
``check-latency``          passed, 1,051 to 1,053 core cycles
=========================  ==========================================================================

``make ir-bound`` on D23 held all 78 gates open by 15 spare tie cells: 101.20 mW, with a static drop of
0.521% on VDD and 0.441% on VSS against 1.6%.

With the fill of the finished GDS extracted as grounded metal, the capacitance rose by 6.76% in all
(median +3.4% a net, up to +20% on ``u_core/u_edge/net16252``), and setup at the slow corner fell from
+0.342 ns to -0.046 ns in func, capture and mbist. The path runs from ``u_mbist/compare_port[2]`` in the
vote channel to ``mismatch_q[3]`` in the south band, and its last buffer (``u_mbist/place11745``,
``sg13g2_buf_2``) drives 0.45 pF with a 1.43 ns slew. The ECO stage, which stands for the fill by 1.07 times
every capacitance, left this path at +0.015 ns and power recovery at +0.007 ns, so the fill costs it about
0.06 ns more than the factor; the second round repairs setup only where it is negative. Hold with the fill
was +0.040 ns slow and +0.024 ns fast. The same check with the new slew count on D22 failed too (1 slew
pin, 3 pins at 0.30 to 0.31 pF), with setup +0.249 ns. Grounded fill overstates the capacitance of
floating fill, which is not modelled; the miss stays open in ``tb/pending``.
