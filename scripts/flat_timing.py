#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# flat_timing.py
# Flat timing of both levels in every mode and corner
# -----------------------------------------------------------------------------

import argparse
import concurrent.futures
import csv
import math
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

MODES = ("func_cal", "func_iso", "shift", "capture")
CORNERS = ("slow", "fast")
KIT_CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
CHECKS = (("setup", "max"), ("hold", "min"))
WAYS = ("into", "out_of")
LEVELS = ("orc_top", "orc_cal")

# The partition's clock is gated off in this mode, so its registers are
# unclocked there.
ISOLATED_MODES = ("func_iso",)

# A SPEF line that names a pin or net the netlist lacks
SPEF_MISMATCH = re.compile(r"^Warning \d+: .*\.spef line \d+, .*(not connected|not found)", re.M)

# The partition's clock pin, and the instance that holds its clock gate
CAL_CLOCK = "u_cal/clk"
CAL_GATE = "u_iso."

# The memory reset's assertion is timed in this mode, into this many SRAMs
MEMORY_MODE = "func_cal"
MEMORY_SRAMS = 8


class Failure(Exception):
    pass


def signoff_home():
    if "SIGNOFF_HOME" in os.environ:
        return os.environ["SIGNOFF_HOME"]
    command = shutil.which("signoff")
    if command is None:
        raise Failure("signoff is not on PATH, and the SDC needs its arrival helper")
    return str(Path(command).resolve().parent.parent)


def need(path, what):
    if not Path(path).is_file():
        raise Failure(f"{what} {path} does not exist")
    return Path(path)


def run(command, log, env):
    with open(log, "w") as output:
        status = subprocess.run(command, cwd=ROOT, env=env, stdout=output, stderr=subprocess.STDOUT,
                                stdin=subprocess.DEVNULL)
    return status.returncode


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

# The routed databases may be rebuilt while this runs, so each level's files
# are copied first and every session reads the same copy.
def snapshot(args, out):
    inputs = out / "inputs"
    inputs.mkdir(parents=True, exist_ok=True)
    sources = {("orc_top", "netlist"): args.top_netlist, ("orc_cal", "netlist"): args.cal_netlist,
               ("orc_top", "def"): args.top_def, ("orc_cal", "def"): args.cal_def, ("orc_cal", "lef"): args.cal_lef}
    copied = {}
    for (level, kind), source in sources.items():
        if source is None:
            continue
        target = inputs / f"{level}{Path(source).suffix}"
        shutil.copyfile(need(ROOT / source, f"{level} {kind}"), target)
        copied[(level, kind)] = target
    views = args.cal_views or (str(Path(args.cal_lef).parent) if args.cal_lef else None)
    if views is None:
        raise Failure("the partition's timing views are needed, by --cal-views or beside --cal-lef")
    (inputs / "abstract").mkdir(exist_ok=True)
    for corner in CORNERS:
        shutil.copyfile(need(ROOT / views / f"orc_cal_{corner}.lib", "partition timing view"),
                        inputs / "abstract" / f"orc_cal_{corner}.lib")
    copied[("orc_cal", "views")] = inputs / "abstract"
    return copied


# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

def extract(level, layout, block_lefs, out):
    folder = out / "parasitics" / level
    folder.mkdir(parents=True, exist_ok=True)
    env = dict(os.environ, LEVEL_DEF=str(layout), BLOCK_LEFS=" ".join(block_lefs),
               SPEF_DIR=str(folder), THREADS="1")
    log = folder / "extract.log"
    status = run(["openroad", "-no_init", "-no_splash", "-exit", "scripts/flat_parasitics.tcl"], log, env)
    if status != 0 or "flat_parasitics: wrote" not in log.read_text():
        raise Failure(f"extraction of {level} failed, see {log}")
    return {corner: folder / f"{corner}.spef" for corner in CORNERS}


