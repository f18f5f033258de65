Interface specification
=======================

roatan-fcb is seen from outside through three interfaces: scenario updates from the scenario
processor on the north edge, sample streams to the DAC serializers on the south edge, and the
register ring, epoch, clock, reset and scan ports on the west edge. This document gives every port
and register of both levels, the formats that cross them, and the outcome wherever two requests can
meet on one address or resource. The arithmetic behind the samples is specified in
the datapath documents, partition control in *Partition control* and the top level in *Top level*.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Contents
   * - ``clk``
     - ``clk``
     - 0.992 ns (1.008 GHz) in ``func`` and ``mbist``, 10 ns in ``scan_shift``
     - datapath, update distribution, alignment, MBIST
   * - ``ring_clk``
     - ``ring_clk``
     - 10 ns in every mode
     - ring nodes and ring master

The two clocks are asynchronous. ``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the
``ring_clk`` domain. Both are active low and asynchronous at the top pins. Each must be held low
for at least 8 ``ring_clk`` periods (80 ns). That length covers the two-flop synchronizer and the
distribution registers of its own domain, and it lets the ring nodes observe a ``clk``-side reset
before they accept another request (*Partition control* derives it).

What each reset does alone:

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Every ``clk`` register returns to its reset value. Configuration tables and signal states are
       lost, because the partitions clear all seven macros once the reset ends (init pass).
       ``scen_ready`` and the sample valids stay low until the init pass is over. Ring requests
       that reach a node while its ring side sees the ``clk`` side in reset are answered with the
       error flag, and those taken just before are not performed and set the node's lost flag
       (cycles in Register ring). The lost flags keep their values. Ring frames keep moving.
   * - ``ring_rst_n`` alone
     - The ring master and every node return to idle and drop any held read data. Frames on the
       ring are lost, and every node's lost flag is set. The ``clk`` domain carries on, and its
       registers keep their values.
       ``scen_ready`` is low while ``ring_rst_n`` holds the ring master, because the reset that ends
       last governs every transfer into the partitions.
   * - both
     - Both of the above. The domains leave reset independently. The update port accepts no
       transfer until the later of the two has ended and the init pass is over. The ring nodes
       answer frames once the ring reset has ended, and refuse writes and reads with error until
       their ``clk`` side has left reset.

Each pin passes a two-flop synchronizer and then registers of equal depth to every user, so a reset
takes effect a fixed number of edges after the pin. Edges below are rising edges, and edge 1 is the
first edge of that clock that samples the new pin level. A row that names no direction holds when the
pin falls and when it rises.

.. list-table::
   :header-rows: 1

   * - Pin
     - Register
     - Follows at
   * - ``ring_rst_n``
     - ring reset register of the master and of every node
     - ``ring_clk`` edge 3
   * - ``ring_rst_n``
     - ``scen_ready``
     - ``clk`` edge 4 after that ``ring_clk`` edge 3
   * - ``rst_n``
     - ``clk`` reset register of every partition and of the master
     - ``clk`` edge 5
   * - ``rst_n`` falling
     - ``scen_ready`` low
     - ``clk`` edge 5

With ``rst_n`` high and no init pass or MBIST pending, ``scen_ready`` is therefore low from ``clk``
edge 4 after the master enters ring reset, and high again from ``clk`` edge 4 after it leaves, unless
the hold-off after an accept still runs. At the nominal periods that is 24 to 35 ``clk`` cycles after
the pin, depending on where the pin changes within its ring cycle. The ring reset does not touch the
update path, so an update offered in the last cycle in which ``scen_ready`` is high is accepted and
applied like any other. An update offered from the first cycle in which ``scen_ready`` is low waits,
and is accepted in the first cycle in which ``scen_ready`` is high again. A synchronizer whose first
flop resolves late adds one edge of its clock to any of these counts.

