# Figbird-WDE

Figbird-WDE is the SSP initiator write-data engine of a 24G SAS host bus
adapter. For each XFER_RDY or first-burst descriptor it reads the command's
I/O context, walks the prefetched scatter-gather list, reads the payload from
host memory over a 256-bit AXI4 read master, realigns it into a per-port
buffer and sends SSP DATA frames on eight 64-bit link streams, one for each
phy. It also carries the host bridge's 288-bit completion bus through two
register stages. The block is closed flat in ASAP7 as the single level
`figbird_wde`, at 1.0625 GHz, with 23 SRAM macros.

The design is routed to GDS and signed off: `make signoff` from a clean
checkout builds it and the sign-off command's full run, in both modes at SS,
TT and FF, ends in SIGNOFF PASS (signoff_4), and the project's own checks on
the same layout pass. The margins that remain are listed under Open items.

![Routed layout of route_8, signal and clock wiring (make final-picture)](runs/layout.png)

## Targets and measured results

| Target | Required | Measured | Run |
| --- | --- | --- | --- |
| Throughput on the eight links | at least 19.2 GB/s | 19.202 GB/s | bench `test=workload`, signoff_4 |
| XFER_RDY to OPEN request | at most 6 core cycles | 4 | bench `test=latency`, signoff_4 |
| Full rate at the built tag count | 19.2 GB/s with 1.7 us round trip (NUM_TAGS 32) | passes (`test=round_trip`) | bench, signoff_4 |
| Memories | 23 macros, at least 29,000 um2 | 23 macros, 29,132 um2 | macros check, signoff_4 |
| Setup, func mode, SS / TT / FF | met | +23.2 ps, +177.5 ps, +248.4 ps | slack check, signoff_4 |
| Hold, func mode, SS / TT / FF | met | +19.4 ps, +11.6 ps, +1.2 ps | slack check, signoff_4 |
| Setup, shift mode, SS / TT / FF | met | +4139.0 ps, +4312.1 ps, +4410.2 ps | slack check, signoff_4 |
| Hold, shift mode, SS / TT / FF | met | +11.7 ps, +11.3 ps, +1.2 ps | slack check, signoff_4 |
| Static IR drop | within 2% per rail | 0.75% VDD (5.2 mV), 0.81% VSS (5.7 mV), fed over the M9 pins | ir check, signoff_4 |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | 0 pins over; worst slew 0.233 ns at SS | electrical check, signoff_4 |
| Static nets' slew at SS, both modes | at most 0.32 ns | scan_en 134 ps, test_mode 100 ps, resets 129 and 89 ps | `make static-nets`, route_8 |
| Constraints, clocks, port skew | sdc, constrained, exceptions and clocks checks pass | all four pass; port register skew at most 39.8 ps against 47.1 ps (core, SS), clock slew 44.2 ps at TT | signoff_4 |
| Crossings | every crossing of a named scheme | 9 of 9 items pass | crossings check, signoff_4 |
| Power at the workload (TT) | (no target) | 185.2 mW, of which memories 134.6 mW | power check, signoff_4 |
| DRC and LVS | clean | 0 DRC violations in the windows checked, LVS passes | drc and lvs checks, signoff_4 |
| Routing | no violation, signals on M1 to M7 | 0 router violations, top signal layer M7 | routing check, signoff_4 |
| Coverage | 90% of lines and branches | 99.7% lines, 98.9% branches | coverage check, signoff_4 |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% and 85.0% | mutants check, signoff_4 |
| Clock skew with the memory pins | at most 80 ps in each domain | core 77.3, fab 18.4, link 59.6 ps | `make clock-report`, route_8 |
| Clock insertion, latest sink | at most 350 ps | core 346.9, fab 320.5, link 260.5 ps (SS, 5% late derate) | `make clock-report`, route_8 |
| fab tree against the core tree | within 20 ps | +2.9 ps | `make clock-report`, route_8 |
| Memory clock pins against their registers | up to 55 ps ahead, at most 10 ps behind, as restated in the specification | 51.5 ps ahead to 5.8 ps behind; memory paths +72.8 ps setup (SS), +3.1 ps hold (FF) at least | `make path-groups`, route_8 |
| Hold-repair cells | under 10% of standard-cell area | 6.40% (1,110 um2 against 17,339 um2 before hold repair) | `make hold-record`, route_8 |
| Hold at TT, project record | met | core +13.5, fab +9.0, link +16.4 ps | `make hold-record`, route_8 |
| SLVT share | at most 28% of cells | 2.05% (2,581 of 125,729) | `make cell-mix`, route_8 |
| Outline and starting utilization | about 3:2, 52%; die 84,500 to 86,200 um2 | 357.048 x 238.95 um (1.494, 85,317 um2), 52.4% | `make outline`, signoff_4 |
| Cells after synthesis | at most 100,000 | 89,531 | size check, signoff_4 |
| Scan shift through every chain | passes | 16 chains of 1,503 flops, every bit | `make scan-shift`, route_8 |
| No control output unknown after reset | passes | 4,860 samples of 8 outputs, none unknown | `make reset-x`, route_8 |
| Final netlist against the RTL | proved | equiv and rtl pass | signoff_4 |

