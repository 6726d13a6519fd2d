#!/usr/bin/env python3
# Power at TT by group from a sign-off output folder, against a budget where one is given

import argparse
import csv
import json
import math
import os
import re
import sys

GROUPS = (
    ("clock", "clock network"),
    ("sram", "SRAM"),
    ("hold", "hold cells"),
    ("spares", "spares"),
    ("other", "other logic"),
    ("total", "total"),
)
FIGURES = ("power_mw", "clock_power_mw", "macro_power_mw", "internal_power_mw", "switching_power_mw",
           "leakage_power_mw")
COLUMNS = ("instance", "cell", "total_w")
TOLERANCE = 0.005
HOLD_NAME = re.compile(r"hold[0-9]+$")
HOLD_CELL = re.compile(r"HB.*xp67")


class Failure(Exception):
    pass


def read_figures(folder):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise Failure(f"cannot read {path}: {error}")
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        raise Failure(f"{path} has no figures")
    values = {}
    for name in FIGURES:
        value = figures.get(name)
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            raise Failure(f"{path} has no figure {name}")
        values[name] = float(value)
    return values


def read_instances(folder, macro_cells):
    path = os.path.join(folder, "power", "instances.tsv")
    sums = {"hold": 0.0, "spares": 0.0, "sram": 0.0, "table": 0.0}
    counts = {"hold": 0, "spares": 0, "sram": 0, "table": 0}
    try:
        with open(path, newline="") as handle:
            rows = csv.reader(handle, delimiter="\t")
            header = next(rows, None)
            if header is None:
                raise Failure(f"{path} is empty")
            missing = [name for name in COLUMNS if name not in header]
            if missing:
                raise Failure(f"{path} has no column {', '.join(missing)}")
            index = {name: header.index(name) for name in COLUMNS}
            for number, row in enumerate(rows, start=2):
                if len(row) != len(header):
                    raise Failure(f"{path} line {number}: {len(row)} fields, not {len(header)}")
                try:
                    watts = float(row[index["total_w"]])
                except ValueError:
                    raise Failure(f"{path} line {number}: total_w is not a number: {row[index['total_w']]}")
                if not math.isfinite(watts):
                    raise Failure(f"{path} line {number}: total_w is {row[index['total_w']]}")
                milliwatts = watts * 1000.0
                name = row[index["instance"]]
                cell = row[index["cell"]]
                sums["table"] += milliwatts
                counts["table"] += 1
                if cell in macro_cells:
                    group = "sram"
                elif name.startswith("spare_"):
                    group = "spares"
                elif HOLD_NAME.match(name) or HOLD_CELL.match(cell):
                    group = "hold"
                else:
                    continue
                sums[group] += milliwatts
                counts[group] += 1
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    if counts["table"] == 0:
        raise Failure(f"{path} holds no instance")
    if counts["sram"] == 0:
        raise Failure(f"{path} holds no SRAM of {', '.join(sorted(macro_cells))}")
    return sums, counts


def read_budget(path):
    known = [key for key, label in GROUPS]
    budget = {}
    try:
        with open(path) as handle:
            lines = handle.readlines()
    except OSError as error:
        raise Failure(f"cannot read budget {path}: {error}")
    for number, line in enumerate(lines, start=1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) != 2 or words[0] not in known:
            raise Failure(f"{path} line {number}: not a group of {', '.join(known)} and a figure in mW")
        try:
            value = float(words[1])
        except ValueError:
            raise Failure(f"{path} line {number}: {words[1]} is not a figure in mW")
        if not math.isfinite(value) or value < 0:
            raise Failure(f"{path} line {number}: {words[1]} is not a figure in mW")
        if words[0] in budget:
            raise Failure(f"{path} line {number}: {words[0]} given twice")
        budget[words[0]] = value
    missing = [key for key in known if key not in budget]
    if missing:
        raise Failure(f"{path} has no budget for {', '.join(missing)}")
    return budget


