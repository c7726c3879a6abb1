Portolan-PRC plan
=================

Portolan-PRC measures the registration marks of a die-cut label press. It receives line-scan camera
lines, finds edges to 1/16 pixel, fits straight lines to them with a Hough transform in twelve two-port
SRAMs, filters the measured offsets with a four-state Kalman filter and sends a phase correction to the
die servo drive. It is built in IHP SG13G2 with the kit's standard cells, two-port SRAMs and I/O cells,
and runs at 120 MHz at the slow corner (1.08 V, 125 C) with 5% OCV. The pins, packets and registers are
in Portolan-PRC interface. This document is the specification of everything inside.

The chip is implemented flat as one level, ``prc_chip``, which holds the pad cells and ``u_core`` (module
``prc_core``). Synthesis keeps the module hierarchy so that placement and timing can be read by unit.

Clocks and modes
----------------

===========  ================================================  ==========  ======================================
clock        source                                            period      registers
===========  ================================================  ==========  ======================================
``clk``      pad ``clk``                                       8.333 ns    every unit except those below
``rx_clk``   pad ``rx_clk``, asynchronous                      10 ns       input registers, FIFO write side
``tx_div``   ``clk`` divided by two, at the test clock mux     16.667 ns   transmit output registers
``tx_clk``   port ``tx_clk``, forwarded                        16.667 ns   none; transmit budgets count from it
``tck``      pad ``tck``, asynchronous                         100 ns      TAP controller and registers
===========  ================================================  ==========  ======================================

The divider ``divide_q`` toggles on every rising edge of ``clk``. ``tx_div`` rises on the ``clk`` edges at
which ``divide_q`` goes to 1, so a core register that sees ``divide_q`` at 0 knows that ``tx_div`` rises at
the next edge. The forwarded clock register ``tx_clk_q`` loads the inverse of ``divide_q`` on the falling
edge of ``clk``, so ``tx_clk`` rises one core half-cycle before the transmit data change.

=======  =============  ===========  ======================================================================
mode     ``TEST_MODE``  ``scan_en``  clocks
=======  =============  ===========  ======================================================================
func     0              free         all five
shift    1              1            ``clk`` at 40 ns drives every register through the test muxes; ``tck``
capture  1              0            ``clk`` at 8.333 ns drives every register; ``tck``
mbist    0              free         as func, with the BIST enables held at 1
=======  =============  ===========  ======================================================================

``scan_en`` reaches the core through one AND gate with ``TEST_MODE`` (``u_scan_enable``), and every scan
flop's ``SCE`` and every clock gate's test enable take that gate's output, so the pin does nothing in func
and mbist. Its changes come in cycles at the shift rate, so the shift mode times them with the tester's
4.5 ns, and capture holds it at 0.

Resets
------

Each domain has its own reset synchronizer with asynchronous assertion and a two-stage synchronous
release. The core synchronizer is reset by ``rst_n``. The receive and transmit synchronizers are reset by
the core domain's reset, so each leaves reset two of its own clock edges after the core domain. While
``TEST_MODE`` is 1, every synchronizer is held in reset and only its output is forced to the released
level, so leaving test mode resets every domain and then releases it in order.

The divider and the forwarded clock register have no reset and keep running during reset, because the
transmit registers take their reset synchronously and need ``tx_div`` edges for it. One core cycle after
the core domain leaves reset, a one-cycle pulse clears ``divide_q``, which gives the divider a known phase.
The transmit synchronizer then holds the transmit registers in reset for two more ``tx_div`` cycles.

The memory BIST engine's enable registers also take their reset synchronously, so that a reset stops a run
with the macro enables switched off one cycle before the BIST enables and one cycle after. That and the
transmit registers set the minimum ``rst_n`` length of 8 core cycles.

Units
-----

==================  ====================  ==========================================================  =============
instance            module                function                                                    planned cells
==================  ====================  ==========================================================  =============
``u_clocks``        ``prc_clock_reset``   divider, clock muxes, forwarded clock, reset synchronizers  100
``u_rx_link``       ``prc_rx_link``       input registers, 16-entry asynchronous FIFO                 800
``u_parser``        ``prc_parser``        packet framing, line numbers, errors                        1,200
``u_event_queue``   ``prc_event_queue``   time stamps and configuration writes held in line order     250
``u_config``        ``prc_config``        staging, active and closed copies of the registers          1,000
``u_window``        ``prc_window``        window open, close, skip and abort; clear requests          500
``u_edge``          ``prc_edge``          gradient, thinning, sub-pixel position                      6,000
``u_line_buffers``  ``prc_line_buffers``  five 512x32 SRAMs and their port registers                  800
``u_vote``          ``prc_vote``          rho per angle, bank update with forwarding, the banks       12,000
``u_peak``          ``prc_peak``          bank scan and clear, reduction, interpolation               2,500
``u_kalman``        ``prc_kalman``        four-state filter on one multiply-accumulate                5,000
``u_tx_link``       ``prc_tx_link``       correction packet, mark strobe, fault                       500
``u_tap``           ``prc_tap``           IEEE 1149.1 TAP and its registers                           600
``u_mbist``         ``prc_mbist``         March C- on all macros through their BIST ports             1,600
==================  ====================  ==========================================================  =============

