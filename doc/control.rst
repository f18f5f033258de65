Partition control
=================

Each partition has one control unit (``part_ctrl``) that runs the band schedules, one ring node
(``ring_node`` on ``ring_clk`` and ``ring_regs`` on ``clk``) that holds the partition registers, and
one MBIST engine (``bist_engine``) that tests and clears the seven macros. Cycle numbers below count
``clk`` cycles at the partition's own input registers. Cycle e is the cycle in which the epoch input
register holds the pulse, cycle s the one in which the ``bist_start`` input register holds it, and
cycle r the first cycle in which the ``rst_n`` input register is high after a reset.

Schedules
---------

``part_ctrl`` drives every schedule signal of the datapath from its own registers.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``parity``
     - 1
     - 0 in even cycles, which belong to L1 on the shared macros, and 1 in odd cycles, which belong
       to L2. Toggles every cycle and is 0 in every restart cycle.
   * - ``restart``
     - 1
     - one-cycle pulse. Every band schedule is at cycle 0 of block 0 in this cycle.
   * - ``run_l1``, ``run_l2``
     - 1 each
     - the band schedules run. High from the first restart after the init pass, low during reset,
       the init pass and MBIST. Both carry the same value.
   * - ``l1_enabled``, ``l2_enabled``
     - 1 each
     - the band's active run flag. The signal generator of a band makes visits only while it is
       high.
   * - ``l1_cycle``
     - 10
     - cycle within the L1 block, 0 to 895
   * - ``l2_cycle``
     - 11
     - cycle within the L2 block, 0 to 1151
   * - ``l1_block_odd``, ``l2_block_odd``
     - 1 each
     - parity of the band's block count since the restart. Block 0 is even.
   * - ``visit_hold``
     - 1
     - high from the cycle after an epoch's arrival until the cycle before its restart. No new visit
       starts while it is high.

In the restart cycle ``parity``, ``l1_cycle``, ``l2_cycle`` and both block parities are 0. The counters
then advance by one every cycle while the schedules run and wrap at the end of each block, where the
band's block parity toggles. While the schedules are stopped they hold 0. Because both block lengths
are even, ``l1_cycle`` and ``l2_cycle`` are even exactly when ``parity`` is 0, from every restart on.

Epoch and restart
-----------------

An epoch stops only new visits. ``visit_hold`` is high in cycles e+1 to e+31, and the restart falls in
cycle e+32 (``EPOCH_RESTART``). Everything already started carries on under the old schedule until the
restart: visits in flight finish and write back, the accumulator, combiner, IFFT and filter keep their
block, and scenario updates start, merge and finish as at any other time, across the restart too. At
the restart every band schedule and the parity counter start again together, and each unit clears its
own schedule state and pipeline valids. Macro contents are never cleared by a restart.

The parity counter is reloaded with the schedules because an epoch can arrive in any cycle. Were it
left running, an epoch that arrives in an odd cycle would put L1 in the odd cycles of the shared macros
after the restart. With the reload, an epoch in an odd cycle gives two even cycles in a row (e+31 and
e+32), both of which belong to L1 in the old and in the new schedule, and L2 simply loses one odd
cycle. No access is moved onto the other band's cycles.

A second epoch that arrives before the restart of the first starts the count again: the restart
falls 32 cycles after the last epoch and ``visit_hold`` stays high until then. An epoch in the restart
cycle itself lets that restart happen and schedules another one 32 cycles later. An epoch that
arrives during reset, the init pass or MBIST is ignored, which means in every cycle in which
``bist_active`` is high (up to cycle r+256 after a reset, s+1 to s+5377 for MBIST). An epoch in cycle
r+257 is taken, so the restart of the init pass in r+258 is followed by the epoch's own in r+289. A
pending epoch countdown is dropped when MBIST starts. The host gives its epoch after the partition
reports that it is no longer busy (``STATUS`` bit 0), and the top ignores such an epoch too, so that the
time base and the partitions never disagree.

Reset and init pass
-------------------

``rst_n`` and ``ring_rst_n`` are registered once at the partition input and then used as synchronous
resets in their own domains. A ``clk`` reset returns every control register to its reset value and
leaves the macro contents undefined. The MBIST engine therefore writes zeros to all seven macros as
soon as the reset ends, and again at the end of every MBIST run (the init pass). An SRAM that has not
been cleared is never read by the datapath, so a signal that the host has not configured is silent.

The init pass writes one word a cycle. The 256-word macros are written in cycles r+1 to r+256 and the
64-word state macros in cycles r+1 to r+64. ``bist_active`` is high from the reset until the last write,
and the restart follows in cycle r+258. The partition is busy up to cycle r+256, so an epoch in
cycle r+257 is taken. While busy:

* ``run_l1`` and ``run_l2`` are low and the schedule counters hold 0,
* the sample valids are low,
* ``upd_valid`` is ignored (the top also holds ``scen_ready`` low),
* an epoch is ignored,
* ``STATUS`` bit 0 reads 1.

Band run flags
--------------

The control table of the update unit (table 5, register 0) holds the pending band enables, bit 0 for
L1 and bit 1 for L2. The update unit drives them to ``part_ctrl`` as ``l1_enable`` and ``l2_enable``.
At every restart ``part_ctrl`` copies them to ``l1_enabled`` and ``l2_enabled``, which stay unchanged
until the next restart. A write to the control table therefore takes effect only at the next epoch's
restart (or the next restart after an init pass). Both active flags are low while the schedules are
stopped and after every reset.

A band whose active flag is low makes no visits, so its state words are not changed and nothing is
added into its accumulator. The rest of its pipeline runs on the schedule, so its output samples are
zero (once the filter history has passed) and its valids still pulse. From the restart that follows a
configuration, the output samples are a fixed function of the tables as written.

Ring node
---------

Frames
~~~~~~

The node adds one ``ring_clk`` cycle. The beat at ``ring_in`` passes combinational header logic into
the node's output register, which drives ``ring_out`` directly. This is the one partition input that
has logic in front of its first register. The ring period is 10 ns, so the path has several
nanoseconds of slack, and a second register would add a ring cycle at every node.

