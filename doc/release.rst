Figbird-WDE releases
====================

Each release is described as it stands at its own commit. Release 2.1 is
the current release.

After release 2.1
-----------------

Main after release 2.1 adds the pending store (specification, Pending
grants), so that a port without credit no longer stops the descriptors of
the other ports for any stream within the interface's Descriptor stream
rule. The RTL is frozen again at 26eeda4 and laid out from synthesis on a
new outline, 379.836 x 252.72 um, as pass_7, which ``make signoff
SIGNOFF_FLAGS=--record`` from a clean checkout signs off
(runs/pending_store.rst). It is not a release yet: no release run has been
made of it. Two rules change for the adapter's software and its receive
transport block. A window write of a context between the handshake of a
passing descriptor and its done entry now gives that grant either the old
or the new destination, SGL and offset (release 2.1 kept the old values),
and a second descriptor of a context whose grant waits in the pending store
holds back the descriptor stream (interface, Descriptor stream and
Conflicts and ordering).

Release 2.1
-----------

Release 2.1 of ``figbird_wde`` is commit e5e4d51. It is release 2.0 with
four faults mended that cases at the ports showed (design review, H1 to H4;
runs/faults_2_1.rst): a window access no longer waits behind a held check
stage, so the register bus cannot hang with the done queue full; each port
has a one-grant park after the check, so a port without credit no longer
stops the other seven (review case S2, up to three grants a port); a
successful grant's entry is posted only once its last word has moved on the
port, so a core or link reset can no longer cut a frame of a grant reported
OK; and a read tag is held from the first read's issue to its last beat,
while a frame builder claims its buffer read cycles only with its FIFO low,
so that a read's back-to-back beats are taken one a cycle. Each has a run
in the extra bench, or for the tags the locked full-rate run built at 24
tags, that fails on release 2.0 and passes on 2.1. The RTL was laid out
again on release 2.0's outline as pass_6, signed off by ``make signoff
SIGNOFF_FLAGS=--record`` at 0611995, which renewed ``runs/signoff.csv``
(4f00cca). The views in ``views/`` are pass_6's (b7b96dc).

The release run, release_8 (runs/release_8.rst), is ``make signoff
SIGNOFF_FLAGS=--release`` from a clean checkout of e5e4d51 beside the
locked limits, with an empty HOME and an empty build folder. It rebuilt
pass_6's layout and views, equal to the committed ones, in 81 minutes
and ended::

   SIGNOFF PASS figbird_wde: 30 passed; not applicable: frozen, antenna, levels, faults

with ``release: true``, no check unrun, the record check 18 of 18 against
pass_6, and every project check passing on the layout. To rebuild, check
out e5e4d51 and run ``make signoff``.

The full-rate run passes at 24 and 32 tags (19.202 GB/s) and from 26 to 31;
at 25 tags it gives 19.166 GB/s, a known weakness (the 25th tag reaches each
port once in eight round trips).

.. list-table:: Release 2.1 (release_8) against release 2.0 (release_7)
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - Placed standard cells (goal at most 16,500 um2)
     - 15,348.1 um2
     - 16,343.3 um2
   * - Synthesized cells
     - 71,824
     - 74,259
   * - Power at the workload, TT (goal at most 170 mW)
     - 105.7 mW
     - 106.0 mW
   * - Setup, func, SS / TT / FF
     - +44.2 / +169.3 / +227.5 ps
     - +33.2 / +186.6 / +236.6 ps
   * - Hold, func, SS / TT / FF
     - +17.1 / +10.4 / +7.3 ps
     - +27.6 / +16.8 / +2.3 ps
   * - Hold, shift, SS / TT / FF
     - +5.3 / +4.4 / +5.4 ps
     - +22.8 / +16.5 / +2.3 ps
   * - Hold cells, share of the cell area
     - 3.42%
     - 3.43%
   * - Core skew, latest core sink
     - 64.0, 339.3 ps
     - 73.1, 335.4 ps
   * - Clock gates, worst enable slack, under 90 ps
     - 1,204, 78.5 ps, 1
     - 1,316, 56.9 ps, 15
   * - Static IR drop
     - 0.74%
     - 0.76%
   * - Bench: throughput, OPEN latency, failed-grant bytes
     - 19.202 GB/s, 4, 1,024
     - 19.202 GB/s, 4, 2,560
   * - Full-rate run at 24 and 32 tags
     - 18.938 GB/s, 19.202 GB/s
     - 19.202 GB/s, 19.202 GB/s
   * - Mutants, locked bench alone (release bars)
     - 90.0%, 80.0%
     - 90.0%, 85.0%

