# Timed simulation of the routed tops with their extracted delays
#
# Included by the top Makefile after tools/tools.mk, from the project root.

PYTHON ?= python3
BUILD ?= build
TIMED_DIR ?= $(BUILD)/timed
TIMED_CONFIGS := lemvig_tf lemvig_tf-revb lemvig_tf-lowpower
TIMED_CORNERS := ss_100C_1v60 ff_n40C_1v95
# The scan test also reads the chain table of the configuration's hand-off
# (scan_map_chains.csv), which make handoff writes.
TIMED_TESTS := core_reset axi_reset registers workload mbist scan
TIMED_TESTS_lemvig_tf-revb := quality
TIMED_TESTS_lemvig_tf-lowpower := quality
# Six runs go side by side in timed-sims, each on this many threads.
TIMED_SIM_THREADS ?= 2
TIMED_EXCLUSIONS ?= tests/timed/exclusions.txt
# violations diagnosed as artifacts of the simulation, by rule
TIMED_DIAGNOSED ?= tests/timed/diagnosed.txt
TIMED_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
TIMED_MACROS := tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v
TIMED_BENCH := tb/lemvig_model_pkg.sv tb/lemvig_stimulus_pkg.sv tb/lemvig_tf_tb.sv

# The SDF and clock arrivals of a configuration and corner come from
# make sdf-CONFIG-CORNER. TIMED_SDF_DIR can name another folder of the same
# layout, and TIMED_SDF and TIMED_ARRIVALS single files for a single run.
TIMED_SDF_DIR ?= $(TIMED_DIR)
timed_sdf = $(or $(TIMED_SDF),$(TIMED_SDF_DIR)/$(1)/$(2).sdf)
timed_arrivals = $(or $(TIMED_ARRIVALS),$(TIMED_SDF_DIR)/$(1)/$(2).arrivals)

TIMED_SIMULATION = $(PYTHON) scripts/timed_simulation.py --simulator '$(TIMED_SIM)' --threads $(TIMED_SIM_THREADS) \
	$(foreach file,$(TIMED_CELLS),--cells $(file)) $(foreach file,$(TIMED_MACROS),--macro-model $(file)) \
	$(foreach file,$(TIMED_BENCH),--bench $(file))

define timed_rules
.PHONY: timed-sim-$(1)-$(2) timed-sim-excerpt-$(1)-$(2)
timed-sim-$(1)-$(2): $(call timed_sdf,$(1),$(2)) $(call timed_arrivals,$(1),$(2))
	$$(TIMED_SIMULATION) --config $(1) --corner $(2) --sdf $(call timed_sdf,$(1),$(2)) \
	  --arrivals $(call timed_arrivals,$(1),$(2)) --exclusions $$(TIMED_EXCLUSIONS) --diagnosed $$(TIMED_DIAGNOSED) \
	  $$(foreach test,$$(TIMED_TESTS) $$(TIMED_TESTS_$(1)),--test $$(test)) --out $$(TIMED_DIR)/$(1)/$(2)

timed-sim-excerpt-$(1)-$(2):
	@head -n 16 $$(TIMED_DIR)/$(1)/$(2)/summary.txt
	@for test in $$(TIMED_TESTS) $$(TIMED_TESTS_$(1)); do head -n 4 $$(TIMED_DIR)/$(1)/$(2)/$$$$test/summary.txt; done
endef
$(foreach config,$(TIMED_CONFIGS),$(foreach corner,$(TIMED_CORNERS),$(eval $(call timed_rules,$(config),$(corner)))))

# All six side by side. Every one runs, and the target fails if any failed.
TIMED_RUNS := $(foreach config,$(TIMED_CONFIGS),$(foreach corner,$(TIMED_CORNERS),timed-sim-$(config)-$(corner)))
.PHONY: timed-sims
timed-sims:
	@mkdir -p $(TIMED_DIR); failed=""; \
	for run in $(TIMED_RUNS); do \
	  ( $(MAKE) --no-print-directory $$run > $(TIMED_DIR)/$$run.log 2>&1 || touch $(TIMED_DIR)/$$run.failed ) & \
	done; wait; \
	for run in $(TIMED_RUNS); do grep '^\(PASS\|FAIL\) timed_sim [^ ]* [^ ]*: ' $(TIMED_DIR)/$$run.log || echo "FAIL $$run: no result"; \
	  test -e $(TIMED_DIR)/$$run.failed && failed="$$failed $$run"; \
	  rm -f $(TIMED_DIR)/$$run.failed; done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

# Bad cases
# Each is made at run time from release 1.2's SDF at the slow corner and
# runs the registers test, stopped at TIMED_CASE_LIMIT_NS so that it fits
# into CI. That stop alone fails a run, so each case also looks for its own
# reason in the result.
TIMED_CASE_CONFIG := lemvig_tf
TIMED_CASE_CORNER := ss_100C_1v60
TIMED_CASE_SDF = $(call timed_sdf,$(TIMED_CASE_CONFIG),$(TIMED_CASE_CORNER))
TIMED_CASE_ARRIVALS = $(call timed_arrivals,$(TIMED_CASE_CONFIG),$(TIMED_CASE_CORNER))
TIMED_CASE_LIMIT_NS ?= 2000
TIMED_CASE_RUN = $(TIMED_SIMULATION) --config $(TIMED_CASE_CONFIG) --corner $(TIMED_CASE_CORNER) \
	--arrivals $(TIMED_CASE_ARRIVALS) --diagnosed $(TIMED_DIAGNOSED) --test registers --time-limit-ns $(TIMED_CASE_LIMIT_NS)
TIMED_CASES := partition slow_path exclusion

.PHONY: timed-sim-cases $(addprefix timed-sim-case-,$(TIMED_CASES))
timed-sim-cases:
	@failed=""; for case in $(TIMED_CASES); do \
	  $(MAKE) --no-print-directory timed-sim-case-$$case || failed="$$failed $$case"; done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi

$(addprefix timed-sim-case-,$(TIMED_CASES)): timed-sim-case-%: $(TIMED_CASE_SDF) $(TIMED_CASE_ARRIVALS)
	PYTHON=$(PYTHON) tests/timed/run_case.sh $* $(TIMED_CASE_SDF) $(TIMED_DIR)/cases/$* $(TIMED_CASE_RUN)

# The diagnosis rules on made-up violations: at a table macro after a reset
# only a read pin that the SRAM models' pin report names is diagnosed
.PHONY: test-timed-diagnosis
test-timed-diagnosis:
	$(PYTHON) scripts/test_timed_diagnosis.py tests/timed/diagnosed.txt
