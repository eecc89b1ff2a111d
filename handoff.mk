# Hand-off views of both levels, and the memory BIST map
#
# Included at the end of the Makefile, whose levels, folders and stage rules
# it uses. `make handoff` collects the views of each level in
# build/handoff/LEVEL/.

# The rules below name the Makefile's levels and views in their targets,
# which make expands as it reads them.
ifndef PARTITION_LIBS
$(warning handoff.mk was read before the Makefile's levels and views, so it adds no rules: include it at the end of the Makefile)
else

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_RC_CORNERS := max nom min

# Results of the finishing stages
# Each finishing stage writes its netlist and the SPEF of every extraction
# corner into final/ beside the DEF.
HANDOFF_TOP_STAGE ?= 11_finish

$(SECTOR_FINAL)/$(SECTOR).v $(foreach rc,$(HANDOFF_RC_CORNERS),$(SECTOR_FINAL)/$(SECTOR)_$(rc).spef): $(SECTOR_DIR)/10_finish.odb
	@test -f $@

$(TOP_FINAL)/$(TOP).v $(foreach rc,$(HANDOFF_RC_CORNERS),$(TOP_FINAL)/$(TOP)_$(rc).spef): $(TOP_DIR)/$(HANDOFF_TOP_STAGE).odb
	@test -f $@

# Views of the top
# Abstract and timing views, as the partition has them, from the finished
# top with the partition's views of each corner as its macros. They go to a
# work folder of their own, since the top's stage folder belongs to the flow.
# HANDOFF_TOP_STAGE=10_finish writes them from an earlier finished database.
HANDOFF_TOP_SDC ?= constraints/$(TOP)_views.sdc
HANDOFF_TOP_WORK := $(HANDOFF_WORK)/$(TOP)
HANDOFF_TOP_LEF := $(HANDOFF_TOP_WORK)/$(TOP).lef
HANDOFF_TOP_LIBS := $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_TOP_WORK)/$(TOP)_$(corner).lib)
HANDOFF_TOP_SPEF := $(foreach rc,$(HANDOFF_RC_CORNERS),$(TOP_FINAL)/$(TOP)_$(rc).spef)

# $(1) script, $(2) log, $(3) further variables, and, the release's by default,
# $(4) stage folder, $(5) netlist, $(6) partition folder, $(7) stage, $(8) work folder
define handoff_top_view
	@test -n "$(PNR)" || { echo "the layout tool is not set: tools/tools.mk is missing"; exit 1; }
	@mkdir -p $(or $(8),$(HANDOFF_TOP_WORK))/logs
	@echo "$(notdir $(or $(8),$(TOP))) $(2)"
	@DESIGN_NAME=$(TOP) BUILD_DIR=$(abspath $(or $(4),$(TOP_DIR))) NETLIST=$(abspath $(or $(5),$(TOP_NETLIST))) SDC_FILE=$(abspath $(HANDOFF_TOP_SDC)) \
	  PARTITION_DIR=$(abspath $(or $(6),$(SECTOR_DIR))) VIEW_STAGE=$(or $(7),$(HANDOFF_TOP_STAGE)) HANDOFF_DIR=$(abspath $(or $(8),$(HANDOFF_TOP_WORK))) $(3) \
	  $(PNR) flow/$(TOP)/$(1).tcl </dev/null >$(or $(8),$(HANDOFF_TOP_WORK))/logs/$(2).log 2>&1 \
	  || { tail -n 30 $(or $(8),$(HANDOFF_TOP_WORK))/logs/$(2).log; echo "$(notdir $(or $(8),$(TOP))) $(2) failed, see $(or $(8),$(HANDOFF_TOP_WORK))/logs/$(2).log"; exit 1; }
endef

$(HANDOFF_TOP_WORK)/stamps/views: FORCE $(TOP_DIR)/$(HANDOFF_TOP_STAGE).odb $(HANDOFF_TOP_SPEF) $(PARTITION_LIBS) $(SRAM_VIEWS)
	$(call content_stamp,$@,flow/$(TOP)/abstract.tcl flow/$(TOP)/timing_view.tcl flow/$(TOP)/settings.tcl $(FLOW_COMMON) \
	  $(HANDOFF_TOP_SDC) constraints/$(TOP)_ports.sdc $(TOP_DIR)/$(HANDOFF_TOP_STAGE).odb $(HANDOFF_TOP_SPEF) $(PARTITION_LIBS) $(SRAM_VIEWS))

$(HANDOFF_TOP_LEF): $(HANDOFF_TOP_WORK)/stamps/views
	$(call handoff_top_view,abstract,abstract,)

