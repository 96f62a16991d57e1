"""Power of a signed-off layout by unit, cell group, lane stage and placement buffer.

usage: python3 scripts/power_breakdown.py POWER_TABLE NETLIST [--report REPORT_JSON] [--layout DEF]
POWER_TABLE is the per-instance table of the sign-off power check, and NETLIST the flat
Verilog of the same layout. The sign-off report is taken from two folders above the table,
and the DEF, which alone lists the physical cells, from beside the netlist.
"""

import argparse
import json
import math
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

LIMITS = Path(__file__).resolve().parent.parent / "signoff" / "yaqui_dds.limits.toml"
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
LANES = 4
TOLERANCE_MW = 1e-6
SMALL_W = 10e-6

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN", "rd_out"}
INPUT_PINS = re.compile(r"([A-E]\d?|CI|CLK|ENA|SE|SI|RESETN|SETN|addr_in|ce_in|clk|wd_in|we_in)$")
SRAM_DATA_PINS = {"addr_in", "ce_in", "we_in", "wd_in"}
CLOCK_PINS = {"CLK", "clk"}

PHYSICAL = re.compile(r"(FILLER|DECAP|TAPCELL)")
MACRO = re.compile(r"fakeram_")
REGISTER = re.compile(r"(DFF|SDF|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"ICG")
LATCH = re.compile(r"(DHL|DLL)")
REPEATER = re.compile(r"(BUF|INV|CKINV|HB)")

FLOW_UNITS = [
    ("clock tree buffers", r"(clkbuf|clkload|delaybuf)"),
    ("place*", r"place\d+$"),
    ("fanout*", r"fanout\d+$"),
    ("rebuffer*", r"rebuffer\d+$"),
    ("split*", r"split\d*$"),
    ("hold*", r"hold\d+$"),
    ("load_slew*", r"load_slew\d+$"),
    ("wire*", r"wire\d+$"),
    ("input*", r"input\d+$"),
    ("output*", r"output\d+$"),
    ("other flow cells", r"(_\d+_|clone\d+)$"),
    ("spare cells", r"spare_\w+_\d+_[a-z0-9]+$"),
]
BUFFER_UNITS = {unit for unit, _ in FLOW_UNITS[1:-1]}
DESIGN_UNITS = ["u_context_rf", "u_sum", "u_hb1", "u_hb2", "u_gate_io", "u_cmd", "u_reset_sync", "SRAMs", "top"]

GROUPS = ["clock buffers and inverters", "clock load cells", "clock gates", "registers, clock-gated",
          "registers, free-running", "combinational logic", "macros (Liberty power)", "physical cells"]

STAGES = [
    "L0 context read",
    "L1 base add, gate channel select and square",
    "L2 envelope point select and held points, Stark products and offset add",
    "L3 phase update, write-back and amplitude times envelope",
    "L4 octant fold and table",
    "L5 slope products",
    "L6 sine and cosine add and unfold",
    "L7 envelope products",
    "L8 rounding and output",
]
SRAM_STAGE = "SRAM address and write data"
IDLE_STAGE = "no data endpoint (scan links, ties)"
OUTPUT_STAGE = "lane outputs to other units"


def fail(message):
    sys.exit(f"power_breakdown: {message}")


def read_table(path):
    rows = {}
    with open(path) as file:
        if file.readline().rstrip("\n").split("\t") != COLUMNS:
            fail(f"{path}: the header is not {' '.join(COLUMNS)}")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                fail(f"{path}:{number}: {len(fields)} columns instead of {len(COLUMNS)}")
            try:
                watts = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: a power that is not a number")
            if not all(map(math.isfinite, watts)):
                fail(f"{path}:{number}: a power that is not finite")
            if not math.isclose(sum(watts[:3]), watts[3], rel_tol=1e-6, abs_tol=1e-18):
                fail(f"{path}:{number}: total_w is not the sum of the three parts")
            if fields[0] in rows:
                fail(f"{path}:{number}: {fields[0]} has a second row")
            rows[fields[0]] = (fields[1], *watts)
    if not rows:
        fail(f"{path}: no rows")
    return rows


class Netlist:
    TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bodhBODH][0-9a-fA-FxzXZ_]+|\d+|\S")

    def __init__(self, path):
        self.path = path
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = self.TOKEN.findall(text)
        self.position = 0
        self.ranges = {}
        self.inputs = []
        self.outputs = []
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.parse()

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            fail(f"{self.path}: expected {expected or 'more text'} but found {token or 'the end of the file'}")
        self.position += 1
        return token

    def name(self):
        token = self.take()
        if token.startswith("\\"):
            return token[1:]
        if not re.match(r"[A-Za-z_]", token):
            fail(f"{self.path}: expected a name but found {token}")
        return token

    def bits(self):
        if self.peek() == "{":
            self.take()
            nets = self.bits()
            while self.peek() == ",":
                self.take()
                nets += self.bits()
            self.take("}")
            return nets
        if re.match(r"\d+'", self.peek() or ""):
            self.take()
            return []
        base = self.name()
        if self.peek() == "[":
            self.take()
            high = low = int(self.take())
            if self.peek() == ":":
                self.take()
                low = int(self.take())
            self.take("]")
        elif base in self.ranges:
            high, low = self.ranges[base]
        else:
            return [base]
        step = 1 if high >= low else -1
        return [f"{base}[{bit}]" for bit in range(high, low - step, -step)]

    def parse(self):
        self.take("module")
        self.top = self.name()
        while self.take() != ";":
            pass
        while (keyword := self.take()) != "endmodule":
            if keyword in ("input", "output", "inout", "wire"):
                span = None
                if self.peek() == "[":
                    self.take()
                    high = int(self.take())
                    self.take(":")
                    span = (high, int(self.take()))
                    self.take("]")
                while True:
                    base = self.name()
                    if span:
                        self.ranges[base] = span
                    if keyword in ("input", "output"):
                        names = [base] if not span else [f"{base}[{bit}]" for bit in range(min(span), max(span) + 1)]
                        (self.inputs if keyword == "input" else self.outputs).extend(names)
                    if self.take() == ";":
                        break
            elif keyword in ("assign", "reg", "tri", "supply0", "supply1", "module"):
                fail(f"{self.path}: '{keyword}' is not read here, and the netlist must be a flat set of cells")
            else:
                self.instance(keyword)
        if self.peek() is not None:
            fail(f"{self.path}: text after the first module, and the netlist must be flat")

        for port in self.inputs:
            self.driver[port] = (None, port)
        for port in self.outputs:
            self.loads[port].append((None, port))
        for instance, pins in self.pins.items():
            for pin, net, output in pins:
                if output:
                    if net in self.driver:
                        fail(f"{self.path}: {net} is driven by {self.driver[net][0] or 'a port'} and by {instance}")
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))

    def instance(self, master):
        name = self.name()
        if name in self.cells:
            fail(f"{self.path}: {name} is placed twice")
        pins = []
        self.take("(")
        while self.peek() == ".":
            self.take()
            pin = self.take()
            if pin in OUTPUT_PINS:
                output = True
            elif INPUT_PINS.match(pin):
                output = False
            else:
                fail(f"{self.path}: the direction of pin {pin} of {master} is not known")
            self.take("(")
            nets = self.bits() if self.peek() != ")" else []
            self.take(")")
            pins += [(pin, net, output) for net in nets]
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        self.cells[name] = master
        self.pins[name] = pins

    def nets(self, instance, output, names=None):
        return [net for pin, net, out in self.pins[instance] if out == output and (names is None or pin in names)]


