#!/usr/bin/env python3
"""Proof that no scan input reaches a register, macro or output port in functional mode."""

import argparse
import gzip
import json
import re
import subprocess
import sys
import time
from collections import Counter
from pathlib import Path

SCAN_FLOP = re.compile(r"^SDF[HL]x\w+_ASAP7_75t_(R|L|SL)$")
TIE_HIGH = re.compile(r"^TIEHIx\w+_ASAP7_75t_(R|L|SL)$")
HELD_LOW = ("scan_en", "test_mode")
FREE_INPUT = "scan_si_free"
DECLARATIONS = ("input", "output", "inout", "wire", "tri", "supply0", "supply1", "assign")

TOKEN = re.compile(
    r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S
)
LIBERTY_GROUP = re.compile(
    r"^\s*(cell|ff|latch|ff_bank|latch_bank|statetable)\s*\(\s*\"?([^\"),]*)", re.M
)
STATUS = re.compile(
    r"Found (\d+) \$equiv cells in equiv:\s*\n\s*Of those cells (\d+) are proven and (\d+) are unproven"
)


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_text(path):
    try:
        with open(path, "rb") as handle:
            data = handle.read()
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")
    if data[:2] == b"\x1f\x8b":
        data = gzip.decompress(data)
    return data.decode("utf-8", errors="replace")


def bare(name):
    return name[1:] if name.startswith("\\") else name


class Instance:
    def __init__(self, cell_type, name, pins):
        self.type = cell_type
        self.name = name
        self.pins = pins


class Netlist:
    """One flat module of a gate-level netlist, with the text span of every pin connection."""

    def __init__(self, path):
        self.path = path
        self.text = read_text(path)
        self.tokens = [
            (m.group(0), m.start(), m.end())
            for m in TOKEN.finditer(self.text)
            if not m.group(0).startswith(("//", "/*"))
        ]
        self.names = set()
        self.instances = []
        self.parse()

    def where(self, offset):
        return f"{self.path}:{self.text.count(chr(10), 0, offset) + 1}"

    def parse(self):
        tokens = self.tokens
        if len(tokens) < 4 or tokens[0][0] != "module" or tokens[2][0] != "(":
            fail(f"{self.path} does not begin with a module header")
        self.module_name = tokens[1]

        index = 3
        depth = 1
        while depth:
            if index >= len(tokens):
                fail(f"{self.path}: the module header is not closed")
            if tokens[index][0] == "(":
                depth += 1
            elif tokens[index][0] == ")":
                depth -= 1
            index += 1
        self.header_close = tokens[index - 1]
        self.header_empty = tokens[index - 2][0] == "("
        if index >= len(tokens) or tokens[index][0] != ";":
            fail(f"{self.where(tokens[index - 1][1])}: no semicolon after the module header")
        self.header_end = tokens[index]
        index += 1

        while True:
            if index >= len(tokens):
                fail(f"{self.path}: no endmodule")
            if tokens[index][0] == "endmodule":
                index += 1
                break
            start = index
            while index < len(tokens) and tokens[index][0] != ";":
                index += 1
            if index >= len(tokens):
                fail(f"{self.where(tokens[start][1])}: statement without a semicolon")
            self.statement(tokens[start:index])
            index += 1
        if index != len(tokens):
            fail(f"{self.where(tokens[index][1])}: more than one module")

    def statement(self, tokens):
        keyword = tokens[0][0]
        if keyword in DECLARATIONS:
            for word, _, _ in tokens[1:]:
                if word[0] == "\\" or word[0].isalpha() or word[0] == "_":
                    self.names.add(bare(word))
            return
        if len(tokens) < 4 or tokens[2][0] != "(" or tokens[-1][0] != ")":
            fail(f"{self.where(tokens[0][1])}: unreadable statement")

        pins = {}
        index = 3
        while index < len(tokens) - 1:
            word = tokens[index][0]
            if word == ",":
                index += 1
                continue
            if word != "." or tokens[index + 2][0] != "(":
                fail(f"{self.where(tokens[index][1])}: only named pin connections are read")
            pin = tokens[index + 1][0]
            first = index + 3
            depth = 1
            index = first
            while depth:
                if tokens[index][0] == "(":
                    depth += 1
                elif tokens[index][0] == ")":
                    depth -= 1
                index += 1
            last = index - 2
            if last >= first:
                start, end = tokens[first][1], tokens[last][2]
            else:
                start = end = tokens[first][1]
            pins[pin] = (start, end, self.text[start:end])
        self.instances.append(Instance(tokens[0][0], tokens[1][0], pins))

    def scan_flops(self):
        flops = []
        for instance in self.instances:
            if SCAN_FLOP.match(instance.type):
                if "SI" not in instance.pins or not instance.pins["SI"][2].strip():
                    fail(f"scan flop {bare(instance.name)} has no SI connection")
                flops.append(instance)
            elif "SI" in instance.pins:
                fail(f"{bare(instance.name)} ({instance.type}) has an SI pin but is not a known scan flop")
        return flops

    def write(self, path, edits):
        pieces = []
        position = 0
        for (start, end), new in sorted(edits, key=lambda edit: edit[0]):
            pieces += [self.text[position:start], new]
            position = end
        pieces.append(self.text[position:])
        Path(path).write_text("".join(pieces))

    def write_copy(self, path, module, flops, cut):
        separator = "" if self.header_empty else ",\n    "
        edits = [
            ((self.module_name[1], self.module_name[2]), module),
            ((self.header_close[1], self.header_close[1]), f"{separator}{FREE_INPUT}"),
            ((self.header_end[2], self.header_end[2]), f"\n input [{len(flops) - 1}:0] {FREE_INPUT};"),
        ]
        if cut:
            for number, flop in enumerate(flops):
                start, end, _ = flop.pins["SI"]
                edits.append(((start, end), f"{FREE_INPUT}[{number}]"))
        self.write(path, edits)


