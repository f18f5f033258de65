021 Release 1.1: make signoff from a clean clone
=================================================

``make signoff`` ran on a fresh clone of commit 6c9c22b, placed beside the locked limits so that the
lock check compared them, with an empty build folder. It rebuilt both levels of release 1.0 from
synthesis to GDS, applied the patches and both ECOs, ran sign-off 1.6d on ``fcb_part_eco`` and then on
``fcb_top_eco`` with ``--record``, then the project's own checks on the 1.1 netlists (``make
eco-checks``) and the equivalence proofs (``make eco-equiv``). It ended with exit 0 after 5,456 s
(91 minutes). CI ran beside it on commit 62e7051 for part of that time.

.. code-block:: text

   SIGNOFF PASS fcb_part_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fcb_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SCAN SHIFT PASS: 58 chains, longest 223, 2948 bits compared
   SCAN SHIFT PASS: 58 chains, longest 223, 28547 bits compared
   MBIST PASS: 5379 cycles
   targets: 0 missed
   flat func ss setup 11.4 ps hold 24.8 ps
   flat func ff setup 213.3 ps hold 12.2 ps
   Verdict: EQUIVALENT (exit 0) ... (partition and top, register by register, scan_en held at 0)

The 1.0 databases that the clone rebuilt are byte for byte those of the release build (run 017), and
the 1.1 databases equal those of the development build, so the ECO starts from the released layouts
and repeats exactly. The four-state runs found no unknown control output at either level.

Frozen figures
--------------

.. list-table::
   :header-rows: 1

   * - Level
     - Cells added
     - Removed
     - Resized
     - Moved
     - Nets rerouted
     - Goal
   * - ``fcb_part``
     - 13
     - 1
     - 0
     - 0
     - 43
     - at most 20, 2, 0 and 50
   * - ``fcb_top``
     - 15
     - 3
     - 0
     - 0
     - 45
     - at most 20, 4, 0 and 50

Ports, pins, pin order, outline, placement and clock tree passed against the 1.0 databases, with
``except`` naming the removed cells and the new flop of each level. The top's nearest new cell lies
311.5 um from the nearest ``epoch`` or ``scen_*`` port register. The new flops joined chain 57 after
``u_node/held_valid_q`` (partition, 70 flops) and ``u_ring/u_node.out_data[0]`` (top, 89 flops).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``fcb_part`` 1.0 (run 017)
     - ``fcb_part`` 1.1
     - ``fcb_top`` 1.0 (run 017)
     - ``fcb_top`` 1.1
   * - setup, SS
     - +35.42 ps
     - +35.42 ps
     - +2.35 ps (``epoch``)
     - +5.58 ps (``epoch``)
   * - hold, FF
     - +18.76 ps
     - +16.20 ps (new scan path into ``lost_q``)
     - +1.68 ps (``scen_valid``)
     - +3.04 ps (``scen_valid``)
   * - clock latency (mean ``clk`` arrival), SS
     - 0.308 ns
     - 0.308 ns
     - 1.288 ns
     - 1.294 ns
   * - port register skew
     - 10.2 ps
     - 10.2 ps
     - 38.8 ps
     - 38.1 ps
   * - static drop
     - 0.707%
     - 0.707%
     - 1.923%
     - 1.923%
   * - power at TT
     - 40.414 mW
     - 40.414 mW
     - 327.48 mW
     - 327.48 mW
   * - cell area
     - 8,983.8 um2
     - 8,985.1 um2
     - 3,274.3 um2
     - 3,275.6 um2
   * - wire length
     - 312,136 um
     - 312,174 um
     - 699,797 um
     - 700,642 um
   * - flat timing, both levels
     - setup +9.6 ps (SS), hold +3.6 ps (FF), run 015
     -
     -
     - setup +11.4 ps (SS), hold +11.4 ps (TT), +12.2 ps (FF)

The top's port windows both widened. The rerouted nets change the coupling of their neighbours, the
clock trunk among them, and the mean ``clk`` arrival at the top's registers moved 5.3 ps later at SS,
which moves the port budgets with it. No cell swap was needed to close a window.

Benches
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Bench runs
     - Coverage, lines and branches
     - Mutants, all and control
   * - ``fcb_part``
     - 9, all pass (``lost`` new)
     - 100% and 99.72% (1.0: 100% and 99.7%)
     - 26 of 30 and 19 of 20 (1.0: the same)
   * - ``fcb_top``
     - 10, all pass (``lost`` new)
     - 99.61% and 99.30% (1.0: 99.6% and 99.3%)
     - 27 of 30 and 16 of 20 (1.0: the same)

The survivors are those of run 017 (partition 8, 14, 20, 25 and 100; top 4, 10, 19, 90, 92, 95 and 107),
whose reasons that record gives. No mutant of ``ring_node`` survived. Partition mutant 103, which run 017
listed as proved equivalent only within the time limit, was not a survivor in this run.

What was not checked
--------------------

``make release`` and ``make handoff`` were run afterwards on the same build (runs 022 and 023). The
sixteen bad copies of the node (``tests/faults/eco/run.sh``) and ``make eco-equiv-fault`` ran on the
development build, not in this run. The bench weaknesses that the bad copies left (checks that no bad
copy made fail, and the cycles where the specification allows two outcomes) are listed in the README.
