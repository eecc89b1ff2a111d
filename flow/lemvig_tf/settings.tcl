# Top-level settings, by stage

# views
# Run-time copies of the table views, with a pin transition limit that
# cells can meet and gate areas on the inputs for antenna repair. The partition's views come from its own layout.
set view_dir $build_dir/views
set partition_dir $::env(PARTITION_DIR)
set MACRO_LEFS [list $view_dir/$ROAD_TABLE_MASTER.lef $view_dir/$PT_TABLE_MASTER.lef $partition_dir/views/lemvig_sector.lef]
set MACRO_LIBS [list $view_dir/$ROAD_TABLE_MASTER.lib $view_dir/$PT_TABLE_MASTER.lib $partition_dir/views/lemvig_sector_ss_100C_1v60.lib]
set PARTITION_MASTER lemvig_sector
set PARTITION_CLOCK_PIN clk
set SECTORS 4

# floorplan
set CORE_MARGIN 5.0
set WEST_BLOCK_MIN 180.0
set PARTITION_GAP 29.9
set SPARE_WIDTH partition_gap
set COLUMN_GAP 29.9
# Each partition and table stack blocks met1 to met4 over its full height,
# so every wire from column to column runs in the strips or on met5. The
# strips are sized from the nets that must cross each column boundary. The
# north strip also carries much of the bus interface's link to the command
# engine past sector 0, where run 11's global route laid 208 wires, and
# met5 over sector 0 takes what the strip cannot. The south strip holds the
# sorter and the candidate and muon registers in its middle, which overflowed
# at 52.8 um.
set NORTH_STRIP_MIN 63.0
set SOUTH_STRIP_MIN 56.0
# The table gap's west mouth took up to 225 nets in run 17 against 227
# adjusted tracks at 73.36 um, the gap that the partition's height was sized
# for. A column given a side here (north or south, one entry per column)
# gets a gap one step of the 6.9 um grid wider (80.26 um, some 249 tracks):
# its stack then reaches that far beyond its partition, into the strip on
# that side, while the partition keeps its layout and the die its outline.
# In run 18 the new placements filled the wider mouths again and crowded the
# strips beside them, so no column takes the step (none).
set TABLE_GAP_MIN 78.0
set TABLE_STEP_SIDES {none none none none}
# Beside the tables the strips carry only the wires that pass the column
# and the tables' port-1 pins, at most 126 nets at a road table's east
# edge in the north and 66 in the south (run 17's count); 50 um give some
# 150 adjusted tracks.
set TABLE_STRIP_MIN 50.0
set DIE_ASPECT 5.0
set SRAM_EDGE_OFFSET 1.0
set MACRO_HALO 2.0
set ROW_MIN_WIDTH 14.0
set IO_PLACER_H met3
set IO_PLACER_V met4
set PIN_CORNER_CLEARANCE 10.0
set WEST_PIN_PITCH 5.44
set MUON_PIN_PITCH 3.68
set MIN_ROUTING_LAYER met1
set MAX_ROUTING_LAYER met5

# taps and power grid
set TAP_DISTANCE 14
set PDN_RAIL_WIDTH 0.48
set PDN_STRAP_WIDTH 1.6
set PDN_STRAP_PITCH 27.6
set PDN_STRAP_OFFSET 13.8
set PDN_TOP_WIDTH 1.6
set PDN_TOP_PITCH 27.2
set PDN_TOP_OFFSET 13.6
set PDN_MACRO_HALO 2.0

# scan
set SCAN_ENABLE_PORT scan_en
set SECTOR_SCAN_CHAINS 5
set SCAN_IN_PORTS {scan_in[20] scan_in[21] scan_in[22] scan_in[23] scan_in[24]}
set SCAN_OUT_PORTS {scan_out[20] scan_out[21] scan_out[22] scan_out[23] scan_out[24]}
set SCAN_MAX_LENGTH 1000
set SCAN_BALANCE 0.10
set SCAN_COLUMN_WIDTH 40.0
set SCAN_LAST_AVOID {*sync.first_stage*}
set LOCKUP_CELL_NAME sky130_fd_sc_hd__dlxtn_1
# The AXI clock divider stays off the chains. It makes a clock, which the
# scan clock replaces in test mode, and its clock pin runs some 2 ns ahead of
# the registers so that the AXI registers behind it meet the core's.
set SCAN_EXCLUDE {u_clock_reset.divider$_*}