def liberty_cells(paths):
    cells = set()
    sequential = set()
    for path in paths:
        current = None
        for match in LIBERTY_GROUP.finditer(read_text(path)):
            if match.group(1) == "cell":
                current = match.group(2).strip()
                cells.add(current)
            elif current:
                sequential.add(current)
    if not cells:
        fail("no cells in the Liberty files")
    return cells, sequential


YOSYS_SCRIPT = """\
# Cells and both copies
{read_blackboxes}
{read_functions}
read_verilog -noautowire {gold}
read_verilog -noautowire {gate}
hierarchy -check
tee -q -o {blackboxes} select -list =A:blackbox

# Functional mode on both sides
cd gold
delete -input w:scan_en w:test_mode
connect -set scan_en 1'b0
connect -set test_mode 1'b0
cd gate
delete -input w:scan_en w:test_mode
connect -set scan_en 1'b0
connect -set test_mode 1'b0
cd

# The cut scan flops are kept out of the cell matching, so that each stays a gold and gate pair
# with an $equiv on its output. Every other cell is merged with inputs behind $equiv cells.
equiv_make -blacklist {cut_list} gold gate equiv
hierarchy -top equiv
# opt_clean drops an $equiv cell whose net has no load, and the count after the proof must
# match this one
setattr -set keep 1 t:$equiv
select equiv
write_json -selected {equiv_json}
select -clear

# Proof
# One time step of equiv_simple is the whole induction step here, because every register is
# either one merged cell or a pair behind an $equiv. equiv_induct would add nothing, and on a
# failing netlist it spends many minutes on the whole module.
flatten -noscopeinfo
# equiv_simple has no model for the set and reset pins of the reset synchronizers or for the
# lockup latches, so they are rewritten as clocked logic
async2sync
opt_expr
opt_clean
equiv_simple -short
equiv_simple
tee -o {status} equiv_status
equiv_status -assert
"""


