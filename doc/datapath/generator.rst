Signal generator and scenario updates
=====================================

Each band has its own signal generator (``sig_gen``, parameter ``BAND`` 1 or 2) with its own state
macro (``u_state_l1`` or ``u_state_l2``). The generator visits the 64 signals of its band once per
block, one signal every ``P`` cycles, where ``P`` is 14 on L1 and 18 on L2. A visit reads the signal's
256-bit state word, forms one complex sample from it, advances the carrier and code oscillators and
the navigation timing, and writes the word back. The sample goes to the channel accumulator of the
band. The update unit (``upd_apply``) writes scenario updates into the state macros, the shared macros
(``u_coef``, ``u_bias``, ``u_nav``) and the control register. Each shared macro has one port mux
(``shared_port``) for the two bands and the update unit.

State word
----------

The state word holds four 64-bit lanes. Lane ``n`` occupies bits ``64n+63:64n`` of the macro word,
and a state update always writes one whole lane.

.. list-table::
   :header-rows: 1

   * - Lane
     - Bits of the lane
     - Field
     - Range
   * - 0
     - 31:0
     - carrier phase, in units of 2^-32 cycle
     - any
   * - 0
     - 63:32
     - carrier step, added to the phase at every visit
     - any
   * - 1
     - 31:0
     - code phase fraction, in units of 2^-32 chip
     - any
   * - 1
     - 63:32
     - code step, added to the fraction at every visit
     - any
   * - 2
     - 8:0
     - chip index
     - 0 to 510
   * - 2
     - 12:9
     - code period count within the symbol (1 ms periods)
     - 0 to 9
   * - 2
     - 20:13
     - symbol count within the string (10 ms symbols)
     - 0 to 199
   * - 2
     - 21
     - active navigation buffer
     - 0 or 1
   * - 3
     - 15:0
     - gain, unsigned
     - any
   * - 3
     - 19:16
     - channel slot (slot ``n`` is channel ``n - 7``)
     - 0 to 13
   * - 3
     - 20
     - enable
     - 0 or 1
   * - 3
     - 21
     - buffer swap request
     - 0 or 1

Bits 63:22 of lanes 2 and 3 are reserved. The generator ignores them and writes them as zero at
every visit. After the init pass every word is zero, so every signal is disabled until the host
writes its lane 3.

The carrier step is the carrier frequency of the signal relative to the centre of its channel,
divided by the channel sample rate (1.125 Msample/s on L1, 0.875 Msample/s on L2) and scaled by
2^32. The code step is the chip rate (0.511 Mchip/s plus the code Doppler) divided by the channel
sample rate and scaled by 2^32. It is below 2^32 for every real signal, so the chip index moves by
at most one chip per visit.

Visit schedule
--------------

Visit ``v`` (signal ``v``, 0 to 63) of a block is timed from the band's cycle counter
(``l1_cycle`` or ``l2_cycle``), which is 0 in the restart cycle. In the table, ``P`` is 14 on L1 and
18 on L2.

.. list-table::
   :header-rows: 1

   * - Band cycle
     - Step
   * - ``P*v + 1``
     - start decision: the visit is made only if ``run`` and ``enabled`` are high and ``visit_hold``
       is low
   * - ``P*v + 3``
     - state read of word ``v``
   * - ``P*v + 6`` (L1), ``P*v + 7`` (L2)
     - ``u_nav`` read, on an even cycle for L1 and an odd cycle for L2
   * - ``P*v + 9``
     - state write of word ``v``
   * - ``P*v + 11``
     - ``smp_valid`` high with the sample

The last visit of a block delivers its sample in band cycle 893 on L1 and 1,145 on L2, inside the
block in which it started. The state macro is used in two cycles of each visit and the navigation
macro in one. Every other cycle of the state macro is free for updates.

Visit arithmetic
----------------

A visit computes its sample from the word as read, and computes the written word from the same
read word. With the fields of the word as read:

1. ``phase' = (phase + carrier_step) mod 2^32``.
2. ``frac' = (frac + code_step) mod 2^32``, and ``carry`` is the carry out of that sum.
3. If ``carry`` is 1, the chip index advances: ``chip' = 0`` if ``chip >= 510``, else ``chip + 1``.
4. If the chip index wrapped to 0, the code period count advances: 0 if it is 9 or more, else plus 1.
5. If the code period count wrapped to 0, the symbol count advances: 0 if it is 199 or more, else
   plus 1.
6. If the symbol count wrapped to 0 (a string boundary) and the swap request is 1, the active buffer
   is inverted and the swap request is cleared. Without a request the active buffer stays.
