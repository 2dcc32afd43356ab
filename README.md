# Write-group unit

The write-group unit (`wgu`) is the persistent atomic write block of a CXL 2.0
memory expander, one per DDR5 channel. The host writes groups of up to 16
aligned 64-byte lines; the unit stages them in eight SRAMs, writes a sealed
intent record (base, line bitmap, sequence number, CRC-32) to a log on media,
and writes the lines in place only after the record is acknowledged, so each
group commits all-or-nothing. Reads of a sealed group's lines are forwarded
from staging. The block is flat on ASAP7 at 1.0 GHz, with three asynchronous
clocks (`clk_core` 1.0 GHz, `clk_media` 800 MHz, `pclk` 100 MHz), twelve
macros and about 64,600 placed cells, 884 of them spare cells in release
1.1.1, of which release 1.2 uses 27. Registers that load on an enable are
clocked through 384 clock gates.

![Floorplan](doc/images/wgu_floorplan.png)

The floorplan of the release layout: the eight staging SRAMs in two pairs of
columns around the west and east channels, the register file column at the
east edge, the west, east and north bands, the port strips and the
`return_in` box (orange), and the M6 and M7 straps. `make floorplan-image`
draws it with the signal routing hidden. The routed layout is in
`doc/images/wgu_layout.png` (`make layout-image`).

## Release 1.2

Release 1.2 adds one setting, `CTRL` bit 1 `FORWARD_DISABLE`: with it set, a
read of a line that a sealed group holds waits until the group is released
and then goes to media, instead of being forwarded from staging (interface,
section Forwarding off). It is made in the metal layers alone on release
1.1.1's base layers, as a chip change after the base masks:

- `rtl/`, `tb/` and the flow stay those of release 1.1.1, so `make` rebuilds
  its database unchanged. The RTL, reference model, tests and protocol model
  of the change are the patch `eco/wgu_1_2.patch`, which `make eco-source`
  applies to a copy in `build/eco/src` and which fails when it does not
  apply. The patched RTL is synthesized only for the equivalence proof
  (`make eco-synth`).
- `flow/eco_1_2.tcl` (`make eco-layout`) wires 27 spare cells into release
  1.1.1's final database: no cell is added, removed, moved or resized, no
  spare clock pin moves, and the four used spare flops join the scan chains
  by rewiring. It routes only the 69 nets that the change connects, on M2 to
  M4, and holds every other wire; the masks that change are V1, M2, V2, M3,
  V3 and M4 (specification, section Release 1.2: forwarding off in metal).
  It writes the list of used spares, which the own checks of the 1.2 layout
  read (`make eco-checks`; `make eco-checks-fail` shows five of them failing
  on a copy of the list with one used spare left off).
- The sign-off configuration `signoff/wgu_1_2.toml` (name `wgu-1.2`) includes
  the locked limits and the goals of `wgu`, proves the 1.2 netlist against
  the patched RTL synthesized, runs the patched bench with the new tests
  (`wgu_forward_off_tb`, nine runs) and holds, in its `[frozen]` table, the
  cells, fill, pins, pin order, outline and every wire and via above M4 to
  release 1.1.1's final DEF, with goals of 0 cells added, removed, moved or
  resized and at most 69 nets rerouted.
- `make signoff` signs off release 1.1.1 (`signoff-1.1.1`) and then the change
  (`signoff-1.2`), each with its own checks. `make eco-views` rebuilds the
  hand-off views of the 1.2 layout and checks that its abstract's pins equal
  release 1.1.1's; `make eco-model` runs the protocol models of the patched
  copy; `make eco-report` lists the used spares, the changed nets by layer and
  the timing at the registers that the change feeds.

`make signoff THREADS=8 SIGNOFF_ARGS="-j 12 --record"` on a clean checkout of
a79b499, with release 1.1.1's stages built from committed files and every
stage stamp matching, gave **SIGNOFF PASS** for `wgu` (release 1.1.1 again,
29 checks pass) and for `wgu-1.2` (29 checks pass; antenna, rebuilt, levels
and faults not applicable; record not judged in a recording run), and every
own check of both layouts passed, eleven each (run `release-1.2`, record in
`runs/release-1.2.rst`; the run wrote `runs/signoff.csv`). `--release` on a
clean checkout of 746d98c, which holds that file, on the same build gave
**SIGNOFF PASS** for both under the release bars, 30 checks each and each
record 23 of 23 (run `release-1.2-bars`).
The frozen check of `wgu-1.2` found 0 cells added, removed, moved or resized
and 69 nets rerouted, every one of them a net that the change connects, with
every shape above M4, the base layers, the pins and the outline unchanged.
`make eco-views` on the same layout rebuilt every view and the chip session
gave 0 misses in 24 groups (integration notes, section Release 1.2).
Release 1.2 is tagged `v1.2`.

