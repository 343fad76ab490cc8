Floorplan 1: outline, macros, pins and grid
============================================

The outline was sized from the first synthesis of the complete RTL, which
gave 91,840 cells, 23,599 of them registers, and 41,976.1 um2 with the
macros. With scan flops that is 14,564 um2 of standard cells, half as much
again as the 9,500 um2 of the plan, so the core grew in both directions and
kept its 3:2 shape.

Outline
-------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Standard cells, synthesis
     - 41,976.1 - 29,132.3 = 12,843.8 um2
   * - Scan twins, 23,599 x (0.3645 - 0.2916) um2
     - 1,720.4 um2
   * - Macros
     - 29,132.3 um2
   * - Cells and macros
     - 43,696.5 um2
   * - Core at 52%
     - 43,696.5 / 0.52 = 84,031.7 um2
   * - Height at 3:2
     - (84,031.7 / 1.5) ^ 0.5 = 236.69 um, 877 rows of 0.27 = 236.79 um
   * - Width
     - 84,031.7 / 236.79 = 354.88 um, 6,572 sites of 0.054 = 354.888 um
   * - Core
     - 354.888 x 236.79 um = 84,033.9 um2, ratio 1.499
   * - Die, 1.08 um margin
     - 357.048 x 238.95 um
   * - Strips
     - (236.79 - 2 x 84 - 15) / 2 = 26.9 um
   * - West region
     - 354.888 - (4 x 33.25 + 3 x 20) = 161.9 um

The runs used the next synthesis (93,381 cells, 42,111.3 um2 with the
macros, the same registers), which fills this core to 52.2%. The figures are
in flow/config.mk as DIE_AREA and CORE_AREA.

Macros
------

flow/floorplan.py writes the floorplan script, which finds each macro by its
master and instance path (``port[p].buffer``, ``port[p].fifo``,
``contexts``, ``walker``) and places it FIRM on the row and site grid.

.. list-table::
   :header-rows: 1

   * - Macros
     - Place (lower left, core coordinates)
     - Orientation
   * - Port buffers 0, 1
     - column 1, x 181.9, north row y 126.1 and south row y 27.0
     - R0, pins west to channel A
   * - Port buffers 2, 3
     - column 2, x 215.1
     - MY, pins east to channel B
   * - Port buffers 4, 5
     - column 3, x 268.4
     - R0, pins west to channel B
   * - Port buffers 6, 7
     - column 4, x 301.6
     - MY, pins east to channel C
   * - FIFOs
     - centred in the channel beside their buffer, two stacked in channel B
     - facing their buffer
   * - Context RAMs
     - south-west, y 20, pairs facing a 20 um channel
     - MY, R0, MY
   * - SGE RAMs
     - north-west against the top edge, pairs facing 20 um channels
     - MY, R0, MY, R0

Even ports sit in the north row. The rows are snapped so that the row
channel keeps 15.09 um. Rows are cut 2 um from every macro, and row pieces
shorter than 14 um are dropped by the tap insertion, since they would get no
tap. That removes the slivers between the FIFOs and the buffers. The
pass-through registers are held by exclusive regions in the middle third of
the north and south strips (x 118.3 to 236.6 um, about 25 um deep, ending 2 um
from the buffers).

Pins
----

Pins stand on M4 on the west and east edges and on M5 on the north and
south edges, 48 nm tracks, with the placer's spacing of two tracks.

.. list-table::
   :header-rows: 1

   * - Group
     - Edge and span (um)
     - Pins
     - Places
     - Use
   * - AXI
     - west, 69.1 to 189.9, between the RAM rows
     - 353
     - 1,258
     - 28%
   * - Descriptors, AHB, ``core_rst_n``
     - south, 7.1 to 106.4
     - 229
     - 1,034
     - 22%
   * - ``core_clk``, ``fab_clk``
     - south, 107.4 to 117.4
     - 2
     - 104
     - 2%
   * - ``pt_in`` and ``pt_out``
     - north and south, 123.4 to 233.6, every eighth track
     - 288 each
     - 288
     - fixed
   * - Port bands, north half
     - east, four bands of 27.6 from 124.1 to 237.4
     - 141 each
     - 287
     - 49%
   * - Port bands, south half
     - east, four bands of 27.6 from 1.6 to 115.1
     - 141 each
     - 287
     - 49%
   * - ``link_clk``, ``link_rst_n``
     - east, 116.6 to 122.6, at the row channel
     - 2
     - 62
     - 3%
   * - ``scan_in``, ``scan_en``, ``test_mode``
     - north, 108.5 to 118.9, east of the SGE RAMs
     - 18
     - 108
     - 17%
   * - ``scan_out``
     - north, 243.7 to 350.0
     - 16
     - 1,107
     - 1%

``pt_in[i]`` and ``pt_out[i]`` share one x, so the neighbours above and
below line up bit for bit. The bands serve ports 0, 2, 4, 6, 1, 3, 5 and 7
from north to south.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch of a VDD and VSS pair (um)
     - Joins
   * - M1, M2
     - 0.018
     - rails on every row
     - M1 to M2, M2 to M5
   * - M5
     - 0.12
     - 5.4
     - M5 to M6, macro M4 pins to M5
   * - M6
     - 0.288
     - 5.4
     - M6 to M9, stacked, cut pitch 0.114
   * - M8
     - 1.6
     - 21.6, in the gaps between M6 pairs
     - M8 to M9, cut pitch 0.114
   * - M9
     - 1.6
     - 21.6
     - block pins

M7 carries signals, so the M6 straps reach the mesh through stacked vias.
One cut pitch of 0.114 um serves the whole stack, because it clears the V8
rule and with it the closer V6 and V7 spacing. pdngen widens the V6 arrays
itself (PDN-9520). Had the M8 straps lain over the M6 straps, the stacked
vias of the other net would have been dropped there. Global routing of the
placed design sees 1,540,755 track units on M7 against 2,114,132 on M5.

Checks
------

scripts/check_floorplan.py reads the placed DEF, the LEF files and
flow/config.mk, and holds them to the outline, the macro columns, rows,
orientations and keep-outs, the pass-through regions, the pin edges and
bands, the routing layers and the scan chains. On the placed design of
place 5 it gave ``11499 passed, 0 failed``. With port buffer 2 turned from
MY to R0 in a copy of that DEF it failed as it should::

   FAIL port buffer 2 is turned N, so its pins face the wrong channel
   FAIL FIFO 2 is not in the channel beside its buffer
   FAIL FIFO 2 does not face its buffer
   11496 passed, 3 failed

Not checked
-----------

The static drop was not analysed. pdngen reports PDN-0178 (remaining
channels on M6) in bands between the M8 straps. The router's connectivity
check of both supply nets on the placed design of place 5 found every shape
connected, but the warning was not traced further. The vias of the stack were
not run through the layout rule deck.
