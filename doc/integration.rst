Integration notes
=================

roatan-fcb is a strip of 1,490.832 x 213.840 um between the scenario processor on its north edge and the
DAC serializers on its south edge. Scenario updates enter at the middle of the north edge, and each
partition's two sample streams leave on the south edge below that partition. The clocks, resets, epoch,
register ring and scan ports use the west edge. Release 1.5 is signed off at both levels: one ``make
signoff`` from a clean checkout (run 043) ended in SIGNOFF PASS for ``fcb_part`` and for ``fcb_top``, and
the figures below are release 1.5's. Its mean ``clk`` arrival is 1.298, 0.992 and 0.806 ns at SS, TT and FF,
inside the boundary clock phase windows (see *Clocking and boundary timing*). Ports, formats and registers are specified in
*Interface specification*, and every figure below names the run that made it.

.. figure:: images/fcb_top_routed.png

   The routed top of run 043, west end on the left.

Outline and pins
----------------

The outline has been fixed since the RTL freeze. The eight partitions stand in one row in orientation R0,
``u_part0`` at the west end.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - ``fcb_top`` die
     - 1,490.832 x 213.840 um
   * - ``fcb_top`` core
     - 1,486.512 x 209.520 um, 2.160 um inside the die
   * - ``fcb_part`` die
     - 168.048 x 168.480 um
   * - origin of ``u_part`` k in the top
     - (62.208 + 179.712 k, 17.280) um
   * - channel between two partitions
     - 11.664 um
   * - layers
     - signals on M1 to M7 at the top and M1 to M6 in a partition, power grid of the top on M8 and M9

The pins of the routed top of run 011 are placed as below. The top's abstract in the hand-off views holds
their exact shapes.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Place
   * - ``scen_valid``, ``scen_data``, ``scen_ready``
     - north
     - M5
     - x 705.4 to 758.9 um, at the middle of the strip
   * - ``smp_l1_iq``, ``smp_l1_valid``, ``smp_l2_iq``, ``smp_l2_valid``
     - south
     - M5
     - below the output pins of each partition, table below
   * - ``clk``
     - west
     - M4
     - y 11.4 um
   * - ``test_mode``
     - west
     - M4
     - y 17.6 um
   * - ``ring_clk``, ``rst_n``, ``ring_rst_n``, ``epoch``, ``ring_in_*``, ``ring_out_*``, ``scan_in``,
       ``scan_out``, ``scan_en``, ``scan_sel``
     - west
     - M4
     - y 178.4 to 211.5 um

Element k of each band (``smp_l1_iq`` bits 32k+31:32k with ``smp_l1_valid`` bit k, and the same on L2)
leaves below ``u_part`` k, L1 in the west half of the partition and L2 in the east half.

.. list-table:: South pins of the routed top of run 011
   :header-rows: 1

   * - Element
     - Partition
     - L1 pins
     - L2 pins
   * - 0
     - x 62.2 to 230.3 um
     - x 94.6 to 104.0 um
     - x 197.2 to 205.8 um
   * - 1
     - x 241.9 to 410.0 um
     - x 274.1 to 282.2 um
     - x 370.0 to 385.4 um
   * - 2
     - x 421.6 to 589.7 um
     - x 453.8 to 461.2 um
     - x 549.7 to 565.1 um
   * - 3
     - x 601.3 to 769.4 um
     - x 633.5 to 641.5 um
     - x 729.4 to 744.7 um
   * - 4
     - x 781.1 to 949.1 um
     - x 813.1 to 820.8 um
     - x 909.1 to 924.3 um
   * - 5
     - x 960.8 to 1,128.8 um
     - x 992.9 to 1,000.7 um
     - x 1,088.8 to 1,104.1 um
   * - 6
     - x 1,140.5 to 1,308.5 um
     - x 1,172.6 to 1,180.0 um
     - x 1,268.6 to 1,283.9 um
   * - 7
     - x 1,320.2 to 1,488.2 um
     - x 1,345.7 to 1,357.9 um
     - x 1,448.3 to 1,463.5 um

Clocks and port budgets
-----------------------

Both clocks enter on the west edge and are asynchronous to each other. ``clk`` runs at 0.992 ns in
``func`` and ``mbist`` and at 10 ns in ``scan_shift``, and ``ring_clk`` runs at 10 ns in every mode.

Every port budget of the top counts from the boundary clock phase, which is the mean arrival of ``clk`` at
the top's registers, measured from the ``clk`` pin. The scenario processor and the DAC serializers must
clock the registers that face the strip at that phase, within its window, at every corner. *Clocking and
boundary timing* (Boundary clock phase) gives the phase and the window of each corner with their
derivation. The phase follows the strip's clock tree and is restated there whenever the tree changes, so
the neighbouring blocks take their values from that section.

