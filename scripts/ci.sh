#!/usr/bin/env bash
# ============================================================================
# ci.sh  Lint, tests, synthesis and packing, with one summary line
# ============================================================================
set -u
cd "$(dirname "$0")/.."

BUILD=${BUILD:-build}
mkdir -p "$BUILD/ci"
LOGS=$BUILD/ci
STEPS=(lint test-model test-pins test-flow-reports test-units-front test-units-back test-top test-xcheck mutants)

# Synthesis runs beside the tests because it is the longest step.
( make -s BUILD="$BUILD" synth pack > "$LOGS/synth.log" 2>&1; echo $? > "$LOGS/synth.status" ) &
SYNTH_PID=$!

# A step that fails only on checks listed in tests/known_misses.tsv passes
# as a known miss; every such check stays in and is printed on each run.
known_only() {
  local parts=()
  if [ "$1" = test-units-back ]; then
    parts=("$BUILD"/units/*.make.log)
  fi
  python3 scripts/known_misses.py "$1" "$LOGS/$1.log" "${parts[@]}"
}

declare -A RESULT
for step in "${STEPS[@]}"; do
  start=$(date +%s)
  make -s BUILD="$BUILD" "$step" > "$LOGS/$step.log" 2>&1
  status=$?
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed' "$LOGS/$step.log" | tail -1)
  if [ $status -ne 0 ] && known_only "$step"; then
    status=0
    summary="$summary, every failure a listed known miss"
  fi
  RESULT[$step]=$status
  echo "$step: exit $status in $(( $(date +%s) - start )) s: $summary"
  if [ $status -ne 0 ]; then
    tail -25 "$LOGS/$step.log" | sed 's/^/    /'
  fi
done

wait $SYNTH_PID
RESULT[synth-pack]=$(cat "$LOGS/synth.status" 2>/dev/null || echo 99)
echo "synth-pack: exit ${RESULT[synth-pack]}"
grep -E '^(synth|pack) ' "$LOGS/synth.log" | sed 's/^/    /'
if [ "${RESULT[synth-pack]}" != 0 ]; then
  tail -25 "$LOGS/synth.log" | sed 's/^/    /'
fi

passed=0
failed=0
for step in "${STEPS[@]}" synth-pack; do
  if [ "${RESULT[$step]}" = 0 ]; then
    passed=$((passed + 1))
  else
    echo "FAILED: $step"
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
