#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# boundary_faults.py
# Bad copies of the top netlist at the partition boundary
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "tests" / "cases"))
sys.path.insert(0, str(ROOT / "tests" / "scan"))

from spare_faults import CaseError, Netlist, plain, verilog_name  # noqa: E402

CASES = ("hold_flop_scan", "isolation_flop_scan", "isolation_flop_chained", "pass_from_port", "owed_ignored",
         "wrapper_cell", "extra_load", "clamp_bypassed", "hold_enable_cut", "reset_late")

HOLD_FLOP = "u_iso.pass_late"
ISOLATION_FLOP = "u_iso.iso_open"
ON_FLAG = "u_iso.on_flag"
OWED_FLOP = "u_iso.reset_owed"
RESET_FLOP = "u_iso.u_rst_sync.q"
RESET_MUX = "u_iso.u_rst_mux.u_cell"
BYPASSED_CLAMP = "u_iso.g_clamp[40].u_clamp.u_cell"
CUT_HOLD = "u_iso.g_hold[60].u_hold.u_cell"
LOADED_OUTPUT = "wb_valid"


def instances(netlist):
    """Master and name of every instance statement."""
    return [(found.group(1), plain(found.group(2)).strip())
            for found in re.finditer(r"^\s*(\w+)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\(", netlist.text, re.M)
            if found.group(1) not in ("module", "input", "output", "wire", "assign")]


def flop(netlist, register):
    """The one flop instance of an RTL register, found by its name."""
    found = [(master, name) for master, name in instances(netlist)
             if (name == register or name.startswith(register + "$")) and re.match(r"sg13g2_s?df", master)]
    if len(found) != 1:
        raise CaseError(f"{len(found)} flops of {register} in the netlist")
    return found[0]


def set_master(netlist, name, master):
    statement = netlist.statement(name)
    start = statement.start()
    head = re.match(r"\s*(\w+)", netlist.text[start:])
    netlist.text = netlist.text[:start + head.start(1)] + master + netlist.text[start + head.end(1):]


def connection(net):
    """A net as it stands in a pin connection; an escaped name ends in a space."""
    net = net.strip()
    return f"{net} " if net.startswith("\\") else net


def add_pins(netlist, name, pins):
    statement = netlist.statement(name)
    body = statement.group(1).rstrip() + "".join(f",\n    .{pin}({connection(net)})" for pin, net in pins.items())
    netlist.text = netlist.text[:statement.start(1)] + body + netlist.text[statement.end(1):]


def drop_pin(netlist, name, pin):
    statement = netlist.statement(name)
    body = re.sub(r",?\s*" + Netlist.PIN.format(pin=pin), "", statement.group(1), count=1)
    body = re.sub(r"^\s*,", "", body)
    netlist.text = netlist.text[:statement.start(1)] + body + netlist.text[statement.end(1):]


def add_wires(netlist, names):
    first = re.search(r"^\s*wire\s", netlist.text, re.M)
    if first is None:
        raise CaseError("no wire declaration in the netlist")
    lines = "".join(f" wire {verilog_name(name)};\n" for name in names)
    netlist.text = netlist.text[:first.start()] + "\n" + lines + netlist.text[first.start() + 1:]


def add_instance(netlist, master, name, pins):
    body = ",\n    ".join(f".{pin}({connection(net)})" for pin, net in pins.items())
    end = netlist.text.rindex("endmodule")
    netlist.text = netlist.text[:end] + f" {master} {verilog_name(name)} ({body});\n" + netlist.text[end:]


def partition_pin(netlist, port):
    statement = netlist.statement("u_cal")
    found = re.search(Netlist.PIN.format(pin=port), statement.group(1))
    if found is None or not found.group(1).strip():
        raise CaseError(f"u_cal/{port} is not connected by a single net")
    return found.group(1).strip()


def scan_flop(master):
    if not re.fullmatch(r"sg13g2_dfrbpq_\d", master):
        raise CaseError(f"{master} is not a plain flop with a reset")
    return master.replace("sg13g2_dfrbpq_", "sg13g2_sdfrbpq_")


def chain_of(top, spares, register):
    """Chain that holds a register's flop, traced as the scan check does."""
    import chains
    cells = {}
    for path in chains.check_clamps.default_liberty():
        chains.check_clamps.read_liberty(path, cells)
    ports = chains.check_clamps.partition_ports(ROOT / "rtl" / "orc_cal.sv")
    boxes = {"orc_cal": {re.sub(r"\[\d+\]$", "", port): direction for port, direction in ports.items()}}
    level = chains.Level("orc_top", top, cells, boxes, chains.read_spare_flops(spares))
    found = [chains.Chain(index) for index in range(chains.CHAINS)]
    chains.trace_top(level, found)
    for name, chain in level.on_chain.items():
        if name == register or name.startswith(register + "$"):
            return chain
    raise CaseError(f"{register} is on no chain of {top}")


