# roatan-fcb

roatan-fcb is the GLONASS FDMA channel bank of a GNSS simulator ASIC, in ASAP7 at 1.008 GHz. Eight
identical hardened partitions (`fcb_part`) each generate up to 64 signals on L1 and 64 on L2 for one
antenna element, sum them into the FDMA channels and synthesize one 18 Msample/s L1 stream and one
14 Msample/s L2 stream through a 32-point IFFT and an overlap-add polyphase filter. The top
(`fcb_top`) distributes scenario updates and the epoch, aligns the sixteen output streams, and holds
the MBIST controller and the register-ring master. Each partition holds seven SRAMs, 56 in all, with
memory BIST and scan.

![routed top level](doc/images/fcb_top_routed.png)

## Status

Release 1.2 is **signed off** by `make signoff` at both levels; its release run is open. One `make signoff` from a clean clone of commit `3a36a9b` with an empty build
folder (run 026) built both levels from synthesis to GDS and ended in SIGNOFF PASS for `fcb_part`
(28 passed) and `fcb_top` (29 passed), with the power goals of both levels passing and the
project's own checks passing on the final netlists. `make handoff` on the same build wrote the 1.2 views and reports in 3 min 12 s, and the pin and scan tables in `doc/` come from it. The release bars (`make release`) have not been run on 1.2. Releases 1.0 (commit `dbd7e5a`) and
1.1 (commit `23fa772`) stay signed off and buildable (`doc/releases.rst`). `signoff/pending` is empty.
Figures below name the run that made them, and each run's record in `runs/` names its commit.

## Targets and results

| Target | Required | Measured | Source |
|---|---|---|---|
| partition power at TT, workload | at most 26 mW | 23.77 mW (1.1: 40.41 mW) | run 026 |
| partition power outside the SRAMs | at least 10% below 9.990 mW (run 021) | 8.782 mW, 12.1% below | run 026 |
| top power at TT, workload | at most 213 mW | 194.65 mW (1.1: 327.48 mW) | run 026 |
| SRAM clock and read register edges | equal to selected and read cycles, every cycle | equal for all 7 and 56 macros | `make check-edges`, run 026 |
| core clock, partition | 0.992 ns at SS, 5% OCV, 30 ps setup and 10 ps hold uncertainty | setup +31.6 ps at SS, hold +18.8 ps at FF, every mode | run 026 |
| core clock, top | the same, port budgets from the mean clock arrival | setup +13.6 ps at SS at `epoch`, hold +4.7 ps at FF at `scen_data[120]`, every mode (1.1: +5.6 and +3.0 ps) | run 026 |
| flat timing, both levels | no negative slack | setup +25.7 ps (SS), hold +5.4 ps (FF), every mode | `make check-flat`, run 026 |
| boundary clock phase (mean `clk` arrival at the top) | the windows of the clocking document | 1.261 / 0.963 / 0.783 ns at SS / TT / FF | run 026 |
| static IR drop | 3% of a rail, 0.8% partition, 2.2% top | 0.20% partition; top 1.14% | run 026 |
| sample rate L1 / L2, MBIST | 56 / 72 cycles a sample, MBIST under 40,000 cycles | 56 / 72; MBIST 5,385 at the top and 5,379 at a partition, as in 1.1 | run 026 |
| partition outline and pins | those of 1.1 | 28,312.7 um2, 360 pins in order equal to the 1.1 LEF | `make check-pins`, run 026 |
| partition utilization | 53% | 58.4% after the tree and repairs (1.1: 58.4%) | run 026 |
| scan chains | at most 250 flops, none across a boundary | 223 partition, 89 top, none across | `make checks`, run 026 |
| SLVT share | at most 32% of cells | 4.1% partition, 7.8% top | run 026 |
| coverage | 90% of lines and branches | partition 100% / 99.72%, top 99.6% / 99.3% | run 026 |
| mutants | 85% of all, 70% of control | partition 90% and 95% (1.1: 86.7% and 95%), top 90% and 80% (1.1: 90% and 80%) | run 026 |
| cells | 56,000 partition and 28,000 top ceilings | 39,479 and 7,141 synthesized | run 026 |
| die area | at most 28,313 um2 partition, 318,800 um2 top | 28,312.7 and 318,800 um2 | run 026 |

Every figure that rests on the SRAM views is an estimate, because those views are abstract and typical
only; the integration notes list them.

## Release 1.3

Release 1.3 is the first area recovery of the block: a new revision of both levels with the RTL, function,
TAPS 12, ports, partition outline, pins and pin order, macro placement, top floorplan and locked benches of
1.2. Only the layout flow, the checks and the boundary model of the flat timing changed. Release 1.2 added
13,326 buffers on data nets of a partition against 12,777 flops, three quarters of them on scan links, and
built every short path for about 30 ps of hold against the 10 ps that the specification asks.

