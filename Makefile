# Rake demodulator implementation flow
#
# Targets
#   all (default)      both levels placed, and the partition's views
#   synth-LEVEL        Yosys netlist, build/LEVEL/synth.v
#   floorplan-LEVEL    outline, macros, pins and scan flops, build/LEVEL/floorplan.odb
#   pdn-LEVEL          power grid, build/LEVEL/pdn.odb
#   global-place-LEVEL global placement and scan chains, build/LEVEL/global_place.odb
#   place-LEVEL        repair and legal placement, build/LEVEL/place.odb
#   cts-LEVEL          clock tree and repair at both corners, build/LEVEL/cts.odb
#   global-route-LEVEL global route, repair and antennas, build/LEVEL/global_route.odb
#   route-LEVEL        detailed route, build/LEVEL/route.odb
#   eco-LEVEL          repair on the routed database's extracted parasitics and an
#                      incremental route, build/LEVEL/eco.odb; the partition's
#                      last round on its result, build/rake_finger/eco_last.odb
#   final-LEVEL        fill, build/LEVEL/final.odb, final.def and final.v
#   gds-LEVEL          build/LEVEL/final.gds with the cells' and SRAMs' layouts
#   flow-views         the partition's abstract and timing views, build/rake_finger/views/,
#                      from the stage VIEW_STAGE names (final, or cts or place)
#   check-LEVEL        floorplan and scan targets on the placed database
#   check-fault        the same check on a copy with one SRAM flipped, which must fail
#   check-eco-guard    the ECO timing guard on the report of every ECO stage in build/
#   check-eco-guard-fault  the guard on a closed report made negative, short of a
#                      scene and missing, where it must fail
#   early-LEVEL        signoff run --early (partition: placed database, top: netlist)
#   picture-LEVEL      build/LEVEL/place.png of the placed design
#   test               everything CI runs: the model's tests, the bench and its
#                      coverage and mutants at both levels by sign-off, ci, and the
#                      four-state run
#   signoff            both levels to GDS, signoff run on each with --record, and the
#                      own checks (hours; SIGNOFF_JOBS cores)
#   ci                 the flow's part of CI: the partition through global placement, its
#                      checks, the top's netlist and both early sign-off runs
#                      (the top's with the partition's views, so the partition
#                      is placed to the end for those)
# LEVEL is rake_finger or rake_top. THREADS_LEVEL sets OpenROAD's threads in
# the level's stages, and THREADS (8) in the checks. A stage repeats byte for
# byte only at the same thread count, so each level keeps the count at which
# its database closed: 6 for the partition (run 140, global placement to its
# last ECO round), 8 for the top (run 143).
#
# Each stage depends on a hash of its own inputs, rewritten only when their
# content changes, so a fresh checkout doesn't redo stages whose inputs are
# unchanged, and a stage restarts from the last unchanged database. The hash
# of an OpenROAD stage also holds its level's thread count, so a database
# built at another count is built again.
#
# Every ECO stage (eco, eco_last, power_eco) ends with scripts/eco_timing_guard.py
# on its own timing report, taken after its route and extraction. A negative
# setup or hold slack in any scene, or a report that lacks or garbles its
# lines, fails the stage, and its database is moved to STAGE.rejected.odb.
# The partition's first round, which eco_last follows, may leave a negative
# setup slack, but none worse than before its edits (eco_before), and no
# negative hold slack.

SHELL := /bin/bash
THREADS ?= 8
THREADS_rake_finger ?= 6
THREADS_rake_top ?= 8
BUILD ?= build
export TMPDIR := /tmp

PERIOD_NS := 8.4771
SRAMS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

json_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
RTL_rake_finger := $(call json_files,designs/rake_finger.json)
RTL_rake_top := $(call json_files,designs/rake_top.json)
# The partition's ECO stage has a last round on its own route.
LAST_ECO_rake_finger := eco_last
LAST_ECO_rake_top := eco
BLACKBOXES_rake_finger :=
BLACKBOXES_rake_top := rake_finger
MACROS_rake_finger := $(SRAMS)
MACROS_rake_top := $(SRAMS)
VIEWS_rake_finger :=
PICTURE_WIDTH_rake_finger := 400
PICTURE_WIDTH_rake_top := 760
VIEWS_rake_top := $(BUILD)/rake_finger/views/rake_finger.lef \
  $(foreach corner,slow typ fast,$(BUILD)/rake_finger/views/rake_finger_$(corner).lib) \
  $(foreach corner,slow fast,$(BUILD)/rake_finger/views/rake_finger_$(corner).arrival)

SRAM_LEFS := $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/lef/$(sram).lef)
SRAM_GDS := $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/gds/$(sram).gds)
LEFS_rake_finger := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(SRAM_LEFS)
LEFS_rake_top := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
  $(BUILD)/rake_finger/views/rake_finger.lef
GDS_rake_finger := $(PLATFORM)/gds/sg13g2_stdcell.gds $(SRAM_GDS)
GDS_rake_top := $(PLATFORM)/gds/sg13g2_stdcell.gds $(BUILD)/rake_finger/final.gds

TOOL_VERSIONS := $(shell openroad -version 2>/dev/null; yosys -V)
FLOW_COMMON := flow/lib/common.tcl

.PHONY: all test ci flow-views check-fault FORCE
all: place-rake_finger flow-views place-rake_top

# Input hash of a stage: the content of its input files and the tools' versions
define stamp
@mkdir -p $(@D)
@{ echo "$(TOOL_VERSIONS)"; echo "$(2)"; cat $(1); } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

# Input hash of an OpenROAD stage: LEVEL, input files, other values
define openroad_stamp
$(call stamp,$(2),$(strip $(3) threads $(THREADS_$(1))))
endef

# A failed stage's output is moved to NAME.rejected.EXT, so that make does
# not take it as built. The power ECO writes its database ahead of its own
# last checks.
reject = if [ -f $(1) ]; then mv -f $(1) $(basename $(1)).rejected$(suffix $(1)); \
  echo "moved to $(basename $(1)).rejected$(suffix $(1))"; fi;

# OpenROAD stage: LEVEL, STAGE, extra environment
define openroad_stage
@echo "== $(1) $(2)"
@env LEVEL=$(1) BUILD=$(BUILD)/$(1) THREADS=$(THREADS_$(1)) $(3) \
  openroad -no_init -exit flow/lib/$(2).tcl > $(BUILD)/$(1)/$(2)$(4).log 2>&1 \
  || { tail -30 $(BUILD)/$(1)/$(2)$(4).log; $(call reject,$@) exit 1; }
endef

