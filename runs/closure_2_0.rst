Closure of release 2.0: area_1 to area_3, pass_3 and pass_4
============================================================

pass_2, the frozen RTL on its outline, met timing and every clock limit but
placed 16,735.7 um2 of standard cells against the goal of 16,500 um2, and
the input ``link_rst_n`` had lost its buffer (runs/pass_1.rst). This record
covers the full sign-off run started on pass_2, the cause of both misses,
three attempts at the area, each run through the whole flow in a worktree
of its own, and the layouts pass_3 and pass_4 that joined them on main.

Sign-off run on pass_2
----------------------

The whole sign-off command was started on pass_2's layout and stopped after
36 minutes, once pass_3 had replaced it, with these checks through:

.. code-block:: text

   PASS  size         2 of 2 items passed, 108 s
   PASS  design       14 of 14 items passed, 114 s
   PASS  structure    7 of 7 items passed, 132 s
   PASS  placement    4 of 4 items passed, 137 s
   PASS  grid         7 of 7 items passed, 221 s
   PASS  crossings    9 of 9 items passed, 316 s
   PASS  lvs          7 of 7 items passed, 818 s
   PASS  rtl          6 of 6 items passed, 1312 s
   PASS  equiv        6 of 6 items passed, 1425 s
   PASS  bench        17 of 17 items passed, 2067 s
   PASS  macros       15 of 15 items passed, 2142 s
   OPEN  rebuilt      0 of 1 items passed (no release 2.0 views built)

DRC, static drop, the netlist simulations, coverage and mutants did not run
on pass_2. They ran on pass_4 (below).

Where pass_2's area went
------------------------

.. code-block:: text

   group (final netlist of pass_2)        cells  area um2
   scan flops SDFHx1                      24050    8766.2
   other logic                            44668    4426.4
   repair buffers (rebufferN)             15815    1395.7
   hold cells (holdN)                      9546     797.7
   clock gates                             1204     343.5
   scan_en tree                            1443     221.2
   clock tree                              1476     282.7

The repair buffers came mostly from the setup repair right after the tree.
At its start 426 ends missed on estimated wires, the worst by 246.6 ps at
the enable of an OPEN destination gate, whose clock pin sees the edge about
100 ps before the registers that launch its enable. The repair's first step
resized 11,631 cells (+1.8% of the area) and made the misses worse, and the
second added 8,306 buffers, for +2.3% in all. The repair at global route
then took out 490 buffers and added 139. The hold cells were ``BUFx2`` in
the main, 13.5 ps at FF for 0.073 um2: 3,929 put in after the tree, 3,309
in the shift-mode session and 2,271 at global route.

``link_rst_n``'s buffer was taken out by the same setup repair after the
tree: the net drove ``rebuffer3904`` in the placed database and in the
database before that repair, and the synchronizer's first register directly
from the database after it on. The router's repair takes out a repeater
that stands alone behind an input port when it judges that it gains
nothing, unless the design is set to keep port buffers.

Three attempts
--------------

Each attempt was read from the reports above before it was run, judged on
the whole flow and on the router's own checks of the routed database, and
its flow change kept only where it paid.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Cell area um2
     - Repair buffers
     - Hold cells
     - ``scan_en`` tree
     - SS setup, routed stage
   * - pass_2
     - (none)
     - 16,735.7
     - 1,395.7
     - 797.7
     - 221.2
     - +44.9 ps
   * - area_1a
     - delay cells ``HB1xp67`` to ``HB4xp67`` allowed everywhere
     - 16,652.3
     - 1,681.8
     - 482.6
     - 221.0
     - +5.3 ps
   * - area_1
     - delay cells for hold repair alone, port buffers kept
     - 16,557.7
     - 1,485.3
     - 560.3
     - 222.7
     - +25.2 ps
   * - area_2
     - area_1, and the setup repair after the tree kept to steps that change a few cells
     - 15,496.6
     - 554.6
     - 498.2
     - 222.7
     - (unchanged database)
   * - area_3
     - area_1, and ``scan_en`` and ``test_mode`` trees with leaves of 48 and branches of 8
     - 16,267.8
     - 1,417.7
     - 500.5
     - 90.1
     - +20.8 ps

area_1a allowed the delay cells to every repair. The hold cells fell by 315
um2, but placement and setup repair took 2,206 of them as buffers, the
repair buffers grew by 286 um2, and the routed setup slack at SS fell from
+44.9 to +5.3 ps. In area_1 only the hold repairs may take them: the one
after the tree, the shift-mode one, the hold half of the repair at global
route (the stock step is split for it) and the routed-database repair. The
router keeps port buffers from the floorplan on, and ``link_rst_n`` kept
its buffer to the final database.

In area_2 the setup repair after the tree took ``-few_cells`` and changed
nothing: 37 ends stayed behind, the worst by 299.4 ps. The repair at global
route, on routed estimates, closed them with 189 buffers and 3,076 resized
cells, +0.1% of the area, and the repair buffers fell from 1,485.3 to 554.6
um2. A sign-off slack run on area_2 was stopped unfinished when pass_3
replaced it.

In area_3 the test-signal trees took 716 buffers in place of 1,441 for the
24,088 ``scan_en`` loads. The slew at SS rose from 129 to 217 ps against the
320 ps limit (``make static-nets``).

pass_3
------