def kind_of(master):
    if PHYSICAL.match(master):
        return "physical"
    if MACRO.match(master):
        return "macro"
    if REGISTER.match(master):
        return "register"
    if CLOCK_GATE.match(master):
        return "gate"
    if LATCH.match(master):
        fail(f"{master} is a latch, and latches have no group here")
    return "logic"


def unit_of(name, master):
    if PHYSICAL.match(master):
        return "physical cells"
    for unit, pattern in FLOW_UNITS:
        if re.match(pattern, name):
            return unit
    if match := re.match(r"(g_lane\[\d+\]\.u_lane|u_\w+)\.", name):
        return match.group(1)
    if re.match(r"g_lane\[\d+\]\.u_env_ram\.", name):
        return "SRAMs"
    if re.fullmatch(r"(\w+(\[\d+\])?_reg|cell_\d+)", name):
        return "top"
    fail(f"{name} ({master}) belongs to no unit")


def site_of(name, netlist):
    if name is None:
        return "ports"
    if match := re.match(r"(g_lane\[\d+\]\.u_env_ram)\.", name):
        return match.group(1)
    return unit_of(name, netlist.cells[name])


def lane_of(name):
    match = re.match(r"g_lane\[(\d+)\]\.u_(lane|env_ram)\.", name or "")
    return int(match.group(1)) if match else None


