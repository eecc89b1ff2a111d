# Lemvig-TF build: synthesis, layout stages, pictures and checks

-include tools/tools.mk
-include scripts/signoff/checks.mk
-include scripts/timed.mk

export FLOW_DIR := $(CURDIR)/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/sky130hd
OPENROAD ?= openroad
BUILD ?= build

SECTOR := lemvig_sector
TOP := lemvig_tf
LEVELS := $(SECTOR) $(TOP)

SECTOR_DIR ?= $(BUILD)/$(SECTOR)
TOP_DIR ?= $(BUILD)/$(TOP)
SECTOR_NETLIST ?= $(BUILD)/$(SECTOR)/synth/$(SECTOR).v
TOP_NETLIST ?= $(BUILD)/$(TOP)/synth/$(TOP).v
SECTOR_SDC ?= constraints/$(SECTOR)_flow.sdc
SECTOR_VIEWS_SDC ?= constraints/$(SECTOR)_views.sdc
TOP_SDC ?= constraints/$(TOP)_flow.sdc
level_constraints = $(filter-out constraints/$(1)_views.sdc,$(wildcard constraints/$(1)_*.sdc))

# A flow variant adds the settings in flow/LEVEL/VARIANT.tcl to the level's.
export FLOW_VARIANT ?=
variant_settings = $(if $(FLOW_VARIANT),flow/$(1)/$(FLOW_VARIANT).tcl)

STAGES := 1_floorplan 2_power 3_scan_swap 4_place_global 5_scan_stitch 6_place 7_route_global
FLOW_COMMON := $(addprefix flow/common/,setup.tcl settings.tcl geometry.tcl scan.tcl)

.PHONY: all synth place route-global wire-demand ci-flow early-def pictures check-floorplan check-floorplan-case check-flow-cases \
	$(addprefix floorplan-,$(LEVELS)) $(addprefix place-,$(LEVELS)) $(addprefix route-global-,$(LEVELS)) clean-layout FORCE

all: place pictures

synth: $(SECTOR_NETLIST) $(TOP_NETLIST)

# Stage runs
# A stage's script is its name without the number: 4_place_global runs
# flow/LEVEL/place_global.tcl on the database of 3_scan_swap.
stage_script = $(patsubst $(firstword $(subst _, ,$(1)))_%,%,$(1))
previous_stage = $(word $(firstword $(subst _, ,$(1))),x $(STAGES))

define run_stage
	@test -n "$(PNR)" || { echo "the layout tool is not set: tools/tools.mk is missing"; exit 1; }
	@mkdir -p $(2)/logs $(2)/reports
	@echo "$(1) $(3)"
	@start=$$(date +%s); \
	DESIGN_NAME=$(1) BUILD_DIR=$(CURDIR)/$(2) NETLIST=$(CURDIR)/$(4) SDC_FILE=$(CURDIR)/$(5) \
	  PARTITION_DIR=$(CURDIR)/$(SECTOR_DIR) \
	  $(PNR) flow/$(1)/$(call stage_script,$(3)).tcl </dev/null >$(2)/logs/$(3).log 2>&1 \
	  || { tail -n 30 $(2)/logs/$(3).log; echo "$(1) $(3) failed, see $(2)/logs/$(3).log"; exit 1; }; \
	echo "$(3) $$(( $$(date +%s) - start )) s" > $(2)/reports/$(3).runtime
endef

# Inputs are stamped by content, so that a stage runs again only when a
# script, a setting, the netlist, the constraints or the stage before it
# has changed.
define content_stamp
	@mkdir -p $(dir $(1))
	@sha256sum $(2) > $(1).$$$$.new && if cmp -s $(1).$$$$.new $(1); then rm $(1).$$$$.new; else mv $(1).$$$$.new $(1); fi
endef

# $(1) level, $(2) stage folder, $(3) netlist, $(4) constraints, $(5) other inputs of the floorplan
define level_rules
$(2)/stamps/1_floorplan: FORCE $(3) $(4) $(5)
	$$(call content_stamp,$$@,flow/$(1)/floorplan.tcl flow/$(1)/settings.tcl $(call variant_settings,$(1)) $(FLOW_COMMON) $(3) $(4) $(call level_constraints,$(1)) $(5))

$(2)/1_floorplan.odb: $(2)/stamps/1_floorplan
	$$(call run_stage,$(1),$(2),1_floorplan,$(3),$(4))

$(foreach stage,$(filter-out 1_floorplan,$(STAGES)),
$(2)/stamps/$(stage): FORCE $(2)/$(call previous_stage,$(stage)).odb
	$$(call content_stamp,$$@,flow/$(1)/$(call stage_script,$(stage)).tcl flow/$(1)/settings.tcl $(call variant_settings,$(1)) $(FLOW_COMMON) $(4) $(call level_constraints,$(1)) $(2)/$(call previous_stage,$(stage)).odb)

$(2)/$(stage).odb: $(2)/stamps/$(stage)
	$$(call run_stage,$(1),$(2),$(stage),$(3),$(4))
)

