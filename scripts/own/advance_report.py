#!/usr/bin/env python3
# =============================================================================
# advance_report.py
# Advance enable report from the setup and hold sessions
# =============================================================================

import argparse
import hashlib
import re
import sys
from pathlib import Path

SECTIONS = ["input", "endpoint", "gate", "register", "sram", "total", "end"]
FIELDS = {"input": 7, "endpoint": 4, "gate": 3, "register": 4, "sram": 2, "total": 2, "end": 0}
TOTALS = ["gate", "flop", "sram", "timed_registers"]

# Registers and gates that the enable leaves running, by name, first match
# wins. Anything left over fails the check, so a new register group must be
# placed behind an enabled gate or given a class here.
CLASSES = [
    ("weight load", r"^u_wload\.", "the weight-load port is not frozen"),
    ("commit tracking", r"^u_epoch_ctrl\.(late_commit|pending_late)\b", "follows the weight loader's commits"),
    ("SRAM read return", r"^u_wstore\.(g_sram\[\d+\]\.u_sram\.(read_pending|u_ecc_dec\.)|(u_)?(accessed|returned)_)",
     "the word is taken in the cycle after every read"),
    ("ECC counters", r"^u_wstore\.(corrected_count|uncorrectable_count|last_)", "the ECC counters are not frozen"),
    ("register access", r"^u_(csr|cdc_handshake)\.", "ring register access is not frozen"),
]
STRUCTURAL = {
    "reset synchronizer": "asynchronous reset, released on its own clock",
    "ring_clk domain": "clocked by ring_clk, which the enable does not reach",
    "SRAM macro": "the SRAM clock is never gated and writes are not frozen",
    "SRAM clock gate": "enabled by the SRAM's chip enable, never by the advance",
    "unclassified": "in no class, so the check fails",
}
REASONS = {**STRUCTURAL, **{label: reason for label, _, reason in CLASSES}}


class ReportError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def unit(endpoint):
    return plain(endpoint).split(".")[0].split("/")[0]


def instance(endpoint):
    return endpoint.rsplit("/", 1)[0]


def bus(name):
    return re.sub(r"\[\d+\]", "[*]", re.sub(r"\$_.*$", "", plain(name)))


def number(value, digits=1):
    return "-" if value is None else f"{value:.{digits}f}"


def annotation(session):
    return "none read" if session["annotation"] == "-" else session["annotation"]


def slack_value(text):
    return None if text in ("none", "-") else float(text)


# ------------------------------------------------------------------------------
# Session files
# ------------------------------------------------------------------------------

def read_session(path):
    path = Path(path)
    if not path.is_file():
        raise ReportError(f"no session file {path}")
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("# corner"):
        raise ReportError(f"{path} has no header")
    session = {"header": lines[0][2:], "sections": {}}
    section = None
    for line in lines[1:]:
        match = re.fullmatch(r"\[(\w+)\]", line)
        if match:
            section = match.group(1)
            if section not in SECTIONS or section in session["sections"]:
                raise ReportError(f"{path}: unexpected section [{section}]")
            session["sections"][section] = []
            continue
        fields = line.split("\t")
        if section is None:
            if len(fields) != 2 or fields[0] not in ("period", "annotation"):
                raise ReportError(f"{path}: cannot read '{line}'")
            session[fields[0]] = fields[1]
            continue
        if len(fields) != FIELDS[section]:
            raise ReportError(f"{path}: cannot read '{line}' in [{section}]")
        session["sections"][section].append(fields)
    missing = [name for name in SECTIONS if name not in session["sections"]]
    if missing:
        raise ReportError(f"{path} has no section {', '.join(f'[{name}]' for name in missing)}")
    for key in ("period", "annotation"):
        if key not in session:
            raise ReportError(f"{path} gives no {key}")
    for name in ("input", "endpoint", "register", "total"):
        if not session["sections"][name]:
            raise ReportError(f"{path}: section [{name}] is empty")

    try:
        session["period"] = float(session["period"])
        session["inputs"] = {
            register: {"slack": slack_value(slack), "delay": slack_value(delay), "reference": reference,
                       "reference_arrival": slack_value(reference_arrival), "arrival": slack_value(arrival),
                       "required": slack_value(required)}
            for register, slack, delay, reference, reference_arrival, arrival, required in session["sections"]["input"]}
        session["endpoints"] = {(register, endpoint): (kind, slack_value(slack))
                                for register, endpoint, kind, slack in session["sections"]["endpoint"]}
        session["gates"] = {gate: source for gate, source, _ in session["sections"]["gate"]}
        session["gate_enables"] = {gate: enable for gate, _, enable in session["sections"]["gate"]}
        session["chip_enables"] = {sram: enable for sram, enable in session["sections"]["sram"]}
        session["registers"] = {name: (kind, source, asynchronous == "1")
                                for name, kind, source, asynchronous in session["sections"]["register"]}
        session["totals"] = {kind: int(count) for kind, count in session["sections"]["total"]}
    except ValueError as error:
        raise ReportError(f"{path}: {error}")
    if sorted(session["totals"]) != sorted(TOTALS):
        raise ReportError(f"{path}: [total] gives {', '.join(session['totals'])}, expected {', '.join(TOTALS)}")
    return session


