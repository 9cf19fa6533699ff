FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
OPENROAD ?= openroad
NUM_CORES := 8
CPUS := 0-7
BUILD ?= $(CURDIR)/build/flow

# DFFHQx4 and DFFLQx4 have no scan twin; the platform sets this list, so only the command line overrides it
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

orfs = taskset -c $(CPUS) $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)"
tile_flow = $(orfs) DESIGN_CONFIG=$(CURDIR)/flow/compositor_tile/config.mk WORK_HOME=$(BUILD)/compositor_tile
top_flow = $(orfs) DESIGN_CONFIG=$(CURDIR)/flow/compositor/config.mk WORK_HOME=$(BUILD)/compositor TILE_RESULTS=$(tile_results)

tile_results := $(BUILD)/compositor_tile/results/asap7/compositor_tile/base
tile_logs := $(BUILD)/compositor_tile/logs/asap7/compositor_tile/base
tile_reports := $(BUILD)/compositor_tile/reports/asap7/compositor_tile/base
top_results := $(BUILD)/compositor/results/asap7/compositor/base

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-route tile-final tile-abstract tile-views tile-clean
.PHONY: top-synth top-floorplan top-place top-cts top-route top-grt top-final top-clean
.PHONY: ci-flow check-flow check-floorplan

# compositor_tile
tile-synth:
	$(tile_flow) synth

tile-floorplan:
	$(tile_flow) floorplan

tile-place:
	$(tile_flow) place

tile-cts:
	$(tile_flow) cts

tile-route:
	$(tile_flow) route

tile-final:
	$(tile_flow) finish

# abstract views, one corner a session, from the stage named by TILE_STAGE
# the views are removed first, so that a stale view never stands in for a failed session
TILE_STAGE ?= 3_place
tile_views := $(foreach corner,slow typical fast,$(tile_results)/compositor_tile_$(corner).lib) $(tile_results)/compositor_tile.lef
tile-abstract:
	rm -f $(tile_views)
	for corner in slow typical fast; do \
		$(tile_flow) run RUN_SCRIPT=$(CURDIR)/flow/scripts/tile_abstract.tcl \
			RUN_LOG_NAME_STEM=abstract_$$corner CORNERS=$$corner ABSTRACT_STAGE=$(TILE_STAGE) || exit 1; \
	done
	$(MAKE) --no-print-directory tile-views

tile-views:
	@for view in $(tile_views); do test -s $$view || { echo "missing $$view: make tile-abstract"; exit 1; }; done

# the tile's GDS for the top's merge, its cells renamed so that they do not add to the kit's
tile_macro_gds := $(tile_results)/compositor_tile_macro.gds
$(tile_macro_gds): $(tile_results)/6_final.gds flow/scripts/tile_gds_cells.py
	$${PYTHON_EXE:-python3} flow/scripts/tile_gds_cells.py $< $@ compositor_tile

.PHONY: tile-macro-gds
tile-macro-gds: $(tile_macro_gds)

tile-clean:
	rm -rf $(BUILD)/compositor_tile

# compositor, on the tile's abstract views
top-synth: tile-views
	$(top_flow) synth

top-floorplan: tile-views
	$(top_flow) floorplan

top-place: tile-views
	$(top_flow) place

top-cts: tile-views
	$(top_flow) cts

top-route: tile-views
	$(top_flow) route

# global route alone, to judge a clock tree and a floorplan before detailed routing
top-grt: tile-views
	$(top_flow) grt

# one step of the flow from the saved database before it, with no earlier step remade
# (make top-do-4_1_cts top-do-4_cts): the flow would otherwise redo every step whose
# inputs are newer, such as the whole top after the tile's views are written again
tile-do-%:
	$(tile_flow) do-$*

top-do-%: tile-views
	$(top_flow) do-$*

# route ECO on the top's routed database (flow/scripts/route_eco.tcl), a stage of make signoff
# between the detailed route and the fill: it starts from the router's database, kept as
# 5_2_route_drt.odb, and runs copies of its scripts, since OpenROAD reads a script while running it
top_eco := $(BUILD)/compositor/route_eco
.PHONY: tile-do-route-keep top-do-route-keep top-do-route-eco
tile-do-route-keep:
	cp $(tile_results)/5_2_route.odb $(tile_results)/5_2_route_drt.odb

top-do-route-keep:
	cp $(top_results)/5_2_route.odb $(top_results)/5_2_route_drt.odb

top-do-route-eco: tile-views
	test -s $(top_results)/5_2_route_drt.odb
	rm -rf $(top_eco) $(top_results)/5_2_route_eco.odb
	mkdir -p $(top_eco)
	cp flow/scripts/route_eco.tcl flow/scripts/route_eco_spef.tcl $(top_eco)/
	$(top_flow) run RUN_SCRIPT=$(top_eco)/route_eco.tcl RUN_LOG_NAME_STEM=5_2_route_eco \
		ROUTE_ECO_SOURCE=5_2_route_drt.odb
	cp $(top_results)/5_2_route.odb $(top_results)/5_2_route_eco.odb

