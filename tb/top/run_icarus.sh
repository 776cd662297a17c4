#!/usr/bin/env bash
# ============================================================================
# run_icarus.sh  Four-state run of the top-level testbench in Icarus
# ============================================================================
set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${TBTOP_BUILD:-$ROOT/build/tbtop}
VARIANT=rtl
STOP_US=30
TIMEOUT=3600
CASE=gap_single
LOCK_NS=2000
EXTRA=""
MIN_ENVELOPES=0

while [ $# -gt 0 ]; do
  case "$1" in
    --card-model) VARIANT=card ;;
    --stop-us)    STOP_US=$2; shift ;;
    --full)       STOP_US=0 ;;
    --timeout)    TIMEOUT=$2; shift ;;
    --plusargs)   EXTRA=$2; shift ;;
    --min-envelopes) MIN_ENVELOPES=$2; shift ;;
    -*)           echo "run_icarus.sh: unknown option $1"; echo "0 passed, 1 failed"; exit 2 ;;
    *)            CASE=$1 ;;
  esac
  shift
done

mkdir -p "$BUILD"
REFMODEL=$BUILD/refmodel/refmodel
if ! make -s -C "$ROOT/refmodel" BUILD="$BUILD/refmodel" all > "$BUILD/refmodel_build.log" 2>&1 ||
   ! "$REFMODEL" gen "$ROOT/tests/cases/$CASE.scn" "$BUILD/cases/$CASE" > "$BUILD/cases_$CASE.log" 2>&1; then
  echo "case $CASE could not be generated, see $BUILD/cases_$CASE.log"
  echo "0 passed, 1 failed"
  exit 1
fi

TB="$ROOT/tb/top"
SOURCES="$TB/tb_pkg.sv $TB/tb_phy.sv $TB/tb_sram.sv $TB/tb_bridge.sv $TB/tb_player.sv $TB/tb_top.sv"
DEFINES="-DEHXPLLL_LOCK_NS=$LOCK_NS"
if [ $VARIANT = card ]; then
  SOURCES="$SOURCES $TB/card_model.sv"
  DEFINES="$DEFINES -DTB_CARD_MODEL -DTB_DUT=card_model"
  NAME=icarus_card_$CASE
else
  if [ ! -f "$ROOT/rtl/feed_top.v" ]; then
    echo "rtl/feed_top.v does not exist"
    echo "0 passed, 1 failed"
    exit 1
  fi
  # tb_pkg.sv comes first, so its timescale also covers the RTL
  SOURCES="$SOURCES $(ls "$ROOT"/rtl/*.v "$ROOT"/rtl/*/*.v) $(ls "$ROOT"/tb/prims/*.v)"
  NAME=icarus_$CASE
fi

[ -n "$EXTRA" ] && NAME=${NAME}_$(echo "$EXTRA" | sed 's/[^a-z_0-9]\+/_/g; s/^_//; s/_$//')
DIR=$BUILD/runs/$NAME
rm -rf "$DIR"
mkdir -p "$DIR"
if ! iverilog -g2012 $DEFINES -I"$TB" -I"$ROOT/rtl/common" -s tb_top -o "$DIR/tb_top.vvp" $SOURCES \
     > "$DIR/build.log" 2>&1; then
  grep -iE 'error' "$DIR/build.log" | head -20
  echo "iverilog build failed, see $DIR/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

STOP=""
[ "$STOP_US" != 0 ] && STOP="+stop_ns=$((STOP_US * 1000))"
# outputs are checked from 1.5 us after the PLLs lock
XFROM=$((1000 + 320 + LOCK_NS + 1500))
( cd "$DIR" && timeout "$TIMEOUT" stdbuf -oL vvp -n "$DIR/tb_top.vvp" +case="$BUILD/cases/$CASE" +out="$DIR" \
    +xcheck +xcheck_from_ns=$XFROM $STOP $EXTRA > "$DIR/sim.log" 2>&1 )
STATUS=$?
COMPARE=0
if [ "$STOP_US" = 0 ]; then
  "$REFMODEL" compare "$BUILD/cases/$CASE" "$DIR" > "$DIR/compare.log" 2>&1
  COMPARE=$?
  tail -1 "$DIR/compare.log"
fi
grep -E '^(FAIL|checks:|xcheck:|tb:|sram:|bridge: [0-9]+ data)' "$DIR/sim.log" | head -40
RESULT=$(grep -o 'TB RESULT [A-Z]*' "$DIR/sim.log" | tail -1)

# A run cut short before the traffic would check the idle card only
ENVELOPES=$(sed -nE 's/^bridge: ([0-9]+) data and [0-9]+ event envelopes written.*/\1/p' "$DIR/sim.log" | tail -1)
if [ $STATUS = 0 ] && [ "$RESULT" = "TB RESULT PASS" ] && [ $COMPARE = 0 ] &&
   { [ -z "$ENVELOPES" ] || [ "$ENVELOPES" -lt "$MIN_ENVELOPES" ]; }; then
  echo "FAIL $NAME: ${ENVELOPES:-no count of} data envelopes, at least $MIN_ENVELOPES wanted, see $DIR/sim.log"
  echo "0 passed, 1 failed"
  exit 1
fi
if [ $STATUS = 0 ] && [ "$RESULT" = "TB RESULT PASS" ] && [ $COMPARE = 0 ]; then
  if [ "$STOP_US" = 0 ]; then echo "PASS $NAME: four-state run to the end, lanes compared"
  else echo "PASS $NAME: four-state run to $STOP_US us"; fi
  echo "1 passed, 0 failed"
  exit 0
fi
echo "FAIL $NAME: vvp exit $STATUS, ${RESULT:-no TB RESULT line}, compare exit $COMPARE, see $DIR/sim.log"
echo "0 passed, 1 failed"
exit 1
