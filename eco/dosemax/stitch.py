# ==============================================================================
# stitch.py : clock, scan enable and scan chains of the new flops
# ==============================================================================

import collections
import json
import os
import re
import sys

import odb

in_db_path   = os.environ["PEC_STITCH_IN"]
out_db_path  = os.environ["PEC_STITCH_OUT"]
record_path  = os.environ["PEC_TRANSPLANT_JSON"]
stitch_path  = os.environ["PEC_STITCH_JSON"]

CHAIN_LIMIT     = 400
CHAIN_COUNT     = 32
LEAF_NEW_SINKS  = 8
PASS_THROUGH    = re.compile(r"^(BUF|HB)")


def fail(message):
    print(f"[ERROR ECO-0011] stitch: {message}")
    sys.exit(1)


def info(number, message):
    print(f"[INFO ECO-{number:04d}] stitch: {message}")


db = odb.dbDatabase.create()
odb.read_db(db, in_db_path)
block = db.getChip().getBlock()
with open(record_path) as handle:
    record = json.load(handle)


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def driver_of(net):
    for pin in net.getITerms():
        if pin.isOutputSignal():
            return pin
    return None


new_flops = {}
for name, domain in sorted(record["new_flops"].items()):
    flop = block.findInst(name)
    if flop is None:
        fail(f"new flop {name} is not in the database")
    new_flops[name] = (flop, domain)

# ==============================================================================
# Clock leaves
# ==============================================================================

# A leaf is a clock net that drives register clock pins and reaches its port
# through tree buffers alone, so it carries the ungated clock.
def root_of(net, through_gates=False):
    while True:
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        driver = driver_of(net)
        if driver is None:
            return None
        master = driver.getInst().getMaster().getName()
        if PASS_THROUGH.match(master):
            net = driver.getInst().findITerm("A").getNet()
        elif through_gates and master.startswith("ICG"):
            net = driver.getInst().findITerm("CLK").getNet()
        else:
            return None
        if net is None:
            return None


leaves = collections.defaultdict(list)
for net in block.getNets():
    if net.getSigType() != "CLOCK":
        continue
    sinks = [pin for pin in net.getITerms()
             if pin.getMTerm().getName() == "CLK" and pin.getInst().getMaster().getName().startswith("SDFH")]
    driver = driver_of(net)
    if not sinks or driver is None:
        continue
    domain = root_of(net)
    if domain in ("clk", "pclk"):
        leaves[domain].append((net, centre(driver.getInst()), len(sinks)))
for domain in ("clk", "pclk"):
    info(1, f"{len(leaves[domain])} ungated leaf nets of {domain}")

# The new clk flops get a clock tree of their own, built once they have
# legal places (clock.py). Here they join only the scan chains.
clock_of = {}
touched = set()

# The 32 pclk flops join the nearest pclk leaves, at most eight a leaf: the
# pclk port registers lie within 2 ps of their mean, far inside the 30 ps
# limit.
added_sinks = collections.Counter()
for name, (flop, domain) in new_flops.items():
    if domain != "pclk":
        continue
    here = centre(flop)
    choices = sorted(leaves[domain], key=lambda leaf: (distance(here, leaf[1]), leaf[0].getName()))
    chosen = None
    for net, _, _ in choices:
        if added_sinks[net.getName()] < LEAF_NEW_SINKS:
            chosen = net
            break
    if chosen is None:
        fail(f"no leaf of {domain} with room for {name}")
    flop.findITerm("CLK").connect(chosen)
    touched.add(chosen.getName())
    added_sinks[chosen.getName()] += 1
    clock_of[name] = chosen.getName()
info(2, f"{sum(added_sinks.values())} new pclk flops on {len(added_sinks)} leaf nets")

# ==============================================================================
# Scan chains
# ==============================================================================

# Each chain is traced from its scan_in port through the SI pins, passing the
# buffers that hold repair put on the chain.
scan_flops = [inst for inst in block.getInsts()
              if inst.getMaster().getName().startswith("SDFH") and inst.getName() not in new_flops]


def next_on_chain(net):
    pending = [net]
    while pending:
        current = pending.pop()
        for pin in current.getITerms():
            if not pin.isInputSignal():
                continue
            inst = pin.getInst()
            master = inst.getMaster().getName()
            if master.startswith("SDFH") and pin.getMTerm().getName() == "SI":
                return pin
            if PASS_THROUGH.match(master) and pin.getMTerm().getName() == "A":
                pending.append(inst.findITerm("Y").getNet())
    return None


chains = []
for chain in range(CHAIN_COUNT):
    port = block.findBTerm(f"scan_in[{chain}]")
    if port is None:
        fail(f"no port scan_in[{chain}]")
    flops = []
    pin = next_on_chain(port.getNet())
    while pin is not None:
        flop = pin.getInst()
        flops.append(flop)
        if len(flops) > CHAIN_LIMIT:
            fail(f"chain {chain} runs past {CHAIN_LIMIT} flops")
        pin = next_on_chain(flop.findITerm("QN").getNet())
    chains.append(flops)
traced = sum(len(flops) for flops in chains)
if traced != len(scan_flops):
    fail(f"{traced} flops on the chains, {len(scan_flops)} scan flops in the database")
info(3, f"{CHAIN_COUNT} chains of {min(map(len, chains))} to {max(map(len, chains))} flops traced")

# A new flop goes in front of the chain flop that follows its nearest chain
# flop of the same clock, in a chain with room, never ahead of a chain's head
# or behind its tail, so the port registers at the chain ends stay as they are.
clock_domain = {}
for flops in chains:
    for flop in flops:
        clock_domain[flop.getName()] = root_of(flop.findITerm("CLK").getNet(), through_gates=True)

enable_of = {}
placed_in = {}
for name, (flop, domain) in new_flops.items():
    here = centre(flop)
    best = None
    for index, flops in enumerate(chains):
        if len(flops) >= CHAIN_LIMIT:
            continue
        for position, member in enumerate(flops[:-1]):
            if clock_domain[member.getName()] != domain:
                continue
            key = (distance(here, centre(member)), index, position)
            if best is None or key < best:
                best = key
    if best is None:
        fail(f"no chain of {domain} has room for {name}")
    _, index, position = best
    member = chains[index][position]
    following = chains[index][position + 1]
    si = following.findITerm("SI")
    feed = si.getNet()
    si.disconnect()
    output = flop.findITerm("QN").getNet()
    if output is None:
        output = odb.dbNet_create(block, f"eco_dm_scan_{len(placed_in)}")
        flop.findITerm("QN").connect(output)
    si.connect(output)
    flop.findITerm("SI").connect(feed)
    flop.findITerm("SE").connect(member.findITerm("SE").getNet())
    touched.update((feed.getName(), member.findITerm("SE").getNet().getName()))
    chains[index].insert(position + 1, flop)
    clock_domain[name] = domain
    placed_in[name] = index
lengths = [len(flops) for flops in chains]
info(4, f"chains now {min(lengths)} to {max(lengths)} flops, new flops in chains "
        f"{', '.join(str(index) for index in sorted(set(placed_in.values())))}")

odb.write_db(db, out_db_path)
with open(stitch_path, "w") as handle:
    json.dump({"clock_leaf": clock_of, "clock_buffers": [], "chain": placed_in,
               "chain_lengths": lengths, "touched_nets": sorted(touched)}, handle, indent=1)
info(5, f"written {out_db_path}")
