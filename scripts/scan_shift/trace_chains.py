#!/usr/bin/env python3
# ============================================================================
# trace_chains.py - scan chain order, polarity and shift-mode netlist
# ============================================================================

import re
import sys

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_\w+$")
LOCKUP = re.compile(r"^DLLx\d+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUFx\d+f?|HB\dxp67)_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^INVx(p\d+|\d+)_ASAP7_75t_\w+$")
OUTPUT_PINS = {"Y", "QN", "Q", "L", "H", "GCLK", "CON", "SN", "rd_out"}

# Inputs that matter while scan_en is 1. A scan flop ignores D then, and a
# clock gate ignores ENA, so their fan-in is left out of the simulation: if
# scan_en does not reach them, the open input makes the chain unknown.
SHIFT_INPUTS = [
    (SCAN_FLOP, {"SI", "SE", "CLK"}),
    (LOCKUP, {"D", "CLK"}),
    (re.compile(r"^ICGx\w+_ASAP7_75t_\w+$"), {"SE", "CLK"}),
    (re.compile(r"^(DFF|DHL|DLL|SDF|ICG|fakeram)"), set()),
]

TOKEN = re.compile(r"(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?)|(\d+'[bBhHdD][0-9a-fA-FxXzZ]+|\d+)|([().,:;=\[\]{}])")


def fail(message):
    print(f"SCAN-SHIFT FAIL: {message}")
    sys.exit(1)


# Escaped names keep their backslash and get their closing space back when
# written
def tokens(text):
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.search(text, position)
        if match is None:
            if text[position:].strip():
                fail(f"unparsed netlist text: {text[position:].strip()[:60]}")
            return
        skipped = text[position:match.start()]
        if skipped.strip():
            fail(f"unparsed netlist text: {skipped.strip()[:60]}")
        yield match.group(0)
        position = match.end()


def written(token):
    return token + " " if token.startswith("\\") else token


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"^\s*//[^\n]*", " ", text, flags=re.M)

    statements = []
    current = []
    for token in tokens(text):
        if token == ";":
            statements.append(current)
            current = []
        else:
            current.append(token)
    if current and current != ["endmodule"]:
        fail("netlist ends inside a statement")

    top = None
    header = []
    ports = set()
    instances = {}
    aliases = []
    for statement in statements:
        if statement and statement[0] == "endmodule":
            statement = statement[1:]
            if not statement:
                continue
        head = statement[0]
        if head == "module":
            if top is not None:
                fail("the netlist holds more than one module")
            top = statement[1]
            header.append(statement)
        elif head in ("input", "output", "inout"):
            header.append(statement)
            ports.add(statement[-1])
        elif head == "wire":
            continue
        elif head == "assign":
            if len(statement) != 4 or statement[2] != "=":
                fail(f"unparsed assign: {' '.join(statement)}")
            aliases.append((statement[1], statement[3]))
        else:
            if len(statement) < 4 or statement[2] != "(" or statement[-1] != ")":
                fail(f"unparsed statement: {' '.join(statement[:8])}")
            pins = {}
            body = statement[3:-1]
            index = 0
            while index < len(body):
                if body[index] == ",":
                    index += 1
                    continue
                if body[index] != "." or body[index + 2] != "(":
                    fail(f"unparsed connection in {statement[1]}: {' '.join(body[index:index + 6])}")
                pin = body[index + 1]
                index += 3
                if body[index] == ")":
                    index += 1
                    continue

                # A bus pin is connected to a concatenation of single nets
                if body[index] == "{":
                    nets = []
                    index += 1
                    while body[index] != "}":
                        if body[index] != ",":
                            nets.append(body[index])
                        index += 1
                    index += 1
                    pins[pin] = nets
                else:
                    pins[pin] = [body[index]]
                    index += 1
                if body[index] != ")":
                    fail(f"unparsed connection in {statement[1]}: pin {pin}")
                index += 1
            instances[statement[1]] = (head, pins)
    if top is None:
        fail("no module in the netlist")
    return top, header, ports, instances, aliases


# ----------------------------------------------------------------------------
# Drivers
# ----------------------------------------------------------------------------
def drivers_of(instances, aliases, ports_in):
    drivers = {}

    def add(net, driver):
        if net in drivers:
            fail(f"net {net} has two drivers: {drivers[net][0]} and {driver[0]}")
        drivers[net] = driver

    for name, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS:
                for net in nets:
                    add(net, (name, cell, pin))
    for target, source in aliases:
        add(target, (f"assign {target}", "assign", source))
    for port in ports_in:
        add(port, (f"port {port}", "port", port))
    return drivers


def is_constant(net):
    return "'" in net


# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
# Each chain is followed back from scan_out, since a flop output also feeds
# the function while a scan input has one driver
def trace(chain, instances, drivers, owner):
    net = f"scan_out[{chain}]"
    order = []
    inversions = 0
    lockups = 0
    start_fault = None
    seen = set()
    while True:
        if net in seen:
            fail(f"chain {chain} closes a loop at net {net}")
        seen.add(net)
        if net not in drivers:
            fail(f"chain {chain}: net {net} has no driver")
        name, cell, pin = drivers[net]
        if cell == "port":
            if net != f"scan_in[{chain}]":
                start_fault = f"chain {chain} starts at {net}, not at scan_in[{chain}]"
            break
        if cell == "assign":
            net = pin
            continue
        pins = instances[name][1]
        if SCAN_FLOP.match(cell) and pin == "QN":
            if name in owner:
                fail(f"flop {name} is on chains {owner[name]} and {chain}")
            owner[name] = chain
            order.append(name)
            inversions += 1
            source = "SI"
        elif LOCKUP.match(cell) and pin == "Q":
            lockups += 1
            source = "D"
        elif BUFFER.match(cell):
            source = "A"
        elif INVERTER.match(cell):
            inversions += 1
            source = "A"
        else:
            fail(f"chain {chain} passes through {name} ({cell}, pin {pin}), which is no scan cell")
        if source not in pins:
            fail(f"chain {chain}: pin {source} of {name} is open")
        net = pins[source][0]
    order.reverse()
    return order, inversions % 2, lockups, start_fault


