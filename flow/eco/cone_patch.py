#!/usr/bin/env python3
# Cone patch of a functional ECO

import argparse
import ast
import subprocess
import gzip
import os
import random
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import spares  # noqa: E402

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=]|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
MASTER = re.compile(r"^([A-Z0-9]+?)x(p\d+|\d+(?:p\d+)?)f?_ASAP7_75t_(R|L|SL)$")
SYMMETRIC = {"AND2", "AND3", "AND4", "AND5", "OR2", "OR3", "OR4", "OR5", "NAND2", "NAND3", "NAND4",
             "NAND5", "NOR2", "NOR3", "NOR4", "NOR5", "XOR2", "XNOR2", "MAJ", "MAJI"}
BUFFERS = {"BUF", "HB1", "HB2", "HB3", "HB4"}
INVERTERS = {"INV", "CKINVDC"}
FLOPS = {"DFFHQN", "SDFH", "SDFL", "DFFLQN", "DFFHQ", "DFFLQ"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def say(text):
    print(f"cone patch: {text}", flush=True)


def function(master):
    match = MASTER.match(master)
    return match.group(1) if match else master


# LEF pin directions
def read_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
        macro = None
        pin = None
        with open(path) as source:
            for line in source:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


# Flat gate-level netlist
class Netlist:
    def __init__(self, path, directions):
        self.path = path
        self.ports = {}
        self.instances = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.alias = {}
        with open(path) as source:
            tokens = TOKEN.findall(COMMENT.sub(" ", source.read()))
        self._parse(tokens, directions)

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def _bits(self, tokens, position, widths):
        token = tokens[position]
        if token == "{":
            bits = []
            position += 1
            while tokens[position] != "}":
                if tokens[position] == ",":
                    position += 1
                    continue
                more, position = self._bits(tokens, position, widths)
                bits.extend(more)
            return bits, position + 1
        if "'" in token:
            size, _, rest = token.partition("'")
            value = int(rest[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[rest[0].lower()])
            size = int(size) if size else 1
            return [f"'{(value >> bit) & 1}" for bit in range(size - 1, -1, -1)], position + 1
        name = token[1:] if token.startswith("\\") else token
        position += 1
        if position < len(tokens) and tokens[position] == "[":
            first = int(tokens[position + 1])
            if tokens[position + 2] == ":":
                second = int(tokens[position + 3])
                step = -1 if first >= second else 1
                return [f"{name}[{bit}]" for bit in range(first, second + step, step)], position + 5
            return [f"{name}[{first}]"], position + 3
        if name in widths and widths[name] is not None:
            msb, lsb = widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)], position
        return [name], position

    def _parse(self, tokens, directions):
        widths = {}
        position = tokens.index("module") + 2
        while tokens[position] != ";":
            position += 1
        position += 1
        while tokens[position] != "endmodule":
            token = tokens[position]
            if token in ("input", "output", "inout", "wire"):
                position += 1
                width = None
                if tokens[position] == "[":
                    width = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                while True:
                    name = tokens[position]
                    name = name[1:] if name.startswith("\\") else name
                    widths[name] = width
                    if token != "wire":
                        bits, _ = self._bits([name], 0, widths)
                        for bit in bits:
                            self.ports[bit] = token
                    position += 1
                    if tokens[position] == ";":
                        break
                    position += 1
                position += 1
            elif token == "assign":
                left, position = self._bits(tokens, position + 1, widths)
                right, position = self._bits(tokens, position + 1, widths)
                for left_bit, right_bit in zip(left, right):
                    self.alias[left_bit] = right_bit
                position += 1
            else:
                master = token
                name = tokens[position + 1]
                name = name[1:] if name.startswith("\\") else name
                position += 3
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    pin = tokens[position + 1]
                    position += 3
                    bits = []
                    if tokens[position] != ")":
                        bits, position = self._bits(tokens, position, widths)
                    position += 1
                    if len(bits) == 1 and pin in directions.get(master, {}):
                        pins[pin] = bits[0]
                    else:
                        for index, bit in enumerate(bits):
                            pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                position += 2
                self.instances[name] = (master, pins)
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                net = self.find(net)
                pins[pin] = net
                direction = directions.get(master, {}).get(pin)
                if direction is None:
                    raise SystemExit(f"cone patch: FAIL ({self.path}: no direction of {master}/{pin})")
                if direction == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def kind(self, name):
        master = self.instances[name][0]
        base = function(master)
        if base in FLOPS:
            return "flop"
        if base in BUFFERS:
            return "buffer"
        if base in INVERTERS:
            return "inverter"
        if base in ("TIEHI", "TIELO"):
            return "tie"
        if PHYSICAL.match(master):
            return "physical"
        if not MASTER.match(master):
            return "macro"
        return "gate"


