#!/usr/bin/env python3
# Timing tables from a sign-off run

import argparse
import os
import re
import sys
import textwrap
from collections import defaultdict

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
ROLES = {
    "max": {"setup", "recovery", "output setup"},
    "min": {"hold", "removal", "output hold"},
}
# Row kinds that the tables read, and row kinds that they leave alone.
USED_KINDS = {"slack", "worst", "reference", "clock", "sdc", "port", "sink", "cell", "end", "unannotated"}
UNUSED_KINDS = {"call", "cell_arc", "loaded", "macro_pin", "nearest", "register", "width"}
NEEDED_KINDS = {"slack", "worst", "reference", "clock", "sdc", "port", "sink", "cell"}
SRAM_MASTERS = ("fakeram", "fakeregfile")
ESTIMATE = "†"

# Regions and their gates, as the clock trunk plan names them
REGIONS = (
    ("lane group A0", "``u_group_a0/u_clock_gate/u_cell``", [r"u_group_a0/u_clock_gate/u_cell"]),
    ("lane group A1", "``u_group_a1/u_clock_gate/u_cell``", [r"u_group_a1/u_clock_gate/u_cell"]),
    ("lane group B0", "``u_group_b0/u_clock_gate/u_cell``", [r"u_group_b0/u_clock_gate/u_cell"]),
    ("lane group B1", "``u_group_b1/u_clock_gate/u_cell``", [r"u_group_b1/u_clock_gate/u_cell"]),
    ("rule and LTSSM region", "``u_rules/u_gate/u_cell``", [r"u_rules/u_gate/u_cell"]),
    ("history banks HA0 to HB3", "``u_bank_*/u_clock_gate/u_cell``",
     [r"u_bank_[ab][0-3]/u_clock_gate/u_cell"]),
)


class InputError(Exception):
    pass


def ps(ns):
    return f"{ns * 1000.0:.1f}"


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def parent_of(instance):
    return instance.rsplit("/", 1)[0] if "/" in instance else "(top)"


def leaf_name(instance):
    leaf = instance.rsplit("/", 1)[-1]
    return re.sub(r"\[\d+\]", "", leaf.split("$", 1)[0])


def number(text, where):
    if not re.fullmatch(r"-?\d+(\.\d+)?([eE][-+]?\d+)?", text):
        raise InputError(f"{where}: '{text}' is not a number")
    return float(text)


def objects(text, where):
    found = []
    for braced, bare in re.findall(r"\{([^}]*)\}|(\S+)", text):
        item = braced or bare
        if ":" not in item:
            raise InputError(f"{where}: object '{item}' has no type")
        kind, name = item.split(":", 1)
        if kind not in ("ports", "pins", "clocks"):
            raise InputError(f"{where}: object type '{kind}' is not handled")
        found.append((kind, name))
    return found


class Corner:
    def __init__(self, mode, corner):
        self.name = f"{mode} {corner}"
        self.slacks = []
        self.worst = {}
        self.references = {}
        self.clocks = []
        self.sdc = []
        self.ports = []
        self.sink_clocks = defaultdict(set)
        self.sram = set()
        self.gate_cells = defaultdict(set)
        self.unannotated = []


