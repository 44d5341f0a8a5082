# ECO layout check against the base layout

import argparse
import os
import re
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import spares  # noqa: E402

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB\d|INV|CKINV)")


def say(text):
    print(f"eco check: {text}", flush=True)


def read_block(lefs, def_path):
    db = odb.dbDatabase.create()
    for lef in lefs:
        odb.read_lef(db, lef)
    odb.read_def(db.getTech(), def_path)
    block = db.getChip().getBlock()
    say(f"read {def_path}: {len(block.getInsts())} instances")
    return db, block


def cells(block):
    found = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if PHYSICAL.match(master.getName()):
            continue
        found[inst.getName()] = (master.getName(), tuple(inst.getLocation()), inst.getOrient())
    return found


def compare(base, eco):
    """Matches cells by name and place, then renamed cells by master and
    place, then moved cells by name"""
    matched = {name for name in eco if name in base and base[name] == eco[name]}
    by_place = {}
    for name, (master, location, orient) in base.items():
        if name not in matched:
            by_place.setdefault((master, location), []).append(name)
    added, moved, renamed = [], [], []
    rest = []
    for name, (master, location, orient) in eco.items():
        if name in matched:
            continue
        candidates = by_place.get((master, location), [])
        if candidates:
            old = candidates.pop()
            matched.add(old)
            renamed.append((old, name))
        else:
            rest.append(name)
    for name in rest:
        if name in base and name not in matched:
            matched.add(name)
            moved.append(name)
        else:
            added.append(name)
    removed = [name for name in base if name not in matched]
    return added, moved, removed, renamed


def spare_cells(block):
    """Place and pins of every spare, and the members of each net they touch"""
    found = {}
    members = {}
    for inst in block.getInsts():
        if not spares.is_spare(inst.getName()):
            continue
        pins = {}
        for iterm in inst.getITerms():
            if iterm.getMTerm().getSigType() in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            pins[iterm.getMTerm().getName()] = net.getName() if net else None
            if net and net.getName() not in members:
                members[net.getName()] = ([(other.getInst().getName(), other.getMTerm().getName()) for other in net.getITerms()]
                                          + [("PIN", bterm.getName()) for bterm in net.getBTerms()])
        found[inst.getName()] = (inst.getMaster().getName(), tuple(inst.getLocation()), inst.getOrient(),
                                 inst.isFixed(), pins)
    return found, members


def spare_problems(base_block, eco_block):
    """Every spare of the base in the ECO layout, on its place, fixed and
    tied to its own group alone"""
    base, _ = spare_cells(base_block)
    eco, members = spare_cells(eco_block)
    problems = []
    for name, (master, location, orient, _, _) in sorted(base.items()):
        if name not in eco:
            problems.append(f"{name} ({master}) is missing")
            continue
        eco_master, eco_location, eco_orient, fixed, _ = eco[name]
        if eco_master != master:
            problems.append(f"{name} is a {eco_master}, a {master} in the base")
        if (eco_location, eco_orient) != (location, orient):
            problems.append(f"{name} moved to {eco_location[0]} {eco_location[1]} {eco_orient}, "
                            f"at {location[0]} {location[1]} {orient} in the base")
        if not fixed:
            problems.append(f"{name} is not fixed")
    problems += [f"{name} is not in the base" for name in sorted(set(eco) - set(base))]
    problems += spares.connection_problems({name: (cell[0], cell[4]) for name, cell in eco.items()}, members)
    return len(base), problems


def drives_clock_pin(inst):
    for iterm in inst.getITerms():
        if not iterm.isOutputSignal() or iterm.getNet() is None:
            continue
        for load in iterm.getNet().getITerms():
            if load.isInputSignal() and load.getMTerm().getSigType() == "CLOCK":
                return True
            if load.isInputSignal() and load.getMTerm().getName() in ("CLK", "clk"):
                return True
    return False


