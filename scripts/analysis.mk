.PHONY: flat-timing skew part-skew slvt-share gating-share idle-power utilization analysis \
	flat-timing-fault skew-fault slvt-share-fault gating-share-fault idle-power-fault utilization-fault analysis-faults

ANALYSIS_DIR := $(BUILD_DIR)/analysis
ANALYSIS_THREADS ?= 4

# targets
SKEW_PARTITION_LIMIT ?= 60
SKEW_HIERARCHY_LIMIT ?= 120
SKEW_MACRO_OFFSET ?= 35
SKEW_MACRO_TOLERANCE ?= 10
SLVT_SHARE_LIMIT ?= 28
GATING_SHARE_LIMIT ?= 90
IDLE_POWER_LIMIT ?= 15
UTILIZATION_START_TARGET ?= 62
UTILIZATION_START_TOLERANCE ?= 2

# Views of each level: the routed ones by default, or with ANALYSIS_STAGE
# (or ANALYSIS_PART_STAGE, ANALYSIS_TOP_STAGE) set to placed the placed DEF,
# with a netlist written from it and parasitics estimated from placement.
# Clocks are propagated only where both levels are routed.
ANALYSIS_STAGE ?= final
ANALYSIS_PART_STAGE ?= $(ANALYSIS_STAGE)
ANALYSIS_TOP_STAGE ?= $(ANALYSIS_STAGE)
ANALYSIS_PART_FINAL_DEF ?= $(BUILD_DIR)/pre_part/final/pre_part.def
ANALYSIS_PART_FINAL_NETLIST ?= $(BUILD_DIR)/pre_part/final/pre_part.v
ANALYSIS_PART_FINAL_SPEF ?= $(BUILD_DIR)/pre_part/final/pre_part.spef
ANALYSIS_TOP_FINAL_DEF ?= $(BUILD_DIR)/pre_top/final/pre_top.def
ANALYSIS_TOP_FINAL_NETLIST ?= $(BUILD_DIR)/pre_top/final/pre_top.v
ANALYSIS_TOP_FINAL_SPEF ?= $(BUILD_DIR)/pre_top/final/pre_top.spef
ANALYSIS_PART_PLACED_DEF ?= $(PART_PLACED_DEF)
ANALYSIS_TOP_PLACED_DEF ?= $(TOP_PLACED_DEF)
ANALYSIS_PART_SYNTH ?= $(PART_NETLIST)
ANALYSIS_TOP_SYNTH ?= $(TOP_NETLIST)
ANALYSIS_PART_LEF ?= $(PART_ABSTRACT_LEF)
ANALYSIS_PART_LIB ?= $(PART_ABSTRACT_LIB)
ANALYSIS_SDC ?= $(TOP_SDC)
ANALYSIS_CLOCKS ?= $(if $(filter placed,$(ANALYSIS_PART_STAGE) $(ANALYSIS_TOP_STAGE)),ideal,propagated)

# The main build rewrites its outputs while the analysis runs, so every run
# works on copies, and a missing input fails the target.
# $(call analysis_copy,source,copy,target)
analysis_copy = if [ ! -s $(1) ]; then echo "$(3): FAIL, missing input $(1)"; exit 1; fi; \
	mkdir -p $(dir $(2)) && cp $(1) $(2)

ANALYSIS_ENVIRONMENT = TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' SLOW_LIBS='$(SLOW_LIBS)' FAST_LIBS='$(FAST_LIBS)' \
	PLATFORM_DIR='$(PLATFORM_DIR)' ANALYSIS_SDC='$(ANALYSIS_SDC)' ANALYSIS_CLOCKS='$(ANALYSIS_CLOCKS)' \
	TIMING_MODEL_HOOK='$(TIMING_MODEL_HOOK)'
ANALYSIS_TOOL = $(PLACE_ROUTE_EXE) -threads $(ANALYSIS_THREADS) -exit

# netlist and parasitics of one level: $(call analysis_STAGE_level,folder,level,prefix,more LEFs,more libs,target)
define analysis_final_level
	@$(call analysis_copy,$(ANALYSIS_$(3)_FINAL_NETLIST),$(1)/inputs/$(2).v,$(6))
	@$(call analysis_copy,$(ANALYSIS_$(3)_FINAL_SPEF),$(1)/inputs/$(2).spef,$(6))
