#!/usr/bin/env python3
# ==============================================================================
# cell_count.py : cells and area of the synthesized netlist by unit
# ==============================================================================

import glob
import gzip
import os
import re
import sys
import textwrap
from collections import Counter, defaultdict

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIB_GLOB = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM/*_SS_nldm_*.lib*")
MACRO_LIBS = [os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM", name)
              for name in ("fakeram_256x128.lib", "fakeram_256x64.lib")]

# Units in the order of the design specification
UNITS = [
    ("Ingest", "u_ingest"),
    ("Row filter", "u_row_filter"),
    ("Column filter", "u_column_filter"),
    ("Term stage", "u_term"),
    ("Tile sequencer", "u_sequencer"),
    ("Output packing", "u_output"),
    ("APB registers", "u_apb_regs"),
]

# Release 1.1 adds this unit, which release 1.0's netlist does not have
LATER_UNITS = [
    ("Dose maximum", "u_dose_max"),
]


def liberty_areas():
    areas = {}
    for path in sorted(glob.glob(LIB_GLOB)) + MACRO_LIBS:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as lib:
            cell = None
            for line in lib:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*area\s*:\s*([\d.]+)", line)
                if found and cell is not None and cell not in areas:
                    areas[cell] = float(found.group(1))
                    cell = None
    return areas


def read_netlist(path):
    """Instances of each module as (cell type, instance name)."""
    modules = defaultdict(list)
    module = None
    with open(path) as netlist:
        for line in netlist:
            found = re.match(r"module\s+(\\?\S+?)\s*\(", line)
            if found:
                module = found.group(1).lstrip("\\")
                continue
            if line.startswith("endmodule"):
                module = None
                continue
            found = re.match(r"  (\\?\S+)\s+(\\?\S+)\s*\($", line)
            if module is not None and found:
                kind, name = found.group(1).lstrip("\\"), found.group(2).lstrip("\\")
                if kind not in ("module", "assign"):
                    modules[module].append((kind, name))
    return modules


def totals(modules, areas, module):
    """Cells, flops, area and macros below a module, submodules included."""
    cells = Counter()
    for kind, _ in modules[module]:
        if kind in modules:
            below = totals(modules, areas, kind)
            cells.update(below)
        elif kind.startswith("fakeram"):
            cells["macros"] += 1
            cells["macro_area"] += areas[kind]
        else:
            if kind not in areas:
                sys.exit(f"cell_count: no Liberty area for {kind}")
            cells["cells"] += 1
            cells["area"] += areas[kind]
            if re.match(r"(DFF|SDF)", kind):
                cells["flops"] += 1
    return cells


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: cell_count.py NETLIST OUTPUT.rst")
    netlist, output = sys.argv[1:]
    areas = liberty_areas()
    modules = read_netlist(netlist)
    top = "pec_engine"
    if top not in modules:
        sys.exit(f"cell_count: {netlist} has no module {top}")

    instances = {name: kind for kind, name in modules[top]}
    rows = []
    for unit, instance in UNITS:
        if instance not in instances:
            sys.exit(f"cell_count: {top} has no instance {instance}")
        rows.append((unit, instance, totals(modules, areas, instances[instance])))
    for unit, instance in LATER_UNITS:
        if instance in instances:
            rows.append((unit, instance, totals(modules, areas, instances[instance])))

    groups = [
        ("Clock gates", "u_*_gate", r"u_\w+_gate$"),
        ("Reset synchronizers", "u_*_reset_sync", r"u_\w+_reset_sync$"),
        ("SRAM wrappers", "u_*_bank*", r"u_\w+_bank\d$"),
    ]
    listed = {instance for _, instance in UNITS + LATER_UNITS}
    for unit, label, pattern in groups:
        summed = Counter()
        for name, kind in instances.items():
            if re.match(pattern, name):
                summed.update(totals(modules, areas, kind))
                listed.add(name)
        rows.append((unit, label, summed))

    glue = Counter()
    for kind, name in modules[top]:
        if name in listed:
            continue
        if kind in modules:
            sys.exit(f"cell_count: {top} instance {name} belongs to no unit")
        if kind not in areas:
            sys.exit(f"cell_count: no Liberty area for {kind}")
        glue["cells"] += 1
        glue["area"] += areas[kind]
    rows.append(("Top level", "pec_engine", glue))

    whole = totals(modules, areas, top)
    width = (19, 20, 8, 8, 10)
    rule = "  ".join("=" * w for w in width)

    def line(*fields):
        return "  ".join(str(field).ljust(w) for field, w in zip(fields, width)).rstrip()

    summary = (
        f"The synthesized netlist ``{os.path.basename(netlist)}`` contains "
        f"{whole['cells']:,} standard cells of {whole['area']:,.1f} um2, of which "
        f"{whole['flops']:,} are flops, and {whole['macros']} SRAM macros of "
        f"{whole['macro_area']:,.1f} um2 (Liberty area). The cells and their area "
        "from the slow-corner Liberty files are listed by unit in the following "
        "table. Each unit includes the modules below it.")
    text = [
        ".. " + "=" * 77,
        ".. cell_count.rst : cells and area of the synthesized netlist by unit",
        ".. " + "=" * 77,
        "",
        ".. Generated by runs/cell_count.py from the synthesized netlist. Do not edit.",
        "",
        "=======================",
        "Cell Count at Synthesis",
        "=======================",
        "",
        "1 Cells by unit",
        "===============",
        "",
        *textwrap.wrap(summary, 78),
        "",
        rule,
        line("Unit", "Instance", "Cells", "Flops", "Area (um2)"),
        rule,
    ]
    for unit, instance, cells in rows:
        text.append(line(unit, f"``{instance}``", f"{cells['cells']:,}",
                         f"{cells['flops']:,}", f"{cells['area']:,.1f}"))
    text.append(line("Total", "", f"{whole['cells']:,}", f"{whole['flops']:,}",
                     f"{whole['area']:,.1f}"))
    text.append(rule)
    text.append("")

    with open(output, "w") as out:
        out.write("\n".join(text))
    print("\n".join(text[text.index(rule):]))


if __name__ == "__main__":
    main()