7. Every other field is written back unchanged.

If the enable read is 0, the visit writes the word back unchanged (reserved bits zero) and
delivers no sample. The visit still reads the state and ``u_nav`` in its cycles.

Ranging code
------------

All signals use the GLONASS standard-accuracy ranging code, a 511-chip maximal sequence from a
9-stage shift register with feedback polynomial 1 + x^5 + x^9. The register starts with all ones,
the feedback (stage 5 XOR stage 9) enters stage 1, and the code is taken from stage 7. Chip index 0
is the output of the all-ones state. The first 16 chips, chip 0 in the most significant bit, are
``0xFE0F``. The code is held in a 512-entry table whose entry 511 is 0. A chip value of 1 inverts
the sample.

Navigation data
---------------

A string lasts 2 s, or 200 symbols of 10 ms. Symbols 0 to 169 carry the 85 data bits, and symbols
170 to 199 carry the 30-chip time mark. The host writes the bits already in relative code, with the
Hamming check bits and the idle bit included, so the generator does no coding of its own.

``u_nav`` holds two buffers per signal. Word ``{s[5:0], b, w}`` is word ``w`` of buffer ``b`` of
signal ``s``. Data bit ``j`` (0 to 84, in order of transmission) is bit ``j mod 64`` of word
``j div 64``. Bits 63:21 of word 1 are not used.

For the symbol count ``n`` read in a visit, the data symbol ``d`` is:

* ``n`` 0 to 169: ``d = bit (n div 2) XOR (n mod 2)``, which is the data bit with the 100 Hz
  meander. The first 10 ms half carries the bit and the second half its complement.
* ``n`` 170 to 199: ``d = TM[n - 170]``, where ``TM`` is ``111110001101110101000010010110`` with
  ``TM[0]`` first. The time mark has no meander.
* ``n`` 200 to 255 cannot arise from valid fields. If written, ``d`` is 0.

The visit reads ``u_nav`` word ``{v, b, n[7]}``, where ``b`` is the active buffer read in the same
visit. A value of 1 in ``d`` inverts the sample.

The host loads a new string into the inactive buffer and then sets the swap request in lane 3. The
swap happens in the visit whose advance crosses the string boundary, and the next symbol comes from
the new buffer. An update to the buffer in use changes every sample whose ``u_nav`` read comes after
the update's write (see Shared macro writes). A bit that is partly sent at that time has its
remaining samples from the new value.

Sample
------

The carrier phasor uses a quarter-wave table ``T`` of 256 unsigned 15-bit entries:

``T[k] = round(32767 * sin(pi * (2k + 1) / 1024))`` for ``k`` = 0 to 255.

No entry lies near a rounding tie. Check values are ``T[0]`` = 101, ``T[1]`` = 302, ``T[128]`` =
23241 and ``T[255]`` = 32767. The phase as read gives the quadrant ``q = phase[31:30]`` and the index
``k = phase[29:22]``. With ``~k`` for ``255 - k``:

.. list-table::
   :header-rows: 1

   * - ``q``
     - cosine magnitude
     - cosine negative
     - sine magnitude
     - sine negative
   * - 0
     - ``T[~k]``
     - no
     - ``T[k]``
     - no
   * - 1
     - ``T[k]``
     - yes
     - ``T[~k]``
     - no
   * - 2
     - ``T[~k]``
     - yes
     - ``T[k]``
     - yes
   * - 3
     - ``T[k]``
     - no
     - ``T[~k]``
     - yes

The one multiplier forms ``gain * cos_mag`` and then ``gain * sin_mag`` (16 by 15 bits, unsigned).
Each product is rounded to 16 bits as ``m = (product + 2^15) >> 16``, which is at most 32767. With
``c`` the code chip at the chip index read, ``s_i = c XOR d XOR cos_negative`` and ``s_q = c XOR d
XOR sin_negative``:

``smp_i = s_i ? -m_i : m_i`` and ``smp_q = s_q ? -m_q : m_q``.

The sample is therefore gain times code times data times ``exp(+j * 2 * pi * phase / 2^32)``, with
the phase taken at the centre of its 1/1024-cycle table step. ``smp_slot`` is the slot read and
``smp_block_odd`` is the band's ``block_odd`` in the start decision cycle. A visit whose slot is 14
or 15 advances normally but delivers no sample.

Run flag, hold and restart
--------------------------

While ``run`` or the band's active run flag (``enabled``) is low, the generator starts no visit, so
state words do not change and no sample is delivered. The active run flag is copied from the control
register at a restart (see Control register).

