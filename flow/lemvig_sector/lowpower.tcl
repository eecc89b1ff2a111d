# Clock-gated partition settings, over the release's

# floorplan
# Release 1.2's outline, pins and pin order stay, so the width is fixed at
# the released partition's.
set PARTITION_DIE_WIDTH 368.00
