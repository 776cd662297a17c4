#!/usr/bin/env bash
# ============================================================================
# run_netlist.sh  Top-level smoke test on the synthesized netlist
# ============================================================================
set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD=${NETLIST_BUILD:-$ROOT/build/netlist}
PRIMS=${NETLIST_PRIMS:-$ROOT/tb/prims}
CASE=gap_single
JOBS=$(nproc)
TIMEOUT=3600
JSON=""

while [ $# -gt 0 ]; do
  case "$1" in
    --case)    CASE=$2; shift ;;
    --jobs)    JOBS=$2; shift ;;
    --timeout) TIMEOUT=$2; shift ;;
    -*)        echo "run_netlist.sh: unknown option $1"; echo "0 passed, 1 failed"; exit 2 ;;
    *)         JSON=$1 ;;
  esac
  shift
done

stop() {
  [ -n "${RTL_PID:-}" ] && kill -- -"$RTL_PID" 2> /dev/null
  echo "FAIL netlist $CASE: $1"
  echo "0 passed, 1 failed"
  exit 1
}

[ -n "$JSON" ] || stop "no netlist given (usage: run_netlist.sh [--case NAME] FEED_TOP_JSON)"
[ -f "$JSON" ] || stop "netlist $JSON does not exist"
JSON=$(cd "$(dirname "$JSON")" && pwd)/$(basename "$JSON")
[ -f "$ROOT/tests/cases/$CASE.scn" ] || stop "no tests/cases/$CASE.scn"
for tool in yosys yosys-config verilator timeout; do
  command -v $tool > /dev/null || stop "$tool is not installed"
done
CELLS=$(yosys-config --datdir)/lattice
for file in common_sim.vh ccu2c_sim.vh; do
  [ -f "$CELLS/$file" ] || stop "no $CELLS/$file"
done

rm -rf "$BUILD/run_$CASE"
mkdir -p "$BUILD/run_$CASE"
START=$(date +%s)

# ============================================================================
# RTL reference run
# ============================================================================
# Runs beside the netlist build, in its own process group so that a failure
# can stop it. Its capture is the reference when the RTL fails the scenario.
TBTOP_BUILD=$BUILD/rtl setsid "$ROOT/tb/top/run_verilator.sh" --jobs "$JOBS" --timeout "$TIMEOUT" "$CASE" \
    > "$BUILD/rtl.log" 2>&1 &
RTL_PID=$!

# ============================================================================
# Netlist as Verilog
# ============================================================================
# Synthesis can leave the name of the time register on a net without a
# driver, so the probe names are given to the flops found by structure: the
# one that loads each bit of time_next on sys_clk. Only names are added.
# The same pass lists the distinct settings of every cell that tb/prims
# models, and so the types that need a model.
echo "naming the probe nets"
python3 - "$JSON" "$BUILD/feed_top_probes.json" "$BUILD/netlist_cells.txt" << 'EOF' ||
import collections, json, sys

design = json.load(open(sys.argv[1]))
top = design["modules"]["feed_top"]
names = top["netnames"]
for name in ("core.sys_clk", "core.timebase.time_next"):
    if name not in names:
        sys.exit(f"no net {name}")
clock = names["core.sys_clk"]["bits"][0]

flops = {}
for cell in top["cells"].values():
    pins = cell["connections"]
    if cell["type"] == "TRELLIS_FF" and pins["CLK"] == [clock]:
        flops.setdefault(pins["DI"][0], []).append(pins["Q"][0])
time = []
for index, bit in enumerate(names["core.timebase.time_next"]["bits"][:32]):
    if len(flops.get(bit, [])) != 1:
        sys.exit(f"{len(flops.get(bit, []))} flops load time_next[{index}]")
    time.append(flops[bit][0])

names["netlist_sys_clk"] = {"hide_name": 0, "bits": [clock], "attributes": {}}
names["netlist_card_time_ns"] = {"hide_name": 0, "bits": time, "attributes": {}}
json.dump(design, open(sys.argv[2], "w"))

# Settings per cell type. Integers are stored as 32 binary digits, and the
# INITVAL rows are summed up as zero or not.
def value(text):
    if len(text) == 32 and set(text) <= set("01"):
        return str(int(text, 2))
    return text.rstrip()

