Release 2.1: four faults of release 2.0 at the ports
====================================================

Four cases run at the ports of release 2.0 (RTL frozen at 2c54bb5, main at
bd2430a) showed faults that the locked bench does not reach. Each got a run
in the extra bench, written from the interface document and the
specification by an engineer who wrote none of the RTL, and each run was
seen to fail on release 2.0's RTL before its mend (design review, H1 to H4).
All four mends went into one change of RTL, laid out again on the frozen
outline as pass_5.

Runs that fail on release 2.0
-----------------------------

.. code-block:: text

   window_hold   ERROR port 0 without credit: window read of context 3 still in its data phase after 2000 fab cycles
                 ERROR done queue full: window read of context 3 still in its data phase after 2000 fab cycles
                 window_hold: the register bus is hung, the run ends without draining
   port_stall    ERROR port stall: port 1 sent 0 of 12 frames in 6500 ns while port 0 had no credit  (and ports 2 to 7)
   core_reset_ok ERROR reset 20 cycles after OK: transfer tag 0x100 on port 4 was reported OK, and 2 of its 3 frames were sent
                 (every point from 20 to 120 cycles, and the random resets in traffic: 35 errors)
   link_late     every cut point of the first sweep ended OK with the last frame cut (10 errors)
   round trip    NUM_TAGS 24: full rate not held at a 1300 ns round trip with 24 tags: 18.938 GB/s

window_order, a context window write swept over 40 points around a
descriptor for the same context, passes on release 2.0 and on release 2.1,
and fails on 2.1 with its lock's address-stage term removed. link_late's
second sweep, with the done queue full, fails on 2.1 with the scheduler's
test of the last frame's end removed.

Mends
-----

H1, window accesses. Window read data now return through a 192-bit register
of their own, and the check is decided in the descriptor's first cycle in
the check stage. A held descriptor keeps its outcome and no longer locks its
context, so a window access waits at most three core cycles for a lock and
never for a grant queue, the done queue or credit. window_hold reads each
context in 5 fab cycles.

H2, review case S2. Each port has a one-grant park after the check, and
parks feed the grant queues round robin ahead of the check stage. A grant
that waits in a park through a link reset enters its queue with status
LINK_RESET. port_stall passes: ports 1 to 7 send their 12 frames within
6.5 us while port 0 waits. A fourth descriptor for a port whose three
grants all wait still holds the check stage (specification, known
weaknesses).

H3, a grant reported OK and cut by a reset. The link half now counts the
frames whose last word moved on the port and sends the count to the core in
Gray code through the scheduler's status synchronizer. A grant leaves its
grant queue when its last frame starts, as before, into one of two finished
entries of its port, and its OK entry is posted only when the count reaches
its last frame. A core reset before that loses the entry; a link reset gives
LINK_RESET. One entry cost idle link cycles on back-to-back 32-byte grants
(7 against 4); two cost none for grants of 32 to 3,000 bytes. The locked
bench's latency figure rose from 4 to 5 cycles (limit 6), because entries
post later and the bench's samples fall differently against the link clock;
the core-side path from descriptor to OPEN flag is 4 cycles on every port,
as before. link_late first found that a head grant whose last word moved at
the link edge before the reset was marked LINK_RESET, since the end count
and the reset crossed in the same core cycle; the mark now gives way to the
end seen in that cycle (44fbfc1).

H4, tags. A frame takes its tag when its first read is issued and returns it
when the alignment path takes the last beat of its last read, so a tag is
held for the round trip and about three cycles; the walker no longer waits
on tags. The full-rate run (the locked ``test=round_trip`` built at each tag
count, ``make round-trip-tags``):

.. list-table::
   :header-rows: 1

   * - Tags
     - Release 2.0
     - Tags at AR (pass_5)
     - Eight read phases (not kept)
     - Read claims (pass_6)
   * - 24
     - 18.938 GB/s
     - 19.147 GB/s
     - 19.202 GB/s
     - 19.202 GB/s
   * - 25
     - 19.003 GB/s
     - 19.167 GB/s
     - 19.165 GB/s
     - 19.166 GB/s
   * - 26 to 32
     - 19.097 to 19.202 GB/s
     - 19.202 GB/s
     - 19.202 GB/s
     - 19.201 to 19.202 GB/s

At 24 tags the run's host sends a read's beats back to back, and the
alignment path takes one port's beats on three cycles in four, since every
fourth cycle is that port's buffer read phase. ``axi_rready`` is then low on
22% of valid cycles, and a read's last beat is handshaken about 10 cycles
late, so the run's round trip is 1.310 us, which uses up all that 24 KB
covers. With the last beat handshaken exactly 1.3 us after the AR and the
beats of different IDs interleaved, as in the case that found the fault, 24
tags give 19.202 GB/s. Eight read phases, each port reading one cycle in
eight, passed at 24 tags but let the builder's first payload read wait up to
eight cycles, and the locked bench's close-race cases, which require the same
credit-to-first-word latency for two frames of a port, failed (8, 9 and 10
link cycles). They were reverted (a441f11). A deeper R skid buffer (about 6
beats, 1,700 registers) would not fit the area goal.

