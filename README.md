# Figbird-WDE

Figbird-WDE is the SSP initiator write-data engine of a 24G SAS host bus
adapter. For each XFER_RDY or first-burst descriptor it reads the command's
I/O context, walks the prefetched scatter-gather list, reads the payload from
host memory over a 256-bit AXI4 read master, realigns it into a per-port
buffer and sends SSP DATA frames on eight 64-bit link streams, one for each
phy. It also carries the host bridge's 288-bit completion bus through two
register stages. The block is closed flat in ASAP7 as the single level
`figbird_wde`, at 1.0625 GHz, with 23 SRAM macros.

Main holds release 2.1 with a pending-grant store added (design review Q1
to Q14, `runs/pending_store.rst`): a port without credit no longer stops
the descriptors of the other seven for any stream that keeps SAS's one
XFER_RDY in flight for each write command (interface, Descriptor stream).
The RTL, frozen again at 26eeda4, is laid out from synthesis on a new
outline as pass_7. `make signoff SIGNOFF_FLAGS=--record` from a clean
checkout of 0c8e1ec beside the locked limits, with an empty HOME and an
empty build folder, built pass_7's layout and views, equal to the committed
ones, and ended `SIGNOFF PASS figbird_wde: 29 passed; not applicable:
frozen, antenna, levels, faults, record`, with every project check passing.
It renewed `runs/signoff.csv`. No release run (`--release`) has been made of
it yet, so the current release is still release 2.1, commit e5e4d51
(release_8, `runs/release_8.rst`), whose figures are in the release notes.
The release notes, with how each release is rebuilt from its commit, are in
[doc/release.rst](doc/release.rst), and the notes for the adapter's team in
[doc/integration.rst](doc/integration.rst).

![Routed layout of pass_7, signal and clock wiring (make final-picture)](runs/pass_7_layout.png)

## Pending store (pass_7): targets and measured results

Every figure comes from pass_7, the sign-off command and the project's
checks in the same `make signoff` run at 0c8e1ec, unless its row says
otherwise.

