#!/usr/bin/env python3
# ==============================================================================
# cones.py   Functional patch between two synthesised netlists
# ==============================================================================
"""Writes the netlist edits of a functional ECO as Tcl commands.

The released netlist comes from the released RTL, the reference netlist from
the patched RTL, both from the same synthesis script. ABC maps the two
differently all over the block, so nets are compared by function: both are
simulated on the same random values of their register outputs, ports and
macro outputs.

A register that the reference adds, or whose data input has another value,
has changed. A changed register whose change depends on a few signals only
keeps its released cone, and an XOR with the difference goes in front of its
data pin. The difference is synthesised from its truth table. Any other
changed register gets its reference cone, copied gate by gate down to nets
that the released netlist has.

Simulation alone misses a difference that shows only on rare values (a CRC
of zero), so yices proves each step, and the patch is written only when every
proof holds:
- a register whose reference cone reads a new register, and which simulation
  found unchanged, is proved unchanged;
- each XOR difference is proved: released data XOR difference = reference data;
- each net where a copied cone meets the released netlist is proved equal
  (or complementary) to its released partner.
A failed proof gives a counterexample, which is added to the simulation's
patterns, and the analysis runs again (at most REFINEMENTS times).

usage: cones.py RELEASED.v REFERENCE.v DATABASE_CELLS WORK LIBERTY... OUT.tcl
"""

import gzip
import os
import random
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from itertools import count, product

OUTPUT_PINS = {"Y", "QN", "GCLK", "rd_out", "L", "H"}
REGISTERS   = ("DFFHQN", "DFFLQN", "SDFH", "DLL", "DHL")
LEAF_CELLS  = REGISTERS + ("fakeram", "ICG", "TIE")
PATTERNS    = 4096
MASK        = (1 << PATTERNS) - 1

# A net that is 1 (or 0) in fewer patterns than this could match an
# unrelated net by chance, so a match needs a proof
BALANCE = PATTERNS // 64

# A difference of up to this many signals is synthesised from its table
DELTA_INPUTS = 10

INVERTER = "INVx1_ASAP7_75t_R"

# Rounds of simulation with the proofs' counterexamples added
REFINEMENTS = 8

# Proofs that run at once, and the time that one may take
PROOF_JOBS    = int(os.environ.get("ECO_THREADS", "8"))
PROOF_SECONDS = 900


# ------------------------------------------------------------------------------
# Netlist reader
# ------------------------------------------------------------------------------

def unescape(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def normal(net):
    net = net.strip()
    if re.fullmatch(r"\d+'[hb][0-9a-fA-F]+", net):
        return "const:" + str(int(net.split("'")[1][1:], 16 if "h" in net else 2))
    return unescape(net)


def is_output(pin):
    return pin.split("[")[0] in OUTPUT_PINS


def is_register(cell_type):
    return cell_type.startswith(REGISTERS)


def function_name(cell_type):
    return cell_type.split("x")[0] if "_ASAP7_" in cell_type else cell_type


def data_pins(pins):
    return [(pin, net) for pin, net in sorted(pins.items()) if not is_output(pin) and pin != "CLK"]


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.cells = {}
        text = open(path).read()
        for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", text, re.M):
            for name in names.split(","):
                name = name.strip()
                if width:
                    high, low = [int(value) for value in re.findall(r"\d+", width)]
                    for index in range(low, high + 1):
                        self.ports[f"{name}[{index}]"] = direction
                else:
                    self.ports[name] = direction
        for match in re.finditer(r"^  ([A-Za-z][A-Za-z0-9_]*) (\\\S+ |\S+) \((.*?)\n  \);", text, re.M | re.S):
            cell_type, name, body = match.group(1), unescape(match.group(2)), match.group(3)
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\((.*?)\)(?:,|\s*$)", body, re.M | re.S):
                net = net.strip()
                bits = [part.strip() for part in net[1:-1].split(",")] if net.startswith("{") else [net]
                if len(bits) == 1:
                    pins[pin] = normal(bits[0])
                else:
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = normal(bit)
            self.cells[name] = (cell_type, pins)
        self.index_drivers()
        self.values = {}

    def index_drivers(self):
        self.driver = {}
        for name, (cell_type, pins) in self.cells.items():
            for pin, net in pins.items():
                if is_output(pin):
                    self.driver[net] = (name, pin)

    def rename(self, old, new):
        self.cells[new] = self.cells.pop(old)
        for pin, net in self.cells[new][1].items():
            if is_output(pin):
                self.driver[net] = (new, pin)

    def leaf(self, net):
        if net.startswith("const:"):
            return net
        if net not in self.driver:
            if net in self.ports:
                return "port:" + net
            raise SystemExit(f"cones.py: net {net} has no driver")
        name, pin = self.driver[net]
        if self.cells[name][0].startswith(LEAF_CELLS):
            return f"cell:{name}:{pin}"
        return None

    def inputs(self, net):
        name, _ = self.driver[net]
        return [input_net for pin, input_net in self.cells[name][1].items() if not is_output(pin)]

    def cone(self, net):
        """Gates of a net's cone in topological order, and its leaves"""
        order, leaves, seen = [], set(), set()
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if expanded:
                order.append(current)
                continue
            if current in seen:
                continue
            seen.add(current)
            leaf = self.leaf(current)
            if leaf is not None:
                leaves.add(current)
                continue
            stack.append((current, True))
            stack.extend((input_net, False) for input_net in self.inputs(current))
        return order, leaves


# ------------------------------------------------------------------------------
# Cell functions from Liberty
# ------------------------------------------------------------------------------

def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]+)\"", line)
                if match and cell:
                    expression = match.group(1).replace("!", " ~").replace("*", "&").replace("+", "|").strip()
                    functions[(function_name(cell), pin)] = compile(expression, cell, "eval")
    return functions


# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

class Simulator:
    """Random values on every leaf; pattern k holds counterexample k"""

    def __init__(self, functions, counterexamples):
        self.functions = functions
        self.counterexamples = counterexamples
        self.leaves = {}

    def leaf_value(self, netlist, net):
        leaf = netlist.leaf(net)
        if leaf.startswith("const:"):
            return MASK if leaf == "const:1" else 0
        if leaf not in self.leaves:
            value = random.getrandbits(PATTERNS)
            for pattern, model in enumerate(self.counterexamples):
                if leaf in model:
                    value = (value & ~(1 << pattern)) | (model[leaf] << pattern)
            self.leaves[leaf] = value
        return self.leaves[leaf]

    def gate(self, netlist, net, values):
        name, pin = netlist.driver[net]
        cell_type, pins = netlist.cells[name]
        code = self.functions.get((function_name(cell_type), pin))
        if code is None:
            raise SystemExit(f"cones.py: no function for {cell_type} pin {pin}")
        scope = {p: values[n] for p, n in pins.items() if not is_output(p)}
        return eval(code, {}, scope) & MASK

    def run(self, netlist):
        values = netlist.values
        for net in list(netlist.driver) + list(netlist.ports):
            if net in values:
                continue
            order, leaves = netlist.cone(net)
            for leaf in leaves:
                if leaf not in values:
                    values[leaf] = self.leaf_value(netlist, leaf)
            for current in order:
                if current not in values:
                    values[current] = self.gate(netlist, current, values)

    def rerun(self, netlist, order, values):
        for current in order:
            values[current] = self.gate(netlist, current, values)


def balanced(value):
    ones = bin(value).count("1")
    return BALANCE <= ones <= PATTERNS - BALANCE


# ------------------------------------------------------------------------------
# Proofs
# ------------------------------------------------------------------------------

