# The product: the block (loughrea_brc, band delays up to 64 cycles) or its derivative (loughrea_brc_d128,
# up to 128 cycles). Both are built from the same RTL and constraints, each in a build folder of its own.
TOP   ?= loughrea_brc
D128   = $(filter loughrea_brc_d128,$(TOP))
BUILD ?= $(if $(D128),build/d128,build)
export TOP

# build/ may be a link made by hand to a cache disk, or a plain folder (CI)
$(shell mkdir -p "$$(readlink -m $(BUILD))")

SYNTH_DIR     = $(BUILD)/synth
PNR_DIR       = $(BUILD)/pnr
SIGNOFF_OUT   = $(BUILD)/signoff/$(TOP)
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).v
SDC_FUNC      = constraints/loughrea_brc.func.sdc
SDC_SHIFT     = constraints/loughrea_brc.shift.sdc
SIGNOFF_CFG   = signoff/$(TOP).toml
SCAN_STITCH  ?= 1
SCAN_CHAINS   = $(PNR_DIR)/scan_chains.txt
PYTHON_EXE   ?= /opt/eda/bin/python3

# Parasitics of the final layout, extracted as the sign-off run extracts them (one set of RC rules serves
# both corners). The views, the own checks and the ECO read them, so the views exist before sign-off.
SPEF_FINAL = $(PNR_DIR)/6_final.spef
SPEF_SLOW ?= $(SPEF_FINAL)
SPEF_FAST ?= $(SPEF_FINAL)

# Packages first, in the order the design description gives, else by name
DESIGN_JSON ?= $(if $(D128),design_d128.json,design.json)
RTL_FILES ?= $(or $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null), \
                  $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv))))

all: finish

include tools/flow.mk

.PHONY: nco-hazard-strict nco-load-tests nco-reset-merge nco-reset-merge-edges phase-load-tests phase-mod-load phase-start-load unit-mutants merge-proof liberty-compare abstract-check bench-mutants metal-trial metal-trial-signoff metal-trial-timing metal-trial-base-fault spare-check scan-in-hold grade-budget power-breakdown unit record views-commit extract parasitics release worst-paths picture views reset-latency ci checks lane-skew clock-checks latency xcheck floorplan-check all synth floorplan place cts route finish eco eco-trial signoff early ci-flow equiv equiv-synth \
        equiv-place equiv-final scan-sim model clean FORCE

# CONTENT STAMPS
# A stage reruns when the content of its inputs or settings changes, not their dates. Each stamp is rewritten
# only when the hashes differ, and every stage depends on its own stamp alone.
# $(1): stage, $(2): input files, $(3): settings
define stamp
$(BUILD)/$(1).inputs.sha256: $(2) FORCE
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv -f $$@.new $$@; echo "$(1): inputs changed"; fi
endef

FLOW_COMMON = flow/settings.tcl $(SDC_FUNC)
SCAN_FILES  = $(if $(filter 1,$(SCAN_STITCH)),flow/scan_swap.tcl flow/scan_stitch.tcl)

