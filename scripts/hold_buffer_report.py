#!/usr/bin/env python3
"""Hold buffer breakdown by repair step, mode, corner, clock pair and cause."""

import argparse
import re
import statistics
import sys
from collections import defaultdict
from pathlib import Path

STEPS = [
    ("tree", "func", "4_1_cts.log"),
    ("tree", "shift", "4_2_shift_hold.log"),
    ("global route", "func", "5_1_grt.log"),
    ("global route", "shift", "5_1_shift_hold.log"),
]
MODES = ("func", "shift")
CORNERS = ("slow", "fast")


def fail(text):
    print(f"FAIL: {text}")
    sys.exit(1)


def repair_steps(logs):
    rows = []
    for step, mode, name in STEPS:
        path = logs / name
        if not path.is_file():
            fail(f"{path} not found")
        text = path.read_text(errors="replace")
        found = re.search(r"Found (\d+) endpoints with hold violations", text)
        inserted = re.search(r"Inserted (\d+) hold buffers", text)
        if not found or not inserted:
            fail(f"{path} has no hold repair")
        # Iteration, resized, buffers, cloned gates, area, WNS, TNS, endpoint
        table = [[field.strip() for field in line.split("|")]
                 for line in text[found.end():inserted.start()].splitlines() if line.count("|") == 7]
        first = next(row for row in table if row[0] == "0")
        last = next(row for row in table if row[0] == "final")
        rows.append((step, mode, int(found.group(1)), first[5], first[6], last[5], int(inserted.group(1))))
    return rows


def read_names(path):
    if not path.is_file():
        fail(f"{path} not found")
    return {line.split()[1] for line in path.read_text().splitlines() if line.startswith("buffer ")}


def read_dump(path):
    """Registers with their clock and cell, and for each buffer the worst path through it."""
    if not path.is_file():
        fail(f"{path} not found")
    registers = {}
    worst = {}
    served = defaultdict(int)
    for line in path.read_text().splitlines():
        fields = line.split()
        if line.startswith("register "):
            registers[fields[1]] = (fields[2], fields[3], float(fields[4]))
        elif line.startswith("path "):
            slack, removed = float(fields[1]), float(fields[2])
            entry = dict(slack=slack, removed=removed, launch=fields[3], capture=fields[4],
                         start=fields[5], end=fields[6], chain=len(fields[7].split(",")))
            for buffer in fields[7].split(","):
                served[buffer] += 1
                if buffer not in worst or slack < worst[buffer]["slack"]:
                    worst[buffer] = entry
    return registers, worst, served


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else None


def cause(mode, path, registers):
    start, end = instance(path["start"]), instance(path["end"])
    end_pin = path["end"].rsplit("/", 1)[-1]
    start_macro = start in registers and registers[start][1].startswith("fake")
    end_macro = end in registers and registers[end][1].startswith("fake")
    if end_macro:
        return "SRAM input hold"
    if start is None:
        return "scan in port" if path["start"].startswith("scan_in") else "input port"
    if end is None:
        return "scan out port" if path["end"].startswith("scan_out") else "output port"
    if start_macro:
        return "SRAM output"
    if mode == "shift":
        across = tree(start, registers) != tree(end, registers)
        if end_pin == "SI":
            return "scan hop across trees" if across else "scan hop in one tree"
        return "D path across trees" if across else "D path in one tree"
    if end_pin == "SI":
        return "scan hop, SI check" if path["launch"] == path["capture"] else "scan hop across clocks, SI check"
    if path["launch"] != path["capture"]:
        return "tree offset between clocks"
    return "short path, one clock"


def tree(name, registers):
    return registers.get(name, ("port", ""))[0] if name else "port"


def pair(mode, path, func_registers):
    if mode == "func":
        return f"{path['launch']}->{path['capture']}"
    return f"{tree(instance(path['start']), func_registers)}->{tree(instance(path['end']), func_registers)}"


