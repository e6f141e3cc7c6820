#!/usr/bin/env python3
# Netlist without some ports
"""Copy a flat netlist, turning the named ports of its top module into wires."""

import argparse
import re
import sys


def drop_ports(text, top, ports):
    header = re.search(r"^\s*module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S | re.M)
    if header is None:
        sys.exit(f"drop_ports: no module {top}")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"drop_ports: {top} has no port {' '.join(missing)}")
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    # Declare each dropped port as a wire, so that its drivers stay
    for port in ports:
        declaration = re.compile(r"^(\s*)(?:input|output|inout)\b(\s*(?:wire\s*)?(?:\[[^\]]*\]\s*)?)"
                                 + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", text, count=1)
        if count != 1:
            sys.exit(f"drop_ports: no declaration of {port}")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()
    text = drop_ports(text, arguments.top, arguments.port)
    with open(arguments.output, "w") as target:
        target.write(text)
    print(f"drop_ports: {arguments.output} without {' '.join(arguments.port)}")


if __name__ == "__main__":
    main()
