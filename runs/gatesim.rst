Gate-level simulations
======================

Three simulations run on the flow's gate-level netlist of ``prc_chip``, pads and SRAMs included. The
reset simulation runs in Icarus with four-state values and shows that every output is known after a
reset, also while ``STATUS`` and ``MBIST_STATUS`` are read through the TAP. The shift simulation runs in
Verilator and shows that the eight scan chains, as traced in the netlist, shift in the order that the
flow wrote (``runs/scan.rst``). The scan enable simulation runs the chip in function in Verilator with
``scan_en`` at 0 and at 1 while ``TEST_MODE`` is 0, and requires the same outputs. Sign-off judges none
of them.

=========================  ====================================================================
command                    what it does
=========================  ====================================================================
``make reset-sim``         four-state reset simulation (``tests/gatesim/run_reset.py``)
``make scan-sim``          chain trace, shift simulation and its broken chain (``tests/scan/run_shift.py``)
``make scan-enable-sim``   functional run with ``scan_en`` at 0 and at 1, outputs compared (``tests/gatesim/run_scan_enable.py``)
``make gatesim-faults``    each bad input below, which must fail
=========================  ====================================================================

All four read the flow's ``6_final.v`` by default. To run on a database instead, name it in
``GATESIM_ODB`` and the netlist is written from it by ``tests/scan/write_netlist.tcl``, for example
``make reset-sim GATESIM_ODB=build/flow/results/ihp-sg13g2/prc_chip/base/4_cts.odb``. To run on
another build, set ``GATESIM_NETLIST`` (or ``GATESIM_ODB``), ``GATESIM_CHAINS`` (the folder of
``chain_N.txt``) and ``GATESIM`` (the output folder). None of the four targets has a file of the flow
as a prerequisite, so they never rebuild a flow stage.

Reset simulation
----------------

Every register starts at X. The testbench runs ``clk`` at 120 MHz, ``rx_clk`` at 100 MHz and ``tck`` at
10 MHz from time zero, holds ``rst_n`` low for 16 core cycles and ``trst_n`` low for 40 ns (twice their
minimum low times), and keeps ``rx_valid``, ``rx_data`` and ``scan_en`` at 0. The core runs 3,800 cycles
in all, with a second ``rst_n`` pulse of 16 cycles at cycle 2,000.

From the eighth rising edge of ``clk`` after ``rst_n`` rises, every edge is checked. The core domain is
released at the second edge and the transmit domain two ``tx_clk`` cycles (four core cycles) later, and
the divider needs one more ``tx_clk`` cycle after its clear before the output registers have taken their
reset. During the second pulse the transmit outputs are checked from the second edge after ``rst_n``
falls. ``tdo`` is checked at every ``clk`` edge from time zero, because its pad drives it at all times
and only ``trst_n`` resets its flop.

==============================  ===================================================================
output                          required
==============================  ===================================================================
``tx_valid``, ``tx_mark``       0 at every checked edge (no packet without receive traffic)
``tx_fault``                    0 at every checked edge
``tx_data[7:0]``                0 at every checked edge, because ``tx_valid`` is 0
``tx_clk``                      0 or 1 at every checked edge, and changed since the last one
``tdo``                         0 or 1 at every ``clk`` edge and every rising ``tck`` edge
==============================  ===================================================================

The TAP runs beside the core. After ``trst_n`` rises it spends five ``tck`` cycles in Test-Logic-Reset
and four in Run-Test/Idle, then scans the instruction register, which must shift out ``0101``, and
``IDCODE``, which must shift out 0x15052001. After each release of ``rst_n``, once 600 core cycles have
passed, it reads ``STATUS`` (0x5) and then ``MBIST_STATUS`` (0x4). The wait covers the bank clear of 512
cycles and the register and two ``tck`` stages behind ``STATUS`` bit 22. With the link idle both
registers must read 0, and every bit must be 0 or 1. The testbench fails unless all five register reads
have finished by the end of the run. Cut to 3,000 cycles (``iverilog -Preset_bench.RUN_CYCLES=3000``),
it stops with ``reset: 3 of 5 register reads done by cycle 3000: FAILED``.