Pixels flow west to east: receive link, parser, edge unit, vote unit, peak unit, Kalman filter, transmit
link. The number of angles per family, ``ANGLES``, sets the number of banks and vote pipelines.

Edge unit
~~~~~~~~~

The edge unit takes one pixel per core cycle. Let p(x, n) be pixel x of line n, where n is the line being
received. For 1 <= x <= 2,046 the Sobel gradient at centre line n - 1 is

.. code-block:: text

   gx = p(x+1,n-2) + 2 p(x+1,n-1) + p(x+1,n) - p(x-1,n-2) - 2 p(x-1,n-1) - p(x-1,n)
   gy = p(x-1,n) + 2 p(x,n) + p(x+1,n) - p(x-1,n-2) - 2 p(x,n-2) - p(x+1,n-2)
   m  = (|gx| + |gy|) >> 3                        magnitude, 0 to 255

At x = 0 and x = 2,047 the magnitude and direction are 0. The direction is four bits, ``{gx < 0, gy < 0, s}``,
where the sector s compares ax = abs(gx) and ay = abs(gy):

.. code-block:: text

   s = 0  if 128 ay < 53 ax
   s = 1  else if ay <= ax
   s = 2  else if 53 ay <= 128 ax
   s = 3  otherwise

Thinning works on centre line c = n - 2 with the magnitudes of lines c - 1, c and c + 1. The axis
(sx, sy) across the edge is (1, 0) for s = 0, (0, 1) for s = 3, and for s = 1 or 2 it is (1, 1) when gx
and gy have the same sign and (1, -1) otherwise (a zero counts as positive). With m0 = m(x, c),
ma = m(x - sx, c - sy) and mb = m(x + sx, c + sy), pixel x of line c is an edge point when

.. code-block:: text

   m0 > EDGE_THRESHOLD  and  m0 > ma  and  m0 >= mb

and the edge unit is not suppressed (below). The parabola through ma, m0 and mb gives the sub-pixel
offset in 1/16 pixel, in the range -8 to 8:

.. code-block:: text

   d   = 2 m0 - ma - mb                           at least 1
   q   = floor(8 |mb - ma| / d)
   off = q if mb >= ma, else -q
   x16 = 16 x + off sx
   y16 = 16 L(c) + off sy

where L(c) is the number that the parser gave line c. Sectors 0 and 1 belong to the along-web family
(family 1, an edge across x), sectors 2 and 3 to the cross-web family (family 0).

