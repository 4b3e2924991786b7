# ==============================================================================
# transplant.py : changed register cones into the release database
# ==============================================================================

import collections
import json
import os
import re
import sys

import odb

sys.setrecursionlimit(100000)

release_synth_path = os.environ["PEC_RELEASE_SYNTH"]
patched_synth_path = os.environ["PEC_PATCHED_SYNTH"]
release_final_path = os.environ["PEC_RELEASE_FINAL"]
out_db_path        = os.environ["PEC_TRANSPLANT_DB"]
out_json_path      = os.environ["PEC_TRANSPLANT_JSON"]

BOUNDARY = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram)")
FLOP     = re.compile(r"^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$")
BUFFER   = re.compile(r"^(BUF|HB)")
PREFIX   = "eco_dm_"


def fail(message):
    print(f"[ERROR ECO-0001] transplant: {message}")
    sys.exit(1)


def info(number, message):
    print(f"[INFO ECO-{number:04d}] transplant: {message}")


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def register_name(name):
    return name.split("$_")[0]


def is_boundary(inst):
    master = inst.getMaster()
    return master.getType() == "BLOCK" or BOUNDARY.match(master.getName()) is not None


def driver_of(net):
    for pin in net.getITerms():
        if pin.isOutputSignal():
            return pin
    return None


def input_pins(inst):
    return [pin for pin in inst.getITerms() if pin.isInputSignal()]


# ==============================================================================
# Cone signatures
# ==============================================================================

# A net's signature is its driving gate's type and pin over the signatures of
# the gate's inputs, down to registers, macros and ports. Two synthesized
# netlists then agree on a register exactly when its next-state cone is built
# from the same gates on the same register outputs.
def signatures(block):
    memo = {}

    def net_signature(net):
        if net is None:
            return ("open",)
        key = net.getId()
        if key in memo:
            return memo[key]
        driver = driver_of(net)
        if driver is not None:
            inst = driver.getInst()
            if is_boundary(inst):
                value = ("register", register_name(inst.getName()), driver.getMTerm().getName())
            else:
                inputs = tuple(sorted((pin.getMTerm().getName(), net_signature(pin.getNet()))
                                      for pin in input_pins(inst)))
                value = hash(("gate", inst.getMaster().getName(), driver.getMTerm().getName(), inputs))
        elif net.getBTerms():
            value = ("port", net.getBTerms()[0].getName())
        else:
            value = ("undriven", net.getName())
        memo[key] = value
        return value

    registers = {}
    for inst in block.getInsts():
        if not is_boundary(inst):
            continue
        name = register_name(inst.getName())
        if name in registers:
            fail(f"two registers named {name}")
        pins = tuple(sorted((pin.getMTerm().getName(), net_signature(pin.getNet()))
                            for pin in input_pins(inst)))
        registers[name] = (inst, hash(pins))
    outputs = {}
    for bterm in block.getBTerms():
        if bterm.getIoType() == "OUTPUT":
            outputs[bterm.getName()] = net_signature(bterm.getNet())
    return registers, outputs


release_db, release_block = load(release_synth_path)
patched_db, patched_block = load(patched_synth_path)
release_registers, release_outputs = signatures(release_block)
patched_registers, patched_outputs = signatures(patched_block)

added    = sorted(set(patched_registers) - set(release_registers))
removed  = sorted(set(release_registers) - set(patched_registers))
replaced = sorted(name for name in set(patched_registers) & set(release_registers)
                  if patched_registers[name][1] != release_registers[name][1])
info(1, f"{len(patched_registers)} registers and macros, {len(added)} added, "
        f"{len(replaced)} with a new cone, {len(removed)} removed")
for name in replaced:
    info(2, f"new cone: {name}")
if removed:
    fail(f"registers removed by the patch: {', '.join(removed)}")
for name in added + replaced:
    master = patched_registers[name][0].getMaster().getName()
    if not FLOP.match(master):
        fail(f"{name} is a {master}; only plain flops can be added or replaced")
changed_outputs = sorted(name for name in patched_outputs if patched_outputs[name] != release_outputs.get(name))
if changed_outputs:
    fail(f"output ports with a new cone: {', '.join(changed_outputs)}")

