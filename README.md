# roatan-fcb

roatan-fcb is the GLONASS FDMA channel bank of a GNSS simulator ASIC, in ASAP7 at 1.008 GHz. Eight
identical hardened partitions (`fcb_part`) each generate up to 64 signals on L1 and 64 on L2 for one
antenna element, sum them into the FDMA channels and synthesize one 18 Msample/s L1 stream and one
14 Msample/s L2 stream through a 32-point IFFT and an overlap-add polyphase filter. The top
(`fcb_top`) distributes scenario updates and the epoch, aligns the sixteen output streams, and holds
the MBIST controller and the register-ring master. Each partition holds seven SRAMs, 56 in all, with
memory BIST and scan.

![routed top level](doc/images/fcb_top_routed.png)

Both levels are **signed off** and released. One `make signoff` from a clean clone of commit `4cc807b`
(run 015) built the partition and the top from synthesis to GDS, with the eight partitions merged into the
top, and ended in SIGNOFF PASS at both levels, with the project's own checks and flat timing passing. The
release run (run 017, `make release` on commit `dbd7e5a`) judged the same layouts with the release bars
and ended in SIGNOFF PASS for `fcb_part` (29 passed) and `fcb_top` (30 passed). `signoff/pending` is
empty. Figures below name the run that made them; each run's record in `runs/` names its commit.

## Targets and results

| Target | Required | Measured | Source |
|---|---|---|---|
| core clock, partition | 0.992 ns at SS, 5% OCV, 30 ps setup and 10 ps hold uncertainty | setup +35.4 ps at SS, hold +18.8 ps at FF, every mode | run 015 |
| core clock, top | the same, port budgets from the mean clock arrival | setup +2.3 ps at SS at `epoch`, hold +1.7 ps at FF at `scen_valid`, every mode | run 015 |
| flat timing, both levels | no negative slack | setup +9.6 ps (SS), hold +3.6 ps (FF), every mode | `make check-flat`, run 015 |
| boundary clock phase (mean `clk` arrival at the top) | the windows of the clocking document | 1.288 / 0.994 / 0.813 ns at SS / TT / FF | run 015 |
| port register skew, top | within 49.6 ps of the mean in func and mbist | 36.1 ps | run 015 |
| sample rate L1 / L2 | 56 / 72 cycles a sample | 56 / 72 | top bench `workload`, run 015 |
| MBIST duration | under 40,000 cycles | 5,385 at the top, 5,379 at a partition | run 015 |
| partition utilization | 53% | 53.8% placed (58.4% after the tree and repairs) | `make checks`, run 015 |
| channels between partitions | at most 12 um | 11.66 um | `make checks`, run 015 |
| strip aspect | about 7 to 1 | 1,490.8 x 213.8 um (7.0 to 1) | `make checks`, run 015 |
| static IR drop | 3% of a rail, 0.8% partition, 2.2% top | 0.71% partition; top 1.92% (VDD) and 1.91% (VSS) | run 015 |
| SLVT share | at most 32% of cells | 3.7% partition, 7.7% top | `make checks`, run 015 |
| scan chains | at most 250 flops, none across a boundary | 223 partition, 88 top, none across | `make checks`, run 015 |
| updates and epoch to every partition | same cycle, within 5 cycles | same cycle, 4 cycles after the pin | `make checks`, run 015 |
| sixteen streams aligned | same cycle | same cycle, first sample 35 cycles after a restart | `make checks`, run 015 |
| coverage | 90% of lines and branches | top 99.6% / 99.3%, partition 100% / 99.7% | run 017 |
| mutants | 85% of all, 70% of control | partition 86.7% and 95%, top 90% and 80% | run 017 |
| partition cells | 28,000 planned, 56,000 ceiling | 38,823 synthesized (plan corrected in the design specification) | run 015 |
| top cells | 14,000 planned, 28,000 ceiling | 7,130 synthesized | run 015 |
| die area | at most 28,313 um2 partition, 318,800 um2 top | 28,312.7 and 318,800 um2 | run 015 |

Run 015 is one `make signoff` from a clean clone of commit `4cc807b` with an empty build folder (record
in `runs/015-make-signoff.rst`). Every figure that rests on the SRAM views is an estimate, because those
views are typical only; the integration notes list them.

## Status

Closed: the specification (`doc/`), the reference model and its cases, the RTL of both levels, both
testbenches with coverage and mutants over their bars, constraints of both levels in every mode, both levels
routed and streamed with their ECO stages, the top's supply (a bump model fixed from flip-chip practice and
an M8 and M9 mesh sized for it, run 013), the project's own checks on the routed netlists (scan shift through
every chain, four-state, MBIST, targets, bump points, flat timing), hand-off views and tables, the release
run of both levels (run 017), coverage in CI, and CI under its 20-minute aim: `make ci` took 10 min 29 s from a clean clone of commit `82d0d4c` with an
empty HOME (9 passed, 0 failed), and 15 min 37 s on the release commit beside the release run.

Open:

