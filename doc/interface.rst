Ingoda-TAE interface
====================

This is what a user of the block sees at its ports and registers. The
Ingoda-TAE specification gives the arithmetic behind it. The block comes with
six streams and, as the eight-stream derivative, with eight. The ports and the
ring protocol are the same at both counts, and the register map gains one bank
of stream registers a stream.

Ports
-----

=====================  ===  =====  ===========  ==============================================
port                   dir  width  clock        function
=====================  ===  =====  ===========  ==============================================
``clk_pkt``            in   1                   packet clock, 100 MHz, from the packet engine
``rst_pkt_n``          in   1      async        packet-side reset
``s_axis_tdata``       in   32     clk_pkt      VITA 49 word
``s_axis_tvalid``      in   1      clk_pkt      word valid
``s_axis_tlast``       in   1      clk_pkt      last word of a packet
``s_axis_tready``      out  1      clk_pkt      low in reset, high from the third edge after it
``clk_core``           in   1                   core clock, 115 MHz
``rst_core_n``         in   1      async        core-side reset
``m_axis_tdata``       out  32     clk_core     I in [31:16], Q in [15:0]
``m_axis_tuser``       out  33     clk_core     [31:0] stream identifier, [32] zero-filled
``m_axis_tvalid``      out  1      clk_core     one sample; there is no TREADY
``clk_ref``            in   1                   10 MHz disciplined reference
``rst_ref_n``          in   1      async        local-time reset
``pps``                in   1      async        pulse per second, rising edge on the second,
                                                high and low for at least 200 ns (two
                                                ``clk_ref`` periods)
``clk_ring``           in   1                   ring clock, 25 MHz
``rst_ring_n``         in   1      async        ring and configuration reset
``ring_data_in``       in   8      clk_ring     ring byte from the previous node
``ring_frame_in``      in   1      clk_ring     frame strobe from the previous node
``ring_data_out``      out  8      clk_ring     ring byte to the next node
``ring_frame_out``     out  1      clk_ring     frame strobe to the next node
``scan_clk``           in   1                   test clock, 25 MHz
``scan_en``            in   1      scan_clk     scan shift enable
``test_mode``          in   1                   selects ``scan_clk`` and holds resets off
``scan_in``            in   8      scan_clk     chain inputs
``scan_out``           out  8      scan_clk     chain outputs
=====================  ===  =====  ===========  ==============================================

Every output is driven straight from a register. ``m_axis_tdata`` and
``m_axis_tuser`` hold the last sample while ``m_axis_tvalid`` is low, and are
zero after a core reset. Inputs are budgeted at the
pins: ``s_axis_*`` arrive 0.5 to 4.0 ns after ``clk_pkt`` and ``s_axis_tready``
keeps that window; ``m_axis_*`` must meet 4.35 ns setup and 0.3 ns hold at the
modem bank; the ring allows 18 ns each way.

``pps`` is sampled through ``rst_ref_n``. A PPS that is already high on the
first ``clk_ref`` edge after ``rst_ref_n`` rises is not taken as an edge, and a
rise after that edge is.

Register ring
-------------

The ring is a chain of nodes on ``clk_ring``. Each node passes every byte and
strobe to its output one cycle later. A frame is eight bytes with
``ring_frame_in`` high on each, and frames are separated by at least one cycle
with the strobe low.

====  ==========================================================================
byte  content
====  ==========================================================================
0     bit 7: 1 read, 0 write; bits [6:0]: hop count
1     register address [15:8]
2     register address [7:0]
3     data [31:24]
4     data [23:16]
5     data [15:8]
6     data [7:0]
7     status: bit 0 hit, bit 1 refused, bit 2 no such register; other bits
      pass through
====  ==========================================================================