def parasitics(args, copied, out, workers):
    given = {"orc_top": args.top_spef, "orc_cal": args.cal_spef}
    found = {}
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=workers) as pool:
        for level in LEVELS:
            if given[level]:
                folder = out / "parasitics" / level
                folder.mkdir(parents=True, exist_ok=True)
                found[level] = {}
                for corner in CORNERS:
                    source = ROOT / given[level].format(corner=corner, kit_corner=KIT_CORNERS[corner])
                    found[level][corner] = folder / f"{corner}.spef"
                    if need(source, f"{level} SPEF").resolve() != found[level][corner].resolve():
                        shutil.copyfile(source, found[level][corner])
                continue
            layout = copied.get((level, "def"))
            if layout is None:
                raise Failure(f"{level} needs a DEF to extract from, or its SPEF by corner")
            if level == "orc_top" and ("orc_cal", "lef") not in copied:
                raise Failure("the top's DEF needs the partition abstract that it was routed with")
            block_lefs = [str(copied[("orc_cal", "lef")])] if level == "orc_top" else []
            jobs[level] = pool.submit(extract, level, layout, block_lefs, out)
        for level, job in jobs.items():
            found[level] = job.result()
    return found


# -----------------------------------------------------------------------------
# Netlist connections
# -----------------------------------------------------------------------------

INSTANCE = re.compile(r"^\s*([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^\s()]+)\s*\)")


class Netlist:
    """Pin to net of each instance, and how many pins and assigns use each net"""

    def __init__(self, path):
        self.pins = {}
        self.uses = {}
        text = Path(path).read_text()
        for match in INSTANCE.finditer(text):
            if match.group(1) in ("module", "assign"):
                continue
            pins = {}
            for pin, net in CONNECTION.findall(match.group(3)):
                pins[pin] = net.lstrip("\\")
                self.uses[pins[pin]] = self.uses.get(pins[pin], 0) + 1
            self.pins[match.group(2).lstrip("\\")] = pins
        for net in re.findall(r"^\s*assign\s+\S+\s*=\s*(\S+);", text, re.M):
            self.uses[net.lstrip("\\")] = self.uses.get(net.lstrip("\\"), 0) + 1

    def unloaded(self, instance, pin):
        if instance in self.pins and pin not in self.pins[instance]:
            return True
        net = self.pins.get(instance, {}).get(pin)
        return net is not None and self.uses.get(net, 0) == 1


# A driver that the annotation report lists counts only when its net has a
# load. Buffers left without one, and the open outputs of spare cells, which
# the netlist leaves out, have no wire to annotate.
def loaded_unannotated(report, netlists):
    found = []
    for line in report.splitlines():
        if not line.startswith(" ") or line.startswith("  "):
            continue
        path, pin = line.strip().replace("\\", "").rsplit("/", 1)
        if path.startswith("u_cal/"):
            netlist, instance = netlists["orc_cal"], path[len("u_cal/"):]
        else:
            netlist, instance = netlists["orc_top"], path
        if not netlist.unloaded(instance, pin):
            found.append(f"{path}/{pin}")
    return found


# -----------------------------------------------------------------------------
# Timing sessions
# -----------------------------------------------------------------------------

def time_one(mode, corner, netlists, connections, spefs, views, args, out):
    reports = out / mode / corner
    if reports.exists():
        shutil.rmtree(reports)
    reports.mkdir(parents=True)
    env = dict(os.environ, SIGNOFF_MODE=mode, CORNER=corner, THREADS="1", REPORT_DIR=str(reports),
               TOP_NETLIST=str(netlists["orc_top"]), CAL_NETLIST=str(netlists["orc_cal"]),
               TOP_SPEF=str(spefs["orc_top"][corner]), CAL_SPEF=str(spefs["orc_cal"][corner]),
               CAL_VIEWS=str(views), FLAT_SDC=args.sdc, SIGNOFF_HOME=signoff_home())
    log = reports / "sta.log"
    status = run(["sta", "-no_init", "-exit", "scripts/flat_timing.tcl"], log, env)
    result = judge(mode, corner, reports, log, status, connections)

    # The top alone with the partition's timing view, as its layout and
    # sign-off time it
    abstract_log = reports / "abstract.log"
    abstract_status = run(["sta", "-no_init", "-exit", "scripts/abstract_clock.tcl"], abstract_log, env)
    if abstract_status != 0 or f"abstract_clock: {mode} {corner} reported" not in abstract_log.read_text():
        result["faults"].append(f"abstract view session ended early, see {abstract_log.name}")
        return result
    try:
        result["clocks"] = clock_trees(mode, reports, views / f"orc_cal_{corner}.lib")
    except Unreadable as problem:
        result["faults"].append(f"clock figures: {problem}")
    else:
        result["faults"].extend(result["clocks"]["faults"])
    return result