Top-level ports (``fcb_top``)
-----------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     -
     - west
     - core clock
   * - ``ring_clk``
     - in
     - 1
     -
     - west
     - register ring clock
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - west
     - ``clk`` domain reset, active low
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous
     - west
     - ``ring_clk`` domain reset, active low
   * - ``scen_valid``
     - in
     - 1
     - ``clk``
     - north, centre
     - an update is offered
   * - ``scen_data``
     - in
     - 128
     - ``clk``
     - north, centre
     - update word
   * - ``scen_ready``
     - out
     - 1
     - ``clk``
     - north, centre
     - an update is accepted in a cycle with ``scen_valid`` and ``scen_ready`` both high
   * - ``smp_l1_iq``
     - out
     - 256
     - ``clk``
     - south
     - L1 samples, element k at bits 32k+31:32k, I in the high half
   * - ``smp_l1_valid``
     - out
     - 8
     - ``clk``
     - south
     - bit k qualifies element k of ``smp_l1_iq``
   * - ``smp_l2_iq``
     - out
     - 256
     - ``clk``
     - south
     - L2 samples, same layout
   * - ``smp_l2_valid``
     - out
     - 8
     - ``clk``
     - south
     - bit k qualifies element k of ``smp_l2_iq``
   * - ``ring_in_data``
     - in
     - 16
     - ``ring_clk``
     - west
     - ring beat from the host
   * - ``ring_in_frame``
     - in
     - 1
     - ``ring_clk``
     - west
     - high on the header beat of a frame
   * - ``ring_out_data``
     - out
     - 16
     - ``ring_clk``
     - west
     - ring beat to the host
   * - ``ring_out_frame``
     - out
     - 1
     - ``ring_clk``
     - west
     - high on the header beat of a frame
   * - ``epoch``
     - in
     - 1
     - ``clk``
     - west
     - one-cycle pulse that restarts every schedule
   * - ``scan_in``
     - in
     - ``SCAN_CHAINS``
     - ``clk``, ``ring_clk`` for chain 57
     - west
     - scan data, broadcast to every partition and to the top's chains
   * - ``scan_out``
     - out
     - ``SCAN_CHAINS``
     - ``clk``, ``ring_clk`` for chain 57
     - west
     - scan data of the level chosen by ``scan_sel``
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - west
     - shift enable
   * - ``test_mode``
     - in
     - 1
     - static
     - west
     - opens every clock gate
   * - ``scan_sel``
     - in
     - 4
     - static
     - west
     - 0 to 7 select partition k, 8 the top's own chains

Sample streams
--------------

Each partition delivers one complex sample every 56 cycles on L1 (18 Msample/s) and every 72 cycles
on L2 (14 Msample/s). I and Q are 16-bit two's complement. ``smp_l1_valid[k]`` is high for one cycle
with each L1 sample of element k, and all eight valids of a band rise in the same cycle. While
reset, the init pass or MBIST holds the logic, every valid is low. A band that is not enabled
delivers zero samples with its valids running. The first sample of a new schedule after an epoch
leaves at a fixed cycle given in *Top level*.

Scenario updates
----------------

The host offers an update with ``scen_valid`` and ``scen_data``. It is accepted in a cycle in which
``scen_ready`` is high. After an accept, ``scen_ready`` is low for the next 7 cycles, so at most one
update is accepted in any 8 cycles. ``scen_ready`` is also low while either reset, the init pass or
MBIST holds the logic behind it. An accepted update reaches every partition in the same cycle and is
applied there within 8 cycles. Every accepted update is applied, whatever else is in progress.

.. list-table:: Update word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 127:120
     - mask
     - bit k selects partition k; the others ignore the update
   * - 119:116
     - table
     - 0 L1 signal state, 1 L2 signal state, 2 filter coefficients, 3 combiner table,
       4 navigation strings, 5 control; 6 to 15 are ignored
   * - 115:114
     - lane
     - for the state tables, the 64-bit lane of the 256-bit state word
   * - 113:112
     - reserved
     - written as 0
   * - 111:104
     - address
     - signal 0 to 63 for the state tables, word 0 to 255 for tables 2 to 4, register for table 5
   * - 103:64
     - reserved
     - written as 0
   * - 63:0
     - payload
     - the lane or word written

The lane layout of a signal state word, the coefficient, combiner and navigation table layouts and
the control register are given in *Signal generator and scenario updates*, *Synthesis bank*
and *Channel accumulator and combiner*.

Register ring
-------------

The ring carries 16 data bits and a frame flag at ``ring_clk``. A frame is three beats: header,
address and data. ``ring_in_frame`` is high on the header beat only. Beats outside a frame are idle
and pass unchanged. A frame enters the ring master, passes ``u_part0`` to ``u_part7`` and returns
through the master to ``ring_out_*``. The master and every node add exactly one ``ring_clk`` cycle,
so a frame leaves 10 cycles after it enters.

