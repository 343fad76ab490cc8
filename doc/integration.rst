Figbird-WDE integration notes
=============================

``figbird_wde`` is placed once for each engine of the adapter. Its west edge
faces the host bridge's AXI4 read port, its south edge the receive transport
block (descriptors) and the register fabric (AHB-Lite), and its east edge the
link layers of its eight phys. The host bridge's 288-bit completion bus
passes through the middle third from north to south on its way to the
receive DMA engine. The ports are specified in the Figbird-WDE interface
document. The figures in these notes come from release_1, the release run
of ``make signoff`` on release 1.0 (layout route_9), and each names the
check or make target that gives it. Release 1.1 changes one behaviour by an
ECO on that layout, and the section Release 1.1 below says what changed for
the adapter. Release 2.0 (released, layout pass_4), release 2.1 (four
mends at the ports, layout pass_6) and the pending store after it (layout
pass_7, not yet released) have sections of their own.


Pin map
-------

The die is 357.048 x 238.95 um. Pins are on M4 on the west and east edges and
on M5 on the north and south edges. Spans are pin centres, from the west end
of the north and south edges and from the south end of the west and east
edges (``make pin-map``).

.. list-table::
   :header-rows: 1
   :widths: 10 50 22 18

   * - Edge
     - Ports
     - Span
     - Layer
   * - West
     - ``axi_*``, 353 pins
     - 139.5 to 189.8 um
     - M4
   * - East
     - ``port_*``, 1,128 pins in eight bands, from north to south ports 0,
       2, 4, 6, 1, 3, 5 and 7
     - 1.6 to 223.3 um
     - M4
   * - East
     - ``link_rst_n``, ``link_clk``
     - 116.7, 116.7 um
     - M4
   * - North
     - ``scan_in[15:0]``, ``scan_en``, ``test_mode``
     - 109.0 to 118.9 um
     - M5
   * - North
     - ``pt_in[287:0]``, bit 0 at the west end
     - 123.4 to 233.6 um
     - M5
   * - North
     - ``scan_out[15:0]``
     - 243.8 to 349.9 um
     - M5
   * - South
     - ``ahb_*``, 98 pins, and ``desc_*``, 130 pins
     - 7.1 to 106.3 um
     - M5
   * - South
     - ``core_rst_n``, ``fab_clk``, ``core_clk``
     - 91.8, 107.4, 115.9 um
     - M5
   * - South
     - ``pt_out[287:0]``, bit 0 at the west end
     - 123.4 to 233.6 um
     - M5

The middle third of the north and south edges runs from 119.0 to 238.0 um,
so both pass-through buses lie inside it. Each bit has its ``pt_in`` and
``pt_out`` pins at the same x, 0.384 um apart. The detailed bands of the
east edge are given in the specification's floorplan section.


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
interface at the block's mean latency of that clock at each corner, within
the neighbour's own skew. The table gives that mean and the latency of the
registers that take an input or drive an output of each interface. It is
computed from the views (the final netlist, the SPEF and the constraints of
each corner) by ``make port-latency``, with the SDC's on-chip variation
derates and each latency taken midway between early and late.

.. list-table:: Clock latency in ps, mean of the clock and range of the interface's registers
   :header-rows: 1
   :widths: 16 12 12 20 20 20

   * - Interface
     - Clock
     - Side
     - SS
     - TT
     - FF
   * - Mean
     - core_clk
     -
     - 281.1
     - 223.4
     - 193.3
   * - Mean
     - fab_clk
     -
     - 284.8
     - 216.8
     - 180.4
   * - Mean
     - link_clk
     -
     - 224.4
     - 173.8
     - 147.4
   * - ``axi_*``
     - core_clk
     - in / out
     - 270.9 to 278.7
     - 216.3 to 222.1
     - 186.9 to 192.4
   * - ``desc_*``
     - core_clk
     - in / out
     - 270.9 to 273.7
     - 215.4 to 218.2
     - 186.1 to 189.2
   * - ``pt_*``
     - core_clk
     - in / out
     - 269.1 to 300.1
     - 212.9 to 242.2
     - 183.3 to 212.0
   * - ``ahb_*``
     - fab_clk
     - in / out
     - 283.1 to 285.9
     - 215.6 to 218.0
     - 178.8 to 181.8
   * - ``port_*``
     - link_clk
     - in / out
     - 213.2 to 237.6
     - 164.0 to 185.5
     - 138.4 to 159.9