# ==============================================================================
# Release database
# ==============================================================================

final_db, block = load(release_final_path)
final_registers = {}
for inst in block.getInsts():
    if is_boundary(inst):
        final_registers[register_name(inst.getName())] = inst
missing = sorted(set(release_registers) - set(final_registers))
if missing:
    fail(f"registers of the release netlist missing from its database: {', '.join(missing[:10])}")


# An input port reaches the logic through its port buffer and hold buffers:
# the cones take the net behind that chain.
def port_net(name):
    bterm = block.findBTerm(name)
    if bterm is None:
        fail(f"no port {name} in the release database")
    net = bterm.getNet()
    while True:
        loads = [pin for pin in net.getITerms() if pin.isInputSignal()]
        if len(loads) != 1 or not BUFFER.match(loads[0].getInst().getMaster().getName()):
            return net
        output = [pin for pin in loads[0].getInst().getITerms() if pin.isOutputSignal()][0]
        net = output.getNet()


net_count = 0


def new_net(stem):
    global net_count
    net_count += 1
    net = odb.dbNet_create(block, f"{PREFIX}{stem}_{net_count}")
    if net is None:
        fail(f"net {stem} could not be created")
    net.setSigType("SIGNAL")
    return net


def pin_net(pin, stem):
    net = pin.getNet()
    if net is None:
        net = new_net(stem)
        pin.connect(net)
    return net


# ==============================================================================
# New flops
# ==============================================================================

new_flops = {}
for name in added:
    source = patched_registers[name][0]
    drive, flavor = FLOP.match(source.getMaster().getName()).groups()
    master = final_db.findMaster(f"SDFHx{drive}_ASAP7_75t_{flavor}")
    if block.findInst(source.getName()) is not None:
        fail(f"instance {source.getName()} exists already")
    flop = odb.dbInst_create(block, master, source.getName())
    clock = source.findITerm("CLK").getNet()
    domain = None
    while clock is not None:
        if clock.getBTerms():
            domain = clock.getBTerms()[0].getName()
            break
        driver = driver_of(clock)
        if driver is None or not BUFFER.match(driver.getInst().getMaster().getName()):
            break
        clock = driver.getInst().findITerm("A").getNet()
    if domain not in ("clk", "pclk"):
        fail(f"{name} is not clocked straight from clk or pclk")
    new_flops[name] = (flop, domain)

# ==============================================================================
# Cones
# ==============================================================================

# Every gate of a changed register's cone is copied from the patched netlist,
# down to the outputs of registers, macros and ports, which are taken from
# the release database by name.
copied = {}
mapped = {}


def boundary_net(net):
    driver = driver_of(net)
    if driver is not None:
        name = register_name(driver.getInst().getName())
        pin = driver.getMTerm().getName()
        if name in new_flops:
            return pin_net(new_flops[name][0].findITerm(pin), "q")
        if name not in final_registers:
            fail(f"cone boundary {name} is not in the release database")
        return pin_net(final_registers[name].findITerm(pin), "q")
    if net.getBTerms():
        return port_net(net.getBTerms()[0].getName())
    fail(f"net {net.getName()} of the patched netlist has no driver")


def copy_net(net):
    key = net.getId()
    if key in mapped:
        return mapped[key]
    driver = driver_of(net)
    if driver is None or is_boundary(driver.getInst()):
        target = boundary_net(net)
        mapped[key] = target
        return target
    gate = driver.getInst()
    target = new_net("n")
    mapped[key] = target
    if gate.getName() not in copied:
        hierarchy, _, local = gate.getName().rpartition("/")
        name = f"{hierarchy}/{PREFIX}{local.strip('_')}" if hierarchy else f"{PREFIX}{local.strip('_')}"
        if block.findInst(name) is not None:
            fail(f"instance {name} exists already")
        copy = odb.dbInst_create(block, final_db.findMaster(gate.getMaster().getName()), name)
        copied[gate.getName()] = copy
        for pin in gate.getITerms():
            if pin.isOutputSignal() and pin.getNet() is not None and pin.getNet().getId() != key:
                fail(f"gate {gate.getName()} has two outputs")
        copy.findITerm(driver.getMTerm().getName()).connect(target)
        for pin in input_pins(gate):
            if pin.getNet() is None:
                continue
            copy.findITerm(pin.getMTerm().getName()).connect(copy_net(pin.getNet()))
    return target


