#!/usr/bin/env python3
"""Write the design part of the parallel-load pattern bench for one product."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_$]*)\s*;")
MACRO = re.compile(r"^RM_IHPSG13_(1P|2P)_(\d+)x(\d+)_")


def fail(message):
    sys.exit(f"parallel_bench.py: {message}")


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def reference(path):
    """Hierarchical reference below dut for an instance path written with '/'."""
    return ".".join(["dut"] + [reference_part(part) for part in path.split("/")])


# Netlists

def read_netlists(paths):
    """Ports and instances of each module, with the net on each instance's Q pin."""
    modules = {}
    for path in paths:
        current = None
        statement = None
        for line in read_lines(path):
            if statement is not None:
                statement.append(line)
                if line.rstrip().endswith(";"):
                    finish_instance(current, statement)
                    statement = None
                continue
            match = MODULE.match(line)
            if match:
                current = {"ports": [], "instances": []}
                modules[match.group(1)] = current
                continue
            if current is None:
                continue
            match = PORT.match(line)
            if match:
                width = 1 if match.group(2) is None else abs(int(match.group(2)) - int(match.group(3))) + 1
                current["ports"].append((match.group(1), match.group(4), width))
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                statement = [line]
                if line.rstrip().endswith(";"):
                    finish_instance(current, statement)
                    statement = None
    if not modules:
        fail("no module in the netlists")
    return modules


def finish_instance(module, lines):
    text = " ".join(lines)
    match = INSTANCE.match(text)
    output = re.search(r"\.Q\s*\(\s*(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\s*\d+\s*\])?)\s*\)", text)
    net = None
    if output:
        net = output.group(1)
        if not net.startswith("\\"):
            net = re.sub(r"\s+", "", net)
    module["instances"].append((match.group(1), unescape(match.group(2)), net))


def flatten(modules, top):
    """Every leaf instance of the top as (path, cell, reference to its Q net)."""
    leaves = []

    def walk(module, prefix, scope):
        for cell, name, net in modules[module]["instances"]:
            path = prefix + name
            if cell in modules:
                walk(cell, path + "/", scope + [name])
            else:
                observed = None
                if net is not None:
                    observed = ".".join(["dut"] + [reference_part(part) for part in scope] + [net])
                leaves.append((path, cell, observed))

    walk(top, "", [])
    return leaves


def reference_part(part):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", part):
        return part
    return "\\" + part + " "


# Kit models and Liberty

def read_cell_models(paths):
    """Per cell module, the wires and regs that the bench reaches into."""
    models = {}
    for path in paths:
        current = None
        for line in read_lines(path):
            match = MODULE.match(line)
            if match:
                current = set()
                models[match.group(1)] = current
                continue
            if current is None:
                continue
            if re.match(r"^\s*endmodule", line):
                current = None
                continue
            declaration = re.match(r"^\s*(wire|reg)\s+(.*);", line)
            if declaration:
                for name in declaration.group(2).split(","):
                    current.add(name.strip())
    return models