# Read one sta.tsv
def read_tsv(path, mode, corner, detail):
    data = Corner(mode, corner)
    seen = defaultdict(int)
    ended = False
    gate_patterns = [(label, re.compile("^" + pattern + r"(_clone_\d+)?$"))
                     for label, _, patterns in REGIONS for pattern in patterns]
    with open(path, encoding="utf-8") as stream:
        for line_number, line in enumerate(stream, 1):
            where = f"{path}:{line_number}"
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if ended:
                raise InputError(f"{where}: row after the end row")
            if kind in UNUSED_KINDS:
                seen[kind] += 1
                continue
            if kind not in USED_KINDS:
                raise InputError(f"{where}: unknown row kind '{kind}'")
            seen[kind] += 1

            if kind == "slack":
                if len(fields) != 7:
                    raise InputError(f"{where}: slack row has {len(fields)} fields, expected 7")
                _, side, role, flag, value, end, start = fields
                if side not in ROLES:
                    raise InputError(f"{where}: unknown side '{side}'")
                if role not in ROLES[side]:
                    raise InputError(f"{where}: unknown {side} check '{role}'")
                if flag not in ("0", "1"):
                    raise InputError(f"{where}: port flag '{flag}' is neither 0 nor 1")
                data.slacks.append((side, role, flag == "1", number(value, where), end, start))
            elif kind == "unannotated":
                if len(fields) != 2:
                    raise InputError(f"{where}: malformed unannotated row")
                data.unannotated.append(fields[1])
            elif kind == "worst":
                if len(fields) != 3 or fields[1] not in ROLES:
                    raise InputError(f"{where}: malformed worst row")
                data.worst[fields[1]] = number(fields[2], where)
            elif kind == "reference":
                if len(fields) != 4:
                    raise InputError(f"{where}: malformed reference row")
                data.references[fields[1]] = (fields[2], number(fields[3], where))
            elif kind == "clock":
                if len(fields) < 4:
                    raise InputError(f"{where}: malformed clock row")
                data.clocks.append((fields[1], number(fields[2], where)))
            elif kind == "sdc":
                if len(fields) < 2:
                    raise InputError(f"{where}: empty sdc row")
                data.sdc.append((where, fields[1:]))
            elif kind == "port":
                if len(fields) < 6:
                    raise InputError(f"{where}: malformed port row")
                data.ports.append((fields[1], fields[2], fields[5] == "1"))
            elif kind == "sink":
                if len(fields) != 4:
                    raise InputError(f"{where}: malformed sink row")
                data.sink_clocks[instance_of(fields[2])].add(fields[1])
            elif kind == "cell":
                if len(fields) < 3:
                    raise InputError(f"{where}: malformed cell row")
                if fields[1].startswith(SRAM_MASTERS):
                    data.sram.update(fields[3:])
                if detail and fields[1].startswith("ICG"):
                    for instance in fields[3:]:
                        for label, pattern in gate_patterns:
                            if pattern.match(instance):
                                data.gate_cells[label].add(instance)
            elif kind == "end":
                ended = True

    if not ended:
        raise InputError(f"{path}: no end row, the file is incomplete")
    for kind in sorted(NEEDED_KINDS):
        if seen[kind] == 0:
            raise InputError(f"{path}: no {kind} rows")
    for side in ROLES:
        if side not in data.worst:
            raise InputError(f"{path}: no worst row for {side}")
        if not any(row[0] == side for row in data.slacks):
            raise InputError(f"{path}: no {side} slack rows")
    for clock, _ in data.clocks:
        if clock not in data.references:
            raise InputError(f"{path}: no reference row for clock {clock}")
    return data


# Read one report_checks report into its paths
def read_report(path):
    if not os.path.isfile(path):
        raise InputError(f"missing file {path}")
    with open(path, encoding="utf-8") as stream:
        text = stream.read()
    paths = []
    for number_in_file, block in enumerate(re.split(r"^(?=Startpoint: )", text, flags=re.M)):
        if not block.startswith("Startpoint: "):
            if block.strip():
                raise InputError(f"{path}: text before the first path")
            continue
        where = f"{path}, path {number_in_file}"
        path_data = {"sram": bool(re.search(r"\((fakeram|fakeregfile)[^)]*\)", block))}
        for key, pattern in (("start", r"^Startpoint: (\S+)"), ("end", r"^Endpoint: (\S+)"),
                             ("group", r"^Path Group: (.+)$"), ("type", r"^Path Type: (\S+)"),
                             ("slack", r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)"),
                             ("arrival", r"^\s+(-?\d+\.\d+)\s+data arrival time")):
            match = re.search(pattern, block, flags=re.M)
            if not match:
                raise InputError(f"{where}: no {key} line")
            path_data[key] = match.group(1).strip()
        path_data["slack"] = float(path_data["slack"])
        path_data["arrival"] = float(path_data["arrival"])
        bound = re.search(r"^\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+max_delay$", block, flags=re.M)
        path_data["bound"] = float(bound.group(1)) if bound else None
        check = re.search(r"^\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+library (setup|recovery) time$", block, flags=re.M)
        path_data["check"] = (-float(check.group(1)), check.group(3)) if check else None
        pins = re.findall(r"^[\s\d.]+\s[\^v] (\S+) \(", block.split("data arrival time")[0], flags=re.M)
        path_data["end_pin"] = pins[-1] if pins else None
        paths.append(path_data)
    if not paths:
        raise InputError(f"{path}: no paths")
    return paths