Release 2.0
-----------

Release 2.0 of ``figbird_wde`` is commit bd2430a. It keeps release 1.1's
function at every port, the locked bench of release 1.1 passing unchanged,
and recovers area and power. 1,204 clock gates of at most 24 registers take
the place of enable multiplexers on 13,720 registers, every memory clock pin
is gated by its memory's enable, the scan chains follow the clock leaves,
and the block is laid out on a smaller outline, 353.268 x 236.25 um. Its RTL
is frozen at 2c54bb5. The closed layout is pass_4 (runs/closure_2_0.rst),
signed off by ``make signoff SIGNOFF_FLAGS=--record`` in the working
checkout at a1066f3, which renewed ``runs/signoff.csv`` (c57dc6b).

The release run, release_7 (runs/release_7.rst), is ``make signoff
SIGNOFF_FLAGS=--release`` from a clean checkout of bd2430a beside the
locked limits, with an empty HOME and an empty build folder. It rebuilt
pass_4's layout and views, equal to the committed ones, in 77 minutes and
ended::

   SIGNOFF PASS figbird_wde: 30 passed; not applicable: frozen, antenna, levels, faults

with ``release: true``, no check unrun, the record check 18 of 18 against
pass_4, and every project check passing on the layout. Its figures equal
pass_4's. To rebuild, check out bd2430a and run ``make signoff``.

.. list-table:: Release 2.0 (release_7) against release 1.1 (release_5)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 2.0
   * - Placed standard cells (goal at most 16,500 um2)
     - 18,373.6 um2
     - 15,348.1 um2
   * - Die
     - 85,317 um2
     - 83,460 um2
   * - Power at the workload, TT (goal at most 170 mW)
     - 185.2 mW
     - 105.7 mW
   * - Setup, func, SS / TT / FF
     - +23.2 / +177.5 / +248.4 ps
     - +44.2 / +169.3 / +227.5 ps
   * - Hold, func, SS / TT / FF
     - +19.3 / +11.6 / +1.2 ps
     - +17.1 / +10.4 / +7.3 ps
   * - Hold, shift, SS / TT / FF
     - +11.8 / +11.1 / +1.2 ps
     - +5.3 / +4.4 / +5.4 ps
   * - Hold cells, share of the cell area
     - 6.55%
     - 3.42%
   * - Core skew, latest sink
     - 77.3, 346.9 ps
     - 64.0, 339.3 ps
   * - Static IR drop, VDD and VSS
     - 0.75%, 0.81%
     - 0.68%, 0.74%
   * - Mutants, locked bench (bars 85% and 70%)
     - 100%, 90.0%
     - 90.0%, 80.0% (93.3% and 85.0% with the extra bench)

Known weaknesses of release 2.0, as the specification states them: the
gates' enables cannot be tested by scan, since ``test_mode`` drives every
test enable (review G7, checked by ``make gate-test-pins``); five drawn
mutants survive both benches, a stuck-on read enable in a port buffer's
gate and an inverted ``length_load`` in a builder gate's enable (power
only), a stuck bit of a builder's read index (equivalent) and release 1.1's
two scheduler mutants, and the link half's RRDY count in the closing state
is never read; equivalence with release 1.1's RTL cannot be proved by the
tool, which compares the gated memory clock pins as outputs and finds 40
new enable registers without a partner (the locked bench and the mutants
stand for it); one OPEN destination gate keeps 78.5 ps of enable slack,
under the 90 ps rule; the latest core sink, a scan lockup latch, lies at
339.3 ps against the plan's 335 ps aim; and release 1.1's items stay as
they were: the walker's resume position, review case S2 in part, and the
failed-grant rules (the frame of length 0 that ends a failed grant, and a
reject or link reset after a bad beat).

