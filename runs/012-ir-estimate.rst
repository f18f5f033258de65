012 Static drop estimates of the top mesh
==========================================

Run 010 read 10.4% of static drop on VDD and 19.6% on VSS at the top, against 2.2%, once each partition's
40.4 mW counted there. To choose a heavier mesh without a sign-off run for each trial, ``make ir-estimate``
runs the router's own drop analysis on the top of commit 2253349 at TT, with each partition's recorded power
put into its TT view as leakage (323 mW in all) and the bumps as sign-off assumes them: one source point
every 129.6 um on each rail, in two rows, on the nearest M9 strap of the rail. The meshes differ only in M8
and M9, which carry no signals, so the signal wiring stays as routed. The grid builder allows straps of at
most 2 um on these layers.

.. list-table::
   :header-rows: 1

   * - M8 and M9 straps
     - VDD
     - VSS
   * - built: 1.6 um, M8 every 21.6 um, M9 every 43.2 um
     - 4.96%
     - 5.33%
   * - 2.0 um, both every 10.8 um
     - 2.53%
     - 2.72%
   * - 2.0 um, both every 7.2 um
     - 1.93%
     - 1.93%

The estimate reads the built mesh two to four times better than sign-off did (10.4% and 19.6%), so even the
densest mesh here is not expected to pass there on point sources alone. Sign-off's VSS figure being twice
its VDD figure, where the estimate finds them alike, is not explained yet. Not tried: sources spread over a
bump's pad, which the package decides, and a sign-off run on any of these meshes.
