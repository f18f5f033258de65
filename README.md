# roatan-fcb

roatan-fcb is the GLONASS FDMA channel bank of a GNSS simulator ASIC, in ASAP7 at 1.008 GHz. Eight
identical hardened partitions (`fcb_part`) each generate up to 64 signals on L1 and 64 on L2 for one
antenna element, sum them into the FDMA channels and synthesize one 18 Msample/s L1 stream and one
14 Msample/s L2 stream through a 32-point IFFT and an overlap-add polyphase filter. The top
(`fcb_top`) distributes scenario updates and the epoch, aligns the sixteen output streams, and holds
the MBIST controller and the register-ring master. Each partition holds seven SRAMs, 56 in all, with
memory BIST and scan.

![routed top level, run 039](doc/images/fcb_top_routed.png)

## Status

Release 1.4 is **signed off**: `make signoff` on a clean clone of `54515e6` (run 039) ended in SIGNOFF PASS
at both levels (28 and 29 checks passed), with the project's own checks, now including the floorplan checks
of both final layouts, and the flat timing on sign-off's parasitics passing. `make release` on the same build passed at both levels (run 040: 29 and
30 checks, record and goals included), and `make handoff` wrote the hand-off views on sign-off's parasitics
and the reports (run 041). Releases 1.3 (`bf6ef09`, runs 036 to 038), 1.2 (`3a36a9b`, run 026; release run 028), 1.1 (`23fa772`) and 1.0
(`dbd7e5a`) stay signed off and buildable (`doc/releases.rst`). `signoff/pending` is empty. Figures below
name the run that made them, and each run's record in `runs/` names its commit. The partition's layout and
figures are the same in runs 032, 035, 036 and 039. `make ci` (`.ci/run` with an empty HOME) passed 13 of 13
steps on `9643829` from an empty build, beside run 040; the commits after it change documents and run
records only.

## Targets and results

