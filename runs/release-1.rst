==================================================
release-1: make signoff on a clean checkout
==================================================

``make signoff`` ran on a clean checkout of commit 23e1945, with an empty
home folder and six sign-off cores, in 71 minutes. It rebuilt both levels
from the RTL to GDS, signed off each and ran every own check.

::

    SIGNOFF OPEN oac_lane (not signed off): 27 passed; open: mutants
    SIGNOFF OPEN banjo_oac (not signed off): 28 passed; open: electrical, levels

Both levels came out exactly as in runs lane-route-2 and top-route-4 (lane
setup slack +0.370992 ns and hold +0.06484 ns with 60,404 cells; top +0.401601
and +0.065422 ns with 21,296 cells), so the layout steps repeat at their fixed
thread count. Scan shift, the four-state reset check, latency, flat timing and
its refusal test, the outline check and the supply check all passed.

The target then printed that every level and every check had passed, because
the sign-off command exits 0 on OPEN as on PASS. It now takes only a line
``SIGNOFF PASS`` as a level signed off, and fails otherwise.
