# Write-group unit

The write-group unit (`wgu`) is the persistent atomic write block of a CXL 2.0
memory expander, one per DDR5 channel. The host writes groups of up to 16
aligned 64-byte lines; the unit stages them in eight SRAMs, writes a sealed
intent record (base, line bitmap, sequence number, CRC-32) to a log on media,
and writes the lines in place only after the record is acknowledged, so each
group commits all-or-nothing. Reads of a sealed group's lines are forwarded
from staging. The block is flat on ASAP7 at 1.0 GHz, with three asynchronous
clocks (`clk_core` 1.0 GHz, `clk_media` 800 MHz, `pclk` 100 MHz), twelve
macros and about 81,000 placed cells.

![Routed layout](doc/images/wgu_layout.png)

The picture is the final layout of run `signoff-clean-checkout`, drawn by
`make layout-image` (scripts/layout_image.tcl) and reduced to 16 colours.

The design is **not signed off**. The whole sign-off of a clean checkout
(run `signoff-clean-checkout`, commit 11a59c7) passed 27 checks and failed
DRC alone, on the 1.088 um M7 straps (rule M7.W.2, at most 0.64 um). The
flow now draws them 0.64 um wide (9bbdc31); its whole sign-off is in run `signoff-m7-width`.

The RTL was frozen at 124f838. It has changed once since then, at d244f5e,
for a failing test: credit pulses in the first `clk_media` cycle after
`rst_media_n` rises were lost (`test=media_reset`).

## Targets

Measured figures name the run (its record is in `runs/`) and the commit
of the flow that made it.

| target | limit | measured | run, commit | status |
|---|---|---|---|---|
| sign-off command | SIGNOFF PASS | 27 checks pass, DRC fails (M7.W.2, 32 markers) | signoff-clean-checkout, 11a59c7 | open |
| setup, SS 0.63 V 100 C with 5% OCV, `func` and `shift` | no negative slack | +52.4 ps (`func`), +294.2 ps (`shift`) | signoff-clean-checkout, 11a59c7 | met |
| hold, FF 0.77 V 0 C, both modes | no negative slack | +5.0 ps | signoff-clean-checkout, 11a59c7 | met |
| static IR drop per rail, at the chip's feed points | 3% | 2.61% (18.2 mV) at 125.6 mW | signoff-clean-checkout, 11a59c7 | met with M7 straps of 1.088 um, which break DRC |
| DRC, LVS, routing | clean | DRC 32 markers of M7.W.2; LVS and routing pass | signoff-clean-checkout, 11a59c7 | DRC open |
| `clk_core` insertion delay at every sink | 350 ps | 251.3 ps latest at SS | signoff-clean-checkout, 11a59c7 | met |
| skew among unscheduled sinks, each clock | 80 ps | 27.7 ps at SS, 24.7 ps at FF (`clk_core`) | signoff-clean-checkout, 11a59c7 | met |
| port and return registers about their mean | 30 ps | 8.2 ps | signoff-clean-checkout, 11a59c7 | met |
| each scheduled group against its planned latency | 15 ps | 9.4 ps worst (SRAM `bank[3].u_high`) | signoff-clean-checkout, 11a59c7 | met |
| hold buffers | under 10% of cell area | 2.61% | signoff-clean-checkout, 11a59c7 | met |
| SLVT cells | at most 35% | 2.5% | signoff-clean-checkout, 11a59c7 | met |
| write burst (`bench_burst_cycles_per_1000_beats`) | 1000 | 1000 | signoff-clean-checkout, d244f5e | met |
| sustained writes, groups of 5 to 16 lines | 1400 | 1320 | signoff-clean-checkout, d244f5e | met |
| forwarded reads (`bench_forward_cycles_per_100_lines`) | 200 | 200 | signoff-clean-checkout, d244f5e | met |
| forwarded read latency, port to port | 6 cycles | 5 | signoff-clean-checkout, d244f5e | met |
| coverage, lines and branches | 90% | 99.3%, 99.5% | signoff-clean-checkout, d244f5e | met |
| mutants | the command's bars | pass, 2 survivors equivalent at the interface | signoff-clean-checkout, d244f5e | met |
| starting utilization | 52% | 52.0% (core 169.020 x 253.530 um) | signoff-clean-checkout, 11a59c7 | met |
| placed cells | about 50,000 planned, limit 100,000 | 80,933 placed, 67,483 synthesized | signoff-clean-checkout, 11a59c7 | over the plan, within the limit |
| scan chains | 16 `clk_core`, 2 `clk_media`, 2 `pclk` | 20 chains, all 18,397 flops shift | signoff-clean-checkout, 11a59c7 | met |

## Test command

```
make ci
```

`make ci` runs, from a clean checkout, the sign-off command's function checks
(`lock`, `design`, `bench`, `coverage`, `mutants`), the four-state reset check,
the flow through placement with the floorplan check, the equivalence proof of
the placed netlist against the RTL, and the sign-off command's early checks of
the constraints and taps on the placed layout. `.ci/run` calls it.

Other targets:

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `finish` | the flow stages, each saving its database in `build/wgu/` and redone only when the content of its inputs changes; `eco` sets the threshold flavour of the macro clock buffers on the routed database |
| `make signoff` | every stage to GDS, then the sign-off command and the project's own checks |
| `make check-floorplan`, `clock-report`, `hold-account`, `macro-hold`, `vt-share`, `xcheck`, `scan-flush` | the project's own checks of targets that the sign-off command does not measure |
| `make feed-points` | the IR analysis feed points under the chip's M8 straps, written from the final DEF into `signoff/wgu.feed_points.toml` |
| `make report-paths` | placed SS timing of the worst paths and of the staging read paths |
| `make views` | the hand-off views (LEF, SPEF and Liberty at SS and FF, netlist, SDC of both modes, GDS) in `build/wgu/views/`, each checked as it is written, and `views-lef`, `views-spef`, `views-liberty`, `views-netlist` or `views-gds` for one kind |
| `make image`, `layout-image` | the placed and the final layout pictures |
| `make model` | the protocol models (outside CI; needs the Debian package `rumur`) |

`build/` may be a link to a folder outside the checkout.

## Tools

The project needs the installed sign-off command `signoff`, which alone
decides sign-off, and the synthesis, layout, simulation and equivalence tools
that `tools/README.rst` names with their versions and the steps they run.
OpenROAD draws the pictures, KLayout merges the GDS, and Verilator runs the
testbench inside the sign-off command. `rumur` is needed only for
`make model`.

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
