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

The design is **not signed off**. The open items and their figures are in
`signoff/pending` and in the table below.

## Targets

Measured figures name the run (its record is in `runs/`) and the commit
whose RTL and flow made it. `signoff-first-pass` is the sign-off command's
full run on the routed layout of run `route-macro-pitch` (fix3), an earlier
state of the flow. `route-congestion` is the layout of the committed flow
(bc1bbbc), measured by the project's own scripts. The picture shows it.

| target | limit | measured | run, commit | status |
|---|---|---|---|---|
| setup, SS 0.63 V 100 C with 5% OCV, `func` and `shift` | no negative slack | +56.7 ps worst | sign-off slack on route-congestion, bc1bbbc | met |
| hold, SS and FF 0.77 V 0 C, both modes | no negative slack | +4.0 ps worst | sign-off slack on route-congestion, bc1bbbc | met |
| `clk_core` insertion delay at every sink | 350 ps | 246.3 ps latest at SS | route-congestion, bc1bbbc | met |
| skew among unscheduled sinks, each clock | 80 ps | 29.9 ps at SS, 20.5 ps at FF (`clk_core`) | route-congestion, bc1bbbc | met |
| port and return registers about their mean | 30 ps | 7.7 ps | route-congestion, bc1bbbc | met |
| each scheduled group against its planned latency | 15 ps | 14.0 ps worst (register file 3 `wclk`) | route-congestion, bc1bbbc | met |
| hold buffers | under 10% of cell area | 2.79% | route-congestion, bc1bbbc | met |
| SLVT cells | at most 35% | 2.8% | route-congestion, bc1bbbc | met |
| static IR drop per rail | 3% | 1.20% VDD, 1.18% VSS at 124.2 mW, fed over every M7 strap (earlier layout, twice the M6 straps) | signoff-first-pass | met there; not yet judged on route-congestion or at the chip's feed points |
| write burst (`bench_burst_cycles_per_1000_beats`) | 1000 | 1000 | sign-off bench, d09448b | met |
| sustained writes, groups of 5 to 16 lines | 1400 | 1320 | sign-off bench, d09448b | met |
| forwarded reads (`bench_forward_cycles_per_100_lines`) | 200 | 200 | sign-off bench, d09448b | met |
| forwarded read latency, port to port | 6 cycles | 5 | sign-off bench, d09448b | met |
| coverage, lines and branches | 90% | 99.3%, 99.0% | sign-off coverage, bdc4bed | met |
| starting utilization | 52% | 51.9% (core 169.074 x 253.800 um) | place-groups-24, 124f838 | met |
| placed cells | about 50,000 planned, limit 100,000 | about 74,500 placed besides taps and macros (67,723 synthesized) | place-groups-24, 124f838 | over the plan, within the limit |
| scan chains | 16 `clk_core`, 2 `clk_media`, 2 `pclk` | 20 chains, all 18,393 flops shift | route-congestion, bc1bbbc | met |
| sign-off command | SIGNOFF PASS | first pass (earlier layout): 26 checks pass, placement, electrical and record fail; on route-congestion placement, slack, routing and LVS pass and electrical misses two scan output buffers; no whole run of the committed layout yet | signoff-first-pass, route-congestion | open |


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
| `make synth`, `floorplan`, `place`, `cts`, `route`, `finish` | the flow stages, each saving its database in `build/wgu/` and redone only when the content of its inputs changes |
| `make signoff` | every stage to GDS, then the sign-off command and the project's own checks |
| `make check-floorplan`, `clock-report`, `hold-account`, `vt-share`, `xcheck` | the project's own checks of targets that the sign-off command does not measure |
| `make report-paths` | placed SS timing of the worst paths and of the staging read paths |
| `make views` | the hand-off views (LEF, SPEF and Liberty at SS and FF, netlist, SDC of both modes, GDS) in `build/wgu/views/`, each checked as it is written, and `views-lef`, `views-spef`, `views-liberty`, `views-netlist` or `views-gds` for one kind |
| `make image` | the layout picture |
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