def worst_by_group(paths, where):
    groups = {}
    for path_data in paths:
        known = groups.get(path_data["group"])
        if known is None or path_data["slack"] < known["slack"]:
            groups[path_data["group"]] = path_data
    if not groups:
        raise InputError(f"{where}: no path groups")
    return groups


def touches_sram(data, end, start):
    return instance_of(end) in data.sram or instance_of(start) in data.sram


# Worst slack of each endpoint, for one side
def endpoint_worst(data, side):
    worst = {}
    for row_side, role, _, slack, end, start in data.slacks:
        if row_side != side:
            continue
        known = worst.get(end)
        if known is None or slack < known[0]:
            worst[end] = (slack, role, start)
    return worst


def summary(data, side):
    worst = endpoint_worst(data, side)
    end = min(worst, key=lambda pin: worst[pin][0])
    wns, _, start = worst[end]
    if abs(wns - data.worst[side]) > 1e-6:
        raise InputError(f"{data.name}: worst {side} row {data.worst[side]} disagrees with the slack rows ({wns})")
    failing = [(pin, value) for pin, value in worst.items() if value[0] < 0]
    tns = sum(value[0] for _, value in failing)
    wns_text = ps(wns) + (" " + ESTIMATE if touches_sram(data, end, start) else "")
    failing_sram = any(touches_sram(data, pin, value[2]) for pin, value in failing)
    mark = " " + ESTIMATE if failing_sram else ""
    return [wns_text, ps(tns) + mark, f"{len(failing)}{mark}"]


# Wrap the paragraphs, and leave headings and tables as they are
def wrap(lines):
    wrapped = []
    for line in lines:
        if len(line) > 76 and not line.startswith((" ", ".")):
            wrapped += textwrap.wrap(line, 76, break_long_words=False, break_on_hyphens=False)
        else:
            wrapped.append(line)
    return wrapped


def list_table(lines, header, rows, widths=None):
    lines.append(".. list-table::")
    lines.append("   :header-rows: 1")
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + str(cell))
    lines.append("")


def literal(name):
    return f"``{name}``"


# Parse the bounds that set_max_delay sets
def max_delay_bounds(data):
    bounds = []
    for where, words in data.sdc:
        if words[0] != "set_max_delay":
            continue
        bound = {"where": where, "from": None, "to": None, "value": number(words[-1], where)}
        index = 1
        while index < len(words) - 1:
            option = words[index]
            if option == "-ignore_clock_latency":
                index += 1
            elif option in ("-from", "-to"):
                bound[option[1:]] = objects(words[index + 1], where)
                index += 2
            else:
                raise InputError(f"{where}: set_max_delay option '{option}' is not handled")
        for side in ("from", "to"):
            if bound[side] and len({kind for kind, _ in bound[side]}) != 1:
                raise InputError(f"{where}: -{side} mixes object types")
        if bound["from"] and bound["from"][0][0] == "clocks":
            raise InputError(f"{where}: -from clocks is not handled")
        bounds.append(bound)
    return bounds


