Ingoda-TAE specification
========================

Ingoda-TAE receives VITA 49.2 packets in the DIFI profile from the packet
engine, writes each stream's samples into a two-port SRAM of its own at an
address computed from the packet timestamp, and releases every stream against
local time through one shared cubic Farrow interpolator. The output is one
32-bit AXI4-Stream with the stream identifier in TUSER. This document is the
specification that the RTL, the reference model (``model/``) and the testbench
are written from. Ports, the ring protocol and the register map are in the
interface description. Floorplan, clocking and the derived budgets are in the
physical plan.

Sizes
-----

================================  ================  =========================================
item                              value             note
================================  ================  =========================================
``NUM_STREAMS`` (N)               6 or 8            package ``ingoda_tae_pkg``; 6 to 10 allowed
SRAM per stream                   512 x 32          one complex sample (I, Q) a word
full sample index                 48 bits           signed, samples from the stream's epoch
sample position ``p16``           64 bits           signed, 48.16 fixed point
fractional offset ``mu``          16 bits           unsigned, units of 2^-16 sample
read index (core side)            12 bits           modulo 4096, SRAM address is bits [8:0]
guard G                           8 samples         each end of the write window
write window                      496               512 - 2G samples
rate field R                      46 bits           2^-20 Hz units, 1 <= R <= ``RATE_MAX``
``RATE_MAX``                      4 x 10^7 x 2^20   40 MS/s a stream
tick                              100 ns            one ``clk_ref`` cycle
================================  ================  =========================================

Numbers are two's complement where signed. ``floor`` of a signed quotient by a
power of two is an arithmetic right shift. ``mod`` always gives a result in
``[0, m)``.

Stream count
------------

The block was released with six streams. The eight-stream derivative (sign-off
name ``ingoda_tae_s8``) is the same RTL with ``NUM_STREAMS`` = 8, taken from
its own package ``rtl/s8/ingoda_tae_pkg.sv``. That package is generated from
the released one by ``scripts/stream_package.py`` and differs from it only in
that line. Everything in this document holds for both counts. The ports stay
the same, because ``m_axis_tuser`` carries a stream's 32-bit identifier and
not its number, and the block keeps its eight scan chains. Each stream adds
one bank of stream registers to the ring (see the register map in the
interface description).

================================================  ======================  ======================
figure                                            N = 6                   N = 8
================================================  ======================  ======================
SRAM macros, one a stream                         6                       8
samples buffered, all streams                     3,072                   4,096
each stream's share of 90 MS/s                    15 MS/s                 11.25 MS/s
rate field R of that share                        15,728,640,000,000      11,796,480,000,000
samples due a tick at that share                  1 and 2 in turn         1, and 2 every eighth
                                                                          tick
most samples due in one tick, every stream        12                      16
visit edges after a tick (stream s at ``4 + s``)  4 to 9                  4 to 11
first release edges (stream s at ``5 + s``)       5 to 10                 5 to 12
longest wait of a due sample at 90 MS/s           6 cycles                8 cycles
longest wait for the rate divider                 306 ``clk_pkt`` cycles  408 ``clk_pkt`` cycles
cells after synthesis                             57,177                  65,983
================================================  ======================  ======================

At the aggregate rate a tick brings nine samples on average, against 11.5
``clk_core`` cycles. When every stream's heavy tick falls on the same tick,
the scheduler gets 12 samples in that tick at six streams and 16 at eight, more
than the tick has cycles. It issues the rest in the next tick, so no due count
rises above 2 (``DUE_OVERRUN`` needs 16) and no sample waits more than N cycles
after the edge at which it could first be released. The model's scheduler test shows this at both
counts, for streams started on one tick and apart. The release latency of 13
cycles holds at both counts, because it is measured on a sample that does not
wait (see `Release pipeline`_).

Clocks, resets and modes
------------------------

=============  ========  ===============================================================
clock          period    domain
=============  ========  ===============================================================
``clk_pkt``    10 ns     parser, rate table, mapper, sequence checker, SRAM port A
``clk_core``   8.695 ns  scheduler, SRAM port B, interpolator, output
``clk_ref``    100 ns    local time
``clk_ring``   40 ns     register ring
``scan_clk``   40 ns     every domain in scan shift and capture
=============  ========  ===============================================================

The four functional clocks are mutually asynchronous. Every crossing uses one of
the schemes listed under `Crossings`_.

