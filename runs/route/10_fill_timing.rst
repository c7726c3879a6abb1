Metal fill in the sign-off timing
=================================

The finished GDS holds metal fill from two sources. The ECO stage's ``density_fill`` draws the flow's
own fill into ``6_1_fill.odb``, and from there it reaches ``6_final.odb`` and the flow's GDS.
``flow/finish_gds.py`` then adds Metal1, Metal2 and Metal3 top-ups to the GDS alone, with the Metal2
fill 0.5 um from signal wires. Sign-off extracts its parasitics from the routed database. This run
finds out which of that fill sign-off's extraction sees, and times every mode with all of it.

Every run below reads the closure build's ``6_final.odb`` and ``build/gds/prc_chip.gds`` (a clean clone
of commit 26ffa05, described in "Closure run: second ECO round and fill spacing"), copied into a build
folder of their own. Besides ``make fill-timing``, only the extractions and reports named below were
run. The flow and sign-off were not run again.

What sign-off extracts
----------------------

Sign-off's ``layout/final.odb`` is written from ``6_final.odb`` and holds the same fill. In both, the
flow's fill is stored as 298,639 ``dbFill`` shapes, and neither holds any other fill. The special wires
of VSS (28,825 shapes) and VDD (28,504) are the power grid, and there are no obstructions. The finished
GDS holds 458,915 fill rectangles on datatype 22:

==========  ===========  ================  =======  ==========
layer       flow's fill  ``finish_gds``    total    area (mm2)
==========  ===========  ================  =======  ==========
Metal1      25,632       51,490            77,122   0.741
Metal2      37,134       104,465           141,599  1.427
Metal3      42,938       4,321             47,259   0.463
Metal4      60,666       0                 60,666   0.607
Metal5      89,265       0                 89,265   0.893
TopMetal1   23,556       0                 23,556   1.178
TopMetal2   19,448       0                 19,448   0.972
total       298,639      160,276           458,915
==========  ===========  ================  =======  ==========

Sign-off's commands for the slow corner (its cut resistances, then ``extract_parasitics`` with the
kit's ``IHP_rcx_patterns.rules``) were run on sign-off's ``layout/final.odb`` and on three edited
copies of it, on 4 threads:

====================================================  ========  =================  ============  ======
database                                              wires     total, raw (pF)    nets changed  time
====================================================  ========  =================  ============  ======
as sign-off reads it                                  315,879   441.835            none          13 s
every ``dbFill`` destroyed                            315,879   441.835            0             13 s
no ``dbFill``, GDS fill as special wires of VSS       774,794   472.448 (+6.93%)   41,895        28 s
no ``dbFill``, GDS fill on a special net of its own   315,879   441.835            0             14 s
====================================================  ========  =================  ============  ======

The first two SPEF files are the same apart from their date line, and they equal sign-off's own
``slow_1p08V_125C.spef`` net for net. Sign-off therefore sees no metal fill at all, neither the flow's
nor the top-ups. The third row shows that the same extraction does count fill that it can see, so the
comparison could have come out the other way. The extraction reads the special wires of a supply net
as grounded metal, and leaves out ``dbFill`` shapes and a net without terminals. ``FILLWIRE`` and
``STRIPE`` as the wires' shape gave the same result.

Fill model
----------

