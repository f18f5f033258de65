042 Top clock phase: development
================================

Release 1.4's top had a mean ``clk`` arrival of 1.256 ns at SS in sign-off (run 039), 4 ps under the
boundary clock phase window of the clocking document (1.26 to 1.32 ns), and 0.961 and 0.782 ns at TT and FF,
near the lower ends of theirs. This run copied run 039's build (partition and top) into a development build
and ran the top's flow from its clock tree stage to the GDS with 8 threads, once for each number of phase
stages at the start of the clk trunk: buffers of the trunk's own cell (BUFx16f), 6 um apart from the pin
upwards. Each layout was then read with ``flow/fcb_top/phase_measure.tcl`` on the port stage's parasitics,
one corner a session, and with the port measure on the final layout. The flow was then committed with one
stage (``b780b78``).

Figures
-------

The mean arrival is taken over the top's 2,983 registers, each at the mean of its early and late arrival.
On run 039's own layout this script reads 1,247.3, 953.5 and 774.8 ps at SS, TT and FF, where sign-off
read 1,255.8, 961.2 and 781.7 ps, so sign-off reads 7 to 9 ps later.

.. list-table::
   :header-rows: 1

   * - Phase stages
     - Mean ``clk`` arrival, SS / TT / FF
     - ``epoch`` setup SS / hold TT / hold FF
     - Balance groups at the end of the tree stage
   * - none (run 039)
     - 1,247.3 / 953.5 / 774.8 ps
     - +18.3 / +17.7 / +8.1 ps
     - 1,222.9 to 1,277.0 ps
   * - 3
     - 1,314.4 ps at SS (TT and FF not read)
     - +9.6 / +9.8 / +4.6 ps
     - 1,283.8 to 1,344.9 ps
   * - 2
     - 1,301.5 / 995.5 / 809.3 ps
     - +12.0 / +8.3 / +2.3 ps
     - 1,251.9 to 1,309.1 ps
   * - 1 (committed)
     - 1,287.4 / 983.1 / 798.4 ps
     - +17.0 / +13.8 / +4.8 ps
     - 1,229.5 to 1,286.1 ps

With one stage the least scenario port margins were +27.5 ps setup at SS (``scen_data[30]``), +24.1 ps
hold at TT and +15.7 ps hold at FF (``scen_valid``), against +21.2, +43.7 and +15.6 ps in run 039. The top's
cells came to 3,239.98 um2 (run 039: 3,293.86) with 21,239 cells added on data nets (22,451), 29,159
cells in all and an SLVT share of 12.1% (5.3%), read by ``make check-buffers-top`` and ``flow/checks/cells.py``
on the final netlist and by a sum of the cells' LEF sizes, fill and tap cells left out, that gives run 039's
figure to the hundredth.

Reading
-------

- Each stage took 23 to 31 ps at SS from one input to the next (three stages, early and late), and the
  first stage also shortened the way from the pin: the first trunk buffer's input was reached at 18.9 ps in
  run 039, 50 um from the pin, and the stage's at 5.9 ps. With one stage the trunk's
  last buffer was reached 11 ps later at SS than in run 039, and the partition clock pins 9 to 19 ps later,
  but the register mean rose by 40 ps: in run 039 the top's registers were clocked about 30 ps before the
  partitions' (partition pin plus the view's 303.4 ps of insertion delay), and in this layout they are
  clocked with them. The balance measures every group at SS on the flow's own estimate, so where the
  phase ends is not set by the stages alone; the three layouts moved it by 40, 54 and 67 ps.
- The ``epoch`` window shrank with the phase, as the clocking document's Boundary clock phase section
  says: about a tenth of the added latency goes from setup at SS and from hold at FF, since the outside
  register is taken at the mean arrival and the inside one at its own, each with 5% variation. Two and
  three stages left hold at FF under release 1.2's +4.7 ps.
- One stage put the phase in the middle of all three windows (1.29, 0.99 and 0.81 ns, with sign-off's
  offset) and kept ``epoch`` at +17.0 and +4.8 ps, over release 1.2's +13.6 and +4.7 ps, with 0.1 ps to
  spare on hold.

Not done: the layouts with two and three stages were not signed off, and their TT and FF phases (three
stages) and their cell counts were not read. The development build began from run 039's; the clean build of
``b780b78`` in run 043 gave a top final DEF equal to this run's one-stage layout.
