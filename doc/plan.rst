roatan-fcb design specification
===============================

roatan-fcb is the GLONASS FDMA channel bank of a GNSS simulator ASIC. Eight identical hardened
partitions (``fcb_part``) stand in one row inside the top level (``fcb_top``). Each partition
generates the L1 and L2 signals of one antenna element and delivers one complex sample every 56
cycles on L1 and every 72 cycles on L2 at the core clock of 1.008 GHz. The top holds the time base,
the scenario update distributor, output alignment, the MBIST controller and the register-ring
master. The design is built in ASAP7 with memory BIST and scan.

The ports, formats and the outcome of colliding requests are in *Interface specification*. The
arithmetic of each unit is in the datapath documents, partition control, the ring node and MBIST in
*Partition control*, the top-level units in *Top level* and the clock structure and boundary
timing in *Clocking and boundary timing*.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Contents
     - Planned cells
     - Ceiling in the limits
   * - ``fcb_part``
     - one element, instances ``u_part0`` (west) to ``u_part7`` (east)
     - 28,000
     - 56,000
   * - ``fcb_top``
     - top logic, partitions as hardened blocks
     - 14,000
     - 28,000

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Contents
   * - ``clk``
     - 0.992 ns in ``func`` and ``mbist``, 10 ns in ``scan_shift``
     - datapath, distributor, alignment, MBIST
   * - ``ring_clk``
     - 10 ns in every mode
     - ring nodes and ring master

The modes are ``func``, ``scan_shift`` and ``mbist``. Scan shift drives ``clk`` and ``ring_clk``
at 100 MHz through the functional ports, so no clock mux is needed. The two clocks are asynchronous.
Uncertainty is 30 ps for setup and 10 ps for hold in every mode. Setup is signed off at SS (0.63 V,
100 C) with 5% on-chip variation, and hold at SS and FF. The SRAM views are typical only and carry a
10% derate, so every figure that rests on them is an estimate.

``rst_n`` and ``ring_rst_n`` are asynchronous inputs. Each is synchronized at the top in its own
domain and reaches every partition through registers of equal depth. Every flip-flop uses a
synchronous reset, because no ASAP7 scan flop has an asynchronous one. No clock is divided, and the
sample rates come from enables.

Rates and schedules
-------------------

The core clock is 56 times the L1 sample rate. The IFFT has 32 points and each block advances the
output by 16 samples, so the channel grid is the output rate over 32 and the channel sample rate is
the output rate over 16.

.. list-table::
   :header-rows: 1

   * - Band
     - Sample period
     - Output rate
     - Block of 16 samples
     - Visit spacing (64 signals)
     - Channel sample rate
     - Channel grid
   * - L1
     - 56 cycles
     - 18 Msample/s
     - 896 cycles
     - 14 cycles
     - 1.125 Msample/s
     - 562.5 kHz
   * - L2
     - 72 cycles
     - 14 Msample/s
     - 1,152 cycles
     - 18 cycles
     - 0.875 Msample/s
     - 437.5 kHz

The frame of the time base is 8,064 cycles, the least common multiple of the two blocks (9 L1 blocks
and 7 L2 blocks). Every schedule runs from counters that a restart sets to zero. A restart follows
the end of reset and the init pass, and follows each epoch by a fixed number of cycles, so all
partitions and the top run in lockstep.

Partition data flow
-------------------

Each band has its own pipeline, and the bands share only the coefficient, combiner and navigation
macros.

1. The signal generator visits the 64 signals of its band once a block. A visit reads the signal's
   256-bit state word, advances the carrier NCO, the code NCO over the shared 511-chip ranging code and
   the navigation symbol with its 100 Hz meander and time mark, forms gain times code times data times
   the carrier phasor with one multiplier, and writes the word back.
2. The channel accumulator adds the sample into the frequency slot of its channel (channels -7 to +6,
   14 complex slots a band, double-buffered by block). Its read-add-write loop closes in one cycle.
