#!/usr/bin/env python3
"""Netlist without some output ports"""

import re
import sys


def strip(text, ports):
    for port in ports:
        name = re.escape(port)
        # Drop the port from the header list
        text = re.sub(r"(\(|,)\s*" + name + r"\s*(?=[,)])", lambda m: m.group(1), text, count=1)
        text = re.sub(r"\(\s*,", "(", text)
        text = re.sub(r",\s*,", ",", text)
        text = re.sub(r",\s*\)", ")", text)
        # Turn its declaration into a wire and drop the assignments to it
        text = re.sub(r"\boutput\s+(\[[^\]]*\]\s*)?" + name + r"\s*;", lambda m: "wire " + (m.group(1) or "") + port + ";", text)
        text = re.sub(r"^\s*assign\s+" + name + r"(\[\d+\])?\s*=.*;\s*$\n?", "", text, flags=re.MULTILINE)
    return text


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: strip_ports.py IN OUT PORT..")
    with open(sys.argv[1]) as source:
        text = source.read()
    result = strip(text, sys.argv[3:])
    for port in sys.argv[3:]:
        if re.search(r"\boutput\b[^;]*\b" + re.escape(port) + r"\s*;", result):
            sys.exit(f"strip_ports: {port} is still an output")
    with open(sys.argv[2], "w") as target:
        target.write(result)
    print(f"strip_ports: wrote {sys.argv[2]} without {' '.join(sys.argv[3:])}")


if __name__ == "__main__":
    main()
