SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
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

# $(1) level, $(2) build folder, $(3) stage, $(4) script, $(5) input, $(6) more inputs
define stage_rule
$(eval $(call inputs_rule,$(2)/$(3).inputs,$(5) $(4) flow/scripts/setup.tcl \
  flow/scripts/query.tcl flow/$(1)/settings.tcl constraints/$(1).sdc $(6)))
$(2)/$(3).odb: $(2)/$(3).inputs
	LEVEL=$(1) BUILD=$(2) INPUT=$(5) SETTINGS=flow/$(1)/settings.tcl \
	  $(OPENROAD) $(4) 2>&1 | tee $(2)/$(3).log
endef

# Only the netlist is taken from the stock flow: its database step would need
# the partition's views, which the top's synthesis must not wait for. The
# black-boxed partition keeps its elaborated parameters on each instance,
# which OpenROAD cannot read, so they are dropped.
# $(1) level, $(2) build folder, $(3) RTL
define synth_rule
$(eval $(call inputs_rule,$(2)/1_synth.inputs,$(3) flow/$(1)/config.mk constraints/$(1).sdc))
$(2)/1_synth.v: $(2)/1_synth.inputs
	rm -rf $(2)/orfs
	TMPDIR=/tmp $(ORFS) DESIGN_CONFIG=flow/$(1)/config.mk WORK_HOME=$(2)/orfs \
	  FARROW_ORDER=$(FARROW_ORDER) $(2)/orfs/results/asap7/$(1)/base/1_2_yosys.v 2>&1 | tail -n 20
	perl -0pe 's/\bulc_pair #\((?:[^()]|\([^()]*\))*\) /ulc_pair /g' \
	  $(2)/orfs/results/asap7/$(1)/base/1_2_yosys.v > $$@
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

# Views of the placed partition for the top, one corner a session
PAIR_VIEWS := $(PAIR)/ulc_pair.lef $(PAIR)/ulc_pair_slow.lib $(PAIR)/ulc_pair_typical.lib $(PAIR)/ulc_pair_fast.lib
$(eval $(call inputs_rule,$(PAIR)/views.inputs,$(PAIR)/6_place.odb flow/scripts/views.tcl flow/scripts/setup.tcl constraints/ulc_pair.sdc))
$(PAIR_VIEWS) &: $(PAIR)/views.inputs
	for corner in SS TT FF; do \
	  LEVEL=ulc_pair BUILD=$(PAIR) INPUT=$(PAIR)/6_place.odb SETTINGS=flow/ulc_pair/settings.tcl \
	  CORNER=$$corner TIMING_VIEW=1 $(OPENROAD) flow/scripts/views.tcl 2>&1 | tee $(PAIR)/views_$$corner.log; \
	done

# TOP
$(eval $(call synth_rule,ulc_top,$(TOP),$(TOP_RTL)))
$(eval $(call stage_rule,ulc_top,$(TOP),2_floorplan,flow/scripts/floorplan_top.tcl,$(TOP)/1_synth.v,$(PAIR_VIEWS)))
$(eval $(call stage_rule,ulc_top,$(TOP),3_scan,flow/scripts/scan.tcl,$(TOP)/2_floorplan.odb,$(PAIR_VIEWS)))
$(eval $(call stage_rule,ulc_top,$(TOP),4_power,flow/scripts/power_top.tcl,$(TOP)/3_scan.odb,$(PAIR_VIEWS)))
$(eval $(call stage_rule,ulc_top,$(TOP),5_global_place,flow/scripts/global_place.tcl,$(TOP)/4_power.odb,$(PAIR_VIEWS)))
$(eval $(call stage_rule,ulc_top,$(TOP),6_place,flow/scripts/place.tcl,$(TOP)/5_global_place.odb,$(PAIR_VIEWS)))

# TARGETS
.PHONY: synth-pair floorplan-pair scan-pair power-pair global-place-pair place-pair views-pair
synth-pair: $(PAIR)/1_synth.cells.log
floorplan-pair: $(PAIR)/2_floorplan.odb
scan-pair: $(PAIR)/3_scan.odb
power-pair: $(PAIR)/4_power.odb
global-place-pair: $(PAIR)/5_global_place.odb
place-pair: $(PAIR)/6_place.odb
views-pair: $(PAIR_VIEWS)

.PHONY: synth-top floorplan-top scan-top power-top global-place-top place-top
synth-top: $(TOP)/1_synth.v
floorplan-top: $(TOP)/2_floorplan.odb
scan-top: $(TOP)/3_scan.odb
power-top: $(TOP)/4_power.odb
global-place-top: $(TOP)/5_global_place.odb
place-top: $(TOP)/6_place.odb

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

# CONTINUOUS INTEGRATION
# Each step runs even when an earlier one failed, and the last line counts
# them. signoff's --only and --early runs end PARTIAL at best, with exit 0.
CI_STEPS := \
  "signoff run signoff/ulc_top.toml --only lock,design,bench,mutants -j 8 --out build/signoff/ci_top" \
  "signoff run signoff/ulc_pair.toml --only lock,design,bench -j 8 --out build/signoff/ci_pair" \
  "$(MAKE) --no-print-directory ci-flow" \
  "signoff run signoff/ulc_pair.toml --early $(PAIR)/5_global_place.odb -j 8 --out build/signoff/ci_early_pair" \
  "$(MAKE) --no-print-directory synth-top" \
  "signoff run signoff/ulc_top.toml --early $(TOP)/1_synth.v -j 8 --out build/signoff/ci_early_top"

.PHONY: ci
ci:
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if eval "$$step"; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED: $$step"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
