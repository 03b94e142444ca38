#!/usr/bin/env python3
"""Trace the scan chains of a flat gate-level netlist of dbf_top."""

import argparse
import re
import sys
from collections import defaultdict

CHAINS = 8
CFG_CHAIN = 7
CHAIN_CLOCKS = {chain: "clk" for chain in range(CFG_CHAIN)}
CHAIN_CLOCKS[CFG_CHAIN] = "cfg_clk"

# cell kinds by master name
KIT = r"sky130_fd_sc_hd__"
BUFFER = re.compile(KIT + r"(buf|clkbuf|bufbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$")
INVERTER = re.compile(KIT + r"(inv|clkinv|clkinvlp|bufinv)_\d+$")
SCAN_FLOP = re.compile(KIT + r"s(df|edf)[a-z]+_\d+$")
RISING_SCAN_FLOP = re.compile(KIT + r"sdf(xtp|xbp|rtp|rbp|stp|sbp|bbp)_\d+$")
CLOCK_GATE = re.compile(KIT + r"sdlclkp_\d+$")
OTHER_STATE = re.compile(KIT + r"(e?df|dl[xr]|dlclkp)[a-z]*_\d+$")

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<constant>\d+'[bBhH][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<symbol>[()\[\]{}.,;:=])
""", re.VERBOSE)


class NetlistError(Exception):
    pass


def tokenize(text, path):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        kind = match.lastgroup
        if kind != "space":
            tokens.append((kind, match.group(kind)))
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 40].strip()}'")
    return tokens


class Stream:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else (None, None)

    def take(self, value=None):
        kind, text = self.peek()
        if kind is None or (value is not None and text != value):
            raise NetlistError(f"{self.path}: expected '{value}' at token {self.index}, found '{text}'")
        self.index += 1
        return kind, text

    def take_if(self, value):
        if self.peek()[1] == value:
            self.index += 1
            return True
        return False


class Netlist:
    """One flat module: ports, cell instances and assigns, with nets as keys.

    A net key is the escaped name with its backslash, or a plain name with an
    optional bit index, so that a net named 'scan_out[0]' and bit 0 of the port
    scan_out stay apart.
    """

    def __init__(self):
        self.name = None
        self.ports = {}
        self.cells = {}
        self.assigns = []


def reference(stream):
    kind, text = stream.take()
    if kind == "constant":
        return "const:" + text
    if kind not in ("escaped", "name"):
        raise NetlistError(f"{stream.path}: expected a net, found '{text}'")
    if stream.take_if("["):
        bit = stream.take()[1]
        stream.take("]")
        text = f"{text}[{bit}]"
    return text


def parse_netlist(path):
    with open(path) as handle:
        text = handle.read()
    stream = Stream(tokenize(text, path), path)
    netlist = Netlist()

    stream.take("module")
    netlist.name = stream.take()[1]
    stream.take("(")
    while not stream.take_if(")"):
        stream.take()
    stream.take(";")

    while True:
        kind, word = stream.take()
        if word == "endmodule":
            break

        if word in ("input", "output", "inout", "wire"):
            width = None
            if stream.take_if("["):
                msb = int(stream.take()[1])
                stream.take(":")
                lsb = int(stream.take()[1])
                stream.take("]")
                width = (msb, lsb)
            names = [stream.take()[1]]
            while stream.take_if(","):
                names.append(stream.take()[1])
            stream.take(";")
            if word != "wire":
                for name in names:
                    netlist.ports[name] = (word, width)
            continue

        if word == "assign":
            target = reference(stream)
            stream.take("=")
            source = reference(stream)
            stream.take(";")
            netlist.assigns.append((target, source))
            continue

        if kind not in ("name", "escaped"):
            raise NetlistError(f"{path}: unexpected '{word}' at token {stream.index}")
        master = word
        instance = stream.take()[1]
        pins = {}
        stream.take("(")
        while not stream.take_if(")"):
            stream.take(".")
            pin = stream.take()[1]
            stream.take("(")
            nets = []
            if stream.take_if("{"):
                nets.append(reference(stream))
                while stream.take_if(","):
                    nets.append(reference(stream))
                stream.take("}")
            elif stream.peek()[1] != ")":
                nets.append(reference(stream))
            stream.take(")")
            pins[pin] = nets
            stream.take_if(",")
        stream.take(";")
        if instance in netlist.cells:
            raise NetlistError(f"{path}: instance {instance} appears twice")
        netlist.cells[instance] = (master, pins)

    if stream.peek()[0] is not None:
        raise NetlistError(f"{path}: text after endmodule (only one flat module is read)")
    return netlist


def read_directions(paths):
    """Pin directions of every cell and macro from their Verilog models."""
    directions = {}
    module = re.compile(r"^\s*module\s+(\S+)\s*\((.*?)\);(.*?)^\s*endmodule", re.S | re.M)
    declaration = re.compile(r"^\s*(input|output|inout)\b(?:\s*\[[^\]]*\])?\s*([^;]*);", re.M)
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in module.finditer(text):
            pins = {}
            for kind, names in declaration.findall(match.group(3)):
                for name in names.split(","):
                    pins[name.strip()] = kind
            directions.setdefault(match.group(1), pins)
    return directions


class Design:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.errors = []
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)

        for name, (direction, width) in netlist.ports.items():
            for key in port_bits(name, width):
                if direction == "input":
                    self.drivers[key].append(("port", key))
                else:
                    self.loads[key].append(("port", key))

        unknown = set()
        for instance, (master, pins) in netlist.cells.items():
            if master not in directions:
                unknown.add(master)
                continue
            for pin, nets in pins.items():
                direction = directions[master].get(pin)
                if direction is None:
                    self.errors.append(f"{instance}: {master} has no pin {pin}")
                    continue
                for net in nets:
                    if net.startswith("const:"):
                        continue
                    if direction == "output":
                        self.drivers[net].append(("cell", instance, pin))
                    else:
                        self.loads[net].append(("cell", instance, pin))
        for master in sorted(unknown):
            self.errors.append(f"no model gives the pins of {master}")

        for target, source in netlist.assigns:
            self.drivers[target].append(("assign", source))
            if not source.startswith("const:"):
                self.loads[source].append(("assign", target))

        for net, drivers in self.drivers.items():
            if len(drivers) > 1:
                names = ", ".join(describe(driver, netlist) for driver in drivers)
                self.errors.append(f"net {net} has {len(drivers)} drivers: {names}")

    def master(self, instance):
        return self.netlist.cells[instance][0]

    def pin_net(self, instance, pin):
        nets = self.netlist.cells[instance][1].get(pin, [])
        return nets[0] if len(nets) == 1 else None

    def source(self, net, through_gates):
        """Follow a net back through buffers, inverters, assigns and, for
        clocks, clock gates. Returns (root, inversions, last driver)."""
        inversions = 0
        for _ in range(200):
            if net is None:
                return None, inversions, "no net"
            if net.startswith("const:"):
                return net, inversions, "constant"
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return None, inversions, f"net {net} with {len(drivers)} drivers"
            driver = drivers[0]
            if driver[0] == "port":
                return driver[1], inversions, "port"
            if driver[0] == "assign":
                net = driver[1]
                continue
            instance = driver[1]
            master = self.master(instance)
            if BUFFER.match(master):
                net = self.pin_net(instance, "A")
            elif INVERTER.match(master):
                inversions += 1
                net = self.pin_net(instance, "A")
            elif through_gates and CLOCK_GATE.match(master) and driver[2] == "GCLK":
                net = self.pin_net(instance, "CLK")
            else:
                return None, inversions, f"{instance} ({master}) pin {driver[2]}"
        return None, inversions, "a loop"

    def next_links(self, net):
        """Scan data pins and scan_out bits reached from a net through
        buffers, inverters and assigns, each with its inversion count."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for load in self.loads.get(current, []):
                if load[0] == "port":
                    if load[1].startswith("scan_out["):
                        found.append(("out", load[1], inversions))
                    continue
                if load[0] == "assign":
                    pending.append((load[1], inversions))
                    continue
                instance, pin = load[1], load[2]
                master = self.master(instance)
                if SCAN_FLOP.match(master) and pin == "SCD":
                    found.append(("flop", instance, inversions))
                elif BUFFER.match(master) and pin == "A":
                    pending.append((self.pin_net(instance, "X"), inversions))
                elif INVERTER.match(master) and pin == "A":
                    pending.append((self.pin_net(instance, "Y"), inversions + 1))
        return found


