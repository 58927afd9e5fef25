#!/usr/bin/env python3
import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

LONGEST = 400
EXTRA_CYCLES = 100
FLAVOURS = {"L", "SL"}
PACKAGE = Path("rtl/pcv_pkg.sv")


def fail(message):
    print(f"FAIL scan_shift: {message}")
    sys.exit(1)


def run(command, log):
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(Path(log).read_text()[-3000:])
        fail(f"{command[0]} stopped with status {result.returncode}, see {log}")


def package_size(name):
    match = re.search(rf"^\s*localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", PACKAGE.read_text(), re.M)
    if not match:
        fail(f"no {name} in {PACKAGE}")
    return int(match.group(1))


# A chain line may end in the chain's clock, which only the cluster writes.
def read_chains(path, indices):
    if not path.is_file():
        fail(f"no chain description {path}")
    chains = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] != "chain":
            if len(fields) != 4 or not all(field.isdigit() for field in fields[:2] + fields[3:]):
                fail(f"cannot read '{line}' in {path}")
            continue
        if len(fields) not in (6, 7):
            fail(f"cannot read '{line}' in {path}")
        try:
            chain, length, inverting = int(fields[1]), int(fields[4]), int(fields[5])
        except ValueError:
            fail(f"cannot read '{line}' in {path}")
        if chain in chains:
            fail(f"chain {chain} is described twice")
        if (fields[2], fields[3]) != (f"scan_in[{chain}]", f"scan_out[{chain}]"):
            fail(f"chain {chain} runs from {fields[2]} to {fields[3]}")
        if inverting not in (0, 1):
            fail(f"chain {chain} has inversion {inverting}")
        chains[chain] = (length, inverting)
    if sorted(chains) != list(indices):
        fail(f"{path} describes chains {sorted(chains)}, not {indices[0]} to {indices[-1]}")
    return chains


def newest_source(sources, description):
    # A stage older than the description comes from an earlier placement, whose chains differ.
    described_at = description.stat().st_mtime
    current = [source for source in sources if source.is_file() and source.stat().st_mtime >= described_at]
    if not current:
        fail(f"no netlist or database as new as {description}")
    print(f"netlist from {current[0]}")
    return current[0]


def scan_flops(netlist):
    return len(re.findall(r"^\s*SDFH\w+\s", netlist.read_text(), re.M))


# a run-time netlist from the database
def export_netlist(source, work, name):
    if source.suffix != ".odb":
        return source
    netlist = work / f"{name}.v"
    script = work / f"{name}_export.tcl"
    script.write_text(f"read_db {source.resolve()}\nwrite_verilog {netlist}\n")
    run(["openroad", "-no_init", "-exit", "-threads", "2", str(script)], work / f"{name}_export.log")
    return netlist


# cell models
# The stdcell folder holds RVT models only, so LVT and SLVT copies are made by renaming. dff.v is left
# out, because it repeats the SEQ file's DFFHQN cells for Verilator. Every flop output gets 10 ps, so
# that a flop on a deeper branch of the zero-delay clock tree cannot take its neighbour's new value.
def cell_models(netlists, work):
    stdcell = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell"
    sources = sorted(stdcell.glob("asap7sc7p5t_*_RVT_*.v")) + [stdcell / "empty.v"]
    if len(sources) < 6:
        fail(f"ASAP7 models missing in {stdcell}")
    used = set()
    for netlist in netlists:
        used |= set(re.findall(r"^\s*\w+_ASAP7_75t_(\w+)\s", netlist.read_text(), re.M))
    unknown = used - FLAVOURS - {"R"}
    if unknown:
        fail(f"the netlist uses cells of flavours {sorted(unknown)}, which have no models")
    models = []
    for flavour in ["R"] + sorted(used & FLAVOURS):
        for source in sources:
            text = source.read_text()
            text, delayed = re.subn(r"^(\s*)buf \((QN?), int_fwire_", r"\1buf #(0.01) (\2, int_fwire_", text,
                                    flags=re.M)
            if "_SEQ_" in source.name and delayed == 0:
                fail(f"no flop output found to delay in {source}")
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
            model = work / "cells" / f"{source.stem}_{flavour}.v"
            model.parent.mkdir(exist_ok=True)
            model.write_text(text)
            models.append(model)
    return models