The node tracks the frame from its header beat (frame flag high) through the address and data beats.
A header beat always starts a new frame, and a frame cut short by another header is dropped by the
node and leaves its lost flag unchanged. Only a frame whose header names this node
(``{1'b0, part_id}``) is changed, and only as the following table gives. Every other beat leaves the
node unchanged.

.. list-table::
   :header-rows: 1

   * - Command
     - Condition at the header
     - Header leaves with
     - Action
   * - write
     - ``clk`` side in reset
     - error set
     - none
   * - write
     - crossing in progress
     - busy set
     - none
   * - write
     - otherwise
     - unchanged
     - the write is passed to ``clk`` after the data beat
   * - read
     - ``clk`` side in reset
     - error set
     - none
   * - read
     - crossing in progress
     - busy set
     - none
   * - read
     - otherwise
     - unchanged
     - the held value is dropped and the read is passed to ``clk`` after the data beat
   * - collect
     - a read value is held
     - valid set
     - the data beat is replaced by the value, which stays held
   * - collect
     - otherwise
     - unchanged
     - none
   * - status
     - lost flag set
     - error set
     - the flag is cleared, unless a request is lost in the same cycle
   * - status
     - otherwise
     - unchanged
     - none

A read or write frame carries its data beat through unchanged. A collect or status frame is never
refused and never crosses, so it may follow any frame at once. A read whose crossing is cut by a
``clk`` reset never becomes ready, and the host repeats it.

Lost flag
~~~~~~~~~

The node's ring side keeps one more flop, the lost flag. It is set in the cycle in which the
synchronized ``ack`` returns with the error flag (a request absorbed by the ``clk`` side in reset) and in
the data beat of a request that the node does not launch because its ``clk`` side is in reset by then. A
ring reset holds it set. A status header clears it, and a set in the same cycle wins over the clear. The
master's node is the same module and has the same flag. *Interface specification* (Register ring) gives
the outcome of every request around both resets.

Clock crossing
~~~~~~~~~~~~~~

The ring side crosses each request into ``clk`` with a four-phase request and acknowledge handshake. The
ring side holds the write flag, the address and the write data in registers and then raises ``req``. The
``clk`` side sees ``req`` through a ``sync_2ff`` and performs the access in the first cycle in which the
synchronized ``req`` is high, the cycle that ends with the third ``clk`` edge after ``req`` rises. It
captures the read data and an error flag and raises ``ack``, and holds them until ``req`` falls. The
ring side sees ``ack`` through a ``sync_2ff``, takes the read data, and drops ``req``. The ``clk`` side
then drops ``ack``. The crossing is in progress while ``req`` or the synchronized ``ack`` is high. The
held request and the returned data are qualified by the synchronized handshake and stable long before
they are sampled. The ``clk`` reset register itself reaches the ring side through a third ``sync_2ff``,
which is how the node knows that its ``clk`` side is in reset.

While the ``clk`` side is in reset it still answers every request that reaches it, but instead of
performing it, it raises ``ack`` with the error flag set. A request that the ring side launched just
before it learned of the reset is therefore absorbed during the reset and can never be performed after
it. The ring side also checks the reset again when it launches a request after the data beat, and
drops the request if the ``clk`` side is in reset by then.

Frame spacing
~~~~~~~~~~~~~

The table follows one write or read whose header passes the node in ring cycle h. T is the ``clk``
period. The ``clk`` side answers within 4T of a change of ``req`` (up to two cycles to synchronize, one
more if the first flop resolves late, and one to act), which is well inside a ring period as long as
4T plus a flop delay is below 10 ns. Every ``ack`` change therefore falls at least 5 ns before the next
``ring_clk`` edge, and the ring side sees it after exactly two edges.

.. list-table::
   :header-rows: 1

   * - Ring cycle
     - Event
   * - h
     - header, accepted
   * - h+1, h+2
     - address and data beats taken
   * - h+3
     - ``req`` high, ``ack`` rises within 4T
   * - h+5
     - synchronized ``ack`` high, read data taken
   * - h+6
     - ``req`` low, read value held from here, ``ack`` falls within 4T
   * - h+8
     - synchronized ``ack`` low, crossing over

The crossing is in progress in cycles h+3 to h+7. The minimum spacing of writes and reads to one node
is therefore 8 ring cycles (80 ns) from header to header. At that spacing no request is refused, and
every write is performed once, in order. A header at a spacing of 3 to 7 cycles is refused with busy
and nothing is done. The interface specification (Register ring) gives the resulting collect bound.

Resets of the node
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Ring side
     - ``clk`` side
   * - ``rst_n`` alone
     - keeps running. Frames pass, and a write or read to the node gets error set from the second
       ``ring_clk`` edge after the reset register falls until the second edge after it rises. The
       interface specification (Register ring) gives the outcome of every request around that window.
       A held read value stays held, and the lost flag keeps its value and records the requests that
       the reset cuts.
     - ``SCRATCH`` and the MBIST results return to their reset values. A request that reaches it during
       the reset is absorbed and never performed.
   * - ``ring_rst_n`` alone
     - returns to idle. The output beat is idle (frame flag low, data 0) during the reset, so frames in
       the node are lost. The held read value is dropped, a partly received frame is forgotten, and
       the lost flag is set.
     - keeps its registers. A request already launched completes (a write is performed), and the
       ring side treats the crossing as in progress until ``ack`` has fallen.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

The ring side learns of a ``clk`` reset at most three ring edges after the partition's reset register
falls (one edge to sample, one more if the first flop resolves late, one for the second flop). A
request launched up to that point must still find the ``clk`` side in reset when it arrives, which
takes up to 4T more. The ``clk`` reset must therefore last at least 30 ns plus 4T, or 36 ``clk`` cycles
at the partition. The top's synchronizer may shorten a pulse by one cycle, so ``rst_n`` alone needs
about 38 ns at its pin.

The ring side needs one ring cycle of reset at the partition, and the ring reset synchronizer may
lose one, so ``ring_rst_n`` alone needs 2 ring periods (20 ns) at its pin.

When both resets start together from an unknown state (at power-up), the ring side may launch a
spurious request until its own reset takes effect. The ``clk`` side absorbs such a request only while
it is still in reset, so ``rst_n`` must last until the ring side has been reset and 4T more. The ring
reset takes effect at most 40 + 10D ns after the pins, where D is the number of ``ring_clk`` registers
from the top's ring reset synchronizer to the partition's ring reset register, both included. With
both resets held for 80 ns, this holds for D up to 4.

The top's figure of 8 ``ring_clk`` periods (80 ns) for either reset therefore stands. It covers each
reset alone with margin, and both together as long as the ring reset path has at most 4 registers.

Partition registers
-------------------

The registers are 16 bits wide and sit in the ``clk`` domain. The address beat's bits 7:0 select
them. An address not listed reads 0, and a write to it or to a read-only register is ignored.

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
     - ``part_id``
     - bits 2:0 ``part_id``, others 0
   * - 0x01
     - ``SCRATCH``
     - read, write
     - 0x0000
     - any value
   * - 0x02
     - ``STATUS``
     - read
     - 0x0001
     - bit 0 busy (reset, init pass or MBIST), bit 1 ``bist_done``, bit 2 ``bist_fail``, bit 3
       ``l1_enabled``, bit 4 ``l2_enabled``
   * - 0x03
     - ``BIST_FAIL_MACRO``
     - read
     - 0x0000
     - bit k set when macro k failed in the last MBIST run (macro indices in the memory map below)
   * - 0x04
     - ``BIST_FAIL_ADDR``
     - read
     - 0x0000
     - bit 15 a failure was recorded, bits 10:8 index of the first failing macro, bits 7:0 its
       failing address

Memory BIST
-----------

Algorithm
~~~~~~~~~

MBIST runs at the core clock and tests all seven macros in parallel with March C-, first with a solid
background and then with a checkerboard. One sequencer serves the five 256-word macros and another
the two 64-word state macros. Each performs one operation a cycle on all its macros at once.

.. list-table::
   :header-rows: 1

   * - Element
     - Order
     - Operations
   * - M0
     - up
     - write 0
   * - M1
     - up
     - read 0, write 1
   * - M2
     - up
     - read 1, write 0
   * - M3
     - down
     - read 0, write 1
   * - M4
     - down
     - read 1, write 0
   * - M5
     - up
     - read 0

A value of 0 is the background pattern and 1 its complement. The solid background is all zeros. The
checkerboard is 0x55 repeated (bit 0 set) in words of even address and 0xAA repeated in words of odd
address, so neighbouring bits differ in both directions of the array. That is 10 operations a word for
each background, 20 in all. After the second background each sequencer writes zeros to every word of
its macros (the init pass). The 64-word sequencer finishes its test after 1,280 cycles and its init
pass after 1,344, and its macros then stay idle until the end.

Memory map
~~~~~~~~~~

The engine numbers the seven macros of a partition as below. A macro's index is its bit in
``BIST_FAIL_MACRO`` and the value that bits 10:8 of ``BIST_FAIL_ADDR`` hold when it fails first. Every
macro uses the algorithm above with both backgrounds.

.. list-table::
   :header-rows: 1

   * - Index
     - Instance
     - Wrapper
     - Macro
     - Addresses
     - Word
     - Test cycles
   * - 0
     - ``u_state_l1``
     - ``mem_64x256``
     - ``fakeram7_64x256``
     - 0 to 63
     - 256 bits
     - 1,280
   * - 1
     - ``u_state_l2``
     - ``mem_64x256``
     - ``fakeram7_64x256``
     - 0 to 63
     - 256 bits
     - 1,280
   * - 2
     - ``u_dline_l1``
     - ``mem_256x64``
     - ``fakeram_256x64``
     - 0 to 255
     - 64 bits
     - 5,120
   * - 3
     - ``u_dline_l2``
     - ``mem_256x64``
     - ``fakeram_256x64``
     - 0 to 255
     - 64 bits
     - 5,120
   * - 4
     - ``u_coef``
     - ``mem_256x64``
     - ``fakeram_256x64``
     - 0 to 255
     - 64 bits
     - 5,120
   * - 5
     - ``u_bias``
     - ``mem_256x64``
     - ``fakeram_256x64``
     - 0 to 255
     - 64 bits
     - 5,120
   * - 6
     - ``u_nav``
     - ``mem_256x64``
     - ``fakeram_256x64``
     - 0 to 255
     - 64 bits
     - 5,120

MBIST is started and read over the register ring. The start register and the results of the whole strip
are at the ring master (node 8), and the results of partition k at its own node k. The other registers of
both nodes are given in *Top level* (Register map) and in Partition registers above.

.. list-table:: Start and result registers
   :header-rows: 1

   * - Node
     - Address
     - Register
     - Bits
     - Contents
   * - 8
     - 0x02
     - ``BIST_CTRL``
     - 0
     - a write of 1 starts a run unless one is in progress
   * - 8
     - 0x03
     - ``BIST_STATUS``
     - 0, 1, 2
     - running (from the write until done), done, a failure in any partition
   * - 8
     - 0x04
     - ``BIST_FAIL_PARTS``
     - 7:0
     - bit k set when partition k failed
   * - 8
     - 0x05
     - ``BIST_CYCLES``
     - 15:0
     - cycles from ``bist_start`` until every partition is seen done, saturating at 0xFFFF
   * - 0 to 7
     - 0x02
     - ``STATUS``
     - 0, 1, 2
     - busy (reset, init pass or MBIST), ``bist_done``, ``bist_fail``
   * - 0 to 7
     - 0x03
     - ``BIST_FAIL_MACRO``
     - 6:0
     - bit m set when macro m failed
   * - 0 to 7
     - 0x04
     - ``BIST_FAIL_ADDR``
     - 15, 10:8, 7:0
     - a failure was recorded, index of the first failing macro, its failing address

Done is reported for each partition and for the strip, never for a single macro, because the engine
raises ``bist_done`` once both sequencers have finished. The table below lists the 56 macros of the strip with the bits
that report them. Instance paths are those of the RTL below ``fcb_top``, and the layout names the same
instances with slashes (``u_part3/u_coef/u_ram``). The table is written from the RTL by
``scripts/bist_map.py``.

.. the table below is written by scripts/bist_map.py from the RTL

.. list-table:: Macros of the strip
   :header-rows: 1

   * - Node
     - Instance
     - Wrapper
     - Macro
     - Words x bits
     - Index
     - Done
     - Fail
   * - 0
     - ``u_part0.u_state_l1.u_ram``
     - ``mem_64x256``
     - ``fakeram7_64x256``
     - 64 x 256
     - 0
     - ``STATUS`` bit 1 at node 0, ``BIST_STATUS`` bit 1 at node 8
     - ``BIST_FAIL_MACRO`` bit 0 at node 0, ``BIST_FAIL_PARTS`` bit 0 at node 8
   * - 0
     - ``u_part0.u_state_l2.u_ram``
     - ``mem_64x256``
     - ``fakeram7_64x256``
     - 64 x 256
     - 1
     - ``STATUS`` bit 1 at node 0, ``BIST_STATUS`` bit 1 at node 8
     - ``BIST_FAIL_MACRO`` bit 1 at node 0, ``BIST_FAIL_PARTS`` bit 0 at node 8
   * - 0
     - ``u_part0.u_dline_l1.u_ram``
     - ``mem_256x64``
     - ``fakeram_256x64``
     - 256 x 64
     - 2
     - ``STATUS`` bit 1 at node 0, ``BIST_STATUS`` bit 1 at node 8
     - ``BIST_FAIL_MACRO`` bit 2 at node 0, ``BIST_FAIL_PARTS`` bit 0 at node 8
   * - 0
     - ``u_part0.u_dline_l2.u_ram``
     - ``mem_256x64``
     - ``fakeram_256x64``
     - 256 x 64
     - 3
     - ``STATUS`` bit 1 at node 0, ``BIST_STATUS`` bit 1 at node 8
     - ``BIST_FAIL_MACRO`` bit 3 at node 0, ``BIST_FAIL_PARTS`` bit 0 at node 8
   * - 0
     - ``u_part0.u_coef.u_ram``
     - ``mem_256x64``
     - ``fakeram_256x64``
     - 256 x 64
     - 4
     - ``STATUS`` bit 1 at node 0, ``BIST_STATUS`` bit 1 at node 8
     - ``BIST_FAIL_MACRO`` bit 4 at node 0, ``BIST_FAIL_PARTS`` bit 0 at node 8
   * - 0
     - ``u_part0.u_bias.u_ram``
     - ``mem_256x64``
     - ``fakeram_256x64``
     - 256 x 64
     - 5
     - ``STATUS`` bit 1 at node 0, ``BIST_STATUS`` bit 1 at node 8
     - ``BIST_FAIL_MACRO`` bit 5 at node 0, ``BIST_FAIL_PARTS`` bit 0 at node 8
   * - 0
     - ``u_part0.u_nav.u_ram``
     - ``mem_256x64``
     - ``fakeram_256x64``
     - 256 x 64
     - 6
     - ``STATUS`` bit 1 at node 0, ``BIST_STATUS`` bit 1 at node 8
     - ``BIST_FAIL_MACRO`` bit 6 at node 0, ``BIST_FAIL_PARTS`` bit 0 at node 8
   * - 1
     - ``u_part1.u_state_l1.u_ram``
     - ``mem_64x256``
     - ``fakeram7_64x256``
     - 64 x 256
     - 0
     - ``STATUS`` bit 1 at node 1, ``BIST_STATUS`` bit 1 at node 8
     - ``BIST_FAIL_MACRO`` bit 0 at node 1, ``BIST_FAIL_PARTS`` bit 1 at node 8
   * - 1
     - ``u_part1.u_state_l2.u_ram``
     - ``mem_64x256``
     - ``fakeram7_64x256``
     - 64 x 256
     - 1
     - ``STATUS`` bit 1 at node 1, ``BIST_STATUS`` bit 1 at node 8
     - ``BIST_FAIL_MACRO`` bit 1 at node 1, ``BIST_FAIL_PARTS`` bit 1 at node 8
   * - 1
     - ``u_part1.u_dline_l1.u_ram``
     - ``mem_256x64``
     - ``fakeram_256x64``
     - 256 x 64
     - 2
     - ``STATUS`` bit 1 at node 1, ``BIST_STATUS`` bit 1 at node 8
     - ``BIST_FAIL_MACRO`` bit 2 at node 1, ``BIST_FAIL_PARTS`` bit 1 at node 8
   * - 1
     - ``u_part1.u_dline_l2.u_ram``
     - ``mem_256x64``
     - ``fakeram_256x64``
     - 256 x 64
     - 3
     - ``STATUS`` bit 1 at node 1, ``BIST_STATUS`` bit 1 at node 8
     - ``BIST_FAIL_MACRO`` bit 3 at node 1, ``BIST_FAIL_PARTS`` bit 1 at node 8
   * - 1
     - ``u_part1.u_coef.u_ram``
     - ``mem_256x64``
     - ``fakeram_256x64``
     - 256 x 64
     - 4
     - ``STATUS`` bit 1 at node 1, ``BIST_STATUS`` bit 1 at node 8
     - ``BIST_FAIL_MACRO`` bit 4 at node 1, ``BIST_FAIL_PARTS`` bit 1 at node 8
   * - 1
     - ``u_part1.u_bias.u_ram``
     - ``mem_256x64``
     - ``fakeram_256x64``
     - 256 x 64
     - 5
     - ``STATUS`` bit 1 at node 1, ``BIST_STATUS`` bit 1 at node 8
     - ``BIST_FAIL_MACRO`` bit 5 at node 1, ``BIST_FAIL_PARTS`` bit 1 at node 8
   * - 1
     - ``u_part1.u_nav.u_ram``
     - ``mem_256x64``
     - ``fakeram_256x64``
     - 256 x 64
     - 6
     - ``STATUS`` bit 1 at node 1, ``BIST_STATUS`` bit 1 at node 8
     - ``BIST_FAIL_MACRO`` bit 6 at node 1, ``BIST_FAIL_PARTS`` bit 1 at node 8
   * - 2
     - ``u_part2.u_state_l1.u_ram``
     - ``mem_64x256``
     - ``fakeram7_64x256``
     - 64 x 256
     - 0
     - ``STATUS`` bit 1 at node 2, ``BIST_STATUS`` bit 1 at node 8
     - ``BIST_FAIL_MACRO`` bit 0 at node 2, ``BIST_FAIL_PARTS`` bit 2 at node 8
   * - 2
     - ``u_part2.u_state_l2.u_ram``
     - ``mem_64x256``
     - ``fakeram7_64x256``
     - 64 x 256
     - 1
     - ``STATUS`` bit 1 at node 2, ``BIST_STATUS`` bit 1 at node 8
     - ``BIST_FAIL_MACRO`` bit 1 at node 2, ``BIST_FAIL_PARTS`` bit 2 at node 8
   * - 2
     - ``u_part2.u_dline_l1.u_ram``
     - ``mem_256x64``
     - ``fakeram_256x64``
     - 256 x 64
     - 2
     - ``STATUS`` bit 1 at node 2, ``BIST_STATUS`` bit 1 at node 8
     - ``BIST_FAIL_MACRO`` bit 2 at node 2, ``BIST_FAIL_PARTS`` bit 2 at node 8
   * - 2
     - ``u_part2.u_dline_l2.u_ram``
     - ``mem_256x64``
     - ``fakeram_256x64``
     - 256 x 64
     - 3
     - ``STATUS`` bit 1 at node 2, ``BIST_STATUS`` bit 1 at node 8
     - ``BIST_FAIL_MACRO`` bit 3 at node 2, ``BIST_FAIL_PARTS`` bit 2 at node 8
   * - 2
     - ``u_part2.u_coef.u_ram``
     - ``mem_256x64``
     - ``fakeram_256x64``
     - 256 x 64
     - 4
     - ``STATUS`` bit 1 at node 2, ``BIST_STATUS`` bit 1 at node 8
     - ``BIST_FAIL_MACRO`` bit 4 at node 2, ``BIST_FAIL_PARTS`` bit 2 at node 8
   * - 2
     - ``u_part2.u_bias.u_ram``
     - ``mem_256x64``
     - ``fakeram_256x64``
     - 256 x 64
     - 5
     - ``STATUS`` bit 1 at node 2, ``BIST_STATUS`` bit 1 at node 8
     - ``BIST_FAIL_MACRO`` bit 5 at node 2, ``BIST_FAIL_PARTS`` bit 2 at node 8
   * - 2
     - ``u_part2.u_nav.u_ram``
     - ``mem_256x64``
     - ``fakeram_256x64``
     - 256 x 64
     - 6
     - ``STATUS`` bit 1 at node 2, ``BIST_STATUS`` bit 1 at node 8
     - ``BIST_FAIL_MACRO`` bit 6 at node 2, ``BIST_FAIL_PARTS`` bit 2 at node 8
   * - 3
     - ``u_part3.u_state_l1.u_ram``
     - ``mem_64x256``
     - ``fakeram7_64x256``
     - 64 x 256
     - 0
     - ``STATUS`` bit 1 at node 3, ``BIST_STATUS`` bit 1 at node 8
     - ``BIST_FAIL_MACRO`` bit 0 at node 3, ``BIST_FAIL_PARTS`` bit 3 at node 8
   * - 3
     - ``u_part3.u_state_l2.u_ram``
     - ``mem_64x256``
     - ``fakeram7_64x256``
     - 64 x 256
     - 1
     - ``STATUS`` bit 1 at node 3, ``BIST_STATUS`` bit 1 at node 8
     - ``BIST_FAIL_MACRO`` bit 1 at node 3, ``BIST_FAIL_PARTS`` bit 3 at node 8
   * - 3
     - ``u_part3.u_dline_l1.u_ram``
     - ``mem_256x64``
     - ``fakeram_256x64``
     - 256 x 64
     - 2
     - ``STATUS`` bit 1 at node 3, ``BIST_STATUS`` bit 1 at node 8
     - ``BIST_FAIL_MACRO`` bit 2 at node 3, ``BIST_FAIL_PARTS`` bit 3 at node 8
   * - 3
     - ``u_part3.u_dline_l2.u_ram``
     - ``mem_256x64``
     - ``fakeram_256x64``
     - 256 x 64
     - 3
     - ``STATUS`` bit 1 at node 3, ``BIST_STATUS`` bit 1 at node 8
     - ``BIST_FAIL_MACRO`` bit 3 at node 3, ``BIST_FAIL_PARTS`` bit 3 at node 8
   * - 3
     - ``u_part3.u_coef.u_ram``
     - ``mem_256x64``
     - ``fakeram_256x64``
     - 256 x 64
     - 4
     - ``STATUS`` bit 1 at node 3, ``BIST_STATUS`` bit 1 at node 8
     - ``BIST_FAIL_MACRO`` bit 4 at node 3, ``BIST_FAIL_PARTS`` bit 3 at node 8
   * - 3
     - ``u_part3.u_bias.u_ram``
     - ``mem_256x64``
     - ``fakeram_256x64``
     - 256 x 64
     - 5
     - ``STATUS`` bit 1 at node 3, ``BIST_STATUS`` bit 1 at node 8
     - ``BIST_FAIL_MACRO`` bit 5 at node 3, ``BIST_FAIL_PARTS`` bit 3 at node 8
   * - 3
     - ``u_part3.u_nav.u_ram``
     - ``mem_256x64``
     - ``fakeram_256x64``
     - 256 x 64
     - 6
     - ``STATUS`` bit 1 at node 3, ``BIST_STATUS`` bit 1 at node 8
     - ``BIST_FAIL_MACRO`` bit 6 at node 3, ``BIST_FAIL_PARTS`` bit 3 at node 8
   * - 4
     - ``u_part4.u_state_l1.u_ram``
     - ``mem_64x256``
     - ``fakeram7_64x256``
     - 64 x 256
     - 0
     - ``STATUS`` bit 1 at node 4, ``BIST_STATUS`` bit 1 at node 8
     - ``BIST_FAIL_MACRO`` bit 0 at node 4, ``BIST_FAIL_PARTS`` bit 4 at node 8
   * - 4
     - ``u_part4.u_state_l2.u_ram``
     - ``mem_64x256``
     - ``fakeram7_64x256``
     - 64 x 256
     - 1
     - ``STATUS`` bit 1 at node 4, ``BIST_STATUS`` bit 1 at node 8
     - ``BIST_FAIL_MACRO`` bit 1 at node 4, ``BIST_FAIL_PARTS`` bit 4 at node 8
   * - 4
     - ``u_part4.u_dline_l1.u_ram``
     - ``mem_256x64``
     - ``fakeram_256x64``
     - 256 x 64
     - 2
     - ``STATUS`` bit 1 at node 4, ``BIST_STATUS`` bit 1 at node 8
     - ``BIST_FAIL_MACRO`` bit 2 at node 4, ``BIST_FAIL_PARTS`` bit 4 at node 8
   * - 4
     - ``u_part4.u_dline_l2.u_ram``
     - ``mem_256x64``
     - ``fakeram_256x64``
     - 256 x 64
     - 3
     - ``STATUS`` bit 1 at node 4, ``BIST_STATUS`` bit 1 at node 8
     - ``BIST_FAIL_MACRO`` bit 3 at node 4, ``BIST_FAIL_PARTS`` bit 4 at node 8
   * - 4
     - ``u_part4.u_coef.u_ram``
     - ``mem_256x64``
     - ``fakeram_256x64``
     - 256 x 64
     - 4
     - ``STATUS`` bit 1 at node 4, ``BIST_STATUS`` bit 1 at node 8
     - ``BIST_FAIL_MACRO`` bit 4 at node 4, ``BIST_FAIL_PARTS`` bit 4 at node 8
   * - 4
     - ``u_part4.u_bias.u_ram``
     - ``mem_256x64``
     - ``fakeram_256x64``
     - 256 x 64
     - 5
     - ``STATUS`` bit 1 at node 4, ``BIST_STATUS`` bit 1 at node 8
     - ``BIST_FAIL_MACRO`` bit 5 at node 4, ``BIST_FAIL_PARTS`` bit 4 at node 8
   * - 4
     - ``u_part4.u_nav.u_ram``
     - ``mem_256x64``
     - ``fakeram_256x64``
     - 256 x 64
     - 6
     - ``STATUS`` bit 1 at node 4, ``BIST_STATUS`` bit 1 at node 8
     - ``BIST_FAIL_MACRO`` bit 6 at node 4, ``BIST_FAIL_PARTS`` bit 4 at node 8
   * - 5
     - ``u_part5.u_state_l1.u_ram``
     - ``mem_64x256``
     - ``fakeram7_64x256``
     - 64 x 256
     - 0
     - ``STATUS`` bit 1 at node 5, ``BIST_STATUS`` bit 1 at node 8
     - ``BIST_FAIL_MACRO`` bit 0 at node 5, ``BIST_FAIL_PARTS`` bit 5 at node 8
   * - 5
     - ``u_part5.u_state_l2.u_ram``
     - ``mem_64x256``
     - ``fakeram7_64x256``
     - 64 x 256
     - 1
     - ``STATUS`` bit 1 at node 5, ``BIST_STATUS`` bit 1 at node 8
     - ``BIST_FAIL_MACRO`` bit 1 at node 5, ``BIST_FAIL_PARTS`` bit 5 at node 8
   * - 5
     - ``u_part5.u_dline_l1.u_ram``
     - ``mem_256x64``
     - ``fakeram_256x64``
     - 256 x 64
     - 2
     - ``STATUS`` bit 1 at node 5, ``BIST_STATUS`` bit 1 at node 8
     - ``BIST_FAIL_MACRO`` bit 2 at node 5, ``BIST_FAIL_PARTS`` bit 5 at node 8
   * - 5
     - ``u_part5.u_dline_l2.u_ram``
     - ``mem_256x64``
     - ``fakeram_256x64``
     - 256 x 64
     - 3
     - ``STATUS`` bit 1 at node 5, ``BIST_STATUS`` bit 1 at node 8
     - ``BIST_FAIL_MACRO`` bit 3 at node 5, ``BIST_FAIL_PARTS`` bit 5 at node 8
   * - 5
     - ``u_part5.u_coef.u_ram``
     - ``mem_256x64``
     - ``fakeram_256x64``
     - 256 x 64
     - 4
     - ``STATUS`` bit 1 at node 5, ``BIST_STATUS`` bit 1 at node 8
     - ``BIST_FAIL_MACRO`` bit 4 at node 5, ``BIST_FAIL_PARTS`` bit 5 at node 8
   * - 5
     - ``u_part5.u_bias.u_ram``
     - ``mem_256x64``
     - ``fakeram_256x64``
     - 256 x 64
     - 5
     - ``STATUS`` bit 1 at node 5, ``BIST_STATUS`` bit 1 at node 8
     - ``BIST_FAIL_MACRO`` bit 5 at node 5, ``BIST_FAIL_PARTS`` bit 5 at node 8
   * - 5
     - ``u_part5.u_nav.u_ram``
     - ``mem_256x64``
     - ``fakeram_256x64``
     - 256 x 64
     - 6
     - ``STATUS`` bit 1 at node 5, ``BIST_STATUS`` bit 1 at node 8
     - ``BIST_FAIL_MACRO`` bit 6 at node 5, ``BIST_FAIL_PARTS`` bit 5 at node 8
   * - 6
     - ``u_part6.u_state_l1.u_ram``
     - ``mem_64x256``
     - ``fakeram7_64x256``
     - 64 x 256
     - 0
     - ``STATUS`` bit 1 at node 6, ``BIST_STATUS`` bit 1 at node 8
     - ``BIST_FAIL_MACRO`` bit 0 at node 6, ``BIST_FAIL_PARTS`` bit 6 at node 8
   * - 6
     - ``u_part6.u_state_l2.u_ram``
     - ``mem_64x256``
     - ``fakeram7_64x256``
     - 64 x 256
     - 1
     - ``STATUS`` bit 1 at node 6, ``BIST_STATUS`` bit 1 at node 8
     - ``BIST_FAIL_MACRO`` bit 1 at node 6, ``BIST_FAIL_PARTS`` bit 6 at node 8
   * - 6
     - ``u_part6.u_dline_l1.u_ram``
     - ``mem_256x64``
     - ``fakeram_256x64``
     - 256 x 64
     - 2
     - ``STATUS`` bit 1 at node 6, ``BIST_STATUS`` bit 1 at node 8
     - ``BIST_FAIL_MACRO`` bit 2 at node 6, ``BIST_FAIL_PARTS`` bit 6 at node 8
   * - 6
     - ``u_part6.u_dline_l2.u_ram``
     - ``mem_256x64``
     - ``fakeram_256x64``
     - 256 x 64
     - 3
     - ``STATUS`` bit 1 at node 6, ``BIST_STATUS`` bit 1 at node 8
     - ``BIST_FAIL_MACRO`` bit 3 at node 6, ``BIST_FAIL_PARTS`` bit 6 at node 8
   * - 6
     - ``u_part6.u_coef.u_ram``
     - ``mem_256x64``
     - ``fakeram_256x64``
     - 256 x 64
     - 4
     - ``STATUS`` bit 1 at node 6, ``BIST_STATUS`` bit 1 at node 8
     - ``BIST_FAIL_MACRO`` bit 4 at node 6, ``BIST_FAIL_PARTS`` bit 6 at node 8
   * - 6
     - ``u_part6.u_bias.u_ram``
     - ``mem_256x64``
     - ``fakeram_256x64``
     - 256 x 64
     - 5
     - ``STATUS`` bit 1 at node 6, ``BIST_STATUS`` bit 1 at node 8
     - ``BIST_FAIL_MACRO`` bit 5 at node 6, ``BIST_FAIL_PARTS`` bit 6 at node 8
   * - 6
     - ``u_part6.u_nav.u_ram``
     - ``mem_256x64``
     - ``fakeram_256x64``
     - 256 x 64
     - 6
     - ``STATUS`` bit 1 at node 6, ``BIST_STATUS`` bit 1 at node 8
     - ``BIST_FAIL_MACRO`` bit 6 at node 6, ``BIST_FAIL_PARTS`` bit 6 at node 8
   * - 7
     - ``u_part7.u_state_l1.u_ram``
     - ``mem_64x256``
     - ``fakeram7_64x256``
     - 64 x 256
     - 0
     - ``STATUS`` bit 1 at node 7, ``BIST_STATUS`` bit 1 at node 8
     - ``BIST_FAIL_MACRO`` bit 0 at node 7, ``BIST_FAIL_PARTS`` bit 7 at node 8
   * - 7
     - ``u_part7.u_state_l2.u_ram``
     - ``mem_64x256``
     - ``fakeram7_64x256``
     - 64 x 256
     - 1
     - ``STATUS`` bit 1 at node 7, ``BIST_STATUS`` bit 1 at node 8
     - ``BIST_FAIL_MACRO`` bit 1 at node 7, ``BIST_FAIL_PARTS`` bit 7 at node 8
   * - 7
     - ``u_part7.u_dline_l1.u_ram``
     - ``mem_256x64``
     - ``fakeram_256x64``
     - 256 x 64
     - 2
     - ``STATUS`` bit 1 at node 7, ``BIST_STATUS`` bit 1 at node 8
     - ``BIST_FAIL_MACRO`` bit 2 at node 7, ``BIST_FAIL_PARTS`` bit 7 at node 8
   * - 7
     - ``u_part7.u_dline_l2.u_ram``
     - ``mem_256x64``
     - ``fakeram_256x64``
     - 256 x 64
     - 3
     - ``STATUS`` bit 1 at node 7, ``BIST_STATUS`` bit 1 at node 8
     - ``BIST_FAIL_MACRO`` bit 3 at node 7, ``BIST_FAIL_PARTS`` bit 7 at node 8
   * - 7
     - ``u_part7.u_coef.u_ram``
     - ``mem_256x64``
     - ``fakeram_256x64``
     - 256 x 64
     - 4
     - ``STATUS`` bit 1 at node 7, ``BIST_STATUS`` bit 1 at node 8
     - ``BIST_FAIL_MACRO`` bit 4 at node 7, ``BIST_FAIL_PARTS`` bit 7 at node 8
   * - 7
     - ``u_part7.u_bias.u_ram``
     - ``mem_256x64``
     - ``fakeram_256x64``
     - 256 x 64
     - 5
     - ``STATUS`` bit 1 at node 7, ``BIST_STATUS`` bit 1 at node 8
     - ``BIST_FAIL_MACRO`` bit 5 at node 7, ``BIST_FAIL_PARTS`` bit 7 at node 8
   * - 7
     - ``u_part7.u_nav.u_ram``
     - ``mem_256x64``
     - ``fakeram_256x64``
     - 256 x 64
     - 6
     - ``STATUS`` bit 1 at node 7, ``BIST_STATUS`` bit 1 at node 8
     - ``BIST_FAIL_MACRO`` bit 6 at node 7, ``BIST_FAIL_PARTS`` bit 7 at node 8

.. end of the written table

Timing and results
~~~~~~~~~~~~~~~~~~

``bist_start`` is taken in any cycle outside reset. It starts a new run from the beginning, also while
a run or an init pass is in progress. ``bist_active`` rises in cycle s+1, the first operation falls in
cycle s+2 and the last write of the init pass in cycle s+5377. ``bist_done`` rises at the partition's
output pin in cycle s+5379, so a run takes 5,379 cycles from the partition input to its output, and the
restart falls in the same cycle s+5379.

Each read is compared with its expected word when its data is in the read register, one cycle after
that register loads, and the result is registered twice more before it is recorded. A failure sets
the macro's bit in ``BIST_FAIL_MACRO``. The first failing read of the run is recorded in
``BIST_FAIL_ADDR``, and where several macros fail first in the same cycle the lowest index is kept.

``bist_done`` and ``bist_fail`` are levels. ``bist_done`` rises once the test and the init pass are both
over and stays high until the next ``bist_start`` or reset. After a reset it stays low until a run ends.
``bist_fail`` rises with the first failure and stays high with it, and is final when ``bist_done`` is
high. ``bist_start`` and ``rst_n`` clear both, and the fail registers. MBIST leaves every macro at zero,
so the host configures the partition again after a run and gives an epoch.

Memory wrappers
---------------

Each macro stands behind ``mem_64x256`` or ``mem_256x64``. The collar is one 2:1 mux on ``ce``, ``we``,
``addr`` and ``wd``, selected by ``bist_active`` (1 selects MBIST). ``rd_out`` drives only the D pins
of the read register, whose output ``rd_q`` goes to the functional users and to the MBIST compare.
Data of a read issued in cycle t is in ``rd_q`` in cycle t+2. The models write the whole word, where the
stock 256x64 model ORs new data into the old.

Both clocks of a wrapper are gated from release 1.2 on.

.. list-table::
   :header-rows: 1

   * - Gate
     - Enable
     - Clocks
   * - ``u_ram_gate``
     - ``ram_ce``, the chip enable after the collar
     - the macro, which sees a rising edge only in a cycle in which it is selected
   * - ``u_rd_gate``
     - ``rd_sel_q``, which registers ``ram_ce & ~ram_we``
     - ``rd_q``, which loads only in the cycle after a read (t+1 for a read issued in t)

Between reads ``rd_q`` holds the word of the last read. The macro's ``rd_out`` changes only at a read, so
``rd_q`` holds in every cycle what it held in release 1.1, and no unit sees a difference. ``ram_ce`` comes
from registers through the collar, and the gate's latch holds it through the high phase, so a change of
``bist_active`` gives no glitch at the macro. ``rd_sel_q`` has no reset and is defined one cycle after
``ram_ce`` is, which the reset holds low. Both gates have ``test_mode`` on their test input, so scan and
``test_mode`` clock the macro and ``rd_q`` in every cycle.

``clock_gate`` instantiates the kit's ``ICGx1_ASAP7_75t_R``, with ``test_mode`` on its scan enable so
that ``test_mode`` opens every gate. ``sync_2ff`` is two plain flip-flops, ``stage1_q`` and
``stage2_q``, with no reset, because a reset synchronizer samples the raw reset as data.

Verification
------------

The unit testbenches in ``tests/unit/ctrl`` run in Verilator from random initial states
(``tests/unit/ctrl/run.sh``, three seeds each). All four also pass in the four-state simulator, where
the partition bench flags any control output or sample that is unknown after reset.

.. list-table::
   :header-rows: 1

   * - Testbench
     - Cases
     - Result
   * - ``part_ctrl_tb``
     - an epoch in each of 40 consecutive cycles, a second epoch 1 to 33 cycles after the first,
       epochs during MBIST and reset, block wraps, run flags copied only at a restart. Every output is
       compared with a cycle model.
     - 79 restarts, no mismatch
   * - ``ring_node_tb``
     - W-W-W, W-R and R-R to one node at spacings 3 to 8, collects 3 to 7 cycles after a read, reads
       to two nodes back to back with a write to a third node between, a write in each of 23 ring
       cycles around a ``clk`` reset of 36 cycles at 10 ``clk`` phases each, ``ring_rst_n`` in each
       cycle of a crossing
     - reset sweep: 36 writes refused with error, 43 absorbed, 106 performed before the reset, 45
       after it, none performed after a reset that it met
   * - ``bist_engine_tb``
     - every March C- operation of both sequencers against the algorithm, init pass and MBIST cycle
       counts, one stuck cell in each of five runs, two failing macros in one run and in one cycle,
       a restart of a run in progress, a run started during the init pass
     - 5,378 cycles from start to ``bist_done`` at the engine, failing macro and address as
       expected in every case
   * - ``fcb_part_tb``
     - restart after the init pass and after MBIST, cleared macros, sample cadence, zero samples with
       nothing configured, registers read and written over the ring, run flags from the control table
     - restart at r+258 and s+5379, ``bist_done`` at the pin in s+5379

The ring benches cannot show a synchronizer flop that resolves late, for which the reset derivation
allows one extra ring edge and one extra ``clk`` cycle. Without them the bound is 20 ns plus 3T, or 24
``clk`` cycles, and the reset sweep agrees: it passes with a reset of 24 cycles and performs a write
after a reset it met with 22.

The SRAM simulation models take a plusarg that makes MBIST fail from the ports alone:
``+sram_stuck=WORD,BIT,VALUE,PART[,PART...]`` forces read bit BIT of word WORD to VALUE in every macro
instance whose path contains one of the PARTs (for example ``u_part5.u_state_l2``). Without it the models
read as written. The partition and top benches use it in their ``mbist_fault`` runs, which check
``bist_fail``, ``STATUS``, ``BIST_FAIL_MACRO`` and ``BIST_FAIL_ADDR`` at each node and
``BIST_STATUS`` and ``BIST_FAIL_PARTS`` at the master, part way through and at the end of the run.
