#!/usr/bin/env python3
"""Spare flops of a netlist, counted apart from the four-state reset check"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sim_netlist  # noqa: E402

SPARE_TIE = re.compile(r"^spare_g\d+_lo_\d+$")


def net_of(instance, pin):
    value = instance.pins.get(pin, [])
    return str(value[0]).lstrip("\\") if len(value) == 1 else ""


def main():
    arguments = argparse.ArgumentParser(description=__doc__)
    arguments.add_argument("--netlist", required=True)
    arguments.add_argument("--top", required=True)
    options = arguments.parse_args()

    modules = sim_netlist.read_modules(options.netlist)
    if options.top not in modules:
        sys.exit(f"spare_flops: FAIL no module {options.top} in {options.netlist}")
    free = 0
    used = 0
    failures = []
    for instance in modules[options.top].instances:
        name = instance.name.lstrip("\\")
        if not name.startswith("spare_") or not instance.cell.startswith("sg13g2_sdf"):
            continue
        if SPARE_TIE.match(net_of(instance, "SCE")):
            free += 1
            if not SPARE_TIE.match(net_of(instance, "RESET_B")):
                failures.append(f"free spare flop {name} has RESET_B on {net_of(instance, 'RESET_B') or 'no single net'}")
        else:
            used += 1
    print(f"spare_flops: {options.top}: {free} free spare flops, held in reset by their tie cells so that Q is a "
          f"known 0; they drive nothing and are counted apart from the watched outputs. {used} spare flops are in use "
          "and count as design flops.")
    for failure in failures:
        print(f"spare_flops: FAIL {failure}")
    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
