# SPEED GRADE 1100: jihlava_psr_1100, the block at 1.1 GHz in the same slot
# Included by the Makefile. The grade has its own sources (build/grade1100/src, laid out by
# scripts/grade_sources.sh from rtl/ with release 1.4's and the grade's patches, the grade's SDC and
# the grade's flow settings), its own build folder (build/grade1100) and its own stamps. Nothing here
# changes how release 1.3's block, and so release 1.4, is built.
GRADE := build/grade1100
GSRC := $(GRADE)/src
GSTAMPS := $(GRADE)/stamps
GRESULTS := $(GRADE)/flow/results/asap7/jihlava_psr/base
GREPORTS := $(GRADE)/flow/reports/asap7/jihlava_psr/base
GLOGS := $(GRADE)/flow/logs/asap7/jihlava_psr/base

# The grade's ECO stage settings, as release 1.3's unless given.
G_ECO_SETUP_MARGIN ?= $(ECO_SETUP_MARGIN)
G_ECO_HOLD_MARGIN ?= $(ECO_HOLD_MARGIN)
G_ECO_PORT_TARGET ?= $(ECO_PORT_TARGET)
G_ECO_NEW_CELLS ?= 0
G_ECO_CLOCK_SLEW ?= $(ECO_CLOCK_SLEW)
G_ECO_HOLD_SETUP_GUARD ?= $(ECO_HOLD_SETUP_GUARD)
G_ECO_SLEW_LIMIT ?= $(ECO_SLEW_LIMIT)
G_ECO_SETTINGS = $(G_ECO_SETUP_MARGIN) $(G_ECO_HOLD_MARGIN) $(G_ECO_PORT_TARGET) $(G_ECO_NEW_CELLS) \
	$(G_ECO_CLOCK_SLEW) $(G_ECO_HOLD_SETUP_GUARD) $(G_ECO_SLEW_LIMIT)

GORFS_BASE := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(GSRC)/flow/config.mk WORK_HOME=$(CURDIR)/$(GRADE)/flow NUM_CORES=$(THREADS)
GORFS := $(GORFS_BASE) DONT_USE_CELLS="$(DONT_USE)"
GORFS_LATE := $(GORFS_BASE) DONT_USE_CELLS="$(DONT_USE_LATE)"

.PHONY: grade-sources grade-synth grade-floorplan grade-place-global grade-place grade-cts grade-grt grade-route \
	grade-final grade-gap grade-timing

grade-sources: $(GSRC)/.laid
grade-synth: $(GRESULTS)/1_synth.odb
grade-floorplan: $(GRESULTS)/2_floorplan.odb
grade-place-global: $(GRESULTS)/3_3_place_gp.odb
grade-place: $(GRESULTS)/3_place.odb
grade-cts: $(GRESULTS)/4_cts.odb
grade-grt: $(GRESULTS)/5_1_grt.odb
grade-route: $(GRESULTS)/5_route.odb
grade-final: $(GRESULTS)/6_final.odb

# The sources are laid out on every make; the script rewrites only files whose content changed.
$(GSRC)/.laid: FORCE
	scripts/grade_sources.sh $(GSRC)
	@touch $@