Release 1.1
-----------

Release 1.1 of ``figbird_wde`` is commit 8eea267; the commits after it add
only the records of its release run. It is release 1.0 with one
change of behaviour, made as an ECO on the routed layout of release 1.0: a
grant that has failed (OPEN_REJECTED, LINK_RESET, or HOST_ERROR once its bad
frame is discarded) gets no further host read. At most 8,192 payload bytes
of such a grant are read after the cause at the ports, where release 1.0
read all of it, and a grant that fails while the walker searches its SGL
reads nothing. The specification, the interface document and the reference
model state the rule, and the integration notes say what changed for the
adapter.

The RTL and bench changes are the patches ``eco/rtl.patch`` and
``eco/bench.patch``, which make applies to a copy, so the sources of release
1.0 are unchanged and ``make`` still builds its layout. The ECO
(``flow/eco1.tcl``, with the netlist difference from ``flow/eco_patch.py``)
adds 85 cells and removes 24 in the walker's next-state logic of
``walker.state``, on release 1.0's routed database, with no cell moved or
resized and no clock sink added. The proof that the changed registers equal
the synthesis of the patched RTL, the trials and the figures before and after
are in ``runs/eco1_1.rst``.

Sign-off
~~~~~~~~

release_5 is ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout
of 8eea267 with an empty HOME. It built release 1.0's layout and views,
applied the ECO, built the views of release 1.1, ran the sign-off command on
the ECO configuration with the release bars and then the project's checks on
the ECO layout, all of which passed, in 2 hours 52 minutes. Its verdict
line is::

   SIGNOFF PASS figbird_wde_eco1: 31 passed; not applicable: antenna, levels, faults

Among its checks, ``frozen`` found no change of pins, pin order, outline,
clock tree or placement of release 1.0's routed database beyond the 24
listed removals, ``equiv`` proved the ECO netlist against the synthesis of
the patched RTL and ``rtl`` against the patched RTL, and ``goals`` held the
ECO's ceilings and the bound on the reads of a failed grant. Its record
check found every main figure within 2% of ``runs/signoff.csv``.

release_5b is ``make signoff-1.0 SIGNOFF_FLAGS=--release`` from the same
checkout, with release 1.0's configuration on release 1.0's layout, beside
release_5 (2 hours 33 minutes)::

   SIGNOFF PASS figbird_wde: 30 passed; not applicable: frozen, antenna, levels, faults

The first release run of release 1.1, release_2 of fc9f662, failed only its
``rebuilt`` check, on two SDC views that named an uncommitted working
state; the views and the rule that made them stale were corrected before
release_5 (``runs/release_2.rst``, ``runs/release_5.rst``).

.. list-table:: Release 1.1 against release 1.0
   :header-rows: 1
   :widths: 34 22 22 22

   * - Target
     - Required
     - release_1 (1.0)
     - release_5 (1.1)
   * - Setup, func mode, SS / TT / FF
     - met
     - +23.2, +177.5, +248.4 ps
     - +23.2, +177.5, +248.4 ps
   * - Hold, func mode, SS / TT / FF
     - met
     - +19.4, +11.6, +1.2 ps
     - +19.3, +11.6, +1.2 ps
   * - Hold, shift mode, SS / TT / FF
     - met
     - +11.7, +11.3, +1.2 ps
     - +11.8, +11.1, +1.2 ps
   * - Hold cells
     - under 10% of the cell area
     - 6.55% (1,134.3 um2)
     - 6.55% (1,134.3 um2)
   * - Clock skew with the memory pins, latest core sink
     - 80 ps, 350 ps
     - 77.3, 346.9 ps
     - 77.3, 346.9 ps
   * - Static drop
     - within 2% per rail
     - 0.75% VDD, 0.81% VSS
     - 0.75% VDD, 0.81% VSS
   * - Throughput, XFER_RDY to OPEN request
     - 19.2 GB/s, 6 cycles
     - 19.202 GB/s, 4
     - 19.202 GB/s, 4
   * - Payload bytes of a failed grant read after the cause
     - at most 8,192 (release 1.1)
     - 64,512 (bench case applied to 1.0)
     - 1,024
   * - Cells added, removed, moved, resized by the ECO
     - at most 100 added
     -
     - 85, 24, 0, 0
   * - Nets routed again
     - at most 550
     -
     - 299
   * - Coverage, lines and branches
     - 90%
     - 99.7%, 98.9%
     - 99.7%, 99.3%
   * - Mutants, all and control
     - 85%, 70%
     - 96.7%, 85.0%
     - 100%, 90.0%
   * - DRC, LVS, routing
     - clean
     - 0, pass, 0
     - 0, pass, 0
   * - Power on the workload at TT
     - no target
     - 185.2 mW
     - 185.2 mW

