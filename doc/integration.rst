Portolan-PRC integration notes
==============================

Portolan-PRC is delivered as a complete chip with its pad ring, so integration means the board, the
frame grabber, the servo drive and the production tester. This note gives what those need beyond the
interface (Portolan-PRC interface).

Board
-----

The chip has no power-on reset. Hold ``rst_n`` low for at least 8 core clock cycles with ``clk`` running
after the supplies are up, and pull ``trst_n`` low or drive it from the JTAG probe. Core supply pads
(six VDD and six VSS) sit on all four sides, and every one must be connected.

Drive ``rx_clk`` from the frame grabber's forwarded clock. The receive domain leaves reset only once
``rx_clk`` runs, so a frame grabber that starts its clock late simply delays the first accepted packet.

Servo drive
-----------

Sample ``tx_valid``, ``tx_mark``, ``tx_fault`` and ``tx_data`` on the rising edge of ``tx_clk``. A packet has
exactly ten bytes; discard any shorter one, which only a reset in the middle of a packet produces. The
delay from ``tx_mark`` to the first byte is a constant 512 ``tx_clk`` cycles.

JTAG probe
----------

TDO changes on the falling edge of TCK, as IEEE 1149.1 requires, and its 45 ns output budget counts from
that falling edge. Strobe TDO one TCK period after it changes, not at the next rising edge, because the
output pad alone takes about 4 ns and the rising edge would leave only 2 ns at 10 MHz. Drive TDI and TMS
on the falling edge of TCK; their 40 ns input budget counts from it.

Production test
---------------

Scan set-up goes through the TAP (``SCAN_SETUP``). Keep ``rst_n`` high during scan, because the domain
resets are held released in test mode and a reset pulse would clear ``TEST_MODE``. Shift at up to 25 MHz
and capture at 120 MHz on ``clk``. The chain order is delivered with the final netlist. Run the memory
BIST through ``MBIST_CTRL`` and read ``MBIST_STATUS`` for one pass or fail bit per macro.