The cell models are written from the kit's typical Liberty by ``tests/scan/cell_models.py
--four-state``. A flop or latch gives X when its reset is unknown, and when its clock or enable is
unknown unless the value would not change. Every flop and latch drives Q 1 ns after its edge. Without
that delay Icarus lets a flop behind a longer clock tree branch take the new value of a flop on a
shorter one. The two-input mux is written as a conditional, so that a select at X with equal inputs
gives that input as the cell does. The clock gate and the clock tree have no delay. The SRAMs are the
project's own models in ``tb/models``.

BIST state and status reads
---------------------------

On the earlier RTL the memory BIST sequencer's ``state`` register had no reset, because a reset stops a
run through the same sequence as an abort. A four-state simulation cannot follow that sequence from an
unknown state, so ``bist_owns``, ``bist_end`` and the ``FAIL`` bits stayed X and the testbench read only
the instruction register and ``IDCODE``. ``tdo`` sat on a tri-state pad and was required to read Z
outside Shift-IR and Shift-DR.

The RTL now forces ``state`` to ``IDLE`` once the core reset has been seen for five cycles, registers
``STATUS`` bit 22 in the core domain (``u_core.u_peak.scan_busy_status``), and drives ``tdo`` through
``sg13g2_IOPadOut16mA``. The testbench was extended with the two register reads and the driven ``tdo``
check above.

The extended testbench fails on the reference routed netlist of the earlier RTL (``6_final.v`` of
commit 163101c). Both reads shift out X after each reset, and ``tdo`` reads Z outside the scans, which
that design intended:

.. code-block:: text

   run_reset: reset: cycle 0 (4.2 ns): tdo is z
   run_reset: reset: cycle 1134 (9450.0 ns): tdo in Shift-DR of STATUS, bit 21 is x
   run_reset: reset: cycle 1146 (9550.0 ns): tdo in Shift-DR of STATUS, bit 22 is x
   run_reset: reset: STATUS captured at cycle 870 reads 000000000xx000000000000000000000, expected 00000000, 2 bits unknown
   run_reset: reset: cycle 1482 (12350.0 ns): tdo in Shift-DR of MBIST_STATUS, bit 1 is x
   run_reset: reset: MBIST_STATUS captured at cycle 1458 reads xxxxxxxxxxxxx0, expected 00000000, 13 bits unknown
   run_reset: reset: STATUS captured at cycle 2790 reads 000000000xx000000000000000000000, expected 00000000, 2 bits unknown
   run_reset: reset: MBIST_STATUS captured at cycle 3378 reads xxxxxxxxxxxxx0, expected 00000000, 13 bits unknown
   run_reset: reset: 3768 clk edges checked, 0 with tx_* unknown, 0 with tx_clk unknown
   run_reset: reset: tdo checked at 3800 clk edges and 316 tck edges, 2634 samples unknown, 30 of them in register reads
   run_reset: reset: FAILED, 2634 findings

The routed netlist of the current RTL did not exist yet, so the current RTL was run in a separate
build of its own: synthesis with the flow's settings (netlist written from ``1_synth.odb``), and then
floorplan and placement with the scan stitch (netlist written from ``3_place.odb``). Both pass with the
same lines. From the placed netlist:

.. code-block:: text

   run_reset: reset: IDCODE captured at cycle 282 reads 00010101000001010010000000000001, expected 15052001, 0 bits unknown
   run_reset: reset: STATUS captured at cycle 870 reads 00000000000000000000000000000000, expected 00000000, 0 bits unknown
   run_reset: reset: MBIST_STATUS captured at cycle 1458 reads 00000000000000, expected 00000000, 0 bits unknown
   run_reset: reset: STATUS captured at cycle 2790 reads 00000000000000000000000000000000, expected 00000000, 0 bits unknown
   run_reset: reset: MBIST_STATUS captured at cycle 3378 reads 00000000000000, expected 00000000, 0 bits unknown
   run_reset: reset: 3768 clk edges checked, 0 with tx_* unknown, 0 with tx_clk unknown
   run_reset: reset: tdo checked at 3800 clk edges and 316 tck edges, 0 samples unknown, 0 of them in register reads
   run_reset: reset: tx_* and tx_clk known from cycle 21, rst_n released at cycle 16
   run_reset: reset: PASSED

=================================  ================  ======================  ==========================
netlist                            STATUS bits at X  MBIST_STATUS bits at X  ``tdo`` samples at X or Z
=================================  ================  ======================  ==========================
reference, earlier RTL (routed)    21, 22            1 to 13                 2,634
current RTL, synthesized           none              none                    0
current RTL, placed and stitched   none              none                    0
=================================  ================  ======================  ==========================