$(HANDOFF_TOP_WORK)/$(TOP)_%.lib: $(HANDOFF_TOP_WORK)/stamps/views
	$(call handoff_top_view,timing_view,timing_view_$*,VIEW_CORNER=$*)

# Constraints of every mode
# Each mode of the level's sign-off configuration, constraints/LEVEL_MODE.sdc
# with the files of constraints/ that it sources, is written once for every
# corner. Its port budgets count from a mean clock arrival that the sign-off
# command's helper measures, and the hand-off cannot source that helper, so
# every port delay is resolved from the finished layout's arrival at the
# corner. The top's functional session also writes the table of clock
# arrivals at the port registers. HANDOFF_RUN names the run in both, and a
# new name writes them again.
HANDOFF_SDC_SCRIPT := scripts/handoff_sdc.tcl
HANDOFF_SDC_HELPER ?= /opt/signoff/sdc.tcl
HANDOFF_RUN ?= the build of commit $(shell git rev-parse --short HEAD 2>/dev/null || echo unknown)
HANDOFF_ARRIVALS := $(HANDOFF_WORK)/$(TOP)/clock_arrivals.rst
HANDOFF_RUN_STAMP := $(HANDOFF_WORK)/stamps/run

define handoff_run_stamp
	@mkdir -p $(@D)
	@echo "$(HANDOFF_RUN)" > $@.$$$$.new && if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi
endef

$(HANDOFF_RUN_STAMP): FORCE
	$(handoff_run_stamp)

# $(1) level, $(2) its sign-off configuration's name, the level's own by default
handoff_mode_sdc = $(shell sed -n 's/^sdc *= *\[\(.*\)\]/\1/p' signoff/$(or $(2),$(1)).toml | tr -d '",')
handoff_modes = $(patsubst constraints/$(1)_%.sdc,%,$(call handoff_mode_sdc,$(1),$(2)))
handoff_sourced_sdc = $(shell sed -n 's|^ *source  *\(constraints/[^ ]*\).*|\1|p' $(1))
# $(1) files to visit, $(2) files seen
handoff_sdc_closure = $(if $(filter-out $(2),$(1)),$(call handoff_sdc_closure,$(call handoff_sourced_sdc,$(filter-out $(2),$(1))),$(sort $(2) $(1))),$(sort $(2) $(1)))
# $(1) level, $(2) mode, $(3) work folder, the level's own by default
handoff_mode_files = $(foreach corner,$(VIEW_CORNERS),$(or $(3),$(HANDOFF_WORK)/$(1))/sdc/$(1)_$(2)_$(corner).sdc)
# $(1) level, $(2) work folder, $(3) sign-off configuration's name
handoff_level_sdc = $(foreach mode,$(call handoff_modes,$(1),$(3)),$(call handoff_mode_files,$(1),$(mode),$(2)))

# $(1) level, $(2) mode, $(3) stage folder, $(4) stage, $(5) macro views, $(6) arrival table or nothing,
# $(7) work folder with a run stamp of its own, or nothing for the level's own and the shared stamp,
# $(8) partition folder, the release's by default
define handoff_mode
$(call handoff_mode_files,$(1),$(2),$(7)) $(6) &: $(HANDOFF_SDC_SCRIPT) $(if $(7),$(7)/stamps/run,$(HANDOFF_RUN_STAMP)) $(call handoff_sdc_closure,constraints/$(1)_$(2).sdc,) \
	  $(3)/$(4).odb $(foreach rc,$(HANDOFF_RC_CORNERS),$(3)/final/$(1)_$(rc).spef) $(5) flow/$(1)/settings.tcl $(FLOW_COMMON)
	@test -n "$(PNR)" || { echo "the layout tool is not set: tools/tools.mk is missing"; exit 1; }
	@mkdir -p $(or $(7),$(HANDOFF_WORK)/$(1))/sdc $(or $(7),$(HANDOFF_WORK)/$(1))/logs
	@echo "$(notdir $(or $(7),$(1))) constraints $(2)"
	@DESIGN_NAME=$(1) BUILD_DIR=$(abspath $(3)) PARTITION_DIR=$(abspath $(or $(8),$(SECTOR_DIR))) HANDOFF_STAGE=$(4) \
	  HANDOFF_MODE=$(2) HANDOFF_MODE_SDC=constraints/$(1)_$(2).sdc HANDOFF_CORNERS="$(VIEW_CORNERS)" \
	  HANDOFF_SDC_HELPER=$(HANDOFF_SDC_HELPER) HANDOFF_RUN="$(HANDOFF_RUN)" HANDOFF_SDC_DIR=$(abspath $(or $(7),$(HANDOFF_WORK)/$(1))/sdc) \
	  HANDOFF_ARRIVALS=$(if $(6),$(abspath $(6))) $(PNR) $(HANDOFF_SDC_SCRIPT) </dev/null >$(or $(7),$(HANDOFF_WORK)/$(1))/logs/sdc_$(2).log 2>&1 \
	  || { tail -n 30 $(or $(7),$(HANDOFF_WORK)/$(1))/logs/sdc_$(2).log; \
	    echo "$(notdir $(or $(7),$(1))) constraints $(2) failed, see $(or $(7),$(HANDOFF_WORK)/$(1))/logs/sdc_$(2).log"; exit 1; }
	$(if $(6),@cat $(6))
