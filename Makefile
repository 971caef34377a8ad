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
ORFS_REPORTS := $(BLOCK)/orfs/reports/ihp-sg13g2/$(TOP)/base
FLOORPLAN_ODB := $(ORFS_RESULTS)/2_floorplan.odb
PLACE_ODB := $(ORFS_RESULTS)/3_place.odb
CTS_ODB := $(ORFS_RESULTS)/4_cts.odb
GLOBAL_ROUTE_ODB := $(ORFS_RESULTS)/5_1_grt.odb
ROUTE_ODB := $(ORFS_RESULTS)/5_route.odb
FINAL_ODB := $(ORFS_RESULTS)/6_final.odb
FLOORPLAN_DEF := $(BLOCK)/floorplan/$(TOP).def
PLACED_DEF := $(BLOCK)/place/$(TOP).def
FINAL := $(BLOCK)/final/$(TOP)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(abspath $(BLOCK))/orfs BLOCK_BUILD=$(abspath $(BLOCK)) FLOW_VARIANT=base \
  NUM_CORES=$(THREADS) OPENROAD_EXE=$(ROUTER_EXE)

.PHONY: all synth floorplan place cts global-route route final timing early check-floorplan equivalence \
  clock-report channel-overflow estimate-error eco-source eco fill equivalence-final equivalence-eco signoff power-sources views view-check antenna-strict antenna-strict-eco clock-report-eco channel-overflow-eco check-floorplan-eco bench-eco closure-paths fill-timing picture scan-shift reset-x model-test bench ci FORCE
all: place timing early check-floorplan equivalence

# A stage runs again when the contents of its inputs, its settings or the tools change, not their
# dates. Each stamp lists their digests and is rewritten only when one of them differs.
# A stage's settings are the flow settings up to the heading of the next stage.
settings_before = $(shell sed '/^\# $(1)$$/,$$d' flow/config.mk | sha256sum | cut -c1-16)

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
SYNTH_INPUTS := $(RTL_FILES) constraints/func.sdc tools/synth.tcl tools/tools.mk flow/plain_names.py
$(STAMPS)/synth.sum: $(SYNTH_INPUTS) FORCE
	$(call digest,$(SYNTH_INPUTS),$(TOOL_VERSIONS) $(TOP) $(RTL_FILES))

SYNTH_SOURCES = $(addprefix $(BLOCK)/synth/sources/,$(RTL_FILES))
$(NETLIST): $(STAMPS)/synth.sum
	$(call synthesize,$(BLOCK)/synth,$(TOP),$(RTL_FILES),constraints/func.sdc)

synth: $(NETLIST)

# floorplan, macros, pins, scan swap and power grid
FLOORPLAN_INPUTS := $(NETLIST) constraints/func.sdc flow/floorplan.tcl flow/tracks.tcl \
  flow/fastroute.tcl flow/scan_swap.tcl flow/macros.tcl flow/pins.tcl flow/rows.tcl flow/pdn.tcl \
  flow/grid_check.tcl flow/export.tcl
$(STAMPS)/floorplan.sum: $(FLOORPLAN_INPUTS) FORCE
	$(call digest,$(FLOORPLAN_INPUTS),$(TOOL_VERSIONS) $(THREADS) $(call settings_before,clock tree))

$(FLOORPLAN_ODB): $(STAMPS)/floorplan.sum
	$(ORFS) do-yosys do-1_synth do-floorplan
	$(call export_stage,2_floorplan,floorplan)

$(FLOORPLAN_DEF) $(ORFS_RESULTS)/2_floorplan.sdc: $(FLOORPLAN_ODB) ;

floorplan: $(FLOORPLAN_ODB)

# global placement, scan stitching, repair and legal placement
PLACE_INPUTS := $(FLOORPLAN_ODB) $(ORFS_RESULTS)/2_floorplan.sdc flow/scan_stitch.tcl flow/reset_tree.tcl flow/tie_share.tcl flow/input_delay.tcl \
  flow/place_repair.tcl flow/export.tcl
$(STAMPS)/place.sum: $(PLACE_INPUTS) FORCE
	$(call digest,$(PLACE_INPUTS),$(TOOL_VERSIONS) $(THREADS) $(call settings_before,clock tree))

$(PLACE_ODB): $(STAMPS)/place.sum
	$(ORFS) do-place
	$(call export_stage,3_place,place)

$(PLACED_DEF) $(ORFS_RESULTS)/3_place.sdc: $(PLACE_ODB) ;

