# roatan-fcb

roatan-fcb is the GLONASS FDMA channel bank of a GNSS simulator ASIC, in ASAP7 at 1.008 GHz. Eight
identical hardened partitions (`fcb_part`) each generate up to 64 signals on L1 and 64 on L2 for one
antenna element, sum them into the FDMA channels and synthesize one 18 Msample/s L1 stream and one
14 Msample/s L2 stream through a 32-point IFFT and an overlap-add polyphase filter. The top
(`fcb_top`) distributes scenario updates and the epoch, aligns the sixteen output streams, and holds
the MBIST controller and the register-ring master. Each partition holds seven SRAMs, 56 in all, with
memory BIST and scan.

![routed top level](doc/images/fcb_top_routed.png)

Release 1.1 adds a lost flag to every ring node: a write or read whose header left a node with clean
flags and that the node then does not perform, because its `clk` side entered reset, is reported to the
host by a status frame. It was made as an ECO on the routed 1.0 layouts of both levels.

Release 1.1 is **signed off** at both levels. One `make signoff` from a clean clone of commit `6c9c22b`
(run 021) rebuilt release 1.0 from synthesis to GDS, applied both ECOs and ended in SIGNOFF PASS for
`fcb_part_eco` (29 passed) and `fcb_top_eco` (30 passed), with the frozen checks passing and the
project's own checks, flat timing and equivalence proofs passing on the 1.1 netlists. The release run
(run 022, `make release` on commit `23fa772`) judged the same layouts with the release bars and ended in
SIGNOFF PASS for `fcb_part_eco` (30 passed) and `fcb_top_eco` (31 passed), and `make handoff` wrote the
1.1 views (run 023). Release 1.0 (commit `dbd7e5a`, run 017) stays signed off and buildable.
`signoff/pending` is empty. Figures below name the run that made them; each run's record in `runs/`
names its commit.

## Targets and results

| Target | Required | Measured | Source |
|---|---|---|---|
| core clock, partition | 0.992 ns at SS, 5% OCV, 30 ps setup and 10 ps hold uncertainty | setup +35.4 ps at SS, hold +16.2 ps at FF, every mode | run 021 |
| core clock, top | the same, port budgets from the mean clock arrival | setup +5.6 ps at SS at `epoch`, hold +3.0 ps at FF at `scen_valid`, every mode | run 021 |
| flat timing, both levels | no negative slack | setup +11.4 ps (SS), hold +11.4 ps (TT), every mode | `make eco-checks`, run 021 |
| boundary clock phase (mean `clk` arrival at the top) | the windows of the clocking document | 1.294 / 0.999 / 0.817 ns at SS / TT / FF | run 021 |
| port register skew, top | within 49.6 ps of the mean in func and mbist | 38.1 ps | run 021 |
| sample rate L1 / L2 | 56 / 72 cycles a sample | 56 / 72 | top bench `workload`, run 021 |
| MBIST duration | under 40,000 cycles | 5,385 at the top, 5,379 at a partition | run 021 |
| partition utilization | 53% | 53.8% placed (58.4% after the tree and repairs) | `make checks`, run 015 |
| channels between partitions | at most 12 um | 11.66 um | `make checks`, run 015 |
| strip aspect | about 7 to 1 | 1,490.8 x 213.8 um (7.0 to 1) | `make checks`, run 015 |
| static IR drop | 3% of a rail, 0.8% partition, 2.2% top | 0.71% partition; top 1.92% (VDD) and 1.91% (VSS) | run 021 |
| SLVT share | at most 32% of cells | 3.7% partition, 7.7% top | `make eco-checks`, run 021 |
| scan chains | at most 250 flops, none across a boundary | 223 partition, 89 top, none across | `make eco-checks`, run 021 |
| updates and epoch to every partition | same cycle, within 5 cycles | same cycle, 4 cycles after the pin | `make checks`, run 015 |
| sixteen streams aligned | same cycle | same cycle, first sample 35 cycles after a restart | `make checks`, run 015 |
| coverage | 90% of lines and branches | top 99.6% / 99.3%, partition 100% / 99.7% | run 021 |
| mutants | 85% of all, 70% of control | partition 86.7% and 95%, top 90% and 80% | run 021 |
| partition cells | 28,000 planned, 56,000 ceiling | 38,830 synthesized from the 1.1 RTL (plan corrected in the design specification) | run 021 |
| top cells | 14,000 planned, 28,000 ceiling | 7,141 synthesized from the 1.1 RTL | run 021 |
| die area | at most 28,313 um2 partition, 318,800 um2 top | 28,312.7 and 318,800 um2 | run 015 |

