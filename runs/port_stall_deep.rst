Port without credit: four descriptors and more
==============================================

Release 2.1 gives each port a one-grant park after the check, so a port
without credit takes three grants (two queued, one parked) and the other
seven go on. The extra bench's ``test=port_stall_deep`` runs the same case
with more descriptors for the port without credit, ahead of three 4 KB
grants for each of ports 1 to 7, and each of ports 1 to 7 must send its
12 frames at 98% of the link rate or more within 6,500 ns plus two core
cycles for each descriptor ahead of them. ``make port-stall-deep`` runs it
on the RTL of release 2.1 (unchanged since dbe481c) at 772d910.

.. code-block:: text

   port stall deep, 4 grants of 4096 bytes on 1 context of port 0: frames sent on ports 0 to 7 by 6507.6 ns
     (bound 6507.5 ns): 0 0 0 0 0 0 0 0, descriptors taken 4 of 4 for port 0 and 2 of 21 for ports 1 to 7
   port stall deep, 249 grants of 1024 bytes on 249 contexts of port 0: frames sent on ports 0 to 7 by 6969.9 ns
     (bound 6968.6 ns): 0 0 0 0 0 0 0 0, descriptors taken 6 of 249 for port 0 and 0 of 21 for ports 1 to 7
   port stall deep 249:249:1024: FAILED in 6 s

.. list-table::
   :header-rows: 1

   * - Descriptors for port 0 (grants:contexts:bytes)
     - Frames on ports 1 to 7
     - Their descriptors taken
     - Result
   * - 3:1:4096
     - 12 each, 100.0% of the link rate
     - 21 of 21
     - passes
   * - 4:1:4096
     - 0
     - 2 of 21
     - fails
   * - 16:8:4096
     - 0
     - 0 of 21
     - fails
   * - 64:1:1024
     - 0
     - 0 of 21
     - fails
   * - 249:249:1024
     - 0
     - 0 of 21
     - fails

In every case the grants all complete once port 0 gets its credit, so the
fault is a loss of rate on the other ports and never a loss of data.

Cause. The fourth descriptor for the port passes its check but finds the
queue and the park full, and holds the single check stage, so no descriptor
behind it enters the context pipeline. The descriptor stream is in order, so
every descriptor that a blocked port cannot move has to be stored before a
later one can pass it. SAS lets a target keep one XFER_RDY in flight for
each write command, so the port can be sent one descriptor a context, up to
256, and a mend has to hold that many grants of at least 48 bits each
(transfer tag, length and a link, with the offset taken from the context).

No mend was laid out. Every word of the 23 memories is assigned (the three
context words, the SGE store, the port buffers by slot and the two-clock
FIFOs), and in registers the table is 12,288 bits, about 3,600 um2 at the
0.2916 um2 of a register in release_8's synthesis (26,587 DFFHQNx1 at
7,752.8 um2), against 157 um2 left under the cell-area goal of 16,500 um2
by pass_6 (16,343 um2). A larger park or a shared pool of the same area
would move the bound, as the park did, and not remove it. The item stays
open as a known weakness of the specification, and ``make port-stall-deep``
stays in as a listed miss. It is not in the sign-off's bench list, because
the sign-off's mutant check needs every listed run to pass on the design.

CI. ``.ci/run`` on clean clones with an empty HOME passed at da047b3
(ci_23, 893 s) and at dbca928 (ci_24, 879 s), the latter with the new run
compiled into the extra bench.
