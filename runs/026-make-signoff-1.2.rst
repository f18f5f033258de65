026 Release 1.2: make signoff from a clean clone
===============================================

``make signoff`` ran on a fresh clone of commit 3a36a9b, beside the locked limits, with an empty build
folder. It built both levels from synthesis to GDS, ran sign-off 1.6d on ``fcb_part`` and then on
``fcb_top`` with ``--record``, and ran the project's own checks and the flat timing beside the top's
sign-off. It ended with exit 0 after 94 minutes. CI ran beside its first 13 minutes.

.. code-block:: text

   SIGNOFF PASS fcb_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS fcb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SCAN SHIFT PASS: 58 chains, longest 223, 2941 bits compared
   SCAN SHIFT PASS: 58 chains, longest 223, 28491 bits compared
   MBIST PASS: 5379 cycles
   targets: 0 missed
   PASS: fcb_part outline and 360 pins, in order, equal tests/cases/fcb_part_pins_1.1.txt
   EDGES PASS (partition: 37368 cycles, 7 macros; top: 42748 cycles, 56 macros)
   flat func ss setup 25.7 ps hold 24.8 ps
   flat func ff setup 222.7 ps hold 5.4 ps
   flat scan_shift ff setup 722.1 ps hold 5.4 ps

The four-state runs of the RTL, the synthesized and the final netlists of both levels found no unknown
control output and no unknown SRAM clock or gate enable after the fortieth cycle of reset (21 signals in a
partition, 168 at the top). The partition's layout equals that of run 025.

Power
-----

``scripts/power/groups.py`` on the two partition runs (view only: a macro's own Liberty power, without the
1.5 mW that sign-off adds for each):

.. code-block:: text

   power_mw                                    40.414    23.772   -41.2%
   clock_power_mw                               3.388     3.021   -10.8%
   sequential_power_mw                          5.114     4.228   -17.3%
   combinational_power_mw                       1.489     1.533    +3.0%
   macro_power_mw                              30.424    14.990   -50.7%
   leakage_power_mw                             0.937     0.941    +0.4%
   logic_power_mw                               9.990     8.782   -12.1%
   hold buffers (12266)                         0.158     0.150    -4.9%
   u_bias/u_ram (view only)                     2.845     0.373   -86.9%
   u_coef/u_ram (view only)                     2.846     0.688   -75.8%
   u_dline_l1/u_ram (view only)                 2.849     1.277   -55.2%
   u_dline_l2/u_ram (view only)                 2.847     1.025   -64.0%
   u_nav/u_ram (view only)                      2.843     0.364   -87.2%
   u_state_l1/u_ram (view only)                 2.847     0.407   -85.7%
   u_state_l2/u_ram (view only)                 2.846     0.355   -87.5%
   hold buffers: 12986 before, 12266 now

The SRAMs gave 15.43 mW a partition, an estimate since the view charges a deselected edge like an access.
The logic gave 1.21 mW, mostly in the registers (0.89 mW) and the clock tree (0.37 mW) behind the new read
gates. The edge count check counted, over the partition's workload, 3,039 to 15,713 selected cycles a macro
of 37,368, which matches the macros' view power. The top drew 194.65 mW (1.1: 327.48 mW).

SRAM clocks
-----------

``make check-macro-clock`` on the final databases of 1.1 (run 022's build) and of this run. Arrival is the
mean of early and late at the macro's clock pin, in ps; the enable setup is the worst slack at the macro
gate's ENA pin; buffers are those between each macro input and its driving cell.

.. list-table::
   :header-rows: 1

   * - Macro
     - SS 1.1 / 1.2
     - FF 1.1 / 1.2
     - Enable setup
     - Input buffers 1.1 / 1.2
   * - ``u_bias``
     - 365.2 / 367.7
     - 190.5 / 193.8
     - 220.1
     - 0 / 3
   * - ``u_coef``
     - 358.1 / 352.2
     - 191.5 / 183.8
     - 291.2
     - 6 / 0
   * - ``u_dline_l1``
     - 358.0 / 356.9
     - 191.4 / 188.8
     - 406.7
     - 2 / 5
   * - ``u_dline_l2``
     - 365.3 / 355.0
     - 190.4 / 187.9
     - 252.6
     - 0 / 0
   * - ``u_nav``
     - 365.1 / 340.5
     - 190.5 / 179.3
     - 178.0
     - 20 / 10
   * - ``u_state_l1``
     - 369.5 / 352.9
     - 190.6 / 182.1
     - 255.0
     - 24 / 22
   * - ``u_state_l2``
     - 370.7 / 328.4
     - 193.4 / 170.3
     - 223.3
     - 25 / 14

One macro arrives 2.5 ps later than in 1.1 at SS and 3.3 ps at FF; the others arrive 1 to 42 ps earlier,
which costs setup into them and no hold, and the buffers in front of the macros fell from 77 to 54. The
step after the tree met its targets within +10.5 and -13.4 ps on the placement estimate (runs/024), but the
routed clock nets of the gates hung on upper tree nets came out faster than the estimate, most of all for
``u_state_l2`` and ``u_nav``. The step does not meet the plan's few ps against 1.1, which stays open. Clock
edges at the macro pins pass sign-off's electrical check.

Top
---

The top passed every check with its power goal. Its port windows, read by the port ECO's OpenROAD
measure before sign-off, came out in sign-off exactly as measured: ``epoch`` setup +13.6 ps at SS,
``scen_data[120]`` hold +4.7 ps at FF and ``scen_valid`` hold +8.6 ps at TT (1.1: +5.6 ps and +3.0 ps).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 021 (1.1)
     - Run 026
   * - power at TT
     - 327.48 mW
     - 194.65 mW
   * - static drop
     - 1.92%
     - 1.14%
   * - boundary clock phase, SS / TT / FF
     - 1.294 / 0.999 / 0.817 ns
     - 1.261 / 0.963 / 0.783 ns
   * - coverage, lines and branches
     - 99.6% / 99.3%
     - 99.6% / 99.3%
   * - mutants, all and control
     - 90% and 80%
     - 90% and 80%
   * - synthesized cells
     - 7,141
     - 7,141

The surviving mutants (4, 10, 19, 90, 92, 95 and 107) are the changes that run 017 lists under the same
numbers, for the same reasons. ``make handoff`` then wrote the views and reports in 3 min 12 s (exit 0), and ``make handoff-pins
handoff-scan HANDOFF_RUN=026`` wrote the pin and scan tables with this run's number. ``make release`` was
not run.
