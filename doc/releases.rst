Releases
========

Each release is a commit of this repository, and ``make release`` on that commit rebuilds and judges it.
Release 1.5 is described in the README, and the releases before it below. From release 1.2 on, the change of
release 1.1 is part of ``rtl/`` and ``tb/``, and the ECO files that this section names for 1.1 exist only
at commit ``23fa772`` and before.

Release 1.4
-----------

Release 1.4 is commit ``54515e6``, signed off by ``make signoff`` from a clean clone (run 039: SIGNOFF PASS
``fcb_part``, 28 passed, and ``fcb_top``, 29 passed). ``make release`` on the same build passed the release
bars (run 040, after the top's record rows were committed in ``34b5634``), and ``make handoff`` wrote the
views and reports (run 041). It keeps the ports, pins, floorplan, layout flow and locked benches of 1.3, and
mends three faults of 1.3 (design review D36 to D38). Its mean ``clk`` arrival at SS, 1.256 ns, was 4 ps
under the boundary clock phase window.

Its changes against release 1.3:

- Output alignment: the release of a sample, which is the next valid and the enable of the port data's clock
  gate, includes the slice's reset, so the port data keeps the last released sample through a reset. The
  output alignment unit bench checks this with a reset in an L1 and in an L2 strobe cycle, and fails on the
  1.3 RTL.
- Floorplan checks: a failing run of the floorplan script fails ``make signoff`` once all three runs have
  kept their logs, and the targets check fails on any failed verdict of a floorplan log.
- Hand-off: sign-off's parasitics of each corner and level are handed off, and the Liberty views and the
  constraints of each mode and corner are written in one session a corner on them.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3 (run 036)
     - 1.4 (run 039)
   * - top cells / added on data nets
     - 3,127.4 um2 / 19,907
     - 3,293.9 um2 / 22,451
   * - top power at TT / of which clock
     - 193.85 / 3.27 mW
     - 193.65 / 3.09 mW
   * - top ``epoch`` setup at SS / hold at FF
     - +5.5 / +10.4 ps
     - +18.3 / +8.1 ps
   * - mean ``clk`` arrival at the top, SS / TT / FF
     - 1.246 / 0.956 / 0.779 ns
     - 1.256 / 0.961 / 0.782 ns
   * - top wire, utilization after routing
     - 701,899 um, 73.8%
     - 720,055 um, 73.8%
   * - partition
     - run 036
     - equal

Release 1.3
-----------

Release 1.3 is commit ``bf6ef09``, signed off by ``make signoff`` from a clean clone (run 036: SIGNOFF PASS
``fcb_part``, 28 passed, and ``fcb_top``, 29 passed). ``make release`` on the same build passed the release
bars (run 037; the top's half ran again after the top's record rows were committed in ``dcfc432``, whose
flow inputs are those of ``bf6ef09``), and ``make handoff`` wrote the views and reports (run 038). It keeps
the RTL, function, TAPS 12, ports, partition outline, pins and pin order, macro placement, top floorplan and
locked benches of 1.2, and recovers area by repairing hold at its cause; the README gives its figures. It
misses two of its goals, listed in the README: the ``epoch`` window's setup (+5.5 ps against 1.2's +13.6 ps)
and the boundary clock phase (14 ps under its window at SS).

Its history, by run:

- 029, 030: the correlation of the router's extraction with sign-off's at every hold endpoint of the 1.2
  layouts, and flat timing of the 1.2 layouts on sign-off's parasitics.
