# Figbird-WDE

Figbird-WDE is the SSP initiator write-data engine of a 24G SAS host bus
adapter. For each XFER_RDY or first-burst descriptor it reads the command's
I/O context, walks the prefetched scatter-gather list, reads the payload from
host memory over a 256-bit AXI4 read master, realigns it into a per-port
buffer and sends SSP DATA frames on eight 64-bit link streams, one for each
phy. It also carries the host bridge's 288-bit completion bus through two
register stages. The block is closed flat in ASAP7 as the single level
`figbird_wde`, at 1.0625 GHz, with 23 SRAM macros.

This is release 1.0, commit 318a3cb. `make signoff` from a clean checkout
of that commit, with an empty HOME and the release bars of the sign-off
command, builds the layout route_9 and its views and ends in SIGNOFF PASS
in both modes at SS, TT and FF (release_1), and every check of the
project's own passes on the same layout. The release notes are in
[doc/release.rst](doc/release.rst), and the notes for the adapter's team in
[doc/integration.rst](doc/integration.rst).

![Routed layout of route_9, signal and clock wiring (make final-picture, release_1)](runs/layout.png)

## Targets and measured results

Every figure comes from release_1 unless its row says otherwise.

| Target | Required | Measured | Run |
| --- | --- | --- | --- |
| Throughput on the eight links | at least 19.2 GB/s | 19.202 GB/s | bench `test=workload`, release_1 |
| XFER_RDY to OPEN request | at most 6 core cycles | 4 | bench `test=latency`, release_1 |
| Full rate at the built tag count | 19.2 GB/s with 1.7 us round trip (NUM_TAGS 32) | passes (`test=round_trip`) | bench, release_1 |
| Memories | 23 macros, at least 29,000 um2 | 23 macros, 29,132 um2 | macros check, release_1 |
| Setup, func mode, SS / TT / FF | met | +23.2 ps, +177.5 ps, +248.4 ps | slack check, release_1 |
| Hold, func mode, SS / TT / FF | met | +19.4 ps, +11.6 ps, +1.2 ps | slack check, release_1 |
| Setup, shift mode, SS / TT / FF | met | +4139.0 ps, +4312.1 ps, +4410.2 ps | slack check, release_1 |
| Hold, shift mode, SS / TT / FF | met | +11.7 ps, +11.3 ps, +1.2 ps | slack check, release_1 |
| Hold at every mode, corner and clock pair | met, hold cells under 10% of the cell area | every row met (table below); 6.55%, 1,134.3 um2 against 17,314.5 um2 | `make hold-table`, release_1 |
| Static IR drop | within 2% per rail | 0.75% VDD (5.2 mV), 0.81% VSS (5.7 mV), fed over the M9 pins | ir check, release_1 |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | 0 pins over | electrical check, release_1 |
| Static nets' slew at SS, both modes | at most 0.32 ns | scan_en 134 ps, test_mode 100 ps, resets 129 and 89 ps | `make static-nets`, route_8 (same trees and wires) |
| Constraints, clocks, port skew | sdc, constrained, exceptions and clocks checks pass | all four pass; clock slew 44.2 ps at TT | release_1 |
| Crossings | every crossing of a named scheme | 9 of 9 items pass | crossings check, release_1 |
| Power at the workload (TT) | (no target) | 185.2 mW, of which memories 134.6 mW | power check, release_1 |
| DRC and LVS | clean | 0 DRC violations in the windows checked, LVS passes | drc and lvs checks, release_1 |
| Routing | no violation, signals on M1 to M7 | 0 router violations, top signal layer M7 | routing check, release_1 |
| Coverage | 90% of lines and branches | 99.7% lines, 98.9% branches | coverage check, release_1 |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% and 85.0% | mutants check, release_1 |
| Committed views equal the rebuilt ones | LEF, Liberty and SDC | 6 of 6 equal | rebuilt check, release_1 |
| Liberty views against the flat netlist | within the stated bound of 2 ps | 60 of 60 group figures, every port within 1.10 ps | `make views-compare`, release_1 |
| LEF abstract against the DEF and GDS | pins in place and on their layer, supply only on M8 and M9, M1 to M7 covered | 7 checks, 0 misses | `make lef-check`, release_1 |
| Interface registers against their clock's mean | within 30 ps (edge budgets) | at most 19.0 ps, at SS, TT and FF | `make port-latency`, release_1 |
| Clock skew with the memory pins | at most 80 ps in each domain | core 77.3, fab 18.4, link 59.6 ps | `make clock-report`, release_1 |
| Clock insertion, latest sink | at most 350 ps | core 346.9, fab 320.5, link 260.5 ps (SS, 5% late derate) | `make clock-report`, release_1 |
| fab tree against the core tree | within 20 ps | +2.9 ps | `make clock-report`, release_1 |
| Memory clock pins against their registers | up to 55 ps ahead, at most 10 ps behind, as restated in the specification | 51.5 ps ahead to 5.8 ps behind; memory paths +72.8 ps setup (SS), +3.1 ps hold (FF) at least | `make path-groups`, release_1 |
| SLVT share | at most 28% of cells | 2.05% (2,581 of 125,729) | `make cell-mix`, release_1 |
| Outline and starting utilization | about 3:2, 52%; die 84,500 to 86,200 um2 | 357.048 x 238.95 um (1.494, 85,317 um2), 52.4% | `make outline`, release_1 |
| Cells after synthesis | at most 100,000 | 89,531 | size check, release_1 |
| Scan shift through every chain | passes | 16 chains of 1,503 flops, every bit | `make scan-shift`, release_1 |
| No control output unknown after reset | passes | 4,860 samples of 8 outputs, none unknown | `make reset-x`, release_1 |
| Final netlist against the RTL | proved | equiv and rtl pass | release_1 |

