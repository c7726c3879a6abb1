Placement with the scan chains stitched
=======================================

The chain stitch (``flow/scan/stitch.tcl``) now runs in the flow right after global placement, so the
placed database carries the eight chains, the ten lockup latches and the eight ``tx_data`` scan muxes.
This run is the flow part of ``make test`` on a clean clone of the commit that adds this record.

.. code-block:: text

   stitch: 6158 flops on 8 chains, 10 lockup latches, 158 flops tied off
   chains: 769 to 770 flops, 10 lockups, mean connection 21.9 um, 2 connections over a bank
   setup WNS -1.196 ns, TNS -8.961 ns, hold WNS -0.530 ns (func, slow corner, placement parasitics)
   vote channel 1851 x 400 um at (475, 919): cells 338371 um2, density 56.0% of its rows, 45.7% of its area
   global route overflow: 72 in 72 gcells over the core, 0 in 0 gcells of the vote channel

=================================  ==================  ==================
figure                             run 7, no chains    this run
=================================  ==================  ==================
setup WNS, transmit outputs        -0.338 ns           -1.196 ns
worst setup slack inside the core  +0.736 ns           +0.647 ns
hold WNS before the tree           -0.581 ns           -0.530 ns
global-route overflow              12                  72
utilization                        53.7%               53.7%
=================================  ==================  ==================

Only the eleven transmit outputs fail, and each now passes through its scan mux (``test_mode`` selects
the chain end) between the output register and the pad, which costs about 0.86 ns. They are still timed
against ``tx_clk`` as an ideal clock, which leaves out the forwarded clock's own register and 30 mA pad
(4.36 ns at 10 pF) while the data path carries the same pad, so the figure is judged again once the
clock tree is built and propagated. Every path inside the core meets with 0.647 ns to spare.

The overflow rose from 12 to 72 gcells, none in the vote channel. The scan enable now reaches 6,195 pins
and the chains add 135 mm of connections. Hold is not judged before the tree.

The first clean-clone run of ``make test`` failed at once in the flow steps, because the content stamp
hashed the name of its ``FORCE`` prerequisite. The stamp now filters it out.