def port_bits(name, width):
    if width is None:
        return [name]
    msb, lsb = width
    step = 1 if msb >= lsb else -1
    return [f"{name}[{bit}]" for bit in range(lsb, msb + step, step)]


def describe(driver, netlist):
    if driver[0] == "cell":
        return f"{driver[1]} ({netlist.cells[driver[1]][0]}) pin {driver[2]}"
    if driver[0] == "assign":
        return f"assign from {driver[1]}"
    return f"port {driver[1]}"


def trace(design, spread=1):
    netlist = design.netlist
    errors = design.errors

    flops = [name for name, (master, _) in netlist.cells.items() if SCAN_FLOP.match(master)]
    gates = [name for name, (master, _) in netlist.cells.items() if CLOCK_GATE.match(master)]
    for name, (master, _) in netlist.cells.items():
        if OTHER_STATE.match(master):
            errors.append(f"{name} ({master}) is a storage cell without scan")
    if not flops:
        errors.append("the netlist holds no scan flop")

    # clocks and scan enables
    clock_of = {}
    for flop in flops:
        master = design.master(flop)
        root, inversions, stop = design.source(design.pin_net(flop, "CLK"), through_gates=True)
        if root not in ("clk", "cfg_clk"):
            errors.append(f"{flop}: clock does not come from clk or cfg_clk (stops at {stop})")
        elif inversions % 2 or not RISING_SCAN_FLOP.match(master):
            errors.append(f"{flop} ({master}) takes the falling edge of {root}")
        clock_of[flop] = root
    for cell in flops + gates:
        root, inversions, stop = design.source(design.pin_net(cell, "SCE"), through_gates=False)
        if root != "scan_en" or inversions % 2:
            errors.append(f"{cell}: SCE does not follow scan_en (stops at {stop})")

    # chains from scan_in
    chains = []
    chain_of = {}
    for chain in range(CHAINS):
        order = []
        net = f"scan_in[{chain}]"
        parity = 0
        end = None
        while True:
            links = design.next_links(net)
            if len(links) != 1:
                where = f"after {order[-1][0]}" if order else "at scan_in"
                targets = ", ".join(link[1] for link in links) or "nothing"
                errors.append(f"chain {chain} is broken {where}: net {net} reaches {targets}")
                break
            kind, target, inversions = links[0]
            parity ^= inversions % 2
            if kind == "out":
                end = (target, parity)
                break
            if target in chain_of:
                errors.append(f"chain {chain} reaches {target} of chain {chain_of[target]} again")
                break
            chain_of[target] = chain
            order.append((target, parity))
            net = design.pin_net(target, "Q")
            if net is None:
                errors.append(f"chain {chain} is broken after {target}: Q is not connected")
                break
        if end is not None and end[0] != f"scan_out[{chain}]":
            errors.append(f"chain {chain} from scan_in[{chain}] ends at {end[0]}")
        chains.append((order, end))

    # membership, clocks, lengths
    missing = [flop for flop in flops if flop not in chain_of]
    if missing:
        errors.append(f"{len(missing)} scan flops lie on no chain, for example {missing[0]}")
    for chain, (order, _) in enumerate(chains):
        wrong = [flop for flop, _ in order if clock_of.get(flop) != CHAIN_CLOCKS[chain]]
        if wrong:
            errors.append(f"chain {chain} holds {len(wrong)} flops not on {CHAIN_CLOCKS[chain]}, "
                          f"for example {wrong[0]} on {clock_of.get(wrong[0])}")
    core_lengths = [len(chains[chain][0]) for chain in range(CHAINS) if chain != CFG_CHAIN]
    if max(core_lengths) - min(core_lengths) > spread:
        errors.append(f"core chain lengths differ by more than {'one flop' if spread == 1 else f'{spread} flops'}: "
                      f"{core_lengths}")

    return chains, flops, gates


