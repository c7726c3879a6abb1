Bench, mutants and planted faults on the RTL
============================================

These runs judged the RTL at ``ANGLES`` = 7 with the twelve bench runs of ``tb/prc_tb.sv``. Each figure
below comes from the run named beside it, all on the commit that adds this record.

Bench
-----

``signoff run signoff/prc_chip.toml -j 2 --only lock,design,bench``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
           pass bench/runs: 12 runs (at most 12)
   PASS  bench        17 of 17 items passed, 53 s
   figures: bench_pixels_per_cycle=1 bench_edges_per_cycle=1 bench_line_rate_hz=48780
            bench_latency_cycles=1053 bench_mbist_cycles=20585 rtl_simulation_s=33.436

The twelve runs take 33 s of processor time together on a machine with a load of about 7, and 38 s at a
load of 12, against the 40 s that sign-off aims at. The longest are ``vote_sequences`` (7.0 s),
``workload`` (5.7 s) and ``config_window`` (5.0 s). The workload run gives 25,723 edge points in four
windows, and each window closes 27 to 29 core cycles after the last byte of its closing line.

``pixels_per_cycle`` and ``edges_per_cycle`` are derived from the pins. The link delivers one byte per
10 ns, so the core waits for most bytes, and the bench counts any backlog that builds up behind the
receive FIFO or the vote pipeline as lost cycles. The figure 1.0 therefore means that no backlog was seen
at the link's full rate, not that a rate above 0.83 pixels per cycle was exercised.

Runs added for the survivors and the weaknesses
-----------------------------------------------

Sign-off allows twelve runs, so the ``malformed`` case now plays inside ``config_window``, after
``config_window`` and the new ``config_rewrite`` case, each from its own ``rst_n``. ``vote_sequences``
plays the new ``top_bins`` case after its own. Both new cases come from ``model/cases.py``.

=======================  ===============================================================================
run                      what was added
=======================  ===============================================================================
``config_window``        ``config_rewrite``: a register written two or three times before a window,
                         ``MIN_VOTES`` raised and lowered again inside an open window, bad addresses after
                         a good write, ``FILTER_RESET`` set and cleared by a later ``CONTROL`` write. The
                         model checks that every window changes if the earlier value had been taken.
``vote_sequences``       ``top_bins``: along-web peaks in bins 233 and 236 of the widest window, so that
                         the strongest line is read among the last rows of the reduction.
``test_mode_exit``       The ``SCAN_SETUP`` exit starts from a closed window whose packet is still to come
                         and a cut line. After the exit, ``STATUS`` must show every count at 0, no
                         ``tx_mark`` or packet may appear before the first window closes, and that
                         window's packet must match with sequence number 0.
every run                After every release of ``rst_n`` of at least the minimum length, ``tx_clk`` must
                         read 1, 0, 1, 0 before rising ``clk`` edges 5 to 8. ``resets`` requires the check
                         after all of its 30 swept releases.
``mbist_fault`` (two)    The macro models plant one cell fault, chosen by ``+sram_fault`` and the
                         instance name: ``pix1`` word 301 bit 17 stuck at 0, and in ``bank4`` a 0 to 1
                         write of word 77 bit 9 that inverts the same bit of word 330. The run starts the
                         BIST through the TAP and requires ``DONE``, ``FAIL`` naming that macro alone, the
                         exact run length and at most 50,000 core cycles.
=======================  ===============================================================================

On the RTL every release showed ``10101010`` or ``01011010`` before rising edges 1 to 8, depending on the
phase in which the divider ran during reset. The core domain is released at edge 2, the clear pulse
lasts from edge 3 to edge 4, and ``tx_div`` first rises at edge 5. That is the plan's one-cycle delay
after the core release, and the interface now states the resulting ``tx_clk`` phase in its Resets section.

Both fault runs end with ``DONE`` after 20,572 core cycles:

