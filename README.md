# roatan-fcb

roatan-fcb is the GLONASS FDMA channel bank of a GNSS simulator ASIC, in ASAP7 at 1.008 GHz. Eight
identical hardened partitions (`fcb_part`) each generate up to 64 signals on L1 and 64 on L2 for one
antenna element, sum them into the FDMA channels and synthesize one 18 Msample/s L1 stream and one
14 Msample/s L2 stream through a 32-point IFFT and an overlap-add polyphase filter. The top
(`fcb_top`) distributes scenario updates and the epoch, aligns the sixteen output streams, and holds
the MBIST controller and the register-ring master. Each partition holds seven SRAMs, 56 in all, with
memory BIST and scan.

![routed top level, run 032](doc/images/fcb_top_routed.png)

## Status

Release 1.2 is **signed off** and released: `make signoff` on a clean clone of `3a36a9b` (run 026) and
`make release` on a clean clone of `833386c` (run 028) ended in SIGNOFF PASS at both levels, and
`make handoff` ran on the build of run 026 (run 027). Releases 1.0 (`dbd7e5a`) and 1.1 (`23fa772`) stay
signed off and buildable (`doc/releases.rst`).

Release 1.3 (area recovery) is **not signed off**. One `make signoff` from a clean clone of `b131f76`
(run 032) gave SIGNOFF PASS for `fcb_part` (28 passed) with its area goal (8,174.9 um2, 9.0% below 1.2),
and the top's sign-off failed `slack` (hold at `epoch`, -2.4 ps at TT and -4.7 ps at FF) and `electrical`
(`ring_rst_n` without a port buffer); that run was stopped before the top's last check. The partition's figures below are release 1.3's; the top's are given where run 032
measured them. `make release` and `make handoff` have not been run on 1.3. `signoff/pending` is empty.
Figures below name the run that made them, and each run's record in `runs/` names its commit.

## Targets and results

