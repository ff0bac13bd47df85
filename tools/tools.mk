# TOOLS
SYNTHESIS_EXE := gatesyn
PNR_EXE := /usr/local/bin/laypnr
EQUIVALENCE_EXE := eqcheck

# Versions join every stage's key, so a new tool redoes the stages it runs
TOOLS_VERSIONS = $(shell $(SYNTHESIS_EXE) --version; $(PNR_EXE) -version; $(EQUIVALENCE_EXE) --version)

# Runs an OpenROAD script in the router's session: $(call tools_pnr,SCRIPT,LOG)
tools_pnr = $(PNR_EXE) -exit -no_init -threads $(FLOW_THREADS) $(1) > $(2) 2>&1

# SYNTHESIS
# $(1) level
define tools_synthesis
$(FLOW_BUILD)/$(1)/synth.v: $(FLOW_BUILD)/$(1)/synth.key
	rm -rf $(FLOW_BUILD)/$(1)/synth_stages $(FLOW_BUILD)/$(1)/synth.v
	SYNTH_TOP=$(1) \
	SYNTH_OUT=$(FLOW_BUILD)/$(1) \
	SYNTH_THREADS=$(FLOW_THREADS) \
	SYNTH_FILES="$$($(1)_RTL)" \
	SYNTH_SDC=$$($(1)_FLOW_SDC) \
	SYNTH_LIBS="$$($(1)_SLOW_LIBS)" \
	SYNTH_LEFS="$$($(1)_LEFS)" \
	SYNTH_BLACKBOXES="$$($(1)_BLOCKS)" \
	$(SYNTHESIS_EXE) tools/synth.tcl > $(FLOW_BUILD)/$(1)/synth.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/$(1)/synth.log; exit 1; }
	grep -E 'FLOW-040|FLOW-042' $(FLOW_BUILD)/$(1)/synth.log || true
endef

# EQUIVALENCE
# A netlist of the flow, with its scan chains stitched, against the RTL:
# $(call tools_equivalence,LEVEL[,TARGET,NETLIST,FOLDER,KEY,DROP_CELLS,DROP_INSTANCES]),
# by default the placed netlist in eqcheck/ as make equivalence-LEVEL
define tools_equivalence
.PHONY: $(or $(2),equivalence-$(1))
$(or $(2),equivalence-$(1)): $(FLOW_BUILD)/$(1)/$(or $(4),eqcheck)/pass

$(FLOW_BUILD)/$(1)/$(or $(4),eqcheck)/pass: $(or $(5),$(FLOW_BUILD)/$(1)/equivalence.key)
	EQUIVALENCE_THREADS=$(FLOW_THREADS) \
	EQUIVALENCE_LIBS="$$($(1)_SLOW_LIBS)" \
	EQUIVALENCE_BOXES="$$($(1)_MACROS) $$($(1)_BLOCKS)" \
	EQUIVALENCE_CLOCKS="$$($(1)_CLOCK_PORTS)" \
	EQUIVALENCE_SCAN_OUT=scan_out \
	EQUIVALENCE_NETLIST=$(or $(3),$(FLOW_BUILD)/$(1)/placed.v) \
	EQUIVALENCE_WORK=$(or $(4),eqcheck) \
	EQUIVALENCE_DROP_CELLS="$(6)" \
	EQUIVALENCE_DROP_INSTANCES="$(7)" \
	  /usr/bin/time -f '$(or $(2),equivalence-$(1)): %e s, %M kB' tools/equivalence.sh $(1) $(FLOW_BUILD)/$(1) $$($(1)_RTL)
endef
