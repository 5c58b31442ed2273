Design review
=============

The plan was reviewed against the requirements by readers who had no part in
it, working concrete cases through it. Each fault below was shown with a
failing case, and the plan or the specification was changed. The last column
names the bench run (``+test=NAME``), model or flow run that covers it.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - One stream at 11.25 MS/s has two samples due every eighth tick. Issued
       in consecutive cycles, port B must read one and write the other's marker
       on one edge.
     - high
     - The scheduler never issues one stream in two consecutive cycles.
     - bench ``single_stream``; the SRAM wrapper's assertion; buffer model
   * - DR-2
     - SRAM input hold is 1.02 ns (A_DIN) and 0.89 ns (ADDR) at the slow
       corner, so a 0.4 ns early SRAM clock misses hold there, not only at the
       fast corner.
     - high
     - One delay cell on each driven SRAM input, sized at the slow corner, and
       the SRAM clock at most 0.3 ns early.
     - hold at every corner (sign-off, ``2026-12-25_signoff_n6``); the
       hold-repair report (0.41% of cell area on the SRAM inputs)
   * - DR-3
     - Timestamps rounded to the picosecond at 11.25 MS/s put packet 3 at
       383.99998 samples. Truncation overwrites slot 383 and never writes 639.
     - high
     - mu is set by the first packet after the enable, later packets start at
       ``round(p - mu)``, and a residue over 1/16 sample is a counted timing
       jump.
     - bench ``rounding``; model tests
   * - DR-4
     - A read side that counts ticks with a rounded constant drifts from the
       write side, and a core or reference reset restarts it far from the
       write index.
     - high
     - An exact accumulator modulo 10^7 x 2^20; a core or reference reset or a
       rate change stops the stream until it is enabled again.
     - bench ``reset_alone``, ``time``, ``enable``; model accumulator test
   * - DR-5
     - A stream disabled with samples in its buffer and enabled again releases
       old samples as valid.
     - high
     - Every enable scrubs all 512 slots and clears history, read index and
       window; the start is at least 5 us after the enable.
     - bench ``enable``
   * - DR-6
     - Judged by count alone, a loss of 8 or more packets makes later packets
       look like duplicates, and a packet 30 late looks 2 ahead.
     - medium
     - Each packet is judged by index and count together at full width.
     - bench ``sequence``; sequence model
   * - DR-7
     - A lost sample at mu = 0 leaves one valid output flagged and a zero
       unflagged two releases later.
     - medium
     - Each history tap carries a marker bit, and an output is flagged when any
       of its four taps was a marker.
     - bench ``zero_fill``
   * - DR-8
     - In shift, scan_clk reaches the shallow clk_ref tree and the deep clk_pkt
       tree with 2.3 ns between them, so chain ends miss the port rule and
       chains between trees meet hold by mismatch.
     - medium
     - scan_clk reaches the four muxes through delay-matched branches.
     - shift-mode timing at every corner (sign-off, ``2026-12-25_signoff_n6``);
       the clock check in shift (0.431 ns at the slow corner); scan flush

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SR-1
     - After a loss of 16 to 31 packets, a modulo-4096 index and a 4-bit count
       make the next good packets look old, so they are dropped and the loss is
       never counted.
     - high
     - The sequence checker keeps every index at full width (48 bits) and
       wraps only the SRAM address.
     - bench ``sequence`` (20-packet outage); sequence model
   * - SR-2
     - A packet stamped before the epoch aliases modulo 4096 into the write
       window and is released as valid when the real packet is lost.
     - high
     - The write window tests the full, signed index, and every sample before
       the epoch is dropped.
     - bench ``enable``
   * - SR-3
     - A timing jump changes mu for samples already in the buffer.
     - high
     - Each mu goes to the core side with its start index and takes effect when
       the read index reaches it.
     - bench ``rounding``
   * - SR-4
     - A ``clk_pkt`` reset during a port A write can corrupt a word that is
       later released unflagged, while the stream runs on.
     - high
     - A ``clk_pkt`` reset stops every stream (``PKT_RESET``), and the next
       enable scrubs the buffer.
     - bench ``reset_alone``, ``reset_sweep``
   * - SR-5
     - A PPS realignment moves local time while running streams keep releasing
       against the old time.
     - high
     - A difference of one tick is ignored; any larger step stops every running
       stream (``TIME_STEP``).
     - bench ``time,pps_tolerance`` (two ticks late); the one- and two-tick
       cases at second boundaries in the wound run (``make bench-wind``),
       since a boundary is 10^7 ticks away; the model's PPS test