floorplan-$(1): $(2)/2_power.odb
place-$(1): $(2)/6_place.odb
route-global-$(1): $(2)/7_route_global.odb
endef

# Partition views for the top
# The top reads the partition's outline, pins and supply straps from an
# abstract of its latest layout, and its timing from a model of each corner
# (the layout flow reads the slow one, sign-off all three). They are
# written from the finished partition, or from its placement with
# SECTOR_VIEW_STAGE=6_place, so that the top can start early.
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
SECTOR_VIEW_STAGE ?= 10_finish
PARTITION_LEF := $(SECTOR_DIR)/views/$(SECTOR).lef
PARTITION_LIBS := $(foreach corner,$(VIEW_CORNERS),$(SECTOR_DIR)/views/$(SECTOR)_$(corner).lib)
PARTITION_VIEWS := $(PARTITION_LEF) $(PARTITION_LIBS)

$(PARTITION_VIEWS): export VIEW_STAGE := $(SECTOR_VIEW_STAGE)

$(SECTOR_DIR)/stamps/abstract: FORCE $(SECTOR_DIR)/$(SECTOR_VIEW_STAGE).odb
	$(call content_stamp,$@,flow/$(SECTOR)/abstract.tcl flow/$(SECTOR)/timing_view.tcl flow/$(SECTOR)/settings.tcl $(call variant_settings,$(SECTOR)) $(FLOW_COMMON) $(call level_constraints,$(SECTOR)) $(SECTOR_DIR)/$(SECTOR_VIEW_STAGE).odb)

$(PARTITION_LEF): $(SECTOR_DIR)/stamps/abstract
	$(call run_stage,$(SECTOR),$(SECTOR_DIR),abstract,$(SECTOR_NETLIST),$(SECTOR_VIEWS_SDC))

$(SECTOR_DIR)/views/$(SECTOR)_%.lib: $(SECTOR_DIR)/stamps/abstract
	@mkdir -p $(SECTOR_DIR)/logs
	@echo "$(SECTOR) timing view $*"
	@DESIGN_NAME=$(SECTOR) BUILD_DIR=$(CURDIR)/$(SECTOR_DIR) NETLIST=$(CURDIR)/$(SECTOR_NETLIST) SDC_FILE=$(CURDIR)/$(SECTOR_VIEWS_SDC) \
	  PARTITION_DIR=$(CURDIR)/$(SECTOR_DIR) VIEW_CORNER=$* $(PNR) flow/$(SECTOR)/timing_view.tcl </dev/null >$(SECTOR_DIR)/logs/timing_view_$*.log 2>&1 \
	  || { tail -n 30 $(SECTOR_DIR)/logs/timing_view_$*.log; echo "$(SECTOR) timing view $* failed"; exit 1; }

# Table views for the top
# Run-time copies: the Liberty's 0.04 ns transition limit on the address and
# mask pins, which no cell meets, becomes 0.10 ns, so that repair still drives
# each pin from a buffer beside it; the LEF gets a gate area on each input for
# antenna repair.
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8
SRAM_VIEWS := $(foreach sram,$(SRAMS),$(TOP_DIR)/views/$(sram).lib $(TOP_DIR)/views/$(sram).lef)

$(TOP_DIR)/views/%.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(dir $@)
	sed 's/max_transition *: *0\.04 *;/max_transition : 0.10 ;/' $< > $@

$(TOP_DIR)/views/%.lef: $(SRAM_DIR)/lef/%.lef
	@mkdir -p $(dir $@)
	awk '{ print } /DIRECTION INPUT/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@

$(eval $(call level_rules,$(SECTOR),$(SECTOR_DIR),$(SECTOR_NETLIST),$(SECTOR_SDC),))
$(eval $(call level_rules,$(TOP),$(TOP_DIR),$(TOP_NETLIST),$(TOP_SDC),$(PARTITION_VIEWS) $(SRAM_VIEWS)))

place: place-$(SECTOR) place-$(TOP)
route-global: route-global-$(SECTOR) route-global-$(TOP)

# Stages from the clock tree to the final layout
# The clock tree starts from the placement: stage 7 only estimates the
# wires. Each stage runs flow/LEVEL/NAME.tcl, stamped by content as above.
# $(1) level, $(2) stage folder, $(3) stage, $(4) stage before, $(5) netlist, $(6) constraints, $(7) other inputs
define late_stage
$(2)/stamps/$(3): FORCE $(2)/$(4).odb $(7)
	$$(call content_stamp,$$@,flow/$(1)/$(call stage_script,$(3)).tcl flow/$(1)/settings.tcl $(call variant_settings,$(1)) $(FLOW_COMMON) $(6) $(call level_constraints,$(1)) $(2)/$(4).odb $(7))

