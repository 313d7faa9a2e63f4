# Metal-only ECO on release 1.1: the configuration port holds cfg_ready low
# until a read's data has returned. Included from the Makefile.
#   eco-sources        build/eco/src/: rtl/ and tb/ with eco/*.patch applied, in name order

ECO := $(BUILD)/eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := $(shell find rtl tb -type f)

.PHONY: eco-sources
eco-sources: $(ECO)/src.done

# Copied with checksums, so a file that the patches leave as it was keeps its date.
$(ECO)/src.done: $(ECO_SOURCES) $(ECO_PATCHES)
	@rm -rf $(ECO)/src.new && mkdir -p $(ECO)/src.new
	@cp -r rtl tb $(ECO)/src.new/
	@for patch in $(ECO_PATCHES); do \
	  patch -s -p1 -F0 -N --no-backup-if-mismatch -d $(ECO)/src.new < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@mkdir -p $(ECO)/src && rsync -rc --delete $(ECO)/src.new/ $(ECO)/src/
	@rm -rf $(ECO)/src.new && touch $@

# Synthesis of the patched partition, as synth-rake_finger does for rtl/
#   synth-eco          build/eco/rake_finger/synth.v
RTL_ECO_rake_finger := $(addprefix $(ECO)/src/,$(RTL_rake_finger))

.PHONY: synth-eco
synth-eco: $(ECO)/rake_finger/synth.v

$(ECO)/rake_finger/synth.hash: FORCE | $(ECO)/src.done
	$(call stamp,$(RTL_ECO_rake_finger) flow/lib/synth.tcl,$(MACROS_rake_finger))

$(ECO)/rake_finger/synth.v: $(ECO)/rake_finger/synth.hash
	@echo "== rake_finger synth of the patched copy"
	@env DESIGN=rake_finger BUILD=$(ECO)/rake_finger RTL="$(RTL_ECO_rake_finger)" MACROS="$(MACROS_rake_finger)" \
	  BLACKBOXES="" PERIOD_NS=$(PERIOD_NS) \
	  yosys -q -c flow/lib/synth.tcl -l $(ECO)/rake_finger/synth.log > /dev/null \
	  || { tail -30 $(ECO)/rake_finger/synth.log; exit 1; }
	@cat $(ECO)/rake_finger/synth_cells.txt

# The patch and the metal-only ECO on the partition's released database
#   eco-patch          build/eco/rake_finger/patch.json: the register, macro and port
#                      inputs whose function differs, and the spare gates that rebuild them
#   metal-eco          build/eco/rake_finger/metal_eco.odb, .def, .v and .gds
ECO_SPARES := sg13g2_inv_2 sg13g2_inv_4 sg13g2_buf_2 sg13g2_buf_4 sg13g2_nand2_1 sg13g2_nor2_1 \
  sg13g2_and2_1 sg13g2_or2_1 sg13g2_xor2_1 sg13g2_xnor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1
ECO_LIBERTY := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/lib/$(sram)_slow_1p08V_125C.lib)
ECO_START := $(BUILD)/rake_finger/power_eco.odb

# Layout of an ECO database: LEVEL, LEFs, GDS of its cells and blocks
define eco_gds
$(ECO)/$(1)/metal_eco_gds.hash: FORCE | $(ECO)/$(1)/metal_eco.odb $(3)
	$$(call stamp,scripts/stream_gds.py $(PLATFORM)/sg13g2.lyt $(PLATFORM)/sg13g2.map $(2) $(3) $(ECO)/$(1)/metal_eco.def)

$(ECO)/$(1)/metal_eco.gds: $(ECO)/$(1)/metal_eco_gds.hash $(ECO)/$(1)/metal_eco.odb
	@echo "== $(1) metal_eco gds"
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/sg13g2.lyt \
	  --output $(ECO)/$(1)/metal_eco.lyt --lef-files $(2) --reference-dir $(ECO)/$(1) \
	  --map-files $(PLATFORM)/sg13g2.map > $(ECO)/$(1)/metal_eco_gds.log 2>&1
	@klayout -zz -rd design=$(1) -rd def_file=$(ECO)/$(1)/metal_eco.def \
	  -rd tech=$(ECO)/$(1)/metal_eco.lyt -rd layer_map=$(PLATFORM)/sg13g2.map \
	  -rd lefs="$(2)" -rd gds="$(3)" -rd out=$$@ \
	  -r scripts/stream_gds.py >> $(ECO)/$(1)/metal_eco_gds.log 2>&1 \
	  || { tail -20 $(ECO)/$(1)/metal_eco_gds.log; exit 1; }
	@tail -1 $(ECO)/$(1)/metal_eco_gds.log
