Clocking and boundary timing
============================

roatan-fcb has two clocks, ``clk`` for the datapath and ``ring_clk`` for the register ring. Both enter
the top on the west edge and reach every partition through a balanced tree. The two clocks are
asynchronous, and every path between them is a bounded crossing. No clock is divided or muxed, so scan
shift drives both through the functional ports.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``mbist``
     - ``scan_shift``
     - Registers
   * - ``clk``
     - 0.992 ns
     - 0.992 ns
     - 10 ns
     - datapath, update distribution, alignment, MBIST, clk side of the ring nodes
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - 10 ns
     - ring master and ring nodes

The constraints are kept in ``constraints/``, one file a mode at each level, which source a clock file,
a port file and a driver file of their level. ``func`` and ``mbist`` hold ``scan_en`` and ``test_mode``
low. ``scan_shift`` holds both high, so every clock gate is open and every flop shifts. MBIST is started
from a register, not a pin, so ``mbist`` has the same case analysis as ``func``.

Margins and corners
-------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - setup uncertainty
     - 30 ps, every clock and mode
   * - hold uncertainty
     - 10 ps, every clock and mode
   * - on-chip variation
     - 5% early and late, on cell and net delays
   * - SRAM derate
     - 10% early and late on the fakeram cell delays, whose views are typical only
   * - setup corner
     - SS, 0.63 V, 100 C
   * - hold corners
     - SS and FF

Every figure that rests on an SRAM view is an estimate, because the fakeram views are typical only.

Hold repair
-----------

Hold must meet zero slack with the 10 ps uncertainty at every corner, on sign-off's extraction and timer.
In a partition most short paths are scan links from one flop's ``QN`` to the next flop's ``SI``. Once the
tree is built the chains are stitched again by clock leaf (``flow/scan/restitch.tcl``): a link between two
flops of one leaf net shares the whole clock path, so it sees no skew and no derate on the clock, and its
clock-to-output of about 42 ps at FF clears the 10 ps uncertainty and the 5 ps hold time without a buffer.
The leaves are walked as a serpentine over one stripe a chain, and only the links between leaves, 570 of
12,719 in a partition, see the tree's skew. Chains keep their ports, clock and length.

The partition is then repaired in three steps, all in ps, the library's time unit.

.. list-table::
   :header-rows: 1

   * - Step
     - Parasitics and timer
     - Hold margin
   * - clock tree
     - placement estimate
     - no hold repair
   * - global route
     - global routes, router's timer
     - 7 ps
   * - ECO after detailed routing
     - router's extraction, every net priced exactly, router's timer
     - 7 ps
   * - loop on sign-off's parasitics (``5_4_hold``)
     - OpenROAD's extraction with the via resistances, OpenSTA, every mode at SS, TT and FF
     - 0 ps

The margins come from two measured differences on the layouts of release 1.2. The hold correlation (run 029)
timed every endpoint on the router's extraction and on sign-off's, in the same timer. At FF, where hold
binds, sign-off's reading was shorter by up to 4.2 ps on scan links, 5.0 ps between flops, 4.8 ps at ports,
4.1 ps at clock-gate enables and 6.9 ps at the SRAM inputs, so the repairs on the router's parasitics keep
7 ps. The flat timing on sign-off's parasitics (run 030) read every endpoint inside a partition within
0.05 ps of the partition alone, and the partition's pins at least 1.8 ps longer flat than alone, so the
partition keeps no margin for its place in the top. The loop extracts and times the layout as sign-off
does (the same OpenROAD session on sign-off's own parasitics reproduced sign-off's tables exactly, run 029),
so it repairs to zero. Each of its rounds puts the smallest of the
delay cells HB1xp67 to HB4xp67 that reaches zero before every endpoint still short, as long as setup at SS
keeps 10 ps, and routes the change. The delay cells are barred by the platform's rule on weak ``*xp*`` cells
and are freed for the hold repairs only, because one of them holds a short path as long as two or three
BUFx2 in the area of one.

The top keeps the margins of release 1.2: 10 ps at the clock tree and at global route and 20 ps in the ECO
on the router's parasitics. Its port ECO swaps only the buffers that those repairs place, so a smaller
margin would leave the 130 scenario and epoch inputs without range. The correlation read the top's flop to
flop and scan hold up to 30 and 22.5 ps shorter in sign-off's extraction at FF, so a smaller margin at the
top would also need a loop of its own. The top's chains are stitched again by leaf like the partition's,
and the delay cells are freed from global route on. The port paths get their first hold buffers at the
clock tree stage, as BUFx cells as in 1.2.

Clock trees
-----------

In a partition the ``clk`` pin lies at the middle of the north edge. The tree is built on M4 to M6 from
BUFx12f, BUFx8 and BUFx6f buffers with a 30 ps skew bound. ``ring_clk`` has a lighter tree of its own.

