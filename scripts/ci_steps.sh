#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
missed=()
listed=()

# a project check that fails and stands in signoff/pending under its key, or
# under keys that extend it (flat_timing_setup for flat_timing), is a listed miss
pending() {
  [ -f signoff/pending ] && grep -Eq "^$1([_[:space:]])" signoff/pending
}

# a listed miss counts only where the check ran to its own verdict (a line
# ending ": FAIL", or the floorplan check's count of failed items); a check
# that stopped before it (a crash, a missing input) fails the run
judged() {
  grep -Eq ': FAIL$|^floorplan check: [0-9]+ passed, [1-9][0-9]* failed$' "build/ci/$1.log"
}

step() {
  local name=$1
  shift
  echo "== $name: $*"
  local start=$SECONDS
  if "$@" >"build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   passed in $((SECONDS - start)) s"
    grep -h "^SIGNOFF\|floorplan check:\|route check:\|scan shift\|reset x\|: PASS\|Verdict" "build/ci/$name.log" | tail -n 2 | sed 's/^/   /'
  elif pending "$name" && judged "$name"; then
    listed+=("$name")
    echo "   failed, listed in signoff/pending:"
    grep -E "^$name([_[:space:]])" signoff/pending | cut -c1-160 | sed 's/^/     /'
    tail -n 5 "build/ci/$name.log" | sed 's/^/   | /'
  else
    failed=$((failed + 1))
    missed+=("$name")
    if pending "$name"; then
      echo "   listed in signoff/pending, but the check reached no verdict of its own"
    fi
    echo "   FAILED after $((SECONDS - start)) s, last lines of build/ci/$name.log:"
    tail -n 25 "build/ci/$name.log" | sed 's/^/   | /'
  fi
}

# sources, bench and the locked limits
for level in pre_part pre_top; do
  step "front_$level" signoff run "signoff/$level.toml" --only lock,design,bench --out "build/ci/signoff/$level-front"
done

# mutants, caught by the bench
for level in pre_part pre_top; do
  step "mutants_$level" signoff run "signoff/$level.toml" --only mutants -j 8 --out "build/ci/signoff/$level-mutants"
done

# coverage of lines and branches, from the RTL freeze on
for level in pre_part pre_top; do
  step "coverage_$level" signoff run "signoff/$level.toml" --only coverage --out "build/ci/signoff/$level-coverage"
done

# the flow at full size through routing and GDS, partition first
step flow make final-part views-part final-top

# router violations, with the fault that must fail
step route_pre_part make route-check-part
step route_pre_top make route-check-top
step route_fault make route-check-fault

# placed design against the floorplan and scan targets
step floorplan_pre_part make floorplan-check
step floorplan_fault make floorplan-check-fault
step floorplan_pre_top make floorplan-check-top

# constraints and taps on the placed databases
step early_pre_part signoff run signoff/pre_part.toml --early build/pre_part/placed.def --out build/ci/signoff/pre_part-early
step early_pre_top signoff run signoff/pre_top.toml --early build/pre_top/placed.def --out build/ci/signoff/pre_top-early

# the routed levels: constraints, macros, supplies, routing and slack
for level in pre_part pre_top; do
  step "layout_$level" signoff run "signoff/$level.toml" --only placement,macros,grid,routing,constrained,exceptions,sdc,slack,frozen \
    --out "build/ci/signoff/$level-layout"
done

# the last netlist of the flow against the RTL
step equiv_pre_part make equiv-part
step equiv_pre_top make equiv-top

# scan shift through every chain, the four-state reset and the reset tests from random starts, with their faults
step scan_shift_pre_part make scan-shift-part
step scan_shift_pre_top make scan-shift-top
step scan_shift_fault make scan-shift-fault
step reset_x make reset-x
step reset_x_fault make reset-x-fault
step reset_start make reset-start
step reset_start_fault make reset-start-fault

# hand-off views of both levels and their checks, with the faults
step handoff make handoff
for check in timing abstract macros; do
  step "handoff_$check" make "handoff-$check"
  step "handoff_${check}_fault" make "handoff-$check-fault"
done

# figures the sign-off command doesn't measure, with their faults
for check in flat-timing skew slvt-share gating-share idle-power utilization scan-port-paths; do
  step "${check//-/_}" make "$check"
  step "${check//-/_}_fault" make "$check-fault"
done

[ ${#listed[@]} -eq 0 ] || echo "listed misses: ${listed[*]}"
[ ${#missed[@]} -eq 0 ] || echo "missed: ${missed[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
