# Functional ECO 1 of release 1.3. The released RTL, bench and scripts stay as they are, and the ECO's changes to
# the RTL and the bench stand as patches that are applied to a copy.
ECO1_SRC := $(BUILD)/eco1/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1_*.patch))
ECO1_RELEASED := $(wildcard rtl/*.sv rtl/product/*.sv tb/*.sv tb/*.svh tb/models/*.sv tests/cases/* tests/upset/*)

.PHONY: eco1-src
eco1-src: $(ECO1_SRC)/applied

$(ECO1_SRC)/applied: $(ECO1_PATCHES) $(ECO1_RELEASED)
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb tests $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -s -p1 -d $(ECO1_SRC) < $$patch || exit 1; done
	touch $@

$(ECO1_SRC)/rtl/% $(ECO1_SRC)/tb/% $(ECO1_SRC)/tests/%: $(ECO1_SRC)/applied ;

# Synthesis of each level's patched copy, with the level's own settings
ECO1_LEVELS := css_asap7 css_ihp css_asap7_1180
ECO1_SYNTH_SETTINGS := LIBS LEFS DONT_USE CLOCK_GATE GATE_CELL GATE_EXCEPT TIE_CELLS VT_NAMES VT_SUFFIXES
$(foreach level,$(ECO1_LEVELS),$(foreach setting,$(ECO1_SYNTH_SETTINGS),\
	$(eval $(level)_eco1_$(setting) := $($(level)_$(setting)))))
$(foreach level,$(ECO1_LEVELS),$(eval SYNTH_NETLIST_$(level)_eco1 := $(BUILD)/$(level)_eco1/synth/$(SYNTH_TOP).v))
$(foreach level,$(ECO1_LEVELS),$(eval SYNTH_SDC_$(level)_eco1 := $(SYNTH_SDC_$(level))))
$(foreach level,$(ECO1_LEVELS),$(eval EQ_NETLIST_$(level)_eco1 ?= $(SYNTH_NETLIST_$(level)_eco1)))
$(foreach level,$(ECO1_LEVELS),$(eval $(call synth_level,$(level)_eco1)))
$(foreach level,$(ECO1_LEVELS),$(eval $(call eqcheck_level,$(level)_eco1)))
$(foreach level,$(ECO1_LEVELS),$(eval $(call equivalence_alias,$(level)_eco1)))

# Start of each level's ECO: the release's final layout, after Vt recovery on ASAP7 and the timing ECO on IHP.
# The ECO's rules name no rule of the release as a prerequisite, so that they never build it again for a newer
# date alone; make signoff builds the release first.
ECO1_START_css_asap7 = $(css_asap7_VARIANTS)/vt
ECO1_START_css_asap7_1180 = $(css_asap7_1180_VARIANTS)/vt
ECO1_START_css_ihp = $(css_ihp_VARIANTS)/eco

# Edits of the logic, from the patched synthesis. New flops take the scan twins that the layout flow's scan step
# gives (SCAN_FLOP_MAP in the level's flow settings, which the grade takes from css_asap7).
ECO1_SCAN_MAP_css_asap7 := $(shell sed -n 's/^export SCAN_FLOP_MAP = //p' flow/css_asap7/config.mk)
ECO1_SCAN_MAP_css_asap7_1180 := $(ECO1_SCAN_MAP_css_asap7)
ECO1_SCAN_MAP_css_ihp := $(shell sed -n 's/^export SCAN_FLOP_MAP = //p' flow/css_ihp/config.mk)

define eco1_edits
$(1)_ECO1_WORK := $(abspath $(BUILD)/$(1)_eco1)
$(1)_ECO1_EDITS := $$($(1)_ECO1_WORK)/layout/edits.tcl

.PHONY: $(1)-eco1-edits
$(1)-eco1-edits: $$($(1)_ECO1_EDITS)

$$($(1)_ECO1_EDITS): eco/transplant.py eco/eco1_changes.toml $$(SYNTH_NETLIST_$(1)_eco1)
	@for file in $$(SYNTH_NETLIST_$(1)) $$(ECO1_START_$(1))/6_final.odb; do \
		test -f $$$$file || { echo "FAIL: $$$$file is missing, build the release first"; exit 1; }; \
	done
	mkdir -p $$(@D)
	python3 eco/transplant.py --level $(1) --changes eco/eco1_changes.toml \
		--new-netlist $$(SYNTH_NETLIST_$(1)_eco1) --new-registers $$(dir $$(SYNTH_NETLIST_$(1)_eco1))registers.tsv \
		--start-netlist $$(SYNTH_NETLIST_$(1)) --start-registers $$(dir $$(SYNTH_NETLIST_$(1)))registers.tsv \
		--start-layout $$(ECO1_START_$(1))/6_final.v --liberty $$($(1)_LIBS) \
		--scan-map $$(ECO1_SCAN_MAP_$(1)) \
		--output $$@ > $$(@D)/transplant.txt || { cat $$(@D)/transplant.txt; exit 1; }
	head -1 $$(@D)/transplant.txt
endef
$(foreach level,$(ECO1_LEVELS),$(eval $(call eco1_edits,$(level))))

# Sizing after the ECO aims at the margin that the release closed to: the Vt recovery's on ASAP7 and the timing
# ECO's on IHP, in the unit of each level's constraints
ECO1_SETUP_MARGIN_css_asap7 ?= $(VT_SETUP_MARGIN)
ECO1_SETUP_MARGIN_css_asap7_1180 ?= $(VT_SETUP_MARGIN_css_asap7_1180)
ECO1_SETUP_MARGIN_css_ihp ?= $(ECO_SETUP_MARGIN_css_ihp)

# IHP's Liberty limits every net to a fanout of 8, which the copied logic keeps with buffers of its own. ASAP7's
# libraries set no limit.
ECO1_EDIT_FANOUT_css_ihp := 8
ECO1_EDIT_BUFFER_css_ihp := sg13g2_buf_2

# The ECO on each level's final layout. Sign-off extracts the start layout, flow/scripts/eco_functional.tcl makes the
# edits, places and routes the new cells on those wires and repairs by sizing, and the stock flow's final report and
# GDS follow. The ECO's layout stands apart from the release's, in build/LEVEL_eco1/.
define eco1_layout
$(1)_ECO1_RESULTS = $$($(1)_VARIANTS)/eco1
$(1)_ECO1_LAYOUT := $$($(1)_ECO1_WORK)/layout

.PHONY: $(1)-eco1
$(1)-eco1: $(BUILD)/$(1)_eco1/$(1)_eco1.gds

# Sign-off's extraction of the start layout, made once
$$($(1)_ECO1_LAYOUT)/start_wires/extracted:
	@test -f $$(ECO1_START_$(1))/6_final.def || { echo "FAIL: $$(ECO1_START_$(1))/6_final.def is missing, build the release first"; exit 1; }
	mkdir -p $$($(1)_ECO1_LAYOUT)
	sed -e 's|^def = .*|def = "$$(ECO1_START_$(1))/6_final.def"|' \
		-e 's|^gds = .*|gds = "$$(ECO1_START_$(1))/6_final.gds"|' \
		signoff/$(1).toml > $$($(1)_ECO1_LAYOUT)/start_wires.toml
	signoff run $$($(1)_ECO1_LAYOUT)/start_wires.toml --only parasitics -j $(ECO_SIGNOFF_JOBS) \
		--out $$($(1)_ECO1_LAYOUT)/start_wires > $$($(1)_ECO1_LAYOUT)/start_wires.log 2>&1 \
		|| { tail -5 $$($(1)_ECO1_LAYOUT)/start_wires.log; exit 1; }
	touch $$@

$(BUILD)/$(1)_eco1/$(1)_eco1.gds: $$($(1)_ECO1_EDITS) flow/scripts/eco_functional.tcl flow/scripts/eco_edits.tcl \
		flow/scripts/route_check.tcl $$($(1)_ECO1_LAYOUT)/start_wires/extracted
	rm -rf $$($(1)_ECO1_RESULTS)
	mkdir -p $$($(1)_ECO1_RESULTS)
	$$($(1)_ROUTE_FLOW) FLOW_VARIANT=eco1 run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco_functional.tcl \
		RUN_LOG_NAME_STEM=6_0_eco_functional ECO_EDITS=$$($(1)_ECO1_EDITS) ECO_SETUP_MARGIN=$$(ECO1_SETUP_MARGIN_$(1)) \
		ECO_EDIT_FANOUT=$$(ECO1_EDIT_FANOUT_$(1)) ECO_EDIT_BUFFER=$$(ECO1_EDIT_BUFFER_$(1)) \
		ECO_SOURCE_DB=$$(ECO1_START_$(1))/6_final.odb ECO_SOURCE_SDC=$$(ECO1_START_$(1))/6_final.sdc \
		ECO_SPEF_SLOW=$$($(1)_ECO1_LAYOUT)/start_wires/parasitics/$(SIGNOFF_CORNER_$(1)_slow).spef \
		ECO_SPEF_FAST=$$($(1)_ECO1_LAYOUT)/start_wires/parasitics/$(SIGNOFF_CORNER_$(1)_fast).spef
	$$($(1)_ROUTE_FLOW) FLOW_VARIANT=eco1 do-6_report
	$$($(1)_ROUTE_FLOW) FLOW_VARIANT=eco1 do-gds
	cp $$($(1)_ECO1_RESULTS)/6_1_fill.sdc $$($(1)_ECO1_RESULTS)/6_final.sdc
	for corner in $(TIMING_CORNERS); do \
		$$($(1)_ROUTE_FLOW) FLOW_VARIANT=eco1 run RUN_SCRIPT=$(CURDIR)/flow/scripts/stage_timing.tcl \
			RUN_LOG_NAME_STEM=6_final_timing_$$$$corner TIMING_STAGE=6_final TIMING_CORNER=$$$$corner \
			TIMING_REPORT=$$($(1)_ECO1_LAYOUT)/timing_$$$$corner.rpt || exit 1; \
	done
	$$($(1)_ROUTE_FLOW) FLOW_VARIANT=eco1 run RUN_SCRIPT=$(CURDIR)/flow/scripts/route_check.tcl \
		RUN_LOG_NAME_STEM=6_final_check CHECK_STAGE=6_final
	cp $$($(1)_ECO1_RESULTS)/6_final.def $(BUILD)/$(1)_eco1/final.def
	cp $$($(1)_ECO1_RESULTS)/6_final.v $(BUILD)/$(1)_eco1/final.v
	cp $$($(1)_ECO1_RESULTS)/6_final.gds $$@
endef
$(foreach level,$(ECO1_LEVELS),$(eval $(call eco1_layout,$(level))))

# Sign-off configuration of each ECO, written from the level's own and the ECO's removed cells. With
# ECO1_CONFIG_CHECK=1 the committed file is held to what the ECO's layout gives instead.
define eco1_config
.PHONY: eco1-config-$(1)
eco1-config-$(1):
	python3 eco/eco1_config.py --level $(1) --removed $$($(1)_ECO1_RESULTS)/eco_removed.txt \
		--output signoff/$(1)_eco1.toml $$(if $$(filter 1,$$(ECO1_CONFIG_CHECK)),--check)
endef
$(foreach level,$(ECO1_LEVELS),$(eval $(call eco1_config,$(level))))

.PHONY: eco1-configs
eco1-configs: $(addprefix eco1-config-,$(ECO1_LEVELS))

# The project's own checks on the ECO's layouts, netlists and patched copy. An ECO level runs in its release
# level's flow, so it takes that level's flow settings and cell models, and the release's own macros serve it.
eco1_release = $(patsubst %_eco1,%,$(1))
flow_setting = $(shell MAKEFLAGS= $(MAKE) --no-print-directory -s -f flow/$(call eco1_release,$(1))/config.mk \
	--eval 'flow-setting: ; @echo $$($(2))' flow-setting)

# The ECO adds flops to the chains and removes others after stitching, so the stitching step's scan report no
# longer holds for its layout. Each ECO level writes its own from its routed database, every chain traced from its
# scan input (scripts/scan_report.tcl), and the scan flush reads that one. ECO1_SCAN_REPORT_<level> names another
# report's folder.
eco1_scan_reports = $(or $(ECO1_SCAN_REPORT_$(1)),$(BUILD)/$(1)/scan)
owncheck_reports = $(if $(filter %_eco1,$(1)),$(call eco1_scan_reports,$(1)),$(BUILD)/$(1)/reports/$(PLATFORM_$(1))/$(1)/base)

define eco1_check_settings
$(1)_eco1_FLOW = $$($(1)_FLOW)
cell_models_$(1)_eco1 = $$(cell_models_$(1))
model_stamp_$(1)_eco1 := $$(model_stamp_$(1))
SCAN_NETLIST_$(1)_eco1 ?= $(BUILD)/$(1)_eco1/final.v
XCHECK_NETLIST_$(1)_eco1 ?= $(BUILD)/$(1)_eco1/final.v
# The ECO keeps the release's floorplan and placement, and its clock figures come from its routed database
TARGETS_RESULTS_$(1)_eco1 ?= $$(call owncheck_results,$(1))
TARGETS_ROUTED_$(1)_eco1 ?= $$($(1)_ECO1_RESULTS)
endef
$(foreach level,$(ECO1_LEVELS),$(eval $(call eco1_check_settings,$(level))))
$(foreach level,$(ECO1_LEVELS),$(eval $(call owncheck_level,$(level)_eco1)))

# The RTL run takes the bench's cell models from tb/models/ alone, and the patched copy's design file names them
# below build/eco1/src, so they go ahead of the product package in a copy of it
ECO1_XCHECK := $(BUILD)/eco1/xcheck
export ECO1_BENCH_MODELS := import json, sys; \
	print(" ".join(path for path in json.load(open(sys.argv[1]))["bench"]["files"] if "/tb/models/" in path))

define eco1_xcheck
ECO1_PACKAGE_$(1) := $$(firstword $$(call synth_files,$(1)_eco1))
XCHECK_REPLACE_$(1)_eco1 := $$(ECO1_PACKAGE_$(1))=$(ECO1_XCHECK)/$(1)_package.sv

xcheck-$(1)_eco1: $(ECO1_XCHECK)/$(1)_package.sv

$(ECO1_XCHECK)/$(1)_package.sv: $(ECO1_SRC)/applied designs/$(1)_eco1.json
	mkdir -p $$(@D)
	models=$$$$(python3 -c "$$$$ECO1_BENCH_MODELS" designs/$(1)_eco1.json) && test -n "$$$$models" && \
		cat $$$$models $$(ECO1_PACKAGE_$(1)) > $$@
endef
$(foreach level,$(ECO1_LEVELS),$(eval $(call eco1_xcheck,$(level))))

define eco1_scan_report
$(1)_ECO1_SCAN := $(BUILD)/$(1)_eco1/scan

scan-flush-$(1)_eco1: $$($(1)_ECO1_SCAN)/scan_chains.rpt

$$($(1)_ECO1_SCAN)/scan_chains.rpt: $$($(1)_ECO1_RESULTS)/6_final.odb scripts/scan_report.tcl
	rm -f $$@
	mkdir -p $$(@D)
	$$($(1)_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/scan_report.tcl LOG_DIR=$$(abspath $$(@D)) RUN_LOG_NAME_STEM=scan_report \
		SCAN_REPORT_LAYOUT=$$(abspath $$<) SCAN_REPORT_FILE=$$(abspath $$@) > /dev/null \
		|| { tail -5 $$(@D)/scan_report.log; exit 1; }
	cat $$@
endef
$(foreach level,$(ECO1_LEVELS),$(eval $(call eco1_scan_report,$(level))))

# The scan flush seen to fail on the release's stitching report against the ECO's netlist, whose chains the ECO
# changed, and the report seen to fail on a copy of the ECO's DEF with one scan data pin cut off its net
ECO1_SCAN_FAULT := $(BUILD)/eco1/scan_flush_fault
ECO1_SCAN_FAULT_DEF ?= $(BUILD)/css_asap7_eco1/final.def

.PHONY: scan-flush-eco1-fault
scan-flush-eco1-fault: $(css_asap7_ECO1_SCAN)/scan_chains.rpt
	rm -rf $(ECO1_SCAN_FAULT)
	mkdir -p $(ECO1_SCAN_FAULT)
	awk '/^NETS / {nets = 1} /^END NETS/ {nets = 0} \
		nets && !cut && match($$0, / \( [^ ]+ SI \)/) {print substr($$0, RSTART + 3, RLENGTH - 8) > "$(ECO1_SCAN_FAULT)/cut_pin.txt"; \
		$$0 = substr($$0, 1, RSTART - 1) substr($$0, RSTART + RLENGTH); cut = 1} {print} END {exit !cut}' \
		$(ECO1_SCAN_FAULT_DEF) > $(ECO1_SCAN_FAULT)/cut_pin.def
	! $(css_asap7_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/scan_report.tcl LOG_DIR=$(abspath $(ECO1_SCAN_FAULT)) \
		RUN_LOG_NAME_STEM=cut_pin SCAN_REPORT_LAYOUT=$(abspath $(ECO1_SCAN_FAULT))/cut_pin.def \
		SCAN_REPORT_FILE=$(abspath $(ECO1_SCAN_FAULT))/cut_pin.rpt > /dev/null
	grep "FLW-1163" $(ECO1_SCAN_FAULT)/cut_pin.log
	test ! -e $(ECO1_SCAN_FAULT)/cut_pin.rpt
	! $(MAKE) --no-print-directory scan-flush-css_asap7_eco1 OWNCHECK=$(ECO1_SCAN_FAULT) \
		ECO1_SCAN_REPORT_css_asap7_eco1=$(call owncheck_reports,css_asap7) > $(ECO1_SCAN_FAULT)/fault.log 2>&1
	grep "^chain [0-9]: .* FAIL .*the scan report gives" $(ECO1_SCAN_FAULT)/fault.log
	@echo "scan-flush-eco1-fault: the release's scan report failed the ECO's netlist, as it must"

# The ECO's tests seen to fail on release 1.3: the patched bench on the released RTL. The framing tests of a
# compute reset and of hresetn must fail at each level, with the events lost.
ECO1_ON_RELEASE := $(BUILD)/eco1/on_release

define eco1_release_fault
.PHONY: eco1-release-fault-$(1)
eco1-release-fault-$(1): eco1-src
	rm -rf $(ECO1_ON_RELEASE)/$(1)
	mkdir -p $(ECO1_ON_RELEASE)/$(1)
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
		design["files"] = [name.replace("$(ECO1_SRC)/", "") for name in design["files"]]; \
		json.dump(design, open(sys.argv[2], "w"), indent=2)' designs/$(1)_eco1.json $(ECO1_ON_RELEASE)/$(1)/design.json
	! grep -q '$(ECO1_SRC)/rtl' $(ECO1_ON_RELEASE)/$(1)/design.json
	sed -e 's|^design = .*|design = "$(ECO1_ON_RELEASE)/$(1)/design.json"|' signoff/$(1).toml \
		> $(ECO1_ON_RELEASE)/$(1)/release.toml
	! signoff run $(ECO1_ON_RELEASE)/$(1)/release.toml --only bench -j $(CI_JOBS) --out $(ECO1_ON_RELEASE)/$(1)/run \
		> $(ECO1_ON_RELEASE)/$(1)/run.log 2>&1
	grep -q "first case after a compute reset: FRAMING_ERRORS reads 1 and IRQ_STATUS.FRAMING reads 0" \
		$(ECO1_ON_RELEASE)/$(1)/run.log
	grep -q "the case was lost" $(ECO1_ON_RELEASE)/$(1)/run.log
	grep "fail run/" $(ECO1_ON_RELEASE)/$(1)/run.log
	@echo "eco1-release-fault-$(1): the framing tests failed on release 1.3's RTL, as they must"
endef
$(foreach level,$(ECO1_LEVELS),$(eval $(call eco1_release_fault,$(level))))

.PHONY: eco1-release-faults
eco1-release-faults: $(addprefix eco1-release-fault-,$(ECO1_LEVELS))

# Upset injection on the patched copy of css_ihp
.PHONY: upset-eco1
upset-eco1: $(ECO1_SRC)/applied
	UPSET_BUILD=$(BUILD)/upset_eco1 $(ECO1_SRC)/tests/upset/run.sh --design designs/css_ihp_eco1.json

# Three flops per protected bit in the patched synthesis and the ECO's netlist, and the three copies of each bit at
# least 10 um apart in the ECO's layout. The netlists are not prerequisites, so that the check never synthesizes.
ECO1_TMR_SYNTH ?= $(SYNTH_NETLIST_css_ihp_eco1)
ECO1_TMR_NETLIST ?= $(BUILD)/css_ihp_eco1/final.v
ECO1_TMR_LAYOUT ?= $(BUILD)/css_ihp_eco1/final.def

.PHONY: check-tmr-eco1
check-tmr-eco1:
	@for file in $(ECO1_TMR_SYNTH) $(ECO1_TMR_NETLIST) $(ECO1_TMR_LAYOUT); do \
		test -f $$file || { echo "FAIL: $$file is missing"; exit 1; }; \
	done
	python3 scripts/count_tmr.py $(ECO1_TMR_SYNTH) --reference $(dir $(ECO1_TMR_SYNTH))registers.tsv
	python3 scripts/count_tmr.py $(ECO1_TMR_NETLIST) --reference $(ECO1_TMR_SYNTH)
	python3 scripts/check_tmr_spacing.py $(ECO1_TMR_LAYOUT) --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef

# The grade's die, pins and supply grid against those of css_asap7, on the two ECO layouts
.PHONY: check-dropin-eco1
check-dropin-eco1:
	$(MAKE) --no-print-directory check-dropin DROPIN_DEF_$(DROPIN_REFERENCE)=$(BUILD)/$(DROPIN_REFERENCE)_eco1/final.def \
		DROPIN_DEF_$(DROPIN_LEVEL)=$(BUILD)/$(DROPIN_LEVEL)_eco1/final.def \
		DROPIN_LABELS="--labels $(DROPIN_REFERENCE)_eco1 $(DROPIN_LEVEL)_eco1"

# Clock report of each ECO layout, with the wires of its sign-off run by default. An empty
# CLOCK_REPORT_SPEF_<level>_eco1_<corner> has the session extract the layout itself.
define eco1_clock_report
CLOCK_REPORT_SPEF_$(1)_eco1_slow ?= $$(SIGNOFF_OUT)/$(1)_eco1/parasitics/$(SIGNOFF_CORNER_$(1)_slow).spef
CLOCK_REPORT_SPEF_$(1)_eco1_fast ?= $$(SIGNOFF_OUT)/$(1)_eco1/parasitics/$(SIGNOFF_CORNER_$(1)_fast).spef

.PHONY: clock-report-$(1)_eco1
clock-report-$(1)_eco1:
	$$(MAKE) --no-print-directory clock-report-$(1) CLOCK_REPORT_DB_$(1)=$$($(1)_ECO1_RESULTS)/6_final.odb \
		CLOCK_REPORT_SPEF_$(1)_slow=$$(CLOCK_REPORT_SPEF_$(1)_eco1_slow) \
		CLOCK_REPORT_SPEF_$(1)_fast=$$(CLOCK_REPORT_SPEF_$(1)_eco1_fast) CLOCK_REPORT_OUT_$(1)=$(BUILD)/$(1)_eco1
endef
$(foreach level,$(ECO1_LEVELS),$(eval $(call eco1_clock_report,$(level))))

# Vt mix and typical leakage of each ASAP7 ECO layout against its start, the release's Vt recovery
define eco1_vt_report
VT_REPORT_$(1)_eco1 := $(BUILD)/$(1)_eco1/vt_mix.txt
$(1)_ECO1_VT_MIX := $(abspath $(BUILD)/$(1)_eco1/vt_mix)

.PHONY: vt-report-$(1)_eco1
vt-report-$(1)_eco1:
	@for layout in $$(ECO1_START_$(1)) $$($(1)_ECO1_RESULTS); do \
		test -f $$$$layout/6_final.odb || { echo "FAIL: $$$$layout/6_final.odb is missing"; exit 1; }; \
	done
	rm -rf $$($(1)_ECO1_VT_MIX)
	mkdir -p $$($(1)_ECO1_VT_MIX)
	for part in start:$$(ECO1_START_$(1)) eco1:$$($(1)_ECO1_RESULTS); do \
		$$($(1)_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/vt_mix.tcl LOG_DIR=$$($(1)_ECO1_VT_MIX) RUN_LOG_NAME_STEM=$$$${part%%:*} \
			VT_MIX_ODB=$$$${part#*:}/6_final.odb VT_MIX_FIGURES=$$($(1)_ECO1_VT_MIX)/$$$${part%%:*}.tsv \
			> /dev/null || { tail -20 $$($(1)_ECO1_VT_MIX)/$$$${part%%:*}.log; exit 1; }; \
	done
	python3 scripts/vt_mix.py --level $(1)_eco1 --before $$($(1)_ECO1_VT_MIX)/start.tsv --after $$($(1)_ECO1_VT_MIX)/eco1.tsv \
		--label-before "the ECO's start, $$(ECO1_START_$(1))/6_final.odb" \
		--label-after "the ECO's layout, $$($(1)_ECO1_RESULTS)/6_final.odb" > $$(VT_REPORT_$(1)_eco1)
	cat $$(VT_REPORT_$(1)_eco1)
endef
$(foreach level,$(ASAP7_LEVELS),$(eval $(call eco1_vt_report,$(level))))

# Power by class, unit and register group, from each ECO level's sign-off run, or the power run that
# POWER_RUN_<level>_eco1 names
define eco1_power_breakdown
POWER_RUN_$(1)_eco1 ?= $$(SIGNOFF_OUT)/$(1)_eco1

.PHONY: power-breakdown-$(1)_eco1
power-breakdown-$(1)_eco1:
	python3 scripts/power_breakdown.py $$(POWER_RUN_$(1)_eco1) $(BUILD)/$(1)_eco1/power_breakdown
endef
$(foreach level,$(ECO1_LEVELS),$(eval $(call eco1_power_breakdown,$(level))))

# Targets of each ECO level: the floorplan and placement figures are the release's, which the ECO keeps, and the
# clock and Vt figures come from the ECO's routed database with its extracted wires
.PHONY: eco1-targets
eco1-targets:
	$(MAKE) --no-print-directory $(foreach level,$(ECO1_LEVELS),targets-$(level)_eco1) TARGETS_CLOCKS=6_final

# Hand-off views of each ECO layout, from its sign-off run's extraction. The block keeps its release's name, so
# that the ECO's views stand in for the release's at the SoC.
# The release's views take the Vt-mix report of the release's layout, so the ECO's run leaves that step out
# (no ASAP7 levels in the sub-make) and takes the ECO's own report.
define eco1_views
.PHONY: views-$(1)_eco1
views-$(1)_eco1:
	$$(MAKE) --no-print-directory views-$(1) VIEWS_LAYOUT_$(1)=$$($(1)_ECO1_RESULTS) \
		$(1)_VIEWS=$(BUILD)/$(1)_eco1/views $(1)_VIEWS_WORK=$(BUILD)/$(1)_eco1/views_work \
		VIEWS_PARASITICS_$(1)=$$(SIGNOFF_OUT)/$(1)_eco1/parasitics ASAP7_LEVELS=
	$$(if $$(filter $(ASAP7_LEVELS),$(1)),test -f $$(VT_REPORT_$(1)_eco1) && \
		cp $$(VT_REPORT_$(1)_eco1) $(BUILD)/$(1)_eco1/views/$(1)_vt_mix.rpt)
endef
$(foreach level,$(ECO1_LEVELS),$(eval $(call eco1_views,$(level))))

# Every own check of the ECO. make -k runs each even when another fails.
ECO1_OWN_CHECKS := $(foreach level,$(ECO1_LEVELS),scan-flush-$(level)_eco1 xcheck-$(level)_eco1 \
	xcheck-netlist-$(level)_eco1 clock-report-$(level)_eco1 power-breakdown-$(level)_eco1) \
	$(foreach level,$(ASAP7_LEVELS),vt-report-$(level)_eco1) scan-flush-eco1-fault upset-eco1 check-tmr-eco1 \
	check-dropin-eco1 eco1-targets eco1-release-faults $(foreach level,$(ECO1_LEVELS),views-$(level)_eco1)

.PHONY: eco1-own-checks
eco1-own-checks: $(ECO1_OWN_CHECKS)

# Picture of each ECO layout, from the DEF that its sign-off run judges
define eco1_image
.PHONY: $(1)-eco1-image
$(1)-eco1-image:
	@test -f $(BUILD)/$(1)_eco1/final.def || { echo "FAIL: $(BUILD)/$(1)_eco1/final.def is missing, run make $(1)-eco1"; exit 1; }
	$$($(1)_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/image.tcl RUN_LOG_NAME_STEM=eco1_image \
		OPENROAD_EXE=$$(shell command -v openroad) QT_QPA_PLATFORM=offscreen \
		PLACED_DEF=$$(abspath $(BUILD)/$(1)_eco1/final.def) IMAGE_FILE=$$($(1)_ECO1_WORK)/routed_full.png
	python3 flow/scripts/png_palette.py $$($(1)_ECO1_WORK)/routed_full.png doc/images/$(1)_eco1_routed.png
endef
$(foreach level,$(ECO1_LEVELS),$(eval $(call eco1_image,$(level))))