$(eval $(call stamp,synth,$(RTL_FILES) $(wildcard rtl/*.svh) $(SDC_FUNC) $(SYNTH_SCRIPT) $(SYNTH_LIBS) tools/flow.mk,$(TOP)))
$(eval $(call stamp,floorplan,$(SYNTH_NETLIST) flow/floorplan.tcl $(FLOW_COMMON) $(SCAN_FILES),scan=$(SCAN_STITCH)))
$(eval $(call stamp,pdn,$(PNR_DIR)/1_floorplan.odb flow/pdn.tcl $(FLOW_COMMON),))
$(eval $(call stamp,place,$(PNR_DIR)/2_pdn.odb flow/place.tcl flow/spares.tcl $(FLOW_COMMON) $(SCAN_FILES),scan=$(SCAN_STITCH)))
$(eval $(call stamp,cts,$(PNR_DIR)/3_place.odb flow/cts.tcl flow/shift_hold.tcl $(SDC_SHIFT) $(FLOW_COMMON),))
$(eval $(call stamp,route,$(PNR_DIR)/4_cts.odb flow/route.tcl $(FLOW_COMMON),))
$(eval $(call stamp,finish,$(PNR_DIR)/5_route.odb flow/finish.tcl flow/merge_gds.py $(FLOW_COMMON),))
$(eval $(call stamp,extract,$(PNR_DIR)/6_final.def flow/extract.tcl $(FLOW_COMMON),))
$(eval $(call stamp,eco,$(PNR_DIR)/6_final.odb flow/eco.tcl flow/modes.tcl flow/extract.tcl flow/def_nets.py $(SDC_SHIFT) $(SPEF_SLOW) $(SPEF_FAST) $(FLOW_COMMON),))

# SYNTHESIS
synth: $(SYNTH_NETLIST)
$(SYNTH_NETLIST): $(BUILD)/synth.inputs.sha256
	$(call run_synth,$(SYNTH_DIR))

# LAYOUT
floorplan: $(PNR_DIR)/2_pdn.odb
$(PNR_DIR)/1_floorplan.odb: $(BUILD)/floorplan.inputs.sha256
	$(call run_stage,floorplan,1_floorplan)
$(PNR_DIR)/2_pdn.odb: $(BUILD)/pdn.inputs.sha256
	$(call run_stage,pdn,2_pdn)

place: $(PNR_DIR)/3_place.odb
$(PNR_DIR)/3_place.odb: $(BUILD)/place.inputs.sha256
	$(call run_stage,place,3_place)

cts: $(PNR_DIR)/4_cts.odb
$(PNR_DIR)/4_cts.odb: $(BUILD)/cts.inputs.sha256
	$(call run_stage,cts,4_cts)
	$(call run_stage,shift_hold,4_cts_shift_hold)

route: $(PNR_DIR)/5_route.odb
$(PNR_DIR)/5_route.odb: $(BUILD)/route.inputs.sha256
	$(call run_stage,route,5_route)

finish: $(PNR_DIR)/6_final.gds
$(PNR_DIR)/6_final.gds: $(BUILD)/finish.inputs.sha256
	$(call run_stage,finish,6_final)

extract: $(SPEF_FINAL)
$(SPEF_FINAL): $(BUILD)/extract.inputs.sha256
	@echo "extraction: flow/extract.tcl, log in $(BUILD)/logs/6_extract.log"
	@env FLOW_HOME=$(FLOW_HOME) PNR_DIR=$(abspath $(PNR_DIR)) THREADS=$(THREADS) \
	  EXTRACT_DEF=$(abspath $(PNR_DIR)/6_final.def) EXTRACT_SPEF=$(abspath $@) \
	  openroad -exit -no_init flow/extract.tcl > $(BUILD)/logs/6_extract.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/6_extract.log; exit 1; }

eco: $(PNR_DIR)/7_eco.odb
$(PNR_DIR)/7_eco.odb: $(BUILD)/eco.inputs.sha256
	$(call run_stage,eco,7_eco,SPEF_SLOW=$(abspath $(SPEF_SLOW)) SPEF_FAST=$(abspath $(SPEF_FAST)))
	@grep -E '^eco' $(BUILD)/logs/7_eco.log

# The ECO stage on a damaged copy of the signed-off layout, in a build folder of its own. The copy keeps every
# wire, so the sign-off run's parasitics still fit it.
ECO_TRIAL = $(BUILD)/eco_trial

eco-trial: $(PNR_DIR)/6_final.odb
	$(call run_check_script,tests/faults/eco_damage.tcl,eco_damage,DAMAGE_DB=$(abspath $(PNR_DIR)/6_final.odb) \
	  DAMAGE_OUT=$(abspath $(ECO_TRIAL)/pnr) SDC_SHIFT=$(abspath $(SDC_SHIFT)) \
	  SPEF_SLOW=$(abspath $(SPEF_SLOW)) SPEF_FAST=$(abspath $(SPEF_FAST)))
	@grep -E '^(damage|damaged):' $(BUILD)/logs/eco_damage.log
	$(MAKE) eco BUILD=$(ECO_TRIAL) SPEF_SLOW=$(abspath $(SPEF_SLOW)) SPEF_FAST=$(abspath $(SPEF_FAST))

# EQUIVALENCE
# The synthesized netlist is proved against the RTL, and each layout netlist against the synthesized one,
# register by register with scan_en held low. A job reruns only when the content of its inputs changes.
equiv: equiv-synth equiv-place
equiv-synth: $(BUILD)/equiv/synth.pass
equiv-place: $(BUILD)/equiv/place.pass
equiv-final: $(BUILD)/equiv/final.pass

EQ_LAYOUT = $(SYNTH_NETLIST) $(CHECK_LIBS) $(EQ_JOB_NETLIST) $(EQ_STRIP_PORTS)
$(eval $(call stamp,equiv-synth,$(SYNTH_NETLIST) $(RTL_FILES) $(wildcard rtl/*.svh) $(CHECK_LIBS) $(EQ_JOB_RTL),))
$(eval $(call stamp,equiv-place,$(PNR_DIR)/3_place.v $(EQ_LAYOUT),))
$(eval $(call stamp,equiv-final,$(PNR_DIR)/6_final.v $(EQ_LAYOUT),))

$(BUILD)/equiv/synth.pass: $(BUILD)/equiv-synth.inputs.sha256
	@rm -f $@
	$(call run_equiv_rtl,$(BUILD)/equiv/synth,$(SYNTH_DIR))
	@touch $@

$(BUILD)/equiv/place.pass: $(BUILD)/equiv-place.inputs.sha256
	@rm -f $@
	$(call run_equiv_netlist,$(BUILD)/equiv/place,$(PNR_DIR)/3_place.v,$(SYNTH_NETLIST))
	@touch $@

$(BUILD)/equiv/final.pass: $(BUILD)/equiv-final.inputs.sha256
	@rm -f $@
	$(call run_equiv_netlist,$(BUILD)/equiv/final,$(PNR_DIR)/6_final.v,$(SYNTH_NETLIST))
	@touch $@

$(PNR_DIR)/3_place.v: $(PNR_DIR)/3_place.odb
	$(call export_netlist,$<,$@)

$(PNR_DIR)/6_final.v: $(PNR_DIR)/6_final.gds

# MERGE PROOF
# Release 3.2 was a metal-only change: release 3.1's RTL with the patch of eco/write_hold/rtl.patch, both held
# at the release's commit. The trunk has taken the change in, and at the block's parameters its synthesized
# netlist must equal, register by register, the netlist of that patched RTL. The trunk's delay RAMs stand one
# level deeper (the generate block g_ram), so the golden's paths to them are renamed first.
MERGE_RELEASE = e7b3664
MERGE_DIR     = $(BUILD)/merge
merge-proof: $(SYNTH_NETLIST) $(CHECK_LIBS)
	@test -z "$(D128)" || { echo "merge proof: the block's build only"; exit 1; }
	@rm -rf $(MERGE_DIR) && mkdir -p $(MERGE_DIR)/src
	git archive $(MERGE_RELEASE) rtl design.json eco/write_hold/rtl.patch | tar -x -C $(MERGE_DIR)/src
	patch -p1 -s -d $(MERGE_DIR)/src < $(MERGE_DIR)/src/eco/write_hold/rtl.patch
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); d["files"] = [sys.argv[2] + "/" + f for f in d["files"]]; \
	  json.dump(d, open(sys.argv[3], "w"), indent=2)' $(MERGE_DIR)/src/design.json $(abspath $(MERGE_DIR)/src) $(MERGE_DIR)/design.json
	$(MAKE) synth BUILD=$(MERGE_DIR)/golden DESIGN_JSON=$(MERGE_DIR)/design.json
	sed -E 's/u_delay_([ab])\.u_ram\./u_delay_\1.g_ram.u_ram./g' $(MERGE_DIR)/golden/synth/$(TOP).v > $(MERGE_DIR)/golden.v
	$(call run_equiv_netlist,$(MERGE_DIR)/equiv,$(SYNTH_NETLIST),$(MERGE_DIR)/golden.v)

# UNIT PROOF
# Release 3.4 changes the elastic-buffer reader's overflow judgement, which takes the timebase's armed level
# through the resampler into the window, and the tops' ID values. Every other unit must equal the product's
# last release at the parameters of its instances, so each is synthesized from this tree on its own and proved
# against the release's RTL of the same unit, in a job of its own: the block's against release 3.3, the
# derivative's against release 4.1, whose phase accumulator release 3.3 replaced. brc_ring takes the release's
# ID value on both sides, because only the top's value changes. A release module missing from the list, a job
# without a result or a checker exit other than 0 fails the target.
UNIT_RELEASE     = $(if $(D128),521191d,3c9813d)
UNIT_RELEASE_ID  = 23425
UNIT_PROOF_DIR   = $(BUILD)/unit_proof
UNIT_SKIP        = loughrea_brc loughrea_brc_d128
UNIT_NOT_PROVED  = brc_resampler brc_timebase brc_window $(if $(D128),brc_phase)

UNIT_PROOF_UNITS = $(if $(D128),$(UNIT_PROOF_D128),$(UNIT_PROOF_BLOCK))
UNIT_PROOF_COMMON = \
  brc_clock_gate brc_delay_ram_128x64 brc_ebuf brc_farrow brc_merge brc_mix brc_ram_128x64 brc_ram_32x46 brc_ram_64x64 \
  brc_reset_sync brc_rx brc_snapshot brc_sync:WIDTH=1 brc_sync:WIDTH=6 brc_sync:WIDTH=11 brc_sync:WIDTH=246 \
  brc_xover:TAPS=11,COMPLEMENT=0 brc_xover:TAPS=11,COMPLEMENT=1
UNIT_PROOF_BLOCK = $(UNIT_PROOF_COMMON) brc_cfg_cross brc_delay brc_phase brc_ring
UNIT_PROOF_D128  = $(UNIT_PROOF_COMMON) brc_cfg_cross:DELAY_BITS=8 brc_delay:DEPTH=128 \
  brc_ring:DELAY_BITS=8,ID_VALUE=$(UNIT_RELEASE_ID)

comma := ,
unit_job    = $(subst :,.,$(subst =,,$(subst $(comma),.,$(1))))
unit_module = $(firstword $(subst :, ,$(1)))
unit_params = $(subst $(comma), ,$(word 2,$(subst :, ,$(1))))

# Only the files that the release has are read from this tree.
UNIT_SKIP_FILES    = $(addprefix %/,$(addsuffix .sv,$(UNIT_SKIP)))
UNIT_RELEASE_SRC   = $(UNIT_PROOF_DIR)/release
UNIT_RELEASE_FILES = $(filter-out $(UNIT_SKIP_FILES),$(addprefix $(UNIT_RELEASE_SRC)/, \
  $(shell python3 -c 'import json; print(" ".join(json.load(open("$(UNIT_RELEASE_SRC)/$(DESIGN_JSON)"))["files"]))' 2>/dev/null)))
UNIT_FILES         = $(filter $(addprefix %/,$(notdir $(UNIT_RELEASE_FILES))),$(RTL_FILES))
UNIT_PROOF_JOBS    = $(foreach unit,$(UNIT_PROOF_UNITS),unit-proof.$(call unit_job,$(unit)))

.PHONY: unit-proof unit-proof-summary $(UNIT_PROOF_JOBS)

unit-proof: $(CHECK_LIBS)
	@rm -rf $(UNIT_PROOF_DIR) && mkdir -p $(UNIT_RELEASE_SRC)
	git archive $(UNIT_RELEASE) rtl $(DESIGN_JSON) | tar -x -C $(UNIT_RELEASE_SRC)
	@$(MAKE) -k --no-print-directory $(UNIT_PROOF_JOBS) || true
	@$(MAKE) --no-print-directory unit-proof-summary

define unit_proof_rule
unit-proof.$(call unit_job,$(1)):
	$$(call run_equiv_unit,$(UNIT_PROOF_DIR)/$(call unit_job,$(1)),$(call unit_module,$(1)),$(call unit_params,$(1)),$$(UNIT_FILES),$$(UNIT_RELEASE_FILES))
endef
$(foreach unit,$(UNIT_PROOF_UNITS),$(eval $(call unit_proof_rule,$(unit))))

# Every module that the release's sources declare must be in the list, or be one of those left out.
unit-proof-summary:
	@echo "UNIT PROOF against $(UNIT_RELEASE)"; pass=0; fail=0; \
	for job in $(patsubst unit-proof.%,%,$(UNIT_PROOF_JOBS)); do \
	  result=$$(cat $(UNIT_PROOF_DIR)/$$job/result 2>/dev/null || echo "$$job: FAIL, no result"); \
	  echo "  $$result"; \
	  case "$$result" in *": PASS,"*) pass=$$((pass + 1));; *) fail=$$((fail + 1));; esac; \
	done; \
	for module in $$(sed -nE 's/^module +([A-Za-z0-9_]+).*/\1/p' $(UNIT_RELEASE_FILES) /dev/null); do \
	  case " $(UNIT_NOT_PROVED) $(foreach unit,$(UNIT_PROOF_UNITS),$(call unit_module,$(unit))) " in \
	    *" $$module "*) ;; \
	    *) echo "  $$module: FAIL, declared in the release but not in the unit list"; fail=$$((fail + 1));; \
	  esac; \
	done; \
	test -n "$(UNIT_RELEASE_FILES)" || { echo "  no sources of the release"; fail=$$((fail + 1)); }; \
	if [ $$fail -eq 0 ]; then verdict=PASS; else verdict=FAIL; fi; \
	echo "UNIT PROOF $$verdict: $$pass of $$((pass + fail)) units proved, $$fail failed"; \
	test $$fail -eq 0

# SCAN SHIFT
scan-sim: $(PNR_DIR)/6_final.gds
	$(call run_scan_sim,$(PNR_DIR)/6_final.v,$(SCAN_CHAINS),$(BUILD)/scan_sim)

# SIGN-OFF
# CI runs the flow through placement, then proves that netlist (make equiv) and judges the layout early.
ci-flow: place

early: place
	signoff run $(SIGNOFF_CFG) --early $(PNR_DIR)/3_place.def --out $(BUILD)/signoff/early

# Every part runs, and the target fails at the end if any part failed. The sign-off command runs without
# this make's flags and variables, because its fault checks call make in copies of the project with their
# own command lines.
SIGNOFF_RUN = env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u MAKEOVERRIDES -u TOP -u BUILD -u DESIGN_JSON \
  -u RTL_DIR -u UNIT_DIR -u SIGNOFF_CFG signoff run
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS  ?= 10

signoff: finish views
	@status=0; \
	$(SIGNOFF_RUN) $(SIGNOFF_CFG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) equiv-synth || status=1; \
	$(MAKE) equiv-final || status=1; \
	$(MAKE) scan-sim || status=1; \
	$(MAKE) checks || status=1; \
	exit $$status

# The release run: every stage and view, the whole sign-off with the release bars (no open item, the slow
# faults too, figures within the record's tolerance), the own checks and the worst paths. The sign-off
# command writes a new record only in a run of its own (make record), which is committed after the release.
# Each release also proves its units equal to the product's last release's, the changed ones aside
# (make unit-proof).
release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release
	$(MAKE) worst-paths
	$(MAKE) unit-proof

record: finish views
	$(SIGNOFF_RUN) $(SIGNOFF_CFG) -j $(SIGNOFF_JOBS) --record --out $(BUILD)/signoff/record

model:
	python3 model/brc_model.py

clean:
	rm -rf $(BUILD)/*

FORCE:

# PICTURES
# The floorplan picture in doc/ is generated from the final DEF; commit it with the run that made it.
PICTURE = doc/$(if $(D128),layout_d128.png,layout.png)
MIX_NEW_LABEL = release 4.1 mixer logic
MIX_NEW_CELLS = ^u_mix\.(restart_weight|g_bank|u_active_gate|u_slot_gate|active_|advance_|gain_low|base_step3|age|bank|run_bank|run_new|tag)
PHASE_NEW_LABEL = release 3.3 phase logic
PHASE_NEW_CELLS = ^u_resampler_[ab]\.u_phase\.(carry|frac\[|started|go)
WAIT_NEW_LABEL = release 3.4 overflow and armed registers
WAIT_NEW_CELLS = ^(u_resampler_[ab]\.u_window\.overflow|u_timebase\.armed)
picture: $(PNR_DIR)/6_final.gds
	$(PYTHON_EXE) scripts/floorplan_picture.py $(PNR_DIR)/6_final.def $(PNR_DIR)/floorplan.png \
	  --clock $(PNR_DIR)/clock_tree.png --mark 'u_(read|write)_gate\.u_icg$$=memory clock gates' --mark '^spare_=spare cell islands' \
	  --mark '$(MIX_NEW_CELLS)=$(MIX_NEW_LABEL)' $(if $(D128),,--mark '$(PHASE_NEW_CELLS)=$(PHASE_NEW_LABEL)' --mark '$(WAIT_NEW_CELLS)=$(WAIT_NEW_LABEL)')
	cp $(PNR_DIR)/floorplan.png $(PICTURE)

# WORST PATHS
# The worst paths by kind at SS (setup) and FF (hold) in both modes, from the sign-off run's parasitics.
# Release 2.0's memory clock gates form a kind of their own ("through new logic"): their enable paths.
PATHS_THROUGH ?= *u_read_gate.u_icg *u_write_gate.u_icg
worst-paths: $(CHECK_DB) $(SPEF_FINAL)
	$(call run_check_script,scripts/worst_paths.tcl,worst_paths_slow_func,PATHS_THROUGH="$(PATHS_THROUGH)" PATHS_CORNER=slow PATHS_OUT=$(abspath $(BUILD)/worst_paths/slow_func) PATHS_DB=$(abspath $(CHECK_DB)) PATHS_SDC=$(abspath $(SDC_FUNC)) PATHS_SPEF=$(abspath $(SPEF_OF_slow)))
	$(call run_check_script,scripts/worst_paths.tcl,worst_paths_slow_shift,PATHS_THROUGH="$(PATHS_THROUGH)" PATHS_CORNER=slow PATHS_OUT=$(abspath $(BUILD)/worst_paths/slow_shift) PATHS_DB=$(abspath $(CHECK_DB)) PATHS_SDC=$(abspath $(SDC_SHIFT)) PATHS_SPEF=$(abspath $(SPEF_OF_slow)))
	$(call run_check_script,scripts/worst_paths.tcl,worst_paths_fast_func,PATHS_THROUGH="$(PATHS_THROUGH)" PATHS_CORNER=fast PATHS_OUT=$(abspath $(BUILD)/worst_paths/fast_func) PATHS_DB=$(abspath $(CHECK_DB)) PATHS_SDC=$(abspath $(SDC_FUNC)) PATHS_SPEF=$(abspath $(SPEF_OF_fast)))
	$(call run_check_script,scripts/worst_paths.tcl,worst_paths_fast_shift,PATHS_THROUGH="$(PATHS_THROUGH)" PATHS_CORNER=fast PATHS_OUT=$(abspath $(BUILD)/worst_paths/fast_shift) PATHS_DB=$(abspath $(CHECK_DB)) PATHS_SDC=$(abspath $(SDC_SHIFT)) PATHS_SPEF=$(abspath $(SPEF_OF_fast)))
	python3 scripts/worst_paths.py $(BUILD)/worst_paths $(if $(PATHS_THROUGH),--new-logic) > $(BUILD)/worst_paths/summary.txt
	@cat $(BUILD)/worst_paths/summary.txt

# TIMING BUDGET AT EITHER CORE PERIOD
# The final layout timed with the functional constraints at GRADE_PERIOD ps: the core clock and the seven
# bounds of one core period on the crossings and resets move, every other budget stays. GRADE_PERIOD=800
# gives the 5.0 GS/s configuration. The copy of the constraints lives in the build folder only. Every
# endpoint below GRADE_SLACK ps is classed by unit and kind.
GRADE_PERIOD ?= 727.3
GRADE_SLACK  ?= 0
GRADE_DIR     = $(BUILD)/grade_$(GRADE_PERIOD)
grade-budget: $(CHECK_DB) $(SPEF_FINAL)
	@mkdir -p $(GRADE_DIR)
	sed -E 's/^set core_period [0-9.]+$$/set core_period $(GRADE_PERIOD)/' $(SDC_FUNC) > $(GRADE_DIR)/func.sdc
	@test "$$(grep -c -x 'set core_period $(GRADE_PERIOD)' $(GRADE_DIR)/func.sdc)" = 1 \
	  || { echo "grade budget: no line 'set core_period' in $(SDC_FUNC)"; exit 1; }
	$(call run_check_script,scripts/worst_paths.tcl,grade_paths_slow,PATHS_THROUGH="$(PATHS_THROUGH)" PATHS_ENDPOINTS=$(GRADE_SLACK) PATHS_CORNER=slow PATHS_OUT=$(abspath $(GRADE_DIR)/slow) PATHS_DB=$(abspath $(CHECK_DB)) PATHS_SDC=$(abspath $(GRADE_DIR)/func.sdc) PATHS_SPEF=$(abspath $(SPEF_FINAL)))
	$(call run_check_script,scripts/worst_paths.tcl,grade_paths_typical,PATHS_THROUGH="$(PATHS_THROUGH)" PATHS_ENDPOINTS=$(GRADE_SLACK) PATHS_CORNER=typical PATHS_OUT=$(abspath $(GRADE_DIR)/typical) PATHS_DB=$(abspath $(CHECK_DB)) PATHS_SDC=$(abspath $(GRADE_DIR)/func.sdc) PATHS_SPEF=$(abspath $(SPEF_FINAL)))
	$(call run_check_script,scripts/worst_paths.tcl,grade_paths_fast,PATHS_THROUGH="$(PATHS_THROUGH)" PATHS_ENDPOINTS=$(GRADE_SLACK) PATHS_CORNER=fast PATHS_OUT=$(abspath $(GRADE_DIR)/fast) PATHS_DB=$(abspath $(CHECK_DB)) PATHS_SDC=$(abspath $(GRADE_DIR)/func.sdc) PATHS_SPEF=$(abspath $(SPEF_FINAL)))
	python3 scripts/timing_budget.py --below $(GRADE_SLACK) $(GRADE_DIR)/slow $(GRADE_DIR)/typical $(GRADE_DIR)/fast > $(GRADE_DIR)/budget.txt
	@cat $(GRADE_DIR)/budget.txt

# POWER BREAKDOWN
# The sign-off run's power split by unit, kind of cell and memory clock pin.
power-breakdown:
	python3 scripts/power_breakdown.py $(SIGNOFF_OUT) > $(BUILD)/power_breakdown.txt
	@cat $(BUILD)/power_breakdown.txt

# OWN CHECKS
# The targets that the sign-off command does not measure, on the final layout with the sign-off run's
# parasitics: per-lane capture timing, clock trees, SLVT share and the accumulator loop at both corners,
# latency, four-state outputs and the floorplan rules.
CHECK_DB = $(PNR_DIR)/6_final.odb
SPEF_OF_slow = $(SPEF_SLOW)
SPEF_OF_fast = $(SPEF_FAST)

checks: parasitics lane-skew clock-checks latency xcheck floorplan-check spare-check unit bench-mutants nco-load-tests phase-load-tests $(if $(D128),abstract-check)

# Mutants of the logic added since release 3.1, each a patch that a named bench run must catch: release 3.2's
# write hold (tests/faults/write_hold_*.patch) in both products, and the derivative's depth, clamp, field
# width and ID (tests/faults/d128_*.patch) in the derivative
D128_MUTANT_RUN = +test=ring,write_hold,deep_delay
MUTANT_RUN      = $(if $(D128),$(D128_MUTANT_RUN),+test=ring,write_hold)
MUTANT_PATCHES  = $(sort $(wildcard tests/faults/write_hold_*.patch) $(if $(D128),$(wildcard tests/faults/d128_*.patch)))

# Release 4.1's mixer mutants (tests/faults/mix_*.patch), in both products: the offset sweep catches most,
# and each of the others is named here with the run that reaches its case. The reset values of the restart
# bank serve only a case that the top-level bench cannot bring about, so the mixer's unit bench catches that
# mutant (make unit-mutants).
MIX_MUTANT_RUNS   = mix_second_load_missed:nco_double_load mix_carry3_dropped:nco_restart_carry
MIX_UNIT_PATCHES  = tests/faults/mix_reset_bank_kept.patch
MIX_OWN_PATCHES   = $(foreach pair,$(MIX_MUTANT_RUNS),tests/faults/$(firstword $(subst :, ,$(pair))).patch) $(MIX_UNIT_PATCHES)
MIX_SWEEP_PATCHES = $(filter-out $(MIX_OWN_PATCHES),$(sort $(wildcard tests/faults/mix_*.patch)))

# Release 3.3's accumulator mutants (tests/faults/phase_*.patch), each with the run that catches it. The second
# of two close loads lost (phase_second_load_missed) is left out: two loads 1 to 3 cycles apart copy the same
# fields, so no run can tell it from the RTL. phase_residue_bit5 belongs to the failure demonstrations of the
# verification notes, which run it through cases,grade.
PHASE_MUTANT_RUNS = phase_switch_early:phase_running phase_switch_late:phase_running \
  phase_carry_previous:phase_running phase_start_frac_previous:phase_start_offsets \
  phase_carry_k0:phase_step4_load

# The elastic buffer's overflow judged only while the band runs (tests/faults/buffer_overflow_run_only.patch),
# release 3.3's rule, in both products. A band that waits 48 words or more for its release point then starts
# with neither buffer flag, which release_wait catches in the sign-off's buffer_faults run.
BUFFER_MUTANT_RUNS = buffer_overflow_run_only:buffer_faults,release_wait,release_wait_at_grade
bench-mutants:
	BUILD_DIR=$(abspath $(BUILD)/bench_mutants) DESIGN_JSON=$(abspath $(DESIGN_JSON)) FLOW_HOME=$(FLOW_HOME) \
	  JOBS=$(SIDE_THREADS) scripts/bench_mutants.sh $(RTL_DIR)/.. $(MUTANT_RUN) $(MUTANT_PATCHES)
	BENCH_DEFINES=BRC_LOAD_TESTS BUILD_DIR=$(abspath $(BUILD)/bench_mutants_mix) DESIGN_JSON=$(abspath $(DESIGN_JSON)) FLOW_HOME=$(FLOW_HOME) \
	  JOBS=$(SIDE_THREADS) scripts/bench_mutants.sh $(RTL_DIR)/.. +test=nco_offsets $(MIX_SWEEP_PATCHES)
	@for pair in $(MIX_MUTANT_RUNS) $(PHASE_MUTANT_RUNS) $(BUFFER_MUTANT_RUNS); do patch=$${pair%%:*}; run=$${pair#*:}; \
	  BENCH_DEFINES=BRC_LOAD_TESTS BUILD_DIR=$(abspath $(BUILD))/bench_mutants_$$patch DESIGN_JSON=$(abspath $(DESIGN_JSON)) FLOW_HOME=$(FLOW_HOME) \
	    JOBS=$(SIDE_THREADS) scripts/bench_mutants.sh $(RTL_DIR)/.. +test=$$run tests/faults/$$patch.patch || exit 1; done
	$(MAKE) unit-mutants

# Each patch must make the mixer's unit bench fail on a patched copy of the RTL.
unit-mutants:
	@for patch in $(MIX_UNIT_PATCHES); do name=$$(basename $$patch .patch); work=$(abspath $(BUILD))/unit_mutants/$$name; \
	  rm -rf $$work && mkdir -p $$work && cp -r $(RTL_DIR) $$work/rtl && patch -p1 -s -d $$work < $$patch || exit 1; \
	  if FLOW_HOME=$(FLOW_HOME) RTL_DIR=$$work/rtl BUILD_DIR=$$work/run SIMULATE=$(abspath $(SIM_HOOK)) \
	    $(UNIT_DIR)/run_backend.sh 1 > $$work/run.log 2>&1; then echo "$$name: passes"; exit 1; \
	  elif grep -q "^FAIL brc_mix_tb" $$work/run.log; then echo "$$name: fails brc_mix_tb"; \
	  else echo "$$name: ERROR, no brc_mix_tb failure"; cat $$work/run.log; exit 1; fi; done

# The flow's extraction must equal the sign-off run's, date line aside.
parasitics: $(SPEF_FINAL)
	python3 scripts/same_parasitics.py $(SPEF_FINAL) $(SIGNOFF_OUT)/parasitics/SS.spef $(SIGNOFF_OUT)/parasitics/FF.spef

lane-skew: $(CHECK_DB) $(SPEF_FINAL)
	$(call run_check_script,scripts/lane_skew.tcl,lane_skew_slow,LANE_CORNER=slow LANE_OUT=$(abspath $(BUILD)/lane_skew/slow) LANE_DB=$(abspath $(CHECK_DB)) LANE_SPEF=$(abspath $(SPEF_SLOW)))
	$(call run_check_script,scripts/lane_skew.tcl,lane_skew_fast,LANE_CORNER=fast LANE_OUT=$(abspath $(BUILD)/lane_skew/fast) LANE_DB=$(abspath $(CHECK_DB)) LANE_SPEF=$(abspath $(SPEF_FAST)))
	@status=0; python3 scripts/lane_skew.py $(BUILD)/lane_skew/slow $(BUILD)/lane_skew/fast > $(BUILD)/lane_skew/lane_skew.txt || status=$$?; \
	  cat $(BUILD)/lane_skew/lane_skew.txt; exit $$status

clock-checks: $(CHECK_DB) $(SPEF_FINAL)
	@mkdir -p $(BUILD)/clock_checks
	$(call run_check_script,scripts/clock_checks.tcl,clock_checks_slow,CHECK_CORNER=slow CHECK_OUT=$(abspath $(BUILD)/clock_checks) CHECK_DB=$(abspath $(CHECK_DB)) CHECK_SPEF=$(abspath $(SPEF_SLOW)))
	$(call run_check_script,scripts/clock_checks.tcl,clock_checks_fast,CHECK_CORNER=fast CHECK_OUT=$(abspath $(BUILD)/clock_checks) CHECK_DB=$(abspath $(CHECK_DB)) CHECK_SPEF=$(abspath $(SPEF_FAST)))

RTL_DIR ?= rtl

latency:
	BUILD_DIR=$(abspath $(BUILD)/latency) RTL_DIR=$(abspath $(RTL_DIR)) DESIGN_JSON=$(abspath $(DESIGN_JSON)) scripts/latency.sh

xcheck: $(PNR_DIR)/6_final.gds
	BUILD_DIR=$(abspath $(BUILD)/xcheck/rtl) DESIGN_JSON=$(abspath $(DESIGN_JSON)) scripts/xcheck.sh
	BUILD_DIR=$(abspath $(BUILD)/xcheck/final) DESIGN_JSON=$(abspath $(DESIGN_JSON)) scripts/xcheck.sh $(abspath $(PNR_DIR)/6_final.v)

floorplan-check: $(CHECK_DB)
	python3 scripts/check_floorplan.py $(PNR_DIR)/3_place.def --chains $(SCAN_CHAINS)

# Spare cells of the final layout against the placement stage's record of them
SPARE_DEF ?= $(PNR_DIR)/6_final.def
spare-check: $(CHECK_DB)
	FLOW_HOME=$(FLOW_HOME) python3 scripts/check_spares.py $(SPARE_DEF) --record $(PNR_DIR)/spares.txt

# The worst functional hold into a scan input, the Liberty check that the timer takes for it, and the same
# check with the timer's condition-default checks off
scan-in-hold: $(CHECK_DB) $(SPEF_FINAL)
	$(call run_check_script,scripts/scan_in_hold.tcl,scan_in_hold,SCAN_HOLD_DB=$(abspath $(CHECK_DB)) SCAN_HOLD_SPEF=$(abspath $(SPEF_FAST)))

# HAND-OFF VIEWS
# From the final database and the sign-off run's parasitics: database, DEF, GDS, LEF abstract, netlist, SPEF,
# plain constraints of each mode at each corner, and a Liberty model of each mode at each corner. Each view is
# then read back: the plain constraints against the project's, and the LEF and Liberty in a wrapper.
VIEW_DIR     = $(BUILD)/views
HANDOFF_WORK = $(BUILD)/handoff
VIEW_CHECK   = $(BUILD)/views_check
VIEW_MODES   = func shift
SDC_OF_func  = $(SDC_FUNC)
SDC_OF_shift = $(SDC_SHIFT)
PROCESS_OF_slow = SS
PROCESS_OF_fast = FF
HANDOFF_SDCS = $(foreach mode,$(VIEW_MODES),$(foreach corner,slow fast,$(VIEW_DIR)/$(TOP).$(mode).$(PROCESS_OF_$(corner)).sdc))
VIEW_LIBS    = $(VIEW_DIR)/$(TOP).SS.lib $(VIEW_DIR)/$(TOP).FF.lib $(VIEW_DIR)/$(TOP).shift.SS.lib $(VIEW_DIR)/$(TOP).shift.FF.lib

# $(1): mode, $(2): corner, $(3): step
handoff_env = HANDOFF_STEP=$(3) HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_SDC=$(abspath $(SDC_OF_$(1))) \
  HANDOFF_DB=$(abspath $(CHECK_DB)) HANDOFF_SPEF=$(abspath $(SPEF_OF_$(2))) HANDOFF_OUT=$(abspath $(HANDOFF_WORK)) \
  HANDOFF_RESULT=$(abspath $(VIEW_DIR)/$(TOP).$(1).$(PROCESS_OF_$(2)).sdc)

define handoff_rule
$(VIEW_DIR)/$(TOP).$(1).$(PROCESS_OF_$(2)).sdc: $(CHECK_DB) $(SDC_OF_$(1)) $(SPEF_OF_$(2)) scripts/handoff_sdc.tcl scripts/port_timing.tcl
	@mkdir -p $(VIEW_DIR)
	$$(call run_check_script,scripts/handoff_sdc.tcl,handoff_project_$(1)_$(PROCESS_OF_$(2)),$$(call handoff_env,$(1),$(2),project))
	$$(call run_check_script,scripts/handoff_sdc.tcl,handoff_plain_$(1)_$(PROCESS_OF_$(2)),$$(call handoff_env,$(1),$(2),plain))
	$$(call run_check_script,scripts/handoff_sdc.tcl,handoff_check_$(1)_$(PROCESS_OF_$(2)),$$(call handoff_env,$(1),$(2),check))
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,slow fast,$(eval $(call handoff_rule,$(mode),$(corner)))))

$(VIEW_DIR)/handoff_sdc.txt: $(HANDOFF_SDCS) scripts/handoff_compare.py
	python3 scripts/handoff_compare.py $(HANDOFF_WORK) $(BUILD)/logs --table $@

# $(1): mode, $(2): corner, $(3): Liberty model
define view_rule
$(3): $(CHECK_DB) $(VIEW_DIR)/$(TOP).$(1).$(PROCESS_OF_$(2)).sdc $(SPEF_OF_$(2)) flow/views.tcl
	$$(call run_stage,views,views_$(1)_$(PROCESS_OF_$(2)),VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_DIR=$(abspath $(VIEW_DIR)) \
	  VIEW_SPEF=$(abspath $(SPEF_OF_$(2))) VIEW_SDC=$(abspath $(VIEW_DIR)/$(TOP).$(1).$(PROCESS_OF_$(2)).sdc))
endef
$(eval $(call view_rule,func,slow,$(VIEW_DIR)/$(TOP).SS.lib))
$(eval $(call view_rule,func,fast,$(VIEW_DIR)/$(TOP).FF.lib))
$(eval $(call view_rule,shift,slow,$(VIEW_DIR)/$(TOP).shift.SS.lib))
$(eval $(call view_rule,shift,fast,$(VIEW_DIR)/$(TOP).shift.FF.lib))

# The wrapper times the LEF abstract and each Liberty model with the plain constraints of its mode and corner.
$(VIEW_CHECK)/wrapper.v: $(VIEW_DIR)/$(TOP).SS.lib scripts/wrapper_netlist.py
	@mkdir -p $(VIEW_CHECK)
	python3 scripts/wrapper_netlist.py --top $(TOP) $(VIEW_DIR)/$(TOP).v $@

# $(1): mode, $(2): corner, $(3): Liberty model
define view_check_rule
$(VIEW_CHECK)/$(1).$(PROCESS_OF_$(2)).ports: $(3) $(VIEW_CHECK)/wrapper.v $(VIEW_DIR)/$(TOP).$(1).$(PROCESS_OF_$(2)).sdc scripts/views_check.tcl scripts/port_timing.tcl
	$$(call run_check_script,scripts/views_check.tcl,views_check_$(1)_$(PROCESS_OF_$(2)),CHECK_MODE=$(1) CHECK_CORNER=$(2) \
	  VIEW_DIR=$(abspath $(VIEW_DIR)) CHECK_OUT=$(abspath $(VIEW_CHECK)) CHECK_WRAPPER=$(abspath $(VIEW_CHECK)/wrapper.v) \
	  CHECK_SDC=$(abspath $(VIEW_DIR)/$(TOP).$(1).$(PROCESS_OF_$(2)).sdc))
endef
$(eval $(call view_check_rule,func,slow,$(VIEW_DIR)/$(TOP).SS.lib))
$(eval $(call view_check_rule,func,fast,$(VIEW_DIR)/$(TOP).FF.lib))
$(eval $(call view_check_rule,shift,slow,$(VIEW_DIR)/$(TOP).shift.SS.lib))
$(eval $(call view_check_rule,shift,fast,$(VIEW_DIR)/$(TOP).shift.FF.lib))

VIEW_PORTS = $(foreach mode,$(VIEW_MODES),$(foreach corner,slow fast,$(VIEW_CHECK)/$(mode).$(PROCESS_OF_$(corner)).ports))
$(VIEW_DIR)/views_timing.txt: $(VIEW_PORTS) scripts/views_compare.py
	python3 scripts/views_compare.py $(HANDOFF_WORK) $(VIEW_CHECK) --table $@

# Copies of the layout, and the parasitics of the sign-off run itself. No text view may name the router.
# The committed text views in views/ are refreshed from a new build with make views-commit.
# The block's LEF abstract is not refreshed: it stays release 1.1's, and the sign-off's rebuilt check compares
# the built one with it. The derivative's abstract is committed from its own build, and make abstract-check
# holds that to release 1.1's.
VIEW_TEXTS = $(TOP).SS.lib $(TOP).FF.lib $(notdir $(HANDOFF_SDCS)) $(if $(D128),$(TOP).lef)

VIEW_COMMIT_DIR = $(if $(D128),views/release_4_1,views/release_3_4)
views-commit: views
	@mkdir -p $(VIEW_COMMIT_DIR)
	cd $(VIEW_DIR) && cp $(VIEW_TEXTS) $(CURDIR)/$(VIEW_COMMIT_DIR)/

views: $(PNR_DIR)/6_final.gds $(VIEW_DIR)/handoff_sdc.txt $(VIEW_DIR)/views_timing.txt lane-skew reset-latency
	cp $(PNR_DIR)/6_final.odb $(VIEW_DIR)/$(TOP).odb
	cp $(PNR_DIR)/6_final.gds $(VIEW_DIR)/$(TOP).gds
	cp $(SPEF_SLOW) $(VIEW_DIR)/$(TOP).SS.spef
	cp $(SPEF_FAST) $(VIEW_DIR)/$(TOP).FF.spef
	cp $(BUILD)/lane_skew/lane_skew.txt $(BUILD)/reset_latency/reset_latency.txt $(VIEW_DIR)/
	@if grep -il '$(PNR_TOOL)' $(VIEW_DIR)/*.lef $(VIEW_DIR)/*.lib $(VIEW_DIR)/*.sdc $(VIEW_DIR)/*.v $(VIEW_DIR)/*.def; then \
	  echo "views: the files above name the router"; exit 1; fi
	@ls -l $(VIEW_DIR)

# The Liberty models of this build against the release before it (at its commit), port by port and arc by
# arc: the derivative's against release 4.0's, the block's against release 3.3's. The integration notes list
# the differences.
LIBERTY_RELEASE = $(if $(D128),e1bc913,3c9813d)
LIBERTY_PATH    = $(if $(D128),views/loughrea_brc_d128/loughrea_brc_d128,views/release_3_3/loughrea_brc)
LIBERTY_NAME    = $(if $(D128),release_4_0,release_3_3)
LIBERTY_OUT     = $(BUILD)/liberty_compare
liberty-compare: $(VIEW_DIR)/$(TOP).SS.lib $(VIEW_DIR)/$(TOP).FF.lib
	@mkdir -p $(LIBERTY_OUT)
	@for corner in SS FF; do \
	  git show $(LIBERTY_RELEASE):$(LIBERTY_PATH).$$corner.lib > $(LIBERTY_OUT)/$(LIBERTY_NAME).$$corner.lib || exit 1; \
	  python3 scripts/compare_liberty.py $(LIBERTY_OUT)/$(LIBERTY_NAME).$$corner.lib $(VIEW_DIR)/$(TOP).$$corner.lib \
	    > $(LIBERTY_OUT)/$$corner.txt || exit 1; tail -1 $(LIBERTY_OUT)/$$corner.txt; done

# The strict form of the mixer's load-window test: loads 20, 12 and 3 cycles before band B's first word
# after a gap, every word compared with the model. It failed on every release before 4.1.
nco-hazard-strict:
	BUILD_DIR=$(abspath $(BUILD)/nco_hazard_strict) DESIGN_JSON=$(abspath $(DESIGN_JSON)) FLOW_HOME=$(FLOW_HOME) \
	  scripts/bench_run.sh +test=nco_hazard,nco_hazard_at_grade

# Release 4.1's load tests of the mixer, each word against the model, one run per group. They run here and
# in CI rather than in the sign-off's bench, which holds at most twelve runs of 40 s together, and the bench
# compiles them only under BRC_LOAD_TESTS.
NCO_LOAD_RUNS = nco_offsets nco_offsets_at_grade nco_offsets_d64 nco_offsets_d64_at_grade \
  nco_release_load,nco_release_load_at_grade,nco_double_load,nco_double_load_at_grade \
  nco_running,nco_running_at_grade,nco_delay_load,nco_delay_load_at_grade \
  nco_restart_carry,nco_restart_carry_at_grade \
  $(if $(D128),nco_offsets_d128 nco_offsets_d128_at_grade)
nco-load-tests:
	@status=0; for run in $(NCO_LOAD_RUNS); do \
	  out=$$(BENCH_DEFINES=BRC_LOAD_TESTS BUILD_DIR=$(abspath $(BUILD))/nco_load/$$run DESIGN_JSON=$(abspath $(DESIGN_JSON)) FLOW_HOME=$(FLOW_HOME) \
	    scripts/bench_run.sh +test=$$run) || status=1; echo "$$out" | tail -1; done; exit $$status

# Release 3.3's load tests of the phase accumulator and the receiver's edge tests, each word against the model,
# one run per group, also under BRC_LOAD_TESTS.
PHASE_LOAD_RUNS = phase_start_offsets,phase_start_offsets_at_grade phase_running,phase_running_at_grade \
  phase_double_load,phase_double_load_at_grade,phase_release_load,phase_release_load_at_grade \
  phase_mod_load,phase_mod_load_at_grade phase_start_load,phase_start_load_at_grade \
  phase_restart_edges,phase_restart_edges_at_grade,capture_reset_edges,capture_reset_edges_at_grade \
  phase_delay_load,phase_delay_load_at_grade phase_step4_load,phase_step4_load_at_grade
phase-load-tests:
	@status=0; for run in $(PHASE_LOAD_RUNS); do \
	  out=$$(BENCH_DEFINES=BRC_LOAD_TESTS BUILD_DIR=$(abspath $(BUILD))/phase_load/$$run DESIGN_JSON=$(abspath $(DESIGN_JSON)) FLOW_HOME=$(FLOW_HOME) \
	    scripts/bench_run.sh +test=$$run) || status=1; echo "$$out" | tail -1; done; exit $$status

# Listed misses (tb/pending). A request load meant to replace the core's load before band B's first word. The
# two loads come 27 cycles apart, and with the forwarded clock stopped the receiver also ignores the marked
# word; with the clock back early (the edges form) band B starts in time, but after the core's load's swap.
nco-reset-merge:
	BENCH_DEFINES=BRC_LOAD_TESTS BUILD_DIR=$(abspath $(BUILD)/nco_reset_merge) DESIGN_JSON=$(abspath $(DESIGN_JSON)) FLOW_HOME=$(FLOW_HOME) \
	  scripts/bench_run.sh +test=nco_reset_merge,nco_reset_merge_at_grade

nco-reset-merge-edges:
	BENCH_DEFINES=BRC_LOAD_TESTS BUILD_DIR=$(abspath $(BUILD)/nco_reset_merge_edges) DESIGN_JSON=$(abspath $(DESIGN_JSON)) FLOW_HOME=$(FLOW_HOME) \
	  scripts/bench_run.sh +test=nco_reset_merge_edges,nco_reset_merge_edges_at_grade

# Loads that change a band's step, K and M while it runs, and its start fields as it starts, each word against
# the model.
phase-mod-load:
	BENCH_DEFINES=BRC_LOAD_TESTS BUILD_DIR=$(abspath $(BUILD)/phase_mod_load) DESIGN_JSON=$(abspath $(DESIGN_JSON)) FLOW_HOME=$(FLOW_HOME) \
	  scripts/bench_run.sh +test=phase_mod_load,phase_mod_load_at_grade

phase-start-load:
	BENCH_DEFINES=BRC_LOAD_TESTS BUILD_DIR=$(abspath $(BUILD)/phase_start_load) DESIGN_JSON=$(abspath $(DESIGN_JSON)) FLOW_HOME=$(FLOW_HOME) \
	  scripts/bench_run.sh +test=phase_start_load,phase_start_load_at_grade

# The derivative drops into the block's place on the chip: its abstract must equal release 1.1's abstract of
# the block, cell name aside.
abstract-check: $(VIEW_DIR)/$(TOP).lef
	python3 scripts/compare_abstract.py views/loughrea_brc.lef $(VIEW_DIR)/$(TOP).lef

# UNIT BENCHES
UNIT_DIR ?= tests/unit

unit:
	FLOW_HOME=$(FLOW_HOME) RTL_DIR=$(abspath $(RTL_DIR)) BUILD_DIR=$(abspath $(BUILD)/unit/ring) $(UNIT_DIR)/run_ring.sh
	FLOW_HOME=$(FLOW_HOME) RTL_DIR=$(abspath $(RTL_DIR)) BUILD_DIR=$(abspath $(BUILD)/unit/capture) $(UNIT_DIR)/run_capture.sh
	RTL_DIR=$(abspath $(RTL_DIR)) BUILD_DIR=$(abspath $(BUILD)) $(UNIT_DIR)/run_resampler.sh
	FLOW_HOME=$(FLOW_HOME) RTL_DIR=$(abspath $(RTL_DIR)) BUILD_DIR=$(abspath $(BUILD)/unit/backend) SIMULATE=$(abspath $(SIM_HOOK)) $(UNIT_DIR)/run_backend.sh

reset-latency:
	FLOW_HOME=$(FLOW_HOME) BUILD_DIR=$(abspath $(BUILD)/reset_latency) DESIGN_JSON=$(abspath $(DESIGN_JSON)) scripts/reset_latency.sh

# CONTINUOUS INTEGRATION
ci:
	scripts/ci.sh

# METAL-ONLY TRIAL
# A trial change on a copy of the final layout, in a build folder of its own and never released: two spare
# inverters in series routed into one net of each clock domain, only the touched nets routed again. The
# base masks are compared with the start's, and a copy with one spare swapped to another threshold voltage
# must fail both that comparison and the sign-off's frozen check.
METAL_TRIAL = $(BUILD)/metal_trial
METAL_FAULT = $(METAL_TRIAL)/base_fault
GDS_OF_CELLS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LEF_OF_CELLS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(addprefix $(PLATFORM_DIR)/lef/,$(addsuffix .lef,$(MACROS)))
$(eval $(call stamp,metal-trial,$(PNR_DIR)/6_final.odb $(PNR_DIR)/spares.txt flow/metal_trial.tcl flow/def_nets.py flow/merge_gds.py $(SPEF_SLOW) $(SPEF_FAST) $(FLOW_COMMON),))

metal-trial: $(METAL_TRIAL)/pnr/6_final.gds
$(METAL_TRIAL)/pnr/6_final.gds: $(SPEF_FINAL) $(BUILD)/metal-trial.inputs.sha256
	@rm -rf $(METAL_TRIAL) && mkdir -p $(METAL_TRIAL)/start $(METAL_TRIAL)/pnr
	cp $(PNR_DIR)/6_final.odb $(PNR_DIR)/6_final.def $(PNR_DIR)/6_final.gds $(PNR_DIR)/spares.txt $(METAL_TRIAL)/start/
	$(call run_stage,metal_trial,metal_trial,TRIAL_START=$(abspath $(METAL_TRIAL)/start/6_final.odb) SPEF_SLOW=$(abspath $(SPEF_SLOW)) SPEF_FAST=$(abspath $(SPEF_FAST)) PNR_DIR=$(abspath $(METAL_TRIAL)/pnr))
	@grep -E '^metal trial' $(BUILD)/logs/metal_trial.log
	@FLOW_HOME=$(FLOW_HOME) python3 scripts/check_spares.py $(METAL_TRIAL)/pnr/6_final.def --record $(METAL_TRIAL)/start/spares.txt > $(METAL_TRIAL)/spares.txt || true
	@grep -E '^FAIL|^SPARES' $(METAL_TRIAL)/spares.txt
	$(PYTHON_EXE) scripts/base_masks.py $(METAL_TRIAL)/start/6_final.gds $@ > $(METAL_TRIAL)/base_masks.txt
	@tail -1 $(METAL_TRIAL)/base_masks.txt

metal-trial-signoff: metal-trial
	signoff run signoff/metal_trial.toml --only frozen,equiv,lvs,drc,slack -j $(SIDE_THREADS) -D layout=$(METAL_TRIAL)/pnr/6_final \
	  -D trial_start=$(METAL_TRIAL)/start/6_final.def --out $(METAL_TRIAL)/signoff

# Delay and slack of each inserted pair at SS and FF, with the trial's own sign-off parasitics
metal-trial-timing: $(METAL_TRIAL)/signoff/parasitics/SS.spef
	$(call run_check_script,scripts/trial_pair_timing.tcl,trial_pair_timing_SS,TRIAL_CORNER=SS TRIAL_DB=$(abspath $(METAL_TRIAL)/pnr/6_final.odb) TRIAL_SPEF=$(abspath $<))
	$(call run_check_script,scripts/trial_pair_timing.tcl,trial_pair_timing_FF,TRIAL_CORNER=FF TRIAL_DB=$(abspath $(METAL_TRIAL)/pnr/6_final.odb) TRIAL_SPEF=$(abspath $(METAL_TRIAL)/signoff/parasitics/FF.spef))

# Both checks must fail on the copy with a base-layer change.
metal-trial-base-fault: metal-trial
	@rm -rf $(METAL_FAULT) && mkdir -p $(METAL_FAULT)
	python3 tests/faults/swap_master.py spare_4_4_inv_2 INVx2_ASAP7_75t_R $(METAL_TRIAL)/pnr/6_final.def $(METAL_FAULT)/6_final.def
	klayout -zz -rd def=$(METAL_FAULT)/6_final.def -rd out=$(METAL_FAULT)/6_final.gds -rd top=$(TOP) \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(LEF_OF_CELLS)" -rd gds="$(GDS_OF_CELLS)" \
	  -rd allow_empty='fake.*' -r flow/merge_gds.py > $(METAL_FAULT)/merge.log 2>&1
	@if $(PYTHON_EXE) scripts/base_masks.py $(METAL_TRIAL)/start/6_final.gds $(METAL_FAULT)/6_final.gds > $(METAL_FAULT)/base_masks.txt; \
	  then echo "base masks: the swapped spare was not seen"; exit 1; fi
	@grep -E '^FAIL|^BASE' $(METAL_FAULT)/base_masks.txt
	@if signoff run signoff/metal_trial.toml --only frozen -D layout=$(METAL_FAULT)/6_final \
	  -D trial_start=$(METAL_TRIAL)/start/6_final.def --out $(METAL_FAULT)/signoff > $(METAL_FAULT)/frozen.txt 2>&1; \
	  then echo "frozen: the swapped spare was not seen"; exit 1; fi
	@grep -E '^(FAIL|SIGNOFF)|fail ' $(METAL_FAULT)/frozen.txt
