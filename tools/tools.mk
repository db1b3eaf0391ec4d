# Tool commands for the Makefile: synthesis (gatesyn), layout (laypnr) and equivalence (eqcheck)

SYNTH_VERSION  := $(shell gatesyn --version 2>/dev/null)
LAYOUT_VERSION := $(shell laypnr -version 2>/dev/null)
EQUIV_VERSION  := $(shell eqcheck --version 2>/dev/null)

PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Synthesis: $(1) output folder, $(2) RTL files if not the design's
run_synth = env SYNTH_OUT=$(1) THREADS=$(THREADS) RTL_FILES="$(if $(2),$(2),$(RTL))" SDC=constraints/func.sdc \
	gatesyn tools/synth.tcl > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; false; }

# Layout stage: $(1) stage name, $(2) output folder, $(3) environment. The run stops at any
# message that drops, defaults or guesses something (an SDC object that matches nothing among
# them), and ends with the checks that the driver names.
run_layout = env THREADS=$(THREADS) FLOW_OUT=$(2) FLOW_SDC=constraints/func.sdc $(3) \
	laypnr -threads $(THREADS) --no-guess --run-record $(2)/$(1).run.json -log $(2)/$(1).log \
	-exit tools/$(1).tcl > /dev/null 2>&1 || { tail -30 $(2)/$(1).log; false; }

# Files that the equivalence stage reads
EQUIV_FILES = tools/eqcheck.yaml tools/equiv_netlist.tcl

# Equivalence of the placed netlist with the RTL: $(1) work folder (inputs go one folder below).
# Scan is held off and scan_out, which the RTL ties low, is taken off both sides.
EQUIV_LIBS = $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(MACROS),$(firstword $(wildcard $(PLATFORM)/lib/$(macro)_slow_1p08V_125C.lib) \
	$(SRAM_VIEWS)/lib/$(macro)_slow_1p08V_125C.lib))
run_equiv = rm -rf $(1)/in && mkdir -p $(1)/in && cp -r $(BUILD)/synth/stages $(1)/in/stages && \
	env FLOW_DB=$(BUILD)/place/place.odb FLOW_SDC=constraints/func.sdc EQUIV_NETLIST=$(1)/in/netlist.v \
	laypnr -threads $(THREADS) -log $(1)/netlist.log -exit tools/equiv_netlist.tcl > /dev/null 2>&1 && \
	gatesyn ref --top $(TOP) $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --remove-port scan_out \
	--findings $(1)/in/findings.txt -o $(1)/in/ref.v $(RTL) > $(1)/ref.log 2>&1 && \
	sed -e 's|@REF@|in/ref.v|g; s|@NET@|in/netlist.v|; s|@TOP@|$(TOP)|g; s|@STAGES@|in/stages|' \
	-e 's|@LIBS@|$(subst $(space),$(comma) ,$(EQUIV_LIBS))|; s|@THREADS@|$(THREADS)|' tools/eqcheck.yaml > $(1)/job.yaml && \
	cd $(1) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -15 $(1)/eqcheck.log; exit $$status

space := $(subst ,, )
comma := ,
