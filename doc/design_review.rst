Design review
=============

The plan was reviewed before design work began, against the requirements
alone, by reviewers who had no part in it. They worked concrete cases through
the plan and reported only faults that they could show. A second review later
added five cases (S1 to S5). W1 is a fault of the link half that the
specification listed as a known weakness after the RTL freeze, and it is
kept here with the findings since it changed the design. The specification
carries the fix of each finding, and R12 gives the reason why it has none.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Item
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - With macro clock pins 30 ps after the registers that feed them, each
       of about 3,200 live macro inputs needs 88 ps of hold, which takes
       most of the hold budget before any other path.
     - serious
     - Macro clock pins are driven from the register tree to arrive 30 to
       40 ps early. The macro pins count in the skew and insertion limits.
     - clock tree run record with skew and insertion per domain, macro pins
       included, and the hold record
   * - R2
     - ``port_open_req`` is on link_clk, and its synchronizer alone takes
       more than seven core cycles, so six cycles cannot be seen at the pin.
     - serious
     - The latency is counted to the link edge that first samples the core
       flag, found by counting back from the pin and sweeping the
       descriptor across a link period.
     - ``test=latency``
   * - R3
     - A core reset with reads outstanding on ID 2 lets the old beats answer
       the first new read on ID 2.
     - serious
     - ``core_rst_n`` is the AXI ARESETn and the descriptor interface's
       reset, and the host bridge drops its reads with it.
     - ``test=core_reset``
   * - R4
     - A synchronized HRESETn keeps the slave in reset for the first address
       phase after release, and that transfer is lost.
     - serious
     - ``ahb_hresetn`` is synchronous to fab_clk and used directly.
     - ``test=ahb_reset``
   * - R5
     - After a core reset the scheduler takes a live connection as closed
       and opens a second one on it.
     - serious
     - After a core reset every port is flushed. The link half closes its
       connection, and the port opens nothing until the flush is complete.
     - ``test=core_reset``
   * - R6
     - With ``axi_arready`` registered, a read taken in one cycle is
       presented again in the next, and ``port_tx_ready`` duplicates words.
     - serious
     - The two ready inputs reach their output-register enables through
       one gate level. Every other input lands in its first register.
     - ``test=random_sgl``, and port budget timing at sign-off
   * - R7
     - One tag a read covers only 1.40 us with 4 KB SGEs at page offset
       0x200, where every fourth frame is split.
     - serious
     - One tag and one slot a frame, shared by its reads, with the round
       trip counted from AR to the last beat.
     - ``test=round_trip``, ``test=random_sgl``
   * - R8
     - A fixed 1.7 us run gives 14.8 GB/s at 24 tags, so the tag count and
       the run disagree.
     - moderate
     - The run's round trip follows the built ``NUM_TAGS``.
     - ``test=round_trip``
   * - R9
     - A 40-byte frame from an address ending in 0x04 completes two words on
       its last beat and could issue before the second is written.
     - moderate
     - The frame is reported buffered after its last write, and a beat that
       completes two words holds ``axi_rready`` low for a cycle.
     - ``test=random_sgl``
   * - R10
     - Copies B and C loaded in the same cycle need more than 512 wires in
       a row channel of 546 tracks.
     - moderate
     - The copies form a chain, one cycle apart.
     - global route congestion map of the first placement
   * - R11
     - After an AHB reset, a window response still in the core is taken for
       the next access.
     - moderate
     - Each request carries a sequence bit, and a transfer after the reset
       waits until the core is idle and its last response has been
       dropped.
     - ``test=ahb_reset``
   * - R12
     - A cell ceiling of 100,000 allows 150,000 cells, and no limit bounds
       clock latency or skew.
     - moderate
     - None. The ceiling is twice the estimate, because synthesis settings
       alone move the count by half. Skew and insertion are measured per
       domain with the macro pins by the project's own clock script, since
       the sign-off figures leave the macro pins out.
     - clock tree run record at each routed run
   * - S1
     - An AHB reset during a window write to a locked context clears the
       staged index and data, and the core later writes zeros into context
       0.
     - serious
     - The staging registers have no reset, and the core captures the
       request's index, command and data when it accepts it.
     - ``test=ahb_reset``, with the window write waiting on a locked
       context
   * - S2
     - A blocked port fills its slots and stops the single walker, so the
       other seven ports run dry. A port that transmits normally also
       limits the walker to one port's rate.
     - serious
     - Grants wait in per-port queues of two after the context check, then
       in the port's park and then in the pending store of one grant a
       context, so descriptors for other ports go on (release 2.2, Q1 to
       Q14). The walker takes one frame at a time, round robin over the
       ports that have a free slot and room for a read. A second passing
       descriptor of a context whose grant waits in the store holds the
       check stage, which a stream within the interface's Descriptor stream
       rule never gives.
     - ``test=errors``, which holds the seven other ports to 98% of their
       full rate beside a port whose OPENs are rejected and beside a port
       without credit; ``test=port_stall`` of the extra bench, three
       descriptors a port beside a port without credit
   * - S3
     - A core reset withdraws an OPEN that the link layer already sent, and
       the late accept is taken for the next target.
     - serious
     - An OPEN request is never withdrawn. The flush after the reset waits
       for its answer and closes an accepted connection before the port can
       open again.
     - ``test=core_reset``, with an accept that comes after the reset
   * - S4
     - A link reset alone clears the link half while the link layer still
       holds a connection and an open frame.
     - serious
     - ``link_rst_n`` is also the reset of the link layer behind ``port_*``,
       as the integration notes require, and every port is flushed after
       it before it opens.
     - ``test=link_reset``, in mid-frame
   * - S5
     - Budgets counted from an ideal clock charge the block's 350 ps
       insertion to every port. A pass-through output keeps 48 ps, and
       input hold takes most of the hold budget.
     - serious
     - The budgets count from the mean arrival at the block's registers, the
       adapter clocks the neighbours at that arrival, and port registers
       stay within 30 ps of it. About 140 um2 of hold area is set aside for
       inputs.
     - The allowance of 30 ps about the mean for the edge registers, derived
       in the specification under Edge budgets. The clock tree run that
       measures it is still to come.
   * - W1
     - A frame started by the link half in the cycle of an unsolicited
       ``port_closed``, or in the cycle before, shows its first word after
       the connection is gone. The link layer discards it and the grant
       still ends OK.
     - serious
     - The raw pulse blocks a first word in its cycle, and the registered
       pulse cancels a frame whose first word was not taken. The frame goes
       back to the FIFO and is sent on the next connection.
     - ``test=errors``, its four close-race cases

