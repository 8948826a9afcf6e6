# Hand-off views of each level and their checks. Nothing here builds the layout, so a missing layout file fails.

VIEWS_CORNERS := slow fast
VIEWS_MODES := func shift
VIEWS_JOBS ?= 4

# Final layout of each level: ASAP7's Vt recovery, IHP's second ECO round, and the speed grade's Vt recovery
# after its ECO
VIEWS_LAYOUT_css_asap7 ?= $(css_asap7_WORK)/results/$(PLATFORM_css_asap7)/css_asap7/vt
VIEWS_LAYOUT_css_ihp ?= $(css_ihp_ECO_RESULTS)
VIEWS_LAYOUT_css_asap7_1180 ?= $(css_asap7_1180_VT_RESULTS)

# Sign-off's names of the extraction corners
VIEWS_RC_css_asap7_slow := SS
VIEWS_RC_css_asap7_fast := FF
VIEWS_RC_css_asap7_1180_slow := SS
VIEWS_RC_css_asap7_1180_fast := FF
VIEWS_RC_css_ihp_slow := slow_1p08V_125C
VIEWS_RC_css_ihp_fast := fast_1p32V_m40C

# Kit libraries of each corner, for the checks
VIEWS_LIBS_css_asap7_slow := $(css_asap7_LIBS)
VIEWS_LIBS_css_asap7_fast := $(subst _SS_,_FF_,$(css_asap7_LIBS))
VIEWS_LIBS_css_asap7_1180_slow := $(css_asap7_1180_LIBS)
VIEWS_LIBS_css_asap7_1180_fast := $(subst _SS_,_FF_,$(css_asap7_1180_LIBS))
VIEWS_LIBS_css_ihp_slow := $(css_ihp_LIBS)
VIEWS_LIBS_css_ihp_fast := $(subst slow_1p08V_125C,fast_1p32V_m40C,$(css_ihp_LIBS))

# Top grid layer, which carries the supply pins
VIEWS_TOP_LAYER_css_asap7 := M9
VIEWS_TOP_LAYER_css_asap7_1180 := M9
VIEWS_TOP_LAYER_css_ihp := TopMetal1

# The Vt-mix report of each ASAP7 layout comes from the target vt-report-<level>, which writes
# VT_REPORT_FILE_<level>
VT_REPORT_FILE_css_asap7 ?= $(VT_REPORT_css_asap7)
VT_REPORT_FILE_css_asap7_1180 ?= $(VT_REPORT_css_asap7_1180)

.PHONY: views check-views check-views-fault

define views_level
VIEWS_DB_$(1) ?= $$(VIEWS_LAYOUT_$(1))/6_final.odb
VIEWS_DEF_$(1) ?= $$(VIEWS_LAYOUT_$(1))/6_final.def
VIEWS_GDS_$(1) ?= $$(VIEWS_LAYOUT_$(1))/6_final.gds
VIEWS_PARASITICS_$(1) ?=
$(1)_VIEWS := $(BUILD)/$(1)/views
$(1)_VIEWS_WORK := $(BUILD)/$(1)/views_work

