# Powell-CSS: synthesis, layout and checks of both levels

include tools/tools.mk
include scripts/checks.mk

BUILD ?= build
LEVELS := css_asap7 css_ihp css_asap7_1180
PLATFORM_css_asap7 := asap7
PLATFORM_css_asap7_1180 := asap7
PLATFORM_css_ihp := ihp-sg13g2

# Threads of each level's layout run; CI runs both levels side by side
FLOW_CORES ?= 4

# Scripts of the layout flow. The Vt recovery works on the routed database, so a change to it places and
# routes nothing again.
LAYOUT_SCRIPTS := $(filter-out flow/scripts/vt_recovery.tcl,$(wildcard flow/scripts/*.tcl))

.PHONY: all place checks check-floorplan check-tmr images ci-flow
all: place

# The speed grade takes its pins from css_asap7's pin placement
PIN_SOURCE_css_asap7_1180 := css_asap7

# Layout flow of one level, in the stock flow's make with the level's config.mk.
# The stock flow starts from the synthesized netlist, copied into its results
# and named old with -o, so that make never asks for its own synthesis.
define flow_level
$(1)_WORK := $(abspath $(BUILD)/$(1))
$(1)_RESULTS := $(abspath $(BUILD)/$(1))/results/$(PLATFORM_$(1))/$(1)/base
$(1)_FLOW = $$(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$$($(1)_WORK) NUM_CORES=$(FLOW_CORES) \
	SYNTH_NETLIST_FILES=$$(abspath $$(SYNTH_NETLIST_$(1))) SDC_FILE=$$(abspath $$(SYNTH_SDC_$(1))) \
	$$(if $$(OPENROAD_EXE),OPENROAD_EXE=$$(OPENROAD_EXE)) \
	-o $$($(1)_RESULTS)/1_2_yosys.v -o $$($(1)_RESULTS)/1_2_yosys.sdc

.PHONY: $(1)-place $(1)-check-floorplan $(1)-image
$(1)-place: $(BUILD)/$(1)/placed.def

$(BUILD)/$(1)/placed.def: $$(SYNTH_NETLIST_$(1)) $$(SYNTH_SDC_$(1)) constraints/*.sdc \
		flow/$(1)/config.mk $(LAYOUT_SCRIPTS) $$(if $$(PIN_SOURCE_$(1)),$(BUILD)/$$(PIN_SOURCE_$(1))/placed.def)
	rm -rf $$($(1)_RESULTS) $$($(1)_WORK)/logs $$($(1)_WORK)/reports $$($(1)_WORK)/objects
	mkdir -p $$($(1)_RESULTS)
	cp $$(SYNTH_NETLIST_$(1)) $$($(1)_RESULTS)/1_2_yosys.v
	cp $$(SYNTH_SDC_$(1)) $$($(1)_RESULTS)/1_2_yosys.sdc
	$$($(1)_FLOW) place $$(if $$(PIN_SOURCE_$(1)),PIN_PLACEMENT_FILE=$$($$(PIN_SOURCE_$(1))_RESULTS)/3_2_place_iop.tcl)
	$$($(1)_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/placed.tcl RUN_LOG_NAME_STEM=3_7_placed \
		PLACED_DEF=$$(abspath $$@) PLACED_NETLIST=$$($(1)_WORK)/placed.v
	$$($(1)_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/timing.tcl RUN_LOG_NAME_STEM=3_8_timing \
		TIMING_REPORT=$$($(1)_WORK)/placed_timing.rpt

$(1)-check-floorplan: $(BUILD)/$(1)/placed.def
	$$($(1)_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
		LIMITS_FILE=$(CURDIR)/signoff/$(1).limits.toml CHECK_STAGE=floorplan \
		HIER_AREA_FILE=$$(abspath $$(dir $$(SYNTH_NETLIST_$(1))))/hier_area.csv
	$$($(1)_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_placed \
		LIMITS_FILE=$(CURDIR)/signoff/$(1).limits.toml CHECK_STAGE=placed

$(1)-image: doc/images/$(1)_placed.png
doc/images/$(1)_placed.png: $(BUILD)/$(1)/placed.def flow/scripts/image.tcl flow/scripts/png_palette.py
	mkdir -p $$(@D)
	$$($(1)_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/image.tcl RUN_LOG_NAME_STEM=image \
		OPENROAD_EXE=$$(shell command -v openroad) QT_QPA_PLATFORM=offscreen \
		PLACED_DEF=$$(abspath $$<) IMAGE_FILE=$$($(1)_WORK)/placed_full.png
	python3 flow/scripts/png_palette.py $$($(1)_WORK)/placed_full.png $$@

# Picture of the final layout, from the DEF that make signoff judged
.PHONY: $(1)-routed-image
$(1)-routed-image:
	@test -f $(BUILD)/$(1)/final.def || { echo "FAIL: $(BUILD)/$(1)/final.def is missing, run make signoff"; exit 1; }
	$$($(1)_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/image.tcl RUN_LOG_NAME_STEM=routed_image \
		OPENROAD_EXE=$$(shell command -v openroad) QT_QPA_PLATFORM=offscreen \
		PLACED_DEF=$$(abspath $(BUILD)/$(1)/final.def) IMAGE_FILE=$$($(1)_WORK)/routed_full.png
	python3 flow/scripts/png_palette.py $$($(1)_WORK)/routed_full.png doc/images/$(1)_routed.png
endef
$(foreach level,$(LEVELS),$(eval $(call flow_level,$(level))))

place: $(addsuffix -place,$(LEVELS))
check-floorplan: $(addsuffix -check-floorplan,$(LEVELS))
images: $(addsuffix -image,$(LEVELS))
routed-images: $(addsuffix -routed-image,$(LEVELS))

# Three flops per protected bit, in the synthesized and the placed netlist, and the three copies of each bit at
# least 10 um apart in the placed layout
TMR_NETLIST ?= $(BUILD)/css_ihp/placed.v
TMR_LAYOUT ?= $(BUILD)/css_ihp/placed.def

check-tmr: $(SYNTH_NETLIST_css_ihp) $(TMR_LAYOUT)
	python3 scripts/count_tmr.py $(SYNTH_NETLIST_css_ihp) --reference $(dir $(SYNTH_NETLIST_css_ihp))registers.tsv
	python3 scripts/count_tmr.py $(TMR_NETLIST) --reference $(SYNTH_NETLIST_css_ihp)
	python3 scripts/check_tmr_spacing.py $(TMR_LAYOUT) --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef

# css_ihp's layer values with the kit's via resistance and sign-off's corner factors, and the same file seen to
# fail on a copy of the platform's values that lacks one layer
LAYER_RC_FACTORS := $(shell sed -n 's/^export WIRE_CAP_FACTORS = //p' flow/css_ihp/config.mk)
LAYER_RC_RUN = PLATFORM_DIR=$(1) TECH_LEF=$(IHP_PLATFORM)/lef/sg13g2_tech.lef WIRE_CAP_FACTORS="$(LAYER_RC_FACTORS)" \
	LAYER_RC_SLOW_LIB=$(IHP_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	LAYER_RC_FAST_LIB=$(IHP_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(OPENROAD_EXE) -no_splash -exit scripts/layer_rc_check.tcl

.PHONY: check-layer-rc check-layer-rc-fault
check-layer-rc:
	$(call LAYER_RC_RUN,$(IHP_PLATFORM))

check-layer-rc-fault:
	mkdir -p $(BUILD)/layer_rc
	grep -v 'layer Metal3' $(IHP_PLATFORM)/setRC.tcl > $(BUILD)/layer_rc/setRC.tcl
	! $(call LAYER_RC_RUN,$(abspath $(BUILD)/layer_rc)) > $(BUILD)/layer_rc/fault.log 2>&1
	grep -q 'ihp_layer_rc: scaled 6 lines' $(BUILD)/layer_rc/fault.log

# Upset injection on the IHP RTL, with the bench's patched copy
.PHONY: upset
upset: $(BENCH_SRC)/applied
	$(BENCH_SRC)/tests/upset/run.sh

# The resend test seen to fail with a compute reset two hclk cycles shorter than the IHP resend length
.PHONY: upset-resend-fault
upset-resend-fault: $(BENCH_SRC)/applied
	! UPSET_BUILD=$(BUILD)/upset_resend_fault $(BENCH_SRC)/tests/upset/run.sh --test resend --resend-short 2 \
		> $(BUILD)/upset_resend_fault.log 2>&1
	grep -q "COEF\[0\] write in the first cycle after the release answered OKAY" $(BUILD)/upset_resend_fault.log
	@echo "upset-resend-fault: the resend test failed with the shorter reset, as it must"

# The stages test seen to fail on IHP's product package with the coefficient stages' reload turned off, as on
# ASAP7, where a flipped stage then holds its wrong value
UPSET_RELOAD_FAULT := $(BUILD)/upset_reload_fault

.PHONY: upset-reload-fault
upset-reload-fault: $(BENCH_SRC)/applied
	mkdir -p $(UPSET_RELOAD_FAULT)
	sed "s/COEFFICIENT_RELOAD = 1'b1;/COEFFICIENT_RELOAD = 1'b0;/" rtl/product/ihp_pkg.sv > $(UPSET_RELOAD_FAULT)/ihp_pkg.sv
	grep -q "COEFFICIENT_RELOAD = 1'b0;" $(UPSET_RELOAD_FAULT)/ihp_pkg.sv
	! UPSET_BUILD=$(UPSET_RELOAD_FAULT) $(BENCH_SRC)/tests/upset/run.sh --test stages --package $(UPSET_RELOAD_FAULT)/ihp_pkg.sv \
		> $(UPSET_RELOAD_FAULT).log 2>&1
	grep -q "still differs from the shadow set" $(UPSET_RELOAD_FAULT).log
	@echo "upset-reload-fault: the stages test failed without the reload, as it must"

# Feed points of the SoC's supply in each level's [power] table, held to a layout's top straps. The table is
# written from the routed DEF by scripts/power_sources.py --write, and the placed DEF has the same grid.
POWER_DEF_css_asap7 ?= $(BUILD)/css_asap7/placed.def
POWER_DEF_css_ihp ?= $(BUILD)/css_ihp/placed.def
POWER_DEF_css_asap7_1180 ?= $(BUILD)/css_asap7_1180/placed.def

.PHONY: check-power-sources $(addprefix check-power-sources-,$(LEVELS)) check-power-sources-fault
check-power-sources: $(addprefix check-power-sources-,$(LEVELS)) check-power-sources-fault

$(addprefix check-power-sources-,$(LEVELS)): check-power-sources-%: $(BUILD)/%/placed.def
	python3 scripts/power_sources.py --level $* --def $(POWER_DEF_$*) --check

# The check seen to fail, on a copy of the ASAP7 layout without one of its VDD straps on M9
check-power-sources-fault: $(BUILD)/css_asap7/placed.def
	mkdir -p $(BUILD)/power_sources
	awk '/^    - VDD \(/ {vdd = 1} /^    - VSS \(/ {vdd = 0} vdd && !cut && / NEW M9 .* STRIPE / {cut = 1; next} \
		{print} END {exit !cut}' $(POWER_DEF_css_asap7) > $(BUILD)/power_sources/strap_removed.def
	! python3 scripts/power_sources.py --level css_asap7 --def $(BUILD)/power_sources/strap_removed.def --check

# Size table of the plan, written from both synthesized netlists by scripts/unit_sizes.py --write, with the
# areas of the IHP Liberty that synthesis reads
UNIT_SIZES = python3 scripts/unit_sizes.py --asap7 $(dir $(SYNTH_NETLIST_css_asap7)) \
	--ihp $(dir $(SYNTH_NETLIST_css_ihp)) --liberty $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

.PHONY: check-unit-sizes check-unit-sizes-fault
check-unit-sizes: $(SYNTH_NETLIST_css_asap7) $(SYNTH_NETLIST_css_ihp) check-unit-sizes-fault
	$(UNIT_SIZES) --check

# The check seen to fail, on a copy of the plan with the table's first figure changed
check-unit-sizes-fault: $(SYNTH_NETLIST_css_asap7) $(SYNTH_NETLIST_css_ihp)
	mkdir -p $(BUILD)/unit_sizes
	awk 'table && !changed && /^     - [0-9]/ {print "     - 1"; changed = 1; next} \
		/^\.\. Table written by scripts\/unit_sizes\.py/ {table = 1} {print} END {exit !changed}' \
		doc/plan.rst > $(BUILD)/unit_sizes/plan.rst
	! $(UNIT_SIZES) --check --plan $(BUILD)/unit_sizes/plan.rst

# The layout part of CI: every level placed and checked, two at a time
checks: check-floorplan check-tmr check-power-sources check-dropin check-dropin-fault check-unit-sizes \
	check-layer-rc check-layer-rc-fault

# Continuous integration: model, bench, coverage and mutants, placement and its checks, equivalence of the
# placed netlist and the early sign-off of each level. Each step leaves a mark in build/ci/passed,
# and the summary counts the marks, so one failing step does not hide the others.
CI_OUT := $(BUILD)/ci
CI_JOBS ?= 3
CI_STEPS := model upset bench place $(foreach level,$(LEVELS),function-$(level) equivalence-$(level) early-$(level)) flow

.PHONY: ci ci-steps ci-summary $(addprefix ci-,$(CI_STEPS))
ci:
	rm -rf $(CI_OUT)
	mkdir -p $(CI_OUT)/passed
	$(MAKE) tools-present
	$(MAKE) bench-src
	-$(MAKE) -k -j4 ci-steps
	$(MAKE) ci-summary

ci-steps: $(addprefix ci-,$(CI_STEPS))

ci-summary:
	@passed=$$(ls $(CI_OUT)/passed | wc -l); failed=$$(( $(words $(CI_STEPS)) - passed )); \
	for step in $(CI_STEPS); do [ -e $(CI_OUT)/passed/$$step ] || echo "failed step: $$step"; done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

ci-model:
	python3 model/gen_tables.py --check
	python3 model/gen_vectors.py --check
	python3 model/test_model.py > $(CI_OUT)/model.log 2>&1 || { tail -30 $(CI_OUT)/model.log; exit 1; }
	touch $(CI_OUT)/passed/model

ci-upset:
	$(MAKE) upset
	touch $(CI_OUT)/passed/upset

ci-bench:
	$(MAKE) bench bench-long bench-fault bench-reset-fault bench-saturation-fault
	touch $(CI_OUT)/passed/bench

# Placement of every level, two at a time. The step itself always ends, so that equivalence and the early
# sign-off of each level placed go on when another level or a layout check fails. Each of them fails on its own
# where its level has no placed DEF.
ci-place:
	-$(MAKE) -k -j2 place
	@missing=0; for level in $(LEVELS); do \
		test -f $(BUILD)/$$level/placed.def || { echo "not placed: $$level"; missing=1; }; \
	done; [ $$missing -eq 1 ] || touch $(CI_OUT)/passed/place

ci-flow: ci-place
	$(MAKE) -j2 checks
	touch $(CI_OUT)/passed/flow

define ci_level
ci-function-$(1): $(BENCH_SRC)/applied
	signoff run signoff/$(1).toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_OUT)/function_$(1)
	touch $(CI_OUT)/passed/function-$(1)

ci-equivalence-$(1): ci-place
	$(MAKE) equivalence-$(1) EQ_NETLIST_$(1)=$(BUILD)/$(1)/placed.v EQ_SCAN=1
	touch $(CI_OUT)/passed/equivalence-$(1)

ci-early-$(1): ci-place
	signoff run signoff/$(1).toml --early $(BUILD)/$(1)/placed.def --out $(CI_OUT)/early_$(1)
	touch $(CI_OUT)/passed/early-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call ci_level,$(level))))

# Clock tree, global and detailed routing with antenna repair, filler cells, metal fill and GDS of each
# level, in the stock flow's folder of its placement. The stock flow keeps a database of each stage.
# The stages that come before are named old with -o, so that a later stage never runs them again.
ROUTE_CORES ?= 4
TIMING_CORNERS := slow fast typical

# Fill layers left to the SoC
FILL_DROP_css_ihp := TopMetal2

define route_level
$(1)_ROUTE_FLOW = $$($(1)_FLOW) NUM_CORES=$(ROUTE_CORES) -o $$($(1)_RESULTS)/3_place.odb -o $$($(1)_RESULTS)/3_place.sdc

# Functional-mode timing of a saved stage at each corner, in a session of its own
$(1)_STAGE_TIMING = for corner in $(TIMING_CORNERS); do \
	$$($(1)_ROUTE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/stage_timing.tcl RUN_LOG_NAME_STEM=$$$${stage}_timing_$$$$corner \
		TIMING_STAGE=$$$$stage TIMING_CORNER=$$$$corner TIMING_REPORT=$$($(1)_WORK)/$$$${stage}_timing_$$$$corner.rpt || exit 1; \
	done

.PHONY: $(1)-route $(1)-gds
$(1)-route: $$($(1)_RESULTS)/5_route.odb

$$($(1)_RESULTS)/5_route.odb: $(BUILD)/$(1)/placed.def flow/$(1)/config.mk $(LAYOUT_SCRIPTS)
	$$($(1)_ROUTE_FLOW) clean_finish clean_route clean_cts
	$$($(1)_ROUTE_FLOW) cts
	stage=4_cts; $$($(1)_STAGE_TIMING)
	$$($(1)_ROUTE_FLOW) grt
	stage=5_1_grt; $$($(1)_STAGE_TIMING)
	$$($(1)_ROUTE_FLOW) route
	stage=5_route; $$($(1)_STAGE_TIMING)

$(1)-gds: $(BUILD)/$(1)/$(1).gds

$(BUILD)/$(1)/$(1).gds: $$($(1)_RESULTS)/5_route.odb flow/scripts/fill_rules.py
	$$(if $$(FILL_DROP_$(1)),python3 flow/scripts/fill_rules.py $(FLOW_HOME)/platforms/$(PLATFORM_$(1))/fill.json \
		$$($(1)_WORK)/fill_rules.json --drop $$(FILL_DROP_$(1)))
	$$($(1)_ROUTE_FLOW) clean_finish
	$$($(1)_ROUTE_FLOW) -o $$($(1)_RESULTS)/5_route.odb -o $$($(1)_RESULTS)/5_route.sdc finish
	stage=6_final; $$($(1)_STAGE_TIMING)
	cp $$($(1)_RESULTS)/6_final.def $(BUILD)/$(1)/final.def
	cp $$($(1)_RESULTS)/6_final.v $(BUILD)/$(1)/final.v
	cp $$($(1)_RESULTS)/6_final.gds $$@
endef
$(foreach level,$(LEVELS),$(eval $(call route_level,$(level))))

# Sign-off's names of the extraction corners
SIGNOFF_CORNER_css_asap7_slow := SS
SIGNOFF_CORNER_css_asap7_fast := FF
SIGNOFF_CORNER_css_asap7_1180_slow := SS
SIGNOFF_CORNER_css_asap7_1180_fast := FF
SIGNOFF_CORNER_css_ihp_slow := slow_1p08V_125C
SIGNOFF_CORNER_css_ihp_fast := fast_1p32V_m40C

# Setup repair of a routed layout on sign-off's extracted wires, in two rounds, each a flow variant of its own.
# Sign-off extracts the layout that a round starts from, flow/scripts/eco.tcl repairs on those wires, legalizes
# and routes what it changed and writes 6_1_fill.odb, and the stock flow's final report and GDS follow. The first
# round starts from the level's GDS stage, the second from the first, whose new wires sign-off then knows. The
# second round's layout then stands in for the final one. The Vt recovery of both ASAP7 levels starts from the
# ECO's layout. Routing leaves a few scan shift paths of css_asap7 a few ps short of hold, and the grade a few ps
# short of setup too. Each margin is in the unit of its level's constraints, ns on IHP and ps on ASAP7.
ECO_LEVELS := css_ihp css_asap7_1180 css_asap7
ECO_SETUP_MARGIN_css_ihp ?= 0.03
ECO_SETUP_MARGIN_css_asap7_1180 ?= 5
ECO_SETUP_MARGIN_css_asap7 ?= 10
ECO_SIGNOFF_JOBS ?= 4

# One round of level $(1) from the 6_final files of variant $(2) to those of variant $(3)
define eco_round
	sed -e 's|^def = .*|def = "$$($(1)_VARIANTS)/$(2)/6_final.def"|' \
		-e 's|^gds = .*|gds = "$$($(1)_VARIANTS)/$(2)/6_final.gds"|' \
		signoff/$(1).toml > $$($(1)_WORK)/$(3)_wires.toml
	signoff run $$($(1)_WORK)/$(3)_wires.toml --only parasitics -j $(ECO_SIGNOFF_JOBS) \
		--out $$($(1)_WORK)/$(3)_wires > $$($(1)_WORK)/$(3)_wires.log 2>&1 || { tail -5 $$($(1)_WORK)/$(3)_wires.log; exit 1; }
	rm -rf $$($(1)_VARIANTS)/$(3)
	mkdir -p $$($(1)_VARIANTS)/$(3)
	$$($(1)_ROUTE_FLOW) FLOW_VARIANT=$(3) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
		ECO_SOURCE_DB=$$($(1)_VARIANTS)/$(2)/6_final.odb ECO_SOURCE_SDC=$$($(1)_VARIANTS)/$(2)/6_final.sdc \
		ECO_SPEF_SLOW=$$($(1)_WORK)/$(3)_wires/parasitics/$(SIGNOFF_CORNER_$(1)_slow).spef \
		ECO_SPEF_FAST=$$($(1)_WORK)/$(3)_wires/parasitics/$(SIGNOFF_CORNER_$(1)_fast).spef \
		ECO_SETUP_MARGIN=$$(ECO_SETUP_MARGIN_$(1))
	$$($(1)_ROUTE_FLOW) FLOW_VARIANT=$(3) do-6_report
	$$($(1)_ROUTE_FLOW) FLOW_VARIANT=$(3) do-gds
	cp $$($(1)_VARIANTS)/$(3)/6_1_fill.sdc $$($(1)_VARIANTS)/$(3)/6_final.sdc
endef

# Layout, netlist and GDS of a finished variant $(2) of level $(1) as the level's final files
define final_files
	cp $$($(1)_VARIANTS)/$(2)/6_final.def $(BUILD)/$(1)/final.def
	cp $$($(1)_VARIANTS)/$(2)/6_final.v $(BUILD)/$(1)/final.v
	cp $$($(1)_VARIANTS)/$(2)/6_final.gds $(BUILD)/$(1)/$(1).gds
endef

define variants_level
$(1)_VARIANTS := $$($(1)_WORK)/results/$(PLATFORM_$(1))/$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call variants_level,$(level))))

define eco_level
$(1)_ECO_RESULTS := $$($(1)_VARIANTS)/eco

.PHONY: $(1)-eco
$(1)-eco: $$($(1)_ECO_RESULTS)/6_final.gds

$$($(1)_ECO_RESULTS)/6_final.gds: $$($(1)_RESULTS)/5_route.odb flow/scripts/eco.tcl flow/scripts/route_check.tcl \
		| $(BUILD)/$(1)/$(1).gds
	$(call eco_round,$(1),base,eco_1)
	$(call eco_round,$(1),eco_1,eco)
	$$($(1)_ROUTE_FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/scripts/route_check.tcl \
		RUN_LOG_NAME_STEM=6_final_check CHECK_STAGE=6_final
	for corner in $(TIMING_CORNERS); do \
		$$($(1)_ROUTE_FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/scripts/stage_timing.tcl \
			RUN_LOG_NAME_STEM=6_final_timing_$$$$corner TIMING_STAGE=6_final TIMING_CORNER=$$$$corner \
			TIMING_REPORT=$$($(1)_WORK)/eco_timing_$$$$corner.rpt || exit 1; \
	done
	# Each round against the layout it started from, since a cell that the first round resized and the second
	# sized back keeps its master but not its place
	python3 scripts/compare_def.py $$($(1)_RESULTS)/6_final.def $$($(1)_VARIANTS)/eco_1/6_final.def \
		> $$($(1)_WORK)/eco_1_cells.txt || { tail -1 $$($(1)_WORK)/eco_1_cells.txt; exit 1; }
	python3 scripts/compare_def.py $$($(1)_VARIANTS)/eco_1/6_final.def $$($(1)_ECO_RESULTS)/6_final.def \
		> $$($(1)_WORK)/eco_cells.txt || { tail -1 $$($(1)_WORK)/eco_cells.txt; exit 1; }
	tail -q -n 1 $$($(1)_WORK)/eco_1_cells.txt $$($(1)_WORK)/eco_cells.txt
	$(call final_files,$(1),eco)
endef
$(foreach level,$(ECO_LEVELS),$(eval $(call eco_level,$(level))))

# Vt recovery of a routed ASAP7 layout on sign-off's extracted wires, in a flow variant of its own. Sign-off
# extracts the layout that the recovery starts from (VT_FROM_<level>: the routed one, or an ECO's),
# flow/scripts/vt_recovery.tcl swaps LVT and SLVT cells for their RVT or LVT twins wherever setup and hold keep
# their margins at both corners, and the stock flow's final report and GDS follow. The twins share their
# footprint, so nothing is placed or routed again. The setup margin is in ps, as is the flow's hold margin, and
# equal to it on css_asap7. The recovery times on sign-off's own extraction, which agreed with sign-off within 5 ps, and
# pessimistically, on the routed layout. The flow's own final report extracts the wires afresh and reads paths
# through long, heavily loaded nets up to 20 ps lower, so it can show a small miss that sign-off doesn't.
ASAP7_LEVELS := css_asap7 css_asap7_1180
VT_FROM_css_asap7 := eco
VT_FROM_css_asap7_1180 := eco
VT_SETUP_MARGIN ?= 10
# The grade's routed ECO closes setup to 5 ps, and a cell on a path under the recovery's margin cannot step back, so
# the grade recovers to the ECO's margin
VT_SETUP_MARGIN_css_asap7_1180 ?= $(ECO_SETUP_MARGIN_css_asap7_1180)
VT_BATCH_SIZE ?= 2000
# A batch that misses a margin is halved down to this size, and the cells of a missed batch of this size are not
# tried again
VT_MIN_BATCH ?= 1
VT_SIGNOFF_JOBS ?= 4

define vt_level
$(1)_VT_RESULTS := $$($(1)_VARIANTS)/vt
$(1)_VT_START := $$($(1)_VARIANTS)/$(VT_FROM_$(1))

.PHONY: $(1)-vt $(1)-vt-fault
$(1)-vt: $$($(1)_VT_RESULTS)/6_final.gds

$$($(1)_VT_RESULTS)/6_final.gds: $$($(1)_RESULTS)/5_route.odb flow/scripts/vt_recovery.tcl flow/scripts/route_check.tcl \
		$$(if $$(filter base,$(VT_FROM_$(1))),,$$($(1)_VT_START)/6_final.gds) \
		| $$(if $$(filter base,$(VT_FROM_$(1))),$(BUILD)/$(1)/$(1).gds)
	sed -e 's|^def = .*|def = "$$($(1)_VT_START)/6_final.def"|' \
		-e 's|^gds = .*|gds = "$$($(1)_VT_START)/6_final.gds"|' \
		signoff/$(1).toml > $$($(1)_WORK)/vt_wires.toml
	signoff run $$($(1)_WORK)/vt_wires.toml --only parasitics -j $(VT_SIGNOFF_JOBS) \
		--out $$($(1)_WORK)/vt_wires > $$($(1)_WORK)/vt_wires.log 2>&1 || { tail -5 $$($(1)_WORK)/vt_wires.log; exit 1; }
	rm -rf $$($(1)_VT_RESULTS)
	mkdir -p $$($(1)_VT_RESULTS)
	$$($(1)_ROUTE_FLOW) FLOW_VARIANT=vt run RUN_SCRIPT=$(CURDIR)/flow/scripts/vt_recovery.tcl RUN_LOG_NAME_STEM=6_0_vt \
		VT_SOURCE_DB=$$($(1)_VT_START)/6_final.odb VT_SOURCE_SDC=$$($(1)_VT_START)/6_final.sdc \
		VT_SPEF_SLOW=$$($(1)_WORK)/vt_wires/parasitics/SS.spef VT_SPEF_FAST=$$($(1)_WORK)/vt_wires/parasitics/FF.spef \
		VT_SETUP_MARGIN=$$(or $$(VT_SETUP_MARGIN_$(1)),$(VT_SETUP_MARGIN)) VT_BATCH_SIZE=$(VT_BATCH_SIZE) \
		VT_MIN_BATCH=$(VT_MIN_BATCH)
	$$($(1)_ROUTE_FLOW) FLOW_VARIANT=vt do-6_report
	$$($(1)_ROUTE_FLOW) FLOW_VARIANT=vt do-gds
	cp $$($(1)_VT_RESULTS)/6_1_fill.sdc $$($(1)_VT_RESULTS)/6_final.sdc
	for corner in $(TIMING_CORNERS); do \
		$$($(1)_ROUTE_FLOW) FLOW_VARIANT=vt run RUN_SCRIPT=$(CURDIR)/flow/scripts/stage_timing.tcl \
			RUN_LOG_NAME_STEM=6_final_timing_$$$$corner TIMING_STAGE=6_final TIMING_CORNER=$$$$corner \
			TIMING_REPORT=$$($(1)_WORK)/vt_timing_$$$$corner.rpt || exit 1; \
	done
	$$($(1)_ROUTE_FLOW) FLOW_VARIANT=vt run RUN_SCRIPT=$(CURDIR)/flow/scripts/route_check.tcl \
		RUN_LOG_NAME_STEM=6_final_check CHECK_STAGE=6_final
	python3 scripts/compare_def.py --vt-twins $$($(1)_VT_START)/6_final.def $$($(1)_VT_RESULTS)/6_final.def \
		> $$($(1)_WORK)/vt_cells.txt || { tail -1 $$($(1)_WORK)/vt_cells.txt; exit 1; }
	tail -1 $$($(1)_WORK)/vt_cells.txt
	$(call final_files,$(1),vt)

# The twin check seen to fail, on a copy of the recovered DEF with one cell resized
$(1)-vt-fault:
	mkdir -p $$($(1)_WORK)/vt_fault
	awk '/^COMPONENTS/ {inside = 1} inside && !done && $$$$1 == "-" && $$$$2 !~ /^FILLER/ && $$$$3 ~ /x1_ASAP7_75t_R$$$$/ \
		{sub(/x1_ASAP7_75t_R /, "x2_ASAP7_75t_R "); done = 1} {print} END {exit !done}' \
		$$($(1)_VT_RESULTS)/6_final.def > $$($(1)_WORK)/vt_fault/resized.def
	! python3 scripts/compare_def.py --vt-twins $$($(1)_VT_START)/6_final.def $$($(1)_WORK)/vt_fault/resized.def \
		> $$($(1)_WORK)/vt_fault/cells.txt
	tail -1 $$($(1)_WORK)/vt_fault/cells.txt

# Vt-mix report of the hand-off: the mix by count and area and the leakage at the typical corner, of the whole
# level and of each unit, with each engine's step loop apart from the rest of it, before and after Vt recovery
VT_REPORT_$(1) := $(BUILD)/$(1)/vt_mix.txt
$(1)_VT_MIX := $$($(1)_WORK)/vt_mix

.PHONY: vt-report-$(1)
vt-report-$(1):
	@for variant in $(VT_FROM_$(1)) vt; do \
		test -f $$($(1)_VARIANTS)/$$$$variant/6_final.odb || \
			{ echo "FAIL: $$($(1)_VARIANTS)/$$$$variant/6_final.odb is missing, run make $(1)-vt"; exit 1; }; \
	done
	rm -rf $$($(1)_VT_MIX)
	mkdir -p $$($(1)_VT_MIX) $$(dir $$(VT_REPORT_$(1)))
	for variant in $(VT_FROM_$(1)) vt; do \
		$$($(1)_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/vt_mix.tcl LOG_DIR=$$($(1)_VT_MIX) RUN_LOG_NAME_STEM=$$$$variant \
			VT_MIX_ODB=$$($(1)_VARIANTS)/$$$$variant/6_final.odb VT_MIX_FIGURES=$$($(1)_VT_MIX)/$$$$variant.tsv \
			> /dev/null || { tail -20 $$($(1)_VT_MIX)/$$$$variant.log; exit 1; }; \
	done
	python3 scripts/vt_mix.py --level $(1) --before $$($(1)_VT_MIX)/$(VT_FROM_$(1)).tsv --after $$($(1)_VT_MIX)/vt.tsv \
		--changes $$($(1)_WORK)/reports/$(PLATFORM_$(1))/$(1)/vt/vt_changes.rpt \
		--label-before "the layout before Vt recovery, $$($(1)_VARIANTS)/$(VT_FROM_$(1))/6_final.odb" \
		--label-after "the layout after Vt recovery, $$($(1)_VARIANTS)/vt/6_final.odb" > $$(VT_REPORT_$(1))
	cat $$(VT_REPORT_$(1))
endef
$(foreach level,$(ASAP7_LEVELS),$(eval $(call vt_level,$(level))))

# The names that the 1.0625 GHz part's targets had before the speed grade joined
.PHONY: vt-report
vt-report: vt-report-css_asap7
VT_REPORT := $(VT_REPORT_css_asap7)

.PHONY: route gds
route: $(addsuffix -route,$(LEVELS))
gds: $(addsuffix -gds,$(LEVELS))

# Hand-off views and their checks
include scripts/views.mk

# Power by class, unit and register group, from each level's power run on the bench's workload: by default the
# level's last whole sign-off run, or any run of the power check named by POWER_RUN_<level>
define power_breakdown_level
POWER_RUN_$(1) ?= $$(SIGNOFF_OUT)/$(1)

.PHONY: power-breakdown-$(1)
power-breakdown-$(1):
	python3 scripts/power_breakdown.py $$(POWER_RUN_$(1)) $(BUILD)/$(1)/power_breakdown
endef
$(foreach level,$(LEVELS),$(eval $(call power_breakdown_level,$(level))))

# The breakdown seen to fail on a copy of css_ihp's run whose instance table lost its second half, so that the
# units no longer add up to the run's power
POWER_BREAKDOWN_FAULT := $(BUILD)/power_breakdown_fault

.PHONY: power-breakdown power-breakdown-fault
power-breakdown: $(addprefix power-breakdown-,$(LEVELS))

power-breakdown-fault:
	rm -rf $(POWER_BREAKDOWN_FAULT)
	mkdir -p $(POWER_BREAKDOWN_FAULT)/run/power
	for item in report.json layout activity; do ln -s $(abspath $(POWER_RUN_css_ihp))/$$item $(POWER_BREAKDOWN_FAULT)/run/$$item; done
	lines=$$(wc -l < $(POWER_RUN_css_ihp)/power/instances.tsv); \
		head -n $$((lines / 2)) $(POWER_RUN_css_ihp)/power/instances.tsv > $(POWER_BREAKDOWN_FAULT)/run/power/instances.tsv
	! python3 scripts/power_breakdown.py $(POWER_BREAKDOWN_FAULT)/run $(POWER_BREAKDOWN_FAULT)/out > $(POWER_BREAKDOWN_FAULT)/fault.log
	grep -q "^FAIL: instances sum to" $(POWER_BREAKDOWN_FAULT)/fault.log
	@echo "power-breakdown-fault: the half table failed the breakdown, as it must"

# Sign-off of every level from a clean checkout. Each level is synthesized and laid out to GDS with its last stage
# (the timing ECO and Vt recovery on ASAP7, the timing ECO on IHP), and then judged by a whole run of the sign-off command. css_asap7 is
# placed first, since the speed grade takes its pins from it, and then the three levels are laid out side by side.
# A lock lets one whole run go at a time, since together they would not fit in memory. The project's own checks,
# the hand-off views with their checks, the drop-in checks of the speed grade and the clock report follow on the
# final netlists and routed databases, with the whole runs' extraction. It takes hours and is not part of CI. Each
# part runs even when another fails. A level's run counts as passed only on SIGNOFF PASS; a level in
# SIGNOFF_OPEN_LEVELS counts as open on SIGNOFF OPEN, and a release leaves its whole run out. The summary gives each
# verdict and counts the parts. The whole runs write their figures into runs/signoff.csv (--record), and a release
# compares with that record: SIGNOFF_RUN_FLAGS=--release, after the recorded run's file is committed.
SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_JOBS ?= 6
SIGNOFF_RUN_FLAGS ?= --record
# css_ihp misses the size check, which tb/pending lists
SIGNOFF_OPEN_LEVELS := css_ihp
SIGNOFF_LAYOUT_css_asap7 := css_asap7-vt
SIGNOFF_LAYOUT_css_ihp := css_ihp-eco
SIGNOFF_LAYOUT_css_asap7_1180 := css_asap7_1180-vt
SIGNOFF_LEVELS := $(LEVELS)
SIGNOFF_OWN := upset check-tmr check-power-sources $(foreach level,$(LEVELS),scan-flush-$(level) xcheck-$(level) xcheck-netlist-$(level) \
	targets-$(level)) targets-vt-fault views check-views-fault check-dropin check-dropin-views check-dropin-views-fault \
	clock-report power-breakdown power-breakdown-fault upset-reload-fault
SIGNOFF_STEPS := $(addprefix run-,$(SIGNOFF_LEVELS)) $(SIGNOFF_OWN)
FINAL_INPUTS := TMR_NETLIST=$(BUILD)/css_ihp/final.v TMR_LAYOUT=$(BUILD)/css_ihp/final.def TARGETS_CLOCKS=6_final \
	TARGETS_ROUTED_css_ihp=$(css_ihp_ECO_RESULTS) TARGETS_ROUTED_css_asap7=$(css_asap7_VT_RESULTS) \
	TARGETS_ROUTED_css_asap7_1180=$(css_asap7_1180_VT_RESULTS) \
	CLOCK_REPORT_DB_css_asap7=$(css_asap7_VT_RESULTS)/6_final.odb CLOCK_REPORT_DB_css_ihp=$(css_ihp_ECO_RESULTS)/6_final.odb \
	CLOCK_REPORT_DB_css_asap7_1180=$(css_asap7_1180_VT_RESULTS)/6_final.odb \
	DROPIN_DEF_css_asap7=$(BUILD)/css_asap7/final.def DROPIN_DEF_css_asap7_1180=$(BUILD)/css_asap7_1180/final.def \
	$(foreach level,$(LEVELS),SCAN_NETLIST_$(level)=$(BUILD)/$(level)/final.v XCHECK_NETLIST_$(level)=$(BUILD)/$(level)/final.v \
	POWER_DEF_$(level)=$(BUILD)/$(level)/final.def VIEWS_PARASITICS_$(level)=$(SIGNOFF_OUT)/$(level)/parasitics)
SIGNOFF_OWN_JOBS ?= 3

.PHONY: signoff signoff-summary $(addprefix signoff-,$(SIGNOFF_STEPS)) $(addprefix signoff-level-,$(SIGNOFF_LEVELS))
signoff:
	rm -rf $(SIGNOFF_OUT)
	mkdir -p $(SIGNOFF_OUT)/passed $(SIGNOFF_OUT)/open
	$(MAKE) bench-src
	-$(MAKE) css_asap7-place
	-$(MAKE) -k -j3 $(addprefix signoff-level-,$(SIGNOFF_LEVELS))
	-$(MAKE) -k -j$(SIGNOFF_OWN_JOBS) $(addprefix signoff-,$(SIGNOFF_OWN))
	$(MAKE) signoff-summary

define signoff_level
signoff-level-$(1):
	$(MAKE) $(SIGNOFF_LAYOUT_$(1))
	$(MAKE) signoff-run-$(1)

ifneq ($(and $(filter $(1),$(SIGNOFF_OPEN_LEVELS)),$(filter --release,$(SIGNOFF_RUN_FLAGS))),)
signoff-run-$(1):
	mkdir -p $(SIGNOFF_OUT)/open
	echo "not released: the level's open items stand in tb/pending" | tee $(SIGNOFF_OUT)/$(1).log
	touch $(SIGNOFF_OUT)/open/run-$(1)
else
signoff-run-$(1): $(BENCH_SRC)/applied
	mkdir -p $(SIGNOFF_OUT)/passed $(SIGNOFF_OUT)/open
	flock $(SIGNOFF_OUT)/whole_run.lock signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RUN_FLAGS) --out $(SIGNOFF_OUT)/$(1) > $(SIGNOFF_OUT)/$(1).log 2>&1; \
	verdict=$$$$(tail -1 $(SIGNOFF_OUT)/$(1).log); echo "$$$$verdict"; \
	case "$$$$verdict" in \
		"SIGNOFF PASS "*) touch $(SIGNOFF_OUT)/passed/run-$(1);; \
		"SIGNOFF OPEN "*) $(if $(filter $(1),$(SIGNOFF_OPEN_LEVELS)),touch $(SIGNOFF_OUT)/open/run-$(1),exit 1);; \
		*) exit 1;; \
	esac
endif
endef
$(foreach level,$(SIGNOFF_LEVELS),$(eval $(call signoff_level,$(level))))

$(addprefix signoff-,$(SIGNOFF_OWN)):
	$(MAKE) $(patsubst signoff-%,%,$@) $(FINAL_INPUTS) > $(SIGNOFF_OUT)/$(patsubst signoff-%,%,$@).log 2>&1 \
		|| { tail -20 $(SIGNOFF_OUT)/$(patsubst signoff-%,%,$@).log; exit 1; }
	mkdir -p $(SIGNOFF_OUT)/passed
	touch $(SIGNOFF_OUT)/passed/$(patsubst signoff-%,%,$@)

# Parts that read what another part wrote
signoff-targets-vt-fault: signoff-targets-css_asap7
signoff-check-views-fault: signoff-views
signoff-check-dropin-views: signoff-views
signoff-check-dropin-views-fault: signoff-views

signoff-summary:
	@for level in $(SIGNOFF_LEVELS); do \
		if [ -f $(SIGNOFF_OUT)/$$level.log ]; then \
			verdict=$$(grep '^SIGNOFF ' $(SIGNOFF_OUT)/$$level.log | tail -1); echo "$$level: $${verdict:-no verdict}"; \
		else echo "$$level: no run"; fi; \
	done; \
	passed=$$(ls $(SIGNOFF_OUT)/passed | wc -l); open=$$(ls $(SIGNOFF_OUT)/open 2>/dev/null | wc -l); \
	failed=$$(( $(words $(SIGNOFF_STEPS)) - passed - open )); \
	for step in $(SIGNOFF_STEPS); do [ -e $(SIGNOFF_OUT)/open/$$step ] && echo "open part: $$step"; \
		[ -e $(SIGNOFF_OUT)/passed/$$step ] || [ -e $(SIGNOFF_OUT)/open/$$step ] || echo "failed part: $$step"; done; \
	echo "$$passed passed, $$open open, $$failed failed"; [ $$failed -eq 0 ]

# Clock insertion and skew by region, and the clock latency of the worst setup and hold paths, of a routed
# layout with its extracted wires, in a session a corner. CLOCK_REPORT_DB_<level> names the layout, a database
# of the flow or a DEF, and CLOCK_REPORT_SPEF_<level>_<corner> the wires of each corner, by default those of the
# level's last whole sign-off run. An empty one has the session extract the layout itself.
CLOCK_REPORT_CORNERS ?= slow fast
CLOCK_REPORT_DB_css_asap7 ?= $(css_asap7_RESULTS)/6_final.odb
CLOCK_REPORT_DB_css_ihp ?= $(css_ihp_ECO_RESULTS)/6_final.odb
CLOCK_REPORT_DB_css_asap7_1180 ?= $(css_asap7_1180_VT_RESULTS)/6_final.odb

define clock_report_level
CLOCK_REPORT_SPEF_$(1)_slow ?= $(SIGNOFF_OUT)/$(1)/parasitics/$(SIGNOFF_CORNER_$(1)_slow).spef
CLOCK_REPORT_SPEF_$(1)_fast ?= $(SIGNOFF_OUT)/$(1)/parasitics/$(SIGNOFF_CORNER_$(1)_fast).spef
CLOCK_REPORT_OUT_$(1) ?= $(BUILD)/$(1)

.PHONY: clock-report-$(1)
clock-report-$(1):
	rm -rf $$(CLOCK_REPORT_OUT_$(1))/clock_report $$(CLOCK_REPORT_OUT_$(1))/clock_report_*.txt
	mkdir -p $$(CLOCK_REPORT_OUT_$(1))/clock_report
	for corner in $(CLOCK_REPORT_CORNERS); do \
		$$($(1)_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl \
			LOG_DIR=$$(abspath $$(CLOCK_REPORT_OUT_$(1)))/clock_report RUN_LOG_NAME_STEM=clock_report_$$$$corner \
			CLOCK_REPORT_CORNER=$$$$corner CLOCK_REPORT_DB=$$(abspath $$(CLOCK_REPORT_DB_$(1))) \
			CLOCK_REPORT_SDC=$(CURDIR)/$$(SYNTH_SDC_$(1)) \
			CLOCK_REPORT_SPEF_SLOW=$$(abspath $$(CLOCK_REPORT_SPEF_$(1)_slow)) \
			CLOCK_REPORT_SPEF_FAST=$$(abspath $$(CLOCK_REPORT_SPEF_$(1)_fast)) \
			CLOCK_REPORT_FILE=$$(abspath $$(CLOCK_REPORT_OUT_$(1)))/clock_report_$$$$corner.txt > /dev/null \
			|| { tail -5 $$(CLOCK_REPORT_OUT_$(1))/clock_report/clock_report_$$$$corner.log; exit 1; }; \
	done
	python3 scripts/clock_report.py --level $(1) \
		$$(foreach corner,$(CLOCK_REPORT_CORNERS),$$(CLOCK_REPORT_OUT_$(1))/clock_report_$$(corner).txt) \
		> $$(CLOCK_REPORT_OUT_$(1))/clock_report.rst
	cat $$(CLOCK_REPORT_OUT_$(1))/clock_report.rst
endef
$(foreach level,$(LEVELS),$(eval $(call clock_report_level,$(level))))

# The report seen to fail, each time for its own reason: on IHP's slow-corner wires cut off in mid-file, on the
# same wires without the second half of their nets, on a file that is missing, on the final DEF with the region
# engine_1 emptied of its cells, and in the summary on a report that lost its last line
CLOCK_REPORT_FAULT := $(BUILD)/clock_report_fault
CLOCK_REPORT_FAULT_DEF ?= $(BUILD)/css_ihp/final.def
clock_report_fault = ! $(MAKE) clock-report-css_ihp CLOCK_REPORT_CORNERS=slow CLOCK_REPORT_OUT_css_ihp=$(CLOCK_REPORT_FAULT)/$(1) \
		$(2) > $(CLOCK_REPORT_FAULT)/$(1).log 2>&1 \
	&& grep -h '$(3)' $(CLOCK_REPORT_FAULT)/$(1)/clock_report/clock_report_slow.log \
	|| { echo "clock report on $(1) did not stop with $(3)"; exit 1; }

.PHONY: clock-report clock-report-fault
clock-report: $(addprefix clock-report-,$(LEVELS))

clock-report-fault:
	rm -rf $(CLOCK_REPORT_FAULT)
	mkdir -p $(CLOCK_REPORT_FAULT)
	lines=$$(wc -l < $(CLOCK_REPORT_SPEF_css_ihp_slow)); \
		head -n $$((lines / 2)) $(CLOCK_REPORT_SPEF_css_ihp_slow) > $(CLOCK_REPORT_FAULT)/cut.spef
	lines=$$(wc -l < $(CLOCK_REPORT_SPEF_css_ihp_slow)); \
		awk -v half=$$((lines / 2)) '{print} /^\*END/ && NR > half {exit}' $(CLOCK_REPORT_SPEF_css_ihp_slow) \
		> $(CLOCK_REPORT_FAULT)/half.spef
	awk '/^GROUPS / {groups = 1} groups && /^    - engine_1 / {print "    - engine_1"; skip = 1} \
		skip && / \+ REGION engine_1 ;/ {print "      + REGION engine_1 ;"; skip = 0; found = 1; next} \
		!skip {print} END {exit !found}' $(CLOCK_REPORT_FAULT_DEF) > $(CLOCK_REPORT_FAULT)/empty_region.def
	$(call clock_report_fault,cut,CLOCK_REPORT_SPEF_css_ihp_slow=$(CLOCK_REPORT_FAULT)/cut.spef,FLW-0993)
	$(call clock_report_fault,half,CLOCK_REPORT_SPEF_css_ihp_slow=$(CLOCK_REPORT_FAULT)/half.spef,FLW-0995)
	$(call clock_report_fault,missing,CLOCK_REPORT_SPEF_css_ihp_slow=$(CLOCK_REPORT_FAULT)/missing.spef,FLW-0991)
	$(call clock_report_fault,empty_region,CLOCK_REPORT_DB_css_ihp=$(CLOCK_REPORT_FAULT)/empty_region.def,FLW-0996)
	$(MAKE) clock-report-css_ihp CLOCK_REPORT_CORNERS=slow CLOCK_REPORT_OUT_css_ihp=$(CLOCK_REPORT_FAULT)/good \
		> $(CLOCK_REPORT_FAULT)/good.log 2>&1 || { tail -5 $(CLOCK_REPORT_FAULT)/good.log; exit 1; }
	head -n -1 $(CLOCK_REPORT_FAULT)/good/clock_report_slow.txt > $(CLOCK_REPORT_FAULT)/short_report.txt
	! python3 scripts/clock_report.py --level css_ihp $(CLOCK_REPORT_FAULT)/short_report.txt
