Nets across the bank strips
===========================

This record looks at the nets that cross the magnitude row and the two bank strips. It uses the routed
database and the sign-off SPEF of the run described in "Channel taps for the core clock tree" (a clean
clone of commit 163101c). Nothing in the layout was changed. ``flow/report_strips.tcl`` finds the
rows from their macros. A net crosses a row when it has pins on both sides of the row's centre line and
its pins span part of the row's width. The script then sorts each crossing net into a class. The class
is chosen by the root driver behind any buffers and inverters and by the sinks on the far side of the
row. For every class it reports the worst setup slack at the driver pin and the worst slew and
capacitance checks on the net. It was run at the slow corner in func and in capture, with ``ODB`` and
``SPEF`` pointing into that clone's build folder. You can repeat the run with:

.. code-block:: text

   MODE=func CORNER=slow ODB=build/flow/results/ihp-sg13g2/prc_chip/base/6_final.odb \
     SPEF=build/signoff/prc_chip/parasitics/slow_1p08V_125C.spef openroad -exit flow/report_strips.tcl

   report_strips: magnitude row x 360.0 to 1731.4 um, y 1580.0 to 1799.8 um
   report_strips: upper strip x 474.7 to 2325.5 um, y 1319.2 to 1539.0 um
   report_strips: lower strip x 957.6 to 2325.5 um, y 699.3 to 919.1 um
   report_strips: 462 of 43987 signal nets cross a row
   report_strips: of 462 crossing nets, 21 miss the slew limit and 49 the capacitance limit
   report_strips: other u_core/u_edge worst slack -0.385 ns on u_core/u_edge/net13278 (buf_1, crosses upper)
   report_strips: other u_core/u_edge worst capacitance 544.329 against 300.000 at u_core/u_edge/place11955/X

The func run reproduces the sign-off run's worst setup slack of -0.385 ns. Every one of the 48 core
pins in that run's func capacitance report drives a crossing net. The script counts one more net,
``u_core/u_edge/_2336_`` at 300.2 fF against 300 fF, which the sign-off run does not list. Of the 22
core nets with a slew miss in that report, 21 cross a row. The one left is a short net at the ``dir``
macro inputs in the south band. The other slew and capacitance misses are the 13 output pads at their
10 pF load.

Results
-------

Slack is in ns and is taken at the driver pin. "none" means that no constrained path passes through the
net, because it is held constant in that mode. The slew and capacitance figures come from func, and
capture gives the same figures except for the resets, which are held there. Misses are counted in nets
(slew/capacitance). A net can cross more than one row.

=============================  ====  ===  =====  =====  ======  =======  ===========  =========  ======  ====================================
class                          nets  mag  upper  lower  func    capture  slew (ns)    cap (fF)   misses  main drivers
=============================  ====  ===  =====  =====  ======  =======  ===========  =========  ======  ====================================
edge points to the vote unit   0     0    0      0      none    none     \-           \-         0/0
rho buses                      0     0    0      0      none    none     \-           \-         0/0
peak reduction                 36    0    34     2      +2.036  +2.036   1.330/2.507  210/300    0/0     sdfrbpq_1 26, dlygate4sd3_1 8
scan chains                    7     1    2      5      +1.889  +1.726   0.348/1.200  179/300    0/0     sdfrbpq_1 4, dllrq_1, IOPadIn, buf_1
scan enable                    8     2    2      5      none    none     1.666/2.507  \-         0/0     buf_1 7, buf_8 1
test_mode                      1     1    1      1      none    none     4.666/2.507  \-         1/0     buf_1 1
resets                         7     0    3      4      +0.588  none     0.672/1.200  207/300    0/0     buf_1 3, buf_2, inv_2, IOPadIn, tiehi
clock                          6     0    5      2      -0.385  -0.385   0.099/0.595  176/512    0/0     buf_16 5, IOPadIn 1
``u_edge``                     104   97   97     2      -0.385  -0.385   3.531/2.507  544/300    14/31   buf_1 43, buf_8 29, sdfrbpq_1 21
``u_mbist``                    87    45   45     37     +0.168  +0.168   2.700/2.507  422/300    6/13    buf_1 22, buf_4 19, buf_8 17
``u_config``                   121   13   121    0      +0.997  +0.997   2.258/2.507  323/300    0/3     sdfrbpq_1 65, dlygate4sd3_1 36
``u_tx_link``                  32    0    28     4      +2.793  +1.414   1.186/2.507  149/300    0/0     mux2_1 8, inv_1 7, nand2_1 6
``u_window``                   27    3    21     6      +1.042  +1.042   1.854/2.507  291/300    0/0     sdfrbpq_1 15, buf_1 5
``u_parser``                   17    14   14     3      +3.014  +3.014   2.223/2.507  347/300    0/2     buf_1 11, sdfrbpq_1 2, buf_8 2
``u_kalman``                   5     2    3      0      +1.236  +1.236   1.191/2.507  188/300    0/0     buf_1 2, buf_2 2, sdfrbpq_1 1
receive pads                   3     3    1      0      +1.234  +4.125   0.623/1.200  228/512    0/0     IOPadIn 3
``u_clocks``                   1     0    1      0      +2.793  +2.793   0.824/2.507  130/300    0/0     sdfrbpq_1 1
=============================  ====  ===  =====  =====  ======  =======  ===========  =========  ======  ====================================

