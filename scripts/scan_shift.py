#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : flush every scan chain of the placed netlists
# ============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LEVELS = ("kmte_tile", "kmte_cluster")
THRESHOLDS = ("R", "L", "SL")
KIT_GROUPS = ("AO", "OA", "SIMPLE", "INVBUF")
SHIFT_MARGIN = 200
PATTERN_BITS = 88

# Sequential cells that the simulator cannot take from the kit, by the model
# written for one drive and threshold of each
CELL_MODELS = (
    (r"SDFHx\d", "tb/kmte_scan_sdfh.sv", "SDFHx1_ASAP7_75t_R"),
    (r"DLLx\d", "tb/kmte_scan_latch.sv", "DLLx1_ASAP7_75t_R"),
    (r"DFFASRHQNx1", "tb/kmte_scan_reset_flop.sv", "DFFASRHQNx1_ASAP7_75t_R"),
    (r"ICGx1", "tb/models/ICGx1_ASAP7_75t_R.sv", "ICGx1_ASAP7_75t_R"),
)


class ScanError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    return TOKEN.findall(text)


class Module:
    def __init__(self, name):
        self.name = name
        self.instances = {}
        self.loads = {}
        self.assign_map = {}


def read_expression(items, position):
    """Returns the bits of one connection, most significant first."""
    item = items[position]
    if item == "{":
        bits = []
        position += 1
        while items[position] != "}":
            if items[position] == ",":
                position += 1
                continue
            part, position = read_expression(items, position)
            bits.extend(part)
        return bits, position + 1
    if position + 3 < len(items) and items[position + 1] == "[" and items[position + 3] == "]":
        return [f"{item}[{items[position + 2]}]"], position + 4
    return [item], position + 1


def read_netlist(path, widths):
    """Instances of every module, with each pin bit mapped to its net."""
    items = tokens(open(path).read())
    modules = {}
    position = 0
    module = None
    while position < len(items):
        item = items[position]
        if item == "module":
            module = Module(items[position + 1])
            modules[module.name] = module
            while items[position] != ";":
                position += 1
            position += 1
            continue
        if item == "endmodule":
            module = None
            position += 1
            continue
        if item in ("input", "output", "inout", "wire"):
            if item == "output" or item == "input":
                width = 1
                if items[position + 1] == "[":
                    width = int(items[position + 2]) + 1
                    name = items[position + 6]
                else:
                    name = items[position + 1]
                widths.setdefault(module.name, {})[name] = width
            while items[position] != ";":
                position += 1
            position += 1
            continue
        if item == "assign":
            target, position = read_expression(items, position + 1)
            source, position = read_expression(items, position + 1)
            for source_bit, target_bit in zip(source, target):
                module.assign_map.setdefault(source_bit, []).append(target_bit)
            position += 1
            continue

        master = item
        name = items[position + 1]
        position += 3
        pins = {}
        while items[position] != ")":
            if items[position] == ",":
                position += 1
                continue
            pin = items[position + 1]
            position += 3
            if items[position] == ")":
                bits = []
            else:
                bits, position = read_expression(items, position)
            position += 1
            width = widths.get(master, {}).get(pin, 1)
            if len(bits) == 1 and width == 1:
                pins[pin] = bits[0]
            else:
                for index, net in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = net
        position += 2
        module.instances[name] = (master, pins)
        for pin, net in pins.items():
            module.loads.setdefault(net, []).append((name, pin))
    return modules


