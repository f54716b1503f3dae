# in-house tools; the rest of the build names only the variables below
SYNTHESIS_EXE ?= gatesyn
PLACE_ROUTE_EXE ?= /usr/local/bin/laypnr
TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# $(call SYNTHESIZE,top,output folder,sources,constraints,black boxes,their views,ungated registers)
# reads SLOW_LIBS (macros last), CELL_LEFS, TECH_LEF, PLATFORM_DIR and FLOW_THREADS
# The top's paths are built for 95% of the period: its own paths had read from
# -102 to +9 ps at SS over runs that differed little, with gatesyn's default
# aim of the whole period.
SYNTH_AIM_pre_top := 0.95
SYNTHESIZE = mkdir -p $(2) && \
	SYNTH_TOP='$(1)' SYNTH_OUT='$(2)' SYNTH_FILES='$(3)' SYNTH_SDC='$(4)' SYNTH_BLACKBOXES='$(5)' SYNTH_UNGATED='$(7)' \
	SYNTH_AIM='$(SYNTH_AIM_$(1))' \
	SYNTH_LIBS='$(SLOW_LIBS) $(6)' SYNTH_LEFS='$(CELL_LEFS)' TECH_LEF='$(TECH_LEF)' \
	PLATFORM_DIR='$(PLATFORM_DIR)' SYNTH_THREADS='$(FLOW_THREADS)' \
	$(SYNTHESIS_EXE) $(TOOLS_DIR)/synth.tcl > $(2)/synth.log 2>&1

# equivalence of a netlist with the RTL: $(EQUIVALENCE) top netlist out_dir 'black boxes' -- sources
EQUIVALENCE := $(TOOLS_DIR)/equiv.sh

# four-state simulation, compiled and run in one call:
# $(call SIMULATE,bench top,file list,defines,plusargs); netlists on the kit's cell models add SIMULATE_GATES
SIMULATOR_EXE ?= poppy
SIMULATION_THREADS ?= 4
SIMULATE = $(SIMULATOR_EXE) sim -f $(2) --top $(1) $(addprefix -D ,$(3)) --threads $(SIMULATION_THREADS) \
	--seed 1 --timescale 1ns/1ps $(4)
SIMULATE_GATES := -nospecify

# two-state run from a random start state of every instance of one module, added to the plusargs of
# SIMULATE: $(call SIMULATE_RANDOM_START,seed,module)
SIMULATE_RANDOM_START = --two-state=random:$(1) --two-state-module $(2)

# switching activity of one scope (bench.instance) as SAIF, from a start in ps to the end of
# the run, added to the plusargs of SIMULATE: $(call SIMULATE_ACTIVITY,file,scope,start)
SIMULATE_ACTIVITY = --activity $(1) --activity-scope $(2) --activity-from $(3)

# writes the partition's LEF abstract to $::abstract_file, sourced by the view script
ABSTRACT_HOOK := $(TOOLS_DIR)/abstract.tcl

# delay model of the flat timing session, sourced once the design is linked
TIMING_MODEL_HOOK := $(TOOLS_DIR)/timing_model.tcl

# the router's settings at the top, with the file that holds them (a layout input)
include $(TOOLS_DIR)/top_layout.mk
TOP_LAYOUT_SETTINGS := $(TOOLS_DIR)/top_layout.mk $(TOP_LAYOUT_HOOK)
