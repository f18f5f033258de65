025 Release 1.2: first make signoff from a clean clone
=====================================================

``make signoff`` ran on a fresh clone of commit 388eb5b, beside the locked limits, with an empty build
folder. It rebuilt both levels from synthesis, and the layouts equalled those of the development build
exactly (the same port ECO lines, the same figures), so the flow repeats at its fixed thread counts.

.. code-block:: text

   SIGNOFF PASS fcb_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  slack        52 of 54 items passed, 1528 s
           fail setup/func/SS: -0.032858 ns (at least 0), epoch to u_bcast/epoch_port$_SDFF_PP0_/D; 4 of 7336 endpoints miss
           fail setup/mbist/SS: -0.032858 ns (at least 0), epoch to u_bcast/epoch_port$_SDFF_PP0_/D; 4 of 7336 endpoints miss

The partition passed every check with the power goals (``goals`` 7 of 7). Its figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 021 (1.1)
     - Run 025
   * - power at TT
     - 40.414 mW
     - 23.772 mW
   * - SRAMs, logic
     - 30.424, 9.990 mW
     - 14.990, 8.782 mW
   * - clock tree, registers, combinational
     - 3.388, 5.114, 1.489 mW
     - 3.021, 4.228, 1.533 mW
   * - setup at SS, hold at FF
     - +35.4, +16.2 ps
     - +31.6, +18.8 ps
   * - static drop
     - 0.707%
     - 0.198%
   * - synthesized cells, registers
     - 38,830, 12,770
     - 39,479, 12,777
   * - utilization
     - 58.39%
     - 58.40%
   * - coverage, lines and branches
     - 100%, 99.72%
     - 100%, 99.72%
   * - mutants, all and control
     - 86.7%, 95%
     - 90%, 95%

The top's slack check failed at ``epoch`` and ``scen_valid``. Every other check that ran before the run was
stopped passed: lock, size, structure, equivalence, design, RTL, coverage, bench, gate-level simulation,
placement, mutants, parasitics, electrical, corners, crossings, power (each partition counted at its own
23.77 mW), grid, clocks, constraints, exceptions, SDC, macros and LVS. The port ECO of this commit had
measured the ports on parasitics that left about 2,000 nets unannotated (runs/024), and had chosen steps
that sign-off then read 33 ps short. The run was stopped during the top's DRC, once the cause was found, and
the own checks did not run. Commit 8132d57 fixed the measure, and the next clean run is run 026.