An input budget is the latest time after the phase at which the neighbour's data may reach the pin. An
output budget is the time that the neighbour needs before its capturing edge, one period after the
phase, its setup included. Every minimum delay is 0. The neighbour must therefore not change an input at
the pin before the phase, and the strip keeps an output at its old value until the phase. As an example
at SS, with the phase of 1.29 ns that the clocking document gives now, ``scen_data`` must be at its pins
1.69 ns after the ``clk`` edge at the strip's ``clk`` pin, and ``scen_ready`` is at its pin by 1.882 ns
for a capture at 2.282 ns.

.. list-table:: Port budgets of ``fcb_top``
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
     - Modes
   * - ``scen_valid``, ``scen_data``
     - ``clk``
     - 400 ps
     -
     - every mode
   * - ``scen_ready``
     - ``clk``
     -
     - 400 ps
     - every mode
   * - ``smp_l1_iq``, ``smp_l1_valid``, ``smp_l2_iq``, ``smp_l2_valid``
     - ``clk``
     -
     - 450 ps
     - every mode
   * - ``epoch``
     - ``clk``
     - 500 ps
     -
     - every mode
   * - ``ring_in_data``, ``ring_in_frame``
     - ``ring_clk``
     - 5 ns
     -
     - every mode
   * - ``ring_out_data``, ``ring_out_frame``
     - ``ring_clk``
     -
     - 5 ns
     - every mode
   * - ``scan_in`` and ``scan_out``, chains 0 to 56
     - ``clk``
     - 400 ps
     - 400 ps
     - ``scan_shift``
   * - ``scan_in`` and ``scan_out``, chain 57
     - ``ring_clk``
     - 400 ps
     - 400 ps
     - ``scan_shift``

The budgets hold for a BUFx4_ASAP7_75t_R driving every input and 4 fF on every output, as sign-off
assumes.

The ring ports count in the same way from the mean arrival of ``ring_clk`` at the top's registers, which
the clocking document gives (0.974, 0.711 and 0.560 ns at SS, TT and FF in sign-off run 015). A ring host whose registers are clocked earlier than that must hold its data at the pins for the
difference, because the minimum input delay is 0.

The other inputs have no budget. ``rst_n`` and ``ring_rst_n`` are asynchronous (Resets below).
``scan_sel`` is static, set before a shift and held through it. ``scan_en`` and ``test_mode`` are held
constant in every mode that sign-off times (Scan below). In ``func`` and ``mbist`` the scan ports carry
nothing that is captured and are bounded by the 10 ns shift period alone.

Resets and start-up
-------------------

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk`` domain. Both are active low and
asynchronous at the pins, and each passes a two-flop synchronizer in the west block. Every reset inside
the strip is synchronous, so both clocks must run while a reset is held. Each reset must be held low for
at least 80 ns (8 ``ring_clk`` periods) at its pin. That length covers either reset alone and both
together from power-up, as *Partition control* (Minimum reset lengths) derives.

The two resets need no order. The domains leave reset independently, and no update is accepted until
the later of the two has ended and the partitions' init pass is over. Each reset takes effect a fixed
number of edges after its pin. Edge 1 is the first edge that samples the new level, and a synchronizer
whose first flop resolves late adds one edge.

.. list-table::
   :header-rows: 1

   * - Pin
     - Register
     - Follows at
   * - ``rst_n``
     - ``clk`` reset register of every partition and of the ring master
     - ``clk`` edge 5
   * - ``ring_rst_n``
     - ring reset register of the master and of every node
     - ``ring_clk`` edge 3
   * - ``ring_rst_n``
     - ``scen_ready``
     - ``clk`` edge 4 after that ``ring_clk`` edge 3

After ``rst_n`` rises the partitions clear their seven macros (the init pass) and restart. Cycles below
count from the cycle in which ``rst_n`` rises at the pin, as *Top level* (Cycle offsets) gives them, and
each is one later with a late synchronizer flop.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - 5
     - the top and every partition out of reset, init pass begins
   * - 258
     - first cycle in which an epoch at the pin is taken
   * - 261
     - ``scen_ready`` high, if the ring reset has ended
   * - 263
     - partitions restart (Q)
   * - 298
     - first ``smp_l1_valid`` and ``smp_l2_valid`` pulses (Q + 35)