# global placement
set WEST_BLOCK_MODULES {u_control.u_axi_interface u_clock_reset}
set WEST_BLOCK_EDGE u_sector0
# the west block's region ends this far below sector 0's top edge
set WEST_BLOCK_TOP_ROOM 60.0
# The MBIST sequencer shares the engine's region. Placed in the middle of
# the eight collars that it drives, 1.2 mm east of the engine, it made the
# engine's path from the partitions' idle flags to the sequencer's start
# miss sector 3's port budget (run 23).
set ENGINE_MODULES {u_control.u_command_engine u_control.u_mbist}
set ENGINE_ROAD_TABLE u_road_table0.u_sram
set ENGINE_PT_TABLE u_pt_table0.u_sram
# room along the tables' west edges for column 0's port-0 collars; at 40 um
# they spilled into the table gap, whose mouth then overflowed, and at 80 um
# it overflowed again once the MBIST sequencer joined the engine (run 24)
set ENGINE_COLLAR_ROOM 120.0
# The core is about 8% full, so the placer packs each group of cells up to
# this density. At 0.5 the strips' middle and column 0's table gap mouth ran
# over their tracks in the global route; at 0.25 the sorter spread along the
# south strip and overflowed it.
set PLACE_DENSITY 0.35
# cell density, in percent, over the north strip's corner at each partition
# gap, which reaches this far over the road table. At 150 um the strip
# overflowed further over road tables 0 and 1 (runs 21a and 24).
set ROOM_MAX_DENSITY 15
set ROOM_TABLE_REACH 300.0
# and over the south strip from this far west of the column gap east of
# road table 1 to this far east of it
set SORTER_ENTRY_WEST 60.0
set SORTER_ENTRY_EAST 90.0
# and over the south strip from this far west of sector 1's east edge to
# this far east of it
set CAPTURE_ROOM_WEST 60.0
set CAPTURE_ROOM_EAST 480.0
set GPL_TIMING_DRIVEN 1
set GPL_ROUTABILITY_DRIVEN 0

# placement and repair
set CELL_PAD_TIE 1
# Repeaters of the partitions' chain wires stand this far beside each
# partition gap's west edge and each pT table's east edge, and the wires'
# levels start at this height over the partitions' bottom edge (um).
set SCAN_TRUNK_CELL sky130_fd_sc_hd__buf_16
set SCAN_TRUNK_GAP_OFFSET 15.0
set SCAN_TRUNK_LEVEL_START 40.0
set SCAN_TRUNK_INSTANCES {*_chain*_in_* *_chain*_out_*}
set SETUP_SLACK_MARGIN 0.0
set UTILIZATION_CEILING 70

# global route
# met5 carries long straight runs with vias only at their ends, and its
# straps are already taken off as blockages, so it keeps all of its tracks.
# A gcell holds two met5 tracks, and the router rounds a reduced capacity
# down, so an adjustment of 0.1 had left one track in each gcell over the
# partitions and tables, half of what the detailed route can use (run 24).
set ROUTING_LAYER_ADJUSTMENT 0.2
set LAYER_ADJUSTMENTS {met5 0.0}
# Rounds of every global route that removes overflow. At the default of 50
# the overflow was still falling by some 30 tracks in ten rounds (run 24).
set GLOBAL_ROUTE_ITERATIONS 200
# options of every full global route, from the tool settings
set GLOBAL_ROUTE_OPTIONS [expr {[info exists ::env(GLOBAL_ROUTE_OPTIONS)] ? $::env(GLOBAL_ROUTE_OPTIONS) : {}}]

