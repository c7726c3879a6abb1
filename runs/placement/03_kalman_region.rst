Kalman filter region and legal placement
========================================

The first placement spread the Kalman filter over the vote channel (see the record of the first
placement). These runs put it in the north-east corner and carried the placement through repair and
legalization, so that the halos, ``check_placement`` and the floorplan check judge legal positions.
The RTL changed between some of these runs, so timing is compared only where it moved for a reason
named here.

Runs
----

===  ===========================================================  ========  ===============  ============  ======================================
run  change                                                       WNS (ns)  channel density  GRT overflow  outcome
===  ===========================================================  ========  ===============  ============  ======================================
1    no region, global placement only                             -0.888    51.9%            463           filter in the vote channel
2    inclusive region for ``u_kalman`` and ``u_tx_link``          -1.818    55.2%            745           transmit registers far from their pads
3    region for ``u_kalman`` alone, Metal5 SRAM stripes at 40 um  -0.743    56.6%            851           overflow not from the grid
4    hard placement blockages over the 40 um halos                none      none             none          GPL-0305
5    place through legalization, inclusive region                 none      none             none          DPL-0036
6    exclusive region 60 um short of the east edge                none      none             none          legalizer crash
7    region released before legalization                          -0.338    55.9%            12            kept
===  ===========================================================  ========  ===============  ============  ======================================

Channel density is the cell area over the rows of the vote channel. WNS is the setup slack at the slow
corner with placement parasitics and ideal clocks.

Causes and fixes
----------------

Run 2 kept the filter out of the channel (6 of its cells were left there, against 6,957), but the
transmit output registers followed the region into the north-east corner, away from the transmit pads
on the south half of the east side, and the transmit outputs lost 1.5 ns. The transmit link was taken
out of the region.

Run 3 tried Metal5 SRAM stripes at a 40 um pitch in place of 20 um, to test whether the stripes caused
the global-route overflow over the macros. The overflow rose from 745 to 851, so the stripes went back
to 20 um. The real cause showed in run 7. Before legalization, cells sat on the macros' pin edges and
inside the macros, and the router counted their pins in gcells that the macros leave with no capacity.

Run 4 put hard placement blockages over the halos, since global placement ignores the cut rows. The
placer diverged inside the region:

.. code-block:: text

   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

The blockages were dropped, and ``make place`` now runs through repair and legalization, where the cut
rows keep every halo empty.

Run 5 legalized with the region in place and failed on 321 cells:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 321 instances:
   [INFO DPL-0035]  u_core/u_tx_link/tx_data\[5\]$_SDFF_PN0_
   [INFO DPL-0035]  u_core/u_kalman/u_mac/place13296
   [ERROR DPL-0036] Detailed placement failed.

The buffers that repair adds inside the filter join no group, so the legalizer pushed them out of the
region, and other cells that global placement had left inside it had nowhere to go. Run 6 made the region
exclusive, 60 um short of the east edge, and added the new buffers to the group first. The legalizer then
moved cells by up to 644 um (HPWL +82%), the improvement step left 975 overlaps, and ``check_placement``
stopped with ``vector::_M_range_check: __n (which is 512) >= this->size() (which is 510)``.

Run 7 keeps the exclusive region for global placement and releases it before legalization
(``flow/release_regions.tcl``). Legalization then moved cells by 3.7 um on average, ``check_placement`` was
clean, and the filter stayed in its corner.

Result
------

.. code-block:: text

   setup WNS -0.338 ns, TNS -3.328 ns, hold WNS -0.581 ns (func, slow corner, placement parasitics)
   vote channel 1851 x 400 um at (475, 919): cells 337996 um2, density 55.9% of its rows, 45.6% of its area
   vote channel cells by unit: u_vote 6614 u_peak 5957 u_edge 2785 u_config 1418 u_rx_link 1092 ...
   global route overflow: 12 in 12 gcells over the core, 0 in 0 gcells of the vote channel

.. code-block:: text

   unit             failing   near  worst ns    TNS ns  worst path
   port                  11      0    -0.338    -3.328  u_core/u_tx_link/tx_data[2]$_SDFF_PN0_/Q -> tx_data[2] (tx_div to tx_clk)
   u_kalman               0     24     0.736     0.000  u_core/u_clocks/u_core_reset_sync/sync_q$_DFF_PN0_/Q -> u_core/u_kalman/g_word[3].value_q[25]$_DFF_PN0_/RESET_B (clk to clk)
   u_line_buffers         0    320     0.817     0.000  u_core/u_line_buffers/u_dir/u_macro/B_DOUT[28] -> u_core/u_line_buffers/u_dir/b_read_data[28]$_DFF_P_/D (clk to clk)

Every register-to-register path meets setup with 0.7 ns or more. The eleven failing endpoints are the
transmit outputs, whose 4.36 ns in the 30 mA pad at 10 pF is counted against ``tx_clk`` as an ideal
clock, without the same pad in the forwarded clock's own path. They are judged after the tree. The
vote channel holds the vote and peak units at 56% of its rows, and the placement picture is
``placed.png`` beside this record. ``make check-floorplan`` passed on this placement, and
``make check-floorplan-fails`` saw it fail on ``tests/cases/bad_floorplan.tcl`` (a bank turned R180 and a
cell moved under ``pix0``) with four findings.

The hold figure comes from the SRAMs' input hold time (0.91 ns at the slow corner) at the port B data
and mask pins, reached by a register 0.34 ns away, as the plan expects. Those pins take hold buffers
after the tree, and no other hold was judged with ideal clocks. Not checked here: the shift, capture
and mbist modes' slack, and detailed routing.
