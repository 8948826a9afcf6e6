# Synthesis and equivalence targets of both levels, included by the Makefile

FLOW_HOME ?= /opt/orfs/flow

# The layout flow runs on laypnr in place of openroad
OPENROAD_EXE ?= /usr/local/bin/laypnr
export OPENROAD_EXE
BUILD ?= build
DESIGNS ?= designs
TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

SYNTH_LEVELS := css_asap7 css_ihp css_asap7_1180
SYNTH_TOP := css_top
SYNTH_THREADS := 4
SYNTH_EFFORT ?= high

# Design file lists, from designs/LEVEL.json
design_list = $(shell python3 -c 'import json, sys; value = json.load(open(sys.argv[1])).get(sys.argv[2]) or []; value = [f"{k}={v}" for k, v in value.items()] if isinstance(value, dict) else value; print(" ".join(value))' $(DESIGNS)/$(1).json $(2))
synth_files = $(call design_list,$(1),files)
synth_includes = $(call design_list,$(1),inc)
synth_defines = $(call design_list,$(1),defines)

# Inferred clock gates. A bank of registers that share an enable gets the level's GATE_CELL, the kit's gate with
# a test pin, from SYNTH_GATE_BITS bits on. On ASAP7 the gate's clock pin takes 2.06 fF against 0.45 fF of a scan
# flop, so the gate alone loads the clock like four or five flops: a bank of 8 that loads in a third of its cycles
# saves about five flop loads a cycle, while one of 4 saves nearly nothing. Up to SYNTH_GATE_MAX_BITS share one
# gate. The estimate takes it that layout builds no tree behind a gate of that many bits: at 1,024 it put the
# registers behind the engines' slot store gates so late that it missed 847 ps by 142 ps and gave up slack on every
# path of the clock, at 64 it missed by 20 ps, as without gates.
SYNTH_GATE_BITS := 8
SYNTH_GATE_MAX_BITS := 64
# No synchronizer, handshake or reset synchronizer flop is gated, whatever enable the RTL gives it
GATE_EXCEPT_CROSSINGS := u_reset_sync u_config_sync/u_fabric_sync u_config_sync/u_compute_sync \
	u_status_sync/u_fabric_sync u_status_sync/u_compute_sync u_config_sync/u_fabric_state \
	u_config_sync/u_compute_state u_config_sync/fabric_sync_filled u_status_sync/u_guard u_status_sync/u_request \
	u_status_sync/u_fabric_state