Run 021 is one `make signoff` from a clean clone of commit `6c9c22b` with an empty build folder (record
in `runs/021-make-signoff-1.1.rst`); the rows it leaves with run 015 (utilization, channels, aspect,
alignment, die area) describe layouts that the ECO did not move. Every figure that rests on the SRAM views is an estimate, because those
views are typical only; the integration notes list them.

## Status

Closed: the specification (`doc/`), the reference model and its cases, the RTL of both levels, both
testbenches with coverage and mutants over their bars, constraints of both levels in every mode, both levels
routed and streamed with their ECO stages, the top's supply (a bump model fixed from flip-chip practice and
an M8 and M9 mesh sized for it, run 013), the project's own checks on the routed netlists (scan shift through
every chain, four-state, MBIST, targets, bump points, flat timing), hand-off views and tables, the release
run of both levels (run 017), coverage in CI, release 1.1 (the lost flag, its specification, review rows,
bench runs and bad copies, the ECO on both levels, run 021), and CI under its 20-minute aim: `make ci`
took 11 min 23 s from a clean clone of commit `9d3c64e` with an empty HOME (12 passed, 0 failed, with the
1.1 benches), 14 min 11 s on commit `62e7051` beside the top's sign-off of run 021, and 10 min 29 s before 1.1 from a clean clone of commit `82d0d4c` with an
empty HOME (9 passed, 0 failed).

Open:

- The top's input port windows pass at sign-off with little left: `epoch` setup +5.6 ps at SS and
  `scen_valid` hold +3.0 ps at FF in release 1.1 (run 021; +2.3 and +1.7 ps at 1.0, run 015). Sign-off times a port from the register it finds nearest its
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
  still returns with clean flags and is not performed, because the node can't know of a reset that its
  synchronizer has not passed yet. Since release 1.1 it sets the node's lost flag, which the host reads
  with a status frame; the host must read it after every reset to learn of such a loss.
- The 1.1 benches leave some of their new checks unproved: no bad copy of the node made the top's exact
  ring-reset outcome check, the partition's header check for a ring reset in h+1 or h+2, the writes after
  both resets, or the checks around the sweep points fail. Where the specification allows two outcomes
  (a first synchronizer flop that resolves late), the check accepts both, and the benches do not model a
  late flop, so a window moved by one cycle at those points would pass. A loss in the same cycle as a
  status header is tested only for an absorbed request. The partition bench applies both resets at the
  partition's own minima (36 `clk` and one ring cycle), not at the top pins' 80 ns, and at the top the
  headers' flags around a ring reset are not observable. Writes before a `clk` reset are judged from the
  flag alone, because the reset clears every writable register.
- Design review rows D19, D20, D22 and D24 are covered by the specification only, with no test: a bench
  does not send command 0 frames as fillers, and nothing checks a host's handling of the flag.
- The ECO adds no wire to any other net, but the new wires change the coupling of their neighbours, so
  about a thousand nets of each level carry slightly different parasitics after the ECO, the top's clock
  trunk among them (its mean `clk` arrival moved 5.3 ps at SS).
