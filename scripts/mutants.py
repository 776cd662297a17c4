#!/usr/bin/env python3
# ============================================================================
# mutants.py  Planted-bug draw and check
# ============================================================================
"""Usage:
  mutants.py draw --seed N --count K --check TARGET FILE...   print new rows
  mutants.py run [--table T] [--only ID...] [--timeout S]     plant and check

A row names a file, the text of the line that the fault goes into, the
operator and the make target that must fail on the planted copy. The line is
found by its text, so the fault follows the line when it moves.

Each check named by the rows first runs on an unplanted copy of the tree, and
a row counts as caught only if its check passed there and fails on its copy.
"""

import argparse
import os
import random
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = os.path.join(ROOT, "tests", "mutants.tsv")
KNOWN_MISSES = os.path.join(ROOT, "scripts", "known_misses.py")
COLUMNS = ["id", "file", "operator", "check", "line"]
SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed")


def swap_first(pattern, replacement):
    def apply(text):
        match = re.search(pattern, text)
        if not match:
            return None
        return text[:match.start()] + match.expand(replacement) + text[match.end():]
    return apply


def increment_constant(text):
    match = re.search(r"(\d+)'d(\d+)", text)
    if not match:
        return None
    value = int(match.group(2)) + 1
    return text[:match.start()] + f"{match.group(1)}'d{value}" + text[match.end():]


def invert_condition(text):
    match = re.search(r"\bif \((.*)\)", text)
    if not match:
        return None
    return text[:match.start()] + f"if (!({match.group(1)}))" + text[match.end():]


def halve_frequency(text):
    match = re.search(r"FREQUENCY (PORT|NET) (\"[^\"]+\") ([0-9.]+) MHZ", text)
    if not match:
        return None
    value = float(match.group(3)) / 2
    return (text[:match.start()] +
            f"FREQUENCY {match.group(1)} {match.group(2)} {value:g} MHZ" +
            text[match.end():])


def flip_bit(text):
    match = re.search(r"1'b([01])", text)
    if not match:
        return None
    flipped = "1" if match.group(1) == "0" else "0"
    return text[:match.start()] + f"1'b{flipped}" + text[match.end():]


# Fixed list of fault operators.
OPERATORS = {
    "cond-invert": invert_condition,
    "eq-ne": swap_first(r"==", "!="),
    "ne-eq": swap_first(r"!=", "=="),
    "and-or": swap_first(r"&&", "||"),
    "or-and": swap_first(r"\|\|", "&&"),
    "add-sub": swap_first(r" \+ ", " - "),
    "const-inc": increment_constant,
    "bit-flip": flip_bit,
    "lpf-iotype": swap_first(r"IO_TYPE=LVDS", "IO_TYPE=LVCMOS25"),
    "lpf-site": swap_first(r"SITE \"[A-Z]+[0-9]+\"", "SITE \"AG1\""),
    "lpf-freq": halve_frequency,
}


RTL_OPERATORS = ["cond-invert", "eq-ne", "ne-eq", "and-or", "or-and",
                 "add-sub", "const-inc", "bit-flip"]
LPF_OPERATORS = ["lpf-iotype", "lpf-site", "lpf-freq"]


def read_table(path):
    rows = []
    if not os.path.exists(path):
        return rows
    with open(path) as handle:
        for number, raw in enumerate(handle, start=1):
            if raw.startswith("#") or not raw.strip():
                continue
            fields = raw.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                sys.exit(f"mutants.py: {path}:{number}: expected {len(COLUMNS)} columns")
            rows.append(dict(zip(COLUMNS, fields)))
    return rows


def draw(args):
    rows = read_table(TABLE)
    taken = {(row["file"], row["line"]) for row in rows}
    next_id = 1 + max([int(row["id"][1:]) for row in rows] or [0])
    generator = random.Random(args.seed)
    candidates = []
    for path in args.files:
        operators = LPF_OPERATORS if path.endswith(".lpf") else RTL_OPERATORS
        with open(os.path.join(ROOT, path)) as handle:
            lines = handle.read().splitlines()
        for text in lines:
            stripped = text.strip()
            if not stripped or stripped.startswith(("//", "#", "/*", "*")):
                continue
            if lines.count(text) != 1 or (path, stripped) in taken:
                continue
            for name in operators:
                if OPERATORS[name](text) is not None:
                    candidates.append((path, stripped, name))
    generator.shuffle(candidates)
    chosen = []
    for path, stripped, name in candidates:
        if len(chosen) == args.count:
            break
        if any(path == c[0] and stripped == c[1] for c in chosen):
            continue
        chosen.append((path, stripped, name))
    for path, stripped, name in chosen:
        print("\t".join([f"M{next_id}", path, name, args.check, stripped]))
        next_id += 1