What limits each class
----------------------

The edge unit's own nets carry the setup miss and most of the limit misses (14 of 21 slew, 31 of 49
capacitance). No edge point crosses, because the placer put the point registers (``u_edge/point_*``)
in the vote channel beside the vote unit's first stage. It also placed 655 of the unit's 1,145 flops
there, among them the window registers ``token_field`` and ``upper_window``. Its unregistered logic
therefore crosses the magnitude row and the upper strip 97 times. The failing path crosses the upper
strip three times:

.. code-block:: text

   token_field[85]   sdfrbpq_1  ( 989, 1905)  edge channel
   wire16294         buf_8      (1794, 1659)  east of the magnitude row
   _3827_            nor2_1     (1042, 1255)  vote channel
   place13279        buf_1      (1044, 1259)  vote channel, 169 fF
   wire16224         buf_8      (1772, 1584)  gap below the magnitude row
   _4763_, _4764_    a22oi_1    (1197, 1877)  edge channel
   place11955        buf_1      (1194, 1867)  edge channel, 544 fF, 2.33 ns
   _4765_, _4766_               (1040, 1250)  vote channel
   upper_window[5]   sdfrbpq_1  (1038, 1244)  vote channel

Upsizing ``place11955`` would speed up only one of those three crossings. Holding the edge unit in the
north channel, in the way that the Kalman filter is held in its region, would move the crossing onto
the registered point outputs.

The memory BIST nets run from the south band to all twelve macros, so they cross every row. The
drivers limit them, because buf_1 and buf_4 repeaters carry the address and control buses to the line
buffers (``u_line_buffers/place13862`` drives 422 fF). Their slack of +0.168 ns is on
``compare_expect[2]`` across the lower strip. The configuration nets (``closed_*`` window parameters
to the Kalman filter) and the parser's ``config_data`` each have a few repeaters or flops that drive
more than 300 fF across the upper strip. They have at least 0.997 ns of slack.

The peak reduction nets are the peak results (``cross_rho16``, ``along_rho16`` and their flags) on
their way to the Kalman filter, registered at both ends. The reduction's bank reads stay in the vote
channel, and so do the rho buses, because both strips have their pins on the vote channel. Neither
class has a limit miss.

The scan chains, scan enable and test_mode are constant or lightly loaded in func and capture. Their
exposure is in shift, which this record does not cover. test_mode is one buf_1 (``u_tap/u_test_mode_buf``)
driving across all three rows, and it gives the worst core slew (4.666 ns at ``scan_out_mux_7/S``).
This database predates the flow change that buffers test_mode, so that figure has to be measured again
on the next routed run. The reset nets have +0.588 ns of recovery slack at the core reset synchronizer
in func. The clock nets are the core clock from its pad to the channel taps and the outputs of the
transmit clock mux, all driven by buf_16, with 99 ps of slew. Their slack column shows the worst path
that they clock, and it is no limit of the nets themselves.

Routing layers
--------------

``make check-route-layers`` walks the routed wires of every net that is not a supply, and you can point
it at any routed database with ``FINAL_ODB``. It passes on this database and fails on ``tests/cases/top_metal_wire.tcl``, which adds one TopMetal1 segment to a
signal net:

.. code-block:: text

   check_route_layers: 43987 signal and clock nets (1602 clock), 43957 routed, 30 with no wire
   ok   every wire, via and patch of 43957 routed nets lies on Metal1 to Metal5
   FAIL 1 shapes of 1 nets outside Metal1 to Metal5, first core_rst_n wire on TopMetal1 at (2061.597, 1238.123)

============  ========  =======  =======
layer         segments  patches  vias
============  ========  =======  =======
Metal2        167,853   61,280   145,977 (Via1)
Metal3        95,084    14,158   136,355 (Via2)
Metal4        18,488    4,079    23,934 (Via3)
Metal5        7,012     471      10,433 (Via4)
============  ========  =======  =======

The 30 nets with no wire are the chip's signal ports, which the sign-off run lists on TopMetal2. No
routed wire, via or special wire of theirs lies above Metal5. Each of them has three kinds of shape
there, and all of them belong to the pad ring:

==========================================  ====  ==========================================
shape                                       nets  above Metal5
==========================================  ====  ==========================================
routed wires and vias                       0     none
port terminal (BTerm pin)                   30    one 70 x 70 um box on TopMetal2
bond pad pin (``bondpad_70x70`` ``pad``)    30    70 x 70 um on TopMetal1 and TopMetal2
pad cell pin (``sg13g2_IOPad*`` ``pad``)    30    70 x 3 um on TopMetal1 and TopMetal2
==========================================  ====  ==========================================

``place_bondpad`` puts the port terminal on the bond pad, and the pad cell's pin strip abuts the bond
pad, so the two meet without a wire. The sign-off run gives the centre of the terminal and bond pad
(``clk`` at 1918.0, 2580.0 um), and not that of the pad cell strip (``clk`` at y = 2542 to 2545 um).
The check reads the database only, so fill and the seal ring, which are added in the GDS, are not
part of it.
