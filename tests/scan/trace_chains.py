#!/usr/bin/env python3
# ============================================================================
# trace_chains.py : scan chains of a flat gate-level ofmt netlist
# ============================================================================

import argparse
import re
import sys

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
SCAN_FLOP = re.compile(r"^SDF")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)")
OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def net_name(expression):
    expression = expression.strip()
    if expression.startswith("\\"):
        return expression[1:].split()[0]
    return expression


def split_statements(text):
    """Statements end at ';' outside escaped identifiers."""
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
    return statements


def pin_connections(body):
    """Pairs of pin name and connected expression from '.PIN(expr), ...'."""
    pins = []
    index = 0
    while True:
        match = re.compile(r"\.(\w+)\s*\(").search(body, index)
        if not match:
            return pins
        depth = 1
        position = match.end()
        start = position
        while depth:
            char = body[position]
            if char == "\\":
                while not body[position].isspace():
                    position += 1
                continue
            if char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
            position += 1
        pins.append((match.group(1), body[start:position - 1].strip()))
        index = position


def read_netlist(path):
    with open(path) as stream:
        text = strip_comments(stream.read())
    modules = re.findall(r"^\s*module\s+(\S+)", text, flags=re.M)
    if len(modules) != 1:
        sys.exit(f"trace_chains: {path} holds {len(modules)} modules, a flat netlist has one")

    instances = {}
    loads = {}
    drivers = {}
    for statement in split_statements(text):
        assign = re.match(r"^assign\s+(.+?)\s*=\s*(.+)$", statement, flags=re.S)
        if assign:
            target = net_name(assign.group(1))
            source = net_name(assign.group(2))
            name = f"assign {target}"
            instances[name] = ("assign", {"A": source, "Y": target})
            loads.setdefault(source, []).append((name, "A"))
            drivers[target] = (name, "Y")
            continue
        match = re.match(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, flags=re.S)
        if not match or match.group(1) in ("module", "input", "output", "inout", "wire"):
            continue
        master = match.group(1)
        name = net_name(match.group(2))
        pins = {}
        for pin, expression in pin_connections(match.group(3)):
            if expression.startswith("{") or expression == "":
                continue
            net = net_name(expression)
            pins[pin] = net
            if pin in OUTPUTS:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
        instances[name] = (master, pins)
    return instances, loads, drivers


def is_buffer(master):
    return master == "assign" or BUFFER.match(master)


def next_stage(instances, loads, net, scan_out):
    """Scan inputs and the scan_out port reached from a net through buffers
    and inverters, each with the number of inverters passed."""
    found = []
    frontier = [(net, 0)]
    seen = set()
    while frontier:
        net, inversions = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        if net == scan_out:
            found.append(("port", inversions))
        for name, pin in loads.get(net, []):
            master, pins = instances[name]
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append((name, inversions))
            elif is_buffer(master) and pin == "A":
                frontier.append((pins.get("Y", ""), inversions))
            elif INVERTER.match(master) and pin == "A":
                frontier.append((pins.get("Y", ""), inversions + 1))
    return found


def trace_chain(instances, loads, chain):
    scan_out = f"scan_out[{chain}]"
    net = f"scan_in[{chain}]"
    flops = []
    inversions = 0
    members = set()
    while True:
        found = next_stage(instances, loads, net, scan_out)
        flops_found = [item for item in found if item[0] != "port"]
        ports_found = [item for item in found if item[0] == "port"]
        if len(found) != 1:
            where = flops[-1] if flops else f"scan_in[{chain}]"
            what = ", ".join(item[0] for item in found) or "nothing"
            raise ValueError(f"chain {chain} after {where} reaches {what}")
        if ports_found:
            inversions += ports_found[0][1]
            return flops, inversions % 2
        name, passed = flops_found[0]
        if name in members:
            raise ValueError(f"chain {chain} loops at {name}")
        members.add(name)
        flops.append(name)
        # SDFH holds the inverse of its scan input on QN
        inversions += passed + 1
        master, pins = instances[name]
        if "QN" in pins:
            net = pins["QN"]
        elif "Q" in pins:
            net = pins["Q"]
            inversions -= 1
        else:
            raise ValueError(f"chain {chain} stops at {name}, whose output is open")