# unconstrained endpoints, constraints that match nothing, illegal macros and open supply pins,
# in each mode
PLACE_CHECK := $(BLOCK)/place/check.txt
$(PLACE_CHECK): $(PLACE_ODB) constraints/func.sdc constraints/shift.sdc flow/place_check.tcl
	rm -f $@
	for mode in func shift; do \
	  STAGE=$(abspath $(ORFS_RESULTS))/3_place SDC=$(CURDIR)/constraints/$$mode.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(ROUTER) flow/place_check.tcl > $(BLOCK)/place/check_$$mode.log 2>&1; status=$$?; \
	  grep -h "^place check" $(BLOCK)/place/check_$$mode.log | sed "s/^/$$mode: /"; \
	  [ $$status -eq 0 ] || { grep -h "^FAIL" $(BLOCK)/place/check_$$mode.log | head -n 20; exit 1; }; \
	done
	cat $(BLOCK)/place/check_func.log $(BLOCK)/place/check_shift.log | grep -h "^ok\|^place check" > $@

place: $(PLACE_ODB) $(PLACE_CHECK)

# clock trunk and trees, tap balance, constraints after the tree, setup and hold repair
CTS_INPUTS := $(PLACE_ODB) $(ORFS_RESULTS)/3_place.sdc constraints/func.sdc flow/cts.tcl flow/cts_repair.tcl \
  flow/scan_order.tcl flow/export.tcl
$(STAMPS)/cts.sum: $(CTS_INPUTS) FORCE
	$(call digest,$(CTS_INPUTS),$(TOOL_VERSIONS) $(THREADS) $(call settings_before,global route))

$(CTS_ODB): $(STAMPS)/cts.sum | $(PLACE_CHECK)
	$(ORFS) do-cts
	$(call export_stage,4_cts,cts)

$(ORFS_RESULTS)/4_cts.sdc: $(CTS_ODB) ;

cts: $(CTS_ODB)

# antenna diodes at the SRAMs, global route and its repairs
GLOBAL_ROUTE_INPUTS := $(CTS_ODB) $(ORFS_RESULTS)/4_cts.sdc flow/global_route.tcl
$(STAMPS)/global_route.sum: $(GLOBAL_ROUTE_INPUTS) FORCE
	$(call digest,$(GLOBAL_ROUTE_INPUTS),$(TOOL_VERSIONS) $(THREADS) $(call settings_before,detailed route))

# The router writes a congestion report after each incremental route only where something
# overflows, so the last one, or an empty file where it wrote none, is kept as the stage's result.
CONGESTION := $(BLOCK)/global_route/congestion.rpt
$(GLOBAL_ROUTE_ODB): $(STAMPS)/global_route.sum
	rm -f $(ORFS_REPORTS)/congestion*.rpt $(CONGESTION)
	$(ORFS) do-5_1_grt
	mkdir -p $(BLOCK)/global_route
	if [ -f $(ORFS_REPORTS)/congestion_post_recover_power.rpt ]; then \
	  cp $(ORFS_REPORTS)/congestion_post_recover_power.rpt $(CONGESTION); else : > $(CONGESTION); fi

$(ORFS_RESULTS)/5_1_grt.sdc $(CONGESTION): $(GLOBAL_ROUTE_ODB) ;

global-route: $(GLOBAL_ROUTE_ODB)

# detailed route, antenna repair, setup repair on extracted wires and fill cells
ROUTE_INPUTS := $(GLOBAL_ROUTE_ODB) $(ORFS_RESULTS)/5_1_grt.sdc flow/route_repair.tcl flow/export.tcl
$(STAMPS)/route.sum: $(ROUTE_INPUTS) FORCE
	$(call digest,$(ROUTE_INPUTS),$(TOOL_VERSIONS) $(THREADS) $(shell sha256sum flow/config.mk))

$(ROUTE_ODB): $(STAMPS)/route.sum
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call export_stage,5_route,route)

$(ORFS_RESULTS)/5_route.sdc: $(ROUTE_ODB) ;

route: $(ROUTE_ODB)

# final database, DEF, netlist, parasitics and GDS
# The DEF and the database are written before extraction, which drops the router's patches. The
# GDS takes the kit's cells and the SRAM's layout, with pin shapes and labels already on the
# datatypes that the kit's decks read (2 and 25).
FINAL_INPUTS := $(ROUTE_ODB) $(ORFS_RESULTS)/5_route.sdc
$(STAMPS)/final.sum: $(FINAL_INPUTS) FORCE
	$(call digest,$(FINAL_INPUTS),$(TOOL_VERSIONS) $(THREADS) $(shell sha256sum flow/config.mk))

