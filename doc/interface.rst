KOLGUYEV-SIC interface
======================

This is what ``sic_top`` shows at its ports and registers, and what its
partition ``sic_column`` shows to the top. It is meant to be complete enough to
verify the block from. The algorithm and the stream order are in
*KOLGUYEV-SIC specification*.

Top ports
---------

All tone ports are registered next to their pins with no logic in between.

=====================  ===  ======  =========  ==========================================
port                   dir  width   clock      description
=====================  ===  ======  =========  ==========================================
``core_clk``           in   1                  core clock, 983.04 MHz
``core_rst_n``         in   1       async      core reset, active low
``hclk``               in   1                  AHB-Lite clock, 400 MHz
``hresetn``            in   1       hclk       AHB-Lite reset, active low, released
                                               synchronously to hclk
``rx_valid``           in   1       core_clk   receive beat valid
``rx_sos``             in   1       core_clk   first beat of a receive symbol
``rx_data``            in   128     core_clk   receive beat, four tones
``bs_valid``           in   1       core_clk   basis beat valid
``bs_sos``             in   1       core_clk   first beat of a basis symbol
``bs_data``            in   128     core_clk   basis beat, four tones
``cx_valid``           out  1       core_clk   cancelled beat valid
``cx_sos``             out  1       core_clk   first beat of a cancelled symbol
``cx_data``            out  128     core_clk   cancelled beat, four tones
``dl_in``              in   256     core_clk   downlink precoded tones in
``dl_out``             out  256     core_clk   ``dl_in`` two cycles later
``ahb_hsel``           in   1       hclk       slave select
``ahb_haddr``          in   12      hclk       byte address
``ahb_htrans``         in   2       hclk       transfer type
``ahb_hwrite``         in   1       hclk       write
``ahb_hsize``          in   3       hclk       transfer size
``ahb_hburst``         in   3       hclk       burst type, not used
``ahb_hprot``          in   4       hclk       protection, not used
``ahb_hwdata``         in   32      hclk       write data
``ahb_hready``         in   1       hclk       previous transfer done
``ahb_hreadyout``      out  1       hclk       this slave's ready
``ahb_hrdata``         out  32      hclk       read data
``ahb_hresp``          out  1       hclk       error response
``scan_en``            in   1       shift      scan enable
``test_mode``          in   1       static     test mode
``scan_in``            in   18      shift      chain inputs
``scan_out``           out  18      shift      chain outputs
=====================  ===  ======  =========  ==========================================

Chains 0 to 15 are the partitions' (two each, chain 2c and 2c+1 in
``u_column``\ c), chain 16 is the top's ``core_clk`` chain and chain 17 the
``hclk`` chain. The chains are stitched after placement, so in the RTL
``scan_out`` is tied low. ``scan_out`` is held low while ``scan_en`` is 0.

``test_mode`` and ``scan_en`` must be 0 in functional operation. ``test_mode``
opens every clock gate and hands the core's reset registers to the
``core_rst_n`` pin, so registers that hold their value by a clock gate do not
hold it in test mode. After test mode, both resets must be applied before the
block is used again.

Partition ports
---------------

``sic_column`` has one column's share of the buses. The top broadcasts every
beat to all partitions with a valid for each column, and tags it with its tone
and half.

==================  ===  =====  ==============================================
port                dir  width  description
==================  ===  =====  ==============================================
``core_clk``        in   1      core clock
``rst_n``           in   1      synchronous reset, active low
``rx_valid``        in   1      receive beat for this column
``rx_sos``          in   1      the beat is beat 0 of its symbol
``rx_half``         in   1      half h of the beat
``rx_tone``         in   10     tone t of the beat
``rx_data``         in   128    receive beat
``bs_valid``        in   1      basis beat for this column
``bs_sos``          in   1      with ``bs_valid``: the column's first beat of its
                                   symbol; without: the top has taken basis beat 0
                                   of a new symbol, whose beats have not reached this
                                   column yet