def hierarchical(net):
    if net.startswith("\\"):
        return f"dut.{net} "
    return f"dut.{net}"


def write_bench_files(chains, out):
    flops = sum(len(order) for order, _ in chains)
    lengths = [len(order) for order, _ in chains]
    with open(f"{out}/chains.txt", "w") as table:
        for chain, (order, _) in enumerate(chains):
            for position, (flop, flop_parity) in enumerate(order):
                table.write(f"{chain} {position} {flop_parity} {flop}\n")
    with open(f"{out}/scan_chains.svh", "w") as header:
        header.write(f"localparam int FLOPS = {flops};\n")
        header.write(f"localparam int LONGEST = {max(lengths)};\n")
        header.write("localparam int LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};\n")
        header.write("localparam bit OUT_INVERTED [CHAINS] = '{"
                     + ", ".join(str(parity) for _, (_, parity) in chains) + "};\n")


def write_taps(design, chains, out):
    with open(f"{out}/scan_taps.svh", "w") as taps:
        index = 0
        for order, _ in chains:
            for flop, _ in order:
                taps.write(f"assign flop_q[{index}] = {hierarchical(design.pin_net(flop, 'Q'))};\n")
                index += 1


def check(args):
    try:
        netlist = parse_netlist(args.netlist)
    except (OSError, NetlistError) as error:
        print(f"scan: {error}")
        return 1
    if netlist.name != "dbf_top":
        print(f"scan: the netlist holds module {netlist.name}, not dbf_top")
        return 1
    design = Design(netlist, read_directions(args.models))
    chains, flops, gates = trace(design, args.max_spread)

    print(f"scan: {len(netlist.cells)} cells, {len(flops)} scan flops, {len(gates)} clock gates")
    for chain, (order, end) in enumerate(chains):
        ending = end[0] if end else "no scan_out"
        print(f"scan: chain {chain}, {len(order)} flops on {CHAIN_CLOCKS[chain]}, ends at {ending}")
    for error in design.errors:
        print(f"scan: ERROR {error}")
    if design.errors:
        print(f"scan: {len(design.errors)} errors in {args.netlist}")
        return 1

    write_bench_files(chains, args.out)
    write_taps(design, chains, args.out)
    return 0


