044 Release 1.5: make handoff
=============================

``make handoff HANDOFF_RUN=043`` ran after run 043 in its clone and build, brought to 4a963c9 (flow inputs
of b780b78), and ended with exit 0 after 83 s. It copied sign-off's parasitics of each corner and level from
run 043's sign-off folders, wrote the Liberty views of both levels and the constraints of each mode and
corner in sessions of one corner each on those parasitics, and the pin, scan, flat timing and drop reports.
``make handoff-faults`` then passed on the same views.

``doc/partition_pins.rst`` and ``doc/scan_chains.rst`` changed only in the run they name. The top's ``func``
constraints at SS, TT and FF name ``u_scen/g_spine[0]`` registers as ``clk`` reference pins; whether sign-off's
own resolution names the same registers was not read in this run.

.. code-block:: text

   fcb_part   VDD   0.18657      0.8    1.31  pass
   fcb_top    VDD    1.1317      2.2    7.92  pass   u_part5 (1044.79, 101.337)