class Prover:
    """Equality of two nets by yices-sat, with a counterexample where they differ"""

    def __init__(self, functions, work):
        self.functions = functions
        self.work = work
        self.tables = {}
        self.numbers = count(1)
        self.count = 0

    def table(self, cell_type, pin, inputs):
        key = (function_name(cell_type), pin)
        if key not in self.tables:
            rows = []
            for combination in product((0, 1), repeat=len(inputs)):
                scope = dict(zip(inputs, combination))
                rows.append((combination, eval(self.functions[key], {}, scope) & 1))
            self.tables[key] = rows
        return self.tables[key]

    def encode(self, first, first_net, second, second_net, complement=False, difference=None):
        """CNF that is satisfiable where first != second (XOR difference), and its leaf variables

        difference is (support, cubes): an OR of cubes over the support's leaves,
        XORed into the second net.
        """
        variables = {}
        clauses = []

        def variable(key):
            if key not in variables:
                variables[key] = len(variables) + 1
            return variables[key]

        def cone(netlist, net, tag):
            order, leaves = netlist.cone(net)
            for leaf in leaves:
                name = netlist.leaf(leaf)
                if name.startswith("const:"):
                    clauses.append([variable(name)] if name == "const:1" else [-variable(name)])
                variables[(tag, leaf)] = variable(name)
            for current in order:
                cell, pin = netlist.driver[current]
                cell_type, pins = netlist.cells[cell]
                inputs = sorted(p for p in pins if not is_output(p))
                input_variables = [variables[(tag, pins[p])] for p in inputs]
                output = variable((tag, current))
                for combination, result in self.table(cell_type, pin, inputs):
                    clause = [-v if bit else v for v, bit in zip(input_variables, combination)]
                    clause.append(output if result else -output)
                    clauses.append(clause)
            return variables[(tag, net)]

        first_variable = cone(first, first_net, "first")
        second_variable = cone(second, second_net, "second")
        if complement:
            second_variable = -second_variable
        if difference is not None:
            support, cube_list = difference
            terms = []
            for index, cube in enumerate(cube_list):
                term = variable(("cube", index))
                literals = [variable(support[k]) if level else -variable(support[k]) for k, level in cube.items()]
                for literal in literals:
                    clauses.append([-term, literal])
                clauses.append([term] + [-literal for literal in literals])
                terms.append(term)
            delta = variable(("delta",))
            for term in terms:
                clauses.append([-term, delta])
            clauses.append([-delta] + terms)
            patched = variable(("patched",))
            clauses += [[-patched, second_variable, delta], [-patched, -second_variable, -delta],
                        [patched, -second_variable, delta], [patched, second_variable, -delta]]
            second_variable = patched
        clauses.append([first_variable, second_variable])
        clauses.append([-first_variable, -second_variable])
        lines = [f"p cnf {len(variables)} {len(clauses)}\n"]
        lines += [" ".join(str(v) for v in clause) + " 0\n" for clause in clauses]
        leaves = {key: index for key, index in variables.items()
                  if isinstance(key, str) and not key.startswith("const:")}
        return "".join(lines), leaves

    def solve(self, cnf, leaves):
        """(True, None) where the nets are equal, (False, counterexample) where not"""
        number = next(self.numbers)
        self.count = max(self.count, number)
        path = os.path.join(self.work, f"proof_{number}.cnf")
        with open(path, "w") as out:
            out.write(cnf)
        try:
            result = subprocess.run(["yices-sat", "--model", path], capture_output=True, text=True,
                                    timeout=PROOF_SECONDS)
        except subprocess.TimeoutExpired:
            raise SystemExit(f"cones.py: yices-sat did not decide {path} in {PROOF_SECONDS} s")
        lines = result.stdout.split("\n")
        verdict = lines[0].strip()
        if verdict == "unsat":
            os.remove(path)
            return True, None
        if verdict != "sat":
            raise SystemExit(f"cones.py: yices-sat gave '{result.stdout.strip()}' {result.stderr.strip()}")
        assignment = {abs(int(v)): int(v) > 0 for v in " ".join(lines[1:]).split() if v != "0"}
        os.remove(path)
        return False, {name: int(assignment.get(index, False)) for name, index in leaves.items()}

    def equal(self, first, first_net, second, second_net, complement=False):
        return self.solve(*self.encode(first, first_net, second, second_net, complement))[0]

    def equal_many(self, jobs):
        """Proofs of (first, first_net, second, second_net, difference) side by side"""
        with ThreadPoolExecutor(max_workers=PROOF_JOBS) as pool:
            futures = []
            for first, first_net, second, second_net, difference in jobs:
                cnf, leaves = self.encode(first, first_net, second, second_net, difference=difference)
                futures.append(pool.submit(self.solve, cnf, leaves))
            return [future.result() for future in futures]


# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------

