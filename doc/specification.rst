KOLGUYEV-SIC specification
==========================

KOLGUYEV-SIC cancels transmit leakage on the uplink sub-band of a 64T64R
full-duplex radio unit. For every uplink tone and receive antenna it estimates
the leakage from the antenna's own transmit element and its neighbours,
subtracts the estimate from the received tone and adapts the leakage
coefficients by normalized LMS. The block is one top level, ``sic_top``, that
holds eight copies of one hardened partition, ``sic_column``, one for each
8-element column (instances ``u_column0`` to ``u_column7``). It is built in
ASAP7 and runs at 983.04 MHz.

Ports, registers, resets and the behaviour seen at the ports are given in
*KOLGUYEV-SIC interface*. This document gives the algorithm bit for bit, the
units and their schedule, the clocks, the floorplan and the budgets.

Parameters
----------

=================  =======  ==================================================
name               value    meaning
=================  =======  ==================================================
``NUM_TAPS`` (T)   3        coefficients per receive antenna
SRAMs              4T = 12  ``fakeram_256x128`` per partition, 96 in all
pairs              512      coefficient entries per antenna and tap
tones N            2..1020  even, set by register ``TONES``
core clock         983.04   MHz (1.01725 ns), eight times 122.88 Msps
=================  =======  ==================================================

T = 3 is the only value that gives the required 96 SRAMs. T = 2 would need a
second lane through both datapaths (see the critical loop below) and is not
built. T = 4 fits the single lane and is built as the four-tap derivative
with 128 SRAMs (section Four-tap derivative).

Data and stream order
---------------------

A tone is 32 bits, I in bits 15:0 and Q in bits 31:16, both two's complement.
A beat is 128 bits and holds four tones, tone i in bits 32i+31:32i. A receive
or basis beat (t, c, h) holds tone t of elements 4h to 4h+3 of column c, so
tone i of the beat belongs to element r = 4h + i of the column (array element
8c + r).

Within a symbol the sender sends 16 beats for each tone, in the order
h = 0 then h = 1, and columns 0 to 7 within each half. Beat index j of a
symbol (0 to 16N-1) is therefore tone ``j / 16``, half ``(j / 8) % 2`` and
column ``j % 8``. ``rx_sos`` and ``bs_sos`` mark beat 0. The cancelled stream
carries exactly the receive stream's beats, in its order, with ``cx_sos`` on
beat 0.

Pacing
~~~~~~

The senders pace both streams to the processing rate. With T = 3:

* two beats of one column are at least 4T = 12 cycles apart;
* two beats of one column and half are at least 8T = 24 cycles apart;
* every basis beat of tone t arrives at least 32 cycles before the first
  receive beat of tone t, and no basis beat is more than 6 tones ahead of the
  receive stream;
* the first basis beat of a symbol comes at least 32 cycles after the last
  receive beat of the previous symbol.

A 1,020-tone symbol therefore takes at least 1,020 x 8 x T = 24,480 cycles, or
24.9 us of the 35.7 us symbol. What happens when a sender breaks a rule is given
in *KOLGUYEV-SIC interface*, section Contract violations.

Algorithm
---------

Taps
~~~~

The T taps of receive antenna r (0 to 7 within its column) are the T elements
of the same column nearest to r, own element first (k = 0), then by distance,
ties to the lower index. e(r, k) is the element of tap k:

=====  ============  =====  ============
r      e(r, 0..2)    r      e(r, 0..2)
=====  ============  =====  ============
0      0, 1, 2       4      4, 3, 5
1      1, 0, 2       5      5, 4, 6
2      2, 1, 3       6      6, 5, 7
3      3, 2, 4       7      7, 6, 5
=====  ============  =====  ============

Arithmetic
~~~~~~~~~~

All values are integers. ``>>>`` is an arithmetic shift right (floor
division by a power of two), ``sat16`` clamps to -32768..32767, and complex
values are computed per component. B is a basis tone, Y a receive tone,
C a coefficient, all 16-bit I and Q. The registers give ``MU`` (16 bits,
unsigned), ``ALPHA`` (alpha shift a, 0 to 15) and ``DELTA`` (32 bits,
unsigned).

Normalization, for each tone t and antenna r (unit stage):

#. P = sum over k of (B_I^2 + B_Q^2) of B = B[e(r,k)][t], unsigned.
#. D = DELTA + P, unsigned (34 bits).
#. If D = 0, then x = 0 and q = 65535. Otherwise x = floor(log2 D) and the
   mantissa m = D >> (x - 15) for x >= 15, or D << (15 - x) below, so that
   2^15 <= m < 2^16, and q = min(floor(2^31 / m), 65535).
#. w = (MU * q) >> 16, unsigned 16 bits.
#. n = x - 14 for x >= 14, else 0 (0 to 19).

Apply, for each beat (t, h) and antenna r = 4h + i (unit apply):

#. A = 2^14 + sum over k of C[p][r][k] * B[e(r,k)][t], complex, with
   p = t / 2. The real part is the sum of C_I B_I - C_Q B_Q, the imaginary
   part the sum of C_I B_Q + C_Q B_I.
#. E = A >>> 15 (the estimate, rounded half up).
#. R = sat16(Y[r][t] - E). R is the cancelled tone.

Update, for the same beat and antenna, unless adaptation is frozen (unit
update):

#. s = (R * w) >>> 15, per component, 17 bits signed.
#. For each tap k, with B = B[e(r,k)][t]:
   g_I = (s_I B_I + s_Q B_Q) >>> n and g_Q = (s_Q B_I - s_I B_Q) >>> n,
   each then sat16. This is s times conj(B).
#. u = v + ((g - v + h) >>> a), with h = 2^(a-1) for a >= 1 and h = 0 for
   a = 0, where v is u of the same antenna and tap for tone t - 1 of this
   symbol, and 0 for tone 0. The step is rounded half up, because a floor
   here would pull every coefficient down by up to one unit a tone.
#. C[p][r][k] becomes sat16(C[p][r][k] + u).

Together these give u = alpha g + (1 - alpha) v with alpha = 2^-a, and
g = mu R conj(B) / (delta + P) in the coefficient's scale, where mu = MU/2^16
and a coefficient of 2^15 is a gain of one. The reciprocal is within one unit of 16
bits for D >= 2^14. Below that the shift n stops at 0 and the update is
smaller than the exact one, which is harmless since a basis power that small
carries no usable leakage.

Both tones of a pair update the same entry, tone 2p first. So tone 2p applies
the entry as the previous symbol left it and tone 2p+1 applies it as tone 2p's
update left it. u stays within the range of g and v, so it needs no
saturation.

A receive beat that passes uncancelled (*KOLGUYEV-SIC interface*, section
Contract violations) is not
updated, and u of its four antennas keeps its value for the next tone.

Configuration snapshot
~~~~~~~~~~~~~~~~~~~~~~

Every configuration change, a clear included, takes effect at the next
accepted ``bs_sos``. One snapshot of ``TONES``, ``MU``, ``ALPHA``, ``DELTA``,
``CTRL.FREEZE`` and ``CTRL.CLEAR`` serves the sequencer, stage, apply and
update for the whole symbol. A symbol whose snapshot has the clear set is
processed as if every coefficient were zero at its start.

Reference model
~~~~~~~~~~~~~~~

``model/sic_model.py`` implements this section bit for bit and writes the test
vectors in ``tests/cases/``.

Partition
---------

A partition serves one column. It receives the column's receive and basis
beats from the top, already tagged with tone and half, and returns the
cancelled beats. Its units:

=======  =====================================================================
unit     job
=======  =====================================================================
stage    takes the basis beats into an 8-tone buffer and computes w and n for
         each tone and antenna
apply    one complex multiply-accumulate per cycle, computing each beat's four
         estimates before its receive beat arrives
update   one coefficient update per cycle, behind a clock gate
cbank    12 SRAMs, the write buffer, forwarding and the clear sweep
=======  =====================================================================

The receive path is a subtraction and a saturation between registers, so the
partition adds a fixed 3 cycles:

==================  ==========================================================
register            content
==================  ==========================================================
input               the receive beat with its tone and half
residual            R = sat16(Y - E) of the four antennas, or Y if the beat
                    passes uncancelled; update keeps its own copy of R
output              the cancelled beat, zero between beats
==================  ==========================================================

apply works through the beats of the basis symbol in stream order, beat index
2t + h, and puts the four estimates of each into a two-entry queue tagged
with that index. While a receive beat stands in the input register we compare
its index with the head of the queue. The beat is cancelled when the tags
match, the normalization of its tone is done and update can take the beat
(or the symbol is frozen). In every other case it passes unchanged and
``st_late`` pulses, its update is skipped and the queue drops every estimate
up to its index. update takes a beat at most every 4T cycles, so a receive
beat that follows the last updated one more closely than that (``RX_PACE``)
passes uncancelled.

A receive symbol is cancelled only with the basis symbol that was staged in
the partition when its first beat arrived. The top marks every new basis
symbol at every partition with ``bs_sos``: with ``bs_valid`` on the
partition's own first beat, and without it on basis beat 0 at the other
seven. A receive symbol whose first beat arrives after that mark and before
the partition's own first beat (``BS_LATE``, or a restart by ``BS_MARKER``)
has no basis there, and all its beats pass uncancelled. No beat is
cancelled in the cycle in which the partition's next basis symbol starts,
since the queue then still holds the old symbol's estimates.