Every interface register lies within 19.0 ps of its clock's mean at every
corner (the first pass-through stage at SS is the farthest), inside the
30 ps allowed for in the specification's edge budgets. Sign-off's own
extraction puts the means within 4 ps of the table (core_clk 281.3, fab_clk
286.2 and link_clk 228.1 ps at SS in release_1). The fab_clk mean lies
within 13 ps of the core_clk mean at every corner, so the same latency
serves both clocks at the south edge.

If the adapter cannot match the latency on an interface, the difference
comes out of that interface's budget. On the pass-through, where each end has
398 ps, a neighbour clocked at the clock port and not at the mean would leave
the block's outputs less than 50 ps.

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
       them until then. The receive transport block must drop
       ``desc_valid`` with it, and a descriptor that was offered but not
       taken is lost. Grants in flight are lost with their done entries,
       and every port is flushed after the reset, which closes its
       connection.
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
ordinary cycle. The two asynchronous resets reach their synchronizers within
941 ps of the pin, timed without clock latency, so the adapter only has to
keep their glitches out.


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


Power
-----

The block's supplies enter on its M9 straps, which must be fed by the
adapter's grid. The straps are 1.6 um wide and run north to south, a VDD and
a VSS strap in every 10.8 um, 33 of each, and each is a supply pin of the
LEF abstract. M8 and M9 over the block carry only supply, and the block uses
M1 to M7 for signals.

Sign-off computes the block's static drop with each rail fed over all of its
M9 pin shapes, as from an ideal grid above them. On the sign-off workload at
TT (``test=workload``, func mode, 0.7 V; power and ir checks of release_1)
the block draws 185.2 mW, an
average current of 265 mA, of which the memories take 134.6 mW. The drop
from the pins down is 0.75% on VDD (5.2 mV) and 0.81% on VSS (5.7 mV),
against the block's share of 2%. The drop in the adapter's grid above the
pins comes on top, and the adapter must allow for both in its own limit. The
memories' power comes from their Liberty only, so the current is an
estimate.


Test
----

The scan ports ``scan_en``, ``test_mode``, ``scan_in[15:0]`` and
``scan_out[15:0]`` are placed on the north edge, outside the pass-through.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Port
     - ``func`` mode
     - ``shift`` mode
   * - ``scan_en``
     - 0
     - 1
   * - ``test_mode``
     - 0
     - 1, which also forces the frame builders' clock gates on
   * - ``core_clk``, ``fab_clk``, ``link_clk``
     - their own clocks
     - scan_clk at 100 MHz on all three, in phase
   * - ``scan_in``, ``scan_out``
     - not used, ``scan_out`` follows the last flop of its chain
     - 3 ns in and out against scan_clk

Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. Each of the 16 chains
holds 1,503 flops (24,048 in all), and each flop passes its bit on through
its inverted output, so a chain of 1,503 flops inverts the data (the scan
flops of the kit have only QN). The chains are cut from one order, fab_clk
registers first, then core_clk and link_clk, so they change clock tree only
twice:

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Chain
     - Clock trees, from ``scan_in`` to ``scan_out``
     - Lockup latch
   * - 0
     - fab_clk, then core_clk
     - ``scan_lockup_0_1`` (``DLLx1``), on the fab_clk tree
   * - 1 to 13
     - core_clk
     - none
   * - 14
     - core_clk, then link_clk
     - ``scan_lockup_14_1`` (``DLLx1``), on the core_clk tree
   * - 15
     - link_clk
     - none

No chain ends on the first stage of a synchronizer or on a register that
launches a clock-domain crossing. ``make scan-shift`` shifts a pattern
through every chain of the final netlist and compares every bit. The exact
order of the flops in each chain is in the final netlist, which the
adapter's pattern generation reads.


Views
-----

The block is handed over as GDS, a LEF abstract, Liberty timing views of the
``func`` mode at SS, TT and FF, the final netlist, SPEF, and the constraints
of the ``func`` and ``shift`` modes. The LEF abstract, the Liberty views and
the two SDC files are committed in ``views/``. Each file's header names the
commit of the sources it was built from, and sign-off checks that the
committed files equal those that ``make signoff`` builds. The GDS, the
netlist and the SPEF of each corner are built by ``make signoff`` in
``build/flow/final`` and ``build/views`` (about seven minutes from synthesis
to GDS, and two for the views, with four to eight threads).

