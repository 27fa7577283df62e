#!/usr/bin/env python3
"""Route check"""

import json
import sys
from pathlib import Path


# Read one metric, failing on a missing file or key
def metric(path, key):
    try:
        value = json.loads(Path(path).read_text())[key]
        return float(value)
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"FAIL  {key:34s} can't be read from {path}: {error}")
        sys.exit(1)


# Take the rows of the pending list that cover a check of this level
def pending_rows(pending, level):
    rows = []
    if Path(pending).exists():
        for line in Path(pending).read_text().splitlines():
            key = line.split(maxsplit=1)[0] if line.strip() else ""
            if key.startswith(f"{level}:") or key.startswith("*:"):
                rows.append(key)
    return rows


def main():
    if len(sys.argv) not in (4, 5) or (len(sys.argv) == 5 and sys.argv[4] != "--reference"):
        print("usage: route_check.py LEVEL LOG_FOLDER PENDING [--reference]")
        return 1
    level, logs, pending = sys.argv[1:4]
    reference = len(sys.argv) == 5
    listed = pending_rows(pending, level)
    failed = 0

    # Check the router's own violations and antennas
    for key in ("detailedroute__route__drc_errors", "detailedroute__antenna__violating__nets"):
        value = metric(f"{logs}/5_2_route.json", key)
        covered = any(row.startswith(f"{level}:routing") for row in listed)
        ok = value == 0 or covered
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'}  {key:34s} {value:.0f}{' (listed as pending)' if value and covered else ''}")

    # Check the worst slacks: the final report's, or with --reference those
    # that the routed stage read on the open extractor's figures, which are
    # sign-off's (the layout tool's own extraction differs from them)
    if reference:
        source = f"{logs}/5_2_reference.json"
        keys = ("reference__timing__setup__ws", "reference__timing__hold__ws")
    else:
        source = f"{logs}/6_report.json"
        keys = ("finish__timing__setup__ws", "finish__timing__hold__ws")
    for key in keys:
        value = metric(source, key)
        covered = any(row.startswith(f"{level}:slack") for row in listed)
        ok = value >= 0 or covered
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'}  {key:34s} {value:.1f} ps{' (listed as pending)' if value < 0 and covered else ''}")

    print(f"route check {level}: {4 - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
