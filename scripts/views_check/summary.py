#!/usr/bin/env python3
# =============================================================================
# summary.py : figures and verdict of the views check
# =============================================================================

import csv
import os
import re
import sys
from pathlib import Path

DERATED = os.environ.get("VIEWS_DERATED", "0") == "1"

CORNERS = ("ss", "ff")
CHECKS = ("setup", "hold")

# Derated views give chain 31 (pclk) rows of its own, as interfaces.tcl does
if DERATED:
    INTERFACES = ("cov_in", "cov_ready", "dose_out", "dose_ready", "apb_in", "apb_out",
                  "scan_in", "scan_in_pclk", "scan_out", "scan_out_pclk")
else:
    INTERFACES = ("cov_in", "cov_ready", "dose_out", "dose_ready", "apb_in", "apb_out", "scan_in", "scan_out")

# Load interpolation of the views' output tables between 5.76 and 11.52 fF,
# and the rounding of the reports
TABLE_ALLOWANCE = 2.0

# Derated views are held to sign-off's slack at the ports, which the block
# pass must give within this much
SIGNOFF_MATCH = 1.0

# The clocks file's means against the clock pass's, in ps: one rounding of
# the file
CLOCKS_MATCH = 0.06

# Rows where derated views may read more pessimistic than the allowance,
# each with the limit it may reach and its cause
PESSIMISTIC_LIST = Path(os.environ.get("VIEWS_PESSIMISTIC") or Path(__file__).with_name("pessimistic.tsv"))
PESSIMISTIC_HEADER = ["corner", "check", "interface", "limit_ps", "cause"]

failures = []


def fail(message):
    failures.append(message)


def read(path):
    if not path.is_file():
        fail(f"missing {path}")
        return ""
    return path.read_text()


def line_value(text, pattern, what):
    match = re.search(pattern, text, re.M)
    if not match:
        fail(f"no {what} in the report")
    return match


# -----------------------------------------------------------------------------
# Sessions
# -----------------------------------------------------------------------------

def sessions(out):
    names = ["top_physical"]
    for corner in CORNERS:
        names += [f"top_timing_{corner}_ideal", f"top_timing_{corner}_routed", f"block_timing_{corner}_block",
                  f"block_timing_{corner}_clock" if DERATED else f"block_timing_{corner}_nominal"]
    rows = []
    for name in names:
        status = read(out / f"{name}.status").strip()
        log = read(out / f"{name}.log")
        if status != "0":
            fail(f"session {name} exited with {status or 'no status'}")
        match = line_value(log, rf"^views_check session {name} seconds (\S+) peak_kb (\d+)$", f"time of {name}")
        if match:
            rows.append((name, float(match.group(1)), int(match.group(2)) / 1024.0))
        for line in log.splitlines():
            if line.startswith("VIEWS_CHECK FAIL"):
                fail(line[len("VIEWS_CHECK FAIL "):])
    return rows


# -----------------------------------------------------------------------------
# Physical top
# -----------------------------------------------------------------------------