``bs_half``         in   1      half h
``bs_tone``         in   10     tone t
``bs_data``         in   128    basis beat
``cfg_mu``          in   16     snapshot of ``MU``
``cfg_alpha``       in   4      snapshot of ``ALPHA``
``cfg_delta``       in   32     snapshot of ``DELTA``
``cfg_freeze``      in   1      snapshot of ``CTRL.FREEZE``
``cfg_clear``       in   1      snapshot of ``CTRL.CLEAR``
``cx_valid``        out  1      cancelled beat
``cx_sos``          out  1      beat 0 of the symbol
``cx_data``         out  128    cancelled beat
``st_ready``        out  1      coefficients cleared after reset
``st_late``         out  1      one-cycle pulse: a beat passed uncancelled
``scan_en``         in   1      scan enable
``test_mode``       in   1      test mode
``scan_in``         in   2      chain inputs
``scan_out``        out  2      chain outputs (tied low in the RTL)
==================  ===  =====  ==============================================

The ``cfg_`` inputs change only in the cycle in which a beat with ``bs_valid``
and ``bs_sos`` is presented, and the partition takes them with that beat. They
are stable for the rest of the symbol. ``bs_sos`` is 0 in every other cycle
but the one of basis beat 0.

Streams
-------

A beat is transferred in each ``core_clk`` cycle in which its valid is 1;
there is no back-pressure. The beat order, the meaning of the markers and the
pacing are given in *KOLGUYEV-SIC specification*, section Data and stream
order. The cancelled stream carries every accepted receive beat once, in
order, 10 cycles after it entered when the datapath is idle. ``cx_valid`` is 0
in every other cycle, and ``cx_data`` is then 0, but for the first five
core_clk cycles after ``core_rst_n`` falls, when ``cx_data`` can still carry a
beat that does not leave.

A symbol's basis must begin before its receive stream: ``bs_sos`` opens a
symbol and takes the configuration snapshot, and the receive stream of that
symbol follows. After a core reset the block accepts receive beats only from
the first ``rx_sos`` that follows an accepted ``bs_sos``. Earlier receive
beats are dropped without a flag, since the block was not ready for them and
the sender kept its contract. So are basis beats before the first accepted
``bs_sos``.

A basis symbol may come without a receive symbol. That sets no flag
(``BS_AHEAD`` still drops its tones above 6), ``SYMBOLS`` does not count it, a
clear in its snapshot takes effect, and the next ``bs_sos`` opens the next
symbol.

Downlink
~~~~~~~~

``dl_out`` equals ``dl_in`` exactly two ``core_clk`` cycles earlier, in
every cycle, also during and after a core reset. It has no reset, so for two
cycles after power-up it is unknown.

Contract violations
-------------------

Each rule of the pacing has a flag in register ``ERROR``. A flag is set in the
cycle the violation is seen and stays set until software clears it.

=============  ===========================================================  ===============================================
flag           violation                                                    what happens to the streams
=============  ===========================================================  ===============================================
``RX_PACE``    two receive beats of one column less than 4T cycles apart,   beats are processed as usual; a beat whose
               or of one column and half less than 8T apart                 estimate is not ready passes uncancelled
``BS_PACE``    the same for basis beats                                     as above
``BS_LATE``    a receive beat of tone t less than 32 cycles after the       as above
               last basis beat of tone t, or before it
``BS_AHEAD``   a basis beat more than 6 tones ahead of the receive stream   the basis beat is dropped; the receive beats
                                                                            that need it pass uncancelled
``GAP``        the first basis beat of a symbol less than 32 cycles after   the new symbol starts; its first applies wait
               the previous symbol's last receive beat                      for pending updates (interlock)
``RX_MARKER``  ``rx_sos`` before the receive symbol's last beat, or a       a marker restarts the count at beat 0; a beat
               receive beat with no symbol open                             with no symbol open is dropped
``BS_MARKER``  the same for the basis stream                                as above
``LATE``       a receive beat passed uncancelled                            the beat leaves unchanged, and its update is
                                                                            skipped
=============  ===========================================================  ===============================================