Every node passes byte 0 with the hop count decremented (0 becomes 127). The
node that receives hop count 0 is the target. For a read it replaces bytes 3 to
6 with the register's value. For a write it takes bytes 3 to 6 and writes the
register as byte 7 passes, unless the write is refused. It sets status bit 0,
and bit 1 or bit 2 where they apply, in byte 7. A write to an RO or SNAP
register sets only status bit 0 and changes nothing. A frame that ends before
byte 7 writes nothing. Bytes after the eighth pass unchanged. The node is in
reset until the second ``clk_ring`` edge after ``rst_ring_n`` rises, and its
outputs are low meanwhile. A frame whose strobe is still high on that second
edge is lost whole, and the outputs stay low until its strobe falls. A frame
whose byte 0 is taken on the third edge or later passes as usual.

A ring reset clears every configuration register. The enables and ``arm``
fall at once. The RWS registers and ``TIME_SET_SECONDS`` keep their values
until the fifth ``clk_ring`` edge after ``rst_ring_n`` rises, because the other
clocks still read them until they have seen the enable or the arm fall. No
frame can read them before the sixth edge, so every read after the reset
returns 0.

A read returns the value before a write in the same frame, so reading is free
of side effects except where a register says otherwise.

Register map
------------

Addresses are register numbers. Stream s (0 to N-1) has its block at
``0x100 + 0x10 x s``. An address outside this map sets status bit 2, reads 0 and
writes nothing. Bits that the map does not name read 0 and ignore writes.
Software can read N from ``BLOCK_ID``.

=================================  ==================  ==================
map at N streams                   N = 6               N = 8
=================================  ==================  ==================
``BLOCK_ID``                       ``0x7AE0_0006``     ``0x7AE0_0008``
stream banks                       6                   8
stream registers                   0x100 to 0x15C      0x100 to 0x17C
first stream bank not mapped       0x160               0x180
registers, global and stream       89                  115
=================================  ==================  ==================

Global registers:

=======  ======================  ====  =====================================================
addr     name                    type  content
=======  ======================  ====  =====================================================
0x000    ``BLOCK_ID``            RO    ``0x7AE0_0000 + N``
0x001    ``TIME_SET_SECONDS``    RW    seconds that the next PPS loads, writable only while
                                       ``arm`` is 0
0x002    ``TIME_CONTROL``        RW    bit 0 ``arm``: set by software, cleared by the block
                                       when the time set is applied
0x003    ``SNAPSHOT``            WO    any write copies every status counter (`Status
                                       snapshot`_), reads 0
0x004    ``SNAPSHOT_STATUS``     RO    bit 0 packet side done, bit 1 core side done, bit 2
                                       local time done
0x005    ``TIME_SECONDS``        SNAP  local time, seconds
0x006    ``TIME_STATUS``         SNAP  [23:0] ticks, [24] valid, [25] aligned,
                                       [31:26] ``CORRECTIONS`` (6 bits)
0x007    ``MALFORMED``           SNAP  [15:0] packets
0x008    ``UNKNOWN``             SNAP  [15:0] packets
0x009    ``NO_RATE``             SNAP  [15:0] signal packets
0x00A    ``CONTEXT``             SNAP  [15:0] context packets of enabled streams that
                                       are not malformed, rejected rates included,
                                       [23:16] ``RATE_REJECT``
=======  ======================  ====  =====================================================

Stream registers, at ``0x100 + 0x10 x s`` plus:

=====  ======================  ====  =====================================================
off    name                    type  content
=====  ======================  ====  =====================================================
0x0    ``STREAM_ID``           RWS   VITA stream identifier
0x1    ``STREAM_CONTROL``      RW    bit 0 ``enable``
0x2    ``EPOCH_SECONDS``       RWS   epoch, UTC seconds
0x3    ``EPOCH_PICOSECONDS``   RWS   epoch, picoseconds [31:0]
0x4    ``EPOCH_PS_HIGH``       RWS   epoch, picoseconds [39:32] in [7:0]
0x5    ``START_SECONDS``       RWS   start time, UTC seconds
0x6    ``START_TICKS``         RWS   start time, ticks of 100 ns [23:0]
0x7    ``STREAM_STATUS``       SNAP  [2:0] state (0 idle, 1 scrub, 2 wait, 3 run,
                                     4 stopped), [3] rate set, [16:8] stop reasons
