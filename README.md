# Figbird-WDE

Figbird-WDE is the SSP initiator write-data engine of a 24G SAS host bus
adapter. For each XFER_RDY or first-burst descriptor it reads the command's
I/O context, walks the prefetched scatter-gather list, reads the payload from
host memory over a 256-bit AXI4 read master, realigns it into a per-port
buffer and sends SSP DATA frames on eight 64-bit link streams, one for each
phy. It also carries the host bridge's 288-bit completion bus through two
register stages. The block is closed flat in ASAP7 as the single level
`figbird_wde`, at 1.0625 GHz, with 23 SRAM macros.

The design is not signed off. The flow currently ends at detailed
placement: clock trees, routing, the GDS and the sign-off run in every mode
and corner are still to come, and the cell count is well above the planned
50,000 (see below).

![Placement density of the first full placement (place_5)](runs/placement.png)

## Targets and measured results

| Target | Required | Measured | Run and commit |
| --- | --- | --- | --- |
| Throughput on the eight links | at least 19.2 GB/s | 19.202 GB/s | bench `test=workload`, sign-off bench check, ci_4, 0c5e7c8 |
| XFER_RDY to OPEN request | at most 6 core cycles | 4 | bench `test=latency`, ci_4, 0c5e7c8 |
| Full rate at the built tag count | 19.2 GB/s with 1.7 us round trip (NUM_TAGS 32) | 19.202 GB/s | bench `test=round_trip`, ci_4, 0c5e7c8 |
| Memories | 23 macros, at least 29,000 um2 | 23 macros, 29,132 um2 (LEF outlines) | placement, ci_4, 0c5e7c8 |
| Placed cells | about 50,000 | 90,647 after synthesis, 103,821 placed | ci_4, 0c5e7c8; open, see below |
| core_clk setup after placement (SS, ideal clocks, 5% OCV, scan in) | WNS no worse than -47 ps | +53.2 ps (fab_clk +372.1, link_clk +963.8) | ci_4, 0c5e7c8 |
| Outline | 3:2, 52% starting utilization | 357.048 x 238.95 um (1.494), 52.2% | floorplan_1, place_5 |
| Setup and hold in both modes, SS/TT/FF | met | not run (no clock tree or routing yet) | open |
| Clock skew and insertion | 80 ps, 350 ps per domain | not run | open |
| Hold-repair area | under 10% of cell area | not run | open |
| SLVT share | at most 28% of cells | 2.4% after synthesis (2,212 of 90,624 cells) | ci_4 (synthesis), 0c5e7c8 |
| Signal layers | M1 to M7, M8 and M9 for power | placement and grid only | open |
| Static IR drop | within 2% per rail | not run | open |
| Equivalence, placed netlist against RTL | proved | EQUIVALENT | `make equiv-placed`, ci_4, 0c5e7c8 |
| Mutants | 26 of 30, 14 of 20 in control | passed, 4 survivors listed in the specification | sign-off mutants check, ci_4, 0c5e7c8 |

ci_4 is the CI target (`make ci`) run on a clean checkout of commit 0c5e7c8 with an empty HOME; it passed in 22 minutes. Its rows are in runs/runs.csv.
Timing figures rest on the macros' typical-only Liberty and are estimates.

## Open items

- The cell count: the first full synthesis gave 93,381 cells with 23,599
  registers, near twice the estimate. Each register costs an inverter,
  because the kit's scan flops have only an inverted output, and most an
  enable multiplexer, because the kit has no enable flop. The tag count does
  not move it (a tag is only a count), so NUM_TAGS stays at 32. The
  specification discusses what could reduce it.
- Clock trees, routing, GDS, hand-off views and the full sign-off run.
- The known weaknesses listed in the specification's verification section.
- RTL freeze has not been declared.

## Using the repository

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench and mutants checks, the
reference model's tests, synthesis, floorplan and placement with the
floorplan check, the equivalence of the placed netlist with the RTL, and the
early constraint check on the placed design. `make model` runs the protocol
models (outside CI). `make signoff` places the design and runs the full
sign-off.

The project needs the machine's `signoff` command (the project's sign-off,
configured in `signoff/`), OpenROAD-flow-scripts with the ASAP7 platform,
Verilator and Python 3. The synthesis, layout, simulation and equivalence
tools and their versions are listed in [tools/README.rst](tools/README.rst).

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | Python reference model and Murphi protocol models |
| `constraints/` | SDC for the functional and shift modes |
| `flow/`, `scripts/` | floorplan, power grid, scan, placement, floorplan check |
| `tools/` | tool-specific scripts and settings |
| `signoff/` | sign-off configuration and limits |
| `runs/` | run table and records |
