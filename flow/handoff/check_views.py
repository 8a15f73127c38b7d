#!/usr/bin/env python3
# Hand-off view checks

import argparse
import json
import re
import sys

failures = 0


def report(item, passed, detail):
    global failures
    print(f"handoff_check: {'PASS' if passed else 'FAIL'} {item}: {detail}", flush=True)
    if not passed:
        failures += 1


def note(item, detail):
    print(f"handoff_check: NOTE {item}: {detail}", flush=True)


# LEF


def read_lef(path):
    macro = {"size": None, "pins": {}, "obstructions": []}
    pin = None
    layer = None
    in_obs = False
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": None, "use": None, "shapes": []}
                macro["pins"][words[1]] = pin
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in macro["pins"]:
                pin = None
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "OBS":
                in_obs = True
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                box = (layer,) + tuple(round(float(value), 4) for value in words[1:5])
                if pin is not None:
                    pin["shapes"].append(box)
                elif in_obs:
                    macro["obstructions"].append(box)
    return macro


def covers(outer, inner):
    return outer[1] <= inner[1] and outer[2] <= inner[2] and outer[3] >= inner[3] and outer[4] >= inner[4]


def check_lef(args):
    macro = read_lef(args.lef)
    layout = json.load(open(args.facts))
    x0, y0, x1, y1 = layout["die"]
    print(f"handoff_check: {args.lef} against {layout['database']}")

    # Compare the size with the die
    width, height = round(x1 - x0, 4), round(y1 - y0, 4)
    size = macro["size"]
    report("lef/size", size is not None and abs(size[0] - width) < 5e-4 and abs(size[1] - height) < 5e-4,
           f"SIZE {size[0] if size else '-'} BY {size[1] if size else '-'}, die {width} x {height} um")

    # Compare every pin with its block terminal
    directions = {"INPUT": "INPUT", "OUTPUT": "OUTPUT", "INOUT": "INOUT", "FEEDTHRU": "INOUT"}
    missing = sorted(set(layout["pins"]) - set(macro["pins"]))
    extra = sorted(set(macro["pins"]) - set(layout["pins"]))
    differ = []
    for name, terminal in layout["pins"].items():
        pin = macro["pins"].get(name)
        if pin is None:
            continue
        expected = sorted({(shape[0],) + tuple(round(value, 4) for value in shape[1:]) for shape in terminal["shapes"]})
        if directions.get(terminal["direction"]) != pin["direction"]:
            differ.append(f"{name} direction {pin['direction']} (database {terminal['direction']})")
        elif sorted(set(pin["shapes"])) != expected:
            differ.append(f"{name} shapes {sorted(pin['shapes'])[:2]} (database {expected[:2]})")
    report("lef/pins", not missing and not extra and not differ,
           f"{len(macro['pins'])} pins in the LEF, {len(layout['pins'])} in the database, "
           f"{len(missing)} missing {missing[:3]}, {len(extra)} extra {extra[:3]}, "
           f"{len(differ)} with another direction or shape {differ[:2]}")

    # Check the notch's blockage on every routing layer
    notch_layers = sorted({box[0] for box in layout["obstructions"]} & set(layout["routing_layers"]))
    open_layers = []
    for obstruction in layout["obstructions"]:
        if obstruction[0] not in layout["routing_layers"]:
            continue
        box = tuple([obstruction[0]] + [round(value, 4) for value in obstruction[1:]])
        if not any(obs[0] == box[0] and covers(obs, box) for obs in macro["obstructions"]):
            open_layers.append(box[0])
    report("lef/notch", len(notch_layers) == len(layout["routing_layers"]) and not open_layers,
           f"notch blocked in the database on {len(notch_layers)} of {len(layout['routing_layers'])} routing layers, "
           f"open in the LEF on {open_layers}")


# Liberty


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def parse_liberty(path):
    tokens = liberty_tokens(open(path).read())
    position = 0

    def group():
        nonlocal position
        entries = []
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                position += 1
                value = []
                while tokens[position] != ";":
                    value.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                entries.append((name, " ".join(value)))
            elif tokens[position] == "(":
                position += 1
                arguments = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    body = group()
                    position += 1
                    entries.append((name, {"arguments": arguments, "body": body}))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    entries.append((name, arguments))
            else:
                raise ValueError(f"unexpected token {tokens[position]!r} after {name!r}")
        return entries

    return group()


def children(entries, name):
    return [value for key, value in entries if key == name]


def attribute(entries, name):
    for key, value in entries:
        if key == name and isinstance(value, str):
            return value
    return None


