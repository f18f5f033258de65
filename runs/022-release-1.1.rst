022 Release 1.1: make release
=============================

After run 021, runs/signoff.csv with its new ``fcb_part_eco`` and ``fcb_top_eco`` rows was committed
(23fa772), the clone of run 021 was brought to that commit, and ``make release`` ran in it on the same
build. Its layouts are those of run 021, since no flow input changed. It ran ``signoff run --release``
(sign-off 1.6d) on the partition and then on the top, and ended with exit 0 after 4,112 s (69 minutes).

.. code-block:: text

   SIGNOFF PASS fcb_part_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS fcb_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Frozen, goals and record passed at both levels (record 18 of 18 items at the top), so every main figure
lies within 2% of run 021's. The figures equal run 021's: partition setup +35.42 ps and hold +16.20 ps;
top setup +5.58 ps at ``epoch`` and hold +3.04 ps at ``scen_valid``; drop 0.707% and 1.923%; power
40.414 and 327.48 mW; frozen figures 13, 1, 0 and 43 (partition) and 15, 3, 0 and 45 (top).

No ``[[fault]]`` is listed in the 1.1 configurations; the bad copies of the node are run by
``tests/faults/eco/run.sh``, outside sign-off, and were not rerun here.
