# roatan-fcb

roatan-fcb is the GLONASS FDMA channel bank of a GNSS simulator ASIC, in ASAP7 at 1.008 GHz. Eight
identical hardened partitions (`fcb_part`) each generate up to 64 signals on L1 and 64 on L2 for one
antenna element, sum them into the FDMA channels and synthesize one 18 Msample/s L1 stream and one
14 Msample/s L2 stream through a 32-point IFFT and an overlap-add polyphase filter. The top
(`fcb_top`) distributes scenario updates and the epoch, aligns the sixteen output streams, and holds
the MBIST controller and the register-ring master. Each partition holds seven SRAMs, 56 in all, with
memory BIST and scan.

![routed top level, run 036](doc/images/fcb_top_routed.png)

## Status

Release 1.3 (area recovery) is **signed off**: `make signoff` on a clean clone of `bf6ef09` (run 036)
ended in SIGNOFF PASS at both levels (28 and 29 checks passed), with the project's own checks and the flat
timing on sign-off's parasitics passing. `make release` on the same build passed at both levels (run 037: 29 and 30 checks, record and goals included), and `make handoff` wrote the hand-off views and reports (run 038). Two goals of the release are missed and listed under
open items: the `epoch` window's setup and the boundary clock phase. Releases 1.2 (`3a36a9b`, run 026;
release run 028), 1.1 (`23fa772`) and 1.0 (`dbd7e5a`) stay signed off and buildable (`doc/releases.rst`).
`signoff/pending` is empty. Figures below name the run that made them, and each run's record in `runs/`
names its commit. The partition's layout and figures are the same in runs 032, 035 and 036. `make ci`
passed (12 of 12 steps) on `be0c5df` from an empty build.

## Targets and results

