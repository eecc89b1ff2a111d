# Clock-gated top settings, over the release's

# global placement
# Revision B's quality threshold adds logic to every candidate path, so the
# south strip at sector 1's east corner holds more cells than the release's.
# With the release's room there, they crowded the strip west of it and ran
# 131 tracks short ahead of the detailed route. The room reaches 400 um west
# of the corner: at 150 and 250 um the strip still ran 41 and 45 tracks short
# (run 24).
set CAPTURE_ROOM_WEST 400.0
