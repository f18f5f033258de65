015 make signoff from a clean checkout
======================================

One ``make signoff`` on a fresh clone of commit 4cc807b, with ``build/`` a new, empty folder, 8 cores for
the layout runs: both levels from synthesis to GDS with their ECO stages, the whole sign-off of the
partition and then of the top, each with ``--record``, the project's own checks on the routed netlists and
the flat timing of both levels. The clone has no lock folder beside it, so sign-off's lock check had
nothing to compare (N/A); CI's lock step compares the limits.

.. code-block:: text

   SIGNOFF PASS fcb_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fcb_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The partition's recorded figures equal those of run 009 (setup +35.4 ps, hold +18.8 ps, 40.41 mW, 0.71%
drop), as its scripts have not changed since. The top's are new: the supply mesh of run 013 and the timing margins
of commit 86da2f1.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 7274 s
         drop/VDD 1.9227 % (at most 2.2), 13.5 mV at u_part5 (1044.79, 101.337)
         drop/VSS 1.9123 % (at most 2.2), 13.4 mV at u_part0 (146.232, 100.953)
   PASS  power        total 327.5 mW on the run test=workload, mode func, corner TT
   PASS  drc          3 of 3 items passed, 6771 s
   PASS  routing      6 of 6 items passed, 7853 s
   figures: ... cell_area_um2=3274.3 wire_length_um=6.998e+05 power_mw=327.48 period_ns=0.992
            setup_slack_ns=0.002346 hold_slack_ns=0.001679 ...

.. list-table::
   :header-rows: 1

   * - Top
     - Run 011
     - Run 015
   * - static drop, VDD / VSS
     - 10.4% / 19.6%
     - 1.92% / 1.91%
   * - setup at SS
     - +18.1 ps (``epoch``)
     - +2.3 ps (``epoch``)
   * - hold at FF
     - +8.0 ps (``epoch``)
     - +1.7 ps (``scen_valid``)
   * - mean ``clk`` arrival, SS / TT / FF
     - 1.262 / 0.968 / 0.788 ns
     - 1.288 / 0.994 / 0.813 ns
   * - port register skew, func
     - 27.0 ps
     - 36.1 ps (limit 49.6)
   * - largest clock slew, TT
     - 38.8 ps
     - 50.8 ps (limit 60)
   * - power, TT
     - 327.7 mW
     - 327.5 mW

The dense M8 straps above the clock wires slowed the top's tree by about 25 ps at every corner, and the
port windows came out narrower at sign-off than the flow's extraction had them: ``epoch`` setup 16.3 ps
in the flow against 2.3 ps, ``scen_valid`` hold at FF 26.1 ps against 1.7 ps. Sign-off chooses its own
reference register nearest its measured mean and takes it early, while the flow's constraints name the
register nearest the flow's mean, so a port's two readings differ by up to about 25 ps. Both pass, with
little left.

The own checks (``make checks CHECK_STAGE=6_final``) and the flat timing (``make check-flat``) then ran on
the routed netlists and layouts of the same build, and passed:

.. code-block:: text

   SCAN SHIFT PASS: 58 chains, longest 223, 2949 bits compared              (partition)
   SCAN SHIFT PASS: 58 chains, longest 223, 28498 bits compared             (top with partitions)
   xprop: 1260 cycles checked, 240 valid pulses, 0 cycles with an unknown control output (top, 6_final)
   MBIST PASS: 5379 cycles
   pass  SLVT share of fcb_top: 7.7% of 29797 cells (at most 32%), 6_final.v
   pass  channels between partitions: 7 channels, widest 11.664 um (at most 12 um)
   targets: 0 missed
   cmp build/checks/ir/bumps.toml signoff/fcb_top.bumps.toml
   flat func ss setup 9.6 ps hold 42.5 ps
   flat func ff setup 209.7 ps hold 3.6 ps
   flat scan_shift ff setup 708.2 ps hold 3.6 ps

``make signoff`` exited 0 after 187 minutes, about 130 of them in the top's sign-off run, whose last
check (routing) ended 7,853 s after its start. The routed pictures in ``doc/images`` were drawn from this
build.
