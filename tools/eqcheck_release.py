#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eqcheck_release.py
# Proves each changed RTL module against the released RTL
# -----------------------------------------------------------------------------

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

UNIT_PATTERN = re.compile(r"^\s*(module|package)\s+(\w+)(.*?)^\s*end\1\b", re.S | re.M)
TEST_ENABLES = ["scan_en"]
FREE_VALUE_KINDS = {"x", "undriven", "full_case", "parallel_case"}

# Job keys of each claim, strictest first
CLAIMS = {
    "paired": ["registers: paired"],
    "paired, complement": ["registers: paired", "polarity: either", "controls: plain"],
    "free": ["mode: replace"],
    "paired, clears held": ["registers: paired", "race: hold"],
    "free, clears held": ["mode: strict", "registers: free", "race: hold"],
    "free from reset": ["mode: reset", "reset: {rst_n: 0}", "reset_cycles: 2", "registers: free", "race: hold"],
}
LADDER = [("paired", "paired"), ("complement", "paired, complement"), ("free", "free"),
          ("race", "paired, clears held"), ("held", "free, clears held"), ("reset", "free from reset")]
HARDENED_BLOCKS = ["orc_cal"]


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--source-list", default="rtl/files.f", type=Path)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--synth-script", default="tools/synth_module.tcl", type=Path)
    parser.add_argument("--open", default="tools/equiv_release_open.txt", type=Path)
    parser.add_argument("--folder", required=True, type=Path)
    parser.add_argument("--table", type=Path)
    parser.add_argument("--patch", type=Path)
    parser.add_argument("--expect", choices=["pass", "difference"], default="pass")
    parser.add_argument("--synth", default="gatesyn")
    parser.add_argument("--equiv", default="eqcheck")
    parser.add_argument("--wall", type=int, default=3600)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--only", nargs="+", default=[])
    return parser.parse_args()


