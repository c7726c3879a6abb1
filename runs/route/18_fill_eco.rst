The ECO round against the fill
==============================

D23 passed its sign-off run but failed ``make fill-timing``: with the fill of the finished GDS extracted
as grounded metal, setup at the slow corner was -0.046 ns in func, capture and mbist, and one core pin
reached 0.31 pF against its 0.30 pF limit. D20, before D23's mends, had met the same figure at +0.068 ns.
D24 is D23's layout with one more ECO round, which repairs against that extraction.

Cause
-----

The failing path runs from ``u_mbist/compare_port[2]`` to ``mismatch_q[3]`` through four weak drivers on
long nets: the flop's ``Q`` drives 0.146 pF, two ``sg13g2_buf_2`` drive 0.285 and 0.395 pF, and the last
``sg13g2_buf_2`` (``u_mbist/place11745``) drives 0.452 pF with a 1.43 ns slew. With slews of about 1 ns,
each stage's delay grows with its load almost one for one, so the fill cost the path 0.388 ns (+0.342 ns
without the fill, -0.046 ns with it, D23's ``fill_timing.txt``). The ECO stage stands in for the fill
with one factor, 1.07 times every capacitance, which took 0.335 ns from the same path and left it at
+0.007 ns. One factor for every net cannot follow the fill near a given net: the extraction with the
fill adds a median 3.4% to a net's capacitance, and the most, 64.7 fF, to ``u_core/u_edge/net16252``
(324.6 to 389.3 fF on D23, +20%).

The stage
---------

``mk/fill_eco.mk`` adds the round to the chain of ``make finish``:

1. The ECO stage (``mk/eco.mk``, unchanged in its rounds) now writes the ``6_1_fill.odb`` of the flow
   variant ``first``, and the flow's final report and GDS follow there, with ``flow/finish_gds.py``
   giving ``build/gds/first/prc_chip.gds``.
2. ``make fill-timing`` runs on that first GDS (``FILL_KEEP=1``, so the database without its dbFill is
   kept). Its verdict is not taken, since a miss is what the round is for; each mode must instead have
   its figure line without and with the fill at both corners, or the stage stops.
