.PHONY: scan-shift-part scan-shift-top scan-shift-fault reset-x reset-x-fault reset-start reset-start-fault

SCAN_WORK := $(BUILD_DIR)/scanwork
CHECK_PART_NETLIST ?= $(BUILD_DIR)/pre_part/final/pre_part.v
CHECK_TOP_NETLIST ?= $(BUILD_DIR)/pre_top/final/pre_top.v

SCAN_PARTS = $(shell sed -n 's/.*localparam int PARTS = \([0-9]*\);.*/\1/p' $(PACKAGE))
SCAN_PART_PORTS = $(shell expr $(SCAN_PARTS) \* $(PART_SCAN_CHAINS))
SCAN_PORT_COUNT = $(shell expr $(TOP_SCAN_CHAINS) + $(SCAN_PART_PORTS))
SCAN_TOP_CORE_CHAINS = $(shell expr $(TOP_SCAN_CHAINS) - 1)

PROJECT_PATH = $(patsubst $(PROJECT_DIR)/%,%,$(abspath $(1)))

# cell models of every flavor, renamed from the kit's RVT views
CELL_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS := $(sort $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_TT_*.v)) $(CELL_MODEL_DIR)/empty.v
CELL_MODEL_LIST := $(SCAN_WORK)/cells/cells.f
$(CELL_MODEL_LIST): $(CELL_MODELS)
	@rm -rf $(@D) && mkdir -p $(@D)
	@for model in $(CELL_MODELS); do \
		for flavor in R L SL; do \
			copy=$(@D)/$$(basename $$model .v)_$$flavor.v; \
			sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavor/g" $$model > $$copy && echo $$copy >> $@.part; \
		done; \
	done
	@mv $@.part $@

# bench files around a design, package first: $(call SCAN_BENCH_FILES,list,cell models,design files,bench)
SCAN_BENCH_FILES = mkdir -p $(dir $(1)) && printf '%s\n' -I$(PROJECT_DIR)/tb $(2) $(PROJECT_DIR)/tb/pre_fault_pkg.sv \
	$(PROJECT_DIR)/tb/fakeram_256x64.sv $(3) $(PROJECT_DIR)/tb/$(4) > $(1)

# the main build rewrites its netlists, so each run reads its own copy
# $(call SCAN_COPY_NETLIST,source,copy,check name)
SCAN_COPY_NETLIST = if [ ! -s $(1) ]; then echo "$(3): no netlist $(1), FAIL"; exit 1; fi; \
	mkdir -p $(dir $(2)) && cp $(1) $(2)

# a step that passes only with a zero exit and a PASS line; its lines go to the log
# $(call SCAN_CHECKED,command,log,line prefix)
SCAN_CHECKED = { $(1); } > $(2) 2>&1; status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q '^$(3).*PASS$$' $(2); then \
		grep '^$(3)' $(2) || tail -n 20 $(2); echo "$(3): exit $$status, see $(2), FAIL"; exit 1; fi

# chain tables from the netlists' connectivity
SCAN_TRACE = python3 $(PROJECT_DIR)/scripts/scan_chains.py --limit 400
PART_TRACE = $(SCAN_TRACE) --top pre_part --chains $(PART_SCAN_CHAINS) --domain core_clk:0:$(PART_SCAN_CHAINS)
TOP_TRACE = $(SCAN_TRACE) --top pre_top --chains $(SCAN_PORT_COUNT) --part-chains $(PART_SCAN_CHAINS) \
	--part-ports $(TOP_SCAN_CHAINS) --domain core_clk:0:$(SCAN_TOP_CORE_CHAINS) --domain cfg_clk:$(SCAN_TOP_CORE_CHAINS):1 \
	--domain core_clk:$(TOP_SCAN_CHAINS):$(SCAN_PART_PORTS)

