019 Top bench: port data held between strobes
=============================================

*Top level* specifies that the port data registers keep the last released sample between strobes, but
the top bench read ``smp_l1_iq`` and ``smp_l2_iq`` only in cycles with the valid high. Commit 3f26d02
adds a check to every run: in each cycle with an element's valid low, its data must equal that of the
cycle before, from the end of power-up reset on. It is off from the cycle a ``clk`` reset can reach the
slices until they have left it, and while ``scan_en`` or ``test_mode`` is high. The ``epochs`` run gains
one epoch whose restart falls on a cycle in which a sample of each band reaches the slices, so that the
dropped samples must not show at the ports.

The check was run on two bad copies of ``out_align.sv`` before it was committed. Both passed every run of
the old bench.

.. list-table::
   :header-rows: 1

   * - Copy
     - New bench
   * - port data register loads every cycle
     - ``epochs`` fails, 16 mismatches
   * - port data loaded from the partition pins a cycle ahead of the strobe
     - 8 of 9 runs fail (``mbist_fault`` passes, its samples are all zero)

.. code-block:: text

   BENCH FAIL at 13535.344 ns: l1 element 0 changed between strobes in cycle 13644, from 00030003 to fffefffd

``signoff run signoff/fcb_top.toml --only bench,coverage,gatesim,mutants`` on commit 0067582, in the
clone and build of run 017, took 498 s:

.. code-block:: text

   PASS  bench        13 of 13 items passed, 98 s
   PASS  coverage     3 of 3 items passed, 114 s
   PASS  gatesim      18 of 18 items passed, 120 s
   PASS  mutants      2 of 2 items passed, 496 s
   SIGNOFF PARTIAL fcb_top (not signed off): 4 passed; not run: lock, design, size, ...

The mutant counts stay at 27 of 30 and 16 of 20 with the same seven survivors, because the draw has no
mutant on the port data path. The release run judged commit dbd7e5a, which does not hold this check.
A first version of the check passed the port arrays to a function as ``inout`` arguments and caught
nothing under Verilator, which sign-off runs, although it failed the bad copy in the project's simulator. The cause was
not found. The committed version reads the ports directly and fails the bad copy in both.
