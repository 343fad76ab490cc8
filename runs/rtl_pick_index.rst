Round-robin picks that never served ports 4 to 7
================================================

The first placement that CI made from a clean checkout (commit 3ec8d85)
closed core_clk at +57.5 ps after detailed placement, and its netlist was
proved equal to the RTL. The same RTL failed every testbench run in the
four-state simulator: after the first four grants, ports 4 to 7 got no host
reads.

The walker's and the prefetcher's round-robin picks indexed their request
vectors with ``3'(int'(last) + step)``. The size cast keeps the sign of the
``int``, so a target of 4 to 7 became -4 to -1 and read past the end of the
vector. Verilator took the three bits as unsigned and passed. The simulator
gave an unknown, and synthesis, which may choose any value there, built no
path that picks ports 4 to 7. Synthesis warned of both reads::

   Warning: [SV-276] rtl/wde_sge_walk.sv:231: this read of eligible can pass the end of [7:0]
   Warning: [SV-276] rtl/wde_prefetch.sv:245: this read of address_valid can pass the end of [7:0]

The equivalence proof could not see the fault, because the reference held
unknown values at those reads and the check takes an unknown of the
reference as free.

Commit 6acf341 adds the step as a three-bit unsigned value
(``last + 3'(step)``), which is always in range. Synthesis no longer warns,
and all twelve testbench runs pass in both simulators.

.. list-table::
   :header-rows: 1

   * - Commit
     - Synthesized cells
     - Registers
     - Four-state testbench runs passing
   * - 3ec8d85
     - 89,848
     - 23,955
     - 0 of 12
   * - 6acf341
     - 90,647
     - 23,984
     - 12 of 12

The cell count rose by 799, mostly the pick logic for ports 4 to 7 that the
first netlist had left out.

The CI runs ci_1 (commit 3ec8d85) and ci_2 (commit f2a7a32, with the fix)
ran the whole CI target on a clean checkout. Placement timing is at the slow
corner with ideal clocks, the SDC's derates and uncertainty, and scan in.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Synthesized cells
     - Placed cells
     - core_clk WNS (ps)
     - fab_clk WNS (ps)
     - link_clk WNS (ps)
     - CI time
   * - ci_1
     - 3ec8d85
     - 89,848
     - 102,839
     - +57.5
     - +276.7
     - +936.2
     - 25 min 45 s
   * - ci_2
     - f2a7a32
     - 90,647
     - 103,821
     - +53.2
     - +372.1
     - +963.8
     - 27 min 10 s

The later CI runs ci_3 (commit efb7e60, which adds the supply connectivity
check after detailed placement) and ci_4 (commit 0c5e7c8, testbench
additions) placed the same netlist with the same result as ci_2, and both
supply nets were reported fully connected.
