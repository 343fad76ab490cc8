Release layout (route_9, release_1)
===================================

route_9 is route_8 with one change on the routed database: a wire under the
pin of each input that the logic never reads. release_1 is ``make signoff
SIGNOFF_FLAGS=--release`` from a clean checkout of the release commit, with
an empty HOME. It builds route_9 and its views, runs the sign-off command
with the release bars and then the project's own checks.

Pins without metal
------------------

``make lef-check`` compares the LEF abstract with the final DEF and GDS. On
route_8 it failed on 48 of the 2,324 signal pins:

.. code-block:: text

   signal pins: metal of the drawing layer under the pin shape in the GDS   2324   48
     ahb_haddr[0] on M5: no metal over (7.104 0 7.128 0.084)
     ahb_haddr[1] on M5: no metal over (7.2 0 7.224 0.084)
     ahb_hburst[0] on M5: no metal over (7.296 0 7.32 0.084)

The 48 are exactly the inputs that the block does not read (``ahb_haddr[1:0]``,
``ahb_hburst``, ``ahb_hprot``, ``ahb_htrans[0]`` and the reserved bits of
``desc_data``), whose nets hold only their pin. The GDS is streamed from the
DEF, which writes a pin shape and a label for every pin, but metal only where
a wire is routed, so these pins had a pin shape and a label and no metal,
while the abstract promises M5 there. The last step on the routed database
(``flow/pin_metal.tcl``) now gives each such net a wire of the layer's width
over its pin shape. The abstract and the timing are unchanged, and
``make lef-check`` passes on route_9.

Hand-off checks
---------------

The views are checked by the project's targets that ``make signoff`` runs
after the sign-off command (``make handoff`` and ``make hold-table``):

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Target
     - Result on route_9
   * - ``views-compare``
     - PASS 60 comparisons over 3 corners within 2 ps. The largest
       difference of a port is 1.10 ps (``port_tx_data[64]`` setup at SS).
   * - ``views-compare-bad``
     - fails as it must: ``FAIL slow axi input setup: axi_rdata[0] differs
       by -20.00 ps``
   * - ``lef-check``
     - PASS, 7 checks, 0 misses
   * - ``hold-table``
     - 144 passed, 0 failed. 6.55% hold cells, every row met.
   * - ``port-latency``
     - 30 rows. Interface registers within 19.0 ps of their clock's mean.
   * - ``pin-map``
     - 56 buses, every pin on an edge.

Release run
-----------

release_1 ran on a clean checkout of 318a3cb, placed beside the locked
limits so that the lock check compares them, with an empty HOME and a build
folder of its own. The flow and the views took about six minutes. The
sign-off command, with four jobs and the release bars, took 81 minutes
(drc and mutants last, at 4,855 s), and the project's checks and the two
netlist simulations another five. Excerpt of the sign-off log:

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 10 s
   PASS  lvs          7 of 7 items passed, 803 s
   PASS  slack        36 of 36 items passed, 1080 s
   PASS  ir           2 of 2 items passed, 2700 s
   PASS  drc          3 of 3 items passed, 4853 s
   PASS  mutants      2 of 2 items passed, 4855 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS figbird_wde: 30 passed; not applicable: frozen, antenna, levels, faults

The same run without the release bars in the working checkout (signoff_5)
gave the same verdict in 83 minutes, and ``make ci`` on a clean checkout of
318a3cb passed in 17 minutes (ci_10). The release build and the working
build of the same commit gave the same DEF, netlist and SPEF, and GDS files
that differ only in their date stamps.

Not checked
-----------

The view comparison leaves out the ports that the constraints time without
clock latency (the two asynchronous resets and three scan ports), since a
Liberty arc cannot express that. The abstract's obstruction covers the pins
on M4 and M5 too. A trial route of a small parent reached pins on three
edges, but it is not among the checks, and the supply pins were not joined
from a parent.