def net_key(name):
    """Netlist spelling of a database net name."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name.replace("\\", "")


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------

def cell_kind(master):
    if master.startswith("SDFH"):
        return "flop"
    if master.startswith("DLL"):
        return "lockup"
    if re.match(r"(BUF|HB\d)", master):
        return "buffer"
    # Placement repair can put a pair of clock inverters on a link
    if master.startswith(("INV", "CKINV")):
        return "inverter"
    if master == "kmte_tile":
        return "tile"
    return "other"


def next_links(module, net, ends):
    """Scan inputs and chain ends that a net reaches through buffers and inverters."""
    found = []
    pending = [(net, 0)]
    seen = {net}
    while pending:
        current, inversion = pending.pop()
        if current in ends:
            found.append(("end", ends[current], current, inversion))
        for target in module.assign_map.get(current, []):
            if target not in seen:
                seen.add(target)
                pending.append((target, inversion))
        for name, pin in module.loads.get(current, []):
            master, pins = module.instances[name]
            kind = cell_kind(master)
            if kind == "flop" and pin == "SI":
                found.append(("flop", name, pins.get("QN"), inversion))
            elif kind == "lockup" and pin == "D":
                found.append(("lockup", name, pins.get("Q"), inversion))
            elif kind == "tile" and pin.startswith("scan_in["):
                found.append(("tile", name, pin, inversion))
            elif kind in ("buffer", "inverter") and pin == "A":
                output = pins.get("Y")
                if output is not None and output not in seen:
                    seen.add(output)
                    pending.append((output, inversion ^ (kind == "inverter")))
    return found


def trace_chains(module, chains, port_nets, tile_chains=None):
    ends = {net_key(net): index for index, net in port_nets.items() if net != "-"}
    results = []
    on_chain = set()
    for chain in range(chains):
        result = {"chain": chain, "flops": 0, "top_flops": 0, "inverted": 0,
                  "lockups": 0, "tiles": [], "end": None, "error": None}
        net = f"scan_in[{chain}]"
        steps = 0
        while result["end"] is None and result["error"] is None:
            links = next_links(module, net, ends)
            if len(links) != 1:
                where = ", ".join(f"{kind} {name}" for kind, name, _, _ in links) or "nothing"
                result["error"] = f"net {net} after {result['flops']} flops reaches {where}"
                break
            kind, name, output, inversion = links[0]
            result["inverted"] ^= inversion
            if kind == "end":
                result["end"] = name
            elif kind == "flop":
                if name in on_chain:
                    result["error"] = f"flop {name} is on a chain twice"
                    break
                on_chain.add(name)
                result["flops"] += 1
                result["top_flops"] += 1
                result["inverted"] ^= 1
                net = output
            elif kind == "lockup":
                result["lockups"] += 1
                net = output
            elif kind == "tile":
                index = int(output[len("scan_in["):-1])
                inner = tile_chains[index]
                if inner["error"] is not None or inner["end"] is None:
                    result["error"] = f"tile chain {index} is broken"
                    break
                result["tiles"].append((name, index))
                result["flops"] += inner["flops"]
                result["inverted"] ^= inner["inverted"]
                net = module.instances[name][1].get(f"scan_out[{inner['end']}]")
            steps += 1
            if net is None or steps > 1000000:
                result["error"] = f"chain stops at {kind} {name}"
        if result["end"] is not None and result["end"] != chain:
            result["error"] = f"scan_in[{chain}] ends at scan_out[{result['end']}]"
        results.append(result)

    scan_flops = {name for name, (master, _) in module.instances.items() if cell_kind(master) == "flop"}
    return results, scan_flops - on_chain, len(scan_flops)


def check_cluster_structure(results):
    """Both chains of one tile, entered and left through a lockup latch."""
    problems = []
    used = {}
    for result in results:
        if result["error"] is not None:
            continue
        names = {name for name, _ in result["tiles"]}
        indices = sorted(index for _, index in result["tiles"])
        if len(names) != 1 or indices != [0, 1]:
            problems.append(f"chain {result['chain']} passes {result['tiles']}")
        if result["lockups"] != 2:
            problems.append(f"chain {result['chain']} has {result['lockups']} lockup latches")
        for name in names:
            used.setdefault(name, []).append(result["chain"])
    for name, chains in used.items():
        if len(chains) > 1:
            problems.append(f"{name} is on chains {chains}")
    return problems


# ----------------------------------------------------------------------------
# Simulation inputs
# ----------------------------------------------------------------------------

def read_ports(path):
    ports = {}
    for line in open(path):
        fields = line.split()
        if len(fields) == 2:
            match = re.fullmatch(r"scan_out\[(\d+)\]", fields[0])
            if match:
                ports[int(match.group(1))] = fields[1]
    return ports


def restore_scan_out(source, target, level, ports, fault=None):
    """Copies a netlist with its scan outputs back on the nets of the layout."""
    text = open(source).read()
    if fault:
        text = subprocess.run(["sed", "-f", fault], input=text, capture_output=True,
                              text=True, check=True).stdout
    header = re.search(r"module\s+" + level + r"\s*\((.*?)\);", text, re.S)
    if header is None:
        raise ScanError(f"{source}: no module {level}")
    width = max(ports) + 1
    declaration = f"{header.group(0)[:-2]},\n    scan_out);\n output [{width - 1}:0] scan_out;\n"
    assigns = "".join(f" assign scan_out[{index}] = {net_key(net)} ;\n"
                      for index, net in sorted(ports.items()) if net != "-")
    start, end = header.span()
    finish = text.index("endmodule", end)
    text = text[:start] + declaration + text[end:finish] + assigns + text[finish:]
    open(target, "w").write(text)


def write_cell_models(flow_home, folder, masters):
    """Kit models for every threshold, and own models for the sequential cells."""
    os.makedirs(folder, exist_ok=True)
    files = []
    kit_cells = set()
    stdcell = os.path.join(flow_home, "platforms/asap7/verilog/stdcell")
    for group in KIT_GROUPS:
        names = [name for name in os.listdir(stdcell) if name.startswith(f"asap7sc7p5t_{group}_RVT")]
        if len(names) != 1:
            raise ScanError(f"no kit model for the {group} cells in {stdcell}")
        text = open(os.path.join(stdcell, names[0])).read()
        # The gate models never use the kit's table primitives, which the
        # simulator cannot read and which every file defines again.
        text = re.sub(r"\bprimitive\b.*?\bendprimitive\b", "", text, flags=re.S)
        kit_cells |= set(re.findall(r"^module\s+(\w+)_ASAP7_75t_R\b", text, re.M))
        for threshold in THRESHOLDS:
            path = os.path.join(folder, f"{group}_{threshold}.v")
            open(path, "w").write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", text))
            files.append(path)

    unmodelled = []
    for master in sorted(masters):
        match = re.fullmatch(r"(\w+)_ASAP7_75t_(R|L|SL)", master)
        if match.group(1) in kit_cells:
            continue
        for pattern, template, name in CELL_MODELS:
            if re.fullmatch(pattern, match.group(1)):
                text = open(os.path.join(ROOT, template)).read()
                path = os.path.join(folder, f"{master}.sv")
                open(path, "w").write(re.sub(r"\b" + name + r"\b", master, text))
                files.append(path)
                break
        else:
            unmodelled.append(master)
    if unmodelled:
        raise ScanError("no simulation model for " + ", ".join(unmodelled))
    return files


# ----------------------------------------------------------------------------
# One level
# ----------------------------------------------------------------------------

def simulate(level, chains, results, level_flops, files, folder, threads, seed, timeout):
    objects = os.path.join(folder, f"{level}_obj")
    shutil.rmtree(objects, ignore_errors=True)
    build = ["verilator", "--binary", "--timing", "-j", str(threads),
             "--timescale", "1ns/1ps", "--x-initial", "unique", "--x-assign", "unique",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
             "--top-module", "kmte_scan_tb", "--Mdir", objects, "-o", "kmte_scan_tb",
             f"-DKMTE_SCAN_DUT={level}", f"-DKMTE_SCAN_CHAINS={chains}"] + files
    started = time.time()
    with open(os.path.join(folder, f"{level}.build.log"), "w") as log:
        try:
            status = subprocess.run(build, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise ScanError(f"{level}: simulator build did not finish in {timeout} s")
    if status != 0:
        raise ScanError(f"{level}: simulator build failed, see {log.name}")
    built = time.time() - started

    # A broken chain has no known length, so the shift then runs for as many
    # cycles as the level has scan flops, which no chain can exceed.
    if all(result["error"] is None for result in results):
        longest = max(result["flops"] for result in results)
    else:
        longest = level_flops
    cycles = longest + PATTERN_BITS + SHIFT_MARGIN
    run = [os.path.join(objects, "kmte_scan_tb"), f"+cycles={cycles}",
           "+verilator+rand+reset+2", f"+verilator+seed+{seed}"]
    for result in results:
        if result["error"] is None:
            run += [f"+length_{result['chain']}={result['flops']}",
                    f"+inverted_{result['chain']}={result['inverted']}"]
    started = time.time()
    try:
        finished = subprocess.run(run, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise ScanError(f"{level}: simulation did not finish in {timeout} s")
    output = finished.stdout + finished.stderr
    open(os.path.join(folder, f"{level}.sim.log"), "w").write(output)
    for line in output.splitlines():
        if line.startswith("chain ") or "SCAN" in line:
            print(f"  {line.strip()}")
    passed = finished.returncode == 0 and re.search(r"^SCAN PASS", output, re.M) is not None
    print(f"  build {built:.0f} s, shift of {cycles} cycles {time.time() - started:.0f} s")
    return passed


def main():
    parser = argparse.ArgumentParser(description="Scan shift flush of the placed netlists")
    parser.add_argument("--build", required=True, help="folder with LEVEL.v and LEVEL.ports")
    parser.add_argument("--levels", nargs="+", default=list(LEVELS), choices=LEVELS)
    parser.add_argument("--fault", help="sed script applied to the tile netlist")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    folder = os.path.join(args.build, "sim")
    os.makedirs(folder, exist_ok=True)
    failed = False
    try:
        # Netlists with their scan outputs
        netlists = {}
        masters = set()
        needed = ["kmte_tile"] if args.levels == ["kmte_tile"] else list(LEVELS)
        for level in needed:
            source = os.path.join(args.build, f"{level}.v")
            port_file = os.path.join(args.build, f"{level}.ports")
            for path in (source, port_file):
                if not os.path.isfile(path):
                    raise ScanError(f"missing {path}")
            ports = read_ports(port_file)
            if not ports:
                raise ScanError(f"{port_file} names no scan_out port")
            netlists[level] = (os.path.join(folder, f"{level}.v"), len(ports))
            restore_scan_out(source, netlists[level][0], level, ports,
                             args.fault if level == "kmte_tile" else None)
            masters |= set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", open(source).read(), re.M))

        cells = write_cell_models(args.flow_home, os.path.join(folder, "cells"), masters)
        macros = sorted(os.path.join(ROOT, "tb/models", name) for name in os.listdir(os.path.join(ROOT, "tb/models"))
                        if name.startswith("fake"))

        # Chains as the netlists connect them
        widths = {}
        modules = {}
        for level in needed:
            modules.update(read_netlist(netlists[level][0], widths))
        for level in needed:
            if level not in modules:
                raise ScanError(f"{netlists[level][0]} holds no module {level}")
        ports = {level: read_ports(os.path.join(args.build, f"{level}.ports")) for level in needed}
        tile_chains, tile_loose, tile_flops = trace_chains(modules["kmte_tile"], netlists["kmte_tile"][1],
                                                           ports["kmte_tile"])

        for level in args.levels:
            chains = netlists[level][1]
            if level == "kmte_tile":
                results, loose, level_flops = tile_chains, tile_loose, tile_flops
                problems = []
            else:
                results, loose, level_flops = trace_chains(modules[level], chains, ports[level], tile_chains)
                tiles = sum(master == "kmte_tile" for master, _ in modules[level].instances.values())
                level_flops += tiles * tile_flops
                problems = check_cluster_structure(results)
            print(f"{level}: {chains} chains, {level_flops} scan flops")
            for result in results:
                tiles = " ".join(f"{name}/{index}" for name, index in result["tiles"])
                detail = result["error"] or (f"{result['top_flops']} own flops, {result['lockups']} lockups"
                                             + (f", through {tiles}" if tiles else ""))
                print(f"  chain {result['chain']}  {result['flops']} flops  "
                      f"{'inverting' if result['inverted'] else 'not inverting'}  {detail}")
            if loose:
                problems.append(f"{len(loose)} scan flops reached from no scan_in, such as {sorted(loose)[0]}")
            problems += [f"chain {result['chain']}: {result['error']}" for result in results if result["error"]]
            for problem in problems:
                print(f"  ERROR {problem}")

            files = cells + macros + [netlists["kmte_tile"][0]]
            if level == "kmte_cluster":
                files.append(netlists[level][0])
            files.append(os.path.join(ROOT, "tb/kmte_scan_tb.sv"))
            passed = simulate(level, chains, results, level_flops, files, folder, args.threads, args.seed,
                              args.timeout)
            verdict = passed and not problems
            failed |= not verdict
            print(f"{level}: {'PASS' if verdict else 'FAIL'}")
    except (ScanError, OSError, subprocess.CalledProcessError) as error:
        print(f"ERROR {error}")
        failed = True

    print("SCAN SHIFT FAIL" if failed else "SCAN SHIFT PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