3. The channel combiner corrects each slot for the interchannel bias, multiplies it by the channel's
   complex gain and delays it with a four-tap fractional-delay interpolator. One multiplier serves all
   168 products of a block.
4. The IFFT (32 points, radix 2, one multiplier, four cycles a butterfly, 320 cycles a block) turns the
   14 channel values into a block. Its input stage negates odd bins in odd blocks, which is the
   half-block phase rotation that a hop of 16 on 32 points needs.
5. The polyphase filter multiplies the 32 IFFT outputs by their 32 x TAPS window coefficients and adds
   them into 32 x TAPS - 16 partial sums in the delay-line macro (the transposed, overlap-add form).
   Completed sums leave through a 16-sample output buffer.
6. The output register next to the south pins drives ``l1_iq`` or ``l2_iq`` with its valid once every
   sample period.

TAPS, the taps per polyphase branch, is the sizing parameter: 12 planned, 8 to 16 accepted, with the
rates unchanged. It sets the window length, the partial-sum and coefficient depth and the filter's port
cycles, and moves few cells, because the filter does one complex product a cycle at every setting.

Memories and port cycles
------------------------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Contents
     - Accesses a block at TAPS 12 (L1 block of 896 cycles, L2 of 1,152)
   * - ``u_state_l1``, ``u_state_l2``
     - ``fakeram7_64x256``
     - one state word per signal
     - 64 reads and 64 writes, plus two for each state update
   * - ``u_dline_l1``, ``u_dline_l2``
     - ``fakeram_256x64``
     - 32 x TAPS - 16 = 368 partial sums, two a word, 184 words (248 words at TAPS 16)
     - 184 reads and 184 writes (248 each at TAPS 16)
   * - ``u_coef``
     - ``fakeram_256x64``
     - 16-bit coefficients, four a word, L1 words 0 to 127, L2 words 128 to 255
     - 96 reads a band (128 at TAPS 16), L1 on even cycles, L2 on odd
   * - ``u_bias``
     - ``fakeram_256x64``
     - combiner tables and interpolator history
     - given in *Channel accumulator and combiner*, L1 on even cycles, L2 on odd
   * - ``u_nav``
     - ``fakeram_256x64``
     - 64 navigation strings, double-buffered, two words each
     - one read a visit, 64 a band, L1 on even cycles, L2 on odd

Every macro stands behind a wrapper (``mem_64x256``, ``mem_256x64``) that holds the BIST collar: one
2:1 mux on address, write data, write enable and chip enable, selected by ``bist_active``. Nothing lies
between ``rd_out`` and the first register, a plain flip-flop whose D pin is ``rd_out``. BIST compares
that register's output a cycle later. The macros have no write mask, so a lane update is a
read-modify-write. From release 1.2 on, the wrapper gates the macro's clock with the chip enable after
the collar and loads the read register only in the cycle after a read (*Partition control*, Memory
wrappers).

A band unit uses a shared macro at most once in any four cycles. Each window of four cycles then
leaves at least two cycles in which neither band uses the macro, and a scenario update takes the first
of them. The even and odd cycles come from a parity counter that is reloaded with the band schedules
at every restart, so each band keeps its parity through an epoch.

Scenario updates and epoch
--------------------------

The top accepts at most one 128-bit update every 8 cycles. The update is registered at the port, at
spine registers 40 to 110 um either side of the centre, at a drop register above each partition and at
the partition's input, so all eight hold it in the same cycle, 4 cycles after acceptance. Each
partition applies it within the next 8 cycles. ``epoch`` enters on the west edge and passes a port
register, a mid-strip register, the drop registers and the partition input, also 4 cycles. Every
path to a partition has the same number of stages, and no hop exceeds about 600 um (0.36 ns of
repeated wire at SS). ``bist_done`` and ``bist_fail`` return through the same drop and mid-strip
registers.

