Top level
=========

``fcb_top`` contains the eight partitions ``u_part0`` (west) to ``u_part7`` (east) and the logic
that serves them all: reset synchronizers and their distribution, the scenario update distributor,
the broadcast of the epoch and of the MBIST start, the time base with its restart sequencer, an
output alignment slice under each partition, the MBIST controller, the register-ring master and the
scan-out select chain. The top's control registers use a synchronous reset, and the reset
synchronizers sample the raw reset pins as data. The pipelines between the port registers and the
partitions, the MBIST result pipeline back from them, and each slice's hold and port data registers
carry no reset. Cycle numbers count ``clk`` cycles unless they are marked as ring cycles.

Units and placement
-------------------

The die measures 1,490.832 x 213.840 um. The partitions stand in one row from x = 62.208 um to
1,488.240 um and from y = 17.280 um to 185.760 um, with channels of 11.664 um between them. The first
estimate of about 1,350 um for the strip is close to the eight partitions alone (1,344.4 um), without
the west block and the seven channels. Inside the core, whose edge is 2.16 um from the die edge, the
floorplan leaves a west block of 60.048 um, a north channel of 25.92 um and a south channel of
15.12 um. The west block is planned for the synchronizers, the time base, the MBIST controller and the
ring master. The north channel carries the scenario spine, the broadcast pipeline and the scan-out
select chain. The south channel holds the alignment slices.

The table gives the planned place of each unit. The epoch port register is held to a region (within
30 um of its pin), and from release 1.3 each scenario spine stage (its clock gate, valid register and 128
data registers) to a region of the north channel, x = 40 to 100 um west of the die's centre for the west
stage and 50 to 110 um east of it for the east stage, where the placer had put them in release 1.2. Left
free in 1.3's first sign-off run, the placer drew one east spine register 490 um away to its scan
neighbours, and its gated tree made the whole top's clock late (see the clocking document). The placer
is free to move every other cell. In the routed layout of
sign-off run 011 the west block holds little more than buffers and the epoch port register. The
synchronizers, the time base, the MBIST controller, most of the ring master and the mid-strip registers
of the epoch, MBIST start and reset paths stand in the north channel between x = 220 and 320 um, over
the east end of ``u_part0`` and the west half of ``u_part1``. The scenario port and spine registers
stand between x = 680 and 870 um. The drop registers lie along the north channel between x = 270 and
1,240 um, not always above their own partition, and each slice lies mostly in the south channel under
its partition. The places named in the sections below are the planned ones, and no cycle count
depends on them.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Instance
     - Planned place
   * - ``clk`` reset synchronizer and distribution
     - ``reset_dist``
     - ``u_reset_clk``
     - west block, mid-strip, above each partition, north centre, each slice
   * - ``ring_clk`` reset synchronizer
     - ``ring_reset``
     - ``u_reset_ring``
     - west block
   * - scenario update distributor
     - ``scen_dist``
     - ``u_scen``
     - north centre, spine registers 40 to 110 um west and east of it, above each partition
   * - epoch and MBIST broadcast, MBIST status return
     - ``bcast_pipe``
     - ``u_bcast``
     - west block, mid-strip, above each partition
   * - time base, restart sequencer, alignment control
     - ``time_base``
     - ``u_time``
     - west block, mid-strip
   * - output alignment slice
     - ``out_align``
     - ``u_align0`` to ``u_align7``
     - south channel, under partition k
   * - MBIST controller
     - ``mbist_ctrl``
     - ``u_mbist``
     - west block
   * - ring master (node 8) with its ``clk``-side registers
     - ``ring_master``, ``master_regs``
     - ``u_ring``
     - west block
   * - scan-out select chain
     - ``scan_out_mux``
     - ``u_scan_mux``
     - north channel, one stage above each partition

The longest hops between two registers of the ``clk`` distribution in that layout are about 910 um.
They run from the mid-strip epoch register (x = 308 um) to the drop registers of ``u_part6`` and
``u_part7`` (x = 1,217 um), and from the time base's ``mark_hold`` register to the slices of the same
two partitions. Sign-off run 011 times them at SS with at least 174 ps of setup slack in the 0.992 ns
cycle.