.. list-table:: Frame header
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15:12
     - node
     - 0 to 7 partition, 8 ring master
   * - 11:10
     - command
     - 0 status, 1 write, 2 read, 3 collect
   * - 9
     - busy
     - set by the addressed node when it refused the request
   * - 8
     - error
     - set by the addressed node when its ``clk`` side was in reset, or in a status frame when a
       request may have been lost
   * - 7
     - valid
     - set by the addressed node in a collect frame that carries read data
   * - 6:0
     - tag
     - passed unchanged for the host

The host sends every header with busy, error and valid clear. Only the node named in the header
changes a frame. A node never changes a frame addressed to another node, so read data of two nodes
can never meet in one frame.

Write
   Posted. The node takes the address and data beats and performs the write in its ``clk`` domain.
   The header leaves with busy and error clear.

Read
   Split. The node reads the register in its ``clk`` domain and holds the value. The read frame leaves
   with busy and error clear and its data beat unchanged.

Collect
   Returns held read data. If the value is ready, the data beat carries it and valid is set; the
   value stays held until the next read replaces it. If the read is still in progress or no read was
   made since reset, valid is clear and the data beat passes unchanged. A read drops the held value
   when the node takes its header, so after a read that is not performed every collect returns valid
   clear until a later read is performed.

Status
   Reads and clears the node's lost flag. The header leaves with error set if the flag was set, and
   the address and data beats pass unchanged. A status frame is never refused. Error in a status
   header reports a loss, not a refusal, so the host does not repeat the status frame.

Command 0 was a frame that no node acted on in release 1.0. A frame that must pass every node
unchanged now names a node from 9 to 15, which no node matches.

A write or read that meets a crossing still in progress is refused: busy is set and nothing is done.
A write or read that reaches the node while its ring side sees the ``clk`` side in reset is refused
with error set, at once. It is never held and never performed after the reset ends. A collect is never
refused. The minimum spacing of frames to one node at which no request is refused is given in *Partition
control*. At that spacing no write is lost or reordered.

Ring cycles below are counted at the node's input. A beat reaches the node of ``u_part`` k k+1 ring
cycles after it enters ``ring_in_data``, and the master's node in the cycle it enters.

A read whose header passes the node in ring cycle h has its value ready for a collect header in cycle
h+6 or later. With frames sent back to back, that is the second frame after the read. A collect in
cycles h+3 to h+5 returns valid clear and its own data beat, and leaves the read in progress, so a
later collect returns the value. The bound is the same at every phase between the clocks. The ``clk``
side answers 2T to 3T after the request, where T is the ``clk`` period, or 4T when a synchronizer flop
resolves late. At T = 0.992 ns that is 2.0 to 4.0 ns, so the first ``ring_clk`` edge after the request
always samples the answer. The bound holds while 4T plus a flop delay stays below the 10 ns ring
period, which excludes the 10 ns ``clk`` of ``scan_shift``, and only for a node whose ``clk`` side is
out of reset.

Lost requests
~~~~~~~~~~~~~

Every node, the master's node 8 included, keeps a lost flag on its ring side. The flag is set when a
write or read whose header left the node with busy and error clear is then not performed because the
node's ``clk`` side enters reset. Such a request is either absorbed by the ``clk`` side in reset, which
answers it with its error flag, or dropped by the ring side before launch because the ring side has
seen the reset by then. A performed request never sets the flag, and a refused one leaves it as it is,
since its header already carries busy or error.

A header that leaves with busy and error clear therefore shows only that the node's ring side took the
request. The host learns that a request whose frame was not cut short by another header was performed
from a status frame that returns error clear and whose header reaches the node in h+6 or later, where h
is the cycle of the request's header. A performed request is always performed after the ``clk`` side
has left reset, never during it.

A status frame reads the flag in the error bit of its header and clears it. A loss in the ring cycle
in which a status header passes the node is not in that header. The flag stays set, and the next
status frame reports it. The loss is recorded in ring cycle h+2 for a request dropped before launch and
in h+5 for an absorbed one, so a status header in h+6 or later reports every loss of that request. That is the same bound as a collect after a read.

``rst_n`` does not clear the flag. ``ring_rst_n`` sets it at every node and holds it set until the reset
ends, so the first status frame after a ring reset returns error set. A scan load leaves the flag at
any value, so both resets must be applied after scan before functional use, and the flag then reads
set. A ring reset loses the frames on
the ring, and it can drop a request whose frame has already left the ring with clean flags.

Around a ``clk`` reset
~~~~~~~~~~~~~~~~~~~~~~