route_8 is the layout that `make signoff` builds from a clean checkout of
commit 2007672; signoff_4 is the sign-off command's full run on it, in both
modes at SS, TT and FF (83 minutes with four jobs), and its figures
are recorded in `runs/signoff.csv`. The project's figures in the table come
from the reports that the same `make signoff` ran on route_8. ci_8 is `make
ci` on a clean checkout of 2007672 with an empty HOME (passed in 17
minutes). Timing and power figures rest on the memories' typical-only
Liberty and abstract views, so they are estimates for the memory paths. The
size planned at first, about 50,000 placed cells, was corrected by the trial
synthesis to about 90,600 synthesized and 123,500 placed cells (see the
specification), and route_8 holds 125,729 standard cells. Runs are listed in
`runs/runs.csv`, with a record of each run that decided something;
`runs/route_8.rst` gives the causes and fixes of this layout.

## Open items

Nothing is pending in `signoff/pending`. What remains is margin and the
specification's known weaknesses:

- Thin margins on route_8: hold at FF is +1.2 ps in both modes, the
  register-to-memory hold +3.1 ps, the core skew with the memory pins 77.3 ps
  against 80 and the latest core register 346.9 ps against 350. The clock
  trees move by 10 to 30 ps with any change of the placement
  (`runs/route_8.rst`), so a later change can use these up.
- The memory clock pins lie from 51.5 ps ahead to 5.8 ps behind their
  registers, not the 30 to 40 ps first planned; the specification restates
  the band with the memory paths' slacks as its reason (review finding R1).
- The known weaknesses listed in the specification's verification section:
  the partial fix of review case S2, reads still issued for a grant that has
  failed, a frame discarded as short when the SGL ends exactly at its end,
  and four surviving mutants.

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
floorplan, placement, clock trees, routing, the fixes and hold repair on the
routed database, the final database, DEF, GDS and netlist, and the hand-off
views in `build/views` (LEF abstract, Liberty and SPEF for each corner, the
final netlist and both modes' SDC). It then runs the sign-off command and the
project's own checks: clock skew and insertion (`make clock-report`), the
hold record (`make hold-record`), the SLVT share (`make cell-mix`), the
starting utilization and outline (`make outline`), the worst paths of each
path group with the memory clock pins (`make path-groups`), the scan shift
simulation (`make scan-shift`) and the four-state reset check (`make
reset-x`). `make static-nets` reports the routed slew of the static nets,
and `make ir-breakdown` and `make ir-picture` split a sign-off run's static
drop by layer and map it. `make model` runs the protocol models (outside
CI). A stage of the flow is redone when the content of its inputs changes.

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
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, routed-database fixes and view scripts |
| `scripts/` | floorplan check, measurement and report scripts, scan chain trace, netlist fault copies |
| `tools/` | tool-specific scripts and settings |
| `signoff/` | sign-off configuration, limits and the pending list |
| `runs/` | run table and records |