def physical(out):
    log = read(out / "top_physical.log")
    lines = []
    link = line_value(log, r"^views_check link instances (\d+) pins (\d+) ports (\d+)$", "link line")
    if link:
        lines.append(f"link        {link.group(1)} copies, {link.group(2)} block pins on {link.group(3)} top ports")
    straps = {}
    for net in ("VSS", "VDD"):
        match = line_value(log, rf"^views_check straps {net} M9 width (\S+) pitch (\S+) offset (\S+) edge (\S+) count (\d+)",
                           f"{net} strap line")
        if match:
            straps[net] = match.groups()
    if len(straps) == 2:
        width, pitch = straps["VSS"][0], straps["VSS"][1]
        lines.append(f"M9 straps   width {float(width):.3f} um, pitch {float(pitch):.3f} um for each net, "
                     f"first centres {float(straps['VSS'][2]):.3f} um (VSS) and {float(straps['VDD'][2]):.3f} um (VDD) "
                     f"from the block's west edge, {straps['VSS'][4]} VSS and {straps['VDD'][4]} VDD")
    placement = line_value(log, r"^views_check placement check_placement clean halos (\d+) halo (\S+) die (\S+) x (\S+)$",
                           "placement line")
    if placement:
        lines.append(f"placement   check_placement clean, {placement.group(1)} halos of {float(placement.group(2)):.2f} um "
                     f"inside the die and apart, die {placement.group(3)} x {placement.group(4)} um")
    grid = line_value(log, r"^views_check grid supply_pins (\d+) connected (\d+) m9_offset (\S+) m8_offset (\S+)$",
                      "supply pin count")
    for net in ("VDD", "VSS"):
        line_value(log, rf"^views_check grid check_power_grid {net} clean$", f"check_power_grid of {net}")
    if grid:
        if grid.group(1) != grid.group(2):
            fail(f"{int(grid.group(1)) - int(grid.group(2))} supply pins unconnected")
        lines.append(f"grid        {grid.group(2)} of {grid.group(1)} supply pins under a strap of their net, "
                     f"check_power_grid clean on VDD and VSS")
    no_access = line_value(log, r"^#macroNoAp\s+= (\d+)$", "pin access summary")
    access = line_value(log, r"^#macroGenAp\s+= (\d+)$", "access point count")
    if no_access and access:
        if int(no_access.group(1)) != 0:
            fail(f"{no_access.group(1)} block pins without access point")
        lines.append(f"pin access  {access.group(1)} access points, {no_access.group(1)} block pins without")
    table = log.split("Final congestion report:")
    if len(table) < 2:
        fail("no final congestion report of the global route")
    else:
        total = line_value(table[-1], r"^Total\s+\d+\s+\d+\s+\S+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$",
                           "Total row of the congestion report")
        if total:
            overflow = int(total.group(3))
            if overflow:
                fail(f"global route overflow {overflow}")
            lines.append(f"route       overflow {overflow} (horizontal {total.group(1)}, vertical {total.group(2)})")
    line_value(log, r"^views_check route written ", "route result")
    return lines


# -----------------------------------------------------------------------------
# Slack reports
# -----------------------------------------------------------------------------

SLACK_LINES = (r"^Group\s+Slack$", r"^-+$", r"^$",
               r"^\[WARNING STA-1010\] No common period was found between clocks clk and pclk\.$")


def slacks(path, label, corner):
    found = {}
    section = None
    for line in read(path).splitlines():
        line = line.rstrip()
        header = re.match(r"^== (\w+) (\w+) (\w+) (\w+)$", line)
        value = re.match(r"^(\w+)\s+(-?\d+\.\d+)$", line)
        if header:
            section = header.groups()
            if section[:2] != (label, corner):
                fail(f"{path.name}: section {line} out of place")
        elif value and section and value.group(1) == section[2]:
            if section in found:
                fail(f"{path.name}: two slacks in {' '.join(section)}")
            found[section] = float(value.group(2))
        elif not any(re.match(pattern, line) for pattern in SLACK_LINES):
            fail(f"{path.name}: unparsed line '{line}'")
    table = {}
    for interface in INTERFACES:
        for check in CHECKS:
            key = (label, corner, interface, check)
            if key not in found:
                fail(f"{path.name}: no slack for {interface} {check}")
            else:
                table[(interface, check)] = found[key]
    return table


def sections(path):
    parts = {}
    name = None
    for line in read(path).splitlines():
        header = re.match(r"^== \w+ \w+ (\w+) (\w+)$", line)
        if header:
            name = header.groups()
            parts[name] = []
        elif name:
            parts[name].append(line)
    return parts


def network_delays(lines):
    return [float(match.group(1)) for line in lines
            if (match := re.match(r"^\s+(-?\d+\.\d+)\s+-?\d+\.\d+\s+clock network delay \(propagated\)$", line))]


