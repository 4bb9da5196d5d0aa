#!/usr/bin/env python3
"""Fan-in cones of chosen registers of a synthesized netlist, as a Tcl patch for the layout.

The cone of a register runs back from its data pin through combinational cells and stops at
register outputs, ports, hardened blocks and tie cells. Those stops are the patch's inputs,
named by the instance and pin (or port) that drives them, since gate and net names differ
between two syntheses while register names match.
"""

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC|DHL|DLL|ICG)")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'b[01]|[().,;{}]")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        yield match.group(0)


def name(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path):
    """Cells of a flat netlist: {instance: (master, {pin: net})}, and its ports."""
    cells = {}
    ports = set()
    stream = list(tokens(open(path).read()))
    position = 0
    keywords = {"module", "endmodule", "input", "output", "inout", "wire", "assign"}
    while position < len(stream):
        word = stream[position]
        if word in ("input", "output", "inout"):
            position += 1
            while stream[position] != ";":
                if stream[position] != ",":
                    ports.add(name(stream[position]))
                position += 1
        elif word in keywords:
            if word == "assign":
                raise SystemExit(f"cones: assign statements are not handled ({path})")
            while stream[position] != ";" and word != "endmodule":
                position += 1
        elif position + 2 < len(stream) and stream[position + 2] == "(" and word not in keywords:
            master, instance = word, name(stream[position + 1])
            position += 3
            pins = {}
            while stream[position] != ")" or stream[position + 1] != ";":
                if stream[position] == "." :
                    pin = stream[position + 1]
                    assert stream[position + 2] == "("
                    if stream[position + 3] == ")":
                        position += 4
                        continue
                    if stream[position + 3] == "{":
                        # A concatenation, most significant bit first
                        position += 4
                        nets = []
                        while stream[position] != "}":
                            if stream[position] != ",":
                                nets.append(name(stream[position]))
                            position += 1
                        for bit, net in enumerate(reversed(nets)):
                            pins[f"{pin}[{bit}]"] = net
                        assert stream[position + 1] == ")", (instance, pin)
                        position += 2
                        continue
                    pins[pin] = name(stream[position + 3])
                    assert stream[position + 4] == ")", (instance, pin)
                    position += 5
                else:
                    position += 1
            cells[instance] = (master, pins)
            position += 1
        position += 1
    return cells, ports


def block_outputs(lef_paths):
    """Output pin names of each hardened block, from its LEF."""
    outputs = {}
    for path in lef_paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
                outputs.setdefault(macro, set())
            elif words[:1] == ["PIN"]:
                pin = words[1]
            elif words[:1] == ["DIRECTION"] and words[1] == "OUTPUT" and macro and pin:
                outputs[macro].add(pin)
    return outputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--block-lef", action="append", default=[])
    parser.add_argument("--register", action="append", required=True,
                        help="register instance whose data cone is copied")
    parser.add_argument("--prefix", required=True, help="prefix of the patch's cell and net names")
    parser.add_argument("--clock", required=True, help="clock port whose registers are listed as clock neighbours")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    cells, ports = read_netlist(arguments.netlist)
    blocks = block_outputs(arguments.block_lef)
    driver = {}
    for instance, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or pin.split("[")[0] in blocks.get(master, ()):
                if net in driver:
                    raise SystemExit(f"cones: net {net} has two drivers")
                driver[net] = (instance, pin)

    copied = []
    seen = set()
    stops = {}

    def stop_of(net):
        if net in ports:
            return ("port", net)
        if re.fullmatch(r"\d+'b[01]", net):
            raise SystemExit(f"cones: constant {net} in a cone")
        if net not in driver:
            raise SystemExit(f"cones: net {net} has no driver")
        instance, pin = driver[net]
        master = cells[instance][0]
        if SEQUENTIAL.match(master) or master in blocks or master.startswith("TIE"):
            return ("pin", instance, pin)
        return None

    def walk(net):
        stop = stop_of(net)
        if stop:
            stops[net] = stop
            return
        instance = driver[net][0]
        if instance in seen:
            return
        seen.add(instance)
        master, pins = cells[instance]
        for pin, input_net in pins.items():
            if pin not in OUTPUT_PINS:
                walk(input_net)
        copied.append(instance)

    for register in arguments.register:
        if register not in cells:
            raise SystemExit(f"cones: register {register} is not in {arguments.netlist}")
        master, pins = cells[register]
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS and pin != "CLK":
                walk(net)

    # The patch: each copied cell with its connections; nets inside the patch are new, the
    # others are named by what drives them in the layout
    def net_ref(net):
        if net in stops:
            stop = stops[net]
            return "{port %s}" % stop[1] if stop[0] == "port" else "{pin {%s} %s}" % (stop[1], stop[2])
        return "{new %s%s}" % (arguments.prefix, re.sub(r"[^A-Za-z0-9_]", "_", net))

    with open(arguments.out, "w") as out:
        out.write(f"# generated by flow/ssb_top_eco1/cones.py from {arguments.netlist}; do not edit\n")
        out.write("set patch_cells {\n")
        for index, instance in enumerate(copied):
            master, pins = cells[instance]
            connections = " ".join(f"{pin} {net_ref(net)}" for pin, net in sorted(pins.items()))
            out.write(f"  {{{arguments.prefix}{index} {master} {{{connections}}}}}\n")
        out.write("}\n")
        out.write("set patch_registers {\n")
        for register in arguments.register:
            master, pins = cells[register]
            connections = " ".join(f"{pin} {net_ref(net)}" for pin, net in sorted(pins.items()) if pin != "CLK")
            out.write(f"  {{{{{register}}} {master} {{{connections}}}}}\n")
        out.write("}\n")
        neighbours = sorted(instance for instance, (master, pins) in cells.items()
                            if SEQUENTIAL.match(master) and master.startswith("DFF")
                            and pins.get("CLK") == arguments.clock and instance not in arguments.register)
        if not neighbours:
            raise SystemExit(f"cones: no register on clock {arguments.clock}")
        out.write("set clk_registers {\n")
        for instance in neighbours:
            out.write(f"  {{{instance}}}\n")
        out.write("}\n")
    print(f"cones: {len(copied)} cells, {len(stops)} inputs, {len(arguments.register)} registers")


if __name__ == "__main__":
    sys.exit(main())
