SRAM pin antennas with the stricter deck
========================================

The twelve SRAMs (five ``RM_IHPSG13_2P_512x32_c2_bm_bist`` line buffers and seven
``RM_IHPSG13_2P_512x16_c2_bm_bist`` vote banks) have all their signal pins on Metal2 along one edge.
Before global routing the flow places an ``sg13g2_antennanp`` beside each macro input and beside each
cell input that a macro output drives. On the closure layout these are 3,344 diodes: about 2,800 on the
nets into macro inputs and 544 on the data-out nets. The kit's ``antenna.drc`` counts a gate as
protected once any diffusion joins its net, even where only a higher metal joins it, so it cannot show
whether a diode serves the lower layers. This record checks the nets in the finished GDS with a
stricter copy of the kit's deck.

The stricter deck
-----------------

``make sram-antennas`` writes the deck into its build folder at run time, with the substitutions given
in the sign-off tool's help (``signoff help closing``, section ihp-sg13g2). It changes three things in
the kit's ``antenna.drc``:

- The diode flag is always 0, so every gate is judged against Ant.b (metal, 200) and Ant.d (via, 20).
  Ant.e and Ant.f never apply.
- The kit's deck already takes each layer's ratio on the net as it stands when that layer is made.
  The copy also looks for diffusion on that partial net, and a layer counts 0 only where more than
  0.16 um2 of it (a driver's source or drain, or a diode) is joined by that layer or a lower one. A
  gate whose driver joins on Metal5 therefore carries its Metal1 to Metal4 ratios.
- The rule values are read from the kit's folder.

A ratio up to 220 against the limit of 200 may stand. The make target generates the deck and checks that
each substitution took effect, then splices ``scripts/sram_ratios.drc`` in front of the line where the
deck frees its ratio layer. That listing finds the macro pins (Metal2 pin shapes on the outline of each
macro cell), extracts the nets once more with the pin labels, and writes every gate on a net that
reaches a macro pin, with all its ratios and its macro pins, into the section ``SRAM.ratios``. The
deck's own sections are unchanged. ``scripts/sram_antennas.py`` then reads the report, the routed DEF
and the macro LEFs, and prints the markers per rule and the worst ratio per pin class.

You run it with the finished GDS and its routed DEF. Both default to the build folder:

.. code-block:: text

   make sram-antennas FINAL_GDS=CLONE/gds/prc_chip.gds ANTENNA_DEF=CLONE/flow/results/ihp-sg13g2/prc_chip/base/6_final.def \
     ANTENNA_DIR=OUT

The deck runs on four threads under a time-out of 7,200 s (``ANTENNA_TIMEOUT``). Its layout and report
are passed as absolute paths, because KLayout writes a relative report path beside the layout. The step
fails on any marker above 220, on any marker of a rule other than Ant.a and Ant.b (limit 200), on a
time-out or crash, on an unreadable report, on a missing section, and on a macro pin that is on a net
in the DEF but has no gate in the listing. Markers between 200 and 220 are printed as ``STAND``.

Pin classes
-----------

The classes follow the LEF pin names without port letter and bit. For each class the script prints the
worst ratio at the macro's own gates (inside its outline) and at any gate of the net, because a net
into a macro also reaches flops and buffers. The figures below are the net's worst cumulative metal
ratio through TopMetal2.

================  ==========================================
class             pins (A and B port)
================  ==========================================
address           ``ADDR``
data in           ``DIN``
bit mask          ``BM``
enables           ``MEN``, ``WEN``, ``REN``
clock             ``CLK``
delay select      ``DLY``
BIST select       ``BIST_EN``
BIST address      ``BIST_ADDR``
BIST data in      ``BIST_DIN``
BIST bit mask     ``BIST_BM``
BIST enables      ``BIST_MEN``, ``BIST_WEN``, ``BIST_REN``
BIST clock        ``BIST_CLK``
data out          ``DOUT`` (the gates are the loads)
================  ==========================================

Closure layout
--------------

The runs read the closure build's finished GDS and routed DEF (``09_closure_run.rst``). The exact deck
of the help ran there first on four threads in 2,464 s and left 8 markers. ``make sram-antennas`` on
the same GDS took 2,736 s (deck 2,733 s, of which the listing took about 4 minutes), while a second
KLayout run shared the machine. Its 31 rule sections held the same 8 markers as the exact deck's
report.

.. code-block:: text

   sram_antennas: 12 macros in .../6_final.def, 3392 of their pins on nets
   sram_antennas: .../sram_antennas.lyrdb has 32 sections and 8 markers
   sram_antennas: 13661 gates on the nets of 3392 macro pins
   STAND gate at (1983.38, 2002.44) on a net without a macro pin: Ant.b_Metal4 to Ant.b_TopMetal2, ratio 200.4 against 200.0; ratios not listed
   STAND gate at (1983.12, 2000.84) on a net without a macro pin: Ant.b_Metal4 to Ant.b_TopMetal2, ratio 200.4 against 200.0; ratios not listed
   sram_antennas: 2 gates with markers, 2 standing at a ratio up to 220
   sram_antennas: PASSED

=============================  =======  =====  ==========
rules                          markers  worst  verdict
=============================  =======  =====  ==========
Ant.b_Metal4 to TopMetal2      2 each   200.4  stands
every other section            0        \-     \-
=============================  =======  =====  ==========

No marker is on an SRAM net. The two gates are the D input of ``u_core/u_kalman/u_mac/a_q[13]``
(net ``u_core/u_kalman/operand_a[13]``). Its driver ``u_core/u_kalman/_4498_`` joins the net on Metal5,
and the flop hangs from a Metal4 wire of 224 um that drops from that Metal5 crossing. Metal4 gives 198.2
and Metal1 to Metal3 give 2.2, so the gate has no protection below Metal5. The router's check on
``6_final.odb`` reads 199.49 on Metal4 for the same pin, because it leaves out the cell's own Metal1,
for which the LEF lists no partial metal area. The net has no diode and is outside the macro diodes'
reach.

Worst cumulative metal ratio per class on the closure layout, and on a copy of it with all 3,344 macro
diodes deleted (``no diodes``, same deck). Via ratios are at most 1.26 against 20 in both.

=============  ===========  ===========  ===========  ===========
class          512x32       512x32       512x16       512x16
               closure      no diodes    closure      no diodes
=============  ===========  ===========  ===========  ===========
address        130.2        178.9        144.3        221.1
data in        118.0        254.9        83.8         192.2
bit mask       70.1         82.3         66.3         68.9
enables        99.5         99.5         73.0         101.5
clock          77.3         77.3         171.9        171.9
delay select   50.1         61.6         51.3         51.8
BIST select    20.6         22.8         70.9         70.9
BIST address   125.4        329.5        126.1        343.0
BIST data in   67.1         75.5         67.6         86.6
BIST bit mask  62.8         97.9         70.6         86.7
BIST enables   70.1         425.2        76.4         143.1
BIST clock     77.3         77.3         171.9        171.9
data out       52.2         52.2         51.8         51.8
=============  ===========  ===========  ===========  ===========

On the closure layout the macro's own gates reach at most 130.4 (``g_bank[0]`` ``A_ADDR[5]``). The
171.9 of the vote banks' clocks is a flop on the same clock leaf (``clknet_leaf_4_core_clk_vote``, 169.0
of it on Metal3), and the banks' own clock gates read 41.3.

