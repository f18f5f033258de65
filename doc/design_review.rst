Design review
=============

The plan was read by reviewers who had only the requirements and the plan, and who worked concrete
cases through it. A second reading added cases D11 to D16. Each row gives the failing case, its
severity, the fix now in the specification and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 22 8 30 20

   * - #
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - D1
     - A direct-form polyphase filter needs 64 x TAPS stored samples (384 words at 12 taps) against the
       256-word delay-line macro, so lags 12 to 23 would read data twelve blocks too new.
     - serious
     - Transposed overlap-add form with 32 x TAPS - 16 partial sums, two 16+16-bit sums a word
       (184 words at 12 taps, 248 at 16). Completed sums leave through a 16-sample output buffer.
     - Top bench ``workload``: all sixteen streams bit-exact against the reference model. Image
       rejection of the model against a floating-point bank (*Reference model*)
   * - D2
     - An update of signal 5 reads at cycle 99 and writes at 101, while the visit reads the old word at
       100 and writes it back at 106, so the update is lost.
     - serious
     - Address compare in both directions with forwarding into the visit's write-back. Where both
       write one lane, the written value stands and the visit's step is dropped.
     - Top bench ``updates`` and partition bench ``updates``: an update in every cycle from eight before
       a visit's read to its write-back, lanes 0 and 3, both bands
   * - D3
     - Ring writes W0, W1, W2 back to back to one node lose W1 and reorder the rest. Reads R(A), R(B)
       return A's value as B's with no flag.
     - serious
     - A request that meets a busy crossing is refused with busy. Read data returns with a valid flag.
       The minimum spacing of frames to one node is specified, and at that spacing no write is lost or
       reordered.
     - Top bench ``workload`` and partition bench ``ring``: W-W-W, R-R and W-R frames to one node at and
       below the minimum spacing
   * - D4
     - L1 and L2 fetches from the navigation macro coincide every 126 cycles, giving two accesses in one
       cycle on a single port when a bit edge falls on both bands there.
     - serious
     - The navigation macro is split by cycle parity like the coefficient and combiner macros: L1 on even
       cycles, L2 on odd, updates in cycles that neither band uses.
     - Top bench ``navedge``: one satellite on both bands, its symbol edge read at cycle 126 of the frame
   * - D5
     - After ``rst_n`` falls, a ring node learns of the ``clk``-side reset 10 to 20 ns later and posts a
       write that is then performed into freshly reset registers.
     - serious
     - A request that meets the ``clk`` side in reset is answered at once with the error flag, never
       held and never performed after the reset ends.
     - Top bench ``reset_clk``: frame streams around ``rst_n`` assertion and release. Ring node unit bench:
       a write in each of 23 ring cycles around the reset, at 10 clock phases
   * - D6
     - An epoch in mid-block restarts the schedule so that signal 0 is read in the cycle of an in-flight
       write-back on the same port, and flips the shared-macro parity.
     - serious
     - An epoch starts no new visit, lets visits in flight finish, and restarts every schedule a fixed,
       even number of cycles later. See D13 for the parity.
     - Top bench ``epochs``: 18 epoch positions within a visit, two epochs in one visit, one in the restart
       cycle
   * - D7
     - The top leaves reset several cycles before the partitions, so an epoch in the first cycle after
       release reaches partitions that are still in reset and is lost.
     - serious
     - Every top register that starts a transfer into the partitions leaves reset from the same final
       stage as the partitions.
     - Top bench ``reset_clk`` and ``reset_ring``: an epoch, an update and a ring frame in the first cycle
       after each reset ends
   * - D8
     - The first plan's stores and multipliers imply 35,000 to 40,000 cells a partition, and TAPS moves
       only memory depth.
     - serious
     - Per-unit cell budget, interpolator history in the combiner macro, one multiplier each for the IFFT
       and the combiner. The first synthesis counts cells at TAPS 8, 12 and 16 and the planned size is
       corrected, never padded.
     - First synthesis, cells per unit (``runs/``)
   * - D9
     - ``bist_done`` and ``bist_fail`` from ``u_part7`` cross about 1,240 um of the strip in one cycle,
       and the epoch hops exceed 300 um.
     - minor
     - BIST status returns through the drop and mid-strip registers. The hop limit is about 600 um.
     - Placed timing of the top in ``func`` and ``mbist`` (run 003) and the top's sign-off timing
   * - D10
     - ``scen_ready`` stays high during MBIST while the collars drop every update, so an accepted update
       is never applied.
     - minor
     - ``scen_ready`` and the sample valids are low while MBIST runs.
     - Top bench ``mbist``: ``scen_valid`` held high throughout, no update accepted
   * - D11
     - An epoch arrives at cycle 100 and the schedules restart at 114. Updates accepted at 97 and 105 are
       lost if updates stop for the drain, although the handshake accepted them.
     - serious
     - An epoch stops only new visits. Updates start, merge and finish during the drain and across the
       restart under the normal 8-cycle rule.
     - Top bench ``upd_epoch``: epochs every 21 cycles while updates flow, the last lanes arriving across
       the restart, then a bit-exact comparison
   * - D12
     - Blocks advance by 16 samples but the IFFT has 32 points, so a carrier of bin k needs the factor
       (-1)^(k m) at block m. Without it every odd channel cancels, and a model written from the same
       steps shares the error.
     - serious
     - The IFFT's input stage negates odd bins in odd blocks. The reference model is checked against
       directly computed carriers on every channel.
     - Top bench ``reset_clk`` and ``reset_ring`` on case ``channels`` (one carrier on each of the 14
       channels). ``make model`` checks every channel against a direct carrier, and fails with the rotation
       removed
   * - D13
     - With a parity counter that only reset starts, an epoch reaching the partitions on an odd count
       restarts the schedules on an odd cycle, and each band then uses the other band's cycles on the
       shared macros.
     - serious
     - The parity counter is reloaded at the restart together with the band schedules. The epoch latency
       stays fixed.
     - Top bench ``epochs`` on case ``oddepoch``: an epoch that reaches the partitions in an odd cycle,
       then a bit-exact comparison (the L2 window differs from L1's)
   * - D14
     - A read to node 3 and then a read to node 5: a third frame receives node 3's data and then node 5's
       over it, so node 3's value never reaches the host.
     - serious
     - A node changes only frames addressed to it. Read data is returned by a later collect frame
       addressed to that node and held until then.
     - Top bench ``workload`` and the ring node unit bench: reads of two nodes back to back
   * - D15
     - SRAMs hold random data after power-up and MBIST, so unconfigured signals transmit random gains,
       phases and slots.
     - serious
     - After a ``clk`` reset and after MBIST the partition writes zeros to all seven macros before visits
       start, with ``scen_ready`` and the sample valids low.
     - Top bench ``mbist``: after MBIST every table but the signal states is written and the output stays
       silent
   * - D16
     - The sample outputs have 0.512 ns after the edge, but the clock trunk and branch to partition 7
       take about 0.75 ns, so the outputs miss by over 0.24 ns once the tree is built.
     - serious
     - The boundary clock phase is defined. The insertion delay at each corner is specified and applied
       as external clock latency in the port constraints, and the neighbouring blocks' clocks must match
       it (*Clocking and boundary timing*).
     - The top's sign-off timing with propagated clocks at every corner
