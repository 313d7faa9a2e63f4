# Hand-off views of both levels, from the ECO'd databases
#   views              views-rake_finger and views-rake_top
#   views-LEVEL        build/handoff/LEVEL/: GDS, LEF abstract, Liberty and SPEF at
#                      slow, typ and fast, Verilog netlist, and the SDC of func and
#                      shift with every value resolved, from build/LEVEL/HANDOFF_STAGE.odb
#                      (power_eco by default, or final; an earlier stage such as
#                      place needs a stand-in GDS of that name for a trial)
#   views-check        every view present and non-empty, each Liberty at its own
#                      corner, the SDCs read back by plain sta, the LEF at the outline
#   views-check-fault  the check on the partition's views with the fast Liberty
#                      replaced by the slow one, and with an SDC that sources the
#                      sign-off helper, where it must fail
#   views-correlate    each level's Liberty at every corner against its own netlist
#                      and SPEF in plain sta: input setup and hold, output delay
#                      at least and at most, worst per port group in
#                      build/handoff/correlation.txt; fails past CORRELATION_LIMIT_PS
#   views-correlate-fault  the same on the partition with its slow Liberty in
#                      place of the fast one, where it must fail
# Included from the Makefile, whose stamp, BUILD, THREADS and FLOW_COMMON it uses.

HANDOFF_STAGE ?= power_eco
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift
HANDOFF_LEVELS := rake_finger rake_top

handoff_files = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .lef .v \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

# The top is timed with the partition's hand-off models.
HANDOFF_BLOCKS_rake_finger :=
HANDOFF_BLOCKS_rake_top := $(HANDOFF)/rake_finger/rake_finger_%.lib
HANDOFF_ENV_rake_finger :=
HANDOFF_ENV_rake_top := PARTITION_VIEWS=$(HANDOFF)/rake_finger
HANDOFF_PARTITION_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/rake_finger/rake_finger_$(corner).lib)

.PHONY: views views-check views-check-fault views-correlate views-correlate-fault $(addprefix views-,$(HANDOFF_LEVELS))
views: $(addprefix views-,$(HANDOFF_LEVELS))

# Hand-off session: LEVEL, log name, environment, files removed on failure
define handoff_session
@echo "== $(1) handoff $(2)"
@env LEVEL=$(1) BUILD=$(BUILD)/$(1) HANDOFF=$(HANDOFF)/$(1) HANDOFF_STAGE=$(HANDOFF_STAGE) \
  MODEL_SDC=$(HANDOFF)/$(1)/work/$(1)_model.sdc THREADS=$(THREADS) $(HANDOFF_ENV_$(1)) $(3) \
  openroad -no_init -exit flow/lib/handoff.tcl > $(HANDOFF)/$(1)/work/$(2).log 2>&1 \
  || { tail -30 $(HANDOFF)/$(1)/work/$(2).log; rm -f $(4); exit 1; }
endef

define handoff_rules
views-$(1): $(call handoff_files,$(1))

$(HANDOFF)/$(1)/work/handoff.hash: FORCE
	$$(call stamp,$(FLOW_COMMON) flow/lib/handoff.tcl flow/lib/abstract.tcl scripts/handoff/timing_model.tcl flow/$(1)/setup.tcl constraints/$(1).sdc /opt/signoff/sdc.tcl,$(HANDOFF_STAGE))

HANDOFF_INPUTS_$(1) := $(HANDOFF)/$(1)/work/handoff.hash $(BUILD)/$(1)/$(HANDOFF_STAGE).odb

# The timing models' constraints: the level's own, less the driving cell
$(HANDOFF)/$(1)/work/$(1)_model.sdc: constraints/$(1).sdc
	@mkdir -p $$(@D)
	@sed '/^[[:space:]]*set_driving_cell[[:space:]]/d' $$< > $$@.new
	@if cmp -s $$< $$@.new || grep -q '^[^#]*set_driving_cell' $$@.new; then \
	  rm $$@.new; echo "$$<: no single-line set_driving_cell to leave out"; exit 1; fi
	@mv $$@.new $$@

# Liberty and SPEF of one corner
$(HANDOFF)/$(1)/$(1)_%.lib $(HANDOFF)/$(1)/$(1)_%.spef: $$(HANDOFF_INPUTS_$(1)) \
  $(HANDOFF)/$(1)/work/$(1)_model.sdc $(HANDOFF_BLOCKS_$(1))
	$$(call handoff_session,$(1),corner_$$*,HANDOFF_VIEW=corner CORNER=$$*,$$(basename $$@).lib $$(basename $$@).spef)

# SDC of one mode, resolved on all three corners' parasitics
$(HANDOFF)/$(1)/$(1)_%.sdc: $$(HANDOFF_INPUTS_$(1)) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef) \
  $(if $(HANDOFF_BLOCKS_$(1)),$(HANDOFF_PARTITION_LIBS))
	$$(call handoff_session,$(1),mode_$$*,HANDOFF_VIEW=mode MODE=$$*,$$@)

