TOP   = loughrea_brc
BUILD = build

# build/ may be a link made by hand to a cache disk, or a plain folder (CI)
$(shell mkdir -p "$$(readlink -m $(BUILD))")

SYNTH_DIR     = $(BUILD)/synth
PNR_DIR       = $(BUILD)/pnr
SIGNOFF_OUT   = $(BUILD)/signoff/$(TOP)
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).v
SDC_FUNC      = constraints/$(TOP).func.sdc
SDC_SHIFT     = constraints/$(TOP).shift.sdc
SIGNOFF_CFG   = signoff/$(TOP).toml
SCAN_STITCH  ?= 1
SCAN_CHAINS   = $(PNR_DIR)/scan_chains.txt

# The repair after sign-off and the own checks read that run's parasitics from a copy outside its folder,
# because the sign-off command leaves its own folders out of the copies in which it plants faults.
SPEF_DIR   = $(BUILD)/parasitics
SPEF_SLOW ?= $(SPEF_DIR)/SS.spef
SPEF_FAST ?= $(SPEF_DIR)/FF.spef

# Packages first, in the order the design description gives, else by name
RTL_FILES ?= $(or $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null), \
                  $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv))))

all: finish

include tools/flow.mk

.PHONY: picture views ci checks lane-skew clock-checks latency xcheck floorplan-check all synth floorplan place cts route finish eco signoff early ci-flow equiv equiv-synth \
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

$(eval $(call stamp,synth,$(RTL_FILES) $(SDC_FUNC) $(SYNTH_SCRIPT) $(SYNTH_LIBS) tools/flow.mk,$(TOP)))
$(eval $(call stamp,floorplan,$(SYNTH_NETLIST) flow/floorplan.tcl $(FLOW_COMMON) $(SCAN_FILES),scan=$(SCAN_STITCH)))
$(eval $(call stamp,pdn,$(PNR_DIR)/1_floorplan.odb flow/pdn.tcl $(FLOW_COMMON),))
$(eval $(call stamp,place,$(PNR_DIR)/2_pdn.odb flow/place.tcl $(FLOW_COMMON) $(SCAN_FILES),scan=$(SCAN_STITCH)))
$(eval $(call stamp,cts,$(PNR_DIR)/3_place.odb flow/cts.tcl flow/shift_hold.tcl $(SDC_SHIFT) $(FLOW_COMMON),))
$(eval $(call stamp,route,$(PNR_DIR)/4_cts.odb flow/route.tcl $(FLOW_COMMON),))
$(eval $(call stamp,finish,$(PNR_DIR)/5_route.odb flow/finish.tcl flow/merge_gds.py flow/picture.tcl $(FLOW_COMMON),))
$(eval $(call stamp,eco,$(PNR_DIR)/6_final.odb flow/eco.tcl $(SPEF_SLOW) $(SPEF_FAST) $(FLOW_COMMON),))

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
	$(call run_picture,$(PNR_DIR)/6_final.def,$(PNR_DIR)/6_final.png,$(PNR_DIR)/6_final_small.png)

eco: $(PNR_DIR)/7_eco.odb
$(PNR_DIR)/7_eco.odb: $(BUILD)/eco.inputs.sha256
	$(call run_stage,eco,7_eco,SPEF_SLOW=$(abspath $(SPEF_SLOW)) SPEF_FAST=$(abspath $(SPEF_FAST)))

# EQUIVALENCE
# The synthesized netlist is proved against the RTL, and each layout netlist against the synthesized one,
# register by register with scan_en held low. A job reruns only when the content of its inputs changes.
equiv: equiv-synth equiv-place
equiv-synth: $(BUILD)/equiv/synth.pass
equiv-place: $(BUILD)/equiv/place.pass
equiv-final: $(BUILD)/equiv/final.pass

EQ_LAYOUT = $(SYNTH_NETLIST) $(CHECK_LIBS) $(EQ_JOB_NETLIST) $(EQ_STRIP_PORTS)
$(eval $(call stamp,equiv-synth,$(SYNTH_NETLIST) $(RTL_FILES) $(CHECK_LIBS) $(EQ_JOB_RTL),))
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

# SCAN SHIFT
scan-sim: $(PNR_DIR)/6_final.gds
	$(call run_scan_sim,$(PNR_DIR)/6_final.v,$(SCAN_CHAINS),$(BUILD)/scan_sim)

# SIGN-OFF
# CI runs the flow through placement, then proves that netlist (make equiv) and judges the layout early.
ci-flow: place

early: place
	signoff run $(SIGNOFF_CFG) --early $(PNR_DIR)/3_place.def --out $(BUILD)/signoff/early