# Each warning of check_setup with the objects listed under it
def setup_warnings(report):
    found = []
    for line in report.splitlines():
        if line.startswith("Warning"):
            found.append((line.strip(), []))
        elif line.startswith(" ") and found:
            found[-1][1].append(line.strip())
    return found


# Slack and endpoint of the worst line of an endpoint report
def worst(report):
    ends = [(float(slack), endpoint) for endpoint, slack in
            re.findall(r"^(\S+).*?(-?\d+\.\d+) \((?:MET|VIOLATED)\)\s*$", report.read_text(), re.M)]
    return min(ends) if ends else None


def judge(mode, corner, reports, log, status, connections):
    text = log.read_text()
    result = {"mode": mode, "corner": corner, "faults": [], "log": log}
    if status != 0 or f"flat_timing: {mode} {corner} reported" not in text:
        error = re.findall(r"^Error: .*$", text, re.M)
        result["faults"].append(f"session ended early: {error[-1] if error else 'no error message'}")
        return result

    warnings = re.findall(r"^Warning.*\.sdc.*$", text, re.M)
    if warnings:
        result["faults"].append(f"{len(warnings)} SDC warnings, the first: {warnings[0]}")
    mismatches = SPEF_MISMATCH.findall(text)
    if mismatches:
        result["faults"].append(f"{len(mismatches)} SPEF lines name pins or nets the netlist lacks")
    annotation = (reports / "annotation.rpt").read_text()
    if len(re.findall(r"^Found \d+", annotation, re.M)) != 2:
        result["faults"].append("parasitic annotation report unreadable")
    else:
        bare = loaded_unannotated(annotation, connections)
        if bare:
            result["faults"].append(f"{len(bare)} loaded drivers without parasitics, the first: {bare[0]}")

    for warning, entries in setup_warnings((reports / "check_setup.rpt").read_text()):
        if mode in ISOLATED_MODES and "unconstrained endpoints" in warning:
            entries = [entry for entry in entries if not entry.startswith("u_cal/")]
            if not entries:
                continue
        result["faults"].append(f"check_setup: {warning}" + (f" the first: {entries[0]}" if entries else ""))

    summary = (reports / "summary.rpt").read_text()
    for check, side in CHECKS:
        slack = re.search(rf"^worst slack {side} (\S+)", summary, re.M)
        tns = re.search(rf"^tns {side} (\S+)", summary, re.M)
        if not slack or not tns:
            result["faults"].append(f"{check} summary unreadable")
            continue
        result[f"{check}_wns"] = float(slack.group(1))
        result[f"{check}_tns"] = float(tns.group(1))
        if result[f"{check}_wns"] < 0:
            result["faults"].append(f"{check} slack {result[f'{check}_wns']:.4f} ns")
        for way in WAYS:
            boundary = reports / f"boundary_{check}_{way}.rpt"
            if not boundary.is_file():
                result["faults"].append(f"{boundary.name} missing")
                continue
            # func_iso holds every partition pin constant, so no path crosses
            found = worst(boundary)
            if found is not None:
                result[f"{check}_{way}"], result[f"{check}_{way}_end"] = found

    if mode == MEMORY_MODE:
        result["memory"] = memory_reset(reports)
        result["faults"].extend(result["memory"]["faults"])
    return result


# -----------------------------------------------------------------------------
# Memory reset
# -----------------------------------------------------------------------------

# A pin line of a path report: pin, cell
PATH_PIN = re.compile(r"^\s.*?[\^v] (\S+)/(\w+) \((\w+)\)\s*$")