$(FINAL).gds: $(STAMPS)/final.sum
	$(ORFS) do-finish do-gds
	mkdir -p $(BLOCK)/final
	for kind in odb def v spef gds; do cp $(ORFS_RESULTS)/6_final.$$kind $(FINAL).$$kind; done

$(FINAL_ODB) $(FINAL).def $(FINAL).v $(ORFS_RESULTS)/6_1_fill.sdc: $(FINAL).gds ;

final: $(FINAL).gds

# saturation ECO on the routed base database
# The patches of eco/ go onto a copy of the sources, whose RTL is synthesized again. The patch of
# the layout is found against the final base netlist, applied by flow/eco.tcl, and the result goes
# through the flow's final report and GDS as the variant eco.
ECO_BLOCK := $(BLOCK)/eco
ECO_SOURCE := $(ECO_BLOCK)/source
ECO_RTL_FILES := $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/bench.patch
ECO_NETLIST := $(ECO_BLOCK)/synth/$(TOP).v
ECO_PATCH := $(ECO_BLOCK)/patch/patch.tcl
ECO_RESULTS := $(BLOCK)/orfs/results/ihp-sg13g2/$(TOP)/eco
ECO_REPORTS := $(BLOCK)/orfs/reports/ihp-sg13g2/$(TOP)/eco
ECO_FINAL := $(ECO_BLOCK)/final/$(TOP)
ORFS_ECO = $(subst FLOW_VARIANT=base,FLOW_VARIANT=eco,$(ORFS))
ECO_EXCEPT := $(ECO_BLOCK)/frozen_except.toml
ECO_CHANGES := eco/changes.txt
ECO_NEW_REGISTERS := $(shell awk '$$1 == "added" {print $$2}' $(ECO_CHANGES))
# The fill costs the ECO's worst paths about 0.15 ns of setup (make fill-timing, run R21), so repair
# works to 0.2 ns.
ECO_SETUP_MARGIN ?= 0.20

ECO_SOURCE_INPUTS := $(ECO_PATCHES) $(ECO_CHANGES) $(RTL_FILES) model/neman_pu_model.py model/gen_cases.py model/test_model.py \
  tb/neman_pu_tb.sv design.json
$(STAMPS)/eco_source.sum: $(ECO_SOURCE_INPUTS) FORCE
	$(call digest,$(ECO_SOURCE_INPUTS),$(ECO_SOURCE))

# the patched sources, a design description that names them, and the frozen check's exceptions
# until the layout exists: the new registers alone
$(ECO_BLOCK)/design.json: $(STAMPS)/eco_source.sum
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	cp --parents $(RTL_FILES) model/neman_pu_model.py model/gen_cases.py model/test_model.py tb/neman_pu_tb.sv \
	  design.json $(ECO_SOURCE)
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SOURCE) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; done
	sed -e 's#"rtl/#"$(ECO_SOURCE)/rtl/#g; s#"tb/#"$(ECO_SOURCE)/tb/#g; s#"model/#"$(ECO_SOURCE)/model/#g' \
	  $(ECO_SOURCE)/design.json > $@
	set -f; names=$$(printf '"%s", ' $(ECO_NEW_REGISTERS)); \
	  printf '# written by the Makefile\n[frozen]\nexcept = [%s]\n' "$${names%, }" > $(ECO_EXCEPT)

eco-source: $(ECO_BLOCK)/design.json

$(STAMPS)/eco_synth.sum: $(ECO_BLOCK)/design.json constraints/func.sdc tools/synth.tcl tools/tools.mk flow/plain_names.py FORCE
	$(call digest,$(ECO_RTL_FILES) constraints/func.sdc tools/synth.tcl tools/tools.mk flow/plain_names.py,$(TOOL_VERSIONS))

$(ECO_NETLIST): $(STAMPS)/eco_synth.sum
	$(call synthesize,$(ECO_BLOCK)/synth,$(TOP),$(ECO_RTL_FILES),constraints/func.sdc)