- 031: the 1.3 flow developed on both levels (restitch by clock leaf, margins from run 029, the hold loop on
  OpenROAD's extraction, the SRAM clock stage after detailed routing).
- 032: the first clean ``make signoff`` (``b131f76``): the partition passed at 8,174.9 um2; the top failed
  ``epoch`` hold after one spine stage's registers spread, and ``ring_rst_n`` lost its port buffer.
- 033: spine stages in regions, tap nets split by side, ports buffered again after setup repair, and the
  port ECO in two passes with a setup goal.
- 034: a clean run of ``1210cff``, stopped when its machine shut down; no reports kept.
- 035: a clean run of ``e41aa0d``: the top failed only ``clocks``, the clock edge of one local group of
  registers behind a BUFx4f delay buffer; the balance now drives such a group from a BUFx12f.
- 036: the clean run of the release commit.

Its changes against release 1.2:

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
  partition's SRAM derate, in OpenSTA (run 030), and buffers are counted by cell type (``make check-buffers``).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 (run 026)
     - 1.3 (run 036)
   * - partition cells / added on data nets
     - 8,986.5 um2 / 13,326
     - 8,174.9 um2 / 3,571
   * - partition utilization after routing
     - 58.4%
     - 55.4%
   * - partition setup at SS / hold at FF
     - +31.6 / +18.8 ps
     - +41.5 / +6.1 ps
   * - partition power / of which logic
     - 23.772 / 8.782 mW
     - 23.662 / 8.672 mW
   * - SRAM clock arrival against 1.1, SS
     - 0 to 42 ps early
     - within 6.4 ps
   * - top cells / added on data nets
     - 3,373.65 um2 / 22,766
     - 3,127.4 um2 / 19,907
   * - top power at TT
     - 194.65 mW
     - 193.85 mW
   * - top ``epoch`` setup at SS / hold at FF
     - +13.6 / +6.9 ps
     - +5.5 / +10.4 ps
   * - flat worst setup / hold
     - +13.6 / +4.7 ps (run 030)
     - +5.5 / +6.1 ps

Release 1.2
-----------

Release 1.2 is commit ``3a36a9b``, signed off by ``make signoff`` from a clean clone (run 026: SIGNOFF PASS
``fcb_part``, 28 passed, and ``fcb_top``, 29 passed). ``make release`` on a clean clone of ``833386c``, whose
flow inputs are the same, rebuilt both levels and passed the release bars with the same figures (run 028),
and ``make handoff`` ran on the build of run 026 (run 027).

Release 1.2 is the first power recovery of the block. In release 1.1 each SRAM was clocked in every cycle,
and its view charges 1.345 pJ on every clock edge whether or not the macro is selected, so each macro cost
2.71 mW of clock energy, 19.0 mW a partition, while the schedules select the seven on about 1.36 cycles a
clock. In 1.2 each memory wrapper gates its macro's clock with the chip enable after the BIST collar, and
its read register loads only in the cycle after a read from a second gate on the registered read select.
``test_mode`` opens both gates. Function, ports, TAPS 12, the partition's outline, pins and pin order, the
macro placement and the top floorplan are those of 1.1, and both levels were built again through the
whole flow. Release 1.1's change is part of ``rtl/`` and ``tb/``, whose benches are locked.

.. list-table::
   :header-rows: 1

   * - Power at TT on the workload
     - 1.1 (run 021)
     - 1.2 (run 026)
   * - partition
     - 40.414 mW
     - 23.772 mW
   * - of which the seven SRAMs (estimate)
     - 30.424 mW
     - 14.990 mW
   * - of which the logic
     - 9.990 mW
     - 8.782 mW
   * - clock tree, registers, combinational
     - 3.388, 5.114, 1.489 mW
     - 3.021, 4.228, 1.533 mW
   * - top
     - 327.48 mW
     - 194.65 mW

The SRAM part of the saving (15.43 mW a partition, about 123 mW at the top) is an estimate, because the
abstract view charges a deselected edge like an access and a compiled SRAM spends less on one. The logic
saving (1.21 mW a partition) comes from the 832 read registers and the clock-tree branches behind their new
gates. Each macro's clock pin is driven by its gate through the BUFx6f of 1.1, and a step after the tree
hangs the gate on an earlier tree net, with delay buffers, near the arrival that 1.1's structure gives on
the same tree. The chosen nets, per-macro arrivals against 1.1, the hold buffers in front of the macros and
the enable setup at each gate are in ``runs/026-make-signoff-1.2.rst``. The 1.2 figures of flat timing
named there were read on the router's parasitics; on sign-off's they are those of run 030.

Release 1.1
-----------

Release 1.1 is commit ``23fa772``. ``make release`` on it ended in

::

   SIGNOFF PASS fcb_part_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS fcb_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

(run 022, ``runs/022-release-1.1.rst``). It changes the register ring only. In 1.0, a write or read whose
header reached a node in the few ring cycles before the node saw its ``clk`` side enter reset left with
clean flags and was not performed, and neither the host nor the master could tell. In 1.1 every node,
the master's node 8 included, keeps a sticky lost flag in its ring domain. The flag is set when such a
request is absorbed by the ``clk`` side in reset or dropped before launch, and by every ring reset. A status
frame (command 0, which passed unchanged in 1.0) returns it in the header's error bit and clears it. The
interface specification (Register ring) gives the outcome of every header cycle from f-4 to g+2 and of a
ring reset between header and launch, and the integration notes say how the host reads the flags after
each reset. The design review table gains D17 to D24.

The change was made as an ECO, as the requirements set out for one. The 1.0 RTL, benches and flow
scripts are unchanged, and ``make gds`` still builds the 1.0 databases. The RTL and bench changes are
``eco/rtl.patch`` and ``eco/tb.patch``, which ``make eco-src`` applies to copies in ``build/eco/src/``. The ECO
stage (``flow/functional_eco.tcl``, with a file for each level) starts from each level's routed 1.0
database, adds only the logic that differs between the 1.0 and patched netlists, reads every other signal
from gates that 1.0 already has, places the new cells with every 1.0 cell locked (the top's new cells
5 um clear of the ``epoch`` and ``scen_*`` port registers), puts the new flop into chain 57 of its level, and
reroutes only the nets whose pins changed. Each level has its own sign-off configuration
(``signoff/fcb_part_eco.toml``, ``signoff/fcb_top_eco.toml``) with the same locked limits, a ``[frozen]`` table
against the 1.0 database and goals that bound the ECO.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fcb_part`` 1.0
     - ``fcb_part`` 1.1
     - ``fcb_top`` 1.0
     - ``fcb_top`` 1.1
   * - cells added, removed, moved
     -  
     - 13, 1, 0
     -  
     - 15, 3, 0
   * - nets rerouted
     -  
     - 43
     -  
     - 45
   * - setup at SS
     - +35.42 ps
     - +35.42 ps
     - +2.35 ps (``epoch``)
     - +5.58 ps (``epoch``)
   * - hold at FF
     - +18.76 ps
     - +16.20 ps
     - +1.68 ps (``scen_valid``)
     - +3.04 ps (``scen_valid``)
   * - static drop
     - 0.707%
     - 0.707%
     - 1.923%
     - 1.923%
   * - power at TT
     - 40.414 mW
     - 40.414 mW
     - 327.48 mW
     - 327.48 mW
   * - coverage, lines and branches
     - 100 / 99.7%
     - 100 / 99.72%
     - 99.6 / 99.3%
     - 99.61 / 99.30%
   * - mutants, all and control
     - 26/30, 19/20
     - 26/30, 19/20
     - 27/30, 16/20
     - 27/30, 16/20

The 1.0 figures are from run 017, the 1.1 figures from run 021 (``runs/021-make-signoff-1.1.rst``). Ports,
pins, pin order, outline, placement and clock tree of both levels passed the frozen check against the
1.0 databases, whose ``except`` lists exactly the removed cells and the new flop of each level. The new
flop of each level joined chain 57 (70 flops in a partition, 89 at the top). The partition's worst hold
is now the new scan path into the lost flag. The top's port windows widened, because the rerouted nets
moved the top's mean ``clk`` arrival 5.3 ps later at SS through coupling. Each 1.1 netlist is proved equal
to its patched synthesized netlist by the equivalence checker. Flat timing of both 1.1 levels reads setup
+11.4 ps (SS) and hold +11.4 ps (TT), and the own checks (scan shift, four-state, MBIST, targets) pass.

The new bench runs ``lost`` sweep a write and a read over the header cycles f-5 to g+2 at several phases of
the ``clk`` reset register's fall, at the partition's node and at nodes 8, 2, 5 and 7 of the top, and
check that the flag is set exactly when the request was not performed. The existing runs read every flag
after power-up and after each reset. Sixteen bad copies of the 1.1 node each fail at least one run under
Verilator (``tests/faults/eco/run.sh``), and the 1.1 partition netlist is shown not equivalent to the 1.0
synthesized netlist (``make eco-equiv-fault``).

To build release 1.0, check out commit ``dbd7e5a`` and run ``make release`` there. To build release 1.1, run
``make release`` on commit ``23fa772`` or later: it rebuilds the 1.0 databases, applies both ECOs and judges
them.

Release 1.0
-----------

Release 1.0 is commit ``dbd7e5a``. ``make release`` on a fresh clone of it ran ``signoff run --release`` (sign-off
1.6d) on the partition and then on the top:

::

   SIGNOFF PASS fcb_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fcb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its layouts are those of run 015, rebuilt from the same flow inputs, and the three bench tests added after
that run change only ``tb/``. The record is ``runs/017-release.rst``. The own checks on the routed netlists
(scan shift at both levels, MBIST, targets, flat timing) passed on the same build, and ``make handoff`` wrote
the hand-off views from it (run 018). Commits after the release change documents and add one top bench
check, that the port data hold between strobes (run 019, not judged by a release run); the design builds
from ``dbd7e5a`` with ``make gds``.

RTL freeze
----------

The RTL is frozen at commit ``50994a8``: ``rtl/`` as of that commit is the design that runs 009 to 015 built and
judged. The die outlines at freeze, from 53% partition utilization, are goals of the locked limits:

.. list-table::
   :header-rows: 1

   * - Level
     - Die
     - Core
   * - ``fcb_part``
     - 168.048 x 168.480 um
     - 163.7 x 164.2 um
   * - ``fcb_top``
     - 1,490.832 x 213.840 um
     - 1,486.5 x 209.5 um

After freeze, an RTL change needs a reason from a report, a review or a failing test, written in its commit. Release 1.1 changes
the RTL only through ``eco/rtl.patch``, for the lost requests that the interface specification's Register
ring table gives and design review row D17 records.

