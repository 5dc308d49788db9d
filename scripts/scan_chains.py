#!/usr/bin/env python3
"""Scan chains of a level's netlist."""

import argparse
import json
import re
import sys
from collections import defaultdict

SCAN_FLOPS = re.compile(r"sg13g2_sdfrbpq?_\d+$")
LOCKUP_LATCH = re.compile(r"sg13g2_dllrq_\d+$")
BUFFERS = re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$")
INVERTERS = re.compile(r"sg13g2_inv_\d+$")
SPARE_PREFIX = "spare_"

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class NetlistError(Exception):
    pass


def read_directions(paths):
    """Pin directions of every cell in the Liberty files, bus bits included."""
    directions = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = -1
        with open(path) as text:
            for line in text:
                stripped = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)", stripped)
                if match:
                    cell = match.group(1)
                    cell_depth = depth
                    directions.setdefault(cell, {})
                match = re.match(r"(pin|bus)\s*\(\s*\"?([\w$\[\]:]+)\"?\s*\)", stripped)
                if match and cell is not None and pin is None:
                    pin = match.group(2)
                    pin_depth = depth
                match = re.match(r"direction\s*:\s*\"?(\w+)\"?", stripped)
                if match and cell is not None and pin is not None:
                    directions[cell][pin] = match.group(1)
                depth += stripped.count("{") - stripped.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    return directions


def net_name(tokens, position):
    """One net reference: a name with an optional bit select, or a constant."""
    name = tokens[position]
    position += 1
    if name.startswith("\\"):
        name = name[1:]
    if position < len(tokens) and tokens[position] == "[":
        end = tokens.index("]", position)
        name += "[" + "".join(tokens[position + 1:end]) + "]"
        position = end + 1
    return name, position


def net_list(tokens, position):
    """A connection: one net or a concatenation, most significant bit first."""
    if tokens[position] == "{":
        names = []
        position += 1
        while tokens[position] != "}":
            name, position = net_name(tokens, position)
            names.append(name)
            if tokens[position] == ",":
                position += 1
        return names, position + 1
    name, position = net_name(tokens, position)
    return [name], position


def read_netlist(path, top):
    """Ports, instances and aliases of one flat module."""
    with open(path) as text:
        source = re.sub(r"//[^\n]*|/\*.*?\*/", "", text.read(), flags=re.S)
    tokens = TOKEN.findall(source)
    ports = {}
    instances = {}
    aliases = []
    position = 0
    in_top = False
    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            in_top = tokens[position + 1] == top
            position = tokens.index(";", position) + 1
            continue
        if token == "endmodule":
            in_top = False
            position += 1
            continue
        if not in_top:
            position += 1
            continue
        if token in ("input", "output", "inout", "wire"):
            end = tokens.index(";", position)
            body = tokens[position + 1:end]
            width = None
            if body and body[0] == "[":
                close = body.index("]")
                msb, lsb = int(body[1]), int(body[3])
                width = (msb, lsb)
                body = body[close + 1:]
            if token != "wire":
                for name in (item.lstrip("\\") for item in body if item != ","):
                    if width is None:
                        ports[name] = token
                    else:
                        step = 1 if width[0] >= width[1] else -1
                        for bit in range(width[1], width[0] + step, step):
                            ports[f"{name}[{bit}]"] = token
            position = end + 1
            continue
        if token == "assign":
            left, position = net_name(tokens, position + 1)
            if tokens[position] != "=":
                raise NetlistError(f"unparsed assign near {left}")
            right, position = net_name(tokens, position + 1)
            aliases.append((left, right))
            position = tokens.index(";", position) + 1
            continue
        master = token
        name = tokens[position + 1].lstrip("\\")
        if tokens[position + 2] != "(":
            raise NetlistError(f"unparsed statement at {master} {name}")
        position += 3
        pins = {}
        while tokens[position] != ")":
            if tokens[position] != ".":
                raise NetlistError(f"unparsed connection in {name}")
            pin = tokens[position + 1]
            position += 3
            if tokens[position] == ")":
                nets = []
            else:
                nets, position = net_list(tokens, position)
            pins[pin] = nets
            position += 1
            if tokens[position] == ",":
                position += 1
        instances[name] = (master, pins)
        position += 2
    if not ports:
        raise NetlistError(f"module {top} not found in {path}")
    return ports, instances, aliases


