#!/usr/bin/env python3
# ============================================================================
# report.py  Summaries of synthesis, packing and routing logs
# ============================================================================
"""Usage: report.py synth|pack|pnr LOG...

Prints the figures that the run records quote and exits 1 when a log is
missing, has no section that the summary needs, or reports a failing
clock, a hold violation or a clock whose constraint is below its required
frequency. A usage error exits 2.
"""

import re
import sys

# Required frequency of every clock that the routed design reports
TARGETS_MHZ = {
    "sys_clk":      125.0,
    "decode_clk":   93.75,
    "link_clk":     150.0,
    "link_eclk":    300.0,
    "link_pll_clk": 300.0,
    "return_clk":   150.0,
    "rx_clk[0]":    125.0,
    "rx_clk[1]":    125.0,
    "rx_clk[2]":    125.0,
    "rx_clk[3]":    125.0,
    "rx_clk[4]":    125.0,
    "rx_clk[5]":    125.0,
}

# Net names under which nextpnr may report each clock. Global promotion adds
# a "$glbnet$" prefix, the edge clock is split per bank ("$eclk2_0"), and a
# net can keep the name of any level it passes.
CLOCK_NETS = [
    ("sys_clk",      r"sys_clk"),
    ("decode_clk",   r"decode_clk"),
    ("link_clk",     r"link_clk"),
    ("link_eclk",    r"link_eclk|link_tx_io\.eclk"),
    ("link_pll_clk", r"link_pll_clk|link_tx_io\.sequence_clk"),
    ("return_clk",   r"return_clk"),
] + [(f"rx_clk[{n}]", rf"rx_clk\[{n}\]|rgmii\[{n}\]\.receive\.rx_clk") for n in range(6)]


def fail(message):
    print(f"report.py: {message}")
    sys.exit(1)


def read(path):
    try:
        with open(path, "rb") as handle:
            return handle.read().decode("latin-1")
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def synth(path):
    text = read(path)
    if "End of script" not in text:
        fail(f"{path}: synthesis did not finish")
    counts = {}
    for cell in ["LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD", "EHXPLLL"]:
        found = re.findall(rf"^\s+(\d+)\s+{cell}\s*$", text, re.M)
        if not found:
            fail(f"{path}: no {cell} count")
        counts[cell] = int(found[-1])
    for cell, count in counts.items():
        print(f"synth {cell:16s} {count:8d}")


def pack(path):
    text = read(path)
    if "Device utilisation" not in text:
        fail(f"{path}: no device utilisation section")
    if "ERROR" in text:
        fail(f"{path}: packing reported an error")
    for cell in ["TRELLIS_IO", "DP16KD", "TRELLIS_FF", "TRELLIS_COMB", "TRELLIS_RAMW",
                 "EHXPLLL", "DCCA"]:
        match = re.findall(rf"{cell}:\s+(\d+)/\s*(\d+)\s+(\d+)%", text)
        if not match:
            fail(f"{path}: no {cell} line")
        used, total, percent = match[-1]
        print(f"pack  {cell:14s} {used:>7s} / {total:>6s}  {percent:>3s}%")


def clock_key(name):
    """The TARGETS_MHZ key of a reported clock net, or None."""
    net = re.sub(r"^\$glbnet\$", "", name)
    net = re.sub(r"\$TRELLIS_IO_IN$|\$eclk\d+_\d+$", "", net)
    for key, pattern in CLOCK_NETS:
        if re.fullmatch(rf"(?:.*\.)?(?:{pattern})", net):
            return key
    return None


def clock_target(name):
    key = clock_key(name)
    return TARGETS_MHZ[key] if key else None


FMAX_LINE = re.compile(r"^(?:Info|Warning|ERROR): Max frequency for clock\s+'([^']+)': "
                       r"([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)$", re.M)
RELATED_LINE = re.compile(r"^(?:Info|Warning|ERROR): Max frequency for\s+((?:pos|neg)edge \S+)\s+->\s+"
                          r"((?:pos|neg)edge \S+)\s*: ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)$", re.M)
HOLD_LINE = re.compile(r"^Info: (\d+) Hold/min time violations \(showing \d+ worst paths\):$", re.M)


def pnr_log(path):
    """Checks one routed log and returns its list of failures."""
    try:
        with open(path, "rb") as handle:
            text = handle.read().decode("latin-1")
    except OSError as error:
        return [f"cannot read the log: {error.strerror}"]
    if "Program finished normally" not in text:
        return ["nextpnr did not finish normally"]
    if "Info: Routing complete." not in text:
        return ["no routing section"]
    final = text[text.rfind("Info: Routing complete."):]

    # nextpnr prints the hold count after the path reports, and only when it
    # is not zero. Without the path reports the count is unknown.
    if "Critical path report for clock" not in final:
        return ["no critical path report after routing, so no hold figure"]
    holds = HOLD_LINE.findall(final)
    if not holds and "Hold/min time violation" in final:
        return ["hold violations reported in a form not parsed"]
    hold = int(holds[-1]) if holds else 0

    clocks = FMAX_LINE.findall(final)
    if not clocks:
        return ["no clock figures after routing"]

    failures = []
    seen = set()
    print(f"  {'clock':40s} {'Fmax MHz':>9s} {'constraint':>10s} {'required':>9s}  verdict")
    for name, fmax, verdict, constraint in clocks:
        required = clock_target(name)
        shown = f"{required:9.2f}" if required else f"{'none':>9s}"
        print(f"  {name:40s} {float(fmax):9.2f} {float(constraint):10.2f} {shown}  {verdict}")
        if required is None:
            failures.append(f"clock '{name}' has no required frequency")
            continue
        seen.add(clock_key(name))
        if float(constraint) < required - 0.005:
            failures.append(f"clock '{name}' constrained at {float(constraint):.2f} MHz, "
                            f"below the required {required:.2f} MHz")
        if verdict != "PASS":
            failures.append(f"clock '{name}' at {float(fmax):.2f} MHz misses {float(constraint):.2f} MHz")
    for key in TARGETS_MHZ:
        if key not in seen:
            failures.append(f"no Fmax line for clock {key}")

    for source, target, fmax, verdict, constraint in RELATED_LINE.findall(final):
        print(f"  {source + ' -> ' + target:40s} {float(fmax):9.2f} {float(constraint):10.2f} {'':9s}  {verdict}")
        if verdict != "PASS":
            failures.append(f"related clocks {source} -> {target} at {float(fmax):.2f} MHz "
                            f"miss {float(constraint):.2f} MHz")

    print(f"  {'hold violations':40s} {hold:9d}")
    if hold:
        failures.append(f"{hold} hold violations")
    return failures


def pnr(paths):
    failed = 0
    for path in paths:
        print(path)
        failures = pnr_log(path)
        for failure in failures:
            print(f"  FAIL {failure}")
        if failures:
            failed += 1
    print(f"{len(paths) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


def main():
    if len(sys.argv) < 3 or sys.argv[1] not in ("synth", "pack", "pnr"):
        print("usage: report.py synth|pack|pnr LOG...")
        sys.exit(2)
    kind, paths = sys.argv[1], sys.argv[2:]
    if kind == "synth":
        synth(paths[0])
    elif kind == "pack":
        pack(paths[0])
    else:
        pnr(paths)


if __name__ == "__main__":
    main()
