# Write-group unit

The write-group unit (`wgu`) is the persistent atomic write block of a CXL 2.0
memory expander, one per DDR5 channel. The host writes groups of up to 16
aligned 64-byte lines; the unit stages them in eight SRAMs, writes a sealed
intent record (base, line bitmap, sequence number, CRC-32) to a log on media,
and writes the lines in place only after the record is acknowledged, so each
group commits all-or-nothing. Reads of a sealed group's lines are forwarded
from staging unless `CTRL.FORWARD_DISABLE` is set. The block is flat on
ASAP7 with three asynchronous clocks (`clk_core`, `clk_media` 800 MHz, `pclk`
100 MHz), twelve macros and about 69,500 placed cells. One layout is sold at
two `clk_core` grades, 1.1 GHz and 1.0 GHz (specification, section Speed
grades). Registers that load on an enable are clocked through 385 clock
gates.

![Floorplan](doc/images/wgu_floorplan.png)

The floorplan of the release layout: the eight staging SRAMs in two pairs of
columns around the west and east channels, the register file column at the
east edge, the west, east and north bands, the port strips and the
`return_in` box (orange), and the M6 and M7 straps. `make floorplan-image`
draws it with the signal routing hidden. The routed layout of release 2.1
(run `release-2.1`) is in `doc/images/wgu_layout.png` (`make layout-image`).

## Release 2.1

Release 2.1 mends four faults at the ports of release 2.0 in the RTL, and
its layout is built anew by the flow of release 2.0 from the mended RTL. It
takes the place of release 2.0 in the chip at both grades, with the same
ports, pins, outline, budgets and limits.

- A group takes the log base with its index at the seal, so its record is
  written in the log of the `LOAD` that gave its sequence number and index,
  also when it is built, queued or replayed after a later `LOAD`. `LOAD`
  may be written at any time (interface, section Registers).
- An APB write during a core reset ends as at any other time, and the core
  takes the value, and a `LOAD`, with the reload after the reset (interface,
  section APB port).
- No media read request leaves once the media domain is held in a core
  reset.
- The core reads the count of unacknowledged writes through a media reset,
  which clears it, so after a core reset inside a media reset the host write
  port opens once the settings are reloaded.

Each mend has a test of its own in the boundary bench (`test=load_placement`,
`apb_write_core_reset`, `media_read_core_reset`, `ports_media_reset`), which
fails on the RTL of release 2.0 and passes on that of 2.1 at both periods
from four starts (run `port-faults`). The main bench, its reference models
and the forward-off bench are unchanged, and no run of theirs changed its
verdict. The ECO stage moves each APB input buffer more than 10 um from its
pin to the pin (43 buffers), which the chip sessions of the new layout needed
(run `eco-port-buffers`). The layout needs no metal change; release 1.2's
metal change script, patch, make rules and configuration are kept in
`eco/release-1.2/`, outside the build and CI, and run at their own commit
faf609b (tag `v1.2`).

`make signoff THREADS=8 SIGNOFF_ARGS="-j 8 --record"` on a clean checkout of
01b964d with a fresh build, the lock folder beside it, gave **SIGNOFF PASS**
for `wgu_1100` and `wgu` and wrote `runs/signoff.csv` (run `release-2.1`).
Every own check passed but `extra-gatesim`, whose 44 listed forward-off runs
from seed 3 fail as in release 2.0 (Open items). `make signoff THREADS=8
SIGNOFF_ARGS="-j 8 --release"` on a clean checkout of eb776e5, the commit
that holds that file, on the same layout gave **SIGNOFF PASS** under the
release bars for both, with the lock compared and 23 of 23 figures of each
configuration within the record's tolerance (run `release-2.1-bars`).
Release 2.1 is tagged `v2.1` (eb776e5). Its figures are in the table of
targets below, in `runs/release-2.1.rst` and in `runs/release-2.1-bars.rst`.

## Release 2.0