Each domain has its own active-low reset (``rst_pkt_n``, ``rst_core_n``,
``rst_ref_n``, ``rst_ring_n``). A reset is asserted asynchronously and released
through a two-stage reset synchronizer in its own domain. Every clock must run
while its reset is asserted. The minimum assertion is four cycles of the
domain's own clock (40 ns, 35 ns, 400 ns and 160 ns). That covers the two
synchronizer stages, the one-cycle pulse of every handshake, and the two
``clk_core`` cycles in which the core side samples the ``clk_pkt`` and
``clk_ref`` alive flags. The resets may be applied in any order and may overlap.

=================  =======================================  ==========================================
reset              clears                                   seen by the other domains
=================  =======================================  ==========================================
``rst_pkt_n``      parser, rate table (rates become          the core side sees the alive flag fall and
                   invalid), mapper, sequence and write      stops every stream that is not idle, with
                   state, every packet-side counter, each    reason ``PKT_RESET``
                   stream's included.
                   ``s_axis_tready`` is low from assertion
                   until the third ``clk_pkt`` edge after
                   release
``rst_core_n``     scheduler, history, interpolator and      an enabled stream reads as stopped and a
                   output pipeline, zero-fill counters.      disabled one as idle, each with reason
                   ``m_axis_tvalid`` is low                  ``CORE_RESET`` and no older reason
                                                             (``PKT_RESET`` or ``REF_RESET`` too while
                                                             that domain is also in reset). Ready
                                                             falls, so the packet side drops every
                                                             write
``rst_ref_n``      local time (zero, not valid, not          the core side sees the alive flag fall and
                   aligned), PPS edge detector               stops every stream that is not idle, with
                                                             reason ``REF_RESET``
``rst_ring_n``     every configuration register. The        the packet and core sides see the enables
                   enables and ``arm`` fall at once, so      fall: streams go idle, and their state is
                   every stream is disabled and an armed     cleared as on a disable. Samples already
                   time set is withdrawn. The other          released leave with their stream's
                   registers clear on the fifth              identifier. A PPS taken within two
                   ``clk_ring`` edge after release.          ``clk_ref`` cycles of the assertion can
                   ``ring_frame_out`` and                    still apply an armed time set, with the
                   ``ring_data_out`` are low                 second that was written
=================  =======================================  ==========================================

A stopped stream stays stopped until software clears its enable and sets it
again. The SRAM contents survive every reset, and every enable scrubs them.

A ring reset holds the other configuration registers for a while, because the
other domains read them under the enables and the arm. The last such read comes
two ``clk_ref`` cycles (200 ns) after the arm's fall reaches local time, when the
first synchronizer stage resolves to the old level and a PPS applies the time
set. On the core side it comes 16 ``clk_core`` cycles (139 ns) after the
enable's fall arrives, three cycles to see the enable low and 13 more for the
sample released in the last of them to reach the output register. The packet
side reads them for two ``clk_pkt`` cycles (20 ns) at most. With the minimum
assertion of 160 ns, the fifth ``clk_ring`` edge after release comes at least
160 + 4 x 40 = 320 ns after the assertion. That leaves 120 ns for the arm's path
into ``clk_ref``, whose constraint allows 100 ns. A frame that starts after the
release reaches its byte 3 on the sixth edge at the earliest, so it reads the
cleared values, and the ring's write data is still zero from the reset when the
clear loads it.

In ``shift`` mode ``test_mode`` and ``scan_en`` are held high. A clock mux at
each domain's root selects ``scan_clk``, every reset synchronizer output is held
inactive, the clock gates are open and the SRAMs' ``MEN`` inputs are held low.
In ``func`` mode ``test_mode`` and ``scan_en`` are low.

In ``capture`` mode ``test_mode`` is high and ``scan_en`` is low. The clock
muxes still pass ``scan_clk`` to all four domains and the reset synchronizer
outputs stay inactive, but every flop takes its functional input, the clock
gates follow their functional enables, and the SRAM enables follow the
streams' write and read requests, since only ``scan_en`` gates them. A capture
edge can therefore write or read an SRAM, and a write on port A and a read on
port B of one address can meet on one ``scan_clk`` edge. A test pattern must
hold every stream's write and read requests low in the capture cycle, or mask
the read-data registers when the chains are unloaded. The SRAM wrapper's check
that port B never reads and writes on one edge is disabled by ``scan_en``
alone, so it can fire in a capture cycle that a pattern leaves unconstrained.
In capture the crossings between the domains are paths on one clock, and they
are timed for setup and hold like every other ``scan_clk`` path.

Packet formats
--------------

Ingress words are VITA 49 words in order, bit 31 first on the wire, so word
bit ``b`` is ``s_axis_tdata[b]``. A packet ends with ``s_axis_tlast`` on its
last word.

Word 0, the header, is common to both types.

