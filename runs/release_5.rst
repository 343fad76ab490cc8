release_5: the release run of release 1.1
==========================================

Runs between release_2 and release_5
------------------------------------

release_2 (``runs/release_2.rst``) failed only its ``rebuilt`` check, on two
SDC views of ``views/eco1`` that named an uncommitted working state. The
corrected views were committed in 9ac59f4. Its cause, a view rule that
followed only its constraint file, was fixed in 7a66e03: every view now
depends on a stamp that holds the commit of the views' sources, and is made
again when that commit changes.

release_3, the release run of a1acb10, was stopped after about 40 minutes,
when the bench gained the queued-pair cases of bd146d2
(``runs/failed_grant_1.rst``, Queued pair), which changed what the run
reads. release_4, the release run of 8eea267, and release_4b beside it
passed every check that they reached, but the machine was stopped after
about 90 minutes, before either gave a verdict, and ci_13 (``make ci`` by
``.ci/run`` on a clean clone of 8eea267, empty HOME) passed in 25 minutes
47 seconds while both shared the machine with it. Its placement figure,
64.0 ps from the detailed-placement report, is the row ci_13 of
``runs.csv``; the logs of these three runs were lost with the machine.

release_5 and release_5b
------------------------

release_5 is ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout
of 8eea267, beside the locked limits, with an empty HOME and ``build/`` a
link to an empty folder. It built release 1.0's layout and views, applied
the ECO, built the views of release 1.1, ran the sign-off command on the ECO
configuration with four jobs and then the project's checks on the ECO
layout, in 2 hours 52 minutes in all (148 minutes in the sign-off command). Its verdict line is::

   SIGNOFF PASS figbird_wde_eco1: 31 passed; not applicable: antenna, levels, faults

release_5b is ``make signoff-1.0 SIGNOFF_FLAGS=--release`` in the same
checkout, started once release_5 had built release 1.0's views (13 minutes
in), so both sign-off runs shared the machine with four jobs each. It took
2 hours 33 minutes (147 in the sign-off command)::

   SIGNOFF PASS figbird_wde: 30 passed; not applicable: frozen, antenna, levels, faults

Both report ``release: true`` and no check left unrun. The runs took
longer than release_2 (about 110 minutes) on the machine that replaced the
earlier one; in both, the mutant check ended last (8,869 s into the ECO
configuration's run).

Excerpts of release_5's sign-off output, with its ECO items::

   PASS  rebuilt      6 of 6 items passed, 16 s
   PASS  frozen       6 of 6 items passed, 617 s
           note: placement: frozen.except allows 24 changes
   PASS  equiv        6 of 6 items passed, 985 s
   PASS  rtl          6 of 6 items passed, 1841 s
   PASS  slack        36 of 36 items passed, 2346 s
   PASS  bench        17 of 17 items passed, 3202 s
   PASS  mutants      2 of 2 items passed, 8869 s
           note: survivor 97 (control): ...wde_sched.sv:281: core_reset_sync.data_out stuck at 1 in 'if (reset) begin', in the logic of scheduler.builder_clear
           note: survivor 100 (control): ...wde_sched.sv:414: scheduler.port[4].my_grant stuck at 1 as the condition of 'if (my_grant) begin', in the logic of scheduler.port[4].entry_empty
   PASS  drc          3 of 3 items passed, 8878 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s

Its goals: ``cells_added`` 85 (at most 100), ``nets_rerouted`` 299 (at
most 550), ``bench_failed_read_bytes`` 1,024 (at most 8,192), throughput
19.202 GB/s, latency 4 cycles, memory area 29,132 um2, die area 85,317 um2.
The frozen check counted 0 changes of pins, pin order, outline, clock tree
and placement beyond the 24 listed removals, with 85 cells added, 0 moved
and 0 resized.

Figures of release_5, from its report (they equal release_2's and
signoff_eco_1's):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - release_5
   * - Setup, func, SS / TT / FF
     - +23.2, +177.5, +248.4 ps
   * - Hold, func, SS / TT / FF
     - +19.3, +11.6, +1.2 ps
   * - Setup, shift, SS / TT / FF
     - +4139.1, +4312.2, +4410.3 ps
   * - Hold, shift, SS / TT / FF
     - +11.8, +11.1, +1.2 ps
   * - Static drop, VDD / VSS
     - 0.75% (5.22 mV), 0.81% (5.66 mV)
   * - Power at TT on the workload
     - 185.2 mW, memories 134.6 mW
   * - Coverage, lines / branches
     - 99.7% (1,318 of 1,322), 99.3% (667 of 672)
   * - Mutants, all / control
     - 100% (30 of 30), 90% (18 of 20)
   * - Cells after synthesis
     - 89,908

release_5b gave release 1.0's figures of release_1 for timing, power and
drop (setup +23.2 ps at SS, hold +1.2 ps at FF, 185.2 mW), with coverage
99.7% and 99.2% and mutants 100% and 90% on the base bench, which gained
the mutant cases of release 1.1's work after release_1.

The project's checks on the ECO layout, from the same ``make signoff``:
``clock-report`` 50 of 50 (core skew 77.3 ps, latest core sink 346.9 ps,
fab 18.4 and 320.5, link 59.6 and 260.5, fab against core +2.9 ps);
``hold-record`` 14 of 14; ``hold-table`` 144 of 144 (6.55%, 1,134.3 um2 of
hold cells against 17,314.5 um2); ``path-groups`` with 31 of 31 memory clock
pins in the band; ``cell-mix`` 2.06% SLVT; ``outline`` 2 of 2;
``views-compare`` 60 comparisons within 2 ps (largest port difference
1.10 ps) and ``views-compare-bad`` failing as required on its 20 ps fault;
``lef-check`` with no miss; ``port-latency`` 30 rows; ``pin-map`` 56
buses; ``scan-shift`` 16 chains of 24,048 flops; ``reset-x`` 4,860 samples
of 8 control outputs, none unknown. release_5b ran the same checks on
release 1.0's layout, and every one passed.

ci_14 is ``make ci`` by ``.ci/run`` on a clean clone of 40791da, the commit
that adds these records to 8eea267, with an empty HOME, beside a further
release run of that commit: passed in 25 minutes 27 seconds, placement
figure 64.0 ps from the detailed-placement report (row ci_14 of
``runs.csv``).

release_6 is ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout
of 40791da, with an empty HOME, run alone but for ci_14 in its first
25 minutes. It differs from release_5 only in the records that 40791da
adds::

   SIGNOFF PASS figbird_wde_eco1: 31 passed; not applicable: antenna, levels, faults

in 2 hours 32 minutes (132 minutes in the sign-off command). Every figure
of its report equals release_5's (setup +23.2 ps at SS, hold +1.2 ps at FF,
power 185.2 mW, ``FIGURE failed_read_bytes`` 1,024, 85 cells added, 299
nets routed again), and every project check on the ECO layout passed.
