#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# handoff.py
# Hand-off folder of both routed levels with its manifest
# -----------------------------------------------------------------------------

import argparse
import hashlib
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "tests" / "scan"))

import chains  # noqa: E402

LEVELS = ("orc_top", "orc_cal")
CORNERS = ("slow", "typ", "fast")
TIMING_CORNERS = ("slow", "fast")
MODES = {"orc_top": ("func_cal", "func_iso", "shift", "capture"),
         "orc_cal": ("func", "shift", "capture")}
POWER_STATES = {"func_cal": "partition on", "func_iso": "partition off"}
ECO_TARGETS = {"orc_top": "eco-top", "orc_cal": "eco-cal"}
TOP_TARGET = None
PLACE_TARGETS = {"orc_top": "place-top (flow/orc_top/place.tcl)", "orc_cal": "place-cal (flow/orc_cal/place.tcl)"}
TIMING_REPORTS = ("summary.rpt", "groups.rpt", "violators.rpt", "endpoints.rpt", "setup_paths.rpt",
                  "hold_paths.rpt", "electrical.rpt", "check_setup.rpt", "annotation.rpt")

# In function mode the power controls reach only their registers in u_iso,
# which give each its setup and hold arcs, and no output has an arc from
# one. A view written in func_iso has no arc from pmu_cal_iso at all.
POWER_PORTS = ("pmu_cal_iso", "pmu_cal_rst_n", "pmu_cal_ack")

# Copies of the hand-off's own layouts and SPEF, and compiler objects, are
# left out of the report folders that are copied whole.
LEFT_OUT_FOLDERS = {"inputs", "obj"}
LEFT_OUT_SUFFIXES = {".spef", ".def", ".odb", ".o", ".a", ".gch", ".d"}

VERDICT = re.compile(r"^[A-Z][A-Z ]* (?:PASS|FAIL|NOT COMPLETE)\b.*$", re.M)


class Failure(Exception):
    pass


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

class Inputs:
    """Every input file by name, each missing one listed before any copy."""

    def __init__(self):
        self.missing = []

    def file(self, path, what):
        if not Path(path).is_file():
            self.missing.append(f"{what}: {path}")
        return Path(path)

    def folder(self, path, what, required=()):
        path = Path(path)
        if not path.is_dir():
            self.missing.append(f"{what}: {path}")
            return path
        for name in required:
            self.file(path / name, f"{what}, {name}")
        return path

    def require(self):
        if self.missing:
            raise Failure("missing inputs:\n  " + "\n  ".join(self.missing))


def gather(args):
    inputs = Inputs()
    found = {"eco": {}, "spef": {}, "timing": {}}
    eco_folders = {"orc_top": args.top_eco, "orc_cal": args.cal_eco}
    spef_patterns = {"orc_top": args.top_spef, "orc_cal": args.cal_spef}
    for level in LEVELS:
        for kind in ("gds", "v", "def"):
            found["eco"][(level, kind)] = inputs.file(Path(eco_folders[level]) / f"final.{kind}",
                                                      f"{level} final {kind}")
        found["eco"][(level, "spares")] = inputs.file(Path(eco_folders[level]) / "spare_map.tsv",
                                                      f"{level} spare map")
        for corner in CORNERS:
            found["spef"][(level, corner)] = inputs.file(spef_patterns[level].format(corner=corner),
                                                         f"{level} SPEF at {corner}")
        for mode in MODES[level]:
            for corner in TIMING_CORNERS:
                folder = Path(args.timing) / level / mode / corner
                inputs.folder(folder, f"{level} timing in {mode} at {corner}",
                              TIMING_REPORTS + (f"{level}_{mode}_{corner}.sdc",))
                found["timing"][(level, mode, corner)] = folder

    views = Path(args.views)
    found["lef"] = inputs.file(views / "orc_top.lef", "orc_top LEF")
    found["lib"] = {corner: inputs.file(views / f"orc_top_{corner}.lib", f"orc_top Liberty at {corner}")
                    for corner in CORNERS}
    found["sdc"] = sorted(Path(args.constraints).glob("*.sdc"))
    for name in ("orc_top.sdc", "orc_cal.sdc"):
        inputs.file(Path(args.constraints) / name, "source constraints")
    found["upf"] = sorted(Path(args.upf).glob("*.upf"))
    if not found["upf"]:
        inputs.missing.append(f"UPF: no *.upf in {args.upf}")

    found["flat"] = inputs.folder(args.flat_timing, "flat timing", ("summary.txt",))
    found["ir"] = inputs.folder(args.ir, "IR on the partition-on state", ("summary.txt",))
    if args.ir_off:
        found["ir_off"] = inputs.folder(args.ir_off, "IR on the partition-off state", ("summary.txt",))
    found["iso"] = inputs.folder(args.iso, "isolation simulation",
                                 ("orc_iso_tb.log", "orc_iso_probes.sv", "files.f"))
    if args.masks:
        found["masks"] = [inputs.file(Path(args.masks) / name, "mask list") for name in ("mask_list.tsv", "mask_list.txt")]
    found["chains"] = {"orc_top": inputs.file(args.top_chains, "orc_top scan chain report"),
                       "orc_cal": inputs.file(args.cal_chains, "orc_cal scan chain report")}
    inputs.require()
    return found


