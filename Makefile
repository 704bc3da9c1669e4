SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3
# Every stage runs on this many threads, so that a rebuild repeats the
# recorded figures. Two levels fit side by side on the 15 cores.
NUM_CORES := 7
FARROW_ORDER ?= 2
OPENROAD := openroad -no_init -exit
QT_QPA_PLATFORM ?= offscreen
export FLOW_HOME NUM_CORES QT_QPA_PLATFORM

# BUILD FOLDERS
# A trial at another Farrow order builds the partition in a folder of its own.
ifeq ($(FARROW_ORDER),2)
PAIR ?= build/ulc_pair
else
PAIR ?= build/ulc_pair_o$(FARROW_ORDER)
endif
TOP ?= build/ulc_top

# SYNTHESIS
# The platform sets DONT_USE_CELLS itself, so it is given here on the command
# line. DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
export DONT_USE
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_VARIANT=base \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'
COMMON_RTL := rtl/common/ulc_sram_delay.sv rtl/common/ulc_sram_256x64.sv \
  rtl/common/ulc_sram_256x32.sv rtl/common/ulc_clock_gate.sv
PAIR_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/pair/*.sv))
TOP_RTL := $(PAIR_RTL) rtl/common/ulc_reset_sync.sv $(sort $(wildcard rtl/top/*.sv))

FORCE:

# Each stage writes when it started and ended, for the run records.
STAGE_TIMES ?= build/stage_times.txt
stamp = date '+%F %T $(2) $(1)' >> $(STAGE_TIMES)

# A stage runs again only when the content of one of its inputs changes. Its
# list of input hashes is rewritten only then, and make judges by that file.
# $(1) list file, $(2) inputs
define inputs_rule
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $$(filter-out FORCE,$$^) > $$@.new
	@echo "FARROW_ORDER=$(FARROW_ORDER) DONT_USE=$(DONT_USE)" >> $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# $(1) level, $(2) build folder, $(3) stage, $(4) script, $(5) input, $(6) more inputs,
# $(7) a command after the script
define stage_rule
$(eval $(call inputs_rule,$(2)/$(3).inputs,$(5) $(4) flow/scripts/setup.tcl \
  flow/scripts/query.tcl flow/$(1)/settings.tcl constraints/$(1).sdc $(6)))
$(2)/$(3).odb: $(2)/$(3).inputs
	$(call stamp,$(2)/$(3).odb,started)
	LEVEL=$(1) BUILD=$(2) INPUT=$(5) SETTINGS=flow/$(1)/settings.tcl \
	  $(OPENROAD) $(4) 2>&1 | tee $(2)/$(3).log
	$(7)
	$(call stamp,$(2)/$(3).odb,ended)
endef

# The clock tree stage leaves its mirroring to a session of its own.
# $(1) build folder
mirror = INPUT=$(1)/7_cts_unmirrored.odb OUTPUT=$(1)/7_cts.odb $(OPENROAD) flow/scripts/mirror.tcl 2>&1 | tee $(1)/7_cts_mirror.log

# Closure views of the partition for a top's repair: slacks at each partition
# pin through the timing view and flat, at SS and FF, in four sessions side by
# side on two threads each, then the views with each pin's gap.
CLOSURE_SCRIPTS := flow/scripts/closure_views.tcl flow/scripts/closure_views.sh flow/scripts/boundary_slacks.tcl \
  flow/scripts/gap_views.py
closure_inputs = $(if $(1),$(1)/final.v $(1)/final.spef $(1)/ulc_pair_slow.lib $(1)/ulc_pair_fast.lib)

# The ECO on the routed database extracts in a session of its own, since
# extraction drops the router's patches, and repairs in a second one. A top's
# repair reads the partition's closure views.
# $(1) level, $(2) build folder, $(3) input, $(4) more inputs, $(5) partition
# build folder at a top, $(6) environment of the repair
define eco_rule
$(eval $(call inputs_rule,$(2)/10_eco.inputs,$(3) flow/scripts/eco.tcl flow/scripts/setup.tcl \
  flow/scripts/query.tcl flow/$(1)/settings.tcl constraints/$(1).sdc $(4) $(CLOSURE_SCRIPTS) $(call closure_inputs,$(5))))
# Each detailed route of the stage runs in a session of its own, at most
# three; when none ends clean, the routed input goes on and the misses stand.
$(2)/10_eco.odb: $(2)/10_eco.inputs
	$(call stamp,$(2)/10_eco.odb,started)
	rm -f $$@ $(2)/10_eco_retry.odb $(2)/10_eco_route_state.txt $(2)/10_eco_retry_*.log
	LEVEL=$(1) BUILD=$(2) INPUT=$(3) SETTINGS=flow/$(1)/settings.tcl ECO_STEP=extract \
	  $(OPENROAD) flow/scripts/eco.tcl 2>&1 | tee $(2)/10_eco_extract.log
	$(if $(5),flow/scripts/closure_views.sh $(2)/closure $(2)/10_eco_start.v $(2)/10_eco_start.spef $(5))
	LEVEL=$(1) BUILD=$(2) INPUT=$(3) SETTINGS=flow/$(1)/settings.tcl ECO_STEP=repair $(if $(5),CLOSURE_VIEWS=$(2)/closure) $(6) \
	  $(OPENROAD) flow/scripts/eco.tcl 2>&1 | tee $(2)/10_eco.log
	for retry in 2 3; do \
	  if test ! -f $$@ && test -f $(2)/10_eco_retry.odb; then \
	    LEVEL=$(1) BUILD=$(2) INPUT=$(2)/10_eco_retry.odb SETTINGS=flow/$(1)/settings.tcl ECO_STEP=retry \
	      $(OPENROAD) flow/scripts/eco.tcl 2>&1 | tee $(2)/10_eco_retry_$$$$retry.log; \
	  fi; \
	done
	if test ! -f $$@; then \
	  echo "FIGURE eco_changed_cells 0"; \
	  echo "the ECO's route did not end clean in three routes, so the routed input goes on"; \
	  cp $(3) $$@; \
	fi
	touch $$@
	$(call stamp,$(2)/10_eco.odb,ended)
endef

# Only the netlist is taken from the stock flow: its database step would need
# the partition's views, which the top's synthesis must not wait for. The
# black-boxed partition keeps its elaborated parameters on each instance,
# which OpenROAD cannot read, so they are dropped.
# $(1) level, $(2) build folder, $(3) RTL
define synth_rule
$(eval $(call inputs_rule,$(2)/1_synth.inputs,$(3) flow/$(1)/config.mk constraints/$(1).sdc))
$(2)/1_synth.v: $(2)/1_synth.inputs
	$(call stamp,$(2)/1_synth.v,started)
	rm -rf $(2)/orfs
	TMPDIR=/tmp $(ORFS) DESIGN_CONFIG=flow/$(1)/config.mk WORK_HOME=$(2)/orfs \
	  FARROW_ORDER=$(FARROW_ORDER) $(2)/orfs/results/asap7/$(1)/base/1_2_yosys.v 2>&1 | tail -n 20
	perl -0pe 's/\bulc_pair #\((?:[^()]|\([^()]*\))*\) /ulc_pair /g' \
	  $(2)/orfs/results/asap7/$(1)/base/1_2_yosys.v > $$@
	$(call stamp,$(2)/1_synth.v,ended)
endef

# GDS
# The kit's stream-out script merges the cells' GDS into the routed DEF. The
# SRAMs are abstracts with no layout, which it is told to allow.
# Each level's via cells carry the level's name. pdngen names a via by its
# layers and cut array alone, and the merge adds the shapes of cells with one
# name together, which would give the partition's grid vias the top's M4 pads.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
SRAM_LEFS := $(foreach macro,fakeregfile_128x64 fakeram_256x64 fakeram7_256x32,$(PLATFORM_DIR)/lef/$(macro).lef)

# $(1) level, $(2) build folder, $(3) macro LEFs, $(4) macro GDS
define gds_rule
$(2)/final.gds: $(2)/final.odb $(4)
	$(call stamp,$(2)/final.gds,started)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(2)/klayout.lyt --lef-files $(TECH_LEF) $(CELL_LEFS) $(3) --reference-dir $(2)
	sed -i 's|</lefdef>|<via-cellname-prefix>VIA_$(1)_</via-cellname-prefix></lefdef>|' $(2)/klayout.lyt
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(1) -rd in_def=$(2)/final.def \
	  -rd in_files="$(CELL_GDS) $(4)" -rd seal_file= -rd out_file=$$@ -rd tech_file=$(2)/klayout.lyt \
	  -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(2)/gds.log
	$(call stamp,$(2)/final.gds,ended)
endef

# PARTITION
$(eval $(call synth_rule,ulc_pair,$(PAIR),$(PAIR_RTL)))
$(PAIR)/1_synth.cells.log: $(PAIR)/1_synth.v flow/scripts/cell_report.tcl
	LEVEL=ulc_pair BUILD=$(PAIR) INPUT=$< SETTINGS=flow/ulc_pair/settings.tcl \
	  $(OPENROAD) flow/scripts/cell_report.tcl 2>&1 | tee $@
$(eval $(call stage_rule,ulc_pair,$(PAIR),2_floorplan,flow/scripts/floorplan_pair.tcl,$(PAIR)/1_synth.v))
$(eval $(call stage_rule,ulc_pair,$(PAIR),3_scan,flow/scripts/scan.tcl,$(PAIR)/2_floorplan.odb))
$(eval $(call stage_rule,ulc_pair,$(PAIR),4_power,flow/scripts/power_pair.tcl,$(PAIR)/3_scan.odb))
$(eval $(call stage_rule,ulc_pair,$(PAIR),5_global_place,flow/scripts/global_place.tcl,$(PAIR)/4_power.odb))
$(eval $(call stage_rule,ulc_pair,$(PAIR),6_place,flow/scripts/place.tcl,$(PAIR)/5_global_place.odb))
$(eval $(call stage_rule,ulc_pair,$(PAIR),7_cts,flow/scripts/clock_tree.tcl,$(PAIR)/6_place.odb,flow/scripts/mirror.tcl,$(call mirror,$(PAIR))))
$(eval $(call stage_rule,ulc_pair,$(PAIR),8_global_route,flow/scripts/global_route.tcl,$(PAIR)/7_cts.odb,flow/scripts/useful_skew.tcl))
$(eval $(call stage_rule,ulc_pair,$(PAIR),9_route,flow/scripts/detail_route.tcl,$(PAIR)/8_global_route.odb))
$(eval $(call stage_rule,ulc_pair,$(PAIR),9_names,flow/scripts/names.tcl,$(PAIR)/9_route.odb))
$(eval $(call eco_rule,ulc_pair,$(PAIR),$(PAIR)/9_names.odb))
# A second round on the first one's routed result: the first reads its new
# clock wires as pin loads only, and a useful-skew leaf missed hold by 7.8 ps
# at FF once routed (P13).
$(eval $(call eco_rule,ulc_pair,$(PAIR)/eco_round2,$(PAIR)/10_eco.odb))
$(eval $(call stage_rule,ulc_pair,$(PAIR),final,flow/scripts/final.tcl,$(PAIR)/eco_round2/10_eco.odb))
$(eval $(call gds_rule,ulc_pair,$(PAIR),$(SRAM_LEFS),))
$(PAIR)/final.spef $(PAIR)/final.v: $(PAIR)/final.odb ;
# Global placement stitches the chains and writes their list.
$(PAIR)/scan_chains.txt: $(PAIR)/5_global_place.odb ;

# Views of the routed partition for the top, one corner a session
PAIR_VIEWS := $(PAIR)/ulc_pair.lef $(PAIR)/ulc_pair_slow.lib $(PAIR)/ulc_pair_typical.lib $(PAIR)/ulc_pair_fast.lib
$(eval $(call inputs_rule,$(PAIR)/views.inputs,$(PAIR)/final.odb $(PAIR)/final.spef flow/scripts/views.tcl flow/scripts/setup.tcl constraints/ulc_pair.sdc))
$(PAIR_VIEWS) &: $(PAIR)/views.inputs
	$(call stamp,$(PAIR)/views,started)
	for corner in SS TT FF; do \
	  LEVEL=ulc_pair BUILD=$(PAIR) INPUT=$(PAIR)/final.odb SETTINGS=flow/ulc_pair/settings.tcl \
	  CORNER=$$corner TIMING_VIEW=1 $(OPENROAD) flow/scripts/views.tcl 2>&1 | tee $(PAIR)/views_$$corner.log; \
	done
	$(call stamp,$(PAIR)/views,ended)

# TOP
# The top's clock rules for useful skew and the ECO rounds
TOP_CLOCK_RULES := flow/ulc_top/clock_rules.tcl flow/scripts/port_registers.tcl
$(eval $(call synth_rule,ulc_top,$(TOP),$(TOP_RTL)))
$(eval $(call stage_rule,ulc_top,$(TOP),2_floorplan,flow/scripts/floorplan_top.tcl,$(TOP)/1_synth.v,$(PAIR_VIEWS)))
$(eval $(call stage_rule,ulc_top,$(TOP),3_scan,flow/scripts/scan.tcl,$(TOP)/2_floorplan.odb,$(PAIR_VIEWS)))
$(eval $(call stage_rule,ulc_top,$(TOP),4_power,flow/scripts/power_top.tcl,$(TOP)/3_scan.odb,$(PAIR_VIEWS)))
$(eval $(call stage_rule,ulc_top,$(TOP),5_global_place,flow/scripts/global_place.tcl,$(TOP)/4_power.odb,$(PAIR_VIEWS)))
$(eval $(call stage_rule,ulc_top,$(TOP),6_place,flow/scripts/place.tcl,$(TOP)/5_global_place.odb,$(PAIR_VIEWS)))
$(eval $(call stage_rule,ulc_top,$(TOP),7_cts,flow/scripts/clock_tree_top.tcl,$(TOP)/6_place.odb,$(PAIR_VIEWS) flow/scripts/mirror.tcl,$(call mirror,$(TOP))))
$(eval $(call stage_rule,ulc_top,$(TOP),8_global_route,flow/scripts/global_route.tcl,$(TOP)/7_cts.odb,$(PAIR_VIEWS) flow/scripts/useful_skew.tcl $(TOP_CLOCK_RULES)))
$(eval $(call stage_rule,ulc_top,$(TOP),9_route,flow/scripts/detail_route.tcl,$(TOP)/8_global_route.odb,$(PAIR_VIEWS)))
$(eval $(call stage_rule,ulc_top,$(TOP),9_names,flow/scripts/names.tcl,$(TOP)/9_route.odb,$(PAIR_VIEWS)))
$(eval $(call eco_rule,ulc_top,$(TOP),$(TOP)/9_names.odb,$(PAIR_VIEWS) $(TOP_CLOCK_RULES),$(PAIR)))
# A second round judges the first round's leaf moves and useful skew on
# their routed wires: T10's moves, judged on pin loads alone, left setup
# 21.4 ps short once routed.
$(eval $(call eco_rule,ulc_top,$(TOP)/eco_round2,$(TOP)/10_eco.odb,$(PAIR_VIEWS) $(TOP_CLOCK_RULES),$(PAIR)))
# A last round leaves the clock tree alone: R6's second round rerouted its
# own hold buffers away (-0.9 ps at FF), and a round that moved no leaf
# mended that path (+5.0 ps).
$(eval $(call eco_rule,ulc_top,$(TOP)/eco_round3,$(TOP)/eco_round2/10_eco.odb,$(PAIR_VIEWS) $(TOP_CLOCK_RULES),$(PAIR),ECO_CLOCK=0))
$(eval $(call stage_rule,ulc_top,$(TOP),final,flow/scripts/final.tcl,$(TOP)/eco_round3/10_eco.odb,$(PAIR_VIEWS)))
$(TOP)/final.spef $(TOP)/final.v: $(TOP)/final.odb ;
$(TOP)/scan_chains.txt: $(TOP)/5_global_place.odb ;
$(eval $(call gds_rule,ulc_top,$(TOP),$(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(PAIR)/ulc_pair.lef,$(PAIR)/final.gds))

# TARGETS
.PHONY: synth-pair floorplan-pair scan-pair power-pair global-place-pair place-pair views-pair cts-pair global-route-pair route-pair gds-pair
synth-pair: $(PAIR)/1_synth.cells.log
floorplan-pair: $(PAIR)/2_floorplan.odb
scan-pair: $(PAIR)/3_scan.odb
power-pair: $(PAIR)/4_power.odb
global-place-pair: $(PAIR)/5_global_place.odb
place-pair: $(PAIR)/6_place.odb
cts-pair: $(PAIR)/7_cts.odb
global-route-pair: $(PAIR)/8_global_route.odb
route-pair: $(PAIR)/9_route.odb
gds-pair: $(PAIR)/final.gds
views-pair: $(PAIR_VIEWS)

.PHONY: synth-top floorplan-top scan-top power-top global-place-top place-top cts-top global-route-top route-top gds-top
synth-top: $(TOP)/1_synth.v
floorplan-top: $(TOP)/2_floorplan.odb
scan-top: $(TOP)/3_scan.odb
power-top: $(TOP)/4_power.odb
global-place-top: $(TOP)/5_global_place.odb
place-top: $(TOP)/6_place.odb
cts-top: $(TOP)/7_cts.odb
global-route-top: $(TOP)/8_global_route.odb
route-top: $(TOP)/9_route.odb
gds-top: $(TOP)/final.gds

# BUMPS
# The top's IR-drop check is fed at the bumps. Their feed points follow the
# M9 straps of the power grid and are written into an included sign-off file.
.PHONY: bumps
bumps: $(TOP)/4_power.odb
	DATABASE=$< OUTPUT=signoff/ulc_top_bumps.toml $(OPENROAD) scripts/gen_bump_sources.tcl

# CHECKS
# The floorplan check runs on the latest placed database of a level. It must
# also reject a settings file with a wrong layer or pin side.
PAIR_PLACED = $(lastword $(wildcard $(PAIR)/5_global_place.odb $(PAIR)/6_place.odb))
TOP_PLACED = $(lastword $(wildcard $(TOP)/5_global_place.odb $(TOP)/6_place.odb))
CHECK = $(OPENROAD) scripts/check_floorplan.tcl

.PHONY: check-pair check-top check-bad-settings ci-flow early-pair early-top
check-pair:
	LEVEL=ulc_pair DATABASE=$(PAIR_PLACED) SETTINGS=flow/ulc_pair/settings.tcl $(CHECK)

check-top:
	LEVEL=ulc_top DATABASE=$(TOP_PLACED) SETTINGS=flow/ulc_top/settings.tcl $(CHECK)

check-bad-settings:
	for settings in tests/cases/ulc_pair_*.tcl; do \
	  if LEVEL=ulc_pair DATABASE=$(PAIR_PLACED) SETTINGS=$$settings $(CHECK) > $(PAIR)/check_bad.log 2>&1; then \
	    echo "FAIL: the floorplan check passed $$settings"; exit 1; \
	  fi; \
	  grep -m 3 '^FAIL' $(PAIR)/check_bad.log; \
	  echo "expected failure: $$settings"; \
	done

# A constraint that matches nothing is only a warning to the tools.
# CI stops at global placement, so a placed database left by an earlier run
# must not stand in for it.
ci-flow: $(PAIR)/5_global_place.odb
	if grep -H 'WARNING STA-[0-9]*\].* not found' $(PAIR)/[2-5]_*.log; then exit 1; fi
	$(MAKE) --no-print-directory check-pair PAIR_PLACED=$<
	$(MAKE) --no-print-directory check-bad-settings PAIR_PLACED=$<

early-pair: $(PAIR)/5_global_place.odb
	signoff run signoff/ulc_pair.toml --early $(PAIR)/5_global_place.odb

early-top: $(TOP)/1_synth.v
	signoff run signoff/ulc_top.toml --early $(TOP)/1_synth.v

# SIGN-OFF SCRIPTS
# Flat timing, clock tree and the targets that the sign-off command does not
# measure, on the outputs of its full run of each level.
SIGNOFF_RUNS ?= build/signoff
SIGNOFF_PAIR = $(SIGNOFF_RUNS)/ulc_pair
SIGNOFF_TOP = $(SIGNOFF_RUNS)/ulc_top
SCRIPT_LOGS ?= build/scripts
STA := sta -no_init -exit
FLAT_INPUTS = TOP_NETLIST=$(SIGNOFF_TOP)/layout/final.v PAIR_NETLIST=$(SIGNOFF_PAIR)/layout/final.v

.PHONY: flat-timing clock-report check-targets scripts-bad-inputs
flat-timing:
	mkdir -p $(SCRIPT_LOGS)
	failed=0; \
	for mode in func shift; do \
	  for corner in SS FF; do \
	    log=$(SCRIPT_LOGS)/flat_timing_$${mode}_$$corner.log; \
	    CORNER=$$corner SIGNOFF_MODE=$$mode NUM_CORES=$(NUM_CORES) $(FLAT_INPUTS) \
	      TOP_SPEF=$(SIGNOFF_TOP)/parasitics/$$corner.spef PAIR_SPEF=$(SIGNOFF_PAIR)/parasitics/$$corner.spef \
	      $(STA) scripts/flat_timing.tcl > $$log 2>&1 || failed=1; \
	    grep -v '^Warning' $$log | sed -n '/^FAIL:\|^estimate\|^flat timing/,$$p'; \
	  done; \
	done; \
	test $$failed -eq 0

TOP_SETTINGS ?= flow/ulc_top/settings.tcl
clock-report:
	mkdir -p $(SCRIPT_LOGS)
	failed=0; \
	for entry in "ulc_pair $(SIGNOFF_PAIR) flow/ulc_pair/settings.tcl" "ulc_top $(SIGNOFF_TOP) $(TOP_SETTINGS)"; do \
	  set -- $$entry; level=$$1; \
	  for corner in SS TT FF; do \
	    log=$(SCRIPT_LOGS)/$${level}_clock_$$corner.log; \
	    LEVEL=$$level INPUT=$$2/layout/final.odb SETTINGS=$$3 \
	      SPEF=$$2/parasitics/$$corner.spef CORNER=$$corner NUM_CORES=$(NUM_CORES) \
	      $(OPENROAD) scripts/clock_report.tcl > $$log 2>&1 || failed=1; \
	    sed -n '/^FAIL:\|^clock tree/,$$p' $$log; \
	  done; \
	done; \
	test $$failed -eq 0

check-targets:
	PAIR_DATABASE=$(SIGNOFF_PAIR)/layout/final.odb TOP_DATABASE=$(SIGNOFF_TOP)/layout/final.odb \
	  PAIR_REPORT=$(SIGNOFF_PAIR)/report.json TOP_REPORT=$(SIGNOFF_TOP)/report.json \
	  $(OPENROAD) scripts/check_targets.tcl 2>&1 | sed -n '/^FAIL:\|^target/,$$p'

# The clock paths of the port registers whose latency a revision changed
# most against its start, in both layouts, at one corner: each stage with
# its net's capacitance and arrival, and for a net whose wire changed, its
# coupling by neighbour. TRACE_START and TRACE_REVISION name a database and
# an extraction each (by default the sign-off runs' FF files of the base
# top and revision B's top). A report for tracing a clock report miss, not
# a check, and no sign-off step.
TRACE_LEVEL ?= ulc_top
TRACE_SETTINGS ?= flow/$(TRACE_LEVEL)/settings.tcl
TRACE_CORNER ?= FF
TRACE_START ?= $(SIGNOFF_RUNS)/ulc_top/layout/final.odb $(SIGNOFF_RUNS)/ulc_top/parasitics/$(TRACE_CORNER).spef
TRACE_REVISION ?= $(SIGNOFF_RUNS)/ulc_top_rev_b/layout/final.odb $(SIGNOFF_RUNS)/ulc_top_rev_b/parasitics/$(TRACE_CORNER).spef
TRACE_CHANGED ?= 8
TRACE_LOGS ?= $(SCRIPT_LOGS)/clock_trace
TRACE_ENV = LEVEL=$(TRACE_LEVEL) SETTINGS=$(TRACE_SETTINGS) CORNER=$(TRACE_CORNER) NUM_CORES=$(NUM_CORES)
.PHONY: clock-trace
clock-trace:
	rm -rf $(TRACE_LOGS)
	mkdir -p $(TRACE_LOGS)
	$(TRACE_ENV) INPUT=$(word 1,$(TRACE_START)) SPEF=$(word 2,$(TRACE_START)) PORT_LIST=$(TRACE_LOGS)/start_ports.txt \
	  $(OPENROAD) scripts/clock_report.tcl > $(TRACE_LOGS)/start_report.log 2>&1 || true
	test -s $(TRACE_LOGS)/start_ports.txt || { tail -n 3 $(TRACE_LOGS)/start_report.log; exit 1; }
	$(TRACE_ENV) INPUT=$(word 1,$(TRACE_REVISION)) SPEF=$(word 2,$(TRACE_REVISION)) PORT_CHANGED=$(TRACE_CHANGED) \
	  OTHER_PORTS=$(TRACE_LOGS)/start_ports.txt OUTPUT=$(TRACE_LOGS)/revision.txt \
	  $(OPENROAD) scripts/clock_trace.tcl > $(TRACE_LOGS)/revision.log 2>&1 || { tail -n 3 $(TRACE_LOGS)/revision.log; exit 1; }
	$(TRACE_ENV) INPUT=$(word 1,$(TRACE_START)) SPEF=$(word 2,$(TRACE_START)) OUTPUT=$(TRACE_LOGS)/start.txt \
	  REGISTERS="$$(awk '!/^#/ {print $$1}' $(TRACE_LOGS)/revision.txt | sort -u | tr '\n' ' ')" \
	  $(OPENROAD) scripts/clock_trace.tcl > $(TRACE_LOGS)/start.log 2>&1 || { tail -n 3 $(TRACE_LOGS)/start.log; exit 1; }
	$(PYTHON_EXE) scripts/clock_trace_diff.py $(TRACE_LOGS)/start.txt $(TRACE_LOGS)/revision.txt \
	  --spef $(word 2,$(TRACE_START)) $(word 2,$(TRACE_REVISION)) > $(TRACE_LOGS)/diff.txt
	grep -v '^ ' $(TRACE_LOGS)/diff.txt

# Each script must fail on a bad input, for the reason that it states.
scripts-bad-inputs:
	mkdir -p $(SCRIPT_LOGS)
	if CORNER=SS SIGNOFF_MODE=func NUM_CORES=$(NUM_CORES) $(FLAT_INPUTS) \
	  TOP_SPEF=tests/cases/ulc_pair_other_layout.spef PAIR_SPEF=tests/cases/ulc_pair_other_layout.spef \
	  $(STA) scripts/flat_timing.tcl > $(SCRIPT_LOGS)/flat_timing_bad.log 2>&1; then \
	  echo "FAIL: flat timing passed on the extraction of another layout"; exit 1; \
	fi
	grep '^FAIL: .* loaded drivers have no parasitics' $(SCRIPT_LOGS)/flat_timing_bad.log | cut -c 1-100
	if LEVEL=ulc_pair INPUT=$(SIGNOFF_PAIR)/layout/final.odb SETTINGS=flow/ulc_pair/settings.tcl CORNER=SS \
	  NUM_CORES=$(NUM_CORES) LIMITS=tests/cases/clock_limits_port_spread_1ps.tcl \
	  $(OPENROAD) scripts/clock_report.tcl > $(SCRIPT_LOGS)/clock_report_bad.log 2>&1; then \
	  echo "FAIL: the clock report passed port registers held to 1 ps"; exit 1; \
	fi
	grep '^port registers .* fail$$' $(SCRIPT_LOGS)/clock_report_bad.log
	if PAIR_DATABASE=$(SIGNOFF_PAIR)/layout/final.odb TOP_DATABASE=$(SIGNOFF_TOP)/layout/final.odb \
	  PAIR_REPORT=tests/cases/ulc_ir_over_report.json TOP_REPORT=tests/cases/ulc_ir_over_report.json \
	  $(OPENROAD) scripts/check_targets.tcl > $(SCRIPT_LOGS)/check_targets_bad.log 2>&1; then \
	  echo "FAIL: the target check passed 3.2% of IR drop"; exit 1; \
	fi
	grep '^ir_drop_pct VDD .* fail$$' $(SCRIPT_LOGS)/check_targets_bad.log

# BUMPS
# The bump file is generated from the top's grid and must match the
# committed one.
.PHONY: bumps-check
bumps-check: $(TOP)/4_power.odb
	DATABASE=$< OUTPUT=$(TOP)/bumps.toml $(OPENROAD) scripts/gen_bump_sources.tcl
	cmp $(TOP)/bumps.toml signoff/ulc_top_bumps.toml

# The own scripts on each revision: revision B's top on the base partition,
# and revision C's partition and top. Each step runs even when an earlier one
# failed, and the last line counts them.
REVISION_SCRIPTS := scan-shift four-state-netlist flat-timing clock-report check-targets
REV_B_VARS = TOP=$(REV_B)/ulc_top SIGNOFF_TOP=$(SIGNOFF_RUNS)/ulc_top_rev_b \
  SCRIPT_LOGS=$(SCRIPT_LOGS)/rev_b SIM_LOGS=$(SIM_LOGS)/rev_b
REV_C_VARS = PAIR=$(REV_C)/ulc_pair TOP=$(REV_C)/ulc_top SIGNOFF_PAIR=$(SIGNOFF_RUNS)/ulc_pair_rev_c \
  SIGNOFF_TOP=$(SIGNOFF_RUNS)/ulc_top_rev_c TOP_SETTINGS=$(REV_C)/ulc_top/settings.tcl \
  SCRIPT_LOGS=$(SCRIPT_LOGS)/rev_c SIM_LOGS=$(SIM_LOGS)/rev_c
# $(1) revision, $(2) its variables
define revision_scripts
	passed=0; failed=0; \
	for step in $(REVISION_SCRIPTS); do \
	  echo "=== $(1) $$step"; \
	  if $(MAKE) --no-print-directory $$step $(2); then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED: $(1) $$step"; fi; \
	done; \
	echo "$(1) scripts: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef
.PHONY: scripts-rev-b scripts-rev-c
scripts-rev-b:
	$(call revision_scripts,rev_b,$(REV_B_VARS))
scripts-rev-c:
	$(call revision_scripts,rev_c,$(REV_C_VARS))

# OWN SIMULATIONS
# A scan shift through every chain of each level's final netlist, and a short
# four-state run of the RTL and of the final netlists. Each must also fail on
# its bad input, for the reason that it states.
SCAN_SHIFT := $(PYTHON_EXE) scripts/scan_shift.py --jobs $(NUM_CORES)
SIM_LOGS ?= build/sim
NETLIST_TOP ?= $(TOP)/final.v
NETLIST_PAIR ?= $(PAIR)/final.v

.PHONY: scan-shift four-state four-state-netlist sim-bad-inputs
scan-shift:
	$(SCAN_SHIFT) ulc_pair --netlist $(PAIR)/final.v --chains $(PAIR)/scan_chains.txt \
	  --work $(SIM_LOGS)/scan_shift_pair
	$(SCAN_SHIFT) ulc_top --netlist $(TOP)/final.v --chains $(TOP)/scan_chains.txt \
	  --partition-netlist $(PAIR)/final.v --partition-chains $(PAIR)/scan_chains.txt \
	  --work $(SIM_LOGS)/scan_shift_top

four-state:
	WORK=$(SIM_LOGS)/four_state scripts/four_state.sh

# The netlist run seeds the registers of tests/cases/four_state_unreset.txt
# with random values after reset, from two seeds.
four-state-netlist:
	for seed in 1 2; do \
	  WORK=$(SIM_LOGS)/four_state_netlist_$$seed scripts/four_state.sh --netlist $(NETLIST_TOP) $(NETLIST_PAIR) +seed=$$seed \
	    || exit 1; \
	done

sim-bad-inputs:
	mkdir -p $(SIM_LOGS)
	for mode in length parity; do \
	  if $(SCAN_SHIFT) ulc_pair --netlist $(PAIR)/final.v --chains $(PAIR)/scan_chains.txt --corrupt $$mode \
	    --work $(SIM_LOGS)/scan_shift_bad > $(SIM_LOGS)/scan_shift_bad_$$mode.log 2>&1; then \
	    echo "FAIL: the scan shift passed a chain list with a wrong $$mode"; exit 1; \
	  fi; \
	  grep -m 1 '^  chain 0 .* FAIL: .* measured length' $(SIM_LOGS)/scan_shift_bad_$$mode.log; \
	done
	if WORK=$(SIM_LOGS)/four_state_bad scripts/four_state.sh $$(cat tests/cases/four_state_without_reset.args) \
	  > $(SIM_LOGS)/four_state_bad.log 2>&1; then \
	  echo "FAIL: the four-state run passed without a reset"; exit 1; \
	fi
	grep '^FOUR STATE FAIL: .* is x' $(SIM_LOGS)/four_state_bad.log
	if WORK=$(SIM_LOGS)/four_state_netlist_bad scripts/four_state.sh --netlist $(NETLIST_TOP) $(NETLIST_PAIR) \
	  $$(cat tests/cases/four_state_netlist_short_reset.args) > $(SIM_LOGS)/four_state_netlist_bad.log 2>&1; then \
	  echo "FAIL: the netlist four-state run passed a reset of 4 cycles"; exit 1; \
	fi
	grep '^FOUR STATE FAIL: layer[01]_valid is x in cycle [0-9]*, 0 cycles after' $(SIM_LOGS)/four_state_netlist_bad.log
	if UNRESET=tests/cases/four_state_unreset_unknown.txt WORK=$(SIM_LOGS)/four_state_unreset_bad \
	  scripts/four_state.sh --netlist $(NETLIST_TOP) $(NETLIST_PAIR) > $(SIM_LOGS)/four_state_unreset_bad.log 2>&1; then \
	  echo "FAIL: the netlist four-state run seeded a register that the netlist lacks"; exit 1; \
	fi
	grep '^FAIL: no register of .* matches' $(SIM_LOGS)/four_state_unreset_bad.log

# RESET SAMPLING
# The asserted rst_n enters the clock domain at exactly one flop, whose output
# every reset pipeline shares, so that all units enter reset in the same
# cycle. A simulation cannot show this, so a structural check counts the
# points that sample the synchroniser's output in the RTL of the base and of
# both revisions, whose sources are given with the revisions. It must fail
# on its bad input, two pipelines that sample the synchroniser apart.
RESET_SAMPLING_LIBS := $(foreach lib,fakeram_256x64 fakeram7_256x32 fakeregfile_128x64 asap7sc7p5t_SEQ_RVT_TT_nldm_220123, \
  $(PLATFORM_DIR)/lib/NLDM/$(lib).lib)
RESET_SAMPLING_LOGS = $(SIM_LOGS)/reset_sampling
# $(1) top, $(2) sources, $(3) work folder
reset_sampling = TOP=$(1) RTL="$(2)" WORK=$(3) LIBS="$(RESET_SAMPLING_LIBS)" yosys -q -c scripts/reset_sampling.tcl

.PHONY: reset-sampling reset-sampling-bad-input
reset-sampling:
	mkdir -p $(RESET_SAMPLING_LOGS)
	failed=0; \
	for entry in "base ." "rev_b $(REV_B)/src" "rev_c $(REV_C)/src"; do \
	  set -- $$entry; echo "=== $$1"; \
	  $(call reset_sampling,ulc_top,$(addprefix $$2/,$(TOP_RTL)),$(RESET_SAMPLING_LOGS)/$$1) || failed=1; \
	done; \
	test $$failed -eq 0

reset-sampling-bad-input:
	mkdir -p $(RESET_SAMPLING_LOGS)
	if $(call reset_sampling,reset_sampling_two_points,tests/cases/reset_sampling_two_points.sv,$(RESET_SAMPLING_LOGS)/bad) \
	  > $(RESET_SAMPLING_LOGS)_bad.log 2>&1; then \
	  echo "FAIL: the reset sampling check passed two pipelines that sample the synchroniser apart"; exit 1; \
	fi
	grep '^FAIL: 2 points sample the asynchronous assertion of rst_n' $(RESET_SAMPLING_LOGS)_bad.log

# The bench on Verilator as in sign-off, with the kit's SRAM models written
# plainly and a latch model of the clock gate, as in the four-state run.
# $(1) work folder, $(2) the tree that holds rtl and tb
BENCH_BUILD_THREADS ?= 4
define build_bench
	mkdir -p $(1)/models
	for memory in fakeram_256x64 fakeram7_256x32; do \
	  sed -e 's/<= (wd_in) | (mem\[addr_in\]);/<= wd_in;/' -e '/^ *specify/,/^ *endspecify/d' \
	    $(PLATFORM_DIR)/verilog/$$memory.v > $(1)/models/$$memory.v; \
	  grep -q '<= wd_in;' $(1)/models/$$memory.v; \
	done
	printf '%s\n' 'module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);' '  reg open;' \
	  '  always @(CLK or ENA or SE)' '    if (!CLK)' '      open = ENA | SE;' '  assign GCLK = CLK & open;' 'endmodule' \
	  > $(1)/models/clock_gate.v
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module ulc_tb -j $(BENCH_BUILD_THREADS) --Mdir $(1)/obj -o bench $(1)/models/*.v $(2)/rtl/models/fakeregfile_128x64.v \
	  $(2)/rtl/common/*.sv $(2)/rtl/pair/*.sv $(2)/rtl/top/*.sv $(2)/tb/ulc_model.sv $(2)/tb/ulc_tb.sv > $(1)/build.log 2>&1 \
	  || { tail -n 20 $(1)/build.log; exit 1; }
endef

# The window run of revision B's bench must fail once its nine aimed large
# steps are taken out, since a stream then misses pairs of write lane and lag
# lane. Revision B's tree is its prerequisite, given with the revisions.
WINDOW_PAIRS_WORK = $(SIM_LOGS)/window_pairs_bad
.PHONY: window-pairs-bad-input
window-pairs-bad-input:
	rm -rf $(WINDOW_PAIRS_WORK)
	mkdir -p $(WINDOW_PAIRS_WORK)
	cp -r $(REV_B)/src $(WINDOW_PAIRS_WORK)/src
	$(APPLY_PATCH) -d $(WINDOW_PAIRS_WORK)/src < tests/cases/rev_b_window_without_aimed_steps.patch
	$(call build_bench,$(WINDOW_PAIRS_WORK),$(WINDOW_PAIRS_WORK)/src)
	plusargs=$$(grep -o '+test=window +seed=[0-9]*' designs/ulc_top_rev_b.json); \
	if $(WINDOW_PAIRS_WORK)/obj/bench +verilator+seed+1 $$plusargs > $(WINDOW_PAIRS_WORK)/window.log 2>&1 \
	  && grep -q '^BENCH PASS' $(WINDOW_PAIRS_WORK)/window.log; then \
	  echo "FAIL: the window run passed without its aimed large steps"; exit 1; \
	fi
	grep '^BENCH FAIL: test=window,.* large steps miss pairs (write lane, lag lane); subarray [0-7] ' \
	  $(WINDOW_PAIRS_WORK)/window.log

# RESTART LIMIT
# The bench run restart_limit alone: 384 cases of run A stopped early in its
# symbol 1, run B in its symbol 0 and run C, counting the cases whose outputs
# differ from the model. The sign-off configurations play it in the run with
# reset_weights and restart.
RESTART_LIMIT_WORK = $(SIM_LOGS)/restart_limit
.PHONY: restart-limit
restart-limit:
	rm -rf $(RESTART_LIMIT_WORK)
	$(call build_bench,$(RESTART_LIMIT_WORK),.)
	$(RESTART_LIMIT_WORK)/obj/bench +verilator+seed+1 +test=restart_limit +seed=15 > $(RESTART_LIMIT_WORK)/run.log 2>&1 || true
	grep -m 2 '^MISS' $(RESTART_LIMIT_WORK)/run.log || true
	grep "^INFO run A's symbol 1\|^BENCH" $(RESTART_LIMIT_WORK)/run.log || true
	grep -q '^BENCH PASS' $(RESTART_LIMIT_WORK)/run.log

# RESTART BURST
# The bench run restart_burst must fail on a copy of the RTL whose weight
# table queues ten prefetched indices, since its chains of short runs have
# up to 11 indices waiting between a prefetch and its symbol's table read.
RESTART_BURST_WORK = $(SIM_LOGS)/restart_burst_bad
.PHONY: restart-burst-bad-input
restart-burst-bad-input:
	rm -rf $(RESTART_BURST_WORK)
	mkdir -p $(RESTART_BURST_WORK)/src
	cp -r rtl tb $(RESTART_BURST_WORK)/src
	$(APPLY_PATCH) -d $(RESTART_BURST_WORK)/src < tests/cases/weight_table_ten_slots.patch
	$(call build_bench,$(RESTART_BURST_WORK),$(RESTART_BURST_WORK)/src)
	if $(RESTART_BURST_WORK)/obj/bench +verilator+seed+1 +test=restart_burst +seed=14 > $(RESTART_BURST_WORK)/run.log 2>&1 \
	  && grep -q '^BENCH PASS' $(RESTART_BURST_WORK)/run.log; then \
	  echo "FAIL: the restart_burst run passed with ten index slots"; exit 1; \
	fi
	grep '^BENCH FAIL: test=restart_burst,.* outputs differ from the model' $(RESTART_BURST_WORK)/run.log | cut -c 1-200

# CONTINUOUS INTEGRATION
# The steps run side by side, each with its own threads, log and result, and
# a failed step stops only the step that needs its output. The last line
# counts them. signoff's --only and --early runs end PARTIAL at best, with
# exit 0.
#
# The partition's flow is the longest chain, so it and its early run keep
# NUM_CORES. The five mutant runs (each configuration but the partition's
# on 4 threads, the partition's on 2) share most of the other cores, and the
# short steps share the rest of the 15.
CI_RUNS ?= build/signoff
CI_LOGS = $(CI_RUNS)/ci_logs
CI_TOP_THREADS ?= 4
CI_REVISION_THREADS ?= 4
CI_PAIR_THREADS ?= 2
CI_EARLY_TOP_THREADS ?= 2
CI_CHECKS = lock,design,bench,mutants,coverage

CI_STEPS := top pair flow early-pair synth-top early-top graph revisions reset-sampling rev-b rev-c-pair rev-c-top
CI_STEP_top = signoff run signoff/ulc_top.toml --only $(CI_CHECKS) -j $(CI_TOP_THREADS) --out $(CI_RUNS)/ci_top
CI_STEP_pair = signoff run signoff/ulc_pair.toml --only $(CI_CHECKS) -j $(CI_PAIR_THREADS) --out $(CI_RUNS)/ci_pair
CI_STEP_flow = $(MAKE) --no-print-directory ci-flow
CI_STEP_early-pair = signoff run signoff/ulc_pair.toml --early $(PAIR)/5_global_place.odb -j $(NUM_CORES) --out $(CI_RUNS)/ci_early_pair
CI_STEP_synth-top = $(MAKE) --no-print-directory synth-top
CI_STEP_early-top = signoff run signoff/ulc_top.toml --early $(TOP)/1_synth.v -j $(CI_EARLY_TOP_THREADS) --out $(CI_RUNS)/ci_early_top
CI_STEP_graph = $(MAKE) --no-print-directory signoff-graph signoff-graph-bad-input

# The revision configurations and the reset sampling check read their RTL
# and bench from the patched trees, so they wait for the patch step.
CI_STEP_revisions = $(MAKE) --no-print-directory rev-b-src rev-c-src revision-patch-bad-input
CI_STEP_reset-sampling = $(MAKE) --no-print-directory reset-sampling reset-sampling-bad-input
CI_STEP_rev-b = signoff run signoff/ulc_top_rev_b.toml --only $(CI_CHECKS) -j $(CI_REVISION_THREADS) --out $(CI_RUNS)/ci_rev_b
CI_STEP_rev-c-pair = signoff run signoff/ulc_pair_rev_c.toml --only $(CI_CHECKS) -j $(CI_REVISION_THREADS) --out $(CI_RUNS)/ci_rev_c_pair
CI_STEP_rev-c-top = signoff run signoff/ulc_top_rev_c.toml --only $(CI_CHECKS) -j $(CI_REVISION_THREADS) --out $(CI_RUNS)/ci_rev_c_top

CI_TARGETS := $(addprefix ci-step-,$(CI_STEPS))
ci-step-early-pair: ci-step-flow
ci-step-early-top: ci-step-synth-top
ci-step-reset-sampling ci-step-rev-b ci-step-rev-c-pair ci-step-rev-c-top: ci-step-revisions

.PHONY: ci $(CI_TARGETS)
$(CI_TARGETS): ci-step-%:
	@mkdir -p $(CI_LOGS)
	@start=$$(date +%s); \
	if $(CI_STEP_$*) > $(CI_LOGS)/$*.log 2>&1; then result=passed; else result=FAILED; fi; \
	echo "=== $(CI_STEP_$*)"; \
	cat $(CI_LOGS)/$*.log; \
	echo "$$result $* in $$(($$(date +%s) - start)) s" | tee $(CI_LOGS)/$*.result; \
	test $$result = passed

# A step without a result counts as failed, since it did not run.
ci:
	rm -rf $(CI_LOGS)
	$(MAKE) --no-print-directory --keep-going --output-sync=target -j $(words $(CI_STEPS)) $(CI_TARGETS) || true
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if grep -q '^passed' $(CI_LOGS)/$$step.result 2>/dev/null; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); \
	  fi; \
	  cat $(CI_LOGS)/$$step.result 2>/dev/null || echo "NOT RUN $$step"; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# REVISIONS
# A revision's sources are a copy of the frozen ones with its patches applied
# in name order, and revision C starts from revision B's tree. A patch that
# misses or needs fuzz stops the build.
REV_B ?= build/rev_b
REV_C ?= build/rev_c
REV_SOURCES := $(sort $(shell find rtl tb tests -type f))
REV_B_PATCHES := $(sort $(wildcard eco/rev_b/*.patch))
REV_C_PATCHES := $(sort $(wildcard eco/rev_c/*.patch))
# Synthesis reads only the RTL, so a new test case leaves it alone.
REV_RTL := $(sort $(shell find rtl -type f))
REV_B_RTL_INPUTS := $(REV_RTL) $(REV_B_PATCHES)
REV_C_RTL_INPUTS := $(REV_RTL) $(REV_B_PATCHES) $(REV_C_PATCHES)
APPLY_PATCH := patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=-

$(eval $(call inputs_rule,$(REV_B)/src.inputs,$(REV_SOURCES) $(REV_B_PATCHES)))
$(REV_B)/src/patches.txt: $(REV_B)/src.inputs
	test -n "$(REV_B_PATCHES)"
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r rtl tb tests $(@D)
	for file in $(REV_B_PATCHES); do $(APPLY_PATCH) -d $(@D) < $$file || exit 1; done
	printf '%s\n' $(REV_B_PATCHES) > $@

$(eval $(call inputs_rule,$(REV_C)/src.inputs,$(REV_B)/src.inputs $(REV_C_PATCHES)))
$(REV_C)/src/patches.txt: $(REV_C)/src.inputs $(REV_B)/src/patches.txt
	test -n "$(REV_C_PATCHES)"
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(REV_B)/src/rtl $(REV_B)/src/tb $(REV_B)/src/tests $(@D)
	for file in $(REV_C_PATCHES); do $(APPLY_PATCH) -d $(@D) < $$file || exit 1; done
	cat $(REV_B)/src/patches.txt > $@
	printf '%s\n' $(REV_C_PATCHES) >> $@

.PHONY: rev-b-src rev-c-src
rev-b-src: $(REV_B)/src/patches.txt
rev-c-src: $(REV_C)/src/patches.txt
window-pairs-bad-input: $(REV_B)/src/patches.txt
reset-sampling: $(REV_B)/src/patches.txt $(REV_C)/src/patches.txt

# The patch step must stop on a revision patch that no longer applies. The
# bad input is revision B's first filter hunk with one context line that the
# frozen source does not have.
REV_PATCH_BAD = build/rev_patch_bad
.PHONY: revision-patch-bad-input
revision-patch-bad-input:
	rm -rf $(REV_PATCH_BAD)
	mkdir -p $(REV_PATCH_BAD)
	if $(MAKE) --no-print-directory rev-b-src REV_B=$(REV_PATCH_BAD)/rev_b \
	  REV_B_PATCHES=tests/cases/rev_b_stale_context.patch > $(REV_PATCH_BAD)/make.log 2>&1; then \
	  echo "FAIL: the revision tree was built from a patch that does not apply"; exit 1; \
	fi
	grep '^Hunk #1 FAILED at [0-9]*\.$$' $(REV_PATCH_BAD)/make.log
	test ! -f $(REV_PATCH_BAD)/rev_b/src/patches.txt

# ECO
# Each revision is an ECO on a routed database. Its RTL is synthesised with
# the base's settings in a folder that links the revision's sources, both
# netlists are compared into a patch netlist of new cells and moved pins,
# and the patch is applied to a copy of the database. Timing is repaired
# again on the routed and extracted result, with the clock tree left as it
# is, and the final stage writes the hand-off files. Revision C's top starts
# from revision B's and reads the revision C partition's views.
ECO_CELLS := $(OPENROAD) scripts/eco_cells.tcl
ECO_TIMING := $(OPENROAD) scripts/eco_timing.tcl
ECO_TRIAL ?= build/eco_trial
REV_C_PAIR_VIEWS := $(foreach view,ulc_pair.lef ulc_pair_slow.lib ulc_pair_typical.lib ulc_pair_fast.lib,$(REV_C)/ulc_pair/$(view))

# $(1) level, $(2) revision folder, $(3) its source folder, $(4) the RTL and
# patches that make its RTL
define eco_synth_rule
$(eval $(call inputs_rule,$(2)/$(1)/1_synth.inputs,$(4) flow/$(1)/config.mk constraints/$(1).sdc))
$(2)/$(1)/1_synth.v: $(2)/$(1)/1_synth.inputs $(3)/src/patches.txt
	$(call stamp,$(2)/$(1)/1_synth.v,started)
	rm -rf $(2)/$(1)/synth
	mkdir -p $(2)/$(1)/synth
	ln -s $(abspath $(3)/src/rtl) $(abspath flow) $(abspath constraints) $(2)/$(1)/synth/
	cd $(2)/$(1)/synth && TMPDIR=/tmp $(ORFS) DESIGN_CONFIG=flow/$(1)/config.mk WORK_HOME=orfs \
	  FARROW_ORDER=$(FARROW_ORDER) orfs/results/asap7/$(1)/base/1_2_yosys.v 2>&1 | tail -n 20
	perl -0pe 's/\bulc_pair #\((?:[^()]|\([^()]*\))*\) /ulc_pair /g' \
	  $(2)/$(1)/synth/orfs/results/asap7/$(1)/base/1_2_yosys.v > $$@
	$(call stamp,$(2)/$(1)/1_synth.v,ended)
endef

# Timing repair on a revision's routed database, with its route
# $(1) level, $(2) the round's folder, $(3) start database, $(4) result,
# $(5) settings, $(6) more inputs, $(7) the partition's build folder at a top
define repair_rule
$(eval $(call inputs_rule,$(2)/repair.inputs,$(3) flow/scripts/eco_repair.tcl flow/scripts/eco_place.tcl flow/scripts/eco.tcl flow/scripts/setup.tcl \
  flow/scripts/query.tcl $(5) $(6) $(CLOSURE_SCRIPTS) $(call closure_inputs,$(7))))
$(4): $(2)/repair.inputs
	$(call stamp,$(4),started)
	rm -f $$@
	LEVEL=$(1) BUILD=$(2) INPUT=$(3) SETTINGS=$(5) ECO_STEP=extract \
	  $(OPENROAD) flow/scripts/eco_repair.tcl 2>&1 | tee $(2)/repair_extract.log
	rm -f $(2)/repair_edit.odb $(2)/10_eco.odb $(2)/10_eco_retry.odb $(2)/10_eco_route_state.txt
	$(if $(7),flow/scripts/closure_views.sh $(2)/closure $(2)/repair_start.v $(2)/repair_start.spef $(7))
	LEVEL=$(1) BUILD=$(2) INPUT=$(3) SETTINGS=$(5) ECO_STEP=repair $(if $(7),CLOSURE_VIEWS=$(2)/closure) \
	  $(OPENROAD) flow/scripts/eco_repair.tcl 2>&1 | tee $(2)/repair.log
	if test ! -f $$@; then \
	  test -f $(2)/repair_edit.odb || exit 1; \
	  LEVEL=$(1) BUILD=$(2) INPUT=$(2)/repair_edit.odb SETTINGS=$(5) ECO_STEP=route \
	    $(OPENROAD) flow/scripts/eco.tcl 2>&1 | tee $(2)/repair_route_1.log; \
	  for retry in 2 3; do \
	    if test ! -f $(2)/10_eco.odb && test -f $(2)/10_eco_retry.odb; then \
	      LEVEL=$(1) BUILD=$(2) INPUT=$(2)/10_eco_retry.odb SETTINGS=$(5) ECO_STEP=retry \
	        $(OPENROAD) flow/scripts/eco.tcl 2>&1 | tee $(2)/repair_route_$$$$retry.log; \
	    fi; \
	  done; \
	  test -f $(2)/10_eco.odb || { echo "the repair's route did not end clean in three routes"; exit 1; }; \
	  mv $(2)/10_eco.odb $$@; \
	fi
	test -f $$@
	touch $$@
	$(call stamp,$(4),ended)
endef

# $(1) level, $(2) revision folder, $(3) base netlist, $(4) start database,
# $(5) its chain list, $(6) settings, $(7) revision tag, $(8) more inputs,
# $(9) the revision plan's renames and rewired cones, if any, $(10) the
# partition's build folder at a top
define eco_revision_rule
$(eval $(call inputs_rule,$(2)/$(1)/base.inputs,$(3) flow/scripts/eco_patch.tcl flow/scripts/setup.tcl $(6) $(8)))
$(2)/$(1)/base.flat: $(2)/$(1)/base.inputs
	ECO_STEP=flatten LEVEL=$(1) BUILD=$(2)/$(1) INPUT=$(3) SETTINGS=$(6) OUTPUT=$$@ \
	  $(OPENROAD) flow/scripts/eco_patch.tcl > $$@.log 2>&1

$(eval $(call inputs_rule,$(2)/$(1)/revision.inputs,$(2)/$(1)/1_synth.v flow/scripts/eco_patch.tcl flow/scripts/setup.tcl $(6) $(8)))
$(2)/$(1)/revision.flat: $(2)/$(1)/revision.inputs
	ECO_STEP=flatten LEVEL=$(1) BUILD=$(2)/$(1) INPUT=$(2)/$(1)/1_synth.v SETTINGS=$(6) OUTPUT=$$@ \
	  $(OPENROAD) flow/scripts/eco_patch.tcl > $$@.log 2>&1

$(eval $(call inputs_rule,$(2)/$(1)/patch.inputs,$(2)/$(1)/base.flat $(2)/$(1)/revision.flat flow/scripts/eco_patch.tcl $(9)))
$(2)/$(1)/patch.v: $(2)/$(1)/patch.inputs
	$(call stamp,$(2)/$(1)/patch.v,started)
	ECO_STEP=patch LEVEL=$(1) ECO_TAG=$(7) BASE_FLAT=$(2)/$(1)/base.flat REVISION_FLAT=$(2)/$(1)/revision.flat \
	  HINTS=$(9) OUTPUT=$$@ $(OPENROAD) flow/scripts/eco_patch.tcl 2>&1 | tee $(2)/$(1)/patch.log
	test -f $$@
	$(call stamp,$(2)/$(1)/patch.v,ended)

$(eval $(call inputs_rule,$(2)/$(1)/eco.inputs,$(4) $(5) $(2)/$(1)/base.flat $(2)/$(1)/patch.v flow/scripts/eco_revision.tcl flow/scripts/eco_place.tcl \
  flow/scripts/eco.tcl flow/scripts/setup.tcl flow/scripts/query.tcl $(6) constraints/$(1).sdc $(8) $(9)))
$(2)/$(1)/eco.odb: $(2)/$(1)/eco.inputs
	$(call stamp,$(2)/$(1)/eco.odb,started)
	rm -f $$@ $(2)/$(1)/eco_edit.odb $(2)/$(1)/10_eco.odb $(2)/$(1)/10_eco_retry.odb $(2)/$(1)/10_eco_route_state.txt
	LEVEL=$(1) BUILD=$(2)/$(1) INPUT=$(4) SETTINGS=$(6) CHAINS=$(5) PATCH=$(2)/$(1)/patch.v BASE_FLAT=$(2)/$(1)/base.flat \
	  ECO_TAG=$(7) HINTS=$(9) $(OPENROAD) flow/scripts/eco_revision.tcl 2>&1 | tee $(2)/$(1)/eco.log
	if test ! -f $$@; then \
	  test -f $(2)/$(1)/eco_edit.odb || exit 1; \
	  LEVEL=$(1) BUILD=$(2)/$(1) INPUT=$(2)/$(1)/eco_edit.odb SETTINGS=$(6) ECO_STEP=route \
	    $(OPENROAD) flow/scripts/eco.tcl 2>&1 | tee $(2)/$(1)/eco_route_1.log; \
	  for retry in 2 3; do \
	    if test ! -f $(2)/$(1)/10_eco.odb && test -f $(2)/$(1)/10_eco_retry.odb; then \
	      LEVEL=$(1) BUILD=$(2)/$(1) INPUT=$(2)/$(1)/10_eco_retry.odb SETTINGS=$(6) ECO_STEP=retry \
	        $(OPENROAD) flow/scripts/eco.tcl 2>&1 | tee $(2)/$(1)/eco_route_$$$$retry.log; \
	    fi; \
	  done; \
	  test -f $(2)/$(1)/10_eco.odb || { echo "the revision's route did not end clean in three routes"; exit 1; }; \
	  mv $(2)/$(1)/10_eco.odb $$@; \
	fi
	test -f $$@
	touch $$@
	$(call stamp,$(2)/$(1)/eco.odb,ended)
$(2)/$(1)/scan_chains.txt: $(2)/$(1)/eco.odb ;

$(eval $(call repair_rule,$(1),$(2)/$(1),$(2)/$(1)/eco.odb,$(2)/$(1)/repair.odb,$(6),constraints/$(1).sdc $(8),$(10)))
# A second round reads the first one's routed result: in the release build
# R1 the first round upsized a repeater of revision B's configuration
# broadcast into u_pair3 (wire3844, BUFx10 to BUFx12f) on the wires it had,
# the route gave the repeater's output net 3.3 fF and 13 ps more, and the
# project's flat timing then read -2.3 ps on a path that the round had read
# at +4.2 ps before its change.
$(eval $(call repair_rule,$(1),$(2)/$(1)/repair_round2,$(2)/$(1)/repair.odb,$(2)/$(1)/repair_round2/repair.odb,$(6),constraints/$(1).sdc $(8),$(10)))

$(eval $(call inputs_rule,$(2)/$(1)/final.inputs,$(2)/$(1)/repair_round2/repair.odb flow/scripts/final.tcl flow/scripts/setup.tcl \
  flow/scripts/query.tcl $(6) constraints/$(1).sdc $(8)))
$(2)/$(1)/final.odb: $(2)/$(1)/final.inputs
	$(call stamp,$(2)/$(1)/final.odb,started)
	LEVEL=$(1) BUILD=$(2)/$(1) INPUT=$(2)/$(1)/repair_round2/repair.odb SETTINGS=$(6) \
	  $(OPENROAD) flow/scripts/final.tcl 2>&1 | tee $(2)/$(1)/final.log
	$(call stamp,$(2)/$(1)/final.odb,ended)
$(2)/$(1)/final.spef $(2)/$(1)/final.v: $(2)/$(1)/final.odb ;
endef

# Setup and hold in the sign-off's func mode at SS and FF, on the final
# stage's extraction
# $(1) level, $(2) revision folder, $(3) settings
eco_timing = LEVEL=$(1) BUILD=$(2)/$(1) INPUT=$(2)/$(1)/final.odb SPEF=$(2)/$(1)/final.spef SETTINGS=$(3) \
  $(ECO_TIMING) 2>&1 | tee $(2)/$(1)/timing.log | sed -n '/^FIGURE\|^FAIL\|^PASS/p'

# Revision B at the top, on the base partition
$(eval $(call eco_synth_rule,ulc_top,$(REV_B),$(REV_B),$(REV_B_RTL_INPUTS)))
$(eval $(call eco_revision_rule,ulc_top,$(REV_B),$(TOP)/1_synth.v,$(TOP)/final.odb,$(TOP)/scan_chains.txt,flow/ulc_top/settings.tcl,rev_b,$(PAIR_VIEWS),flow/ulc_top/eco_rev_b.tcl,$(PAIR)))

# Revision C in the partition, its views, then the top
$(eval $(call eco_synth_rule,ulc_pair,$(REV_C),$(REV_C),$(REV_C_RTL_INPUTS)))
$(eval $(call eco_revision_rule,ulc_pair,$(REV_C),$(PAIR)/1_synth.v,$(PAIR)/final.odb,$(PAIR)/scan_chains.txt,flow/ulc_pair/settings.tcl,rev_c))
$(eval $(call inputs_rule,$(REV_C)/ulc_pair/views.inputs,$(REV_C)/ulc_pair/final.odb $(REV_C)/ulc_pair/final.spef \
  flow/scripts/views.tcl flow/scripts/setup.tcl constraints/ulc_pair.sdc))
$(REV_C_PAIR_VIEWS) &: $(REV_C)/ulc_pair/views.inputs
	$(call stamp,$(REV_C)/ulc_pair/views,started)
	for corner in SS TT FF; do \
	  LEVEL=ulc_pair BUILD=$(REV_C)/ulc_pair INPUT=$(REV_C)/ulc_pair/final.odb SETTINGS=flow/ulc_pair/settings.tcl \
	  CORNER=$$corner TIMING_VIEW=1 $(OPENROAD) flow/scripts/views.tcl 2>&1 | tee $(REV_C)/ulc_pair/views_$$corner.log; \
	done
	$(call stamp,$(REV_C)/ulc_pair/views,ended)

# The top's settings with the revision C partition's views
$(REV_C)/ulc_top/settings.tcl: flow/ulc_top/settings.tcl Makefile
	mkdir -p $(@D)
	printf '%s\n' 'source flow/ulc_top/settings.tcl' 'set partition_build $(REV_C)/ulc_pair' \
	  'set block_lefs [list $$partition_build/ulc_pair.lef]' \
	  'set block_libs [dict create SS $$partition_build/ulc_pair_slow.lib TT $$partition_build/ulc_pair_typical.lib FF $$partition_build/ulc_pair_fast.lib]' > $@

$(eval $(call eco_synth_rule,ulc_top,$(REV_C),$(REV_C),$(REV_C_RTL_INPUTS)))
$(eval $(call eco_revision_rule,ulc_top,$(REV_C),$(REV_B)/ulc_top/1_synth.v,$(REV_B)/ulc_top/final.odb,$(REV_B)/ulc_top/scan_chains.txt,$(REV_C)/ulc_top/settings.tcl,rev_c,$(REV_C_PAIR_VIEWS),,$(REV_C)/ulc_pair))

.PHONY: eco-top-b eco-pair-c eco-top-c eco-trial eco-cells eco-cells-bad-inputs eco-timing-bad-input
eco-top-b: $(REV_B)/ulc_top/final.odb
	$(call eco_timing,ulc_top,$(REV_B),flow/ulc_top/settings.tcl)

eco-pair-c: $(REV_C)/ulc_pair/final.odb $(REV_C_PAIR_VIEWS)
	$(call eco_timing,ulc_pair,$(REV_C),flow/ulc_pair/settings.tcl)

eco-top-c: $(REV_C)/ulc_top/final.odb
	$(call eco_timing,ulc_top,$(REV_C),$(REV_C)/ulc_top/settings.tcl)

# The timing check must fail when it asks for more slack than any run has.
eco-timing-bad-input:
	mkdir -p $(SCRIPT_LOGS)
	if LEVEL=ulc_top BUILD=$(SCRIPT_LOGS) INPUT=$(REV_B)/ulc_top/final.odb SPEF=$(REV_B)/ulc_top/final.spef \
	  SETTINGS=flow/ulc_top/settings.tcl LIMITS=tests/cases/eco_slack_one_period.tcl \
	  $(ECO_TIMING) > $(SCRIPT_LOGS)/eco_timing_bad.log 2>&1; then \
	  echo "FAIL: the timing check passed with a required slack of one period"; exit 1; \
	fi
	grep -m 2 '^FAIL: setup' $(SCRIPT_LOGS)/eco_timing_bad.log

# The mechanics on one new flop and gate in a copy of the routed partition
eco-trial: $(PAIR)/final.odb tests/cases/ulc_pair_eco_trial.v
	mkdir -p $(ECO_TRIAL)
	LEVEL=ulc_pair BUILD=$(ECO_TRIAL) INPUT=$(PAIR)/final.odb SETTINGS=flow/ulc_pair/settings.tcl \
	  CHAINS=$(PAIR)/scan_chains.txt PATCH=tests/cases/ulc_pair_eco_trial.v ECO_TAG=trial \
	  $(OPENROAD) flow/scripts/eco_revision.tcl 2>&1 | tee $(ECO_TRIAL)/eco.log
	START=$(PAIR)/final.odb INPUT=$(ECO_TRIAL)/eco.odb $(ECO_CELLS) 2>&1 | sed -n '/^FIGURE\|^FAIL\|^PASS/p'

# Cells added, removed, resized and moved by each revision against its start,
# the timing repair included
eco-cells:
	failed=0; \
	for entry in "ulc_top $(TOP)/final.odb $(REV_B)" "ulc_pair $(PAIR)/final.odb $(REV_C)" \
	  "ulc_top $(REV_B)/ulc_top/final.odb $(REV_C)"; do \
	  set -- $$entry; \
	  START=$$2 INPUT=$$3/$$1/final.odb $(ECO_CELLS) > $$3/$$1/eco_cells.log 2>&1 || failed=1; \
	  echo "$$3 $$1"; sed -n '/^FIGURE\|^FAIL\|^PASS/p' $$3/$$1/eco_cells.log; \
	done; \
	test $$failed -eq 0

# The count must fail with no budget, and on a pair of databases that the
# clock tree step lies between.
eco-cells-bad-inputs:
	mkdir -p $(SCRIPT_LOGS)
	if LIMITS=tests/cases/eco_budget_zero.tcl START=$(TOP)/final.odb INPUT=$(REV_B)/ulc_top/final.odb \
	  $(ECO_CELLS) > $(SCRIPT_LOGS)/eco_cells_budget_bad.log 2>&1; then \
	  echo "FAIL: the cell count passed an ECO with a budget of 0"; exit 1; \
	fi
	grep '^FAIL: .* over the budget of 0$$' $(SCRIPT_LOGS)/eco_cells_budget_bad.log
	if START=$(PAIR)/6_place.odb INPUT=$(PAIR)/final.odb \
	  $(ECO_CELLS) > $(SCRIPT_LOGS)/eco_cells_tree_bad.log 2>&1; then \
	  echo "FAIL: the cell count passed a database with a new clock tree"; exit 1; \
	fi
	grep -m 3 '^FAIL: clock tree: added' $(SCRIPT_LOGS)/eco_cells_tree_bad.log

# HAND-OFF
# GDS, LEF, Liberty, netlist, SPEF and SDC of the base and both revisions at
# each level, under build/handoff/RELEASE/LEVEL. Revision B's partition is the
# base partition.
HANDOFF ?= build/handoff
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
VIEW_ROLES := slow typical fast

# $(1) release, $(2) level
handoff_files = $(addprefix $(HANDOFF)/$(1)/$(2)/,$(2).gds $(2).v $(2).lef \
  $(foreach role,$(VIEW_ROLES),$(2)_$(role).lib) $(foreach corner,$(HANDOFF_CORNERS),$(2)_$(corner).spef) \
  parasitics.txt $(foreach mode,$(HANDOFF_MODES),$(2)_$(mode).sdc))

# The ECO targets end at the database, so the revisions' GDS are built here.
$(eval $(call gds_rule,ulc_top,$(REV_B)/ulc_top,$(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(PAIR)/ulc_pair.lef,$(PAIR)/final.gds))
$(eval $(call gds_rule,ulc_pair,$(REV_C)/ulc_pair,$(SRAM_LEFS),))
$(eval $(call gds_rule,ulc_top,$(REV_C)/ulc_top,$(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(REV_C)/ulc_pair/ulc_pair.lef,$(REV_C)/ulc_pair/final.gds))

# The SPEF is the sign-off run's extraction when that run holds this netlist,
# else the final stage's. Both use the kit's one set of extraction rules, so
# every corner gets the same file. The SDC of each mode is written from the
# constraints with SIGNOFF_MODE set.
# $(1) level, $(2) release, $(3) build folder, $(4) settings, $(5) sign-off run, $(6) more inputs
define handoff_rule
$(HANDOFF)/$(2)/$(1)/$(1).gds: $(3)/final.gds
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(2)/$(1)/$(1).v: $(3)/final.odb
	mkdir -p $$(@D)
	cp $(3)/final.v $$@

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(2)/$(1)/$(1)_$(corner).spef) $(HANDOFF)/$(2)/$(1)/parasitics.txt &: \
  $(3)/final.odb $(3)/final.spef $(wildcard $(5)/layout/final.v $(5)/parasitics/*.spef)
	mkdir -p $$(@D)
	if cmp -s $(5)/layout/final.v $(3)/final.v; then \
	  for corner in $(HANDOFF_CORNERS); do cp $(5)/parasitics/$$$$corner.spef $$(@D)/$(1)_$$$$corner.spef; done; \
	  echo "$(1): extracted by the sign-off run in $(5)" > $$(@D)/parasitics.txt; \
	else \
	  for corner in $(HANDOFF_CORNERS); do cp $(3)/final.spef $$(@D)/$(1)_$$$$corner.spef; done; \
	  echo "$(1): extracted by the final stage in $(3)" > $$(@D)/parasitics.txt; \
	fi
	cat $$(@D)/parasitics.txt

$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(2)/$(1)/$(1)_$(mode).sdc) &: \
  $(3)/final.odb $(3)/final.spef constraints/$(1).sdc flow/scripts/mode_sdc.tcl flow/scripts/setup.tcl $(4) $(6)
	mkdir -p $$(@D) $(HANDOFF_WORK)/$(2)_$(1)
	for mode in $(HANDOFF_MODES); do \
	  LEVEL=$(1) BUILD=$(HANDOFF_WORK)/$(2)_$(1) INPUT=$(3)/final.odb SETTINGS=$(4) SIGNOFF_MODE=$$$$mode \
	    SPEF=$(3)/final.spef OUTPUT=$$(@D)/$(1)_$$$$mode.sdc $(OPENROAD) flow/scripts/mode_sdc.tcl > $(HANDOFF_WORK)/$(2)_$(1)/sdc_$$$$mode.log 2>&1; \
	  test -s $$(@D)/$(1)_$$$$mode.sdc; \
	done
endef

# The partition's abstract and timing views are those that the flow wrote.
# $(1) release, $(2) build folder
define handoff_pair_views_rule
$(HANDOFF)/$(1)/ulc_pair/ulc_pair.lef $(foreach role,$(VIEW_ROLES),$(HANDOFF)/$(1)/ulc_pair/ulc_pair_$(role).lib) &: \
  $(2)/ulc_pair.lef $(foreach role,$(VIEW_ROLES),$(2)/ulc_pair_$(role).lib)
	mkdir -p $$(@D)
	cp $$^ $$(@D)
endef

# The top's views are new. They are written like the partition's, one corner
# a session, from the SDC without its driving cell and with the final
# stage's extraction.
# $(1) release, $(2) build folder, $(3) settings, $(4) partition views
define handoff_top_views_rule
$(HANDOFF)/$(1)/ulc_top/ulc_top.lef $(foreach role,$(VIEW_ROLES),$(HANDOFF)/$(1)/ulc_top/ulc_top_$(role).lib) &: \
  $(2)/final.odb $(2)/final.spef flow/scripts/views.tcl flow/scripts/setup.tcl constraints/ulc_top.sdc $(3) $(4)
	rm -rf $(HANDOFF_WORK)/$(1)_views
	mkdir -p $(HANDOFF_WORK)/$(1)_views $$(@D)
	ln -s $(abspath $(2)/final.spef) $(HANDOFF_WORK)/$(1)_views/final.spef
	for corner in $(HANDOFF_CORNERS); do \
	  LEVEL=ulc_top BUILD=$(HANDOFF_WORK)/$(1)_views INPUT=$(2)/final.odb SETTINGS=$(3) CORNER=$$$$corner TIMING_VIEW=1 \
	    $(OPENROAD) flow/scripts/views.tcl > $(HANDOFF_WORK)/$(1)_views/views_$$$$corner.log 2>&1; \
	done
	cp $(HANDOFF_WORK)/$(1)_views/ulc_top.lef $(foreach role,$(VIEW_ROLES),$(HANDOFF_WORK)/$(1)_views/ulc_top_$(role).lib) $$(@D)
endef

# Base
$(eval $(call handoff_rule,ulc_pair,base,$(PAIR),flow/ulc_pair/settings.tcl,$(SIGNOFF_RUNS)/ulc_pair))
$(eval $(call handoff_pair_views_rule,base,$(PAIR)))
$(eval $(call handoff_rule,ulc_top,base,$(TOP),flow/ulc_top/settings.tcl,$(SIGNOFF_RUNS)/ulc_top,$(PAIR_VIEWS)))
$(eval $(call handoff_top_views_rule,base,$(TOP),flow/ulc_top/settings.tcl,$(PAIR_VIEWS)))

# Revision B
$(HANDOFF)/rev_b/ulc_pair/%: $(HANDOFF)/base/ulc_pair/%
	mkdir -p $(@D)
	cp $< $@
$(eval $(call handoff_rule,ulc_top,rev_b,$(REV_B)/ulc_top,flow/ulc_top/settings.tcl,$(SIGNOFF_RUNS)/ulc_top_rev_b,$(PAIR_VIEWS)))
$(eval $(call handoff_top_views_rule,rev_b,$(REV_B)/ulc_top,flow/ulc_top/settings.tcl,$(PAIR_VIEWS)))

# Revision C
$(eval $(call handoff_rule,ulc_pair,rev_c,$(REV_C)/ulc_pair,flow/ulc_pair/settings.tcl,$(SIGNOFF_RUNS)/ulc_pair_rev_c))
$(eval $(call handoff_pair_views_rule,rev_c,$(REV_C)/ulc_pair))
$(eval $(call handoff_rule,ulc_top,rev_c,$(REV_C)/ulc_top,$(REV_C)/ulc_top/settings.tcl,$(SIGNOFF_RUNS)/ulc_top_rev_c,$(REV_C_PAIR_VIEWS)))
$(eval $(call handoff_top_views_rule,rev_c,$(REV_C)/ulc_top,$(REV_C)/ulc_top/settings.tcl,$(REV_C_PAIR_VIEWS)))

.PHONY: gds-rev-b-top gds-rev-c-pair gds-rev-c-top handoff-base handoff-rev-b handoff-rev-c handoff
gds-rev-b-top: $(REV_B)/ulc_top/final.gds
gds-rev-c-pair: $(REV_C)/ulc_pair/final.gds
gds-rev-c-top: $(REV_C)/ulc_top/final.gds
handoff-base: $(call handoff_files,base,ulc_pair) $(call handoff_files,base,ulc_top)
handoff-rev-b: $(call handoff_files,rev_b,ulc_pair) $(call handoff_files,rev_b,ulc_top)
handoff-rev-c: $(call handoff_files,rev_c,ulc_pair) $(call handoff_files,rev_c,ulc_top)
handoff: handoff-base handoff-rev-b handoff-rev-c

# SIGN-OFF
# Every level from a clean checkout to GDS, the command's full run of each,
# the project's own scripts, both revisions and the hand-off. Steps run side
# by side, SIGNOFF_JOBS at a time, as soon as what they read is built; each
# writes its log to SIGNOFF_LOGS, and NAME.status when it passed or
# NAME.failed when it did not. A step runs even when another failed, a step
# whose inputs could not be built counts as failed, and the last line counts
# them. Three steps of 7, 7 and 4 threads can overlap while the flow's
# stages run, most of which use one thread for most of their time.
#
# The longest chain (partition, top, top ECO, revision B, revision C's top,
# its sign-off run, its scripts) takes several hours, so a
# stopped run can go on: make signoff again keeps every stage database and
# every passed step whose inputs have not changed since, and runs the rest.
# make signoff-clean forgets the steps, not the builds.
SIGNOFF_JOBS ?= 3
SIGNOFF_THREADS ?= 4
SIGNOFF_LOGS ?= build/signoff_steps
SIGNOFF_RUN = signoff run signoff/$(1).toml --record -j $(SIGNOFF_THREADS)
step = $(foreach name,$(1),$(SIGNOFF_LOGS)/$(name).status)

# $(1) step, $(2) what it reads, $(3) command
define signoff_step
SIGNOFF_STEP_NAMES += $(1)
$(SIGNOFF_LOGS)/$(1).status: $(2) Makefile
	@mkdir -p $$(@D)
	@rm -f $$@ $(SIGNOFF_LOGS)/$(1).failed
	@echo "=== $(1) started $$$$(date +%H:%M:%S)"
	@if $(3) > $(SIGNOFF_LOGS)/$(1).log 2>&1; then echo pass > $$@; else echo fail > $(SIGNOFF_LOGS)/$(1).failed; fi
	@echo "=== $(1) $$$$(cat $$@ $(SIGNOFF_LOGS)/$(1).failed 2>/dev/null) $$$$(date +%H:%M:%S)"
endef

SUB_MAKE = $(MAKE) --no-print-directory
PAIR_SIGNOFF_INPUTS = signoff/ulc_pair.toml signoff/ulc_pair.limits.toml signoff/pending
TOP_SIGNOFF_INPUTS = signoff/ulc_top.toml signoff/ulc_top.limits.toml signoff/ulc_top_bumps.toml signoff/ulc_top_settings.toml \
  signoff/pending
# Besides the builds, a step reads sources: the command's bench, gate-level
# and mutant runs read the RTL, the bench and its data (a revision's from
# its patched copy), and the own steps read their scripts and test cases. A
# change to one of them reruns the steps that read it.
BASE_BENCH_SOURCES = $(REV_SOURCES)
REV_B_BENCH_SOURCES = $(REV_B)/src/patches.txt
REV_C_BENCH_SOURCES = $(REV_C)/src/patches.txt
OWN_SOURCES := $(sort $(wildcard scripts/*.tcl scripts/*.py scripts/*.sh)) flow/scripts/port_registers.tcl $(sort $(shell find tests -type f))
$(eval $(call signoff_step,build-pair,$(PAIR)/final.gds $(PAIR_VIEWS) $(PAIR)/final.v $(PAIR)/scan_chains.txt,true))
$(eval $(call signoff_step,signoff-pair,$(call step,build-pair) $(PAIR_SIGNOFF_INPUTS) designs/ulc_pair.json $(BASE_BENCH_SOURCES),$(call SIGNOFF_RUN,ulc_pair)))
$(eval $(call signoff_step,build-top,$(TOP)/final.gds $(TOP)/final.v $(TOP)/scan_chains.txt,true))
$(eval $(call signoff_step,bumps-check,$(TOP)/4_power.odb scripts/gen_bump_sources.tcl,$(SUB_MAKE) bumps-check))
$(eval $(call signoff_step,signoff-top,$(call step,build-top signoff-pair) $(TOP_SIGNOFF_INPUTS) designs/ulc_top.json $(BASE_BENCH_SOURCES),$(call SIGNOFF_RUN,ulc_top)))
$(eval $(call signoff_step,scan-shift,$(call step,build-pair build-top) $(OWN_SOURCES),$(SUB_MAKE) scan-shift))
$(eval $(call signoff_step,four-state,$(OWN_SOURCES) $(REV_RTL),$(SUB_MAKE) four-state))
$(eval $(call signoff_step,four-state-netlist,$(call step,build-pair build-top) $(OWN_SOURCES),$(SUB_MAKE) four-state-netlist))
$(eval $(call signoff_step,flat-timing,$(call step,signoff-pair signoff-top) $(OWN_SOURCES),$(SUB_MAKE) flat-timing))
$(eval $(call signoff_step,clock-report,$(call step,signoff-pair signoff-top) $(OWN_SOURCES),$(SUB_MAKE) clock-report))
$(eval $(call signoff_step,check-targets,$(call step,signoff-pair signoff-top) $(OWN_SOURCES),$(SUB_MAKE) check-targets))
$(eval $(call signoff_step,bad-inputs,$(call step,signoff-pair signoff-top) $(OWN_SOURCES),$(SUB_MAKE) scripts-bad-inputs sim-bad-inputs))
$(eval $(call signoff_step,window-pairs,$(REV_B)/src/patches.txt $(OWN_SOURCES),$(SUB_MAKE) window-pairs-bad-input))
$(eval $(call signoff_step,restart-burst,$(REV_SOURCES) $(OWN_SOURCES),$(SUB_MAKE) restart-burst-bad-input))
# The revision trees are this step's own prerequisites, and -o keeps its
# make from hashing them again while the window-pairs step does the same.
$(eval $(call signoff_step,reset-sampling,$(REV_B)/src/patches.txt $(REV_C)/src/patches.txt $(REV_RTL) $(OWN_SOURCES),\
  $(SUB_MAKE) reset-sampling reset-sampling-bad-input -o $(REV_B)/src/patches.txt -o $(REV_C)/src/patches.txt))
$(eval $(call signoff_step,build-rev-b,$(REV_B)/ulc_top/final.gds,true))
$(eval $(call signoff_step,signoff-rev-b,$(call step,build-rev-b signoff-pair) signoff/ulc_top_rev_b.toml $(TOP_SIGNOFF_INPUTS) designs/ulc_top_rev_b.json $(REV_B_BENCH_SOURCES),$(call SIGNOFF_RUN,ulc_top_rev_b)))
$(eval $(call signoff_step,build-rev-c-pair,$(REV_C)/ulc_pair/final.gds $(REV_C_PAIR_VIEWS),$(SUB_MAKE) eco-pair-c))
$(eval $(call signoff_step,signoff-rev-c-pair,$(call step,build-rev-c-pair) signoff/ulc_pair_rev_c.toml $(PAIR_SIGNOFF_INPUTS) designs/ulc_pair_rev_c.json $(REV_C_BENCH_SOURCES),$(call SIGNOFF_RUN,ulc_pair_rev_c)))
$(eval $(call signoff_step,build-rev-c-top,$(REV_C)/ulc_top/final.gds,true))
$(eval $(call signoff_step,signoff-rev-c-top,$(call step,build-rev-c-top signoff-rev-c-pair) signoff/ulc_top_rev_c.toml $(TOP_SIGNOFF_INPUTS) designs/ulc_top_rev_c.json $(REV_C_BENCH_SOURCES),$(call SIGNOFF_RUN,ulc_top_rev_c)))
# The command refuses --release with --record ("CI and releases compare
# figures with the record"), so each configuration runs a second time with
# the release bars, against the figures that its recorded run wrote.
SIGNOFF_RELEASE = signoff run signoff/$(1).toml --release -j $(SIGNOFF_THREADS) --out $(SIGNOFF_RUNS)/release/$(1)
$(eval $(call signoff_step,release-pair,$(call step,signoff-pair),$(call SIGNOFF_RELEASE,ulc_pair)))
$(eval $(call signoff_step,release-top,$(call step,signoff-top),$(call SIGNOFF_RELEASE,ulc_top)))
$(eval $(call signoff_step,release-rev-b,$(call step,signoff-rev-b),$(call SIGNOFF_RELEASE,ulc_top_rev_b)))
$(eval $(call signoff_step,release-rev-c-pair,$(call step,signoff-rev-c-pair),$(call SIGNOFF_RELEASE,ulc_pair_rev_c)))
$(eval $(call signoff_step,release-rev-c-top,$(call step,signoff-rev-c-top),$(call SIGNOFF_RELEASE,ulc_top_rev_c)))
$(eval $(call signoff_step,eco-cells,$(call step,build-rev-b build-rev-c-pair build-rev-c-top) $(OWN_SOURCES),$(SUB_MAKE) eco-cells eco-cells-bad-inputs))
$(eval $(call signoff_step,scripts-rev-b,$(call step,signoff-pair signoff-rev-b) $(OWN_SOURCES),$(SUB_MAKE) scripts-rev-b))
$(eval $(call signoff_step,scripts-rev-c,$(call step,signoff-rev-c-pair signoff-rev-c-top) $(OWN_SOURCES),$(SUB_MAKE) scripts-rev-c))
$(eval $(call signoff_step,handoff-base,$(call step,signoff-pair signoff-top),$(SUB_MAKE) handoff-base))
$(eval $(call signoff_step,handoff-rev-b,$(call step,signoff-pair signoff-rev-b),$(SUB_MAKE) handoff-rev-b))
$(eval $(call signoff_step,handoff-rev-c,$(call step,signoff-rev-c-pair signoff-rev-c-top),$(SUB_MAKE) handoff-rev-c))

# The step graph of make signoff read by make -n on an empty folder: every
# file that a step reads has a rule. A file that only a stage's script
# writes, with no rule, stops every step after it in a clean run, while an
# incremental build that already holds the file hides it. The bad input
# makes the partition's views name a file that nothing builds.
GRAPH_DIR = build/signoff_graph
graph_make = rm -rf $(GRAPH_DIR)/empty && mkdir -p $(GRAPH_DIR)/empty && \
  $(MAKE) --no-print-directory -n -k signoff-steps PAIR=$(GRAPH_DIR)/empty/ulc_pair TOP=$(GRAPH_DIR)/empty/ulc_top \
    REV_B=$(GRAPH_DIR)/empty/rev_b REV_C=$(GRAPH_DIR)/empty/rev_c SIGNOFF_RUNS=$(GRAPH_DIR)/empty/signoff \
    SCRIPT_LOGS=$(GRAPH_DIR)/empty/scripts SIM_LOGS=$(GRAPH_DIR)/empty/sim HANDOFF=$(GRAPH_DIR)/empty/handoff \
    SIGNOFF_LOGS=$(GRAPH_DIR)/empty/signoff_steps $(1) > $(GRAPH_DIR)/$(2).log 2>&1
.PHONY: signoff-graph signoff-graph-bad-input
signoff-graph:
	@mkdir -p $(GRAPH_DIR)
	@status=0; $(call graph_make,,graph) || status=$$?; \
	if grep -E 'No rule to make target|\*\*\*' $(GRAPH_DIR)/graph.log; then echo "FAIL: make signoff's steps miss a rule"; exit 1; fi; \
	if test $$status -ne 0; then tail -5 $(GRAPH_DIR)/graph.log; echo "FAIL: make -n stopped ($$status)"; exit 1; fi
	@steps=$$(grep -c '^echo "=== .* started' $(GRAPH_DIR)/graph.log); echo "signoff graph: $$steps of $(words $(SIGNOFF_STEP_NAMES)) steps reachable on an empty build folder"; \
	test $$steps -eq $(words $(SIGNOFF_STEP_NAMES))
signoff-graph-bad-input:
	@mkdir -p $(GRAPH_DIR)
	@if $(call graph_make,PAIR_VIEWS=$(GRAPH_DIR)/empty/ulc_pair/no_rule.lib,graph_bad) && \
	  ! grep -q 'No rule to make target' $(GRAPH_DIR)/graph_bad.log; then \
	  echo "FAIL: the graph check passed a view that nothing builds"; exit 1; fi
	@grep -m1 'No rule to make target' $(GRAPH_DIR)/graph_bad.log
	@echo "signoff graph bad input: fails as it should"

# One make signoff a build folder: a second one would run the same stages
# in the same folders.
SIGNOFF_LOCK ?= build/signoff.lock
.PHONY: signoff signoff-locked signoff-steps signoff-clean
signoff-steps: $(call step,$(SIGNOFF_STEP_NAMES))
signoff-clean:
	rm -rf $(SIGNOFF_LOGS)
signoff:
	@mkdir -p $(dir $(SIGNOFF_LOCK))
	@flock -n -E 75 $(SIGNOFF_LOCK) $(SUB_MAKE) signoff-locked || { status=$$?; \
	  if test $$status -eq 75; then echo "FAIL: another make signoff holds $(SIGNOFF_LOCK)"; fi; exit $$status; }
signoff-locked:
	-$(SUB_MAKE) -k -j $(SIGNOFF_JOBS) signoff-steps
	@passed=0; failed=0; \
	for name in $(SIGNOFF_STEP_NAMES); do \
	  if test -f $(SIGNOFF_LOGS)/$$name.status; then status=pass; \
	  elif test -f $(SIGNOFF_LOGS)/$$name.failed; then status=fail; \
	  else status="not run"; fi; \
	  echo "$$name: $$status"; \
	  if test "$$status" = pass; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
