#!/usr/bin/env python3
# Spare-cell patch of a metal-only change

import argparse
import difflib
import os
import random
import re
import sys
from itertools import combinations

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(HERE, ".."))
import cone_patch as cone  # noqa: E402
import spares  # noqa: E402

ID_LINE = re.compile(r"^\s*localparam\s+logic\s*\[31:0\]\s*ID_VALUE\s*=\s*32'h([0-9a-fA-F_]+)\s*;")
ADDRESS_LINE = re.compile(r"^\s*localparam\s+logic\s*\[13:0\]\s*ADDRESS_ID\s*=\s*14'd(\d+)\s*;")
READ_REGISTER = re.compile(r"^u_reg_port\.read_hold_q\[(\d+)\]")
ADDRESS_REGISTER = re.compile(r"^u_reg_port\.address_q\[(\d+)\]")

# Spare masters and their pins
AO22 = "AO22x1_ASAP7_75t_R"
OA22 = "OA22x2_ASAP7_75t_R"
NAND2 = "NAND2x1_ASAP7_75t_R"
NOR2 = "NOR2x1_ASAP7_75t_R"
INV = "INVx1_ASAP7_75t_R"
OUTPUT = {AO22: "Y", OA22: "Y", NAND2: "Y", NOR2: "Y", INV: "Y"}

# The top's reset synchronizers use flops with asynchronous set and reset
cone.FLOPS.add("DFFASRHQN")


def say(text):
    print(f"spare patch: {text}", flush=True)


def fail(text):
    raise SystemExit(f"spare patch: FAIL ({text})")


