Ingoda-TAE units
================

This is the block's structure below the ports: each unit's job, its ports and
the timing between units. All units import ``ingoda_tae_pkg`` and use packed
arrays indexed by stream, ``[NUM_STREAMS-1:0][W-1:0]``. Stream numbers are
``STREAM_BITS`` (4) wide. Every unit has ``clk`` and an active-low ``rst_n``
from its domain's reset synchronizer, unless two clocks are named.

Packet side (clk_pkt)
---------------------

Word timing. Let the header word of a packet be taken at edge t0, with words
following back to back. Payload word 7 is taken at t7 and leaves the parser's
delay line at t7 + 16. Every signal data packet whose payload leaves the delay
line has exactly one descriptor on ``desc_*`` and one decision on ``decision_*``
before its first payload word leaves the line. A signal data packet must hold
at least 16 samples, so a new header comes at least 23 cycles after the last.

``ingress_parser``

::

    input  [31:0] s_axis_tdata, s_axis_tvalid, s_axis_tlast
    output        s_axis_tready
    input  [N-1:0][31:0] stream_id           // configuration, static
    input  [N-1:0] stream_enabled            // synchronized enables
    output        header_valid               // pulse once words 0 to 6 are in, signal data only
    output [3:0]  header_stream
    output [3:0]  header_count
    output [31:0] header_seconds
    output [39:0] header_picoseconds
    output [15:0] header_length              // samples, packet size - 7
    output        context_valid              // pulse at a good context packet's tlast
    output [3:0]  context_stream
    output        context_has_rate
    output [63:0] context_rate               // raw 64-bit field
    output        payload_valid              // delayed 16 cycles
    output        payload_first, payload_last
    output [31:0] payload_data
    input         position_out_of_range      // mapper's drop, counted as MALFORMED
    input         snapshot_load
    output [15:0] snapshot_malformed, snapshot_unknown, snapshot_context

Payload is emitted for every signal data packet that got a ``header_valid``.
``payload_last`` marks the last sample by the size field or, for a short packet,
the word with tlast. A packet found malformed only at tlast keeps what has
already been written.

``rate_table``

::

    input         context_valid, context_has_rate, [3:0] context_stream, [63:0] context_rate
    input  [N-1:0] stream_enabled
    output [N-1:0][45:0] rate
    output [N-1:0][49:0] rate_k              // floor(R * 2^44 / 10^12)
    output [N-1:0] rate_valid                // R set and K done
    output [N-1:0] rate_set_event            // pulse when R is set (message RATE)
    output [N-1:0] rate_change_event         // pulse on a differing rate (stop RATE_CHANGE)
    input         snapshot_load
    output [7:0]  snapshot_rate_reject

A stream's rate clears while it is not enabled.

``timestamp_mapper``

::

    input         header_valid, [3:0] header_stream, [3:0] header_count,
                  [31:0] header_seconds, [39:0] header_picoseconds, [15:0] header_length
    input  [N-1:0][31:0] epoch_seconds       // configuration, static
    input  [N-1:0][39:0] epoch_picoseconds
    input  [N-1:0][45:0] rate, [N-1:0][49:0] rate_k, [N-1:0] rate_valid
    input  [N-1:0] rate_set_event, rate_change_event
    input  [N-1:0] stream_enabled, core_ready // both synchronized
    output [N-1:0] stream_armed              // enabled, ready, rate valid, not stopped here
    output        descriptor_valid           // by t7 + 12
    output        descriptor_drop            // no rate, not armed, or out of range
    output [3:0]  descriptor_stream, [3:0] descriptor_count
    output [47:0] descriptor_index
    output [15:0] descriptor_length
    output        message_valid
    output [MESSAGE_BITS-1:0] message_data   // {kind, stream, data}
    input         message_ready
    output        position_out_of_range      // pulse
    input         decision_valid, decision_accept, [3:0] decision_stream   // from sequence_checker
    input         snapshot_load
    output [15:0] snapshot_no_rate
    output [N-1:0][7:0] snapshot_jumps