# ----------------------------------------------------------------------------
# Shift-mode netlist
# ----------------------------------------------------------------------------
# The cells in the fan-in of scan_out and of every shift input, through
# combinational cells
def shift_cone(chain_count, instances, drivers):
    kept = set()
    pending = [f"scan_out[{chain}]" for chain in range(chain_count)]
    for name, (cell, pins) in instances.items():
        for pattern, inputs in SHIFT_INPUTS:
            if pattern.match(cell):
                if inputs:
                    kept.add(name)
                    pending.extend(net for pin in inputs for net in pins.get(pin, []))
                break
    visited = set()
    while pending:
        net = pending.pop()
        if net in visited or is_constant(net) or net not in drivers:
            continue
        visited.add(net)
        name, cell, pin = drivers[net]
        if cell == "port":
            continue
        if cell == "assign":
            pending.append(pin)
            continue
        if name in kept:
            continue
        kept.add(name)
        if any(pattern.match(cell) for pattern, _ in SHIFT_INPUTS):
            continue
        for input_pin, nets in instances[name][1].items():
            if input_pin not in OUTPUT_PINS:
                pending.extend(nets)
    return kept


def write_netlist(path, header, ports, instances, aliases, kept):
    nets = set()
    for name in kept:
        for connection in instances[name][1].values():
            nets.update(connection)
    for target, source in aliases:
        nets.update((target, source))
    bus_bit = re.compile(r"^([A-Za-z_][A-Za-z0-9_$]*)\[\d+\]$")
    with open(path, "w") as handle:
        for statement in header:
            handle.write(" ".join(written(token) for token in statement) + ";\n")
        for net in sorted(nets):
            bit = bus_bit.match(net)
            if net in ports or (bit and bit.group(1) in ports) or is_constant(net):
                continue
            handle.write(f"wire {written(net)};\n")
        for name in sorted(kept):
            cell, pins = instances[name]
            connections = []
            for pin, connection in pins.items():
                if len(connection) == 1:
                    connections.append(f".{pin}({written(connection[0])})")
                else:
                    connections.append(f".{pin}({{{', '.join(written(net) for net in connection)}}})")
            handle.write(f"{cell} {written(name)} ({', '.join(connections)});\n")
        for target, source in aliases:
            handle.write(f"assign {written(target)} = {written(source)};\n")
        handle.write("endmodule\n")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    if len(sys.argv) != 3:
        fail("usage: trace_chains.py NETLIST OUTPUT_PREFIX")
    netlist, output = sys.argv[1], sys.argv[2]
    top, header, ports, instances, aliases = read_netlist(netlist)

    used = {source for _, source in aliases}
    for _, pins in instances.values():
        for connection in pins.values():
            used.update(connection)
    chain_count = 0
    while f"scan_in[{chain_count}]" in used:
        chain_count += 1
    if chain_count == 0:
        fail("scan_in[0] reaches no cell")

    drivers = drivers_of(instances, aliases, [f"scan_in[{chain}]" for chain in range(chain_count)])

    scan_flops = {name for name, (cell, _) in instances.items() if SCAN_FLOP.match(cell)}
    if not scan_flops:
        fail("the netlist holds no scan flop")

    owner = {}
    chains = [trace(chain, instances, drivers, owner) for chain in range(chain_count)]

    missing = sorted(scan_flops - set(owner))
    if missing:
        fail(f"{len(missing)} scan flops are on no chain, the first {missing[0]}")

    with open(output + ".chains", "w") as handle:
        for chain, (order, inverted, lockups, _) in enumerate(chains):
            handle.write(f"chain {chain} length {len(order)} inverted {inverted} lockups {lockups}\n")
    with open(output + ".order", "w") as handle:
        for chain, (order, _, _, _) in enumerate(chains):
            for position, name in enumerate(order):
                handle.write(f"{chain} {position} {name}\n")

    kept = shift_cone(chain_count, instances, drivers)
    write_netlist(output + ".v", header, ports, instances, aliases, kept)
    with open(output + ".cells", "w") as handle:
        for cell in sorted({instances[name][0] for name in kept}):
            handle.write(f"{cell}\n")

    faults = 0
    for chain, (order, inverted, lockups, start_fault) in enumerate(chains):
        print(f"chain {chain}: {len(order)} flops, {lockups} lockup latches, scan_out {'inverted' if inverted else 'true'}")
        if start_fault:
            print(f"SCAN-SHIFT FAIL: {start_fault}")
            faults += 1
    print(f"{len(scan_flops)} scan flops of {top} on {chain_count} chains; "
          f"{len(kept)} of {len(instances)} cells act in shift mode")

    # A chain fed from the wrong port is still simulated, and the caller
    # fails the check on exit code 2
    if faults:
        sys.exit(2)


if __name__ == "__main__":
    main()