The stage keeps tone t of a basis symbol in slot t mod 8 with the slot's
pair index (bits 2:1) turned by the symbol's base, an exclusive OR of two
bits, so that tones 0 and 1 go to pair ``base``. A new basis symbol takes the
pair across from the slot of the receive beat in the input register (from
the last updated beat's slot when the register is empty), or the next pair
when that one holds the last updated beat. An update that is still running
when the basis symbol restarts therefore keeps the basis and the w and n of
its own tone, since the new symbol's tones 0 and 1, the only ones that can
arrive within its 4T + 2 cycles, go to other slots. Within a symbol the lead rule keeps tone t + 8 out of tone t's
slot until tone t's updates are done: the receive stream must reach tone
t + 2 before tone t + 8 is accepted, at least 17 beats after the last beat of
tone t. The receive stream's tone that the rule reads is that of the receive
symbol that starts after the basis symbol's ``bs_sos``, and 0 until that
symbol's first beat, so a basis symbol sent after a cut symbol keeps its
first tones too.

apply starts a beat once its basis is staged, its write-buffer slot holds the
pair, the queue has room for it and, for an odd tone, the interlock allows it
(see below). A beat that the receive stream has already passed is skipped, and
an estimate whose beat the receive stream passes while it is computed is never
queued, so that a receive symbol restarted on the same basis cannot take it
for its own beat of that index. The
queue and the interlock keep apply at most two beats ahead of the receive
stream, well inside the stage's 8 tones. A new basis symbol (``bs_sos``)
empties the queue and restarts apply at beat 0. The snapshot taken with it
gives the clear to cbank, and ``ALPHA`` and ``FREEZE`` to the receive symbol
that follows.

Coefficient banks
~~~~~~~~~~~~~~~~~

SRAM (h, k, b) holds tap k of antennas 4h to 4h+3 for the pairs p with
p[0] = b, at address p[8:1]. Its 128-bit word holds the four antennas'
coefficients, antenna 4h+i in bits 32i+31:32i with I in the low half.

The write buffer has four slots, one for each bank b and half h. Slot (b, h)
holds the T words of one pair, so it is only ever filled from and written back
to the T SRAMs (h, 0..T-1, b), and no bank select is needed. A slot is read
when apply first needs its pair. apply keeps the slots of its current pair
and the next one loaded, which are in different banks, so the reads run well
ahead of the applies. From then on the slot serves every access to the pair:
the applies of both tones, the updates of both tones (which read the
coefficient and write the new value back), and the odd tone's applies of the
coefficients that the even tone has just updated. That is the forwarding.

A slot is written back and released once the receive stream has passed the
pair's odd tone and its last update is in. The two tones' updates are
therefore merged into one write-back, and each SRAM sees one read and at most
one write per pair. A port access is decided one cycle ahead and leaves from
registers, because the SRAMs stand up to about 230 um from cbank. The read
data (218 ps after the SRAM clock) goes straight into its slot in the next
cycle, through one AND for the clear.

Each SRAM is clocked only on the edges that access it. Its wrapper holds a
clock gate whose enable is the slot's port enable register, the same register
that drives the SRAM's ``ce_in``. The gate's latch is open while the clock is
low, so an access decided at edge c opens the gate for edge c + 1 and for no
other. Between accesses the SRAM sees no edge and ``rd_out`` holds, which
nothing reads, since a slot loads ``rd_out`` only in the cycle after its read.
An SRAM holds every other pair, so it is clocked on about 2 of every 96
cycles in a symbol (one read and at most one write), plus the sweep's writes.
That takes the SRAMs' clock-pin energy, 31.7 mW a partition when every edge
reached them, to well under a milliwatt.

==============  ======================================================
cycle           read of slot (b, h)
==============  ======================================================
c               slot free: read decided, slot reserved
c + 1           SRAM access from the port registers
c + 2           ``rd_out`` into the slot registers
c + 3           slot usable by apply and update
==============  ======================================================

After reset, and at the start of a symbol whose snapshot has the clear set,
cbank writes zeros to every address of every SRAM, one address at a time on
the cycles its port is free. Reads come first, then write-backs, then the
sweep, and the sweep moves on once the address is written in all 12 SRAMs.
After reset the sweep takes a little over 256 cycles and ``st_ready`` rises
when it ends. The partition takes no beat before. At a clear, the slots of the previous symbol are
released without write-back, a read of an address that the sweep has not
reached loads zeros, and a write-back waits until the sweep has passed its
address. Under the pacing rules the sweep is always far ahead of the first
write-back, which comes only after tone 1.

The critical loop
~~~~~~~~~~~~~~~~~

At full rate apply and update are busy in every cycle. The only dependency
inside a symbol is that tone 2p+1 applies what tone 2p updated, and its receive
beat for the same half comes 8T cycles after tone 2p's. We count from the
cycle in which tone 2p's beat stands in the input register (cycle 0). R is in
the residual register at cycle 1, the scaling takes s cycles, the 4T updates
start one a cycle, the update pipeline takes d cycles and the select and apply
pipeline m. The last estimate of tone 2p+1 reaches the queue at the edge
1 + s + (4T - 1) + d + m, which must come no later than cycle 8T, so
s + d + m <= 4T.

=====================  =======  ============================================
step                   cycles   content
=====================  =======  ============================================
s (scale)              2        R times w, two pipeline stages
d (update)             5        s conj(B) in two stages, shift and saturate,
                                blend, add and saturate into the slot
m (select and apply)   4        coefficient and basis select into operand
                                registers, C B in two stages, accumulate
total                  11       against 4T = 12 at T = 3, 16 at T = 4
=====================  =======  ============================================

The interlock works by pair and half. Each slot has a flag that is set when
update takes a beat of the slot's pair and cleared when that beat's first
coefficient is written. An odd tone's beat may start once the receive stream
has passed the even tone's beat of the same half and the flag is clear, and
apply may start in the very cycle the first coefficient is written, since it
selects that coefficient one cycle later. Both then run one coefficient a
cycle, so every later coefficient is written just before apply selects it. A
slot is only released when no update of its pair is pending, so a new
symbol's first applies also wait for the previous symbol's last updates.

One tone pair at full rate, for half h (add 12 cycles for the beats of
half 1, whose beat of tone 2p comes at cycle 12). Coefficient j = 3i + k is
tap k of antenna 4h + i.

=======  ==========================================================
cycle    step
=======  ==========================================================
0        beat (2p, h) in the input register; its estimates are taken
         from the queue; w of antenna 0 is read
1, 2     R of antenna 0 times w; antenna i follows every T cycles
3 + j    update multiplies coefficient j (3 to 14)
7 + j    coefficient j is added and saturated, and is in its slot
         from cycle 8 + j (7 to 18)
7        the interlock clears, apply starts beat (2p+1, h)
8 + j    apply selects coefficient j (8 to 19)
11 + j   apply accumulates coefficient j (11 to 22)
23       the four estimates of (2p+1, h) are in the queue
24       beat (2p+1, h) in the input register
=======  ==========================================================

Even tones depend on nothing in the symbol, so apply computes them in the
cycles the odd tones leave free: at full rate the selects for (2p+1, 0),
(2p+1, 1), (2p+2, 0) and (2p+2, 1) fill cycles 8 to 55 back to back, and each
set of estimates is in the queue one cycle before its beat. The beats of one
column and half are at least 8T cycles apart, so update never has two beats
of one pair in flight.

Clock gates
~~~~~~~~~~~

The whole update unit (residual copy, scaling, update pipeline and blend
state) is behind one clock gate whose enable is: adaptation enabled in the
basis or the receive snapshot, or the partition in reset, or the update
pipeline busy. Its registers therefore see their reset, and the pipeline
drains before the gate closes. The gate's test enable is ``test_mode``.
The blend state of a receive symbol starts at zero, by a flag for each antenna
and tap that its first update clears. The flags are set as the first step of
the symbol's first updated beat reads its state, not at ``rx_sos``, so the
steps of an earlier beat that are still in the pipeline blend with their own
states.

The twelve SRAM gates (Coefficient banks) have ``test_mode`` as their test
enable too. In reset the port registers are cleared, so the gates stay closed
until the clear sweep's first write, and in test mode every gate is open and
the SRAMs are clocked on every cycle, as the scan flops that drive their
inputs shift.

Top
---

=======  =====================================================================
unit     job
=======  =====================================================================
seq      counts beats after each marker to tag them with tone, column and
         half, checks the pacing and the basis lead, and flags violations
bcast    registered broadcast of receive and basis beats along the spine, 2
         stages to every column, with a valid for each column; holds a
         clear for each column until that column's first basis beat
merge    registered OR of the eight partitions' cancelled beats, 2 stages from
         every column
mon      residual power of each column over a symbol, latched at symbol end
regs     AHB-Lite slave and registers (hclk), and the configuration and status
         transfers between the clocks
dlpipe   downlink pass-through, two flop stages, no reset
rstgen   reset synchronizer and the registered reset of the partitions
=======  =====================================================================

Latency
~~~~~~~

A receive beat passes 10 registers from the ``rx_`` pins to the ``cx_`` pins:
the port register, the sequencer, the broadcast (2), the partition (3), the
merge (2) and the ``cx_`` port register. Every column has the same count, so
beats of different columns can never meet in the merge. With the datapath idle
and the basis staged, the cancelled beat appears 10 cycles after its receive
beat, within the 12 allowed. The monitor takes its column tags from the
sequencer, delayed by the same constant.

Clocks
------

=========  ==========  ==========================================================
clock      period      reaches
=========  ==========  ==========================================================
core_clk   1.01725 ns  every register but the AHB slave's, the SRAMs, the partitions
hclk       2.5 ns      the register block only; asynchronous to core_clk
shift      10 ns       every clock in mode ``shift``
=========  ==========  ==========================================================

``core_clk`` enters at the centre of the south edge, rises through the middle
channel of the south row to the spine and is balanced there over the top's
registers and the eight partitions' clock pins, with the partitions' insertion
delay taken from their timing views. Inside the partition the SRAM clock pins
get a dedicated early branch of the tree.

The only crossings are in the register block: the configuration image to
``core_clk`` and the status back to ``hclk``, each a request and acknowledge
handshake with the data held, and the two resets.

Test
~~~~

Full scan, with chains by clock domain stitched by placement. Each partition
has 2 chains, the top one chain on ``core_clk`` and one on ``hclk``. The
clock gates' test enable is ``test_mode``. Mode ``func`` holds ``scan_en`` and
``test_mode`` at 0, mode ``shift`` at 1. The reset synchronizer's flops have an
asynchronous reset, which ASAP7's scan flops lack, so they stay out of the
chains. No chain ends on a synchronizer's first stage.

Floorplan
---------

``sic_column`` is a rectangle of about 1.6:1 with its long edge on the spine.
The 12 SRAMs (16.72 x 84 um each, pins on the west edge on M4) stand in one row
along the outer long edge, alternating MY and R0 so that pairs of pin edges face
a shared channel, with M5 and M6 over them. These orientations put each
SRAM's ``rd_out`` pins, on the lower 37 um of its pin edge, next to the logic
band between the SRAM row and the spine. All signal pins are on the spine edge,
grouped by bus in spine order, with ``core_clk`` at its centre. The partition
routes to M6, and its supply pins are M6 straps.

``sic_top`` holds the partitions in two rows of four facing a central
east-west spine, about 40 um high, that holds the top logic and the buses. The
north row is placed R0, the south row MX, so every partition faces the spine
with its pin edge. Neighbouring partitions are at most 12 um apart. The top
routes to M7, with a supply mesh on M7 to M9 over the whole die. Pins: receive
tones, cancelled tones and ``dl_in`` on the west edge, basis tones and
``dl_out`` on the east edge, AHB-Lite, clocks, resets and scan on the south
edge. The 40 um of east edge just north of ``dl_out`` stays free for the ECO
revision's pin move.

The outlines are derived from measured area in the section Sizes.

Partition outline
-----------------

The partition's outline is sized from its measured area. The floorplan script
sums the synthesized standard cells, adds what the scan swap will add to each
flop, and allows 7% more for the taps, buffers and resizing that placement
brings. With the twelve SRAMs that area is 52% of the core, and the core is cut
at 1.6:1. Synthesis turns every register enable of 16 bits or more into an
``ICGx2`` clock gate (416 of them), which took the partition from 41,207 to
31,652 cells in run ``column-place-3``. The figures below are those of run
``column-route-5``, on the netlist of release 1.1:

=============================  ============  ======================================
quantity                       value         rule
=============================  ============  ======================================
standard cells, synthesized    5,198 um2     measured
scan swap                      612 um2       each DFFHQN becomes its SDFH twin
placement allowance            7%            taps and repair, from ``column-place-0``
planned cells                  6,216 um2
SRAMs                          16,854 um2    12 x 16.72 x 84 um
core at 52%                    44,366 um2    (cells + SRAMs) / 0.52
height                         168.480 um    rounded up to 2.16 um steps
width                          263.520 um    rounded up to 0.432 um steps
placed utilization             51.8%         measured on the placed DEF
routed utilization             52.2%         measured on the routed DEF
=============================  ============  ======================================

Die and core are the same rectangle. The height steps of 2.16 um keep both the
rows (0.27 um) and the SRAMs' M4 pin tracks (0.048 um) in step, since the SRAM
row is flush with the north edge. The outline moves with the RTL until it is
frozen.

At RTL freeze the outline became a limit of its own, the die area goal. The
frozen design has 6,655 um2 of standard cells and twelve SRAMs of
1,404.5 um2, so at 52% utilization the partition may take
(6,655 + 16,854) / 0.52 = 45,210 um2. The outline above is
263.520 x 168.480 um = 44,398 um2, 1.8% inside the goal. In release 1.0 it
was one step wider, 263.952 um (44,471 um2). The registers that hold the
complement (Register polarity) took 17 um2 of inverters out of the
synthesized netlist, and the width came down one 0.432 um step with it. The
utilization stayed at 52%, so the outline was not derived again by hand.
The mends at contract violations and after hresetn add 21 registers and
their logic, and the same derivation puts the outline one step wider again,
at 263.952 x 168.480 um = 44,471 um2, 1.6% inside the goal, and the top at
1,102.032 x 387.180 um. The speed grade holds the outline of releases 1.1
to 1.4, so on the mended RTL the two grades' outlines differ by that step.

SRAM row
~~~~~~~~

The twelve SRAMs stand in name order along the north edge, in six pairs. In
each pair the first is placed MY and the second R0, so their pin edges face
each other across a channel of (263.520 - 12 x 16.72) / 6 = 10.48 um, and the
backs of neighbouring pairs touch. The first and last SRAMs are flush with the
west and east edges. The channels carry the SRAMs' pin wires on M4 and the
vertical wires on M3 and M5, and M5 and M6 also run over the SRAMs. A channel is
narrower than the 14 um that a row piece needs for a well tap, so it keeps no
rows: a placement blockage covers each SRAM and half of each channel beside
it, down to a halo of 2.16 um below the row. The logic band below is
168.48 - 84 - 2.16 = 82.32 um high and holds every standard cell. Taps stand
every 25 um in its rows.

Pins
~~~~

Every signal pin is on the south edge, on M5 tracks, grouped by bus in the
spine's order. The receive and cancelled buses come from and go to the west
end of the spine and the basis bus from its east end, so the west half
carries ``rx_``, then ``cx_``, then ``st_`` and ``rst_n``, and the east half
the scan ports, ``cfg_`` and ``bs_``. ``core_clk`` is at the centre. Each bus
keeps its bit order, and buses are 2 um apart. The top places the north row R0
and the south row MX, which keeps this order west to east in both rows.

Supply grid
~~~~~~~~~~~

The rows have M1 rails with M2 laid over them (0.018 um). They are tied to M5
straps (0.12 um, 5.4 um pitch) and those to M6 straps (0.288 um, 5.4 um
pitch), which are the partition's supply pins. The SRAMs' M4 rails are joined
to the M5 straps that cross them. The grid is laid before the pins, so the
pins take the M5 tracks beside the straps. The static drop at this level is
allowed 1%. Our own estimate after placement (run ``column-place-2``, fed at
the M6 straps, slow corner, every net toggling 0.2 times a cycle, 53 mW with
the SRAMs) is 0.21%, leaving out the clock gate, which drives its whole
gated tree until the clock tree is built.

Clock tree
~~~~~~~~~~

``core_clk`` enters at the centre of the south edge and drives two trees. The
register tree reaches the flops, directly or behind the clock gates that
synthesis infers, and is built with a skew limit of 30 ps on M5's wire
values. The twelve SRAMs are clocked through their own gates (Coefficient
banks), whose clock pins are taken off the register tree before it is
built, because the SRAMs sit at the top of their pin edges, 165 um from the
clock pin, and the tree builder would clock them last. The gates get a
branch of their own, three levels of SLVT buffers against the register
tree's six or seven: a root buffer beside the clock pin, a trunk buffer at
the top of the logic band and one leaf buffer below each channel for each
SRAM. Each gate is resized to an SLVT ICGx5 and stands in a short row piece
that the floorplan keeps at the top of each channel, with a tap of its own,
2 um from its SRAM's clock pin. A leaf thus drives its 87 um of wire up the
channel into the gate's clock input, about the load of a small buffer, and
the gate drives the 25 fF SRAM pin. The larger DC sizes of the gate would
drive harder, but load the leaf with 6.4 fF and slow the edge at their own
clock pin. The SRAM clock pins and the gates' clock pins are held to 60 ps of
slew at the typical corner, the limit that sign-off sets for register clock
pins (``make column-sram-clock`` checks both on the routed partition). The
leaves are kept to M4 and M5, since M3 has twice M5's resistance, and the
trunk to M5 and M6.

With the SRAMs clocked ahead of the flops, their 50 ps of input hold costs
few buffers, and the read cycle gains the same time. The figures are those of
run ``column-route-5``, on the extracted wires of the routed partition:

===============================================  ===========  ===========  ==========
quantity                                         slow         typical      fast
===============================================  ===========  ===========  ==========
flops' mean clock arrival                        203 ps       150 ps       120 ps
SRAM clock arrival, against the flops' mean      -42 to -25   -25 to -9    -16 to 0
                                                 ps           ps           ps
SRAM clock slew                                  45 to 46 ps  31 to 32 ps  24 ps
gate clock pin slew                              41 to 49 ps  35 to 43 ps  up to 41 ps
===============================================  ===========  ===========  ==========

In release 1.0 an SLVT BUFx12f drove each SRAM pin from the same row piece,
and the SRAMs stood 28 to 41 ps ahead of the flops' mean at the slow corner
with 17 to 18 ps of slew at the typical one. The gate is slower than that
buffer, so the SRAMs are up to 7 ps less early, and at the fast corner the
latest one is level with the mean.

Setup is repaired after the tree, and hold from the global routes on, at the
fast corner with 10 ps in hand, since flat timing at the top can read a
partition's hold a few picoseconds worse than the partition alone. On
placement estimates the channel runs read about 60 ps slower than once
routed, and a hold repair there took the partition to 42,302 cells, against
39,559 with hold left to the global routes.

Scan
~~~~

Every flop is swapped to its scan twin after the floorplan and stitched after
global placement into two ``core_clk`` chains: chain 0 takes the west half of
the flops and chain 1 the east half. Each chain winds outward through 10 um
columns of the flops farther from the pin edge and back through the nearer
ones, so it starts and ends near the scan pins. That order is what placement
and the first repair see, and the stitching step writes it to
``scan_chains_placed.txt`` in the build folder. The partition has no reset
synchronizer, so no flop is left out.

Once the clock tree is built, the chains are stitched again in clock order,
because a hop from a flop on an early clock leaf to one on a late leaf needs
hold buffers: a direct QN-to-SI hop has only 10 to 13 ps of hold slack at the
fast corner. The flops are grouped by the cell that drives their clock pin,
and the leaves are split west and east by their centre. Each chain takes
whole leaves, the latest first, and among the leaves within 4 ps of the
latest one left it takes the nearest. A hop thus never goes to a leaf clocked
much later than its own. The shift clock of 100 MHz leaves the longer hops
between leaves ample setup time. The tree stage writes this order to
``scan_chains.txt``, which the scan shift simulation reads. In release 1.0
the chains kept their placement order, and 1,759 of the partition's 2,360
hold buffer chains ended at a scan input; in run ``column-route-4h`` 31 do.

Hold repair pads only the ends under its 10 ps margin, with the kit's delay
cells HB3xp67 and HB4xp67 (28 and 35 ps at the fast corner) next to the
buffers. HB1 and HB2 stay barred, since repair chained them by the handful.
Sign-off's extraction reads the SRAM write-data pins a few picoseconds
worse than the flow, so the route stage puts an HB3 in front of any SRAM
input with less than 18 ps of hold slack. A pad stands at its SRAM pin, so
the wire before it stays with the old driver, often the clear sweep's
NOR2x1 some 100 um away, and the pad's input has the kit's slew limit. In
the standard grade a pad whose driver stands more than 60 um away gets a
BUFx4 halfway along (``COLUMN_PAD_DRIVE_SPAN``): on the layout of the
mended RTL sign-off read one pad's input at 321.6 ps without it, where the
flow's final extraction read 302.0 ps and its estimate at the pads 271.0
ps. All 18 pads took one; the worst pad input reads 63.5 ps, and the SRAM
inputs keep at least 18.3 ps of hold (run ``signoff-11``). The speed
grade's and the derivative's partitions pass without it and keep it off.

Synthesis leaves the test enable of the clock gates it infers tied low. The
scan swap finds every clock gate by its cell and ties that pin to
``test_mode``, as on the RTL's own gate, so that every gated register shifts
in mode ``shift``.

Top outline
-----------

The top's outline follows from the partition's outline, which the floorplan
script reads from the partition's abstract, so the numbers below move with
it. Its die area goal follows from the partition's goal: a partition of
45,210 um2 at 1.6:1 is 268.96 x 168.09 um, and two rows of four such
partitions with 12 um channels, a 40 um spine and the edge margins below
need about 1,126 x 386 um, so the top may take at most 435,000 um2. The top
as built is 1,101.600 x 387.180 um = 426,518 um2. The numbers below are
those of run ``top-route-6``, on the abstract of the routed partition. In
release 1.0 the partition was 0.432 um wider, the channels 10.8 um and the
die 1,102.032 um wide (426,685 um2).

Every partition x position is a multiple of 1.728 um, the least common
multiple of the vertical routing pitches (36, 48 and 64 nm on M3, M5 and M7)
and the 54 nm site. The partition's pins lie on its own tracks, so on that
step they also lie on the top's. Heights are whole rows of 0.27 um.

==================  =============================================  ===========
quantity            rule                                           value (um)
==================  =============================================  ===========
partition           from its abstract                              263.520 x
                                                                   168.480
column pitch        largest multiple of 1.728 up to the partition  274.752
                    width plus 12
channel             pitch less the partition width                 11.232
east, west margin   7 um on the 1.728 um step                      6.912
north, south        5 um in whole rows                             5.130
margin
spine               40 um in whole rows                            39.960
die width           two margins, three pitches and one partition   1101.600
die height          two margins, two partitions and the spine      387.180
==================  =============================================  ===========

The spine's height is set by its wires, not its cells. At its busiest the
spine is crossed by the downlink (256 bits), the receive and basis broadcasts
(about 140 bits each with their tags), the merged cancelled stream (130),
the configuration (54) and the status, reset and scan wires, about 750 nets
in all. M4 and M6 give 36 horizontal tracks per um, so 40 um hold about
1,460 tracks and the buses take about half, which leaves room for the supply
straps and the pin access of both partition rows. Routed, the top's signal
wires fill about a quarter of M2, M4 and M6 and hardly any of M3, M5 and M7,
and the global route has no overflow with every layer at its full capacity.
The margins keep the partitions clear of the die's edge, where the pins and
the mesh's outer straps are.

Standard cells go into the spine only: the row pieces in the 11.2 um
channels are too narrow for a well tap and are dropped. The north row of
partitions is placed R0 and the south row MX, which puts every partition's
pin edge on the spine. ``u_column0`` to ``u_column3`` stand west to east in
the north row, ``u_column4`` to ``u_column7`` below them.

The layout reads a copy of the partition's abstract whose obstructions are
cut at its outline. The abstract as written blocks every layer 23 nm beyond
the outline, which covers the tracks that lead into the partition's pins on
the spine edge.

Pins
~~~~

A bus takes the edge length in which its pins fill 75% of the places on two
layers (M4 and M6 on the west and east edges, M5 and M7 on the south edge) at
two tracks apart, 13.7 pins per um. All west and east pins lie within the
spine's height.

======  ==================================================  ===============
edge    pins, in order from the south                       span (um)
======  ==================================================  ===============
west    ``cx_``, ``dl_in``, ``rx_``                         9.5, 18.7, 9.5
east    ``bs_``, ``dl_out`` level with ``dl_in``, then      9.5, 18.7, 40
        40 um kept free for the revision that moves
        ``dl_out`` north
south   ``core_clk`` at the centre; ``ahb_``, ``hclk``,     11.7
        resets and scan below the middle channel of the
        south row
======  ==================================================  ===============

``dl_out`` sits low on the east edge so that the revision's pins, 40 um
further north, stay as close as possible to the spine.

The four-tap derivative spreads its south pins over 56 um on M7 instead
(Four-tap derivative, South pins).

Placement regions
~~~~~~~~~~~~~~~~~

The floorplan finds these registers from their ports and keeps them in
regions of the spine, each as wide as its registers need at the density
given:

==============  =========================================  ==================  =======
region          registers                                  centre              density
==============  =========================================  ==================  =======
``west_ports``  the ``rx_`` and ``cx_`` port registers     west end            15%
``east_ports``  the ``bs_`` port registers                 east end            15%
``dl_stage1``   the downlink's first stage                 30% of the width    50%
``dl_stage2``   the downlink's second stage                70% of the width    50%
==============  =========================================  ==================  =======

The port regions are drawn sparse because every input port register needs
two or three hold buffers beside it: its input delay counts from the mean
clock arrival, taken early, while the register's own clock is taken late.
Only registers stay in a region; the buffers that repair adds leave it
before each legalization.

The downlink's stages stand a little outward of the thirds. Each port segment
keeps only 60% of the period after its 40% budget, while the middle segment
has the whole period. Of the 1,102 um, 331 um then fall to each port segment.

Long nets of the spine
~~~~~~~~~~~~~~~~~~~~~~

The spine carries the buses that cross the top from one end to the other.
The broadcast's shared stage drives eight column registers over about
850 um, each downlink stage drives the next over about 330 to 440 um, and
the merge brings every column's cancelled beat back to the west edge. We
plan these wires on the upper horizontal layers, where the spine has most of
its tracks: M4 and M6 run east and west, M5 and M7 north and south. The
extraction rules give them these values per micron:

=====  ===========  ============
layer  r (ohm/um)   c (fF/um)
=====  ===========  ============
M4     20.3         0.189
M5     19.3         0.172
M6     11.9         0.176
M7     12.5         0.147
=====  ===========  ============

The router shares M6 between these buses and the clock trunks, which are held
to M6 and M7. Placement therefore estimates every signal wire with the mean
of M4 and M6 across the spine and of M5 and M7 along it (r = 16 ohm/um,
c = 0.18 fF/um). This is half the resistance of the kit's signal average
(32 ohm/um), with which placement repeated wires that global routing then
found to need fewer repeaters: in the trials of ``top-route-5`` the lower
value ended global route with about 2,200 fewer repair cells. A net whose
pins still span more than 300 um after placement (25 nets, since
timing-driven placement has buffered most long wires by then) is held to M4
and M5, so that it never drops to M2 or M3 (36 to 46 ohm/um).

The repeater is BUFx4 (LVT). At the slow corner it drives with about
1.15 kOhm, has 0.53 fF of input capacitance and 35 ps of delay at no load.
For a repeated line the delay per micron is least at the spacing

    L = sqrt((t0 + R Cin) / (0.38 r c)) = sqrt(35.9 ps / (0.38 x 16 x 0.18 fs/um^2)) = 180 um,

where each segment takes about 110 ps (0.62 ps/um). In the spine the global
routes see about 1.5 times this capacitance, because every wire has
neighbours and turns, so the spacing there is nearer 150 um (0.8 ps/um). A
kit buffer's input (0.5 to 1.2 fF) is small against a segment's 30 fF, so
the spacing hardly depends on the repeater's size, and a larger buffer only
buys delay. BUFx4 keeps the 850 um broadcast wire within about 550 to 700 ps,
which leaves 130 ps or more of the 1,017 ps period after the register's
clock-to-output (about 75 ps), the scan flop's setup time (up to 80 ps) and
the 30 ps of uncertainty. Repair sizes up only where a path is short of
that. The placement's wire length limit of 200 um is this spacing, rounded
up.

A broadcast net thus needs five or six repeaters along its trunk, and a short
stub to each pair of column registers that face each other across the spine.
A downlink segment needs two. In ``top-route-5`` each broadcast net carries
9 repair cells on average (against 14.6 in ``top-route-4``): the repeaters
are often inverter pairs, and some stubs are buffered on their own. The
routed nets of 150 to 400 um lie 28% on M6, 25% on M7, 24% on M4 and 18% on
M5, and those of 50 to 150 um 38% on M6, 36% on M4 and 21% on M2.

Two stronger plans were tried and dropped in the trials of
``top-route-5``. Holding every net longer than 100 um to M4 to M7 filled M6 and
turned the clock trunks aside, which spread the registers' clock arrivals by
100 ps at global route. Holding only the nets longer than 400 um to M6 and M7
left 1.1% of the die over what detailed routing can fill, and detailed
routing stopped with 128,028 markers.

The port nets in the middle channels are a case of their own. A pin at the
die's south or north edge there reaches its port buffer at the spine over
175 um of channel, which holds no rows, so no repeater can stand on it. With
BUFx4 as the port's driver and the channel's other port nets beside it, such
a wire on M5 read 397 ps of slew at sign-off, over the limit of 320 ps
(``top-ports-1``). Every net from a pin to its one cell that spans more than
120 um is therefore held to M6 and M7, and reads at most 213 ps in the
layout tool's own timing. The rule was meant to give them twice the usual
spacing there as well, but the stage script passes the spacing as pairs
that the router rejects, so the rule holds the default widths only (found
in run ``t4-top-3``; the released layouts were not changed).

Clock tree
~~~~~~~~~~

``core_clk`` rises from its pin up the middle channel of the south row and
is balanced over the spine's 6,724 registers and the eight partitions' clock
pins, each pin counted with the insertion delay of the partition's timing
view (about 160 ps at the slow corner). The tree's skew is bounded at 30 ps.
The trunks, the clock nets that reach no register or macro pin, are held
to M6 and M7, because on M4 they came out up to 70 ps slower than the tree
builder's estimate (run ``top-route-4``). On the extracted routes of that
run the spine's registers spread over 15.6 ps at the slow corner and 13.4 ps
at the fast one, and the partitions' registers sit 7 to 14 ps ahead of the
spine's mean at the slow corner and within 5 ps of it at the fast one. ``hclk`` reaches the
477 registers of the register block alone (493 with the spare flops beside
it).

The tree builder counts each partition pin as if the latest register of the
view (its ``max_clock_tree_path``) stood behind it, but the partition's
registers sit near the middle of the view's range. Left so, the partitions
were clocked up to 20 ps before the merge registers at the fast corner, and
hold repair padded the merge's inputs (``top-hold-1``). After the tree, a
partition pin whose registers come more than 6 ps before the top's mean at
the fast corner, by the view's mid-range insertion, gets up to three BUFx4
in front of it. The build of release 1.2 has four, one each on columns 1,
2, 5 and 6, which came 7 to 13 ps early.

Supply grid
~~~~~~~~~~~

The spine's rows have M1 and M2 rails, tied up through M5 straps (0.12 um)
and M6 straps (0.288 um), both at a 5.4 um pitch. The M6 straps take about an
eighth of the spine's M6 tracks. A mesh covers the whole die: M7 straps of
0.544 um at a 10.8 um pitch, and M8 and M9 straps of 1.6 um at 8.64 um. The
M7 straps cross the partitions' M6 supply straps and join them with vias.
They end at the core's edge, since the south pins are on M7 in the margin
below it; M8 and M9 reach the die's edge. The static drop at this level is
allowed 2%.

The grid is fed at bumps: 16 um pads on a 50 um grid for each rail, the VSS
grid offset by half a pitch in x and y, 176 for each rail. A pad feeds every
M9 strap of its rail that it covers. With each partition drawing 80 mW and
the spine's cells toggling 0.2 times a cycle at the slow corner, the flow's
own estimate gives 0.67% at the spine's cells and 0.52% at the partitions'
supply pins (``make top-ir``). Sign-off, at the typical corner on the
workload's activity with each partition at the 85 mW of its own run, read
1.84% (run ``signoff-2``); the own estimate serves only to compare bump
maps.

Budgets
-------

==================  ==========================  ================================
item                target                      allocation
==================  ==========================  ================================
static IR drop      3% per rail                 sic_top 2%, sic_column 1%
SRAM power          3 mW each                   36 mW per partition, 288 mW
SLVT cells          at most 28%                 each level
cells               27,000 partition, 16,000    locked ceilings twice that
                    top
latency             at most 12 cycles           10
throughput          24,480 cycles a symbol      at most 24,492 from first
                                                receive beat to last cancelled
                                                beat
utilization         52% in the partition        (cells + macros) / core
channels            at most 12 um               between partitions
power               60 mW a partition, 520 mW   goals from release 1.1, below
                    the block
placed cells        35,500 a partition, 34,000  goals from release 1.1, below
                    the top's own
==================  ==========================  ================================


Power and placed cells
~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 holds both levels to a power goal and a placed-cell goal, set
against the figures of release 1.0 (run ``signoff-2``, typical corner, the
workload's activity).

The partition used 85.66 mW: 69.31 mW in the macros, 4.17 mW of clock,
5.54 mW in registers and 6.64 mW of logic. The macros' share is the 3 mW
that each SRAM is budgeted at, 36 mW for twelve, plus the energy that the
SRAM's Liberty gives its clock pin, 1.345 pJ an edge on both edges whether
or not the SRAM is accessed. At 983.04 MHz that is 12 x 2 x 1.345 pJ x
983.04 MHz = 31.7 mW. An SRAM holds every other pair, so it sees one read
and at most one write in 96 cycles, about 2%, and a clock that reaches it
only on those edges leaves about 0.7 mW of the 31.7. The partition then
comes to about 54 mW, and the goal of 60 mW leaves 5 mW for the gates themselves, the
clear sweep's accesses and workload spread. The block's goal of 520 mW is
eight partitions at 60 mW and 40 mW for the top's own cells, which used
34.8 mW.

The partition had 38,025 placed cells and the top 41,132. The goals of
35,500 and 34,000 ask for 2,525 and 7,132 fewer. In the partition that is
about three quarters of its 3,368 hold buffers, which the scan chains need
mostly because neighbouring flops sit on different clock leaves. At the top
the 17,041 repair buffers and 5,585 polarity inverters give room for it.

Partition budgets
-----------------

Every partition input comes from a broadcast register on the spine, and every
output goes to a merge register there. The spine logic sits beside the
partition's pin edge, so a pin is 0 to about 250 um of wire from its spine
register. The top's share of a port path is that register's clock-to-output
and the wire, or the wire and the merge stage's gate and setup. The partition
keeps the rest of the period, less the 30 ps setup uncertainty.

Run ``column-budget-wire`` timed a DFFHQNx2 (LVT) driving 250 um of wire into
another flop, at the slow corner with the 5% late derate and the platform's
wire values:

==========  ============  =============  =========
wire        repeater      arrival (ps)   setup (ps)
==========  ============  =============  =========
M4          none          275.6          36.7
M4          BUFx6f        239.8          24.1
M6          none          232.8          33.7
M6          BUFx6f        213.7          22.6
==========  ============  =============  =========

The worst input arrival, 276 ps or 27% of the period, leaves about 80 ps to
the top for clock skew between its register and the partition's mean, and for
detours. On the output side the top needs the wire (about 150 ps of the
276), the gate of the first merge stage (about 40 ps) and the setup (37 ps),
some 230 ps. Both sides therefore get 35% of the period:

=======================================  =========  ============  ==========
ports                                    direction  budget        mode
=======================================  =========  ============  ==========
``rx_``, ``bs_``, ``cfg_``, ``rst_n``    input      35% (356 ps)  func
``cx_``, ``st_``                         output     35% (356 ps)  func
``scan_in``, ``scan_en``, ``test_mode``  input      40%           every mode
``scan_out``                             output     40%           every mode
every port                               both       40% of 10 ns  shift
=======================================  =========  ============  ==========

An input that meets logic before its first register (the basis tags,
``bs_valid`` and the enables of the clock gates, say) gets a BUFx4 at its pin,
so that the top's wire sees one known load; the other inputs go straight to
their registers.

The budgets count from the mean clock arrival at the partition's registers,
which the top balances its own registers to. Minimum delays are 0, so the
partition's hold holds whatever the top's register does. Every input is
driven by a BUFx4 and every output loads 10 fF. A pin-to-register or
register-to-pin path inside the partition then has 1017 - 356 - 30 = 631 ps.

Sizes
-----

The first synthesis of each level, at the slow corner with every register
kept under its own name, gave these counts (cells include the inverters that
keep each register's polarity, since the kit's flops have only an inverted
output):

============  ==============  ===========  =====================================
level         planned cells   synthesized  what drives the difference
============  ==============  ===========  =====================================
sic_column    27,000          41,228       stage 17,465 (2 Kbit basis buffer with
                                           three read ports, normalization store),
                                           hold multiplexers on every enabled
                                           register
sic_top       16,000          20,870       a broadcast copy for every column at the
                                           second stage, monitor squares
block         232,000         350,700      eight partitions and the top
============  ==============  ===========  =====================================

T = NUM_TAPS sets the SRAM count (4T a partition) and the coefficient
traffic, but the cell count hardly at all, since every unit handles one tap a
cycle whatever T is. T = 2 would give 64 SRAMs and need a second lane through
apply and update (the critical loop), so more cells. T = 4 would give 128
SRAMs, rows of 16 that no longer fit the partition's edge, and a larger
stage. T = 3 is the only value that gives the 96 SRAMs of the requirement and
is the nearest to the planned size, so it stays.

The hold multiplexers are removed by clock gating in synthesis (registers
that share an enable of at least 16 bits get one gate), which took the
partition from 41,228 to 31,652 cells in a trial run with 416 gates, for 3%
less area. The counts of the built design are in the README's table.

Register polarity
~~~~~~~~~~~~~~~~~

The kit's flip-flops, and the scan flops that replace them, have only an
inverted output (QN). Synthesis keeps every register of the RTL under its own
name and storing its own value, because sign-off's RTL check and the
equivalence job pair registers one to one. A register whose reader needs the
true value then gets an inverter on its output, a polarity inverter. Where
such an inverter would only restore a value that the next register stores
unchanged, or that a pin carries out, the RTL stores the complement in every
second stage. For example, the downlink's second stage holds ``~stage1`` and
drives ``dl_out`` through its inverted output, so neither stage needs an
inverter. The same holds for the tone beats from the port registers through
the sequencer and both broadcast stages, the broadcast's configuration
copies, the monitor's latched powers, both levels' cancelled-tone output
registers and the tag, divisor and quotient of the reciprocal's pipeline.
Every such register keeps its name, and since the complement is written in
the RTL, both checks still pair it with itself. In release 1.0 there were
1,418 polarity inverters in the partition and 5,585 at the top.

A register that now drives an output pin from its flop, such as the
partition's ``out_data``, gets a port buffer from the layout flow, since
sign-off wants a buffer between every switching port and its logic.

Placed cells by kind
~~~~~~~~~~~~~~~~~~~~

The built block has 311,991 placed cells, 1.34 times the planned 232,000:
eight partitions of 35,160 and 30,711 cells of the top's own, spare cells
included. The table below splits them by what each cell does, as read from
the final layouts of the clean-checkout sign-off run ``signoff-4`` (release
1.2). ``make cell-breakdown`` runs ``scripts/cell_breakdown.py`` on both
levels and writes one CSV a level to ``build/reports/``. The block column is
eight partitions plus the top, and the last column gives the block in
release 1.1 (``signoff-3``).

================================  ==========  ======  ==========  ======  ===========  ======  ===========
kind                              sic_column  share   sic_top     share   block        share   release 1.1
================================  ==========  ======  ==========  ======  ===========  ======  ===========
registers                         8,394       23.9%   7,201       23.4%   74,353       23.8%   74,353
clock gates                       429         1.2%    110         0.4%    3,542        1.1%    3,542
clock tree                        218         0.6%    268         0.9%    2,012        0.6%    2,417
hold buffers                      728         2.1%    1,809       5.9%    7,633        2.4%    7,622
port buffers                      199         0.6%    1,028       3.3%    2,620        0.8%    2,614
setup repair buffers              1,684       4.8%    8,989       29.3%   22,461       7.2%    32,142
slew and length repair buffers    665         1.9%    2,712       8.8%    8,032        2.6%    2,603
polarity inverters                1,094       3.1%    862         2.8%    9,614        3.1%    9,715
functional logic                  21,241      60.4%   6,843       22.3%   176,771      56.7%   176,698
spare cells                       508         1.4%    889         2.9%    4,953        1.6%    0
placed cells                      35,160      100%    30,711      100%    311,991      100%    311,706
================================  ==========  ======  ==========  ======  ===========  ======  ===========

The total is the figure ``placed_cells`` of sign-off's placement check, to
the cell, at both levels. Like sign-off, the table leaves out tap cells,
fillers, decaps and macros, none of which is in any row:

==========================  ==========  =======
not counted                 sic_column  sic_top
==========================  ==========  =======
tap cells                   2,144       3,333
fillers                     20,209      23,005
decaps                      57,983      125,377
SRAMs and partitions        12          8
==========================  ==========  =======

Every cell is counted once, in the first row of the table that fits it,
except the spare cells, which are taken out first. Registers, clock gates, the clock tree and the polarity inverters are found
from the netlist's structure. The buffers that the layout flow inserts are
found by the names it gives them, and checked on the netlist:

* Registers are the sequential masters (DFF, SDF, DHL, DLL), clock gates the
  ICG masters.
* The clock tree is every buffer and inverter reached from a clock root
  through buffers, inverters and clock gates. The roots (``core_clk``, and
  ``hclk`` at the top) are found by walking up from the clock pins of the
  registers and gates. The tree found this way is exactly the set of cells
  named by the tree builder and the partition's SRAM branch, and it reaches
  the clock pins of all 12 SRAMs and all eight partitions.
* Hold buffers are named ``hold*`` by hold repair, and ``sram_hold*`` at
  the partition's SRAM inputs. Port buffers are named
  ``input*`` and ``output*`` at the top and ``port_*`` in the partition, and
  each must touch a port net, directly or through the buffers and inverters
  that a later repair put in between. A hold buffer on a pin counts as a
  hold buffer.
* Setup repair buffers are named ``rebuffer*`` or ``split*``, slew and length
  repair buffers ``load_slew*``, ``max_length*``, ``max_cap*`` or ``wire*``.
  Setup repair inserts inverters as well as buffers.
* A polarity inverter is an inverter fed by a register's QN output, directly
  or through buffers. Most registers need none, since synthesis takes the
  inverted output straight into the gates that follow. The partition also
  has setup repair inverters on register outputs, counted as setup repair.
* Spare cells are every cell whose name starts with ``spare_``, the groups'
  tie cells included (Spare cells).
* Functional logic is the rest, the synthesized gates with their few tie
  cells.

The script fails on a missing file, a line it cannot parse, a DEF cut short,
a cell that is in only one of the DEF and the netlist, or rows that do not
add up to the placed cells.

For area recovery, note where the two levels differ. The partition is
mostly functional logic and registers, and its largest inserted share is the
1,684 setup repair buffers (4.8%). The top's own cells are 38% repair
buffers, which drive the long wires of the spine (Long nets of the spine),
and another 5.9% are hold buffers, most of them at the merge registers that
take the partitions' outputs. Both levels' tree stages remove the repair
buffers placed for ideal clocks and repair again against the tree. With the
spares in, that took the top's repair buffers from 15,029 to 11,701 and the
partition's from 2,782 to 2,349 (runs ``column-spares-1`` and
``top-spares-1``).

Spare cells
-----------

Both levels carry spare cells, so that a late functional change can be made
in metal alone once the base layers are fixed. The spares come in by the
layout scripts only, after global placement and before the clock tree, and
the RTL does not change for them.

Late changes in a block like this one are small: a register field, an
address decode, a status bit, a term in a control equation, or a fix in a
state machine. We size a group of spares from the largest of these that we
know in detail, the error mask of the second ECO revision (below). Built on
the kit's cells from the register block's nets, it takes 8 scan flops and
about 50 gates:

=========================================  =====  ==========================
part of the change                         gates  kinds
=========================================  =====  ==========================
address 0x024 in the refused decode        5      NOR4 x2, NOR2, NAND4, AND2
phase_select at 9 and at 6                 6      NOR2 x2, AND3 x2, AND2, INV
mask register's next state                 11     NOR2, INV x2, AO221 x8
mask read back (the flops' true value)     8      INV x8
read data at 9 and in STATUS bit 2         10     OR2 (one for each net of
                                           to 13  the reset tree, 1 to 4),
                                                  AND2, AO22 x7, AO221
masked flags                               7      OAI22 x4, OR4, AND2, AND3
=========================================  =====  ==========================

Each group holds two such changes, 16 scan flops and 100 gates of these
kinds, and one or two of each other common kind (buffer, NAND2, XOR2, AOI21,
OAI21, AOI22, a clock gate), which a change in a datapath unit or a state
machine reaches for first:

=====================================  ======  =====================================
kind                                   count   for
=====================================  ======  =====================================
scan flop (SDFHx1)                     16      two 8-bit fields
inverter (INVx1)                       22      polarities, flop read back
AO221x1 / AO22x1                       18/14   next state, read multiplexers
NOR2xp33 / AND2x2 / OR2x2              8/8/8   decodes, gating of a net
OAI22xp5                               8       masked flags
AND3x1                                 6       decodes
NOR4xp25 / NAND4xp25 / OR4x1           4/2/2   address compares, wide OR
BUFx2, NAND2xp5, XOR2xp5               2 each
AOI21, OAI21, AOI22                    1 each
clock gate (ICGx1)                     1
tie-low cell (TIELOx1)                 1       ties every input of the group
=====================================  ======  =====================================

That is 127 cells a group. The partition has four groups, one beside each of
its units that hold registers (tone staging, apply, update, and the
coefficient bank controller with its write buffer), 508 cells. The top has
seven: beside the register block, the sequencer, broadcast, merge and the
monitors, and two along the spine at its quarter points, 889 cells. A group
is placed on the free sites nearest the mean place of its unit's cells, with
half a micron kept free on each side, and fixed, so that legalization and
repair leave it.

Every input of a spare gate, a spare flop's data pin and the clock gate's
enable go to the group's tie-low cell. Outputs stay unconnected. The spare
flops take ``scan_en`` and the clock of their unit (``core_clk``, and
``hclk`` beside the register block), so they are sinks of the clock tree
like any other register and a change never touches the tree. The scan
stitch takes them into the chains like any other scan flop, so a flop that a
change takes keeps its scan path. The clock gate takes ``test_mode`` on its
test enable, as the other gates do, and its clock from the tree. The gates
and tie cells are marked so that repair neither removes nor resizes them.
The flops and the clock gate are not, since the tree builder refuses a sink
so marked, and repair has no reason to size a flop whose data pin is tied.

The spares count as what they are: a kind of their own in the cell table
(Placed cells by kind), and within the placed cells, the SLVT share (they are
all LVT), the utilization and the power.

Their power is almost all at the clock pins of the spare flops and the
clock gate, which switch with their clock although nothing else in the
group does. In the clean-checkout sign-off run ``signoff-4`` the spares drew
81.0 uW of a partition's 53.65 mW and 131.2 uW of the top's own 34.7 mW. The
power report books the clock buffers that drive them to the tree, and we
estimate their part at about 33 uW a partition and 31 uW at the top (run
``spare-power-1``).

A change takes a spare by query: the nearest free spare of the kind it
needs to the cells that drive its inputs. A spare is free while its output
drives nothing, or for a flop, while its data pin is still tied. The
limits of the scheme are these. The clock gate can only take sinks that
are not on a clock net already, which no metal-only change gives it. A
change in a partition would need a new revision of ``sic_column``, since the
top reads the partition's views. The groups sit where their units' cells sit
at global placement, so a change in a unit whose logic spreads far from its
centre has long wires.

ECO revision
------------

The block is delivered in three revisions. Each ECO revision is a script on
the routed top of the revision before it, as ``make`` rebuilds that top, so
the base RTL, constraints and layout scripts stay as they are and every
earlier database can always be made again.

================  ==================  ==============================================
revision          top                 content
================  ==================  ==============================================
base              ``sic_top``         the design as specified here
first ECO         ``sic_top_eco``     the chip floorplan's tone budgets and the
                                      ``dl_out`` pins moved 40 um north
second ECO        ``sic_top_eco2``    register ``ERROR_MASK`` and ``STATUS.ERROR``,
                                      made with metal only on spare cells
================  ==================  ==============================================

The first ECO revision answers a revision of the chip floorplan that moves
the uplink beamformer farther away and the front end's downlink pins north.
It needs no RTL or testbench change. The rest of this section describes it,
and the second ECO revision follows at the end.

Budgets
~~~~~~~

Mode ``func_eco`` reads the base constraints of mode ``func`` and states
every port budget again, so that no port falls back to a general entry.
Mode ``shift_eco`` is mode ``shift`` unchanged. As in the base revision,
budgets count from the mean clock arrival at the top's registers, and the
delay is rounded up to the next whole ps (55% of the period is 559.5 ps, so
the cancelled tones get 560 ps).

================  =============  =============  ==============
ports             input          output         base revision
================  =============  =============  ==============
``rx_``           50% (509 ps)                  40%
``bs_``           45% (458 ps)                  45%
``cx_``                          55% (560 ps)   45%
``dl_in``         40% (407 ps)                  40%
``dl_out``                       40% (407 ps)   40%
``ahb_``          40% (1000 ps)  40% (1000 ps)  40%
================  =============  =============  ==============

The tone ports are registered next to their pins, so the tighter budgets
cost only the wire between pin and register. On the base layout the
receive ports keep 116.5 ps and the cancelled-tone ports 138.0 ps of setup at
the new budgets (run ``eco-route-2``).

Downlink pins
~~~~~~~~~~~~~

The 256 ``dl_out`` pins move 40 um north on the east edge, into the band
that the base floorplan keeps free above them (see the top's pin table under
Top outline). Each pin keeps its layer (145 on M4 and 111 on M6 in release
1.1, 146 and 110 in release 1.0), its shape
and its place in the order along the edge. The M6 pins move exactly 40 um,
625 tracks of 64 nm. The M4 pins move 39.984 um, the nearest whole number of
48 nm tracks, which keeps every pin on its own layer's tracks and does not
change the order. The bus then spans 224.2 to 242.9 um from the south edge
of the die, against 184.2 to 202.9 um in the base revision, beside
``u_column3`` and 11 to 29 um above the spine.

The new pin order is the file ``eco/dl_out_pins.csv``, handed to the chip
team with the layout. It has one row per bit:

===========================  ===============================================
column                       content
===========================  ===============================================
``bit``                      index in ``dl_out``
``edge``                     ``east``
``layer``                    M4 or M6
``order``                    place along the edge, 0 at the south end
``x_um``, ``y_um``           centre of the pin shape
``width_um``, ``height_um``  size of the pin shape (0.084 x 0.024 um on M4,
                             0.069 x 0.032 um on M6)
===========================  ===============================================

It is written from the base revision's final DEF by ``eco/dl_out_pins.py``
(``make eco-pin-order``). The ECO script checks every row against the
base pin (same layer and shape), the east edge, its layer's tracks, the
order along the edge, and the spacing to every other pin on the same layer,
and stops on the first fault.

ECO stage
~~~~~~~~~

``make eco-route`` runs the stages below, each saved as a database and
rerun only when the content of its inputs changes. ``make eco-before``
times the base layout first, so that the failing paths are known before
anything is changed.

==============  ==========================================================
stage           work
==============  ==========================================================
before          the base layout on its own extraction, in ``func_eco``
                and ``shift_eco``, at the slow and fast corners
``9_1_pins``    moves the ``dl_out`` pins, removes the wires of their
                nets and routes those nets again globally
``9_2_route``   routes the open nets in detail, checks antennas and the
                supply grid, and extracts
``9_3_repair``  times that extraction and repairs what comes within 20 ps
                of setup or 5 ps of hold, first by taking out hold cells
                that setup cannot carry, then by sizing and buffering, with
                the clock network kept out. Every unchanged cell stands
                locked while new and resized cells are legalized, and
                their nets are routed again. When nothing comes that close,
                the layout passes on as it is.
``9_eco``       final checks, database, DEF, netlist and SPEF
after           ``9_eco`` timed like the base layout
==============  ==========================================================

If the detailed route stops on a pin without access (DRT-1231) of a net
that the ECO did not touch, that net's wires are removed as well and the
route starts again. ``make eco-gds`` merges the final DEF with the
partition's GDS as the base revision does.

Routing first and repairing after is deliberate. Nothing fails on the base
layout under the new budgets, and the cost of the moved pins is known only
once their wires are routed. The margins cover the flat timing, which read
the ``rx_data`` paths behind hold cells up to 14 ps worse than the stage
on an earlier layout of the mended RTL. On the layout of run
``signoff-13`` those paths read -66.6 ps under the revision's budgets
before repair, and the repair takes out 128 hold cells that setup cannot
carry and adds, resizes or moves none (+46.1 ps after it).

Limits
~~~~~~

The figures are those of run ``eco-route-2``, made in the clean-checkout
sign-off run ``signoff-2``.

=================================  ==========================================
limit                              how it is met
=================================  ==========================================
clock tree frozen                  Repair may not touch a clock buffer, gate
                                   or net, and the stage fails if one
                                   changes. The clock arrivals of ``9_eco``
                                   match the base within 0.1 ps.
new flops in leaves and chains     No flop is added.
at most 3% of the cells changed    No standard cell is added, resized, moved
                                   or removed. 259 nets are rewired, the 256
                                   ``dl_out`` nets and 3 neighbours.
macros and partitions in place     The partitions are not touched, and the
                                   die area does not change.
no logic across a port register    Nothing moves across a register, so the
                                   equivalence check needs no induction.
=================================  ==========================================

The moved pins cost the downlink output 22.6 ps. In the flow's own timing
the worst ``dl_out`` bit keeps 97.3 ps of setup (119.9 ps on the base
layout), and the worst path of ``func_eco`` stays the monitor's square at
+59.8 ps. Hold stays at 12.0 ps at the fast corner in both modes, and
``shift_eco`` keeps 4.8 ns of setup. The whole sign-off run of the revision
(``signoff-2``) passes with 70.6 ps of setup and 12.1 ps of hold, and its
frozen check finds no cell added, removed, resized or moved, the clock tree
unchanged, and only the 256 ``dl_out`` pins changed.

Second ECO revision
~~~~~~~~~~~~~~~~~~~

The second ECO revision adds the error mask at offset 0x024 and the
``STATUS.ERROR`` bit, as *KOLGUYEV-SIC interface* gives them under
Registers. The RTL change is the patch ``eco/error_mask/rtl.patch``, and a
testbench patch beside it when there is one. ``make eco2-src`` applies them
to copies of ``rtl/`` and ``tb/`` under ``build/sic_top_eco2/src`` and stops
if a patch does not apply exactly, so the frozen RTL and testbench stay as
they are. ``make eco2-synth`` synthesizes the patched top with the base
top's script, constraints and settings, as the reference for the
equivalence check, and ``make eco2-bench`` runs the testbench on the patched
RTL with the base runs and the run ``error_mask``. The design file for
sign-off (``designs/sic_top_eco2.json``) names these copies, so
``make eco2-src`` must run before sign-off reads it, and it joins
``error_mask`` to the run ``ahb`` (``+test=ahb,error_mask``) because
sign-off takes at most twelve runs.

The layout change is a scripted stage on the routed first ECO revision, as
``make`` rebuilds it (``make eco2-route``). The netlist is flat, so the
stage works from the registers of the RTL and the port nets, which keep
their names, and takes every cell it needs from the spares (Spare cells):

* The refused decode's loads of ``ahb_haddr[5]`` move to a copy that is 0
  at 0x024, so the decode answers 0x024 as it answers 0x004 (mapped,
  writable, not TONES), while ``phase_select`` takes the pin itself and
  holds 9. The stage follows buffers and inverters that repair put on the
  net, and stops on any load that reaches both kinds of register.
* Eight spare flops on the hclk tree hold ``error_mask``. Each takes
  ``~hresetn | (write ? hwdata : mask)``, the write being ``write_phase``
  at ``phase_select`` 9.
* The loads of the ``hresetn`` tree that reach only ``ahb_hrdata`` take the
  reset asserted at ``phase_select`` 9, so a read there returns zero, and
  bits 7 to 0 take the mask in its place. This also hides the default
  branch of the base's read multiplexer, which returns a power word at 9.
* ``ahb_hrdata[2]`` takes the masked flags at ``phase_select`` 6, ANDed
  with ``hresetn``, since the register's gate also opens in reset.

Each function takes the nearest free spare of its kind to the cells that
drive it, flops only among those on the hclk tree. The stage reports which
spare took which function, where it stands and the half perimeter of its
new net, routes the touched nets again (incremental global route, then
detailed route of the open nets) and checks that no cell was added,
removed, moved or resized. ``make eco2-equiv`` proves the ECO netlist equal
to the patched RTL with the equivalence tool, and sign-off's frozen check
compares the layout with the first ECO revision's.

Speed grade
-----------

The speed grade runs the base revision's function at 1,105.92 MHz
(0.90422 ns), nine times 122.88 Msps, for a chip that runs the radio at that
rate. It keeps the standard grade's outlines, pins, pin order and port
budgets as fractions of the period, so that the chip floorplan can take
either grade unchanged. The modules keep their names, ``sic_column`` and
``sic_top``, and the grade is built and signed off as the configurations
``sic_column_hs`` and ``sic_top_hs``. Its constraints read the standard
grade's and define ``core_clk`` again at the grade's period, with every
delay that counts in that period given again. The standard grade's RTL,
constraints and layout scripts are not changed.

=========================  ======================  ======================
item                       standard grade          speed grade
=========================  ======================  ======================
core clock                 983.04 MHz, 1017.25 ps  1,105.92 MHz, 904.22 ps
partition pins             35% (356 ps)            35% (316.5 ps)
pin to register inside     631 ps                  557.7 ps
placed cells, partition    35,500                  37,500
power, outlines, SLVT      as in Budgets           the same
=========================  ======================  ======================

The top's port budgets keep their shares, rounded up to the next whole ps
as in the base revision:

==========  =========  =============  =============
ports       direction  share          904.22 ps
==========  =========  =============  =============
``rx_``     input      40%            362 ps
``bs_``     input      45%            407 ps
``dl_in``   input      40%            362 ps
``cx_``     output     45%            407 ps
``dl_out``  output     40%            362 ps
``ahb_``    both       40% of hclk    1000 ps
==========  =========  =============  =============

.. image:: images/sic_top_hs_routed.png
   :width: 640

The speed grade's routed top, in the standard grade's outline.

Budget at 904.22 ps
~~~~~~~~~~~~~~~~~~~

We took the budget from the standard grade's routed layouts, the partition's
routed database and the top's final database of release 1.2 (commit
``17fd7eb``, whose layout scripts are those of ``7b42f38``) as built in the
team's build folder, timed at the slow corner in mode ``func`` on the
flow's own extraction. ``scripts/unit_paths.tcl`` reads a layout, its SPEF
and a set of constraints and prints the worst setup path of each unit, port
bus, SRAM path and partition pin, with its data path and the clock latency
at both ends. A unit is the endpoint's instance prefix, and the level's own
registers outside the units (port, residual and output registers) form a
row of their own. We ran it on each layout twice, with the standard
constraints and with the grade's, so the second run is the same layout
judged at 904.22 ps. Sign-off's own extraction reads these layouts better
than the flow's: +46.0 and +68.0 ps in run ``signoff-4``, against +40.4 and
+57.7 ps here.

The allowed data path below is the data path plus its slack at 904.22 ps,
so it holds for the clock tree as built. On the partition's worst paths the
launch clock arrives 211 to 223 ps after the edge (late) and the capture
clock 177 to 184 ps (early), so the tree's skew and the 5% derates take
35 to 45 ps of every period.

=============  ===============================  ======  ========  ========  =======  ========
partition      worst path on the standard       data    slack at  slack at  allowed  routed
               layout                           (ps)    1017.25   904.22    (ps)     grade
=============  ===============================  ======  ========  ========  =======  ========
apply          ``operand_b`` to ``qi_low``      894.1   +40.4     -72.6     821.5    +37.2
stage          ``element`` to                   884.2   +48.2     -64.8     819.4    +35.6
               ``square_upper_q``
update         ``fetch_basis`` to               877.9   +54.9     -58.1     819.8    +34.1
               ``si_bi_high``
cbank          apply ``next_index`` to          817.0   +127.0    +14.0     831.0    +102.5
               ``sweep_address``
own registers  apply ``read_pointer`` to        836.2   +107.9    -5.1      831.1    +60.5
               ``residual``
SRAM read      ``rd_out`` to ``slot_data``      298.5   +636.0    +523.0    821.5    +535.6
SRAM inputs    ``port_sweep`` to ``wd_in``      721.4   +180.2    +67.1     788.5    +145.8
=============  ===============================  ======  ========  ========  =======  ========

apply, stage and update must each lose 58 to 73 ps (6.4 to 8.0% of the
period) against the standard layout, and the residual register 5 ps. These
are multiply and add trees, with no long wire on them. The last column is
the speed grade: the grade's partition synthesized at 904.22 ps and built
to its routed database by the grade's scripts in the standard grade's
outline (commit ``86b8171``, run ``speed-grade-1``), and timed the same
way. Synthesis met the clock with 3 ps to spare by its own estimate,
placement ended with no negative slack on ideal clocks, and the routed
units keep +34.1 to +37.2 ps, with the launch clock at 217 to 225 ps and
the capture clock at 186 to 192 ps.

The trial's first routed run failed on one path kind only, the clear
sweep's write data into one SRAM (``u_cbank.g_slot[0].g_tap[0]``, four
``wd_in`` pins, worst -33.8 ps). The sweep's select leaves ``port_sweep``
through a buffer tree to the NOR2x1 that zeroes each data bit, and that gate
drives the wire to the SRAM pin (18.6 fF, 290 ps of slew). The standard
route stage puts an HB3 hold pad in front of every SRAM input with less than
18 ps of hold slack, after setup repair and without timing setup again, and
on that slow edge the pad took 293 ps. That run had 50 such pads, the
standard partition 5. The grade's route stage chooses each pad by the setup
slack of its pin: an HB3 where the pin keeps 350 ps, an HB1 where it keeps
150 ps, and none below that. With no pad on the 43 pins under 150 ps,
sign-off had read +4.1 ps of hold at them; with HB1 pads, +7.7 ps for the
whole partition. The partition in the standard grade's outline needed a
pad on one pin only, and its SRAM inputs keep +145.8 ps of setup.