def output_clocks(data):
    clocks = defaultdict(set)
    for where, words in data.sdc:
        if words[0] != "set_output_delay":
            continue
        clock = words[words.index("-clock") + 1].split(":", 1)[1]
        for _, port in objects(words[-1], where):
            clocks[port].add(clock)
    return clocks


# Match every max slack row to the bound that covers it
def crossing_groups(data):
    bounds = max_delay_bounds(data)
    if not bounds:
        raise InputError(f"{data.name}: no set_max_delay constraints")
    port_clocks = output_clocks(data)
    matchers = []
    for bound in bounds:
        start_kind = bound["from"][0][0] if bound["from"] else None
        starts = {instance_of(name) if kind == "pins" else name for kind, name in bound["from"] or []}
        end_kind = bound["to"][0][0] if bound["to"] else None
        ends = {name for _, name in bound["to"] or []}
        matchers.append((bound, start_kind, starts, end_kind, ends))

    groups = {}
    covered = defaultdict(set)
    for side, role, is_port, slack, end, start in data.slacks:
        if side != "max":
            continue
        for order, (bound, start_kind, starts, end_kind, ends) in enumerate(matchers):
            if start_kind == "ports" and start not in starts:
                continue
            if start_kind == "pins" and instance_of(start) not in starts:
                continue
            if end_kind == "pins" and end not in ends:
                continue
            if end_kind == "clocks":
                clocks = port_clocks.get(end, set()) if is_port else data.sink_clocks.get(instance_of(end))
                if not clocks:
                    raise InputError(f"{data.name}: no clock known for endpoint {end} of a bound from {start}")
                if not clocks & ends:
                    continue
            if end_kind == "pins":
                owner = parent_of(instance_of(end))
                leaf = leaf_name(instance_of(end)) + "/" + end.rsplit("/", 1)[-1]
            else:
                owner = parent_of(instance_of(start))
                leaf = leaf_name(instance_of(start))
            key = (order, re.sub(r"\d+", "*", owner))
            group = groups.setdefault(key, {"bound": bound, "owners": set(), "leaves": set(), "ends": {}})
            group["owners"].add(owner)
            group["leaves"].add(leaf)
            known = group["ends"].get(end)
            if known is None or slack < known[0]:
                group["ends"][end] = (slack, start, owner, role)
            covered[order].add(end)
            break

    # Every listed endpoint pin must have a slack row under its bound.
    for order, (bound, _, _, end_kind, ends) in enumerate(matchers):
        if end_kind == "pins":
            missing = ends - covered[order]
            if missing:
                raise InputError(f"{bound['where']}: {len(missing)} bounded pins have no slack row, "
                                 f"for example {sorted(missing)[0]}")
        elif not covered[order]:
            raise InputError(f"{bound['where']}: no slack row falls under this bound")
    return groups


def describe(group):
    bound = group["bound"]
    leaves = ", ".join(literal(leaf) for leaf in sorted(group["leaves"]))
    if bound["from"] and bound["from"][0][0] == "ports":
        return "from " + ", ".join(literal(name) for _, name in bound["from"]) + " to " + leaves
    if bound["to"] and bound["to"][0][0] == "clocks":
        return "from " + leaves + " to " + ", ".join(literal(name) for _, name in bound["to"])
    return "into " + leaves


def bus_ranges(indices):
    indices = sorted(indices)
    spans = []
    first = last = indices[0]
    for index in indices[1:]:
        if index == last + 1:
            last = index
            continue
        spans.append((first, last))
        first = last = index
    spans.append((first, last))
    return ", ".join(f"{a}" if a == b else f"{a}:{b}" for a, b in spans)