Each SRAM clock pin is driven by its wrapper's clock gate ``u_ram_gate`` through a BUFx6f placed beside the
pin. An ICGx1 driving the 25 fF pin alone would give an edge of about 200 ps at TT. The gates are taken off
the net while the tree is built, so that they get no branch of their own. Release 1.1 joined each SRAM clock
pin to the nearest leaf of the register tree through its BUFx6f, and that arrival is the macro's target,
because the hold windows at its 900 inputs were closed against it. The gate adds 38 to 61 ps at SS and 18 to
28 ps at FF over the leaf buffer it replaces, so after the tree a scripted step measures the target of each
macro at SS and FF and hangs the gate on the latest net up the leaf's branch that still reaches the pin no
later than the target at SS. Delay buffers ahead of the gate then close the rest where they bring both
corners nearer (``4_cts_macro_clock.rpt``). The read data registers sit behind their own gate
``u_rd_gate`` and get a branch of the tree like every other gated group.

That step works on the placement estimate, and routing moved the macros' arrivals by up to 42 ps. From
release 1.3 on, a stage after detailed routing (``flow/sram_clock.tcl``) finishes the job. Each round
extracts the routed partition in OpenROAD as sign-off does, measures every macro's clock pin at SS and FF,
and changes the delay buffers ahead of the gate and the size of the pin buffer until every macro lies within
10 ps of its 1.1 arrival at both corners (``tests/cases/sram_clock_1.1.txt``). The changed clock nets are
routed again and measured in the next round, and the hold ECO reads the result. ``make check-macro-clock``
fails a layout with any macro further than 10 ps from its target.

.. list-table::
   :header-rows: 1

   * - SRAM clock
     - Structure
   * - 1.0 and 1.1
     - leaf net, BUFx6f, macro pin
   * - 1.2
     - earlier tree net, delay buffers where needed, ``u_ram_gate`` (ICGx1), BUFx6f, macro pin
   * - 1.3
     - as 1.2, with the delay buffers and the pin buffer's size set after detailed routing

.. list-table::
   :header-rows: 1

   * - Partition ``clk`` tree, SS
     - Value
   * - latency, mean at the registers
     - 308 ps
   * - skew
     - 21 ps
   * - largest slew at a register clock pin, TT
     - 30 ps (limit 60 ps)
   * - insertion delay in the timing view, mean of the early and late tree paths
     - 306 ps

At the top, ``clk`` climbs from its west pin into the north channel and runs east to the middle of the
partition row on a trunk of BUFx16f repeaters about 150 um apart. From there a distribution of equal
branches runs along the north channel: to the middle of partitions 0 to 3 and of 4 to 7, then to the
middle of each pair, then to a tap above each partition's clock pin, with BUFx16f repeaters at most 185 um
apart and the same count on every branch of a level. The distribution and the trunk's first and last nets
are routed with a rule of double width and spacing; the seven middle nets of the trunk, about 890 um, are
not, because the buffer insertion keeps the named net on the load side of each buffer. Clock nets of the
top use M5 to M7, so that their horizontal wires take M6. ``ring_clk`` takes a parallel trunk of BUFx6f to the middle and a tree from its end.

Each ``clk`` tap drives its partition's clock pin and two heads: one for the top's registers nearest that
partition, and one for its clock gates. The gates hang on their own head, not on the leaves of the
register tree, because a gate's branch adds the gate and its own tree. Each gate is first moved to the
middle of its registers, so that a drop register set above a far partition is clocked from that
partition's tap. The tree builder builds the trees below the heads and behind the gates; a net of at
most 16 sinks gets local buffers instead, one at the middle of each group of sinks that lies far from the
driver, since the builder gives such a net a tree as deep as the strip is long. The groups are the north
channel, the south channel and the west block. From release 1.3, a larger net whose sinks lie in more
than one group is split the same way, with a BUFx8 at the middle of every group, and the builder builds
each group's tree alone. Built as one, the registers of one tap in both channels came out 11 buffers deep
with about 490 ps of latency, where the other taps' trees had about 200 ps, and the balance below then
delayed every other group to that leaf.

A balancing step follows, on global routes, since the placement estimate prices the trunk by its
thinnest layer. Every group of sinks (the registers on one leaf net, the registers behind one clock gate,
each partition clock pin) is measured at SS. A partition pin counts with the partition's insertion delay
from its timing view, so that a top register and a partition register at either end of a boundary hop
are clocked together. Where every group on a head is early, BUFx12f delay buffers go in at the head;
what remains goes ahead of each early group as BUFx4f delay buffers, until every group meets the latest.
The delay buffer next to the registers of a group on a local buffer is a BUFx12f: such a group has no tree,
so its registers lie where the placer put them, and sixteen of them over 106 um behind a BUFx4f had 85 ps
of clock edge at TT against sign-off's 60 ps (run 035); a tree's leaves are compact, and keep BUFx4f.

