Portolan-PRC interface
======================

Portolan-PRC takes line-scan camera lines from the press's frame grabber over the receive link, finds
the registration mark of each label, and sends one correction packet per label to the die servo drive
over the transmit link. A JTAG port gives access to scan set-up, the memory BIST and status. This
document gives everything that you can see at the pins and registers. The internal design is in the
plan (Portolan-PRC plan).

Pins
----

All signal pins are 3.3 V I/O cells of the kit. The core supply is 1.2 V.

================  =========  ======  ==================================================================
pin               direction  side    function
================  =========  ======  ==================================================================
``clk``           in         north   core clock, 120 MHz (25 MHz in scan shift)
``rst_n``         in         north   chip reset, active low, asynchronous assertion
``scan_en``       in         north   scan shift enable while ``test_mode`` is 1, ignored while it is 0
``rx_clk``        in         west    receive clock forwarded by the frame grabber, 100 MHz
``rx_valid``      in         west    receive byte valid
``rx_data[7:0]``  in         west    receive byte; scan inputs 0 to 7 while ``test_mode`` is 1
``tx_clk``        out        east    forwarded transmit clock, core clock divided by two
``tx_valid``      out        east    transmit byte valid
``tx_mark``       out        east    mark strobe, one ``tx_clk`` cycle at each window close
``tx_fault``      out        east    measurement fault of the last correction packet
``tx_data[7:0]``  out        east    transmit byte; scan outputs 0 to 7 while ``test_mode`` is 1
``tck``           in         south   JTAG test clock, up to 10 MHz
``tms``           in         south   JTAG test mode select
``tdi``           in         south   JTAG test data in
``tdo``           out        south   JTAG test data out, driven at all times, valid in Shift-IR and Shift-DR
``trst_n``        in         south   JTAG reset, active low, asynchronous
================  =========  ======  ==================================================================

Timing at the pins
------------------

==========================  =========================================================================
interface                   budget
==========================  =========================================================================
receive inputs              valid from 1.0 ns to 4.5 ns after each rising edge of ``rx_clk``
transmit outputs            ``tx_*`` stable from 7.5 ns before to 1.0 ns after each rising edge of
                            ``tx_clk``, into 10 pF
``tdi``, ``tms``            driven by the probe on the falling edge of ``tck``, valid 40 ns later
``tdo``                     changes on the falling edge of ``tck``, valid 45 ns after it
==========================  =========================================================================

The transmit data change one core half-cycle (4.17 ns) after ``tx_clk`` rises, so the drive samples each
byte on the rising edge of ``tx_clk`` with 12.5 ns of setup and 4.17 ns of hold before pad delays. The
probe must strobe ``tdo`` one ``tck`` period after the falling edge that launches it, as IEEE 1149.1
allows, because the next rising edge leaves too little time for the output pad.

Resets
------

``rst_n`` resets the core, receive and transmit domains and clears the test set-up (``SCAN_SETUP`` and
``MBIST_CTRL``). ``trst_n`` resets the TAP controller and also clears the test set-up. Neither reset
needs a running clock to assert, and the chip has no power-on reset, so a board must pulse ``rst_n``
after power-up.

==========  ================================================  ==============================================================================================================================================================================
reset       minimum low time                                  release
==========  ================================================  ==============================================================================================================================================================================
``rst_n``   8 ``clk`` cycles (66.7 ns), with ``clk`` running  core domain at the second rising edge of ``clk`` after ``rst_n`` rises, receive domain two ``rx_clk`` edges later, transmit domain two ``tx_clk`` cycles after the core domain
``trst_n``  20 ns                                             the TAP is in Test-Logic-Reset with ``IDCODE`` selected, and ``tdo`` is driven low
==========  ================================================  ==============================================================================================================================================================================

The minimum length of ``rst_n`` lets the transmit output registers, which take their reset synchronously,
see a clock edge while the reset is held, and lets the memory BIST stop with its enables in order.

The transmit divider restarts two core cycles after the core domain is released, so ``tx_clk`` is high
after the falling edge of ``clk`` that follows the fourth rising edge after ``rst_n`` rises, falls at the
next falling edge and toggles on every falling edge from then on, whatever its phase during the reset.

What each reset does on its own:

- ``rst_n`` alone, with ``trst_n`` high and ``tck`` stopped: every functional register returns to its reset
  value, ``test_mode`` and the BIST run bit are cleared, and a BIST run in progress is stopped. The TAP
  state and instruction are kept.
- ``trst_n`` alone, or five rising edges of ``tck`` with ``tms`` high: the TAP goes to Test-Logic-Reset, ``test_mode`` and the BIST run bit are cleared. A BIST
  run in progress is stopped and the chip clears the banks before the next window. Received lines, the
  filter state and the configuration are kept.
