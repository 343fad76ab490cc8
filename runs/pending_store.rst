Pending store: a port without credit no longer stops the other seven
====================================================================

Release 2.1 held the check stage on the fourth passing descriptor of a port
whose grant queue and park were full, and every later descriptor waited
with it, whatever its port (runs/port_stall_deep.rst). The locked limits
then gave the cell-area goal 6,500 um2 more (23,000 um2) and the die up to
96,000 um2 for a store of the pending grants of all 256 contexts. The store
(specification, Pending grants) keeps one waiting grant a context behind the
parks, in one list a port, and refills a port's park from its list through a
read of the context RAM. Its plan was reviewed before the RTL (design
review, Q1 to Q14), and the context pipeline's Murphi model was brought up
to it (counterexample C6, the same fault as Q8).

Runs that fail before the mend
------------------------------

The extra bench's runs were written from the documents by an engineer who
wrote none of the RTL, and each was seen to fail on release 2.1's RTL.

.. code-block:: text

   port stall deep 4:1:4096     frames by 6507.6 ns (bound 6507.5 ns): 0 0 0 0 0 0 0 0, 2 of 21 taken for ports 1 to 7
   port stall deep 249:249:1024 frames by 6969.9 ns (bound 6968.6 ns): 0 0 0 0 0 0 0 0, 0 of 21 taken
   port stall spread 240        frames by 7493.7 ns (bound 7490.4 ns): 0 0 0 0 0 0 0 0, 0 of 21 taken
   pending link_reset           port 1 sent 0 of 12 frames in 6632.2 ns while port 0 had no credit
   pending hold                 port 1 sent 0 of 4 frames in 6602.1 ns

.. list-table::
   :header-rows: 1

   * - Run
     - Release 2.1 (RTL of dbe481c)
     - Pending store (RTL of 26eeda4)
   * - ``make port-stall-deep``: 4:1:4096, 249:249:1024, spread 8, 16, 64, 240
     - all six fail, no frame on ports 1 to 7
     - all pass, ports 1 to 7 at 100.0% of the link rate, done by 5,654,
       6,140, 5,711, 5,737, 5,757 and 6,097 ns
   * - ``make pending-grants``: link_reset, core_reset, window, hold
     - all four fail
     - all pass
   * - ``make pending-grants``: refill_append (23 points), refill_reset
       (116 points), held_reset
     - not run (they need the store)
     - all pass; each fails on a copy of the RTL with its rule broken
   * - ``make port-stall-beyond``: 16:8:4096, 64:1:1024
     - fail
     - fail, as the Descriptor stream rule says (a listed miss)

The locked bench and the extra bench's other runs pass on the new RTL in the
simulator (workload 19.202 GB/s, latency 4 cycles), and ``make
round-trip-tags`` gives 19.202 GB/s at 24, 26 and 32 tags and 19.166 GB/s
at 25, as before.

Three broken copies of ``rtl/wde_pending_store.sv`` showed that the sweeps
reach their cases: without the head bypass, refill_append fails at the one
point where the check falls in the refill's RAM cycle (a grant read twice);
with the mark taken before the cycle's append and refill, refill_reset ends
a grant checked after the flush with LINK_RESET; without the mark moving to
a flagged grant that joins the list, held_reset ends the fifth grant OK.

Model
-----

``make -C model model`` with the pipeline model of the store (three
contexts on two ports, grant queues of one, four descriptors, one window
access and one link reset): 9,636,435 states in 205 s, no error, every
liveness property proved; with five descriptors and no window access
4,868,541 states in 107 s. The model written from the plan before its
review stopped at C6 within 1 to 58 s.

Layout
------

The synthesis of the new RTL has 97,184 cells, 17,355.6 um2 of standard
cells before the scan swap (12,150 um2 in release 2.1) and 20,772.9 um2
with the scan flops at the floorplan. The store's 13,004 registers take
3,792 um2 before the swap, its read and list logic about 1,230 um2 and its
780 clock gates 205 um2. A core at 52% would need a die of about
97,300 um2, over the limit, so the outline is the largest at about 3:2
within 96,000 um2: 379.836 x 252.72 um (95,992 um2), at 52.7%. The macros
keep their arrangement, placed by the floorplan script from the outline.
The pass-through regions were first taken over the whole depth of the
deeper strips, and the placer put 380 of the 576 stage registers more than
25 um from their edge (check-floorplan); the regions are now held to 22 um
from the edge.

