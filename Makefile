# Ubedal-CSE implementation flow

include tools/tools.mk
include tools/ci.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export THREADS := 4
export BUILD_DIR := build
export RTL_FILES := rtl/files.f
export SYNTH_DIR := $(BUILD_DIR)/synth
export LANES ?=

DESIGN := ubedal_cse

# Speed grade of the flow
# One layout serves the 1.35 GHz and the 1.5 GHz grade, and the flow closes it
# at the shorter period. The constraints read the period and the core-clock
# port budgets (ps) from these variables (constraints/grade.sdc); sign-off sets
# each grade's own.
export CORE_PERIOD ?= 667
export CAP_BUDGET ?= 300
export FFT_BUDGET ?= 333
export RES_BUDGET ?= 266
export PT_IN_BUDGET ?= 367
export PT_OUT_BUDGET ?= 333
GRADE = $(CORE_PERIOD) $(CAP_BUDGET) $(FFT_BUDGET) $(RES_BUDGET) $(PT_IN_BUDGET) $(PT_OUT_BUDGET)
SUMS := $(BUILD_DIR)/sums
PICTURE_TOOL := openroad -exit -no_init
SIGNOFF := signoff run signoff/$(DESIGN).toml

RTL := $(shell sed -e 's://.*::' $(RTL_FILES) 2>/dev/null)
CONSTRAINTS := $(wildcard constraints/*.sdc)
FLOW_COMMON := flow/settings/design.tcl flow/setup.tcl

.PHONY: synth floorplan pdn place cts route eco final gds picture check early signoff release own-checks ci ci-equivalence ci-layout clean FORCE
.DELETE_ON_ERROR:

synth: $(SYNTH_DIR)/$(DESIGN).v $(SYNTH_DIR)/cells_by_unit.txt
floorplan: $(BUILD_DIR)/floorplan.def
pdn: $(BUILD_DIR)/pdn.def
place: $(BUILD_DIR)/place_detail.def
cts: $(BUILD_DIR)/cts.def
route: $(BUILD_DIR)/route.def
eco: $(BUILD_DIR)/eco.def
final: $(BUILD_DIR)/final/$(DESIGN).def
gds: $(BUILD_DIR)/final/$(DESIGN).gds
picture: doc/layout_placed.png doc/layout_routed.png
check: $(BUILD_DIR)/check_floorplan.txt
early: $(BUILD_DIR)/place_detail.def
	$(SIGNOFF) --early $<

# Content fingerprints
# A stage is redone only when the content of its inputs changes, not their
# dates. Each fingerprint is rewritten only when it differs.
$(SUMS)/%.sum: FORCE
	@mkdir -p $(@D)
	@{ echo "$(SETTINGS_$*) grade $(GRADE)"; cat $(INPUTS_$*); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesis
INPUTS_synth = $(RTL_FILES) $(RTL) $(CONSTRAINTS) tools/synth.tcl
SETTINGS_synth = LANES=$(LANES)
$(SUMS)/synth.sum: $(INPUTS_synth)
$(SYNTH_DIR)/$(DESIGN).v: $(SUMS)/synth.sum
	@mkdir -p $(@D)
	$(SYNTHESIZE) 2>&1 | tee $(SYNTH_DIR)/synth.log

INPUTS_units = $(SYNTH_DIR)/$(DESIGN).v flow/cells_by_unit.py
$(SUMS)/units.sum: $(INPUTS_units)
$(SYNTH_DIR)/cells_by_unit.txt: $(SUMS)/units.sum
	flow/cells_by_unit.py $(SYNTH_DIR)/$(DESIGN).v --lib-dir $(PLATFORM_DIR)/lib/NLDM --output $@

# Floorplan, with macros, pins, taps, cluster region and scan flip-flops
INPUTS_floorplan = $(SYNTH_DIR)/$(DESIGN).v $(FLOW_COMMON) flow/settings/floorplan.tcl flow/settings/pins.tcl flow/floorplan.tcl flow/scan_swap.tcl $(CONSTRAINTS)
$(SUMS)/floorplan.sum: $(INPUTS_floorplan)
$(BUILD_DIR)/floorplan.def: $(SUMS)/floorplan.sum
	$(ROUTER) flow/floorplan.tcl 2>&1 | tee $(BUILD_DIR)/floorplan.log

# Power grid
INPUTS_pdn = $(BUILD_DIR)/floorplan.def $(FLOW_COMMON) flow/settings/pdn.tcl flow/pdn.tcl
$(SUMS)/pdn.sum: $(INPUTS_pdn)
$(BUILD_DIR)/pdn.def: $(SUMS)/pdn.sum
	$(ROUTER) flow/pdn.tcl 2>&1 | tee $(BUILD_DIR)/pdn.log

# Placement, one saved step at a time
PLACE_COMMON = $(FLOW_COMMON) flow/settings/place.tcl flow/place.tcl flow/unit_report.tcl $(CONSTRAINTS)
INPUTS_place_global = $(BUILD_DIR)/pdn.def $(PLACE_COMMON) flow/scan_stitch.tcl
INPUTS_place_repair = $(BUILD_DIR)/place_global.def $(PLACE_COMMON)
INPUTS_place_spares = $(BUILD_DIR)/place_repair.def $(PLACE_COMMON) flow/settings/spares.tcl flow/spares.tcl
INPUTS_place_detail = $(BUILD_DIR)/place_spares.def $(PLACE_COMMON)
$(SUMS)/place_global.sum: $(INPUTS_place_global)
$(SUMS)/place_repair.sum: $(INPUTS_place_repair)
$(SUMS)/place_spares.sum: $(INPUTS_place_spares)
$(SUMS)/place_detail.sum: $(INPUTS_place_detail)
$(BUILD_DIR)/place_%.def: $(SUMS)/place_%.sum
	PLACE_STEP=$* $(ROUTER) flow/place.tcl 2>&1 | tee $(BUILD_DIR)/place_$*.log

# Clock trees, routing, the ECO stage on the routed database and the final views
INPUTS_cts = $(BUILD_DIR)/place_detail.def $(PLACE_COMMON) $(HOLD_REPAIR) $(CLOCK_TREE_REPAIR) flow/cts.tcl flow/port_leaves.tcl flow/scan_order.tcl scripts/scenes.tcl scripts/clock_tree_report.tcl
INPUTS_route = $(BUILD_DIR)/cts.def $(PLACE_COMMON) $(HOLD_REPAIR) flow/route.tcl scripts/scenes.tcl
INPUTS_eco = $(BUILD_DIR)/route.def $(PLACE_COMMON) flow/eco.tcl scripts/scenes.tcl $(ROUTED_REPAIR) $(wildcard eco/*.tcl)
INPUTS_final = $(BUILD_DIR)/eco.def $(FLOW_COMMON) flow/finish.tcl
INPUTS_gds = $(BUILD_DIR)/final/$(DESIGN).def flow/gds.py
$(SUMS)/cts.sum: $(INPUTS_cts)
$(SUMS)/route.sum: $(INPUTS_route)
$(SUMS)/eco.sum: $(INPUTS_eco)
$(SUMS)/final.sum: $(INPUTS_final)
$(SUMS)/gds.sum: $(INPUTS_gds)
$(BUILD_DIR)/cts.def: $(SUMS)/cts.sum
	$(ROUTER) flow/cts.tcl 2>&1 | tee $(BUILD_DIR)/cts.log
$(BUILD_DIR)/route.def: $(SUMS)/route.sum
	$(ROUTER) flow/route.tcl 2>&1 | tee $(BUILD_DIR)/route.log
$(BUILD_DIR)/eco.def: $(SUMS)/eco.sum
	$(ROUTER) flow/eco.tcl 2>&1 | tee $(BUILD_DIR)/eco.log
$(BUILD_DIR)/final/$(DESIGN).def: $(SUMS)/final.sum
	@mkdir -p $(@D)
	$(ROUTER) flow/finish.tcl 2>&1 | tee $(BUILD_DIR)/final.log
$(BUILD_DIR)/final/$(DESIGN).gds: $(SUMS)/gds.sum
	flow/gds.py $(BUILD_DIR)/final/$(DESIGN).def $@ 2>&1 | tee $(BUILD_DIR)/gds.log

# Layout picture
INPUTS_picture = $(BUILD_DIR)/place_detail.def flow/picture.tcl flow/picture_draw.tcl
$(SUMS)/picture.sum: $(INPUTS_picture)
doc/layout_placed.png: $(SUMS)/picture.sum
	PICTURE_DEF=$(BUILD_DIR)/place_detail.def PICTURE_PNG=$(CURDIR)/$(BUILD_DIR)/place/placed_full.png \
	  QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) flow/picture.tcl > $(BUILD_DIR)/picture.log 2>&1
	convert $(BUILD_DIR)/place/placed_full.png -resize 800x -colors 32 PNG8:$@

# Routed layout picture
# The full-size image and the log go with the views, so that a finished build
# keeps its other folders as they were.
INPUTS_picture_routed = $(BUILD_DIR)/final/$(DESIGN).def flow/picture.tcl flow/picture_draw.tcl
$(SUMS)/picture_routed.sum: $(INPUTS_picture_routed)
doc/layout_routed.png: $(SUMS)/picture_routed.sum
	@mkdir -p $(BUILD_DIR)/views
	PICTURE_ROUTED=1 PICTURE_DEF=$(BUILD_DIR)/final/$(DESIGN).def PICTURE_PNG=$(abspath $(BUILD_DIR)/views/layout_routed_full.png) \
	  QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) flow/picture.tcl > $(BUILD_DIR)/views/picture_routed.log 2>&1
	convert $(BUILD_DIR)/views/layout_routed_full.png -resize 800x -colors 32 PNG8:$@

# Hand-off views
# The abstract and the written constraints come from one session, and each
# corner's model and parasitics from a session of its own.
.PHONY: views
VIEWS_DIR = $(BUILD_DIR)/views
VIEW_CORNERS = ss tt ff
VIEW_FILES = $(addprefix $(VIEWS_DIR)/$(DESIGN),.lef .sdc _shift.sdc .v .gds) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib $(VIEWS_DIR)/$(DESIGN)_$(corner).spef)
INPUTS_views_abstract = $(BUILD_DIR)/final/$(DESIGN).def flow/settings/design.tcl flow/views.tcl $(CONSTRAINTS)
INPUTS_views_ss = $(INPUTS_views_abstract)
INPUTS_views_tt = $(INPUTS_views_abstract)
INPUTS_views_ff = $(INPUTS_views_abstract)
$(SUMS)/views_abstract.sum $(VIEW_CORNERS:%=$(SUMS)/views_%.sum): $(INPUTS_views_abstract)

views: $(VIEWS_DIR)/check.txt $(VIEWS_DIR)/$(DESIGN)_scan_chains.txt $(VIEWS_DIR)/$(DESIGN)_spares.txt

$(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).sdc $(VIEWS_DIR)/$(DESIGN)_shift.sdc &: $(SUMS)/views_abstract.sum
	@mkdir -p $(VIEWS_DIR)
	VIEW_STEP=abstract $(ROUTER) flow/views.tcl 2>&1 | tee $(VIEWS_DIR)/abstract.log
$(VIEWS_DIR)/$(DESIGN)_%.lib $(VIEWS_DIR)/$(DESIGN)_%.spef: $(SUMS)/views_%.sum
	@mkdir -p $(VIEWS_DIR)
	VIEW_STEP=$* $(ROUTER) flow/views.tcl 2>&1 | tee $(VIEWS_DIR)/$*.log
$(VIEWS_DIR)/$(DESIGN).v: $(BUILD_DIR)/final/$(DESIGN).def
	@mkdir -p $(VIEWS_DIR)
	cp $(BUILD_DIR)/final/$(DESIGN).v $@
$(VIEWS_DIR)/$(DESIGN).gds: $(BUILD_DIR)/final/$(DESIGN).gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@
$(VIEWS_DIR)/$(DESIGN)_scan_chains.txt: $(BUILD_DIR)/final/$(DESIGN).def
	@mkdir -p $(VIEWS_DIR)
	cp $(BUILD_DIR)/scan/chains.txt $@
$(VIEWS_DIR)/check.txt: $(VIEW_FILES) scripts/check_views.tcl
	$(ROUTER) scripts/check_views.tcl 2>&1 | tee $@

# Floorplan targets
CHECK_SETTINGS = flow/settings/design.tcl flow/settings/floorplan.tcl flow/settings/spares.tcl
$(BUILD_DIR)/check_floorplan.txt: $(BUILD_DIR)/floorplan.def $(BUILD_DIR)/place_detail.def scripts/check_floorplan.py $(CHECK_SETTINGS)
	scripts/check_floorplan.py --floorplan $(BUILD_DIR)/floorplan.def --placed $(BUILD_DIR)/place_detail.def \
	  $(addprefix --settings ,$(CHECK_SETTINGS)) --lef-dir $(PLATFORM_DIR)/lef | tee $@

# Layout under the own checks
# The flow's final layout, with reports in build/reports.
CHECK_NETLIST = $(BUILD_DIR)/final/$(DESIGN).v
CHECK_DEF = $(BUILD_DIR)/final/$(DESIGN).def
CHECK_CHAINS = $(BUILD_DIR)/scan/chains.txt
CHECK_RTL_FILES = $(RTL_FILES)
CHECK_DIR = $(BUILD_DIR)
CHECK_REPORTS = $(CHECK_DIR)/reports
SPARES_USED =

# Spare cells in the views
# The list of islands and spares, written by the same check that own-checks
# runs, so that the views never carry a list of a layout that fails it.
SPARE_CHECK = scripts/check_spares.py --netlist $(CHECK_NETLIST) --def $(CHECK_DEF) \
  $(addprefix --settings ,$(CHECK_SETTINGS)) --lef-dir $(PLATFORM_DIR)/lef --lib-dir $(PLATFORM_DIR)/lib/NLDM \
  --chains $(CHECK_CHAINS) $(addprefix --used ,$(SPARES_USED))
$(VIEWS_DIR)/$(DESIGN)_spares.txt: $(BUILD_DIR)/final/$(DESIGN).def scripts/check_spares.py scripts/spare_islands.py $(CHECK_SETTINGS)
	@mkdir -p $(VIEWS_DIR)
	$(SPARE_CHECK) --report $@

# Design description of the 1.5 GHz grade
# design.json with clk_core at 667 ps, so that sign-off runs the bench and the
# power workload of that configuration at its own period.
.PHONY: grade-design
grade-design: $(BUILD_DIR)/grade_1500/design.json
$(BUILD_DIR)/grade_1500/design.json: design.json scripts/grade_design.py
	scripts/grade_design.py design.json $@ --period-ns 0.667

# Release 1.2's floorplan, the reference of the 1.5 GHz grade's frozen pins,
# pin order and outline
# Its commit's sources are taken from git into build/ and built to the
# floorplan stage by that commit's own Makefile.
REFERENCE = $(BUILD_DIR)/reference_1.2
REFERENCE_COMMIT = 2813533
.PHONY: reference
reference: $(REFERENCE)/floorplan.def
$(REFERENCE)/floorplan.def:
	rm -rf $(REFERENCE)
	mkdir -p $(REFERENCE)/src
	git archive $(REFERENCE_COMMIT) | tar -x -C $(REFERENCE)/src
	$(MAKE) -C $(REFERENCE)/src BUILD_DIR=$(abspath $(REFERENCE)) floorplan 2>&1 | tail -5

clean:
	rm -rf $(SYNTH_DIR) $(SUMS) $(BUILD_DIR)/*.def $(BUILD_DIR)/*.log $(BUILD_DIR)/place $(BUILD_DIR)/check_floorplan.txt

# Sign-off
# The project's own checks of what sign-off does not measure, then the whole
# sign-off run of each grade's configuration on the one layout, one after the
# other. Every check runs even when an earlier one fails, and the target fails
# if any did.
SIGNOFF_1500 := signoff run signoff/$(DESIGN)_1500.toml
SIGNOFF_OUT = $(BUILD_DIR)/signoff_run
SIGNOFF_FLAGS = --record
signoff: gds views reference grade-design
	@status=0; \
	$(MAKE) own-checks || status=1; \
	$(SIGNOFF) -D build=$(BUILD_DIR) -j 8 --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF_1500) -D build=$(BUILD_DIR) -j 8 --out $(SIGNOFF_OUT)_1500 $(SIGNOFF_FLAGS) || status=1; \
	exit $$status

# Release
# The same run with the release bars, under which nothing may be open. A
# release compares its figures with runs/signoff.csv and may not rewrite it.
release: SIGNOFF_OUT = $(BUILD_DIR)/signoff_release
release: SIGNOFF_FLAGS = --release
release: signoff

# Hold-repair buffers of release 1.1: at most 3,500, of them at most 500 on
# scan links
HOLD_BUFFER_LIMITS = --max-all 3500 --max-scan 500

own-checks: $(BUILD_DIR)/final/$(DESIGN).def
own-checks:
	@status=0; \
	export CHECK_DEF=$(CHECK_DEF) CHECK_REPORTS=$(CHECK_REPORTS); \
	scripts/scan_shift.py $(CHECK_NETLIST) $(CHECK_CHAINS) --work $(CHECK_DIR)/scan_sim --threads $(THREADS) || status=1; \
	RTL_FILES=$(CHECK_RTL_FILES) XCHECK_DIR=$(CHECK_DIR)/xcheck bash tools/xcheck.sh || status=1; \
	$(ROUTER) scripts/check_targets.tcl || status=1; \
	$(ROUTER) scripts/regfile_paths.tcl || status=1; \
	$(ROUTER) scripts/clock_slew.tcl || status=1; \
	mkdir -p $(CHECK_REPORTS); \
	{ scripts/hold_buffers.py $(CHECK_NETLIST) --endpoints $(CHECK_REPORTS)/hold_endpoints.txt > /dev/null && \
	  $(ROUTER) scripts/hold_causes.tcl; } || status=1; \
	scripts/hold_buffers.py $(CHECK_NETLIST) --causes $(CHECK_REPORTS)/hold_causes.txt \
	  --output $(CHECK_REPORTS)/hold_buffers.txt $(HOLD_BUFFER_LIMITS) || status=1; \
	$(SPARE_CHECK) --report $(CHECK_REPORTS)/spares.txt || status=1; \
	exit $$status

# Continuous integration
# Each step writes its log to build/ci. The checks below read the flow's
# results as they stand and never start a stage.
ci:
	MAKE="$(MAKE)" scripts/ci_run.py

ci-equivalence:
	$(EQUIVALENCE) $(BUILD_DIR)/final/$(DESIGN).v

ci-layout:
	$(ROUTER) scripts/ci_layout_checks.tcl
