.PHONY: eco3-sources eco3-synth eco3 eco3-finish

# Release 1.3 changes function in metal alone on release 1.2's final database. Its sources are
# release 1.1's patched copy with the busy-after-reset patches on top.
ECO3_BUILD := $(BUILD)/eco3
ECO3_SRC := $(ECO3_BUILD)/src
ECO3_FLOW := $(ECO3_BUILD)/flow
ECO3_LOGS := $(ECO3_FLOW)/logs
ECO3_PATCHES := $(ECO_PATCHES) eco/3_busy_reset_rtl.patch eco/4_busy_reset_bench.patch
ECO3_CONFIG := signoff/iseo_dss_eco3.toml
ECO3_SIGNOFF := signoff run $(ECO3_CONFIG) -j $(THREADS) -D eco2=$(ECO2_FLOW) -D eco3=$(ECO3_FLOW)

eco3-sources: $(ECO3_SRC)/design.json
eco3-synth: $(ECO3_FLOW)/1_synth.v

# stamps
$(ECO3_BUILD)/sources.inputs: FORCE
	$(call stamp,design.json $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv) $(ECO3_PATCHES) scripts/eco_sources.py,)

$(ECO3_FLOW)/synth.inputs: $(ECO3_SRC)/design.json FORCE
	$(call stamp,flow/synth.tcl flow/config.tcl $(ECO3_SRC)/design.json $(ECO3_SRC)/rtl/*.sv $(KIT_LIBRARIES),lanes=$(LANES) $(shell yosys -V))

# stages
$(ECO3_SRC)/design.json: $(ECO3_BUILD)/sources.inputs
	$(PYTHON_EXE) scripts/eco_sources.py $(ECO3_SRC) $(ECO3_PATCHES)

$(ECO3_FLOW)/1_synth.v: $(ECO3_FLOW)/synth.inputs
	$(call run,synth,FLOW_OUT=$(ECO3_FLOW) DESIGN_JSON=$(ECO3_SRC)/design.json yosys -c flow/synth.tcl,$(ECO3_LOGS))
	@cat $(ECO3_FLOW)/reports/synth_area.txt

# checks on the patched sources alone
.PHONY: eco3-bench eco3-ci-signoff eco3-early
eco3-bench: $(ECO3_SRC)/design.json
	$(ECO3_SIGNOFF) --only lock,design,bench --out $(SIGNOFF_OUT)/bench_eco3

eco3-ci-signoff: $(ECO3_SRC)/design.json
	$(ECO3_SIGNOFF) --only $(CI_CHECKS) --out $(SIGNOFF_OUT)/ci_eco3

# early sign-off on the patched copy's synthesized netlist, beside the other ECO levels
eco3-early: $(ECO3_FLOW)/1_synth.v
	$(ECO3_SIGNOFF) --early $< --out $(SIGNOFF_OUT)/early_eco3