$(2)/$(3).odb: $(2)/stamps/$(3)
	$$(call run_stage,$(1),$(2),$(3),$(5),$(6))
endef

$(eval $(call late_stage,$(SECTOR),$(SECTOR_DIR),8_cts,6_place,$(SECTOR_NETLIST),$(SECTOR_SDC),))
$(eval $(call late_stage,$(SECTOR),$(SECTOR_DIR),9_route,8_cts,$(SECTOR_NETLIST),$(SECTOR_SDC),))
$(eval $(call late_stage,$(SECTOR),$(SECTOR_DIR),10_finish,9_route,$(SECTOR_NETLIST),$(SECTOR_SDC),))
$(eval $(call late_stage,$(TOP),$(TOP_DIR),8_cts,6_place,$(TOP_NETLIST),$(TOP_SDC),flow/$(TOP)/clock_tree.tcl))
$(eval $(call late_stage,$(TOP),$(TOP_DIR),9_route,8_cts,$(TOP_NETLIST),$(TOP_SDC),flow/$(TOP)/parasitics.tcl))
$(eval $(call late_stage,$(TOP),$(TOP_DIR),10_eco,9_route,$(TOP_NETLIST),$(TOP_SDC),flow/$(TOP)/parasitics.tcl flow/$(TOP)/clock_tree.tcl flow/$(TOP)/reroute.tcl))
$(eval $(call late_stage,$(TOP),$(TOP_DIR),10_slew,10_eco,$(TOP_NETLIST),$(TOP_SDC),flow/$(TOP)/parasitics.tcl flow/$(TOP)/clock_tree.tcl flow/$(TOP)/reroute.tcl))
$(eval $(call late_stage,$(TOP),$(TOP_DIR),10_reslew,10_slew,$(TOP_NETLIST),$(TOP_SDC),flow/$(TOP)/slew.tcl flow/$(TOP)/parasitics.tcl flow/$(TOP)/clock_tree.tcl flow/$(TOP)/reroute.tcl))
$(eval $(call late_stage,$(TOP),$(TOP_DIR),11_finish,10_reslew,$(TOP_NETLIST),$(TOP_SDC),))

# Final layout of the partition: DEF and netlist from the last stage, and
# the GDS streamed by KLayout with the cells' layouts from the PDK
KLAYOUT ?= klayout
SECTOR_FINAL := $(SECTOR_DIR)/final
CELL_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
CELL_LEFS := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef

$(SECTOR_FINAL)/$(SECTOR).def: $(SECTOR_DIR)/10_finish.odb
	@test -f $@

$(SECTOR_FINAL)/$(SECTOR).gds: $(SECTOR_FINAL)/$(SECTOR).def flow/common/stream_gds.py
	@echo "$(SECTOR) gds"
	@$(KLAYOUT) -zz -r flow/common/stream_gds.py -rd design=$< -rd out=$@ -rd tech=$(PLATFORM_DIR)/sky130hd.lyt \
	  -rd lefs="$(CELL_LEFS)" -rd cells="$(CELL_GDS)" </dev/null >$(SECTOR_DIR)/logs/stream_gds.log 2>&1 \
	  || { tail -n 20 $(SECTOR_DIR)/logs/stream_gds.log; rm -f $@; exit 1; }

.PHONY: cts-$(SECTOR) route-$(SECTOR) final-$(SECTOR) views-$(SECTOR)
cts-$(SECTOR): $(SECTOR_DIR)/8_cts.odb
route-$(SECTOR): $(SECTOR_DIR)/9_route.odb
final-$(SECTOR): $(SECTOR_FINAL)/$(SECTOR).def $(SECTOR_FINAL)/$(SECTOR).gds
views-$(SECTOR): $(PARTITION_VIEWS)

# Final layout of the top: the tables' and the partitions' layouts are
# merged in by cell name, with the partition's pin shapes already on the
# drawing datatype.
TOP_FINAL := $(TOP_DIR)/final
SRAM_GDS := $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)

$(TOP_FINAL)/$(TOP).def: $(TOP_DIR)/11_finish.odb
	@test -f $@

