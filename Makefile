SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

BUILD ?= build
FLOW_OUT ?= $(BUILD)/flow
PLATFORM_OUT ?= $(BUILD)/platform
THREADS ?= 4
LANES ?= 8

# the level's sources and sign-off configuration; the ECO levels and the 1.2 GHz grade name
# their own, and the grade also its flow settings and constraints
DESIGN_JSON ?= design.json
SIGNOFF_CONFIG ?= signoff/iseo_dss.toml
LEVEL_CONFIG ?=
CONSTRAINT_PREFIX ?=
export FLOW_OUT PLATFORM_OUT THREADS LANES DESIGN_JSON LEVEL_CONFIG

# Each level's bad-input tests work in its own build folder, since make signoff runs the levels'
# tests side by side.
TESTS_OUT := $(BUILD)/tests
export TESTS_OUT

LOGS := $(FLOW_OUT)/logs
REPORTS := $(FLOW_OUT)/reports
SIGNOFF_OUT := $(BUILD)/signoff
KIT := $(FLOW_HOME)/platforms/asap7
OPENROAD := openroad -exit -no_init -threads $(THREADS)
SIGNOFF := signoff run signoff/iseo_dss.toml -j $(THREADS) -D flow=$(FLOW_OUT)

# Every stage up to a release's final database runs at exactly 8 threads, whatever THREADS says,
# because a database repeats only at the thread count of its build and the releases were built
# at 8. THREADS sets the checks, views and sign-off.
override STAGE_THREADS := 8
STAGE_OPENROAD := THREADS=$(STAGE_THREADS) openroad -exit -no_init -threads $(STAGE_THREADS)

# Detailed routing keeps all its threads busy, so the routing stages of the releases and of the
# grade, which make builds side by side, take one lock and run one at a time.
ROUTE_LOCK ?= $(BUILD)/route.lock
ROUTE_OPENROAD := THREADS=$(STAGE_THREADS) flock $(ROUTE_LOCK) openroad -exit -no_init -threads $(STAGE_THREADS)

# the bench passes, so mutants run too
CI_CHECKS := lock,design,bench,mutants,coverage

RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
KIT_VIEWS := $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/lef/asap7sc7p5t_28_*_1x_220121a.lef \
  $(KIT)/lef/fakeram7_256x32.lef $(KIT)/lef/fakeram7_64x256.lef \
  $(KIT)/KLayout/asap7.lyt $(KIT)/KLayout/asap7.lyp $(KIT)/setRC.tcl $(KIT)/openRoad/make_tracks.tcl
KIT_LIBRARIES := $(KIT)/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_[SF][SF]_nldm_2[12]*.lib* \
  $(KIT)/lib/NLDM/fakeram7_256x32.lib $(KIT)/lib/NLDM/fakeram7_64x256.lib
CONSTRAINTS := constraints/func.sdc constraints/shift.sdc constraints/interfaces.tcl \
  $(if $(CONSTRAINT_PREFIX),constraints/$(CONSTRAINT_PREFIX)func.sdc constraints/$(CONSTRAINT_PREFIX)shift.sdc)
COMMON := flow/common.tcl flow/config.tcl $(LEVEL_CONFIG) $(CONSTRAINTS) /opt/signoff/sdc.tcl \
  $(PLATFORM_OUT)/*.* $(PLATFORM_OUT)/*/* $(KIT_LIBRARIES)

.PHONY: all stack synth floorplan scan pdn place count early bench mutants ci ci-signoff \
  check-floorplan model clean signoff FORCE

all: place

stack: $(PLATFORM_OUT)/stack.txt
synth: $(FLOW_OUT)/1_synth.v
floorplan: $(FLOW_OUT)/2_floorplan.odb
scan: $(FLOW_OUT)/2_scan.odb
pdn: $(FLOW_OUT)/3_pdn.odb
place: $(FLOW_OUT)/4_place.odb

# stamps
# A stage depends on the hash of its inputs and settings, which is rewritten only when it
# changes, so a fresh checkout with new file dates redoes nothing. The hash goes to a file of
# its own first, since two makes may weigh one stamp at once.
define stamp
	@mkdir -p $(@D); new=$$(mktemp $@.XXXXXX); { sha256sum $(1); echo "$(2)"; } > $$new; \
	if cmp -s $$new $@; then rm -f $$new; else mv $$new $@; echo "$(@F): inputs changed"; fi
endef

$(FLOW_OUT)/stack.inputs: FORCE
	$(call stamp,flow/stack.tcl flow/config.tcl $(KIT_VIEWS),platform=$(PLATFORM_OUT))

$(FLOW_OUT)/synth.inputs: $(PLATFORM_OUT)/stack.txt FORCE
	$(call stamp,flow/synth.tcl flow/config.tcl $(LEVEL_CONFIG) $(DESIGN_JSON) $(RTL) $(KIT_LIBRARIES),lanes=$(LANES) $(shell yosys -V))