endef

$(foreach mode,$(call handoff_modes,$(SECTOR)),$(eval $(call handoff_mode,$(SECTOR),$(mode),$(SECTOR_DIR),10_finish,,)))
$(foreach mode,$(call handoff_modes,$(TOP)),$(eval $(call handoff_mode,$(TOP),$(mode),$(TOP_DIR),$(HANDOFF_TOP_STAGE),$(PARTITION_LIBS) $(SRAM_VIEWS),$(if $(filter func,$(mode)),$(HANDOFF_ARRIVALS)))))

# Collection
# $(1) level, $(2) views, $(3) further files already in the folder, and, the
# level's own by default, $(4) hand-off folder, $(5) work folder, $(6) sign-off configuration's name
define handoff_level
$(or $(4),$(HANDOFF_DIR)/$(1))/SHA256SUMS: $(2) $(call handoff_level_sdc,$(1),$(5),$(6)) $(3)
	@test -n "$(call handoff_modes,$(1),$(6))" || { echo "signoff/$(or $(6),$(1)).toml names no SDC"; exit 1; }
	@mkdir -p $$(@D)
	@rm -rf $$(@D)/constraints
	@mkdir $$(@D)/constraints
	cp $(2) $$(@D)/
	cp $(call handoff_level_sdc,$(1),$(5),$(6)) $$(@D)/constraints/
	@cd $$(@D) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@echo "$(notdir $(or $(4),$(1))) hand-off in $$(@D):"
	@cd $$(@D) && ls -l --block-size=K $$$$(cut -c67- SHA256SUMS) | awk '{ printf "  %10s  %s\n", $$$$5, $$$$9 }'
endef

HANDOFF_SECTOR_FILES := $(PARTITION_LEF) $(PARTITION_LIBS) $(SECTOR_FINAL)/$(SECTOR).gds $(SECTOR_FINAL)/$(SECTOR).v \
	$(foreach rc,$(HANDOFF_RC_CORNERS),$(SECTOR_FINAL)/$(SECTOR)_$(rc).spef)
HANDOFF_TOP_FILES := $(HANDOFF_TOP_LEF) $(HANDOFF_TOP_LIBS) $(TOP_FINAL)/$(TOP).gds $(TOP_FINAL)/$(TOP).v $(HANDOFF_TOP_SPEF) \
	$(HANDOFF_ARRIVALS)

# Memory BIST map
# Slot, collar and placement of each table macro, from the final netlist and
# DEF of the top. The script refuses a layout without exactly eight placed
# table macros.
BIST_MAP := $(HANDOFF_DIR)/$(TOP)/bist_map.csv
BIST_MAP_NETLIST ?= $(TOP_FINAL)/$(TOP).v
BIST_MAP_DEF ?= $(TOP_FINAL)/$(TOP).def
BIST_MAP_CASE := tests/cases/bist_map_bad

# $(1) map, $(2) netlist, $(3) DEF
define bist_map
$(1): scripts/bist_map.py $(2) $(3)
	@mkdir -p $$(@D)
	$(PYTHON) scripts/bist_map.py --netlist $(2) --def $(3) --out $$@
endef

$(eval $(call bist_map,$(BIST_MAP),$(BIST_MAP_NETLIST),$(BIST_MAP_DEF)))

# Scan map
# Every flop and lockup latch of each level's chains in shift order, and one
# line per chain beside it. The top's chains are followed through the
# partition's netlist. The script refuses a chain that does not end at the
# scan_out bit of its scan_in bit, and then writes nothing.
SCAN_MAP_SCRIPTS := scripts/signoff/scan_chains.py scripts/signoff/netlist.py
SECTOR_SCAN_MAP := $(HANDOFF_DIR)/$(SECTOR)/scan_map.csv $(HANDOFF_DIR)/$(SECTOR)/scan_map_chains.csv
TOP_SCAN_MAP := $(HANDOFF_DIR)/$(TOP)/scan_map.csv $(HANDOFF_DIR)/$(TOP)/scan_map_chains.csv