0x8    ``PACKETS``             SNAP  [15:0] accepted packets
0x9    ``GAP_SAMPLES``         SNAP  [15:0]
0xA    ``DROPS``               SNAP  [7:0] ``DUPLICATES``, [15:8] ``LATE``,
                                     [23:16] ``REORDERED``, [31:24] ``JUMPS``
0xB    ``WINDOW_DROPS``        SNAP  [15:0] samples
0xC    ``ZERO_FILLED``         SNAP  [15:0] samples
=====  ======================  ====  =====================================================

RWS registers can be written only while the stream's ``enable`` is 0. A write
to one while it is 1 is refused (status bit 1) and changes nothing. The enable
itself is always writable. Stop reasons, by bit of ``STREAM_STATUS``: 8
``CORE_RESET``, 9 ``PKT_RESET``, 10 ``REF_RESET``, 11 ``RATE_CHANGE``, 12
``TIME_STEP``, 13 ``LATE_START``, 14 ``NO_RATE``, 15 ``JUMP_OVERRUN``, 16
``DUE_OVERRUN``.

``STREAM_STATUS`` bit 3 is set while the core side holds the stream's rate. The
enable clears it, and the first rate that reaches the stream in scrub, wait or
run sets it, so it reads 1 in run. In stopped and idle it keeps the value it
had when the stream left run, wait or scrub, and a core reset clears it. A rate
that reaches a stopped stream changes nothing until the next enable, which
clears bit 3.

Status snapshot
---------------

SNAP registers read the copies that the last snapshot took. A write to
``SNAPSHOT`` sends a request to the packet, core and local-time domains. Each
copies all its counters in one cycle of its own clock and answers. The request
clears the three done bits of ``SNAPSHOT_STATUS``, and each sets again when its
domain has answered, within 1 us while the domain runs. A domain in reset
answers after it leaves reset. A ``SNAPSHOT`` write while a request is still
open is ignored. SNAP registers are meant to be read once their done bit is set,
and then show one consistent instant of their domain. After a reset
``SNAPSHOT_STATUS`` reads 7 within 1 us once every domain runs, and the SNAP
registers are undefined until the next request completes.

Starting a stream
-----------------

1. With ``enable`` 0, write ``STREAM_ID``, the epoch and the start time. The
   start must be at least 5 us after the enable, because the scrub takes 4.5 us.
2. Set ``enable``. The core side scrubs the buffer and waits for the start.
   The packet side takes the first context packet's rate and then the stream's
   signal data.
3. The stream's samples leave from the start time on, in order, one output per
   sample period.

To change a stream's epoch, rate or start, clear ``enable`` and start again.

Where requests meet
-------------------

=============================================  ========================================================
case                                           outcome
=============================================  ========================================================
port A write and port B read on one SRAM       never on one address: the write window keeps port A
                                               at least G samples ahead of the synchronized read index
port B read and marker write                   never on one edge: one stream is never issued in two
                                               consecutive cycles
ring write to an RWS register while enabled    refused, status bit 1
ring write to ``enable`` and a packet for the  the packet is taken under the enable that the packet
stream in the same period                      side has seen when its header is decoded; the order is
                                               free
disable and ``rst_pkt_n`` or ``rst_ref_n``     the stream goes idle, with or without the reset's stop
                                               reason; the order is free
ring write to ``TIME_SET_SECONDS`` while       refused, status bit 1
``arm`` is 1
``SNAPSHOT`` while a snapshot is open          ignored
``arm`` written 0 before the PPS               the time set is withdrawn if the write commits at least
                                               300 ns before the ``clk_ref`` edge that gives tick 3; a
                                               later one may still see it applied
two context packets with different rates       the first sets the rate, the second stops the stream
context packet with a rate for a stopped       counted; the core side ignores the rate and bit 3 of
stream                                         ``STREAM_STATUS`` stays as it was
two enabled streams with one identifier        the lower-numbered stream takes every packet
time set and a PPS correction on one edge      the time set wins
=============================================  ========================================================