def read_sequential_cells(paths):
    """Cell names of the Liberty files that hold an ff, a latch or a clock gate, and every
    cell's pins."""
    kinds = {}
    pins = {}
    for path in paths:
        cell = None
        for line in read_lines(path):
            match = re.match(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                pins[cell] = set()
                continue
            match = re.match(r"^\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
            if match and cell is not None:
                pins[cell].add(match.group(1))
            if cell is None or cell in kinds:
                continue
            if re.match(r"^\s*ff\s*\(", line):
                kinds[cell] = "ff"
            elif re.match(r"^\s*latch\s*\(", line):
                kinds[cell] = "latch"
            elif re.match(r"^\s*clock_gating_integrated_cell\b", line):
                kinds[cell] = "clock_gate"
    if not kinds:
        fail("no sequential cell in the Liberty files")
    return kinds, pins


# Chain file and tester model

def read_chains(path):
    chains = []
    current = None
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "chain":
            if len(fields) != 5:
                fail(f"{path}:{number}: chain line needs INDEX SCAN_IN SCAN_OUT FLOPS")
            current = {"index": int(fields[1]), "scan_in": fields[2], "scan_out": fields[3],
                       "length": int(fields[4]), "flops": []}
            chains.append(current)
        elif fields[0] in ("flop", "lockup"):
            if current is None:
                fail(f"{path}:{number}: cell before the first chain line")
            if fields[0] == "flop":
                current["flops"].append(fields[1].replace("\\", ""))
        elif fields[0] == "end":
            current = None
        else:
            fail(f"{path}:{number}: unknown record {fields[0]}")
    if not chains:
        fail(f"{path} holds no chain")
    for position, chain in enumerate(chains):
        if chain["index"] != position:
            fail(f"{path}: chain {chain['index']} is listed in place {position}")
        if len(chain["flops"]) != chain["length"]:
            fail(f"{path}: chain {position} lists {len(chain['flops'])} flops, its header {chain['length']}")
    return chains


def read_tester(path):
    tester = {"constant": [], "clock": [], "scan_enable": [], "reset": [], "scan_in": [], "scan_out": [],
              "xinput": []}
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        key = fields[0]
        if key in ("product", "top", "shift_period_ns", "capture_period_ns"):
            if len(fields) != 2:
                fail(f"{path}:{number}: {key} takes one value")
            tester[key] = fields[1]
        elif key in ("constant", "scan_enable", "reset"):
            if len(fields) != 3 or fields[2] not in ("0", "1"):
                fail(f"{path}:{number}: {key} takes a port and 0 or 1")
            tester[key].append((fields[1], fields[2]))
        elif key in ("clock", "scan_in", "scan_out"):
            if len(fields) != 2:
                fail(f"{path}:{number}: {key} takes one port")
            tester[key].append(fields[1])
        elif key == "xinput":
            tester[key].extend(fields[1:])
        elif key == "group":
            pass
        else:
            fail(f"{path}:{number}: unknown record {key}")
    for key in ("product", "top", "shift_period_ns", "capture_period_ns"):
        if key not in tester:
            fail(f"{path} gives no {key}")
    for key in ("clock", "scan_enable", "scan_in", "scan_out"):
        if len(tester[key]) != 1:
            fail(f"{path} must give exactly one {key}")
    return tester


# Bench text

def sv_string_list(values):
    return "'{" + ", ".join(f'"{value}"' for value in values) + "}"


def sv_int_list(values):
    return "'{" + ", ".join(str(value) for value in values) + "}"


def write_bench(args):
    modules = read_netlists(args.netlist)
    tester = read_tester(args.tester)
    top = tester["top"]
    if top not in modules:
        fail(f"the tester model names top {top}, which no netlist holds")
    chains = read_chains(args.chains)
    kinds, pins = read_sequential_cells(args.liberty)
    models = read_cell_models(args.cell_models)
    leaves = flatten(modules, top)
    cells = {path: cell for path, cell, _ in leaves}
    outputs = {path: observed for path, _, observed in leaves}

    # Scan flops
    scan_paths = []
    for chain in chains:
        for flop in chain["flops"]:
            cell = cells.get(flop)
            if cell is None:
                fail(f"chain {chain['index']} names {flop}, which the netlists do not hold")
            if kinds.get(cell) != "ff":
                fail(f"chain {chain['index']} names {flop}, a {cell}, which is no flip-flop")
            if "int_fwire_d" not in models.get(cell, ()):
                fail(f"the cell model of {cell} has no int_fwire_d to load {flop} through")
            if not {"D", "SCD", "SCE"} <= set(pins.get(cell, ())):
                fail(f"{cell} has no D, SCD and SCE pins to rebuild its scan mux from")
            if outputs[flop] is None:
                fail(f"{flop} has no net on its Q pin")
            scan_paths.append(flop)
    if len(set(scan_paths)) != len(scan_paths):
        fail("a flop stands in the chain file twice")
    scan_set = set(scan_paths)

    # Flops that no chain loads
    other_flops = []
    for path, cell, _ in leaves:
        if kinds.get(cell) == "ff" and path not in scan_set:
            if "notifier" not in models.get(cell, ()):
                fail(f"the cell model of {cell} has no notifier to clear {path} with")
            other_flops.append(path)

    # Macros
    macros = []
    for path, cell, _ in leaves:
        if cell.startswith("RM_"):
            match = MACRO.match(cell)
            if not match:
                fail(f"{path}: macro {cell} has no ports and size in its name")
            macros.append((path, match.group(1), int(match.group(2))))

    # Ports
    ports = modules[top]["ports"]
    widths = {name: width for _, name, width in ports}
    directions = {name: direction for direction, name, _ in ports}
    seen = {}
    for key in ("constant", "scan_enable", "reset"):
        for name, _ in tester[key]:
            seen.setdefault(name, []).append(key)
    for key in ("clock", "scan_in", "xinput"):
        for name in tester[key]:
            seen.setdefault(name, []).append(key)
    for name in tester["scan_out"]:
        if directions.get(name) != "output":
            fail(f"scan_out port {name} is no output of {top}")
    for name, keys in seen.items():
        if name not in widths:
            fail(f"the tester model names port {name}, which {top} does not have")
        if directions[name] != "input":
            fail(f"the tester model drives {name}, an {directions[name]} of {top}")
        if len(keys) > 1:
            fail(f"port {name} stands in the tester model as {' and '.join(keys)}")
    for _, name, _ in ports:
        if directions[name] == "input" and name not in seen:
            fail(f"input {name} of {top} is in no class of the tester model")
    scan_in_port = tester["scan_in"][0]
    scan_out_port = tester["scan_out"][0]
    if widths[scan_in_port] != len(chains) or widths[scan_out_port] != len(chains):
        fail(f"{len(chains)} chains against {scan_in_port}[{widths[scan_in_port]}] and "
             f"{scan_out_port}[{widths[scan_out_port]}]")
    for chain in chains:
        if chain["scan_in"] != f"{scan_in_port}[{chain['index']}]" or \
                chain["scan_out"] != f"{scan_out_port}[{chain['index']}]":
            fail(f"chain {chain['index']} runs from {chain['scan_in']} to {chain['scan_out']}")

    lengths = [chain["length"] for chain in chains]
    offsets = [sum(lengths[:index]) for index in range(len(lengths))]
    resets = tester["reset"]
    if not resets:
        fail("the tester model gives no reset port")
    out = []
    emit = out.append

    emit(f"// {tester['product']}: {top}, generated by tb/patterns/parallel_bench.py")
    emit(f"localparam string PRODUCT = \"{tester['product']}\";")
    emit(f"localparam int CHAINS = {len(chains)};")
    emit(f"localparam int FLOPS = {len(scan_paths)};")
    emit(f"localparam int LONGEST = {max(lengths)};")
    emit(f"localparam int CHAIN_LENGTH [CHAINS] = {sv_int_list(lengths)};")
    emit(f"localparam int CHAIN_OFFSET [CHAINS] = {sv_int_list(offsets)};")
    emit(f"localparam real SHIFT_PERIOD = {float(tester['shift_period_ns'])};")
    emit(f"localparam real CAPTURE_PERIOD = {float(tester['capture_period_ns'])};")
    emit(f"localparam logic SHIFT_ENABLE = 1'b{tester['scan_enable'][0][1]};")
    emit(f"localparam int RESETS = {len(resets)};")
    emit(f"localparam string RESET_NAME [RESETS] = {sv_string_list([name for name, _ in resets])};")
    active = ", ".join(f"1'b{value}" for _, value in resets)
    emit(f"localparam logic RESET_ACTIVE [RESETS] = '{{{active}}};")
    emit("")
    emit("logic clk = 1'b0;")
    emit("logic scan_en = SHIFT_ENABLE;")
    emit("logic [CHAINS-1:0] scan_in = 'x;")
    emit("wire [CHAINS-1:0] scan_out;")
    emit("logic reset_drive [RESETS];")
    emit("logic load_bits [FLOPS];")
    emit("logic captured [FLOPS];")
    emit("string flop_name [FLOPS];")
    emit("")

    # Device under test
    connections = []
    for _, name, width in ports:
        if directions[name] != "input":
            if name == scan_out_port:
                connections.append(f".{name}(scan_out)")
            continue
        key = seen[name][0]
        if key == "constant":
            value = dict(tester["constant"])[name]
            connections.append(f".{name}({width}'d{value})")
        elif key == "clock":
            connections.append(f".{name}(clk)")
        elif key == "scan_enable":
            connections.append(f".{name}(scan_en)")
        elif key == "reset":
            index = [reset for reset, _ in resets].index(name)
            connections.append(f".{name}(reset_drive[{index}])")
        elif key == "scan_in":
            connections.append(f".{name}(scan_in)")
        else:
            connections.append(f".{name}({width}'bx)")
    emit(f"{top} dut (")
    emit(",\n".join("    " + connection for connection in connections))
    emit(");")
    emit("")

    # Access tasks
    emit("task automatic name_flops();")
    for index, path in enumerate(scan_paths):
        emit(f"    flop_name[{index}] = \"{path}\";")
    emit("endtask")
    emit("")
    emit("// Each scan flop's data wire stays forced for the whole run, to the load bit while loading")
    emit("// and to its own scan mux otherwise. A force and release per load made the simulator")
    emit("// slow down and grow to 8 GB after some 150 patterns.")
    emit("bit loading = 0;")
    emit("initial begin")
    for index, path in enumerate(scan_paths):
        cell = reference(path)
        emit(f"    force {cell}.int_fwire_d = loading ? load_bits[{index}] : ({cell}.SCE ? {cell}.SCD : {cell}.D);")
    emit("end")
    emit("")
    emit("task automatic force_loads();")
    emit("    loading = 1;")
    emit("endtask")
    emit("")
    emit("task automatic release_loads();")
    emit("    loading = 0;")
    emit("endtask")
    emit("")
    emit("task automatic sample_flops();")
    for index, path in enumerate(scan_paths):
        emit(f"    captured[{index}] = {outputs[path]};")
    emit("endtask")
    emit("")

    # Unknown state at the start of a pattern
    emit("// A change of a cell's timing notifier sets its state unknown, except where its reset holds it.")
    emit("task automatic forget_state(input logic phase);")
    for path in other_flops:
        emit(f"    {reference(path)}.notifier = phase;")
    for path, ports_kind, words in macros:
        if ports_kind == "1P":
            core = f"{reference(path)}.i_SRAM_1P_behavioral_bm_bist"
            emit(f"    for (int word = 0; word < {words}; word++) {core}.memory[word] = 'x;")
            emit(f"    {core}.dr_r = 'x;")
        else:
            core = f"{reference(path)}.i_SRAM_2P_behavioral_bm_bist"
            emit(f"    for (int word = 0; word < {words}; word++) {core}.mem_arr[word] = 'x;")
            emit(f"    {core}.dr_a_r = 'x;")
            emit(f"    {core}.dr_b_r = 'x;")
    emit("endtask")
    emit("")
    emit(f"localparam int UNLOADED_FLOPS = {len(other_flops)};")
    emit(f"localparam int MACROS = {len(macros)};")

    try:
        with open(args.out, "w") as handle:
            handle.write("\n".join(out) + "\n")
    except OSError as error:
        fail(f"cannot write {args.out}: {error}")
    print(f"{args.out}: {len(scan_paths)} scan flops in {len(chains)} chains, "
          f"{len(other_flops)} other flops, {len(macros)} macros")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--tester", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--cell-models", action="append", required=True)
    parser.add_argument("--out", required=True)
    write_bench(parser.parse_args())


if __name__ == "__main__":
    main()