$(TOP_FINAL)/$(TOP).gds: $(TOP_FINAL)/$(TOP).def $(SECTOR_FINAL)/$(SECTOR).gds flow/common/stream_gds.py
	@echo "$(TOP) gds"
	@$(KLAYOUT) -zz -r flow/common/stream_gds.py -rd design=$< -rd out=$@ -rd tech=$(PLATFORM_DIR)/sky130hd.lyt \
	  -rd lefs="$(CELL_LEFS) $(abspath $(addprefix $(TOP_DIR)/views/,$(addsuffix .lef,$(SRAMS))) $(PARTITION_LEF))" \
	  -rd cells="$(CELL_GDS) $(SRAM_GDS) $(abspath $(SECTOR_FINAL)/$(SECTOR).gds)" -rd fill_holes=1 -rd macro_names="$(SRAMS)" </dev/null >$(TOP_DIR)/logs/stream_gds.log 2>&1 \
	  || { tail -n 20 $(TOP_DIR)/logs/stream_gds.log; rm -f $@; exit 1; }

.PHONY: cts-$(TOP) route-$(TOP) eco-$(TOP) final-$(TOP) final
cts-$(TOP): $(TOP_DIR)/8_cts.odb
route-$(TOP): $(TOP_DIR)/9_route.odb
eco-$(TOP): $(TOP_DIR)/10_reslew.odb
final-$(TOP): $(TOP_FINAL)/$(TOP).def $(TOP_FINAL)/$(TOP).gds
final: final-$(SECTOR) final-$(TOP)

# Revision B
# An ECO on the released routed top: the patch module's cells go into free
# sites beside the logic that they serve, two electrical rounds repair what
# the patch touched on its extracted wires, and fill ends it. Release 1.2's
# layouts are built as before and stay the start.
REVB_DIR ?= $(BUILD)/lemvig_tf_revb
REVB_FINAL := $(REVB_DIR)/final
REVB_PATCH_CELLS := $(REVB_DIR)/patch/cells.tcl
REVB_SETTINGS := flow/$(TOP)/revb_settings.tcl
REVB_START := $(TOP_DIR)/11_finish.odb $(foreach rc,max nom min,$(TOP_FINAL)/$(TOP)_$(rc).spef)
# The routing stages route the changed nets in a session of their own with
# every other wire held (flow/lemvig_tf/held_route.tcl), which starts the
# layout tool and the DEF converter by these names.
REVB_HELD_ROUTE := flow/$(TOP)/held_route.tcl flow/$(TOP)/held_route_scratch.tcl scripts/held_wires.py
export LAYOUT_COMMAND = $(PNR)
export SCRIPT_PYTHON = $(PYTHON)

# The DEF converter of the held route, on a small made-up design with bad
# cases
.PHONY: test-held-wires
test-held-wires:
	$(PYTHON) scripts/test_held_wires.py $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef

# The netlist step that gates the table clocks, on a small netlist with bad cases
.PHONY: test-gate-table-clocks
test-gate-table-clocks:
	$(PYTHON) scripts/test_gate_table_clocks.py

# The power breakdown of a sign-off run, on a made-up out folder with bad cases
.PHONY: test-power-breakdown
test-power-breakdown:
	$(PYTHON) scripts/test_power_breakdown.py

$(REVB_PATCH_CELLS): scripts/patch_cells.py $(REVB_PATCH_NETLIST)
	$(PYTHON) scripts/patch_cells.py $(REVB_PATCH_NETLIST) lemvig_tf_revb_patch $@

$(REVB_DIR)/views/%: $(TOP_DIR)/views/%
	@mkdir -p $(dir $@)
	cp $< $@

$(TOP_FINAL)/$(TOP)_%.spef: $(TOP_DIR)/11_finish.odb
	@test -f $@

$(REVB_DIR)/12_revb_patch.odb: export START_DIR := $(CURDIR)/$(TOP_DIR)
$(REVB_DIR)/12_revb_patch.odb: export PATCH_CELLS := $(CURDIR)/$(REVB_PATCH_CELLS)
REVB_PATCH_INPUTS := flow/$(TOP)/revb_patch.tcl flow/$(TOP)/settings.tcl $(REVB_SETTINGS) $(FLOW_COMMON) $(TOP_SDC) $(call level_constraints,$(TOP)) \
	$(REVB_START) $(REVB_PATCH_CELLS) $(addprefix $(REVB_DIR)/views/,$(notdir $(SRAM_VIEWS))) flow/$(TOP)/parasitics.tcl flow/$(TOP)/clock_tree.tcl flow/$(TOP)/reroute.tcl \
	$(REVB_HELD_ROUTE)

$(REVB_DIR)/stamps/12_revb_patch: FORCE $(REVB_PATCH_INPUTS)
	$(call content_stamp,$@,$(REVB_PATCH_INPUTS))

$(REVB_DIR)/12_revb_patch.odb: $(REVB_DIR)/stamps/12_revb_patch
	$(call run_stage,$(TOP),$(REVB_DIR),12_revb_patch,$(REVB_NETLIST),$(TOP_SDC))
