pass_1 and pass_2: first full passes of release 2.0
===================================================

Release 2.0 keeps release 1.1's function and replaces most enable
multiplexers by clock gates, gates every memory clock by its enable, orders
the scan chains by clock leaf and is laid out on a smaller outline. This
record covers the trial that settled the gate size, pass_1 (the gated RTL
after the review, through routing, GDS and the sign-off command) and pass_2
(the frozen RTL on its own outline, through routing and GDS). The baseline
is in runs/baseline_2_0.rst and the review of the plan in the design
review's release 2.0 section.

Trial with unsliced gates (gates_1)
-----------------------------------

The first gated RTL gave each group one gate, however wide, and ran through
the whole flow on release 1.0's outline (11 minutes to the final database).
The 256-bit read words of the frame builders and the scheduler's OPEN
destinations, each behind one gate, came out last in the core tree:

.. code-block:: text

   clock       sinks registers macros  tree   min ps  mean ps   max ps   skew
   core_clk    21212     21189     23  1109    287.7    318.0    362.3   74.7
   FAIL core_clk insertion 362.3 ps is over 350 ps
   FAIL fab_clk insertion 352.8 ps is over 350 ps

The 337 latest sinks were ``port[*].builder.read_data``. The tree builder
hangs a subtree below each large gate, which is what review G1 measured in
release 1.1 (leads of 55 to 154 ps). The plan was restated to at most 24
registers a gate, and every gate, the older ones included, was sliced with
the wrapper's ``COPIES`` parameter. With one gate a group, the trial placed
only 16,607.2 um2 of standard cells (536 gates, 151.4 um2), less than the
sliced passes below: the slices cost gate area and wider enable trees.

pass_1
------

The sliced RTL synthesized to 75,566 cells and 40,759.4 um2 (release 1.1:
89,931 and 41,793.6), 1,132 gates, with 3,918 registers still on an enable
multiplexer. At the floorplan its cells with scan flops took 13,870.6 um2,
and the outline at 52% is 354.24 x 237.06 um. The flow ran in 14 minutes:
placement +54.2 ps (ideal clocks), global route +22.1 ps, final +28.4 ps at
SS, hold +3.5 ps in both modes after the routed-database repair.

.. code-block:: text

   clock       sinks registers macros  tree   min ps  mean ps   max ps   skew
   core_clk    21212     21189     23  1139    257.9    293.2    325.2   67.3
   fab_clk       283       283      0    58    297.1    300.9    324.4   27.3
   link_clk     2586      2578      8   168    203.8    240.6    270.9   67.1
   port[4].fifo.macro/wclk   core_clk  fakeregfile_64x64   304.2   +11.0 outside the band
   49 passed, 1 failed

The routed-database fix gave port 4's FIFO write clock, which lay 46 ps
ahead of its registers, one delay cell between its ``ICGx5`` gate and the
25 fF memory pin, where it added 57 ps against the 20 to 30 ps planned, so
the pin ended 11.0 ps behind its register mean. The fix now puts such a
delay cell at the gate's clock pin (pass_2).

The placed standard cells took 17,007.5 um2 (release 1.1: 18,373.6), of
which 14,025.4 um2 logic and flops, 1,382.9 um2 repair buffers and 856.4 um2
hold cells, against the goal of 16,500 um2.

The sign-off command ran on pass_1 in both modes at SS, TT and FF
(``make signoff``, 133 minutes in the sign-off command with four jobs):

.. code-block:: text

   PASS  lvs          7 of 7 items passed
   PASS  rtl          6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  goals        6 of 7 items passed
           fail cell_area_um2: 17008 (at most 16500)
   FAIL  record       11 of 17 items passed
   SIGNOFF FAIL figbird_wde (not signed off): 27 passed; failed: rebuilt, goals, record; not applicable: frozen, antenna, levels, faults

``rebuilt`` compares release 1.0's committed views with pass_1's, and
``record`` release 1.0's figures in runs/signoff.csv with pass_1's. Both
are listed in tb/pending until release 2.0's own views and figures are
recorded. Setup is +32.2, +179.4 and +249.7 ps at SS, TT and FF, hold +16.9,
+12.8 and +1.7 ps, in both modes. Power at the workload is 112.4 mW against
the goal of 170 mW, and the static drop 0.90% (6.3 mV) against 2%. Of the
project's checks, the clock report failed on the memory pin above, and the
hold table (144 of 144, hold cells 5.28% of the cell area), the path groups
(31 of 31 memory pins in their band, register-to-memory setup +75.2 ps at
SS and hold +3.5 ps at FF), the view comparison (60 within 2 ps), the
abstract check, the scan shift through the 16 chains and the four-state
reset run (4,860 samples, none unknown) passed. ``make static-nets`` gave
128.8 ps on ``scan_en``, 96.5 ps on ``test_mode`` (now 1,132 gate pins
behind 359 buffers) and 140.3 and 90.3 ps on the reset synchronizer
outputs, against 320 ps.

