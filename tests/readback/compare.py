#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# compare.py
# Port timing of the hand-off Liberty against the block
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

# One launching clock edge of a port, as the timer reports it
EDGE = re.compile(r"^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)$")
NUMBER = re.compile(r"^-?\d+\.\d+$")

FIGURES = {("required", "max"): "setup required", ("required", "min"): "hold required",
           ("arrival", "max"): "late arrival", ("arrival", "min"): "early arrival"}

HEADER = """Times in ns from the launching clock edge at its port. An output's arrival
is its clock-to-output delay, or an input's delay and the path through. An
input's setup requirement is the capture edge, one period on, less the setup
uncertainty and its setup required time. Its hold requirement is its hold
required time less the hold uncertainty. The difference is the Liberty's
less the block's.
"""

LIBERTY_PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)', re.M)
LEF_PIN = re.compile(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", re.M | re.S)


class Unreadable(Exception):
    pass


def value(text, where):
    if text == "---":
        return None
    if not NUMBER.match(text):
        raise Unreadable(f"{where}: '{text}' is no time")
    return float(text)


# {port: (direction, kind, {(clock, edge, transition, side): ns})}
def read_table(path):
    ports = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        where = f"{path} line {number}"
        fields = line.split("\t")
        if len(fields) != 4:
            raise Unreadable(f"{where}: {len(fields)} fields, not 4")
        port, direction, kind, text = fields
        if direction not in ("input", "output") or kind not in ("required", "arrival", "clock", "constant"):
            raise Unreadable(f"{where}: unknown direction or kind '{direction} {kind}'")
        if port in ports:
            raise Unreadable(f"{where}: port {port} listed twice")
        if kind in ("clock", "constant"):
            if text not in ({"clock": ("",), "constant": ("0", "1")}[kind]):
                raise Unreadable(f"{where}: unparsed {kind} '{text}'")
            ports[port] = (direction, kind, text)
            continue
        figures = {}
        for part in filter(None, (part.strip() for part in text.split("|"))):
            match = EDGE.match(part)
            if not match:
                raise Unreadable(f"{where}: unparsed '{part}'")
            clock, edge = match.group(1), "rise" if match.group(2) == "^" else "fall"
            for transition, low, high in (("r", 3, 4), ("f", 5, 6)):
                for side, group in (("min", low), ("max", high)):
                    found = value(match.group(group), where)
                    if found is not None:
                        figures[(clock, edge, transition, side)] = found
        ports[port] = (direction, kind, figures)
    if not ports:
        raise Unreadable(f"{path} lists no ports")
    return ports


def liberty_pins(path):
    return set(LIBERTY_PIN.findall(Path(path).read_text()))


def lef_pins(path):
    pins = set()
    for name, body in LEF_PIN.findall(Path(path).read_text()):
        if not re.search(r"\bUSE\s+(POWER|GROUND)\b", body):
            pins.add(name)
    return pins


def describe(key, kind):
    clock, edge, transition, side = key
    return f"{FIGURES[(kind, side)]} {'rise' if transition == 'r' else 'fall'} ({clock} {edge})"


# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------

def compare(block, wrapper, views, tolerance):
    faults = []
    rows = []

    names = {"block": set(block), "wrapper": set(wrapper)}
    names.update(views)
    every = set().union(*names.values())
    for port in sorted(every):
        absent = [side for side, found in names.items() if port not in found]
        if absent:
            faults.append(f"{port}: missing from {', '.join(absent)}")

    for port in sorted(set(block) & set(wrapper)):
        block_direction, kind, block_figures = block[port]
        wrapper_direction, wrapper_kind, wrapper_figures = wrapper[port]
        if block_direction != wrapper_direction:
            faults.append(f"{port}: {block_direction} in the block, {wrapper_direction} in the wrapper")
            continue
        # A port held constant on one side has no arc on the other
        if "constant" in (kind, wrapper_kind) or "clock" in (kind, wrapper_kind):
            agree = (kind, block_figures) == (wrapper_kind, wrapper_figures) or \
                    (kind == "constant" and wrapper_kind != "clock" and not wrapper_figures) or \
                    (wrapper_kind == "constant" and kind != "clock" and not block_figures)
            if not agree:
                faults.append(f"{port}: {kind} {block_figures or ''} in the block, "
                              f"{wrapper_kind} {wrapper_figures or ''} in the wrapper")
            continue
        if kind != wrapper_kind:
            faults.append(f"{port}: {kind} in the block, {wrapper_kind} in the wrapper")
            continue
        for key in sorted(set(block_figures) | set(wrapper_figures)):
            label = describe(key, kind)
            if key not in wrapper_figures:
                faults.append(f"{port}: {label} missing from the Liberty")
                continue
            if key not in block_figures:
                faults.append(f"{port}: {label} in the Liberty only")
                continue
            difference = wrapper_figures[key] - block_figures[key]
            rows.append((port, label, block_figures[key], wrapper_figures[key], difference))
            if abs(difference) > tolerance + 1e-9:
                faults.append(f"{port}: {label} differs by {difference * 1000:+.1f} ps "
                              f"(block {block_figures[key]:.4f}, Liberty {wrapper_figures[key]:.4f} ns)")
    return rows, faults


def main():
    parser = argparse.ArgumentParser(description="Port timing of the hand-off Liberty against the block")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--block", required=True, help="port table of the block's own timing")
    parser.add_argument("--wrapper", required=True, help="port table of the wrapper timed with the Liberty")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--tolerance", type=float, default=0.010, help="ns")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        block = read_table(args.block)
        wrapper = read_table(args.wrapper)
        views = {"Liberty": liberty_pins(args.liberty), "LEF": lef_pins(args.lef)}
        for view, pins in views.items():
            if not pins:
                raise Unreadable(f"no pins found in the {view}")
    except (OSError, Unreadable) as error:
        print(f"{args.corner}: {error}")
        print(f"READBACK {args.corner} FAIL")
        return 1

    rows, faults = compare(block, wrapper, views, args.tolerance)
    timed = {port for port, *_ in rows}
    worst = max(rows, key=lambda row: abs(row[4]), default=None)

    lines = [HEADER, f"{'port':<18} {'figure':<32} {'block':>9} {'Liberty':>9} {'ps':>7}"]
    for port, label, block_time, wrapper_time, difference in rows:
        lines.append(f"{port:<18} {label:<32} {block_time:9.4f} {wrapper_time:9.4f} {difference * 1000:+7.1f}")
    lines += ["", *faults]
    Path(args.report).write_text("\n".join(lines) + "\n")

    constant = sum(1 for _, kind, _ in block.values() if kind == "constant")
    summary = (f"{args.corner}: {len(block)} ports, {len(timed)} timed, {constant} constant, {len(rows)} figures, "
               f"tolerance {args.tolerance * 1000:.0f} ps")
    if worst:
        summary += f", worst {worst[4] * 1000:+.1f} ps at {worst[0]} {worst[1]}"
    print(summary)
    for fault in faults[:20]:
        print(f"    {fault}")
    if len(faults) > 20:
        print(f"    and {len(faults) - 20} more in {args.report}")
    if not rows:
        faults.append("no figure compared")
    print(f"READBACK {args.corner} {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
