Figbird-WDE integration notes
=============================

``figbird_wde`` is placed once for each engine of the adapter. Its west edge
faces the host bridge's AXI4 read port, its south edge the receive transport
block (descriptors) and the register fabric (AHB-Lite), and its east edge the
link layers of its eight phys. The host bridge's 288-bit completion bus
passes through the middle third from north to south on its way to the
receive DMA engine. The ports are specified in the Figbird-WDE interface
document.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Port
     - What the adapter provides
   * - ``core_clk``
     - 1.0625 GHz from the adapter core PLL.
   * - ``fab_clk``
     - 531.25 MHz, core_clk divided by two outside the block, with its
       rising edges aligned to rising edges of core_clk at the two ports.
       Paths between the two clocks are timed as synchronous paths, so the
       divider's phase must not move relative to core_clk after reset.
   * - ``link_clk``
     - 300 MHz from the SAS PHY reference, asynchronous to the other two.

Every register has a synchronous reset, so each clock must run while its
domain's reset is asserted.

Clock latency at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets are counted from the mean clock arrival at the block's own
registers of each clock, not from the clock port. The adapter's clock tree
must therefore deliver each clock to the neighbouring registers on every
interface of the block at the block's mean insertion delay of that clock,
within the neighbour's own skew. The block's insertion is at most 350 ps, and
its mean arrival at each corner is given in the clock tree run record and in
its timing views. The block keeps every register on a port path within 30 ps
of that mean.

If the adapter cannot match the latency on an interface, the difference
comes out of that interface's budget. On the pass-through, where each end has
398 ps, a neighbour clocked at the clock port and not at the mean would leave
the block's outputs less than 50 ps.

The fab_clk tree inside the block is delayed at its root to match the core
tree's insertion within 20 ps, so the same latency serves both clocks at the
south edge.


Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Requirement
   * - ``core_rst_n``
     - Asynchronous, active low, synchronized inside. It is also the ARESETn
       of the AXI read interface and the reset of the descriptor interface.
       The host bridge must drop every outstanding read of this block when
       it is asserted, and return no beat of a read issued before it. The
       block's outputs follow the reset through its synchronizer, so
       ``axi_arvalid``, ``axi_rready`` and ``desc_ready`` fall at the third
       core_clk edge after ``core_rst_n`` falls, and the bridge must ignore
       them until then. The
       receive transport block must drop ``desc_valid`` with it, and a
       descriptor that was offered but not taken is lost. Grants in flight
       are lost with their done entries, and every port is flushed after the
       reset, which closes its connection.
   * - ``ahb_hresetn``
     - The AHB-Lite HRESETn, asserted and released on fab_clk edges by the
       adapter. It is timed as a fab_clk input under the AHB budget and is
       not synchronized inside, so it must not come from an asynchronous
       source.
   * - ``link_rst_n``
     - Asynchronous, active low, synchronized inside. It is also the reset
       of the link layer behind ``port_*``. While it is asserted the link
       layer must abort any frame it has open, drop its OPEN requests and
       close its connections, so that after the reset both sides start
       with every port idle.

Each reset can be asserted alone, at any time, and the block recovers
without the others. ``core_rst_n`` and ``link_rst_n`` must stay low for at
least two cycles of the clock that synchronizes them, and every clock must
keep running through any reset, because the flush that follows each reset
needs both core_clk and link_clk. The first cycle after a reset is an
ordinary cycle.


Link layer
----------

The link layer behind ``port_*`` must keep these rules, which the block
relies on:

* it answers every OPEN request with exactly one accept or reject pulse,
  and sends neither at another time,
* it sends ``port_closed`` only while a connection is open, once for each
  connection, and sends to its end every frame whose first word was
  offered in or before the cycle of its own ``port_closed``,
* it takes a ``port_closed`` that crosses a rising ``port_close_req`` as the
  answer to it,
* it sends ``port_rrdy`` only while a connection is open,
* it takes and discards any word offered while no connection is open,
* it drops every connection, OPEN and frame while ``link_rst_n`` is low.

A frame that ends with ``port_tx_abort`` must be discarded by the link
layer.


Pass-through
------------

``pt_in`` enters in the middle third of the north edge and ``pt_out`` leaves
in the middle third of the south edge, in bit order from west to east, so the
host bridge and the receive DMA engine must line up with those bands. The two
register stages are inside the block, and the latency is exactly two core_clk
cycles from pin to pin. Each end has a budget of 515 ps outside. The stages
have no reset and no enable, so the bus is not valid for two cycles after the
adapter starts core_clk, and it carries its own qualifiers.


Test
----

The scan ports ``scan_en``, ``test_mode``, ``scan_in[15:0]`` and
``scan_out[15:0]`` are placed in the outer thirds of the north edge. In the
shift mode the adapter drives scan_clk at 100 MHz on all three clock ports
and holds ``scan_en`` and ``test_mode`` at 1, with every port held to 3 ns in
and out. In the functional mode ``scan_en`` and ``test_mode`` must be 0.
``test_mode`` also forces the frame builders' clock gates on.


Power
-----

The block's supplies enter on its M9 straps, which must be fed by the
adapter's grid. The straps are 1.6 um wide and run north to south, a VDD and
a VSS strap in every 10.8 um, and each is a supply pin of the block. Sign-off
computes the block's static drop with each rail fed over these pins. The block holds its own static drop to 2% of the supply from
those straps down, at about 162 mW (an estimate at TT). The drop in the
adapter's grid above them comes on top, and the adapter must allow for both
in its own limit. M8 and M9 over the block carry only supply, and the block
uses M1 to M7 for signals.


Views
-----

The block is handed over as GDS, a LEF abstract, Liberty timing views for
each corner, the final netlist, SPEF, and constraints for the ``func`` and
``shift`` modes. The timing views carry the block's clock insertion, which
the adapter uses when it balances the neighbouring registers.