endef
define analysis_placed_level
	@$(call analysis_copy,$(ANALYSIS_$(3)_PLACED_DEF),$(1)/inputs/$(2).def,$(6))
	@$(ANALYSIS_ENVIRONMENT) ESTIMATE_LEFS='$(CELL_LEFS) $(4)' ESTIMATE_LIBS='$(SLOW_LIBS) $(5)' ESTIMATE_DEF=$(1)/inputs/$(2).def \
		ESTIMATE_SPEF=$(1)/inputs/$(2).spef ESTIMATE_NETLIST=$(1)/inputs/$(2).v \
		$(ANALYSIS_TOOL) $(PROJECT_DIR)/scripts/flat_timing_estimate.tcl > $(1)/estimate_$(2).log 2>&1 \
		|| { tail -n 20 $(1)/estimate_$(2).log; echo "$(6): FAIL, no estimate of $(2)"; exit 1; }
endef

# both levels in folder/inputs: $(call analysis_inputs,folder,target)
define analysis_inputs
	@rm -rf $(1) && mkdir -p $(1)/inputs
	@$(call analysis_copy,$(ANALYSIS_PART_LEF),$(1)/inputs/pre_part.lef,$(2))
	@$(call analysis_copy,$(ANALYSIS_PART_LIB),$(1)/inputs/pre_part.lib,$(2))
	$(call analysis_$(ANALYSIS_PART_STAGE)_level,$(1),pre_part,PART,,,$(2))
	$(call analysis_$(ANALYSIS_TOP_STAGE)_level,$(1),pre_top,TOP,$(1)/inputs/pre_part.lef,$(1)/inputs/pre_part.lib,$(2))
endef

# A check passes with a zero exit and a summary line that ends in PASS; the
# summary is printed either way.
# $(call analysis_check,command,log,target)
analysis_check = { $(1); } > $(2) 2>&1; status=$$?; \
	grep '^$(3):' $(2) || tail -n 20 $(2); \
	if [ $$status -ne 0 ] || ! grep -q '^$(3):.*: PASS$$' $(2); then exit 1; fi

# A fault target passes only where its check fails with the expected words.
# $(call analysis_fault,command,log,target,expected pattern,fault)
analysis_fault = if { $(1); } > $(2) 2>&1; then \
		echo "$(3)-fault: the check passes $(strip $(5)), FAIL"; exit 1; fi; \
	if ! grep -q -E '^$(3): .*$(strip $(4)).*: FAIL$$' $(2); then \
		grep '^$(3):' $(2) || tail -n 20 $(2); echo "$(3)-fault: the check fails on $(strip $(5)), but not as expected, FAIL"; exit 1; fi; \
	echo "$(3)-fault: $(strip $(5)) fails the check as expected ($$(grep '^$(3):' $(2) | sed 's/^$(3): //; s/: FAIL$$//')), PASS"

analysis: flat-timing skew slvt-share gating-share idle-power utilization
analysis-faults: flat-timing-fault skew-fault slvt-share-fault gating-share-fault idle-power-fault utilization-fault

# setup and hold across the hierarchy at both corners
# in both modes, each against its own constraints
FLAT_TIMING_DIR := $(ANALYSIS_DIR)/flat-timing
FLAT_TIMING_SHIFT_SDC ?= $(PROJECT_DIR)/constraints/pre_top_shift.sdc
flat-timing:
	$(call analysis_inputs,$(FLAT_TIMING_DIR),flat-timing)
	@mkdir -p $(FLAT_TIMING_DIR)/func $(FLAT_TIMING_DIR)/shift
	@status=0; \
	( $(call analysis_check,$(ANALYSIS_ENVIRONMENT) ANALYSIS_MODE=func ANALYSIS_INPUTS=$(FLAT_TIMING_DIR)/inputs ANALYSIS_REPORTS=$(FLAT_TIMING_DIR)/func \
		$(ANALYSIS_TOOL) $(PROJECT_DIR)/scripts/flat_timing.tcl,$(FLAT_TIMING_DIR)/func/flat_timing.log,flat-timing) ) || status=1; \
	( $(call analysis_check,$(ANALYSIS_ENVIRONMENT) ANALYSIS_MODE=shift ANALYSIS_SDC=$(FLAT_TIMING_SHIFT_SDC) ANALYSIS_INPUTS=$(FLAT_TIMING_DIR)/inputs \
		ANALYSIS_REPORTS=$(FLAT_TIMING_DIR)/shift $(ANALYSIS_TOOL) $(PROJECT_DIR)/scripts/flat_timing.tcl,$(FLAT_TIMING_DIR)/shift/flat_timing.log,flat-timing) ) || status=1; \
	exit $$status

