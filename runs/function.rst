Bench, mutants and planted faults on the RTL
============================================

These runs judged the RTL at ``ANGLES`` = 7 with the eleven bench runs of ``tb/prc_tb.sv``. Each figure
below comes from the run named beside it, all on the commit that adds this record.

Bench
-----

``signoff run signoff/prc_chip.toml --only lock,design,bench``:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed, 24 s
   figures: bench_pixels_per_cycle=1 bench_edges_per_cycle=1 bench_line_rate_hz=48780
            bench_latency_cycles=1053 bench_mbist_cycles=20585

The eleven runs take 31 s together on an idle machine and 38 s on a loaded one, against the 40 s that
sign-off aims at. The workload run gives 25,723 edge points in four windows, and each window closes 27 to
29 core cycles after the last byte of its closing line.

``pixels_per_cycle`` and ``edges_per_cycle`` are derived from the pins. The link delivers one byte per
10 ns, so the core waits for most bytes, and the bench counts any backlog that builds up behind the
receive FIFO or the vote pipeline as lost cycles. The figure 1.0 therefore means that no backlog was seen
at the link's full rate, not that a rate above 0.83 pixels per cycle was exercised.

Mutants
-------

``signoff run signoff/prc_chip.toml --only mutants`` first left eight survivors among 50 mutants. Six of
them got better tests (STATUS bit 23 read after each packet, the exact BIST run length, a window that
starts during the bank scan, a window with ``WINDOW_ENABLE`` 0 that would otherwise close before the next
time stamp, an empty line packet). The second run caught 48, proved 1 equivalent, and left two:

=====  =====================================================  =====================================================
no.    mutant                                                 why the bench cannot see it
=====  =====================================================  =====================================================
91     ``config_write_q`` stuck at 1 in ``prc_config``        The parser changes the held address and data only
                                                              when it issues a write, so writing every cycle
                                                              repeats the last good write. No pin can tell.
94     ``last_row`` inverted in ``prc_peak``                  The reduction ends three cycles early, but the
                                                              last rows are still decided before the division
                                                              reads them, and ``tx_valid`` is padded to a fixed
                                                              delay. Only the end of the window skip band moves,
                                                              by three cycles the specification does not fix.
=====  =====================================================  =====================================================

Planted faults
--------------

``signoff run signoff/prc_chip.toml --only faults`` with the eight patches in ``tests/faults/``:

.. code-block:: text

   PASS  faults       8 of 8 items passed, 241 s

=====================  ==========================================================  ===================
fault                  what the patch removes                                      caught by
=====================  ==========================================================  ===================
dr1_forward_first      the newest forward (W1) in the bank update                  ``vote_sequences``
dr1_forward_second     the second forward (W2)                                     ``vote_sequences``
sr1_min_votes          the ``MIN_VOTES`` test, so every family counts as found     ``missing_mark``
sr2_divider_reset      the running divider (reset with the core instead)           ``tx_reset_sweep``
sr3_stale_lines        edge suppression after reset                                ``stale_lines``
sr4_test_mode_exit     the reset hold of the synchronizers in test mode            ``test_mode_exit``
dr10_closed_copy       the closed configuration copy                               ``config_window``
dr6_bist_enable        the idle cycle between the last BIST access and             ``mbist``
                       ``BIST_EN`` falling
=====================  ==========================================================  ===================

Weaknesses found on the way:

- Removing only the divider's clear pulse passes every run. The pulse gives the divider a known phase
  for four-state simulation, and no pin shows it.
- Leaving test mode through ``SCAN_SETUP`` with the reset hold removed still matched both packets; only
  the exit through ``trst_n`` caught it. The bench checks only the ``TEST_MODE`` bit of ``STATUS`` after
  an exit, not the receive error count, which held 68 leftover errors.
- A version of the DR-6 fault that raises ``BIST_EN`` in the same cycle as the functional enables fall
  is not a fault at all, because ``bist_owns`` has stopped every functional access four cycles earlier.
- In RTL simulation the scan chains do not exist, so test mode leaves only the state of functional
  operation behind, not random scan data.
