#!/usr/bin/env python3
"""Writes the logic patch of the late change from the frozen database and the new synthesized netlist.

Usage: eco_patch.py LIBERTY_DIR DATABASE_DUMP NETLIST PATCH REPORT [CRITICAL_NETS]
"""

import glob
import os
import re
import subprocess
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_netlist import (BUFFER, INVERTER, Model, clock_root, gate_name, random_word, read_dump,
                         read_liberty, read_verilog)

# Random patterns in blocks, each with its own chance of a 1 at every source (1/2, 1/8, 7/8, 1/32, 31/32), so
# that wide AND and OR functions, such as a priority chain over 64 valid bits, still take both values.
BLOCK = 512
BIASES = ((1, "and"), (3, "and"), (3, "or"), (5, "and"), (5, "or"))
WIDTH = BLOCK * len(BIASES)
MASK = (1 << WIDTH) - 1

# A net whose function is nearly constant in every block of patterns can look like another without being
# equal. Such a net is taken from the database only where both cones read the same sources, at most SUPPORT
# of them, and agree on every combination of them.
RARE = 16
SUPPORT = 16


def created(name):
    """The database name of a net or cell copied from the new netlist."""
    return "eco_" + re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


class Side:
    """One netlist with the keys that its registers are simulated under."""

    def __init__(self, model):
        self.model = model
        self.words = {}
        self.clocks = {name: clock_root(model, pins.get("CLK")) for name, (master, pins) in model.flops.items()}

    def word(self, key):
        value = self.words.get(key)
        if value is None:
            value = 0
            for index, (count, operation) in enumerate(BIASES):
                block = random_word(f"{key}/{index}/0", BLOCK)
                for draw in range(1, count):
                    other = random_word(f"{key}/{index}/{draw}", BLOCK)
                    block = block & other if operation == "and" else block | other
                value |= block << (index * BLOCK)
            self.words[key] = value
        return value

    def simulate(self, register_key):
        def leaf(source):
            kind, name = source
            if kind == "const":
                return MASK if name else 0
            if kind == "flop":
                return ~self.word("R:" + register_key(name))
            return self.word(kind + ":" + name)

        return self.model.simulate(leaf, MASK)

    def data(self, values, name):
        return values.get(self.model.flops[name][1].get("D"), 0)


def write_blif(model, outputs, key):
    """BLIF gates of the cones of some nets, with each source named by key and each output by its name."""
    lines = []
    names = {}
    covers = {}
    constants = set()

    def node(net):
        source = model.sources.get(net)
        if source is not None:
            if source[0] == "const":
                name = f"c{source[1]}"
                if name not in constants:
                    constants.add(name)
                    lines.append(f".names {name}\n" + ("1\n" if source[1] else ""))
                return name
            return key(source)
        return names.setdefault(net, f"n{len(names)}")

    seen = set()
    stack = [net for _, net in outputs]
    while stack:
        net = stack.pop()
        if net in seen or net in model.sources:
            continue
        seen.add(net)
        inst, pin = model.drivers[net]
        master, pins = model.netlist.insts[inst]
        inputs = [pins[p] for p in model.cells[master].inputs if p in pins]
        order = [p for p in model.cells[master].inputs if p in pins]
        cover = covers.get((master, pin, tuple(order)))
        if cover is None:
            function = model.functions[(master, pin)]
            rows = []
            for row in range(1 << len(order)):
                values = {p: (row >> index) & 1 for index, p in enumerate(order)}
                if function(values, 1):
                    rows.append("".join(str((row >> index) & 1) for index in range(len(order))) + " 1")
            cover = covers[(master, pin, tuple(order))] = rows
        lines.append(f".names {' '.join(node(n) for n in inputs)} {node(net)}\n" + "".join(r + "\n" for r in cover))
        stack.extend(inputs)
    for name, net in outputs:
        lines.append(f".names {node(net)} {name}\n1 1\n")
    return "".join(lines), " ".join(name for name, _ in outputs)


