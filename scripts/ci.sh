#!/bin/bash
# Usage: ci.sh
set -uo pipefail
passed=0
failed=0
start=$SECONDS

step() {
  local name=$1
  shift
  local begin=$SECONDS
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: passed in $((SECONDS - begin)) s"
  else
    failed=$((failed + 1))
    echo "=== $name: FAILED in $((SECONDS - begin)) s"
  fi
}

# FUNCTION CHECKS
# The sign-off's function checks run on cores 8 to 14 while the flow, pinned
# to cores 0 to 7, runs beside them. The register-file derivative's bench
# follows revision A's checks on the same cores.
mkdir -p build
{
  taskset -c 8-14 signoff run signoff/qps.toml --only lock,design,bench,coverage,mutants -j 6 \
    --out build/signoff-ci > build/signoff-ci.log 2>&1 < /dev/null
  echo $? > build/signoff-ci.status
  taskset -c 8-14 signoff run signoff/qps_cqrf.toml --only lock,design,bench -j 6 \
    --out build/signoff-ci-qps_cqrf > build/signoff-ci-qps_cqrf.log 2>&1 < /dev/null
  echo $? > build/signoff-ci-qps_cqrf.status
} &
function_checks=$!

function_result() {
  wait "$function_checks" 2> /dev/null
  grep -E '^(PASS|FAIL|OPEN|N/A) |^ +(fail|note)|^figures|^SIGNOFF' "build/$1.log"
  test "$(cat "build/$1.status" 2>/dev/null)" = 0
}

# FLOW
# Revision A, the 1 GHz grade and the compact outline are placed side by
# side on cores 0 to 7. The register-file abstract that all three read is
# written first. Their early sign-off runs, which time the constraints on
# one core each, then go side by side too.
background_result() {
  local status=0
  wait "$1" || status=$?
  tail -12 "$2"
  return "$status"
}

step "register-file abstract" make build/qps/macros/fakeregfile_128x64.lef
make qps_1g-place > build/place-qps_1g.log 2>&1 < /dev/null &
grade_place=$!
make qps_compact-place > build/place-qps_compact.log 2>&1 < /dev/null &
compact_place=$!
make qps_cqrf-place > build/place-qps_cqrf.log 2>&1 < /dev/null &
cqrf_place=$!
step "synthesis" make synth
step "floorplan" make floorplan
step "placement" make place
step "grade: synthesis, floorplan and placement" background_result "$grade_place" build/place-qps_1g.log
step "compact outline: synthesis, floorplan and placement" background_result "$compact_place" build/place-qps_compact.log
step "register-file derivative: synthesis, floorplan and placement" background_result "$cqrf_place" build/place-qps_cqrf.log

make early > build/early-qps.log 2>&1 < /dev/null &
early_a=$!
make CONFIG=qps_1g early > build/early-qps_1g.log 2>&1 < /dev/null &
early_grade=$!
make CONFIG=qps_compact early > build/early-qps_compact.log 2>&1 < /dev/null &
early_compact=$!
make CONFIG=qps_cqrf early > build/early-qps_cqrf.log 2>&1 < /dev/null &
early_cqrf=$!

step "equivalence of the placed netlist" make equivalence
step "grade: equivalence of the placed netlist" make CONFIG=qps_1g equivalence
step "compact outline: equivalence of the placed netlist" make CONFIG=qps_compact equivalence
step "register-file derivative: equivalence of the placed netlist" make CONFIG=qps_cqrf equivalence
step "floorplan and scan check" make check-floorplan
step "grade: floorplan and scan check" make CONFIG=qps_1g check-floorplan
step "compact outline: floorplan and scan check" make CONFIG=qps_compact check-floorplan
step "register-file derivative: floorplan and scan check" make CONFIG=qps_cqrf check-floorplan
step "floorplan check on a bad floorplan" make check-floorplan-bad
step "compact outline: floorplan check on a 64% outline" make CONFIG=qps_compact check-floorplan-band-bad
step "register-file derivative: floorplan check on stacked files" make CONFIG=qps_cqrf check-floorplan-files-bad
step "register-file derivative: floorplan check without one spare cluster" make CONFIG=qps_cqrf check-floorplan-spares-bad
step "register-file abstract check on bad copies" make check-abstract-bad
step "revision B check on a bad layout" make check-revb-bad
step "view read-back check on bad views" make check-views-bad
step "power estimate on a shifted window and a thin dump" make check-power-bad
step "static drop verdict on a drop over the limit" make check-ir-judge-bad
step "revision B sign-off configuration: lock, design" \
  signoff run signoff/qps_revb.toml --only lock,design -j 2 --out build/signoff-ci-revb
step "grade sign-off configuration: lock, design" \
  signoff run signoff/qps_1g.toml --only lock,design -j 2 --out build/signoff-ci-qps_1g
step "compact outline sign-off configuration: lock, design" \
  signoff run signoff/qps_compact.toml --only lock,design -j 2 --out build/signoff-ci-qps_compact
step "own checks: scan shift, reset, SLVT, utilization" make own-checks
step "ready tree alone: doorbell rates and its bits against a reference" make ready-tree-rates
step "ready tree alone: reference on a tree that loses held sets" make ready-tree-rates-bad
step "index range assertions with the bench" make check-index-bounds
step "index range assertions on planted bad indices" make check-index-bounds-bad
step "early sign-off on the placed DEF" background_result "$early_a" build/early-qps.log
step "grade: early sign-off on the placed DEF" background_result "$early_grade" build/early-qps_1g.log
step "compact outline: early sign-off on the placed DEF" background_result "$early_compact" build/early-qps_compact.log
step "register-file derivative: early sign-off on the placed DEF" background_result "$early_cqrf" build/early-qps_cqrf.log
step "sign-off: lock, design, bench, coverage, mutants" function_result signoff-ci
step "register-file derivative sign-off configuration: lock, design, bench" function_result signoff-ci-qps_cqrf

echo "CI took $((SECONDS - start)) s"
echo "$passed passed, $failed failed"
test "$failed" -eq 0