The SRAM read path starts at the SRAM clock, which its early branch brings
187 ps after the edge at the slow corner. The SRAM's 218 ps access, 240 ps
with its 10% derate, and up to 190 um of ``rd_out`` wire through the clear
AND into the slot take 298.5 ps, and the slot register's setup follows. The
path keeps 523 ps at 904.22 ps. The SRAMs' input pins stand up to 230 um
from cbank, and the worst path from the port registers that drive them,
through the hold pads in front of the SRAM inputs, keeps 67 ps (write data
of the clear sweep). These figures rest on the SRAM's typical-only model and
are estimates.

Partition pins, 35% of the period (316.5 ps) outside, on the standard
partition with the grade's constraints and on the grade's partition:

=========  =========  ===========  ========  ========
pins       direction  inside (ps)  slack at  grade,
                                   904.22    routed
=========  =========  ===========  ========  ========
``rx_``    input      141.7        +356.3    +353.5
``bs_``    input      414.0        +82.8     +91.5
``cfg_``   input      151.0        +346.8    +347.3
``rst_n``  input      361.7        +119.0    +175.6
``cx_``    output     236.6        +299.1    +289.7
``st_``    output     215.4        +323.6    +292.4
=========  =========  ===========  ========  ========

At the top the same pins, timed against the standard partition's slow view
with the grade's constraints, keep +92.9 ps (``rx_``), +55.5 ps (``bs_``),
+316.7 ps (``cfg_``), +125.1 ps (``rst_n``), +45.3 ps (``cx_``) and
+124.6 ps (``st_``). Note that the top's side of the receive pins does not
keep to its 35%. The column registers of ``u_column3`` and ``u_column7``
stand up to 322 and 352 um from their pins, and the worst of them reaches
its pin 537 ps after its clock, through a BUFx2 and inverters that repair
left on the wire, where the budget plans 316.5 ps. The top's check against
the partition's view passes because the receive pins' own path inside the
partition is short (141.7 ps). The same holds in the standard grade.

