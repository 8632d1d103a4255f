#!/usr/bin/env python3
"""Judges a sign-off run for CI from its report.json."""

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="the run's --out folder")
    parser.add_argument("--checks", default="", help="checks that must have been judged, with commas between them")
    parser.add_argument("--early", action="store_true", help="an early run, whose early/ rows may stay open")
    args = parser.parse_args()

    report_path = args.folder / "report.json"
    if not report_path.is_file():
        sys.exit(f"ci: {report_path} was not written, so the run could not be judged")
    report = json.loads(report_path.read_text())
    checks = report["checks"]
    problems = []

    # PASS and PARTIAL pass. OPEN, FAIL and ERROR do not.
    if report["verdict"] not in ("PASS", "PARTIAL"):
        problems.append(f"verdict {report['verdict']}")

    for name in filter(None, args.checks.split(",")):
        if name not in checks:
            problems.append(f"{name} was not judged")

    # A pending row turns a failed check into an open one, and the verdict stays PARTIAL.
    for name, check in checks.items():
        missed = [item for item in check["items"] if item["status"] != "pass"]
        shown = "; ".join(f"{item['name']}: {item['text']}" for item in missed[:3])
        if check["status"] in ("pass", "n/a"):
            continue
        if check["status"] == "open" and args.early:
            print(f"ci: {name} is open under an early row, which an early run allows: {shown}")
            continue
        if check["status"] == "open":
            reasons = sorted({item["pending"] for item in missed if "pending" in item})
            problems.append(f"{name} fails under a pending row ({'; '.join(reasons)}): {shown}")
        else:
            problems.append(f"{name} {check['status']}: {shown}")

    if not any(check["status"] == "pass" for check in checks.values()):
        problems.append("no check passed")

    for problem in problems:
        print(f"ci: {report['name']}: {problem}")
    if problems:
        sys.exit(1)
    print(f"ci: {report['name']}: SIGNOFF {report['verdict']}, judged: {', '.join(checks)}")


if __name__ == "__main__":
    main()