# ------------------------------------------------------------------------------
# Register count
# ------------------------------------------------------------------------------

def name_class(name):
    for label, pattern, _ in CLASSES:
        if re.search(pattern, plain(name)):
            return label
    return "unclassified"


def count_registers(session):
    """Each register and gate in exactly one class, with the gate counts."""
    endpoints = session["endpoints"]
    advance = set(session["inputs"])
    reached_gates = {}
    data_enabled = {}
    for register, endpoint in endpoints:
        kind = endpoints[(register, endpoint)][0]
        if kind == "gate":
            reached_gates.setdefault(instance(endpoint), set()).add(register)
        elif kind in ("register", "sram"):
            data_enabled.setdefault(instance(endpoint), set()).add(register)

    gates = session["gates"]

    def enabling_gate(gate):
        seen = set()
        while gate in gates and gate not in seen:
            if gate in reached_gates:
                return gate
            seen.add(gate)
            source = gates[gate]
            gate = source[5:] if source.startswith("gate:") else None
        return None

    def clock_root(source):
        seen = set()
        while source.startswith("gate:") and source[5:] in gates and source not in seen:
            seen.add(source)
            source = gates[source[5:]]
        return source

    # SRAM clock gates are found by the SRAMs they clock, not by name
    macro_srams = {}
    for name, (kind, source, _) in session["registers"].items():
        if kind == "sram" and source.startswith("gate:"):
            macro_srams.setdefault(source[5:], []).append(name)

    gate_rows = {}
    for gate, source in gates.items():
        enabled_by = enabling_gate(gate)
        label = None
        if not enabled_by:
            if clock_root(source) == "port:ring_clk":
                label = "ring_clk domain"
            elif gate in macro_srams:
                label = "SRAM clock gate"
            else:
                label = name_class(gate)
        gate_rows[gate] = {"source": source, "enabled_by": enabled_by,
                           "from": sorted(reached_gates.get(gate, ())), "flops": 0, "srams": 0, "class": label}

    # An SRAM clock gate must follow the chip enable of its SRAM alone
    problems = []
    for gate, srams in sorted(macro_srams.items()):
        if gate not in gate_rows:
            continue
        row = gate_rows[gate]
        if row["enabled_by"] == gate:
            problems.append(f"SRAM clock gate {plain(gate)} has its enable reached from seq_adv_en through "
                            f"{', '.join(plain(name) for name in row['from'])}")
        elif row["enabled_by"]:
            problems.append(f"SRAM clock gate {plain(gate)} is clocked from {plain(row['enabled_by'])}, "
                            f"whose enable is reached from seq_adv_en")
        for sram in sorted(srams):
            enable = session["gate_enables"][gate]
            chip_enable = session["chip_enables"].get(sram, "other:not listed")
            if enable != chip_enable:
                problems.append(f"SRAM clock gate {plain(gate)} is enabled from {plain(enable)}, but the chip "
                                f"enable of {plain(sram)} comes from {plain(chip_enable)}")

    classes = {}
    for name, (kind, source, asynchronous) in session["registers"].items():
        gate = source[5:] if source.startswith("gate:") else None
        if gate is not None and gate not in gate_rows:
            problems.append(f"{plain(name)} is clocked by {plain(gate)}, which is no clock gate of the database")
            gate = None
        if name in advance:
            label = "advance register"
        elif gate is not None and gate_rows[gate]["enabled_by"]:
            label = "gated"
        elif name in data_enabled:
            label = "data enable"
        elif asynchronous and re.search(r"^u_(core|ring)_reset\.", plain(name)):
            label = "reset synchronizer"
        elif clock_root(source) == "port:ring_clk":
            label = "ring_clk domain"
        elif kind == "sram":
            label = "SRAM clock gate" if gate is not None and gate_rows[gate]["class"] == "SRAM clock gate" \
                else "SRAM macro"
        elif source.startswith("other:"):
            label = "unclassified"
        else:
            label = name_class(name)
        if gate is not None:
            gate_rows[gate]["flops" if kind == "flop" else "srams"] += 1
        classes.setdefault(label, []).append(name)

    for gate, row in gate_rows.items():
        if row["class"] == "unclassified":
            problems.append(f"clock gate {plain(gate)} is not enabled by an advance register and is in no class")
    for name in classes.get("unclassified", []):
        kind, source, _ = session["registers"][name]
        problems.append(f"{plain(name)} ({kind}, clock {plain(source)}) is neither frozen nor in a class")

    totals = session["totals"]
    registers = totals["flop"] + totals["sram"]
    counted = sum(len(names) for names in classes.values())
    if counted != registers or len(session["registers"]) != registers:
        problems.append(f"the classes hold {counted} registers, the database {totals['flop']} flops and "
                        f"{totals['sram']} SRAMs")
    if registers != totals["timed_registers"]:
        problems.append(f"the database holds {registers} registers and OpenSTA times {totals['timed_registers']}")
    if len(gates) != totals["gate"]:
        problems.append(f"{len(gates)} clock gates listed, the database holds {totals['gate']}")
    behind = sum(row["flops"] + row["srams"] for row in gate_rows.values() if row["enabled_by"])
    if behind != len(classes.get("gated", [])):
        problems.append(f"the enabled gates clock {behind} registers, but {len(classes.get('gated', []))} are counted as gated")
    missing = sorted(set(reached_gates) - set(gates))
    if missing:
        problems.append(f"{len(missing)} enable endpoints are on no listed clock gate, such as {plain(missing[0])}")
    if len(session["chip_enables"]) != totals["sram"]:
        problems.append(f"{len(session['chip_enables'])} SRAM chip enables listed, the database holds "
                        f"{totals['sram']} SRAMs")
    return {"gates": gate_rows, "classes": classes, "data_enabled": data_enabled, "macro_srams": macro_srams,
            "problems": problems}


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

