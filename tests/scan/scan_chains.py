#!/usr/bin/env python3
"""Chain table for the scan shift check, from the stitching reports."""

import argparse
import re


def read_report(path):
    chains = {}
    with open(path) as report:
        for line in report:
            match = re.match(r"^\s*(\d+)\s+(\S+)\s+(\d+)\s", line)
            if match:
                chains[int(match.group(1))] = (match.group(2), int(match.group(3)))
    if not chains:
        raise SystemExit("scan chains: no chains in %s" % path)
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", help="SystemVerilog package to write")
    parser.add_argument("report", help="stitching report of the level")
    parser.add_argument("--block", action="append", default=[], metavar="REPORT:FIRST",
                        help="a hardened block's report and the level's first chain number for it")
    options = parser.parse_args()

    # Take the level's own chains, then each block's chains at their offset
    chains = read_report(options.report)
    for entry in options.block:
        path, first = entry.rsplit(":", 1)
        for number, chain in read_report(path).items():
            if int(first) + number in chains:
                raise SystemExit("scan chains: chain %d is listed twice" % (int(first) + number))
            chains[int(first) + number] = chain
    count = max(chains) + 1
    missing = sorted(set(range(count)) - set(chains))
    if missing:
        raise SystemExit("scan chains: no report lists chains %s" % missing)

    # Each SDFH passes its scan input on inverted, so an odd chain inverts
    lengths = [chains[number][1] for number in range(count)]
    clocks = [chains[number][0] for number in range(count)]
    with open(options.output, "w") as package:
        package.write("// Scan chains of the stitched netlist\n\n")
        package.write("package scan_chains_pkg;\n\n")
        package.write("  localparam int CHAINS = %d;\n" % count)
        package.write("  localparam int LENGTH [CHAINS] = '{%s};\n" % ", ".join(map(str, lengths)))
        package.write("  localparam bit INVERT [CHAINS] = '{%s};\n"
                      % ", ".join(str(length % 2) for length in lengths))
        package.write("  localparam string CLOCK [CHAINS] = '{%s};\n\n"
                      % ", ".join('"%s"' % clock for clock in clocks))
        package.write("endpackage\n")
    for number in range(count):
        print("scan chains: chain %2d on %-7s %5d flops%s"
              % (number, clocks[number], lengths[number], ", inverting" if lengths[number] % 2 else ""))


if __name__ == "__main__":
    main()