- The top's input port windows pass at sign-off with little left: `epoch` setup +2.3 ps at SS and
  `scen_valid` hold +1.7 ps at FF (run 015). Sign-off times a port from the register it finds nearest its
  own mean arrival, taken early, and the flow's constraints from the register nearest the flow's mean, so
  the two read a port up to about 25 ps apart; the port ECO's margins (25 ps hold, 15 ps setup on the
  flow's extraction) were set from what sign-off read, not derived.
- The boundary clock phase is 1.29 ns at SS (planned 1.10 ns), restated to the built tree in the clocking
  document; the top's new supply mesh added about 25 ps at every corner. One attempt at a faster
  distribution (run 014) took 42 ps off and lost the `epoch` window, and was dropped. The trunk's rule of
  double width and spacing reaches only its first and last nets.
- The supply model (130 um copper-pillar array, 60 um pads, alternating rails, centred on the strip) is an
  assumption that the package must confirm; another array needs a new drop analysis.
- A ring request that reaches a node in the few ring cycles before the node sees its `clk` side enter reset
  returns with clean flags although it is not performed (the table in the interface specification,
  Register ring). The node can't know of a reset that its synchronizer has not passed yet.
- Twelve mutants of sign-off's draw survive the benches (five in the partition, seven at the top, run 017).
  Each was rebuilt by hand and changes no output that the specified inputs reach in a bench run; the
  reasons are in `runs/017-release.rst`. Mutant 103 of the partition is proved equivalent only when its
  proof finishes within sign-off's time limit.
- The partition bench compares its sample pins only while a valid is high, since the partition's
  interface does not specify the data between valids, and the top bench's `updates` run compares only
  partition 7 with the reference model. The top bench checks the held port data in every cycle since
  run 019.
- The three SPEF files of each level hold the same parasitics, because the platform's extraction has one
  set of rules.
- In its two-corner sessions the layout tool drops the unconditioned non-unate arcs from A and B to Y that
  the kit's SIMPLE RVT FF Liberty adds to XOR2 and XNOR2, because the linked SS cells have no such arcs.
  Both inputs stay timed at FF through the conditional arcs, and the flat check and sign-off, which read
  the FF Liberty alone, time every arc; the layout's hold through those cells reads up to 8 ps better
  than with the FF Liberty alone.

## Release 1.0

Release 1.0 is commit `dbd7e5a`. `make release` on a fresh clone of it ran `signoff run --release` (sign-off
1.6d) on the partition and then on the top:

```
SIGNOFF PASS fcb_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
SIGNOFF PASS fcb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
```

Its layouts are those of run 015, rebuilt from the same flow inputs, and the three bench tests added after
that run change only `tb/`. The record is `runs/017-release.rst`. The own checks on the routed netlists
(scan shift at both levels, MBIST, targets, flat timing) passed on the same build, and `make handoff` wrote
the hand-off views from it (run 018). Commits after the release change documents and add one top bench
check, that the port data hold between strobes (run 019, not judged by a release run); the design builds
from `dbd7e5a` with `make gds`.

## RTL freeze

The RTL is frozen at commit `50994a8`: `rtl/` as of that commit is the design that runs 009 to 015 built and
judged. The die outlines at freeze, from 53% partition utilization, are goals of the locked limits:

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
| `make gds` | both levels from synthesis to GDS, ECO stages included |
| `make signoff` | `make gds`, the whole sign-off of each level with `--record`, the own checks on the routed netlists and flat timing |
| `make release` | after `make gds`: `signoff run --release` on the partition and then on the top, whose power reads the partition's run |
| `make handoff` | after `make signoff` or `make release`: GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist and SDC of each mode, of both levels, in `build/handoff/`, then the pin, scan, flat timing and drop reports in `build/handoff/reports/` |
| `make checks CHECK_STAGE=6_final check-flat` | scan shift, four-state, MBIST, target, bump and flat timing checks |
| `make ir-estimate` | the router's static drop analysis of the top with sign-off's resistances, power and feed points |

From a fresh clone, `make signoff` took 187 minutes on this 15-core machine (run 015), `make release`
79 minutes after `make gds` (run 017) and `make handoff` after it 3 minutes (run 018). `make handoff` needs the layouts and both levels' sign-off runs in `build/`;
its views land in `build/handoff/` and its reports in `build/handoff/reports/`, and it rewrites
`doc/partition_pins.rst` and `doc/scan_chains.rst`.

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
| `flow/` | floorplan, power grid, placement, clock tree, routing, ECO, hand-off and check scripts |
| `checks/`, `scripts/` | the project's own checks and small scripts, the bump points and the hand-off tables |
| `signoff/` | sign-off configuration, locked limits, bump points and pending list |
| `designs/` | design descriptions for the sign-off command |
| `doc/` | specification, interfaces, clocking, integration notes, BIST map, pin and scan tables, review table, model |
| `runs/` | run table and records |
| `tools/` | tool-specific make include, synthesis script, unit-bench wrapper and tool notes |