A beat passes uncancelled when its estimate is not ready as it reaches the
partition: the cancelled beat then equals the receive beat, in its place in the
stream, and the coefficients and the blend state of its four antennas keep
their values. An estimate that completes after its beat has passed is
discarded. Which beats pass uncancelled after a violation depends on the
pipeline's timing and is not specified beat for beat; the stream order and beat
count always hold.

The receive stream's tone, against which ``BS_AHEAD`` measures a basis beat,
is that of the last receive beat taken in the open receive symbol if that
symbol started after the last ``bs_sos``, and 0 otherwise: before the receive
symbol's first beat, after its last, and from a ``bs_sos`` that comes while a
receive symbol is open until the next receive symbol starts. A dropped basis beat
counts as never sent, so the receive beats of its tone set ``BS_LATE``. A
receive symbol that starts after the previous one's last beat with no
``bs_sos`` between has no basis, so its beats set ``BS_LATE`` and pass
uncancelled. A receive symbol restarted by ``RX_MARKER`` with no ``bs_sos``
since the cut one's ``rx_sos`` keeps the cut one's basis; after a ``bs_sos``
it takes that newer basis symbol. Which of its beats pass uncancelled is free, and its beats
may also set ``BS_LATE`` where their lead holds.

Registers
---------

The AHB-Lite slave decodes ``ahb_haddr[11:0]``. Every register is 32 bits and
must be accessed as a word. Unused bits read 0.

========  ==============  ======  ===========  ==================================================
offset    name            access  reset        fields
========  ==============  ======  ===========  ==================================================
0x000     ``ID``          RO      0x51C00003   [7:0] NUM_TAPS, [31:8] block code; 0x51C00004
                                               in the four-tap derivative
0x004     ``CTRL``        RW      0            [0] FREEZE: adaptation frozen;
                                               [1] CLEAR: write 1 to clear the coefficients at
                                               the next symbol; reads 1 until that symbol has
                                               started; writing 0 has no effect
0x008     ``TONES``       RW      1020         [9:0] N, the tones of a symbol
0x00C     ``MU``          RW      0x1000       [15:0] step size, mu = MU / 2^16
0x010     ``ALPHA``       RW      1            [3:0] blend shift a, alpha = 2^-a
0x014     ``DELTA``       RW      0x00010000   [31:0] regularization, in units of
                                               ``|B|^2`` with full scale 2^30
0x018     ``STATUS``      RO      0            [0] READY: the core is out of reset, cleared
                                               and configured;
                                               [1] CFG_BUSY: a configuration transfer is pending;
                                               [2] ERROR: a flag of ``ERROR`` whose mask bit is
                                               1 is set (second ECO revision only)
0x01C     ``ERROR``       W1C     0            [0] RX_PACE, [1] BS_PACE, [2] BS_LATE,
                                               [3] BS_AHEAD, [4] GAP, [5] RX_MARKER,
                                               [6] BS_MARKER, [7] LATE
0x020     ``SYMBOLS``     RO      0            [31:0] receive symbols completed
0x024     ``ERROR_MASK``  RW      0x000000FF   [7:0] one mask bit for each flag of ``ERROR``,
                                               in its bit order (second ECO revision only)
0x040+4c  ``POWER``\c     RO      0            [31:0] residual power of column c (0 to 7)
                                               over the last completed symbol: the sum of
                                               I^2 + Q^2 over its cancelled tones, >> 12
========  ==============  ======  ===========  ==================================================

A write of ``TONES`` is checked on the whole word, which must be an even value
from 2 to 1020. Any other value is answered with an ERROR response and changes
nothing. An access to an unmapped offset or to an address that is not a
multiple of 4, a write to a read-only register, and a transfer of any size but
a word are answered with an ERROR response and change nothing.

``ERROR_MASK`` and ``STATUS.ERROR`` exist only in the second ECO revision
(``sic_top_eco2``). In the base and first ECO revisions 0x024 is unmapped and
``STATUS`` bit 2 reads 0. The mask only selects which flags raise
``STATUS.ERROR``. It changes neither how the flags of ``ERROR`` are set nor
how they are cleared. It is set by hresetn alone, and the core never sees
it. For example, with ``ERROR_MASK`` at 0x00000080 a
BS_PACE flag reads 1 in ``ERROR`` while ``STATUS.ERROR`` stays 0, and a LATE
flag sets ``STATUS.ERROR``.

