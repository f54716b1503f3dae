#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
missed=()
listed=()

# a project check that fails and stands in signoff/pending under its key is a listed miss
pending() {
  [ -f signoff/pending ] && grep -q "^$1[[:space:]]" signoff/pending
}

step() {
  local name=$1
  shift
  echo "== $name: $*"
  local start=$SECONDS
  if "$@" >"build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   passed in $((SECONDS - start)) s"
    grep -h "^SIGNOFF\|floorplan check:\|Verdict" "build/ci/$name.log" | tail -n 2 | sed 's/^/   /'
  elif pending "$name"; then
    listed+=("$name")
    echo "   failed, listed in signoff/pending: $(grep "^$name[[:space:]]" signoff/pending | sed -E 's/^\S+\s+//')"
    tail -n 5 "build/ci/$name.log" | sed 's/^/   | /'
  else
    failed=$((failed + 1))
    missed+=("$name")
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

# the flow at full size, as far as it goes
step flow make place-part views-part place-top

# placed design against the floorplan and scan targets
step floorplan_pre_part make floorplan-check
step floorplan_fault make floorplan-check-fault
step floorplan_pre_top make floorplan-check-top

# constraints and taps on the placed databases
step early_pre_part signoff run signoff/pre_part.toml --early build/pre_part/placed.def --out build/ci/signoff/pre_part-early
step early_pre_top signoff run signoff/pre_top.toml --early build/pre_top/placed.def --out build/ci/signoff/pre_top-early

# the last netlist of the flow against the RTL
step equiv_pre_part make equiv-part
step equiv_pre_top make equiv-top

[ ${#listed[@]} -eq 0 ] || echo "listed misses: ${listed[*]}"
[ ${#missed[@]} -eq 0 ] || echo "missed: ${missed[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