release_1 is `make signoff SIGNOFF_FLAGS=--release` from a clean checkout
of 318a3cb with an empty HOME: 92 minutes in all, of which the sign-off
command's run took about 85. Its verdict line is `SIGNOFF PASS figbird_wde:
30 passed; not applicable: frozen, antenna, levels, faults`, and its main
figures lie within 2% of `runs/signoff.csv` (record check). The
project's figures in the table come from the reports that the same
`make signoff` ran. signoff_5, the sign-off command's run without the
release bars on the same layout in the working checkout, gave the same
verdict in 83 minutes. ci_10 is `make ci` on a clean checkout of 318a3cb
with an empty HOME (passed in 17 minutes). Timing and power figures rest on
the memories' typical-only Liberty and abstract views, so they are
estimates for the memory paths. The size planned at first, about 50,000
placed cells, was corrected by the trial synthesis to about 90,600
synthesized and 123,500 placed cells (see the specification), and route_9
holds 125,729 standard cells. Runs are listed in `runs/runs.csv`, with a
record of each run that decided something; `runs/route_8.rst` gives the
causes and fixes of the closure layout and `runs/release_1.rst` those of
the release.

### Hold by mode, corner and clock pair

In the shift mode scan_clk reaches the registers through the three trees,
so its pairs are named by tree, with `port` for the scan and interface
ports. Each hold cell is counted under the pair of the worst hold path
through it (`make hold-table`, release_1; the full table with every corner
is in the specification's closure section).

| Mode | Clock pair | Worst hold at SS / TT / FF | Endpoints within 10 ps at FF | Hold cells at FF |
| --- | --- | --- | --- | --- |
| func | core_clk to core_clk | 25.2 / 13.9 / 3.1 ps | 212 | 9,217, 752.4 um2 |
| func | fab_clk to fab_clk | 19.6 / 9.5 / 5.6 ps | 14 | 94, 7.4 um2 |
| func | link_clk to link_clk | 30.7 / 16.4 / 9.0 ps | 2 | 2,737, 227.2 um2 |
| func | core_clk to fab_clk | 19.7 / 14.9 / 13.0 ps | 0 | 0, 0.0 um2 |
| func | fab_clk to core_clk | 110.8 / 62.6 / 34.7 ps | 0 | 806, 63.6 um2 |
| shift | scan_clk core to core | 25.2 / 13.9 / 3.1 ps | 212 | 6,960, 557.4 um2 |
| shift | scan_clk fab to fab | 31.7 / 17.5 / 9.4 ps | 1 | 2, 0.1 um2 |
| shift | scan_clk link to link | 30.7 / 16.4 / 9.0 ps | 2 | 1,221, 99.4 um2 |
| shift | scan_clk core to fab | 19.7 / 14.9 / 13.0 ps | 0 | 0, 0.0 um2 |
| shift | scan_clk fab to core | 110.8 / 62.6 / 34.7 ps | 0 | 806, 63.6 um2 |
| shift | scan_clk core to link | 66.1 / 46.4 / 32.1 ps | 0 | 0, 0.0 um2 |
| shift | scan_clk link to core | 54.0 / 34.6 / 15.1 ps | 0 | 1,017, 83.8 um2 |
| shift | scan_clk port to core | 32.5 / 14.7 / 5.9 ps | 4 | 2,260, 195.2 um2 |
| shift | scan_clk port to fab | 9.2 / 9.8 / 11.7 ps | 0 | 91, 7.2 um2 |
| shift | scan_clk port to link | 46.3 / 36.7 / 31.4 ps | 0 | 12, 0.9 um2 |
| shift | scan_clk core to port | 76.7 / 46.2 / 31.0 ps | 0 | 0, 0.0 um2 |
| shift | scan_clk fab to port | 79.9 / 45.8 / 25.0 ps | 0 | 1, 0.1 um2 |
| shift | scan_clk link to port | 61.7 / 30.8 / 11.6 ps | 0 | 1,500, 126.5 um2 |

## Release 1.0

Closed: every sign-off check in both modes at SS, TT and FF, with the
release bars; the hand-off views, committed and equal to the rebuilt ones;
the view comparison, the abstract check and the hold table; the review
findings but S2 (see `doc/design_review.rst`). Nothing is pending in
`signoff/pending`.

Open: what the specification lists as known weaknesses, with what each
means for the adapter in the integration notes.

- Thin margins: hold at FF is +1.2 ps in both modes, the
  register-to-memory hold +3.1 ps, the core skew with the memory pins 77.3
  ps against 80 and the latest core register 346.9 ps against 350. The
  clock trees move by 10 to 30 ps with any change of the placement
  (`runs/route_8.rst`), so a later change can use these up.
- The memory clock pins lie from 51.5 ps ahead to 5.8 ps behind their
  registers, not the 30 to 40 ps first planned; the specification restates
  the band with the memory paths' slacks as its reason (review finding R1).
- Review case S2 is fixed only in part, reads are still issued for a grant
  that has failed, a frame is discarded as short when the SGL ends exactly
  at its end, and four mutants survive.
- The hold table differs from the sign-off slack by up to 2.5 ps, 2.1 ps of
  it on one AHB input path at TT whose cause was not found.

To rebuild, check out the commit, make `build/` a link to a scratch folder
if wanted, and run `make signoff`. Everything is rebuilt from the committed
files.

## RTL freeze

The RTL is frozen at commit 6acf341. An RTL change after it needs a reason
from a report, a review finding or a failing test, recorded in `runs/`. One
change followed: the link half keeps a frame that an unsolicited close would
have lost while its grant reported OK (`runs/close_race.rst`).

## Using the repository

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, mutants and coverage
checks, the Python tests (the reference model, and the project's report
scripts on good and bad inputs in `tests/cases/`), synthesis, floorplan and
placement with the floorplan check, the equivalence of the placed netlist
with the RTL, and the early constraint check on the placed design.

`make signoff` builds everything from a clean checkout and then checks it.
The flow runs synthesis, floorplan, placement, clock trees, routing, the
fixes and hold repair on the routed database, and the final database. Its
DEF, GDS and netlist land in `build/flow/final`. The hand-off views (LEF
abstract, Liberty and SPEF of each corner, the final netlist and both
modes' SDC) land in `build/views`, and the LEF, Liberty and SDC must equal
the committed copies in `views/`. The flow takes about seven minutes and the
views two, with four to eight threads. The sign-off command's full run then
takes about 85 minutes with four jobs, and the project's own checks about
five. The target fails if any of them fails.

| Target | What it builds or checks |
| --- | --- |
| `make ci` | the test command above |
| `make signoff` | the whole build, the sign-off command's full run, then `reports`, `handoff`, `scan-shift` and `reset-x` |
| `make synth`, `make equiv`, `make equiv-placed` | synthesis, and the proofs of the synthesized and the placed netlist against the RTL |
| `make floorplan` ... `make final` | the layout stages (`floorplan`, `place`, `cts`, `route`, `eco`, `final`); each is redone when the content of its inputs changes |
| `make check-floorplan`, `make place-early` | the floorplan against the specification, and the early constraint check on the placed design |
| `make views` | the hand-off views, read back at each corner, each corner's clock-to-output faster than the slower corner's |
| `make handoff` | `views-compare`, `views-compare-bad`, `lef-check`, `port-latency` and `pin-map` |
| `make views-compare` | the worst setup and hold slack of every port in the Liberty views against the flat netlist and its SPEF, port group by port group, at SS, TT and FF, within 2 ps |
| `make views-compare-bad` | must see the comparison fail on a view with 20 ps more setup on one AXI pin |
| `make lef-check` | the LEF abstract against the DEF and the GDS: pins, layers, supply pins on M8 and M9 only, obstructions over M1 to M7 |
| `make port-latency`, `make pin-map` | the clock latency of each interface's registers at each corner, and the pins by edge, for the integration notes |
| `make reports` | `clock-report`, `hold-record`, `hold-table`, `cell-mix`, `outline` and `path-groups` |
| `make clock-report` | skew and insertion of each clock at SS, memory clock pins included |
| `make hold-table` | worst hold, endpoints within 10 ps and hold-repair area of every mode, corner and clock pair, against 10% of the cell area |
| `make hold-record` | hold-repair area by domain pair in the functional mode, and hold at TT |
| `make cell-mix`, `make outline` | the SLVT share, and the starting utilization and outline |
| `make path-groups` | the five worst paths of each path group in both modes, and the memory clock pins against their registers |
| `make static-nets` | the routed slew of `scan_en`, `test_mode` and the reset synchronizer outputs in both modes |
| `make scan-shift`, `make reset-x` | a shift through every scan chain of the final netlist, and no control output unknown after reset in four states; `scan-shift-broken` and `reset-x-broken` must fail |
| `make ir-breakdown`, `make ir-picture` | a sign-off run's static drop split by layer, and its map |
| `make final-picture` | the layout picture |
| `make model` | the protocol models (outside CI) |
| `make tools-check` | the installed tool versions against those recorded |

The project needs the machine's `signoff` command (the project's sign-off,
configured in `signoff/`), OpenROAD-flow-scripts with the ASAP7 platform,
OpenROAD and KLayout for the pictures and the GDS merge, Verilator and
Python 3. The synthesis, layout, simulation and equivalence tools and their
versions are listed in [tools/README.rst](tools/README.rst).

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface, integration notes, design review, release notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level testbench, and the netlist benches for scan and reset |
| `model/` | Python reference model and Murphi protocol models |
| `constraints/` | SDC for the functional and shift modes |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, routed-database fixes and view scripts |
| `scripts/` | floorplan check, measurement, report and view-check scripts, scan chain trace, netlist fault copies |
| `tools/` | tool-specific scripts and settings |
| `signoff/` | sign-off configuration, limits and the pending list |
| `views/` | the hand-off views: LEF abstract, Liberty at SS, TT and FF, SDC of both modes |
| `runs/` | run table and records |