Writing 1 to ``CTRL.CLEAR`` while it still reads 1 has no further effect.
``ERROR``, ``SYMBOLS`` and ``POWER``\c are updated by the status transfers
from the core (see Status transfer). ``POWER``\c changes only with a status
that reports a completed symbol, so it always belongs to one whole symbol.
An event that arrives in the cycle of a write of 1 to its flag in ``ERROR``
sets the flag.

``SYMBOLS`` and ``POWER``\c are set by hresetn alone, so a core reset leaves
them as they were.

AHB-Lite timing
~~~~~~~~~~~~~~~

The slave takes an address phase when ``ahb_hsel``, ``ahb_hready`` and
``hresetn`` are 1 and ``ahb_htrans`` is NONSEQ or SEQ. It decodes the address
phase from the pins into the registers that drive ``ahb_hreadyout`` and
``ahb_hresp``, so every AHB output comes from a register. Outside its own
data phases the slave drives ``ahb_hreadyout`` 1 and ``ahb_hresp`` 0.
``ahb_hburst`` and ``ahb_hprot`` are not used.

=======================================  ===========  ==========================================
transfer                                 wait states  response
=======================================  ===========  ==========================================
IDLE or BUSY                             0            OKAY
write to CTRL, MU, ALPHA, DELTA, ERROR   0            OKAY
write to ERROR_MASK (sic_top_eco2)       0            OKAY
write to TONES, value accepted           1            OKAY
write to TONES, value refused            1            ERROR
read                                     1            OKAY
refused address, size or direction       0            ERROR
=======================================  ===========  ==========================================

An ERROR response takes the usual two cycles (``ahb_hreadyout`` 0 then 1,
with ``ahb_hresp`` 1 in both), after the wait state where there is one.
``TONES`` needs its wait state because the value arrives with the data phase
and must be checked before the response. A register takes its written value at
the end of the data phase, and read data is registered in the read's wait
state, so a read that directly follows a write to the same register returns
the written value.

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

Every write to ``CTRL``, ``TONES``, ``MU``, ``ALPHA`` or ``DELTA`` marks the
configuration image for sending. A write to ``ERROR_MASK`` does not, since the
mask is not part of the image. When no transfer is in flight, the register
block loads the whole image into a held register and raises a request. The
core sees the request through a two-flop synchronizer, copies the image whole
and acknowledges, and the request and acknowledge then return to 0 in turn (a
four-phase handshake). Only the request and the acknowledge cross through
synchronizers. The image is held unchanged from the request until the
acknowledge has returned to 0, so the core always holds an image that the
registers held at some moment. Writes made while a transfer is in flight are
sent by the next transfer. The core takes its snapshot from its copy at each
accepted ``bs_sos``.

========  ===========================================================
bits      image field
========  ===========================================================
31:0      ``DELTA``
47:32     ``MU``
51:48     ``ALPHA``
61:52     ``TONES``
62        ``CTRL.FREEZE``
63        clear request
64        first image after hresetn
========  ===========================================================

A clear is sent once. A write of 1 to ``CTRL.CLEAR`` sets the clear request
of the next image, and the core keeps it until its next snapshot, which then
has the clear set. The core reports that snapshot in its next status, and
``CTRL.CLEAR`` reads 0 from then on, at most 8 core_clk cycles plus 8 hclk
cycles after the ``bs_sos`` that took the clear is taken at the pins. If the
core asks for the image after a
core reset before it has reported the clear, the register block sends the
clear again. A clear written during a core reset therefore takes effect at the
first symbol after the reset, where it changes nothing because the reset has
cleared the coefficients, and then reads 0.