Top units and ports, on the standard top with the grade's constraints, and
on the grade's routed top (``sic_top_hs``, built on the grade's partition
views, commit ``86b8171``):

================  ====================================  ======  ========  ========  ========
row               worst path on the standard layout     data    slack at  slack at  grade,
                                                        (ps)    1017.25   904.22    routed
================  ====================================  ======  ========  ========  ========
seq               ``bs_sos_q`` to ``slot_age``          732.4   +199.6    +86.6     +120.6
bcast             ``delta_shared`` to a column copy     728.8   +128.5    +15.5     +113.3
merge             ``pair_data`` to ``stream_data``      708.2   +204.7    +91.7     +144.2
mon               ``stream_data`` to ``square``         892.4   +57.7     -55.4     +31.8
regs_core         ``bs_valid_q`` to ``cfg_clear``       589.4   +337.3    +224.3    +279.7
dlpipe            stage 1 to stage 2                    701.4   +184.4    +71.4     +154.5
rstgen            synchronizer to ``column_rst_q``      397.3   +488.4    +375.4    +374.0
own registers     ``bs_valid_shared`` to a clock gate   549.2   +200.7    +87.6     +157.2
``rx_`` in        pin to port register                  365.0   +129.8    +61.8     +73.6
``bs_`` in        pin to port register                  304.2   +128.9    +66.9     +75.0
``dl_in`` in      pin to stage 1                        331.7   +143.2    +75.2     +89.0
``cx_`` out       port register to pin                  241.9   +223.4    +161.4    +191.0
``dl_out`` out    stage 2 to pin                        429.6   +135.3    +67.3     +76.2
================  ====================================  ======  ========  ========  ========