| Target | Required | Measured | Run |
| --- | --- | --- | --- |
| Seven ports beside a port without credit | full rate, any stream within the Descriptor stream rule | 12 frames each at 100.0% of the link rate with, for the port without credit, 4 descriptors on one context, 249 on 249 contexts, and 8, 16, 64 or 240 one-a-context 512-byte grants; with 16 on 8 contexts or 64 on one (beyond the rule) none sent, as the rule says (a listed miss) | `make port-stall-deep`, `make port-stall-beyond`, 2a844f8; extra bench `test=port_stall_deep`, `test=port_stall_spread`, pass_7 |
| Grants waiting in the pending store | in order, LINK_RESET through a link reset, none after a core reset, window reads unhindered, the stated hold beyond the rule | all seven runs pass, the sweeps over 23 and 116 points | `make pending-grants`, 2a844f8; extra bench `test=pending_*`, pass_7 |
| Throughput on the eight links | at least 19.2 GB/s | 19.202 GB/s | bench `test=workload`, pass_7 |
| XFER_RDY to OPEN request | at most 6 core cycles | 4 | bench `test=latency`, pass_7 |
| Payload bytes of a failed grant read after the cause | at most 8,192 | 2,048 | bench `test=errors`, pass_7 |
| Full rate at the built tag count | 19.2 GB/s with 1.7 us round trip (NUM_TAGS 32) | passes (`test=round_trip`) | bench, pass_7 |
| Full rate at 24 tags, 1.3 us round trip | 19.2 GB/s | 19.202 GB/s (32 and 26 tags: 19.202; 25 tags: 19.166, a known weakness) | `make round-trip-tags`, 2a844f8 |
| Window access with a held check stage | 5 fab cycles, no hang | 5 fab cycles, also for contexts whose grants wait in the store | extra bench `test=window_hold`, `test=pending_window`, pass_7 |
| A grant reported OK is sent whole | through core and link resets | passes | extra bench `test=core_reset_ok`, `test=link_late`, pass_7 |
| Memories | 23 macros, at least 29,000 um2 | 23 macros, 29,132 um2 | macros check, pass_7 |
| Placed standard cells | at most 23,000 um2 | 22,792 um2 | goals, pass_7 |
| Power at the workload (TT) | at most 170 mW | 107.8 mW | power check, pass_7 |
| Die | at most 96,000 um2, about 3:2 at 52% | 379.836 x 252.72 um, 95,992 um2, ratio 1.503, 52.7% (52% would need about 97,300 um2) | goals and `make outline`, pass_7 |
| Setup, func mode, SS / TT / FF | met | +31.6 ps, +196.1 ps, +248.2 ps | slack check, pass_7 |
| Hold, func mode, SS / TT / FF | met | +14.9 ps, +12.4 ps, +6.7 ps | slack check, pass_7 |
| Setup, shift mode, SS / TT / FF | met | +4321.5 ps, +4422.9 ps, +4478.2 ps | slack check, pass_7 |
| Hold, shift mode, SS / TT / FF | met | +11.9 ps, +9.7 ps, +4.4 ps | slack check, pass_7 |
| Hold cells | under 10% of the cell area | 6,313 cells, 431.5 um2, 1.93% | `make hold-table`, pass_7 |
| Static IR drop | within 2% per rail | 0.69% VDD (4.8 mV), 1.01% VSS (7.1 mV) | ir check, pass_7 |
| Slew, capacitance, fanout; constraints, clocks, crossings | pass | electrical 13 of 13, sdc, constrained, exceptions, clocks, crossings 9 of 9 | pass_7 |
| DRC, LVS, routing | clean | pass | drc, lvs and routing checks, pass_7 |
| Equivalence, gate-level simulation | pass | equiv 6 of 6, rtl 6 of 6, gatesim 24 of 24 | pass_7 |
| Coverage | 90% of lines and branches | 99.8% lines, 99.4% branches | coverage check, pass_7 |
| Mutants | 85% of 30, 70% of 20 in control | 96.7% and 90.0% with both benches (86.7% and 85.0% with the locked bench alone) | mutants check, pass_7 |
| Committed views equal the rebuilt ones | LEF, Liberty and SDC | 6 of 6 | rebuilt check, pass_7 |
| Clock skew with the memory pins | at most 80 ps in each domain | core 67.7, fab 26.3, link 53.1 ps | `make clock-report`, pass_7 |
| Clock insertion, latest sink | at most 350 ps | core 346.5, fab 347.6, link 269.5 ps | `make clock-report`, pass_7 |
| fab tree against the core tree | within 20 ps | +2.3 ps | `make clock-report`, pass_7 |
| Clock gates | every `SE` on `test_mode`; enable setup met at SS | 1,840 of 1,840; worst 53.8 ps, 28 gates under the 90 ps rule (stated exceptions, specification, Gated clocks) | `make gate-test-pins`, `make gate-enables`, pass_7 |
| SLVT share | at most 28% of cells | 6.70% | `make cell-mix`, pass_7 |
| Liberty views against the flat netlist; LEF abstract | within 2 ps; pins and channels | 60 of 60 within 2 ps; lef-check passes, the bad copies fail as they must | `make handoff`, pass_7 |
| Scan shift; no control output unknown after reset | pass | 16 chains; 4,860 samples, none unknown | `make scan-shift`, `make reset-x`, pass_7 |

The first layout of this RTL (trial_4, 54fba4f) passed the sign-off command
and missed only the project's clock report, with the latest core register at
353.7 ps against 350, on two gated branches whose gates stand far from their
registers; the routed-database stage now sizes up the clock buffers of such
branches (d0febae). The margins are thin: 208 um2 under the cell-area goal,
a die 8 um2 under its limit, and the latest core and fab registers 3.5 and 2.4 ps under the 350 ps insertion limit. Items still open are in the
specification's known weaknesses: descriptor streams beyond the Descriptor
stream rule (`make port-stall-beyond` fails, a listed miss), the 25-tag
figure of the full-rate run, and the clock gates under the 90 ps rule.

## Release 1.1: targets and measured results

Every figure comes from release_5, the release run of release 1.1, unless its row says otherwise. Where release 1.0 differs, its figure from release_1 follows in parentheses.

