import argparse
import json
import os
import random
import re
import subprocess
import sys
import time

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")
CELL_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
LEFS = [
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x64.lef",
]
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SRAM_MODEL = ["tb/l3d_fault_pkg.sv", "tb/fakeram_256x64.sv"]
SHIFT_MARGIN = 64
CHAIN_LIMIT = 1500


# TRACE, INSIDE OPENROAD
def bus_index(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def cell_kind(inst):
    master = inst.getMaster()
    name = master.getName()
    if name.startswith("SDFH"):
        return "flop"
    if master.isBlock():
        return "block"
    if name.startswith(("BUF", "HB")):
        return "buffer"
    if name.startswith(("INV", "CKINV")):
        return "inverter"
    return "other"


def single_output(inst):
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    return outputs[0].getNet() if len(outputs) == 1 else None


def enable_nets(block):
    """Nets that carry scan_en unchanged: the port's net and those behind buffers from it."""
    bterm = block.findBTerm("scan_en")
    nets = set()
    pending = [bterm.getNet()] if bterm else []
    while pending:
        current = pending.pop()
        if current is None or current.getName() in nets:
            continue
        nets.add(current.getName())
        for iterm in current.getITerms():
            if iterm.isInputSignal() and cell_kind(iterm.getInst()) == "buffer":
                pending.append(single_output(iterm.getInst()))
    return nets


def enable_gate(inst, pin, enables):
    """An AND2 whose other input is scan_en passes the chain while scan_en is high, as in shift."""
    if not inst.getMaster().getName().startswith("AND2") or pin not in ("A", "B"):
        return False
    other = inst.findITerm("B" if pin == "A" else "A").getNet()
    return other is not None and other.getName() in enables


def next_stops(net, enables=frozenset()):
    """Scan inputs, block scan inputs and ports reached from a net through buffers, inverters and
    the AND gates that pass a chain's end to scan_out while scan_en is high."""
    stops = []
    seen = set()
    pending = [(net, 0)]
    while pending:
        current, inverted = pending.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                stops.append(("port", bterm.getName(), inverted))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            kind = cell_kind(inst)
            if kind == "flop" and pin == "SI":
                stops.append(("flop", inst, inverted))
            elif kind == "block" and bus_index(pin)[0] == "scan_in":
                stops.append(("block", (inst, bus_index(pin)[1]), inverted))
            elif kind in ("buffer", "inverter"):
                pending.append((single_output(inst), inverted ^ (kind == "inverter")))
            elif enable_gate(inst, pin, enables):
                pending.append((single_output(inst), inverted))
    return [stop for stop in stops if stop[0] != "port" or bus_index(stop[1])[0] == "scan_out"]


def trace_block(block):
    ports = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        base, index = bus_index(bterm.getName())
        width = ports.setdefault(base, {"direction": bterm.getIoType(), "width": 0})
        width["width"] = max(width["width"], (index or 0) + 1)
    chains = []
    enables = enable_nets(block)
    count = ports.get("scan_in", {"width": 0})["width"]
    for chain in range(count):
        record = {"chain": chain, "flops": 0, "inverted": 0, "blocks": [], "names": [], "error": None}
        net = block.findBTerm(f"scan_in[{chain}]").getNet()
        while True:
            stops = next_stops(net, enables)
            if len(stops) != 1:
                where = record["names"][-1] if record["names"] else f"scan_in[{chain}]"
                found = ", ".join(stop[0] for stop in stops) or "nothing"
                record["error"] = f"after {where} the chain reaches {found}"
                break
            kind, target, inverted = stops[0]
            record["inverted"] ^= inverted
            if kind == "port":
                if target != f"scan_out[{chain}]":
                    record["error"] = f"ends at {target}"
                break
            if kind == "flop":
                record["flops"] += 1
                record["inverted"] ^= 1
                record["names"].append(target.getName())
                net = target.findITerm("QN").getNet()
            else:
                inst, index = target
                record["blocks"].append([inst.getMaster().getName(), index, inst.getName()])
                record["names"].append(f"{inst.getName()}/scan_in[{index}]")
                out = inst.findITerm(f"scan_out[{index}]")
                net = out.getNet() if out else None
            if net is None or record["flops"] > 100000:
                record["error"] = "dangles"
                break
        chains.append(record)
    return {"design": block.getName(), "ports": ports, "chains": chains}


def openroad_main(arguments):
    from openroad import Design, Tech
    tech = Tech()
    design = Design(tech)
    if arguments.source.endswith(".odb"):
        design.readDb(arguments.source)
    else:
        for lef in LEFS:
            design.evalTclString(f"read_lef {os.path.join(PLATFORM, 'lef', lef)}")
        design.evalTclString(f"read_verilog {arguments.source}")
        design.evalTclString(f"link_design {arguments.design}")
    block = design.getBlock()
    if block is None or block.getName() != arguments.design:
        sys.exit(f"no block {arguments.design} in {arguments.source}")
    table = trace_block(block)
    with open(arguments.table, "w") as handle:
        json.dump(table, handle, indent=1)
    if arguments.write:
        design.evalTclString(f"write_verilog {arguments.write}")


# DRIVER
class CheckFailed(Exception):
    pass


def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT)
        except FileNotFoundError:
            raise CheckFailed(f"{command[0]} not found")
        except subprocess.TimeoutExpired:
            raise CheckFailed(f"{os.path.basename(command[0])} timed out, see {log}")
    if result.returncode != 0:
        raise CheckFailed(f"{os.path.basename(command[0])} exited with {result.returncode}, see {log}")