# Timing guard of an ECO stage, right after it in the recipe: the stage's
# folder, STAGE
define eco_timing_guard
@python3 scripts/eco_timing_guard.py $(2) $(1)/$(2).timing.rpt $(3) || { $(call reject,$(1)/$(2).odb) exit 1; }
endef

# Guard options of a level's first ECO round: --before where another round
# follows it
eco_round_guard = $(if $(filter eco,$(LAST_ECO_$(1))),,--before $(BUILD)/$(1)/eco_before.timing.rpt)

define level_rules
.PHONY: synth-$(1) floorplan-$(1) pdn-$(1) global-place-$(1) place-$(1) cts-$(1)
.PHONY: global-route-$(1) route-$(1) eco-$(1) final-$(1) gds-$(1)
synth-$(1): $(BUILD)/$(1)/synth.v
floorplan-$(1): $(BUILD)/$(1)/floorplan.odb
pdn-$(1): $(BUILD)/$(1)/pdn.odb
global-place-$(1): $(BUILD)/$(1)/global_place.odb
place-$(1): $(BUILD)/$(1)/place.odb
cts-$(1): $(BUILD)/$(1)/cts.odb
global-route-$(1): $(BUILD)/$(1)/global_route.odb
route-$(1): $(BUILD)/$(1)/route.odb
eco-$(1): $(BUILD)/$(1)/eco.odb
final-$(1): $(BUILD)/$(1)/final.odb
gds-$(1): $(BUILD)/$(1)/final.gds

$(BUILD)/$(1)/synth.hash: FORCE
	$$(call stamp,$(RTL_$(1)) flow/lib/synth.tcl $(wildcard flow/$(1)/bands.txt) scripts/bands.py,$(MACROS_$(1)) $(BLACKBOXES_$(1)))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.hash
	@echo "== $(1) synth"
	@env DESIGN=$(1) BUILD=$(BUILD)/$(1) RTL="$(RTL_$(1))" MACROS="$(MACROS_$(1))" \
	  BLACKBOXES="$(BLACKBOXES_$(1))" PERIOD_NS=$(PERIOD_NS) \
	  yosys -q -c flow/lib/synth.tcl -l $(BUILD)/$(1)/synth.log > /dev/null \
	  || { tail -30 $(BUILD)/$(1)/synth.log; exit 1; }
	@cat $(BUILD)/$(1)/synth_cells.txt
	@if [ -f flow/$(1)/bands.txt ]; then \
	  python3 scripts/bands.py $(BUILD)/$(1)/synth_source.v flow/$(1)/bands.txt $(BUILD)/$(1)/bands.cells; fi

$(BUILD)/$(1)/floorplan.hash: FORCE
	$$(call openroad_stamp,$(1),$(FLOW_COMMON) flow/lib/floorplan.tcl flow/lib/scan.tcl flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl constraints/$(1).sdc $(wildcard flow/$(1)/budgets.tcl))

$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/floorplan.hash $(BUILD)/$(1)/synth.v $(VIEWS_$(1))
	$$(call openroad_stage,$(1),floorplan)

$(BUILD)/$(1)/pdn.hash: FORCE
	$$(call openroad_stamp,$(1),$(FLOW_COMMON) flow/lib/pdn.tcl flow/$(1)/setup.tcl flow/$(1)/pdn.tcl constraints/$(1).sdc $(wildcard flow/$(1)/budgets.tcl))

$(BUILD)/$(1)/pdn.odb: $(BUILD)/$(1)/pdn.hash $(BUILD)/$(1)/floorplan.odb
	$$(call openroad_stage,$(1),pdn)

$(BUILD)/$(1)/global_place.hash: FORCE
	$$(call openroad_stamp,$(1),$(FLOW_COMMON) flow/lib/global_place.tcl flow/lib/pin_diodes.tcl flow/lib/spares.tcl flow/lib/ties.tcl flow/lib/fanout.tcl flow/lib/read_registers.tcl flow/lib/bands.tcl flow/lib/gateways.tcl flow/lib/scan.tcl $(wildcard flow/$(1)/global_place.tcl) flow/$(1)/setup.tcl constraints/$(1).sdc $(wildcard flow/$(1)/budgets.tcl))

$(BUILD)/$(1)/global_place.odb: $(BUILD)/$(1)/global_place.hash $(BUILD)/$(1)/pdn.odb
	$$(call openroad_stage,$(1),global_place)

$(BUILD)/$(1)/place.hash: FORCE
	$$(call openroad_stamp,$(1),$(FLOW_COMMON) flow/lib/place.tcl flow/lib/fanout.tcl flow/lib/scan.tcl flow/$(1)/setup.tcl constraints/$(1).sdc $(wildcard flow/$(1)/budgets.tcl))

$(BUILD)/$(1)/place.odb: $(BUILD)/$(1)/place.hash $(BUILD)/$(1)/global_place.odb
	$$(call openroad_stage,$(1),place)

$(BUILD)/$(1)/cts.hash: FORCE
	$$(call openroad_stamp,$(1),$(FLOW_COMMON) flow/lib/cts.tcl flow/lib/gateways.tcl flow/lib/clock_balance.tcl flow/$(1)/setup.tcl flow/$(1)/clock.tcl constraints/$(1).sdc $(wildcard flow/$(1)/budgets.tcl))

$(BUILD)/$(1)/cts.odb: $(BUILD)/$(1)/cts.hash $(BUILD)/$(1)/place.odb
	$$(call openroad_stage,$(1),cts)

$(BUILD)/$(1)/global_route.hash: FORCE
	$$(call openroad_stamp,$(1),$(FLOW_COMMON) flow/lib/global_route.tcl flow/lib/pin_diodes.tcl flow/lib/congestion_report.tcl $(wildcard flow/$(1)/route.tcl) flow/$(1)/setup.tcl constraints/$(1).sdc $(wildcard flow/$(1)/budgets.tcl))

$(BUILD)/$(1)/global_route.odb: $(BUILD)/$(1)/global_route.hash $(BUILD)/$(1)/cts.odb
	$$(call openroad_stage,$(1),global_route)

$(BUILD)/$(1)/route.hash: FORCE
	$$(call openroad_stamp,$(1),$(FLOW_COMMON) flow/lib/route.tcl flow/$(1)/setup.tcl)

$(BUILD)/$(1)/route.odb: $(BUILD)/$(1)/route.hash $(BUILD)/$(1)/global_route.odb
	$$(call openroad_stage,$(1),route)

