import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("plusargs")
parser.add_argument("--chains", help="scan_chains.txt of the flow, compared with the trace")
options = parser.parse_args()

# instances
# Names are kept without the escape, so that "\bcast[0] " and a port bit "scan_in[0]"
# read alike.
def net_name(expression):
    return expression.strip().lstrip("\\").strip()

instances = {}
text = open(options.netlist).read()
for statement in text.split(";"):
    match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)\s*$", statement, re.S)
    if not match or match.group(1) in ("module", "input", "output", "inout", "wire"):
        continue
    pins = {pin: net_name(net) for pin, net in re.findall(r"\.(\w+)\s*\(([^(){}]*)\)", match.group(3))}
    instances[match.group(2).lstrip("\\")] = (match.group(1), pins)

# scan inputs and buffer inputs by net
loads = {}
flops = set()
for name, (cell, pins) in instances.items():
    if cell.startswith("SDFH"):
        flops.add(name)
        if "SI" in pins:
            loads.setdefault(pins["SI"], []).append(name)
    elif re.match(r"(BUF|INV|HB)", cell) and "A" in pins:
        loads.setdefault(pins["A"], []).append(name)
width = re.search(r"^\s*input\s+\[(\d+):0\]\s+scan_in\s*;", text, re.M)
if not width:
    sys.exit(f"{options.netlist} has no scan_in bus")
chain_count = int(width.group(1)) + 1

# A net leads through buffers and inverters to scan inputs and scan_out ports. Every
# end is returned with the inversions on its way.
def ends_of(net):
    found = []
    pending = [(net, 0)]
    visited = set()
    while pending:
        net, inverted = pending.pop()
        if net in visited:
            continue
        visited.add(net)
        port = re.fullmatch(r"scan_out\[(\d+)\]", net)
        if port:
            found.append(("port", int(port.group(1)), inverted))
        for name in loads.get(net, []):
            cell, pins = instances[name]
            if name in flops:
                found.append(("flop", name, inverted))
            elif "Y" in pins:
                pending.append((pins["Y"], inverted ^ cell.startswith("INV")))
    return found

# walk every chain
problems = []
owner = {}
chains = []
for chain in range(chain_count):
    net = f"scan_in[{chain}]"
    inverted = 0
    members = []
    intact = False
    where = f"scan_in[{chain}]"
    while True:
        ends = ends_of(net)
        if len(ends) != 1:
            listed = ", ".join(str(end[1]) for end in ends[:4])
            problems.append(f"chain {chain}: {where} reaches {len(ends)} scan inputs or ports {listed}".rstrip())
            break
        kind, name, through = ends[0]
        inverted ^= through
        if kind == "port":
            intact = name == chain
            if not intact:
                problems.append(f"chain {chain}: ends at scan_out[{name}]")
            break
        if name in owner:
            problems.append(f"chain {chain}: {where} leads back into {name} of chain {owner[name]}")
            break
        owner[name] = chain
        members.append(name)
        where = name
        inverted ^= 1
        net = instances[name][1].get("QN")
        if net is None:
            problems.append(f"chain {chain}: {name} has no QN net")
            break
    chains.append({"length": len(members), "inverted": inverted, "intact": intact, "members": members})

stray = sorted(flops - set(owner))
if stray:
    problems.append(f"{len(stray)} scan flops on no chain, e.g. {' '.join(stray[:3])}")

# flow report
expected = {}
if options.chains:
    for line in open(options.chains):
        match = re.match(r"chain (\d+): (\d+) flops, from (\S+) to (\S+)", line)
        if match:
            first, last = (name.replace("\\", "") for name in match.group(3, 4))
            expected[int(match.group(1))] = (int(match.group(2)), first, last)
    if sorted(expected) != list(range(chain_count)):
        problems.append(f"{options.chains} lists chains {sorted(expected)}, the netlist has {chain_count}")
    for chain, (length, first, last) in sorted(expected.items()):
        if chain >= chain_count or not chains[chain]["intact"]:
            continue
        members = chains[chain]["members"]
        if (length, first, last) != (len(members), members[0], members[-1]):
            problems.append(f"chain {chain}: traced {len(members)} flops from {members[0]} to {members[-1]}, "
                            f"report has {length} from {first} to {last}")

# expected shift per chain
# A broken chain is held to the length in the report, with one inversion per flop. Without
# a report it has no expected length.
plusargs = [f"+chains={chain_count}"]
print(f"scan chains of {options.netlist}: {len(flops)} scan flops")
for chain, record in enumerate(chains):
    if record["intact"]:
        length, inverted, source = record["length"], record["inverted"], "trace"
    elif chain in expected:
        length, inverted, source = expected[chain][0], expected[chain][0] % 2, "report"
    else:
        length, inverted, source = -1, 0, "none"
    plusargs += [f"+length{chain}={length}", f"+inverted{chain}={inverted}"]
    state = "intact" if record["intact"] else "broken"
    print(f"  chain {chain}: {record['length']} flops traced, {state}, "
          f"{'inverting' if record['inverted'] else 'non-inverting'}, expected length from {source}")
for problem in problems:
    print("  structure: " + problem)

open(options.plusargs, "w").write("\n".join(plusargs) + "\n")
sys.exit(1 if problems else 0)