def share(part, whole):
    return abs(part - whole) / whole if whole else math.inf


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--budget")
    parser.add_argument("--macro-cells", required=True)
    parser.add_argument("folder")
    options = parser.parse_args()
    macro_cells = set(options.macro_cells.split())

    try:
        figures = read_figures(options.folder)
        sums, counts = read_instances(options.folder, macro_cells)
        budget = read_budget(options.budget) if options.budget else None
    except Failure as error:
        print(f"POWER GROUPS FAIL: {error}")
        return 1

    # Table against the figures
    # Sign-off's SRAM figure holds power that its instance table does not, so the table is held against the
    # figures in two parts: all of it against the internal, switching and leakage figures, and the rows
    # outside the SRAMs against power_mw less the SRAM figure.
    parts = figures["internal_power_mw"] + figures["switching_power_mw"] + figures["leakage_power_mw"]
    logic_table = sums["table"] - sums["sram"]
    logic_figure = figures["power_mw"] - figures["macro_power_mw"]
    faults = []
    print(f"Instance table of {options.folder}: {counts['table']:,} instances, {sums['table']:.3f} mW")
    print(f"  against internal, switching and leakage figures {parts:.3f} mW: "
          f"{100 * share(sums['table'], parts):.2f}%")
    if share(sums["table"], parts) > TOLERANCE:
        faults.append(f"instance table {sums['table']:.3f} mW, not within {100 * TOLERANCE:g}% "
                      f"of the internal, switching and leakage figures ({parts:.3f} mW)")
    print(f"  outside the SRAMs {logic_table:.3f} mW against power_mw less macro_power_mw {logic_figure:.3f} mW: "
          f"{100 * share(logic_table, logic_figure):.2f}%")
    if share(logic_table, logic_figure) > TOLERANCE:
        faults.append(f"instance table outside the SRAMs {logic_table:.3f} mW, not within "
                      f"{100 * TOLERANCE:g}% of power_mw less macro_power_mw ({logic_figure:.3f} mW)")
    print(f"  SRAM rows {sums['sram']:.3f} mW against macro_power_mw {figures['macro_power_mw']:.3f} mW, so power_mw "
          f"({figures['power_mw']:.3f} mW) is {figures['power_mw'] - sums['table']:.3f} mW over the table")

    # Groups
    power = {
        "clock": figures["clock_power_mw"],
        "sram": figures["macro_power_mw"],
        "hold": sums["hold"],
        "spares": sums["spares"],
        "total": figures["power_mw"],
    }
    power["other"] = power["total"] - sum(power[key] for key in ("clock", "sram", "hold", "spares"))
    sources = {
        "clock": "clock_power_mw",
        "sram": "macro_power_mw",
        "hold": f"{counts['hold']} instances",
        "spares": f"{counts['spares']} instances",
        "other": "the rest of power_mw",
        "total": "power_mw",
    }
    if power["other"] < 0:
        faults.append(f"the groups add up to more than power_mw, other logic {power['other']:.3f} mW")

    print()
    print("Power at TT by group (mW)")
    if budget is None:
        print(f"  {'group':<14} {'power':>8} {'share':>7}  source")
    else:
        print(f"  {'group':<14} {'power':>8} {'share':>7} {'budget':>8} {'margin':>8}  source")
    over = []
    for key, label in GROUPS:
        percent = 100 * power[key] / power["total"]
        if budget is None:
            print(f"  {label:<14} {power[key]:8.3f} {percent:6.1f}%  {sources[key]}")
            continue
        margin = budget[key] - power[key]
        mark = "  over" if margin < 0 else ""
        print(f"  {label:<14} {power[key]:8.3f} {percent:6.1f}% {budget[key]:8.3f} {margin:8.3f}  {sources[key]}{mark}")
        if margin < 0:
            over.append(f"{label} {power[key]:.2f} mW over its budget of {budget[key]:.2f} mW")

    print()
    if budget is not None:
        print(f"Budget: {options.budget}")
    if faults or over:
        print(f"POWER GROUPS FAIL: {', '.join(faults + over)}")
        return 1
    print("POWER GROUPS PASS" if budget is not None else "ANALYSIS DONE")
    return 0


if __name__ == "__main__":
    sys.exit(main())
