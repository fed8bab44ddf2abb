# TOOLS
SYNTH_TOOL = gatesyn
PNR_TOOL   = laypnr
EQ_TOOL    = eqcheck

THREADS      ?= 8
SIDE_THREADS ?= 4

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR  = $(FLOW_HOME)/platforms/asap7
SIGNOFF_DIR  ?= /opt/signoff

# Files of this folder that steer a stage, for its content stamp
SYNTH_SCRIPT   = tools/synth.tcl
EQ_JOB_RTL     = tools/eqcheck/rtl.yaml.in
EQ_JOB_NETLIST = tools/eqcheck/netlist.yaml.in
EQ_JOB_UNIT    = tools/eqcheck/unit.yaml.in
EQ_STRIP_PORTS = tools/eqcheck/strip_ports.py
EQ_EXPORT      = tools/eqcheck/export_netlist.tcl

# RUN-TIME LIBERTY COPIES
# Slow corner only. LVT is named first, then RVT. SLVT is copied for the checks of repaired netlists but
# never given to synthesis. The macros' views come last because they are in ns.
LIB_GROUPS  = AO INVBUF OA SEQ SIMPLE
MACROS      = fakeregfile_32x46 fakeregfile_64x64 fakeregfile_128x64
ss_libs     = $(foreach group,$(LIB_GROUPS),$(notdir $(basename $(basename $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(1)_SS_nldm_2*.lib*)))).lib)
SYNTH_LIBS  = $(addprefix $(BUILD)/lib/,$(call ss_libs,LVT) $(call ss_libs,RVT) $(addsuffix .lib,$(MACROS)))
CHECK_LIBS  = $(SYNTH_LIBS) $(addprefix $(BUILD)/lib/,$(call ss_libs,SLVT))
SYNTH_LEFS  = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
              $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
              $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
              $(addprefix $(PLATFORM_DIR)/lef/,$(addsuffix .lef,$(MACROS)))

$(BUILD)/lib/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib.gz | $(BUILD)/lib
	@gunzip -c $< > $@.tmp && mv $@.tmp $@

$(BUILD)/lib/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib | $(BUILD)/lib
	@cp $< $@

$(BUILD)/lib:
	@mkdir -p $@

# SYNTHESIS
# The core clock is mapped at SYNTH_CORE_PERIOD ps, 36 ps inside the functional constraints' 727.3 ps. At
# 727.3 ps the mapper stopped once its own estimate met, and placement, scan and the tree then took the rest
# (run 20: +12.8 ps at SS with 809 endpoints under 40 ps; run 23 at 691 ps: +13.8 ps and 305).
# $(1): output folder
SYNTH_CORE_PERIOD ?= 691
define run_synth
	@rm -rf $(1) && mkdir -p $(1)
	@sed -E 's/^set core_period [0-9.]+$$/set core_period $(SYNTH_CORE_PERIOD)/' $(SDC_FUNC) > $(1)/synth.sdc
	@grep -q -x 'set core_period $(SYNTH_CORE_PERIOD)' $(1)/synth.sdc \
	  || { echo "synthesis: no line 'set core_period' in $(SDC_FUNC)"; exit 1; }
	@echo "synthesis: $(SYNTH_TOOL) $(SYNTH_SCRIPT), log in $(1)/synth.log"
	@env SYNTH_TOP=$(TOP) SYNTH_OUT=$(abspath $(1)) SYNTH_THREADS=$(SIDE_THREADS) \
	  SYNTH_RTL="$(abspath $(RTL_FILES))" SYNTH_INCLUDE=$(abspath rtl) \
	  SYNTH_SDC=$(abspath $(1)/synth.sdc) SYNTH_SDC_DIR=$(SIGNOFF_DIR) \
	  SYNTH_LIBS="$(abspath $(SYNTH_LIBS))" SYNTH_LEFS="$(SYNTH_LEFS)" SYNTH_RC=$(PLATFORM_DIR)/setRC.tcl \
	  /usr/bin/time -f 'run time %e s, peak memory %M kB' \
	  $(SYNTH_TOOL) $(SYNTH_SCRIPT) > $(1)/synth.log 2>&1 \
	  || { tail -20 $(1)/synth.log; exit 1; }
	@{ grep -E '^Note: \[FLOW-04[0-6]\]|^run time' $(1)/synth.log; \
	  echo; cat $(1)/reports/results.txt; \
	  echo; cat $(1)/reports/flops_by_clock.txt; \
	  echo; cat $(1)/reports/setup_ends.txt; } > $(1)/reports/summary.txt
	@cat $(1)/reports/summary.txt