# new and changed logic against the final base netlist, with the flags' own gates
# Python orders its sets by a hash that changes from run to run, and with it the order of the patch's
# lines, in which the ECO script creates cells and nets, and with that the ECO's route. A fixed hash
# seed makes the patch and the route repeat.
ECO_PATCH_INPUTS := $(ECO_NETLIST) $(FINAL).v $(FINAL).def flow/eco_map.py flow/eco_netlist.py
$(STAMPS)/eco_patch.sum: $(ECO_PATCH_INPUTS) FORCE
	$(call digest,$(ECO_PATCH_INPUTS),)

$(ECO_PATCH): $(STAMPS)/eco_patch.sum
	mkdir -p $(@D)
	PYTHONHASHSEED=0 python3 flow/eco_map.py $(ECO_NETLIST) $(@D)/gates.v
	PYTHONHASHSEED=0 python3 flow/eco_netlist.py $(FINAL).v $(ECO_NETLIST) $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	  $(FINAL).def $@ --inserted 'scan_out*' --mapped $(@D)/gates.v > $(@D)/patch.log 2>&1 || { tail -n 20 $(@D)/patch.log; exit 1; }
	grep "^eco netlist" $(@D)/patch.log

# the patch on the routed database, its final report and GDS, and the frozen check's exceptions
# Setup is repaired to ECO_SETUP_MARGIN on the sign-off's extraction, with the base cells held, and
# hold is left as the base layout has it. The base cells that the ECO may change are listed in
# ECO_CHANGES, by the nets that they drive.
ECO_LAYOUT_INPUTS := $(ECO_PATCH) $(FINAL).gds $(ORFS_RESULTS)/6_1_fill.sdc flow/eco.tcl flow/corners.tcl $(ECO_CHANGES)
$(STAMPS)/eco_layout.sum: $(ECO_LAYOUT_INPUTS) FORCE
	$(call digest,$(ECO_LAYOUT_INPUTS),$(TOOL_VERSIONS) $(THREADS) $(ECO_SETUP_MARGIN) $(shell sha256sum flow/config.mk))

$(ECO_FINAL).gds: $(STAMPS)/eco_layout.sum
	rm -rf $(ECO_RESULTS) && mkdir -p $(ECO_RESULTS)
	rm -rf $(ECO_REPORTS)
	$(ORFS_ECO) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco ECO_START=$(abspath $(FINAL)) \
	  ECO_PATCH=$(abspath $(ECO_PATCH)) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_EXCEPT=$(abspath $(ECO_EXCEPT)) \
	  ECO_CHANGES=$(abspath $(ECO_CHANGES)) > $(ECO_BLOCK)/eco.log 2>&1 || { tail -n 20 $(ECO_BLOCK)/eco.log; exit 1; }
	test -f $(ECO_RESULTS)/6_1_fill.odb || { tail -n 20 $(ECO_BLOCK)/eco.log; exit 1; }
	if [ -f $(ECO_REPORTS)/6_0_eco_congestion.rpt ]; then cp $(ECO_REPORTS)/6_0_eco_congestion.rpt $(ECO_BLOCK)/congestion.rpt; \
	  else : > $(ECO_BLOCK)/congestion.rpt; fi
	grep "^eco:\|^worst slack" $(ECO_BLOCK)/eco.log | grep -v "^eco: removed _"
	cp $(ORFS_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ORFS_ECO) do-6_report do-gds
	mkdir -p $(ECO_BLOCK)/final
	for kind in odb def v spef gds; do cp $(ECO_RESULTS)/6_final.$$kind $(ECO_FINAL).$$kind; done

$(ECO_FINAL).def $(ECO_FINAL).v: $(ECO_FINAL).gds ;

eco: $(ECO_FINAL).gds

# metal and active fill of the GDS of $(1), in its top cell and clear of the SRAMs, then the density of
# every layer against the kit's rules; TopMetal2 is the chip's, so its density is printed and not judged
PYTHON_EXE ?= python3
define fill
	start=$$(date +%s); \
	$(PYTHON_EXE) flow/fill.py $(1).gds $(1)_filled.gds.new --threads $(THREADS) > $(1)_filled.log 2>&1 \
	  || { tail -n 20 $(1)_filled.log; exit 1; }; \
	echo "fill: $$(( $$(date +%s) - start )) s" | tee -a $(1)_filled.log
	$(PYTHON_EXE) flow/density_report.py $(1)_filled.gds.new --threads $(THREADS) --chip-layers TopMetal2 \
	  --json $(1)_filled.density.json
	mv $(1)_filled.gds.new $(1)_filled.gds
endef