| Target | Required | Measured | Run |
| --- | --- | --- | --- |
| Throughput on the eight links | at least 19.2 GB/s | 19.202 GB/s | bench `test=workload`, release_5 |
| XFER_RDY to OPEN request | at most 6 core cycles | 4 | bench `test=latency`, release_5 |
| Payload bytes of a failed grant read after the cause | at most 8,192 (release 1.1) | 1,024 (64,512 with the case applied to release 1.0) | bench `test=errors`, `FIGURE failed_read_bytes`, release_5; runs/failed_grant_1.rst |
| Full rate at the built tag count | 19.2 GB/s with 1.7 us round trip (NUM_TAGS 32) | passes (`test=round_trip`) | bench, release_5 |
| Memories | 23 macros, at least 29,000 um2 | 23 macros, 29,132 um2 | macros check, release_5 |
| Setup, func mode, SS / TT / FF | met | +23.2 ps, +177.5 ps, +248.4 ps | slack check, release_5 |
| Hold, func mode, SS / TT / FF | met | +19.3 ps, +11.6 ps, +1.2 ps (+19.4 at SS) | slack check, release_5 |
| Setup, shift mode, SS / TT / FF | met | +4139.1 ps, +4312.2 ps, +4410.3 ps | slack check, release_5 |
| Hold, shift mode, SS / TT / FF | met | +11.8 ps, +11.1 ps, +1.2 ps (+11.7, +11.3) | slack check, release_5 |
| Hold at every mode, corner and clock pair | met, hold cells under 10% of the cell area | every row met (table below); 6.55%, 1,134.3 um2 against 17,314.5 um2 | `make hold-table`, release_5 |
| Static IR drop | within 2% per rail | 0.75% VDD (5.2 mV), 0.81% VSS (5.7 mV), fed over the M9 pins | ir check, release_5 |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | 0 pins over | electrical check, release_5 |
| Static nets' slew at SS, both modes | at most 0.32 ns | scan_en 134 ps, test_mode 100 ps, resets 129 and 89 ps | `make static-nets`, route_8 (same trees and wires) |
| Constraints, clocks, port skew | sdc, constrained, exceptions and clocks checks pass | all four pass; clock slew 44.2 ps at TT | release_5 |
| Crossings | every crossing of a named scheme | 9 of 9 items pass | crossings check, release_5 |
| Power at the workload (TT) | (no target) | 185.2 mW, of which memories 134.6 mW | power check, release_5 |
| DRC and LVS | clean | 0 DRC violations in the windows checked, LVS passes | drc and lvs checks, release_5 |
| Routing | no violation, signals on M1 to M7 | 0 router violations, top signal layer M7 | routing check, release_5 |
| Coverage | 90% of lines and branches | 99.7% lines, 99.3% branches (98.9%) | coverage check, release_5 |
| Mutants | 85% of 30, 70% of 20 in control | 100% and 90.0% (96.7%, 85.0%) | mutants check, release_5 |
| Committed views equal the rebuilt ones | LEF, Liberty and SDC | 6 of 6 equal (`views/eco1` at 8eea267) | rebuilt check, release_5 |
| ECO on release 1.0's layout | nothing of the [frozen] table changed; at most 100 cells added and 550 nets routed again | pins, pin order, outline, clock tree and placement unchanged; 85 cells added, 24 removed, 0 moved, 0 resized, 299 nets routed again | frozen check and goals, release_5; runs/eco1_1.rst |
| Liberty views against the flat netlist | within the stated bound of 2 ps | 60 of 60 group figures, every port within 1.10 ps | `make views-compare`, release_5 |
| LEF abstract against the DEF and GDS | pins in place and on their layer, supply only on M8 and M9, M1 to M7 covered | 7 checks, 0 misses | `make lef-check`, release_5 |
| Interface registers against their clock's mean | within 30 ps (edge budgets) | at most 18.9 ps, at SS, TT and FF (19.0) | `make port-latency`, release_5 |
| Clock skew with the memory pins | at most 80 ps in each domain | core 77.3, fab 18.4, link 59.6 ps | `make clock-report`, release_5 |
| Clock insertion, latest sink | at most 350 ps | core 346.9, fab 320.5, link 260.5 ps (SS, 5% late derate) | `make clock-report`, release_5 |
| fab tree against the core tree | within 20 ps | +2.9 ps | `make clock-report`, release_5 |
| Memory clock pins against their registers | up to 55 ps ahead, at most 10 ps behind, as restated in the specification | 51.5 ps ahead to 5.8 ps behind; memory paths +72.7 ps setup (SS), +3.1 ps hold (FF) at least (+72.8) | `make path-groups`, release_5 |
| SLVT share | at most 28% of cells | 2.06% (2,585 of 125,790; 2.05%, 2,581 of 125,729) | `make cell-mix`, release_5 |
| Outline and starting utilization | about 3:2, 52%; die 84,500 to 86,200 um2 | 357.048 x 238.95 um (1.494, 85,317 um2), 52.4% | `make outline`, release_5 |
| Cells after synthesis | at most 100,000 | 89,908 for the patched RTL (89,531) | size check, release_5 |
| Scan shift through every chain | passes | 16 chains of 1,503 flops, every bit | `make scan-shift`, release_5 |
| No control output unknown after reset | passes | 4,860 samples of 8 outputs, none unknown | `make reset-x`, release_5 |
| Final netlist against the RTL | proved | equiv (against the patched RTL's synthesis) and rtl (against the patched RTL) pass | release_5 |

release_5 is `make signoff SIGNOFF_FLAGS=--release` from a clean checkout
of 8eea267 with an empty HOME: 2 hours 52 minutes in all, 148 of them in
the sign-off command with four jobs, with release_5b beside it. Its verdict
line is `SIGNOFF PASS figbird_wde_eco1: 31 passed; not applicable: antenna,
levels, faults`, and its record check found every main figure within 2% of
`runs/signoff.csv` (18 of 18, against signoff_eco_1, the same run without
the release bars in the working checkout). The project's figures in the
table come from the reports that the same `make signoff` ran on the ECO
layout. release_5b is `make signoff-1.0 SIGNOFF_FLAGS=--release` from the
same checkout (2 hours 33 minutes): `SIGNOFF PASS figbird_wde: 30 passed;
not applicable: frozen, antenna, levels, faults`, with every project check
passing. The run before them, release_2 of fc9f662, failed only its
`rebuilt` check on two stale SDC views (`runs/release_2.rst`); the runs
between it and release_5 are in `runs/release_5.rst`, with release_6,
the same release run on 40791da, which adds the records of release_5: the
same verdict and figures. release_1 is the release run of release 1.0 (commit
318a3cb, 92 minutes, `SIGNOFF PASS figbird_wde: 30 passed; not applicable:
frozen, antenna, levels, faults`). ci_13 is `make ci` on a clean checkout of
8eea267 with an empty HOME (passed in 25.8 minutes while two release runs
shared the machine; ci_12, on a5ead4d alone, took 18), and ci_14 the same on
40791da, the commit of these records (passed in 25.5 minutes beside a
release run). Timing and power figures rest on
the memories' typical-only Liberty and abstract views, so they are
estimates for the memory paths. The size planned at first, about 50,000
placed cells, was corrected by the trial synthesis to about 90,600
synthesized and 123,500 placed cells (see the specification); route_9 holds
125,729 standard cells and the ECO layout 125,790. Runs are listed in
`runs/runs.csv`, with a record of each run that decided something;
`runs/route_8.rst` gives the causes and fixes of the closure layout,
`runs/release_1.rst` those of release 1.0, and `runs/eco1_1.rst` and
`runs/failed_grant_1.rst` those of release 1.1.

### Hold by mode, corner and clock pair

In the shift mode scan_clk reaches the registers through the three trees,
so its pairs are named by tree, with `port` for the scan and interface
ports. Each hold cell is counted under the pair of the worst hold path
through it (`make hold-table` on the ECO layout, release_5; release 1.0's
table, with every corner, is in the specification's closure section, and no
row moved by more than 0.3 ps).

| Mode | Clock pair | Worst hold at SS / TT / FF | Endpoints within 10 ps at FF | Hold cells at FF |
| --- | --- | --- | --- | --- |
| func | core_clk to core_clk | 25.2 / 14.0 / 3.1 ps | 212 | 9,217, 752.4 um2 |
| func | fab_clk to fab_clk | 19.6 / 9.5 / 5.6 ps | 14 | 94, 7.4 um2 |
| func | link_clk to link_clk | 30.7 / 16.4 / 9.0 ps | 2 | 2,737, 227.2 um2 |
| func | core_clk to fab_clk | 19.8 / 15.0 / 13.1 ps | 0 | 0, 0.0 um2 |
| func | fab_clk to core_clk | 110.7 / 62.6 / 34.7 ps | 0 | 806, 63.6 um2 |
| shift | scan_clk core to core | 25.2 / 14.0 / 3.1 ps | 212 | 6,960, 557.4 um2 |
| shift | scan_clk fab to fab | 31.7 / 17.5 / 9.4 ps | 1 | 2, 0.1 um2 |
| shift | scan_clk link to link | 30.7 / 16.4 / 9.0 ps | 2 | 1,221, 99.4 um2 |
| shift | scan_clk core to fab | 19.8 / 15.0 / 13.1 ps | 0 | 0, 0.0 um2 |
| shift | scan_clk fab to core | 110.7 / 62.6 / 34.7 ps | 0 | 806, 63.6 um2 |
| shift | scan_clk core to link | 66.1 / 46.4 / 32.1 ps | 0 | 0, 0.0 um2 |
| shift | scan_clk link to core | 54.0 / 34.6 / 15.1 ps | 0 | 1,017, 83.8 um2 |
| shift | scan_clk port to core | 32.8 / 14.7 / 5.9 ps | 4 | 2,260, 195.2 um2 |
| shift | scan_clk port to fab | 9.5 / 9.9 / 11.8 ps | 0 | 91, 7.2 um2 |
| shift | scan_clk port to link | 46.7 / 36.8 / 31.4 ps | 0 | 12, 0.9 um2 |
| shift | scan_clk core to port | 77.0 / 46.2 / 31.0 ps | 0 | 0, 0.0 um2 |
| shift | scan_clk fab to port | 80.1 / 45.8 / 24.9 ps | 0 | 1, 0.1 um2 |
| shift | scan_clk link to port | 62.0 / 30.7 / 11.6 ps | 0 | 1,500, 126.5 um2 |

## Release 1.1

Closed: every sign-off check of the ECO configuration in both modes at SS,
TT and FF with the release bars (release_5), the [frozen] check of the ECO
against release 1.0's routed database among them; release 1.0's
configuration from the same checkout (release_5b); the hand-off views of
both releases, committed and equal to the rebuilt ones; the view
comparison, the abstract check and the hold table on the ECO layout; the
review findings of the change (F1 fixed, F2 stated in the specification).
Nothing was pending in `signoff/pending` at its commit.

Open: what the specification lists as known weaknesses, with what each
means for the adapter in the integration notes.

- Thin margins, unchanged by the ECO: hold at FF is +1.2 ps in both modes,
  the register-to-memory hold +3.1 ps, the core skew with the memory pins
  77.3 ps against 80 and the latest core register 346.9 ps against 350. The
  clock trees move by 10 to 30 ps with any change of the placement
  (`runs/route_8.rst`), so a later change that moves cells can use these up.
- The memory clock pins lie from 51.5 ps ahead to 5.8 ps behind their
  registers, not the 30 to 40 ps first planned; the specification restates
  the band with the memory paths' slacks as its reason (review finding R1),
  and `make clock-report` now judges the pins against it.
- Review case S2 is fixed only in part, a frame is discarded as short when
  the SGL ends exactly at its end, and two mutants survive that change no
  output.
- A failed grant still has the reads of its frames planned before the
  failure issued (at most 8,192 bytes after the cause), its frame of length
  0 waits for a free slot and tag, and a reject or link reset between a bad
  beat and the done entry can replace HOST_ERROR. The walker's resume
  position is not cleared after an early end, because the clear cost 60.8
  ps of setup on the layout; the specification shows that the position is
  never used.
- The hold table differs from the sign-off slack by up to 2.5 ps, 2.1 ps of
  it on one AHB input path at TT whose cause was not found.
- `make ci` ran its steps one after another at 8eea267: 18 minutes alone on
  a5ead4d (ci_12), and 25.5 minutes on 40791da with a release run beside it
  (ci_14), against an aim of 20 minutes. The main line now runs them side
  by side (see Using the repository).

To rebuild, check out 8eea267, make `build/` a link to a scratch folder if
wanted, and run `make signoff` (release 1.1) or `make signoff-1.0` (release
1.0 alone). Everything is rebuilt from the committed files.

## Release 2.0

Release 2.0 keeps release 1.1's function at every port and recovers area and
power: 1,204 clock gates, at most 24 registers each, take the place of
enable multiplexers on 13,720 registers, every memory clock pin is gated by
the memory's own enable, and the scan chains follow the clock leaves. The
plan is in the specification's clock plan (Gated clocks), its review in the
design review (G1 to G9), the baseline in `runs/baseline_2_0.rst`, the first
passes in `runs/pass_1.rst` and the closure in `runs/closure_2_0.rst`.
pass_2 is the frozen RTL (2c54bb5) on the frozen outline through GDS (commit
7e956e4). pass_4 is the closed layout: the same RTL and outline with hold
repair on the kit's delay cells, the setup repair after the tree left to
global route, smaller test-signal trees, every port's buffer kept and a slew
repair at SS on the routed database, signed off by `make signoff` at a1066f3
(sign-off command 134 minutes, four jobs). release_7, the release run of
bd2430a, rebuilt the same layout and gave the same figures (sign-off command
71 minutes on this machine).

| Figure | Release 1.1 (release_5) | pass_2 | pass_4 and release_7 |
| --- | --- | --- | --- |
| Sign-off command | SIGNOFF PASS (ECO configuration, 31 passed) | slack, power, electrical only (electrical failed on `link_rst_n`) | SIGNOFF PASS, 29 passed (pass_4); 30 passed with the release bars (release_7) |
| Synthesized cells, area with the macros | 89,931, 41,793.6 um2 | 71,847, 40,495.4 um2 | 71,824 (size check), 40,495.4 um2 |
| Placed standard cells, area (goal at most 16,500 um2) | 18,373.6 um2 | 16,735.7 um2 | 15,348.1 um2 |
| repair buffers, hold cells, `scan_en` tree | | 1,395.7, 797.7, 221.2 um2 | 543.2, 507.5, 90.1 um2 |
| Die | 357.048 x 238.95 um, 85,317 um2 | 353.268 x 236.25 um, 83,460 um2 | 353.268 x 236.25 um, 83,460 um2 |
| Power at the workload, TT (goal at most 170 mW) | 185.2 mW | 109.1 mW | 105.7 mW |
| clock network, sequential, combinational, memories | 11.7, 26.5, 12.4, 134.6 mW | 8.0, 9.0, 12.6, 79.5 mW (summed from the per-instance power) | 7.9, 9.4, 8.9, 79.5 mW |
| internal, switching, leakage (standard cells) | 102.6, 17.4, 3.2 mW | 30.0, 13.9, 3.2 mW | 27.7, 12.9, 3.2 mW |
| Hold cells, share of the cell area (limit 10%) | 13,870 cells, 6.55% | 9,546 cells, 797.7 um2 (flow) | 7,101 cells, 507.5 um2, 3.42% |
| shift mode core-to-core hold cells at FF | 6,960 | not run (pass_1: 3,374) | 3,117 (203.7 um2) |
| Core skew, latest sink (SS, memory pins included; aims 70 and 335 ps, limits 80 and 350) | 77.3, 346.9 ps | 72.3, 333.7 ps | 64.0, 339.3 ps |
| fab and link skew, latest sink | 18.4, 320.5 ps; 59.6, 260.5 ps | 29.2, 322.9 ps; 49.2, 258.0 ps | 30.9, 338.3 ps; 48.7, 252.6 ps |
| Setup, func, SS / TT / FF | +23.2 / +177.5 / +248.4 ps | +47.3 / +190.0 / +254.5 ps | +44.2 / +169.3 / +227.5 ps |
| Hold, func, SS / TT / FF | +19.3 / +11.6 / +1.2 ps | +20.5 / +14.7 / +2.0 ps | +17.1 / +10.4 / +7.3 ps |
| Setup, shift, SS / TT / FF | +4139.1 / +4312.2 / +4410.3 ps | +4363.3 / +4446.5 / +4493.8 ps | +4369.4 / +4450.8 / +4498.0 ps |
| Hold, shift, SS / TT / FF | +11.8 / +11.1 / +1.2 ps | +20.5 / +14.7 / +2.0 ps | +5.3 / +4.4 / +5.4 ps |
| Static IR drop, VDD and VSS | 0.75%, 0.81% | not run | 0.68%, 0.74% |
| SLVT share | 2.06% | 1.94% | 2.49% (2,293 cells) |
| Clock gate enables at SS (90 ps rule) | | worst +88.5 ps, 1 under the rule | worst +78.5 ps, 1 under the rule (stated as an exception) |

The figures of pass_4 come from its sign-off run and from `make reports`,
`make handoff`, `make scan-shift`, `make reset-x` and `make static-nets` on
the same layout. The latest core sink over the 335 ps aim is a scan lockup
latch (`scan_lockup_14_1`); every register lies at 334.4 ps or earlier.

Closed: the placed cell area, 15,348.1 um2 against 16,500, from three
attempts each read from pass_2's reports (`runs/closure_2_0.rst`); the input
buffer of `link_rst_n`, which the router's setup repair after the tree took
out and now keeps (electrical 13 of 13); release 2.0's views, committed in
`views/` at bd2430a and equal to the rebuilt ones (rebuilt 6 of 6), with a channel
around every signal pin in the abstract (`make lef-check`, 2,324 channels,
none blocked); `runs/signoff.csv`, renewed by pass_4's run; LVS, DRC, static
drop on the grid, equivalence, gate-level simulation, crossings, coverage
(99.7% and 99.2%) and mutants (locked bench 27 of 30 and 16 of 20, with the
extra bench 28 and 17); every project check, clock-report 50 of 50,
hold-table 144 of 144, hold-record, path-groups with 31 of 31 memory pins in
their band, cell-mix, outline, static-nets (`scan_en` 211.3 ps against 320),
gate-test-pins (1,204 of 1,204 on `test_mode`), gate-enables, views-compare,
lef-check, port-latency, pin-map, scan-shift (16 chains) and reset-x; `make
ci` with the extra bench in 17.6 minutes (ci_18, on 8c57d35) and 20.5 minutes beside the sign-off run (ci_17).

Released: release_7, `make signoff SIGNOFF_FLAGS=--release` from a clean
checkout of bd2430a, `SIGNOFF PASS figbird_wde: 30 passed`, the record
check 18 of 18 against pass_4, mutants of the locked bench 90.0% and 80.0%.

Open: the enables of the clock gates,
which scan cannot test (review G7, kept as a known weakness, with `make
gate-test-pins` showing every test pin on `test_mode`); the latest core sink
at 339.3 ps against the 335 ps aim (a lockup latch, limit 350); five drawn
mutants that survive both benches, three that change nothing at any port
(two only add or remove clock edges, one is equivalent) and release 1.1's
two scheduler mutants (specification, Known weaknesses).

## RTL freeze

The RTL with the pending store is frozen at commit 26eeda4, and its outline,
379.836 x 252.72 um, is the largest at about 3:2 within the die limit of
96,000 um2 (52.7% starting utilization of its synthesis, since 52% would
need about 97,300 um2). Release 2.0's RTL is frozen at commit 2c54bb5, and its outline, 353.268 x
236.25 um, is 52% of the synthesis of that RTL. An RTL change after it needs
a reason from a report, a review finding or a failing test, recorded in
`runs/`. Release 2.1 changed it for the four faults at the ports that
the extra bench's runs show (`runs/faults_2_1.rst`), on the same outline.
Release 1.0's RTL was frozen at 6acf341, with one later change to the link
half (`runs/close_race.rst`), and release 1.1 changed it by an ECO.

## Using the repository

The test command, which CI runs, is

    make ci

It runs three branches side by side, each step into its own log under
`build/ci`: the sign-off command's lock, design, bench, mutants and coverage
checks; the Python tests (the reference model, the netlist difference of
the ECO stage, and the project's report scripts on good and bad inputs in
`tests/cases/`); and synthesis, floorplan and placement with the floorplan
check, after which the equivalence of the placed netlist with the RTL and
the early constraint check on the placed design run together. A step that
fails prints the end of its log and fails the target.

`make signoff` builds everything from a clean checkout and then checks it.
The flow runs synthesis, floorplan, placement, clock trees, routing, the
fixes and hold repair on the routed database, and the final database. Its
DEF, GDS and netlist land in `build/flow/final`, and the hand-off views (LEF
abstract, Liberty and SPEF of each corner, the final netlist and both modes'
SDC) in `build/views`, where the LEF, Liberty and SDC must equal the
committed copies in `views/`. The sign-off command then runs in both modes
at SS, TT and FF, and the project's own checks after it. The flow takes 4
to 15 minutes and the views a few, with four to eight threads, and the
sign-off command's full run 71 to 150 minutes with four jobs, depending on
the machine (71 for release_7 and pass_5, 66 for pass_6, 82 for pass_7 on
this one). `make ci` took 621,
665, 662 and 627 s (ci_19 to ci_22), and 1,228 s with the pending store's
runs in the extra bench (ci_26, on 2803095). The target
fails if any of them fails. The ECO stage (`flow/eco.mk`) is kept for the
next change on a released layout: it takes the change's name, its patches,
its design file and sign-off configuration and the layout it starts from as
make variables.

| Target | What it builds or checks |
| --- | --- |
| `make ci` | the test command above |
| `make signoff` | the whole build, the sign-off command's full run, then `reports`, `handoff`, `scan-shift` and `reset-x` |
| `make eco-src` ... `make eco-signoff` | the ECO stage for a named change (`ECO_NAME`, `ECO_PATCHES`, `ECO_DESIGN`, `ECO_SIGNOFF`, `ECO_BASE`): patched copy, synthesis, netlist difference, layout, views and sign-off |
| `make synth`, `make equiv`, `make equiv-placed` | synthesis, and the proofs of the synthesized and the placed netlist against the RTL |
| `make equiv-previous` | the synthesized netlist against an earlier release's RTL, clock gates taken as enables (release 1.1's by default; it finds the gated memory clock pins different) |
| `make enable-baseline` | release 1.1's power split and register enables, the baseline of release 2.0 (`runs/baseline_2_0.rst`) |
| `make floorplan` ... `make final` | the layout stages (`floorplan`, `place`, `cts`, `route`, `eco`, `final`); each is redone when the content of its inputs changes |
| `make check-floorplan`, `make place-early` | the floorplan against the specification, and the early constraint check on the placed design |
| `make views` | the hand-off views, read back at each corner, each corner's clock-to-output faster than the slower corner's |
| `make handoff` | `views-compare`, `views-compare-bad`, `lef-check`, `lef-check-bad`, `port-latency` and `pin-map` |
| `make views-compare` | the worst setup and hold slack of every port in the Liberty views against the flat netlist and its SPEF, port group by port group, at SS, TT and FF, within 2 ps |
| `make views-compare-bad` | must see the comparison fail on a view with 20 ps more setup on one AXI pin |
| `make lef-check` | the LEF abstract against the DEF and the GDS: pins, layers, supply pins on M8 and M9 only, obstructions over M1 to M7 but for a channel from each signal pin to the die edge |
| `make lef-check-bad` | must see the abstract check fail on its pin channels, and on nothing else, once M4 and M5 are covered again |
| `make port-latency`, `make pin-map` | the clock latency of each interface's registers at each corner, and the pins by edge, for the integration notes |
| `make reports` | `clock-report`, `hold-record`, `hold-table`, `cell-mix`, `outline`, `path-groups`, `gate-test-pins` and `gate-enables` |
| `make clock-report` | skew and insertion of each clock at SS, memory clock pins included |
| `make hold-table` | worst hold, endpoints within 10 ps and hold-repair area of every mode, corner and clock pair, against 10% of the cell area |
| `make hold-record` | hold-repair area by domain pair in the functional mode, and hold at TT |
| `make cell-mix`, `make outline` | the SLVT share, and the starting utilization and outline |
| `make path-groups` | the five worst paths of each path group in both modes, and the memory clock pins against their registers |
| `make gate-test-pins` | every clock gate's `SE` driven from `test_mode` through its buffer tree with an even number of inversions, in the final netlist |
| `make gate-enables` | the `ENA` setup slack of every clock gate at SS, the gates under the 90 ps rule listed, a negative slack failing |
| `make static-nets` | the routed slew of `scan_en`, `test_mode` and the reset synchronizer outputs in both modes |
| `make scan-shift`, `make reset-x` | a shift through every scan chain of the final netlist, and no control output unknown after reset in four states; `scan-shift-broken` and `reset-x-broken` must fail |
| `make port-stall-deep`, `make port-stall-beyond` | the extra bench's port-stall runs for streams within the Descriptor stream rule (must pass) and for the two beyond it (fail, a listed miss) |
| `make pending-grants` | the extra bench's seven runs of grants that wait in the pending store, sweeps included |
| `make round-trip-tags` | the bench's `test=round_trip` in the simulator with the design built at each tag count of `ROUND_TRIP_TAGS` (24 and 32), failing if any count fails |
| `make ir-breakdown`, `make ir-picture` | a sign-off run's static drop split by layer, and its map |
| `make final-picture` | the layout picture |
| `make model` | the protocol models (outside CI) |
| `make tools-check` | the installed tool versions against those recorded |

