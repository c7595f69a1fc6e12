#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# correlate.py
# Flow slack against sign-off's on its worst endpoints
# -----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = {"max": "slow_1p08V_125C", "min": "fast_1p32V_m40C"}
CHECKS = {"max": "setup", "min": "hold"}
SCENES = {"max": "slow", "min": "fast"}


def fail(message):
    sys.exit(f"correlate: {message}")


# Endpoint slacks of one sign-off timing run, worst first
def signoff_ends(signoff, mode, side, count):
    facts = signoff / "timing" / mode / CORNERS[side] / "sta.tsv"
    if not facts.is_file():
        fail(f"sign-off's timing facts {facts} do not exist")
    ends = []
    for line in facts.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "slack" and fields[1] == side and fields[2] == CHECKS[side]:
            try:
                ends.append((float(fields[4]), fields[5]))
            except (IndexError, ValueError):
                fail(f"unreadable line in {facts}: {line}")
    if len(ends) < count:
        fail(f"{facts} holds {len(ends)} {CHECKS[side]} ends, fewer than {count}")
    return sorted(ends)[:count]


# Flow slack of the listed ends: one corner a session as sign-off times them,
# or both corners in one session as the repair stages see them
def flow_slacks(args, listed, out, both):
    sessions = [("both", list(CORNERS))] if both else [(SCENES[side], [side]) for side in CORNERS]
    slacks = {}
    for corner, sides in sessions:
        endpoints = out / f"endpoints_{corner}.tsv"
        endpoints.write_text("".join(f"{side}\t{pin}\n" for side in sides for _, pin in listed[side]))
        report = out / f"flow_{corner}.tsv"
        report.unlink(missing_ok=True)
        env = dict(os.environ, STAGE="flow/lib/correlate.tcl", BUILD_DIR=args.build, LEVEL=args.level,
                   MODE=args.mode, ENDPOINTS=str(endpoints), REPORT=str(report))
        env.pop("BOTH_CORNERS", None)
        if both:
            env["BOTH_CORNERS"] = "1"
        else:
            env["CORNER"] = corner
        env.setdefault("CAL_VIEWS", str(Path(args.build).parent / "orc_cal" / "abstract"))
        log = out / f"flow_{corner}.log"
        with open(log, "w") as output:
            status = subprocess.run([args.pnr, "-no_init", "flow/lib/stage.tcl"], cwd=ROOT, env=env,
                                    stdout=output, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL).returncode
        if status != 0 or not report.is_file():
            fail(f"the flow's timing session failed, see {log}")
        for line in report.read_text().splitlines():
            side, pin, slack = line.split("\t")
            slacks[(side, pin)] = float(slack)
    return slacks


def table(listed, flow):
    rows = ["check\tendpoint\tsignoff_ns\tflow_ns\tdifference_ns"]
    worst = 0.0
    for side in CORNERS:
        for slack, pin in listed[side]:
            if (side, pin) not in flow:
                fail(f"the flow reported no slack for {pin}")
            difference = flow[(side, pin)] - slack
            worst = max(worst, abs(difference))
            rows.append(f"{CHECKS[side]}\t{pin}\t{slack:.4f}\t{flow[(side, pin)]:.4f}\t{difference:+.4f}")
    return rows, worst


def correlation_margin():
    text = (ROOT / "flow/lib/parasitics.tcl").read_text()
    found = re.search(r"^set correlation_margin\s+([0-9.]+)", text, re.M)
    if found is None:
        fail("flow/lib/parasitics.tcl sets no correlation_margin")
    return float(found.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--build", required=True, help="build folder of the level")
    parser.add_argument("--signoff", required=True, help="sign-off output folder of the level")
    parser.add_argument("--out", required=True)
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--aim", type=float, default=0.020, help="difference aimed at, in ns")
    parser.add_argument("--stage-view", action="store_true",
                        help="also time both corners in one session, as the repair stages do")
    parser.add_argument("--pnr", required=True, help="layout tool command")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    listed = {side: signoff_ends(Path(args.signoff), args.mode, side, args.count) for side in CORNERS}
    flow = flow_slacks(args, listed, out, both=False)
    stage_view = flow_slacks(args, listed, out, both=True) if args.stage_view else None

    rows, worst = table(listed, flow)
    (out / "correlation.tsv").write_text("\n".join(rows) + "\n")
    print("\n".join(rows))
    if stage_view is not None:
        view_rows, view_worst = table(listed, stage_view)
        (out / "stage_view.tsv").write_text("\n".join(view_rows) + "\n")
        print(f"correlate: {args.level} {args.mode}: both corners in one session, largest difference {view_worst:.4f} ns")
    # The flow may read less slack than sign-off by any amount, but more only
    # within the margin that its repairs keep for the difference.
    margin = correlation_margin()
    beyond = sum(1 for row in rows[1:] if abs(float(row.split("\t")[4])) > args.aim)
    optimistic = max(float(row.split("\t")[4]) for row in rows[1:])
    print(f"correlate: {args.level} {args.mode}: largest difference {worst:.4f} ns, "
          f"{beyond} of {len(rows) - 1} ends beyond the aim of {args.aim:.3f} ns")
    if optimistic > margin:
        fail(f"the flow reads up to {optimistic:.4f} ns more slack than sign-off, "
             f"more than its correlation margin of {margin:.3f} ns")


if __name__ == "__main__":
    main()