State at release 1.0
--------------------

The final state of each row on route_9, the release layout, with release_1,
the release run (``make signoff`` with the release bars from a clean
checkout of the release commit), and the project's reports in the same run.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Item
     - State
   * - R1
     - Closed with the band restated. The memory pins lead their feeding
       registers by up to 51.5 ps, and one lags by 5.8 ps; the memory paths
       keep +72.8 ps of setup at SS and +3.1 ps of hold at FF after hold
       repair (``make path-groups``), and the hold cells stay at 6.40% of
       the cell area (``make hold-record``; 6.55% in ``make hold-table``,
       which also counts the hold cells inserted before the netlist before
       hold repair).
   * - R2
     - Passes: 4 core cycles, ``test=latency`` in release_1.
   * - R3
     - Passes: ``test=core_reset``, in the bench and the gate-level runs of
       release_1.
   * - R4
     - Passes: ``test=ahb_reset``, release_1.
   * - R5
     - Passes: ``test=core_reset``, release_1.
   * - R6
     - Passes: ``test=random_sgl`` and the port budget timing of release_1
       in both modes at SS, TT and FF.
   * - R7
     - Passes: ``test=round_trip`` holds 19.2 GB/s with the 1.7 us round
       trip, release_1.
   * - R8
     - Passes: ``test=round_trip``, release_1.
   * - R9
     - Passes: ``test=random_sgl``, release_1.
   * - R10
     - Closed: route_9 routes with no router violation and no overflow
       beyond the placement's, and the chain of copies stands in the RTL.
   * - R11
     - Passes: ``test=ahb_reset``, release_1.
   * - R12
     - No fix, as stated. The synthesized count is 89,531 against the
       ceiling of 100,000, and ``make clock-report`` measures skew and
       insertion with the memory pins on every routed layout (release_1: core
       skew 77.3 ps, latest sink 346.9 ps).
   * - S1
     - Passes: ``test=ahb_reset``, release_1.
   * - S2
     - Passes for up to three grants a port in release 2.1
       (``test=port_stall`` and ``test=errors``), and for any stream within
       the Descriptor stream rule from release 2.2 (``make port-stall-deep``,
       ``make pending-grants``). ``make port-stall-beyond`` runs two streams
       beyond the rule and fails, as the rule says (a listed miss).
   * - S3
     - Passes: ``test=core_reset``, release_1.
   * - S4
     - Passes: ``test=link_reset``, release_1.
   * - S5
     - Closed: the port budgets count from the mean register arrival, and
       every input and output path meets setup and hold at SS, TT and FF in
       both modes in release_1, whose clocks check also bounds the port
       registers' skew. ``make port-latency`` puts every interface register
       within 19.0 ps of its clock's mean at SS, TT and FF, inside the 30 ps
       allowed.
   * - W1
     - Fixed: the four close-race cases of ``test=errors`` fail on the RTL
       before the fix and pass after it, in the bench and in the four-state
       simulator (runs/close_race.rst), and in release_1.


