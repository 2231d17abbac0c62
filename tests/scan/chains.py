#!/usr/bin/env python3
# usage: chains.py NETLIST HEADER
import random
import re
import sys

CHAINS = 12
PATTERN_BITS = 256
CLOCKS = ["clk_core", "clk_fabric", "clk_utopia_rx", "clk_utopia_tx", "clk_netref"]
PLAN_CLOCK = ["clk_core"] * 8 + ["clk_fabric", "clk_utopia_rx", "clk_utopia_tx", "clk_netref"]
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "Z", "L_HI", "L_LO", "GCLK"}
BUFFER = re.compile(r"sg13g2_(buf|inv|dlygate4sd\d)_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bdh][0-9a-fA-F_xz]+|\d+|\S")


class NetlistError(Exception):
    pass


def read_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", open(path).read(), flags=re.S)
    tokens = TOKEN.findall(text)
    ports = {}
    cells = {}
    pins = {}
    assigns = []
    modules = 0
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise NetlistError("netlist ends early")
        token = tokens[position]
        position += 1
        if expected is not None and token != expected:
            raise NetlistError(f"expected '{expected}', found '{token}' near token {position}")
        return token

    def statement():
        words = []
        while True:
            token = take()
            if token == ";":
                return words
            words.append(token)

    while position < len(tokens):
        word = take()
        if word == "module":
            modules += 1
            statement()
        elif word == "endmodule":
            continue
        elif word == "wire":
            statement()
        elif word in ("input", "output", "inout"):
            names = statement()
            bits = [None]
            if names and names[0] == "[":
                high, low = int(names[1]), int(names[3])
                bits = range(min(high, low), max(high, low) + 1)
                names = names[5:]
            for name in names:
                if name == ",":
                    continue
                for bit in bits:
                    ports[name if bit is None else f"{name}[{bit}]"] = word
        elif word == "assign":
            words = statement()
            if len(words) != 3 or words[1] != "=":
                raise NetlistError(f"cannot read 'assign {' '.join(words)}'")
            assigns.append((words[0], words[2]))
        else:
            name = take()
            take("(")
            connections = {}
            while True:
                token = take()
                if token == ")":
                    break
                if token == ",":
                    continue
                if token != ".":
                    raise NetlistError(f"cannot read the pins of {name}")
                pin = take()
                take("(")
                net = []
                depth = 1
                while True:
                    token = take()
                    depth += {"(": 1, ")": -1}.get(token, 0)
                    if depth == 0:
                        break
                    net.append(token)
                connections[pin] = net[0] if len(net) == 1 else None
            take(";")
            cells[name] = word
            pins[name] = connections
    if modules != 1:
        raise NetlistError(f"{modules} modules, one flat module expected")
    return ports, cells, pins, assigns


