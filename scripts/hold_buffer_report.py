#!/usr/bin/env python3
"""Hold buffer breakdown by repair step, mode, corner, clock pair and cause."""

import argparse
import re
import statistics
import sys
from collections import defaultdict
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("slow", "fast")

# Hold repairs of each flow (step, mode, corner, log), the logs that must repair no hold, and the
# databases after each step in flow order (file stem, label, step, modes, corners). A buffer goes
# to the first database that holds it, and to the modes and corners that step repaired.
FLOWS = {
    "release 1.1": dict(
        repairs=[
            ("tree", "func", "both", "4_1_cts.log"),
            ("tree", "shift", "both", "4_2_shift_hold.log"),
            ("global route", "func", "both", "5_1_grt.log"),
            ("global route", "shift", "both", "5_1_shift_hold.log"),
            ("clock trim", "func, scan_en free", "both", "5_4_clock_eco_round_1.log"),
            ("last repair", "shift", "both", "5_5_hold_shift.log"),
            ("last repair", "func, scan_en free", "both", "5_5_hold_eco.log"),
        ],
        no_repair=[],
        databases=[
            ("4_1_cts", "tree step", "tree", ("func",), CORNERS),
            ("4_2_shift_hold", "tree shift step", "tree", ("shift",), CORNERS),
            ("5_route", "global route", "global route", MODES, CORNERS),
            ("5_4_clock_eco", "clock trim", "clock trim", MODES, CORNERS),
            ("6_final", "last repair", "last repair", MODES, CORNERS),
        ],
    ),
    "per-corner hold repair": dict(
        repairs=[
            ("before routing", "func", "fast", "5_1_hold_func_fast.log"),
            ("before routing", "shift", "fast", "5_1_hold_shift_fast.log"),
            ("last repair 1", "shift", "fast", "5_5_hold_1_shift_fast.log"),
            ("last repair 1", "shift", "slow", "5_5_hold_1_shift_slow.log"),
            ("last repair 1", "func", "fast", "5_5_hold_1_func_fast.log"),
            ("last repair 1", "func", "slow", "5_5_hold_1_func_slow.log"),
            ("last repair 2", "shift", "fast", "5_5_hold_2_shift_fast.log"),
            ("last repair 2", "shift", "slow", "5_5_hold_2_shift_slow.log"),
            ("last repair 2", "func", "fast", "5_5_hold_2_func_fast.log"),
            ("last repair 2", "func", "slow", "5_5_hold_2_func_slow.log"),
        ],
        no_repair=["4_1_cts.log", "5_1_grt.log", "5_4_clock_eco_round_1.log"],
        databases=[
            ("5_route", "before routing", "before routing", MODES, ("fast",)),
            ("6_final", "last repair", "last repair", MODES, CORNERS),
        ],
    ),
}

# Release plan classes, in the plan's order
CLASSES = [
    "scan hop Q to SI, functional",
    "short path within one clock",
    "crossing between trees, functional",
    "shift mode, across trees and within one tree",
    "SRAM inputs",
    "input ports",
    "other",
]


def fail(text):
    print(f"FAIL: {text}")
    sys.exit(1)


def detect_flow(logs):
    if not logs.is_dir():
        fail(f"{logs} not found")
    present = {path.name for path in logs.glob("*.log")}
    name = "release 1.1" if "4_2_shift_hold.log" in present else "per-corner hold repair"
    flow = FLOWS[name]
    needed = {repair[3] for repair in flow["repairs"]} | set(flow["no_repair"])
    foreign = ({repair[3] for other in FLOWS.values() for repair in other["repairs"]} - needed) & present
    missing = needed - present
    if missing or foreign:
        found = "has 4_2_shift_hold.log" if name == "release 1.1" else "has no 4_2_shift_hold.log"
        problems = [f"lacks {', '.join(sorted(missing))}"] if missing else []
        problems += [f"holds {', '.join(sorted(foreign))} of the other flow"] if foreign else []
        fail(f"the logs in {logs} match neither flow: the folder {found} (flow {name}) but "
             + " and ".join(problems))
    return name, flow


