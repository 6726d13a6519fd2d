#!/usr/bin/env python3
# Delay, area and power of the kit's hold cell candidates, and the cells that the flow's dont-use patterns bar

import argparse
import fnmatch
import glob
import gzip
import os
import re
import sys

VTS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CORNERS = ("FF", "SS", "TT")
GROUP_DATES = {"INVBUF": "220122", "SEQ": "220123", "SIMPLE": "211120", "AO": "211120", "OA": "211120"}

# Input slew of each corner, the flop pin that a hold chain ends on, and the wire on each hop
INPUT_SLEW = {"FF": 10.0, "SS": 20.0}
END_CELL = "SDFHx2_ASAP7_75t_L"
END_PIN = "SI"
WIRE_CAP = 0.5
CHAIN_TARGETS = (10.0, 20.0, 30.0, 40.0)


class Missing(Exception):
    pass


EXTRAPOLATED = {}


# Liberty groups
class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def attribute(self, name, where):
        if name not in self.attributes:
            raise Missing(f"{where}: no {name}")
        return self.attributes[name]


TOKEN = re.compile(r'"[^"]*"|[(){}:;,]|[^\s(){}:;,"]+')


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    # The kit leaves the semicolon off some simple attributes, such as area.
    text = re.sub(r"^(\s*\w+\s*:[^;{}\n]*?)\s*$", r"\1;", text, flags=re.M)
    return TOKEN.findall(text)


def parse_group(tokens, position):
    kind = tokens[position]
    position += 1
    args, position = group_args(tokens, position)
    if tokens[position] != "{":
        raise ValueError(f"group {kind} without a body")
    group = Group(kind, args)
    position += 1
    while tokens[position] != "}":
        name = tokens[position]
        if tokens[position + 1] == ":":
            end = tokens.index(";", position)
            group.attributes[name] = " ".join(token.strip('"') for token in tokens[position + 2:end])
            position = end + 1
        elif tokens[position + 1] == "(":
            args, after = group_args(tokens, position + 1)
            if tokens[after] == "{":
                child, position = parse_group(tokens, position)
                group.groups.append(child)
            else:
                group.complex.setdefault(name, []).append(args)
                position = after + 1 if tokens[after] == ";" else after
        else:
            raise ValueError(f"cannot parse {name} {tokens[position + 1]} in {kind}")
    return group, position + 1


def group_args(tokens, position):
    if tokens[position] != "(":
        raise ValueError(f"expected ( at {tokens[position]}")
    end = tokens.index(")", position)
    args = [token.strip('"') for token in tokens[position + 1:end] if token != ","]
    return args, end + 1


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", text.strip()) if value]


