Grid vias, FIFO straps and the full sign-off run (route_6, signoff_2)
=====================================================================

The sign-off DRC of route_1 found two rules broken by the power grid's
stacked vias from M6 to M9:

.. code-block:: text

   fail rule/M7.W.2: 229 of 'Max. horizontal width of M7 : 640nm' at (91.48, 23.19) ...
   fail rule/V6.S.1-2-3: 2491 of 'Min. spacing between V6 : 45nm' at (91.32, 28.48) ...

A stacked via leaves on M7 a pad as wide as the M9 strap over it (1.6 um),
and M7 allows 0.544 um at most. Its V6 bar cuts stood on the default pitch of
0.322 um, 34 nm apart. The grid now reaches the mesh through M7 straps of
0.544 um under the M9 straps, centre on centre, with the V6 cuts on a
0.34 x 0.08 um pitch (48 nm apart) and V8 on 0.114 um. The M7 straps take
about 5% of M7's tracks.

The static drop of route_1 peaked at the FIFO macros (4.15% on VDD), which
are 8.36 um wide, so that only one or two core M5 straps of each net crossed
their M4 supply pins. The FIFOs now have M5 straps of their own at a 1.08 um
pitch. The bumps moved from a 50 um grid for each rail to a 25 um
checkerboard, which alone took the drop from 4.24% to 4.15% on route_1.

route_6 reached GDS from the floorplan in about 15 minutes, with no router
violation and a worst setup slack of +39.8 ps in the flow. The project's
checks on it (make reports):

.. code-block:: text

   core_clk    21212     21189     23   720    240.4    280.6    303.9   63.5
   fab_clk       283       283      0    27    293.0    295.7    314.1   21.2
   link_clk     2522      2514      8   224    223.2    271.8    286.2   63.0
   fab_clk register mean against core_clk's: +15.1 ps (limit 20)
   all                    11347      930.0     5.36
   SLVT       1883    1.52%
   floorplan, with scan flops (judged)   14929.2    29132.3      206.4    52.4%

The sign-off command ran on route_6 in 86 minutes with four jobs
(signoff_2, at commit 6e422a4 with route_6 built from a269697). It passed
24 checks, among them lvs, drc (no violation in the 173 windows that it
drew; 91,705 markers in 15 rules that stock blocks break too are not
judged), routing, equiv, rtl, gatesim with the fixed testbench, clocks,
crossings, setup in both modes and hold in the functional mode at SS, TT
and FF. The drc row of the pending list was stale and failed as such. The
misses:

.. code-block:: text

   fail slew/func/SS: 34 pins over; worst port[3].builder.gate.gate_cell/SE 0.4397 ns (at most 0.32),
        load_slew36855/A 0.4362 ns (at most 0.32)
   fail hold/shift/FF: -0.003844 ns (at least 0), scan_in[15] to port[1].link.frame_read_pointer[1]$_DFF_P_/SI;
        1 of 51296 endpoints miss
   fail drop/VDD: 3.6219 % (at most 2), 25.4 mV at port[7].fifo.macro (345.946, 70.08)
   fail drop/VSS: 2.567 % (at most 2), 18 mV at port[7].fifo.macro (345.946, 70.08)

* The slow pins are all on the test_mode net, which reaches the test enables
  of the 56 clock gates through a chain of x1 inverters that setup repair
  left during placement. Its routed slew was above the global route's
  estimate, and a slew and load margin of 20% in the design repair after
  global routing added no buffer to it (route_7a). route_7 sizes every
  buffer and inverter of the net up to x4 before global routing.
* The shift-mode hold miss is one scan input to the first flop of its
  chain, 3.8 ps at FF. Raising the shift-mode hold margin of the flow from 10
  to 20 ps put 19,514 hold buffers into the chains (route_7a), so the margin
  stays at 10 ps.
* The static drop: the FIFO macros' own straps took the worst VDD drop from
  4.15% to 3.62%. It is still at the FIFOs in channel C by the east edge,
  where the regular M9 pitch leaves the last VDD strap 21 um from the core's
  edge. Standard cells alone reach 2.18% on VDD (a cap cell at the east edge)
  and 1.94% on VSS.

.. list-table:: route_6 at sign-off
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, func, SS / TT / FF
     - +47.1 / +195.3 / +250.8 ps
   * - Hold, func, SS / TT / FF
     - +10.7 / +8.1 / +5.3 ps
   * - Hold, shift, SS / TT / FF
     - +8.9 / +2.3 / -3.8 ps
   * - Static drop, VDD / VSS
     - 3.62% / 2.57%
   * - Power at the workload (TT)
     - 185.6 mW, of which the memories 134.5 mW
   * - Placed cells, utilisation
     - 123,917, 56.6%

CI (``make ci``) on a clean checkout of 6e422a4 with an empty HOME passed in
16 minutes (ci_5). Its placement met core_clk at SS by +63.0 ps with ideal
clocks on the floorplan with memory origins on the M4 pitch.