$(BUILD)/$(1)/eco.hash: FORCE
	$$(call openroad_stamp,$(1),$(FLOW_COMMON) flow/lib/eco.tcl flow/lib/pin_diodes.tcl flow/lib/extract.tcl flow/lib/congestion_report.tcl flow/lib/antenna_rounds.tcl scripts/flat_extract.tcl flow/lib/clock_balance.tcl flow/$(1)/eco.tcl flow/$(1)/setup.tcl constraints/$(1).sdc $(wildcard flow/$(1)/budgets.tcl))

$(BUILD)/$(1)/eco.odb: $(BUILD)/$(1)/eco.hash $(BUILD)/$(1)/route.odb
	$$(call openroad_stage,$(1),eco)
	$$(call eco_timing_guard,$(BUILD)/$(1),eco,$$(call eco_round_guard,$(1)))

$(BUILD)/$(1)/eco_last.hash: FORCE
	$$(call openroad_stamp,$(1),$(FLOW_COMMON) flow/lib/eco.tcl flow/lib/pin_diodes.tcl flow/lib/extract.tcl flow/lib/congestion_report.tcl flow/lib/antenna_rounds.tcl scripts/flat_extract.tcl flow/lib/clock_balance.tcl flow/$(1)/eco.tcl flow/$(1)/setup.tcl constraints/$(1).sdc $(wildcard flow/$(1)/budgets.tcl))

$(BUILD)/$(1)/eco_last.odb: $(BUILD)/$(1)/eco_last.hash $(BUILD)/$(1)/eco.odb
	$$(call openroad_stage,$(1),eco,ECO_FROM=eco ECO_STAGE=eco_last,_last)
	$$(call eco_timing_guard,$(BUILD)/$(1),eco_last)

$(BUILD)/$(1)/final.hash: FORCE
	$$(call openroad_stamp,$(1),$(FLOW_COMMON) flow/lib/final.tcl flow/$(1)/setup.tcl,$(LAST_ECO_$(1)))

$(BUILD)/$(1)/final.odb: $(BUILD)/$(1)/final.hash $(BUILD)/$(1)/$(LAST_ECO_$(1)).odb
	$$(call openroad_stage,$(1),final,ECO_STAGE=$(LAST_ECO_$(1)))

# GDS: the routed DEF with the cells' and macros' own layouts merged in
# The stream follows its inputs' content, as the stages do, so that a
# fresh checkout does not stream again.
$(BUILD)/$(1)/gds.hash: FORCE | $(BUILD)/$(1)/final.odb $(GDS_$(1))
	$$(call stamp,scripts/stream_gds.py $(PLATFORM)/sg13g2.lyt $(PLATFORM)/sg13g2.map $(LEFS_$(1)) $(GDS_$(1)) $(BUILD)/$(1)/final.def)

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/gds.hash $(BUILD)/$(1)/final.odb
	@echo "== $(1) gds"
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/sg13g2.lyt \
	  --output $(BUILD)/$(1)/klayout.lyt --lef-files $(LEFS_$(1)) --reference-dir $(BUILD)/$(1) \
	  --map-files $(PLATFORM)/sg13g2.map > $(BUILD)/$(1)/gds.log 2>&1
	@klayout -zz -rd design=$(1) -rd def_file=$(BUILD)/$(1)/final.def \
	  -rd tech=$(BUILD)/$(1)/klayout.lyt -rd layer_map=$(PLATFORM)/sg13g2.map \
	  -rd lefs="$(LEFS_$(1))" -rd gds="$(GDS_$(1))" -rd out=$$@ \
	  -r scripts/stream_gds.py >> $(BUILD)/$(1)/gds.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/gds.log; exit 1; }
	@tail -1 $(BUILD)/$(1)/gds.log

.PHONY: check-$(1) picture-$(1)
check-$(1): $(BUILD)/$(1)/place.odb
	@env LEVEL=$(1) DATABASE=$$< LEGAL=1 openroad -no_init -exit scripts/check_floorplan.tcl

picture-$(1): $(BUILD)/$(1)/place.png
$(BUILD)/$(1)/place.png: $(BUILD)/$(1)/place.odb scripts/layout_png.tcl scripts/layout_png.py
	@env DATABASE=$$< PICTURE=$$@ PICTURE_WIDTH=$(PICTURE_WIDTH_$(1)) openroad -no_init -exit scripts/layout_png.tcl > $(BUILD)/$(1)/picture.log 2>&1
endef

$(eval $(call level_rules,rake_finger))
$(eval $(call level_rules,rake_top))

# Partition views, one corner a session, from the routed database
# (VIEW_STAGE=place gives views of the placed one, which CI uses)
VIEW_STAGE ?= final
flow-views: $(VIEWS_rake_top) $(BUILD)/rake_finger/final.gds

$(BUILD)/rake_finger/views.hash: FORCE
	$(call openroad_stamp,rake_finger,$(FLOW_COMMON) flow/lib/views.tcl flow/lib/abstract.tcl scripts/handoff/timing_model.tcl flow/rake_finger/setup.tcl constraints/rake_finger.sdc,$(VIEW_STAGE))

$(BUILD)/rake_finger/views/rake_finger_%.lib: $(BUILD)/rake_finger/views.hash $(BUILD)/rake_finger/$(VIEW_STAGE).odb
	$(call openroad_stage,rake_finger,views,CORNER=$* VIEW_STAGE=$(VIEW_STAGE),_$*)

$(BUILD)/rake_finger/views/rake_finger.lef: $(BUILD)/rake_finger/views/rake_finger_slow.lib
	@test -f $@

$(BUILD)/rake_finger/views/rake_finger_%.arrival: $(BUILD)/rake_finger/views/rake_finger_%.lib
	@test -f $@

# The check must fail on a database with one SRAM turned over.
check-fault: $(BUILD)/rake_finger/global_place.odb
	@env DATABASE=$< FAULT=$(BUILD)/rake_finger/fault_flipped.odb \
	  openroad -no_init -exit scripts/flip_sram.tcl > /dev/null
	@if env LEVEL=rake_finger DATABASE=$(BUILD)/rake_finger/fault_flipped.odb \
	  openroad -no_init -exit scripts/check_floorplan.tcl > $(BUILD)/rake_finger/check_fault.log 2>&1; then \
	  echo "check-fault: the check passed a flipped SRAM"; exit 1; fi
	@grep -q "orientation" $(BUILD)/rake_finger/check_fault.log \
	  || { echo "check-fault: failed for another reason"; tail -5 $(BUILD)/rake_finger/check_fault.log; exit 1; }
	@echo "check-fault: flipped SRAM caught"

