Bench cases for the mutants that survive the locked bench (bench_extra_1)
=========================================================================

The locked bench of release 1.1 passes on the frozen RTL, and the sign-off
mutant check of ci_15 let 7 of its 50 drawn mutants through (27 of 30 and
16 of 20 caught). Two of them are release 1.1's scheduler survivors, which
the specification already shows to change no output (Verification, Known
weaknesses). The others got cases of their own, together with a walker
mutant that a scratch copy had shown to pass the locked bench: the walk
enable without its EMPTY term.

The cases are in a second testbench, ``wde_tb_extra`` in
``tb/wde_tb_extra.sv``, listed under ``[[extra_bench]]`` in
``signoff/figbird_wde.toml``. It instantiates the block as ``dut`` with the
locked bench's host, link, descriptor and AHB models and its package,
unchanged, and adds only an OR on ``port_rrdy`` through which it can send
credit pulses of its own. Every case is written from the Figbird-WDE
interface (Port protocol, DATA frame, Scatter-gather entry) and the
Figbird-WDE specification (Walker, Connections). The sign-off command
counts the bench for coverage and mutants, not at a release.

.. list-table::
   :header-rows: 1
   :widths: 12 70 18

   * - Run
     - Content
     - Verilator, simulated
   * - ``test=header``
     - Four grants a port from reset, so grant entries 0, 1, 0 and 1 are
       filled in turn. Each entry carries a value and then its complement in
       the initiator tag, the TPTT and the hashed destination, so every bit
       of each field is sent as 0 and as 1 from both entries of every port
       (bit 9 of the tag among them). Each grant is a 1,024-byte frame and a
       last frame of 513 to 1,023 bytes from an unaligned address, so the
       buffer read index passes 16 in both frames. 64 frames are compared
       word by word.
     - 0.9 s, 8 us
   * - ``test=resume``
     - On each port a grant of 1,000 bytes, then a window write that
       changes the context's SGL (even ports rewrite the SGE, odd ports point
       the context at another one), a grant of another context without an
       SGL (a frame of length 0, SGL_SHORT), and a grant of the first context
       from offset 1,000. The third grant must read from the new SGL.
     - 0.6 s, 5 us
   * - ``test=credit``
     - On each port a grant of four frames with two credits. The link layer
       closes during frame 0, 11 words before its end, so frame 1 waits in
       the FIFO. The port opens again, and for 300 link cycles the link
       layer gives no credit, in which no word may move. After the grant the
       bench sends RRDY every second cycle while the engine's close is
       pending, up to the cycle of ``port_closed`` (1 to 9 pulses a port
       with seed 1), and the next connection again may send nothing for
       300 link cycles without a credit of its own.
     - 0.8 s, 7 us

