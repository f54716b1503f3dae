SHELL := /bin/bash
export TMPDIR := /tmp

include flow/flow.mk
-include models/model.mk
include $(sort $(wildcard scripts/*.mk))

.PHONY: bumps doc-pictures all ci front floorplan-check floorplan-check-top floorplan-check-fault early equiv-part equiv-top clean

all: place-part place-top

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

# the last netlist of the flow against the RTL, scan held off
equiv-part: $(PART_PLACED_NETLIST)
	EQUIV_LIBS='$(SLOW_LIBS)' EQUIV_CLOCKS='core_clk' EQUIV_HINTS=$(PART_SYNTH_DIR)/hints \
		$(EQUIVALENCE) pre_part $< build/equiv/pre_part 'fakeram_256x64' -- $(PART_RTL)

equiv-top: $(TOP_PLACED_NETLIST)
	EQUIV_LIBS='$(SLOW_LIBS) $(PART_ABSTRACT_LIB)' EQUIV_CLOCKS='core_clk, cfg_clk' EQUIV_HINTS=$(TOP_SYNTH_DIR)/hints \
		$(EQUIVALENCE) pre_top $< build/equiv/pre_top 'fakeram_256x64 pre_part' -- $(TOP_RTL)

clean:
	rm -rf build/*

# small pictures for the documents, drawn from the placed DEFs
doc/images/%_placed.png: $(BUILD_DIR)/%/placed.def $(PART_ABSTRACT_LEF)
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS='$(PICTURE_LEFS)' PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_RESOLUTION=$(if $(findstring pre_top,$*),0.75,0.25) \
		openroad -exit $(FLOW_DIR)/scripts/picture.tcl > $(BUILD_DIR)/$*/doc_picture.log 2>&1

doc-pictures: doc/images/pre_top_placed.png doc/images/pre_part_placed.png

# power sources of the top for sign-off, from its routed grid
bumps: $(TOP_FINAL_DIR)/pre_top.def scripts/bump_sources.py
	python3 scripts/bump_sources.py --def $< > signoff/pre_top.bumps.toml