``make fill-timing`` lists every fill rectangle of the finished GDS (the kit's layer map gives the
datatype, 22 on every metal), with ``scripts/fill_shapes.py``. ``scripts/fill_database.tcl`` checks
that each ``dbFill`` of the database is one of those rectangles at the same place, which all 298,639
were. It then writes the database once with the ``dbFill`` shapes removed and once with every GDS
rectangle added as a ``FILLWIRE`` special wire of VSS. Both are extracted with the ECO stage's extract
step (capacitance times 1.12 at the slow corner and 0.88 at the fast one, as sign-off's units), and
every mode is timed at both corners with its report step.

The fill is modelled as grounded. Every coupling to a fill shape then becomes capacitance to ground,
where floating fill would put it in series with the fill's own coupling to its neighbours, so the model
gives more capacitance than the real layout. That errs to the safe side for setup. For hold it does
not, because the added delay lands on the capture clock as well as on the data path. Floating fill
could not be compared: the extraction ignores it, and the timer would take its coupling to ground
anyway.

Results
-------

.. code-block:: text

   fill_database: all 298639 dbFill shapes are among the GDS fill rectangles
   fill_timing: routed database without and with its own dbFill: total 494.856 pF and 494.856 pF (+0.00%),
   0 of 44251 nets differ
   fill_timing: without fill and with the GDS fill as grounded wires: total 494.856 pF and 529.141 pF
   (+6.93%), 42010 of 44251 nets differ, median +3.5%, largest net14305 318.1 fF to 394.3 fF
   fill_timing: note: func slow: 3 core pins over their capacitance limit with the fill, 0 without
   fill_timing: every mode meets setup and hold at both corners with the fill

Slack in ns, without the fill and with it:

=======  ======  ========  ========  ========  ========  ========  ========
mode     corner  setup     setup     change    hold      hold      change
                 no fill   fill                no fill   fill
=======  ======  ========  ========  ========  ========  ========  ========
func     slow    +0.133    +0.054    -0.079    +0.118    +0.092    -0.026
func     fast    +2.631    +2.605    -0.026    +0.023    +0.004    -0.019
shift    slow    +5.673    +5.622    -0.051    +0.118    +0.092    -0.026
shift    fast    +6.535    +6.537    +0.002    +0.023    +0.031    +0.008
capture  slow    +0.133    +0.054    -0.079    +0.118    +0.092    -0.026
capture  fast    +2.874    +2.818    -0.056    +0.023    +0.031    +0.008
mbist    slow    +0.133    +0.054    -0.079    +0.118    +0.092    -0.026
mbist    fast    +2.631    +2.605    -0.026    +0.023    +0.004    -0.019
=======  ======  ========  ========  ========  ========  ========  ========

Without the fill every figure equals sign-off's in the closure run. With it, every mode still meets
setup and hold at both corners. The worst setup path stays the same Kalman multiply path
(``u_mac/a_q[18]`` to ``u_mac/high_partial_q[22]``), at +0.054 ns. The worst hold in func and mbist at
the fast corner becomes the removal check from the core reset synchronizer (``sync_q``) to
``u_mac/product_q[5]``, at +0.004 ns against +0.051 ns without fill. With the fill, its capture clock
through the MAC's gated datapath clock tree arrives 104 ps later, and the reset only 53 ps later.

Three ``sg13g2_buf_1`` drivers in the edge unit go over 300 fF at the slow corner with the fill, in
every mode. Sign-off, which sees no fill, passes them:

.. code-block:: text

   u_core/u_edge/place11822/X              0.3000    0.3110   -0.0110 (VIOLATED)
   u_core/u_edge/place11676/X              0.3000    0.3080   -0.0080 (VIOLATED)
   u_core/u_edge/place12020/X              0.3000    0.3042   -0.0042 (VIOLATED)

Once more, with the flow's own fill alone as VSS wires (the ``dbFill`` shapes moved over, no
top-ups), the total came to 521.259 pF (+5.34%), setup in func at the slow corner to +0.072 ns and hold
in func at the fast corner to -0.000 ns. Most of the change therefore comes from the flow's own fill.
With the top-ups added as well, that hold figure was 4 ps better, not worse.

``make fill-timing`` took 176 s: 10 s to read the GDS, 16 s for the two databases, 17 s, 14 s and 31 s
for the three extractions, four rounds of four report sessions at about 20 s each, and 6 s for the
comparison.

Failing inputs
--------------

``make check-fill-faults`` runs the target with ``tests/cases/fill_on_nofill.map``, a layer map that
puts the metal fill on datatype 23, and requires it to stop:

.. code-block:: text

   fill_shapes: FAIL: Metal1 has no fill on 8/23
   make[1]: *** [mk/fill_timing.mk:24: fill-timing] Error 1
   check-fill-faults: every damaged input was caught

The comparison script was also run on copies of the run's folder with one report log removed, with a
hold figure edited to -0.012 ns, and with the filled SPEF replaced by the bare one. It failed each time
(``cannot read .../filled_capture_fast.log``, ``func fast hold slack with the fill is -0.012 ns``, ``the
fill was not extracted``).

Not checked
-----------

- Floating fill was not modelled, so the setup figures with fill are pessimistic by an amount not
  measured, and the hold figures are not a bound in either direction.
- The Activ and GatPoly fill and the layout inside the SRAM and pad cells are not extracted, as in
  sign-off.
- The typical corner was not timed, and there is no crosstalk analysis.
- The make target extracts with the technology's cut resistances, where sign-off sets its own. Without
  fill the slack agrees with sign-off's to the ps.
- The three capacitance misses with fill were not repaired. Sign-off's electrical check does not see
  them.

You can repeat the run from a checkout, with ``COPY`` a copy of the closure build and ``OUT`` a folder
of your own:

.. code-block:: text

   make fill-timing FINAL_ODB=COPY/flow/results/ihp-sg13g2/prc_chip/base/6_final.odb \
     FINAL_GDS=COPY/gds/prc_chip.gds FILL_TIMING_DIR=OUT
   make check-fill-faults FINAL_ODB=COPY/flow/results/ihp-sg13g2/prc_chip/base/6_final.odb \
     FINAL_GDS=COPY/gds/prc_chip.gds FILL_TIMING_DIR=OUT
