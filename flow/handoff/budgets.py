#!/usr/bin/env python3
# ----------------------------------------------------------------------
# budgets.py
# Engine port budgets, checked against the hand-off SDC
# ----------------------------------------------------------------------

import argparse
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

DELAY = re.compile(r"^set_(input|output)_delay (-?[0-9.]+) -clock \[get_clocks \{(\S+)\}\] "
                   r"-(min|max) .*\[get_ports \{(\S+)\}\]$")
DRIVER = re.compile(r"^set_driving_cell -lib_cell (\S+) .*\[get_ports \{(\S+)\}\]$")
LOAD = re.compile(r"^set_load -pin_load ([0-9.]+) \[get_ports \{(\S+)\}\]$")
PERIOD = re.compile(r"^create_clock -name (\S+) -period ([0-9.]+) ")
BIT = re.compile(r"^(.*)\[([0-9]+)\]$")


def load_config(path):
    config = tomllib.loads(path.read_text())
    included = config.get("include", [])
    if isinstance(included, str):
        included = [included]
    clocks = []
    for name in included:
        clocks += tomllib.loads(Path(name).read_text()).get("timing", {}).get("clock", [])
    ports = config.get("timing", {}).get("port", [])
    if not ports:
        sys.exit(f"budgets: {path} has no [[timing.port]] entry")
    return ports, clocks


def read_lef_pins(path):
    pins = {}
    name = None
    for line in path.read_text().splitlines():
        words = line.split()
        if words[:1] == ["PIN"]:
            name = words[1]
        elif words[:1] == ["DIRECTION"] and name:
            pins[name] = {"direction": words[1].lower()}
        elif words[:1] == ["USE"] and name in pins:
            pins[name]["use"] = words[1]
        elif words[:1] == ["END"] and len(words) > 1 and words[1] == name:
            name = None
    signal = {pin: fields["direction"] for pin, fields in pins.items()
              if fields.get("use") in ("SIGNAL", "CLOCK")}
    if not signal:
        sys.exit(f"budgets: no signal pin found in {path}")
    return signal


def read_sdc(path):
    delays, drivers, loads, period = {}, {}, {}, None
    for line in path.read_text().splitlines():
        if match := DELAY.match(line):
            kind, value, _clock, side, port = match.groups()
            delays.setdefault((kind, port), {})[side] = float(value)
        elif match := DRIVER.match(line):
            drivers[match.group(2)] = match.group(1)
        elif match := LOAD.match(line):
            loads[match.group(2)] = float(match.group(1))
        elif match := PERIOD.match(line):
            period = float(match.group(2))
        elif re.match(r"^set_(input|output)_delay|^set_driving_cell|^set_load", line):
            sys.exit(f"budgets: {path}: unparsed line: {line[:120]}")
    if period is None:
        sys.exit(f"budgets: {path} creates no clock")
    return delays, drivers, loads, period


def budget_for(ports, mode, name, direction, period):
    # A named entry binds before "*", as in signoff's port limits
    ordered = [entry for entry in ports if entry["name"] != "*"] + \
              [entry for entry in ports if entry["name"] == "*"]
    for entry in ordered:
        if mode in entry.get("modes", []) and fnmatch.fnmatchcase(name, entry["name"]):
            if f"{direction}_ns" in entry:
                low, high = entry[f"{direction}_ns"]
                return 1000.0 * low, 1000.0 * high, entry
            if f"{direction}_pct" in entry:
                low, high = entry[f"{direction}_pct"]
                return period * low / 100.0, period * high / 100.0, entry
    return None


def group_name(ports):
    bits = {}
    singles = []
    for port in ports:
        if match := BIT.match(port):
            bits.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            singles.append(port)
    names = singles + [f"{base}[{max(index)}:{min(index)}]" for base, index in bits.items()]
    return sorted(names)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", type=Path, required=True)
    parser.add_argument("--lef", type=Path, required=True)
    parser.add_argument("--sdc", action="append", required=True, metavar="MODE=FILE")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    ports, clocks = load_config(args.config)
    pins = read_lef_pins(args.lef)
    faults = []
    rows = []

    for item in args.sdc:
        mode, _, path = item.partition("=")
        delays, drivers, loads, period = read_sdc(Path(path))
        listed = [clock for clock in clocks if mode in clock.get("modes", [])]
        if listed and abs(listed[0]["period_ns"] * 1000.0 - period) > 0.001:
            faults.append(f"{mode}: SDC period {period} ps, limits {listed[0]['period_ns']} ns")

        groups = {}
        for pin, direction in sorted(pins.items()):
            if pin == args.clock:
                continue
            budget = budget_for(ports, mode, pin, direction, period)
            if budget is None:
                faults.append(f"{mode}: {pin} has no [[timing.port]] entry")
                continue
            low, high, entry = budget
            found = delays.get((direction, pin))
            if not found or set(found) != {"min", "max"}:
                faults.append(f"{mode}: {pin} has no {direction} delay pair in {path}")
                continue
            if abs(found["min"] - low) > 0.01 or abs(found["max"] - high) > 0.01:
                faults.append(f"{mode}: {pin} {direction} delay {found['min']}/{found['max']} ps, "
                              f"budget {low}/{high} ps")
            if direction == "input" and drivers.get(pin) != entry.get("driver"):
                faults.append(f"{mode}: {pin} driver {drivers.get(pin)}, budget {entry.get('driver')}")
            if direction == "output" and abs(loads.get(pin, -1.0) - entry.get("load_ff", 0.0)) > 0.001:
                faults.append(f"{mode}: {pin} load {loads.get(pin)}, budget {entry.get('load_ff')}")
            key = (direction, low, high, entry.get("driver", "") if direction == "input" else "",
                   entry.get("load_ff", "") if direction == "output" else "")
            groups.setdefault(key, []).append(pin)

        for (direction, low, high, driver, load), members in sorted(groups.items()):
            environment = driver if direction == "input" else f"{load:g} fF"
            for name in group_name(members):
                rows.append((mode, name, direction, f"{low:,.0f}", f"{high:,.0f}", environment))

    if faults:
        for fault in faults:
            print(f"budgets: FAIL {fault}")
        sys.exit(f"budgets: {len(faults)} faults, {args.out} not written")

    header = ("mode", "port", "direction", "min (ps)", "max (ps)", "driver or load")
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    lines = [
        f"# {args.out.name}",
        f"# Written by flow/handoff/budgets.py from {args.config} and checked",
        "# against the hand-off SDC of every mode. The budgets hold for all",
        "# eight placements (Vasteras-LSD Flow, section 4). Delays count from",
        "# the register clock pin nearest the engine's mean clock arrival.",
        "",
        "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(),
    ]
    lines += ["  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    args.out.write_text("\n".join(lines) + "\n")
    print(f"budgets: {len(rows)} rows, every port of {args.lef.name} matches its budget, wrote {args.out}")


if __name__ == "__main__":
    main()
