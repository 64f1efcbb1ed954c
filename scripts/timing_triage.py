#!/usr/bin/env python3
"""Groups the violating endpoints of report_timing.tcl by unit and lists the
micro-rotation loop slack of each engine. Exits 1 when a report is missing or
a line cannot be read, and with --loop when an engine's loop misses."""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

ENDPOINT = re.compile(r"^(\S+)/\S+ \(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((VIOLATED|MET)\)$")
LOOP = re.compile(r"^engine (\d+) slack_ps (-?[\d.]+) registers (\d+)$")
CLOCK = re.compile(r"^clock (\S+) sinks (\d+) insertion_min_ps (-?[\d.]+) insertion_max_ps (-?[\d.]+) spread_ps (-?[\d.]+)$")


def unit_of(instance):
    name = instance.replace("\\", "")
    match = re.match(r"(g_engine\[\d+\]|u_\w+)", name)
    return match.group(1) if match else "top"


def read_summary(folder):
    values = {}
    for line in (folder / "summary.txt").read_text().splitlines():
        key, value = line.split()
        values[key] = value
    for key in ("wns_ps", "tns_ps", "hold_wns_ps"):
        if key not in values:
            raise ValueError(f"summary.txt has no {key}")
    return values


def read_endpoints(folder):
    units = defaultdict(lambda: [0, 0.0, 0.0])
    none_found = False
    for line in (folder / "endpoints.txt").read_text().splitlines():
        line = line.strip()
        if not line or line.startswith(("max_delay", "Required", "Endpoint", "---", "Delay")):
            continue
        # the timer's note that the two clocks share no period
        if line.startswith("[WARNING STA-1010]"):
            continue
        # the timer's whole answer when no endpoint has negative slack
        if line == "No paths found.":
            none_found = True
            continue
        match = ENDPOINT.match(line)
        if not match:
            raise ValueError(f"endpoints.txt: cannot read '{line}'")
        slack = float(match.group(4))
        entry = units[unit_of(match.group(1))]
        entry[0] += 1
        entry[1] = min(entry[1], slack)
        entry[2] += slack
    if none_found and units:
        raise ValueError("endpoints.txt: 'No paths found.' beside endpoints")
    return units


def read_loop(folder):
    engines = []
    for line in (folder / "loop.txt").read_text().splitlines():
        match = LOOP.match(line.strip())
        if not match:
            raise ValueError(f"loop.txt: cannot read '{line}'")
        engines.append((int(match.group(1)), float(match.group(2)), int(match.group(3))))
    if not engines:
        raise ValueError("loop.txt lists no engine")
    return engines


def read_clocks(folder):
    clocks = []
    for line in (folder / "clock.txt").read_text().splitlines():
        match = CLOCK.match(line.strip())
        if not match:
            raise ValueError(f"clock.txt: cannot read '{line}'")
        clocks.append(match.groups())
    if not clocks:
        raise ValueError("clock.txt lists no clock")
    return clocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--loop", action="store_true", help="fail when an engine's loop misses")
    parser.add_argument("--clocks", action="store_true", help="report insertion delay and its spread")
    args = parser.parse_args()
    try:
        summary = read_summary(args.folder)
        units = read_endpoints(args.folder)
        engines = read_loop(args.folder)
        clocks = read_clocks(args.folder) if args.clocks else []
    except (OSError, ValueError) as error:
        print(f"timing_triage: FAIL: {error}")
        return 1

    print(f"{summary.get('mode', '?')} {summary.get('corner', '?')}: WNS {summary['wns_ps']} ps, "
          f"TNS {summary['tns_ps']} ps, hold WNS {summary['hold_wns_ps']} ps")
    print(f"{'unit':16} {'failing':>8} {'worst ps':>9} {'TNS ps':>10}")
    for unit, (count, worst, total) in sorted(units.items(), key=lambda item: item[1][1]):
        print(f"{unit:16} {count:8d} {worst:9.1f} {total:10.1f}")
    print("micro-rotation loop")
    missed = 0
    for engine, slack, registers in engines:
        verdict = "met" if slack >= 0 else "MISSED"
        missed += slack < 0
        print(f"  engine {engine}: {slack:.1f} ps over {registers} registers, {verdict}")
    for clock, sinks, low, high, spread in clocks:
        print(f"clock {clock}: {sinks} register sinks, insertion {low} to {high} ps, spread {spread} ps")
    if args.loop and missed:
        print(f"timing_triage: FAIL: {missed} engine loops miss")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