# scan shift at 100 MHz through every chain of the flow's netlist
SCAN_PART_DIR := $(SCAN_WORK)/pre_part
scan-shift-part: $(CELL_MODEL_LIST)
	@$(call SCAN_COPY_NETLIST,$(CHECK_PART_NETLIST),$(SCAN_PART_DIR)/pre_part.v,scan shift pre_part)
	@$(call SCAN_CHECKED,$(PART_TRACE) --netlist $(SCAN_PART_DIR)/pre_part.v \
		--table $(SCAN_PART_DIR)/chains.txt --report $(SCAN_PART_DIR)/chains.rpt,$(SCAN_PART_DIR)/trace.log,scan trace)
	@$(call SCAN_BENCH_FILES,$(SCAN_PART_DIR)/shift.f,-f $(CELL_MODEL_LIST),$(PACKAGE) $(SCAN_PART_DIR)/pre_part.v,scan_shift_tb.sv)
	@$(call SCAN_CHECKED,$(call SIMULATE,scan_shift_tb,$(SCAN_PART_DIR)/shift.f,,$(SIMULATE_GATES) \
		+chains=$(SCAN_PART_DIR)/chains.txt +label=$(call PROJECT_PATH,$(CHECK_PART_NETLIST))),$(SCAN_PART_DIR)/shift.log,scan shift)
	@grep '^scan shift' $(SCAN_PART_DIR)/shift.log

# the top with every partition instance on the partition's netlist, simulated flat
SCAN_TOP_DIR := $(SCAN_WORK)/pre_top
scan-shift-top: $(CELL_MODEL_LIST)
	@$(call SCAN_COPY_NETLIST,$(CHECK_PART_NETLIST),$(SCAN_TOP_DIR)/pre_part.v,scan shift pre_top)
	@$(call SCAN_COPY_NETLIST,$(CHECK_TOP_NETLIST),$(SCAN_TOP_DIR)/pre_top.v,scan shift pre_top)
	@$(call SCAN_CHECKED,$(TOP_TRACE) --netlist $(SCAN_TOP_DIR)/pre_top.v --part-netlist $(SCAN_TOP_DIR)/pre_part.v \
		--table $(SCAN_TOP_DIR)/chains.txt --report $(SCAN_TOP_DIR)/chains.rpt,$(SCAN_TOP_DIR)/trace.log,scan trace)
	@$(call SCAN_BENCH_FILES,$(SCAN_TOP_DIR)/shift.f,-f $(CELL_MODEL_LIST),$(PACKAGE) $(SCAN_TOP_DIR)/pre_part.v $(SCAN_TOP_DIR)/pre_top.v,scan_shift_tb.sv)
	@$(call SCAN_CHECKED,$(call SIMULATE,scan_shift_tb,$(SCAN_TOP_DIR)/shift.f,SCAN_TOP,$(SIMULATE_GATES) \
		+chains=$(SCAN_TOP_DIR)/chains.txt +label=$(call PROJECT_PATH,$(CHECK_TOP_NETLIST))),$(SCAN_TOP_DIR)/shift.log,scan shift)
	@grep '^scan shift' $(SCAN_TOP_DIR)/shift.log

