First synthesis and placement
=============================

The first hierarchical synthesis of the full RTL at ``ANGLES`` = 7 sized the core, and the first global
placement on that floorplan decided where the Kalman filter may sit.

Synthesis and core size
-----------------------

``make synth`` reported, after the flow's own buffers are taken out:

.. code-block:: text

   logic cells 32084 (without 2583 buffers, 64 pads, 12 macros)
   logic area 551273 um2, 6381 flops, scan adds 92621 um2
   macro area 1372622 um2
   core side at 52% utilization: 1965.60 um (floorplan bands need 1919 um)

The count is within 0.3% of the planned 32,000 cells, so ``ANGLES`` stays at 7. The core was set to
1,965.6 um square (65 steps of 30.24 um, which hold whole sites and rows), which gives 52.2% with the
scan flops. The bands of the floorplan need 1,919 um, so the core holds them with 46 um to spare. With
the 180 um pads, the 70 um bond pads, the 70 um seal-ring offset and 40 um for the core ring, the die
is 2,685.6 um square.

=====================  ===================
item                   figure
=====================  ===================
logic cells            32,084
flops                  6,381
die                    2,685.6 um square
core                   1,965.6 um square
utilization, planned   52.2%
=====================  ===================

Placement without a region
--------------------------

The macros were placed by ``flow/macro_place.tcl`` and the cells by timing-driven global placement.
``make place`` reported:

.. code-block:: text

   setup WNS -0.888 ns, TNS -22.909 ns, hold WNS -0.579 ns (func, slow corner, placement parasitics)
   vote channel 1851 x 400 um at (475, 919): cells 313563 um2, density 51.9% of its rows, 42.3% of its area
   vote channel cells by unit: u_kalman 6957 u_peak 5899 u_vote 3165 u_edge 1185 u_config 939 ...

The Kalman filter came out at 13,381 cells (222,558 um2), against 5,000 in the plan, and the placer put
6,957 of them in the vote channel between the peak unit and the configuration, 1,551 in the south band
and only 4,652 in the north-east corner that the plan gives it. They took a third of the channel's cells
and pulled the filter's operand buses across the upper bank strip, where Metal5 is the only free layer.
Global routing left 463 overflows in 457 gcells, none inside the vote channel, most of them over the
upper bank strip and in the edge channel.

Fix
---

``flow/regions.tcl`` now keeps ``u_kalman`` and ``u_tx_link`` in a region at the north-east corner, from
40 um east of the pixel line buffers and 40 um north of the upper bank strip to the core's corner. A
region of 474 um x 739 um would have held the filter at 66%, above the placement density of 62%, so
``pix0`` and ``pix1`` (and ``mag0`` and ``mag1``) now abut, which widens the region to 554 um. The
80 um gap between them served no passage, since no signal pad sits north of them.

Timing
------

.. code-block:: text

   unit             failing   near  worst ns    TNS ns  worst path
   u_edge                53     51    -0.888   -19.545  u_core/u_edge/token_field[92]$_DFF_P_/Q -> u_core/u_edge/mag_assembly[1]$_DFFE_PP_/D (clk to clk)
   port                  11      0    -0.318    -3.364  u_core/u_tx_link/tx_fault$_SDFF_PN0_/Q -> tx_fault (tx_div to tx_clk)

The edge unit's worst path has a ``sg13g2_nor4_1`` driving 0.141 pF (3.1 ns) and then a chain of six
``sg13g2_buf_1`` for a fanout of 48. The placer's own repair leaves that to the timing repair after
the tree. The transmit outputs are timed against ``tx_clk`` as an ideal clock, which leaves out the
forwarded clock's own 30 mA pad (4.3 ns at 10 pF) while the data path has it, so they are judged only
with the tree built. Hold is not judged before the tree.
