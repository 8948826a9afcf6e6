# The project's own checks of each level: scan shift, four-state reset run, the targets that sign-off does not
# measure and the drop-in check of the speed grade. Included by the Makefile. Apart from the drop-in check, which
# places both ASAP7 levels when their DEFs are missing, none of them builds its inputs: a missing netlist or
# database fails the check, and make place or the clock tree stage makes it.

include tools/owncheck.mk

OWNCHECK := $(BUILD)/owncheck

# The bench and its test cases stay as released. The tests added since stand as patches in eco/, applied in this
# order to a copy, and the design files name the copy's bench. CI and make signoff make the copy before their
# parallel steps, which would otherwise make it side by side and remove each other's.
BENCH_SRC := $(BUILD)/bench/src
BENCH_PATCHES := eco/eco1_tests.patch eco/saturation_tests.patch
BENCH_RELEASED := $(wildcard tb/*.sv tb/*.svh tb/models/*.sv tests/cases/* tests/upset/*)

.PHONY: bench-src
bench-src: $(BENCH_SRC)/applied

$(BENCH_SRC)/applied: $(BENCH_PATCHES) $(BENCH_RELEASED)
	rm -rf $(BENCH_SRC)
	mkdir -p $(BENCH_SRC)
	cp -r tb tests $(BENCH_SRC)/
	for patch in $(BENCH_PATCHES); do \
		patch -s -p1 --fuzz=0 --no-backup-if-mismatch -d $(BENCH_SRC) < $$patch || exit 1; \
	done
	touch $@
OWNCHECK_LEVELS := css_asap7 css_ihp css_asap7_1180
PDK_ROOT ?= /opt/pdk

owncheck_results = $(BUILD)/$(1)/results/$(PLATFORM_$(1))/$(1)/base
owncheck_reports = $(BUILD)/$(1)/reports/$(PLATFORM_$(1))/$(1)/base
# A setting of a level's flow, as make reads its config.mk with the files that this includes
flow_setting = $(shell MAKEFLAGS= $(MAKE) --no-print-directory -s -f flow/$(1)/config.mk --eval 'flow-setting: ; @echo $$($(2))' flow-setting)

# Cell models for the netlist runs. The platform models only the RVT cells of ASAP7,
# so the LVT and SLVT cells get copies with their names changed.
ASAP7_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
ASAP7_MODEL_COPIES := $(OWNCHECK)/models/asap7
IHP_CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
cell_models_css_asap7 = $(ASAP7_CELL_MODELS)/empty.v $(ASAP7_MODEL_COPIES)/*.v
cell_models_css_asap7_1180 = $(cell_models_css_asap7)
cell_models_css_ihp = $(IHP_CELL_MODELS)/sg13g2_udp.v $(IHP_CELL_MODELS)/sg13g2_stdcell.v
model_stamp_css_asap7 := $(ASAP7_MODEL_COPIES)/stamp
model_stamp_css_asap7_1180 := $(ASAP7_MODEL_COPIES)/stamp
model_stamp_css_ihp :=

$(ASAP7_MODEL_COPIES)/stamp:
	rm -rf $(@D)
	mkdir -p $(@D)
	for file in $(ASAP7_CELL_MODELS)/asap7sc7p5t_*_RVT_TT_*.v; do \
		cp $$file $(@D)/ || exit 1; \
		for vt in L SL; do \
			sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$file > $(@D)/$$(basename $$file | sed "s/_RVT_/_$${vt}VT_/") || exit 1; \
		done; \
	done
	test $$(ls $(@D)/*.v | wc -l) -eq 15
	touch $@

# One layout session of targets.tcl on a stage's database, with its figures in PART.txt
targets_run = $($(1)_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/targets.tcl LOG_DIR=$(abspath $(OWNCHECK)/$(1)/targets) \
	RUN_LOG_NAME_STEM=$(2) TARGETS_FIGURES=$(abspath $(OWNCHECK)/$(1)/targets)/$(2).txt $(3) > /dev/null \
	|| { tail -20 $(OWNCHECK)/$(1)/targets/$(2).log; exit 1; }

.PHONY: own-checks scan-flush xcheck xcheck-rtl xcheck-netlist targets bench bench-long bench-fault bench-reset-fault \
	bench-saturation-fault

define owncheck_level
UTILIZATION_CEILING_$(1) := $$(call flow_setting,$(1),UTILIZATION_CEILING)
# Scan shift through every chain of the placed netlist. SCAN_NETLIST_$(1) names another netlist,
# and SCAN_EXPECT_$(1) the chains.txt of a good one to hold it to.
SCAN_NETLIST_$(1) ?= $(BUILD)/$(1)/placed.v
SCAN_EXPECT_$(1) ?=

.PHONY: scan-flush-$(1) xcheck-$(1) xcheck-netlist-$(1) targets-$(1)
scan-flush-$(1): $$(model_stamp_$(1))
	@test -f $$(SCAN_NETLIST_$(1)) || { echo "FAIL: $$(SCAN_NETLIST_$(1)) is missing, run make place"; exit 1; }
	rm -rf $(OWNCHECK)/$(1)/scan
	python3 scripts/scan_flush.py prepare --netlist $$(SCAN_NETLIST_$(1)) --liberty $$($(1)_LIBS) \
		--report $$(call owncheck_reports,$(1))/scan_chains.rpt --limits signoff/$(1).limits.toml \
		--models $$(cell_models_$(1)) --bench scripts/scan_flush.sv \
		--data-pin $$(call flow_setting,$(1),SCAN_DATA_PIN) --enable-pin $$(call flow_setting,$(1),SCAN_ENABLE_PIN) \
		$$(if $$(SCAN_EXPECT_$(1)),--expect $$(SCAN_EXPECT_$(1))) --out $(OWNCHECK)/$(1)/scan; \
	traced=$$$$?; \
	$$(call simulate_netlist,scan_flush_tb,$(OWNCHECK)/$(1)/scan/sources.f,$(OWNCHECK)/$(1)/scan/simulation.log); \
	simulated=$$$$?; \
	python3 scripts/scan_flush.py judge $(OWNCHECK)/$(1)/scan/simulation.log && [ $$$$traced -eq 0 ] && [ $$$$simulated -eq 0 ]

# Four-state run from unknown values through both resets at their minimum lengths. XCHECK_REPLACE_$(1)
# runs a copy in place of an RTL file (FILE=COPY).
XCHECK_REPLACE_$(1) ?=

xcheck-$(1):
	rm -rf $(OWNCHECK)/$(1)/xcheck
	python3 scripts/xcheck.py prepare --design designs/$(1).json --bench scripts/xcheck.sv \
		$$(addprefix --replace ,$$(XCHECK_REPLACE_$(1))) --out $(OWNCHECK)/$(1)/xcheck
	$$(call simulate_rtl,xcheck_tb,$(OWNCHECK)/$(1)/xcheck/sources.f,$(OWNCHECK)/$(1)/xcheck/simulation.log); \
	simulated=$$$$?; \
	python3 scripts/xcheck.py judge $(OWNCHECK)/$(1)/xcheck/simulation.log && [ $$$$simulated -eq 0 ]

XCHECK_NETLIST_$(1) ?= $(BUILD)/$(1)/placed.v

xcheck-netlist-$(1): $$(model_stamp_$(1))
	@test -f $$(XCHECK_NETLIST_$(1)) || { echo "FAIL: $$(XCHECK_NETLIST_$(1)) is missing, run make place"; exit 1; }
	rm -rf $(OWNCHECK)/$(1)/xcheck_netlist
	python3 scripts/xcheck.py prepare --design designs/$(1).json --bench scripts/xcheck.sv \
		--netlist $$(XCHECK_NETLIST_$(1)) --models $$(cell_models_$(1)) --out $(OWNCHECK)/$(1)/xcheck_netlist
	$$(call simulate_netlist,xcheck_tb,$(OWNCHECK)/$(1)/xcheck_netlist/sources.f,$(OWNCHECK)/$(1)/xcheck_netlist/simulation.log); \
	simulated=$$$$?; \
	python3 scripts/xcheck.py judge $(OWNCHECK)/$(1)/xcheck_netlist/simulation.log && [ $$$$simulated -eq 0 ]

# Targets from the floorplan, the placement and, where it exists, the clock tree. TARGETS_STAGE=placed
# marks the clock items as not applicable. TARGETS_RESULTS_$(1) names another stage folder and
# TARGETS_DESIGN_$(1) another design file. TARGETS_CLOCKS=6_final takes skew and insertion delay from the
# routed design with its extracted parasitics, in TARGETS_ROUTED_$(1), by default the same folder.
TARGETS_STAGE ?= cts
TARGETS_CLOCKS ?= 4_cts
TARGETS_RESULTS_$(1) ?= $$(call owncheck_results,$(1))
TARGETS_ROUTED_$(1) ?= $$(TARGETS_RESULTS_$(1))
TARGETS_DESIGN_$(1) ?= designs/$(1).json

targets-$(1):
	@for stage in 2_floorplan 3_place; do \
		test -f $$(TARGETS_RESULTS_$(1))/$$$$stage.odb || { echo "FAIL: $$(TARGETS_RESULTS_$(1))/$$$$stage.odb is missing, run make place"; exit 1; }; \
	done
	rm -rf $(OWNCHECK)/$(1)/targets
	mkdir -p $(OWNCHECK)/$(1)/targets
	$$(call targets_run,$(1),floorplan,TARGETS_PART=cells TARGETS_ODB=$$(abspath $$(TARGETS_RESULTS_$(1)))/2_floorplan.odb)
	$$(call targets_run,$(1),placed,TARGETS_PART=cells TARGETS_ODB=$$(abspath $$(TARGETS_RESULTS_$(1)))/3_place.odb)
	if [ $(TARGETS_CLOCKS) = 6_final ]; then \
		test -f $$(TARGETS_ROUTED_$(1))/6_final.odb || { echo "FAIL: $$(TARGETS_ROUTED_$(1))/6_final.odb is missing, run make gds"; exit 1; }; \
		$$(call targets_run,$(1),cts,TARGETS_PART=clocks TARGETS_ODB=$$(abspath $$(TARGETS_ROUTED_$(1)))/6_final.odb \
			TARGETS_SDC=$$(abspath $$(TARGETS_ROUTED_$(1)))/6_final.sdc \
			TARGETS_SPEF=$$(abspath $$(TARGETS_ROUTED_$(1)))/6_final_CORNER.spef); \
	elif [ -f $$(TARGETS_RESULTS_$(1))/4_cts.odb ]; then \
		$$(call targets_run,$(1),cts,TARGETS_PART=clocks TARGETS_ODB=$$(abspath $$(TARGETS_RESULTS_$(1)))/4_cts.odb \
			TARGETS_SDC=$$(abspath $$(TARGETS_RESULTS_$(1)))/4_cts.sdc); \
	fi
	python3 scripts/targets.py --limits signoff/$(1).limits.toml --design $$(TARGETS_DESIGN_$(1)) \
		--figures $(OWNCHECK)/$(1)/targets --stage $$(TARGETS_STAGE) $$(if $$(filter 6_final,$$(TARGETS_CLOCKS)),--mix-stage final) \
		$$(if $$(UTILIZATION_CEILING_$(1)),--utilization-ceiling $$(UTILIZATION_CEILING_$(1)))
endef
$(foreach level,$(OWNCHECK_LEVELS),$(eval $(call owncheck_level,$(level))))

# The Vt mix check seen to fail, on the figures of the last targets-$(VT_FAULT_LEVEL) with a third of the cells
# in SLVT. VT_FAULT_STAGE=placed takes the placement's figures, where no clock tree has been built.
VT_FAULT_LEVEL ?= css_asap7
VT_FAULT_STAGE ?= cts
VT_FAULT_FIGURES := $(OWNCHECK)/$(VT_FAULT_LEVEL)/targets
VT_FAULT := $(OWNCHECK)/$(VT_FAULT_LEVEL)/targets_fault

.PHONY: targets-vt-fault
targets-vt-fault:
	@test -f $(VT_FAULT_FIGURES)/$(VT_FAULT_STAGE).txt || { echo "FAIL: no figures, run make targets-$(VT_FAULT_LEVEL)"; exit 1; }
	rm -rf $(VT_FAULT)
	cp -r $(VT_FAULT_FIGURES) $(VT_FAULT)
	awk '$$1 == "cells" {cells = $$2} $$1 == "cells_SLVT" {$$2 = int(cells / 3)} {print}' \
		$(VT_FAULT_FIGURES)/$(VT_FAULT_STAGE).txt > $(VT_FAULT)/$(VT_FAULT_STAGE).txt
	! python3 scripts/targets.py --limits signoff/$(VT_FAULT_LEVEL).limits.toml --design designs/$(VT_FAULT_LEVEL).json \
		--figures $(VT_FAULT) > $(VT_FAULT)/result.txt
	grep -E '^slvt_cells_\S+ .* FAIL$$' $(VT_FAULT)/result.txt

scan-flush: $(addprefix scan-flush-,$(OWNCHECK_LEVELS))
xcheck-rtl: $(addprefix xcheck-,$(OWNCHECK_LEVELS))
xcheck-netlist: $(addprefix xcheck-netlist-,$(OWNCHECK_LEVELS))
xcheck: xcheck-rtl xcheck-netlist
targets: $(addprefix targets-,$(OWNCHECK_LEVELS))
own-checks: scan-flush xcheck targets

# The bench in the four-state simulator: every run of the design file, and the run too long for it, which saturates
# FRAMING_ERRORS and carries STRIPES into its upper half (some 14 million clk cycles on ASAP7 and 21 million on
# IHP). A run passes only on its last line.
BENCH_LONG_RUNS := +test=counters

# The speed grade runs the RTL and bench of css_asap7 at a shorter clk period, which sign-off's own bench run
# covers, so the four-state bench stays on the two released levels.
BENCH_LEVELS := css_asap7 css_ihp

bench_runs = failed=0; \
	while read -r run; do \
		name=$$(echo "$$run" | sed 's/ +period_ns=.*//; s/+//g; s/ /,/g'); \
		$(call simulate_rtl,css_tb,$(1)/sources.f $$run,$(1)/$$name.log); status=$$?; \
		if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(1)/$$name.log)" = "BENCH PASS" ]; then echo "$(2) $$name: pass"; \
		else echo "$(2) $$name: FAIL (log $(1)/$$name.log)"; failed=1; fi; \
	done < $(1)/runs.txt; \
	[ $$failed -eq 0 ]

