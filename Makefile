SHELL := /bin/bash
export TMPDIR := /tmp

include flow/flow.mk
-include models/model.mk

.PHONY: all ci front floorplan-check floorplan-check-fault early clean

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
	awk '/^    - dn_valid /{hit=1} hit && /FIXED/{sub(/FIXED \( [0-9]+ [0-9]+ \)/, "FIXED ( 1980 42 )"); hit=0} {print}' $(PART_PLACED_DEF) > build/faults/pin_off_edge.def
	! $(FLOORPLAN_CHECK_PART) --def build/faults/pin_off_edge.def > build/faults/pin_off_edge.log
	grep -q "FAIL  every port on the north edge" build/faults/pin_off_edge.log

early: $(PART_PLACED_DEF)
	signoff run signoff/pre_part.toml --early $(PART_PLACED_DEF) --out build/signoff/pre_part-early

clean:
	rm -rf build/*
