#!/usr/bin/env python3
"""Scan shift simulation of a placed or routed level."""

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
STDCELL = FLOW_HOME / "platforms/asap7/verilog/stdcell"
COMBINATIONAL_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}

# The kit's sequential models rest on UDPs and delayed timing-check nets, so
# the flops, latches and clock gates get plain behavioural models instead.
SEQUENTIAL_MODELS = """\
`timescale 1ns / 1ps
{flops}
{latches}
{gates}
"""
FLOP_MODEL = """\
module {name} (output reg QN, input D, input SE, input SI, input CLK);
  always @({edge} CLK) QN <= ~(SE ? SI : D);
endmodule
"""
PLAIN_FLOP_MODEL = """\
module {name} (output reg {output}, input D, input CLK);
  always @({edge} CLK) {output} <= {invert}D;
endmodule
"""
LATCH_MODEL = """\
module {name} (output reg Q, input D, input CLK);
  always @* if ({level}CLK) Q = D;
endmodule
"""
GATE_MODEL = """\
module {name} (output GCLK, input ENA, input SE, input CLK);
  reg enable_latched;
  always @* if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
"""


class Fail(Exception):
    pass


def log(message):
    print(message, flush=True)


# Netlist

class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}
        self.instances = {}
        self.alias = {}
        self.parse(path.read_text())
        self.index()

    def find(self, net):
        while net in self.alias and self.alias[net] != net:
            net = self.alias[net]
        return net

    def parse(self, text):
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        modules = re.findall(r"^\s*module\s+(\S+)", text, flags=re.M)
        if len(modules) != 1:
            raise Fail(f"{self.path} holds {len(modules)} modules, expected one")
        self.module = modules[0]
        body = text[text.index("module"):]
        body = body[body.index(";") + 1:]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement == "endmodule":
                continue
            word = statement.split(None, 1)[0]
            if word in ("input", "output", "inout"):
                match = re.match(r"(input|output|inout)\s*(?:wire\s*)?(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
                if not match:
                    raise Fail(f"cannot parse port declaration: {statement[:80]}")
                direction, _, high, low, names = match.groups()
                for name in names.split(","):
                    name = name.strip()
                    width = abs(int(high) - int(low)) + 1 if high is not None else 0
                    self.ports[name] = (direction, width, int(low) if low is not None else 0)
            elif word == "wire":
                continue
            elif word == "assign":
                match = re.match(r"assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(\S+(?:\s*\[\d+\])?)\s*$", statement + " ", re.S)
                if not match:
                    raise Fail(f"cannot parse assignment: {statement[:80]}")
                left, right = (self.net_name(part) for part in match.groups())
                self.union(left, right)
            elif word == "endmodule":
                continue
            else:
                match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
                if not match:
                    raise Fail(f"cannot parse statement: {statement[:80]}")
                cell, name, body_pins = match.groups()
                pins = {}
                for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", body_pins):
                    net = net.strip()
                    if net.startswith("{"):
                        # a bus pin of a block, most significant bit first
                        bits = [bit for bit in net.strip("{}").split(",") if bit.strip()]
                        for index, bit in enumerate(reversed(bits)):
                            pins[f"{pin}[{index}]"] = self.net_name(bit)
                    elif net:
                        pins[pin] = self.net_name(net)
                self.instances[name] = (cell, pins)

    @staticmethod
    def net_name(net):
        net = net.strip()
        return re.sub(r"\s+", "", net) if not net.startswith("\\") else net

    def union(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.alias[right] = left

    def index(self):
        self.loads = {}
        self.drivers = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                net = self.find(net)
                if pin in OUTPUT_PINS:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.output_nets = {}
        for port, (direction, width, low) in self.ports.items():
            if direction != "output":
                continue
            bits = [f"{port}[{low + bit}]" for bit in range(width)] if width else [port]
            for bit in bits:
                self.output_nets.setdefault(self.find(bit), []).append(bit)

    def pin_net(self, instance, pin):
        net = self.instances[instance][1].get(pin)
        return self.find(net) if net is not None else None


def is_scan_flop(cell):
    return cell.startswith(("SDFH", "SDFL"))


def is_latch(cell):
    return cell.startswith(("DHL", "DLL"))


def is_buffer(cell):
    return cell.startswith(("BUF", "HB"))


def is_inverter(cell):
    return cell.startswith("INV")


# Chains

def scan_loads(netlist, net, blocks):
    found = []
    seen = set()
    pending = [(net, 0)]
    while pending:
        net, parity = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for port in netlist.output_nets.get(net, []):
            match = re.fullmatch(r"scan_out\[(\d+)\]", port)
            if match:
                found.append(("out", int(match.group(1)), parity))
        for instance, pin in netlist.loads.get(net, []):
            cell = netlist.instances[instance][0]
            if is_scan_flop(cell) and pin == "SI":
                found.append(("flop", instance, parity))
            elif is_latch(cell) and pin == "D":
                found.append(("latch", instance, parity))
            elif cell in blocks:
                match = re.fullmatch(r"scan_in(?:\[(\d+)\])?", pin)
                if match:
                    found.append(("block", (instance, int(match.group(1) or 0)), parity))
            elif (is_buffer(cell) or is_inverter(cell)) and pin == "A":
                output = netlist.pin_net(instance, "Y")
                if output is not None:
                    pending.append((output, parity ^ int(is_inverter(cell))))
    return found


def block_pin_net(netlist, instance, pin):
    pins = netlist.instances[instance][1]
    if pin in pins:
        return netlist.find(pins[pin])
    raise Fail(f"block {instance} has no connection on {pin}")


def trace(netlist, blocks):
    chains = {}
    direction, width, low = netlist.ports.get("scan_in", (None, 0, 0))
    if direction != "input" or width == 0:
        raise Fail(f"{netlist.module} has no scan_in bus")
    for chain in range(low, low + width):
        net = netlist.find(f"scan_in[{chain}]")
        flops, latches, segments = [], [], []
        length, parity = 0, 0
        last = f"scan_in[{chain}]"
        while True:
            found = scan_loads(netlist, net, blocks)
            if len(found) != 1:
                names = ", ".join(str(item[1]) for item in found) or "nothing"
                raise Fail(f"chain {chain}: after {last} the scan path reaches {names}")
            kind, target, path_parity = found[0]
            parity ^= path_parity
            if kind == "out":
                chains[chain] = dict(out=target, length=length, parity=parity, flops=flops,
                                     latches=latches, segments=segments)
                break
            if kind == "flop":
                if target in flops:
                    raise Fail(f"chain {chain}: loops back to {target}")
                flops.append(target)
                length += 1
                parity ^= 1
                net = netlist.pin_net(target, "QN")
                last = target
            elif kind == "latch":
                latches.append(target)
                net = netlist.pin_net(target, "Q")
                last = target
            else:
                instance, index = target
                block = blocks[netlist.instances[instance][0]]
                inner = block["chains"].get(index)
                if inner is None:
                    raise Fail(f"chain {chain}: block {instance} has no chain from scan_in[{index}]")
                segments.append((instance, index, inner["length"]))
                length += inner["length"]
                parity ^= inner["parity"]
                net = block_pin_net(netlist, instance, f"scan_out[{inner['out']}]")
                last = f"{instance}/scan_out[{inner['out']}]"
            if net is None:
                raise Fail(f"chain {chain}: {last} drives no net")
    return chains


def synchronizer_first_stages():
    registers = {}
    for module, source in (("ofe_sync", "d"), ("ofe_reset_sync", "rst_n_async")):
        path = PROJECT / "rtl" / f"{module}.sv"
        if not path.is_file():
            raise Fail(f"missing {path}")
        match = re.search(rf"(\w+)\s*<=\s*{source}\s*;", path.read_text())
        if not match:
            raise Fail(f"no first stage register found in {path}")
        registers[module] = match.group(1)
    instances = []
    for path in sorted((PROJECT / "rtl").glob("*.sv")):
        text = path.read_text()
        for module, register in registers.items():
            for name in re.findall(rf"\b{module}\b\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\(", text):
                instances.append((name, register))
    if not instances:
        raise Fail("no synchronizer instances found in rtl/")
    return [re.compile(rf"(^|[\\/.]){name}[/.]{register}(\[|\$|$|_reg)") for name, register in instances]


# Netlist from a database

def write_netlist(database, work, name):
    if shutil.which("openroad") is None:
        raise Fail("openroad not found on PATH")
    netlist = work / (name + ".v")
    script = work / (name + "_write.tcl")
    script.write_text(f"read_db {database}\nwrite_verilog {netlist}\n")
    netlist.unlink(missing_ok=True)
    log(f"writing {netlist} from {database}")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit", str(script)],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=1200)
    (work / (name + "_write.log")).write_text(result.stdout)
    if result.returncode != 0 or not netlist.is_file():
        raise Fail(f"openroad could not write the netlist of {database}")
    return netlist


def load(path, work, name):
    path = Path(path).resolve()
    if not path.is_file():
        raise Fail(f"missing {path}")
    if path.suffix == ".odb":
        path = write_netlist(path, work, name)
    elif path.suffix != ".v":
        raise Fail(f"{path} is neither an .odb nor a .v netlist")
    log(f"reading {path}")
    return Netlist(path)


# Simulation

def rename_cells(text):
    return re.sub(r"(_ASAP7_75t_)(SL|L|R)\b", r"\1R", text)


# OpenROAD names some buffers exactly like the nets they drive, which
# Verilog forbids, so every instance gets an escaped name of its own.
def rename_instances(text):
    def escaped(match):
        name = match.group(3).lstrip("\\")
        return f"{match.group(1)}{match.group(2)} \\cell/{name} ("
    return re.sub(r"^(\s*)(\w+_ASAP7_75t_R)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", escaped, text, flags=re.M)


def cell_models(cells):
    flops, latches, gates = [], [], []
    for cell in sorted(cells):
        if cell.startswith("SDFH"):
            flops.append(FLOP_MODEL.format(name=cell, edge="posedge"))
        elif cell.startswith("SDFL"):
            flops.append(FLOP_MODEL.format(name=cell, edge="negedge"))
        elif re.match(r"DFF[HL]QN", cell):
            flops.append(PLAIN_FLOP_MODEL.format(name=cell, output="QN", invert="~",
                                                 edge="posedge" if cell[3] == "H" else "negedge"))
        elif re.match(r"DFF[HL]Q", cell):
            flops.append(PLAIN_FLOP_MODEL.format(name=cell, output="Q", invert="",
                                                 edge="posedge" if cell[3] == "H" else "negedge"))
        elif cell.startswith("DHL"):
            latches.append(LATCH_MODEL.format(name=cell, level=""))
        elif cell.startswith("DLL"):
            latches.append(LATCH_MODEL.format(name=cell, level="!"))
        elif cell.startswith("ICG"):
            gates.append(GATE_MODEL.format(name=cell))
        elif cell.startswith(("DFF", "SDF", "DLL", "DHL", "ASYNC")):
            raise Fail(f"no model for sequential cell {cell}")
    return SEQUENTIAL_MODELS.format(flops="".join(flops), latches="".join(latches), gates="".join(gates))


def testbench(netlist, chains, expected_length, cycles, seed, work):
    generator = random.Random(seed)
    width = netlist.ports["scan_in"][1]
    low = netlist.ports["scan_in"][2]
    out_width = netlist.ports["scan_out"][1]
    patterns = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(width)]

    # Expected scan_out per cycle, x before the pattern has passed the chain
    expected = [["x"] * out_width for _ in range(cycles)]
    for chain, info in chains.items():
        length = expected_length.get(chain, info["length"])
        for cycle in range(length, cycles):
            bit = patterns[chain - low][cycle - length] ^ info["parity"]
            expected[cycle][out_width - 1 - (info["out"] - netlist.ports["scan_out"][2])] = str(bit)
    with open(work / "scan_in.mem", "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(patterns[width - 1 - bit][cycle]) for bit in range(width)) + "\n")
    with open(work / "scan_out.mem", "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(expected[cycle]) + "\n")

    # Drive the clock ports with scan_clk, the scan controls high, the rest low
    scan_clock = "scan_clk" if "scan_clk" in netlist.ports else None
    declarations, connections = [], []
    for port, (direction, port_width, port_low) in netlist.ports.items():
        vector = f"[{port_low + port_width - 1}:{port_low}] " if port_width else ""
        if direction == "output":
            declarations.append(f"  wire {vector}{port};")
        elif port == "scan_in":
            declarations.append(f"  reg {vector}{port};")
        elif port in ("scan_en", "scan_mode"):
            declarations.append(f"  wire {vector}{port} = 1'b1;")
        elif port == "scan_clk" or (scan_clock is None and port in ("core_clk", "lane_clk")):
            declarations.append(f"  wire {port} = clock;")
        else:
            declarations.append(f"  wire {vector}{port} = '0;")
        connections.append(f"    .{port}({port})")
    clock_ports = [port for port in ("scan_clk", "core_clk", "lane_clk") if port in netlist.ports]
    if not clock_ports:
        raise Fail(f"{netlist.module} has no clock port to drive")
    out_low = netlist.ports["scan_out"][2]
    out_high = out_low + out_width - 1
    bench = f"""`timescale 1ns / 1ps
module scan_shift_tb;
  localparam int CYCLES = {cycles};
  reg clock = 1'b0;
{chr(10).join(declarations)}
  reg [{width - 1}:0] pattern [CYCLES];
  reg [{out_width - 1}:0] expected [CYCLES];
  integer errors [{out_high}:{out_low}];
  integer first_error [{out_high}:{out_low}];
  integer checked [{out_high}:{out_low}];
  integer total;

  {netlist.module} dut (
{("," + chr(10)).join(connections)}
  );

  always #5 clock = !clock;

  initial begin
    $readmemb("{work / 'scan_in.mem'}", pattern);
    $readmemb("{work / 'scan_out.mem'}", expected);
    for (int bit_index = {out_low}; bit_index <= {out_high}; bit_index++) begin
      errors[bit_index] = 0;
      first_error[bit_index] = -1;
      checked[bit_index] = 0;
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      if (cycle > 0) @(negedge clock);
      for (int bit_index = {out_low}; bit_index <= {out_high}; bit_index++) begin
        if (expected[cycle][bit_index - {out_low}] !== 1'bx) begin
          checked[bit_index]++;
          if (scan_out[bit_index] !== expected[cycle][bit_index - {out_low}]) begin
            if (errors[bit_index] == 0) first_error[bit_index] = cycle;
            errors[bit_index]++;
          end
        end
      end
      scan_in = pattern[cycle];
      if (cycle % 1000 == 999) $display("shifted %0d of %0d cycles", cycle + 1, CYCLES);
    end
    total = 0;
    for (int bit_index = {out_low}; bit_index <= {out_high}; bit_index++) begin
      $display("RESULT scan_out[%0d] checked %0d mismatches %0d first %0d", bit_index,
               checked[bit_index], errors[bit_index], first_error[bit_index]);
      total += errors[bit_index];
    end
    $display("SIMULATION DONE %0d", total);
    $finish;
  end
endmodule
"""
    path = work / "scan_shift_tb.sv"
    path.write_text(bench)
    return path


def simulate(netlist, blocks, chains, expected_length, seed, extra, work):
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise Fail(f"{tool} not found on PATH")
    models = [STDCELL / name for name in COMBINATIONAL_MODELS]
    for model in models:
        if not model.is_file():
            raise Fail(f"missing cell model {model}")

    # Map every cell to the kit's RVT models, which hold the same functions
    sources, cells = [], set()
    for design in [netlist] + [block["netlist"] for block in blocks.values()]:
        renamed = work / (design.module + "_sim.v")
        renamed.write_text(rename_instances(rename_cells(design.path.read_text())))
        sources.append(renamed)
        cells |= {rename_cells(cell) for cell, _ in design.instances.values()}
    sequential = work / "sequential_cells.v"
    sequential.write_text(cell_models(cells))
    macros = sorted((PROJECT / "macros").glob("*.v")) if netlist.module == "ofe_top" else []

    longest = max(info["length"] for info in chains.values())
    longest = max([longest] + list(expected_length.values()))
    cycles = longest + extra
    bench = testbench(netlist, chains, expected_length, cycles, seed, work)
    log(f"simulating {cycles} shift cycles, the longest chain plus {extra}")

    image = work / "scan_shift.vvp"
    image.unlink(missing_ok=True)
    command = ["iverilog", "-g2012", "-o", str(image), "-s", "scan_shift_tb",
               *map(str, sources), *map(str, models), str(sequential), *map(str, macros), str(bench)]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=1800)
    (work / "compile.log").write_text(result.stdout)
    if result.returncode != 0 or not image.is_file():
        log("\n".join(result.stdout.splitlines()[:20]))
        raise Fail(f"Icarus could not compile the netlist, see {work / 'compile.log'}")

    result = subprocess.run(["vvp", "-n", str(image)], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                            text=True, timeout=3600)
    (work / "sim.log").write_text(result.stdout)
    outcome = {}
    done = None
    for line in result.stdout.splitlines():
        if line.startswith("shifted"):
            log(line)
        match = re.match(r"RESULT scan_out\[(\d+)\] checked (\d+) mismatches (\d+) first (-?\d+)", line)
        if match:
            outcome[int(match.group(1))] = tuple(int(value) for value in match.groups()[1:])
        match = re.match(r"SIMULATION DONE (\d+)", line)
        if match:
            done = int(match.group(1))
    if result.returncode != 0 or done is None:
        raise Fail(f"the simulation ended without its results, see {work / 'sim.log'}")
    return outcome, cycles


# Main

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="placed or routed .odb, or the Verilog netlist written from it")
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=PATH",
                        help="hard block with its own .odb or netlist, e.g. ofe_antenna=build/.../6_final.odb")
    parser.add_argument("--expect", action="append", default=[], metavar="CHAIN=LENGTH",
                        help="expected length of a chain instead of the traced one")
    parser.add_argument("--work", default="/var/cache/garrya-ofe/h2/scan")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--extra", type=int, default=128, help="shift cycles beyond the longest chain")
    options = parser.parse_args()

    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    failures = []
    try:
        # Trace the blocks first, since the level treats them as black boxes
        blocks = {}
        for item in options.block:
            if "=" not in item:
                raise Fail(f"--block takes MODULE=PATH, not {item}")
            module, path = item.split("=", 1)
            block_netlist = load(path, work, module)
            if block_netlist.module != module:
                raise Fail(f"{path} holds {block_netlist.module}, not {module}")
            block_chains = trace(block_netlist, {})
            blocks[module] = dict(netlist=block_netlist, chains=block_chains)
            for chain, info in block_chains.items():
                log(f"block {module} chain {chain}: {info['length']} flops to scan_out[{info['out']}]")

        netlist = load(options.design, work, "design")
        chains = trace(netlist, blocks)
        expected_length = {}
        for item in options.expect:
            chain, length = item.split("=", 1)
            expected_length[int(chain)] = int(length)

        # Report every chain
        own_flops = {name for name, (cell, _) in netlist.instances.items() if is_scan_flop(cell)}
        first_stages = synchronizer_first_stages()
        log(f"{netlist.module}: {len(own_flops)} scan flops, {len(chains)} chains")
        log(f"{'chain':>5} {'out':>4} {'length':>7} {'flops':>6} {'latches':>7} {'parity':>6}  last flop")
        chained = set()
        for chain, info in sorted(chains.items()):
            chained |= set(info["flops"])
            last = info["flops"][-1] if info["flops"] else "-"
            log(f"{chain:>5} {info['out']:>4} {info['length']:>7} {len(info['flops']):>6} "
                f"{len(info['latches']):>7} {'odd' if info['parity'] else 'even':>6}  {last}")
            for instance, index, length in info["segments"]:
                log(f"{'':>5} through {instance} scan_in[{index}], {length} flops")
            if chain in expected_length and expected_length[chain] != info["length"]:
                failures.append(f"chain {chain} traced with {info['length']} flops, expected {expected_length[chain]}")
            if info["flops"] and any(pattern.search(info["flops"][-1]) for pattern in first_stages):
                failures.append(f"chain {chain} ends on the synchronizer first stage {info['flops'][-1]}")
            if info["length"] == 0:
                failures.append(f"chain {chain} holds no flop")
        unchained = sorted(own_flops - chained)
        if unchained:
            failures.append(f"{len(unchained)} scan flops on no chain, e.g. {unchained[0]}")
        outs = [info["out"] for info in chains.values()]
        if len(set(outs)) != len(outs):
            failures.append("two chains end on one scan_out")

        # Shift a pattern through every chain at once
        outcome, cycles = simulate(netlist, blocks, chains, expected_length, options.seed, options.extra, work)
        for chain, info in sorted(chains.items()):
            checked, mismatches, first = outcome.get(info["out"], (0, -1, -1))
            log(f"chain {chain}: {checked} bits checked at scan_out[{info['out']}], {mismatches} mismatches"
                + (f", first in cycle {first}" if mismatches > 0 else ""))
            if mismatches != 0:
                failures.append(f"chain {chain}: {mismatches} mismatches at scan_out[{info['out']}]")
            elif checked < options.extra:
                failures.append(f"chain {chain}: only {checked} bits checked")
    except Fail as error:
        failures.append(str(error))

    for failure in failures:
        log(f"ERROR {failure}")
    if failures:
        log(f"SCAN SHIFT FAIL: {len(failures)} problems")
        sys.exit(1)
    log(f"SCAN SHIFT PASS: {len(chains)} chains, {sum(info['length'] for info in chains.values())} flops shifted")


if __name__ == "__main__":
    main()
