Edge unit region
================

The placer puts over half of the edge unit's registers in the vote channel. In the closure layout, the
unit's own unregistered logic therefore crosses the magnitude row and the upper bank strip, where no
repeater can stand, and the ECO stage sizes those nets on the routed database ("Nets across the bank
strips"). This record tries to hold the edge unit in the edge channel with a placement region, as the
Kalman filter is held in its corner. The edge points and the direction buffer's ports would then be the
only edge nets that cross. The region was judged at global placement and global route against the
closure layout, and it was not kept. ``flow/regions.tcl`` is unchanged.

Each trial was a clone of commit 17af267 with the region added to ``flow/regions.tcl``, started from the
closure build's synthesis and run with ``make place grt`` on 8 threads. Figures at global route come from
``flow/report_mode.tcl`` (func, slow corner) and ``flow/report_strips.tcl`` on the global-route database,
which were run on the closure build's ``5_1_grt.odb`` in the same way. The region is created after macro
placement and released before legalization, like the Kalman filter's:

.. code-block:: tcl

   make_region edge {^u_core/u_edge/} [$core xMin] [expr {$mag_north + $halo + $lane}] \
     $east [expr {$pix_south - $halo - $lane}]

Trials
------

1. The whole edge channel (1,376 x 222 um between the halos) for the edge unit and the wrappers of the
   pixel and magnitude line buffers. Everything else was pushed out of the channel, the BIST among it.
   Its compare registers then sat far from the macros, and its read buses were routed round the core.
   The placed design had 5,288 overflows in the placement report's global route, against none in
   every earlier placement. The worst setup path at placement was in the BIST, at -2.950 ns
   (``u_mbist/compare_expect[2]`` to ``u_mbist/mismatch_q[3]``). It was stopped in global route.
2. The edge unit alone, with 30 um lanes left along both rows' pin edges for the line buffer wrappers,
   the BIST and the configuration registers (1,376 x 162 um, 5,068 cells at the floorplan). The placement
   had no overflow, and the only failing paths were the transmit outputs against their ideal forwarded
   clock, as before. Global route stopped with GRT-0116 (congestion).
3. As trial 2, with 20 um lanes and the channel's last 200 um at the east end left free for the
   configuration registers (1,176 x 182 um). The BIST again missed at placement (-2.094 ns) and the
   placement report showed 463 overflows. It was stopped before the clock tree.

Results
-------

=================================  =========  ===========  ==========  ===========  ==============
layout                             overflow   wire (um)    setup (ns)  hold (ns)    crossing nets
=================================  =========  ===========  ==========  ===========  ==============
closure, no edge region            0          3,708,302    -0.053      +0.022       499 (edge 95)
trial 1, whole channel             5,288 (1)  4,250,102    -2.950 (1)  not run      not run
trial 2, 30 um lanes               206        4,007,620    +0.116      +0.051       557 (edge 60)
trial 3, 20 um lanes, east free    463 (1)    3,742,876    -2.094 (1)  not run      not run
=================================  =========  ===========  ==========  ===========  ==============

(1) at placement, from the placement report, since the trial was stopped before global route.

In trial 2 the edge unit's own logic no longer crosses a row. Of its 60 crossing nets, 26 are the
registered edge points and 34 the direction buffer's ports, and the edge unit's worst crossing net has
+5.8 ns. Setup at global route improved by 0.17 ns. The router's overflow, however, lies in one place:

.. code-block:: text

   Metal3          610394        144559           23.68%             1 /  0 /  6
   Metal4          822622         91100           11.07%             0 /  1 / 180
   Metal5         1064689         99767            9.37%             1 /  0 / 20
   [ERROR GRT-0116] Global routing finished with congestion.

All 204 congested cells lie between x = 1,400 and 2,100 um and y = 1,300 and 1,600 um. The magnitude
row runs to the core's west edge and blocks Metal1 to Metal4, so every north-south net of the edge
channel leaves it at the east end of the row and crosses the upper strip in the gap between ``bank2``
and ``bank3``. With the configuration registers pushed out of the edge channel into the vote channel,
their windows for the Kalman filter (``closed_q_die``, ``closed_timestamp``, ``closed_q_print``) took the
same gap, beside the edge points and the direction buffer's nets. Counted once for each congested cell
that they pass, the nets there were ``u_edge`` buffers (75), top-level nets (68), line buffer nets (61),
``closed_q_die`` (60), the edge points (77, in two buses) and ``buffer_read_data`` (38). Trial 3 left room for those registers at the east
end, but its narrower lanes pushed the BIST out again.

Decision
--------

The region is not kept, because every version made global routing worse than the closure layout, and
trial 2, the only one to reach global route, stopped there. The edge unit stays unfenced, and the ECO
stage goes on sizing its crossing nets. A region would need the configuration registers' Kalman windows
to move with the filter and a second north-south passage, which are floorplan changes beyond this
release.