# ASAP7 at its slow corner, RVT named first
ASAP7_PLATFORM := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_DIR := $(ASAP7_PLATFORM)/lib/NLDM
ASAP7_VTS := R L SL
asap7_libs = $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(1)VT_SS_nldm_220123.lib \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(1)VT_SS_nldm_220122.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)VT_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(1)VT_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(1)VT_SS_nldm_211120.lib.gz
css_asap7_LIBS := $(foreach vt,$(ASAP7_VTS),$(call asap7_libs,$(vt)))
css_asap7_LEFS := $(ASAP7_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,$(ASAP7_VTS),$(ASAP7_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
# The layout flow's barred cells, DFFHQx4 (no scan twin), flops with set or clear (no scan twin),
# latches, scan flops and clock gates. Scan flops come from the scan step and clock gates from the RTL.
css_asap7_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFASRHQN* DHL* DLL* SDF* ICG*
css_asap7_CLOCK_GATE := ICG*
css_asap7_GATE_CELL := ICGx1_ASAP7_75t_R
css_asap7_GATE_EXCEPT := $(GATE_EXCEPT_CROSSINGS)
css_asap7_TIE_CELLS := TIE*
css_asap7_VT_NAMES := RVT LVT SLVT
css_asap7_VT_SUFFIXES := _R _L _SL

# The 1.18 GHz speed grade synthesizes from the same libraries and cells as css_asap7
css_asap7_1180_LIBS := $(css_asap7_LIBS)
css_asap7_1180_LEFS := $(css_asap7_LEFS)
css_asap7_1180_DONT_USE := $(css_asap7_DONT_USE)
css_asap7_1180_CLOCK_GATE := $(css_asap7_CLOCK_GATE)
css_asap7_1180_GATE_CELL := $(css_asap7_GATE_CELL)
css_asap7_1180_GATE_EXCEPT := $(css_asap7_GATE_EXCEPT)
css_asap7_1180_TIE_CELLS := $(css_asap7_TIE_CELLS)
css_asap7_1180_VT_NAMES := $(css_asap7_VT_NAMES)
css_asap7_1180_VT_SUFFIXES := $(css_asap7_VT_SUFFIXES)

# IHP SG13G2 at its slow corner, with the technology LEF for the wires
IHP_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
css_ihp_LIBS := $(IHP_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
css_ihp_LEFS := $(IHP_PLATFORM)/lef/sg13g2_tech.lef $(IHP_PLATFORM)/lef/sg13g2_stdcell.lef
css_ihp_DONT_USE := sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl*
css_ihp_CLOCK_GATE := sg13g2_*lgcp*
css_ihp_GATE_CELL := sg13g2_slgcp_1
# The triplicated copies correct an upset through their voter in every cycle, and the single coefficient stages
# of each region reload from the triplicated shadow set in every cycle, so neither may hold its value behind a gate.
css_ihp_GATE_EXCEPT := $(GATE_EXCEPT_CROSSINGS) u_config_sync/launch.* u_status_sync/launch.* *triple.copy_* \
	front_matrix front_weights dispatch_inverse engine_weights u_front/matrix_q u_front/weight_q u_dispatch/inverse_* \
	gen_engine*/weight
css_ihp_TIE_CELLS := sg13g2_tie*
css_ihp_VT_NAMES := standard
css_ihp_VT_SUFFIXES := _

# Outputs of each level
SYNTH_NETLIST_css_asap7 := $(BUILD)/css_asap7/synth/$(SYNTH_TOP).v
SYNTH_NETLIST_css_ihp := $(BUILD)/css_ihp/synth/$(SYNTH_TOP).v
SYNTH_SDC_css_asap7 := constraints/css_asap7_func.sdc
SYNTH_SDC_css_ihp := constraints/css_ihp_func.sdc
SHIFT_SDC_css_asap7 := constraints/css_asap7_shift.sdc
SHIFT_SDC_css_ihp := constraints/css_ihp_shift.sdc
SYNTH_NETLIST_css_asap7_1180 := $(BUILD)/css_asap7_1180/synth/$(SYNTH_TOP).v
SYNTH_SDC_css_asap7_1180 := constraints/css_asap7_1180_func.sdc
SHIFT_SDC_css_asap7_1180 := constraints/css_asap7_1180_shift.sdc

.PHONY: synth eqcheck

define synth_level
.PHONY: synth-$(1)
synth-$(1): $$(SYNTH_NETLIST_$(1))

# The settings above are inputs too, so a change to this file synthesizes every level again
$$(SYNTH_NETLIST_$(1)): $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk $(DESIGNS)/$(1).json $$(call synth_files,$(1)) \
		constraints/*.sdc
	rm -rf $$(@D)
	mkdir -p $$(@D)
	SYNTH_LEVEL=$(1) SYNTH_TOP=$(SYNTH_TOP) SYNTH_OUT=$$(@D) \
	SYNTH_FILES="$$(call synth_files,$(1))" SYNTH_INCLUDES="$$(call synth_includes,$(1))" \
	SYNTH_DEFINES="$$(call synth_defines,$(1))" \
	SYNTH_LIBS="$$($(1)_LIBS)" SYNTH_LEFS="$$($(1)_LEFS)" SYNTH_DONT_USE="$$($(1)_DONT_USE)" \
	SYNTH_CLOCK_GATE="$$($(1)_CLOCK_GATE)" SYNTH_TIE_CELLS="$$($(1)_TIE_CELLS)" \
	SYNTH_GATE_CELL=$$($(1)_GATE_CELL) SYNTH_GATE_BITS=$(SYNTH_GATE_BITS) SYNTH_GATE_MAX_BITS=$(SYNTH_GATE_MAX_BITS) \
	SYNTH_GATE_EXCEPT="$$($(1)_GATE_EXCEPT)" \
	SYNTH_VT_NAMES="$$($(1)_VT_NAMES)" SYNTH_VT_SUFFIXES="$$($(1)_VT_SUFFIXES)" \
	SYNTH_SDC=$$(SYNTH_SDC_$(1)) SYNTH_SDC_DIR=/opt/signoff \
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	gatesyn --run-record $$(@D)/run.json $(TOOLS_DIR)/synth.tcl > $$(@D)/synth.log 2>&1 \
		|| { tail -20 $$(@D)/synth.log; exit 1; }
	! grep "SEQ-012" $$(@D)/synth.log || { echo "a register that no clock gate may take is missing"; exit 1; }
	grep -h "FLOW-040\|FLOW-042\|FLOW-046\|PROOF-001\|SEQ-011" $$(@D)/synth.log >> $$(@D)/report.txt
	cat $$(@D)/report.txt
endef
$(foreach level,$(SYNTH_LEVELS),$(eval $(call synth_level,$(level))))
synth: $(addprefix synth-,$(SYNTH_LEVELS))

# Equivalence of a level's netlist with its RTL. The checker refuses paths through symbolic links and inputs
# in its working folder, so it runs in the level's real folder with its inputs one folder below.
# EQ_NETLIST_<level> names another netlist of that level, and EQ_SCAN=1 holds scan_en low and leaves out
# scan_out. Where the RTL leaves a value open (an x, a read past an end), the reference's x may take any value.
EQ_NETLIST_css_asap7 ?= $(SYNTH_NETLIST_css_asap7)
EQ_NETLIST_css_ihp ?= $(SYNTH_NETLIST_css_ihp)
EQ_NETLIST_css_asap7_1180 ?= $(SYNTH_NETLIST_css_asap7_1180)
EQ_SCAN ?= 0
comma := ,
eq_libs = $(subst $(eval) ,$(comma) ,$(foreach lib,$($(1)_LIBS),'$(lib)'))

define eqcheck_level
.PHONY: eqcheck-$(1)
eqcheck-$(1): $$(EQ_NETLIST_$(1)) $$(SYNTH_NETLIST_$(1))
	$$(eval root_$(1) := $$(shell mkdir -p $(BUILD)/$(1) && cd $(BUILD)/$(1) && pwd -P))
	rm -rf $$(root_$(1))/eqcheck
	mkdir -p $$(root_$(1))/eqcheck
	gatesyn ref --top $(SYNTH_TOP) $$(foreach lib,$$($(1)_LIBS),--lib $$(lib)) \
		$$(addprefix -I ,$$(call synth_includes,$(1))) $$(addprefix -D ,$$(call synth_defines,$(1))) \
		$$(if $$(filter 1,$$(EQ_SCAN)),--remove-port scan_out) \
		--findings $$(root_$(1))/eqcheck/findings.txt -o $$(root_$(1))/eqcheck/reference.v \
		$$(call synth_files,$(1)) > $$(root_$(1))/eqcheck/reference.log 2>&1
	$$(if $$(filter 1,$$(EQ_SCAN)),python3 $(TOOLS_DIR)/eqcheck/remove_output.py $$(EQ_NETLIST_$(1)) $(SYNTH_TOP) scan_out \
		$$(root_$(1))/eqcheck/netlist.v,cp $$(EQ_NETLIST_$(1)) $$(root_$(1))/eqcheck/netlist.v)
	golden_x=free; grep -qE '^(x|undriven|full_case|parallel_case) ' $$(root_$(1))/eqcheck/findings.txt && golden_x=dont_care; \
	sed -e "s|@REFERENCE@|eqcheck/reference.v|g" -e "s|@NETLIST@|eqcheck/netlist.v|" -e "s|@TOP@|$(SYNTH_TOP)|g" \
		-e "s|@LIBS@|$$(call eq_libs,$(1))|" -e "s|@STAGES@|synth/hints|" -e "s|@GOLDEN_X@|$$$$golden_x|" \
		-e "s|@CONSTANTS@|$$(if $$(filter 1,$$(EQ_SCAN)),constants: {scan_en: 0})|" \
		-e "s|@REPORT@|eqcheck/report.json|" -e "s|@LOG@|eqcheck/eqcheck.log|" \
		$(TOOLS_DIR)/eqcheck/job.yaml.in > $$(root_$(1))/eqcheck/job.yaml
	cd $$(root_$(1)) && eqcheck --config eqcheck/job.yaml > eqcheck/run.log 2>&1; status=$$$$?; \
		grep "Verdict" eqcheck/run.log; echo "eqcheck $(1): exit $$$$status" > eqcheck/verdict.txt; exit $$$$status
endef
$(foreach level,$(SYNTH_LEVELS),$(eval $(call eqcheck_level,$(level))))
eqcheck: $(addprefix eqcheck-,$(SYNTH_LEVELS))

# The layout tool's own settings for the hand-off timing models
export VIEWS_TOOL_SETTINGS := $(abspath $(TOOLS_DIR)/timing_model.tcl)

# The four-state simulator's command line for the project's own simulations, up to the files
SIMULATE ?= poppy sim --threads 1 --build-threads 4 --timescale 1ns/1ps
export SIMULATE

# Tool-neutral names for the Makefile, and a check that every tool is installed
define equivalence_alias
.PHONY: equivalence-$(1)
equivalence-$(1): eqcheck-$(1)
endef
$(foreach level,$(SYNTH_LEVELS),$(eval $(call equivalence_alias,$(level))))

.PHONY: tools-present
tools-present:
	@for tool in gatesyn laypnr poppy eqcheck; do \
		command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