# Cell functions from Liberty
def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as source:
            for line in source:
                match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"(.*)"', line)
                if match and cell and pin:
                    text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    names = sorted(set(re.findall(r"[A-Z][A-Z0-9]*", text)))
                    functions.setdefault(cell, {})[pin] = (names, compile(text, cell, "eval"), text)
    return functions


# Random words in blocks of different bias, so that long carries and wide
# compares, which even words almost never excite, are seen too
BIASES = (0.5, 0.5, 0.25, 0.75, 0.1, 0.9, 0.03, 0.97, 0.01, 0.99, None, None, None, None, None, None)


def biased_word(generator, width):
    block = width // len(BIASES)
    word = 0
    for bias in BIASES:
        chance = generator.random() if bias is None else bias
        for _ in range(block):
            word = (word << 1) | (generator.random() < chance)
    return word


# Random simulation of the combinational logic, with registers, ports and
# macro outputs as random leaves. Equal words mark nets that are taken as
# equal; the sign-off's equivalence check proves the result.
class Simulation:
    def __init__(self, netlist, functions, register_id, leaves, width):
        self.netlist = netlist
        self.functions = functions
        self.register_id = register_id
        self.leaves = leaves
        self.width = width
        self.mask = (1 << width) - 1
        self.memo = {}

    def leaf(self, key):
        if key not in self.leaves:
            self.leaves[key] = biased_word(self.leaves["random"], self.width)
        return self.leaves[key]

    def net(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            value, pending = self._value(current)
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            self.memo[current] = value
        return self.memo[net]

    def _value(self, net):
        netlist = self.netlist
        if net.startswith("'"):
            return (self.mask if net[1] == "1" else 0), []
        if net not in netlist.driver:
            return self.leaf(("port", net) if net in netlist.ports else ("open", netlist.path, net)), []
        name, pin = netlist.driver[net]
        master, pins = netlist.instances[name]
        kind = netlist.kind(name)
        if kind == "flop":
            return self.leaf(("register", self.register_id(name), pin)), []
        if kind == "macro":
            return self.leaf(("macro", name, pin)), []
        if function(master) == "ICG":
            return self.leaf(("gated clock", netlist.path, name)), []
        if master not in self.functions or pin not in self.functions[master]:
            raise SystemExit(f"cone patch: FAIL (no Liberty function of {master}/{pin})")
        names, code, _ = self.functions[master][pin]
        pending = [pins[other] for other in names if other in pins and pins[other] not in self.memo]
        if pending:
            return None, pending
        values = {other: self.memo[pins[other]] if other in pins else 0 for other in names}
        return eval(code, {}, values) & self.mask, []


# Proof of equal nets with z3, each cone down to the registers, ports and
# macro outputs that both netlists share
def smt(node, symbols):
    if isinstance(node, ast.Expression):
        return smt(node.body, symbols)
    if isinstance(node, ast.BinOp):
        operator = {ast.BitAnd: "and", ast.BitOr: "or", ast.BitXor: "xor"}[type(node.op)]
        return f"({operator} {smt(node.left, symbols)} {smt(node.right, symbols)})"
    if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.Invert):
        return f"(not {smt(node.operand, symbols)})"
    if isinstance(node, ast.Name):
        return symbols[node.id]
    if isinstance(node, ast.Constant):
        return "true" if node.value else "false"
    raise SystemExit(f"cone patch: FAIL (cannot read the Liberty function {ast.dump(node)})")