def block_figures(out, corner, means):
    """Match of the block pass with sign-off, and of the clock pass's mean
    arrivals with the clocks file."""
    lines = []
    log = read(out / f"block_timing_{corner}_clock.log")
    for clock in ("clk", "pclk"):
        match = line_value(log, rf"^views_check clock {corner} mean {clock} (-?\d+\.\d+) registers \d+$",
                           f"clock pass mean of {clock} at {corner}")
        if match and (corner, clock) in means:
            difference = float(match.group(1)) - means[(corner, clock)]
            if abs(difference) > CLOCKS_MATCH:
                fail(f"clock pass mean of {clock} at {corner} {float(match.group(1)):.2f} ps, "
                     f"clocks file {means[(corner, clock)]:.1f} ps")
            lines.append(f"{corner:6} {clock} mean arrival without the clock driver {float(match.group(1)):.2f} ps, "
                         f"clocks file {means[(corner, clock)]:.1f} ps")
    log = read(out / f"block_timing_{corner}_block.log")
    match = line_value(log, rf"^views_check signoff {corner} rows (\d+) worst_difference (\S+) at (.*)$",
                       f"sign-off match at {corner}")
    if match:
        rows, difference = int(match.group(1)), float(match.group(2))
        if difference > SIGNOFF_MATCH:
            fail(f"block pass {difference:.3f} ps from sign-off at {corner} ({match.group(3)}), "
                 f"limit {SIGNOFF_MATCH} ps")
        lines.append(f"{corner:6} block pass against sign-off's sta.tsv: {rows} port slacks, worst difference "
                     f"{difference:.3f} ps ({match.group(3)})")
    return lines


def terms(path, means, corner):
    """Reference distance r and output hold spread h of each row."""
    parts = sections(path)
    result = {}
    for interface in INTERFACES:
        for check in CHECKS:
            lines = parts.get((interface, check))
            if not lines:
                fail(f"{path.name}: no path of {interface} {check}")
                continue
            text = "\n".join(lines)
            start = re.search(r"^Startpoint: \S+ \(input port clocked by (\w+)\)$", text, re.M)
            end = re.search(r"^Endpoint: (\S+) \(output port clocked by (\w+)\)$", text, re.M)
            delays = network_delays(lines)
            arrival = re.search(r"^\s+(-?\d+\.\d+)\s+data arrival time$", text, re.M)
            if start and len(delays) == 2:
                clock, reference = start.group(1), delays[0]
            elif end and len(delays) == 2:
                clock, reference = end.group(2), delays[1]
            else:
                fail(f"{path.name}: unparsed path of {interface} {check}")
                continue
            if (corner, clock) not in means:
                fail(f"no mean insertion delay of {clock} at {corner}")
                continue
            r = abs(reference - means[(corner, clock)])
            h = 0.0
            if end and check == "hold":
                latest = re.search(rf"^{re.escape(end.group(1))} \(output\)\s+-?\d+\.\d+\s+(-?\d+\.\d+)\s+-?\d+\.\d+ \((?:MET|VIOLATED)\)$",
                                   "\n".join(parts.get((interface, "latest"), [])), re.M)
                if not latest or not arrival:
                    fail(f"{path.name}: no latest arrival at {end.group(1)}")
                    continue
                h = float(latest.group(1)) - float(arrival.group(1))
            result[(interface, check)] = (r, h)
    return result


def clock_means(views):
    means = {}
    path = views / "pec_engine_clocks.csv"
    if not path.is_file():
        fail(f"missing {path}")
        return means
    with path.open() as handle:
        for row in csv.DictReader(handle):
            try:
                means[(row["corner"], row["clock"])] = float(row["mean_ps"])
            except (KeyError, ValueError):
                fail(f"unparsed row in {path.name}: {row}")
    for corner in CORNERS:
        for clock in ("clk", "pclk"):
            if (corner, clock) not in means:
                fail(f"{path.name} has no {corner} row for {clock}")
    return means


def tied_outputs(views):
    """Output bits that the block's netlist drives from a tie cell."""
    netlist = read(views / "pec_engine.v")
    outputs = set(re.findall(r"^\s*output\s+(?:\[\d+:\d+\]\s+)?(\w+);", netlist, re.M))
    if not outputs:
        fail("no output ports in pec_engine.v")
    tied = set()
    for net in re.findall(r"^\s*TIE(?:LO|HI)\w*\s+\S+\s+\(\.[LH]\(([^)]+)\)\);", netlist, re.M):
        if re.sub(r"\[\d+\]$", "", net) in outputs:
            tied.add(net)
    return tied