# Collect the port budgets into buses
def port_budgets(data):
    budgets = {}
    for where, words in data.sdc:
        if words[0] not in ("set_input_delay", "set_output_delay"):
            continue
        value = number(words[1], where)
        options = words[2:-1]
        known = {"-clock", "-min", "-max", "-add_delay", "-reference_pin"}
        for option in options:
            if option.startswith("-") and option not in known:
                raise InputError(f"{where}: {words[0]} option '{option}' is not handled")
        if "-clock" not in options:
            raise InputError(f"{where}: {words[0]} without a clock")
        clock = options[options.index("-clock") + 1].split(":", 1)[1]
        reference = None
        if "-reference_pin" in options:
            reference = options[options.index("-reference_pin") + 1].split(":", 1)[1]
        sides = [side for side in ("-min", "-max") if side in options] or ["-min", "-max"]
        for _, port in objects(words[-1], where):
            entry = budgets.setdefault((words[0], port, clock, reference), {})
            for side in sides:
                entry[side] = value
    buses = {}
    for (command, port, clock, reference), entry in budgets.items():
        if set(entry) != {"-min", "-max"}:
            raise InputError(f"{data.name}: {port} has only a {'/'.join(entry)} {command}")
        match = re.match(r"^(.*)\[(\d+)\]$", port)
        bus, index = (match.group(1), int(match.group(2))) if match else (port, None)
        key = (bus, command, clock, reference, entry["-max"], entry["-min"])
        buses.setdefault(key, []).append(index)
    return buses


def names(items):
    items = [literal(item) for item in sorted(items)]
    return items[0] if len(items) == 1 else ", ".join(items[:-1]) + " and " + items[-1]


# Say why each port without a budget has none
def unbudgeted_ports(data, budgeted):
    free = {re.sub(r"\[\d+\]$", "", name): is_clock for name, _, is_clock in data.ports}
    free = {name: is_clock for name, is_clock in free.items() if name not in budgeted}
    clocks = {name for name, is_clock in free.items() if is_clock}
    resets = {name for bound in max_delay_bounds(data) for kind, name in bound["from"] or []
              if kind == "ports" and name in free}
    constants = {}
    for where, words in data.sdc:
        if words[0] == "set_case_analysis":
            for _, name in objects(words[-1], where):
                if name in free:
                    constants[name] = words[1]
    others = set(free) - clocks - resets - set(constants)
    sentences = []
    if clocks:
        sentences.append(f"The clock ports {names(clocks)} carry no delay.")
    if resets:
        sentences.append(f"The reset ports {names(resets)} are bounded under Crossing bounds.")
    for value in sorted(set(constants.values())):
        held = {name for name, level in constants.items() if level == value}
        sentences.append(f"Case analysis holds {names(held)} at {value}.")
    if others:
        sentences.append(f"The ports {names(others)} have no budget.")
    return sentences


def check_effective_sdc(path, data):
    if not os.path.isfile(path):
        raise InputError(f"missing file {path}")
    counts = defaultdict(int)
    with open(path, encoding="utf-8") as stream:
        for line in stream:
            word = line.split(maxsplit=1)[0] if line.strip() else ""
            counts[word] += 1
    for command in ("set_input_delay", "set_output_delay", "set_max_delay"):
        rows = sum(1 for _, words in data.sdc if words[0] == command)
        if counts[command] != rows:
            raise InputError(f"{path}: {counts[command]} {command} commands, but {rows} sdc rows in sta.tsv")


