BUILD ?= build
DESIGN_JSON ?= design.json
THREADS ?= 8
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SIGNOFF_DIR := /opt/signoff

TOP := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["top"])')
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

include tools/tools.mk

BLOCK := $(BUILD)/$(TOP)
STAMPS := $(BLOCK)/stamps
NETLIST := $(BLOCK)/synth/$(TOP).v
ORFS_RESULTS := $(BLOCK)/orfs/results/ihp-sg13g2/$(TOP)/base
FLOORPLAN_ODB := $(ORFS_RESULTS)/2_floorplan.odb
PLACE_ODB := $(ORFS_RESULTS)/3_place.odb
FLOORPLAN_DEF := $(BLOCK)/floorplan/$(TOP).def
PLACED_DEF := $(BLOCK)/place/$(TOP).def

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(abspath $(BLOCK))/orfs BLOCK_BUILD=$(abspath $(BLOCK)) FLOW_VARIANT=base \
  NUM_CORES=$(THREADS) OPENROAD_EXE=$(ROUTER_EXE)

.PHONY: all synth floorplan place timing early check-floorplan equivalence model-test bench ci FORCE
all: place timing early check-floorplan equivalence

# A stage runs again when the contents of its inputs, its settings or the tools change, not their
# dates. Each stamp lists their digests and is rewritten only when one of them differs.
define digest
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@echo '$(2)' >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# a stage's database as DEF and Verilog, in a folder of its own
define export_stage
	mkdir -p $(BLOCK)/$(2)
	STAGE=$(abspath $(ORFS_RESULTS))/$(1) OUT=$(abspath $(BLOCK))/$(2)/$(TOP) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(ROUTER) flow/export.tcl > $(BLOCK)/$(2)/export.log 2>&1 || { tail -n 20 $(BLOCK)/$(2)/export.log; exit 1; }
endef

# synthesis
SYNTH_INPUTS := $(RTL_FILES) constraints/func.sdc tools/synth.tcl tools/tools.mk
$(STAMPS)/synth.sum: $(SYNTH_INPUTS) FORCE
	$(call digest,$(SYNTH_INPUTS),$(TOOL_VERSIONS) $(TOP) $(RTL_FILES))

SYNTH_SOURCES = $(addprefix $(BLOCK)/synth/sources/,$(RTL_FILES))
$(NETLIST): $(STAMPS)/synth.sum
	$(call synthesize,$(BLOCK)/synth,$(TOP),$(RTL_FILES),constraints/func.sdc)

synth: $(NETLIST)

# floorplan, macros, pins, scan swap and power grid
FLOORPLAN_INPUTS := $(NETLIST) constraints/func.sdc flow/config.mk flow/floorplan.tcl flow/tracks.tcl \
  flow/fastroute.tcl flow/scan_swap.tcl flow/macros.tcl flow/pins.tcl flow/rows.tcl flow/pdn.tcl \
  flow/grid_check.tcl flow/export.tcl
$(STAMPS)/floorplan.sum: $(FLOORPLAN_INPUTS) FORCE
	$(call digest,$(FLOORPLAN_INPUTS),$(TOOL_VERSIONS) $(THREADS))

$(FLOORPLAN_ODB): $(STAMPS)/floorplan.sum
	$(ORFS) do-yosys do-1_synth do-floorplan
	$(call export_stage,2_floorplan,floorplan)

$(FLOORPLAN_DEF) $(ORFS_RESULTS)/2_floorplan.sdc: $(FLOORPLAN_ODB) ;

floorplan: $(FLOORPLAN_ODB)

# global placement, scan stitching, repair and legal placement
PLACE_INPUTS := $(FLOORPLAN_ODB) $(ORFS_RESULTS)/2_floorplan.sdc flow/config.mk flow/scan_stitch.tcl \
  flow/place_repair.tcl flow/export.tcl
$(STAMPS)/place.sum: $(PLACE_INPUTS) FORCE
	$(call digest,$(PLACE_INPUTS),$(TOOL_VERSIONS) $(THREADS))

$(PLACE_ODB): $(STAMPS)/place.sum
	$(ORFS) do-place
	$(call export_stage,3_place,place)

$(PLACED_DEF): $(PLACE_ODB) ;

place: $(PLACE_ODB)

# setup at the slow corner after placement
TIMING_INPUTS := $(PLACE_ODB) flow/timing.tcl constraints/func.sdc
$(STAMPS)/timing.sum: $(TIMING_INPUTS) FORCE
	$(call digest,$(TIMING_INPUTS),$(TOOL_VERSIONS))

$(BLOCK)/place/timing.txt: $(STAMPS)/timing.sum
	STAGE=$(abspath $(ORFS_RESULTS))/3_place SDC=$(CURDIR)/constraints/func.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(ROUTER) flow/timing.tcl > $@.log 2>&1 || { tail -n 20 $@.log; exit 1; }
	sed -n '/^worst setup slack/,$$p' $@.log > $@
	head -n 3 $@

timing: $(BLOCK)/place/timing.txt

# constraints and taps on the placed layout
early: $(PLACED_DEF)
	signoff run signoff/$(TOP).toml --early $(PLACED_DEF) --out $(BLOCK)/early

# floorplan and scan targets on the placed layout and the flow's settings
check-floorplan: $(PLACED_DEF) $(FLOORPLAN_DEF)
	DEF=$(abspath $(PLACED_DEF)) FLOORPLAN_DEF=$(abspath $(FLOORPLAN_DEF)) \
	  CONFIG=$(CURDIR)/flow/config.mk PLATFORM_DIR=$(PLATFORM_DIR) $(ROUTER) flow/check_floorplan.tcl

# placed netlist against the sources
equivalence: $(PLACED_DEF)
	$(call prove_equivalence,$(BLOCK)/equivalence,$(BLOCK)/place/$(TOP).v,$(SYNTH_SOURCES),$(BLOCK)/synth/stages)

# reference model checks
model-test:
	python3 -m pytest -q model/test_model.py

# specification lock, design description, bench runs and mutants on the RTL
bench:
	signoff run signoff/$(TOP).toml --only lock,design,bench,mutants --out $(BLOCK)/signoff-rtl

# the checks of every landing, counted on the last line
CI_STEPS := model-test bench place timing early check-floorplan equivalence
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "ci: $$step passed"; \
	  else failed=$$((failed + 1)); echo "ci: $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

FORCE:
