# Build of the repair-simulation engine: synthesis and layout of every level

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDEXPANSION:

# Thread counts are pinned, since a layout repeats exactly only at the same
# count. The top and the capture route with eight, their detailed routing
# being most of a run.
THREADS ?= 4
THREADS_rse_top ?= 8
THREADS_rse_capture ?= 8
BUILD ?= build
export BUILD_ROOT := $(BUILD)
STOP_AFTER ?=
YOSYS ?= yosys
OPENROAD ?= openroad
PYTHON ?= python3
# Wall time and peak memory of each layout session, beside its log
TIME ?= /usr/bin/time
CHECK_SETUP ?= stop
SIGNOFF ?= signoff
export FLOW_HOME ?= /opt/orfs/flow
export QT_QPA_PLATFORM := offscreen

PARTITIONS := rse_lane rse_capture
LEVELS := $(PARTITIONS) rse_top
RTL := $(sort $(wildcard rtl/*/*.sv))

# Constraints read by the layout stages of each level
SDC_rse_lane ?= constraints/rse_lane/rse_lane.sdc
SDC_rse_capture ?= constraints/rse_capture/rse_capture.sdc
SDC_rse_top ?= constraints/rse_top/rse_top.sdc

# Netlist that the floorplan starts from
NETLIST_rse_lane ?= $(BUILD)/rse_lane/synth/1_synth.v
NETLIST_rse_capture ?= $(BUILD)/rse_capture/synth/1_synth.v
NETLIST_rse_top ?= $(BUILD)/rse_top/synth/1_synth.v

# The top places the partitions from their abstracts
VIEWS := $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/views/$(p).lef $(BUILD)/$(p)/views/$(p)_slow.lib $(BUILD)/$(p)/views/$(p)_typical.lib $(BUILD)/$(p)/views/$(p)_fast.lib)

# Hand-off files built from every level
CHAIN_MAP := $(BUILD)/handoff/scan_chains.json

.PHONY: all synth floorplan pdn place route eco views ci ci-flow ci-early ci-bench check-floorplan clean-layout FORCE
all: place

# A stage reruns when the content of its inputs changes, not their dates.
# Each stamp holds a hash of the inputs and is rewritten only when it differs.
define hash_inputs
@mkdir -p $(dir $@)
@sha256sum $(filter-out FORCE,$^) | sha256sum | cut -d' ' -f1 > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# openroad stage: level, script, input, output
define run_stage
@mkdir -p $(BUILD)/$(1)/logs
CHECK_SETUP=$(CHECK_SETUP) STOP_AFTER=$(STOP_AFTER) LEVEL=$(1) INPUT=$(3) OUTPUT=$(4) SDC_FILES="$(SDC_$(1))" CORNERS="$(5)" \
  $(TIME) -f "%e s %M KiB" -o $(BUILD)/$(1)/logs/$(notdir $(basename $(4))).time $(OPENROAD) -threads $(or $(THREADS_$(1)),$(THREADS)) -no_splash -exit -log $(BUILD)/$(1)/logs/$(notdir $(basename $(4))).log $(2)
@! grep -E '^\[WARNING STA-[0-9]+\] .*(not found|no valid objects)' $(BUILD)/$(1)/logs/$(notdir $(basename $(4))).log \
  || { echo "Constraints name objects that do not exist"; false; }
endef

SETUP_CORNERS_rse_lane := slow fast
SETUP_CORNERS_rse_capture := slow fast
SETUP_CORNERS_rse_top := slow
# The top's repair after global routing repairs hold, so it loads both
# corners (flow/route.tcl)
ROUTE_CORNERS_rse_top := slow fast

# The top's ECO on the routed database, with one corner loaded in each
# session: the slow one lists slew misses and the endpoints near their setup
# limit, the fast one mends the slew and repairs hold on the other endpoints
# (flow/eco_top.tcl). The partitions' first ECO is their timing repair
# (flow/eco.tcl).
SWAP_INPUT_rse_lane := 8_eco_repair
SWAP_INPUT_rse_capture := 8_eco_repair
SWAP_INPUT_rse_top := 8_eco_top
# The top's ECO rounds route in sessions of their own (flow/eco_route.tcl):
# one that stops on a pin without an access point (exit code 3) lists the
# pin, and the next starts again from the placed database, at most five times.
# Arguments: round, placed database, routed database, marker rounds, and the
# ECO_STAGE that the routing session knows the round by (the round's own
# name unless given).
define eco_route
@rm -f $(BUILD)/rse_top/$(1)_redraw.txt
@for attempt in 1 2 3 4 5; do \
  status=0; \
  ECO_STAGE=$(or $(5),$(1)) REDRAW_FILE=$(BUILD)/rse_top/$(1)_redraw.txt ECO_MARKER_ROUNDS=$(4) \
  LEVEL=rse_top INPUT=$(2) OUTPUT=$(3) SDC_FILES="$(SDC_rse_top)" CORNERS=fast \
    $(TIME) -f "%e s %M KiB" -o $(BUILD)/rse_top/logs/$(1)_route_$$attempt.time $(OPENROAD) -threads $(THREADS_rse_top) -no_splash -exit \
    -log $(BUILD)/rse_top/logs/$(1)_route_$$attempt.log flow/eco_route.tcl || status=$$?; \
  ! grep -E '^\[WARNING STA-[0-9]+\] .*(not found|no valid objects)' $(BUILD)/rse_top/logs/$(1)_route_$$attempt.log \
    || { echo "Constraints name objects that do not exist"; exit 1; }; \
  [ $$status -eq 3 ] || break; \
done; \
[ $$status -eq 0 ]
endef

$(BUILD)/rse_top/stamps/eco_top.sha: flow/setup.tcl flow/eco_top.tcl flow/eco_route.tcl flow/eco_common.tcl flow/eco_lock.tcl flow/port_clock.tcl $(BUILD)/rse_top/7_route.odb $(SDC_rse_top) FORCE
	$(hash_inputs)
$(BUILD)/rse_top/8_eco_top.odb $(BUILD)/rse_top/eco_top.spef &: $(BUILD)/rse_top/stamps/eco_top.sha
	$(call run_stage,rse_top,flow/eco_top.tcl,$(BUILD)/rse_top/7_route.odb,$(BUILD)/rse_top/eco_top_slew_pins.txt,slow)
	$(call run_stage,rse_top,flow/eco_top.tcl,$(BUILD)/rse_top/7_route.odb,$(BUILD)/rse_top/8_eco_top_placed.odb,fast)
	$(call eco_route,eco_top,$(BUILD)/rse_top/8_eco_top_placed.odb,$(BUILD)/rse_top/8_eco_top.odb,2)

# Flat hold list for the top's last hold round: the swap round's netlist and
# parasitics with the partitions' final ones, timed flat in every mode
# (scripts/flat_timing.py --hold-pins)
FLAT_HOLD_TARGET := 2.0
FLAT_HOLD_DIR := $(BUILD)/rse_top/flat_hold
# The top's clock round, after the swap round: clock drivers of pins over the
# typical corner's slew limit move to their sinks or grow (flow/eco_clock.tcl),
# routed and extracted before the flat list and the last hold round read them.
# The routing session knows two top rounds by name, eco_top and eco_hold, and
# routes this one as eco_hold; its parasitics and reports then take this
# round's name. (Adding the name to flow/eco_route.tcl would rerun the last
# ECO, whose stamp holds that script.)
$(BUILD)/rse_top/stamps/eco_clock.sha: flow/setup.tcl flow/eco_clock.tcl flow/eco_route.tcl flow/eco_lock.tcl $(BUILD)/rse_top/8_eco.odb $(BUILD)/rse_top/eco_top.spef $(SDC_rse_top) FORCE
	$(hash_inputs)
$(BUILD)/rse_top/8_eco_clock.odb $(BUILD)/rse_top/eco_clock.spef &: $(BUILD)/rse_top/stamps/eco_clock.sha
	$(call run_stage,rse_top,flow/eco_clock.tcl,$(BUILD)/rse_top/8_eco.odb,$(BUILD)/rse_top/8_eco_clock_placed.odb,fast)
	$(call eco_route,eco_clock,$(BUILD)/rse_top/8_eco_clock_placed.odb,$(BUILD)/rse_top/8_eco_clock.odb,2,eco_hold)
	mv $(BUILD)/rse_top/eco_hold.spef $(BUILD)/rse_top/eco_clock.spef
	for report in after slew hold drc; do \
	  mv $(BUILD)/rse_top/reports/eco_hold_$$report.rpt $(BUILD)/rse_top/reports/eco_clock_$$report.rpt; \
	done

$(BUILD)/rse_top/stamps/flat_hold.sha: flow/flat_netlist.tcl scripts/flat_timing.py scripts/flat_timing.tcl scripts/flat_hold_pins.tcl $(SDC_rse_top) $(BUILD)/rse_top/8_eco_clock.odb $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/9_final.v $(BUILD)/$(p)/9_final_slow.spef $(BUILD)/$(p)/9_final_fast.spef) FORCE
	$(hash_inputs)
$(BUILD)/rse_top/flat_hold_pins.tsv: $(BUILD)/rse_top/stamps/flat_hold.sha
	rm -rf $(FLAT_HOLD_DIR)
	mkdir -p $(FLAT_HOLD_DIR)/rse_top/layout
	$(call run_stage,rse_top,flow/flat_netlist.tcl,$(BUILD)/rse_top/8_eco_clock.odb,$(FLAT_HOLD_DIR)/rse_top/layout/final.v,)
	for p in $(PARTITIONS); do \
	  mkdir -p $(FLAT_HOLD_DIR)/$$p/layout $(FLAT_HOLD_DIR)/$$p/parasitics; \
	  ln -s $(abspath $(BUILD))/$$p/9_final.v $(FLAT_HOLD_DIR)/$$p/layout/final.v; \
	  ln -s $(abspath $(BUILD))/$$p/9_final_slow.spef $(FLAT_HOLD_DIR)/$$p/parasitics/SS.spef; \
	  ln -s $(abspath $(BUILD))/$$p/9_final_fast.spef $(FLAT_HOLD_DIR)/$$p/parasitics/FF.spef; \
	done
	$(PYTHON) scripts/flat_timing.py $(foreach level,$(LEVELS),--out $(level)=$(FLAT_HOLD_DIR)/$(level)) \
	  --reports $(FLAT_HOLD_DIR)/reports --jobs 3 --hold-target $(FLAT_HOLD_TARGET) --hold-pins $@

# The top's last hold round, after the swap round: buffers in front of each
# endpoint still at its hold limit at the fast corner and of each top-side
# pin on the flat list (flow/eco_hold.tcl). The partitions' final stage
# reads the swap round's database.
FINISH_INPUT_rse_lane := 8_eco
FINISH_INPUT_rse_capture := 8_eco
FINISH_INPUT_rse_top := 8_eco_hold
$(BUILD)/rse_top/stamps/eco_hold.sha: flow/setup.tcl flow/eco_hold.tcl flow/eco_route.tcl flow/eco_common.tcl flow/eco_lock.tcl $(BUILD)/rse_top/8_eco_clock.odb $(BUILD)/rse_top/eco_clock.spef $(BUILD)/rse_top/flat_hold_pins.tsv $(SDC_rse_top) FORCE
	$(hash_inputs)
$(BUILD)/rse_top/8_eco_hold.odb: $(BUILD)/rse_top/stamps/eco_hold.sha
	$(call run_stage,rse_top,flow/eco_hold.tcl,$(BUILD)/rse_top/8_eco_clock.odb,$(BUILD)/rse_top/8_eco_hold_placed.odb,fast)
	$(call eco_route,eco_hold,$(BUILD)/rse_top/8_eco_hold_placed.odb,$@,0)

define level_rules
synth-$(1): $(BUILD)/$(1)/synth/1_synth.v
floorplan-$(1): $(BUILD)/$(1)/2_floorplan.odb
pdn-$(1): $(BUILD)/$(1)/3_pdn.odb
place-$(1): $(BUILD)/$(1)/4_place.odb
.PHONY: synth-$(1) floorplan-$(1) pdn-$(1) place-$(1)

$(BUILD)/$(1)/stamps/synth.sha: flow/synth.tcl designs/$(1).json $(RTL) FORCE
	$$(hash_inputs)
$(BUILD)/$(1)/synth/1_synth.v: $(BUILD)/$(1)/stamps/synth.sha
	@mkdir -p $(BUILD)/$(1)/synth
	LEVEL=$(1) $(YOSYS) -q -l $(BUILD)/$(1)/synth/synth.log -c flow/synth.tcl

$(BUILD)/$(1)/stamps/floorplan.sha: flow/setup.tcl flow/floorplan.tcl $$(NETLIST_$(1)) $$(SDC_$(1)) $(if $(filter rse_top,$(1)),$(VIEWS)) FORCE
	$$(hash_inputs)
$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/stamps/floorplan.sha
	$$(call run_stage,$(1),flow/floorplan.tcl,$$(NETLIST_$(1)),$$@,slow fast)

$(BUILD)/$(1)/stamps/pdn.sha: flow/setup.tcl flow/pdn.tcl $(BUILD)/$(1)/2_floorplan.odb $$(SDC_$(1)) FORCE
	$$(hash_inputs)
$(BUILD)/$(1)/3_pdn.odb: $(BUILD)/$(1)/stamps/pdn.sha
	$$(call run_stage,$(1),flow/pdn.tcl,$(BUILD)/$(1)/2_floorplan.odb,$$@,slow fast)

$(BUILD)/$(1)/stamps/place.sha: flow/setup.tcl flow/place.tcl $(BUILD)/$(1)/3_pdn.odb $$(SDC_$(1)) FORCE
	$$(hash_inputs)
$(BUILD)/$(1)/4_place.odb: $(BUILD)/$(1)/stamps/place.sha
	$$(call run_stage,$(1),flow/place.tcl,$(BUILD)/$(1)/3_pdn.odb,$$@,slow fast)
$(BUILD)/$(1)/stamps/scan.sha: flow/setup.tcl flow/scan.tcl rtl/common/rse_pkg.sv $(BUILD)/$(1)/4_place.odb $$(SDC_$(1)) FORCE
	$$(hash_inputs)
$(BUILD)/$(1)/5_scan.odb: $(BUILD)/$(1)/stamps/scan.sha
	$$(call run_stage,$(1),flow/scan.tcl,$(BUILD)/$(1)/4_place.odb,$$@,slow fast)
	$(OPENROAD) -no_splash -exit -python scripts/check_floorplan.py $(1) $$@ > $(BUILD)/$(1)/reports/check_scan.rpt
# The scan stage writes the chain list beside its database
$(BUILD)/$(1)/5_scan_chains.json: $(BUILD)/$(1)/5_scan.odb
	@test -f $$@

# Corners of the tree, routing and ECO sessions. A partition's repair sees
# both, so that setup is repaired without breaking hold. At the top, with both
# loaded, the timer mixes the corners in the divided AXI clocks' latency and
# shows setup misses of up to 230 ps on AXI paths that neither corner has, so
# those sessions load the slow corner alone and the top's hold is repaired in
# three sessions of its own (flow/hold.tcl).
$(BUILD)/$(1)/stamps/cts.sha: flow/setup.tcl flow/cts.tcl $(if $(filter rse_top,$(1)),flow/hold.tcl flow/port_clock.tcl) $(BUILD)/$(1)/5_scan.odb $$(SDC_$(1)) FORCE
	$$(hash_inputs)
$(BUILD)/$(1)/6_cts.odb: $(BUILD)/$(1)/stamps/cts.sha
	$$(call run_stage,$(1),flow/cts.tcl,$(BUILD)/$(1)/5_scan.odb,$(if $(filter rse_top,$(1)),$(BUILD)/$(1)/6_cts_tree.odb,$$@),$$(SETUP_CORNERS_$(1)))
	$(if $(filter rse_top,$(1)),$$(call run_stage,$(1),flow/hold.tcl,$(BUILD)/$(1)/6_cts_tree.odb,$(BUILD)/$(1)/6_cts_hold.odb,slow fast))
	$(if $(filter rse_top,$(1)),$$(call run_stage,$(1),flow/hold.tcl,$(BUILD)/$(1)/6_cts_hold.odb,$(BUILD)/$(1)/6_cts_axi.odb,fast))
	$(if $(filter rse_top,$(1)),$$(call run_stage,$(1),flow/hold.tcl,$(BUILD)/$(1)/6_cts_axi.odb,$$@,slow))

$(BUILD)/$(1)/stamps/route.sha: flow/setup.tcl flow/route.tcl $(if $(filter rse_top,$(1)),flow/route_top.tcl flow/clock_pins.tcl) $(BUILD)/$(1)/6_cts.odb $$(SDC_$(1)) FORCE
	$$(hash_inputs)
$(BUILD)/$(1)/7_route.odb $(BUILD)/$(1)/reports/route_drc.rpt &: $(BUILD)/$(1)/stamps/route.sha
	$$(call run_stage,$(1),flow/route.tcl,$(BUILD)/$(1)/6_cts.odb,$$@,$$(or $$(ROUTE_CORNERS_$(1)),$$(SETUP_CORNERS_$(1))))

# Second ECO round: threshold-voltage swaps, with no new cells or wires. At
# the top it follows the fast-corner repair below.
$(BUILD)/$(1)/stamps/eco_swap.sha: flow/setup.tcl flow/eco_swap.tcl $(BUILD)/$(1)/$(SWAP_INPUT_$(1)).odb $$(SDC_$(1)) FORCE
	$$(hash_inputs)
$(BUILD)/$(1)/8_eco.odb: $(BUILD)/$(1)/stamps/eco_swap.sha
	$$(call run_stage,$(1),flow/eco_swap.tcl,$(BUILD)/$(1)/$(SWAP_INPUT_$(1)).odb,$$@,slow fast)

scan-$(1): $(BUILD)/$(1)/5_scan.odb
cts-$(1): $(BUILD)/$(1)/6_cts.odb
route-$(1): $(BUILD)/$(1)/7_route.odb
eco-$(1): $(BUILD)/$(1)/8_eco.odb
.PHONY: scan-$(1) cts-$(1) route-$(1) eco-$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# The partitions' timing repair on the routed database
define partition_eco_rules
$(BUILD)/$(1)/stamps/eco.sha: flow/setup.tcl flow/eco.tcl flow/eco_common.tcl flow/clock_pins.tcl $(BUILD)/$(1)/7_route.odb $(BUILD)/$(1)/reports/route_drc.rpt $$(SDC_$(1)) FORCE
	$$(hash_inputs)
$(BUILD)/$(1)/8_eco_repair.odb: $(BUILD)/$(1)/stamps/eco.sha
	rm -f $(BUILD)/$(1)/eco.spef
	$$(call run_stage,$(1),flow/eco.tcl,$(BUILD)/$(1)/7_route.odb,$$@,$$(SETUP_CORNERS_$(1)))
endef
$(foreach level,$(PARTITIONS),$(eval $(call partition_eco_rules,$(level))))

synth: $(foreach level,$(LEVELS),synth-$(level))
floorplan: $(foreach level,$(LEVELS),floorplan-$(level))
pdn: $(foreach level,$(LEVELS),pdn-$(level))
place: $(foreach level,$(LEVELS),place-$(level))
route: $(foreach level,$(LEVELS),route-$(level))
eco: $(foreach level,$(LEVELS),eco-$(level))
views: $(VIEWS)

# Partition abstracts, one session for each corner. They are written from the
# final database over its extracted parasitics. ABSTRACT_STAGE=4_place lets the
# top start from placed partitions, over a clock tree built for the view only.
ABSTRACT_STAGE ?= 9_final
define view_rules
$(BUILD)/$(1)/stamps/views.sha: flow/setup.tcl flow/abstract.tcl $(BUILD)/$(1)/$(ABSTRACT_STAGE).odb $(if $(filter 9_final,$(ABSTRACT_STAGE)),$(BUILD)/$(1)/9_final_slow.spef $(BUILD)/$(1)/9_final_typical.spef $(BUILD)/$(1)/9_final_fast.spef) $$(SDC_$(1)) FORCE
	$$(hash_inputs)
$(BUILD)/$(1)/views/$(1).lef $(BUILD)/$(1)/views/$(1)_slow.lib $(BUILD)/$(1)/views/$(1)_typical.lib $(BUILD)/$(1)/views/$(1)_fast.lib: private export RSE_MODE := $(if $(filter rse_top,$(1)),func,views)
$(BUILD)/$(1)/views/$(1).lef $(BUILD)/$(1)/views/$(1)_slow.lib &: $(BUILD)/$(1)/stamps/views.sha
	@mkdir -p $(BUILD)/$(1)/views
	$$(call run_stage,$(1),flow/abstract.tcl,$(BUILD)/$(1)/$(ABSTRACT_STAGE).odb,$(BUILD)/$(1)/views/$(1)_slow.lib,slow)
$(BUILD)/$(1)/views/$(1)_typical.lib: $(BUILD)/$(1)/stamps/views.sha
	@mkdir -p $(BUILD)/$(1)/views
	$$(call run_stage,$(1),flow/abstract.tcl,$(BUILD)/$(1)/$(ABSTRACT_STAGE).odb,$$@,typical)
$(BUILD)/$(1)/views/$(1)_fast.lib: $(BUILD)/$(1)/stamps/views.sha
	@mkdir -p $(BUILD)/$(1)/views
	$$(call run_stage,$(1),flow/abstract.tcl,$(BUILD)/$(1)/$(ABSTRACT_STAGE).odb,$$@,fast)
endef
$(foreach level,$(PARTITIONS),$(eval $(call view_rules,$(level))))

# The top's abstract is for chip integration only. Its constraints have no
# views mode, so it is written in the functional one, whose input drivers
# the timing model counts into every arc from an input.
$(eval $(call view_rules,rse_top))
TOP_VIEWS := $(foreach corner,slow typical fast,$(BUILD)/rse_top/views/rse_top_$(corner).lib) $(BUILD)/rse_top/views/rse_top.lef

# Final stage: fill, database, DEF, netlist and parasitics per corner
define finish_rules
finish-$(1): $(BUILD)/$(1)/9_final.odb
gds-$(1): $(BUILD)/$(1)/9_final.gds
handoff-$(1): $(BUILD)/$(1)/9_final.gds $(foreach mode,func mbist shift,$(BUILD)/$(1)/9_final_$(mode).sdc)
.PHONY: finish-$(1) gds-$(1) handoff-$(1)

$(BUILD)/$(1)/stamps/finish.sha: flow/setup.tcl flow/finish.tcl $(BUILD)/$(1)/$(FINISH_INPUT_$(1)).odb $$(SDC_$(1)) FORCE
	$$(hash_inputs)
$(BUILD)/$(1)/9_final.odb $(BUILD)/$(1)/9_final.def $(BUILD)/$(1)/9_final.v $(BUILD)/$(1)/9_final_slow.spef $(BUILD)/$(1)/9_final_typical.spef $(BUILD)/$(1)/9_final_fast.spef &: $(BUILD)/$(1)/stamps/finish.sha
	$$(call run_stage,$(1),flow/finish.tcl,$(BUILD)/$(1)/$(FINISH_INPUT_$(1)).odb,$(BUILD)/$(1)/9_final.odb,slow fast)

# The top's GDS takes in the partitions' own
$(BUILD)/$(1)/stamps/gds.sha: flow/gds.py $(BUILD)/$(1)/9_final.def $(if $(filter rse_top,$(1)),$(foreach p,$(PARTITIONS),$(BUILD)/$(p)/9_final.gds $(BUILD)/$(p)/views/$(p).lef)) FORCE
	$$(hash_inputs)
$(BUILD)/$(1)/9_final.gds: $(BUILD)/$(1)/stamps/gds.sha
	@mkdir -p $(BUILD)/$(1)/logs
	LEVEL=$(1) INPUT=$(BUILD)/$(1)/9_final.def OUTPUT=$$@ $(PYTHON) flow/gds.py 2>&1 | tee $(BUILD)/$(1)/logs/9_final_gds.log
endef
$(foreach level,$(LEVELS),$(eval $(call finish_rules,$(level))))

# Hand-off constraints, one session for each mode
define handoff_rules
$(BUILD)/$(1)/stamps/handoff_$(2).sha: flow/setup.tcl flow/handoff.tcl $(BUILD)/$(1)/9_final.odb $$(SDC_$(1)) FORCE
	$$(hash_inputs)
$(BUILD)/$(1)/9_final_$(2).sdc: private export RSE_MODE := $(2)
$(BUILD)/$(1)/9_final_$(2).sdc: $(BUILD)/$(1)/stamps/handoff_$(2).sha
	$$(call run_stage,$(1),flow/handoff.tcl,$(BUILD)/$(1)/9_final.odb,$$@,slow)
endef
$(foreach level,$(LEVELS),$(foreach mode,func mbist shift,$(eval $(call handoff_rules,$(level),$(mode)))))

# Everything that goes to chip integration
handoff: $(foreach level,$(LEVELS),handoff-$(level)) $(VIEWS) $(TOP_VIEWS) $(CHAIN_MAP)
.PHONY: handoff

# Continuous integration
# The bench with its mutants and coverage, then the lane through placement,
# which stops on an unconstrained endpoint (check_setup), an illegal macro
# (check_placement) or an unconnected supply (check_power_grid); the logs
# must hold no unmatched constraint or tool error. Every sign-off run has a
# folder of its own.
ci: ci-bench ci-flow ci-early check-floorplan

ci-bench:
	$(SIGNOFF) run signoff/rse_top.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/bench

ci-flow: $(BUILD)/rse_lane/4_place.odb
	$(PYTHON) scripts/check_logs.py $(BUILD)/rse_lane/logs/2_floorplan.log $(BUILD)/rse_lane/logs/3_pdn.log $(BUILD)/rse_lane/logs/4_place.log

ci-early: $(BUILD)/rse_lane/4_place.odb $(BUILD)/rse_capture/synth/1_synth.v $(BUILD)/rse_top/synth/1_synth.v
	$(SIGNOFF) run signoff/rse_lane.toml --early $(BUILD)/rse_lane/4_place.odb --out $(BUILD)/ci/early_rse_lane
	$(SIGNOFF) run signoff/rse_capture.toml --early $(BUILD)/rse_capture/synth/1_synth.v --out $(BUILD)/ci/early_rse_capture
	$(SIGNOFF) run signoff/rse_top.toml --early $(BUILD)/rse_top/synth/1_synth.v --out $(BUILD)/ci/early_rse_top

check-floorplan: $(BUILD)/rse_lane/4_place.odb
	$(OPENROAD) -no_splash -exit -python scripts/check_floorplan.py rse_lane $(BUILD)/rse_lane/4_place.odb

# Sign-off of every level from a clean checkout, partitions first because the
# top's run reads theirs, then the own checks. Every step runs, and the target
# fails at the end if any step failed.
.PHONY: signoff
signoff: handoff views
	status=0; \
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/$$level $(SIGNOFF_ARGS) || status=1; \
	done; \
	$(MAKE) flat-timing || status=1; \
	$(MAKE) check-targets || status=1; \
	$(MAKE) sim || status=1; \
	for level in $(LEVELS); do \
	  $(OPENROAD) -no_splash -exit -python scripts/check_floorplan.py $$level $(BUILD)/$$level/9_final.odb || status=1; \
	done; \
	exit $$status

# Own timing and target checks: flat timing across both levels from the
# sign-off runs' netlists and parasitics, with the SRAM path margin, the
# SLVT share and cell count of each final database, and the utilization of
# each placed one
SIGNOFF_OUT ?= $(BUILD)/signoff
# --record writes each level's figures to runs/signoff.csv
SIGNOFF_ARGS ?=
SIGNOFF_CORES ?= 14
.PHONY: check-targets cell-breakdown flat-timing flat-timing-estimate
check-targets: $(foreach level,$(LEVELS),$(BUILD)/$(level)/4_place.odb $(BUILD)/$(level)/9_final.odb)
	status=0; for level in $(LEVELS); do \
	  $(OPENROAD) -threads 1 -no_splash -exit -python scripts/check_targets.py $$level $(BUILD)/$$level/4_place.odb $(BUILD)/$$level/9_final.odb || status=1; \
	done; exit $$status

cell-breakdown: $(foreach level,$(LEVELS),$(BUILD)/$(level)/9_final.odb)
	status=0; for level in $(LEVELS); do \
	  $(OPENROAD) -threads 1 -no_splash -exit -python scripts/cell_breakdown.py $$level $(BUILD)/$$level/9_final.odb $(BUILD)/$$level/synth/1_synth.v || status=1; \
	done; exit $$status

flat-timing:
	$(PYTHON) scripts/flat_timing.py $(foreach level,$(LEVELS),--out $(level)=$(SIGNOFF_OUT)/$(level)) --reports $(BUILD)/flat_timing --jobs $(THREADS)

flat-timing-estimate: $(foreach level,$(LEVELS),$(BUILD)/$(level)/4_place.odb)
	$(PYTHON) scripts/flat_timing.py $(foreach level,$(LEVELS),--estimate $(level)=$(BUILD)/$(level)/4_place.odb) --reports $(BUILD)/flat_timing_estimate --jobs $(THREADS)

# Own simulation checks: scan shift through every chain of the final
# netlists, four-state reset of the engine, and the pipeline latencies
.PHONY: sim sim-scan sim-four-state sim-latency $(foreach level,$(LEVELS),sim-scan-$(level))
sim: sim-scan sim-four-state sim-latency

sim-scan: sim-scan-rse_top

# Chain map for the test team, traced in every level's final netlist. The
# scan shift simulation takes its chains from it.
$(CHAIN_MAP): scripts/chain_map.py scripts/scan_shift.py rtl/common/rse_pkg.sv $(SDC_rse_top) $(foreach level,$(LEVELS),$(BUILD)/$(level)/9_final.v $(BUILD)/$(level)/5_scan_chains.json)
	$(PYTHON) scripts/chain_map.py --flow-build $(BUILD) --out $@
chain-map: $(CHAIN_MAP)
.PHONY: chain-map

$(foreach level,$(LEVELS),sim-scan-$(level)): $(CHAIN_MAP)
	$(PYTHON) scripts/scan_shift.py $(patsubst sim-scan-%,%,$@) --flow-build $(BUILD) --chain-map $(CHAIN_MAP) --build $(BUILD)/sim/scan/$(patsubst sim-scan-%,%,$@)

sim-four-state:
	scripts/four_state.sh $(BUILD)/sim/four_state

sim-latency:
	scripts/latency.sh $(BUILD)/sim/latency

clean-layout:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level)/stamps $(BUILD)/$(level)/*.odb $(BUILD)/$(level)/logs $(BUILD)/$(level)/reports)