def clock_tree(netlist):
    roots, gated = set(), {}
    for instance, master in netlist.cells.items():
        if kind_of(master) not in ("register", "macro"):
            continue
        clocks = netlist.nets(instance, False, CLOCK_PINS)
        if len(clocks) != 1:
            fail(f"{instance} has {len(clocks)} clock nets")
        net, through_gate = clocks[0], False
        while True:
            if net not in netlist.driver:
                fail(f"the clock of {instance} has no driver on {net}")
            source, _ = netlist.driver[net]
            if source is None:
                roots.add(net)
                break
            master = netlist.cells[source]
            if kind_of(master) == "gate":
                through_gate = True
                (net,) = netlist.nets(source, False, CLOCK_PINS)
            elif REPEATER.match(master):
                (net,) = netlist.nets(source, False)
            else:
                fail(f"the clock of {instance} passes through {source} ({master})")
        gated[instance] = through_gate

    tree, loads, stack = set(), set(), list(roots)
    while stack:
        net = stack.pop()
        for load, pin in netlist.loads[net]:
            master = netlist.cells.get(load, "a port")
            if load in gated and pin in CLOCK_PINS or load in tree or load in loads:
                continue
            if kind_of(master) == "gate" and pin in CLOCK_PINS or load and REPEATER.match(master):
                outputs = netlist.nets(load, True)
                (tree if outputs else loads).add(load)
                stack += outputs
            else:
                fail(f"the clock net {net} reaches {load or 'an output port'}/{pin} ({master})")
    return tree, loads, gated


SLOT_COUNTERS = ["u_gate_io", "u_cmd", "u_context_rf", "u_sum", "u_hb1", "u_hb2"]


def register_tag(name):
    if match := re.match(r"g_lane\[(\d+)\]\.u_lane\.(.+)$", name):
        lane, field = int(match.group(1)), match.group(2)
        if re.fullmatch(r"l0(_\w+?)?(\[\d+\])?_reg", field):
            return ("lane", lane, 0)
        if stage := re.fullmatch(r"l([1-7])_\w+?(\[\d+\])?_reg", field):
            return ("lane", lane, int(stage.group(1)))
        if re.fullmatch(r"out_\w+?(\[\d+\])?_reg", field):
            return ("lane", lane, 8)
        if re.fullmatch(r"g_held\[\d+\]\.(valid|word|odd_point)(\[\d+\])?_reg", field):
            return ("lane", lane, 2)
        fail(f"the register {name} has no lane stage")
    if match := re.match(r"u_context_rf\.g_lane\[(\d+)\]\.g_row\[\d+\]\.(phase|env_pos|active)(\[\d+\])?_reg$", name):
        return ("writeback", int(match.group(1)))
    # the slot counters sit in the top level, one for each unit in the order of its region,
    # and synthesis numbers their bits two to a counter
    if match := re.match(r"slot_q\[(\d+)\]_reg$", name):
        index = int(match.group(1)) // 2
        if index >= len(SLOT_COUNTERS):
            return ("lane", index - len(SLOT_COUNTERS), 0)
        return ("unit", SLOT_COUNTERS[index])
    return ("unit", name.split(".")[0] if "." in name else "top")


