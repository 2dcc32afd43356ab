# Write-group unit

The write-group unit (`wgu`) is the persistent atomic write block of a CXL 2.0
memory expander, one per DDR5 channel. The host writes groups of up to 16
aligned 64-byte lines; the unit stages them in eight SRAMs, writes a sealed
intent record (base, line bitmap, sequence number, CRC-32) to a log on media,
and writes the lines in place only after the record is acknowledged, so each
group commits all-or-nothing. Reads of a sealed group's lines are forwarded
from staging. The block is flat on ASAP7 at 1.0 GHz, with three asynchronous
clocks (`clk_core` 1.0 GHz, `clk_media` 800 MHz, `pclk` 100 MHz), twelve
macros and about 64,600 placed cells, 884 of them spare cells. Registers that load on an enable are
clocked through 384 clock gates.

![Floorplan](doc/images/wgu_floorplan.png)

The floorplan of the release layout: the eight staging SRAMs in two pairs of
columns around the west and east channels, the register file column at the
east edge, the west, east and north bands, the port strips and the
`return_in` box (orange), and the M6 and M7 straps. `make floorplan-image`
draws it with the signal routing hidden. The routed layout is in
`doc/images/wgu_layout.png` (`make layout-image`).

## Release 1.1.1

Release 1.1.1 is the layout that the chip takes in place of releases 1.0 and
1.1, and its cells and their places are the base layers that later
metal-only changes keep. Its RTL (31bfa92), constraints, port and
pass-through budgets, pins and outline are those of release 1.1. Three
changes are in the flow:

- Every scan port buffer is fixed beside its pin and kept from repair once the
  chains are stitched again in tree order, and the wire to the chain's end is
  buffered every 30 um (specification, section Modes and scan; `make
  scan-ports`: all 40 within 3.6 um of their pins). The chip session now
  gives no miss, where release 1.1 missed its input bound at `scan_in[13]`.
- Spare cells: 52 clusters of 13 spares and 4 ties, denser in the control
  units, every register within 40 um of a spare of each kind (specification,
  section Spare cells; `make spare-check`, an own check of `make signoff`,
  and `make spare-check-fail`, which passes only when the check fails on a
  copy without the conflict cluster). 884 of the 64,587 placed cells are
  spares and ties; they take 1.1% of cell area and 0.19 mW, 1.04% of the
  logic power, nearly all of it the clock pins of the 156 spare flops (`make
  spare-power`). `make spare-example` measures the specification's worked
  change: six spares of one cluster and 24.2 um of new wire.
- The write data of the SRAMs is buffered once per SRAM row, and the route
  stage fails on any gcell edge over capacity at either global route (`make
  route-checks` has the case of an overflowed first route, which the old rule
  let through). Both routes had no overflow.

`make signoff THREADS=8 SIGNOFF_ARGS="-j 12 --record"` on a clean checkout of
commit 0dc1ab6, with every stage built from committed files on a fresh
machine, gave **SIGNOFF PASS** (29 checks pass; antenna, rebuilt, levels and
faults not applicable; record not judged in a recording run) and every own
check passed, the spare check and the scan port check among them (run
`release-1.1.1`, record in `runs/release-1.1.1.rst`; the run wrote
`runs/signoff.csv`). `make views` on the same build rebuilt every view, and
the chip session gave 0 misses in 24 groups, both modes at SS and FF
(integration notes, section Release 1.1.1). `make signoff THREADS=8
SIGNOFF_ARGS="-j 12 --release"` on a clean checkout of b6e4d2e, the commit
that holds that `runs/signoff.csv`, on the same build gave **SIGNOFF PASS**
under the release bars: 30 checks pass, the record compares 23 of 23
figures, and every own check passed (run `release-1.1.1-bars`). Later commits
change only documents and the spare check's failure test. Release 1.1.1 is
tagged `v1.1.1`.

The first sign-off of these changes (run `release-1.1.1-try-1`) failed: the
spare tie nets had the names of their tie cells, which the sign-off's netlist
reader refuses, and the floorplan check counted the spare flops as flops the
chains miss. Both were corrected (6b58ac8) before run `release-1.1.1`.

### Rebuilding releases 1.0 and 1.1