# a copy of the partition netlist with the scan inputs of two chains' middle flops swapped must fail
# both the trace and the shift against the good copy's chain table
SCAN_FAULT_DIR := $(SCAN_WORK)/fault
SCAN_FAULT_CHAINS := 3 20
scan-shift-fault: $(CELL_MODEL_LIST)
	@$(call SCAN_COPY_NETLIST,$(CHECK_PART_NETLIST),$(SCAN_FAULT_DIR)/pre_part.v,scan shift fault)
	@$(call SCAN_CHECKED,$(PART_TRACE) --netlist $(SCAN_FAULT_DIR)/pre_part.v --table $(SCAN_FAULT_DIR)/chains.txt,$(SCAN_FAULT_DIR)/good_trace.log,scan trace)
	@python3 $(PROJECT_DIR)/scripts/scan_fault.py --netlist $(SCAN_FAULT_DIR)/pre_part.v --top pre_part \
		--chains $(PART_SCAN_CHAINS) --swap $(SCAN_FAULT_CHAINS) --out $(SCAN_FAULT_DIR)/swapped.v > $(SCAN_FAULT_DIR)/swap.log
	@if $(PART_TRACE) --netlist $(SCAN_FAULT_DIR)/swapped.v > $(SCAN_FAULT_DIR)/trace.log 2>&1; then \
		echo "scan shift fault: the trace passes the swapped netlist, FAIL"; exit 1; fi
	@set -- $(SCAN_FAULT_CHAINS); for pair in "$$1 $$2" "$$2 $$1"; do set -- $$pair; \
		if ! grep -q "^scan trace pre_part: chain $$1 ends at scan_out\[$$2\]" $(SCAN_FAULT_DIR)/trace.log; then \
			cat $(SCAN_FAULT_DIR)/trace.log; echo "scan shift fault: the trace does not lead chain $$1 to scan_out[$$2], FAIL"; exit 1; fi; \
	done
	@$(call SCAN_BENCH_FILES,$(SCAN_FAULT_DIR)/shift.f,-f $(CELL_MODEL_LIST),$(PACKAGE) $(SCAN_FAULT_DIR)/swapped.v,scan_shift_tb.sv)
	@if $(call SIMULATE,scan_shift_tb,$(SCAN_FAULT_DIR)/shift.f,,$(SIMULATE_GATES) +chains=$(SCAN_FAULT_DIR)/chains.txt \
		+label=swapped) > $(SCAN_FAULT_DIR)/shift.log 2>&1; then \
		echo "scan shift fault: the shift passes the swapped netlist, FAIL"; exit 1; fi
	@set -- $(SCAN_FAULT_CHAINS); for pair in "$$1 $$2" "$$2 $$1"; do set -- $$pair; \
		if ! grep -q "^scan shift pre_part: chain $$1 expected .* the pattern of chain $$2 arrives" $(SCAN_FAULT_DIR)/shift.log; then \
			tail -n 20 $(SCAN_FAULT_DIR)/shift.log; echo "scan shift fault: chain $$1 does not carry the pattern of chain $$2, FAIL"; exit 1; fi; \
	done
	@if [ $$(grep -c "^scan shift pre_part: chain .*, FAIL" $(SCAN_FAULT_DIR)/shift.log) -ne 2 ]; then \
		grep "^scan shift" $(SCAN_FAULT_DIR)/shift.log; echo "scan shift fault: other chains fail too, FAIL"; exit 1; fi
	@echo "scan shift fault: chains $(SCAN_FAULT_CHAINS) swapped mid-chain, trace and shift both fail on exactly those, PASS"

# four-state reset from unknown state: RTL and the flow's netlist at both levels
RESET_DIR := $(SCAN_WORK)/reset
RESET_CELLS := $(SCAN_WORK)/cells/asap7sc7p5t_SEQ_RVT_TT_220101_R.v
reset-x: $(CELL_MODEL_LIST)
	@$(call SCAN_BENCH_FILES,$(RESET_DIR)/part_rtl.f,$(RESET_CELLS),$(PART_RTL),reset_x_tb.sv)
	@$(call SCAN_BENCH_FILES,$(RESET_DIR)/top_rtl.f,$(RESET_CELLS),$(TOP_RTL),reset_x_tb.sv)
	@$(call SCAN_CHECKED,$(call SIMULATE,reset_x_tb,$(RESET_DIR)/part_rtl.f,,+label=rtl),$(RESET_DIR)/part_rtl.log,reset x)
	@$(call SCAN_CHECKED,$(call SIMULATE,reset_x_tb,$(RESET_DIR)/top_rtl.f,RESET_TOP,+label=rtl),$(RESET_DIR)/top_rtl.log,reset x)
	@$(call SCAN_COPY_NETLIST,$(CHECK_PART_NETLIST),$(RESET_DIR)/pre_part.v,reset x)
	@$(call SCAN_COPY_NETLIST,$(CHECK_TOP_NETLIST),$(RESET_DIR)/pre_top.v,reset x)
	@$(call SCAN_BENCH_FILES,$(RESET_DIR)/part_netlist.f,-f $(CELL_MODEL_LIST),$(PACKAGE) $(RESET_DIR)/pre_part.v,reset_x_tb.sv)
	@$(call SCAN_BENCH_FILES,$(RESET_DIR)/top_netlist.f,-f $(CELL_MODEL_LIST),$(PACKAGE) $(RESET_DIR)/pre_part.v $(RESET_DIR)/pre_top.v,reset_x_tb.sv)
	@$(call SCAN_CHECKED,$(call SIMULATE,reset_x_tb,$(RESET_DIR)/part_netlist.f,,$(SIMULATE_GATES) \
		+label=$(call PROJECT_PATH,$(CHECK_PART_NETLIST))),$(RESET_DIR)/part_netlist.log,reset x)
	@$(call SCAN_CHECKED,$(call SIMULATE,reset_x_tb,$(RESET_DIR)/top_netlist.f,RESET_TOP,$(SIMULATE_GATES) \
		+label=$(call PROJECT_PATH,$(CHECK_TOP_NETLIST))),$(RESET_DIR)/top_netlist.log,reset x)
	@echo "reset x: pre_part and pre_top, RTL and $(call PROJECT_PATH,$(CHECK_PART_NETLIST)) $(call PROJECT_PATH,$(CHECK_TOP_NETLIST))," \
		"$$(grep -ho '[0-9]* control outputs' $(RESET_DIR)/part_rtl.log $(RESET_DIR)/top_rtl.log | awk '{total += $$1} END {print total}')" \
		"control outputs, none unknown after reset, PASS"