# The RTL difference: one constant of the register bank
def rtl_change(before, after):
    names = sorted(set(os.listdir(before)) | set(os.listdir(after)))
    changed = []
    for name in names:
        first, second = os.path.join(before, name), os.path.join(after, name)
        if os.path.isdir(first) or os.path.isdir(second):
            continue
        if not (os.path.exists(first) and os.path.exists(second)):
            fail(f"{name} is in only one of {before} and {after}")
        if open(first).read() != open(second).read():
            changed.append(name)
    if changed != ["bvp_reg_bank.sv"]:
        fail(f"the RTL change must be in bvp_reg_bank.sv alone, not in {', '.join(changed) or 'no file'}")
    old_lines = open(os.path.join(before, "bvp_reg_bank.sv")).read().splitlines()
    new_lines = open(os.path.join(after, "bvp_reg_bank.sv")).read().splitlines()
    removed, added = [], []
    for line in difflib.unified_diff(old_lines, new_lines, lineterm="", n=0):
        if line.startswith("---") or line.startswith("+++") or line.startswith("@@"):
            continue
        (removed if line.startswith("-") else added).append(line[1:])
    if len(removed) != 1 or len(added) != 1 or not ID_LINE.match(removed[0]) or not ID_LINE.match(added[0]):
        fail("the change of bvp_reg_bank.sv must be its ID_VALUE line alone")
    old = int(ID_LINE.match(removed[0]).group(1).replace("_", ""), 16)
    new = int(ID_LINE.match(added[0]).group(1).replace("_", ""), 16)
    address = None
    for line in new_lines:
        if ADDRESS_LINE.match(line):
            address = int(ADDRESS_LINE.match(line).group(1))
    if address is None:
        fail("no ADDRESS_ID in bvp_reg_bank.sv")
    flips = {bit: (new >> bit) & 1 for bit in range(32) if ((old ^ new) >> bit) & 1}
    return old, new, address, flips


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl-before", required=True, help="RTL folder of the released revision")
    parser.add_argument("--rtl-after", required=True, help="RTL folder with the change")
    parser.add_argument("--layout", required=True, help="netlist of the routed top")
    parser.add_argument("--eco", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the top, for places")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--tcl", required=True, help="patch to write, as odb commands")
    parser.add_argument("--used", required=True, help="list of the spares used")
    parser.add_argument("--prefix", default="eco_id")
    parser.add_argument("--width", type=int, default=16384)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--proof-seconds", type=float, default=60.0)
    parser.add_argument("--tries", type=int, default=12, help="ways of the term to try in z3")
    args = parser.parse_args()

    old, new, address, flips = rtl_change(args.rtl_before, args.rtl_after)
    say(f"ID_VALUE {old:08x} -> {new:08x}, read at address {address}; bits "
        + ", ".join(f"{bit} to {value}" for bit, value in sorted(flips.items())))

    directions = cone.read_directions(args.lef)
    functions = cone.read_functions(args.liberty)
    say(f"reading {args.layout}")
    layout = cone.Netlist(args.layout, directions)
    say(f"reading {args.eco}")
    eco = cone.Netlist(args.eco, directions)
    layout_flops = set(cone.flops(layout))
    eco_flops = cone.flops(eco)
    missing = [name for name in eco_flops if name not in layout_flops]
    if missing:
        fail(f"{len(missing)} registers of the new netlist are not in the layout, such as {missing[0]}")
    say(f"{len(eco_flops)} registers pair by name")

    # Random leaves, with the address registers holding the ID's address in
    # a quarter of the patterns, a neighbour of it (one bit flipped) in a
    # quarter, an address of the register map (0 to 15) in a quarter and any
    # address in the rest, so that both the ID's read and the decode of its
    # neighbours are seen often
    width = args.width
    mask = (1 << width) - 1
    generator = random.Random(args.seed)
    leaves = {"random": generator}
    addresses = []
    for pattern in range(width):
        kind = pattern % 4
        if kind == 0:
            addresses.append(address)
        elif kind == 1:
            addresses.append(address ^ (1 << generator.randrange(14)))
        elif kind == 2:
            addresses.append(generator.randrange(16))
        else:
            addresses.append(generator.randrange(1 << 14))
    for name in layout_flops:
        match = ADDRESS_REGISTER.match(name)
        if match:
            bit = int(match.group(1))
            word = sum(((value >> bit) & 1) << pattern for pattern, value in enumerate(addresses))
            leaves[("register", name, "QN")] = ~word & mask
    if sum(1 for key in leaves if key != "random") != 14:
        fail("the layout does not hold the 14 address registers u_reg_port.address_q")
    layout_sim = cone.Simulation(layout, functions, lambda name: name, leaves, width)
    eco_sim = cone.Simulation(eco, functions, lambda name: name, leaves, width)

    def next_state(simulation, netlist, name):
        return simulation.net(netlist.instances[name][1]["D"])

    # Registers whose next state changes
    changed = [name for name in eco_flops
               if next_state(eco_sim, eco, name) != next_state(layout_sim, layout, name)]
    say(f"{len(changed)} registers change: {', '.join(changed)}")
    bits = {}
    for name in changed:
        match = READ_REGISTER.match(name)
        if not match:
            fail(f"{name} changes, which is outside the ID read path")
        bits[int(match.group(1))] = name
    if sorted(bits) != sorted(flips):
        fail(f"the changed read registers hold bits {sorted(bits)}, the RTL changes bits {sorted(flips)}")

    # The difference of each next state, which the patch adds or removes
    delta = None
    for bit, name in sorted(bits.items()):
        before = next_state(layout_sim, layout, name)
        after = next_state(eco_sim, eco, name)
        difference = before ^ after
        if flips[bit] == 1 and (difference & before or after != before | difference):
            fail(f"bit {bit} is not the layout's next state with a term added")
        if flips[bit] == 0 and (difference & ~before & mask or after != before & ~difference & mask):
            fail(f"bit {bit} is not the layout's next state with a term removed")
        if delta is not None and difference != delta:
            fail(f"bit {bit} changes under other conditions than the other bits")
        delta = difference
    say(f"the term is true in {bin(delta).count('1')} of {width} patterns")

    # Nets of the layout that can serve: combinational and register outputs
    # in the fan-in of the read registers, no clock, scan or spare net
    design = spares.read_def(args.def_file)
    dbu = design["dbu"]
    components = design["components"]

    def place(instance):
        component = components.get(instance)
        if component is None or component["x"] is None:
            fail(f"{instance} has no place in {args.def_file}")
        return component["x"], component["y"]

    cone_nets = set()
    stack = [layout.instances[name][1]["D"] for name in layout_flops if READ_REGISTER.match(name)]
    while stack:
        net = stack.pop()
        if net in cone_nets or net.startswith("'"):
            continue
        cone_nets.add(net)
        driver = layout.driver.get(net)
        if driver is None or layout.kind(driver[0]) in ("flop", "macro"):
            continue
        master, pins = layout.instances[driver[0]]
        for pin, other in pins.items():
            if directions.get(master, {}).get(pin) == "INPUT":
                stack.append(other)
    candidates = {}
    for net in sorted(cone_nets):
        driver = layout.driver.get(net)
        if driver is None or spares.is_spare(driver[0]) or net.startswith("clk") or "scan" in net:
            continue
        if layout.kind(driver[0]) in ("tie", "physical"):
            continue
        candidates[net] = layout_sim.net(net)
    say(f"{len(candidates)} nets in the fan-in of the read registers can serve")

    # The simplest form of the term: one net, or two nets into an AND
    inverse = ~delta & mask
    plain = [net for net, word in candidates.items() if word == delta]
    complement = [net for net, word in candidates.items() if word == inverse]
    covers = [net for net, word in candidates.items() if word & delta == delta and word != mask]
    pairs = [(first, second) for first, second in combinations(covers, 2)
             if candidates[first] & candidates[second] == delta]
    anti = [net for net, word in candidates.items() if word & inverse == word and word]
    either = [(first, second) for first, second in combinations(anti, 2)
              if candidates[first] | candidates[second] == inverse]
    say(f"term: {len(plain)} equal nets, {len(complement)} complementary nets, {len(pairs)} AND pairs, "
        f"{len(either)} OR pairs of its complement")

    targets = [place(name) for name in bits.values()]
    centre_x = sum(x for x, _ in targets) // len(targets)
    centre_y = sum(y for _, y in targets) // len(targets)

    def spread(nets):
        return sum(abs(place(layout.driver[net][0])[0] - centre_x) + abs(place(layout.driver[net][0])[1] - centre_y)
                   for net in nets)

    # Ways to make the term and its complement, nearest first
    rising = [bit for bit, value in flips.items() if value == 1]
    falling = [bit for bit, value in flips.items() if value == 0]
    true_terms = ([(0, spread([net]), ("net", net)) for net in plain]
                  + [(0, spread(pair), ("and", pair)) for pair in pairs]
                  + [(1, spread([net]), ("inverse", net)) for net in complement]
                  + [(1, spread(pair), ("nor", pair)) for pair in either])
    false_terms = ([(0, spread([net]), ("net", net)) for net in complement]
                   + [(0, spread(pair), ("or", pair)) for pair in either]
                   + [(1, spread([net]), ("inverse", net)) for net in plain]
                   + [(1, spread(pair), ("nand", pair)) for pair in pairs])
    true_terms = sorted(true_terms)[:args.tries] if rising else [(0, 0, None)]
    false_terms = sorted(false_terms)[:args.tries] if falling else [(0, 0, None)]
    plans = sorted(((first[0] + second[0], first[1] + second[1], first[2], second[2])
                    for first in true_terms for second in false_terms), key=lambda plan: plan[:2])
    if not plans or (rising and plans[0][2] is None) or (falling and plans[0][3] is None):
        fail("no net or pair of nets of the layout gives the term")

    def gates_of(true_term, false_term):
        gates = []
        inputs = {}
        for tag, term in (("true", true_term), ("false", false_term)):
            if term is None:
                continue
            kind, nets = term
            if kind in ("net", "and", "or"):
                inputs[tag] = (nets, nets) if kind == "net" else nets
            else:
                master = {"inverse": INV, "nor": NOR2, "nand": NAND2}[kind]
                pins = {"A": nets} if kind == "inverse" else {"A": nets[0], "B": nets[1]}
                gates.append((master, pins))
                inputs[tag] = (("gate", len(gates) - 1), ("gate", len(gates) - 1))
        joined = {}
        for bit in sorted(flips):
            data = layout.instances[bits[bit]][1]["D"]
            first, second = inputs["true" if flips[bit] == 1 else "false"]
            gates.append((AO22 if flips[bit] == 1 else OA22, {"A1": data, "A2": data, "B1": first, "B2": second}))
            joined[len(gates) - 1] = bits[bit]
        return gates, joined

    output_nets = {}

    def resolve(pins):
        return {pin: (output_nets[net[1]] if isinstance(net, tuple) else net) for pin, net in pins.items()}

    def apply(gates, joined, instances):
        """Patches the layout netlist; returns what undoes it"""
        undo = []
        for index, (master, pins) in enumerate(gates):
            output_nets[index] = f"{args.prefix}_{index}"
        for index, (master, pins) in enumerate(gates):
            instance = instances[index]
            old_pins = layout.instances[instance][1]
            undo.append((instance, dict(old_pins)))
            old_pins.update(resolve(pins))
            old_pins[OUTPUT[master]] = output_nets[index]
            layout.driver[output_nets[index]] = (instance, OUTPUT[master])
        for index, name in joined.items():
            undo.append((name, dict(layout.instances[name][1])))
            layout.instances[name][1]["D"] = output_nets[index]
        return undo

    def revert(undo):
        for instance, pins in reversed(undo):
            layout.instances[instance][1].clear()
            layout.instances[instance][1].update(pins)
        for net in output_nets.values():
            layout.driver.pop(net, None)

    # Try the plans in order and keep the first that z3 proves: random
    # words see the term in few patterns, so a net can look equal to it
    # and differ in a state that the words never reach
    free = {}
    for instance, (master, _) in layout.instances.items():
        if spares.is_spare(instance) and master in OUTPUT:
            free.setdefault(master, []).append(instance)
    placeholder = {}
    for master in free:
        placeholder[master] = list(free[master])
    chosen_plan = None
    for number, (cost, distance, true_term, false_term) in enumerate(plans, 1):
        gates, joined = gates_of(true_term, false_term)
        stand_ins = {}
        taken = {master: 0 for master in placeholder}
        for index, (master, _) in enumerate(gates):
            stand_ins[index] = placeholder[master][taken[master]]
            taken[master] += 1
        undo = apply(gates, joined, stand_ins)
        prover = cone.Prover({"eco": cone.Simulation(eco, functions, lambda name: name, {}, 1),
                              "layout": cone.Simulation(layout, functions, lambda name: name, {}, 1)}, functions)
        answers = prover.equal([(eco.instances[name][1]["D"], layout.instances[name][1]["D"]) for name in bits.values()],
                               args.proof_seconds)
        revert(undo)
        verdicts = sorted(set(answers.values()))
        say(f"plan {number}: {len(gates)} gates, term {true_term}, complement {false_term}: z3 {', '.join(verdicts)}")
        if verdicts == ["unsat"]:
            chosen_plan = (gates, joined)
            break
        if "unknown" in verdicts:
            fail(f"z3 could not decide plan {number}")
    if chosen_plan is None:
        fail(f"none of {len(plans)} plans is proved equal to the new netlist")
    gates, joined = chosen_plan

    # Spares nearest to the logic that each gate joins
    used = []
    chosen = {}
    for index, (master, pins) in enumerate(gates):
        points = []
        for net in pins.values():
            if isinstance(net, tuple):
                points.append(place(chosen[net[1]]))
            else:
                points.append(place(layout.driver[net][0]))
        if index in joined:
            points.append(place(joined[index]))
        else:
            points.extend(place(name) for name in bits.values())
        x = sum(point[0] for point in points) // len(points)
        y = sum(point[1] for point in points) // len(points)
        if not free.get(master):
            fail(f"no free spare {master}")
        best = min(free[master], key=lambda instance: (abs(place(instance)[0] - x) + abs(place(instance)[1] - y), instance))
        free[master].remove(best)
        chosen[index] = best
        distance = (abs(place(best)[0] - x) + abs(place(best)[1] - y)) / dbu
        farthest = max(abs(place(best)[0] - px) + abs(place(best)[1] - py) for px, py in points) / dbu
        used.append((best, master, spares.group_of(best), place(best)[0] / dbu, place(best)[1] / dbu, distance, farthest))

    # The patch on the chosen spares, proved once more
    apply(gates, joined, chosen)
    patched_sim = cone.Simulation(layout, functions, lambda name: name, leaves, width)
    for name in bits.values():
        if next_state(patched_sim, layout, name) != next_state(eco_sim, eco, name):
            fail(f"the patched next state of {name} differs from the new netlist in simulation")
    prover = cone.Prover({"eco": cone.Simulation(eco, functions, lambda name: name, {}, 1),
                          "layout": cone.Simulation(layout, functions, lambda name: name, {}, 1)}, functions)
    answers = prover.equal([(eco.instances[name][1]["D"], layout.instances[name][1]["D"]) for name in bits.values()],
                           args.proof_seconds)
    if sorted(set(answers.values())) != ["unsat"]:
        fail(f"z3 answers {sorted(set(answers.values()))} for the patch on the chosen spares")
    say(f"proved {len(answers)} patched next states equal to the new netlist")

    # Odb commands: used spares leave their tie net, then join the logic
    with open(args.tcl, "w") as tcl:
        tcl.write(f"# Spare patch for ID_VALUE {old:08x} -> {new:08x}, written by flow/eco/spare_patch.py\n")
        tcl.write("set block [ord::get_db_block]\n")
        tcl.write("set ::metal_changed_nets {}\n")
        tcl.write("set ::metal_used_spares {}\n")
        for index, (master, pins) in enumerate(gates):
            instance = chosen[index]
            tcl.write(f"::metal_reconnect $block {instance} {OUTPUT[master]} {output_nets[index]} {{")
            resolved = {pin: (output_nets[net[1]] if isinstance(net, tuple) else net) for pin, net in pins.items()}
            tcl.write(" ".join(f"{pin} {{{net}}}" for pin, net in sorted(resolved.items())))
            tcl.write("}\n")
        for index, name in sorted(joined.items()):
            tcl.write(f"::metal_move_load $block {{{name}}} D {output_nets[index]}\n")
    with open(args.used, "w") as handle:
        handle.write("# Spares used by the metal-only change, written by flow/eco/spare_patch.py\n")
        handle.write("# spare master group x_um y_um distance_um farthest_um\n")
        for entry in used:
            handle.write("%s %s %s %.3f %.3f %.2f %.2f\n" % entry)
    for entry in used:
        say("uses %s (%s, %s) at %.3f %.3f um, %.2f um from the centre of the logic it joins, %.2f um from its farthest pin" % entry)
    for index, name in sorted(joined.items()):
        say(f"{name}/D moves to {output_nets[index]} from {chosen[index]}")
    say(f"PASS ({len(gates)} spares, patch in {args.tcl})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