$(addprefix bench-,$(BENCH_LEVELS)): bench-%: $(BENCH_SRC)/applied
	rm -rf $(OWNCHECK)/$*/bench
	python3 scripts/bench_sources.py --design designs/$*.json --out $(OWNCHECK)/$*/bench
	@$(call bench_runs,$(OWNCHECK)/$*/bench,$*)

$(addprefix bench-long-,$(BENCH_LEVELS)): bench-long-%: $(BENCH_SRC)/applied
	rm -rf $(OWNCHECK)/$*/bench_long
	python3 scripts/bench_sources.py --design designs/$*.json $(addprefix --run ,$(BENCH_LONG_RUNS)) \
		--out $(OWNCHECK)/$*/bench_long
	@$(call bench_runs,$(OWNCHECK)/$*/bench_long,$*)

bench: $(addprefix bench-,$(BENCH_LEVELS))
bench-long: $(addprefix bench-long-,$(BENCH_LEVELS))

# The bench seen to fail, on a copy of the engine whose loop clock enable is held at 1, which only the idle clock
# gate check can see
bench-fault: $(BENCH_SRC)/applied
	rm -rf $(OWNCHECK)/bench_fault
	mkdir -p $(OWNCHECK)/bench_fault
	sed "s/^  assign loop_enable = .*;/  assign loop_enable = 1'b1;/" rtl/css_engine.sv > $(OWNCHECK)/bench_fault/css_engine.sv
	grep -q "^  assign loop_enable = 1'b1;" $(OWNCHECK)/bench_fault/css_engine.sv
	python3 scripts/bench_sources.py --design designs/css_asap7.json --run +test=workload \
		--replace rtl/css_engine.sv=$(OWNCHECK)/bench_fault/css_engine.sv --out $(OWNCHECK)/bench_fault
	@! { $(call bench_runs,$(OWNCHECK)/bench_fault,css_asap7 with the gate held open); }
	grep -q "let [0-9]* clk edges through in [0-9]* idle cycles" $(OWNCHECK)/bench_fault/test=workload.log
	@echo "bench-fault: the held-open clock gate failed the bench, as it must"

