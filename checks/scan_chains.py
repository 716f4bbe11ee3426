#!/usr/bin/env python3
# ============================================================
# scan_chains.py
# Scan chains traced through a flat netlist
# ============================================================
"""Usage: scan_chains.py NETLIST.v CHAINS_OUT [--record FILE] [--write-record FILE] [--chains N]

CHAINS_OUT holds one hex word a chain: bit 31 set when the chain inverts,
bits 30:0 its length. A record named STAGE.chains holds a line
"CHAIN POSITION INSTANCE" for every flop, and the traced chains must equal
it flop by flop. Any other record is read as the flow's log, whose stitched
chain lengths must match.
"""

import argparse
import re
import sys
from collections import defaultdict

SCAN_FLOP = re.compile(r"^SDF\w+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_(R|L|SL)$")
TEST_GATE = re.compile(r"^AND2\w*_ASAP7_75t_(R|L|SL)$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri", "endmodule"}


class ChainError(Exception):
    pass


# ------------------------------------------------------------
# Netlist
# ------------------------------------------------------------

def read_netlist(path):
    """Instances as {name: (master, {pin: net})}, with assign aliases merged."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    if len(re.findall(r"\bmodule\s", text)) != 1:
        raise ChainError(f"{path} is not a flat netlist of one module")
    body = text[text.index(";") + 1:]

    alias = {}

    def resolve(net):
        while net in alias:
            net = alias[net]
        return net

    instances = {}
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement or statement == "endmodule":
            continue
        word = statement.split()[0]
        if word in KEYWORDS:
            continue
        if word == "assign":
            match = re.fullmatch(r"assign (\S+) = (\S+)", statement)
            if not match:
                raise ChainError(f"unread assign: {statement[:80]}")
            left, right = (name.lstrip("\\") for name in match.groups())
            if resolve(left) != resolve(right):
                alias[resolve(left)] = resolve(right)
            continue
        match = re.fullmatch(r"(\w+) (\\\S+|[A-Za-z_][\w$]*) \((.*)\)", statement)
        if not match:
            raise ChainError(f"unread statement: {statement[:80]}")
        master, name, ports = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", ports):
            if net:
                pins[pin] = net.lstrip("\\")
        instances[name.lstrip("\\")] = (master, pins)

    for name, (master, pins) in instances.items():
        for pin in pins:
            pins[pin] = resolve(pins[pin])
    return instances, resolve


# ------------------------------------------------------------
# Tracing
# ------------------------------------------------------------

def trace(instances, resolve, chain_count):
    """Each chain from scan_in[i] through SI and QN of its flops, buffers,
    inverters and the test_mode gate to scan_out[i]."""
    loads = defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            loads[net].append((name, pin))

    # test_mode and its copies through buffers and inverter pairs enable the
    # scan output gates
    polarity = {resolve("test_mode"): 0}
    frontier = list(polarity)
    while frontier:
        net = frontier.pop()
        for name, pin in loads[net]:
            master, pins = instances[name]
            if pin != "A" or "Y" not in pins or pins["Y"] in polarity:
                continue
            if BUFFER.match(master):
                polarity[pins["Y"]] = polarity[net]
            elif INVERTER.match(master):
                polarity[pins["Y"]] = polarity[net] ^ 1
            else:
                continue
            frontier.append(pins["Y"])
    test_nets = {net for net, inverted in polarity.items() if not inverted}

    outputs = {resolve(f"scan_out[{index}]"): index for index in range(chain_count)}

    def next_stops(net):
        """Scan inputs and scan outputs that a net reaches, with the inversions on the way."""
        stops = []
        seen = {net}
        frontier = [(net, 0)]
        while frontier:
            current, parity = frontier.pop()
            if current in outputs:
                stops.append(("port", outputs[current], parity))
            for name, pin in loads[current]:
                master, pins = instances[name]
                following = None
                if SCAN_FLOP.match(master) and pin == "SI":
                    stops.append(("flop", name, parity))
                elif BUFFER.match(master) and pin == "A":
                    following = (pins.get("Y"), parity)
                elif INVERTER.match(master) and pin == "A":
                    following = (pins.get("Y"), parity ^ 1)
                elif TEST_GATE.match(master) and pin in ("A", "B"):
                    other = pins.get("B" if pin == "A" else "A")
                    if other in test_nets:
                        following = (pins.get("Y"), parity)
                if following and following[0] and following[0] not in seen:
                    seen.add(following[0])
                    frontier.append(following)
        return stops

    chains = []
    on_chain = set()
    for index in range(chain_count):
        net = resolve(f"scan_in[{index}]")
        flops = []
        parity = 0
        while True:
            stops = next_stops(net)
            where = f"after {flops[-1]}" if flops else f"at scan_in[{index}]"
            if len(stops) != 1:
                listed = ", ".join(f"{kind} {item}" for kind, item, _ in stops[:4]) or "nothing"
                raise ChainError(f"chain {index} {where} reaches {listed}")
            kind, item, inversions = stops[0]
            parity ^= inversions
            if kind == "port":
                if item != index:
                    raise ChainError(f"chain {index} {where} ends at scan_out[{item}]")
                break
            if item in on_chain:
                raise ChainError(f"chain {index} {where} returns to {item}, already on a chain")
            on_chain.add(item)
            flops.append(item)
            parity ^= 1
            net = instances[item][1].get("QN")
            if net is None:
                raise ChainError(f"chain {index}: {item} has no scan output QN connected")
        chains.append((flops, parity))

    stray = sorted(name for name, (master, _) in instances.items()
                   if SCAN_FLOP.match(master) and name not in on_chain)
    if stray:
        raise ChainError(f"{len(stray)} scan flops on no chain, first {stray[0]}")
    return chains


# ------------------------------------------------------------
# Record
# ------------------------------------------------------------

def read_lengths(path):
    """Chain lengths from the stitching lines of a flow log."""
    lengths = {}
    for line in open(path):
        match = re.search(r"scan: chain (\d+) has (\d+) flops", line)
        if match:
            lengths[int(match.group(1))] = int(match.group(2))
    return lengths


def read_record(path, chain_count):
    """Flops of each chain from scan_in to scan_out, from a .chains record."""
    placed = {}
    owner = {}
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        match = re.fullmatch(r"([0-9]+)\s+([0-9]+)\s+(\S+)", line.strip())
        if not match:
            raise ChainError(f"{path} line {number} unread: {line.strip()[:80]}")
        chain, position, name = int(match.group(1)), int(match.group(2)), match.group(3)
        if chain >= chain_count:
            raise ChainError(f"{path} line {number} names chain {chain}, beyond chains 0 to {chain_count - 1}")
        if (chain, position) in placed:
            raise ChainError(f"{path} line {number} repeats chain {chain} position {position}")
        if name in owner:
            raise ChainError(f"{path} line {number} repeats {name}, "
                             f"already chain {owner[name][0]} position {owner[name][1]}")
        placed[chain, position] = name
        owner[name] = (chain, position)
    if not placed:
        raise ChainError(f"{path} holds no chain lines")

    chains = []
    for index in range(chain_count):
        positions = sorted(position for chain, position in placed if chain == index)
        for expected, position in enumerate(positions):
            if position != expected:
                raise ChainError(f"{path} chain {index} has no position {expected}")
        chains.append([placed[index, position] for position in positions])
    return chains


def compare(chains, recorded):
    """The first difference of each chain from the record, as lines."""
    differences = []
    for index, ((flops, _), expected) in enumerate(zip(chains, recorded)):
        end = f"scan_out[{index}]"
        for position in range(max(len(flops), len(expected))):
            traced = flops[position] if position < len(flops) else end
            wanted = expected[position] if position < len(expected) else end
            if traced != wanted:
                differences.append(f"chain {index} position {position}: traced {traced}, recorded {wanted}")
                break
    return differences


# ------------------------------------------------------------
# Main
# ------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Scan chains traced through a flat netlist")
    parser.add_argument("netlist")
    parser.add_argument("chains_out")
    parser.add_argument("--record", help="stitching record (STAGE.chains) or flow log with the chain lengths")
    parser.add_argument("--write-record", help="traced chains written as a .chains record")
    parser.add_argument("--chains", type=int, default=16)
    arguments = parser.parse_args()

    try:
        recorded = None
        if arguments.record and arguments.record.endswith(".chains"):
            recorded = read_record(arguments.record, arguments.chains)
        instances, resolve = read_netlist(arguments.netlist)
        chains = trace(instances, resolve, arguments.chains)

        if recorded is not None:
            differences = compare(chains, recorded)
            for line in differences:
                print(f"scan_chains: {line}")
            if differences:
                raise ChainError(f"{len(differences)} of {len(chains)} chains differ from {arguments.record}")
        elif arguments.record:
            lengths = read_lengths(arguments.record)
            for index, (flops, _) in enumerate(chains):
                if lengths.get(index) != len(flops):
                    raise ChainError(f"chain {index} has {len(flops)} flops, the flow's record gives "
                                     f"{lengths.get(index, 'none')}")
    except (ChainError, OSError) as error:
        print(f"scan_chains: {error}")
        return 1

    with open(arguments.chains_out, "w") as channel:
        for flops, parity in chains:
            channel.write(f"{(parity << 31) | len(flops):08x}\n")
    if arguments.write_record:
        with open(arguments.write_record, "w") as channel:
            channel.write(f"# Scan chains traced from {arguments.netlist}\n")
            for index, (flops, _) in enumerate(chains):
                for position, name in enumerate(flops):
                    channel.write(f"{index} {position} {name}\n")
    print(f"{'chain':>5} {'flops':>6} {'inverts':>7}  first and last flop")
    for index, (flops, parity) in enumerate(chains):
        print(f"{index:>5} {len(flops):>6} {parity:>7}  {flops[0] if flops else '-'} ... {flops[-1] if flops else '-'}")
    lengths = [len(flops) for flops, _ in chains]
    print(f"scan_chains: {len(chains)} chains, {sum(lengths)} flops, {min(lengths)} to {max(lengths)} a chain")
    return 0


if __name__ == "__main__":
    sys.exit(main())