The ring nodes leave reset in ring cycle 3 after ``ring_rst_n`` rises (4 with a late flop), so the host
sends its first frame 5 ring cycles or more after the release. Every node's lost flag is set at that
point, so the host's start-up reads the nine flags once with status frames (Register ring below). After a
scan test both resets are applied again before functional use.

In normal start-up the scenario processor then writes the signal states, tables and band enables with
scenario updates, and an epoch follows. The partitions restart 36 cycles after the epoch at the pin
(Q = E + 36), the band enables take effect in that restart, and the first samples of the new schedule
leave in Q + 35. All sixteen streams leave in the same cycle.

Register ring
-------------

The host sends frames of three beats (header, address, data) into ``ring_in_*``, with ``ring_in_frame``
high on the header beat. A frame passes the master and ``u_part0`` to ``u_part7`` and leaves ``ring_out_*``
10 ring cycles after it entered, changed only by the node that it names. Writes are posted and reads are
split. The value of a read is returned by a later collect frame to the same node. The header and the
registers are given in *Interface specification* (Register ring).

.. list-table::
   :header-rows: 1

   * - Case
     - Rule
   * - writes and reads to one node
     - at least 8 ring cycles (80 ns) from header to header
   * - a write or read closer than that
     - refused with busy, nothing done
   * - frames to other nodes, and collects
     - may follow any frame at once
   * - collect after a read
     - header 6 ring cycles or more after the read's header, which is the second frame after the read
       when frames are sent back to back
   * - an earlier collect
     - returns valid clear, the read goes on, and a later collect returns the value

The host checks busy and error in every returned header and repeats a refused request. The collect
bound holds while ``clk`` runs at 0.992 ns, not in ``scan_shift``. Frames keep their spacing along the
ring, so spacing at ``ring_in_*`` is spacing at every node.

Every node keeps a lost flag, which a status frame (command 0) reads in the error bit of its header and
clears. The flag is set when a write or read that left the node with busy and error clear is not
performed because the node's ``clk`` side entered reset, and it is set by every ring reset. Error in a
status header reports a loss, not a refusal, so the host does not repeat the status frame. A frame that
must pass every node unchanged, such as a filler, names a node from 9 to 15, because a command 0 frame to
a node from 0 to 8 now clears its flag.

A header that leaves with clean flags shows only that the node took the request. A status frame whose
header reaches the node 6 ring cycles or more after the request's header (the second frame after it when
frames are sent back to back) returns error clear only if every request before it that was not cut
short by another header was performed. The host uses the flag as follows.

.. list-table::
   :header-rows: 1

   * - Event
     - Host action
   * - after ring reset and start-up
     - send a status frame to each of nodes 0 to 8. Each returns error set and clears its flag.
   * - after a ``rst_n`` pulse
     - once the ``clk`` side has left reset, send a status frame to every node that received writes or
       reads since its last clean status read. Error set means that one or more of them were not
       performed: repeat the reads, and rewrite the registers (the reset has returned them to their
       reset values in any case).
   * - after a ``ring_rst_n`` pulse
     - send a status frame to each node. Every one returns error set, because frames on the ring were
       lost. Repeat every read still waiting for a collect, and every write sent since the last clean
       status read of its node.
   * - in normal operation
     - optional. A status read that returns error clear confirms the requests before it, as above.

*Interface specification* (Register ring) gives the outcome of each request around both resets. A
``clk`` reset loses requests whose headers reach the node in ring cycles f-3 to f+1 (f+2 when a
synchronizer resolves late), where f is the ring cycle in which the node's ``clk`` reset register falls.
A header reaches the master's node in the ring cycle in which it enters ``ring_in_*`` and the node of
``u_part`` k k+1 ring cycles later, and f is never earlier than the ring cycle in which ``rst_n`` falls at
the pin. A host that sends no write or read in the 12 ring cycles (120 ns) before it drives ``rst_n`` low
loses none, and the flags stay clear.

In release 1.0 the nodes kept no flag and command 0 frames passed unchanged. Requests in the window above
returned with clean flags and were lost without a trace.

Memory BIST
-----------

MBIST runs at the functional clock with ``scan_en`` and ``test_mode`` low, which is the ``mbist`` mode
of the constraints. The host starts it and reads its results over the register ring:

#. Write 1 to ``BIST_CTRL`` (node 8, address 0x02). The controller holds ``scen_ready`` low for 16 cycles
   to drain the update path and then sends ``bist_start`` to all eight partitions in cycle S = C + 18,
   where C is the ``clk`` cycle in which the write is performed.
#. Each partition tests its seven macros in parallel with March C- on two backgrounds and then clears
   them, in 5,379 cycles. ``scen_ready`` stays low and epochs are ignored.
