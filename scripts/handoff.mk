.PHONY: handoff handoff-part handoff-top handoff-check handoff-timing handoff-abstract handoff-macros \
	handoff-faults handoff-timing-fault handoff-abstract-fault handoff-macros-fault

HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_WORK := $(BUILD_DIR)/handoff-work
HANDOFF_THREADS ?= 4
HANDOFF_TOOL = $(PLACE_ROUTE_EXE) -threads $(HANDOFF_THREADS) -exit
PART_HANDOFF := $(HANDOFF_DIR)/pre_part
TOP_HANDOFF := $(HANDOFF_DIR)/pre_top

# views of each level
HANDOFF_KINDS := .gds .v _physical.v .lef .spef _func.sdc _shift.sdc _slow.lib _typical.lib _fast.lib _chains.rpt
PART_HANDOFF_FILES := $(foreach kind,$(HANDOFF_KINDS),$(PART_HANDOFF)/pre_part$(kind))
TOP_HANDOFF_FILES := $(foreach kind,$(HANDOFF_KINDS),$(TOP_HANDOFF)/pre_top$(kind))

handoff: handoff-part handoff-top
handoff-part: $(PART_HANDOFF_FILES)
handoff-top: $(TOP_HANDOFF_FILES)

# layout, netlist without physical-only cells, and parasitics as the flow
# wrote them
$(PART_HANDOFF)/pre_part.%: $(PART_FINAL_DIR)/pre_part.%
	mkdir -p $(@D) && cp $< $@
$(TOP_HANDOFF)/pre_top.%: $(TOP_FINAL_DIR)/pre_top.%
	mkdir -p $(@D) && cp $< $@

# The partition's abstract and timing models are those that the top was
# built and timed with.
$(PART_HANDOFF)/pre_part.lef: $(PART_ABSTRACT_LEF)
	mkdir -p $(@D) && cp $< $@
$(PART_HANDOFF)/pre_part_%.lib: $(PART_VIEW_DIR)/pre_part_%.lib
	mkdir -p $(@D) && cp $< $@

# netlist with every cell and its supply pins, and the raw abstract if asked
# $(call handoff_layout,database,netlist,abstract,log)
handoff_layout = mkdir -p $(dir $(2)) $(dir $(4)) && \
	HANDOFF_DB=$(1) HANDOFF_PHYSICAL_NETLIST=$(2) HANDOFF_LEF='$(3)' HANDOFF_ABSTRACT_HOOK=$(ABSTRACT_HOOK) \
	$(HANDOFF_TOOL) $(PROJECT_DIR)/scripts/handoff_layout.tcl > $(4) 2>&1 || { tail -n 20 $(4); exit 1; }
$(PART_HANDOFF)/pre_part_physical.v: $(PART_FINAL_ODB) $(PROJECT_DIR)/scripts/handoff_layout.tcl
	$(call handoff_layout,$<,$@,,$(HANDOFF_WORK)/pre_part/layout.log)
$(TOP_HANDOFF)/pre_top_physical.v $(HANDOFF_WORK)/pre_top/pre_top.lef &: $(TOP_FINAL_ODB) $(PROJECT_DIR)/scripts/handoff_layout.tcl $(ABSTRACT_HOOK)
	$(call handoff_layout,$<,$(TOP_HANDOFF)/pre_top_physical.v,$(HANDOFF_WORK)/pre_top/pre_top.lef,$(HANDOFF_WORK)/pre_top/layout.log)

# each pin's own wire end, which the abstract leaves as an obstruction,
# joins the pin, as in the partition's abstract
$(TOP_HANDOFF)/pre_top.lef: $(HANDOFF_WORK)/pre_top/pre_top.lef $(PROJECT_DIR)/scripts/abstract_pins.py
	python3 $(PROJECT_DIR)/scripts/abstract_pins.py --lef $< --out $@

# the top's timing models, one corner a session, each partition by its own model
# $(call handoff_model,database,parasitics,libraries,constraints,library name,output,work stem)
handoff_model = mkdir -p $(dir $(6)) $(dir $(7)) && \
	MODEL_LIBS='$(3)' MODEL_DB=$(1) MODEL_SPEF=$(2) MODEL_SDC=$(4) MODEL_SDC_COPY=$(7).sdc \
	MODEL_LIBRARY=$(5) MODEL_OUT=$(6) \
	$(HANDOFF_TOOL) $(PROJECT_DIR)/scripts/handoff_model.tcl > $(7).log 2>&1 || { tail -n 20 $(7).log; exit 1; }