def build(signoff, run):
    timing = os.path.join(signoff, "timing")
    corners = {}
    for mode in MODES:
        for corner in CORNERS:
            path = os.path.join(timing, mode, corner, "sta.tsv")
            if not os.path.isfile(path):
                raise InputError(f"missing file {path}")
            print(f"timing_tables: reading {mode} {corner}", flush=True)
            corners[(mode, corner)] = read_tsv(path, mode, corner, (mode, corner) == ("func", "SS"))
    slow = corners[("func", "SS")]
    check_effective_sdc(os.path.join(timing, "func", "SS", "effective.sdc"), slow)
    setup_paths = read_report(os.path.join(timing, "func", "SS", "setup.rpt"))
    hold_paths = read_report(os.path.join(timing, "func", "FF", "hold.rpt"))
    for mode in MODES:
        for corner in CORNERS:
            for report in ("setup.rpt", "hold.rpt"):
                if not os.path.isfile(os.path.join(timing, mode, corner, report)):
                    raise InputError(f"missing file {os.path.join(timing, mode, corner, report)}")

    lines = []
    title = "Anatase-LTC timing by mode and corner"
    lines += [title, "=" * len(title), ""]
    lines += ["``anatase_ltc`` is timed in the functional mode (``func``) and the scan shift mode "
              "(``shift``) at the slow (SS), typical (TT) and fast (FF) corners, on the extracted final "
              f"layout of {run}. All figures are in ps. Figures marked " + ESTIMATE + " rest on paths "
              "into or out of the SRAM models (``fakeram_256x128`` and ``fakeregfile_128x64``), whose "
              "views exist only at the typical corner, and are estimates.", ""]
    # Note the nets without parasitics, once for each set of corners that shares them
    missing = defaultdict(list)
    for mode in MODES:
        for corner in CORNERS:
            if corners[(mode, corner)].unannotated:
                missing[tuple(corners[(mode, corner)].unannotated)].append(f"{mode} {corner}")
    for nets, where in missing.items():
        names = ", ".join(literal(name) for name in nets[:3])
        lines += [f"{len(nets)} nets had no extracted parasitics ({names} and others) in "
                  f"{', '.join(where)}, so the paths through them are timed without their wires.", ""]
    lines += ["This page is generated by ``make timing-tables`` (``scripts/timing_tables.py``) from "
              "that run's sign-off timing reports. Regenerate it rather than edit it.", ""]

    # Setup and hold by mode and corner
    print("timing_tables: setup and hold summary", flush=True)
    heading = "Setup and hold"
    lines += [heading, "-" * len(heading), ""]
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            data = corners[(mode, corner)]
            rows.append([mode, corner] + summary(data, "max") + summary(data, "min"))
    lines += ["Each endpoint is counted once, with its worst slack, and TNS sums the negative slacks. "
              "Recovery checks are counted with setup and removal checks with hold, and the output "
              "setup and output hold checks of the ports with setup and hold.", ""]
    list_table(lines, ["Mode", "Corner", "Setup WNS", "Setup TNS", "Setup failing", "Hold WNS",
                       "Hold TNS", "Hold failing"], rows)

    # Worst path of each clock
    print("timing_tables: worst path of each clock", flush=True)
    heading = "Worst path of each clock"
    lines += [heading, "-" * len(heading), ""]
    lines += ["The table gives the worst reported path of each path group in the functional mode, "
              "setup at SS and hold at FF. The ``path delay`` group holds the paths under the 800 ps "
              "crossing bounds, which have no hold check.", ""]
    setup_groups = worst_by_group(setup_paths, "func SS setup.rpt")
    hold_groups = worst_by_group(hold_paths, "func FF hold.rpt")
    rows = []
    for clock, _ in slow.clocks:
        for check, groups, source in (("setup SS", setup_groups, "setup.rpt"), ("hold FF", hold_groups, "hold.rpt")):
            if clock not in groups:
                raise InputError(f"{source}: no path group {clock}")
            path_data = groups[clock]
            slack = ps(path_data["slack"]) + (" " + ESTIMATE if path_data["sram"] else "")
            rows.append([literal(clock), check, literal(path_data["start"]), literal(path_data["end"]), slack])
    clock_names = {clock for clock, _ in slow.clocks}
    for group in sorted(set(setup_groups) - clock_names):
        path_data = setup_groups[group]
        slack = ps(path_data["slack"]) + (" " + ESTIMATE if path_data["sram"] else "")
        rows.append([literal(group), "setup SS", literal(path_data["start"]), literal(path_data["end"]), slack])
    for group in sorted(set(hold_groups) - clock_names):
        path_data = hold_groups[group]
        slack = ps(path_data["slack"]) + (" " + ESTIMATE if path_data["sram"] else "")
        rows.append([literal(group), "hold FF", literal(path_data["start"]), literal(path_data["end"]), slack])
    list_table(lines, ["Group", "Check", "Startpoint", "Endpoint", "Slack"], rows, [12, 10, 34, 34, 10])

    # Regional clock gate enables
    print("timing_tables: regional gate enables", flush=True)
    heading = "Regional clock gate enables"
    lines += [heading, "-" * len(heading), ""]
    lines += ["Every regional gate in *Anatase-LTC clock trunk plan* (Regions and gates) is a clone "
              "set, and each row gives the worst "
              "setup slack on the enable (``ENA``) of its cells at SS in the functional mode. The bank "
              "gates of the history banks are listed together in the last row.", ""]
    rows = []
    enables = {}
    for side, role, _, slack, end, start in slow.slacks:
        if side == "max" and end.endswith("/ENA"):
            enables.setdefault(instance_of(end), []).append((slack, end, start))
    for label, gate, patterns in REGIONS:
        compiled = [re.compile("^" + pattern + r"(_clone_\d+)?$") for pattern in patterns]
        pins = [min(rows_of_pin) for instance, rows_of_pin in enables.items()
                if any(pattern.match(instance) for pattern in compiled)]
        cells = slow.gate_cells.get(label, set())
        if not pins:
            raise InputError(f"func SS: no ENA slack rows for the {label} gate {gate}")
        if len(pins) != len(cells):
            raise InputError(f"func SS: the {label} gate has {len(cells)} cells but {len(pins)} ENA slack rows")
        slack, end, start = min(pins)
        mark = " " + ESTIMATE if touches_sram(slow, end, start) else ""
        rows.append([label, gate, len(cells), literal(end), ps(slack) + mark])
    list_table(lines, ["Region", "Gate", "Cells", "Worst enable", "Slack"], rows, [18, 26, 8, 38, 10])

    # Crossing bounds
    print("timing_tables: crossing bounds", flush=True)
    heading = "Crossing bounds"
    lines += [heading, "-" * len(heading), ""]
    groups = crossing_groups(slow)
    delay_paths = [path_data for path_data in setup_paths if path_data["group"] == "path delay"]
    if not delay_paths:
        raise InputError("func SS setup.rpt: no path delay group")
    first = min(delay_paths, key=lambda path_data: path_data["slack"])
    if first["bound"] is None or first["check"] is None or first["end_pin"] is None:
        raise InputError("func SS setup.rpt: the worst path delay path has no max_delay, check or endpoint line")
    bounded = [value for group in groups.values() for value in group["ends"].values()]
    worst_bounded = min(value[0] for value in bounded)
    if abs(worst_bounded - first["slack"]) > 0.00006:
        raise InputError(f"func SS: worst bounded slack {worst_bounded:.6f} in sta.tsv, "
                         f"{first['slack']:.4f} in the setup report's path delay group")
    matches = [row for row in slow.slacks
               if row[0] == "max" and row[4] == first["end_pin"] and abs(row[3] - first["slack"]) <= 0.00006]
    if not matches:
        raise InputError(f"func SS: no slack row for the reported path delay path into {first['end_pin']}")
    used = first["bound"] - first["slack"]
    if abs(used - (first["arrival"] + first["check"][0])) > 0.00015:
        raise InputError("func SS setup.rpt: the bound less the slack is not the arrival plus the check time")
    lines += ["The asynchronous crossings are bounded with ``set_max_delay -ignore_clock_latency`` in "
              "the functional mode. Each row is one bound and one kind of synchronizer or holding "
              "register, with its worst endpoint at SS. The figure used is the bound minus the slack, "
              "which is the data arrival plus the setup or recovery time of the endpoint. The setup report "
              f"gives the worst of these paths, into {literal(first['end_pin'])}, an arrival of "
              f"{ps(first['arrival'])} ps and a library {first['check'][1]} time of {ps(first['check'][0])} ps, "
              f"{ps(used)} ps in all against the {ps(first['bound'])} ps bound, which leaves its slack of "
              f"{ps(first['slack'])} ps.", ""]
    rows = []
    for key in sorted(groups, key=lambda key: (key[0], key[1])):
        group = groups[key]
        end = min(group["ends"], key=lambda pin: group["ends"][pin][0])
        slack, start, owner, _ = group["ends"][end]
        bound = group["bound"]["value"]
        mark = " " + ESTIMATE if touches_sram(slow, end, start) else ""
        rows.append([literal(key[1]), describe(group), len(group["owners"]), len(group["ends"]),
                     literal(owner), ps(bound), ps(bound - slack) + mark, ps(slack) + mark])
    list_table(lines, ["Synchronizer or register", "Bounded paths", "Instances", "Endpoints", "Worst instance", "Bound",
                       "Used", "Slack"], rows, [22, 22, 6, 8, 22, 7, 7, 7])

    # Port budgets
    print("timing_tables: port budgets", flush=True)
    heading = "Port budgets"
    lines += [heading, "-" * len(heading), ""]
    lines += ["The port budgets of the functional mode count from the clock edge at a reference "
              "register, which sits at the mean clock arrival of its clock, or from the clock edge at "
              "the clock port where no reference is given. The first table gives the reference "
              "registers and their clock arrival at SS.", ""]
    rows = []
    for clock, _ in slow.clocks:
        pin, arrival = slow.references[clock]
        rows.append([literal(clock), literal(pin), ps(arrival)])
    list_table(lines, ["Clock", "Reference register", "Clock arrival"], rows, [15, 70, 15])
    rows = []
    budgeted = set()
    buses = port_budgets(slow)
    order = {clock: index for index, (clock, _) in enumerate(slow.clocks)}
    for key in sorted(buses, key=lambda key: (key[1], key[0], order.get(key[2], 99))):
        bus, command, clock, reference, maximum, minimum = key
        indices = buses[key]
        budgeted.add(bus)
        name = bus if indices == [None] else f"{bus}[{bus_ranges(indices)}]"
        if reference is None:
            origin = "clock port"
        elif reference == slow.references.get(clock, (None,))[0]:
            origin = "reference register"
        else:
            origin = literal(reference)
        direction = "input" if command == "set_input_delay" else "output"
        rows.append([literal(name), direction, literal(clock), ps(maximum), ps(minimum), origin])
    lines += [" ".join(["The second table gives the input and output delays by port bus."]
                       + unbudgeted_ports(slow, budgeted)), ""]
    list_table(lines, ["Ports", "Direction", "Clock", "Max delay", "Min delay", "Counted from"],
               rows, [30, 10, 12, 12, 12, 24])
    return "\n".join(wrap(lines)).rstrip("\n") + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write the timing tables of a sign-off run.")
    parser.add_argument("--signoff", required=True, help="sign-off output folder (holds timing/)")
    parser.add_argument("--run", required=True, help="run and commit named in the table header")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    arguments = parser.parse_args()
    if not arguments.run.strip():
        print("timing_tables: FAIL the run text is empty", file=sys.stderr)
        return 1
    try:
        text = build(arguments.signoff, arguments.run.strip())
    except (InputError, OSError, UnicodeDecodeError) as error:
        print(f"timing_tables: FAIL {error}", file=sys.stderr)
        return 1

    # Write through a temporary file so that a failure leaves the old tables
    temporary = arguments.out + ".tmp"
    with open(temporary, "w", encoding="utf-8") as stream:
        stream.write(text)
    os.replace(temporary, arguments.out)
    print(f"timing_tables: wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
