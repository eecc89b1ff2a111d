# Project sign-off checks beside the sign-off command, on the final layouts
#
# Included by the top Makefile after tools/tools.mk, from the project root.

PYTHON ?= python3
export PYTHONDONTWRITEBYTECODE := 1
BUILD ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/sky130hd
CHECK_DIR := $(BUILD)/checks
CHECK_TECH_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
CHECK_CELL_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
CHECK_CELL_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__{corner}.lib
CHECK_SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
CHECK_SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8
CHECK_SRAM_MODELS := $(foreach sram,$(CHECK_SRAMS),tb/models/$(sram).v)
CHECK_SRAM_LEFS := $(foreach sram,$(CHECK_SRAMS),$(CHECK_SRAM_DIR)/lef/$(sram).lef)
CHECK_SRAM_VIEWS := $(foreach sram,$(CHECK_SRAMS),--macro $(CHECK_SRAM_DIR)/lef/$(sram).lef:$(CHECK_SRAM_DIR)/lib/$(sram)_TT_1p8V_25C.lib)
CHECK_BENCH := tb/lemvig_model_pkg.sv tb/lemvig_stimulus_pkg.sv tb/lemvig_tf_tb.sv

# Timing sessions run in the router's timer.
CHECK_TIMER ?= $(PNR)

# final layouts
SECTOR_BUILD_DIR ?= $(BUILD)/lemvig_sector
SECTOR_FINAL_DIR ?= $(SECTOR_BUILD_DIR)/final
TOP_FINAL_DIR ?= $(BUILD)/lemvig_tf/final
SECTOR_FINAL_NETLIST ?= $(SECTOR_FINAL_DIR)/lemvig_sector.v
SECTOR_FINAL_DEF ?= $(SECTOR_FINAL_DIR)/lemvig_sector.def
TOP_FINAL_NETLIST ?= $(TOP_FINAL_DIR)/lemvig_tf.v
TOP_FINAL_DEF ?= $(TOP_FINAL_DIR)/lemvig_tf.def
SECTOR_LEF ?= $(SECTOR_BUILD_DIR)/views/lemvig_sector.lef

# Netlists and parasitics that the sign-off command writes from each level's
# final layout, one SPEF for each corner
SECTOR_SIGNOFF_DIR ?= $(BUILD)/signoff/lemvig_sector
TOP_SIGNOFF_DIR ?= $(BUILD)/signoff/lemvig_tf
SECTOR_LAYOUT_NETLIST ?= $(SECTOR_SIGNOFF_DIR)/layout/final.v
TOP_LAYOUT_NETLIST ?= $(TOP_SIGNOFF_DIR)/layout/final.v
SECTOR_SPEF ?= $(SECTOR_SIGNOFF_DIR)/parasitics/{corner}.spef
TOP_SPEF ?= $(TOP_SIGNOFF_DIR)/parasitics/{corner}.spef

# The macro path check runs on the top's final layout, or on a placed DEF
# given as MACRO_SLACK_DEF with MACRO_SLACK_SPEF empty.
MACRO_SLACK_DEF ?= $(TOP_FINAL_DEF)
MACRO_SLACK_SPEF ?= $(TOP_SIGNOFF_DIR)/parasitics/ss_100C_1v60.spef

# Results of each level's checks, the partition's sign-off configuration
# with its port budgets, and macros that the testbench is compiled with
SECTOR_CHECK_DIR ?= $(CHECK_DIR)/lemvig_sector
TOP_CHECK_DIR ?= $(CHECK_DIR)/lemvig_tf
SECTOR_CONFIG ?= signoff/lemvig_sector.toml
BENCH_DEFINES ?=

MBIST_MAX_CYCLES := 25000