Each release rebuilds from its tag with its own flow, in a worktree of its
own beside this checkout (its `make signoff` needs git, to unpack release
1.0 for the frozen check):

```
git worktree add ../wgu-1.1 v1.1
make -C ../wgu-1.1 signoff THREADS=8 SIGNOFF_ARGS="-j 12"
```

The same commands with `v1.0` start release 1.0's own flow and sign-off;
that was not run on this machine (see below). `make
v1.0-layout` here unpacks commit 76d24be into `build/v1.0/src` and builds
its layout there for the frozen check, as release 1.1's `make signoff` does
too. The sign-off command judges each release against the same locked
limits. Run `rebuild-1.1` did this for release 1.1 on a fresh build:
SIGNOFF PASS with every own check, its record compared 23 of 23 and its
figures equal to those of run `release-1.1`. Release 1.0's layout was
rebuilt by `make v1.0-layout` for the frozen check; its own `make signoff`
was not run again.

## Release 1.1

Release 1.1 is the same block with less power and fewer cells, and takes the
place of release 1.0 in the chip: its ports, pin shapes, pin order, die and
core are those of release 1.0, and its port and pass-through budgets are
unchanged. The registers that loaded on an enable through a recirculating
multiplexer are clocked through gates (`wgu_clock_gate`), one gate per store
or buffer entry and one per pipeline stage, setting or counter: 384 gates
hold 15,098 of the 18,397 registers (82.1%). The plan is in the
specification (section Clock gating) and its review in the design review
(section Review of the clock gating plan). The scan chains are stitched again
in clock tree order after the tree, hold repair may use the kit's delay
cells, each repair aims at a margin derived from what the later stages took,
and the floorplan places the pins from the table of release 1.0.

`make signoff SIGNOFF_ARGS="-j 8 --record"` on a clean checkout of commit
f885e3c gave **SIGNOFF PASS** (29 checks pass; antenna, rebuilt, levels and
faults not applicable; record not judged in a recording run) and every own
check passed (run `release-1.1`, record in `runs/release-1.1.rst`; the run
wrote `runs/signoff.csv`). The logic power fell from 34.7 mW to 17.75 mW, the
placed cells from 87,066 to 61,952 and the hold buffers from 5.52% to 1.46% of
cell area. `make signoff THREADS=8 SIGNOFF_ARGS="-j 12 --release"` on a clean
checkout of 059d588, the commit that holds that `runs/signoff.csv`, on the
build of run `release-1.1` (the same stage inputs), gave **SIGNOFF PASS**
under the release bars: 30 checks pass, the record compares 23 of 23 figures
(run `release-1.1-bars`). Later commits change only documents. Release 1.1 is
tagged `v1.1`. Its chip session missed its bound at one scan input
(`scan_in[13]`, 10.0 ps at SS), which release 1.1.1 mends.

### Release 1.0

Release 1.0 is commit 76d24be, tagged `v1.0` (run `release-1.0-bars`: SIGNOFF
PASS under the release bars). `make v1.0-layout` unpacks that commit into
`build/v1.0/src` and builds its layout there with its own flow, which the
frozen check of release 1.1 compares against; `make equivalence-1.0` proves
the synthesized netlist of release 1.1 against the RTL of release 1.0, and
`make pin-table` writes the pin table from that layout.

The RTL was frozen at 124f838. Before release 1.1 it changed twice, each time
for a failing check: at d244f5e, credit pulses in the first `clk_media` cycle
after `rst_media_n` rises were lost (`test=media_reset`), and at bc48470 the
`test_mode` bypass of the reset synchronizers became a kept mux. For release
1.1 the gates came in (90faabd), and at 31bfa92 the bypass became a mux of
kit cells, because synthesis of the gated RTL had built it again with a
consensus term that reads the reset pin.

## Targets

Each figure names the run (its record is in `runs/`) and the commit that made
it. The RTL of every layout figure of release 1.1.1 is that of 31bfa92.
Release 1.1's figures are in `runs/release-1.1.rst` and release 1.0's in
`runs/release-1.0.rst`.