class Prover:
    def __init__(self, simulations, functions):
        self.simulations = simulations
        self.functions = functions
        self.symbols = {}
        self.lines = []

    def leaf(self, key):
        symbol = "leaf" + str(abs(hash(key)))
        if ("leaf", key) not in self.symbols:
            self.symbols[("leaf", key)] = symbol
            self.lines.append(f"(declare-const {symbol} Bool)")
        return self.symbols[("leaf", key)]

    def term(self, tag, net):
        simulation = self.simulations[tag]
        netlist = simulation.netlist
        stack = [net]
        while stack:
            current = stack[-1]
            if (tag, current) in self.symbols:
                stack.pop()
                continue
            if current.startswith("'"):
                self.symbols[(tag, current)] = "true" if current[1] == "1" else "false"
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            if driver is None:
                self.symbols[(tag, current)] = self.leaf(("port", current) if current in netlist.ports
                                                        else ("open", netlist.path, current))
                stack.pop()
                continue
            name, pin = driver
            master, pins = netlist.instances[name]
            kind = netlist.kind(name)
            if kind == "flop":
                self.symbols[(tag, current)] = self.leaf(("register", simulation.register_id(name), pin))
            elif kind == "macro":
                self.symbols[(tag, current)] = self.leaf(("macro", name, pin))
            elif function(master) == "ICG":
                self.symbols[(tag, current)] = self.leaf(("gated clock", netlist.path, name))
            else:
                names, _, text = self.functions[master][pin]
                pending = [pins[other] for other in names if other in pins and (tag, pins[other]) not in self.symbols]
                if pending:
                    stack.extend(pending)
                    continue
                inputs = {other: self.symbols[(tag, pins[other])] if other in pins else "false" for other in names}
                symbol = f"{tag}{len(self.symbols)}"
                self.lines.append(f"(define-fun {symbol} () Bool {smt(ast.parse(text, mode='eval'), inputs)})")
                self.symbols[(tag, current)] = symbol
            stack.pop()
        return self.symbols[(tag, net)]

    def equal(self, pairs, seconds, inverse=False):
        """Answers unsat where a net of the new netlist equals its net of the
        layout, or with inverse its net's complement"""
        queries = []
        for eco_net, layout_net in pairs:
            right = self.term("layout", layout_net)
            queries.append((self.term("eco", eco_net), f"(not {right})" if inverse else right))
        script = [f"(set-option :timeout {int(seconds * 1000)})"] + self.lines
        for left, right in queries:
            script += ["(push)", f"(assert (not (= {left} {right})))", "(check-sat)", "(pop)"]
        result = subprocess.run(["z3", "-in"], input="\n".join(script) + "\n", capture_output=True, text=True)
        answers = [line.strip() for line in result.stdout.splitlines() if line.strip() in ("sat", "unsat", "unknown")]
        if len(answers) != len(queries):
            raise SystemExit(f"cone patch: FAIL (z3 answered {len(answers)} of {len(queries)} queries: "
                             f"{result.stderr.strip()[:200]} {result.stdout.strip()[:200]})")
        return dict(zip(pairs, answers))


# Spare flops are no registers of the design: they pair with nothing, and
# a layout register without a partner is removed
def flops(netlist):
    return sorted(name for name in netlist.instances if netlist.kind(name) == "flop" and not spares.is_spare(name))


