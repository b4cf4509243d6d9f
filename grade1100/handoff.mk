# SPEED GRADE 1100: HAND-OFF
# Included by grade1100/grade.mk. The grade's integration and power notes, its package and the
# package's checks.

# The grade's tables go in a folder of their own beside release 1.4's, and every title names the grade.
# Its package holds the grade's notes for the top level (doc/grade1100.rst, which include its tables),
# the specification of the ports and registers, which the grade shares with release 1.4, its two
# pictures and its tables. Release 1.4's integration and power notes include release 1.4's tables, so
# they stay out of it.
GGENERATED := doc/generated/grade1100
GLABEL := speed grade 1100
GNOTES := doc/grade1100.rst doc/interface.rst runs/grade-1100-ir-drop.png runs/grade-1100-spare-map.png
GPACKAGE := $(GRADE)/package

.PHONY: grade-notes grade-ir-map grade-spare-map grade-package grade-check-package grade-package-fault

# NOTES
# The peak run's windows of sign-off and of the idle-ratio model lie apart at the grade's period (see
# scripts/power_notes.py): 5.4 ns in start and 31.7 ns in length on run g3, so the grade's notes take
# them within 50 and 60 ns.
# As make notes, from the grade's views, clock-tree reports, spare tables, peak power parts, idle-ratio
# figures and grid tracks. RUN names the run that built the grade's block and BUILT its commit.
grade-notes: $(GVIEWS)/jihlava_psr.lef
	@test -n "$(RUN)" || { echo "error: give RUN, the run that built the grade's block"; exit 1; }
	$(MAKE) grade-grid-tracks grade-ir-map grade-spare-map
	python3 scripts/integration_notes.py --views $(GVIEWS) --run $(RUN) --commit $(BUILT) --out $(GGENERATED) \
		--label "$(GLABEL)" --clock-tree $(GRADE)/clock_tree --spares $(GRADE)/spares/groups.json \
		--spare-plan grade1100/flow/spares.json --interfaces $(GSRC)/constraints/interfaces.tcl
	python3 scripts/power_notes.py --run $(RUN) --commit $(BUILT) --out $(GGENERATED) --label "$(GLABEL)" \
		--power build/signoff/power-1100-traffic build/signoff/power-1100-bist \
		--idle-figures $(GRADE)/idle_ratio/figures.json --straps $(GVIEWS)/work/straps.tsv \
		--tracks $(GRADE)/grid_tracks.json --spares $(GRADE)/spares --picture runs/grade-1100-ir-drop.png \
		--map-target grade-ir-map --config signoff/jihlava_psr_1100.toml \
		--limits signoff/jihlava_psr_1100.limits.toml --source $(GSRC) --window-tolerance 50 60

# The drop map is committed, so it is drawn only on request, from the parts that grade-power-peak measured.
grade-ir-map:
	@test -n "$(RUN)" || { echo "error: give RUN, the run that built the grade's block"; exit 1; }
	python3 scripts/ir_map.py build/signoff/power-1100-traffic build/signoff/power-1100-bist \
		--picture runs/grade-1100-ir-drop.png --run $(RUN) --commit $(BUILT) --label "$(GLABEL)" \
		--config signoff/jihlava_psr_1100.toml --limits signoff/jihlava_psr_1100.limits.toml

grade-spare-map: $(GRESULTS)/6_final.odb
	openroad -python -exit -no_splash scripts/layout_picture.py $(GRESULTS)/6_final.odb \
		runs/grade-1100-spare-map.png --spares

# PACKAGE
# The grade's stamps hold paths in its laid-out sources, which are laid out again from this checkout
# before they are compared.
grade-package: $(GVIEWS)/jihlava_psr.lef $(GSRC)/.laid
	python3 scripts/package.py --views $(GVIEWS) --stamps $(GSTAMPS) --stamps-base $(GSRC) --notes $(GNOTES) \
		--generated $(GGENERATED) --block jihlava_psr_1100 --target grade-package --out $(GPACKAGE) \
		--run "$(RUN)" --built "$(BUILT)"

grade-check-package:
	FLOW_HOME=$(FLOW_HOME) python3 scripts/check_package.py --package $(GPACKAGE) --work $(GRADE)/package-check \
		--notes $(GNOTES)

grade-package-fault:
	FLOW_HOME=$(FLOW_HOME) scripts/package_fault.sh $(GPACKAGE) $(GRADE) $(GNOTES)