def main():
    released_path, reference_path, database_path, work = sys.argv[1:5]
    liberty_paths, out_path = sys.argv[5:-1], sys.argv[-1]
    os.makedirs(work, exist_ok=True)

    functions = read_functions(liberty_paths)
    released = Netlist(released_path)
    reference = Netlist(reference_path)
    database = {}
    for line in open(database_path):
        name, master = line.rstrip("\n").split("\t")
        database[name.replace("\\", "")] = function_name(master)

    # Registers that synthesis left without a name are paired in order
    unnamed = [[name for name, (cell_type, _) in netlist.cells.items()
                if is_register(cell_type) and re.fullmatch(r"_\d+_", name)] for netlist in (released, reference)]
    if len(unnamed[0]) != len(unnamed[1]):
        raise SystemExit(f"cones.py: {len(unnamed[0])} unnamed registers released, {len(unnamed[1])} in the reference")
    aliases = {}
    for index, names in enumerate(zip(*unnamed)):
        alias = f"unnamed_register_{index}"
        aliases[alias] = names[0]
        database[alias] = database[names[0]]
        for netlist, name in zip((released, reference), names):
            netlist.rename(name, alias)

    prover = Prover(functions, work)
    new_registers = {name for name, (cell_type, _) in reference.cells.items()
                     if is_register(cell_type) and name not in released.cells}

    # Registers of both netlists whose reference cone reads a new register:
    # their change, if any, can show on rare values only, so each is proved
    new_leaves = {f"cell:{name}:{pin}" for name in new_registers
                  for pin in reference.cells[name][1] if is_output(pin)}
    candidates = []
    for name, (cell_type, pins) in sorted(reference.cells.items()):
        if not is_register(cell_type) or name in new_registers:
            continue
        released_pins = released.cells[name][1]
        for pin, net in data_pins(pins):
            if any(reference.leaf(leaf) in new_leaves for leaf in reference.cone(net)[1]):
                candidates.append((name, pin, net, released_pins[pin]))

    # Simulation, differences and proofs, until every proof holds
    counterexamples = []
    proved = set()
    for refinement in range(REFINEMENTS + 1):
        random.seed(1)
        released.values = {}
        reference.values = {}
        simulator = Simulator(functions, counterexamples)
        simulator.run(released)
        simulator.run(reference)

        # Registers whose data input changed, or that are new
        changed = []
        for name, (cell_type, pins) in sorted(reference.cells.items()):
            if not is_register(cell_type):
                continue
            if name in new_registers:
                changed.append((name, "new"))
                continue
            released_pins = released.cells[name][1]
            for pin, net in data_pins(pins):
                if reference.values[net] != released.values[released_pins[pin]]:
                    changed.append((name, "changed"))
                    break
        changed_names = {name for name, _ in changed}

        # Changed registers with a small difference keep their cones
        edits = []
        for name, kind in changed:
            if kind == "new":
                continue
            cell_type, pins = reference.cells[name]
            released_pins = released.cells[name][1]
            for pin, net in data_pins(pins):
                old_net = released_pins[pin]
                if not reference.values[net] ^ released.values[old_net]:
                    continue
                support = difference_support(simulator, reference, net, released, old_net)
                table = None
                if support is not None:
                    table = difference_table(simulator, reference, net, released, old_net, support)
                cube_list = cubes(table, len(support)) if table is not None else []
                if not cube_list or len(cube_list) > 5 or any(not cube for cube in cube_list):
                    reason = (f"more than {DELTA_INPUTS} signals" if support is None else
                              f"{len(support)} signals, {len(cube_list)} cubes" if table is not None else
                              f"more than its {len(support)} signals")
                    print(f"cones.py: refinement {refinement}: copy {name} {pin}: its difference depends on {reason}")
                    edits.append(("copy", name, pin, net))
                    continue
                edits.append(("xor", name, pin, net, old_net, support, cube_list))
        for name in sorted(new_registers):
            for pin, net in data_pins(reference.cells[name][1]):
                edits.append(("copy", name, pin, net))

        jobs = []
        keys = []
        for name, pin, net, old_net in candidates:
            key = ("same", name, pin)
            if name not in changed_names and key not in proved:
                jobs.append((reference, net, released, old_net, None))
                keys.append(key)
        for edit in edits:
            if edit[0] == "xor":
                _, name, pin, net, old_net, support, cube_list = edit
                key = ("xor", name, pin, tuple(support), repr(cube_list))
                if key not in proved:
                    jobs.append((reference, net, released, old_net, (support, cube_list)))
                    keys.append(key)
        failed = []
        for key, (holds, model) in zip(keys, prover.equal_many(jobs)):
            if holds:
                proved.add(key)
            else:
                failed.append(model)
                print(f"cones.py: refinement {refinement}: not proved: {key[0]} {key[1]} {key[2]}")
        print(f"cones.py: refinement {refinement}: {len(changed)} registers changed, {len(jobs)} proofs, "
              f"{len(failed)} counterexamples", flush=True)
        if not failed:
            break
        counterexamples.extend(failed)
    else:
        raise SystemExit(f"cones.py: proofs still fail after {REFINEMENTS} refinements")

    # Released nets by value, where the database has their driver
    known = {}
    for net, (driver, pin) in released.driver.items():
        cell_type = released.cells[driver][0]
        if driver not in database:
            continue
        if database[driver] != function_name(cell_type) and not is_register(cell_type):
            continue
        known.setdefault(released.values[net], []).append(net)
    for net, direction in released.ports.items():
        if direction == "input":
            known.setdefault(released.values[net], []).append(net)

    matches = {}
    inverters = []

    def match(net):
        """The released net equal to a reference net, or None: every match is proved"""
        if net in matches:
            return matches[net]
        found = None
        if net.startswith("const:"):
            found = ("const", net.split(":")[1], "")
        elif net in reference.driver and reference.driver[net][0] in new_registers:
            found = ("new", net, "")
        else:
            value = reference.values[net]
            for complement in (False, True):
                candidates = proven(net, known.get(value ^ MASK if complement else value, []), complement)
                if candidates:
                    chosen = candidates[0]
                    if chosen in released.driver:
                        driver, pin = released.driver[chosen]
                        found = ("pin", aliases.get(driver, driver), pin)
                    else:
                        found = ("port", chosen, "")
                    if complement:
                        inverters.append((net, found))
                        found = ("new", net, "")
                    break
        matches[net] = found
        return found

    def leaf_names(netlist, net):
        return frozenset(netlist.leaf(leaf) for leaf in netlist.cone(net)[1])

    def proven(net, candidates, complement):
        if len(candidates) > 8:
            support = leaf_names(reference, net)
            candidates = [c for c in candidates[:400] if leaf_names(released, c) == support]
        for candidate in candidates[:8]:
            if prover.equal(reference, net, released, candidate, complement):
                return [candidate]
        return []

    # Cone copies
    copied = []
    seen = set()
    pending = [edit[3] for edit in edits if edit[0] == "copy"]
    while pending:
        net = pending.pop()
        if net in seen or match(net) is not None:
            continue
        seen.add(net)
        leaf = reference.leaf(net)
        if leaf is not None:
            raise SystemExit(f"cones.py: {leaf} of the reference has no released equal")
        copied.append(reference.driver[net][0])
        pending.extend(reference.inputs(net))

    def leaf_source(leaf):
        kind, name, pin = (leaf.split(":") + [""])[:3]
        if kind == "port":
            return ("port", name, "")
        if name in new_registers:
            return ("new", reference.cells[name][1][pin], "")
        return ("pin", aliases.get(name, name), pin)

    def text(found):
        kind, first, second = found
        return f"{kind} {{{first}}} {second}".rstrip()

    with open(out_path, "w") as out:
        out.write("# Generated by flow/eco1/cones.py: do not edit\n")
        out.write(f"# released:  {os.path.basename(released_path)} of release 1.0\n")
        out.write(f"# reference: {os.path.basename(reference_path)} of the patched RTL\n\n")
        for name, kind in changed:
            out.write(f"eco_register {kind} {{{name}}} {reference.cells[name][0]}\n")
        for name in sorted(copied):
            out.write(f"eco_gate {{{name}}} {reference.cells[name][0]}\n")
        for name in sorted(copied):
            cell_type, pins = reference.cells[name]
            for pin, net in sorted(pins.items()):
                if is_output(pin):
                    out.write(f"eco_drive {{{name}}} {pin} {{{net}}}\n")
                else:
                    out.write(f"eco_load {{{name}}} {pin} {text(match(net) or ('new', net, ''))}\n")
        for index, (net, found) in enumerate(inverters):
            out.write(f"eco_gate {{eco_inverter_{index}}} {INVERTER}\n")
            out.write(f"eco_load {{eco_inverter_{index}}} A {text(found)}\n")
            out.write(f"eco_drive {{eco_inverter_{index}}} Y {{{net}}}\n")
        for name in sorted(new_registers):
            for pin, net in sorted(reference.cells[name][1].items()):
                if is_output(pin):
                    out.write(f"eco_drive {{{name}}} {pin} {{{net}}}\n")
        delta_index = 0
        terms_written = {}
        for edit in edits:
            if edit[0] == "copy":
                _, name, pin, net = edit
                out.write(f"eco_load {{{name}}} {pin} {text(match(net) or ('new', net, ''))}\n")
            else:
                _, name, pin, net, old_net, support, cube_list = edit
                write_difference(out, f"eco_delta_{delta_index}", name, pin, support, cube_list,
                                 [leaf_source(leaf) for leaf in support], text, terms_written)
                delta_index += 1
        for name in sorted(new_registers):
            clock = reference.cells[name][1]["CLK"]
            sibling = next((other for other, (cell_type, pins) in sorted(reference.cells.items())
                            if other not in new_registers and is_register(cell_type)
                            and pins.get("CLK") == clock and other in database), None)
            if sibling is None:
                raise SystemExit(f"cones.py: no released register shares the clock of {name}")
            out.write(f"eco_clock {{{name}}} {{{aliases.get(sibling, sibling)}}}\n")

    xors = sum(edit[0] == "xor" for edit in edits)
    print(f"cones.py: {len(changed)} registers changed ({len(new_registers)} new), "
          f"{xors} difference gates, {len(copied)} gates copied, {len(inverters)} inverters, "
          f"{prover.count} proofs, {len(counterexamples)} counterexamples in {refinement} refinements")
    for name, kind in changed:
        print(f"cones.py: {kind:8s} {name}")
    for edit in edits:
        if edit[0] == "xor":
            print(f"cones.py: xor      {edit[1]} {edit[2]} on {len(edit[5])} signals")


