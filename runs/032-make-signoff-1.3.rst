032 Release 1.3: make signoff from a clean clone
===============================================

``make signoff`` ran on a fresh clone of commit b131f76, beside the locked limits, with an empty build
folder. It built both levels from synthesis to GDS, ran sign-off 1.6d on ``fcb_part`` and then on
``fcb_top`` with ``--record``, and ran the project's own checks and the flat timing on sign-off's parasitics
beside the top's sign-off. The top's sign-off failed two checks, listed below. Its other checks that had
ended when this record was written passed, DRC, LVS, drop and power among them. Its last check (routing)
and its verdict line were still to come, and the run was stopped there (about 76 minutes into the top).

.. code-block:: text

   SIGNOFF PASS fcb_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  electrical   18 of 19 items passed (fcb_top)
         fail port_buffers: 1 ports meet logic with no buffer or pad between: ring_rst_n
   FAIL  slack        48 of 54 items passed (fcb_top)
         fail hold/func/TT: -0.002354 ns (at least 0), epoch to u_bcast/epoch_port$_SDFF_PP0_/D
         fail hold/func/FF: -0.004726 ns (at least 0), epoch to u_bcast/epoch_port$_SDFF_PP0_/D

Two earlier clean runs of this release were stopped. In the first, the partition failed ``equiv``, ``rtl``
and ``gatesim``: 451 registers and 2 SRAM inputs of the final netlist differed from the synthesized one. The
restitch had walked back from a ``scan_out`` port through an inverter that repair had put on the port's path
and that functional logic shared, and moved that inverter's input. The walk now stops at the first net with
another load. In the second, the partition passed (28 passed, the figures below) and the top's scan shift
failed on 47 of its own chains: synthesis feeds two inputs of one AO332 of the scan-out select chain from a
chain's last flop, and only one was moved. Every such input now moves, and the top's shift passed on the
clock tree stage's netlist before this run.

Area and buffers
----------------

``make check-buffers`` counts the buffer and delay cells on data nets of the final netlist against the
synthesized one, by cell type, without the clock network. The classes are those of the hold endpoints that
each new cell reaches, from sign-off's FF tables of the three modes.

.. list-table::
   :header-rows: 1

   * - 
     - 1.2 (run 026)
     - 1.3 (this run)
   * - partition cells (sign-off)
     - 8,986.5 um2
     - 8,174.9 um2 (-9.0%, goal at most 8,537)
   * - partition cells added on data nets
     - 13,326 (1,057.4 um2)
     - 3,571 (275.6 um2, limit 6,326)
   * - of which on scan links / SRAM inputs / ports / flop to flop
     - 9,665 / 1,907 / 804 / 574
     - not sorted in this run
   * - partition utilization after routing
     - 58.4%
     - 55.4%
   * - top cells (sign-off)
     - 3,373.65 um2
     - about 3,264 um2 on the router's database (without taps and fillers, as sign-off counts)
   * - top cells added on data nets
     - 22,766
     - 22,395 (limit 22,766)

In a partition 1,658 HB1xp67, 373 HB2xp67, 153 HB3xp67 and 131 HB4xp67 cells stand where release 1.2 had
10,425 BUFx2 and 2,077 BUFx4.

Timing
------

.. list-table::
   :header-rows: 1

   * - 
     - 1.2 (run 026)
     - 1.3 (this run)
   * - partition setup at SS
     - +31.6 ps
     - +41.5 ps
   * - partition hold at FF / TT / SS
     - +18.8 ps at FF
     - +6.1 / +13.1 / +24.5 ps
   * - top setup at SS
     - +13.6 ps (``epoch``)
     - +8.4 ps at ``epoch`` after the port ECO; flat +7.5 ps
   * - top hold at FF
     - +4.7 ps (``scen_data[120]``)
     - -3.0 ps at ``epoch`` after the port ECO; flat -4.7 ps (``scan_shift``) and -2.4 ps at TT
   * - flat timing on sign-off's parasitics, worst setup / hold
     - +13.6 / +4.7 ps (func, run 030)
     - +7.5 ps (``epoch``, SS) / -4.7 ps (``epoch``, FF)