$(SECTOR_SCAN_MAP) &: $(SCAN_MAP_SCRIPTS) $(SECTOR_FINAL_NETLIST)
	@mkdir -p $(@D)
	$(PYTHON) scripts/signoff/scan_chains.py --netlist $(SECTOR_FINAL_NETLIST) --top $(SECTOR) \
	  --map $(word 1,$(SECTOR_SCAN_MAP)) --summary $(word 2,$(SECTOR_SCAN_MAP))

# $(1) map and chain list, $(2) netlist of the top, $(3) netlist of the partition, the release's by default
define top_scan_map
$(1) &: $(SCAN_MAP_SCRIPTS) $(2) $(or $(3),$(SECTOR_FINAL_NETLIST))
	@mkdir -p $$(@D)
	$(PYTHON) scripts/signoff/scan_chains.py --netlist $(2) --top $(TOP) --block $(or $(3),$(SECTOR_FINAL_NETLIST)) \
	  --map $(word 1,$(1)) --summary $(word 2,$(1))
endef

$(eval $(call top_scan_map,$(TOP_SCAN_MAP),$(TOP_FINAL_NETLIST)))

# Delays for timed simulation
# The SDF of the slow and fast corners of each level, from its sign-off
# configuration's rules in scripts/sdf.mk, copied in under the level's name.
handoff_sdf_files = $(foreach corner,$(SDF_CORNERS),$(1)/$(2)_$(corner).sdf)

# $(1) hand-off folder, $(2) level, $(3) sign-off configuration
define handoff_sdf
$(call handoff_sdf_files,$(1),$(2)): $(1)/$(2)_%.sdf: $(TIMED_DIR)/$(3)/%.sdf
	@mkdir -p $$(@D)
	cp $$< $$@
endef

SECTOR_HANDOFF_SDF := $(call handoff_sdf_files,$(HANDOFF_DIR)/$(SECTOR),$(SECTOR))
TOP_HANDOFF_SDF := $(call handoff_sdf_files,$(HANDOFF_DIR)/$(TOP),$(TOP))
$(eval $(call handoff_sdf,$(HANDOFF_DIR)/$(SECTOR),$(SECTOR),$(SECTOR)))
$(eval $(call handoff_sdf,$(HANDOFF_DIR)/$(TOP),$(TOP),$(TOP)))

$(eval $(call handoff_level,$(SECTOR),$(HANDOFF_SECTOR_FILES),$(SECTOR_SCAN_MAP) $(SECTOR_HANDOFF_SDF)))
$(eval $(call handoff_level,$(TOP),$(HANDOFF_TOP_FILES),$(BIST_MAP) $(TOP_SCAN_MAP) $(TOP_HANDOFF_SDF)))

.PHONY: handoff handoff-$(SECTOR) handoff-$(TOP) handoff-constraints views-$(TOP) bist-map bist-map-case scan-map scan-map-case
handoff: handoff-$(SECTOR) handoff-$(TOP)
handoff-$(SECTOR): $(HANDOFF_DIR)/$(SECTOR)/SHA256SUMS
handoff-$(TOP): $(HANDOFF_DIR)/$(TOP)/SHA256SUMS
handoff-constraints: $(call handoff_level_sdc,$(SECTOR)) $(call handoff_level_sdc,$(TOP)) $(HANDOFF_ARRIVALS)
views-$(TOP): $(HANDOFF_TOP_LEF) $(HANDOFF_TOP_LIBS)
bist-map: $(BIST_MAP)
scan-map: $(SECTOR_SCAN_MAP) $(TOP_SCAN_MAP)

# The bad case has one table macro taken out of the DEF: this target passes
# only when the script refuses it for that macro.
bist-map-case:
	@mkdir -p $(HANDOFF_WORK)
	@if $(PYTHON) scripts/bist_map.py --netlist $(BIST_MAP_CASE)/$(TOP).v --def $(BIST_MAP_CASE)/$(TOP).def \
	  --out $(HANDOFF_WORK)/bist_map_bad.csv >$(HANDOFF_WORK)/bist_map_bad.log 2>&1; then \
	  echo "BIST map passed a bad case"; exit 1; fi
	@grep -q '^FAIL bist_map: u_pt_table2.u_sram is not placed' $(HANDOFF_WORK)/bist_map_bad.log \
	  || { cat $(HANDOFF_WORK)/bist_map_bad.log; echo "BIST map refused the bad case, but not for its missing macro"; exit 1; }
	@grep '^FAIL' $(HANDOFF_WORK)/bist_map_bad.log
	@echo "BIST map refused the bad case, as it must"