Resets
------

``rst_n`` is sampled by a ``sync_2ff`` in the west block. The synchronized reset then passes a
mid-strip register and a drop register above each partition, and the partition registers it once
more at its input. The top takes local copies at the same depth for its own registers, so the top
and all eight partitions leave reset in the same cycle, and so do they enter it.

.. list-table:: ``clk`` reset stages
   :header-rows: 1

   * - Edge after the pin changes
     - Partition path
     - Top copies
   * - 1
     - ``sync_2ff`` first flop
     - same
   * - 2
     - ``sync_2ff`` second flop
     - restart sequencer (3 cycles early, see Restart)
   * - 3
     - mid-strip register
     - west copy 1
   * - 4
     - drop register above partition k
     - west copy 2, north centre copy 1
   * - 5
     - partition input register
     - west final stage, north centre final stage, slice k final stage

``ring_rst_n`` has its own ``sync_2ff`` in the west block, clocked by ``ring_clk``, and its output goes
straight to the eight partition input registers. A 10 ns ring period needs no intermediate register
over the strip. The ring master takes one west register after the synchronizer, so the master and
every node leave reset after 3 ring edges.

A metastable first flop can add one edge to either reset. Because all copies descend from one
synchronizer, the partitions and the top always change in the same cycle.

The west final stage resets the epoch port register, the time base, the MBIST controller and the
ring master's ``clk``-side registers. The north centre final stage resets the scenario port register
and ``scen_ready``, and each slice has its own. An epoch, update or ring frame taken by the top in the
first cycle after its reset ends can therefore never reach a partition that is still in reset.
Pipeline registers between the port register and the partition input carry no reset, because the
port register feeds them zeros for the whole length of any valid reset.

