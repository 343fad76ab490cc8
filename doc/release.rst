Figbird-WDE release 1.0
=======================

Release 1.0 of ``figbird_wde`` is commit 318a3cb. It is the SSP initiator
write-data engine of the adapter, closed flat in ASAP7 at 1.0625 GHz with 23
SRAM macros and 125,729 placed standard cells (layout route_9).


Sign-off
--------

The release run, release_1, is ``make signoff SIGNOFF_FLAGS=--release``
from a clean checkout of 318a3cb with an empty HOME. It builds the layout
and its views, runs the sign-off command with the release bars in both
modes at SS, TT and FF, and then the project's own checks. It took 92
minutes, about 85 of them in the sign-off command with four jobs, and every
step passed. Its verdict line is::

   SIGNOFF PASS figbird_wde: 30 passed; not applicable: frozen, antenna, levels, faults

Nothing is frozen, the kit has no antenna rules, the block holds no hardened
partition, and the configuration plants no fault of its own, so those four
checks had nothing to judge. The same sign-off run without the release
bars, on the same layout in a working checkout (signoff_5), gave the same
verdict in 83 minutes, and ``make ci`` on a clean checkout of 318a3cb
passed in 17 minutes (ci_10).


Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Target
     - Required
     - release_1
   * - Throughput on the eight links
     - at least 19.2 GB/s
     - 19.202 GB/s
   * - XFER_RDY to OPEN request
     - at most 6 core cycles
     - 4
   * - Memories
     - 23 macros, at least 29,000 um2
     - 23 macros, 29,132 um2
   * - Setup, func mode, SS / TT / FF
     - met
     - +23.2, +177.5, +248.4 ps
   * - Hold, func mode, SS / TT / FF
     - met
     - +19.4, +11.6, +1.2 ps
   * - Setup, shift mode, SS / TT / FF
     - met
     - +4139.0, +4312.1, +4410.2 ps
   * - Hold, shift mode, SS / TT / FF
     - met
     - +11.7, +11.3, +1.2 ps
   * - Hold cells
     - under 10% of the cell area
     - 6.55% (1,134.3 um2)
   * - Static drop
     - within 2% per rail
     - 0.75% VDD, 0.81% VSS
   * - Clock skew with the memory pins
     - at most 80 ps
     - core 77.3, fab 18.4, link 59.6 ps
   * - Latest clock sink at SS
     - at most 350 ps
     - core 346.9, fab 320.5, link 260.5 ps
   * - SLVT share
     - at most 28% of cells
     - 2.05%
   * - Outline, starting utilization
     - about 3:2, 52%
     - 1.494, 52.4%
   * - Cells after synthesis
     - at most 100,000
     - 89,531
   * - Coverage
     - 90% of lines and branches
     - 99.7%, 98.9%
   * - Mutants
     - 85% of 30, 70% of 20 in control
     - 96.7%, 85.0%
   * - DRC, LVS, routing
     - clean
     - 0 DRC violations, LVS passes, 0 router violations
   * - Power on the workload at TT
     - no target
     - 185.2 mW, memories 134.6 mW

The README gives every figure with the check or make target that measured
it, and the specification's closure section the hold of every mode, corner
and clock pair.


Hand-off
--------

The LEF abstract, the Liberty views of the ``func`` mode at SS, TT and FF
and the SDC of both modes are committed in ``views/``, and the sign-off run
found them equal to the ones it rebuilt. ``make signoff`` writes the GDS,
DEF and netlist to ``build/flow/final`` and the SPEF of each corner to
``build/views``. The views were checked against the design in release_1:

* the Liberty views against the flat netlist and its SPEF, port by port at
  each corner, within 2 ps (largest difference 1.10 ps),
* the LEF abstract against the DEF and the GDS, with no miss,
* the latency of every interface's registers within 19.0 ps of their
  clock's mean at each corner.

The integration notes give the pin map, the clock latency that the adapter
must match, the resets, the power feed and current, the scan chains, and the
limits of the views.


Closed and open
---------------

Closed are every sign-off check, the hand-off views and their checks, and
every review finding but S2 (see the design review). Nothing is pending in
``signoff/pending``.

Open, as the specification's known weaknesses:

* review case S2 is fixed only in part, so a third descriptor for a port
  with two queued grants holds the check stage for every port,
* a grant that fails still has all of its reads issued,
* a frame is discarded as short when the SGL ends exactly at its end,
* four mutants of the sign-off mutant check survive the testbench,
* the margins are thin: hold at FF +1.2 ps, core skew 77.3 of 80 ps, latest
  core register 346.9 of 350 ps, and the trees move by 10 to 30 ps with any
  change of the placement,
* the memory clock pins lead their registers by up to 51.5 ps and one lags
  by 5.8 ps, a band restated in the specification with the memory paths'
  slacks,
* the project's hold table differs from the sign-off slack by up to 2.5 ps,
  2.1 ps of it on one AHB input path at TT for a reason not found,
* the timing of the memory paths rests on typical-only memory views.


Rebuilding
----------

From a clean checkout of 318a3cb, ``make signoff`` rebuilds the layout, the
views and every figure above from the committed files. The flow is
repeatable: release_1 and the build of the same commit in the working
checkout gave the same DEF, netlist and SPEF, bit for bit (the GDS differs
only in the dates that its writer stamps). ``make ci`` is the shorter test
that CI runs.