# Abstract and netlist
$(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1).v &: $$(HANDOFF_INPUTS_$(1)) \
  $(if $(HANDOFF_BLOCKS_$(1)),$(HANDOFF)/rake_finger/rake_finger_slow.lib)
	$$(call handoff_session,$(1),abstract,HANDOFF_VIEW=abstract,$(HANDOFF)/$(1)/$(1).lef $(HANDOFF)/$(1)/$(1).v)

# Layout, the stage's own with every cell and macro merged in. The hash
# makes a change of stage copy it again even where the new GDS is older.
$(HANDOFF)/$(1)/$(1).gds: $(BUILD)/$(1)/$(HANDOFF_STAGE).gds $(HANDOFF)/$(1)/work/handoff.hash
	@mkdir -p $$(@D)
	cp $$< $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_rules,$(level))))

views-check: $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(level)))
	@status=0; \
	scripts/check_handoff.sh rake_finger $(HANDOFF)/rake_finger $(BUILD)/rake_finger/$(HANDOFF_STAGE).odb || status=1; \
	scripts/check_handoff.sh rake_top $(HANDOFF)/rake_top $(BUILD)/rake_top/$(HANDOFF_STAGE).odb \
	  $(HANDOFF)/rake_finger || status=1; \
	exit $$status

# The partition's views, once with its fast Liberty the slow one renamed, and
# once with the func SDC sourcing the sign-off helper again
HANDOFF_FAULT := $(HANDOFF)/fault
views-check-fault: $(call handoff_files,rake_finger)
	@rm -rf $(HANDOFF_FAULT) && mkdir -p $(HANDOFF_FAULT)/corner $(HANDOFF_FAULT)/helper
	@cp $(call handoff_files,rake_finger) $(HANDOFF_FAULT)/corner/
	@cp $(call handoff_files,rake_finger) $(HANDOFF_FAULT)/helper/
	@sed 's/^library (rake_finger_slow)/library (rake_finger_fast)/' $(HANDOFF)/rake_finger/rake_finger_slow.lib \
	  > $(HANDOFF_FAULT)/corner/rake_finger_fast.lib
	@sed -i '1i source /opt/signoff/sdc.tcl' $(HANDOFF_FAULT)/helper/rake_finger_func.sdc
	@scripts/sim/expect_fail.sh $@ $(HANDOFF_FAULT)/corner.log "FAIL rake_finger_fast.lib: nom_voltage 1.08" \
	  scripts/check_handoff.sh rake_finger $(HANDOFF_FAULT)/corner $(BUILD)/rake_finger/$(HANDOFF_STAGE).odb
	@scripts/sim/expect_fail.sh $@ $(HANDOFF_FAULT)/helper.log "FAIL rake_finger_func.sdc: .*source /opt/signoff/sdc.tcl" \
	  scripts/check_handoff.sh rake_finger $(HANDOFF_FAULT)/helper $(BUILD)/rake_finger/$(HANDOFF_STAGE).odb

# Timing models against their netlists. The sessions give each port the
# clock of its delay in the func SDC, with no delay, driver or uncertainty,
# and time the model in a wrapper with the same ports.
CORRELATION_LIMIT_PS ?= 20
CORRELATION_FILES = $(addprefix $(HANDOFF)/$(1)/$(1),.v _func.sdc \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef))

views-correlate: $(foreach level,$(HANDOFF_LEVELS),$(call CORRELATION_FILES,$(level)))
	@scripts/handoff/correlate_views.sh $(HANDOFF)/correlation.txt $(CORRELATION_LIMIT_PS) \
	  $(foreach level,$(HANDOFF_LEVELS),$(level) $(HANDOFF)/$(level) $(BUILD)/$(level)/$(HANDOFF_STAGE).odb)

HANDOFF_CORRELATION_FAULT := $(HANDOFF)/fault_correlation
views-correlate-fault: $(call CORRELATION_FILES,rake_finger)
	@rm -rf $(HANDOFF_CORRELATION_FAULT) && mkdir -p $(HANDOFF_CORRELATION_FAULT)/rake_finger
	@cp $(call CORRELATION_FILES,rake_finger) $(HANDOFF_CORRELATION_FAULT)/rake_finger/
	@sed 's/^library (rake_finger_slow)/library (rake_finger_fast)/' $(HANDOFF)/rake_finger/rake_finger_slow.lib \
	  > $(HANDOFF_CORRELATION_FAULT)/rake_finger/rake_finger_fast.lib
	@scripts/sim/expect_fail.sh $@ $(HANDOFF_CORRELATION_FAULT)/run.log "FAIL rake_finger fast .* ps at " \
	  scripts/handoff/correlate_views.sh $(HANDOFF_CORRELATION_FAULT)/correlation.txt $(CORRELATION_LIMIT_PS) \
	  rake_finger $(HANDOFF_CORRELATION_FAULT)/rake_finger $(BUILD)/rake_finger/$(HANDOFF_STAGE).odb