$(FLOW_OUT)/floorplan.inputs: $(FLOW_OUT)/1_synth.v FORCE
	$(call stamp,flow/floorplan.tcl $(COMMON) $<,$(shell openroad -version))

$(FLOW_OUT)/scan.inputs: $(FLOW_OUT)/2_floorplan.odb FORCE
	$(call stamp,flow/scan_swap.tcl $(COMMON) $<,$(shell openroad -version))

$(FLOW_OUT)/pdn.inputs: $(FLOW_OUT)/2_scan.odb FORCE
	$(call stamp,flow/pdn.tcl $(COMMON) $<,$(shell openroad -version))

$(FLOW_OUT)/place.inputs: $(FLOW_OUT)/3_pdn.odb FORCE
	$(call stamp,flow/place.tcl $(COMMON) $<,$(shell openroad -version))

# stages
# the log goes to LOGS unless a third argument names another folder
define run
	@mkdir -p $(or $(3),$(LOGS))
	@echo "$(1): log in $(or $(3),$(LOGS))/$(1).log"
	@$(2) > $(or $(3),$(LOGS))/$(1).log 2>&1 || { tail -n 40 $(or $(3),$(LOGS))/$(1).log; echo "$(1) failed"; exit 1; }
	@test $@ -nt $< || { echo "$(1) wrote no $@"; exit 1; }
endef

$(PLATFORM_OUT)/stack.txt: $(FLOW_OUT)/stack.inputs
	$(call run,stack,tclsh flow/stack.tcl)

$(FLOW_OUT)/1_synth.v: $(FLOW_OUT)/synth.inputs
	$(call run,synth,yosys -c flow/synth.tcl)
	@cat $(REPORTS)/synth_area.txt

$(FLOW_OUT)/2_floorplan.odb: $(FLOW_OUT)/floorplan.inputs
	$(call run,floorplan,$(STAGE_OPENROAD) flow/floorplan.tcl)

$(FLOW_OUT)/2_scan.odb: $(FLOW_OUT)/scan.inputs
	$(call run,scan,$(STAGE_OPENROAD) flow/scan_swap.tcl)

$(FLOW_OUT)/3_pdn.odb: $(FLOW_OUT)/pdn.inputs
	$(call run,pdn,$(STAGE_OPENROAD) flow/pdn.tcl)

$(FLOW_OUT)/4_place.odb: $(FLOW_OUT)/place.inputs
	$(call run,place,$(STAGE_OPENROAD) flow/place.tcl)

# cells by unit
count: $(FLOW_OUT)/1_synth.v $(FLOW_OUT)/4_place.odb
	COUNT_INPUT=$(FLOW_OUT)/1_synth.v COUNT_REPORT=$(REPORTS)/cells_synth.txt tclsh scripts/count_cells.tcl
	COUNT_INPUT=$(FLOW_OUT)/4_place.odb COUNT_REPORT=$(REPORTS)/cells_place.txt \
	  $(OPENROAD) scripts/count_cells.tcl > $(LOGS)/count_place.log 2>&1 || { tail -n 20 $(LOGS)/count_place.log; exit 1; }
	@cat $(REPORTS)/cells_place.txt

# sign-off
early: $(FLOW_OUT)/4_place.odb
	$(SIGNOFF) --early $< --out $(SIGNOFF_OUT)/early

bench:
	$(SIGNOFF) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

mutants:
	$(SIGNOFF) --only mutants --out $(SIGNOFF_OUT)/mutants

ci-signoff:
	$(SIGNOFF) --only $(CI_CHECKS) --out $(SIGNOFF_OUT)/ci

# the ECO levels check their final databases against release 1.0's floorplan, release 1.2 and
# later also against the spare-island table, and a metal-only fix names the spares it uses in a
# table of its own (its list fix_spares), which are then exempt from the tie rule
PLACED_DB ?= $(FLOW_OUT)/4_place.odb
FLOORPLAN_DB ?= $(FLOW_OUT)/2_floorplan.odb
FLOORPLAN_ROUTED ?=
FLOORPLAN_SPARES ?=
FLOORPLAN_SPARES_USED ?=

check-floorplan: $(PLACED_DB) $(FLOORPLAN_SPARES) $(FLOORPLAN_SPARES_USED)
	@mkdir -p $(LOGS)
	PLACED_DB=$(PLACED_DB) FLOORPLAN_DB=$(FLOORPLAN_DB) FLOORPLAN_ROUTED=$(FLOORPLAN_ROUTED) FLOORPLAN_SPARES=$(FLOORPLAN_SPARES) \
	  FLOORPLAN_SPARES_USED=$(FLOORPLAN_SPARES_USED) $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_floorplan.log 2>&1 || { tail -n 40 $(LOGS)/check_floorplan.log; exit 1; }

ci: ci-signoff early check-floorplan

model:
	$(MAKE) -C model