The LEF abstract covers M1 to M7 with obstructions over the whole core,
apart from the space around the pins, and carries the supply straps on M8
and M9 as pins. ``make lef-check`` compares it with the GDS and the DEF.

The Liberty views hold the block's clock insertion in their arcs, and each
corner was written in a session with only that corner's cell libraries
loaded. ``make views-compare`` reads each view back in a shell and compares
the worst setup and hold slack of every port with the flat netlist and its
SPEF at the same corner. Every port of the ``axi_*``, ``desc_*``,
``ahb_*``, ``pt_*`` and ``port_*`` groups agrees within 2 ps (the largest
difference is 1.1 ps, on a ``port_tx_data`` output at SS, where the 10 fF
load falls between two table points).

The views have these limits:

* The memory macros have a typical view only. Their delays are derated by
  10% at every corner, and the SS and FF figures of every path into or out
  of a memory are estimates.
* The clock-to-output arcs are written without the on-chip variation
  derates, which the adapter applies in its own timing. The setup and hold
  arcs hold the block's derates already.
* ``core_rst_n``, ``link_rst_n``, ``scan_in[15]``, ``scan_out[14]`` and
  ``scan_out[15]`` are constrained with ``set_max_delay
  -ignore_clock_latency`` (the resets, and the scan ports whose chain ends
  in another clock than the one they are timed against), which a Liberty
  arc cannot express. Their arcs in the views carry the insertion delay, so
  they differ from the flat netlist by up to 245 ps, with large slack either
  way. Time those ports from the flat netlist.
* The SDC files source the procedures that give the port budgets their
  reference register (``at_mean_arrival``), which come with the sign-off
  command.
* The abstract's obstruction on each layer covers the whole die, the pins
  on M4 and M5 included. A trial route of a small parent with OpenROAD
  reached pins on the west, east and south edges without violation, but a
  router that takes an obstruction over a pin strictly would find no access.
  The trial is not among the project's checks. Release 2.0's abstract leaves
  a channel at every pin (see Pin access in the abstract).


Release 1.1
-----------

Release 1.1 is release 1.0 with one change of behaviour, made as an ECO on
the routed layout of release 1.0. Pins, outline, power grid, clock trees and
the placement of every cell of release 1.0 are unchanged. In the walker, 85
cells replace 24, and their nets are routed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Change for the adapter
   * - Host reads of a failed grant
     - A grant that ends OPEN_REJECTED, LINK_RESET or HOST_ERROR gets no
       further host read once the block has recorded the failure. From the
       cause at the ports, at most 8,192 payload bytes of the grant are
       read, where release 1.0 read all of it (64,512 bytes of a 64 KB
       grant in the bench). A grant that fails while the block searches
       its SGL for the first byte reads nothing. The host bridge sees
       correspondingly less read traffic.
   * - Done entry of a failed grant
     - Posted once the reads of its planned frames have returned and the
       frames are discarded, about one host round trip after the failure,
       as in release 1.0 for the frames that were planned. A reject or link
       reset between a bad beat and the done entry can be reported instead
       of HOST_ERROR, as it could in release 1.0.
   * - LEF abstract and SDC
     - Unchanged but for the commit in their headers (``views/eco1`` at
       8eea267).
   * - Liberty views
     - Rebuilt from the ECO layout (``views/eco1`` at 8eea267). The arcs of the
       functional ports differ from release 1.0's by at most 0.22 ps at SS,
       0.14 ps at TT and 0.09 ps at FF, and those of the scan outputs by at
       most 1.87 ps (``scan_out[7]`` at SS).
   * - Netlist, GDS and SPEF
     - Rebuilt by ``make signoff`` at 8eea267 in ``build/eco1/flow/final``
       and ``build/eco1/views``.

Release 1.0 remains buildable from the same checkout, and ``make
signoff-1.0`` there signs it off alone.


Release 2.0
-----------

Release 2.0 keeps release 1.1's function at every port. Inside, 1,204 clock
gates take the place of most enable multiplexers, every memory clock pin is
gated by its memory's enable, and the scan chains follow the clock tree's
leaves. The block is laid out again on a smaller outline. Release 2.0 is
released (release_7, the release run of bd2430a). The figures in this section come from pass_4,
its closed layout (commit a1066f3, sign-off run with ``SIGNOFF PASS``), and
from the views that ``make views`` builds from its database, committed in
``views/`` at bd2430a. The pins are where pass_2 put them.

Outline and pins
~~~~~~~~~~~~~~~~

The die is 353.268 x 236.25 um (83,459 um2), and the core is inset by
1.08 um on every side. Pins are on M4 on the west and east edges and on M5
on the north and south edges, as before. Spans are pin centres, measured as
in the pin map above (``make pin-map``, pass_4). The shape of every pin is
in the LEF abstract.

.. list-table::
   :header-rows: 1
   :widths: 10 50 22 18

   * - Edge
     - Ports
     - Span
     - Layer
   * - West
     - ``axi_*``, 353 pins
     - 69.1 to 187.1 um
     - M4
   * - East
     - ``port_*``, 1,128 pins in eight bands, from north to south ports 0,
       2, 4, 6, 1, 3, 5 and 7
     - 1.6 to 220.9 um
     - M4
   * - East
     - ``link_rst_n``, ``link_clk``
     - 115.3, 115.4 um
     - M4
   * - North
     - ``scan_in[15:0]``, ``scan_en``, ``test_mode``
     - 109.0 to 117.6 um
     - M5
   * - North
     - ``pt_in[287:0]``, bit 0 at the west end
     - 121.5 to 231.8 um
     - M5
   * - North
     - ``scan_out[15:0]``
     - 241.2 to 346.2 um
     - M5
   * - South
     - ``ahb_*``, 98 pins, and ``desc_*``, 130 pins
     - 7.1 to 105.0 um
     - M5
   * - South
     - ``core_rst_n``, ``fab_clk``, ``core_clk``
     - 13.7, 106.2, 115.9 um
     - M5
   * - South
     - ``pt_out[287:0]``, bit 0 at the west end
     - 121.5 to 231.8 um
     - M5

The bands of the east edge span these heights:

.. list-table::
   :header-rows: 1

   * - Port
     - 0
     - 2
     - 4
     - 6
     - 1
     - 3
     - 5
     - 7
   * - From, um
     - 207.5
     - 179.2
     - 151.0
     - 122.8
     - 86.5
     - 58.2
     - 29.9
     - 1.6
   * - To, um
     - 220.9
     - 206.4
     - 164.5
     - 150.0
     - 99.9
     - 78.9
     - 43.3
     - 28.8

The middle third of the north and south edges runs from 117.8 to 235.5 um,
so both pass-through buses lie inside it. Each bit has its ``pt_in`` and
``pt_out`` pins at the same x, and the bits are 0.384 um apart.

Clock latency
~~~~~~~~~~~~~

The port budgets count from the block's mean clock arrival at its own
registers, as described under Clock latency at the ports. The table gives
that mean (``make port-latency`` on the views, with the derates and each
latency midway between early and late) and the clock tree path arcs of the
Liberty views, which give the earliest and the latest arrival of each clock
at the block's sequential cells for a rising edge of zero slew at the port,
without derates.

.. list-table:: Clock latency in ps, pass_4
   :header-rows: 1
   :widths: 14 34 17 17 18

   * - Clock
     - Figure
     - SS
     - TT
     - FF
   * - core_clk
     - mean at the registers
     - 286.9
     - 224.9
     - 192.3
   * - core_clk
     - Liberty clock tree path
     - 233.5 to 297.3
     - 184.1 to 239.4
     - 158.1 to 210.1
   * - fab_clk
     - mean at the registers
     - 292.0
     - 225.1
     - 189.5
   * - fab_clk
     - Liberty clock tree path
     - 277.6 to 294.7
     - 215.6 to 227.8
     - 182.4 to 192.4
   * - link_clk
     - mean at the registers
     - 222.1
     - 171.8
     - 145.2
   * - link_clk
     - Liberty clock tree path
     - 165.5 to 217.2
     - 134.0 to 176.7
     - 114.8 to 156.2

Every interface register lies within 15.7 ps of its clock's mean at every
corner (the ``port_*`` inputs at FF are the farthest), inside the 30 ps of
the edge budgets. The fab_clk mean lies within 6 ps of the core_clk mean at
every corner.

Pin access in the abstract
~~~~~~~~~~~~~~~~~~~~~~~~~~

