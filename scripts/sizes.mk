.PHONY: sizes sizes-fault

SIZES_DIR := $(BUILD_DIR)/sizes
SIZES_THREADS ?= 3
SIZES_PARTITIONS = $(shell sed -n 's/.*localparam int PARTS = \([0-9]*\);.*/\1/p' $(PACKAGE))

# The build's netlists and DEFs are read as they stand, never rebuilt from
# here; a missing one fails the report.
SIZES_PART_NETLIST ?= $(PART_NETLIST)
SIZES_TOP_NETLIST ?= $(TOP_NETLIST)
SIZES_PART_PLACED ?= $(PART_PLACED_DEF)
SIZES_TOP_PLACED ?= $(TOP_PLACED_DEF)
SIZES_PART_ROUTED ?= $(PART_FINAL_DIR)/pre_part.def
SIZES_TOP_ROUTED ?= $(TOP_FINAL_DIR)/pre_top.def

# units of each level and of the lane and the top's merge tree, one synthesis
# for each module and parameter set; clock gate wrappers stay with their level
$(SIZES_DIR)/units.mk: $(ALL_RTL) $(PART_SDC) $(TOP_SDC) $(PROJECT_DIR)/scripts/sizes.py $(PROJECT_DIR)/scripts/sizes.mk
	rm -rf $(SIZES_DIR)/synth && mkdir -p $(SIZES_DIR)
	python3 $(PROJECT_DIR)/scripts/sizes.py plan --out $(SIZES_DIR) --inline clock_gate \
		--level pre_part '$(PART_RTL)' $(PART_SDC) '$(PART_UNGATED)' \
		--level pre_top '$(TOP_RTL)' $(TOP_SDC) '$(TOP_UNGATED)' \
		--scope pre_part pre_part - --scope lane pre_part pre_part \
		--scope pre_top pre_top - --scope top_merge pre_top pre_top > $@.part
	mv $@.part $@

ifneq ($(filter sizes sizes-fault,$(MAKECMDGOALS)),)
include $(SIZES_DIR)/units.mk
endif

SIZES_NETLIST = $(SIZES_DIR)/synth/$(1)/$(SIZES_TOP_$(1)).v
define sizes_synthesis
$(call SIZES_NETLIST,$(1)): FLOW_THREADS := $(SIZES_THREADS)
$(call SIZES_NETLIST,$(1)): $(SIZES_DIR)/units.mk $(TOOLS_DIR)/synth.tcl $(MEMORY_MK)
	$$(call SYNTHESIZE,$(SIZES_TOP_$(1)),$(SIZES_DIR)/synth/$(1),$(SIZES_FILES_$(1)),$(SIZES_SDC_$(1)),$(SIZES_BOXES_$(1)),,$(SIZES_UNGATED_$(1)))
endef
$(foreach key,$(SIZES_SYNTHESES),$(eval $(call sizes_synthesis,$(key))))
SIZES_NETLISTS = $(foreach key,$(SIZES_SYNTHESES),$(call SIZES_NETLIST,$(key)))

# $(call SIZES_REPORT,partition placed DEF,top routed DEF)
SIZES_REPORT = python3 $(PROJECT_DIR)/scripts/sizes.py report --out $(SIZES_DIR) \
	--partitions $(SIZES_PARTITIONS) --partition-level pre_part \
	--netlist pre_part $(SIZES_PART_NETLIST) --netlist pre_top $(SIZES_TOP_NETLIST) \
	--def pre_part placed $(1) --def pre_part routed $(SIZES_PART_ROUTED) \
	--def pre_top placed $(SIZES_TOP_PLACED) --def pre_top routed $(2)

sizes: $(SIZES_NETLISTS)
	$(call SIZES_REPORT,$(SIZES_PART_PLACED),$(SIZES_TOP_ROUTED)) | tee $(SIZES_DIR)/sizes.log; exit $${PIPESTATUS[0]}

# an instance of no known kind, a DEF cut off in its components and a missing
# DEF must each fail the report
SIZES_FAULTS := $(SIZES_DIR)/faults
sizes-fault: $(SIZES_NETLISTS)
	rm -rf $(SIZES_FAULTS) && mkdir -p $(SIZES_FAULTS)
	awk '!done && /^ *- _[0-9]+_ /{sub(/- _[0-9]+_ /, "- planted_cell "); done = 1} {print}' $(SIZES_PART_PLACED) \
		> $(SIZES_FAULTS)/unknown_instance.def
	! $(call SIZES_REPORT,$(SIZES_FAULTS)/unknown_instance.def,$(SIZES_TOP_ROUTED)) > $(SIZES_FAULTS)/unknown_instance.log 2>&1
	grep -q "FAIL, .*unknown_instance.def: cannot classify 1 instances, such as planted_cell" $(SIZES_FAULTS)/unknown_instance.log
	awk '/^COMPONENTS/{inside = 1} inside && /^ *- /{count++} count == 1000{exit} {print}' $(SIZES_PART_PLACED) > $(SIZES_FAULTS)/cut_off.def
	! $(call SIZES_REPORT,$(SIZES_FAULTS)/cut_off.def,$(SIZES_TOP_ROUTED)) > $(SIZES_FAULTS)/cut_off.log 2>&1
	grep -q "FAIL, .*cut_off.def: COMPONENTS section has no end" $(SIZES_FAULTS)/cut_off.log
	! $(call SIZES_REPORT,$(SIZES_PART_PLACED),$(SIZES_FAULTS)/absent.def) > $(SIZES_FAULTS)/absent.log 2>&1
	grep -q "FAIL, missing input .*absent.def" $(SIZES_FAULTS)/absent.log
	@echo "sizes-fault: the report fails on an unknown instance, a cut-off DEF and a missing DEF: PASS"