On the grade's top the partition pins keep +140.9 ps (``rx_``), +131.0 ps
(``bs_``), +245.4 ps (``cfg_``), +251.6 ps (``rst_n``), +114.4 ps (``cx_``)
and +199.7 ps (``st_``). The cancelled-tone pins drive their wires to the
merge's ``pair_data`` registers through the partition's own output drivers,
which the partition's constraints size for 10 fF.

The register block (``hclk``) and the AHB ports keep their figures, since
``hclk`` does not change. The port rows' data path counts from the pin. On
``rx_sos`` it is almost all hold padding, five delay cells (HB1 to HB4)
that take 365 ps, because the input delay's minimum of 0 counts from the
mean clock arrival, taken early, while the port register's clock is taken
late (Placement regions).

The spine's segments, measured on the standard top's final layout from
each register's centre to the next register or pin shape, as the sum of
the distances in x and y, with the row whose worst path covers the segment:

==========================================  =============  ======================
segment                                     longest        slack at 904.22
==========================================  =============  ======================
``rx_`` and ``bs_`` pins to port registers  29 um          +61.8 (``rx_``)
port registers to the shared stage          64 um (rx),    bcast +15.5 or better
                                            333 um (bs)
shared stage to the farthest column copy    838 um (rx),   bcast +15.5
                                            862 um (bs)