def clear_arc(block):
    """The first preset or clear arc that a reported path takes, as the flop
    and its pins, or None."""
    pins = [match.groups() for match in map(PATH_PIN.match, block.splitlines()) if match]
    for (instance, pin, _), (following, output, _) in zip(pins, pins[1:]):
        if pin in ("RESET_B", "SET_B") and following == instance and output in ("Q", "Q_N"):
            return f"{instance} {pin}->{output}"
    return None


def memory_reset(reports):
    """Worst setup and hold of the memory reset's assertion at the SRAM pins,
    with the arc that each worst path takes."""
    found = {"faults": []}
    faults = found["faults"]
    summary, paths = reports / "memory_reset.rpt", reports / "memory_reset_paths.rpt"
    if not summary.is_file():
        faults.append("memory reset: memory_reset.rpt missing")
        return found
    counts = {}
    for line in summary.read_text().splitlines():
        fields = line.split()
        if len(fields) == 2 and fields[0] in ("enable_pins", "held_flops", "srams", "sram_pins") and fields[1].isdigit():
            counts[fields[0]] = int(fields[1])
        elif len(fields) == 2 and fields[0] in ("setup", "hold") and fields[1] == "none":
            found[fields[0]] = None
        elif len(fields) == 3 and fields[0] in ("setup", "hold") and re.fullmatch(r"-?\d+\.\d+", fields[1]):
            found[fields[0]] = (float(fields[1]), fields[2])
        else:
            faults.append(f"memory reset: unparsed line {line!r}")
    if counts.get("held_flops") != 1:
        faults.append(f"memory reset: {counts.get('held_flops', 'no')} held flops, not one")
    if counts.get("enable_pins") != 1:
        faults.append(f"memory reset: {counts.get('enable_pins', 'no')} memory enable pins, not one")
    if counts.get("srams") != MEMORY_SRAMS:
        faults.append(f"memory reset: {counts.get('srams', 'no')} always-on SRAMs, not {MEMORY_SRAMS}")
    blocks = paths.read_text().split("Startpoint:")[1:] if paths.is_file() else []
    for check in ("setup", "hold"):
        if check not in found:
            faults.append(f"memory reset: no {check} line")
        elif found[check] is None:
            faults.append(f"memory reset: no {check} path from the held flop to an SRAM pin")
        elif found[check][0] < 0:
            ends = reports / f"memory_reset_{check}_ends.rpt"
            missed = re.findall(r"^(\S+)/\S+ .*\(VIOLATED\)\s*$", ends.read_text(), re.M) if ends.is_file() else []
            faults.append(f"memory reset: {check} slack {found[check][0]:.4f} ns at {found[check][1]}, "
                          f"{len(missed)} SRAM pins negative on {', '.join(sorted(set(missed))) or 'no listed SRAM'}")
    for check, side in CHECKS:
        if found.get(check) is None:
            continue
        block = next((block for block in blocks if re.search(rf"^Path Type: {side}\s*$", block, re.M)), None)
        if block is None:
            faults.append(f"memory reset: the worst {check} path is not reported")
            continue
        found[f"{check}_arc"] = clear_arc(block)
        if found[f"{check}_arc"] is None:
            faults.append(f"memory reset: the worst {check} path takes no preset or clear arc")
    return found


# -----------------------------------------------------------------------------
# Clock trees
# -----------------------------------------------------------------------------

class Unreadable(Exception):
    pass


def clock_rows(path, kinds):
    """Rows of a tab-separated clock report, by kind"""
    if not path.is_file():
        raise Unreadable(f"{path.name} missing")
    lines = path.read_text().splitlines()
    if not lines:
        raise Unreadable(f"{path.name} empty")
    if lines[0].split("\t") != ["kind", "clock_or_cell", "pin", "rise", "fall", "slew"]:
        raise Unreadable(f"{path.name} has an unknown header")
    rows = {kind: [] for kind in kinds}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if fields[0] not in rows or len(fields) not in (3, 6):
            raise Unreadable(f"{path.name} line {number} unparsed: {line}")
        row = dict(zip(("kind", "tag", "pin", "rise", "fall", "slew"), fields))
        for name in ("rise", "fall", "slew"):
            if name in row:
                try:
                    row[name] = float(row[name])
                except ValueError:
                    raise Unreadable(f"{path.name} line {number} unparsed: {line}") from None
        rows[fields[0]].append(row)
    return rows


