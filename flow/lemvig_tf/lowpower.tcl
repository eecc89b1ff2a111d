# Clock-gated top settings, over the release's

# global placement
# Placed again with revision B's logic and the tables' clock gates, the top
# first overflowed its global route by 927 tracks at placement and by 581
# ahead of the detailed route (run 21a): in the north strip up to some 300 um
# over road table 0, and in table gap 0's west mouth, on nets between column
# 0's port-0 collars, road table 0 and the command engine. The room over the
# north strip's corners reaches as far, and the engine's region leaves the
# collars more room along the tables' west edges.
set ROOM_TABLE_REACH 300.0
set ENGINE_COLLAR_ROOM 120.0

# clock tree
# Without the tables' clock pins among its sinks, the tree left a few leaves
# at the tables' far edges behind chains of split buffers: registers of two
# tables' port-1 captures came 0.7 ns after their column, and the spread over
# both levels was 0.908 ns at ss (run 21a, limit 0.5 ns). Leaves held to
# 0.12 ns of their column's mean left 0.651 ns (run 21b), since the routed
# wires move some leaves later than the placement's estimate shows, and to
# 0.06 ns, 0.490 ns (run 21).
set CLOCK_LEAF_TOLERANCE 0.06
