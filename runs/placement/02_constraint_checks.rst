Constraint checks on the first floorplan
========================================

The four mode files were read on the first floorplan of the full RTL, by the flow's own check
(``flow/check_constraints.tcl``, which makes every object query that finds nothing an error and then
runs the timer's setup checks) and by ``signoff run --early``.

Mode mbist
----------

.. code-block:: text

   [WARNING STA-0363] pin 'u_core/u_mbist/bist_enable_q*/Q' not found.
   Error: mbist.sdc, 14 get_pins u_core/u_mbist/bist_enable_q*/Q matches nothing

Synthesis names a register after the net that it drives at the module's port, so the BIST enable
register of ``prc_mbist`` is ``u_core/u_mbist/bist_enable$_DFF_P_`` and not ``bist_enable_q``. The case
analysis now names ``u_core/u_mbist/bist_enable*/Q``, which matches that one register. The other three
modes were clean apart from the scan inputs that wait for the chains and the ``tx_clk`` port, which
carries a generated clock.

Registers on two clocks
-----------------------

The timer's own check listed 172 registers of the receive domain under two clocks. Their clock pins
carry ``rx_clk`` alone, because the case analysis on ``test_mode`` switches off the test mux's ``clk``
input. The timer's check looks past that case analysis, so the flow's check counts the clocks at each
register clock pin instead, and finds none with two in any mode.

Sign-off's early check
----------------------

``signoff run signoff/prc_chip.toml --early`` on the same floorplan passed lock, constrained and
exceptions, and failed sdc on four items:

.. code-block:: text

   fail input_delay/shift: rx_data[0], rx_data[1], rx_data[2] and 6 more: no [[timing.port]] gives input_ns (the SDC has [1, 16] ns as written at slow_1p08V_125C)
   fail output_delay/shift: tx_clk, tx_data[0], tx_data[1] and 9 more: no [[timing.port]] gives output_ns (the SDC has [0, 16] ns as written at slow_1p08V_125C)
   fail input_delay/capture: rx_data[0], rx_data[1], rx_data[2] and 6 more: no [[timing.port]] gives input_ns (the SDC has [1, 4.5] ns as written at slow_1p08V_125C)
   fail output_delay/capture: tx_clk, tx_data[0], tx_data[1] and 9 more: no [[timing.port]] gives output_ns (the SDC has [0, 0] ns as written at slow_1p08V_125C)

The limits give the receive and transmit budgets only in the func and mbist modes. In shift and
capture the same pads carry scan data and the tester's own timing against ``clk``, which the mode files
state (inputs valid 1.0 ns to 16 ns and outputs required 16 ns before the edge in shift, the receive
budget and the next edge in capture). These stay failed until the limits give budgets for the test
modes. Without a delay the outputs would be unconstrained endpoints, which fails the constrained check
instead.