HANDOFF_LIBS_slow = $(SLOW_LIBS)
HANDOFF_LIBS_typical = $(TYPICAL_LIBS)
HANDOFF_LIBS_fast = $(FAST_LIBS)
HANDOFF_MODEL_TOP = $(call handoff_model,$(TOP_FINAL_ODB),$(TOP_FINAL_DIR)/pre_top.spef,\
	$(HANDOFF_LIBS_$(1)) $(PART_VIEW_DIR)/pre_part_$(1).lib,$(TOP_SDC),pre_top_$(1),$@,$(HANDOFF_WORK)/pre_top/model_$(1))
$(TOP_HANDOFF)/pre_top_%.lib: $(TOP_FINAL_ODB) $(TOP_FINAL_DIR)/pre_top.spef $(PART_VIEW_DIR)/pre_part_%.lib $(TOP_SDC) \
		$(PROJECT_DIR)/scripts/handoff_model.tcl
	$(call HANDOFF_MODEL_TOP,$*)

# each mode's constraints as the routed level reads them
# $(call handoff_sdc,database,parasitics,libraries,constraints,output,log)
handoff_sdc = mkdir -p $(dir $(5)) $(dir $(6)) && \
	SDC_LIBS='$(3)' SDC_DB=$(1) SDC_SPEF=$(2) SDC_MODE=$(4) SDC_OUT=$(5) \
	$(HANDOFF_TOOL) $(PROJECT_DIR)/scripts/handoff_sdc.tcl > $(6) 2>&1 || { tail -n 20 $(6); exit 1; }
HANDOFF_SDC_PART = $(call handoff_sdc,$(PART_FINAL_ODB),$(PART_FINAL_DIR)/pre_part.spef,$(SLOW_LIBS),$(1),$@,$(HANDOFF_WORK)/pre_part/$(@F:.sdc=.log))
HANDOFF_SDC_TOP = $(call handoff_sdc,$(TOP_FINAL_ODB),$(TOP_FINAL_DIR)/pre_top.spef,$(SLOW_LIBS) $(PART_ABSTRACT_LIB),$(1),$@,$(HANDOFF_WORK)/pre_top/$(@F:.sdc=.log))
$(PART_HANDOFF)/pre_part_func.sdc: $(PART_SDC) $(PART_FINAL) $(PROJECT_DIR)/scripts/handoff_sdc.tcl
	$(call HANDOFF_SDC_PART,$(PART_SDC))
$(PART_HANDOFF)/pre_part_shift.sdc: $(PART_SHIFT_SDC) $(PART_FINAL) $(PROJECT_DIR)/scripts/handoff_sdc.tcl
	$(call HANDOFF_SDC_PART,$(PART_SHIFT_SDC))
$(TOP_HANDOFF)/pre_top_func.sdc: $(TOP_SDC) $(TOP_FINAL) $(PART_ABSTRACT_LIB) $(PROJECT_DIR)/scripts/handoff_sdc.tcl
	$(call HANDOFF_SDC_TOP,$(TOP_SDC))
$(TOP_HANDOFF)/pre_top_shift.sdc: $(TOP_SHIFT_SDC) $(TOP_FINAL) $(PART_ABSTRACT_LIB) $(PROJECT_DIR)/scripts/handoff_sdc.tcl
	$(call HANDOFF_SDC_TOP,$(TOP_SHIFT_SDC))

# scan chains of the netlists, traced from the ports: clock, flops,
# polarity, first and last flop of each
$(PART_HANDOFF)/pre_part_chains.rpt: $(PART_HANDOFF)/pre_part.v $(PROJECT_DIR)/scripts/scan_chains.py
	mkdir -p $(HANDOFF_WORK)/pre_part
	$(PART_TRACE) --netlist $< --table $(HANDOFF_WORK)/pre_part/chains.txt --report $@ > $(HANDOFF_WORK)/pre_part/chains.log
$(TOP_HANDOFF)/pre_top_chains.rpt: $(TOP_HANDOFF)/pre_top.v $(PART_HANDOFF)/pre_part.v $(PROJECT_DIR)/scripts/scan_chains.py
	mkdir -p $(HANDOFF_WORK)/pre_top
	$(TOP_TRACE) --netlist $< --part-netlist $(PART_HANDOFF)/pre_part.v --table $(HANDOFF_WORK)/pre_top/chains.txt --report $@ \
		> $(HANDOFF_WORK)/pre_top/chains.log

# checks of the views
HANDOFF_CHECK_DIR := $(BUILD_DIR)/handoff-check
HANDOFF_FAULT_DIR := $(BUILD_DIR)/handoff-faults
VIEWS_CHECK = python3 $(PROJECT_DIR)/scripts/check_views.py