old_nets = []
for name in added + replaced:
    source = patched_registers[name][0]
    net = copy_net(source.findITerm("D").getNet())
    if name in new_flops:
        flop = new_flops[name][0]
    else:
        flop = final_registers[name]
        pin = flop.findITerm("D")
        old_nets.append(pin.getNet())
        pin.disconnect()
    flop.findITerm("D").connect(net)
info(3, f"{len(copied)} gates copied, {net_count} nets made, {len(new_flops)} flops added")

# ==============================================================================
# Dead gates
# ==============================================================================

# The old cones lose the registers that they fed. A gate whose outputs drive
# nothing is removed, and its input nets are checked in turn.
def has_load(net):
    if net.getBTerms():
        return True
    return any(pin.isInputSignal() for pin in net.getITerms())


swept = []
work = [net for net in old_nets if net is not None]
while work:
    net = work.pop()
    if has_load(net):
        continue
    driver = driver_of(net)
    if driver is None:
        if not net.getITerms():
            odb.dbNet_destroy(net)
        continue
    inst = driver.getInst()
    if is_boundary(inst):
        continue
    outputs = [pin.getNet() for pin in inst.getITerms() if pin.isOutputSignal() and pin.getNet() is not None]
    if any(has_load(other) for other in outputs):
        continue
    inputs = [pin.getNet() for pin in input_pins(inst) if pin.getNet() is not None]
    swept.append(inst.getName())
    odb.dbInst_destroy(inst)
    for other in outputs:
        if not other.getITerms() and not other.getBTerms():
            odb.dbNet_destroy(other)
    work.extend(inputs)
info(4, f"{len(swept)} dead gates of the old cones removed")

# ==============================================================================
# First placement
# ==============================================================================

# Each new cell starts at the mean of the pins that it connects to, the new
# cells' own places found by repeated averaging from the fixed pins alone.
def pin_place(pin):
    box = pin.getInst().getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


new_insts = list(copied.values()) + [flop for flop, _ in new_flops.values()]
new_ids = {inst.getId() for inst in new_insts}
neighbours = {}
for inst in new_insts:
    fixed = []
    moving = []
    for pin in inst.getITerms():
        net = pin.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND") or net.getSigType() == "CLOCK":
            continue
        for other in net.getITerms():
            if other.getInst().getId() == inst.getId():
                continue
            if other.getInst().getId() in new_ids:
                moving.append(other.getInst())
            elif other.getInst().isPlaced():
                fixed.append(pin_place(other))
        for bterm in net.getBTerms():
            box = bterm.getBBox()
            fixed.append(((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2))
    neighbours[inst.getId()] = (fixed, moving)

core = block.getCoreArea()
centre = ((core.xMin() + core.xMax()) / 2, (core.yMin() + core.yMax()) / 2)
place = {}
for inst in new_insts:
    fixed, _ = neighbours[inst.getId()]
    if fixed:
        place[inst.getId()] = (sum(p[0] for p in fixed) / len(fixed), sum(p[1] for p in fixed) / len(fixed))
    else:
        place[inst.getId()] = centre
for _ in range(30):
    for inst in new_insts:
        fixed, moving = neighbours[inst.getId()]
        points = fixed + [place[other.getId()] for other in moving]
        if points:
            place[inst.getId()] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
for inst in new_insts:
    x, y = place[inst.getId()]
    inst.setLocation(int(x), int(y))
    inst.setPlacementStatus("PLACED")

# ==============================================================================
# Record
# ==============================================================================

odb.write_db(final_db, out_db_path)
record = {
    "added_registers": added,
    "replaced_registers": replaced,
    "new_flops": {flop.getName(): domain for flop, domain in new_flops.values()},
    "new_gates": sorted(inst.getName() for inst in copied.values()),
    "removed_gates": sorted(swept),
}
with open(out_json_path, "w") as handle:
    json.dump(record, handle, indent=1)
info(5, f"written {out_db_path}")