def bus(name):
    return re.sub(r"\[\d+\]", "[]", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--eco", required=True, help="synthesized netlist of the new RTL")
    parser.add_argument("--layout", required=True, help="netlist of the routed base database")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--tcl", required=True, help="patch to write, as odb commands")
    parser.add_argument("--prefix", default="eco_cutoff")
    parser.add_argument("--width", type=int, default=6144, help="random patterns")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rounds", type=int, default=3, help="random seeds that look for changed registers")
    parser.add_argument("--proof-seconds", type=float, default=20.0)
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R",
                        help="master that takes a net from the complement of a layout net")
    args = parser.parse_args()

    directions = read_directions(args.lef)
    functions = read_functions(args.liberty)
    say(f"reading {args.eco}")
    eco = Netlist(args.eco, directions)
    say(f"reading {args.layout}")
    layout = Netlist(args.layout, directions)
    eco_flops = flops(eco)
    layout_flops = set(flops(layout))
    spare_count = sum(1 for name in layout.instances if spares.is_spare(name))
    say(f"{len(eco_flops)} registers in the new netlist, {len(layout_flops)} in the layout, "
        f"{spare_count} spare cells left out")
    leaves = {"random": random.Random(args.seed)}

    def simulations(pairs):
        paired = set(pairs.values())
        return (Simulation(eco, functions, lambda name: pairs.get(name, "eco:" + name), leaves, args.width),
                Simulation(layout, functions, lambda name: name if name in paired else "base:" + name,
                           leaves, args.width))

    def next_state(simulation, netlist, name):
        return simulation.net(netlist.instances[name][1]["D"])

    # Pair the registers by name, then move a pair where another register of
    # the layout has the same next state
    pairs = {name: name for name in eco_flops if name in layout_flops}
    for round_number in range(1, 20):
        eco_sim, layout_sim = simulations(pairs)
        changed = [name for name in eco_flops
                   if name not in pairs or next_state(eco_sim, eco, name) != next_state(layout_sim, layout, pairs[name])]
        changed_set = set(changed)
        taken = {pairs[name] for name in eco_flops if name in pairs and name not in changed_set}
        by_state = defaultdict(list)
        for name in layout_flops - taken:
            by_state[next_state(layout_sim, layout, name)].append(name)
        moves = {}
        for name in changed:
            candidates = by_state.get(next_state(eco_sim, eco, name), [])
            if len(candidates) == 1 and pairs.get(name) != candidates[0]:
                moves[name] = candidates[0]
        say(f"round {round_number}: {len(changed)} registers differ, {len(moves)} paired anew")
        if not moves:
            break
        for name, target in moves.items():
            for other in [other for other, value in pairs.items() if value == target]:
                del pairs[other]
            pairs[name] = target
    eco_sim, layout_sim = simulations(pairs)
    paired = set(pairs.values())

    # Endpoints that differ: register and macro inputs. A change of one bit
    # of a register bus reopens the whole bus, since a carry that reaches the
    # upper bits only in rare states can hide from random words.
    mismatched = []
    for seed in range(args.seed, args.seed + args.rounds):
        if seed != args.seed:
            leaves.clear()
            leaves["random"] = random.Random(seed)
            eco_sim, layout_sim = simulations(pairs)
        for name in eco_flops:
            if (name in pairs and (name, "D") not in mismatched
                    and next_state(eco_sim, eco, name) != next_state(layout_sim, layout, pairs[name])):
                mismatched.append((name, "D"))
        say(f"seed {seed}: {len(mismatched)} registers differ")
    buses = {bus(name) for name, _ in mismatched}
    for name in eco_flops:
        if name in pairs and bus(name) in buses and (name, "D") not in mismatched:
            mismatched.append((name, "D"))
    for name, (master, pins) in eco.instances.items():
        if eco.kind(name) != "macro":
            continue
        if name not in layout.instances:
            raise SystemExit(f"cone patch: FAIL (macro {name} is not in the layout)")
        for pin, net in pins.items():
            if directions[master].get(pin) == "INPUT" and pin in layout.instances[name][1]:
                if eco_sim.net(net) != layout_sim.net(layout.instances[name][1][pin]):
                    mismatched.append((name, pin))
    for port, direction in eco.ports.items():
        if direction == "output" and not port.startswith("scan_out"):
            if eco_sim.net(eco.find(port)) != layout_sim.net(layout.find(port)):
                raise SystemExit(f"cone patch: FAIL (output port {port} changes, which the patch does not handle)")
    new_flops = [name for name in eco_flops if name not in pairs]
    removed_flops = sorted(layout_flops - paired)
    renamed = {name: target for name, target in pairs.items() if name != target}

    # New registers that reach only themselves, one another and endpoints
    # that already match are unobservable, and are left out
    differing = {name for name, _ in mismatched}
    reach = {}
    for name in new_flops:
        ends = set()
        seen = set()
        stack = [eco.instances[name][1].get("QN") or eco.instances[name][1].get("Q")]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if eco.ports.get(net) == "output":
                ends.add(net)
            for load, pin in eco.loads.get(net, []):
                if eco.kind(load) in ("flop", "macro"):
                    ends.add(load if eco.kind(load) == "flop" else f"{load}/{pin}")
                    continue
                for other, other_net in eco.instances[load][1].items():
                    if eco.driver.get(other_net) == (load, other):
                        stack.append(other_net)
        reach[name] = ends
    hidden = set(new_flops)
    while True:
        visible = {name for name in hidden
                   if any(end not in hidden and (end in differing or end not in pairs) for end in reach[name])}
        if not visible:
            break
        hidden -= visible
    for name in sorted(hidden):
        say(f"left out unobservable register {name}")
    new_flops = [name for name in new_flops if name not in hidden]
    say(f"{len(mismatched)} endpoints to reconnect, {len(new_flops)} new registers, "
        f"{len(removed_flops)} registers without a partner, {len(renamed)} registers renamed")

    # Index the layout's nets by their words, preferring the driving net over
    # buffered copies. A gate's net is reused only where the prover finds it
    # equal.
    by_word = {}
    for net in list(layout.driver) + [port for port, direction in layout.ports.items() if direction == "input"]:
        driver = layout.driver.get(net)
        # A spare's tie net reads as a constant, and a patch that took it
        # would tie new logic to a spare
        if driver is not None and spares.is_spare(driver[0]):
            continue
        word = layout_sim.net(net)
        copied = driver is not None and layout.kind(driver[0]) == "buffer"
        if word not in by_word or (by_word[word][1] and not copied):
            by_word[word] = (net, copied)

    # A net of the new netlist is taken from the layout only if its word is
    # there and no net in its cone was missing. Below a missing net, equal
    # words may hide a rare difference (the carry again), so the cone is
    # copied from there on.
    cone = set()
    stack = [eco.instances[name][1][pin] for name, pin in mismatched]
    stack += [eco.instances[name][1]["D"] for name in new_flops]
    while stack:
        net = stack.pop()
        if net in cone:
            continue
        cone.add(net)
        driver = eco.driver.get(net)
        if driver and eco.kind(driver[0]) in ("gate", "inverter", "buffer"):
            stack += [other_net for other, other_net in eco.instances[driver[0]][1].items()
                      if eco.driver.get(other_net) != (driver[0], other)]
    candidates = sorted((net, by_word[eco_sim.net(net)][0]) for net in cone
                        if eco_sim.net(net) in by_word and eco.driver.get(net)
                        and eco.kind(eco.driver[net][0]) in ("gate", "inverter", "buffer"))
    prover = Prover({"eco": eco_sim, "layout": layout_sim}, functions)
    answers = {eco_net: answer for (eco_net, _), answer in prover.equal(candidates, args.proof_seconds).items()}
    say(f"{len(cone)} nets in the cones to copy, {len(candidates)} with a net of the same word in the layout: "
        f"{sum(1 for answer in answers.values() if answer == 'unsat')} proved equal, "
        f"{sum(1 for answer in answers.values() if answer == 'sat')} different, "
        f"{sum(1 for answer in answers.values() if answer == 'unknown')} undecided")

    # A net whose word is missing but whose complement the layout carries is
    # taken through one inverter, if the prover finds it the complement. Its
    # own gate would cost a cell too, and its cone is then not copied.
    mask = eco_sim.mask
    inverse_candidates = []
    for net in sorted(cone):
        word = eco_sim.net(net)
        match = by_word.get(~word & mask)
        if (answers.get(net) == "unsat" or word in (0, mask) or match is None
                or not eco.driver.get(net) or eco.kind(eco.driver[net][0]) not in ("gate", "inverter")):
            continue
        driver = layout.driver.get(match[0])
        if driver is not None and layout.kind(driver[0]) != "tie":
            inverse_candidates.append((net, match[0]))
    inverse_answers = {eco_net: answer for (eco_net, _), answer
                       in prover.equal(inverse_candidates, args.proof_seconds, inverse=True).items()}
    inverses = {eco_net: layout_net for eco_net, layout_net in inverse_candidates
                if inverse_answers[eco_net] == "unsat"}
    say(f"{len(inverse_candidates)} more with the complement of a net's word in the layout: "
        f"{len(inverses)} proved the complement, "
        f"{sum(1 for answer in inverse_answers.values() if answer == 'sat')} not, "
        f"{sum(1 for answer in inverse_answers.values() if answer == 'unknown')} undecided")
    fresh = {}

    def is_fresh(net):
        if net not in fresh:
            driver = eco.driver.get(net)
            kind = eco.kind(driver[0]) if driver else "port"
            if net.startswith("'") or kind == "tie":
                fresh[net] = not tied(net)
            elif kind in ("flop", "macro", "port"):
                fresh[net] = False
            else:
                fresh[net] = answers.get(net) != "unsat"
        return fresh[net]

    # A constant is taken from the layout only where a tie cell drives it,
    # since a net that random words never toggle need not be constant
    def tied(net):
        match = by_word.get(eco_sim.net(net))
        driver = layout.driver.get(match[0]) if match else None
        return driver is not None and layout.kind(driver[0]) == "tie"

    # Registers, macro pins and ports of the new netlist are taken from their
    # partners in the layout by name, never by their words: a gate of the
    # layout whose word matches can still differ in states that the random
    # words missed
    def partner(net):
        driver = eco.driver.get(net)
        if driver is None:
            if net not in layout.ports and layout.find(net) not in layout.driver:
                raise SystemExit(f"cone patch: FAIL (input {net} of the new netlist is not in the layout)")
            return layout.find(net)
        name, pin = driver
        if eco.kind(name) == "flop":
            if name not in pairs:
                raise SystemExit(f"cone patch: FAIL (register {name} has no partner in the layout)")
            target = pairs[name]
        else:
            target = name
        pins = layout.instances[target][1]
        if pin not in pins:
            raise SystemExit(f"cone patch: FAIL (pin {pin} of {target} is not connected in the layout)")
        return pins[pin]

    commands = []
    created = {}
    new_cells = []

    def build(net):
        if net in created:
            return created[net]
        driver = eco.driver.get(net)
        kind = eco.kind(driver[0]) if driver else "port"
        if kind in ("flop", "macro", "port") and not net.startswith("'"):
            return partner(net)
        if not is_fresh(net):
            return by_word[eco_sim.net(net)][0]
        if kind == "buffer":
            return build(eco.instances[driver[0]][1]["A"])
        if net in inverses:
            number = len(new_cells) + 1
            cell = f"{args.prefix}_{number}"
            target = f"{args.prefix}_net_{number}"
            new_cells.append((cell, args.inverter))
            created[net] = target
            commands.append(f"eco_cell {cell} {args.inverter}")
            commands.append(f"eco_net {target}")
            commands.append(f"eco_connect {cell} Y {target}")
            commands.append(f"eco_connect {cell} A {{{inverses[net]}}}")
            return target
        if kind not in ("gate", "inverter", "tie"):
            raise SystemExit(f"cone patch: FAIL (no net of the layout carries {net} of the new netlist)")
        name, pin = driver
        master, pins = eco.instances[name]
        number = len(new_cells) + 1
        cell = f"{args.prefix}_{number}"
        target = f"{args.prefix}_net_{number}"
        new_cells.append((cell, master))
        commands.append(f"eco_cell {cell} {master}")
        outputs = sorted(other for other, other_net in pins.items() if eco.driver.get(other_net) == (name, other))
        for other in outputs:
            other_target = target if other == pin else f"{target}_{other}"
            created[pins[other]] = other_target
            commands.append(f"eco_net {other_target}")
            commands.append(f"eco_connect {cell} {other} {other_target}")
        for other, other_net in sorted(pins.items()):
            if other not in outputs:
                commands.append(f"eco_connect {cell} {other} {{{build(other_net)}}}")
        return target

    # Registers without a partner go; renamed registers pass a temporary
    # name, so that no two share a name on the way
    for name in removed_flops:
        commands.append(f"eco_remove {{{name}}}")
    for name, target in sorted(renamed.items()):
        commands.append(f"eco_rename {{{target}}} {{{target}.eco_moving}}")
    for name, target in sorted(renamed.items()):
        commands.append(f"eco_rename {{{target}.eco_moving}} {{{name}}}")

    # New registers, each on the clock of a kept register with the same clock
    for name in new_flops:
        master, pins = eco.instances[name]
        output = "QN" if "QN" in pins else "Q"
        neighbour = next((other for other in eco_flops
                          if other in pairs and eco.instances[other][1].get("CLK") == pins["CLK"]), None)
        if neighbour is None:
            raise SystemExit(f"cone patch: FAIL (new register {name} shares its clock with no kept register)")
        scan_master = master.replace("DFFHQN", "SDFH")
        target = f"{args.prefix}_q_{len(new_cells)}"
        created[pins[output]] = target
        fresh[pins[output]] = True
        new_cells.append((name, scan_master))
        commands.append(f"eco_net {target}")
        commands.append(f"eco_flop {{{name}}} {scan_master} {{{neighbour}}}")
        commands.append(f"eco_connect {{{name}}} {output} {target}")
    report = []
    for name in new_flops:
        before = len(new_cells)
        commands.append(f"eco_connect {{{name}}} D {{{build(eco.instances[name][1]['D'])}}}")
        report.append(f"{name}/D: {len(new_cells) - before} cells")

    # Reconnect the endpoints
    for name, pin in mismatched:
        before = len(new_cells)
        commands.append(f"eco_connect {{{name}}} {{{pin}}} {{{build(eco.instances[name][1][pin])}}}")
        report.append(f"{name}/{pin}: {len(new_cells) - before} cells")

    with open(args.tcl, "w") as out:
        out.write("# Generated by flow/eco/cone_patch.py; do not edit\n")
        for name, target in sorted(renamed.items()):
            out.write(f"# renamed {target} -> {name}\n")
        for line in report:
            out.write(f"# endpoint {line}\n")
        for cell, master in new_cells:
            out.write(f"# new {master} {cell}\n")
        out.write("\n".join(commands) + "\n")
    say(f"{len(new_cells)} cells to add ({len(new_flops)} registers), {len(removed_flops)} registers to remove")
    say(f"wrote {args.tcl}")


if __name__ == "__main__":
    main()
