#!/usr/bin/env python3
import argparse
import json
import os
import random
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHAINS = 16
KIT_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]
OWN_MODELS = ["tb/models/asap7_sequential.v", "tb/models/fakeram_256x64.sv", "tb/models/fakeram7_256x32.sv"]
SHIFT_INPUTS = {"scan_en": 1, "test_mode": 1, "rst_core_n": 1, "rst_cfg_n": 1}
CELL = re.compile(r"^ (\w+_ASAP7_75t_)S?L ", re.M)


def run_openroad(database, out):
    for name in ("subotica_icp.v", "chains.json"):
        if os.path.exists(os.path.join(out, name)):
            os.remove(os.path.join(out, name))
    env = dict(os.environ, DB=os.path.abspath(database), OUT=os.path.abspath(out))
    with open(os.path.join(out, "scan_netlist.log"), "w") as log:
        status = subprocess.run(["openroad", "-no_splash", "-exit", os.path.join(ROOT, "scripts", "scan_netlist.tcl")],
                                env=env, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        sys.exit(f"FAIL scan_netlist.tcl exited with {status}, see {out}/scan_netlist.log")


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def break_chain(netlist, chain):
    # middle flip-flop, SI tied low
    flops = chain["flops"]
    if not flops:
        sys.exit(f"FAIL chain {chain['chain']} has no traced flip-flop to break")
    flop = flops[len(flops) // 2]
    start = netlist.find(f" {verilog_name(flop)} (")
    if start < 0:
        sys.exit(f"FAIL {flop} not found in the netlist")
    end = netlist.index(");", start)
    statement = netlist[start:end]
    pin = re.search(r"\.SI\(([^()]*)\)", statement)
    if not pin:
        sys.exit(f"FAIL {flop} has no SI connection")
    print(f"break: chain {chain['chain']}, SI of {flop} (flip-flop {len(flops) // 2 + 1} of {len(flops)}) "
          f"taken off {pin.group(1).strip()} and tied low")
    statement = statement[:pin.start()] + ".SI(1'b0)" + statement[pin.end():]
    return netlist[:start] + statement + netlist[end:]


def top_ports(netlist):
    header = netlist[:netlist.find("\n\n")]
    ports = []
    for direction, high, name in re.findall(r"^ (input|output|inout)\s+(?:\[(\d+):0\]\s+)?(\w+);", header, re.M):
        ports.append((direction, int(high) + 1 if high else 1, name))
    if not ports:
        sys.exit("FAIL no ports found in the netlist")
    return ports


def write_testbench(path, ports, cycles):
    lines = ["// written by scripts/scan_shift.py", "`timescale 1ns / 1ps", "", "module scan_shift_tb;"]
    connections = []
    for direction, width, name in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if name in ("clk_core", "clk_cfg", "scan_in"):
            lines.append(f"  reg {vector}{name} = 0;")
        elif direction == "input":
            lines.append(f"  wire {vector}{name} = {SHIFT_INPUTS.get(name, 0)};")
        else:
            lines.append(f"  wire {vector}{name};")
        connections.append(f".{name}({name})")
    lines += [
        f"  reg [{CHAINS - 1}:0] stimulus [0:{cycles - 1}];",
        "  integer cycle;",
        "  integer file;",
        "",
        "  subotica_icp dut (" + ", ".join(connections) + ");",
        "",
        "  // scan_out is sampled 0.5 ns ahead of each rising edge",
        "  initial begin",
        '    $readmemh("stimulus.hex", stimulus);',
        '    file = $fopen("scan_out.txt", "w");',
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      scan_in = stimulus[cycle];",
        '      #2.0 $fwrite(file, "%b\\n", scan_out);',
        "      #0.5 clk_core = 1;",
        "      clk_cfg = 1;",
        "      #2.5 clk_core = 0;",
        "      clk_cfg = 0;",
        "    end",
        "    $fclose(file);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def matches(stream, stimulus, length, inverted):
    return all(stream[cycle] == str(stimulus[cycle - length] ^ inverted) for cycle in range(length, len(stream)))


def measured_length(stream, stimulus, minimum_window):
    for length in range(1, len(stream) - minimum_window + 1):
        for inverted in (0, 1):
            if matches(stream, stimulus, length, inverted):
                return length, inverted
    return None, None


def check_chain(chain, stream, stimulus, minimum_window):
    length = chain["length"]
    inverted = 1 if chain["inverted"] else 0
    problems = []
    if chain["problem"]:
        problems.append(f"trace: {chain['problem']}")
    if "," in chain["clock"]:
        problems.append(f"flip-flops on {chain['clock']}")
    if length == 0:
        problems.append("no expected length")
    else:
        window = range(length, len(stream))
        unknown = sum(1 for cycle in window if stream[cycle] not in "01")
        wrong = [cycle for cycle in window
                 if stream[cycle] in "01" and stream[cycle] != str(stimulus[cycle - length] ^ inverted)]
        if unknown:
            problems.append(f"{unknown} unknown bits")
        if wrong:
            problems.append(f"{len(wrong)} of {len(window)} bits wrong from cycle {wrong[0]}")
        if not {"0", "1"} <= {stream[cycle] for cycle in window}:
            problems.append("output does not toggle")
    found, polarity = measured_length(stream, stimulus, minimum_window)
    if found is None:
        problems.append("pattern not found at any length")
    elif (found, polarity) != (length, inverted):
        problems.append(f"pattern found after {found} cycles{', inverted' if polarity else ''}")
    return problems, found


def main():
    parser = argparse.ArgumentParser(description="gate-level scan shift simulation of every chain")
    parser.add_argument("--db", help="placed or routed database; without it the netlist already in --out is used")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--break", dest="broken", type=int, metavar="CHAIN",
                        help="tie one SI pin of this chain low in a copy of the netlist")
    parser.add_argument("--bits", type=int, default=128, help="pattern bits through the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    started = time.time()
    if args.db:
        if not os.path.exists(args.db):
            sys.exit(f"FAIL missing database {args.db}")
        run_openroad(args.db, args.out)
    with open(os.path.join(args.out, "chains.json")) as file:
        trace = json.load(file)
    with open(os.path.join(args.out, "subotica_icp.v")) as file:
        netlist = file.read()
    chains = trace["chains"]
    if [chain["chain"] for chain in chains] != list(range(CHAINS)):
        sys.exit(f"FAIL chains.json does not list chains 0 to {CHAINS - 1}")
    netlist_seconds = time.time() - started

    # simulation netlist
    # The kit ships its Verilog models for the RVT cells only, and the LVT and
    # SLVT cells share their function, so every cell is mapped to its RVT twin.
    run = os.path.join(args.out, "sim" if args.broken is None else f"break_{args.broken}")
    os.makedirs(run, exist_ok=True)
    if args.broken is not None:
        netlist = break_chain(netlist, chains[args.broken])
    scan_flops = len(re.findall(r"^ SDF\w+ ", netlist, re.M))
    netlist = CELL.sub(r" \1R ", netlist)
    with open(os.path.join(run, "subotica_icp.v"), "w") as file:
        file.write(netlist)

    # stimulus
    cycles = max(chain["length"] for chain in chains) + args.bits
    generator = random.Random(args.seed)
    stimulus = [generator.getrandbits(CHAINS) for _ in range(cycles)]
    with open(os.path.join(run, "stimulus.hex"), "w") as file:
        file.write("".join(f"{word:04x}\n" for word in stimulus))
    write_testbench(os.path.join(run, "scan_shift_tb.v"), top_ports(netlist), cycles)

    # compile and run
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")
    sources = ["scan_shift_tb.v", "subotica_icp.v"] + [os.path.join(ROOT, model) for model in OWN_MODELS]
    sources += [os.path.join(kit, model) for model in KIT_MODELS]
    compile_started = time.time()
    with open(os.path.join(run, "compile.log"), "w") as log:
        status = subprocess.run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", "scan_shift.vvp"] + sources,
                                cwd=run, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        sys.exit(f"FAIL iverilog exited with {status}, see {run}/compile.log")
    simulation_started = time.time()
    with open(os.path.join(run, "simulation.log"), "w") as log:
        status = subprocess.run(["vvp", "-n", "scan_shift.vvp"], cwd=run, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        sys.exit(f"FAIL vvp exited with {status}, see {run}/simulation.log")
    finished = time.time()

    with open(os.path.join(run, "scan_out.txt")) as file:
        samples = [line.strip().lower() for line in file if line.strip()]
    if len(samples) != cycles:
        sys.exit(f"FAIL {len(samples)} of {cycles} scan_out samples written")

    # results by chain
    failed = 0
    total = 0
    print(f"{'chain':<6}{'clock':<10}{'length':>7}  result")
    for chain in chains:
        index = chain["chain"]
        stream = "".join(sample[CHAINS - 1 - index] for sample in samples)
        bits = [(word >> index) & 1 for word in stimulus]
        problems, found = check_chain(chain, stream, bits, min(args.bits, 32))
        total += found or 0
        failed += bool(problems)
        result = "FAIL " + ", ".join(problems) if problems else "pass"
        print(f"{index:<6}{chain['clock'] or '-':<10}{chain['length']:>7}  {result}")

    if total != scan_flops:
        failed += 1
        print(f"FAIL the chains shift through {total} of {scan_flops} scan flip-flops")
    print(f"{cycles} shift cycles at 200 MHz, netlist {netlist_seconds:.0f} s, "
          f"compile {simulation_started - compile_started:.0f} s, simulation {finished - simulation_started:.0f} s")
    print("scan shift FAIL" if failed else "scan shift PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
