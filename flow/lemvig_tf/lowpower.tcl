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