Found while specifying
----------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - SP-1
     - With a payload delay line of 16 words, a one-sample packet every 8
       cycles leaves the mapper less time than one product takes.
     - medium
     - Signal data packets hold at least 16 samples; shorter ones are
       malformed.
     - bench ``ingress``
   * - SP-2
     - A time set armed by a toggle is applied again after a ``clk_ref`` reset
       with stale seconds.
     - medium
     - The arm is a level that the block clears once the set is applied.
     - bench ``time``
   * - SP-3
     - A configuration register written for a disabled stream while a packet
       for it arrives could reach a register through the identifier match.
     - low
     - The match is gated by the synchronized enable before it is registered.
     - crossings check (static, gated by the enable)
   * - SP-4
     - The sequence model found a first or new packet wholly behind the read
       index accepted and counted, though none of its samples can be written.
     - low
     - Such a packet is late.
     - bench ``sequence`` (late first packet); sequence model
   * - SP-5
     - The buffer model found port A writing slot 0 after its release, because
       the lower guard waited for the running flag to cross.
     - high
     - The lower guard applies from arming.
     - bench ``zero_fill`` (start race); buffer model
   * - SP-6
     - A ring frame cut by a ring reset was read from its middle as a new
       header once the node left reset.
     - medium
     - The node holds such a frame off the ring until its strobe falls.
     - bench ``reset_alone``

Layout and hand-off review
--------------------------

The routed block was read as a chip integrator receives it, after the first
whole sign-off.

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R-1
     - The outline and the pins followed the synthesized area after the RTL
       freeze, so an ECO or a new synthesis setting would move every pin that
       the chip's floorplan and the packet engine in the notch depend on.
     - medium
     - The die is frozen at 2217.60 x 2184.84 um in the flow settings. The
       floorplan check fails when the utilization of the L leaves 52% by more
       than one point, and when the rebuilt floorplan differs from the frozen
       record.
     - floorplan check (``make flow-check``), seen to fail on 1,000 added
       flops and on one moved pin
   * - R-2
     - Detailed routing ended with 37 markers at the pins on the notch's
       inner edges.
     - medium
     - The L outline leaves an obstruction without spacing of its own on
       every layer over the notch, which the router held off by the layer's
       spacing. The route stage gives these obstructions spacing 0, so metal
       may reach the die edge but not cross it. No pin moved.
     - ``runs/2026-12-25_route_notch``; the ECO stage fails on any marker
       left (seen to fail with 37 on the earlier layout)
   * - R-3
     - The worst hold slack at sign-off (+0.014 ns) was below the 0.04 ns by
       which the flow's own timing read more than the sign-off's.
     - low
     - The flow extracts with the LEF's via resistances and the sign-off's
       corner capacitance. The flow now reads within 0.010 ns of the
       sign-off's hold at every corner and mode, and the ECO aims 0.01 ns
       above the routed hold target.
     - ``make correlation`` in the own checks (physical plan, Budgets)
   * - R-4
     - The last fixes on the routed database were not a stage of their own,
       so a post-release ECO had no script to start from.
     - low
     - ``flow/eco.tcl`` reads the routed database, repairs what remains,
       routes the touched nets again and writes the final views with its own
       report.
     - the ECO stage of every flow run, hold-repair report (ECO passes)
   * - R-5
     - Mutants 17, 23 and 112 survived the bench on the claim that they change
       nothing at the ports, and mutant 22 (a RATE message taken by a stopped
       stream) survived because the specification left that case open.
     - medium
     - The specification and the register description now say that only the
       scrub, wait and run states take a RATE (STREAM_STATUS bit 3 stays as
       it was otherwise), as the frozen RTL does. Mutant 23 is proved
       equivalent at the ports, mutant 17 in functional mode at the message
       crossing with its reset synchronizer. Mutant 112 changes the stop
       reasons when a ``clk_ref`` reset falls in a start tick's visits.
     - bench ``enable`` (22), ``time,pps_tolerance`` (112);
       ``make mutant-proofs`` (17, 23), ``runs/2026-12-25_mutant_proofs``
   * - R-6
     - The PPS one-tick tolerance was checked only in the reference model and
       the local-time unit.
     - low
     - A bench run reaches four second boundaries by a burst of ``clk_ref``
       edges and drives the PPS one tick early and late (no correction) and
       two ticks early and late (``TIME_STEP``).
     - ``make bench-wind`` (in CI); bench ``time,pps_tolerance`` for a
       second PPS edge two ticks after a time set
   * - R-7
     - The hand-off SPEF of each corner was a scaled nominal extraction of the
       router, and the notes gave no port arcs of the Liberty models.
     - low
     - The hand-off extracts the final layout as the sign-off does (nominal
       rules, capacitance times 1.12 and 0.88), and the integration notes
       give the Liberty models' ``m_axis``, ``s_axis`` and ring arcs per
       corner beside their budgets.
     - ``make handoff``; integration notes, Timing at the pins
   * - R-8
     - The integration notes lacked the pin positions, the insertion per
       corner, the scan chains and the feed that the static-drop figure
       assumes.
     - low
     - The notes give them, with the pin and insertion tables written from
       the views by ``scripts/integration_tables.py``.
     - integration notes (``make integration-tables``)

