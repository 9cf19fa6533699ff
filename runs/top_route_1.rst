Top, first detailed route (not finished)
========================================

Run: ``make top-do-5_2_route`` at fourteen threads on the global route of
commit aabb056 (runs/top_cts_2.rst), started with the flow's end at
iteration 12. The run was still in its first optimization iteration when
this record was written, so the top has no routed database, GDS or
sign-off run yet.

Pin access took 18 minutes. The initial route (iteration 0) took 53
minutes and 41.6 GB at its peak, and left 43,787 violations over
2,483,601 um of wire and 1,487,355 vias::

   Viol/Layer       M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl         0      0      0      0    683      0    317      0    108      0     30      0
   EOL               0   1935      0    664      0    187      0     30      0      2      0      0
   Metal Spacing   200    974      0   1774      0    179      0     82      0     12      0      0
   Recheck          43   8027      0   5637      0   1464      0    285      0     63      0      8
   Short             0   4073    206   1803     33    337     28    399     11     69      0      7
   eolKeepOut        0  10812      0   2250      0    870      0    174      0      9      0      0

Most of them lie on M2 and M3, the layers that reach the cells' pins.
The first optimization iteration had brought the count to 32,363 at 30%
of its work after about 20 minutes, to 20,967 at 60% after about 37, and
to 13,613 at 70% after about 47. At that pace the twelve iterations
would take several hours at this size, well beyond the tile's 28
minutes; a route of the top needs either more time than one working
session leaves after placement and the tree, or a floorplan and global-
route setting that leave M2 less crowded (judged at global route first).
