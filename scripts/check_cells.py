import os
import re
import sys

import odb

# TARGETS FROM THE SPECIFICATION
SLVT_LIMIT = 28.0
CHAINS = 16
CHAINS_PER_PHASE = 4
LENGTH_SPREAD = 2.0
PHYSICAL_PREFIXES = {"FILLER": "fill", "TAPCELL": "tap", "DECAP": "decap"}

failures = []


def check(condition, what):
    print(("PASS " if condition else "FAIL ") + what)
    if not condition:
        failures.append(what)


def tighter(name, limit):
    # A limit from the environment can only tighten the specification's, which the self-test uses.
    value = os.environ.get(name)
    return min(limit, float(value)) if value else limit


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def inputs(inst):
    return [term for term in inst.getITerms() if term.isInputSignal()]


def output(inst):
    outputs = [term for term in inst.getITerms() if term.isOutputSignal()]
    return outputs[0] if len(outputs) == 1 else None


def is_repeater(inst):
    # Buffers and delay cells that repair and the tree builder put on a scan or clock net.
    return re.match(r"(BUF|HB)", inst.getMaster().getName()) is not None and len(inputs(inst)) == 1


def loads(net):
    # Loads of a net, seen through repeaters.
    found = []
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        if is_repeater(inst) and output(inst) and output(inst).getNet():
            found += loads(output(inst).getNet())
        elif iterm.isInputSignal():
            found.append(iterm)
    return found


def root(net):
    # The net that a repeater tree grows from, usually a port's own net.
    while net is not None:
        source = driver(net)
        if source is None or not is_repeater(source.getInst()):
            return net
        net = inputs(source.getInst())[0].getNet()
    return None


def port_of(net):
    net = root(net)
    terms = net.getBTerms() if net is not None else []
    return terms[0].getName() if len(terms) == 1 else None


def output_port(net):
    # The output port that a net reaches, through the port buffer that the stitch puts on
    # each scan output.
    while net is not None:
        terms = net.getBTerms()
        if len(terms) == 1:
            return terms[0].getName()
        sinks = [term for term in net.getITerms() if not term.isOutputSignal()]
        if len(sinks) != 1 or not is_repeater(sinks[0].getInst()) or output(sinks[0].getInst()) is None:
            return None
        net = output(sinks[0].getInst()).getNet()
    return None


phase_by_net = {}


def phase(clock_pin):
    # Walks back from a clock pin through the tree and any clock gate to the group mux, and
    # returns the scan clock port on that mux's other input.
    net = clock_pin.getNet()
    visited = []
    while net is not None and len(visited) < 64:
        key = net.getName()
        if key in phase_by_net:
            break
        visited.append(key)
        source = driver(net)
        if source is None:
            net = None
            break
        inst = source.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif is_repeater(inst):
            net = inputs(inst)[0].getNet()
        else:
            ports = [port_of(term.getNet()) for term in inputs(inst) if term.getNet() is not None]
            scan_clocks = [port for port in ports if port and re.match(r"scan_clk\d$", port)]
            phase_by_net[key] = scan_clocks[0] if len(scan_clocks) == 1 and "clk" in ports else None
            break
    result = phase_by_net.get(net.getName()) if net is not None else None
    for key in visited:
        phase_by_net[key] = result
    return result


db = odb.dbDatabase.create()
path = os.environ["CHECK_ODB"]
if not os.path.exists(path):
    sys.exit(f"FAIL no database at {path}")
block = odb.read_db(db, path).getChip().getBlock()
print(f"INFO database {path}")

# CELL MIX
counts = {"logic": 0, "fill": 0, "tap": 0, "decap": 0}
slvt = dict(counts)
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    name = master.getName()
    kind = next((kind for prefix, kind in PHYSICAL_PREFIXES.items() if name.startswith(prefix)), "logic")
    if kind == "logic" and master.getType() in ("CORE_SPACER", "CORE_WELLTAP"):
        kind = "fill" if master.getType() == "CORE_SPACER" else "tap"
    counts[kind] += 1
    if name.endswith("_SL"):
        slvt[kind] += 1

print("INFO standard cells by kind (SLVT of all):")
for kind in counts:
    print(f"INFO   {kind:6s} {slvt[kind]:7d} of {counts[kind]:7d}")
limit = tighter("SLVT_LIMIT", SLVT_LIMIT)
logic_share = 100 * slvt["logic"] / counts["logic"] if counts["logic"] else 100
every_share = 100 * sum(slvt.values()) / sum(counts.values()) if sum(counts.values()) else 100
check(counts["logic"] > 0 and logic_share <= limit,
      f"SLVT share {logic_share:.2f}% ({slvt['logic']} of {counts['logic']}), fill, tap and decap excluded, limit {limit:g}%")