- Leaving ``test_mode`` (by ``SCAN_SETUP``, ``trst_n`` or ``rst_n``) resets the core, receive and transmit
  domains exactly as ``rst_n`` does, because every functional register holds scan data at that point.

No port accepts a transfer while the logic behind it is in reset:

- Receive: bytes are dropped until the receive domain has left reset, and then until ``rx_valid`` has
  been low for one ``rx_clk`` cycle. A packet is accepted if its first byte is sampled on the fifth
  rising edge of ``rx_clk`` after ``rst_n`` rises or later, with ``rx_valid`` low on the edge before.
- Transmit: ``tx_valid``, ``tx_mark`` and ``tx_fault`` are 0 and ``tx_data`` is 0 from the first ``tx_clk``
  cycle after ``rst_n`` falls until the first correction packet. A packet that is being sent when
  ``rst_n`` falls is cut short at a byte boundary. ``tx_clk`` keeps running during reset, and no phase of
  it is ever shorter than one core cycle.
- JTAG: the TAP accepts ``tms`` on the first rising edge of ``tck`` after ``trst_n`` rises.

After every release of the core domain, every end or abort of a BIST run and every exit from
``test_mode``, the chip clears the accumulator banks in 512 core cycles and then produces no edge point
for a line until the four lines received before it were complete, because the line buffers still
hold old data. The first edge points after a reset therefore belong to centre line 2, found while line 4
is received.

Receive link
------------

Each rising edge of ``rx_clk`` with ``rx_valid`` high carries one byte. A packet is a run of bytes on
consecutive edges; one edge with ``rx_valid`` low ends it. The first byte gives the packet type.

=========  ===========  =======================================================================
type       length       contents after the type byte
=========  ===========  =======================================================================
``0x4C``   2,049        line: pixels 0 to 2,047, one byte each, 0 is black
``0x54``   5            time stamp: encoder count at the label's trigger, 32 bits, MSB first
``0x43``   4            configuration write: register address, data bits 15:8, data bits 7:0
=========  ===========  =======================================================================

Lines are numbered from 0 after each time stamp packet and after a core reset. The number counts every
line packet, short or long, and saturates at 4,095. Window positions count in these numbers, so one line
at the encoder's trigger gives one time stamp per label.

Malformed packets are handled as follows, and each one adds 1 to the receive error count.

- An unknown type byte: the packet is ignored.
- A short line: the pixels received stand and the line ends early. It counts as a line, but not as a
  complete one.
- A short time stamp or configuration packet: ignored.
- A long packet of any type: the bytes after its defined length are ignored and the rest is used.
- A configuration write to an address that has no register: ignored.

The link carries at most one byte per 10 ns and the core takes one byte per core cycle, so the chip
never drops a byte for lack of room. While the memory BIST owns the macros, line packets are dropped
whole, and time stamp and configuration packets are taken as usual.