class Netlist:
    def __init__(self, path, top, directions):
        self.ports, self.instances, aliases = read_netlist(path, top)
        self.parent = {}
        for left, right in aliases:
            left, right = self.find(left), self.find(right)
            if left == right:
                continue
            if right in self.ports:
                self.parent[left] = right
            else:
                self.parent[right] = left
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        self.outputs = {}
        unknown = set()
        for name, (master, pins) in self.instances.items():
            cell = directions.get(master)
            if cell is None:
                unknown.add(master)
                continue
            for pin, nets in pins.items():
                bits = [pin] if len(nets) <= 1 else [f"{pin}[{bit}]" for bit in range(len(nets) - 1, -1, -1)]
                for bit, net in zip(bits, nets):
                    if re.match(r"\d+'", net):
                        continue
                    direction = cell.get(bit, cell.get(pin))
                    if direction is None:
                        raise NetlistError(f"{master} has no pin {bit}")
                    net = self.find(net)
                    if direction == "input":
                        self.loads[net].append((name, bit))
                    else:
                        self.drivers[net].append((name, bit))
                        self.outputs[(name, bit)] = net
        if unknown:
            raise NetlistError("no Liberty for " + ", ".join(sorted(unknown)))
        for port, direction in self.ports.items():
            net = self.find(port)
            if direction == "output":
                self.loads[net].append(("port", port))
            else:
                self.drivers[net].append(("port", port))

    def find(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net

    def port_net(self, port):
        if port not in self.ports:
            raise NetlistError(f"no port {port}")
        return self.find(port)


def scan_terminals(netlist, net, chain, block_master, problems):
    """Scan inputs that a net reaches through buffers and inverters, with their inversion."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)

        # A net with two drivers in the written netlist is a short, whatever the database holds
        drivers = netlist.drivers.get(net, [])
        if len(drivers) > 1:
            names = ", ".join(f"{name} {pin}" for name, pin in drivers)
            problems.append(f"chain {chain}: net {net} has {len(drivers)} drivers ({names})")
        for name, pin in netlist.loads.get(net, []):
            if name == "port":
                if pin == f"scan_out[{chain}]":
                    found.append(("end", name, pin, inverted))
                continue
            master = netlist.instances[name][0]
            if SCAN_FLOPS.match(master) and pin == "SCD":
                found.append(("register", name, "Q", inverted))
            elif LOCKUP_LATCH.match(master) and pin == "D":
                found.append(("lockup", name, "Q", inverted))
            elif master == block_master and pin == f"scan_in[{chain}]":
                found.append(("block", name, f"scan_out[{chain}]", inverted))
            elif BUFFERS.match(master) or INVERTERS.match(master):
                output = "X" if BUFFERS.match(master) else "Y"
                next_net = netlist.outputs.get((name, output))
                if next_net is not None:
                    pending.append((next_net, inverted ^ bool(INVERTERS.match(master))))
    return found


def trace(netlist, chain, block_master, block_lengths, problems):
    """Follow chain k from its input port to its output port."""
    net = netlist.port_net(f"scan_in[{chain}]")
    elements = []
    inverted = 0
    visited = set()
    where = f"scan_in[{chain}]"
    while True:
        found = scan_terminals(netlist, net, chain, block_master, problems)
        if len(found) != 1:
            names = ", ".join(f"{kind} {name}" for kind, name, _, _ in found) or "nothing"
            raise NetlistError(f"chain {chain}: after {where} the chain reaches {names}")
        kind, name, output, flip = found[0]
        inverted ^= flip
        if kind == "end":
            break
        if name in visited:
            raise NetlistError(f"chain {chain}: loops back to {name}")
        visited.add(name)
        elements.append((kind, name))
        where = f"{kind} {name}"
        net = netlist.outputs.get((name, output))
        if net is None:
            raise NetlistError(f"chain {chain}: {where} has no net on {output}")
    registers = sum(1 for kind, _ in elements if kind == "register")
    blocks = [name for kind, name in elements if kind == "block"]
    length = registers + sum(block_lengths[chain] for _ in blocks)
    return {
        "chain": chain,
        "registers": registers,
        "lockups": sum(1 for kind, _ in elements if kind == "lockup"),
        "blocks": blocks,
        "length": length,
        "inverted": inverted,
        "elements": [f"{kind} {name}" for kind, name in elements],
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--block", help="master of a hardened block on the chains")
    parser.add_argument("--block-chains", help="chain file of that block")
    parser.add_argument("--output", required=True, help="chain file to write")
    parser.add_argument("--header", required=True, help="SystemVerilog include to write")
    arguments = parser.parse_args()

    try:
        print(f"scan chains: reading {arguments.netlist}", flush=True)
        directions = read_directions(arguments.liberty)
        netlist = Netlist(arguments.netlist, arguments.top, directions)
        # Leave out the spare flip-flops, which belong to no chain: their scan input, scan enable and clock are tied low
        spares = {name for name, (master, _) in netlist.instances.items()
                  if SCAN_FLOPS.match(master) and name.startswith(SPARE_PREFIX)}
        scan_total = sum(1 for master, _ in netlist.instances.values() if SCAN_FLOPS.match(master)) - len(spares)
        print(f"scan chains: {len(netlist.instances)} instances, {scan_total} scan flip-flops, "
              f"{len(spares)} spare flip-flops left out", flush=True)
        block_lengths = [0] * arguments.chains
        if arguments.block:
            with open(arguments.block_chains) as text:
                block_lengths = [entry["length"] for entry in json.load(text)["chains"]]
        chains = []
        problems = []
        for chain in range(arguments.chains):
            entry = trace(netlist, chain, arguments.block, block_lengths, problems)
            chains.append(entry)
            print(f"scan chains: chain {chain}: {entry['registers']} flip-flops, {entry['lockups']} lockup latches, "
                  f"{len(entry['blocks'])} blocks, {entry['length']} shift stages"
                  f"{', inverting' if entry['inverted'] else ''}", flush=True)
        chained_spares = [element.split()[1] for entry in chains for element in entry["elements"]
                          if element.split()[1] in spares]
        if chained_spares:
            raise NetlistError(f"spare flip-flops on the chains: {', '.join(chained_spares[:5])}")
        on_chains = sum(entry["registers"] for entry in chains)
        if on_chains != scan_total:
            raise NetlistError(f"{on_chains} of {scan_total} scan flip-flops are on the chains")
        print(f"scan chains: all {scan_total} scan flip-flops are on the chains", flush=True)
        for problem in problems:
            print(f"scan chains: {problem}", flush=True)
    except (NetlistError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"scan chains: FAIL, {error}")
        return 1

    with open(arguments.output, "w") as text:
        json.dump({"top": arguments.top, "chains": chains, "problems": problems}, text, indent=1)
    lengths = ", ".join(str(entry["length"]) for entry in chains)
    inversions = ", ".join(str(entry["inverted"]) for entry in chains)
    with open(arguments.header, "w") as text:
        text.write(f"localparam int CHAIN_LENGTH [{arguments.chains}] = '{{{lengths}}};\n")
        text.write(f"localparam bit CHAIN_INVERTED [{arguments.chains}] = '{{{inversions}}};\n")
    print(f"scan chains: wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