# -----------------------------------------------------------------------------
# Checks on the inputs
# -----------------------------------------------------------------------------

def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def verdict(path, what):
    lines = VERDICT.findall(Path(path).read_text(errors="replace"))
    if not lines:
        raise Failure(f"{what}: no verdict line in {path}")
    return lines[-1].strip()


# A report folder that keeps copies of its inputs must have been run on the
# hand-off's own netlists and layouts.
def same_layout(folder, finals, what):
    copies = [path for path in (Path(folder) / "inputs").glob("*") if path.suffix in (".v", ".def")]
    if not copies:
        raise Failure(f"{what}: {folder}/inputs holds no netlist or DEF, so the layout it ran on is unknown")
    hashes = {digest(path): path for path in finals}
    for copy in copies:
        if digest(copy) not in hashes:
            raise Failure(f"{what}: {copy} matches none of the final netlists and DEFs")
    return len(copies)


def iso_netlist(folder, final_top):
    sources = Path(folder, "files.f").read_text().split()
    if Path(final_top).resolve() not in [(ROOT / source).resolve() for source in sources]:
        shown = ", ".join(source for source in sources if source.endswith(".v") and not Path(source).is_absolute())
        raise Failure(f"isolation simulation ran on {shown}, not on {final_top}")


def liberty_arcs(path):
    text = Path(path).read_text()
    pins = [(match.start(), match.group(1)) for match in re.finditer(r'^\s*pin\("([^"]+)"\)', text, re.M)]
    arcs = {}
    for index, (start, pin) in enumerate(pins):
        end = pins[index + 1][0] if index + 1 < len(pins) else len(text)
        for block in re.split(r"\btiming\s*\(\s*\)", text[start:end])[1:]:
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', block)
            kind = re.search(r"timing_type\s*:\s*(\w+)", block)
            if related and kind:
                arcs.setdefault(pin, set()).add((related.group(1), kind.group(1)))
    faults = []
    for power in POWER_PORTS:
        for kind in ("setup_rising", "hold_rising"):
            if ("clk", kind) not in arcs.get(power, set()):
                faults.append(f"{power} has no {kind} arc to clk")
    for pin, found in sorted(arcs.items()):
        for related, kind in sorted(found):
            if related in POWER_PORTS and kind not in ("setup_rising", "hold_rising"):
                faults.append(f"{pin} has a {kind} arc from {related}")
    if faults:
        raise Failure(f"{path}: " + "; ".join(faults))
    return sum(len(found) for found in arcs.values())


def merged_gds(top, partition):
    import klayout.db as db

    shapes = {}
    for path in (top, partition):
        layout = db.Layout()
        layout.read(str(path))
        cell = layout.cell("orc_cal")
        if cell is None or cell.is_empty():
            raise Failure(f"{path} holds no orc_cal layout")
        shapes[path] = (str(cell.bbox()), cell.child_instances())
        if path == top and [cell.name for cell in layout.top_cells()] != ["orc_top"]:
            raise Failure(f"{path} has top cells other than orc_top")
    if shapes[top] != shapes[partition]:
        raise Failure(f"orc_cal in {top} ({shapes[top]}) differs from {partition} ({shapes[partition]})")
    return shapes[top][1]