The edge unit takes one pixel and the vote unit one edge point in every core cycle without a stall.
Only a line end takes a cycle of its own, so a line of 2,048 pixels passes the edge unit in 2,049 core
cycles. At the pins the link delivers at most 0.83 pixels per core cycle, so the chip never builds a
backlog. The figures ``bench_pixels_per_cycle`` and ``bench_edges_per_cycle`` of the chip testbench show
exactly that (1.0 means no backlog at the link's full rate), and the unit testbenches of the edge and
vote units measure the full rate of 1.0 over a whole window of the largest size.

Configuration registers
-----------------------

Configuration packets write 16-bit registers. Unused high bits are ignored. A write reaches the staging
copy at once. At each window open the whole staging copy is copied into the active copy, which the edge
and vote units use during the window. At each window close the active copy is copied once more, and the
peak, interpolation, filter and transmit steps of that window use this copy. A write therefore takes
effect at the next window open, and never changes a window that is open or still being computed. A
write in the same core cycle as a window open takes effect at the window after.

=======  ===================  ===========  ======================================================
address  register             reset        meaning
=======  ===================  ===========  ======================================================
0x00     ``WIN_LINE_START``   8            first centre line of the window, bits 11:0
0x01     ``WIN_LINE_COUNT``   32           lines in the window, bits 7:0, 1 to 224; 0 opens none
0x02     ``WIN_PIX_START``    896          first pixel of the window, bits 10:0
0x03     ``WIN_PIX_WIDTH``    192          pixels in the window, bits 7:0, 1 to 224
0x04     ``EDGE_THRESHOLD``   24           smallest gradient magnitude of an edge point, bits 7:0
0x05     ``MIN_VOTES``        32           smallest peak count that counts as a found line
0x06     ``EXPECT_CROSS``     0x0200       expected cross-web line position, signed, 1/16 pixel
0x07     ``EXPECT_ALONG``     0x0600       expected along-web line position, signed, 1/16 pixel
0x08     ``DIE_REF``          0x0000       time stamp count of zero die offset, bits 15:0
0x09     ``KF_Q_PRINT``       0x0010       process noise of the print offset, 1/256 pixel squared
0x0A     ``KF_Q_RATE``        0x0004       process noise of the print offset rate
0x0B     ``KF_Q_DIE``         0x0010       process noise of the die offset
0x0C     ``KF_Q_WEB``         0x0010       process noise of the web offset
0x0D     ``KF_R_PRINT``       0x0100       measurement noise of the print offset, 1/256 pixel squared
0x0E     ``KF_R_DIE``         0x0100       measurement noise of the die offset
0x0F     ``KF_R_WEB``         0x0100       measurement noise of the web offset
0x10     ``CONTROL``          0x0001       bit 0 ``WINDOW_ENABLE``; bit 1 ``FILTER_RESET``; bit 2
                                           ``FLAT_FAULT`` (see Flat fault)
=======  ===================  ===========  ======================================================

``FILTER_RESET`` written as 1 restarts the filter from its initial state at the next window's update. It
clears itself in the staging copy at the window open that copies it. A window aborted after it copied
``FILTER_RESET`` loses the restart (bit 5 of the next packet is 0), so write it again.

Mark windows
------------

A window covers centre lines ``WIN_LINE_START`` to ``WIN_LINE_START + WIN_LINE_COUNT - 1`` and pixels
``WIN_PIX_START`` to ``WIN_PIX_START + WIN_PIX_WIDTH - 1``. It opens when the edge unit starts on its first
centre line and closes when the edge unit has finished its last one. A centre line is finished two lines
after it is received, because the gradient and the thinning need the lines on both sides of it. Seen at
the pins, a window opens with the first byte of line ``WIN_LINE_START + 2`` and closes with the last byte
of line ``WIN_LINE_START + WIN_LINE_COUNT + 1``, and time stamps and configuration writes act in the order
in which they arrive. Inside the chip every event follows the pins by the edge unit's pipeline delay.

A window is skipped (it does not open, takes no vote and gives no correction packet) when its first
centre line starts while ``WINDOW_ENABLE`` is 0, while another window is open or closing, while the banks
are being scanned or cleared, or while the memory BIST owns the macros. An open window is aborted (its
votes are cleared and no correction packet follows) when a time stamp packet arrives or the memory BIST
takes the macros. Each skipped or aborted window adds 1 to the skipped window count. The scan after a
close takes 530 core cycles, so the next window must start at least one line after the previous close,
which one window per label always gives.

Transmit link
-------------

Each window that closes gives one correction packet: ``tx_valid`` is high for ten consecutive ``tx_clk``
cycles, one byte each, and low between packets. ``tx_data`` is 0 while ``tx_valid`` is low.

====  ======================================================================================
byte  contents
====  ======================================================================================
0     status: bit 0 cross-web line found, bit 1 along-web line found, bit 2 cross-web peak
      flat, bit 3 along-web peak flat, bit 4 die measurement taken, bit 5 filter restarted
1-4   phase correction, signed Q16.16 lines, MSB first
5-6   web offset, signed Q8.8 pixels, MSB first
7     cross-web line skew, signed, 1/16 degree from the family's nominal angle
8     along-web line skew, signed, 1/16 degree from the family's nominal angle
9     number of correction packets sent since the last core reset, modulo 256
====  ======================================================================================

The skew is the interpolated angle of the strongest line less the family's nominal angle,
``angle16 - 16 ((ANGLES - 1) div 2)`` in the plan's terms, which lies within -72 to 72 for up to nine
angles.

``tx_mark`` is high for exactly one ``tx_clk`` cycle. It rises on the first rising edge of ``tx_div`` (the
transmit clock inside the chip) at or after the core cycle in which the window closes. ``tx_valid`` rises
exactly 512 ``tx_clk`` cycles (1,024 core cycles) after ``tx_mark`` rises, whatever the data, because the
drive's phase loop assumes a constant measurement delay. ``tx_fault`` changes with byte 0 of each packet.
It is 1 when either line was not found, and it keeps its value until the next packet.

The delay from the last byte of line ``WIN_LINE_START + WIN_LINE_COUNT + 1`` at the ``rx_*`` pins to the
first correction byte at the ``tx_*`` pins is at most 1,100 core cycles.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which captures ``0101``. Instructions and
data shift LSB first. A new instruction takes effect on the falling edge of ``tck`` in Update-IR, and a
data register is written on the falling edge of ``tck`` in Update-DR. ``tdo`` changes on the falling edge
of ``tck`` and is driven at all times by a plain output pad. It carries the instruction or data register
only in Shift-IR and Shift-DR, so mask it in every other state, and do not wire it to the ``tdo`` of another
device. The chip has no boundary-scan register, so EXTEST and SAMPLE/PRELOAD are not provided.

.. tap_map instructions: generated by scripts/tap_map.py from doc/tap_registers.toml

================  ==========  ====  =========================================  ================
instruction       code        bits  Capture-DR loads                           Update-DR writes
================  ==========  ====  =========================================  ================
``IDCODE``        0x1         32    0x35052001                                 nothing
``SCAN_SETUP``    0x2         1     ``TEST_MODE``                              ``TEST_MODE``
``MBIST_CTRL``    0x3         1     ``RUN``                                    ``RUN``
``MBIST_STATUS``  0x4         14    ``DONE``, ``BUSY`` and ``FAIL`` through    nothing
                                    ``tck`` synchronizers
``STATUS``        0x5         32    chip status through ``tck`` synchronizers  nothing
``BYPASS``        0xF, 0x0,   1     0                                          nothing
                  0x6 to 0xE
================  ==========  ====  =========================================  ================

.. tap_map end

``IDCODE`` is selected in Test-Logic-Reset. A read-only register captures its value in Capture-DR and
ignores what is shifted in. ``SCAN_SETUP`` and ``MBIST_CTRL`` capture their present value, so a scan shifts
out the old value, and Update-DR writes the last bit shifted in. A path from Capture-DR to Update-DR
without Shift-DR writes the captured value back and changes nothing. ``TEST_MODE`` and ``RUN`` are cleared
by ``rst_n``, by ``trst_n`` and on every falling edge of ``tck`` in Test-Logic-Reset.

The reset column below gives each field's value after ``rst_n``. ``MBIST_STATUS`` has 2 + 5 + ``ANGLES``
bits, which is 14 with the planned seven angles, and its ``FAIL`` bits follow the macros in the order
``pix0``, ``pix1``, ``mag0``, ``mag1``, ``dir``, ``bank0`` to the last bank.

.. tap_map fields: generated by scripts/tap_map.py from doc/tap_registers.toml

================  =====  =================  ======  ===========  ===========================================================
register          bits   field              reset   access       meaning
================  =====  =================  ======  ===========  ===========================================================
``IDCODE``        31:28  ``VERSION``        0x3     constant     version
``IDCODE``        27:12  ``PART``           0x5052  constant     part number
``IDCODE``        11:1   ``MANUFACTURER``   0x000   constant     manufacturer identity
``IDCODE``        0      ``ONE``            1       constant     fixed 1
``SCAN_SETUP``    0      ``TEST_MODE``      0       read, write  1 selects scan test, in which every domain runs on ``clk``
                                                                 with its reset held released
``MBIST_CTRL``    0      ``RUN``            0       read, write  a change from 0 to 1 starts a run, a change to 0 that the
                                                                 core sees at least six ``clk`` edges before ``DONE`` aborts
                                                                 it
``MBIST_STATUS``  0      ``DONE``           0       read only    the last run completed, kept until the next start or core
                                                                 reset
``MBIST_STATUS``  1      ``BUSY``           0       read only    the memory BIST owns the macros
``MBIST_STATUS``  2      ``FAIL_PIX0``      0       read only    ``pix0`` failed
``MBIST_STATUS``  3      ``FAIL_PIX1``      0       read only    ``pix1`` failed
``MBIST_STATUS``  4      ``FAIL_MAG0``      0       read only    ``mag0`` failed
``MBIST_STATUS``  5      ``FAIL_MAG1``      0       read only    ``mag1`` failed
``MBIST_STATUS``  6      ``FAIL_DIR``       0       read only    ``dir`` failed
``MBIST_STATUS``  13:7   ``FAIL_BANK``      0       read only    bit 7 + k: ``bank`` k failed
``STATUS``        7:0    ``ERROR_COUNT``    0       read only    receive error count, saturating at 255
``STATUS``        15:8   ``CLOSED_COUNT``   0       read only    windows closed, counting modulo 256
``STATUS``        19:16  ``SKIPPED_COUNT``  0       read only    windows skipped or aborted, saturating at 15
``STATUS``        20     ``TEST_MODE``      0       read only    ``TEST_MODE`` of ``SCAN_SETUP``
``STATUS``        21     ``BIST_OWNS``      0       read only    the memory BIST owns the macros
``STATUS``        22     ``BANKS_BUSY``     1       read only    the peak unit scans or clears the banks, one core cycle
                                                                 late; 0 while the March runs
``STATUS``        23     ``LAST_FAULT``     0       read only    ``tx_fault`` as last sent
``STATUS``        31:24  ``RESERVED``       0       read only    always 0
``BYPASS``        0      ``BYPASS``         0       read only    one-bit delay from ``tdi`` to ``tdo``
================  =====  =================  ======  ===========  ===========================================================

.. tap_map end

``MBIST_STATUS`` and ``STATUS`` come from the core clock domain through one two-flop ``tck`` synchronizer
for each bit. A capture therefore shows the core's value from two rising edges of ``tck`` before
Capture-DR, and a count that changes in that time can read as a mix of its old and new values. Read
``STATUS`` while the link is idle for a consistent value. ``trst_n`` clears the synchronizers, and the two
rising edges of ``tck`` after it pass 0. An instruction load takes longer than that, so every capture after
an instruction load shows the core's values. While ``TEST_MODE`` is 1, every ``STATUS`` field except
``TEST_MODE`` has no meaning.

Memory BIST
-----------

A change of ``RUN`` from 0 to 1 starts March C- on all twelve macros in parallel through their own BIST
ports, first writing through port B and reading through port A, then the other way round. ``RUN`` reaches
the core through a two-flop ``clk`` synchronizer. ``BUSY`` (and ``STATUS`` bit 21) is 1 while the BIST owns
the macros. At the end ``DONE`` is set, ``FAIL`` holds one bit per macro, the macros return to their
functional ports and the banks are cleared. ``BUSY`` falls on the ``clk`` edge that sets ``DONE``, and
``FAIL`` is final two cycles before that edge, so a capture that shows ``DONE`` at 1 also shows the final
``FAIL`` bits. ``DONE`` and ``FAIL`` keep their values through later writes of ``RUN``, through ``trst_n`` and
through Test-Logic-Reset. The next start clears them, and so does a core reset (``rst_n`` or an exit from
test mode). Run the BIST with ``clk`` at 120 MHz and ``TEST_MODE`` at 0.

A run that starts with no bank scan in progress and no window open takes exactly 20,493 core cycles, from
the ``clk`` edge at which the output of ``RUN``'s synchronizer rises, the second rising edge of ``clk`` after
the falling edge of ``tck`` in Update-DR (the third if its first stage resolves late), to the edge that sets
``DONE``.
Otherwise the start first waits, with ``BUSY`` still 0, for the bank scan to end. It then takes the macros,
which cuts the line being received and aborts an open window, and lets the clear pass of that window finish
before the March begins. Note that every core release is followed by a clear pass (``STATUS`` bit 22), so a
start in the first 512 core cycles after a reset also waits.

A run starts only on a change of ``RUN`` that the core sees. A write of 1 while ``RUN`` is already 1 does
nothing, so after ``DONE`` write ``RUN`` as 0 and then as 1 to start again. ``RUN`` must stay 0 for at
least 8 core cycles between the two writes, or the start can be lost. With ``tck`` at up to 10 MHz, two
Update-DR states are at least four ``tck`` cycles apart, so any two writes meet this.

Clearing ``RUN`` (by the TAP, ``trst_n`` or Test-Logic-Reset) aborts the run when the output of ``RUN``'s
synchronizer falls at least six ``clk`` edges before the edge that would set ``DONE``. A later clear finds the
March finished, and the run ends with ``DONE`` at 1 and the final ``FAIL`` bits. After an abort ``DONE`` stays
0, ``FAIL`` holds whatever faults were found before the stop and has no meaning, and the macros return to
their functional ports in order. A core reset aborts a run in the same way and also clears ``FAIL``. Every
abort after the BIST has taken the macros is followed by a clear pass of the banks.

When the scan of a closed window ends and ``STATUS`` bit 22 falls, the peak unit works on that window for
27 more core cycles, and a clear pass requested in that time waits until it has finished. If you start a
run during the scan of a closed window and the core sees ``RUN`` cleared within 10 core cycles of the run
taking the macros, bit 22 therefore rises again and falls on the 1,074th or 1,075th rising edge of ``clk``
after the one at which ``tx_mark`` rises, depending on the phase of ``tx_div`` at the close.

Scan test
---------

Set ``TEST_MODE`` through ``SCAN_SETUP`` with ``rst_n`` high, then drive ``scan_en`` and the scan data on
``rx_data[7:0]``, and read ``tx_data[7:0]``, with ``clk`` at up to 25 MHz in shift and 120 MHz in capture.
Every functional register is clocked from ``clk`` while ``TEST_MODE`` is 1, and the domain resets are held
released, so keep ``rst_n`` high throughout. The TAP's own registers and the reset synchronizers are not
on the chains. The chain order is delivered with the final netlist.

The tester must drive ``scan_en``, ``rx_valid`` and ``rx_data[7:0]`` 4.5 ns after each rising edge of
``clk`` at the pads and hold them for the rest of the cycle, in shift and in capture. Run the cycles in
which ``scan_en`` rises or falls at the shift rate, and hold it low through the cycles at 120 MHz. In
shift, strobe the transmit pads at most 16 ns before the next rising edge, and ``tx_clk`` before the next
falling edge, since its flop changes on the falling edge. The transmit pads are not strobed in capture,
because the captured state is read through the scan outputs in the next shift. Register paths are timed
at the full 120 MHz, and the ``scan_en`` change at the shift rate.

Test sequences
--------------

The two sequences below start from any state. Each step that loads an instruction goes through Shift-IR
from Run-Test/Idle and returns to Run-Test/Idle, and each scan goes through Capture-DR, Shift-DR and
Update-DR.

To run the memory BIST and read its result:

====  ===================================================  ===================================================
step  action                                               expected
====  ===================================================  ===================================================
1     Hold ``rst_n`` low for at least 8 ``clk`` cycles     TAP in Test-Logic-Reset with ``IDCODE`` selected,
      with ``clk`` at 120 MHz, then pulse ``trst_n`` low   ``RUN`` 0.
      for at least 20 ns.
2     Load ``MBIST_CTRL`` (0x3) and scan 1 bit of 1        Shifted out 0. ``RUN`` rises on the falling edge of
      through Update-DR.                                   ``tck`` in Update-DR.
3     Load ``MBIST_STATUS`` (0x4) and repeat 14-bit scans  ``DONE`` 0. ``BUSY`` reads 1 once the March has
      of 0.                                                begun, after the bank clear that follows the reset.
4     Stop when ``DONE`` (bit 0) reads 1.                  ``DONE`` within about 21,000 core cycles of step 2
                                                           (the 20,493-cycle run, after the bank clear if one
                                                           is still in progress). If it still reads 0 after
                                                           50,000 core cycles, the specification's limit, the
                                                           part fails.
5     Check ``FAIL`` (bits 13:2).                          The capture reads 0x0001 on a good part. A 1 in bit
                                                           2 + m marks macro m in ``FAIL`` order as failed.
6     Load ``MBIST_CTRL`` and scan 1 bit of 0.             Shifted out 1. ``DONE`` and ``FAIL`` are kept, and
                                                           the next run can start.
====  ===================================================  ===================================================

To enter and leave scan test:

====  ==================================================  ===================================================
step  action                                              expected
====  ==================================================  ===================================================
1     Keep ``rst_n`` and ``trst_n`` high and ``clk``      Functional mode.
      running. Leave the BIST idle (``RUN`` 0, ``BUSY``
      0).
2     Load ``SCAN_SETUP`` (0x2), scan 1 bit of 1 through  ``TEST_MODE`` is 1 from the falling edge of ``tck``
      Update-DR and go to Run-Test/Idle.                  in Update-DR. ``STATUS`` bit 20 reads 1.
3     Keep the TAP in Run-Test/Idle (``tms`` low) with    Test-Logic-Reset, ``trst_n`` or ``rst_n`` would end
      ``tck`` running or stopped.                         test mode.
4     Shift and capture on ``clk`` as described in Scan   Chain outputs on ``tx_data[7:0]``.
      test.
5     Set ``scan_en`` low and ``clk`` to 120 MHz, then    Shifted out 1. The core, receive and transmit
      scan 1 bit of 0 into ``SCAN_SETUP``.                domains are reset and released in order, as after
                                                          ``rst_n``.
6     Wait until ``STATUS`` bit 22 reads 0, or 600 core   Banks cleared, every register at its reset value,
      cycles.                                             ready for traffic.
====  ==================================================  ===================================================

Where requests meet
-------------------

On the links and the windows:

========================================================  =============================================
case                                                      outcome
========================================================  =============================================
configuration write while a window is open or computed    staging only; takes effect at the next open
configuration write in the cycle of a window open         takes effect at the window after
window first line while the banks are scanned or cleared  window skipped, skipped count + 1
votes to a bin whose update is still in flight            every vote counts; the order is free
many edge points on one bin                               count saturates at 65,535
time stamp while a window is open                         window aborted, line numbers restart at 0
``rst_n`` in the middle of a received packet              packet lost; bytes dropped until ``rx_valid``
                                                          is low for one cycle after the release
``rst_n`` in the middle of a correction packet            ``tx_valid`` falls at the next byte boundary;
                                                          the drive must discard a packet of under 10
                                                          bytes
========================================================  =============================================

On the TAP and the memory BIST:

+--------------------------------------------------------------+----------------------------------------------------------+
| case                                                         | outcome                                                  |
+==============================================================+==========================================================+
| BIST start during a bank scan                                | the start waits for the scan to end, with ``BUSY`` at 0  |
+--------------------------------------------------------------+----------------------------------------------------------+
| BIST start while a line is received or a window is open      | line cut, window aborted, and the March begins after the |
|                                                              | window's clear pass                                      |
+--------------------------------------------------------------+----------------------------------------------------------+
| BIST start in the first 512 core cycles after a core release | the start waits for the clear pass that follows the      |
|                                                              | release                                                  |
+--------------------------------------------------------------+----------------------------------------------------------+
| ``RUN`` written as 1 while it is already 1                   | nothing, because a run needs a change from 0 to 1        |
+--------------------------------------------------------------+----------------------------------------------------------+
| ``RUN`` written as 0 and again as 1 within 8 core cycles     | run aborted, and the new start can be lost (not possible |
|                                                              | with ``tck`` at up to 10 MHz)                            |
+--------------------------------------------------------------+----------------------------------------------------------+
| ``RUN`` written as 0 after ``DONE``                          | ``DONE`` and ``FAIL`` kept                               |
+--------------------------------------------------------------+----------------------------------------------------------+
| ``RUN`` cleared, ``trst_n`` or Test-Logic-Reset during a     | run aborted, ``DONE`` 0, ``FAIL`` without meaning, banks |
| run, seen by the core at least six ``clk`` edges before      | cleared                                                  |
| ``DONE``                                                     |                                                          |
+--------------------------------------------------------------+----------------------------------------------------------+
| ``rst_n`` during a run                                       | run aborted, ``RUN``, ``DONE`` and ``FAIL`` cleared,     |
|                                                              | banks cleared after the release                          |
+--------------------------------------------------------------+----------------------------------------------------------+
| ``trst_n`` or Test-Logic-Reset after ``DONE``                | ``RUN`` cleared, ``DONE`` and ``FAIL`` kept              |
+--------------------------------------------------------------+----------------------------------------------------------+
| ``rst_n`` after ``DONE``                                     | ``DONE`` and ``FAIL`` cleared, so read the result first  |
+--------------------------------------------------------------+----------------------------------------------------------+
| ``SCAN_SETUP`` written as 1 during a run                     | the run goes on in test mode until the first scan shift  |
|                                                              | overwrites it. Leaving test mode resets the core, which  |
|                                                              | ends the run and clears ``DONE`` and ``FAIL``. ``RUN``   |
|                                                              | stays 1, so the next run needs ``RUN`` written as 0 and  |
|                                                              | then 1. Clear ``RUN`` and wait for ``BUSY`` at 0 before  |
|                                                              | you set ``TEST_MODE``.                                   |
+--------------------------------------------------------------+----------------------------------------------------------+
| ``rst_n`` in the middle of a TAP scan                        | TAP state and instruction kept, ``TEST_MODE`` and        |
|                                                              | ``RUN`` cleared at once. The Update-DR that ends the     |
|                                                              | scan still writes the bit shifted in.                    |
+--------------------------------------------------------------+----------------------------------------------------------+
| ``trst_n`` in the middle of a TAP scan                       | scan lost, Test-Logic-Reset with ``IDCODE`` selected,    |
|                                                              | ``TEST_MODE`` and ``RUN`` cleared                        |
+--------------------------------------------------------------+----------------------------------------------------------+
| Update-DR of ``SCAN_SETUP`` or ``MBIST_CTRL`` while          | nothing is written                                       |
| ``rst_n`` is low                                             |                                                          |
+--------------------------------------------------------------+----------------------------------------------------------+
| Capture-DR of ``MBIST_STATUS`` as a run ends                 | ``DONE`` and ``BUSY`` change on one ``clk`` edge but are |
|                                                              | synchronized apart, so one capture can show both at 0 or |
|                                                              | both at 1. Poll until ``DONE`` reads 1.                  |
+--------------------------------------------------------------+----------------------------------------------------------+
| Capture-DR of ``STATUS`` while a count changes               | the count can read as a mix of its old and new values    |
+--------------------------------------------------------------+----------------------------------------------------------+

Flat fault
----------

``CONTROL`` bit 2, ``FLAT_FAULT``, reset 0, lets the drive refuse an interpolated position whose peak is
flat through ``tx_fault`` alone. A family's peak is flat (byte 0 bit 2 or bit 3) when the interpolation's
denominator ``2 c0 - c- - c+`` is 0 along the distance or along the angle, where ``c0`` is the peak count
and ``c-`` and ``c+`` its two neighbours. The flat bit is set whether or not the line was found.

- It is written like bits 0 and 1: a write of ``CONTROL`` reaches the staging copy at once, the window
  open copies it into the active copy, and the window close copies it once more for the window's
  packet. Unlike ``FILTER_RESET`` it does not clear itself.
- For a window that opened with ``FLAT_FAULT`` at 1, its packet's ``tx_fault`` is 1 when either line was
  not found (byte 0 bit 0 or bit 1 at 0), as before, and also when byte 0 bit 2 or bit 3 is 1. For a
  window that opened with ``FLAT_FAULT`` at 0, ``tx_fault`` is 1 only when a line was not found, as in
  release 1.1. Byte 0 itself is the same in both cases.
- ``STATUS`` bit 23, ``LAST_FAULT``, follows ``tx_fault`` as before, so it also shows the flat fault.
- The peak unit gives a flat peak only in a family whose counts are all 0, and that family's line is
  then not found. A later count replaces the peak only when it is larger, and the lower angle wins a
  tie, so both lower neighbours of a non-zero peak are smaller than it and the denominator is positive. Byte 0 bit 2 therefore comes with bit 0 at 0, and
  bit 3 with bit 1 at 0, and ``tx_fault`` is already 1 for such a packet. ``FLAT_FAULT`` thus changes no
  pin. It takes effect only with a peak unit that can flag a found line as flat.
- Every reset but ``trst_n`` clears ``FLAT_FAULT``. Write ``CONTROL`` with all the bits that you use
  (0x0005 for a running press with the flat fault) after every reset, before the first window, and read
  ``IDCODE`` first to see which release the chip is (Releases).

============================================================  ========================================================
case                                                          outcome
============================================================  ========================================================
``CONTROL`` write in the core cycle of a window open          the open takes the old ``FLAT_FAULT``; the new value
                                                              takes effect at the window after, as for bits 0 and 1
``CONTROL`` packet ending before the first byte of line        the write takes effect at that window; a packet after
``WIN_LINE_START + 2``, seen at the pins                      that byte takes effect at the window after
``CONTROL`` write while a window is open                      staging only; that window's packet uses the value it
                                                              opened with
``CONTROL`` write between a close and its packet, even when   staging only; the packet uses the value its window
the next window opens before byte 0 is sent                   opened with
window aborted after a ``CONTROL`` write                      no packet; the next window to open takes the staged
                                                              value
flat peak in one family and the other family not found        ``tx_fault`` 1, whatever ``FLAT_FAULT``
``rst_n`` (or the exit from ``test_mode``), in the middle of  ``FLAT_FAULT`` cleared to 0 in all three copies with the
a correction packet or at any other time                      other configuration; the packet is cut short as before
                                                              and ``tx_fault`` is 0 until the next packet
``trst_n`` alone, in the middle of a correction packet        nothing changes: the packet, ``tx_fault`` and
                                                              ``FLAT_FAULT`` are kept
first core cycle after ``rst_n`` or a test-mode exit          no configuration write can arrive in it, because the
                                                              receive link takes no byte before the fifth rising
                                                              edge of ``rx_clk`` after the release
first core cycle after ``trst_n`` alone                       a configuration write is applied as in any other
                                                              cycle, and the TAP takes ``tms`` on the first rising
                                                              edge of ``tck``
window close while the last window's packet is being sent     not allowed, in every release: a window must
                                                              not close until the last packet has ended, 522
                                                              ``tx_clk`` cycles after its ``tx_mark``, which one
                                                              window per label always gives
============================================================  ========================================================

The three ``FLAT_FAULT`` registers are on the scan chains. ``test_mode`` holds the flat term off, so that
in capture the transmit link's fault register loads from the found bits alone. The exit from
``test_mode`` clears the registers with the rest of the core. The memory BIST does not use them.

Releases
--------

Every release has the same package, pins, pad order and timing at the pins, so a board takes any of
them. Read ``IDCODE`` to tell them apart: ``PART``, ``MANUFACTURER`` and bit 0 are the same in all, and
every other instruction captures the same.

=======  ==========  ===================================================================================
release  ``IDCODE``  difference at the pins and registers
=======  ==========  ===================================================================================
1.1      0x15052001  ``CONTROL`` bit 2 is ignored
1.2      0x25052001  ``FLAT_FAULT``, made in the metal layers alone; its registers are off the scan
                     chains and hold unknown values in shift and capture
2.0      0x35052001  ``FLAT_FAULT`` as in 1.2, with its registers on the scan chains; the clock gates of
                     release 2.0 are seen at no pin; a time stamp or configuration write shortly after
                     a line acts after it (Mark windows), where 1.1 and 1.2 could act first; ``scan_en``
                     is ignored while ``TEST_MODE`` is 0
=======  ==========  ===================================================================================