An epoch starts no new visit. Visits in flight finish, updates go on as at any other time, and every
schedule, the parity counter, the time base and the alignment slices restart 32 cycles after the
epoch reaches the partition inputs. The restart is counted from the last epoch when two arrive close
together. The reset that ends last governs every transfer into the partitions.

Band enables
------------

Each band of a partition runs its visits only when its enable is set. The host writes the enables in
the control table. They take effect at the next restart, so after a configuration and an epoch the
output samples are a fixed function of the tables as written. This is what the reference model and
the testbench compare against.

Register ring and MBIST
-----------------------

The ring carries 16 bits and a frame flag at 100 MHz from the ring master through ``u_part0`` to
``u_part7`` and back. Writes are posted, reads are split and returned by a later collect frame to the
same node. Each node crosses into ``clk`` with a request and acknowledge handshake through two-flop
synchronizers, and keeps a lost flag that records requests cut by a ``clk`` or ring reset, which a status
frame reads and clears (release 1.1). The MBIST controller at the top is started through the ring and sends ``bist_start``
down the epoch pipeline. Each partition's engine tests its seven macros in parallel with March C- over
two data backgrounds (10 operations a word per background, 5,120 cycles for a 256-word macro), returns
``bist_done`` and ``bist_fail``, and then clears every macro. The failing macro and first failing
address are readable at each node.

Scan
----

Scan uses mux-D ASAP7 SDFH flops, whose only output is QN, so chains invert. A chain holds at most 250
flops of one clock and never crosses a partition boundary. ``scan_in`` is broadcast to all eight
partitions and to the top's chains, and ``scan_out`` comes from a mux chain along the north channel,
selected by ``scan_sel``. ``scan_en`` and ``test_mode`` each get a buffer tree, and ``test_mode``
opens every clock gate.

Hold buffers and area
~~~~~~~~~~~~~~~~~~~~~

Release 1.2 (run 026) added 13,326 buffers on data nets of a partition, 1,057 um2 of its 8,986 um2 of
cells, against 12,777 flops. Three quarters of them sat on scan links, which the chains then stitched by
location joined across clock leaves, and the repairs built every short path for about 30 ps of hold: a
10 ps pad at global route, 20 ps in the ECO on the router's extraction, on top of the 10 ps of uncertainty
that the constraints already hold. Release 1.3 repairs hold at its cause. The chains are stitched again by
clock leaf once the tree is built, so that a link needs no buffer, the HB delay cells stand in for chains of
buffers, and the margins are those that the correlation of the two extractions and the flat timing measured
(*Clocking and boundary timing*, Hold repair). The goals are a partition at most 8,537 um2 of cells (5% below
run 026) with at least 7,000 fewer added buffers, and a top no larger than in run 026. The RTL, ports,
outline, pins, macro placement and top floorplan are those of release 1.2.

Power
-----

The partition grid has M1 rails, M5 straps across the whole partition, macros included, and M6 straps
that are its supply pins. The top joins them with M7 straps and feeds them from an M8 and M9 mesh. The
static IR-drop limit of 3% of a rail is split into 0.8% inside a partition and 2.2% at the top, because
the drops of the two levels add. Each SRAM is counted at 1.5 mW.

The top's mesh is sized for the current of each rail at TT. Sign-off run 011 gave 327.7 mW, of which
323.3 mW is in the eight partitions at the 40.4 mW of their own run 009, so each rail carries about
468 mA. The top's share of 2.2% is 15.4 mV a rail. Sign-off takes 0.401 ohm a square for M7, M8 and M9,
8.2 ohm a cut for V6 and V7 and 6.3 ohm a cut for V8, so a 2 um strap on M8 or M9 has 0.2 ohm/um and
the thick layers of the kit are no better than M7.

Supply model
~~~~~~~~~~~~

The package is not chosen yet. The model below is taken from common flip-chip practice and is fixed
ahead of the mesh. The package design must confirm it, and the drop must be analysed again if it
differs.