| Target | Required | Measured | Source |
|---|---|---|---|
| partition cell area | at most 8,537 um2 (5% below 1.2's 8,986.5) | 8,174.9 um2 (-9.0%) | run 036 |
| buffers and delay cells added on data nets, partition | at most 6,326 (7,000 below 1.2's 13,326) | 3,571 | `make check-buffers`, run 036 |
| top cell area and buffers added on data nets | at most 1.2's 3,373.65 um2 and 22,766 | 3,127.4 um2 and 19,907 | run 036 |
| power at TT, workload | partition at most 26 mW (logic 8.991 mW), top at most 213 mW | 23.66 mW (logic 8.672 mW); top 193.85 mW | run 036 |
| core clock, partition | 0.992 ns at SS, 5% OCV, 30 ps setup and 10 ps hold uncertainty; setup at least 1.2's +31.6 ps | setup +41.5 ps at SS, hold +6.1 ps at FF | run 036 |
| core clock, top; port windows | the same; `epoch` and scenario ports at least 1.2's +13.6 ps setup and +4.7 ps hold | setup +5.5 ps at SS and hold +10.4 ps at FF, both at `epoch`: **setup goal missed by 8.1 ps** (open items) | run 036 |
| flat timing on sign-off's parasitics | no negative slack, every mode and corner | none negative: worst setup +5.5 ps (`epoch`, SS), worst hold +6.1 ps (partition SRAM input, FF) | `make check-flat`, run 036 |
| SRAM clock arrival | within 10 ps of 1.1 at SS and FF | within 6.4 ps at SS and 5.0 ps at FF | `make check-macro-clock`, run 036 |
| boundary clock phase (mean `clk` arrival at the top) | 1.26 to 1.32 ns at SS (clocking document) | **not met**: 1.246 ns at SS (0.956 at TT, 0.779 at FF), 14, 4 and 1 ps under the windows (open items); run 035: 1.261 ns at SS | run 036 |
| static IR drop | 3% of a rail; 0.8% partition, 2.2% top | 0.26% partition, 1.13% top | run 036 |
| sample rate L1 / L2, MBIST | 56 / 72 cycles a sample, MBIST under 40,000 cycles | 56 / 72; MBIST 5,379 at a partition | run 036 |
| partition outline and pins | those of 1.1 | 28,312.7 um2; 360 pins in order equal to the 1.1 LEF (`make check-pins`) | run 036 |
| partition utilization | 53% | 55.4% after routing (1.2: 58.4%) | run 036 |
| scan chains | at most 250 flops, none across a boundary | 223 partition, 89 top | run 036 |
| SLVT share | at most 32% of cells | 4.1% partition, 7.0% top (final netlists) | run 036 |
| coverage, mutants | 90% of lines and branches; 85% of all mutants, 70% of control | partition 100% / 99.72%; 90% and 95% | run 036 |
| cells, die area | 56,000 and 28,000 cells; 28,313 and 318,800 um2 | 39,479 and 7,141 synthesized; 28,312.7 and 318,800 um2 | run 036 |

Every figure that rests on the SRAM views is an estimate, because those views are abstract and typical
only; the integration notes list them.

## Release 1.3

Release 1.3 is the first area recovery of the block: a new revision of both levels with the RTL, function,
TAPS 12, ports, partition outline, pins and pin order, macro placement, top floorplan and locked benches of
1.2. Only the layout flow, the checks and the boundary model of the flat timing changed. Release 1.2 added
13,326 buffers on data nets of a partition against 12,777 flops, three quarters of them on scan links, and
built every short path for about 30 ps of hold against the 10 ps that the specification asks.

Run 036 (`make signoff` of `bf6ef09`, clean clone): SIGNOFF PASS `fcb_part` (28) and `fcb_top` (29); own checks and flat timing pass. Run 037 (`make release` on that build): SIGNOFF PASS at both levels (29 and 30). Run 038: `make handoff`.

- Each level's scan chains are stitched again by clock leaf once its tree is built, so that a link joins
  flops of one leaf and needs no hold buffer.
- The partition's repairs keep 7 ps of hold on the router's parasitics, the largest difference that the
  correlation of the two extractions measured at FF (run 029), and a last loop extracts and times the layout
  as sign-off does and puts a delay cell before any endpoint short of zero. Flat hold inside a partition
  equals its hold alone (run 030). The HB delay cells are freed for the hold repairs of both levels.
- A stage after detailed routing brings every SRAM clock pin within 10 ps of its 1.1 arrival at SS and FF.
- At the top, each scenario spine stage is held in a region, a tap net with sinks on both sides of a
  partition is split by side, the balance drives a local group's registers from a BUFx12f, input ports are
  buffered again after setup repair, and the port ECO runs twice with a setup goal (runs 033, 035, 036).
- Flat timing reads sign-off's netlists, per-corner parasitics and resolved top constraints, with the
  partition's SRAM derate, in OpenSTA (run 030), and buffers are counted by cell type (`make check-buffers`).

The margins and their derivation are in `doc/clocking.rst`, the steps in runs 031 and 033, and the clean
runs in `runs/032-make-signoff-1.3.rst`, `runs/035-make-signoff-1.3.rst` and `runs/036-make-signoff-1.3.rst`.

| Figure | 1.2 (run 026) | 1.3 (run 036) |
|---|---|---|
| partition cells / added on data nets | 8,986.5 um2 / 13,326 | 8,174.9 um2 / 3,571 |
| partition utilization after routing | 58.4% | 55.4% |
| partition setup at SS / hold at FF | +31.6 / +18.8 ps | +41.5 / +6.1 ps |
| partition power / of which logic | 23.772 / 8.782 mW | 23.662 / 8.672 mW |
| SRAM clock arrival against 1.1, SS | 0 to 42 ps early | within 6.4 ps |
| top cells / added on data nets | 3,373.65 um2 / 22,766 | 3,127.4 um2 / 19,907 |
| top power at TT | 194.65 mW | 193.85 mW |
| top `epoch` setup at SS / hold at FF | +13.6 / +6.9 ps | +5.5 / +10.4 ps |
| flat worst setup / hold | +13.6 / +4.7 ps (run 030) | +5.5 / +6.1 ps |

## Open items

- The top's mean `clk` arrival is 1.246, 0.956 and 0.779 ns at SS, TT and FF (run 036), under the
  boundary clock phase windows of the clocking document by 14, 4 and 1 ps (run 035: 1.261 ns at SS, inside).
  The trunk's taps already arrive 10 to 26 ps earlier than in run 035, ahead of every buffer that changed,
  while the balance on global routes ended with the same groups; the cause was not found. The windows are
  not restated: the tree must come back into them, or the neighbouring blocks follow new values. No check
  judges the phase yet.
- The top's `epoch` window misses the setup goal of +13.6 ps by 8.1 ps (+5.5 ps at SS, hold +10.4 ps at
  FF; both pass sign-off). The path runs from the port through five HB2 and four BUFx2 hold cells and the
  port buffer to `u_bcast/epoch_port`, whose clock comes 153 ps before that of the launch reference at SS
  (`u_scen/g_drop[4].data_q[65]`) and 111 ps after it at FF (`u_scen/port_data_q[87]`), where 1.2 had
  146 and 112 ps (run 033). A step of the port ECO moves about 15 ps of setup at SS and 7 ps of hold at
  FF. Its first pass left +20.7 / +3.8 ps, which misses the hold goal of +4.7 ps by 0.9 ps; the second
  pass, which wants 10 ps of hold, took one step more. Those are the ECO's own goals (18 ps setup, 10 ps
  hold), not this release's: choosing by the release's would have kept +20.7 / +3.8 ps. Three layouts gave
  +8.4 / -3.0 ps (run 032), +10.5 / +6.8 ps (runs 033 and 035) and +5.5 / +10.4 ps (run 036).
