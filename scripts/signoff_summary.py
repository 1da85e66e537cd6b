#!/usr/bin/env python3
"""One line for each configuration's checks and each own check, then the verdict.

    signoff_summary.py --config NAME... --own STAMP...
"""

import json
import os
import sys


def main(argv):
    if "--config" not in argv or "--own" not in argv:
        sys.exit(__doc__)
    split = argv.index("--own")
    configs = argv[argv.index("--config") + 1:split]
    stamps = argv[split + 1:]
    failed = []

    for name in configs:
        path = os.path.join("build", "signoff", name, "report.json")
        if not os.path.isfile(path):
            print(f"{name:14s} {'(run)':14s} NOT RUN: no {path}")
            failed.append(name)
            continue
        with open(path) as handle:
            report = json.load(handle)
        for check, result in report["checks"].items():
            print(f"{name:14s} {check:14s} {result['status'].upper()}")
        verdict = report["verdict"]
        if report.get("release"):
            verdict = f"{verdict} (release)"
        if report.get("not_run"):
            verdict = f"{verdict}, not run: {', '.join(report['not_run'])}"
        print(f"{name:14s} {'verdict':14s} SIGNOFF {verdict}")
        if report["verdict"] != "PASS" or report.get("not_run"):
            failed.append(name)

    for stamp in stamps:
        stepping = os.path.basename(os.path.dirname(stamp))
        check = os.path.basename(stamp)[:-len(".kept")]
        if not os.path.isfile(stamp):
            print(f"{stepping:14s} {check:14s} NOT RUN")
            failed.append(f"{stepping} {check}")
            continue
        with open(stamp) as handle:
            status = json.load(handle)["status"]
        print(f"{stepping:14s} {check:14s} {status}")
        if status != "PASS":
            failed.append(f"{stepping} {check}")

    if failed:
        print(f"signoff: {len(failed)} items not passed: {', '.join(failed)}")
        return 1
    print(f"signoff: {len(configs)} configurations give SIGNOFF PASS and {len(stamps)} own checks pass")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
