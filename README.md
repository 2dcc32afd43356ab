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

The picture is the final layout of run `signoff-m7-width`, drawn by
`make layout-image` (scripts/layout_image.tcl) and reduced to 16 colours.

The sign-off command gives **SIGNOFF PASS** for the layout of commit 9bbdc31
built by `make signoff` from a clean checkout (run `signoff-m7-width`), and
`signoff/pending` is empty. One of the project's own targets is missed: the
clock report finds the two SRAM clocks of staging bank 0 17.4 and 18.1 ps
later than their planned latency at SS, against 15 ps allowed (11.3 and
11.6 ps at FF), so `make signoff` ends with that error. The hold at their
inputs is met.

The RTL was frozen at 124f838. It has changed once since then, at d244f5e,
for a failing test: credit pulses in the first `clk_media` cycle after
`rst_media_n` rises were lost (`test=media_reset`).

## Targets

Measured figures name the run (its record is in `runs/`) and the commit
of the flow that made it. The RTL of every figure is d244f5e.

| target | limit | measured | run, commit | status |
|---|---|---|---|---|
| sign-off command | SIGNOFF PASS | SIGNOFF PASS, 28 checks pass, 5 not applicable | signoff-m7-width, 9bbdc31 | met |
| setup, SS 0.63 V 100 C with 5% OCV, `func` and `shift` | no negative slack | +101.0 ps (`func`), +269.6 ps (`shift`) | signoff-m7-width, 9bbdc31 | met |
| hold, FF 0.77 V 0 C, both modes | no negative slack | +3.8 ps | signoff-m7-width, 9bbdc31 | met |
| static IR drop per rail, at the chip's feed points | 3% | 2.64% (18.5 mV) at 125.3 mW | signoff-m7-width, 9bbdc31 | met |
| DRC, LVS, routing | clean | clean, 0 router markers | signoff-m7-width, 9bbdc31 | met |
| `clk_core` insertion delay at every sink | 350 ps | 251.1 ps latest at SS | signoff-m7-width, 9bbdc31 | met |
| skew among unscheduled sinks, each clock | 80 ps | 28.6 ps at SS, 27.6 ps at FF (`clk_core`) | signoff-m7-width, 9bbdc31 | met |
| port and return registers about their mean | 30 ps | 10.9 ps | signoff-m7-width, 9bbdc31 | met |
| each scheduled group against its planned latency | 15 ps | 18.1 ps (SRAM `bank[0].u_low` at SS); 9.4 ps worst in signoff-clean-checkout | signoff-m7-width, 9bbdc31 | **missed** at 2 pins |
| hold buffers | under 10% of cell area | 2.65% | signoff-m7-width, 9bbdc31 | met |
| SLVT cells | at most 35% | 4.0% | signoff-m7-width, 9bbdc31 | met |
| write burst (`bench_burst_cycles_per_1000_beats`) | 1000 | 1000 | signoff-m7-width | met |
| sustained writes, groups of 5 to 16 lines | 1400 | 1320 | signoff-m7-width | met |
| forwarded reads (`bench_forward_cycles_per_100_lines`) | 200 | 200 | signoff-m7-width | met |
| forwarded read latency, port to port | 6 cycles | 5 | signoff-m7-width | met |
| coverage, lines and branches | 90% | 99.3%, 99.5% | signoff-m7-width | met |
| mutants | the command's bars | 30 of 30, 18 of 20 control; survivors 105 and 106 equivalent at the interface | signoff-m7-width | met |
| starting utilization | 52% | 52.0% (core 169.020 x 253.530 um) | signoff-m7-width, 9bbdc31 | met |
| placed cells | about 50,000 planned, limit 100,000 | 80,908 placed, 67,483 synthesized | signoff-m7-width, 9bbdc31 | over the plan, within the limit |
| scan chains | 16 `clk_core`, 2 `clk_media`, 2 `pclk` | 20 chains, 18,397 flops | signoff-m7-width, 9bbdc31 | met, every chain shifts |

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
