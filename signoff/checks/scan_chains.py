#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : scan chain lengths and polarity traced from netlists
# ============================================================================

import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.DOTALL)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.MULTILINE)
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", re.MULTILINE)
MODULE = re.compile(r"^module\s+(\w+)\s*\(.*?\);(.*?)^endmodule", re.MULTILINE | re.DOTALL)

# Output pins of the kit's cells and models; every other pin is an input
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "rd_out"}

# Cells that pass the scan data straight through, and those that invert it
PASSING = re.compile(r"^(BUF|HB)")
INVERTING = re.compile(r"^(INV|CKINVDC)")
LATCH = re.compile(r"^(DLL|DHL)")
SCAN_FLOP = re.compile(r"^SDF")
PLAIN_FLOP = re.compile(r"^DFF")
# Unateness of the scan data through an RTL scan mux, by the cell's family
POSITIVE = re.compile(r"^(AND|OR|AO\d|OA\d)")
NEGATIVE = re.compile(r"^(NAND|NOR|AOI|OAI)")


class TraceError(Exception):
    pass


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def expand(expression, width):
    expression = expression.strip()
    if expression.startswith("{"):
        return [clean(part) for part in expression[1:-1].split(",")]
    match = re.fullmatch(r"(\S+)\[(\d+):(\d+)\]", expression)
    if match:
        high, low = int(match.group(2)), int(match.group(3))
        return [f"{match.group(1)}[{bit}]" for bit in range(high, low - 1, -1)]
    if width > 1:
        return [f"{clean(expression)}[{bit}]" for bit in range(width - 1, -1, -1)]
    return [clean(expression)]


class Netlist:
    def __init__(self, path, blocks):
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise TraceError(f"cannot read {path} ({error.strerror})") from error
        module = MODULE.search(text)
        if not module:
            raise TraceError(f"{path} holds no module")
        self.name = module.group(1)
        body = module.group(2)

        self.ports = {}
        for direction, high, low, name in PORT.findall(body):
            self.ports[name] = (direction, int(high) + 1 if high else 1)

        # net -> (instance, pin) of its driver; instance -> {pin: net}
        self.driver = {}
        self.cells = {}
        self.pins = {}
        for cell, name, connections in INSTANCE.findall(body):
            if cell in ("module", "input", "output", "wire", "assign", "inout"):
                continue
            name = clean(name)
            self.cells[name] = cell
            pins = {}
            for pin, expression in CONNECTION.findall(connections):
                if cell in blocks:
                    direction, width = blocks[cell].ports[pin]
                    nets = expand(expression, width)
                    for bit, net in zip(range(width - 1, -1, -1), nets):
                        pins[f"{pin}[{bit}]" if width > 1 else pin] = net
                        if direction == "output":
                            self.driver[net] = (name, f"{pin}[{bit}]" if width > 1 else pin)
                else:
                    net = clean(expression)
                    pins[pin] = net
                    if pin in OUTPUT_PINS:
                        self.driver[net] = (name, pin)
            self.pins[name] = pins

        # A port driven by an assignment takes its source's driver
        for target, source in ASSIGN.findall(body):
            self.driver.setdefault(clean(target), ("assign", clean(source)))


