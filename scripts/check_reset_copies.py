#!/usr/bin/env python3
# ============================================================================
# check_reset_copies.py
# Each domain reads the other reset through one copy
# ============================================================================

import argparse
import json
import os
import subprocess
import sys

# ----------------------------------------------------------------------------
# Cell classes of the elaborated netlist
# ----------------------------------------------------------------------------

# Sequential cells: clock pin, asynchronous pins, data pins
SEQUENTIAL = {
    "$dff":       ("CLK", (),              ("D",)),
    "$dffe":      ("CLK", (),              ("D", "EN")),
    "$adff":      ("CLK", ("ARST",),       ("D",)),
    "$adffe":     ("CLK", ("ARST",),       ("D", "EN")),
    "$aldff":     ("CLK", ("ALOAD",),      ("D", "AD")),
    "$aldffe":    ("CLK", ("ALOAD",),      ("D", "AD", "EN")),
    "$sdff":      ("CLK", (),              ("D", "SRST")),
    "$sdffe":     ("CLK", (),              ("D", "SRST", "EN")),
    "$sdffce":    ("CLK", (),              ("D", "SRST", "EN")),
    "$dffsr":     ("CLK", ("SET", "CLR"),  ("D",)),
    "$dffsre":    ("CLK", ("SET", "CLR"),  ("D", "EN")),
    "$dlatch":    ("EN",  (),              ("D",)),
    "$adlatch":   ("EN",  ("ARST",),       ("D",)),
    "$dlatchsr":  ("EN",  ("SET", "CLR"),  ("D",)),
    "$memwr_v2":  ("CLK", (),              ("ADDR", "DATA", "EN")),
}

# A clocked read port is a register, an unclocked one is logic
CLOCKED_READ = ("CLK", ("ARST",), ("ADDR", "EN", "SRST"))

# Cells whose meaning the check does not follow
UNHANDLED = {"$ff", "$sr", "$mem", "$mem_v2", "$memrd", "$memwr", "$fsm"}
UNHANDLED_GATES = ("DFF", "DLATCH", "SR_", "FF_")


class Netlist:
    def __init__(self, module):
        self.cells = module.get("cells") or {}
        self.ports = module.get("ports") or {}
        self.names = {}
        self.drivers = {}
        self.loads = {}

        for name, net in (module.get("netnames") or {}).items():
            for bit in net.get("bits") or []:
                if isinstance(bit, int):
                    self.names.setdefault(bit, []).append(name)

        for name, cell in self.cells.items():
            directions = cell.get("port_directions") or {}
            for port, bits in (cell.get("connections") or {}).items():
                for index, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    if directions.get(port) == "output":
                        self.drivers[bit] = (name, port)
                    else:
                        self.loads.setdefault(bit, []).append((name, port, index))

    def port_bits(self, name, direction):
        port = self.ports.get(name)
        if not port or port.get("direction") != direction:
            return []
        return [bit for bit in port.get("bits") or [] if isinstance(bit, int)]

    def pins(self, cell):
        """Clock, asynchronous and data pins of a register, or None for logic."""
        kind = self.cells[cell]["type"]
        if kind == "$memrd_v2":
            clocked = int(str(self.cells[cell].get("parameters", {}).get("CLK_ENABLE", "0")), 2)
            return CLOCKED_READ if clocked else None
        return SEQUENTIAL.get(kind)

    def register_name(self, cell):
        """Name of a register as written in the RTL's hierarchy."""
        data = self.cells[cell]
        if data["type"] == "$memwr_v2":
            return str(data.get("parameters", {}).get("MEMID", cell)).lstrip("\\")
        if cell.startswith("$driver$"):
            return cell[len("$driver$"):]
        if not cell.startswith("$"):
            return cell
        for port in ("Q", "DATA"):
            for bit in data.get("connections", {}).get(port) or []:
                public = [n for n in self.names.get(bit, []) if not n.startswith("$")]
                if public:
                    return min(public, key=len)
        return cell

    def outputs(self, cell):
        data = self.cells[cell]
        directions = data.get("port_directions") or {}
        bits = []
        for port, connected in (data.get("connections") or {}).items():
            if directions.get(port) == "output":
                bits.extend(bit for bit in connected if isinstance(bit, int))
        return bits

    # Forward cone through logic, ending at register pins and output ports
    def forward(self, start_bits):
        hits = {}
        ports = set()
        seen = set(start_bits)
        queue = list(start_bits)
        output_bits = {}
        for name in self.ports:
            for bit in self.port_bits(name, "output"):
                output_bits.setdefault(bit, []).append(name)

        while queue:
            bit = queue.pop()
            for name in output_bits.get(bit, []):
                ports.add(name)
            for cell, port, _ in self.loads.get(bit, []):
                pins = self.pins(cell)
                if pins is not None:
                    if port == pins[0]:
                        role = "clock"
                    elif port in pins[1]:
                        role = "clear"
                    else:
                        role = "data"
                    hits.setdefault(cell, set()).add((role, port))
                    continue
                for out in self.outputs(cell):
                    if out not in seen:
                        seen.add(out)
                        queue.append(out)
        return hits, ports

    # Clock ports behind a register's clock pin, through logic only
    def clock_ports(self, cell, clock_names):
        pins = self.pins(cell)
        bits = [b for b in self.cells[cell]["connections"].get(pins[0], []) if isinstance(b, int)]
        input_bits = {}
        for name in clock_names:
            for bit in self.port_bits(name, "input"):
                input_bits[bit] = name

        found = set()
        seen = set(bits)
        queue = list(bits)
        while queue:
            bit = queue.pop()
            if bit in input_bits:
                found.add(input_bits[bit])
                continue
            driver = self.drivers.get(bit)
            if driver is None or self.pins(driver[0]) is not None:
                continue
            data = self.cells[driver[0]]
            directions = data.get("port_directions") or {}
            for port, connected in data["connections"].items():
                if directions.get(port) != "input":
                    continue
                for source in connected:
                    if isinstance(source, int) and source not in seen:
                        seen.add(source)
                        queue.append(source)
        return found


