#!/usr/bin/env python3
"""Stage-by-stage comparison of two path_stages.tcl logs, path by path, matched on cell names."""

import re
import sys


def read_log(name):
    paths = []
    with open(name) as log:
        text = log.read()
    if "ANALYSIS DONE" not in text:
        sys.exit(f"COMPARE FAIL: {name} has no ANALYSIS DONE line")
    for line in text.splitlines():
        fields = line.split()
        if line.startswith("PATH "):
            paths.append({"title": line[5:], "slack": float(fields[-1]), "stages": [], "clocks": {}, "checks": {}})
        elif line.startswith("CLOCK "):
            paths[-1]["clocks"][fields[1]] = float(fields[3])
        elif line.startswith("CHECK "):
            paths[-1]["checks"][" ".join(fields[1:-1])] = float(fields[-1])
        elif line.startswith("STAGE "):
            kind, pin, master = fields[1], fields[2], fields[3]
            paths[-1]["stages"].append((kind, pin, master, float(fields[7])))
    return paths


def cell(pin):
    return pin.rsplit("/", 1)[0]


def change(old_master, new_master):
    if old_master == new_master:
        return "cells kept as they were"
    old_function, old_vt = old_master.rsplit("_", 1)
    new_function, new_vt = new_master.rsplit("_", 1)
    if old_function == new_function:
        return "cells of another Vt"
    return "cells of another size"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_stages.py BEFORE.log AFTER.log")
    before, after = read_log(sys.argv[1]), read_log(sys.argv[2])
    if len(before) != len(after):
        sys.exit("COMPARE FAIL: the logs hold different numbers of paths")
    for old, new in zip(before, after):
        print(f"\n{new['title']}  (before {old['slack']:.2f})")
        old_pins = {pin: (master, delay) for kind, pin, master, delay in old["stages"] if kind == "cell"}
        new_pins = {pin for kind, pin, master, delay in new["stages"] if kind == "cell"}
        totals = {name: [0.0, 0.0] for name in ("cells kept as they were", "cells of another Vt",
                                                "cells of another size", "cells only before", "cells only after",
                                                "wires")}
        for kind, pin, master, delay in old["stages"]:
            if kind == "wire":
                totals["wires"][0] += delay
            elif pin not in new_pins:
                totals["cells only before"][0] += delay
        print(f"  {'cell output':<40} {'before':<22} {'after':<22} {'ps before':>9} {'ps after':>9} {'change':>7}")
        for kind, pin, master, delay in new["stages"]:
            if kind == "wire":
                totals["wires"][1] += delay
                continue
            if pin in old_pins:
                old_master, old_delay = old_pins[pin]
                group = change(old_master, master)
                totals[group][0] += old_delay
                totals[group][1] += delay
                print(f"  {pin:<40} {old_master:<22} {master:<22} {old_delay:9.2f} {delay:9.2f} {delay - old_delay:+7.2f}")
            else:
                totals["cells only after"][1] += delay
                print(f"  {pin:<40} {'-':<22} {master:<22} {'':>9} {delay:9.2f}")
        for pin, (old_master, old_delay) in old_pins.items():
            if pin not in new_pins:
                print(f"  {pin:<40} {old_master:<22} {'-':<22} {old_delay:9.2f}")
        for side in ("launch", "capture"):
            print(f"  clock {side:<34} {'':<45} {old['clocks'][side]:9.2f} {new['clocks'][side]:9.2f} "
                  f"{new['clocks'][side] - old['clocks'][side]:+7.2f}")
        for name, (first, second) in totals.items():
            print(f"  sum of {name:<33} {'':<45} {first:9.2f} {second:9.2f} {second - first:+7.2f}")
        for name in new["checks"]:
            print(f"  {name:<40} {'':<45} {old['checks'][name]:9.2f} {new['checks'][name]:9.2f} "
                  f"{new['checks'][name] - old['checks'][name]:+7.2f}")
        print(f"  slack {'':<79} {old['slack']:9.2f} {new['slack']:9.2f} {new['slack'] - old['slack']:+7.2f}")


main()
