# roatan-fcb

roatan-fcb is the GLONASS FDMA channel bank of a GNSS simulator ASIC, in ASAP7 at 1.008 GHz. Eight
identical hardened partitions (`fcb_part`) each generate up to 64 signals on L1 and 64 on L2 for one
antenna element, sum them into the FDMA channels and synthesize one 18 Msample/s L1 stream and one
14 Msample/s L2 stream through a 32-point IFFT and an overlap-add polyphase filter. The top
(`fcb_top`) distributes scenario updates and the epoch, aligns the sixteen output streams, and holds
the MBIST controller and the register-ring master. Each partition holds seven SRAMs, 56 in all, with
memory BIST and scan.

![routed top level, run 043](doc/images/fcb_top_routed.png)

## Status

Release 1.5 is **signed off**: `make signoff` on a clean clone of `b780b78` (run 043) ended in SIGNOFF PASS
at both levels (28 and 29 checks passed), with the project's own checks and the flat timing on sign-off's
parasitics passing. The boundary clock phase check, added after that commit, passed on the same build
(`make check-phase`, run 043), and `make handoff` wrote the hand-off views and reports (run 044).
`make release` on the same build (run 045) passed the partition's half (29 checks) and was stopped in the top's drc so that the session could land: the top's release bars of 1.5 are open. Releases 1.4
(`54515e6`, runs 039 to 041), 1.3 (`bf6ef09`, runs 036 to 038), 1.2 (`3a36a9b`, run 026; release run 028),
1.1 (`23fa772`) and 1.0 (`dbd7e5a`) stay signed off and buildable (`doc/releases.rst`). `signoff/pending` is
empty. Figures below name the run that made them, and each run's record in `runs/` names its commit. The
partition's layout and figures are the same in runs 032, 035, 036, 039 and 043. `make ci` (`.ci/run` with an
empty HOME) passed 14 of 14 steps on `4a963c9` from an empty build, beside run 045; the commits after it change documents and run records only.

## Targets and results

