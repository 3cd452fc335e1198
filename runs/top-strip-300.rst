===============================================
top-strip-300: top with a 300 um southern strip
===============================================

The first top floorplan made the southern strip 300 um tall, just above the
PHY's 260 um and its keep-out, to raise the top's utilization. Global routing
overflowed by about 25,000 tracks above the PHY, where the four lanes' code
links, the rate links and the PHY's 121 data pins all converge. The strip went
back to the 380 um of the specification (run top-place-1).

No report, picture or timing of this run was kept: only the overflow figure
above, read from its global-route log.