def spread(values):
    if not values:
        return None
    return {"sinks": len(values), "min": min(values), "mean": sum(values) / len(values),
            "max": max(values), "skew": max(values) - min(values)}


def liberty_groups(text, head):
    """Bodies of the groups that open with head, braces matched"""
    bodies = []
    for match in re.finditer(head, text):
        depth, start = 0, text.index("{", match.start())
        for position in range(start, len(text)):
            depth += {"{": 1, "}": -1}.get(text[position], 0)
            if depth == 0:
                bodies.append(text[start + 1:position])
                break
    return bodies


def numbers(text):
    return [float(value) for value in text.replace('"', "").replace("\\", "").split(",") if value.strip()]


# The rising-edge insertion delay of the partition's clock pin that the
# abstract view gives, earliest and latest sink, at the pin's slew. Between
# and beyond its points the table is taken as linear, as the timer does.
def clock_tree_paths(library, slew):
    text = library.read_text()
    templates = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{([^}]*)\}", text):
        index = re.search(r"index_1\s*\(([^)]*)\)", match.group(2))
        if index:
            templates[match.group(1)] = numbers(index.group(1))
    pins = liberty_groups(text, r'pin\(\s*"?clk"?\s*\)\s*\{')
    if len(pins) != 1:
        raise Unreadable(f"{library.name} has {len(pins)} clk pins")
    found = {}
    for timing in liberty_groups(pins[0], r"timing\(\s*\)\s*\{"):
        kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", timing)
        if not kind or kind.group(1) not in ("min_clock_tree_path", "max_clock_tree_path"):
            continue
        table = re.search(r"cell_rise\((\w+)\)\s*\{(.*?)\}", timing, re.S)
        if not table:
            raise Unreadable(f"{library.name}: {kind.group(1)} has no cell_rise table")
        index = re.search(r"index_1\s*\(([^)]*)\)", table.group(2))
        points = numbers(index.group(1)) if index else templates.get(table.group(1))
        values = numbers(re.search(r"values\s*\(([^)]*)\)", table.group(2)).group(1))
        if not points or len(points) != len(values) or len(points) < 2:
            raise Unreadable(f"{library.name}: {kind.group(1)} table unreadable")
        segment = max(0, min(len(points) - 2, sum(point <= slew for point in points) - 1))
        low, high = points[segment], points[segment + 1]
        found[kind.group(1)] = values[segment] + (values[segment + 1] - values[segment]) * (slew - low) / (high - low)
    if len(found) != 2:
        raise Unreadable(f"{library.name} lacks a clock tree path of clk")
    return found["min_clock_tree_path"], found["max_clock_tree_path"]