endef

.PHONY: eco-patch metal-eco
eco-patch: $(ECO)/rake_finger/patch.json
metal-eco: $(ECO)/rake_finger/metal_eco.gds

$(ECO)/rake_finger/patch.json: $(BUILD)/rake_finger/synth.v $(ECO)/rake_finger/synth.v scripts/eco/find_patch.py
	@echo "== rake_finger patch"
	@python3 scripts/eco/find_patch.py $(BUILD)/rake_finger/synth.v $(ECO)/rake_finger/synth.v \
	  --liberty $(ECO_LIBERTY) --spares $(ECO_SPARES) --output $@ | tee $(ECO)/rake_finger/patch.log; \
	  exit $${PIPESTATUS[0]}

$(ECO)/rake_finger/metal_eco.hash: FORCE
	$(call openroad_stamp,rake_finger,$(FLOW_COMMON) flow/lib/metal_eco.tcl flow/lib/metal_eco_route.tcl flow/lib/extract.tcl flow/lib/congestion_report.tcl scripts/flat_extract.tcl flow/rake_finger/setup.tcl constraints/rake_finger.sdc)

$(ECO)/rake_finger/metal_eco.odb: $(ECO)/rake_finger/metal_eco.hash $(ECO)/rake_finger/patch.json $(ECO_START)
	@echo "== rake_finger metal_eco"
	@env LEVEL=rake_finger BUILD=$(ECO)/rake_finger THREADS=$(THREADS_rake_finger) ECO_START=$(ECO_START) \
	  ECO_PATCH=$(ECO)/rake_finger/patch.json openroad -no_init -exit flow/lib/metal_eco.tcl \
	  > $(ECO)/rake_finger/metal_eco.log 2>&1 \
	  || { tail -30 $(ECO)/rake_finger/metal_eco.log; $(call reject,$@) exit 1; }
	$(call eco_timing_guard,$(ECO)/rake_finger,metal_eco)

$(eval $(call eco_gds,rake_finger,$(LEFS_rake_finger),$(GDS_rake_finger)))

# The patched partition's timing views and abstract, as flow-views writes
# release 1.1's from its closed database
#   eco-views          build/eco/rake_finger/views/
ECO_VIEWS := $(ECO)/rake_finger/views/rake_finger.lef \
  $(foreach corner,slow typ fast,$(ECO)/rake_finger/views/rake_finger_$(corner).lib)

.PHONY: eco-views
eco-views: $(ECO_VIEWS)

$(ECO)/rake_finger/views.hash: FORCE
	$(call openroad_stamp,rake_finger,$(FLOW_COMMON) flow/lib/views.tcl flow/lib/abstract.tcl scripts/handoff/timing_model.tcl flow/rake_finger/setup.tcl constraints/rake_finger.sdc,metal_eco)

$(ECO)/rake_finger/views/rake_finger_%.lib: $(ECO)/rake_finger/views.hash $(ECO)/rake_finger/metal_eco.odb
	@echo "== rake_finger metal_eco views $*"
	@env LEVEL=rake_finger BUILD=$(ECO)/rake_finger THREADS=$(THREADS_rake_finger) CORNER=$* VIEW_STAGE=metal_eco \
	  openroad -no_init -exit flow/lib/views.tcl > $(ECO)/rake_finger/views_$*.log 2>&1 \
	  || { tail -30 $(ECO)/rake_finger/views_$*.log; exit 1; }

$(ECO)/rake_finger/views/rake_finger.lef: $(ECO)/rake_finger/views/rake_finger_slow.lib
	@test -f $@