pass_3 is main at 809300c: area_1, area_2 and area_3 together, from a new
synthesis of the frozen RTL.

.. code-block:: text

   total standard cells 15348.0 um2
   rebufferN   8102 cells   543.2 um2
   holdN       7101 cells   507.5 um2
   scan_en tree 665 cells    90.1 um2

The sign-off command's slack, electrical and clock checks ran on it
(``--only``):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1477 s
   FAIL  electrical   11 of 14 items passed, 1472 s
           fail slew/func/SS: 1 pins over; worst hold23935/Y 0.3361 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst hold23935/Y 0.3361 ns (at most 0.32)
           fail pending/port_buffers: nothing fails under the pending row figbird_wde:electrical:port_buffers: remove the row

Setup +44.2, +169.3 and +227.5 ps at SS, TT and FF, hold +17.1, +10.4 and
+7.3 ps in the func mode. The port buffers now pass. ``hold23935`` is an
``HB1xp67`` that the hold repair put in front of a two-clock memory's write
address pin. Every delay cell has the drive of an x0.67 cell: at SS its
output slew reaches the 320 ps limit near 18 fF, and the repair, which runs
at FF, does not see it. The routed-database stage now repairs slew at SS
after the hold repairs, and checks setup and slew at SS and hold at FF in
both modes after it, each failing the stage on a miss.

The project's checks on pass_3: clock-report 50 of 50, hold-record and
hold-table 144 of 144 (3.42% hold area), path-groups with 31 of 31 memory
pins in their band, cell-mix, outline, static-nets, gate-test-pins (1,204
of 1,204) and gate-enables (every gate meets setup, the worst an OPEN
destination gate at +78.5 ps), views-compare, lef-check, port-latency and
pin-map.

pass_4
------

pass_4 is pass_3 with the slew repair at SS on the routed database
(421520f). The flow repeats pass_3 cell for cell up to that step, which put
one buffer behind ``hold23935`` and routed two nets again:

.. code-block:: text

   [INFO FLW-0975] func slew: 1 pins over their limit
   [INFO FLW-0972] 1 cells new or resized, 2 nets to route again
   [INFO FLW-0975] func slew: 0 pins over their limit
   [INFO FLW-0970] func setup: worst 36.52 ps, 0 endpoints below 0
   [INFO FLW-0970] func hold: worst 7.54 ps, 0 endpoints below 0
   [INFO FLW-0970] shift hold: worst 4.28 ps, 0 endpoints below 0

``make signoff SIGNOFF_FLAGS=--record`` at a1066f3, with release 2.0's views
committed (5675f69) and the pending list down to the mutant row, which no
check judges, ran the sign-off command for 134 minutes with four jobs:

.. code-block:: text

   SIGNOFF PASS figbird_wde: 29 passed; not applicable: frozen, antenna, levels, faults, record
   figures: synth_cells=71824 die_area_um2=83460 core_area_um2=82191 cell_area_um2=15348
     power_mw=105.74 setup_slack_ns=0.044229 hold_slack_ns=0.004406

.. list-table::
   :header-rows: 1

   * - Figure
     - pass_2
     - pass_4
   * - Placed standard cells
     - 16,735.7 um2
     - 15,348.1 um2
   * - Setup, func, SS / TT / FF
     - +47.3 / +190.0 / +254.5 ps
     - +44.2 / +169.3 / +227.5 ps
   * - Hold, func, SS / TT / FF
     - +20.5 / +14.7 / +2.0 ps
     - +17.1 / +10.4 / +7.3 ps
   * - Hold, shift, SS / TT / FF
     - +20.5 / +14.7 / +2.0 ps
     - +5.3 / +4.4 / +5.4 ps
   * - Power at the workload (TT)
     - 109.1 mW
     - 105.7 mW
   * - Hold cells
     - 9,546, 797.7 um2
     - 7,101, 507.5 um2 (3.42%)
   * - Core skew, latest sink
     - 72.3, 333.7 ps
     - 64.0, 339.3 ps

The project's checks that ``make signoff`` runs after the command all passed
but one: ``make scan-shift`` could not trace the chains, because its tracer
took only names with an x-digit drive for buffers and the hold delay cells
(``HB1xp67`` and kin) on the scan paths stopped 17 of the traces. With the
tracer mended (43efe0f) the 16 chains of 1,505 flops pass, and
``scan-shift-broken`` still fails one chain. The latest core sink is the
lockup latch ``scan_lockup_14_1`` at 339.3 ps, over the plan's 335 ps aim;
every register lies at 334.4 ps or earlier, and the limit is 350 ps.
The record renewed ``runs/signoff.csv`` (c57dc6b).

What did not run on pass_4: the release run from a clean checkout with an
empty build folder, which is to come.

CI
--

ci_17 is ``.ci/run`` on a clean clone of 76d5180 (the extra bench and the
flow changes in) with an empty HOME, beside the sign-off run: passed in
1,228 s, the function step (lock, design, bench, mutants and coverage with
the extra bench) taking 1,221 s of it. Detailed placement there reported
+67.9 ps. The mutant check caught 28 of 30 and 17 of 20, 27 and 16 by the
locked bench alone.

ci_18 is ``.ci/run`` on a clean clone of 8c57d35 with an empty HOME, with
the machine otherwise idle: passed in 1,056 s, the function step taking
1,052 s and placement 248 s.