def input_table(setup, hold):
    lines = [f"{'Register':48} {'Arrival SS':>10} {'Inside SS':>10} {'Setup SS':>9} "
             f"{'Arrival FF':>10} {'Inside FF':>10} {'Hold FF':>9}"]
    for register in sorted(setup["inputs"]):
        late = setup["inputs"][register]
        early = hold["inputs"].get(register, {})
        cells = []
        for path in (late, early):
            inside = None
            if None not in (path.get("arrival"), path.get("reference_arrival"), path.get("delay")):
                inside = path["arrival"] - path["reference_arrival"] - path["delay"]
            cells.append((path.get("arrival"), inside, path.get("slack")))
        lines.append(f"{plain(register):48} {number(cells[0][0]):>10} {number(cells[0][1]):>10} {number(cells[0][2]):>9} "
                     f"{number(cells[1][0]):>10} {number(cells[1][1]):>10} {number(cells[1][2]):>9}")
    return lines


def budget_lines(setup, hold, setup_budget):
    period = setup["period"]
    lines = []
    for label, session in (("Setup at SS", setup), ("Hold at FF", hold)):
        delays = sorted({path["delay"] for path in session["inputs"].values() if path["delay"] is not None})
        references = sorted({(path["reference"], path["reference_arrival"]) for path in session["inputs"].values()
                             if path["delay"] is not None})
        where = ", ".join("the ideal clock edge" if reference == "-" else
                          f"the clock's arrival at {plain(reference)} ({number(arrival)} ps)"
                          for reference, arrival in references)
        lines.append(f"{label}: input delay {', '.join(number(delay, 2) for delay in delays) or '-'} ps after "
                     f"{where or '-'}.")
    lines.append(f"The port budget is {100 * setup_budget:.0f}% of the {period:.2f} ps clk period outside "
                 f"({setup_budget * period:.2f} ps) and the rest inside. Inside is the port to D delay.")
    return lines