def worst(out, corner, tied):
    log = read(out / f"top_timing_{corner}_routed.log")
    match = line_value(log, rf"^views_check routed {corner} worst setup (-?\S+) hold (-?\S+)$", f"worst top slack at {corner}")
    if not match:
        return None
    setup, hold = float(match.group(1)), float(match.group(2))
    if setup < 0 or hold < 0:
        fail(f"negative top slack at {corner}: setup {setup:.2f} ps, hold {hold:.2f} ps")

    # The top may leave untimed only the resets, which it holds false, and the
    # outputs that the block ties to a constant, which have no arc in a view.
    report = read(out / f"top_{corner}_routed.check_setup")
    counts = {"reset": 0, "tied": 0}
    kind = None
    for line in report.splitlines():
        if re.match(r"^Warning: There are \d+ input ports missing set_input_delay\.$", line):
            kind = "inputs"
        elif re.match(r"^Warning: There are \d+ unconstrained endpoints\.$", line):
            kind = "endpoints"
        elif line.startswith("  ") and kind == "inputs":
            if line.strip() not in ("clk", "pclk", "rst_n", "presetn"):
                fail(f"top input {line.strip()} has no input delay at {corner}")
        elif line.startswith("  ") and kind == "endpoints":
            name = line.strip()
            stripe = re.match(r"^stripe\d+_(.+)$", name)
            if re.match(r"^u_stripe\d+/(rst_n|presetn)$", name):
                counts["reset"] += 1
            elif stripe and stripe.group(1) in tied:
                counts["tied"] += 1
            else:
                fail(f"top endpoint {name} unconstrained at {corner}")
        elif line.strip():
            fail(f"top_{corner}_routed.check_setup: unparsed line '{line}'")
    return setup, hold, counts


# -----------------------------------------------------------------------------
# Derated views
# -----------------------------------------------------------------------------

def port_clocks(path):
    """Row clock of each worst path: the clock of its input or output port,
    with the top's port clocks (clk_ports, pclk_ports) under their own clock."""
    parts = sections(path)
    result = {}
    for interface in INTERFACES:
        for check in CHECKS:
            text = "\n".join(parts.get((interface, check), []))
            start = re.search(r"^Startpoint: \S+ \(input port clocked by (\w+)\)$", text, re.M)
            end = re.search(r"^Endpoint: \S+ \(output port clocked by (\w+)\)$", text, re.M)
            if bool(start) == bool(end):
                fail(f"{path.name}: no port path of {interface} {check}")
                continue
            clock = (start or end).group(1)
            result[(interface, check)] = ("input" if start else "output", re.sub(r"_ports$", "", clock))
    return result


def offsets(path, means, corner):
    """Expected views error of each row, from the clock pass's worst path.

    Sign-off launches the inputs and captures the outputs at the reference
    register, the top at the mean. A reference later than the mean costs the
    block setup slack on its inputs and hold slack on its outputs, and adds
    as much on the other two checks. Its late arrival (setup) lies above the
    mean and its early arrival (hold) below, so inputs expect +r and outputs
    -r."""
    parts = sections(path)
    clocks = port_clocks(path)
    result = {}
    for key, (side, clock) in clocks.items():
        delays = network_delays(parts[key])
        if len(delays) != 2:
            fail(f"{path.name}: unparsed path of {key[0]} {key[1]}")
            continue
        if (corner, clock) not in means:
            fail(f"no mean insertion delay of {clock} at {corner}")
            continue
        offset = (delays[0] if side == "input" else delays[1]) - means[(corner, clock)]
        expected = offset if (side == "input") == (key[1] == "setup") else -offset
        result[key] = (expected, clock)
    return result


def pessimistic_list():
    listed = {}
    if not PESSIMISTIC_LIST.is_file():
        fail(f"missing {PESSIMISTIC_LIST}")
        return listed
    header = None
    for line in PESSIMISTIC_LIST.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = [field.strip() for field in line.split("\t")]
        if header is None:
            header = fields
            if header != PESSIMISTIC_HEADER:
                fail(f"{PESSIMISTIC_LIST.name}: header '{line}', expected '{chr(9).join(PESSIMISTIC_HEADER)}'")
            continue
        try:
            corner, check, interface, limit, cause = fields
            limit = float(limit)
        except ValueError:
            fail(f"{PESSIMISTIC_LIST.name}: unparsed line '{line}'")
            continue
        if corner not in CORNERS or check not in CHECKS or interface not in INTERFACES or limit <= 0 or not cause:
            fail(f"{PESSIMISTIC_LIST.name}: unparsed line '{line}'")
        elif (corner, interface, check) in listed:
            fail(f"{PESSIMISTIC_LIST.name}: {corner} {check} {interface} listed twice")
        else:
            listed[(corner, interface, check)] = (limit, cause)
    if header is None:
        fail(f"{PESSIMISTIC_LIST.name}: no header line")
    return listed