# Timing models against their routed level at SS and FF, port by port, in
# port groups. The resets of the top are bounded from the pin without clock
# latency, which a model cannot carry, so both sides time them against their
# own clock instead.
PART_PORT_GROUPS := 'downlink=dn_*' 'uplink=up_*' 'scan=scan_*' 'reset=core_rst_n'
TOP_PORT_GROUPS := 'ref=ref_*' 'ord=ord_*' 'rq=rq_*' 'hz=hz_*' 'axi=axi_*' 'scan=scan_*' 'reset=core_rst_n cfg_rst_n'
TOP_RESET_CLOCKS := core_rst_n=core_clk cfg_rst_n=cfg_clk
# $(call handoff_timing,level,model folder,netlist folder,constraints,ss libraries,ff libraries,groups,resets,work folder)
handoff_timing = $(VIEWS_CHECK) timing --tool '$(HANDOFF_TOOL)' --script $(PROJECT_DIR)/scripts/check_views_timing.tcl \
	--level $(1) --netlist $(3)/$(1).v --spef $(3)/$(1).spef --sdc $(4) --work $(9) \
	--corner ss $(2)/$(1)_slow.lib $(5) --corner ff $(2)/$(1)_fast.lib $(6) \
	--groups $(7) $(if $(8),--reset-clocks $(8))
HANDOFF_TIMING_PART = $(call handoff_timing,pre_part,$(1),$(PART_HANDOFF),$(PART_SDC),$(SLOW_LIBS),$(FAST_LIBS),$(PART_PORT_GROUPS),,$(2))
HANDOFF_TIMING_TOP = $(call handoff_timing,pre_top,$(1),$(TOP_HANDOFF),$(TOP_SDC),$(SLOW_LIBS) $(PART_HANDOFF)/pre_part_slow.lib,\
	$(FAST_LIBS) $(PART_HANDOFF)/pre_part_fast.lib,$(TOP_PORT_GROUPS),$(TOP_RESET_CLOCKS),$(2))
handoff-timing: handoff
	$(call HANDOFF_TIMING_PART,$(PART_HANDOFF),$(HANDOFF_CHECK_DIR)/timing)
	$(call HANDOFF_TIMING_TOP,$(TOP_HANDOFF),$(HANDOFF_CHECK_DIR)/timing)

# a copy of the top's slow model with the setup arc of ref_valid 40 ps later must fail
handoff-timing-fault: handoff
	rm -rf $(HANDOFF_FAULT_DIR)/timing && mkdir -p $(HANDOFF_FAULT_DIR)/timing/views
	cp $(TOP_HANDOFF)/pre_top_fast.lib $(HANDOFF_FAULT_DIR)/timing/views/
	$(VIEWS_CHECK) damage-arc --lib $(TOP_HANDOFF)/pre_top_slow.lib --pin ref_valid --type setup_rising --add 40 \
		--out $(HANDOFF_FAULT_DIR)/timing/views/pre_top_slow.lib
	! $(call HANDOFF_TIMING_TOP,$(HANDOFF_FAULT_DIR)/timing/views,$(HANDOFF_FAULT_DIR)/timing/work) > $(HANDOFF_FAULT_DIR)/timing/check.log 2>&1
	grep -E "^handoff-timing: pre_top ss written ref: .*ref_valid setup.*FAIL$$" $(HANDOFF_FAULT_DIR)/timing/check.log
	@echo "handoff-timing-fault: the changed arc fails the check as expected, PASS"

# Abstracts against their routed DEFs: pins, layers, sides, obstructions and
# size. Every partition port is on its spine edge, and the top's sides are
# those of the requirements, with clocks, resets and scan on the south edge.
PART_PIN_SIDES := '*=south'
TOP_PIN_SIDES := 'ref_* ord_*=west' 'rq_* hz_*=east' 'axi_*=north' 'scan_* core_clk cfg_clk core_rst_n cfg_rst_n=south'
# The partition's M7 holds its supply straps only, so the top may route
# between them; every other layer of a level is closed beyond the strip.
# $(call handoff_abstract,level,abstract,DEF,more LEFs,sides,closed layers,signal layers)
handoff_abstract = $(VIEWS_CHECK) abstract --level $(1) --lef $(2) --def $(3) --lefs $(TECH_LEF) $(CELL_LEFS) $(4) \
	--sides $(5) --layers M1 M2 M3 M4 M5 M6 M7 M8 M9 --closed-layers $(6) --signal-layers $(7) --edge 0.4
HANDOFF_ABSTRACT_PART = $(call handoff_abstract,pre_part,$(1),$(PART_FINAL_DIR)/pre_part.def,,$(PART_PIN_SIDES),\
	M1 M2 M3 M4 M5 M6,M1 M2 M3 M4 M5 M6)