def register_rows(setup, hold, count):
    rows = []
    for register in sorted(setup["inputs"]):
        ends = sorted(endpoint for name, endpoint in setup["endpoints"] if name == register)
        kinds = [setup["endpoints"][(register, endpoint)][0] for endpoint in ends]
        setup_slacks = [setup["endpoints"][(register, endpoint)][1] for endpoint in ends]
        hold_slacks = [hold["endpoints"].get((register, endpoint), (None, None))[1] for endpoint in ends]
        gates = [row for row in count["gates"].values() if register in row["from"]]
        behind = sum(row["flops"] + row["srams"] for row in gates)
        enabled = sum(1 for name, sources in count["data_enabled"].items()
                      if register in sources and name in count["classes"].get("data enable", []))
        rows.append({"register": plain(register),
                     "units": ", ".join(sorted({unit(endpoint) for endpoint in ends if endpoint != "-"})),
                     "ends": len(ends), "flops": kinds.count("register"), "gates": kinds.count("gate"),
                     "srams": kinds.count("sram"), "behind": behind, "enabled": enabled,
                     "setup": min((slack for slack in setup_slacks if slack is not None), default=None),
                     "hold": min((slack for slack in hold_slacks if slack is not None), default=None)})
    return rows


def summary_table(rows):
    lines = [f"{'Register':48} {'Unit':24} {'Ends':>5} {'Regs':>5} {'Gates':>5} {'SRAM':>5} "
             f"{'Gated':>6} {'Data':>5} {'Setup SS':>9} {'Hold FF':>9}"]
    for row in rows:
        lines.append(f"{row['register']:48} {row['units']:24} {row['ends']:5d} {row['flops']:5d} {row['gates']:5d} "
                     f"{row['srams']:5d} {row['behind']:6d} {row['enabled']:5d} "
                     f"{number(row['setup']):>9} {number(row['hold']):>9}")
    return lines


def endpoint_table(keys, setup, hold):
    lines = [f"{'Register':48} {'Endpoint':68} {'Kind':8} {'Setup SS':>9} {'Hold FF':>9}"]
    for register, endpoint in keys:
        kind, setup_slack = setup["endpoints"][(register, endpoint)]
        hold_slack = hold["endpoints"].get((register, endpoint), (None, None))[1]
        lines.append(f"{plain(register):48} {plain(endpoint):68} {kind:8} "
                     f"{number(setup_slack):>9} {number(hold_slack):>9}")
    return lines


def ordered(keys, session):
    return sorted(keys, key=lambda key: (session["endpoints"][key][1] is not None,
                                         session["endpoints"][key][1] or 0, key))