Each reset must be held low for at least 80 ns (8 ``ring_clk`` periods) at its pin. The partition
control specification derives that figure from the ring node crossing, and it assumes at most 4
``ring_clk`` registers from the top's ring reset synchronizer to a partition's ring reset register.
This design has 3 (the synchronizer's two flops and the partition input).

.. list-table:: What each reset does to the top
   :header-rows: 1

   * - Reset
     - Effect at the top
   * - ``rst_n``
     - Every ``clk`` control register of the top returns to its reset value. ``scen_ready`` is low, the
       slices stop and drop any held sample, the MBIST controller returns to idle and clears its
       results, ``ALIGN_ERR`` is cleared and the time base holds 0. The ring master answers
       requests to node 8 with the error flag while it sees its ``clk`` side in reset, and passes
       every other frame.
   * - ``ring_rst_n``
     - The ring master returns to idle, drops its held read value and outputs idle beats (frame flag
       low, data 0) while in reset. ``scen_ready`` is low while the ring side is in reset. Every
       ``clk`` register keeps its value, and a crossing already launched completes.

Scenario updates
----------------

An update is accepted in a cycle in which ``scen_valid`` and ``scen_ready`` are both high. It is
registered at the port, at one of two spine registers 40 to 110 um west and east of the centre, at
the drop register above each partition, and at the partition input. The west spine serves
partitions 0 to 3 and the east spine partitions 4 to 7. A drop register passes the update on only
where its partition's mask bit (bit 120 + k) is set, so an unselected partition never sees
``upd_valid``. The port data register loads in every cycle to keep the input path short. The spine
and drop data registers load only with a valid, through a clock gate.

.. list-table:: Update stages
   :header-rows: 1

   * - Cycle
     - Register
     - Place
   * - A
     - accepted at the port
     - north centre
   * - A + 1
     - port register
     - north centre
   * - A + 2
     - spine register
     - 40 to 110 um west or east of the centre
   * - A + 3
     - drop register
     - above partition k
   * - A + 4
     - partition input register (``upd_valid`` high)
     - partition k, north edge

Every selected partition holds the update in cycle A + 4. The partition applies it within the next
8 cycles, as the generator specification gives in its update merge rule.

``scen_ready`` is a register at the port. It is low in cycles A + 1 to A + 7 after an accept in cycle
A, so at most one update is accepted in any 8 cycles. It is also low while any of the following
holds, each seen through one hold register at the north centre:

* the ``clk`` reset at the north centre final stage,
* the ``ring_clk`` reset at the ring master, through a ``sync_2ff`` clocked by ``clk``,
* the MBIST controller is draining before a run (see MBIST controller),
* the restart sequencer reports the partitions busy with reset, their clearing pass or MBIST.

The sequencer runs 3 cycles ahead of the partitions, so ``scen_ready`` rises 2 cycles before the
partitions' restart, and the first update that it admits reaches them 2 cycles after the restart.
An update offered while ``scen_ready`` is low stays offered and is accepted later. An epoch does
not stop updates.

Epoch and MBIST broadcast
-------------------------

``epoch`` enters on the west edge. The port register, a mid-strip register, the drop register above
each partition and the partition input carry it, so the epoch is in every partition input in the
same cycle. ``bist_start`` leaves the MBIST controller's start register, which stands in the west
block beside the epoch port register, and follows the same mid-strip and drop registers.
``bist_done`` and ``bist_fail`` of each partition return through a register above the partition, a
mid-strip register and an input register in the west block.

.. list-table:: Broadcast and return stages
   :header-rows: 1

   * - Cycle
     - ``epoch``
     - ``bist_start``
     - ``bist_done``, ``bist_fail``
   * - + 0
     - high at the pin (E)
     - 
     - partition output register (D)
   * - + 1
     - port register, west
     - start register, west (S)
     - return register above partition k
   * - + 2
     - mid-strip register
     - mid-strip register
     - mid-strip return register
   * - + 3
     - drop register
     - drop register
     - MBIST controller input register, west
   * - + 4
     - partition input register
     - partition input register (at S + 3)
     -

Restart
-------

A partition restarts its schedules INIT_RESTART (258) cycles after its reset ends, BIST_RESTART
(5,379) cycles after ``bist_start`` reaches its input, and EPOCH_RESTART (32) cycles after an epoch
reaches its input, as the partition control specification gives. An epoch that meets a partition in
reset, in its clearing pass or in MBIST is ignored, and a later epoch before a restart moves that
restart. The package holds the three counts.

The partitions' busy flag falls one cycle before the restart that ends a clearing pass, in cycle
r + 257 after a reset and s + 5,378 after MBIST (r is the first cycle out of reset at the partition
input, s the cycle of ``bist_start`` there). An epoch that reaches the partitions in that cycle is
taken, so they restart once at the end of the clearing pass and again 32 cycles after the epoch. The
sequencer does the same.

The restart sequencer in the time base repeats this rule 3 cycles ahead of the partitions. It takes
its reset from the synchronizer's second flop, the epoch from the port register and ``bist_start``
from the start register, each 3 stages before the partition input. It mirrors the partitions' busy
flag with a down-counter loaded with INIT_RESTART - 1 at reset and with BIST_RESTART - 2 at
``bist_start``, and their epoch countdown with a 5-bit counter. Its outputs are:

* the restart mark, high in cycle Q - 3 when the partitions restart in cycle Q,
* busy, high while the partitions are in reset, the clearing pass or MBIST,
* hold, high while an epoch's restart is pending.

The three reach the slices through a west register, a mid-strip register and the slice's own
register, so each slice acts on them in the same cycle as the partitions. The frame counter is 0 in
cycle Q and counts the 8,064-cycle frame (9 L1 blocks, 7 L2 blocks) from there. It holds 0 while the
partitions are busy. ``TIME_BASE`` reads it.

Output alignment
----------------

Each slice sits under its partition, next to the south pins of that element. It registers the
partition's 66 output bits (``l1_iq``, ``l1_valid``, ``l2_iq``, ``l2_valid``) in a hold register and
releases them into the port register on a strobe from its own sample counter, one counter for each
band (56 cycles on L1, 72 on L2). Every slice starts its counters in the restart cycle, so all
sixteen streams leave in the same cycle. A sample that reaches a slice early waits in the hold
register for its strobe.

The partition loads its band output register at the end of the cycle in which its band cycle
count modulo the sample period equals L1_OUT_PHASE, so ``l1_valid`` is high at the partition pin in
cycle Q + L1_OUT_PHASE + 1 + 56 j. The slice's hold register takes the sample at the end of that
cycle. The strobe falls in the next cycle, in which the slice's counter equals L1_OUT_PHASE + 2
modulo 56, and loads the port register at its end. ``smp_l1_valid`` is therefore high in cycle
Q + L1_OUT_PHASE + 3 + 56 j, two cycles after the partition pin, which is Q + 35 with L1_OUT_PHASE
at 32. L2 follows the same rule with 72 cycles and L2_OUT_PHASE, so its first sample also leaves in
Q + 35.

A strobe that finds no sample held leaves the port valid low for that period and flags an error. A
sample that arrives while another is held and no strobe is due also flags an error, and the newer
sample is kept. The port data registers keep the last released sample between strobes and through a
reset.

When MBIST or ``rst_n`` stops the partitions, the last sample released is one whose port valid falls in
s + 1 or in R0, where s is the cycle of ``bist_start`` at the partition input and R0 the first cycle in
which the slice's reset register is low. A sample due at the port from s + 2 or from R0 + 1 on is
dropped and never reaches the port data.

Errors are not flagged while the partitions are busy, while an epoch's restart is pending, or in the
restart cycle. Within that window the old schedule's samples that arrive before the restart are
released on the old strobes, and a sample still held at the end of the restart cycle, or arriving in
it, is discarded. This covers the partial block that an epoch cuts short.

Each slice registers its two error flags. A mid-strip register carries all sixteen to the time base,
which sets the sticky bits of ``ALIGN_ERR`` 3 cycles after the event (bit k for L1 of element k,
bit 8 + k for L2 of element k). A bit that is set in the same cycle as a write clears it stays set.

Ring master
-----------

The ring master is node 8 and follows the frame rules, the header table and the crossing of the
partition node in the partition control specification, Ring node. It has two register stages. The
inbound stage between ``ring_in_*`` and ``u_part0`` is a ring node with node number 8, and the
outbound stage between ``u_part7`` and ``ring_out_*`` only registers. Each adds one ``ring_clk``
cycle, so a frame leaves 10 ring cycles after it enters. The inbound stage changes only frames
addressed to node 8, and passes all others and all idle beats unchanged.

The master's registers sit in ``master_regs`` on ``clk``, which answers a request within 4 ``clk``
cycles and, while its reset holds, answers with the error flag and performs nothing. The partition
node's derivation of the frame spacing therefore holds for the master too. Writes and reads to node 8
spaced at least 8 ring cycles (80 ns) header to header are never refused. A collect may follow any
frame at once. Node 8 keeps its own lost flag, like every partition node (release 1.1).

MBIST controller
----------------

A write of 1 to bit 0 of ``BIST_CTRL`` starts MBIST unless it is already running. The controller
clears its results and first drains the update path. It holds ``scen_ready`` low for 16 cycles, so
that the last update accepted before has reached every partition and been applied. It then issues a
one-cycle ``bist_start`` (cycle S). ``bist_done`` levels that still show the previous run are ignored
for the first 16 cycles after S. MBIST is done when all eight ``bist_done`` levels are high at the
controller's input register. The controller then records each partition's
``bist_fail`` in ``BIST_FAIL_PARTS``, sets done and the fail summary in ``BIST_STATUS`` and freezes
``BIST_CYCLES``. These show from the cycle after the one in which the last done level is seen
(S + 5,386).

``BIST_CYCLES`` holds the number of cycles from S to the cycle in which the last done level is seen.
The partitions raise ``bist_done`` in cycle S + 3 + 5,379 and the return path adds 3, so the
controller sees it in S + 5,385 and a passing run reads 5,385, against a limit of 39,999. Sign-off
run 011 read 5,385 from ``BIST_CYCLES`` in the top testbench, and sign-off run 009 measured the 5,379
cycles from ``bist_start`` at the partition input to ``bist_done`` in the partition testbench.

Register map
------------

Registers are 16 bits wide and addressed by bits 7:0 of the address beat of a frame to node 8.
Other addresses read 0, and writes to them or to read-only registers are ignored.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ``ID``
     - read
     - 0x0008
     - node number
   * - 0x01
     - ``SCRATCH``
     - read, write
     - 0x0000
     - any value
   * - 0x02
     - ``BIST_CTRL``
     - write
     - 0x0000
     - writing 1 to bit 0 starts MBIST, reads 0
   * - 0x03
     - ``BIST_STATUS``
     - read
     - 0x0000
     - bit 0 running (from the write to done), bit 1 done, bit 2 fail in any partition
   * - 0x04
     - ``BIST_FAIL_PARTS``
     - read
     - 0x0000
     - bit k set when partition k failed in the last run
   * - 0x05
     - ``BIST_CYCLES``
     - read
     - 0x0000
     - cycles of the last run, saturating at 0xFFFF. While a run is in progress a read performed in cycle m
       returns m - S - 1, and 0 up to S + 1.
   * - 0x06
     - ``ALIGN_ERR``
     - read, write 1 to clear
     - 0x0000
     - bits 7:0 L1 of element k, bits 15:8 L2 of element k, sticky
   * - 0x07
     - ``TIME_BASE``
     - read
     - 0x0000
     - bits 12:0 frame count in the cycle in which the read is performed

Scan-out select
---------------

``scan_in`` is broadcast to all eight partitions and to the top's own chains. ``scan_out`` comes from
a chain of 2:1 muxes along the north channel, one stage above each partition, running from east to
west and ending with the stage for the top's chains. Each stage passes its own partition's
``scan_out`` when ``scan_sel`` selects it and the value from the east otherwise. The chain is not
registered, because shift runs at 100 MHz.

Synthesis flattens the chain into one AND-OR select for each scan chain (three AO332 cells and an
OR3). In the routed layout of sign-off run 011 all of ``u_scan_mux`` lies in the north channel, none
of it in the west block. Of its 248 gates, 213 stand above ``u_part2`` (x = 511 to 600 um) and the
rest above ``u_part3`` to ``u_part6``. Its 765 buffers run along the channel from x = 76 um to
1,231 um.

.. list-table::
   :header-rows: 1

   * - ``scan_sel``
     - ``scan_out``
   * - 0 to 7
     - ``scan_out`` of ``u_part0`` to ``u_part7``
   * - 8
     - the top's own chains
   * - 9 to 15
     - 0

In the RTL the top's chains are empty, so ``scan_sel`` 8 returns ``scan_in``. The layout flow
stitches the top's flops into that path.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - write to ``BIST_CTRL`` while MBIST runs
     - ignored, the run goes on
   * - epoch between the write to ``BIST_CTRL`` and ``bist_start``
     - taken by the partitions and the sequencer, then cancelled by ``bist_start``, so no restart
       follows it
   * - epoch that reaches the partitions in reset, the clearing pass or MBIST
     - ignored by the partitions and by the sequencer
   * - second epoch before the restart of the first
     - the restart falls 36 cycles after the later epoch at the pin
   * - update offered during MBIST or a clearing pass
     - not accepted, stays offered until ``scen_ready`` rises
   * - ``rst_n`` during MBIST
     - the controller returns to idle with its results cleared, the partitions clear their macros and
       restart INIT_RESTART cycles after the reset ends
   * - ``ring_rst_n`` during MBIST
     - the run goes on and its results can be read once the ring is out of reset
   * - alignment error in the cycle of the write that clears its bit
     - the bit stays set
   * - write or read to node 8 while its ``clk`` side is in reset
     - refused with the error flag, never performed

Cycle offsets
-------------

.. list-table::
   :header-rows: 1

   * - Event
     - Cycle
     - Result
   * - update accepted at the port
     - A
     - ``upd_valid`` in every selected partition input in A + 4, ``scen_ready`` low in A + 1 to A + 7
   * - epoch high at the pin, partitions not busy in E + 4
     - E
     - epoch in every partition input in E + 4, restart of partitions, time base and slices in
       Q = E + 36
   * - restart
     - Q
     - first L1 sample of the new schedule at ``smp_l1_*`` in Q + L1_OUT_PHASE + 3 (Q + 35), then
       every 56 cycles, first L2 sample at ``smp_l2_*`` in Q + L2_OUT_PHASE + 3 (Q + 35), then every 72
   * - ``rst_n`` rises at the pin
     - 0
     - top final stages and partitions out of reset in cycle 5, partitions restart in 263,
       ``scen_ready`` high from 261, first epoch that the partitions take at the pin in 258 (each
       one later with a metastable first flop)
   * - ``ring_rst_n`` rises at the pin
     - 0 (ring)
     - ring master and partition nodes out of reset in ring cycle 3 (4)
   * - frame header at ``ring_in_*``
     - F (ring)
     - at the ``u_part0`` ring input in F + 1, at ``ring_out_*`` in F + 10
   * - write to ``BIST_CTRL`` performed on the ``clk`` side
     - C
     - ``scen_ready`` low from C + 4, ``bist_start`` leaves the controller in S = C + 18 and reaches
       the partitions in S + 3
   * - ``bist_start`` leaves the controller
     - S
     - partitions restart in S + 5,382, ``scen_ready`` high from S + 5,380, done seen by the
       controller in S + 5,385
   * - ``bist_done`` at a partition pin
     - D
     - at the MBIST controller's input in D + 3
   * - alignment error at a slice
     - V
     - ``ALIGN_ERR`` bit set in V + 3

Unit benches
------------

The benches in ``tests/unit/top`` run in Verilator and in the four-state simulator (``run``, with
``SIM=four-state`` for the latter). The figures below are from seeds 1 to 3 in Verilator and seed 1 in
the four-state simulator, all passing.

.. list-table::
   :header-rows: 1

   * - Bench
     - Checks
     - Figures
   * - ``out_align_tb``
     - release 2 cycles after the partition pin, a missing sample, an early sample, two samples in one
       period, an epoch with a sample lost in the drain and one in the restart cycle, MBIST
     - 70 samples, each in its cycle
   * - ``scen_dist_tb``
     - ``scen_ready`` after accepts, hold pulses of 1 to 12 cycles, a ring reset and a ``clk`` reset,
       arrival at the drop registers in A + 3 with the mask applied
     - about 150 accepts and 600 arrivals a seed
   * - ``restart_tb``
     - restart, busy and hold marks against the partition control unit and the MBIST engine, with
       epochs in every cycle around the clearing pass, epochs in the drain and in the restart cycle,
       MBIST with an epoch pending, MBIST during the clearing pass, and resets
     - about 13,000 cycles and 25 restarts a seed
   * - ``ring_master_tb``
     - frame latency, frames to other nodes, every register, three writes at 8 ring cycles, a write
       refused at 5, an early collect, ``ALIGN_ERR`` clearing, MBIST results, each reset alone
     - 48 frames, ``BIST_CYCLES`` 5,385
   * - ``top_tb``
     - ``fcb_top`` with a partition model built from the partition control unit and MBIST engine:
       restart after reset (cycle 263) and after an epoch (E + 36), first samples (Q + 35),
       all sixteen streams aligned, update arrival in A + 4, no update into a busy partition, MBIST
       through the ring, scan-out select, no unknown control output after reset
     - 3 restarts, 32 L1 and 24 L2 samples, ``ALIGN_ERR`` 0
   * - ``top_tb`` with ``REAL=1``
     - the same checks with the partition RTL and its SRAM models, updates to an ignored table so that
       the partitions stay unconfigured and send zeros
     - the same figures, ``BIST_STATUS`` done without a failure
