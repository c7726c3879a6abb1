Portolan-PRC design review
==========================

The plan was reviewed twice against the requirements by working concrete cases through it. Each row below
is a fault that the review could show, with the fix that is now in the specification and the test or run
that covers it. Bench runs are named by their ``+test=`` argument. Rows LR-1 to LR-6 come from a review
of the closure layout ahead of release 1.1. Rows ECO-1 to ECO-16 come from a review of the release 1.2
change (``FLAT_FAULT`` and ``IDCODE`` version 2) against the requirements, the interface's Release 1.2
section and the sections that it touches, the plan's Release 1.2 revision and the spare-cell list,
before the ECO was built. Rows ECO-17 and ECO-18 were found while the revision's testbench was written.
The release 1.2 bench runs are those of the patched testbench. Rows PR-1 to PR-9 come from a review of
the plan's Power recovery section for release 2.0, against the requirements, the specification and the
power breakdown of the release 1.2 layout, before the gates were written.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - DR-1
     - Votes to bins b, c, b on consecutive cycles lose a vote with one forwarding register, because the
       third vote reads b in the cycle in which b is written.
     - high
     - Increment drives port B directly, two forwarding registers W1 and W2, newest match first. The
       macro model corrupts a same-address read and write.
     - ``vote_sequences``; vote unit test
   * - DR-2
     - The static drop limit was to be judged at a workload that votes in well under half the cycles.
     - medium
     - The power settings add the energy of the missed votes to each bank as a fixed macro power.
     - power and drop runs, with and without the added power
   * - DR-3
     - The vote channel and the lower bank strip did not fit the core.
     - high
     - Vote channel about 400 um between pin edges, ``dir`` flush south-west, banks 80 um apart.
     - placement run: channel density, macro legality, global-route overflow
   * - DR-4
     - TDO cannot meet 45 ns against the next rising edge of TCK.
     - high
     - The TDO budget counts against the falling edge that launches it; TDI and TMS count from the falling
       edge on which the probe drives them.
     - ``tdo``, ``tdi`` and ``tms`` slack in every mode
   * - DR-5
     - The locked cell ceiling lets synthesis reach far more cells than planned unnoticed.
     - medium
     - None: the ceiling is deliberately wide. ``ANGLES`` is set from the first synthesis.
     - cell counts of the first synthesis and after ``ANGLES`` is set
   * - DR-6
     - A BIST enable switched in the TCK domain during traffic corrupts the macros, and no timing check
       sees it.
     - high
     - ``BIST_EN`` from a ``clk`` register, start and stop through a synchronizer, every ``MEN`` at 0 one
       cycle either side, functional writers idle, BIST clocks on the functional clock net.
     - SRAM wrapper assertion; ``bist_traffic``; BIST clock net check after placement
   * - DR-7
     - Banks keep stale counts after reset, BIST, scan or power-up.
     - high
     - A clear pass after every reset release, BIST end or abort and test-mode exit.
     - ``bist_traffic``, ``resets``, ``test_mode_exit``
   * - DR-8
     - Test set-up bits survive ``rst_n`` when ``trst_n`` is held high.
     - high
     - ``rst_n`` also clears ``TEST_MODE`` and ``RUN``.
     - ``resets`` (``rst_n`` alone, TCK stopped), gate simulation from all ones
   * - DR-9
     - An asynchronous reset lets the drive accept a corrupted byte or a runt clock phase.
     - medium
     - Divider, forwarded clock and transmit registers are reset synchronously, and the divider keeps
       running during reset.
     - ``tx_reset_sweep``
   * - DR-10
     - A configuration write during the computation of a closed window mixes two configurations.
     - medium
     - The steps after a close use a copy of the configuration taken at the close.
     - ``config_window``
   * - SR-1
     - A window with no mark, or a few noise votes, gives the filter a false position at the strongest
       bin and a large false correction.
     - high
     - ``MIN_VOTES``: a family below it is not found, its measurement gain is forced to zero in the same
       steps, and ``tx_fault`` and the status byte report it.
     - ``missing_mark``
   * - SR-2
     - A reset of the divider stops ``tx_div``, so the transmit registers never take their synchronous
       reset and the drive can take a byte twice after the release.
     - high
     - The divider runs during reset and is cleared by a pulse after the release; the transmit registers
       stay in reset for two more ``tx_div`` cycles.
     - ``tx_reset_sweep``, ``resets``
   * - SR-3
     - Old line buffer contents give a false cross-web line after a reset or a BIST run.
     - high
     - No edge point until five complete lines have been received after a reset, BIST ownership, or a
       short or dropped line.
     - ``stale_lines``
   * - SR-4
     - Leaving test mode starts the chip from leftover scan data.
     - high
     - Reset synchronizers are held cleared in test mode with only their outputs bypassed, so leaving test
       mode resets every domain.
     - ``test_mode_exit``
   * - LR-1
     - The chip has no spare cells, so no fix after tape-out can be made in metal alone.
     - medium
     - 37 islands of 16 spare cells in every channel and beside the link pads, inputs tied low, listed in
       the hand-off with their locations (plan, Spare cells).
     - ``make check-floorplan`` (mix per island, reach 200 um, ``missing_island`` case); run record "Release 1.1"
   * - LR-2
     - The placer puts over half of the edge unit's registers in the vote channel, so its unregistered
       logic crosses the magnitude row and the upper bank strip about a hundred times.
     - medium
     - Not changed. A region for the edge unit was tried in three forms and judged against the closure
       layout. Each made global routing worse (the one that reached global route stopped with 206
       overflows in the one gap of the upper strip), so the ECO stage goes on sizing the crossing nets.
     - run record "Edge unit region"
   * - LR-3
     - The sign-off configuration leaves out the kit's extra DRC rules.
     - high
     - ``decks.extra_rules`` is true, so every whole sign-off run checks the kit's whole deck.
     - drc check of ``make signoff`` and ``--record`` in run record "Release 1.1" (863 rules, no marker)
   * - LR-4
     - Sign-off's antenna check does not see the nets into the SRAMs.
     - high
     - ``make sram-antennas`` runs a stricter copy of the kit's antenna deck on the finished GDS in every
       ``make signoff`` and reports the worst ratio per SRAM pin class.
     - ``make sram-antennas``, ``make check-faults-sram-antennas``; run record "Release 1.1"
   * - LR-5
     - The metal fill lies outside the sign-off parasitics, while the setup and hold margins are a few
       tens of picoseconds.
     - high
     - The ECO stage repairs with the fill's capacitance as one factor. Its first pass is then finished
       to a GDS, whose fill is extracted as grounded metal, and one more round sizes up cells in the
       modes that fail with that fill. ``make fill-timing`` times the finished layout with its fill
       extracted in every ``make signoff``.
     - ``make fill-timing``, ``check-fill-faults``, ``check-fill-eco-faults``; run records "Metal fill in
       the sign-off timing" and "The ECO round against the fill"
   * - LR-6
     - The closure layout was built across three commits, so no single run from one commit made it.
     - high
     - Release 1.1 comes from one uninterrupted ``make signoff`` on a clean checkout of one commit.
     - run record "Release 1.1" (commit 721fde2)
   * - ECO-1
     - The new registers are clocked in scan shift and capture but not reset, and the closed copy feeds
       the input of ``send_fault_q``, a scan register. A capture with both lines found and a flat peak
       then loads an unknown value where release 1.1's patterns expect the line term.
     - high
     - ``test_mode`` holds the flat term off, in the RTL patch and in the ECO (a second ``nor2_1`` of the
       transmit island), so that ``send_fault_q`` captures exactly as in release 1.1. The interface says
       that scan neither loads nor observes the new registers.
     - equiv of the ECO netlist against the patched RTL; ``make eco1-scan-sim``
   * - ECO-2
     - The TAP spares cannot decode ``instruction == IDCODE`` and Capture-DR from the instruction bits
       alone, and the plan named no existing net for either.
     - high
     - The plan names the nets that the ECO reuses: ``_126_`` (``~(instruction[0] & ~instruction[1] &
       ~instruction[3])``) and ``state[7]`` (Capture-DR). The script walks to them from ``dr_shift[28]``
       and checks each cell type.
     - ``idcode_version`` (every instruction's capture); equiv; ``make eco1-reset-sim``
   * - ECO-3
     - A clock leaf under a clock gate could miss the ``CONTROL`` write or the window close.
     - high
     - Each new register takes a leaf of ``core_clk_vote_regs``, which clocks the configuration
       registers. The script follows the leaf and the reference register's clock up through buffers only
       to the same root, and stops otherwise.
     - ECO log (root ``core_clk`` for all three); ``make eco1-clocks``; ``flat_fault``
   * - ECO-4
     - Long new nets and hold on the new paths could not be repaired without new cells.
     - medium
     - Islands are taken nearest their logic (96 to 169 um away), so no new net needs a buffer. No
       timing repair runs, and the new paths are timed on their own.
     - ``make eco1-paths``; slack and electrical checks of the revision's sign-off
   * - ECO-5
     - The plan named the nets by function, which leaves the byte 0 bit positions, the inverter's
       polarity and the strobes open.
     - medium
     - The plan gives ``packet_q[71:64]`` as byte 0, the inverter ``_0940_``, the write decode ``_0691_``
       (0 for a write of 0x10) and the strobes ``window_open`` (combinational) and ``window_close`` (the
       register that loads the closed copies).
     - equiv; ``flat_fault``
   * - ECO-6
     - ``STATUS`` bit 23 would miss the flat fault if it were loaded from the old line term.
     - medium
     - ``last_fault_q`` copies ``send_fault_q``, whose input the ECO changes, so both follow. The plan
       says so.
     - ``flat_fault`` (``STATUS`` bit 23 after each packet)
   * - ECO-7
     - Scan and the BIST do not test the new registers, their muxes or the flat gates.
     - medium
     - The interface and plan say so. No test at the pins can reach them either (ECO-17), so the unit
       testbenches drive the patched RTL and equiv proves the gates equal to it. No fault simulation
       was run.
     - unit tests of the revision; equiv; listed as open in the README
   * - ECO-8
     - "Flat" was not defined, nor its value when the line is not found.
     - medium
     - The interface defines it as a zero interpolation denominator along the distance or the angle,
       set whether or not the line was found.
     - ``flat_fault``; model tests
   * - ECO-9
     - The closed copy looked redundant, because no window seemed able to open before byte 0.
     - low
     - Kept: the banks are free 530 core cycles after a close and byte 0 leaves about 1,024 cycles after
       it, so a window of short lines can open in between. The plan gives the reason.
     - ``control_timing``
   * - ECO-10
     - The TAP tables and the transmit link's fault rule still gave release 1.1's values.
     - medium
     - The TAP map patch gives ``VERSION`` 0x2, and ``make eco-source`` writes the revision's tables from
       it into its copy of the interface and checks them against the patched RTL. The interface's
       Release 1.2 section gives the whole fault rule.
     - ``tap_map.py check`` in ``make eco-source``; hand-off register map of release 1.2
   * - ECO-11
     - Antenna and timing repair add cells, the fill blocks new wires, the spares are dont-touch, and the
       floorplan check fails once spares are used.
     - medium
     - The ECO mends antennas with jumpers only and runs no repair, lifts the dont-touch flags only for
       its edits, takes out and redoes the Metal1 to Metal5 fill, and counts cells before writing.
       ``make check-floorplan`` is not run on the revision, whose placement the frozen check compares.
     - frozen and goals of the revision's sign-off; ``make compare-base-layers``
   * - ECO-12
     - The equivalence check had no way to pair the spare flops with the RTL's registers.
     - medium
     - The new registers' output nets carry the resynthesized RTL's register names.
     - equiv of the revision's sign-off
   * - ECO-13
     - The exit from ``test_mode`` has no row of its own in the reset tables.
     - low
     - Release 1.1 behaviour, unchanged by the revision. The Release 1.2 table gives the exit's effect on
       ``FLAT_FAULT`` with ``rst_n``'s.
     - ``reset_in_packet``
   * - ECO-14
     - The row on the first cycle after each reset was wrong for ``trst_n``, which leaves the receive
       path running.
     - low
     - Separate rows for ``rst_n`` or a test-mode exit, and for ``trst_n`` alone.
     - ``reset_in_packet``
   * - ECO-15
     - A write in the exact cycle of a window open cannot be placed from the pins.
     - medium
     - The interface gives the internal rule and says that at the pins the order is free for a packet
       that ends less than 64 core cycles before the open.
     - ``control_timing``
   * - ECO-16
     - Software that already writes ``CONTROL`` bit 2 as 1 changes behaviour on release 1.2, and every
       reset but ``trst_n`` clears the bit.
     - low
     - The interface says both, and tells you to write ``CONTROL`` after every reset and to read
       ``IDCODE`` first.
     - ``reset_in_packet``
   * - ECO-17
     - A found line never has a flat peak: the peak unit replaces its peak only with a larger count and
       the lower angle wins a tie, so both lower neighbours of a non-zero peak are smaller and the
       denominator is positive. A flat family has every count at 0 and is not found, so ``tx_fault``
       is 1 already and ``FLAT_FAULT`` changes no pin.
     - medium
     - Built as asked, since the change itself is harmless and the patched RTL states it. The interface
       and plan say that it takes effect only with a peak unit that can flag a found line as flat. The
       new logic is verified by equiv against the patched RTL and by unit tests that drive found and
       flat peaks into ``prc_tx_link``. Mutants that no pin can show are killed there.
     - ``flat_fault`` (every pairing of ``FLAT_FAULT`` and a flat family); unit tests and mutants of the
       revision
   * - ECO-18
     - A window of short lines that closes before the last window's packet has ended stops the transmit
       link's assertion, and the interface did not forbid it.
     - low
     - Release 1.1 behaviour. The interface's Release 1.2 table says that a window must not close until
       the last packet has ended, 522 ``tx_clk`` cycles after its ``tx_mark``.
     - ``control_timing`` (next window open at byte 0, closing after the packet)
   * - PR-1
     - One gate serves both read-data registers of an SRAM wrapper, but the savings were counted as if
       port B had a gate of its own, idle outside the BIST. The line buffers are then idle in 0.667 of
       the cycles, not 0.833, and a dense-edge print reads every bank and line buffer in every cycle.
     - low
     - The gate opens only after a read (``A_MEN``, or a BIST read on either port), since port B never
       reads in function. The table gives 1.78 and 1.83 mW for the two groups and no saving at a
       dense-edge print, 11.7 mW in all there.
     - lockstep SRAM wrapper bench ``sram_gating``; the power check of release 2.0
   * - PR-2
     - The gate savings include the leaf buffers of the ``sg13g2_buf_16`` tree, which the smaller tree
       already cuts, so both measures counted about 2 mW twice.
     - low
     - The plan gives the two measures apart: about 9 mW from the tree and about 12 mW from the gates
       on the new tree.
     - ``make power-breakdown`` on the release 2.0 build
   * - PR-3
     - A register behind a gate sees its clock later than an ungated register of the same tap by the
       gate and its first subtree stages, so a shift hop or a functional path from an ungated into a
       gated register loses that much hold margin, and the plan gave no rule for it.
     - medium
     - Those paths are timed in every mode and corner by sign-off and closed by the hold repair, as the
       Kalman filter's gates are. The chains cross the boundary within one tree, so no lockup latch is
       needed. ``make check-clocks`` reports each gate's insertion delay against its tap.
     - sign-off hold in shift and func at the fast corner; ``make check-clocks``; ``make
       check-hold-area`` against 8%
   * - PR-4
     - The drop was to be shown at release 1.1's total power with the difference put at the banks, but
       static drop is per node: instances that the gates slow down elsewhere would be modelled at
       their gated activity.
     - medium
     - The drop is shown on a copy of the final database with every new gate's enable tied high, which
       clocks every register in every cycle with the function unchanged, under the unchanged power
       settings.
     - ``make ir-bound``, within 1.6%
   * - PR-5
     - The plan said that scan tests the enable logic, but a stuck-at-1 enable changes nothing but power
       and a stuck-at-0 enable of an SRAM wrapper's gate only makes its register hold the macro's
       output, which scan cannot predict.
     - low
     - The plan lists both as untested by scan. The memory BIST sees a stuck-at-0 wrapper enable, and
       the unit benches check every gate's enable.
     - unit benches' gate checks and ``scripts/gate_mutants.py``; ``mbist``
   * - PR-6
     - The plan placed the configuration registers in the south band, on the vote channel's tap and in
       the north band, three different places.
     - low
     - The floorplan table drops them from the south band, and Gates in the clock trees gives their
       channels from the release 1.2 placement (north band and vote channel).
     - ``make check-clocks`` on release 2.0 (gate copies per channel)
   * - PR-7
     - The 1,053-cycle correction latency was claimed unchanged but defined nowhere in the plan.
     - low
     - The plan names the bench's measurement (last byte of the closing line at the receive pins to the
       first correction byte at the transmit pins) and the 1,024 cycles from ``tx_mark`` to ``tx_valid``.
     - every bench run (``bench_latency_cycles``); ``make check-latency`` on the final netlist
   * - PR-8
     - The power report's change counts miss registers that change outside the candidate enables (the
       peak unit's ``measure_valid`` falls after every result pass), so they prove no enable.
     - low
     - The enables rest on the unit benches, which compare every output of the gated unit with the
       ungated one in every cycle. The report says that its counts cover only the registers listed.
     - lockstep unit benches
   * - PR-9
     - The BIST gate's enable in the table lacked the ``reset_age`` term. Without it the gate closes when
       the reset is released while ``reset_age`` still holds ones, the next start finds the state forced
       to ``IDLE`` and the run never ends.
     - low
     - The table's enable includes ``reset_age`` not yet clear.
     - lockstep BIST bench ``mbist_gating`` (a start after a reset of 8 core cycles) and its mutant
       without the term
