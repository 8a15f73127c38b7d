# Scan chain tracer

import argparse
import re
import sys

from netlist import Netlist, output_pins

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7")
LOCKUP_LATCH = re.compile(r"^(DLL|DHL)x\d+_ASAP7")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7")
INVERTER = re.compile(r"^INVx\w*_ASAP7")
CHAINS = 16


class Chain:
    def __init__(self, index):
        self.index = index
        self.elements = []
        self.flops = 0
        self.latches = 0
        self.buffers = 0
        self.inversions = 0
        self.error = None


def chain_endpoints(design, net):
    """Scan flops, lock-up latches and scan_out ports reached from a net through buffers."""
    endpoints = []
    pending = [(net, 0, 0)]
    seen = set()
    while pending:
        net, inversions, buffers = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net.startswith("scan_out[") and design.ports.get(net) == "output":
            endpoints.append(("port", net, inversions, buffers))
        for instance, pin in design.loads.get(net, []):
            if instance == "assign":
                pending.append((pin, inversions, buffers))
                continue
            master, pins = design.instances[instance]
            if SCAN_FLOP.match(master) and pin == "SI":
                endpoints.append(("flop", instance, inversions, buffers))
            elif LOCKUP_LATCH.match(master) and pin == "D":
                endpoints.append(("latch", instance, inversions, buffers))
            elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A" and "Y" in pins:
                step = 1 if INVERTER.match(master) else 0
                pending.append((pins["Y"][0], inversions + step, buffers + 1))
    return endpoints


def trace_chain(design, index):
    chain = Chain(index)
    net = f"scan_in[{index}]"
    visited = set()
    where = net
    while True:
        endpoints = chain_endpoints(design, net)
        if not endpoints:
            chain.error = f"{where} reaches no scan flop, lock-up latch or scan_out port"
            return chain
        if len(endpoints) > 1:
            names = ", ".join(endpoint[1] for endpoint in endpoints[:4])
            chain.error = f"{where} forks into {len(endpoints)} branches ({names})"
            return chain
        kind, name, inversions, buffers = endpoints[0]
        chain.inversions += inversions
        chain.buffers += buffers
        if kind == "port":
            if name != f"scan_out[{index}]":
                chain.error = f"{where} ends at {name}"
            return chain
        if name in visited:
            chain.error = f"{name} is reached twice"
            return chain
        visited.add(name)
        chain.elements.append(name)
        pins = design.instances[name][1]
        if kind == "flop":
            chain.flops += 1
            chain.inversions += 1
            output = pins.get("QN")
        else:
            chain.latches += 1
            output = pins.get("Q")
        if not output:
            chain.error = f"{name} has no output net"
            return chain
        net = output[0]
        where = name


def scan_enable_source(design, net, cache):
    """Port that drives a net through buffers, or None."""
    path = []
    source = None
    while True:
        if net in cache:
            source = cache[net]
            break
        path.append(net)
        if design.ports.get(net) == "input":
            source = net
            break
        drivers = design.drivers.get(net, [])
        if len(drivers) != 1:
            break
        instance, pin = drivers[0]
        if instance == "assign":
            net = pin
            continue
        master, pins = design.instances[instance]
        if not BUFFER.match(master) or "A" not in pins:
            break
        net = pins["A"][0]
    for step in path:
        cache[step] = source
    return source


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--expected", help="file of chain lengths and inversions for the testbench")
    parser.add_argument("--elements", help="file of every chain's flops and latches in shift order")
    arguments = parser.parse_args()

    print(f"scan_chains: reading {arguments.netlist}")
    design = Netlist(arguments.netlist)
    design.connectivity(output_pins(arguments.models))
    chains = [trace_chain(design, index) for index in range(CHAINS)]

    # Report every chain
    failures = 0
    print("scan_chains: chain  flops  latches  buffers  inverting  first flop ... last flop")
    for chain in chains:
        if chain.error:
            failures += 1
            print(f"scan_chains: FAIL chain {chain.index}: after {chain.flops} flops, {chain.error}")
            continue
        first = chain.elements[0] if chain.elements else "-"
        last = chain.elements[-1] if chain.elements else "-"
        print(f"scan_chains: {chain.index:5d}  {chain.flops:5d}  {chain.latches:7d}  {chain.buffers:7d}"
              f"  {'yes' if chain.inversions % 2 else 'no':>9}  {first} ... {last}")
        if chain.flops == 0:
            failures += 1
            print(f"scan_chains: FAIL chain {chain.index} has no scan flop")

    # Count the scan flops left out and check their scan enables
    scan_flops = [name for name, (master, _) in design.instances.items() if SCAN_FLOP.match(master)]
    on_chains = set()
    for chain in chains:
        on_chains.update(chain.elements)
    left_out = [name for name in scan_flops if name not in on_chains]
    print(f"scan_chains: {len(scan_flops)} scan flops, {len(scan_flops) - len(left_out)} on the chains,"
          f" {len(left_out)} left out")
    for name in left_out[:5]:
        print(f"scan_chains: left out {name}")
    cache = {}
    wrong_enable = [name for name in scan_flops
                    if scan_enable_source(design, design.instances[name][1].get("SE", ["-"])[0], cache) != "scan_en"]
    if wrong_enable:
        failures += 1
        print(f"scan_chains: FAIL {len(wrong_enable)} scan flops without scan_en on SE, first {wrong_enable[0]}")

    if arguments.expected and failures == 0:
        with open(arguments.expected, "w") as output:
            for chain in chains:
                output.write(f"{chain.flops:x} {chain.inversions % 2:x}\n")
    if arguments.elements:
        with open(arguments.elements, "w") as output:
            for chain in chains:
                output.write(f"chain {chain.index} {chain.flops} {chain.error or ''}\n")
                for name in chain.elements:
                    output.write(f"  {name}\n")

    if failures:
        print(f"scan_chains: FAIL {failures} problems")
        return 1
    lengths = [chain.flops for chain in chains]
    print(f"scan_chains: PASS {CHAINS} chains, {sum(lengths)} flops, lengths {min(lengths)} to {max(lengths)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
