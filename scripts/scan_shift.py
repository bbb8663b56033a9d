#!/usr/bin/env python3
"""Scan shift simulation of the stitched netlist"""

import argparse
import glob
import os
import re
import subprocess
import sys

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog")
MACRO_MODELS = {
    "fakeram7_2048x39": os.path.join(KIT, "fakeram7_2048x39.v"),
    "fakeram7_256x32": os.path.join(KIT, "fakeram7_256x32.v"),
}
# Flip-flop outputs change this long after the clock edge, so that a zero-delay clock tree cannot race the data.
OUTPUT_DELAY_NS = "0.01"

WRITE_NETLIST = """\
read_db {odb}
set block [ord::get_db_block]
{breaking}
write_verilog {netlist}
"""

# Reconnect one flip-flop's scan input to the output two places up, which drops its predecessor from the chain
BREAK_LINK = """\
set inst [$block findInst {{{name}}}]
set source [$block findInst {{{source}}}]
set scan_input [$inst findITerm SI]
$scan_input disconnect
$scan_input connect [[$source findITerm QN] getNet]
puts "scan_shift: broke the link into [$inst getName]"
"""


def read_chains(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            if line.startswith("chain "):
                fields = line.split()
                if len(fields) != 7 or fields[6] not in ("true", "inverting"):
                    sys.exit(f"scan_shift: cannot read '{line.strip()}' in {path}")
                chains.append({"index": int(fields[1]), "clock": fields[4], "length": int(fields[5]),
                               "inverting": fields[6] == "inverting", "flops": []})
            elif chains:
                chains[-1]["flops"].append(line.strip())
            else:
                sys.exit(f"scan_shift: flip-flop listed before any chain in {path}")
    for position, chain in enumerate(chains):
        if chain["index"] != position or len(chain["flops"]) != chain["length"]:
            sys.exit(f"scan_shift: chain {position} in {path} is misnumbered or has the wrong length")
    return chains


def cell_models(masters):
    library = {}
    for path in sorted(glob.glob(os.path.join(KIT, "stdcell", "asap7sc7p5t_*_RVT_TT_*.v"))) + [os.path.join(KIT, "stdcell", "empty.v")]:
        text = open(path).read()
        for match in re.finditer(r"^(module|primitive) (\w+)\b.*?^end\1\b", text, flags=re.S | re.M):
            library.setdefault(match.group(2), match.group(0))

    # Keep the primitives, and give each threshold the regular cell's function without timing checks
    text = ["`timescale 1ns/1ps"]
    text += [body for name, body in library.items() if body.startswith("primitive")]
    missing = []
    for master in sorted(masters):
        regular = re.sub(r"_ASAP7_75t_(L|SL|R)$", "_ASAP7_75t_R", master)
        body = library.get(regular)
        if body is None:
            missing.append(master)
            continue
        body = re.sub(r"\n\s*(// Timing\b.*?)?specify.*?endspecify", "\n", body, flags=re.S)
        body = re.sub(r"\n\s*wire delayed_[^\n]*", "", body)
        body = body.replace("delayed_", "")
        if re.match(r"(S?DFF|SDF)", master):
            body = re.sub(r"\bbuf \((QN?),", rf"buf #{OUTPUT_DELAY_NS} (\1,", body)
        text.append(re.sub(rf"^module {regular}\b", f"module {master}", body, count=1))
    return "\n\n".join(text) + "\n", missing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="database after stitching")
    parser.add_argument("--chains", required=True, help="chain list written by the stitching")
    parser.add_argument("--work", required=True, help="folder for the netlist, models and logs")
    parser.add_argument("--regfile-model", default="rtl/models/fakeregfile_128x64.sv")
    parser.add_argument("--break-link", metavar="CHAIN:POSITION",
                        help="drop one flip-flop from a chain, so that the check must fail")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    chains = read_chains(args.chains)
    print(f"scan_shift: {len(chains)} chains, {sum(chain['length'] for chain in chains)} flip-flops, "
          f"longest {max(chain['length'] for chain in chains)}")
    table = os.path.join(args.work, "chains.txt")
    with open(table, "w") as handle:
        for chain in chains:
            handle.write(f"{chain['index']} {chain['length']} {int(chain['inverting'])}\n")

    # Write the netlist, with one link broken if asked
    breaking = ""
    if args.break_link:
        chain_index, position = (int(field) for field in args.break_link.split(":"))
        flops = chains[chain_index]["flops"]
        if not 2 <= position < len(flops):
            sys.exit(f"scan_shift: chain {chain_index} has no position {position} to break")
        breaking = BREAK_LINK.format(name=flops[position], source=flops[position - 2])
    netlist = os.path.join(args.work, "netlist.v")
    script = os.path.join(args.work, "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write(WRITE_NETLIST.format(odb=os.path.abspath(args.odb), breaking=breaking, netlist=netlist))
    print(f"scan_shift: writing the netlist of {args.odb}")
    log = open(os.path.join(args.work, "write_netlist.log"), "w")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script], stdout=log, stderr=subprocess.STDOUT)
    log.close()
    if result.returncode != 0 or not os.path.exists(netlist):
        sys.exit(f"scan_shift: openroad failed, see {log.name}")

    # Collect the masters and check that every listed flip-flop is in the netlist
    text = open(netlist).read()
    masters = set(re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(", text, flags=re.M)) - {"module"}
    names = set(re.findall(r"^\s*\w+\s+(\\\S+|\w+)\s*\(", text, flags=re.M))
    names = {name[1:] if name.startswith("\\") else name for name in names}
    for chain in chains:
        for flop in chain["flops"]:
            if flop.replace("\\", "") not in names:
                sys.exit(f"scan_shift: {flop} of chain {chain['index']} is not in the netlist")

    # Copy the kit's models of the cells and macros into the work folder
    models, missing = cell_models(masters - set(MACRO_MODELS) - {"fakeregfile_128x64"})
    if missing:
        sys.exit(f"scan_shift: no kit model for {', '.join(missing)}")
    model_file = os.path.join(args.work, "kit_models.v")
    with open(model_file, "w") as handle:
        handle.write(models)
        for macro, path in MACRO_MODELS.items():
            if macro in masters:
                handle.write(re.sub(r"\n\s*specify.*?endspecify", "\n", open(path).read(), flags=re.S) + "\n")
    print(f"scan_shift: models of {len(masters)} masters in {model_file}")

    # Compile and shift
    bench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tb", "scan_shift_tb.sv")
    binary = os.path.join(args.work, "scan_shift.vvp")
    print("scan_shift: compiling with Icarus")
    result = subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb", model_file,
                             args.regfile_model, netlist, bench], capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        sys.exit("scan_shift: compilation failed")
    print("scan_shift: shifting")
    sim_log = os.path.join(args.work, "scan_shift.log")
    with open(sim_log, "w") as handle:
        process = subprocess.Popen(["vvp", "-n", binary, f"+chains={table}", f"+seed={args.seed}"],
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            handle.write(line)
            if line.startswith(("scan_shift_tb", "SCAN SHIFT")):
                print(line, end="")
        process.wait()
    verdict = [line for line in open(sim_log) if line.startswith("SCAN SHIFT ")]
    if process.returncode != 0 or len(verdict) != 1 or not verdict[0].startswith("SCAN SHIFT PASS"):
        sys.exit("scan_shift: FAIL")
    print("scan_shift: PASS")


if __name__ == "__main__":
    main()