def table(rows, header):
    cells = [[str(value) for value in row] for row in [header] + rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(header))]
    lines = ["  ".join(value.rjust(width) if re.fullmatch(r"[-+\d.]+", value) else value.ljust(width)
                       for value, width in zip(row, widths)).rstrip() for row in cells]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dumps", type=Path, required=True, help="folder of hold_buffer_report.tcl output")
    parser.add_argument("--logs", type=Path, required=True, help="folder of the flow's logs")
    args = parser.parse_args()

    steps = repair_steps(args.logs)
    tree_names = read_names(args.dumps / "hold_names_4_1_cts.txt")
    shift_names = read_names(args.dumps / "hold_names_4_2_shift_hold.txt") - tree_names
    final_names = read_names(args.dumps / "hold_names_6_final.txt")
    dumps = {(mode, corner): read_dump(args.dumps / f"hold_buffers_{mode}_{corner}.txt")
             for mode in MODES for corner in CORNERS}
    func_registers = dumps[("func", "slow")][0]

    print("# Generated by scripts/hold_buffer_report.py")
    print("\nHold repair steps, from the flow's logs (ps, flow parasitics, 20 ps margin)")
    print(table([list(row) for row in steps],
                ["step", "mode", "endpoints", "wns_before", "tns_before", "wns_after", "inserted"]))
    print(f"\nHold buffers in the database: {len(final_names)} (tree step {len(tree_names & final_names)},"
          f" tree shift step {len(shift_names & final_names)},"
          f" global route {len(final_names - tree_names - shift_names)})")

    # Each buffer goes to the mode of its repair step and to the corner where the path it serves
    # has the lower slack without the hold buffers. Global route buffers, whose two steps share one
    # database, go to the mode where that slack is lower.
    groups = defaultdict(list)
    unplaced = []
    for buffer in sorted(final_names):
        if buffer in tree_names:
            step, modes = "tree", ["func"]
        elif buffer in shift_names:
            step, modes = "tree", ["shift"]
        else:
            step, modes = "global route", list(MODES)
        options = [(path["slack"] - path["removed"], mode, corner, path)
                   for mode in modes for corner in CORNERS
                   for path in [dumps[(mode, corner)][1].get(buffer)] if path]
        if not options:
            unplaced.append(buffer)
            continue
        without, mode, corner, path = min(options, key=lambda option: option[0])
        registers = dumps[(mode, corner)][0]
        need = {other: min([dumps[(other, side)][1][buffer]["slack"] - dumps[(other, side)][1][buffer]["removed"]
                            for side in CORNERS if buffer in dumps[(other, side)][1]], default=None)
                for other in MODES}
        key = (mode, corner, pair(mode, path, func_registers),
               cause(mode, path, registers if mode == "func" else func_registers))
        groups[key].append(dict(buffer=buffer, step=step, without=without, path=path, need=need,
                                served=dumps[(mode, corner)][2][buffer]))

    rows = []
    for key, members in sorted(groups.items(), key=lambda item: -len(item[1])):
        mode, corner, clocks, reason = key
        withouts = [member["without"] for member in members]
        slacks = [member["path"]["slack"] for member in members]
        chains = [member["path"]["chain"] for member in members]
        paths = {(member["path"]["start"], member["path"]["end"]) for member in members}
        margin = sum(1 for value in withouts if value >= 0)
        rows.append([mode, corner, clocks, reason, len(members), len(paths),
                     f"{statistics.median(chains):.0f}",
                     f"{min(withouts):.1f}", f"{statistics.median(withouts):.1f}", margin,
                     f"{statistics.median(slacks):.1f}"])
    print("\nHold buffers by mode, corner, clock pair and cause (ps)")
    print(table(rows, ["mode", "corner", "pair", "cause", "buffers", "paths", "chain",
                       "min_without", "median_without", "margin_only", "median_now"]))
    print("Each buffer counts once, under the worst hold path through it at the corner where that path")
    print("has the lower slack without hold buffers. paths counts the distinct start and end pins of those")
    print("paths, chain is the median number of hold buffers on them, without is the slack less the delay")
    print("of every hold buffer on the path (its cell and the wire into it), and now is the slack as routed.")
    print("margin_only counts the buffers whose path keeps a slack of 0 ps or more without hold buffers,")
    print("which the repair's 20 ps margin at flow parasitics put in.")
    print("In the shift mode the pair names the functional trees of the two registers.")

    totals = defaultdict(int)
    for (mode, corner, clocks, reason), members in groups.items():
        for member in members:
            totals[(member["step"], mode, reason)] += 1
    print("\nHold buffers by repair step and cause")
    print(table([[step, mode, reason, count] for (step, mode, reason), count
                 in sorted(totals.items(), key=lambda item: (item[0][0] != "tree", item[0][1], -item[1]))],
                ["step", "mode", "cause", "buffers"]))

    # Which mode needs each buffer: a slack below 0 ps without hold buffers at either corner
    needs = defaultdict(int)
    for members in groups.values():
        for member in members:
            wanted = tuple(mode for mode in MODES if member["need"][mode] is not None and member["need"][mode] < 0)
            needs[(" and ".join(wanted) or "neither"), member["path"]["end"].rsplit("/", 1)[-1] == "SI"] += 1
    print("\nModes in which the path through a buffer fails hold without hold buffers (either corner)")
    print(table([[wanted, "SI" if scan else "other", count] for (wanted, scan), count in sorted(needs.items())],
                ["fails in", "end pin", "buffers"]))

    # Mean early clock arrival of each functional tree's registers, dividers and macros left out
    print("\nMean early clock arrival of the registers of each tree (ps)")
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            arrivals = defaultdict(list)
            for name, (clock, master, arrival) in dumps[(mode, corner)][0].items():
                if master.startswith("fake") or "_div" in name or abs(arrival) > 1e6:
                    continue
                arrivals[func_registers.get(name, (clock,))[0]].append(arrival)
            rows.append([mode, corner] + [f"{statistics.mean(arrivals[clock]):.1f}" if arrivals[clock] else "-"
                                          for clock in ("clk_f", "clk_h", "clk_q")])
    print(table(rows, ["mode", "corner", "clk_f", "clk_h", "clk_q"]))

    shared = sum(1 for members in groups.values() for member in members if member["served"] > 1)
    print(f"\nBuffers on the worst hold path of more than one endpoint: {shared}")
    print(f"Buffers on no timed hold path: {len(unplaced)}" + (f" ({', '.join(unplaced[:10])})" if unplaced else ""))


if __name__ == "__main__":
    main()