| Target | Required | Measured | Source |
|---|---|---|---|
| partition cell area | at most 8,537 um2 (5% below 1.2's 8,986.5) | 8,174.9 um2 (-9.0%) | run 032 |
| buffers and delay cells added on data nets, partition | at most 6,326 (7,000 below 1.2's 13,326) | 3,571 (1.2: 13,326) | `make check-buffers`, run 032 |
| top cell area, buffers added on data nets | at most 3,373.65 um2 and 22,766 (run 026) | 22,395 cells added (limit met); about 3,264 um2 of cells on the router's database, sign-off's figure open | run 032 |
| partition power at TT, workload | at most 26 mW, logic at most 8.991 mW | 23.66 mW, logic 8.672 mW | run 032 |
| top power at TT, workload | at most 213 mW | not measured (top sign-off not passed) | run 032 |
| core clock, partition | 0.992 ns at SS, 5% OCV, 30 ps setup and 10 ps hold uncertainty | setup +41.5 ps at SS (1.2: +31.6), hold +6.1 ps at FF, every mode | run 032 |
| core clock, top | the same, port budgets from the mean clock arrival; port windows at least 1.2's +13.6 / +4.7 ps | not met: `epoch` hold -3.0 ps at FF with setup +8.4 ps at SS after the port ECO; every other input at least +10.0 ps hold | run 032 |
| flat timing on sign-off's parasitics | no negative slack, every mode and corner | not met on 1.3: `epoch` hold -2.4 ps at TT and -4.7 ps at FF; inside a partition at least +13.1 ps at TT (1.2 func: +13.6 / +4.7 ps) | `make check-flat`, runs 030 and 032 |
| SRAM clock arrival | within 10 ps of 1.1 at SS and FF | within 6.4 ps at SS and 5.0 ps at FF | SRAM clock stage and `make check-macro-clock`, run 032 |
| boundary clock phase (mean `clk` arrival at the top) | 1.26 to 1.32 ns at SS (clocking document) | not met: about 1.46 ns at SS, the reference register of the port budgets in run 032 | run 032 |
| static IR drop | 3% of a rail, 0.8% partition, 2.2% top | 0.26% partition; top not measured in 1.3 (1.2: 1.14%) | run 032 |
| sample rate L1 / L2, MBIST | 56 / 72 cycles a sample, MBIST under 40,000 cycles | 56 / 72; MBIST 5,379 at a partition | run 032 |
| partition outline and pins | those of 1.1 | 28,312.7 um2; 360 pins in order equal to the 1.1 LEF (`make check-pins`) | run 032 |
| partition utilization | 53% | 55.4% after routing (1.2: 58.4%) | run 032 |
| scan chains | at most 250 flops, none across a boundary | 223 partition, 89 top | run 032 |
| SLVT share | at most 32% of cells | 4.1% partition, 7.8% top (synthesized netlists, as in 1.2) | run 026 |
| coverage | 90% of lines and branches | partition 100% / 99.72% | run 032 |
| mutants | 85% of all, 70% of control | partition 90% and 95% | run 032 |
| cells | 56,000 partition and 28,000 top ceilings | 39,479 and 7,141 synthesized | run 032 |
| die area | at most 28,313 um2 partition, 318,800 um2 top | 28,312.7 and 318,800 um2 | run 032 |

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

| Figure | 1.2 (run 026) | 1.3 (run 032) |
|---|---|---|
| partition cells | 8,986.5 um2 | 8,174.9 um2 |
| partition buffers and delay cells added on data nets | 13,326 (1,057 um2) | 3,571 (276 um2) |
| partition utilization after routing | 58.4% | 55.4% |
| partition setup at SS / hold at FF | +31.6 / +18.8 ps | +41.5 / +6.1 ps |
| partition power / of which logic | 23.772 / 8.782 mW | 23.662 / 8.672 mW |
| SRAM clock arrival against 1.1, SS | 0 to 42 ps early | within 6.4 ps |
| top cells / buffers added | 3,373.65 um2 / 22,766 | about 3,264 um2 / 22,395 |
| top `epoch` setup at SS / least input hold at FF | +13.6 / +4.7 ps | +8.4 / -3.0 ps |

## Open items

- Release 1.3's top is not signed off. In run 032 the placer spread the 128 registers of one gated spine
  stage (`u_scen/g_spine[1]`) over 497 um of the north channel (run 026: 165 um), so its tree took 1,023 um
  of wire (run 026: 415 um) and its branch arrived at 1,326 ps at SS on global routes. The balance delayed
  every other group to it, the top's mean clock arrival moved to about 1.46 ns at SS, outside the window of
  1.26 to 1.32 ns that the neighbouring blocks take, and the `epoch` input's window shrank to about 5 ps.
  The port ECO's best step leaves hold at -3.0 ps at FF with setup +8.4 ps at SS, and the flat timing reads
  -2.4 ps at TT and -4.7 ps at FF on that path. The next step is to keep each spine stage's registers
  together (a placement region, as the epoch registers have) so that the mean arrival returns to the
  window, then `make signoff`, `make release` and `make handoff` of 1.3.
- The top's sign-off also failed `electrical` in run 032: the placement stage's setup repair left
  `ring_rst_n` driving the D pin of its synchronizer's first stage directly, beside the buffers to the
  partitions, with no buffer of its own. The placement step that buffers such ports runs before the repairs,
  so it needs a pass after them too.
- The port ECO's steps assume BUFx hold buffers. With the delay cells freed at the top, a path whose
  repairs placed an HB cell gets a first step that removes delay; a version with monotonic steps was tried
  on run 032's layout (`epoch` then setup +7.8 ps, hold -2.5 ps at FF) and was not kept.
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
| 1.3 | `b131f76` (top not signed off) | `make signoff`, then `make release` and `make handoff` on the same build (run 032) |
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
