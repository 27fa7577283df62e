#!/usr/bin/env python3
"""Write the ASAP7 cell models in every threshold flavour."""

import argparse
import glob
import os
import re

FLAVOURS = ("R", "L", "SL")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source_dir", help="the platform's cell model folder")
    parser.add_argument("target", help="model file to write")
    parser.add_argument("--output-delay", type=float, default=0.0, metavar="NS",
                        help="delay from each flop and latch to its output")
    options = parser.parse_args()
    source_dir, target = options.source_dir, options.target
    sources = sorted(glob.glob(os.path.join(source_dir, "asap7sc7p5t_*.v")))
    sources.append(os.path.join(source_dir, "empty.v"))
    if not sources:
        raise SystemExit("cell_models: no cell models in %s" % source_dir)

    # Gather each primitive once, because every file repeats them
    primitives = {}
    modules = []
    for path in sources:
        text = open(path).read()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
        text = re.sub(r"^primitive\s+\w+.*?^endprimitive\s*", "", text, flags=re.M | re.S)

        # Delay the storage outputs, so that a flop behind a deeper clock
        # path still samples the value from before the edge
        if options.output_delay > 0:
            text = re.sub(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);",
                          r"\1buf #(%g) (\2, \3);" % options.output_delay, text, flags=re.M)
        modules.append((os.path.basename(path), text))

    # Copy each cell into the L and SL names beside the R original
    with open(target, "w") as output:
        output.write("`timescale 1ns/10ps\n")
        for body in primitives.values():
            output.write(body + "\n\n")
        count = 0
        for name, text in modules:
            for flavour in FLAVOURS:
                output.write("// %s, %s flavour\n" % (name, flavour))
                output.write(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + flavour, text))
                output.write("\n")
            count += len(re.findall(r"^module\s", text, re.M))
    print("cell models: %d cells in %d flavours, %d primitives, into %s"
          % (count, len(FLAVOURS), len(primitives), target))


if __name__ == "__main__":
    main()