def scan_table(top_netlist, cal_netlist, reports, spare_maps):
    spares = {}
    for level, path in spare_maps.items():
        spares[level] = chains.read_spare_flops(path)
        if spares[level] is None:
            raise Failure(f"scan chains: {level} spare map {path} unreadable")
    cells = {}
    for path in chains.check_clamps.default_liberty():
        if not Path(path).is_file():
            raise Failure(f"scan chains: missing cell view {path}")
        chains.check_clamps.read_liberty(path, cells)
    ports = chains.check_clamps.partition_ports(ROOT / "rtl" / "orc_cal.sv")
    boxes = {"orc_cal": {re.sub(r"\[\d+\]$", "", port): direction for port, direction in ports.items()}}
    top = chains.Level("orc_top", top_netlist, cells, boxes, spares["orc_top"])
    partition = chains.Level("orc_cal", cal_netlist, cells, {}, spares["orc_cal"])

    found = [chains.Chain(index) for index in range(chains.CHAINS)]
    chains.trace_top(top, found)
    chains.trace_partition(top, partition, found)
    chains.compare_report(found, chains.read_report(reports["orc_top"]), 0, chains.TOP_CHAINS, "orc_top")
    chains.compare_report(found, chains.read_report(reports["orc_cal"]), chains.TOP_CHAINS,
                          chains.PARTITION_CHAINS, "orc_cal")
    faults = [f"chain {chain.index}: {fault}" for chain in found for fault in chain.faults]
    if faults:
        raise Failure("scan chains of the final netlists:\n  " + "\n  ".join(faults[:20]))

    rows = ["chain\tlevel\tclock\tflops\tfirst\tlast\tscan_in\tscan_out\tpartition_in\tpartition_out"]
    for chain in found:
        inside = chain.index >= chains.TOP_CHAINS
        part = chain.index - chains.TOP_CHAINS
        rows.append("\t".join([
            str(chain.index), "orc_cal" if inside else "orc_top", chain.clock, str(chain.length),
            chain.first, chain.last, f"scan_in[{chain.index}]", f"scan_out[{chain.index}]",
            f"u_cal/scan_in[{part}]" if inside else "-", f"u_cal/scan_out[{part}]" if inside else "-"]))
    return "\n".join(rows) + "\n"


def timing_figures(folder):
    text = (folder / "summary.rpt").read_text()
    figures = {}
    for key, pattern in (("setup", r"^worst slack max (\S+)"), ("setup_tns", r"^tns max (\S+)"),
                         ("hold", r"^worst slack min (\S+)"), ("hold_tns", r"^tns min (\S+)")):
        match = re.search(pattern, text, re.M)
        if match is None:
            raise Failure(f"{folder}/summary.rpt has no line '{pattern[1:-5]}'")
        figures[key] = float(match.group(1))
    return figures


# -----------------------------------------------------------------------------
# Folder
# -----------------------------------------------------------------------------

class Folder:
    def __init__(self, path):
        self.path = Path(path)
        self.rows = []
        self.left_out = []

    def add(self, source, name, stage):
        target = self.path / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, target)
        self.rows.append((name, stage, str(source)))

    def write(self, name, text, stage):
        target = self.path / name
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(text)
        self.rows.append((name, stage, "-"))

    def add_tree(self, source, name, stage):
        source = Path(source)
        for path in sorted(source.rglob("*")):
            if not path.is_file():
                continue
            relative = path.relative_to(source)
            if LEFT_OUT_FOLDERS & set(relative.parts[:-1]) or path.suffix in LEFT_OUT_SUFFIXES:
                self.left_out.append(path)
                continue
            self.add(path, f"{name}/{relative}", stage)


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], cwd=ROOT, capture_output=True, text=True)
    if head.returncode != 0:
        raise Failure(f"git rev-parse HEAD: {head.stderr.strip()}")
    changes = subprocess.run(["git", "status", "--porcelain"], cwd=ROOT, capture_output=True, text=True)
    if changes.returncode != 0:
        raise Failure(f"git status: {changes.stderr.strip()}")
    return head.stdout.strip() + ("-dirty" if changes.stdout.strip() else "")


def manifest(folder, revision):
    lines = ["file\tbytes\tsha256\tcommit\tmade_by\tsource"]
    for name, stage, source in sorted(folder.rows):
        path = folder.path / name
        lines.append(f"{name}\t{path.stat().st_size}\t{digest(path)}\t{revision}\t{stage}\t{source}")
    (folder.path / "MANIFEST.tsv").write_text("\n".join(lines) + "\n")
    return len(lines) - 1


# -----------------------------------------------------------------------------
# Assembly
# -----------------------------------------------------------------------------

class Steps:
    def __init__(self):
        self.times = []

    def run(self, name, action, *args):
        start = time.monotonic()
        result = action(*args)
        self.times.append((name, time.monotonic() - start))
        print(f"handoff: {name} {self.times[-1][1]:.1f} s")
        return result


def spef_stage(level, path):
    return level_target(level) if re.fullmatch(r"final_(slow|typ|fast)\.spef", Path(path).name) else "extraction outside the eco stage"


