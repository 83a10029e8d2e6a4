# Host table engine build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := lane-place

export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

include tools/flow.mk

# Sources
PACKAGE_RTL := rtl/hte_pkg.sv
COMMON_RTL := $(sort $(wildcard rtl/common/*.sv))
LANE_RTL := rtl/lane/hte_lane_pkg.sv $(filter-out rtl/lane/hte_lane_pkg.sv,$(sort $(wildcard rtl/lane/*.sv)))
TOP_RTL := $(wildcard rtl/top/hte_top_pkg.sv) $(filter-out rtl/top/hte_top_pkg.sv,$(sort $(wildcard rtl/top/*.sv)))
LANE_SOURCES := $(PACKAGE_RTL) $(COMMON_RTL) $(LANE_RTL)
TOP_SOURCES := $(LANE_SOURCES) $(TOP_RTL)

LANE := build/hte_lane
TOP := build/hte
COMMON_FLOW := flow/platform.tcl flow/checks.tcl
SCAN_SWAP := $(wildcard flow/scan/swap.tcl)
SCAN_STITCH := $(wildcard flow/scan/stitch.tcl)

# Content stamps
# $(call stage,OUTPUT,INPUTS,COMMAND) runs COMMAND unless OUTPUT exists and OUTPUT.sha256 holds the digest of
# the inputs' content and of the command line. Dates are never looked at.
define stage
	@mkdir -p $(dir $(1))logs $(dir $(1))reports
	@digest=$$( { sha256sum $(2) | cut -d' ' -f1; echo "$(3)"; } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(1) ] && [ -f $(1).sha256 ] && [ "$$(cat $(1).sha256)" = "$$digest" ]; then \
	  echo "$(1) is up to date"; \
	else \
	  rm -f $(1).sha256; echo "making $(1)"; \
	  $(3); \
	  test -f $(1); echo "$$digest" > $(1).sha256; \
	fi
endef

# Layout stage environment
layout_env = LEVEL=$(1) RESULTS_DIR=$(2) LOG_DIR=$(2)/logs REPORTS_DIR=$(2)/reports

# GDS merge: $(call stream,DEF,TOP,GDS,LOG[,BLOCK_LEFS,BLOCK_GDS])
# The kit's cell layouts are merged in; the SRAM has no layout in the kit and stays a black box.
STREAM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef
STREAM_CELLS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
stream = klayout -zz -r flow/gds.py -rd def=$(1) -rd top=$(2) -rd out=$(3) -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
  -rd lefs=$(subst $(space),$(comma),$(strip $(STREAM_LEFS) $(5))) -rd cells=$(subst $(space),$(comma),$(STREAM_CELLS)) \
  $(if $(6),-rd blocks=$(subst $(space),$(comma),$(6))) -rd black_boxes=fakeram_.* 2>&1 | tee $(4)

.PHONY: lane-synth lane-floorplan lane-pdn lane-gpl lane-place lane-cts lane-route lane-eco lane-final lane-abstract lane-picture lane-signoff
.PHONY: top-synth top-floorplan top-pdn top-gpl top-place top-picture top-cts top-route top-eco top-final top-signoff
.PHONY: eqcheck-lane eqcheck-top early model clean ci
.PHONY: xcheck xcheck-bad check-floorplan-lane check-floorplan-bad scan-shift-lane scan-shift-bad scan-shift-top

# Lane
lane-synth:
	$(call stage,$(LANE)/1_synth.v,$(LANE_SOURCES) constraints/hte_lane.sdc constraints/hte_lane_func.sdc tools/synth.tcl,\
	  $(call synthesize,hte_lane,$(LANE),constraints/hte_lane_func.sdc,$(LANE_SOURCES)))

lane-floorplan: lane-synth
	$(call stage,$(LANE)/2_floorplan.odb,$(LANE)/1_synth.v constraints/hte_lane.sdc constraints/hte_lane_func.sdc $(COMMON_FLOW) flow/hte_lane/floorplan.tcl,\
	  $(call layout_env,hte_lane,$(LANE)) $(call layout,flow/hte_lane/floorplan.tcl,$(LANE)/logs/2_floorplan.log))

lane-pdn: lane-floorplan
	$(call stage,$(LANE)/3_pdn.odb,$(LANE)/2_floorplan.odb $(COMMON_FLOW) flow/hte_lane/pdn.tcl $(SCAN_SWAP),\
	  $(call layout_env,hte_lane,$(LANE)) $(call layout,flow/hte_lane/pdn.tcl,$(LANE)/logs/3_pdn.log))

lane-gpl: lane-pdn
	$(call stage,$(LANE)/4_gpl.odb,$(LANE)/3_pdn.odb flow/hte_lane/settings.tcl constraints/hte_lane.sdc constraints/hte_lane_func.sdc constraints/hte_lane_shift.sdc $(COMMON_FLOW) flow/hte_lane/gpl.tcl $(SCAN_STITCH),\
	  $(call layout_env,hte_lane,$(LANE)) $(call layout,flow/hte_lane/gpl.tcl,$(LANE)/logs/4_gpl.log))

lane-place: lane-gpl
	$(call stage,$(LANE)/5_place.odb,$(LANE)/4_gpl.odb constraints/hte_lane.sdc constraints/hte_lane_func.sdc $(COMMON_FLOW) flow/hte_lane/place.tcl,\
	  $(call layout_env,hte_lane,$(LANE)) $(call layout,flow/hte_lane/place.tcl,$(LANE)/logs/5_place.log))

lane-abstract: lane-final
	$(call stage,$(LANE)/views/hte_lane_ss.lib,$(LANE)/6_final.odb constraints/hte_lane.sdc constraints/hte_lane_func.sdc $(COMMON_FLOW) flow/hte_lane/abstract.tcl,\
	  VIEW_CORNER=ss $(call layout_env,hte_lane,$(LANE)) $(call layout,flow/hte_lane/abstract.tcl,$(LANE)/logs/6_abstract_ss.log))
	$(call stage,$(LANE)/views/hte_lane.lef,$(LANE)/views/hte_lane_cover.lef flow/hte_lane/lef_windows.py,\
	  python3 flow/hte_lane/lef_windows.py $(LANE)/views/hte_lane_cover.lef $(LANE)/views/hte_lane.lef M5)
	$(call stage,$(LANE)/views/hte_lane_tt.lib,$(LANE)/6_final.odb constraints/hte_lane.sdc constraints/hte_lane_func.sdc $(COMMON_FLOW) flow/hte_lane/abstract.tcl,\
	  VIEW_CORNER=tt $(call layout_env,hte_lane,$(LANE)) $(call layout,flow/hte_lane/abstract.tcl,$(LANE)/logs/6_abstract_tt.log))
	$(call stage,$(LANE)/views/hte_lane_ff.lib,$(LANE)/6_final.odb constraints/hte_lane.sdc constraints/hte_lane_func.sdc $(COMMON_FLOW) flow/hte_lane/abstract.tcl,\
	  VIEW_CORNER=ff $(call layout_env,hte_lane,$(LANE)) $(call layout,flow/hte_lane/abstract.tcl,$(LANE)/logs/6_abstract_ff.log))

lane-cts: lane-place
	$(call stage,$(LANE)/5_1_cts.odb,$(LANE)/5_place.odb flow/hte_lane/settings.tcl constraints/hte_lane.sdc constraints/hte_lane_func.sdc constraints/hte_lane_shift.sdc $(COMMON_FLOW) flow/hte_lane/cts.tcl,\
	  $(call layout_env,hte_lane,$(LANE)) $(call layout,flow/hte_lane/cts.tcl,$(LANE)/logs/5_1_cts.log))

lane-route: lane-cts
	$(call stage,$(LANE)/5_3_route.odb,$(LANE)/5_1_cts.odb flow/hte_lane/settings.tcl constraints/hte_lane.sdc constraints/hte_lane_func.sdc constraints/hte_lane_shift.sdc $(COMMON_FLOW) flow/hte_lane/route.tcl,\
	  $(call layout_env,hte_lane,$(LANE)) $(call layout,flow/hte_lane/route.tcl,$(LANE)/logs/5_3_route.log))

# Mend the last hold misses of the lane's sign-off in place (flow/hte_lane/eco.tcl)
lane-eco: lane-route
	$(call stage,$(LANE)/5_4_eco.odb,$(LANE)/5_3_route.odb constraints/hte_lane.sdc constraints/hte_lane_func.sdc constraints/hte_lane_shift.sdc $(COMMON_FLOW) flow/hte_lane/eco.tcl flow/hte_lane/eco_swaps.tcl,\
	  $(call layout_env,hte_lane,$(LANE)) $(call layout,flow/hte_lane/eco.tcl,$(LANE)/logs/5_4_eco.log))

lane-final: lane-eco
	$(call stage,$(LANE)/6_final.odb,$(LANE)/5_4_eco.odb flow/hte_lane/settings.tcl constraints/hte_lane.sdc constraints/hte_lane_func.sdc constraints/hte_lane_shift.sdc $(COMMON_FLOW) flow/hte_lane/finish.tcl,\
	  $(call layout_env,hte_lane,$(LANE)) $(call layout,flow/hte_lane/finish.tcl,$(LANE)/logs/6_final.log))
	$(call stage,$(LANE)/6_final.gds,$(LANE)/6_final.def flow/gds.py,\
	  $(call stream,$(LANE)/6_final.def,hte_lane,$(LANE)/6_final.gds,$(LANE)/logs/6_final_gds.log))
	$(call picture,$(LANE)/6_final.def,$(LANE)/reports/6_final.png,0.15)

# Sign-off of the routed lane, the whole run
lane-signoff: lane-final lane-abstract
	signoff run signoff/hte_lane.toml --out build/signoff/hte_lane

# Pictures
picture = PICTURE_DEF=$(1) PICTURE_PNG=$(abspath $(2)) PICTURE_RESOLUTION=$(3) $(4) QT_QPA_PLATFORM=offscreen \
  openroad -no_splash -exit flow/picture.tcl > $(dir $(2))picture.log 2>&1

lane-picture: lane-place
	$(call picture,$(LANE)/5_place.def,$(LANE)/reports/5_place.png,0.15)

# Equivalence of the lane's last CI netlist
eqcheck-lane: lane-gpl
	$(call equivalence,hte_lane,$(LANE)/4_gpl.v,$(LANE)/synth_stages,$(LANE)/eqcheck,$(LANE_SOURCES))

# Equivalence of the top's stitched netlist, the lanes compared at their pins
# tests/eqcheck_top_bad.sh points both variables at a damaged copy and a folder of its own.
EQCHECK_TOP_NETLIST = $(TOP)/4_gpl.v
EQCHECK_TOP_DIR = $(TOP)/eqcheck
eqcheck-top: top-gpl
	$(call equivalence,hte,$(EQCHECK_TOP_NETLIST),$(TOP)/synth_stages,$(EQCHECK_TOP_DIR),$(TOP_SOURCES),hte_lane,$(LANE)/views/hte_lane_ss.lib)

# Top
top-synth: lane-abstract
	$(call stage,$(TOP)/1_synth.v,$(TOP_SOURCES) constraints/hte.sdc constraints/hte_func.sdc constraints/hte_scan.sdc constraints/hte_scan_func.sdc tools/synth.tcl $(wildcard $(LANE)/views/hte_lane_ss.lib),\
	  $(call synthesize,hte,$(TOP),constraints/hte_func.sdc,$(TOP_SOURCES)))

top-floorplan: top-synth
	$(call stage,$(TOP)/2_floorplan.odb,$(TOP)/1_synth.v $(LANE)/views/hte_lane.lef $(LANE)/views/hte_lane_ss.lib constraints/hte.sdc constraints/hte_func.sdc constraints/hte_scan.sdc constraints/hte_scan_func.sdc $(COMMON_FLOW) flow/hte/floorplan.tcl,\
	  $(call layout_env,hte,$(TOP)) $(call layout,flow/hte/floorplan.tcl,$(TOP)/logs/2_floorplan.log))

top-pdn: top-floorplan
	$(call stage,$(TOP)/3_pdn.odb,$(TOP)/2_floorplan.odb $(LANE)/views/hte_lane.lef $(COMMON_FLOW) flow/hte/pdn.tcl $(SCAN_SWAP),\
	  $(call layout_env,hte,$(TOP)) $(call layout,flow/hte/pdn.tcl,$(TOP)/logs/3_pdn.log))
	@cmp -s $(TOP)/power_sources.toml signoff/hte_power_sources.toml || \
	  { cp $(TOP)/power_sources.toml signoff/hte_power_sources.toml; echo "signoff/hte_power_sources.toml regenerated: commit it"; }

top-gpl: top-pdn
	$(call stage,$(TOP)/4_gpl.odb,$(TOP)/3_pdn.odb flow/hte/settings.tcl $(LANE)/views/hte_lane.lef $(LANE)/views/hte_lane_ss.lib $(LANE)/views/hte_lane_ff.lib constraints/hte.sdc constraints/hte_func.sdc constraints/hte_scan.sdc constraints/hte_scan_func.sdc constraints/hte_shift.sdc $(COMMON_FLOW) flow/hte/gpl.tcl flow/hte/lane_clocks.tcl $(LANE)/views/hte_lane_ss.arrival $(LANE)/views/hte_lane_ff.arrival $(SCAN_STITCH),\
	  $(call layout_env,hte,$(TOP)) $(call layout,flow/hte/gpl.tcl,$(TOP)/logs/4_gpl.log))

top-place: top-gpl
	$(call stage,$(TOP)/5_place.odb,$(TOP)/4_gpl.odb $(LANE)/views/hte_lane.lef $(LANE)/views/hte_lane_ss.lib $(LANE)/views/hte_lane_ff.lib constraints/hte.sdc constraints/hte_func.sdc constraints/hte_scan.sdc constraints/hte_scan_func.sdc $(COMMON_FLOW) flow/hte/place.tcl flow/hte/lane_clocks.tcl $(LANE)/views/hte_lane_ss.arrival $(LANE)/views/hte_lane_ff.arrival,\
	  $(call layout_env,hte,$(TOP)) $(call layout,flow/hte/place.tcl,$(TOP)/logs/5_place.log))

top-picture: top-place
	$(call picture,$(TOP)/5_place.def,$(TOP)/reports/5_place.png,0.6,PICTURE_LEF=$(LANE)/views/hte_lane.lef)
	$(call picture,$(TOP)/5_place.def,$(TOP)/reports/5_place_west.png,0.12,PICTURE_LEF=$(LANE)/views/hte_lane.lef PICTURE_AREA="0 0 300 140")

top-cts: top-place
	$(call stage,$(TOP)/5_1_cts.odb,$(TOP)/5_place.odb flow/hte/settings.tcl $(LANE)/views/hte_lane.lef $(LANE)/views/hte_lane_ss.lib $(LANE)/views/hte_lane_ff.lib $(LANE)/views/hte_lane_ss.arrival $(LANE)/views/hte_lane_ff.arrival constraints/hte.sdc constraints/hte_func.sdc constraints/hte_scan.sdc constraints/hte_scan_func.sdc constraints/hte_shift.sdc $(COMMON_FLOW) flow/hte/cts.tcl,\
	  $(call layout_env,hte,$(TOP)) $(call layout,flow/hte/cts.tcl,$(TOP)/logs/5_1_cts.log))

top-route: top-cts
	$(call stage,$(TOP)/5_3_route.odb,$(TOP)/5_1_cts.odb flow/hte/settings.tcl $(LANE)/views/hte_lane.lef $(LANE)/views/hte_lane_ss.lib $(LANE)/views/hte_lane_ff.lib constraints/hte.sdc constraints/hte_func.sdc constraints/hte_scan.sdc constraints/hte_scan_func.sdc constraints/hte_shift.sdc $(COMMON_FLOW) flow/hte/route.tcl,\
	  $(call layout_env,hte,$(TOP)) $(call layout,flow/hte/route.tcl,$(TOP)/logs/5_3_route.log))

# The lanes' routed GDS goes into the top's.
# Mend the last misses of the top's sign-off on the routed layout (flow/hte/eco.tcl)
top-eco: top-route
	$(call stage,$(TOP)/5_4_eco.odb,$(TOP)/5_3_route.odb flow/hte/settings.tcl $(LANE)/views/hte_lane.lef $(LANE)/views/hte_lane_ss.lib $(LANE)/views/hte_lane_ff.lib constraints/hte.sdc constraints/hte_func.sdc constraints/hte_scan.sdc constraints/hte_scan_func.sdc constraints/hte_shift.sdc $(COMMON_FLOW) flow/hte/eco.tcl flow/hte/eco_fixes.tcl,\
	  $(call layout_env,hte,$(TOP)) $(call layout,flow/hte/eco.tcl,$(TOP)/logs/5_4_eco.log))

top-final: top-eco
	$(call stage,$(TOP)/6_final.odb,$(TOP)/5_4_eco.odb flow/hte/settings.tcl $(LANE)/views/hte_lane.lef $(LANE)/views/hte_lane_ss.lib $(LANE)/views/hte_lane_ff.lib constraints/hte.sdc constraints/hte_func.sdc constraints/hte_scan.sdc constraints/hte_scan_func.sdc constraints/hte_shift.sdc $(COMMON_FLOW) flow/hte/finish.tcl,\
	  $(call layout_env,hte,$(TOP)) $(call layout,flow/hte/finish.tcl,$(TOP)/logs/6_final.log))
	$(call stage,$(TOP)/6_final.gds,$(TOP)/6_final.def $(LANE)/6_final.gds $(LANE)/views/hte_lane.lef flow/gds.py,\
	  $(call stream,$(TOP)/6_final.def,hte,$(TOP)/6_final.gds,$(TOP)/logs/6_final_gds.log,$(LANE)/views/hte_lane.lef,$(LANE)/6_final.gds))
	$(call picture,$(TOP)/6_final.def,$(TOP)/reports/6_final.png,0.6,PICTURE_LEF=$(LANE)/views/hte_lane.lef)

# Sign-off of the routed top, the whole run, after the lane's
top-signoff: top-final
	signoff run signoff/hte.toml --out build/signoff/hte

# Early sign-off of both levels
# The lane is judged on its latest placed layout, the top on its placed layout once it exists and on its
# synthesized netlist before that.
LANE_EARLY = $(firstword $(wildcard $(LANE)/5_place.def) $(LANE)/4_gpl.def)
TOP_EARLY = $(firstword $(wildcard $(TOP)/5_place.def) $(TOP)/1_synth.v)

# Early sign-off for CI
# CI places the lane only to global placement, so the top is synthesized here without waiting for the
# lane's routed views, and the lane is judged on its globally placed layout.
TOP_CI := build/hte_ci

top-synth-ci:
	$(call stage,$(TOP_CI)/1_synth.v,$(TOP_SOURCES) constraints/hte.sdc constraints/hte_func.sdc constraints/hte_scan.sdc constraints/hte_scan_func.sdc tools/synth.tcl,\
	  $(call synthesize,hte,$(TOP_CI),constraints/hte_func.sdc,$(TOP_SOURCES)))

early-ci: lane-gpl top-synth-ci
	signoff run signoff/hte_lane.toml --early $(LANE)/4_gpl.def --out build/signoff/early_ci_hte_lane
	signoff run signoff/hte.toml --early $(TOP_CI)/1_synth.v --out build/signoff/early_ci_hte

early: lane-gpl top-synth
	signoff run signoff/hte_lane.toml --early $(LANE_EARLY)
	signoff run signoff/hte.toml --early $(TOP_EARLY)

model:
	$(MAKE) -C models

# Own checks
BUCKET_WORDS := $(shell sed -n 's/.*parameter int BUCKET_WORDS = \([0-9]*\);.*/\1/p' rtl/hte_pkg.sv)

xcheck:
	scripts/xcheck/run_xcheck.sh hte_lane hte

xcheck-bad:
	tests/xcheck_bad.sh

check-floorplan-lane: lane-gpl
	CHECK_MACROS=$$((2 * $(BUCKET_WORDS))) CHECK_DESIGN=$(LANE)/4_gpl.def CHECK_SETTINGS=flow/hte_lane/settings.tcl CHECK_SCAN_REPORT=$(LANE)/scan_chains.txt \
	  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

check-floorplan-bad: lane-gpl
	CHECK_MACROS=$$((2 * $(BUCKET_WORDS))) tests/check_floorplan_bad.sh $(LANE)/4_gpl.def flow/hte_lane/settings.tcl $(LANE)/scan_chains.txt

scan-shift-lane: lane-gpl
	scripts/scan_shift/run_scan_shift.sh hte_lane

scan-shift-bad: lane-gpl
	tests/scan_shift_bad.sh

scan-shift-top: top-place
	scripts/scan_shift/run_scan_shift.sh hte

# Continuous integration
ci:
	scripts/ci.sh

clean:
	rm -rf $(LANE) $(TOP)

# Own checks of the routed levels
# Flat timing and the power ratio read the netlists and parasitics of the whole sign-off runs, so those
# come first, and ir-drop reads the virus power that power-ratio leaves.
.PHONY: check-floorplan-top check-floorplan-top-bad flat-timing power-ratio ir-drop vt-share signoff

check-floorplan-top: top-place
	scripts/check_strip/run_check_strip.sh

check-floorplan-top-bad: top-place
	tests/check_strip_bad.sh

flat-timing: lane-final top-final
	scripts/flat_timing/run_flat_timing.sh final

power-ratio: lane-final top-final
	scripts/power_ratio/run_power_ratio.sh final

ir-drop: lane-final top-final
	scripts/ir_drop/run_ir_drop.sh final

vt-share: lane-final top-final
	scripts/vt_share/run_vt_share.sh final

# Band and clock reports of the top
# The band count gives the nets across the west block's edge and each channel, by class, and the tracks
# that the supply grid leaves free in the band. The clock report gives every clock gate's group and
# region at SS and FF, and fails where registers that exchange data are clocked over 30 ps apart.
.PHONY: band-count band-count-bad clock-groups clock-groups-bad

band-count: top-cts
	scripts/band_count/run_band_count.sh $(TOP)/5_1_cts.def

band-count-bad: lane-abstract
	tests/band_count_bad.sh

clock-groups: top-cts
	scripts/clock_groups/run_clock_groups.sh hte $(TOP)/5_1_cts.def

clock-groups-bad: lane-cts
	tests/clock_groups_bad.sh $(LANE)/5_1_cts.def

# The request and result ports stand on the lanes' pins with no wire or cell of the top between. The check
# confirms that each such port overlaps its lane pin and that the lane buffers that pin itself.
.PHONY: abutted-ports abutted-ports-bad

abutted-ports: top-final
	python3 scripts/abutted_ports/abutted_ports.py $(TOP)/6_final.def $(LANE)/views/hte_lane.lef $(LANE)/6_final.v

abutted-ports-bad:
	tests/abutted_ports_bad.sh

# Sign-off from a clean checkout
# Release 1.2: release 1.0's levels are built to GDS, the ECOs are applied to its lane and its top, and
# scripts/signoff.sh runs the ECO'd lane's sign-off, the ECO'd top's, the own checks on the ECO'd data and
# the comparison of the rebuilt release 1.0 with its hand-off manifest, each step even after a failure.
# signoff-1.0 signs off release 1.0's own levels instead. SIGNOFF_LANE_FLAGS and SIGNOFF_TOP_FLAGS pass options such as --release to
# each level's run.
SIGNOFF_LANE_FLAGS ?=
SIGNOFF_TOP_FLAGS ?=
.PHONY: signoff-1.0 xcheck-eco
signoff: lane-final lane-abstract top-final eco-lane-abstract eco-final
	SIGNOFF_RELEASE=1.2 SIGNOFF_LANE_FLAGS="$(SIGNOFF_LANE_FLAGS)" SIGNOFF_TOP_FLAGS="$(SIGNOFF_TOP_FLAGS)" scripts/signoff.sh

signoff-1.0: lane-final lane-abstract top-final
	SIGNOFF_RELEASE=1.0 SIGNOFF_LANE_FLAGS="$(SIGNOFF_LANE_FLAGS)" SIGNOFF_TOP_FLAGS="$(SIGNOFF_TOP_FLAGS)" scripts/signoff.sh

xcheck-eco: eco-sources
	SOURCE_DIR=$(ECO_SRC) scripts/xcheck/run_xcheck.sh hte_lane hte

# Hand-off views
include scripts/handoff/handoff.mk

# Functional ECOs of both levels
# The patches in eco/ go onto a copy of the released RTL and testbench, which is synthesized. Only the
# registers that eco/lane_registers.txt and eco/registers.txt list may differ from release 1.0, and the
# released lane's and top's routed databases then take their new cones (flow/hte_eco/). The ECO'd top is
# placed with the ECO'd lane's views. Release 1.0's own targets are left as they are.
.PHONY: eco-synth-ci early-eco-ci eco-equiv eco-sources eco-synth eco-registers eco-cones eco-margins eco-edit eco-route eco-final eco-signoff eco-picture
ECO := build/hte_eco
ECO_SRC := build/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_TOP_SOURCES := $(addprefix $(ECO_SRC)/,$(TOP_SOURCES))
ECO_LANE_SOURCES := $(addprefix $(ECO_SRC)/,$(LANE_SOURCES))
LANE_ECO := build/hte_lane_eco
ECO_VIEWS := $(LANE_ECO)/views
ECO_LAYOUT_INPUTS := flow/hte/settings.tcl $(ECO_VIEWS)/hte_lane.lef $(ECO_VIEWS)/hte_lane_ss.lib $(ECO_VIEWS)/hte_lane_ff.lib \
  constraints/hte.sdc constraints/hte_func.sdc constraints/hte_scan.sdc constraints/hte_scan_func.sdc constraints/hte_shift.sdc $(COMMON_FLOW)
LANE_ECO_LAYOUT_INPUTS := flow/hte_lane/settings.tcl constraints/hte_lane.sdc constraints/hte_lane_func.sdc constraints/hte_lane_shift.sdc $(COMMON_FLOW)
CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeram_256x128.lef
CELL_LIBERTY := $(filter-out %fakeram_256x128.lib,$(SLOW_LIBS))
LANE_ECO_ENV := ECO_TOP=hte_lane ECO_CLOCKS="'clk'"
TOP_ECO_ENV := LANE_VIEWS=$(ECO_VIEWS) SHIFT_AT_FUNC_SDC=$(TOP)/hte_shift_at_func_period.sdc

# The lane's ECO, from its patched sources to its views
.PHONY: eco-lane-synth eco-lane-registers eco-lane-cones eco-lane-edit eco-lane-equiv eco-lane-route eco-lane-final eco-lane-abstract

eco-lane-synth: eco-sources
	$(call stage,$(LANE_ECO)/1_synth.v,$(ECO_LANE_SOURCES) constraints/hte_lane.sdc constraints/hte_lane_func.sdc tools/synth.tcl,\
	  $(call synthesize,hte_lane,$(LANE_ECO),constraints/hte_lane_func.sdc,$(ECO_LANE_SOURCES)))

eco-lane-registers: eco-lane-synth lane-synth
	$(call stage,$(LANE_ECO)/registers/passed,$(LANE)/1_synth.v $(LANE_ECO)/1_synth.v eco/lane_registers.txt scripts/eco/cut_registers.py tools/register_check.sh tools/eqcheck/registers.yaml,\
	  $(LANE_ECO_ENV) tools/register_check.sh $(LANE)/1_synth.v $(LANE_ECO)/1_synth.v eco/lane_registers.txt $(LANE_ECO)/registers $(SLOW_LIBS))

eco-lane-cones: eco-lane-registers lane-final
	$(call stage,$(LANE_ECO)/eco_cones.tcl,$(LANE_ECO)/registers/passed $(LANE_ECO)/1_synth.v $(LANE)/6_final.v eco/lane_registers.txt scripts/eco/cones.py scripts/eco/match_miter.py scripts/eco/match_cones.sh tools/match_check.sh tools/eqcheck/match.yaml,\
	  $(LANE_ECO_ENV) scripts/eco/match_cones.sh eco/lane_registers.txt $(LANE_ECO)/1_synth.v $(LANE)/6_final.v $(LANE_ECO)/eco_cones.tcl $(LANE_ECO)/matching \
	    -- --top hte_lane $(addprefix --lef ,$(CELL_LEFS)) $(addprefix --liberty ,$(CELL_LIBERTY)) -- $(SLOW_LIBS) | tee $(LANE_ECO)/logs/eco_cones.log)

eco-lane-edit: eco-lane-cones
	$(call stage,$(LANE_ECO)/7_1_edit.odb,$(LANE)/6_final.odb $(LANE_ECO)/eco_cones.tcl $(LANE_ECO_LAYOUT_INPUTS) flow/hte_eco/edit.tcl,\
	  ECO_START=$(LANE)/6_final.odb $(call layout_env,hte_lane,$(LANE_ECO)) $(call layout,flow/hte_eco/edit.tcl,$(LANE_ECO)/logs/7_1_edit.log))

eco-lane-equiv: eco-lane-edit
	$(call stage,$(LANE_ECO)/equiv/passed,$(LANE_ECO)/7_1_edit.odb $(LANE_ECO)/1_synth.v tools/netlist_equiv.sh tools/eqcheck/netlist.yaml scripts/eco/drop_port.py,\
	  $(LANE_ECO_ENV) tools/netlist_equiv.sh $(LANE_ECO)/1_synth.v $(LANE_ECO)/7_1_edit.v $(LANE_ECO)/equiv $(SLOW_LIBS))

eco-lane-route: eco-lane-equiv
	$(call stage,$(LANE_ECO)/7_2_route.odb,$(LANE_ECO)/equiv/passed $(LANE_ECO)/7_1_edit.odb $(LANE_ECO_LAYOUT_INPUTS) flow/hte_eco/route.tcl,\
	  $(call layout_env,hte_lane,$(LANE_ECO)) $(call layout,flow/hte_eco/route.tcl,$(LANE_ECO)/logs/7_2_route.log))

eco-lane-final: eco-lane-route
	$(call stage,$(LANE_ECO)/7_final.odb,$(LANE_ECO)/7_2_route.odb $(LANE_ECO_LAYOUT_INPUTS) flow/hte_eco/finish.tcl,\
	  $(call layout_env,hte_lane,$(LANE_ECO)) $(call layout,flow/hte_eco/finish.tcl,$(LANE_ECO)/logs/7_final.log))
	$(call stage,$(LANE_ECO)/7_final.gds,$(LANE_ECO)/7_final.def flow/gds.py,\
	  $(call stream,$(LANE_ECO)/7_final.def,hte_lane,$(LANE_ECO)/7_final.gds,$(LANE_ECO)/logs/7_final_gds.log))
	@python3 scripts/eco/frozen_toml.py hte_lane eco/lane_registers.txt $(LANE_ECO)/reports/eco_removed.txt $(LANE_ECO)/hte_lane_eco_frozen.toml
	@cmp -s $(LANE_ECO)/hte_lane_eco_frozen.toml signoff/hte_lane_eco_frozen.toml || \
	  { cp $(LANE_ECO)/hte_lane_eco_frozen.toml signoff/hte_lane_eco_frozen.toml; echo "signoff/hte_lane_eco_frozen.toml regenerated: commit it"; }
	$(call picture,$(LANE_ECO)/7_final.def,$(LANE_ECO)/reports/7_final.png,0.15)

eco-lane-abstract: eco-lane-final
	$(call stage,$(ECO_VIEWS)/hte_lane_ss.lib,$(LANE_ECO)/7_final.odb constraints/hte_lane.sdc constraints/hte_lane_func.sdc $(COMMON_FLOW) flow/hte_lane/abstract.tcl,\
	  VIEW_CORNER=ss VIEW_SOURCE=$(LANE_ECO)/7_final.odb $(call layout_env,hte_lane,$(LANE_ECO)) $(call layout,flow/hte_lane/abstract.tcl,$(LANE_ECO)/logs/7_abstract_ss.log))
	$(call stage,$(ECO_VIEWS)/hte_lane.lef,$(ECO_VIEWS)/hte_lane_cover.lef flow/hte_lane/lef_windows.py,\
	  python3 flow/hte_lane/lef_windows.py $(ECO_VIEWS)/hte_lane_cover.lef $(ECO_VIEWS)/hte_lane.lef M5)
	$(call stage,$(ECO_VIEWS)/hte_lane_tt.lib,$(LANE_ECO)/7_final.odb constraints/hte_lane.sdc constraints/hte_lane_func.sdc $(COMMON_FLOW) flow/hte_lane/abstract.tcl,\
	  VIEW_CORNER=tt VIEW_SOURCE=$(LANE_ECO)/7_final.odb $(call layout_env,hte_lane,$(LANE_ECO)) $(call layout,flow/hte_lane/abstract.tcl,$(LANE_ECO)/logs/7_abstract_tt.log))
	$(call stage,$(ECO_VIEWS)/hte_lane_ff.lib,$(LANE_ECO)/7_final.odb constraints/hte_lane.sdc constraints/hte_lane_func.sdc $(COMMON_FLOW) flow/hte_lane/abstract.tcl,\
	  VIEW_CORNER=ff VIEW_SOURCE=$(LANE_ECO)/7_final.odb $(call layout_env,hte_lane,$(LANE_ECO)) $(call layout,flow/hte_lane/abstract.tcl,$(LANE_ECO)/logs/7_abstract_ff.log))

# The top's ECO

eco-sources:
	$(call stage,$(ECO_SRC)/patched.txt,$(TOP_SOURCES) $(sort $(wildcard tb/*.sv tb/models/*.sv)) $(ECO_PATCHES) scripts/eco/apply_patches.sh,\
	  scripts/eco/apply_patches.sh $(ECO_SRC) $(ECO_PATCHES))

# Synthesis reads the released lane's view: the lane's ECO keeps its pins and functions.
eco-synth: eco-sources lane-abstract
	$(call stage,$(ECO)/1_synth.v,$(ECO_TOP_SOURCES) constraints/hte.sdc constraints/hte_func.sdc constraints/hte_scan.sdc constraints/hte_scan_func.sdc tools/synth.tcl $(LANE)/views/hte_lane_ss.lib,\
	  $(call synthesize,hte,$(ECO),constraints/hte_func.sdc,$(ECO_TOP_SOURCES)))

# Stop unless only the listed registers changed
eco-registers: eco-synth top-synth
	$(call stage,$(ECO)/registers/passed,$(TOP)/1_synth.v $(ECO)/1_synth.v eco/registers.txt scripts/eco/cut_registers.py tools/eqcheck/registers.yaml,\
	  $(call register_check,$(TOP)/1_synth.v,$(ECO)/1_synth.v,eco/registers.txt,$(ECO)/registers))

# Reuse released nets of the same function, each proved so
eco-cones: eco-registers top-final
	$(call stage,$(ECO)/eco_cones.tcl,$(ECO)/registers/passed $(ECO)/1_synth.v $(TOP)/6_final.v $(LANE)/views/hte_lane.lef eco/registers.txt scripts/eco/cones.py scripts/eco/match_miter.py scripts/eco/match_cones.sh tools/match_check.sh tools/eqcheck/match.yaml,\
	  scripts/eco/match_cones.sh eco/registers.txt $(ECO)/1_synth.v $(TOP)/6_final.v $(ECO)/eco_cones.tcl $(ECO)/matching \
	    -- $(addprefix --lef ,$(CELL_LEFS) $(LANE)/views/hte_lane.lef) $(addprefix --liberty ,$(CELL_LIBERTY)) \
	    -- $(LANE)/views/hte_lane_ss.lib $(SLOW_LIBS) | tee $(ECO)/logs/eco_cones.log)

# The edit on, the top reads the ECO'd lane's views.
# The released clock branches' margins decide which of them take the new registers' leaves.
eco-margins: top-final eco-lane-abstract
	$(call stage,$(ECO)/clock_margins.txt,$(TOP)/6_final.odb $(ECO_LAYOUT_INPUTS) flow/hte_eco/margins.tcl,\
	  ECO_START=$(TOP)/6_final.odb $(TOP_ECO_ENV) $(call layout_env,hte,$(ECO)) $(call layout,flow/hte_eco/margins.tcl,$(ECO)/logs/7_0_margins.log))

eco-edit: eco-cones eco-lane-abstract eco-margins
	$(call stage,$(ECO)/7_1_edit.odb,$(TOP)/6_final.odb $(ECO)/eco_cones.tcl $(ECO)/clock_margins.txt $(ECO_LAYOUT_INPUTS) flow/hte_eco/edit.tcl,\
	  ECO_START=$(TOP)/6_final.odb ECO_CLOCK_MARGINS=$(ECO)/clock_margins.txt $(TOP_ECO_ENV) \
	    $(call layout_env,hte,$(ECO)) $(call layout,flow/hte_eco/edit.tcl,$(ECO)/logs/7_1_edit.log))

# Stop unless the edited netlist is equal to the synthesized one
eco-equiv: eco-edit
	$(call stage,$(ECO)/equiv/passed,$(ECO)/7_1_edit.odb $(ECO)/1_synth.v tools/netlist_equiv.sh tools/eqcheck/netlist.yaml scripts/eco/drop_port.py,\
	  tools/netlist_equiv.sh $(ECO)/1_synth.v $(ECO)/7_1_edit.v $(ECO)/equiv $(ECO_VIEWS)/hte_lane_ss.lib $(SLOW_LIBS))

eco-route: eco-equiv
	$(call stage,$(ECO)/7_2_route.odb,$(ECO)/equiv/passed $(ECO)/7_1_edit.odb $(TOP)/hte_shift_at_func_period.sdc $(ECO_LAYOUT_INPUTS) flow/hte_eco/route.tcl,\
	  $(TOP_ECO_ENV) $(call layout_env,hte,$(ECO)) $(call layout,flow/hte_eco/route.tcl,$(ECO)/logs/7_2_route.log))

eco-final: eco-route
	$(call stage,$(ECO)/7_final.odb,$(ECO)/7_2_route.odb $(ECO_LAYOUT_INPUTS) flow/hte_eco/finish.tcl,\
	  $(TOP_ECO_ENV) $(call layout_env,hte,$(ECO)) $(call layout,flow/hte_eco/finish.tcl,$(ECO)/logs/7_final.log))
	$(call stage,$(ECO)/7_final.gds,$(ECO)/7_final.def $(LANE_ECO)/7_final.gds $(ECO_VIEWS)/hte_lane.lef flow/gds.py,\
	  $(call stream,$(ECO)/7_final.def,hte,$(ECO)/7_final.gds,$(ECO)/logs/7_final_gds.log,$(ECO_VIEWS)/hte_lane.lef,$(LANE_ECO)/7_final.gds))
	@python3 scripts/eco/frozen_toml.py hte eco/registers.txt $(ECO)/reports/eco_removed.txt $(ECO)/hte_eco_frozen.toml
	@cmp -s $(ECO)/hte_eco_frozen.toml signoff/hte_eco_frozen.toml || \
	  { cp $(ECO)/hte_eco_frozen.toml signoff/hte_eco_frozen.toml; echo "signoff/hte_eco_frozen.toml regenerated: commit it"; }
	$(call picture,$(ECO)/7_final.def,$(ECO)/reports/7_final.png,0.6,PICTURE_LEF=$(ECO_VIEWS)/hte_lane.lef)
	$(call picture,$(ECO)/7_final.def,$(ECO)/reports/7_final_west.png,0.12,PICTURE_LEF=$(ECO_VIEWS)/hte_lane.lef PICTURE_AREA="0 0 300 140")

# Sign-off of the ECO'd top, the whole run
eco-signoff: eco-final
	signoff run signoff/hte_eco.toml --out build/signoff/hte_eco

# Sign-off of the ECO'd lane, the whole run
.PHONY: eco-lane-signoff
eco-lane-signoff: eco-lane-abstract
	signoff run signoff/hte_lane_eco.toml --out build/signoff/hte_lane_eco

# Early sign-off of the patched top for CI, on its synthesized netlist without the lane's views
ECO_CI := build/hte_eco_ci

eco-synth-ci: eco-sources
	$(call stage,$(ECO_CI)/1_synth.v,$(ECO_TOP_SOURCES) constraints/hte.sdc constraints/hte_func.sdc constraints/hte_scan.sdc constraints/hte_scan_func.sdc tools/synth.tcl,\
	  $(call synthesize,hte,$(ECO_CI),constraints/hte_func.sdc,$(ECO_TOP_SOURCES)))

early-eco-ci: eco-synth-ci
	signoff run signoff/hte_eco.toml --early $(ECO_CI)/1_synth.v --out build/signoff/early_ci_hte_eco

# Early sign-off of the patched lane for CI, on its synthesized netlist
.PHONY: early-lane-eco-ci
early-lane-eco-ci: eco-lane-synth
	signoff run signoff/hte_lane_eco.toml --early $(LANE_ECO)/1_synth.v --out build/signoff/early_ci_hte_lane_eco
