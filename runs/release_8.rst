release_8: the release run of release 2.1
=========================================

release_8 is ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout
of e5e4d51, beside the locked limits, with an empty HOME and ``build/`` a
link to an empty folder. It built release 2.1's layout and views from the
RTL, ran the sign-off command with four jobs and then the project's checks
on the layout. It took 81 minutes: synthesis, the flow and the views 7, the
sign-off command 72 (the drc check ended last, at 4,320 s) and the project's
checks 2. Its verdict line is::

   SIGNOFF PASS figbird_wde: 30 passed; not applicable: frozen, antenna, levels, faults

The report gives ``release: true`` and no check left unrun. The record
check found every main figure within 2% of ``runs/signoff.csv`` (18 of 18,
against pass_6), and every figure equals pass_6's: the flow gave the same
layout from the same inputs, and the rebuilt views equal the committed ones
(6 of 6).

Excerpts of the sign-off output::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 8 s
   PASS  equiv        6 of 6 items passed, 386 s
   PASS  rtl          6 of 6 items passed, 554 s
   PASS  slack        36 of 36 items passed, 1404 s
   PASS  ir           2 of 2 items passed, 1646 s
   PASS  bench        17 of 17 items passed, 2656 s
   PASS  gatesim      24 of 24 items passed, 3285 s
   PASS  mutants      2 of 2 items passed, 4313 s
   PASS  drc          3 of 3 items passed, 4320 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_tx_gbytes_per_s=19.202 bench_open_latency_cycles=4 bench_failed_read_bytes=2560
   synth_cells=74259 die_area_um2=83460 core_area_um2=82191 cell_area_um2=16343 power_mw=105.99
   setup_slack_ns=0.033187 hold_slack_ns=0.002327

The release bars count the locked bench only: mutants 90.0% of 30 (27
caught) and 85.0% of 20 in control (17 caught), against bars of 85% and
70%, and coverage 99.6% of lines and 99.1% of branches. The locked bench's
survivors were 2, 10, 26, 99, 102 and 106. The extra bench kills 2, 26 and
106 (pass_6, both benches: 29 of 30 and 18 of 20); 10 and the scheduler
mutants 99 and 102 are listed in the specification's known weaknesses.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - release_8
   * - Setup, func, SS / TT / FF
     - +33.2 / +186.6 / +236.6 ps
   * - Hold, func, SS / TT / FF
     - +27.6 / +16.8 / +2.3 ps
   * - Setup, shift, SS / TT / FF
     - +4416.7 / +4484.3 / +4524.7 ps
   * - Hold, shift, SS / TT / FF
     - +22.8 / +16.5 / +2.3 ps
   * - Placed standard cells
     - 16,343 um2 (goal at most 16,500)
   * - Power at the workload, TT
     - 106.0 mW (clock 7.8, sequential 9.7, combinational 8.9, memories
       79.6)
   * - Static IR drop
     - 0.76% VDD (5.3 mV), 0.62% VSS
   * - Core skew, latest core sink (SS)
     - 73.1 ps, 335.4 ps

Project checks on the same layout, all passed: clock-report 50 of 50,
hold-record, hold-table 144 of 144, cell-mix, outline, path-groups,
gate-test-pins (1,316 of 1,316), gate-enables (worst 56.9 ps, 15 gates under
the 90 ps rule, the stated exceptions), views-compare (60 within 2 ps),
views-compare-bad (fails as it must), lef-check, lef-check-bad,
port-latency (30 rows), pin-map (56 buses), scan-shift (16 chains) and
reset-x (4,860 samples, none unknown).

ci_22 is ``.ci/run`` on a clean clone of 6d70e64, the commit that records
this run, with an empty HOME: passed in 627 s (function 624 s, placement
124 s, placed equivalence 18 s, early constraint check 205 s, Python tests
8 s).
