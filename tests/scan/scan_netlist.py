#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time

CHAINS = 9
SHIFT_MARGIN = 256   # bits compared at each chain's output after the flush
CHAIN_CLOCKS = ["clk"] * 8 + ["reg_clk"]

KIT_CELLS = "platforms/asap7/verilog/stdcell"
KIT_COMBINATIONAL = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
KIT_SEQUENTIAL = "asap7sc7p5t_SEQ_RVT_TT_220101.v"
KIT_LEFS = [
    "platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")


class Unusable(Exception):
    pass


# NETLIST
class Instance:
    def __init__(self, master, name, pins, span):
        self.master = master
        self.name = name
        self.pins = pins
        self.span = span

    def text(self):
        # An escaped name ends at white space, so one is kept before the closing parenthesis
        pins = ",\n    ".join(f".{pin}({net} )" if net.startswith("\\") else f".{pin}({net})"
                               for pin, net in self.pins.items())
        return f"{self.master} {self.name} ({pins});"


def net_key(text):
    return text.strip()


def read_netlist(path):
    if not os.path.isfile(path):
        raise Unusable(f"no netlist at {path}")
    with open(path) as handle:
        text = handle.read()
    header = re.search(r"^\s*module\s+(\w+)", text, re.M)
    if header is None:
        raise Unusable(f"{path} holds no module")

    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", text, re.M):
        for name in (item.strip() for item in names.split(",")):
            if width:
                high, low = (int(value) for value in re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction

    instances = []
    statement = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)[ \t]*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\(\s*(\\\S+\s*(?:\[\d+\])?|[^()\s]*)\s*\)")
    for match in statement.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            continue
        pins = {pin: net_key(net) for pin, net in connection.findall(body)}
        instances.append(Instance(master, name, pins, match.span()))

    assigns = {}
    for target, source in re.findall(r"^\s*assign\s+(\\\S+\s*|[^=\s]+)\s*=\s*(\\\S+\s*|[^;\s]+)\s*;", text, re.M):
        assigns[net_key(target)] = net_key(source)
    return text, ports, instances, assigns