Release 1.1 review
------------------

The signed-off release was read again as a chip integrator and a test engineer
receive it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R-9
     - The delivered SDCs source a Tcl file of the sign-off installation by an
       absolute path, so an integrator cannot read the port delays that count
       from the mean clock arrival.
     - medium
     - The hand-off SDCs are written from the signed-off ones with each such
       delay given by ``-reference_pin`` on the register nearest the mean
       arrival at each corner, and source no file.
     - ``make handoff-timing`` (a session on the hand-off views alone gives
       the sign-off's worst slacks within 5 ps in every mode and corner;
       seen to fail on a single reference pin)
   * - R-10
     - Scan capture was not constrained, so hold between the functional
       domains, which all run on ``scan_clk`` in capture, was never checked on
       a tree whose branches differ by up to 0.4 ns.
     - medium
     - A capture SDC times every crossing as an ordinary ``scan_clk`` path.
       The released layout shows no capture hold miss at any corner (worst
       crossing +0.181 ns at fast), so ECO 1 adds no cell.
     - ``runs/2026-12-25_capture``; capture timing in the ECO 1 sign-off
   * - R-11
     - The Liberty models covered the functional mode only.
     - low
     - Shift and capture models at the slow and fast corners, each written in
       a session of its own, with their scan arcs listed against the scan
       budgets in the integration notes.
     - ``make handoff``; integration notes, Test modes
   * - R-12
     - Decap cells were left out of the fill on a claim that no run showed.
     - low
     - A trial filled the released layout with decap cells. The flow's fill
       keeps them off sites under routed Metal1 and the kit's deck finds
       nothing, while a fill that ignores the wires gives 15,605 Metal1
       markers (15,423 of M1.b). ECO 1 fills with decap cells wherever they
       fit, 81% of the fill area.
     - ``runs/2026-12-25_decap_trial`` (``make decap-drc``,
       ``make decap-blind``); DRC, LVS and static drop of the ECO 1 sign-off

ECO 1 plan review
-----------------

The plan for ECO 1 was read against the requirements before the stage was
written.

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E-1
     - The SRAMs are enabled in capture, and a write on port A and a read on
       port B of one address can meet on one ``scan_clk`` edge.
     - high
     - Capture times the SRAM pins. The specification and the integration
       notes say that a pattern must hold the streams' requests low or mask
       the read-data registers, and that the wrapper's single-access
       assertion can fire in capture.
     - capture timing in the ECO 1 sign-off; specification, Clocks, resets
       and modes
   * - E-2
     - The ECO's legalization on the filled database with nothing locked
       moves neighbours and clock buffers, which fails the [frozen] placement
       and clock-tree keeps.
     - high
     - Every released cell is locked before the repair places its cells and
       until they are legal; the stage fails when a released cell moved. The
       fill goes for the repair, and each released fill cell that no new cell
       overlaps comes back under its name.
     - ``make eco1-trial`` (927 cells added, ``cells_moved`` 0, frozen and
       routing pass, ``runs/2026-12-25_eco1_trial``)
   * - E-3
     - One number per hand-off port delay is right at one corner only.
     - high
     - See R-9.
     - ``make handoff-timing`` at every corner
   * - E-4
     - The limits' cell count reads as the planned size, with 1.5 times
       allowed.
     - low
     - Kept unchanged from release 1.0; the netlist (57,177 cells) is within
       either reading of 62,000.
     - the sign-off's size check
   * - E-5
     - The reset-bypass crossing entry bound to shift only fails in capture.
     - low
     - ECO 1's configuration binds it to shift and capture.
     - crossings check of the ECO 1 sign-off

ECO 2 plan review
-----------------