Release 1.1 change
------------------

Release 1.1 stops the reads of a grant that has failed. The rule and its RTL
change were reviewed before the ECO was written. Seven cases held, among
them a failure in the cycle in which the grant's last frame is planned, a
link reset that fails both queued grants, a reject followed by a link reset,
and the next grant of a context after an early end. Two faults were found,
and the argument for the bound needed a correction.

The reviewed change also cleared the walker's resume position when a grant
ended early. That clear was left out of the ECO, because its logic fell on a
late path of the old next-state logic (setup -60.8 ps at SS in the first
trial of the ECO, runs/eco1_1.rst). The case of the next grant still holds
without it, as the review had found: the position kept after an early end
lies before the next grant's offset, so the resume test fails and the next
grant seeks from the first entry. The failed-grant cases check the reads of
the next grant of each failed grant's context.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Item
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F1
     - An 8 KB grant lies 240 entries into a list of 512-byte SGEs, and its
       OPEN is rejected 20 link cycles after the descriptor. The walker
       seeks on for about 600 ns after the reject, then reads frame 0 and
       only then sees the failure. A link reset in the same window does the
       same, and the port holds the walker for the whole seek.
     - moderate
     - The walker leaves the seek for the frame of length 0 once the grant
       has failed, while it seeks, at the entry found and at a resume. No
       tag or slot is held at that point.
     - ``test=errors``, the two seek cases, by reject and by link reset,
       which require no read of the grant, one done entry and the next
       grant OK
   * - F2
     - A 16 KB grant has a host error on byte 100 and its OPEN is rejected
       after 140 link cycles. The reject comes while frames 1 to 7 are still
       being discarded, and the grant ends OPEN_REJECTED. With the reject
       after 150 link cycles it comes after the done entry, and the grant
       ends HOST_ERROR. The ports do not show which will happen.
     - moderate
     - None. The priority of release 1.0 is kept, and the specification
       and the interface document state that either status can be
       reported in that window. Giving the first recorded failure priority
       would not follow the beat either, because a host error is recorded
       when its frame is discarded.
     - ``test=errors``, the reject swept from 40 to 120 link cycles over
       an error beat in frame 0, which accepts either status
   * - Bound
     - The bound allowed one more frame to free its slot between the cause
       and the recording of the failure, and miscounted it, since two slots
       can free in the window of a link reset (a frame finishing in the
       builder and a short last frame behind it).
     - minor
     - The argument is restated. A frame with a read after the cause cannot
       leave its slot before the failure is recorded, so such frames hold
       at most the port's eight slots, and the bound is 8,192 bytes for
       every cause.
     - ``test=errors``, the failed-grant cases, whose
       ``FIGURE failed_read_bytes`` is 1,024 on release 1.1 against 64,512
       on release 1.0