def hold_repair(path):
    text = path.read_text(errors="replace")
    outcomes = list(re.finditer(r"Found (\d+) endpoints with hold violations|No hold violations found", text))
    if not outcomes:
        fail(f"{path} has no hold repair")
    if len(outcomes) > 1:
        fail(f"{path} has {len(outcomes)} hold repairs, the report reads one per log")
    outcome = outcomes[0]
    commands = [match.group(1) for match in re.finditer(r"^repair_timing\b.*-hold_margin\s+(\S+)", text, re.M)
                if match.start() < outcome.start()]
    margin = commands[-1] if commands else "-"
    endpoints = int(outcome.group(1) or 0)
    if endpoints == 0:
        return dict(endpoints=0, wns_before="-", tns_before="-", wns_after="-", inserted=0, margin=margin)

    inserted = re.compile(r"Inserted (\d+) hold buffers").search(text, outcome.end())
    if inserted is None:
        fail(f"{path} finds {endpoints} hold endpoints but gives no count of inserted buffers")
    # Iteration, resized, buffers, cloned gates, area, WNS, TNS, endpoint
    rows = [[field.strip() for field in line.split("|")]
            for line in text[outcome.end():inserted.start()].splitlines() if line.count("|") == 7]
    first = next((row for row in rows if row[0] == "0"), None)
    last = next((row for row in rows if row[0] == "final"), None)
    if first is None or last is None:
        fail(f"{path} has a hold repair without its first and final iteration")
    return dict(endpoints=endpoints, wns_before=first[5], tns_before=first[6], wns_after=last[5],
                inserted=int(inserted.group(1)), margin=margin)


def check_no_repair(path, name):
    text = path.read_text(errors="replace")
    inserted = sum(int(count) for count in re.findall(r"Inserted (\d+) hold buffers", text))
    if inserted:
        fail(f"{path} inserts {inserted} hold buffers, but the {name} flow repairs no hold in that step")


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
    count = None
    constraints = None
    scan_ends = 0
    for line in path.read_text().splitlines():
        fields = line.split()
        if line.startswith("register "):
            registers[fields[1]] = (fields[2], fields[3], float(fields[4]))
        elif line.startswith("path "):
            slack, removed = float(fields[1]), float(fields[2])
            entry = dict(slack=slack, removed=removed, launch=fields[3], capture=fields[4],
                         start=fields[5], end=fields[6], chain=len(fields[7].split(",")))
            scan_ends += fields[6].endswith("/SI")
            for buffer in fields[7].split(","):
                served[buffer] += 1
                if buffer not in worst or slack < worst[buffer]["slack"]:
                    worst[buffer] = entry
        elif re.match(r"# \d+ hold buffers,", line):
            count = int(fields[1])
        elif line.startswith("# constraints "):
            constraints = fields[2]
    if count is None:
        fail(f"{path} has no count of hold buffers at its end")
    if constraints is None:
        fail(f"{path} does not name its constraints")
    return dict(registers=registers, worst=worst, served=served, count=count, constraints=constraints,
                scan_ends=scan_ends)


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