What the diodes protect
-----------------------

Without the macro diodes 14 nets into macro inputs exceed 200 and 11 of them exceed 220. Each is a BIST
address or enable net, or an address or data net, whose route leaves the pin on Metal2 or Metal3 along
the macro edge and reaches its driver only on Metal4 or Metal5:

.. code-block:: text

   425.2  u_core/u_line_buffers/u_mag0/u_macro/B_BIST_WEN  net net16328  gate at (683.37, 1789.79): Metal1 1.2, Metal2 61.5, Metal3 362.5
   355.7  u_core/u_line_buffers/u_mag0/u_macro/B_BIST_REN  net net16327  gate at (683.37, 1785.84): Metal1 1.2, Metal2 23.9, Metal3 330.6
   343.0  u_core/u_vote/g_bank[5].u_bank/u_macro/A_BIST_ADDR[1]  net u_core/u_vote/net13968  gate at (1657.12, 1360.20): Metal1 0.9, Metal2 62.2, Metal3 0.7, Metal4 279.1
   329.5  u_core/u_line_buffers/u_pix1/u_macro/A_BIST_ADDR[8]  net u_core/u_line_buffers/net13885  gate at (1423.05, 2153.70): Metal1 0.9, Metal2 328.6

The diodes looked at here were legalized 44 to 47 um from their pins. The router joins each one
wherever its route passes: the diode of ``net16328`` sits on the pin's Metal2 stub, and the one of
``u_pix1`` ``A_ADDR[3]`` on a Metal4 stack. On the closure layout every one of these nets reads below
200. The data-out nets stay at 52.2 without their 544 diodes, because the macro's output driver joins
each net through its Metal2 pin. In at least two nets the router used a diode's Metal1 as a through
connection (``u_dir`` ``A_DOUT[2]`` and the branch of ``net16328`` to ``u_pix0/place13809``), so
deleting that diode also opens the net.

