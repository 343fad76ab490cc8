# Figbird-WDE

Figbird-WDE is the SSP initiator write-data engine of a 24G SAS host bus
adapter. For each XFER_RDY or first-burst descriptor it reads the command's
I/O context, walks the prefetched scatter-gather list, reads the payload from
host memory over a 256-bit AXI4 read master, realigns it into a per-port
buffer and sends SSP DATA frames on eight 64-bit link streams, one for each
phy. It also carries the host bridge's 288-bit completion bus through two
register stages. The block is closed flat in ASAP7 as the single level
`figbird_wde`, at 1.0625 GHz, with 23 SRAM macros.

The design is routed to GDS and the sign-off command has been run on it in
full, in both modes and at SS, TT and FF. It is not signed off: the checks
that still miss are listed below and in `signoff/pending`.

![Routed layout of route_7, signal and clock wiring (make final-picture)](runs/layout.png)

## Targets and measured results

| Target | Required | Measured | Run |
| --- | --- | --- | --- |
| Throughput on the eight links | at least 19.2 GB/s | 19.202 GB/s | bench `test=workload`, signoff_3 |
| XFER_RDY to OPEN request | at most 6 core cycles | 4 | bench `test=latency`, signoff_3 |
| Full rate at the built tag count | 19.2 GB/s with 1.7 us round trip (NUM_TAGS 32) | passes (`test=round_trip`) | bench, signoff_3 |
| Memories | 23 macros, at least 29,000 um2 | 23 macros, 29132 um2 | placement check, signoff_3 |
| Setup, func mode, SS / TT / FF | met | +60.3 ps, +198.2 ps, +255.3 ps | slack check, signoff_3 |
| Hold, func mode, SS / TT / FF | met | +12.1 ps, +9.1 ps, +6.2 ps | slack check, signoff_3 |
| Setup, shift mode, SS / TT / FF | met | +4239.4 ps, +4382.9 ps, +4465.4 ps | slack check, signoff_3 |
| Hold, shift mode, SS / TT / FF | met | +7.5 ps, +2.3 ps, -5.0 ps (one scan input path) | slack check, signoff_3; open |
| Static IR drop | within 2% per rail | 3.62% VDD, 2.57% VSS (25.4 mV) | ir check, signoff_3; open |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | 25 scan enable pins over 0.32 ns, worst 0.386 ns | electrical check, signoff_3; open |
| Constraints, clocks, port skew | sdc, constrained, exceptions and clocks checks pass | passed on route_6 (signoff_2); in signoff_3 their audit timed out at 60 minutes | signoff_2, signoff_3; open |
| Power at the workload (TT) | (no target) | 185.7 mW, of which memories 134.5 mW | power check, signoff_3 |
| DRC and LVS | clean | 0 DRC violations in the windows checked, LVS passes | drc and lvs checks, signoff_3 |
| Routing | no violation, signals on M1 to M7 | 0 router violations, top signal layer M7 | routing check, signoff_3 |
| Coverage | 90% of lines and branches | 99.7% lines, 98.9% branches | coverage check, signoff_3 |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% and 85.0% | mutants check, signoff_3 |
| Clock skew with the memory pins | at most 80 ps in each domain | core 64.9, fab 21.2, link 62.0 ps | `make clock-report`, route_7 |
| Clock insertion, latest sink | at most 350 ps | core 303.8, fab 314.0, link 283.6 ps (SS, 5% late derate) | `make clock-report`, route_7 |
| fab tree against the core tree | within 20 ps | +15.8 ps | `make clock-report`, route_7 |
| Memory clock pins ahead of their registers | 30 to 40 ps | 10 to 50 ps; mean 24.6 (core), 33.3 (link) | `make clock-report`, route_7; open |
| Hold-repair cells | under 10% of standard-cell area | 5.34% (926 um2 against 17,349 um2 before hold repair) | `make hold-record`, route_7 |
| Hold at TT, project record | met | core +12.5, fab +10.2, link +6.1 ps | `make hold-record`, route_7 |
| SLVT share | at most 28% of cells | 1.52% (1,875 of 123,471) | `make cell-mix`, route_7 |
| Outline and starting utilization | about 3:2, 52% | 357.048 x 238.95 um (1.494), 52.4% | `make outline`, route_7 |
| Placed cells | about 50,000 | 90,624 after synthesis, 123,471 placed | signoff_3; open |
| Scan shift through every chain | passes | 16 chains of 1,499 flops, every bit | `make scan-shift`, route_7 |
| No control output unknown after reset | passes | 4,860 samples of 8 outputs, none unknown | `make reset-x`, route_7 |
| Final netlist against the RTL | proved | equiv and rtl pass | signoff_3 |

