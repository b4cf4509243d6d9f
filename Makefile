FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8

RESULTS := build/flow/results/asap7/jihlava_psr/base

# The platform overwrites DONT_USE_CELLS, so it is given here. DFFHQx4 and DFFLQx4 have no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/build/flow \
	NUM_CORES=$(THREADS) DONT_USE_CELLS="$(DONT_USE)"

RTL := $(wildcard rtl/*.sv)
SETUP := flow/config.mk Makefile
CONSTRAINTS := $(wildcard constraints/*)

.PHONY: all synth floorplan place-global place cts route final check-floorplan early cases function fourstate ci signoff clean picture
all: final

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place-global: $(RESULTS)/3_3_place_gp.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
route: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.odb

# STAGES
# Each stage is cleaned before it runs, because the flow does not track its hook scripts.
$(RESULTS)/1_synth.odb: $(RTL) $(CONSTRAINTS) flow/synth.tcl $(SETUP)
	$(ORFS) clean_synth
	$(ORFS) synth

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb flow/scan_swap.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl
	$(ORFS) clean_floorplan
	$(ORFS) floorplan

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb flow/clock_root.tcl flow/place.tcl flow/scan_stitch.tcl flow/checks.tcl flow/layer_rc.tcl
	$(ORFS) clean_place
	$(ORFS) 3_3_place_gp

$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb flow/supplies.tcl
	$(ORFS) clean_resize
	$(ORFS) place

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb flow/cts.tcl
	$(ORFS) clean_cts
	$(ORFS) cts

$(RESULTS)/5_route.odb: $(RESULTS)/4_cts.odb
	$(ORFS) clean_route
	$(ORFS) route

$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb flow/final.tcl
	$(ORFS) clean_finish
	$(ORFS) finish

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

# CI: the specification's checks, then the flow through placement with its own checks.
ci:
	python3 model/selftest.py
	$(MAKE) function fourstate
	$(MAKE) check-floorplan early

signoff: final
	signoff run signoff/jihlava_psr.toml

clean:
	rm -rf build/flow

# PICTURES
picture: $(RESULTS)/3_place.odb
	openroad -python -exit -no_splash scripts/layout_picture.py $(RESULTS)/3_place.odb runs/placed.png
