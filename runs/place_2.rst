Place 2 to 5: setup repair after global placement
=================================================

Without setup repair the placed netlist missed core_clk by 81 to 189 ps at
SS in every run. The stock flow repairs only slew, capacitance and fanout
before the clock tree, so setup repair was added to the resizing step
(flow/repair_place.tcl), ahead of detailed placement. In place 5 it sized
19,703 cells, took out 1,487 buffers and put in 1,058, for no net area.
Timing is at the slow corner with ideal clocks, the SDC's 5% derates and
uncertainty, and scan flops and clock gates in place.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS before repair (ps)
     - core_clk WNS (ps)
     - core_clk TNS (ps)
     - Overflow (tracks)
     - Cell area (um2)
   * - place 2
     - RVT barred, no setup repair
     - -175.8
     - -175.8
     - -29,254
     - not run
     - 16,178
   * - place 3
     - setup repair after resizing
     - -175.7
     - +68.9
     - 0
     - not run
     - 16,185
   * - place 3, density 0.70
     - PLACE_DENSITY 0.70 instead of 0.55
     - -189.2
     - +88.8
     - 0
     - 426, 0.2% of the die over 100%
     - 16,137
   * - place 4
     - rows snapped to keep the row channel at 15 um
     - -159.0
     - +40.2
     - 0
     - 283, 0.1% of the die over 100%
     - 16,154
   * - place 5
     - pass-through regions end 2 um from the snapped rows
     - -81.5
     - +67.9
     - 0
     - 464, 0.2% of the die over 100%
     - 16,156

The denser placement gained no more than the spread between runs (+40 to
+89 ps), and its overflow lies between those of places 4 and 5, which
differ only in the regions. With no clear gain PLACE_DENSITY stays at 0.55.
Place 5, built by the scripts as they stand, is the reference.

Place 5
-------

.. list-table::
   :header-rows: 1

   * - Group
     - WNS (ps)
     - TNS (ps)
   * - core_clk
     - +67.9
     - 0
   * - fab_clk
     - +346.5
     - 0
   * - link_clk
     - +1,110.0
     - 0
   * - core and link crossings (max delay)
     - +323.9
     - 0

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Placed cells without taps
     - 106,579
   * - Cells, taps and macros over the core
     - 54.1%
   * - LVT, SLVT of the cells
     - 98.3%, 1.7%
   * - Port buffers added by the flow
     - 755 inputs, 1,504 outputs
   * - Scan chains
     - 16 of 1,474 to 1,475 flops, 2 lockup latches
   * - Global route overflow
     - 464 tracks on 445 gcell edges, most on M6 and M4
   * - Tightest gcell
     - (246.2, 114.0) um, 105%, where the row channel meets channel B

The placement is shown in placement.png as a density map.

What limits timing
------------------

After global placement of place 4 the failing paths ran into the
scheduler's one-cycle issue decision or into the walker's grant queue. The
worst into the scheduler::

   Startpoint: scheduler.open_destination[193]$_DFFE_PP_
   Endpoint: scheduler.port[6].credit_used[7]$_DFF_P_
    25.8   40.5  373.5 ^ _103322_/Y (INVx3_ASAP7_75t_SL)
    44.8   66.7  526.8 ^ rebuffer9705/Y (BUFx3_ASAP7_75t_SL)
     1.7  230.6  757.5 ^ _135512_/Y (AND3x1_ASAP7_75t_SL)
                -207.2   slack (VIOLATED)

The registers on these paths are placed far apart:

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - x at 10%, 50% and 90% of them (um)
   * - ``scheduler.open_destination``
     - 512
     - 328.7, 344.5, 350.4
   * - ``walker.grant_entry``
     - 3,248
     - 32.3, 102.1, 345.5
   * - ``scheduler.port[*].head_entry``
     - 8
     - 124.4, 128.2, 132.4
   * - ``scheduler.work_slot``
     - 24
     - 117.4, 122.5, 129.2

``scheduler.open_destination`` also feeds the link halves' ``open_addr``
registers, so the placer puts it at the east edge beside the port pins. The
compare of each port's head grant destination (``walker.grant_entry``, west
and centre) with the open destination (east) feeds the issue choice and the
credit decrement in the same cycle, about 240 um of wire each way, with nets
of 45 and 26 fF. The worst into the grant queue (-208 ps) runs from
``contexts.check_word[25]`` through nine inverters to
``walker.grant_entry[1991]``, because the checked context fans out to grant
queue flops spread over the whole width. Setup repair closes both at
placement, but in place 4 the worst path after repair still had three nets
of 16 to 18 fF, and the clock tree, the wires and hold repair are still to
come.

The RTL can remove the first cause by registering the destination match
before the issue cycle, or by keeping the scheduler's copy of the open
destination apart from the one that drives the link halves. The second
needs the grant queue entries kept together, or the context fields
registered once more before they fan out to the ports' queues.

In place 5 after repair the worst core_clk path (+67.9 ps) is logic depth
rather than wire. It starts at the synchronized credit count
``scheduler.port[4].status_crossing.data_out[11]`` and passes seven XOR
gates of the Gray to binary conversion, two full adders and a compare into
``scheduler.port[4].credit_used_gray[6]``, arriving at 820 ps of 888.

Early sign-off run
------------------

``signoff run signoff/figbird_wde.toml --early build/flow/figbird_wde_placed.def``
on place 5 gave SIGNOFF PARTIAL with lock, placement (taps of all 106,579
cells), exceptions, constrained and sdc passing, in 9.5 minutes::

   PASS  exceptions   3 of 3 items passed, 558 s
   PASS  constrained  19 of 19 items passed, 560 s
   PASS  sdc          24 of 24 items passed, 564 s

Not checked or open
-------------------

* The placed design has 106,579 cells without taps, above the ceiling of
  100,000 cells in the limits, and synthesis gave 93,381. The register count
  (23,599) is the cause, and the flow adds 2,259 port buffers.
* The setup repair of place 5 also put 41 buffers on 20 hold ends at port
  buffer write pins, on ideal clocks. Hold is not judged before the tree.
* No IR drop analysis was run, and no layout rule deck was run on the grid.
* The reports rest on the macros' typical-only Liberty with a 10% derate, so
  every figure is an estimate.