def derated_table(out, means, tied):
    """Signed rule: residual = (ideal - block) - expected within c + 2 ps,
    pessimistic beyond that only on a listed row."""
    print("  Slack in ps: top (routed top), ideal (top, ideal wires, driven inputs), block (flat, sign-off's")
    print("  constraints, derates and drivers); expected: the reference register's offset from the mean,")
    print("  + on inputs and - on outputs; residual = ideal - block - expected (+: views optimistic);")
    print("  allowance = c + 2 (c: the clock ports' drivers); a pessimistic row beyond it must be listed")
    print(f"  in {PESSIMISTIC_LIST.name} with its limit and cause")
    print()
    print(f"  {'corner':6} {'check':5} {'interface':13} {'clock':5} {'top':>9} {'ideal':>9} {'block':>9} "
          f"{'expected':>8} {'residual':>8} {'allowance':>9}  verdict")
    listed = pessimistic_list()
    notes = []
    matches = []
    for corner in CORNERS:
        routed = slacks(out / f"top_{corner}_routed.slack", "routed", corner)
        ideal = slacks(out / f"top_{corner}_ideal.slack", "ideal", corner)
        block = slacks(out / f"block_{corner}_block.slack", "block", corner)
        clock_pass = slacks(out / f"block_{corner}_clock.slack", "clock", corner)
        matches += block_figures(out, corner, means)
        expectations = offsets(out / f"block_{corner}_clock.paths", means, corner) if means else {}
        top_clocks = port_clocks(out / f"top_{corner}_ideal.paths")
        block_clocks = port_clocks(out / f"block_{corner}_block.paths")
        for check in CHECKS:
            for interface in INTERFACES:
                key = (interface, check)
                row = f"{corner} {interface} {check}"
                if not all(key in table for table in (routed, ideal, block, clock_pass, expectations,
                                                      top_clocks, block_clocks)):
                    continue

                expected, clock = expectations[key]
                allowance = abs(block[key] - clock_pass[key]) + TABLE_ALLOWANCE
                residual = ideal[key] - block[key] - expected
                against = f"against the expected {expected:+.2f} ps, allowance {allowance:.2f} ps"
                verdict = "pass"

                # A row holds one clock's offset, so the top, the block and
                # the clock pass must be read on paths of that clock.
                if top_clocks[key][1] != clock or block_clocks[key][1] != clock:
                    verdict = "FAIL clocks"
                    fail(f"{row}: worst paths on different clocks, top {top_clocks[key][1]}, "
                         f"block {block_clocks[key][1]}, clock pass {clock}")
                elif residual > allowance:
                    verdict = "FAIL optimistic"
                    fail(f"{row}: views optimistic by {residual:.2f} ps {against}")
                elif residual < -allowance and (corner, interface, check) not in listed:
                    verdict = "FAIL pessimistic"
                    fail(f"{row}: views pessimistic by {-residual:.2f} ps {against}, "
                         f"and the row is not in {PESSIMISTIC_LIST.name}")
                elif residual < -allowance:
                    limit, cause = listed[(corner, interface, check)]
                    if -residual > limit:
                        verdict = "FAIL pessimistic"
                        fail(f"{row}: views pessimistic by {-residual:.2f} ps {against}, "
                             f"over the listed {limit:.2f} ps")
                    else:
                        verdict = f"listed, limit {limit:.2f}"
                        notes.append(f"listed {row}: pessimistic by {-residual:.2f} ps, limit {limit:.2f} ps. {cause}")
                elif (corner, interface, check) in listed:
                    notes.append(f"note   {row} is listed in {PESSIMISTIC_LIST.name} and within its allowance")
                if routed[key] < 0:
                    verdict += ", FAIL top slack"
                    fail(f"{row}: top slack {routed[key]:.2f} ps")
                print(f"  {corner:6} {check:5} {interface:13} {clock:5} {routed[key]:9.2f} {ideal[key]:9.2f} "
                      f"{block[key]:9.2f} {expected:+8.2f} {residual:+8.2f} {allowance:9.2f}  {verdict}")
        figures = worst(out, corner, tied)
        if figures:
            print(f"  {corner:6} worst top slack of every path: setup {figures[0]:.2f} ps, hold {figures[1]:.2f} ps; "
                  f"untimed: {figures[2]['reset']} reset pins, {figures[2]['tied']} outputs tied in the netlist")
    return notes + matches


