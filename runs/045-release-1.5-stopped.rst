045 Release 1.5: make release, stopped
======================================

``make release`` ran on the build of run 043 in its clone at 4a963c9, beside ``make ci``. The partition's
half passed (``SIGNOFF PASS fcb_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
faults``). The top's half was still running its drc check when it was stopped, about 105 minutes after the
start, so that the session could land. The release bars of the top for 1.5 were not judged; the release run
is open.

``make ci`` (``HOME= bash .ci/run`` with a minimal environment) on 4a963c9 from an empty build passed 14 of
14 steps in 33 minutes beside it.
