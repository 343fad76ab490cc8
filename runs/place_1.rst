Place 1: RVT taken by the placement repairs
===========================================

The first placement of the 93,381-cell netlist ran with LVT, SLVT and RVT
loaded, since the frame builders' clock gates are RVT cells. Synthesis uses
RVT for nothing else. The repairs during global placement and resizing then
turned most resized cells into RVT, and the core_clk paths at SS carried
slow RVT gates and buffers::

   1   21.0   82.3   59.5  376.0 v load_slew24184/Y (BUFx3_ASAP7_75t_R)
   1    2.0   34.4  111.3  487.3 v _134489_/Y (OR3x1_ASAP7_75t_R)

RVT is now barred from new and resized cells (``*_ASAP7_75t_R`` in the flow's
DONT_USE_CELLS), as it is in synthesis. The clock gates stay RVT.

.. list-table::
   :header-rows: 1

   * - Run
     - LVT
     - SLVT
     - RVT
     - core_clk WNS (ps)
     - core_clk TNS (ps)
     - Failing ends
     - Cell area (um2)
   * - place 1
     - 29.9%
     - 5.1%
     - 65.0%
     - -112.4
     - -26,791
     - 485
     - 16,371
   * - place 2
     - 95.6%
     - 4.4%
     - 8 cells
     - -175.8
     - -29,254
     - 315
     - 16,178

Timing is at the slow corner after detailed placement, with ideal clocks,
the SDC's 5% derates and uncertainty. Neither run repaired setup. Before any
setup repair the WNS moves by tens of picoseconds from one placement of the
same netlist to the next (-159 to -189 ps in the later runs), so the two
WNS figures say little about the libraries. The cell mix is what was fixed.
