#!/usr/bin/env python3
"""Scan chains of a flat raiatea_npu netlist against the stitch order."""
import argparse
import re
import sys

CHAINS = 8
SCAN_FLOP = re.compile(r"^SDFH")
PLAIN_FLOP = re.compile(r"^DFFHQN")
SPARE_FLOP = re.compile(r"^spare_\d+_dff_\d+$")
TIE_LOW = re.compile(r"^TIELO")
PASS_CELL = re.compile(r"^(BUF|HB)")
INVERT_CELL = re.compile(r"^(INV|CKINV)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);\s*$", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+|[^\s(){},]+)?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[^\s=]+)\s*=\s*(\\\S+|[^\s;]+)\s*;", re.M)
INPUT = re.compile(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", re.M)


def unescape(name):
    """Instance name as in the order file, without Verilog or odb escapes."""
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\\(.)", r"\1", name.strip())


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.cells = {}
        self.pins = {}
        self.drivers = {}
        self.inputs = set()

        for match in INPUT.finditer(text):
            high, low, name = match.groups()
            if high is None:
                self.inputs.add(name)
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    self.inputs.add(f"{name}[{bit}]")

        for match in INSTANCE.finditer(text):
            cell, name, body = match.groups()
            if cell in ("module", "input", "output", "wire", "assign", "inout"):
                continue
            name = unescape(name)
            pins = {pin: (net or "").strip() for pin, net in PIN.findall(body)}
            self.cells[name] = cell
            self.pins[name] = pins
            for pin, net in pins.items():
                if pin in OUTPUT_PINS and net and not net.startswith("{"):
                    self.drivers.setdefault(net, []).append((name, pin))

        for target, source in ASSIGN.findall(text):
            self.drivers.setdefault(target.strip(), []).append(("assign", source.strip()))

        if not self.cells:
            raise SystemExit(f"no instances read from {path}")

    def scan_flops(self):
        return [name for name, cell in self.cells.items() if SCAN_FLOP.match(cell)]

    def tied_low(self, net):
        drivers = self.drivers.get(net, [])
        return len(drivers) == 1 and bool(TIE_LOW.match(self.cells.get(drivers[0][0], "")))

    def plain_flops(self):
        """Plain flops, split into spares (data and clock tied low) and others."""
        spares = []
        others = []
        for name, cell in self.cells.items():
            if not PLAIN_FLOP.match(cell):
                continue
            pins = self.pins[name]
            tied = all(self.tied_low(pins.get(pin, "")) for pin in ("D", "CLK"))
            if cell.startswith("DFFHQNx1") and SPARE_FLOP.match(name) and tied:
                spares.append(name)
            else:
                others.append(name)
        return spares, others

    def trace(self, net):
        """Follow a net back through buffers and inverters.

        Returns (kind, what, buffers, inverters) with kind 'port', 'flop' or
        'other'.
        """
        buffers = 0
        inverters = 0
        seen = set()
        while True:
            if net in seen:
                return "other", f"a loop at net {net}", buffers, inverters
            seen.add(net)
            if net in self.inputs:
                return "port", net, buffers, inverters
            if re.match(r"^\d*'[bh]", net):
                return "other", f"the constant {net}", buffers, inverters
            drivers = self.drivers.get(net, [])
            if not drivers:
                return "other", f"undriven net {net or '(open)'}", buffers, inverters
            if len(drivers) > 1:
                return "other", f"net {net} with {len(drivers)} drivers", buffers, inverters
            source, pin = drivers[0]
            if source == "assign":
                net = pin
                continue
            cell = self.cells[source]
            if SCAN_FLOP.match(cell) and pin == "QN":
                return "flop", source, buffers, inverters
            if PASS_CELL.match(cell) and pin == "Y":
                buffers += 1
                net = self.pins[source].get("A", "")
                continue
            if INVERT_CELL.match(cell) and pin == "Y":
                inverters += 1
                net = self.pins[source].get("A", "")
                continue
            return "other", f"{source} ({cell}, pin {pin})", buffers, inverters


def read_order(path):
    chains = [[] for _ in range(CHAINS)]
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split(maxsplit=1)
            if not fields:
                continue
            if len(fields) != 2 or not fields[0].isdigit() or int(fields[0]) >= CHAINS:
                raise SystemExit(f"{path}:{number}: cannot read '{line.rstrip()}'")
            chains[int(fields[0])].append(unescape(fields[1]))
    return chains


def trace_chains(args):
    netlist = Netlist(args.netlist)
    chains = read_order(args.order)
    problems = 0

    on_chain = {}
    for chain, flops in enumerate(chains):
        if not flops:
            print(f"netlist: chain {chain} has no flops in {args.order}")
            problems += 1
        for flop in flops:
            if flop in on_chain:
                print(f"netlist: {flop} is on chains {on_chain[flop]} and {chain}")
                problems += 1
            on_chain[flop] = chain
    missing = [flop for flop in on_chain if flop not in netlist.cells]
    for flop in missing[:10]:
        print(f"netlist: {flop} of the order file is not in the netlist")
    off_chain = [flop for flop in netlist.scan_flops() if flop not in on_chain]
    for flop in off_chain[:10]:
        print(f"netlist: scan flop {flop} is on no chain")
    spares, plain = netlist.plain_flops()
    for flop in plain[:10]:
        print(f"netlist: {flop} is a plain {netlist.cells[flop]}, not a scan flop, and is on no chain")
    if spares:
        print(f"netlist: {len(spares)} spare flops outside the chains: spare cells for metal-only changes, "
              "no scan pins, inputs tied")
    problems += len(missing) + len(off_chain) + len(plain)

    plusargs = []
    for chain, flops in enumerate(chains):
        buffers = 0
        inverters = 0
        broken = 0
        expected = ("port", f"scan_in[{chain}]")
        links = [(netlist.pins.get(flop, {}).get("SI", ""), f"SI of {flop}") for flop in flops]
        links.append((f"scan_out[{chain}]", f"scan_out[{chain}]"))
        sources = [("port", f"scan_in[{chain}]")] + [("flop", flop) for flop in flops]
        for (net, sink), expected in zip(links, sources):
            kind, what, buffer_count, inverter_count = netlist.trace(net)
            buffers += buffer_count
            inverters += inverter_count
            if (kind, what) != expected:
                broken += 1
                if broken <= 3:
                    print(f"netlist: chain {chain}: {sink} comes from {what}, not from {expected[1]}")
        problems += broken
        invert = (len(flops) + inverters) % 2
        plusargs += [f"+length{chain}={len(flops)}", f"+invert{chain}={invert}"]
        state = "broken" if broken else "ok"
        print(f"netlist: chain {chain} {state}: {len(flops)} flops, {buffers} buffers and "
              f"{inverters} inverters on the path, scan_out {'inverted' if invert else 'true'}")

    with open(args.plusargs, "w") as handle:
        handle.write("\n".join(plusargs) + "\n")
    return 1 if problems else 0


def damage(args):
    """Cut a link of one chain and swap two scan inputs of another."""
    chains = read_order(args.order)
    with open(args.netlist) as handle:
        text = handle.read()

    def si_span(flop):
        for match in INSTANCE.finditer(text):
            if unescape(match.group(2)) == flop:
                body = match.group(3)
                pin = re.search(r"\.SI\(\s*(\\\S+|[^\s()]+)\s*\)", body)
                if pin is None:
                    break
                start = match.start(3) + pin.start(1)
                return start, start + len(pin.group(1)), pin.group(1)
        raise SystemExit(f"flop {flop} with an SI pin is not in {args.netlist}")

    cut_chain, swap_chain = args.cut_chain, args.swap_chain
    cut_flop = chains[cut_chain][len(chains[cut_chain]) // 2]
    middle = len(chains[swap_chain]) // 2
    first, second = chains[swap_chain][middle], chains[swap_chain][middle + 2]

    edits = []
    start, end, net = si_span(cut_flop)
    edits.append((start, end, "1'b0"))
    print(f"damage: chain {cut_chain}: SI of {cut_flop} tied low (was {net})")
    first_start, first_end, first_net = si_span(first)
    second_start, second_end, second_net = si_span(second)
    edits.append((first_start, first_end, second_net))
    edits.append((second_start, second_end, first_net))
    print(f"damage: chain {swap_chain}: scan inputs of {first} and {second} swapped")

    # An escaped name must end in a space.
    for start, end, replacement in sorted(edits, reverse=True):
        if replacement.startswith("\\"):
            replacement += " "
        text = text[:start] + replacement + text[end:]
    with open(args.output, "w") as handle:
        handle.write(text)
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    trace = commands.add_parser("trace", help="check every link and write the testbench's plusargs")
    trace.add_argument("netlist")
    trace.add_argument("order")
    trace.add_argument("plusargs")
    broken = commands.add_parser("damage", help="cut one link and swap two scan inputs in a copy")
    broken.add_argument("netlist")
    broken.add_argument("order")
    broken.add_argument("output")
    broken.add_argument("--cut-chain", type=int, default=1)
    broken.add_argument("--swap-chain", type=int, default=7)
    args = parser.parse_args()
    return trace_chains(args) if args.command == "trace" else damage(args)


if __name__ == "__main__":
    sys.exit(main())
