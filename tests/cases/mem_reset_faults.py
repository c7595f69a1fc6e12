#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# mem_reset_faults.py
# Bad copies of the top netlist for the memory reset check
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "tests" / "cases"))

from spare_faults import CaseError, Netlist, plain  # noqa: E402

CASES = ("core_reset", "enable_function", "macro_dropped", "unparsed")

# The threshold table's enable register goes back onto the core reset, taken
# from a register of the same unit that keeps it.
REWIRED = "u_cmp.thr_ce"
CORE_RESET_DONOR = "u_cmp.pl_valid"
DROPPED_MACRO = "u_mlw.u_log.u_mem"

# The memory enable's multiplexer takes the released stage alone, which makes
# it the core reset.
ENABLE_CELL = "u_core_rst_sync.g_memory.u_enable_mux.u_cell"
RELEASED = "u_core_rst_sync.released"
POSITIONAL = "  sg13g2_buf_1 case_positional (case_positional_in, case_positional_out);\n"


def flop(netlist, register):
    """The one flop instance of an RTL register, found by its name."""
    found = []
    for match in re.finditer(r"^\s*(sg13g2_s?df\w+)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\(", netlist.text, re.M):
        name = plain(match.group(2)).strip()
        if name == register or name.startswith(register + "$"):
            found.append(name)
    if len(found) != 1:
        raise CaseError(f"{len(found)} flops of {register} in the netlist")
    return found[0]


def make(case, path, output):
    netlist = Netlist(path)
    if case == "core_reset":
        target = flop(netlist, REWIRED)
        donor = flop(netlist, CORE_RESET_DONOR)
        before = netlist.pin(target, "RESET_B").strip()
        net = netlist.pin(donor, "RESET_B").strip()
        netlist.set_pin(target, "RESET_B", net)
        note = f"{target}/RESET_B moved from {before} to {net}, the reset of {donor}"
    elif case == "enable_function":
        released = flop(netlist, RELEASED)
        net = netlist.pin(released, "Q").strip()
        before = netlist.pin(ENABLE_CELL, "A0").strip()
        netlist.set_pin(ENABLE_CELL, "A0", net)
        note = f"{ENABLE_CELL}/A0 moved from {before} to {net}, the output of {released}"
    elif case == "macro_dropped":
        statement = netlist.statement(DROPPED_MACRO)
        netlist.text = netlist.text[:statement.start()] + netlist.text[statement.end():]
        note = f"{DROPPED_MACRO} removed"
    else:
        end = netlist.text.rfind("endmodule")
        if end < 0:
            raise CaseError("no endmodule in the netlist")
        netlist.text = netlist.text[:end] + POSITIONAL + netlist.text[end:]
        note = "an instance with positional connections added"
    netlist.write(output)
    return note


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=CASES)
    parser.add_argument("--netlist", required=True, help="orc_top netlist, synthesized or final")
    parser.add_argument("--out", required=True, help="folder for the copy")
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        note = make(arguments.case, arguments.netlist, out / Path(arguments.netlist).name)
    except CaseError as error:
        print(f"mem_reset_faults: {arguments.case}: {error}")
        return 1
    print(f"mem_reset_faults: {arguments.case}: {note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
