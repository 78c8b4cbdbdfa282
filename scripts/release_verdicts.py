#!/usr/bin/env python3
"""Verdicts of the release runs, against what each level may leave open"""

import argparse
import json
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder with one release run for each configuration")
    parser.add_argument("configs", nargs="+")
    parser.add_argument("--open-at-top", nargs="*", default=[],
                        help="checks whose open tool: rows fail a top's release run")
    args = parser.parse_args()

    # Read each run's report
    unexpected = 0
    for config in args.configs:
        path = pathlib.Path(args.folder) / config / "report.json"
        try:
            report = json.loads(path.read_text())
            checks = report["checks"]
            verdict = report["verdict"]
        except (OSError, ValueError, KeyError) as error:
            print(f"release: {config}: no readable report {path} ({error})")
            unexpected += 1
            continue
        if not report.get("release"):
            print(f"release: {config}: {path} is not a release run")
            unexpected += 1
            continue

        # Sort the checks by status
        by_status = {}
        for name, check in checks.items():
            by_status.setdefault(check.get("status"), []).append(name)
        failed = sorted(by_status.get("fail", []))
        unknown = sorted(name for status, names in by_status.items()
                         if status not in ("pass", "fail", "n/a") for name in names)
        line = f"SIGNOFF {verdict} {config}: {len(by_status.get('pass', []))} passed"
        if failed:
            line += f"; failed: {', '.join(failed)}"
        if unknown:
            line += f"; other status: {', '.join(unknown)}"

        # A tile passes; a top may fail on the listed checks alone
        if config.startswith("noc_top"):
            allowed = set(args.open_at_top)
            expected = not unknown and set(failed) <= allowed and (verdict == "PASS" or failed)
            want = f"as expected, failed on {', '.join(sorted(allowed))} alone at most"
        else:
            expected = verdict == "PASS" and not failed and not unknown
            want = "as expected, passed"
        print(f"{line} ({want if expected else 'NOT as expected'})")
        unexpected += not expected

    print(f"release: {len(args.configs) - unexpected} of {len(args.configs)} runs as expected")
    sys.exit(1 if unexpected else 0)


if __name__ == "__main__":
    main()
