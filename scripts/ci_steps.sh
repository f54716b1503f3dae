#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
missed=()

step() {
  local name=$1
  shift
  echo "== $name: $*"
  if "$@" >"build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   passed"
  else
    failed=$((failed + 1))
    missed+=("$name")
    echo "   FAILED, last lines of build/ci/$name.log:"
    tail -n 25 "build/ci/$name.log" | sed 's/^/   | /'
  fi
}

for level in pre_part pre_top; do
  step "$level-front" signoff run "signoff/$level.toml" --only lock,design,bench --out "build/ci/signoff/$level-front"
done

echo "${missed[*]:+missed: ${missed[*]}}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
