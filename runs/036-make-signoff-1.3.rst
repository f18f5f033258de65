036 Release 1.3: make signoff from a clean clone of bf6ef09
==========================================================

``make signoff`` ran on a fresh clone of commit bf6ef09 (the flow of afd1b7a: run 035's flow with the
top's balance driving a local group's registers from a BUFx12f), beside the locked limits, with an empty
build folder, in 88 minutes. It built both levels from synthesis to GDS, ran sign-off 1.6d on ``fcb_part``
and then on ``fcb_top`` with ``--record``, and ran the project's own checks and the flat timing on
sign-off's parasitics beside the top's sign-off.

.. code-block:: text

   SIGNOFF PASS fcb_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fcb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The partition's figures written by ``--record`` equal those of runs 032 and 035. The top's rows of
``runs/signoff.csv`` are this run's. The partition's and the top's final DEF files are byte for byte those
of a development build of the same commit, on which the picture ``doc/images/fcb_top_routed.png`` was
drawn.

Figures
-------

.. list-table::
   :header-rows: 1

   * - 
     - 1.2 (run 026)
     - this run
   * - partition cells (sign-off), goal at most 8,537 um2
     - 8,986.5 um2
     - 8,174.9 um2 (-9.0%)
   * - partition cells added on data nets, limit 6,326
     - 13,326
     - 3,571 (275.6 um2)
   * - partition utilization after routing
     - 58.4%
     - 55.4%
   * - partition setup at SS / hold at FF, TT, SS
     - +31.6 / +18.8 ps
     - +41.5 / +6.1, +13.1, +24.5 ps
   * - partition power at TT / logic
     - 23.772 / 8.782 mW
     - 23.662 / 8.672 mW
   * - partition static drop
     - 0.20%
     - 0.26%
   * - top cells (sign-off), goal at most 3,373.65 um2
     - 3,373.65 um2
     - 3,127.4 um2 (-7.3%; run 035: 3,094.4)
   * - top cells added on data nets, limit 22,766
     - 22,766
     - 19,907 (1,628.0 um2); clock network left out: 697 buffers
   * - top power at TT, goal at most 213 mW
     - 194.65 mW
     - 193.85 mW (clock tree 3.27 mW; run 035: 2.78)
   * - top static drop at TT
     - 1.14%
     - 1.13% (7.9 mV)
   * - top setup at SS / hold at FF, TT, SS
     - +13.6 / +4.7 ps
     - +5.5 (``epoch``) / +10.4 (``epoch``), +24.6, +45.1 ps
   * - mean ``clk`` arrival at the top's registers, SS / TT / FF
     - 
     - 1.246 / 0.956 / 0.779 ns (run 035: 1.261 / 0.968 / 0.789)
   * - top wire, utilization after routing
     - 685,493 um
     - 701,899 um, 73.8%

The 111 delay buffers of the local groups are BUFx12f (run 035: 352 delay buffers, 77 BUFx12f at the heads
and 275 BUFx4f; this run: 79 and 172 besides these), since each balance round makes its first buffer one
and the earlier ones stay in the chain; that is most of the top's 33 um2 more cells and
0.49 mW more clock power than in run 035. Sign-off's ``clocks`` check passed: the worst clock edge at a top
register at TT is 41.9 ps on the group that read 84.8 ps in run 035, and 55.0 ps at ``u_part3/clk``.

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
   PASS buffers fcb_top: 19907 added on data nets, limit 22766

``make check-flat`` passed all nine sessions with no negative slack:

.. code-block:: text

   mode        corner  setup_ps  setup end                      hold_ps  hold end
   func        ss           5.5  u_bcast/epoch_port (epoch)        24.5  u_part0/u_comb_l2/part_neg
   func        tt         138.2  u_bcast/epoch_port (epoch)        13.1  u_part0/u_comb_l2/part_neg
   func        ff         210.0  u_bcast/epoch_port (epoch)         6.1  u_part3/u_state_l2/u_ram
   mbist       ss / tt / ff  as func
   scan_shift  ss         429.0  u_ring/u_regs.ack_data[15]        24.5  u_part0/u_comb_l2/part_neg
   scan_shift  tt         619.8  u_ring/u_regs.ack_data[3]         13.1  u_part0/u_comb_l2/part_neg
   scan_shift  ff         722.9  u_ring/u_regs.ack_data[3]          6.1  u_part3/u_state_l2/u_ram

Shortfalls
----------

- ``epoch`` setup: +5.5 ps at SS against 1.2's +13.6 ps, with hold +10.4 ps at FF. The port measure of the
  layout before the port ECO read +3.4 / +4.0 ps; the first pass chose the step predicted at +18.8 / +8.1 ps
  and, once routed, with 340 scan enable and test mode buffers resized beside it, the layout measured
  +20.7 / +3.8 ps. The second pass, which wants 10 ps of hold, took one step more, predicted and read by
  sign-off at +5.5 / +10.4 ps. A step moves about 15 ps of setup at SS and 7 ps of hold at FF, and the
  window (setup at SS plus hold at FF) is 15.9 ps here against 17.3 ps in run 035 and 20.5 ps in 1.2. The
  ``epoch`` register's clock comes 152.9 ps before the launch reference at SS (run 035: 161.5) and 111.2 ps
  after it at FF (run 035: 104.3).
- Boundary clock phase: the mean ``clk`` arrival at the top's registers is 1.246, 0.956 and 0.779 ns at SS,
  TT and FF, under the windows of the clocking document (1.26 to 1.32, 0.96 to 1.02, 0.78 to 0.84 ns) by
  14, 4 and 1 ps. Against run 035, at SS the registers moved 12.4 ps earlier at the median (4.4 to 25.5 ps
  for 80% of them) and the trunk's taps already 10 to 26 ps earlier (``clk_tap_0`` 986.6 to 976.3 ps,
  ``clk_tap_7`` 950.4 to 924.2 ps, in OpenROAD on sign-off's netlist and SS parasitics). The taps lie
  ahead of every changed buffer, and the balance on global routes ended with the same latest and earliest
  groups (1,191.6 to 1,240.2 ps) in both runs, so the shift comes from the routed trunk's parasitics; its
  cause was not found in this run. No check of the flow or of the project's own checks judges the phase.
