#!/usr/bin/env python3
# ==============================================================================
# eqcheck_points.py  Differing registers from an equivalence report
# ==============================================================================
"""eqcheck_points.py REPORT.json OUT.txt

Writes the golden names of the points that the checker found to differ, one
INSTANCE/PIN a line (":data" is the register's D pin). A report without a
verdict of its own, with undecided points or with a point of another kind
stops the run.
"""

import json
import sys


def main():
    report_path, out_path = sys.argv[1:3]
    with open(report_path) as handle:
        report = json.load(handle)
    verdict = report.get("verdict")
    diagnosis = report.get("diagnosis", {})
    if verdict == "EQUIVALENT":
        failing = []
    elif verdict == "NOT-EQUIVALENT":
        if "failing" not in diagnosis or diagnosis.get("undecided", 1) != 0:
            raise SystemExit(f"{report_path}: no complete list of differing points")
        failing = diagnosis["failing"]
        if len(failing) != diagnosis.get("failing_found", -1):
            raise SystemExit(f"{report_path}: {diagnosis.get('failing_found')} points found, "
                             f"{len(failing)} listed")
    else:
        raise SystemExit(f"{report_path}: verdict {verdict!r}")
    points = []
    for point in failing:
        name = point.get("golden", "")
        if not name.endswith(":data"):
            raise SystemExit(f"{report_path}: point {name!r} is not a register's data")
        points.append(name[:-len(":data")] + "/D")
    with open(out_path, "w") as handle:
        handle.write("".join(f"{point}\n" for point in sorted(points)))
    print(f"{len(points)} registers differ: {', '.join(sorted(points)) or 'none'}")


if __name__ == "__main__":
    main()
