#!/usr/bin/env python3
import argparse
import re

FLOP = "DFFHQNx1_ASAP7_75t_R"
BUFFER = "BUFx2_ASAP7_75t_R"
ROOT_BUFFER = "BUFx4_ASAP7_75t_R"
LEAF_BUFFER = "BUFx16f_ASAP7_75t_R"
PASSED = ("scan_en", "scan_in", "scan_out")


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("slice_netlist")
    parser.add_argument("--module", default="reduction_slice")
    parser.add_argument("--top", default="fake_engine")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--clock-buffers", type=int, default=4)
    parser.add_argument("--verilog", required=True)
    parser.add_argument("--spef", required=True)
    return parser.parse_args()


def slice_ports(path, module):
    with open(path) as text:
        source = text.read()
    body = source[source.index(f"module {module} "):]
    body = body[:body.index("endmodule")]
    ports = []
    for direction, high, low, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body, re.M):
        bits = [None] if high == "" else list(range(int(low), int(high) + 1))
        ports.append((direction, name, bits))
    return ports


def bit(name, index):
    return name if index is None else f"{name}[{index}]"


def flat(name, index):
    return name if index is None else f"{name}_{index}"


class Spef:
    def __init__(self, top):
        self.nets = []
        self.top = top

    # A star of 10 ohm branches around 1 fF, with 0.2 fF at each pin
    def net(self, name, driver, loads):
        nodes = [driver] + loads
        lines = [f"*D_NET {name} {0.001 + 0.0002 * len(nodes):.6f}", "*CONN"]
        for node, role in [(driver, "O")] + [(load, "I") for load in loads]:
            kind, label = node
            if kind == "port":
                lines.append(f"*P {label} {'I' if role == 'O' else 'O'}")
            else:
                lines.append(f"*I {label} {role}")
        lines.append("*CAP")
        lines.append(f"1 {name}:1 0.001")
        for number, (_, label) in enumerate(nodes, start=2):
            lines.append(f"{number} {label} 0.0002")
        lines.append("*RES")
        for number, (_, label) in enumerate(nodes, start=1):
            lines.append(f"{number} {name}:1 {label} 10")
        lines.append("*END")
        self.nets.append("\n".join(lines))

    def write(self, path):
        header = [
            '*SPEF "ieee 1481-1999"', f'*DESIGN "{self.top}"', '*DATE "generated"', '*VENDOR "tests/levels/fake_top.py"',
            '*PROGRAM "tests/levels/fake_top.py"', '*VERSION "1"', '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"',
            "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER []", "*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 OHM",
            "*L_UNIT 1 HENRY", ""]
        with open(path, "w") as output:
            output.write("\n".join(header + self.nets) + "\n")


def main():
    options = arguments()
    ports = slice_ports(options.slice_netlist, options.module)
    spef = Spef(options.top)
    cells = []
    connections = {}
    flops = []

    # DATA
    # Each slice pin but the clock and scan ports is registered in the top, as at a column
    for direction, name, bits in ports:
        for index in bits:
            pin = bit(name, index)
            if name == options.clock:
                continue
            if name in PASSED:
                connections.setdefault(name, []).append(pin)
                if direction == "input":
                    spef.net(pin, ("port", pin), [("pin", f"u_slice_0:{pin}")])
                else:
                    spef.net(pin, ("pin", f"u_slice_0:{pin}"), [("port", pin)])
                continue
            register = f"register_{flat(name, index)}"
            wire = f"slice_{flat(name, index)}"
            flops.append(register)
            connections.setdefault(name, []).append(wire)
            if direction == "input":
                cells.append(f"  {FLOP} {register} (.CLK(top_clock), .D({pin}), .QN({wire}));")
                spef.net(pin, ("port", pin), [("pin", f"{register}:D")])
                spef.net(wire, ("pin", f"{register}:QN"), [("pin", f"u_slice_0:{pin}")])
            else:
                cells.append(f"  {FLOP} {register} (.CLK(top_clock), .D({wire}), .QN({pin}));")
                spef.net(wire, ("pin", f"u_slice_0:{pin}"), [("pin", f"{register}:D")])
                spef.net(pin, ("pin", f"{register}:QN"), [("port", pin)])

    # CLOCK
    # The root feeds the slice's clock pin, and a chain of buffers delays the top's flops by about
    # the slice's own insertion delay
    cells.append(f"  {ROOT_BUFFER} buffer_clock_root (.A({options.clock}), .Y(clock_root));")
    spef.net(options.clock, ("port", options.clock), [("pin", "buffer_clock_root:A")])
    connections[options.clock] = ["clock_root"]
    source = "clock_root"
    root_loads = [("pin", f"u_slice_0:{options.clock}")]
    for stage in range(options.clock_buffers):
        cells.append(f"  {BUFFER} buffer_clock_delay_{stage} (.A({source}), .Y(clock_delay_{stage}));")
        loads = [("pin", f"buffer_clock_delay_{stage}:A")]
        if source == "clock_root":
            root_loads += loads
        else:
            spef.net(source, ("pin", f"buffer_{source}:Y"), loads)
        source = f"clock_delay_{stage}"
    cells.append(f"  {LEAF_BUFFER} buffer_clock_leaf (.A({source}), .Y(top_clock));")
    if source == "clock_root":
        root_loads.append(("pin", "buffer_clock_leaf:A"))
    else:
        spef.net(source, ("pin", f"buffer_{source}:Y"), [("pin", "buffer_clock_leaf:A")])
    spef.net("clock_root", ("pin", "buffer_clock_root:Y"), root_loads)
    spef.net("top_clock", ("pin", "buffer_clock_leaf:Y"), [("pin", f"{flop}:CLK") for flop in flops])

    # NETLIST
    declarations = []
    for direction, name, bits in ports:
        width = "" if bits == [None] else f"[{max(bits)}:{min(bits)}] "
        declarations.append(f"  {direction} {width}{name};")
    wires = ["clock_root", "top_clock"] + [f"clock_delay_{stage}" for stage in range(options.clock_buffers)]
    for direction, name, bits in ports:
        if name != options.clock and name not in PASSED:
            wires += [f"slice_{flat(name, index)}" for index in bits]
    with open(options.verilog, "w") as output:
        output.write("// Generated by tests/levels/fake_top.py: one slice behind a ring of top registers.\n")
        output.write(f"module {options.top} ({', '.join(name for _, name, _ in ports)});\n")
        output.write("\n".join(declarations) + "\n")
        output.write("\n".join(f"  wire {wire};" for wire in wires) + "\n")
        output.write("\n".join(cells) + "\n")
        pins = [f".{name}({{{', '.join(reversed(signals))}}})" for name, signals in connections.items()]
        output.write(f"  {options.module} u_slice_0 ({', '.join(pins)});\n")
        output.write("endmodule\n")
    spef.write(options.spef)


if __name__ == "__main__":
    main()