def assemble(args, found, folder):
    # Layouts and netlists
    for level in LEVELS:
        folder.add(found["eco"][(level, "gds")], f"gds/{level}.gds", level_target(level))
        folder.add(found["eco"][(level, "v")], f"netlist/{level}.v", level_target(level))
        folder.add(found["eco"][(level, "spares")], f"spares/{level}_spare_map.tsv", level_target(level))
    flat = Path(found["eco"][("orc_cal", "v")]).read_text() + "\n" + Path(found["eco"][("orc_top", "v")]).read_text()
    folder.write("netlist/orc_top_flat.v", flat, "handoff")

    # Views of the top
    folder.add(found["lef"], "lef/orc_top.lef", "handoff (flow/orc_top/handoff.tcl)")
    for corner in CORNERS:
        folder.add(found["lib"][corner], f"lib/orc_top_{corner}.lib", "handoff (flow/orc_top/handoff.tcl)")

    # Parasitics: slow is maximum RC, fast minimum
    for (level, corner), path in found["spef"].items():
        folder.add(path, f"spef/{level}_{corner}.spef", spef_stage(level, path))

    # Constraints and power intent
    for path in found["sdc"]:
        folder.add(path, f"sdc/source/{path.name}", "source")
    for (level, mode, corner), path in found["timing"].items():
        folder.add(path / f"{level}_{mode}_{corner}.sdc", f"sdc/{level}_{mode}_{corner}.sdc",
                   "handoff (flow/lib/handoff_timing.tcl)")
    for path in found["upf"]:
        folder.add(path, f"upf/{path.name}", "source")

    # Reports
    for (level, mode, corner), path in found["timing"].items():
        for report in TIMING_REPORTS:
            folder.add(path / report, f"timing/{level}/{mode}/{corner}/{report}",
                       "handoff (flow/lib/handoff_timing.tcl)")
    folder.add_tree(found["flat"], "timing/flat", "flat-timing")
    folder.add_tree(found["ir"], "ir/on", "ir-scaled")
    if "ir_off" in found:
        folder.add_tree(found["ir_off"], "ir/off", "ir-iso")
    for name in ("orc_iso_tb.log", "orc_iso_probes.sv"):
        folder.add(found["iso"] / name, f"iso/{name}", "iso-sim")
    for level in LEVELS:
        stage = args.top_target if level == "orc_top" and args.top_target else PLACE_TARGETS[level]
        folder.add(found["chains"][level], f"scan/{level}_scan_chains.rpt", stage)
    for path in found.get("masks", []):
        folder.add(path, f"masks/{path.name}", "r13-masks")


def summary(figures, verdicts, checks, steps, folder):
    lines = ["Timing of each level from the routed databases with the hand-off SPEF, in ns", "",
             f"{'level':<8} {'mode':<9} {'corner':<6} {'setup':>8} {'tns':>8} {'hold':>8} {'tns':>8}   state"]
    for (level, mode, corner), figure in figures.items():
        lines.append(f"{level:<8} {mode:<9} {corner:<6} {figure['setup']:8.4f} {figure['setup_tns']:8.4f} "
                     f"{figure['hold']:8.4f} {figure['hold_tns']:8.4f}   {POWER_STATES.get(mode, '')}".rstrip())
    lines += ["", "Verdicts of the copied reports", ""]
    lines += [f"{what:<28} {line}" for what, line in verdicts]
    lines += ["", "Checks made while assembling", ""]
    lines += [f"{what:<28} {result}" for what, result in checks]
    if folder.left_out:
        lines += ["", f"Left out of the copied report folders: {len(folder.left_out)} files in "
                  f"{' or '.join(sorted(LEFT_OUT_FOLDERS))} folders or ending in {' '.join(sorted(LEFT_OUT_SUFFIXES))}"]
    lines += ["", "Steps", ""]
    lines += [f"{name:<28} {seconds:7.1f} s" for name, seconds in steps.times]
    return "\n".join(lines) + "\n"


def level_target(level):
    return TOP_TARGET if level == "orc_top" and TOP_TARGET else ECO_TARGETS[level]