.. list-table::
   :header-rows: 1

   * - Item
     - Assumption
     - Reason
   * - Bumps
     - copper pillars in a full area array at 130 um pitch
     - the usual pitch of a flip-chip array on a standard organic substrate at this node
   * - Pad
     - 60 um square
     - a pillar of about half the pitch
   * - Pattern
     - every bump over the strip is a supply bump, VDD and VSS alternating in both directions
     - the strip lies inside the die and its signals run on-die to its neighbours
   * - Place
     - a column at the middle of the strip, rows 65 um above and below its centre line
     - two rows fit over the 213.8 um strip; the eleven columns that fit whole leave the last 65 um at
       each end without a pad
   * - Feed
     - each pad feeds every M9 strap of its net that runs under it, at points 2 um apart
     - the pad and its vias tie those straps together; bump and package resistance are left out

This gives 22 bumps over the strip, 11 a rail, so each carries about 42.5 mA. ``scripts/power/bumps.py``
writes the feed points from the grid script into the sign-off configuration.

Top mesh
~~~~~~~~

M8 and M9 carry no signals. The kit allows straps of at most 2 um on them, and the DRC deck wants 1 um
between long edges, so the densest mesh has 2 um straps 1 um apart: one VDD and one VSS strap every 6 um,
horizontal on M8 and vertical on M9. Each rail then covers a third of each layer, an effective sheet of
1.2 ohm a square in the strap direction. A pad spreads its current into that sheet with a drop of about
I R / 2 pi x ln(d / r), where d is about 130 um to the midpoint between pads of the rail and r is 34 um,
the radius of a circle of the pad's area. For 42.5 mA this is about 11 mV, or 1.6%.

M7 keeps 0.544 um straps, one of each rail every 10.8 um, across the whole strip. Over a partition they
cross each rail's M6 supply pins every 5.4 um, 496 crossings a rail, and every M8 strap of their rail.
The V8 arrays at M8 and M9 crossings have cuts at a 0.114 um pitch and the V6 arrays at 0.078 um, which
keeps them at the deck's spacing.

The router's drop analysis (``make ir-estimate``), given sign-off's resistances, power and feed points,
read the old layout of run 011 at sign-off's own 10.39% and 19.65%, so it was used to size the mesh. On
the routed top with this mesh it reads 1.92% on VDD and 1.91% on VSS, and sign-off's power and IR-drop
checks read 1.92% and 1.91% (run 013). The rest of the drop is shared by the three upper
layers: with M8 made ideal the estimate falls to 1.13%, with M9 to 1.30% and with M7 and V6 to 1.30%.
M7 straps at twice the density would gain only 0.09%, so M7 keeps its pitch and its tracks for the top's
vertical signals. The partition's own drop, 0.71% in run 009, adds to the top's, about 2.6% of the rail
in all against the 3% of the requirement.

Power of the SRAM clocks
~~~~~~~~~~~~~~~~~~~~~~~~