# INPUT STAMPS, by content, as release 1.3's (see the Makefile), over the laid-out sources.
define grade_stamp
$(GSTAMPS)/$(1).sha256: $(GSRC)/.laid FORCE
	@mkdir -p $(GSTAMPS)
	@{ cd $(GSRC) && sha256sum $(2); echo "$(THREADS) $(DONT_USE) $(DONT_USE_LATE)";$(if $(3), echo "$(3)";) } >$$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call grade_stamp,synth,rtl/*.sv constraints/* grade1100/constraints/* flow/synth.tcl flow/config.mk flow/base_config.mk))
$(eval $(call grade_stamp,floorplan,flow/scan_swap.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl))
$(eval $(call grade_stamp,place-global,flow/clock_root.tcl flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl flow/spares.json flow/clock_port.tcl flow/checks.tcl flow/layer_rc.tcl))
$(eval $(call grade_stamp,place,flow/supplies.tcl))
$(eval $(call grade_stamp,cts,flow/cts_pre.tcl flow/cts_pre_grade.tcl flow/clock_gates.tcl flow/cts.tcl flow/scan_reorder.tcl flow/port_clocks.tcl flow/clock_port.tcl))
$(eval $(call grade_stamp,route,flow/config.mk flow/base_config.mk flow/grt_pre.tcl flow/grt_post.tcl flow/clock_reach.tcl,route threads $(ROUTE_THREADS)))
$(eval $(call grade_stamp,eco,flow/eco.tcl flow/eco_clock.tcl flow/eco_setup.tcl flow/eco_hold.tcl flow/eco_extract.tcl flow/eco_edits.tcl flow/eco_clock_slew.tcl flow/eco_mode_hold.tcl flow/eco_slew.tcl flow/layer_rc.tcl,$(G_ECO_SETTINGS)))
$(eval $(call grade_stamp,final,flow/final.tcl))

# STAGES, as release 1.3's.
$(GRESULTS)/1_synth.odb: $(GSTAMPS)/synth.sha256
	$(GORFS) clean_synth
	$(GORFS) synth

$(GRESULTS)/2_floorplan.odb: $(GRESULTS)/1_synth.odb $(GSTAMPS)/floorplan.sha256
	$(GORFS) clean_floorplan
	$(GORFS) do-floorplan

$(GRESULTS)/3_3_place_gp.odb: $(GRESULTS)/2_floorplan.odb $(GSTAMPS)/place-global.sha256
	$(GORFS) clean_place
	$(GORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(GRESULTS)/3_place.odb: $(GRESULTS)/3_3_place_gp.odb $(GSTAMPS)/place.sha256
	$(GORFS) clean_resize
	$(GORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(GRESULTS)/4_cts.odb: $(GRESULTS)/3_place.odb $(GSTAMPS)/cts.sha256
	$(GORFS_LATE) clean_cts
	$(GORFS_LATE) do-cts

# The route stage is split at the global route, so that each lever is judged there and the detailed
# route starts from the saved global route.
$(GRESULTS)/5_1_grt.odb: $(GRESULTS)/4_cts.odb $(GSTAMPS)/route.sha256
	$(GORFS_LATE) clean_route
	$(GORFS_LATE) NUM_CORES=$(ROUTE_THREADS) do-5_1_grt PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/$(GSRC)/flow/grt_pre.tcl \
		POST_GLOBAL_ROUTE_TCL=$(CURDIR)/$(GSRC)/flow/grt_post.tcl

# Two detailed routes never run side by side (each takes about 28 GB of the 48): where one make builds
# both blocks (make signoff), the grade's waits for release 1.3's. Elsewhere the grade's route needs
# nothing of release 1.3's block, which an order-only prerequisite would build.
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
$(GRESULTS)/5_2_detailed.odb: | $(RESULTS)/5_2_detailed.odb
endif
$(GRESULTS)/5_2_detailed.odb: $(GRESULTS)/5_1_grt.odb
	$(GORFS_LATE) NUM_CORES=$(ROUTE_THREADS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(GRESULTS)/5_route.odb $@

$(GRESULTS)/5_route.odb: $(GRESULTS)/5_2_detailed.odb $(GSTAMPS)/eco.sha256
	cp $(GRESULTS)/5_2_detailed.odb $@
	$(GORFS_LATE) run RUN_SCRIPT=$(CURDIR)/$(GSRC)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
		ECO_SETUP_MARGIN=$(G_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(G_ECO_HOLD_MARGIN) \
		ECO_PORT_TARGET=$(G_ECO_PORT_TARGET) ECO_NEW_CELLS=$(G_ECO_NEW_CELLS) \
		ECO_CLOCK_SLEW=$(G_ECO_CLOCK_SLEW) ECO_HOLD_SETUP_GUARD=$(G_ECO_HOLD_SETUP_GUARD) \
		ECO_SLEW_LIMIT=$(G_ECO_SLEW_LIMIT)
	touch $@

$(GRESULTS)/6_final.odb: $(GRESULTS)/5_route.odb $(GSTAMPS)/final.sha256
	$(GORFS_LATE) clean_finish
	$(GORFS_LATE) do-finish do-gds

# TIMING BY PATH GROUP
# grade-gap times release 1.3's routed block (rebuilt here) against the grade's func constraints, as
# the grade's starting point; grade-timing times the grade's own block at STAGE (place, cts, grt or
# final). Each prints failing endpoints by group and writes build/grade1100/timing/NAME.tsv.
grade-gap: $(RESULTS)/6_final.odb
	mkdir -p $(GRADE)/timing
	ODB=$(RESULTS)/6_final.odb SPEF=$(RESULTS)/6_final.spef SDC=grade1100/constraints/func.sdc \
		OUT=$(GRADE)/timing/gap.tsv openroad -exit -no_splash scripts/timing_groups.tcl

grade-timing:
	@case "$(STAGE)" in place|cts|grt|final) ;; *) echo "error: give STAGE as place, cts, grt or final"; exit 1;; esac
	mkdir -p $(GRADE)/timing
	case $(STAGE) in \
	place) odb=$(GRESULTS)/3_place.odb; spef=placement; export IDEAL=1;; \
	cts) odb=$(GRESULTS)/4_cts.odb; spef=placement;; \
	grt) odb=$(GRESULTS)/5_1_grt.odb; spef=global_routing;; \
	final) odb=$(GRESULTS)/6_final.odb; spef=$(GRESULTS)/6_final.spef;; \
	esac; \
	ODB=$$odb SPEF=$$spef SDC=grade1100/constraints/func.sdc \
		OUT=$(GRADE)/timing/$(STAGE).tsv openroad -exit -no_splash scripts/timing_groups.tcl

# SIGN-OFF OF THE GRADE
# The grade's sign-off configuration, and our own checks on the grade's block, as release 1.4's
# (see the Makefile's signoff-checks), with the grade's constraints, limits, spare plan and period.
# grade-checks runs every check whatever an earlier one gave, and fails if any failed.
GVIEWS := $(GRADE)/views
GPORT_LIMIT := 45.45
GPERIOD_NS := 0.909

.PHONY: grade-signoff grade-signoff-run grade-checks grade-check-floorplan grade-cell-mix grade-spare-check \
	grade-spare-fault grade-clock-tree grade-views grade-check-views grade-grid-tracks grade-power-peak \
	grade-scan-shift grade-saturation grade-fourstate grade-copy-limit grade-idle-ratio grade-drop-in \
	grade-drop-in-fault base-inputs base-inputs-fault grade-release

# The three run side by side once the block is built, as release 1.3's sign-off recipe runs its own.
grade-signoff: grade-final
	$(MAKE) -k -j3 grade-signoff-run grade-checks grade-idle-ratio

grade-signoff-run: grade-final
	signoff run signoff/jihlava_psr_1100.toml --record

grade-release: grade-final
	signoff run signoff/jihlava_psr_1100.toml --release --out build/signoff/release-1100

grade-checks: grade-final
	status=0; \
	for check in grade-check-floorplan grade-cell-mix grade-spare-check grade-spare-fault grade-clock-tree \
			grade-check-views grade-grid-tracks grade-power-peak grade-scan-shift grade-saturation \
			grade-fourstate grade-copy-limit base-inputs base-inputs-fault; do \
		$(MAKE) $$check || { echo "CHECK FAILED: $$check"; status=1; }; \
	done; \
	exit $$status

grade-check-floorplan: $(GRESULTS)/3_place.odb
	openroad -python -exit -no_splash scripts/check_floorplan.py \
		--odb $(GRESULTS)/3_place.odb --config $(GSRC)/flow/config.mk

grade-cell-mix: $(GRESULTS)/6_final.odb
	openroad -python -exit -no_splash scripts/cell_mix.py --odb $(GRESULTS)/6_final.odb

grade-spare-check: $(GRESULTS)/6_final.odb
	mkdir -p $(GRADE)/spares
	openroad -python -exit -no_splash scripts/spare_check.py --odb $(GRESULTS)/6_final.odb \
		--plan grade1100/flow/spares.json --inserted $(GRESULTS)/3_3_place_gp.odb --json $(GRADE)/spares/groups.json
	for corner in SS TT; do \
		CORNER=$$corner ODB=$(GRESULTS)/6_final.odb OUT=$(GRADE)/spares/leakage_$$corner.json \
			openroad -exit -no_splash scripts/spare_leakage.tcl || exit 1; \
	done

grade-spare-fault: $(GRESULTS)/3_place.odb
	ODB=$(GRESULTS)/3_place.odb PLAN=grade1100/flow/spares.json scripts/spare_fault.sh

# Sign-off's port window at the grade is 45.45 ps.
grade-clock-tree: $(GRESULTS)/6_final.odb
	mkdir -p $(GRADE)/clock_tree
	status=0; \
	for corner in SS TT FF; do \
		CORNER=$$corner ODB=$(GRESULTS)/6_final.odb SPEF=$(GRESULTS)/6_final.spef SDC=grade1100/constraints/func.sdc \
			PORT_LIMIT=$(GPORT_LIMIT) openroad -exit -no_splash scripts/clock_tree.tcl \
			>$(GRADE)/clock_tree/$$corner.txt 2>&1 || status=1; \
		cat $(GRADE)/clock_tree/$$corner.txt; \
	done; \
	exit $$status

grade-views: $(GVIEWS)/jihlava_psr.lef

$(GVIEWS)/jihlava_psr.lef: $(GRESULTS)/6_final.odb scripts/views.py flow/views_abstract.tcl flow/views_constraints.tcl \
		flow/views_model.tcl grade1100/constraints/func.sdc grade1100/constraints/shift.sdc grade1100/constraints/mbist.sdc
	FLOW_HOME=$(FLOW_HOME) python3 scripts/views.py --results $(GRESULTS) --out $(GVIEWS) --source $(GSRC)

grade-check-views: $(GVIEWS)/jihlava_psr.lef
	FLOW_HOME=$(FLOW_HOME) python3 scripts/check_views.py --views $(GVIEWS)

grade-grid-tracks: $(GRESULTS)/2_floorplan.odb
	openroad -python -exit -no_splash scripts/grid_tracks.py --odb $(GRESULTS)/2_floorplan.odb \
		--json $(GRADE)/grid_tracks.json

grade-power-peak: $(GRESULTS)/6_final.odb
	status=0; \
	for part in traffic bist; do \
		python3 scripts/power_window.py $$part --config signoff/jihlava_psr_1100.toml \
			--out $(GRADE)/power/$$part.toml || status=1; \
		signoff run $(GRADE)/power/$$part.toml --only placement,power,ir --out build/signoff/power-1100-$$part \
			|| status=1; \
	done; \
	python3 scripts/peak_power.py build/signoff/power-1100-traffic build/signoff/power-1100-bist || status=1; \
	exit $$status

grade-scan-shift: $(GRESULTS)/6_final.odb
	python3 scripts/scan_shift.py --netlist $(GRESULTS)/6_final.v --out $(GRADE)/scan_shift

# The grade's RTL saturates ERROR_COUNT from synthesis on, so the bench runs on its RTL and both of
# its netlists.
grade-saturation: $(GRESULTS)/6_final.odb
	scripts/saturation.sh $(GSRC)/rtl
	scripts/saturation.sh $(GRESULTS)/1_2_yosys.v
	scripts/saturation.sh $(GRESULTS)/6_final.v

grade-fourstate: $(GSRC)/.laid
	scripts/fourstate.sh $$(python3 -c 'import json; print(" ".join(json.load(open("grade1100/design.json"))["files"]))')

grade-copy-limit: $(GSRC)/.laid
	scripts/copy_limit.sh $(GSRC)/rtl

grade-idle-ratio: $(GRESULTS)/6_final.odb
	python3 scripts/idle_ratio.py --netlist $(GRESULTS)/6_final.v --spef $(GRESULTS)/6_final.spef --peak \
		--out $(GRADE)/idle_ratio --period-ns $(GPERIOD_NS) --sdc grade1100/constraints/func.sdc \
		--limits signoff/jihlava_psr_1100.limits.toml --flow-config $(GSRC)/flow/config.mk

# DROP-IN
# The grade's abstract against release 1.4's, pin for pin and strap for strap, and a copy with one pin
# moved that must fail.
grade-drop-in: $(GVIEWS)/jihlava_psr.lef $(VIEWS)/jihlava_psr.lef
	python3 scripts/drop_in.py --reference $(VIEWS) --candidate $(GVIEWS)

grade-drop-in-fault: $(GVIEWS)/jihlava_psr.lef $(VIEWS)/jihlava_psr.lef
	scripts/drop_in_fault.sh $(VIEWS) $(GVIEWS)

# RELEASE 1.3'S INPUTS
# Every input that builds release 1.3's block, and so release 1.4, as at release 1.4's build commit.
base-inputs:
	python3 scripts/base_inputs.py

base-inputs-fault:
	scripts/base_inputs_fault.sh

# MAKE SIGNOFF AND CI
# make signoff builds and signs off the grade, holds release 1.3's inputs, and compares the grade's
# abstract with release 1.4's, before release 1.3's and release 1.4's sign-off (the Makefile's signoff
# recipe). The drop-in checks are prerequisites here, not grade-checks, because they need release
# 1.4's views, which only this make may build while it builds release 1.4. CI adds the grade's
# function and the checks of its sources.
#
# make signoff runs without -j: the flow's own make gets several stage goals on one command line, and
# they have no order among themselves, so a jobserver would run them side by side. The grade's
# detailed route waits for release 1.3's (each about 28 GB) wherever one make builds both; the grade's
# sign-off, checks and idle ratio (about 17 GB) run three at a time once its block is built, and
# release 1.3's and release 1.4's sign-off three at a time in the Makefile's recipe after them.
signoff: grade-signoff base-inputs base-inputs-fault grade-drop-in grade-drop-in-fault

.PHONY: grade-ci grade-function
ci: grade-ci

grade-ci:
	$(MAKE) base-inputs base-inputs-fault grade-function grade-fourstate grade-copy-limit
	scripts/saturation.sh $(GSRC)/rtl

grade-function: $(GSRC)/.laid
	signoff run signoff/jihlava_psr_1100.toml --only lock,design,bench,coverage,mutants --out build/signoff/function-1100

# RELEASE EXCERPTS
# The worst paths and the routed picture of each block of a release come from that release's build:
# release 1.4's changed block (the ECO's sign-off run and final report) and the grade's. RUN names the
# run that built them.
.PHONY: release-excerpts
release-excerpts:
	@test -n "$(RUN)" || { echo "error: give RUN, the run that built the blocks"; exit 1; }
	python3 scripts/path_excerpts.py --run build/signoff/jihlava_psr_eco --out runs/worst-paths.rst \
		--title "Worst paths of release 1.4's block, sign-off run of $(RUN)"
	python3 scripts/path_excerpts.py --run build/signoff/jihlava_psr_1100 --out runs/grade-1100-worst-paths.rst \
		--title "Worst paths of the speed grade 1100, sign-off run of $(RUN)"
	convert build/flow/reports/asap7/jihlava_psr/eco/final_routing.webp.png -resize 1100x -colors 128 \
		PNG8:runs/routed.png
	convert $(GREPORTS)/final_routing.webp.png -resize 1100x -colors 128 PNG8:runs/grade-1100-routed.png

include grade1100/handoff.mk

# RELEASE BUILD
# Every block of a release, from an empty build folder, with the flows side by side where memory
# allows (scripts/release_build.sh), then make signoff and the release bars of release 1.4 and the grade.
.PHONY: release-build
release-build:
	scripts/release_build.sh
