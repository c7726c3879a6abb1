Runs
====

One row per run that decided something. WNS and TNS are setup at the slow corner in func mode, with 5%
OCV and 3% uncertainty. Hold is judged only after the clock tree. Area is the standard cell area without
fill. DRC counts come from the router's checker or the kit's deck once a layout exists.

==================================  =========  ========  ========  ==========  ========  ========  ==========
run                                 stage      WNS (ns)  TNS (ns)  hold        overflow  DRC       area (um2)
==================================  =========  ========  ========  ==========  ========  ========  ==========
placement 1, no region              placement  -0.888    -22.909   after tree  463       none yet  not kept
placement 2, inclusive region       placement  -1.818    -8.098    after tree  745       none yet  not kept
placement 3, region and M5 stripes  placement  -0.743    not kept  after tree  851       none yet  not kept
placement 7, region released        placement  -0.338    -3.328    after tree  12        none yet  not kept
placement with scan stitched        placement  -1.196    -8.961    after tree  72        none yet  699,181
placement, scan_en buffered         placement  -1.236    -8.996    after tree  0         none yet  not kept
clock trees, first tester timing    tree       -1.547    -3.328    +0.050      none yet  none yet  797,890
clock trees, tester timing fixed    tree       +0.301    0.000     +0.050      none yet  none yet  797,890
global route 1, clocks on M2 to M5  grt        -0.572    -0.776    -0.840      0         none yet  not kept
global route 2, clocks on M4, M5    grt        -0.408    -4.76     +0.006      0         none yet  not kept
full run 1, c0c7eea                 final      -0.463    -1.656    -0.196      0         28        832,358
full run 2, channel taps            final      -0.385    -0.385    +0.020      0         28        814,306
run D, ECO stage, 2beede2           final      +0.113    0.000     -0.003      0         0         819,400
release 1.0, 556e432 to 231197d     final      +0.123    0.000     +0.022      0         0         819,470
closure run, fafe87d to 26ffa05     final      +0.133    0.000     +0.023      0         0         819,439
edge region, whole channel          placement  -2.950    -13.931   after tree  5,288     none yet  not kept
edge region, 30 um lanes            grt        +0.116    0.000     +0.051      206       none yet  not kept
edge region, 20 um lanes            placement  -2.094    -16.239   after tree  463       none yet  not kept
release 1.1 rehearsal, 48824b3      final      +0.351    0.000     +0.020      0         0         823,545
release 1.1 rehearsal, c01b66a      final      +0.351    0.000     +0.020      0         0         823,545
release 1.1, 721fde2                final      +0.351    0.000     +0.020      0         0         823,545
release 1.2 ECO, development build  final      +0.351    0.000     +0.020      0         0         823,545
release 1.2, 0337267                final      +0.351    0.000     +0.020      0         0         823,545
release 2.0 tree only, development  final      +0.281    0.000     +0.004      0         none yet  not kept
release 2.0 gated, development D20  final      +0.037    0.000     +0.024      0         0         803,638
event order and qualifier, D21      final      +0.226    0.000     +0.011      0         0         819,584
chain ends and shift repair, D22    final      +0.202    0.000     +0.009      0         0         820,410
core slew repair, D23               final      +0.007    0.000     +0.010      0         0         819,610
round against the fill, D24         final      +0.176    0.000     +0.009      0         0         819,630
==================================  =========  ========  ========  ==========  ========  ========  ==========

From the clock tree on, each mode is timed at one corner at a time with ``flow/report_mode.tcl``, as
sign-off does, and hold is the fast corner's. The records are in ``placement/`` (placement runs),
``route/`` (clock trees, routing and the first full pass), ``scan.rst`` (the chain stitch and shift
simulation), ``gatesim.rst`` (the four-state reset and shift simulations of the netlist) and
``function.rst`` (bench, mutants and planted faults on the RTL), with ``release_1.0.rst``,
``release_1.1.rst`` and ``release_1.2.rst`` for the releases, ``route/14_release_1_2_eco.rst`` for the
development runs of release 1.2's ECO, ``power/power_before.rst`` for the power breakdown before release
2.0's gates, ``route/15_clock_tree_power.rst`` for the clock tree sizing and power recovery, and
``route/16_release_2_0_development.rst`` for the development builds of release 2.0,
``route/17_event_order_scan_enable.rst`` for the layouts with the receive event order and the scan enable
qualifier, and ``route/18_fill_eco.rst`` for the ECO round against the fill of the first GDS (D24). The D24
row gives that round's own report. ``history.md`` keeps the
status of releases 1.1 and 1.2 as they stood at release 1.2. ``signoff.csv`` holds the main figures
of the latest whole run, as ``signoff run --record`` wrote them, for sign-off's record check.

RTL freeze
----------

The RTL is frozen at commit c0c7eea, the commit of the first whole sign-off run
(``route/03_first_full_pass.rst``). The runs since then called for no RTL change: the misses are in the
clock tree, hold repair, fill, macro spacing and pad choice. The core is 1,965.6 um by 1,961.8 um inside a
die of 2,685.6 um square, sized at 52.2% utilization from the first synthesis, 53.7% once placed and
57.2% with the trees, repair and diodes. A later change with a reason from a report, a review or a
failing test goes into ``rtl/`` and is recorded here with that reason; patches in ``eco/`` are kept for
ECO jobs on a released design.


RTL changes after the freeze
----------------------------

Each change below has its reason from a report or a failing check, went into ``rtl/``, and was followed
by the bench, mutants, coverage and planted faults on the RTL and a new layout from synthesis.

=================================================  ===========================================================
change                                             reason
=================================================  ===========================================================
BIST sequencer state forced to IDLE once the core  four-state reset simulation of the routed netlist of full
reset has been seen for five cycles                run 2: the state register had no reset, so BIST and STATUS
                                                   bits read as X after reset
STATUS bit 22 taken from a register of the peak    sign-off's crossings check of full run 2: the bit was the OR
unit's busy OR (``scan_busy_status``)              of three registers ahead of its synchronizer
``tdo`` on ``sg13g2_IOPadOut16mA``, driven at all  sign-off's electrical check of full run 2: 10.25 pF at the
times                                              tri-state pad, whose tables end at 10 pF
``FLAT_FAULT`` and ``IDCODE`` version 3 in rtl/    release 2.0 takes release 1.2's function into the RTL
clock gates of the configuration copies, the peak  release 2.0's power goal; the power breakdown of the
unit, the BIST engine and every SRAM wrapper       release 1.2 layout (``power/power_before.rst``) and the plan's
                                                   Power recovery section
time stamps and configuration writes as event      a time stamp or write shortly after a closing or opening
tokens through the edge unit's pipeline, their     line acted before it (core unit bench, event order runs)
values in ``prc_event_queue``
``scan_en`` qualified by ``test_mode``             ``scan_en`` at 1 shifted every scan flop and opened every
(``prc_scan_enable``)                              gate in function (``make scan-enable-sim``)
=================================================  ===========================================================