Release 2.0 is the 1.1 GHz grade: `clk_core` at 909 ps with every port and
pass-through budget unchanged in picoseconds, and one layout that signs off
at 1.1 GHz under `signoff/wgu_1100.toml` (`wgu_1100`, with its own locked
limits) and at 1.0 GHz under `signoff/wgu.toml` (`wgu`, limits and goals
unchanged). It is a new base-layer release. `make signoff THREADS=8
SIGNOFF_ARGS="-j 8 --record"` on a clean checkout of b1fc834, with every
stage built from committed files on a fresh machine, gave **SIGNOFF PASS**
for `wgu_1100` and `wgu` (run `release-2.0`, which wrote `runs/signoff.csv`),
and `make signoff THREADS=8 SIGNOFF_ARGS="-j 8 --release"` on a clean
checkout of 685559f, the commit that holds that file, gave **SIGNOFF PASS**
under the release bars for both, with the lock compared and 23 of 23 figures
of each configuration within the record's tolerance (run
`release-2.0-bars`). Every own check of both grades passed in both runs but
one: `make extra-gatesim` fails 44 of its 272 runs, every forward-off bench
run from one random start, each before the core reset has acted. They are
listed in `signoff/pending`, so `make signoff-1100` ends with "not signed
off, every miss is listed in signoff/pending" (Open items). Release 2.0 is
tagged `v2.0` (685559f). Its figures are in `runs/release-2.0.rst` and in
`runs/release-2.0-bars.rst`.

The first part of the release brought the grade:

- Release 1.2's `CTRL.FORWARD_DISABLE` is in `rtl/`, `tb/` and `model/`,
  folded in exactly as its patch stood (691dd4d). The forward-off bench runs
  under both configurations. The metal change script, the patch, its make
  rules and the `wgu-1.2` configuration left the tree; release 1.2 rebuilds
  from its own commit (below).
- The constraints are written once per mode and take the `clk_core` period,
  its 3% setup uncertainty and every crossing and reset bound of one core
  period from `CORE_PERIOD` (909 or 1000). The flow closes against 909 ps
  (specification, section Speed grades, which derives each bound).
- The bench's sustained bound and every other bound that another clock sets
  follow the run's core period (1,400 cycles per 1,000 beats at 1.0 ns and
  1,540 at 0.909 ns), and the boundary bench has a run of a forward decided
  in the cycle of its group's release with `host_rsp_ready` low.
- Placed timing counts the planned macro clock latencies and holds the
  registers behind clock gates at zero latency while clocks are ideal. Three
  RTL changes came from placed path reports: the wait's exit to media is a
  register of its own (`decision_released`), `event_forwarded` loses the
  decision-load select, and the done counter's pop selects last. The pipeline
  protocol model took the first change before the RTL, with covers of a
  decision in the cycle of a release and of a change of the bit's core copy.
- Placement holds a strip along each SRAM pin edge to 40% density during
  global placement, which cleared the first global route (run
  `route-mouth-1100`; placed setup +7.1 ps in `func` at SS, run
  `grade-1100-place`).

The second part closed the benches, the layout's last points, the views and
the release:

- The boundary bench judges no output until its model of the core reset
  synchronizer holds the domain in reset, so it passes from random starts
  and still fails on a wrong `return_out` word after reset (run
  `boundary-random-start`). The boundary and forward-off benches hold their
  `clk_core` edges 2 ps off the 5 ps grid of every other edge and stimulus,
  as the main bench does, and `presetn` in `test=apb_reset` rises 0.4 of a
  core period after a core edge (run `bench-edges-extra`). The forward-off
  bench has `test=release_media_reset`, a media reset while a waiting read's
  group is released, which two mutants of the release path fail and every
  earlier run passes (run `release-media-reset`; design review, H1).
- `make extra-gatesim`, an own check of `make signoff`, runs every run of
  both extra benches on the synthesized and the final netlist (see Test
  command). On the released layout 228 of 272 runs pass; the 44 that fail
  are every forward-off run from one of the four starts, listed in
  `signoff/pending` (Open items).