=========  =====================================================================
bits       field
=========  =====================================================================
[31:28]    packet type: 1 signal data with stream identifier, 4 context
[27]       C, class identifier present: must be 1
[26:24]    indicators: for signal data [26] (trailer) must be 0
[23:22]    TSI: must be 01 (UTC)
[21:20]    TSF: must be 10 (real-time picoseconds)
[19:16]    packet count, modulo 16 per stream and type
[15:0]     packet size in words, header included
=========  =====================================================================

Words 1 to 6 are the stream identifier, the class identifier (two words, not
checked), the integer timestamp in UTC seconds, and the fractional timestamp in
picoseconds (word 5 high, word 6 low). The picosecond value must be below
10^12, so word 5 bits [31:8] must be zero.

A signal data packet carries one complex sample a word from word 7: I in
[31:16], Q in [15:0]. It must hold 16 to 65,528 samples (23 to 65,535 words).

A context packet has CIF0 in word 7 and at least 8 words. Its fields follow
in CIF0 bit order. The
sample-rate field (CIF0 bit 21) is a 64-bit signed value in Hz with the radix
point between bits 20 and 19, so its value R is in units of 2^-20 Hz. It starts
at word ``8 + F``, where F counts the words of the fields ahead of it:

``F = b30 + 2*(b29 + b28 + b27 + b26 + b25) + b24 + b23 + b22``

with ``bN`` the CIF0 bit. The DIFI standard context packet (CIF0 ``0xFBB98000``)
gives F = 11, so the rate is in words 19 (high) and 20 (low) of 27. A context packet that
announces a rate must reach the rate's low word. Fields after the rate are not
read.

Example: 11.25 MS/s is R = 11.25 x 10^6 x 2^20 = 11,796,480,000,000
(``0x00000ABA95000000``).

Ingress and parsing
-------------------

``s_axis_tready`` is high in every cycle except during and just after a
``clk_pkt`` reset, so the parser takes one word a cycle and never stalls.
``s_axis_tvalid`` may drop between words.

A packet is dropped and counted when any of these holds, and nothing of it is
written:

=======================================================  ============================
condition                                                counter
=======================================================  ============================
type other than 1 or 4, C not 1, TSI or TSF not as       ``MALFORMED``
above, trailer set, picoseconds >= 10^12, size outside
its type's range, ``tlast`` not on the word the size
names, or a context packet that ends before its rate's
low word
stream identifier not that of an enabled stream          ``UNKNOWN``
signal data before the stream has a rate                 ``NO_RATE``
sample position outside the signed 64-bit range          ``MALFORMED``
=======================================================  ============================

A size error found at ``tlast`` (early or late) comes after some samples may
have been written. Those samples stay, and the rest of the packet is not
written. A signal data packet of an enabled stream whose size error shows
after word 6 has already been judged, and counts in ``NO_RATE`` or in the
sequence checker's counters as well. Any other packet with a size error counts
only in ``MALFORMED``. The parser starts a new packet on the word after
``tlast``. The stream identifier is matched against every enabled stream's
``STREAM_ID``. Two enabled streams with one identifier are a configuration
error, and the lowest-numbered stream takes the packet.

Rate
----

Each enabled stream has one rate. The first context packet with a sample-rate
field after the enable sets it, if ``1 <= R <= RATE_MAX``. A context packet with
a rate outside that range is counted as ``RATE_REJECT`` and changes nothing. A
context packet whose rate differs from the one set since the enable stops the
stream with reason ``RATE_CHANGE``. An equal rate changes nothing. A context
packet without a rate field is counted and otherwise ignored.

When the rate is set, the rate table computes

``K = floor(R x 2^44 / 10^12)``

serially, in 51 ``clk_pkt`` cycles. One divider serves every stream, lowest
number first, so a stream may wait for up to N-1 other divisions. Signal data
that arrives for the stream before its K is ready is dropped as ``NO_RATE``. A further context packet with a
different rate that arrives in that time stops the stream as above. K is below
2^50. The rate R also goes to the core side (message ``RATE``).

Example: R = 11,796,480,000,000 gives K = 207,525,870,829,232.

The core side takes the ``RATE`` message only in ``SCRUB``, ``WAIT`` and
``RUN`` (see `Release`_). A stream that has stopped, or is idle, ignores it. So
a rate that reaches a stream after it stopped, for example the first context
packet after a ``NO_RATE`` stop at the start time, changes nothing on the core
side until the next enable, and ``STREAM_STATUS`` bit 3 stays 0.

Sample index
------------

For a signal data packet of stream s with timestamp ``(Ts, Tps)`` and the
stream's epoch ``(Es, Eps)``:

1. ``ds = Ts - Es`` (33-bit signed), ``dps = Tps - Eps``. If ``dps < 0``, add
   10^12 to ``dps`` and subtract 1 from ``ds``.
