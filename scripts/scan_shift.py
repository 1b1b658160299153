#!/usr/bin/env python3
"""Scan chain trace of the final netlist, and the check of its shift simulation"""

import argparse
import json
import os
import re
import sys

CHAINS = 16
FABRIC_CHAIN = 15
CLOCK_PORTS = ("clk", "hclk")


class NetlistError(Exception):
    pass


# LEF views
def read_lef(paths):
    """Cell name to its LEF class, area and pin directions"""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    cell = {"class": "", "area": 0.0, "pins": {}}
                    cells[words[1]] = cell
                elif cell is None:
                    continue
                elif words[0] == "SIZE" and pin is None and len(words) >= 4:
                    cell["area"] = float(words[1]) * float(words[3])
                elif words[0] == "CLASS" and pin is None:
                    cell["class"] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    cell["pins"][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    if not cells:
        raise NetlistError("no MACRO in " + " ".join(paths))
    return cells


# Netlist reader
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=]|\S")


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.cells = cells
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.driver = {}
        self.loads = {}
        self.parse(path)

    def parse(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = TOKEN.findall(text)
        self.tokens = tokens
        self.position = 0

        self.expect("module")
        self.module = self.name()
        if self.peek() == "(":
            while self.take() != ")":
                pass
        self.expect(";")

        while True:
            word = self.take()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                self.declaration(word)
            elif word == "assign":
                self.assignment()
            else:
                self.instance(word)
        del self.tokens

    def peek(self):
        if self.position >= len(self.tokens):
            raise NetlistError("%s: unexpected end of file" % self.path)
        return self.tokens[self.position]

    def take(self):
        word = self.peek()
        self.position += 1
        return word

    def expect(self, word):
        found = self.take()
        if found != word:
            raise NetlistError("%s: '%s' where '%s' was expected, at token %d"
                               % (self.path, found, word, self.position))

    def name(self):
        word = self.take()
        if word.startswith("\\"):
            return word[1:]
        if not re.match(r"[A-Za-z_]", word):
            raise NetlistError("%s: '%s' is not a name, at token %d" % (self.path, word, self.position))
        return word

    def number(self):
        word = self.take()
        if not word.isdigit():
            raise NetlistError("%s: '%s' is not a number, at token %d" % (self.path, word, self.position))
        return int(word)

    def declaration(self, kind):
        bits = None
        if self.peek() == "[":
            self.take()
            msb = self.number()
            self.expect(":")
            lsb = self.number()
            self.expect("]")
            bits = (msb, lsb)
        while True:
            net = self.name()
            if bits:
                self.widths[net] = bits
            if kind != "wire":
                self.ports[net] = kind
            separator = self.take()
            if separator == ";":
                return
            if separator != ",":
                raise NetlistError("%s: '%s' in a declaration of %s" % (self.path, separator, kind))

    def expand(self, net, msb, lsb):
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (net, index) for index in range(msb, lsb + step, step)]

    def expression(self):
        """Net bits of a connection, most significant first"""
        word = self.peek()
        if word == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression()
                separator = self.take()
                if separator == "}":
                    return bits
                if separator != ",":
                    raise NetlistError("%s: '%s' in a concatenation" % (self.path, separator))
        if "'" in word:
            self.take()
            width, value = word.split("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
            digits = value[1:].replace("_", "")
            if re.search(r"[xXzZ]", digits):
                raise NetlistError("%s: constant %s holds X or Z" % (self.path, word))
            number = int(digits, base)
            return ["1'b%d" % ((number >> index) & 1) for index in range(int(width) - 1, -1, -1)]
        net = self.name()
        if self.peek() == "[":
            self.take()
            msb = self.number()
            if self.peek() == ":":
                self.take()
                lsb = self.number()
                self.expect("]")
                return self.expand(net, msb, lsb)
            self.expect("]")
            return ["%s[%d]" % (net, msb)]
        if net in self.widths:
            return self.expand(net, *self.widths[net])
        return [net]

    def assignment(self):
        target = self.expression()
        self.expect("=")
        source = self.expression()
        self.expect(";")
        if len(target) != len(source):
            raise NetlistError("%s: assign of %d bits from %d" % (self.path, len(target), len(source)))
        for index, (left, right) in enumerate(zip(target, source)):
            name = "assign:%s" % left
            self.instances[name] = ("assign", {"A": [right], "Y": [left]})
            self.connect(name, "Y", left, "output")
            self.connect(name, "A", right, "input")

    def instance(self, cell):
        if cell.startswith("\\"):
            cell = cell[1:]
        if cell not in self.cells:
            raise NetlistError("%s: cell %s has no LEF view" % (self.path, cell))
        name = self.name()
        directions = self.cells[cell]["pins"]
        pins = {}
        self.expect("(")
        while self.peek() != ")":
            self.expect(".")
            pin = self.name()
            self.expect("(")
            bits = [] if self.peek() == ")" else self.expression()
            self.expect(")")
            pins[pin] = bits
            for index, net in enumerate(bits):
                bit_pin = pin if len(bits) == 1 and pin in directions else "%s[%d]" % (pin, len(bits) - 1 - index)
                if bit_pin not in directions:
                    raise NetlistError("%s: %s of %s has no pin %s in its LEF" % (self.path, name, cell, bit_pin))
                self.connect(name, bit_pin, net, directions[bit_pin])
            if self.peek() == ",":
                self.take()
        self.expect(")")
        self.expect(";")
        if name in self.instances:
            raise NetlistError("%s: instance %s appears twice" % (self.path, name))
        self.instances[name] = (cell, pins)

    def connect(self, name, pin, net, direction):
        if direction == "output":
            if net in self.driver:
                raise NetlistError("%s: net %s has two drivers (%s/%s and %s/%s)"
                                   % (self.path, net, self.driver[net][0], self.driver[net][1], name, pin))
            self.driver[net] = (name, pin)
        elif direction == "input":
            self.loads.setdefault(net, []).append((name, pin))
        else:
            raise NetlistError("%s: pin %s/%s is %s" % (self.path, name, pin, direction))

    def port_bits(self, port):
        if port in self.widths:
            return self.expand(port, *self.widths[port])
        return [port]

    def is_input_port(self, net):
        base = net.split("[")[0]
        return self.ports.get(base) == "input" and net in self.port_bits(base)

    def net_of(self, name, pin):
        bits = self.instances[name][1].get(pin)
        if not bits or len(bits) != 1:
            raise NetlistError("%s: %s has no single net on pin %s" % (self.path, name, pin))
        return bits[0]


# Cell kinds
def base_cell(cell):
    return re.sub(r"_ASAP7_75t_\w+$", "", cell)


def is_buffer(cell):
    return cell == "assign" or re.match(r"(BUF|HB)", base_cell(cell)) is not None


def is_inverter(cell):
    return re.match(r"(INV|CKINV)", base_cell(cell)) is not None


def is_scan_flop(cell):
    return base_cell(cell).startswith("SDFH")


def is_flop(cell):
    return re.match(r"(SDF|DFF)", base_cell(cell)) is not None


def is_clock_gate(cell):
    return base_cell(cell).startswith("ICG")


class ClockTracer:
    """Walks a clock pin back to its port through the tree's buffers, inverters and gates"""

    def __init__(self, netlist):
        self.netlist = netlist
        self.found = {}

    def source(self, net):
        """Port, clock gates passed and inversions between a port and this net"""
        path = []
        current = net
        while current not in self.found:
            if self.netlist.is_input_port(current):
                self.found[current] = (current, 0, 0)
                break
            driver = self.netlist.driver.get(current)
            cell = self.netlist.instances[driver[0]][0] if driver else None
            if cell is None or len(path) > 1000:
                self.found[current] = (None, 0, 0)
            elif is_buffer(cell) or is_inverter(cell):
                path.append(current)
                current = self.netlist.net_of(driver[0], "A")
                continue
            elif is_clock_gate(cell) and driver[1] == "GCLK":
                path.append(current)
                current = self.netlist.net_of(driver[0], "CLK")
                continue
            else:
                self.found[current] = (None, 0, 0)
            break

        port, gates, inversions = self.found[current]
        for child in reversed(path):
            cell = self.netlist.instances[self.netlist.driver[child][0]][0]
            gates += 1 if is_clock_gate(cell) else 0
            inversions += 1 if is_inverter(cell) else 0
            self.found[child] = (port, gates, inversions)
        return self.found[net]


# Chain trace
def trace(netlist):
    clocks = ClockTracer(netlist)
    chains = []
    owner = {}
    for chain in range(CHAINS):
        entry = {"chain": chain, "length": 0, "parity": 0, "domain": "", "faults": []}
        chains.append(entry)
        net = "scan_out[%d]" % chain
        start = "scan_in[%d]" % chain
        members = []
        inversions = 0
        seen = set()
        while True:
            if net in seen:
                entry["faults"].append("loop at net %s" % net)
                break
            seen.add(net)
            if netlist.is_input_port(net):
                if net != start:
                    entry["faults"].append("reaches input port %s, not %s" % (net, start))
                break
            if net not in netlist.driver:
                entry["faults"].append("net %s has no driver" % net)
                break
            name, pin = netlist.driver[net]
            cell = netlist.instances[name][0]
            if is_buffer(cell):
                net = netlist.net_of(name, "A")
            elif is_inverter(cell):
                inversions += 1
                net = netlist.net_of(name, "A")
            elif is_scan_flop(cell) and pin == "QN":
                members.append(name)
                inversions += 1
                net = netlist.net_of(name, "SI")
            else:
                entry["faults"].append("net %s is driven by %s/%s (%s)" % (net, name, pin, cell))
                break
        members.reverse()
        entry["length"] = len(members)
        entry["parity"] = inversions % 2
        entry["first"] = members[0] if members else ""
        entry["last"] = members[-1] if members else ""

        domains = {}
        for name in members:
            if name in owner:
                entry["faults"].append("%s is also in chain %d" % (name, owner[name]))
            owner[name] = chain
            port, _, inversions = clocks.source(netlist.net_of(name, "CLK"))
            if inversions % 2:
                entry["faults"].append("%s is clocked on the falling edge" % name)
            domains[port] = domains.get(port, 0) + 1
        entry["domain"] = "+".join(sorted(str(port) for port in domains))
        wanted = "hclk" if chain == FABRIC_CHAIN else "clk"
        for port, count in sorted(domains.items(), key=lambda item: str(item[0])):
            if port != wanted:
                entry["faults"].append("%d flops on %s, the chain belongs to %s" % (count, port, wanted))
        if not members and not entry["faults"]:
            entry["faults"].append("no scan flop between %s and scan_out[%d]" % (start, chain))

    outside = [name for name, (cell, _) in netlist.instances.items() if is_scan_flop(cell) and name not in owner]
    spares = sorted(name for name in outside if is_tied_spare(netlist, name))
    unchained = sorted(name for name in outside if name not in spares)
    return chains, unchained, spares


def is_tied_spare(netlist, name):
    """A spare flop stays out of the chains while its data and scan inputs are tied low."""
    if not name.startswith("spare_"):
        return False
    for pin in ("D", "SI", "SE"):
        driver = netlist.driver.get(netlist.net_of(name, pin))
        if driver is None or not base_cell(netlist.instances[driver[0]][0]).startswith("TIELO"):
            return False
    return True


def write_trace(chains, unchained, spares, out):
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "chains.json"), "w") as handle:
        json.dump({"chains": chains, "unchained": unchained, "spares": len(spares)}, handle, indent=1)

    # Harness word: domain in bit 17, parity in bit 16, length below
    with open(os.path.join(out, "chains.hex"), "w") as handle:
        for entry in chains:
            domain = 1 if entry["domain"] == "hclk" else 0
            word = (domain << 17) | (entry["parity"] << 16) | (entry["length"] & 0xFFFF)
            handle.write("%05x\n" % word)


