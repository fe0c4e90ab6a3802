#!/usr/bin/env python3
"""Scan shift simulation through every chain of a level"""

import argparse
import json
import os
import random
import re
import shutil
import subprocess
import sys
import time

PERIOD_NS = 50
SAMPLE_NS = 15
ENABLE_AT_NS = 10
ENABLE_PERIODS = 4
MARGIN = 64
COMPARED = 512
TOGGLE = 16
SEED = 20
TIMEOUT_S = 1800
WORK = "build/simscripts"
STAGES = {"place": "3_place", "final": "6_final"}


class Failure(Exception):
    pass


def run(command, log, env=None, timeout=TIMEOUT_S):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=env, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise Failure(f"{command[0]} timed out after {timeout} s, see {os.path.relpath(log)}")
    if result.returncode != 0:
        with open(log) as handle:
            print("".join(handle.readlines()[-15:]), end="")
        raise Failure(f"{command[0]} ended with status {result.returncode}, see {os.path.relpath(log)}")


def read_chains(path):
    chains = []
    blocks = {}
    flops = on_chains = None
    pattern = re.compile(r"chain (\d+) clock (\S*) length (\d+) inverted (\d) latches (\d+) segments \{(.*?)\} "
                         r"trace \{(.*?)\} first")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                chains.append({
                    "index": int(match[1]), "clock": match[2], "flops": int(match[3]), "length": int(match[3]),
                    "inverted": int(match[4]), "latches": int(match[5]), "segments": match[6].split(),
                    "trace": match[7],
                })
            elif line.startswith("block "):
                fields = line.split()
                blocks[fields[1]] = fields[2]
            elif line.startswith("flops "):
                fields = line.split()
                flops, on_chains = int(fields[1]), int(fields[3])
            else:
                raise Failure(f"unparsed line in {path}: {line.strip()}")
    if flops is None or not chains:
        raise Failure(f"{path} is incomplete")
    return chains, blocks, flops, on_chains


def planned_chains(level):
    """Chains per clock as the flow's setup asks for them, in port order"""
    with open(f"flow/{level}/setup.tcl") as handle:
        match = re.search(r"^set scan_chains \{([^}]*)\}", handle.read(), re.M)
    if not match:
        raise Failure(f"no scan_chains setting in flow/{level}/setup.tcl")
    fields = match[1].split()
    clocks = []
    for clock, count in zip(fields[0::2], fields[1::2]):
        clocks += [clock] * int(count)
    return clocks


def netlist_ports(path, module):
    ports = []
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^\s;]+)\s*;")
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith(f"module {module} "):
                inside = True
            elif inside:
                match = declaration.match(line)
                if match:
                    width = int(match[2]) - int(match[3]) + 1 if match[2] else 1
                    ports.append((match[1], match[4], width))
                elif re.match(r"^\s*(wire|sky130|hcm|assign|endmodule)", line):
                    break
    if not ports:
        raise Failure(f"no ports of module {module} in {path}")
    return ports


