031 Area recovery: development of release 1.3
=============================================

The steps below were tried on the partition of release 1.2 one at a time, each judged after the ECO stage,
and then on both levels. The counts marked "by name" count the buffer and delay cells outside the clock
tree on the router's database, the others are ``make check-buffers`` (cells added on data nets, by type).
Release 1.2 (run 026) added 13,326 such cells in a partition, 1,057 um2, three quarters of them on scan
links (run 029).

Partition
---------

.. list-table::
   :header-rows: 1

   * - Step
     - Buffers after the ECO
     - What it showed
   * - 1.2 flow (run 026)
     - 13,432 by name
     - 9,807 of them reach a scan input, 1,584 other logic
   * - chains stitched again by clock leaf after the tree
     - 5,698 by name
     - 570 of 12,719 links join two leaves; 1,695 links inside a leaf still got one buffer, from the
       ECO's 20 ps pad
   * - no hold repair at the clock tree stage
     - 5,644 by name
     - the tree stage's repair on the placement estimate added little that lasted
   * - HB delay cells freed for the hold repairs
     - 5,437 by name (470 to 386 um2)
     - mostly HB1xp67, which is smaller than BUFx2
   * - margins 9, 9 and 2 ps, with the hold loop
     - 3,196 by name
     - the loop found hold at +8.1 ps at FF on sign-off's parasitics and added nothing
   * - margins 7, 7 and 0 ps, SRAM clock stage, clock tree fix
     - 3,613 (280 um2)
     - the flow of release 1.3

The router's timer read hold 1.2 ps above the loop's OpenROAD timing at the worst endpoint (9.33 against
8.14 ps), and its extraction with via resistances set on the technology gave the same figures as without
them, so the router's extraction cannot be brought to sign-off's and the last repair became the loop on
OpenROAD's extraction. The ECO prices every net exactly (``-exact``): by default it prices a sample and the
nets near the worst slack, about 2 to 5% off elsewhere.

With the final flow the loop's first round read, on sign-off's extraction:

::

   func ff: 68 endpoints within 15 ps, worst hold 7.67 ps, worst setup 451.67 ps
   func ss: 0 endpoints within 15 ps, worst hold 24.72 ps, worst setup 34.13 ps
   func tt: 1 endpoints within 15 ps, worst hold 13.19 ps, worst setup 306.91 ps
   scan_shift ff: 54 endpoints within 15 ps, worst hold 8.88 ps, worst setup 458.43 ps
   hold fix: 0 delay cells added

The partition's cells came to 8,206.1 um2 (run 026: 8,986.5), counted as sign-off counts them (no taps or
fillers). The SRAM clock stage ended within 5.7 ps of 1.1 at both corners on its first round:

::

   macro            delay    pin     target SS/FF   arrival SS/FF  error SS/FF
   u_bias/u_ram     BUFx6f   BUFx6f  365.2 190.5    363.8 191.4    -1.4 +0.9
   u_state_l1/u_ram BUFx6f   BUFx12f 369.5 190.6    375.2 195.0    +5.7 +4.4
   u_state_l2/u_ram 2 cells  BUFx8   370.7 193.4    371.0 192.2    +0.3 -1.2

The clock tree step of 1.2 hung the SRAM gates twice and left the first pass's delay buffers on the tree
nets driving nothing (six in run 026's layout), because their names carry the gate's module path. The
second pass now removes them, and the placement-estimate errors of that step fell from +10.5/-13.4 to
+7.2/-9.1 ps.

Top
---

The top kept its 1.2 flow at first. With the new partition views it added 23,228 cells (run 026: 22,766)
and its cells came to 3,419.5 um2 (run 026: 3,373.65), both over their goals, and ``epoch`` reached no step
of the port ECO with both margins (setup +6.5 ps at SS, hold +5.9 ps at FF). Against run 026 the capture
clock of ``u_bcast/epoch_port`` arrived 5.9 ps earlier and the reference register 3.8 ps later at SS, so its
window lost about 12 ps at step 0.

Stitching the top's chains by leaf left 212 of 2,925 links between leaves but did not change the clock
tree stage's hold repair (4,523 buffers against 4,433), since the top's short paths are mostly port and
broadcast paths. Freeing the delay cells from global route on, with the tree stage's BUFx buffers kept for
the port paths, brought the top to 21,456 added cells and 3,222.8 um2, and the port ECO to ``epoch`` setup
+13.1 ps at SS and hold +4.9 ps at FF, the least margins of all 130 paths.

These top figures come from the first version of the top's restitch, which moved only one of the two
select-stage inputs that take a chain's last bit, so that build's top chains did not shift (found in run
032). With that fixed, the clean run's top placed one gated group of spine registers far wider and its
tree and port windows came out worse (run 032).

Not checked here: sign-off of these builds; run 032 signs off the flow from a clean clone.