Release 2.0 clock gates
-----------------------

The gated clock plan of release 2.0 (Clock plan, Gated clocks, with Resets,
Scan and clock gates, Floorplan and Power plan of the specification) was
reviewed before its RTL change. The cases were worked against release 1.1's
sign-off timing (SS with extracted parasitics and 5% derate, hold at FF),
against a timing session on the same routed database that measured each of
the 56 gates of release 1.1 against its own registers, and against the
kit's Liberty of ``ICGx1`` to ``ICGx3``, of ``SDFHx1`` and of the three
memories. Slews in the Liberty figures are 20 ps on ``ENA`` and 40 ps on
``CLK`` unless given. Several cases held. The enable of a gate is
logically the multiplexer's load condition, so the first cycle after each
reset is an ordinary load or hold, and a gate whose enable contains the
reset passes its clock from the first edge at which the reset is seen.
Hold on ``ENA`` is easy at FF because the gate's clock comes early, and the
closest gate of release 1.1 kept +101.8 ps. The FIFO's write enable keeps
enough slack for its own gate (see G5), and the static drop of release 1.1
was 0.81% against 2%.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Item
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - The plan puts a gate's clock pin 50 to 60 ps ahead of its registers
       and gates any group whose enable kept 80 ps. In release 1.1 the tree
       builder hung every gate above a subtree of its own, and the gates
       led their registers by 55.0 to 153.6 ps at SS (median near 88 ps).
       Only the header entry gates, with 56 loads, were near 55 ps. The
       builder gate of port 2 took the clock at 155.0 ps while its 184
       registers averaged 313.7 ps. ``ENA`` needs 51.7 ps of setup at SS
       (58.5 ps at that gate, with a 77 ps slew), against 23.0 ps for a
       D pin. With the 20 ps of the multiplexer returned, an enable has
       the lead plus 8.7 ps less than the register path it replaces
       (plus 15.5 ps at port 2's slew), which is 64 to 169 ps. An enable
       that kept 81.7 ps, as the worst path of ``walker.plan_frame``
       (116 registers) did, passes the rule and misses by 15 ps at the
       median lead and by 87 ps at the lead of a builder gate.
     - serious
     - The rule is stated per gate from its tree position: a group is gated
       only where its enable keeps the gate's lead plus 8.7 ps plus the
       setup margin, with the lead taken from a trial tree and the ``ENA``
       setup from the Liberty at the enable's slew. Large groups get one gate
       per leaf cluster (see G4), which keeps the lead near one gate delay.
     - the sign-off slack check at SS, whose gating checks cover every
       ``ENA``, on a trial tree of the gated netlist before RTL freeze
   * - G2
     - Every gate of a group with a synchronous reset gets the reset in its
       enable. The core reset synchronizer already drives 1,021 loads
       through 114 buffers (route_8) and starts the worst paths of release 1.1: +29.0
       ps into ``registers.core.response_data`` and the four worst gating
       checks, +43.9 to +60.1 ps into the builder gates of ports 2, 0, 4
       and 6. At port 2 the output leaves the synchronizer with a 171 ps
       slew and reaches ``ENA`` at 976.8 ps through ten buffers and two
       gates, while the gate's clock comes at 155.0 ps. Groups whose worst
       path starts at the same register pass the 80 ps rule, such as
       ``align.frame_error`` (+95.0 ps), ``align.first_beat`` (+97.6 ps),
       ``scheduler.close_request`` (+114.1 ps) and ``walker.phase``
       (+116.3 ps). With the reset in their enables the first two miss at
       the median lead of G1 and all four at a builder gate's lead. The
       plan's rule judges the load condition and never the reset term.
     - serious
     - A group whose enable needs the reset term is gated only where that
       term keeps the enable budget of G1 (90 ps at SS), and keeps its
       multiplexer otherwise. Duplicating the synchronizer's last stage was
       not taken, because copies of a synchronizer stage can resolve a
       cycle apart and would let regions leave reset on different edges.
     - the sign-off slack check at SS, the bench's ``test=core_reset``,
       ``test=link_reset`` and ``test=ahb_reset``, and make reset-x
   * - G3
     - The insertion budget gives 190 ps to the root and at most three
       trunk levels, and aims at a latest sink of 335 ps and a skew of
       70 ps. Release 1.1's tree reached its leaf buffers at 248.6 ps at SS
       after seven levels (``walker.work`` path), and its latest registers
       were behind gates in both layouts: 346.9 ps behind the destination
       gates and header gates on route_8, and the gated header registers of
       port 6 at 339.3 ps in release 1.1, where the destination gates'
       registers averaged 325.0 to 339.5 ps against a core mean near
       300 ps. The builder did not balance gated leaves against ungated
       ones, and the plan adds gates of the same kind. The skew aim also
       conflicts with the memory band. With 70 ps of skew, a memory pin
       55 ps ahead of its feeding registers leaves 15 ps for every register
       that arrives after them, where route_8's registers alone spread over
       62.7 ps (284.2 to 346.9 ps) and the correction on the routed
       database stopped at 77.3 ps.
     - serious
     - The budget is taken from release 1.1's measured tree (trunk near
       250 ps, gate and its leaf level), and the aims follow from it. The
       skew aim is written as register spread plus memory lead, and the
       memory lead is narrowed so that the two add up to the aim. A gated
       subtree is balanced against the ungated leaves by the tree builder
       with the gate's own delay counted, or the aims are not claimed.
     - make clock-report on the first gated layout, latest sink and skew
       per domain with the memory pins, and the gated leaves listed apart
   * - G4
     - The budget row for an ``ICGx2`` with 24 loads gives about 50 ps.
       The 24 clock pins are 11.1 fF at SS, and with 8 fF of leaf wire the
       Liberty gives 71 ps at SS and a 77 ps rising slew at TT, against the
       60 ps clock-pin slew that sign-off holds on ASAP7. ``ICGx3`` gives
       58 ps at SS and 54 ps of slew at TT with the same load. Sizing by
       load count also gives ``ICGx1`` to a gate with one load (G5).
     - moderate
     - A gate that drives registers directly is ``ICGx3`` with at most 24
       loads, and a larger group gets one gate per leaf cluster with the
       same enable. Gates are sized by load capacitance, wire included,
       and the budget row is 58 ps.
     - the sign-off clock check (clock-pin slew at TT) and make
       clock-report
   * - G5
     - Every memory clock pin is 25 fF in all three memory views. Behind
       its own ``ICGx1`` with 5 fF of wire the pin sees 169 ps and a 348 ps
       slew at SS, above the memory's own limit of 227 ps, and 224 ps of
       slew at TT. Even ``ICGx3`` gives 75 ps and a 78 ps slew at TT, over
       the 60 ps limit. The gate therefore needs a buffer after it
       (``BUFx12`` about 38 ps at SS), so the gate's clock pin lies about
       66 ps ahead of the memory pin, and the plan does not say how the
       tree builder carries the memory's 35 ps clock tree path through the
       gate to keep the band of 55 ps ahead and 10 ps behind.
     - serious
     - Each memory wrapper has an ``ICGx3`` followed by one clock buffer,
       and the tree stage's memory views carry the lead on the gate's
       clock pin. The enable paths keep enough for the 66 ps: the worst
       memory enable of release 1.1 was +151.1 ps (``wen_in`` of the FIFO
       of port 4), and ``ce_in`` needs 50 ps of setup against 51.7 ps for
       ``ENA``.
     - make path-groups (memory pin offsets against their feeding
       registers), the sign-off clock check and the hold record at FF
   * - G6
     - Chains are to follow the tree leaf by leaf, but they are stitched
       after global placement and the tree is built after that, so there
       are no leaf nets yet. At stitching every ungated register still
       hangs on its clock's root net, and the order within it is by
       location alone, as in release 1.0, whose chains took 6,960 hold
       cells in the shift mode. Only the gate nets exist then, and the
       builder later splits each large one into leaves (the builder gate
       of port 1 got three levels).
     - moderate
     - Chains are stitched gate net by gate net and then by location, and
       the plan claims no leaf order. The chains are reordered by leaf
       after the tree (flow/scan_reorder.tcl). On pass_4 the shift mode's
       core-to-core pairs took 3,117 hold cells (203.7 um2) at FF, against
       3,374 on pass_1 and 6,960 in release 1.0, and the cells on shift
       paths alone came to 498 (44.7 um2), so a re-stitch on the routed
       database, which would route every scan net again, does not pay.
     - make scan-shift and the hold record of the shift mode
   * - G7
     - ``test_enable`` is ``test_mode``, which is 1 in every test mode, so
       in a capture cycle every gate passes its clock. The load condition
       of a gated group then reaches no captured bit, since the multiplexer
       that carried it into D is gone. A stuck-at fault on the enable of
       ``header_entry_gate[e]`` (``header_load`` and the entry compare)
       cannot be detected by scan, and release 2.0 makes the same true of
       every new group.
     - moderate
     - None in release 2.0, and the untestable enables stay listed among
       the known weaknesses. ``test_mode`` drives every gate's test enable,
       so that every register is clocked in the ``shift`` mode whatever the
       enables hold, as the gated clock plan requires, and the RTL was
       frozen that way. Moving the test enable to ``scan_en`` at scan
       insertion would change the test pins of 1,204 gates after the
       freeze, reopen the ``scan_en`` tree (24,088 loads already) and the
       shift-mode timing of every gate, and leave the netlist different
       from the RTL in test mode. The project has no capture mode or fault
       coverage target.
     - make scan-shift, and make gate-test-pins, which requires every
       gate's ``SE`` in the final netlist to be on the ``test_mode`` tree
       with an even number of inversions
   * - G8
     - Removing a multiplexer also removes hold delay from every short
       path into its group. In release 1.1 at FF, 139 enable-register D
       pins have under 20 ps of hold and 9 under 10 ps, most of them fed
       from ports (``registers.window_data`` 52, ``align.skid_data`` 37,
       ``align.beat_data`` 19, ``registers.address`` 14,
       ``registers.hash_data`` 13). ``ahb_hwdata[0]`` reaches
       ``registers.window_data[128]`` with +6.5 ps, of which the merged
       multiplexer (``AO332x1``) gives 21.1 ps, so the gated path is near
       -14.6 ps.
     - moderate
     - Such groups are still gated where the area saved exceeds the hold
       cells they then need (a hold buffer is smaller than the multiplexer
       and inverter it replaces). The hold cells are counted in the hold
       record with the input ends apart.
     - the hold record per domain pair, with the input ends apart, and the
       sign-off hold check at FF
   * - G9
     - The plan keeps every register that launches a crossing ungated, but
       release 1.1 gates some and the plan keeps those gates: the builders'
       Gray write and frame pointers and ``frame_records`` run on the
       builder's gated clock, and ``scheduler.port[*].destination`` on its
       own gate. The stated reason does not hold either, since a bound
       with ``-ignore_clock_latency`` does not include a gate's delay.
     - minor
     - The rule is restated as ``wde_sync`` stages and pass-through stages
       only, with the existing crossing registers named as gated. The
       crossing bound is unchanged.
     - the sign-off crossing check

