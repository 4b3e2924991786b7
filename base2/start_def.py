#!/usr/bin/env python3
# ==============================================================================
# start_def.py : die, rows, SRAMs and pins of release 1.0
# ==============================================================================

import re
import sys

source, target = sys.argv[1], sys.argv[2]

header = []
rows = []
macros = []
pins = []
section = None
component = []

with open(source) as lines:
    for line in lines:
        word = line.split()[0] if line.strip() else ""
        if section is None:
            if word in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA"):
                header.append(line)
            elif word == "ROW":
                rows.append(line)
            elif word in ("COMPONENTS", "PINS"):
                section = word
            continue
        if word == "END" and line.split()[1] == section:
            section = None
            continue
        if section == "PINS":
            pins.append(line)
            continue

        # Components: SRAMs only, which stand in the kept placement
        if word == "-":
            component = [line]
        else:
            component.append(line)
        if line.rstrip().endswith(";"):
            if re.match(r"\s*- \S+ fakeram_", component[0]):
                macros.extend(component)

pin_count = sum(1 for line in pins if line.lstrip().startswith("- "))
macro_count = sum(1 for line in macros if line.lstrip().startswith("- "))
if len(header) != 6 or not rows or macro_count != 8 or pin_count == 0:
    sys.exit(f"start_def: {source} gave {len(header)} header lines, {len(rows)} rows, "
             f"{macro_count} SRAMs and {pin_count} pins")

with open(target, "w") as out:
    out.write("# Written by base2/start_def.py from release 1.0's final DEF. Do not edit.\n")
    out.writelines(header)
    out.writelines(rows)
    out.write(f"COMPONENTS {macro_count} ;\n")
    out.writelines(macros)
    out.write("END COMPONENTS\n")
    out.write(f"PINS {pin_count} ;\n")
    out.writelines(pins)
    out.write("END PINS\n")
    out.write("END DESIGN\n")
print(f"start_def: {len(rows)} rows, {macro_count} SRAMs, {pin_count} pins in {target}")
