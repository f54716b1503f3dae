FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
include $(PROJECT_DIR)/tools/tools.mk

BUILD_DIR ?= $(PROJECT_DIR)/build
FLOW_THREADS ?= 8
# the stock flow's folder, where the environment does not name it
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
ifeq ($(wildcard $(FLOW_HOME)/Makefile),)
$(error FLOW_HOME ($(FLOW_HOME)) holds no flow Makefile)
endif
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
NLDM_DIR := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
VT_FLAVORS := LVT SLVT RVT
RTL_DIR ?= $(PROJECT_DIR)/rtl

# memory list from the installed kit
MEMORY_MK := $(BUILD_DIR)/flow/memories.mk
ALL_RTL := $(RTL_DIR)/pre_pkg.sv $(sort $(wildcard $(RTL_DIR)/*/*.sv))
$(MEMORY_MK): $(ALL_RTL) $(FLOW_DIR)/scripts/memories.tcl
	tclsh $(FLOW_DIR)/scripts/memories.tcl $(PLATFORM_DIR) $(BUILD_DIR)/flow $(ALL_RTL)
-include $(MEMORY_MK)

# views of one corner, standard cells first: $(call CORNER_LIBS,SS)
CORNER_LIBS = $(foreach vt,$(VT_FLAVORS), \
	$(NLDM_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
	$(NLDM_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(NLDM_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	$(NLDM_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(NLDM_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz) \
	$(MEMORY_LIBS)
SLOW_LIBS = $(call CORNER_LIBS,SS)
TYPICAL_LIBS = $(call CORNER_LIBS,TT)
FAST_LIBS = $(call CORNER_LIBS,FF)
CELL_LEFS := $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MEMORY_LEFS)

# scan chains of each level, from the package
PACKAGE ?= $(RTL_DIR)/pre_pkg.sv
PART_SCAN_CHAINS = $(shell sed -n 's/.*localparam int PART_CHAINS = \([0-9]*\);.*/\1/p' $(PACKAGE))
TOP_SCAN_CHAINS = $(shell sed -n 's/.*localparam int TOP_CHAINS = \([0-9]*\);.*/\1/p' $(PACKAGE))

# cells that no step may use: LVT base and SLVT, RVT only for the clock gate
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R

# partition
PART_RTL ?= $(RTL_DIR)/pre_pkg.sv $(sort $(wildcard $(RTL_DIR)/common/*.sv)) $(sort $(wildcard $(RTL_DIR)/part/*.sv))
PART_SDC := $(PROJECT_DIR)/constraints/pre_part_func.sdc
PART_SHIFT_SDC := $(PROJECT_DIR)/constraints/pre_part_shift.sdc
PART_SYNTH_DIR := $(BUILD_DIR)/pre_part/synth
PART_NETLIST := $(PART_SYNTH_DIR)/pre_part.v
PART_WORK := $(BUILD_DIR)/pre_part/orfs
PART_RESULTS := $(PART_WORK)/results/asap7/pre_part/base
PART_PLACED_ODB := $(PART_RESULTS)/3_place.odb
PART_PLACED_DEF := $(BUILD_DIR)/pre_part/placed.def

# top
TOP_RTL ?= $(RTL_DIR)/pre_pkg.sv $(sort $(wildcard $(RTL_DIR)/common/*.sv)) $(sort $(wildcard $(RTL_DIR)/part/*.sv)) $(sort $(wildcard $(RTL_DIR)/top/*.sv))
TOP_SDC := $(PROJECT_DIR)/constraints/pre_top_func.sdc
TOP_SHIFT_SDC := $(PROJECT_DIR)/constraints/pre_top_shift.sdc
TOP_SYNTH_DIR := $(BUILD_DIR)/pre_top/synth
TOP_NETLIST := $(TOP_SYNTH_DIR)/pre_top.v
TOP_WORK := $(BUILD_DIR)/pre_top/orfs
TOP_RESULTS := $(TOP_WORK)/results/asap7/pre_top/base
TOP_PLACED_ODB := $(TOP_RESULTS)/3_place.odb
TOP_PLACED_DEF := $(BUILD_DIR)/pre_top/placed.def
PART_VIEW_DIR := $(BUILD_DIR)/pre_part/abstract
PART_ABSTRACT_LEF := $(PART_VIEW_DIR)/pre_part.lef
PART_ABSTRACT_LIB := $(PART_VIEW_DIR)/pre_part_slow.lib
PART_VIEWS := $(PART_ABSTRACT_LEF) $(PART_ABSTRACT_LIB) $(PART_VIEW_DIR)/pre_part_typical.lib $(PART_VIEW_DIR)/pre_part_fast.lib

# the stock flow, one run at a time, on the router named in tools.mk
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	OPENROAD_EXE=$(PLACE_ROUTE_EXE) NUM_CORES=$(FLOW_THREADS) \
	FLOW_SCRIPTS=$(FLOW_DIR)/scripts PROJECT_DIR=$(PROJECT_DIR) \
	PART_SCAN_CHAINS=$(PART_SCAN_CHAINS) TOP_SCAN_CHAINS=$(TOP_SCAN_CHAINS) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'
ORFS_PART = $(ORFS) DESIGN_CONFIG=$(FLOW_DIR)/pre_part/config.mk WORK_HOME=$(PART_WORK) \
	DESIGN_SDC=$(PART_SDC) MEMORY_MK=$(MEMORY_MK) \
	CORNERS='slow fast' SLOW_LIB_FILES='$(SLOW_LIBS)' FAST_LIB_FILES='$(FAST_LIBS)'
ORFS_TOP = $(ORFS) $(TOP_LAYOUT_ARGS) DESIGN_CONFIG=$(FLOW_DIR)/pre_top/config.mk WORK_HOME=$(TOP_WORK) \
	DESIGN_SDC=$(TOP_SDC) MEMORY_MK=$(MEMORY_MK) PART_ABSTRACT_LEF=$(PART_ABSTRACT_LEF) \
	PART_ABSTRACT_LIB=$(PART_ABSTRACT_LIB) ADDITIONAL_GDS=$(BUILD_DIR)/pre_part/final/pre_part.gds CORNERS='slow fast' \
	SLOW_LIB_FILES='$(SLOW_LIBS) $(PART_ABSTRACT_LIB)' FAST_LIB_FILES='$(FAST_LIBS) $(PART_VIEW_DIR)/pre_part_fast.lib'

# A new netlist, constraint or flow setting starts the layout afresh; the
# stamp follows their content, not their dates.
LAYOUT_SCRIPTS := $(filter-out %/part_views.tcl %/top_eco.tcl %/picture.tcl %/write_def.tcl %/write_netlist.tcl, \
	$(sort $(wildcard $(FLOW_DIR)/scripts/*.tcl)))
PART_SETTINGS := $(FLOW_DIR)/pre_part/config.mk $(filter-out %/top_clock.tcl %/top_post_cts.tcl %/top_partitions.tcl %/top_pdn.tcl %/top_pins.tcl, $(LAYOUT_SCRIPTS))
TOP_SETTINGS := $(FLOW_DIR)/pre_top/config.mk $(TOP_LAYOUT_SETTINGS) $(filter-out %/part_clock.tcl %/part_macros.tcl %/part_pdn.tcl %/part_pins.tcl, $(LAYOUT_SCRIPTS))
define start_layout
	stamp=$$(cat $(1) $(3) $(5) | sha1sum | cut -c1-40); \
	if [ "$$stamp" != "$$(cat $(2)/layout.stamp 2>/dev/null)" ]; then \
		rm -rf $(4) && mkdir -p $(2) && cp $(1) $(2)/1_2_yosys.v && cp $(3) $(2)/1_2_yosys.sdc && \
		echo $$stamp > $(2)/layout.stamp; fi
endef

.PHONY: synth-part synth-top place-part place-top
synth-part: $(PART_NETLIST)
synth-top: $(TOP_NETLIST)
place-part: $(PART_PLACED_DEF)
place-top: $(TOP_PLACED_DEF)

# the downlink's input skid loads from the pins, so it keeps its multiplexers
# behind the root gate that dn_wake opens
PART_UNGATED := u_downlink.in_* u_downlink.spare_*
$(PART_NETLIST): $(PART_RTL) $(PART_SDC) $(TOOLS_DIR)/synth.tcl $(MEMORY_MK)
	$(call SYNTHESIZE,pre_part,$(PART_SYNTH_DIR),$(PART_RTL),$(PART_SDC),,,$(PART_UNGATED))

# The requeue output's registers load on rq_ready, which comes late from the
# east port; on multiplexers it meets the registers' data pins and not the
# earlier enable of a clock gate (sign-off setup, rq_ready to clock gates).
# The hazard table's places and answer identifiers load on a release, which
# follows a scan's retirement from the requeue unit at the east end of the
# spine; on multiplexers that meets the data pins too (setup into their
# gates' enables, -55.4 ps in the run top-f-tree4-g).
TOP_UNGATED := u_requeue.out_data* u_requeue.spare_data* u_requeue.next_stamp* u_requeue.requeue_count* \
	u_hazard.place_id* u_hazard.answer_id*
$(TOP_NETLIST): $(TOP_RTL) $(TOP_SDC) $(TOOLS_DIR)/synth.tcl $(MEMORY_MK) $(PART_ABSTRACT_LIB)
	$(call SYNTHESIZE,pre_top,$(TOP_SYNTH_DIR),$(TOP_RTL),$(TOP_SDC),pre_part,$(PART_ABSTRACT_LIB),$(TOP_UNGATED))

$(PART_PLACED_ODB): $(PART_NETLIST) $(PART_SDC) $(PART_SETTINGS)
	$(call start_layout,$(PART_NETLIST),$(PART_RESULTS),$(PART_SDC),$(PART_WORK),$(PART_SETTINGS))
	$(ORFS_PART) -o $(PART_RESULTS)/1_2_yosys.v -o $(PART_RESULTS)/1_2_yosys.sdc place

$(PART_PLACED_DEF): $(PART_PLACED_ODB)
	DEF_SOURCE=$< DEF_OUT=$@ $(PLACE_ROUTE_EXE) -exit $(FLOW_DIR)/scripts/write_def.tcl > $(BUILD_DIR)/pre_part/write_def.log 2>&1

# the routed partition: clock tree, routing, fill, parasitics and GDS
PART_FINAL_ODB := $(PART_RESULTS)/6_final.odb
PART_FINAL_DIR := $(BUILD_DIR)/pre_part/final
PART_FINAL := $(addprefix $(PART_FINAL_DIR)/pre_part,.def .gds .v .spef .sdc)
$(PART_FINAL_ODB): $(PART_PLACED_ODB)
	$(ORFS_PART) -o $(PART_RESULTS)/1_2_yosys.v -o $(PART_RESULTS)/1_2_yosys.sdc finish
$(PART_FINAL) &: $(PART_FINAL_ODB)
	mkdir -p $(PART_FINAL_DIR)
	for kind in def gds v spef sdc; do cp $(PART_RESULTS)/6_final.$$kind $(PART_FINAL_DIR)/pre_part.$$kind; done

# partition views for the top from the routed database, one corner a session
PART_VIEW = VIEW_DB=$(PART_FINAL_ODB) VIEW_SPEF=$(PART_RESULTS)/6_final.spef VIEW_DIR=$(PART_VIEW_DIR) \
	VIEW_SDC=$(PART_SDC) VIEW_ABSTRACT_HOOK=$(ABSTRACT_HOOK) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(PLACE_ROUTE_EXE) -exit $(FLOW_DIR)/scripts/part_views.tcl
$(PART_ABSTRACT_LEF) $(PART_ABSTRACT_LIB) &: $(PART_FINAL_ODB) $(FLOW_DIR)/scripts/part_views.tcl $(ABSTRACT_HOOK)
	VIEW_CORNER=slow VIEW_LIBS='$(SLOW_LIBS)' $(PART_VIEW) > $(BUILD_DIR)/pre_part/views_slow.log 2>&1
$(PART_VIEW_DIR)/pre_part_typical.lib: $(PART_FINAL_ODB) $(FLOW_DIR)/scripts/part_views.tcl
	VIEW_CORNER=typical VIEW_LIBS='$(TYPICAL_LIBS)' $(PART_VIEW) > $(BUILD_DIR)/pre_part/views_typical.log 2>&1
$(PART_VIEW_DIR)/pre_part_fast.lib: $(PART_FINAL_ODB) $(FLOW_DIR)/scripts/part_views.tcl
	VIEW_CORNER=fast VIEW_LIBS='$(FAST_LIBS)' $(PART_VIEW) > $(BUILD_DIR)/pre_part/views_fast.log 2>&1

.PHONY: views-part final-part final-top
views-part: $(PART_VIEWS)
final-part: $(PART_FINAL)

$(TOP_PLACED_ODB): $(TOP_NETLIST) $(TOP_SDC) $(TOP_SETTINGS) $(PART_VIEWS)
	$(call start_layout,$(TOP_NETLIST),$(TOP_RESULTS),$(TOP_SDC),$(TOP_WORK),$(TOP_SETTINGS) $(PART_VIEWS))
	$(ORFS_TOP) $(if $(TOP_PLACE_VIEW_DIR),PART_ABSTRACT_LIB=$(TOP_PLACE_VIEW_DIR)/pre_part_slow.lib \
		SLOW_LIB_FILES='$(SLOW_LIBS) $(TOP_PLACE_VIEW_DIR)/pre_part_slow.lib' \
		FAST_LIB_FILES='$(FAST_LIBS) $(TOP_PLACE_VIEW_DIR)/pre_part_fast.lib') \
		-o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc place

$(TOP_PLACED_DEF): $(TOP_PLACED_ODB)
	DEF_SOURCE=$< DEF_OUT=$@ $(PLACE_ROUTE_EXE) -exit $(FLOW_DIR)/scripts/write_def.tcl > $(BUILD_DIR)/pre_top/write_def.log 2>&1

# TOP_PLACE_VIEW_DIR (a trial): the partition's timing views that the top's
# floorplan and placement read, the routed partition's from the tree on

# the routed top
TOP_ROUTED_ODB := $(TOP_RESULTS)/6_final.odb
$(TOP_ROUTED_ODB): $(TOP_PLACED_ODB) $(PART_FINAL)
	$(ORFS_TOP) -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc finish

# The timing ECO on the routed top (top_eco.tcl), as the flow variant eco:
# the repair and the routing of the nets it touched, then the stock finish
# steps (fill, extraction, final report) and the GDS merge on its database.
TOP_ECO_RESULTS := $(TOP_WORK)/results/asap7/pre_top/eco
TOP_ECO_ROUTED := $(TOP_ECO_RESULTS)/5_route.odb
TOP_FINAL_ODB := $(TOP_ECO_RESULTS)/6_final.odb
# Its setup and hold margins, the setup slack within which flow hold buffers
# are taken out, and the share of new buffers that its hold repair may add.
# The hold margin of 12 ps covers the change from the ECO's estimated wires to
# the routed ones on the nets that it routes again: with 3 ps, one west port
# path met hold in the ECO and missed by 6 ps at sign-off.
TOP_ECO_SETTINGS := ECO_SETUP_MARGIN=30 ECO_UNPAD_MARGIN=40 ECO_HOLD_MARGIN=12 ECO_HOLD_SETUP_MARGIN=30 ECO_HOLD_BUFFER_PERCENT=30
# the settings are kept in a file that changes only with them, so that new
# margins run the ECO again
TOP_ECO_SETTINGS_FILE := $(BUILD_DIR)/pre_top/eco_settings.txt
$(shell mkdir -p $(BUILD_DIR)/pre_top && echo '$(TOP_ECO_SETTINGS)' | cmp -s - $(TOP_ECO_SETTINGS_FILE) || \
	echo '$(TOP_ECO_SETTINGS)' > $(TOP_ECO_SETTINGS_FILE))
$(TOP_ECO_ROUTED): $(TOP_ROUTED_ODB) $(FLOW_DIR)/scripts/top_eco.tcl $(TOP_ECO_SETTINGS_FILE)
	rm -rf $(TOP_ECO_RESULTS)
	$(ORFS_TOP) $(TOP_ECO_SETTINGS) ECO_RESULTS=$(TOP_ECO_RESULTS) RUN_SCRIPT=$(FLOW_DIR)/scripts/top_eco.tcl \
		RUN_LOG_NAME_STEM=7_eco run
	grep -q "^top_eco: done" $(TOP_WORK)/logs/asap7/pre_top/base/7_eco.log
	test -f $@
$(TOP_FINAL_ODB): $(TOP_ECO_ROUTED)
	$(ORFS_TOP) FLOW_VARIANT=eco do-finish
	$(ORFS_TOP) FLOW_VARIANT=eco do-gds
	test -f $(TOP_ECO_RESULTS)/6_final.gds
TOP_FINAL_DIR := $(BUILD_DIR)/pre_top/final
TOP_FINAL := $(addprefix $(TOP_FINAL_DIR)/pre_top,.def .gds .v .spef .sdc)
$(TOP_FINAL) &: $(TOP_FINAL_ODB)
	mkdir -p $(TOP_FINAL_DIR)
	for kind in def gds v spef sdc; do cp $(TOP_ECO_RESULTS)/6_final.$$kind $(TOP_FINAL_DIR)/pre_top.$$kind; done
final-top: $(TOP_FINAL)

# any stage of the stock flow by hand, as make orfs-part-clean_place
orfs-part-%:
	$(ORFS_PART) -o $(PART_RESULTS)/1_2_yosys.v -o $(PART_RESULTS)/1_2_yosys.sdc $*
orfs-top-%:
	$(ORFS_TOP) -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc $*

# pictures of the placed levels
PICTURE_LEFS = $(TECH_LEF) $(CELL_LEFS) $(PART_ABSTRACT_LEF)
%/placed.png: %/placed.def $(PART_ABSTRACT_LEF)
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS='$(PICTURE_LEFS)' PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_RESOLUTION=0.1 \
		openroad -exit $(FLOW_DIR)/scripts/picture.tcl > $(@:.png=_picture.log) 2>&1

.PHONY: pictures
pictures: $(BUILD_DIR)/pre_part/placed.png $(BUILD_DIR)/pre_top/placed.png

# netlists of the placed stage
PART_PLACED_NETLIST := $(BUILD_DIR)/pre_part/placed.v
TOP_PLACED_NETLIST := $(BUILD_DIR)/pre_top/placed.v
$(PART_PLACED_NETLIST): $(PART_PLACED_ODB) $(FLOW_DIR)/scripts/write_netlist.tcl
	NETLIST_SOURCE=$< NETLIST_OUT=$@ $(PLACE_ROUTE_EXE) -exit $(FLOW_DIR)/scripts/write_netlist.tcl > $(BUILD_DIR)/pre_part/write_netlist.log 2>&1
$(TOP_PLACED_NETLIST): $(TOP_PLACED_ODB) $(FLOW_DIR)/scripts/write_netlist.tcl
	NETLIST_SOURCE=$< NETLIST_OUT=$@ $(PLACE_ROUTE_EXE) -exit $(FLOW_DIR)/scripts/write_netlist.tcl > $(BUILD_DIR)/pre_top/write_netlist.log 2>&1

# a make variable, for scripts run by hand
print-%:
	@echo $($*)