``STATUS.CFG_BUSY`` is 1 from the end of a configuration write's data phase
until the core has acknowledged the image that holds it. With the register
block idle, a written value is in the core's copy at most 1 hclk cycle plus 4
core_clk cycles (6.6 ns) after the hclk edge that ends the write's data phase.
With a transfer in flight it is there at most 8 hclk cycles plus 12 core_clk
cycles (32.2 ns) after that edge. Both bounds allow each synchronizer one
extra cycle to resolve.

Status transfer
~~~~~~~~~~~~~~~

The core sends its status to the register block the same way, with the core
as the requester. A status holds the POWER values of the last completed
symbol, the number of symbols completed since the last status (saturating at
15), the error events seen since the last status, whether a snapshot has
taken a clear, and, after a core reset, a request for the image. The core
sends a status whenever any of these is new and no status is in flight. The
register block ORs the events into ``ERROR``, adds the count to ``SYMBOLS``,
takes the POWER values when the count is not zero, and starts a
configuration transfer when the image is requested.

A symbol ends with its last receive beat. ``SYMBOLS`` and ``POWER``\c show it
at most 15 core_clk cycles plus 4 hclk cycles (25.3 ns) after the core_clk
edge that takes that beat at the pins, or at most 23 core_clk cycles plus 12
hclk cycles (53.4 ns) after it when a status is already in flight. A contract
flag reaches ``ERROR`` at most 4 core_clk cycles plus 4 hclk cycles after the
beat that broke the rule is taken at the pins, or 8 core_clk cycles plus 8
hclk cycles later when a status is in flight. ``LATE``, which the partition
raises, reaches ``ERROR`` at most 10 core_clk cycles plus 4 hclk cycles after
its beat is taken at the pins, or 14 core_clk cycles plus 8 hclk cycles when a
status is in flight, including a status for a flag that the same beat raised.

``STATUS.READY`` is not part of the status. It is a core_clk register,
synchronized to hclk by two flops, that is 1 once every partition reports
``st_ready`` and the core has received an image since its last reset. It
falls within 3 core_clk and 3 hclk cycles of ``core_rst_n`` falling. It
rises at most 263 core_clk cycles plus 3 hclk cycles after ``core_rst_n`` is
released, while ``hresetn`` stays high.

Resets
------

``core_rst_n`` is asserted asynchronously and released through a two-flop
synchronizer. The synchronized reset drives a register for each partition and
one for the top's own core_clk logic, and every core_clk register that has a
reset uses it synchronously, but for ``cx_valid`` and ``cx_sos``, whose port
registers the synchronizer clears asynchronously. In test mode the pin drives these registers
directly, so scan controls the reset. ``hresetn`` is taken as released
synchronously to ``hclk``, as AHB-Lite systems provide, and the register block
uses it as a synchronous reset without a synchronizer.

=================  ===========================  ===============================================
reset              minimum length               effect
=================  ===========================  ===============================================
``core_rst_n``     16 core_clk cycles           the core stops at once: ``cx_valid`` and
                                                ``cx_sos`` fall as ``core_rst_n`` falls, and
                                                from the second core_clk edge after it
                                                receive and basis beats are ignored, so a
                                                beat sampled at the first edge never leaves
                                                the sequencer; after release the coefficients
                                                are cleared (256 cycles), the core requests
                                                the whole configuration image, and then
                                                accepts beats; registers in hclk keep their
                                                values
``hresetn``        4 hclk cycles                from the first hclk edge with ``hresetn``
                                                low, the AHB port accepts no transfer,
                                                ``ahb_hreadyout`` is 1 and ``ahb_hresp`` is
                                                0; registers return to their reset values; a
                                                transfer in the first cycle after release is
                                                accepted; the core keeps running on its last
                                                image
=================  ===========================  ===============================================

A reset of one side returns its end of each handshake to idle: its request or
acknowledge and its synchronizers go to 0, while the held data keep their
values. When the requester is reset, the other side may still see the
request, copy the held data (which do not change) and acknowledge, and the
acknowledge then falls again. The minimum lengths cover this. A request that
was high when ``core_rst_n`` fell is seen, acknowledged and released by the
register block within 4 hclk cycles plus 3 core_clk cycles, so the core,
whose synchronizers are held at 0 for at least 16 core_clk cycles, never
mistakes an old acknowledge for a new one. The same holds for ``hresetn``:
the core answers an old request within 8 core_clk cycles, less than the 4
hclk cycles of the reset. When the responder is reset, the request stays high
and the responder takes it after its release.