FILL_INPUTS := flow/fill.py flow/density_report.py
$(STAMPS)/fill.sum: $(FINAL).gds $(FILL_INPUTS) FORCE
	$(call digest,$(FINAL).gds $(FILL_INPUTS),$(THREADS))

$(STAMPS)/eco_fill.sum: $(ECO_FINAL).gds $(FILL_INPUTS) FORCE
	$(call digest,$(ECO_FINAL).gds $(FILL_INPUTS),$(THREADS))

$(FINAL)_filled.gds: $(STAMPS)/fill.sum
	$(call fill,$(FINAL))

$(ECO_FINAL)_filled.gds: $(STAMPS)/eco_fill.sum
	$(call fill,$(ECO_FINAL))

fill: $(FINAL)_filled.gds $(ECO_FINAL)_filled.gds

# insertion delay, skew and fanout of the clock tree of $(1) at each corner, each in a session of
# its own on the sign-off's extraction of that corner (the views' extraction of the final DEF), with at
# most $(2) sinks on an accumulator leaf
define report_clock
	DEF=$(abspath $(1)).def FILL= FILL_LAYERS= CORNERS="slow fast" SPEF=$(abspath $(1))_clock RCX_RULES=$(RCX_RULES) \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(EXTRACTOR) flow/extract.tcl > $(1).clock_extract.log 2>&1 \
	  || { tail -n 20 $(1).clock_extract.log; exit 1; }
	for corner in slow fast; do \
	  STAGE=$(abspath $(1)) CORNER=$$corner SPEF=$(abspath $(1))_clock.$$corner.spef SDC=$(CURDIR)/constraints/func.sdc \
	    ACCUMULATOR_LEAF_LIMIT=$(2) PLATFORM_DIR=$(PLATFORM_DIR) $(ROUTER) flow/clock_report.tcl > $(1).clock_$$corner.log 2>&1; \
	  status=$$?; if grep -q '^clock report' $(1).clock_$$corner.log; then sed -n '/^clock report/,$$p' $(1).clock_$$corner.log; \
	    else tail -n 10 $(1).clock_$$corner.log; fi; [ $$status -eq 0 ] || exit 1; \
	done
	rm -f $(1)_clock.slow.spef $(1)_clock.fast.spef
endef

clock-report: $(FINAL).gds
	$(call report_clock,$(ORFS_RESULTS)/6_final,6)

# the ECO's new flip-flops join accumulator leaves, which may then carry the kit's fanout limit
clock-report-eco: $(ECO_FINAL).gds
	$(call report_clock,$(ECO_RESULTS)/6_final,8)

# global-route overflow in the SRAM channels, and in the strips and the logic region
define channel_overflow
	STAGE=$(abspath $(1)) REPORT=$(abspath $(2)) $(ROUTER) flow/channel_overflow.tcl > $(2).log 2>&1; status=$$?; \
	  sed -n '/^region/,$$p;/^FAIL/p' $(2).log; exit $$status
endef

channel-overflow: $(GLOBAL_ROUTE_ODB)
	$(call channel_overflow,$(ORFS_RESULTS)/5_1_grt,$(CONGESTION))

# the ECO's incremental global routes, on its final database
channel-overflow-eco: $(ECO_FINAL).gds
	$(call channel_overflow,$(ECO_RESULTS)/6_final,$(ECO_BLOCK)/congestion.rpt)

# slack from the repairs' placement estimates against the sign-off's extraction, at the SRAM
# inputs (hold, fast corner), on the read bus (setup, slow corner) and at every register input
estimate-error: $(FINAL).gds flow/estimate_error.tcl flow/estimate_error.py
	mkdir -p $(BLOCK)/estimate_error
	for corner in slow fast; do \
	  spef=$$(ls $(abspath $(BLOCK))/signoff/parasitics/$${corner}_*.spef) || exit 1; \
	  for source in estimated extracted; do \
	    [ $$source = estimated ] && parasitics= || parasitics=$$spef; \
	    STAGE=$(abspath $(FINAL)) CORNER=$$corner SDC=$(CURDIR)/constraints/func.sdc SPEF=$$parasitics \
	      OUT=$(abspath $(BLOCK))/estimate_error/$$corner.$$source.txt PLATFORM_DIR=$(PLATFORM_DIR) \
	      $(ROUTER) flow/estimate_error.tcl > $(BLOCK)/estimate_error/$$corner.$$source.log 2>&1 || \
	      { tail -n 20 $(BLOCK)/estimate_error/$$corner.$$source.log; exit 1; }; \
	  done; \
	done
	python3 flow/estimate_error.py $(BLOCK)/estimate_error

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