# constraints that ask 300 ps of hold on every path must fail hold by about that much
FLAT_TIMING_FAULT_DIR := $(ANALYSIS_DIR)/flat-timing-fault
flat-timing-fault:
	$(call analysis_inputs,$(FLAT_TIMING_FAULT_DIR),flat-timing)
	@{ cat $(ANALYSIS_SDC); echo 'set_clock_uncertainty -hold 300 [all_clocks]'; } > $(FLAT_TIMING_FAULT_DIR)/inputs/hold_fault.sdc
	@$(call analysis_fault,$(ANALYSIS_ENVIRONMENT) ANALYSIS_MODE=func ANALYSIS_SDC=$(FLAT_TIMING_FAULT_DIR)/inputs/hold_fault.sdc \
		ANALYSIS_INPUTS=$(FLAT_TIMING_FAULT_DIR)/inputs ANALYSIS_REPORTS=$(FLAT_TIMING_FAULT_DIR) \
		$(ANALYSIS_TOOL) $(PROJECT_DIR)/scripts/flat_timing.tcl,$(FLAT_TIMING_FAULT_DIR)/flat_timing.log,flat-timing,\
		hold -[0-9]{3}\.[0-9] ps at ff,300 ps of hold uncertainty)

# clock skew within each partition and across the hierarchy, with the macro offsets
SKEW_DIR := $(ANALYSIS_DIR)/skew
SKEW_ENVIRONMENT = SKEW_PARTITION_LIMIT=$(SKEW_PARTITION_LIMIT) SKEW_HIERARCHY_LIMIT=$(SKEW_HIERARCHY_LIMIT) \
	SKEW_MACRO_OFFSET=$(SKEW_MACRO_OFFSET) SKEW_MACRO_TOLERANCE=$(SKEW_MACRO_TOLERANCE)
skew:
	$(call analysis_inputs,$(SKEW_DIR),skew)
	@$(call analysis_check,$(ANALYSIS_ENVIRONMENT) $(SKEW_ENVIRONMENT) ANALYSIS_INPUTS=$(SKEW_DIR)/inputs ANALYSIS_REPORTS=$(SKEW_DIR) \
		$(ANALYSIS_TOOL) $(PROJECT_DIR)/scripts/skew.tcl,$(SKEW_DIR)/skew.log,skew)

# the partition's own tree from its routed layout alone, by leaf gate and
# stage count, before the top is built
PART_SKEW_DIR := $(ANALYSIS_DIR)/part-skew
part-skew:
	@rm -rf $(PART_SKEW_DIR) && mkdir -p $(PART_SKEW_DIR)/inputs
	@$(call analysis_copy,$(ANALYSIS_PART_FINAL_DEF),$(PART_SKEW_DIR)/inputs/pre_part.def,part-skew)
	@$(call analysis_copy,$(ANALYSIS_PART_FINAL_SPEF),$(PART_SKEW_DIR)/inputs/pre_part.spef,part-skew)
	@{ $(ANALYSIS_ENVIRONMENT) ANALYSIS_REPORTS=$(PART_SKEW_DIR) PART_SKEW_DEF=$(PART_SKEW_DIR)/inputs/pre_part.def \
		PART_SKEW_SPEF=$(PART_SKEW_DIR)/inputs/pre_part.spef $(ANALYSIS_TOOL) $(PROJECT_DIR)/scripts/part_skew.tcl; } \
		> $(PART_SKEW_DIR)/part_skew.log 2>&1 || { tail -n 20 $(PART_SKEW_DIR)/part_skew.log; exit 1; }
	@grep '^part-skew:' $(PART_SKEW_DIR)/part_skew.log

