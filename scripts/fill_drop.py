#!/usr/bin/env python3
"""Static drop with the fill's bound: the release's drop on each supply, scaled by the power that
the bound's run gives against the release's.

Fill carries no current and touches no supply, so the grid is the release's, and a static drop is
linear in the currents, which follow the power at one corner and workload."""

import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("release", help="report.json of the level's sign-off run")
    parser.add_argument("bound", help="report.json of the run with the fill grounded")
    args = parser.parse_args()
    release, bound = (json.load(open(path)) for path in (args.release, args.bound))
    try:
        items = release["checks"]["ir"]["items"]
        power = release["figures"]["power_mw"], bound["figures"]["power_mw"]
    except KeyError as missing:
        sys.exit(f"FILL DROP FAIL: no {missing} in the reports")
    if not items or power[0] <= 0:
        sys.exit("FILL DROP FAIL: the release's run has no drop or no power")
    scale = power[1] / power[0]
    print(f"power {power[0]:.3f} mW in the release, {power[1]:.3f} mW with the fill's bound (x{scale:.4f})")
    status = "PASS"
    for item in items:
        found = re.match(r"([\d.]+) % \(at most ([\d.]+)\)", item["text"])
        if not found:
            sys.exit(f"FILL DROP FAIL: cannot read {item['name']}: {item['text']}")
        drop, limit = float(found[1]) * scale, float(found[2])
        verdict = "ok" if drop <= limit else "over"
        status = status if drop <= limit else "FAIL"
        print(f"  {item['name']}: {float(found[1]):.4f} % -> {drop:.4f} % (at most {limit}) {verdict}")
    print(f"FILL DROP {status}: {release['name']}")


if __name__ == "__main__":
    main()