# ECO timing guard
# The reports are read as the stages left them, so a stage that was never
# run fails here.
ECO_TIMING_REPORTS := rake_finger/eco rake_finger/eco_last rake_finger/power_eco rake_top/eco rake_top/power_eco
.PHONY: check-eco-guard check-eco-guard-fault
own-checks: check-eco-guard
check-eco-guard:
	@status=0; \
	for report in $(ECO_TIMING_REPORTS); do \
	  options=; [ $$report = rake_finger/eco ] && options="$(call eco_round_guard,rake_finger)"; \
	  python3 scripts/eco_timing_guard.py $${report#*/} $(BUILD)/$$report.timing.rpt $$options || status=1; \
	done; \
	exit $$status

# Run 140's closed last round (tests/own/eco_last.timing.rpt) with the slow
# setup slack of a failed route, without its fast line, and not there at all;
# run 162's first round (tests/own/eco.timing.rpt), which passes with
# --before, and with a total slack worse than before its edits
check-eco-guard-fault:
	@mkdir -p $(CHECKS)
	@python3 scripts/eco_timing_guard.py eco_last tests/own/eco_last.timing.rpt > $(CHECKS)/eco_guard_closed.log \
	  || { cat $(CHECKS)/eco_guard_closed.log; echo "$@: the closed report does not pass"; exit 1; }
	@sed 's/^\(eco_last slow: setup worst slack\) 0\.042 ns, tns 0\.00 ns/\1 -0.380 ns, tns -1.21 ns/' \
	  tests/own/eco_last.timing.rpt > $(CHECKS)/eco_guard_negative.timing.rpt
	@scripts/sim/expect_fail.sh $@ $(CHECKS)/eco_guard_negative.log "^FAIL eco_last slow: setup worst slack -0\.380 ns" \
	  python3 scripts/eco_timing_guard.py eco_last $(CHECKS)/eco_guard_negative.timing.rpt
	@grep -v '^eco_last fast: ' tests/own/eco_last.timing.rpt > $(CHECKS)/eco_guard_short.timing.rpt
	@scripts/sim/expect_fail.sh $@ $(CHECKS)/eco_guard_short.log "^FAIL no line for scene fast" \
	  python3 scripts/eco_timing_guard.py eco_last $(CHECKS)/eco_guard_short.timing.rpt
	@rm -f $(CHECKS)/eco_guard_absent.timing.rpt
	@scripts/sim/expect_fail.sh $@ $(CHECKS)/eco_guard_absent.log "^FAIL cannot read" \
	  python3 scripts/eco_timing_guard.py eco_last $(CHECKS)/eco_guard_absent.timing.rpt
	@python3 scripts/eco_timing_guard.py eco tests/own/eco.timing.rpt --before tests/own/eco_before.timing.rpt \
	  > $(CHECKS)/eco_guard_round.log \
	  || { cat $(CHECKS)/eco_guard_round.log; echo "$@: run 162's first round does not pass"; exit 1; }
	@sed 's/^\(eco slow: setup worst slack -0\.448 ns, tns\) -3\.87/\1 -5.70/' \
	  tests/own/eco.timing.rpt > $(CHECKS)/eco_guard_worse.timing.rpt
	@scripts/sim/expect_fail.sh $@ $(CHECKS)/eco_guard_worse.log "^FAIL eco slow: .* worse than -0\.487 ns, -5\.66 ns" \
	  python3 scripts/eco_timing_guard.py eco $(CHECKS)/eco_guard_worse.timing.rpt --before tests/own/eco_before.timing.rpt

# Early sign-off
.PHONY: early-rake_finger early-rake_top
early-rake_finger: $(BUILD)/rake_finger/global_place.odb
	signoff run signoff/rake_finger.toml --early $<

# The partition's views let the top's run judge the paths into the partitions.
early-rake_top: $(BUILD)/rake_top/synth.v $(VIEWS_rake_top)
	signoff run signoff/rake_top.toml --early $<

test:
	python3 -m pytest -q -p no:cacheprovider model/tests tests/own
	signoff run signoff/rake_top.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_ci/rake_top
	signoff run signoff/rake_finger.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_ci/rake_finger
	@$(MAKE) --no-print-directory ci
	@$(MAKE) --no-print-directory fourstate fourstate-fault

ci: $(BUILD)/rake_finger/global_place.odb $(BUILD)/rake_top/synth.v
	@env LEVEL=rake_finger DATABASE=$(BUILD)/rake_finger/global_place.odb \
	  openroad -no_init -exit scripts/check_floorplan.tcl
	@$(MAKE) --no-print-directory check-fault
	@$(MAKE) --no-print-directory early-rake_finger early-rake_top VIEW_STAGE=place

# Sign-off: both levels to GDS and through the power-virus ECO, the command
# on each level and each power-ECO configuration (figures into
# runs/signoff.csv), then the project's own checks. Hours, outside CI; make -j4 signoff runs
# what can go side by side. Each run leaves its verdict in
# build/signoff/NAME.verdict and the target fails unless all are SIGNOFF PASS.
# The top's levels check needs the partition's pass on the same GDS, so the
# partition's run comes first at each of the two stages.
SIGNOFF_JOBS ?= 8
SIGNOFF_RUNS := rake_finger rake_top rake_finger_pv rake_top_pv
.PHONY: signoff $(foreach run,$(SIGNOFF_RUNS),signoff-$(run))

define signoff_run
@mkdir -p $(BUILD)/signoff
@echo "== signoff $(1)"
@{ signoff run signoff/$(1).toml --record -j $(SIGNOFF_JOBS) > $(BUILD)/signoff/$(1).log 2>&1; \
   tail -1 $(BUILD)/signoff/$(1).log > $(BUILD)/signoff/$(1).verdict; } || true
@cat $(BUILD)/signoff/$(1).verdict
endef

signoff-rake_finger: $(BUILD)/rake_finger/final.gds
	$(call signoff_run,rake_finger)

signoff-rake_top: $(BUILD)/rake_top/final.gds signoff-rake_finger
	$(call signoff_run,rake_top)

signoff-rake_finger_pv: $(BUILD)/rake_finger/power_eco.gds signoff-rake_top
	$(call signoff_run,rake_finger_pv)

signoff-rake_top_pv: $(BUILD)/rake_top/power_eco.gds signoff-rake_finger_pv
	$(call signoff_run,rake_top_pv)

signoff: $(foreach run,$(SIGNOFF_RUNS),signoff-$(run))
	@status=0; \
	$(MAKE) --no-print-directory -k own-checks hot-spots-rake_finger hot-spots-rake_top || status=1; \
	for run in $(SIGNOFF_RUNS); do \
	  grep -q "^SIGNOFF PASS" $(BUILD)/signoff/$$run.verdict || { echo "not signed off: $$run"; status=1; }; \
	done; \
	exit $$status

# Release: the four sign-off runs of make signoff, then signoff run
# --release on each configuration in the same order (a verdict each in
# build/release/NAME.verdict), then the own checks of make signoff and the
# hand-off views of the power-ECO'd databases, with their check and their
# correlation against the netlists. Fails unless all eight verdicts are
# SIGNOFF PASS and every check passes.
RELEASE := $(BUILD)/release
.PHONY: release $(foreach run,$(SIGNOFF_RUNS),release-$(run))

define release_run
@mkdir -p $(RELEASE)
@echo "== signoff --release $(1)"
@{ signoff run signoff/$(1).toml --release -j $(SIGNOFF_JOBS) --out $(RELEASE)/$(1) > $(RELEASE)/$(1).log 2>&1; \
   tail -1 $(RELEASE)/$(1).log > $(RELEASE)/$(1).verdict; } || true
@cat $(RELEASE)/$(1).verdict
endef

release-rake_finger: signoff-rake_top_pv
	$(call release_run,rake_finger)

release-rake_top: release-rake_finger
	$(call release_run,rake_top)

release-rake_finger_pv: release-rake_top
	$(call release_run,rake_finger_pv)

release-rake_top_pv: release-rake_finger_pv
	$(call release_run,rake_top_pv)

release: $(foreach run,$(SIGNOFF_RUNS),release-$(run))
	@status=0; \
	$(MAKE) --no-print-directory -k own-checks hot-spots-rake_finger hot-spots-rake_top views views-check views-correlate \
	  || status=1; \
	for run in $(SIGNOFF_RUNS); do \
	  grep -q "^SIGNOFF PASS" $(BUILD)/signoff/$$run.verdict || { echo "not signed off: $$run"; status=1; }; \
	  grep -q "^SIGNOFF PASS" $(RELEASE)/$$run.verdict || { echo "not released: $$run"; status=1; }; \
	done; \
	exit $$status

FORCE:

# Own checks
#   fourstate            four-state Icarus run of rake_top from the RTL, no unknown
#                        control output after reset
#   scan-shift-LEVEL     shift simulation through every chain of the netlist written
#                        from build/LEVEL/place.odb (the top with the partition's netlist)
#   bench-mult           the bench's decode run with NUM_MULT at 5 and at 12
#   utilization          the partition's utilization, build/checks/utilization.txt
#   flat-timing          setup and hold of rake_top flat, with both levels' routed netlists
#                        and extracted parasitics, both modes at slow and fast,
#                        build/checks/flat_timing/summary.txt
#   budgets              the partition's port budgets (signoff/rake_finger.toml) at every
#                        pin of every copy, on flat-timing's netlists and parasitics,
#                        setup at slow and hold at fast in both modes,
#                        build/checks/budgets/summary.txt
#   ir-LEVEL             static IR drop of build/LEVEL/final.odb at 1.25 times the
#                        workload's power from sign-off's power check, with the drop
#                        maps, build/checks/ir_LEVEL/ (the top adds the partition's drop)
#   clocks-LEVEL         clock insertion delay at the registers and at the macro clock
#                        pins, and the port registers' offset from the mean arrival, of
#                        build/LEVEL/final.odb with extracted parasitics at slow and fast
#                        in func, build/checks/clocks_LEVEL/summary.txt
#   pin-grid             pin shapes of build/rake_top/final.gds off the kit's 5 nm grid,
#                        outside the kit's SRAM cells (stands in for sign-off's
#                        metal1_pin_Offgrid at the top, see signoff/pending)
#   spares-LEVEL         spare cells of build/LEVEL/final.odb and power_eco.odb against the
#                        clusters of the flow's settings, and every register's distance to
#                        the nearest one, build/checks/spares_LEVEL.txt
#   reset-domains        no pclk register outside the core reset's own domain takes that
#                        reset through its logic, in build/rake_top/synth.v
#   antenna-rake_top     antenna ratios of build/rake_top/final.gds and power_eco.gds, the
#                        partitions' and SRAMs' own metal and gates included, by the kit's
#                        antenna deck made strict (a diode counts only from the metal
#                        that joins it), build/checks/antenna_rake_top_*/antenna.txt
#   own-checks           all of the above
#   own-checks-fault     each of them on a bad input, where each must fail
CHECKS := $(BUILD)/checks
.PHONY: fourstate scan-shift-rake_finger scan-shift-rake_top bench-mult utilization flat-timing own-checks
.PHONY: fourstate-fault scan-shift-fault bench-mult-fault utilization-fault flat-timing-fault own-checks-fault

fourstate:
	@scripts/sim/fourstate.sh $(CHECKS)/fourstate

scan-shift-rake_finger: $(BUILD)/rake_finger/place.odb
	@env BUILD=$(BUILD) scripts/sim/scan_shift.sh rake_finger $(CHECKS)/scan_rake_finger

scan-shift-rake_top: $(BUILD)/rake_top/place.odb $(BUILD)/rake_finger/place.odb
	@env BUILD=$(BUILD) scripts/sim/scan_shift.sh rake_top $(CHECKS)/scan_rake_top

bench-mult:
	@scripts/sim/bench_mult.sh $(CHECKS)/bench_mult_5 5
	@scripts/sim/bench_mult.sh $(CHECKS)/bench_mult_12 12

utilization: $(BUILD)/rake_finger/place.odb
	@scripts/sim/utilization.sh $< $(CHECKS)/utilization.txt

flat-timing: $(BUILD)/rake_top/final.odb $(BUILD)/rake_finger/final.odb
	@env BUILD=$(BUILD) THREADS=$(THREADS) scripts/flat_timing.sh $(CHECKS)/flat_timing

own-checks: fourstate scan-shift-rake_finger scan-shift-rake_top bench-mult utilization flat-timing

fourstate-fault:
	@scripts/sim/expect_fail.sh $@ $(CHECKS)/fourstate_fault.log "unknown top control output" \
	  scripts/sim/fourstate.sh $(CHECKS)/fourstate_fault tests/own/fourstate_fault.patch

scan-shift-fault: $(BUILD)/rake_finger/place.odb
	@scripts/sim/expect_fail.sh $@ $(CHECKS)/scan_short.log "FAIL chain 1: the pattern comes out after" \
	  env BUILD=$(BUILD) scripts/sim/scan_shift.sh rake_finger $(CHECKS)/scan_short short
	@scripts/sim/expect_fail.sh $@ $(CHECKS)/scan_cut.log "FAIL chain 1: .* bits wrong" \
	  env BUILD=$(BUILD) scripts/sim/scan_shift.sh rake_finger $(CHECKS)/scan_cut cut

bench-mult-fault:
	@scripts/sim/expect_fail.sh $@ $(CHECKS)/bench_mult_fault.log "^decode: results: .* [1-9][0-9]* mismatches" \
	  scripts/sim/bench_mult.sh $(CHECKS)/bench_mult_fault 5 tests/own/bench_gate_fault.patch

utilization-fault: $(BUILD)/rake_finger/floorplan.odb
	@scripts/sim/expect_fail.sh $@ $(CHECKS)/utilization_fault.log "are not placed" \
	  scripts/sim/utilization.sh $< $(CHECKS)/utilization_fault.txt
	@scripts/sim/expect_fail.sh $@ $(CHECKS)/utilization_window_fault.log "outside the frozen outline" \
	  env LEVEL=rake_finger DATABASE=$< openroad -no_init -exit -threads 1 scripts/check_floorplan.tcl

# Placed databases give no parasitics at all. From the routed ones, the
# copy whose parasitics are held back must be reported with thousands of
# drivers that lack them.
flat-timing-fault: $(BUILD)/rake_top/place.odb $(BUILD)/rake_finger/place.odb \
  $(BUILD)/rake_top/final.odb $(BUILD)/rake_finger/final.odb
	@scripts/sim/expect_fail.sh $@ $(CHECKS)/flat_timing_unrouted.log "no routed net in" \
	  env BUILD=$(BUILD) THREADS=$(THREADS) scripts/flat_timing.sh $(CHECKS)/flat_timing_unrouted place
	@scripts/sim/expect_fail.sh $@ $(CHECKS)/flat_timing_withheld.log \
	  "[0-9]{4,} loaded drivers in u_finger3 without full parasitics" \
	  env BUILD=$(BUILD) THREADS=$(THREADS) scripts/flat_timing.sh $(CHECKS)/flat_timing_withheld final u_finger3

own-checks-fault: fourstate-fault scan-shift-fault bench-mult-fault utilization-fault flat-timing-fault

# Reset domains of the top's pclk registers. The fault is the bridge whose
# pclk state machine took the core reset through asynchronous clears,
# synthesized from a patched copy of rtl/.
CELL_LIB_SLOW := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
RESET_FIRST_STAGE := u_core_reset_pclk.capture
RESET_DOMAINS_FAULT := $(CHECKS)/reset_domains_fault
.PHONY: reset-domains reset-domains-fault
own-checks: reset-domains
own-checks-fault: reset-domains-fault

reset-domains: $(BUILD)/rake_top/synth.v
	@python3 scripts/check_reset_domains.py $< $(CELL_LIB_SLOW) $(RESET_FIRST_STAGE)

reset-domains-fault:
	@rm -rf $(RESET_DOMAINS_FAULT)
	@mkdir -p $(RESET_DOMAINS_FAULT)
	@cp -r rtl $(RESET_DOMAINS_FAULT)/
	@patch -s -p1 -d $(RESET_DOMAINS_FAULT) < tests/own/reset_domains_fault.patch
	@cd $(RESET_DOMAINS_FAULT) && env DESIGN=rake_top BUILD=$(abspath $(RESET_DOMAINS_FAULT)) RTL="$(RTL_rake_top)" \
	  MACROS="$(MACROS_rake_top)" BLACKBOXES="$(BLACKBOXES_rake_top)" PERIOD_NS=$(PERIOD_NS) \
	  yosys -q -c $(CURDIR)/flow/lib/synth.tcl -l synth.log > /dev/null || { tail -5 synth.log; exit 1; }
	@scripts/sim/expect_fail.sh $@ $(CHECKS)/reset_domains_fault.log \
	  "^FAIL u_bridge\.state\[[0-9]\] \(asynchronous reset u_apb_reset\.second\) takes .*u_core_reset_pclk\.second" \
	  python3 scripts/check_reset_domains.py $(RESET_DOMAINS_FAULT)/synth.v $(CELL_LIB_SLOW) $(RESET_FIRST_STAGE)

# Port budgets of the partition against the flat timing. The fault cuts
# every latest budget to a tenth, which the top's paths must miss.
.PHONY: budgets budgets-fault
own-checks: budgets
own-checks-fault: budgets-fault

budgets: flat-timing
	@scripts/check_budgets.sh $(CHECKS)/flat_timing $(CHECKS)/budgets

budgets-fault: flat-timing
	@mkdir -p $(CHECKS)
	@python3 -c 'import re, sys; print(re.sub(r"(_ns = \[[0-9.]+, )([0-9.]+)\]", lambda m: f"{m[1]}{float(m[2]) / 10:.3f}]", open(sys.argv[1]).read()), end="")' \
	  signoff/rake_finger.toml > $(CHECKS)/budgets_fault.toml
	@scripts/sim/expect_fail.sh $@ $(CHECKS)/budgets_fault.log "pins miss their budget, worst \S+ (in|out)put setup \S+ ns against 0\.509" \
	  scripts/check_budgets.sh $(CHECKS)/flat_timing $(CHECKS)/budgets_fault $(CHECKS)/budgets_fault.toml

# Static IR drop, from the per-instance power that sign-off's power check
# wrote for each level (signoff run must come first)
SIGNOFF_OUT ?= $(BUILD)/signoff
IR_POWER_rake_finger := $(SIGNOFF_OUT)/rake_finger/power/instances.tsv
IR_POWER_rake_top := $(SIGNOFF_OUT)/rake_top/power/instances.tsv
.PHONY: ir-rake_finger ir-rake_top ir-fault
own-checks: ir-rake_finger ir-rake_top
own-checks-fault: ir-fault

ir-rake_finger: $(BUILD)/rake_finger/final.odb
	@env THREADS=$(THREADS) scripts/ir/ir_drop.sh rake_finger $< $(IR_POWER_rake_finger) $(CHECKS)/ir_rake_finger

ir-rake_top: $(BUILD)/rake_top/final.odb ir-rake_finger
	@env THREADS=$(THREADS) scripts/ir/ir_drop.sh rake_top $< $(IR_POWER_rake_top) $(CHECKS)/ir_rake_top \
	  $(IR_POWER_rake_finger) $(CHECKS)/ir_rake_finger/summary.txt

# The partition with band M's VDD rails cut from TopMetal1 west of the spine
ir-fault: $(BUILD)/rake_finger/final.odb
	@mkdir -p $(CHECKS)
	@env DATABASE=$< FAULT=$(CHECKS)/ir_fault.odb openroad -no_init -exit scripts/ir/cut_vias.tcl > $(CHECKS)/ir_fault_cut.log
	@scripts/sim/expect_fail.sh $@ $(CHECKS)/ir_fault.log "FAIL, VDD .* mV over the 24 mV limit" \
	  env THREADS=$(THREADS) scripts/ir/ir_drop.sh rake_finger $(CHECKS)/ir_fault.odb $(IR_POWER_rake_finger) \
	  $(CHECKS)/ir_fault

# Clock arrivals and skew at the port registers. Only func is timed, since
# shift has the same tree and a looser limit.
.PHONY: clocks-rake_finger clocks-rake_top clocks-fault
own-checks: clocks-rake_finger clocks-rake_top
own-checks-fault: clocks-fault

clocks-rake_finger: $(BUILD)/rake_finger/final.odb
	@env BUILD=$(BUILD) scripts/clocks/clock_skew.sh rake_finger $< $(CHECKS)/clocks_rake_finger

clocks-rake_top: $(BUILD)/rake_top/final.odb
	@env BUILD=$(BUILD) scripts/clocks/clock_skew.sh rake_top $< $(CHECKS)/clocks_rake_top

# The partition with the leaf clock buffer of smp_valid's port register
# swapped for a delay cell
clocks-fault: $(BUILD)/rake_finger/final.odb
	@mkdir -p $(CHECKS)
	@env DATABASE=$< FAULT=$(CHECKS)/clocks_fault.odb PORT=smp_valid \
	  openroad -no_init -exit scripts/clocks/late_port_register.tcl > $(CHECKS)/clocks_fault_swap.log 2>&1 \
	  || { tail -5 $(CHECKS)/clocks_fault_swap.log; exit 1; }
	@scripts/sim/expect_fail.sh $@ $(CHECKS)/clocks_fault.log "FAIL slow clk: port register .* over the 0.500 ns limit" \
	  env BUILD=$(BUILD) scripts/clocks/clock_skew.sh rake_finger $(CHECKS)/clocks_fault.odb $(CHECKS)/clocks_fault

# Off-grid pin shapes at the top, the kit's SRAM cells apart
.PHONY: pin-grid pin-grid-fault
own-checks: pin-grid
own-checks-fault: pin-grid-fault

pin-grid: $(BUILD)/rake_top/final.gds
	@klayout -b -r scripts/pin_grid.py -rd gds=$< -rd top=rake_top

# The same GDS with one Metal1 pin box 1 nm off the grid in the top cell
pin-grid-fault: $(BUILD)/rake_top/final.gds
	@mkdir -p $(CHECKS)
	@scripts/sim/expect_fail.sh $@ $(CHECKS)/pin_grid_fault.log "1 off-grid pin shapes in rake_top" \
	  klayout -b -r scripts/pin_grid.py -rd gds=$< -rd top=rake_top -rd fault=1

# Antenna ratios of the top's GDS, partitions and SRAMs included, by the
# kit's deck made strict (scripts/antenna_strict.sh). Each took 12 to 15
# minutes on the top's GDS at 3 threads (runs 170 and 172).
.PHONY: antenna-rake_top antenna-rake_top-final antenna-rake_top-power_eco antenna-fault
own-checks: antenna-rake_top
own-checks-fault: antenna-fault
antenna-rake_top: antenna-rake_top-final antenna-rake_top-power_eco
antenna-rake_top-final antenna-rake_top-power_eco: antenna-rake_top-%: $(BUILD)/rake_top/%.gds
	@scripts/antenna_strict.sh $< rake_top $(CHECKS)/antenna_rake_top_$* $(THREADS)

# Two inverters, one whose input joins 100 um2 of Metal2 (scripts/antenna_fault_gds.py):
# the check must name that net alone
antenna-fault:
	@mkdir -p $(CHECKS)/antenna_fault
	@klayout -b -r scripts/antenna_fault_gds.py -rd cells=$(PLATFORM)/gds/sg13g2_stdcell.gds \
	  -rd out=$(CHECKS)/antenna_fault/fault.gds
	@scripts/sim/expect_fail.sh $@ $(CHECKS)/antenna_fault.log \
	  "1 nets over 200, 0 markers of other rules" \
	  scripts/antenna_strict.sh $(CHECKS)/antenna_fault/fault.gds antenna_fault $(CHECKS)/antenna_fault 2
	@grep -q -E '^  FAIL: 41[0-9] from Metal2 .* first at \(0\.' $(CHECKS)/antenna_fault.log \
	  || { echo "antenna-fault: MISS, the check did not name the bad inverter's net"; exit 1; }

# Spare cells in the final databases of both ECO configurations
.PHONY: spares-rake_finger spares-rake_top spares-fault
own-checks: spares-rake_finger spares-rake_top
own-checks-fault: spares-fault

spares-rake_finger spares-rake_top: spares-%: $(BUILD)/%/final.odb $(BUILD)/%/power_eco.odb
	@mkdir -p $(CHECKS)
	@rm -f $(CHECKS)/spares_$*.txt
	@status=0; \
	for stage in final power_eco; do \
	  log=$(CHECKS)/spares_$*_$$stage.log; \
	  env LEVEL=$* DATABASE=$(BUILD)/$*/$$stage.odb REPORT=$(CHECKS)/spares_$*.txt \
	    openroad -no_init -exit -threads 1 scripts/check_spares.tcl > $$log 2>&1 || status=1; \
	  grep -q "^check_spares $*: " $$log || { tail -5 $$log; status=1; }; \
	  grep "^FAIL \|^spare cells of \|^logic cells \|^registers \|^check_spares " $$log; \
	done; \
	exit $$status

# The partition's final database with one spare gate removed, and with one
# spare input left open
spares-fault: $(BUILD)/rake_finger/final.odb
	@mkdir -p $(CHECKS)
	@env DATABASE=$< FAULT=$(CHECKS)/spares_removed.odb REMOVE=spare_s1_2_nand2_1 \
	  openroad -no_init -exit -threads 1 scripts/spare_fault.tcl > $(CHECKS)/spares_removed_edit.log 2>&1 \
	  || { tail -5 $(CHECKS)/spares_removed_edit.log; exit 1; }
	@scripts/sim/expect_fail.sh $@ $(CHECKS)/spares_removed.log "^FAIL spare_s1_2_nand2_1 is missing" \
	  env LEVEL=rake_finger DATABASE=$(CHECKS)/spares_removed.odb \
	  openroad -no_init -exit -threads 1 scripts/check_spares.tcl
	@env DATABASE=$< FAULT=$(CHECKS)/spares_open.odb OPEN=spare_s1_2_mux2_1/S \
	  openroad -no_init -exit -threads 1 scripts/spare_fault.tcl > $(CHECKS)/spares_open_edit.log 2>&1 \
	  || { tail -5 $(CHECKS)/spares_open_edit.log; exit 1; }
	@scripts/sim/expect_fail.sh $@ $(CHECKS)/spares_open.log "^FAIL spare_s1_2_mux2_1/S is open" \
	  env LEVEL=rake_finger DATABASE=$(CHECKS)/spares_open.odb \
	  openroad -no_init -exit -threads 1 scripts/check_spares.tcl


# Power-virus ECO on the closed database: straps, vias and spread clock
# buffers at each level's IR hot spots (flow/lib/power_eco.tcl)
#   power-eco-LEVEL      build/LEVEL/power_eco.odb, .def, .v and .gds
#   ir-power-eco-LEVEL   static IR drop of build/LEVEL/power_eco.odb, with the power
#                        that signoff/LEVEL_pv.toml's run wrote, and its maps in
#                        build/checks/ir_power_eco_LEVEL/
# The top's GDS holds the partition's ECO'd layout.
GDS_POWER_ECO_rake_finger := $(GDS_rake_finger)
GDS_POWER_ECO_rake_top := $(PLATFORM)/gds/sg13g2_stdcell.gds $(BUILD)/rake_finger/power_eco.gds

define power_eco_rules
.PHONY: power-eco-$(1) ir-power-eco-$(1)
power-eco-$(1): $(BUILD)/$(1)/power_eco.gds

$(BUILD)/$(1)/power_eco.hash: FORCE
	$$(call openroad_stamp,$(1),$(FLOW_COMMON) flow/lib/power_eco.tcl flow/lib/extract.tcl flow/lib/congestion_report.tcl flow/lib/antenna_rounds.tcl scripts/flat_extract.tcl flow/$(1)/power_eco.tcl flow/$(1)/setup.tcl constraints/$(1).sdc $(wildcard flow/$(1)/budgets.tcl))

$(BUILD)/$(1)/power_eco.odb: $(BUILD)/$(1)/power_eco.hash $(BUILD)/$(1)/final.odb
	$$(call openroad_stage,$(1),power_eco)
	$$(call eco_timing_guard,$(BUILD)/$(1),power_eco)

$(BUILD)/$(1)/power_eco_gds.hash: FORCE | $(BUILD)/$(1)/power_eco.odb $(GDS_POWER_ECO_$(1))
	$$(call stamp,scripts/stream_gds.py $(PLATFORM)/sg13g2.lyt $(PLATFORM)/sg13g2.map $(LEFS_$(1)) $(GDS_POWER_ECO_$(1)) $(BUILD)/$(1)/power_eco.def)

$(BUILD)/$(1)/power_eco.gds: $(BUILD)/$(1)/power_eco_gds.hash $(BUILD)/$(1)/power_eco.odb
	@echo "== $(1) power_eco gds"
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/sg13g2.lyt \
	  --output $(BUILD)/$(1)/power_eco.lyt --lef-files $(LEFS_$(1)) --reference-dir $(BUILD)/$(1) \
	  --map-files $(PLATFORM)/sg13g2.map > $(BUILD)/$(1)/power_eco_gds.log 2>&1
	@klayout -zz -rd design=$(1) -rd def_file=$(BUILD)/$(1)/power_eco.def \
	  -rd tech=$(BUILD)/$(1)/power_eco.lyt -rd layer_map=$(PLATFORM)/sg13g2.map \
	  -rd lefs="$(LEFS_$(1))" -rd gds="$(GDS_POWER_ECO_$(1))" -rd out=$$@ \
	  -r scripts/stream_gds.py >> $(BUILD)/$(1)/power_eco_gds.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/power_eco_gds.log; exit 1; }
	@tail -1 $(BUILD)/$(1)/power_eco_gds.log
