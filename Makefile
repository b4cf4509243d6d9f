FLOW_HOME ?= /opt/orfs/flow
# The project's scripts read it too, so it reaches them even where the environment lacks it.
export FLOW_HOME
THREADS ?= 8
# The detailed router takes most of the flow's time (4 h 41 min at 8 threads on the seventh pass), so the
# route stage has a thread count of its own. Its result depends on it, so the route stamp carries it.
ROUTE_THREADS ?= 14

RESULTS := build/flow/results/asap7/jihlava_psr/base

# A stage that fails leaves no result, so that the next make runs it again: a failed ECO had left the
# detailed route's copy as 5_route.odb, which the next make took for the ECO's result.
.DELETE_ON_ERROR:
STAMPS := build/stamps

# The platform overwrites DONT_USE_CELLS, so it is given here. DFFHQx4 and DFFLQx4 have no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

# From the clock tree on, hold repair may use the delay cells (HB1xp67 to HB4xp67), which the
# platform's *xp* pattern bars with the small logic cells. The other xp cells stay barred.
DONT_USE_LATE := *x1p*_ASAP7* A*xp*_ASAP7* F*xp*_ASAP7* HA*xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* \
	N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

# Slack that the routed block must keep on its own extraction, and the farthest that a port register
# may lie after the mean clock arrival, in ps, or the ECO stage repairs them. Hold is repaired by
# threshold swaps to the 15 ps that sign-off should keep, as far as setup through each cell allows.
ECO_SETUP_MARGIN ?= 10
ECO_HOLD_MARGIN ?= 15
ECO_PORT_TARGET ?= 30
# With 1, clock pins over the slew figure get a buffer, test-mode hold endpoints under the margin a
# delay cell, and func hold that the swaps leave under it buffers, and the detailed router runs over
# the whole block again. On the third pass's block that route took two hours for its first two
# passes and stopped in its third with DRT-1231, twice. On the ninth pass's route (run eco10) it
# stopped with DRT-1231 on a cell that the ECO had not touched; routed again without that cell's
# wires, it ended with 35 violations (M1 and M2 spacing between the kept trunk rules' nets and the
# rails) and hold at -4.6 ps, so it is off.
ECO_NEW_CELLS ?= 0
# Register clock pins over this slew at the typical corner, in ps, get a buffer of their own
# (sign-off's limit is 60).
ECO_CLOCK_SLEW ?= 57
# Load pins over this slew at the slow corner, in ps, get their driver in a faster flavour (the
# Liberty limit on most input pins is 320).
ECO_SLEW_LIMIT ?= 300
# A test-mode hold endpoint gets a delay cell only where func setup through it keeps this much more
# than ECO_SETUP_MARGIN, in ps.
ECO_HOLD_SETUP_GUARD ?= 60
ECO_SETTINGS = $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_PORT_TARGET) $(ECO_NEW_CELLS) $(ECO_CLOCK_SLEW) \
	$(ECO_HOLD_SETUP_GUARD) $(ECO_SLEW_LIMIT)

ORFS_BASE := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/build/flow NUM_CORES=$(THREADS)
ORFS := $(ORFS_BASE) DONT_USE_CELLS="$(DONT_USE)"
ORFS_LATE := $(ORFS_BASE) DONT_USE_CELLS="$(DONT_USE_LATE)"

.PHONY: all synth floorplan place-global place cts route final eco eco-sources check-floorplan early cases function \
	function-eco saturation saturation-rtl saturation-fault gds-layers gds-layers-fault signoff-base \
	fourstate copy-limit scan-shift cell-mix spare-check spare-check-placed spare-fault spare-fault-eco clock-tree tree-judge spare-map idle-ratio power-peak ir-map grid-tracks views \
	check-views ci signoff signoff-checks clean picture notes package check-package package-fault release FORCE
all: final

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place-global: $(RESULTS)/3_3_place_gp.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
route: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.odb

