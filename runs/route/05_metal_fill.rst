Metal2 fill on the finished GDS
===============================

The finished GDS of the channel-tap run failed two of the kit's density rules, and every other layer
passed:

.. code-block:: text

   Metal2     Density % = 30.05%  [Min = 35.00%,  Max = 60.00%]
   rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.' at (1342.80, 1342.80) in prc_chip
   rule/M2Fil.h: 7 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 um2
   chip area [%]: 25.00' at (2000.00, 1600.00) in prc_chip, (2000.00, 2285.60) in prc_chip, ...

Every run below reads that run's flow GDS, seal ring and routed database (a clean clone of commit
163101c, the layout of "Channel taps for the core clock tree"). Only ``flow/finish_gds.py`` was changed
and run again. The flow itself was not rerun.

Where Metal2 was missing
------------------------

Metal2 and its fill were measured on 100 um tiles and in the deck's 800 um windows at 400 um steps. The
regions in the table are taken from the floorplan bands. The "flow GDS" column holds the routing and the
flow's own 5 x 2 um fill.

=================================  ========  ==================  =================
region                             flow GDS  finished, old fill  finished, new fill
=================================  ========  ==================  =================
vote channel                       15.8%     15.8%               29.5%
edge channel                       21.3%     21.4%               37.0%
Kalman region, north-east          15.3%     15.4%               26.5%
south band, east of ``dir``        35.9%     36.8%               48.9%
pad ring, west side                13.7%     13.7%               13.7%
between pads and seal ring, west   38.7%     69.3%               83.8%
=================================  ========  ==================  =================

The old fill added almost nothing in the cell rows, whose 100 um tiles stayed at 12 to 15%. The
vertical Metal2 routing there leaves gaps of 1.5 to 4 um between wires, and a 2 x 5 um shape needs 5 um
at the old clearance. That clearance was also larger than the fill table gave. The room was shrunk by
the full 1.0 um, and each shape then sat half a fill space inside its tile, so it ended 1.5 um from the
metal. In open ground the 2 x 5 um shapes on a 3 x 6 um pitch cover at most 56%.

The pad ring is 22% of the die. Its I/O filler and corner cells hold no Metal2 at all, and the pad cells
hold 7 to 66%. Their abstract blocks Metal2 over the whole cell, and their layout is the kit's, so the
ring stays unfilled and the rest of the die must make up for it. The SRAMs hold 39 to 40% Metal2 in their
own layout, and fill stays out of their outlines as before.

Fix
---

``flow/finish_gds.py`` now fills Metal2 with 5 x 5, 2 x 5, 1 x 5 and 1 x 2 um shapes, in that order, each
in what the larger ones left. The shapes are 0.5 um from Metal2 (MFil.c is 0.42 um) and 0.6 um from each
other and from the flow's fill (MFil.b, which the kit's rule values give as 0.6 um and the extra rules
check at 0.42 um). A first version kept only 0.5 um from the flow's fill, which left 16,887 pairs under
0.6 um, and the figures below are from the version that keeps 0.6 um. Every
polygon of the room takes its own fill origin, and the fill is then snapped onto the 5 nm grid. On this
layout no shape had to move. The room is now shrunk by the clearance less half a fill space, so Metal1
and Metal3 fill now lies the 1.0 um from metal that the table gives, not 1.5 um. The Metal2 fill still
keeps out of the macros, the pad cells, the layer's no-fill and slit shapes, NoMetFiller, and TRANS at
1.0 um.

The cell outlines are sized on their own, apart from the metal. Sized together with the metal in the
hierarchical store, the outline of the pad ring made the Metal1 step take 526 s in place of 183 s. Fill
cells that receive no shape are deleted. The old GDS had ``prc_chip_METAL1_FILL1`` as a second top cell.

Results
-------

The new finished GDS was made with ``--threads 2`` in 561 s, against 440 s on four threads before.

.. code-block:: text

   finish_gds: [ 490.8 s] Metal2: 23.68% of the die, lowest window 13.85%, under its minimum; 101177 fill
   shapes (0 moved onto the grid) make it 38.17%, lowest window 29.62% (183.4 s)

Global density and the lowest 800 um window, from ``finish_gds.py``, whose global figures agree with
``make density``:

==========  ==========  ==========  ==========  ==========  ============
layer       global old  global new  window old  window new  kit minimum
==========  ==========  ==========  ==========  ==========  ============
Metal1      37.49%      37.71%      27.53%      27.69%      35%, 25%
Metal2      30.05%      38.17%      18.85%      29.62%      35%, 25%
Metal3      41.14%      41.29%      28.66%      30.38%      35%, 25%
Metal4      41.87%      41.87%      28.06%      28.06%      35%, 25%
Metal5      42.96%      42.96%      30.51%      30.51%      35%, 25%
TopMetal1   49.12%      49.12%      no rule     no rule     25%
TopMetal2   41.04%      41.04%      no rule     no rule     25%
==========  ==========  ==========  ==========  ==========  ============

