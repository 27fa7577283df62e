#!/usr/bin/env python3
"""SLVT share of a netlist or DEF."""

import argparse
import re
import sys
from collections import Counter

FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VERILOG_CELL = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.M)
DEF_CELL = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def verilog_masters(text):
    for match in VERILOG_CELL.finditer(text):
        if match.group(1) not in KEYWORDS:
            yield match.group(1)


def def_masters(text):
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        raise SystemExit("slvt share: no COMPONENTS section")
    for line in text[start:end].split(";"):
        match = DEF_CELL.match(line)
        if match:
            yield match.group(2)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="flat Verilog netlist (.v) or DEF (.def)")
    parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share in percent")
    options = parser.parse_args()

    with open(options.design) as source:
        text = source.read()
    masters = def_masters(text) if options.design.endswith(".def") else verilog_masters(text)

    # Count logic cells by flavour; taps, fillers and macros stay out
    counts = Counter()
    skipped = Counter()
    for master in masters:
        match = FLAVOUR.search(master)
        if match and not PHYSICAL.match(master):
            counts[match.group(1)] += 1
        else:
            skipped["physical" if match else "other"] += 1
    total = sum(counts.values())
    if total == 0:
        print("slvt share: FAIL, no ASAP7 cells in %s" % options.design)
        return 1

    print("slvt share: %s" % options.design)
    for flavour, name in (("L", "LVT"), ("R", "RVT"), ("SL", "SLVT")):
        print("slvt share: %-4s %8d %6.1f%%" % (name, counts[flavour], 100.0 * counts[flavour] / total))
    print("slvt share: %d cells, %d taps and fillers and %d others not counted"
          % (total, skipped["physical"], skipped["other"]))
    share = 100.0 * counts["SL"] / total
    if share > options.limit:
        print("slvt share: FAIL, SLVT is %.1f%% of cells, over %.1f%%" % (share, options.limit))
        return 1
    print("slvt share: PASS, SLVT is %.1f%% of cells, within %.1f%%" % (share, options.limit))
    return 0


if __name__ == "__main__":
    sys.exit(main())