.PHONY: signoff-checks signoff-check-cases \
	scan-shift-sector scan-shift-top scan-chains-sector scan-chains-top hold-buffers-sector hold-buffers-top \
	utilization-sector utilization-top macro-slack-top flat-timing-sector flat-timing-top \
	clock-tree-sector clock-tree-top mbist-netlist-top port-budgets-top handoff-sdc \
	scan-shift-case scan-chains-case scan-chains-top-case hold-buffers-case utilization-case macro-slack-case flat-timing-case \
	clock-tree-case mbist-netlist-case port-budgets-case handoff-sdc-case \
	signoff-checks-revb flat-timing-revb clock-tree-revb port-budgets-revb scan-chains-revb scan-shift-revb \
	hold-buffers-revb utilization-revb macro-slack-revb mbist-netlist-revb handoff-sdc-revb

# Every check runs, and the target fails if any of them failed.
SIGNOFF_CHECKS := scan-shift-sector scan-shift-top scan-chains-sector scan-chains-top hold-buffers-sector hold-buffers-top \
	utilization-sector utilization-top macro-slack-top flat-timing-sector flat-timing-top \
	clock-tree-sector clock-tree-top mbist-netlist-top port-budgets-top handoff-sdc
signoff-checks:
	@failed=""; for check in $(SIGNOFF_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

SIGNOFF_CASES := scan-shift-case scan-chains-case scan-chains-top-case hold-buffers-case utilization-case macro-slack-case \
	flat-timing-case clock-tree-case mbist-netlist-case port-budgets-case handoff-sdc-case
signoff-check-cases:
	@failed=""; for check in $(SIGNOFF_CASES); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# Scan shift through every chain
SCAN_SHIFT = $(PYTHON) scripts/signoff/scan_shift.py --simulator '$(SIM)'
SECTOR_SHIFT_HOLDS := --clock clk --hold scan_en=1 --hold rst_n=1
TOP_SHIFT_HOLDS := --clock scan_clk --hold test_mode=1 --hold scan_en=1 --hold rst_n=1 --hold axi_rst_n=1
BENCH_DEFINE_OPTIONS = $(foreach define,$(BENCH_DEFINES),--define $(define))

scan-shift-sector:
	$(SCAN_SHIFT) --netlist $(SECTOR_FINAL_NETLIST) --top lemvig_sector $(SECTOR_SHIFT_HOLDS) \
	  --out $(SECTOR_CHECK_DIR)/scan_shift

scan-shift-top:
	$(SCAN_SHIFT) --netlist $(TOP_FINAL_NETLIST) --top lemvig_tf --block $(SECTOR_FINAL_NETLIST) \
	  $(foreach model,$(CHECK_SRAM_MODELS),--model $(model)) $(TOP_SHIFT_HOLDS) $(BENCH_DEFINE_OPTIONS) \
	  --out $(TOP_CHECK_DIR)/scan_shift

# Chain lengths and balance
scan-chains-sector:
	$(PYTHON) scripts/signoff/scan_chains.py --netlist $(SECTOR_FINAL_NETLIST) --top lemvig_sector \
	  --settings flow/common/settings.tcl

scan-chains-top:
	$(PYTHON) scripts/signoff/scan_chains.py --netlist $(TOP_FINAL_NETLIST) --top lemvig_tf --block $(SECTOR_FINAL_NETLIST) \
	  --settings flow/lemvig_tf/settings.tcl

# Hold buffer area
hold-buffers-sector:
	$(PYTHON) scripts/signoff/hold_buffers.py --def $(SECTOR_FINAL_DEF) --lef $(CHECK_CELL_LEF)

hold-buffers-top:
	$(PYTHON) scripts/signoff/hold_buffers.py --def $(TOP_FINAL_DEF) --lef $(CHECK_CELL_LEF) \
	  $(foreach lef,$(CHECK_SRAM_LEFS) $(SECTOR_LEF),--lef $(lef))

# Utilization of the final layout
utilization-sector:
	$(PYTHON) scripts/signoff/utilization.py --def $(SECTOR_FINAL_DEF) --lef $(CHECK_TECH_LEF) --lef $(CHECK_CELL_LEF) \
	  --settings flow/lemvig_sector/settings.tcl

utilization-top:
	$(PYTHON) scripts/signoff/utilization.py --def $(TOP_FINAL_DEF) --lef $(CHECK_TECH_LEF) --lef $(CHECK_CELL_LEF) \
	  $(foreach lef,$(CHECK_SRAM_LEFS) $(SECTOR_LEF),--lef $(lef)) --settings flow/lemvig_tf/settings.tcl

# Macro path slack with the BIST in
MACRO_SLACK = TIMER='$(CHECK_TIMER)' PARTITION_DIR=$(CURDIR)/$(SECTOR_BUILD_DIR) scripts/signoff/macro_slack.sh

macro-slack-top:
	DATABASE=$(MACRO_SLACK_DEF) SPEF=$(MACRO_SLACK_SPEF) CHECK_OUT=$(TOP_CHECK_DIR)/macro_slack $(MACRO_SLACK) lemvig_tf func mbist

# Flat timing with extracted parasitics
FLAT_SESSION = --timer '$(CHECK_TIMER)' --tech-lef $(CHECK_TECH_LEF) --cell-lef $(CHECK_CELL_LEF) --cell-lib '$(CHECK_CELL_LIB)'
SECTOR_FLAT = --top lemvig_sector --netlist $(SECTOR_LAYOUT_NETLIST) --spef '$(SECTOR_SPEF)'
TOP_FLAT = --top lemvig_tf --netlist $(TOP_LAYOUT_NETLIST) --spef '$(TOP_SPEF)' $(CHECK_SRAM_VIEWS) \
	$(foreach sector,0 1 2 3,--block 'u_sector$(sector)=$(SECTOR_LAYOUT_NETLIST):$(SECTOR_SPEF)')

flat-timing-sector:
	$(PYTHON) scripts/signoff/flat_timing.py $(FLAT_SESSION) $(SECTOR_FLAT) \
	  --mode func=constraints/lemvig_sector_func.sdc --mode shift=constraints/lemvig_sector_shift.sdc \
	  --out $(SECTOR_CHECK_DIR)/flat_timing

flat-timing-top:
	$(PYTHON) scripts/signoff/flat_timing.py $(FLAT_SESSION) $(TOP_FLAT) \
	  --mode func=constraints/lemvig_tf_func.sdc --mode mbist=constraints/lemvig_tf_mbist.sdc \
	  --mode shift=constraints/lemvig_tf_shift.sdc --out $(TOP_CHECK_DIR)/flat_timing

# Clock insertion and spread per corner
clock-tree-sector:
	$(PYTHON) scripts/signoff/clock_tree.py $(FLAT_SESSION) $(SECTOR_FLAT) --sdc constraints/lemvig_sector_func.sdc \
	  --out $(SECTOR_CHECK_DIR)/clock_tree

# The AXI clock divider's clock pin is padded early by design, so it is
# reported beside the sinks and not among them.
TOP_LAYOUT_DEF ?= $(TOP_SIGNOFF_DIR)/layout/final.def
TOP_CLOCK_SOURCES := --generated-source 'u_clock_reset.divider*'

clock-tree-top:
	$(PYTHON) scripts/signoff/clock_tree.py $(FLAT_SESSION) $(TOP_FLAT) --sdc constraints/lemvig_tf_func.sdc \
	  --def $(TOP_LAYOUT_DEF) $(TOP_CLOCK_SOURCES) --out $(TOP_CHECK_DIR)/clock_tree

# The partition's port budgets in its four placed copies
PORT_BUDGETS = $(PYTHON) scripts/signoff/port_budgets.py $(FLAT_SESSION) $(TOP_FLAT)

port-budgets-top:
	$(PORT_BUDGETS) --config $(SECTOR_CONFIG) --mode func=constraints/lemvig_tf_func.sdc \
	  --mode shift=constraints/lemvig_tf_shift.sdc --out $(TOP_CHECK_DIR)/port_budgets

# Memory BIST on the final netlists
# Registers start from random values, as in the sign-off's netlist runs,
# because the AXI clock divider has no reset and stays unknown in four states.
MBIST_NETLIST = $(PYTHON) scripts/signoff/mbist_netlist.py --simulator '$(SIM)' --simulator-options '$(SIM_RANDOM_START)' \
	--netlist $(TOP_FINAL_NETLIST) --block $(SECTOR_FINAL_NETLIST) $(foreach model,$(CHECK_SRAM_MODELS),--model $(model)) \
	$(foreach file,$(CHECK_BENCH),--bench $(file)) $(BENCH_DEFINE_OPTIONS)

mbist-netlist-top:
	$(MBIST_NETLIST) --max-cycles $(MBIST_MAX_CYCLES) --out $(TOP_CHECK_DIR)/mbist_netlist

# Hand-off constraints
# Each SDC of the hand-off is read alone in a clean session with the level's
# hand-off netlist, the top with the partition's hand-off views. The target
# brings the hand-off up to date first, and checks both levels before it
# fails.
HANDOFF_CHECK_DIR ?= $(BUILD)/handoff
HANDOFF_SDC = $(PYTHON) scripts/signoff/handoff_sdc.py --timer '$(CHECK_TIMER)' --tech-lef $(CHECK_TECH_LEF) \
	--cell-lef $(CHECK_CELL_LEF) --cell-lib '$(CHECK_CELL_LIB)'
SECTOR_HANDOFF_SDC = --top lemvig_sector --folder $(HANDOFF_CHECK_DIR)/lemvig_sector
TOP_HANDOFF_VIEWS = $(CHECK_SRAM_VIEWS) \
	--macro '$(HANDOFF_CHECK_DIR)/lemvig_sector/lemvig_sector.lef:$(HANDOFF_CHECK_DIR)/lemvig_sector/lemvig_sector_{corner}.lib'
TOP_HANDOFF_SDC = --top lemvig_tf --folder $(HANDOFF_CHECK_DIR)/lemvig_tf $(TOP_HANDOFF_VIEWS)

handoff-sdc: handoff
	@status=0; \
	$(HANDOFF_SDC) $(SECTOR_HANDOFF_SDC) --mode func --mode shift --out $(SECTOR_CHECK_DIR)/handoff_sdc || status=1; \
	$(HANDOFF_SDC) $(TOP_HANDOFF_SDC) --mode func --mode mbist --mode shift --out $(TOP_CHECK_DIR)/handoff_sdc || status=1; \
	exit $$status

# Bad cases
# Each is made from a final layout of the partition by one deliberate fault,
# or is a file of its own, and its target passes only when the check refuses it.
CASE_OUT := $(CHECK_DIR)/cases
expect_failure = if $(1) > $(CASE_OUT)/$(2).log 2>&1; then cat $(CASE_OUT)/$(2).log; echo "$(2): the check passed a bad case"; exit 1; \
	else grep '^FAIL' $(CASE_OUT)/$(2).log; echo "$(2): refused, as it must be"; fi

scan-shift-case:
	@mkdir -p $(CASE_OUT)
	@$(PYTHON) tests/cases/scan_shift_bad/make_case.py $(SECTOR_FINAL_NETLIST) lemvig_sector $(CASE_OUT)/scan_shift_bad/lemvig_sector.v
	@$(call expect_failure,$(SCAN_SHIFT) --netlist $(CASE_OUT)/scan_shift_bad/lemvig_sector.v --top lemvig_sector \
	  $(SECTOR_SHIFT_HOLDS) --out $(CASE_OUT)/scan_shift_bad/run,scan_shift_bad)
	@grep -q '^FAIL scan_shift chain 2 ' $(CASE_OUT)/scan_shift_bad.log || { echo "scan_shift_bad: chain 2 was not the one refused"; exit 1; }

scan-chains-case:
	@mkdir -p $(CASE_OUT)
	@$(PYTHON) tests/cases/scan_chains_bad/make_case.py $(SECTOR_FINAL_NETLIST) lemvig_sector $(CASE_OUT)/scan_chains_bad/lemvig_sector.v
	@$(call expect_failure,$(PYTHON) scripts/signoff/scan_chains.py --netlist $(CASE_OUT)/scan_chains_bad/lemvig_sector.v --top lemvig_sector,scan_chains_bad)
	@grep -q '^FAIL scan_balance' $(CASE_OUT)/scan_chains_bad.log || { echo "scan_chains_bad: not refused on balance"; exit 1; }

# The top's own chains are left as they are, so only the balance across
# the levels can refuse this case.
scan-chains-top-case:
	@mkdir -p $(CASE_OUT)
	@$(PYTHON) tests/cases/scan_chains_top_bad/make_case.py $(TOP_FINAL_NETLIST) lemvig_tf $(SECTOR_FINAL_NETLIST) lemvig_sector \
	  $(CASE_OUT)/scan_chains_top_bad/lemvig_sector.v
	@$(call expect_failure,$(PYTHON) scripts/signoff/scan_chains.py --netlist $(TOP_FINAL_NETLIST) --top lemvig_tf \
	  --block $(CASE_OUT)/scan_chains_top_bad/lemvig_sector.v --settings flow/lemvig_tf/settings.tcl,scan_chains_top_bad)
	@grep -q '^FAIL scan_balance: .* through partitions of ' $(CASE_OUT)/scan_chains_top_bad.log || { echo "scan_chains_top_bad: not refused on balance across the levels"; exit 1; }
	@! grep -q '^FAIL scan_chain \|^FAIL scan_coverage' $(CASE_OUT)/scan_chains_top_bad.log || { echo "scan_chains_top_bad: refused for another fault"; exit 1; }

hold-buffers-case:
	@mkdir -p $(CASE_OUT)
	@$(PYTHON) tests/cases/hold_buffers_bad/make_case.py $(SECTOR_FINAL_DEF) $(CASE_OUT)/hold_buffers_bad/lemvig_sector.def
	@$(call expect_failure,$(PYTHON) scripts/signoff/hold_buffers.py --def $(CASE_OUT)/hold_buffers_bad/lemvig_sector.def --lef $(CHECK_CELL_LEF),hold_buffers_bad)

utilization-case:
	@mkdir -p $(CASE_OUT)
	@$(PYTHON) tests/cases/utilization_bad/make_case.py $(SECTOR_FINAL_DEF) $(CASE_OUT)/utilization_bad/lemvig_sector.def
	@$(call expect_failure,$(PYTHON) scripts/signoff/utilization.py --def $(CASE_OUT)/utilization_bad/lemvig_sector.def \
	  --lef $(CHECK_TECH_LEF) --lef $(CHECK_CELL_LEF) --settings flow/lemvig_sector/settings.tcl,utilization_bad)

macro-slack-case:
	@mkdir -p $(CASE_OUT)
	@$(call expect_failure,DATABASE=$(MACRO_SLACK_DEF) SPEF=$(MACRO_SLACK_SPEF) SDC_DIR=tests/cases/macro_slack_bad \
	  CHECK_OUT=$(CASE_OUT)/macro_slack_bad $(MACRO_SLACK) lemvig_tf func,macro_slack_bad)

flat-timing-case:
	@mkdir -p $(CASE_OUT)
	@$(call expect_failure,$(PYTHON) scripts/signoff/flat_timing.py $(FLAT_SESSION) $(SECTOR_FLAT) \
	  --mode func=tests/cases/flat_timing_bad/lemvig_sector_func.sdc --corner ss_100C_1v60 --out $(CASE_OUT)/flat_timing_bad,flat_timing_bad)
	@grep -q '^FAIL flat_timing func_ss_100C_1v60: setup wns -' $(CASE_OUT)/flat_timing_bad.log || { echo "flat_timing_bad: not refused on setup"; exit 1; }

clock-tree-case:
	@mkdir -p $(CASE_OUT)
	@$(PYTHON) tests/cases/clock_tree_bad/make_case.py $(SECTOR_LAYOUT_NETLIST) lemvig_sector '$(SECTOR_SPEF)' $(CASE_OUT)/clock_tree_bad
	@$(call expect_failure,$(PYTHON) scripts/signoff/clock_tree.py $(FLAT_SESSION) --top lemvig_sector \
	  --netlist $(CASE_OUT)/clock_tree_bad/$(notdir $(SECTOR_LAYOUT_NETLIST)) --spef '$(CASE_OUT)/clock_tree_bad/{corner}.spef' \
	  --sdc constraints/lemvig_sector_func.sdc --out $(CASE_OUT)/clock_tree_bad/run,clock_tree_bad)
	@grep -q '^FAIL clock_tree ss_100C_1v60: core_clk spread' $(CASE_OUT)/clock_tree_bad.log || { echo "clock_tree_bad: not refused on spread"; exit 1; }

# The same run as mbist-netlist-top, held to a limit below the BIST's length
mbist-netlist-case:
	@mkdir -p $(CASE_OUT)
	@$(call expect_failure,$(MBIST_NETLIST) --max-cycles 5000 --out $(CASE_OUT)/mbist_netlist_bad,mbist_netlist_bad)
	@grep -q '^FAIL mbist_netlist: March C- on every table took' $(CASE_OUT)/mbist_netlist_bad.log || { echo "mbist_netlist_bad: not refused on its length"; exit 1; }

port-budgets-case:
	@mkdir -p $(CASE_OUT)
	@$(call expect_failure,$(PORT_BUDGETS) --config tests/cases/port_budgets_narrow/lemvig_sector.toml \
	  --mode func=constraints/lemvig_tf_func.sdc --corner ss_100C_1v60 --out $(CASE_OUT)/port_budgets_narrow,port_budgets_narrow)
	@grep -q '^FAIL port_budgets func_ss_100C_1v60 u_sector[0-3] pT data: .* against max 1.500 ns' $(CASE_OUT)/port_budgets_narrow.log \
	  || { echo "port_budgets_narrow: not refused on the narrowed pT data budget"; exit 1; }

# Two spoiled copies of the partition's hand-off SDC, read with its hand-off
# netlist: the functional one sources the budget helper again, and the shift
# one names a port that the partition does not have.
HANDOFF_SDC_CASE := tests/cases/handoff_sdc_bad

handoff-sdc-case: handoff-lemvig_sector
	@mkdir -p $(CASE_OUT)
	@$(call expect_failure,$(HANDOFF_SDC) $(SECTOR_HANDOFF_SDC) --sdc-dir $(HANDOFF_SDC_CASE) --mode func --mode shift \
	  --corner ss_100C_1v60 --out $(CASE_OUT)/handoff_sdc_bad,handoff_sdc_bad)
	@grep -q '^FAIL handoff_sdc lemvig_sector_func_ss_100C_1v60.sdc: .*sources /opt/signoff/sdc.tcl' $(CASE_OUT)/handoff_sdc_bad.log \
	  || { echo "handoff_sdc_bad: the sourced helper was not refused"; exit 1; }
	@grep -q '^FAIL handoff_sdc lemvig_sector_shift_ss_100C_1v60.sdc: .*config_time_of_flite' $(CASE_OUT)/handoff_sdc_bad.log \
	  || { echo "handoff_sdc_bad: the renamed port was not refused"; exit 1; }

# Revision B
# The top's checks again on revision B's final layout and the sign-off
# command's export of it, each by the release target above with the top's
# inputs and results moved and the testbench compiled with LEMVIG_REVB. The
# partition's inputs stay release 1.2's. The stage folder and sign-off
# folder can be given, to try the targets on another layout.
REVB_TOP_DIR ?= $(REVB_DIR)
REVB_TOP_STAGE ?= 13_revb_finish
REVB_TOP_FINAL_DIR ?= $(REVB_TOP_DIR)/final
REVB_TOP_SIGNOFF_DIR ?= $(BUILD)/signoff/lemvig_tf-revb
REVB_TOP_CHECK_DIR ?= $(CHECK_DIR)/lemvig_tf_revb
REVB_BENCH_DEFINES ?= LEMVIG_REVB
REVB_CHECK_VARIABLES = TOP_FINAL_DIR=$(REVB_TOP_FINAL_DIR) TOP_SIGNOFF_DIR=$(REVB_TOP_SIGNOFF_DIR) \
	TOP_CHECK_DIR=$(REVB_TOP_CHECK_DIR) BENCH_DEFINES='$(REVB_BENCH_DEFINES)'

REVB_TOP_CHECKS := flat-timing-top clock-tree-top port-budgets-top scan-chains-top scan-shift-top hold-buffers-top \
	utilization-top macro-slack-top mbist-netlist-top
$(foreach check,$(REVB_TOP_CHECKS),$(eval $(check:-top=-revb): ; @$$(MAKE) --no-print-directory $(check) $$(REVB_CHECK_VARIABLES)))

# The hand-off of revision B is checked with the partition's release 1.2
# hand-off views as they stand, which make handoff-lemvig_sector writes. The
# target does not bring them up to date, because a new run name would write
# the partition's release hand-off again.
REVB_HANDOFF_SDC = --top lemvig_tf --folder $(REVB_HANDOFF_DIR) $(TOP_HANDOFF_VIEWS)

handoff-sdc-revb: handoff-revb
	$(HANDOFF_SDC) $(REVB_HANDOFF_SDC) --mode func --mode mbist --mode shift --out $(REVB_TOP_CHECK_DIR)/handoff_sdc

REVB_CHECKS := $(REVB_TOP_CHECKS:-top=-revb) scan-map-revb bist-map-revb handoff-sdc-revb
signoff-checks-revb:
	@failed=""; for check in $(REVB_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# Clock-gated block
# Every check of both levels again on the clock-gated layouts and the
# sign-off command's export of them, each by the release target above with
# the inputs and results of both levels moved, the partition's budgets read
# from its own configuration, and the testbench compiled with LEMVIG_REVB,
# since the block is revision B's. The top's checks read the clock-gated
# partition. The stage and sign-off folders can be given, to try the
# targets on other layouts.
LOWPOWER_SECTOR_DIR ?= $(BUILD)/lemvig_sector_lowpower
LOWPOWER_SECTOR_STAGE ?= 10_finish
LOWPOWER_SECTOR_SIGNOFF_DIR ?= $(BUILD)/signoff/lemvig_sector-lowpower
LOWPOWER_SECTOR_CHECK_DIR ?= $(CHECK_DIR)/lemvig_sector_lowpower
LOWPOWER_TOP_DIR ?= $(BUILD)/lemvig_tf_lowpower
LOWPOWER_TOP_STAGE ?= 11_finish
LOWPOWER_TOP_SIGNOFF_DIR ?= $(BUILD)/signoff/lemvig_tf-lowpower
LOWPOWER_TOP_CHECK_DIR ?= $(CHECK_DIR)/lemvig_tf_lowpower
LOWPOWER_BENCH_DEFINES ?= LEMVIG_REVB
LOWPOWER_CHECK_VARIABLES = SECTOR_BUILD_DIR=$(LOWPOWER_SECTOR_DIR) SECTOR_SIGNOFF_DIR=$(LOWPOWER_SECTOR_SIGNOFF_DIR) \
	SECTOR_CHECK_DIR=$(LOWPOWER_SECTOR_CHECK_DIR) SECTOR_CONFIG=signoff/lemvig_sector_lowpower.toml \
	TOP_FINAL_DIR=$(LOWPOWER_TOP_DIR)/final TOP_SIGNOFF_DIR=$(LOWPOWER_TOP_SIGNOFF_DIR) \
	TOP_CHECK_DIR=$(LOWPOWER_TOP_CHECK_DIR) BENCH_DEFINES='$(LOWPOWER_BENCH_DEFINES)'

LOWPOWER_SECTOR_CHECKS := flat-timing-sector clock-tree-sector scan-chains-sector scan-shift-sector hold-buffers-sector \
	utilization-sector
LOWPOWER_TOP_CHECKS := flat-timing-top clock-tree-top port-budgets-top scan-chains-top scan-shift-top hold-buffers-top \
	utilization-top macro-slack-top mbist-netlist-top
$(foreach check,$(LOWPOWER_SECTOR_CHECKS),$(eval $(check)-lowpower: ; @$$(MAKE) --no-print-directory $(check) $$(LOWPOWER_CHECK_VARIABLES)))
$(foreach check,$(LOWPOWER_TOP_CHECKS),$(eval $(check:-top=-lowpower): ; @$$(MAKE) --no-print-directory $(check) $$(LOWPOWER_CHECK_VARIABLES)))
.PHONY: signoff-checks-lowpower handoff-sdc-lowpower xcheck-lowpower xcheck-lowpower-case \
	$(LOWPOWER_SECTOR_CHECKS:=-lowpower) $(LOWPOWER_TOP_CHECKS:-top=-lowpower)

# Hand-off constraints of both levels, the top's read with the clock-gated
# partition's hand-off views. The target brings that hand-off up to date
# first.
LOWPOWER_SECTOR_HANDOFF_SDC = --top lemvig_sector --folder $(LOWPOWER_SECTOR_HANDOFF_DIR)
LOWPOWER_TOP_HANDOFF_SDC = --top lemvig_tf --folder $(LOWPOWER_TOP_HANDOFF_DIR) $(CHECK_SRAM_VIEWS) \
	--macro '$(LOWPOWER_SECTOR_HANDOFF_DIR)/lemvig_sector.lef:$(LOWPOWER_SECTOR_HANDOFF_DIR)/lemvig_sector_{corner}.lib'

handoff-sdc-lowpower: handoff-lowpower
	@status=0; \
	$(HANDOFF_SDC) $(LOWPOWER_SECTOR_HANDOFF_SDC) --mode func --mode shift --out $(LOWPOWER_SECTOR_CHECK_DIR)/handoff_sdc || status=1; \
	$(HANDOFF_SDC) $(LOWPOWER_TOP_HANDOFF_SDC) --mode func --mode mbist --mode shift --out $(LOWPOWER_TOP_CHECK_DIR)/handoff_sdc || status=1; \
	exit $$status

# The reset check on the top's final netlist with the partition's, every
# clock gate's enable watched, and its bad case: the first clock gate of the
# top with its enable pin left open.
XCHECK_LOWPOWER = lemvig_tf_lowpower $(LOWPOWER_TOP_DIR)/final/lemvig_tf.v $(LOWPOWER_SECTOR_DIR)/final/lemvig_sector.v \
	$(LOWPOWER_BENCH_DEFINES)

xcheck-lowpower:
	SIM='$(SIM)' XCHECK_DIR=$(LOWPOWER_TOP_CHECK_DIR)/xcheck tests/xcheck/run.sh netlist $(XCHECK_LOWPOWER)

xcheck-lowpower-case:
	SIM='$(SIM)' XCHECK_DIR=$(CASE_OUT)/xcheck tests/xcheck/run.sh netlist-bad $(XCHECK_LOWPOWER)

LOWPOWER_CHECKS := $(LOWPOWER_SECTOR_CHECKS:=-lowpower) $(LOWPOWER_TOP_CHECKS:-top=-lowpower) xcheck-lowpower \
	scan-map-lowpower bist-map-lowpower handoff-sdc-lowpower
signoff-checks-lowpower:
	@failed=""; for check in $(LOWPOWER_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi
