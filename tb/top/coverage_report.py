#!/usr/bin/env python3
# ============================================================================
# coverage_report.py  Line coverage of the RTL against its target
# ============================================================================
import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
KNOWN_RECORDS = ("TN:", "SF:", "DA:", "BRDA:", "BRF:", "BRH:", "LF:", "LH:",
                 "FN:", "FNDA:", "FNF:", "FNH:", "end_of_record")


def fail(message):
    print(f"coverage: {message}")
    print("0 passed, 1 failed")
    sys.exit(1)


def merge(data, info):
    if len(data) == 1 and data[0].endswith(".info"):
        return data[0]
    missing = [name for name in data if not os.path.isfile(name)]
    if missing:
        fail(f"no coverage data in {missing[0]}")
    try:
        result = subprocess.run(["verilator_coverage", "--write-info", info] + data,
                                capture_output=True, text=True)
    except FileNotFoundError:
        fail("verilator_coverage is not installed")
    if result.returncode != 0 or not os.path.isfile(info):
        fail(f"verilator_coverage failed: {result.stderr.strip()[:200]}")
    return info


def read_info(info, root, prefix):
    # A line counts as covered when any of its points was hit.
    hits = {}
    source = None
    if not os.path.isfile(info):
        fail(f"no coverage data in {info}")
    with open(info) as handle:
        for number, text in enumerate(handle, 1):
            text = text.strip()
            if not text:
                continue
            if not text.startswith(KNOWN_RECORDS):
                fail(f"{info} line {number} not understood: {text[:60]}")
            if text.startswith("SF:"):
                path = os.path.normpath(text[3:])
                source = os.path.relpath(path, root) if os.path.isabs(path) else path
            elif text.startswith("DA:") and source and source.startswith(prefix):
                fields = text[3:].split(",")
                if len(fields) < 2 or not fields[0].isdigit() or not fields[1].isdigit():
                    fail(f"{info} line {number} not understood: {text[:60]}")
                lines = hits.setdefault(source, {})
                line = int(fields[0])
                lines[line] = lines.get(line, False) or int(fields[1]) > 0
    return hits


def rtl_sources(root, prefix):
    found = []
    for folder, _, names in os.walk(os.path.join(root, prefix)):
        for name in names:
            if name.endswith((".v", ".sv")):
                found.append(os.path.relpath(os.path.join(folder, name), root))
    return sorted(found)


def procedural(path):
    # Verilator places line points only in procedural code, so a purely
    # structural file (instances and assigns) has none.
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    return re.search(r"\b(always|always_ff|always_comb|initial|function|task)\b", text) is not None


def main():
    parser = argparse.ArgumentParser(description="Line coverage per RTL file from Verilator coverage data")
    parser.add_argument("data", nargs="+", help="coverage.dat files, or one merged .info file")
    parser.add_argument("--info", default="coverage.info", help="merged lcov file to write")
    parser.add_argument("--root", default=ROOT, help="repository root")
    parser.add_argument("--prefix", default="rtl/", help="folder of the files reported")
    parser.add_argument("--target", type=float, default=90.0, help="total line coverage required, percent")
    args = parser.parse_args()

    info = merge(args.data, args.info)
    hits = read_info(info, args.root, args.prefix)
    if not hits:
        fail(f"no line under {args.prefix} in {info}")

    # Table
    print(f"{'File':<36} {'Lines':>6} {'Hit':>6} {'Cover':>7}")
    total = covered = 0
    for name in sorted(hits):
        lines = len(hits[name])
        hit = sum(hits[name].values())
        total += lines
        covered += hit
        mark = "  below" if 100.0 * hit < args.target * lines else ""
        print(f"{name[len(args.prefix):]:<36} {lines:>6} {hit:>6} {100.0 * hit / lines:>6.1f}%{mark}")

    # Files without points
    unbuilt = []
    structural = []
    for name in rtl_sources(args.root, args.prefix):
        if name in hits:
            continue
        if procedural(os.path.join(args.root, name)):
            unbuilt.append(name)
            print(f"{name[len(args.prefix):]:<36} {'-':>6} {'-':>6} {'-':>7}  not built")
        else:
            structural.append(os.path.basename(name))

    percent = 100.0 * covered / total
    verdict = "met" if percent >= args.target and not unbuilt else "NOT MET"
    print(f"{'total':<36} {total:>6} {covered:>6} {percent:>6.1f}%")
    if structural:
        print(f"coverage: no line points in the structural files {', '.join(structural)}")
    print(f"coverage: {percent:.1f}% of {total} RTL lines against the {args.target:.0f}% target, {verdict}")
    if unbuilt:
        print(f"coverage: {len(unbuilt)} RTL files with procedural code have no coverage points")
    passed = verdict == "met"
    print(f"{int(passed)} passed, {int(not passed)} failed")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
