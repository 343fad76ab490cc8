The test_mode net and the last full sign-off run (route_7, signoff_3)
====================================================================

route_7 is route_6 with every buffer and inverter of the test_mode net sized
up to x4 before global routing (13 cells, flow/test_nets.tcl), built by the
flow at commit f9f8003 from the same placement. The flow's worst setup slack
at SS rose from +39.8 to +46.0 ps. The project's checks on it:

.. code-block:: text

   clock       sinks registers macros  tree   min ps  mean ps   max ps   skew
   core_clk    21212     21189     23   720    238.9    279.7    303.8   64.9
   fab_clk       283       283      0    27    292.9    295.5    314.0   21.2
   link_clk     2522      2514      8   224    221.6    271.1    283.6   62.0
   fab_clk register mean against core_clk's: +15.8 ps (limit 20)
   50 passed, 0 failed
   all                    11153      926.0     5.34      (hold cells, um2, % of 17,349.2 um2)
   core_clk 12.5  fab_clk 10.2  link_clk 6.1               (worst hold at TT, ps)
   SLVT       1875    1.52%
   scan shift: 16 chains pass with seed 1
   reset x check: 4860 samples of 8 control outputs after the resets, none unknown, pass

The sign-off command ran on route_7 at commit f9f8003 (signoff_3, four
jobs, 96 minutes, recorded in runs/signoff.csv). Verdict line:

.. code-block:: text

   SIGNOFF FAIL figbird_wde (not signed off): 20 passed; failed: drc, slack, clocks, electrical, sdc, constrained, exceptions; open: ir

Setup met in both modes at SS, TT and FF (+60.3 / +198.2 / +255.3 ps in the
functional mode), and hold in the functional mode (+12.1 / +9.1 /
+6.2 ps). The test_mode net now passes the slew limit. The misses:

.. code-block:: text

   ir drop/VDD: 3.6224 % (at most 2), 25.4 mV at port[7].fifo.macro (345.946, 70.08)
   ir drop/VSS: 2.5676 % (at most 2), 18 mV at port[7].fifo.macro (345.946, 70.08)
   slack hold/shift/FF: -0.005005 ns (at least 0), scan_in[15] to port[1].link.frame_read_pointer[1]$_DFF_P_/SI; 1 of 51296 endpoints miss, by 0.005005 ns in all
   clocks run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see build/signoff/full_3/timing/func/SS/audit.log
   electrical slew/func/SS: 25 pins over; worst scheduler.port[3].destination[57]$_DFF_P_/SE 0.3862 ns (at most 0.32), rebuffer3195/A 0.3679 ns (at most 0.32)
   electrical slew/shift/SS: 25 pins over; worst scheduler.port[3].destination[57]$_DFF_P_/SE 0.3862 ns (at most 0.32), rebuffer3195/A 0.3679 ns (at most 0.32)
   sdc run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see build/signoff/full_3/timing/func/SS/audit.log
   constrained run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see build/signoff/full_3/timing/func/SS/audit.log
   exceptions run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see build/signoff/full_3/timing/func/SS/audit.log

* Slew: the 25 slow pins are now scan enable pins, behind x1 inverters that
  setup repair left on the scan_en net, whose trunk is otherwise BUFx12f.
  The fix of the test_mode net applies to scan_en as well and is the next
  step.
* Shift-mode hold: the same scan input path as in route_6, now 5.0 ps at FF.
* Static drop: unchanged from route_6.
* sdc, constrained, exceptions and clocks: the functional audit at SS, one
  single-threaded session, had not finished after the default hour while
  other jobs (a CI run and netlist simulations) loaded the machine. In
  signoff_2 the same audit on route_6 finished in 79 minutes and all four
  checks passed. These checks could not run here, so they stand as failed;
  the configuration now sets patience = 2. The drc row of the pending list
  was stale (no violation in the 173 windows drawn) and is removed.

.. list-table:: route_7 at sign-off
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, func, SS / TT / FF
     - +60.3 / +198.2 / +255.3 ps
   * - Hold, func, SS / TT / FF
     - +12.1 / +9.1 / +6.2 ps
   * - Hold, shift, SS / TT / FF
     - +7.5 / +2.3 / -5.0 ps
   * - Static drop
     - 3.62% (25.4 mV), worst rail
   * - Power at the workload (TT)
     - 185.7 mW, of which the memories 134.5 mW
   * - Placed cells, cell area, utilisation
     - 123,471, 18,152 um2, 56.5%
   * - Clock slew at TT, port skew
     - not measured in signoff_3 (audit timed out); 42.6 ps and 18.9 ps on route_6 in signoff_2
   * - Router violations, DRC violations in the windows drawn
     - 0, 0


CI (``make ci``) on a clean checkout of f9f8003 with an empty HOME passed in
17 minutes (ci_6), with coverage among its sign-off checks.