# ----------------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------------

def elaborate(args, faults):
    os.makedirs(args.work, exist_ok=True)
    file_list = os.path.join(args.work, "sources.f")
    netlist = os.path.join(args.work, "netlist.json")
    log = os.path.join(args.work, "yosys.log")
    for path in (netlist, log):
        if os.path.exists(path):
            os.remove(path)

    missing = [path for path in args.sources if not os.path.isfile(path)]
    if missing or not args.sources:
        faults.append(f"no RTL to read ({' '.join(missing) or 'empty source list'})")
        return None
    with open(file_list, "w") as handle:
        handle.write("\n".join(args.sources) + "\n")

    # Held inputs lose their port and are tied, so that constant folding
    # removes the test bypass of the reset synchronizers
    commands = [f"read_slang --threads 1 --unroll-limit={args.unroll_limit} --top {args.top} -f {file_list}"]
    for held in args.hold:
        name, value = held.split("=")
        commands.append(f"delete -port {args.top}/w:{name}")
        commands.append(f"connect -set {name} 1'{value}")
    commands += ["opt_clean", "opt_expr", "opt_clean", f"write_json {netlist}"]

    try:
        with open(log, "w") as handle:
            result = subprocess.run([args.yosys, "-q", "-p", "; ".join(commands)],
                                    stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        faults.append(f"elaboration did not run ({error})")
        return None
    if result.returncode != 0:
        faults.append(f"elaboration failed with status {result.returncode}, see {log}")
        return None

    try:
        with open(netlist) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        faults.append(f"the netlist can't be read ({error})")
        return None
    module = (design.get("modules") or {}).get(args.top)
    if not module:
        faults.append(f"the netlist holds no module {args.top}")
        return None
    return Netlist(module)


# ----------------------------------------------------------------------------
# Checks of one reset pin in the reading domain
# ----------------------------------------------------------------------------

def check_reset(net, pin, reader, domain_of, lines):
    """Appends PASS and FAIL lines for one pin, returns the fault count."""
    faults = 0
    tag = f"{reader} <- {pin}"

    def fail(text):
        nonlocal faults
        faults += 1
        lines.append(f"FAIL {tag}: {text}")

    pin_bits = net.port_bits(pin, "input")
    if not pin_bits:
        fail(f"no input port {pin}")
        return faults

    # Registers of the reading domain that the pin reaches
    hits, _ = net.forward(pin_bits)
    unknown = sorted(net.register_name(c) for c in hits if domain_of(c) is None)
    if unknown:
        fail(f"registers without one known clock reached by the pin: {' '.join(unknown)}")
    reached = {c: roles for c, roles in hits.items() if domain_of(c) == reader}
    if not reached:
        fail(f"the pin reaches no {reader} register, so no synchronizer was found")
        return faults

    stages = [c for c, roles in reached.items() if all(role == "clear" for role, _ in roles)]
    for cell in sorted(set(reached) - set(stages), key=net.register_name):
        pins = " ".join(sorted(port for _, port in reached[cell]))
        fail(f"the pin reaches {net.register_name(cell)} at {pins}, not at a synchronizer's clear")

    # Stages form one chain, each fed by the one before
    stage_of_q = {}
    for cell in stages:
        for bit in net.cells[cell]["connections"].get("Q", []):
            stage_of_q[bit] = cell
    widths = [c for c in stages if len(net.cells[c]["connections"].get("Q", [])) != 1]
    if widths:
        fail(f"synchronizer stages wider than one bit: {' '.join(net.register_name(c) for c in widths)}")
        return faults
    loads = [c for c in stages if any(isinstance(b, int) for b in net.cells[c]["connections"].get("AD", []))]
    if loads:
        fail(f"synchronizer stages loaded with a signal, not cleared: {' '.join(net.register_name(c) for c in loads)}")
        return faults

    fed_by = {}
    for cell in stages:
        source = net.cells[cell]["connections"].get("D", [None])[0]
        fed_by[cell] = stage_of_q.get(source)
    firsts = [c for c in stages if fed_by[c] is None]
    chain = []
    if len(firsts) == 1:
        chain = [firsts[0]]
        while True:
            following = [c for c in stages if fed_by[c] == chain[-1]]
            if len(following) != 1:
                break
            chain.append(following[0])
    if len(chain) != len(stages) or len(chain) < 2:
        names = " ".join(sorted(net.register_name(c) for c in stages))
        fail(f"the cleared {reader} registers are not one chain of two or more stages: {names}")
        return faults
    chain_names = " ".join(net.register_name(c) for c in chain)
    if faults == 0:
        lines.append(f"PASS {tag}: the pin reaches {reader} registers only at the clears of {chain_names}")

    # The synchronizer's output feeds one register, the copy
    output_bits = net.cells[chain[-1]]["connections"]["Q"]
    output_name = net.register_name(chain[-1])
    hits, ports = net.forward(output_bits)
    if ports:
        fail(f"the output of {output_name} reaches ports without a register: {' '.join(sorted(ports))}")
    if len(hits) != 1:
        names = " ".join(sorted(net.register_name(c) for c in hits)) or "none"
        fail(f"the output of {output_name} feeds {len(hits)} registers, not one copy: {names}")
        return faults
    copy = next(iter(hits))
    copy_name = net.register_name(copy)
    roles = hits[copy]
    if domain_of(copy) != reader:
        fail(f"the only register fed by {output_name}, {copy_name}, is not clocked by {reader}")
        return faults
    if roles != {("data", "D")} or net.cells[copy]["type"] not in ("$dff", "$adff", "$sdff", "$aldff"):
        pins = " ".join(sorted(port for _, port in roles))
        fail(f"the copy {copy_name} is a {net.cells[copy]['type']} taking the output at {pins}, not a plain register")
        return faults
    lines.append(f"PASS {tag}: the output of {output_name} feeds one register, the copy {copy_name}")

    # Readers of the copy
    hits, _ = net.forward(net.cells[copy]["connections"]["Q"])
    readers = sorted(net.register_name(c) for c in hits if domain_of(c) == reader)
    lines.append(f"INFO {tag}: {len(readers)} {reader} registers read the copy: {' '.join(readers)}")
    return faults


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--reset", action="append", default=[],
                        help="PIN:READING_CLOCK, the reset pin and the clock of the domain that reads it")
    parser.add_argument("--hold", action="append", default=[], help="INPUT=0 or INPUT=1")
    parser.add_argument("--work", required=True)
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--unroll-limit", type=int, default=100000)
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("sources", nargs="*")
    args = parser.parse_args()

    lines = []
    faults = []
    resets = [r.split(":") for r in args.reset]
    if not resets or any(len(r) != 2 for r in resets):
        faults.append("no reset pins given as PIN:READING_CLOCK")
    if any(len(h.split("=")) != 2 or h.split("=")[1] not in ("0", "1") for h in args.hold):
        faults.append("held inputs must be given as INPUT=0 or INPUT=1")

    net = None if faults else elaborate(args, faults)
    if net is not None:
        for cell, data in net.cells.items():
            kind = data.get("type", "")
            gate = kind.startswith("$_") and any(part in kind for part in UNHANDLED_GATES)
            if not kind.startswith("$") or kind in UNHANDLED or gate:
                faults.append(f"cell {cell} of type {kind} can't be followed")
        for held in args.hold:
            if held.split("=")[0] in net.ports:
                faults.append(f"{held.split('=')[0]} is still a port, so it was not held")
        clocks = sorted({reader for _, reader in resets})
        for clock in clocks:
            if not net.port_bits(clock, "input"):
                faults.append(f"no clock input {clock}")

    if net is not None and not faults:
        for held in args.hold:
            lines.append(f"INFO reset_copies: {held.replace('=', ' held at ')}, as in functional mode")

        domains = {}

        def domain_of(cell):
            if cell not in domains:
                found = net.clock_ports(cell, clocks)
                domains[cell] = next(iter(found)) if len(found) == 1 else None
            return domains[cell]

        registers = [c for c in net.cells if net.pins(c) is not None]
        for clock in clocks:
            count = sum(1 for c in registers if domain_of(c) == clock)
            lines.append(f"INFO reset_copies: {count} register cells clocked by {clock}")
            if count == 0:
                faults.append(f"no register is clocked by {clock}")

        if not faults:
            failed = [pin for pin, reader in resets if check_reset(net, pin, reader, domain_of, lines)]
            if failed:
                faults.append(f"{len(failed)} of {len(resets)} reset pins not read through one copy: {' '.join(failed)}")

    for line in lines:
        print(line)
    for fault in faults:
        print(f"FAIL reset_copies: {fault}")
    print("RESET COPIES FAIL" if faults or not lines else "RESET COPIES PASS")
    return 1 if faults or not lines else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL reset_copies: the check stopped ({type(error).__name__}: {error})")
        print("RESET COPIES FAIL")
        sys.exit(1)