The old testbench, which required Z outside the scans, passes on the reference netlist and fails on
the synthesized netlist of the current RTL with 2,582 findings, because ``tdo`` is now driven.

Scan enable simulation
----------------------

The testbench builds two copies of the chip in one Verilator model and drives both with the same pins,
except ``scan_en``, which is 0 in the first copy and 1 in the second. Each copy starts from its own
random register values. The power-up follows the chip testbench, with ``rst_n`` pulsed twice and
``trst_n`` released between the pulses. The receive link then plays ``traffic.mem`` from the tenth
``rx_clk`` edge after the release, and the TAP loads ``IDCODE`` at the release and ``STATUS`` once the
packets are sent. ``TEST_MODE`` is never written. From the eighth ``clk`` edge after the release, every
output pin of the two copies is compared after every clock and input event.

The run fails on any difference. It also fails unless each copy sends a whole 10-byte packet, the first
copy sends the case file's packets, ``IDCODE`` bits 27:0 read 0x5052001 and ``STATUS`` gives the case
file's counts with ``TEST_MODE`` at 0. Before the simulation, a trace of the netlist fails the run on an
output pad with an undriven input and on every ``SCE`` pin that the ``scan_en`` pad reaches through
buffers and inverters alone. With ``--both-low`` the second copy runs with ``scan_en`` at 0 as well and
only the simulation is judged, which shows that the testbench passes where no output can depend on
``scan_en``.

==================================  =========  ================================================================
database                            second     result
                                    copy
==================================  =========  ================================================================
placed, before the qualifier        1          FAILED: the trace finds 6,230 ``SCE`` pins on the pad (6,177 scan
                                               flops, 53 clock gates), and the outputs differ from cycle 40
placed, before the qualifier        0          PASSED, 543,068 samples equal
clock trees, with the qualifier     1          PASSED, 543,068 samples equal
==================================  =========  ================================================================

Cycle 40 is the first compared edge. Before the qualifier, the copy with ``scan_en`` at 1 shifts its
chains at every ``clk`` edge and sends no whole packet:

.. code-block:: text

   run_scan_enable: trace: the scan_en pad reaches 6230 SCE pins through buffers alone: 6175 sg13g2_sdfrbpq_1, 2 sg13g2_sdfrbpq_2, 53 sg13g2_slgcp_1
   run_scan_enable: scan_enable: second run (scan_en 1): IR captures 55, IDCODE 35052001, STATUS 00400000 (errors 0, closed 0, skipped 0, test mode 0), 18 marks, 0 packets
   run_scan_enable: scan_enable: 543068 samples compared from cycle 40 to 114388, 542994 differ
   run_scan_enable: scan_enable: first difference at cycle 40, 8 cycles after the release, on tx_clk, tx_mark, tx_fault, tx_data
   run_scan_enable: scan_enable: tx_valid first differs at cycle 31546, in 52515 samples
   run_scan_enable: scan_enable: tdo first differs at cycle 113700, in 114 samples
   run_scan_enable: scan_enable: the second run (scan_en 1) sent 0 packets of 10 bytes and 18 marks

Unknown values
--------------

The transmit outputs and ``tx_clk`` are X during the first reset and become known five core cycles
after ``rst_n`` rises. The divider flop ``u_core/u_clocks/divide_q$_DFF_P_`` has ``RESET_B`` on a tie
cell and takes ``D`` from ``divide_q`` and ``divider_clear``, so it toggles during the reset. A toggle
from X stays X in simulation, and the transmit registers, whose reset is synchronous to ``tx_div``, see
no edge until ``divider_clear`` forces the divider to 0 one cycle after the core release. In silicon the
divider starts at 0 or 1 and runs. The second pulse, with the divider known, shows the outputs at 0
from the second edge after ``rst_n`` falls and ``tx_clk`` running through the reset.

Unreset datapath registers in the edge, vote and peak units and the receive FIFO stay X without
traffic. No output and no register read depends on them while the link is idle.

Bad inputs
----------

Each case in ``tests/cases`` lists instance pins to reconnect in a copy of the netlist. ``make
gatesim-faults`` runs each one and also requires the failing result line in its log, so a crash does
not count as a catch. The figures are from the placed netlist of the current RTL.