The plan for release 1.2, spare cells and a crosstalk bound in ECO 2, was read
against the requirements before the stage was written.

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S-1
     - Spares legalized into freed fill sites land on routed Metal1 or block
       a pin's access, as one decap site in eight would in a fill that
       ignores the wires, and no released net may be routed again to clear
       them. The tie nets alone also make ``nets_rerouted`` nonzero.
     - high
     - The sites are chosen with the wiring in view: clear of routed Metal1
       with its spacing, and with a free Metal2 landing for each input. The
       router's pin access and DRC check run on the placed spares before any
       tie is routed. A round whose tie routing changes a released net
       chooses the sites again around it. ``nets_rerouted`` equals the new
       nets, and the DEF comparison shows that every changed net is a tie or
       repair net.
     - ECO 2's router markers (0 placed, 0 routed), the DEF comparison
       (``make def-compare``), the sign-off's routing, DRC and frozen checks
       in |s-run|
   * - S-2
     - The scan flush and floorplan checks count every scan flop against the
       chains, so off-chain spare flops fail every build of 1.2.
     - high
     - Both checks take the spare list and exempt exactly its flops; any
       other flop off a chain still fails.
     - scan flush and floorplan checks on ECO 2 in |s-run|; seen to fail on
       a netlist with one functional flop taken off its chain
   * - S-3
     - A spare flop hung on the nearest clock leaf adds a ninth load to a
       leaf built at the kit's fanout limit, or sits behind a clock gate that
       opens on one register's write.
     - high
     - The spare list names, per flop and domain, the nearest ungated leaf
       driver with fewer than eight loads and its distance.
     - the trial change (``runs/2026-12-25_eco2_trial``): its flop on the
       listed ``clk_pkt`` leaf, timing and electrical checks and the
       equivalence proof
   * - S-4
     - About 670 spares in clusters of twelve make about 56 clusters, which
       leave cells up to about 150 um from the nearest one; 100 um needs at
       least about 100 clusters. The record check compares 1.2 only with its
       own first row.
     - medium
     - The count follows from the coverage rule, derived in the physical
       plan and measured on the DEF; an own check compares 1.2's figures with
       1.1's.
     - ``make spare-coverage`` on ECO 2's DEF (seen to fail with one cluster
       removed), ``make release-compare-figures`` in |s-run|
   * - S-5
     - The GDS writer stamps the build time, so a rebuilt GDS never has the
       recorded checksum, and release 1.1 recorded no DEF or GDS figure.
     - medium
     - Rebuilt DEFs compare by SHA-256 and GDS files by a digest with the
       time stamps zeroed. Release 1.1's figures were recorded from a clean
       rebuild before ECO 2 started (``flow/release_records.txt``).
     - ``make release-compare`` in |s-run|; seen to fail on a GDS with one
       shape moved and on a DEF with one byte changed

Release 1.2 review
------------------

The signed-off release 1.2 was read again with its crosstalk figures, as a
chip integrator receives it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R-13
     - The clock trees are built with no non-default rule, so every clock net
       has the minimum width and spacing and couples like a data wire. The
       capture clock of the worst hold miss under the bound carries 0.052 pF
       of coupling.
     - high
     - ECO 3 routes the 886 clock nets above the leaves or with a tenth or
       more of coupling again under twice the minimum spacing, within their
       released guides. The trees' cells, places and sinks stay (physical
       plan, Clock routing rule).
     - ``runs/2026-12-25_eco3`` (the clock nets' coupling from 2.51 to
       0.54 pF in development); the clock class of the noise bound and the
       ``clock_tree`` keep of the sign-off in |t-run|
   * - R-14
     - For setup the bound credits the shared clock path's coupling through
       reconvergence pessimism removal (0.432 ns on the worst ``clk_core``
       path). Launch and capture are a period apart, so the setup figures
       under the bound are no bound.
     - high
     - Every setup path loses the credit that the bound adds to its
       factor-1 credit, and every startpoint of an endpoint that the
       largest gain can take below zero is timed on its own (integration
       notes, Reconvergence credit).
     - ``runs/2026-12-25_crosstalk_1.2`` (the worst path checked by hand,
       seen to fail on a raised credit); the crosstalk run in |t-run|
   * - R-15
     - Hold under the bound is still open on three endpoints after ECO 2,
       which dropped two repairs because their routing moved a released net,
       and a metal-only change may route released nets again.
     - high
     - The bound is judged on the sign-off's parasitics, on which none of
       the three misses in 1.2 or 1.3, so no hold repair is needed. ECO 3
       cuts the clock nets' coupling, and the DEF comparison names every net
       that it changes or moves with its class, all of them timed.
     - ``runs/2026-12-25_crosstalk_1.2`` (tightest hold +0.052 ns); the
       crosstalk run and ``make eco3-def-compare`` in |t-run|
   * - R-16
     - Glitches are not analysed, although clock, reset, ``scan_en``,
       ``test_mode`` and synchronizer inputs change state on one.
     - medium
     - A noise bound on every such net, the peak from each aggressor's
       charge sharing or rate and the threshold from the kit's cells in the
       simulator, failing on a net that is missing or over (integration
       notes, Noise bound). ECO 3 takes the nets at 0.8 of their threshold
       or more under the wider spacing.
     - ``runs/2026-12-25_noise_1.2`` (seen to fail on bad parasitics); the
       noise bound in |t-run|
   * - R-17
     - The hand-off SDCs need the Tcl variable ``ingoda_tae_corner`` set
       before they are read, which an integrator's timer does not expect.
     - low
     - Beside each mode's SDC the hand-off has one for each mode and corner,
       with that corner's reference pins written in, that is read with
       nothing set.
     - ``make handoff-scenario-timing`` in |t-run|: each file read in a fresh
       session in which neither variable exists, within 5 ps of the sign-off