class Tracer:
    def __init__(self, netlist, blocks):
        self.netlist = netlist
        self.blocks = blocks
        self.block_chains = {}

    def feeds_chain(self, net, chain_input, depth=0):
        # A mux input is the scan path when it comes, through buffers and inverters, from a register, a
        # partition's scan output or this chain's scan input
        netlist = self.netlist
        if net == chain_input:
            return True
        if net not in netlist.driver or depth > 8:
            return False
        instance, pin = netlist.driver[net]
        if instance == "assign":
            return self.feeds_chain(pin, chain_input, depth + 1)
        cell = netlist.cells[instance]
        if PASSING.match(cell) or INVERTING.match(cell):
            return self.feeds_chain(netlist.pins[instance]["A"], chain_input, depth + 1)
        if cell in self.blocks:
            return pin.startswith("scan_out")
        return bool(SCAN_FLOP.match(cell) or PLAIN_FLOP.match(cell) or LATCH.match(cell))

    def trace(self, chain):
        netlist = self.netlist
        chain_input = f"scan_in[{chain}]"
        net = f"scan_out[{chain}]"
        stages = 0
        inversions = 0
        polarity_known = True
        visited = set()
        while net != chain_input:
            if net in visited:
                raise TraceError(f"chain {chain} loops at net {net}")
            visited.add(net)
            if net not in netlist.driver:
                raise TraceError(f"chain {chain}: net {net} has no driver")
            instance, pin = netlist.driver[net]
            if instance == "assign":
                net = pin
                continue
            cell = netlist.cells[instance]
            pins = netlist.pins[instance]
            if PASSING.match(cell):
                net = pins["A"]
            elif INVERTING.match(cell):
                inversions += 1
                net = pins["A"]
            elif LATCH.match(cell):
                net = pins["D"]
            elif SCAN_FLOP.match(cell) or PLAIN_FLOP.match(cell):
                stages += 1
                inversions += pin == "QN"
                net = pins["SI"] if SCAN_FLOP.match(cell) else pins["D"]
            elif cell in self.blocks:
                inner = int(re.fullmatch(r"scan_out\[(\d+)\]", pin).group(1))
                length, inverted, known = self.block_chain(cell, inner)
                stages += length
                inversions += inverted
                polarity_known = polarity_known and known
                net = pins[f"scan_in[{inner}]"]
            else:
                inputs = [value for key, value in pins.items() if key not in OUTPUT_PINS]
                candidates = [value for value in inputs if self.feeds_chain(value, chain_input)]
                if chain_input in candidates:
                    candidates = [chain_input]
                if len(candidates) != 1:
                    raise TraceError(f"chain {chain}: cannot tell the scan path through {instance} ({cell})")
                if NEGATIVE.match(cell):
                    inversions += 1
                elif not POSITIVE.match(cell):
                    polarity_known = False
                net = candidates[0]
        return stages, inversions % 2, polarity_known

    def block_chain(self, cell, chain):
        key = (cell, chain)
        if key not in self.block_chains:
            self.block_chains[key] = Tracer(self.blocks[cell], {}).trace(chain)
        return self.block_chains[key]


def main():
    level, netlist_path, package_path = sys.argv[1:4]
    partition_path = sys.argv[4] if len(sys.argv) > 4 else None

    try:
        blocks = {}
        if partition_path:
            partition = Netlist(partition_path, {})
            blocks[partition.name] = partition
        netlist = Netlist(netlist_path, blocks)
        if "scan_in" not in netlist.ports:
            raise TraceError(f"{netlist_path} has no scan_in port")
        chains = netlist.ports["scan_in"][1]
        tracer = Tracer(netlist, blocks)
        results = [tracer.trace(chain) for chain in range(chains)]
        empty = [chain for chain, (length, _, _) in enumerate(results) if length == 0]
        if empty:
            raise TraceError(f"chains {empty} hold no register")
    except TraceError as error:
        print(f"FAIL scan_shift {level}: {error}")
        return 1

    lengths = ", ".join(str(length) for length, _, _ in results)
    inverted = ", ".join(str(parity if known else -1) for _, parity, known in results)
    Path(package_path).parent.mkdir(parents=True, exist_ok=True)
    Path(package_path).write_text(
        "// Generated by signoff/checks/scan_chains.py from " + netlist_path + "\n"
        "package scan_chains_pkg;\n"
        f"  localparam int CHAINS = {chains};\n"
        f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};\n"
        "  // 1 where the chain inverts, 0 where it does not, -1 where a scan mux leaves it open\n"
        f"  localparam int INVERTED [CHAINS] = '{{{inverted}}};\n"
        "endpackage\n")
    print(f"scan_chains {level}: {chains} chains, lengths {lengths}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