2. ``p16 = floor(ds x R / 2^4) + floor(dps x K / 2^48)``, exact, in units of
   2^-16 sample. A value outside ``[-2^63, 2^63)`` drops the packet as
   ``MALFORMED``.
3. Until a packet of the stream has been accepted since the enable, a packet
   starts at ``n = floor(p16 / 2^16)`` and sets the stream's
   ``mu = p16 mod 2^16``.
4. Once one has been accepted, every packet computes ``q = p16 - mu``,
   ``n = floor((q + 2^15) / 2^16)`` (round half up) and the residue
   ``e = q - n x 2^16``. If ``|e| > 4096`` (more than 1/16 sample) the packet
   is a timing jump: the stream's mu becomes ``p16 mod 2^16``,
   ``n = floor(p16 / 2^16)``, and ``JUMPS`` counts it.

Only a packet that the sequence checker accepts (see `Sequence checking`_) sets
mu, counts in ``JUMPS`` or sends ``MU``. A dropped packet changes none of them,
so the next packet is judged as if the dropped one had not come.

Sample k of the packet (k from 0) has the full sample index ``n + k``, and goes
to SRAM address ``(n + k) mod 512``. The index is kept at full width for every
decision, and wrapped only for the address.

Each mu that step 3 or 4 sets goes to the core side with its start index
(message ``MU``), and takes effect there when the read index reaches that
index, so samples already buffered keep the mu that they were written with.
The packet side holds one unsent ``MU`` message a stream. An accepted timing
jump while one is unsent stops the stream with reason ``JUMP_OVERRUN``.

Worked example, 11.25 MS/s, epoch (1000 s, 250,000 ps), 128-sample packets
stamped to the nearest picosecond:

======  ===========  =============  ===========  ====  ======
packet  Ts           Tps            p16          mu    n
======  ===========  =============  ===========  ====  ======
0       1000         250,000        0            0     0
1       1000         11,627,778     8,388,608    0     128
2       1000         23,005,556     16,777,216   0     256
3       1000         34,383,333     25,165,823   0     384
======  ===========  =============  ===========  ====  ======

Packet 3 maps to 383.99998 samples. Rounding, not truncation, puts it on slot
384, and its residue of -1 unit is far inside the jump threshold.

Sequence checking
-----------------

The sequence checker keeps, for each enabled stream, whether it has started,
the newest accepted packet's full index ``nn``, count ``cn`` and length ``ln``,
and an 8-bit window ``W`` in which bit d is set when the packet with count
``cn - d`` (mod 16) has been accepted. A packet (n, c, L) is judged against the
stream's state and the full read index ``rd`` (see `Write window`_), in this
order:

1. Not started: if ``n + L <= rd`` the packet is late, dropped and counted as
   ``LATE``. Otherwise accept, start, ``nn, cn, ln = n, c, L``, ``W = 1``.
2. ``D = n - nn > 0`` and ``n + L <= rd``: late, dropped and counted as
   ``LATE``, with the state unchanged.
3. ``D > 0`` otherwise: new. Let ``g = (c - cn) mod 16``. If ``1 <= g <= 7`` and
   ``D = g x ln``, shift W left by g and set bit 0, else set ``W = 1``. If
   ``D > ln``, add ``D - ln`` to ``GAP_SAMPLES``. Then ``nn, cn, ln = n, c, L``.
   Accept.
4. ``D <= 0``: let ``d = (cn - c) mod 16``. If ``d <= 7`` and ``D = -d x ln``:

   a. bit d of W set: duplicate, dropped, ``DUPLICATES`` counts it;
   b. ``n + L <= rd``: late, dropped, ``LATE`` counts it;
   c. otherwise reordered: set bit d, accept, ``REORDERED`` counts it.

   Any other packet with ``D <= 0`` is late: dropped and counted as ``LATE``.

A packet wholly behind ``rd`` is never accepted, so ``PACKETS`` and
``GAP_SAMPLES`` count only packets that can reach the buffer (the first finding
of the sequence model). Every accepted packet counts in ``PACKETS``. Loss is
only provisional here
(a reordered packet may still fill a gap). The loss that reaches the output is
counted by the core side as ``ZERO_FILLED``.

Example: a loss burst of 20 packets of 128 samples. The newest has n = 0 and
count 0. The next arrival has n = 2688 and count 5: D = 2688 > 0, so it is new,
g = 5 does not agree with D, W restarts, and ``GAP_SAMPLES`` grows by 2560.

Write window
------------

The core side's read index r counts released samples of the stream from 0
(modulo 4096). It crosses to the packet side in Gray code, and the packet side
extends it to the full index ``rd``: ``rd`` is 0 while the stream is not armed,
and then grows by ``(gray_to_binary(r_sync) - rd) mod 4096`` every cycle.