def main():
    parser = argparse.ArgumentParser(description="Hand-off folder of both routed levels with its manifest")
    parser.add_argument("--top-eco", default="build/orc_top/eco", help="folder of the top's final databases")
    parser.add_argument("--cal-eco", default="build/orc_cal/eco", help="folder of the partition's final databases")
    parser.add_argument("--top-spef", default="build/orc_top/eco/final_{corner}.spef",
                        help="top SPEF, {corner} standing for slow, typ or fast")
    parser.add_argument("--cal-spef", default="build/orc_cal/eco/final_{corner}.spef")
    parser.add_argument("--views", default="build/orc_top/handoff", help="folder of the top's LEF and Liberty")
    parser.add_argument("--timing", required=True, help="timing reports by LEVEL/MODE/CORNER")
    parser.add_argument("--flat-timing", default="build/flat_timing")
    parser.add_argument("--ir", default="build/ir_scaled", help="IR reports with the partition on")
    parser.add_argument("--ir-off", help="IR reports with the partition off")
    parser.add_argument("--iso", default="build/iso", help="isolation simulation of the final netlist")
    parser.add_argument("--top-chains", default="build/orc_top/reports/scan_chains.rpt")
    parser.add_argument("--cal-chains", default="build/orc_cal/reports/scan_chains.rpt")
    parser.add_argument("--top-target", help="target of a metal change that wrote the top's final files and chains")
    parser.add_argument("--masks", help="folder of a metal change's mask list, which lists the masks it needs")
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--upf", default="upf")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    global TOP_TARGET
    TOP_TARGET = args.top_target

    out = Path(args.out)
    steps = Steps()
    try:
        # Only a former hand-off is emptied, never another folder named by mistake
        if out.exists() and any(out.iterdir()) and not (out / "MANIFEST.tsv").is_file():
            raise Failure(f"{out} is not empty and holds no MANIFEST.tsv")
        found = steps.run("inputs", gather, args)
        finals = [found["eco"][(level, kind)] for level in LEVELS for kind in ("v", "def")]

        checks = []
        copies = steps.run("flat timing layout", same_layout, found["flat"], finals, "flat timing")
        checks.append(("flat timing layout", f"{copies} input copies match the final netlists and DEFs"))
        copies = steps.run("IR layout", same_layout, found["ir"], finals, "IR, partition on")
        checks.append(("IR layout, partition on", f"{copies} input copies match the final netlists and DEFs"))
        if "ir_off" in found:
            copies = steps.run("IR layout, off", same_layout, found["ir_off"], finals, "IR, partition off")
            checks.append(("IR layout, partition off", f"{copies} input copies match"))
        steps.run("isolation netlist", iso_netlist, found["iso"], found["eco"][("orc_top", "v")])
        checks.append(("isolation netlist", f"{found['eco'][('orc_top', 'v')]}"))
        for corner in CORNERS:
            arcs = steps.run(f"Liberty arcs {corner}", liberty_arcs, found["lib"][corner])
            checks.append((f"Liberty arcs at {corner}", f"{arcs} related-pin arcs, setup and hold to clk from "
                                                         f"{', '.join(POWER_PORTS)}, no other arc from them"))
        instances = steps.run("merged GDS", merged_gds, found["eco"][("orc_top", "gds")],
                              found["eco"][("orc_cal", "gds")])
        checks.append(("merged GDS", f"orc_cal inside orc_top equals the partition's GDS ({instances} instances)"))
        table = steps.run("scan chains", scan_table, found["eco"][("orc_top", "v")], found["eco"][("orc_cal", "v")],
                          found["chains"], {level: found["eco"][(level, "spares")] for level in LEVELS})
        checks.append(("scan chains", "16 chains traced through the final netlists agree with both reports"))

        figures = {key: timing_figures(path) for key, path in found["timing"].items()}
        verdicts = [("flat timing", verdict(found["flat"] / "summary.txt", "flat timing")),
                    ("IR, partition on", verdict(found["ir"] / "summary.txt", "IR, partition on")),
                    ("IR, partition off", verdict(found["ir_off"] / "summary.txt", "IR, partition off")
                     if "ir_off" in found else "not supplied (--ir-off)"),
                    ("isolation simulation", verdict(found["iso"] / "orc_iso_tb.log", "isolation simulation"))]

        if out.exists():
            shutil.rmtree(out)
        folder = Folder(out)
        steps.run("copy", assemble, args, found, folder)
        folder.write("scan/scan_chains.tsv", table, "handoff")
        revision = commit()
        folder.write("summary.txt", summary(figures, verdicts, checks, steps, folder), "handoff")
        count = steps.run("manifest", manifest, folder, revision)
    except Failure as failure:
        print(f"handoff: {failure}")
        print("HANDOFF FAIL")
        return 1

    print((out / "summary.txt").read_text())
    print(f"handoff: {count} files in {out}, commit {revision}")
    if "ir_off" not in found:
        print("handoff: no IR reports of the partition-off state (--ir-off)")
        print("HANDOFF INCOMPLETE")
        return 1
    print("HANDOFF DONE")
    return 0


if __name__ == "__main__":
    sys.exit(main())
