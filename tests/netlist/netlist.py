# Flat netlist reader

import re
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")
OUTPUT = re.compile(r"\boutput\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([A-Za-z_]\w*)")
MODULE = re.compile(r"^\s*module\s+([A-Za-z_]\w*)", re.M)


class NetlistError(Exception):
    pass


def output_pins(model_files):
    """Output pin names of every module in the model files."""
    outputs = {}
    for path in model_files:
        text = open(path).read()
        starts = [(match.start(), match.group(1)) for match in MODULE.finditer(text)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            outputs[name] = set(OUTPUT.findall(text[start:end]))
    return outputs


class Netlist:
    """Instances, ports and connectivity of one flat module."""

    def __init__(self, path):
        self.module = None
        self.ports = {}
        self.instances = {}
        self.aliases = []
        self.read(path)

    def read(self, path):
        tokens = TOKEN.findall(open(path).read())
        position = 0
        count = len(tokens)

        def take():
            nonlocal position
            token = tokens[position]
            position += 1
            return token

        def net_name():
            # Name with an optional bit select, escaped names without the backslash
            token = take()
            name = token[1:] if token.startswith("\\") else token
            if position < count and tokens[position] == "[":
                select = []
                while tokens[position] != "]":
                    select.append(take())
                select.append(take())
                name += "".join(select)
            return name

        def expression():
            # A net, a constant or a concatenation, as a list of nets (most significant first)
            if tokens[position] == "{":
                take()
                nets = []
                while True:
                    nets.extend(expression())
                    separator = take()
                    if separator == "}":
                        return nets
            if tokens[position] == ")":
                return []
            if "'" in tokens[position]:
                return ["const:" + take()]
            return [net_name()]

        while position < count:
            token = take()
            if token == "module":
                self.module = net_name()
                while take() != ";":
                    pass
            elif token in ("input", "output", "inout"):
                width = 1
                if tokens[position] == "[":
                    take()
                    high = int(take())
                    take()
                    low = int(take())
                    take()
                    width = abs(high - low) + 1
                    base = min(high, low)
                while True:
                    name = net_name()
                    if width == 1:
                        self.ports[name] = token
                    else:
                        for bit in range(width):
                            self.ports[f"{name}[{base + bit}]"] = token
                    if take() == ";":
                        break
            elif token == "wire":
                while take() != ";":
                    pass
            elif token == "assign":
                target = net_name()
                if take() != "=":
                    raise NetlistError(f"unexpected assign to {target}")
                source = expression()
                if take() != ";" or len(source) != 1:
                    raise NetlistError(f"unexpected assign to {target}")
                self.aliases.append((target, source[0]))
            elif token == "endmodule":
                break
            else:
                master = token
                name = net_name()
                if take() != "(":
                    raise NetlistError(f"unexpected text after {master} {name}")
                pins = {}
                while tokens[position] != ")":
                    if take() != ".":
                        raise NetlistError(f"unexpected connection on {name}")
                    pin = take()
                    take()
                    pins[pin] = expression()
                    take()
                    if tokens[position] == ",":
                        take()
                take()
                if take() != ";":
                    raise NetlistError(f"missing semicolon after {name}")
                self.instances[name] = (master, pins)

    def connectivity(self, outputs):
        """Loads and drivers of every net, given the output pins of each master."""
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        missing = set()
        for name, (master, pins) in self.instances.items():
            if master not in outputs:
                missing.add(master)
                continue
            master_outputs = outputs[master]
            for pin, nets in pins.items():
                for bit, net in enumerate(reversed(nets)):
                    label = pin if len(nets) == 1 else f"{pin}[{bit}]"
                    if pin in master_outputs:
                        self.drivers[net].append((name, label))
                    else:
                        self.loads[net].append((name, label))
        if missing:
            raise NetlistError("no model for " + ", ".join(sorted(missing)))
        for target, source in self.aliases:
            self.drivers[target].append(("assign", source))
            self.loads[source].append(("assign", target))
