.PHONY: eco1-sources

# release 1.1 is a functional ECO on release 1.0's final database; its sources are release
# 1.0's with the patches in eco/ applied to a copy
ECO_BUILD := $(BUILD)/eco1
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

eco1-sources: $(ECO_SRC)/design.json

$(ECO_BUILD)/sources.inputs: FORCE
	$(call stamp,design.json $(wildcard rtl/*.sv tb/*.sv) $(ECO_PATCHES) scripts/eco_sources.py,)

$(ECO_SRC)/design.json: $(ECO_BUILD)/sources.inputs
	$(PYTHON_EXE) scripts/eco_sources.py $(ECO_SRC) $(ECO_PATCHES)
