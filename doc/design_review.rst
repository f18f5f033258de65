Design review
=============

The plan was read by reviewers who had only the requirements and the plan, and who worked concrete
cases through it. A second reading added cases D11 to D16. Release 1.1 adds the lost flag of the ring
nodes: D17 is the case that asked for it, and D18 to D24 come from the same kind of reading of the 1.1
specification, worked cycle by cycle against the node's handshake. Release 1.2 gates the SRAM clocks and
read registers, and D25 to D27 come from a reading of its plan against the SRAM views. Release 1.3 repairs
hold at its cause to recover area, and D28 to D33 come from a reading of its plan with the released project
and the sign-off command's help; D34 and D35 come from the top's failures in its first two sign-off runs.
Release 1.4 mends three faults of release 1.3, D36 to D38, in the port data, the floorplan checks and the
hand-off views. Release 1.5 adds D39, the top's boundary clock phase, and D40, a gap in the register map.
Each row gives the failing case, its severity, the fix now in the specification and the
test or run that covers it.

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
   * - D17
     - A write to ``u_part3`` whose header reaches its node in ring cycle f-1 of a ``clk`` reset leaves with
       busy and error clear and is absorbed by the ``clk`` side in reset. A read there leaves nothing to
       collect. Neither the host nor the master can tell (release 1.0).
     - serious
     - Every node keeps a lost flag, set when a request with clean flags is not performed because its
       ``clk`` side entered reset, and by every ring reset. A status frame (command 0) reads it in the
       header's error bit and clears it.
     - Partition and top bench runs ``lost``: a write and a read in each header cycle from f-5 to g+2, at
       several phases between the clocks, at node 8 and at partition nodes
   * - D18
     - A write whose header reaches the node in f+1 leaves with clean flags 8 to 18 ns after the ``clk``
       reset register fell, so a clean header does not mean that the logic behind it was out of reset.
     - moderate
     - A clean header shows only that the ring side took the request. The request is confirmed by a
       status frame 6 ring cycles or more after its header. It is dropped before launch, never performed
       during the reset, and it sets the flag.
     - Runs ``lost``: headers in f and f+1 (f+2 with a late flop) are not performed and set the flag
   * - D19
     - A 1.0 host sends command 0 frames to node 3 as fillers. After 1.1 such a frame clears node 3's
       flag, and a later status read returns clear although a write was lost.
     - moderate
     - Command 0 is the status frame. A frame that must pass every node unchanged names a node from 9
       to 15 (integration notes).
     - Specification only
   * - D20
     - The first 1.1 text said that the error window holds at least 8 ring cycles at the minimum reset
       length. A reset of exactly 80 ns whose first edge comes 0.9 ns after the pin gives 7 (6 with a late
       flop).
     - low
     - The sentence is removed. No outcome depends on the window's length.
     - Specification only
   * - D21
     - A read is performed and its value held. A second read to the node is absorbed by a ``clk`` reset.
       The specification said that the value stays held until a read replaces it, so a collect should
       return the first value, but the node dropped it when it took the second header.
     - low
     - A read drops the held value when the node takes its header. After a read that is not performed,
       every collect returns valid clear until a later read is performed.
     - Runs ``lost``: a collect after each read of the sweep
   * - D22
     - A status header returns error set and the host, which repeats every header with error, repeats
       it. The repeat returns clear and the loss is forgotten.
     - low
     - Error in a status header reports a loss, not a refusal, and the host does not repeat it.
     - Specification only
   * - D23
     - A scan load leaves the lost flag at 0. Without a ring reset after scan, the first status read
       returns clear, against the rule that it returns set.
     - low
     - Both resets are applied after scan before functional use, and the flag then reads set.
     - Four-state check of both netlists (no control output unknown after reset)
   * - D24
     - The reset table of the interface specification, the node's command table in *Partition control*
       and the integration notes still described 1.0 (command none, requests lost without a flag).
     - low
     - The three documents give 1.1 and say in one place what 1.0 did.
     - Specification only
   * - D25
     - A clock gate whose enable is tied high passes every check. The ``u_nav`` and ``u_bias`` gates left
       open give about 29.1 mW a partition and 237 mW at the top, the function is unchanged, so the
       benches pass, and a mutant of such an enable counts as equivalent.
     - serious
     - Power goals derived from the schedules with a small margin (a partition at most 26 mW, the top at
       most 213 mW), and a check of the project's own that compares, over the workload, each macro's
       clock edges with its selected cycles and each read register's clock edges with its read cycles,
       and fails on any difference.
     - Edge count check in ``make signoff``, seen failing on a netlist with one enable tied high and one
       with an enable a cycle late; the power goals of both levels
   * - D26
     - The recoverable SRAM clock energy was counted as all 19.0 mW of the seven macros' clock energy,
       but 1.36 selected cycles a clock keep about 3.7 mW of it.
     - minor
     - About 15.3 mW a partition and 122 mW at the top can be recovered, and gating alone gives about
       25.1 mW a partition.
     - Power of both levels and each macro's power from sign-off's instance report (run record of
       release 1.2)
   * - D27
     - With the gate in the macro pin's place, an ICGx1 driving the 25 fF pin gives about 200 ps of clock
       edge at TT and arrives 71 to 73 ps late at FF. With the buffer kept after the gate, the gate still
       adds 18 to 28 ps at FF, which each of the 900 macro inputs loses from its 50 ps hold.
     - serious
     - The BUFx6f stays after the gate and drives the pin. The gate hangs on a tree net that arrives
       earlier than a leaf by the gate's delay, and a step after the tree sets each macro's clock pin
       near its 1.1 arrival at SS and FF.
     - Run record of release 1.2 with each macro's clock arrival at SS and FF against 1.1, the buffers in
       front of the macros and the enable setup at each gate; clock edges in sign-off's electrical check
   * - D28
     - The hold ECO works on the router's extraction, and its margin came from a comparison of 130 top
       inputs only. The router read ``epoch`` hold at FF as +4.1 ps where sign-off read -12.7 ps (run 024),
       and no partition path was ever compared.
     - serious
     - Hold slack of the router's extraction compared with sign-off's at every hold endpoint of both
       levels, every mode and corner, on the 1.2 layouts, and the margins set from that. Since the router's
       extraction cannot take the via resistances, the partition's last repair is a loop that extracts and
       times as sign-off does.
     - Correlation record (run 029) with the distribution by endpoint class; sign-off hold at both levels
       (run 032)
   * - D29
     - The alone-to-flat allowance sat at global route, so the last repair dropped it. A scan link padded
       to +5 ps at global route reads +1 ps after routing, and flat timing could then read it negative.
     - serious
     - The last repair's margin is the sum of the extraction difference and the alone-to-flat
       difference, both measured. The alone-to-flat difference was measured as zero inside a partition.
     - Flat timing on sign-off's parasitics (runs 030 and 032)
   * - D30
     - Flat timing was read on the router's parasitics and without the partition's SRAM derate, so it
       could pass what sign-off's parasitics fail.
     - serious
     - The flat check reads each level's final netlist, sign-off's per-corner parasitics (a partition's
       with its instance path), the SRAM derate and the top's constraints as sign-off resolved them, in
       OpenSTA. It ran first on the 1.2 layouts and gates every change of margins or boundary
       constraints.
     - ``make check-flat`` on the 1.2 layouts (run 030) and in ``make signoff`` (run 032); shown failing on
       a missing SPEF, a missing constraint file, a partition SPEF with nets cut out and a clock of half
       the period
   * - D31
     - Cutting the repair margin removes the top's port ECO's range, since its steps only resize or swap
       the hold buffers that the repair rounds placed.
     - serious
     - The top keeps the margins of release 1.2 and its port ECO; the new margins apply to the partition.
     - The top's port windows in sign-off; in run 032 ``epoch`` missed hold by 4.7 ps at FF, for a cause
       in the top's clock tree (D34); from run 033 the port ECO also lifts paths under 18 ps of setup. In
       run 036 ``epoch`` reads +5.5 ps setup at SS and +10.4 ps hold at FF, short of 1.2's +13.6 ps setup
   * - D34
     - The top's clock phase rested on where the placer put each gated group. In release 1.3's first run
       one spine register stood 490 um from its stage, its gated tree arrived 90 ps after the other groups,
       the balance delayed every group to it, and the ``epoch`` window closed. Held in place, a tap's tree
       across both channels then came out 11 buffers deep.
     - serious
     - Each scenario spine stage is held in a region where release 1.2 placed it, and a tap net whose
       sinks lie on both sides of a partition is split by side before the tree builder.
     - Clock groups before and after the balance (run 033); the top's sign-off (runs 035 and 036)
   * - D35
     - A group of registers on a local buffer has no tree, so its registers lie where the placer put them;
       the balance put BUFx4f delay buffers between the local buffer and them, and sixteen registers over
       106 um had 85 ps of clock edge at TT against sign-off's 60 ps.
     - serious
     - The delay buffer next to such a group's registers is a BUFx12f (44 ps on the same wires).
     - Sign-off's ``clocks`` check: failed in run 035, passed in run 036
   * - D32
     - The SRAM clock target of a few ps is finer than the step can reach on the placement estimate, and
       routing then moved the macros by up to 42 ps.
     - minor
     - A stage after detailed routing, on sign-off's extraction and before the hold ECO, brings every
       macro within 10 ps of its 1.1 arrival at SS and FF.
     - ``make check-macro-clock``, which fails beyond 10 ps; the per-macro table of run 032
   * - D33
     - The hold buffer count went by instance name, and the top had no baseline. Delay cells put in under
       another name would not be counted.
     - minor
     - Buffers and delay cells on data nets are counted by cell type on the final netlist against the
       synthesized one, and run 026's counts at both levels are recorded first.
     - ``make check-buffers`` with the limits of 6,326 and 22,766 (run 029 records run 026's 13,326 and
       22,766), shown failing on a truncated netlist, an unknown cell and a limit below the count
   * - D36
     - The slices' reset register low for the first time in a cycle in which a strobe is due with a sample
       held (R0) cleared the next port valid but not the enable of the port data register's clock gate, so
       in R0 + 1 ``smp_*_iq`` took the held, unreleased sample with its valid low and kept it through the
       reset.
     - serious
     - The release of a sample, which is both the next valid and the gate's enable, includes the slice's
       reset. The port data keeps the last released sample through a reset (*Top level*, Output alignment).
     - The output alignment unit bench, with a reset in an L1 and in an L2 strobe cycle, each with a sample
       held, checking the port data against the last released sample in every cycle; it fails on the 1.3 RTL
   * - D37
     - The floorplan script's exit status was ignored by ``make signoff``, and the targets check read only
       its utilization and channel lines, so its pins, partition placement, strip, routing layers,
       supplies, constraint gaps and chains could not fail. The top's final floorplan was judged nowhere.
     - serious
     - A failing floorplan run fails the floorplan check after all three runs have kept their logs, and the
       targets check fails on any failed verdict of a floorplan log.
     - ``make check-targets-fault`` with a top floorplan log of seven failures and correct channels
   * - D38
     - The hand-off SPEF of each corner was one copy of the router's extraction, both levels' timing views
       were timed on it, and the hand-off constraints resolved each port's reference register before any
       parasitics were read. The correlation of release 1.2 found port hold up to 42 ps apart between the
       two extractions and the mean clock arrival 83 ps apart.
     - serious
     - The hand-off holds sign-off's parasitics of each corner, and the timing views and the constraints of
       each mode are written in one session a corner on those parasitics (*Integration notes*, Hand-off
       views).
     - ``make handoff`` of release 1.4; every loaded driver annotated in each session
   * - D39
     - The top's mean ``clk`` arrival at SS was 1.256 ns in release 1.4 and 1.246 ns in 1.3, under the
       window of 1.26 to 1.32 ns to which the neighbouring blocks clock their registers, and no check
       judged it, so a tree change could move the phase out of its window unseen.
     - serious
     - The clk trunk begins with a phase stage, and ``make signoff`` judges sign-off's mean arrival at SS,
       TT and FF against the windows (*Clocking and boundary timing*, Boundary clock phase).
     - ``make check-phase`` on run 043 (1.298, 0.992 and 0.806 ns); ``make check-phase-fault`` fails on
       1.4's figures
   * - D40
     - ``BIST_CYCLES`` was said to count from S while a run is in progress, which allows a read in cycle m
       to return m - S or m - S - 1, and the MBIST controller section allowed done to show in the cycle in
       which the last done level is seen or the one after.
     - minor
     - A read in cycle m of a run returns m - S - 1, and 0 up to S + 1; done, the fail summary,
       ``BIST_FAIL_PARTS`` and the frozen count show from S + 5,386 (*Top level*, MBIST controller and
       Register map).
     - The MBIST controller's RTL, read against both sentences; no bench reads ``BIST_CYCLES`` during a run
