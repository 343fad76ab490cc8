Clock trees (cts_1 to cts_5, route_1 to route_5)
===============================================

The plan asks for memory clock pins 30 to 40 ps ahead of the registers that
feed them, skew of at most 80 ps and insertion of at most 350 ps in each
domain with the macro pins included, and a fab tree within 20 ps of the core
tree. The tree builder of the router, left to itself, put the memories on
the register tree and clocked them 10 to 40 ps late (a trial build on the
placed design at c290bab):

.. code-block:: text

   core_clk mean 330.8 ps over 21,203 registers
   port[3].buffer.memory.macro/clk 337.9   walker.store[0].sge_ram.macro/clk 346.4
   port[0].fifo.macro/wclk         320.4   port[1].fifo.macro/rclk (link) 277.5 against 254.8

Hanging the pins on the built tree
----------------------------------

The first attempts (cts_1 to cts_4) took the memory clock pins off the nets
before the tree was built and hung each on a tree net after it, through a
buffer of its own, choosing the net by its arrival. Four faults showed up in
turn.

* A FIFO write clock sits behind its frame builder's clock gate, so only
  nets below the same gate may feed it (the script stopped at the first
  FIFO).
* Fed from the gate's own output, the extra wire slowed the x1 gate by
  147 ps, and the 580 registers behind it went to 520 ps. Hold repair then
  met 3,596 violating endpoints.
* Choosing by an estimate and correcting by one tree level oscillated: after
  three rounds pins ended from 107 ps early to 75 ps late.
* Timing every candidate showed why: a new branch of 120 um estimated at
  800 ps, because the placement estimate prices a net that the tree builder
  did not make as a signal net, far above what the M4 to M7 clock routing
  gives.

These attempts were dropped.

Clock tree path on the memories
-------------------------------

The tree builder balances each sink's clock tree path (insertion delay) from
its Liberty view against the registers. ``flow/macro_liberty.py`` writes
copies of the three memory views with a 35 ps clock tree path on each clock
pin, and the tree stage alone reads them (cts_5). The pins then arrived 17 to
46 ps ahead of their domain's register mean, and the timing arcs stay the
kit's.

The copies must not reach the later stages. In route_1 the global route stage
read them as well and took the memories for hardened blocks, and its design
repair buffered every net into or over them:

.. code-block:: text

   [INFO RSZ-9972] Found 17125 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 22408 buffers in 19702 nets.

With the kit's views from global routing on, the same repair inserted 10
buffers in 7 nets.

Fab tree
--------

The fab tree has 283 registers and came out at 123 ps against 310 ps for the
core tree. Delay buffers after the fab_clk port bring it to the core mean.
Each BUFx4f adds 12 to 15 ps, so 11 to 16 are needed. In route_3 the routed
core tree came out about 17 ps faster relative to the fab tree than the
placement estimate said, and the fab mean ended 18.9 ps late against a limit
of 20. route_5 stopped one buffer earlier, aiming 12 ps short of the core
mean: the fab mean then ended 4.0 ps late, but the core skew rose to 83.3 ps,
because the hold and setup repairs around the shifted fab tree moved the
routing of port[2]'s data-gate subtree, whose registers went from 304 to
312 ps. The settings of route_3 are kept, and both margins are listed as
thin in the specification.

Skew after routing
------------------

.. list-table:: Core tree at SS from the routed SPEF (project clock report)
   :header-rows: 1

   * - Run
     - Change
     - Registers (ps)
     - Memory pins (ps)
     - Skew with memories (ps)
     - Mean lead of memories (ps)
   * - route_1
     - first pass
     - 268.3 to 319.9, mean 281.2
     - 236.5 to 268.1
     - 83.4
     - 26.0
   * - route_2
     - non-default rule on every tree level above the leaves
     - 268.9 to 320.9, mean 281.9
     - 237.4 to 269.3
     - 83.5
     - 25.8
   * - route_3
     - clock gates sized from ICGx1 to ICGx3
     - 257.4 to 304.1, mean 272.7
     - 228.3 to 259.7
     - 75.7
     - 30.5
   * - route_5
     - as route_3, one fab delay buffer fewer
     - 258.4 to 312.2, mean 273.1
     - 228.9 to 259.7
     - 83.3
     - 30.8

The latest registers of route_1 were the 256-bit read registers behind the
builders' data gates (port[4] to port[7], up to 320 ps), whose gates reached
the clock at 206 to 222 ps and whose x1 outputs drove the subtree's trunk.
The wider rule on the trunk changed nothing. Sizing the 56 gates up to ICGx3
pulled those subtrees in by about 15 ps and brought the skew under 80 ps.