route_7 is the layout that the flow builds from commit f9f8003; signoff_3
is the sign-off command's full run on it, in both modes at SS, TT and FF,
and its main figures are recorded in `runs/signoff.csv`. ci_6 is `make ci`
on a clean checkout of f9f8003 with an empty HOME (passed in 17 minutes).
Timing and power figures rest on the memories' typical-only Liberty and
abstract views, so they are estimates for the memory paths. Runs are listed
in `runs/runs.csv`, with a record of each run that decided something.

## Open items

- Static IR drop: 3.62% on VDD and 2.57% on VSS in route_7 (limit 2%), worst
  at the FIFO macros by the east edge, where the regular M9 pitch leaves the
  last VDD strap 21 um from the core's edge; standard cells alone reach
  2.18% and 1.94%. Three changes of bumps and grid took VDD from 4.24% to
  3.62% (runs/route_1.rst, runs/route_6.rst). Open, in `signoff/pending`.
- Slew: 25 scan enable pins over the 0.32 ns limit at SS in route_7, behind
  x1 inverters that setup repair left on the scan_en net. The test_mode net,
  which failed the same way in route_6, passes since its drivers are sized
  up before global routing; scan_en needs the same. Open.
- Shift-mode hold: one path from `scan_in[15]` to the first flop of its chain
  misses by 5.0 ps at FF in route_7. Open.
- The sdc, constrained, exceptions and clocks checks passed on route_6
  (signoff_2), but their audit session timed out at 60 minutes in
  signoff_3 while other jobs loaded the machine; a check that cannot run
  fails, so they stand open until a rerun with the raised patience.
- Cell count: 90,624 cells after synthesis and 123,471 placed in route_7,
  against about 50,000 planned. Each of the 23,984 registers costs an
  inverter and most an enable multiplexer, since the kit's scan flops have
  only an inverted output and no enable (see the specification).
- Memory clock lead: the memories lead their registers by 10 to 50 ps, 25 of
  31 outside the planned 30 to 40 ps, and the core skew and fab offset have
  thin margins (specification, Clock plan).
- The known weaknesses listed in the specification's verification section,
  among them the partial fix of review case S2 and four surviving mutants.

## RTL freeze

The RTL is frozen at commit 6acf341. An RTL change after it needs a reason
from a report, a review finding or a failing test, recorded in `runs/`. One
change followed: the link half keeps a frame that an unsolicited close would
have lost while its grant reported OK (`runs/close_race.rst`).

## Using the repository

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, mutants and coverage
checks, the reference model's tests, synthesis, floorplan and placement with
the floorplan check, the equivalence of the placed netlist with the RTL, and
the early constraint check on the placed design.

`make signoff` builds everything from a clean checkout: synthesis,
floorplan, placement, clock trees, routing, the final database, DEF, GDS and
netlist, and the hand-off views in `build/views` (LEF abstract, Liberty and
SPEF for each corner, the final netlist and both modes' SDC). It then runs
the sign-off command and the project's own checks: clock skew and insertion
(`make clock-report`), the hold record (`make hold-record`), the SLVT share
(`make cell-mix`), the starting utilization and outline (`make outline`),
the scan shift simulation (`make scan-shift`) and the four-state reset check
(`make reset-x`). `make model` runs the protocol models (outside CI). A
stage of the flow is redone when the content of its inputs changes.

The project needs the machine's `signoff` command (the project's sign-off,
configured in `signoff/`), OpenROAD-flow-scripts with the ASAP7 platform,
OpenROAD and KLayout for the pictures and the GDS merge, Verilator and
Python 3. The synthesis, layout, simulation and equivalence tools and their
versions are listed in [tools/README.rst](tools/README.rst).

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level testbench, and the netlist benches for scan and reset |
| `model/` | Python reference model and Murphi protocol models |
| `constraints/` | SDC for the functional and shift modes |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and view scripts |
| `scripts/` | floorplan check, measurement scripts, scan chain trace, netlist fault copies |
| `tools/` | tool-specific scripts and settings |
| `signoff/` | sign-off configuration, limits and the pending list |
| `runs/` | run table and records |