# a copy of the RTL with the reset of the AXI4-Lite read valid dropped must fail on axi_rvalid
RESET_FAULT_DIR := $(SCAN_WORK)/reset_fault
reset-x-fault: $(CELL_MODEL_LIST)
	@rm -rf $(RESET_FAULT_DIR) && mkdir -p $(RESET_FAULT_DIR) && cp -r $(RTL_DIR) $(RESET_FAULT_DIR)/rtl
	@python3 $(PROJECT_DIR)/scripts/reset_x_fault.py --file $(RESET_FAULT_DIR)/rtl/top/cfg_regs.sv --register read_valid \
		> $(RESET_FAULT_DIR)/fault.log
	@$(call SCAN_BENCH_FILES,$(RESET_FAULT_DIR)/top_rtl.f,$(RESET_CELLS),$(subst $(RTL_DIR)/,$(RESET_FAULT_DIR)/rtl/,$(TOP_RTL)),reset_x_tb.sv)
	@if $(call SIMULATE,reset_x_tb,$(RESET_FAULT_DIR)/top_rtl.f,RESET_TOP,+label=fault) > $(RESET_FAULT_DIR)/top_rtl.log 2>&1; then \
		echo "reset x fault: the run passes the RTL without the read valid's reset, FAIL"; exit 1; fi
	@if ! grep -q "^reset x pre_top fault: axi_rvalid unknown" $(RESET_FAULT_DIR)/top_rtl.log \
		|| [ $$(grep -c "^reset x pre_top fault: .* unknown in" $(RESET_FAULT_DIR)/top_rtl.log) -ne 1 ]; then \
		tail -n 20 $(RESET_FAULT_DIR)/top_rtl.log; echo "reset x fault: not failed on axi_rvalid alone, FAIL"; exit 1; fi
	@echo "reset x fault: read_valid without reset in a copy of cfg_regs, axi_rvalid unknown after reset, PASS"

# The bench's reset tests on the RTL from the four-state start and from random two-state starts of the DUT, at
# the minimum reset lengths of the bench, or at RESET_CORE_CYCLES and RESET_CFG_CYCLES where these are set.
RESET_START_DIR := $(SCAN_WORK)/reset_start
RESET_START_SEEDS ?= 1 2 3
RESET_START_TESTS := reset_core reset_cfg reset_both
RESET_START_BENCH := $(addprefix $(PROJECT_DIR)/tb/,pre_fault_pkg.sv pre_model_pkg.sv pre_engine_pkg.sv fakeram_256x64.sv pre_tb.sv)
RESET_START_LENGTHS = $(if $(RESET_CORE_CYCLES),+core_reset_cycles=$(RESET_CORE_CYCLES)) \
	$(if $(RESET_CFG_CYCLES),+cfg_reset_cycles=$(RESET_CFG_CYCLES))

