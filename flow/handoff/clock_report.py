#!/usr/bin/env python3
# Clock report from the clock checks

import argparse
import re
import sys
from pathlib import Path

KINDS = ["buffer", "gate", "mux", "register", "memory", "port", "logic"]


def instance_masters(netlist):
    masters = {}
    statement = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")
    with open(netlist) as verilog:
        for line in verilog:
            match = statement.match(line)
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire"):
                masters[match.group(2).lstrip("\\")] = match.group(1)
    return masters


def pin_kind(pin, masters, clock_mux):
    if "/" not in pin:
        return "port"
    instance = pin.rsplit("/", 1)[0]
    master = masters.get(instance)
    if master is None:
        return None
    if instance == clock_mux:
        return "mux"
    if master.startswith("fake"):
        return "memory"
    if master.startswith("ICG"):
        return "gate"
    if re.match(r"(BUF|HB|INV|CKINV)", master):
        return "buffer"
    if re.match(r"(DFF|SDF|DLL|DHL|ASYNC)", master):
        return "register"
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("runs", nargs="+", help="folders of clock_check runs, named CORNER_MODE")
    parser.add_argument("--limit", type=float, required=True)
    parser.add_argument("--clock-mux", default="u_clock_reset/u_clock_mux/u_mux")
    args = parser.parse_args()

    masters = instance_masters(args.netlist)
    print(f"clock_report: {len(masters)} instances in {args.netlist}", flush=True)
    lines = ["Clock report", "",
             f"Transition limit {args.limit} ps on every tree pin. Kinds of tree pin: buffer (inputs and outputs of",
             "the tree's buffers and inverters), gate (clock gates), mux (the clock mux), register (register and",
             "latch clock pins, and the divider flop's output), memory (memory clock pins), port (core_clk and",
             "cfg_clk_out), logic (the gate between the divider and the clock mux).", ""]
    unknown = []
    trunks = None

    # Sum up each corner and mode by kind of pin
    for folder in (Path(run) for run in args.runs):
        corner, mode = folder.name.split("_", 1)
        log = (folder / "clock_check.log").read_text()
        if "clock_check: reports in" not in log:
            print(f"clock_report: FAIL {folder}: the clock check did not finish, see {folder}/clock_check.log")
            sys.exit(1)
        summary = {kind: [0, 0, 0.0, "-"] for kind in KINDS}
        section = None
        for line in (folder / f"clock_{corner}_{mode}.txt").read_text().splitlines():
            if line.startswith("#"):
                section = "slew" if "slew_ps" in line else ("sink" if "arrival_ps" in line else section)
                continue
            if section != "slew":
                continue
            slew, pin = line.split(None, 1)
            kind = pin_kind(pin, masters, args.clock_mux)
            if kind is None:
                unknown.append(pin)
                continue
            entry = summary[kind]
            entry[0] += 1
            entry[1] += float(slew) > args.limit
            if float(slew) > entry[2]:
                entry[2], entry[3] = float(slew), pin
        lines.append(f"{corner} corner, mode {mode}")
        lines.append("")
        lines.append(f"  {'kind':10} {'pins':>7} {'over':>5} {'worst_ps':>9}  pin")
        for kind in KINDS:
            count, over, worst, pin = summary[kind]
            if count:
                lines.append(f"  {kind:10} {count:7d} {over:5d} {worst:9.1f}  {pin}")
        lines.append("")
        for line in log.splitlines():
            if re.match(r"clock_check: (PASS|FAIL|NOTE)|clock_check: \S+ divider|clock_check: forwarded", line):
                lines.append("  " + line)
        lines.append("")
        text = (folder / "clock_trunks.txt").read_text()
        if trunks is not None and text.splitlines()[1:] != trunks.splitlines()[1:]:
            print(f"clock_report: FAIL {folder}: its trunk nets differ from the other runs'")
            sys.exit(1)
        trunks = text
        print(f"clock_report: {corner} {mode}: " + ", ".join(
            f"{kind} {summary[kind][2]:.1f} ps" for kind in KINDS if summary[kind][0]), flush=True)

    if unknown:
        print(f"clock_report: FAIL {len(unknown)} tree pins on instances missing from the netlist {unknown[:3]}")
        sys.exit(1)

    # List every trunk net with its wire by layer
    rows = []
    layers = set()
    for line in trunks.splitlines()[1:]:
        match = re.match(r"(\S+) longest_off_trunk (\S+) um, limit (\S+) um: (.*)", line)
        if not match:
            rows.append((line.split()[0], None, None, {}))
            continue
        lengths = {}
        for part in match.group(4).split(", "):
            layer, length = part.split()
            lengths[layer] = float(length)
            layers.add(layer)
        rows.append((match.group(1), float(match.group(2)), float(match.group(3)), lengths))
    layers = sorted(layers, key=lambda name: int(name[1:]))
    lines.append(f"Trunk nets ({len(rows)}), wire length by layer in um, and the longest piece off the trunk layers")
    lines.append("")
    lines.append(f"  {'longest':>7} {'limit':>6} " + " ".join(f"{layer:>7}" for layer in layers) + "  net")
    for name, longest, limit, lengths in rows:
        if longest is None:
            lines.append(f"  {'unrouted':>14} " + " " * 8 * len(layers) + f" {name}")
            continue
        lines.append(f"  {longest:7.2f} {limit:6.2f} " +
                     " ".join(f"{lengths.get(layer, 0.0):7.2f}" for layer in layers) + f"  {name}")
    Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"clock_report: wrote {args.output}, {len(rows)} trunk nets")


if __name__ == "__main__":
    main()