# floorplan and scan targets on the placed layout and the flow's settings, and on the ECO's layout
define check_floorplan
	DEF=$(abspath $(1)) FLOORPLAN_DEF=$(abspath $(FLOORPLAN_DEF)) \
	  CONFIG=$(CURDIR)/flow/config.mk PLATFORM_DIR=$(PLATFORM_DIR) $(ROUTER) flow/check_floorplan.tcl
endef

check-floorplan: $(PLACED_DEF) $(FLOORPLAN_DEF)
	$(call check_floorplan,$(PLACED_DEF))

check-floorplan-eco: $(ECO_FINAL).gds $(FLOORPLAN_DEF)
	$(call check_floorplan,$(ECO_FINAL).def)

# placed netlist against the sources
equivalence: $(PLACED_DEF)
	$(call prove_equivalence,$(BLOCK)/equivalence,$(BLOCK)/place/$(TOP).v,$(SYNTH_SOURCES),$(BLOCK)/synth/stages)

# final netlists of both revisions against their sources
equivalence-final: $(FINAL).gds
	$(call prove_equivalence,$(BLOCK)/equivalence_final,$(FINAL).v,$(SYNTH_SOURCES),$(BLOCK)/synth/stages)

equivalence-eco: $(ECO_FINAL).gds
	$(call prove_equivalence,$(ECO_BLOCK)/equivalence_final,$(ECO_FINAL).v,$(addprefix $(ECO_BLOCK)/synth/sources/,$(ECO_RTL_FILES)),$(ECO_BLOCK)/synth/stages)

# every stage of both revisions from a clean build to GDS, the sign-off command on each in turn,
# and the project's own checks on each; the stricter antenna checks run beside the sign-off
OWN_CHECKS := clock-report channel-overflow check-floorplan "scan-shift SIM_NETLIST=$(FINAL).v" \
  "reset-x SIM_NETLIST=$(FINAL).v" clock-report-eco channel-overflow-eco check-floorplan-eco \
  "scan-shift SIM_NETLIST=$(ECO_FINAL).v" "reset-x SIM_NETLIST=$(ECO_FINAL).v" equivalence-final equivalence-eco \
  views view-check closure-paths fill-timing
signoff:
	rm -rf $(BLOCK)
	$(MAKE) --no-print-directory final
	$(MAKE) --no-print-directory power-sources
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory fill
	@failed=0; \
	( $(call check_antennas,$(FINAL)_filled.gds,$(FINAL).def,$(BLOCK)/final/antenna_strict) ) > $(BLOCK)/antenna_strict.log 2>&1 & base=$$!; \
	( $(call check_antennas,$(ECO_FINAL)_filled.gds,$(ECO_FINAL).def,$(ECO_BLOCK)/final/antenna_strict) ) > $(ECO_BLOCK)/antenna_strict.log 2>&1 & eco=$$!; \
	signoff run signoff/$(TOP).toml -D build=$(BUILD) -j $(THREADS) --out $(BLOCK)/signoff || failed=$$((failed + 1)); \
	signoff run signoff/$(TOP)_eco.toml -D build=$(BUILD) -j $(THREADS) --out $(ECO_BLOCK)/signoff || failed=$$((failed + 1)); \
	wait $$base || { failed=$$((failed + 1)); echo "signoff: antenna-strict FAILED"; }; tail -n 3 $(BLOCK)/antenna_strict.log; \
	wait $$eco || { failed=$$((failed + 1)); echo "signoff: antenna-strict-eco FAILED"; }; tail -n 3 $(ECO_BLOCK)/antenna_strict.log; \
	for step in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$step || { failed=$$((failed + 1)); echo "signoff: $$step FAILED"; }; \
	done; \
	echo "signoff: $$failed failed"; \
	test $$failed -eq 0

# feed points of the drop analysis, where the chip's TopMetal2 straps cross the TopMetal1 straps
power-sources: $(FINAL).def flow/power_sources.py
	python3 flow/power_sources.py $(FINAL).def signoff/power_sources.toml
	git diff --stat -- signoff/power_sources.toml

# hand-off views of the final database $(1), given without its extension, in the folder $(2): the
# parasitics of each corner, then each mode's constraints with plain port delays and its timing view
# at each corner, each in a session of its own, and the abstract
RCX_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
# The extraction runs in OpenROAD on the DEF with the kit's technology LEF, as sign-off's does: the router's
# own extraction reads about 3% more capacitance, and its database holds a tenth of the kit's via
# resistance, which together put setup 77 ps below sign-off's figure.
EXTRACTOR := openroad -threads 1 -no_splash -no_init -exit
VIEW_CORNERS := func:slow func:typ func:fast shift:slow shift:typ shift:fast
define write_views
	rm -rf $(2) && mkdir -p $(2)
	DEF=$(abspath $(1)).def FILL= FILL_LAYERS= CORNERS="slow typ fast" SPEF=$(abspath $(2))/$(TOP) \
	  RCX_RULES=$(RCX_RULES) PLATFORM_DIR=$(PLATFORM_DIR) $(EXTRACTOR) flow/extract.tcl > $(2)/extract.log 2>&1 \
	  || { tail -n 20 $(2)/extract.log; exit 1; }
	for view in $(VIEW_CORNERS); do \
	  mode=$${view%:*}; corner=$${view#*:}; \
	  STAGE=$(abspath $(1)) CORNER=$$corner SPEF=$(abspath $(2))/$(TOP).$$corner.spef \
	    SDC=$(CURDIR)/constraints/$$mode.sdc OUT=$(abspath $(2))/$(TOP).$$mode.$$corner.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(ROUTER) flow/handoff_sdc.tcl > $(2)/sdc.$$mode.$$corner.log 2>&1 \
	    || { tail -n 20 $(2)/sdc.$$mode.$$corner.log; exit 1; }; \
	  grep -h "^handoff:" $(2)/sdc.$$mode.$$corner.log; \
	  lef=$$([ $$view = func:typ ] && echo LEF=$(abspath $(2))/$(TOP).lef); \
	  env STAGE=$(abspath $(1)) CORNER=$$corner MODE=$$mode SPEF=$(abspath $(2))/$(TOP).$$corner.spef \
	    SDC=$(abspath $(2))/$(TOP).$$mode.$$corner.sdc OUT=$(abspath $(2))/$(TOP) PLATFORM_DIR=$(PLATFORM_DIR) $$lef \
	    $(ROUTER) flow/views.tcl > $(2)/view.$$mode.$$corner.log 2>&1 \
	    || { tail -n 20 $(2)/view.$$mode.$$corner.log; exit 1; }; \
	done
	cp $(1)_filled.gds $(2)/$(TOP).gds
	cp $(1).v $(2)/
	ls $(2)
endef

# the views of $(1) in $(2) held to the layout: the abstract's pins, size and obstructions, and each
# corner's Liberty against the block's own timing on that corner's parasitics
define check_views
	ROUTER="$(ROUTER)" python3 flow/view_check.py --views $(2)/$(TOP) --stage $(abspath $(1)) --def $(1).def \
	  --constraints constraints --platform $(PLATFORM_DIR) --jobs $(VIEW_CHECK_JOBS) $(VIEW_CORNERS)
endef
VIEW_CHECK_JOBS := 4

VIEW_INPUTS := flow/corners.tcl flow/extract.tcl flow/views.tcl flow/handoff_sdc.tcl constraints/func.sdc constraints/shift.sdc
views: $(FINAL)_filled.gds $(ECO_FINAL)_filled.gds $(VIEW_INPUTS)
	$(call write_views,$(FINAL),$(BLOCK)/views)
	$(call write_views,$(ECO_FINAL),$(ECO_BLOCK)/views)

view-check: flow/view_check.py
	$(call check_views,$(FINAL),$(BLOCK)/views)
	$(call check_views,$(ECO_FINAL),$(ECO_BLOCK)/views)

# kit antenna rules on the GDS of $(1) without the credit of diffusion that joins only through a
# higher metal, the deck derived at run time into the folder $(2)
check_antennas = mkdir -p $(3) && python3 flow/antenna_strict.py --gds $(1) --top $(TOP) --def $(2) \
  --output $(3) --threads 2 > $(3)/markers.txt; status=$$?; tail -n 20 $(3)/markers.txt; exit $$status

antenna-strict: $(FINAL)_filled.gds flow/antenna_strict.py
	$(call check_antennas,$(FINAL)_filled.gds,$(FINAL).def,$(BLOCK)/final/antenna_strict)

antenna-strict-eco: $(ECO_FINAL)_filled.gds flow/antenna_strict.py
	$(call check_antennas,$(ECO_FINAL)_filled.gds,$(ECO_FINAL).def,$(ECO_BLOCK)/final/antenna_strict)

# the five worst paths of each group, setup at the slow corner and hold at the fast one, in both modes,
# on the sign-off's parasitics of the layout $(1), into the file $(2)
define closure_paths
	rm -f $(2)
	for mode in func shift; do for corner in slow fast; do \
	  spef=$$(ls $(abspath $(dir $(1)))/../signoff/parasitics/$${corner}_*.spef) || exit 1; \
	  STAGE=$(abspath $(1)) CORNER=$$corner MODE=$$mode SDC=$(CURDIR)/constraints/$$mode.sdc SPEF=$$spef \
	    PLATFORM_DIR=$(PLATFORM_DIR) $(ROUTER) flow/closure_paths.tcl > $(2).log 2>&1 || { tail -n 20 $(2).log; exit 1; }; \
	  sed -n '/^closure paths/,$$p' $(2).log | grep -v "^\[" >> $(2); \
	done; done
	cat $(2)
endef

closure-paths: flow/closure_paths.tcl
	$(call closure_paths,$(FINAL),$(BLOCK)/final/closure_paths.txt)
	$(call closure_paths,$(ECO_FINAL),$(ECO_BLOCK)/final/closure_paths.txt)

# setup and hold of the layout $(1) with its metal fill, from the router's database $(2), against the
# same layout without fill, and the capacitance that the fill adds by net class and by layer
# Every fill shape is extracted as a box of VSS, which bounds floating fill from above.
FILL_TIMING_JOBS := 4
define fill_timing
	ROUTER="$(ROUTER)" EXTRACTOR="$(EXTRACTOR)" $(PYTHON_EXE) flow/fill_timing.py --final $(1) --stage $(2) \
	  --constraints constraints --platform $(PLATFORM_DIR) --rules $(RCX_RULES) --report $(dir $(1))fill_timing.txt \
	  --jobs $(FILL_TIMING_JOBS)
endef

# one thread in each of the four sessions at a time
fill-timing: override THREADS := 1
fill-timing: flow/fill_timing.py flow/fill_shapes.py flow/extract.tcl flow/fill_timing.tcl
	$(call fill_timing,$(FINAL),$(ORFS_RESULTS)/6_final)
	$(call fill_timing,$(ECO_FINAL),$(ECO_RESULTS)/6_final)

# pictures of the routed block, and of the ECO's layout with its new cells marked
PICTURE_LEFS := --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --lef $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
picture: $(FINAL).def $(ECO_FINAL).def flow/picture.py
	python3 flow/picture.py $(FINAL).def doc/layout.png $(PICTURE_LEFS) --width 360
	python3 flow/picture.py $(ECO_FINAL).def doc/layout_eco.png $(PICTURE_LEFS) --width 360 \
	  --mark '^(eco_|g_seed_[0-9]+\.u_seed_accumulator\.(seed|held)_saturated_reg)'

# reference model checks
model-test:
	python3 -m pytest -q model/test_model.py

# specification lock, design description, bench runs, coverage and mutants on the RTL, and on the
# ECO's patched RTL with its patched bench
bench:
	signoff run signoff/$(TOP).toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BLOCK)/signoff-rtl

bench-eco: $(ECO_BLOCK)/design.json
	signoff run signoff/$(TOP)_eco.toml -D build=$(BUILD) -j $(THREADS) --only lock,design,bench,coverage,mutants \
	  --out $(ECO_BLOCK)/signoff-rtl

# the checks of every landing, counted on the last line
CI_STEPS := model-test bench bench-eco place timing early check-floorplan equivalence scan-shift reset-x
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "ci: $$step passed"; \
	  else failed=$$((failed + 1)); echo "ci: $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

FORCE:

# own checks by simulation, on the latest netlist
SIM_NETLIST ?= $(BLOCK)/place/$(TOP).v
CHAINED_FLOPS = $$(grep "^ *sg13g2_sdfrbp_" $(abspath $(SIM_NETLIST)) | grep -vc "u_reset_sync")

# a pattern shifted through every scan chain
scan-shift: $(SIM_NETLIST)
	$(call simulate,$(BLOCK)/scan_shift,$(SIM_NETLIST),tb/scan_shift_tb.sv,scan_shift_tb,+flops=$(CHAINED_FLOPS))

# no control output unknown after reset, from an unknown power-up state
reset-x: $(SIM_NETLIST)
	$(call simulate,$(BLOCK)/reset_x,$(SIM_NETLIST),tb/reset_x_tb.sv,reset_x_tb,)