- Each level's scan chains are stitched again by clock leaf once its tree is built, so that a link joins
  flops of one leaf and needs no hold buffer (570 of a partition's 12,719 links join two leaves).
- The partition's repairs keep 7 ps of hold on the router's parasitics, the largest difference that the
  correlation of the two extractions measured at FF (run 029), and a last loop extracts and times the layout
  as sign-off does, in every mode and corner, and puts a delay cell before any endpoint short of zero. Flat
  hold inside a partition equals its hold alone (run 030), so no margin is kept for it. The HB delay cells
  are freed for the hold repairs of both levels. The top keeps 1.2's margins for its port ECO.
- A stage after detailed routing brings every SRAM clock pin within 10 ps of its 1.1 arrival at SS and FF.
- Flat timing now reads sign-off's netlists, per-corner parasitics and resolved top constraints, with the
  partition's SRAM derate, in OpenSTA (run 030), and buffers are counted by cell type (`make check-buffers`).

The margins and their derivation are in `doc/clocking.rst` (Hold repair), the steps in
`runs/031-area-development-1.3.rst`, and the sign-off run in `runs/032-make-signoff-1.3.rst`.

@@TABLE13@@

## Open items

- The release run (`make release`) of 1.2 was not run; it is the next step, on the build of run 026 or on a clean clone of the landing commit.
- The SRAM clock step meets its target within +10.5 and -13.4 ps at SS on the placement estimate
  (`u_bias` and `u_nav` share one tree net, and a delay buffer is about 20 ps). After routing the macros
  arrive 0 to 42 ps earlier than in 1.1 at SS, which costs setup into them and no hold
  (`runs/026-make-signoff-1.2.rst`).
- The top's port windows are thin: `epoch` setup +13.6 ps at SS and `scen_data[120]` hold +4.7 ps at FF (run 026). The port ECO times them in OpenROAD on its own extraction,
  since the layout tool's extraction read them up to 17 ps apart from sign-off's (`runs/024`).
- Of the logic's every-cycle registers only the read registers are gated. The update input register, the
  generators' lane registers, the BIST engine while MBIST is idle and the multiplier pipelines (about
  1.2 uW a flop) were not changed.
- The SRAM share of the saving rests on the abstract view and is an estimate.
- The edge count and four-state checks were shown failing on bad partition netlists only, and the edge
  count leaves out the read clock's power-up edge of the two-state run. The wrapper unit benches are
  two-state with a behavioural clock gate.
- Mutant survivors: partition 8, 15, 25 and 101, the changes that run 017 lists as 8, 14, 25 and 100,
  for the same reasons; top 4, 10, 19, 90, 92, 95, 107, the changes that run 017 lists under the same numbers.
- Carried over from 1.1 and 1.0: the 1.1 bench checks that no bad copy made fail and review rows D19,
  D20, D22 and D24 resting on the specification (`doc/releases.rst`); boundary clock phase 1.26 ns at SS
  (planned 1.10); the supply model is an assumption the package must confirm; the layout tool's two-corner
  XOR2/XNOR2 hold arcs; identical per-corner SPEFs; the partition bench compares sample pins only while
  valid and the top's updates run only partition 7; a first version of the top hold check was dead under
  Verilator (run 019).
- No locked limit was found to misstate the requirements; `signoff/pending` is empty.

## Building each release

| Release | Commit | Command |
|---|---|---|
| 1.2 | `3a36a9b` or later | `make signoff`, then `make release` and `make handoff` on the same build (run 026 took 94 minutes) |
| 1.1 | `23fa772` | `make release` there (it rebuilds 1.0 and applies the 1.1 ECO) |
| 1.0 | `dbd7e5a` | `make release` there |

Each needs an empty `build/` (a link to a local disk is fine) and, for the lock check, the locked limits
beside the clone. Release histories are in `doc/releases.rst` and every run's record in `runs/`.

| Command | What it does |
|---|---|
| `make ci` | the test command: reference model and cases, SRAM wrapper unit benches and their bad copies, both benches with coverage and mutants, partition placement with its checks, equivalence, early sign-off of both levels |
| `make bench` | `signoff run --only lock,design,bench` on both levels |
| `make gds` | both levels from synthesis to GDS |
| `make signoff` | `make gds`, the whole sign-off of each level with `--record`, then the project's own checks on the final netlists (`make checks CHECK_STAGE=6_final`: scan shift, four-state, MBIST, targets, bump points, partition pins, SRAM clock report, edge count) and flat timing |
| `make release` | `make gds`, then `signoff run --release` on the partition and then on the top |
| `make handoff` | after `make signoff` or `make release`: GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist and SDC of each mode, in `build/handoff/`, then the pin, scan, flat timing and drop reports |
| `make check-faults` | each own check shown failing on a bad input |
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