Faults of release 2.0 at the ports
----------------------------------

Four faults of release 2.0 were shown by cases run at the block's ports
after its release. Each is mended in release 2.1 and has a run of the extra
bench that fails on release 2.0's RTL and passes on 2.1's, or, for H4, the
locked full-rate run at a built tag count of 24.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Item
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - H1
     - The done queue is full and a descriptor of context 1 waits at the
       check stage for grant space. A WINDOW_COMMAND read of context 3
       never ends its data phase, DONE cannot be read behind it, and the
       register bus hangs. Without the done queue, a port without credit
       holds a window read for as long as it has none.
     - serious
     - Window read data return through a register of their own, and the
       check is decided in the descriptor's first cycle in the check stage,
       so a context's lock ends with the decision. A window access waits at
       most three core cycles for a lock.
     - ``test=window_hold`` (both cases, and a read of the held context);
       ``test=window_order``, a window write against a descriptor for the
       same context at 40 points
   * - H2
     - Port 0 accepts the OPEN and never gives credit, and has three 4 KB
       grants. Ports 1 to 7, with three grants each behind them, send no
       frame in 28 us (review case S2).
     - serious
     - Each port has a one-grant park after the check, so a port holds up
       to three grants past the check and descriptors for the other ports
       go on. In release 2.1 a fourth descriptor for a port whose three
       grants all waited still held the check stage, which the pending
       store of release 2.2 mends (Q1 to Q14).
     - ``test=port_stall``; ``make port-stall-deep``
   * - H3
     - The DONE entry of a 3,000-byte grant reads OK while its third frame
       goes out, and a core reset 20 to 120 cycles later cuts that frame
       with an abort word. A link reset during the last frame did the same.
     - serious
     - A grant leaves the grant queue when its last frame starts, as before,
       into one of two finished entries of its port, and its OK entry is
       posted only once the link half reports the frame's last word moved
       on the port. A core reset before that loses the entry, and a link
       reset gives LINK_RESET.
     - ``test=core_reset_ok`` (swept and random core resets);
       ``test=link_late`` (link resets over the last frame, also with the
       done queue full)
   * - H4
     - Built with 24 tags, eight ports at a 1.3 us round trip reach
       19.110 GB/s, because a tag was held from the frame's planning to its
       buffered report, about 10 ns beyond what 24 KB covers.
     - moderate
     - A frame takes its tag when its first read is issued and returns it
       at its last beat. A builder claims its buffer read phase only while
       its FIFO is low, and the alignment path writes through the other
       read phases, so a read's back-to-back beats are taken one a cycle.
       The full-rate run gives 19.202 GB/s at 24 and at 32 tags (25 tags:
       19.166 GB/s, a known weakness).
     - ``make round-trip-tags`` (the locked full-rate run at 24 and 32
       tags); the extra bench's ``test=read_yield``