# The bad case is the partition's final netlist with the output buffers of
# scan_out[0] and scan_out[1] swapped: this target passes only when the
# script refuses chain 0 for its end and writes no map.
SCAN_MAP_CASE := $(HANDOFF_WORK)/scan_map_bad
scan-map-case:
	@mkdir -p $(SCAN_MAP_CASE)
	@rm -f $(SCAN_MAP_CASE)/scan_map.csv
	@sed -e 's/\.X(scan_out\[0\]))/.X(scan_out_swapped))/' -e 's/\.X(scan_out\[1\]))/.X(scan_out[0]))/' \
	  -e 's/\.X(scan_out_swapped))/.X(scan_out[1]))/' $(SECTOR_FINAL_NETLIST) >$(SCAN_MAP_CASE)/$(SECTOR).v
	@if $(PYTHON) scripts/signoff/scan_chains.py --netlist $(SCAN_MAP_CASE)/$(SECTOR).v --top $(SECTOR) \
	  --map $(SCAN_MAP_CASE)/scan_map.csv >$(SCAN_MAP_CASE)/scan_map.log 2>&1; then \
	  cat $(SCAN_MAP_CASE)/scan_map.log; echo "scan map passed a bad case"; exit 1; fi
	@grep -q '^FAIL scan_map chain 0: scan_in\[0\] ends at scan_out\[1\]' $(SCAN_MAP_CASE)/scan_map.log \
	  || { cat $(SCAN_MAP_CASE)/scan_map.log; echo "scan map refused the bad case, but not for the end of chain 0"; exit 1; }
	@test ! -e $(SCAN_MAP_CASE)/scan_map.csv || { echo "scan map wrote a map for the bad case"; exit 1; }
	@grep '^FAIL' $(SCAN_MAP_CASE)/scan_map.log
	@echo "scan map refused the bad case, as it must"

# Revision B
# The top's hand-off from revision B's finished layout, in a folder of its
# own beside release 1.2's: GDS, netlist, parasitics, the constraints of
# every mode resolved on revision B's clock tree, the clock arrival table,
# and the scan and BIST maps. It has no abstract or timing view of the top.
# REVB_TOP_DIR and REVB_TOP_STAGE (checks.mk) name the finished layout.
REVB_HANDOFF_DIR ?= $(HANDOFF_DIR)/$(TOP)_revb
REVB_HANDOFF_WORK ?= $(HANDOFF_WORK)/$(TOP)_revb
REVB_HANDOFF_ARRIVALS := $(REVB_HANDOFF_WORK)/clock_arrivals.rst
REVB_HANDOFF_SPEF := $(foreach rc,$(HANDOFF_RC_CORNERS),$(REVB_TOP_FINAL_DIR)/$(TOP)_$(rc).spef)
REVB_HANDOFF_VIEWS := $(PARTITION_LIBS) $(addprefix $(REVB_TOP_DIR)/views/,$(notdir $(SRAM_VIEWS)))

# A run stamp of its own, so that a new run name writes revision B's
# constraints again without release 1.2's.
$(REVB_HANDOFF_WORK)/stamps/run: FORCE
	$(handoff_run_stamp)

$(REVB_FINAL)/$(TOP).v $(foreach rc,$(HANDOFF_RC_CORNERS),$(REVB_FINAL)/$(TOP)_$(rc).spef): $(REVB_DIR)/13_revb_finish.odb
	@test -f $@

$(foreach mode,$(call handoff_modes,$(TOP),$(TOP)_revb),$(eval $(call handoff_mode,$(TOP),$(mode),$(REVB_TOP_DIR),$(REVB_TOP_STAGE),\
  $(REVB_HANDOFF_VIEWS),$(if $(filter func,$(mode)),$(REVB_HANDOFF_ARRIVALS)),$(REVB_HANDOFF_WORK))))

REVB_BIST_MAP := $(REVB_HANDOFF_DIR)/bist_map.csv
REVB_SCAN_MAP := $(REVB_HANDOFF_DIR)/scan_map.csv $(REVB_HANDOFF_DIR)/scan_map_chains.csv
$(eval $(call bist_map,$(REVB_BIST_MAP),$(REVB_TOP_FINAL_DIR)/$(TOP).v,$(REVB_TOP_FINAL_DIR)/$(TOP).def))
$(eval $(call top_scan_map,$(REVB_SCAN_MAP),$(REVB_TOP_FINAL_DIR)/$(TOP).v))