The scan chains kept 22,653 of their 24,032 links within one leaf net after
the reorder (21,406 as stitched). At FF the hold table counts 3,374 hold
cells (268.2 um2) under the shift mode's core-to-core pairs, against
release 1.0's 6,960 (557.4 um2), and 823 cells (68.4 um2) on paths that only
the shift mode times, against 1,016. All hold cells together are 10,352
(856.4 um2, 5.28% of the cell area) against 13,870 (6.55%).

The locked bench let 8 of 50 drawn mutants through on pass_1's RTL (27 of
30 and 15 of 20 caught, within the bars), and 7 on the frozen RTL (ci_15).
Two are release 1.1's survivors in the scheduler. Three sit in gate
enables, where an extra edge changes nothing the bench sees: a stuck-on
read enable in a port buffer's gate (the edge finds the memory's enable
low), a stuck-on reset term in a link half's gate, and an inverted
``length_load`` in a builder gate's enable, a term that no register behind
that gate needs any more. The others are a header tag bit of one port's
second entry stuck at 0, which the bench's tags never set, the link half's
RRDY count in the closing state, and a bit of a builder's read index. Each
needs a bench case that the locked bench cannot take (tb/pending).

Changes after pass_1
--------------------

The cell area missed its goal by 507 um2, and the two largest groups still
on multiplexers were the walker's stored walks (1,608 registers, enable
+56.3 ps in synthesis) and the builders' header offsets (512 registers,
+79.7 ps at best), both below the 90 ps rule. Each got an enable that
starts at registers, equal to the old decode in every cycle: one-hot copies
of the walker's SIZE, EMIT and EMPTY states per port (24 registers), and
an offset-advance register per header entry (16). Their gates' enables then
kept +467.6 and +377.4 ps in synthesis. A scratch copy of the bench with an
assertion of equality in every cycle after reset found no difference in any
run, and failed once the EMPTY term or the space term was taken out.

The trace of the test-signal trees stopped on a ``CKINVDCx16`` that
placement repair had put on ``scan_en`` in the new layout, since it took
only ``BUF`` and ``INV`` cells for buffers, and now takes the kit's clock
inverters as well.

pass_2
------

On the frozen RTL (2c54bb5) the locked bench passes 17 of 17 in Verilator
(19.202 GB/s, latency 4, 1,024 failed-read bytes), its core_reset,
link_reset, ahb_reset and workload runs pass in the simulator's four states
(``make bench-four-state``), coverage is 99.7% of lines and 99.2% of
branches and the mutants catch 27 of 30 and 16 of 20 (ci_15). It
synthesized to 71,847 cells and 40,495.4 um2, 1,204
gates and 2,024 registers on multiplexers. Its cells with scan flops take
13,609.6 um2 at the floorplan, and the outline at 52% is 353.268 x 236.25 um
(core 351.108 x 234.09 um, 52.0%). The flow gave placement +57.3 ps, global
route +43.3 ps and final +44.9 ps at SS, hold +3.2 ps in both modes, and
every clock within its limits:

.. code-block:: text

   clock       sinks registers macros  tree   min ps  mean ps   max ps   skew
   core_clk    21252     21229     23  1258    261.4    290.6    333.7   72.3
   fab_clk       283       283      0    52    293.7    298.1    322.9   29.2
   link_clk     2586      2578      8   181    208.8    234.4    258.0   49.2
   fab_clk register mean against core_clk's: +7.4 ps (limit 20)
   50 passed, 0 failed

Every memory pin lies within its band, from 29.2 ps ahead to 6.6 ps behind.
The latest core sink meets the plan's aim of 335 ps, and the core skew of
72.3 ps misses its aim of 70 ps by 2.3 ps (limit 80). The placed standard
cells take 16,735.7 um2: 13,768.8 um2 logic and flops (8,780.4 um2 of them
the 24,088 scan flops), 1,395.7 um2 repair buffers, 797.7 um2 hold cells,
343.5 um2 gates and 221.2 um2 of the ``scan_en`` tree.

The sign-off command's placement, size, slack, power and electrical checks
ran on pass_2 (``--only``, with the clock and goal checks):

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  power        5 of 5 items passed
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 1 ports meet logic with no buffer or pad between: link_rst_n

Setup is +47.3, +190.0 and +254.5 ps at SS, TT and FF, and hold +20.5,
+14.7 and +2.0 ps, in both modes (shift setup +4,363.3 ps at SS). Power at
the workload is 109.1 mW, 17.5 mW of it the memories' Liberty part and 62
mW their table figures, with 8.0 mW in the clock network, 9.0 mW in the
registers and 12.6 mW in the other cells (summed from the per-instance
power; pass_1's 8.5, 11.7 and 12.6 mW are the command's own figures). The
input ``link_rst_n`` lost its buffer: placement put a repair buffer in
front of the port's input buffer, and after the tree stage the port drove
its synchronizer's first register directly. The tree stage's repair
removed 109 buffers and the scan reorder 364, and which of them took these
two was not established. pass_1 kept its input buffer. The port buffer is
listed in tb/pending for the closure of release 2.0.

What was not run on pass_2: the full sign-off run (LVS, DRC, IR drop,
equivalence, gate-level simulation, crossings), the hold table, the path
groups, the views and their checks, the scan shift and the four-state reset
run. pass_1 ran all of them on the same flow with the RTL before the last
two changes.