def divider_flops(instances, drivers):
    """Plain flops behind the clock buffers that carry the divided clocks."""
    found = []
    for name, (master, pins) in sorted(instances.items()):
        if not re.search(r"u_clk_[hq]_buf", name) or "A" not in pins:
            continue
        net = pins["A"]
        while net in drivers:
            driver, pin = drivers[net]
            driver_master, driver_pins = instances[driver]
            if PLAIN_FLOP.match(driver_master):
                found.append((driver, pin))
                break
            if not (is_buffer(driver_master) or INVERTER.match(driver_master)):
                break
            net = driver_pins.get("A", "")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("header")
    parser.add_argument("--masters", help="file for the masters that need a simulation model")
    parser.add_argument("--physical", help="file for empty modules of masters without signal pins")
    parser.add_argument("--chains", type=int, default=8)
    arguments = parser.parse_args()

    instances, loads, drivers = read_netlist(arguments.netlist)
    results = []
    broken = []
    for chain in range(arguments.chains):
        try:
            flops, parity = trace_chain(instances, loads, chain)
            results.append((chain, flops, parity))
        except ValueError as error:
            broken.append(str(error))
            results.append((chain, [], 0))

    scan_flops = sum(1 for master, pins in instances.values() if SCAN_FLOP.match(master))
    in_chains = sum(len(flops) for chain, flops, parity in results)
    dividers = divider_flops(instances, drivers)

    print(f"{'chain':<6} {'length':>7} {'parity':>7}  first ... last")
    for chain, flops, parity in results:
        ends = f"{flops[0]} ... {flops[-1]}" if flops else "-"
        print(f"{chain:<6} {len(flops):>7} {parity:>7}  {ends}")
    print(f"scan flops in the netlist {scan_flops}, in chains {in_chains}")
    for name, pin in dividers:
        print(f"divider flop {name} ({pin})")

    with open(arguments.header, "w") as stream:
        stream.write(f"// Generated by tests/scan/trace_chains.py from {arguments.netlist}\n")
        stream.write(f"localparam integer CHAINS = {arguments.chains};\n")
        lengths = ", ".join(f"16'd{len(flops)}" for chain, flops, parity in reversed(results))
        stream.write(f"localparam [CHAINS*16-1:0] LENGTHS = {{{lengths}}};\n")
        parities = "".join(str(parity) for chain, flops, parity in reversed(results))
        stream.write(f"localparam [CHAINS-1:0] PARITY = {arguments.chains}'b{parities};\n")
        stream.write(f"localparam integer DIVIDERS = {len(dividers)};\n")
        references = ", ".join(f"dut.\\{name} .{pin}" for name, pin in dividers)
        stream.write(f"`define DIVIDER_STATE {{{references}}}\n")

    # Masters by whether any instance connects a signal pin
    connected = set()
    unconnected = set()
    for master, pins in instances.values():
        if master == "assign":
            continue
        (connected if pins else unconnected).add(master)
    if arguments.masters:
        with open(arguments.masters, "w") as stream:
            stream.writelines(f"{master}\n" for master in sorted(connected))
    if arguments.physical:
        with open(arguments.physical, "w") as stream:
            stream.write(f"// Generated by tests/scan/trace_chains.py from {arguments.netlist}\n")
            stream.writelines(f"module {master} ();\nendmodule\n" for master in sorted(unconnected - connected))

    failed = False
    for message in broken:
        print(f"FAIL: {message}")
        failed = True
    if in_chains != scan_flops:
        print(f"FAIL: {scan_flops - in_chains} scan flops are in no chain")
        failed = True
    if len(dividers) != 2:
        print(f"FAIL: {len(dividers)} divider flops found behind the clock buffers, expected 2")
        failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