| target | limit | measured | run, commit | status |
|---|---|---|---|---|
| sign-off command | SIGNOFF PASS | SIGNOFF PASS, 29 checks pass, 5 not applicable | release-1.1.1, 0dc1ab6 | met |
| sign-off command under the release bars | SIGNOFF PASS with `--release` | SIGNOFF PASS, 30 checks pass, record 23 of 23, every own check passed | release-1.1.1-bars, b6e4d2e | met |
| own checks of `make signoff` | every one passes | all 11 pass (floorplan, clock schedule, hold account, macro hold, schedule neighbours, SLVT share, hold margin, reset X-check, scan flush, scan ports, spare cells) | release-1.1.1, 0dc1ab6 | met |
| setup, SS 0.63 V 100 C with 5% OCV, `func` and `shift` | no negative slack | +66.2 ps (`func`), +380.0 ps (`shift`) | release-1.1.1, 0dc1ab6 | met |
| hold, FF 0.77 V 0 C, both modes | at least +10 ps (hold margin) | +12.3 ps | release-1.1.1, 0dc1ab6 | met |
| logic power at the workload, `power_mw - macro_power_mw` | at most 27.7 mW (release 1.0: 34.7 mW) | 18.35 mW, of which the spares 0.19 mW (flops 7.84, clock network 4.57, combinational 5.94 mW); total 109.9 mW with 91.5 mW of macros | release-1.1.1, 0dc1ab6 | met |
| static IR drop per rail, at the chip's feed points | 3% | 2.64% (18.4 mV) on the worse rail, at 109.9 mW | release-1.1.1, 0dc1ab6 | met |
| DRC, LVS, routing | clean | clean, 0 detailed routing markers | release-1.1.1, 0dc1ab6 | met |
| global routing overflow, both global routes | none; the route stage fails on any edge | none at the first route, none after the repairs | release-1.1.1, 0dc1ab6 | met |
| ports, pin shapes and order, outline | unchanged from release 1.0 (frozen check) | unchanged, against the layout that `make v1.0-layout` rebuilds | release-1.1.1, 0dc1ab6 | met |
| die area (outline goal) | 44,700 um2 | 44,696 um2 (173.34 x 257.85 um) | release-1.1.1, 0dc1ab6 | met |
| placed cells | at most 80,000 (release 1.0: 87,066), spares given apart | 64,587 placed, of which 884 spares and ties (63,703 without them); 50,541 synthesized; 55.0% utilization | release-1.1.1, 0dc1ab6 | met |
| hold buffers, with the +10 ps margin | at most 3.0% of cell area (release 1.0: 5.52%) | 2.20%, 3,683 buffers (input ports 0.91%, shift paths 0.19%, other 1.10%), spares left out of the cell area | release-1.1.1, 0dc1ab6 | met |
| `clk_core` insertion delay at every sink | 350 ps | 275.8 ps latest at SS | release-1.1.1, 0dc1ab6 | met |
| skew among unscheduled sinks, each clock, gated registers included | 80 ps | `clk_core` 34.5 / 25.7 ps, `clk_media` 11.3 / 15.5 ps, `pclk` 10.9 / 16.2 ps (SS / FF) | release-1.1.1, 0dc1ab6 | met |
| port and return registers about their mean | 30 ps | 12.4 ps | release-1.1.1, 0dc1ab6 | met |
| each scheduled group against its planned latency | 15 ps | 2.6 ps at SS, 3.8 ps at FF (worst pin) | release-1.1.1, 0dc1ab6 | met |
| SLVT cells | at most 35% | 4.3% | release-1.1.1, 0dc1ab6 | met |
| registers behind clock gates | (reported) | 15,098 of 18,553 (81.4%, the 156 spare flops among the ungated), 384 gates; gated branches -12.7 to +12.1 ps from the port registers' mean | release-1.1.1, 0dc1ab6 | reported |
| spare cells | every planned cluster present, every register within 40 um of a spare of each kind | 52 clusters, 884 cells (676 spares, 208 ties), 118.27 um2; worst register 34.6 um from its nearest NOR2x1, 95% within 21.2 um of each kind | release-1.1.1, 0dc1ab6 | met |
| write burst (`bench_burst_cycles_per_1000_beats`) | 1000 | 1000 | release-1.1.1 | met |
| sustained writes, groups of 5 to 16 lines | 1400 | 1320 | release-1.1.1 | met |
| forwarded reads (`bench_forward_cycles_per_100_lines`) | 200 | 200 | release-1.1.1 | met |
| forwarded read latency, port to port | 6 cycles | 5 | release-1.1.1 | met |
| coverage, lines and branches | 90%, at least release 1.1's | 99.8%, 99.7% (release 1.1: 99.8%, 99.7%) | release-1.1.1 | met |
| mutants | the command's bars, at least release 1.1's | 100%, 95% of the control mutants (release 1.1: 100%, 95%) | release-1.1.1 | met |
| scan chains | 16 `clk_core`, 2 `clk_media`, 2 `pclk`, every flop but the spares | 20 chains, 18,397 flops, every chain shifts | release-1.1.1, 0dc1ab6 | met |
| hand-off views, chip session | within 10 ps at inputs, 3 ps at outputs | 24 of 24 group comparisons within, 0 misses; largest 3.9 ps at an input (`apb_addr[11]`), 0.9 ps at an output | release-1.1.1, 0dc1ab6 | met |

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
2043aab it passed in 5.8 minutes.

