#!/usr/bin/env python3
# =============================================================================
# views_libs.py : early and late Liberty views from the nominal model
# =============================================================================

import csv
import re
import sys
from pathlib import Path

# Agreement between the model and the nominal pass, in ps
AGREEMENT = 0.05

failures = []


def fail(message):
    failures.append(message)


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

def read_ports(path):
    """{(pass, kind, port, clock, transition, check): (value, path_delay)}"""
    table = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            key = (row["pass"], row["kind"], row["port"], row["clock"], row["transition"], row["check"])
            if key in table:
                fail(f"two rows for {' '.join(key)}")
            table[key] = (float(row["value_ps"]), row["path_delay"] == "1")
    if not table:
        fail(f"no rows in {path}")
    return table


def read_derates(path):
    """Global early and late derates of the model's constraints."""
    derates = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^set_timing_derate -(early|late) (\d+\.\d+)$", line.strip())
        if match:
            derates[match.group(1)] = float(match.group(2))
    if set(derates) != {"early", "late"}:
        fail(f"no global early and late derate in {path}")
        return {"early": 1.0, "late": 1.0}
    return derates


# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------

def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+\.\d+(?:e-?\d+)?", text)]


def interpolate(axis, values, x):
    """Linear along the load axis, extended by the end segments as OpenSTA does."""
    if len(axis) == 1:
        return values[0]
    index = 0
    while index < len(axis) - 2 and x > axis[index + 1]:
        index += 1
    x0, x1 = axis[index], axis[index + 1]
    y0, y1 = values[index], values[index + 1]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def format_values(values):
    return ",".join(f"{value:.5f}" for value in values)


# -----------------------------------------------------------------------------
# Correction
# -----------------------------------------------------------------------------