# The compute reset run seen to fail: on a copy of the register file that takes a coefficient write while a commit
# is pending, and on the bench with the resend length one hclk cycle short, where a reset that clears the acknowledge
# of a finishing commit leaves the first cycle after the release between the commit's end and the resend's start
BENCH_RESET_FAULT := $(OWNCHECK)/bench_reset_fault

bench-reset-fault: $(BENCH_SRC)/applied
	rm -rf $(BENCH_RESET_FAULT)
	mkdir -p $(BENCH_RESET_FAULT)
	sed "s/^  assign refused = hwrite & (index\[4\] | (index == INDEX_CTRL)) & busy;/  assign refused = hwrite \& (index == INDEX_CTRL) \& busy;/" \
		rtl/css_regs.sv > $(BENCH_RESET_FAULT)/css_regs.sv
	grep -q "^  assign refused = hwrite & (index == INDEX_CTRL) & busy;" $(BENCH_RESET_FAULT)/css_regs.sv
	python3 scripts/bench_sources.py --design designs/css_asap7.json --run +test=compute_reset \
		--replace rtl/css_regs.sv=$(BENCH_RESET_FAULT)/css_regs.sv --out $(BENCH_RESET_FAULT)/regs
	@! { $(call bench_runs,$(BENCH_RESET_FAULT)/regs,css_asap7 with coefficient writes taken while a commit is pending); }
	grep -q "first-cycle write got OKAY, expected ERROR" $(BENCH_RESET_FAULT)/regs/test=compute_reset.log
	python3 scripts/bench_sources.py --design designs/css_asap7.json --run "+test=compute_reset +resend_short=1" \
		--out $(BENCH_RESET_FAULT)/short
	@! { $(call bench_runs,$(BENCH_RESET_FAULT)/short,css_asap7 with the resend length one hclk cycle short); }
	grep -q "resend length, [0-9]* clk cycles into a commit: first-cycle write got OKAY, expected ERROR" \
		$(BENCH_RESET_FAULT)/short/test=compute_reset,resend_short=1.log
	@echo "bench-reset-fault: the compute reset run failed on both faults, as it must"