REVB_HANDOFF_SDF := $(call handoff_sdf_files,$(REVB_HANDOFF_DIR),$(TOP))
$(eval $(call handoff_sdf,$(REVB_HANDOFF_DIR),$(TOP),$(TOP)-revb))

REVB_HANDOFF_FILES := $(REVB_TOP_FINAL_DIR)/$(TOP).gds $(REVB_TOP_FINAL_DIR)/$(TOP).v $(REVB_HANDOFF_SPEF) $(REVB_HANDOFF_ARRIVALS)
$(eval $(call handoff_level,$(TOP),$(REVB_HANDOFF_FILES),$(REVB_BIST_MAP) $(REVB_SCAN_MAP) $(REVB_HANDOFF_SDF),$(REVB_HANDOFF_DIR),$(REVB_HANDOFF_WORK),$(TOP)_revb))

.PHONY: handoff-revb handoff-constraints-revb bist-map-revb scan-map-revb
handoff-revb: $(REVB_HANDOFF_DIR)/SHA256SUMS
handoff-constraints-revb: $(call handoff_level_sdc,$(TOP),$(REVB_HANDOFF_WORK),$(TOP)_revb) $(REVB_HANDOFF_ARRIVALS)
bist-map-revb: $(REVB_BIST_MAP)
scan-map-revb: $(REVB_SCAN_MAP)

# Clock-gated block
# Both levels' hand-offs from the clock-gated layouts, each in a folder of
# its own beside release 1.2's: GDS, LEF, Liberty, netlist and parasitics,
# the constraints of every mode resolved on the level's own finished layout,
# the scan maps, and at the top the clock arrival table and the BIST map.
# The top's views and constraints are written with the clock-gated
# partition's views. LOWPOWER_SECTOR_DIR, LOWPOWER_TOP_DIR and their stages
# (checks.mk) name the finished layouts.
LOWPOWER_SECTOR_FINAL := $(LOWPOWER_SECTOR_DIR)/final
LOWPOWER_TOP_FINAL := $(LOWPOWER_TOP_DIR)/final
LOWPOWER_SECTOR_HANDOFF_DIR ?= $(HANDOFF_DIR)/$(SECTOR)_lowpower
LOWPOWER_SECTOR_HANDOFF_WORK ?= $(HANDOFF_WORK)/$(SECTOR)_lowpower
LOWPOWER_TOP_HANDOFF_DIR ?= $(HANDOFF_DIR)/$(TOP)_lowpower
LOWPOWER_TOP_HANDOFF_WORK ?= $(HANDOFF_WORK)/$(TOP)_lowpower
LOWPOWER_PARTITION_LEF := $(LOWPOWER_SECTOR_DIR)/views/$(SECTOR).lef
LOWPOWER_PARTITION_LIBS := $(foreach corner,$(VIEW_CORNERS),$(LOWPOWER_SECTOR_DIR)/views/$(SECTOR)_$(corner).lib)
LOWPOWER_SRAM_VIEWS := $(addprefix $(LOWPOWER_TOP_DIR)/views/,$(notdir $(SRAM_VIEWS)))
LOWPOWER_SECTOR_SPEF := $(foreach rc,$(HANDOFF_RC_CORNERS),$(LOWPOWER_SECTOR_FINAL)/$(SECTOR)_$(rc).spef)
LOWPOWER_TOP_SPEF := $(foreach rc,$(HANDOFF_RC_CORNERS),$(LOWPOWER_TOP_FINAL)/$(TOP)_$(rc).spef)

# Run stamps of their own, so that a new run name writes these constraints
# again without release 1.2's.
$(LOWPOWER_SECTOR_HANDOFF_WORK)/stamps/run $(LOWPOWER_TOP_HANDOFF_WORK)/stamps/run: FORCE
	$(handoff_run_stamp)

# In the flow's own run of the variant, the release rules above already
# name these files.
ifneq ($(LOWPOWER_SECTOR_FINAL),$(SECTOR_FINAL))
$(LOWPOWER_SECTOR_FINAL)/$(SECTOR).v $(LOWPOWER_SECTOR_SPEF): $(LOWPOWER_SECTOR_DIR)/$(LOWPOWER_SECTOR_STAGE).odb
	@test -f $@
endif

ifneq ($(LOWPOWER_TOP_FINAL),$(TOP_FINAL))
$(LOWPOWER_TOP_FINAL)/$(TOP).v $(LOWPOWER_TOP_SPEF): $(LOWPOWER_TOP_DIR)/$(LOWPOWER_TOP_STAGE).odb
	@test -f $@
endif