The abstract covers M1 to M7 with obstructions over the whole die except a
channel at each signal pin, on the pin's own layer. The channel is the
pin's shape grown by 72 nm on the sides that face the inside and carried
out to the die edge, so that a wire from outside lands on the pin without
touching an obstruction of that layer. On M4 and M5 the pitch is 48 nm and
the minimum spacing plus the minimum width is 24 + 24 nm, but the kit's
spacing table asks 72 nm next to metal wider than 25 nm, and a router
spaces its wires from an obstruction as from wide metal. Where neighbouring
pins stand less than 144 nm apart, their channels join into one open strip
along the edge, 0.156 um deep (0.456 um at the pass-through pins, which are
0.384 um long). M8 and M9 are covered as before and carry the supply straps
as pins. ``make lef-check`` checks the channels and the coverage outside
them (pass_4: 2,324 channels, none blocked), and ``make lef-check-bad``
sees the check fail on every pin once M4 and M5 are covered again, as the
abstract writer leaves them.

The channels also hold the block's own wiring next to the pins, which the
abstract does not show: the pins' own wires (1,665 pieces), and 60 short
pieces of wire that touch no pin, 47 of them on M4 (``make lef-check``,
pass_4). A wire must therefore enter on the pin's own track and end on the
pin.

Changes for the adapter
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Change against release 1.1
   * - Outline
     - 353.268 x 236.25 um, from 357.048 x 238.95 um. The pins keep their
       edges and layers, and the east bands and the pass-through bits keep
       their order.
   * - Pin positions
     - Every band moved with the outline. The west band now spans 69.1 to
       187.1 um (139.5 to 189.8 um), ``core_rst_n`` moved from 91.8 to
       13.7 um on the south edge, and the east bands end at 220.9 um
       (223.3 um).
   * - Clock gates inside
     - The gates sit inside the trees, and ``test_mode`` turns every one of
       them on, so the shift mode clocks every register as before. Scan
       cannot test the gates' enables. The clock ports' loads in the SS
       view are 9.9 fF on ``core_clk`` (2.6 fF), 1.2 fF on ``fab_clk``
       (1.2 fF) and 13.3 fF on ``link_clk`` (15.0 fF).
   * - Clock latency
     - The means at SS, TT and FF rise by 5.8 and 1.5 ps on core_clk at
       SS and TT (1.0 ps lower at FF), rise by 7.2, 8.3 and 9.1 ps on
       fab_clk, and fall by 2.3, 2.0 and 2.2 ps on link_clk, so the
       adapter's trees must be balanced to the new means.
   * - Pin access
     - The abstract leaves a channel at every signal pin (above). Release
       1.1's abstract covered the pins.
   * - Scan chains
     - The flops of each chain are in a new order, by clock leaf, which
       the final netlist gives.
   * - Power
     - 105.7 mW at the sign-off workload at TT (185.2 mW), fed over M9
       straps of the same width and pitch, now 32 for VDD and 33 for VSS
       (33 each). The static drop is 0.68% on VDD and 0.74% on VSS
       (0.75% and 0.81%).


Release 2.1
-----------

Release 2.1 mends four faults of release 2.0 that cases at the ports showed
(design review, H1 to H4), on the same outline and pins. The block is laid
out again as pass_6, so its clock latencies and views are new, and the
views in ``views/`` are pass_6's. What changes for the adapter:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Change against release 2.0
   * - Window accesses
     - A context read through WINDOW_COMMAND waits at most three core
       cycles for a lock and never for a grant queue, the done queue or a
       port's credit, so DONE can always be read and the register bus is
       never held by the block's queues.
   * - Grants a port
     - A port holds up to three grants past the check, two queued and one
       in its park, before a further descriptor for it holds back the
       others (two in release 2.0).
   * - Done entries
     - A successful grant's entry is posted once the last word of its last
       frame has moved on ``port_tx_*``, about 230 ns later than in release
       2.0 for a 1 KB last frame and longer while ``port_tx_ready`` is low
       on that word. A core reset before then loses the entry, and a link
       reset before then gives LINK_RESET, so an OK entry always means every
       frame was sent to its end.
   * - Clock latency
     - The means of pass_6 (``make port-latency``) are 273.1, 214.1 and
       182.8 ps on core_clk at SS, TT and FF, 277.7, 213.1 and 178.5 ps on
       fab_clk, and 239.2, 189.9 and 164.0 ps on link_clk, and every
       interface register lies within 17.9 ps of its clock's mean. The
       adapter's trees must be balanced to these means.
   * - Read data
     - ``axi_rready`` now stays high through a read's back-to-back beats
       while the port's FIFO holds 16 words or more. Below that, as in
       release 2.0, a beat whose buffer write would meet the port's read
       cycle waits one cycle.
   * - Read tags
     - A frame takes its tag when its first read is issued on AR and
       returns it at its last beat, so with 24 tags the eight ports keep
       full rate up to a round trip of 1.30 us, whether the host
       interleaves the beats of different IDs or sends each read's beats
       back to back (see Known weaknesses for 25 tags).