def reach(netlist, kinds):
    bits = {}

    def bit(tag):
        return 1 << bits.setdefault(tag, len(bits))

    def endpoint(load, pin):
        if load is None:
            return bit(("port",))
        kind = kinds[load]
        if kind == "register":
            return bit(register_tag(load)) if pin == "D" else 0
        if kind == "macro":
            return bit(("sram", lane_of(load))) if pin in SRAM_DATA_PINS else 0
        if kind == "gate":
            return bit(("gate", load.split(".")[0])) if pin == "ENA" else 0
        return None

    masks, state = {}, {}
    for start, kind in kinds.items():
        if kind != "logic" or start in masks:
            continue
        stack = [(start, False)]
        while stack:
            instance, expanded = stack.pop()
            if instance in masks:
                continue
            successors = [(load, pin) for net in netlist.nets(instance, True) for load, pin in netlist.loads[net]]
            if expanded:
                mask = 0
                for load, pin in successors:
                    found = endpoint(load, pin)
                    mask |= masks[load] if found is None else found
                masks[instance] = mask
                continue
            state[instance] = 1
            stack.append((instance, True))
            for load, pin in successors:
                if load is not None and kinds[load] == "logic" and load not in masks:
                    if state.get(load) == 1:
                        fail(f"a combinational loop passes through {instance} and {load}")
                    stack.append((load, False))
    return masks, bits


def upstream(netlist, instance, units):
    seen = set()
    while instance is not None and units.get(instance) in BUFFER_UNITS:
        if instance in seen:
            fail(f"a buffer loop passes through {instance}")
        seen.add(instance)
        inputs = netlist.nets(instance, False)
        if not inputs or inputs[0] not in netlist.driver:
            fail(f"the input of {instance} has no driver")
        instance = netlist.driver[inputs[0]][0]
    return instance


def downstream(netlist, instance, units):
    found, stack, seen = set(), [instance], set()
    while stack:
        current = stack.pop()
        for net in netlist.nets(current, True):
            for load, _ in netlist.loads[net]:
                if load is not None and units.get(load) in BUFFER_UNITS:
                    if load not in seen:
                        seen.add(load)
                        stack.append(load)
                else:
                    found.add(load)
    return found


