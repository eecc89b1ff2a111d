# Delays of the finished levels for timed simulation
#
# Included by the top Makefile ahead of handoff.mk, from the project root.

# Each sign-off configuration is timed flat from the sign-off command's
# export of its final layout, as the flat timing check reads it: a top with
# its partition's netlist and parasitics under every copy, a partition
# alone. One session a corner writes build/timed/CONFIG/CORNER.sdf and, for
# a top, the clock arrivals at its port registers beside it.
TIMED_DIR ?= $(BUILD)/timed
SDF_SIGNOFF_DIR := $(BUILD)/signoff
SDF_CORNERS := ss_100C_1v60 ff_n40C_1v95
SDF_TOPS := lemvig_tf lemvig_tf-revb lemvig_tf-lowpower
SDF_PARTITIONS := lemvig_sector lemvig_sector-lowpower
SDF_BLOCKS := u_sector0 u_sector1 u_sector2 u_sector3
SDF_THREADS ?= 4
SDF_SCRIPTS := flow/common/write_sdf.tcl

# partition of each top
sdf_partition_lemvig_tf := lemvig_sector
sdf_partition_lemvig_tf-revb := lemvig_sector
sdf_partition_lemvig_tf-lowpower := lemvig_sector-lowpower

# $(1) configuration, $(2) corner
sdf_level = $(firstword $(subst -, ,$(1)))
sdf_partition = $(sdf_partition_$(1))
sdf_export = $(SDF_SIGNOFF_DIR)/$(1)/layout/final.v $(SDF_SIGNOFF_DIR)/$(1)/parasitics/$(2).spef
sdf_inputs = $(call sdf_export,$(1),$(2)) $(if $(call sdf_partition,$(1)),$(call sdf_export,$(call sdf_partition,$(1)),$(2)))
sdf_written = $(TIMED_DIR)/$(1)/written/$(2).sdf
sdf_arrivals = $(if $(call sdf_partition,$(1)),$(TIMED_DIR)/$(1)/$(2).arrivals)

# $(1) configuration, $(2) corner
define sdf_rules
$(TIMED_DIR)/$(1)/stamps/$(2): FORCE $(call sdf_inputs,$(1),$(2))
	$$(call content_stamp,$$@,$(SDF_SCRIPTS) $(call level_constraints,$(call sdf_level,$(1))) $(call sdf_inputs,$(1),$(2)))

$(call sdf_written,$(1),$(2)) $(call sdf_arrivals,$(1),$(2)) &: $(TIMED_DIR)/$(1)/stamps/$(2)
	@test -n "$(PNR)" || { echo "the layout tool is not set: tools/tools.mk is missing"; exit 1; }
	@mkdir -p $(TIMED_DIR)/$(1)/written $(TIMED_DIR)/$(1)/logs
	@rm -f $(call sdf_written,$(1),$(2)) $(call sdf_arrivals,$(1),$(2))
	@echo "$(1) SDF $(2)"
	@SDF_TOP=$(call sdf_level,$(1)) SDF_CORNER=$(2) PLATFORM_DIR=$(PLATFORM_DIR) \
	  SDF_NETLIST=$(abspath $(word 1,$(call sdf_export,$(1),$(2)))) SDF_SPEF=$(abspath $(word 2,$(call sdf_export,$(1),$(2)))) \
	  SDF_BLOCKS="$(if $(call sdf_partition,$(1)),$(SDF_BLOCKS))" $(if $(call sdf_partition,$(1)),\
	  SDF_BLOCK_NETLIST=$(abspath $(word 1,$(call sdf_export,$(call sdf_partition,$(1)),$(2)))) \
	  SDF_BLOCK_SPEF=$(abspath $(word 2,$(call sdf_export,$(call sdf_partition,$(1)),$(2))))) \
	  SDF_SDC=constraints/$(call sdf_level,$(1))_func.sdc $(if $(call sdf_partition,$(1)),SDF_SHIFT_SDC=constraints/$(call sdf_level,$(1))_shift.sdc) \
	  SDF_OUT=$(abspath $(call sdf_written,$(1),$(2))) SDF_ARRIVALS=$(abspath $(call sdf_arrivals,$(1),$(2))) \
	  $(PNR) -no_init -threads $(SDF_THREADS) flow/common/write_sdf.tcl </dev/null >$(TIMED_DIR)/$(1)/logs/$(2).log 2>&1 \
	  || { tail -n 30 $(TIMED_DIR)/$(1)/logs/$(2).log; echo "$(1) SDF $(2) failed, see $(TIMED_DIR)/$(1)/logs/$(2).log"; exit 1; }