def clock_trees(mode, reports, library):
    rows = clock_rows(reports / "clock_trees.rpt", ("sink", "unclocked", "entry", "branch", "root"))
    view = clock_rows(reports / "abstract_clock.rpt", ("pin",))
    found = {"faults": [], "trees": {}, "partition": None}
    faults = found["faults"]
    isolated = mode in ISOLATED_MODES

    # A register of a clock's domain that the clock does not reach counts as
    # unclocked. Every other sink takes its rising edge from the port's
    # rising edge, so its rising arrival is its insertion delay.
    sinks = [row for row in rows["sink"] if math.isfinite(row["rise"]) and math.isfinite(row["fall"])]
    unclocked = [row["pin"] for row in rows["unclocked"]]
    unclocked += [row["pin"] for row in rows["sink"] if not math.isfinite(row["rise"] + row["fall"])]
    falling = [row["pin"] for row in sinks if row["rise"] > row["fall"]]
    if falling:
        faults.append(f"{len(falling)} sinks take their rising edge from the port's falling edge, "
                      f"the first: {falling[0]}")
    inside = [pin for pin in unclocked if pin.startswith("u_cal/")]
    outside = [pin for pin in unclocked if not pin.startswith("u_cal/")]
    if outside:
        faults.append(f"{len(outside)} registers of the top have no clock, the first: {outside[0]}")
    if inside and not isolated:
        faults.append(f"{len(inside)} registers of the partition have no clock, the first: {inside[0]}")

    top = [row["rise"] for row in sinks if row["tag"] == "clk" and not row["pin"].startswith("u_cal/")]
    cal = [row["rise"] for row in sinks if row["tag"] == "clk" and row["pin"].startswith("u_cal/")]
    apb = [row["rise"] for row in sinks if row["tag"] == "pclk"]
    found["trees"]["clk top"] = spread(top)
    found["trees"]["pclk"] = spread(apb)
    for name in ("clk top", "pclk"):
        if found["trees"][name] is None:
            faults.append(f"the tree {name} has no sink")

    # Gated branch: the port, one clock gate of u_iso, the partition's pin
    if not rows["root"] or rows["root"][-1]["pin"] != "clk":
        faults.append(f"the branch from {CAL_CLOCK} does not reach the clk port")
    gates = [row for row in rows["branch"] if row["pin"].startswith(CAL_GATE) and "lgcp" in row["tag"]]
    if len(gates) != 1:
        faults.append(f"the branch to {CAL_CLOCK} passes {len(gates)} clock gates of {CAL_GATE.rstrip('.')}, not one")

    entries = [row["rise"] for row in rows["entry"]]
    if not entries:
        faults.append(f"{CAL_CLOCK} drives no cell inside the partition")
        return found
    if isolated:
        if cal or any(math.isfinite(value) for value in entries):
            faults.append(f"the partition is clocked while isolated ({len(cal)} sinks)")
        if not inside:
            faults.append("no partition register is left unclocked while isolated")
        return found
    if not cal:
        faults.append("the partition's tree has no sink")
        return found
    if not all(math.isfinite(value) for value in entries):
        raise Unreadable(f"{CAL_CLOCK} has no arrival")
    pin = sum(entries) / len(entries)
    found["trees"]["clk branch"] = spread(entries)
    found["trees"]["clk partition"] = spread([value - pin for value in cal])
    found["trees"]["clk branch+partition"] = spread(cal)

    # The same pin in the top's abstract view, and the view's own latency
    if len(view["pin"]) != 1 or not math.isfinite(view["pin"][0]["rise"]):
        raise Unreadable(f"the abstract view gives {CAL_CLOCK} no arrival")
    assumed_pin, slew = view["pin"][0]["rise"], view["pin"][0]["slew"]
    earliest, latest = clock_tree_paths(library, slew)
    inner, whole, top = (found["trees"][name] for name in ("clk partition", "clk branch+partition", "clk top"))
    found["partition"] = {
        "pin_flat": pin, "pin_view": assumed_pin, "slew": slew,
        "balanced": top["mean"] - assumed_pin if top else None,
        "view_min": earliest, "view_max": latest,
        "inner_min": inner["min"], "inner_mean": inner["mean"], "inner_max": inner["max"],
        "assumed_min": assumed_pin + earliest, "assumed_max": assumed_pin + latest,
        "real_min": whole["min"], "real_mean": whole["mean"], "real_max": whole["max"],
        "difference_min": whole["min"] - (assumed_pin + earliest),
        "difference_max": whole["max"] - (assumed_pin + latest),
    }
    return found


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def number(value):
    return f"{'-':>8}" if value is None else f"{value:8.4f}"


def table(results):
    lines = [f"{'mode':<9} {'corner':<6} {'setup':>8} {'tns':>9} {'hold':>8} {'tns':>9}   "
             f"{'setup in':>8} {'out':>8} {'hold in':>8} {'out':>8}   result"]
    for result in results:
        lines.append(
            f"{result['mode']:<9} {result['corner']:<6} "
            f"{number(result.get('setup_wns'))} {number(result.get('setup_tns')):>9} "
            f"{number(result.get('hold_wns'))} {number(result.get('hold_tns')):>9}   "
            f"{number(result.get('setup_into'))} {number(result.get('setup_out_of'))} "
            f"{number(result.get('hold_into'))} {number(result.get('hold_out_of'))}   "
            f"{'FAIL' if result['faults'] else 'pass'}")
        for fault in result["faults"]:
            lines.append(f"    {fault} ({result['log'].parent})")
    return "\n".join(lines)