The change took six tries of its script (run `eco-1.2-layout`): blockages
over too wide a window, a spacing marker against a held wire, a chain link
that its first search could not find, a register left 40.4 um from the
nearest remaining AO32x1, and the clock trunks' non-default spacing, which the
held wires' blockages did not keep (design review, E6), were each mended in
the script. The tests of the bit (nine runs of `wgu_forward_off_tb`) pass on
the patched RTL in the sign-off command's coverage and mutant runs; they were
not run on the 1.2 netlist, where the twelve locked runs pass with the bit at
0 (gate-level check, both netlists).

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

### Rebuilding releases 1.0, 1.1 and 1.1.1

Each release rebuilds from its commit with its own flow, in a worktree of its
own beside this checkout. The tags do not travel with every clone, so the
commits are given too:

| release | tag | commit |
|---|---|---|
| 1.0 | `v1.0` | 76d24be |
| 1.1 | `v1.1` | d52bd95 |
| 1.1.1 | `v1.1.1` | c38032a |

```
git worktree add ../wgu-1.1 d52bd95
make -C ../wgu-1.1 signoff THREADS=8 SIGNOFF_ARGS="-j 12"
```

The same commands with 76d24be or c38032a start release 1.0's or 1.1.1's own
flow and sign-off (release 1.1's and 1.1.1's `make signoff` need git, to
unpack release 1.0 for their frozen check). On this checkout, `make
signoff-1.1.1` signs off release 1.1.1 from the same flow, since the flow and
RTL of release 1.1.1 are unchanged here, and `make v1.0-layout` unpacks commit
76d24be into `build/v1.0/src` and builds its layout for the frozen check. Run
`rebuild-1.1` rebuilt release 1.1 from its tag on a fresh build: SIGNOFF PASS
with every own check, its record compared 23 of 23 and its figures equal to
those of run `release-1.1`. Run `setup-margin-1.1.1` rebuilt release 1.1 again
from d52bd95 and gave the same stage figures. Release 1.0's own `make
signoff` was not run again; its layout was rebuilt by `make v1.0-layout` for
the frozen checks.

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
it. The figures are those of the 1.2 layout, with the used spares counted as
logic; release 1.1.1's figures, which its layout still gives under `wgu`, are
in `runs/release-1.1.1.rst`, release 1.1's in `runs/release-1.1.rst` and
release 1.0's in `runs/release-1.0.rst`.

| target | limit | measured | run, commit | status |
|---|---|---|---|---|
| sign-off command, `wgu-1.2` and `wgu` | SIGNOFF PASS | SIGNOFF PASS for both, 29 checks pass each, 5 not applicable | release-1.2, a79b499 | met |
| sign-off command under the release bars | SIGNOFF PASS with `--release` | SIGNOFF PASS for both, 30 checks pass each, each record 23 of 23 | release-1.2-bars, 746d98c | met |
| own checks of `make signoff` | every one passes, on each layout | all 11 pass on the 1.2 layout and all 11 on release 1.1.1's | release-1.2, a79b499 | met |
| metal-only change | 0 cells added, removed, moved or resized; base layers, fill, pins, pin order, outline and layers above M4 unchanged against release 1.1.1 | 0, 0, 0, 0; frozen check 14 of 14 | release-1.2, a79b499 | met |
| nets rerouted | at most the nets that the change connects (69) | 69 | release-1.2, a79b499 | met |
| setup, SS 0.63 V 100 C with 5% OCV, `func` and `shift` | no negative slack, +10 ps | +63.9 ps (`func`, the change's path into `decision_media`; release 1.1.1's worst path +65.0 ps), +378.6 ps (`shift`) | release-1.2, a79b499 | met |
| hold, FF 0.77 V 0 C, both modes | at least +10 ps (hold margin) | +12.3 ps | release-1.2, a79b499 | met |
| decision stays one cycle | new gates within the decision path's slack at SS | `decision_media` +42.2 ps, `decision_forward` +54.8 ps at the layout's own extraction | release-1.2 (`make eco-report`), a79b499 | met |
| logic power at the workload, `power_mw - macro_power_mw` | at most 27.7 mW | 18.35 mW; total 109.9 mW | release-1.2, a79b499 | met |
| static IR drop per rail, at the chip's feed points | 3% | 2.64% (18.4 mV) | release-1.2, a79b499 | met |
| DRC, LVS, routing | clean | clean, 0 routing violations, 0 markers at the change's check | release-1.2, a79b499 | met |
| global routing overflow of the change | none | none at the end of the change's global route | release-1.2, a79b499 | met |
| ports, pin shapes and order, outline | unchanged from releases 1.1.1 and 1.0 | unchanged against release 1.1.1 (`wgu-1.2`) and against release 1.0 (`wgu`); the abstract's 1,728 pins equal release 1.1.1's | release-1.2, a79b499 | met |
| die area (outline goal) | 44,700 um2 | 44,696 um2 (173.34 x 257.85 um) | release-1.2, a79b499 | met |
| placed cells | at most 80,000 | 64,587, of which 857 remaining spares and ties | release-1.2, a79b499 | met |
| hold buffers, with the +10 ps margin | at most 3.0% of cell area | 2.20%, 3,683 buffers, the used spares counted as logic | release-1.2, a79b499 | met |
| `clk_core` insertion delay at every sink | 350 ps | 275.8 ps latest at SS | release-1.2, a79b499 | met |
| skew among unscheduled sinks, each clock | 80 ps | `clk_core` 34.5 / 25.7 ps, `clk_media` 11.3 / 15.5 ps, `pclk` 10.9 / 16.2 ps (SS / FF) | release-1.2, a79b499 | met |
| port and return registers about their mean | 30 ps | 12.4 ps | release-1.2, a79b499 | met |
| each scheduled group against its planned latency | 15 ps | 2.6 ps at SS, 3.8 ps at FF (worst pin) | release-1.2, a79b499 | met |
| SLVT cells | at most 35% | 4.3% | release-1.2, a79b499 | met |
| registers behind clock gates | (reported) | 15,098 of 18,401 registers (82.0%), spares left out | release-1.2, a79b499 | reported |
| spare reach | every remaining register within 40 um of a remaining spare of each kind | 857 spares and ties left in 52 clusters; worst register 35.1 um from its nearest AO32x1 | release-1.2, a79b499 | met |
| write burst, sustained writes, forwarded reads, forward latency, bit at 0 | at least release 1.1.1's: 1000, 1320, 200, 5 | 1000, 1320, 200, 5 | release-1.2 | met |
| coverage, lines and branches | 90%, at least release 1.1.1's (99.8%, 99.7%) | 99.8%, 99.7% with the tests of the bit; 99.5%, 99.5% of the patched RTL by the locked bench alone, the bit at 0 | release-1.2 | met |
| mutants | the command's bars, at least release 1.1.1's (100%, 95%) | 100%, 95% of the control mutants | release-1.2 | met |
| wait of reads to SEALED groups with the bit at 1 | (reported) | 68 `clk_core` cycles mean, 78 longest, at the media model's acknowledge delay | `wgu_forward_off_tb` `test=wait_workload`, release-1.2 | reported |
| scan chains | 16 `clk_core`, 2 `clk_media`, 2 `pclk`, every flop but the remaining spares | 20 chains, 18,401 flops, every chain shifts | release-1.2, a79b499 | met |
| hand-off views, chip session | within 10 ps at inputs, 3 ps at outputs | 24 of 24 group comparisons within, 0 misses; largest 3.9 ps at an input, 0.9 ps at an output | release-1.2, a79b499 | met |

## Test command

```
make ci
```

`make ci` runs, from a clean checkout, the sign-off command's function checks
(`lock`, `design`, `bench`, `coverage`, `mutants`) of `wgu` and, on the copy
that the release 1.2 patch makes, of `wgu-1.2`, the four-state reset check,
the flow through placement with the floorplan check, the equivalence proof of
the placed netlist against the RTL, the sign-off command's early checks of
the constraints and taps on the placed layout, and the route stage's overflow
count on good and bad inputs. `.ci/run` calls it; on a clean clone of
ff83614 it passed in 10.1 minutes.

Other targets:

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `finish` | the flow stages, each saving its database in `build/wgu/` and redone only when the content of its inputs changes; `eco` retunes the macro clocks on the routed extraction and repairs hold there to 11 ps, rerouting what it changes |
| `make signoff` | every stage to GDS, the sign-off command and the project's own checks for release 1.1.1 (`signoff-1.1.1`), then the change of release 1.2 and its sign-off and own checks (`signoff-1.2`); each prints which own checks missed under a key listed in `signoff/pending` and which did not, and fails on an unlisted miss |
| `make eco-source`, `eco-synth`, `eco-layout`, `eco-report` | release 1.2: the patched copy of the sources in `build/eco/src`, its synthesis for equivalence, the metal change on release 1.1.1's final database in `build/wgu_1_2/`, and the list of used spares, changed nets by layer and timing at the changed registers |
| `make eco-checks`, `eco-checks-fail`, `eco-views`, `eco-model` | release 1.2: the own checks of the 1.2 layout, five of them seen to fail on a short list of used spares, the hand-off views with the abstract's pins held to release 1.1.1's, and the protocol models of the patched copy |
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
| `rtl/` | the RTL of release 1.1.1, one module per file; `wgu_pkg.sv` sets `GROUPS` |
| `eco/` | the patch of release 1.2 to the RTL, testbench, reference model and protocol model |
| `tb/` | reference model, testbench, media controller model, four-state reset bench, register-file model |
| `model/` | protocol models in Murphi |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | floorplan, grid, pins, scan, placement, clock tree, routing and finishing scripts, and their settings |
| `scripts/` | the project's own checks |
| `tools/` | everything that names the tools, with their versions |
| `signoff/` | the sign-off configurations of `wgu` and `wgu-1.2`, their common part, the locked limits and the pending list |
| `doc/` | specification, interface, design review, protocol models, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |

## Open items

- Release 1.2's change costs the one-cycle decision path 65 to 70 ps of
  setup slack at SS at the layout's own extraction (`decision_media` from
  +106.6 to +42.2 ps, specification, section Release 1.2: forwarding off in
  metal); it still meets its target, and a later change in the same cone has
  that much less room.
- The `pclk` register of release 1.2 stands 76 um from `CTRL.ENABLE`'s
  register, at the nearest `pclk` spare; no clock pin was moved.
- The equivalence of the 1.2 netlist rests on the sign-off command's own
  proof; the layout tool's own equivalence run could not pair the four new
  registers, which keep their spare names, and was not kept (design review,
  E5).
- The protocol model checks the bit with at most one change a run and
  without the open timeout; a run with two changes was cut after 286 s, so the
  sequence 0, 1, 0 within one run is model-checked only by the testbench
  (protocol models, section Forwarding off).
- The causes of release 1.1.1's lower setup margin, its hold buffer rise and
  the ECO stage's overflow are now on record (runs `setup-margin-1.1.1`,
  `hold-buffers-1.1.1`, `eco-route-overflow`), each with what the next layout
  release should change: ask the route stage's repair for a setup margin,
  report and group hold repair by bus, and hold the ECO stage's global route
  to a rule with the gap-mouth adjustment reaching further into the channel.
  No single change of release 1.1.1 explains the setup fall or the hold rise.
  The ECO stage of release 1.1.1 leaves 8 gcell edges one track over after its
  hold repair, not 3 as its record said; detailed routing closed with no
  marker.
- The hold loss of -87.4 ps at the first route of run `route-first-overflow`
  came back in the trial of run `hold-buffers-1.1.1` that leaves the spares
  out; its cause is not known.
- The chip's M8 feed-point pitch and offset are this block's assumption and
  must be confirmed at the chip.
- The timing models read input hold up to 3.4 ps optimistic against flat
  timing in releases 1.1.1 and 1.2 (7.9 ps in release 1.0), their delay arcs
  carry no derate, and `test_mode` and the clocks are not in the
  model-against-flat comparison (see `doc/integration.rst`, Hand-off views).
- Release 1.0's own `make signoff` was not run again from its commit; its
  layout was rebuilt by `make v1.0-layout` for the frozen checks.