Note that the macro LEFs of the kit carry antenna values on every pin (``ANTENNAGATEAREA 0.20085 LAYER
Metal2`` on ``B_BIST_WEN``, and a partial metal area), and ``check_antennas`` on the routed database
lists the macro pins. For ``net16328`` it reads a Metal3 partial ratio of 363.25 against the deck's
362.5 without the diode.

Fault case
----------

``make check-faults-sram-antennas`` deletes, with ``tests/cases/remove_sram_diode.py``, the diode on the
net of the pin with the highest ratio without its diode, ``u_mag0`` ``B_BIST_WEN``, and requires the
check to fail on that pin:

.. code-block:: text

   remove_sram_diode: u_core/u_line_buffers/u_mag0/u_macro B_BIST_WEN is on net net16328 with diodes macro_diode_742
   remove_sram_diode: deleting macro_diode_742 at 682.32,1846.615, 46.9 um from the pin
   sram-antennas: deck finished in 2778 s
   sram_antennas: .../check/sram_antennas.lyrdb has 32 sections and 18 markers
   FAIL gate at (683.37, 1787.98) on u_core/u_line_buffers/u_mag0/u_macro/B_BIST_WEN: Ant.b_Metal3 to Ant.b_TopMetal2, ratio 425.2 against 200.0; Metal1 1.2, Metal2 61.5, Metal3 362.5
   FAIL gate at (683.37, 1789.79) on u_core/u_line_buffers/u_mag0/u_macro/B_BIST_WEN: Ant.b_Metal3 to Ant.b_TopMetal2, ratio 425.2 against 200.0; Metal1 1.2, Metal2 61.5, Metal3 362.5
   sram_antennas: 4 gates with markers, 2 standing at a ratio up to 220
   sram_antennas: FAILED, 2 findings
   check-faults-sram-antennas: the missing diode was caught

The whole target took 2,788 s. The ratio equals that of the run without any macro diode, and the
branch to ``u_pix0/place13809``, opened with the diode, stays under 200. A time-out (``ANTENNA_TIMEOUT=20``)
and a layout without the top cell each stopped the step with ``sram-antennas: FAIL: klayout stopped``,
and a truncated report with ``FAIL unreadable report``.

Not checked
-----------

- The ratios follow the kit deck's model. Gate area is GatPoly over Activ, and every diffusion over
  0.16 um2 counts as protection, so a driver's drain is trusted like a diode.
- The marker positions are the gates. The pin of a gate comes from the listing, which relies on the
  macros' Metal2 pin shapes lying on their outlines.
- Only the closure layout was checked. The class table's own-gate column was added after the closure
  run and read again from its report. The run without macro diodes used the target's deck on a copy of
  the GDS with every ``macro_diode_*`` instance deleted, outside the make targets.
- The check is not part of ``make signoff``, and sign-off's antenna result was not compared.