endef

$(eval $(call power_eco_rules,rake_finger))
$(eval $(call power_eco_rules,rake_top))

IR_POWER_ECO_rake_finger := $(SIGNOFF_OUT)/rake_finger_pv/power/instances.tsv
IR_POWER_ECO_rake_top := $(SIGNOFF_OUT)/rake_top_pv/power/instances.tsv

ir-power-eco-rake_finger: $(BUILD)/rake_finger/power_eco.odb
	@env THREADS=$(THREADS) scripts/ir/ir_drop.sh rake_finger $< $(IR_POWER_ECO_rake_finger) \
	  $(CHECKS)/ir_power_eco_rake_finger

ir-power-eco-rake_top: $(BUILD)/rake_top/power_eco.odb ir-power-eco-rake_finger
	@env THREADS=$(THREADS) scripts/ir/ir_drop.sh rake_top $< $(IR_POWER_ECO_rake_top) \
	  $(CHECKS)/ir_power_eco_rake_top $(IR_POWER_ECO_rake_finger) $(CHECKS)/ir_power_eco_rake_finger/summary.txt

include flow/handoff.mk

# Drop at each hot spot before and after the power ECO, against the targets
# in flow/LEVEL/power_eco.tcl; the fault compares the closed database with
# itself, which must miss every target
.PHONY: hot-spots-rake_finger hot-spots-rake_top hot-spots-fault
hot-spots-rake_finger: ir-rake_finger ir-power-eco-rake_finger
	@python3 scripts/ir/hot_spots.py --supply 1.2 flow/rake_finger/power_eco.tcl $(CHECKS)/ir_rake_finger \
	  $(CHECKS)/ir_power_eco_rake_finger | tee $(CHECKS)/hot_spots_rake_finger.txt; exit $${PIPESTATUS[0]}

hot-spots-rake_top: ir-rake_top ir-power-eco-rake_top
	@python3 scripts/ir/hot_spots.py --supply 1.2 flow/rake_top/power_eco.tcl $(CHECKS)/ir_rake_top \
	  $(CHECKS)/ir_power_eco_rake_top | tee $(CHECKS)/hot_spots_rake_top.txt; exit $${PIPESTATUS[0]}

hot-spots-fault: ir-rake_finger
	@scripts/sim/expect_fail.sh $@ $(CHECKS)/hot_spots_fault.log "hot-spots: FAIL, [0-9]+ targets not met" \
	  python3 scripts/ir/hot_spots.py --supply 1.2 flow/rake_finger/power_eco.tcl $(CHECKS)/ir_rake_finger $(CHECKS)/ir_rake_finger
own-checks-fault: hot-spots-fault