def match_registers(old, new):
    """Register correspondence, old name to new name.

    Registers of both sides start in one class for each clock and are split by the function of their D input,
    simulated with each register's class as its value, until no class splits. A class of one old and one new
    register pairs them; in a larger class, registers pair by name."""
    classes = {}
    for side, table in (("old", old), ("new", new)):
        for name, clock in table.clocks.items():
            classes[(side, name)] = repr(clock)
    count = len(set(classes.values()))
    for round_number in range(1, 500):
        old_values = old.simulate(lambda o: classes[("old", o)])
        new_values = new.simulate(lambda n: classes[("new", n)])
        split = {}
        for (side, name), current in classes.items():
            table, values = (old, old_values) if side == "old" else (new, new_values)
            key = (current, table.data(values, name))
            split.setdefault(key, f"class{len(split)}")
            classes[(side, name)] = split[key]
        if len(split) == count:
            print(f"eco_patch: {count} register classes after {round_number} rounds", file=sys.stderr)
            break
        count = len(split)

    members = defaultdict(lambda: ([], []))
    for (side, name), current in classes.items():
        members[current][0 if side == "old" else 1].append(name)
    mapping = {}
    for olds, news in members.values():
        same = set(olds) & set(news)
        for name in same:
            mapping[name] = name
        olds = [o for o in olds if o not in same]
        news = [n for n in news if n not in same]
        if len(olds) == 1 and len(news) == 1:
            mapping[olds[0]] = news[0]

    # the greatest consistent subset of the pairs
    while True:
        inverse = {n: o for o, n in mapping.items()}
        old_values = old.simulate(lambda o: mapping.get(o, "old:" + o))
        new_values = new.simulate(lambda n: n if n in inverse else "new:" + n)
        broken = [o for o, n in mapping.items()
                  if old.data(old_values, o) != new.data(new_values, n) or old.clocks[o] != new.clocks[n]]
        if not broken:
            return mapping
        for o in broken:
            mapping.pop(o)


