#!/usr/bin/env python3
# ==============================================================================
# splice.py : release modules into the patched netlist
# ==============================================================================

# Yosys numbers its internal cells from one counter across the design, so the
# new unit renumbers every module synthesized after it, and ABC then maps some
# of them differently although their RTL is the same (pec_term: 13,682 cells
# against the release's 13,723). A module whose source file the patch leaves
# as it is therefore keeps the release's netlist, and only the modules of the
# changed files come from the new synthesis.

import argparse
import re
import sys
from pathlib import Path

HEADER = re.compile(r"^module\s+(\\\S+|\w+)\s*\(", re.M)
SOURCE = re.compile(r'\(\* src = "([^"]+?):\d+\.\d+" \*\)')
PARAMETER = re.compile(r"^\s*localparam\s+.*?\b(\w+)\s*=.*$", re.M)


def fail(message):
    print(f"SPLICE FAIL {message}")
    sys.exit(1)


# Each module with the attribute lines above it
def modules(text):
    found = {}
    order = []
    starts = [match.start() for match in HEADER.finditer(text)]
    for index, start in enumerate(starts):
        begin = start
        while True:
            previous = text.rfind("\n", 0, begin - 1)
            line = text[previous + 1:begin].strip()
            if not line.startswith("(*"):
                break
            begin = previous + 1
        end = text.index("endmodule", start) + len("endmodule\n")
        name = HEADER.match(text, start).group(1)
        block = text[begin:end]
        source = SOURCE.search(block)
        found[name] = (begin, end, source.group(1) if source else None)
        order.append(name)
    return found, order


parser = argparse.ArgumentParser()
parser.add_argument("release_netlist")
parser.add_argument("patched_netlist")
parser.add_argument("release_rtl")
parser.add_argument("patched_rtl")
parser.add_argument("output")
arguments = parser.parse_args()

release_text = Path(arguments.release_netlist).read_text()
patched_text = Path(arguments.patched_netlist).read_text()
release_modules, _ = modules(release_text)
patched_modules, order = modules(patched_text)

release_rtl = Path(arguments.release_rtl)
patched_rtl = Path(arguments.patched_rtl)
changed = sorted(path.name for path in patched_rtl.glob("*.sv")
                 if not (release_rtl / path.name).exists()
                 or (release_rtl / path.name).read_bytes() != path.read_bytes())

# A changed package constant must be read by changed files alone.
def constants(path):
    return {match.group(1): match.group(0) for match in PARAMETER.finditer(path.read_text())}


package = "pec_pkg.sv"
if package in changed:
    old = constants(release_rtl / package)
    new = constants(patched_rtl / package)
    for name in sorted(set(old) | set(new)):
        if old.get(name) == new.get(name):
            continue
        for path in sorted(patched_rtl.glob("*.sv")):
            if path.name not in changed and re.search(rf"\b{name}\b", path.read_text()):
                fail(f"{name} changes in {package} and is read by the unchanged {path.name}")

pieces = []
kept_modules = []
new_modules = []
for name in order:
    begin, end, source = patched_modules[name]
    file_name = Path(source).name if source else None
    if file_name is None:
        fail(f"module {name} names no source file")
    if file_name not in changed and name in release_modules:
        begin, end, _ = release_modules[name]
        pieces.append(release_text[begin:end])
        kept_modules.append(name)
    else:
        pieces.append(patched_text[begin:end])
        new_modules.append(name)

first = HEADER.search(patched_text).start()
while patched_text.rfind("\n", 0, first - 1) >= 0 and \
        patched_text[patched_text.rfind("\n", 0, first - 1) + 1:first].strip().startswith("(*"):
    first = patched_text.rfind("\n", 0, first - 1) + 1
Path(arguments.output).write_text(patched_text[:first] + "".join(pieces))

print(f"SPLICE changed files: {', '.join(changed)}")
print(f"SPLICE from the new synthesis: {', '.join(new_modules)}")
print(f"SPLICE {len(kept_modules)} modules kept from the release netlist")
