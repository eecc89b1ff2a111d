# Tools of the flow, with the synthesis and equivalence rules
#
# Included by the top Makefile, from the project root.

GATESYN ?= gatesyn
LAYPNR ?= laypnr
# layout runs stop at the end of their script or at the first error
PNR ?= $(LAYPNR) -exit
# Where tracks run short, laypnr's global route moves the upper layers off
# them (GRT-9013) and counts overflow against that larger capacity. This
# option keeps them on the tracks; OpenROAD's router takes no such option.
export GLOBAL_ROUTE_OPTIONS ?= -keep_to_tracks
POPPY ?= poppy
# four-state simulation of a file list, used by the reset check
SIM ?= tools/simulate_four_state.sh
# netlist simulation from random register values in place of X
SIM_RANDOM_START ?= --two-state=random:1 --two-state-module lemvig_tf
# timed netlist simulation with SDF, by scripts/timed_simulation.py
TIMED_SIM ?= $(PYTHON) tools/simulate_timed.py
EQCHECK ?= eqcheck
PYTHON ?= python3

BUILD ?= build
SYNTH_THREADS ?= 4
EQCHECK_WALL_S ?= 3600

# libraries
LIB_ROOT := $(PDK_ROOT)/sky130A/libs.ref
SLOW_CELL_LIB := $(LIB_ROOT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_LIBS := $(LIB_ROOT)/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
             $(LIB_ROOT)/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib

# sources, in the order that tools/synthesis.tcl reads them
RTL_COMMON := rtl/common/lemvig_pkg.sv $(filter-out rtl/common/lemvig_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
SECTOR_RTL := $(RTL_COMMON) $(sort $(wildcard rtl/sector/*.sv))
TOP_RTL := $(RTL_COMMON) $(sort $(wildcard rtl/top/*.sv)) rtl/sector/lemvig_sector.sv

SECTOR_FLOW_SDC := $(addprefix constraints/lemvig_sector_,flow.sdc common.sdc ports.sdc)
TOP_FLOW_SDC := $(addprefix constraints/lemvig_tf_,flow.sdc common.sdc ports.sdc)

SECTOR_NETLIST ?= $(BUILD)/lemvig_sector/synth/lemvig_sector.v
TOP_NETLIST ?= $(BUILD)/lemvig_tf/synth/lemvig_tf.v

# revision B: the top's RTL with the changed modules of eco/revb/rtl
REVB_RTL := $(sort $(wildcard eco/revb/rtl/top/*.sv))
REVB_TOP_RTL := $(filter-out $(addprefix rtl/top/,$(notdir $(REVB_RTL))),$(TOP_RTL)) $(REVB_RTL)
REVB_NETLIST ?= $(BUILD)/lemvig_tf_revb/synth/lemvig_tf.v
REVB_PATCH_SOURCE := eco/revb/patch/lemvig_tf_revb_patch.sv
REVB_PATCH_NETLIST ?= $(BUILD)/lemvig_tf_revb/patch/lemvig_tf_revb_patch.v

.PHONY: synth synth-sector synth-top synth-revb synth-revb-patch equivalence equivalence-sector equivalence-top equivalence-revb

synth: synth-sector synth-top
synth-sector: $(SECTOR_NETLIST)
synth-top: $(TOP_NETLIST)
synth-revb: $(REVB_NETLIST)
synth-revb-patch: $(REVB_PATCH_NETLIST)
equivalence: equivalence-sector equivalence-top
equivalence-sector: $(BUILD)/lemvig_sector/eqcheck/passed
equivalence-top: $(BUILD)/lemvig_tf/eqcheck/passed

# synthesis
# The partition is synthesized flat; the top keeps it as a black box.
# A flow variant's run names its own netlists, which the rules further down build.
ifeq ($(FLOW_VARIANT),)
$(SECTOR_NETLIST): tools/synthesis.tcl $(SECTOR_RTL) $(SECTOR_FLOW_SDC)
	mkdir -p $(@D)
	$(GATESYN) tools/synthesis.tcl lemvig_sector $(@D) > $(@D)/synthesis.log 2>&1 || (tail -20 $(@D)/synthesis.log; exit 1)
	grep 'FLOW-040' $(@D)/synthesis.log

$(TOP_NETLIST): tools/synthesis.tcl $(TOP_RTL) $(TOP_FLOW_SDC)
	mkdir -p $(@D)
	$(GATESYN) tools/synthesis.tcl lemvig_tf $(@D) > $(@D)/synthesis.log 2>&1 || (tail -20 $(@D)/synthesis.log; exit 1)
	grep 'FLOW-040' $(@D)/synthesis.log
endif

$(REVB_NETLIST): tools/synthesis.tcl $(REVB_TOP_RTL) $(TOP_FLOW_SDC)
	mkdir -p $(@D)
	$(GATESYN) tools/synthesis.tcl lemvig_tf $(@D) revb > $(@D)/synthesis.log 2>&1 || (tail -20 $(@D)/synthesis.log; exit 1)
	grep 'FLOW-040' $(@D)/synthesis.log

# Revision B's patch module, alone, for the ECO on the routed top
$(REVB_PATCH_NETLIST): tools/patch_synthesis.tcl $(REVB_PATCH_SOURCE) $(REVB_PATCH_SOURCE:.sv=.sdc)
	mkdir -p $(@D)
	$(GATESYN) tools/patch_synthesis.tcl lemvig_tf_revb_patch $(REVB_PATCH_SOURCE) $(REVB_PATCH_SOURCE:.sv=.sdc) $(@D) \
	  > $(@D)/synthesis.log 2>&1 || (tail -20 $(@D)/synthesis.log; exit 1)
	grep 'FLOW-040' $(@D)/synthesis.log

# equivalence
# The reference is the RTL as read, without the chain outputs, which scan
# stitching rewires. The check runs in the folder's real path with every input
# one folder below, and only its exit code 0 passes.
define equivalence
$(BUILD)/$(1)/eqcheck/passed: $(2)
	rm -rf $$(@D)
	mkdir -p $$(@D)/in
	$(GATESYN) ref --top $(1) $(3) --remove-port scan_out --findings $$(@D)/in/findings.txt \
	    -o $$(@D)/in/$(1).ref.v $(4) > $$(@D)/reference.log 2>&1 || (tail -20 $$(@D)/reference.log; exit 1)
	$(PYTHON) tools/eqcheck/prepare.py --top $(1) --netlist $(2) --stages $$(<D)/stages \
	    --reference $$(@D)/in/$(1).ref.v --findings $$(@D)/in/findings.txt --folder $$(@D) \
	    $(foreach lib,$(5),--lib $(lib)) $(6) --constant scan_en=0 --remove-port scan_out \
	    --wall $(EQCHECK_WALL_S) --threads $(SYNTH_THREADS)
	cd $$$$(realpath $$(@D)) && $(EQCHECK) --config job.yaml > run.log 2>&1 || (tail -20 run.log; exit 1)
	tail -1 $$(@D)/run.log
	touch $$@
endef

$(eval $(call equivalence,lemvig_sector,$(SECTOR_NETLIST),--lib $(SLOW_CELL_LIB),$(SECTOR_RTL),$(SLOW_CELL_LIB),--clock clk))
$(eval $(call equivalence,lemvig_tf,$(TOP_NETLIST),--lib $(SLOW_CELL_LIB) $(foreach lib,$(SRAM_LIBS),--lib $(lib)) --blackbox lemvig_sector,$(TOP_RTL),$(SLOW_CELL_LIB) $(SRAM_LIBS),--clock clk --clock scan_clk))

# equivalence of the partition's last CI netlist (scan stitched, placed) with
# its RTL, scan held off
SECTOR_PLACED_NETLIST ?= $(BUILD)/lemvig_sector/5_scan_stitch.v

.PHONY: equivalence-sector-placed
equivalence-sector-placed: $(BUILD)/lemvig_sector/eqcheck_placed/passed

$(BUILD)/lemvig_sector/eqcheck_placed/passed: $(SECTOR_PLACED_NETLIST) $(SECTOR_NETLIST)
	rm -rf $(@D)
	mkdir -p $(@D)/in
	$(GATESYN) ref --top lemvig_sector --lib $(SLOW_CELL_LIB) --remove-port scan_out --findings $(@D)/in/findings.txt \
	    -o $(@D)/in/lemvig_sector.ref.v $(SECTOR_RTL) > $(@D)/reference.log 2>&1 || (tail -20 $(@D)/reference.log; exit 1)
	$(PYTHON) tools/eqcheck/prepare.py --top lemvig_sector --netlist $(SECTOR_PLACED_NETLIST) --stages $(dir $(SECTOR_NETLIST))stages \
	    --reference $(@D)/in/lemvig_sector.ref.v --findings $(@D)/in/findings.txt --folder $(@D) \
	    --lib $(SLOW_CELL_LIB) --clock clk --constant scan_en=0 --remove-port scan_out \
	    --wall $(EQCHECK_WALL_S) --threads $(SYNTH_THREADS)
	cd $$(realpath $(@D)) && $(EQCHECK) --config job.yaml > run.log 2>&1 || (tail -20 run.log; exit 1)
	tail -1 $(@D)/run.log
	touch $@

# clock-gated netlists
# Synthesis gates every bank that shares a load enable, and the netlist step
# gates each table macro's clocks with its chip selects and joins the test
# enable of every gate to scan_en. The top is revision B's, and both levels
# keep release 1.2's pins.
GATE_TABLE_CLOCKS := scripts/gate_table_clocks.py
TABLE_MACROS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8
TABLE_GATE_OPTIONS := $(foreach macro,$(TABLE_MACROS),--macro $(macro)) --expect-macros 8
SECTOR_LOWPOWER_NETLIST ?= $(BUILD)/lemvig_sector_lowpower/synth/lemvig_sector.v
TOP_LOWPOWER_NETLIST ?= $(BUILD)/lemvig_tf_lowpower/synth/lemvig_tf.v
gate_table_clocks = $(PYTHON) $(GATE_TABLE_CLOCKS) $(foreach lib,$(1),--liberty $(lib))

.PHONY: synth-lowpower synth-sector-lowpower synth-top-lowpower
.PHONY: equivalence-lowpower equivalence-sector-lowpower equivalence-top-lowpower

synth-lowpower: synth-sector-lowpower synth-top-lowpower
synth-sector-lowpower: $(SECTOR_LOWPOWER_NETLIST)
synth-top-lowpower: $(TOP_LOWPOWER_NETLIST)
equivalence-lowpower: equivalence-sector-lowpower equivalence-top-lowpower
equivalence-sector-lowpower: $(BUILD)/lemvig_sector_lowpower/eqcheck/passed
equivalence-top-lowpower: $(BUILD)/lemvig_tf_lowpower/eqcheck/passed

$(SECTOR_LOWPOWER_NETLIST): tools/synthesis.tcl $(SECTOR_RTL) $(SECTOR_FLOW_SDC) $(GATE_TABLE_CLOCKS)
	mkdir -p $(@D)
	$(GATESYN) tools/synthesis.tcl lemvig_sector $(@D) gated > $(@D)/synthesis.log 2>&1 || (tail -20 $(@D)/synthesis.log; exit 1)
	grep 'SEQ-011\|FLOW-040' $(@D)/synthesis.log
	mv $@ $(@D)/lemvig_sector.synthesized.v
	$(call gate_table_clocks,$(SLOW_CELL_LIB)) --top lemvig_sector \
	    --netlist $(@D)/lemvig_sector.synthesized.v --output $@

$(TOP_LOWPOWER_NETLIST): tools/synthesis.tcl $(REVB_TOP_RTL) $(TOP_FLOW_SDC) $(GATE_TABLE_CLOCKS)
	mkdir -p $(@D)
	$(GATESYN) tools/synthesis.tcl lemvig_tf $(@D) revb gated > $(@D)/synthesis.log 2>&1 || (tail -20 $(@D)/synthesis.log; exit 1)
	grep 'SEQ-011\|FLOW-040' $(@D)/synthesis.log
	mv $@ $(@D)/lemvig_tf.synthesized.v
	$(call gate_table_clocks,$(SLOW_CELL_LIB) $(SRAM_LIBS)) --top lemvig_tf \
	    --netlist $(@D)/lemvig_tf.synthesized.v --output $@ $(TABLE_GATE_OPTIONS)

# equivalence of the clock-gated netlists, after the netlist step
# The hints of synthesis let a gate stand for the enable that it replaced.
# The check compares macros at their pins, so it takes a gated table clock for
# a changed output, although an edge with the chip select high does nothing in
# the macro (see the netlist step). Where $(7) names the table macros, the
# same step therefore puts the same gates into the reference, before the
# macros' clock pins, and the check proves the netlist equal to the RTL with
# these gates.
# $(1) folder, $(2) top, $(3) netlist, $(4) reference options, $(5) sources,
# $(6) libraries, $(7) options of the netlist step, $(8) job options
define equivalence_lowpower
$(BUILD)/$(1)/eqcheck/passed: $(3) $(GATE_TABLE_CLOCKS)
	rm -rf $$(@D)
	mkdir -p $$(@D)/in
	$(GATESYN) ref --top $(2) $(4) --remove-port scan_out --findings $$(@D)/in/findings.txt \
	    -o $$(@D)/in/$(2).rtl.v $(5) > $$(@D)/reference.log 2>&1 || (tail -20 $$(@D)/reference.log; exit 1)
	$(if $(7),$$(call gate_table_clocks,$(6)) --top $(2) --netlist $$(@D)/in/$(2).rtl.v \
	    --output $$(@D)/in/$(2).ref.v $(7) --constant-tie,cp $$(@D)/in/$(2).rtl.v $$(@D)/in/$(2).ref.v)
	cp $$(@D)/in/$(2).rtl.v.boxes $$(@D)/in/$(2).ref.v.boxes
	$(PYTHON) tools/eqcheck/prepare.py --top $(2) --netlist $(3) --hints $$(<D)/hints \
	    --reference $$(@D)/in/$(2).ref.v --findings $$(@D)/in/findings.txt --folder $$(@D) \
	    $(foreach lib,$(6),--lib $(lib)) $(8) --constant scan_en=0 --remove-port scan_out \
	    --wall $(EQCHECK_WALL_S) --threads $(SYNTH_THREADS)
	cd $$$$(realpath $$(@D)) && $(EQCHECK) --config job.yaml > run.log 2>&1 || (tail -20 run.log; exit 1)
	tail -1 $$(@D)/run.log
	touch $$@
endef

$(eval $(call equivalence_lowpower,lemvig_sector_lowpower,lemvig_sector,$(SECTOR_LOWPOWER_NETLIST),--lib $(SLOW_CELL_LIB),$(SECTOR_RTL),$(SLOW_CELL_LIB),,--clock clk))
$(eval $(call equivalence_lowpower,lemvig_tf_lowpower,lemvig_tf,$(TOP_LOWPOWER_NETLIST),--lib $(SLOW_CELL_LIB) $(foreach lib,$(SRAM_LIBS),--lib $(lib)) --blackbox lemvig_sector,$(REVB_TOP_RTL),$(SLOW_CELL_LIB) $(SRAM_LIBS),$(TABLE_GATE_OPTIONS),--clock clk --clock scan_clk))


# equivalence of the clock-gated partition's last CI netlist (scan stitched,
# placed) with its RTL, scan held off, by the hints of its synthesis
SECTOR_LOWPOWER_PLACED_NETLIST ?= $(BUILD)/lemvig_sector_lowpower/5_scan_stitch.v

.PHONY: equivalence-sector-lowpower-placed
equivalence-sector-lowpower-placed: $(BUILD)/lemvig_sector_lowpower/eqcheck_placed/passed

$(BUILD)/lemvig_sector_lowpower/eqcheck_placed/passed: $(SECTOR_LOWPOWER_PLACED_NETLIST) $(SECTOR_LOWPOWER_NETLIST)
	rm -rf $(@D)
	mkdir -p $(@D)/in
	$(GATESYN) ref --top lemvig_sector --lib $(SLOW_CELL_LIB) --remove-port scan_out --findings $(@D)/in/findings.txt \
	    -o $(@D)/in/lemvig_sector.ref.v $(SECTOR_RTL) > $(@D)/reference.log 2>&1 || (tail -20 $(@D)/reference.log; exit 1)
	$(PYTHON) tools/eqcheck/prepare.py --top lemvig_sector --netlist $(SECTOR_LOWPOWER_PLACED_NETLIST) --hints $(dir $(SECTOR_LOWPOWER_NETLIST))hints \
	    --reference $(@D)/in/lemvig_sector.ref.v --findings $(@D)/in/findings.txt --folder $(@D) \
	    --lib $(SLOW_CELL_LIB) --clock clk --constant scan_en=0 --remove-port scan_out \
	    --wall $(EQCHECK_WALL_S) --threads $(SYNTH_THREADS)
	cd $$(realpath $(@D)) && $(EQCHECK) --config job.yaml > run.log 2>&1 || (tail -20 run.log; exit 1)
	tail -1 $(@D)/run.log
	touch $@