$(eval $(call late_stage,$(TOP),$(REVB_DIR),12_revb_slew,12_revb_patch,$(REVB_NETLIST),$(TOP_SDC),$(REVB_SETTINGS) flow/$(TOP)/parasitics.tcl flow/$(TOP)/clock_tree.tcl flow/$(TOP)/reroute.tcl $(REVB_HELD_ROUTE)))
$(eval $(call late_stage,$(TOP),$(REVB_DIR),12_revb_reslew,12_revb_slew,$(REVB_NETLIST),$(TOP_SDC),$(REVB_SETTINGS) flow/$(TOP)/revb_slew.tcl flow/$(TOP)/parasitics.tcl flow/$(TOP)/clock_tree.tcl flow/$(TOP)/reroute.tcl $(REVB_HELD_ROUTE)))
$(eval $(call late_stage,$(TOP),$(REVB_DIR),13_revb_finish,12_revb_reslew,$(REVB_NETLIST),$(TOP_SDC),$(REVB_SETTINGS)))

$(REVB_FINAL)/$(TOP).def: $(REVB_DIR)/13_revb_finish.odb
	@test -f $@

$(REVB_FINAL)/$(TOP).gds: $(REVB_FINAL)/$(TOP).def $(SECTOR_FINAL)/$(SECTOR).gds flow/common/stream_gds.py
	@echo "$(TOP) revision B gds"
	@$(KLAYOUT) -zz -r flow/common/stream_gds.py -rd design=$< -rd out=$@ -rd tech=$(PLATFORM_DIR)/sky130hd.lyt \
	  -rd lefs="$(CELL_LEFS) $(abspath $(addprefix $(TOP_DIR)/views/,$(addsuffix .lef,$(SRAMS))) $(PARTITION_LEF))" \
	  -rd cells="$(CELL_GDS) $(SRAM_GDS) $(abspath $(SECTOR_FINAL)/$(SECTOR).gds)" -rd fill_holes=1 -rd macro_names="$(SRAMS)" </dev/null >$(REVB_DIR)/logs/stream_gds.log 2>&1 \
	  || { tail -n 20 $(REVB_DIR)/logs/stream_gds.log; rm -f $@; exit 1; }

# Routed revision B with the cells that the ECO added ringed in red
$(REVB_DIR)/pictures/$(TOP)_revb_route.png: $(REVB_FINAL)/$(TOP).def flow/common/picture.tcl flow/common/mark_cells.py
	@mkdir -p $(REVB_DIR)/pictures
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$(REVB_DIR)/pictures/route.png \
	  PICTURE_LEFS="$(abspath $(addprefix $(TOP_DIR)/views/,$(addsuffix .lef,$(SRAMS))) $(PARTITION_LEF))" PICTURE_WIDTH=3000 \
	  $(OPENROAD) -exit flow/common/picture.tcl </dev/null >$(REVB_DIR)/logs/picture_route.log 2>&1
	$(CONVERT) $(REVB_DIR)/pictures/route.png $(REVB_DIR)/pictures/route.ppm
	$(PYTHON) flow/common/mark_cells.py --def $< --start $(REVB_DIR)/start_cells.txt \
	  --picture $(REVB_DIR)/pictures/route.ppm --out $(REVB_DIR)/pictures/marked.ppm
	$(CONVERT) $(REVB_DIR)/pictures/marked.ppm $@

.PHONY: revb final-revb picture-revb
revb: final-revb picture-revb
final-revb: $(REVB_FINAL)/$(TOP).def $(REVB_FINAL)/$(TOP).gds $(REVB_NETLIST)
picture-revb: $(REVB_DIR)/pictures/$(TOP)_revb_route.png

# Clock-gated block
# Both levels are laid out again from their clock-gated netlists (the top's
# is revision B's), in folders of their own, by the same stages with the
# settings of flow/LEVEL/lowpower.tcl added. The top holds four copies of
# the new partition and reads its views.
LOWPOWER_SECTOR_DIR := $(BUILD)/$(SECTOR)_lowpower
LOWPOWER_TOP_DIR := $(BUILD)/$(TOP)_lowpower
LOWPOWER_MAKE = $(MAKE) --no-print-directory FLOW_VARIANT=lowpower SECTOR_DIR=$(LOWPOWER_SECTOR_DIR) TOP_DIR=$(LOWPOWER_TOP_DIR) \
	SECTOR_NETLIST=$(SECTOR_LOWPOWER_NETLIST) TOP_NETLIST=$(TOP_LOWPOWER_NETLIST)

.PHONY: lowpower final-lowpower
lowpower: final-lowpower
	$(LOWPOWER_MAKE) pictures $(LOWPOWER_SECTOR_DIR)/pictures/$(SECTOR)_route.png
final-lowpower:
	$(LOWPOWER_MAKE) final views-$(SECTOR)

# Any target of the variant's run, such as lowpower-place-lemvig_tf
lowpower-%:
	$(LOWPOWER_MAKE) $*