Boundary clock phase
--------------------

The boundary clock phase of ``fcb_top`` is the mean arrival of ``clk`` at its registers, counted from the
``clk`` pin. Every port budget of the top counts from this phase, not from the pin, and the scenario
processor and the DAC serializers must clock their own registers at the same phase. They are built on
the same chip clock tree as this block, and their insertion delay must match the values below at every
corner, within 30 ps. Sign-off allows 49.6 ps between a port register and the mean, and the 30 ps window
leaves the rest to the tree's own spread.

.. list-table::
   :header-rows: 1

   * - Corner
     - Boundary clock phase (insertion delay from the ``clk`` pin)
     - Window
   * - SS, 0.63 V, 100 C
     - 1.29 ns
     - 1.26 to 1.32 ns
   * - TT, 0.70 V, 25 C
     - 0.99 ns
     - 0.96 to 1.02 ns
   * - FF, 0.77 V, 0 C
     - 0.81 ns
     - 0.78 to 0.84 ns

The phase is the tree's own. The horizontal clock wire can use only M6, whose routed trunk has about
12.7 ohm/um and 0.14 fF/um on the flow's extraction. For a BUFx16f line on that wire the delay per micron at
SS is lowest, 0.445 ps/um, with repeaters 150 to 175 um apart, where the trunk's stand. The path from the
``clk`` pin to the farthest partition tap is 1,583 um, which the floorplan can't shorten, so the
distribution needs at least 0.71 ns at SS; built, it takes 0.78 to 0.82 ns to the taps, since each branch
stage drives two branches. The partition's own tree adds 0.31 ns, and sign-off's extraction reads the top's
tree about 0.1 ns slower than the flow's, and the dense M8 supply straps above the M6 and M7 clock wires
add about 25 ps more at every corner. That gives 1.29 ns at SS. The wire delay, about a quarter of the
whole, does not speed up with the corner, so TT and FF keep 0.77 and 0.62 of the SS value.

