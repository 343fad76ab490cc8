failed_grant_1: reads of a failed grant on release 1.0 and 1.1
================================================================

The bench case for failed grants was written from the specification and the
interface document before the RTL change, and runs at the end of
``test=errors`` (alone with ``+test=failed_grant``). For every grant that
fails it counts the payload bytes of the grant in host reads whose AR
handshake comes after the cause at the ports: the ``port_open_reject``
pulse, the fall of ``link_rst_n`` or the handshake of the R beat with a
response other than OKAY. It prints ``FIGURE failed_read_bytes``, the
largest count of the run, and fails above the specification's bound of
8,192 bytes.

Runs
----

``signoff run signoff/figbird_wde.toml --only bench`` with the case applied
to a copy of the release 1.0 bench (bench_10), and the same on a copy with
the release 1.1 RTL patch as well (bench_11). On release 1.0 only
``test=errors`` fails, with 8 errors: 6 bounds and 2 reads during the SGL
search. The other eleven runs pass.

.. list-table:: Payload bytes read after the cause
   :header-rows: 1

   * - Grant
     - Status
     - Release 1.0
     - Release 1.1
   * - 0x127, earlier rejected grant of ``test=errors``
     - OPEN_REJECTED
     - 64,512 (63 reads)
     - 0
   * - 0x128, the same port's next grant
     - OPEN_REJECTED
     - 57,344
     - 0
   * - 0x152, 48 KB, OPEN answered by a reject after 300 link cycles
     - OPEN_REJECTED
     - 44,032 (76 reads)
     - 512 (2 reads)
   * - 0x162, 48 KB, bad beat in frame 2
     - HOST_ERROR
     - 44,800 (79 reads)
     - 512 (2 reads)
   * - 0x164, 48 KB, link reset in mid-grant, port 0
     - LINK_RESET
     - 41,984 (68 reads)
     - 0
   * - 0x165 to 0x16b, the other seven ports at the link reset
     - LINK_RESET
     - 1,024 to 4,096
     - 0
   * - Grant whose OPEN is rejected, or whose link resets, during a search
       140 SGL entries deep
     - OPEN_REJECTED, LINK_RESET
     - 8 reads of the 4 KB grant
     - no read
   * - ``FIGURE failed_read_bytes``
     -
     - 64,512
     - 1,024

Lines of the release 1.0 log::

  failed grant: transfer tag 0x127 port 0 OPEN_REJECTED, cause at 13300.337 ns, 64512 payload bytes in 63 reads after it, the last at 19790.642 ns (bound 8192), 64 of 64 reads issued, 0 of 64 frames sent
  failed grant: transfer tag 0x152 port 0 OPEN_REJECTED, cause at 69851.348 ns, 44032 payload bytes in 76 reads after it, the last at 73709.942 ns (bound 8192), 96 of 96 reads issued, 0 of 48 frames sent
  failed grant: transfer tag 0x162 port 0 HOST_ERROR, cause at 80441.856 ns, 44800 payload bytes in 79 reads after it, the last at 83251.682 ns (bound 8192), 96 of 96 reads issued, 2 of 48 frames sent
  ERROR at 99332.431 ns: failed grant, deep seek, OPEN_REJECTED: 8 reads of a grant that failed during its seek

and of release 1.1::

  failed grant: transfer tag 0x152 port 0 OPEN_REJECTED, cause at 68248.175 ns, 512 payload bytes in 2 reads after it, the last at 68293.545 ns (bound 8192), 20 of 96 reads issued, 0 of 48 frames sent
  failed grant, deep seek, OPEN_REJECTED: cause 82.0 ns after the descriptor, 0 reads of the grant, done OPEN_REJECTED, next grant OK

The seven other ports carried 16.802 GB/s over the 2.6 us after the reject
and after the bad beat, the full rate of that mix, in both releases. The
link reset stops every port, so the case checks instead that no word moves
until the flush ends. When the reject came between the bad beat of frame 0
and the done entry (the sweep from 40 to 120 link cycles), both
OPEN_REJECTED and HOST_ERROR were reported, as the specification allows.

Checks of the case
------------------

* Release 1.1 with the walker's failure input held at 0 fails the case, with
  44,032, 44,544 and 41,984 bytes and the two search cases.
* The first draft of the RTL change, without the stop during the SGL search,
  fails the two search cases with 2 x 512 bytes read. This was review
  finding F1 (doc/design_review.rst), fixed before the ECO.
* A copy of the bench that never records the causes fails with 83 errors,
  since a missing read is then refused.
* The case alone in the four-state simulator on release 1.1 passes
  (``make bench-four-state TEST=failed_grant BENCH_DESIGN=eco/figbird_wde_eco1.json``),
  with ``FIGURE failed_read_bytes 1024``.

The bench's simulated time grew from 262 to 291 us over the twelve runs
(``test=errors`` from 68 to 99 us).

Queued pair
-----------

Two cases added later at the end of the failed-grant cases hold a second
grant of the same context queued on port 4 behind the grant that fails, by
a late reject and by a link reset while the done queue is full. They reach
the state of the scheduler mutant that clears a grant entry's empty flag
(the head's frame of length 0 with two grants queued) but do not kill it,
for the reason that the specification's known weaknesses give. They do catch
a scratch variant of release 1.1 whose port 4 does not mark the queued grant
LINK_RESET at a link reset, which the bench let through before (bench
17 of 17 passed)::

  ERROR ...: failed grant, queued pair, LINK_RESET, queued grant: transfer tag 0x195 ended OK, expected LINK_RESET
  ERROR ...: failed grant, queued pair, LINK_RESET, queued grant: 4 frames sent after the cause

On release 1.1 the bench passes with them (bench_queued_1, ``signoff run
signoff/figbird_wde_eco1.toml --only bench``, 17 of 17, ``FIGURE
failed_read_bytes 1024``), as does ``+test=failed_grant`` in the four-state
simulator. ``test=errors`` now ends at 108 us of simulated time, against
its watchdog of 120 us.