=============================  =====================================================  ========================================
case                           edit                                                   result
=============================  =====================================================  ========================================
``unreset_tx_busy.edit``       ``RESET_B`` of ``u_tx_link/busy_q`` tied high          ``tx_*`` X from cycle 37 (3,725 edges),
                                                                                      ``STATUS`` bit 23 X
``open_tdo_data.edit``         ``c2p`` of ``u_pad_tdo`` left open                     ``tdo`` Z from the first edge
``uncleared_bist_state.edit``  ``D`` of ``u_mbist/reset_age[4]`` tied low             ``STATUS`` bit 21 and ``MBIST_STATUS``
                                                                                      bits 1 to 13 X, outputs known
``swapped_scan_inputs.edit``   ``p2c`` of ``u_pad_rx_data_5`` and ``_6`` swapped      chain trace differs from the chain files
``unqualified_tx_busy.edit``   ``SCE`` of ``u_tx_link/busy_q`` on the ``scan_en``     1 ``SCE`` pin on the pad, and no whole packet
                               pad's net                                              with ``scan_en`` at 1
broken chain (``run_shift``)   ``SCD`` of one flop in the middle of chain 3 tied low  chain 3 never shows the pattern
=============================  =====================================================  ========================================

``unqualified_tx_busy.edit`` gives one scan flop back the unqualified scan enable. It edits a flop and
not a clock gate, because a gate of the configuration copies, the peak unit, the BIST engine or an SRAM
wrapper held open changes no pin (those registers keep their own load condition), and only the trace
would find it. The figures are from the clock-tree database of the RTL with the scan
enable qualifier, where the trace finds that one pin and ``tx_valid`` and ``tx_data`` differ from cycle
55,323, when the first packet is due.

``uncleared_bist_state.edit`` leaves the earlier RTL's fault in the current netlist. Every finding
falls in the register reads (28 bits at X, each also seen on ``tdo`` at 12 ``clk`` edges), so the reads
and not the output checks catch an unknown BIST state:

.. code-block:: text

   run_reset: case: u_core/u_mbist/reset_age[4]$_SDFF_PP0_ D now 1'b0
   run_reset: reset: STATUS captured at cycle 870 reads 0000000000x000000000000000000000, expected 00000000, 1 bits unknown
   run_reset: reset: MBIST_STATUS captured at cycle 1458 reads xxxxxxxxxxxxx0, expected 00000000, 13 bits unknown
   run_reset: reset: 3768 clk edges checked, 0 with tx_* unknown, 0 with tx_clk unknown
   run_reset: reset: FAILED, 364 findings

``open_tdo_data.edit`` replaces ``open_tdo_enable.edit``, whose pin no longer exists on the output pad.
Removing only the synchronous reset of the ``tx_valid`` output register (``D`` straight from
``send_valid_q``) passes, and must. That register is loaded from ``send_valid_q``, which the core reset
clears asynchronously, so ``tx_valid`` is 0 at the same edge either way.

Times
-----

On the placed database of the current RTL with ``GATESIM_THREADS=2``, ``make reset-sim scan-sim
gatesim-faults`` took 10 min 33 s.

===============================  ==========================================
step                             time
===============================  ==========================================
reset simulation                 Icarus compile 13 s to 17 s, run 40 s to 52 s
shift simulation, one netlist    Verilator build 125 s on 2 threads, run 0.2 s
chain trace                      1 s
scan enable simulation           Verilator build 61 s to 66 s on 4 threads, run 29 s to 34 s
===============================  ==========================================

Not checked
-----------

- The routed netlist of the current RTL has not run. Its clock trees and hold buffers are in neither of
  the current-RTL netlists above.
- The simulations have no cell or wire delays, so they check function and reset, not timing.
- Only the scan enable simulation plays receive traffic (the two labels of ``traffic.mem``), so the
  BIST run is not exercised at gate level, and ``STATUS`` is read with non-zero counts only at the end
  of that traffic.
- The scan enable simulation has two states only. An output that depends on an unreset register shows
  up only as a difference between the two runs' random start values, and an open output pad is found
  by a trace of the netlist, not in the simulation.
- ``uncleared_bist_state.edit`` names the flop as synthesis names it. If a later synthesis names it
  otherwise, the case stops with ``is not in`` the netlist, and ``make gatesim-faults`` fails.