def read_lef_pins(paths):
    macros = {}
    for path in paths:
        if not os.path.isfile(path):
            continue
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                macros[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
                macros[macro][pin] = {"direction": "INPUT", "use": "SIGNAL"}
            elif words[0] == "DIRECTION" and pin:
                macros[macro][pin]["direction"] = words[1]
            elif words[0] == "USE" and pin:
                macros[macro][pin]["use"] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return macros


class Design:
    def __init__(self, netlist, flow_home):
        self.text, self.ports, self.instances, self.assigns = read_netlist(netlist)
        lefs = [os.path.join(flow_home, path) for path in KIT_LEFS]
        lefs += [os.path.join(flow_home, "platforms/asap7/lef", f"{master}.lef")
                 for master in {instance.master for instance in self.instances}]
        self.lef = read_lef_pins(lefs)
        self.driver = {}
        for instance in self.instances:
            pins = self.lef.get(instance.master, {})
            for pin, net in instance.pins.items():
                if net and pins.get(pin, {}).get("direction") == "OUTPUT":
                    self.driver[net] = (instance, pin)

    # Driver of a net: ("port", name), ("constant", text), ("cell", instance, pin) or None
    def source(self, net):
        seen = set()
        while net in self.assigns and net not in seen:
            seen.add(net)
            net = self.assigns[net]
        if re.fullmatch(r"\d*'[bh][0-9a-fA-FxzXZ]+", net or ""):
            return ("constant", net)
        if self.ports.get(net) == "input":
            return ("port", net)
        if net in self.driver:
            instance, pin = self.driver[net]
            return ("cell", instance, pin)
        return None

    # Follow a net back through buffers and inverters, counting inversions
    def through_buffers(self, net):
        inversions = 0
        for _ in range(64):
            origin = self.source(net)
            if origin is None or origin[0] != "cell":
                return origin, inversions, net
            master = origin[1].master
            if re.match(r"(BUF|HB)", master):
                net = origin[1].pins.get("A", "")
            elif master.startswith("INV"):
                inversions += 1
                net = origin[1].pins.get("A", "")
            else:
                return origin, inversions, net
        return None, inversions, net

    def clock_of(self, instance):
        net = instance.pins.get("CLK", "")
        for _ in range(16):
            origin, _, net = self.through_buffers(net)
            if origin is None:
                return "none"
            if origin[0] in ("port", "constant"):
                return origin[1]
            if origin[1].master.startswith("ICG"):
                net = origin[1].pins.get("CLK", "")
                continue
            return origin[1].name
        return "none"

    # Scan flops from scan_in to scan_out, walked back from the output, and the chain's polarity
    def trace_chain(self, chain):
        stages = []
        inversions = 0
        net = f"scan_out[{chain}]"
        visited = set()
        while True:
            origin, through, net = self.through_buffers(net)
            inversions += through
            if origin is None:
                raise Unusable(f"net {net} has no driver")
            if origin[0] == "constant":
                raise Unusable(f"net {net} is tied to {origin[1]}")
            if origin[0] == "port":
                if origin[1] != f"scan_in[{chain}]":
                    raise Unusable(f"the chain starts at port {origin[1]}")
                break
            instance, pin = origin[1], origin[2]
            if not instance.master.startswith("SDF"):
                raise Unusable(f"net {net} is driven by {instance.master} {instance.name}")
            if instance.name in visited:
                raise Unusable(f"{instance.name} is reached twice")
            visited.add(instance.name)
            stages.append(instance)
            if pin == "QN":
                inversions += 1
            net = instance.pins.get("SI", "")
            if not net:
                raise Unusable(f"SI of {instance.name} is not connected")
        stages.reverse()
        clocks = sorted({self.clock_of(stage) for stage in stages})
        if clocks != [CHAIN_CLOCKS[chain]] and stages:
            raise Unusable(f"stages are clocked from {', '.join(clocks)}")
        return stages, inversions % 2

    def srams(self):
        return sorted((instance for instance in self.instances if instance.master.startswith("fakeram")),
                      key=lambda instance: instance.name)


# CELL MODELS
# The kit models flops and latches as UDP tables, whose outputs change in the active region. In a
# zero-delay run a flop behind a clock gate or a clock buffer then samples its neighbour's new value,
# so every sequential cell is modelled here with non-blocking assignments instead. The cell must
# still exist in the kit under its RVT name.
SEQUENTIAL_FAMILY = re.compile(r"^(S?DFF?[HL]Q?N?|DHL|DLL|ICG|DFFASRHQN)x\w+$")


def flop_model(name, scan, edge, inverted):
    output = "QN" if inverted else "Q"
    data = "(SE ? SI : D)" if scan else "D"
    value = f"~{data}" if inverted else data
    inputs = "D, SE, SI, CLK" if scan else "D, CLK"
    return (f"module {name} ({output}, {inputs});\n"
            f"  output reg {output};\n"
            f"  input {inputs};\n"
            f"  always @({edge} CLK) {output} <= {value};\n"
            f"endmodule\n")


def sequential_model(name):
    base = VT_SUFFIX.sub("", name)
    if base.startswith("ICG"):
        return (f"module {name} (GCLK, ENA, SE, CLK);\n"
                f"  output GCLK;\n"
                f"  input ENA, SE, CLK;\n"
                f"  reg enable;\n"
                f"  always @* if (!CLK) enable = ENA | SE;\n"
                f"  assign GCLK = CLK & enable;\n"
                f"endmodule\n")
    if base.startswith("DHL") or base.startswith("DLL"):
        level = "CLK" if base.startswith("DHL") else "!CLK"
        return (f"module {name} (Q, D, CLK);\n"
                f"  output reg Q;\n"
                f"  input D, CLK;\n"
                f"  always @* if ({level}) Q = D;\n"
                f"endmodule\n")
    if base.startswith("DFFASRHQN"):
        return (f"module {name} (QN, D, RESETN, SETN, CLK);\n"
                f"  output reg QN;\n"
                f"  input D, RESETN, SETN, CLK;\n"
                f"  always @(posedge CLK or negedge RESETN or negedge SETN)\n"
                f"    if (!RESETN) QN <= 1'b1;\n"
                f"    else if (!SETN) QN <= 1'b0;\n"
                f"    else QN <= ~D;\n"
                f"endmodule\n")
    match = re.match(r"^(S?)DFF?([HL])(Q?)(N?)x", base)
    scan = match.group(1) == "S"
    edge = "posedge" if match.group(2) == "H" else "negedge"
    inverted = match.group(4) == "N" or scan
    return flop_model(name, scan, edge, inverted)


def write_models(design, flow_home, folder):
    kit = os.path.join(flow_home, KIT_CELLS)
    masters = sorted({instance.master for instance in design.instances})
    flavors = sorted({VT_SUFFIX.search(master).group(1) for master in masters if VT_SUFFIX.search(master)})
    files = []
    defined = set()
    for flavor in flavors:
        for name in KIT_COMBINATIONAL:
            source = os.path.join(kit, name)
            if not os.path.isfile(source):
                raise Unusable(f"no kit model {source}")
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", open(source).read())
            target = os.path.join(folder, name.replace("_RVT_", f"_{flavor}VT_"))
            with open(target, "w") as handle:
                handle.write(text)
            files.append(target)
            defined.update(re.findall(r"^\s*module\s+(\w+)", text, re.M))

    sequential_text = open(os.path.join(kit, KIT_SEQUENTIAL)).read()
    kit_sequential = {name for name in re.findall(r"^\s*module\s+(\w+)", sequential_text, re.M)}
    generated = ["`timescale 1ns/1ps\n"]
    for master in masters:
        if master in defined or master.startswith("fakeram"):
            continue
        kit_name = VT_SUFFIX.sub("_ASAP7_75t_R", master)
        if kit_name in kit_sequential:
            if not SEQUENTIAL_FAMILY.match(VT_SUFFIX.sub("", master)):
                raise Unusable(f"no zero-delay model for the sequential cell {master}")
            generated.append(sequential_model(master))
            continue
        pins = design.lef.get(master)
        if pins is None:
            raise Unusable(f"{master} has neither a model nor a LEF macro")
        signals = [pin for pin, data in pins.items() if data["use"] not in ("POWER", "GROUND")]
        if signals:
            raise Unusable(f"{master} has no model but signal pins {', '.join(signals)}")
        generated.append(f"module {master};\nendmodule\n")
    target = os.path.join(folder, "scan_cells.v")
    with open(target, "w") as handle:
        handle.write("\n".join(generated))
    files.append(target)
    return files


# PREPARE
def prepare(arguments):
    folder = arguments.out
    os.makedirs(folder, exist_ok=True)
    design = Design(arguments.netlist, arguments.flow_home)

    scan_flops = [instance for instance in design.instances if instance.master.startswith("SDF")]
    if not scan_flops:
        raise Unusable("the netlist holds no scan flop")
    srams = design.srams()
    if not srams:
        raise Unusable("the netlist holds no SRAM macro")
    for chain in range(CHAINS):
        if f"scan_out[{chain}]" not in design.ports or f"scan_in[{chain}]" not in design.ports:
            raise Unusable(f"the netlist has no scan_in[{chain}] or scan_out[{chain}] port")

    lengths = []
    parities = []
    chained = set()
    for chain in range(CHAINS):
        try:
            stages, parity = design.trace_chain(chain)
        except Unusable as problem:
            print(f"trace chain {chain}: {problem}")
            stages, parity = [], 0
        lengths.append(len(stages))
        parities.append(parity)
        for stage in stages:
            if stage.name in chained:
                print(f"trace chain {chain}: {stage.name} is on two chains")
            chained.add(stage.name)
    if not any(lengths):
        raise Unusable("no chain could be traced from scan_out to scan_in")
    unchained = [instance.name for instance in scan_flops if instance.name not in chained]
    for name in unchained[:8]:
        print(f"trace: {name} is on no chain")
    print(f"trace: {len(scan_flops)} scan flops, {len(chained)} on chains, {len(srams)} SRAM macros")

    models = write_models(design, arguments.flow_home, folder)
    with open(os.path.join(folder, "cells.f"), "w") as handle:
        handle.write("\n".join(models) + "\n")

    with open(os.path.join(folder, "scan_probes.svh"), "w") as handle:
        handle.write(f"localparam int SRAMS = {len(srams)};\n")
        handle.write("logic [SRAMS-1:0] sram_enable;\n")
        handle.write("string sram_name [SRAMS];\n")
        for index, sram in enumerate(srams):
            handle.write(f"assign sram_enable[{index}] = dut.{sram.name} .ce_in;\n")
            handle.write(f"initial sram_name[{index}] = \"{sram.name.lstrip(chr(92))}\";\n")

    clk_longest = max(lengths[:8] + [1])
    reg_clk_longest = max(lengths[8:] + [1])
    plusargs = [f"+length_{chain}={lengths[chain]} +parity_{chain}={parities[chain]}" for chain in range(CHAINS)]
    plusargs.append(f"+cycles_clk={clk_longest + SHIFT_MARGIN} +cycles_reg_clk={reg_clk_longest + SHIFT_MARGIN}")
    plusargs.append(f"+scan_flops={len(scan_flops)} +chained={len(chained)}")
    with open(os.path.join(folder, "plusargs.txt"), "w") as handle:
        handle.write(" ".join(plusargs) + "\n")


# BAD COPIES
def rewrite(design, changed, target):
    pieces = []
    position = 0
    for instance in sorted(changed, key=lambda instance: instance.span[0]):
        pieces.append(design.text[position:instance.span[0]])
        pieces.append(instance.text())
        position = instance.span[1]
    pieces.append(design.text[position:])
    with open(target, "w") as handle:
        handle.write("".join(pieces))


def break_netlist(arguments):
    design = Design(arguments.netlist, arguments.flow_home)
    if arguments.fault == "cut":
        stages, _ = design.trace_chain(arguments.chain)
        victim = stages[len(stages) // 2]
        victim.pins["SI"] = ""
        print(f"cut: SI of {victim.name} (chain {arguments.chain}, stage {len(stages) // 2}) left open")
        rewrite(design, [victim], arguments.out)
    elif arguments.fault == "swap":
        first, _ = design.trace_chain(arguments.chain)
        second, _ = design.trace_chain(arguments.other)
        one = first[len(first) // 2]
        two = second[len(second) // 3]
        one.pins["SI"], two.pins["SI"] = two.pins["SI"], one.pins["SI"]
        print(f"swap: SI of {one.name} (chain {arguments.chain}) and {two.name} (chain {arguments.other}) exchanged")
        rewrite(design, [one, two], arguments.out)
    elif arguments.fault == "loop":
        stages, _ = design.trace_chain(arguments.chain)
        one = stages[len(stages) // 3]
        two = stages[2 * len(stages) // 3]
        one.pins["SI"], two.pins["SI"] = two.pins["SI"], one.pins["SI"]
        print(f"loop: SI of {one.name} and {two.name} (chain {arguments.chain}) exchanged")
        rewrite(design, [one, two], arguments.out)
    elif arguments.fault == "ce":
        sram = design.srams()[arguments.sram]
        pending = [design.through_buffers(sram.pins["ce_in"])[0]]
        for _ in range(6):
            origin = pending.pop(0) if pending else None
            if origin is None or origin[0] != "cell":
                continue
            gate = origin[1]
            for pin, net in gate.pins.items():
                if pin == origin[2]:
                    continue
                source, inversions, _ = design.through_buffers(net)
                if source == ("port", "scan_enable"):
                    gate.pins[pin] = "1'b1" if inversions % 2 else "1'b0"
                    print(f"ce: pin {pin} of {gate.name} ({gate.master}) tied to {gate.pins[pin]}, "
                          f"so {sram.name.lstrip(chr(92))} no longer sees scan_enable")
                    rewrite(design, [gate], arguments.out)
                    return
                pending.append(source)
        raise Unusable(f"no scan_enable term found in the ce_in cone of {sram.name}")


# CHECK
def check(arguments):
    started = time.monotonic()
    folder = arguments.out
    shutil.rmtree(folder, ignore_errors=True)
    prepare(arguments)

    image = os.path.join(folder, "scan.vvp")
    build = subprocess.run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-I", folder, "-o", image,
                            "-c", os.path.join(folder, "cells.f"), arguments.sram_model, arguments.netlist,
                            arguments.bench], capture_output=True, text=True)
    with open(os.path.join(folder, "build.log"), "w") as handle:
        handle.write(build.stdout + build.stderr)
    if build.returncode != 0:
        print("\n".join((build.stdout + build.stderr).splitlines()[-20:]))
        raise Unusable("the testbench does not build on this netlist")

    plusargs = open(os.path.join(folder, "plusargs.txt")).read().split()
    run = subprocess.run(["vvp", "-n", image] + plusargs + [f"+seed={arguments.seed}"], capture_output=True, text=True)
    output = run.stdout + run.stderr
    with open(os.path.join(folder, "run.log"), "w") as handle:
        handle.write(output)
    verdict = None
    for line in output.splitlines():
        if re.match(r"(chain|flops|srams?) ", line):
            print(line)
        if line.startswith("SCAN "):
            verdict = line
    print(verdict or "SCAN FAIL: the simulation ended without a verdict")
    print(f"scan shift simulation of {arguments.netlist}: {time.monotonic() - started:.0f} s")
    if verdict != "SCAN PASS":
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    commands = parser.add_subparsers(dest="command", required=True)
    here = os.path.dirname(os.path.abspath(__file__))
    check_command = commands.add_parser("check")
    check_command.add_argument("netlist")
    check_command.add_argument("out")
    check_command.add_argument("--bench", default=os.path.join(here, "scan_shift_tb.sv"))
    check_command.add_argument("--sram-model", default=os.path.join(here, "../../tb/models/fakeram7_256x256.sv"))
    check_command.add_argument("--seed", type=int, default=1)
    break_command = commands.add_parser("break")
    break_command.add_argument("fault", choices=["cut", "swap", "loop", "ce"])
    break_command.add_argument("netlist")
    break_command.add_argument("out")
    break_command.add_argument("--chain", type=int, default=0)
    break_command.add_argument("--other", type=int, default=8)
    break_command.add_argument("--sram", type=int, default=0)
    arguments = parser.parse_args()
    try:
        if arguments.command == "check":
            check(arguments)
        else:
            break_netlist(arguments)
    except Unusable as problem:
        print(f"SCAN FAIL: {problem}")
        sys.exit(1)


if __name__ == "__main__":
    main()