# The top against the patched partition: release 1.1's top database built
# again from its DEF around the patched partition's abstract. Whether the
# abstract changed is printed; the top's sign-off holds the result to
# release 1.1's top ([frozen] in signoff/rake_top_eco.toml).
#   metal-eco-top      build/eco/rake_top/metal_eco.odb, .def, .v and .gds
.PHONY: metal-eco-top
metal-eco-top: $(ECO)/rake_top/metal_eco.gds

$(ECO)/rake_top/metal_eco.hash: FORCE
	$(call openroad_stamp,rake_top,$(FLOW_COMMON) flow/lib/metal_eco_top.tcl flow/rake_top/setup.tcl)

$(ECO)/rake_top/metal_eco.odb: $(ECO)/rake_top/metal_eco.hash $(BUILD)/rake_top/power_eco.odb \
  $(ECO)/rake_finger/views/rake_finger.lef $(BUILD)/rake_finger/views/rake_finger.lef
	@mkdir -p $(@D)
	@if cmp -s $(ECO)/rake_finger/views/rake_finger.lef $(BUILD)/rake_finger/views/rake_finger.lef; then \
	  echo "the patched partition's abstract is release 1.1's byte for byte"; \
	else \
	  echo "the patched partition's abstract differs from release 1.1's:"; \
	  diff $(BUILD)/rake_finger/views/rake_finger.lef $(ECO)/rake_finger/views/rake_finger.lef | head -20; \
	fi
	@echo "== rake_top metal_eco"
	@env LEVEL=rake_top BUILD=$(ECO)/rake_top THREADS=$(THREADS_rake_top) ECO_TOP_DEF=$(BUILD)/rake_top/power_eco.def \
	  openroad -no_init -exit flow/lib/metal_eco_top.tcl > $(ECO)/rake_top/metal_eco.log 2>&1 \
	  || { tail -30 $(ECO)/rake_top/metal_eco.log; $(call reject,$@) exit 1; }

GDS_ECO_rake_top := $(PLATFORM)/gds/sg13g2_stdcell.gds $(ECO)/rake_finger/metal_eco.gds
LEFS_ECO_rake_top := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
  $(ECO)/rake_finger/views/rake_finger.lef

$(eval $(call eco_gds,rake_top,$(LEFS_ECO_rake_top),$(GDS_ECO_rake_top)))

# Sign-off of the ECO, after release 1.1's four runs (make signoff and make
# release run these too)
signoff-rake_finger_eco: $(ECO)/rake_finger/metal_eco.gds $(ECO)/rake_finger/synth.v signoff-rake_top_pv
	$(call signoff_run,rake_finger_eco)

signoff-rake_top_eco: $(ECO)/rake_top/metal_eco.gds $(ECO_VIEWS) signoff-rake_finger_eco
	$(call signoff_run,rake_top_eco)

release-rake_finger_eco: release-rake_top_pv signoff-rake_top_eco
	$(call release_run,rake_finger_eco)

release-rake_top_eco: release-rake_finger_eco
	$(call release_run,rake_top_eco)

# Own checks of the ECO
#   eco-ir-LEVEL       static IR drop of the ECO's database at 1.25 times its own sign-off
#                      run's workload power (the top adds the patched partition's drop)
#   eco-hot-spots-LEVEL  release 1.1's hot-spot targets (flow/LEVEL/power_eco.tcl) against
#                      the closed database's drop, on the ECO's drop
#   eco-flat-timing    flat timing of the top with the patched partition's netlist
#   eco-budgets        the partition's port budgets on that flat timing
#   eco-spares         the spare check on the patched partition, the used spares left out
#   eco-checks         all of the above, in build/eco/checks/
#   eco-handoff        both levels' hand-off views from the ECO's databases, their check and
#                      their correlation, in build/eco/handoff/
ECO_CHECKS := $(ECO)/checks
.PHONY: eco-ir-rake_finger eco-ir-rake_top eco-hot-spots-rake_finger eco-hot-spots-rake_top
.PHONY: eco-flat-timing eco-budgets eco-spares eco-checks eco-handoff

eco-ir-rake_finger: $(ECO)/rake_finger/metal_eco.odb
	@env THREADS=$(THREADS) scripts/ir/ir_drop.sh rake_finger $< $(SIGNOFF_OUT)/rake_finger_eco/power/instances.tsv \
	  $(ECO_CHECKS)/ir_rake_finger