# Simulation log
RESULT = re.compile(r"^CHAIN (\d+) length (\d+) parity (\d) measured (-?\d+) measured_parity (-?\d+) "
                    r"checked (\d+) mismatches (\d+) unknown (\d+) (PASS|FAIL)$")


def read_log(path):
    results = {}
    verdicts = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            match = RESULT.match(line)
            if match:
                values = match.groups()
                results[int(values[0])] = {
                    "length": int(values[1]), "parity": int(values[2]),
                    "measured": int(values[3]), "measured_parity": int(values[4]),
                    "checked": int(values[5]), "mismatches": int(values[6]),
                    "unknown": int(values[7]), "verdict": values[8]}
            elif line in ("SCAN PASS", "SCAN FAIL"):
                verdicts.append(line)
            elif line.startswith("CHAIN "):
                raise NetlistError("%s: unparsed line: %s" % (path, line))
    return results, verdicts


def check(args):
    with open(os.path.join(args.out, "chains.json")) as handle:
        traced = json.load(handle)
    results, verdicts = read_log(args.log)

    faults = 0
    lines = ["%-5s %6s  %-6s %6s  %8s  %8s  %s" % ("chain", "length", "domain", "parity",
                                                   "measured", "checked", "result")]
    for entry in traced["chains"]:
        chain = entry["chain"]
        problems = list(entry["faults"])
        result = results.get(chain)
        if result is None:
            problems.append("no result in the simulation log")
            measured = "-"
            checked = "-"
        else:
            measured = str(result["measured"])
            checked = str(result["checked"])
            if result["length"] != entry["length"] or result["parity"] != entry["parity"]:
                problems.append("the harness read length %d parity %d" % (result["length"], result["parity"]))
            if result["verdict"] != "PASS":
                problems.append("%d mismatches and %d unknown bits in %d checked; delivered after %s shifts"
                                " with parity %s" % (result["mismatches"], result["unknown"], result["checked"],
                                                     result["measured"], result["measured_parity"]))
            if result["measured"] != entry["length"] or result["measured_parity"] != entry["parity"]:
                problems.append("delivered after %d shifts with parity %d" % (result["measured"],
                                                                             result["measured_parity"]))
            if result["checked"] <= entry["length"]:
                problems.append("only %d bits checked" % result["checked"])
        verdict = "FAIL" if problems else "PASS"
        faults += bool(problems)
        lines.append("%-5d %6d  %-6s %6s  %8s  %8s  %s" % (chain, entry["length"], entry["domain"] or "-",
                                                           "odd" if entry["parity"] else "even",
                                                           measured, checked, verdict))
        for problem in problems:
            lines.append("      " + problem)

    total = sum(entry["length"] for entry in traced["chains"])
    lines.append("")
    lines.append("scan flops in chains: %d" % total)
    if traced.get("spares"):
        lines.append("spare scan flops outside the chains, inputs tied low: %d" % traced["spares"])
    if traced["unchained"]:
        faults += 1
        lines.append("scan flops outside every chain: %d (first %s)" % (len(traced["unchained"]),
                                                                       traced["unchained"][0]))
    if args.status != 0:
        faults += 1
        lines.append("the simulation exited with status %d" % args.status)
    if len(verdicts) != 1:
        faults += 1
        lines.append("the simulation log has %d verdict lines" % len(verdicts))
    elif verdicts[0] != "SCAN PASS" and faults == 0:
        faults += 1
        lines.append("the harness reported SCAN FAIL")
    lines.append("SCAN SHIFT %s" % ("FAIL" if faults else "PASS"))

    report = "\n".join(lines) + "\n"
    with open(os.path.join(args.out, "scan_shift.rpt"), "w") as handle:
        handle.write(report)
    sys.stdout.write(report)
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    tracing = commands.add_parser("trace", help="trace the chains and write the harness's chain file")
    tracing.add_argument("--netlist", required=True)
    tracing.add_argument("--lef", nargs="+", required=True)
    tracing.add_argument("--out", required=True)
    checking = commands.add_parser("check", help="judge the simulation log against the trace")
    checking.add_argument("--log", required=True)
    checking.add_argument("--status", type=int, required=True, help="exit status of the simulation")
    checking.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        if args.command == "trace":
            netlist = Netlist(args.netlist, read_lef(args.lef))
            for port in ("scan_in", "scan_out", "scan_en", "test_mode") + CLOCK_PORTS:
                if port not in netlist.ports:
                    raise NetlistError("%s has no port %s" % (args.netlist, port))
            chains, unchained, spares = trace(netlist)
            write_trace(chains, unchained, spares, args.out)
            for entry in chains:
                state = "; ".join(entry["faults"]) or "traced"
                print("chain %2d: %5d flops, %s, %s parity, %s" % (entry["chain"], entry["length"],
                                                                  entry["domain"] or "-",
                                                                  "odd" if entry["parity"] else "even", state))
            return 0
        return check(args)
    except (NetlistError, OSError, ValueError, KeyError) as error:
        print("scan_shift: %s" % error, file=sys.stderr)
        print("SCAN SHIFT FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