The third attempt keeps four read phases and lets writes use the ones that
no read needs (dbe481c). A builder claims its read phase only while it has
words to read and its FIFO holds fewer than 16 words; the alignment path
holds a write out of a claimed phase only, and a builder whose read cycle
meets a write makes no read and tries four cycles later. A read is then
lost only to a write decided while the FIFO held at least 14 words, which
last the link half about 50 core cycles. With no write of the port in
flight the builder reads as before, so the close-race latencies are
unchanged. The full-rate run passes at 24 tags (19.202 GB/s), and the locked
bench passes as a whole. The extra bench's read_yield (559f652) fails where
every phase is reserved (41 or 42 beats refused in 170 cycles on each port)
and where the claim is never made or is made only with the FIFO empty (a
frame aborted when a stream of the same port meets its start).

25 tags stay at 19.166 GB/s. Each port has three reads in flight and one
port in turn a fourth, as the AR round robin passes the 25th tag on by one
port each round trip (the run's trace: 25 ARs every 1,354 ns, each read's
last beat 1,352 ns after its AR). Three reads cover about 97% of a port's
rate at 1.35 us, so each port runs short until its round with a fourth read
has put a frame ahead; the last ports get theirs inside the measured window.
Ordering the AR by the fewest slots in use did not change the figure
(19.166 GB/s, not kept), since every waiting port holds the same count. One
extra read a round trip reaches the eight ports in eight round trips
whatever the order, so the shortfall comes from the start of the run and
not from the order.

Layout runs
-----------

Each stage of the flow was run on the changed RTL on release 2.0's frozen
outline and floorplan scripts, with nothing in the flow changed.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Cells (synthesis)
     - Flow's setup at SS
     - Sign-off slack at SS, hold at FF
   * - trial_1
     - the context pipeline's mends alone (7914c1a)
     - 72,751, 40,932.8 um2 with the macros
     - +39.5 ps
     - +52.0 ps, +1.0 ps (register to context RAM)
   * - trial_2
     - all four mends before 44fbfc1
     - 73,918
     - +36.0 ps
     - +48.8 ps, +3.7 ps
   * - pass_5
     - a441f11
     - 73,629
     - +50.1 ps
     - +61.3 ps, +3.1 ps
   * - trial_3
     - the read claims (dbe481c)
     - 74,259
     - +20.9 ps
     - +33.2 ps, -0.003 ps (register to context RAM)
   * - pass_6
     - the same, hold repair with 6 ps in hand (edc09be)
     - 74,259
     - +20.9 ps
     - +33.2 ps, +2.3 ps

pass_5 is ``make signoff SIGNOFF_FLAGS=--record`` at 43b2a11, the views of
a441f11 committed (71 minutes in the sign-off command, four jobs)::

   PASS  rebuilt      6 of 6 items passed, 10 s
   PASS  crossings    9 of 9 items passed, 259 s
   PASS  slack        36 of 36 items passed, 963 s
   PASS  bench        17 of 17 items passed, 1451 s
   PASS  drc          3 of 3 items passed, 4071 s
   PASS  mutants      2 of 2 items passed, 4134 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS figbird_wde: 29 passed; not applicable: frozen, antenna, levels, faults, record
   figures: bench_tx_gbytes_per_s=19.202 bench_open_latency_cycles=5 bench_failed_read_bytes=2048
   synth_cells=73629 cell_area_um2=16375 power_mw=106.19 setup_slack_ns=0.061276 hold_slack_ns=0.002489

The project's checks first failed only on the clock gate count of make
gate-test-pins and make gate-enables, which still expected release 2.0's
1,204 gates; synthesis keeps every instantiated gate, and the synthesized
netlist of a441f11 has 1,316. With the count set to that (019cd71), every
project check passed on pass_5.

.. list-table::
   :header-rows: 1

   * - Figure
     - release_7 (2.0)
     - pass_5 (2.1)
   * - Placed standard cells (goal at most 16,500 um2)
     - 15,348 um2
     - 16,375 um2
   * - Setup, func, SS / TT / FF
     - +44.2 / +169.3 / +227.5 ps
     - +61.3 / +182.5 / +237.3 ps
   * - Hold, func, SS / TT / FF
     - +17.1 / +10.4 / +7.3 ps
     - +20.3 / +13.0 / +3.1 ps
   * - Hold, shift, SS / TT / FF
     - +5.3 / +4.4 / +5.4 ps
     - +3.6 / +2.5 / +3.1 ps
   * - Power at the workload, TT
     - 105.7 mW
     - 106.2 mW
   * - Static IR drop
     - 0.74%
     - 0.87% (6.1 mV)
   * - Core skew, latest core sink
     - 64.0, 339.3 ps
     - 73.6, 339.4 ps
   * - Hold cells
     - 7,101, 507.5 um2, 3.42%
     - 7,698, 540.3 um2, 3.42%
   * - Clock gates, worst enable slack
     - 1,204, 78.5 ps
     - 1,316, 86.3 ps
   * - Bench latency, failed-grant bytes
     - 4 cycles, 1,024
     - 5 cycles, 2,048

