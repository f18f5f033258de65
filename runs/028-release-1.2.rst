028 Release 1.2: make release
=============================

``make release`` ran on a clean clone of commit 833386c with an empty build folder, so it rebuilt both levels
from synthesis to GDS and then ran ``signoff run --release`` (sign-off 1.6d) on the partition and on the top.
It ended with exit 0 after 2 h 15 min, while other work shared the machine.

.. code-block:: text

   SIGNOFF PASS fcb_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS fcb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The flow repeated run 026 exactly. Every main figure equals that run's: partition setup +31.59 ps and hold
+18.83 ps, 23.772 mW and 8,986.46 um2 of cells; top setup +13.59 ps at ``epoch`` and hold +4.75 ps at
``scen_data[120]``, 194.65 mW and 3,373.65 um2. Goals and record passed at both levels.

No ``[[fault]]`` is listed in the 1.2 configurations, and ``make handoff`` was not run again on this build
(run 027 ran it on the build of run 026).