# -----------------------------------------------------------------------------
# Nominal views
# -----------------------------------------------------------------------------

def nominal_table(out, means, tied):
    """Rule of the nominal views: |ideal - nominal| within r + h + 2 ps."""
    print("  Slack in ps: top (routed top), block (flat, own constraints), diff = top - block;")
    print("  ideal (top, ideal wires and edges), nominal (flat, no derates or drivers),")
    print("  views = ideal - nominal, tol = r + h + 2 (r: reference clock to mean, h: output hold spread)")
    print()
    print(f"  {'corner':6} {'check':5} {'interface':10} {'top':>9} {'block':>9} {'diff':>9}   "
          f"{'ideal':>9} {'nominal':>9} {'views':>8} {'tol':>6}")
    for corner in CORNERS:
        routed = slacks(out / f"top_{corner}_routed.slack", "routed", corner)
        ideal = slacks(out / f"top_{corner}_ideal.slack", "ideal", corner)
        block = slacks(out / f"block_{corner}_block.slack", "block", corner)
        nominal = slacks(out / f"block_{corner}_nominal.slack", "nominal", corner)
        bounds = terms(out / f"block_{corner}_nominal.paths", means, corner) if means else {}
        for check in CHECKS:
            for interface in INTERFACES:
                key = (interface, check)
                if not all(key in table for table in (routed, ideal, block, nominal, bounds)):
                    continue
                r, h = bounds[key]
                tolerance = r + h + TABLE_ALLOWANCE
                views_error = ideal[key] - nominal[key]
                mark = ""
                if abs(views_error) > tolerance:
                    mark = "  FAIL views"
                    fail(f"{corner} {interface} {check}: views differ by {views_error:.2f} ps, tolerance {tolerance:.2f} ps")
                if routed[key] < 0:
                    mark += "  FAIL top slack"
                    fail(f"{corner} {interface} {check}: top slack {routed[key]:.2f} ps")
                print(f"  {corner:6} {check:5} {interface:10} {routed[key]:9.2f} {block[key]:9.2f} "
                      f"{routed[key] - block[key]:9.2f}   {ideal[key]:9.2f} {nominal[key]:9.2f} "
                      f"{views_error:8.2f} {tolerance:6.2f}{mark}")
        figures = worst(out, corner, tied)
        if figures:
            print(f"  {corner:6} worst top slack of every path: setup {figures[0]:.2f} ps, hold {figures[1]:.2f} ps; "
                  f"untimed: {figures[2]['reset']} reset pins, {figures[2]['tied']} outputs tied in the netlist")


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def main():
    out, views = Path(sys.argv[1]), Path(sys.argv[2])
    runs = sessions(out)
    lines = physical(out)
    means = clock_means(views)
    tied = tied_outputs(views)

    print()
    for line in lines:
        print(f"  {line}")
    if tied:
        print(f"  tied        outputs driven by a tie cell in pec_engine.v, without arcs in the views: "
              f"{' '.join(sorted(tied, key=lambda name: (len(name), name)))}")

    print()
    if DERATED:
        for line in derated_table(out, means, tied):
            print(f"  {line}")
    else:
        nominal_table(out, means, tied)

    print()
    total = sum(seconds for _, seconds, _ in runs)
    for name, seconds, memory in runs:
        print(f"  session {name:28} {seconds:7.1f} s {memory:7.0f} MB")
    print(f"  sessions together {total:.0f} s")
    print()
    for message in failures:
        print(f"  FAIL {message}")
    print("VIEWS_CHECK FAIL" if failures else "VIEWS_CHECK PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"VIEWS_CHECK FAIL summary: {type(error).__name__}: {error}")
        sys.exit(1)