def memory_models(work):
    source = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/fakeram_256x128.v"
    if not source.is_file():
        fail(f"no memory model {source}")
    fakeram = work / "fakeram_256x128.v"
    fakeram.write_text(re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", source.read_text(), flags=re.M | re.S))
    return [Path("models/fakeregfile_64x64.v"), fakeram]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sources", type=Path, nargs="+",
                        help="netlists (.v) or databases (.odb) of the level, the one to prefer first")
    parser.add_argument("--level", choices=["partition", "cluster"], default="partition")
    parser.add_argument("--chains", type=Path, help="chain description of the level")
    parser.add_argument("--partition", type=Path, nargs="+", default=[Path("build/pcv_partition/final.v")],
                        help="netlists or databases of the partition inside the cluster, the one to prefer first")
    parser.add_argument("--partition-chains", type=Path, default=Path("build/pcv_partition/scan_chains.txt"))
    parser.add_argument("--work", type=Path)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    start = time.time()
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set")
    cluster = arguments.level == "cluster"
    description = arguments.chains or Path(f"build/pcv_{arguments.level}/scan_chains.txt")
    work = arguments.work or Path("build/owncheck/scan_shift" + ("_cluster" if cluster else ""))

    # chains
    # A partition chain keeps its index within the cluster, offset by its partition's block of ports.
    part_chains = package_size("PART_CHAINS")
    partitions = package_size("PARTITIONS")
    if cluster:
        partition_chains = read_chains(arguments.partition_chains, range(part_chains))
        first_top = partitions * part_chains
        top_chains = read_chains(description, range(first_top, first_top + package_size("TOP_CHAINS")))
        chains = {part * part_chains + chain: partition_chains[chain]
                  for part in range(partitions) for chain in range(part_chains)}
        chains.update(top_chains)
    else:
        chains = read_chains(description, range(part_chains))
    for chain, (length, _) in sorted(chains.items()):
        if not 1 <= length <= LONGEST:
            fail(f"chain {chain} has {length} flops, outside 1 to {LONGEST}")

    source = newest_source(arguments.sources, description)
    if cluster:
        partition_source = newest_source(arguments.partition, arguments.partition_chains)
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)

    # netlists and flop counts
    netlist = export_netlist(source, work, "netlist")
    netlists = [netlist]
    flops = scan_flops(netlist)
    described = sum(length for length, _ in (top_chains if cluster else chains).values())
    if flops != described:
        fail(f"the {arguments.level} netlist has {flops} scan flops and its description {described}")
    if cluster:
        instances = len(re.findall(r"^\s*pcv_partition\s", netlist.read_text(), re.M))
        if instances != partitions:
            fail(f"the cluster netlist has {instances} partitions, not {partitions}")
        partition_netlist = export_netlist(partition_source, work, "partition")
        netlists.append(partition_netlist)
        partition_flops = scan_flops(partition_netlist)
        described = sum(length for length, _ in partition_chains.values())
        if partition_flops != described:
            fail(f"the partition netlist has {partition_flops} scan flops and its description {described}")
        flops += partitions * partition_flops

    # patterns
    # Each chain gets its own random bits, so a swapped or shortened chain shows.
    count = len(chains)
    longest = max(length for length, _ in chains.values())
    cycles = longest + EXTRA_CYCLES
    generator = random.Random(arguments.seed)
    bits = [[generator.randrange(2) for _ in range(cycles)] for _ in range(count)]
    if len({tuple(chain_bits) for chain_bits in bits}) != count:
        fail(f"seed {arguments.seed} gives two chains the same pattern")
    patterns = work / "patterns.txt"
    patterns.write_text("".join(
        "".join(str(bits[chain][cycle]) for chain in reversed(range(count))) + "\n" for cycle in range(cycles)))

    # simulation
    top = "scan_shift_cluster_tb" if cluster else "scan_shift_tb"
    files = netlists + [Path("scripts/scan_shift_tb.sv")] + memory_models(work) + cell_models(netlists, work)
    image = work / "scan_shift.vvp"
    run(["iverilog", "-g2012", "-s", top, "-o", str(image)] + [str(file) for file in files], work / "compile.log")
    log = work / "simulation.log"
    run(["vvp", "-n", str(image), f"+patterns={patterns}", f"+cycles={cycles}"], log)

    samples = {}
    for line in log.read_text().splitlines():
        match = re.fullmatch(r"SHIFT (\d+) ([01xzXZ]+)", line)
        if match:
            samples[int(match.group(1))] = match.group(2)[::-1]
    if "SHIFT END" not in log.read_text() or sorted(samples) != list(range(cycles + 1)):
        fail(f"the simulation ended early, see {log}")
    if any(len(sample) != count for sample in samples.values()):
        fail(f"the testbench shifts other than {count} chains, see {log}")

    # comparison
    failed = 0
    for chain, (length, inverting) in sorted(chains.items()):
        wrong = []
        for cycle in range(length, cycles + 1):
            expected = str(bits[chain][cycle - length] ^ inverting)
            seen = samples[cycle][chain]
            if seen != expected:
                wrong.append((cycle, seen, expected))
        compared = cycles + 1 - length
        if wrong:
            failed += 1
            cycle, seen, expected = wrong[0]
            print(f"FAIL chain {chain}: {length} flops, inverting {inverting}, {len(wrong)} of {compared} bits wrong, "
                  f"first at cycle {cycle} ({seen} for {expected})")
        else:
            print(f"PASS chain {chain}: {length} flops, inverting {inverting}, {compared} bits")

    seconds = time.time() - start
    if failed:
        fail(f"{failed} of {count} chains wrong on {source} ({seconds:.0f} s)")
    print(f"PASS scan_shift: {count} chains, longest {longest}, {flops} flops, on {source} ({seconds:.0f} s)")


if __name__ == "__main__":
    main()