The failed-grant figure doubled because a frame's tag is now taken at its
first AR rather than at planning, so a failed grant can have one more frame
planned when the failure comes; the bound is 8,192.

The mutant check drew, on the RTL of pass_5, a stuck term of the
scheduler's link-reset mark in port 0's grant entry 0 that both benches let
through, since link_late then ran on port 4 only. link_late now repeats its
done-queue-full sweep on port 0 in both entries (7dc42e4), and fails with
that mutant and with the same in entry 1.

CI
--

ci_19 is ``.ci/run`` on a clean clone of 43b2a11 with an empty HOME,
beside pass_5's sign-off run: passed in 621 s (function 616 s, placement
129 s, placed equivalence 22 s, early constraint check 230 s, Python tests
9 s).

ci_20 is ``.ci/run`` on a clean clone of 16254ef (link_late on port 0
added) with an empty HOME: passed in 665 s. Its mutant check, on the same
RTL and draw as pass_5, no longer lets the port 0 link-reset mark through;
the survivors are the port buffer's read enable (power only) and release
1.1's two scheduler mutants, 29 of 30 and 18 of 20 caught.

The read claims: trial_3 and pass_6
-----------------------------------

The RTL of the read claims (dbe481c) was laid out on the same outline with
nothing in the flow changed (trial_3). Its sign-off run with --record
failed only the slack check, on one endpoint in each mode at FF::

   FAIL  slack        34 of 36 items passed, 1101 s
           fail hold/func/FF: -3e-06 ns (at least 0), contexts.write_back_word[29]$_DFF_P_/QN
           to contexts.store[2].context_ram.macro/wd_in[29]; 1 of 57019 endpoints miss

The flow's hold repair on the routed database had left that path at
+3.35 ps against its margin of 3 ps, with its own extraction. The margin is
now 6 ps (edc09be), which reran the routed-database stage only: 43 cells new
or resized in the functional session and 24 in the shift session, and the
flow's FF hold 6.25 ps. trial_3's run was stopped after the routing check,
with every check it had reached passing but slack. pass_6 is
``make signoff SIGNOFF_FLAGS=--record`` at 0611995 (66 minutes in the
sign-off command, four jobs)::

   PASS  slack        36 of 36 items passed, 1201 s
   PASS  bench        17 of 17 items passed, 1097 s
   PASS  drc          3 of 3 items passed, 3871 s
   PASS  mutants      2 of 2 items passed, 3943 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS figbird_wde: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   figures: bench_tx_gbytes_per_s=19.202 bench_open_latency_cycles=4 bench_failed_read_bytes=2560
   synth_cells=74259 cell_area_um2=16343 power_mw=105.99 setup_slack_ns=0.033187 hold_slack_ns=0.002327

The lock is not applicable there because the run was made in a checkout
that has no locked limits beside it; the release run compares them. The
FF hold is +2.3 ps on the same kind of path (``wd_in[32]``), which sign-off
times about 4 ps worse than the flow. The main line's build of edc09be gave
the same final DEF (equal checksums), and the project's checks there all
passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - pass_5
     - pass_6
   * - Placed standard cells
     - 16,375 um2
     - 16,343 um2
   * - Setup, func, SS / TT / FF
     - +61.3 / +182.5 / +237.3 ps
     - +33.2 / +186.6 / +236.6 ps
   * - Hold, func, SS / TT / FF
     - +20.3 / +13.0 / +3.1 ps
     - +27.6 / +16.8 / +2.3 ps
   * - Hold, shift, SS / TT / FF
     - +3.6 / +2.5 / +3.1 ps
     - +22.8 / +16.5 / +2.3 ps
   * - Power at the workload, TT
     - 106.2 mW
     - 106.0 mW
   * - Static IR drop
     - 0.87%
     - 0.76%
   * - Core skew, latest core sink
     - 73.6, 339.4 ps
     - 73.1, 335.4 ps
   * - Hold cells
     - 7,698, 540.3 um2, 3.42%
     - 7,523, 540.6 um2, 3.43%
   * - Clock gates, worst enable slack, under 90 ps
     - 86.3 ps, 2
     - 56.9 ps, 15
   * - Bench latency, failed-grant bytes
     - 5 cycles, 2,048
     - 4 cycles, 2,560
   * - Mutants, both benches
     - 28 of 30, 18 of 20
     - 29 of 30, 18 of 20

The destination gates of the scheduler lost 30 to 40 ps of enable slack
with the new placement (worst 56.9 ps from ``contexts.check_offset[19]``,
94.6 ps on pass_5); every gate meets setup, and those under 90 ps are listed
in the specification. Failed-grant bytes rose to 2,560 (bound 8,192). The
beats are now taken sooner, so reads and tags fall at other times against
the failure; the cause was not traced further.

ci_21 is ``.ci/run`` on a clean clone of 0c42c89 with an empty HOME, beside
pass_6's sign-off run: passed in 662 s (function 659 s, placement 127 s,
placed equivalence 24 s, early constraint check 237 s, Python tests 7 s),
its mutant check 29 of 30 and 18 of 20.