#. Read ``BIST_STATUS`` (node 8, 0x03) until done (bit 1) is set. A passing run reads ``BIST_CYCLES``
   5,385 (top bench, run 011), so done is set about 5,400 cycles (5.4 us) after the write.
#. If fail (bit 2) is set, ``BIST_FAIL_PARTS`` names the failing partitions, and each failing partition's
   ``BIST_FAIL_MACRO`` and ``BIST_FAIL_ADDR`` give its failing macros and its first failing address.
#. MBIST leaves every macro at zero, so the host writes the tables again and gives an epoch.

.. list-table:: Result registers
   :header-rows: 1

   * - Node
     - Address
     - Register
     - Bits
   * - 8
     - 0x03
     - ``BIST_STATUS``
     - 0 running, 1 done, 2 a failure in any partition
   * - 8
     - 0x04
     - ``BIST_FAIL_PARTS``
     - bit k set when partition k failed
   * - 8
     - 0x05
     - ``BIST_CYCLES``
     - cycles of the last run, saturating at 0xFFFF
   * - k
     - 0x02
     - ``STATUS``
     - 0 busy, 1 ``bist_done``, 2 ``bist_fail``
   * - k
     - 0x03
     - ``BIST_FAIL_MACRO``
     - bit m set when macro m failed
   * - k
     - 0x04
     - ``BIST_FAIL_ADDR``
     - 15 a failure was recorded, 10:8 index of the first failing macro, 7:0 its address

*Partition control* (Memory map) lists all 56 macros with their instances, nodes, indices and result
bits. A write to ``BIST_CTRL`` during a run is ignored. ``rst_n`` ends a run and clears its results,
while ``ring_rst_n`` leaves it running, and its results can be read once the ring is out of reset.

Scan
----

Scan uses mux-D flops, and every chain stays within one level and one clock. ``test_mode`` high opens
every clock gate, and ``scan_en`` high makes every flop take its scan input. ``scan_in`` is broadcast to
all eight partitions and to the top's own chains, so every level shifts in the same cycles, and
``scan_sel`` chooses the level whose chains drive ``scan_out``.

.. list-table::
   :header-rows: 1

   * - ``scan_sel``
     - ``scan_out``
   * - 0 to 7
     - chains of ``u_part0`` to ``u_part7``
   * - 8
     - the top's own chains
   * - 9 to 15
     - 0

Each level has 58 chains. The figures below are from the scan check of the project's own checks on the
release 1.1 layouts (``make eco-checks``, run 021). Release 1.1 adds one ``ring_clk`` flop, the ring
node's lost flag, to chain 57 of each level.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains on ``clk``
     - Flops a chain
     - Chain on ``ring_clk``
     - Its flops
     - Flops in all
   * - ``fcb_part``, each instance
     - 0 to 56
     - 222 or 223
     - 57
     - 70
     - 12,770
   * - ``fcb_top``, own logic
     - 0 to 56
     - 50 or 51
     - 57
     - 89
     - 2,983

Shift runs at 10 ns on both ``clk`` and ``ring_clk`` (100 MHz), the ``scan_shift`` mode of the
constraints. Chain 57 of every level holds the ``ring_clk`` flops, so ``ring_clk`` must shift with
``clk``. Every level shifts whenever ``scan_en`` is high, so a load of all chains takes 223 shifts, the
longest partition chain, while ``scan_out`` shows one level at a time. The flops have only an inverting
output, so a chain may invert, and the chain list that the scan check writes gives the length and
polarity of every chain. That check shifted a pattern through all 58 chains at every ``scan_sel`` value
from 0 to 8, with both resets held low, and passed.

The chains exist only in the netlists after layout. In the RTL a partition ties ``scan_out`` low and the
top returns ``scan_in`` at ``scan_sel`` 8, so a simulation of the RTL does not shift. Of the scan
operations only shift is timed. ``scan_en`` and ``test_mode`` are constant in every mode that sign-off
times, so the change between shift and capture and a capture with ``test_mode`` high are not timed.

Power
-----

Power is given at TT (0.70 V, 25 C) with the activity of the ``workload`` test of each level's bench.
That activity comes from a simulation without cell delays, so glitch power is left out. The top counts
each partition at the power of the partition's own run. Each SRAM counts with its Liberty view's own power
and the requirements' 1.5 mW on top. From release 1.2 on each SRAM is clocked only in the cycles in which
it is selected, so its view's clock energy counts only on those edges.