Pending store (pass_7)
----------------------

Main after release 2.1 adds the pending store (specification, Pending
grants) and is laid out again from synthesis as pass_7, on a larger outline,
so its pins, clock latencies and views are new, and the views in ``views/``
are pass_7's. It is signed off but not yet released. What changes for the
adapter:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Change against release 2.1
   * - Outline
     - 379.836 x 252.72 um (95,992 um2), from 353.268 x 236.25 um. The
       pins keep their edges, layers and order.
   * - Pin positions
     - Every band moved with the outline (``make pin-map``, pass_7). The
       west band spans 93.2 to 203.6 um, the east bands 1.6 to 235.3 um
       with ``link_clk`` at 123.5 um, ``pt_in`` and ``pt_out`` 134.8 to
       245.0 um, and ``core_clk``, ``fab_clk`` and ``core_rst_n`` 122.0,
       115.0 and 114.0 um on the south edge.
   * - Clock latency
     - The register means (``make port-latency``, pass_7) are 298.0, 234.3
       and 200.7 ps on core_clk at SS, TT and FF, 301.5, 228.5 and
       189.8 ps on fab_clk, and 231.4, 183.5 and 158.3 ps on link_clk, and
       every interface register lies within 17.7 ps of its clock's mean.
       The adapter's trees must be balanced to these means.
   * - Descriptor stream
     - A port without credit no longer holds back descriptors for other
       ports while the stream keeps one descriptor in flight for each
       context (interface, Descriptor stream). A second descriptor of a
       context whose grant waits in the pending store holds the stream.
   * - Window writes
     - A window write of a context between the handshake of a passing
       descriptor and its done entry gives that grant either the old or the
       new destination, SGL and offset. Release 2.1 kept the old values.
   * - Power
     - 107.8 mW at the sign-off workload at TT (106.0 mW). The static drop
       is 0.69% on VDD and 1.01% on VSS.

Known weaknesses
----------------

These are listed in the specification's verification section. What each
means for the adapter:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Weakness
     - What it means for the adapter
   * - A port without credit holds back descriptors for other ports only
       when two descriptors of one context wait for it beyond its grant
       queue and park (release 2.2; before it, from the fourth descriptor
       for that port in release 2.1 and the third before).
     - A stream from targets that keep one XFER_RDY in flight for each
       write command never does it, whatever the number of commands
       waiting on a port (interface, Descriptor stream). A receive
       transport block that passes a second XFER_RDY of one command before
       the data of the first have been sent can stall the other seven
       ports while that port waits for credit.
   * - A failed grant still has the reads of its frames planned before the
       failure issued, up to 8,192 bytes after the cause (release 1.1; in
       release 1.0 every read of the grant).
     - Some host memory bandwidth is spent on data that reach no link.
   * - The frame of length 0 that ends a failed grant waits until the port
       holds no slot (and, before release 2.1, a free tag).
     - The failed grant's done entry comes once the port's planned frames
       have left their slots. It does not hold up the other ports.
   * - Built with 25 tags, the full-rate run gives 19.166 GB/s at a
       1.35 us round trip. It passes at 24 tags and from 26 to 32.
     - The 25th tag passes from port to port, one port a round trip, and
       three reads a port fall about 3% short at 1.35 us, so after a start
       or a pause the ports reach full rate one round trip apart. An
       adapter should build 24 tags, or 26 to 32.
   * - A frame whose bytes are all in the SGL is discarded as the short
       frame when the SGL ends exactly at its end before the grant ends.
     - The grant reports an SGL error that a longer SGL would not have
       given. Firmware should size the SGL to the grant.
   * - Thin timing margins: hold at FF of +1.2 ps in both modes, core clock
       skew 77.3 ps against 80, latest core register 346.9 ps against 350.
     - The views are signed off as they are, but any change to the
       block's layout can use these margins up, so it needs a full
       sign-off run.
   * - The scan chains are cut without regard to the clock tree's leaves,
       so 2.65% of the cell area is hold cells on shift paths.
     - None in function. The shift mode meets hold at every corner.
   * - Two mutants of the sign-off mutant check survive the testbench.
     - The mutant check passes. Neither changes any output in the bench's
       runs (see the specification), so neither is a fault that the adapter
       could see.