Sample index k of an accepted packet is written when

``k >= 0`` and ``rd + Glow <= k < rd + 512 - G``

with ``Glow = G`` from the moment the stream is armed. Samples outside are
dropped and counted as ``WINDOW_DROPS``. So a sample from before the epoch is
never written, and port A never writes a slot that port B has not finished
with. Samples 0 to G-1 of a stream are never written and leave zero-filled and
flagged.

The guard covers the path from a release to a port A write on the same slot:
two or three ``clk_pkt`` cycles of synchronizer, the full read index, the write
register, the port A register and the SRAM edge, against the release and the
marker write that trails it by one ``clk_core`` edge. At 40 MS/s that path
spans about four releases, so G = 8 leaves a margin of two. A guard that only
applies once the running flag has crossed is too late: the buffer model found
a first write to slot 0 after its release (the second finding of the buffer
model), which is why the guard applies from arming.

A sample equal to the empty marker (I = Q = -32768, ``0x80008000``) is written
as I = Q = -32767 (``0x80018001``).

A stream is armed on the packet side when its enable and the core side's ready
flag are both seen, its rate is set and it is not stopped. Signal data for a
stream that is enabled but not armed is dropped as ``NO_RATE``.

Buffer protocol
---------------

Port A (``clk_pkt``) only writes. Port B (``clk_core``) reads a sample when it
is released and writes the marker into the same address on the next cycle. The
scheduler never issues one stream in two consecutive cycles, so port B never
has a read and a marker write on one edge. On every enable port B scrubs all
512 slots to the marker, one a cycle, before the stream becomes ready. The
packet side writes nothing for a stream that is not ready, so the two ports
never meet on one address.

Local time
----------

Local time is UTC seconds (32 bits) and ticks of 100 ns (0 to 9,999,999) in
``clk_ref``. Every ``clk_ref`` edge adds one tick, and tick 9,999,999 wraps to 0
with the seconds incremented.

PPS is synchronized into ``clk_ref`` by two flops and an edge detector. The
third ``clk_ref`` edge after the PPS rises gives tick 3. The rules at that
edge, in order:

1. A time set is armed (``TIME_CONTROL.arm``): the time becomes
   (``TIME_SET_SECONDS``, 3), the time is valid and aligned, and a step is
   recorded.
2. Not aligned: the seconds round to the nearest second (plus one when the
   tick before the edge is 5,000,000 or more), the tick becomes 3, the time is
   aligned and a step is recorded.
3. Aligned, and the incremented tick is 2, 3 or 4: nothing changes. A
   difference of one tick is synchronizer jitter.
4. Aligned otherwise: realigned as in 2, ``CORRECTIONS`` counts it and a step is
   recorded.

A step stops every running stream with reason ``TIME_STEP``. Waiting streams
are not stopped. They compare against the new time.

Release
-------

A stream's core-side states are ``IDLE``, ``SCRUB``, ``WAIT``, ``RUN`` and
``STOPPED``. A rising enable in ``IDLE`` starts ``SCRUB``, which clears the
read index, the due count, the accumulator, mu, the pending mu and the history
and writes all 512 markers. ``WAIT`` follows. A falling enable returns every
state to ``IDLE``. The stream is ready in ``WAIT`` and ``RUN``.

The core side keeps its own copy of the rate, and ``STREAM_STATUS`` bit 3
(rate set) shows whether it holds one. The enable clears the bit, a ``RATE``
message sets it in ``SCRUB``, ``WAIT`` and ``RUN``, and a core reset clears it.
Nothing else changes it.

===========  ===================================================================
state        bit 3
===========  ===================================================================
``IDLE``     as it was when the stream went idle, 0 after a core reset
``SCRUB``    0 from the enable, 1 once the rate has arrived
``WAIT``     1 once the rate has arrived
``RUN``      1, since a stream without a rate never starts
``STOPPED``  as it was when the stream stopped; a later ``RATE`` is ignored
===========  ===================================================================

Local time crosses into ``clk_core`` once a tick (see `Crossings`_). At each
tick the scheduler visits every stream in turn:

* ``WAIT``, time valid and equal to the start time (``START_SECONDS``,
  ``START_TICKS``): the stream enters ``RUN`` with accumulator 0. If the time is
  later than the start, the stream stops with ``LATE_START``. If it starts
  without a rate, it stops with ``NO_RATE``.
* ``RUN``: ``a = acc + R``, ``due += floor(a / M)``, ``acc = a mod M`` with
  ``M = 10^7 x 2^20``. A due count above 15 after the visit edge's release
  stops the stream with ``DUE_OVERRUN``.

