# Write-group unit

The write-group unit (`wgu`) is the persistent atomic write block of a CXL 2.0
memory expander, one per DDR5 channel. The host writes groups of up to 16
aligned 64-byte lines; the unit stages them in eight SRAMs, writes a sealed
intent record (base, line bitmap, sequence number, CRC-32) to a log on media,
and writes the lines in place only after the record is acknowledged, so each
group commits all-or-nothing. Reads of a sealed group's lines are forwarded
from staging. The block is flat on ASAP7 at 1.0 GHz, with three asynchronous
clocks (`clk_core` 1.0 GHz, `clk_media` 800 MHz, `pclk` 100 MHz), twelve
macros and about 87,000 placed cells.

![Floorplan](doc/images/wgu_floorplan.png)

The floorplan of the release layout: the eight staging SRAMs in two pairs of
columns around the west and east channels, the register file column at the
east edge, the west, east and north bands, the port strips and the
`return_in` box (orange), and the M6 and M7 straps. `make floorplan-image`
draws it with the signal routing hidden. The routed layout is in
`doc/images/wgu_layout.png` (`make layout-image`).

## Release 1.0

Release 1.0 is commit 76d24be, tagged `v1.0`. `make signoff
SIGNOFF_ARGS="-j 8 --release"` on a clean checkout of it gives **SIGNOFF
PASS** under the release bars, with the record check against
`runs/signoff.csv`, and every own check passes (run `release-1.0-bars`, on
the build of run `release-1.0`, whose stage inputs are the same).

The sign-off command gives **SIGNOFF PASS** for the layout that `make signoff`
builds from a clean checkout of commit 6376c5c (run `release-1.0`), and every
one of the project's own checks passes: clock report with every scheduled pin
within 15 ps of its plan at SS and FF (5.0 ps worst), hold account, macro
hold, schedule neighbours, SLVT share, hold margin (+13.5 ps at FF in both
modes), floorplan check, scan flush and four-state reset check.
`signoff/pending` is empty. Commit 76d24be adds to 6376c5c only documents,
run records and the `runs/signoff.csv` that run `release-1.0` wrote. Open
items are listed at the end of this file.

The RTL was frozen at 124f838. It has changed twice since then, each time for
a failing check: at d244f5e, credit pulses in the first `clk_media` cycle after
`rst_media_n` rises were lost (`test=media_reset`), and at bc48470 the
`test_mode` bypass of the reset synchronizers became a kept mux, because the
crossings check found the raw media reset reaching `clk_media` flops through a
consensus term of the merged bypass.

## Targets

Each figure names the run (its record is in `runs/`) and the commit that made
it. The RTL of every layout figure is bc48470.

| target | limit | measured | run, commit | status |
|---|---|---|---|---|
| sign-off command | SIGNOFF PASS | SIGNOFF PASS, 28 checks pass, 6 not applicable | release-1.0, 6376c5c | met |
| setup, SS 0.63 V 100 C with 5% OCV, `func` and `shift` | no negative slack | +74.5 ps (`func`), +249.8 ps (`shift`) | release-1.0, 6376c5c | met |
| hold, FF 0.77 V 0 C, both modes | at least +10 ps (hold margin) | +13.5 ps | release-1.0, 6376c5c | met |
| static IR drop per rail, at the chip's feed points | 3% | 2.64% on VDD (18.5 mV), 2.29% on VSS, at 126.2 mW | release-1.0, 6376c5c | met |
| DRC, LVS, routing | clean | clean, 0 detailed routing markers | release-1.0, 6376c5c | met |
| die area (outline goal) | 44,700 um2 | 44,696 um2 (173.34 x 257.85 um) | release-1.0, 6376c5c | met |
| `clk_core` insertion delay at every sink | 350 ps | 257.3 ps latest at SS | release-1.0, 6376c5c | met |
| skew among unscheduled sinks, each clock | 80 ps | `clk_core` 25.8 / 17.6 ps, `clk_media` 9.4 / 9.9 ps, `pclk` 4.5 / 4.6 ps (SS / FF) | release-1.0, 6376c5c | met |
| port and return registers about their mean | 30 ps | 6.0 ps | release-1.0, 6376c5c | met |
| each scheduled group against its planned latency | 15 ps | 3.2 ps at SS, 5.0 ps at FF (worst pin) | release-1.0, 6376c5c | met |
| hold buffers | under 10% of cell area | 5.52% (scan 4.17%, input ports 1.32%) | release-1.0, 6376c5c | met |
| SLVT cells | at most 35% | 2.8% | release-1.0, 6376c5c | met |
| global routing overflow | none (route stage) | 0 at the first route, 1 edge one track over the reserve after the repairs, let through | release-1.0, 6376c5c | **open**, see `runs/route-gap-mouth.rst` |
| write burst (`bench_burst_cycles_per_1000_beats`) | 1000 | 1000 | release-1.0 | met |
| sustained writes, groups of 5 to 16 lines | 1400 | 1320 | release-1.0 | met |
| forwarded reads (`bench_forward_cycles_per_100_lines`) | 200 | 200 | release-1.0 | met |
| forwarded read latency, port to port | 6 cycles | 5 | release-1.0 | met |
| coverage, lines and branches | 90% | 99.8%, 99.8% | release-1.0 | met |
| mutants | the command's bars | 100%, 90% of the control mutants | release-1.0 | met |
| placed cells | about 50,000 planned, limit 100,000 | 87,066 placed, 68,060 synthesized, 59.4% utilization | release-1.0, 6376c5c | over the plan, within the limit |
| scan chains | 16 `clk_core`, 2 `clk_media`, 2 `pclk` | 20 chains, 18,397 flops | release-1.0, 6376c5c | met, every chain shifts |

