038 Release 1.3: make handoff
=============================

``make handoff HANDOFF_RUN=036`` ran after run 037 in the clone and build of run 036 and ended with exit 0
after 45 s. It wrote GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist and SDC of each mode, of both 1.3
levels, to ``build/handoff/``, and the pin, scan, flat timing and drop reports to
``build/handoff/reports/``. The flat timing summary is that of run 036's ``make check-flat``, which had
passed on the same layouts, so the check was not run again.

The committed tables changed only in the run they name: ``doc/partition_pins.rst`` and
``doc/scan_chains.rst`` came out equal to those of run 026 but for that line, since the partition's pins,
pin order and every chain are those of 1.2.

.. code-block:: text

   mode        corner  setup_ps  setup_end                         hold_ps  hold_end
   func        ss           5.5  u_bcast/epoch_port$_SDFF_PP0_        24.5  u_part0/u_comb_l2/part_neg$_DFF_P_
   func        tt         138.2  u_bcast/epoch_port$_SDFF_PP0_        13.1  u_part0/u_comb_l2/part_neg$_DFF_P_
   func        ff         210.0  u_bcast/epoch_port$_SDFF_PP0_         6.1  u_part3/u_state_l2/u_ram
   negative slack: none

   fcb_top    VDD     1.131      2.2    7.92  pass   u_part5 (1044.79, 101.337)
   fcb_top    VSS    1.1217      2.2    7.85  pass   u_part5 (1044.79, 100.953)

``make handoff-faults`` then passed on the same views (each report script shown failing on its bad input).
