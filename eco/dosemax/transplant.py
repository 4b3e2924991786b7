# ==============================================================================
# transplant.py : changed register cones into the release database
# ==============================================================================

import glob
import gzip
import json
import os
import random
import re
import subprocess
import sys

import odb

sys.setrecursionlimit(100000)

release_synth_path = os.environ["PEC_RELEASE_SYNTH"]
patched_synth_path = os.environ["PEC_PATCHED_SYNTH"]
release_final_path = os.environ["PEC_RELEASE_FINAL"]
out_db_path        = os.environ["PEC_TRANSPLANT_DB"]
out_json_path      = os.environ["PEC_TRANSPLANT_JSON"]
liberty_glob       = os.environ["PEC_LIBERTY_GLOB"]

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
# the gate's inputs, down to registers, macros and ports. Buffers pass their
# input's signature, since synthesis buffers a net by its fanout, which the
# patch changes. Two synthesized netlists then agree on a register when its
# next-state cone is built from the same gates on the same register outputs.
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
            elif BUFFER.match(inst.getMaster().getName()):
                value = net_signature(inst.findITerm("A").getNet())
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

# ==============================================================================
# Cone functions
# ==============================================================================

# Cones that differ in structure are compared by function: both netlists are
# simulated on the same random values of the register outputs and ports,
# 65,536 patterns at once, with each cell's Liberty function. Equal responses
# keep the release cone. The equivalence check of sign-off proves the result.
PATTERNS = 65536
MASK = (1 << PATTERNS) - 1


def liberty_functions():
    functions = {}
    paths = sorted(glob.glob(liberty_glob))
    if not paths:
        fail(f"no Liberty files match {liberty_glob}")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                found = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if found and cell is not None and pin is not None:
                    functions[(cell, pin)] = found.group(1)
    return functions


# Liberty's operators, from the lowest precedence: + and |, then * and & or
# juxtaposition, then ^, then ! before and ' after an operand. The operations
# are given, so one parser serves simulation and the proof's Verilog.
def parse(text, operand_of, invert, conjoin, disjoin, exclusive, zero, one):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def operand():
        token = take()
        if token == "!":
            value = invert(operand())
        elif token == "(":
            value = either()
            if take() != ")":
                fail(f"unbalanced function {text}")
        elif token == "0":
            value = zero
        elif token == "1":
            value = one
        else:
            value = operand_of(token)
        while peek() == "'":
            take()
            value = invert(value)
        return value

    def xor_chain():
        value = operand()
        while peek() == "^":
            take()
            value = exclusive(value, operand())
        return value

    def and_chain():
        value = xor_chain()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            value = conjoin(value, xor_chain())
        return value

    def either():
        value = and_chain()
        while peek() in ("+", "|"):
            take()
            value = disjoin(value, and_chain())
        return value

    result = either()
    if position != len(tokens):
        fail(f"function {text} not read to its end")
    return result


def evaluate(text, values):
    return parse(text, values.__getitem__, lambda a: MASK ^ a, lambda a, b: a & b,
                 lambda a, b: a | b, lambda a, b: a ^ b, 0, MASK)


def verilog(text, names):
    return parse(text, names.__getitem__, lambda a: f"(~{a})", lambda a, b: f"({a} & {b})",
                 lambda a, b: f"({a} | {b})", lambda a, b: f"({a} ^ {b})", "1'b0", "1'b1")


functions = liberty_functions()
stimulus = {}
generator = random.Random(1)


def boundary_value(key):
    if key not in stimulus:
        stimulus[key] = generator.getrandbits(PATTERNS)
    return stimulus[key]


