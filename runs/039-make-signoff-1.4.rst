039 Release 1.4: make signoff from a clean clone of 54515e6
===========================================================

``make signoff`` ran on a fresh clone of commit 54515e6 beside the locked limits, with an empty build
folder, in 138 minutes (a development build of the same layouts ran beside it for part of that time). It
built both levels from synthesis to GDS, ran sign-off 1.6d on ``fcb_part`` and then on ``fcb_top`` with
``--record``, and ran the project's own checks, with the floorplan checks now able to fail, and the flat
timing on sign-off's parasitics beside the top's sign-off.

.. code-block:: text

   SIGNOFF PASS fcb_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fcb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The commit changes the RTL of the top's output alignment only, so the partition's final DEF is byte for byte
that of runs 032, 035 and 036 and its record rows are unchanged. The top's rows of ``runs/signoff.csv`` are
this run's. Both final DEF files equal those of a development build of the same commit, on which the
picture ``doc/images/fcb_top_routed.png`` was drawn and the hand-off sessions were tried.

Figures
-------

.. list-table::
   :header-rows: 1

   * - 
     - 1.3 (run 036)
     - this run
   * - partition cells, added on data nets, utilization after routing
     - 8,174.9 um2, 3,571, 55.4%
     - equal
   * - top cells (sign-off), goal at most 3,373.65 um2
     - 3,127.4 um2
     - 3,293.9 um2
   * - top cells added on data nets, limit 22,766
     - 19,907
     - 22,451 (clock network left out: 659 buffers)
   * - top power at TT, goal at most 213 mW / clock
     - 193.85 / 3.27 mW
     - 193.65 / 3.09 mW
   * - top static drop at TT
     - 1.13%
     - 1.13% (7.9 mV)
   * - top setup at SS / hold at FF, TT, SS
     - +5.5 / +10.4, +24.6, +45.1 ps
     - +18.3 (``epoch``) / +8.1 (``epoch``), +17.7, +36.0 ps
   * - mean ``clk`` arrival at the top's registers, SS / TT / FF
     - 1.246 / 0.956 / 0.779 ns
     - 1.256 / 0.961 / 0.782 ns
   * - top clock skew, port skew, worst clock edge (sign-off)
     - 
     - 79.3 ps, 45.1 ps, 55.4 ps
   * - top wire, utilization after routing
     - 701,899 um, 73.8%
     - 720,055 um, 73.8%
   * - top lines / branches, mutants / control mutants
     - 
     - 99.6% / 99.3%, 90% / 80%

Own checks and flat timing
--------------------------

``make checks CHECK_STAGE=6_final`` passed on the final netlists of both levels:

.. code-block:: text

   SCAN SHIFT PASS: 58 chains, longest 223, 2941 bits compared
   SCAN SHIFT PASS: 58 chains, longest 223, 28491 bits compared
   MBIST PASS: 5379 cycles
   pass  floorplan check: 82 passed, 0 failed (floorplan_placed.log)
   pass  floorplan check: 73 passed, 0 failed (floorplan.log)
   pass  floorplan check: 89 passed, 0 failed (floorplan.log)
   pass  channels between partitions: 7 channels, widest 11.664 um (at most 12 um)
   targets: 0 missed
   PASS: fcb_part outline and 360 pins, in order, equal tests/cases/fcb_part_pins_1.1.txt
   SRAM CLOCK PASS: 7 macros within 10 ps of their 1.1 arrival at SS and FF
   EDGES PASS (partition and top)
   PASS buffers fcb_part: 3571 added on data nets, limit 6326
   PASS buffers fcb_top: 22451 added on data nets, limit 22766

The three floorplan lines are the placed partition, the final partition and the final top, in that order.

``make check-flat`` passed all nine sessions with no negative slack:

.. code-block:: text

   mode        corner  setup_ps  setup end                        hold_ps  hold end
   func        ss          18.3  u_bcast/epoch_port (epoch)          24.5  u_part0/u_comb_l2/part_neg
   func        tt         141.5  u_bcast/epoch_port (epoch)          13.1  u_part0/u_comb_l2/part_neg
   func        ff         211.3  u_bcast/epoch_port (epoch)           6.1  u_part3/u_state_l2/u_ram
   mbist       ss / tt / ff  as func
   scan_shift  ss         394.9  u_ring/u_regs.ack_data[3]           24.5  u_part0/u_comb_l2/part_neg
   scan_shift  tt         599.1  u_ring/u_regs.ack_data[3]           13.1  u_part0/u_comb_l2/part_neg
   scan_shift  ff         708.8  u_ring/u_regs.ack_data[3]            6.1  u_part3/u_state_l2/u_ram

Shortfalls
----------

- Boundary clock phase: the mean ``clk`` arrival at the top's registers is 1.256 ns at SS, 4 ps under the
  window of the clocking document (1.26 to 1.32 ns), and inside the TT and FF windows.
- The top holds 166.5 um2 more cells than in run 036 and 2,544 more cells added on data nets, 315 under their
  limit, for a one-gate change of the netlist; where the flow placed them was not analysed.
- ``epoch``: +18.3 ps setup at SS and +8.1 ps hold at FF, both above release 1.2's +13.6 and +4.7 ps; this
  follows from the changed layout, not from a change of the port ECO.
