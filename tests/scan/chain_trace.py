import argparse
import re
import sys
from collections import defaultdict

SCAN_FLOP = re.compile(r"sg13g2_sdf")
LATCH = re.compile(r"sg13g2_dl[hl]")
BUFFER = re.compile(r"sg13g2_(buf|dlygate|dlygate4sd|clkbuf)")
INVERTER = re.compile(r"sg13g2_(inv|clkinv)")
SEQUENTIAL = re.compile(r"sg13g2_(sdf|df|dl[hl])")


# NETLIST
def strip_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def read_directions(model_files):
    outputs = defaultdict(set)
    module = None
    for path in model_files:
        with open(path) as stream:
            for line in stream:
                start = re.match(r"\s*module\s+(\S+?)\s*\(", line)
                if start:
                    module = start.group(1)
                    continue
                port = re.match(r"\s*output\s+(?:\[[^]]*\]\s*)?(\w+)", line)
                if module and port:
                    outputs[module].add(port.group(1))
    return outputs


def read_netlist(path):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)

    # Escaped names may hold ';', so statements are split outside them.
    statements = []
    current = []
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[index:end])
            index = end
            continue
        if char == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(char)
        index += 1

    instances = {}
    aliases = []
    for statement in statements:
        head = statement.split(None, 1)[0] if statement else ""
        if head in ("", "module", "endmodule", "input", "output", "inout", "wire", "supply0", "supply1"):
            continue
        if head == "assign":
            target, source = statement[len("assign"):].split("=", 1)
            aliases.append((strip_name(target), strip_name(source)))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            continue
        cell, name, body = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", body):
            if net.strip():
                pins[pin] = strip_name(net)
        instances[strip_name(name)] = (cell, pins)
    return instances, aliases


