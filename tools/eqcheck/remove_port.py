#!/usr/bin/env python3
"""Remove output ports from a flat netlist."""

import re
import sys


def remove_ports(text, ports):
    # Drop the ports from the module header
    header_end = text.index(");")
    header = text[:header_end]
    for port in ports:
        header, count = re.subn(r",\s*\b%s\b(?=[\s,]|$)" % re.escape(port), "", header)
        if count != 1:
            raise SystemExit("remove_port: %s is not in the module header" % port)

    # Keep the old output as a plain wire, so the scan path stays connected
    body = text[header_end:]
    for port in ports:
        pattern = r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)\b%s\s*;" % re.escape(port)
        body, count = re.subn(pattern, r"\1wire\2%s;" % port, body, count=1, flags=re.M)
        if count != 1:
            raise SystemExit("remove_port: no output declaration of %s" % port)
    return header + body


def main():
    if len(sys.argv) < 4:
        raise SystemExit("usage: remove_port.py NETLIST OUTPUT PORT...")
    source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(source) as netlist:
        text = netlist.read()
    if text.count("\nmodule ") + text.startswith("module ") != 1:
        raise SystemExit("remove_port: %s must hold exactly one module" % source)
    with open(target, "w") as netlist:
        netlist.write(remove_ports(text, ports))
    print("remove_port: %s without %s" % (target, ", ".join(ports)))


if __name__ == "__main__":
    main()
