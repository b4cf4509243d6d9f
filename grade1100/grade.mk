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
