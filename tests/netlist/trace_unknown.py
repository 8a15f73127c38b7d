# Unknown value source finder

import argparse
import re
import sys

from netlist import Netlist, output_pins

SEQUENTIAL = re.compile(r"^(SDF|DFF)")
LATCH = re.compile(r"^(DLL|DHL|ICG)")


def read_vcd(path):
    """Value changes of every scalar and vector bit, by net name."""
    codes = {}
    changes = {}
    time = 0
    with open(path) as vcd:
        for line in vcd:
            if line.startswith("$var"):
                fields = line.split()
                width = int(fields[2])
                code = fields[3]
                name = fields[4]
                name = name[1:] if name.startswith("\\") else name
                bits = []
                if width == 1:
                    bits = [name]
                else:
                    high, low = (int(value) for value in fields[5].strip("[]").split(":"))
                    step = -1 if high >= low else 1
                    bits = [f"{name}[{index}]" for index in range(high, low + step, step)]
                codes.setdefault(code, []).append(bits)
                for bit in bits:
                    changes[bit] = []
            elif line.startswith("#"):
                time = int(line[1:])
            elif line[0] in "01xzXZ" and line[1:].strip() in codes:
                for bits in codes[line[1:].strip()]:
                    changes[bits[0]].append((time, line[0].lower()))
            elif line[0] == "b":
                value, code = line[1:].split()
                for bits in codes.get(code, []):
                    value = value.rjust(len(bits), "0" if value[0] in "01" else value[0])
                    for bit, level in zip(bits, value):
                        changes[bit].append((time, level.lower()))
    return changes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("vcd")
    parser.add_argument("net")
    parser.add_argument("time", type=int, help="time of the unknown value in VCD units")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--steps", type=int, default=60)
    parser.add_argument("--reset", type=int, default=0, help="time of the reset release")
    arguments = parser.parse_args()

    design = Netlist(arguments.netlist)
    design.connectivity(output_pins(arguments.models))
    changes = read_vcd(arguments.vcd)

    def value(net, time):
        if net.startswith("const:"):
            return net[-1].lower()
        level = None
        for change_time, change_level in changes.get(net, []):
            if change_time > time:
                break
            level = change_level
        return level

    def last_rise(net, time):
        rise = None
        previous = None
        for change_time, change_level in changes.get(net, []):
            if change_time > time:
                break
            if change_level != "0" and previous == "0":
                rise = change_time
            previous = change_level
        return rise

    def first_rise(net, start, end):
        previous = None
        for change_time, change_level in changes.get(net, []):
            if change_time > end:
                break
            if change_time > start and change_level != "0" and previous == "0":
                return change_time
            previous = change_level
        return None

    def unknown_since(net, time):
        """Time at which the unknown value held at a time began, None if it holds from the start."""
        start = None
        for index, (change_time, change_level) in enumerate(changes.get(net, [])):
            if change_time > time:
                break
            if change_level in ("0", "1"):
                start = None
            elif start is None:
                start = "start" if index == 0 else change_time
        return None if start == "start" else start

    net = arguments.net
    time = arguments.time
    visited = set()
    print(f"trace_unknown: {net} is {value(net, time)} at {time}")
    if value(net, time) in ("0", "1"):
        print("trace_unknown: FAIL the dump does not hold the unknown value")
        return 1
    for step in range(arguments.steps):
        drivers = design.drivers.get(net, [])
        if not drivers:
            kind = "input port" if design.ports.get(net) == "input" else "undriven net"
            print(f"trace_unknown: source: {net} is an {kind}")
            return 0
        instance, pin = drivers[0]
        if instance == "assign":
            net = pin
            continue
        master, pins = design.instances[instance]
        inputs = [(name, nets[0]) for name, nets in pins.items() if len(nets) == 1 and name != pin]
        sample = time
        if SEQUENTIAL.match(master):
            # Go back to the edge that loaded the unknown value
            # A flop unknown from the start is followed from its first edge after the reset.
            if instance in visited:
                print(f"trace_unknown: source: flop {instance} ({master}) holds its own unknown value")
                return 0
            visited.add(instance)
            loaded = unknown_since(pins[pin][0], time)
            if loaded is None:
                rise = first_rise(pins["CLK"][0], arguments.reset, time)
                if rise is None:
                    print(f"trace_unknown: source: flop {instance} ({master}) unknown from the start"
                          f" and not clocked between {arguments.reset} and {time}")
                    return 0
                loaded = rise + 1
            rise = last_rise(pins["CLK"][0], loaded)
            if rise is None:
                print(f"trace_unknown: source: flop {instance} ({master}) became unknown at {loaded}"
                      " without a clock edge")
                return 0
            sample = rise - 1
        elif master.startswith("fake"):
            print(f"trace_unknown: source: macro {instance} ({master}) output {pin} at {time}")
            return 0
        unknown = [(name, input_net) for name, input_net in inputs if value(input_net, sample) not in ("0", "1")]
        levels = " ".join(f"{name}={value(input_net, sample)}" for name, input_net in inputs)
        print(f"trace_unknown: {instance} ({master}) {pin} at {time}: {levels}")
        if not unknown:
            kind = "flop" if SEQUENTIAL.match(master) else "latch" if LATCH.match(master) else "cell"
            print(f"trace_unknown: source: {kind} {instance} holds an unknown value with known inputs")
            return 0
        # Follow the data pins before the clock
        unknown.sort(key=lambda item: item[0] in ("CLK", "SE"))
        net = unknown[0][1]
        time = sample
    print("trace_unknown: step limit reached")
    return 0


if __name__ == "__main__":
    sys.exit(main())