endef

# LAYOUT STAGES
# $(1): script in flow/, $(2): log name, $(3): more environment
define run_stage
	@mkdir -p $(PNR_DIR) $(BUILD)/logs
	@echo "layout: flow/$(1).tcl, log in $(BUILD)/logs/$(2).log"
	@env FLOW_HOME=$(FLOW_HOME) PNR_DIR=$(abspath $(PNR_DIR)) THREADS=$(THREADS) \
	  SYNTH_NETLIST=$(abspath $(SYNTH_NETLIST)) SDC_FUNC=$(abspath $(SDC_FUNC)) SDC_SHIFT=$(abspath $(SDC_SHIFT)) \
	  SCAN_STITCH=$(SCAN_STITCH) \
	  $(3) \
	  $(PNR_TOOL) -exit -no_init flow/$(1).tcl > $(BUILD)/logs/$(2).log 2>&1 \
	  || { tail -30 $(BUILD)/logs/$(2).log; exit 1; }
	@grep -E 'worst setup slack|^Design area|^scan:' $(BUILD)/logs/$(2).log || true
endef

# SIMULATION
# The simulator (poppy) is reached through this hook, which the unit and scan scripts call too.
SIM_HOOK = tools/simulate

# $(1): netlist, $(2): chain description, $(3): output folder
define run_scan_sim
	python3 scripts/scan_shift_sim.py --simulate $(SIM_HOOK) $(1) $(2) $(3)
endef

# EQUIVALENCE
# The checker refuses inputs reached through a link and inputs in its working folder, so each job runs in
# the real path of its folder with its inputs one level below.
EQ_WALL_S ?= 1800
eq_libs = $(foreach lib,$(abspath $(CHECK_LIBS)),'$(shell readlink -f $(lib))',)

# $(1): job folder, $(2): job template
define run_job
	@sed -e "s|@TOP@|$(TOP)|g" -e "s|@LIBS@|$(eq_libs)|" -e 's|,]|]|' \
	  -e "s|@WALL@|$(EQ_WALL_S)|" -e "s|@THREADS@|$(SIDE_THREADS)|" \
	  -e "s|@GOLDEN_X@|$$(cat $(1)/golden_x)|" $(2) > $(1)/job.yaml
	@cd $$(readlink -f $(1)) && $(EQ_TOOL) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -E 'Verdict' run.log; exit $$status
endef

# The synthesized netlist against the RTL, with the inner stages of synthesis as hints. Where the reference
# holds unknown values, these may take any value in the netlist.
# $(1): job folder, $(2): synthesis folder
define run_equiv_rtl
	@rm -rf $(1) && mkdir -p $(1)/in
	@echo "equivalence: $(2)/$(TOP).v against the RTL, in $(1)"
	@cp $(2)/$(TOP).v $(1)/in/netlist.v
	@cp -r $(2)/reference.v $(2)/reference.v.boxes $(2)/stages $(1)/in/
	@if grep -qE '^(x|undriven|full_case|parallel_case) ' $(2)/reference.findings; \
	  then echo dont_care; else echo free; fi > $(1)/golden_x
	$(call run_job,$(1),$(EQ_JOB_RTL))
endef

# A layout netlist against the synthesized one, register by register, with scan_en held low. Scan outputs
# are stitched in the layout only, so both copies lose them.
# $(1): job folder, $(2): layout netlist, $(3): synthesized netlist
define run_equiv_netlist
	@rm -rf $(1) && mkdir -p $(1)/in
	@echo "equivalence: $(2) against $(3), in $(1)"
	@python3 $(EQ_STRIP_PORTS) $(3) $(1)/in/golden.v scan_out
	@python3 $(EQ_STRIP_PORTS) $(2) $(1)/in/netlist.v scan_out
	@echo free > $(1)/golden_x
	$(call run_job,$(1),$(EQ_JOB_NETLIST))
endef

