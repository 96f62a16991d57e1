#!/usr/bin/env python3
"""Netlist edits of the phase-step ECO on release 1.1's final layout.

usage: flow/eco_phase_step.py FINAL_NETLIST FINAL_DEF PATCHED_SYNTH EDITS_TCL REPORT
       flow/eco_phase_step.py --frozen CONFIG EDITS_TCL MOVED   (removed and moved cells into CONFIG's [frozen] list)
"""

import collections
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
LANES = 4
BITS = 28

# the registers of the command unit whose next state reads the retire condition
CMD_REGISTERS = re.compile(r"u_cmd\.(issue\\\[\d+\\\]|read_sel|count\\\[\d\\\]|ready_q)_reg$")


def odb_name(token):
    # an escaped identifier keeps its brackets in the database, escaped
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        body = text.split(");", 1)[1]
        self.cells = {}
        statement = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w\[\]\.]+)\s*\((.*?)\);", re.S | re.M)
        connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
        for match in statement.finditer(body):
            master, name, connections = match.groups()
            if master in ("wire", "input", "output", "assign", "module"):
                continue
            pins = {pin: odb_name(net) for pin, net in connection.findall(connections)}
            self.cells[odb_name(name)] = [master, pins]
        self.index()

    def index(self):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def nets(self):
        return set(self.driver) | set(self.loads)


def is_register(master):
    return master.startswith(("SDF", "DFF", "ICG", "fakeram"))


def is_buffer(master):
    return master.startswith(("BUF", "HB"))


def public(net):
    return not re.search(r"cell_\d+_Y|^_\d+_|^net\d+|\$", net)


def read_locations(path):
    locations = {}
    units = 1000.0
    in_components = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = re.match(r"\s*- (\S+) \S+ .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", line)
            if match:
                locations[match.group(1)] = (int(match.group(2)) / units, int(match.group(3)) / units)
    return locations


class Edits:
    def __init__(self, final):
        self.final = final
        self.lines = []
        self.added = {}
        self.nets = set()
        self.rewired = []
        self.anchor = {}

    def net(self, name):
        if name not in self.nets:
            self.nets.add(name)
            self.lines.append(f"eco_net {{{name}}}")
        return name

    def cell(self, name, master, pins):
        if name in self.added or name in self.final.cells:
            raise SystemExit(f"eco: cell {name} exists already")
        self.added[name] = [master, dict(pins)]
        return name

    def rewire(self, cell, pin, net):
        self.rewired.append((cell, pin, net))


def buffer_tree(final, root):
    # the net and every net below it through buffers, which carry the same value
    tree = [root]
    for net in tree:
        for cell, pin in final.loads.get(net, []):
            if is_buffer(final.cells[cell][0]):
                tree.append(final.cells[cell][1]["Y"])
    return tree


# command unit: fan-in cones of the changed registers, copied from the patched synthesis

