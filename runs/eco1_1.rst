eco1_1: the release 1.1 ECO on the release 1.0 layout
=======================================================

Release 1.1 stops the host reads of a grant that has failed
(runs/failed_grant_1.rst). The change is made as an ECO on route_9, the
routed layout of release 1.0, which ``make`` rebuilds unchanged.
``eco/rtl.patch`` changes the walker, which now reads the scheduler's
failure mark of the grant that it takes up and the prefetcher's count of the
port's slots, and ``flow/eco_patch.py`` finds the netlist difference between
the routed netlist and the synthesis of the patched RTL. The difference
changes the next state of the four bits of ``walker.state`` only. Every
other register, macro input and output computes the same function.

Review
------

The rule and its RTL change were reviewed before the ECO was written
(doc/design_review.rst, Release 1.1 change). Seven cases held. F1, a grant
that failed during its SGL search still read its first frame (2 x 512 bytes
in the reviewer's case), was fixed in the RTL, and the bench's two search
cases cover it. F2, a reject or link reset after a recorded HOST_ERROR
replacing the status depending on timing inside the block, was kept as in
release 1.0 and stated in the specification, and the bench's reject sweep
accepts either status. The bound's argument was corrected from 9,216 to
8,192 bytes.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Trial
     - Change
     - Result
   * - eco1_a
     - First change, with a clear of the walker's resume position at an
       early end (8 + 4 registers changed, 91 cells added). Routed without
       Liberty and constraints loaded.
     - 3,273 router violations left, and each further call ended at the
       same count. A rip-up of the nets that the violations named made
       every later call worse (up to 270,409).
   * - eco1_b
     - The same with the slow-corner Liberty and ``constraints/func.sdc``
       loaded before routing, as in release 1.0's own hold repair.
     - 0 violations. Setup at SS -60.8 ps on the eight
       ``walker.position_valid`` registers: the new logic hung behind a
       late net of the old logic.
   * - eco1_c
     - The resume position's clear left out (the position of an early end
       is never used, see the specification's Walker section). Nets of the
       routed netlist taken for new gate inputs by equal values on 8,192
       random draws.
     - Setup +16.7 ps, but sign-off's equiv check found the four state
       registers' next state different from the synthesis: a net taken by
       its random values differs on states where nearly every register
       holds 0.
   * - eco1_d
     - Each changed register proved against the synthesis with the solver,
       and each counterexample added to the simulation, until none is left;
       draws of 32,768 values, a quarter of them biased towards 0 or 1.
     - Proved in 10 rounds, but setup -51.5 ps on paths that the change
       does not touch: two new gates took the core reset from
       ``rebuffer11692``, an INVx1 that drives 13.9 fF of the reset tree,
       whose slew rose to 176 ps. Taking the net with the fewest loads, and
       keeping the wires of nets that only gained a pin, gave -54.1 and
       -55.6 ps on the same path.
   * - eco1_e
     - Inputs taken first from nets of the logic that the change replaces,
       which lies by the state registers.
     - Proved at once. Setup +17.3 ps, hold +3.1 ps at FF and +9.5 ps at
       TT, 0 router violations. Kept.

Stage log of the kept trial (``make eco1``)::

  [INFO FLW-0983] 85 cells added, 24 removed, 4 pins rewired
  [INFO FLW-0986] 85 cells new, 269 nets with new or changed pins, 40 of them routed anew
  [INFO DRT-0199]   Number of violations = 0.
  [INFO FLW-0970] func setup: worst 17.26 ps, 0 endpoints below 0
  [INFO FLW-0970] func hold: worst 3.13 ps, 0 endpoints below 0
  [INFO FLW-0970] shift hold: worst 3.13 ps, 0 endpoints below 0

Release 1.0's routed-database stage ended with the same checks at +17.25 ps
setup and +3.13 ps hold at FF.

Sign-off
--------

signoff_eco_1 is ``make signoff SIGNOFF_FLAGS=--record`` in the working
checkout on the kept trial (commit a5ead4d for everything that the run
reads). It ended in ``SIGNOFF PASS figbird_wde_eco1: 30 passed; not
applicable: antenna, levels, faults, record`` (the record check wrote the
configuration's first figures to ``runs/signoff.csv`` and compared none),
and every project check on the ECO layout passed. Release 1.0's figures are
those of release_1; signoff_10_6 is release 1.0's configuration run beside
it from the same checkout, with the testbench's new mutant cases
(``SIGNOFF PASS figbird_wde: 30 passed``).

.. list-table:: Before and after the ECO
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.0 (release_1)
     - Release 1.1 (signoff_eco_1)
     - Limit
   * - Setup, func, SS / TT / FF (ps)
     - +23.2 / +177.5 / +248.4
     - +23.2 / +177.5 / +248.4
     - met
   * - Hold, func, SS / TT / FF (ps)
     - +19.4 / +11.6 / +1.2
     - +19.3 / +11.6 / +1.2
     - met
   * - Hold, shift, SS / TT / FF (ps)
     - +11.7 / +11.3 / +1.2
     - +11.8 / +11.1 / +1.2
     - met
   * - Hold table: rows met, hold cells
     - 144 of 144, 6.55% (1,134.3 um2)
     - 144 of 144, 6.55% (1,134.3 um2)
     - 10%
   * - Core skew with the memory pins, latest core sink (ps)
     - 77.3, 346.9
     - 77.3, 346.9
     - 80, 350
   * - Cells added, removed, moved, resized
     -
     - 85, 24, 0, 0
     - at most 100 added
   * - Nets routed again (sign-off's count)
     -
     - 299
     - at most 550
   * - Placed cells, cell area
     - 125,729, 18,367.4 um2
     - 125,790, 18,373.6 um2
     -
   * - Router and DRC violations, LVS
     - 0, 0, pass
     - 0, 0, pass
     - clean
   * - Static IR drop VDD / VSS, power at TT
     - 0.75% / 0.81%, 185.2 mW
     - 0.75% / 0.81%, 185.2 mW
     - 2%
   * - Bench: throughput, OPEN latency, failed-grant bytes
     - 19.202 GB/s, 4, 64,512 (case applied to 1.0)
     - 19.202 GB/s, 4, 1,024
     - 19.2, 6, 8,192
   * - Mutants all / control, coverage lines / branches
     - 96.7% / 85.0%, 99.7% / 98.9%
     - 100% / 90.0%, 99.7% / 99.3%
     - 85% / 70%, 90%

The thin margins that the release 1.0 notes list (hold at FF +1.2 ps, core
skew 77.3 of 80 ps, latest core sink 346.9 of 350 ps) are unchanged, since
the ECO added no clock sink and moved no cell. The cells and nets of the
change lie in the walker's logic, west of the port buffers.

.. image:: eco1_layout.png
   :alt: The ECO layout with its 85 new cells highlighted in the walker logic