# INPUT STAMPS
# A stage reruns when the content of its inputs changes, not their dates, so a fresh checkout over
# a kept build folder starts where the sources differ. Each stamp holds the inputs' checksums and
# is rewritten only when they change.
define stamp
$(STAMPS)/$(1).sha256: FORCE
	@mkdir -p $(STAMPS)
	@{ sha256sum $(2); echo "$(THREADS) $(DONT_USE) $(DONT_USE_LATE)";$(if $(3), echo "$(3)";) } >$$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call stamp,synth,$(wildcard rtl/*.sv) $(wildcard constraints/*) flow/synth.tcl flow/config.mk))
$(eval $(call stamp,floorplan,flow/scan_swap.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl))
$(eval $(call stamp,place-global,flow/clock_root.tcl flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl flow/spares.json flow/clock_port.tcl flow/checks.tcl flow/layer_rc.tcl))
$(eval $(call stamp,place,flow/supplies.tcl))
$(eval $(call stamp,cts,flow/cts_pre.tcl flow/clock_gates.tcl flow/cts.tcl flow/scan_reorder.tcl flow/port_clocks.tcl flow/clock_port.tcl))
$(eval $(call stamp,route,flow/config.mk flow/grt_pre.tcl flow/grt_post.tcl flow/clock_reach.tcl,route threads $(ROUTE_THREADS)))
$(eval $(call stamp,eco,flow/eco.tcl flow/eco_clock.tcl flow/eco_setup.tcl flow/eco_hold.tcl flow/eco_extract.tcl flow/eco_edits.tcl flow/eco_clock_slew.tcl flow/eco_mode_hold.tcl flow/eco_slew.tcl flow/layer_rc.tcl,$(ECO_SETTINGS)))
$(eval $(call stamp,final,flow/final.tcl))
$(eval $(call stamp,eco-sources,$(wildcard rtl/*.sv) $(wildcard eco/*.patch) design.json scripts/eco_sources.sh))
$(eval $(call stamp,eco-synth,$(wildcard rtl/*.sv) $(wildcard eco/*.patch) $(wildcard constraints/*) flow/synth.tcl flow/config.mk))
$(eval $(call stamp,eco-route,eco/saturation_patch.py eco/saturation_route.py eco/saturation_splice.py eco/saturation_check.tcl))

# STAGES
# Each stage is cleaned before it runs, because the flow does not track its hook scripts. The flow's
# do- targets run a stage without its own checks of file dates, which a fresh checkout over a kept
# build folder would fail, since its sources are newer than every result.
$(RESULTS)/1_synth.odb: $(STAMPS)/synth.sha256
	$(ORFS) clean_synth
	$(ORFS) synth

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan.sha256
	$(ORFS) clean_floorplan
	$(ORFS) do-floorplan

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/place-global.sha256
	$(ORFS) clean_place
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb $(STAMPS)/place.sha256
	$(ORFS) clean_resize
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts.sha256
	$(ORFS_LATE) clean_cts
	$(ORFS_LATE) do-cts

# The route stage's hooks set the layer adjustments and the hold margin of its repair, and give
# register clock pins far from their leaf driver a buffer of their own (flow/grt_pre.tcl). They are
# given here, with the route stage, so that the stages before it keep their inputs.
$(RESULTS)/5_2_detailed.odb: $(RESULTS)/4_cts.odb $(STAMPS)/route.sha256
	$(ORFS_LATE) clean_route
	$(ORFS_LATE) NUM_CORES=$(ROUTE_THREADS) do-route PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/grt_pre.tcl \
		POST_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/grt_post.tcl
	cp $(RESULTS)/5_route.odb $@

# The ECO starts from the detailed route each time, and writes 5_route.odb, which the flow finishes.
$(RESULTS)/5_route.odb: $(RESULTS)/5_2_detailed.odb $(STAMPS)/eco.sha256
	cp $(RESULTS)/5_2_detailed.odb $@
	$(ORFS_LATE) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
		ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
		ECO_PORT_TARGET=$(ECO_PORT_TARGET) ECO_NEW_CELLS=$(ECO_NEW_CELLS) \
		ECO_CLOCK_SLEW=$(ECO_CLOCK_SLEW) ECO_HOLD_SETUP_GUARD=$(ECO_HOLD_SETUP_GUARD) \
		ECO_SLEW_LIMIT=$(ECO_SLEW_LIMIT)
	touch $@

$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb $(STAMPS)/final.sha256
	$(ORFS_LATE) clean_finish
	$(ORFS_LATE) do-finish do-gds

# ECO: RELEASE 1.4
# Release 1.3's block is built above from rtl/ as it was, and stays buildable. Release 1.4 is that
# routed block changed in metal alone by the scripts in eco/, on the spare cells: the RTL change is a
# patch in eco/ that is applied to a copy (build/eco/src), whose synthesis the changed block is
# proved against. Only the changed nets are routed, in a scratch block where every other net is an
# obstacle, and their wires are copied into the routed database, which the flow then finishes again.
ECO_RESULTS := build/flow/results/asap7/jihlava_psr/eco
ORFS_ECO := $(ORFS_LATE) FLOW_VARIANT=eco

eco: $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/1_synth.odb
eco-sources: build/eco/design.json

build/eco/design.json: $(STAMPS)/eco-sources.sha256
	scripts/eco_sources.sh build/eco

$(ECO_RESULTS)/1_synth.odb: build/eco/design.json $(STAMPS)/eco-synth.sha256
	$(ORFS) FLOW_VARIANT=eco clean_synth
	$(ORFS) FLOW_VARIANT=eco VERILOG_FILES="$$(ls $(CURDIR)/build/eco/src/rtl/*.sv | sort | tr '\n' ' ')" synth

$(ECO_RESULTS)/6_1_fill.odb: $(RESULTS)/6_final.odb $(STAMPS)/eco-route.sha256
	mkdir -p $(ECO_RESULTS)
	openroad -python -exit -no_splash eco/saturation_patch.py --odb $(RESULTS)/6_final.odb \
		--out $(ECO_RESULTS)/6_0_eco_patched.odb --def-out $(ECO_RESULTS)/6_0_eco_patched.def \
		--nets $(ECO_RESULTS)/6_0_eco_nets.txt --report $(ECO_RESULTS)/6_0_eco_mapping.json
	rm -f $(ECO_RESULTS)/6_0_eco_blockages.txt
	for round in 1 2 3 4 5 6 7 8; do \
		$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/eco/saturation_route.py RUN_LOG_NAME_STEM=6_0_eco_route_$$round \
			|| exit 1; \
		RESULTS_DIR=$(ECO_RESULTS) openroad -python -exit -no_splash eco/saturation_splice.py || exit 1; \
		ECO_ODB=$(ECO_RESULTS)/6_1_fill.odb ECO_NETS=$(ECO_RESULTS)/6_0_eco_nets.txt \
			ECO_MARKERS=$(ECO_RESULTS)/6_0_eco_markers.txt openroad -exit -no_splash eco/saturation_check.tcl || exit 1; \
		test -s $(ECO_RESULTS)/6_0_eco_markers.txt || break; \
		cat $(ECO_RESULTS)/6_0_eco_markers.txt >>$(ECO_RESULTS)/6_0_eco_blockages.txt; \
	done; \
	if [ -s $(ECO_RESULTS)/6_0_eco_markers.txt ]; then \
		echo "ECO FAIL: markers on the changed nets after eight rounds"; cat $(ECO_RESULTS)/6_0_eco_markers.txt; \
		rm -f $(ECO_RESULTS)/6_1_fill.odb; exit 1; \
	fi
	cp $(RESULTS)/5_route.sdc $(RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb $(STAMPS)/final.sha256
	$(ORFS_ECO) do-6_report do-6_final.sdc do-gds

# CHECKS
# Keep-outs are judged on legalized cells, so the check reads the detailed placement.
check-floorplan: $(RESULTS)/3_place.odb
	openroad -python -exit -no_splash scripts/check_floorplan.py \
		--odb $(RESULTS)/3_place.odb --config flow/config.mk

early: $(RESULTS)/3_3_place_gp.odb
	signoff run signoff/jihlava_psr.toml --early $(RESULTS)/3_3_place_gp.odb --out build/signoff/early

# FUNCTION
cases:
	python3 model/gen_cases.py
	python3 model/selftest.py
	git diff --exit-code --stat -- tests/cases

function:
	signoff run signoff/jihlava_psr.toml --only lock,design,bench,coverage,mutants --out build/signoff/function

fourstate:
	scripts/fourstate.sh

# The copy-limit checker binds into the merger, which sign-off's bench may not reach into, so it runs
# on a bench build of its own.
copy-limit:
	scripts/copy_limit.sh

# LAYOUT CHECKS OF OUR OWN
scan-shift: $(ECO_RESULTS)/6_final.odb
	python3 scripts/scan_shift.py --netlist $(ECO_RESULTS)/6_final.v

# Insertion delay, skew, port registers and clock-pin slew of the routed tree at each corner, on the
# flow's own extraction.
# Each corner's report is kept in build/clock_tree for the integration notes.
clock-tree: $(ECO_RESULTS)/6_final.odb
	mkdir -p build/clock_tree
	status=0; \
	for corner in SS TT FF; do \
		CORNER=$$corner ODB=$(ECO_RESULTS)/6_final.odb SPEF=$(ECO_RESULTS)/6_final.spef \
			openroad -exit -no_splash scripts/clock_tree.tcl >build/clock_tree/$$corner.txt 2>&1 || status=1; \
		cat build/clock_tree/$$corner.txt; \
	done; \
	exit $$status

# The tree judged on the flow's estimates, at the tree step (STAGE=cts) or the global route (STAGE=grt),
# before the detailed route: the same figures as clock-tree, with the worst slack of the SRAMs' paths.
tree-judge:
	@case "$(STAGE)" in cts|grt) ;; *) echo "error: give STAGE as cts or grt"; exit 1;; esac
	mkdir -p build/tree_judge
	status=0; \
	for corner in SS TT FF; do \
		if [ $(STAGE) = cts ]; then \
			CORNER=$$corner ODB=$(RESULTS)/4_cts.odb PARASITICS=placement \
				openroad -exit -no_splash scripts/clock_tree.tcl >build/tree_judge/$(STAGE)_$$corner.txt 2>&1 || status=1; \
		else \
			CORNER=$$corner ODB=$(RESULTS)/5_1_grt.odb PARASITICS=global_routing GUIDES=$(RESULTS)/route.guide \
				openroad -exit -no_splash scripts/clock_tree.tcl >build/tree_judge/$(STAGE)_$$corner.txt 2>&1 || status=1; \
		fi; \
		grep -v '^\[' build/tree_judge/$(STAGE)_$$corner.txt; \
	done; \
	exit $$status

# Spare cells: every register within the plan's reach of a complete group, inputs tied, outputs unread,
# places as inserted, and their leakage at SS and TT. The group table feeds the integration notes.
spare-check: $(ECO_RESULTS)/6_final.odb
	mkdir -p build/spares
	openroad -python -exit -no_splash scripts/spare_check.py --odb $(ECO_RESULTS)/6_final.odb \
		--inserted $(RESULTS)/3_3_place_gp.odb --used $(ECO_RESULTS)/6_0_eco_mapping.json \
		--json build/spares/groups.json
	for corner in SS TT; do \
		CORNER=$$corner ODB=$(ECO_RESULTS)/6_final.odb OUT=build/spares/leakage_$$corner.json \
			openroad -exit -no_splash scripts/spare_leakage.tcl || exit 1; \
	done

# The same check on the detailed placement, and on two bad copies of it that it must fail.
spare-check-placed: $(RESULTS)/3_place.odb
	openroad -python -exit -no_splash scripts/spare_check.py --odb $(RESULTS)/3_place.odb \
		--inserted $(RESULTS)/3_3_place_gp.odb

spare-fault: $(RESULTS)/3_place.odb
	ODB=$(RESULTS)/3_place.odb scripts/spare_fault.sh

spare-fault-eco: $(ECO_RESULTS)/6_final.odb
	ODB=$(RESULTS)/3_place.odb ECO_ODB=$(ECO_RESULTS)/6_final.odb USED=$(ECO_RESULTS)/6_0_eco_mapping.json \
		INSERTED=$(RESULTS)/3_3_place_gp.odb scripts/spare_fault.sh

cell-mix: $(ECO_RESULTS)/6_final.odb
	openroad -python -exit -no_splash scripts/cell_mix.py --odb $(ECO_RESULTS)/6_final.odb

idle-ratio: $(ECO_RESULTS)/6_final.odb
	python3 scripts/idle_ratio.py --netlist $(ECO_RESULTS)/6_final.v --spef $(ECO_RESULTS)/6_final.spef --peak

# POWER AND GRID
# The peak run holds back-to-back traffic and BIST, each between its own marks. Each part is measured
# by the sign-off power and IR checks, from a copy of the sign-off configuration that names its marks.
power-peak: $(ECO_RESULTS)/6_final.odb build/eco/design.json
	status=0; \
	for part in traffic bist; do \
		python3 scripts/power_window.py $$part --config signoff/jihlava_psr_eco.toml --out build/power/$$part.toml || status=1; \
		signoff run build/power/$$part.toml --only placement,power,ir --out build/signoff/power-$$part || status=1; \
	done; \
	python3 scripts/peak_power.py build/signoff/power-traffic build/signoff/power-bist || status=1; \
	exit $$status

# The drop map is committed, so it is drawn only on request, from the parts that power-peak measured.
ir-map:
	@test -n "$(RUN)" || { echo "error: give RUN, the run that built the block"; exit 1; }
	python3 scripts/ir_map.py build/signoff/power-traffic build/signoff/power-bist --picture runs/ir-drop.png \
		--run $(RUN) --commit $(BUILT)

grid-tracks: $(RESULTS)/2_floorplan.odb
	openroad -python -exit -no_splash scripts/grid_tracks.py --odb $(RESULTS)/2_floorplan.odb \
		--json build/grid_tracks.json

# HAND-OFF VIEWS
# The abstract is written last, so it stands for the whole set.
VIEWS := build/views
VIEW_SOURCES := scripts/views.py flow/views_abstract.tcl flow/views_constraints.tcl flow/views_model.tcl \
	flow/pdn.tcl $(wildcard constraints/*)

views: $(VIEWS)/jihlava_psr.lef

$(VIEWS)/jihlava_psr.lef: $(ECO_RESULTS)/6_final.odb $(VIEW_SOURCES)
	FLOW_HOME=$(FLOW_HOME) python3 scripts/views.py --results $(ECO_RESULTS) --out $(VIEWS)

check-views: $(VIEWS)/jihlava_psr.lef
	FLOW_HOME=$(FLOW_HOME) python3 scripts/check_views.py --views $(VIEWS)

# CI: the specification's checks on release 1.3's RTL and on the ECO's, then the flow through placement
# with its own checks.
ci:
	python3 model/selftest.py
	! python3 model/selftest.py --wrap-errors
	$(MAKE) function fourstate copy-limit
	$(MAKE) function-eco saturation-rtl
	$(MAKE) check-floorplan spare-check-placed spare-fault early

function-eco: build/eco/design.json
	signoff run signoff/jihlava_psr_eco.toml --only lock,design,bench,coverage,mutants --out build/signoff/function-eco

# ERROR_COUNT SATURATION
# From presets next to the top, on the ECO's RTL and on both of its netlists. Release 1.3's RTL and
# routed netlist wrap, and must fail.
saturation: $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/1_synth.odb
	scripts/saturation.sh build/eco/src/rtl
	scripts/saturation.sh $(ECO_RESULTS)/1_2_yosys.v
	scripts/saturation.sh $(ECO_RESULTS)/6_final.v

saturation-rtl: build/eco/design.json
	scripts/saturation.sh build/eco/src/rtl
	scripts/saturation.sh --expect-fail rtl

saturation-fault: $(RESULTS)/6_final.odb
	scripts/saturation.sh --expect-fail rtl
	scripts/saturation.sh --expect-fail $(RESULTS)/6_final.v

# MASK LAYERS
# The layers that differ between release 1.3's GDS and the changed block's, which order the masks of
# a metal-only change, and a bad copy with one cell moved that must fail.
gds-layers: $(ECO_RESULTS)/6_final.odb
	mkdir -p build/gds_layers
	FLOW_HOME=$(FLOW_HOME) python3 scripts/gds_layers.py $(RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.gds \
		--metal-only --threads $(THREADS) --json build/gds_layers/layers.json >build/gds_layers/layers.txt; \
		status=$$?; cat build/gds_layers/layers.txt; exit $$status

gds-layers-fault: $(RESULTS)/6_final.odb
	FLOW_HOME=$(FLOW_HOME) scripts/gds_layers_fault.sh $(RESULTS)/6_final.gds

# SIGN-OFF
# Every check runs, whatever an earlier one gave, and the target fails if any of them failed.
# signoff exits 0 on SIGNOFF OPEN, where every miss is on the pending list. Release 1.3's block is
# judged by its own configuration, and the changed block by the ECO's, beside our own checks on the
# changed block and the idle-ratio run (about 55 minutes).
signoff: final eco
	$(MAKE) -k -j3 signoff-base signoff-checks idle-ratio

signoff-base: final
	signoff run signoff/jihlava_psr.toml

signoff-checks: eco build/eco/design.json
	status=0; \
	signoff run signoff/jihlava_psr_eco.toml --record || status=1; \
	$(MAKE) check-floorplan || status=1; \
	$(MAKE) cell-mix || status=1; \
	$(MAKE) spare-check || status=1; \
	$(MAKE) spare-fault || status=1; \
	$(MAKE) spare-fault-eco || status=1; \
	$(MAKE) clock-tree || status=1; \
	$(MAKE) check-views || status=1; \
	$(MAKE) grid-tracks || status=1; \
	$(MAKE) power-peak || status=1; \
	$(MAKE) scan-shift || status=1; \
	$(MAKE) saturation || status=1; \
	$(MAKE) saturation-fault || status=1; \
	$(MAKE) gds-layers || status=1; \
	$(MAKE) gds-layers-fault || status=1; \
	scripts/fourstate.sh $$(python3 -c 'import json; print(" ".join(json.load(open("build/eco/design.json"))["files"]))') || status=1; \
	scripts/copy_limit.sh build/eco/src/rtl || status=1; \
	exit $$status

# RELEASE
# RUN names the run that built the block and BUILT the commit that it was built from; the generated
# tables and the package manifest carry both.
RUN ?=
BUILT ?= $(shell git rev-parse --short=7 HEAD)

release: eco build/eco/design.json
	signoff run signoff/jihlava_psr_eco.toml --release --out build/signoff/release

notes: $(VIEWS)/jihlava_psr.lef
	@test -n "$(RUN)" || { echo "error: give RUN, the run that built the block"; exit 1; }
	$(MAKE) grid-tracks ir-map spare-map
	python3 scripts/integration_notes.py --views $(VIEWS) --run $(RUN) --commit $(BUILT) --out doc/generated
	python3 scripts/power_notes.py --run $(RUN) --commit $(BUILT) --out doc/generated

package: $(VIEWS)/jihlava_psr.lef
	python3 scripts/package.py --views $(VIEWS) --out build/package --run "$(RUN)" --built "$(BUILT)"

check-package:
	FLOW_HOME=$(FLOW_HOME) python3 scripts/check_package.py --package build/package --work build/package-check

package-fault:
	FLOW_HOME=$(FLOW_HOME) scripts/package_fault.sh

clean:
	rm -rf build/flow build/stamps

# PICTURES
# The spare map is handed off with the notes, so it is drawn from the routed block with them.
spare-map: $(ECO_RESULTS)/6_final.odb
	openroad -python -exit -no_splash scripts/layout_picture.py $(ECO_RESULTS)/6_final.odb runs/spare-map.png --spares

# The routed picture is the final report's routing view, scaled down.
picture: $(RESULTS)/6_final.odb
	openroad -python -exit -no_splash scripts/layout_picture.py $(RESULTS)/3_place.odb runs/placed.png
	convert build/flow/reports/asap7/jihlava_psr/base/final_routing.webp.png -resize 1100x -colors 128 \
		PNG8:runs/routed.png
include grade1100/grade.mk