# A copy of the partition's parasitics in which the clock net of the leaf
# buffer or leaf clock gate with the largest fanout has a thousand times its
# resistance must fail, with the partition's skew at least 50 ps above that
# of the layout as built. The tree built level by level has no buffers at
# its leaves, only clock gates; nets with escaped names are left out.
SKEW_FAULT_DIR := $(ANALYSIS_DIR)/skew-fault
SKEW_FAULT_NET = { line = $$0; \
		while (match(line, /\([^()]*\)/)) { pins[substr(line, RSTART + 1, RLENGTH - 2)]++; line = substr(line, RSTART + RLENGTH) } } \
	/^ *BUF[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ clkbuf_/ { buffer = $$2 } \
	buffer != "" && match($$0, /\.Y\([^()]*\)/) { output[buffer] = substr($$0, RSTART + 3, RLENGTH - 4); buffer = "" } \
	/^ *ICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ / { gate = $$2 } \
	gate != "" && match($$0, /\.GCLK\([^()]*\)/) { net = substr($$0, RSTART + 6, RLENGTH - 7); if (net !~ /^\\/) output[gate] = net; gate = "" } \
	END { for (name in output) if (pins[output[name]] > most) { most = pins[output[name]]; chosen = output[name] } print chosen }
SKEW_FAULT_RESISTANCE = NR == FNR { if ($$2 == net) id = $$1; next } \
	$$1 == "*D_NET" { inside = ($$2 == id || $$2 == net) } \
	inside && $$1 == "*RES" { resistors = 1 } \
	inside && resistors && NF == 4 && $$1 ~ /^[0-9]+$$/ { $$4 = $$4 * 1000; raised++ } \
	$$1 == "*END" { inside = 0; resistors = 0 } \
	{ print } \
	END { print raised + 0 > "/dev/stderr" }
SKEW_RUN = $(ANALYSIS_ENVIRONMENT) $(SKEW_ENVIRONMENT) ANALYSIS_INPUTS=$(SKEW_FAULT_DIR)/inputs ANALYSIS_REPORTS=$(SKEW_FAULT_DIR) \
	$(ANALYSIS_TOOL) $(PROJECT_DIR)/scripts/skew.tcl
SKEW_PARTITION_FIGURE = sed -n 's/^skew: partition \([0-9.]*\) ps .*/\1/p'
skew-fault:
	$(call analysis_inputs,$(SKEW_FAULT_DIR),skew)
	@$(SKEW_RUN) > $(SKEW_FAULT_DIR)/built.log 2>&1; cp $(SKEW_FAULT_DIR)/skew.rpt $(SKEW_FAULT_DIR)/built.rpt
	@net=$$(awk '$(SKEW_FAULT_NET)' $(SKEW_FAULT_DIR)/inputs/pre_part.v); \
	awk -v net="$$net" '$(SKEW_FAULT_RESISTANCE)' $(SKEW_FAULT_DIR)/inputs/pre_part.spef $(SKEW_FAULT_DIR)/inputs/pre_part.spef \
		> $(SKEW_FAULT_DIR)/inputs/resistive.spef 2> $(SKEW_FAULT_DIR)/raised.log; \
	if [ -z "$$net" ] || [ "$$(cat $(SKEW_FAULT_DIR)/raised.log)" = 0 ]; then \
		echo "skew-fault: no leaf clock net found in the partition's views, FAIL"; exit 1; fi; \
	echo $$net > $(SKEW_FAULT_DIR)/net.log
	@mv $(SKEW_FAULT_DIR)/inputs/resistive.spef $(SKEW_FAULT_DIR)/inputs/pre_part.spef
	@if $(SKEW_RUN) > $(SKEW_FAULT_DIR)/skew.log 2>&1; then echo "skew-fault: the check passes a resistive clock net, FAIL"; exit 1; fi
	@built=$$($(SKEW_PARTITION_FIGURE) $(SKEW_FAULT_DIR)/built.log); slow=$$($(SKEW_PARTITION_FIGURE) $(SKEW_FAULT_DIR)/skew.log); \
	if [ -z "$$built" ] || [ -z "$$slow" ] || [ $$(echo "$$slow < $$built + 50 || $$slow <= $(SKEW_PARTITION_LIMIT)" | bc) -eq 1 ]; then \
		grep '^skew:' $(SKEW_FAULT_DIR)/built.log $(SKEW_FAULT_DIR)/skew.log; \
		echo "skew-fault: partition skew $$slow ps against $$built ps as built, not 50 ps more, FAIL"; exit 1; fi; \
	echo "skew-fault: $$(cat $(SKEW_FAULT_DIR)/net.log) at a thousand times its resistance fails the check as expected," \
		"partition skew $$slow ps against $$built ps as built, PASS"

# share of SLVT cells at each level
SLVT_SHARE_DIR := $(ANALYSIS_DIR)/slvt-share
slvt-share:
	$(call analysis_inputs,$(SLVT_SHARE_DIR),slvt-share)
	@$(call analysis_check,$(ANALYSIS_ENVIRONMENT) SLVT_SHARE_LIMIT=$(SLVT_SHARE_LIMIT) ANALYSIS_INPUTS=$(SLVT_SHARE_DIR)/inputs \
		ANALYSIS_REPORTS=$(SLVT_SHARE_DIR) $(ANALYSIS_TOOL) $(PROJECT_DIR)/scripts/slvt_share.tcl,$(SLVT_SHARE_DIR)/slvt_share.log,slvt-share)

# a partition netlist with every LVT inverter, buffer and AO/OA cell made SLVT must fail
SLVT_SHARE_FAULT_DIR := $(ANALYSIS_DIR)/slvt-share-fault
slvt-share-fault:
	$(call analysis_inputs,$(SLVT_SHARE_FAULT_DIR),slvt-share)
	@mv $(SLVT_SHARE_FAULT_DIR)/inputs/pre_part.v $(SLVT_SHARE_FAULT_DIR)/inputs/lvt.v
	@sed -E 's/^( *(INV|BUF|AO|OA)[A-Za-z0-9]*_ASAP7_75t_)L /\1SL /' $(SLVT_SHARE_FAULT_DIR)/inputs/lvt.v > $(SLVT_SHARE_FAULT_DIR)/inputs/pre_part.v
	@$(call analysis_fault,$(ANALYSIS_ENVIRONMENT) SLVT_SHARE_LIMIT=$(SLVT_SHARE_LIMIT) ANALYSIS_INPUTS=$(SLVT_SHARE_FAULT_DIR)/inputs \
		ANALYSIS_REPORTS=$(SLVT_SHARE_FAULT_DIR) $(ANALYSIS_TOOL) $(PROJECT_DIR)/scripts/slvt_share.tcl,$(SLVT_SHARE_FAULT_DIR)/slvt_share.log,slvt-share,\
		pre_part (2[89]|[3-9][0-9])\.[0-9]%,inverters buffers and AO/OA cells of the partition made SLVT)

# share of flops behind a clock gate at each level
GATING_SHARE_DIR := $(ANALYSIS_DIR)/gating-share
gating-share:
	$(call analysis_inputs,$(GATING_SHARE_DIR),gating-share)
	@$(call analysis_check,$(ANALYSIS_ENVIRONMENT) GATING_SHARE_LIMIT=$(GATING_SHARE_LIMIT) ANALYSIS_INPUTS=$(GATING_SHARE_DIR)/inputs \
		ANALYSIS_REPORTS=$(GATING_SHARE_DIR) $(ANALYSIS_TOOL) $(PROJECT_DIR)/scripts/gating_share.tcl,$(GATING_SHARE_DIR)/gating_share.log,gating-share)

# a partition netlist whose flops all take the clock port must fail
GATING_SHARE_FAULT_DIR := $(ANALYSIS_DIR)/gating-share-fault
gating-share-fault:
	$(call analysis_inputs,$(GATING_SHARE_FAULT_DIR),gating-share)
	@mv $(GATING_SHARE_FAULT_DIR)/inputs/pre_part.v $(GATING_SHARE_FAULT_DIR)/inputs/gated.v
	@awk '/^ *(SDF|DFF)[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ / { flop = 1 } flop { sub(/\.CLK\([^)]*\)/, ".CLK(core_clk)") } /;/ { flop = 0 } { print }' \
		$(GATING_SHARE_FAULT_DIR)/inputs/gated.v > $(GATING_SHARE_FAULT_DIR)/inputs/pre_part.v
	@$(call analysis_fault,$(ANALYSIS_ENVIRONMENT) GATING_SHARE_LIMIT=$(GATING_SHARE_LIMIT) ANALYSIS_INPUTS=$(GATING_SHARE_FAULT_DIR)/inputs \
		ANALYSIS_REPORTS=$(GATING_SHARE_FAULT_DIR) $(ANALYSIS_TOOL) $(PROJECT_DIR)/scripts/gating_share.tcl,$(GATING_SHARE_FAULT_DIR)/gating_share.log,gating-share,\
		pre_part 0\.0%,every partition flop on the clock port)

# standard-cell power idle against the workload, from netlist simulation
IDLE_POWER_DIR := $(ANALYSIS_DIR)/idle-power
IDLE_START_CYCLE ?= 220
IDLE_CYCLES ?= 2000
IDLE_PERIOD_NS ?= 0.714
IDLE_START_NS = $(shell echo "$(IDLE_START_CYCLE) * $(IDLE_PERIOD_NS)" | bc -l)
IDLE_END_NS = $(shell echo "($(IDLE_START_CYCLE) + $(IDLE_CYCLES)) * $(IDLE_PERIOD_NS)" | bc -l)
BENCH_FILES := $(addprefix $(PROJECT_DIR)/tb/,pre_fault_pkg.sv pre_model_pkg.sv pre_engine_pkg.sv fakeram_256x64.sv pre_tb.sv)

# The bench's workload and the idle bench on the netlists. The cell models are
# made by the scan fragment, which make reads after this one.
# $(call idle_power_run,folder)
define idle_power_run
	@$(MAKE) --no-print-directory -s $(CELL_MODEL_LIST)
	@printf '%s\n' -I$(PROJECT_DIR)/tb -f $(CELL_MODEL_LIST) $(PACKAGE) $(BENCH_FILES) $(PROJECT_DIR)/tb/pre_activity_window.sv \
		$(1)/inputs/pre_part.v $(1)/inputs/pre_top.v > $(1)/workload.f
	@printf '%s\n' -f $(CELL_MODEL_LIST) $(PACKAGE) $(PROJECT_DIR)/tb/pre_fault_pkg.sv $(PROJECT_DIR)/tb/fakeram_256x64.sv \
		$(PROJECT_DIR)/tb/pre_idle_tb.sv $(1)/inputs/pre_part.v $(1)/inputs/pre_top.v > $(1)/idle.f
	@$(call SIMULATE,pre_tb,$(1)/workload.f,,$(SIMULATE_GATES) +test=workload) > $(1)/workload.log 2>&1; \
	if ! grep -q '^BENCH PASS' $(1)/workload.log || ! grep -q '^FIGURE busy_end_ns' $(1)/workload.log; then \
		tail -n 20 $(1)/workload.log; echo "idle-power: FAIL, the workload does not pass on the netlists"; exit 1; fi
	@start=$$(sed -n 's/^FIGURE busy_start_ns //p' $(1)/workload.log); end=$$(sed -n 's/^FIGURE busy_end_ns //p' $(1)/workload.log); \
	requeues=$$(sed -n 's/^NOTE .* \([0-9]*\) requeues,.*/\1/p' $(1)/workload.log); \
	$(call SIMULATE,pre_tb,$(1)/workload.f,,$(SIMULATE_GATES) +test=workload +window_end_ns=$$end \
		$(call SIMULATE_ACTIVITY,$(1)/workload.saif,pre_tb.dut,$$(printf '%.0f' $$(echo "$$start * 1000" | bc -l)))) > $(1)/workload_window.log 2>&1; \
	if ! grep -q "^WINDOW end $$end ns, $$requeues requeues" $(1)/workload_window.log; then \
		grep '^WINDOW' $(1)/workload_window.log || tail -n 20 $(1)/workload_window.log; \
		echo "idle-power: FAIL, the window run does not end at $$end ns with $$requeues requeues"; exit 1; fi
	@$(call SIMULATE,pre_idle_tb,$(1)/idle.f,,$(SIMULATE_GATES) +period_ns=$(IDLE_PERIOD_NS) +window_start_ns=$(IDLE_START_NS) \
		+window_end_ns=$(IDLE_END_NS) $(call SIMULATE_ACTIVITY,$(1)/idle.saif,pre_idle_tb.dut,$$(printf '%.0f' $$(echo "$(IDLE_START_NS) * 1000" | bc -l)))) \
		> $(1)/idle.log 2>&1; \
	if ! grep -q '^IDLE PASS' $(1)/idle.log; then grep '^IDLE' $(1)/idle.log || tail -n 20 $(1)/idle.log; echo "idle-power: FAIL, the idle bench fails"; exit 1; fi
endef
IDLE_POWER_ENVIRONMENT = IDLE_POWER_LIMIT=$(IDLE_POWER_LIMIT) WORKLOAD_SCOPE=pre_tb/dut IDLE_SCOPE=pre_idle_tb/dut

idle-power:
	$(call analysis_inputs,$(IDLE_POWER_DIR),idle-power)
	$(call idle_power_run,$(IDLE_POWER_DIR))
	@$(call analysis_check,$(ANALYSIS_ENVIRONMENT) $(IDLE_POWER_ENVIRONMENT) ANALYSIS_INPUTS=$(IDLE_POWER_DIR)/inputs ANALYSIS_REPORTS=$(IDLE_POWER_DIR) \
		WORKLOAD_ACTIVITY=$(IDLE_POWER_DIR)/workload.saif IDLE_ACTIVITY=$(IDLE_POWER_DIR)/idle.saif \
		$(ANALYSIS_TOOL) $(PROJECT_DIR)/scripts/idle_power.tcl,$(IDLE_POWER_DIR)/idle_power.log,idle-power)

# A partition netlist whose root and lane gates never close must fail. The
# gates that synthesis inferred stay, because they stand for load enables.
IDLE_POWER_FAULT_DIR := $(ANALYSIS_DIR)/idle-power-fault
idle-power-fault:
	$(call analysis_inputs,$(IDLE_POWER_FAULT_DIR),idle-power)
	@sed -E '/_gate\.u_icg(_[0-9]+)? /s/\.ENA\([^)]*\)/.ENA(1'"'"'b1)/' $(IDLE_POWER_FAULT_DIR)/inputs/pre_part.v > $(IDLE_POWER_FAULT_DIR)/inputs/open_gates.v
	@if [ $$(grep -c "ENA(1'b1)" $(IDLE_POWER_FAULT_DIR)/inputs/open_gates.v) -eq 0 ]; then \
		echo "idle-power-fault: no root or lane gate in the partition netlist, FAIL"; exit 1; fi
	@mv $(IDLE_POWER_FAULT_DIR)/inputs/open_gates.v $(IDLE_POWER_FAULT_DIR)/inputs/pre_part.v
	$(call idle_power_run,$(IDLE_POWER_FAULT_DIR))
	@$(call analysis_fault,$(ANALYSIS_ENVIRONMENT) $(IDLE_POWER_ENVIRONMENT) ANALYSIS_INPUTS=$(IDLE_POWER_FAULT_DIR)/inputs \
		ANALYSIS_REPORTS=$(IDLE_POWER_FAULT_DIR) WORKLOAD_ACTIVITY=$(IDLE_POWER_FAULT_DIR)/workload.saif IDLE_ACTIVITY=$(IDLE_POWER_FAULT_DIR)/idle.saif \
		$(ANALYSIS_TOOL) $(PROJECT_DIR)/scripts/idle_power.tcl,$(IDLE_POWER_FAULT_DIR)/idle_power.log,idle-power,\
		([2-9][0-9]|1[6-9])\.[0-9]% against,the partition's root and lane gates held open)

# standard-cell area over the free core: synthesized, placed and routed
UTILIZATION_DIR := $(ANALYSIS_DIR)/utilization
# $(call utilization_run,folder,level,stage,input,more LEFs,halo)
utilization_run = $(ANALYSIS_ENVIRONMENT) UTILIZATION_LEFS='$(CELL_LEFS) $(5)' UTILIZATION_LEVEL=$(2) UTILIZATION_STAGE=$(3) \
	UTILIZATION_$(if $(filter start,$(3)),NETLIST,DEF)=$(4) UTILIZATION_HALO=$(6) UTILIZATION_FIGURES=$(1)/figures.txt \
	$(ANALYSIS_TOOL) $(PROJECT_DIR)/scripts/utilization.tcl >> $(1)/utilization.log 2>&1 \
	|| { tail -n 20 $(1)/utilization.log; echo "utilization: FAIL, $(2) $(3) not measured"; exit 1; }
PART_HALO = $(shell sed -n 's/^export MACRO_ROWS_HALO_X *= *//p' $(FLOW_DIR)/pre_part/config.mk)
TOP_HALO = $(shell sed -n 's/^export MACRO_ROWS_HALO_X *= *//p' $(FLOW_DIR)/pre_top/config.mk)

# $(call utilization_measure,folder,part synthesized,part placed,part routed,top synthesized,top placed,top routed)
define utilization_measure
	@rm -rf $(1) && mkdir -p $(1)/inputs
	@$(call analysis_copy,$(2),$(1)/inputs/pre_part_synth.v,utilization)
	@$(call analysis_copy,$(3),$(1)/inputs/pre_part_placed.def,utilization)
	@$(call analysis_copy,$(4),$(1)/inputs/pre_part_routed.def,utilization)
	@$(call analysis_copy,$(5),$(1)/inputs/pre_top_synth.v,utilization)
	@$(call analysis_copy,$(6),$(1)/inputs/pre_top_placed.def,utilization)
	@$(call analysis_copy,$(7),$(1)/inputs/pre_top_routed.def,utilization)
	@$(call analysis_copy,$(ANALYSIS_PART_LEF),$(1)/inputs/pre_part.lef,utilization)
	@$(call utilization_run,$(1),pre_part,start,$(1)/inputs/pre_part_synth.v,,$(PART_HALO))
	@$(call utilization_run,$(1),pre_part,placed,$(1)/inputs/pre_part_placed.def,,$(PART_HALO))
	@$(call utilization_run,$(1),pre_part,routed,$(1)/inputs/pre_part_routed.def,,$(PART_HALO))
	@$(call utilization_run,$(1),pre_top,start,$(1)/inputs/pre_top_synth.v,$(1)/inputs/pre_part.lef,$(TOP_HALO))
	@$(call utilization_run,$(1),pre_top,placed,$(1)/inputs/pre_top_placed.def,$(1)/inputs/pre_part.lef,$(TOP_HALO))
	@$(call utilization_run,$(1),pre_top,routed,$(1)/inputs/pre_top_routed.def,$(1)/inputs/pre_part.lef,$(TOP_HALO))
endef
UTILIZATION_ENVIRONMENT = UTILIZATION_START_TARGET=$(UTILIZATION_START_TARGET) UTILIZATION_START_TOLERANCE=$(UTILIZATION_START_TOLERANCE)

utilization:
	$(call utilization_measure,$(UTILIZATION_DIR),$(ANALYSIS_PART_SYNTH),$(ANALYSIS_PART_PLACED_DEF),$(ANALYSIS_PART_FINAL_DEF),\
		$(ANALYSIS_TOP_SYNTH),$(ANALYSIS_TOP_PLACED_DEF),$(ANALYSIS_TOP_FINAL_DEF))
	@$(call analysis_check,$(UTILIZATION_ENVIRONMENT) UTILIZATION_FIGURES=$(UTILIZATION_DIR)/figures.txt \
		$(ANALYSIS_TOOL) $(PROJECT_DIR)/scripts/utilization_summary.tcl,$(UTILIZATION_DIR)/summary.log,utilization)

# a synthesized partition netlist with every flop a four-drive scan flop must miss the start
UTILIZATION_FAULT_DIR := $(ANALYSIS_DIR)/utilization-fault
utilization-fault:
	@rm -rf $(UTILIZATION_FAULT_DIR) && mkdir -p $(UTILIZATION_FAULT_DIR)
	@$(call analysis_copy,$(ANALYSIS_PART_SYNTH),$(UTILIZATION_FAULT_DIR)/plain.v,utilization)
	@sed -E 's/^( *)DFFHQNx[0-9](_ASAP7_75t_[A-Z]+) /\1SDFHx4\2 /' $(UTILIZATION_FAULT_DIR)/plain.v > $(UTILIZATION_FAULT_DIR)/pre_part_strong.v
	$(call utilization_measure,$(UTILIZATION_FAULT_DIR)/run,$(UTILIZATION_FAULT_DIR)/pre_part_strong.v,$(ANALYSIS_PART_PLACED_DEF),\
		$(ANALYSIS_PART_FINAL_DEF),$(ANALYSIS_TOP_SYNTH),$(ANALYSIS_TOP_PLACED_DEF),$(ANALYSIS_TOP_FINAL_DEF))
	@$(call analysis_fault,$(UTILIZATION_ENVIRONMENT) UTILIZATION_FIGURES=$(UTILIZATION_FAULT_DIR)/run/figures.txt \
		$(ANALYSIS_TOOL) $(PROJECT_DIR)/scripts/utilization_summary.tcl,$(UTILIZATION_FAULT_DIR)/summary.log,utilization,\
		pre_part (6[5-9]|[7-9][0-9])\.[0-9]% start,every flop of the synthesized partition a four-drive scan flop)

# The mission mode's setup false path from the top's scan_in ports holds
# only if those ports reach nothing but scan inputs; the fault adds a
# mission port, whose paths end on data pins, so the check must fail.
SCAN_PATHS_ENVIRONMENT = TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' SLOW_LIBS='$(SLOW_LIBS)' \
	SCAN_PATHS_PART_LEF='$(PART_ABSTRACT_LEF)' SCAN_PATHS_PART_LIB='$(PART_ABSTRACT_LIB)'
.PHONY: scan-port-paths scan-port-paths-fault
scan-port-paths:
	@$(call analysis_copy,$(ANALYSIS_TOP_FINAL_NETLIST),$(ANALYSIS_DIR)/scan_paths/inputs/pre_top.v,$@)
	@$(SCAN_PATHS_ENVIRONMENT) SCAN_PATHS_INPUTS=$(ANALYSIS_DIR)/scan_paths/inputs SCAN_PATHS_PORTS='scan_in[*]' \
		$(ANALYSIS_TOOL) $(PROJECT_DIR)/scripts/scan_port_paths.tcl > $(ANALYSIS_DIR)/scan_paths/check.log 2>&1; \
		status=$$?; grep "^scan port paths" $(ANALYSIS_DIR)/scan_paths/check.log | tail -n 5; \
		grep -q "PASS$$" $(ANALYSIS_DIR)/scan_paths/check.log && [ $$status -eq 0 ]
scan-port-paths-fault:
	@$(call analysis_copy,$(ANALYSIS_TOP_FINAL_NETLIST),$(ANALYSIS_DIR)/scan_paths_fault/inputs/pre_top.v,$@)
	@! $(SCAN_PATHS_ENVIRONMENT) SCAN_PATHS_INPUTS=$(ANALYSIS_DIR)/scan_paths_fault/inputs SCAN_PATHS_PORTS='scan_in[*] ord_valid' \
		$(ANALYSIS_TOOL) $(PROJECT_DIR)/scripts/scan_port_paths.tcl > $(ANALYSIS_DIR)/scan_paths_fault/check.log 2>&1
	@grep -q "^scan port paths: FAIL, ord_valid reaches" $(ANALYSIS_DIR)/scan_paths_fault/check.log
	@echo "scan-port-paths-fault: the check failed on a mission port, as it must"
