#!/usr/bin/env python3
# ------------------------------------------------------------------
# scan_shift.py : scan chain trace of a gate netlist
# ------------------------------------------------------------------

import argparse
import re
import sys

# ------------------------------------------------------------------
# Cell classes
# ------------------------------------------------------------------

SCAN_FLOP = re.compile(r"^sg13g2_sdf")
LATCH     = re.compile(r"^sg13g2_dl[lh]")
BUFFER    = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTER  = re.compile(r"^sg13g2_inv_")

CHAINS = 8


def bits(name, width):
    if width is None:
        return [name]
    high, low = width
    step = 1 if high >= low else -1
    return [f"{name}[{index}]" for index in range(high, low - step, -step)]


def clean(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


# ------------------------------------------------------------------
# Netlist reader
# ------------------------------------------------------------------

class Netlist:

    def __init__(self, path, top):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)

        start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
        if not start:
            raise SystemExit(f"FAIL netlist: no module {top} in {path}")
        end = text.find("endmodule", start.end())
        body = text[start.end():end]

        self.ports = {}
        self.vectors = {}
        self.cells = {}
        self.alias = {}
        self.loads = {}
        self.driver = {}

        body = body.partition(";")[2]
        for statement in self.statements(body):
            self.read_statement(statement)

        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                net = self.net(net)
                pins[pin] = net
                if net is None:
                    continue
                if self.is_output(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    @staticmethod
    def statements(body):
        statement = []
        for token in re.finditer(r"\\\S+\s|[^;\\]+|;", body):
            piece = token.group(0)
            if piece == ";":
                yield "".join(statement).strip()
                statement = []
            else:
                statement.append(piece)

    def read_statement(self, statement):
        words = statement.split(None, 1)
        if not words:
            return
        keyword = words[0]

        if keyword in ("input", "output", "inout"):
            rest = words[1]
            width = None
            match = re.match(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*(.*)", rest, re.S)
            if match:
                width = (int(match.group(1)), int(match.group(2)))
                rest = match.group(3)
            for name in re.findall(r"\\\S+|[^\s,]+", rest):
                if width:
                    self.vectors[clean(name)] = (keyword, width)
                for bit in bits(clean(name), width):
                    self.ports[bit] = keyword
            return

        if keyword == "wire":
            return

        if keyword == "assign":
            left, right = words[1].split("=", 1)
            self.union(clean(left), clean(right))
            return

        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise SystemExit(f"FAIL netlist: cannot read statement '{statement[:80]}'")
        master, name, connections = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", connections):
            if net and not net.startswith("{") and "'" not in net:
                pins[pin] = clean(net)
            else:
                pins[pin] = None
        self.cells[clean(name)] = (master, pins)

    def union(self, left, right):
        left, right = self.root(left), self.root(right)
        if left != right:
            if left in self.ports:
                left, right = right, left
            self.alias[left] = right

    def root(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name

    def net(self, name):
        return None if name is None else self.root(name)

    @staticmethod
    def is_output(master, pin):
        if master.startswith("RM_IHPSG13"):
            return pin.endswith("DOUT")
        return pin in ("Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO")


# ------------------------------------------------------------------
# Chain trace
# ------------------------------------------------------------------

class Tracer:

    def __init__(self, netlist):
        self.netlist = netlist
        self.scan_enable = self.buffer_tree(netlist.root("scan_en"))
        self.out_gates = {}
        self.gate_faults = []
        for chain in range(CHAINS):
            port = f"scan_out[{chain}]"
            gate = self.gate_behind(netlist.root(port))
            if gate is None:
                self.gate_faults.append(f"FAIL chain {chain} {port} is not driven by a gate")
                continue
            self.out_gates[gate] = chain
            master, pins = netlist.cells[gate]
            inputs = [pin for pin in pins if not Netlist.is_output(master, pin)]
            if not any(pins[pin] in self.scan_enable for pin in inputs):
                wiring = ", ".join(f"{pin}={pins[pin]}" for pin in inputs)
                self.gate_faults.append(f"FAIL chain {chain} {port} gate {gate} has no scan_en input ({wiring})")

    def buffer_tree(self, net):
        tree = {net}
        pending = [net]
        while pending:
            for cell, pin in self.netlist.loads.get(pending.pop(), []):
                master, pins = self.netlist.cells[cell]
                if BUFFER.match(master) and pins.get("X"):
                    tree.add(pins["X"])
                    pending.append(pins["X"])
        return tree

    # The scan-out gate is the first cell behind the port past any output
    # buffers
    def gate_behind(self, net):
        while net in self.netlist.driver:
            cell, _ = self.netlist.driver[net]
            master, pins = self.netlist.cells[cell]
            if not BUFFER.match(master):
                return cell
            net = pins["A"]
        return None

    # Chain elements reached from a net through buffers and inverters
    def successors(self, net):
        found = []
        pending = [(net, False)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for cell, pin in self.netlist.loads.get(net, []):
                master, pins = self.netlist.cells[cell]
                if SCAN_FLOP.match(master) and pin == "SCD":
                    found.append(("flop", cell, inverted))
                elif LATCH.match(master) and pin == "D":
                    found.append(("latch", cell, inverted))
                elif cell in self.out_gates and net not in self.scan_enable:
                    found.append(("gate", cell, inverted))
                elif BUFFER.match(master) and pin == "A" and pins.get("X"):
                    pending.append((pins["X"], inverted))
                elif INVERTER.match(master) and pin == "A" and pins.get("Y"):
                    pending.append((pins["Y"], not inverted))
        return found

    def trace(self, chain):
        net = self.netlist.root(f"scan_in[{chain}]")
        flops = []
        lockups = []
        inverted = False
        where = f"scan_in[{chain}]"
        visited = set()
        while True:
            found = self.successors(net)
            if not found:
                return None, f"stops at {where}"
            if len(found) > 1:
                names = ", ".join(cell for _, cell, _ in found[:4])
                return None, f"forks at {where} into {names}"
            kind, cell, flip = found[0]
            inverted ^= flip
            if kind == "gate":
                if self.out_gates[cell] != chain:
                    return None, f"reaches scan_out[{self.out_gates[cell]}] after {len(flops)} flops"
                break
            if cell in visited:
                return None, f"loops back to {cell}"
            visited.add(cell)
            master, pins = self.netlist.cells[cell]
            if kind == "flop":
                flops.append(cell)
            else:
                lockups.append(cell)
            if pins.get("Q"):
                net = pins["Q"]
            elif pins.get("Q_N"):
                net = pins["Q_N"]
                inverted = not inverted
            else:
                return None, f"stops at {cell}, whose output is open"
            where = cell
        return {"flops": flops, "lockups": lockups, "inverted": inverted}, ""


# ------------------------------------------------------------------
# Testbench wrapper
# ------------------------------------------------------------------

WRAPPER = """// Generated by scripts/scan_shift.py from {netlist}

module scan_shift_dut (
    input  logic       core_clk,
    input  logic       cfg_clk,
    input  logic       scan_clk,
    input  logic       core_rst_n,
    input  logic       cfg_rst_n,
    input  logic       test_mode,
    input  logic       scan_en,
    input  logic [7:0] scan_in,
    output logic [7:0] scan_out
);

    {top} dut (
{connections}
    );

endmodule
"""

DRIVEN = ("core_clk", "cfg_clk", "scan_clk", "core_rst_n", "cfg_rst_n", "test_mode", "scan_en",
          "scan_in", "scan_out")


# Ports other than those of scan are tied low or left open
def write_wrapper(netlist, path, top, source):
    connections = []
    for port, (direction, (high, low)) in sorted(netlist.vectors.items()):
        if port in DRIVEN:
            signal = port
        elif direction == "input":
            signal = f"{abs(high - low) + 1}'b0"
        else:
            signal = ""
        connections.append(f"        .{port}({signal})")
    for port in sorted(netlist.ports):
        base = port.split("[")[0]
        if base in netlist.vectors:
            continue
        name = f"\\{port} " if "[" in port else port
        if base in DRIVEN:
            signal = port
        elif netlist.ports[port] == "input":
            signal = "1'b0"
        else:
            signal = ""
        connections.append(f"        .{name}({signal})")
    with open(path, "w") as handle:
        handle.write(WRAPPER.format(netlist=source, top=top, connections=",\n".join(connections)))


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="cockle_dde")
    parser.add_argument("--chains", help="chain table to write")
    parser.add_argument("--wrapper", help="testbench wrapper to write")
    parser.add_argument("--plusargs", help="simulator arguments to write")
    options = parser.parse_args()

    netlist = Netlist(options.netlist, options.top)
    tracer = Tracer(netlist)

    for fault in tracer.gate_faults:
        print(fault)
    failed = len(tracer.gate_faults)

    flops = {name for name, (master, _) in netlist.cells.items() if SCAN_FLOP.match(master)}
    chained = set()
    chains = []
    for chain in range(CHAINS):
        result, reason = tracer.trace(chain)
        if result is None:
            print(f"FAIL chain {chain} {reason}")
            failed += 1
            chains.append(None)
            continue
        chained.update(result["flops"])
        chains.append(result)

    orphans = sorted(flops - chained)
    if orphans and None not in chains:
        print(f"FAIL {len(orphans)} of {len(flops)} scan flops lie on no chain, "
              f"among them {', '.join(orphans[:3])}")
        failed += 1

    print(f"{'chain':<6} {'flops':>6} {'lockups':>8} {'inverted':>9}")
    for chain, result in enumerate(chains):
        if result:
            print(f"{chain:<6} {len(result['flops']):>6} {len(result['lockups']):>8} "
                  f"{'yes' if result['inverted'] else 'no':>9}")

    if options.chains:
        with open(options.chains, "w") as handle:
            for chain, result in enumerate(chains):
                if result:
                    handle.write(f"chain {chain}\n")
                    for flop in result["flops"]:
                        handle.write(f"  {flop}\n")
    if options.wrapper:
        write_wrapper(netlist, options.wrapper, options.top, options.netlist)
    if options.plusargs and None not in chains:
        with open(options.plusargs, "w") as handle:
            for chain, result in enumerate(chains):
                handle.write(f"+length{chain}={len(result['flops'])} "
                             f"+inverted{chain}={int(result['inverted'])}\n")

    if failed:
        sys.exit(1)
    print(f"PASS trace {len(flops)} scan flops on {CHAINS} chains")


if __name__ == "__main__":
    main()
