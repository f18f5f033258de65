041 Release 1.4: make handoff
=============================

``make handoff HANDOFF_RUN=039`` ran after run 040 in the clone and build of run 039 and ended with exit 0
after 63 s. It copied sign-off's parasitics of each corner and level from run 040's sign-off folders, wrote
the Liberty views of both levels and the constraints of each mode and corner in 24 sessions of one corner
each on those parasitics, and the pin, scan, flat timing and drop reports. ``make handoff-faults`` then
passed on the same views.

Every session found each driver with a load annotated: 238 partition drivers and no top driver have no
parasitics, all without load. A level's SS, TT and FF files are the same file, since sign-off extracts
every corner with one set of rules; the corners differ in their cells.

The top's ``func`` constraints name these reference registers for ``clk``:

.. code-block:: text

   ss  u_align6/g_band[1].out_valid_q$_SDFF_PP0_/CLK
   tt  u_scen/g_drop[3].data_q[125]$_DFF_P_/CLK
   ff  u_scen/g_drop[6].data_q[96]$_DFF_P_/CLK

Sign-off's own resolution names the same registers at TT and FF, and at SS ``u_scen/g_drop[2].data_q[86]``,
whose arrival is 0.06 ps from the one named here (1,255.94 ps mean, read in the layout tool on the SS
file of a development build of the same layout). The partition's pin table now names
``u_ifft_l1/load_valid_q`` for ``clk`` (run 036, on the router's extraction:
``u_fir_l2/u_buffer.g_entry[7].value_q[10]``, 2 ps from the mean on sign-off's).

.. code-block:: text

   fcb_top    VDD    1.1291      2.2     7.9  pass   u_part5 (1044.79, 101.337)
   fcb_top    VSS    1.1219      2.2    7.85  pass   u_part0 (146.232, 100.953)

``doc/partition_pins.rst`` and ``doc/scan_chains.rst`` changed in the run they name and, in the pin table,
in the constraints files read and the clock reference pins.