## Test command

```
make ci
```

`make ci` runs, from a clean checkout, the sign-off command's function checks
(`lock`, `design`, `bench`, `coverage`, `mutants`), the four-state reset check,
the flow through placement with the floorplan check, the equivalence proof of
the placed netlist against the RTL, the sign-off command's early checks of
the constraints and taps on the placed layout, and the route stage's overflow
count on good and bad inputs. `.ci/run` calls it; on a clean clone of
ed47e22 it passed in 14.5 minutes.

Other targets:

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `finish` | the flow stages, each saving its database in `build/wgu/` and redone only when the content of its inputs changes; `eco` retunes the macro clocks on the routed extraction and repairs hold there to 12 ps, rerouting what it changes |
| `make signoff` | every stage to GDS, then the sign-off command and the project's own checks; it prints which own checks missed under a key listed in `signoff/pending` and which did not, and fails on an unlisted miss |
| `make check-floorplan`, `clock-report`, `hold-account`, `macro-hold`, `schedule-neighbors`, `vt-share`, `hold-margin`, `xcheck`, `scan-flush` | the project's own checks of targets that the sign-off command does not measure |
| `make route-checks` | the route stage's overflow count on eight good and bad inputs |
| `make feed-points` | the IR analysis feed points under the chip's M8 straps, written from the final DEF into `signoff/wgu.feed_points.toml` |
| `make report-paths` | placed SS timing of the worst paths and of the staging read paths |
| `make views` | the hand-off views in `build/wgu/views/` (GDS, LEF, SPEF at SS and FF, Liberty of both modes at SS and FF, netlist, stand-alone SDC of both modes at SS and FF, skew schedule), each checked as it is written, and the chip session that compares the models with flat timing; `views-lef`, `views-spef`, `views-liberty`, `views-netlist`, `views-sdc`, `views-schedule`, `views-gds` or `views-check` for one part, `views-check-shifted` to see the comparison fail on a shifted arc, `views-table` for its table |
| `make docs RUN=... COMMIT=...` | the skew schedule and hold account documents and the floorplan picture, generated from the layout in `build/wgu/` (needs docutils) |
| `make image`, `layout-image`, `floorplan-image` | the placed and the final layout pictures, and the floorplan picture |
| `make model` | the protocol models (outside CI; needs the Debian package `rumur`) |

`build/` may be a link to a folder outside the checkout.

## Tools

The project needs the installed sign-off command `signoff`, which alone
decides sign-off, and the synthesis, layout, simulation and equivalence tools
that `tools/README.rst` names with their versions and the steps they run.
OpenROAD draws the pictures, KLayout merges the GDS, and Verilator runs the
testbench inside the sign-off command. `rumur` is needed only for
`make model`, and Python's docutils only for `make docs`.

## Contents

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `wgu_pkg.sv` sets `GROUPS` |
| `tb/` | reference model, testbench, media controller model, four-state reset bench, register-file model |
| `model/` | protocol models in Murphi |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | floorplan, grid, pins, scan, placement, clock tree, routing and finishing scripts, and their settings |
| `scripts/` | the project's own checks |
| `tools/` | everything that names the tools, with their versions |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review, protocol models, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |

## Open items

- Global routing after the repairs leaves one gcell edge one track over the
  reserve at the pin edge of bank 0's lower SRAM, and the route stage lets up
  to two such edges through when detailed routing ends clean. The attempts
  are in `runs/route-gap-mouth.rst`; a change of the write data fan-out or of
  the bank mux placement was not tried.
- The chip's M8 feed-point pitch and offset are this block's assumption and
  must be confirmed at the chip.
- The timing models read input hold up to 7.9 ps optimistic against flat
  timing, their delay arcs carry no derate, and the reset pins and
  `test_mode` are not in the model-against-flat comparison (see
  `doc/integration.rst`, Hand-off views).
- The testbench's remaining weaknesses are listed in `doc/specification.rst`
  (Verification, Open points), and the layout's in the same document (Open
  points of the layout).