The first plan of this section gave 1.10, 0.75 and 0.55 ns, from 0.6 ps a micron for the trunk and from
scaling the other corners as a BUFx12 stage scales. The values in the table are restated to the means that
sign-off measured on the built tree (1.256, 0.963 and 0.783 ns in run 010; 1.262, 0.968 and 0.788 ns in run
011; 1.288, 0.994 and 0.813 ns in run 015, with the top's new supply mesh), because the trunk is slower
than planned, wire delay does not scale, and the mesh loads the clock wires. One attempt at a faster
distribution (run 014: a wider rule on every trunk net, other repeater spacings, no tap buffers) took at
most 42 ps from the SS mean and lost the ``epoch`` window, so it was dropped. A later tree must keep its
mean in these windows, or the neighbouring blocks follow the new values.

The clk trunk begins with a phase stage, one BUFx16f 6 um from the pin, and sign-off measured 1.298, 0.992
and 0.806 ns at SS, TT and FF (run 043). ``make check-phase`` judges these three figures against the windows
after each ``make signoff``. The stage itself adds about 11 ps at the trunk's end at SS; where the phase
ends is also set by the balance, which aims every group at the latest one (run 042). Every 10 ps of phase
costs the ``epoch`` window about 1 ps on each side (see below).

``ring_clk`` has its own phase: its mean arrival at the top's ring registers was 0.974, 0.711 and 0.560 ns
at SS, TT and FF in sign-off run 015 (0.905, 0.660 and 0.518 ns in run 011, before the new mesh), and the
ring ports' budgets count from it.

Run 008 had a mean of 1.58 ns at SS, because every sink group was delayed to the latest gated branch. The
distribution of equal branches, the heads of their own for the clock gates and the balance on global routes
(``flow/fcb_top/cts.tcl``) brought it to 1.256 ns.

The constraints apply the phase as external clock latency. Each port delay of the top is given with
``at_mean_arrival``, which names the register nearest the mean arrival as the reference pin once the tree
exists, so the outside register is taken to be clocked at the measured phase of each corner. Before the
tree the clocks are ideal on both sides of the boundary, and the budgets count from the edge itself.

Measured from the pin instead, the 450 ps sample budget would leave 0.992 - 0.450 - 0.030 = 0.512 ns
for the whole insertion delay, clock-to-output and wire, which the strip can't meet.

An input port's window is narrow. Its outside register is taken at the mean arrival and its inside
register at its own, each with 5% variation and no common path credit, so about a tenth of the latency goes
from setup at SS and from hold at FF; ``epoch``, with 500 ps of its 992 ps taken outside, keeps about
30 ps of window at SS. The hold rounds pad such a path with RVT buffers, which cost 2.4 to 3.8 ps at SS for
each ps they give at FF. A stage of its own after the hold rounds (``flow/fcb_top/port_eco.tcl``) measures
every scenario and ``epoch`` input path at SS, TT and FF, one session a corner, on the parasitics that
sign-off extracts. Each step moves the path's cells to SLVT, whose delay changes less between corners, and
replaces its hold buffers one by one with the SLVT delay cell HB2xp67, then with HB3xp67 and HB4xp67. A path
whose hold at TT or FF is under 10 ps, or whose setup at SS is under 18 ps, takes the step with the largest
least margin over 10 ps of setup and 10 ps of hold. Up to release 1.2 it took the first step with both
margins, and setup alone changed no path. The setup goal of 18 ps keeps release 1.2's narrowest window
(+13.6 ps) after the stage's own routing. In release 1.3's first layouts 34 scenario paths kept 10.8 to
14.8 ps of setup at SS with 20 ps or more of hold at FF, and their own steps gave both sides more, while
the paths left as they were lost 0.7 to 2.8 ps of setup when the changed nets were routed again. Hold
buffers inside a unit count as well as those of the top, and a path that no step improves is left as it
was.

Port budgets
------------

The top's budgets are those of the specification, counted from the boundary clock phase.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``scen_valid``, ``scen_data``, ``scen_ready``
     - ``clk``
     - 400 ps
     - 400 ps
   * - ``smp_l1_iq``, ``smp_l2_iq``, ``smp_l1_valid``, ``smp_l2_valid``
     - ``clk``
     - 
     - 450 ps
   * - ``epoch``
     - ``clk``
     - 500 ps
     - 
   * - ``ring_in_data``, ``ring_in_frame``, ``ring_out_data``, ``ring_out_frame``
     - ``ring_clk``
     - 5 ns
     - 5 ns
   * - ``scan_in``, ``scan_out`` in ``scan_shift``
     - ``clk``, the last chain ``ring_clk``
     - 400 ps
     - 400 ps

Every minimum delay is 0. ``rst_n`` and ``ring_rst_n`` are asynchronous and bounded to 0.992 ns into their
synchronizers. ``scan_sel`` is set before a shift and held through it, so it is bounded by the 10 ns shift
period in every mode. In ``func`` and ``mbist`` the scan ports carry nothing that is captured, because
``scan_en`` is low, and their paths run the length of the strip, so they too are bounded by the shift
period instead of a port delay.

A partition port is registered next to its pin on both sides of the boundary. The top's drop register
stands in the north channel above the partition, and the alignment slice in the south channel below it,
so a hop covers at most about 75 um of wire. Each side of the boundary gets 300 ps of the core period:

.. list-table::
   :header-rows: 1

   * - Hop share
     - SS estimate
   * - clock-to-output of the launching register
     - 60 ps
   * - port buffer and up to 75 um of repeated wire
     - 70 ps
   * - setup of the capturing register
     - 20 ps
   * - outside or inside share, budget
     - 300 ps

Two shares and the 30 ps uncertainty use 630 ps of the 992 ps period, and the remaining 362 ps covers
the arrival difference between the top's and the partition's registers and the variation across the
strip. In the partition constraints every ``clk`` port has 300 ps of input or output delay and every
``ring_clk`` port likewise. ``part_id`` is tied at the top and timed with the ring. At both levels the last
scan chain holds the ``ring_clk`` flops, so ``scan_in`` and ``scan_out`` of that chain are timed on
``ring_clk`` and all others on ``clk``.

Crossings and exceptions
------------------------

.. list-table::
   :header-rows: 1

   * - Path
     - Constraint
     - Reason
   * - ``clk`` to ``ring_clk`` and back, both levels
     - maximum delay 0.992 ns without clock latency, no hold check
     - The ring node and the master cross with a request and acknowledge through two-flop
       synchronizers and hold their address and data until the other side has taken them. One core
       period lets the held data settle before its qualifier leaves the synchronizer.
   * - ``rst_n``, ``ring_rst_n`` at the top
     - maximum delay 0.992 ns without clock latency, no hold check
     - Asynchronous inputs, sampled as data by their synchronizers.
   * - ``scan_sel`` at the top
     - maximum delay 10 ns without clock latency, no hold check
     - Static select of the scan-out chain, held through every shift.
   * - ``scan_in`` and ``scan_out`` at the top in ``func`` and ``mbist``
     - maximum delay 10 ns without clock latency, no hold check
     - Shift-only paths across the strip, not captured while ``scan_en`` is low.

There are no clock groups and no false paths other than the hold checks above.