.. code-block:: text

   mbist_fault: MBIST_STATUS 0009: DONE 1, BUSY 0, FAIL 00000000000010
   mbist_fault: MBIST_STATUS 0801: DONE 1, BUSY 0, FAIL 00001000000000

Before the bank name was decoded from the instance path, the ``bank4`` run planted nothing and failed
with ``FAIL bits 00000000000000, expected bank4 alone``, so the check was seen to fail on a chip with a
good macro.

Fault runs on the routed netlist of the reference build
-------------------------------------------------------

A copy of the sign-off configuration outside the repository pointed ``files.synth`` at ``6_final.v`` and
``files.odb`` at ``6_final.odb`` of the reference build (commit 163101c), with only the two fault runs
in its design file. ``signoff run COPY --only gatesim -j 2``:

.. code-block:: text

   PASS  gatesim      4 of 4 items passed, 172 s
           pass synth/test=mbist_fault,sram_fault=pix1,...: passes from seed1, seed2, seed3, ones
           pass synth/test=mbist_fault,sram_fault=bank4,...: passes from seed1, seed2, seed3, ones
           pass final/test=mbist_fault,sram_fault=pix1,...: passes from seed1, seed2, seed3, ones
           pass final/test=mbist_fault,sram_fault=bank4,...: passes from seed1, seed2, seed3, ones

The gate-level build includes ``tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v`` and
``tb/models/RM_IHPSG13_2P_512x16_c2_bm_bist.v`` for the twelve macro instances, and each log names the
planted cell at its netlist instance (``prc_tb.dut.u_u_core.u_line_buffers.u_pix1.u_macro``,
``prc_tb.dut.u_u_core.u_vote.g_bank[4].u_bank.u_macro``). Each gate-level run takes 5.0 to 5.8 s. The
whole ``gatesim`` check with all twelve runs on the current build was not run here.

Mutants
-------

``signoff run signoff/prc_chip.toml -j 2 --only mutants``, after the runs above were added:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 461 s
           pass all: 100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
           pass control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
           note: survivor 91 (control): rtl/prc_config.sv:98: u_core.u_parser.config_write_q stuck at 1 ...
           note: survivor 94 (control): rtl/prc_peak.sv:182: 'decide_address_q == 9'h1FF' inverted ...

The mutant bench program, run by hand with ``+signoff_mutant=91`` and ``+signoff_mutant=94``, matched all
four ``config_rewrite`` packets and both ``top_bins`` packets.

Mutant 94 is seen through a clear pass that queues behind the interpolation. Under the mutant the peak
unit returns to idle three cycles early, while ``STATUS`` bit 22 covers only the scan and the clear and
does not move at the end of a scan. A clear pass that is requested during the interpolation waits for it,
so its start moves with the mutant. The ``mbist`` run now ends with two empty windows, each from its own
``rst_n``. Each starts the BIST during the scan of the closed window and stops it 530 core cycles after
``tx_mark`` rises, just after the run has taken the macros, and reads ``STATUS`` once, half a cycle before
clk edge 1,074 (bit 22 must be 1) or half a cycle after edge 1,075 (it must be 0). The specification now
states that timing (Interface specification, section Memory BIST). The window in which the close is taken
depends on the phase of ``tx_div``, which the pins do not show, so the check allows one cycle.

=================  ======================================  ======================================
                   bit 22 falls again at clk edge          the ``mbist`` run
=================  ======================================  ======================================
RTL                1,074 or 1,075 after ``tx_mark``        ``BENCH PASS``
mutant 94          1,071 or 1,072                          ``ERROR BANKS_BUSY 0 at 1073.5 core cycles
                                                           after tx_mark``
=================  ======================================  ======================================

Stopping the run at edge 556 in place of 530 makes the RTL fail the second sample
(``ERROR BANKS_BUSY 1 at 1075.5``), so both samples have been seen to fail. ``signoff run
signoff/prc_chip.toml -j 2 --only bench,mutants`` on the working tree of commit 6f3f241 with the new run:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 91 s
   PASS  mutants      2 of 2 items passed, 384 s
           note: survivor 91 (control): rtl/prc_config.sv:98: u_core.u_parser.config_write_q stuck at 1 ...