def copy_command_cones(final, patched, edits, report):
    final_nets = final.nets()
    registers = [name for name, (master, pins) in patched.cells.items()
                 if is_register(master) and CMD_REGISTERS.search(name)]
    if len(registers) != 64:
        raise SystemExit(f"eco: {len(registers)} command registers in the patched netlist, 64 expected")

    # A cone input joins the net of its buffer tree that fed the most cells of the old cones,
    # so that the new cells load the tree as the old ones did.
    for register in registers:
        edits.rewire(register, "D", None)
    old_cones = sweep(final, edits)
    edits.rewired = []

    def tap(net):
        best = net
        best_count = sum(1 for cell, pin in final.loads.get(net, []) if cell in old_cones)
        for branch in buffer_tree(final, net)[1:]:
            count = sum(1 for cell, pin in final.loads.get(branch, []) if cell in old_cones)
            if count > best_count:
                best, best_count = branch, count
        return best

    mapped = {}
    leaves = collections.Counter()

    def resolve(net):
        # the database net that carries the patched netlist's net
        if net in mapped:
            return mapped[net]
        if net not in patched.driver:
            if net not in final_nets:
                raise SystemExit(f"eco: input {net} of the patched cones is not in the layout")
            leaves["port " + net] += 1
            mapped[net] = tap(net)
            return mapped[net]
        cell, pin = patched.driver[net]
        master, pins = patched.cells[cell]
        if is_register(master):
            if cell not in final.cells:
                raise SystemExit(f"eco: register {cell} is not in the layout")
            target = final.cells[cell][1].get(pin)
            if target is None:
                raise SystemExit(f"eco: register {cell} has no {pin} in the layout")
            leaves["register"] += 1
            mapped[net] = tap(target)
            return mapped[net]
        if public(net) and net in final_nets:
            leaves["net " + net] += 1
            mapped[net] = tap(net)
            return mapped[net]
        if is_buffer(master):
            mapped[net] = resolve(pins["A"])
            return mapped[net]
        new_net = edits.net("u_cmd.step_" + re.sub(r"\W", "_", net.replace("\\", "")))
        mapped[net] = new_net
        connections = {}
        for cell_pin, cell_net in pins.items():
            connections[cell_pin] = new_net if cell_pin in OUTPUT_PINS else resolve(cell_net)
        edits.cell("u_cmd.step_" + re.sub(r"\W", "_", cell.replace("\\", "").split(".", 1)[-1]), master, connections)
        return new_net

    for register in sorted(registers):
        root = resolve(patched.cells[register][1]["D"])
        edits.rewire(register, "D", root)

    report.append(f"command unit: {len(registers)} registers, {len(edits.added)} cells copied")
    for leaf, count in sorted(leaves.items()):
        report.append(f"  cone input {leaf}: {count}")


# command unit: the step decode, one enable a lane

def lightest(final, nets):
    # the copy with the fewest loads, so the decode adds to the least-loaded branch
    return min(nets, key=lambda net: (len(final.loads.get(net, [])), net))


def build_decode(final, edits):
    prefix = "u_cmd.step_decode_"
    count = [0]

    def gate(master, inputs, name=None):
        count[0] += 1
        label = name or f"{count[0]}"
        out = edits.net(prefix + label + "_Y")
        pins = dict(zip("ABCDE", inputs))
        pins["Y"] = out
        edits.cell(prefix + label, master, pins)
        return out

    inverters = {}

    def issue(bit, value):
        # issue bit inverted straight from the flop's QN output, or as itself through an
        # inverter of the decode's own, since the layout's own copies carry many loads
        inverted = final.cells[f"u_cmd.issue\\[{bit}\\]_reg"][1]["QN"]
        if value == 0:
            return inverted
        if bit not in inverters:
            inverters[bit] = gate("INVx2_ASAP7_75t_SL", [inverted])
        return inverters[bit]

    def slot(bit):
        return lightest(final, buffer_tree(final, f"slot\\[{bit}\\]"))

    # opcode 0x8 in issue bits 59 to 56; a 0x8 word with a nonzero reserved field entered the
    # register as opcode 0
    command = gate("AND4x1_ASAP7_75t_SL", [issue(59, 1), issue(58, 0), issue(57, 0), issue(56, 0)], "command")

    # tone[3:2] (issue bits 55 and 54) equals slot - 1, whose bits are ~slot[0] and
    # slot[1] XNOR slot[0]; the slot term comes from the counter, so the tone bits pass one gate
    low = gate("XNOR2x2_ASAP7_75t_SL", [slot(0), issue(54, 0)])
    previous = gate("XNOR2x2_ASAP7_75t_SL", [slot(1), slot(0)])
    high = gate("XOR2x2_ASAP7_75t_SL", [issue(55, 0), previous])

    # lane = tone[1:0], in issue bits 53 and 52; each enable is placed by its lane
    enables = []
    for lane in range(LANES):
        inputs = [command, low, high, issue(53, lane >> 1 & 1), issue(52, lane & 1)]
        enables.append(gate("AND5x2_ASAP7_75t_SL", inputs, f"enable{lane}"))
    return enables


# lanes: the pre-add of phase, frequency and gated step, replacing the old adder