.. list-table::
   :header-rows: 1

   * - Level
     - Power at TT
     - Of which
     - Run
   * - ``fcb_part``
     - 23.66 mW
     - 14.99 mW in the seven SRAMs (10.5 mW of it the requirements' 1.5 mW a macro), 8.67 mW in the logic
     - 043
   * - ``fcb_top``
     - 194.28 mW
     - 189.3 mW in the eight partitions, the rest in the top's own logic (1.2: 194.65 mW, run 026)
     - 043

Release 1.1 drew 40.41 mW a partition and 327.48 mW at the top (run 021). The SRAM part of the saving rests
on the abstract view, which charges a deselected clock edge like an access. A compiled SRAM spends less on
a deselected edge, so its real saving is smaller, and the figures above are an estimate of that part.

Supply
------

The strip takes VDD and VSS from the package through bumps over it. The package is not chosen yet, and
the top's grid was sized for the model below, which the package design must confirm (design
specification, Power).

.. list-table::
   :header-rows: 1

   * - Item
     - Assumption
   * - bumps
     - copper pillars in a full area array at 130 um pitch, 60 um pads
   * - pattern
     - every bump over the strip a supply bump, VDD and VSS alternating in both directions
   * - place
     - a column at the middle of the strip (x = 745.416 um), rows at y = 41.92 and 171.92 um, eleven
       columns from x = 95.416 to 1,395.416 um; the west pad of the lower row is VDD
   * - current
     - about 468 mA a rail at TT, 42.5 mA a bump

The top's grid has 2 um M8 and M9 straps, one of each rail every 6 um, and reaches the partitions' M6
supply pins through M7 straps. It was sized for release 1.1's 468 mA a rail, and with release 1.5's
power its static drop at TT is 1.13% of a rail in sign-off (run 043; 1.2: 1.14%), against the top's 2.2%,
and a partition's own drop is 0.26% (run 043; 1.2: 0.20%, 1.1: 0.71%). A bump array of another
pitch, pad or place changes these figures, and the drop must then be analysed again
(``make ir-estimate`` with the new points in ``scripts/power/bumps.py``).

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff/`` from the build of a sign-off or
release run. The parasitics are sign-off's own extraction of each corner, and every timing view and
constraints file is written in a session of one corner that has read that corner's parasitics. Sign-off
extracts every corner with one set of rules, so a level's three SPEF files hold the same parasitics (run
041) and the corners differ in their cells.

.. list-table::
   :header-rows: 1

   * - Files (LEVEL is ``fcb_part`` or ``fcb_top``)
     - Contents
   * - ``LEVEL.gds``, ``LEVEL.v``, ``LEVEL.lef``
     - layout, final netlist, and abstract with pin shapes and obstructions
   * - ``LEVEL_ss.spef``, ``LEVEL_tt.spef``, ``LEVEL_ff.spef``
     - sign-off's parasitics of the corner, the files that the flat timing reads
   * - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - timing view of the corner, from the functional constraints without port drivers. The top's views
       read the partition's views of the same corner.
   * - ``LEVEL_MODE_CORNER.sdc``
     - constraints of each mode (``func``, ``scan_shift``, ``mbist``) at each corner, with every port
       delay counted from the reference register that the corner's mean clock arrival selects on sign-off's
       parasitics

The timing views are written without driving cells on the ports, so that the chip level's own drivers
count. The reference register named in a constraints file can differ from the one that sign-off's own
timing names when two registers lie within a fraction of a picosecond of the mean arrival.

Figures that rest on the SRAM views
-----------------------------------

The 56 SRAMs are fakeram macros, known only through abstract views: a LEF outline, a Liberty view at the
typical corner and the simulation models in ``rtl/models``. The figures below rest on those views and are
estimates. Cycle counts, reset edges and register maps come from the RTL and do not depend on them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Rests on
   * - timing of every path to or from a macro pin, in the partition (run 009) and through the partition's
       timing views at the top (run 015)
     - the typical Liberty view, used at SS and FF with a 10% derate
   * - the SRAMs' 14.99 mW of each partition's 23.66 mW (run 043), so about 120 mW of the top's power,
       and the SRAM part of release 1.2's saving
     - sign-off adds the requirements' 1.5 mW for each active SRAM to the view's own power, which charges
       1.345 pJ on each clock edge the macro receives, selected or not (0.36 to 1.28 mW a macro with the
       clock gated). The view charges a deselected edge like an access, so the saving is an estimate.
   * - the partition outline and so the strip
     - the LEF sizes of the macros, 6,623 um2 of a partition's core
   * - detection of a failing macro by MBIST
     - the simulation models, made to fail with a stuck read bit
