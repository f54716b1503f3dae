SHELL := /bin/bash
export TMPDIR := /tmp

include flow/flow.mk
-include models/model.mk
include $(sort $(wildcard scripts/*.mk))

.PHONY: signoff route-check-part route-check-top route-check-fault bumps doc-pictures all ci front floorplan-check floorplan-check-top floorplan-check-fault early equiv-part equiv-top clean

all: final-part views-part final-top

# checks that every landing runs
ci:
	scripts/ci_steps.sh

front:
	signoff run signoff/pre_part.toml --only lock,design,bench --out build/signoff/pre_part-front
	signoff run signoff/pre_top.toml --only lock,design,bench --out build/signoff/pre_top-front

# placed design against the floorplan and scan targets
FLOORPLAN_CHECK_PART = python3 scripts/check_floorplan.py --level pre_part --config flow/pre_part/config.mk \
	--lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef --netlist $(PART_NETLIST) --scan
floorplan-check: $(PART_PLACED_DEF)
	$(FLOORPLAN_CHECK_PART) --def $(PART_PLACED_DEF)

# the same check on a copy with one port moved off the spine edge must fail
floorplan-check-fault: $(PART_PLACED_DEF)
	mkdir -p build/faults
	awk '/^    - dn_valid /{hit=1} hit && /FIXED/{sub(/FIXED \( [0-9]+ [0-9]+ \)/, "FIXED ( 1980 100000 )"); hit=0} {print}' $(PART_PLACED_DEF) > build/faults/pin_off_edge.def
	! $(FLOORPLAN_CHECK_PART) --def build/faults/pin_off_edge.def > build/faults/pin_off_edge.log
	grep -q "FAIL  every port on the south edge" build/faults/pin_off_edge.log

floorplan-check-top: $(TOP_PLACED_DEF)
	python3 scripts/check_floorplan.py --level pre_top --config flow/pre_top/config.mk \
		--lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef --lef $(PART_ABSTRACT_LEF) \
		--netlist $(TOP_NETLIST) --def $(TOP_PLACED_DEF) --scan

early: $(PART_PLACED_DEF) $(TOP_PLACED_DEF)
	signoff run signoff/pre_part.toml --early $(PART_PLACED_DEF) --out build/signoff/pre_part-early
	signoff run signoff/pre_top.toml --early $(TOP_PLACED_DEF) --out build/signoff/pre_top-early

# router violations left at each level, and a report with one more must fail
ROUTE_REPORTS = build/$(1)/orfs/reports/asap7/$(1)/base/5_route_drc.rpt
ROUTE_LOG = build/$(1)/orfs/logs/asap7/$(1)/base/5_2_route.log
route-check-part: $(PART_FINAL)
	python3 scripts/route_check.py --level pre_part --drc $(call ROUTE_REPORTS,pre_part) --log $(call ROUTE_LOG,pre_part)
# the top's last detailed route is that of its timing ECO
route-check-top: $(TOP_FINAL)
	python3 scripts/route_check.py --level pre_top --drc build/pre_top/orfs/reports/asap7/pre_top/base/eco_route_drc.rpt \
		--log build/pre_top/orfs/logs/asap7/pre_top/base/7_eco.log
route-check-fault: $(PART_FINAL)
	mkdir -p build/faults
	{ cat $(call ROUTE_REPORTS,pre_part); printf 'violation type: Short\n\tsrcs: net:planted\n'; } > build/faults/route_drc.rpt
	sed 's/Number of violations = 0\./Number of violations = 1./' $(call ROUTE_LOG,pre_part) > build/faults/route.log
	! python3 scripts/route_check.py --level pre_part --drc build/faults/route_drc.rpt --log build/faults/route.log > build/faults/route_check.log 2>&1
	grep -q "1 router violations (1 Short), FAIL" build/faults/route_check.log

# the last netlist of the flow against the RTL, scan held off
equiv-part: $(PART_FINAL)
	EQUIV_LIBS='$(SLOW_LIBS)' EQUIV_CLOCKS='core_clk' EQUIV_HINTS=$(PART_SYNTH_DIR)/hints \
		$(EQUIVALENCE) pre_part $(PART_FINAL_DIR)/pre_part.v build/equiv/pre_part 'fakeram_256x64' -- $(PART_RTL)

equiv-top: $(TOP_FINAL)
	EQUIV_LIBS='$(SLOW_LIBS) $(PART_ABSTRACT_LIB)' EQUIV_CLOCKS='core_clk, cfg_clk' EQUIV_HINTS=$(TOP_SYNTH_DIR)/hints \
		$(EQUIVALENCE) pre_top $(TOP_FINAL_DIR)/pre_top.v build/equiv/pre_top 'fakeram_256x64 pre_part' -- $(TOP_RTL)

clean:
	rm -rf build/*

# small pictures for the documents, drawn from the placed DEFs
doc/images/%_placed.png: $(BUILD_DIR)/%/placed.def $(PART_ABSTRACT_LEF)
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS='$(PICTURE_LEFS)' PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_RESOLUTION=$(if $(findstring pre_top,$*),0.75,0.25) \
		openroad -exit $(FLOW_DIR)/scripts/picture.tcl > $(BUILD_DIR)/$*/doc_picture.log 2>&1

# routed pictures with the units in highlight colours, and the partition's
# clock tree by stage
PICTURE_UNITS_pre_part = lanes?0?.* 0 {lane 0} lanes?1?.* 1 {lane 1} lanes?2?.* 2 {lane 2} lanes?3?.* 3 {lane 3} \
	nodes* 4 merge u_downlink* 5 downlink u_uplink* 6 uplink
PICTURE_UNITS_pre_top = u_part* 0 partitions u_intake* 1 intake u_requeue* 2 requeue u_hazard* 3 hazard u_merge* 4 merge \
	u_broadcast* 5 broadcast u_c*_regs* 6 registers
# $(call units_picture,level,resolution)
units_picture = mkdir -p doc/images && \
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS='$(PICTURE_LEFS)' PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_UNITS='$(PICTURE_UNITS_$(1))' \
		PICTURE_RESOLUTION=$(2) openroad -gui $(PROJECT_DIR)/scripts/picture_units.tcl > $(BUILD_DIR)/$(1)/doc_units.log 2>&1 && \
	grep '^picture_units' $(BUILD_DIR)/$(1)/doc_units.log
doc/images/pre_part_units.png: $(PART_FINAL_DIR)/pre_part.def $(PROJECT_DIR)/scripts/picture_units.tcl
	$(call units_picture,pre_part,0.12)
doc/images/pre_top_units.png: $(TOP_FINAL_DIR)/pre_top.def $(PART_ABSTRACT_LEF) $(PROJECT_DIR)/scripts/picture_units.tcl
	$(call units_picture,pre_top,0.5)
doc/images/pre_part_clock.png: $(PART_FINAL_DIR)/pre_part.def $(PROJECT_DIR)/scripts/picture_clock.tcl
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS='$(PICTURE_LEFS)' PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_CLOCK=core_clk PICTURE_RESOLUTION=0.12 \
		openroad -gui $(PROJECT_DIR)/scripts/picture_clock.tcl > $(BUILD_DIR)/pre_part/doc_clock.log 2>&1
	grep '^picture_clock' $(BUILD_DIR)/pre_part/doc_clock.log

doc-pictures: doc/images/pre_top_placed.png doc/images/pre_part_placed.png doc/images/pre_top_units.png doc/images/pre_part_units.png \
	doc/images/pre_part_clock.png

# power sources of the top for sign-off, from its routed grid
bumps: $(TOP_FINAL_DIR)/pre_top.def scripts/bump_sources.py
	python3 scripts/bump_sources.py --def $< > signoff/pre_top.bumps.toml

# Every level from the sources to GDS, then the full sign-off of each level,
# partition first, and the project's own checks; outside CI. The placed DEFs
# are written too, because the utilization check reads them.
# SIGNOFF_FLAGS=--release runs the sign-off at the release bars.
signoff:
	$(MAKE) final-part views-part final-top place-part place-top
	status=0; \
	signoff run signoff/pre_part.toml $(SIGNOFF_FLAGS) --out build/signoff/pre_part || status=1; \
	signoff run signoff/pre_top.toml $(SIGNOFF_FLAGS) --out build/signoff/pre_top || status=1; \
	for check in scan-shift-part scan-shift-top reset-x reset-start flat-timing skew slvt-share gating-share idle-power utilization scan-port-paths; do \
		$(MAKE) $$check || status=1; \
	done; \
	exit $$status