HANDOFF_ABSTRACT_TOP = $(call handoff_abstract,pre_top,$(1),$(TOP_FINAL_DIR)/pre_top.def,$(PART_HANDOFF)/pre_part.lef,$(TOP_PIN_SIDES),\
	M1 M2 M3 M4 M5 M6 M7 M8 M9,M1 M2 M3 M4 M5 M6 M7)
handoff-abstract: handoff
	$(call HANDOFF_ABSTRACT_PART,$(PART_HANDOFF)/pre_part.lef)
	$(call HANDOFF_ABSTRACT_TOP,$(TOP_HANDOFF)/pre_top.lef)

# a copy of the top's abstract with ref_valid moved onto the east edge must fail
handoff-abstract-fault: handoff
	rm -rf $(HANDOFF_FAULT_DIR)/abstract && mkdir -p $(HANDOFF_FAULT_DIR)/abstract
	$(VIEWS_CHECK) damage-pin --lef $(TOP_HANDOFF)/pre_top.lef --pin ref_valid --edge east --out $(HANDOFF_FAULT_DIR)/abstract/pre_top.lef
	! $(call HANDOFF_ABSTRACT_TOP,$(HANDOFF_FAULT_DIR)/abstract/pre_top.lef) > $(HANDOFF_FAULT_DIR)/abstract/check.log 2>&1
	grep -E "^handoff-abstract: pre_top sides: .*ref_valid on east, not west.*FAIL$$" $(HANDOFF_FAULT_DIR)/abstract/check.log
	grep -E "^handoff-abstract: pre_top pins against the DEF: .*ref_valid.*FAIL$$" $(HANDOFF_FAULT_DIR)/abstract/check.log
	@echo "handoff-abstract-fault: the moved pin fails the check as expected, PASS"

# Record macros in every view: fakeram_256x64 only, eight in each of the
# eight partitions, and no 256x128 name anywhere.
HANDOFF_MACROS = $(VIEWS_CHECK) macros --macro fakeram_256x64 --withdrawn 256x128 --partition pre_part --partitions 8 \
	--per-partition 8 --part-dir $(1) --top-dir $(2)
handoff-macros: handoff
	$(call HANDOFF_MACROS,$(PART_HANDOFF),$(TOP_HANDOFF))

# Copies of the partition's views with a 256x128 macro in its netlist, and
# with one macro taken out of its GDS, must each fail.
HANDOFF_MACROS_FAULT := $(HANDOFF_FAULT_DIR)/macros
handoff-macros-fault: handoff
	rm -rf $(HANDOFF_MACROS_FAULT) && mkdir -p $(HANDOFF_MACROS_FAULT)/renamed $(HANDOFF_MACROS_FAULT)/removed
	for folder in renamed removed; do ln -s $(PART_HANDOFF)/* $(HANDOFF_MACROS_FAULT)/$$folder/; done
	rm $(HANDOFF_MACROS_FAULT)/renamed/pre_part.v $(HANDOFF_MACROS_FAULT)/removed/pre_part.gds
	sed '0,/^\( *\)fakeram_256x64 /s//\1fakeram_256x128 /' $(PART_HANDOFF)/pre_part.v > $(HANDOFF_MACROS_FAULT)/renamed/pre_part.v
	! $(call HANDOFF_MACROS,$(HANDOFF_MACROS_FAULT)/renamed,$(TOP_HANDOFF)) > $(HANDOFF_MACROS_FAULT)/renamed.log 2>&1
	grep -E "^handoff-macros: pre_part netlist pre_part.v: 1 fakeram_256x128, 7 fakeram_256x64, a 256x128 name: FAIL$$" \
		$(HANDOFF_MACROS_FAULT)/renamed.log
	$(VIEWS_CHECK) damage-gds --gds $(PART_HANDOFF)/pre_part.gds --cell fakeram_256x64 --out $(HANDOFF_MACROS_FAULT)/removed/pre_part.gds
	! $(call HANDOFF_MACROS,$(HANDOFF_MACROS_FAULT)/removed,$(TOP_HANDOFF)) > $(HANDOFF_MACROS_FAULT)/removed.log 2>&1
	grep -E "^handoff-macros: pre_part layout pre_part.gds: 7 fakeram_256x64: FAIL$$" $(HANDOFF_MACROS_FAULT)/removed.log
	@echo "handoff-macros-fault: the 256x128 name and the missing macro each fail the check as expected, PASS"

handoff-check: handoff-timing handoff-abstract handoff-macros
handoff-faults: handoff-timing-fault handoff-abstract-fault handoff-macros-fault