# Continuous integration: the partition through global placement and
# stitching, its flow checks and the floorplan check
ci-flow: $(SECTOR_DIR)/5_scan_stitch.odb
	$(call run_check,$(SECTOR),$(SECTOR_DIR),$(SECTOR_DIR)/5_scan_stitch.odb,flow/common/check_flow.tcl,check_flow)
	$(call run_check,$(SECTOR),$(SECTOR_DIR),$(SECTOR_DIR)/5_scan_stitch.odb,scripts/check_floorplan.tcl,check_floorplan)

# The flow check alone, on the partition's last CI database
.PHONY: check-flow
check-flow: $(SECTOR_DIR)/5_scan_stitch.odb
	$(call run_check,$(SECTOR),$(SECTOR_DIR),$(SECTOR_DIR)/5_scan_stitch.odb,flow/common/check_flow.tcl,check_flow)

define run_check
	@mkdir -p $(2)/logs
	@DESIGN_NAME=$(1) BUILD_DIR=$(CURDIR)/$(2) PARTITION_DIR=$(CURDIR)/$(SECTOR_DIR) SDC_FILE=$(CURDIR)/$(if $(filter $(SECTOR),$(1)),$(SECTOR_SDC),$(TOP_SDC)) \
	  CHECK_DATABASE=$(CURDIR)/$(3) $(PNR) $(4) </dev/null >$(2)/logs/$(5).log 2>&1; status=$$?; \
	  grep -E '^(check|FAIL|PASS)' $(2)/logs/$(5).log; exit $$status
endef

# Nets that must cross the top's narrow places, against the tracks there
wire-demand: $(TOP_DIR)/6_place.odb
	@mkdir -p $(TOP_DIR)/reports
	WIRE_DEMAND_DATABASE=$(CURDIR)/$< WIRE_DEMAND_GLOBAL_ROUTE=1 PARTITION_DIR=$(CURDIR)/$(SECTOR_DIR) \
	  $(PNR) scripts/wire_demand.tcl </dev/null >$(TOP_DIR)/reports/wire_demand.txt 2>&1 \
	  || { tail -5 $(TOP_DIR)/reports/wire_demand.txt; exit 1; }
	@sed -n '/^places/,$$p' $(TOP_DIR)/reports/wire_demand.txt

check-floorplan: $(SECTOR_DIR)/6_place.odb $(TOP_DIR)/6_place.odb
	$(call run_check,$(SECTOR),$(SECTOR_DIR),$(SECTOR_DIR)/6_place.odb,scripts/check_floorplan.tcl,check_floorplan)
	$(call run_check,$(TOP),$(TOP_DIR),$(TOP_DIR)/6_place.odb,scripts/check_floorplan.tcl,check_floorplan)

# The bad case must be refused: this target passes only when the check fails.
check-floorplan-case: $(TOP_DIR)/6_place.odb
	@mkdir -p $(BUILD)/check_case
	@if DESIGN_NAME=$(SECTOR) BUILD_DIR=$(CURDIR)/$(BUILD)/check_case CHECK_DATABASE=$(CURDIR)/tests/cases/floorplan_bad/$(SECTOR).def \
	  $(PNR) scripts/check_floorplan.tcl </dev/null >$(BUILD)/check_case/check_floorplan.log 2>&1; then \
	  echo "floorplan check passed a bad case"; exit 1; \
	else grep -E '^FAIL' $(BUILD)/check_case/check_floorplan.log; echo "floorplan check refused the bad case, as it must"; fi
	@DESIGN_NAME=$(TOP) BUILD_DIR=$(CURDIR)/$(BUILD)/check_case PARTITION_DIR=$(CURDIR)/$(SECTOR_DIR) SDC_FILE=$(CURDIR)/$(TOP_SDC) CHECK_CASE=test_pin_south \
	  CHECK_DATABASE=$(CURDIR)/$(TOP_DIR)/6_place.odb $(PNR) flow/common/check_case.tcl </dev/null >$(BUILD)/check_case/case_test_pin_south.log 2>&1 \
	  || { tail -n 5 $(BUILD)/check_case/case_test_pin_south.log; echo "case test_pin_south could not be made"; exit 1; }
	@if DESIGN_NAME=$(TOP) BUILD_DIR=$(CURDIR)/$(BUILD)/check_case PARTITION_DIR=$(CURDIR)/$(SECTOR_DIR) CHECK_DATABASE=$(CURDIR)/$(BUILD)/check_case/case_test_pin_south.odb \
	  $(PNR) scripts/check_floorplan.tcl </dev/null >$(BUILD)/check_case/check_floorplan_top.log 2>&1; then \
	  echo "floorplan check passed the top with a test pin on the south edge"; exit 1; fi
	@grep -q '^FAIL pin_sides: .*scan_in\[0\] (south, not west)' $(BUILD)/check_case/check_floorplan_top.log \
	  || { grep '^FAIL' $(BUILD)/check_case/check_floorplan_top.log; echo "floorplan check failed the top case, but not on scan_in[0]'s edge"; exit 1; }
	@grep -E '^FAIL' $(BUILD)/check_case/check_floorplan_top.log; echo "floorplan check refused the top case, as it must"

# Bad cases of the flow check, each made from the CI database by one edit.
# Every case must fail the check on its own item, so this target passes only
# when the check refuses all of them.
FLOW_CASES := unconstrained:constrained unmatched:constraints_match macro:macros_legal supply:supplies_connected
CASE_DIR := $(BUILD)/check_case

check-flow-cases: $(SECTOR_DIR)/5_scan_stitch.odb
	@mkdir -p $(CASE_DIR)
	@for entry in $(FLOW_CASES); do \
	  case=$${entry%%:*}; item=$${entry#*:}; log=$(CASE_DIR)/check_flow_$$case.log; \
	  DESIGN_NAME=$(SECTOR) BUILD_DIR=$(CURDIR)/$(CASE_DIR) SDC_FILE=$(CURDIR)/$(SECTOR_SDC) CHECK_CASE=$$case \
	    CHECK_DATABASE=$(CURDIR)/$(SECTOR_DIR)/5_scan_stitch.odb $(PNR) flow/common/check_case.tcl </dev/null \
	    >$(CASE_DIR)/case_$$case.log 2>&1 || { tail -n 5 $(CASE_DIR)/case_$$case.log; echo "case $$case could not be made"; exit 1; }; \
	  if DESIGN_NAME=$(SECTOR) BUILD_DIR=$(CURDIR)/$(CASE_DIR) SDC_FILE=$$(cat $(CASE_DIR)/case_$$case.sdc_path) \
	    CHECK_DATABASE=$(CURDIR)/$(CASE_DIR)/case_$$case.odb $(PNR) flow/common/check_flow.tcl </dev/null >$$log 2>&1; then \
	    echo "flow check passed the bad case $$case"; exit 1; fi; \
	  grep -q "^FAIL $$item:" $$log || { echo "flow check failed the case $$case, but not on $$item"; exit 1; }; \
	  grep "^FAIL" $$log; echo "case $$case refused on $$item, as it must"; \
	done

# Placed DEF of each level for early sign-off: the partition at the end of
# the CI flow, the top after placement and repair
early-def: $(SECTOR_DIR)/5_scan_stitch.odb $(TOP_DIR)/6_place.odb
	@ls $(SECTOR_DIR)/5_scan_stitch.def $(TOP_DIR)/6_place.def

# Pictures
define picture_rule
$(1)/pictures/$(2)_place.png: $(1)/6_place.odb
	@mkdir -p $(1)/pictures
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1)/6_place.def PICTURE_PNG=$$@ PICTURE_LEFS="$(3)" PICTURE_WIDTH=$(4) \
	  $(OPENROAD) -exit flow/common/picture.tcl </dev/null >$(1)/logs/picture.log 2>&1
endef

$(eval $(call picture_rule,$(SECTOR_DIR),$(SECTOR),,800))

$(SECTOR_DIR)/pictures/$(SECTOR)_route.png: $(SECTOR_FINAL)/$(SECTOR).def
	@mkdir -p $(SECTOR_DIR)/pictures
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_LEFS="" PICTURE_WIDTH=600 \
	  $(OPENROAD) -exit flow/common/picture.tcl </dev/null >$(SECTOR_DIR)/logs/picture_route.log 2>&1

$(TOP_DIR)/pictures/$(TOP)_route.png: $(TOP_FINAL)/$(TOP).def
	@mkdir -p $(TOP_DIR)/pictures
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ \
	  PICTURE_LEFS="$(abspath $(addprefix $(TOP_DIR)/views/,$(addsuffix .lef,$(SRAMS))) $(PARTITION_LEF))" PICTURE_WIDTH=1600 \
	  $(OPENROAD) -exit flow/common/picture.tcl </dev/null >$(TOP_DIR)/logs/picture_route.log 2>&1

$(eval $(call picture_rule,$(TOP_DIR),$(TOP),$(addprefix $(CURDIR)/$(TOP_DIR)/views/,$(addsuffix .lef,$(SRAMS))) $(CURDIR)/$(SECTOR_DIR)/views/$(SECTOR).lef,3000))

# Congestion maps of the global route
PYTHON ?= python3
CONVERT ?= convert

