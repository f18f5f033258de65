018 Hand-off views of the release build
=======================================

``make handoff HANDOFF_RUN=017`` ran in the clone of run 017 right after its ``make release``, at commit
dbd7e5a, and took 2 min 47 s (exit 0). It first wrote the final timing views of both levels, which
``make release`` does not build, then the views of both levels to ``build/handoff/`` (GDS with the
partitions merged into the top, LEF, Liberty and SPEF at SS, TT and FF, netlist and the SDC of each mode)
and the reports to ``build/handoff/reports/``. The folder held only this build's files. The pin and scan
tables in ``doc/`` were regenerated with no change but the run's number.

The flat timing and the static drop equal those of run 016:

.. code-block:: text

   mode        corner  setup_ps  setup_end                      hold_ps  hold_end
   func        ss           9.6  u_bcast/epoch_port$_SDFF_PP0_     42.5  u_part0/u_ifft_l2/a_q[26]$_DFF_P_
   func        ff         209.7  u_bcast/epoch_port$_SDFF_PP0_      3.6  smp_l1_iq[202]
   scan_shift  ff         708.2  u_part0/u_regs/scratch_q[8]$_SDFFE_PP0P_   3.6  smp_l1_iq[202]
   negative slack: none

   level      rail   drop %  limit %      mV  status worst point
   fcb_part   VDD   0.70686      0.8    4.95  pass   u_nav/sram_clock4552 (84.078, 44.01)
   fcb_top    VDD    1.9227      2.2    13.5  pass   u_part5 (1044.79, 101.337)
   fcb_top    VSS    1.9123      2.2    13.4  pass   u_part0 (146.232, 100.953)

The drop and every path into or out of an SRAM rest on the SRAMs' typical views, so those figures are
estimates; none of the worst paths above touches an SRAM. The hand-off's bad-input checks
(``make handoff-faults``, 18 s) then passed: each of the four scripts failed on its bad input with the
expected message.

.. code-block:: text

   partition_pins: upd_valid is constrained in func but is not a pin of build/handoff/faults/pins/fcb_part.lef
   scan_list: ...: chain 5: 99 flops on clk, inverting, does not reach its scan_out port; ...
   flat_summary: build/handoff/faults/flat/flat_func_ss.rpt:4: unparsed line 'Corner: unknown'
   ir_report: build/handoff/faults/ir/report.json has no static drop items