def table_value(table, load):
    values = [float(value) for value in ",".join(children(table["body"], "values")[0]).replace(" ", "").split(",") if value]
    indexes = children(table["body"], "index_1")
    if not indexes:
        return values[0]
    axis = [float(value) for value in ",".join(indexes[0]).replace(" ", "").split(",") if value]
    if load <= axis[0]:
        low = 0
    elif load >= axis[-1]:
        low = len(axis) - 2
    else:
        low = max(index for index, value in enumerate(axis) if value <= load)
    high = low + 1
    return values[low] + (values[high] - values[low]) * (load - axis[low]) / (axis[high] - axis[low])


def model_arcs(path, load):
    library = parse_liberty(path)
    top = children(library, "library")[0]
    cell = children(top["body"], "cell")[0]
    pins = {}
    for bus in children(cell["body"], "bus"):
        for pin in children(bus["body"], "pin"):
            pins[pin["arguments"][0]] = pin["body"]
    for pin in children(cell["body"], "pin"):
        pins[pin["arguments"][0]] = pin["body"]
    arcs = {}
    for name, body in pins.items():
        for timing in children(body, "timing"):
            kind = attribute(timing["body"], "timing_type")
            related = attribute(timing["body"], "related_pin")
            if kind in ("setup_rising", "hold_rising"):
                tables = children(timing["body"], "rise_constraint") + children(timing["body"], "fall_constraint")
            elif kind == "rising_edge":
                tables = children(timing["body"], "cell_rise") + children(timing["body"], "cell_fall")
            else:
                continue
            arcs[(name, kind)] = (related, max(table_value(table, load) for table in tables))
    return arcs, {name: attribute(body, "direction") for name, body in pins.items()}


def sdc_loads(path):
    loads = {}
    for line in open(path):
        match = re.match(r"set_load\s+-pin_load\s+(\S+)\s+\[get_ports\s+(?:\{([^}]+)\}|(\S+?))\]", line)
        if match:
            for port in (match.group(2) or match.group(3)).split():
                loads[port] = float(match.group(1))
    return loads


def sdc_references(path):
    references = {}
    pattern = re.compile(r"set_(input|output)_delay\s.*-clock \[get_clocks \{?([^}\]]+)\}?\].*"
                         r"\[get_ports (?:\{([^}]+)\}|(\S+?))\]\s*$")
    for line in open(path):
        match = pattern.match(line)
        if match:
            for port in (match.group(3) or match.group(4)).split():
                references.setdefault(port, set()).add(match.group(2).strip())
    return references


def port_values(port, period):
    values = {}
    for edge in ("rise", "fall"):
        if port["direction"] == "input":
            if port[f"slack_max_{edge}"] is not None:
                values.setdefault("setup_rising", {})[edge] = \
                    period - port[f"slack_max_{edge}"] - port[f"arrival_max_{edge}"]
            if port[f"slack_min_{edge}"] is not None:
                values.setdefault("hold_rising", {})[edge] = port[f"arrival_min_{edge}"] - port[f"slack_min_{edge}"]
        elif port[f"slack_max_{edge}"] is not None:
            values.setdefault("rising_edge", {})[edge] = port[f"arrival_max_{edge}"]
    return values


