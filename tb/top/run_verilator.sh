#!/usr/bin/env bash
# ============================================================================
# run_verilator.sh  Top-level testbench runs in Verilator
# ============================================================================
set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${TBTOP_BUILD:-$ROOT/build/tbtop}
JOBS=$(nproc)
TIMEOUT=1800
VARIANT=rtl
COVERAGE=0
SELFTEST=0
EXTRA=""
CASES=()

while [ $# -gt 0 ]; do
  case "$1" in
    --card-model) VARIANT=card ;;
    --selftest)   VARIANT=card; SELFTEST=1 ;;
    --coverage)   COVERAGE=1 ;;
    --jobs)       JOBS=$2; shift ;;
    --timeout)    TIMEOUT=$2; shift ;;
    --plusargs)   EXTRA=$2; shift ;;
    -*)           echo "run_verilator.sh: unknown option $1"; echo "0 passed, 1 failed"; exit 2 ;;
    *)            CASES+=("$1") ;;
  esac
  shift
done

# ============================================================================
# Scenario lists
# ============================================================================
LONG="long_run long_full"
SHORT=$(cd "$ROOT/tests/cases" && ls *.scn | sed 's/\.scn$//' | grep -v -x -e long_run -e long_full)
expand_cases() {
  for c in "$@"; do
    case "$c" in
      ci|short) echo "$SHORT" ;;
      release)  echo "$SHORT"; echo $LONG | tr ' ' '\n' ;;
      *)        echo "$c" ;;
    esac
  done
}
if [ ${#CASES[@]} -eq 0 ]; then CASES=(ci); fi
CASE_LIST=$(expand_cases "${CASES[@]}" | tr '\n' ' ')

# Planted faults of the self-test: case, plusargs, category that must fail
SELFTEST_PLANTS=(
  "gap_single|+card_bad_seq=40|ring"
  "gap_single|+card_late=60|latency"
  "gap_single|+card_bad_crc=100|link"
  "gap_single|+card_gap=120|link"
  "gap_single|+card_skip=50|compare"
  "full_lane|+card_overwrite|ring"
  "full_lane|+card_late_lane=4 +card_late_at=280000|latency"
  "full_lane|+card_late_lane=5 +card_late_at=400000|latency"
  "link_drop|+card_late_lane=3 +card_late_at=340000|latency"
  "gap_single|+card_dup_exec|register"
  "gap_single|+card_bad_igmp|phy"
  "gap_single|+card_sram_clash|sram"
)

mkdir -p "$BUILD"
FAILED=0
PASSED=0

# ============================================================================
# Reference model and expected lanes
# ============================================================================
REFMODEL=$BUILD/refmodel/refmodel
if ! make -s -C "$ROOT/refmodel" BUILD="$BUILD/refmodel" all > "$BUILD/refmodel_build.log" 2>&1; then
  echo "refmodel build failed, see $BUILD/refmodel_build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

GEN_FAIL=""
for c in $CASE_LIST; do
  if [ ! -f "$ROOT/tests/cases/$c.scn" ]; then
    echo "case $c: no tests/cases/$c.scn"
    GEN_FAIL="$GEN_FAIL $c"
    continue
  fi
  if ! "$REFMODEL" gen "$ROOT/tests/cases/$c.scn" "$BUILD/cases/$c" > "$BUILD/cases_$c.log" 2>&1; then
    echo "case $c: refmodel gen failed: $(tail -1 "$BUILD/cases_$c.log")"
    GEN_FAIL="$GEN_FAIL $c"
  fi
done

# ============================================================================
# Build
# ============================================================================
TB="$ROOT/tb/top"
TB_SOURCES="$TB/tb_pkg.sv $TB/tb_phy.sv $TB/tb_sram.sv $TB/tb_bridge.sv $TB/tb_player.sv $TB/tb_top.sv"
# Testbench code is checked for errors only; the lint rules bind the RTL.
WAIVE="-Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY -Wno-ZERODLY -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD"
DEFINES="+define+EHXPLLL_LOCK_NS=5000"
if [ $VARIANT = card ]; then
  DESIGN="$TB/card_model.sv"
  DEFINES="$DEFINES +define+TB_CARD_MODEL +define+TB_DUT=card_model"
  OBJ=$BUILD/obj_card
else
  if [ ! -f "$ROOT/rtl/feed_top.v" ]; then
    echo "rtl/feed_top.v does not exist"
    echo "0 passed, 1 failed"
    exit 1
  fi
  DESIGN="$(ls "$ROOT"/rtl/*.v "$ROOT"/rtl/*/*.v) $(ls "$ROOT"/tb/prims/*.v)"
  OBJ=$BUILD/obj_rtl
fi
COVER=""
if [ $COVERAGE = 1 ]; then
  COVER="--coverage-line"
  OBJ=${OBJ}_coverage
fi

echo "building $OBJ"
if ! verilator --binary --timing --timescale 1ns/1ps -O3 --build-jobs "$JOBS" $COVER $WAIVE $DEFINES \
     -I"$TB" -I"$ROOT/rtl/common" --top-module tb_top --Mdir "$OBJ" -o tb_top \
     $TB_SOURCES $DESIGN > "$OBJ.log" 2>&1; then
  grep -E '%Error' "$OBJ.log" | head -20
  echo "verilator build failed, see $OBJ.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# ============================================================================
# Runs
# ============================================================================
run_case() {
  # name, case, plusargs
  local name=$1 case=$2 args=$3 dir=$BUILD/runs/$1
  rm -rf "$dir"
  mkdir -p "$dir"
  # every run discards one register answer, so the retry and the
  # execute-once rule are exercised
  ( cd "$dir" && timeout "$TIMEOUT" "$OBJ/tb_top" +case="$BUILD/cases/$case" +out="$dir" +drop_response=4 $args $EXTRA \
      > "$dir/sim.log" 2>&1 )
  echo $? > "$dir/sim.status"
  if [ -f "$dir/capture.txt" ]; then
    "$REFMODEL" compare "$BUILD/cases/$case" "$dir" > "$dir/compare.log" 2>&1
    echo $? > "$dir/compare.status"
  else
    echo "no capture.txt" > "$dir/compare.log"
    echo 1 > "$dir/compare.status"
  fi
}
export -f run_case
export BUILD OBJ TIMEOUT EXTRA REFMODEL

JOB_LIST=$BUILD/jobs.txt
: > "$JOB_LIST"
for c in $CASE_LIST; do
  case " $GEN_FAIL " in *" $c "*) continue ;; esac
  echo "$c|$c|" >> "$JOB_LIST"
done
if [ $SELFTEST = 1 ]; then
  for p in "${SELFTEST_PLANTS[@]}"; do
    IFS='|' read -r c args cat <<< "$p"
    name="plant_$(echo "$args" | sed 's/[^a-z_0-9]\+/_/g; s/^_//; s/_$//')"
    echo "$name|$c|$args" >> "$JOB_LIST"
  done
fi
tr '\n' '\0' < "$JOB_LIST" | xargs -0 -P "$JOBS" -I{} bash -c 'IFS="|" read -r n c a <<< "{}"; run_case "$n" "$c" "$a"'

# ============================================================================
# Results
# ============================================================================
verdict() {
  # name; prints a line and returns 0 when the run passed
  local dir=$BUILD/runs/$1 status compare result
  status=$(cat "$dir/sim.status" 2>/dev/null || echo 99)
  compare=$(cat "$dir/compare.status" 2>/dev/null || echo 99)
  result=$(grep -o 'TB RESULT [A-Z]*' "$dir/sim.log" 2>/dev/null | tail -1)
  local categories other_compare
  categories=$(awk '/^checks:/ && $(NF-1) != 0 {print $2}' "$dir/sim.log" 2>/dev/null | sort | tr '\n' ' ' | sed 's/ $//')
  other_compare=$(awk '/^lane / {lanes++} / other than latency$/ {sum += $3} END {print (lanes == 16) ? sum + 0 : "unreadable"}' "$dir/compare.log" 2>/dev/null)
  RUN_SUMMARY="sim exit $status, ${result:-no TB RESULT line}, compare $(tail -1 "$dir/compare.log" 2>/dev/null), failed checks: ${categories:-none}; compare failures other than latency: $other_compare"
  [ "$status" = 0 ] && [ "$result" = "TB RESULT PASS" ] && [ "$compare" = 0 ]
}

for c in $GEN_FAIL; do
  echo "FAIL $c: scenario could not be generated"
  FAILED=$((FAILED + 1))
done

while IFS='|' read -r name c args; do
  if [[ $name == plant_* ]]; then
    want=$(printf '%s\n' "${SELFTEST_PLANTS[@]}" | awk -F'|' -v c="$c" -v a="$args" '$1==c && $2==a {print $3}')
    verdict "$name"
    dir=$BUILD/runs/$name
    if [ "$want" = compare ]; then
      caught=0
      [ "$(cat "$dir/compare.status" 2>/dev/null)" = 1 ] && caught=1
    else
      caught=$(grep -cE "^checks: $want +[0-9]+ passed +[1-9][0-9]* failed" "$dir/sim.log")
    fi
    if [ "$caught" -ge 1 ]; then
      echo "PASS $name: planted fault caught by the $want check"
      PASSED=$((PASSED + 1))
    else
      echo "FAIL $name: planted fault not caught by the $want check ($RUN_SUMMARY)"
      FAILED=$((FAILED + 1))
    fi
  else
    if verdict "$name"; then
      echo "PASS $name: $RUN_SUMMARY"
      PASSED=$((PASSED + 1))
    else
      echo "FAIL $name: $RUN_SUMMARY"
      grep -m 5 '^FAIL' "$BUILD/runs/$name/sim.log" | sed 's/^/    /'
      grep -m 5 -i 'fail' "$BUILD/runs/$name/compare.log" | sed 's/^/    /'
      FAILED=$((FAILED + 1))
    fi
  fi
done < "$JOB_LIST"

# ============================================================================
# Line coverage
# ============================================================================
if [ $COVERAGE = 1 ]; then
  # Every run listed must leave its own data, so a crash or a time-out
  # fails the report instead of lowering the count of lines.
  DATS=$(cut -d'|' -f1 "$JOB_LIST" | sed "s|.*|$BUILD/runs/&/coverage.dat|")
  if "$ROOT/tb/top/coverage_report.py" --prefix "${COVERAGE_PREFIX:-rtl/}" --info "$BUILD/coverage.info" \
       $DATS > "$BUILD/coverage.txt" 2>&1; then
    PASSED=$((PASSED + 1))
  else
    FAILED=$((FAILED + 1))
  fi
  grep '^coverage:' "$BUILD/coverage.txt"
  echo "line coverage table in $BUILD/coverage.txt"
fi

echo "$PASSED passed, $FAILED failed"
[ $FAILED -eq 0 ]
