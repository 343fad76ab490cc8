A frame lost to a close by the link layer (bench_close_1)
=========================================================

The specification listed one known fault after the RTL freeze: a frame
started by the link half in the cycle of an unsolicited ``port_closed``, or
in the cycle before, reaches the port after the connection is gone. The link
layer discards it, and its grant still ends OK, so the data are lost without
a status. The interface now states which frames belong to a closing
connection (Port interface, the close by the link layer at the start of a
frame), and the bench has a case for it before the RTL changes.

The case is the last part of ``test=errors``. Ports 2 to 5 each run a grant
of four 1,024-byte frames, and the link model closes each connection on its
own at an offset from the cycle in which the third frame's first word is on
the port: two cycles and one cycle before it, in that cycle, and one cycle
after. The model withholds ``port_rrdy`` to place the start, measures the
credit-to-first-word latency on the first two frames of the same port, and
fails the case if the first word then comes at another cycle. A frame whose
first word is offered after the close and before a new accept is reported
and dropped, and the grant is checked for all of its frames.

bench_close_1 is the sign-off command's bench check on the RTL of commit
009c5c4 with the new bench. ``test=errors`` fails, and the other eleven runs
pass:

.. code-block:: text

   FAIL  bench        16 of 17 items passed, 86 s
   close_race offset -2 on port 2: FAIL (credit in cycle 19130, first word due in 19138 and offered in 19138, port_closed in 19136, 3 of 4 frames delivered, done OK)
   close_race offset -1 on port 3: FAIL (credit in cycle 19290, first word due in 19298 and offered in 19298, port_closed in 19297, 3 of 4 frames delivered, done OK)
   close_race offset 0 on port 4: PASS (credit in cycle 19450, first word due in 19458 and offered in 19458, port_closed in 19458, 4 of 4 frames delivered, done OK)
   close_race offset 1 on port 5: PASS (credit in cycle 19610, first word due in 19618 and offered in 19618, port_closed in 19619, 4 of 4 frames delivered, done OK)
   ERROR at 68313.307 ns: transfer tag 0x14e ended OK with 1 of its frames thrown away outside a connection
   BENCH FAIL 6 errors

The four-state simulator gives the same two failures (``make
bench-four-state TEST=errors``, exit 2). The reference model's case
``tests/cases/link_close_mid_grant.json`` gives the expected traffic: the
frame after the close goes on a second connection to the same destination,
and the grant ends OK.

The fix (bench_close_2)
-----------------------

The behaviour is settled in the specification (Connections) and the
interface: a frame that had not offered its first word by the cycle of the
pulse stays in the FIFO and goes out on the next connection. The link half
registers ``port_closed`` before its state machine sees it, which is why a
start one or two cycles before the first word could not see the close. Now
the raw pulse stops the output register from taking a first word in that
cycle, and in the next cycle the registered pulse cancels a frame whose
first word was not taken: the read and frame pointers return to the frame,
and its words leave the output stages. The core sees a frame's words and
record as read only once its first word is in the output register, so the
builder never overwrites a frame that may still be cancelled.

bench_close_2 is the bench check on the fixed RTL: 17 of 17 items pass, and
throughput stays 19.202 GB/s. The offsets -2 and -1 now report "held for the
next connection, 4 of 4 frames delivered, done OK". The same test passes in
the four-state simulator (``make bench-four-state TEST=errors``, exit 0).

A copy of the fix with its detection taken out (``cancel`` tied to 0 and
the first word no longer blocked by the raw ``port_closed``) fails the case
again, bench_close_3:

.. code-block:: text

   FAIL  bench        16 of 17 items passed, 58 s
   close_race offset -2 on port 2: FAIL (credit in cycle 19097, first word due in 19105 and offered in 19105, port_closed in 19103, 3 of 4 frames delivered, done OK)
   close_race offset -1 on port 3: FAIL (credit in cycle 19257, first word due in 19266 and offered in 19266, port_closed in 19265, 3 of 4 frames delivered, done OK)

Synthesis of the fixed RTL gives 89,554 cells (90,647 before), and the
equivalence check proves the placed netlist equal to it. On the same
floorplan the placement's setup repair left the scheduler's credit loop at
-0.1 ps at SS after legalization, which had moved its cells by up to 47 ps
of delay. A second setup repair on the legal placement
(``flow/place_finish.tcl``) gives +53.4 ps.
