Portolan-PRC design review
==========================

The plan was reviewed twice against the requirements by working concrete cases through it. Each row below
is a fault that the review could show, with the fix that is now in the specification and the test or run
that covers it. Bench runs are named by their ``+test=`` argument. Rows LR-1 to LR-6 come from a review
of the closure layout ahead of release 1.1.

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
     - The ECO stage repairs with the fill's capacitance, and ``make fill-timing`` times the finished
       layout with its fill extracted as grounded metal in every ``make signoff``.
     - ``make fill-timing``, ``check-fill-faults``; run record "Metal fill in the sign-off timing"
   * - LR-6
     - The closure layout was built across three commits, so no single run from one commit made it.
     - high
     - Release 1.1 comes from one uninterrupted ``make signoff`` on a clean checkout of one commit.
     - run record "Release 1.1" (commit 721fde2)