The ring side of a node sees its ``clk`` reset register through a two-flop synchronizer. In the table,
f is the ring cycle in which that register falls (``clk`` edge 5 after ``rst_n`` falls) and g the one
in which it rises. A request is launched towards the ``clk`` side from the ring edge that opens cycle
h+3 and is taken there three ``clk`` edges later, or four if the ``clk`` side's request synchronizer
resolves late.

.. list-table::
   :header-rows: 1

   * - Header at the node in ring cycle
     - Header leaves with
     - Request
     - Lost flag
   * - f-4 or earlier
     - busy and error clear
     - performed
     - unchanged
   * - f-3
     - busy and error clear
     - performed, or absorbed if the reset register falls on the first or second ``clk`` edge of
       cycle f (first to third with a late request synchronizer)
     - set if absorbed
   * - f-2, f-1
     - busy and error clear
     - absorbed by the ``clk`` side in reset
     - set
   * - f, f+1
     - busy and error clear
     - dropped before it is launched
     - set
   * - f+2 to g+1
     - error set
     - refused
     - unchanged
   * - g+2 or later
     - busy and error clear
     - performed
     - unchanged

A first flop of the ring side's reset synchronizer that resolves late moves one end of the error
window one ring cycle later. At the falling end, a header in f is then launched and absorbed, and one
in f+2 leaves with clean flags and is dropped before launch. Both set the flag. At the rising end, a
header in g+2 is refused with error and leaves the flag unchanged. The flag is therefore set exactly
when a request with clean flags was not performed, whichever flop resolves late.

Around a ring reset
~~~~~~~~~~~~~~~~~~~

The table gives the outcome of a write or read whose header reaches the node in ring cycle h, by the
cycle in which the node's ring reset register falls.

.. list-table::
   :header-rows: 1

   * - Ring reset register
     - Header
     - Request
   * - low in cycle h
     - lost at the node
     - not performed
   * - falls in h+1 or h+2
     - leaves with busy and error clear
     - dropped before it is launched
   * - falls in h+3 or later
     - leaves with busy and error clear
     - performed, if the ``clk`` side is out of reset (``req`` is high for a whole ring cycle, which the
       ``clk`` side always samples)

The flag is set in every case. A frame addressed to a node further on, or on its way back to the
master, is lost if it is still on the ring when the reset reaches the register that holds it.

In release 1.0 the node kept no flag and a status frame passed unchanged, as a frame with command
none. Requests in cycles f-3 to f+1 and those dropped by a ring reset were lost without a trace.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - State update and a visit of the same signal
     - The update is merged. A visit whose read precedes the update's write takes the written lane into
       its write-back, and an update that arrives while a visit of its signal is in flight is merged
       into that write-back. Where the update writes a lane that the visit also advances (carrier or
       code phase), the written value stands and that visit's step of the lane is dropped. The exact
       cycle rule is in *Signal generator and scenario updates*.
   * - Update to the coefficient, combiner or navigation table and the band that reads it
     - The update takes a cycle that neither band uses on that macro. A band read in the same block
       sees the old or the new word depending on its cycle, and the order is free. The host changes a
       table in use only where that is acceptable, or swaps buffers.
   * - Update to the navigation buffer in use
     - Written at once. Samples already delivered are unaffected, and every later sample takes its data
       from the new word, so the rest of a half-sent bit may change.
   * - Navigation buffer swap request and an update to either buffer
     - The swap takes effect at the next string boundary. Updates are written when they arrive,
       whichever buffer is active.
   * - Two updates to one signal lane
     - Applied in order of acceptance.
   * - Epoch during a visit
     - No new visit starts. The visit in flight finishes and writes back. Every schedule and the
       shared-macro parity restart together a fixed number of cycles after the epoch, so each band keeps
       its own cycles on the shared macros. The samples of the partial block are given in
       *Partition control*.
   * - Second epoch before the restart of the first
     - The restart is counted from the later epoch.
   * - Update during an epoch's drain or across the restart
     - Accepted and applied as at any other time.
   * - ``scen_valid`` during reset, init or MBIST
     - Not accepted (``scen_ready`` is low). The update stays offered until it is accepted.
   * - Ring frames to one node closer than the minimum spacing
     - A later write or read is refused with busy while the earlier crossing is in progress.
   * - Ring request while the node's ``clk`` side is in reset
     - Refused with error at once, never performed. Requests just before the error window are not
       performed either (Register ring).
   * - Read to a node, then a read to another node at once
     - Each node holds its own value. Each is returned only by a collect frame addressed to it.