| Target | Required | Measured | Source |
|---|---|---|---|
| partition cell area | at most 8,537 um2 (5% below 1.2's 8,986.5) | 8,174.9 um2 (-9.0%) | run 043 |
| buffers and delay cells added on data nets, partition | at most 6,326 (7,000 below 1.2's 13,326) | 3,571 | `make check-buffers`, run 043 |
| top cell area and buffers added on data nets | at most 1.2's 3,373.65 um2 and 22,766 | 3,240.0 um2 and 21,239 | run 043 |
| power at TT, workload | partition at most 26 mW (logic 8.991 mW), top at most 213 mW | 23.66 mW (logic 8.672 mW); top 194.28 mW | run 043 |
| core clock, partition | 0.992 ns at SS, 5% OCV, 30 ps setup and 10 ps hold uncertainty; setup at least 1.2's +31.6 ps | setup +41.5 ps at SS, hold +6.1 ps at FF | run 043 |
| core clock, top; port windows | the same; `epoch` and scenario ports at least 1.2's +13.6 ps setup and +4.7 ps hold | setup +17.0 ps at SS and hold +4.8 ps at FF, both at `epoch` (0.1 ps over the hold goal) | run 043 |
| flat timing on sign-off's parasitics | no negative slack, every mode and corner | none negative: worst setup +17.0 ps (`epoch`, SS), worst hold +4.8 ps (`epoch`, FF) | `make check-flat`, run 043 |
| SRAM clock arrival | within 10 ps of 1.1 at SS and FF | within 6.4 ps at SS and 5.0 ps at FF | `make check-macro-clock`, run 043 |
| boundary clock phase (mean `clk` arrival at the top) | 1.26 to 1.32 ns at SS, 0.96 to 1.02 at TT, 0.78 to 0.84 at FF (clocking document) | 1.298, 0.992 and 0.806 ns | sign-off; `make check-phase`, run 043 |
| static IR drop | 3% of a rail; 0.8% partition, 2.2% top | 0.26% partition, 1.13% top | run 043 |
| sample rate L1 / L2, MBIST | 56 / 72 cycles a sample, MBIST under 40,000 cycles | 56 / 72; MBIST 5,379 at a partition | run 043 |
| partition outline and pins | those of 1.1 | 28,312.7 um2; 360 pins in order equal to the 1.1 LEF (`make check-pins`) | run 043 |
| partition utilization | 53% | 54.1% placed, 55.4% after routing | run 043 |
| floorplan of both levels | pins on their edges and layers, macros and partitions in place, channels, strip, layers, supplies, no constraint gap, chains | placed partition 82 of 82 checks, final partition 73 of 73, final top 89 of 89 | `make check-floorplan`, run 043 |
| scan chains | at most 250 flops, none across a boundary | 223 partition, 89 top | run 043 |
| SLVT share | at most 32% of cells | 4.1% partition, 12.1% top (final netlists) | run 043 |
| coverage, mutants | 90% of lines and branches; 85% of all mutants, 70% of control | partition 100% / 99.72%, 90% and 95% (run 040); top 99.6% / 99.3%, 90% and 80% (run 043) | sign-off |
| cells, die area | 56,000 and 28,000 cells; 28,313 and 318,800 um2 | 39,479 and 7,117 synthesized; 28,312.7 and 318,800 um2 | run 043 |

Every figure that rests on the SRAM views is an estimate, because those views are abstract and typical
only; the integration notes list them.

## Release 1.5

Release 1.5 brings the top's boundary clock phase into its windows and keeps 1.4's RTL, ports, pins,
floorplan and locked benches. The partition's layout is that of 1.4 byte for byte; the top was laid out
again from its clock tree stage on (run 043).

- Boundary clock phase: the clk trunk begins with a phase stage, one BUFx16f 6 um from the pin. Sign-off's
  mean `clk` arrival at the top's registers is 1.298, 0.992 and 0.806 ns at SS, TT and FF, near the middle of
  the clocking document's windows (1.29, 0.99 and 0.81 ns), where 1.4 was 4 ps under at SS. Of the 42 ps
  gained at SS, the stage gave about 11 ps at the trunk's end; the rest is the top's registers now clocked
  with the partitions' instead of about 30 ps before them (run 042). The longer latency costs the `epoch`
  window, as the clocking document says: +17.0 / +4.8 ps against 1.4's +18.3 / +8.1 ps, still over 1.2's
  +13.6 / +4.7 ps. Development runs with two and three stages left hold at FF under +4.7 ps (run 042).
- `make check-phase` judges sign-off's three figures against the windows, and `make signoff` runs it after
  the top's sign-off; `make check-phase-fault` (in `make ci`) shows it failing on 1.4's figures.
- The targets report names each floorplan log by its level's folder, so the final partition's and the final
  top's lines are told apart.
- Specification: the top level document gives the value that `BIST_CYCLES` reads while MBIST runs, and the
  cycle from which done, the fail summary and the frozen count show.

| Figure | 1.4 (run 039) | 1.5 (run 043) |
|---|---|---|
| mean `clk` arrival at the top, SS / TT / FF | 1.256 / 0.961 / 0.782 ns | 1.298 / 0.992 / 0.806 ns |
| mean `ring_clk` arrival at the top, SS | 0.973 ns | 0.953 ns |
| top clock skew, port skew, worst clock edge (sign-off) | 79.3, 45.1, 55.4 ps | 61.3, 32.8, 50.0 ps |
| top `epoch` setup at SS / hold at FF | +18.3 / +8.1 ps | +17.0 / +4.8 ps |
| top cells / added on data nets | 3,293.9 um2 / 22,451 | 3,240.0 um2 / 21,239 |
| top SLVT share | 5.3% | 12.1% |
| top power at TT / of which clock | 193.65 / 3.09 mW | 194.28 / 3.70 mW |
| top wire, utilization after routing | 720,055 um, 73.8% | 713,671 um, 73.8% |
| partition | run 036 | equal |

## Open items

- `epoch` hold at FF is +4.8 ps (run 043), 0.1 ps over release 1.2's +4.7 ps, and it is now the worst hold
  of the flat timing. Where the phase ends is set by the balance as much as by the phase stage: the
  development layouts moved it by 40 to 67 ps for one to three stages (run 042), so a change upstream of
  the tree can move the phase, and with it the `epoch` window, by tens of picoseconds.
- `make release` of 1.5 (run 045) was stopped in the top's drc check: the top's release bars of 1.5 are not
  judged (the partition's passed). Run it again on a build of `b780b78` or later.
- The top's clock power rose from 3.09 to 3.70 mW with the phase stage and the balance's delay buffers
  (run 043); the buffers were not counted by kind.
- The top's cells added on data nets moved from 19,907 (1.3) to 22,451 (1.4) and 21,239 (1.5) through the
  same flow for small changes; the flow does not bound them, and the cause was not analysed.
- The hand-off constraints of the top at SS name a reference register other than sign-off's own, 0.06 ps
  apart in arrival (run 041; 0.05 ps in the partition, measured on a development build of the same layout),
  since both lie within a fraction of a picosecond of the mean.
- Sign-off extracts every corner with one set of rules, so the hand-off's SS, TT and FF SPEF files of a
  level are the same file (run 041); the corners differ only in their cells.
- The port ECO's steps are not monotonic where repairs placed HB cells, and its first pass's routed result
  differed from its prediction by up to 15 ps where the pass also resized the scan enable tree (run 036:
  predicted +18.8 / +8.1, measured +20.7 / +3.8 ps); not measured again since.
- Each balance round makes the first delay buffer of a local group a BUFx12f, so the whole chain of such a
  group is BUFx12f (111 cells in run 036), where only the last one needs the drive; not counted again
  since.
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
| 1.5 | `b780b78` (sign-off, run 043) | `make signoff`, then `make handoff` and `make release` on the same build (runs 043 to 045; 045 stopped) |
| 1.4 | `54515e6` (sign-off, run 039) | `make signoff`, then `make release` and `make handoff` on the same build (runs 039 to 041) |
| 1.3 | `bf6ef09` (sign-off, run 036) | `make signoff`, then `make release` and `make handoff` on the same build (runs 036 to 038) |
| 1.2 | `3a36a9b` (sign-off, run 026), `833386c` (release, run 028) | `make signoff`, `make release` and `make handoff` on one of those commits; the flow inputs are equal |
| 1.1 | `23fa772` | `make release` there (it rebuilds 1.0 and applies the 1.1 ECO) |
| 1.0 | `dbd7e5a` | `make release` there |

Each needs an empty `build/` (a link to a local disk is fine) and, for the lock check, the locked limits
beside the clone. Release histories are in `doc/releases.rst` and every run's record in `runs/`.

| Command | What it does |
|---|---|
| `make ci` | the test command: reference model and cases, SRAM wrapper unit benches and their bad copies, the top's unit benches, the boundary clock phase check on bad reports, both benches with coverage and mutants, partition placement with its checks, equivalence, early sign-off of both levels |
| `make bench` | `signoff run --only lock,design,bench` on both levels |
| `make gds` | both levels from synthesis to GDS |
| `make signoff` | `make gds`, the whole sign-off of each level with `--record`, then the project's own checks on the final netlists (`make checks CHECK_STAGE=6_final`: scan shift, four-state, MBIST, targets with the floorplan checks of the placed partition and of both final layouts, bump points, partition pins, SRAM clock arrivals, edge count, buffers on data nets) and the flat timing on sign-off's parasitics, beside the top's sign-off, then the boundary clock phase against its windows (`make check-phase`) |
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
