# ==============================================================================
# clock.py : the clock tree of the new clk flops, on their legal places
# ==============================================================================

# Runs after the first legalization, so that the leaves are cut on the places
# that the flops keep. Writes the new buffers with unlegalized places; the
# second legalization gives them legal ones.

import json
import os
import sys

import odb

in_db_path  = os.environ["PEC_CLOCK_IN"]
out_db_path = os.environ["PEC_CLOCK_OUT"]
record_path = os.environ["PEC_TRANSPLANT_JSON"]
stitch_path = os.environ["PEC_STITCH_JSON"]

# Run 28 fed each new leaf buffer from the input net of the nearest release
# leaf buffer. Four of them hung on one trunk net (net5988), which slowed the
# release leaves under it and put the u_output/dose_data port registers at
# +30.5 ps of the mean at FF; one leaf spread its 18 flops over 40 um and
# reached 73 ps of slew at TT. The new flops now have a tree of their own
# that takes one pin on one release net:
#   tap      clknet_2_0_0_clk_regs, a net of one load (clksplit_106037) that
#            ends at the west end of the new flops; release 1.0 reaches its
#            end at 280 ps at SS, so three buffer stages bring the new flops
#            near the mean arrival of the registers (389 ps at SS), and its
#            subtree holds no port register within 10 ps of the 30 ps limit
#   root     one BUFx24 beside the tap's load
#   branch   BUFx16f, each over at most BRANCH_FANOUT leaf buffers
#   leaf     BUFx12f, each over at most LEAF_FANOUT flops within LEAF_SPAN
TAP_NET        = "clknet_2_0_0_clk_regs"
TAP_LOAD       = "clksplit_106037"
ROOT_BUFFER    = "BUFx24_ASAP7_75t_L"
BRANCH_BUFFER  = "BUFx16f_ASAP7_75t_L"
LEAF_BUFFER    = "BUFx12f_ASAP7_75t_L"
BRANCH_FANOUT  = 8
LEAF_FANOUT    = 18
LEAF_SPAN      = 20000   # database units (nm): the larger side of a leaf's box


def fail(message):
    print(f"[ERROR ECO-0012] clock: {message}")
    sys.exit(1)


def info(number, message):
    print(f"[INFO ECO-{number:04d}] clock: {message}")


db = odb.dbDatabase.create()
odb.read_db(db, in_db_path)
block = db.getChip().getBlock()
with open(record_path) as handle:
    record = json.load(handle)
with open(stitch_path) as handle:
    stitch = json.load(handle)


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def spread(places):
    return (max(p[0] for p in places) - min(p[0] for p in places),
            max(p[1] for p in places) - min(p[1] for p in places))


def split(flops):
    """Cuts the flops into leaves of at most LEAF_FANOUT within LEAF_SPAN: a
    set too large is halved at its median along its wider side, a set too
    wide is cut at its largest gap along that side."""
    places = [centre(flop) for flop in flops]
    wide = spread(places)
    if len(flops) <= LEAF_FANOUT and max(wide) <= LEAF_SPAN:
        return [flops]
    axis = 0 if wide[0] >= wide[1] else 1
    ordered = sorted(flops, key=lambda flop: (centre(flop)[axis], flop.getName()))
    if len(flops) > LEAF_FANOUT:
        cut = len(ordered) // 2
    else:
        gaps = [centre(ordered[index + 1])[axis] - centre(ordered[index])[axis]
                for index in range(len(ordered) - 1)]
        cut = gaps.index(max(gaps)) + 1
    return split(ordered[:cut]) + split(ordered[cut:])


def mean_place(items):
    places = [centre(item) for item in items]
    return (sum(p[0] for p in places) // len(places), sum(p[1] for p in places) // len(places))


def add_buffer(master, name, net_name, source, x, y):
    cell = db.findMaster(master)
    if cell is None:
        fail(f"no master {master}")
    buffer = odb.dbInst_create(block, cell, name)
    net = odb.dbNet_create(block, net_name)
    net.setSigType("CLOCK")
    buffer.findITerm("A").connect(source)
    buffer.findITerm("Y").connect(net)
    buffer.setLocation(x, y)
    buffer.setPlacementStatus("PLACED")
    return buffer, net


flops = []
for name, domain in sorted(record["new_flops"].items()):
    if domain != "clk":
        continue
    flop = block.findInst(name)
    if flop is None:
        fail(f"new flop {name} is not in the database")
    if flop.findITerm("CLK").getNet() is not None:
        fail(f"new flop {name} already has a clock")
    flops.append(flop)
if not flops:
    fail("no new clk flop")

tap = block.findNet(TAP_NET)
load = block.findInst(TAP_LOAD)
if tap is None or load is None:
    fail(f"no tap net {TAP_NET} or load {TAP_LOAD}")
if load.findITerm("A").getNet() is None or load.findITerm("A").getNet().getName() != TAP_NET:
    fail(f"{TAP_LOAD} is not a load of {TAP_NET}")
loads = [pin for pin in tap.getITerms() if pin.isInputSignal()]
if len(loads) != 1:
    fail(f"{TAP_NET} has {len(loads)} loads, not the one of release 1.0")

# Leaves on the flops' legal places
leaves = split(flops)
clock_of = dict(stitch["clock_leaf"])
clock_buffers = []
leaf_buffers = []
# The root first, beside the tap's load; the branches and leaves hang on it.
x, y = centre(load)
root, root_net = add_buffer(ROOT_BUFFER, "eco_dm_clkroot", "eco_dm_clkroot_net", tap, x, y)
clock_buffers.append(root.getName())
# The leaves are cut in x order into branches of at most BRANCH_FANOUT.
leaves.sort(key=lambda group: (mean_place(group)[0], group[0].getName()))
count = -(-len(leaves) // BRANCH_FANOUT)
size = -(-len(leaves) // count)
branches = [leaves[start:start + size] for start in range(0, len(leaves), size)]
for branch_number, branch in enumerate(branches):
    x, y = mean_place([flop for group in branch for flop in group])
    buffer, branch_net = add_buffer(BRANCH_BUFFER, f"eco_dm_clkbranch_{branch_number}",
                                    f"eco_dm_clkbranch_net_{branch_number}", root_net, x, y)
    clock_buffers.append(buffer.getName())
    for group in branch:
        number = len(leaf_buffers)
        x, y = mean_place(group)
        leaf, leaf_net = add_buffer(LEAF_BUFFER, f"eco_dm_clkbuf_{number}", f"eco_dm_clknet_{number}",
                                    branch_net, x, y)
        leaf_buffers.append(leaf)
        clock_buffers.append(leaf.getName())
        for flop in group:
            flop.findITerm("CLK").connect(leaf_net)
            clock_of[flop.getName()] = leaf_net.getName()
        wide = spread([centre(flop) for flop in group])
        info(2, f"{leaf.getName()} on {buffer.getName()}: {len(group)} flops over "
                f"{wide[0] / 1000:.1f} x {wide[1] / 1000:.1f} um")

info(1, f"{len(flops)} new clk flops on {len(leaf_buffers)} leaf buffers, {len(branches)} branch "
        f"buffers and one root buffer on {TAP_NET}")

odb.write_db(db, out_db_path)
stitch["clock_leaf"] = clock_of
stitch["clock_buffers"] = clock_buffers
stitch["clock_tap"] = TAP_NET
stitch["touched_nets"] = sorted(set(stitch["touched_nets"]) | {TAP_NET})
with open(stitch_path, "w") as handle:
    json.dump(stitch, handle, indent=1)
info(3, f"written {out_db_path}")
