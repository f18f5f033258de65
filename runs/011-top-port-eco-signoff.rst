011 Top after the port and broadcast ECO, third whole sign-off
===============================================================

Run on commit 2253349, the layout of run 010 with the stage ``flow/fcb_top/port_eco.tcl`` between the
hold rounds and fill. On the flow's extraction, one corner a session, the stage chose for ``epoch`` the last
of its six steps: the eight path cells in SLVT and its six hold buffers replaced by HB2xp67 SLVT delay
cells. It also made 367 buffers of the scan enable and test mode trees BUFx6f, and routed 834 nets again
without a violation.

.. list-table::
   :header-rows: 1

   * - ``epoch`` path
     - Run 010 (sign-off)
     - Flow after the stage
     - Run 011 (sign-off)
   * - setup, SS
     - +16.5 ps
     - +29.6 ps
     - +18.1 ps
   * - hold, TT
     - +11.2 ps
     - +29.2 ps
     - +19.1 ps
   * - hold, FF
     - -4.7 ps
     - +19.5 ps
     - +8.0 ps

Sign-off again read this port about 11 ps shorter on each side than the flow's extraction did, as in run
010, so the stage's 15 ps margins left 8 ps at FF.

Whole run with ``--record``, 8 cores, 106 minutes:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 993 s
   PASS  lvs          7 of 7 items passed, 2723 s
   PASS  power        4 of 4 items passed, 4181 s
   PASS  electrical   19 of 19 items passed, 4374 s
   PASS  slack        54 of 54 items passed, 4375 s
   OPEN  ir           0 of 2 items passed, 5566 s
           fail drop/VDD: 10.392 % (at most 2.2), 72.7 mV at u_part4 (865.08, 101.337)
           fail drop/VSS: 19.649 % (at most 2.2), 138 mV at u_part2 (505.656, 100.953)
   PASS  clocks       24 of 24 items passed, 5799 s
   PASS  drc          3 of 3 items passed, 6338 s
   SIGNOFF OPEN fcb_top (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Other figures: mean ``clk`` arrival 1.262, 0.968 and 0.788 ns at SS, TT and FF, inside the boundary phase
windows; port registers within 35.6 ps of the mean; clock-pin slew 38.8 ps at TT; coverage 99.6% of lines and
99.3% of branches; mutants 26 of 30 and 15 of 20 in control; power 327.7 mW at TT, 323.3 mW of it in the
partitions. The IR drop is unchanged from run 010 and stays open; run 012 estimates heavier meshes, none of
which has had a sign-off run.