All three runs pass on the frozen RTL in Verilator, with seeds 1 to 6, and
in the four-state simulator (``make bench-four-state
BENCH_TOP=wde_tb_extra BENCH_SOURCES="..." TEST=header``, with the design's
files and the bench's files in ``BENCH_SOURCES``), each in about 3 s.

Each case against its mutant
----------------------------

Each mutant was applied by hand to a copy of ``rtl/`` in the build folder,
and the bench built from it as the sign-off command builds it. A mutant
that the check drew on one port was restricted to that port through the
module's ``PORT`` parameter, except the link half's, which has none and was
changed on all eight ports. The same bench was also built from the check's
own mutated netlist of ci_15 and run with ``+signoff_mutant=N``.

.. list-table::
   :header-rows: 1
   :widths: 22 40 12 13 13

   * - Mutant
     - Change in the copy
     - Run
     - With the mutant
     - Frozen RTL
   * - 1, header tag bit 9
     - ``entry_tag[1]`` of port 4 with bit 9 held at 0
     - header
     - FAIL, 2 errors
     - PASS
   * - 104, link half ``started_gate``
     - the gate's enable tied to 1
     - credit
     - FAIL, 32 errors (4 on port 1)
     - PASS
   * - walk enable without EMPTY
     - ``walk_load`` without ``emptying_port``
     - resume
     - FAIL, 48 errors
     - PASS
   * - 108, read index bit 4
     - port 2's read index loads ``{0, read_index[3:0]}`` when
       ``issue_valid`` is low
     - all three
     - PASS
     - PASS
   * - 10, port buffer enable
     - port 3's memory enable ``write_hit || 1``
     - all three
     - PASS
     - PASS
   * - 28, builder gate
     - port 1's builder gate with ``length_load`` inverted
     - all three
     - PASS
     - PASS
   * - RRDY in the closing state
     - ``count_rrdy`` without ``CONNECTION_CLOSING``
     - all three
     - PASS
     - PASS

With the mutant of tag bit 9, the header run fails on the header word of
port 4's second grant entry, for both frames of that grant:

.. code-block:: text

   ERROR at 3807.953 ns: port 4 frame 0 of transfer tag 0x5ec3: word 2 is 0x00000000c35e9a9c, expected 0x00000000c35e9a9e
   ERROR at 4081.259 ns: port 4 frame 1 of transfer tag 0x5ec3: word 2 is 0x00040000c35e9a9c, expected 0x00040000c35e9a9e
   BENCH FAIL 2 errors

With the walk enable stuck without its EMPTY term, the walk of the frame of
length 0 is not stored. The position of the first grant is then still
there, marked valid again by the empty grant's check, and the third grant
resumes it with the address of the old SGL on every port:

.. code-block:: text

   ERROR at 2240.992 ns: port 0 read at 0x7f06400003e8 arlen 32, expected 0x7f07800003ec arlen 32 (transfer tag 0x110 frame 0)
   ERROR at 2250.401 ns: port 1 read at 0x7f06500003f0 arlen 32, expected 0x7f07900003f4 arlen 32 (transfer tag 0x111 frame 0)
   BENCH FAIL 48 errors

The mutant 104 was expected to add clock edges only, but it changes a
value. The register ``frames_started`` adds one on every edge of its gate
that is not an accept, so with the enable stuck on it counts every link
cycle, and the link half's own credit check (``rrdy_count !=
frames_started``) holds nearly always. Inside one connection the
scheduler's credit still limits the frames in the FIFO, so only a frame
held in the FIFO over a close by the link layer shows it: it goes out a few
cycles after the next accept, before any credit of that connection. The
locked bench holds frames over such a close in its close-race cases on
ports 2 to 5 and never on port 1, which is why the mutant drawn there
survived. The
check's own mutant, on port 1 alone:

.. code-block:: text

   ERROR at 1238.210 ns: port 1 frame without credit
   ERROR at 1239.876 ns: held frame: port 1 sent a word 5 link cycles into the new connection, before its first RRDY
   %Error: wde_tb_extra.sv:546: Assertion failed in wde_tb_extra.finish_run: credit failed with 4 errors, listed in the ERROR lines above; the first of this run's own checks: held frame: port 1 sent a word 5 link cycles into the new connection, before its first RRDY

The four-state simulator gives the same failures for these three mutants.
With the check's mutants 10, 28 and 108 all three runs pass, as with the
hand copies.

Mutants that no port shows
--------------------------

Mutant 108 is equivalent. The read index loads through its own gate, whose
enable is ``reset || hold || issue_valid || read_request``. The mutated bit
is the output of the ``issue_valid`` choice, which reaches the register only
when ``read_request`` is low, and is 0 anyway when ``issue_valid`` is high.
It differs only in a cycle with none of the four terms, in which the gate
gives no edge. The header run takes the index of every port through 16 to
31 in 64 frames and compares every payload byte, and passes with the
mutant, which the check could not prove in its time.

Mutant 10 holds port 3's memory enable on. The same net is the gate's
enable and the macro's ``ce_in``, so the macro is clocked and enabled in
every cycle and reads the word at its address pins, while writes still need
``write_hit``. The builder takes the read data only at ``read_capture``, the
edge after its own read, and at that edge the output still holds that read.
The mutant costs the macro's clock energy on every cycle and changes no
port.

