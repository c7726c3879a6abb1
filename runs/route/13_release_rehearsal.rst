Release 1.1 rehearsal
=====================

Release 1.1 adds spare cells, the kit's whole DRC deck, the stricter SRAM antenna check and the metal
fill's capacitance in the ECO stage to the closure flow. Before the release run, its layout was built
twice with ``make signoff`` in clean clones, with nothing else changed in between. The first build found
a fault in the spare cells, and the second gave the figures in ``runs/signoff.csv``.

Both builds ran on 8 threads, with the ECO stage on 4. Once the layout passed, a second clone of the
same commit with its build folder linked to the first ran ``signoff run --record``. The configuration was
a copy with ``decks.extra_rules`` false, because the record holds no DRC figure and the extra rules add
over an hour. Such a copy of the configuration is not committed.

First build, commit 48824b3
---------------------------

The layout passed in 5,823 s: 22 minutes to global route, 48 to detailed route, 36 for the ECO stage
and 14 for the final report, the flow's GDS and ``flow/finish_gds.py``. With the fill's factor of 1.07,
the ECO stage started at -0.816 ns of setup, repaired it to +0.152 ns and ended with hold at +0.024 ns
at the fast corner, all judged with 7% more capacitance than sign-off extracts. Every project step of
``make signoff`` passed:

====================  ======  =======  ========================================================
step                  s       threads  result
====================  ======  =======  ========================================================
check_floorplan       26      8        592 spare cells in 37 islands, every cell within 195 um
check_hold_area       4       8        hold buffers 1.04% of cell area
check_route_layers    18      8        no signal or clock wire above Metal5
sram_antennas         3,067   4        no marker; worst SRAM net 171.9 (bank6 clock leaf)
fill_timing           182     4        every mode meets setup and hold with the fill
density               855     4        lowest Metal1 37.76%, Metal2 38.11%
reset_sim             62      1        passed
scan_sim              178     3        8 chains of 772 flops shifted, broken chain caught
check_faults_final    50      8        every damaged input caught
gatesim_faults        269     3        every bad input caught
handoff               195     3        manifest names 48824b3 and the database by relative path
====================  ======  =======  ========================================================

The sign-off command (8,481 s) and the clock check, however, stopped on the spare cells:

.. code-block:: text

   FAIL  grid         10 of 11 items passed, 602 s
           fail pins: 1036 supply pins are on no net of their kind (global_connect ties cells that were
           added late): spare_tx_tielo_0/VDD, spare_tx_tielo_0/VSS, spare_tx_tiehi_0/VDD, ...
   ERROR ir           0 of 1 items passed, 711 s

   check_clocks: FAIL 74 register clock pins reached by no clock, first spare_south1_dfrbp_1_0/CLK ...

``flow/spares.tcl`` had called ``global_connect`` after it set the dont_touch flag on the spare gates,
and a dont_touch cell takes no new connection. The 74 spare flops, which carry no flag, were joined.
Commit c01b66a joins the supplies first and adds the spare supply pins to ``make check-floorplan``,
which reports the 1,036 pins on this build's placement. The spare flops' clock pins are tied low, and
commit 232ca20 makes ``scripts/check_clocks.tcl`` count them apart, after which the check passes on this
build at the slow corner with 6,368 clocked pins. The verdict was:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 8027 s
   FAIL  record       19 of 20 items passed, 0 s
           fail setup_slack_ns: 0.35123, recorded as 0.13344 (within 0.167)
   SIGNOFF FAIL prc_chip (not signed off): 26 passed; failed: grid, ir, record; open: routing; not
   applicable: lock, frozen, rebuilt, levels

The drc check ran the kit's whole deck, its extra rules included, and found no marker. The record
check compared against the closure run's figures, as expected before ``--record``. Routing is the
top-layer row that stays open for the bond-pad terminals. Every other check passed, among them equiv,
structure, crossings, lvs, gatesim (24 runs on the final netlist), electrical, slack, clocks, power,
goals and faults. Of the project's steps, only ``check_clocks`` failed, and the whole run took 14,358 s,
of which 8,535 s came after the layout.

``make fill-timing`` on this build (182 s) gives the fill's effect on slack, in ns:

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

The fill, extracted as grounded metal, adds 6.96% to the total capacitance and puts no core pin over its
capacitance limit. The setup margin that sign-off sees (+0.351 ns) is larger than at the closure run,
because the ECO stage repaired against the fill's capacitance. With the fill in the extraction it is
+0.157 ns.

Second build, commit c01b66a
----------------------------

The layout passed in 6,109 s. Its components, signal wiring and special wiring in ``6_final.def`` are the
same as the first build's, and only the spare cells' supply pins differ. The ECO stage printed the same
lines. ``runs/route/routed.png`` shows this build's routed layout, from the flow's final report.

``signoff run --record`` on this build, with the configuration copy without the extra rules, took
1,889 s on 8 threads:

.. code-block:: text

   PASS  grid         11 of 11 items passed, 330 s
   PASS  ir           2 of 2 items passed, 1243 s
   PASS  drc          3 of 3 items passed, 1703 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN prc_chip (not signed off): 28 passed; open: routing; not applicable: lock, frozen,
   rebuilt, levels, record

Its figures, with sign-off's extraction, which holds no fill:

=======  ========  ========  ========  ========  ========  ========
mode     slow      slow      typical   typical   fast      fast
         setup     hold      setup     hold      setup     hold
=======  ========  ========  ========  ========  ========  ========
func     +0.351    +0.165    +1.878    +0.086    +2.515    +0.020
shift    +5.691    +0.165    +6.264    +0.086    +6.542    +0.020
capture  +0.351    +0.165    +2.331    +0.086    +2.910    +0.020
mbist    +0.351    +0.165    +1.878    +0.086    +2.515    +0.020
=======  ========  ========  ========  ========  ========  ========

No slew, capacitance or fanout miss in any mode or corner, no antenna net, LVS clean, static drop 0.542%
(6.5 mV) at 105.0 mW, cell area 823,545 um2 (819,439 at the closure run), wire length 2,789,518 um. The
worst hold, +0.020 ns at the fast corner, is 3 ps under the closure run's, and the fill takes 2 ps more
of it. ``runs/signoff.csv`` now holds these figures, so that the record check of the release run, whose
layout comes from the same inputs, compares with them.

This build's own ``make signoff`` went on beside the record run and ends after this record was
written. Its ``check_clocks`` step runs the script of commit c01b66a, which does not yet count the spare
flops apart, so that step is expected to fail there.

Not run
-------

- ``signoff run --release`` on either build, and the record run with the extra rules: the first build's
  drc check is the only one so far with the whole deck on a layout with spare cells.
- The second build's own sign-off step and project steps had not finished when this record was written.