Other targets:

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `finish` | the flow stages, each saving its database in `build/wgu/` and redone only when the content of its inputs changes; `eco` retunes the macro clocks on the routed extraction and repairs hold there to 11 ps, rerouting what it changes |
| `make signoff` | every stage to GDS, then the sign-off command and the project's own checks; it prints which own checks missed under a key listed in `signoff/pending` and which did not, and fails on an unlisted miss |
| `make check-floorplan`, `clock-report`, `hold-account`, `macro-hold`, `schedule-neighbors`, `vt-share`, `hold-margin`, `xcheck`, `scan-flush`, `scan-ports`, `spare-check` | the project's own checks of targets that the sign-off command does not measure |
| `make spare-check-fail`, `spare-example`, `spare-power` | the spare check seen to fail on a copy without the conflict cluster; the specification's worked change measured on the final database; the spares' share of the sign-off power |
| `make route-checks` | the route stage's overflow count on eight good and bad inputs |
| `make v1.0-layout`, `equivalence-1.0`, `pin-table` | release 1.0's layout rebuilt from commit 76d24be in `build/v1.0/src`; the synthesized netlist proved against release 1.0's RTL; the pin table `flow/pins_1.0.txt` written from release 1.0's layout |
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

- The hold buffers rose from 1.46% of cell area in release 1.1 to 2.20% in
  release 1.1.1 (within the 3% budget); the rise came with the scan port
  buffers and the spares (run `spare-cells`, 2.28%), and which part of them
  caused it was not isolated. Setup at SS fell from +116.7 to +66.2 ps. The
  worst `func` path at SS (sign-off's timing report of run `release-1.1.1`)
  runs from the input `host_done_ready`, 400 ps after the clock of the
  constraints' reference register, through the done counter's adder to
  `u_group_table.done_count[5]`, whose clock arrives 50.7 ps before the
  reference's (206.5 against 257.2 ps); the path of release 1.1 was not
  compared.
- The ECO stage's incremental global route leaves three gcell edges one track
  over their adjusted capacity (run `release-1.1.1`); the route stage's rule
  judges only the route stage's two global routes, and detailed routing
  closed with no marker.
- The hold loss of -87.4 ps at the first route in run `route-first-overflow`
  has no known cause; it did not come back in runs `route-spares` and
  `release-1.1.1` (-9.5 ps there, before the route stage's repair).
- The specification's worked spare change gives distances between cell
  centres, not routed lengths, and its timing was not measured.
- The chip's M8 feed-point pitch and offset are this block's assumption and
  must be confirmed at the chip.
- The timing models read input hold up to 3.4 ps optimistic against flat
  timing in release 1.1.1 (7.9 ps in release 1.0), their delay arcs carry no
  derate, and `test_mode` and the clocks are not in the model-against-flat
  comparison (see `doc/integration.rst`, Hand-off views).
- Four mutants of the gated RTL (one of the default draw, three of other
  draws) change no port value that the interface defines; they are listed
  with their reasoning in `doc/specification.rst` (Verification). The
  testbench's and the layout's other open points are in the same document.