$(TIMED_DIR)/$(1)/$(2).sdf: $(call sdf_written,$(1),$(2)) scripts/sdf_hierarchy.py
	$(PYTHON) scripts/sdf_hierarchy.py $(foreach block,$(if $(call sdf_partition,$(1)),$(SDF_BLOCKS)),--block $(block)) --sdf $$< --out $$@
	$(if $(call sdf_arrivals,$(1),$(2)),@cat $(call sdf_arrivals,$(1),$(2)))

sdf-$(1)-$(2): $(TIMED_DIR)/$(1)/$(2).sdf
endef

$(foreach config,$(SDF_TOPS) $(SDF_PARTITIONS),$(foreach corner,$(SDF_CORNERS),$(eval $(call sdf_rules,$(config),$(corner)))))

SDF_TARGETS := $(foreach config,$(SDF_TOPS) $(SDF_PARTITIONS),$(addprefix sdf-$(config)-,$(SDF_CORNERS)))
.PHONY: sdf $(SDF_TARGETS) test-sdf-hierarchy
sdf: $(SDF_TARGETS)

# Bad cases of the divider script, each a copy of the released top's slow
# SDF as the writer left it: one without the rows of u_sector2, one read
# without u_sector3 among the blocks, and one whose header names the other
# divider. The target passes only when the script refuses each for its own
# fault and writes nothing.
SDF_CASE_DIR := $(TIMED_DIR)/hierarchy_cases
SDF_CASE_SOURCE := $(call sdf_written,lemvig_tf,ss_100C_1v60)

# $(1) case, $(2) blocks, $(3) expected failure
define sdf_hierarchy_case
	@if $(PYTHON) scripts/sdf_hierarchy.py $(foreach block,$(2),--block $(block)) --sdf $(SDF_CASE_DIR)/$(1).sdf \
	  --out $(SDF_CASE_DIR)/$(1).out.sdf >$(SDF_CASE_DIR)/$(1).log 2>&1; then \
	  cat $(SDF_CASE_DIR)/$(1).log; echo "SDF hierarchy passed the bad case $(1)"; exit 1; fi
	@grep -q '$(3)' $(SDF_CASE_DIR)/$(1).log \
	  || { cat $(SDF_CASE_DIR)/$(1).log; echo "SDF hierarchy refused the bad case $(1), but not for its fault"; exit 1; }
	@test ! -e $(SDF_CASE_DIR)/$(1).out.sdf || { echo "SDF hierarchy wrote an SDF for the bad case $(1)"; exit 1; }
	@grep '^FAIL' $(SDF_CASE_DIR)/$(1).log
	@echo "SDF hierarchy refused the bad case $(1), as it must"
endef

test-sdf-hierarchy: $(SDF_CASE_SOURCE) scripts/sdf_hierarchy.py
	@mkdir -p $(SDF_CASE_DIR)
	@grep -v 'u_sector2\\/' $(SDF_CASE_SOURCE) > $(SDF_CASE_DIR)/block_left_out.sdf
	$(call sdf_hierarchy_case,block_left_out,$(SDF_BLOCKS),^FAIL sdf_hierarchy .*: block u_sector2 has 0 cells and 0 interconnect rows)
	@ln -sf $(abspath $(SDF_CASE_SOURCE)) $(SDF_CASE_DIR)/block_not_named.sdf
	$(call sdf_hierarchy_case,block_not_named,$(filter-out u_sector3,$(SDF_BLOCKS)),^FAIL sdf_hierarchy .*: an escaped divider remains after u_sector3 )
	@sed 's|^ *(DIVIDER /)| (DIVIDER .)|' $(SDF_CASE_SOURCE) > $(SDF_CASE_DIR)/other_divider.sdf
	$(call sdf_hierarchy_case,other_divider,$(SDF_BLOCKS),^FAIL sdf_hierarchy .*: its header gives the divider as \.)
	@rm -f $(SDF_CASE_DIR)/*.sdf
