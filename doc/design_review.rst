Design review
=============

The plan was reviewed before design work began, against the requirements
alone, by reviewers who had no part in it. They worked concrete cases through
the plan and reported only faults that they could show. A second review later
added five cases (S1 to S5). W1 is a fault of the link half that the
specification listed as a known weakness after the RTL freeze, and it is
kept here with the findings since it changed the design. The specification
carries the fix of each finding, S2 only in part, and R12 gives the reason
why it has none.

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
     - Partly fixed. Grants wait in per-port queues of two after the
       context check, and the walker takes one frame at a time, round robin
       over the ports that have a free slot and tag. A third descriptor for
       a port with two queued grants still holds the check stage, and with
       it every later descriptor, until that port retires a grant.
     - ``test=errors``, which holds the seven other ports to 98% of their
       full rate beside a port whose OPENs are rejected and beside a port
       without credit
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
     - Open in part, as listed in the specification's known weaknesses: a
       third descriptor for a port with two queued grants still holds the
       check stage. ``test=errors`` passes for the cases it covers.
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