# one run: $(call RESET_START_RUN,folder,start options,test,plusargs,log name)
RESET_START_RUN = $(call SIMULATE,pre_tb,$(1)/rtl.f,,$(2) +test=$(3) $(4)) > $(1)/$(5).log 2>&1

# $(call RESET_START_FILES,folder)
RESET_START_FILES = mkdir -p $(1) && printf '%s\n' -I$(PROJECT_DIR)/tb $(RESET_CELLS) $(TOP_RTL) $(RESET_START_BENCH) > $(1)/rtl.f

reset-start: $(CELL_MODEL_LIST)
	@rm -rf $(RESET_START_DIR) && $(call RESET_START_FILES,$(RESET_START_DIR))
	@failed=0; runs=0; \
	for start in four-state $(RESET_START_SEEDS); do \
		for test in $(RESET_START_TESTS); do \
			runs=$$((runs + 1)); options=""; \
			if [ $$start != four-state ]; then options="$(call SIMULATE_RANDOM_START,$${start},pre_top)"; fi; \
			if $(call RESET_START_RUN,$(RESET_START_DIR),$$options,$${test},$(RESET_START_LENGTHS),$${test}_$${start}) \
				&& [ "$$(tail -n 1 $(RESET_START_DIR)/$${test}_$$start.log)" = "BENCH PASS" ]; then \
				echo "reset start: $$test from $$start start, $$(grep -o 'core [0-9]* and cfg [0-9]* cycles' \
					$(RESET_START_DIR)/$${test}_$$start.log | head -n 1), BENCH PASS"; \
			else \
				failed=$$((failed + 1)); grep -m 3 'BENCH FAIL' $(RESET_START_DIR)/$${test}_$$start.log; \
				echo "reset start: $$test from $$start start, FAIL"; \
			fi; \
		done; \
	done; \
	if [ $$failed -ne 0 ]; then echo "reset start: $$failed of $$runs runs failed, FAIL"; exit 1; fi; \
	echo "reset start: $$runs runs of $(RESET_START_TESTS) from the four-state start and seeds $(RESET_START_SEEDS), PASS"

# A core reset of two cycles ends before the partitions' outputs are cleared, and a cfg reset of one cycle lets
# the core's acknowledge copy apply the last core-register write again; both runs must fail on those checks.
RESET_START_FAULT_DIR := $(SCAN_WORK)/reset_start_fault
reset-start-fault: $(CELL_MODEL_LIST)
	@rm -rf $(RESET_START_FAULT_DIR) && $(call RESET_START_FILES,$(RESET_START_FAULT_DIR))
	@$(call RESET_START_RUN,$(RESET_START_FAULT_DIR),$(call SIMULATE_RANDOM_START,1,pre_top),reset_both,+core_reset_cycles=2,reset_both_1); \
	if [ "$$(tail -n 1 $(RESET_START_FAULT_DIR)/reset_both_1.log)" != "BENCH FAIL" ] \
		|| ! grep -q 'BENCH FAIL .*after both resets from the start state: ' $(RESET_START_FAULT_DIR)/reset_both_1.log; then \
		tail -n 5 $(RESET_START_FAULT_DIR)/reset_both_1.log; \
		echo "reset start fault: a core reset of 2 cycles does not fail the register check after the start, FAIL"; exit 1; fi
	@$(call RESET_START_RUN,$(RESET_START_FAULT_DIR),$(call SIMULATE_RANDOM_START,1,pre_top),reset_cfg,+cfg_reset_cycles=1,reset_cfg_1); \
	if [ "$$(tail -n 1 $(RESET_START_FAULT_DIR)/reset_cfg_1.log)" != "BENCH FAIL" ] \
		|| ! grep -q 'BENCH FAIL .*after a cfg reset behind a core-register write: register 008' $(RESET_START_FAULT_DIR)/reset_cfg_1.log; then \
		tail -n 5 $(RESET_START_FAULT_DIR)/reset_cfg_1.log; \
		echo "reset start fault: a cfg reset of 1 cycle does not fail on NEXT_STAMP, FAIL"; exit 1; fi
	@echo "reset start fault: a core reset of 2 cycles and a cfg reset of 1 cycle fail the reset tests as expected, PASS"