Each SRAM view charges 1.345 pJ on every rising and every falling clock edge, whether the macro is selected
or not, so an ungated macro costs 2.71 mW of clock energy at 1.008 GHz, on top of its 0.13 mW of leakage and
the 1.5 mW that sign-off counts for an active SRAM. Release 1.1 clocked all seven macros in every cycle,
19.0 mW a partition. The schedules select them on about 1.36 cycles a clock summed over the seven (the bias
macro's five accesses for each of 14 slots a block included), so about 3.7 mW of that falls in selected
cycles and 15.3 mW a partition, 122 mW at the top, can be recovered by gating each macro's clock with its
chip enable. With the logic as in 1.1 (10.0 mW) this gives about 25.1 mW a partition. The read registers
behind the macros (832 flops a partition) were also loaded in every cycle, at about 1.2 uW a flop, so
gating them with the registered read select takes about 1 mW more off the logic. The goals of release 1.2
at TT on the workload are a partition at most 26 mW, its power outside the SRAMs at least 10% below 1.1's
9.990 mW, and the top at most 213 mW (eight partitions at 26 mW and the top's own 4 mW). The SRAM part of
the saving rests on the abstract view, which charges a deselected edge like an access, and a compiled SRAM
spends less on one, so that part is an estimate.

Cell budget
-----------

The planned partition size was 28,000 cells. The first synthesis at SS counted the units at TAPS 8, 12
and 16 (run 001 in ``runs/``). TAPS moves the count by less than 0.3%, so no setting comes near 28,000,
and the planned size is corrected to 38,800 cells. TAPS stays at 12, which gives the better image
rejection of the bit-exact bank (*Reference model*). Nothing was padded or cut to reach a size.

.. list-table::
   :header-rows: 1

   * - Unit (both bands)
     - Plan
     - TAPS 8
     - TAPS 12
     - TAPS 16
     - Flops at TAPS 12
   * - signal generators
     - 6,400
     - 6,437
     - 6,412
     - 6,414
     - 843
   * - channel accumulators
     - 3,600
     - 5,002
     - 4,991
     - 4,998
     - 2,778
   * - combiners
     - 2,000
     - 4,259
     - 4,265
     - 4,219
     - 888
   * - IFFTs
     - 9,600
     - 10,725
     - 10,745
     - 10,758
     - 4,946
   * - polyphase filters
     - 4,400
     - 6,784
     - 6,736
     - 6,727
     - 1,952
   * - update unit, ring node and registers, shared ports
     - 1,500
     - 874
     - 875
     - 874
     - 186
   * - MBIST engine, control, macro wrappers
     - 2,800
     - 4,517
     - 4,547
     - 4,506
     - 1,083
   * - port registers
     -
     - 253
     - 252
     - 253
     - 93
   * - total
     - 30,300
     - 38,851
     - 38,823
     - 38,749
     - 12,769

Most of the excess lies in flip-flop storage: 9,676 flops hold the accumulator sums, the IFFT working
store and the filter's pipeline and output buffer. The top's own logic synthesizes to 7,133 cells
(2,982 flops) against the 14,000 of the requirements, and its planned size is corrected to that
figure. Placement adds the repeaters of the strip-long nets, about 14,900 cells in all.

Floorplan
---------

The partition outline follows from 53% utilization of the core by cells and macros: 7,555 um2 of
placed cells and 6,623 um2 of macros give a core of 163.7 x 164.2 um (die 168.0 x 168.5 um), and the
placed partition measures 53.8%. L1 occupies the west half and L2 the east half, mirrored. The state
macros sit in the north corners and the delay-line macros in the south corners, with ``u_coef``,
``u_nav`` and ``u_bias`` between them along the south edge. Every macro is flush with the core edge and
placed R0 or MY, with its pin edge facing the logic. Pins lie on M5 on the north and south edges and on
M4 on the west and east edges.

The top is a strip of 1,490.8 x 213.8 um (7.0 to 1). The eight partitions stand in one row from x = 62.2
to 1,488.2 um with channels of 11.66 um. West of them a block 60 um wide is planned for the ring master,
the MBIST controller, the time base and the reset synchronizers. A north channel of 25.9 um (24 um
requested, the die height rounded up to the 2.16 um grid) carries the scenario and epoch spine, the BIST
and scan broadcast and the scan-out select chain, and a south channel holds the alignment slices under
their partitions. Only the epoch port register is held to a region. In the routed layout of sign-off run
011 the placer put the west block's units in the north channel over ``u_part0`` and ``u_part1``, and the
scan-out select in the north channel, most of its gates above ``u_part2`` and its buffers along the
channel (*Top level*, Units and placement and Scan-out select). Partitions route on M1 to M6. The top
routes on M1 to M7 and keeps M8 and M9 for power, so long horizontal top wiring stays in the channels.

The clock trees, the boundary clock phase that the neighbouring blocks must match, and the margins are
specified in *Clocking and boundary timing*.