# The limit holds the logic cells. Fill and decap come in every flavour and are chosen to fill space, not for speed.
print(f"INFO SLVT share {every_share:.2f}% ({sum(slvt.values())} of {sum(counts.values())}), fill, tap and decap included")

# SCAN CHAINS FROM THE NETLIST
scan_enable = block.findBTerm("scan_en").getNet()
test_mode = block.findBTerm("test_mode").getNet()
scan_flops = {inst.getName() for inst in block.getInsts() if inst.findITerm("SI") is not None and inst.findITerm("QN") is not None}
print(f"INFO {len(scan_flops)} scan flops")

chains, seen = [], set()
for index in range(CHAINS):
    problems, order = [], []
    in_term, out_term = block.findBTerm(f"scan_in[{index}]"), block.findBTerm(f"scan_out[{index}]")
    net = in_term.getNet() if in_term else None
    ended = False
    while net is not None and not ended:
        following = [term for term in loads(net) if term.getMTerm().getName() == "SI"]
        if len(following) > 1:
            problems.append(f"{len(following)} SI pins on {net.getName()}")
            break
        if not following:
            gates = [term.getInst() for term in loads(net) if term.getInst().getMaster().getName().startswith("AND2")]
            for gate in gates:
                out_net = output(gate).getNet() if output(gate) else None
                others = [term.getNet() for term in inputs(gate) if term.getNet() is not None and root(term.getNet()) != net]
                if out_net is not None and output_port(out_net) == f"scan_out[{index}]" \
                        and len(others) == 1 and root(others[0]) == test_mode:
                    ended = True
            if not ended:
                problems.append(f"{net.getName()} reaches neither an SI pin nor scan_out[{index}] through a test_mode gate")
            break
        flop = following[0].getInst()
        if flop.getName() in seen:
            problems.append(f"{flop.getName()} is reached twice")
            break
        seen.add(flop.getName())
        order.append(flop)
        net = flop.findITerm("QN").getNet()
    if in_term is None or out_term is None:
        problems.append("port missing")
    off_enable = sum(1 for flop in order if root(flop.findITerm("SE").getNet()) != scan_enable)
    if off_enable:
        problems.append(f"{off_enable} SE pins not on scan_en")
    phases = sorted({phase(flop.findITerm("CLK")) or "none" for flop in order})
    if len(phases) != 1 or phases[0] == "none":
        problems.append(f"clocked by {', '.join(phases)}")
    chain_phase = phases[0] if len(phases) == 1 else None
    chains.append((index, chain_phase, len(order)))
    check(not problems and ended, f"chain {index}: scan_in[{index}] to scan_out[{index}], {len(order)} flops on "
          f"{chain_phase or 'mixed clocks'}" + (f" ({'; '.join(problems)})" if problems else ""))

check(seen == scan_flops, f"{len(seen)} of {len(scan_flops)} scan flops on a chain")
per_phase = {f"scan_clk{group}": 0 for group in range(4)}
for _, chain_phase, _ in chains:
    if chain_phase in per_phase:
        per_phase[chain_phase] += 1
check(all(count == CHAINS_PER_PHASE for count in per_phase.values()),
      "chains per phase " + ", ".join(f"{name} {count}" for name, count in per_phase.items()))
lengths = [length for _, _, length in chains]
spread_limit = tighter("CHAIN_SPREAD_LIMIT", LENGTH_SPREAD)
spread = 100 * (max(lengths) - min(lengths)) / min(lengths) if min(lengths) else 100
check(spread <= spread_limit, f"chain lengths {min(lengths)} to {max(lengths)}, {spread:.2f}% of the shortest apart, "
      f"limit {spread_limit:g}%")

# CHAIN MAP
map_path = os.environ.get("CHAIN_MAP") or os.path.join(os.environ.get("RESULTS_DIR", ""), "scan_chains.csv")
listed = []
if os.path.exists(map_path):
    for line in open(map_path):
        if line.startswith("#") or line.startswith("chain,") or not line.strip():
            continue
        fields = line.strip().split(",")
        if len(fields) != 5 or not fields[0].isdigit() or not fields[4].isdigit():
            check(False, f"chain map line read: {line.strip()}")
            continue
        listed.append((int(fields[0]), fields[1], fields[2], fields[3], int(fields[4])))
traced = [(index, chain_phase, f"scan_in[{index}]", f"scan_out[{index}]", length) for index, chain_phase, length in chains]
differences = [f"chain {row[0]}" for row in traced if row not in listed] + \
              [f"listed chain {row[0]}" for row in listed if row not in traced]
check(os.path.exists(map_path) and not differences,
      f"chain map {map_path} agrees with the traced chains" + (f", not {', '.join(differences)}" if differences else ""))

print(f"{len(failures)} of the cell-mix and chain checks failed" if failures else "Cell-mix and chain checks passed")
sys.stdout.flush()
os._exit(1 if failures else 0)