So after k ticks in ``RUN`` exactly ``floor(k x R / M) = floor((T - start) x
rate)`` samples have fallen due, with no drift against the write side.

Each cycle the scheduler issues one sample of a stream with a nonzero due count
that was not issued in the previous cycle, round robin from the stream after
the last one issued. Issue is the release: the release register takes the
stream, the address ``r mod 512`` and the mu in effect, r increments and the
due count decrements. The pending mu (from a ``MU`` message) becomes the mu in
effect at the release whose r satisfies ``(r - index) mod 4096 < 2048``. A
``MU`` message for a stream in ``WAIT`` sets the mu in effect at once. A ``MU``
message for a stream in ``RUN`` whose pending slot is full stops the stream
with ``JUMP_OVERRUN``.

The sample that release r reads is the stream's sample r. The playout delay is
the start time minus the epoch.

Stop reasons are sticky bits in ``STREAM_STATUS`` until the next enable or a core reset:
``CORE_RESET``, ``PKT_RESET``, ``REF_RESET``, ``RATE_CHANGE``, ``TIME_STEP``,
``LATE_START``, ``NO_RATE``, ``JUMP_OVERRUN``, ``DUE_OVERRUN``.

Interpolation
-------------

The interpolator keeps three history taps of I, Q and a marker bit for each
stream, cleared to markers by the scrub. A release that reads sample x[r] of
stream s uses the taps ``a = x[r-3]``, ``b = x[r-2]``, ``c = x[r-1]``,
``e = x[r]`` and then shifts e into the history. A tap whose word is the marker
enters the arithmetic as zero. I and Q are computed alike and apart. With the
mu in effect ``m`` (0 to 65,535), all operations exact on signed integers:

::

    s3 = a - 3b + 3c - e
    s1 = -a + 6b - 3c - 2e
    c3 = floor(s3 x 43691 / 2^14)          # Q.4, 43691 / 2^18 ~ 1/6
    c2 = 8(b + e) - 16c                    # Q.4
    c1 = floor(s1 x 43691 / 2^14)          # Q.4
    c0 = 16c                               # Q.4
    h2 = floor(c3 x m / 2^16) + c2
    h1 = floor(h2 x m / 2^16) + c1
    h0 = floor(h1 x m / 2^16) + c0
    y  = saturate16(floor((h0 + 8) / 2^4))

This is the cubic Lagrange interpolator on taps at -2, -1, 0 and 1 (relative
to c) evaluated at ``-m / 2^16``. Output release r is the stream's signal at
output position ``r - 1``, that is between b and c, and equals c when m = 0. The
output is flagged (``m_axis_tuser[32]``) when any of the four taps was a
marker. The coefficients stay within ``2^20 + 8`` and every h below ``2^22``,
so 24-bit signed intermediates hold them.

Example, m = 32768, a = 0, b = 1000, c = 2000, e = 3000 (I, with Q alike):
s3 = 0, s1 = -6000, c3 = 0, c2 = 0, c1 = -16001, c0 = 32000, h2 = 0,
h1 = -16001, h0 = floor(-16001 x 32768 / 65536) + 32000 = 23999, y = 1500.

Output
------

The output register takes one release's result 13 ``clk_core`` cycles after
the release edge (see `Release pipeline`_). ``m_axis_tdata`` is {I, Q},
``m_axis_tuser[31:0]`` the stream's ``STREAM_ID`` and ``m_axis_tuser[32]`` the
flag. ``m_axis_tvalid`` is high for one cycle a sample. There is no TREADY.
Outputs leave in release order. ``ZERO_FILLED`` counts, for each stream, the
released samples that were markers.

Release pipeline
----------------

Edges are ``clk_core`` rising edges, R being the one that loads the release
register.

=====  ===================================================================
edge   stage
=====  ===================================================================
R      release register (stream, address, mu)
R+1    read request register in the stream's sample buffer
R+2    SRAM latches the address; marker write request registered
R+3    read data register at the SRAM's data pins
R+4    return register: one-hot AND-OR of the N buffers
R+5    history shift and marker test
R+6    coefficients c0 to c3
R+7    c3 x m + c2, partial products
R+8    c3 x m + c2, final add (h2)
R+9    h2 x m + c1, partial products
R+10   h1
R+11   h1 x m + c0, partial products
R+12   h0
R+13   rounding and saturation into the output registers
=====  ===================================================================

The release latency is 13 cycles against the requirement of 14.