Mutant 28 changes port 1's builder gate only in cycles in which every
other term of its enable is low: no reset, clear, issue, header load, busy
frame, buffer read, capture or done pulse. In such a cycle an edge loads
every register behind the gate with its own value, the state flags being 0
and the pointers and records changing only with a word, an issue or a
clear. The one exception is the header count, which a hold clears, and
which is not read before the next issue sets it to 0. The last lengths load
through gates of their own. The mutant therefore adds edges to an idle
builder and drops the edge of a cycle in which only ``length_load`` is
high, in which nothing behind the main gate changes. It is power only.

The RRDY count of the closing state cannot be seen either. A credit
counted while the connection is closing is never used: a frame starts only
in the open state, the next accept loads ``frames_started`` with
``rrdy_count``, so the link half's credit restarts at zero whatever was
counted, and the scheduler issues nothing while its copy is closing and
takes the received count as used once it is closed. The credit run checks
what the interface states, that such pulses count only for the connection
that closes, and passes with and without the term.

Sign-off run with the new bench
-------------------------------

bench_extra_1 is ``signoff run signoff/figbird_wde.toml --only
design,bench,coverage,mutants -j 4`` at commit 573ddc4, and bench_extra_0
the same checks on the same machine from a copy of the configuration
without ``[[extra_bench]]``, which gives ci_15's figures again. The check
drew the same mutants as in ci_15 and caught 1 and 104 in the new bench:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1043 s
           note: all: 90.0% by the design's own bench alone, which is what binds at a release
           note: survivor 10 (all): rtl/wde_port_buf.sv:36: port[3].buffer.read_enable stuck at 1 in 'write_hit || read_enable', in the logic of port[3].buffer.memory.gate.enable
           note: survivor 28 (all): rtl/wde_frame_build.sv:124: port[1].builder.length_load inverted in 'reset || clear || issue_valid || header_load || length_load', in the logic of port[1].builder.clock_enable
           note: control: 80.0% by the design's own bench alone, which is what binds at a release
           note: survivor 97 (control): rtl/wde_sched.sv:285: core_reset_sync.data_out stuck at 1 in 'if (reset) begin', in the logic of scheduler.builder_clear
           note: survivor 100 (control): rtl/wde_sched.sv:427: scheduler.port[4].my_grant stuck at 1 as the condition of 'if (my_grant) begin', in the logic of scheduler.port[4].entry_empty
           note: survivor 108 (control): rtl/wde_frame_build.sv:360: bit 4 of the value after 'if (issue_valid) begin' stuck at 0, in the logic of port[2].builder.read_index (Yosys's $mux, pin Y, bit 4 of 5)

.. list-table::
   :header-rows: 1

   * - Figure
     - Locked bench (bench_extra_0)
     - With the new bench (bench_extra_1)
   * - Mutants, all
     - 27 of 30, 90.0%
     - 28 of 30, 93.3%
   * - Mutants, control
     - 16 of 20, 80.0%
     - 17 of 20, 85.0% (101 and 109 proved equivalent in both)
   * - Survivors
     - 1, 10, 28, 97, 100, 104, 108
     - 10, 28, 97, 100, 108
   * - Lines, branches
     - 99.7%, 99.2%
     - 99.7% (1,418 of 1,422), 99.2% (604 of 609)
   * - design, bench, coverage, mutants
     - 11, 445, 455, 1,080 s
     - 14, 461, 471, 1,043 s
   * - Whole command, four jobs
     - 1,083 s
     - 1,047 s

The new bench adds two builds of about 40 s to the coverage and mutant
checks, which run beside the locked bench's own builds among the four
jobs, and about 2.5 s of runs each time its three runs are needed. Its cost
is below what the machine's other load moves: a first run with the bench
before its last change of message text took 945 s, and the locked bench
alone 1,083 s, against 1,026 s for the same step in ci_15. ``make ci``
therefore stays near the 17 minutes of ci_15, within its 20-minute aim.

Not done
--------

The run table ``runs/runs.csv`` gets no row, since its columns are those of
a flow run and this run reaches no flow stage. The README, the
specification's Known weaknesses and the ``mutant-survivors`` row of
``tb/pending`` still count the seven survivors of ci_15. Mutants 97 and 100
were left as the specification describes them.
