#!/usr/bin/env python3
# =============================================================================
# scan_chains.py : scan chain tracing on the placed netlist
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

CHAIN_COUNT = 32
PCLK_CHAIN = 31
CHAIN_LIMIT = 1000
KIT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out"}

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;", re.M)


# =============================================================================
# Netlist
# =============================================================================

class Netlist:
    def __init__(self, path):
        self.text = Path(path).read_text()
        self.instances = {}
        self.loads = {}
        self.driver = {}
        self.inputs = set()
        self.outputs = set()

        for direction, msb, lsb, name in PORT.findall(self.text):
            bits = [name] if msb == "" else [f"{name}[{bit}]" for bit in range(int(lsb), int(msb) + 1)]
            (self.inputs if direction == "input" else self.outputs).update(bits)

        body = self.text[self.text.index(");") + 2:]
        for master, name, connections in INSTANCE.findall(body):
            if master in ("input", "output", "inout", "wire", "module", "assign"):
                continue
            name = name.strip()
            pins = {pin: net.strip() for pin, net in PIN.findall(connections)}
            self.instances[name] = (master, pins)
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def master(self, name):
        return self.instances[name][0]

    def pin(self, name, pin):
        return self.instances[name][1].get(pin)

    def scan_flops(self):
        return [name for name, (master, _) in self.instances.items() if master.startswith("SDFH")]


def is_buffer(master):
    return master.startswith("BUF")


def is_inverter(master):
    return master.startswith("INV")


# =============================================================================
# Chain tracing
# =============================================================================

# Follows a net through buffers and inverters to every scan input and every
# scan output it reaches, with the inversion picked up on the way. Functional
# output ports are passed by, since flops drive them too.
def scan_endpoints(netlist, net):
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inversion = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in netlist.outputs and current.startswith("scan_out["):
            found.append(("port", current, inversion))
        for name, pin in netlist.loads.get(current, []):
            master = netlist.master(name)
            if master.startswith("SDFH") and pin == "SI":
                found.append(("flop", name, inversion))
            elif is_buffer(master) and pin == "A":
                pending.append((netlist.pin(name, "Y"), inversion))
            elif is_inverter(master) and pin == "A":
                pending.append((netlist.pin(name, "Y"), inversion ^ 1))
    return found


def clock_source(netlist, net, memo):
    if net in memo:
        return memo[net]
    source = None
    if net in netlist.inputs:
        source = net
    elif net in netlist.driver:
        name, _ = netlist.driver[net]
        master = netlist.master(name)
        if is_buffer(master):
            source = clock_source(netlist, netlist.pin(name, "A"), memo)
        elif master.startswith("ICG"):
            source = clock_source(netlist, netlist.pin(name, "CLK"), memo)
        elif is_inverter(master):
            source = "inverted " + str(clock_source(netlist, netlist.pin(name, "A"), memo))
    memo[net] = source
    return source


def trace_chain(netlist, chain, clock_memo):
    flops = []
    inversion = 0
    net = f"scan_in[{chain}]"
    if net not in netlist.inputs:
        return flops, inversion, f"no port {net}"
    target = f"scan_out[{chain}]"
    expected_clock = "pclk" if chain == PCLK_CHAIN else "clk"

    while len(flops) <= CHAIN_LIMIT:
        endpoints = scan_endpoints(netlist, net)
        where = flops[-1] if flops else net
        if len(endpoints) != 1:
            names = ", ".join(name for _, name, _ in endpoints) or "nothing"
            return flops, inversion, f"after {where} the chain reaches {names}"
        kind, name, path_inversion = endpoints[0]
        inversion ^= path_inversion
        if kind == "port":
            if name != target:
                return flops, inversion, f"after {where} the chain reaches {name}"
            return flops, inversion, None
        if name in flops:
            return flops, inversion, f"loop at {name}"
        source = clock_source(netlist, netlist.pin(name, "CLK"), clock_memo)
        if source != expected_clock:
            return flops, inversion, f"{name} is clocked by {source}, not {expected_clock}"
        flops.append(name)
        inversion ^= 1
        net = netlist.pin(name, "QN")
        if net is None:
            return flops, inversion, f"{name} has no QN net"
    return flops, inversion, f"longer than {CHAIN_LIMIT} flops"