The release edge is not at a port, so it is defined from port events for
measurement. Local time crosses at each ``clk_ref`` rising edge E. Count the
``clk_core`` rising edges after E as 1, 2, 3 and so on (an edge at the same
instant as E is not counted). The tick is registered at edge 3. The scheduler
visits stream s at edge ``4 + s``, and a sample that falls due there can be
released from edge ``5 + s``. For a stream whose first sample falls due at the
tick (no other stream due, not issued at edge ``4 + s``), the release edge is
``5 + s`` and the sample leaves on ``m_axis`` after edge ``18 + s``. A bench
measures the latency as the output edge minus ``5 + s``.

The time registered at edge 3 holds until the next tick, even when a
``clk_ref`` reset clears local time in between. The core side sees the reset
through the two flops of the alive flag and stops its streams on the third
``clk_core`` edge after the assertion. Every visit up to that edge compares
against the held time. For example, a reset asserted between edges 7 and 8
stops the streams at edge 10. A stream that waits for that tick's time without
a rate and is visited at edge 10 or earlier stops with ``NO_RATE`` and
``REF_RESET``. At six streams that is every stream. At eight, stream 6 sees
both on edge 10, and stream 7, visited at edge 11, has already stopped and
keeps ``REF_RESET`` alone.

Crossings
---------

===========================  ==============  ===================================================
signal                       scheme          note
===========================  ==============  ===================================================
enables, ring to pkt, core   synchronizer    two flops per bit
configuration registers      static          written only while the stream is disabled and
                                             held for 320 ns after a ring reset; the packet
                                             side's match is gated by the enable
ready, core to pkt           synchronizer    two flops per bit
read index, core to pkt      synchronizer    12-bit Gray count, one step at a time
alive flags, pkt and ref     synchronizer    reset to 0, set after reset; low means reset
messages, pkt to core        qualified       toggle request and acknowledge; data held until
                                             acknowledged
local time, ref to core      qualified       toggle each tick, time held for 100 ns
time set arm, ring to ref    qualified       four-phase: arm level, applied level;
                                             ``TIME_SET_SECONDS`` is held while the arm is high
                                             and for 320 ns after a ring reset
snapshot, ring to domains    synchronizer    toggle request; each domain copies its counters
                                             and returns the toggle
snapshot registers to ring   static          read only after the snapshot has completed
``pps``                      synchronizer    two flops in ``clk_ref``
resets                       reset           two-stage reset synchronizer per domain
===========================  ==============  ===================================================

Messages from the packet side to the core side carry a 2-bit kind, the stream
and 46 bits of data: ``NOP`` (0), ``RATE`` (1, R), ``MU`` (2, index [27:16],
mu [15:0]) and ``STOP`` (3, reason). The packet side sends, for each stream,
``STOP`` before ``RATE`` before ``MU``. A message acts on the core side at
most 65 ns after the event that sends it, plus 75 ns for each message queued
ahead of it.

Units
-----

==============================  ========  ==========================================================
unit                            clock     job
==============================  ========  ==========================================================
``ingress_parser``              clk_pkt   header decode, stream lookup, context rate field,
                                          payload delay line, packet counters
``rate_table``                  clk_pkt   per-stream R and K, rate messages
``timestamp_mapper``            clk_pkt   p16, n, mu and jumps, mu messages, message arbiter
``sequence_checker``            clk_pkt   per-stream window, accept or drop, sequence counters
``write_controller``            clk_pkt   full read index, write window, marker substitution,
                                          write bus
``sample_buffer``               both      SRAM, port A registers, port B request, scrub and read
                                          data registers
``epoch_scheduler``             clk_core  stream states, start, accumulators, due counts, issue,
                                          mu in effect, return mux
``farrow_interpolator``         clk_core  history, coefficients, Horner steps, zero-fill counters
``output_stage``                clk_core  identifier, flag, output registers
``local_time``                  clk_ref   time, PPS, time set
``register_ring``               clk_ring  ring node, configuration and status registers
``message_crossing``            both      toggle handshake for packet-to-core messages
``time_crossing``               both      tick toggle and qualified time
``snapshot_crossing``           both      snapshot request and acknowledge in one domain
``sram_2p_512x32``              both      wrapper of the kit's two-port SRAM
``clock_gate``, ``clock_mux``             wrappers of kit cells
``bit_synchronizer``,                     two-flop synchronizers, with a reset and without
``bit_synchronizer_no_reset``,            one, and reset synchronizer
``reset_synchronizer``
==============================  ========  ==========================================================

Status counters saturate at their all-ones value. A stream's counters hold
while it is stopped, so that software can read why it stopped, and clear when
it is enabled again: the packet side clears them while the enable is 0, the
core side at the scrub. Every counter, a stream's or global, also clears on its domain's reset. Software reads them through the
snapshot described in the interface description.

Test plan
---------

