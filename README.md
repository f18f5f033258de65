# roatan-fcb

roatan-fcb is the GLONASS FDMA channel bank of a GNSS simulator ASIC, in ASAP7 at 1.008 GHz. Eight
identical hardened partitions (`fcb_part`) each generate up to 64 signals on L1 and 64 on L2 for one
antenna element, sum them into the FDMA channels and synthesize one 18 Msample/s L1 stream and one
14 Msample/s L2 stream through a 32-point IFFT and an overlap-add polyphase filter. The top
(`fcb_top`) distributes scenario updates and the epoch, aligns the sixteen output streams, and holds
the MBIST controller and the register-ring master. Each partition holds seven SRAMs, 56 in all, with
memory BIST and scan.

![routed top level](doc/images/fcb_top_routed.png)

The design is **not signed off**. The partition is: its whole sign-off run on the frozen RTL ended in
SIGNOFF PASS (run 009). The top is routed and streamed with the eight partitions merged, and its last
whole sign-off run (run 011) passed every check but the static IR drop, which misses now that the
partitions' own power counts at the top; `signoff/pending` lists that miss with its figure, and the run
ends SIGNOFF OPEN. Figures below name the run that made them; each run's record in `runs/` names its
commit.

## Targets and results

| Target | Required | Measured | Source |
|---|---|---|---|
| core clock, partition | 0.992 ns at SS, 5% OCV, 30 ps setup and 10 ps hold uncertainty | setup +35.4 ps at SS, hold +18.8 ps at FF, every mode | run 009 |
| core clock, top | the same, port budgets from the mean clock arrival | setup +18.1 ps (SS), hold +8.0 ps (FF), both at `epoch`, every mode | run 011 |
| flat timing, both levels | no negative slack | setup +28.0 ps (SS), hold +7.4 ps (FF), every mode | `make check-flat` on the layouts of run 011 |
| boundary clock phase (mean `clk` arrival at the top) | the windows of the clocking document | 1.262 / 0.968 / 0.788 ns at SS / TT / FF | run 011 |
| port register skew, top | within 49.6 ps of the mean | 35.6 ps | run 011 |
| sample rate L1 / L2 | 56 / 72 cycles a sample | 56 / 72 | top bench `workload`, runs 009 and 011 |
| MBIST duration | under 40,000 cycles | 5,385 at the top, 5,379 at a partition | runs 009 and 011 |
| partition utilization | 53% | 53.8% placed (58.4% after the tree and repairs) | `make checks`, run 009 |
| channels between partitions | at most 12 um | 11.66 um | `make checks` |
| strip aspect | about 7 to 1 | 1,490.8 x 213.8 um (7.0 to 1) | `make checks` |
| static IR drop | 3% of a rail, 0.8% partition, 2.2% top | 0.71% partition; top 10.4% (VDD) and 19.6% (VSS), **open** | runs 009 and 011 |
| SLVT share | at most 32% of cells | 3.7% partition, 9.5% top | `make checks` |
| scan chains | at most 250 flops, none across a boundary | 223 partition, 88 top, none across | `make checks` |
| updates and epoch to every partition | same cycle, within 5 cycles | same cycle, 4 cycles after the pin | `make checks` |
| sixteen streams aligned | same cycle | same cycle, first sample 35 cycles after a restart | `make checks` |
| coverage | 90% of lines and branches | top 99.6% / 99.3%, partition 100% / 99.7% | runs 009 and 011 |
| mutants | 85% of all, 70% of control | partition 86.7% and 85%, top 86.7% and 75% | runs 009 and 011 |
| partition cells | 28,000 planned, 56,000 ceiling | 38,823 synthesized (plan corrected in the design specification) | run 001 |
| top cells | 14,000 planned, 28,000 ceiling | 7,130 synthesized | run 011 |

`make checks` figures come from `make checks CHECK_STAGE=6_final` on the layouts of run 011. Every figure
that rests on the SRAM views is an estimate, because those views are typical only.

## Status