column copy to partition pin                352 um (rx),   +92.9 (rx), +55.5 (bs)
                                            328 um (bs)
partition ``cx_`` pin to pair register      342 um         +45.3
pair register to stream register            306 um         merge +91.7
stream register to ``cx_`` port register    404 um         +87.6 or better
``cx_`` port register to pin                33 um          +161.4
``dl_in`` pins to stage 1                   343 um         +75.2
stage 1 to stage 2                          446 um         +71.4
stage 2 to ``dl_out`` pins                  343 um         +67.3
==========================================  =============  ======================

The grade's routed top has the same segments within 25 um.

With repeaters every 150 um the spine's wires cost about 0.8 ps/um (Long
nets of the spine). The broadcast's 862 um from the shared stage to the
farthest copy then takes about 690 ps, which with the register's
clock-to-output, the scan flop's setup and the uncertainty fills the period
but for the 15.5 ps measured. No register-to-register segment of the spine
may therefore grow beyond its present length, and none needs to shrink.

The critical loop and the latency are not changed: s + d + m = 11 cycles
against 4T = 12 (The critical loop), and 10 cycles of the 12 allowed from
receive pin to cancelled pin (Latency).

Hold, power and placed cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hold does not depend on the period, but SLVT cells and larger drivers
shorten the early paths too. In ``signoff-4`` the standard partition kept
+9.9 ps of hold at the fast corner, the top +11.9 ps, and flat timing
+4.2 ps. The grade's routed partition keeps +10.0 ps of hold at the fast
corner in the flow's own timing and +9.2 ps in sign-off's. The top's port registers carry the most hold
padding, and every SLVT cell placed on their short paths adds to it. Hold
is repaired from the global routes on with 10 ps in hand, as in the
standard grade.

Power is projected from ``signoff-4`` (typical corner, the workload's
activity): the SRAMs' fixed 3 mW each stays, and every other part grows
with the clock, by 1105.92 / 983.04 = 1.125. Leakage is counted in with
the switching, which overstates the projection a little. The SRAM figures
come from its typical-only model, so the whole table is an estimate.

==========================  ==============  =============  ======
power (mW)                  standard grade  speed grade    goal
                            ``signoff-4``   projected
==========================  ==============  =============  ======
partition                   53.65           55.9           60
  SRAMs at 3 mW             36.00           36.00
  SRAMs' own energy         2.37            2.67
  clock                     3.53            3.97
  sequential                5.56            6.26
  combinational             6.19            6.96
top's own cells             34.7            39.0
block                       463.93          485.9          520
==========================  ==============  =============  ======

The grade's sign-off figures for power, placed cells and SLVT share are in
the README, from the clean-checkout sign-off run. Power grows less than the
projection: sign-off reads 56.2 mW for the grade's partition and 489.4 mW
for its block before that run.

Decisions
~~~~~~~~~

===============  ===========================================================
area             decision
===============  ===========================================================
RTL              Unchanged. The grade's synthesis meets the clock with the
                 present pipelines, and its routed units keep +34.1 ps or
                 more, so sizing and SLVT cells give the 6 to 8% that apply,
                 stage and update lacked on the standard layout. A stage in
                 apply or update would take the critical loop to 12 of 12
                 cycles. If one is ever needed, it goes first into stage's
                 normalization or the monitor's square, which lie outside
                 the loop and the receive path.
placement        The SRAM row and the logic band stay as they are. The SRAM
                 read keeps over 500 ps, so the SRAM to cbank distance
                 needs no region. At the top the regions and both downlink
                 stages stay, and no spine segment may grow.
cell choice      Setup repair may use SLVT on the multipliers of apply,
                 stage and update, and on the monitor's square at the top.
                 The grade's repair chose SLVT for 9.6% of the
                 partition's cells and 15.5% of the top's, against 28%.
                 Repeaters and hold cells are chosen as in the standard
                 grade.
partition pins   Unchanged. The cancelled-tone pins keep +114.4 ps at the
                 top with the partition's own drivers.
SRAM input pads  The grade's route stage chooses each SRAM input's hold
                 pad by the setup slack of its pin (HB3 at 350 ps, HB1 at
                 150 ps, none below), so that a slow pad never stands
                 behind the clear gate's slow edge.
top hold cells   Hold repair at the grade's top uses the two larger delay
                 cells only (HB3 and HB4), as the derivative's top does.
                 With all four, it put HB1 cells in front of four
                 ``cx_data`` output ports, whose pins read up to 324.1 ps of
                 slew at sign-off against the limit of 320 ps (run
                 ``signoff-8``).
top repair       The grade's top ends with the repair on sign-off's
                 extraction (``9_repair``), which first takes out hold
                 cells that setup cannot carry (``trim_hold_cells``). On
                 the layout of the mended RTL the final stage left
                 ``rx_data`` and ``dl_in`` paths behind up to four HB3
                 cells from the tree stage, with 71 ps of hold slack at the
                 fast corner and 11.4 ps short of setup at the slow one;
                 the final stage's own hold repair put back any cell taken
                 out before it. The repair took out two cells: +14.9 /
                 +11.5 ps on sign-off's extraction (run ``signoff-11``).
                 On the layout of run ``signoff-13`` it took out none and
                 resized one slew buffer: +14.9 / +11.8 ps.
===============  ===========================================================

The monitor's square (-55.4 ps on the standard layout) was the top's only
unit short of the grade's clock. Its path is a squaring adder tree with
little wire, and the grade's top synthesis, which maps it for the new
clock, took it to +31.8 ps, so it needs no RTL change. Since neither the
pipelines, the interlock nor the latency change, the grade needed no design
review of its architecture. Its findings are in the design review's table
for the speed grade.

Spare tie cells
~~~~~~~~~~~~~~~

In the standard grade one TIELOx1 ties every input of its group, 335 by the
mix, so a change that takes a spare reroutes a tie net of 335 pins that
reaches every spare of the group. In the speed grade every group gets one
TIELOx1 for each run of spares whose tied inputs reach 16, placed just
ahead of them, so a change reroutes only a net of at most 16 pins. The grade's
placement of both levels sets ``spare_tie_fanout`` to 16, takes the spares'
kinds in turn (``spare_mixed``) and keeps a micron free on each side of a
spare (``spare_gap``), because the cbank group's pins, with the flops in
one column and half a micron between spares, put M2 over capacity at
global route. The standard grade leaves the bound at 0, one tie cell a
group.

A group's 126 spares have 2.7 tied inputs each on average, so a run of 16
inputs holds about six spares. A run ends before the spare that would take
it past 16, and with the kinds in turn the runs hold 12 to 16 inputs, so a
group needs 23 tie cells where 335 / 16 would give 21. In the grade's
first routed partition the 92 tie nets span 9.9 um on average and at most
16.0 um (half perimeter), against 12.8 to 13.4 um for the standard grade's
four nets of 335 pins. A bounded net is thus a short tree of a few pins,
but it reaches across most of its group, because consecutive spares are
placed on the free sites nearest the group's centre and not in a line.

===========  ======  ===========  ==========  ======================
level        groups  cells a      spare       standard grade
                     group        cells
===========  ======  ===========  ==========  ======================
partition    4       149          596         508 (127 a group)
top          7       149          1,043       889
===========  ======  ===========  ==========  ======================

The counts are those of the grade's spare reports at both levels. A build
with the flops first in one column had runs of exactly 16 and 22 tie cells
a group (148 cells), and stopped at the partition's global route with one
track of overflow beside the cbank group (run ``speed-grade-1``).


Four-tap derivative
-------------------

The four-tap derivative runs the base revision's function with four
coefficients per receive antenna, T = 4, for a radio that needs deeper
cancellation. Each partition holds 4T = 16 SRAMs, 128 in all, and the
senders pace the streams to the longer beat. The clocks, modes, port
budgets, pins and their order, scan, clock gates and spare cells are the
base revision's. The levels are built and signed off as the configurations
``sic_column_t4`` and ``sic_top_t4``, and the modules keep their names.

===========================  ======================  ======================
item                         standard grade          four-tap derivative
===========================  ======================  ======================
taps T                       3                       4
SRAMs a partition / in all   12 / 96                 16 / 128
beats of one column          12 cycles apart         16 cycles apart
beats of one column and      24 cycles apart         32 cycles apart
half
1,020-tone symbol            24,480 cycles           32,640 cycles (93% of
                                                     the symbol)
``ID``                       0x51C00003              0x51C00004
partition outline            263.520 x 168.480 um    297.648 x 187.920 um
die area goal, partition     45,210 um2              58,000 um2
/ top                        / 435,000 um2           / 549,400 um2
power goal, partition /      60 / 520 mW             72 / 610 mW
block
placed cells goal,           35,500 / 34,000         37,500 / 34,000
partition / top's own
===========================  ======================  ======================