``visit_hold`` is sampled only in the start decision cycle. A visit that has started always
finishes, with its write and its sample, and a restart does not cut it short. Because a restart
comes 32 cycles after the epoch and a visit takes 10 cycles from its decision to its sample, no visit
is in flight at a restart. Signals that were visited in the partial block before the epoch are one
step further on than those that were not. The first visit after a restart is visit 0, with its
decision in band cycle 1.

Scenario updates
----------------

An update word is taken by ``upd_apply`` in the cycle in which ``upd_valid`` is high at its input,
called cycle ``c`` below (the output of the partition's input register). The update is ignored
unless mask bit ``part_id`` is set and the table is 0 to 5. The reserved fields are ignored.
Otherwise the update is held from cycle ``c + 1`` until its target takes it, which is no later than
cycle ``c + 4``. Every update is in its macro or register by the end of cycle ``c + 7``. The top leaves
at least 8 cycles between updates, so one holding register is enough.

.. list-table::
   :header-rows: 1

   * - Table
     - Target
     - Address
     - Action
   * - 0
     - ``u_state_l1``
     - signal, bits 5:0 (bits 7:6 ignored)
     - lane write by read-modify-write, merged with visits
   * - 1
     - ``u_state_l2``
     - signal, bits 5:0 (bits 7:6 ignored)
     - lane write by read-modify-write, merged with visits
   * - 2
     - ``u_coef``
     - word 0 to 255
     - word write through the shared port
   * - 3
     - ``u_bias``
     - word 0 to 255
     - word write through the shared port
   * - 4
     - ``u_nav``
     - word 0 to 255
     - word write through the shared port
   * - 5
     - control register
     - register 0 (others ignored)
     - register write

Control register
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Register
     - Bit
     - Field
     - Reset
   * - 0
     - 0
     - ``l1_enable``, pending run flag of L1
     - 0
   * - 0
     - 1
     - ``l2_enable``, pending run flag of L2
     - 0

Bits 63:2 are ignored. A write arriving in cycle ``c`` shows on the outputs ``l1_enable`` and
``l2_enable`` from cycle ``c + 2``. Partition control copies them to the band run flags at each
restart, so a write arriving in cycle ``c`` is taken by the first restart in cycle ``c + 3`` or later.

Shared macro writes
~~~~~~~~~~~~~~~~~~~

``shared_port`` gives its macro to the L1 unit in an even cycle (``parity`` 0) in which it requests,
to the L2 unit in an odd cycle in which it requests, and otherwise to the update unit. An update to
``u_coef``, ``u_bias`` or ``u_nav`` is written in the first cycle from ``c + 1`` on in which the band
owning that cycle makes no request to that macro. Each band unit uses a shared macro at most once in
four cycles, so the write lands in cycle ``c + 1``, ``c + 2`` or ``c + 3``. A band read in a later
cycle returns the new word, and a band read in the same cycle or earlier returns the old one.

For ``u_nav`` the generators are the only band units, so a ``u_nav`` read of a visit in cycle ``n``
sees an update arriving in cycle ``c`` when ``n >= c + 3``, or when ``n = c + 2`` and no generator
reads ``u_nav`` in cycle ``c + 1``.

State lane updates
~~~~~~~~~~~~~~~~~~

A state update writes one lane of one signal. The state port reads the word, replaces the lane with
the 64-bit payload and writes the word back two cycles later. The read takes the first cycle ``t``
from ``c + 1`` on in which no visit uses the port in cycle ``t`` or ``t + 2``, so the write lands no
later than ``c + 4``. Visits are never delayed.

A visit of the same signal can overlap the update. Let the visit read the state in cycle ``r``. The
outcome depends only on ``c - r``:

.. list-table::
   :header-rows: 1

   * - Arrival
     - Outcome for the visit reading in cycle ``r``
   * - ``c <= r - 4``
     - The update is written before ``r``. The visit reads the new lane, uses it for its sample and
       advances it.
   * - ``r - 3 <= c <= r + 4``
     - The visit takes the payload into its write-back in place of that lane. The visit's sample uses
       the old lane, and its step of that lane is dropped. The written value stands.
   * - ``c >= r + 5``
     - The update reads the word that the visit wrote and replaces the lane.

In every case the lane holds the payload after both are done, and the first visit that uses and
advances the written value is the first visit whose state read is in cycle ``c + 4`` or later. For a
model, a state update arriving in cycle ``c`` acts as if applied in whole between the visits that
read in cycle ``c + 3`` and those that read in cycle ``c + 4``, each visit acting in whole at its read
cycle. A carried lane is written with its reserved bits zero, like every visit write.

In the middle row the update is carried by the visit. When the update has already read the word
(``c = r - 3`` or ``r - 2``) it also makes its own write, in cycle ``r + 1``, which the visit's write in
``r + 6`` replaces with the same lane. Otherwise the update hands its lane to the visit and makes no
access. The visit then writes it in cycle ``r + 6``, at most 7 cycles after arrival. Two updates to
one signal are at least 8 cycles apart, so at most one of them falls in the middle row of a visit.

An epoch stops new visits only. Updates arriving during the drain, in the restart cycle or after it
are applied by the same rules.

Ports
-----

The generator, the update unit and the port muxes have the ports below. Every output is driven by a
register except the macro port signals of ``shared_port`` and of the generator's state port, the
grants and ``upd_done``. These are small logic on registered requests. Read data from a macro wrapper (``rd_q``) is valid from the second cycle after
the access and is taken in exactly that cycle.

.. list-table:: ``sig_gen``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock, synchronous reset (active low)
   * - ``run``, ``enabled``
     - in
     - 1, 1
     - band schedule running (``run_l1``) and active run flag (``l1_enabled``), or the L2 pair
   * - ``visit_hold``
     - in
     - 1
     - no new visit while high
   * - ``band_cycle``
     - in
     - 11
     - ``l1_cycle`` (zero extended) or ``l2_cycle``
   * - ``block_odd``
     - in
     - 1
     - block parity since restart
   * - ``state_ce``, ``state_we``, ``state_addr``, ``state_wd``
     - out
     - 1, 1, 6, 256
     - functional side of ``mem_64x256``
   * - ``state_rd_q``
     - in
     - 256
     - read data of ``mem_64x256``
   * - ``upd_valid``
     - in
     - 1
     - a state update of this band is held
   * - ``upd_signal``, ``upd_lane``, ``upd_payload``
     - in
     - 6, 2, 64
     - the held update
   * - ``upd_done``
     - out
     - 1
     - the held update is written or handed to a visit
   * - ``nav_req``, ``nav_addr``
     - out
     - 1, 8
     - ``u_nav`` read request to its ``shared_port``
   * - ``nav_rd_q``
     - in
     - 64
     - read data of ``u_nav``
   * - ``smp_valid``, ``smp_slot``, ``smp_i``, ``smp_q``, ``smp_block_odd``
     - out
     - 1, 4, 16, 16, 1
     - sample to the channel accumulator

.. list-table:: ``upd_apply``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock, synchronous reset (active low)
   * - ``part_id``
     - in
     - 3
     - partition number, static
   * - ``upd_valid``, ``upd_data``
     - in
     - 1, 128
     - update from the partition's input register
   * - ``state_l1_valid``, ``state_l2_valid``
     - out
     - 1, 1
     - a state update of that band is held
   * - ``state_signal``, ``state_lane``, ``state_payload``
     - out
     - 6, 2, 64
     - the held state update
   * - ``state_l1_done``, ``state_l2_done``
     - in
     - 1, 1
     - from the generators
   * - ``coef_req``, ``bias_req``, ``nav_req``
     - out
     - 1 each
     - write requests to the shared ports
   * - ``shared_addr``, ``shared_wd``
     - out
     - 8, 64
     - word and data of the held write
   * - ``coef_grant``, ``bias_grant``, ``nav_grant``
     - in
     - 1 each
     - the write is made in this cycle
   * - ``l1_enable``, ``l2_enable``
     - out
     - 1, 1
     - pending run flags

.. list-table:: ``shared_port``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``parity``
     - in
     - 1
     - 0 in L1 cycles, 1 in L2 cycles
   * - ``l1_req``, ``l1_we``, ``l1_addr``, ``l1_wd``
     - in
     - 1, 1, 8, 64
     - L1 band unit, honoured only when ``parity`` is 0
   * - ``l2_req``, ``l2_we``, ``l2_addr``, ``l2_wd``
     - in
     - 1, 1, 8, 64
     - L2 band unit, honoured only when ``parity`` is 1
   * - ``upd_req``, ``upd_addr``, ``upd_wd``
     - in
     - 1, 8, 64
     - update write
   * - ``upd_grant``
     - out
     - 1
     - the update write is made in this cycle
   * - ``ce``, ``we``, ``addr``, ``wd``
     - out
     - 1, 1, 8, 64
     - functional side of ``mem_256x64``

Read data of a shared macro goes from its wrapper to every requester, and each takes it in the
second cycle after its own read.