# back end, own checks and the whole sign-off
include flow/back_end.mk
include flow/checks.mk
include flow/handoff.mk

# A level's views and own checks run one by one and its sign-off after them, each whatever the
# earlier ones gave, and the level fails if any of them failed. RECORD=--record renews the
# level's rows of runs/signoff.csv, which is then committed. RELEASE=--release adds a second
# sign-off under the release bars, in a folder of its own, since the sign-off takes --record
# and --release only in separate runs and the release compares with the record.
# Arguments: level, make of one step, steps, sign-off command, sign-off and release folders.
RECORD ?=
RELEASE ?=
# At most SIGNOFF_SLOTS sign-offs run at once, since five side by side filled the machine's 48 GB
# (run R31); the lock files lie in the top build folder, which every level's sign-off shares.
SIGNOFF_SLOTS ?= 2
SIGNOFF_SLOT := scripts/signoff_slot.sh $(SIGNOFF_SLOTS) $(BUILD)/signoff_slot
OWN_CHECKS := check-scan check-vt check-clock check-gds check-floorplan check-count check-xcheck check-starts check-feed check-ports check-abstract

define check_level
	@failed=""; \
	for check in $(3); do \
	  $(2) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "$(1) failed:$$failed"; exit 1; fi
endef

define sign_off_level
	@failed=""; \
	for check in $(3); do \
	  $(2) $$check || failed="$$failed $$check"; \
	done; \
	$(SIGNOFF_SLOT) $(4) $(RECORD) --out $(SIGNOFF_OUT)/$(5) || failed="$$failed signoff"; \
	if [ -n "$(RELEASE)" ]; then \
	  $(SIGNOFF_SLOT) $(4) $(RELEASE) --out $(SIGNOFF_OUT)/$(6) || failed="$$failed release"; \
	fi; \
	if [ -n "$$failed" ]; then echo "$(1) failed:$$failed"; exit 1; fi
endef

# tools of the run, since a database repeats only with the same tool versions
TOOL_VERSIONS := $(BUILD)/tool_versions.txt

tool-versions:
	PYTHON_EXE=$(PYTHON_EXE) sh scripts/tool_versions.sh $(TOOL_VERSIONS)

# A later level's views and own checks run in a make of its own on the level's folders and
# sources. It must not remake the level's final database by release 1.0's stage rules, which
# its FLOW_OUT would select, so that file is given as old. The floorplan check compares with
# release 1.0's floorplan, without the channel room for hold buffers that a routed database
# has used. Arguments: build folder, design file, sign-off configuration.
eco_level_make = $(MAKE) --no-print-directory -o $(1)/flow/6_final.gds BUILD=$(1) FLOW_OUT=$(1)/flow \
  PLATFORM_OUT=$(PLATFORM_OUT) DESIGN_JSON=$(2) SIGNOFF_CONFIG=$(3) \
  PLACED_DB=$(1)/flow/6_final.odb FLOORPLAN_DB=$(FLOW_OUT)/2_floorplan.odb FLOORPLAN_ROUTED=1 THREADS=$(THREADS)

include flow/eco1.mk
include flow/eco2.mk
include flow/eco3.mk
include flow/g12.mk

.PHONY: signoff-iseo_dss tool-versions

# The 1.2 GHz grade's stages need no earlier release, so they run beside release 1.0's. Then each
# level's checks and sign-off run beside the next level's stages, which need only the level's
# final database (and release 1.0's synthesis): release 1.0's beside release 1.1's synthesis, ECO
# stage and finish, release 1.1's beside release 1.2's, and release 1.2's beside release 1.3's,
# and the grade's once release 1.3's database, which its frozen check reads, is made. Each side
# runs to its end, so that every failure is reported, and the make fails if any side failed.
# Release 1.0's database is given as old there, since it is made above and two makes must not
# rewrite its stamps at once.
signoff: tool-versions
	@status=0; \
	$(MAKE) --no-print-directory -k -j 2 finish g12-finish THREADS=$(THREADS) || status=1; \
	$(MAKE) --no-print-directory -k -j 5 -o $(FLOW_OUT)/6_final.gds signoff-iseo_dss eco1-signoff eco2-signoff eco3-signoff \
	  g12-signoff THREADS=$(THREADS) || status=1; \
	exit $$status

# The own checks' makes are named through a variable, so that make -n prints this recipe
# instead of running the sign-off.
LEVEL_MAKE := $(MAKE) --no-print-directory THREADS=$(THREADS)

signoff-iseo_dss: finish
	$(call sign_off_level,iseo_dss,$(LEVEL_MAKE),$(OWN_CHECKS),$(SIGNOFF),iseo_dss,release)

clean:
	rm -rf $(FLOW_OUT) $(PLATFORM_OUT) $(SIGNOFF_OUT) $(ECO_BUILD) $(ECO2_BUILD) $(ECO3_BUILD) $(TOOL_VERSIONS)

FORCE:
