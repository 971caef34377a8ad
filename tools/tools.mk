# synthesis, place and route, simulation and equivalence
SYNTHESIS := gatesyn
ROUTER_EXE := /usr/local/bin/laypnr
SIMULATOR := poppy
SIMULATE = $(SIMULATOR) sim
EQUIVALENCE := eqcheck

TOOLS_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
TOOL_VERSIONS := $(shell $(SYNTHESIS) --version 2>/dev/null; $(ROUTER_EXE) -version 2>/dev/null | tail -n 1; \
                   $(EQUIVALENCE) --version 2>/dev/null; $(SIMULATOR) --version 2>/dev/null)

# a Tcl script in the router, with THREADS threads
ROUTER = $(ROUTER_EXE) -threads $(THREADS) -no_splash -exit

# the router's own bound on the skew of each tree that its tree builder makes, which otherwise spends
# skew on timing; the clock tree script passes these words on
export CLOCK_TREE_TOOL_ARGS := -max_skew 0.1

# synthesis of $(2) from $(3) under the constraints $(4), into the folder $(1); the sources are
# copied first, so that the netlist and its reference for equivalence come from one text
define synthesize
	rm -rf $(1) && mkdir -p $(1)/sources
	cp --parents $(3) $(1)/sources
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_OUT=$(abspath $(1)) SYNTH_THREADS=$(THREADS) SYNTH_TOP=$(2) \
	SYNTH_SOURCES="$(addprefix $(abspath $(1))/sources/,$(3))" SYNTH_SDC=$(4) SYNTH_SDC_DIR=$(SIGNOFF_DIR) \
	  $(SYNTHESIS) $(TOOLS_DIR)/synth.tcl > $(1)/synth.log 2>&1 || { tail -n 20 $(1)/synth.log; exit 1; }
	grep -h "FLOW-040\|PROOF-001" $(1)/synth.log
	# the tag that synthesis appends to register cell names ($$_DFF_P_ and the like) becomes _reg, and
	# names with a bracket before their end become plain, so that parasitics read back find every name
	sed -i -E 's/\$$_DFFE?_[A-Z0-9]+_ /_reg /' $(1)/$(2).v
	! grep -q '\$$' $(1)/$(2).v
	python3 flow/plain_names.py $(1)/$(2).v
endef

# equivalence job $(2) in the folder $(1), with the keys $(3)
define equivalence_job
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(TOP)'" \
	  "verilog_design2_top: '$(TOP)'" \
	  "liberty_files: ['$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib', '$(PLATFORM_DIR)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib']" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk']" \
	  "hints: ['in/stages']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: 3600" \
	  "report_json: $(2).json" \
	  "log_file: $(2).log" \
	  $(3) > $(1)/$(2).yaml
endef

# proof of the netlist $(2) against the sources $(3) in the folder $(1), with the stages of
# synthesis in $(4). Scan shift is held off, and the scan outputs, which the sources tie low, are
# left out. The reset bypass mux of test mode is built of gates that may pulse as test_mode turns
# (MAP-008), so the job "functional" holds test_mode low with the pulse rule on, and the job
# "test_mode" leaves it free with that rule off.
FUNCTIONAL_JOB := "constants: {scan_en: 0, test_mode: 0}"
TEST_MODE_JOB := "constants: {scan_en: 0}" "control_rule: off"

define prove_equivalence
	rm -rf $(1) && mkdir -p $(1)/in
	$(SYNTHESIS) ref --top $(TOP) --lib $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --lib $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib \
	  --remove-port scan_out --findings $(1)/in/findings.txt -o $(1)/in/ref.v $(3) > $(1)/ref.log 2>&1 \
	  || { tail -n 20 $(1)/ref.log; exit 1; }
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  text = re.sub(r"\(\s*([^;]*?)\);", lambda m: "(" + ",".join(p for p in m.group(1).split(",") if p.strip() != "scan_out") + ");", text, count=1); \
	  text = re.sub(r"\boutput\s+\[7:0\]\s+scan_out;", "wire [7:0] scan_out;", text); open(sys.argv[2], "w").write(text)' \
	  $(2) $(1)/in/net.v
	cp -r $(4) $(1)/in/stages
	$(call equivalence_job,$(1),functional,$(FUNCTIONAL_JOB))
	$(call equivalence_job,$(1),test_mode,$(TEST_MODE_JOB))
	cd "$$(realpath $(1))" && for job in functional test_mode; do \
	  $(EQUIVALENCE) --config $$job.yaml > $$job.out 2>&1; status=$$?; \
	  verdict=$$(grep -o 'Verdict: [^(]*([^)]*)' $$job.out | tail -n 1); echo "$$job: $$verdict"; \
	  case "$$verdict" in "Verdict: EQUIVALENT"*) result=proven;; "Verdict: NOT-EQUIVALENT"*) result=differs;; \
	    *) result=undecided;; esac; \
	  echo "equivalence: $$job $$result"; \
	  [ $$status -eq 0 ] || exit $$status; done
endef

# four-state simulation of the netlist $(2) with the bench $(3), top $(4), plusargs $(5), in the folder $(1);
# cells and SRAMs run on the kit's models without delays
KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
define simulate
	mkdir -p $(1)
	cd $(1) && $(SIMULATOR) sim -nospecify -DFUNCTIONAL $(addprefix -v ,$(KIT_MODELS)) \
	  $(abspath $(2)) $(abspath $(3)) --top $(4) $(5) > $(4).log 2>&1; status=$$?; \
	  grep -h "PASS\|FAIL\|chain" $(4).log; exit $$status
endef