def plant(row, tree):
    path = os.path.join(tree, row["file"])
    with open(path) as handle:
        lines = handle.read().split("\n")
    hits = [index for index, text in enumerate(lines) if text.strip() == row["line"]]
    if len(hits) != 1:
        return f"line found {len(hits)} times"
    mutated = OPERATORS[row["operator"]](lines[hits[0]])
    if mutated is None or mutated == lines[hits[0]]:
        return "operator does not apply"
    lines[hits[0]] = mutated
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return None


def copy_tree(files, tree):
    shutil.rmtree(tree, ignore_errors=True)
    for name in files:
        source = os.path.join(ROOT, name)
        if os.path.isfile(source):
            target = os.path.join(tree, name)
            os.makedirs(os.path.dirname(target), exist_ok=True)
            shutil.copy2(source, target)


# A check passes on exit 0 with every summary line at 0 failed, or when each
# of its FAIL lines is a known miss listed under its own target. The same
# rule judges the unplanted tree and every planted copy.
def run_check(tree, check, timeout):
    log = os.path.join(tree, "check.log")

    # GNU timeout signals its whole process group, so no Verilator or
    # compiler child of make outlives a time-out.
    try:
        with open(log, "w") as handle:
            process = subprocess.run(
                ["timeout", "-k", "10", str(timeout),
                 "make", "-C", tree, check, f"BUILD={tree}/build"],
                stdout=handle, stderr=subprocess.STDOUT)
    except OSError as error:
        return False, f"make did not start ({error})"
    if process.returncode in (124, 137):
        return False, f"time-out after {timeout} s"

    with open(log, errors="replace") as handle:
        summaries = [SUMMARY.match(line) for line in handle.read().splitlines()]
    summaries = [match for match in summaries if match]
    if not summaries:
        return False, f"exit {process.returncode}, no summary line"
    last = summaries[-1].group(0)
    clean = all(match.group(2) == "0" for match in summaries)
    if process.returncode == 0 and clean and int(summaries[-1].group(1)) > 0:
        return True, last

    known = subprocess.run([sys.executable, KNOWN_MISSES, check, log],
                           capture_output=True, text=True)
    if known.returncode == 0:
        misses = sorted(set(re.findall(r"known miss (K\d+):", known.stdout)))
        return True, f"{last}, every failure a listed known miss ({', '.join(misses)})"
    unlisted = re.search(r"not a known miss: (.*)", known.stdout)
    detail = f", first unlisted: {unlisted.group(1)[:90]}" if unlisted else ""
    return False, f"exit {process.returncode}, {last}{detail}"


def run(args):
    rows = read_table(args.table)
    if args.only:
        rows = [row for row in rows if row["id"] in args.only]
    if not rows:
        print("mutants.py: no rows to run")
        print("0 passed, 1 failed")
        return 1
    build = os.path.realpath(os.environ.get("BUILD", os.path.join(ROOT, "build")))
    files = subprocess.run(["git", "ls-files"], cwd=ROOT, capture_output=True,
                           text=True, check=True).stdout.split()

    # Checks on the unplanted tree
    baseline = {}
    for check in dict.fromkeys(row["check"] for row in rows):
        tree = os.path.join(build, "mutants", "tree", check)
        copy_tree(files, tree)
        ok, detail = run_check(tree, check, args.timeout)
        baseline[check] = ok
        if ok:
            print(f"{check} on the unplanted tree: {detail}")
        else:
            print(f"FAIL {check} does not pass on the unplanted tree ({detail})")

    # Planted copies
    passed = failed = 0
    for row in rows:
        name = f"{row['id']} {row['operator']} {row['file']}"
        if not baseline[row["check"]]:
            print(f"{name}: not counted, {row['check']} fails on the unplanted tree")
            failed += 1
            continue
        tree = os.path.join(build, "mutants", row["id"])
        copy_tree(files, tree)
        problem = plant(row, tree)
        if problem:
            print(f"{row['id']} {row['file']}: not planted ({problem})")
            failed += 1
            continue
        ok, detail = run_check(tree, row["check"], args.timeout)
        if not ok:
            print(f"{name}: caught by {row['check']} ({detail})")
            passed += 1
        else:
            print(f"{name}: SURVIVED {row['check']} ({detail})")
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    draw_parser = commands.add_parser("draw")
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--count", type=int, default=1)
    draw_parser.add_argument("--check", required=True)
    draw_parser.add_argument("files", nargs="+")
    run_parser = commands.add_parser("run")
    run_parser.add_argument("--table", default=TABLE)
    run_parser.add_argument("--only", nargs="*")
    run_parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    if args.command == "draw":
        draw(args)
        return 0
    return run(args)


if __name__ == "__main__":
    sys.exit(main())
