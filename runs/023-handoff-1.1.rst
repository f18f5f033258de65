023 Release 1.1: make handoff
=============================

``make handoff HANDOFF_RUN=022`` ran after run 022 in its clone and build and ended with exit 0 after
161 s. It wrote GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist and SDC of each mode, of both 1.1
levels, to ``build/handoff/``, and the pin, scan, flat timing and drop reports to
``build/handoff/reports/``. ``make handoff-faults`` then passed on the same views.

The committed tables changed only where 1.1 differs. ``doc/scan_chains.rst`` gives chain 57 of the
partition 70 flops (12,770 in all) and of the top 89 (2,983 in all), and ``doc/partition_pins.rst``
only its run number, because the partition's pins and pin order did not change.

.. code-block:: text

   mode        corner  setup_ps  setup_end                         hold_ps  hold_end
   func        ss          11.4  u_bcast/epoch_port$_SDFF_PP0_        24.8  smp_l2_iq[209]
   func        tt         139.2  u_bcast/epoch_port$_SDFF_PP0_        11.4  smp_l2_iq[209]
   func        ff         213.3  u_bcast/epoch_port$_SDFF_PP0_        12.2  u_ring/u_node.lost_q$_SDFFE_PP1P_

The flat hold at FF now ends at the master node's new lost flag, on its scan path from
``u_ring/u_node.out_data[0]``, with 12.2 ps.