| Target | Required | Measured | Source |
|---|---|---|---|
| partition cell area | at most 8,537 um2 (5% below 1.2's 8,986.5) | 8,174.9 um2 (-9.0%) | run 039 |
| buffers and delay cells added on data nets, partition | at most 6,326 (7,000 below 1.2's 13,326) | 3,571 | `make check-buffers`, run 039 |
| top cell area and buffers added on data nets | at most 1.2's 3,373.65 um2 and 22,766 | 3,293.9 um2 and 22,451 | run 039 |
| power at TT, workload | partition at most 26 mW (logic 8.991 mW), top at most 213 mW | 23.66 mW (logic 8.672 mW); top 193.65 mW | run 039 |
| core clock, partition | 0.992 ns at SS, 5% OCV, 30 ps setup and 10 ps hold uncertainty; setup at least 1.2's +31.6 ps | setup +41.5 ps at SS, hold +6.1 ps at FF | run 039 |
| core clock, top; port windows | the same; `epoch` and scenario ports at least 1.2's +13.6 ps setup and +4.7 ps hold | setup +18.3 ps at SS and hold +8.1 ps at FF, both at `epoch` | run 039 |
| flat timing on sign-off's parasitics | no negative slack, every mode and corner | none negative: worst setup +18.3 ps (`epoch`, SS), worst hold +6.1 ps (partition SRAM input, FF) | `make check-flat`, run 039 |
| SRAM clock arrival | within 10 ps of 1.1 at SS and FF | within 6.4 ps at SS and 5.0 ps at FF | `make check-macro-clock`, run 039 |
| boundary clock phase (mean `clk` arrival at the top) | 1.26 to 1.32 ns at SS, 0.96 to 1.02 at TT, 0.78 to 0.84 at FF (clocking document) | 1.256, 0.961 and 0.782 ns: **4 ps under the window at SS** (open items), inside at TT and FF | sign-off, run 039 |
| static IR drop | 3% of a rail; 0.8% partition, 2.2% top | 0.26% partition, 1.13% top | run 039 |
| sample rate L1 / L2, MBIST | 56 / 72 cycles a sample, MBIST under 40,000 cycles | 56 / 72; MBIST 5,379 at a partition | run 039 |
| partition outline and pins | those of 1.1 | 28,312.7 um2; 360 pins in order equal to the 1.1 LEF (`make check-pins`) | run 039 |
| partition utilization | 53% | 54.1% placed, 55.4% after routing | run 039 |
| floorplan of both levels | pins on their edges and layers, macros and partitions in place, channels, strip, layers, supplies, no constraint gap, chains | placed partition 82 of 82 checks, final partition 73 of 73, final top 89 of 89 | `make check-floorplan`, run 039 |
| scan chains | at most 250 flops, none across a boundary | 223 partition, 89 top | run 039 |
| SLVT share | at most 32% of cells | 4.1% partition, 5.3% top (final netlists) | run 039 |
| coverage, mutants | 90% of lines and branches; 85% of all mutants, 70% of control | partition 100% / 99.72%, 90% and 95% (run 040); top 99.6% / 99.3%, 90% and 80% (run 039) | sign-off |
| cells, die area | 56,000 and 28,000 cells; 28,313 and 318,800 um2 | 39,479 and 7,117 synthesized; 28,312.7 and 318,800 um2 | run 039 |

Every figure that rests on the SRAM views is an estimate, because those views are abstract and typical
only; the integration notes list them.

## Release 1.4

Release 1.4 mends three faults of release 1.3 and keeps its ports, pins, floorplan, layout flow and
locked benches. Both levels were laid out again from synthesis (run 039); the partition's layout is that of
1.3 byte for byte, and the top's changed with its output alignment.

- Output alignment: when the slices' reset register falls in a cycle in which a strobe is due with a sample
  held, the port data register no longer loads that unreleased sample with its valid low. The release of a
  sample, which is the next valid and the enable of the port data's clock gate, includes the slice's reset,
  so the port data keeps the last released sample through the reset. The output alignment unit bench
  checks this with a reset in an L1 and in an L2 strobe cycle, and fails on the 1.3 RTL (`make ci` runs the
  top's unit benches).
- Floorplan checks: a failing run of the floorplan script fails `make signoff` once all three runs (placed
  partition, final partition, final top) have kept their logs, and the targets check fails on any failed
  verdict of a floorplan log. The top's final pins, partition row, strip and chains are thus judged.
- Hand-off: `make handoff` hands off sign-off's parasitics of each corner and level, and writes the Liberty
  views and the constraints of each mode and corner in one session a corner on those parasitics
  (integration notes, Hand-off views).

The top's layout of 1.4 came out 166.5 um2 larger than 1.3's (2,544 more cells added on data nets, 315 under
their limit) and with a wider `epoch` window (+18.3 / +8.1 ps against +5.5 / +10.4 ps). Both follow from the
changed netlist through the same flow, and the cause of the area was not analysed.

| Figure | 1.3 (run 036) | 1.4 (run 039) |
|---|---|---|
| top cells / added on data nets | 3,127.4 um2 / 19,907 | 3,293.9 um2 / 22,451 |
| top power at TT / of which clock | 193.85 / 3.27 mW | 193.65 / 3.09 mW |
| top `epoch` setup at SS / hold at FF | +5.5 / +10.4 ps | +18.3 / +8.1 ps |
| mean `clk` arrival at the top, SS / TT / FF | 1.246 / 0.956 / 0.779 ns | 1.256 / 0.961 / 0.782 ns |
| top wire, utilization after routing | 701,899 um, 73.8% | 720,055 um, 73.8% |
| partition | run 036 | equal |

## Open items

- The top's mean `clk` arrival is 1.256 ns at SS (run 039), 4 ps under the boundary clock phase window of
  the clocking document (1.26 to 1.32 ns); at TT (0.961 ns) and FF (0.782 ns) it lies inside. Release 1.3
  was 14 ps under at SS, with the trunk's taps 10 to 26 ps earlier than in run 035, and that cause was not
  found. The windows are not restated, and no check judges the phase; the figure is sign-off's.
- The top's cells added on data nets (22,451) lie 315 under their limit of 22,766 after a one-gate RTL
  change added 2,544 of them through the same flow; the flow does not bound them.
- The hand-off constraints of the top at SS name a reference register other than sign-off's own, 0.06 ps
  apart in arrival (run 041; 0.05 ps in the partition, measured on a development build of the same layout),
  since both lie within a fraction of a picosecond of the mean.
- Sign-off extracts every corner with one set of rules, so the hand-off's SS, TT and FF SPEF files of a
  level are the same file (run 041); the corners differ only in their cells.
- The floorplan lines of the targets report name each log by its file name, so the final partition's and the
  final top's both read `floorplan.log`; the level shows only in their figures.
- The port ECO's steps are not monotonic where repairs placed HB cells, and its first pass's routed result
  differed from its prediction by up to 15 ps where the pass also resized the scan enable tree (run 036:
  predicted +18.8 / +8.1, measured +20.7 / +3.8 ps); not measured again in run 039.
- Each balance round makes the first delay buffer of a local group a BUFx12f, so the whole chain of such a
  group is BUFx12f (111 cells in run 036), where only the last one needs the drive; not counted again in
  run 039.
- The hold loop's `scan_shift` sessions read the kit's sequential Liberty, under which every clock gate
  with `test_mode` at 1 passes no edge, so registers behind a gate are untimed there; their scan links are
  timed in `func`, where the tables are complete (run 029). The flat check reads sign-off's copies.
- The router's extraction ignores the via resistances set on the technology, so it cannot reproduce
  sign-off's; the last repair is the loop on OpenROAD's extraction instead (run 031).
- Of the logic's every-cycle registers only the read registers are gated (release 1.2). The SRAM share of
  the saving rests on the abstract view and is an estimate.
- The edge count and four-state checks were shown failing on bad partition netlists only; the wrapper unit
  benches are two-state with a behavioural clock gate.
- Mutant survivors of the partition: 8, 15, 25 and 101, as in 1.2.
- Shared code still repeated: the SRAM clock stage's candidate timing and the clock tree step's
  (`flow/sram_clock.tcl`, `flow/cts.tcl`), and small helpers of the endpoint and netlist scripts.
- Carried over from 1.1 and 1.0: the 1.1 bench checks that no bad copy made fail and review rows D19,
  D20, D22 and D24 resting on the specification (`doc/releases.rst`); the supply model is an assumption
  the package must confirm; the router's two-corner XOR2/XNOR2 hold arcs; the partition bench compares
  sample pins only while valid and the top's updates run only partition 7.
- No locked limit was found to misstate the requirements; `signoff/pending` is empty.

## Building each release

| Release | Commit | Command |
|---|---|---|
| 1.4 | `54515e6` (sign-off, run 039) | `make signoff`, then `make release` and `make handoff` on the same build (runs 039 to 041) |
| 1.3 | `bf6ef09` (sign-off, run 036) | `make signoff`, then `make release` and `make handoff` on the same build (runs 036 to 038) |
| 1.2 | `3a36a9b` (sign-off, run 026), `833386c` (release, run 028) | `make signoff`, `make release` and `make handoff` on one of those commits; the flow inputs are equal |
| 1.1 | `23fa772` | `make release` there (it rebuilds 1.0 and applies the 1.1 ECO) |
| 1.0 | `dbd7e5a` | `make release` there |

Each needs an empty `build/` (a link to a local disk is fine) and, for the lock check, the locked limits
beside the clone. Release histories are in `doc/releases.rst` and every run's record in `runs/`.

| Command | What it does |
|---|---|
| `make ci` | the test command: reference model and cases, SRAM wrapper unit benches and their bad copies, the top's unit benches, both benches with coverage and mutants, partition placement with its checks, equivalence, early sign-off of both levels |
| `make bench` | `signoff run --only lock,design,bench` on both levels |
| `make gds` | both levels from synthesis to GDS |
| `make signoff` | `make gds`, the whole sign-off of each level with `--record`, then the project's own checks on the final netlists (`make checks CHECK_STAGE=6_final`: scan shift, four-state, MBIST, targets with the floorplan checks of the placed partition and of both final layouts, bump points, partition pins, SRAM clock arrivals, edge count, buffers on data nets) and the flat timing on sign-off's parasitics, beside the top's sign-off |
| `make release` | `make gds`, then `signoff run --release` on the partition and then on the top |
| `make handoff` | after `make signoff` or `make release`: GDS, LEF and netlist, sign-off's SPEF at SS, TT and FF, and the Liberty views and the SDC of each mode written on each corner's SPEF, in `build/handoff/`, then the pin, scan, flat timing and drop reports |
| `make check-faults`, `make check-flat-fault` | each own check shown failing on a bad input |
| `make endpoint-slack`, `make correlation`, `make correlation-flat` | every endpoint's slack on the router's parasitics, compared with sign-off's or with the flat timing by endpoint class |
| `tests/unit/mem/run.sh [faults]`, `tests/faults/ring_node/run.sh` | SRAM wrapper benches or their bad copies, and bad copies of the ring node against both benches |

The project needs the `signoff` command, which is its sign-off, and the team's synthesis, layout,
simulation and equivalence tools, whose versions and steps are listed in `tools/README.rst`. It also
uses OpenROAD, KLayout, Verilator, Yosys and Python 3 with NumPy, and the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME`).

| Folder | Contents |
|---|---|
| `rtl/`, `tb/` | SystemVerilog of the design, one module a file, with SRAM models in `rtl/models/`; the two testbenches |
| `model/` | bit-exact reference model and case generator |
| `tests/` | cases, unit benches, netlist benches and fault inputs |
| `constraints/`, `flow/` | SDC by level and mode; floorplan, grid, placement, clock tree, routing, ECO, hand-off and check scripts |
| `checks/`, `scripts/` | the project's own checks and small scripts |
| `signoff/` | sign-off configuration, locked limits, bump points and pending list |
| `designs/`, `doc/`, `runs/` | design descriptions; specification, interfaces, clocking, integration notes, tables, review, release histories; run table and records |
| `tools/` | tool-specific make include, synthesis script and tool notes |