Edge points are suppressed while the line being received is not preceded by four complete lines, counted
from the last core reset, BIST ownership, dropped line or short line. This keeps old line buffer contents
from making false edges (the plan's review, case 3 of the second review).

A window opens and closes on the centre-line starts and ends that leave the token pipeline, 17 core
cycles after the parser's line events, so a time stamp or configuration write that followed a line by
less than that would act first. Each one therefore enters the pipeline as an event token beside the pixel
and line end tokens, and its value waits in the event queue until the token leaves, in the cycle in which
a centre line of a token in its place would start or end. A time stamp or write packet takes at least
four bytes, so the queue's four entries hold every event in flight.

The line buffers hold four pixels per word. ``pix0`` and ``pix1`` hold pixel lines n - 1 and n - 2,
``mag0`` and ``mag1`` the magnitudes of lines n - 2 and n - 3, and ``dir`` the directions of lines n - 1 and
n - 2, one line in each 16-bit half, written through the bit mask in alternate halves. Each buffer is
read one word ahead through port A and written through port B, so a word is never read and written in
one cycle. ``dir`` sits at the south-west corner, so its address, data and read buses have two more
register stages each way, which the feed-forward pipeline absorbs.

Vote unit
~~~~~~~~~

An edge point votes when its pixel x lies in ``[WIN_PIX_START, WIN_PIX_START + WIN_PIX_WIDTH)``, its centre
line number in ``[WIN_LINE_START, WIN_LINE_START + WIN_LINE_COUNT)`` and the window is open. For angle k
(0 to ``ANGLES`` - 1) and family F the angle and the bin are

.. code-block:: text

   theta = (F ? 0 : 90) + (k - (ANGLES - 1) div 2) degrees     integer division
   C     = floor(16384 cos(theta) + 0.5)
   S     = floor(16384 sin(theta) + 0.5)
   u     = x16 - 16 WIN_PIX_START
   v     = y16 - 16 WIN_LINE_START
   rho   = (u C + v S) >>> 14                     arithmetic shift, 1/16 pixel
   bin   = (rho >>> 4) + 16

A bin outside 0 to 255 takes no vote. Bank k holds family 0 at words 0 to 255 and family 1 at words 256
to 511, as 16-bit counts that saturate at 65,535. Every edge point that votes updates one word in every
bank in the same cycle.

The bank update is one cycle, and the forwarding covers the three cycles in which a bin is in flight.
A vote samples bin b on port A at edge t, the count is registered at the macro's pins at edge t + 1, and
during cycle t + 1 it is incremented and drives port B's data directly, so the macro writes it at edge
t + 2. The result is also loaded into W1 at edge t + 2, and W1 moves into W2 at edge t + 3. A vote that
sampled b at edge t + 1 read the old count, and one that sampled it at edge t + 2 read a word being
written, so both take the count from W1 or W2, the newest match first. The address compares are
registered a cycle ahead. The macros' simulation model returns a corrupted word for a read and a write of
one address in one cycle, so a missing forward fails the tests.

Peak unit
~~~~~~~~~

After a close, the vote pipeline drains for 8 cycles, and the peak unit then reads address 0 to 511 of
every bank in parallel through port A, writing 0 through port B two addresses behind. The same scan with
its result discarded is the clear pass. For each family the reduction keeps the best (k*, b*), the
largest count in scan order, where a later count wins only if it is larger and a lower angle wins a tie
within one address. If every count is 0 the best is (0, 0). The counts beside it are captured during the
scan: c(k*, b* - 1) and c(k*, b* + 1) across rho and c(k* - 1, b*) and c(k* + 1, b*) across angles, each 0
outside the family's bins or the banks.

Each pair is interpolated with one shared divider, rho and angle of family 0 and then of family 1:

.. code-block:: text

   d    = 2 c0 - cm - cp
   q    = floor(8 |cp - cm| / d)                  0 if d = 0, and the peak is flat
   off  = q if cp >= cm, else -q
   rho16   = 16 (b* - 16) + off(rho)              1/16 pixel from the window origin
   angle16 = 16 k* + off(angle)                   1/16 of the angle step
   found   = c0 >= MIN_VOTES and c0 > 0

Kalman filter
~~~~~~~~~~~~~

The filter estimates x = (p, v, d, w): print offset and its rate per label, die offset and web offset, as
signed Q16.16 words. It keeps the full 4 x 4 covariance P. Every product is

.. code-block:: text

   mul(a, b) = saturate32((a b) >>> 16)            64-bit product, floor
   add(a, b) = saturate32(a + b),  sub likewise
   recip(s)  = saturate32(floor(2^32 / s)) for s > 0, else 0

After reset, and before a window whose copy of ``FILTER_RESET`` is 1, x = 0 and P = 16.0 I (0x00100000 on
the diagonal). For each closed window, with that window's copy of the configuration:

1. Predict. F adds v to p. x0 = add(x0, x1). P becomes F P F^T + Q, computed as
   P00 = add(add(add(add(P00, P01), P10), P11), Q0), P0j = add(P0j, P1j) and Pj0 = add(Pj0, Pj1) for
   j = 1 to 3, then P11 = add(P11, Q1), P22 = add(P22, Q2), P33 = add(P33, Q3). Row and column 0 use the
   old values of row and column 1. Q0 to Q3 are ``KF_Q_PRINT``, ``KF_Q_RATE``, ``KF_Q_DIE`` and ``KF_Q_WEB``
   shifted left by 8.
2. Update with three scalar measurements in order, print (j = 0), die (j = 2) and web (j = 3):

   .. code-block:: text

      print: z = sext(rho16 of family 0 - EXPECT_CROSS) << 12,  valid = found of family 0
      die:   z = sext16(time stamp[15:0] - DIE_REF) << 16,     valid = a time stamp since the last close
      web:   z = sext(rho16 of family 1 - EXPECT_ALONG) << 12,  valid = found of family 1
      R      = KF_R_PRINT, KF_R_DIE or KF_R_WEB, shifted left by 8
      s      = add(P[j][j], R)
      r      = valid ? recip(s) : 0
      K[m]   = mul(P[m][j], r)                   m = 0 to 3
      e      = sub(z, x[j])
      x[m]   = add(x[m], mul(K[m], e))
      P[m][n] = sub(P[m][n], mul(K[m], Pj[n]))   Pj is row j as it was before this step

   A measurement that is not valid gets r = 0 and so changes neither x nor P, in the same steps and
   cycles as a valid one. This is the fix for a window with a missing mark, which would otherwise pull
   the filter towards bin 0.
3. Output. phase = sub(add(x0, x1), x2), the predicted print offset at the next label less the die
   offset. web = saturate16(x3 >>> 8).

The microcode has no data-dependent branch, so the update always takes the same number of cycles.

Size
----

The first hierarchical synthesis at ``ANGLES`` = 7 gave 32,084 logic cells (2,583 buffers, 64 pads and 12
macros aside), within 0.3% of the planned 32,000, so ``ANGLES`` stays at 7. The logic is 551,273 um2 with
6,381 flops, and the scan flops add 92,621 um2. The twelve macros take 1,372,622 um2. At 52% utilization
the core is 1,965.6 um square (65 steps of 30.24 um, which hold whole sites and rows), and 52.2% with the
scan flops. The floorplan's bands need 1,919 um of height, so the core holds them with 46 um to spare.
With the 180 um pad cells, 70 um bond pads, the 70 um seal-ring offset and 40 um for the core ring, the
die is 2,685.6 um square.

The Kalman filter is about 13,000 of those cells, against 5,000 in the first estimate, because its 31
register words and their operand selection are flip-flops. The vote and peak units are about 12,500.

Floorplan
---------

Data flows from west to east, and the floorplan follows it in bands, north to south:

=====================================================================================================  ===========
band                                                                                                   height (um)
=====================================================================================================  ===========
``pix0`` and ``pix1`` flush north, pins down; Kalman filter and transmit link in a region to the east  220
edge channel: gradient, thinning, sub-pixel position                                                   300
``mag0`` and ``mag1``, pins up                                                                         220
gap between macro backs                                                                                40
upper bank strip, ``bank0`` to ``bank3``, pins down                                                    220
vote channel: rho, bank update, peak reduction                                                         400
lower bank strip, ``bank4`` to ``bank6``, pins up                                                      220
south band: ``dir`` flush south-west, TAP and BIST                                                     380
=====================================================================================================  ===========

The bank strips face each other across the vote channel, so every rho bus and every read bus of the
peak reduction stays inside it. Banks in a strip stand 80 um apart, and those gaps and the open west
ends of the strips are the only north-south passages, because the macros block Metal1 to Metal4. ``dir``
does not fit a bank strip, so it sits at the south-west corner and its buses take two more register
stages each way through the west passage. Macros stay at R0 or MX so that their Metal2 pins meet
vertical tracks, with 40 um halos. The Kalman filter and the transmit link are held in a region at the
north-east corner, next to the transmit pads, because the placer otherwise spread the filter into the
vote channel.

The line buffers of a row stand 5 um apart, since the kit's nwell and buried-layer rules need 3.2 um
between two macros. Nets that cross the magnitude row or a bank strip cannot take a repeater over the
macro, so each must be driven from one side for up to 560 um (two strips, the gap and the halos). The
edge unit is not fenced, and the placer puts about half of its registers in the vote channel beside the
vote unit, so its own window logic crosses the strips about a hundred times. The ECO stage on the routed
database sizes those drivers for the extracted load at the slow corner (``sg13g2_buf_8`` on most of
them), which is where the setup and capacitance misses of these nets are closed. A region that held the
edge unit in its channel made global routing worse in each form tried, because the nets that then
leave the channel all cross the upper strip in the one gap east of the magnitude row.

Spare cells
-----------

The core holds 37 islands of 16 spare cells each, 592 cells in all, or 1.8% of the 32,084 logic cells of
the first synthesis. They allow a fix after tape-out to be made in metal alone. The mix covers what a
late fix in this design usually needs: a gate in the control logic, an inverted or buffered signal, a
select, or a register stage.

=====================  =====  ==============================================
cell                   count  use
=====================  =====  ==============================================
``sg13g2_nand2_1``     2      gating, decoding
``sg13g2_nor2_1``      2      gating, decoding
``sg13g2_inv_1``       2      polarity
``sg13g2_buf_2``       1      a short net
``sg13g2_buf_8``       1      a long net across a strip
``sg13g2_mux2_1``      1      a select or a bypass
``sg13g2_a21o_1``      1      an AND-OR term
``sg13g2_dfrbp_1``     2      a register stage with reset
``sg13g2_tiehi``       1      a constant one
``sg13g2_tielo``       3      ties the inputs of the others low, at most eight pins each
=====================  =====  ==============================================

``flow/spares.tcl`` places the islands after global placement, before the cells are legalized. It finds
the channels from the macro rows and spreads islands along each channel's long side, at most 240 um
apart, with a second line where the channel is deeper than 350 um:

=============================================================  =======
channel                                                        islands
=============================================================  =======
edge channel, between the pixel and magnitude rows              6
Kalman filter's region, north-east                              8
vote channel, between the bank strips                           9
south band, along ``dir`` and under the lower bank strip        9
west passage, between ``dir`` and the vote channel              3
beside the receive pads (west) and the transmit pads (east)     2
=============================================================  =======

An island that falls on a macro or its halo moves to the nearest free spot. Every standard cell of the
core then lies within 200 um of an island. The spare gates and their tie nets are marked dont-touch so
that repair leaves them alone. The spare flops are left free, because the clock tree builder stops on a
dont-touch flop, and they stay off the scan chains. ``make check-floorplan`` counts the mix in every
island, checks that no spare pin reaches the logic, and measures the distance from each cell to its
nearest island.

Clock trees
-----------

The core clock enters on the north edge and is split into three taps, one each for the north band, the
vote channel and the south band, on a spine in the gap that both bank strips leave open below the clock
pad. Each sink joins the tap of its channel before the tree is built (``flow/cts_channels.tcl``), and each
tap gets its own register and macro subtrees inside its channel, so that only the nets to the taps cross
a strip. A tree that spans the core puts its branch points inside the strips, where they are legalized
to the wrong side, and the nets between them detour round the strips on Metal2 and Metal3. Leaves take
at most eight sinks, the fanout limit of the cell library, and the clock nets are routed on Metal4 and
Metal5. The SRAM clock pins may be up to 1.5 ns ahead of the core registers and at most 0.5 ns behind,
because their read path binds and their inputs have 5 ns of setup to spare. ``make check-clocks`` holds
the tree to that, and the registers of each link to 300 ps of each other.

Power
-----

The grid has Metal1 rails, Metal5 stripes across every macro strip that cross the macros' Metal4 supply
pins, TopMetal1 and TopMetal2 straps over the core, and a core ring on both top metals joined to the six
VDD and six VSS pads. The banks draw most of the power, so the grid is densest over the bank strips.

The static drop limit is 2% per rail at 1.25 times the power of a dense-edge print that votes every core
cycle with the filter running, which is 1.6% at that print's own power. The bench's workload cannot vote
every cycle, because the link delivers at most 0.83 pixels per core cycle, thinning removes part of
them, and windows cover a fraction of the lines. The power settings therefore add to each bank a fixed
macro power for the votes that the workload misses:

.. code-block:: text

   P_added = (1 - r) f E_vote
   E_vote  = 2 E_access                  one read and one write per vote
   E_access = 25.7 pJ                    512x16 macro, typical corner, data sheet
   f       = 120 MHz

where r is the workload's vote rate, in votes per core cycle over the power window. The power settings
take r = 0, which gives 6.17 mW for each of the seven banks (43.2 mW in all) and bounds the missed votes
from above, since the workload's own votes are then counted twice. The vote pipeline's own logic is left
out of E_vote, so the added power is an estimate from the macro's data sheet.

Power recovery
--------------

Release 2.0 draws at least 7 mW less than release 1.1 under the same power settings, through a clock
tree sized for its loads and clock gates on the register groups that a print leaves idle. The figures
below are the sign-off power check's on the release 1.2 layout (runs/power/power_before.rst), at the
typical corner with the workload's activity.

==========================================  =========
part                                        mW
==========================================  =========
bank power added for the missed votes       43.19
clock tree (1,550 ``sg13g2_buf_16``)        24.34
flip-flops, most of it in their clock pins  23.29
signal pads                                 9.54
SRAM macros, cell power                     3.11
logic                                       1.54
total                                       105.01
==========================================  =========

The clock tree builder, given no buffer list, took ``sg13g2_buf_16`` for every one of its 1,550 buffers,
although a leaf drives at most eight clock pins over about 80 um and a branch two buffers over about
140 um. Built from ``sg13g2_buf_2``, ``sg13g2_buf_4`` and ``sg13g2_buf_8``, the tree takes ``sg13g2_buf_8`` and
draws 15.2 mW instead of 24.2 mW on release 1.1's placement, with the SRAM clock pins inside the window
of Clock trees (runs/route/15_clock_tree_power.rst, an estimate from placement parasitics). The gates
below stop the register groups that a print leaves idle. Only the Kalman filter was gated so far, and
its 1,676 gated flops and 623 tree cells draw 0.07 mW, while an idle flip-flop on an ungated leaf draws
about 8 uW with its share of the leaf.

Gated groups
~~~~~~~~~~~~

A clock gate is an instance of ``prc_clock_gate`` (``sg13g2_slgcp_1``), whose latch takes the enable while
``clk`` is low, so the gated registers take the rising edge that ends a cycle only if the enable was 1
during that cycle. Each enable is therefore the load condition of its registers in that same cycle,
taken from the signals that cause the load, never from a register loaded a cycle late. The RTL keeps
every register's own load condition as well, so a gate held open changes nothing but the power. The
test enable of every gate is the qualified scan enable (Clocks and modes): in shift every gate is open,
and in capture the gates work as in function.

==============================  =====  ==========================================================  ======  ======  =======
group                           flops  enable                                                      idle    dense   saving
==============================  =====  ==========================================================  ======  ======  =======
staging copy (``prc_config``)   226    ``config_write | window_open``                              1.000   1.000   1.86
active copy                     225    ``window_open``                                             1.000   1.000   1.85
closed copy                     178    ``window_close``                                            1.000   1.000   1.47
peak unit (``prc_peak``)        696    a start, a state other than ``IDLE``, or a scan register    0.995   0.995   5.82
                                       or result strobe still settling
memory BIST engine              76     ``run_sync``, a state other than ``IDLE``, a reset being     1.000   1.000   0.65
                                       seen, or ``reset_age`` not yet clear
bank read data, ports A and B   224    a read on either port one cycle earlier                     0.951   0       1.78
line buffer read data           320    the same                                                    0.667   0       1.83
together                        1945                                                                                15.26
==============================  =====  ==========================================================  ======  ======  =======

The idle columns give the share of core cycles in which the enable is 0, in the workload and in a
dense-edge print, and the saving (mW) is the workload's idle share times the group's flip-flop and leaf
power on the ``sg13g2_buf_16`` tree. Part of that is leaf power, which the smaller tree already cuts by
about a third, so on the new tree the gates save about 12 mW and the tree about 9 mW, in all about three
times the 7 mW asked for. A dense-edge print reads every bank and line buffer in every cycle, so there
the gates save 11.7 mW.

The configuration copies load on one-cycle strobes, so their enables are those strobes. The staging
copy also loads at a window open, which clears ``FILTER_RESET``. Each wrapper ``prc_sram_512x16`` and
``prc_sram_512x32`` has one gate for its two read-data registers and one ungated flop that registers a read
of the macro: ``A_MEN``, or ``A_BIST_MEN`` with ``A_BIST_REN`` or ``B_BIST_MEN`` with ``B_BIST_REN`` while
``BIST_EN`` is 1. The macro drives new data only after a read (port B never reads in function), and the
register at its pins takes them at the next edge, so the forwarding of the bank update, the peak scan's
reads and the BIST's compare reads all see what they saw before.

The peak unit's gate is open from a start until the first ``IDLE`` cycle in which the scan registers
and the result strobe have settled: after a clear pass ``scan_write_enable`` and the scan addresses
change in the first idle cycle, and after a result pass ``measure_valid`` falls there. The BIST engine's
registers take the core reset synchronously (plan, Resets), so its gate is open while the reset is seen
and until ``reset_age`` has cleared, and open for ``run_sync`` so that a start is taken in the cycle in
which release 1.1 takes it. Without the ``reset_age`` term a start after a short reset would find the
state register forced to ``IDLE`` and the run would never end.

Ungated registers
~~~~~~~~~~~~~~~~~

These registers keep the free-running clock, because another unit or a one-cycle event needs their
edge:

==========================================  ======================================================================
registers                                   reason
==========================================  ======================================================================
BIST ``u_run_sync``, ``u_reset_sync``,       they see ``mbist_run`` and the core reset with no BIST running, and the
``armed``                                   enable of the BIST gate comes from them; the TCK-domain run bit never
                                            drives an enable directly
peak ``pending_result_q``,                  they catch one-cycle close, abort and BIST-end pulses, and the busy
``pending_clear_q``, ``scan_busy_status``   status needs an edge after the clear
vote unit, every stage                      its port registers carry the peak unit's scan and clear pass (also
                                            after a reset, a BIST or a test-mode exit, with no window open) as
                                            well as the votes, and its forwarding registers sit in the one-cycle
                                            bank update (below)