- The port ECO's steps are not monotonic where repairs placed HB cells, and its first pass's routed result
  differs from its prediction by up to 15 ps where the pass also resizes the scan enable tree (run 036:
  predicted +18.8 / +8.1, measured +20.7 / +3.8 ps).
- Each balance round makes the first delay buffer of a local group a BUFx12f, so the whole chain of such a
  group is BUFx12f (111 cells in run 036), where only the last one needs the drive; against run 035 the top
  has 33 um2 more cells and 0.49 mW more clock power.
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
| 1.3 | `bf6ef09` (sign-off, run 036) | `make signoff`, then `make release` and `make handoff` on the same build (runs 036 to 038) |
| 1.2 | `3a36a9b` (sign-off, run 026), `833386c` (release, run 028) | `make signoff`, `make release` and `make handoff` on one of those commits; the flow inputs are equal |
| 1.1 | `23fa772` | `make release` there (it rebuilds 1.0 and applies the 1.1 ECO) |
| 1.0 | `dbd7e5a` | `make release` there |

Each needs an empty `build/` (a link to a local disk is fine) and, for the lock check, the locked limits
beside the clone. Release histories are in `doc/releases.rst` and every run's record in `runs/`.

| Command | What it does |
|---|---|
| `make ci` | the test command: reference model and cases, SRAM wrapper unit benches and their bad copies, both benches with coverage and mutants, partition placement with its checks, equivalence, early sign-off of both levels |
| `make bench` | `signoff run --only lock,design,bench` on both levels |
| `make gds` | both levels from synthesis to GDS |
| `make signoff` | `make gds`, the whole sign-off of each level with `--record`, then the project's own checks on the final netlists (`make checks CHECK_STAGE=6_final`: scan shift, four-state, MBIST, targets, bump points, partition pins, SRAM clock arrivals, edge count, buffers on data nets) and the flat timing on sign-off's parasitics, beside the top's sign-off |
| `make release` | `make gds`, then `signoff run --release` on the partition and then on the top |
| `make handoff` | after `make signoff` or `make release`: GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist and SDC of each mode, in `build/handoff/`, then the pin, scan, flat timing and drop reports |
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