- The ECO stage's incremental global routes are held to no overflow, as the
  route stage's are: its routes count every track, it clears and counts the
  router's congestion markers after each route and reroutes the nets through
  them, and it stops on an edge left over (run `eco-route-2.0`; `make
  route-checks`, 12 cases).
- The hand-off views of both grades (run `views-release-2.0`): abstract, GDS,
  netlist, parasitics and, for each grade, Liberty and a stand-alone SDC of
  both modes at SS and FF. Both grades' chip sessions compare the models
  with flat timing, clock latencies and test controls included, with no
  miss. A review of the views as a chip integrator reads them (design
  review, section Review of the release 2.0 hand-off views; run
  `views-review-2.0`) found six faults, J1 to J6, each fixed in the flow or
  the notes.
- Release 1.2 rebuilt from its commit with SIGNOFF PASS for `wgu` and
  `wgu-1.2` and all 42 recorded figures equal (run `rebuild-1.2`), and the
  protocol model checked two changes of `FORWARD_DISABLE` within a run to
  the end (run `model-forward-twice`).

Release 2.0's layout has the floorplan, placement, tree and route of 857ad15
and the ECO stage of 2332143, whose routes are held to no overflow; its
routed DEF before the ECO stage is that of 857ad15. Its setup at SS is
+25.2 ps at 909 ps, as in run `grade-1100-signoff`.

An independent review of the RTL changes proved both equal to release 1.2 at
every output and found two gaps in their tests (design review, H1 and H2):
no run reached the exit register while the media read queue refuses the
push, which the forward-off bench's `test=release_queue_full` now does, and
three covers of the protocol model counted stalled reads, which they no
longer do.

## Release 1.2

Release 1.2 added `CTRL.FORWARD_DISABLE` as a change in the metal layers
alone on release 1.1.1's base layers: 27 spare cells wired by a script on
release 1.1.1's final database, its RTL and test changes as a patch applied
to a copy, and its own sign-off configuration `wgu-1.2` with a `[frozen]`
table against release 1.1.1. `make signoff` on a clean checkout of a79b499
gave **SIGNOFF PASS** for `wgu` and `wgu-1.2` with every own check of both
layouts (run `release-1.2`), and `--release` on 746d98c passed for both
(run `release-1.2-bars`). Release 1.2 is tagged `v1.2` (faf609b).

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

### Rebuilding releases 1.0 to 2.1

Each release rebuilds from its commit with its own flow and is signed off
against the locked limits of its time. The sign-off command's lock check
compares a checkout with the lock folder beside it, so a release is built in
a worktree of its own in a folder that holds no lock of a later release (here
`/var/tmp/wgu-releases`). The tags do not travel with every clone, so the
commits are given too:

| release | tag | commit |
|---|---|---|
| 1.0 | `v1.0` | 76d24be |
| 1.1 | `v1.1` | d52bd95 |
| 1.1.1 | `v1.1.1` | c38032a |
| 1.2 | `v1.2` | faf609b |
| 2.0 | `v2.0` | 685559f |
| 2.1 | `v2.1` | eb776e5 |

```
mkdir -p /var/tmp/wgu-releases
git worktree add /var/tmp/wgu-releases/wgu-1.2 faf609b    # or: v1.2
make -C /var/tmp/wgu-releases/wgu-1.2 signoff THREADS=8 SIGNOFF_ARGS="-j 12"
```

