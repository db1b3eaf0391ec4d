# Rubellite-TPE: synthesis to the filled GDS, its checks and sign-off. Tool commands are in tools/.

SHELL   := /bin/bash
TOP      = rubellite_tpe
BUILD   ?= build/flow
THREADS ?= 8
MACROS   = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist

# RTL in the order that the design description lists it
RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || ls rtl/*.sv)

include tools/tools.mk

# The equivalence checker refuses paths through the build link
EQUIV_DIR := $(shell mkdir -p $(BUILD) && cd $(BUILD) && pwd -P)/equiv

.PHONY: all synth floorplan place early check-floorplan equiv route-probe picture clean \
	ci model-tests bench check-macro-inputs reset-check scan-shift cts route trim final signoff \
	eco-source eco-synth eco eco-checks views update-views final-rc extract-rc check-views check-views-faults \
	check-utilization check-clock-skew check-decap check-spares check-rails check-macro-clocks check-xor project-checks \
	power-monitor power-windows power-breakdown drc-extra

all: place early check-floorplan equiv

# A stage runs again only when the hash of its input files and settings differs from the one it
# last finished with, or an output is missing. Dates are not used, since the checkout is laid anew
# each session while the build folder may survive. $(1) stage, $(2) input files, $(3) settings,
# $(4) command, $(5) outputs.
define stage
	@mkdir -p $(BUILD)/$(1)
	@hash=$$( { sha256sum $(2) | cut -c1-64; echo '$(3)'; } | sha256sum | cut -c1-64 ) && \
	if [ "$$(cat $(BUILD)/$(1)/stamp 2>/dev/null)" = "$$hash" ] && ls $(5) > /dev/null 2>&1; then \
	    echo "$(1): inputs unchanged since the last run"; \
	else \
	    rm -f $(BUILD)/$(1)/stamp && echo "$(1): running" && \
	    ( $(4) ) && echo "$$hash" > $(BUILD)/$(1)/stamp && echo "$(1): done"; \
	fi
endef

# The layout stages' estimates take each sign-off corner's capacitance factor and the technology LEF's via
# resistance (flow/corner_rc.tcl); CORNER_RC=0 gives them the platform's values, as up to release 1.0.1
CORNER_RC ?= 1
export FLOW_CORNER_RC = $(CORNER_RC)
LAYOUT_SETTINGS = $(LAYOUT_VERSION) threads=$(THREADS) corner_rc=$(CORNER_RC)

synth:
	$(call stage,synth,$(RTL) tools/synth.tcl constraints/func.sdc,$(SYNTH_VERSION) threads=$(THREADS),\
	    $(call run_synth,$(BUILD)/synth),$(BUILD)/synth/$(TOP).v)

floorplan: synth
	$(call stage,floorplan,$(BUILD)/synth/$(TOP).v tools/floorplan.tcl flow/setup.tcl flow/corner_rc.tcl flow/floorplan.tcl flow/pins.tcl \
	    flow/scan.tcl flow/pdn.tcl constraints/func.sdc,$(LAYOUT_SETTINGS),\
	    $(call run_layout,floorplan,$(BUILD)/floorplan,FLOW_NETLIST=$(BUILD)/synth/$(TOP).v),\
	    $(BUILD)/floorplan/floorplan.odb $(BUILD)/floorplan/floorplan.def)

place: floorplan
	$(call stage,place,$(BUILD)/floorplan/floorplan.def tools/place.tcl flow/setup.tcl flow/corner_rc.tcl flow/scan.tcl flow/channels.tcl \
	    flow/place.tcl constraints/func.sdc,$(LAYOUT_SETTINGS),\
	    $(call run_layout,place,$(BUILD)/place,FLOW_DB=$(BUILD)/floorplan/floorplan.odb),\
	    $(BUILD)/place/place.odb $(BUILD)/place/place.def $(BUILD)/place/$(TOP).v)

# Global route of the placed design, to judge the floorplan by its congestion
route-probe: place
	$(call stage,route-probe,$(BUILD)/place/place.def tools/route-probe.tcl flow/setup.tcl flow/corner_rc.tcl flow/route_probe.tcl flow/reserves.tcl \
	    constraints/func.sdc,$(LAYOUT_SETTINGS),\
	    $(call run_layout,route-probe,$(BUILD)/route-probe,FLOW_DB=$(BUILD)/place/place.odb),\
	    $(BUILD)/route-probe/congestion.rpt)

# Spare cells, clock tree and repair in both modes. CLOCK_TREE=regions builds the trial tree with our own
# top (flow/clock_top.tcl) in place of the builder's tree from clk.
CLOCK_TREE ?= builder
# Buffer of the tree's inner levels, or none to let the tree builder size each level by its load
# (sg13g2_buf_8 up to release 1.1)
CLOCK_TREE_BUF ?= none
cts: place
	$(call stage,cts,$(BUILD)/place/place.def tools/cts.tcl flow/setup.tcl flow/corner_rc.tcl flow/spares.tcl flow/channels.tcl flow/clock_balance.tcl \
	    flow/clock_top.tcl flow/cts.tcl constraints/func.sdc constraints/shift.sdc,$(LAYOUT_SETTINGS) clock_tree=$(CLOCK_TREE) tree_buf=$(CLOCK_TREE_BUF),\
	    $(call run_layout,cts,$(BUILD)/cts,FLOW_DB=$(BUILD)/place/place.odb FLOW_SHIFT_SDC=constraints/shift.sdc \
	    FLOW_CLOCK_TREE=$(CLOCK_TREE) FLOW_CLOCK_TREE_BUF=$(CLOCK_TREE_BUF)),\
	    $(BUILD)/cts/cts.odb $(BUILD)/cts/cts.def)

# Global route (which stops at any overflow), antenna repair, decap, detailed route and fill cells
route: cts
	$(call stage,route,$(BUILD)/cts/cts.def tools/route.tcl flow/setup.tcl flow/corner_rc.tcl flow/route.tcl flow/reserves.tcl flow/route_repair.tcl flow/supply_gaps.tcl flow/route_finish.tcl flow/route_timing.tcl \
	    constraints/func.sdc constraints/shift.sdc,$(LAYOUT_SETTINGS),\
	    $(call run_layout,route,$(BUILD)/route,FLOW_DB=$(BUILD)/cts/cts.odb FLOW_SHIFT_SDC=constraints/shift.sdc),\
	    $(BUILD)/route/route.odb $(BUILD)/route/route.def $(BUILD)/route/$(TOP).v $(BUILD)/route/$(TOP).spef)

# The routed tree evened out on sign-off's parasitics of each corner: the layout extracted as sign-off extracts it
# (flow/extract.tcl), pads planned against the related sinks' and the SRAMs' skew (flow/clock_trim.py), placed and
# routed incrementally, and extracted again, for a few rounds. CLOCK_TRIM=0 takes the route stage's layout as it is.
CLOCK_TRIM ?= 1
# A pad that the trim keeps is laid anew before routing, to drop the load that stood for its wire. The router's
# timer keeps a load by the net's name, so TRIM_PAD_NAMES=fresh gives the new cell and net names of their own (a
# trial, off until a release is signed off with it); kept names are release 1.2.1's.
TRIM_PAD_NAMES ?= kept
TRIM_INPUTS = tools/trim.tcl flow/setup.tcl flow/corner_rc.tcl flow/trim.tcl flow/clock_trim.tcl flow/clock_trim.py flow/supply_gaps.tcl \
	flow/clock_balance.tcl flow/extract.tcl flow/reserves.tcl flow/route_timing.tcl $(EXTRACT_LEFS) $(EXTRACT_RULES) \
	constraints/func.sdc constraints/shift.sdc
trim: route
	$(call stage,trim,$(BUILD)/route/route.def $(TRIM_INPUTS),$(LAYOUT_SETTINGS) $(OPENROAD_VERSION) \
	    slow=$(C_SCALE_slow) fast=$(C_SCALE_fast) $(if $(filter fresh,$(TRIM_PAD_NAMES)),pad_names=fresh),\
	    $(call run_layout,trim,$(BUILD)/trim,FLOW_DB=$(BUILD)/route/route.odb FLOW_SHIFT_SDC=constraints/shift.sdc \
	    TRIM_PAD_NAMES=$(TRIM_PAD_NAMES) \
	    EXTRACT_LEFS="$(EXTRACT_LEFS)" EXTRACT_RULES=$(EXTRACT_RULES) FLOW_C_SCALE_SLOW=$(C_SCALE_slow) \
	    FLOW_C_SCALE_FAST=$(C_SCALE_fast)),\
	    $(BUILD)/trim/trim.odb $(BUILD)/trim/trim.def $(BUILD)/trim/$(TOP).v $(BUILD)/trim/$(TOP).spef)

# The routed layout that the final stage and the ECO take
ifeq ($(CLOCK_TRIM),1)
ROUTED_STAGE = trim
ROUTED_DB    = $(BUILD)/trim/trim.odb
ROUTED_DEF   = $(BUILD)/trim/trim.def
ROUTED_DIR   = $(BUILD)/trim
else
ROUTED_STAGE = route
ROUTED_DB    = $(BUILD)/route/route.odb
ROUTED_DEF   = $(BUILD)/route/route.def
ROUTED_DIR   = $(BUILD)/route
endif

# Final layout: the routed DEF, and its GDS with the cells' layouts and density fill (KLayout)
GDS_VERSION := $(shell klayout -v 2>/dev/null)
final: $(ROUTED_STAGE)
	$(call stage,final,$(ROUTED_DEF) $(ROUTED_DIR)/$(TOP).spef flow/gds.py,$(GDS_VERSION),\
	    cp $(ROUTED_DEF) $(BUILD)/final/$(TOP).def && cp $(ROUTED_DIR)/$(TOP).spef $(BUILD)/final/ && \
	    env GDS_DEF=$(BUILD)/final/$(TOP).def GDS_OUT=$(BUILD)/final/$(TOP).gds \
	    klayout -zz -r flow/gds.py > $(BUILD)/final/gds.log 2>&1 || { tail -20 $(BUILD)/final/gds.log; false; },\
	    $(BUILD)/final/$(TOP).def $(BUILD)/final/$(TOP).spef $(BUILD)/final/$(TOP).gds)

# Metal-only ECO. The frozen RTL, model and bench stay as they are: the ECO's patch goes onto a copy,
# whose model writes the bench cases that the patched design must meet.
ECO_SOURCE = $(BUILD)/eco-source
ECO_RTL = $(addprefix $(ECO_SOURCE)/,$(RTL))

eco-source:
	$(call stage,eco-source,$(RTL) design.json tb/tpe_tb.sv model/tpe_model.py model/gen_cases.py eco/function.patch \
	    eco/design.py,patch,\
	    rm -rf $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(ECO_SOURCE)/model $(ECO_SOURCE)/tests && \
	    cp -r rtl tb model $(ECO_SOURCE)/ && patch -s -p1 -d $(ECO_SOURCE) < eco/function.patch && \
	    python3 eco/design.py $(ECO_SOURCE) $(ECO_SOURCE)/design.json && \
	    python3 $(ECO_SOURCE)/model/gen_cases.py --out $(ECO_SOURCE)/tests/cases > $(ECO_SOURCE)/gen_cases.log,\
	    $(ECO_SOURCE)/design.json $(ECO_SOURCE)/tests/cases/workload/expect.hex)

# The patched RTL synthesized again, the reference for the ECO's equivalence check
eco-synth: eco-source
	$(call stage,eco-synth,$(ECO_RTL) tools/synth.tcl constraints/func.sdc,$(SYNTH_VERSION) threads=$(THREADS),\
	    $(call run_synth,$(BUILD)/eco-synth,$(ECO_RTL)),$(BUILD)/eco-synth/$(TOP).v)

# Spare cells rewired on the routed database, the touched nets routed again, and the GDS
eco: final
	$(call stage,eco,$(ROUTED_DEF) tools/eco.tcl flow/setup.tcl flow/corner_rc.tcl flow/eco.tcl flow/route_timing.tcl \
	    flow/gds.py constraints/func.sdc constraints/shift.sdc,$(LAYOUT_SETTINGS) $(GDS_VERSION),\
	    $(call run_layout,eco,$(BUILD)/eco,FLOW_DB=$(ROUTED_DB) FLOW_SHIFT_SDC=constraints/shift.sdc) && \
	    env GDS_DEF=$(BUILD)/eco/$(TOP).def GDS_OUT=$(BUILD)/eco/$(TOP).gds \
	    klayout -zz -r flow/gds.py > $(BUILD)/eco/gds.log 2>&1 || { tail -20 $(BUILD)/eco/gds.log; false; },\
	    $(BUILD)/eco/eco.odb $(BUILD)/eco/$(TOP).def $(BUILD)/eco/$(TOP).v $(BUILD)/eco/$(TOP).spef $(BUILD)/eco/$(TOP).gds)

# Hand-off views of the ECO layout: GDS, LEF abstract, parasitics and a timing model for each corner, netlist
# and the constraints of both modes. The parasitics are extracted as sign-off extracts them: the routed DEF on the
# platform's LEF views, the cut layers' resistance from the technology LEF, the kit's extraction rules, and the
# capacitance scaled for each corner, 1.12 at the slow corner (maximum RC), 0.88 at the fast (minimum RC) and 1
# at the typical (the factors that sign-off's parasitics of this kit carry). Each model is written in a session
# of its own corner, on that corner's parasitics, from the functional SDC without its input drivers.
VIEWS = $(BUILD)/views
VIEW_CORNERS = slow fast typ
C_SCALE_slow = 1.12
C_SCALE_fast = 0.88
C_SCALE_typ = 1
EXTRACT_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
EXTRACT_LEFS = $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
	$(foreach macro,$(MACROS),$(firstword $(wildcard $(PLATFORM)/lef/$(macro).lef) $(SRAM_VIEWS)/lef/$(macro).lef))
OPENROAD_VERSION := $(shell openroad -version 2>/dev/null)
VIEW_FILES = $(TOP).gds $(TOP).lef $(TOP).v $(TOP)_slow.lib $(TOP)_fast.lib $(TOP)_func.sdc $(TOP)_shift.sdc \
	$(foreach corner,$(VIEW_CORNERS),$(TOP)_$(corner).spef)

# $(1) corner, $(2) routed DEF, $(3) output folder: the corner's parasitics
extract_corner = env EXTRACT_DEF=$(2) EXTRACT_LEFS="$(EXTRACT_LEFS)" EXTRACT_RULES=$(EXTRACT_RULES) \
	EXTRACT_C_SCALE=$(C_SCALE_$(1)) EXTRACT_SPEF=$(3)/$(TOP)_$(1).spef \
	openroad -no_splash -no_init -threads 1 -exit flow/extract.tcl > $(3)/extract_$(1).log 2>&1 \
	|| { tail -20 $(3)/extract_$(1).log; false; }

views: eco
	$(call stage,views,$(BUILD)/eco/$(TOP).def $(BUILD)/eco/$(TOP).gds $(EXTRACT_LEFS) $(EXTRACT_RULES) flow/extract.tcl \
	    tools/views.tcl flow/setup.tcl flow/corner_rc.tcl flow/views.tcl scripts/stamp_views.py constraints/func.sdc constraints/shift.sdc,\
	    $(LAYOUT_SETTINGS) $(OPENROAD_VERSION) $(foreach corner,$(VIEW_CORNERS),$(corner)=$(C_SCALE_$(corner))),\
	    $(foreach corner,$(VIEW_CORNERS),$(call extract_corner,$(corner),$(BUILD)/eco/$(TOP).def,$(VIEWS)) && ) \
	    grep -v set_driving_cell constraints/func.sdc > $(VIEWS)/model.sdc && \
	    $(foreach corner,slow fast,mkdir -p $(VIEWS)/$(corner) && $(call run_layout,views,$(VIEWS)/$(corner),\
	    FLOW_CORNER=$(corner) FLOW_DB=$(BUILD)/eco/eco.odb FLOW_SDC=$(VIEWS)/model.sdc VIEW_FUNC_SDC=constraints/func.sdc \
	    FLOW_SHIFT_SDC=constraints/shift.sdc VIEW_SPEF=$(VIEWS)/$(TOP)_$(corner).spef) && ) \
	    cp $(BUILD)/eco/$(TOP).gds $(VIEWS)/ && \
	    cp $(VIEWS)/slow/$(TOP).lef $(VIEWS)/slow/$(TOP).v $(VIEWS)/slow/$(TOP)_slow.lib $(VIEWS)/slow/$(TOP)_func.sdc \
	    $(VIEWS)/slow/$(TOP)_shift.sdc $(VIEWS)/fast/$(TOP)_fast.lib $(VIEWS)/ && \
	    python3 scripts/stamp_views.py $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP)_slow.lib $(VIEWS)/$(TOP)_fast.lib,\
	    $(addprefix $(VIEWS)/,$(VIEW_FILES)))

# The final layout's parasitics at the slow and fast corners, extracted as for the views, for the clock check
FINAL_RC = $(BUILD)/final-rc
final-rc: final
	$(call stage,final-rc,$(BUILD)/final/$(TOP).def $(EXTRACT_LEFS) $(EXTRACT_RULES) flow/extract.tcl,\
	    $(OPENROAD_VERSION) slow=$(C_SCALE_slow) fast=$(C_SCALE_fast),\
	    $(foreach corner,slow fast,$(call extract_corner,$(corner),$(BUILD)/final/$(TOP).def,$(FINAL_RC)) && ) true,\
	    $(FINAL_RC)/$(TOP)_slow.spef $(FINAL_RC)/$(TOP)_fast.spef)

# Any routed DEF's parasitics at the slow and fast corners, for trials: make extract-rc RC_DEF=... RC_OUT=...
extract-rc:
	@test -f "$(RC_DEF)" && mkdir -p $(RC_OUT) || { echo "extract-rc: RC_DEF=$(RC_DEF) is not a file"; false; }
	$(foreach corner,slow fast,$(call extract_corner,$(corner),$(RC_DEF),$(RC_OUT)) && ) true

# The abstract and the timing models as committed, which every whole sign-off run holds equal to
# the views just built
update-views: views
	mkdir -p views && cp $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP)_slow.lib $(VIEWS)/$(TOP)_fast.lib views/

# Everything from a clean checkout to the filled GDS, its ECO and the hand-off views, then a whole sign-off run of
# each, one after the other, the views check on the good views and on two faulty sets, and the project's own checks
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the figures, and
# SIGNOFF_ARGS=--release applies the release bars; the two go in separate runs.
SIGNOFF_ARGS ?=
signoff: final final-rc eco eco-synth views
	signoff run signoff/$(TOP).toml --out build/signoff/full -j $(THREADS) $(SIGNOFF_ARGS); status=$$?; \
	    signoff run signoff/$(TOP)_eco.toml --out build/signoff/eco -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	    $(MAKE) --no-print-directory check-views || status=1; \
	    $(MAKE) --no-print-directory check-views-faults || status=1; \
	    $(MAKE) --no-print-directory project-checks GATE_NETLIST=$(ROUTED_DIR)/$(TOP).v || status=1; \
	    $(MAKE) --no-print-directory eco-checks || status=1; exit $$status

# Constraints of both modes on the placed layout
early: place
	signoff run signoff/$(TOP).toml --early $(BUILD)/place/place.def

check-floorplan: place
	env CHECK_DEF=$(BUILD)/place/place.def CHECK_NETLIST=$(BUILD)/synth/$(TOP).v \
	    openroad -no_splash -exit scripts/check_floorplan.tcl > $(BUILD)/place/check_floorplan.log 2>&1; \
	    status=$$?; grep -v '^\[INFO' $(BUILD)/place/check_floorplan.log; exit $$status

equiv: place
	$(call stage,equiv,$(BUILD)/place/$(TOP).v $(RTL) $(EQUIV_FILES),\
	    $(EQUIV_VERSION) $(SYNTH_VERSION) threads=$(THREADS),$(call run_equiv,$(EQUIV_DIR)),$(EQUIV_DIR)/report.json)

picture: final
	env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/final/$(TOP).def PICTURE_PNG=doc/figures/layout.png \
	    PICTURE_WIDTH=900 openroad -no_splash -exit flow/picture.tcl > $(BUILD)/final/picture.log 2>&1

# Model tests, and the bench with coverage and mutants under the sign-off command
model-tests:
	python3 -m pytest -q tests/test_model.py

bench:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out build/signoff/bench -j $(THREADS)

# Project checks that the sign-off command does not make
check-macro-inputs: place
	python3 scripts/check_macro_inputs.py $(BUILD)/place/$(TOP).v

# The placed netlist in continuous integration, the routed one under make signoff
GATE_NETLIST ?= $(BUILD)/place/$(TOP).v

reset-check: place
	tools/reset_check.sh build/checks/reset_rtl
	tools/reset_check.sh build/checks/reset_gates $(GATE_NETLIST)

scan-shift: place
	tools/scan_shift.sh build/checks/scan_shift $(GATE_NETLIST)

# Power record: macro accesses and frame times of the workload run, the power in other windows of
# that run, and the breakdown of a sign-off run's power by unit and by kind
power-monitor:
	tools/power_monitor.sh build/power/monitor
	grep '^MONITOR' build/power/monitor/monitor.log | grep -v frame_start

power-windows:
	signoff run signoff/$(TOP)_frame.toml --only power --out build/signoff/frame -j $(THREADS)
	signoff run signoff/$(TOP)_idle.toml --only power --out build/signoff/idle -j $(THREADS)

# The kit's extra DRC rules on the final GDS, in a run of its own
drc-extra:
	signoff run signoff/$(TOP)_drc.toml --only drc --out build/signoff/drc-extra -j $(THREADS)

POWER_RUN ?= build/signoff/full
power-breakdown:
	python3 scripts/power_breakdown.py $(POWER_RUN)

# Layout targets that the sign-off command does not measure, on the final layout by default.
# Each check prints its figure and fails when an input is missing.
CHECKS        ?= build/checks
CHECK_THREADS ?= 3
CHECK_NETLIST ?= $(BUILD)/synth/$(TOP).v
FINAL_DEF     ?= $(BUILD)/final/$(TOP).def
CLOCK_DEF     ?= $(FINAL_DEF)
CLOCK_SPEF_SLOW ?= $(FINAL_RC)/$(TOP)_slow.spef
CLOCK_SPEF_FAST ?= $(FINAL_RC)/$(TOP)_fast.spef
PRE_ECO_GDS   ?= $(BUILD)/final/$(TOP).gds
ECO_GDS       ?= $(BUILD)/eco/$(TOP).gds

# $(1) script, $(2) log name, $(3) environment
run_check = mkdir -p $(CHECKS) && env $(3) openroad -no_splash -threads $(CHECK_THREADS) -exit scripts/$(1) \
	> $(CHECKS)/$(2).log 2>&1; status=$$?; grep -v '^\[INFO' $(CHECKS)/$(2).log; exit $$status

check-utilization:
	$(call run_check,check_utilization.tcl,utilization,CHECK_NETLIST=$(CHECK_NETLIST) CHECK_DEF=$(FINAL_DEF))

check-clock-skew:
	$(call run_check,check_clock_skew.tcl,clock_skew,CHECK_DEF=$(CLOCK_DEF) CHECK_SPEF_SLOW=$(CLOCK_SPEF_SLOW) CHECK_SPEF_FAST=$(CLOCK_SPEF_FAST))

check-decap:
	$(call run_check,check_decap.tcl,decap,CHECK_DEF=$(FINAL_DEF))

check-spares:
	$(call run_check,check_spares.tcl,spares,CHECK_DEF=$(FINAL_DEF))

# Every SRAM clock pin on the free-running clock, through buffers and an even number of inverters
check-macro-clocks:
	$(call run_check,check_macro_clocks.tcl,macro_clocks,CHECK_DEF=$(FINAL_DEF))

# Every rail's result stays in the log; the console gets the rails without a stack and the figure
check-rails:
	@mkdir -p $(CHECKS) && env CHECK_DEF=$(FINAL_DEF) openroad -no_splash -threads $(CHECK_THREADS) -exit scripts/check_rails.tcl \
	    > $(CHECKS)/rails.log 2>&1; status=$$?; grep -v '^\[INFO\|crossings stacked$$' $(CHECKS)/rails.log; exit $$status

# The hand-off views read by a stand-in top level, against the ECO's sign-off run and routed layout. The
# delivered parasitics of each corner first, net by net against those that sign-off extracted.
VIEWS_REPORT ?= build/signoff/eco/report.json
SIGNOFF_CORNER_slow = slow_1p08V_125C
SIGNOFF_CORNER_fast = fast_1p32V_m40C
SIGNOFF_CORNER_typ = typ_1p20V_25C
check-views:
	@status=0; $(foreach corner,$(VIEW_CORNERS),echo "parasitics, $(corner) corner:" && \
	    python3 scripts/compare_spef.py $(VIEWS_DIR)/$(TOP)_$(corner).spef \
	    $(dir $(VIEWS_REPORT))parasitics/$(SIGNOFF_CORNER_$(corner)).spef || status=1; ) \
	    ( $(call run_check,check_views.tcl,$(VIEWS_LOG),VIEWS_DIR=$(VIEWS_DIR) VIEWS_DEF=$(BUILD)/eco/$(TOP).def \
	    VIEWS_REPORT=$(VIEWS_REPORT) VIEWS_WORK=$(VIEWS_WORK)) ) || status=1; exit $$status
VIEWS_DIR ?= $(VIEWS)
VIEWS_WORK ?= $(CHECKS)/views
VIEWS_LOG ?= views

# The views check on two faulty sets of views, on each of which it must fail: release 1.0's models, built on one
# RC corner of the layout flow's own extraction, and a fast model written with both corners loaded. Each set has
# the abstract and the parasitics just built, so only its models are at fault. Release 1.0 is commit $(RELEASE_1_0).
VIEWS_FAULTS = $(CHECKS)/views-faults
RELEASE_1_0 = 219f65a
check-views-faults: views
	@rm -rf $(VIEWS_FAULTS) && mkdir -p $(VIEWS_FAULTS)/release-1.0 $(VIEWS_FAULTS)/both-corners && \
	for set in release-1.0 both-corners; do \
	    cp $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP)_slow.lib $(VIEWS)/$(TOP)_fast.lib $(VIEWS_FAULTS)/$$set/ && \
	    for corner in $(VIEW_CORNERS); do ln -s $(abspath $(VIEWS))/$(TOP)_$$corner.spef $(VIEWS_FAULTS)/$$set/ || exit 1; done \
	    || exit 1; \
	done && \
	git show $(RELEASE_1_0):views/$(TOP)_slow.lib > $(VIEWS_FAULTS)/release-1.0/$(TOP)_slow.lib && \
	git show $(RELEASE_1_0):views/$(TOP)_fast.lib > $(VIEWS_FAULTS)/release-1.0/$(TOP)_fast.lib && \
	grep -v set_driving_cell constraints/func.sdc > $(VIEWS_FAULTS)/model.sdc && \
	$(call run_layout,views_fault,$(VIEWS_FAULTS)/both-corners,FLOW_DB=$(BUILD)/eco/eco.odb \
	    FLOW_SDC=$(VIEWS_FAULTS)/model.sdc VIEW_SLOW_SPEF=$(VIEWS)/$(TOP)_slow.spef VIEW_FAST_SPEF=$(VIEWS)/$(TOP)_fast.spef) \
	    || exit 1; \
	status=0; for set in release-1.0 both-corners; do \
	    echo "views check on the $$set models, which must fail:"; \
	    if $(MAKE) --no-print-directory check-views VIEWS_DIR=$(VIEWS_FAULTS)/$$set VIEWS_WORK=$(VIEWS_FAULTS)/$$set/work \
	        VIEWS_LOG=views-faults/$$set/check > /dev/null 2>&1; then \
	        echo "  the check passed: FAIL"; status=1; \
	    elif grep -q '^check_views: FAIL' $(VIEWS_FAULTS)/$$set/check.log; then \
	        grep '^check_views: FAIL' $(VIEWS_FAULTS)/$$set/check.log | sed 's/^/  /'; \
	        grep -m3 '^  .*model \(optimistic\|pessimistic\)' $(VIEWS_FAULTS)/$$set/check.log; \
	        echo "  the check failed, as it must"; \
	    else \
	        echo "  the check stopped without its verdict (log $(VIEWS_FAULTS)/$$set/check.log): FAIL"; status=1; \
	    fi; \
	done; exit $$status

check-xor:
	python3 scripts/xor_base_layers.py --threads $(CHECK_THREADS) $(PRE_ECO_GDS) $(ECO_GDS)

project-checks:
	scripts/ci.sh check-utilization check-clock-skew check-decap check-spares check-rails check-macro-clocks reset-check scan-shift check-xor

# The four-state reset check and the scan shift again on the ECO's netlist
eco-checks:
	$(MAKE) --no-print-directory reset-check scan-shift GATE_NETLIST=$(BUILD)/eco/$(TOP).v

# Everything that continuous integration runs, with a count of passed and failed steps
ci:
	scripts/ci.sh model-tests bench all check-macro-inputs reset-check scan-shift

clean:
	rm -rf $(BUILD)