The hold loop's first round on sign-off's extraction read the partition at +6.14 ps at FF and added nothing,
and sign-off read +6.139 ps, the same path (``u_state_l2/rd_q[98]`` to its SRAM's write data). The SRAM clock
stage ended on its first round:

::

   macro            delay cells      pin      target SS/FF   arrival SS/FF  error SS/FF
   u_bias/u_ram     BUFx6f           BUFx10   365.2 190.5    362.3 192.2    -2.9 +1.7
   u_coef/u_ram     BUFx4            BUFx8    358.1 191.5    361.0 189.4    +2.9 -2.1
   u_dline_l1/u_ram BUFx6f           BUFx8    358.0 191.4    359.4 190.4    +1.4 -1.0
   u_dline_l2/u_ram BUFx2            BUFx6f   365.3 190.4    364.8 191.8    -0.5 +1.4
   u_nav/u_ram      BUFx3            BUFx10   365.1 190.5    363.2 191.8    -1.9 +1.3
   u_state_l1/u_ram BUFx6f           BUFx12f  369.5 190.6    375.9 195.6    +6.4 +5.0
   u_state_l2/u_ram BUFx6f, BUFx6f   BUFx12f  370.7 193.4    372.5 193.2    +1.8 -0.2

``make check-macro-clock`` on the final partition (the router's extraction) read every macro within 6.4 ps
at SS and 5.0 ps at FF and passed. It counts 1,394 buffers and delay cells on the chains in front of the
SRAM inputs (run 026: 54); the count walks each input's driver chain, so a cell shared by several inputs
counts for each, and the repairs now place the delay cells beside the macro pins.

Power
-----

``scripts/power/groups.py`` on this run against run 026 (view only for the SRAMs):

::

   power_mw                                    23.772    23.662    -0.5%
   clock_power_mw                               3.021     3.010    -0.4%
   sequential_power_mw                          4.228     4.234    +0.1%
   combinational_power_mw                       1.533     1.428    -6.8%
   macro_power_mw                              14.990    14.990    +0.0%
   logic_power_mw                               8.782     8.672    -1.3%
   hold buffers (2378)                          0.150     0.108   -28.4%

The hold buffer row counts instances named by the repairs (12,266 before, 2,378 now), so it leaves out the
delay cells of the hold loop, which this run did not add. 

Own checks
----------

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
   PASS buffers fcb_top: 22395 added on data nets, limit 22766

The four-state runs of the RTL, the synthesized and the final netlists found no unknown control output.
The flat timing on sign-off's parasitics ran beside the top's sign-off, two sessions at a time. Inside the
partitions it read hold at least +24.5 ps at SS, +13.1 ps at TT and +6.1 ps at FF (the partition alone: +6.14 ps),
and only ``epoch`` failed:

.. code-block:: text

   mode        corner  setup_ps  hold_ps  worst hold path
   func        ss           7.5     11.4  epoch -> u_bcast/epoch_port
   func        tt         134.3     -2.4  epoch -> u_bcast/epoch_port
   func        ff         206.9     -4.7  epoch -> u_bcast/epoch_port
   mbist       ss / tt / ff  as func
   scan_shift  ss         410.7     11.4  epoch -> u_bcast/epoch_port
   scan_shift  tt         598.6     -2.4  epoch -> u_bcast/epoch_port
   scan_shift  ff         703.4     -4.7  epoch -> u_bcast/epoch_port

All nine sessions ran and the check failed on these six negative readings of ``epoch``.

Not checked or left open
------------------------

- The top failed ``slack`` (hold at ``epoch``, the only endpoint short, by 2.4 ps at TT and 4.7 ps at FF)
  and ``electrical`` (``ring_rst_n`` reaches its synchronizer with no buffer of its own). The placer spread
  the 128 registers of the spine stage ``u_scen/g_spine[1]`` over 497 um (run 026: 165 um), its gated tree
  took 1,023 um of wire and arrived at 1,326 ps at SS on global routes, and the balance delayed every
  other group to it, so the top's mean arrival, and the reference register of the port budgets, came to
  about 1.46 ns at SS against the window of 1.26 to 1.32 ns. The ``epoch`` window, about 24 ps in run 026,
  was about 5 ps, and the port ECO's steps of about 15 ps at SS could not place both sides above zero.
- ``make release`` and ``make handoff`` were not run on 1.3.
- The sorting of the partition's new cells by endpoint class was not run on this build.