def crossings(results):
    lines = [f"{'mode':<9} {'corner':<6} {'check':<6} {'way':<7} {'slack':>8}   endpoint"]
    for result in results:
        for check, _ in CHECKS:
            for way in WAYS:
                if f"{check}_{way}" in result:
                    lines.append(f"{result['mode']:<9} {result['corner']:<6} {check:<6} {way:<7} "
                                 f"{number(result[f'{check}_{way}'])}   {result[f'{check}_{way}_end']}")
    return "\n".join(lines)


# Trees in the order of the table, and how each is named there
TREES = (("clk top", "clk", "top's own tree"),
         ("clk branch", "clk", "gated branch to u_cal/clk"),
         ("clk partition", "clk", "partition from u_cal/clk"),
         ("clk branch+partition", "clk", "partition from the port"),
         ("pclk", "pclk", "top's own tree"))

COMPARISON = ("pin_view", "pin_flat", "slew", "balanced", "view_min", "view_max",
              "inner_min", "inner_mean", "inner_max", "assumed_min", "assumed_max",
              "real_min", "real_mean", "real_max", "difference_min", "difference_max")


def tree_table(results):
    lines = [f"{'mode':<9} {'corner':<6} {'clock':<5} {'tree':<26} {'sinks':>5} "
             f"{'min':>8} {'mean':>8} {'max':>8} {'skew':>8}"]
    for result in results:
        trees = result.get("clocks", {}).get("trees", {})
        for key, clock, name in TREES:
            figures = trees.get(key)
            start = f"{result['mode']:<9} {result['corner']:<6} {clock:<5} {name:<26}"
            if figures is None:
                state = "off" if result["mode"] in ISOLATED_MODES and "clocks" in result else "-"
                lines.append(f"{start} {state:>5}")
                continue
            lines.append(f"{start} {figures['sinks']:>5} {number(figures['min'])} {number(figures['mean'])} "
                         f"{number(figures['max'])} {number(figures['skew'])}")
    return "\n".join(lines)


def partition_table(results):
    lines = [f"{'':<16} {'partition clock pin':>26}   {'inside the partition':>53}   "
             f"{'from the clk port':>62}",
             f"{'mode':<9} {'corner':<6} {'view':>8} {'flat':>8} {'slew':>8}   {'balanced':>8} {'view min':>8} {'max':>8} "
             f"{'flat min':>8} {'mean':>8} {'max':>8}   {'view min':>8} {'max':>8} {'flat min':>8} "
             f"{'mean':>8} {'max':>8} {'diff min':>8} {'max':>8}"]
    for result in results:
        figures = result.get("clocks", {}).get("partition")
        start = f"{result['mode']:<9} {result['corner']:<6}"
        if figures is None:
            lines.append(f"{start} {'off' if result['mode'] in ISOLATED_MODES else '-':>8}")
            continue
        values = [number(figures[name]) for name in COMPARISON]
        lines.append(f"{start} {' '.join(values[:3])}   {' '.join(values[3:9])}   {' '.join(values[9:])}")
    return "\n".join(lines)


def memory_table(results):
    lines = [f"{'corner':<6} {'check':<6} {'slack':>8}   {'endpoint':<30} clear arc"]
    for result in results:
        memory = result.get("memory")
        if memory is None:
            continue
        for check, _ in CHECKS:
            figures = memory.get(check)
            if figures is None:
                lines.append(f"{result['corner']:<6} {check:<6} {'-':>8}")
                continue
            lines.append(f"{result['corner']:<6} {check:<6} {number(figures[0])}   {figures[1]:<30} "
                         f"{memory.get(f'{check}_arc') or '-'}")
    return "\n".join(lines)