def run(command, log, cwd=None, timeout=None):
    """Runs a command with its output in log; returns the exit code, or None on a time-out."""
    with open(log, "w") as output:
        try:
            return subprocess.run(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT,
                                  stdin=subprocess.DEVNULL, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return None


def source_files(text):
    files = []
    for line in text.splitlines():
        line = re.sub(r"//.*", "", line).strip()
        if line and not line.startswith("#"):
            files.append(line)
    return files


def units_of(files, read):
    """Modules and packages by name, each with its kind, text and file."""
    units = {}
    for name in files:
        for match in UNIT_PATTERN.finditer(read(name)):
            units[match.group(2)] = (match.group(1), match.group(0), name)
    return units


def git_show(base, path):
    result = subprocess.run(["git", "show", f"{base}:{path}"], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"eqcheck_release: git show {base}:{path} failed: {result.stderr.strip()}")
    return result.stdout


def changed_modules(base_units, new_units):
    """Modules whose text differs, with those that import a changed package."""
    changed = {}
    packages = [name for name, (kind, text, _) in new_units.items()
                if kind == "package" and base_units.get(name, (None, None))[1] != text]
    for name, (kind, text, _) in new_units.items():
        if kind != "module":
            continue
        if name not in base_units:
            changed[name] = "new module"
        elif base_units[name][1] != text:
            changed[name] = "text differs"
        else:
            used = [package for package in packages if re.search(rf"\b{package}::", text)]
            if used:
                changed[name] = "package " + " ".join(used) + " differs"
    return changed


def open_list(path):
    """Modules listed as changing on purpose, and ports added on purpose, each with its reason.

    A module's line holds its name and the reason. A port's line holds
    MODULE.PORT, what the proof does with it (low: an input held at 0, reset:
    an input driven by the module's rst_n, unread: an output left out) and
    the reason.
    """
    modules, ports = {}, {}
    if not path.exists():
        return modules, ports
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split(None, 1)
        if len(words) < 2:
            sys.exit(f"eqcheck_release: {path}:{number}: {words[0]} has no reason")
        if "." not in words[0]:
            modules[words[0]] = words[1]
            continue
        module, port = words[0].split(".", 1)
        treatment = words[1].split(None, 1)
        if treatment[0] not in ("low", "reset", "unread") or len(treatment) < 2:
            sys.exit(f"eqcheck_release: {path}:{number}: {words[0]} needs low, reset or unread and a reason")
        ports.setdefault(module, {})[port] = (treatment[0], treatment[1])
    return modules, ports


def module_ports(synth, module, sources, folder):
    """Ports of a module and their directions, read by the synthesis tool."""
    output = folder / "ports.json"
    log = folder / "ports.log"
    if run([synth, "ports", "--top", module, "-o", str(output), *sources], log) != 0:
        return None
    ports = json.loads(output.read_text())["modules"][module]["ports"]
    return {name: port["direction"] for name, port in ports.items()}


def tied_low(text, module, port, value="1'b0"):
    """The netlist with one input taken off the module's ports and driven low, or by another input."""
    header = re.search(rf"module\s+{re.escape(module)}\s*\((.*?)\);", text, re.S)
    if not header:
        return None
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports or value != "1'b0" and value not in ports:
        return None
    kept = ", ".join(name for name in ports if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(rf"^(\s*)input\s+{re.escape(port)}\s*;", rf"\1wire {port};\n\1assign {port} = {value};",
                          text, count=1, flags=re.M)
    return text if count == 1 else None


def unread(text, module, port):
    """The netlist with one output taken off the module's ports and kept as a wire."""
    header = re.search(rf"module\s+{re.escape(module)}\s*\((.*?)\);", text, re.S)
    if not header:
        return None
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        return None
    kept = ", ".join(name for name in ports if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(rf"^(\s*)output(\s+\[[^\]]*\])?\s+{re.escape(port)}\s*;", rf"\1wire\2 {port};",
                          text, count=1, flags=re.M)
    return text if count == 1 else None


def box_ports(text):
    """Ports of each black box in a boxes file."""
    return {match.group(1): {name.strip() for name in match.group(2).split(",")}
            for match in re.finditer(r"^\s*module\s+(\w+)\s*\((.*?)\);", text, re.S | re.M)}


def unhooked(text, box, pins, nets):
    """The netlist with pins taken off every instance of a box, and their count; None where a pin stays."""
    count = 0
    left = False

    def strip(match):
        nonlocal count, left
        connections = re.findall(r"\.\w+\s*\([^()]*\)", match.group(2))
        if re.sub(r"[\s,]", "", re.sub(r"\.\w+\s*\([^()]*\)", "", match.group(2))):
            left = True
        kept = []
        for connection in connections:
            pin, net = re.fullmatch(r"\.(\w+)\s*\(\s*(.*?)\s*\)", connection, re.S).groups()
            if pin in pins and (nets is None or net.lstrip("\\") in nets):
                count += 1
                continue
            left |= pin in pins
            kept.append(connection)
        return match.group(1) + "\n    " + ",\n    ".join(kept) + "\n  " + match.group(3)

    text = re.sub(rf"(^\s*{re.escape(box)}\s+[\\\w.\[\]$]+\s*\()(.*?)(\);)", strip, text, flags=re.S | re.M)
    return text, None if left else count


def race_in_trace(path):
    """Whether a trace of a difference has a clock edge at which a clear or preset ends."""
    if not path.exists():
        return False
    code = None
    for line in path.read_text().splitlines():
        words = line.split()
        if code is None and len(words) >= 5 and words[0] == "$var" and words[4] == "$race":
            code = words[3]
        elif code is not None and line.strip() == "1" + code:
            return True
    return False


def finding_kinds(path):
    if not path.exists():
        return set()
    return {line.split()[0] for line in path.read_text().splitlines() if line.strip() and not line.startswith("#")}


def write_job(folder, name, module, claim, liberty, clocks, constants, golden_x, wall, threads):
    libraries = ", ".join(f"'{os.path.realpath(path)}'" for path in liberty)
    lines = [
        "input_paths:",
        "  - ['in/golden.v', 'in/golden.v.boxes']",
        "  - ['in/candidate.v', 'in/golden.v.boxes']",
        f"verilog_design1_top: '{module}'",
        f"verilog_design2_top: '{module}'",
        f"liberty_files: [{libraries}]",
        "coarse_cells: true",
        "clock_gates: as_enables",
        *CLAIMS[claim],
        f"golden_x: {golden_x if claim == 'free' else 'free'}",
    ]
    if clocks:
        lines.append(f"clock: [{', '.join(repr(clock) for clock in clocks)}]")
    # Two clocks make eqcheck look for glitches across the crossing, which
    # the crossing check of sign-off judges instead.
    if len(clocks) > 1:
        lines.append("control_rule: off")
    if constants:
        lines.append("constants: {" + ", ".join(f"{constant}: 0" for constant in constants) + "}")
    lines += [
        "hints: ['in/stages']",
        f"budget_wall_s: {wall}",
        f"threads: {threads}",
        f"report_json: 'report_{name}.json'",
        f"log_file: 'eqcheck_{name}.log'",
        f"trace_vcd: 'trace_{name}.vcd'",
    ]
    (folder / f"job_{name}.yaml").write_text("\n".join(lines) + "\n")


def verdict_of(log):
    """The verdict, with the first differing output and suspect of a failed proof."""
    verdict, details = "no verdict in the log", []
    for line in log.read_text().splitlines():
        if "Verdict:" in line:
            verdict = line.split("Verdict:", 1)[1].strip()
        for mark in ("Found difference for PO:", "diagnosis: suspect:"):
            if mark in line and not any(detail.startswith(mark) for detail in details):
                details.append(mark + line.split(mark, 1)[1])
    return "; ".join([verdict] + details)


def prove(arguments, module, base_sources, new_sources, root, open_boxes, added, case=False, box_ports_added=None):
    """Returns the exit code of the proof, its claim and a note; None where it could not run."""
    folder = root / module
    if folder.exists():
        shutil.rmtree(folder)
    inputs = folder / "in"
    inputs.mkdir(parents=True)
    boxes = [block for block in HARDENED_BLOCKS + sorted(open_boxes) if block != module]

    # Golden from the released sources
    command = [arguments.synth, "ref", "--top", module]
    for path in arguments.liberty:
        command += ["--lib", path]
    for box in boxes:
        command += ["--blackbox", box]
    command += ["--findings", str(inputs / "golden.findings"), "-o", str(inputs / "golden.v"), *base_sources]
    if run(command, folder / "golden.log") != 0:
        return None, "", "golden reference failed (golden.log)"

    # Candidate synthesized alone
    source_list = folder / "sources.txt"
    source_list.write_text("\n".join(new_sources) + "\n")
    command = [arguments.synth, str(arguments.synth_script.resolve()), module, str(source_list),
               str(folder / "candidate_synth.v"), str(inputs / "stages"), " ".join(boxes)]
    if run(command, folder / "candidate.log") != 0:
        return None, "", "candidate synthesis failed (candidate.log)"
    shutil.copyfile(folder / "candidate_synth.v", inputs / "candidate.v")

    # Clocks and held test inputs
    golden_ports = module_ports(arguments.synth, module, base_sources, folder / "in")
    new_ports = module_ports(arguments.synth, module, new_sources, folder / "in")
    if golden_ports is None or new_ports is None:
        return None, "", "ports could not be read (ports.log)"
    golden_inputs = [name for name, direction in golden_ports.items() if direction == "input"]
    new_inputs = [name for name, direction in new_ports.items() if direction == "input"]
    clocks = sorted({name for name in golden_inputs + new_inputs if name.endswith("clk")})
    for stale in ("ports.json", "ports.log"):
        (inputs / stale).unlink(missing_ok=True)

    # A scan enable that the released module lacks is tied low in the
    # candidate, which holds it as the constant would.
    constants = []
    notes = []
    for name in TEST_ENABLES:
        if name in new_inputs and name in golden_inputs:
            constants.append(name)
        elif name in new_inputs:
            netlist = inputs / "candidate.v"
            text = tied_low(netlist.read_text(), module, name)
            if text is None:
                return None, "", f"{name} could not be tied low in the candidate"
            netlist.write_text(text)
            notes.append(f"{name} tied low in the candidate, no such port in the release")

    # A port added on purpose is held low, driven by rst_n, or left out where
    # it is an output, as the open list says
    for name, (treatment, _) in sorted(added.items()):
        if case and name not in new_ports:
            continue
        if name in golden_ports or name not in new_ports:
            return None, "", f"{name} is listed as added, but is no new port of the module"
        netlist = inputs / "candidate.v"
        if treatment == "low" and new_ports[name] == "input":
            text = tied_low(netlist.read_text(), module, name)
        elif treatment == "reset" and new_ports[name] == "input" and new_ports.get("rst_n") == "input":
            text = tied_low(netlist.read_text(), module, name, "rst_n")
        elif treatment == "unread" and new_ports[name] == "output":
            text = unread(netlist.read_text(), module, name)
        else:
            return None, "", f"{name} is an {new_ports[name]}, which the proof can't take as {treatment}"
        if text is None:
            return None, "", f"{name} could not be taken off the candidate's ports"
        netlist.write_text(text)
        shown = {"low": "tied low in", "reset": "driven by rst_n in", "unread": "left out of"}[treatment]
        notes.append(f"{name} {shown} the candidate, added on purpose")
    held_low = any(treatment == "low" and name in new_ports for name, (treatment, _) in added.items())

    # A changed box keeps the released ports. A test enable that it gained
    # is taken off its instances in the candidate, but only where the
    # module's own test enable, which the proof holds low, drives it.
    netlist = inputs / "candidate.v"
    released_boxes = box_ports((inputs / "golden.v.boxes").read_text())
    held = set(TEST_ENABLES) & set(new_inputs)
    for box in sorted(set(open_boxes) & set(released_boxes)):
        text = netlist.read_text()
        pins = set()
        for match in re.finditer(rf"^\s*{re.escape(box)}\s+[\\\w.\[\]$]+\s*\((.*?)\);", text, re.S | re.M):
            pins |= set(re.findall(r"\.(\w+)\s*\(", match.group(1)))
        added = sorted(pins - released_boxes[box])
        listed_pins = sorted(set(added) & set((box_ports_added or {}).get(box, {})))
        added = sorted(set(added) - set(listed_pins))
        if set(added) - set(TEST_ENABLES):
            return None, "", f"box {box} has pins that the release lacks: {' '.join(added)}"
        text, count = unhooked(text, box, added, held)
        if count is None:
            return None, "", f"box {box}: {' '.join(added)} is driven by other than a held test enable"

        # A port that the open list adds to a box's module is taken off its
        # instances, since the box is compared at its released pins alone
        taken = 0
        if listed_pins:
            text, taken = unhooked(text, box, listed_pins, None)
        netlist.write_text(text)
        notes.append(f"{box} boxed" + (f", {' '.join(added)} taken off {count} pins" if added else "")
                     + (f", {' '.join(listed_pins)} added on purpose and taken off {taken} pins" if listed_pins else ""))

    kinds = finding_kinds(inputs / "golden.findings") & FREE_VALUE_KINDS
    golden_x = "dont_care" if kinds else "free"

    # Proofs from the strictest claim down. The kit has no flip-flop with an
    # asynchronous set, so a register that resets to 1 holds its complement
    # and pairs only under polarity: either, which eqcheck takes only where
    # every clock and clear is plain. Where a clear passes the test-mode
    # reset bypass it is not, and the registers are left free, unless the
    # paired proof already found a differing trace.
    #
    # A gate that also opens while the reset is on (for the simulators)
    # loads its bank at a clock edge on which the clear ends, where the
    # released bank holds its reset value. Where the paired trace has such
    # an edge, the proof is run again under race: hold, and the recovery and
    # removal checks of timing answer for that edge. The gate's reset term
    # then still parts the enable pins from the release, so where the paired
    # proofs are left undecided, with or without race: hold, the registers
    # are freed.
    #
    # An input added on purpose and held low may still feed a register that
    # powers up set, such as a flag that only that input sets. Such a module
    # is proved last from two clock cycles of rst_n, if nothing before passed.
    results = {}
    for name, claim in LADDER:
        if name == "free" and not (results["complement"][0] == 3 and "controls-not-plain" in results["complement"][2]
                                   and results["paired"][0] == 2):
            continue
        if name == "race" and not (results["paired"][0] == 1 and race_in_trace(folder / "trace_paired.vcd")):
            continue
        if name == "held" and not ("race" in results and results["race"][0] == 2
                                   or results["paired"][0] == 2 and results.get("complement", (0,))[0] == 2):
            continue
        if name == "reset" and not (held_low and "rst_n" in new_inputs):
            continue
        write_job(folder, name, module, claim, arguments.liberty, clocks, constants, golden_x,
                  arguments.wall, arguments.threads)
        code = run([arguments.equiv, "--config", f"job_{name}.yaml"], folder / f"run_{name}.log", cwd=folder,
                   timeout=arguments.wall + 300)
        if code is None:
            return None, claim, "; ".join(notes + [f"{name} timed out"])
        results[name] = (code, claim, verdict_of(folder / f"run_{name}.log"))
        if code == 0 or code > 2 and name == "paired":
            break

    tried = ", ".join(f"{name} exit {result[0]}" for name, result in results.items())
    code, claim, verdict = list(results.values())[-1]
    if code not in (0, 1) and results["paired"][0] == 1 and "held" not in results:
        code, claim, verdict = results["paired"]
    return code, claim, "; ".join(notes + [tried, verdict])


def main():
    arguments = parse_arguments()
    root = Path(os.path.realpath(arguments.folder))
    root.mkdir(parents=True, exist_ok=True)
    table = arguments.table or root / "results.tsv"

    # Released sources, written out from the repository's history
    released = root / "released"
    if released.exists():
        shutil.rmtree(released)
    base_text = git_show(arguments.base, arguments.source_list.as_posix())
    (released / arguments.source_list).parent.mkdir(parents=True, exist_ok=True)
    (released / arguments.source_list).write_text(base_text)
    base_list = source_files(base_text)
    base_sources = []
    for name in base_list:
        path = released / name
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(git_show(arguments.base, name))
        base_sources.append(str(path))
    base_units = units_of(base_list, lambda name: (released / name).read_text())

    # A test case is a patch on the released sources, which stands in for the
    # working tree, so that it keeps its meaning while the RTL changes. It
    # may add a module, with its line in the patched source list.
    if arguments.patch:
        patched = root / "patched"
        if patched.exists():
            shutil.rmtree(patched)
        shutil.copytree(released, patched)
        if run(["patch", "-p1", "-d", str(patched), "-i", str(arguments.patch.resolve())], root / "patch.log") != 0:
            sys.exit(f"eqcheck_release: {arguments.patch} does not apply to {arguments.base} (patch.log)")
        new_list = source_files((patched / arguments.source_list).read_text())
        new_sources = [str(patched / name) for name in new_list]
        new_units = units_of(new_list, lambda name: (patched / name).read_text())
        # A case takes the ports that the open list adds, but no open module
        listed, added = {}, open_list(arguments.open)[1]
    else:
        new_list = source_files(arguments.source_list.read_text())
        new_sources = [os.path.realpath(name) for name in new_list]
        new_units = units_of(new_list, lambda name: Path(name).read_text())
        listed, added = open_list(arguments.open)

    changed = changed_modules(base_units, new_units)
    removed = sorted(name for name, unit in base_units.items() if unit[0] == "module" and name not in new_units)

    rows = []
    for module in sorted(changed):
        if arguments.only and module not in arguments.only:
            continue
        start = time.monotonic()
        if changed[module] == "new module":
            parents = [name for name in changed if name != module and re.search(
                rf"^\s*{module}\s+(#|\w)", new_units[name][1], re.M)]
            code, claim = None, ""
            proved = [name for name in parents if name not in listed]
            if proved:
                note = "no released module, proved inside " + " ".join(proved)
            elif parents:
                note = "no released module, held only by " + " ".join(parents) + ", listed open"
            else:
                note = "no released module and no changed module instantiates it"
        else:
            code, claim, note = prove(arguments, module, base_sources, new_sources, root,
                                      set(listed) & set(changed), added.get(module, {}), bool(arguments.patch),
                                      added)
        seconds = time.monotonic() - start

        # Only exit 0 passes, and a listed module is never passed
        if module in listed and code in (0, 1, 2):
            verdict = "OPEN"
            note = f"{listed[module]}; {note}"
        elif changed[module] == "new module" and "proved inside" in note:
            verdict = "NEW"
        elif changed[module] == "new module" and "listed open" in note:
            verdict = "OPEN"
        elif code == 0:
            verdict = "PASS"
        else:
            verdict = "FAIL"
        exit_code = "-" if code is None else str(code)
        rows.append((module, verdict, exit_code, claim or "-", f"{seconds:.0f}", changed[module], note))
        print(f"{module:24s} {verdict:5s} exit {exit_code:2s} {claim or '-':19s} {seconds:5.0f} s  {note}", flush=True)

    with open(table, "w") as output:
        output.write("module\tverdict\texit\tclaim\tseconds\tchange\tnote\n")
        for row in rows:
            output.write("\t".join(row) + "\n")

    print(f"eqcheck_release: {len(rows)} changed modules against {arguments.base}, table in {table}")
    for module in removed:
        print(f"eqcheck_release: {module} is no longer in the RTL")
    for module in sorted(set(listed) - set(changed)):
        print(f"eqcheck_release: {module} is listed open but has not changed")
    for module in sorted(set(added) - set(changed) if not arguments.patch else []):
        print(f"eqcheck_release: {module} has ports listed as added but has not changed")

    # A bad input passes its check only where each proof found a difference.
    # A new module has no proof of its own, only the one of its parent.
    if arguments.expect == "difference":
        proved = [row for row in rows if row[1] != "NEW"]
        if not proved or any(row[2] != "1" for row in proved):
            print("eqcheck_release: expected a difference (exit 1) in every changed module")
            sys.exit(1)
        print("eqcheck_release: every changed module differs, as expected")
    elif any(row[1] == "FAIL" for row in rows):
        sys.exit(1)


if __name__ == "__main__":
    main()