The taps follow the rule of Taps with a fourth row per antenna. The fourth
tap is decided by the tie at distance two for antennas 2 to 5 and by the
column's edge for antennas 0, 1, 6 and 7:

=====  ============  =====  ============
r      e(r, 0..3)    r      e(r, 0..3)
=====  ============  =====  ============
0      0, 1, 2, 3    4      4, 3, 5, 2
1      1, 0, 2, 3    5      5, 4, 6, 3
2      2, 1, 3, 0    6      6, 5, 7, 4
3      3, 2, 4, 1    7      7, 6, 5, 4
=====  ============  =====  ============

The derivative's RTL is the standard RTL with a patch that make applies to
a copy (``derivative/t4/rtl.patch``, ``make t4-src``). The standard RTL takes
T as a parameter wherever a width or constant depends on it, with defaults
that give T = 3, so the released grades' netlists are unchanged. The patch
sets the defaults of ``sic_column`` and ``sic_top`` to 4, since the top
instantiates the partition with no parameter override, and holds the update's
blend states in rings (Schedule, below). The layout runs the standard
stage scripts through a session of its own (``flow/sic_column_t4`` and
``flow/sic_top_t4``), which sets the few settings where the derivative
differs. It copies no stage script, and each setting's default keeps the
released layouts byte for byte.

Schedule
~~~~~~~~

At T = 4 every unit still handles one coefficient a cycle, so the schedule
keeps its shape and only its lengths grow. A beat now carries 4T = 16
coefficients, one for each tap of its four antennas, and apply and update
each spend 16 cycles on it. The senders pace both streams to that rate:

* two beats of one column are at least 4T = 16 cycles apart;
* two beats of one column and half are at least 8T = 32 cycles apart;
* the basis lead (at least 32 cycles, at most 6 tones) and the gap between
  symbols (at least 32 cycles) do not depend on T and stay as they are.

A 1,020-tone symbol therefore takes at least 1,020 x 8 x 4 = 32,640 cycles,
33.2 us of the 35.7 us symbol. The sequencer checks the pacing with a
saturating age for each column and half, which at T = 4 counts to 32 and is
6 bits wide (5 at T = 3). update takes a beat at most every 16 cycles, so a
receive beat that follows the last updated one more closely passes
uncancelled with ``RX_PACE``, as at T = 3.

The critical loop is the one of the section The critical loop, with 4T = 16
in place of 12. Tone 2p+1 of a half comes 8T = 32 cycles after tone 2p, and
its last estimate reaches the queue at the edge 1 + s + (4T - 1) + d + m.
The pipelines are unchanged:

=====================  =======  ============================================
step                   cycles   content
=====================  =======  ============================================
s (scale)              2        R times w, two pipeline stages
d (update)             5        s conj(B) in two stages, shift and saturate,
                                blend, add and saturate into the slot
m (select and apply)   4        coefficient and basis select into operand
                                registers, C B in two stages, accumulate
total                  11       against 4T = 16, so 5 cycles to spare
=====================  =======  ============================================

At T = 3 the loop has one cycle to spare. At T = 4 it has five, because the
pipelines are fixed and only the serial part grows, by four cycles for the
update and four for the odd tone's applies, while the pair's spacing grows
by eight.

The interlock works exactly as at T = 3. One tone pair at full rate, for
half h, reads as follows (add 16 cycles for the beats of half 1, whose beat
of tone 2p comes at cycle 16). Coefficient j = 4i + k is tap k of antenna
4h + i.

=======  ==========================================================
cycle    step
=======  ==========================================================
0        beat (2p, h) in the input register; its estimates are taken
         from the queue; w of antenna 0 is read
1, 2     R of antenna 0 times w; antenna i follows every 4 cycles
3 + j    update multiplies coefficient j (3 to 18)
7 + j    coefficient j is added and saturated, and is in its slot
         from cycle 8 + j (7 to 22)
7        the interlock clears, apply starts beat (2p+1, h)
8 + j    apply selects coefficient j (8 to 23)
11 + j   apply accumulates coefficient j (11 to 26)
27       the four estimates of (2p+1, h) are in the queue
32       beat (2p+1, h) in the input register
=======  ==========================================================

At full rate the selects for (2p+1, 0), (2p+1, 1), (2p+2, 0) and
(2p+2, 1) fill cycles 8 to 71 back to back, and each set of estimates is in
the queue five cycles before its beat. apply is then busy in every cycle,
as at T = 3.

The receive path does not see T. A receive beat passes the same 10
registers from the ``rx_`` pins to the ``cx_`` pins, so the latency with
the datapath idle is 10 cycles, within the 12 allowed. The testbench at
T = 4 measured 10 cycles, and 32,648 cycles from the first receive beat to
the last cancelled beat of a 1,020-tone symbol, against the goal of 32,652
(sign-off's bench check of ``sic_top_t4``, run ``t4-function-1``).

Stage and coefficient banks
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stage keeps its three basis read ports: one for apply, one for update
and one for the element reader that feeds the normalization. At any T, apply
and update each read one basis element a cycle, one for each coefficient,
so the fourth tap of an antenna is one more read on the same port within
the beat's 16 cycles, and no fourth port is needed. The taps of an antenna
are contiguous elements, so the power sums are formed over windows of four
elements, and there are 9 - T = 5 windows, starting at elements 0 to 4:

=====================  ==========================
antennas               window (elements)
=====================  ==========================
0, 1, 2                0 to 3
3                      1 to 4
4                      2 to 5
5                      3 to 6
6, 7                   4 to 7
=====================  ==========================

The normalization store therefore holds 8 x 5 values of w and n, one
window fewer than at T = 3. The window sum D = DELTA + P adds four powers,
so it reaches 2^32 - 1 + 4 x 2^31 = 3 x 2^32 - 1 and still fits its 34
bits, and n stays within 0 to 19.

The estimate is the one datapath width that T sets. A = 2^14 + the sum of
four products C B reaches 2^33 + 2^14 in its imaginary part, when every
coefficient and every basis tone of the antenna is (-32768, -32768), which
would wrap a 34-bit sum. At T = 4 the accumulator is therefore 35 bits and
E = A >>> 15 is 20 bits (-2^18 + 4 to 2^18), so a queue entry holds
4 x 2 x 20 = 160 bits. R = sat16(Y - E) is formed on 20 bits as before.
At T = 3 the sum stays below 2^33, and the widths remain 34 and 19.

cbank holds 4T = 16 SRAMs. SRAM (h, k, b) holds tap k of antennas 4h to
4h+3 for the pairs with p[0] = b, as at T = 3, now with k from 0 to 3. Each
of the four write-buffer slots holds the four words of its pair and half,
16 words of 128 bits in all, and apply and update each select one of
16 x 4 = 64 coefficients. The clear sweep writes an address in all 16
SRAMs before it moves on, and still takes a little over 256 cycles after
reset, since the four slots' ports write their SRAMs side by side. A pair
now lasts 64 cycles, so each SRAM is clocked on about 2 of every 128 cycles
of a symbol (one read and at most one write), plus the sweep's writes.

Cells and registers
~~~~~~~~~~~~~~~~~~~

We synthesized the partition at T = 4 with the flow's synthesis script and
constraints, and again with the four units kept as separate modules, so
that each unit's cells can be counted. The units' counts below are those
of the second synthesis, which comes out 111 cells below the flat one. The
T = 3 column is the same synthesis of the standard RTL.

=========  ===============  ===============  =================================
unit       cells T = 3, 4   registers        what T = 4 adds or removes
=========  ===============  ===============  =================================
stage      11,280 / 11,126  3,894 / 3,758    one window fewer in the
                                             normalization store (-168
                                             registers), one more power in
                                             the window sum (+32)
apply      3,984 / 4,010    800 / 818        2 bits of accumulator, 16 bits
                                             of estimate queue
update     7,290 / 7,179    1,605 / 1,869    8 more blend states of 32 bits
                                             and their fresh flags; the read
                                             select of the states is gone
                                             (see below)
cbank      7,164 / 9,267    1,666 / 2,178    4 SRAMs, 4 write-buffer words
                                             (512 registers), their fill
                                             selects, 512 write-data clear
                                             gates, the wider coefficient
                                             selects, 36 clock gates
partition  1,579 / 1,616    429 / 429        its own input, residual and
                                             output registers and snapshot
total      31,297 / 33,198  8,394 / 9,052
=========  ===============  ===============  =================================

The flow's own synthesis gives 33,309 cells and 9,052 registers at T = 4
(run ``t4-synth-3``), against 31,323 and 8,394 for the standard partition.
The RTL as first elaborated at T = 4 gave 34,192 cells (run
``t4-synth-1``), and with the wider estimate 34,118 (run ``t4-synth-2``).
The standard partition places 35,160 cells from its 31,323, spares
included. The derivative's routed partition places 37,401 (section
Partition of the derivative below), 99 under its goal.

Most of the growth is cbank's, and it is the write buffer itself: four more
words of 128 bits, each with its fill select, the AND that clears its
SRAM's write data during the sweep, and its share of the two coefficient
selects. None of this can go without changing the bank's organization.

update keeps the blend state u of every antenna and tap, 32 states of 32
bits at T = 4. At T = 3 these are read through a 24-to-1 select by
antenna and tap, which at T = 4 would be a 32-to-1 select. In the
derivative each half keeps its 16 states in a ring that turns by one at
every blend of that half. A beat steps through its 16 states in a fixed
order and makes a whole turn, so the state of a step is always at the ring's
head, or one place on while the step before it is being blended, and the
read is a select of two. A reset or a receive symbol start marks every
state fresh, so a ring left part-turned by a reset in mid-beat holds no
state that is read. Odd places of the ring hold the complement, so each
flop feeds the next through its inverted output and the ring needs no
polarity inverters. With the ring the partition synthesizes to 809 fewer
cells (runs ``t4-synth-2`` and ``t4-synth-3``), or 549 fewer with the units
kept apart. The two figures differ because synthesis draws its cells anew
for every change of the text, which moves the count by a few hundred cells
either way. The price is clock power. The ring of the half being updated
(528 flops) is clocked in every cycle the update pipeline blends, where the
indexed state clocks one state of 32 flops and its flag. From the kit's
typical-corner figures for the flops' clock pin and the clock net, we
estimate about 1 mW more a partition at full rate, against the goal of
72 mW. Sign-off reads 67.4 mW for the whole partition (section Partition of the
derivative), so the ring's share was not measured on its own.

RTL of the derivative
~~~~~~~~~~~~~~~~~~~~~

The derivative's RTL is the standard RTL with a patch, which make applies
to a copy (``derivative/t4/rtl.patch``). The standard RTL takes T as a
parameter wherever a width or constant depends on it, with defaults that
give T = 3. With these parameters in place, the synthesized netlists of both
grades' partitions and tops, and of the second ECO revision's top, are byte
for byte the released ones. The patch sets the defaults to 4 and carries the
blend ring.

==================  =====  ===================================  ===================================
file                where  change                               reason
==================  =====  ===================================  ===================================
``sic_seq.v``       RTL    parameter ``NUM_TAPS``; pacing       the pacing rules are 4T and 8T,
                           limits 4T and 8T; lane ages of       and an age of 5 bits cannot
                           ceil(log2(8T + 1)) bits              reach 32
``sic_regs.v``      RTL    parameter ``NUM_TAPS``; ``ID`` is    ``ID`` bits 7:0 give NUM_TAPS
                           0x51C00000 + T
``sic_top.v``       RTL    parameter ``NUM_TAPS``, passed to    one setting for the top
                           the sequencer and registers
``sic_apply.v``     RTL    parameter ``ESTIMATE_BITS``, 19 up   the sum of four products reaches
                           to T = 3 and 20 at T = 4;            2^33 + 2^14
                           accumulator of ESTIMATE_BITS + 15
``sic_column.v``    RTL    estimate queue read at               as above
                           ``ESTIMATE_BITS``
``sic_column.v``    patch  ``NUM_TAPS`` default 4               the top instantiates the partition
                                                                with no parameter override
``sic_top.v``       patch  ``NUM_TAPS`` default 4               the testbench overrides no
                                                                parameter
``sic_update.v``    patch  blend state in two rings of 4T       809 fewer cells, for the
                           states, read at the head or next     placed-cell goal
                           to it
==================  =====  ===================================  ===================================

Before these changes the RTL at T = 4 failed in three ways. The sequencer
flagged pacing at 12 and 24 cycles, so beats of the other half 12 to 15
cycles apart went without ``RX_PACE`` and ``BS_PACE``, and ``ID`` read
0x51C00003. The testbench at T = 4 fails on both (runs ``violations``,
``core_reset``, ``ahb_reset``, ``both_resets`` and ``ahb``). The third was
seen with a case of two symbols, the first driving every coefficient of a
column to (-32768, -32768) from a basis of (-1, -1), the second frozen with
every basis tone at (-32768, -32768): it gave R = 32767 where the model gives
-32768, because the 34-bit sum wrapped.

Partition of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The four-tap partition keeps the standard partition's plan: the SRAMs stand
along the outer edge, the logic band lies between them and the spine, and
every signal pin is on the spine edge in the standard order with
``core_clk`` at its centre. What changes is the number of SRAMs. The
sixteen do not fit in one row at 1.6:1, so the twelve of taps 0 to 2 keep
the standard row and the four of the fourth tap stand as an upright facing
pair at each short end of the band, under the row.

Outline
.......

The floorplan stage sizes the core from the synthesized netlist, as in the
standard partition. With the RTL of the routed build (synthesis 33,309
cells, 9,052 registers):

=======================================  ==============
item                                     value
=======================================  ==============
standard cells                           5,516.4 um2
scan swap growth                         659.9 um2
growth allowance                         7%
placed cells, planned                    6,608.6 um2
SRAMs (16 x 1,404.48 um2)                22,471.7 um2
core at 52%                              55,923.7 um2
outline (1.6:1, steps 0.432 x 2.16 um)   297.648 x 187.920 um
die area                                 55,935 um2
=======================================  ==============

The die stays under the goal of 58,000 um2. The routed partition measures
52.36% utilization by the floorplan check (run ``t4-route-1``). The outline moves with the
netlist until the RTL is frozen, by about a micron in width for 100 um2 of
cells.

SRAM arrangement
................

The row holds slots 0 to 3, taps 0 to 2, in the standard order, MY and R0
alternating with facing pin edges, flush with the north edge. Twelve SRAMs
across 297.648 um leave 16.168 um channels, against 10.48 um in the standard
partition.

