013 Static drop of the top: cause, supply model and mesh
========================================================

Run 011 read 72.7 mV (10.4%) on VDD at ``u_part4`` and 138 mV (19.6%) on VSS at ``u_part2`` against
15.4 mV (2.2%). The cause was found from sign-off's own results of that run, the per-segment current files
``ir/VDD.current.csv`` and ``ir/VSS.current.csv``, and from ``make ir-estimate``, which runs the router's
drop analysis with sign-off's resistances, the instance power of sign-off's power step and each
partition's 40.4 mW. On the layout of run 011 with the 24 feed points of each rail it reads 10.39% and
19.65%, the figures of sign-off to the second digit, so the same analysis with one layer made ideal shows
where the drop accrues.

.. list-table::
   :header-rows: 1

   * - Run 011 layout, old feed points
     - VDD
     - VSS
   * - as built
     - 10.39%
     - 19.65%
   * - M9 and V8 ideal
     - 4.66%
     - 4.80%
   * - M8 and V7 ideal
     - 3.60%
     - 13.97%

Most of the drop is in the M8 and M9 straps next to the feed points. Sign-off takes 0.401 ohm a square
for M8 and M9, so a 1.6 um strap has 0.25 ohm/um, and each point fed 20 to 34 mA into one M9 strap. The
two rails differ by where their points stand against the M8 straps. Every VDD point lies within 1.9 um of
a VDD M8 strap, so its current spreads at once into M8, which then carries it (up to 16.7 mA in one
segment) and holds most of the VDD drop. The VSS points stand between VSS M8 straps, and each
sends most of its 21 to 34 mA along its own M9 strap: the worst segment carries 24.9 mA over the 15 um
next to a point, about 94 mV, and M9 holds most of the VSS drop. The via
stacks, M7 and the partitions' M6 pins hold little: the 496 V6 crossings of a partition's VSS pins carry
its 58 mA at about 0.15 mA on average and 1.3 mA at most. The router's analysis read the old mesh two to four
times better in run 012 only because it took the extraction rules' resistance for M8 and M9, about 0.01
ohm a square.

Supply model and mesh
---------------------

The supply model is now fixed from common flip-chip practice and written into the design specification
(Power): copper pillars at 130 um pitch, 60 um pads, VDD and VSS alternating in both directions, a column
at the middle of the strip and two rows over it, 11 pads a rail, each feeding every M9 strap of its net
under the pad. ``scripts/power/bumps.py`` writes the 6,390 feed points into ``signoff/fcb_top.bumps.toml``
and ``make check-bumps`` compares them with the grid script. The mesh has 2 um straps 1 um apart on M8
and M9, one of each rail every 6 um, the densest that the width limit and the deck's spacing allow. M7
keeps its 0.544 um straps every 10.8 um.

.. list-table::
   :header-rows: 1

   * - Estimate, new supply model, run 011 placement
     - VDD
     - VSS
   * - M8 and M9 2 um every 6 um
     - 1.92%
     - 1.91%
   * - the same, M9 and V8 ideal
     -
     - 1.30%
   * - the same, M8 and V7 ideal
     -
     - 1.13%
   * - the same, M7 and V6 ideal
     -
     - 1.30%
   * - the same, M7 straps every 5.4 um
     -
     - 1.82%

Denser M7 straps over the partitions would gain 0.09%, and were not made, since M7 also carries the top's
vertical signals.

Sign-off
--------

``signoff run signoff/fcb_top.toml --only power,ir`` on the top routed with this mesh and the port ECO of
commit 8b5b2bc, in the project's build folder, where the partition's own run 009 gives each ``fcb_part``
its 40.41 mW:

.. code-block:: text

   PASS  power        4 of 4 items passed, 514 s
           note: each fcb_part counts with the 40.41 mW of its own run
   FAIL  ir           2 of 3 items passed, 2344 s
           fail pending/*: nothing fails under the pending row fcb_top:ir: remove the row
           note: static, with ideal supplies: VDD at the 3210 points of power.sources; VSS at the 3180 points of power.sources
   figures: power_mw=327.48

.. list-table::
   :header-rows: 1

   * - Attempt 1, new supply model and mesh
     - VDD
     - VSS
   * - router's estimate on the routed top
     - 1.92%
     - 1.91%
   * - sign-off
     - 1.92% (13.5 mV)
     - 1.91% (13.4 mV)

Both rails pass the top's 2.2% at the first attempt, and the pending row is removed. With the partition's
0.71% (run 009) the two levels take about 2.6% of the rail, under the requirement's 3%. An earlier power
and IR run of the same layout in a second checkout counted no power in the partitions, because that
checkout's build folder held no partition sign-off run; it read 0.42% on VDD, was stopped, and is not
counted. The same layout, timed by sign-off (``--only slack,electrical,clocks``), missed setup at SS by
4.2 ps on a 900 um hop of the time base that the flow's extraction had left 0.8 ps over, and held
``scen_valid`` at FF by 0.1 ps; the top's hold rounds now keep 20 ps of setup, and the port ECO 25 ps of
hold.
