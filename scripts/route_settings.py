#!/usr/bin/env python3
# ============================================================================
# route_settings.py  Add nextpnr settings to a netlist's top module
# ============================================================================
"""Usage: route_settings.py IN.json OUT.json NAME=VALUE...

nextpnr-ecp5 has no command-line option for the router2 cost settings, but
it reads a "settings" object from the top module of its input netlist.
"""

import json
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    source, target = sys.argv[1], sys.argv[2]
    pairs = []
    for word in sys.argv[3:]:
        name, equals, value = word.partition("=")
        if not equals or not name or not value:
            sys.exit(f"route_settings.py: expected NAME=VALUE, got {word}")
        pairs.append((name, value))

    with open(source) as handle:
        netlist = json.load(handle)
    tops = [module for module in netlist["modules"].values()
            if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        sys.exit(f"route_settings.py: {len(tops)} top modules in {source}")
    settings = tops[0].setdefault("settings", {})
    for name, value in pairs:
        settings[name] = value

    with open(target, "w") as handle:
        json.dump(netlist, handle)


if __name__ == "__main__":
    main()