The fourth tap's SRAMs form two upright pairs: slots 0 and 1 at the west
end, slots 2 and 3 at the east end, each pair MY then R0 with a 10.48 um
channel, their backs at the short edge. A pair stands from y = 11.04 to
95.04 um, so an 8.88 um corridor separates it from the row (whose SRAMs
start at y = 103.92 um) and an 11.04 um strip from the spine edge. Its
``rd_out`` pins (lower 37 um of the pin edge) face the channel 11 to 48 um
above the spine edge, and its clock and control pins (top 6 um) open into
the corridor, where the SRAM clock branch reaches them: the leaf buffer at
the top of the band drops about 6 um to the pair's clock gates, which stand
in a driver row at the clock pins' height in the pair's channel, as in the
row's channels.

All sixteen SRAMs keep their pin edge vertical on M4 and their M4 rails
horizontal, so the pins are reached on M4 from the channel and the rails
tie to the M5 straps over them, exactly as in the row. The pairs' pins
leave their channel at the corridor, at the strip, or over the back SRAM on
M6, the only free horizontal layer above an SRAM. Global route therefore
keeps M6 at a layer adjustment of 0.15 in the derivative (0.25 below it).

Distances
.........

The cbank cells centre at about (147, 83) um. The read data of the row's end
SRAMs travel 150 to 190 um to it, and of the fourth tap's pairs 155 to 200
um (about 125 um across and 35 to 70 um up). The pairs' clock gates are
about 6 um below the SRAM branch's trunk, so their SRAMs are clocked about 45 ps
ahead of the flops' mean at the slow corner, against 27 to 42 ps for the
row (``t4-route-1``). Every SRAM read reaches its register with more than
570 ps of setup slack after the tree.

Arrangements compared
.....................

Two arrangements were built to detailed placement from the first patched
RTL (34,192 cells): A, with the four SRAMs rotated at the band's mid height
at each short end (the plan of the architecture), and B, the upright pairs
above. Run ``t4-place-1`` (folders ``build/t4exp_a`` and ``build/t4exp_b``):

=========================================  ====================  ====================
figure at placement (slow corner)          A, rotated            B, upright
=========================================  ====================  ====================
setup WNS / TNS, ideal clocks              -46.8 / -197.2 ps     -20.7 / -151.2 ps
worst path into stage, apply, update       +13.1, +12.3, +15.2   -20.7, -11.0, -20.3
SRAM inputs (clear gate to ``wd_in``)      -46.8 ps              +0.2 ps
SRAM read, worst arrival                   299.0 ps              301.8 ps
placed cells                               39,478                39,148
global route overflow (probe)              16 gcell edges, M5    none
global route wire length                   695,379 um            719,932 um
SRAM signal pins without access point      1,068                 none
fourth tap's supply                        M4 to M6, stacked     M4 to M5
=========================================  ====================  ====================

A rotated SRAM's pins lie on a horizontal edge on M4, against the SRAM's own
M4 obstruction, so they can be reached only from M5 above. The router found
no access point for any of the rotated SRAMs' pins, and the global route
probe overflowed on M5 over them. B costs 3.5% more wire and keeps every
SRAM routable as in the standard partition, so B was chosen.

Placed cells, power and timing
..............................

The derivative's clock tree stage takes out the placement repair's
inverter pairs along with its buffers (``cts_remove_inverter_pairs``), which
the standard stage leaves in. Without it the partition placed 38,249 cells,
over its goal, and with it 37,401 (run ``t4-route-1``). Most of the pairs
had hung on the write buffer's registers of the fourth tap, whose SRAMs'
pins lie across a band pair's back SRAM.

==============================  ==========  ===================  ========
figure (sign-off)               derivative  standard partition   goal
==============================  ==========  ===================  ========
placed cells                    37,401      35,160               37,500
power                           67.4 mW     53.65 mW             72 mW
IR drop                         0.31%       0.41%                1%
setup slack, slow corner        +59.2 ps    +46.0 ps
hold slack, fast corner         +9.0 ps     +9.9 ps
SLVT share                      6.9%        7.4%                 28%
utilization (floorplan check)   52.36%      52.28%
==============================  ==========  ===================  ========

The derivative's figures come from run ``t4-route-1`` and the standard
partition's from ``signoff-5``. Of the 67.4 mW, the SRAMs take 50.9 mW (16 at
3 mW and their access energy), the clock 4.3 mW, registers 6.2 mW and logic
6.1 mW. Each SRAM is accessed less often than at T = 3, since a pair lasts 64
cycles, so the growth is almost all the four SRAMs' 3 mW each.


Top of the derivative
~~~~~~~~~~~~~~~~~~~~~

The derivative's top is the standard top, RTL and constraints unchanged
but for ``NUM_TAPS``, laid out by the standard stage scripts around eight
larger partitions. Its session sets what the longer spine needs: the
registers at the partition pins stand in regions at those pins, the
broadcast's shared stage stands in the middle of the copies that it feeds,
the downlink's stages move out to a quarter and three quarters of the
width, and repair holds the top's side of every partition pin to its
budget.

Outline
.......

The floorplan stage reads the outline from the partition's abstract, so the
rules of Top outline give the derivative's numbers unchanged.

==================  =============================================  ===========
quantity            rule                                           value (um)
==================  =============================================  ===========
partition           from its abstract                              297.648 x
                                                                   187.920
column pitch        largest multiple of 1.728 up to the partition  309.312
                    width plus 12
channel             pitch less the partition width                 11.664
east, west margin   7 um on the 1.728 um step                      6.912
north, south        5 um in whole rows                             5.130
margin
spine               40 um in whole rows                            39.960
die width           two margins, three pitches and one partition   1,239.408
die height          two margins, two partitions and the spine      426.060
==================  =============================================  ===========

The die is 528,063 um2 against the goal of 549,400 um2, which is the same
rule applied to partitions at their goal of 58,000 um2 and 1.6:1 (304.6 x
190.4 um) with 12 um channels, plus 0.5%.

Spine and repeaters
...................

The spine is 1,239 um long against 1,102 um, and the middle channels are
19 um longer. With repeaters every 150 um a spine wire costs about
0.8 ps/um at the slow corner (Long nets of the spine), so a hop of 1,000 um
fills the period. The derivative keeps every hop well under that by
placement alone. The broadcast's shared stage of each stream stands at the
mean of the column copies that it feeds (receive at x = 510 um,
configuration at 646 um, basis at 716 um), so its longest hop is 664 um.
Left to placement the basis stage went to the east end, and its 1,000 um
hop to ``u_column0`` failed global route by 375 ps (run ``t4-top-1``). The
downlink's stages stand at 25% and 75% of the width (30% and 70% in the
standard grade), so each port segment is 324 um. Repeaters are the
repair's, as in the standard top.

The longest distance of each segment on the final layout, start pin to end
pin as x plus y, with the worst setup slack of its paths at the slow corner
on the flow's extraction (run ``t4-top-2``):

==========================================  ===========  ==========  ===========
segment                                     standard     derivative  slack (ps)
==========================================  ===========  ==========  ===========
``rx_`` pins to port registers              30 um        31 um       +212.8
``bs_`` pins to port registers              24 um        35 um       +185.5
``rx_`` port registers to the sequencer     616 um       730 um      +112.3
``bs_`` port registers to the sequencer     504 um       752 um      +131.5
sequencer to the shared stage               277 um       367 um      +241.1
shared stage to the farthest column copy    862 um       664 um      +35.8
column copy to partition pin                352 um       53 um       +364.1
partition ``cx_`` pin to pair register      550 um       210 um      +480.4
pair register to stream register            300 um       627 um      +97.8
stream register to ``cx_`` port register    404 um       537 um      +209.1
``cx_`` port register to pin                33 um        33 um       +228.6
``dl_in`` pins to stage 1                   343 um       324 um      +157.1
stage 1 to stage 2                          446 um       632 um      +123.9
stage 2 to ``dl_out`` pins                  343 um       324 um      +124.8
==========================================  ===========  ==========  ===========

Partition pins
..............

Every partition input is driven by a register of the broadcast's column
stage or of the reset block, and every output is taken by a register of
the merge's pair stage or a ready or late register. In the standard grade
these stand where timing-driven placement leaves them, up to 352 um from
their pins, and 16 pin groups take more than the top's 35% (run
``pin-budgets-1``). In the derivative the floorplan puts them in regions
(``pin_register_density``): a partition's input registers in the quarter of
the spine beside it, across the x range of their bus's pins, its output
registers in the next quarter in, and each pair register midway between its
two partitions' ``cx_`` pins, about 155 um from each. The long wires are then
between the spine's own stages, which have the whole period.

The registers alone keep every input group within the budget. The
cancelled tones did not stay within it: with the whole path meeting by
200 ps, repair left the 155 um to the pair register on small slew buffers
and hold delay cells. The session therefore gives each partition pin path
a maximum delay that holds the top's side to 35% of the period, counted
from the partition's mean register clock (``pin_budget_share``), at
placement, after the tree and in the final stage. This is a layout
constraint only, and sign-off does not read it.

``make pin-budgets-t4`` measures the top's side of every pin on the final
layout (slow corner, mode ``func``, the final database extracted as sign-off
extracts it, the partition's slow view) against 356.0 ps, and gates the
derivative's top:

=========  ==========================  ==========================
group      standard grade, worst (ps)  derivative, worst (ps)
=========  ==========================  ==========================
``rx_``    591.2 (``u_column7``)       266.8
``bs_``    588.5 (``u_column0``)       250.4
``cfg_``   402.1 (``u_column7``)       264.0
``rst_n``  323.6 (``u_column7``)       206.4
``cx_``    617.6 (``u_column7``)       316.2 (``u_column2``)
``st_``    577.0 (``u_column7``)       201.4
=========  ==========================  ==========================

Repair on sign-off's extraction
...............................

The derivative's final database is extracted again from its DEF as
sign-off extracts it, with the platform's via resistances, and the routed
top is timed on that extraction and repaired there by an ECO on the routed
database where it fails (``9_repair``, ``make t4-top-route``): only the
cells of failing paths are sized or added, every other cell stays where it
is, and only their nets are routed again. A slew or capacitance over its
limit on that extraction stops the build. The final stage's own extraction
read the downlink's hop from stage 1 to stage 2 (``u_dlpipe.stage1[105]``,
664 um) at +33.7 ps of setup where sign-off read -4.0 ps: sign-off's
capacitance was 0.61 to 1.30 times the stage's net by net, and the hop's
launch clock came 33 ps later. On that layout the repair sized up one slew
buffer of the hop and rerouted two nets (+24.2 ps after). On the layout
with the south pins spread (below) sign-off's extraction read -11.4 ps of
setup before repair on the layout of run ``signoff-13``; the repair resized
16 cells, and the database reads +10.4 ps of setup and +10.3 ps of hold
after it. The GDS, sign-off
and the own checks read the repair's database, extracted the same way.

South pins
..........

The south row's middle channel is 11.232 um wide and 188 um long. Below
it, two tracks apart on M5 and M7 as in the standard top, the 135 south
pins' nets filled it, and the router laid many of them on M5 and M3 for up
to 160 um. Their input nets are turned by the port's outside driver alone,
since the channel holds no rows, and sign-off read up to 504 ps of slew at
their buffers (limit 320 ps). The derivative therefore spreads the south
pins (AHB-Lite, ``hclk``, resets and scan) over 56 um of the south edge on
M7, centred on ``core_clk``, which stays on M5 at the centre
(``south_pin_span``, ``south_pin_layers``). Pin placement chooses their
order, and the supply stage then sets them 0.320 um apart (five tracks),
clear of the mesh's M7 straps by 0.25 um. The partitions beside the
channel block M1 to M6 only, so most south nets run straight up on M7 over
them to the spine, and all keep the port rule.

A wider or more widely spaced rule for these nets does the opposite: global
route keeps a net whose rule asks for more than two M7 tracks off M7
altogether, and such nets go down into the channel's lower layers. With
the spread pins and a rule of 0.256 um spacing, ``scan_in[11]`` ran 149 um
up the channel on M3 and its buffer read 442.5 ps; with the port rule the
worst input buffer read 166.8 ps (``ahb_hwrite``, 198 um of wire) on
sign-off's extraction (run ``t4-pins-1``), and sign-off's slew check
passes on the layout of run ``signoff-13``.

Power and placed cells
......................

The block's power is eight partitions of 67.8 mW and the top's own cells.
Sign-off reads 579.8 mW for the block on the layout of the sequencer of
V12 against the goal of 610 mW, and a drop of 1.30% against 2% (run
``signoff-13``).

The top places 34,746 of its own cells on that layout, over the goal of
34,000, so it is not signed off (run ``signoff-13``): against the same
flow's layout of the RTL before V12's mend (32,985, run ``signoff-12``) it
has 2,684 hold buffers where that had 1,549, and 11,452 setup repair
buffers where that had 10,734, for a change of the sequencer's slot logic
alone, and the cause was not found. The top placed 33,516 cells on the
layout of release 1.4's mends (run ``signoff-9``) and 33,042 at release
1.4 (run ``t4-signoff-2``). The first build placed 34,228 (run ``t4-top-2``) and
missed the slew limit on the south-edge port nets that cross the middle
channel, which carried no spacing rule because the stage script gives the
rule its spacing as pairs that the router rejects, in the released tops as
well (run ``t4-top-3``). The derivative's session makes the rule as the
router reads it, bounds each spare tie cell to 128 inputs, prices the
global routes' clock at the tree's sinks, has the tree aim at 48 ps at the
register clock pins and holds hold repair to the two larger delay cells
(run ``t4-top-4``). Against the standard top, the slew and length repair
and the setup repair after the tree still take more cells, since the spine
is 137 um longer and the pin budgets rebuffer the pair inputs. Hold repair
takes fewer on the mended layouts. The table counts the mended layouts of
runs ``signoff-8`` (standard) and ``signoff-9`` (derivative), by the
project's cell breakdown (Sizes).

================================  ==========  ==========
kind                              standard    derivative
================================  ==========  ==========
registers                         7,212       7,244
clock gates                       111         111
clock tree                        255         426
hold buffers                      1,968       1,304
port buffers                      1,024       1,019
setup repair buffers              9,172       11,836
slew and length repair buffers    2,796       2,879
polarity inverters                891         895
functional logic                  6,660       6,899
spare cells                       889         903
placed cells                      30,978      33,516
================================  ==========  ==========
