First routed layout (route_0, route_1, signoff_1)
==================================================

The first pass took the placed design of ci_4 through the clock tree,
routing, the final stage and a full run of the sign-off command, at commit
ea2a87a with the working tree's sign-off configuration.

Pin access and macro spacing (route_0)
--------------------------------------

Global routing stopped before it began:

.. code-block:: text

   [ERROR DRT-0073] No access point for walker.store\[2\].sge_ram.macro/rd_out[0] (fakeram_256x64).
   4313 pins have none ... 4313 pins of blocks lie on no track of their layer

The memories' pins are on M4, whose tracks are 0.048 um apart from
y = 0.012 um, and a pin is centred 0.060 um above the macro's origin. The
floorplan put the origins on rows (0.27 um), and only every eighth row is on
the M4 pitch. The floorplan script now moves each memory to the nearest such
row that keeps it in the core (at most 1.35 um).

The next route ended with 18 spacing violations on M1 to M4 along the
shared edge of back-to-back memories, whose obstructions reach the edge and
stood 14 to 20 nm apart after the origins were snapped to the site. Those
memories now stand four sites (0.216 um) apart.

Memories taken for hardened blocks (route_1a)
---------------------------------------------

With the clock tree path copies of the memory views read by every stage,
design repair after global routing added 22,408 buffers (3.9% of the area)
and left 12,584 tracks of overflow on the adjusted capacity. A run of the
same repair in a session of its own with the kit's views added 10. The
copies now serve the tree stage alone (clock_tree.rst).

route_1 and the first sign-off run
----------------------------------

route_1 reached GDS with no router violation. The whole flow from the
floorplan took about 15 minutes. The sign-off command ran on it in 75
minutes with four jobs (signoff_1). It passed lock, design, bench, coverage,
size, equiv, rtl, structure, crossings, placement, macros, grid, routing,
antenna, lvs, corners and parasitics, and setup and hold in the functional
mode at SS, TT and FF. The misses:

.. code-block:: text

   fail hold/shift/FF: -0.044056 ns (at least 0), port[6].link.read_pointer_gray[6]$_DFF_P_/QN
        to port[6].builder.pointer_sync.capture[6]$_DFF_P_/D; 172 of 51296 endpoints miss
   fail slew/func/SS: 47 pins over; worst rebuffer3873/A 0.4743 ns (at most 0.32),
        port[0].builder.data_gate.gate_cell/SE 0.4741 ns (at most 0.32)
   fail drop/VDD: 4.2359 % (at most 2), 29.7 mV at port[6].fifo.macro (345.946, 169.44)
   fail drop/VSS: 2.623 % (at most 2), 18.4 mV at walker.store[0].sge_ram.macro (9.44, 215.184)
   fail final/test=core_reset: fails from seed1, seed2, seed3, ones: ... ERROR at 7991.443 ns:
        port 3 read at 0x7f0030004400 arlen 31 that no grant needs

* Shift-mode hold: with one clock on all three trees, the link-to-core
  crossings are timed for hold, and the link tree is about 50 ps shorter
  than the core tree. The functional constraints make those paths false for
  hold, so the flow never repaired them. The flow now runs a second hold
  repair in the shift mode (route_2).
* Slew on the test_mode net: the flow's constraints held test_mode at 0, and
  design repair leaves a net under case analysis unbuffered. The flow's copy
  of the constraints now leaves test_mode free, as it already left scan_en.
* Static drop: the worst points lie at the die's east and west edges, 25 to
  45 um from the nearest bump of their rail in a 50 um grid for each rail.
  The bumps are now in a 25 um checkerboard, so that each rail has a bump
  within about 18 um of any point (route_2).
* Gate-level simulation of test=core_reset: the test forgot the grants in
  flight at the edge at which it requested the core reset, but core_rst_n
  falls only at the next edge, so the engine may still have a read accepted
  at the request edge. In the final netlist a read was accepted at exactly
  that edge (the request fell at 7991.4 ns there, at 7795.7 ns in the RTL,
  where arvalid was low at that edge). The testbench now forgets the grants
  at the first edge that samples core_rst_n low, where neither the host
  model nor the descriptor source accepts anything. Reads before that edge
  are still matched to their grants, and a read after it still fails: a
  scratch copy of the host model that issued the last read again after the
  reset gave "port 3 read at 0x7f0030004400 arlen 31 that no grant needs".
  After the fix the final netlist of route_1 passed test=core_reset,
  link_reset and ahb_reset from three random starts and from all ones.

The clock report of the project measured 83.4 ps of core skew with the
memory pins (limit 80), which the clock tree record follows up.

.. list-table::
   :header-rows: 1

   * - Run
     - core_clk WNS at SS (ps)
     - Hold (ps)
     - Overflow
     - Router violations
     - Standard cells
   * - route_1
     - +43.7 (flow), func setup met at SS, TT and FF (sign-off)
     - func met at all corners; shift -44.1 at FF
     - 0
     - 0
     - 122,236 without fill and taps