# ------------------------------------------------------------------------------
# Differences
# ------------------------------------------------------------------------------

AND_GATES = {2: "AND2x2_ASAP7_75t_R", 3: "AND3x1_ASAP7_75t_R", 4: "AND4x1_ASAP7_75t_R", 5: "AND5x1_ASAP7_75t_R"}
OR_GATES  = {2: "OR2x2_ASAP7_75t_R", 3: "OR3x1_ASAP7_75t_R", 4: "OR4x1_ASAP7_75t_R", 5: "OR5x1_ASAP7_75t_R"}
XOR_GATE  = "XOR2x2_ASAP7_75t_R"
PINS      = "ABCDE"


def write_difference(out, prefix, register, pin, support, cube_list, sources, text, terms_written):
    """The difference as inverters, an AND a cube and an OR, XORed into the data pin

    Registers with the same difference share its gates.
    """
    key = (tuple(support), repr(cube_list))
    if key in terms_written:
        write_xor(out, prefix, register, pin, terms_written[key])
        return
    if not cube_list or len(cube_list) > 5 or any(not cube for cube in cube_list):
        raise SystemExit(f"cones.py: the difference at {register} needs {cube_list}")
    inverted = {}
    terms = []
    for cube_index, cube in enumerate(cube_list):
        literals = []
        for index, level in sorted(cube.items()):
            if level:
                literals.append(text(sources[index]))
                continue
            if index not in inverted:
                gate = f"{prefix}_inverter_{index}"
                out.write(f"eco_gate {{{gate}}} {INVERTER}\n")
                out.write(f"eco_load {{{gate}}} A {text(sources[index])}\n")
                out.write(f"eco_drive {{{gate}}} Y {{{gate}_y}}\n")
                inverted[index] = f"new {{{gate}_y}}"
            literals.append(inverted[index])
        # A cube of more than five literals takes an AND4 of its first four
        part = 0
        while len(literals) > 5:
            gate = f"{prefix}_cube_{cube_index}_part_{part}"
            out.write(f"eco_gate {{{gate}}} {AND_GATES[4]}\n")
            for literal_pin, literal in zip(PINS, literals[:4]):
                out.write(f"eco_load {{{gate}}} {literal_pin} {literal}\n")
            out.write(f"eco_drive {{{gate}}} Y {{{gate}_y}}\n")
            literals = [f"new {{{gate}_y}}"] + literals[4:]
            part += 1
        if len(literals) == 1:
            terms.append(literals[0])
            continue
        gate = f"{prefix}_cube_{cube_index}"
        out.write(f"eco_gate {{{gate}}} {AND_GATES[len(literals)]}\n")
        for literal_pin, literal in zip(PINS, literals):
            out.write(f"eco_load {{{gate}}} {literal_pin} {literal}\n")
        out.write(f"eco_drive {{{gate}}} Y {{{gate}_y}}\n")
        terms.append(f"new {{{gate}_y}}")
    if len(terms) > 1:
        gate = f"{prefix}_sum"
        out.write(f"eco_gate {{{gate}}} {OR_GATES[len(terms)]}\n")
        for term_pin, term in zip(PINS, terms):
            out.write(f"eco_load {{{gate}}} {term_pin} {term}\n")
        out.write(f"eco_drive {{{gate}}} Y {{{gate}_y}}\n")
        terms = [f"new {{{gate}_y}}"]
    terms_written[key] = terms[0]
    write_xor(out, prefix, register, pin, terms[0])