# The saturation tests seen to fail at both levels on a copy of the decimator that rounds in 15 bits, as release
# 1.4 did, where a rounded 1024 wrapped to 0
BENCH_SATURATION_FAULT := $(OWNCHECK)/bench_saturation_fault

bench-saturation-fault: $(BENCH_SRC)/applied
	rm -rf $(BENCH_SATURATION_FAULT)
	mkdir -p $(BENCH_SATURATION_FAULT)
	sed "s/11'((16'(sum) + 16'd16) >> 5)/11'((sum + 15'd16) >> 5)/" rtl/css_decimator.sv \
		> $(BENCH_SATURATION_FAULT)/css_decimator.sv
	grep -q "11'((sum + 15'd16) >> 5)" $(BENCH_SATURATION_FAULT)/css_decimator.sv
	for level in $(BENCH_LEVELS); do \
		python3 scripts/bench_sources.py --design designs/$$level.json --run +test=saturation --run +test=chroma_random \
			--replace rtl/css_decimator.sv=$(BENCH_SATURATION_FAULT)/css_decimator.sv \
			--out $(BENCH_SATURATION_FAULT)/$$level || exit 1; \
	done
	@for level in $(BENCH_LEVELS); do \
		! { $(call bench_runs,$(BENCH_SATURATION_FAULT)/$$level,$$level with the 15-bit rounding); } || exit 1; \
		grep -q "full-scale red: chroma beat .* Cr 0x000" $(BENCH_SATURATION_FAULT)/$$level/test=saturation.log || exit 1; \
		grep -q "matches no allowed set" $(BENCH_SATURATION_FAULT)/$$level/test=chroma_random.log || exit 1; \
	done
	@echo "bench-saturation-fault: both tests failed at both levels on the 15-bit rounding, as they must"