The same commands with 76d24be, d52bd95, c38032a, 685559f or eb776e5 start
release 1.0's, 1.1's, 1.1.1's, 2.0's or 2.1's own flow and sign-off. Releases
1.1, 1.1.1, 1.2, 2.0 and 2.1 need git in their `make signoff`, to unpack release 1.0 for their
frozen check, and
release 1.2's `make signoff` builds release 1.1.1's layout, then its metal
change on it, and signs off both. `make v1.0-layout` on this checkout unpacks
commit 76d24be into `build/v1.0/src` and builds its layout for the frozen
check. Run `rebuild-1.1` rebuilt release 1.1 from its tag on a fresh build:
SIGNOFF PASS with every own check, its record compared 23 of 23 and its
figures equal to those of run `release-1.1`. Run `setup-margin-1.1.1` rebuilt
release 1.1 again from d52bd95 and gave the same stage figures. Run
`rebuild-1.2` rebuilt release 1.2 from faf609b on a fresh build: SIGNOFF
PASS for `wgu` and `wgu-1.2` with every own check, and all 42 recorded
figures equal to those of run `release-1.2` (its lock check had no lock
folder to compare, as above). Release 1.0's own `make signoff` was not run
again; its layout was rebuilt by `make v1.0-layout` for the frozen checks.
Releases 2.0 and 2.1 are built and signed off by `make signoff` on their own
checkouts, as runs `release-2.0` and `release-2.1` did on fresh builds.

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

Release 2.1's figures, from `make signoff` on a clean checkout of 01b964d
with a fresh build and the lock folder beside it (run `release-2.1`, which
wrote `runs/signoff.csv`; the release bars in run `release-2.1-bars`). Figures are of the 1.1 GHz grade (`wgu_1100`,
909 ps) and, where the row gives two, of the 1.0 GHz grade (`wgu`, 1,000 ps)
after them. Release 2.0's signed-off figures are in `runs/release-2.0.rst`,
release 1.2's in `runs/release-1.2.rst`, release 1.1.1's in
`runs/release-1.1.1.rst`, release 1.1's in `runs/release-1.1.rst` and release
1.0's in `runs/release-1.0.rst`.

| target | limit | measured | run, commit | status |
|---|---|---|---|---|
| sign-off command, `wgu_1100` (1.1 GHz) | SIGNOFF PASS | SIGNOFF PASS, 29 checks pass (lock compared), 5 not applicable | release-2.1, 01b964d | met |
| sign-off command, `wgu` (1.0 GHz) | SIGNOFF PASS | SIGNOFF PASS, 29 checks pass (lock compared), 5 not applicable; its hold margin passes | release-2.1, 01b964d | met |
| release bars, both grades | SIGNOFF PASS with `--release` | SIGNOFF PASS for both, 30 checks pass, 4 not applicable; lock passes, record 23 of 23 | release-2.1-bars, eb776e5 | met |
| own checks of `make signoff` at 1.1 GHz | every check passes | all but `extra-gatesim`, whose 44 failing runs are listed (Open items) | release-2.1, 01b964d | open |
| setup, SS 0.63 V 100 C with 5% OCV, `func` and `shift` | no negative slack | +15.2 ps, +213.8 ps; +103.5 ps, +304.8 ps | release-2.1, 01b964d | met |
| hold, FF 0.77 V 0 C, both modes | at least +10 ps (hold margin) | +11.8 ps; +11.8 ps | release-2.1, 01b964d | met |
| logic power at the workload, `power_mw - macro_power_mw` | at most 22.0 mW; 27.7 mW | 19.77 mW (total 114.5 mW); 18.77 mW (110.3 mW) | release-2.1, 01b964d | met |
| static IR drop per rail, at the chip's feed points | 3% | 2.74%; 2.64% | release-2.1, 01b964d | met |
| DRC, LVS, routing | clean | clean, 0 routing violations | release-2.1, 01b964d | met |
| global routes of the route and ECO stages | no gcell edge over | none (317 nets routed again after the clock retune, 43 APB input buffers moved) | release-2.1, 01b964d | met |
| ports, pin shapes and order, outline | unchanged from release 1.0 | unchanged (frozen check) | release-2.1, 01b964d | met |
| die area (outline goal) | 44,700 um2 | 44,696 um2 (173.34 x 257.85 um) | release-2.1, 01b964d | met |
| placed cells | at most 80,000 | 69,488 | release-2.1, 01b964d | met |
| `clk_core` insertion delay at every sink | 350 ps | 284.1 ps latest at SS (clock report), mean 241.8 ps (sign-off) | release-2.1, 01b964d | met |
| skew among unscheduled sinks | 80 ps | 45.3 ps | release-2.1, 01b964d | met |
| port and return registers about their mean | 30 ps | 17.1 ps | release-2.1, 01b964d | met |
| each scheduled group within 15 ps, hold buffers at most 3.0%, SLVT at most 35%, scan chains, spare reach 40 um | as release 1.2 | hold buffers 2.71% of cell area, SLVT 4.3%, 20 chains of 19,469 flops shift, every register within 40 um of each spare kind, every clock target met | release-2.1, 01b964d | met |
| write burst, sustained writes, forwarded reads, forward latency | 1000, 1540, 200, 6; at 1.0 ns 1000, 1400, 200, 6 | 1000, 1442, 200, 5; 1000, 1320, 200, 5 | release-2.1, 01b964d | met |
| coverage, lines and branches | 90% | 99.8%, 99.7%; the design's own bench alone, under the release bars, 99.6%, 99.5% | release-2.1, 01b964d; release-2.1-bars, eb776e5 | met |
| mutants | the command's bars | 100%, 95% of the control mutants; the design's own bench alone, under the release bars, 100%, 90% (survivors 93 and 111) | release-2.1, 01b964d; release-2.1-bars, eb776e5 | met |
| extra benches on both netlists, both periods, four starts | every run passes | 292 of 336; the 44 forward-off runs from seed 3 fail before the core reset acts | release-2.1, 01b964d | open |
| the four port faults of release 2.0 | each test fails on release 2.0's RTL and passes | 0 of 32 runs pass on d9bb1f8, 32 of 32 on 7d33460 | port-faults, c39231b | met |
| hand-off views, chip sessions of both grades | within 10 ps at inputs, 3 ps at outputs and clock latencies, 5 ps of input hold optimism | 0 misses at both grades: 5.3 ps at an input, 1.1 ps at an output, 0.9 ps at a clock latency, input hold 4.7 ps optimistic | views-release-2.1, 74f58ef | met |
| placed setup at SS, 909 ps, `func` | at least -45 ps before routing | -2.4 ps | release-2.1, 01b964d | met |