class Views:
    def __init__(self, corner, ports, derates):
        self.corner = corner
        self.ports = ports
        self.derates = derates
        self.uncertainty = {}
        self.counts = {"setup": 0, "hold": 0, "clock_to_output": 0, "clock_tree": 0, "path_delay": 0}
        self.shifts = {}
        self.used = set()

    def value(self, run, kind, port, clock, transition, check):
        key = (run, kind, port, clock, transition, check)
        self.used.add(key)
        if key not in self.ports:
            fail(f"no {run} {check} of {kind} {port} against {clock}, {transition}")
            return None, False
        return self.ports[key]

    def note_shift(self, what, shift):
        low, high = self.shifts.get(what, (shift, shift))
        self.shifts[what] = (min(low, shift), max(high, shift))

    def constraint(self, port, clock, check, transition, old):
        """Setup or hold constraint: moved by the slack the derates take away."""
        nominal, path_delay = self.value("nominal", "input", port, clock, transition, check)
        derated, _ = self.value("derated", "input", port, clock, transition, check)
        if nominal is None or derated is None:
            return old
        period, _ = self.value("nominal", "period", clock, clock, "rise", "period")
        if path_delay:
            self.counts["path_delay"] += 1
        elif period is not None:
            # The model's constraint is the period less the uncertainty and
            # the slack (setup), or the negative slack less the uncertainty
            # (hold); the uncertainty so implied must be one value per clock.
            implied = period - nominal - old if check == "setup" else -nominal - old
            self.uncertainty.setdefault((clock, check), []).append((implied, port, transition))
        self.counts[check] += 1
        shift = nominal - derated
        self.note_shift(f"{check} {clock}", shift)
        return old + shift

    def clock_to_output(self, port, clock, transition, axis, values, load):
        """Latest and earliest clock-to-output tables."""
        latest_nominal, _ = self.value("nominal", "output", port, clock, transition, "latest")
        latest, _ = self.value("derated", "output", port, clock, transition, "latest")
        earliest, _ = self.value("derated", "output", port, clock, transition, "earliest")
        if None in (latest_nominal, latest, earliest):
            return values, values
        model = interpolate(axis, values, load)
        if abs(model - latest_nominal) > AGREEMENT:
            fail(f"{port} {transition} from {clock}: model {model:.3f} ps at its own load of {load} fF, "
                 f"nominal pass {latest_nominal:.3f} ps")
        self.counts["clock_to_output"] += 1
        self.note_shift(f"latest {clock}", latest - latest_nominal)
        self.note_shift(f"earliest {clock}", earliest - latest_nominal)
        late = [latest + self.derates["late"] * (value - model) for value in values]
        early = [earliest + self.derates["early"] * (value - model) for value in values]
        return early, late

    def clock_tree(self, clock, kind, transition, old):
        check = "earliest" if kind == "min" else "latest"
        nominal, _ = self.value("nominal", "clock", clock, clock, transition, check)
        derated, _ = self.value("derated", "clock", clock, clock, transition, check)
        if nominal is None or derated is None:
            return old
        if abs(old - nominal) > AGREEMENT:
            fail(f"{kind} clock tree path of {clock}, {transition}: model {old:.3f} ps, nominal pass {nominal:.3f} ps")
        self.counts["clock_tree"] += 1
        return old + derated - nominal

    def check_uncertainty(self):
        for (clock, check), rows in sorted(self.uncertainty.items()):
            values = [value for value, _, _ in rows]
            low, high = min(values), max(values)
            if high - low > AGREEMENT:
                worst = max(rows, key=lambda row: abs(row[0] - sorted(values)[len(values) // 2]))
                fail(f"{check} constraints against {clock} imply uncertainties of {low:.3f} to {high:.3f} ps "
                     f"(farthest {worst[1]} {worst[2]})")
            print(f"views_libs {self.corner} {check} {clock}: {len(rows)} constraints, implied uncertainty "
                  f"{low:.3f} to {high:.3f} ps")


# -----------------------------------------------------------------------------
# Liberty text
# -----------------------------------------------------------------------------

def rewrite(lines, views):
    early, late = [], []
    pin = None
    load = None
    timing = None
    group = None
    axis = None
    for number, line in enumerate(lines, 1):
        stripped = line.strip()
        early_line = late_line = line
        match_pin = re.match(r'^pin\("(.+)"\) \{$', stripped)
        if match_pin:
            pin, load = match_pin.group(1), None
        elif stripped.startswith("capacitance :") and pin:
            load = float(numbers(stripped)[0])
        elif stripped == "timing() {":
            timing = {}
        elif timing is not None and re.match(r"^(related_pin|timing_type|timing_sense) : ", stripped):
            field, value = stripped.rstrip(";").split(" : ")
            timing[field] = value.strip('"')
        elif timing is not None and re.match(r"^(rise_constraint|fall_constraint|cell_rise|cell_fall|"
                                             r"rise_transition|fall_transition)\(", stripped):
            group = stripped.split("(")[0]
            axis = None
        elif group and stripped.startswith("index_1("):
            axis = numbers(stripped)
        elif group and stripped.startswith("values("):
            values = numbers(stripped)
            kind = timing.get("timing_type")
            clock = timing.get("related_pin")
            transition = "rise" if group in ("rise_constraint", "cell_rise") else "fall"
            indent = line[:len(line) - len(line.lstrip())]
            if group.endswith("transition"):
                pass
            elif kind in ("setup_rising", "hold_rising") and len(values) == 1:
                check = kind.split("_")[0]
                value = views.constraint(pin, clock, check, transition, values[0])
                early_line = late_line = f'{indent}values("{value:.5f}");'
            elif kind == "rising_edge" and axis and len(axis) == len(values) and load is not None:
                early_values, late_values = views.clock_to_output(pin, clock, transition, axis, values, load)
                early_line = f'{indent}values("{format_values(early_values)}");'
                late_line = f'{indent}values("{format_values(late_values)}");'
            elif kind in ("min_clock_tree_path", "max_clock_tree_path") and len(values) == 1:
                value = views.clock_tree(pin, kind[:3], transition, values[0])
                early_line = late_line = f'{indent}values("{value:.5f}");'
            else:
                fail(f"line {number}: no rule for {group} of {kind} on {pin}: {stripped}")
        elif stripped == "}":
            if group:
                group = None
            elif timing is not None:
                timing = None
        early.append(early_line)
        late.append(late_line)
    return early, late


def main():
    if len(sys.argv) != 6:
        print("usage: views_libs.py CORNER NOMINAL_LIB PORTS_TSV MODEL_SDC OUT_DIR")
        return 2
    corner, nominal_lib, ports_tsv, model_sdc, out_dir = sys.argv[1:6]
    ports = read_ports(ports_tsv)
    derates = read_derates(model_sdc)
    views = Views(corner, ports, derates)
    lines = Path(nominal_lib).read_text().splitlines()
    early, late = rewrite(lines, views)
    views.check_uncertainty()

    # Every path that the nominal pass timed at a port must have its arc
    for key in sorted(ports):
        run, kind, port, clock, transition, check = key
        if run == "nominal" and kind in ("input", "output") and check != "earliest" and key not in views.used:
            fail(f"the model has no arc for the {check} of {kind} {port} against {clock}, {transition}")
    used = {(kind, port) for (_, kind, port, _, _, _) in views.used if kind in ("input", "output")}
    print(f"views_libs {corner}: {views.counts['setup']} setup, {views.counts['hold']} hold "
          f"({views.counts['path_delay']} of them path delays), {views.counts['clock_to_output']} "
          f"clock-to-output and {views.counts['clock_tree']} clock tree tables corrected, "
          f"{len(used)} ports measured; derates early {derates['early']} late {derates['late']}")
    for what, (low, high) in sorted(views.shifts.items()):
        print(f"views_libs {corner} shift {what}: {low:+.2f} to {high:+.2f} ps")

    for kind, text in (("early", early), ("late", late)):
        header = [f"/* pec_engine_{corner}_{kind}.lib: generated by views_libs.py from the nominal model",
                  f"   of write_timing_model, each arc moved by the block's {kind} derated timing */"]
        body = [re.sub(r"^library \((\S+)\) \{$", rf"library (\1_{kind}) {{", line) for line in text]
        if body == text:
            fail("no library line in the nominal model")
        (Path(out_dir) / f"pec_engine_{corner}_{kind}.lib").write_text("\n".join(header + body) + "\n")

    for message in failures:
        print(f"VIEWS_LIBS FAIL {message}")
    if failures:
        return 1
    print(f"VIEWS_LIBS PASS {corner}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