# The speed grade takes the slot of css_asap7, so its die, pins and supply grid must equal those of css_asap7.
# DROPIN_DEF_<level> names another layout, such as the final DEF.
DROPIN_REFERENCE := css_asap7
DROPIN_LEVEL := css_asap7_1180
DROPIN_DEF_$(DROPIN_REFERENCE) ?= $(BUILD)/$(DROPIN_REFERENCE)/placed.def
DROPIN_DEF_$(DROPIN_LEVEL) ?= $(BUILD)/$(DROPIN_LEVEL)/placed.def
DROPIN_LABELS := --labels $(DROPIN_REFERENCE) $(DROPIN_LEVEL)
DROPIN_FAULT := $(OWNCHECK)/dropin_fault

.PHONY: check-dropin check-dropin-fault
check-dropin: $(DROPIN_DEF_$(DROPIN_REFERENCE)) $(DROPIN_DEF_$(DROPIN_LEVEL))
	python3 scripts/check_dropin.py $^ $(DROPIN_LABELS)

# The check seen to pass on the grade's DEF against itself, and to fail on copies of it: its first signal pin
# moved by one track of its layer, the file cut off in its PINS section, a pin with a misspelt option, the PINS
# section emptied, and a file that is missing. Each must fail with the line that names its fault.
DROPIN_COPY := $(DROPIN_LEVEL) $(DROPIN_LEVEL)_copy
dropin_fault = python3 scripts/check_dropin.py $(DROPIN_DEF_$(DROPIN_LEVEL)) $(DROPIN_FAULT)/$(1).def \
		--labels $(DROPIN_COPY) > $(DROPIN_FAULT)/$(1).log \
		&& { cat $(DROPIN_FAULT)/$(1).log; echo "the check passed on $(1).def"; exit 1; }; \
	cat $(DROPIN_FAULT)/$(1).log; \
	grep -qF "$(2)" $(DROPIN_FAULT)/$(1).log || { echo "the check did not fail with: $(2)"; exit 1; }