def check_liberty(args):
    loads = sdc_loads(args.sdc)
    if not loads:
        report("liberty/load", False, f"no set_load in {args.sdc}")
        return
    load = max(loads.values())
    arcs, directions = model_arcs(args.lib, load)
    timing = json.load(open(args.ports))
    period = timing["period"]
    references = sdc_references(args.sdc)
    clock_pin = args.clock_pin or args.clock
    prefix = "liberty" if args.reference == "derated" else "model"
    print(f"handoff_check: {args.lib} against the {args.reference} timing in {args.ports}, "
          f"period {period} ps, outputs at {load} fF")

    # Check that the model was timed without driving cells
    if args.reference == "plain":
        driven = [line for line in open(args.sdc) if line.startswith("set_driving_cell")]
        report("model/driving_cell", not driven,
               f"{len(driven)} set_driving_cell commands in {args.sdc}, the constraints the model was written with")

    # Turn each port's arrival and slack into the model's terms
    # The required time at a port is its arrival plus its slack. Setup is the
    # period less the latest required time, hold the earliest required time,
    # and clock-to-output the arrival at the output.
    expected = {}
    early = {}
    other_clock = []
    unloaded = []
    untimed = []
    for port in timing[args.reference]:
        name = port["port"]
        clocks = references.get(name, set())
        if not clocks:
            continue
        if port["loads"] == 0:
            unloaded.append(name)
            continue
        values = port_values(port, period)
        if not values:
            untimed.append(name)
            continue
        launch = port["launch_clock"] if port["direction"] == "output" else args.clock
        if clocks != {args.clock} or launch != args.clock:
            other_clock.append(name)
            continue
        for kind in ("setup_rising", "hold_rising", "rising_edge"):
            if values.get(kind):
                expected[(name, kind)] = max(values[kind].values())
        if values.get("rising_edge"):
            early[name] = min(port[f"arrival_min_{edge}"] for edge in ("rise", "fall"))

    # Compare setup, hold and clock-to-output
    items = {"setup_rising": f"{prefix}/setup", "hold_rising": f"{prefix}/hold", "rising_edge": f"{prefix}/clock_to_output"}
    for kind, item in items.items():
        compared = 0
        worst = (0.0, "-", 0.0, 0.0)
        off = []
        missing = []
        for (port, arc_kind), value in sorted(expected.items()):
            if arc_kind != kind:
                continue
            arc = arcs.get((port, kind))
            if arc is None or arc[0] != clock_pin:
                missing.append(port)
                continue
            compared += 1
            difference = arc[1] - value
            if abs(difference) > abs(worst[0]):
                worst = (difference, port, arc[1], value)
            if abs(difference) > args.tolerance:
                off.append(f"{port} {arc[1]:.1f}/{value:.1f}")
        stray = sorted(port for (port, arc_kind), arc in arcs.items() if arc_kind == kind
                       and (port, kind) not in expected and references.get(port) == {args.clock}
                       and port not in unloaded and port not in other_clock and port not in untimed)
        report(item, compared > 0 and not off and not missing and not stray,
               f"{compared} ports within {args.tolerance} ps of the database: worst {worst[0]:+.2f} ps at {worst[1]} "
               f"(model {worst[2]:.1f}, database {worst[3]:.1f}); {len(off)} off {off[:3]}, "
               f"{len(missing)} without an arc {missing[:3]}, {len(stray)} arcs without a path {stray[:3]}")

    # Say what the model leaves out
    if args.reference == "plain":
        return
    if unloaded:
        note("liberty/unloaded", f"{len(unloaded)} ports drive or read nothing {sorted(unloaded)[:3]}")
    gaps = [arcs[(port, "rising_edge")][1] - value for port, value in early.items() if (port, "rising_edge") in arcs]
    if gaps:
        note("liberty/early_clock_to_output", f"the model's one clock-to-output arc is the late one; the database's "
             f"early clock-to-output lies {min(gaps):.1f} to {max(gaps):.1f} ps below it")
    if untimed:
        carried = sorted({port for (port, kind) in arcs if port in untimed})
        note("liberty/untimed", f"{len(untimed)} ports have no timed path in this mode {sorted(untimed)[:3]}, "
             f"and the model still has arcs on {len(carried)} of them {carried[:3]}")
    if other_clock:
        note("liberty/other_clocks", f"{len(other_clock)} ports timed against or launched by another clock than "
             f"{args.clock} are not compared {sorted(other_clock)[:3]}")
    unreferenced = sorted(port for (port, kind) in arcs if port not in references)
    if unreferenced:
        note("liberty/unreferenced", f"{len(set(unreferenced))} ports without a port delay, not compared "
             f"{sorted(set(unreferenced))[:3]}")


# The model writer relates the forwarded clock output to itself, which no
# reader can use, so such arcs are taken out.
def clean_model(args):
    text = open(args.lib).read()
    outputs = set(re.findall(r'pin\("([^"]+)"\)\s*\{\s*direction\s*:\s*output', text))
    removed = []
    result = []
    position = 0
    for match in re.finditer(r"timing\(\)\s*\{", text):
        if match.start() < position:
            continue
        depth = 0
        end = match.end() - 1
        while True:
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        body = text[match.start():end + 1]
        related = re.search(r'related_pin\s*:\s*"([^"]+)"', body)
        if related and related.group(1) in outputs:
            line_start = text.rfind("\n", 0, match.start()) + 1
            result.append(text[position:line_start])
            position = end + 2 if text[end + 1:end + 2] == "\n" else end + 1
            removed.append(related.group(1))
    result.append(text[position:])
    open(args.lib, "w").write("".join(result))
    print(f"handoff_check: {args.lib}: {len(removed)} arcs related to the block's own outputs removed {sorted(set(removed))}")


def group_end(text, start):
    depth = 0
    position = text.index("{", start)
    while True:
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position + 1
        position += 1


