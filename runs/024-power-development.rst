024 Release 1.2: gated SRAM clocks, development layouts
=======================================================

These runs built both levels of release 1.2 from synthesis in the development build, one change at a time,
and judged each with sign-off's partial runs (``signoff run --only``) before the clean run. They decided the
outline and pin fix, the SRAM clock step and the top's port ECO. Their databases were replaced by each
later build, so the figures below name the build they come from.

Power of the first partition layout
-----------------------------------

The first partition built from the gated wrappers (commit fb61e3b) was judged with ``--only
power,goals,slack``. It met both power goals at once, with the logic outside the SRAMs 12% below run 021,
so no further logic change was needed for the goals.

.. code-block:: text

   PASS  slack        54 of 54 items passed
   PASS  power        4 of 4 items passed
   figures: power_mw=23.751 ... logic_power_mw=8.7612

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 021 (1.1)
     - First 1.2 layout
   * - partition power at TT
     - 40.41 mW
     - 23.75 mW
   * - in the seven SRAMs
     - 30.42 mW
     - 14.99 mW
   * - outside the SRAMs
     - 9.99 mW
     - 8.76 mW
   * - setup at SS, hold at FF
     - +35.4 / +16.2 ps
     - +33.6 / +18.7 ps

The logic groups of the 1.1 instance report were ranked before the change. The clock tree took 3.39 mW
(429 BUFx12f and 186 BUFx8 at the leaves), the registers 5.11 mW, of which every register clocked in every
cycle costs about 1.2 uW whatever its data does, and the 832 read registers behind the SRAMs alone 1.0 mW.
Hold buffers took 0.16 mW and the multipliers' input and product registers about 0.6 mW. Gating the read
registers is the change of the plan that works on the largest of these. The ungated registers that remain
(the update input register, the generators' lane registers, the BIST engine's 217 flops while MBIST is
idle, the multiplier pipelines) were left as they are, since the goal was met and each would be an RTL change
of its own.

Outline and pins
----------------

The floorplan derived the outline from the synthesized cell area, and the new gates and read selects
(14 cells and 7 flops a partition) took the core to 164.16 um wide, 0.432 um more than 1.1's, so the die
grew to 168.48 x 168.48 um (28,385 um2 against the goal of 28,313). ``make check-pins`` then also showed the
pins moved, because the pin placer follows the placement. The floorplan now keeps the 1.1 core (163.728 x
164.16 um) and places every signal pin where 1.1 had it, from ``flow/fcb_part/pins.tcl``, which
``scripts/checks/lef_pins.py --tcl`` wrote from the 1.1 LEF. ``make check-pins`` then passed with 360 pins in
order, and ``make check-pins-fault`` fails it on a LEF with the epoch pin moved by one track.

SRAM clock step
---------------

The first version of the step compared arrivals with thresholds written in ns where the layout tool reports
ps, so it added delay buffers whenever a pin was early at all and ended up to 10 ps late. With the
thresholds in ps, a second pass once every gate is on the tree and the pin buffer sized among BUFx6f to
BUFx12f, the step's own report reads, against this build's target:

.. code-block:: text

   macro tree_net delay_buffers target_ss target_ff arrival_ss arrival_ff error_ss error_ff
   u_bias/u_ram clknet_7_15__f_clk 1 381.5008 200.2605 392.0310 206.3304 +10.5302 +6.0699
   u_coef/u_ram clknet_6_1__f_clk 1 386.0598 200.5564 387.5914 200.4016 +1.5316 -0.1548
   u_nav/u_ram clknet_7_15__f_clk 0 382.5589 200.4879 369.1295 193.6479 -13.4293 -6.8400
   u_state_l2/u_ram clknet_6_12_0_clk 0 390.2771 203.6428 383.3686 194.5435 -6.9085 -9.0993

``u_bias`` and ``u_nav`` hang on the same net, and one delay buffer (about 20 ps at SS) is the finest step
the delay cells give, so that pair ends 10 ps late and 13 ps early. The targets and errors are on the
placement estimate. After routing every macro arrives earlier than the estimate, by 22 to 46 ps at SS, and
1.1's macros moved by 27 to 34 ps the same way.

Top port windows
----------------

The first top layout failed sign-off's slack check at ``epoch`` and ``scen_valid`` (setup -3.8 and -0.3 ps at
SS) and its electrical check at ``ring_rst_n``, which reached the first flop of its synchronizer with no
buffer, since ``buffer_ports`` passes such a port by. The placement stage now buffers every input that only
a synchronizer's first flop reads.

The port ECO had measured ``epoch`` at setup +10.9 ps and hold +6.2 ps at FF, so sign-off read its setup 15 ps
shorter and its hold 8 ps longer. Margins set from that reading (setup 20, hold 5 ps) gave a second layout
whose hold sign-off read at -17.8 ps at FF where the ECO had read +8.6 ps, so the offset was not a fixed
one. The cause was found by timing the second layout's DEF in OpenROAD on two sets of parasitics:

.. code-block:: text

   the layout tool's SPEF:   PORT ff epoch min 4.1    PORT ff scen_valid min 16.2
   sign-off's SPEF:          PORT ff epoch min -12.7  PORT ff scen_valid min 3.1

The same timer on the same netlist read sign-off's figure exactly with sign-off's parasitics and 17 ps
more with the layout tool's, so the port ECO's measure sessions were moved to OpenROAD, which extracts the
5_4_eco DEF with the platform's via resistances and times every step, one corner a session, as sign-off does.
That first version read its own SPEF with "/" as divider and left about 2,000 nets of kept-module names
unannotated, and the figures it gave were wrong: on its layout (run 025) sign-off read ``epoch`` setup
-32.9 ps at SS where it had read +8.5 ps. Reading the SPEF with "|" as divider and the escaped slashes of
kept-module names made plain, the measure reproduced sign-off's -32.9 ps and its reference register exactly.
With 10 ps margins the port ECO then chose step 8 for ``epoch`` and step 7 for ``scen_valid``, and the same
measure of the final layout reads every input's setup at SS at +13.6 ps or more (``epoch``) and its hold at
+4.8 ps or more at FF (``scen_data[120]``) and +8.6 ps at TT (``scen_valid``). A 5 ps margin had left
``scen_valid`` hold at +0.1 ps at FF after the apply session's reroute.

Partition sign-off before the clean run
----------------------------------------

A whole partition run (without ``--record``) on the layout before the top's port changes passed 28 checks
and failed only ``record``, whose rows were still those of 1.0 (power 23.74 mW against 40.41, and a new
figure ``logic_power_mw``). The mutant draw changed with the RTL: 27 of 30 and 19 of 20 are caught, and the
survivors 8, 15, 25 and 101 are the changes listed as 8, 14, 25 and 100 in run 017, for the same reasons.

Not done
--------

No whole top run was made before the clean run, only the slack, clock and electrical groups. The logic
changes other than the read registers were not tried.
