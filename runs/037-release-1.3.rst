037 Release 1.3: make release
=============================

``make release`` ran on the build of run 036 (clone of bf6ef09), after ``make signoff``. Its ``make gds``
found every stage up to date, and ``signoff run --release`` (sign-off 1.6d) passed on the partition:

.. code-block:: text

   SIGNOFF PASS fcb_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with ``record`` passing (19 of 19 figures within 2% of ``runs/signoff.csv``). The top's release then
started with the clone's ``runs/signoff.csv`` of bf6ef09, whose top rows were still those of run 026
(3,373.65 um2 of cells against run 036's 3,127.35), so its ``record`` check could not pass; it was stopped
25 minutes in, before any verdict. Run 036's top rows were committed (dcfc432), the clone was brought to
that commit (no flow input changed), and the top's half of ``make release``, ``signoff run
signoff/fcb_top.toml --release --out build/signoff/fcb_top``, ran again on the same build:

.. code-block:: text

   SIGNOFF PASS fcb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

It ended with exit 0 after 50 minutes, with ``goals`` (8 of 8) and ``record`` (18 of 18 figures within 2%)
passing. The layouts are those of run 036 and the figures equal that run's: top setup +5.5 ps at SS
(``epoch``), hold +10.4 ps at FF, 3,127.35 um2 of cells and 193.85 mW. No ``[[fault]]`` is listed in the 1.3
configurations.