- Twelve mutants of sign-off's draw survive the benches (five in the partition, seven at the top, run 017).
  Each was rebuilt by hand and changes no output that the specified inputs reach in a bench run; the
  reasons are in `runs/017-release.rst`. The 1.1 run kept the same survivors (run 021). Mutant 103 of the
  partition is proved equivalent only when its proof finishes within sign-off's time limit.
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

## Release 1.1

Release 1.1 is commit `23fa772`. `make release` on it ended in

```
SIGNOFF PASS fcb_part_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
SIGNOFF PASS fcb_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
```

(run 022, `runs/022-release-1.1.rst`). It changes the register ring only. In 1.0, a write or read whose
header reached a node in the few ring cycles before the node saw its `clk` side enter reset left with
clean flags and was not performed, and neither the host nor the master could tell. In 1.1 every node,
the master's node 8 included, keeps a sticky lost flag in its ring domain. The flag is set when such a
request is absorbed by the `clk` side in reset or dropped before launch, and by every ring reset. A status
frame (command 0, which passed unchanged in 1.0) returns it in the header's error bit and clears it. The
interface specification (Register ring) gives the outcome of every header cycle from f-4 to g+2 and of a
ring reset between header and launch, and the integration notes say how the host reads the flags after
each reset. The design review table gains D17 to D24.

The change was made as an ECO, as the requirements set out for one. The 1.0 RTL, benches and flow
scripts are unchanged, and `make gds` still builds the 1.0 databases. The RTL and bench changes are
`eco/rtl.patch` and `eco/tb.patch`, which `make eco-src` applies to copies in `build/eco/src/`. The ECO
stage (`flow/functional_eco.tcl`, with a file for each level) starts from each level's routed 1.0
database, adds only the logic that differs between the 1.0 and patched netlists, reads every other signal
from gates that 1.0 already has, places the new cells with every 1.0 cell locked (the top's new cells
5 um clear of the `epoch` and `scen_*` port registers), puts the new flop into chain 57 of its level, and
reroutes only the nets whose pins changed. Each level has its own sign-off configuration
(`signoff/fcb_part_eco.toml`, `signoff/fcb_top_eco.toml`) with the same locked limits, a `[frozen]` table
against the 1.0 database and goals that bound the ECO.

| Figure | `fcb_part` 1.0 | `fcb_part` 1.1 | `fcb_top` 1.0 | `fcb_top` 1.1 |
|---|---|---|---|---|
| cells added, removed, moved | | 13, 1, 0 | | 15, 3, 0 |
| nets rerouted | | 43 | | 45 |
| setup at SS | +35.42 ps | +35.42 ps | +2.35 ps (`epoch`) | +5.58 ps (`epoch`) |
| hold at FF | +18.76 ps | +16.20 ps | +1.68 ps (`scen_valid`) | +3.04 ps (`scen_valid`) |
| static drop | 0.707% | 0.707% | 1.923% | 1.923% |
| power at TT | 40.414 mW | 40.414 mW | 327.48 mW | 327.48 mW |
| coverage, lines and branches | 100 / 99.7% | 100 / 99.72% | 99.6 / 99.3% | 99.61 / 99.30% |
| mutants, all and control | 26/30, 19/20 | 26/30, 19/20 | 27/30, 16/20 | 27/30, 16/20 |

The 1.0 figures are from run 017, the 1.1 figures from run 021 (`runs/021-make-signoff-1.1.rst`). Ports,
pins, pin order, outline, placement and clock tree of both levels passed the frozen check against the
1.0 databases, whose `except` lists exactly the removed cells and the new flop of each level. The new
flop of each level joined chain 57 (70 flops in a partition, 89 at the top). The partition's worst hold
is now the new scan path into the lost flag. The top's port windows widened, because the rerouted nets
moved the top's mean `clk` arrival 5.3 ps later at SS through coupling. Each 1.1 netlist is proved equal
to its patched synthesized netlist by the equivalence checker. Flat timing of both 1.1 levels reads setup
+11.4 ps (SS) and hold +11.4 ps (TT), and the own checks (scan shift, four-state, MBIST, targets) pass.

