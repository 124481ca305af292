#!/usr/bin/env python3
# ==============================================================================
# check_views.py
# Hand-off views held to each other and the database
# ==============================================================================

import argparse
import gzip
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from verdict import check, fail, failures, listed, ok  # noqa: E402

CORNERS = ["SS", "TT", "FF"]
MODES   = ["func", "shift"]

# Edge of each port, by name
SIDES = [
    (r"smp_.*|clk|rst_n|ring_clk|ring_rst_n|scan_.*", "south"),
    (r"wld_.*|seq_.*",                                 "north"),
    (r"csc_in_.*|ring_in_.*",                          "west"),
    (r"csc_out_.*|ring_out_.*",                        "east"),
]
CENTRE_CHANNEL = 12.0
SUPPLY_LAYERS  = {"M8", "M9"}
TOLERANCE      = 0.0005

# The level's cell name, from --cell
TOP = None



# ------------------------------------------------------------------------------
# Database
# ------------------------------------------------------------------------------

DATABASE_SCRIPT = r"""
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
puts "block [$block getName]"
puts "die [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]"
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]]}]
    puts "port [$bterm getName] [$bterm getIoType] [$bterm getSigType] $loads"
}
set physical {}
set logical 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type]} {
        dict incr physical [$master getName]
    } else {
        incr logical
    }
}
dict for {name count} $physical {
    puts "physical $name $count"
}
puts "logical $logical"
puts "database read"
"""


def read_database(odb, work):
    if not odb.is_file():
        raise RuntimeError(f"no database {odb}")
    script = work / "database.tcl"
    script.write_text(DATABASE_SCRIPT)
    result = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "1", str(script)],
                            env={**os.environ, "HANDOFF_ODB": str(odb)},
                            capture_output=True, text=True, timeout=600)
    lines = result.stdout.splitlines()
    if result.returncode != 0 or "database read" not in lines:
        errors = [line for line in (result.stdout + result.stderr).splitlines() if re.search(r"error", line, re.I)]
        raise RuntimeError(f"openroad could not read {odb}: {(errors or ['no error message'])[-1][:200]}")
    database = {"ports": {}, "physical": {}, "logical": 0}
    for line in lines:
        words = line.split()
        if words[:1] == ["block"]:
            database["name"] = words[1]
        elif words[:1] == ["die"]:
            database["die"] = [float(value) for value in words[1:5]]
        elif words[:1] == ["port"]:
            name, direction, kind, loads = words[1:5]
            database["ports"][name] = {"direction": direction.lower(), "supply": kind in ("POWER", "GROUND"),
                                       "loads": int(loads)}
        elif words[:1] == ["physical"]:
            database["physical"][words[1]] = int(words[2])
        elif words[:1] == ["logical"]:
            database["logical"] = int(words[1])
    if "die" not in database or not database["ports"]:
        raise RuntimeError(f"no die or no ports in {odb}")
    return database


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

def read_lef(path):
    macros = {}
    macro = pin = pin_name = None
    section = None
    layer = None
    for raw in path.read_text().splitlines():
        words = raw.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "MACRO":
            macro = {"pins": {}, "size": None, "class": None}
            macros[words[1]] = macro
        elif macro is None:
            continue
        elif keyword == "PIN":
            pin_name = words[1]
            pin = {"direction": None, "use": "SIGNAL", "rects": []}
            macro["pins"][pin_name] = pin
            section = "pin"
        elif keyword == "OBS":
            section = "obs"
        elif keyword == "END":
            if (section == "pin" and words[1:] == [pin_name]) or section == "obs":
                section = None
        elif keyword == "SIZE" and section is None:
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword == "CLASS" and section is None:
            macro["class"] = words[1]
        elif keyword == "DIRECTION" and section == "pin":
            pin["direction"] = words[1].lower()
        elif keyword == "USE" and section == "pin":
            pin["use"] = words[1]
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT" and section == "pin":
            pin["rects"].append((layer, *[float(value) for value in words[1:5]]))
    return macros


def side_of(name):
    for pattern, side in SIDES:
        if re.fullmatch(pattern, name):
            return side
    return None


def pin_centre(rects):
    return (sum(r[1] + r[3] for r in rects) / (2 * len(rects)),
            sum(r[2] + r[4] for r in rects) / (2 * len(rects)))