3. Where a mode misses setup, hold or a core slew or capacitance limit with the fill (the awk of the
   ECO's second round, now ``eco_misses``), ``make eco-fill-round`` repairs each such mode at its corner
   on the database without the fill, with the extraction with the fill as its SPEF: the drivers of core
   pins over their limits take the next drive strength, and ``repair_timing -setup`` sizes cells up to
   the setup margin of 0.05 ns. The changed nets are routed as in the ECO's second round, every mode
   is extracted and timed at both corners as the ECO stage extracts (1.07 times every capacitance), the
   stage stops on any miss there, and the metal fill goes in. Where no mode misses, the first pass's
   database goes on unchanged.
4. The finish of the base variant takes the round's result, as it took the ECO's before.

``make check-fill-eco-faults`` (a prerequisite of ``make check-faults``) runs ``eco_misses`` on
``tests/cases/fill_eco_misses.txt``, whose six lines hold a negative setup, a negative hold, a core
capacitance miss and three that meet, and passes only when exactly the three misses come out.

The round only sizes cells up. Its first run stopped in ``repair_timing`` with RSZ-0074 ("found route to
1 pins, expected 5" on ``net16742``, driven by ``fanout16743``): on a routed database repair builds each
net's tree from the guides stored in it, and the first pass's guides of that net reach one of its five
loads. With ``-skip_buffering`` alone it stopped again on the same net, in buffer removal or cloning;
with ``-skip_buffering -skip_buffer_removal -skip_gate_cloning`` only ``SizeUpMove`` runs, which builds
no tree. A first attempt before that stopped in the shell, because the failing modes were passed to the
round on four lines; they are now joined on one.

D24
---

D24 is the checkout of commit baa968b with D23's build copied in: D23's results up to ``5_route.odb`` in
the base variant, and D23's ECO result, final database, flow GDS and finished GDS as the first pass in
the variant ``first`` (they are what the ECO stage and finish of commit 9dcd23b made, and the ECO's rounds
are unchanged since). ``make finish final-gds`` then ran from 22:01 UTC with those four files held as made
(``make -o``), so the chain started at the round against the fill; it took 778 s, and the finished GDS
followed at 22:25 UTC.

The extraction of D23's first GDS repeated D23's figures (func, capture and mbist -0.046 ns at the slow
corner; one core capacitance miss in each mode at the slow corner), so the round ran in func, shift,
capture and mbist at the slow corner:

- func: ``u_core/u_line_buffers/place13521`` from ``sg13g2_buf_1`` to ``sg13g2_buf_2`` (the capacitance
  miss), then ``repair_timing`` resized two cells (``u_core/u_mbist/place11745`` from ``sg13g2_buf_2`` to
  ``sg13g2_buf_4``, ``fanout16743`` from ``sg13g2_buf_1`` to ``sg13g2_buf_2``) and took the worst slack
  with the fill from -0.046 to +0.225 ns, where a reset recovery path now binds; 6 nets changed.
- shift, capture and mbist: met with the fill after func's changes (+5.067, +0.324 and +0.225 ns); no
  change.
- route: the 6 nets in 456 s on 4 threads, 2 antenna diodes on their global routes, no router violation
  and no antenna violation after it.

The round's own report (1.07 times every capacitance):

=================  ==============  ==============  ==============  ==============
mode               setup, slow     hold, slow      hold, fast      setup, fast
=================  ==============  ==============  ==============  ==============
func               +0.176 ns       +0.016 ns       +0.009 ns       +2.639 ns
shift              +5.113 ns       +0.016 ns       +0.009 ns       +6.534 ns
capture            +0.279 ns       +0.016 ns       +0.009 ns       +2.866 ns
mbist              +0.176 ns       +0.016 ns       +0.009 ns       +2.639 ns
=================  ==============  ==============  ==============  ==============

``make fill-timing`` on D24's finished GDS (22:26 to 22:28 UTC) passed:

.. code-block:: text

   fill_timing: without fill and with the GDS fill as grounded wires: total 510.529 pF and 545.040 pF (+6.76%), 43273 of 45780 nets differ, median +3.4%, largest u_core/u_edge/net16252 349.2 fF to 407.8 fF
   mode     corner check    no fill      fill    change
   func     slow   setup     +0.358    +0.178    -0.180
   func     slow   hold      +0.006    +0.040    +0.034
   func     fast   setup     +2.653    +2.633    -0.020
   func     fast   hold      +0.005    +0.023    +0.018
   shift    slow   setup     +5.153    +5.067    -0.086
   shift    slow   hold      +0.006    +0.040    +0.034
   shift    fast   setup     +6.534    +6.537    +0.003
   shift    fast   hold      +0.005    +0.023    +0.018
   capture  slow   setup     +0.483    +0.178    -0.305
   capture  slow   hold      +0.006    +0.040    +0.034
   capture  fast   setup     +2.876    +2.844    -0.032
   capture  fast   hold      +0.005    +0.023    +0.018
   mbist    slow   setup     +0.358    +0.178    -0.180
   mbist    slow   hold      +0.006    +0.040    +0.034
   mbist    fast   setup     +2.653    +2.633    -0.020
   mbist    fast   hold      +0.005    +0.023    +0.018
   fill_timing: every mode meets setup, hold and the core slew and capacitance limits at both corners with the fill

No core pin is over its slew or capacitance limit without or with the fill, in any mode at either corner.
The round changed only three cells' drive and two diodes, so the GDS fill around them is nearly D23's.

Sign-off of D24
---------------

``signoff run signoff/prc_chip.toml -j 8 --record --only design,size,bench,placement,slack,sdc,constrained,exceptions,power,routing``
ran first (22:28 to 22:42 UTC) and renewed ``runs/signoff.csv``: setup +0.358 ns, hold +0.005 ns,
84.40 mW, cell area 819,630 um2. ``scripts/run_signoff.sh`` followed from 22:43 UTC in the same checkout,
with ``MAKEFLAGS`` holding the first pass's four files as made (``-o``), so that its layout step found the
layout up to date (0 s):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  structure    7 of 7 items passed, 24 s
   PASS  equiv        6 of 6 items passed, 52 s
   PASS  placement    3 of 3 items passed, 323 s
   PASS  bench        17 of 17 items passed, 380 s
   PASS  parasitics   3 of 3 items passed, 413 s
   PASS  electrical   37 of 37 items passed, 415 s
   PASS  slack        78 of 78 items passed, 420 s
   PASS  corners      18 of 18 items passed, 426 s
   PASS  antenna      1 of 1 items passed, 497 s
   PASS  power        5 of 5 items passed, 544 s
   PASS  crossings    14 of 14 items passed, 595 s
   OPEN  routing      5 of 6 items passed, 692 s
   PASS  coverage     3 of 3 items passed, 732 s
   PASS  exceptions   3 of 3 items passed, 775 s
   PASS  clocks       38 of 38 items passed, 775 s
   PASS  constrained  33 of 33 items passed, 775 s
   PASS  sdc          44 of 44 items passed, 776 s
   PASS  grid         11 of 11 items passed, 995 s
   PASS  ir           2 of 2 items passed, 1052 s
   PASS  gatesim      24 of 24 items passed, 1221 s
   PASS  macros       11 of 11 items passed, 1249 s
   PASS  rtl          6 of 6 items passed, 1350 s
   PASS  mutants      2 of 2 items passed, 1636 s
   PASS  lvs          24 of 24 items passed, 1763 s
   PASS  drc          3 of 3 items passed, 6948 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       9 of 9 items passed, 390 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF OPEN prc_chip (not signed off): 30 passed; open: routing; not applicable: frozen, rebuilt, levels

``routing`` is open only on ``top_layer``, the ``tool:`` row of ``tb/pending`` (30 chip ports read above
Metal5 from their bond pad shapes), tried again here with the same finding. The sign-off's worst slacks,
mode by mode, at the slow corner: setup +0.358 ns in func and mbist, +0.483 ns in capture, +5.153 ns in
shift; hold +0.005 ns at the fast corner in every mode.

The project's checks in the same run (``build/signoff_run/*.status``), all passed, 16 of 16 steps in
7,380 s:

=========================  ==========================================================================
check                      D24
=========================  ==========================================================================
``check-floorplan``        chains of 788 to 792 flops with 14 lockups, each ending on its pad
``check-hold-area``        hold buffers 1.36% of the cell area (limit 8%)
``check-route-layers``     every wire on Metal1 to Metal5
``sram-antennas``          6 gates with markers, all standing at a ratio up to 220 (2,382 s)
``fill-timing``            setup +0.178 ns at the slow corner with the fill, as in the run above
``density``                every density rule of the kit met
``reset-sim``              four-state reset of the final netlist passed
``scan-sim``               stitched netlist passes, a broken one fails as it must
``scan-enable-sim``        543,068 samples compared, 0 differ
``check-faults-final``     every damaged input caught
``gatesim-faults``         every bad input caught
``handoff``                views and manifest written
``check-clocks``           SRAM clock pins 1.327 to 0.551 ns ahead of the core registers at the slow
                           corner, 0.551 to 0.223 ns at the fast one (limits 1.5 ahead to 0.5 behind)
``check-latency``          latency 1,051 to 1,053 core cycles (limit 1,100)
=========================  ==========================================================================

``make ir-bound`` beside them: 78 gates held open by 15 spare tie-high cells, 101.21 mW, static drop
0.521%, sign-off ir passed.