The new bench runs `lost` sweep a write and a read over the header cycles f-5 to g+2 at several phases of
the `clk` reset register's fall, at the partition's node and at nodes 8, 2, 5 and 7 of the top, and
check that the flag is set exactly when the request was not performed. The existing runs read every flag
after power-up and after each reset. Sixteen bad copies of the 1.1 node each fail at least one run under
Verilator (`tests/faults/eco/run.sh`), and the 1.1 partition netlist is shown not equivalent to the 1.0
synthesized netlist (`make eco-equiv-fault`).

To build release 1.0, check out commit `dbd7e5a` and run `make release` there. To build release 1.1, run
`make release` on commit `23fa772` or later: it rebuilds the 1.0 databases, applies both ECOs and judges
them.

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

After freeze, an RTL change needs a reason from a report, a review or a failing test, written in its commit. Release 1.1 changes
the RTL only through `eco/rtl.patch`, for the lost requests that the interface specification's Register
ring table gives and design review row D17 records.

## Using it

| Command | What it does |
|---|---|
| `make ci` | the test command: reference model and cases, the 1.0 benches with coverage and mutants and the 1.1 benches at both levels, partition placement with its checks, equivalence, early sign-off of both levels |
| `make model` | reference model and the cases in `tests/cases/` |
| `make bench` | `signoff run --only lock,design,bench` on both levels, for 1.0 and for 1.1 |
| `make gds` | both levels of release 1.0 from synthesis to GDS, their hold and port ECO stages included |
| `make eco-gds` | `make gds`, then the release 1.1 ECO on both levels, into `build/eco/` |
| `make signoff` | `make eco-gds`, the whole sign-off of each level's 1.1 configuration with `--record`, the own checks on the 1.1 netlists with flat timing (`make eco-checks`), and the equivalence proofs of the 1.1 netlists (`make eco-equiv`) |
| `make release` | `make eco-gds`, then `signoff run --release` on the 1.1 partition and then on the 1.1 top, whose power reads the partition's run |
| `make handoff` | after `make signoff` or `make release`: GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist and SDC of each mode, of both 1.1 levels, in `build/handoff/`, then the pin, scan, flat timing and drop reports in `build/handoff/reports/` |
| `make checks CHECK_STAGE=6_final check-flat` | scan shift, four-state, MBIST, target, bump and flat timing checks on the 1.0 netlists |
| `make eco-equiv-fault`, `tests/faults/eco/run.sh` | the 1.1 proof shown failing against the 1.0 netlist, and sixteen bad copies of the 1.1 ring node against both benches |
| `make ir-estimate` | the router's static drop analysis of the top with sign-off's resistances, power and feed points |

From a fresh clone, `make signoff` of release 1.1 took 91 minutes on this 15-core machine (run 021),
`make release` after it 69 minutes (run 022) and `make handoff` after that 161 s (run 023). For release
1.0 the same took 187, 79 and 3 minutes (runs 015, 017 and 018). `make handoff` needs the layouts and both levels' sign-off runs in `build/`;
its views land in `build/handoff/` and its reports in `build/handoff/reports/`, and it rewrites
`doc/partition_pins.rst` and `doc/scan_chains.rst`.

The project needs the `signoff` command, which is its sign-off, and the team's synthesis, layout,
simulation and equivalence tools, whose versions and steps are listed in `tools/README.rst`. It also
uses OpenROAD, KLayout, Verilator, Yosys and Python 3 with NumPy, and the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of release 1.0, one module a file; `rtl/models/` simulation models of the SRAMs |
| `eco/` | release 1.1: the RTL and bench patches and the make include of the ECO |
| `tb/` | top and partition testbenches of release 1.0 |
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
