035 Release 1.3: make signoff from a clean clone of e41aa0d
==========================================================

``make signoff`` ran on a fresh clone of commit e41aa0d (the flow of ca484fc, run 033), beside the locked
limits, with an empty build folder. It built both levels from synthesis to GDS, ran sign-off 1.6d on
``fcb_part`` and then on ``fcb_top`` with ``--record``, and ran the project's own checks and the flat timing
on sign-off's parasitics beside the top's sign-off. An earlier clean run of commit 1210cff (run 034, the same
flow) was stopped when its machine shut down, after the partition's SIGNOFF PASS and during the top's
sign-off; none of its reports were kept.

.. code-block:: text

   SIGNOFF PASS fcb_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL fcb_top (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record
   FAIL  clocks       21 of 24 items passed (fcb_top)
         fail slew/func/TT: 84.829 ps (at most 60), u_bcast/return_done_q[4]$_DFF_P_/CLK; 16 of 2983 pins over
         (the same in scan_shift and mbist)

The partition's figures written by ``--record`` equal those of run 032 in every row, so the partition's
layout and its sign-off are those of run 032.

Top figures
-----------

From sign-off's report of ``fcb_top`` in this run (every check but ``clocks`` passed, ``drc``, ``lvs``,
``ir``, ``power``, ``slack`` and ``goals`` among them):

.. list-table::
   :header-rows: 1

   * - 
     - 1.2 (run 026)
     - this run
   * - cells (sign-off's cell_area_um2), goal at most 3,373.65
     - 3,373.65 um2
     - 3,094.39 um2 (-8.3%)
   * - cells added on data nets (``make check-buffers``), limit 22,766
     - 22,766
     - 19,781
   * - power at TT, workload, goal at most 213 mW
     - 194.65 mW
     - 193.35 mW
   * - static drop at TT
     - 1.14%
     - 1.13% (7.9 mV)
   * - setup at SS / hold at FF, least of the three modes
     - +13.6 / +4.7 ps
     - +10.5 ps (``epoch``) / +6.8 ps (``epoch``)
   * - hold at SS / TT
     - 
     - +35.4 / +12.7 ps
   * - mean ``clk`` arrival at the top's registers, SS / TT / FF
     - 
     - 1.261 / 0.968 / 0.789 ns
   * - wire, utilization after routing
     - 685,493 um
     - 701,252 um, 73.8%

The mean ``clk`` arrival at SS, 1.261 ns, lies in the window of 1.26 to 1.32 ns that the clocking document
gives for the boundary (run 032: about 1.46 ns).

Own checks and flat timing
--------------------------

``make checks CHECK_STAGE=6_final`` passed on the final netlists of both levels:

.. code-block:: text

   SCAN SHIFT PASS: 58 chains, longest 223, 2941 bits compared
   SCAN SHIFT PASS: 58 chains, longest 223, 28491 bits compared
   MBIST PASS: 5379 cycles
   targets: 0 missed
   PASS: fcb_part outline and 360 pins, in order, equal tests/cases/fcb_part_pins_1.1.txt
   SRAM CLOCK PASS: 7 macros within 10 ps of their 1.1 arrival at SS and FF
   EDGES PASS (partition and top)
   PASS buffers fcb_part: 3571 added on data nets, limit 6326
   PASS buffers fcb_top: 19781 added on data nets, limit 22766

``make check-flat`` passed all nine sessions with no negative slack (``flat_summary.txt``):

.. code-block:: text

   mode        corner  setup_ps  setup end                      hold_ps  hold end
   func        ss          10.5  u_bcast/epoch_port (epoch)        24.5  u_part0/u_comb_l2/part_neg
   func        tt         139.4  u_bcast/epoch_port (epoch)        12.7  u_bcast/epoch_port (epoch)
   func        ff         210.4  u_bcast/epoch_port (epoch)         6.1  u_part3/u_state_l2/u_ram
   mbist       ss / tt / ff  as func
   scan_shift  ss         434.3  u_ring/u_regs.ack_data[15]        24.5  u_part0/u_comb_l2/part_neg
   scan_shift  tt         621.0  u_ring/u_regs.ack_data[15]        12.7  u_bcast/epoch_port (epoch)
   scan_shift  ff         723.3  u_ring/u_regs.ack_data[15]         6.1  u_part3/u_state_l2/u_ram

Clock edge at the failing pins
------------------------------

The 16 pins are the registers of one net, ``clock_delay11638``, driven by a BUFx4f delay buffer of the
top's leaf balance at x = 859 um in the north channel. The registers (``u_bcast`` return and start flags,
two ``u_reset_clk`` stages and the valid registers of ``g_drop[4]`` and ``g_spine[1]``) lie from x = 791 to
898 um. They are one side of a tap net that run 033's split by side left without a tree (16 sinks, the
limit for a tree of its own), so a BUFx8 at their middle drove them, and the balance put its BUFx4f delay
buffers between that BUFx8 and the registers. Tree leaves are compact, so a BUFx4f there stayed under
60 ps in runs 026 and 032; these registers are not. Sign-off's netlist, TT parasitics and constraints in
OpenROAD, with only that buffer's cell changed on the same wires, gave the worst edge at the 16 pins:

::

   BUFx4f    84.8 ps (sign-off's figure)
   BUFx6f    63.3 ps
   BUFx8     55.5 ps
   BUFx12f   44.4 ps

The run 033 development sign-off had stopped before ``clocks`` printed, so this was first seen here. The
balance now makes the first delay buffer of a group that hangs on a local buffer a BUFx12f (run 036).
