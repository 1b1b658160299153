# Bachata-KNN implementation flow

TOP := bachata_knn
BUILD ?= build
THREADS ?= 8
RTL ?= $(sort $(wildcard rtl/*.sv))

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk

export TOP BUILD THREADS RTL
# Functional constraints of the flow's stages. The layout is built for the
# 1.5 GHz grade, and the 1.35 GHz rating signs off the same layout.
export FUNC_SDC ?= constraints/func_1500.sdc
export SYNTH_DIR := $(BUILD)/synth
export FLOORPLAN_DIR := $(BUILD)/floorplan
export PLACE_DIR := $(BUILD)/place
export GROUTE_DIR := $(BUILD)/groute
export CTS_DIR := $(BUILD)/cts
export ROUTE_DIR := $(BUILD)/route
export ECO_DIR := $(BUILD)/eco
export FINAL_DIR := $(BUILD)/final
export HANDOFF_DIR := $(BUILD)/handoff

SETTINGS := flow/settings.tcl
# Names that timing repair gives its hold buffers, and the ECO its delay cells
HOLD_CELL_NAMES := hold[0-9]+|eco[0-9]+_hold[0-9]*
LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
LAYOUT_LEFS := $(addprefix $(LEF_DIR)/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeram7_64x28.lef)

.PHONY: power-breakdown synth floorplan place groute cts route eco equiv gds picture views pins clocks handoff signoff early check-floorplan check-flow sources clean-flow cases ci FORCE

# A stage runs again when the content of its inputs changes, not their dates.
# Each stage's digest is rewritten only when the sum of its inputs differs.
# $(call digest,FILES,WORDS)
define digest
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Synthesis
synth: $(SYNTH_DIR)/$(TOP).v

$(SYNTH_DIR)/inputs.sum: FORCE
	$(call digest,$(RTL) $(FUNC_SDC) tools/synth.tcl tools/units.tcl $(SETTINGS),$(TOP) $(SYNTHESIS_VERSION))

$(SYNTH_DIR)/$(TOP).v: $(SYNTH_DIR)/inputs.sum
	$(call synthesize,tools/units.tcl,$(SYNTH_DIR)/units.log)
	$(call synthesize,tools/synth.tcl,$(SYNTH_DIR)/synth.log)
	cp $(FUNC_SDC) $(SYNTH_DIR)/$(TOP).sdc
	python3 flow/cell_mix.py $(SYNTH_DIR)/$(TOP).v | tee $(SYNTH_DIR)/cell_mix.rpt

# Floorplan, taps, power grid and scan flops
# The die and the pins are those of the released LEF view, which the parent
# already holds.
OUTLINE := views/$(TOP).lef

floorplan: $(FLOORPLAN_DIR)/floorplan.odb

$(FLOORPLAN_DIR)/inputs.sum: $(SYNTH_DIR)/$(TOP).v FORCE
	$(call digest,$< $(SYNTH_DIR)/units.tsv $(OUTLINE) flow/floorplan.py flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl $(FUNC_SDC) $(SETTINGS),$(LAYOUT_VERSION))

$(FLOORPLAN_DIR)/floorplan.odb: $(FLOORPLAN_DIR)/inputs.sum
	python3 flow/floorplan.py --netlist $(SYNTH_DIR)/$(TOP).v --units $(SYNTH_DIR)/units.tsv --outline $(OUTLINE) --out $(FLOORPLAN_DIR)
	$(call layout,flow/floorplan.tcl,$(FLOORPLAN_DIR)/floorplan.log)

# Placement and scan stitching
place: $(PLACE_DIR)/placed.def

$(PLACE_DIR)/inputs.sum: $(FLOORPLAN_DIR)/floorplan.odb FORCE
	$(call digest,$< flow/place.tcl flow/margins.tcl flow/scan_stitch.tcl flow/spares.tcl eco/spare_group.txt flow/loops.tcl flow/reports.tcl $(FUNC_SDC) $(SETTINGS),$(strip $(LAYOUT_VERSION) $(LAYER_ADJUSTMENT)))

$(PLACE_DIR)/placed.def: $(PLACE_DIR)/inputs.sum
	$(call layout,flow/place.tcl,$(PLACE_DIR)/place.log)

# Global route and congestion
groute: $(GROUTE_DIR)/congestion.rpt

$(GROUTE_DIR)/inputs.sum: $(PLACE_DIR)/placed.def FORCE
	$(call digest,$< flow/groute.tcl flow/picture.tcl flow/reports.tcl $(FUNC_SDC) $(SETTINGS),$(strip $(LAYOUT_VERSION) $(LAYER_ADJUSTMENT)))

$(GROUTE_DIR)/congestion.rpt: $(GROUTE_DIR)/inputs.sum
	$(call layout,flow/groute.tcl,$(GROUTE_DIR)/groute.log)
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $(THREADS) -exit flow/picture.tcl > $(GROUTE_DIR)/picture.log 2>&1

# Congestion map of the route stage's first global route, or of any other
# database given as CONGESTION_DB
CONGESTION_DB ?= $(CTS_DIR)/cts.odb
CONGESTION_DIR := $(BUILD)/congestion
.PHONY: congestion

congestion: $(CONGESTION_DB)
	mkdir -p $(CONGESTION_DIR)
	CONGESTION_DB=$< CONGESTION_DIR=$(CONGESTION_DIR) $(call layout,flow/congestion.tcl,$(CONGESTION_DIR)/congestion.log)
	python3 scripts/congestion_map.py --folder $(CONGESTION_DIR)

# Clock tree
cts: $(CTS_DIR)/cts.odb

$(CTS_DIR)/inputs.sum: $(PLACE_DIR)/placed.def FORCE
	$(call digest,$< flow/cts.tcl flow/electrical.tcl flow/margins.tcl flow/loops.tcl flow/reports.tcl $(FUNC_SDC) $(SETTINGS),$(LAYOUT_VERSION))

$(CTS_DIR)/cts.odb: $(CTS_DIR)/inputs.sum
	$(call layout,flow/cts.tcl,$(CTS_DIR)/cts.log)

# Routing
route: $(ROUTE_DIR)/routed.odb

$(ROUTE_DIR)/inputs.sum: $(CTS_DIR)/cts.odb FORCE
	$(call digest,$< flow/route.tcl flow/electrical.tcl flow/margins.tcl flow/reports.tcl $(FUNC_SDC) $(SETTINGS),$(strip $(LAYOUT_VERSION) $(LAYER_ADJUSTMENT)))

$(ROUTE_DIR)/routed.odb: $(ROUTE_DIR)/inputs.sum
	$(call layout,flow/route.tcl,$(ROUTE_DIR)/route.log)

# Setup paths by class after the clock tree
# The tree folder builds the tree on the placed database as the clock tree
# stage does and stops before its timing repair, and the cts folder times
# that stage's database. make paths-trial repairs the database again with
# PATHS_MARGIN ps of setup in hand and the cells of PATHS_DONT_USE barred.
PATHS_DIR := $(BUILD)/paths
PATHS_MARGIN ?= 40
PATHS_DONT_USE ?=
PATHS_TRIAL := margin-$(PATHS_MARGIN)$(if $(PATHS_DONT_USE),-barred)
.PHONY: paths paths-trial paths-final

# $(call path_survey,STAGE,FOLDER)
define path_survey
	mkdir -p $(2)
	PATH_SURVEY_STAGE=$(1) PATH_SURVEY_DIR=$(2) $(call layout,flow/path_survey.tcl,$(2)/survey.log)
	python3 scripts/path_survey.py --folder $(2) --sdc $(FUNC_SDC) --picture $(2)/paths.png > $(2)/paths.rpt
	python3 scripts/vt_share.py --netlist $(2)/netlist.v --lef $(LAYOUT_LEFS) > $(2)/vt_share.rpt
endef

paths: $(CTS_DIR)/cts.odb
	$(call path_survey,tree,$(PATHS_DIR)/tree)
	$(call path_survey,cts,$(PATHS_DIR)/cts)

paths-final: $(FINAL_DIR)/$(TOP).def
	$(call path_survey,final,$(PATHS_DIR)/final)

paths-trial: export PATH_SURVEY_MARGIN = $(PATHS_MARGIN)
paths-trial: export PATH_SURVEY_DONT_USE = $(PATHS_DONT_USE)
paths-trial: $(CTS_DIR)/cts.odb
	$(call path_survey,cts,$(PATHS_DIR)/$(PATHS_TRIAL))

# Release 1.3 database
# Sign-off holds the outline, the pins and their order to release 1.3, which
# a parent already uses (release 1.4 is a metal-only change of it). Release
# 1.3 is built by the flow of its own commit in a folder of its own, and must
# equal the release build byte for byte (eco/release_1_3.sha256). The sub-make
# gets none of this make's variables, and runs at the release build's thread
# count, because the database depends on it.
BASE_COMMIT := b020f53
BASE_THREADS := 8
BASE_DIR := $(BUILD)/base
BASE_SOURCE := $(BASE_DIR)/src
BASE_FINAL := $(BASE_SOURCE)/build/final
BASE_SOURCES_TAKEN := $(BASE_DIR)/$(BASE_COMMIT).taken
.PHONY: base

$(BASE_SOURCES_TAKEN):
	@git cat-file -e '$(BASE_COMMIT)^{commit}' 2>/dev/null || { echo "base: commit $(BASE_COMMIT) is not in this repository's history"; exit 1; }
	rm -rf $(BASE_SOURCE)
	mkdir -p $(BASE_SOURCE)
	git archive $(BASE_COMMIT) | tar -x -C $(BASE_SOURCE)
	touch $@

base: $(BASE_SOURCES_TAKEN)
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u TOP -u BUILD -u RTL -u THREADS -u LAYOUT -u LAYER_ADJUSTMENT \
	    make -C $(BASE_SOURCE) THREADS=$(BASE_THREADS) BUILD=build eco > $(BASE_DIR)/build.log 2>&1 \
	    || { tail -n 20 $(BASE_DIR)/build.log; exit 1; }
	cd $(BASE_FINAL) && sha256sum --check --strict $(CURDIR)/eco/release_1_3.sha256

# Timing ECO on the extracted wires, and the final database
export ECO_START := $(ROUTE_DIR)/routed.odb
HOLD_STAGES := place=$(PLACE_DIR)/added_cells.txt cts=$(CTS_DIR)/added_cells.txt route=$(ROUTE_DIR)/added_cells.txt

eco: $(FINAL_DIR)/$(TOP).def

$(ECO_DIR)/inputs.sum: $(ECO_START) FORCE
	$(call digest,$< flow/eco.tcl flow/eco_procs.tcl flow/margins.tcl flow/reports.tcl eco/spare_group.txt scripts/eco_changes.py scripts/hold_buffers.py $(WIRING_CHECK) $(FUNC_SDC) constraints/shift.sdc $(SETTINGS),$(strip $(LAYOUT_VERSION) $(LAYER_ADJUSTMENT)))

$(FINAL_DIR)/$(TOP).def: $(ECO_DIR)/inputs.sum
	mkdir -p $(FINAL_DIR)
	rm -rf $(ECO_DIR)/round* $(ECO_DIR)/drc.rpt
	$(call layout,flow/eco.tcl,$(ECO_DIR)/eco.log)
	python3 scripts/hold_buffers.py --netlist $(FINAL_DIR)/$(TOP).v --lef $(LAYOUT_LEFS) \
	    --stage $(HOLD_STAGES) eco=$(ECO_DIR)/added_cells.txt --hold-names '$(HOLD_CELL_NAMES)' \
	    --out $(ECO_DIR)/hold_buffers.rpt

# Equivalence of the routed netlist with the RTL
include tools/equiv.mk

# Scan shift, reset check, power reports, gating and SLVT shares
include tools/checks.mk

# Layout stream
gds: $(FINAL_DIR)/$(TOP).gds

$(FINAL_DIR)/gds.sum: $(FINAL_DIR)/$(TOP).def FORCE
	$(call digest,$< flow/gds.py,)

$(FINAL_DIR)/$(TOP).gds: $(FINAL_DIR)/gds.sum
	python3 flow/gds.py --def $(FINAL_DIR)/$(TOP).def --top $(TOP) --out $@

# README picture of the routed block, reduced to a small palette
picture: $(FINAL_DIR)/$(TOP).def
	LAYOUT_DEF=$< PICTURE=$(FINAL_DIR)/layout_full.png QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -threads $(THREADS) -exit flow/layout_picture.tcl > $(FINAL_DIR)/picture.log 2>&1
	convert $(FINAL_DIR)/layout_full.png -resize 720x -colors 32 PNG8:doc/layout.png

# Views for chip integration
# The commit whose flow built the database, named in the generated tables
BUILD_COMMIT ?= $(shell git log -1 --format=%h 2>/dev/null)
VIEW_CORNERS := ss tt ff
VIEWS := $(HANDOFF_DIR)/$(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib)

# LEF and Liberty, which sign-off compares with the committed copies in views/
# Each timing view is written in a session with its corner alone, from the
# functional constraints without the driving cells, which would otherwise be
# counted into every arc of the view.
views: $(VIEWS)

$(HANDOFF_DIR)/views.sum: $(FINAL_DIR)/$(TOP).def FORCE
	$(call digest,$(FINAL_DIR)/$(TOP).odb $(FINAL_DIR)/$(TOP).spef flow/handoff.tcl flow/finish_views.py constraints/func.sdc $(SETTINGS),$(LAYOUT_VERSION))

$(VIEWS) &: $(HANDOFF_DIR)/views.sum
	mkdir -p $(HANDOFF_DIR)/work
	grep -v '^set_driving_cell' constraints/func.sdc > $(HANDOFF_DIR)/work/view.sdc
	for corner in $(VIEW_CORNERS); do \
	    HANDOFF_CORNER=$${corner^^} $(call layout,flow/handoff.tcl,$(HANDOFF_DIR)/work/view_$$corner.log); \
	    python3 flow/finish_views.py liberty $(HANDOFF_DIR)/work/$(TOP)_$$corner.lib $(HANDOFF_DIR)/$(TOP)_$$corner.lib; \
	done
	python3 flow/finish_views.py lef $(HANDOFF_DIR)/work/$(TOP).lef $(HANDOFF_DIR)/$(TOP).lef

# Pin table by edge
pins: $(FINAL_DIR)/$(TOP).def
	mkdir -p $(HANDOFF_DIR)
	python3 scripts/pin_table.py --def $< --csv $(HANDOFF_DIR)/$(TOP)_pins.csv --rst doc/pins.rst --commit "$(BUILD_COMMIT)"

# Clock insertion delays and port register skew, one session a corner
clocks: $(FINAL_DIR)/$(TOP).def
	mkdir -p $(HANDOFF_DIR)/work
	for corner in $(VIEW_CORNERS); do \
	    HANDOFF_CORNER=$${corner^^} $(call layout,flow/clock_report.tcl,$(HANDOFF_DIR)/work/clocks_$$corner.log); \
	    cp $(HANDOFF_DIR)/work/clocks_$$corner.csv $(HANDOFF_DIR)/$(TOP)_clocks_$$corner.csv; \
	done
	python3 scripts/clock_table.py --reports $(HANDOFF_DIR)/work --rst doc/clocks.rst --commit "$(BUILD_COMMIT)"

# The rest of the hand-off. The power reports of both ratings come from make
# own-checks, which make signoff runs for each rating, on the same build.
handoff: views pins clocks $(FINAL_DIR)/$(TOP).gds
	for mode in func func_1500 shift; do \
	    HANDOFF_MODE=$$mode $(call layout,flow/handoff_sdc.tcl,$(HANDOFF_DIR)/work/sdc_$$mode.log); \
	done
	$(call layout,flow/handoff_netlist.tcl,$(HANDOFF_DIR)/work/netlist.log)
	cp $(FINAL_DIR)/$(TOP).gds $(FINAL_DIR)/$(TOP).v $(FINAL_DIR)/$(TOP).spef $(HANDOFF_DIR)/
	for rating in '' _1500; do \
	    for run in workload idle twolane; do \
	        report=$(BUILD)/power$$rating/$$run$$rating.rpt; \
	        test -f $$report || { echo "no $$report: run make signoff for both ratings first"; exit 1; }; \
	        cp $$report $(HANDOFF_DIR)/$(TOP)_power_$$run$$rating.rpt; \
	    done; \
	    cp $(BUILD)/power$$rating/summary.rpt $(HANDOFF_DIR)/$(TOP)_power_summary$$rating.rpt; \
	done
	python3 scripts/power_table.py --rating '1.35 GHz' $(BUILD)/power '' --rating '1.5 GHz' $(BUILD)/power_1500 _1500 \
	    --rst doc/power.rst --commit "$(BUILD_COMMIT)"
	ls -l $(HANDOFF_DIR)

# Power by class and by unit
# The power checks write each run's instance table, and a whole sign-off run
# leaves one of its workload, which is added where it exists.
power-breakdown:
	for rating in '' _1500; do \
	    reports=$(BUILD)/power$$rating; \
	    name=$$([ -z "$$rating" ] && echo 1.35 || echo 1.5)' GHz'; \
	    tables=; \
	    for run in workload$$rating idle$$rating twolane$$rating; do \
	        python3 scripts/power_breakdown.py split --table $$reports/$$run.instances.tsv \
	            --clock-table $$reports/$$run.instances.tsv.clock --netlist $(FINAL_DIR)/$(TOP).v --lef $(LAYOUT_LEFS) \
	            --name $$run --csv $$reports/$$run.breakdown.csv; \
	        tables="$$tables $$reports/$$run.breakdown.csv"; \
	    done; \
	    signoff_table=$(BUILD)/signoff/whole$$rating/power/instances.tsv; \
	    if [ -f $$signoff_table ]; then \
	        python3 scripts/power_breakdown.py split --table $$signoff_table --netlist $(FINAL_DIR)/$(TOP).v --lef $(LAYOUT_LEFS) \
	            --name signoff$$rating --csv $$reports/signoff$$rating.breakdown.csv; \
	        tables="$$tables $$reports/signoff$$rating.breakdown.csv"; \
	    fi; \
	    python3 scripts/power_breakdown.py table --csv $$tables --source "the build of commit $(BUILD_COMMIT)" \
	        --rating "$$name" --rst $$reports/breakdown.rst; \
	done

# Sign-off
# One layout carries two ratings. SIGNOFF_CONFIG names the configuration that
# judges it: bachata_knn at 1.35 GHz (the default) or bachata_knn_1500 at
# 1.5 GHz. The rating's suffix also picks the cases and constraints of the
# project's own power checks and the folders of both.
# Both parts run whatever the first gives, and the target fails if either fails.
# SIGNOFF_FLAGS=--record renews the configuration's rows of runs/signoff.csv.
SIGNOFF_CONFIG ?= $(TOP)
export RATING := $(patsubst $(TOP)%,%,$(SIGNOFF_CONFIG))
SIGNOFF_JOBS ?= 4
# Sign-off runs on one build take a lock and run one at a time. A release run
# of 1.2 made side by side with the whole run failed its equivalence check
# once, on inputs that were the same as in every passing run.
SIGNOFF_LOCK = flock $(BUILD)/signoff.lock

signoff: base $(FINAL_DIR)/$(TOP).gds views $(SYNTH_DIR)/$(TOP).v
	status=0; \
	$(SIGNOFF_LOCK) signoff run signoff/$(SIGNOFF_CONFIG).toml -D build=$(BUILD) --out $(BUILD)/signoff/whole$(RATING) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory own-checks SIGNOFF_CONFIG=$(SIGNOFF_CONFIG) || status=1; \
	exit $$status

# The release run, on a build that make signoff has finished
.PHONY: release-run
release-run: base $(FINAL_DIR)/$(TOP).gds views $(SYNTH_DIR)/$(TOP).v
	$(SIGNOFF_LOCK) signoff run signoff/$(SIGNOFF_CONFIG).toml --release -D build=$(BUILD) --out $(BUILD)/signoff/release$(RATING) -j $(SIGNOFF_JOBS)

# Margin builds
# Two builds from scratch on the same floorplan and flow, each in a folder of
# its own: the release 1.1 RTL through the whole flow to the routed database,
# and the current RTL with the global-route layer adjustment raised to 0.30, up to
# the route stage's global route and its repair, without detailed routing.
# Their congestion and route reports give the margins of the floorplan.
MARGIN_RTL11_DIR := $(BUILD)/margin-rtl11
MARGIN_ADJUST30_DIR := $(BUILD)/margin-adjust30
MARGIN_RTL11_COMMIT := a520a25
.PHONY: margin-rtl11 margin-adjust30

margin-rtl11:
	@git cat-file -e '$(MARGIN_RTL11_COMMIT)^{commit}' 2>/dev/null || { echo "margin-rtl11: commit $(MARGIN_RTL11_COMMIT) is not in this repository's history"; exit 1; }
	rm -rf $(MARGIN_RTL11_DIR)/rtl
	mkdir -p $(MARGIN_RTL11_DIR)
	git archive $(MARGIN_RTL11_COMMIT) rtl | tar -x -C $(MARGIN_RTL11_DIR)
	$(MAKE) --no-print-directory BUILD=$(MARGIN_RTL11_DIR) RTL="$$(ls $(MARGIN_RTL11_DIR)/rtl/*.sv | LC_ALL=C sort | tr '\n' ' ')" route groute congestion

margin-adjust30:
	$(MAKE) --no-print-directory BUILD=$(MARGIN_ADJUST30_DIR) LAYER_ADJUSTMENT=0.30 groute congestion route-global

# Global route and repair of the route stage, without detailed routing
.PHONY: route-global
ROUTE_GLOBAL_DIR := $(BUILD)/route-global
route-global: $(CTS_DIR)/cts.odb
	mkdir -p $(ROUTE_GLOBAL_DIR)
	ROUTE_GLOBAL_DIR=$(ROUTE_GLOBAL_DIR) $(call layout,flow/route_global.tcl,$(ROUTE_GLOBAL_DIR)/route.log)

# Checks on the placed design
early: $(PLACE_DIR)/placed.def
	signoff run signoff/$(TOP)_1500.toml -D build=$(BUILD) --early $< --out $(BUILD)/signoff/early -j $(THREADS)

check-floorplan: $(PLACE_DIR)/placed.def
	python3 scripts/check_floorplan.py --def $< --plan $(FLOORPLAN_DIR)/plan.json --settings $(SETTINGS) \
	    --retry-report $(PLACE_DIR)/retry_loop.rpt

# Checks on the routed design
check-flow: $(FINAL_DIR)/$(TOP).def $(GROUTE_DIR)/congestion.rpt
	python3 scripts/check_flow.py --build $(BUILD) --top $(TOP) --pending signoff/pending

# Feed points of the IR drop check, from the parent's bumps over the mesh
# The feed points stand in the layout configuration that both ratings include.
sources: $(FINAL_DIR)/$(TOP).def
	python3 scripts/bump_sources.py --def $< --config signoff/$(TOP)_layout.toml

clean-flow:
	rm -rf $(SYNTH_DIR) $(FLOORPLAN_DIR) $(PLACE_DIR) $(GROUTE_DIR) $(CTS_DIR) $(ROUTE_DIR) $(ECO_DIR) $(FINAL_DIR) $(HANDOFF_DIR)

# Bench cases and landing checks
cases:
	python3 model/gen_cases.py

ci:
	BUILD=$(BUILD) scripts/ci.sh
