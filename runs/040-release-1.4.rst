040 Release 1.4: make release
=============================

``make release`` ran on the build of run 039 (clone of 54515e6), after run 039's top record rows had been
committed (34b5634, no flow input changed) and the clone brought to that commit. Its ``make gds`` found
every stage up to date, and ``signoff run --release`` (sign-off 1.6d) passed on both levels in 114
minutes, with ``make ci`` running beside it for 29 of them:

.. code-block:: text

   SIGNOFF PASS fcb_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fcb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``record`` passed at both levels (19 and 18 figures within 2% of ``runs/signoff.csv``), and the goals of
``signoff/fcb_top.toml`` (power at most 213 mW, cells at most 3,373.65 um2) passed with run 039's figures:
193.65 mW and 3,293.9 um2. The partition's figures equal run 036's: 8,174.9 um2, 23.662 mW, setup +41.5 ps,
hold +6.1 ps, 100% of lines, 99.72% of branches, 90% of mutants and 95% of control mutants.