ECO 3 plan review
-----------------

The plan for release 1.3, crosstalk closure in metal and vias with ECO 3, was
read before the stage was written by a reader who had no part in it, with the
released scripts, constraints, run records, integration notes and the kit's
Liberty and LEF as facts. No flow was run for it. X-5 is a weakness found by
reasoning and not shown on a case from the files.

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - X-1
     - The ``scan_in[2]`` path into
       ``u_farrow_interpolator.g_history[4].taps[50]/SCD`` misses hold by
       0.1 ps under the bound on the router's extraction in shift and capture
       at fast, and its func setup at slow is the block's tightest (about
       +0.08 ns at factor 1, -0.245 ns under that bound). The smallest spare
       delay at slow, an inverter pair of about 0.085 to 0.16 ns with derate,
       breaks its factor-1 setup, as ECO 2's delay cell did (-0.165 ns).
     - high
     - Hold is closed from the capture clock's side first. Delay on the data
       side goes only on an endpoint with 0.5 ns of setup room in every mode,
       at factor 1 and under the corrected bound, so this path can be closed
       from the clock side only. On the sign-off's parasitics it meets hold
       in 1.2 and 1.3, and ECO 3 adds no delay to it.
     - the crosstalk run in |t-run| at shift and capture fast (hold) and
       func slow (setup); the sign-off's func setup at slow (+0.081 ns, on
       this path)
   * - X-2
     - The bound ran on the router's extraction, which reads up to 0.009 ns
       more hold slack than the sign-off at func slow, where the
       ``stream_word`` endpoints miss. A repair that ends at +0.005 ns there
       reads about -0.004 ns on the sign-off's parasitics.
     - medium
     - The bound runs on the hand-off's extraction in OpenROAD. Each of the
       nine sessions must give the sign-off's worst setup and hold at factor
       1 within 5 ps, or the run fails, and the pass line is then 0 ns. The
       router's extraction is no pass line, and its remaining misses are
       listed as open (release notes, Release 1.3).
     - ``runs/2026-12-25_crosstalk_1.2`` (18 figures within 5 ps; the run on
       the router's extraction failed on 12 figures, up to -82.7 ps); the
       crosstalk run in |t-run|
   * - X-3
     - ``rst_core_n``, ``rst_pkt_n``, ``rst_ref_n`` and ``rst_ring_n`` drive
       only the asynchronous clears of their synchronizers, whose first stage
       has a constant ``D``, so a list of reset nets after the synchronizers
       and of first-stage inputs misses them. A glitch there resets a domain
       at once, and hold timing is cut on them.
     - medium
     - The reset pin class of the noise bound holds the four pin nets and
       their input buffers' nets, held by the constraints' input driver and
       judged against the clear pin's threshold. The bound checks that each
       reset pin reaches both clears of its synchronizer.
     - ``runs/2026-12-25_noise_1.2`` (9 nets, worst 0.189 of the threshold;
       seen to fail with one of them missing from the parasitics); the noise
       bound in |t-run|
   * - X-4
     - Each cluster has one buffer and two inverters, and 1.2's coverage
       fails (122 um) with one cluster removed, so each spare buffer taken
       for hold or to split a wire leaves a region with no buffer within
       100 um in the base layers that the chip takes.
     - medium
     - Routing fixes come before spare cells, and a spare is taken from the
       cluster whose loss harms its kind's coverage least
       (``scripts/spare_pick.py``). Coverage by kind is measured on 1.2's and
       ECO 3's DEFs, and every region lost beyond 100 um fails unless it is
       listed with a reason. ECO 3 uses no spare.
     - ``make eco3-spare-coverage`` in |t-run|, seen to fail on the trial
       change (11 bins of AND2 lost)
   * - X-5
     - The factors of 0 and 2 hold only while an aggressor switches no
       faster than its victim. The return-data victims reach 1.8 ns of slew
       under the bound, so a fast aggressor can move them by more than the
       bound allows.
     - medium (reasoning)
     - The slews under the bound of every victim on a path within the margin
       of a miss are reported beside the fastest slews of its switching
       aggressors, and a slower victim is fixed by spacing or splitting, or
       listed.
     - the slew report of the crosstalk run in |t-run|

Release 1.3 review
------------------

The signed-off release 1.3 was read again as an integrator receives it, with
its run record and the project's own scripts.

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R-18
     - The flow-to-sign-off correlation misses on 1.3 (the flow's extraction
       reads 0.011 ns more hold slack than the sign-off at slow, margin
       0.010 ns), but the miss is in no pending list, and ``make signoff``
       ends with a bare exit status 2.
     - medium
     - The miss stands in ``signoff/pending`` under the key ``correlation``
       with its figure and cause. ``make signoff`` prints each own check's
       verdict and ends with ``OWN CHECKS PASS``, ``OPEN`` (every failed check
       is listed) or ``FAIL``, and still fails on a miss that is not listed.
       The check and its margin are unchanged.
     - ``scripts/own_check_summary.py`` on the own checks of 1.3, seen to
       fail with an empty pending list and on a wrong record digest; the
       verification run of ``make signoff`` in |d-run|
   * - R-19
     - The scripts hold copies: the two release comparisons share runs of 20
       lines, and the ECO stages repeat their setup. A derivative built by
       copying the flow would add more.
     - medium
     - The ECO stages share their setup and routines in
       ``flow/eco_common.tcl``, and the release comparisons theirs in
       ``scripts/release_compare_common.py``. The derivative reuses the flow,
       the constraints and every own check by configuration
       (``make VARIANT=s8``, ``flow/settings_s8.tcl``), and has no comparison
       with an earlier layout.
     - ``make release-compare`` from an empty build folder (eight views equal
       their records) and both release comparisons byte for byte as before;
       the verification run in |d-run|
   * - R-20
     - 1.3's open item on the router's extraction reads as if that
       extraction could be a reference.
     - low
     - It is restated: the router's extraction is no reference (up to 83 ps
       off the sign-off at factor 1), its misses under the bound are
       diagnoses only, and the coupling share of the sign-off's extraction is
       taken as given, not tested against a field solver, and stays listed as
       unmeasured.
     - README, integration notes (Crosstalk bound)

