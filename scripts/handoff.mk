.PHONY: handoff handoff-part handoff-top

HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_WORK := $(BUILD_DIR)/handoff-work
HANDOFF_THREADS ?= 4
HANDOFF_TOOL = $(PLACE_ROUTE_EXE) -threads $(HANDOFF_THREADS) -exit
PART_HANDOFF := $(HANDOFF_DIR)/pre_part
TOP_HANDOFF := $(HANDOFF_DIR)/pre_top

# views of each level
HANDOFF_KINDS := .gds .v _physical.v .lef .spef _func.sdc _shift.sdc _slow.lib _typical.lib _fast.lib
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
