020 Release 1.1 ECO on the routed 1.0 databases
================================================

Release 1.1 adds the lost flag of the ring nodes (*Interface specification*, Register ring). The change
is one ``ring_clk`` flop in ``ring_node`` and the terms that set and clear it, plus the error bit of the
node's output beat in a status frame. It was made as an ECO on the routed 1.0 databases of both levels,
built from the sources of commit dbd7e5a (release 1.0, run 017), in a build folder that held those
databases. The stages are ``make eco-fcb_part`` and ``make eco-fcb_top`` (``eco/eco.mk``).

Finding the change
------------------

The patched RTL was synthesized with the 1.0 script. Synthesis is repeatable (the 1.0 RTL gave a netlist
byte for byte equal to the release's), but the patch changed the structure of 10,799 register cones far
from the ring node, so a structural comparison of the whole netlist was useless. ``scripts/eco/cones.py``
therefore compares only the module that the patch changes, register by register, first by structure and
then over every assignment of the cone's leaves. A first version compared random leaf values and found
only the new flop: the error bit's new term needs a status header addressed to the node, which 1,024
random patterns did not hit.

.. code-block:: text

   partition:  new      pin u_node/lost_q$_SDFFE_PP1P_ D
               differs  pin u_node/out_data[8]$_SDFF_PP0_ D
               2 points changed, 1 new registers, 30 cone cells
   top:        new      pin u_ring/u_node.lost_q$_SDFFE_PP1P_ D
               differs  pin u_ring/u_node.out_data[8]$_SDFF_PP0_ D
               2 points changed, 1 new registers, 27 cone cells

Layout
------

``flow/functional_eco.tcl`` adds the cones to the routed database, rewires the error bit's D pin, and
sweeps what then drives nothing. New cells are legalized with every 1.0 cell locked. At the top, the 129
registers behind the ``epoch`` and ``scen_*`` ports get placement blockages 5 um beyond their outlines for
that step. The new flop takes its scan twin, the clock leaf and scan enable of a 1.0 flop of its clock,
and joins chain 57 (the ``ring_clk`` chain) after the nearest flop of that chain. Only the nets whose pins
changed lose their wires before routing. The top's clock nets are dont_touch, so the new flop's clock pin
is connected with the mark lifted for that one connection (the first top run stopped on ODB-0373).

The first version copied both cones whole and put each new cell at the mean of all pins on its nets. The
partition passed every check that sign-off ran without the benches, but the top failed ``electrical``:

.. code-block:: text

   fail slew/func/SS: 15 pins over; worst eco/u_ring/_0783_/A 0.7184 ns (at most 0.32), eco/u_ring/_0695_/A 0.7126 ns

A copied inverter of the ring reset register's output had been placed beside that register, 230 um from
the cone it fed, and drove the distance from an INVx1. The second version reads every net of the new
cones whose structure a 1.0 gate already computes from that gate, places new cells by rounds of averaging
over their new neighbours and the nearest 1.0 pin of each net, and taps each leaf signal from the copy of
its net behind 1.0 buffers that lies nearest to the new cell. The flow's own check at SS then found no
slew, capacitance or fanout violation at either level.

.. list-table::
   :header-rows: 1

   * - Level and version
     - Cells added
     - Removed
     - Nets with new wires
     - Route violations
   * - ``fcb_part``, first
     - 31
     - 1 (``u_node._317_``)
     - 33 and 31 new
     - 0
   * - ``fcb_part``, second
     - 13
     - 1 (``u_node._317_``)
     - 29 and 13 new
     - 0
   * - ``fcb_top``, first
     - 28
     - 3 (``hold26024``, ``u_ring._0693_``, ``_0694_``)
     - 32 and 28 new
     - 0
   * - ``fcb_top``, second
     - 15
     - 3 (the same)
     - 27 and 15 new
     - 0

The nets with new wires were counted by comparing the DEF wiring with 1.0's. All of them are nets with a
new or removed pin, among them one ``ring_clk`` leaf at each level. No other net, clock trunk or port path
changed wires. The re-extraction still changes the coupling of their neighbours: in the first version
1,203 partition nets and 1,061 top nets changed capacitance, the top's clock trunk by up to 3%, and flat
timing at SS read the ``epoch`` path at +6.5 ps against +9.6 ps at 1.0 (hold +3.8 ps against +3.6 ps at FF).

Frozen check
------------

Run with an empty ``except`` on the first version, sign-off's frozen check printed exactly what the ECO
changes, and those names stand in ``except``. The second version removes the same cells and adds the
same flops:

.. code-block:: text

   fcb_part  fail placement: 1 changes: u_node._317_ (removed)
             fail clock_tree: 1 changes: u_node.lost_q$_SDFFE_PP1P_ (added)
   fcb_top   fail placement: 3 changes: hold26024 (removed), u_ring._0693_ (removed), u_ring._0694_ (removed)
             fail clock_tree: 1 changes: u_ring.u_node.lost_q$_SDFFE_PP1P_ (added)

Equivalence
-----------

``make eco-equiv`` proved each level's 1.1 netlist equal to its patched synthesized netlist, register by
register with ``scan_en`` held at 0 (partition about 20 s, top about 10 s). ``make eco-equiv-fault``
runs the same proof of the 1.1 partition netlist against the 1.0 synthesized netlist, which ends not
equivalent (exit 1), as it must.

Sign-off of the first version before the benches
------------------------------------------------

``signoff run signoff/fcb_part_eco.toml --only logic,timing,layout,decks,goals`` on the first partition
passed every check it ran; goals failed only on the bench figures, which that run did not measure. The
second version was judged by the whole sign-off of run 021.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (run 017)
     - 1.1 ECO
   * - setup, SS
     - +35.42 ps
     - +35.42 ps
   * - hold, FF
     - +18.76 ps
     - +18.76 ps
   * - setup in scan_shift, SS
     - +121.5 ps
     - +114.8 ps
   * - static drop
     - 0.707%
     - 0.707%
   * - power
     - 40.414 mW
     - 40.414 mW
   * - cell area
     - 8,983.8 um2
     - 8,986.4 um2
   * - wire length
     - 312,136 um
     - 312,386 um

The flow's own timing of the first 1.1 top read func setup +23.7 ps and hold +6.5 ps against +23.8 and
+6.6 ps at 1.0, with the 1.1 partition views (whose LEF equals 1.0's). The own checks on the first
version's netlists passed (scan shift, four-state, MBIST, targets 0 missed, flat timing).