A packet counts as armed when its stream was armed at ``header_valid`` and is
still armed at the decision. A first packet or timing jump sets mu, counts in
``JUMPS``, queues ``MU`` or stops the stream with ``JUMP_OVERRUN`` only in the
cycle in which ``decision_valid`` and ``decision_accept`` are high for it, four
cycles after the mapper's decision.

``sequence_checker``

::

    input         descriptor_valid, descriptor_drop, [3:0] descriptor_stream,
                  [3:0] descriptor_count, [47:0] descriptor_index, [15:0] descriptor_length
    input  [N-1:0] stream_enabled            // counters clear while low
    input  [N-1:0] stream_armed
    input  [N-1:0][47:0] read_index_full     // from write_controller
    output        decision_valid             // by t7 + 15
    output        decision_accept
    output [3:0]  decision_stream
    output [47:0] decision_index
    input         snapshot_load
    output [N-1:0][15:0] snapshot_packets, snapshot_gap_samples
    output [N-1:0][7:0]  snapshot_duplicates, snapshot_late, snapshot_reordered

``write_controller``

::

    input         decision_valid, decision_accept, [3:0] decision_stream, [47:0] decision_index
    input         payload_valid, payload_first, payload_last, [31:0] payload_data
    input  [N-1:0][11:0] read_index_gray     // synchronized Gray read index
    input  [N-1:0] stream_enabled            // counters clear while low
    input  [N-1:0] stream_armed
    output [N-1:0][47:0] read_index_full
    output        write_valid                // registered
    output [3:0]  write_stream
    output [8:0]  write_address
    output [31:0] write_data
    input         snapshot_load
    output [N-1:0][15:0] snapshot_window_drops

Core side (clk_core)
--------------------

``sample_buffer`` (parameter ``STREAM``; clocks ``clk_write``/``rst_write_n``
from the packet side and ``clk_read``/``rst_read_n`` from the core side)

::

    input         write_valid, [3:0] write_stream, [8:0] write_address, [31:0] write_data
    input         release_valid, [3:0] release_stream, [8:0] release_address   // edge R
    input         scrub_start                // pulse, this stream
    output        scrub_busy
    output [31:0] read_data                  // edge R+3, zero when not this stream's read
    output        read_valid
    input         scan_en

Port A registers at edge W+1 after ``write_valid`` at W. Port B: read request
at R+1, marker write request at R+2, read data register at R+3.

``epoch_scheduler``

::

    input  [N-1:0] stream_enabled            // synchronized
    input  [N-1:0][31:0] start_seconds       // configuration, static
    input  [N-1:0][23:0] start_ticks
    input         tick, [31:0] now_seconds, [23:0] now_ticks, time_valid, time_step
    input         ref_alive, pkt_alive       // synchronized
    input         message_valid, [MESSAGE_BITS-1:0] message_data
    output        release_valid, [3:0] release_stream, [8:0] release_address   // edge R
    output [N-1:0] scrub_start
    input  [N-1:0] scrub_busy
    input  [N-1:0][31:0] read_data           // from the buffers, edge R+3
    output        return_valid, [3:0] return_stream, [15:0] return_mu, [31:0] return_data  // R+4
    output [N-1:0] history_clear             // high in SCRUB
    output [N-1:0] core_ready
    output [N-1:0][11:0] read_index_gray
    input         snapshot_load
    output [N-1:0][2:0] snapshot_state
    output [N-1:0] snapshot_rate_set
    output [N-1:0][8:0] snapshot_stop_reasons

``farrow_interpolator``

::

    input         return_valid, [3:0] return_stream, [15:0] return_mu, [31:0] return_data  // R+4
    input  [N-1:0] history_clear
    input         scan_en
    output        result_valid, [3:0] result_stream, result_flag   // edge R+12
    output signed [23:0] result_i, result_q  // h0
    input         snapshot_load
    output [N-1:0][15:0] snapshot_zero_filled

``output_stage``