define congestion_rule
$(1)/pictures/$(2)_congestion.png: $(1)/7_route_global.odb
	@mkdir -p $(1)/pictures
	$(PYTHON) flow/common/congestion_map.py --def $(1)/7_route_global.def --report $(1)/reports/7_route_global_congestion.rpt \
	  $(foreach lef,$(3),--lef $(lef)) --width $(4) --out $(1)/pictures/$(2)_congestion.ppm
	$(CONVERT) $(1)/pictures/$(2)_congestion.ppm $$@
	@rm -f $(1)/pictures/$(2)_congestion.ppm
endef

$(eval $(call congestion_rule,$(SECTOR_DIR),$(SECTOR),,800))
$(eval $(call congestion_rule,$(TOP_DIR),$(TOP),$(addprefix $(TOP_DIR)/views/,$(addsuffix .lef,$(SRAMS))) $(SECTOR_DIR)/views/$(SECTOR).lef,2400))

pictures: $(SECTOR_DIR)/pictures/$(SECTOR)_place.png $(TOP_DIR)/pictures/$(TOP)_place.png $(TOP_DIR)/pictures/$(TOP)_route.png \
	$(SECTOR_DIR)/pictures/$(SECTOR)_congestion.png $(TOP_DIR)/pictures/$(TOP)_congestion.png

clean-layout:
	rm -rf $(foreach dir,$(SECTOR_DIR) $(TOP_DIR),$(addprefix $(dir)/,$(addsuffix .*,$(STAGES)) stamps logs reports pictures))

FORCE:

# Reset check: four-state simulation of the top from power-up
.PHONY: xcheck xcheck-cases check
xcheck:
	SIM='$(SIM)' tests/xcheck/run.sh check

xcheck-cases:
	SIM='$(SIM)' tests/xcheck/run.sh bad

# Checks of every landing
check:
	scripts/ci.sh

# Sign-off of every level
# The layouts are built to GDS with the partition's views, and revision B's
# ECO on the released top. The sign-off command then runs whole on both
# partitions side by side, the released one and the clock-gated one, and
# after them on the released top, revision B and the clock-gated top side by
# side, since each top reads its partition's run. The project's own checks
# follow, with the hand-off first, since the timed simulations read its
# chain tables, and the timed simulations of the three tops run beside the
# checks. Every step runs, and the target fails if any of them failed or a
# verdict is other than SIGNOFF PASS.
SIGNOFF ?= signoff
SIGNOFF_SECTORS := $(SECTOR) $(SECTOR)_lowpower
SIGNOFF_TOPS := $(TOP) $(TOP)_revb $(TOP)_lowpower
# cores of each sign-off run, with both partitions and then the three tops run together
SIGNOFF_SECTOR_JOBS ?= 7
SIGNOFF_TOP_JOBS ?= 5
# further options of every sign-off run, such as --record for a release
SIGNOFF_FLAGS ?=

.PHONY: signoff layouts
layouts: final views-$(SECTOR) final-revb final-lowpower

signoff:
	@failed=""; \
	$(MAKE) --no-print-directory layouts || failed="$$failed layouts"; \
	mkdir -p $(BUILD)/signoff-logs; \
	for config in $(SIGNOFF_SECTORS); do \
	  $(SIGNOFF) run signoff/$$config.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_SECTOR_JOBS) > $(BUILD)/signoff-logs/$$config.log 2>&1 & \
	done; \
	wait; \
	for config in $(SIGNOFF_TOPS); do \
	  $(SIGNOFF) run signoff/$$config.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_TOP_JOBS) > $(BUILD)/signoff-logs/$$config.log 2>&1 & \
	done; \
	wait; \
	for config in $(SIGNOFF_SECTORS) $(SIGNOFF_TOPS); do \
	  tail -n 1 $(BUILD)/signoff-logs/$$config.log; \
	  tail -n 1 $(BUILD)/signoff-logs/$$config.log | grep -q '^SIGNOFF PASS' || failed="$$failed $$config"; \
	done; \
	$(MAKE) --no-print-directory handoff handoff-revb handoff-lowpower || failed="$$failed handoff"; \
	$(MAKE) --no-print-directory timed-sims > $(BUILD)/signoff-logs/timed.log 2>&1 & timed=$$!; \
	$(MAKE) --no-print-directory --keep-going signoff-checks signoff-checks-revb signoff-checks-lowpower || failed="$$failed checks"; \
	$(MAKE) --no-print-directory --keep-going signoff-check-cases bist-map-case scan-map-case xcheck-lowpower-case \
	  test-sdf-hierarchy timed-sim-cases || failed="$$failed cases"; \
	wait $$timed || failed="$$failed timed"; \
	grep '^\(PASS\|FAIL\) timed_sim \|^failed:' $(BUILD)/signoff-logs/timed.log; \
	if [ -n "$$failed" ]; then echo "sign-off not passed:$$failed"; exit 1; fi; echo "sign-off passed at every level"

# Delays for timed simulation
include scripts/sdf.mk

# Hand-off views and the BIST map
include handoff.mk
