#!/usr/bin/env python3
"""List the cells that a late change added and those whose master it
changed, from the COMPONENTS of the base's and the changed level's DEF.
Fill and tap cells are left out.

usage: eco_cells.py BASE.def CHANGED.def OUT.txt
OUT.txt has one line a cell: 'added NAME MASTER' or
'changed NAME OLD_MASTER NEW_MASTER'.
"""
import re
import sys

SKIP = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def components(path):
    cells = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if inside:
                if line.startswith("END COMPONENTS"):
                    break
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    cells[match.group(1)] = match.group(2)
    if not inside:
        sys.exit(f"eco cells: no COMPONENTS section in {path}")
    return cells


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    base = components(sys.argv[1])
    changed = components(sys.argv[2])
    added = 0
    swapped = 0
    with open(sys.argv[3], "w") as out:
        for name, master in changed.items():
            if SKIP.match(master):
                continue
            if name not in base:
                out.write(f"added {name} {master}\n")
                added += 1
            elif base[name] != master:
                out.write(f"changed {name} {base[name]} {master}\n")
                swapped += 1
    print(f"eco cells: {added} added, {swapped} with another master, of {len(changed)} components")


if __name__ == "__main__":
    main()