def trace(args):
    netlist = Netlist(args.netlist)
    clock_memo = {}
    chained = {}
    failures = 0
    lines = []

    for chain in range(CHAIN_COUNT):
        flops, inversion, problem = trace_chain(netlist, chain, clock_memo)
        clock = "pclk" if chain == PCLK_CHAIN else "clk"
        for name in flops:
            chained.setdefault(name, []).append(chain)
        if problem:
            failures += 1
            print(f"trace chain {chain:2d}  {clock:4s}  UNTRACED  {problem}")
            lines.append(f"0_0000  // chain {chain} untraced")
            continue
        parity = "odd" if inversion else "even"
        print(f"trace chain {chain:2d}  {clock:4s}  {len(flops):4d} flops  {parity:4s} inversion")
        lines.append(f"{inversion:x}_{len(flops):04x}  // chain {chain}, {len(flops)} flops, {parity} inversion")

    # Every scan flop sits on exactly one chain
    flops = netlist.scan_flops()
    written = len(re.findall(r"^\s*SDFH\w+\s", netlist.text, re.M))
    if written != len(flops):
        print(f"trace: FAIL ({written} scan flops in the netlist, {len(flops)} parsed)")
        return 1
    missing = [name for name in flops if name not in chained]
    shared = [name for name, chains in chained.items() if len(chains) > 1]
    print(f"trace: {len(flops)} scan flops, {len(chained)} on chains, "
          f"{len(missing)} on no chain, {len(shared)} on two chains")
    for name in (missing + shared)[:10]:
        print(f"trace:   {name}")

    Path(args.table).write_text("\n".join(lines) + "\n")
    if failures or missing or shared:
        print(f"trace: FAIL ({failures} untraced chains)")
        return 1
    print("trace: PASS")
    return 0


# =============================================================================
# Cell models
# =============================================================================

# The kit ships typical RVT models only. Every other threshold flavour used by
# the netlist gets a renamed copy of the same module, and the primitives are
# written once.
# The kit's models have no delay, so in a netlist with a clock tree every
# flop samples in the same time step, ordered only by the number of buffers
# on its clock path: a flop one buffer deeper than the flop before it on its
# chain then took that flop's new value (chains 14 and 21 of the routed
# database of flow run 19, whose hold checks in the shift mode pass at
# sign-off). Each flop's output therefore changes 20 ps after its clock edge,
# and the clock gates keep no delay, so the clocks still arrive together.
# Hold timing is left to sign-off.
CLOCK_TO_OUTPUT_PS = 20


def flop_delay(block):
    if "altos_dff (" not in block:
        return block
    return re.sub(r"\bbuf \((Q|QN), ", rf"buf #({CLOCK_TO_OUTPUT_PS}) (\1, ", block)


def cells(args):
    netlist_text = Path(args.netlist).read_text()
    used = set(re.findall(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s", netlist_text, re.M))

    modules = {}
    primitives = {}
    for path in args.models:
        text = Path(path).read_text()
        for name, block in re.findall(r"^primitive\s+(\w+)(.*?^endprimitive)", text, re.S | re.M):
            primitives.setdefault(name, f"primitive {name}{block}")
        for name, block in re.findall(r"^module\s+(\w+_ASAP7_75t_R)\b(.*?^endmodule)", text, re.S | re.M):
            modules.setdefault(name, block)

    output = ["`timescale 1ps/1ps", "`celldefine"]
    output.extend(primitives.values())
    missing = []
    for cell in sorted(used):
        base = KIT_SUFFIX.sub("_ASAP7_75t_R", cell)
        if base not in modules:
            missing.append(cell)
            continue
        output.append(f"module {cell}{flop_delay(modules[base])}")
    output.append("`endcelldefine")
    Path(args.out).write_text("\n\n".join(output) + "\n")

    if missing:
        print("cells: no kit model for " + ", ".join(missing))
        return 1
    print(f"cells: {len(used)} kit cells written to {args.out}")
    return 0


# =============================================================================
# Bad input
# =============================================================================

# Ties the scan input of the middle flop of one chain low, so that the chain
# is cut in two.
def cut(args):
    netlist = Netlist(args.netlist)
    flops, _, problem = trace_chain(netlist, args.chain, {})
    if problem or len(flops) < 3:
        print(f"cut: chain {args.chain} cannot be traced ({problem})")
        return 1
    victim = flops[len(flops) // 2]

    pattern = re.compile(r"(\s" + re.escape(victim) + r"\s*\([^;]*?\.SI\()\s*(\\\S+\s|[^()\s]+)\s*(\))", re.S)
    text, count = pattern.subn(r"\g<1>1'b0\g<3>", netlist.text, count=1)
    if count != 1:
        print(f"cut: SI of {victim} not found")
        return 1
    Path(args.out).write_text(text)
    print(f"cut: chain {args.chain} cut at {victim} (flop {len(flops) // 2} of {len(flops)})")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("trace")
    command.add_argument("netlist")
    command.add_argument("table")
    command.set_defaults(run=trace)

    command = commands.add_parser("cells")
    command.add_argument("netlist")
    command.add_argument("out")
    command.add_argument("models", nargs="+")
    command.set_defaults(run=cells)

    command = commands.add_parser("cut")
    command.add_argument("netlist")
    command.add_argument("chain", type=int)
    command.add_argument("out")
    command.set_defaults(run=cut)

    args = parser.parse_args()
    sys.exit(args.run(args))


if __name__ == "__main__":
    main()