# One unit of this tree, synthesized on its own at the parameters given, against the reference of the same
# unit written from a release's RTL, with the inner stages of its synthesis as hints. Every input named clk
# or with a one-letter prefix (rclk, wclk, cclk) is a clock. The control rule stays on where the unit has
# one clock only. The job folder's result file gets one line, and PASS only when the checker exits with 0.
# $(1): job folder, $(2): module, $(3): parameters (NAME=VALUE), $(4): sources of this tree, $(5): sources
# of the release
define run_equiv_unit
	@rm -rf $(1) && mkdir -p $(1)/in
	@echo "equivalence: unit $(strip $(2) $(3)) against the release, in $(1)"
	@/usr/bin/time -f %e -o $(1)/synth.seconds \
	  $(SYNTH_TOOL) --top $(2) $(addprefix -G ,$(3)) $(addprefix -I ,$(sort $(dir $(4)))) --ignore-assertions \
	  $(addprefix --lib ,$(SYNTH_LIBS)) --registers keep --same-polarity --hierarchical --across \
	  --threads $(SIDE_THREADS) --stages $(1)/in/stages -o $(1)/in/netlist.v $(4) > $(1)/synth.log 2>&1 \
	  || { echo "$(strip $(2) $(3)): FAIL, synthesis of this tree's unit stopped" > $(1)/result; tail -5 $(1)/synth.log; exit 1; }
	@$(SYNTH_TOOL) ref --top $(2) $(addprefix -G ,$(3)) $(addprefix -I ,$(sort $(dir $(5)))) --ignore-assertions \
	  $(addprefix --lib ,$(SYNTH_LIBS)) --findings $(1)/reference.findings -o $(1)/in/reference.v $(5) \
	  > $(1)/reference.log 2>&1 \
	  || { echo "$(strip $(2) $(3)): FAIL, no reference of the release's unit" > $(1)/result; tail -5 $(1)/reference.log; exit 1; }
	@sed -nE 's/^ *input ([a-z]?clk);$$/\1/p' $(1)/in/reference.v | paste -sd, - > $(1)/clocks
	@test -s $(1)/clocks || { echo "$(strip $(2) $(3)): FAIL, no clock input" > $(1)/result; exit 1; }
	@if grep -qE '^(x|undriven|full_case|parallel_case) ' $(1)/reference.findings; \
	  then echo dont_care; else echo free; fi > $(1)/golden_x
	@sed -e "s|@UNIT@|$(2)|g" -e "s|@LIBS@|$(eq_libs)|" -e 's|,]|]|' \
	  -e "s|@CLOCKS@|$$(cat $(1)/clocks)|" -e "s|@CONTROL_RULE@|$$(grep -q , $(1)/clocks && echo off || echo on)|" \
	  -e "s|@WALL@|$(EQ_WALL_S)|" -e "s|@THREADS@|$(SIDE_THREADS)|" \
	  -e "s|@GOLDEN_X@|$$(cat $(1)/golden_x)|" $(EQ_JOB_UNIT) > $(1)/job.yaml
	@cd $$(readlink -f $(1)) && /usr/bin/time -f %e -o proof.seconds $(EQ_TOOL) --config job.yaml > run.log 2>&1; \
	  status=$$?; verdict=$$(sed -nE 's/.*Verdict: ([A-Z -]*[A-Z]).*/\1/p' run.log | tail -1); \
	  point=$$(sed -nE 's/.*Found difference for PO: ([^ ]+).*/ at \1/p' run.log | head -1); \
	  if [ $$status -eq 0 ]; then outcome=PASS; else outcome=FAIL; fi; \
	  echo "$(strip $(2) $(3)): $$outcome, $${verdict:-no verdict}$$point (exit $$status)," \
	    "synthesis $$(cat synth.seconds) s, proof $$(tail -1 proof.seconds) s" > result; \
	  cat result; exit $$status
endef

# Netlist of a layout database, for the equivalence check
# $(1): database, $(2): netlist
define export_netlist
	@env FLOW_HOME=$(FLOW_HOME) EXPORT_DB=$(abspath $(1)) EXPORT_NETLIST=$(abspath $(2)) \
	  $(PNR_TOOL) -exit -no_init $(EQ_EXPORT) > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
endef


# OWN CHECKS
# A layout-side script of scripts/ in one session of the router's timer.
# $(1): script, $(2): log, $(3): environment
define run_check_script
	@mkdir -p $(BUILD)/logs
	@env FLOW_HOME=$(FLOW_HOME) PNR_DIR=$(abspath $(PNR_DIR)) THREADS=$(SIDE_THREADS) SDC_FUNC=$(abspath $(SDC_FUNC)) \
	  $(3) $(PNR_TOOL) -exit -no_init $(1) > $(BUILD)/logs/$(2).log 2>&1 \
	  || { grep -E '^FAIL|^Error' $(BUILD)/logs/$(2).log; tail -5 $(BUILD)/logs/$(2).log; exit 1; }
	@grep -E '^FIGURE|^FAIL|CHECKS' $(BUILD)/logs/$(2).log || true
endef