# The model writer leaves out the SDC's timing derates, so each port's
# constraints take the derated database's share on top of the written value,
# and its clock-to-output tables are scaled by the derated to plain ratio.
def derate_model(args):
    timing = json.load(open(args.ports))
    period = timing["period"]
    plain = {port["port"]: port_values(port, period) for port in timing["plain"]}
    derated = {port["port"]: port_values(port, period) for port in timing["derated"]}
    text = open(args.lib).read()
    pieces = []
    position = 0
    changed = 0
    number = re.compile(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?")
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        name = match.group(1)
        if match.start() < position or name not in plain:
            continue
        end = group_end(text, match.start())
        body = text[match.start():end]
        for timing_group in list(re.finditer(r"timing\(\)\s*\{", body))[::-1]:
            group_stop = group_end(body, timing_group.start())
            group = body[timing_group.start():group_stop]
            kind = re.search(r"timing_type\s*:\s*(\w+)", group).group(1)
            if kind not in derated[name] or kind not in plain[name]:
                continue
            for edge, table in (("rise", "rise_constraint" if kind != "rising_edge" else "cell_rise"),
                                ("fall", "fall_constraint" if kind != "rising_edge" else "cell_fall")):
                if edge not in derated[name][kind] or edge not in plain[name][kind]:
                    continue
                table_match = re.search(table + r"\([^)]*\)\s*\{", group)
                table_stop = group_end(group, table_match.start())
                values = re.search(r'values\("([^"]*)"\)', group[table_match.start():table_stop])
                if kind == "rising_edge":
                    ratio = derated[name][kind][edge] / plain[name][kind][edge]
                    new = ",".join(f"{float(value) * ratio:.5f}" for value in number.findall(values.group(1)))
                else:
                    shift = derated[name][kind][edge] - plain[name][kind][edge]
                    new = ",".join(f"{float(value) + shift:.5f}" for value in number.findall(values.group(1)))
                start = table_match.start() + values.start(1)
                stop = table_match.start() + values.end(1)
                group = group[:start] + new + group[stop:]
                changed += 1
            body = body[:timing_group.start()] + group + body[group_stop:]
        pieces.append(text[position:match.start()])
        pieces.append(body)
        position = end
    pieces.append(text[position:])
    open(args.lib, "w").write("".join(pieces))
    print(f"handoff_check: {args.lib}: {changed} tables given the derates of the database's timing", flush=True)


# Netlist and SPEF


def check_netlist(args):
    layout = json.load(open(args.facts))
    count = 0
    in_module = False
    statement = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
    with open(args.verilog) as verilog:
        for line in verilog:
            if line.startswith("module "):
                in_module = True
                continue
            match = statement.match(line)
            if in_module and match and match.group(1) not in keywords:
                count += 1
    expected = layout["instances"] - (0 if args.physical else layout["physical_only"])
    kind = "with" if args.physical else "without"
    report(f"netlist/{'physical' if args.physical else 'logical'}", count == expected,
           f"{count} instances in {args.verilog}, {expected} in the database {kind} its "
           f"{layout['physical_only']} physical-only cells")


def check_spef(args):
    facts = json.load(open(args.facts))
    count = 0
    design = None
    with open(args.spef) as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                count += 1
            elif line.startswith("*DESIGN "):
                design = line.split('"')[1]
    expected = facts["routed_signal_nets"]
    report(f"spef/{args.corner}", count == expected and design == args.design,
           f"{count} nets in {args.spef} (design {design}), {expected} routed signal nets in the database")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    lef = commands.add_parser("lef")
    lef.add_argument("lef")
    lef.add_argument("facts")
    liberty = commands.add_parser("liberty")
    liberty.add_argument("lib")
    liberty.add_argument("ports")
    liberty.add_argument("sdc")
    liberty.add_argument("--clock", default="core_clk")
    liberty.add_argument("--clock-pin")
    liberty.add_argument("--tolerance", type=float, default=5.0)
    liberty.add_argument("--reference", choices=["derated", "plain"], default="derated")
    derate = commands.add_parser("derate-model")
    derate.add_argument("lib")
    derate.add_argument("ports")
    clean = commands.add_parser("clean-model")
    clean.add_argument("lib")
    netlist = commands.add_parser("netlist")
    netlist.add_argument("verilog")
    netlist.add_argument("facts")
    netlist.add_argument("--physical", action="store_true")
    spef = commands.add_parser("spef")
    spef.add_argument("spef")
    spef.add_argument("facts")
    spef.add_argument("--corner", required=True)
    spef.add_argument("--design", default="entropy_encoder")
    args = parser.parse_args()

    # Run the check
    # A check that can't read its inputs fails.
    try:
        {"lef": check_lef, "liberty": check_liberty, "clean-model": clean_model, "derate-model": derate_model,
         "netlist": check_netlist, "spef": check_spef}[args.command](args)
    except Exception as error:
        report(f"{args.command}/read", False, f"{type(error).__name__}: {error}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
