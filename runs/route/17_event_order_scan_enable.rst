Receive event order and the scan enable qualifier
=================================================

Three faults of the release 2.0 development design were mended in the RTL, the constraints and the scan
flow. D21 is the layout built from the mends and signed off; D22 adds the fixes that D21's sign-off
called for, and its ECO stage stopped before a finished layout.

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
chains of 788 to 792 flops, each ending on the flop of its ``tx_data`` pad. Its ECO stage did not finish:

- The first round repaired setup to an estimated +0.193 ns and the scan enable tree's capacitance in
  shift (8 buffers), but after its reroute the extraction gave -0.137 ns in func, capture and mbist at the
  slow corner, on the BIST compare path from ``u_mbist/compare_expect[2]`` in the south band to
  ``mismatch_q[2]`` in the vote channel, whose last gate (``sg13g2_nor3_2``) drove a 0.21 pF routed net with
  a 2.06 ns slew. Hold read -0.136 ns slow and -0.038 ns fast before the second round.
- A setup repair added to the second round (commit 3dca0df) stopped with signal 11 in its first
  iteration on that endpoint, on the routed database that the second round estimates from placement, and
  was withdrawn (commit e0a43f7).
- With the second round repairing hold alone again, its reroute left three nets unrouted
  (``u_core/u_line_buffers/u_mag1/net16755``, ``u_pix1/net16756`` and ``u_pix1/net16757``), and the stage
  stopped on its own check at 15:12 UTC. They are the output nets of three delay cells that the hold round
  added (``hold16756`` to ``hold16758``, ``sg13g2_dlygate4sd3_1``), one of them placed 240 um from its
  load. The router reported 0 violations, so those nets had no route at all; why they were skipped was
  not found.

No sign-off run, project check or gate-level simulation has run on a finished D22.
