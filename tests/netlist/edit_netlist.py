# Netlist faults for the negative runs

import argparse
import re
import sys

from netlist import Netlist, output_pins

FLOATING_NET = "floating_fault_net"


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def flop_behind(design, port):
    """Flop that drives a port through buffers and inverters."""
    net = port
    for _ in range(64):
        drivers = design.drivers.get(net, [])
        if len(drivers) != 1:
            return None
        instance, pin = drivers[0]
        if instance == "assign":
            net = pin
            continue
        master, pins = design.instances[instance]
        if re.match(r"^(SDF|DFF)", master):
            return instance
        if not re.match(r"^(BUF|HB|INV)", master):
            return None
        net = pins["A"][0]
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--models", nargs="+", required=True)
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--chain-flop", nargs=3, metavar=("ELEMENTS", "CHAIN", "POSITION"),
                       help="float SI of a flop of a traced chain")
    fault.add_argument("--flop-behind", metavar="PORT", help="float D of the flop that drives a port")
    arguments = parser.parse_args()

    design = Netlist(arguments.netlist)
    design.connectivity(output_pins(arguments.models))

    # Choose the instance and pin
    if arguments.chain_flop:
        elements_file, chain, position = arguments.chain_flop
        chains = {}
        current = None
        for line in open(elements_file):
            if line.startswith("chain "):
                current = int(line.split()[1])
                chains[current] = []
            elif line.strip():
                chains[current].append(line.strip())
        members = [name for name in chains[int(chain)]
                   if re.match(r"^SDF", design.instances[name][0])]
        instance = members[int(position)]
        pin = "SI"
    else:
        instance = flop_behind(design, arguments.flop_behind)
        if instance is None:
            print(f"edit_netlist: FAIL no flop behind {arguments.flop_behind}")
            return 1
        pin = "D"
    print(f"edit_netlist: {pin} of {instance} ({design.instances[instance][0]}) left floating")

    # Rewrite the connection in the text
    text = open(arguments.netlist).read()
    header = re.compile(r"^ \S+ " + re.escape(verilog_name(instance)) + r" ?\(", re.M)
    match = header.search(text)
    if not match:
        print(f"edit_netlist: FAIL {instance} not found in the text")
        return 1
    end = text.index(";", match.end())
    statement = text[match.start():end]
    connection = re.compile(r"\." + pin + r"\((\\\S+ |[^()]*)\)")
    edited, count = connection.subn(f".{pin}({FLOATING_NET})", statement)
    if count != 1:
        print(f"edit_netlist: FAIL pin {pin} of {instance} not found")
        return 1
    first_wire = text.index("\n wire ")
    text = (text[:first_wire] + f"\n wire {FLOATING_NET};" + text[first_wire:match.start()]
            + edited + text[end:])
    with open(arguments.output, "w") as output:
        output.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