def plan_class(mode, reason, step_modes):
    # A functional step put this buffer on a scan hop for the SI check, which the functional
    # constraints now drop, so only the shift mode times it
    if step_modes == ("func",) and reason in ("scan hop in one tree", "scan hop across trees"):
        return "scan hop Q to SI, functional"
    if reason == "SRAM input hold":
        return "SRAM inputs"
    if reason in ("input port", "scan in port"):
        return "input ports"
    if mode == "func":
        if reason in ("scan hop, SI check", "scan hop across clocks, SI check"):
            return "scan hop Q to SI, functional"
        if reason == "short path, one clock":
            return "short path within one clock"
        if reason == "tree offset between clocks":
            return "crossing between trees, functional"
    if mode == "shift" and reason not in ("scan out port", "output port"):
        return "shift mode, across trees and within one tree"
    return "other"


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
    parser.add_argument("--dumps", type=Path, help="folder of hold_buffer_report.tcl output")
    parser.add_argument("--logs", type=Path, required=True, help="folder of the flow's logs")
    parser.add_argument("--databases", action="store_true",
                        help="only list the databases whose hold buffer names the report needs")
    args = parser.parse_args()

    name, flow = detect_flow(args.logs)
    if args.databases:
        print(" ".join(database[0] for database in flow["databases"]))
        return
    if args.dumps is None:
        fail("--dumps is not given")

    # Repair steps
    steps = []
    for step, mode, corner, log in flow["repairs"]:
        result = hold_repair(args.logs / log)
        steps.append([step, mode, corner, result["endpoints"], result["wns_before"], result["tns_before"],
                      result["wns_after"], result["inserted"], result["margin"]])
    for log in flow["no_repair"]:
        check_no_repair(args.logs / log, name)

    # Step of each buffer, from the databases after each step
    names = {stem: read_names(args.dumps / f"hold_names_{stem}.txt") for stem, *_ in flow["databases"]}
    final_names = names["6_final"]
    origin = {}
    for stem, label, step, modes, corners in flow["databases"]:
        for buffer in names[stem] & final_names:
            origin.setdefault(buffer, (label, step, modes, corners))
    dumps = {(mode, corner): read_dump(args.dumps / f"hold_buffers_{mode}_{corner}.txt")
             for mode in MODES for corner in CORNERS}
    func_registers = dumps[("func", "slow")]["registers"]

    print("# Generated by scripts/hold_buffer_report.py")
    found = "4_2_shift_hold.log present" if name == "release 1.1" else "no 4_2_shift_hold.log"
    print(f"\nFlow: {name}, read from {args.logs} ({found})")
    print("Constraints: " + ", ".join(sorted({dump["constraints"] for dump in dumps.values()})))
    print("\nHold repair steps, from the flow's logs (ps, each at the parasitics of its own step)")
    print(table(steps, ["step", "mode", "corner", "endpoints", "wns_before", "tns_before", "wns_after",
                        "inserted", "margin"]))
    print("margin is the -hold_margin of the step's repair_timing, where its log echoes the command.")
    labels = [database[1] for database in flow["databases"]]
    counts = [sum(1 for value in origin.values() if value[0] == label) for label in labels]
    print(f"\nHold buffers in the database: {len(final_names)} ("
          + ", ".join(f"{label} {count}" for label, count in zip(labels, counts)) + ")")

    # Each buffer goes to a mode its repair step timed and to the corner where the path it serves
    # has the lower slack without the hold buffers. Where a step timed both modes in one database,
    # the buffer goes to the mode where that slack is lower. A buffer on no path in those modes
    # and corners is placed in the others, and its cause says so.
    groups = defaultdict(list)
    unplaced = []
    outside = 0
    for buffer in sorted(final_names):
        label, step, modes, corners = origin[buffer]
        options = []
        for allowed_modes, allowed_corners in ((modes, corners), (MODES, CORNERS)):
            options = [(path["slack"] - path["removed"], mode, corner, path)
                       for mode in allowed_modes for corner in allowed_corners
                       for path in [dumps[(mode, corner)]["worst"].get(buffer)] if path]
            if options:
                break
        if not options:
            unplaced.append((buffer, step))
            continue
        without, mode, corner, path = min(options, key=lambda option: option[0])
        base = cause(mode, path, dumps[(mode, corner)]["registers"] if mode == "func" else func_registers)
        reason = base if mode in modes else f"{base} (no {' or '.join(modes)} path)"
        outside += mode not in modes
        need = {other: min([dumps[(other, side)]["worst"][buffer]["slack"]
                            - dumps[(other, side)]["worst"][buffer]["removed"]
                            for side in CORNERS if buffer in dumps[(other, side)]["worst"]], default=None)
                for other in MODES}
        key = (mode, corner, pair(mode, path, func_registers), reason)
        groups[key].append(dict(buffer=buffer, step=step, modes=modes, base=base, without=without, path=path,
                                need=need, served=dumps[(mode, corner)]["served"][buffer]))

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
    print("has the lower slack without hold buffers, among the modes and corners that its repair step")
    print("timed. paths counts the distinct start and end pins of those paths, chain is the median number")
    print("of hold buffers on them, without is the slack less the delay of every hold buffer on the path")
    print("(its cell and the wire into it), and now is the slack as routed.")
    print("margin_only counts the buffers whose path keeps a slack of 0 ps or more without hold buffers.")
    print("The repair put those in for its hold margin (see the step table) or at parasitics other than")
    print("the routed ones.")
    print("In the shift mode the pair names the functional trees of the two registers.")
    if outside:
        print(f"{outside} buffers are on no path of the modes that their repair step timed, under the present")
        print("constraints. They are placed in the other mode, and their cause names the step's modes.")

    steps_in_order = list(dict.fromkeys(database[2] for database in flow["databases"]))
    order = {step: index for index, step in enumerate(steps_in_order)}
    totals = defaultdict(int)
    for (mode, corner, clocks, reason), members in groups.items():
        for member in members:
            totals[(member["step"], mode, reason)] += 1
    print("\nHold buffers by repair step and cause")
    print(table([[step, mode, reason, count] for (step, mode, reason), count
                 in sorted(totals.items(), key=lambda item: (order[item[0][0]], item[0][1], -item[1]))],
                ["step", "mode", "cause", "buffers"]))

    # Release plan classes, buffers on no timed path under other
    classes = defaultdict(lambda: defaultdict(int))
    others = defaultdict(int)
    moved_hops = 0
    for (mode, corner, clocks, reason), members in groups.items():
        for member in members:
            group = plan_class(mode, member["base"], member["modes"])
            classes[group][member["step"]] += 1
            moved_hops += group == CLASSES[0] and mode not in member["modes"]
            if group == "other":
                others[(mode, reason)] += 1
    for buffer, step in unplaced:
        classes["other"][step] += 1
        others[("-", "no timed hold path")] += 1
    rows = [[group] + [classes[group][step] for step in steps_in_order] + [sum(classes[group].values())]
            for group in CLASSES]
    total = sum(row[-1] for row in rows)
    rows.append(["total"] + [sum(classes[group][step] for group in CLASSES) for step in steps_in_order] + [total])
    print("\nHold buffers by class of the release plan")
    print(table(rows, ["class"] + steps_in_order + ["buffers"]))
    if others:
        print("Other causes: " + ", ".join(f"{reason} ({mode}) {count}"
                                           for (mode, reason), count in sorted(others.items())))
    if moved_hops:
        print(f"{moved_hops} buffers that a functional step put on scan hops count as scan hops Q to SI,")
        print("functional, though only the shift mode times them now.")
    expected = {"hold_names_6_final.txt": len(final_names)}
    expected.update({f"hold_buffers_{mode}_{corner}.txt": dumps[(mode, corner)]["count"]
                     for mode in MODES for corner in CORNERS})
    wrong = [f"{file} {count}" for file, count in expected.items() if count != total]
    if wrong:
        fail(f"the classes hold {total} buffers, but the final database holds a different number ("
             + ", ".join(wrong) + ")")

    # Which mode needs each buffer: a slack below 0 ps without hold buffers at either corner
    needs = defaultdict(int)
    for members in groups.values():
        for member in members:
            wanted = tuple(mode for mode in MODES if member["need"][mode] is not None and member["need"][mode] < 0)
            needs[(" and ".join(wanted) or "neither"), member["path"]["end"].rsplit("/", 1)[-1] == "SI"] += 1
    print("\nModes in which the path through a buffer fails hold without hold buffers (either corner)")
    print(table([[wanted, "SI" if scan else "other", count] for (wanted, scan), count in sorted(needs.items())],
                ["fails in", "end pin", "buffers"]))
    print("Functional hold paths with hold buffers that end at an SI pin: "
          + ", ".join(f"{dumps[('func', corner)]['scan_ends']} at the {corner} corner" for corner in CORNERS))
    if not any(dumps[("func", corner)]["scan_ends"] for corner in CORNERS):
        print("The functional constraints set a false path to the SI pins, so none are expected.")

    # Mean early clock arrival of each functional tree's registers, dividers and macros left out
    print("\nMean early clock arrival of the registers of each tree (ps)")
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            arrivals = defaultdict(list)
            for register, (clock, master, arrival) in dumps[(mode, corner)]["registers"].items():
                if master.startswith("fake") or "_div" in register or abs(arrival) > 1e6:
                    continue
                arrivals[func_registers.get(register, (clock,))[0]].append(arrival)
            rows.append([mode, corner] + [f"{statistics.mean(arrivals[clock]):.1f}" if arrivals[clock] else "-"
                                          for clock in ("clk_f", "clk_h", "clk_q")])
    print(table(rows, ["mode", "corner", "clk_f", "clk_h", "clk_q"]))

    shared = sum(1 for members in groups.values() for member in members if member["served"] > 1)
    print(f"\nBuffers on the worst hold path of more than one endpoint: {shared}")
    print(f"Buffers on no timed hold path: {len(unplaced)}"
          + (f" ({', '.join(buffer for buffer, step in unplaced[:10])})" if unplaced else ""))


if __name__ == "__main__":
    main()
