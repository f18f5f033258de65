009 Partition whole sign-off on the final RTL and benches
==========================================================

The partition was rebuilt from synthesis on the committed RTL (the stages replayed and the DEF is the one of
run 006) and given a whole sign-off run with ``--record``, on 8 cores, in ``func``, ``scan_shift`` and
``mbist`` at SS, TT and FF. The run took 30 minutes.

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 546 s
   PASS  crossings    9 of 9 items passed, 598 s
   PASS  slack        54 of 54 items passed, 668 s
   PASS  bench        12 of 12 items passed, 973 s
   PASS  coverage     3 of 3 items passed, 1157 s
   PASS  ir           2 of 2 items passed, 1467 s
   PASS  drc          3 of 3 items passed, 1705 s
   PASS  mutants      2 of 2 items passed, 1812 s
   PASS  clocks       24 of 24 items passed, 1815 s
   SIGNOFF PASS fcb_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures of the run:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - setup, SS, every mode
     - +35.4 ps (``u_fir_l2`` multiplier), ``scan_shift`` +121.5 ps
   * - hold, FF
     - +18.8 ps (a scan shift hop in ``u_state_l2``)
   * - ``clk`` latency and skew, SS
     - 308 ps mean, 21 ps skew, port registers within 10.2 ps of the mean
   * - clock-pin slew, TT
     - 30.0 ps (limit 60)
   * - static IR drop
     - 0.71% of VDD (limit 0.8%)
   * - coverage
     - 100% of lines, 99.7% of branches
   * - mutants
     - 26 of 30, 17 of 20 in control
   * - power, TT, ``workload``
     - 40.4 mW, 30.4 mW of it in the SRAMs
   * - DRC
     - 0 beyond the stock markers

Not judged here: the partition's place in the top (the top's own run), and the frozen table, which exists
only for an ECO.