def write_xor(out, prefix, register, pin, term):
    gate = f"{prefix}_xor"
    out.write(f"eco_gate {{{gate}}} {XOR_GATE}\n")
    out.write(f"eco_load {{{gate}}} A data {{{register}}} {pin}\n")
    out.write(f"eco_load {{{gate}}} B {term}\n")
    out.write(f"eco_drive {{{gate}}} Y {{{gate}_y}}\n")
    out.write(f"eco_load {{{register}}} {pin} new {{{gate}_y}}\n")


def difference_support(simulator, reference, net, released, old_net):
    """Leaves that the difference of two nets depends on, by flipping groups"""
    reference_order, reference_leaves = reference.cone(net)
    released_order, released_leaves = released.cone(old_net)
    leaves = sorted({reference.leaf(leaf) for leaf in reference_leaves} |
                    {released.leaf(leaf) for leaf in released_leaves})
    leaves = [leaf for leaf in leaves if not leaf.startswith("const:")]

    def delta(flipped):
        values = []
        for netlist, order, top in ((reference, reference_order, net), (released, released_order, old_net)):
            local = dict(netlist.values)
            for leaf_net in netlist.cone(top)[1]:
                name = netlist.leaf(leaf_net)
                if name in flipped:
                    local[leaf_net] = ~local[leaf_net] & MASK
            simulator.rerun(netlist, order, local)
            values.append(local[top])
        return values[0] ^ values[1]

    base = delta(set())
    support = []
    groups = [leaves]
    while groups:
        group = groups.pop()
        if delta(set(group)) == base:
            continue
        if len(group) == 1:
            support.append(group[0])
            if len(support) > DELTA_INPUTS:
                return None
            continue
        half = len(group) // 2
        groups.extend([group[:half], group[half:]])
    return sorted(support)