# One Liberty file: the text is kept and each cell is parsed when first asked for.
class Library:
    def __init__(self, path):
        self.path = path
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            self.text = handle.read()
        self.name = os.path.basename(path)
        self.cells = {}
        self.templates = {}
        for match in re.finditer(r"(lu_table_template|power_lut_template)\s*\(\s*(\w+)\s*\)\s*\{([^}]*)\}", self.text):
            variables = dict(re.findall(r"(variable_\d)\s*:\s*(\w+)\s*;", match.group(3)))
            self.templates[match.group(2)] = variables
        voltage = re.search(r"nom_voltage\s*:\s*([0-9.]+)", self.text)
        temperature = re.search(r"nom_temperature\s*:\s*(-?[0-9.]+)", self.text)
        if not voltage or not temperature:
            raise Missing(f"{self.name}: no nominal voltage or temperature")
        self.voltage = float(voltage.group(1))
        self.temperature = float(temperature.group(1))
        self.names = set(re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", self.text, flags=re.M))

    def has(self, cell):
        return cell in self.names

    def cell(self, cell):
        if cell not in self.cells:
            match = re.search(r"\bcell\s*\(\s*\"?" + re.escape(cell) + r"\"?\s*\)\s*\{", self.text)
            if not match:
                raise Missing(f"{self.name}: no cell {cell}")
            depth = 0
            for index in range(match.end() - 1, len(self.text)):
                if self.text[index] == "{":
                    depth += 1
                elif self.text[index] == "}":
                    depth -= 1
                    if depth == 0:
                        break
            tokens = tokens_of(self.text[match.start():index + 1])
            self.cells[cell], _ = parse_group(tokens, 0)
        return self.cells[cell]


class Kit:
    def __init__(self, liberty_dir, lef_dir):
        self.liberty_dir = liberty_dir
        self.lef_dir = lef_dir
        self.libraries = {}
        self.found = {}
        self.macros = None

    def library(self, group, vt, corner):
        key = (group, vt, corner)
        if key not in self.libraries:
            stem = f"asap7sc7p5t_{group}_{VTS[vt]}_{corner}_nldm_{GROUP_DATES[group]}.lib"
            paths = [path for path in (os.path.join(self.liberty_dir, stem), os.path.join(self.liberty_dir, stem + ".gz"))
                     if os.path.exists(path)]
            if len(paths) != 1:
                raise Missing(f"{self.liberty_dir}: {len(paths)} files for {stem}[.gz], expected one")
            self.libraries[key] = Library(paths[0])
        return self.libraries[key]

    def find(self, cell, corner):
        if (cell, corner) not in self.found:
            self.found[cell, corner] = self.search(cell, corner)
        return self.found[cell, corner]

    def search(self, cell, corner):
        vt = cell.rsplit("_", 1)[1]
        if vt not in VTS or not cell.startswith(cell.split("_")[0] + "_ASAP7_75t_"):
            raise Missing(f"{cell}: not a cell name of the kit's standard cells")
        found = [group for group in GROUP_DATES if self.library(group, vt, corner).has(cell)]
        if len(found) != 1:
            raise Missing(f"{cell}: found in {len(found)} {corner} libraries of {VTS[vt]}, expected one")
        library = self.library(found[0], vt, corner)
        return library, library.cell(cell)

    def lef(self):
        if self.macros is None:
            self.macros = {}
            paths = sorted(glob.glob(os.path.join(self.lef_dir, "asap7sc7p5t_28_*_1x_*.lef")))
            if not paths:
                raise Missing(f"{self.lef_dir}: no standard cell LEF")
            for path in paths:
                with open(path) as handle:
                    text = handle.read()
                for match in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1\b", text, flags=re.M | re.S):
                    self.macros[match.group(1)] = match.group(2)
        return self.macros

    def macro(self, cell):
        if cell not in self.lef():
            raise Missing(f"{self.lef_dir}: no LEF macro {cell}")
        return self.macros[cell]


# Table lookup
def table(group, where):
    template = group.args[0] if group.args else None
    if "values" not in group.complex:
        raise Missing(f"{where}: {group.kind} has no values")
    rows = [numbers(row) for row in group.complex["values"][0]]
    index_1 = numbers(group.complex["index_1"][0][0]) if "index_1" in group.complex else None
    index_2 = numbers(group.complex["index_2"][0][0]) if "index_2" in group.complex else None
    return template, index_1, index_2, rows


# Outside its axis a table is extended along its end segment, as the timer does.
def interpolate(axis, value, where):
    if len(axis) < 2:
        raise Missing(f"{where}: axis of {len(axis)} points")
    if value < axis[0] or value > axis[-1]:
        EXTRAPOLATED.setdefault(where, set()).add(value)
    index = 0
    while index < len(axis) - 2 and value > axis[index + 1]:
        index += 1
    return index, (value - axis[index]) / (axis[index + 1] - axis[index])


def lookup(library, group, slew, load, where):
    template, index_1, index_2, rows = table(group, where)
    variables = library.templates.get(template)
    if variables is None:
        raise Missing(f"{where}: {library.name} has no template {template}")
    if index_1 is None or index_2 is None:
        raise Missing(f"{where}: {group.kind} lacks index_1 or index_2")
    if len(rows) != len(index_1) or any(len(row) != len(index_2) for row in rows):
        raise Missing(f"{where}: {group.kind} values do not match its indices")
    slew_names = ("input_net_transition", "input_transition_time")
    load_names = ("total_output_net_capacitance",)
    if variables.get("variable_1") in slew_names and variables.get("variable_2") in load_names:
        first, second = slew, load
    elif variables.get("variable_1") in load_names and variables.get("variable_2") in slew_names:
        first, second = load, slew
    else:
        raise Missing(f"{where}: template {template} is not slew by load")
    row, row_weight = interpolate(index_1, first, f"{where} {variables['variable_1']} {index_1[0]:g} to {index_1[-1]:g}")
    column, column_weight = interpolate(index_2, second, f"{where} {variables['variable_2']} {index_2[0]:g} to {index_2[-1]:g}")
    low = rows[row][column] * (1 - column_weight) + rows[row][column + 1] * column_weight
    high = rows[row + 1][column] * (1 - column_weight) + rows[row + 1][column + 1] * column_weight
    return low * (1 - row_weight) + high * row_weight


def only(groups, where):
    if len(groups) != 1:
        raise Missing(f"{where}: {len(groups)} found, expected one")
    return groups[0]


def pin(cell_group, name, where):
    return only([group for group in cell_group.children("pin") if group.args == [name]], f"{where} pin {name}")


def input_capacitance(library, cell, pin_name):
    where = f"{library.name} {cell}"
    return float(pin(library.cell(cell), pin_name, where).attribute("capacitance", f"{where} pin {pin_name}"))


# A buffer cell: one input and one output that follows it
def buffer_pins(cell_group, where):
    inputs = [group for group in cell_group.children("pin") if group.attributes.get("direction") == "input"]
    outputs = [group for group in cell_group.children("pin") if group.attributes.get("direction") == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        raise Missing(f"{where}: {len(inputs)} inputs and {len(outputs)} outputs, not a buffer")
    input_pin, output_pin = inputs[0], outputs[0]
    if output_pin.attributes.get("function", "").replace(" ", "") != input_pin.args[0]:
        raise Missing(f"{where}: output function {output_pin.attributes.get('function')!r} is not a buffer")
    return input_pin, output_pin


def stage(library, cell, slew, load):
    where = f"{library.name} {cell}"
    cell_group = library.cell(cell)
    input_pin, output_pin = buffer_pins(cell_group, where)
    related = input_pin.args[0]
    arc = only([group for group in output_pin.children("timing")
                if group.attributes.get("related_pin") == related
                and group.attributes.get("timing_type", "combinational") == "combinational"],
               f"{where} timing arc {related} to {output_pin.args[0]}")
    result = {"cin": float(input_pin.attribute("capacitance", f"{where} pin {related}"))}
    for name in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
        result[name] = lookup(library, only(arc.children(name), f"{where} {name}"), slew, load, where)
    powers = [group for group in output_pin.children("internal_power")
              if group.attributes.get("related_pin") == related
              and group.attributes.get("related_pg_pin", "VDD") == "VDD"]
    power = only(powers, f"{where} internal_power of {related} on VDD")
    result["energy"] = sum(lookup(library, only(power.children(name), f"{where} {name}"), slew, load, where)
                           for name in ("rise_power", "fall_power")) / 2
    return result


def leakage(library, cell):
    where = f"{library.name} {cell}"
    cell_group = library.cell(cell)
    if "cell_leakage_power" in cell_group.attributes:
        return float(cell_group.attributes["cell_leakage_power"])
    plain = [group for group in cell_group.children("leakage_power")
             if "when" not in group.attributes and group.attributes.get("related_pg_pin", "VDD") == "VDD"]
    return float(only(plain, f"{where} leakage_power without a state on VDD").attribute("value", where))


def lef_size(kit, cell):
    match = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", kit.macro(cell), flags=re.M)
    if not match:
        raise Missing(f"LEF macro {cell}: no SIZE")
    return float(match.group(1)), float(match.group(2))


# M2 tracks of a row (the platform's make_tracks), on which a via can land on an M1 pin
M2_TRACKS = (0.045, 0.081, 0.117, 0.153, 0.189, 0.225)
VIA_HALF = 0.009
EPSILON = 1e-6


def pin_shapes(kit, cell, name):
    match = re.search(r"^\s*PIN " + re.escape(name) + r"\n(.*?)^\s*END " + re.escape(name) + r"\b",
                      kit.macro(cell), flags=re.M | re.S)
    if not match:
        raise Missing(f"LEF macro {cell}: no pin {name}")
    shapes = []
    layer = None
    for line in match.group(1).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            shapes.append((layer, *map(float, words[1:5])))
    if not shapes:
        raise Missing(f"LEF macro {cell}: pin {name} has no shapes")
    return shapes


def pin_summary(kit, cell, name):
    shapes = pin_shapes(kit, cell, name)
    layers = sorted({shape[0] for shape in shapes})
    x_low = min(shape[1] for shape in shapes)
    y_low = min(shape[2] for shape in shapes)
    x_high = max(shape[3] for shape in shapes)
    y_high = max(shape[4] for shape in shapes)
    access = [track for track in M2_TRACKS
              if any(shape[0] == "M1" and shape[2] <= track - VIA_HALF + EPSILON
                     and track + VIA_HALF <= shape[4] + EPSILON
                     and shape[3] - shape[1] >= 2 * VIA_HALF - EPSILON for shape in shapes)]
    return {"layers": "/".join(layers), "box": (x_low, y_low, x_high, y_high), "tracks": len(access)}


# Cells that the flow bars, from its set_dont_use and unset_dont_use lines in order
def dont_use_patterns(settings):
    with open(settings) as handle:
        text = handle.read()
    steps = re.findall(r"^\s*(set_dont_use|unset_dont_use)\s+\{([^}]*)\}", text, flags=re.M)
    if not steps:
        raise Missing(f"{settings}: no set_dont_use")
    return [(command, words.split()) for command, words in steps]


def wrapped(words, indent, width=108):
    lines, line = [], indent
    for word in words:
        if len(line) + len(word) + 1 > width and line.strip():
            lines.append(line.rstrip())
            line = indent
        line += word + " "
    if line.strip():
        lines.append(line.rstrip())
    return lines


def write_dont_use(kit, settings, out):
    names = set()
    for vt in VTS:
        for group in GROUP_DATES:
            names.update(kit.library(group, vt, "FF").names)
    lef_only = sorted(set(kit.lef()) - names)
    barred = set()
    out.append(f"Cells that {settings} bars, of the {len(names)} cells in the Liberty that the flow reads "
               "(five groups, three Vts)")
    for command, patterns in dont_use_patterns(settings):
        for pattern in patterns:
            matched = sorted(name for name in names if fnmatch.fnmatchcase(name, pattern))
            families = {}
            for name in matched:
                family, vt = name.split("_ASAP7_75t_")
                families.setdefault(family, set()).add(vt)
            by_vts = {}
            for family in sorted(families):
                by_vts.setdefault(",".join(sorted(families[family], key=list(VTS).index)), []).append(family)
            out.append(f"{command} {pattern}: {len(matched)} cells in {len(families)} families")
            for vts, members in by_vts.items():
                out.extend(wrapped([f"{vts}:"] + members, "    "))
            lef_matched = [name for name in lef_only if fnmatch.fnmatchcase(name, pattern)]
            sram = [name for name in lef_matched if name.endswith("_SRAM")]
            other = [name for name in lef_matched if not name.endswith("_SRAM")]
            if lef_matched:
                words = ["LEF", "only,", "which", "set_dont_use", "does", "not", "reach:"]
                words += ([f"{len(sram)}", "SRAM-Vt", "cells"] if sram else []) + other
                out.extend(wrapped(words, "    "))
            if command == "set_dont_use":
                barred.update(matched)
            else:
                barred.difference_update(matched)
    out.append(f"barred in all: {len(barred)} of {len(names)} cells, "
               f"{len([name for name in barred if not name.endswith('_SL')])} of them RVT or LVT")
    out.append("")


# Delay table of the candidates
def candidate_rows(kit, families, vts):
    end_cap = {}
    for corner in ("FF", "SS"):
        library, _ = kit.find(END_CELL, corner)
        end_cap[corner] = input_capacitance(library, END_CELL, END_PIN)
    rows = []
    for family in families:
        for vt in vts:
            cell = f"{family}_ASAP7_75t_{vt}"
            libraries = {corner: kit.find(cell, corner)[0] for corner in CORNERS}
            width, height = lef_size(kit, cell)
            row = {"cell": cell, "family": family, "vt": vt, "area": width * height, "width": width}
            liberty_area = float(libraries["FF"].cell(cell).attribute("area", f"{libraries['FF'].name} {cell}"))
            if abs(liberty_area - row["area"]) > 1e-4:
                raise Missing(f"{cell}: Liberty area {liberty_area} differs from LEF {row['area']:.5f}")
            for corner in ("FF", "SS"):
                library = libraries[corner]
                slew = INPUT_SLEW[corner]
                cin = input_capacitance(library, cell, "A")
                row[corner] = stage(library, cell, slew, end_cap[corner] + WIRE_CAP)
                row[corner + "_chain"] = stage(library, cell, slew, cin + WIRE_CAP)
                row[corner + "_leakage"] = leakage(library, cell)
            row["TT_leakage"] = leakage(libraries["TT"], cell)
            rows.append(row)
    return rows, end_cap


def chain(kit, cell, cells_in_chain, corner, end_cap):
    library, _ = kit.find(cell, corner)
    slew = {"rise": INPUT_SLEW[corner], "fall": INPUT_SLEW[corner]}
    delay = {"rise": 0.0, "fall": 0.0}
    energy = 0.0
    for index in range(cells_in_chain):
        last = index == cells_in_chain - 1
        for edge in ("rise", "fall"):
            load = (end_cap if last else input_capacitance(library, cell, "A")) + WIRE_CAP
            result = stage(library, cell, slew[edge], load)
            delay[edge] += result["cell_" + edge]
            slew[edge] = result[edge + "_transition"]
            energy += result["energy"] / 2
    return delay, energy


def write_candidates(kit, families, vts, out):
    rows, end_cap = candidate_rows(kit, families, vts)
    out.append(f"Candidate hold cells. Delay at an input slew of {INPUT_SLEW['FF']:g} ps (FF, "
               f"{kit.find(END_CELL, 'FF')[0].voltage:g} V, {kit.find(END_CELL, 'FF')[0].temperature:g} C) and "
               f"{INPUT_SLEW['SS']:g} ps (SS, {kit.find(END_CELL, 'SS')[0].voltage:g} V, "
               f"{kit.find(END_CELL, 'SS')[0].temperature:g} C),")
    out.append(f"driving {END_CELL} {END_PIN} ({end_cap['FF']:.3f} fF at FF, {end_cap['SS']:.3f} fF at SS) "
               f"plus {WIRE_CAP:g} fF, or in a chain the next cell of its kind plus {WIRE_CAP:g} fF.")
    out.append("hold = the smaller of rise and fall at FF, setup = the larger at SS, energy = internal energy "
               "from VDD per transition, mean of rise and fall.")
    header = ("cell", "area", "cin_ff", "ff_rise", "ff_fall", "ff_chain", "ss_rise", "ss_fall", "ss_chain",
              "leak_ff", "leak_tt", "leak_ss", "fj_ff", "fj_ss", "ps_um2", "ps_fj", "ss_ff")
    units = ("", "um2", "fF", "ps", "ps", "ps", "ps", "ps", "ps", "pW", "pW", "pW", "fJ", "fJ", "", "", "")
    widths = (22,) + (9,) * (len(header) - 1)
    out.append(columns(header, widths))
    out.append(columns(units, widths))
    for row in rows:
        hold = min(row["FF"]["cell_rise"], row["FF"]["cell_fall"])
        setup = max(row["SS"]["cell_rise"], row["SS"]["cell_fall"])
        values = (row["cell"], f"{row['area']:.4f}", f"{row['FF']['cin']:.3f}",
                  f"{row['FF']['cell_rise']:.1f}", f"{row['FF']['cell_fall']:.1f}",
                  f"{min(row['FF_chain']['cell_rise'], row['FF_chain']['cell_fall']):.1f}",
                  f"{row['SS']['cell_rise']:.1f}", f"{row['SS']['cell_fall']:.1f}",
                  f"{max(row['SS_chain']['cell_rise'], row['SS_chain']['cell_fall']):.1f}",
                  f"{row['FF_leakage']:.0f}", f"{row['TT_leakage']:.0f}", f"{row['SS_leakage']:.0f}",
                  f"{row['FF']['energy']:.3f}", f"{row['SS']['energy']:.3f}",
                  f"{hold / row['area']:.0f}", f"{hold / row['FF']['energy']:.0f}", f"{setup / hold:.2f}")
        out.append(columns(values, widths))
    out.append("")

    out.append("Fewest cells of one kind for each hold delay at FF, as a chain ending on the SI pin, with "
               "the slew carried from cell to cell")
    chains = []
    for row in rows:
        for target in CHAIN_TARGETS:
            for count in range(1, 16):
                fast, energy = chain(kit, row["cell"], count, "FF", end_cap["FF"])
                if min(fast.values()) >= target:
                    break
            else:
                raise Missing(f"{row['cell']}: 15 cells do not reach {target:g} ps")
            slow, _ = chain(kit, row["cell"], count, "SS", end_cap["SS"])
            chains.append({"cell": row["cell"], "vt": row["vt"], "target": target, "count": count,
                           "hold": min(fast.values()), "setup": max(slow.values()),
                           "area": count * row["area"], "energy": energy})
    widths = (22, 8, 7, 8, 8, 8, 8)
    out.append(columns(("cell", "target", "cells", "hold", "setup", "area", "energy"), widths))
    out.append(columns(("", "ps", "", "ps FF", "ps SS", "um2", "fJ FF"), widths))
    for item in chains:
        out.append(columns(chain_values(item), widths))
    out.append("")

    out.append("Least area for each hold delay, then least energy")
    for vt in vts:
        for target in CHAIN_TARGETS:
            choices = [item for item in chains if item["vt"] == vt and item["target"] == target]
            best = min(choices, key=lambda item: (round(item["area"], 4), item["energy"]))
            out.append(columns(chain_values(best), widths))
    out.append("")
    return rows


def columns(values, widths):
    return "".join(f"{value:<{width}}" for value, width in zip(values, widths)).rstrip()


def chain_values(item):
    return (item["cell"], f"{item['target']:g}", str(item["count"]), f"{item['hold']:.1f}",
            f"{item['setup']:.1f}", f"{item['area']:.4f}", f"{item['energy']:.3f}")


def write_pins(kit, families, out):
    out.append("LEF pins of the RVT cells: layer, bounding box (um) and the M2 tracks of the row on which "
               "a via lands on the pin")
    for family in families:
        cell = f"{family}_ASAP7_75t_R"
        width, _ = lef_size(kit, cell)
        line = f"  {cell:<22} width {width:.3f}"
        for name in ("A", "Y"):
            summary = pin_summary(kit, cell, name)
            box = " ".join(f"{value:.3f}" for value in summary["box"])
            line += f"   {name} {summary['layers']} ({box}) {summary['tracks']} tracks"
        out.append(line)
    out.append("")


def main():
    parser = argparse.ArgumentParser()
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser.add_argument("--liberty-dir", default=f"{flow_home}/platforms/asap7/lib/NLDM")
    parser.add_argument("--lef-dir", default=f"{flow_home}/platforms/asap7/lef")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--vts", default="R L")
    parser.add_argument("--out", required=True)
    parser.add_argument("families", nargs="+")
    options = parser.parse_args()

    kit = Kit(options.liberty_dir, options.lef_dir)
    out = []
    try:
        write_dont_use(kit, options.settings, out)
        write_candidates(kit, options.families, options.vts.split(), out)
        write_pins(kit, options.families, out)
    except (Missing, ValueError, OSError, IndexError, KeyError) as error:
        print(f"HOLD CELLS FAIL: {error}", file=sys.stderr)
        return 1
    if EXTRAPOLATED:
        out.append("Points outside a table, extended along its end segment")
    for where in sorted(EXTRAPOLATED):
        values = sorted(EXTRAPOLATED[where])
        out.append(f"  {where}: {values[0]:.2f} to {values[-1]:.2f}")
    text = "\n".join(out) + "\n"
    with open(options.out, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    print(f"HOLD CELLS PASS: {len(options.families)} families in {len(options.vts.split())} Vts, {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