def count_table(count, totals):
    classes = count["classes"]
    gates = count["gates"]
    enabled_gates = [row for row in gates.values() if row["enabled_by"]]
    lines = [f"{'Class':22} {'Registers':>9} {'Gates':>6}  Reason"]

    def add(label, registers, gate_count, reason):
        lines.append(f"{label:22} {registers:9d} {gate_count:>6}  {reason}")

    add("gated", len(classes.get("gated", [])), len(enabled_gates),
        "behind a clock gate whose enable an advance register reaches")
    add("data enable", len(classes.get("data enable", [])), "-", "an advance register reaches the D pin")
    add("advance register", len(classes.get("advance register", [])), "-", "the enable's own registers")
    for label in list(STRUCTURAL) + [label for label, _, _ in CLASSES]:
        if label == "unclassified":
            continue
        registers = len(classes.get(label, []))
        gate_count = sum(1 for row in gates.values() if row["class"] == label)
        if registers or gate_count or label == "SRAM clock gate":
            add(label, registers, gate_count, REASONS[label])
    unclassified = len(classes.get("unclassified", []))
    unclassified_gates = sum(1 for row in gates.values() if row["class"] == "unclassified")
    if unclassified or unclassified_gates:
        add("unclassified", unclassified, unclassified_gates, REASONS["unclassified"])
    counted = sum(len(names) for names in classes.values())
    lines.append(f"{'total':22} {counted:9d} {len(gates):6d}  "
                 f"database: {totals['flop']} flops, {totals['sram']} SRAMs, {totals['gate']} clock gates, "
                 f"{totals['timed_registers']} registers timed by OpenSTA")
    return lines


def macro_gate_lines(count, session):
    if not count["macro_srams"]:
        return []
    lines = ["", "An SRAM clock gate passes an edge only in the cycles in which its SRAM is accessed. Its enable",
             "is the SRAM's chip enable, and the advance enable takes no part, because the weight-load port is",
             "never frozen and a read issued at the last enabled edge is taken by the SRAM at the next edge",
             "whatever the enable. Each gate's enable and its SRAM's chip enable are traced back through",
             "buffers and inverters and must meet at the same register:", "",
             f"{'SRAM clock gate':48} {'SRAM':36} Enable from"]
    for gate, srams in sorted(count["macro_srams"].items(), key=lambda item: plain(item[0])):
        enable = plain(session["gate_enables"].get(gate, "other:not listed"))
        for sram in sorted(srams):
            lines.append(f"{plain(gate):48} {plain(sram):36} {enable}")
    return lines


def gate_table(count):
    lines = [f"{'Clock gate':74} {'Flops':>6} {'SRAM':>5}  Enabled from / class"]
    rows = sorted(count["gates"].items(), key=lambda item: (item[1]["enabled_by"] is None, plain(item[0])))
    for gate, row in rows:
        if row["enabled_by"]:
            source = ", ".join(plain(name).replace("u_seq_ctrl.", "") for name in row["from"])
            if row["enabled_by"] != gate:
                source = f"clock from {plain(row['enabled_by'])}"
        else:
            source = f"not enabled, {row['class']}"
        lines.append(f"{plain(gate):74} {row['flops']:6d} {row['srams']:5d}  {source}")
    return lines