After a core reset the core requests the configuration image, so
configuration written before or during a core reset is never lost. After an
``hresetn`` the register block sends its reset image, so the core takes the
reset values at its next symbol. A status that waits through an ``hresetn`` is
taken after the release, so ``SYMBOLS`` and ``ERROR`` can then count symbols
and events from before the release: the status that was in flight and the
next one, whose count saturates at 15, so at most 16 symbols. The two resets may
overlap in any way.

A clear taken before an ``hresetn`` must not end a clear written after it.
The first image after the release is marked (image bit 64) and never carries
a clear, so a clear written before it starts goes with the next image. When
the core takes the marked image it forgets a clear that waits for a symbol
and a taken clear that it has not reported yet, so only a status that the core started before then can report
a clear from before the reset. The register block ignores clear reports
until the marked image's handshake has ended and, when a status is in flight
at that end, until that status's handshake has ended too. The image that
carries a clear written after the release starts no earlier than that end,
so the report of that clear always counts. ``CTRL.CLEAR`` written after the
release therefore reads 1 until a symbol takes that clear, and reads 0 within
the bound of Configuration transfer after it.

Requests that meet
------------------

=================================================  ============================================================
case                                               outcome
=================================================  ============================================================
both tones of a pair on one coefficient entry      tone 2p updates first, tone 2p+1 applies that result and
                                                   updates it again; the write buffer merges both write-backs
SRAM write-back against a read on one SRAM         the read wins the port and the write-back waits in its
                                                   write-buffer slot; under the pacing rules the two never
                                                   meet, since each SRAM sees one read and one merged
                                                   write-back in the 96 cycles of a pair at full rate
AHB write against the core's snapshot              the snapshot holds the image that had fully crossed before
                                                   the ``bs_sos``; an image in flight goes to the next symbol;
                                                   a write that ends 32.2 ns or more before the ``bs_sos``
                                                   reaches the pins is in that symbol, and one that ends
                                                   later may be in it or in the next (the order is free)
clear or configuration change in mid-symbol        takes effect at the next accepted ``bs_sos``
clear sweep against an apply read                  the read of an address the sweep has not reached returns 0
next symbol's apply against pending updates        the apply waits until the entry's update is written
=================================================  ============================================================

Speed grade
-----------

The speed grade (``sic_column_hs``, ``sic_top_hs``) runs ``core_clk`` at
1,105.92 MHz (0.90422 ns) with the same RTL, so every port, register, reset
and rule above holds in cycles as written. Only the times that count in
core_clk periods change:

============================================  ================  ===========
bound                                         standard grade    speed grade
============================================  ================  ===========
written value in the core's copy, idle        6.6 ns            6.1 ns
written value in the core's copy, in flight   32.2 ns           30.9 ns
``SYMBOLS`` and ``POWER`` after the last      25.3 ns           23.6 ns
beat, idle
the same with a status in flight              53.4 ns           50.8 ns
a configuration write that ends this long     32.2 ns           30.9 ns
before ``bs_sos`` is in that symbol
============================================  ================  ===========

The port budgets keep their shares of the period (KOLGUYEV-SIC integration,
Port budgets).

Four-tap derivative
-------------------

The four-tap derivative (``sic_column_t4``, ``sic_top_t4``) has the same
ports, pins, registers, clocks and resets. It is built at T = 4, so every
rule above that counts in T counts with 4: two beats of one column must be
at least 16 cycles apart and two beats of one column and half at least 32
(``RX_PACE`` and ``BS_PACE`` flag shorter spacings), a 1,020-tone symbol
takes at least 32,640 cycles, and ``ID`` reads 0x51C00004. The basis lead,
the gap between symbols, the latency of 10 cycles and the port budgets
are those of the base revision.