# clock tree
# The core clock runs unloaded from its multiplexer at the west pin along the
# north strip to the middle of the columns, and splits there into matched
# branches to one tap per column. The trunk repeaters stand this far apart.
# At 900 um each branch node drove both of its taps, 1.3 mm apart, on one
# net with up to 0.58 ns of slew, and clock net repair leaves the designed
# nets as they are.
set CORE_CLOCK_MUX u_clock_reset.u_core_clock_mux.u_mux
set AXI_CLOCK_MUX u_clock_reset.u_axi_clock_mux.u_mux
set SCAN_CLOCK_PORT scan_clk
set TEST_MODE_PORT test_mode
set CLOCK_TRUNK_CELL sky130_fd_sc_hd__clkbuf_16
set CLOCK_TRUNK_SPACING 600.0
set CTS_BUF_LIST {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set CTS_MAX_SKEW 0.15
# Sign-off holds the clock slew at the registers to 150 ps at the typical
# corner, about 0.22 ns at the slow one, where the tree is built. The tree
# builder eases its aim where rows lack room, as in the west block, so it
# aims lower.
set CTS_MAX_SINK_SLEW 0.15
# Leaf clusters span at most this much (um). The AXI registers' leaf in the
# west block spread over 200 um and, routed round the crowded corner with
# the north strip, gave 274 ps of slew at the typical corner (run 11).
set CTS_CLUSTER_DIAMETER 60.0
# The column trees, the divided clock and the scan clock's branch to the
# AXI clock multiplexer are padded with buffers until their registers arrive
# within this much of the latest column (ns).
set CLOCK_PAD_CELL sky130_fd_sc_hd__clkbuf_16
set CLOCK_PAD_TOLERANCE 0.05
set CLOCK_PAD_MAX 40
# A clock gate's clock pin is taken from a tree buffer within the first
# reach (um, Manhattan) of the gate, or else through a buffer of its own,
# whose delay is about CLOCK_BRANCH_DELAY (ns), from one within the second.
set CLOCK_GATE_REACH 100.0
set CLOCK_BRANCH_REACH 700.0
set CLOCK_BRANCH_DELAY 0.25
# A tree net that a gate's clock pin would leave this much (ns) short of the
# sink bound below, on the placement's estimate, is not taken for it.
set CLOCK_RETAP_SLEW_MARGIN 0.03
# Leaves whose registers arrive further than this (ns) from their column's
# mean are brought to it in the same way; 0 leaves them as built. Left as
# built, a leaf in the west block and one in column 0's strip spread the
# released top's clock over 0.586 ns at ss (run 24, limit 0.5 ns). On the
# clock-gated top, leaves held to 0.12 ns left 0.651 ns (run 21b), since the
# routed wires move some leaves later than the placement's estimate shows,
# and to 0.06 ns, 0.490 ns (run 21).
set CLOCK_LEAF_TOLERANCE 0.06
# Every clock net is held to these slews (ns) at the slow corner once the
# tree is built, in the ECO and after the last electrical round: a net into
# clock pins of registers, tables or partitions to the first (sign-off allows
# 150 ps at the typical corner, some 0.25 ns here), any other to the second
# (the SDC's limit is 0.75 ns).
set CLOCK_SINK_MAX_SLEW 0.23
set CLOCK_NET_MAX_SLEW 0.6
# Rounds of clock net repair on the placement before the stage stops
set CLOCK_REPAIR_ROUNDS 4
set SCAN_LINK_BUFFER sky130_fd_sc_hd__buf_2

# repair behind the tree
# and2_0 gets a free site on each side, as in the partition, because its
# npc shape comes closer to some neighbours' than npc.2 allows.
set NPC_PADDED_MASTERS {sky130_fd_sc_hd__and2_0}
set CELL_PAD_NPC 1
set CTS_SETUP_SLACK_MARGIN 0.2
# Extraction read about 0.03 ns less hold than the estimate in the
# partition; the top keeps a little more than that.
set HOLD_SLACK_MARGIN 0.05
# Modes timed beside the flow constraints from the clock tree on. In shift
# the scan clock reaches the AXI registers through the AXI clock multiplexer
# and not through the divider, and every port counts from the scan clock,
# which the flow constraints do not time. mbist holds the sign-off's
# functional reset bound of 10 ns.
set EXTRA_MODES {shift constraints/lemvig_tf_shift.sdc mbist constraints/lemvig_tf_mbist.sdc}

# routing
set ANTENNA_RATIO_MARGIN 30
# Repair on the global route aims this far (percent) inside the slew and
# capacitance limits, for the detours that the detailed route adds.
set GR_SLEW_MARGIN 20
set GR_CAP_MARGIN 20

# finish
# Extraction rules of each corner's interconnect, as sign-off reads them
set RC_RULES_DIR $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set CORNER_RC {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}

# ECO on the routed layout
# Repair aims this far (percent) inside the slew and capacitance limits,
# because the ECO's own buffers are routed after it and may run longer than
# their estimate.
set ECO_SLEW_MARGIN 20
set ECO_CAP_MARGIN 20
# The electrical rounds after the ECO repair what their routes leave over
# the limits, and only their own nets are routed again, so they aim at the
# limits themselves. At 20% inside, they rebuffered a net of the reset's
# tree that was within its limit, and the clock-gated top then missed
# recovery by 0.42 ns at ss (run 24).
set SLEW_ROUND_MARGIN 0
# Leaves whose clock pins all arrive more than this (ns) ahead of the mean
# are padded on the extracted wires; the spread's limit is 0.5 ns.
set CLOCK_LEAF_EARLY 0.2
# Setup is repaired to this slack (ns) on the extracted wires, where the
# reset's 10 ns bound in mode mbist missed by 0.27 ns at sign-off (run 09).
set ECO_SETUP_MARGIN 0.1
# Rounds of diodes and routing on the routed wires; one left 8 nets of run
# 12 over the rule
set ECO_ANTENNA_ROUNDS 3
set ANTENNA_BUFFER_CELL sky130_fd_sc_hd__buf_6
# Router passes after the ECO while the router still reports violations
set ECO_CLEANUP_PASSES 2