def simulator(block):
    memo = {}

    def net_value(net):
        if net is None:
            return 0
        key = net.getId()
        if key in memo:
            return memo[key]
        driver = driver_of(net)
        if driver is not None:
            inst = driver.getInst()
            if is_boundary(inst):
                value = boundary_value(("register", register_name(inst.getName()), driver.getMTerm().getName()))
            else:
                master = inst.getMaster().getName()
                pin = driver.getMTerm().getName()
                if (master, pin) not in functions:
                    fail(f"no Liberty function for {master} pin {pin}")
                inputs = {other.getMTerm().getName(): net_value(other.getNet()) for other in input_pins(inst)}
                value = evaluate(functions[(master, pin)], inputs)
        elif net.getBTerms():
            value = boundary_value(("port", net.getBTerms()[0].getName()))
        else:
            value = 0
        memo[key] = value
        return value

    return net_value


release_value = simulator(release_block)
patched_value = simulator(patched_block)


def same_function(release_inst, patched_inst):
    for pin in input_pins(patched_inst):
        other = release_inst.findITerm(pin.getMTerm().getName())
        if other is None or release_value(other.getNet()) != patched_value(pin.getNet()):
            return False
    return True


# What simulation finds equal is proved equal by Yosys's SAT solver, in a
# small module of its own for each register input or output port.
def prove(pairs, folder):
    modules = []
    for index, (_, release_net, patched_net) in enumerate(pairs):
        lines = []
        wires = []
        inputs = {}
        memos = {"gold": {}, "gate": {}}

        def emit(tag, net):
            memo = memos[tag]
            if net is None:
                return "1'b0"
            if net.getId() in memo:
                return memo[net.getId()]
            driver = driver_of(net)
            key = None
            if driver is not None and is_boundary(driver.getInst()):
                key = ("register", register_name(driver.getInst().getName()), driver.getMTerm().getName())
            elif driver is None and net.getBTerms():
                key = ("port", net.getBTerms()[0].getName())
            if key is not None:
                name = inputs.setdefault(key, f"boundary_{len(inputs)}")
            elif driver is None:
                name = "1'b0"
            else:
                inst = driver.getInst()
                pins = {pin.getMTerm().getName(): emit(tag, pin.getNet()) for pin in input_pins(inst)}
                function = functions[(inst.getMaster().getName(), driver.getMTerm().getName())]
                name = f"{tag}_{net.getId()}"
                wires.append(name)
                lines.append(f"  assign {name} = {verilog(function, pins)};")
            memo[net.getId()] = name
            return name

        lines.append(f"  assign difference = {emit('gold', release_net)} ^ {emit('gate', patched_net)};")
        ports = list(inputs.values()) + ["difference"]
        text = [f"module cone_{index} ({', '.join(ports)});"]
        text += [f"  input {name};" for name in inputs.values()]
        text += ["  output difference;"]
        text += [f"  wire {name};" for name in wires]
        modules.append("\n".join(text + lines + ["endmodule", ""]))
    with open(os.path.join(folder, "cones.v"), "w") as handle:
        handle.write("\n".join(modules))
    with open(os.path.join(folder, "cones.ys"), "w") as handle:
        handle.write("read_verilog cones.v\nproc\n")
        for index in range(len(pairs)):
            handle.write(f"log PROOF {index}\nsat -prove difference 0 cone_{index}\n")
    result = subprocess.run(["yosys", "-s", "cones.ys"], cwd=folder, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"yosys stopped on the cone proof, see {folder}/cones.ys")
    verdicts = {}
    current = None
    for line in result.stdout.splitlines():
        found = re.match(r"^PROOF (\d+)$", line.strip())
        if found:
            current = int(found.group(1))
        elif current is not None and "SAT proof finished" in line:
            verdicts[current] = "SUCCESS" in line
    if len(verdicts) != len(pairs):
        fail(f"{len(pairs) - len(verdicts)} cone proofs gave no verdict, see {folder}/cones.ys")
    labels = {label for label, _, _ in pairs}
    failed = {pairs[index][0] for index, proved in verdicts.items() if not proved}
    return labels - failed