def make(case, path, output, report=None, spares=None):
    netlist = Netlist(path)
    if case in ("hold_flop_scan", "isolation_flop_scan"):
        master, name = flop(netlist, HOLD_FLOP if case == "hold_flop_scan" else ISOLATION_FLOP)
        set_master(netlist, name, scan_flop(master))
        add_pins(netlist, name, {"SCD": "1'b0", "SCE": "1'b0"})
        note = f"{name} made a scan flop, SCD and SCE tied low"
    elif case == "isolation_flop_chained":
        master, name = flop(netlist, ISOLATION_FLOP)
        _, following = flop(netlist, ON_FLAG)
        shift_net = netlist.pin(following, "SCD").strip()
        output_net = netlist.pin(name, "Q").strip()
        set_master(netlist, name, scan_flop(master))
        add_pins(netlist, name, {"SCD": shift_net, "SCE": netlist.pin(following, "SCE").strip()})
        netlist.set_pin(following, "SCD", output_net)
        note = f"{name} made a scan flop and put on the chain before {following}"
        if report:
            chain = chain_of(path, spares, ON_FLAG)
            lines = Path(report).read_text().splitlines()
            for index, line in enumerate(lines):
                fields = line.split()
                if len(fields) == 5 and fields[0] == str(chain):
                    lines[index] = line.replace(f" {fields[2]} ", f" {int(fields[2]) + 1} ", 1)
            Path(output).parent.joinpath(Path(report).name).write_text("\n".join(lines) + "\n")
            note += f", chain {chain} one flop longer in the report"
    elif case == "pass_from_port":
        _, name = flop(netlist, ISOLATION_FLOP)
        output_net = netlist.pin(name, "Q").strip()
        add_wires(netlist, ["case_isolation_unused"])
        netlist.set_pin(name, "Q", "case_isolation_unused")
        add_instance(netlist, "sg13g2_inv_1", "case_port_inverter", {"A": "pmu_cal_iso", "Y": output_net})
        note = f"the loads of {name} fed from pmu_cal_iso through an inverter"
    elif case == "owed_ignored":
        _, name = flop(netlist, OWED_FLOP)
        output_net = netlist.pin(name, "Q").strip()
        add_wires(netlist, ["case_owed_unused"])
        netlist.set_pin(name, "Q", "case_owed_unused")
        add_instance(netlist, "sg13g2_tielo", "case_owed_tie", {"L_LO": output_net})
        note = f"the loads of {name} tied low, so a reset still owed no longer closes the clamps"
    elif case == "wrapper_cell":
        output_net = netlist.pin(BYPASSED_CLAMP, "X").strip()
        add_wires(netlist, ["case_wrapper_load"])
        extra = BYPASSED_CLAMP.rsplit(".", 1)[0] + ".case_extra"
        add_instance(netlist, "sg13g2_buf_1", extra, {"A": output_net, "X": "case_wrapper_load"})
        note = f"a buffer {extra} in the clamp's wrapper, on its output"
    elif case == "extra_load":
        net = partition_pin(netlist, LOADED_OUTPUT)
        add_wires(netlist, ["case_extra_load"])
        add_instance(netlist, "sg13g2_buf_1", "case_extra_buffer", {"A": net, "X": "case_extra_load"})
        note = f"a buffer added on u_cal/{LOADED_OUTPUT} beside its clamp, as an antenna diode swapped for one"
    elif case == "clamp_bypassed":
        set_master(netlist, BYPASSED_CLAMP, "sg13g2_buf_1")
        drop_pin(netlist, BYPASSED_CLAMP, "B")
        note = f"{BYPASSED_CLAMP} made a buffer, so its partition output passes unclamped"
    elif case == "hold_enable_cut":
        netlist.pin(CUT_HOLD, "B")
        add_wires(netlist, ["case_cut_enable"])
        netlist.set_pin(CUT_HOLD, "B", "case_cut_enable")
        note = f"{CUT_HOLD}/B cut to an undriven net"
    else:
        _, name = flop(netlist, RESET_FLOP)
        data = netlist.pin(RESET_MUX, "A0").strip()
        add_wires(netlist, ["case_reset_late"])
        add_instance(netlist, "sg13g2_dfrbpq_1", "case_reset_stage", {
            "CLK": netlist.pin(name, "CLK").strip(), "RESET_B": netlist.pin(name, "RESET_B").strip(),
            "D": data, "Q": "case_reset_late"})
        netlist.set_pin(RESET_MUX, "A0", "case_reset_late")
        note = "one more synchronizer stage before the partition reset's multiplexer"
    netlist.write(output)
    return note


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=CASES)
    parser.add_argument("--netlist", required=True, help="placed or routed orc_top netlist")
    parser.add_argument("--report", help="chain report of the top, copied to match a chain change")
    parser.add_argument("--spares", help="spare map of the top, for the chain trace")
    parser.add_argument("--out", required=True, help="folder for the copies")
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        note = make(arguments.case, arguments.netlist, out / Path(arguments.netlist).name, arguments.report,
                    arguments.spares)
    except CaseError as error:
        print(f"boundary_faults: {arguments.case}: {error}")
        return 1
    print(f"boundary_faults: {arguments.case}: {note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