The project needs the machine's `signoff` command (the project's sign-off,
configured in `signoff/`), OpenROAD-flow-scripts with the ASAP7 platform,
OpenROAD and KLayout for the pictures and the GDS merge, Verilator,
Python 3, the Z3 solver for the proof of an ECO's netlist difference
(installed by CI from Debian's packages) and GNU patch for an ECO's copy. The synthesis, layout, simulation and equivalence tools and their
versions are listed in [tools/README.rst](tools/README.rst).

| Folder | Contents |
| --- | --- |
| `doc/` | specification, interface, integration notes, design review, release notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level testbench, the extra bench `wde_tb_extra`, the netlist benches for scan and reset, and the pending list `tb/pending` (empty) |
| `model/` | Python reference model and Murphi protocol models |
| `constraints/` | SDC for the functional and shift modes |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, routed-database fixes and view scripts |
| `scripts/` | floorplan check, measurement, report and view-check scripts, scan chain trace, netlist fault copies |
| `tools/` | tool-specific scripts and settings |
| `signoff/` | sign-off configuration and limits |
| `views/` | the hand-off views of pass_7: LEF abstract with pin channels, Liberty at SS, TT and FF, SDC of both modes, written by `make views` from the layout of d0febae |
| `eco/release_1_1/` | release 1.1's ECO patches, design file, make include, routed-database script and sign-off configuration, outside the build and CI; they run from a checkout of 8eea267 |
| `runs/` | run table and records |