# One session of scripts/views.tcl in the level's layout flow
$(1)_VIEWS_RUN = $$($(1)_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/views.tcl LOG_DIR=$$(abspath $$($(1)_VIEWS_WORK))/logs \
	VIEWS_DIR=$$(abspath $$($(1)_VIEWS)) VIEWS_NAME=$(1) VIEWS_DB=$$(abspath $$(VIEWS_DB_$(1))) \
	VIEWS_DEF=$$(abspath $$(VIEWS_DEF_$(1))) \
	VIEWS_SPEF_SLOW=$$(abspath $$($(1)_VIEWS))/$(1)_slow.spef VIEWS_SPEF_FAST=$$(abspath $$($(1)_VIEWS))/$(1)_fast.spef \
	VIEWS_MODEL_CONSTRAINTS=$$(abspath $$($(1)_VIEWS_WORK))/constraints

.PHONY: views-$(1) check-views-$(1)
views-$(1):
	@for file in $$(VIEWS_DB_$(1)) $$(VIEWS_DEF_$(1)) $$(VIEWS_GDS_$(1)); do \
		test -f $$$$file || { echo "FAIL: $$$$file is missing, the final layout of $(1)"; exit 1; }; \
	done
	rm -rf $$($(1)_VIEWS) $$($(1)_VIEWS_WORK)
	mkdir -p $$($(1)_VIEWS) $$($(1)_VIEWS_WORK)/constraints $$($(1)_VIEWS_WORK)/check_constraints $$($(1)_VIEWS_WORK)/logs
	cp $$(VIEWS_GDS_$(1)) $$($(1)_VIEWS)/$(1).gds

	# Sign-off's extraction of this DEF, in a run of its own unless VIEWS_PARASITICS_$(1) names one
	if [ -z "$$(VIEWS_PARASITICS_$(1))" ]; then \
		sed -e 's|^def = .*|def = "$$(abspath $$(VIEWS_DEF_$(1)))"|' -e 's|^gds = .*|gds = "$$(abspath $$(VIEWS_GDS_$(1)))"|' \
			signoff/$(1).toml > $$($(1)_VIEWS_WORK)/extraction.toml; \
		signoff run $$($(1)_VIEWS_WORK)/extraction.toml --only parasitics -j $(VIEWS_JOBS) \
			--out $$($(1)_VIEWS_WORK)/extraction > $$($(1)_VIEWS_WORK)/extraction.log 2>&1 \
			|| { tail -5 $$($(1)_VIEWS_WORK)/extraction.log; exit 1; }; \
		parasitics=$$($(1)_VIEWS_WORK)/extraction/parasitics; \
	else \
		parasitics=$$(VIEWS_PARASITICS_$(1)); \
	fi; \
	cp $$$$parasitics/$$(VIEWS_RC_$(1)_slow).spef $$($(1)_VIEWS)/$(1)_slow.spef && \
	cp $$$$parasitics/$$(VIEWS_RC_$(1)_fast).spef $$($(1)_VIEWS)/$(1)_fast.spef

	# Abstract and netlists
	$$($(1)_VIEWS_RUN) VIEWS_PART=layout RUN_LOG_NAME_STEM=layout > /dev/null \
		|| { tail -20 $$($(1)_VIEWS_WORK)/logs/layout.log; exit 1; }

	# Constraints of each mode, as the final timing reads them
	for mode in $(VIEWS_MODES); do \
		$$($(1)_VIEWS_RUN) VIEWS_PART=sdc VIEWS_MODE=$$$$mode VIEWS_SDC=$(CURDIR)/constraints/$(1)_$$$$mode.sdc \
			RUN_LOG_NAME_STEM=sdc_$$$$mode > /dev/null || { tail -20 $$($(1)_VIEWS_WORK)/logs/sdc_$$$$mode.log; exit 1; }; \
	done

	# Copies of the constraints without set_driving_cell, so that no port driver enters a model's arcs. The
	# check's copy also leaves out the port delays and loads, which no timing model holds.
	for file in constraints/*.sdc; do \
		sed '/^[[:space:]]*set_driving_cell/d' $$$$file > $$($(1)_VIEWS_WORK)/constraints/$$$$(basename $$$$file) || exit 1; \
		sed -E '/^[[:space:]]*(set_driving_cell|set_input_delay|set_output_delay|set_load)/d' $$$$file \
			> $$($(1)_VIEWS_WORK)/check_constraints/$$$$(basename $$$$file) || exit 1; \
	done
	! grep -l set_driving_cell $$($(1)_VIEWS_WORK)/constraints/*.sdc

	# Timing model of each corner, in a session of its own. With both corners in one session the fast model
	# took the slow corner's minimum period.
	for corner in $(VIEWS_CORNERS); do \
		$$($(1)_VIEWS_RUN) VIEWS_PART=model VIEWS_CORNER=$$$$corner VIEWS_LIBRARY=$(1)_$$$$corner \
			VIEWS_SDC=$(CURDIR)/constraints/$(1)_func.sdc RUN_LOG_NAME_STEM=model_$$$$corner > /dev/null \
			|| { tail -20 $$($(1)_VIEWS_WORK)/logs/model_$$$$corner.log; exit 1; }; \
	done
	$$(MAKE) --no-print-directory check-views-$(1)
	$$(if $$(filter $(ASAP7_LEVELS),$(1)),$$(MAKE) --no-print-directory views-vt-report-$(1))
	ls -l $$($(1)_VIEWS)

# Pins of the abstract against the DEF, the models against the routed design's own timing at each corner,
# and the netlist linked against the kit's libraries
check-views-$(1):
	python3 scripts/check_views.py pins --lef $$($(1)_VIEWS)/$(1).lef --def $$(VIEWS_DEF_$(1)) \
		--top-layer $$(VIEWS_TOP_LAYER_$(1))
	$$(foreach corner,$(VIEWS_CORNERS),python3 scripts/check_views.py timing --level $(1) --corner $$(corner) \
		--views $$($(1)_VIEWS) --constraints $$($(1)_VIEWS_WORK)/check_constraints --work $$($(1)_VIEWS_WORK)/check_$$(corner) \
		--libs $$(VIEWS_LIBS_$(1)_$$(corner)) &&) true
endef
$(foreach level,$(LEVELS),$(eval $(call views_level,$(level))))

# The Vt-mix report of each ASAP7 layout, from the target that writes it
define views_vt_report
.PHONY: views-vt-report-$(1)
views-vt-report-$(1): vt-report-$(1)
	@test -f $$(VT_REPORT_FILE_$(1)) || { echo "FAIL: vt-report-$(1) left no $$(VT_REPORT_FILE_$(1))"; exit 1; }
	cp $$(VT_REPORT_FILE_$(1)) $$($(1)_VIEWS)/$(1)_vt_mix.rpt
endef
$(foreach level,$(ASAP7_LEVELS),$(eval $(call views_vt_report,$(level))))

.PHONY: views-vt-report
views-vt-report: views-vt-report-css_asap7

views: $(addprefix views-,$(LEVELS))
check-views: $(addprefix check-views-,$(LEVELS))

# The speed grade's abstract against that of css_asap7, whose slot it takes: die, pins and supply pins
DROPIN_LEF_$(DROPIN_REFERENCE) ?= $($(DROPIN_REFERENCE)_VIEWS)/$(DROPIN_REFERENCE).lef
DROPIN_LEF_$(DROPIN_LEVEL) ?= $($(DROPIN_LEVEL)_VIEWS)/$(DROPIN_LEVEL).lef

.PHONY: check-dropin-views check-dropin-views-fault
check-dropin-views:
	python3 scripts/check_dropin.py $(DROPIN_LEF_$(DROPIN_REFERENCE)) $(DROPIN_LEF_$(DROPIN_LEVEL)) $(DROPIN_LABELS)

# The same check seen to pass on the grade's abstract against itself, and to fail on a copy with its first
# signal pin moved by one track of its layer, the track taken from the grade's final DEF
DROPIN_VIEWS_FAULT := $(BUILD)/dropin_views_fault

check-dropin-views-fault:
	rm -rf $(DROPIN_VIEWS_FAULT)
	mkdir -p $(DROPIN_VIEWS_FAULT)
	python3 scripts/check_dropin.py $(DROPIN_LEF_$(DROPIN_LEVEL)) $(DROPIN_LEF_$(DROPIN_LEVEL)) --labels $(DROPIN_COPY)
	grep -E '^(UNITS DISTANCE|TRACKS Y) ' $(VIEWS_DEF_$(DROPIN_LEVEL)) > $(DROPIN_VIEWS_FAULT)/tracks.txt
	awk 'NR == FNR {if ($$1 == "UNITS") units = $$4; else step[$$(NF - 1)] = $$(NF - 3) / units; next} \
		/^  PIN / {pin = $$2} / USE (POWER|GROUND) / {pin = ""} \
		pin && !moved && $$1 == "LAYER" {layer = $$2} \
		pin && !moved && $$1 == "RECT" && step[layer] {$$3 += step[layer]; $$5 += step[layer]; moved = pin} \
		{print} END {print moved > "$(DROPIN_VIEWS_FAULT)/moved_pin.txt"; exit !moved}' \
		$(DROPIN_VIEWS_FAULT)/tracks.txt $(DROPIN_LEF_$(DROPIN_LEVEL)) > $(DROPIN_VIEWS_FAULT)/moved_pin.lef
	! python3 scripts/check_dropin.py $(DROPIN_LEF_$(DROPIN_LEVEL)) $(DROPIN_VIEWS_FAULT)/moved_pin.lef \
		--labels $(DROPIN_COPY) > $(DROPIN_VIEWS_FAULT)/moved_pin.log
	cat $(DROPIN_VIEWS_FAULT)/moved_pin.log
	grep -qF "pin $$(cat $(DROPIN_VIEWS_FAULT)/moved_pin.txt): position" $(DROPIN_VIEWS_FAULT)/moved_pin.log
	grep -q "^FAIL .*: 1 difference " $(DROPIN_VIEWS_FAULT)/moved_pin.log

# The checks seen to fail, each on a damaged copy of one level's views: a signal pin of the abstract moved to the
# top layer, the first setup arc of the slow model moved by 3% of the fabric clock's period, a fast model written
# with both corners loaded, and one instance of the netlist given a cell that the kit lacks. Each check must fail
# with the line that names its fault.
VIEWS_FAULT_LEVEL ?= css_ihp
VIEWS_FAULT_SHIFT_css_asap7 := 75
VIEWS_FAULT_SHIFT_css_asap7_1180 := 75
VIEWS_FAULT_SHIFT_css_ihp := 0.4
VIEWS_FAULT := $(BUILD)/views_fault
fault_level := $(VIEWS_FAULT_LEVEL)
fault_views = $(VIEWS_FAULT)/$(1)/views
fault_timing = python3 scripts/check_views.py timing --level $(fault_level) --corner $(2) --views $(call fault_views,$(1)) \
	--constraints $($(fault_level)_VIEWS_WORK)/check_constraints --work $(VIEWS_FAULT)/$(1)/check \
	--libs $(VIEWS_LIBS_$(fault_level)_$(2))

check-views-fault:
	@test -d $($(fault_level)_VIEWS) || { echo "FAIL: $($(fault_level)_VIEWS) is missing, run make views-$(fault_level)"; exit 1; }
	rm -rf $(VIEWS_FAULT)
	for fault in pin arc corners cell; do \
		mkdir -p $(VIEWS_FAULT)/$$fault/views || exit 1; \
		for file in $(abspath $($(fault_level)_VIEWS))/*; do ln -s $$file $(VIEWS_FAULT)/$$fault/views/ || exit 1; done; \
	done

	# Pin
	rm $(call fault_views,pin)/$(fault_level).lef
	awk '/^  PIN / {pin = 1} pin && /USE (POWER|GROUND)/ {pin = 0} pin && /^    PORT/ {port = 1} \
		port && !moved && /^      LAYER / {sub(/LAYER [^ ]+/, "LAYER $(VIEWS_TOP_LAYER_$(fault_level))"); moved = 1} \
		{print} END {exit !moved}' $($(fault_level)_VIEWS)/$(fault_level).lef > $(call fault_views,pin)/$(fault_level).lef
	! python3 scripts/check_views.py pins --lef $(call fault_views,pin)/$(fault_level).lef --def $(VIEWS_DEF_$(fault_level)) \
		--top-layer $(VIEWS_TOP_LAYER_$(fault_level)) > $(VIEWS_FAULT)/pin/check.log
	cat $(VIEWS_FAULT)/pin/check.log
	grep -q "^FAIL pins: .*layers \['$(VIEWS_TOP_LAYER_$(fault_level))'\] in the abstract" $(VIEWS_FAULT)/pin/check.log

	# Arc
	rm $(call fault_views,arc)/$(fault_level)_slow.lib
	awk '/timing_type : setup_rising/ {setup = 1} setup && !moved && /values\("/ { \
		match($$0, /values\("[-0-9.e]+/); value = substr($$0, RSTART + 8, RLENGTH - 8); \
		$$0 = substr($$0, 1, RSTART + 7) (value + $(VIEWS_FAULT_SHIFT_$(fault_level))) substr($$0, RSTART + RLENGTH); moved = 1} \
		{print} END {exit !moved}' $($(fault_level)_VIEWS)/$(fault_level)_slow.lib > $(call fault_views,arc)/$(fault_level)_slow.lib
	! $(call fault_timing,arc,slow) > $(VIEWS_FAULT)/arc/check.log
	cat $(VIEWS_FAULT)/arc/check.log
	grep -q "^FAIL timing .*: setup_rising .* in the model, .* in the design" $(VIEWS_FAULT)/arc/check.log

	# Corners
	rm $(call fault_views,corners)/$(fault_level)_fast.lib
	$($(fault_level)_VIEWS_RUN) VIEWS_PART=model VIEWS_CORNER=fast VIEWS_LOADED_CORNERS="$(VIEWS_CORNERS)" \
		VIEWS_LIBRARY=$(fault_level)_fast VIEWS_SDC=$(CURDIR)/constraints/$(fault_level)_func.sdc \
		VIEWS_DIR=$(abspath $(call fault_views,corners)) LOG_DIR=$(abspath $(VIEWS_FAULT))/corners \
		RUN_LOG_NAME_STEM=model_fast > /dev/null || { tail -20 $(VIEWS_FAULT)/corners/model_fast.log; exit 1; }
	! $(call fault_timing,corners,fast) > $(VIEWS_FAULT)/corners/check.log
	cat $(VIEWS_FAULT)/corners/check.log
	grep -q "^FAIL timing .*: minimum_period .* in the model, .* in the design" $(VIEWS_FAULT)/corners/check.log

	# Cell
	rm $(call fault_views,cell)/$(fault_level).v
	awk '!renamed && /^ *[A-Za-z_][A-Za-z0-9_]* [^ ]+ \(\./ {sub(/[A-Za-z0-9_]+/, "&_missing"); renamed = 1} \
		{print} END {exit !renamed}' $($(fault_level)_VIEWS)/$(fault_level).v > $(call fault_views,cell)/$(fault_level).v
	! $(call fault_timing,cell,slow) > $(VIEWS_FAULT)/cell/check.log
	cat $(VIEWS_FAULT)/cell/check.log
	grep -q "^FAIL timing .*_missing, which no kit library holds" $(VIEWS_FAULT)/cell/check.log
	@echo "check-views-fault: the pin, arc, corners and cell faults of $(fault_level) each failed their check"