Closed: the specification (`doc/`), the reference model and its cases, the RTL of both levels, both
testbenches with coverage and mutants over their bars, constraints of both levels in every mode, both levels
routed and streamed, the partition signed off (run 009), every check of the top but IR drop (run 011),
including its port windows after an ECO stage on the routed database, the project's own checks on the routed
netlists (scan shift through every chain, four-state, MBIST, targets, flat timing), coverage in CI.

Open:

- Static IR drop of the top, 10.4% on VDD and 19.6% on VSS against 2.2% (runs 010 and 011). Since run 009
  recorded the partition's power, the top counts 40.4 mW for each partition, 323 of its 328 mW; the 1.22% of
  run 008 had counted none of it. The assumed bumps, one point on an M9 strap every 130 um on each rail in
  two rows, and the 1.6 um M8 and M9 straps can't carry that current. The router's own drop analysis (run
  012) reads the built mesh at about 5% and a mesh of 2 um M8 and M9 straps every 7.2 um at 1.9%, but it
  read the built mesh two to four times better than sign-off did. The top mesh and the supply model (each
  bump as a pad over several straps, once the package is known) need rework.
- The top's boundary clock phase was restated from the built tree (1.26 ns at SS, planned 1.10 ns); a
  faster trunk would lower it.
- A ring request that reaches a node in the few ring cycles before the node sees its `clk` side enter reset
  returns with clean flags although it is not performed (the table in the interface specification,
  Register ring). The node can't know of a reset that its synchronizer has not passed yet.
- The kit's SIMPLE RVT FF Liberty lacks XOR2/XNOR2 A-to-Y arcs, so
  hold at FF is not timed through them in the flow. The test clock gate model is repeated in five unit bench
  folders. CI took 23 minutes from a clean clone of commit 7279070, coverage included (9 passed, 0 failed),
  against an aim of 20.

## RTL freeze

The RTL is frozen at commit `50994a8`: `rtl/` as of that commit is the design that runs 009 to 011 built and
judged. The die outlines at freeze, from 53% partition utilization:

| Level | Die | Core |
|---|---|---|
| `fcb_part` | 168.048 x 168.480 um | 163.7 x 164.2 um |
| `fcb_top` | 1,490.832 x 213.840 um | 1,486.5 x 209.5 um |

After freeze, an RTL change needs a reason from a report, a review or a failing test, written in its commit.

## Using it

| Command | What it does |
|---|---|
| `make ci` | the test command: reference model and cases, benches with coverage and mutants at both levels, partition placement with its checks, equivalence, early sign-off of both levels |
| `make model` | reference model and the cases in `tests/cases/` |
| `make bench` | `signoff run --only lock,design,bench` on both levels |
| `make gds` | both levels from synthesis to GDS |
| `make signoff` | `make gds`, the whole sign-off of each level, the own checks on the routed netlists and flat timing |
| `make handoff` | GDS, netlist, SPEF and SDC of both levels, the partition LEF and Liberty |
| `make checks CHECK_STAGE=6_final check-flat` | scan shift, four-state, MBIST, target and flat timing checks |

The project needs the `signoff` command, which is its sign-off, and the team's synthesis, layout,
simulation and equivalence tools, whose versions and steps are listed in `tools/README.rst`. It also
uses OpenROAD, KLayout, Verilator, Yosys and Python 3 with NumPy, and the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; `rtl/models/` simulation models of the SRAMs |
| `tb/` | top and partition testbenches |
| `model/` | bit-exact reference model and case generator |
| `tests/` | cases, unit benches, netlist benches and fault inputs |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, placement, clock tree, routing, ECO and check scripts |
| `checks/`, `scripts/` | the project's own checks and small scripts |
| `signoff/` | sign-off configuration, locked limits and pending list |
| `designs/` | design descriptions for the sign-off command |
| `doc/` | specification, interfaces, clocking, review table, model |
| `runs/` | run table and records |
| `tools/` | tool-specific make include, synthesis script and tool notes |