The bench (``tb/ingoda_tae_tb.sv``) drives the block at its ports only and
checks every output sample, its timing and every counter against its own model
of this specification. It takes N from the package, so the same bench runs at
six streams (``make bench``) and at eight (``make bench-s8``). The sign-off runs
at most twelve bench runs, all of them within 40 s together, so a run may name
several tests separated by commas (``+test=time,pps_tolerance``), which follow
one another in one simulation.

==============================  ================================================================
run                             covers
==============================  ================================================================
``workload``                    every stream at its share of 90 MS/s with 128-sample packets, one
                                reordered packet a stream, a repeated context packet with the same
                                rate, the aggregate rate and the release latency
``ring,time_set_refused,``      ring protocol and register map, refused writes, frames for other
``reset_first_cycle,``          nodes, short and long frames, snapshot, time set and a withdrawn
``rearm_after_apply``           arm, local time on ``scan_clk`` in test mode; a
                                ``TIME_SET_SECONDS`` write while armed; a frame and a PPS rise in
                                the first edges after a ring or ``clk_ref`` reset; ``arm`` set
                                again at every ``clk_ring`` edge from the one after the block
                                cleared it to about 700 ns after the applying edge, at both
                                phases of ``clk_ring`` against ``clk_ref``
``single_stream``               one stream at 11.25 MS/s (two samples due every eighth tick), then
                                one at 30 MS/s, release edges of a lone stream
``rounding``                    a sample period that is no whole number of picoseconds, a timing
                                jump, and a second jump while the first is pending
                                (``JUMP_OVERRUN``)
``sequence,dropped_mu``         reorder, loss bursts of 7 to 30 packets, duplicates, late and
                                far-ahead packets, a late first packet; late and stale packets off
                                the grid, which must leave mu and ``JUMPS`` as they were
``zero_fill``                   one lost packet at mu near 0, 0.5 and 1, and the start race of a
                                first packet around the first release
``enable,rate_race``            rate change, start without a rate, late start, enable and disable
                                without traffic, a new epoch after a disable, and a rate that
                                reaches a stream stopped with ``NO_RATE`` (bit 3 stays 0); signal
                                data at every gap around the end of the rate's division
``time,pps_tolerance``          time set, a PPS correction of running and waiting streams, a time
                                set that wins over a correction, a second PPS edge two ticks after
                                a time set (``TIME_STEP``), and a ``clk_ref`` reset during the
                                visits of a start tick (``NO_RATE`` for the streams visited up
                                to the edge that sees the loss)
``reset_alone``                 each domain's reset alone in mid-traffic, and an access right after
                                it
``reset_minimum,``              every reset at its minimum length, alone and all together, at a
``ring_reset_in_use``           random point of traffic; a ring reset while streams run and wait,
                                and one just before the edge that applies an armed time set
``reset_sweep``                 a reset in each cycle of a ``RATE`` message and of the snapshot
                                handshake
``ingress,cut_then_next``       malformed, unknown and rate-less packets, rate limits, marker
                                words, ingress gaps, two streams with one identifier, a size error
                                found at ``tlast``, a sample position out of range; eight signal
                                data packets cut by ``tlast`` on word 7 or 8, each with the other
                                stream's next packet on the following cycle, the cut index ahead
                                of and behind the other stream's newest packet
==============================  ================================================================

The workload measures the aggregate rate over 504 sample periods of a stream,
which is a whole number of ticks at either count (336 at six streams, 448 at
eight). It counts each output that is not flagged by the tick at which the
sample fell due, not by the edge at which it leaves, because at eight streams a
queue of releases can straddle the end of the window. The window opens once
the last stream's outputs no longer read its first G samples, which are never
written.

The PPS tolerance itself needs a second boundary, and local time only reaches
one by counting: a time set or a correction always gives tick 3, so the next
boundary is 10^7 ``clk_ref`` edges away. The run ``+test=pps_tolerance +wind``
(``make bench-wind``, also in CI) gets there in a burst of ``clk_ref`` edges
10 ps apart while the other clocks rest, and then drives the PPS one tick
early, one tick late (the running stream goes on producing, no correction),
two ticks early and two ticks late (``TIME_STEP``, one correction each) at four
boundaries. Local time does not depend on the ``clk_ref`` period, so the burst
changes nothing but the count. The sign-off's bench simulator needs about
35 s for one such burst, beyond the budget of all runs, so this run is left out
of the twelve and runs in the simulator of the flow.

RTL freeze
----------

The RTL is frozen at commit 9dd4440, the last change that the bench, the
protocol models and the routed layout called for. Every later change of the
RTL needs a reason from a sign-off report, a review or a failing test, stated
in its commit. From the freeze on, CI also holds the RTL to 90% line and branch
coverage.