The control draw is now 19 of 20 caught, with 94 caught by the ``mbist`` run. Mutant 91 cannot be killed
from the pins.

=====  =====================================================  =====================================================
no.    mutant                                                 why no test at the pins sees it
=====  =====================================================  =====================================================
91     ``config_write_q`` stuck at 1 in the staging copy of   The parser changes ``config_address_q`` and
       the fields 0x05 to 0x0F                                ``config_data_q`` only in the cycle in which it
                                                              issues a write, and nothing else writes those
                                                              fields. The field that the held address names
                                                              therefore always holds the held data, and both
                                                              sides take ``core_reset_n`` together. Writing it
                                                              again every cycle changes no state that can be
                                                              reached. The sign-off command's bounded proof
                                                              needs that invariant and stops at 8 frames
                                                              undecided, so the mutant is listed as a survivor.
=====  =====================================================  =====================================================

Planted faults
--------------

``signoff run signoff/prc_chip.toml -j 2 --only faults`` with the nine patches in ``tests/faults/``:

.. code-block:: text

   PASS  faults       9 of 9 items passed, 477 s
           pass sr2_divider_clear: caught by bench:run/test=resets: BENCH FAIL resets: 15 errors, after:
                [0.488 us] resets: ERROR tx_clk before rising clk edges 1 to 8 after rst_n rises: 01010101,
                expected 1010 from edge 5
           pass sr4_test_mode_exit: caught by bench:run/test=test_mode_exit: BENCH FAIL test_mode_exit:
                7 errors

=====================  ==========================================================  ===================
fault                  what the patch removes                                      caught by
=====================  ==========================================================  ===================
dr1_forward_first      the newest forward (W1) in the bank update                  ``vote_sequences``
dr1_forward_second     the second forward (W2)                                     ``vote_sequences``
sr1_min_votes          the ``MIN_VOTES`` test, so every family counts as found     ``missing_mark``
sr2_divider_reset      the running divider (reset with the core instead)           ``tx_reset_sweep``
sr2_divider_clear      the divider's clear pulse after the core release            ``resets``
sr3_stale_lines        edge suppression after reset                                ``stale_lines``
sr4_test_mode_exit     the reset hold of the synchronizers in test mode            ``test_mode_exit``
dr10_closed_copy       the closed configuration copy                               ``config_window``
dr6_bist_enable        the idle cycle between the last BIST access and             ``mbist``
                       ``BIST_EN`` falling
=====================  ==========================================================  ===================

``sr2_divider_clear`` failed 15 of the first 31 releases in ``resets``, the ones in which the divider
ran in the other phase. ``sr4_test_mode_exit`` now fails at the ``SCAN_SETUP`` exit, the first of the run,
before the ``trst_n`` exit is reached:

.. code-block:: text

   test_mode_exit: ERROR STATUS 00000145 after the SCAN_SETUP exit: errors 69, windows 1, skipped 0, fault 0
   test_mode_exit: ERROR packet 1: got 33 fff31990 01a5 00 08 01 , expected 33 fff31990 01a5 00 08 00

Weaknesses found on the way:

- The sign-off entry for ``sr4_test_mode_exit`` names the whole run, which has three exits, so it cannot
  tell the ``SCAN_SETUP`` exit from the others. The log above shows that exit failing first.
- A version of the DR-6 fault that raises ``BIST_EN`` in the same cycle as the functional enables fall
  is not a fault at all, because ``bist_owns`` has stopped every functional access four cycles earlier.
- In RTL simulation the scan chains do not exist, so test mode leaves only the state of functional
  operation behind, not random scan data. Random scan data reach the ``SCAN_SETUP`` exit only in the
  gate-level runs.