## Test command

```
make ci
```

`make ci` runs, from a clean checkout, the sign-off command's function checks
of `wgu_1100` (`lock`, `design`, `bench` at 0.909 ns, `coverage`, `mutants`)
and of `wgu` (`lock`, `design`, `bench` at 1.0 ns), the four-state reset
check, the flow through placement at 909 ps with the floorplan check, the
equivalence proof of the placed netlist against the RTL, the sign-off
command's early checks of the constraints and taps on the placed layout
under both configurations, and the route stage's overflow count on good and
bad inputs. `.ci/run` calls it; on a clean clone of a26faa9 it passed in
20.3 minutes alone on eight cores (the mutant check 8.1 minutes and the two
early checks 9.1), and on a clean clone of eb776e5 in 20.7 minutes on seven
cores beside a sign-off run on eight others. The 1.1 GHz
configuration reads `build/wgu_1100/design.json`,
the design description with `clk_core` at 0.909 ns, which `make
grade-design` writes and `make ci` and `make signoff` build first, because
the sign-off command runs every bench at that file's period.

The sign-off command's gate-level check runs the main bench only. `make
extra-gatesim`, an own check of `make signoff`, runs every run of the
boundary and forward-off benches on the synthesized and the final netlist at
0.909 and 1.0 ns, from three random starts and from all ones, with zero-delay
cell models written from the kit's Liberty and the SRAM models of that check
(`EXTRA_JOBS`, 8 by default). A netlist's build is redone only when the
netlist, a bench file or a model changes. `make extra-gatesim-fail` sees it
fail on a copy of the final netlist whose read decision ignores
`CTRL.FORWARD_DISABLE`. On the layout of release 2.1, 292 of 336 runs pass in
110 s with eight jobs; the 44 that fail are every forward-off run from seed
3, each before the core reset has acted (run `release-2.1`, listed in
`signoff/pending`).

Other targets:

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `finish` | the flow stages at the core period `CORE_PERIOD` (909 ps unless set), each saving its database in `build/wgu/` and redone only when the content of its inputs changes; `eco` retunes the macro clocks on the routed extraction, moves each APB input buffer more than 10 um from its pin to the pin and repairs hold there to 11 ps, rerouting what it changes and holding each of its global routes to no gcell edge over |
| `make signoff` | every stage to GDS, then the sign-off command and the project's own checks at 1.1 GHz (`signoff-1100`) and the sign-off command and the hold margin at 1.0 GHz on the same layout (`signoff-1000`); each prints which own checks missed under a key listed in `signoff/pending` and which did not, and fails on an unlisted miss |
| `make path-table` | the placed SS slack of the rows of the 1.1 GHz path table and every `clk_core` endpoint under zero, in both modes |
| `make check-floorplan`, `clock-report`, `hold-account`, `macro-hold`, `schedule-neighbors`, `vt-share`, `hold-margin`, `xcheck`, `scan-flush`, `scan-ports`, `spare-check`, `extra-gatesim` | the project's own checks of targets that the sign-off command does not measure |
| `make spare-check-fail`, `spare-example`, `spare-power` | the spare check seen to fail on a copy without the conflict cluster; the specification's worked change measured on the final database; the spares' share of the sign-off power |
| `make route-checks` | the overflow and congestion marker counts of the route and ECO stages on twelve good and bad inputs |
| `make v1.0-layout`, `equivalence-1.0`, `pin-table` | release 1.0's layout rebuilt from commit 76d24be in `build/v1.0/src`; the synthesized netlist proved against release 1.0's RTL; the pin table `flow/pins_1.0.txt` written from release 1.0's layout |
| `make feed-points` | the IR analysis feed points under the chip's M8 straps, written from the final DEF into `signoff/wgu.feed_points.toml` |
| `make report-paths` | placed SS timing of the worst paths and of the staging read paths |
| `make views` | the hand-off views in `build/wgu/views/` (GDS, LEF, SPEF at SS and FF, netlist, skew schedule, and for each grade, named by it, Liberty and stand-alone SDC of both modes at SS and FF), each checked as it is written, and the chip sessions of both grades that compare the models with flat timing, clock latencies and test controls included; `views-1100` or `views-1000` for one grade, `views-lef`, `views-spef`, `views-liberty`, `views-netlist`, `views-sdc`, `views-schedule`, `views-gds` or `views-check` for one part, `views-check-shifted`, `views-check-shifted-latency` and `views-check-shifted-hold` to see the comparison fail on a shifted setup arc, clock tree arc or hold arc, `views-table` for its tables |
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
| `tb/` | reference models, testbenches (main, boundary, forwarding off), media controller model, four-state reset bench, scan bench, register-file model |
| `model/` | protocol models in Murphi |
| `constraints/` | SDC for the `func` and `shift` modes, taking the core period of the grade |
| `flow/` | floorplan, grid, pins, scan, placement, clock tree, routing and finishing scripts, and their settings |
| `scripts/` | the project's own checks |
| `tools/` | everything that names the tools, with their versions |
| `signoff/` | the sign-off configurations of `wgu_1100` and `wgu`, their common part, the locked limits of each grade, the IR feed points and the pending list |
| `doc/` | specification, interface, design review, protocol models, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `eco/` | release 1.2's metal change (script, patch, make rules, sign-off configuration) as it stood at faf609b, where it runs; neither the build nor CI reads it |

## Open items

- Every forward-off bench run from one of the four starts of `make
  extra-gatesim` (seed 3) fails at its first edges, on both netlists at both
  periods: 44 of its 336 gate-level runs ("response beat for unknown read" at
  1.4 and 1.5 ns, run `release-2.1`; listed in `signoff/pending`). The bench
  takes a `host_rsp` beat whenever `host_rsp_valid` and `host_rsp_ready` are
  high, and `host_rsp_valid` holds its start value until the core reset has
  acted. The RTL fails the same runs from the same start, and fails every
  forward-off run from five of six Verilator random starts (run
  `boundary-random-start`). The boundary bench had the same fault and was
  mended; the forward-off bench was not changed, so `make signoff` ends with
  "not signed off, every miss is listed" for `wgu_1100` while the sign-off
  command gives SIGNOFF PASS.
- Two control mutants survive the design's own bench, which the release
  bars count alone (runs `release-2.0-bars` and `release-2.1-bars`): mutant 93, bit 4 of the done
  count dropped in a cycle that pops, which the boundary bench's
  `test=done_full` catches and the locked main bench, which never holds 16
  done groups, does not; and mutant 111, the forward data register's clock
  gate open for one cycle after reset, which no bench catches and whose
  effect at the ports was not traced. With every bench counted one survives
  (111, run `release-2.1`).
- The chip must set `clk_core_pin_latency`, `clk_media_pin_latency` and
  `pclk_pin_latency` to its own latency at the block's pins before it reads
  a hand-off SDC; a chip that sets only its clocks' latency reads that much
  hold and setup as slack (integration notes, Hand-off constraints). The
  far-end clocks stand at the mean arrival of all of a clock's registers,
  and the mean of the port registers lies up to 4.4 ps from it (`clk_media`
  at FF, run `views-release-2.1`), as the notes give.
- The timing models read input hold up to 4.7 ps optimistic against flat
  timing (`media_rd_credit`, whose port net runs 82 um to its buffer; 4.2 ps
  in release 2.0, 3.4 ps in releases 1.1.1 and 1.2, 7.9 ps in release 1.0),
  because a Liberty pin gives the chip's driver the whole port net without
  its resistance. The comparison fails beyond 5 ps, and the chip must keep
  that margin on hold at the block's inputs (integration notes, section
  Release 2.1). The models' delay arcs carry no derate.
- The north strip of port registers runs along the whole north edge while
  the APB pins take a third of it, so placement spreads the APB registers
  and buffers along the row. The ECO stage moves the APB input buffers to
  their pins; a strip that spans only the pins, tried from the floorplan,
  left placed setup at -110.7 ps and the first global route over (run
  `eco-port-buffers`), so the floorplan keeps the strip as it is. The east
  inputs were not moved.
- On the layout of release 2.1 the `clk_core` skew rose from 39.4 to 45.3 ps
  (limit 80) and the port registers' spread from 13.6 to 17.1 ps (limit 30);
  which sinks set the two figures was not traced (run `release-2.1`).
- Two locked figures of the forward-off bench leave little room: the release
  share of 8 core cycles after the last acknowledge (one cycle of margin in
  `test=counters` at 0.909 ns), and the stall counts of
  `test=release_media_reset` at 1.0 ns, which lie at the top of the
  reference model's range (144 of 136 to 144), as in `test=media_reset`. A
  released read held by a media reset together with reads that the reset
  drops from the queue was not tried, nor that run with an acknowledge that
  the reset loses (run `release-media-reset`).
- The benches' clocks apply 910 ps at the stated 0.909 ns (5 ps steps), which
  the sign-off command accepts within its 1%; the sustained bound is taken
  from the stated period (1,540 cycles, where 910 ps would give 1,538).
- Two changes that the records of release 1.1.1 name for the next layout
  release are not made: a setup margin for the route stage's repair (run
  `setup-margin-1.1.1`), and hold repair reported and grouped by bus (run
  `hold-buffers-1.1.1`). No single change of release 1.1.1 explains its setup
  fall or hold rise. The hold loss of -87.4 ps at the first route of run
  `route-first-overflow` came back in the trial of run `hold-buffers-1.1.1`
  that leaves the spares out; its cause is not known.
- The chip's M8 feed-point pitch and offset are this block's assumption and
  must be confirmed at the chip.
- Release 1.0's own `make signoff` was not run again from its commit; its
  layout was rebuilt by `make v1.0-layout` for the frozen checks.