trial_4 is ``make signoff SIGNOFF_FLAGS=--record`` from a clone of 54fba4f
(90 minutes in the sign-off command, 99 in all). The sign-off command passed::

   SIGNOFF PASS figbird_wde: 29 passed; not applicable: frozen, antenna, levels, faults, record
   figures: synth_cells=97184 die_area_um2=95992 core_area_um2=94630 cell_area_um2=22791
   power_mw=107.77 setup_slack_ns=0.031589 hold_slack_ns=0.003345

The project's clock report failed::

   core_clk    36770     36747     23  1527    285.8    320.9    353.7   67.9
   FAIL core_clk insertion 353.7 ps is over 350 ps

Eight registers of port 4's builder read data (353.7 ps) and the
destinations of scheduler port 2 (350.2 ps) were over the limit. Their
clock gates stand 66 um and 37 um from their registers, and a BUFx8 drives
the long wire. The routed-database stage (flow/eco_fix.tcl) now takes each
buffer between a register later than 344 ps and its gate one size up, and
repeats until none is left; 19 buffers were sized up in one round, and the
latest core register came to 346.5 ps (skew 67.7 ps), with 1 um2 more of
cells.

pass_7
------

pass_7 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
0c8e1ec beside the locked limits, with an empty HOME and an empty build
folder (91 minutes, 82 in the sign-off command with four jobs). It rebuilt
the layout and views, equal to the committed ones, renewed
``runs/signoff.csv``, and every project check passed::

   SIGNOFF PASS figbird_wde: 29 passed; not applicable: frozen, antenna, levels, faults, record
   figures: synth_cells=97184 die_area_um2=95992 cell_area_um2=22792 power_mw=107.78
   setup_slack_ns=0.03159 hold_slack_ns=0.004361
   core_clk    36770     36747     23  1525    278.8    320.9    346.5   67.7

.. list-table::
   :header-rows: 1

   * - Figure
     - pass_6 (release 2.1)
     - trial_4
     - pass_7
   * - Placed standard cells (goal at most 23,000 um2; 16,500 before)
     - 16,343 um2
     - 22,791 um2
     - 22,792 um2
   * - Die (at most 96,000 um2)
     - 83,460 um2
     - 95,992 um2
     - 95,992 um2
   * - Setup, func, SS / TT / FF
     - +33.2 / +186.6 / +236.6 ps
     - +31.6 / +196.1 / +247.8 ps
     - +31.6 / +196.1 / +248.2 ps
   * - Hold, func, SS / TT / FF
     - +27.6 / +16.8 / +2.3 ps
     - +15.9 / +12.4 / +6.4 ps
     - +14.9 / +12.4 / +6.7 ps
   * - Hold, shift, FF
     - +2.3 ps
     - +3.3 ps
     - +4.4 ps
   * - Latest core sink, core skew
     - 335.4, 73.1 ps
     - 353.7, 67.9 ps (fails)
     - 346.5, 67.7 ps
   * - Power at the workload, TT
     - 106.0 mW
     - 107.8 mW
     - 107.8 mW
   * - Hold cells
     - 540.6 um2, 3.43%
     - 431.7 um2, 1.93%
     - 431.5 um2, 1.93%
   * - Clock gates, worst enable slack, under 90 ps
     - 1,316, 56.9 ps, 15
     - 1,840, 53.9 ps, 28
     - 1,840, 53.8 ps, 28

The mutant check caught 29 of 30 and 18 of 20 with both benches (86.7% and
85.0% with the locked bench alone), the survivors being the three known
ones. Two drawn mutants fell in the store (a stuck bit of an entry's transfer tag, caught by ``test=port_stall_spread``, and a stuck append term of the link register, caught by ``test=random_sgl``) and three in the context pipeline, all caught. Coverage was 99.8% of lines and
99.4% of branches.

Not done: no release run (``--release``) has been made of pass_7, so
release 2.1 stays the current release. The cell area is 208 um2 under its
goal, and the die 8 um2 under its limit, so any later change of this
layout has little room.

CI
--

ci_25 is ``.ci/run`` on a clean clone of 2a844f8 with an empty HOME: every
step passed but the placed-netlist equivalence, which rejected
``INVxp33_ASAP7_75t_R`` as undefined, since placement repair now takes RVT
logic cells and the check read only the LVT and SLVT libraries (mended in
ffc49cc). ci_26, the same on 2803095 with pass_7's records, passed in
1,228 s (function 1,226 s, placement 149 s, placed equivalence 28 s, early
constraint check 322 s, Python tests 7 s).