Pending grant store
-------------------

Release 2.2 adds the pending store (specification, Pending grants), which
the plan gave before its RTL was written. The review worked the plan against
the requirements, the kit's Liberty and the run records, recomputed the
store's area, and worked cases cycle by cycle. It found fourteen faults, and
the plan was fixed before the RTL. The cases that held include the refill's
offset against every kind of later descriptor, write-back and window write
of the same context, order within a port, link resets before, during and
after a grant joins the list and two in a row, a core reset with grants
stored, window accesses against refills, the XFER_RDY-to-OPEN latency, the
249-context and four-on-one-context streams, and the stream rule against
SAS.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - Item
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - Q1
     - Costed at the scan flop that the layout places (``SDFHx1``,
       0.3645 um2) rather than the register of synthesis, the store takes
       6,700 to 7,700 um2 placed by estimate, against 6,657 um2 left under
       the 23,000 um2 goal, and the die lands near its 96,000 um2 limit.
     - serious
     - None in the plan, since the goal is locked. The store's entries take
       one clock gate for tag and length, and the refill keeps only what the
       park needs. pass_7 measured 22,792 um2 of cells on a die of
       95,992 um2, within both limits but with 208 um2 of margin.
     - goals check and ``make outline``, pass_7
   * - Q2
     - A port's list holds one grant, and its refill takes it in the cycle
       in which a passing descriptor of that port joins the list. Without a
       bypass the new grant is lost or the head points at an unwritten
       link.
     - serious
     - The new grant becomes the head when the refill takes the only grant
       of its list in the same cycle.
     - extra bench ``test=pending_refill_append``, swept across the
       refill's RAM cycle
   * - Q3
     - A link reset is first seen in the cycle in which the only stored
       grant of a port leaves. The mark names a grant that has gone, and
       every later stored grant of that port ends LINK_RESET on a healthy
       link.
     - serious
     - The mark is taken from the list after that cycle's append and
       refill, none is set when the list is then empty, and it ends when
       the marked grant leaves.
     - extra bench ``test=pending_refill_reset``, a link reset swept across
       the refill of a one-entry list
   * - Q4
     - Writing the store at edge 3 puts 768 clock-gate enables behind the
       check decision, whose nearest gates kept 85.4 ps on pass_6, so the
       store's gates would miss their enable setup by 140 to 200 ps.
     - moderate
     - The entry is written at edge 4 from an append register, and the
       list and valid bits change at edge 3.
     - ``make gate-enables`` on the layout
   * - Q5
     - The plan said that no read enters while the check stage holds, so
       the refill that a held descriptor waits for could never run.
     - moderate
     - The rule covers descriptors only. The refill has registers of its
       own and runs while the check stage holds.
     - extra bench ``test=pending_hold``
   * - Q6
     - The exception depended on the cycle in which the held descriptor is
       released, and took its offset from any descriptor in the check
       stage, a failing one too.
     - moderate
     - Only a passing descriptor of the same context that waits counts, and
       it leaves the check stage at edge F2 at the earliest, after the
       refill has taken its offset in F2.
     - extra bench ``test=pending_hold``
   * - Q7
     - A descriptor released in F2 rewrites the entry that the refill has
       just left, so tag and length read in F3 would be the new grant's.
       The 256-to-1 read of 48 bits only fits a cycle of its own.
     - moderate
     - The refill copies tag, length and link in F1, and the head moves on
       at edge F2 from the copied link.
     - extra bench ``test=pending_hold``; the slack check
   * - Q8
     - A held grant that saw a link reset joins the list after the mark and
       leaves without LINK_RESET.
     - moderate
     - A grant that joins the list with the flag moves the mark to itself.
     - extra bench ``test=pending_held_reset``
   * - Q9
     - The pipeline's Murphi model had no park, store, refill or link reset.
     - moderate
     - The model follows the new tables (specification, Verification).
     - ``make model``
   * - Q10
     - A grant that passes while its port's park is held for a refill and
       its list is empty would enter the queue ahead of the refilled grant.
     - minor
     - A refill in flight counts as a waiting grant of its port.
     - ``make port-stall-deep``, ``make pending-grants``
   * - Q11
     - Software cannot see whether a grant is queued, parked or stored, so
       the window-write rule for stored grants could not be followed.
     - minor
     - The interface states the rule between a passing descriptor's
       handshake and its done entry, and the release notes name the change.
     - interface, Conflicts and ordering
   * - Q12
     - A first burst and the XFER_RDY of the same command can be in flight
       together if the target asks for the rest before it has the first
       burst.
     - minor
     - The interface counts them as two descriptors of one context, beyond
       the rule.
     - interface, Descriptor stream
   * - Q13
     - The interface said that a grant is stored only when two grants of its
       port are queued and one is parked, which is false while a refill
       holds the park.
     - minor
     - Restated from the specification's rule.
     - interface, Descriptor stream
   * - Q14
     - Known weaknesses, the units table, the reset rows and the conflict
       rows did not name the store, and the expected outcome of ``make
       port-stall-deep`` was not stated.
     - minor
     - Restated. Streams beyond the rule moved to ``make
       port-stall-beyond``.
     - specification and interface