def trace(source, design, work, netlist):
    table = os.path.join(work, f"{design}_chains.json")
    command = ["openroad", "-exit", "-no_init", "-python", os.path.abspath(__file__), "--trace",
               "--table", table, source, design]
    if netlist:
        command[-2:-2] = ["--write", netlist]
    run(command, os.path.join(work, f"{design}_trace.log"), 600)
    with open(table) as handle:
        return json.load(handle)


def module_name(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)", line)
            if match:
                return match.group(1)
    raise CheckFailed(f"no module in {path}")


def sim_copy(path, work):
    """Copy of a netlist with every cell on the RVT model of the same function."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"\b(\w+_ASAP7_75t)_(?:L|SL)\b", r"\1_R", text)
    copy = os.path.join(work, "sim_" + os.path.basename(path))
    with open(copy, "w") as handle:
        handle.write(text)
    return copy


def expected_chains(top, blocks):
    expected = []
    for record in top["chains"]:
        if record["error"]:
            raise CheckFailed(f"{top['design']} chain {record['chain']} {record['error']}")
        length = record["flops"]
        inverted = record["inverted"]
        crossings = {}
        for master, index, instance in record["blocks"]:
            if master not in blocks:
                raise CheckFailed(f"chain {record['chain']} passes {instance}, a {master}, whose netlist was not given")
            inner = blocks[master]["chains"]
            if index >= len(inner) or inner[index]["error"]:
                problem = inner[index]["error"] if index < len(inner) else "does not exist"
                raise CheckFailed(f"{master} chain {index} {problem}")
            length += inner[index]["flops"]
            inverted ^= inner[index]["inverted"]
            crossings[f"{instance}/scan_in[{index}]"] = [f"{instance}/{name}" for name in inner[index]["names"]]

        # Flops in shift order, with each block's chain in its place
        order = []
        for name in record["names"]:
            order += crossings.get(name, [name])
        first, last = (order[0], order[-1]) if order else ("none", "none")
        expected.append((record["chain"], length, inverted, first, last))
    return expected


def write_bench(work, design, ports, chains, cycles, patterns):
    with open(os.path.join(work, "patterns.txt"), "w") as handle:
        for row in patterns:
            handle.write("".join(str(row[chain]) for chain in reversed(range(chains))) + "\n")
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", "", "  logic clk;",
             f"  logic [{chains - 1}:0] pattern [0:{cycles - 1}];"]
    for name, port in sorted(ports.items()):
        if name == "clk":
            continue
        kind = "logic" if port["direction"] == "INPUT" else "wire"
        lines.append(f"  {kind} [{port['width'] - 1}:0] {name};")
    connections = ",\n".join(f"    .{name}({name})" for name in sorted(ports))
    lines += ["", f"  {design} dut (", connections, "  );", "", "  initial begin",
              '    $readmemb("patterns.txt", pattern);', "    clk = 1'b0;"]
    for name, port in sorted(ports.items()):
        if port["direction"] == "INPUT" and name not in ("clk", "scan_en", "scan_in"):
            lines.append(f"    {name} = '0;")
    lines += ["    scan_en = 1'b1;",
              f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
              "      scan_in = pattern[cycle];",
              "      #5 clk = 1'b1;",
              '      #1 $display("OUT %0d %b", cycle, scan_out);',
              "      #4 clk = 1'b0;",
              "    end",
              '    $display("SHIFT DONE");',
              "    $finish;",
              "  end", "", "endmodule", ""]
    bench = os.path.join(work, "scan_shift_tb.sv")
    with open(bench, "w") as handle:
        handle.write("\n".join(lines))
    return bench


def read_outputs(log, chains, cycles):
    outputs = {}
    done = False
    with open(log) as handle:
        for line in handle:
            match = re.match(r"OUT (\d+) ([01xzXZ]+)\s*$", line)
            if match and len(match.group(2)) == chains:
                outputs[int(match.group(1))] = match.group(2)[::-1]
            done |= line.startswith("SHIFT DONE")
    if not done or len(outputs) != cycles:
        raise CheckFailed(f"simulation output incomplete ({len(outputs)} of {cycles} cycles), see {log}")
    return [[outputs[cycle][chain] for cycle in range(cycles)] for chain in range(chains)]


def follows(observed, pattern, delay, inverted):
    return all(observed[cycle] == str(pattern[cycle - delay] ^ inverted) for cycle in range(delay, len(observed)))


def explain(observed, patterns, chains):
    """The input, shift count and polarity that a failing output follows, if any."""
    cycles = len(observed)
    for source in range(chains):
        column = [row[source] for row in patterns]
        for delay in range(0, cycles - SHIFT_MARGIN // 2):
            for inverted in (0, 1):
                if follows(observed, column, delay, inverted):
                    return f"it follows scan_in[{source}] after {delay + 1} shifts{', inverted' if inverted else ''}"
    unknown = sum(1 for value in observed if value not in "01")
    return f"it follows no input ({unknown} unknown values)"


def check(arguments):
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    started = time.time()
    for tool in ("openroad", "iverilog", "vvp"):
        if subprocess.run(["which", tool], capture_output=True).returncode != 0:
            raise CheckFailed(f"{tool} not found")
    source = os.path.abspath(arguments.source)
    if not os.path.isfile(source):
        raise CheckFailed(f"no file {source}")

    # TRACE
    written = os.path.join(work, f"{arguments.design}.v")
    top = trace(source, arguments.design, work, written)
    blocks = {}
    for path in arguments.block:
        path = os.path.abspath(path)
        if not os.path.isfile(path):
            raise CheckFailed(f"no file {path}")
        name = module_name(path)
        blocks[name] = trace(path, name, work, None)
        blocks[name]["netlist"] = path
    expected = expected_chains(top, blocks)
    chains = len(expected)
    if chains == 0:
        raise CheckFailed(f"{arguments.design} has no scan_in port")
    if arguments.chains is not None and chains != arguments.chains:
        raise CheckFailed(f"{chains} chains traced, {arguments.chains} expected")
    longest = max(entry[1] for entry in expected)
    if longest > CHAIN_LIMIT:
        raise CheckFailed(f"a chain holds {longest} flops, over {CHAIN_LIMIT}")

    # SIMULATION
    netlist = os.path.abspath(arguments.netlist) if arguments.netlist else written
    if not os.path.isfile(netlist):
        raise CheckFailed(f"no file {netlist}")
    cycles = longest + SHIFT_MARGIN
    generator = random.Random(arguments.seed)
    patterns = [[generator.randint(0, 1) for _ in range(chains)] for _ in range(cycles)]
    bench = write_bench(work, arguments.design, top["ports"], chains, cycles, patterns)
    sources = [sim_copy(netlist, work)] + [sim_copy(block["netlist"], work) for block in blocks.values()]
    sources += [os.path.join(ROOT, path) for path in SRAM_MODEL]
    models = []
    for model in CELL_MODELS:
        models += ["-l", os.path.join(PLATFORM, "verilog", "stdcell", model)]
    image = os.path.join(work, "scan_shift.vvp")
    run(["iverilog", "-g2012", "-o", image, "-s", "scan_shift_tb", bench] + sources + models,
        os.path.join(work, "compile.log"), 1800)
    log = os.path.join(work, "shift.log")
    with open(log, "w") as handle:
        try:
            result = subprocess.run(["vvp", "-n", image], stdout=handle, stderr=subprocess.STDOUT, cwd=work,
                                    timeout=3600)
        except subprocess.TimeoutExpired:
            raise CheckFailed(f"vvp timed out, see {log}")
    if result.returncode != 0:
        raise CheckFailed(f"vvp exited with {result.returncode}, see {log}")
    observed = read_outputs(log, chains, cycles)

    # VERDICT
    failures = []
    for chain, length, inverted, first, last in expected:
        column = [row[chain] for row in patterns]
        good = follows(observed[chain], column, length - 1, inverted)
        polarity = "inverted" if inverted else "true"
        print(f"chain {chain:2d}: {length:5d} flops, {polarity:8s} {'ok' if good else 'FAIL'}  first {first}  last {last}")
        if not good:
            failures.append(f"chain {chain} ({length} flops): " + explain(observed[chain], patterns, chains))
    for failure in failures:
        print(failure)
    seconds = time.time() - started
    lengths = [entry[1] for entry in expected]
    if failures:
        raise CheckFailed(f"{len(failures)} of {chains} chains of {arguments.design} do not shift as traced "
                          f"({seconds:.0f} s)")
    print(f"scan_shift: PASS {chains} chains of {arguments.design}, {min(lengths)} to {max(lengths)} flops, "
          f"{sum(lengths)} in all ({seconds:.0f} s)")


# BAD CASE
def make_crossed(arguments):
    """Cross chains 0 and 1 after their first flop: the lengths stay and the inputs swap."""
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    source = os.path.abspath(arguments.source)
    table = trace(source, arguments.design, work, None)
    first = table["chains"][0]["names"]
    second = table["chains"][1]["names"]
    with open(source) as handle:
        text = handle.read()
    nets = {}
    for name in (first[1], second[1]):
        match = re.search(rf"\b{re.escape(name)}\s*\((.*?)\);", text, re.S)
        nets[name] = re.search(r"\.SI\(([^)]*)\)", match.group(1)).group(1)
    for name, other in ((first[1], second[1]), (second[1], first[1])):
        text = re.sub(rf"(\b{re.escape(name)}\s*\(.*?\.SI\()[^)]*(\))", rf"\g<1>{nets[other]}\g<2>", text, count=1,
                      flags=re.S)
    with open(arguments.crossed, "w") as handle:
        handle.write(text)
    print(f"wrote {arguments.crossed}: {first[1]} and {second[1]} take each other's scan input")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="database (.odb) or hand-written netlist (.v)")
    parser.add_argument("design")
    parser.add_argument("--block", action="append", default=[], help="netlist of a hardened block")
    parser.add_argument("--netlist", help="simulate this netlist instead of the one written from the database")
    parser.add_argument("--chains", type=int)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "scan_shift"))
    parser.add_argument("--crossed", help="write a netlist with chains 0 and 1 crossed and stop")
    parser.add_argument("--trace", action="store_true", help=argparse.SUPPRESS)
    parser.add_argument("--table", help=argparse.SUPPRESS)
    parser.add_argument("--write", help=argparse.SUPPRESS)
    arguments = parser.parse_args()
    if arguments.trace:
        openroad_main(arguments)
        return
    try:
        if arguments.crossed:
            make_crossed(arguments)
        else:
            check(arguments)
    except CheckFailed as failure:
        print(f"scan_shift: FAIL {failure}")
        sys.exit(1)
    except Exception as failure:
        print(f"scan_shift: FAIL {type(failure).__name__}: {failure}")
        sys.exit(1)


if __name__ == "__main__":
    main()
