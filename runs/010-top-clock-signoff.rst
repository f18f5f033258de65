010 Top clock distribution rebuilt, wider north channel, second whole sign-off
================================================================================

Run on commit d6ff94d. Run 008 had left the top's registers at a mean ``clk`` arrival of 1.58 ns at SS, and
5% variation on that latency closed the input port windows. Its tree was built from the trunk end by the
tree builder over the whole strip (14 to 16 levels), and every group was then delayed to the latest gated
branch.

Diagnosis on the way
--------------------

Three trials at the clock tree stage, each read with a script that walks the clock path back from a
register and prints every driver's place and arrival:

- With a distribution of equal BUFx16f branches to a tap above each partition, the latest group still came
  at 1.87 ns on the placement estimate: the clock gates hung on the leaves of the register trees, so each
  gated branch added the gate and its own tree, and every other group was delayed to it.
- With the gates on heads of their own, one gated group came 1.3 ns after its tap. The tree builder had
  given the gate head of ``u_part5``, five sinks, 27 buffers in 15 levels that ran to the west end of the
  strip and back. Nets of at most 16 sinks now get local buffers instead of a tree. The gates themselves
  are moved to the middle of their registers first.
- The placement estimate read the trunk and distribution about 300 ps later than global routes did, so the
  balance is measured on global routes.

After routing, one alignment register group came 121 ps late at SS: the route stage's slew repair had put
BUFx3 and BUFx4f buffers into the trunk and into a balanced branch, because do-not-touch set by the timer's
command did not survive in the database. The clock network is now marked in the database itself.

The north channel was widened from 20 to 24 um (die 1,490.8 x 213.8 um). Global routing ended without
overflow and detailed routing with none.

Flow figures (one corner a session, the flow's extraction): mean ``clk`` arrival 1.146 ns at SS, 0.867 ns at
TT, 0.698 ns at FF; port registers from -11 to +26 ps of the mean; setup +28.0 ps at SS and hold +5.9 ps at
FF, both at ``epoch``.

Sign-off
--------

Whole run with ``--record``, 8 cores, about 110 minutes:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1307 s
   PASS  lvs          7 of 7 items passed, 1556 s
   FAIL  crossings    10 of 11 items passed, 1798 s
           fail pending/*: nothing fails under the pending row fcb_top:crossings: remove the row
   FAIL  electrical   16 of 19 items passed, 5003 s
           fail slew/func/SS: 28 pins over; worst u_part3/test_mode 0.3011 ns (at most 0.2704), load_slew16517/A 0.3273 ns (at most 0.32)
   FAIL  slack        51 of 55 items passed, 5004 s
           fail hold/func/FF: -0.004743 ns (at least 0), epoch to u_bcast/epoch_port$_SDFF_PP0_/D; 1 of 6806 endpoints miss
   PASS  drc          3 of 3 items passed
   FAIL  ir           0 of 2 items passed, 6271 s
           fail drop/VDD: 10.392 % (at most 2.2), 72.7 mV at u_part4 (865.08, 101.337)
           fail drop/VSS: 19.648 % (at most 2.2), 138 mV at u_part2 (505.656, 100.953)
   FAIL  clocks       24 of 25 items passed, 6539 s
           fail pending/port_skew/*/SS/clk: nothing fails under the pending row fcb_top:clocks:port_skew/*/SS/clk: remove the row
   SIGNOFF FAIL fcb_top (not signed off): 23 passed; failed: crossings, ir, slack, clocks, electrical, levels, record

The crossings, clocks, levels and record failures are pending rows of run 008 that nothing fails under any
more: the crossing entries hold, port skew is 29.9 ps (at most 49.6), the partition of run 009 is judged, and
this run wrote its figures. Sign-off figures: mean ``clk`` arrival 1.256 ns at SS, 0.963 ns at TT and
0.783 ns at FF (the flow's extraction reads the clock network about 110 ps faster at SS); setup +16.5 ps
at SS; hold -4.7 ps at FF and +11.2 ps at TT, both at ``epoch``; mutants 26 of 30 and 15 of 20 in control.

Three misses are new:

- Hold at ``epoch``, FF, 4.7 ps. The flow's extraction read +5.9 ps there. The port's window is narrow, and
  the hold buffers that the rounds put on it are RVT, which cost 2.4 to 3.8 ps of setup at SS for each ps of
  hold at FF. Fixed by the port ECO stage of commit 2253349.
- Slew on the scan enable and test mode broadcasts, 28 pins up to 31 ps over, behind BUFx2 and BUFx3
  drivers that the flow's extraction read within their limits. The same ECO stage makes those buffers BUFx6f.
- Static IR drop, 10.4% on VDD and 19.6% on VSS. Run 009 recorded the partition's power, so the top now
  counts 40.4 mW for each partition (323 of 328 mW); run 008 had counted none of it, which made its 1.22% far
  too low. The assumed bumps, one point on an M9 strap every 130 um on each rail in two rows, and the 1.6 um
  M8 and M9 straps can't carry that current. Open (``signoff/pending``).