# Views of the top, as release 1.2's, with the clock-gated partition's views
LOWPOWER_HANDOFF_TOP_LEF := $(LOWPOWER_TOP_HANDOFF_WORK)/$(TOP).lef
LOWPOWER_HANDOFF_TOP_LIBS := $(foreach corner,$(VIEW_CORNERS),$(LOWPOWER_TOP_HANDOFF_WORK)/$(TOP)_$(corner).lib)
LOWPOWER_TOP_VIEW_INPUTS := $(LOWPOWER_TOP_DIR)/$(LOWPOWER_TOP_STAGE).odb $(LOWPOWER_TOP_SPEF) $(LOWPOWER_PARTITION_LIBS) $(LOWPOWER_SRAM_VIEWS)
LOWPOWER_TOP_NETLIST := $(LOWPOWER_TOP_DIR)/synth/$(TOP).v

$(LOWPOWER_TOP_HANDOFF_WORK)/stamps/views: FORCE $(LOWPOWER_TOP_VIEW_INPUTS)
	$(call content_stamp,$@,flow/$(TOP)/abstract.tcl flow/$(TOP)/timing_view.tcl flow/$(TOP)/settings.tcl $(FLOW_COMMON) \
	  $(HANDOFF_TOP_SDC) constraints/$(TOP)_ports.sdc $(LOWPOWER_TOP_VIEW_INPUTS))

$(LOWPOWER_HANDOFF_TOP_LEF): $(LOWPOWER_TOP_HANDOFF_WORK)/stamps/views
	$(call handoff_top_view,abstract,abstract,,$(LOWPOWER_TOP_DIR),$(LOWPOWER_TOP_NETLIST),$(LOWPOWER_SECTOR_DIR),$(LOWPOWER_TOP_STAGE),$(LOWPOWER_TOP_HANDOFF_WORK))

$(LOWPOWER_TOP_HANDOFF_WORK)/$(TOP)_%.lib: $(LOWPOWER_TOP_HANDOFF_WORK)/stamps/views
	$(call handoff_top_view,timing_view,timing_view_$*,VIEW_CORNER=$*,$(LOWPOWER_TOP_DIR),$(LOWPOWER_TOP_NETLIST),$(LOWPOWER_SECTOR_DIR),$(LOWPOWER_TOP_STAGE),$(LOWPOWER_TOP_HANDOFF_WORK))

# Constraints of every mode
LOWPOWER_HANDOFF_ARRIVALS := $(LOWPOWER_TOP_HANDOFF_WORK)/clock_arrivals.rst

LOWPOWER_TOP_MACRO_VIEWS := $(LOWPOWER_PARTITION_LIBS) $(LOWPOWER_SRAM_VIEWS)

$(foreach mode,$(call handoff_modes,$(SECTOR),$(SECTOR)_lowpower),$(eval $(call handoff_mode,$(SECTOR),$(mode),$(LOWPOWER_SECTOR_DIR),$(LOWPOWER_SECTOR_STAGE),,,$(LOWPOWER_SECTOR_HANDOFF_WORK),$(LOWPOWER_SECTOR_DIR))))
$(foreach mode,$(call handoff_modes,$(TOP),$(TOP)_lowpower),$(eval $(call handoff_mode,$(TOP),$(mode),$(LOWPOWER_TOP_DIR),$(LOWPOWER_TOP_STAGE),$(LOWPOWER_TOP_MACRO_VIEWS),$(if $(filter func,$(mode)),$(LOWPOWER_HANDOFF_ARRIVALS)),$(LOWPOWER_TOP_HANDOFF_WORK),$(LOWPOWER_SECTOR_DIR))))

# Scan and BIST maps
LOWPOWER_SECTOR_SCAN_MAP := $(LOWPOWER_SECTOR_HANDOFF_DIR)/scan_map.csv $(LOWPOWER_SECTOR_HANDOFF_DIR)/scan_map_chains.csv
LOWPOWER_TOP_SCAN_MAP := $(LOWPOWER_TOP_HANDOFF_DIR)/scan_map.csv $(LOWPOWER_TOP_HANDOFF_DIR)/scan_map_chains.csv
LOWPOWER_BIST_MAP := $(LOWPOWER_TOP_HANDOFF_DIR)/bist_map.csv

$(LOWPOWER_SECTOR_SCAN_MAP) &: $(SCAN_MAP_SCRIPTS) $(LOWPOWER_SECTOR_FINAL)/$(SECTOR).v
	@mkdir -p $(@D)
	$(PYTHON) scripts/signoff/scan_chains.py --netlist $(LOWPOWER_SECTOR_FINAL)/$(SECTOR).v --top $(SECTOR) \
	  --map $(word 1,$(LOWPOWER_SECTOR_SCAN_MAP)) --summary $(word 2,$(LOWPOWER_SECTOR_SCAN_MAP))