check-dropin-fault: $(DROPIN_DEF_$(DROPIN_LEVEL))
	rm -rf $(DROPIN_FAULT)
	mkdir -p $(DROPIN_FAULT)
	python3 scripts/check_dropin.py $(DROPIN_DEF_$(DROPIN_LEVEL)) $(DROPIN_DEF_$(DROPIN_LEVEL)) --labels $(DROPIN_COPY)

	# Moved pin
	awk 'NR == FNR {if ($$1 == "TRACKS" && $$2 == "Y") step[$$(NF - 1)] = $$(NF - 3); next} \
		/^PINS / {pins = 1} /^END PINS/ {pins = 0} \
		pins && !pin && /^    - / && !/ SPECIAL / {pin = $$2} \
		pin && !moved && $$1 == "+" && $$2 == "LAYER" {layer = $$3} \
		pin && !moved && $$1 == "+" && ($$2 == "PLACED" || $$2 == "FIXED") && step[layer] {$$5 += step[layer]; moved = 1} \
		{print} END {print pin > "$(DROPIN_FAULT)/moved_pin.txt"; exit !moved}' \
		$(DROPIN_DEF_$(DROPIN_LEVEL)) $(DROPIN_DEF_$(DROPIN_LEVEL)) > $(DROPIN_FAULT)/moved_pin.def
	$(call dropin_fault,moved_pin,pin $$(cat $(DROPIN_FAULT)/moved_pin.txt): position)
	grep -q "^FAIL .*: 1 difference " $(DROPIN_FAULT)/moved_pin.log

	# Cut, empty and missing files
	awk '{print} /^PINS / {pins = 1} pins && /^    - / && ++count == 10 {exit}' \
		$(DROPIN_DEF_$(DROPIN_LEVEL)) > $(DROPIN_FAULT)/cut.def
	$(call dropin_fault,cut,cut.def ends without END DESIGN)
	awk '/^PINS / {pins = 1} pins && !done && /^        \+ LAYER / && !/ M9 / {sub(/\+ LAYER/, "+ LAYR"); done = 1} \
		{print} END {exit !done}' $(DROPIN_DEF_$(DROPIN_LEVEL)) > $(DROPIN_FAULT)/unparsed.def
	$(call dropin_fault,unparsed,unparsed option LAYR of pin)
	awk '/^PINS / {print "PINS 0 ;"; skip = 1; next} /^END PINS/ {skip = 0} !skip' \
		$(DROPIN_DEF_$(DROPIN_LEVEL)) > $(DROPIN_FAULT)/no_pins.def
	$(call dropin_fault,no_pins,no_pins.def: no signal pin was read)
	$(call dropin_fault,missing,missing.def is missing)
	@echo "check-dropin-fault: the moved pin, the cut file, the misspelt option, the empty PINS section and the missing file each failed the check"