# Internal cells ($scopeinfo) hold no logic and are not written out.
library = {"LUT4", "TRELLIS_FF", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_IO"}
settings = collections.Counter()
for cell in top["cells"].values():
    if cell["type"] in library or cell["type"].startswith("$"):
        continue
    parameters = cell.get("parameters", {})
    shown = [f"{key}={value(text)}" for key, text in sorted(parameters.items())
             if not key.startswith("INITVAL_")]
    rows = [text for key, text in parameters.items() if key.startswith("INITVAL_")]
    if rows:
        shown.append("INITVAL=" + ("zero" if all(set(text) <= {"0"} for text in rows) else "set"))
    settings[(cell["type"], " ".join(shown))] += 1
with open(sys.argv[3], "w") as handle:
    for (kind, shown), count in sorted(settings.items()):
        handle.write(f"{kind:<14} {count:>4}  {shown or '(no parameters)'}\n")
EOF
  stop "the netlist could not be read, or the probe nets were not found in it"
echo "cells modelled by tb/prims and their distinct settings"
sed 's/^/    /' "$BUILD/netlist_cells.txt"

# The I/O cells go back to the IB, OB and BB they were mapped from, because
# Verilator cannot build TRELLIS_IO, which drives input pads with z. One map
# per direction keeps each pad's port direction, and opt_clean then joins
# the pads to the ports, so no assign runs the wrong way.
cat > "$BUILD/netlist.ys" << EOF
read_json $BUILD/feed_top_probes.json
design -save netlist

design -reset
read_verilog <<EOT
(* techmap_celltype = "TRELLIS_IO" *)
module pad_input (input B, input I, input T, output O);
    parameter DIR = "INPUT";
    wire _TECHMAP_FAIL_ = DIR != "INPUT";
    IB _TECHMAP_REPLACE_ (.I(B), .O(O));
endmodule

(* techmap_celltype = "TRELLIS_IO" *)
module pad_output (output B, input I, input T, output O);
    parameter DIR = "INPUT";
    wire _TECHMAP_FAIL_ = DIR != "OUTPUT";
    OB _TECHMAP_REPLACE_ (.I(I), .O(B));
endmodule

(* techmap_celltype = "TRELLIS_IO" *)
module pad_bidir (inout B, input I, input T, output O);
    parameter DIR = "INPUT";
    wire _TECHMAP_FAIL_ = DIR != "BIDIR";
    BB _TECHMAP_REPLACE_ (.I(I), .T(T), .O(O), .B(B));
endmodule
EOT
design -stash pads

design -load netlist
techmap -map %pads t:TRELLIS_IO
select -assert-none t:TRELLIS_IO
opt_clean
stat
write_verilog -noattr $BUILD/feed_top_netlist.v
EOF
echo "writing $BUILD/feed_top_netlist.v"
yosys -q -l "$BUILD/netlist_yosys.log" -s "$BUILD/netlist.ys" > /dev/null 2>&1 ||
  stop "yosys could not write the netlist, see $BUILD/netlist_yosys.log"

# ============================================================================
# Scenario
# ============================================================================
REFMODEL=$BUILD/refmodel/refmodel
make -s -C "$ROOT/refmodel" BUILD="$BUILD/refmodel" all > "$BUILD/refmodel_build.log" 2>&1 ||
  stop "refmodel build failed, see $BUILD/refmodel_build.log"
"$REFMODEL" gen "$ROOT/tests/cases/$CASE.scn" "$BUILD/cases/$CASE" > "$BUILD/cases_$CASE.log" 2>&1 ||
  stop "refmodel gen failed, see $BUILD/cases_$CASE.log"

# ============================================================================
# Build
# ============================================================================
# LUT4, TRELLIS_FF, CCU2C and TRELLIS_DPR16X4 come from the Yosys library,
# read without its techmap wrappers (NO_INCLUDES). The Yosys DP16KD is a
# blackbox, so it and the other primitives come from tb/prims.
TB="$ROOT/tb/top"
TB_SOURCES="$TB/tb_pkg.sv $TB/tb_phy.sv $TB/tb_sram.sv $TB/tb_bridge.sv $TB/tb_player.sv $TB/tb_top.sv"
LIBRARY="$CELLS/common_sim.vh $CELLS/ccu2c_sim.vh"
# IB, OB and BB replace TRELLIS_IO, and every other type is in the list.
PRIM_SOURCES=""
for cell in IB OB BB $(awk '{print $1}' "$BUILD/netlist_cells.txt" | sort -u); do
  [ -f "$PRIMS/$cell.v" ] || stop "the netlist uses $cell, and there is no model $PRIMS/$cell.v"
  PRIM_SOURCES="$PRIM_SOURCES $PRIMS/$cell.v"
done
WAIVE="-Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY -Wno-ZERODLY -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD -Wno-SPECIFYIGN"
DEFINES="+define+EHXPLLL_LOCK_NS=5000 +define+TB_NETLIST +define+NO_INCLUDES"
OBJ=$BUILD/obj_netlist

# The generated C++ is compiled without optimization, which saves more
# build time than the run loses.
echo "building $OBJ"
rm -rf "$OBJ"
verilator --binary --timing --timescale 1ns/1ps -O3 --build-jobs "$JOBS" $WAIVE $DEFINES \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    -I"$TB" --top-module tb_top --Mdir "$OBJ" -o tb_top \
    $TB_SOURCES "$BUILD/feed_top_netlist.v" $LIBRARY $PRIM_SOURCES > "$OBJ.log" 2>&1
if [ $? -ne 0 ]; then
  grep -E '%Error' "$OBJ.log" | head -10
  stop "verilator build failed, see $OBJ.log"
fi
BUILT=$(date +%s)

# ============================================================================
# Netlist run
# ============================================================================
DIR=$BUILD/run_$CASE
echo "running $CASE on the netlist"
( cd "$DIR" && timeout "$TIMEOUT" "$OBJ/tb_top" +case="$BUILD/cases/$CASE" +out="$DIR" +drop_response=4 \
    > "$DIR/sim.log" 2>&1 )
STATUS=$?
[ $STATUS = 124 ] && stop "netlist run timed out after $TIMEOUT s"
COMPARE=1
if [ -f "$DIR/capture.txt" ]; then
  "$REFMODEL" compare "$BUILD/cases/$CASE" "$DIR" > "$DIR/compare.log" 2>&1
  COMPARE=$?
else
  echo "no capture.txt" > "$DIR/compare.log"
fi
RESULT=$(grep -o 'TB RESULT [A-Z]*' "$DIR/sim.log" | tail -1)
FINISHED=$(date +%s)
echo "netlist: sim exit $STATUS, ${RESULT:-no TB RESULT line}, compare $(tail -1 "$DIR/compare.log")"
echo "netlist: build $((BUILT - START)) s, run $((FINISHED - BUILT)) s"

wait $RTL_PID
RTL_PID=""
REF=$BUILD/rtl/runs/$CASE
echo "rtl:     $(grep -E "^(PASS|FAIL) $CASE" "$BUILD/rtl.log" | head -1)"

# ============================================================================
# Verdict
# ============================================================================
# The netlist passes outright, or else gives exactly what the RTL gives:
# the same inputs, capture, compare report and check tally.
if [ $STATUS = 0 ] && [ "$RESULT" = "TB RESULT PASS" ] && [ $COMPARE = 0 ]; then
  echo "PASS netlist $CASE: TB RESULT PASS and compare passed"
  echo "1 passed, 0 failed"
  exit 0
fi

grep -qE "^PASS $CASE" "$BUILD/rtl.log" && stop "the RTL passes $CASE and the netlist does not"
[ -f "$REF/capture.txt" ] || stop "the RTL run left no capture, see $BUILD/rtl.log"
diff -r -q "$BUILD/cases/$CASE" "$BUILD/rtl/cases/$CASE" > /dev/null || stop "the RTL run had other inputs"
SAME=1
diff "$REF/capture.txt" "$DIR/capture.txt" > "$DIR/capture.diff" || SAME=0
diff "$REF/compare.log" "$DIR/compare.log" > "$DIR/compare.diff" || SAME=0
# The execute-once check has no netlist probe, so only the failed count of
# the register checks is compared.
tally() { grep -E '^(checks|TB RESULT)' "$1" | sed -E 's/^(checks: register +)[0-9]+/\1-/'; }
diff <(tally "$REF/sim.log") <(tally "$DIR/sim.log") > "$DIR/checks.diff" || SAME=0
if [ $SAME = 1 ]; then
  echo "PASS netlist $CASE: the RTL fails $CASE, and the netlist gives the same capture, compare and checks"
  echo "1 passed, 0 failed"
  exit 0
fi
head -5 "$DIR/capture.diff" | sed 's/^/    /'
head -5 "$DIR/checks.diff" | sed 's/^/    /'
stop "the netlist differs from the RTL, see $DIR/*.diff"