folder = os.path.dirname(os.path.abspath(out_json_path))
candidates = []
for name in sorted(set(patched_registers) & set(release_registers)):
    if patched_registers[name][1] != release_registers[name][1] and \
            same_function(release_registers[name][0], patched_registers[name][0]):
        release_inst = release_registers[name][0]
        for pin in input_pins(patched_registers[name][0]):
            if pin.getMTerm().getName() != "CLK":
                candidates.append((name, release_inst.findITerm(pin.getMTerm().getName()).getNet(), pin.getNet()))
for name in sorted(set(patched_outputs) & set(release_outputs)):
    release_net = release_block.findBTerm(name).getNet()
    patched_net = patched_block.findBTerm(name).getNet()
    if patched_outputs[name] != release_outputs[name] and release_value(release_net) == patched_value(patched_net):
        candidates.append((f"port {name}", release_net, patched_net))
proved = prove(candidates, folder) if candidates else set()
unproved = {label for label, _, _ in candidates} - proved
for label in sorted(unproved):
    info(7, f"equal in simulation, unequal in the proof, so replaced: {label}")
for name in proved:
    if name.startswith("port "):
        patched_outputs[name[5:]] = release_outputs[name[5:]]
    else:
        patched_registers[name] = (patched_registers[name][0], release_registers[name][1])
info(6, f"{len(proved)} registers and outputs differ in structure alone, proved equal, and keep the release cone")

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
release_cells = sorted(inst.getName() for inst in block.getInsts())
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
touched = set()


def boundary_net(net):
    driver = driver_of(net)
    if driver is not None:
        name = register_name(driver.getInst().getName())
        pin = driver.getMTerm().getName()
        if name in new_flops:
            return pin_net(new_flops[name][0].findITerm(pin), "q")
        if name not in final_registers:
            fail(f"cone boundary {name} is not in the release database")
        target = pin_net(final_registers[name].findITerm(pin), "q")
        touched.add(target.getName())
        return target
    if net.getBTerms():
        target = port_net(net.getBTerms()[0].getName())
        touched.add(target.getName())
        return target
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
        touched.add(pin.getNet().getName())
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
    touched.update(other.getName() for other in inputs)
    odb.dbInst_destroy(inst)
    for other in outputs:
        if not other.getITerms() and not other.getBTerms():
            odb.dbNet_destroy(other)
    work.extend(inputs)
info(4, f"{len(swept)} dead gates of the old cones removed")

# ==============================================================================
# Module instances
# ==============================================================================

# OpenSTA finds a cell of the flow's sessions by its module instances, and
# read_spef drops the parasitics of every net with a pin under a missing one:
# without u_dose_max, the first ECO's repairs saw its nets with no wire and
# missed 286 scan enable pins at 0.64 ns of slew. Each new unit therefore
# gets the module instance that it has in the patched netlist.
patched_masters = {mod.getHierarchicalName(): mod.getMaster().getName() for mod in patched_block.getModInsts()}
made_modules = []
for path in sorted({name.rpartition("/")[0] for name in [inst.getName() for inst in copied.values()] + added}):
    parts = path.split("/") if path else []
    for depth in range(1, len(parts) + 1):
        here = "/".join(parts[:depth])
        if block.findModInst(here) is not None:
            continue
        if here not in patched_masters:
            fail(f"module instance {here} is not in the patched netlist")
        parent = block.getTopModule() if depth == 1 else block.findModInst("/".join(parts[:depth - 1])).getMaster()
        module = odb.dbModule_create(block, patched_masters[here])
        if module is None or odb.dbModInst_create(parent, module, parts[depth - 1]) is None:
            fail(f"module instance {here} could not be made")
        made_modules.append(here)
info(8, f"module instances made: {', '.join(made_modules) if made_modules else 'none'}")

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
    "touched_nets": sorted(name for name in touched if block.findNet(name) is not None),
    "release_cells": sorted(set(release_cells) - set(swept)),
}
with open(out_json_path, "w") as handle:
    json.dump(record, handle, indent=1)
info(5, f"written {out_db_path}")