def bus_lines(names):
    groups = {}
    for name in names:
        groups[bus(name)] = groups.get(bus(name), 0) + 1
    return [f"  {group:70} {members:5d}" for group, members in sorted(groups.items())]


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--setup", required=True)
    parser.add_argument("--hold", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--short", required=True)
    parser.add_argument("--figure", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--run", default="")
    parser.add_argument("--setup-budget", type=float, required=True)
    parser.add_argument("--hold-budget", type=float, required=True)
    arguments = parser.parse_args()
    figure = Path(arguments.figure)

    try:
        setup = read_session(arguments.setup)
        hold = read_session(arguments.hold)
    except ReportError as error:
        figure.write_text(f"advance_enable: FAIL, cannot run, {error}\n")
        print(f"FAIL  {error}")
        return 1

    failures = []

    # Same database in both sessions
    for key in ("gates", "gate_enables", "chip_enables", "registers", "totals"):
        if setup[key] != hold[key]:
            failures.append(f"the SS and FF sessions differ in their {key}")
    if set(setup["endpoints"]) != set(hold["endpoints"]):
        failures.append(f"the corners found different endpoints ({len(setup['endpoints'])} at SS, "
                        f"{len(hold['endpoints'])} at FF)")
    if set(setup["inputs"]) != set(hold["inputs"]):
        failures.append("the corners found different registers of seq_adv_en")
    for label, session in (("SS", setup), ("FF", hold)):
        match = re.fullmatch(r"(\d+) drivers unannotated, (\d+) of them with a load, (\d+) partially annotated",
                             session["annotation"])
        if match and int(match.group(2)) + int(match.group(3)) > 0:
            failures.append(f"the {label} SPEF leaves {match.group(2)} loaded drivers without parasitics and "
                            f"{match.group(3)} partially annotated")
        elif not match and session["annotation"] != "-":
            failures.append(f"cannot read the {label} annotation '{session['annotation']}'")

    # Input paths and budget
    period = setup["period"]
    for register in sorted(setup["inputs"]):
        late = setup["inputs"][register]
        early = hold["inputs"].get(register, {})
        if late["slack"] is None or early.get("slack") is None:
            failures.append(f"seq_adv_en to {plain(register)} is not timed")
            continue
        if late["slack"] <= 0 or early["slack"] <= 0:
            failures.append(f"seq_adv_en to {plain(register)}: setup {late['slack']:.1f} ps, hold {early['slack']:.1f} ps")
        if late["delay"] < arguments.setup_budget * period - 0.01:
            failures.append(f"seq_adv_en's maximum input delay is {late['delay']:.2f} ps, less than the "
                            f"{100 * arguments.setup_budget:.0f}% budget ({arguments.setup_budget * period:.2f} ps)")
        if early["delay"] > arguments.hold_budget * period + 0.01:
            failures.append(f"seq_adv_en's minimum input delay is {early['delay']:.2f} ps, more than the "
                            f"hold budget ({arguments.hold_budget * period:.2f} ps)")

    # Register endpoints
    for register, endpoint in sorted(setup["endpoints"]):
        setup_slack = setup["endpoints"][(register, endpoint)][1]
        hold_slack = hold["endpoints"].get((register, endpoint), (None, None))[1]
        if setup_slack is None or hold_slack is None:
            failures.append(f"{plain(register)} to {plain(endpoint)} is not timed")
        elif setup_slack <= 0 or hold_slack <= 0:
            failures.append(f"{plain(register)} to {plain(endpoint)}: setup {setup_slack:.1f} ps, hold {hold_slack:.1f} ps")

    count = count_registers(setup)
    failures += count["problems"]

    # Header
    database = Path(arguments.database)
    digest = hashlib.sha256(database.read_bytes()).hexdigest()[:16] if database.is_file() else "missing"
    header = ["Advance enable paths and register count",
              "Generated by scripts/own/advance_enable.sh with advance_paths.tcl and advance_report.py",
              "",
              f"Database:  {arguments.database} (sha256 {digest})",
              f"Run:       {arguments.run or 'not named (OWN_RUN unset)'}",
              f"SDC:       {arguments.sdc}",
              f"Setup:     {setup['header']}",
              f"Hold:      {hold['header']}",
              f"SPEF SS:   {annotation(setup)}",
              f"SPEF FF:   {annotation(hold)}"]

    rows = register_rows(setup, hold, count)
    setup_order = ordered(list(setup["endpoints"]), setup)
    hold_order = ordered(list(hold["endpoints"]), hold)
    worst = 10

    inputs = ["1 Input paths from seq_adv_en", ""] + budget_lines(setup, hold, arguments.setup_budget) + [""] \
        + input_table(setup, hold)
    summary = ["2 Registers of seq_adv_en", "",
               "Ends counts the endpoints each register reaches (register D pins, gate enables and SRAM pins).",
               "Gated counts the registers behind the gates it enables, Data those it reaches only on a D pin.", ""] \
        + summary_table(rows)
    worst_setup = ["3 Worst endpoints", "", f"The {worst} lowest setup slacks at SS:", ""] \
        + endpoint_table(setup_order[:worst], setup, hold)
    worst_hold = ["", f"The {worst} lowest hold slacks at FF:", ""] \
        + endpoint_table([key for key in hold_order if key in setup["endpoints"]][:worst], setup, hold)
    totals = ["4 Register count", "",
              "Every flop and SRAM of the database is counted once, by the first rule that holds:",
              "advance register, gated, data enable, then the classes of registers left running.", ""] \
        + count_table(count, setup["totals"]) + macro_gate_lines(count, setup)
    classes = count["classes"]
    data_lines = ["", "Registers with an advance register on the D pin and no enabled gate (the advance may",
                  "act as a load enable or as data, which the structure does not tell apart):", ""] \
        + bus_lines(classes.get("data enable", []))
    running = ["", "Registers left running, by class:"]
    for label in list(STRUCTURAL) + [label for label, _, _ in CLASSES]:
        if classes.get(label):
            running += ["", f" {label}"] + bus_lines(classes[label])

    worst_setup_slack = min([path["slack"] for path in setup["inputs"].values() if path["slack"] is not None]
                            + [slack for _, slack in setup["endpoints"].values() if slack is not None], default=None)
    worst_hold_slack = min([path["slack"] for path in hold["inputs"].values() if path["slack"] is not None]
                           + [slack for _, slack in hold["endpoints"].values() if slack is not None], default=None)
    registers = setup["totals"]["flop"] + setup["totals"]["sram"]
    summary_line = (f"{len(rows)} registers, {len(setup['inputs'])} input paths, {len(setup['endpoints'])} endpoints, "
                    f"worst setup {number(worst_setup_slack)} ps at SS, worst hold {number(worst_hold_slack)} ps at FF, "
                    f"{registers} registers = {len(classes.get('gated', []))} gated + "
                    f"{len(classes.get('data enable', []))} data enable + "
                    f"{len(classes.get('advance register', []))} advance + "
                    f"{registers - sum(len(classes.get(label, [])) for label in ('gated', 'data enable', 'advance register'))} running")
    verdict = ["5 Verdict", ""]
    if failures:
        verdict += [f"FAIL  {failure}" for failure in failures]
    else:
        verdict += [f"pass, {summary_line}"]

    short = header + [""] + inputs + [""] + summary + [""] + worst_setup + worst_hold + [""] + totals \
        + data_lines + [""] + verdict
    full = header + [""] + inputs + [""] + summary + [""] + worst_setup + worst_hold + [""] + totals \
        + data_lines + running \
        + ["", "6 Clock gates", "", "Registers each clock gate drives, and the advance registers that reach its enable:", ""] \
        + gate_table(count) \
        + ["", "7 Every endpoint", "", "In order of setup slack at SS:", ""] + endpoint_table(setup_order, setup, hold) \
        + [""] + verdict
    Path(arguments.short).write_text("\n".join(short) + "\n")
    Path(arguments.report).write_text("\n".join(full) + "\n")
    print("\n".join(short[:-len(verdict)]))

    if failures:
        for failure in failures[:20]:
            print(f"FAIL  {failure}")
        figure.write_text(f"advance_enable: FAIL, {len(failures)} failures, first: {failures[0]}\n")
        print(f"advance_report: {len(failures)} failures, report in {arguments.report}")
        return 1
    figure.write_text(f"advance_enable: pass, {summary_line}\n")
    print(f"advance_report: pass, report in {arguments.report}, short form in {arguments.short}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
