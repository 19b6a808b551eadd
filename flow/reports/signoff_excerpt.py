#!/usr/bin/env python3
"""Short excerpt of a sign-off report for a run record.

Usage: signoff_excerpt.py REPORT_JSON RUN COMMAND > runs/rNN_..._excerpt.txt

Prints the verdict, each check's status, and the items of the checks that are
not passed, in mode func. Fails if the report lacks a verdict or checks.
"""
import json
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    path, run, command = sys.argv[1:]
    with open(path) as handle:
        report = json.load(handle)
    if "verdict" not in report or not report.get("checks"):
        sys.exit(f"signoff_excerpt: {path} has no verdict or no checks")
    print(f"Excerpt of {path} (run {run}, {command}),")
    print("written by flow/reports/signoff_excerpt.py: the verdict, each check's status,")
    print("and the items in mode func of the checks that did not pass.")
    print()
    print("verdict:", report["verdict"])
    for name, check in report["checks"].items():
        print(f"{check['status']:6} {name}")
    print()
    for name, check in report["checks"].items():
        if check["status"] in ("pass", "n/a"):
            continue
        for item in check["items"]:
            if "/func/" in item["name"]:
                print(f"{name:10} {item['status']:5} {item['name']:24} {item['text'][:150]}")


if __name__ == "__main__":
    main()