# Every part runs, and the target fails at the end if any part failed.
signoff: finish
	@status=0; \
	signoff run $(SIGNOFF_CFG) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) equiv-final || status=1; \
	$(MAKE) scan-sim || status=1; \
	$(MAKE) checks || status=1; \
	exit $$status

model:
	python3 model/brc_model.py

clean:
	rm -rf $(BUILD)/*

FORCE:

# README PICTURE
# The small layout picture in doc/ is generated from the final DEF; commit it with the run that made it.
picture: $(PNR_DIR)/6_final.gds
	cp $(PNR_DIR)/6_final_small.png doc/layout.png

# HAND-OFF VIEWS
# LEF abstract, Liberty at the slow and fast corners, netlist, parasitics and both modes' constraints.
VIEW_DIR = $(BUILD)/views

views: $(PNR_DIR)/6_final.gds
	@mkdir -p $(VIEW_DIR)
	grep -v set_driving_cell $(SDC_FUNC) > $(VIEW_DIR)/$(TOP).views.sdc
	$(call run_stage,views,views_slow,VIEW_CORNER=slow VIEW_DIR=$(abspath $(VIEW_DIR)) VIEW_SDC=$(abspath $(VIEW_DIR)/$(TOP).views.sdc))
	$(call run_stage,views,views_fast,VIEW_CORNER=fast VIEW_DIR=$(abspath $(VIEW_DIR)) VIEW_SDC=$(abspath $(VIEW_DIR)/$(TOP).views.sdc))
	cp $(PNR_DIR)/6_final.gds $(VIEW_DIR)/$(TOP).gds
	cp $(SDC_FUNC) $(SDC_SHIFT) $(VIEW_DIR)/

# OWN CHECKS
# The targets that the sign-off command does not measure, on the final layout with the sign-off run's
# parasitics: per-lane capture timing, clock trees, SLVT share and the accumulator loop at both corners,
# latency, four-state outputs and the floorplan rules.
CHECK_DB = $(PNR_DIR)/6_final.odb
SPEF_OF_slow = $(SPEF_SLOW)
SPEF_OF_fast = $(SPEF_FAST)

checks: parasitics lane-skew clock-checks latency xcheck floorplan-check

.PHONY: parasitics
parasitics:
	@mkdir -p $(SPEF_DIR)
	cp $(SIGNOFF_OUT)/parasitics/SS.spef $(SIGNOFF_OUT)/parasitics/FF.spef $(SPEF_DIR)/

lane-skew: $(CHECK_DB)
	$(call run_check_script,scripts/lane_skew.tcl,lane_skew_slow,LANE_CORNER=slow LANE_OUT=$(abspath $(BUILD)/lane_skew/slow) LANE_DB=$(abspath $(CHECK_DB)) LANE_SPEF=$(abspath $(SPEF_SLOW)))
	$(call run_check_script,scripts/lane_skew.tcl,lane_skew_fast,LANE_CORNER=fast LANE_OUT=$(abspath $(BUILD)/lane_skew/fast) LANE_DB=$(abspath $(CHECK_DB)) LANE_SPEF=$(abspath $(SPEF_FAST)))
	python3 scripts/lane_skew.py $(BUILD)/lane_skew/slow $(BUILD)/lane_skew/fast

clock-checks: $(CHECK_DB)
	@mkdir -p $(BUILD)/clock_checks
	$(call run_check_script,scripts/clock_checks.tcl,clock_checks_slow,CHECK_CORNER=slow CHECK_OUT=$(abspath $(BUILD)/clock_checks) CHECK_DB=$(abspath $(CHECK_DB)) CHECK_SPEF=$(abspath $(SPEF_SLOW)))
	$(call run_check_script,scripts/clock_checks.tcl,clock_checks_fast,CHECK_CORNER=fast CHECK_OUT=$(abspath $(BUILD)/clock_checks) CHECK_DB=$(abspath $(CHECK_DB)) CHECK_SPEF=$(abspath $(SPEF_FAST)))

latency:
	BUILD_DIR=$(abspath $(BUILD)/latency) scripts/latency.sh

xcheck: $(PNR_DIR)/6_final.gds
	BUILD_DIR=$(abspath $(BUILD)/xcheck/rtl) scripts/xcheck.sh
	BUILD_DIR=$(abspath $(BUILD)/xcheck/final) scripts/xcheck.sh $(abspath $(PNR_DIR)/6_final.v)

floorplan-check: $(CHECK_DB)
	python3 scripts/check_floorplan.py $(PNR_DIR)/3_place.def --chains $(SCAN_CHAINS)

# CONTINUOUS INTEGRATION
ci:
	scripts/ci.sh