::

    input         result_valid, [3:0] result_stream, result_flag, [23:0] result_i, result_q
    input  [N-1:0][31:0] stream_id           // configuration, static
    output [31:0] m_axis_tdata               // edge R+13, registered
    output [32:0] m_axis_tuser
    output        m_axis_tvalid

Local time and ring
-------------------

``local_time`` (clk_ref)

::

    input         pps                        // raw pin, synchronized inside
    input  [31:0] time_set_seconds           // ring configuration, qualified by arm
    input         time_arm                   // ring level, synchronized inside
    output        time_applied               // level, to the ring
    output        tick_toggle                // flips every cycle
    output [31:0] seconds, [23:0] ticks      // registered, change with tick_toggle
    output        time_valid, time_aligned
    output [1:0]  step_count
    output        ref_alive
    input         snapshot_load
    output [31:0] snapshot_seconds, [23:0] snapshot_ticks
    output        snapshot_valid, snapshot_aligned
    output [5:0]  snapshot_corrections

``time_crossing`` (clk_core)

::

    input         tick_toggle, [31:0] seconds, [23:0] ticks, time_valid, [1:0] step_count, ref_alive
    output        tick                       // pulse, edge 3 after the clk_ref edge
    output [31:0] now_seconds, [23:0] now_ticks
    output        now_valid, time_step, ref_alive_sync

``message_crossing`` (``clk_source``/``rst_source_n``, ``clk_destination``/``rst_destination_n``)

::

    input         source_valid, [MESSAGE_BITS-1:0] source_data
    output        source_ready
    output        destination_valid          // pulse
    output [MESSAGE_BITS-1:0] destination_data

``snapshot_crossing`` (the domain's clk)

::

    input         request_toggle             // raw, from clk_ring
    output        snapshot_load              // pulse
    output        acknowledge_toggle         // to clk_ring

``register_ring`` (clk_ring)

::

    input  [7:0]  ring_data_in, ring_frame_in
    output [7:0]  ring_data_out, ring_frame_out
    output [N-1:0][31:0] stream_id, epoch_seconds, start_seconds
    output [N-1:0][39:0] epoch_picoseconds
    output [N-1:0][23:0] start_ticks
    output [N-1:0] stream_enable
    output [31:0] time_set_seconds
    output        time_arm
    input         time_applied               // raw, synchronized inside
    output        snapshot_request           // toggle
    input  [2:0]  snapshot_acknowledge       // raw: packet, core, local time
    input         scan_en                    // test enable of the bank clock gates
    input         snapshot_malformed, snapshot_unknown, snapshot_context, snapshot_no_rate,
                  snapshot_rate_reject, snapshot_jumps, snapshot_packets, snapshot_gap_samples,
                  snapshot_duplicates, snapshot_late, snapshot_reordered, snapshot_window_drops,
                  snapshot_state, snapshot_rate_set, snapshot_stop_reasons, snapshot_zero_filled,
                  snapshot_seconds, snapshot_ticks, snapshot_valid, snapshot_aligned,
                  snapshot_corrections     // widths as their sources; static once acknowledged

Wrappers
--------

``sram_2p_512x32``: ``a_clk, a_write, [8:0] a_address, [31:0] a_data, b_clk,
b_read, b_write, [8:0] b_address, [31:0] b_write_data, [31:0] b_read_data,
scan_en``. It holds the macro with BIST tied off, A_DLY and B_DLY at 1, the bit
masks high, A_REN low, and MEN low while ``scan_en`` is high. It asserts that
port B never reads and writes on one edge.

``clock_gate``: ``clk, enable, test_enable, gated_clk`` (sg13g2_slgcp_1, test
enable on ``scan_en``). ``clock_mux``: ``clk_functional, clk_test, select,
clk_out``. ``bit_synchronizer #(WIDTH)``: ``clk, rst_n, [WIDTH-1:0] d, q``,
two flops a bit. ``bit_synchronizer_no_reset #(WIDTH)``: ``clk, [WIDTH-1:0] d,
q``, the same without reset, for the PPS and the arm, which local time samples
through its reset. ``reset_synchronizer``: ``clk, rst_in_n, test_mode,
rst_out_n``.
