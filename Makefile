FLOW_HOME ?= /opt/orfs/flow
NUM_CORES := 8
BUILD := $(CURDIR)/build

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
# The platform overwrites DONT_USE_CELLS, so the whole list goes on make's command line. DFFHQx4 has no
# scan twin, and RVT cells are loaded only for the port driver of the constraints.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R

FLOW_WORK ?= $(BUILD)/flow
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=$(NUM_CORES) \
	RTL_FILES="$(abspath $(RTL_FILES))" \
	DONT_USE_CELLS="$(DONT_USE)"
RESULTS := $(FLOW_WORK)/results/asap7/rop_slice/base
PLACED := $(RESULTS)/3_3_place_gp.odb
LEGAL := $(RESULTS)/3_5_place_dp.odb

.PHONY: all eco-spare spare-run signoff-run-spare floorplan-check-spare sign-lock-spare view-spares eco-power power-run signoff-run-power signoff-checks minmax-source minmax-synth eco-minmax minmax-run signoff-runs signoff-run-minmax xprop-minmax sign-lock-minmax sign-lock-power arith-minmax fma-minmax ci ci-place-global ci-place synth floorplan place-global place cts grt route finish eco signoff signoff-run scan-shift \
	layout-check clock-check-slow clock-check-fast floorplan-check-final connections-check signoff-early floorplan-check sign-lock sign-coverage sign-mutants arith xprop model units fma clean-flow \
	views view-abstract view-liberty-SS view-liberty-FF view-sdc-func-SS view-sdc-func-FF view-sdc-shift-SS view-sdc-shift-FF \
	views-check views-abstract-check views-timing-SS views-timing-FF

all: place

# flow
synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place-global:
	$(ORFS) $(PLACED)

place:
	$(ORFS) place

cts:
	$(ORFS) cts

grt:
	$(ORFS) grt

route:
	$(ORFS) route

finish:
	$(ORFS) finish

# The flow's own stage reports are left out in CI, which saves several minutes at this size.
ci-place-global:
	$(ORFS) SKIP_REPORT_METRICS=1 $(PLACED)

ci-place:
	$(ORFS) SKIP_REPORT_METRICS=1 place

clean-flow:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects

# ECO on the routed database
# The base run's routed database is repaired once more in a variant of its own, which then gets its final
# report and GDS. The script's last message shows that it ran to the end.
ECO_RESULTS := $(FLOW_WORK)/results/asap7/rop_slice/eco
ECO_LOG := $(FLOW_WORK)/logs/asap7/rop_slice/eco/6_0_eco.log

# The flow writes the filled database's constraints as a target of their own, so both are asked for.
eco:
	$(ORFS) $(RESULTS)/6_1_fill.odb $(RESULTS)/6_1_fill.sdc
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/6_1_fill.odb $(RESULTS)/6_1_fill.sdc $(RESULTS)/scan_chains.txt $(ECO_RESULTS)/
	rm -f $(ECO_LOG)
	$(ORFS) FLOW_VARIANT=eco RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
	@grep -q "FLW-0502" $(ECO_LOG) || { echo "eco: the script did not finish, see $(ECO_LOG)"; exit 1; }
	RESULTS_DIR=$(ECO_RESULTS) openroad -no_init -exit -threads 4 -db $(ECO_RESULTS)/6_1_fill.odb flow/eco_apply.tcl > $(ECO_LOG:.log=_apply.log) 2>&1 \
	  || { cat $(ECO_LOG:.log=_apply.log); exit 1; }
	@grep -q "FLW-0508" $(ECO_LOG:.log=_apply.log) || { echo "eco: the swaps were not applied"; exit 1; }
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds

# release 1.2: the minmax change as an ECO
# The patches in eco/minmax are applied to a copy of the sources under build/, so the checkout keeps release
# 1.1 and make rebuilds its database. The copy has its own design.json, whose paths name the copy.
MINMAX := $(BUILD)/minmax
MINMAX_SOURCE := $(MINMAX)/source
MINMAX_PATCHES := $(sort $(wildcard eco/minmax/*.patch))
MINMAX_RESULTS := $(FLOW_WORK)/results/asap7/rop_slice/minmax
MINMAX_LOGS := $(FLOW_WORK)/logs/asap7/rop_slice/minmax
MINMAX_RTL = $(addprefix $(MINMAX_SOURCE)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

minmax-source:
	rm -rf $(MINMAX_SOURCE)
	mkdir -p $(MINMAX_SOURCE)
	cp -r design.json rtl tb model tests sim $(MINMAX_SOURCE)/
	@test -n "$(MINMAX_PATCHES)" || { echo "minmax-source: no patch in eco/minmax"; exit 1; }
	for patch in $(MINMAX_PATCHES); do patch -p1 -s -N -d $(MINMAX_SOURCE) < $$patch || exit 1; done
	python3 scripts/relocate_design.py design.json build/minmax/source > $(MINMAX)/design.json

# The patched RTL is synthesised with the flow's own settings in the variant of the ECO.
minmax-synth: minmax-source
	$(ORFS) FLOW_VARIANT=minmax RTL_FILES="$(MINMAX_RTL)" $(MINMAX_RESULTS)/1_synth.odb

# The ECO starts from release 1.1's final database. scripts/eco_cones.py finds the registers whose next state
# changes and their new cones, and flow/minmax_eco.tcl puts the cones into the routed database. The variant
# then gets its final report and GDS as the base run does.
MINMAX_LOG := $(MINMAX_LOGS)/6_0_minmax.log

eco-minmax: eco minmax-synth
	$(MAKE) --no-print-directory minmax-run

minmax-run:
	mkdir -p $(MINMAX)/dump $(MINMAX_LOGS)
	ROP_ODB=$(MINMAX_RESULTS)/1_synth.odb ROP_DUMP=$(MINMAX)/dump/new.txt openroad -no_init -exit -threads 1 scripts/netlist_dump.tcl
	ROP_ODB=$(ECO_RESULTS)/6_final.odb ROP_DUMP=$(MINMAX)/dump/routed.txt openroad -no_init -exit -threads 1 scripts/netlist_dump.tcl
	rm -f $(MINMAX)/patch.txt
	libraries=$$($(ORFS) print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p') && \
	  python3 scripts/eco_cones.py $(MINMAX)/dump/new.txt $(MINMAX)/dump/routed.txt $(MINMAX)/patch.txt $$libraries \
	  > $(MINMAX)/cones.txt || { cat $(MINMAX)/cones.txt; exit 1; }
	head -2 $(MINMAX)/cones.txt
	cp $(ECO_RESULTS)/6_final.odb $(MINMAX_RESULTS)/6_0_start.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(MINMAX_RESULTS)/6_0_start.sdc
	cp $(ECO_RESULTS)/scan_chains.txt $(MINMAX_RESULTS)/
	rm -f $(MINMAX_LOG)
	ROP_ECO_PATCH=$(MINMAX)/patch.txt $(ORFS) FLOW_VARIANT=minmax RUN_SCRIPT=$(CURDIR)/flow/minmax_eco.tcl \
	  RUN_LOG_NAME_STEM=6_0_minmax run
	@grep -q "FLW-0543" $(MINMAX_LOG) || { echo "eco-minmax: the script did not finish, see $(MINMAX_LOG)"; exit 1; }
	$(ORFS) FLOW_VARIANT=minmax do-6_report do-gds

# release 1.3: power recovery as an ECO on release 1.2's routed database
# flow/power_eco.tcl resizes cells in place, clock buffers included, and reads release 1.2's extraction for
# timing until the touched nets are routed again. The variant then gets its final report and GDS.
# A trial runs in a variant of its own (POWER_VARIANT=name), so that the release's variant stays as it is.
POWER_VARIANT ?= power
POWER_RESULTS := $(FLOW_WORK)/results/asap7/rop_slice/$(POWER_VARIANT)
POWER_LOGS := $(FLOW_WORK)/logs/asap7/rop_slice/$(POWER_VARIANT)
POWER_LOG := $(POWER_LOGS)/6_0_power.log

eco-power: eco-minmax
	$(MAKE) --no-print-directory power-run

power-run:
	mkdir -p $(POWER_RESULTS) $(POWER_LOGS)
	cp $(MINMAX_RESULTS)/6_final.odb $(POWER_RESULTS)/6_0_start.odb
	cp $(MINMAX_RESULTS)/6_1_fill.sdc $(POWER_RESULTS)/6_0_start.sdc
	cp $(MINMAX_RESULTS)/6_final.spef $(POWER_RESULTS)/6_0_start.spef
	cp $(MINMAX_RESULTS)/scan_chains.txt $(POWER_RESULTS)/
	rm -f $(POWER_LOG)
	$(ORFS) FLOW_VARIANT=$(POWER_VARIANT) RUN_SCRIPT=$(CURDIR)/flow/power_eco.tcl RUN_LOG_NAME_STEM=6_0_power run
	@grep -q "FLW-0699" $(POWER_LOG) || { echo "eco-power: the script did not finish, see $(POWER_LOG)"; exit 1; }
	$(ORFS) FLOW_VARIANT=$(POWER_VARIANT) do-6_report do-gds

# release 1.4: spare cells as an ECO on release 1.3's routed database
# flow/spare_eco.tcl places the spare clusters in the free rows of their squares, ties their inputs, routes the
# tie nets and fills again. A trial runs in a variant of its own (SPARE_VARIANT=name), and ROP_ECO_STOP=placement
# ends it before routing.
SPARE_VARIANT ?= spare
SPARE_RESULTS := $(FLOW_WORK)/results/asap7/rop_slice/$(SPARE_VARIANT)
SPARE_LOGS := $(FLOW_WORK)/logs/asap7/rop_slice/$(SPARE_VARIANT)
SPARE_LOG := $(SPARE_LOGS)/6_0_spare.log

eco-spare: eco-power
	$(MAKE) --no-print-directory spare-run

spare-run:
	mkdir -p $(SPARE_RESULTS) $(SPARE_LOGS)
	cp $(POWER_RESULTS)/6_final.odb $(SPARE_RESULTS)/6_0_start.odb
	cp $(POWER_RESULTS)/6_1_fill.sdc $(SPARE_RESULTS)/6_0_start.sdc
	cp $(POWER_RESULTS)/6_final.spef $(SPARE_RESULTS)/6_0_start.spef
	cp $(POWER_RESULTS)/scan_chains.txt $(SPARE_RESULTS)/
	rm -f $(SPARE_LOG)
	$(ORFS) FLOW_VARIANT=$(SPARE_VARIANT) RUN_SCRIPT=$(CURDIR)/flow/spare_eco.tcl RUN_LOG_NAME_STEM=6_0_spare run
	@if [ "$(ROP_ECO_STOP)" = placement ]; then grep -q "FLW-0810" $(SPARE_LOG) || { echo "eco-spare: the trial did not finish, see $(SPARE_LOG)"; exit 1; }; \
	  else grep -q "FLW-0899" $(SPARE_LOG) || { echo "eco-spare: the script did not finish, see $(SPARE_LOG)"; exit 1; }; fi
	@if [ "$(ROP_ECO_STOP)" != placement ]; then $(ORFS) FLOW_VARIANT=$(SPARE_VARIANT) do-6_report do-gds; fi

# sign-off of the layout
# The command judges release 1.1's database and both ECOs' side by side, then the project's own checks judge
# the power ECO's layout, and every step runs even when an earlier one fails. The views of that layout are
# written last.
LAYOUT := $(SPARE_RESULTS)
FINAL := $(LAYOUT)/6_final.odb
SIGNOFF_STEPS := signoff-runs scan-shift xprop-minmax layout-check clock-check-slow clock-check-fast \
	floorplan-check-final floorplan-check-spare connections-check views

# make signoff builds release 1.1's database and runs the three ECOs in turn, then the four sign-off runs, with
# the own checks of the spare layout beside them. The spare ECO's detailed routing peaked at 32.9 GB, and one
# sign-off run at -j 12 at 26.7 GB of the machine's use (10 GB in one routing tile), on 15 cores and 47 GB, so
# no sign-off run starts before the last ECO has ended, and the runs go one after another. SIGNOFF_PARALLEL=2
# runs them two at a time, for a larger machine. Each step keeps its log and verdict in build/signoff-steps, a
# step whose flow failed does not run, and every step counts in the verdict.
SIGNOFF_LOGS := $(BUILD)/signoff-steps
SIGNOFF_PARALLEL ?= 1
SIGNOFF_CHAIN := flow-eco flow-minmax flow-power flow-spare signoff-run signoff-run-minmax signoff-run-power \
	signoff-run-spare checks-spare
.PHONY: $(SIGNOFF_CHAIN:%=signoff-step-%) flow-eco flow-minmax flow-power flow-spare checks-spare

flow-eco: eco
flow-minmax: minmax-synth
	$(MAKE) --no-print-directory minmax-run
flow-power: power-run
flow-spare: spare-run
checks-spare:
	$(MAKE) --no-print-directory signoff-checks SIGNOFF_STEPS="$(filter-out signoff-runs,$(SIGNOFF_STEPS))"

signoff-step-flow-minmax: signoff-step-flow-eco
signoff-step-flow-power: signoff-step-flow-minmax
signoff-step-flow-spare: signoff-step-flow-power
signoff-step-checks-spare: signoff-step-flow-spare
ifeq ($(SIGNOFF_PARALLEL),2)
signoff-step-signoff-run signoff-step-signoff-run-minmax: signoff-step-flow-spare
signoff-step-signoff-run-power signoff-step-signoff-run-spare: signoff-step-signoff-run signoff-step-signoff-run-minmax
else
signoff-step-signoff-run: signoff-step-flow-spare
signoff-step-signoff-run-minmax: signoff-step-signoff-run
signoff-step-signoff-run-power: signoff-step-signoff-run-minmax
signoff-step-signoff-run-spare: signoff-step-signoff-run-power
endif

# A sign-off run waits for the runs before it but runs whatever their verdict.
$(SIGNOFF_CHAIN:%=signoff-step-%): signoff-step-%:
	@mkdir -p $(SIGNOFF_LOGS)
	@start=$$(date +%s); \
	for needed in $(filter flow-%,$(patsubst signoff-step-%,%,$^)); do \
	  if [ "$$(cat $(SIGNOFF_LOGS)/$$needed.verdict 2>/dev/null)" != passed ]; then \
	    echo "not run, $$needed did not pass" > $(SIGNOFF_LOGS)/$*.verdict; echo "signoff: $* not run"; exit 0; fi; \
	done; \
	if $(MAKE) --no-print-directory -j1 $* > $(SIGNOFF_LOGS)/$*.log 2>&1; then verdict=passed; else verdict=failed; fi; \
	echo $$verdict > $(SIGNOFF_LOGS)/$*.verdict; \
	echo "signoff: $* $$verdict in $$(( $$(date +%s) - start )) s, $$(date +%H:%M)"

signoff:
	@rm -rf $(SIGNOFF_LOGS)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j3 signoff-step-signoff-run-spare signoff-step-checks-spare; \
	passed=0; failed=0; \
	for step in $(SIGNOFF_CHAIN); do \
	  verdict=$$(cat $(SIGNOFF_LOGS)/$$step.verdict 2>/dev/null || echo "did not run"); \
	  echo "signoff: $$step $$verdict"; \
	  if [ "$$verdict" = passed ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	grep -h "^SIGNOFF " $(SIGNOFF_LOGS)/signoff-run*.log 2>/dev/null || true; \
	tail -1 $(SIGNOFF_LOGS)/checks-spare.log 2>/dev/null || true; \
	echo "signoff: $$passed passed, $$failed failed in $$(( ($$(date +%s) - start) / 60 )) minutes"; \
	test $$failed -eq 0

# the checks alone, on layouts already built
signoff-checks:
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "signoff: $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The four configurations one after another, on layouts already built. The figures of releases 1.1 to 1.3
# stand in runs/signoff.csv already, so only the spare ECO's run records its own.
SIGNOFF_CORES ?= $(if $(filter 2,$(SIGNOFF_PARALLEL)),6,12)
SIGNOFF_RUNS := signoff-run signoff-run-minmax signoff-run-power signoff-run-spare

signoff-runs:
	@failed=0; for run in $(SIGNOFF_RUNS); do \
	  $(MAKE) --no-print-directory $$run || { failed=$$((failed + 1)); echo "signoff-runs: $$run failed"; }; \
	done; test $$failed -eq 0

signoff-run:
	signoff run signoff/rop_slice.toml --out $(BUILD)/signoff/full -j $(SIGNOFF_CORES)

signoff-run-minmax:
	signoff run signoff/rop_slice_minmax.toml --out $(BUILD)/signoff/minmax -j $(SIGNOFF_CORES)

signoff-run-power:
	signoff run signoff/rop_slice_power.toml --out $(BUILD)/signoff/power -j $(SIGNOFF_CORES)

signoff-run-spare:
	signoff run signoff/rop_slice_spare.toml --out $(BUILD)/signoff/spare -j $(SIGNOFF_CORES) --record

scan-shift:
	sh tests/scan/run.sh $(LAYOUT)/6_final.v $(LAYOUT)/scan_chains.txt

layout-check:
	ROP_ODB=$(FINAL) ROP_DEF=$(LAYOUT)/6_final.def openroad -no_init -exit -threads 4 scripts/check_layout.tcl

clock-check-slow clock-check-fast: clock-check-%:
	ROP_CORNER=$* ROP_ODB=$(FINAL) ROP_SPEF=$(LAYOUT)/6_final.spef openroad -no_init -exit -threads 4 scripts/check_clock.tcl

# The floorplan targets are those of the placed design, so the final run's legalized placement is judged.
floorplan-check-final:
	ROP_ODB=$(LEGAL) openroad -no_init -exit -threads 4 scripts/check_floorplan.tcl

# the spare ECO's layout, with its spares held to the plan
floorplan-check-spare:
	ROP_SPARES=1 ROP_ODB=$(FINAL) openroad -no_init -exit -threads 4 scripts/check_floorplan.tcl

# Every cell of release 1.3's layout keeps its data sources, through buffers, in the spare ECO's layout, and
# the spares are the only cells added.
connections-check:
	ROP_BEFORE=$(POWER_RESULTS)/6_final.odb ROP_AFTER=$(FINAL) ROP_ADDED='spare_*' \
	  openroad -no_init -exit -threads 1 scripts/check_connections.tcl

# views of the final layout
# Written anew into $(VIEWS) from the ECO database, three sessions at a time with one thread each, and then
# checked. The parasitics are the ECO's own extraction: its names are those of $(FINAL), and timing with it
# gives sign-off's slacks. ASAP7 has one set of extraction rules, so both corners read the same file.
VIEWS := $(BUILD)/views
VIEW_CORNERS := SS FF
VIEW_SPEF := $(LAYOUT)/6_final.spef
VIEW_ENV = ROP_ODB=$(FINAL) ROP_SPEF=$(VIEW_SPEF) ROP_LIBRARIES=$(VIEWS)/libraries.txt ROP_VIEWS_DIR=$(VIEWS) \
	ROP_CHECK_DIR=$(VIEWS)/check
VIEW_FILES := rop_slice.gds rop_slice.lef rop_slice.v rop_slice_spares.txt model/rop_model_pkg.sv model/BUILD.txt \
	$(foreach corner,$(VIEW_CORNERS),rop_slice_$(corner).lib rop_slice_$(corner)_early.lib rop_slice_$(corner).spef \
	rop_slice_func_$(corner).sdc rop_slice_shift_$(corner).sdc)
VIEW_SESSIONS := view-abstract view-spares $(foreach corner,$(VIEW_CORNERS),view-liberty-$(corner) view-sdc-func-$(corner) \
	view-sdc-shift-$(corner))

views:
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)/logs $(VIEWS)/check $(VIEWS)/model
	$(ORFS) print-SLOW_LIB_FILES print-FAST_LIB_FILES > $(VIEWS)/libraries.txt
	cp $(LAYOUT)/6_final.gds $(VIEWS)/rop_slice.gds
	cp $(VIEW_SPEF) $(VIEWS)/rop_slice_SS.spef
	ln $(VIEWS)/rop_slice_SS.spef $(VIEWS)/rop_slice_FF.spef
	cp $(MINMAX_SOURCE)/model/*.sv $(MINMAX_SOURCE)/model/*.py $(VIEWS)/model/
	commit=$$(git rev-parse --short HEAD) && printf '%s\n' \
	  "The reference model is the package rop_model_pkg.sv of release 1.2, whose function releases 1.3 and 1.4 keep and" \
	  "which the testbench imports. Commit" \
	  "$$commit builds it with 'make minmax-source', which applies eco/minmax to a copy of the sources in" \
	  "build/minmax/source, and checks it there with 'make arith' (python3 model/check_arith.py), which compiles" \
	  "arith_harness.sv with the package under Verilator and compares it with exact rational arithmetic." \
	  > $(VIEWS)/model/BUILD.txt
	$(MAKE) --no-print-directory -k -O -j3 $(VIEW_SESSIONS)
	@for file in $(VIEW_FILES); do \
	  test -s $(VIEWS)/$$file || { echo "views: $(VIEWS)/$$file is missing or empty"; exit 1; }; \
	done
	$(MAKE) --no-print-directory views-check

view-spares:
	ROP_ODB=$(FINAL) ROP_LIST=$(VIEWS)/rop_slice_spares.txt openroad -no_init -exit -threads 1 scripts/spare_list.tcl \
	  > $(VIEWS)/logs/spares.log 2>&1 || { tail -20 $(VIEWS)/logs/spares.log; exit 1; }

view-abstract:
	ROP_VIEW=abstract $(VIEW_ENV) openroad -no_init -exit -threads 1 scripts/write_views.tcl > $(VIEWS)/logs/abstract.log 2>&1 \
	  || { tail -20 $(VIEWS)/logs/abstract.log; exit 1; }

# write_timing_model leaves the derates out, so the session keeps its model in check/ with the port figures
# that derate it and pin its output tables, and scripts/derate_model.py writes the late and the early library
# from them.
view-liberty-SS view-liberty-FF: view-liberty-%:
	ROP_VIEW=liberty ROP_CORNER=$* $(VIEW_ENV) openroad -no_init -exit -threads 1 scripts/write_views.tcl \
	  > $(VIEWS)/logs/liberty_$*.log 2>&1 || { tail -20 $(VIEWS)/logs/liberty_$*.log; exit 1; }
	python3 scripts/derate_model.py $(VIEWS)/check/rop_slice_$*_underated.lib $(VIEWS)/check/derates_$*.txt \
	  $(VIEWS)/rop_slice_$*.lib $(VIEWS)/rop_slice_$*_early.lib

view-sdc-func-SS view-sdc-func-FF view-sdc-shift-SS view-sdc-shift-FF: view-sdc-%:
	ROP_VIEW=sdc ROP_MODE=$(word 1,$(subst -, ,$*)) ROP_CORNER=$(word 2,$(subst -, ,$*)) $(VIEW_ENV) \
	  openroad -no_init -exit -threads 1 scripts/write_views.tcl > $(VIEWS)/logs/sdc_$*.log 2>&1 \
	  || { tail -20 $(VIEWS)/logs/sdc_$*.log; exit 1; }

# The abstract is held to the database's ports and the specification's pin sides, and the timing model to the
# block's own timing at each corner.
views-check:
	@$(MAKE) --no-print-directory -k -O -j3 views-abstract-check views-timing-SS views-timing-FF \
	  && echo "views-check: PASS" || { echo "views-check: FAIL"; exit 1; }

views-abstract-check:
	ROP_ODB=$(FINAL) ROP_LEF=$(VIEWS)/rop_slice.lef openroad -no_init -exit -threads 1 scripts/check_floorplan.tcl

# The model is read as a top must read it: the late library for max analysis, the early one for min. Other
# models can be checked by naming them (VIEW_LATE and VIEW_EARLY, in which $* stands for the corner).
VIEW_LATE = $(VIEWS)/rop_slice_$*.lib
VIEW_EARLY = $(VIEWS)/rop_slice_$*_early.lib

views-timing-SS views-timing-FF: views-timing-%:
	ROP_STEP=block ROP_CORNER=$* ROP_SDC=$(VIEWS)/rop_slice_func_$*.sdc $(VIEW_ENV) openroad -no_init -exit -threads 1 scripts/check_views.tcl \
	  > $(VIEWS)/logs/check_block_$*.log 2>&1 || { tail -20 $(VIEWS)/logs/check_block_$*.log; exit 1; }
	ROP_STEP=model ROP_CORNER=$* ROP_LIB=$(VIEW_LATE) ROP_LIB_EARLY=$(VIEW_EARLY) ROP_SDC=$(VIEWS)/rop_slice_func_$*.sdc \
	  $(VIEW_ENV) sta -no_init -exit -threads 1 scripts/check_views.tcl

# checks of the placed design
signoff-early:
	signoff run signoff/rop_slice.toml --early $(PLACED) --out $(BUILD)/signoff/early -j 4

# Keep-outs are judged after legalization, because the global placer lets cells overlap the bank halos.
floorplan-check:
	ROP_ODB=$(LEGAL) openroad -no_init -exit -threads 4 scripts/check_floorplan.tcl

# checks of the sources
# signoff compiles one bench model at a time and holds the runs back meanwhile, and each compile takes about
# five minutes. Coverage and mutants therefore run in invocations of their own, which compile beside the bench.
sign-lock:
	signoff run signoff/rop_slice.toml --only lock,design,bench --out $(BUILD)/signoff/lock -j 4

sign-coverage:
	signoff run signoff/rop_slice.toml --only coverage --out $(BUILD)/signoff/coverage -j 4

sign-mutants:
	signoff run signoff/rop_slice.toml --only mutants --out $(BUILD)/signoff/mutants -j 4

# release 1.2's sources, patched in their copy
sign-lock-minmax: minmax-source
	signoff run signoff/rop_slice_minmax.toml --only lock,design,bench --out $(BUILD)/signoff/lock-minmax -j 4

# Release 1.3 is a power ECO on release 1.2's design and bench, which sign-lock-minmax judges, so only its lock
# is run.
sign-lock-power:
	signoff run signoff/rop_slice_power.toml --only lock --out $(BUILD)/signoff/lock-power -j 4

# Release 1.4 adds spare cells to release 1.3's layout and keeps its design and bench, so only its lock is run.
sign-lock-spare:
	signoff run signoff/rop_slice_spare.toml --only lock --out $(BUILD)/signoff/lock-spare -j 4

# The model's arithmetic check and the lane test of release 1.2 run in the copy that make minmax-source wrote.
arith-minmax fma-minmax: %-minmax:
	@test -d $(MINMAX_SOURCE) || { echo "$@: run make minmax-source first"; exit 1; }
	$(MAKE) --no-print-directory -C $(MINMAX_SOURCE) -f $(CURDIR)/Makefile BUILD=$(MINMAX)/build $*

arith:
	@test -f model/check_arith.py || { echo "arith: model/check_arith.py is missing"; exit 1; }
	python3 model/check_arith.py

model:
	$(MAKE) --no-print-directory -f formal/model.mk

units:
	bash tests/units/run.sh

fma:
	bash tests/fma/run.sh

xprop:
	@test -f tests/xprop/run.sh || { echo "xprop: tests/xprop/run.sh is missing"; exit 1; }
	bash tests/xprop/run.sh

# the four-state simulation of the patched RTL, in its copy
xprop-minmax:
	@test -f $(MINMAX_SOURCE)/tests/xprop/run.sh || { echo "xprop-minmax: run make minmax-source first"; exit 1; }
	bash $(MINMAX_SOURCE)/tests/xprop/run.sh

# CI
# Each step runs in a wrapper that keeps its log and verdict in build/ci and always succeeds, so every step runs
# even when an earlier one fails. The prerequisites below order the steps of each chain, and the chains run side
# by side. The early run reads the global placement, so it runs while the flow legalizes.
CI_STEPS := ci-place-global signoff-early ci-place floorplan-check \
	sign-lock arith xprop model \
	sign-coverage \
	sign-mutants \
	sign-lock-minmax sign-lock-power sign-lock-spare arith-minmax fma-minmax
CI_LOGS := $(BUILD)/ci
.PHONY: $(CI_STEPS:%=ci-step-%)

ci-step-signoff-early ci-step-ci-place: ci-step-ci-place-global
ci-step-floorplan-check: ci-step-ci-place

ci-step-arith: ci-step-sign-lock
ci-step-xprop: ci-step-arith
ci-step-model: ci-step-xprop

ci-step-sign-lock-power: ci-step-sign-lock-minmax
ci-step-sign-lock-spare: ci-step-sign-lock-power
ci-step-arith-minmax: ci-step-sign-lock-spare
ci-step-fma-minmax: ci-step-arith-minmax

# A step's own make runs with -j1, so that the flow and the model checks keep their order inside it.
$(CI_STEPS:%=ci-step-%): ci-step-%:
	@mkdir -p $(CI_LOGS)
	@start=$$(date +%s); \
	if $(MAKE) --no-print-directory -j1 $* > $(CI_LOGS)/$*.log 2>&1; then verdict=passed; else verdict=failed; fi; \
	echo $$verdict > $(CI_LOGS)/$*.verdict; \
	echo "ci: $* $$verdict in $$(( $$(date +%s) - start )) s"

# A step without a verdict did not run, and counts as failed.
ci:
	@rm -rf $(CI_LOGS)
	@$(MAKE) --no-print-directory -j$(words $(CI_STEPS)) $(CI_STEPS:%=ci-step-%)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; cat $(CI_LOGS)/$$step.log; \
	done; \
	for step in $(CI_STEPS); do \
	  verdict=$$(cat $(CI_LOGS)/$$step.verdict 2>/dev/null || echo "did not run"); \
	  echo "ci: $$step $$verdict"; \
	  if [ "$$verdict" = passed ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