eco-ir-rake_top: $(ECO)/rake_top/metal_eco.odb eco-ir-rake_finger
	@env THREADS=$(THREADS) scripts/ir/ir_drop.sh rake_top $< $(SIGNOFF_OUT)/rake_top_eco/power/instances.tsv \
	  $(ECO_CHECKS)/ir_rake_top $(SIGNOFF_OUT)/rake_finger_eco/power/instances.tsv $(ECO_CHECKS)/ir_rake_finger/summary.txt

eco-hot-spots-rake_finger: ir-rake_finger eco-ir-rake_finger
	@python3 scripts/ir/hot_spots.py --supply 1.2 flow/rake_finger/power_eco.tcl $(CHECKS)/ir_rake_finger \
	  $(ECO_CHECKS)/ir_rake_finger | tee $(ECO_CHECKS)/hot_spots_rake_finger.txt; exit $${PIPESTATUS[0]}

eco-hot-spots-rake_top: ir-rake_top eco-ir-rake_top
	@python3 scripts/ir/hot_spots.py --supply 1.2 flow/rake_top/power_eco.tcl $(CHECKS)/ir_rake_top \
	  $(ECO_CHECKS)/ir_rake_top | tee $(ECO_CHECKS)/hot_spots_rake_top.txt; exit $${PIPESTATUS[0]}

eco-flat-timing: $(ECO)/rake_top/metal_eco.odb $(ECO)/rake_finger/metal_eco.odb
	@env BUILD=$(ECO) THREADS=$(THREADS) scripts/flat_timing.sh $(ECO_CHECKS)/flat_timing metal_eco

eco-budgets: eco-flat-timing
	@scripts/check_budgets.sh $(ECO_CHECKS)/flat_timing $(ECO_CHECKS)/budgets

eco-spares: $(ECO)/rake_finger/metal_eco.odb
	@mkdir -p $(ECO_CHECKS)
	@rm -f $(ECO_CHECKS)/spares_rake_finger.txt
	@env LEVEL=rake_finger DATABASE=$< REPORT=$(ECO_CHECKS)/spares_rake_finger.txt \
	  USED="$$(cat $(ECO)/rake_finger/metal_eco.spares)" \
	  openroad -no_init -exit -threads 1 scripts/check_spares.tcl > $(ECO_CHECKS)/spares_rake_finger.log 2>&1; \
	  status=$$?; grep "^FAIL \|^spare cells of \|^logic cells \|^registers \|^check_spares \|used by" \
	  $(ECO_CHECKS)/spares_rake_finger.log; \
	  grep -q "^check_spares rake_finger: " $(ECO_CHECKS)/spares_rake_finger.log || status=1; exit $$status

eco-checks: eco-hot-spots-rake_finger eco-hot-spots-rake_top eco-budgets eco-spares

eco-handoff: $(ECO)/rake_finger/metal_eco.gds $(ECO)/rake_top/metal_eco.gds $(ECO_VIEWS)
	@$(MAKE) --no-print-directory BUILD=$(ECO) HANDOFF_STAGE=metal_eco views views-check views-correlate

# The spare check on the patched partition with the used spare left off the
# list, and with an unused spare named as used, where it must fail
.PHONY: eco-spares-fault
eco-spares-fault: $(ECO)/rake_finger/metal_eco.odb
	@mkdir -p $(ECO_CHECKS)
	@scripts/sim/expect_fail.sh $@ $(ECO_CHECKS)/spares_unlisted.log "^FAIL $$(cat $(ECO)/rake_finger/metal_eco.spares)/\S+ is on " \
	  env LEVEL=rake_finger DATABASE=$< openroad -no_init -exit -threads 1 scripts/check_spares.tcl
	@scripts/sim/expect_fail.sh $@ $(ECO_CHECKS)/spares_unused.log "^FAIL spare_s0_0_nand2_1 is listed as used, but \S+ is on spare_s0_0_low" \
	  env LEVEL=rake_finger DATABASE=$< USED="$$(cat $(ECO)/rake_finger/metal_eco.spares) spare_s0_0_nand2_1" \
	  openroad -no_init -exit -threads 1 scripts/check_spares.tcl

own-checks-fault: eco-spares-fault check-eco-guard-fault