def write_tables(results, out):
    with open(out / "clock_trees.csv", "w", newline="") as output:
        writer = csv.writer(output)
        writer.writerow(["mode", "corner", "clock", "tree", "sinks", "min_ns", "mean_ns", "max_ns", "skew_ns"])
        for result in results:
            trees = result.get("clocks", {}).get("trees", {})
            for key, clock, name in TREES:
                figures = trees.get(key)
                if figures is None:
                    writer.writerow([result["mode"], result["corner"], clock, name,
                                     "off" if result["mode"] in ISOLATED_MODES else "", "", "", "", ""])
                    continue
                writer.writerow([result["mode"], result["corner"], clock, name, figures["sinks"]]
                                + [f"{figures[field]:.4f}" for field in ("min", "mean", "max", "skew")])
    with open(out / "partition_clock.csv", "w", newline="") as output:
        writer = csv.writer(output)
        writer.writerow(["mode", "corner"] + [f"{name}_ns" for name in COMPARISON])
        for result in results:
            figures = result.get("clocks", {}).get("partition")
            if figures is None:
                writer.writerow([result["mode"], result["corner"]]
                                + ["off" if result["mode"] in ISOLATED_MODES else ""] * len(COMPARISON))
                continue
            writer.writerow([result["mode"], result["corner"]]
                            + ["" if figures[name] is None else f"{figures[name]:.4f}" for name in COMPARISON])


def main():
    parser = argparse.ArgumentParser(description="Flat timing of both levels in every mode and corner")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--cal-netlist", required=True)
    parser.add_argument("--top-def", help="routed top level, to extract from")
    parser.add_argument("--cal-def", help="routed partition, to extract from")
    parser.add_argument("--cal-lef", help="partition abstract that the top was routed with")
    parser.add_argument("--top-spef", help="top SPEF by corner, {corner} or {kit_corner} standing for its name")
    parser.add_argument("--cal-spef", help="partition SPEF by corner, named as for --top-spef")
    parser.add_argument("--cal-views", help="folder of the partition's timing views that the top was timed "
                                            "with; default that of --cal-lef")
    parser.add_argument("--sdc", default="constraints/orc_top.sdc")
    parser.add_argument("--modes", nargs="+", default=list(MODES))
    parser.add_argument("--out", default="build/flat_timing")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    out = (ROOT / args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    try:
        need(ROOT / args.sdc, "SDC")
        copied = snapshot(args, out)
        netlists = {level: copied[(level, "netlist")] for level in LEVELS}
        connections = {level: Netlist(path) for level, path in netlists.items()}
        spefs = parasitics(args, copied, out, args.threads)
        views = copied[("orc_cal", "views")]
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
            jobs = [pool.submit(time_one, mode, corner, netlists, connections, spefs, views, args, out)
                    for mode in args.modes for corner in CORNERS]
            results = [job.result() for job in jobs]
    except Failure as failure:
        print(f"flat timing: {failure}")
        print("FLAT TIMING FAIL")
        return 1

    write_tables(results, out)
    report = (f"Worst slack in ns, flat over both levels. In and out are the paths through the\n"
              f"partition's input and output pins.\n\n{table(results)}\n\n"
              f"Worst path through the partition's pins, by its endpoint\n\n{crossings(results)}\n\n"
              f"Clock insertion delay in ns from the clk or pclk port, behind the SDC's driving cell,\n"
              f"to the register and SRAM clock pins, rising edge, without on-chip derates\n\n"
              f"{tree_table(results)}\n\n"
              f"Partition clock latency in ns. The view is the top timed with the partition's\n"
              f"abstract (pin arrival, then the clock tree path tables at the pin's slew), flat\n"
              f"is both netlists with both SPEFs, and diff is flat less view. Balanced is the\n"
              f"top's own mean arrival less the pin's arrival in the view.\n\n{partition_table(results)}\n\n"
              f"Memory reset assertion in {MEMORY_MODE}, with preset and clear arcs timed: worst slack in ns\n"
              f"from the held flop of u_core_rst_sync through a RESET_B or SET_B pin to the\n"
              f"always-on SRAMs' input pins, and the flop whose arc the worst path takes\n\n"
              f"{memory_table(results)}")
    failed = any(result["faults"] for result in results)
    verdict = "FLAT TIMING FAIL" if failed else "FLAT TIMING PASS"
    (out / "summary.txt").write_text(f"{report}\n{verdict}\n")
    print(report)
    print(verdict)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