def check_coverage(equiv_json, netlist, flops, sequential, blackbox_types):
    """Every register, macro input and output port must sit behind an $equiv cell."""
    try:
        with open(equiv_json) as handle:
            module = json.load(handle)["modules"]["equiv"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the equivalence module from {equiv_json} ({error})")

    ports = module["ports"]
    for name in HELD_LOW:
        if name in ports:
            fail(f"{name} is still a port of the equivalence module, so it is not held at 0")

    equiv_outputs = {}
    equiv_pairs = set()
    for cell in module["cells"].values():
        if cell["type"] == "$equiv":
            connections = cell["connections"]
            equiv_outputs[connections["Y"][0]] = (connections["A"][0], connections["B"][0])
            equiv_pairs.add((connections["A"][0], connections["B"][0]))
    if not equiv_outputs:
        fail("equiv_make gave no $equiv cells")

    for name in HELD_LOW:
        bits = module["netnames"].get(name, {}).get("bits", [])
        if len(bits) != 1 or equiv_outputs.get(bits[0]) != ("0", "0"):
            fail(f"{name} is not tied to 0 on both sides")

    free_bits = ports.get(FREE_INPUT, {}).get("bits", [])
    if len(free_bits) != len(flops):
        fail(f"{FREE_INPUT} has {len(free_bits)} bits for {len(flops)} cut SI pins")
    free_set = set(free_bits)
    input_bits = set()
    for name, port in ports.items():
        if port["direction"] == "input" and name != FREE_INPUT:
            input_bits.update(port["bits"])

    def compared(bit):
        return bit in ("0", "1") or bit in input_bits or bit in equiv_outputs

    output_bits = 0
    for name, port in ports.items():
        if port["direction"] == "output":
            for bit in port["bits"]:
                if bit not in equiv_outputs:
                    fail(f"output {name} has a bit that is not compared")
                output_bits += 1

    cells = module["cells"]
    free_users = Counter()
    for cell in cells.values():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "input":
                free_users.update(bit for bit in bits if bit in free_set)

    registers = 0
    blackbox_cells = Counter()
    blackbox_bits = 0
    scan_names = {bare(flop.name) for flop in flops}
    for number, flop in enumerate(flops):
        name = bare(flop.name)
        gold = cells.get(f"{name}_gold")
        gate = cells.get(f"{name}_gate")
        if gold is None or gate is None:
            fail(f"scan flop {name} was merged or lost, so its cut SI pin is not in the proof")
        outputs = 0
        for pin, bits in gold["connections"].items():
            direction = gold["port_directions"].get(pin)
            if direction == "input" and not all(compared(bit) for bit in bits):
                fail(f"pin {pin} of scan flop {name} is not compared")
            if direction == "output":
                for gold_bit, gate_bit in zip(bits, gate["connections"][pin]):
                    if (gold_bit, gate_bit) not in equiv_pairs:
                        fail(f"output {pin} of scan flop {name} is not compared")
                    outputs += 1
        if not outputs:
            fail(f"scan flop {name} has no output, so its state is not compared")
        for pin, bits in gate["connections"].items():
            if pin == "SI":
                if bits != [free_bits[number]] or free_users[bits[0]] != 1:
                    fail(f"SI pin of scan flop {name} is not its own free input")
            elif gate["port_directions"].get(pin) == "input" and not all(compared(bit) for bit in bits):
                fail(f"pin {pin} of scan flop {name} is not compared")
        registers += 1

    for instance in netlist.instances:
        name = bare(instance.name)
        if name in scan_names:
            continue
        if instance.type not in sequential and instance.type not in blackbox_types:
            continue
        cell = cells.get(name)
        if cell is None:
            fail(f"{name} ({instance.type}) has no single merged copy in the equivalence module")
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "input" and not all(compared(bit) for bit in bits):
                fail(f"input {pin} of {name} ({instance.type}) is not compared")
        if instance.type in blackbox_types:
            blackbox_cells[instance.type] += 1
            blackbox_bits += sum(
                len(bits)
                for pin, bits in cell["connections"].items()
                if cell["port_directions"].get(pin) == "input"
            )
        else:
            registers += 1

    return len(equiv_outputs), registers, blackbox_cells, blackbox_bits, output_bits


def prove(args):
    start = time.time()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for path in args.liberty:
        if not Path(path).is_file():
            fail(f"Liberty file {path} not found")
    if not Path(args.netlist).is_file():
        fail(f"netlist {args.netlist} not found")

    netlist = Netlist(args.netlist)
    flops = netlist.scan_flops()
    if not flops:
        fail(f"no scan flops in {args.netlist}, so no SI pin was cut")
    if FREE_INPUT in netlist.names:
        fail(f"{args.netlist} already has a net called {FREE_INPUT}")
    for name in HELD_LOW:
        if name not in netlist.names:
            fail(f"{args.netlist} has no {name}")
    cells, sequential = liberty_cells(args.liberty)
    unknown = sorted({instance.type for instance in netlist.instances} - cells)
    if unknown:
        fail("no Liberty cell for " + ", ".join(unknown))

    gold = out / "gold.v"
    gate = out / "gate.v"
    netlist.write_copy(gold, "gold", flops, cut=False)
    netlist.write_copy(gate, "gate", flops, cut=True)
    cut_list = out / "cut_flops.txt"
    cut_list.write_text("".join(bare(flop.name) + "\n" for flop in flops))

    # Every cell is read as a blackbox first; the second read gives a model to each cell whose
    # outputs all have a function, and the rest (clock gates, macros) stay blackboxes.
    read_blackboxes = "\n".join(f"read_liberty -lib {path}" for path in args.liberty)
    read_functions = "\n".join(
        f"read_liberty -ignore_miss_func -ignore_buses {path}" for path in args.liberty
    )
    files = {
        "gold": gold,
        "gate": gate,
        "cut_list": cut_list,
        "blackboxes": out / "blackboxes.txt",
        "equiv_json": out / "equiv.json",
        "status": out / "equiv_status.txt",
    }
    for name in ("blackboxes", "equiv_json", "status"):
        files[name].unlink(missing_ok=True)
    script = out / "si_proof.ys"
    script.write_text(
        YOSYS_SCRIPT.format(read_blackboxes=read_blackboxes, read_functions=read_functions, **files)
    )

    log = out / "yosys.log"
    with open(log, "w") as handle:
        try:
            result = subprocess.run(
                [args.yosys, "-q", "-l", str(log), str(script)],
                stdout=subprocess.DEVNULL,
                stderr=subprocess.STDOUT,
            )
        except OSError as error:
            fail(f"cannot run {args.yosys} ({error.strerror})")
    log_text = read_text(log)
    seconds = round(time.time() - start)

    status_text = read_text(files["status"]) if files["status"].is_file() else ""
    status = STATUS.search(status_text)
    if result.returncode != 0 and not status:
        errors = [line for line in log_text.splitlines() if line.startswith("ERROR")]
        reason = errors[-1] if errors else f"status {result.returncode}"
        fail(f"Yosys stopped ({reason}), log {log}")
    if not status:
        fail(f"no equiv_status result in {files['status']}")
    total, proven, unproven = (int(value) for value in status.groups())

    if unproven:
        for line in re.findall(r"Unproven \$equiv \S+: (.*)", status_text)[:10]:
            print(f"  unproven: {line}")
        fail(
            f"{unproven} of {total} $equiv cells unproven with {len(flops)} SI pins cut "
            f"({seconds} s, log {log})"
        )
    if result.returncode != 0:
        fail(f"Yosys stopped with status {result.returncode} after the proof, log {log}")

    blackbox_types = set(read_text(files["blackboxes"]).split())
    compared, registers, blackbox_cells, blackbox_bits, output_bits = check_coverage(
        files["equiv_json"], netlist, flops, sequential, blackbox_types
    )
    if compared != total:
        fail(f"equiv_make gave {compared} $equiv cells, and the proof ended with {total}")

    files["equiv_json"].unlink()

    blackboxes = ", ".join(f"{count} {name}" for name, count in sorted(blackbox_cells.items()))
    print(
        f"{len(flops)} SI pins cut, {registers} registers, {output_bits} output bits and "
        f"{blackbox_bits} input bits of blackboxed cells ({blackboxes}) compared"
    )
    print(f"$equiv cells: {total}, proven {proven}, unproven {unproven}")
    print(
        f"PASS: with scan_en and test_mode at 0 no SI pin reaches a register, macro input or "
        f"output ({len(flops)} SI pins cut, {proven} $equiv proven, 0 unproven, {seconds} s)"
    )


def damage(args):
    netlist = Netlist(args.netlist)
    flops = netlist.scan_flops()
    if not flops:
        fail(f"no scan flops in {args.netlist}")
    tie = next((i for i in netlist.instances if TIE_HIGH.match(i.type) and "H" in i.pins), None)
    if tie is None:
        fail(f"no tie-high cell in {args.netlist}")
    flop = flops[0]
    start, end, old = flop.pins["SE"]
    new = tie.pins["H"][2]
    netlist.write(args.output, [((start, end), new)])
    print(f"SE of {bare(flop.name)} moved from {old.strip()} to {new.strip()} ({bare(tie.name)})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    proof = commands.add_parser("prove", help="run the proof on a netlist")
    proof.add_argument("--netlist", required=True)
    proof.add_argument("--out", required=True)
    proof.add_argument("--liberty", nargs="+", required=True)
    proof.add_argument("--yosys", default="yosys")
    proof.set_defaults(run=prove)

    bad = commands.add_parser("damage", help="copy a netlist with one SE pin on a tie-high net")
    bad.add_argument("--netlist", required=True)
    bad.add_argument("--output", required=True)
    bad.set_defaults(run=damage)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