def main():
    netlist, header = sys.argv[1:3]
    try:
        ports, cells, pins, assigns = read_netlist(netlist)
    except (OSError, NetlistError) as error:
        print(f"ERROR {netlist}: {error}")
        return 1

    # connectivity
    drivers = {}
    loads = {}
    for name, connections in pins.items():
        for pin, net in connections.items():
            if net is None:
                continue
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    for target, source in assigns:
        drivers[target] = ("assign", source)
        loads.setdefault(source, []).append(("assign", target))

    def is_scan_flop(name):
        return "SCD" in pins.get(name, {}) and "SCE" in pins.get(name, {})

    scan_flops = {name for name in cells if is_scan_flop(name)}
    errors = []
    scan_in = sorted(port for port in ports if port.startswith("scan_in["))
    scan_out = sorted(port for port in ports if port.startswith("scan_out["))
    if len(scan_in) != CHAINS or len(scan_out) != CHAINS:
        print(f"ERROR {len(scan_in)} scan_in and {len(scan_out)} scan_out ports, {CHAINS} of each expected")
        return 1

    # clock port behind a clock pin
    clock_cache = {}

    def clock_port(net):
        path = []
        while net not in clock_cache:
            path.append(net)
            if ports.get(net) == "input":
                clock_cache[net] = net
                break
            driver, pin = drivers.get(net, (None, None))
            if driver == "assign":
                net = pin
            elif driver and BUFFER.match(cells[driver]):
                net = pins[driver].get("A")
            elif driver and CLOCK_GATE.match(cells[driver]):
                net = pins[driver].get("CLK")
            else:
                clock_cache[net] = None
                break
        for step in path:
            clock_cache[step] = clock_cache[net]
        return clock_cache[net]

    # A scan path may pass buffers and inverters that also feed functional logic, so every
    # branch is followed and exactly one scan input or scan_out port must be reached.
    def next_stops(net):
        stops = []
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in scan_out:
                stops.append(net)
            for name, pin in loads.get(net, []):
                if name == "assign":
                    pending.append(pin)
                elif pin == "SCD" and name in scan_flops:
                    stops.append(name)
                elif pin == "A" and BUFFER.match(cells[name]):
                    output = pins[name].get("X", pins[name].get("Y"))
                    if output:
                        pending.append(output)
        return stops

    stitched = set()
    lengths = []
    clocks = []
    faults = []
    for chain in range(CHAINS):
        flops = []
        fault = ""
        stops = next_stops(f"scan_in[{chain}]")
        while True:
            if len(stops) != 1:
                fault = f"{'breaks' if not stops else 'branches'} after flop {len(flops)}"
                break
            stop = stops[0]
            if stop in scan_out:
                if stop != f"scan_out[{chain}]":
                    fault = f"ends at {stop}"
                break
            if stop in stitched:
                fault = f"meets {stop} again"
                break
            flops.append(stop)
            stitched.add(stop)
            stops = next_stops(pins[stop].get("Q"))

        chain_clocks = {clock_port(pins[flop].get("CLK")) for flop in flops}
        clock = next(iter(chain_clocks)) if len(chain_clocks) == 1 else None
        clock_fault = ""
        if not flops:
            clock_fault = "holds no flop"
        elif len(chain_clocks) > 1:
            clock_fault = "mixes clocks"
        elif clock is None:
            clock_fault = "has a clock pin with no clock port behind it"
        elif clock != PLAN_CLOCK[chain]:
            clock_fault = f"on {clock}, {PLAN_CLOCK[chain]} expected"
        fault = fault or clock_fault
        lengths.append(len(flops))
        clocks.append(clock if clock in CLOCKS else PLAN_CLOCK[chain])
        faults.append(fault.replace("\\", "\\\\").replace('"', '\\"'))

    loose = len(scan_flops - stitched)
    if loose:
        errors.append(f"{loose} scan flops are on no chain")

    # Each chain gets its own pattern so that crossed chains cannot pass: random bits with runs
    # of 24 ones and 24 zeros.
    patterns = []
    for chain in range(CHAINS):
        generator = random.Random(1000 + chain)
        bits = [generator.getrandbits(1) for _ in range(80)] + [1] * 24
        bits += [generator.getrandbits(1) for _ in range(48)] + [0] * 24
        bits += [generator.getrandbits(1) for _ in range(80)]
        patterns.append(int("".join(str(bit) for bit in reversed(bits)), 2))

    with open(header, "w") as out:
        out.write(f"localparam int PATTERN_BITS = {PATTERN_BITS};\n")
        out.write("localparam int CHAIN_LENGTH[CHAINS] = '{" + ", ".join(map(str, lengths)) + "};\n")
        indices = ", ".join(str(CLOCKS.index(clock)) for clock in clocks)
        out.write("localparam int CHAIN_CLOCK[CHAINS] = '{" + indices + "};\n")
        texts = ", ".join(f'"{fault}"' for fault in faults)
        out.write("localparam string CHAIN_FAULT[CHAINS] = '{" + texts + "};\n")
        words = ", ".join(f"{PATTERN_BITS}'h{pattern:0{PATTERN_BITS // 4}x}" for pattern in patterns)
        out.write(f"localparam bit [PATTERN_BITS-1:0] PATTERN[CHAINS] = '{{{words}}};\n")

    for error in errors:
        print(f"ERROR {error}")
    print(f"traced {len(stitched)} of {len(scan_flops)} scan flops in {CHAINS} chains")
    return 2 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