# Corruptions for the self-test. Each rewrites pins of one or two flops in a
# copy of the netlist, and the check must then fail.

def written(net):
    if net.startswith("const:"):
        return net[len("const:"):]
    return net + " " if net.startswith("\\") else net


def set_pin(text, instance, pin, net):
    head = re.search(r"\s" + re.escape(instance) + r"\s+\(", text)
    if head is None:
        raise NetlistError(f"cannot find {instance}")
    tail = re.compile(r"\);\s*\n").search(text, head.end())
    body = text[head.end():tail.start()]
    connection = re.compile(r"\." + re.escape(pin) + r"\((\\\S+ |[^()]*)\)")
    if not connection.search(body):
        raise NetlistError(f"{instance} has no pin {pin}")
    body = connection.sub(lambda _: f".{pin}({written(net)})", body, count=1)
    return text[:head.end()] + body + text[tail.start():]


def corrupt(args):
    netlist = parse_netlist(args.netlist)
    design = Design(netlist, read_directions(args.models))
    chains, _, _ = trace(design)
    with open(args.netlist) as handle:
        text = handle.read()

    def scan_data(flop):
        return design.pin_net(flop, "SCD")

    def middle(chain):
        order = chains[chain][0]
        return order[len(order) // 2][0]

    core = [chain for chain in range(CHAINS) if chain != CFG_CHAIN]
    if args.kind == "cut":
        flop = middle(2)
        text = set_pin(text, flop, "SCD", "const:1'b0")
        print(f"scan-selftest: chain 2 cut at {flop}")
    elif args.kind == "cross":
        first, second = chains[1][0][0][0], chains[4][0][0][0]
        net_first, net_second = scan_data(first), scan_data(second)
        text = set_pin(text, first, "SCD", net_second)
        text = set_pin(text, second, "SCD", net_first)
        print(f"scan-selftest: scan_in[1] and scan_in[4] swapped at {first} and {second}")
    elif args.kind == "length":
        short = min(core, key=lambda chain: len(chains[chain][0]))
        long = max(core, key=lambda chain: len(chains[chain][0]))
        order = chains[short][0]
        moved, after = order[len(order) // 2][0], order[len(order) // 2 + 1][0]
        target = middle(long)
        text = set_pin(text, after, "SCD", scan_data(moved))
        text = set_pin(text, moved, "SCD", scan_data(target))
        text = set_pin(text, target, "SCD", design.pin_net(moved, "Q"))
        print(f"scan-selftest: {moved} moved from chain {short} to chain {long}")
    elif args.kind == "reset":
        candidates = [(chain, flop) for chain in range(CHAINS) for flop, _ in chains[chain][0]
                      if "RESET_B" in netlist.cells[flop][1]]
        if not candidates:
            raise NetlistError("no flop with a reset lies on a chain")
        chain, flop = candidates[len(candidates) // 2]
        text = set_pin(text, flop, "RESET_B", "const:1'b0")
        print(f"scan-selftest: {flop} of chain {chain} held in reset")
    with open(args.out, "w") as handle:
        handle.write(text)
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    checking = commands.add_parser("check")
    checking.add_argument("netlist")
    checking.add_argument("--models", nargs="+", required=True)
    checking.add_argument("--out", required=True)
    checking.add_argument("--max-spread", type=int, default=1,
                          help="largest difference between the core chains' lengths (1: balanced)")
    breaking = commands.add_parser("corrupt")
    breaking.add_argument("kind", choices=["cut", "cross", "length", "reset"])
    breaking.add_argument("netlist")
    breaking.add_argument("--models", nargs="+", required=True)
    breaking.add_argument("--out", required=True)
    args = parser.parse_args()
    return check(args) if args.command == "check" else corrupt(args)


if __name__ == "__main__":
    sys.exit(main())
