043 Release 1.5: make signoff from a clean clone of b780b78
===========================================================

``make signoff`` ran on a fresh clone of commit b780b78 beside the locked limits, with an empty build
folder, in 166 minutes. It built both levels from synthesis to GDS, ran sign-off 1.6d on ``fcb_part`` and
then on ``fcb_top`` with ``--record``, and ran the project's own checks and the flat timing on sign-off's
parasitics beside the top's sign-off.

.. code-block:: text

   SIGNOFF PASS fcb_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fcb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The partition's final DEF is byte for byte that of run 039, and its record rows are unchanged. The top's
final DEF equals that of run 042's one-stage layout, on which ``doc/images/fcb_top_routed.png`` was drawn.
The top's rows of ``runs/signoff.csv`` are this run's (committed in 4a963c9).

The boundary clock phase check was committed after b780b78 (ce182c9), so this ``make signoff`` did not run
it. ``make check-phase`` ran afterwards on this build, in the clone brought to 4a963c9, whose flow inputs
are those of b780b78:

.. code-block:: text

   pass  boundary clock phase SS: mean clk arrival 1.2977 ns, window 1.26 to 1.32 ns
   pass  boundary clock phase TT: mean clk arrival 0.9923 ns, window 0.96 to 1.02 ns
   pass  boundary clock phase FF: mean clk arrival 0.8065 ns, window 0.78 to 0.84 ns
   phase: 0 missed

Figures
-------

.. list-table::
   :header-rows: 1

   * -
     - 1.4 (run 039)
     - this run
   * - top cells (sign-off), goal at most 3,373.65 um2
     - 3,293.9 um2
     - 3,240.0 um2
   * - top cells added on data nets, limit 22,766
     - 22,451
     - 21,239 (clock network left out: 783 buffers)
   * - top power at TT, goal at most 213 mW / clock
     - 193.65 / 3.09 mW
     - 194.28 / 3.70 mW
   * - top static drop at TT
     - 1.13%
     - 1.13% (7.9 mV)
   * - top setup at SS / hold at FF, TT, SS
     - +18.3 / +8.1, +17.7, +36.0 ps
     - +17.0 (``epoch``) / +4.8 (``epoch``), +13.8, +34.4 ps
   * - mean ``clk`` arrival at the top's registers, SS / TT / FF
     - 1.256 / 0.961 / 0.782 ns
     - 1.298 / 0.992 / 0.806 ns
   * - top clock skew, port skew, worst clock edge (sign-off)
     - 79.3 ps, 45.1 ps, 55.4 ps
     - 61.3 ps, 32.8 ps, 50.0 ps
   * - top wire, utilization after routing
     - 720,055 um, 73.8%
     - 713,671 um, 73.8%
   * - top lines / branches, mutants / control mutants
     - 99.6% / 99.3%, 90% / 80%
     - 99.6% / 99.3%, 90% / 80%

Own checks and flat timing
--------------------------

``make checks CHECK_STAGE=6_final`` passed on the final netlists of both levels:

.. code-block:: text

   SCAN SHIFT PASS: 58 chains, longest 223, 2941 bits compared
   SCAN SHIFT PASS: 58 chains, longest 223, 28491 bits compared
   MBIST PASS: 5379 cycles
   pass  floorplan check: 82 passed, 0 failed (fcb_part/floorplan_placed.log)
   pass  floorplan check: 73 passed, 0 failed (fcb_part/floorplan.log)
   pass  floorplan check: 89 passed, 0 failed (fcb_top/floorplan.log)
   pass  SLVT share of fcb_top: 12.1% of 29159 cells (at most 32%), 6_final.v
   targets: 0 missed
   SRAM CLOCK PASS: 7 macros within 10 ps of their 1.1 arrival at SS and FF
   PASS buffers fcb_part: 3571 added on data nets, limit 6326
   PASS buffers fcb_top: 21239 added on data nets, limit 22766

``make check-flat`` passed its nine sessions:

.. code-block:: text

   flat func ss setup: worst +17.0 ps over 220599 endpoints
   flat func ff hold: worst +4.8 ps over 219522 endpoints
     worst port to top: +4.8 ps  epoch -> u_bcast/epoch_port$_SDFF_PP0_/D
     worst inside a partition: +6.1 ps  u_part3/u_state_l2/rd_q[98]$_DFF_P_/QN -> u_part3/u_state_l2/u_ram/wd_in[98]
   negative slack: none
   PASS flat timing: 9 sessions

``epoch`` is now the worst hold of the flat timing, 1.3 ps under the worst inside a partition.