$(eval $(call top_scan_map,$(LOWPOWER_TOP_SCAN_MAP),$(LOWPOWER_TOP_FINAL)/$(TOP).v,$(LOWPOWER_SECTOR_FINAL)/$(SECTOR).v))
$(eval $(call bist_map,$(LOWPOWER_BIST_MAP),$(LOWPOWER_TOP_FINAL)/$(TOP).v,$(LOWPOWER_TOP_FINAL)/$(TOP).def))

# Delays for timed simulation
LOWPOWER_SECTOR_HANDOFF_SDF := $(call handoff_sdf_files,$(LOWPOWER_SECTOR_HANDOFF_DIR),$(SECTOR))
LOWPOWER_TOP_HANDOFF_SDF := $(call handoff_sdf_files,$(LOWPOWER_TOP_HANDOFF_DIR),$(TOP))
$(eval $(call handoff_sdf,$(LOWPOWER_SECTOR_HANDOFF_DIR),$(SECTOR),$(SECTOR)-lowpower))
$(eval $(call handoff_sdf,$(LOWPOWER_TOP_HANDOFF_DIR),$(TOP),$(TOP)-lowpower))

# Collection
LOWPOWER_HANDOFF_SECTOR_FILES := $(LOWPOWER_PARTITION_LEF) $(LOWPOWER_PARTITION_LIBS) $(LOWPOWER_SECTOR_FINAL)/$(SECTOR).gds \
	$(LOWPOWER_SECTOR_FINAL)/$(SECTOR).v $(LOWPOWER_SECTOR_SPEF)
LOWPOWER_HANDOFF_TOP_FILES := $(LOWPOWER_HANDOFF_TOP_LEF) $(LOWPOWER_HANDOFF_TOP_LIBS) $(LOWPOWER_TOP_FINAL)/$(TOP).gds \
	$(LOWPOWER_TOP_FINAL)/$(TOP).v $(LOWPOWER_TOP_SPEF) $(LOWPOWER_HANDOFF_ARRIVALS)
LOWPOWER_TOP_MAPS := $(LOWPOWER_BIST_MAP) $(LOWPOWER_TOP_SCAN_MAP)
$(eval $(call handoff_level,$(SECTOR),$(LOWPOWER_HANDOFF_SECTOR_FILES),$(LOWPOWER_SECTOR_SCAN_MAP) $(LOWPOWER_SECTOR_HANDOFF_SDF),$(LOWPOWER_SECTOR_HANDOFF_DIR),$(LOWPOWER_SECTOR_HANDOFF_WORK),$(SECTOR)_lowpower))
$(eval $(call handoff_level,$(TOP),$(LOWPOWER_HANDOFF_TOP_FILES),$(LOWPOWER_TOP_MAPS) $(LOWPOWER_TOP_HANDOFF_SDF),$(LOWPOWER_TOP_HANDOFF_DIR),$(LOWPOWER_TOP_HANDOFF_WORK),$(TOP)_lowpower))

.PHONY: handoff-lowpower handoff-$(SECTOR)-lowpower handoff-$(TOP)-lowpower handoff-constraints-lowpower views-$(TOP)-lowpower \
	bist-map-lowpower scan-map-lowpower
handoff-lowpower: handoff-$(SECTOR)-lowpower handoff-$(TOP)-lowpower
handoff-$(SECTOR)-lowpower: $(LOWPOWER_SECTOR_HANDOFF_DIR)/SHA256SUMS
handoff-$(TOP)-lowpower: $(LOWPOWER_TOP_HANDOFF_DIR)/SHA256SUMS
handoff-constraints-lowpower: $(call handoff_level_sdc,$(SECTOR),$(LOWPOWER_SECTOR_HANDOFF_WORK),$(SECTOR)_lowpower) \
	$(call handoff_level_sdc,$(TOP),$(LOWPOWER_TOP_HANDOFF_WORK),$(TOP)_lowpower) $(LOWPOWER_HANDOFF_ARRIVALS)
views-$(TOP)-lowpower: $(LOWPOWER_HANDOFF_TOP_LEF) $(LOWPOWER_HANDOFF_TOP_LIBS)
bist-map-lowpower: $(LOWPOWER_BIST_MAP)
scan-map-lowpower: $(LOWPOWER_SECTOR_SCAN_MAP) $(LOWPOWER_TOP_SCAN_MAP)

endif
