release_7: the release run of release 2.0
=========================================

release_7 is ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout
of bd2430a, beside the locked limits, with an empty HOME and ``build/`` a
link to an empty folder. It built release 2.0's layout from its RTL (frozen
at 2c54bb5) and its views, ran the sign-off command with four jobs and then
the project's checks on the layout. It took 77 minutes: synthesis 1, the
flow and views 4, the sign-off command 71 (the mutant check ended last, at
4,202 s) and the project's checks 2. Its verdict line is::

   SIGNOFF PASS figbird_wde: 30 passed; not applicable: frozen, antenna, levels, faults

The report gives ``release: true`` and no check left unrun. The record
check found every main figure within 2% of ``runs/signoff.csv`` (18 of 18,
against pass_4), and every figure equals pass_4's: the flow gave the same
layout from the same inputs.

An earlier attempt, from a clone outside the work folder, found no locked
limits beside it (``N/A lock``) and was stopped after 20 minutes, once
every check that it had reached had passed; release_7 was then started
beside the limits.

Excerpts of the sign-off output::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      6 of 6 items passed, 7 s
   PASS  equiv        6 of 6 items passed, 174 s
   PASS  rtl          6 of 6 items passed, 853 s
   PASS  bench        17 of 17 items passed, 970 s
   PASS  slack        36 of 36 items passed, 1069 s
   PASS  ir           2 of 2 items passed, 1685 s
   PASS  drc          3 of 3 items passed, 4118 s
   PASS  mutants      2 of 2 items passed, 4202 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_tx_gbytes_per_s=19.202 bench_open_latency_cycles=4 bench_failed_read_bytes=1024
   synth_cells=71824 die_area_um2=83460 core_area_um2=82191 cell_area_um2=15348 power_mw=105.74
   setup_slack_ns=0.044229 hold_slack_ns=0.004406

The release bars count the locked bench only: mutants 90.0% of 30 and 80.0%
of 20 in control (bars 85% and 70%). The survivors were 1, 10, 28, 97, 100,
104 and 108, of which 1 and 104 are killed by the extra bench and the rest
are listed in the specification's known weaknesses.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - release_7
   * - Setup, func, SS / TT / FF
     - +44.2 / +169.3 / +227.5 ps
   * - Hold, func, SS / TT / FF
     - +17.1 / +10.4 / +7.3 ps
   * - Setup, shift, SS / TT / FF
     - +4369.4 / +4450.8 / +4498.0 ps
   * - Hold, shift, SS / TT / FF
     - +5.3 / +4.4 / +5.4 ps
   * - Placed standard cells
     - 15,348 um2 (goal at most 16,500)
   * - Power at the workload, TT
     - 105.7 mW (clock 7.9, sequential 9.4, combinational 8.9, memories
       79.5)
   * - Static IR drop
     - 0.74% (5.2 mV)
   * - Core skew, latest core sink (SS)
     - 64.0 ps, 339.3 ps (a scan lockup latch; registers at most 334.4)

Project checks on the same layout, all passed: clock-report 50 of 50,
hold-record, hold-table 144 of 144, cell-mix, outline, path-groups,
gate-test-pins (1,204 of 1,204), gate-enables (worst 78.5 ps, one gate under
the 90 ps rule, the stated exception), views-compare (60 within 2 ps),
views-compare-bad (fails as it must), lef-check, lef-check-bad,
port-latency (30 rows), pin-map (56 buses), scan-shift and reset-x.