Activ (40.55%, lowest window 33.66%) and GatPoly (22.05%) are unchanged. The highest Metal2 window is
46.0%, under the 75% of M2Fil.k. Metal2 per 800 um window, north up, with the window's lower left corner
in um:

======  =============================================  =============================================
y       old fill, x = 0, 400, 800, 1200, 1600, 1886    new fill, x = 0, 400, 800, 1200, 1600, 1886
======  =============================================  =============================================
1886    30.7  34.1  35.2  29.8  23.9  24.9             38.6  41.8  42.7  37.9  33.0  33.3
1600    30.6  31.9  32.1  26.5  18.8  20.5             38.0  39.3  39.1  35.1  29.7  29.6
1200    30.3  31.1  31.6  27.8  22.4  24.6             38.6  38.9  38.8  35.5  31.2  32.6
800     27.5  26.4  26.6  25.9  24.4  27.0             38.4  37.2  35.2  34.0  32.7  34.6
400     27.9  27.6  27.7  29.3  29.6  29.3             38.6  38.6  37.3  38.7  38.6  37.3
0       33.3  34.9  32.9  34.9  37.8  35.2             41.5  42.4  41.2  43.6  46.0  43.2
======  =============================================  =============================================

``make density`` on the new GDS ended ``KLayout DRC Check Passed``. The full deck ran as ``signoff run
--only drc -j 2`` on a copy of ``signoff/prc_chip.toml`` whose ``files.gds`` is the new GDS and whose
``files.odb`` and ``files.synth`` are the clone's. It took 1,237 s and left 20 markers, against 28:

.. code-block:: text

   FAIL  drc          3 of 6 items passed, 1237 s
           pass gds/wires: 0 shapes of the database are missing from the GDS
           pass deck: ran 591 KLayout rules, density; markers in .../drc
           fail rule/NBL.c: 8 of '5.3.NBL.c : Min. PWell width between nBuLay regions ...' at (1045.70, 2127.29) ...
           fail rule/NBL.d: 8 of '5.3.NBL.d : ...' at (1045.70, 2118.78) ...
           fail rule/NW.b1: 4 of '5.1.NW.b1 : ...' at (1045.70, 1774.23) ...

The three left are the macro seams listed in ``signoff/pending``. M2.a, M2.b, M2.e, M2.f, M2.g, M2.i,
M2Fil.a2, M2Fil.c and the Metal2 fill grid check ran without a marker. The 1,012 bond pad markers that
sign-off does not count are the same as before.

``make check-gds-faults`` now also strips the Metal2 fill (10/22) from the finished GDS and requires
M2.j in the density run's list of violated rules, beside AFil.g. Run on the new GDS, it caught every
damaged layout:

.. code-block:: text

   finish_gds: FAIL: .../6_final.gds has no seal ring (no 39/0 shapes) and no --seal was given
   finish_gds: FAIL: prc_chip has no die outline on 189/4
   Violated rules are : {'AFil.g', 'M2.j', 'M2Fil.h', 'AFil.g2', 'GFil.g'}
   check-gds-faults: every damaged layout was caught

Not checked
-----------

- The sign-off parasitics are extracted from the routed database, which holds none of the GDS fill. The
  new Metal2 fill lies 0.5 um from signal wires, against 1.0 um for the flow's fill, and no timing run has
  seen its coupling.
- Sign-off leaves out the kit's extra rules on this die, and with them M2Fil.a1 (1.0 um width), M2Fil.b
  (0.42 um space) and M2Fil.d (1.0 um to TRANS). The kit's extra deck was stopped after an hour without a
  result. A KLayout script that ran only those three rules, and a space check at 0.6 um, found no
  marker on the new GDS in 15 s. The same 0.6 um check found the pairs of the first version.
- The pad ring is not filled.

You can repeat the runs from a checkout, with ``CLONE`` the clone's build folder and ``OUT`` a folder of
your own:

.. code-block:: text

   python3 flow/finish_gds.py --input CLONE/flow/results/ihp-sg13g2/prc_chip/base/6_final.gds \
     --seal CLONE/gds/sealring.gds --output OUT/prc_chip.gds --threads 2
   make density DENSITY_GDS=OUT/prc_chip.gds DENSITY_DIR=OUT/density DENSITY_THREADS=2
   signoff run OUT/prc_chip_fill.toml --only drc -j 2 --out OUT/signoff

Note that this record was made with a working version of the script that is later than the one
committed at 231197d. Release 1.0 used the committed version, and its figures are in
``../release_1.0.rst``.