top-final: tile-views $(tile_macro_gds)
	$(top_flow) finish

# the merge reads the renamed tile GDS; the recipe is top-do-%'s
top-do-gds: $(tile_macro_gds)

top-clean:
	rm -rf $(BUILD)/compositor

# checks
check-flow:
	tclsh scripts/check_flow.tcl $(tile_logs) $(tile_reports)

check-floorplan:
	CHECK_DATABASE=$(tile_results)/3_place.odb CHECK_CONFIG=$(CURDIR)/flow/compositor_tile/config.mk \
		$(OPENROAD) -exit -no_init -threads 1 scripts/check_floorplan.tcl
	if [ -f $(top_results)/3_place.odb ]; then \
		CHECK_DATABASE=$(top_results)/3_place.odb CHECK_CONFIG=$(CURDIR)/flow/compositor/config.mk \
		$(OPENROAD) -exit -no_init -threads 1 scripts/check_floorplan.tcl; \
	else \
		echo "check_floorplan: the top is not placed in this build, so only the tile was checked"; \
	fi

ci-flow: tile-place
	$(MAKE) --no-print-directory check-flow check-floorplan

# scan shift through every chain of the final netlists, against the stitching reports
.PHONY: scan-shift-tile scan-shift-top
top_reports := $(BUILD)/compositor/reports/asap7/compositor/base
scan_expected := $(CURDIR)/build/checks/scan_expected_top.txt

scan-shift-tile:
	FLOW_HOME=$(FLOW_HOME) scripts/scan_shift.sh -t compositor_tile -e $(tile_reports)/3_scan_chains.rpt $(tile_results)/6_final.v

# the tiles' chains 0 to 3 are the top's chains 4k to 4k+3 of tile k
scan-shift-top:
	mkdir -p $(dir $(scan_expected))
	awk '{ for (k = 0; k < 8; k++) print 4 * k + $$2, $$6 }' $(tile_reports)/3_scan_chains.rpt > $(scan_expected)
	awk '{ print $$2, $$6 }' $(top_reports)/3_scan_chains.rpt >> $(scan_expected)
	FLOW_HOME=$(FLOW_HOME) scripts/scan_shift.sh -t compositor -s verilator -e $(scan_expected) $(top_results)/6_final.v $(tile_results)/6_final.v

# the test command: function checks, the model's cases, the tile through placement and the early sign-off of both levels
.PHONY: ci
ci:
	scripts/ci.sh

# every level to GDS, the sign-off command and the project's own checks; takes hours, and a run
# keeps every step whose stamp in the build folder still matches its inputs
.PHONY: signoff signoff-plan
signoff:
	scripts/signoff.sh

signoff-plan:
	scripts/signoff.sh --plan

# the tile's per-stage timing table in doc/, from the routed tile
tile_final_rel := $(patsubst $(CURDIR)/%,%,$(tile_results))
.PHONY: stage-table
stage-table:
	CHECK_DATABASE=$(tile_final_rel)/6_final.odb CHECK_SPEF=$(tile_final_rel)/6_final.spef \
		CHECK_SDC=constraints/compositor_tile_func.sdc CHECK_TABLE=doc/stage_table.rst FLOW_HOME=$(FLOW_HOME) \
		$(OPENROAD) -exit -no_init -threads 1 scripts/stage_table.tcl

# hand-off views for chip integration, from both levels' final databases and sign-off's parasitics
HANDOFF ?= $(CURDIR)/build/handoff
HANDOFF_LEVELS ?= compositor_tile compositor
HANDOFF_SIGNOFF ?= $(CURDIR)/build/signoff
HANDOFF_CPUS ?= 13-14
.PHONY: handoff
handoff:
	BUILD=$(BUILD) HANDOFF=$(HANDOFF) HANDOFF_LEVELS="$(HANDOFF_LEVELS)" HANDOFF_SIGNOFF=$(HANDOFF_SIGNOFF) \
		HANDOFF_CPUS=$(HANDOFF_CPUS) scripts/handoff.sh

# flat timing across the hierarchy, on both levels' routed netlists and parasitics
.PHONY: flat-timing
flat-timing:
	scripts/flat_timing.sh

# global route trial on a placed database, for the congestion report
.PHONY: tile-route-trial top-route-trial
tile-route-trial:
	$(tile_flow) run RUN_SCRIPT=$(CURDIR)/flow/scripts/route_trial.tcl RUN_LOG_NAME_STEM=3_route_trial

top-route-trial: tile-views
	$(top_flow) run RUN_SCRIPT=$(CURDIR)/flow/scripts/route_trial.tcl RUN_LOG_NAME_STEM=3_route_trial