def write_testbench(path, level, ports, clocks, resets, chain_count, cycles, rule, timing):
    """Shift mode: scan_mode high, resets inactive, clocks at the shift period. scan_en rises while the
    clocks are stopped, the chains shift, scan_en falls after the last shift edge, and one capture edge
    follows. Monitors hold scan_en to its rule, given as the least time in ns from a change to each
    clock's next rising edge."""
    lines = ["// Scan shift testbench, written by scripts/sim_scan.py", "", "`timescale 1ns / 1ps", "",
             "module scan_tb;", ""]
    connections = []
    for direction, name, width in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input":
            if name in clocks or name in ("scan_in", "scan_en"):
                value = "1'b0" if name != "scan_in" else f"{width}'d0"
            elif name in resets:
                value = "1'b1" if resets[name] == "low" else "1'b0"
            elif name == "scan_mode":
                value = "1'b1"
            else:
                value = f"{width}'d0"
            lines.append(f"    reg  {vector}{name} = {value};")
        else:
            lines.append(f"    wire {vector}{name};")
        connections.append(f"        .{name} ({name})")
    lines += ["", f"    {level} dut (", ",\n".join(connections), "    );", ""]
    driven = [clock for clock in clocks if any(name == clock for _, name, _ in ports)]
    rises = " ".join(f"{clock} = 1'b1;" for clock in driven)
    falls = " ".join(f"{clock} = 1'b0;" for clock in driven)
    lead = timing["lead_ns"]
    capture = timing["capture_ns"]
    lines += [
        "    // Clocks stay low until the first shift edge and stop after the last one",
        "    reg running = 1'b1;",
        "",
        "    initial begin",
        f"        #{ENABLE_AT_NS + lead};",
        "        while (running) begin",
        f"            {rises}",
        f"            #{PERIOD_NS // 2};",
        f"            {falls}",
        f"            #{PERIOD_NS // 2};",
        "        end",
        "    end",
        "",
        "    // Rule of scan_en: never changed at a rising edge, and stable for four periods of mode func",
        "    // before each clock's next rising edge",
        "    realtime enable_changed = 0.0;",
        "    integer enable_changes = 0;",
        "    integer edges_checked = 0;",
        "",
        "    always @(scan_en) begin",
        "        if ($realtime > 0.0) begin",
        "            enable_changed = $realtime;",
        "            enable_changes = enable_changes + 1;",
        "        end",
        "    end",
    ]
    for clock in driven:
        least = rule[clock]
        lines += [
            "",
            f"    realtime {clock}_risen = -1.0;",
            "",
            f"    always @(posedge {clock}) begin",
            f"        if (enable_changes > 0 && enable_changed > {clock}_risen) begin",
            "            edges_checked = edges_checked + 1;",
            f"            if ($realtime - enable_changed < {least:.1f}) begin",
            f'                $display("scan_tb: FAIL scan_en changed at %0.1f ns, %0.1f ns before a rising edge of {clock}, '
            f'fewer than {ENABLE_PERIODS} {clock} periods of mode func ({least:.1f} ns)", enable_changed, '
            "$realtime - enable_changed);",
            "                $finish;",
            "            end",
            "        end",
            f"        {clock}_risen = $realtime;",
            "    end",
            "",
            "    always @(scan_en) begin",
            f"        if ($realtime > 0.0 && $realtime == {clock}_risen) begin",
            f'            $display("scan_tb: FAIL scan_en changed at %0.1f ns, at a rising edge of {clock}", $realtime);',
            "            $finish;",
            "        end",
            "    end",
        ]
    lines += [
        "",
        f"    reg [{chain_count - 1}:0] pattern [0:{cycles - 1}];",
        "    integer cycle;",
        "    integer log;",
        "",
        "    // Sample scan_out late in the low phase, then drive the next scan_in bit",
        "    initial begin",
        '        $readmemb("pattern.txt", pattern);',
        '        log = $fopen("scan_out.txt", "w");',
        f"        #{ENABLE_AT_NS};",
        "        scan_en = 1'b1;",
        f"        #{lead - SAMPLE_NS};",
        f"        for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        '            $fwrite(log, "%b\\n", scan_out);',
        "            scan_in = pattern[cycle];",
        f"            #{PERIOD_NS};",
        "        end",
        "        $fclose(log);",
        '        $display("scan_tb: %0d cycles shifted", cycle);',
        "",
        "        // Stop the clocks, leave shift and give one capture edge",
        "        running = 1'b0;",
        "        scan_en = 1'b0;",
        f"        #{capture};",
        f"        {rises}",
        f"        #{PERIOD_NS // 2};",
        f"        {falls}",
        f"        #{PERIOD_NS // 2};",
        '        $display("scan_tb: scan_en changed %0d times, %0d first edges after a change checked", '
        "enable_changes, edges_checked);",
        "        $finish;",
        "    end",
        "",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def enable_rule(level, clocks, periods, design_file):
    """Least time from a change of scan_en to each clock's next rising edge, after the rule of the
    specification (Clocks, resets and modes). The level's functional constraints must time scan_en
    with the same number of periods, or the rule no longer covers them."""
    sdc = f"constraints/{level}.func.sdc"
    with open(sdc) as handle:
        match = re.search(r"^\s*set_multicycle_path -setup (\d+) -from \[get_ports scan_en\]", handle.read(), re.M)
    if not match:
        raise Failure(f"{sdc} sets no multicycle path from scan_en")
    if int(match[1]) != ENABLE_PERIODS:
        raise Failure(f"{sdc} times scan_en over {match[1]} periods, the rule of scan_en gives {ENABLE_PERIODS}")
    rule = {}
    for clock in clocks:
        if clock not in periods:
            raise Failure(f"no period of mode func for clock {clock} in {design_file}")
        rule[clock] = ENABLE_PERIODS * periods[clock]
    return rule


def read_timing(path, rule):
    """Times of the scan_en changes: lead_ns from its rise to the first shift edge, capture_ns from its
    fall to the capture edge. Both default to the least time that the rule allows on every clock."""
    least = max(rule.values())
    timing = {"lead_ns": least, "capture_ns": least}
    if not path:
        return timing
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 2 or fields[0] not in timing or not re.fullmatch(r"\d+(\.\d+)?", fields[1]):
                raise Failure(f"unparsed line in {path}: {line.strip()}")
            timing[fields[0]] = float(fields[1])
    if timing["lead_ns"] <= SAMPLE_NS:
        raise Failure(f"{path}: lead_ns must exceed the {SAMPLE_NS} ns from a sample to its edge")
    return timing


def sparse_pattern(generator, cycles):
    """Random bits that change on about one cycle in TOGGLE. The logic behind the flops then stays
    mostly quiet, which halves the top's simulation time, and each change still shows the chain's
    delay."""
    bit = generator.choice("01")
    bits = []
    for _ in range(cycles):
        if generator.random() < 1 / TOGGLE:
            bit = "1" if bit == "0" else "0"
        bits.append(bit)
    return "".join(bits)


def judge(chain, pattern, outputs):
    """Compare one chain's output with its input delayed by the chain length"""
    length = chain["length"]
    expected = pattern
    if chain["inverted"]:
        expected = expected.translate(str.maketrans("01", "10"))
    compared = len(outputs) - length
    seen = outputs[length:]
    wrong = [cycle + length for cycle, (got, want) in enumerate(zip(seen, expected)) if got != want]
    delay = None
    for candidate in range(len(outputs) - MARGIN + 1):
        if outputs[candidate:] == expected[:len(outputs) - candidate]:
            delay = candidate
            break
    return compared, wrong, delay


def sources(level, stage, build, out):
    """Database whose chains are traced, and the netlist that is simulated by default. At placement the
    netlist is written from the database. The final netlist is the one that the flow wrote with the
    final database."""
    database = f"{build}/{STAGES[stage]}.odb"
    netlist = f"{build}/6_final.v" if stage == "final" else f"{out}/{level}.v"
    for path in (database, netlist if stage == "final" else None):
        if path and not os.path.isfile(path):
            raise Failure(f"{path} is missing")
    return database, netlist


def export(level, stage, build, out):
    """Trace the level's chains in its database, and write its netlist at placement"""
    database, netlist = sources(level, stage, build, out)
    written = os.path.abspath(netlist) if stage == "place" else ""
    action = "writing the scan netlist and tracing chains" if written else "tracing chains"
    print(f"sim-scan: {level}: {action} in {database}, log in {os.path.relpath(out)}/export.log")
    env = dict(os.environ, LEVEL=level, SCAN_DB=database, SCAN_OUT=out, SCAN_NETLIST=written)
    run(["openroad", "-no_init", "-exit", "scripts/sim_scan.tcl"], f"{out}/export.log", env=env)
    return read_chains(f"{out}/chains.txt")


def block_chains(master, stage):
    """The chains and netlist of a hardened block at the same stage, from the block's own run, which is
    traced again if it is missing or older than the block's database or netlist"""
    build = f"build/{master}"
    out = os.path.abspath(f"{WORK}/scan_{stage}/{master}")
    database, netlist = sources(master, stage, build, out)
    inputs = [database] + ([netlist] if stage == "final" else [])
    files = [f"{out}/chains.txt"] + ([netlist] if stage == "place" else [])
    newest = max(os.path.getmtime(path) for path in inputs)
    if all(os.path.isfile(path) and os.path.getmtime(path) >= newest for path in files):
        chains = read_chains(f"{out}/chains.txt")[0]
        print(f"sim-scan: {master}: reading its chains from {os.path.relpath(out)}/chains.txt")
    else:
        os.makedirs(out, exist_ok=True)
        chains = export(master, stage, build, out)[0]
    broken = [chain["index"] for chain in chains if chain["trace"] != "ok" or chain["segments"]]
    if broken:
        raise Failure(f"{master}: chains {broken} of its own trace are broken")
    return {str(chain["index"]): chain for chain in chains}, netlist


def simulate(level, stage, build, out, netlist, block_netlist, design_file, cells, export_only, timing_file):
    chains, blocks, flops, on_chains = export(level, stage, build, out)
    netlist = netlist or sources(level, stage, build, out)[1]

    # Add the blocks' chains that each chain enters
    problems = []
    netlists = []
    inside = {}
    for master in sorted(set(blocks.values())):
        inside[master], block_file = block_chains(master, stage)
        netlists.append(block_netlist or block_file)
    used = {segment for chain in chains for segment in chain["segments"]}
    for name, master in sorted(blocks.items()):
        for index in inside[master]:
            if f"{name}/{index}" not in used:
                problems.append(f"{name}/{index} is on no chain")
    for chain in chains:
        for segment in chain["segments"]:
            name, index = segment.split("/")
            if index not in inside[blocks[name]]:
                problems.append(f"chain {chain['index']} enters {segment}, which {blocks[name]} does not have")
                continue
            entered = inside[blocks[name]][index]
            chain["length"] += entered["length"]
            chain["inverted"] ^= entered["inverted"]

    # Check the traced chains against the flow's plan
    plan = planned_chains(level)
    if [chain["clock"] for chain in chains] != plan:
        problems.append(f"chains on {[chain['clock'] for chain in chains]}, the flow asks for {plan}")
    for chain in chains:
        if chain["trace"] != "ok":
            problems.append(f"chain {chain['index']}: {chain['trace']}")
    if on_chains != flops:
        problems.append(f"{flops - on_chains} of {flops} scan flops on no chain")
    for problem in problems:
        print(f"sim-scan: FAIL {level}: {problem}")
    if problems:
        raise Failure(f"{level}: the database's chains are broken")
    entered = ""
    if used:
        latches = sum(chain["latches"] for chain in chains)
        entered = f", {len(used)} chains of {len(blocks)} blocks and {latches} lockup latches"
    print(f"sim-scan: {level}: {len(chains)} chains hold all {flops} scan flops{entered}")
    if export_only:
        return

    # Pattern, testbench and simulation
    with open(design_file) as handle:
        design = json.load(handle)
    resets = {entry["port"]: entry["active"] for entry in [design["reset"]] + design.get("more_resets", [])}
    clocks = sorted({entry["port"] for entry in design["clocks"]} | {chain["clock"] for chain in chains})
    periods = {entry["port"]: entry["period_ns"] for entry in design["clocks"]}
    ports = netlist_ports(netlist, level)
    rule = enable_rule(level, [clock for clock in clocks if any(name == clock for _, name, _ in ports)], periods,
                       design_file)
    timing = read_timing(timing_file, rule)
    least = ", ".join(f"{clock} {value:.1f} ns" for clock, value in sorted(rule.items()))
    print(f"sim-scan: {level}: scan_en rises {timing['lead_ns']:.1f} ns before the first shift edge and falls "
          f"{timing['capture_ns']:.1f} ns before the capture edge; the rule asks at least {least}")
    longest = max(chain["length"] for chain in chains)
    cycles = longest + COMPARED
    generator = random.Random(SEED)
    patterns = [sparse_pattern(generator, cycles) for _ in chains]
    with open(f"{out}/pattern.txt", "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(patterns[chain][cycle] for chain in reversed(range(len(chains)))) + "\n")
    write_testbench(f"{out}/scan_tb.v", level, ports, clocks, resets, len(chains), cycles, rule, timing)

    names = " and ".join(os.path.relpath(path) for path in [netlist] + netlists)
    print(f"sim-scan: {level}: compiling {names} with Icarus, log in {os.path.relpath(out)}/compile.log")
    # Give the flops a clock-to-output delay of 1 ns and leave every other cell without delay. A clock
    # edge then reaches every flop in the same time step however deep its branch of the clock tree, and
    # no flop can sample the new output of the flop before it.
    run(["iverilog", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "scan_tb", "-o", f"{out}/scan_tb.vvp",
         f"{out}/scan_tb.v", os.path.abspath(netlist), *[os.path.abspath(path) for path in netlists], f"{out}/stubs.v",
         f"{cells}/primitives.v", f"{cells}/sky130_fd_sc_hd.v"], f"{out}/compile.log")
    print(f"sim-scan: {level}: shifting {cycles} cycles at {PERIOD_NS} ns, log in {os.path.relpath(out)}/sim.log")
    started = time.time()
    if os.path.exists(f"{out}/scan_out.txt"):
        os.remove(f"{out}/scan_out.txt")
    with open(f"{out}/sim.log", "w") as handle:
        try:
            result = subprocess.run(["vvp", "-n", "scan_tb.vvp"], cwd=out, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=TIMEOUT_S)
        except subprocess.TimeoutExpired:
            raise Failure(f"{level}: the simulation timed out after {TIMEOUT_S} s")
    if result.returncode != 0:
        raise Failure(f"{level}: vvp ended with status {result.returncode}, see {os.path.relpath(out)}/sim.log")

    # Judge the rule of scan_en before the chains, since a broken rule ends the simulation early
    with open(f"{out}/sim.log") as handle:
        log_lines = handle.read().splitlines()
    for line in log_lines:
        if line.startswith("scan_tb: FAIL "):
            raise Failure(f"{level}: {line[len('scan_tb: FAIL '):]}")
    summary = [re.fullmatch(r"scan_tb: scan_en changed (\d+) times, (\d+) first edges after a change checked", line)
               for line in log_lines]
    summary = [match for match in summary if match]
    driven = len(rule)
    if len(summary) != 1 or int(summary[0][1]) != 2 or int(summary[0][2]) != 2 * driven:
        raise Failure(f"{level}: the simulation did not report two changes of scan_en with {2 * driven} edges "
                      f"checked, see {os.path.relpath(out)}/sim.log")
    print(f"sim-scan: {level}: scan_en changed twice, and the first edge of each clock after each change kept "
          f"the rule")
    with open(f"{out}/scan_out.txt") as handle:
        samples = [line.strip() for line in handle if line.strip()]
    if len(samples) != cycles or any(len(sample) != len(chains) for sample in samples):
        raise Failure(f"{level}: {os.path.relpath(out)}/scan_out.txt holds {len(samples)} of {cycles} samples")
    print(f"sim-scan: {level}: simulated in {time.time() - started:.0f} s")

    # Judge each chain
    failed = 0
    rows = []
    for chain in chains:
        column = len(chains) - 1 - chain["index"]
        outputs = "".join(sample[column] for sample in samples).lower()
        compared, wrong, delay = judge(chain, patterns[chain["index"]], outputs)
        state = "pass" if not wrong else "FAIL"
        failed += bool(wrong)
        detail = f"{compared} bits compared"
        if wrong:
            found = f"delay {delay}" if delay is not None else "no delay"
            detail += f", {len(wrong)} differ, first at cycle {wrong[0]}, the output matches {found}"
        parts = ""
        if chain["segments"]:
            parts = (f" ({chain['flops']} at the top, {' '.join(chain['segments'])},"
                     f" {chain['latches']} latches)")
        line = f"chain {chain['index']} on {chain['clock']}: {chain['length']} flops{parts}, {state}, {detail}"
        print(f"sim-scan: {level}: {line}")
        rows.append(line)
    with open(f"{out}/result.txt", "w") as handle:
        handle.write("\n".join(rows) + "\n")
    if failed:
        raise Failure(f"{level}: {failed} of {len(chains)} chains wrong")
    print(f"sim-scan: {level}: PASS, every chain shifts its pattern out after exactly its length")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="+")
    parser.add_argument("--stage", choices=sorted(STAGES), required=True,
                        help="place: the placed database and a netlist written from it, as far as CI builds; "
                        "final: the final database and the final netlist written with it")
    parser.add_argument("--build", help="build folder of the level, build/LEVEL by default")
    parser.add_argument("--design", default="design.json", help="design file with the clocks and resets")
    parser.add_argument("--out", help=f"output folder, {WORK}/scan_STAGE/ and the build folder's name by default")
    parser.add_argument("--netlist", help="simulate this netlist in place of the level's own")
    parser.add_argument("--block-netlist", help="simulate this netlist for the hardened blocks that chains enter")
    parser.add_argument("--export-only", action="store_true", help="trace the chains only")
    parser.add_argument("--enable-timing", help="times of the scan_en changes (lead_ns, capture_ns) in place of the "
                        "least that its rule allows")
    args = parser.parse_args()
    if args.build and len(args.levels) != 1:
        parser.error("--build names the folder of one level")
    started = time.time()

    failed = []
    cells = os.path.join(os.environ.get("PDK_ROOT", ""), "sky130A/libs.ref/sky130_fd_sc_hd/verilog")
    for level in args.levels:
        build = os.path.normpath(args.build or f"build/{level}")
        out = os.path.abspath(args.out or f"{WORK}/scan_{args.stage}/{os.path.basename(build)}")
        try:
            for tool in ("openroad", "iverilog", "vvp"):
                if not shutil.which(tool):
                    raise Failure(f"no {tool} on the path")
            for path in (args.design, f"{cells}/primitives.v", f"{cells}/sky130_fd_sc_hd.v"):
                if not os.path.isfile(path):
                    raise Failure(f"{path} is missing")
            for path in (args.netlist, args.block_netlist, args.enable_timing):
                if path and not os.path.isfile(path):
                    raise Failure(f"{path} is missing")
            os.makedirs(out, exist_ok=True)
            print(f"sim-scan: {level}: {args.stage} stage of {build}, output in {os.path.relpath(out)}")
            simulate(level, args.stage, build, out, args.netlist, args.block_netlist, args.design, cells,
                     args.export_only, args.enable_timing)
        except (Failure, OSError) as error:
            print(f"sim-scan: FAIL {error}")
            failed.append(level)
    elapsed = time.time() - started
    if failed:
        print(f"sim-scan: FAIL at {' '.join(failed)} after {elapsed:.0f} s")
        sys.exit(1)
    if args.export_only:
        print(f"sim-scan: chains traced at {' '.join(args.levels)}, nothing simulated")
    else:
        print(f"sim-scan: PASS at {' '.join(args.levels)} in {elapsed:.0f} s")


if __name__ == "__main__":
    main()