class Netlist:
    def __init__(self, path, outputs):
        self.instances, aliases = read_netlist(path)
        self.outputs = outputs
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if pin in outputs.get(cell, ()):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.alias = dict(aliases)
        self.pad_of_port = {}
        for name, (cell, pins) in self.instances.items():
            if cell.startswith("sg13g2_IOPad") and "pad" in pins:
                self.pad_of_port[pins["pad"]] = name

    def source(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def input_net(self, port):
        pad = self.pad_of_port.get(port)
        if pad is None:
            return None
        return self.instances[pad][1].get("p2c")

    # Nets that are buffered copies of an input pad held at 1 in shift mode.
    def high_nets(self, ports):
        high = set()
        pending = [self.input_net(port) for port in ports]
        while pending:
            net = pending.pop()
            if net is None or net in high:
                continue
            high.add(net)
            for load, pin in self.loads[net]:
                cell, pins = self.instances[load]
                if BUFFER.match(cell) and pin == "A":
                    pending.append(pins.get("X"))
        return high


# CHAIN TRACE
# Walks back from the scan_out pad to a scan_in pad through buffers, the
# test_mode output gate, flops (by SCD) and lockup latches (by D).
def trace_chain(netlist, chain, high):
    errors = []
    pad = netlist.pad_of_port.get("scan_out[%d]" % chain)
    if pad is None:
        return [], ["scan_out[%d] has no pad" % chain]
    net = netlist.source(netlist.instances[pad][1].get("c2p", ""))
    elements = []
    inverted = 0
    seen = set()
    while True:
        driver = netlist.driver.get(net)
        if driver is None:
            if re.match(r"\d+'[bh]", net or ""):
                errors.append("chain %d is tied to the constant %s after %d elements" % (chain, net, len(elements)))
            else:
                errors.append("chain %d: net %s is undriven after %d elements from scan_out" % (chain, net, len(elements)))
            break
        name, pin = driver
        if name in seen:
            errors.append("chain %d loops at %s" % (chain, name))
            break
        seen.add(name)
        cell, pins = netlist.instances[name]
        if SCAN_FLOP.match(cell):
            elements.append(("flop", name))
            net = pins.get("SCD")
        elif LATCH.match(cell):
            elements.append(("latch", name))
            net = pins.get("D")
        elif BUFFER.match(cell):
            net = pins.get("A")
        elif INVERTER.match(cell):
            inverted ^= 1
            net = pins.get("A")
        elif cell.startswith("sg13g2_and2") and (pins.get("A") in high or pins.get("B") in high):
            net = pins["A"] if pins.get("B") in high else pins["B"]
        elif cell == "sg13g2_IOPadIn":
            port = pins.get("pad", "")
            if port != "scan_in[%d]" % chain:
                errors.append("chain %d starts at %s, not scan_in[%d]" % (chain, port, chain))
            break
        else:
            errors.append("chain %d is broken at %s (%s) after %d elements from scan_out" % (chain, name, cell, len(elements)))
            break
        if net is None:
            errors.append("chain %d: %s has no input on its scan path" % (chain, name))
            break
        net = netlist.source(net)
    if inverted:
        errors.append("chain %d inverts its data" % chain)
    elements.reverse()
    return elements, errors


# CLOCK TRACE
# Returns (root port, inverted) for a clock net in shift mode, following the
# test clock muxes to A1 and the clock gates through, which test_mode forces
# open.
def trace_clock(netlist, net, high, memo):
    path = []
    inverted = 0
    root = None
    while True:
        net = netlist.source(net)
        if net in memo:
            root, tail = memo[net]
            inverted ^= tail
            break
        path.append((net, inverted))
        driver = netlist.driver.get(net)
        if driver is None:
            root = "undriven " + net
            break
        name, pin = driver
        cell, pins = netlist.instances[name]
        if BUFFER.match(cell):
            net = pins.get("A")
        elif INVERTER.match(cell):
            inverted ^= 1
            net = pins.get("A")
        elif cell.startswith("sg13g2_mux2"):
            if pins.get("S") not in high:
                root = "mux %s not switched by test_mode" % name
                break
            net = pins.get("A1")
        elif cell.startswith("sg13g2_slgcp") or cell.startswith("sg13g2_lgcp"):
            if cell.startswith("sg13g2_slgcp") and pins.get("SCE") not in high:
                root = "clock gate %s not forced open" % name
                break
            net = pins.get("CLK")
        elif cell == "sg13g2_IOPadIn":
            root = pins.get("pad")
            break
        else:
            root = "%s (%s)" % (name, cell)
            break
    for step, level in path:
        memo[step] = (root, inverted ^ level)
    return root, inverted


# RESET TRACE
# Names the pad or cell that drives a flop's reset pin in shift mode, through
# buffers, inverters and the test-mode reset muxes.
def trace_reset(netlist, net, high):
    inverted = 0
    while net is not None:
        net = netlist.source(net)
        if net in high:
            return "test_mode high", inverted
        driver = netlist.driver.get(net)
        if driver is None:
            return "undriven " + net, inverted
        name, pin = driver
        cell, pins = netlist.instances[name]
        if BUFFER.match(cell):
            net = pins.get("A")
        elif INVERTER.match(cell):
            inverted ^= 1
            net = pins.get("A")
        elif cell.startswith("sg13g2_mux2") and pins.get("S") in high:
            net = pins.get("A1")
        elif cell == "sg13g2_IOPadIn":
            return pins.get("pad"), inverted
        elif cell.startswith("sg13g2_tie"):
            return "a tie cell", inverted
        else:
            return "reset logic", inverted
    return "unconnected", inverted


# CHAIN REPORT
def read_report(path):
    chains = {}
    errors = []
    current = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "chain" and len(fields) == 5:
                current = {"scan_in": fields[2], "scan_out": fields[3], "length": int(fields[4]), "elements": []}
                chains[int(fields[1])] = current
            elif fields[0] == "flop" and current is not None and len(fields) == 4:
                current["elements"].append(("flop", fields[1].replace("\\", ""), fields[3]))
            elif fields[0] == "latch" and current is not None and len(fields) == 3:
                current["elements"].append(("latch", fields[1].replace("\\", ""), None))
            else:
                errors.append("chain report line %d not understood: %s" % (number, line.strip()))
    return chains, errors


# SHIFT LATENCY
# Time counts in half periods of core_clk from the rising edge after which
# scan_in changes. A flop takes the next edge of its own kind, a lockup latch
# passes data while its clock is low (after an odd half period) and holds it
# otherwise, and scan_out is sampled before a rising edge. A chain that starts
# on falling-edge flops therefore shows one cycle less than its length.
def shift_latency(edges):
    time = 0
    for kind, edge in edges:
        if kind == "flop":
            parity = 0 if edge == "rise" else 1
            time += 1
            if time % 2 != parity:
                time += 1
        else:
            opens = 1 if edge == "rise" else 0
            if time % 2 != opens:
                time += 1
    return time // 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--latency-file", required=True)
    parser.add_argument("--chain-count", type=int, default=4)
    args = parser.parse_args()

    netlist = Netlist(args.netlist, read_directions(args.models))
    high = netlist.high_nets(["test_mode", "scan_en"])
    report, errors = read_report(args.chains)
    notes = []
    memo = {}
    latencies = {}
    chained = set()

    for chain in range(args.chain_count):
        elements, trace_errors = trace_chain(netlist, chain, high)
        errors.extend(trace_errors)

        # Clock of every element in shift mode
        edges = []
        for kind, name in elements:
            cell, pins = netlist.instances[name]
            clock_net = pins.get("CLK") if kind == "flop" else pins.get("GATE_N")
            root, inverted = trace_clock(netlist, clock_net, high, memo)
            if root != "core_clk":
                errors.append("chain %d: %s %s is clocked from %s in shift mode" % (chain, kind, name, root))
            edges.append((kind, "fall" if inverted else "rise"))
            chained.add(name)
        flops = [name for kind, name in elements if kind == "flop"]
        latches = [name for kind, name in elements if kind == "latch"]
        netlist_latency = shift_latency(edges)
        fall_count = sum(1 for kind, edge in edges if kind == "flop" and edge == "fall")
        print("SCAN NETLIST chain %d: %d flops (%d falling-edge), %d lockup latches, shift latency %d"
              % (chain, len(flops), fall_count, len(latches), netlist_latency))

        # Report against netlist
        entry = report.get(chain)
        if entry is None:
            errors.append("chain %d is missing from the chain report" % chain)
            latencies[chain] = netlist_latency if not trace_errors else -1
            continue
        report_flops = [name for kind, name, edge in entry["elements"] if kind == "flop"]
        report_latches = [name for kind, name, edge in entry["elements"] if kind == "latch"]
        if entry["scan_in"] != "scan_in[%d]" % chain or entry["scan_out"] != "scan_out[%d]" % chain:
            errors.append("chain %d: report names ports %s and %s" % (chain, entry["scan_in"], entry["scan_out"]))
        if entry["length"] != len(report_flops):
            errors.append("chain %d: report header says %d flops but lists %d" % (chain, entry["length"], len(report_flops)))
        if entry["length"] != len(flops):
            errors.append("chain %d: report length %d, netlist length %d" % (chain, entry["length"], len(flops)))
        if report_flops != flops:
            position = next((i for i, pair in enumerate(zip(report_flops, flops)) if pair[0] != pair[1]),
                            min(len(report_flops), len(flops)))
            expected = report_flops[position] if position < len(report_flops) else "end of chain"
            found = flops[position] if position < len(flops) else "end of chain"
            errors.append("chain %d: report and netlist order differ at flop %d (report %s, netlist %s)"
                          % (chain, position, expected, found))
        if report_latches != latches:
            errors.append("chain %d: report lists lockup latches %s, netlist has %s" % (chain, report_latches, latches))

        # Report edges against the traced clocks
        report_edges = []
        source_edge = "rise"
        for kind, name, edge in entry["elements"]:
            if kind == "flop":
                report_edges.append(("flop", edge))
                source_edge = edge
            else:
                report_edges.append(("latch", source_edge))
        traced = dict((name, edge) for (kind, name), (_, edge) in zip(elements, edges) if kind == "flop")
        wrong_edges = [name for kind, name, edge in entry["elements"] if kind == "flop" and name in traced and traced[name] != edge]
        if wrong_edges:
            errors.append("chain %d: %d flops have another edge in the netlist than in the report (first %s)"
                          % (chain, len(wrong_edges), wrong_edges[0]))
        latencies[chain] = shift_latency(report_edges)
        if latencies[chain] != netlist_latency:
            errors.append("chain %d: shift latency %d from the report, %d from the netlist"
                          % (chain, latencies[chain], netlist_latency))

    for chain in sorted(report):
        if chain >= args.chain_count:
            errors.append("chain report lists chain %d, which has no ports" % chain)

    # Resets in shift mode
    # The testbench holds core_rst_n released and spi_cs_n low, so a reset
    # from anything else can block a chain.
    resets = defaultdict(int)
    for name in chained:
        cell, pins = netlist.instances[name]
        if "RESET_B" in pins:
            root, inverted = trace_reset(netlist, pins["RESET_B"], high)
            resets["%s%s" % ("inverted " if inverted else "", root)] += 1
    notes.append("reset pins in shift mode: " + ", ".join(
        "%d from %s" % (count, root) for root, count in sorted(resets.items(), key=lambda item: -item[1])))

    # Coverage and balance
    # Spare flops stay off the chains while their clock pin is tied.
    def tied_spare(name, pins):
        driver = netlist.driver.get(netlist.source(pins.get("CLK", "")))
        return name.startswith("spare_") and driver is not None and \
            netlist.instances[driver[0]][0].startswith("sg13g2_tie")
    sequential = [name for name, (cell, pins) in netlist.instances.items() if SEQUENTIAL.match(cell)]
    spares = [name for name in sequential if tied_spare(name, netlist.instances[name][1])]
    if spares:
        notes.append("%d spare flops with a tied clock left off the chains" % len(spares))
    loose = sorted(name for name in sequential if name not in chained and name not in spares)
    if loose:
        errors.append("%d sequential cells are on no chain (first %s)" % (len(loose), loose[0]))
    lengths = [len([1 for kind, name, edge in report[chain]["elements"] if kind == "flop"]) for chain in sorted(report)]
    if lengths:
        notes.append("chain lengths %s, spread %d" % (" ".join(map(str, lengths)), max(lengths) - min(lengths)))

    with open(args.latency_file, "w") as stream:
        for chain in range(args.chain_count):
            stream.write("+latency%d=%d\n" % (chain, latencies.get(chain, -1)))

    for note in notes:
        print("SCAN NETLIST " + note)
    for error in errors:
        print("SCAN NETLIST ERROR " + error)
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
