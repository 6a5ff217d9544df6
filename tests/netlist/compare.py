#!/usr/bin/env python3
"""Comparison of wcg's port traces from the RTL and from a netlist, for one bench run."""

import argparse
import sys

# Fields of a cycle line after "C clock cycle", in the port trace's order
PORTS = ["req_ready", "tap_valid", "tap_data", "tap_id", "tap_last", "prdata", "pready", "pslverr", "scan_out"]

# Ports held by their registers without a reset are compared only while the
# interface marks them valid: before their first write the RTL starts them at
# one value and the netlist's inverting flops at the other, and the interface
# description leaves them undefined then.
QUALIFIED = {"tap_data": "tap_valid", "tap_id": "tap_valid", "prdata": "pready", "pslverr": "pready"}

# The RTL ties scan_out low; the chains are stitched in the layout.
EXCLUDED = {"scan_out"}


class TraceError(Exception):
    pass


def read_marks(path):
    marks = {}
    with open(path) as handle:
        for line in handle:
            clock, cycle = line.split()
            marks[clock] = int(cycle)
    if set(marks) != {"clk", "pclk"}:
        raise TraceError(f"{path} has no reset mark for both clocks")
    return marks


def read_trace(path):
    cycles = []
    transfers = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if fields and fields[0] == "C" and len(fields) == 3 + len(PORTS):
                cycles.append(fields[1:])
            elif len(fields) > 2 and fields[0] == "T":
                transfers.setdefault(fields[1], []).append(" ".join(fields[2:]))
            else:
                raise TraceError(f"{path} line {number} is neither a cycle nor a transfer line")
    return cycles, transfers


# Start
# Each clock's line after its mark samples the state the mark's edge left,
# so from the later of the two lines on, every flop with a reset holds its
# reset value or what the design has made of it since. The start is kept as
# a cycle number of each clock, because the two models may write the lines
# of coinciding clk and pclk edges in either order.
def start_cycles(cycles, marks):
    found = {}
    for index, (clock, cycle, *_) in enumerate(cycles):
        if clock in marks and clock not in found and int(cycle) == marks[clock] + 1:
            found[clock] = index
    if len(found) != len(marks):
        raise TraceError("the trace ends before the reset has taken effect")
    start = max(found.values())
    first = {}
    for clock, cycle, *_ in cycles[start:]:
        first.setdefault(clock, int(cycle))
    if len(first) != len(marks):
        raise TraceError("the trace ends before the reset has taken effect")
    return first


def compare_cycles(rtl, netlist, start):
    notes = []
    differences = {}
    for clock in sorted(start):
        rtl_lines = [line for line in rtl if line[0] == clock and int(line[1]) >= start[clock]]
        netlist_lines = [line for line in netlist if line[0] == clock and int(line[1]) >= start[clock]]
        for rtl_line, netlist_line in zip(rtl_lines, netlist_lines):
            if rtl_line[1] != netlist_line[1]:
                notes.append(f"{clock} lines out of step: RTL at cycle {rtl_line[1]}, netlist at {netlist_line[1]}")
                break
            values = dict(zip(PORTS, rtl_line[2:]))
            for port, rtl_value, netlist_value in zip(PORTS, rtl_line[2:], netlist_line[2:]):
                if port in EXCLUDED or (port in QUALIFIED and values[QUALIFIED[port]] != "1"):
                    continue
                if rtl_value != netlist_value:
                    entry = differences.setdefault(port, {}).setdefault(clock, {"count": 0, "first": rtl_line[1]})
                    entry["count"] += 1
                    entry["last"] = rtl_line[1]
                    entry.setdefault("values", (rtl_value, netlist_value))
        if len(rtl_lines) != len(netlist_lines):
            notes.append(f"{clock} lines from the start: {len(rtl_lines)} in the RTL trace, "
                         f"{len(netlist_lines)} in the netlist's")
    for port in PORTS:
        for clock, entry in differences.get(port, {}).items():
            rtl_value, netlist_value = entry["values"]
            notes.append(f"{port} differs on {entry['count']} {clock} lines, {clock} {entry['first']} to {entry['last']}, "
                         f"first RTL {rtl_value}, netlist {netlist_value}")
    return notes


def compare_transfers(rtl, netlist):
    notes = []
    for interface in sorted(set(rtl) | set(netlist)):
        if interface == "out":  # scan_out, not compared
            continue
        rtl_list = rtl.get(interface, [])
        netlist_list = netlist.get(interface, [])
        if rtl_list == netlist_list:
            continue
        index = next((i for i, (a, b) in enumerate(zip(rtl_list, netlist_list)) if a != b), None)
        if index is None:
            notes.append(f"{interface} transfers: {len(rtl_list)} in the RTL trace, {len(netlist_list)} in the netlist's")
        else:
            notes.append(f"{interface} transfers ({len(rtl_list)} in the RTL trace, {len(netlist_list)} in the "
                         f"netlist's) first differ at {index}: RTL \"{rtl_list[index]}\", netlist \"{netlist_list[index]}\"")
    return notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--label", required=True)
    parser.add_argument("--problem", action="append", default=[], help="a bench failure, reported as is")
    parser.add_argument("rtl_trace")
    parser.add_argument("netlist_trace")
    parser.add_argument("rtl_marks")
    parser.add_argument("netlist_marks")
    args = parser.parse_args()

    notes = list(args.problem)
    summary = ""
    try:
        rtl_marks = read_marks(args.rtl_marks)
        netlist_marks = read_marks(args.netlist_marks)
        if rtl_marks != netlist_marks:
            notes.append(f"reset marks differ: RTL {rtl_marks}, netlist {netlist_marks}")
        rtl_cycles, rtl_transfers = read_trace(args.rtl_trace)
        netlist_cycles, netlist_transfers = read_trace(args.netlist_trace)
        start = start_cycles(rtl_cycles, rtl_marks)
        notes += compare_cycles(rtl_cycles, netlist_cycles, start)
        notes += compare_transfers(rtl_transfers, netlist_transfers)
        compared = sum(1 for clock, cycle, *_ in rtl_cycles if int(cycle) >= start[clock])
        transfer_count = sum(len(entries) for entries in rtl_transfers.values())
        summary = (f", {compared} cycle lines from clk {start['clk']} and pclk {start['pclk']}"
                   f", {transfer_count} transfers")
    except (OSError, ValueError, TraceError) as error:
        notes.append(str(error))

    verdict = "FAIL" if notes else "PASS"
    print(f"{args.label}: NETLIST TRACES {verdict}{summary}")
    for note in notes:
        print("    " + note)
    sys.exit(1 if notes else 0)


if __name__ == "__main__":
    main()