Hand-off
~~~~~~~~

The views of release 1.1 are in ``views/eco1``. The LEF abstract and the SDC
of both modes equal those of release 1.0 but for the commit in their
headers. The Liberty views at SS, TT and FF are rebuilt from the ECO layout,
and their arcs on the functional ports differ from release 1.0's by at most
0.22 ps. ``make signoff`` writes the GDS, DEF and netlist of the ECO layout
to ``build/eco1/flow/final`` and the SPEF of each corner to
``build/eco1/views``, and the view comparison, the abstract check and the
interface latency ran on them in the release run.

Closed and open
~~~~~~~~~~~~~~~

Closed: the release 1.0 weakness that a failed grant still had every read
issued, and two of the four mutants that survived release 1.0's testbench.
Every sign-off check of both configurations passed with the release bars
(release_5, release_5b).

Open, as the specification's known weaknesses: review case S2 in part; a
frame discarded as short when the SGL ends exactly at its end; two mutants
that change no output (the builder clear on core reset, and a clear of a
grant entry's empty flag); the frame of length 0 that ends a failed grant
waits for a free slot and tag; a reject or link reset between a bad beat and
the done entry can replace HOST_ERROR; the thin margins of release 1.0, which
the ECO left as they were; the memory clock band restated in the
specification; the hold table's difference from the sign-off slack; the
typical-only memory views. The walker's resume position is not cleared after
an early end, because the clear cost 60.8 ps of setup on the layout; the
specification gives the reason why that position is never used.

Rebuilding
~~~~~~~~~~

From a clean checkout of 8eea267, ``make signoff`` builds release 1.0's
layout and views, applies the ECO, builds the views of release 1.1 and signs off the
ECO layout with the project's checks. ``make signoff-1.0`` signs off release
1.0 alone on its own layout from the same checkout.


Release 1.0
-----------

Release 1.0 of ``figbird_wde`` is commit 318a3cb. It is the SSP initiator
write-data engine of the adapter, closed flat in ASAP7 at 1.0625 GHz with 23
SRAM macros and 125,729 placed standard cells (layout route_9).


Sign-off
~~~~~~~~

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
~~~~~~~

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
~~~~~~~~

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
~~~~~~~~~~~~~~~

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
~~~~~~~~~~

From a clean checkout of 318a3cb, ``make signoff`` rebuilds the layout, the
views and every figure above from the committed files. The flow is
repeatable: release_1 and the build of the same commit in the working
checkout gave the same DEF, netlist and SPEF, bit for bit (the GDS differs
only in the dates that its writer stamps). ``make ci`` is the shorter test
that CI runs.


Building earlier releases
-------------------------

An earlier release is built and signed off from a clean checkout of its own
commit. For release 1.0 that is commit 318a3cb, where ``make signoff`` builds
its layout and views and signs them off. For release 1.1 it is commit
8eea267, where ``make signoff`` applies the ECO to release 1.0's layout and
signs off the result, and ``make signoff-1.0`` signs off release 1.0 alone.