def main():
    liberty_dir, dump_path, netlist_path, patch_path, report_path = sys.argv[1:6]
    critical = set(open(sys.argv[6]).read().split()) if len(sys.argv) > 6 else set()
    cells = read_liberty(sorted(glob.glob(os.path.join(liberty_dir, "*.lib"))))
    old = Side(Model(read_dump(dump_path), cells))
    new = Side(Model(read_verilog(netlist_path), cells))
    print(f"eco_patch: database {len(old.model.netlist.insts)} cells, {len(old.model.flops)} flops; "
          f"netlist {len(new.model.netlist.insts)} cells, {len(new.model.flops)} flops", file=sys.stderr)

    mapping = match_registers(old, new)
    inverse = {n: o for o, n in mapping.items()}
    renamed = sorted((o, n) for o, n in mapping.items() if o != n)
    changed = sorted(n for n in new.model.flops if n not in inverse and n in old.model.flops and n not in mapping)
    added = sorted(n for n in new.model.flops if n not in inverse and n not in changed)
    removed = sorted(o for o in old.model.flops if o not in mapping and o not in changed)
    for name in changed:
        if old.clocks[name] != new.clocks[name]:
            sys.exit(f"eco_patch: {name} changes clock from {old.clocks[name]} to {new.clocks[name]}")

    # final values: a changed register keeps its cell, so it is one leaf on both sides
    keys = dict(mapping)
    keys.update({name: name for name in changed})
    old_values = old.simulate(lambda o: keys.get(o, "old:" + o))
    new_values = new.simulate(lambda n: n)

    # endpoints whose function changed, besides registers
    endpoints = []
    for port, (direction, net) in sorted(new.model.netlist.ports.items()):
        if direction != "OUTPUT" or port.startswith("scan_out"):
            continue
        old_net = old.model.netlist.ports[port][1]
        if old_values.get(old_net, None) != new_values.get(net):
            endpoints.append(("output", port, net))
    for kind, table_old, table_new, pins in (("macro", old.model.macros, new.model.macros, None),
                                             ("gate", old.model.gates, new.model.gates, ("ENA", "SE"))):
        for name, (master, new_pins) in sorted(table_new.items()):
            copies = [o for o in table_old if gate_name(o) == name]
            if not copies:
                sys.exit(f"eco_patch: {kind} {name} is not in the database")
            for pin, net in sorted(new_pins.items()):
                if pins is not None and pin not in pins:
                    continue
                if kind == "macro" and (pin.startswith("rdata_out") or "clk" in pin):
                    continue
                for copy in copies:
                    old_net = table_old[copy][1].get(pin)
                    if old_values.get(old_net) != new_values.get(net):
                        endpoints.append(("pin", copy, pin, net))

    # database nets by function, drivers before buffers
    old_model = old.model
    port_nets = {net for direction, net in old_model.netlist.ports.values() if net}
    rank = {}
    for net, value in old_values.items():
        if net in port_nets or net in critical or net.startswith("1'b"):
            continue
        source = old_model.sources.get(net)
        if source is not None and source[0] != "flop" and source[0] != "macro":
            continue
        driver = old_model.drivers.get(net)
        if driver is None:
            continue
        master = old_model.netlist.insts[driver[0]][0]
        order = 1 if BUFFER.match(master) or INVERTER.match(master) else 0
        rank.setdefault(value, []).append((order, net))
    by_value = {value: sorted(nets) for value, nets in rank.items()}

    def source_key(side, source):
        kind, name = source
        if kind == "flop":
            return "R:" + (keys.get(name, "old:" + name) if side is old else name)
        return f"{kind}:{name}"

    def rare(value):
        for index in range(len(BIASES)):
            ones = bin((value >> (index * BLOCK)) & ((1 << BLOCK) - 1)).count("1")
            if RARE <= ones <= BLOCK - RARE:
                return False
        return True

    def exact_match(net, candidates):
        leaves = new_model.support(net, SUPPORT)
        if not leaves:
            return None
        variables = sorted(source_key(new, new_model.sources[leaf]) for leaf in leaves)
        size = 1 << len(variables)
        mask = (1 << size) - 1
        patterns = {}
        for index, key in enumerate(variables):
            block = 1 << index
            word = ((1 << block) - 1) << block
            pattern = 0
            for start in range(0, size, 2 * block):
                pattern |= word << start
            patterns[key] = pattern

        def leaf_values(model, side, leaves):
            values = {}
            for leaf in leaves:
                kind, name = model.sources[leaf]
                if kind == "const":
                    values[leaf] = mask if name else 0
                    continue
                pattern = patterns[source_key(side, (kind, name))]
                values[leaf] = ~pattern & mask if kind == "flop" else pattern
            return values

        # flops drive QN, so their sources read inverted
        target = new_model.evaluate(net, leaf_values(new_model, new, leaves), mask)
        for order, candidate in candidates:
            old_leaves = old_model.support(candidate, SUPPORT)
            if old_leaves is None or sorted(source_key(old, old_model.sources[leaf]) for leaf in old_leaves) != variables:
                continue
            if old_model.evaluate(candidate, leaf_values(old_model, old, old_leaves), mask) == target:
                return candidate
        return None

    new_model = new.model
    old_loads = old_model.loads

    def buffer_root(net):
        while net in old_model.drivers and net not in old_model.sources:
            inst, pin = old_model.drivers[net]
            master, pins = old_model.netlist.insts[inst]
            if not BUFFER.match(master):
                break
            net = pins.get("A")
        return net

    def build(banned):
        """Patch records, with the database nets taken by function that no exact check has proven yet."""
        records = []
        port_leaves = {}
        copied = {}
        reused = set()
        unproven = []

        # port nets as cone inputs: the input buffer's output, or a new buffer where the port was unread
        def port_leaf(port):
            if port in port_leaves:
                return port_leaves[port]
            net = old_model.netlist.ports[port][1]
            loads = [(inst, pin) for inst, pin in old_loads.get(net, []) if not old_model.is_output(
                old_model.netlist.insts[inst][0], pin)] if net else []
            if len(loads) == 1 and BUFFER.match(old_model.netlist.insts[loads[0][0]][0]):
                leaf = old_model.netlist.insts[loads[0][0]][1]["Y"]
            elif not loads:
                leaf = "eco_" + re.sub(r"\W", "_", port)
                records.append(("input", port, leaf))
            else:
                leaf = net
            port_leaves[port] = leaf
            return leaf

        # flops of the new netlist, as scan flops
        for name in added:
            master, pins = new_model.flops[name]
            scan_master = re.sub(r"^DFFHQNx\d+", "SDFHx1", master)
            qn = created(pins["QN"])
            clock = new.clocks[name]
            records.append(("flop", name, scan_master, clock[0], clock[1], qn))
            copied[pins["QN"]] = qn

        ties = [0]

        def resolve(net):
            """The database net that carries a net of the new netlist, copying its driver where none does."""
            if net in copied:
                return copied[net]
            source = new_model.sources.get(net)
            if source is not None:
                kind, name = source
                if kind == "port":
                    result = port_leaf(name)
                elif kind == "flop":
                    old_name = inverse.get(name, name if name in changed else None)
                    if old_name is None:
                        sys.exit(f"eco_patch: no flop for {name}")
                    result = old_model.flops[old_name][1]["QN"]
                elif kind == "macro":
                    inst, pin = name.split("/")
                    result = old_model.macros[inst][1][pin]

                elif kind == "const":
                    ties[0] += 1
                    result = f"eco_tie_{ties[0]}"
                    records.append(("cell", result, "TIEHIx1_ASAP7_75t_R" if name else "TIELOx1_ASAP7_75t_R"))
                    records.append(("connect", result, "H" if name else "L", result))
                else:
                    sys.exit(f"eco_patch: {net} comes from a clock gate")

                # A register or macro output on a critical path is taken from one of its buffers off that path.
                if kind in ("flop", "macro") and result in critical:
                    for order, candidate in by_value.get(new_values.get(net), []):
                        if buffer_root(candidate) == result:
                            result = candidate
                            break
                copied[net] = result
                return result
            candidates = by_value.get(new_values.get(net), [])
            if candidates:
                result = exact_match(net, candidates)
                if result is None and net not in banned and not rare(new_values[net]) and \
                        new_model.support(net, SUPPORT) is None:
                    result = candidates[0][1]
                    unproven.append((net, result))
                if result is not None:
                    reused.add(result)
                    copied[net] = result
                    return result
            inst, pin = new_model.drivers[net]
            master, pins = new_model.netlist.insts[inst]
            cell_name = created(inst)
            records.append(("cell", cell_name, master))
            for output in cells[master].outputs:
                if output in pins:
                    copied[pins[output]] = created(pins[output])
                    records.append(("net", created(pins[output])))
                    records.append(("connect", cell_name, output, created(pins[output])))
            for input_pin in cells[master].inputs:
                if input_pin in pins:
                    records.append(("connect", cell_name, input_pin, resolve(pins[input_pin])))
            return copied[net]

        for name in added + changed:
            records.append(("connect", name, "D", resolve(new_model.flops[name][1]["D"])))
        for endpoint in endpoints:
            if endpoint[0] == "output":
                records.append(("output", endpoint[1], resolve(endpoint[2])))
            else:
                records.append(("connect", endpoint[1], endpoint[2], resolve(endpoint[3])))
        return records, reused, unproven

    # Nets taken by function alone are proven by ABC, both cones over the same named sources. A net of the new
    # netlist that a counterexample separates from its database net is copied, and the patch built again.
    def disproven(pairs, work):
        names = {}

        def name(key):
            return names.setdefault(key, f"s{len(names)}")

        texts = {}
        for side, model, nets in (("new", new_model, [n for n, o in pairs]), ("old", old_model, [o for n, o in pairs])):
            texts[side] = write_blif(model, [(f"o{index}", net) for index, net in enumerate(nets)],
                                     lambda source, side=side: name(source_key(old if side == "old" else new, source)))
        inputs = " ".join(sorted(names.values()))
        for side, (gates, outputs) in texts.items():
            with open(f"{work}.{side}.blif", "w") as blif:
                blif.write(f".model cones\n.inputs {inputs}\n.outputs {outputs}\n{gates}.end\n")
        result = subprocess.run(["yosys-abc", "-c", f"cec {work}.new.blif {work}.old.blif"], capture_output=True,
                                text=True, check=True).stdout
        if "Networks are equivalent" in result:
            return []
        pattern = re.search(r"^INPUT: (.*?)\s+OUTPUT:", result, re.M)
        if pattern is None:
            sys.exit(f"eco_patch: ABC gave no verdict on the reused nets:\n{result[-2000:]}")
        by_name = {value: key for key, value in names.items()}
        bits = {by_name[item]: int(value) for item, value in re.findall(r"(\w+) = 1'h([01])", pattern.group(1))
                if item in by_name}

        def leaf(side):
            def value(source):
                if source[0] == "const":
                    return source[1]
                return bits.get(source_key(side, source), 0)
            return value

        new_bits = new_model.simulate(leaf(new), 1)
        old_bits = old_model.simulate(leaf(old), 1)
        failing = [(n, o) for n, o in pairs if new_bits[n] != old_bits[o]]
        if not failing:
            sys.exit("eco_patch: ABC's counterexample separates no reused net")
        return failing

    sys.setrecursionlimit(100000)
    banned = set()
    for attempt in range(1, 100):
        records, reused, unproven = build(banned)
        failing = disproven(unproven, patch_path) if unproven else []
        if not failing:
            print(f"eco_patch: {len(unproven)} nets reused by function alone, proven by ABC, "
                  f"{len(banned)} others disproven", file=sys.stderr)
            break
        banned.update(n for n, o in failing)
    else:
        sys.exit("eco_patch: the reused nets did not settle")

    cells_added = sum(1 for record in records if record[0] == "cell")
    with open(patch_path, "w") as patch:
        for old_name, new_name in renamed:
            patch.write(f"rename\t{old_name}\t{new_name}\n")
        for name in removed:
            patch.write(f"remove\t{name}\n")
        for kind in ("flop", "cell", "net", "input", "connect", "output"):
            for record in records:
                if record[0] == kind:
                    patch.write("\t".join(record) + "\n")

    summary = [
        f"registers matched {len(mapping)}, renamed {len(renamed)}, changed {len(changed)}, "
        f"added {len(added)}, removed {len(removed)}",
        f"endpoints changed besides registers {len(endpoints)}: " + " ".join(e[1] + ("/" + e[2] if e[0] == "pin" else "")
                                                                         for e in endpoints),
        f"cells copied {cells_added}, database nets reused as cone inputs {len(reused)}",
    ]
    for line in summary:
        print(f"eco_patch: {line}")
    with open(report_path, "w") as report:
        report.write("\n".join(summary) + "\n")
        for title, names in (("added", added), ("changed", changed), ("removed", removed)):
            report.writelines(f"{title} {name}\n" for name in names)
        report.writelines(f"renamed {old_name} {new_name}\n" for old_name, new_name in renamed)

if __name__ == "__main__":
    main()