def chains(block):
    """Follows each chain from scan_in[k] through scan inputs, buffers,
    inverters and the scan_en gate to scan_out[k]"""
    results = {}
    index = 0
    while block.findBTerm(f"scan_in[{index}]") is not None:
        net = block.findBTerm(f"scan_in[{index}]").getNet()
        length = 0
        error = None
        seen = set()
        while error is None:
            targets = []
            pending = [net]
            visited = set()
            while pending:
                current = pending.pop()
                if current is None or current.getName() in visited:
                    continue
                visited.add(current.getName())
                for bterm in current.getBTerms():
                    if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                        targets.append(("port", bterm.getName()))
                for iterm in current.getITerms():
                    if not iterm.isInputSignal():
                        continue
                    inst = iterm.getInst()
                    master = inst.getMaster().getName()
                    pin = iterm.getMTerm().getName()
                    if SCAN_FLOP.match(master) and pin == "SI":
                        targets.append(("flop", inst))
                    elif BUFFER.match(master) or (master.startswith("AND2") and inst.getName().startswith("scan_out_gate")):
                        if master.startswith("AND2") and pin != "A":
                            continue
                        output = inst.findITerm("Y")
                        if output is not None:
                            pending.append(output.getNet())
            if len(targets) != 1:
                names = ", ".join(target.getName() if kind == "flop" else target for kind, target in targets[:4])
                error = f"{len(targets)} ends after {length} flops ({names})"
                break
            kind, target = targets[0]
            if kind == "port":
                if target != f"scan_out[{index}]":
                    error = f"ends at {target}"
                break
            if target.getName() in seen:
                error = f"loops at {target.getName()}"
                break
            seen.add(target.getName())
            length += 1
            net = target.findITerm("QN").getNet()
        results[index] = (length, error, seen)
        index += 1
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="DEF of the base layout")
    parser.add_argument("--eco", required=True, help="DEF of the ECO layout")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--max-added", type=int, default=150)
    parser.add_argument("--max-moved", type=int, default=600)
    parser.add_argument("--max-clock-buffers", type=int, default=0)
    parser.add_argument("--report", help="figures as key value lines")
    args = parser.parse_args(sys.argv[1:] if "--" not in sys.argv else sys.argv[sys.argv.index("--") + 1:])

    base_db, base_block = read_block(args.lef, args.base)
    eco_db, eco_block = read_block(args.lef, args.eco)
    base_cells = cells(base_block)
    eco_cells = cells(eco_block)
    added, moved, removed, renamed = compare(base_cells, eco_cells)
    clock_buffers = [name for name in added
                     if BUFFER.match(eco_cells[name][0]) and drives_clock_pin(eco_block.findInst(name))]
    say(f"{len(added)} cells added, {len(removed)} removed, {len(moved)} moved, {len(renamed)} renamed, "
        f"{len(clock_buffers)} new clock buffers")
    for name in clock_buffers:
        say(f"  new clock buffer {name} ({eco_cells[name][0]})")
    for old, new in renamed[:40]:
        say(f"  renamed {old} -> {new}")

    failures = []
    if len(added) > args.max_added:
        failures.append(f"{len(added)} cells added, more than {args.max_added}")
    if len(moved) > args.max_moved:
        failures.append(f"{len(moved)} cells moved, more than {args.max_moved}")
    if len(clock_buffers) > args.max_clock_buffers:
        failures.append(f"{len(clock_buffers)} new clock buffers, more than {args.max_clock_buffers}")

    # Chains: each ends at its own port, and every scan flop is on one
    base_chains = chains(base_block)
    eco_chains = chains(eco_block)
    eco_scan = {inst.getName() for inst in eco_block.getInsts()
                if SCAN_FLOP.match(inst.getMaster().getName()) and not spares.is_spare(inst.getName())}
    on_chains = set()
    for index in sorted(set(base_chains) | set(eco_chains)):
        base_length = base_chains.get(index, (0, "missing", set()))[0]
        length, error, members = eco_chains.get(index, (0, "missing", set()))
        say(f"chain {index}: {base_length} flops in the base, {length} after the ECO"
            + (f", {error}" if error else ""))
        if error:
            failures.append(f"chain {index} {error}")
        on_chains |= members
    missing = sorted(eco_scan - on_chains)
    if missing:
        failures.append(f"{len(missing)} scan flops on no chain, such as {missing[0]}")
    new_flops = [name for name in added if SCAN_FLOP.match(eco_cells[name][0])]
    say(f"{len(new_flops)} new scan flops, {len([name for name in new_flops if name in on_chains])} of them on a chain")

    # Spares: the base's own, untouched
    spare_count, problems = spare_problems(base_block, eco_block)
    say(f"{spare_count} spare cells in the base, {len(problems)} spare problems in the ECO layout")
    for problem in problems:
        say(f"  {problem}")
    if problems:
        failures.append(problems[0] + (f", and {len(problems) - 1} more spare problems" if len(problems) > 1 else ""))

    if args.report:
        with open(args.report, "w") as out:
            out.write(f"cells_added {len(added)}\ncells_removed {len(removed)}\ncells_moved {len(moved)}\n"
                      f"cells_renamed {len(renamed)}\nclock_buffers_added {len(clock_buffers)}\n"
                      f"spare_cells {spare_count}\nspare_problems {len(problems)}\n")
            for index in sorted(eco_chains):
                out.write(f"chain_{index}_base {base_chains.get(index, (0,))[0]}\nchain_{index} {eco_chains[index][0]}\n")
    for failure in failures:
        say(f"FAIL ({failure})")
    if failures:
        sys.exit(1)
    say("PASS")


main()
