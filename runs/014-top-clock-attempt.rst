014 One attempt at a faster top clock distribution
===================================================

The top's mean ``clk`` arrival was 1.262 ns at SS in sign-off run 011, against the 1.10 ns first planned,
and 5% OCV on that latency costs each port about 60 ps of uncommon path. One attempt was made to lower it
in ``flow/fcb_top/cts.tcl`` alone, on the placement of run 011, with the flow's extraction, one corner a
session. It was dropped, and the tree of run 011 stays.

Derivation
----------

The horizontal clock wire can use M6 only, since M5 and M7 are the vertical layers of the clock's M5 to
M7. The flow's extraction gives the routed trunk 12.6 to 13.4 ohm/um with its vias and 0.10 to 0.165 fF/um,
the same at double width and spacing as at minimum width and still the same at four times the spacing,
because most of the capacitance is to the supply straps and the layers above and below. M7 is no better
(12.5 ohm/um). A BUFx16f has about 0.42 kOhm of drive, 2.18 fF of input and 36 ps of intrinsic delay at SS.
The simple RC optimum spacing is about 234 um. With the tables' own slew dependence, iterated to a steady
stage, the delay is 0.453, 0.445, 0.446, 0.453, 0.469 and 0.495 ps/um at 125, 150, 175, 200, 250 and 300 um,
so the optimum is 150 to 175 um and flat within 2% from 125 to 200 um. The built trunk, with repeaters
about 150 um apart, took 0.45 ps/um, already at the optimum. The path from the pin to any partition tap is
1,583 um, the shortest the floorplan allows, which sets a floor of about 0.71 ns at SS against 0.78 to
0.82 ns built. The rest is in the distribution stages, where one buffer drives two branches (93 to 108 ps
per 180 um), and in the tap buffers.

Tries
-----

.. list-table::
   :header-rows: 1

   * - Try
     - Change
     - Mean at the top's registers, SS / TT / FF
     - Input port windows after the port ECO
   * - before (run 011 tree)
     -
     - 1,152 / 871 / 702 ps
     - all at least 15 ps
   * - 1
     - rule on every trunk net, spacing x4, repeaters 200 um apart
     - 1,124 / 859 / 698 ps, spread doubled
     - 62 ports short of 15 ps hold at FF, worst -15.1 ps
   * - 2
     - as 1 with spacing x2, and the tap buffers removed
     - 1,110 / 850 / 692 ps
     - ``epoch`` hold -13.4 ps at FF and -10.8 ps at TT
   * - 3
     - as 2 with eight balance rounds
     - 1,139 / 870 / 707 ps
     - ``epoch`` hold -10.7 ps at FF
   * - 4
     - rule on every trunk net only
     - 1,133 / 857 / 690 ps
     - ``epoch`` setup -2.0 ps at SS

The best try took 42 ps from the mean at SS, 21 at TT and 10 at FF, a quarter of what the plan wanted, and
no try kept the ``epoch`` window. The port ECO of that time counted only the top's own hold buffers and
could not make a path slower than its last buffer allowed; it has since been extended (commit 8b5b2bc), and
the tries were not repeated with it.

Found on the way: the trunk's rule of double width and spacing reaches only the net at the clock pin and
the trunk's last net, because the buffer insertion keeps the old net on the load side of each buffer, so
the seven middle trunk nets (about 890 um) are routed at minimum width. The flow's extraction prices them
alike, so the balance is not affected. The defect is left as built and listed as open in the README.