def render(header, rows, aligns=None):
    cells = [[str(value) for value in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    aligns = aligns or "l" + "r" * (len(header) - 1)
    lines = []
    for number, row in enumerate(cells):
        lines.append("  ".join(value.ljust(width) if align == "l" else value.rjust(width)
                               for value, width, align in zip(row, widths, aligns)).rstrip())
        if number == 0:
            lines.append("  ".join("-" * width for width in widths))
    return lines


def mw(watts):
    return f"{watts * 1e3:.3f}"


def share(watts, total):
    return f"{100 * watts / total:.1f} %"


def unit_table(design, power, total, extra):
    per_unit = defaultdict(lambda: [0, 0.0])
    for name, unit in design.units.items():
        per_unit[unit][0] += 1
        per_unit[unit][1] += power[name]
    order = [f"g_lane[{lane}].u_lane" for lane in range(LANES)] + DESIGN_UNITS
    order += sorted(unit for unit in per_unit if unit not in order and unit not in dict(FLOW_UNITS) and unit != "physical cells")
    order += [unit for unit, _ in FLOW_UNITS] + ["physical cells"]
    rows = [[unit, per_unit[unit][0], mw(per_unit[unit][1]), share(per_unit[unit][1], total)] for unit in order if unit in per_unit]
    rows.append(["total", len(power), mw(total), "100.0 %"])
    lines = ["Power by unit", ""] + render(["unit", "cells", "mW", "share"], rows)
    srams = sum(1 for kind in design.kinds.values() if kind == "macro")
    lines += ["", f"The shares are of the table. Sign-off adds {mw(extra)} mW for the {srams} SRAMs to it, {mw(total + extra)} mW in all."]
    return lines, per_unit


def group_table(design, power, total):
    groups = {}
    for name, kind in design.kinds.items():
        if kind == "register":
            groups[name] = "registers, clock-gated" if design.gated[name] else "registers, free-running"
        elif kind == "gate":
            groups[name] = "clock gates"
        elif name in design.tree:
            groups[name] = "clock buffers and inverters"
        elif name in design.clock_loads:
            groups[name] = "clock load cells"
        elif kind == "macro":
            groups[name] = "macros (Liberty power)"
        elif kind == "physical":
            groups[name] = "physical cells"
        else:
            groups[name] = "combinational logic"
    per_group = defaultdict(lambda: [0, 0.0])
    for name, group in groups.items():
        per_group[group][0] += 1
        per_group[group][1] += power[name]
    rows = [[group, per_group[group][0], mw(per_group[group][1]), share(per_group[group][1], total)] for group in GROUPS]
    rows.append(["total", len(power), mw(total), "100.0 %"])
    return ["Power by cell group", ""] + render(["group", "cells", "mW", "share"], rows), per_group


def stage_of(design, name, lane):
    mask = design.masks.get(name, 0)
    tags = [tag for tag, index in design.bits.items() if mask >> index & 1]
    if ("sram", lane) in tags:
        return SRAM_STAGE
    stages = [tag[2] for tag in tags if tag[0] == "lane" and tag[1] == lane]
    if stages:
        return STAGES[min(stages)]
    if ("writeback", lane) in tags:
        return STAGES[3]
    return OUTPUT_STAGE if tags else IDLE_STAGE


def stage_table(design, power, per_unit):
    lanes = [defaultdict(lambda: [0, 0.0, 0, 0.0, 0, 0.0]) for lane in range(LANES)]
    for name, unit in design.units.items():
        kind = design.kinds[name]
        if unit.endswith(".u_lane"):
            lane, column = lane_of(name), 0 if kind == "register" else 2
        elif unit in BUFFER_UNITS and kind == "logic":
            lane, column = lane_of(upstream(design.netlist, name, design.units)), 4
        else:
            continue
        if lane is None:
            continue
        if kind == "register":
            stage = STAGES[register_tag(name)[2]]
        elif kind == "logic":
            stage = stage_of(design, name, lane)
        elif kind == "gate" and ".g_held[" in name:
            stage = STAGES[2]
        else:
            fail(f"{name} of lane {lane} is neither a register, logic nor a held-point gate")
        lanes[lane][stage][column] += 1
        lanes[lane][stage][column + 1] += power[name]

    for lane in range(LANES):
        cells = sum(entry[1] + entry[3] for entry in lanes[lane].values())
        unit = per_unit[f"g_lane[{lane}].u_lane"][1]
        if abs(cells - unit) * 1e3 > TOLERANCE_MW:
            fail(f"the stages of lane {lane} hold {mw(cells)} mW of its cells, and the unit {mw(unit)} mW")

    def watts(lane, stage):
        return sum(lanes[lane][stage][1::2])

    totals = [sum(watts(lane, stage) for stage in lanes[lane]) for lane in range(LANES)]
    mean_total = sum(totals) / LANES
    rows = []
    for stage in STAGES[:1] + [SRAM_STAGE] + STAGES[1:] + [IDLE_STAGE, OUTPUT_STAGE]:
        mean = sum(watts(lane, stage) for lane in range(LANES)) / LANES
        if stage not in lanes[0] and not mean:
            continue
        counts = lanes[0][stage]
        rows.append([stage, counts[0], mw(counts[1]), counts[2], mw(counts[3]), counts[4], mw(counts[5]),
                     mw(watts(0, stage)), share(watts(0, stage), totals[0]), mw(mean), share(mean, mean_total)])
    sums = [sum(entry[column] for entry in lanes[0].values()) for column in range(6)]
    rows.append(["total", sums[0], mw(sums[1]), sums[2], mw(sums[3]), sums[4], mw(sums[5]),
                 mw(totals[0]), "100.0 %", mw(mean_total), "100.0 %"])
    lines = ["Power of lane 0 by pipeline stage, with the mean of the four lanes", ""]
    lines += render(["stage", "registers", "mW", "logic", "mW", "buffers", "mW", "lane 0 mW", "share", "mean mW", "share"], rows)
    lines += ["", "Logic that feeds an SRAM input is counted as SRAM address and write data. Other logic goes to",
              "the earliest stage whose registers it feeds, and the write-back into the context registers is L3.",
              "A flow buffer without hierarchy is counted in the lane that drives the net it repeats.",
              "Lanes with their buffers: " + ", ".join(f"{mw(totals[lane])} mW (lane {lane})" for lane in range(LANES)) + "."]
    return lines


def place_tables(design, power, table):
    netlist, units = design.netlist, design.units
    places = [name for name, unit in units.items() if unit == "place*"]
    categories = defaultdict(lambda: [0, 0.0])
    details = []
    for name in places:
        source = site_of(upstream(netlist, name, units), netlist)
        sites = {site_of(load, netlist) for load in downstream(netlist, name, units)}
        category = f"inside {source}" if sites == {source} else f"{source} -> {', '.join(sorted(sites)) or 'nothing'}"
        categories[category][0] += 1
        categories[category][1] += power[name]
        outputs = netlist.nets(name, True)
        fanout = len(netlist.loads[outputs[0]]) if outputs else 0
        details.append((power[name], name, table[name][0], fanout, category, outputs[0] if outputs else "unconnected"))

    place_total = sum(power[name] for name in places)
    inside = sum(value[1] for key, value in categories.items() if key.startswith("inside "))
    ranked = sorted(categories.items(), key=lambda item: -item[1][1])
    shown = [(key, value) for key, value in ranked if value[1] >= SMALL_W]
    if small := [value for key, value in ranked if value[1] < SMALL_W]:
        shown.append((f"{len(small)} other sets, each under {mw(SMALL_W)} mW",
                      [sum(value[0] for value in small), sum(value[1] for value in small)]))
    rows = [[key, value[0], mw(value[1]), share(value[1], place_total)] for key, value in shown]
    rows.append(["total", len(places), mw(place_total), "100.0 %"])
    lines = ["Placement repair buffers (place*) by the units of their driver and loads", ""]
    lines += render(["driver -> loads", "buffers", "mW", "share"], rows)
    lines += ["", f"Buffers inside one unit take {mw(inside)} mW and buffers between units {mw(place_total - inside)} mW."]

    rows = [[name, master.replace("_ASAP7_75t", ""), f"{watts * 1e6:.1f}", fanout, category, net]
            for watts, name, master, fanout, category, net in sorted(details, reverse=True)[:20]]
    lines += ["", "", "The 20 placement repair buffers of highest power", ""]
    lines += render(["buffer", "cell", "uW", "fanout", "driver -> loads", "net"], rows, "llrrll")
    return lines


def agreement(table, per_group, total, extra, figures, report_path):
    def group_sum(*names):
        return sum(per_group[name][1] for name in names)

    sums = [
        ("sequential_power_mw", group_sum("registers, clock-gated", "registers, free-running")),
        ("combinational_power_mw", group_sum("combinational logic", "physical cells")),
        ("clock_power_mw", group_sum("clock buffers and inverters", "clock load cells", "clock gates")),
        ("macro_power_mw", group_sum("macros (Liberty power)") + extra),
        ("internal_power_mw", sum(row[1] for row in table.values())),
        ("switching_power_mw", sum(row[2] for row in table.values())),
        ("leakage_power_mw", sum(row[3] for row in table.values())),
        ("power_mw", total + extra),
    ]
    rows, differing = [], []
    for figure, watts in sums:
        if not isinstance(figures.get(figure), (int, float)):
            fail(f"{report_path} has no figure {figure}")
        difference = watts * 1e3 - figures[figure]
        agrees = abs(difference) <= TOLERANCE_MW
        rows.append([figure, f"{figures[figure]:.6f}", f"{watts * 1e3:.6f}", f"{difference:+.1e}", "agrees" if agrees else "DIFFERS"])
        if not agrees:
            differing.append(figure)
    lines = [f"Agreement with the sign-off report, within {TOLERANCE_MW:g} mW", ""]
    lines += render(["figure", "report mW", "tables mW", "difference", ""], rows, "lrrrl")
    lines += ["", "Sequential is the registers, clock the buffers, inverters, load cells and gates of the clock tree,",
              f"combinational the logic and physical cells, and macro the SRAM rows plus {mw(extra)} mW."]
    return lines, differing


def read_components(path):
    components, count = {}, None
    with open(path) as file:
        for line in file:
            if count is None:
                if match := re.match(r"COMPONENTS (\d+) ;", line):
                    count = int(match.group(1))
            elif line.startswith("END COMPONENTS"):
                break
            elif match := re.match(r"\s*- (\S+) (\S+)", line):
                components[match.group(1).replace("\\", "")] = match.group(2)
    if count is None or len(components) != count:
        fail(f"{path}: the COMPONENTS section is missing or holds other than its stated count")
    return components


class Design:
    def __init__(self, table, netlist, components):
        if table.keys() != components.keys():
            lost = sorted(components.keys() - table.keys()) or sorted(table.keys() - components.keys())
            fail(f"the power table has {len(table)} rows for the {len(components)} cells of the layout, and differs at {lost[0]}")
        missing = [name for name in netlist.cells if name not in table]
        if missing:
            fail(f"{len(missing)} instances of the netlist have no row in the power table, such as {missing[0]}")
        for name, (master, *_) in table.items():
            if name in netlist.cells:
                if netlist.cells[name] != master:
                    fail(f"{name} is a {master} in the power table and a {netlist.cells[name]} in the netlist")
            elif not PHYSICAL.match(master):
                fail(f"{name} ({master}) of the power table is not in the netlist")
            if components[name] != master:
                fail(f"{name} is a {master} in the power table and a {components[name]} in the layout")
        self.netlist = netlist
        self.units = {name: unit_of(name, row[0]) for name, row in table.items()}
        self.kinds = {name: kind_of(row[0]) for name, row in table.items()}
        self.tree, self.clock_loads, self.gated = clock_tree(netlist)
        self.masks, self.bits = reach(netlist, {name: self.kinds[name] for name in netlist.cells})


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("netlist")
    parser.add_argument("--report")
    parser.add_argument("--layout")
    arguments = parser.parse_args()
    report_path = Path(arguments.report or Path(arguments.table).resolve().parent.parent / "report.json")
    layout_path = Path(arguments.layout or Path(arguments.netlist).with_suffix(".def"))
    try:
        figures = json.loads(report_path.read_text())["figures"]
        allowance_mw = tomllib.loads(LIMITS.read_text())["power"]["macro_mw"]
        components = read_components(layout_path)
    except (OSError, KeyError, ValueError) as error:
        fail(f"the sign-off figures, the SRAM allowance or the layout cannot be read ({error})")

    table = read_table(arguments.table)
    design = Design(table, Netlist(arguments.netlist), components)
    power = {name: row[4] for name, row in table.items()}
    total = sum(power.values())
    extra = sum(allowance_mw.get(row[0], 0.0) / 1e3 for name, row in table.items() if design.kinds[name] == "macro")

    units, per_unit = unit_table(design, power, total, extra)
    groups, per_group = group_table(design, power, total)
    stages = stage_table(design, power, per_unit)
    places = place_tables(design, power, table)
    checks, differing = agreement(table, per_group, total, extra, figures, report_path)
    print("\n\n\n".join("\n".join(lines) for lines in (units, groups, stages, places, checks)))
    if differing:
        fail(f"the tables do not agree with {report_path} on {', '.join(differing)}")


if __name__ == "__main__":
    main()