def difference_table(simulator, reference, net, released, old_net, support):
    """Truth table of the difference over its support, as a number, or None

    The table is taken on two backgrounds of the other leaves: where they
    differ, the difference depends on more than the support.
    """
    size = 1 << len(support)
    table = None
    for background in range(2):
        row_values = 0
        for row in range(size):
            setting = {leaf: (row >> index) & 1 for index, leaf in enumerate(support)}
            values = []
            for netlist, top in ((reference, net), (released, old_net)):
                order, leaves = netlist.cone(top)
                local = {}
                for leaf_net in leaves:
                    name = netlist.leaf(leaf_net)
                    if name in setting:
                        local[leaf_net] = MASK if setting[name] else 0
                    else:
                        local[leaf_net] = MASK if (netlist.values[leaf_net] >> background) & 1 else 0
                simulator.rerun(netlist, order, local)
                values.append(local[top] & 1)
            if values[0] ^ values[1]:
                row_values |= 1 << row
        if table is not None and row_values != table:
            return None
        table = row_values
    return table


def cubes(table, width):
    """Prime cubes of a table as {input: level}"""
    rows = [row for row in range(1 << width) if (table >> row) & 1]
    covered = set()
    result = []
    for row in rows:
        if row in covered:
            continue
        cube = {index: (row >> index) & 1 for index in range(width)}
        for index in range(width):
            trial = {k: v for k, v in cube.items() if k != index}
            members = [r for r in range(1 << width) if all((r >> k) & 1 == v for k, v in trial.items())]
            if all((table >> r) & 1 for r in members):
                cube = trial
        result.append(cube)
        covered.update(r for r in rows if all((r >> k) & 1 == v for k, v in cube.items()))
    return result


if __name__ == "__main__":
    main()