Eight-stream derivative plan review
-----------------------------------

The plan's section on the eight-stream derivative was read by two readers side
by side, each with only the requirements and the plan, by reading and
arithmetic, with no flow run. Their findings overlapped and are merged below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D-1
     - Any extraction within the correlation margins at factor 1 would have
       served post-route decisions, where only total capacitance counts, so
       extractions with coupling shares of 29% and about half both pass,
       while the bound on 1.3's worst hold capture clock differs by about
       0.09 pF between them.
     - high
     - The bounds and every post-route decision are judged on the
       sign-off's own parasitics or on the hand-off extraction within 5 ps of
       the sign-off. The router's extraction decides nothing, the sign-off's
       coupling share is taken as given, and no field-solver study is made.
     - ``make s8-checks`` in |p-run|: the crosstalk and noise bounds read the
       hand-off extraction and print their factor-1 match with the sign-off
       in every mode and corner (within 4.0 ps)
   * - D-2
     - With the stacks flush with the outer edges of a box about 2.4 mm on a
       side, the far ``clk_core`` sinks lie 2.5 to 2.85 mm from the best
       west-edge pin, so the 2.7 ns insertion budget rests on an understated
       distance.
     - medium
     - The stacks are seated toward the inner ends of their arms, the
       ``clk_core`` pin balances the two far channels, and insertion to the
       farthest SRAM clock pin is measured on the first clock tree, with a
       move of the stacks or the pin above about 2.3 ns.
     - the tree stage in |p-run| (1.672 ns to ``g_buffer[2]``'s B_CLK); the
       clock tree check on the routed layout (``clk_core`` 1.824 ns at its
       farthest register, skew 0.217 ns)
   * - D-3
     - Sized as a square L, the derivative's notch grows to about 1.21 mm a
       side, while the packet engine that fills it is the same block.
     - medium
     - The notch keeps 1.x's size and the arms grow. The die-area goal
       counts the bounding box, and the floorplan check holds the L's own
       utilization.
     - the floorplan check on the derivative in |p-run| (notch
       1,108.80 x 1,092.42 um, seen to fail on a 1,100 um notch)
   * - D-4
     - Equal ports were argued from a four-bit stream field in TUSER, which
       carries the 32-bit identifier and the zero-fill flag; a growing chain
       count would change the scan ports; ``rst_pkt_n`` was moved to the west
       edge, 1.8 mm from its synchronizer.
     - medium
     - Eight chains stay, rebalanced within each domain, the reason for
       equal ports is corrected, and ``rst_pkt_n`` stays on the notch edge.
     - the scan flush on the derivative in |p-run| (eight chains, 145 to
       2,091 flops); ``scripts/lef_compare.py --names-and-sides`` of its LEF
       against 1.3's
   * - D-5
     - Spares placed from the start add area to an outline sized from the
       cells alone, so the placed L would sit above the 52% that the check
       holds.
     - low
     - The outline is sized from cells, spares and SRAMs over 0.52.
     - the floorplan check's utilization of the L with the spares in
       |p-run| (0.5211)
   * - D-6
     - The cells setting (62,000) is below the expected 66,000 cells at eight
       streams.
     - low
     - None: the size check allows 1.5 times the setting, and 62,000 is
       twice the planned 31,000.
     - the size check of ``ingoda_tae_s8`` in |p-run| (65,975 cells, pass)

Eight-stream derivative review
------------------------------

The derivative's first part, signed off on its frozen outline, was read again
with its run records and the project's own scripts before its closure.

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R-21
     - A row of ``signoff/pending`` covers any verdict failure of its check,
       so a correlation miss of 0.05 ns would still count as listed under a
       row that says 0.011 ns. An own check that prints no verdict line, or a
       failing command inside a group target beside a listed check, can go
       unseen.
     - medium
     - A project row names its design and the figure that bounds it
       (``ingoda_tae_eco3/correlation  correlation_hold_ns <= 0.011``), and
       the summary judges one design's rows. A listed check counts as listed
       only if it failed by its own verdict, printed the row's figure and
       stayed within the bound. A check that prints no verdict line, that
       could not run, or that its group names as failed fails as an unlisted
       miss, and every failure inside a group must belong to a named check.
       Four checks that had printed no verdict line now print one.
     - ``scripts/own_check_summary.py``, seen to fail on doctored logs: a
       correlation figure of 0.050 ns against a row of 0.012, a check whose
       verdict line is removed, a failing inline check beside a listed one,
       a removed figure line and a log cut off inside a group; |r-run|
   * - R-22
     - The scheduler's stream selects near (400, 1065) um ask 108 to 113% of
       what detailed routing fills with ease, and the derivative's flow
       answered by holding back only 30% of Metal2 in global routing, which
       leaves the least room where a later metal-only change would need it.
     - medium
     - The cause is pin density: thousands of minimum-size four-input cells
       on wide buses, at 67% utilization. The placement pads every
       ``a22oi_1`` and ``nand4_1`` by one site on each side and the
       scheduler's selects by two, found by query; Metal2 keeps 35% in hand
       again. The spot uses 0.729 of its Metal2 and Metal3 tracks (1.071
       before) and is no longer the router's tightest area (103% at the
       north-west stack's corner), with global routing closing at 35%.
     - |c-run|, with the tries and the congestion maps before and after;
       |r-run|
   * - R-23
     - In func mode the worst setup at every corner starts at a scan input
       (``scan_in[0]`` and ``scan_in[2]`` into SCD pins), whose budget of
       half a period is a placeholder, so the functional margin is not shown.
     - low
     - ``make functional-margin`` times the hand-off views in func mode, one
       session a corner, leaving out the paths that start at a scan port or
       end at an SCD pin (both found by query), and prints each corner's
       worst setup and hold beside the sign-off's. It fails on a negative or
       missing figure.
     - ``make s8-checks`` in |r-run|; seen to fail on a negative slack and a
       missing corner

.. |s-run| replace:: the release 1.2 run ``2026-12-25_release_1.2``
.. |t-run| replace:: the release 1.3 run ``2026-12-25_release_1.3``
.. |p-run| replace:: the derivative's first full pass ``2026-12-26_s8_pass1``
.. |d-run| replace:: the verification run ``2026-12-26_verify_1.3``
.. |c-run| replace:: the derivative's placement run ``2026-12-26_s8_congestion``
.. |r-run| replace:: the release 2.0 run ``2026-12-26_release_2.0``

Clock gating plan review
------------------------

The plan's section on clock gating for power was read against the
requirements and release 2.0's records before the gated build was started.

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G-1
     - The gated build reuses 2.0's frozen L, sized to 52% of 2.0's cells,
       spares and SRAMs, and the floorplan check holds the L to 52% within a
       point. Gating removes more select area than the gates add, so the L
       would fall under 51% and the check would fail on every gated build.
     - medium
     - The gated build's check holds the outline, the notch, the SRAM places
       and the pins to 2.0's frozen record and the L's utilization to at most
       53% (``utilization_max``), and reports the figure.
     - the floorplan check on the gated layout's placed and final DEF: 0.5115
       of the L with the spares, in |gl-run| and |q-run|
   * - G-2
     - The plan gave eight flops as the point where a gate pays for its own
       clock power, but a gate costs about 2 to 3 uW against about 4.9 uW
       saved for each gated flop, so it pays from about one flop.
     - low
     - The minimum of eight stays, for its real reason: fewer gates, fewer
       tree nodes, less skew and less gate area. The layout deals each
       enable's registers out eight to a gate.
     - the power breakdown of 2.1 by gates and flops in |q-run|
   * - G-3
     - The kit's Liberty marks ``sg13g2_slgcp_1`` dont_use and dont_touch, so
       synthesis inference may not use it as it stands.
     - note
     - The trial synthesis frees the cell for the gated build alone and
       settles whether inference serves, with the RTL wrapper as fallback.
       Inference served, over one period for all clocks.
     - |gt-run|: bench, equiv, crossings, rtl and gatesim on the trial
       netlist, and the equivalence checker
   * - G-4
     - A gate added as an extra tree level (about 0.4 to 0.5 ns at slow for
       eight loads) would take ``clk_core``'s insertion to about 2.5 ns
       against the 2.7 ns limit.
     - note
     - Each inferred gate drives eight registers, the load of a leaf. With one
       gate per enable the builder gave each gate a tree of its own and
       ``clk_pkt`` rose 0.85 ns over 2.0; with eight to a gate it rose
       0.5 ns, and the tree builder keeps a buffer under each gate.
     - insertion per domain at slow in the clock-tree check of |q-run|

Release 2.0 review
------------------

Release 2.0's records and its three listed misses were read again before the
gated build's closure.

.. list-table::
   :header-rows: 1
   :widths: 6 30 6 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R-24
     - The crosstalk bound's sessions run in the router's timer, which reads
       the shift-mode hold of ``m_axis_tdata[22]`` at slow 71.6 ps below the
       sign-off, so 2.0 lists the bound's factor-1 check and the crosstalk
       check as misses.
     - medium
     - With ``CROSSTALK_TIMER=sta`` the sessions run in OpenSTA on the final
       netlist, the hand-off's mode SDCs and the hand-off extraction, with
       SPEF copies for the late and early coupling and the setup credit read
       from each path's report. The gated build takes it.
     - |x-run|: the nine factor-1 figures within 0.05 ps of the sign-off on
       2.0's layout, and the summary and check failing on a factor-1 SPEF with
       its couplings scaled by 1.5; the bound on 2.1 in |q-run|
   * - R-25
     - The flow's own extraction reads 0.013 ns more hold slack than the
       sign-off at the SRAM data inputs at slow, over the 0.010 ns margin.
     - low
     - The cause is the router's extraction of short Metal2 and Metal3 data
       nets (3 to 24% more capacitance) and of the SRAM clock leaf on Metal4
       (5% less). Per-metal factors fitted against the sign-off's extraction
       on 2.0's layout (``make extraction-calibration``) scale the flow's
       rules in the gated build.
     - |k-run|: 0.007 ns on 2.0's layout and within the margins on three
       layouts the fit never saw; the correlation check on 2.1 in |q-run|
   * - R-26
     - Spare flops on ``clk_pkt``, ``clk_ref`` and ``clk_ring`` lay up to over
       a millimetre from a free ungated leaf since 1.2, and gating leaves
       fewer free leaves.
     - medium
     - Every spare cluster of the gated build holds a spare clock gate,
       clocked from its region's domain by the tree (or, for the clusters
       that the ECO stage adds, from the nearest leaf with room), its enable
       tied low. A metal-only change ties the enable high and uses the flop.
     - |v-run|: one gate opened and its flop used, timed in func, shift and
       capture; the spare list and coverage checks of |q-run|

.. |gt-run| replace:: the trial synthesis run ``2026-12-26_s8_gated_trial_synthesis``
.. |gl-run| replace:: the gated layout's run ``2026-12-26_s8_gated_layout``
.. |q-run| replace:: the release 2.1 run ``2026-12-26_release_2.1``
.. |x-run| replace:: the crosstalk run ``2026-12-26_s8_crosstalk_opensta``
.. |k-run| replace:: the calibration run ``2026-12-26_s8_correlation_calibration``
.. |v-run| replace:: the spare gate trial ``2026-12-26_s8_gated_spare_trial``