read flop of each SRAM wrapper              it wakes its own gate
edge unit and its line buffer port stages   a token is in flight in 99.9% of the workload's cycles, so a gate
                                            would save 0.003 mW
``dir`` bus stages                          busy in every line
receive, parser, window, transmit, TAP      small, on other clocks, or synchronous resets (transmit)
==========================================  ======================================================================

The vote stages would save 5.1 mW more in the workload and nothing in a dense-edge print. They are
left ungated in release 2.0, because the measures above reach the goal about three times over and a gate
in the vote pipeline would put a latch and a subtree into the bank update, whose one-cycle loop with
forwarding is the tightest hazard of the design. They are the next candidates if the goal is missed.

Gates in the clock trees
~~~~~~~~~~~~~~~~~~~~~~~~

Every gate is a sink of its channel's tap, and the tree builder gives it a subtree of its own. No gated
clock net may cross a bank strip, so every gate clocks sinks of one channel and stands in that channel.
Before the sinks join the taps, ``flow/cts_gates.tcl`` sorts the sinks of each gate by channel, with the
rule of the taps. Where they lie in more than one channel, each further channel gets a copy of the gate
on the same enable and test enable nets, placed at the mean position of that channel's sinks, and those
sinks move onto it. Each channel's sinks are then halved across the longer side of their box until no
part holds more than 32, and every part gets a copy of its own, so that a gate's subtree is one leaf
deep and its registers see their clock about when the ungated registers of their tap do (the peak
unit's 696 registers hung six buffer levels below one gate, 1.5 ns late). A copy is named after its
original with the channel and a part number as a suffix (``u_gate_vote``, ``u_gate_vote_3``), and its
clock pin joins the tap of its own channel. In the release 1.2 placement the configuration
registers stand beside their users in the north band (51 to 57 of each copy) and the vote channel, and
the BIST engine in the south band with 4 of its 76 flops in the vote channel, so these gates get copies.
The gate of an SRAM wrapper must stand within 150 um of its macro, because the read-data registers that
it clocks stand just past the 40 um halo of the pin face, and 150 um stays short of the middle of the
vote channel. ``make check-clocks`` holds every gate to these rules on the final database, and ``make
check-faults-clocks`` shows it failing on a gate split over two channels. The SRAM clock pins stay
ungated and keep the windows of Clock trees.

A gated register sees its clock later than an ungated register of the same tap, by the gate and the
first stages of its subtree. Paths across that boundary, in function and in shift, are timed in every
mode and corner by sign-off and closed by the flow's hold repair like any other path, as the Kalman
filter's gates already are. Scan chains cross the boundary within one clock tree, so they need no
lockup latch there. ``make check-clocks`` reports the mean insertion delay of each gate's registers
against the ungated registers of its tap, and the hold buffers stay under 8% of the cell area.

Cycle counts and tests
~~~~~~~~~~~~~~~~~~~~~~

The gates change no cycle count: the peak scan starts where it did after a close and the clear pass
takes as long, the BIST run takes 20,493 core cycles, ``tx_valid`` rises exactly 1,024 core cycles after
``tx_mark``, and the bench still measures 1,053 core cycles from the last byte of a window's closing line
at the receive pins to its first correction byte at the transmit pins. For each gated unit, a unit
testbench runs the unit beside its release 1.2 RTL with random traffic, resets of its domain with the
gates closed, an access in the first cycle after each reset, and the BIST, and compares every output in
every cycle. The same benches check that each gate is closed while its group is idle, because an
enable stuck at 1 changes only the power. A mutant of each enable, held at 1, held at 0 or a cycle
late, must fail its unit bench (``scripts/gate_mutants.py``).

A stuck-at-1 fault on a gate enable changes only the power, so neither scan nor a test at the pins can
see it. A stuck-at-0 fault on the enable of an SRAM wrapper's gate is seen by the memory BIST, whose
compare then reads a stale word, but not by scan, because the read-data registers take the macro's
output. These faults are left untested, as listed with the other untested faults.

Static drop
~~~~~~~~~~~

With the gates, the workload draws less than a dense-edge print, since the peak unit and the port
registers stop between windows. The drop is therefore shown on a copy of the final database in which
the enable of every new gate is tied high: the function is the same, because every register keeps its
own load condition, and every register is clocked in every cycle, so no instance draws less than in any
print with the gates. ``make ir-bound`` runs the power and drop checks on that copy with the power
settings unchanged (the workload and the added bank power at r = 0). The drop there must stay within
1.6%. The vote pipeline's own logic at a dense-edge print is left out, as in Power, so the figure is an
estimate.

Correction latency
------------------

The close is taken at the first core cycle at or after the close in which ``tx_div`` rises, which also
starts ``tx_mark``. The transmit link counts from there and hands the first byte to the ``tx_div`` registers
so that ``tx_valid`` rises exactly L = 1,024 core cycles later.

==============================================  ===========
step                                            core cycles
==============================================  ===========
vote pipeline drain                             8
bank scan and clear, 512 words                  512
reduction pipeline                              6
interpolation, two families, shared divider     40
Kalman update and prediction                    420 at most
correction formatting and hand-over             10
output register and pad                         2
total before padding                            998
==============================================  ===========

The rows are budgets. The RTL takes 4 cycles for the reduction and 24 for the interpolation, and the
padding of the transmit link keeps L at 1,024 whatever the steps take within their budgets.

Output pads
-----------

Every output sees the 10 pF board load of the specification. The Liberty capacitance limits of the kit's
output pads (0.7 to 2.6 pF) lie below any board load, so each pad is chosen by the range of its delay
tables instead. The tri-state pads' tables end at 10 pF, and their own pad pin adds 0.25 to 0.35 pF, which
left ``tdo`` at 10.25 pF outside its table. ``tdo`` therefore uses ``sg13g2_IOPadOut16mA``, whose tables
reach 15 pF and whose pad pin adds no load, and it is driven at all times. The transmit pads use
``sg13g2_IOPadOut30mA`` (tables to 30 pF).

The TDO budget then follows from that pad at the slow corner:

==============================================  ===========
step                                            ns
==============================================  ===========
TDO register, falling ``tck`` edge to output    0.5
route to the pad                                0.3
``sg13g2_IOPadOut16mA`` at 10 pF, rise          4.3
uncertainty on ``tck``                          3.0
total                                           8.1
budget after the launching edge                 45.0
==============================================  ===========

The output transition at the pad is 3.8 ns at 10 pF, so ``tdo`` settles well inside the 45 ns that the
probe allows before it strobes one ``tck`` period after the launch.

Memories
--------

===================  ===================================  ==========================================
instances            macro                                use
===================  ===================================  ==========================================
``pix0``, ``pix1``   ``RM_IHPSG13_2P_512x32_c2_bm_bist``  the last two pixel lines
``mag0``, ``mag1``   same                                 the last two magnitude lines
``dir``              same                                 the last two direction lines
``bank0`` ..         ``RM_IHPSG13_2P_512x16_c2_bm_bist``  one bank per angle
===================  ===================================  ==========================================

Port A reads and port B writes. ``A_DLY`` and ``B_DLY`` are tied to 1. The functional ports carry no test
multiplexer. The memory BIST drives the macros' own BIST pins and selects them with ``BIST_EN``, which
comes from a ``clk`` register in ``prc_mbist``. The engine holds every ``MEN`` and ``BIST_MEN`` at 0 for one
cycle on each side of an enable change, and the SRAM wrappers assert that no access falls within one
cycle of a change. ``A_BIST_CLK`` and ``B_BIST_CLK`` are the same net as ``A_CLK`` and ``B_CLK``.

The macros' read path sets the clock: the clock-to-output is 6.36 ns (512x16) and 6.56 ns (512x32) at
the slow corner, so every read data bit goes straight into a register at the macro's pins.

Flat fault
----------

``CONTROL`` bit 2, ``FLAT_FAULT`` (Portolan-PRC interface, Release 1.2), has three registers in
``prc_config``, each reset to 0 by ``core_reset_n`` and on the scan chains:

========================  ====================================  ==========================================
register                  loads                                 when
========================  ====================================  ==========================================
``stage_flat_fault_q``    ``config_data[2]``                    a configuration write to ``CONTROL``
``active_flat_fault_q``   ``stage_flat_fault_q``                ``window_open``
``closed_flat_fault_q``   ``active_flat_fault_q``               ``window_close``
========================  ====================================  ==========================================

The closed copy is needed because a window can open before the last window's byte 0 is sent: the banks
are free 530 core cycles after a close, and byte 0 leaves about 1,024 cycles after it, so a window of
short lines can open in between. ``packet_q[71:64]`` holds byte 0 in the transmit link, with the found
bits at 64 and 65 and the flat bits at 66 and 67. The link loads ``send_fault_q`` with
``~(packet_q[64] & packet_q[65]) | (closed_flat_fault_q & ~test_mode & (packet_q[66] | packet_q[67]))`` on
the edge at which it loads byte 0, and ``last_fault_q`` (``STATUS`` bit 23) and the ``tx_fault`` register copy
``send_fault_q``. ``test_mode`` holds the flat term off in scan, so that capture loads ``send_fault_q`` from
the found bits alone, as the core testbench checks.

Because the peak unit flags a peak as flat only when its family's counts are all 0 (interface, Release
1.2), the flat term is 1 only when the line term is 1 already, and no test at the pins can see the three
registers or the flat term. The unit testbenches of ``prc_config`` and ``prc_tx_link`` and the core
testbench drive them with found and flat peaks directly, and the reset simulation reads the three
registers by name after each release.

Releases
--------

Release 2.0 is an all-layer revision of release 1.1 in the same package, with the same pads, pad order,
die and macro placement, so that a board takes either part.

=======  =======  ==========================================================================================
release  commit   change
=======  =======  ==========================================================================================
1.1      721fde2  the first release
1.2      0337267  ``FLAT_FAULT`` and ``IDCODE`` version 2, made in the metal layers alone from release 1.1's spare
                  cells by an ECO on its final database (runs/release_1.2.rst)
2.0               ``FLAT_FAULT`` in the RTL with its registers on the scan chains, ``IDCODE`` version 3, the
                  clock tree from smaller buffers and the clock gates of Power recovery, time stamps and
                  writes in line order, ``scan_en`` qualified by ``TEST_MODE``
=======  =======  ==========================================================================================

Release 2.0 keeps release 1.2's function, except that time stamps and configuration writes act in the
order of the pins (Edge unit) and ``scan_en`` does nothing while ``TEST_MODE`` is 0. The spare islands stay as in release 1.1. Each older
release is rebuilt by ``make signoff`` in a clean clone of its commit.