def check_lef(path, database, clocks):
    macros = read_lef(path)
    if not check(list(macros) == [TOP], f"LEF holds the one macro {TOP}", f"found {listed(macros)}"):
        return None
    macro = macros[TOP]
    left, bottom, right, top = database["die"]
    width, height = right - left, top - bottom
    check(macro["class"] == "BLOCK", "LEF macro is of class BLOCK", f"class {macro['class']}")
    size = macro["size"]
    check(size is not None and abs(size[0] - width) < TOLERANCE and abs(size[1] - height) < TOLERANCE,
          f"LEF SIZE equals the die, {width:.3f} x {height:.3f} um", f"SIZE {size}")

    signal = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    ports = {name: port["direction"] for name, port in database["ports"].items() if not port["supply"]}
    difference = {(name, pin["direction"]) for name, pin in signal.items()} ^ set(ports.items())
    check(not difference, f"LEF signal pins equal the database's {len(ports)} signal ports",
          listed(name for name, _ in difference))
    marked = {name for name, pin in signal.items() if pin["use"] == "CLOCK"}
    check(clocks and marked == clocks, f"LEF clock pins are the clock ports {listed(clocks)}",
          f"USE CLOCK on {listed(marked) or 'no pin'}")

    # Pin sides
    wrong = []
    for name, pin in signal.items():
        side = side_of(name)
        rects = pin["rects"]
        if side is None or not rects:
            wrong.append(f"{name} ({'no side' if side is None else 'no shape'})")
            continue
        edges = {"south": min(r[2] for r in rects) < TOLERANCE,
                 "north": max(r[4] for r in rects) > height - TOLERANCE,
                 "west":  min(r[1] for r in rects) < TOLERANCE,
                 "east":  max(r[3] for r in rects) > width - TOLERANCE}
        if not edges[side] or sum(edges.values()) != 1:
            wrong.append(f"{name} (not on the {side} edge alone)")
    check(not wrong, f"every one of {len(signal)} signal pins lies on its edge", listed(wrong))

    # Abutment
    unlevel = []
    for name, pin in signal.items():
        if side_of(name) != "west":
            continue
        partner = name.replace("_in_", "_out_")
        if partner not in signal or not pin["rects"] or not signal[partner]["rects"]:
            unlevel.append(f"{partner} missing")
        elif abs(pin_centre(pin["rects"])[1] - pin_centre(signal[partner]["rects"])[1]) > TOLERANCE:
            unlevel.append(name)
    check(not unlevel, "every east pin has the y of its west counterpart", listed(unlevel))

    north = [pin_centre(pin["rects"])[0] for name, pin in signal.items() if side_of(name) == "north" and pin["rects"]]
    centre = (left + right) / 2
    check(north and max(abs(x - centre) for x in north) <= CENTRE_CHANNEL / 2,
          f"the {len(north)} weight-load and sequencer pins lie in the {CENTRE_CHANNEL:g} um centre channel",
          f"farthest {max((abs(x - centre) for x in north), default=0):.3f} um from the centre")
    samples = [pin_centre(pin["rects"])[0] for name, pin in signal.items() if name.startswith("smp_") and pin["rects"]]
    check(samples and min(samples) < centre < max(samples), "the sample pins straddle the south centre",
          f"x from {min(samples, default=0):.3f} to {max(samples, default=0):.3f} um")

    supply = {name: pin for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    check(set(supply) == {name for name, port in database["ports"].items() if port["supply"]},
          f"LEF supply pins equal the database's", f"LEF has {listed(supply)}")
    layers = {r[0] for pin in supply.values() for r in pin["rects"]}
    check(supply and layers <= SUPPLY_LAYERS, f"supply pins {listed(supply)} lie on {listed(SUPPLY_LAYERS)}",
          f"layers {listed(layers)}")
    return macro


# ------------------------------------------------------------------------------
# Verilog
# ------------------------------------------------------------------------------

def read_verilog(path):
    text = path.read_text()
    modules = re.findall(r"^module\s+(\S+?)\s*\(", text, re.M)
    check(modules == [TOP], f"{path.name} holds the one module {TOP}", f"modules {listed(modules)}")
    match = re.search(rf"^module\s+{TOP}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise RuntimeError(f"no module {TOP} in {path}")
    body = match.group(2)
    ports = {}
    for direction, low, high, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", body, re.M):
        for name in (n.strip() for n in names.split(",")):
            if low == "":
                ports[name] = direction
            else:
                first, last = sorted((int(low), int(high)))
                for bit in range(first, last + 1):
                    ports[f"{name}[{bit}]"] = direction
    masters = {}
    for master in re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", body, re.M):
        if master not in ("input", "output", "inout", "wire", "assign"):
            masters[master] = masters.get(master, 0) + 1
    return ports, masters


def check_netlists(views, database):
    signal = {name: port["direction"] for name, port in database["ports"].items() if not port["supply"]}
    every = {name: port["direction"] for name, port in database["ports"].items()}
    physical_count = sum(database["physical"].values())
    for file, expected, physical in [(f"{TOP}.v", signal, 0), (f"{TOP}_physical.v", every, physical_count)]:
        ports, masters = read_verilog(views / file)
        difference = set(ports.items()) ^ set(expected.items())
        check(not difference, f"{file} ports equal the database's {len(expected)} ports",
              listed(name for name, _ in difference))
        count = sum(masters.get(name, 0) for name in database["physical"])
        check(count == physical, f"{file} holds {physical} tap, decap and filler cells", f"found {count}")
        total = sum(masters.values())
        check(total == database["logical"] + physical, f"{file} holds {database['logical'] + physical} instances",
              f"found {total}")


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+')


def parse_liberty(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def statements():
        nonlocal position
        group = {"attributes": {}, "groups": []}
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                group["attributes"][name] = tokens[position + 1].strip('"')
                position += 2
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
            elif tokens[position] == "(":
                end = tokens.index(")", position)
                arguments = [t.strip('"') for t in tokens[position + 1:end] if t != ","]
                position = end + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = statements()
                    position += 1
                    child.update(kind=name, arguments=arguments)
                    group["groups"].append(child)
                else:
                    group["attributes"].setdefault(name, arguments)
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
            else:
                raise RuntimeError(f"unexpected '{tokens[position]}' after '{name}'")
        return group

    top = statements()
    if position != len(tokens) or len(top["groups"]) != 1:
        raise RuntimeError("unbalanced groups")
    return top["groups"][0]


def library_pins(cell):
    pins = {}
    for group in cell["groups"]:
        if group["kind"] == "pin":
            pins[group["arguments"][0]] = group
        elif group["kind"] == "bus":
            for member in group["groups"]:
                if member["kind"] == "pin":
                    member["attributes"].setdefault("direction", group["attributes"].get("direction"))
                    pins[member["arguments"][0]] = member
    return pins


def arcs_of(pin):
    found = {}
    for group in pin["groups"]:
        if group["kind"] == "timing":
            key = (group["attributes"].get("related_pin", ""), group["attributes"].get("timing_type", ""))
            found[key] = {table["kind"]: [float(v) for v in ",".join(table["attributes"].get("values", [])).split(",") if v.strip()]
                          for table in group["groups"]}
    return found


# Every table of every arc, as {(pin, related pin, timing type, table): (loads, values)}
def arc_tables(pins):
    found = {}
    for name, pin in pins.items():
        for group in pin["groups"]:
            if group["kind"] != "timing":
                continue
            related = group["attributes"].get("related_pin", "")
            kind = group["attributes"].get("timing_type", "")
            for table in group["groups"]:
                numbers = [[float(v) for v in ",".join(table["attributes"].get(axis, [])).split(",") if v.strip()]
                           for axis in ("index_1", "values")]
                found[(name, related, kind, table["kind"])] = tuple(numbers)
    return found


def corner_voltage(files):
    for file in files:
        opener = gzip.open if file.endswith(".gz") else open
        with opener(file, "rt") as handle:
            for _, line in zip(range(400), handle):
                match = re.search(r"nom_voltage\s*:\s*([0-9.]+)", line)
                if match:
                    return float(match.group(1))
    return None


def read_constraints(path):
    text = re.sub(r"\\\n\s*", " ", path.read_text())
    sources = dict(re.findall(r"^create_clock -name (\S+) .*\[get_ports \{([^}]+)\}\]", text, re.M))
    constant = set(re.findall(r"^set_case_analysis \S+ \[get_ports \{([^}]+)\}\]", text, re.M))
    no_hold = set()
    for line in re.findall(r"^set_false_path -hold (.*)$", text, re.M):
        if "-to" not in line and "-through" not in line:
            no_hold |= set(re.findall(r"get_ports \{([^}]+)\}", line))
    budgets = {}
    for clock, port in re.findall(r"^set_(?:input|output)_delay \S+ -clock \[get_clocks \{([^}]+)\}\].*"
                                  r"\[get_ports \{([^}]+)\}\]$", text, re.M):
        budgets.setdefault(port, set()).add(sources.get(clock, clock))
    loads = {port: float(load) for load, port in
             re.findall(r"^set_load -pin_load (\S+) \[get_ports \{([^}]+)\}\]$", text, re.M)}
    return {"clocks": set(sources.values()), "constant": constant, "no_hold": no_hold, "budgets": budgets,
            "sources": sources, "loads": loads}


def check_liberties(views, database, lef_area, voltages, mode):
    signal = {name: port["direction"] for name, port in database["ports"].items() if not port["supply"]}
    supply = {name for name, port in database["ports"].items() if port["supply"]}
    models = {}
    tables = {}
    for corner in CORNERS:
        path = views / f"{TOP}_{mode}_{corner}.lib"
        try:
            library = parse_liberty(path.read_text())
        except (OSError, RuntimeError, ValueError, IndexError) as error:
            fail(f"{path.name} cannot be read: {error}")
            continue
        check(library["arguments"] == [f"{TOP}_{mode}_{corner}"], f"{path.name} is library {TOP}_{mode}_{corner}",
              f"named {library['arguments']}")
        voltage = float(library["attributes"].get("nom_voltage", "nan"))
        check(voltage == voltages.get(corner), f"{path.name} is at {voltages.get(corner)} V, as the {corner} cell libraries",
              f"nom_voltage {voltage}")
        cells = [group for group in library["groups"] if group["kind"] == "cell"]
        if not check([c["arguments"] for c in cells] == [[TOP]], f"{path.name} holds the one cell {TOP}"):
            continue
        cell = cells[0]
        area = float(cell["attributes"].get("area", "nan"))
        check(lef_area is not None and abs(area - lef_area) < 0.01, f"{path.name} area equals the LEF footprint",
              f"area {area}, LEF {lef_area}")
        pins = library_pins(cell)
        directions = {name: pin["attributes"].get("direction") for name, pin in pins.items()}
        difference = set(directions.items()) ^ set(signal.items())
        check(not difference, f"{path.name} pins equal the {len(signal)} signal ports", listed(n for n, _ in difference))
        pg_pins = {group["arguments"][0] for group in cell["groups"] if group["kind"] == "pg_pin"}
        check(pg_pins == supply, f"{path.name} supply pins are {listed(supply)}", f"found {listed(pg_pins)}")
        models[corner] = {name: arcs_of(pin) for name, pin in pins.items()}
        models[corner]["_clocks"] = {name for name, pin in pins.items() if pin["attributes"].get("clock") == "true"}
        tables[corner] = arc_tables(pins)
    return models, tables


def check_arcs(models, database, constraints, mode):
    clocks, constant, no_hold = constraints["clocks"], constraints["constant"], constraints["no_hold"]
    for corner, model in models.items():
        missing = []
        if model["_clocks"] != clocks:
            missing.append(f"clock pins {listed(model['_clocks'])}")
        for name, port in database["ports"].items():
            if port["supply"] or name not in model:
                continue
            kinds = {kind for _, kind in model[name]}
            related = {pin for pin, _ in model[name]} - {""}
            if name in clocks:
                needed = {"min_clock_tree_path", "max_clock_tree_path"}
            elif port["direction"] == "output":
                needed = {"rising_edge"}
            elif name in constant or port["loads"] == 0:
                needed = set()
            else:
                needed = {"setup_rising"} | (set() if name in no_hold else {"hold_rising"})
            if not needed <= kinds or not related <= clocks:
                missing.append(name)
        check(not missing, f"{TOP}_{mode}_{corner}.lib has the arcs that the ports and {mode} SDC call for",
              listed(missing))

    # Scan chains
    if mode == "shift":
        budgets = constraints["budgets"]
        for corner, model in models.items():
            scan = [name for name, port in database["ports"].items() if re.fullmatch(r"scan_(in|out)\[\d+\]", name)]
            wrong = []
            for name in scan:
                kinds = {"setup_rising", "hold_rising"} if database["ports"][name]["direction"] == "input" \
                    else {"rising_edge"}
                arcs = {(pin, kind) for pin, kind in model.get(name, {}) if kind in kinds}
                expected = {(pin, kind) for pin in budgets.get(name, set()) for kind in kinds}
                if not expected or arcs != expected:
                    wrong.append(name)
            check(scan and not wrong, f"{TOP}_{mode}_{corner}.lib times all {len(scan)} scan ports "
                  "at the clock of their chain", listed(wrong))

    if len(models) != len(CORNERS):
        fail(f"{mode} arcs not compared across corners, a model is missing")
        return
    shapes = {corner: {(name, key) for name, arcs in model.items() if name != "_clocks" for key in arcs}
              for corner, model in models.items()}
    check(shapes["SS"] == shapes["TT"] == shapes["FF"], f"the three {mode} models have the same arcs",
          listed({f"{name} {pin} {kind}" for name, (pin, kind) in shapes["SS"] ^ shapes["FF"] | shapes["SS"] ^ shapes["TT"]}))

    slower = []
    compared = 0
    for name, arcs in models["SS"].items():
        if name == "_clocks":
            continue
        for key, tables in arcs.items():
            if key[1] != "rising_edge":
                continue
            for table in ("cell_rise", "cell_fall"):
                slow = tables.get(table, [])
                fast = models["FF"].get(name, {}).get(key, {}).get(table, [])
                compared += 1
                if not slow or len(slow) != len(fast) or any(f >= s for f, s in zip(fast, slow)):
                    slower.append(f"{name} {table}")
    check(compared and not slower, f"{mode} FF clock-to-output is below SS in all {compared} tables", listed(slower))


# ------------------------------------------------------------------------------
# Flat timing
# ------------------------------------------------------------------------------

# Every value of a Liberty view must agree with flat timing of the database
# with the SDC, its derates and the corner's parasitics, within the larger of
# the two limits.
ARC_PERCENT = 2.0
ARC_PS      = 3.0

ARC_CLASSES = {"setup_rising": "setup", "setup_falling": "setup", "hold_rising": "hold", "hold_falling": "hold",
               "min_clock_tree_path": "clock tree", "max_clock_tree_path": "clock tree",
               "rising_edge": "clock-to-output", "falling_edge": "clock-to-output"}

NUMBER = r"-?\d+\.\d+"
CHECK_TERMS = re.compile(r"(library (setup|hold|recovery|removal) time|clock gating (setup|hold) time)$")


def report_paths(path):
    text = path.read_text()
    if "Startpoint:" not in text:
        raise RuntimeError(f"no paths in {path.name}")
    for block in text.split("Startpoint:")[1:]:
        group = re.search(r"^Path Group: (.*)$", block, re.M)
        side = re.search(r"^Path Type: (max|min)$", block, re.M)
        lines = []
        for line in block.splitlines():
            match = re.match(rf"^\s*((?:{NUMBER}\s+)*)(.*?)\s*$", line)
            numbers = [float(value) for value in match.group(1).split()]
            if numbers:
                lines.append((numbers, match.group(2)))
        if not group or not side:
            raise RuntimeError(f"a path in {path.name} has no group or type")
        yield group.group(1), side.group(1), lines


def find_lines(lines, pattern):
    return [(numbers, text) for numbers, text in lines if re.fullmatch(pattern, text)]


# A check's value is its margin as the model defines it: the data arrival from
# the port less the clock latency at the register, plus the setup or recovery
# time, and the reverse for hold and removal.
def input_arcs(path, side, clock_ports):
    arcs = {}
    for group, path_side, lines in report_paths(path):
        names = group.split()
        if len(names) != 2 or names[1] not in ("rise", "fall"):
            continue
        port, rf = names
        edges = find_lines(lines, r"clock (\S+) \((rise|fall) edge\)")
        networks = find_lines(lines, r"clock network delay \((propagated|ideal)\)")
        delays = find_lines(lines, r"[v^] input external delay")
        arrivals = find_lines(lines, r"data arrival time")
        pessimism = find_lines(lines, r"clock reconvergence pessimism")
        terms = [(numbers, text) for numbers, text in lines if CHECK_TERMS.search(text)]
        if path_side != side or len(edges) != 2 or len(networks) != 2 or len(delays) != 1 or not arrivals \
                or len(terms) != 1 or len(pessimism) != 1:
            raise RuntimeError(f"unparsed path of {port} {rf} in {path.name}")
        if abs(pessimism[0][0][0]) > 1e-4:
            raise RuntimeError(f"clock reconvergence pessimism on the path of {port} in {path.name}")
        clock, edge = re.fullmatch(r"clock (\S+) \((rise|fall) edge\)", edges[1][1]).groups()
        if clock not in clock_ports:
            raise RuntimeError(f"{port} is captured by {clock}, which has no port")
        data = arrivals[0][0][-1] - edges[0][0][-1] - delays[0][0][0]
        latency = networks[1][0][0]
        term = terms[0][0][0]
        margin = data - latency - term if side == "max" else latency + term - data
        kind = ("setup" if side == "max" else "hold") + ("_rising" if edge == "rise" else "_falling")
        arcs[(port, clock_ports[clock], kind, f"{rf}_constraint")] = margin
    return arcs


def output_arcs(path, clock_ports):
    arcs = {}
    for group, side, lines in report_paths(path):
        edges = find_lines(lines, r"clock (\S+) \((rise|fall) edge\)")
        ports = find_lines(lines, r"([v^]) (\S+) \(out\)")
        if not edges or len(ports) != 1 or len(ports[0][0]) != 3:
            raise RuntimeError(f"unparsed output path in {path.name}")
        clock, edge = re.fullmatch(r"clock (\S+) \((rise|fall) edge\)", edges[0][1]).groups()
        marker, port = re.fullmatch(r"([v^]) (\S+) \(out\)", ports[0][1]).groups()
        slew, _, time = ports[0][0]
        rf = "rise" if marker == "^" else "fall"
        kind = "rising_edge" if edge == "rise" else "falling_edge"
        key = (port, clock_ports.get(clock, clock), kind)
        arcs[key + (f"cell_{rf}",)] = time - edges[0][0][-1]
        arcs[key + (f"{rf}_transition",)] = slew
    return arcs


def clock_arcs(path, port):
    arcs = {}
    text = path.read_text()
    for rf in ("rise", "fall"):
        match = re.search(rf"^{rf} -> {rf}$.*?^\s*({NUMBER})\s+({NUMBER})\s+latency$", text, re.M | re.S)
        if not match:
            raise RuntimeError(f"no {rf} latency in {path.name}")
        arcs[(port, "", "min_clock_tree_path", f"cell_{rf}")] = float(match.group(1))
        arcs[(port, "", "max_clock_tree_path", f"cell_{rf}")] = float(match.group(2))
    return arcs


def interpolated(loads, values, load):
    for index in range(1, len(loads)):
        if load <= loads[index] or index == len(loads) - 1:
            share = (load - loads[index - 1]) / (loads[index] - loads[index - 1])
            return values[index - 1] + share * (values[index] - values[index - 1])


def check_flat(view, flat, mode, corner, constraints):
    name = f"{TOP}_{mode}_{corner}"
    reports = flat / name
    if not (flat / f"{name}.flat").is_file():
        raise RuntimeError(f"no flat timing in {flat}, run it with make handoff-check")
    clock_ports = constraints["sources"]

    reference = input_arcs(reports / "inputs_max.rpt", "max", clock_ports)
    reference.update(input_arcs(reports / "inputs_min.rpt", "min", clock_ports))
    for port in clock_ports.values():
        reference.update(clock_arcs(reports / f"clock_{port}.rpt", port))
    # Clock-to-output at the SDC's load of each port and at the table loads
    late = {}
    early = {}
    for path in sorted(reports.glob("outputs_*.rpt")):
        side, load = re.fullmatch(r"outputs_(max|min)_(.*)\.rpt", path.name).groups()
        for key, value in output_arcs(path, clock_ports).items():
            if side == "min":
                if load == "sdc":
                    early[key] = value
                continue
            point = constraints["loads"].get(key[0]) if load == "sdc" else float(load)
            late.setdefault(key, {})[point] = value

    compared = 0
    out = []
    missing = []
    worst = (0.0, 0.0, "none")
    below = (0.0, "none")
    classes = {}
    for key, (loads, values) in sorted(view.items()):
        label = " ".join(part for part in key if part)
        if key[2] in ("rising_edge", "falling_edge"):
            if key not in late or len(loads) != len(values) or len(loads) < 2:
                missing.append(label)
                continue
            # Flat loads outside a table's index are left out, not extrapolated
            points = []
            for load, flat_value in sorted(late[key].items(), key=lambda item: item[0] or 0):
                if load is None:
                    missing.append(f"{label} at the SDC's load")
                    continue
                if not loads[0] <= load <= loads[-1]:
                    continue
                value = interpolated(loads, values, load)
                points.append((flat_value, value, f"{label} at {load:g} fF", load == constraints["loads"].get(key[0])))
                if key[3].startswith("cell_") and load == constraints["loads"].get(key[0]) and key in early \
                        and value - early[key] > below[0]:
                    below = (value - early[key], f"{label} at {load:g} fF")
        else:
            if len(values) != 1:
                missing.append(f"{label} (not one value)")
                continue
            points = [(reference.get(key), values[0], label, False)]
        if not points:
            missing.append(f"{label} at any load of its table")
        kind = ARC_CLASSES.get(key[2], key[2]) if "transition" not in key[3] else "output transition"
        for flat_value, value, where, at_sdc_load in points:
            if flat_value is None:
                missing.append(where)
                continue
            compared += 1
            deviation = value - flat_value
            limit = max(ARC_PS, ARC_PERCENT / 100 * abs(flat_value))
            if abs(deviation) > limit:
                out.append(f"{where} {value:.2f} ps against {flat_value:.2f}")
            if abs(deviation) / limit > abs(worst[1]):
                worst = (deviation, abs(deviation) / limit, where)
            for group in [kind] + ([f"{kind}, SDC load"] if at_sdc_load else []):
                count, largest = classes.get(group, (0, 0.0))
                classes[group] = (count + 1, deviation if abs(deviation) > abs(largest) else largest)
    extra = {key for key in set(reference) | set(late) if key not in view}
    missing += [" ".join(part for part in key if part) + " (not in the view)" for key in extra]

    check(compared and not out and not missing,
          f"{name}.lib: {compared} values of {len(view)} tables agree with flat timing within "
          f"{ARC_PERCENT:g}% or {ARC_PS:g} ps, worst {worst[0]:+.2f} ps ({worst[2]})",
          f"{len(out)} out, first {listed(out, 3)}" if out else f"no flat timing for {listed(missing, 3)}")
    return {"view": f"{name}.lib", "tables": len(view), "values": compared, "out": len(out) + len(missing),
            "worst": worst, "below": below, "classes": classes,
            "failures": out + [f"{where}, no flat timing" for where in missing]}


def write_record(path, record):
    lines = [f"# {path.name}",
             "# Generated by scripts/handoff/check_views.py: the Liberty views against flat timing of the",
             f"# database with the SDC's derates, limit the larger of {ARC_PERCENT:g}% and {ARC_PS:g} ps.",
             "# early_gap is how far the view's clock-to-output lies above the early flat arrival at the SDC's load",
             "# (not checked, the views hold late clock-to-output only).",
             f"{'view':<28} {'tables':>6} {'values':>6} {'out':>4} {'worst_ps':>9} {'of_limit':>8} "
             f"{'early_gap_ps':>12}  worst_at"]
    for entry in record:
        deviation, share, where = entry["worst"]
        lines.append(f"{entry['view']:<28} {entry['tables']:>6} {entry['values']:>6} {entry['out']:>4} "
                     f"{deviation:>+9.2f} {share:>8.2f} {entry['below'][0]:>12.1f}  {where}")
    lines += ["", f"{'view':<28} {'arcs':<32} {'values':>6} {'largest_ps':>10}"]
    for entry in record:
        lines += [f"{entry['view']:<28} {kind:<32} {count:>6} {largest:>+10.2f}"
                  for kind, (count, largest) in sorted(entry["classes"].items())]
    lines.append("")
    for entry in record:
        lines += [f"out  {entry['view']}  {failure}" for failure in entry["failures"]]
    path.write_text("\n".join(lines) + "\n")
    print(f"record of the flat comparison in {path}")


# ------------------------------------------------------------------------------
# SDC
# ------------------------------------------------------------------------------

READBACK_SCRIPT = r"""
foreach library $::env(HANDOFF_LIBS) {
    read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_CELL)
puts "libraries read"
read_sdc $::env(HANDOFF_SDC)
puts "clocks [llength [all_clocks]]"
puts "sdc read"
"""

FORBIDDEN = [r"^\s*source\b", r"^\s*read_sdc\b", r"-reference_pin", r"/opt/", r"\$::env", r"\binfo exists\b",
             r"\bat_mean_arrival\b"]


def check_constraints(views, work, libraries):
    script = work / "readback.tcl"
    script.write_text(READBACK_SCRIPT)
    for mode in MODES:
        for corner in CORNERS:
            path = views / f"{TOP}_{mode}_{corner}.sdc"
            if not path.is_file() or path.stat().st_size == 0:
                fail(f"{path.name} missing")
                continue
            text = path.read_text()
            found = [pattern for pattern in FORBIDDEN if re.search(pattern, text, re.M)]
            if not re.search(r"^set_units -time \S+ -capacitance \S+$", text, re.M):
                found.append("no set_units")
            check(not found, f"{path.name} stands alone", f"matches {listed(found)}")
            result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(script)],
                                    env={**os.environ, "HANDOFF_LIBS": libraries[corner],
                                         "HANDOFF_NETLIST": str(views / f"{TOP}.v"), "HANDOFF_SDC": str(path),
                                         "HANDOFF_CELL": TOP},
                                    capture_output=True, text=True, timeout=600)
            output = (result.stdout + result.stderr).splitlines()
            after = output[output.index("libraries read") + 1:] if "libraries read" in output else output
            complaints = [line for line in after if re.search(r"error|warning", line, re.I)]
            clocks = [int(line.split()[1]) for line in after if line.startswith("clocks ")]
            check(result.returncode == 0 and "sdc read" in after and not complaints and clocks and clocks[0] > 0,
                  f"{path.name} reads back in a fresh sta session with {clocks[0] if clocks else 0} clocks",
                  (complaints or after[-1:] or ["no output"])[0][:200])


# ------------------------------------------------------------------------------
# GDS and SPEF
# ------------------------------------------------------------------------------

def check_gds(path, database):
    try:
        import klayout.db as kdb
    except ImportError:
        fail("GDS not checked, the klayout Python module is missing")
        return
    layout = kdb.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    if not check(tops == [TOP], f"{path.name} has the one top cell {TOP}", f"top cells {listed(tops)}"):
        return
    box = layout.top_cells()[0].dbbox()
    die = database["die"]
    check(all(abs(a - b) < TOLERANCE for a, b in zip((box.left, box.bottom, box.right, box.top), die)),
          f"{path.name} extent equals the die", f"extent {box}")


# The last net of a SPEF can be longer than any tail read, so the nets are
# counted over the whole file.
def check_spef(path):
    text = path.read_bytes()
    head = text[:4096].decode(errors="replace")
    design = re.search(r'^\*DESIGN\s+"([^"]*)"', head, re.M)
    nets = text.count(b"\n*D_NET ")
    check(design and design.group(1) == TOP and nets > 0 and text.rstrip().endswith(b"*END"),
          f"{path.name} is a complete SPEF of {TOP}, {nets} nets",
          f"design {design.group(1) if design else 'not named'}")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--odb", type=Path, required=True)
    parser.add_argument("--liberty", nargs=2, action="append", default=[], metavar=("CORNER", "FILES"))
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--flat", type=Path, required=True, help="folder of the flat timing reports (flat_arcs.tcl)")
    parser.add_argument("--cell", required=True, help="the level's cell name, scamander or scamander_l4")
    arguments = parser.parse_args()
    global TOP
    TOP = arguments.cell
    views = arguments.views
    arguments.work.mkdir(parents=True, exist_ok=True)

    libraries = {corner: files for corner, files in arguments.liberty}
    for corner in CORNERS:
        files = libraries.get(corner, "").split()
        if not files or not all(Path(file).is_file() for file in files):
            print(f"FAIL  no cell libraries for {corner}")
            print("handoff-check: FAIL, cannot run")
            return 1

    expected = [f"{TOP}.gds", f"{TOP}.v", f"{TOP}_physical.v", f"{TOP}.lef"] + \
        [f"{TOP}_{corner}.spef" for corner in CORNERS] + \
        [f"{TOP}_{mode}_{corner}.{kind}" for kind in ("sdc", "lib") for mode in MODES for corner in CORNERS]
    absent = [name for name in expected if not (views / name).is_file() or (views / name).stat().st_size == 0]
    check(not absent, f"all {len(expected)} views are in {views}", f"missing {listed(absent)}")

    try:
        database = read_database(arguments.odb, arguments.work)
    except (RuntimeError, subprocess.TimeoutExpired, FileNotFoundError) as error:
        fail(str(error))
        print(f"handoff-check: FAIL, {len(failures)} failed, the database could not be read")
        return 1
    ok(f"database {arguments.odb.name}: {len(database['ports'])} ports")
    check(database.get("name") == TOP, f"the database holds the block {TOP}", f"block {database.get('name')}")

    constraints = {}
    for mode in MODES:
        if f"{TOP}_{mode}_SS.sdc" in absent:
            fail(f"{mode} arcs and LEF clock pins not checked, {TOP}_{mode}_SS.sdc is missing")
        else:
            constraints[mode] = read_constraints(views / f"{TOP}_{mode}_SS.sdc")
    clocks = constraints.get("func", {}).get("clocks", set())

    steps = [
        (f"{TOP}.lef", lambda: check_lef(views / f"{TOP}.lef", database, clocks)),
        (f"{TOP}.v",   lambda: check_netlists(views, database)),
        (f"{TOP}.gds", lambda: check_gds(views / f"{TOP}.gds", database)),
    ]
    results = {}
    for name, step in steps:
        if name in absent:
            continue
        try:
            results[name] = step()
        except (OSError, RuntimeError, ValueError, IndexError, KeyError) as error:
            fail(f"{name} could not be checked: {error}")

    for corner in CORNERS:
        if f"{TOP}_{corner}.spef" not in absent:
            check_spef(views / f"{TOP}_{corner}.spef")

    macro = results.get(f"{TOP}.lef")
    lef_area = macro["size"][0] * macro["size"][1] if macro and macro["size"] else None
    voltages = {corner: corner_voltage(libraries[corner].split()) for corner in CORNERS}
    record = []
    for mode in MODES:
        models, tables = check_liberties(views, database, lef_area, voltages, mode)
        if mode in constraints:
            check_arcs(models, database, constraints[mode], mode)
        for corner in CORNERS:
            if corner not in tables:
                fail(f"{TOP}_{mode}_{corner}.lib not compared with flat timing, it could not be read")
            elif mode not in constraints:
                fail(f"{TOP}_{mode}_{corner}.lib not compared with flat timing, no {mode} SDC")
            else:
                try:
                    record.append(check_flat(tables[corner], arguments.flat, mode, corner, constraints[mode]))
                except (OSError, RuntimeError, ValueError, IndexError) as error:
                    fail(f"{TOP}_{mode}_{corner}.lib not compared with flat timing: {error}")
    write_record(arguments.work / "flat_arcs.txt", record)

    if f"{TOP}.v" in absent:
        fail(f"SDCs not read back, {TOP}.v is missing")
    else:
        check_constraints(views, arguments.work, libraries)

    verdict = "pass" if not failures else f"FAIL, {len(failures)} failed"
    print(f"handoff-check: {verdict}")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