def step_bit_nets(final):
    # the true step bits: the inverters that the issue register's fields drive, with the
    # buffers below them, nearest first by the caller
    trees = []
    for bit in range(BITS):
        qn = final.cells[f"u_cmd.issue\\[{bit}\\]_reg"][1]["QN"]
        roots = [final.cells[c][1]["Y"] for c, p in final.loads[qn] if final.cells[c][0].startswith("INV")]
        if not roots:
            raise SystemExit(f"eco: no true copy of issue bit {bit}")
        trees.append([net for root in roots for net in buffer_tree(final, root)])
    return trees


def build_lane(final, edits, locations, lane, enable, step_trees, style, old_cells):
    unit = f"g_lane\\[{lane}\\].u_lane."

    def flop(index):
        return final.cells[f"{unit}l0\\[{index}\\]_reg"][1]["QN"]

    count = collections.Counter()

    def gate(kind, master, pins, outputs=("Y",)):
        count[kind] += 1
        name = f"{unit}step_{kind}_{count[kind]}"
        nets = {pin: edits.net(f"{name}_{pin}") for pin in outputs}
        pins = dict(pins)
        pins.update(nets)
        edits.cell(name, master, pins)
        return [nets[pin] for pin in outputs]

    # anchor for the step bus: the lane's l1_base registers
    points = [locations[f"{unit}l1_base\\[{bit}\\]_reg"] for bit in range(BITS)]
    centre = (sum(x for x, y in points) / BITS, sum(y for x, y in points) / BITS)

    def nearest(tree):
        def distance(net):
            cell = final.driver[net][0]
            x, y = locations[cell]
            return abs(x - centre[0]) + abs(y - centre[1])
        return min(tree, key=distance)

    # The pre-add is the lane's new critical path (the step arrives from the command unit), so
    # its cells are SLVT.

    # the enable reaches the 28 gating cells through four buffers of seven loads each
    enable_groups = [gate("enable", "BUFx4f_ASAP7_75t_SL", {"A": enable})[0] for group in range(4)]

    # carry-save row: all three inputs inverted gives true sum and carry
    sums = []
    carries = []
    for bit in range(BITS):
        (gated_n,) = gate("gate", "NAND2x1_ASAP7_75t_SL", {"A": enable_groups[bit // 7], "B": nearest(step_trees[bit])})
        carry, total = gate("csa", "FAx1_ASAP7_75t_SL", {"A": flop(bit), "B": flop(38 + bit), "CI": gated_n},
                            ("CON", "SN"))
        sums.append(total)
        carries.append(carry)

    # base = sums + (carries << 1); bit 0 has no carry in, so the prefix runs over bits 1 to 26
    generate = {}
    propagate = {}
    for bit in range(1, BITS):
        (propagate[bit],) = gate("p", "XOR2x2_ASAP7_75t_SL", {"A": sums[bit], "B": carries[bit - 1]})
        if bit < BITS - 1:
            (generate[bit],) = gate("g", "AND2x2_ASAP7_75t_SL", {"A": sums[bit], "B": carries[bit - 1]})

    group_g = {}
    group_p = {}
    parts = {}
    for bit in range(1, BITS - 1):
        group_g[(bit, bit)] = generate[bit]
        group_p[(bit, bit)] = propagate[bit]

    def span_p(span):
        # a group propagate is built only where a combine reads it
        if span not in group_p:
            high, low = parts[span]
            (group_p[span],) = gate("prefix_p", "AND2x2_ASAP7_75t_SL", {"A": span_p(high), "B": span_p(low)})
        return group_p[span]

    def combine(high, low):
        if high[1] != low[0] + 1:
            raise SystemExit(f"eco: spans {high} and {low} do not meet")
        span = (high[0], low[1])
        if span not in group_g:
            parts[span] = (high, low)
            (group_g[span],) = gate("prefix_g", "AO21x1_ASAP7_75t_SL",
                                    {"A1": span_p(high), "A2": group_g[low], "B": group_g[high]})
        return span

    # prefix spans over positions 1..26, built by the chosen tree; every span ends at 1 in the end
    size = BITS - 2
    spans = {t: (t + 1, t + 1) for t in range(size)}
    plan = []
    if style == "brent-kung":
        distance = 1
        while distance < size:
            for t in range(2 * distance - 1, size, 2 * distance):
                plan.append((t, t - distance))
            distance *= 2
        distance //= 2
        while distance >= 1:
            for t in range(3 * distance - 1, size, 2 * distance):
                plan.append((t, t - distance))
            distance //= 2
    elif style == "sklansky":
        distance = 1
        while distance < size:
            for t in range(size):
                if (t // distance) % 2 == 1:
                    plan.append((t, (t // distance) * distance - 1))
            distance *= 2
    else:
        raise SystemExit(f"eco: unknown prefix style {style}")

    for t, u in plan:
        spans[t] = combine(spans[t], spans[u])
    for t in range(size):
        if spans[t][1] != 1:
            raise SystemExit(f"eco: prefix position {t} ends at {spans[t]}")

    # sum bits
    totals = [sums[0], propagate[1]]
    for bit in range(2, BITS):
        (total,) = gate("sum", "XOR2x2_ASAP7_75t_SL", {"A": propagate[bit], "B": group_g[spans[bit - 2]]})
        totals.append(total)

    # the registers' synchronous reset, from the branch of the lane's reset tree that fed the old adder
    if f"{unit}rst" not in final.driver:
        raise SystemExit(f"eco: no reset net {unit}rst")
    tree = buffer_tree(final, f"{unit}rst")
    reset = max(tree, key=lambda net: (sum(1 for cell, pin in final.loads.get(net, []) if cell in old_cells), net))
    (running,) = gate("reset", "INVx2_ASAP7_75t_SL", {"A": reset})
    for bit in range(BITS):
        (cleared,) = gate("clear", "AND2x2_ASAP7_75t_SL", {"A": totals[bit], "B": running})
        edits.rewire(f"{unit}l1_base\\[{bit}\\]_reg", "D", cleared)
    return count


def sweep(final, edits):
    # cells left without a load once their registers read the new logic
    loads = collections.defaultdict(set)
    for net, pins in final.loads.items():
        loads[net] = set(pins)
    for cell, pin, net in edits.rewired:
        old = final.cells[cell][1][pin]
        loads[old].discard((cell, pin))
    for cell, (master, pins) in edits.added.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads[net].add((cell, pin))
    removed = set()
    pending = [final.driver[final.cells[cell][1][pin]][0] for cell, pin, net in edits.rewired
               if final.cells[cell][1][pin] in final.driver]
    while pending:
        cell = pending.pop()
        if cell in removed:
            continue
        master, pins = final.cells[cell]
        if is_register(master) or master.startswith(("TAP", "FILL", "DECAP", "TIE")):
            continue
        outputs = [net for pin, net in pins.items() if pin in OUTPUT_PINS]
        if any(loads[net] for net in outputs):
            continue
        removed.add(cell)
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads[net].discard((cell, pin))
                if net in final.driver:
                    pending.append(final.driver[net][0])
    return removed


def place(final, edits, locations, removed):
    # each new cell starts at the mean of the cells it connects, new ones included, by
    # relaxation from the start point of its unit's removed cells
    fixed = {cell: xy for cell, xy in locations.items() if cell not in removed}
    by_net = collections.defaultdict(list)
    for cell, (master, pins) in edits.added.items():
        for net in pins.values():
            by_net[net].append(cell)
    for cell, pin, net in edits.rewired:
        by_net[net].append(cell)
    for net in list(by_net):
        for cell, pin in final.loads.get(net, []) + ([final.driver[net]] if net in final.driver else []):
            if cell not in removed:
                by_net[net].append(cell)
    start = {}
    for cell in edits.added:
        unit = cell.rsplit(".", 1)[0]
        points = [locations[r] for r in removed if r.startswith(unit) and r in locations]
        if not points:
            points = [xy for c, xy in fixed.items() if c.startswith(unit)]
        start[cell] = (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))
    position = dict(start)
    for _ in range(40):
        for cell, (master, pins) in edits.added.items():
            xs = []
            ys = []
            for net in pins.values():
                for other in by_net[net]:
                    if other == cell:
                        continue
                    xy = position.get(other) or fixed.get(other)
                    if xy:
                        xs.append(xy[0])
                        ys.append(xy[1])
            if xs:
                position[cell] = (sum(xs) / len(xs), sum(ys) / len(ys))
        # a gating cell drives one full-adder input and sits on it, and a reset gate sits on
        # the register that it drives
        for cell, (master, pins) in edits.added.items():
            if ".step_gate_" in cell:
                position[cell] = position[cell.replace(".step_gate_", ".step_csa_")]
            elif ".step_clear_" in cell:
                registers = [other for other in by_net[pins["Y"]] if other in fixed]
                position[cell] = fixed[registers[0]]
    return position


def write_frozen(config, edits_tcl, moved):
    names = [line.split(None, 1)[1].strip()[1:-1] for line in open(edits_tcl) if line.startswith("eco_remove ")]
    names += [line.strip() for line in open(moved) if line.strip()]
    text = open(config).read()
    begin = "# begin removed and moved cells (written by flow/eco_phase_step.py --frozen)\n"
    end = "# end removed and moved cells\n"
    head, rest = text.split(begin)
    tail = rest.split(end)[1]
    # the check prints names without the database's escapes
    rows = "".join(f'  "{name.replace(chr(92), "")}",\n' for name in names)
    open(config, "w").write(head + begin + rows + end + tail)
    print(f"{len(names)} removed or moved cells written into {config}")


def main():
    if sys.argv[1] == "--frozen":
        write_frozen(sys.argv[2], sys.argv[3], sys.argv[4])
        return
    final_netlist, final_def, patched_synth, edits_tcl, report_path = sys.argv[1:6]
    style = sys.argv[6] if len(sys.argv) > 6 else "brent-kung"
    final = Netlist(final_netlist)
    patched = Netlist(patched_synth)
    locations = read_locations(final_def)
    edits = Edits(final)
    report = []

    copy_command_cones(final, patched, edits, report)
    enables = build_decode(final, edits)
    trees = step_bit_nets(final)

    # the old pre-adds: what the lanes' registers read before the edits
    for lane in range(LANES):
        for bit in range(BITS):
            edits.rewire(f"g_lane\\[{lane}\\].u_lane.l1_base\\[{bit}\\]_reg", "D", None)
    old_cells = sweep(final, edits)
    edits.rewired = [rewire for rewire in edits.rewired if rewire[2] is not None]

    for lane in range(LANES):
        count = build_lane(final, edits, locations, lane, enables[lane], trees, style, old_cells)
        report.append(f"lane {lane}: " + ", ".join(f"{kind} {n}" for kind, n in sorted(count.items())))

    removed = sweep(final, edits)
    position = place(final, edits, locations, removed)

    # a written netlist holds cells and nets in one name space
    clashes = (set(edits.added) & (final.nets() | edits.nets)) | (edits.nets & set(final.cells))
    if clashes:
        raise SystemExit(f"eco: {len(clashes)} names used for a cell and a net, such as {sorted(clashes)[0]}")

    with open(edits_tcl, "w") as out:
        out.write("# generated by flow/eco_phase_step.py\n")
        out.write("\n".join(edits.lines) + "\n")
        for cell, (master, pins) in sorted(edits.added.items()):
            x, y = position[cell]
            connections = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(pins.items()))
            out.write(f"eco_cell {{{cell}}} {master} {x:.3f} {y:.3f} {{{connections}}}\n")
        for cell, pin, net in edits.rewired:
            out.write(f"eco_rewire {{{cell}}} {pin} {{{net}}}\n")
        for cell in sorted(removed):
            out.write(f"eco_remove {{{cell}}}\n")

    report.append(f"cells added {len(edits.added)}, removed {len(removed)}, register inputs rewired {len(edits.rewired)}")
    removed_by_unit = collections.Counter(cell.split(".")[0] if "." in cell else "top" for cell in removed)
    report.append("removed by unit: " + ", ".join(f"{u} {n}" for u, n in sorted(removed_by_unit.items())))
    with open(report_path, "w") as out:
        out.write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
