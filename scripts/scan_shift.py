#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests/cases/scan_shift/scan_shift_tb.sv"
MACRO_MODELS = [ROOT / "tb/models/fakeram7_64x256.sv", ROOT / "tb/models/fakeram_256x64.sv"]
CHAINS = 32
MARGIN = 64

STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", re.S)


class CheckError(Exception):
    pass


def bare(name):
    """Name without Verilog or database escapes."""
    return name.strip().lstrip("\\").replace("\\", "")


# NETLIST
def read_netlist(path):
    drivers = {}
    aliases = {}
    text = Path(path).read_text()
    body = text[text.index(";") + 1:]
    for statement in body.split(";"):
        match = ASSIGN.match(statement)
        if match:
            aliases[bare(match.group(1))] = bare(match.group(2))
            continue
        match = STATEMENT.match(statement)
        if not match or match.group(1) in ("input", "output", "wire", "inout"):
            continue
        cell = match.group(1)
        instance = bare(match.group(2))
        pins = {pin: bare(net) for pin, net in PIN.findall(match.group(3)) if net}
        for pin in ("Y", "QN"):
            if pin in pins:
                drivers[pins[pin]] = (instance, cell, pins)
    if not drivers:
        raise CheckError(f"no cells read from {path}")
    return drivers, aliases


def trace_chain(chain, drivers, aliases):
    """Registers from scan_in to scan_out and the number of inversions."""
    net = aliases.get(f"scan_out[{chain}]", f"scan_out[{chain}]")
    registers = []
    inversions = 0
    seen = set()
    while net != f"scan_in[{chain}]":
        if net in seen:
            raise CheckError(f"chain {chain}: the path from scan_out loops at net {net}")
        seen.add(net)
        if net not in drivers:
            raise CheckError(f"chain {chain}: net {net} has no buffer, inverter or scan register driving it")
        instance, cell, pins = drivers[net]
        if cell.startswith("SDFH"):
            registers.append(instance)
            inversions += 1
            net = pins.get("SI", "")
        elif cell.startswith(("INV", "CKINV")):
            inversions += 1
            net = pins.get("A", "")
        elif cell.startswith(("BUF", "HB")):
            net = pins.get("A", "")
        else:
            raise CheckError(f"chain {chain}: the path passes through {instance} ({cell})")
        net = aliases.get(net, net)
    registers.reverse()
    return registers, inversions % 2


def read_chain_file(path):
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split(None, 1)
        if len(fields) != 2 or not fields[0].isdigit():
            raise CheckError(f"{path}:{number}: expected 'chain register', got '{line}'")
        chains.setdefault(int(fields[0]), []).append(bare(fields[1]))
    missing = [chain for chain in range(CHAINS) if chain not in chains]
    if missing:
        raise CheckError(f"{path}: no registers for chains {missing}")
    return chains


# The flow writes N_scan_chains.txt at each stage N that stitches chains.
def chain_file_for(netlist):
    stage = re.match(r"(\d+)_", netlist.name)
    files = sorted(netlist.parent.glob("[0-9]_scan_chains.txt"))
    if stage:
        files = [path for path in files if int(path.name[0]) <= int(stage.group(1))]
    if files:
        return str(files[-1])
    return str(netlist.parent / "scan_chains.txt")


# CELL MODELS
# The kit ships models of its RVT cells only. The netlist's LVT and SLVT cells
# share their function, so each model is copied under those names.
def write_cell_models(kit, folder):
    sources = sorted(Path(kit).glob("asap7sc7p5t_*_RVT_*.v")) + [Path(kit) / "empty.v"]
    for source in sources:
        if not source.is_file():
            raise CheckError(f"cell models not found: {source}")
    text = "\n".join(source.read_text() for source in sources)
    modules = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.S | re.M)
    paths = []
    for flavour, body in (("L", text), ("SL", modules)):
        path = folder / f"cells_{flavour}.v"
        path.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", body))
        paths.append(path)
    return paths


def write_chain_table(path, lengths, inversions, cycles):
    items = ", ".join(str(length) for length in lengths)
    flags = ", ".join(f"1'b{flag}" for flag in inversions)
    path.write_text(
        f"localparam int CHAINS = {len(lengths)};\n"
        f"localparam int CYCLES = {cycles};\n"
        f"localparam int LENGTH [CHAINS] = '{{{items}}};\n"
        f"localparam bit INVERT [CHAINS] = '{{{flags}}};\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?", default="build/flow/4_cts.v")
    parser.add_argument("--chains", help="chain file; default: the newest of the netlist's stage or before")
    parser.add_argument("--work", default="build/checks/scan_shift")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    if args.chains is None:
        args.chains = chain_file_for(Path(args.netlist))
    simulator = os.environ.get("SIM_GATES", "")
    kit = os.environ.get("KIT_CELL_MODELS", "")
    if not simulator:
        raise CheckError("SIM_GATES names no simulator")
    if not kit:
        raise CheckError("KIT_CELL_MODELS names no folder of cell models")
    for path in [args.netlist, args.chains, BENCH] + MACRO_MODELS:
        if not Path(path).is_file():
            raise CheckError(f"missing {path}")

    # The flow may rewrite its outputs during the run, so both inputs are copied first.
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    netlist = work / "netlist.v"
    chain_file = work / "scan_chains.txt"
    shutil.copyfile(args.netlist, netlist)
    shutil.copyfile(args.chains, chain_file)
    print(f"scan-shift: {args.netlist} with {args.chains}")

    # STITCHING
    expected = read_chain_file(chain_file)
    drivers, aliases = read_netlist(netlist)
    lengths = []
    inversions = []
    problems = {}
    for chain in range(CHAINS):
        lengths.append(len(expected[chain]))
        try:
            registers, inverted = trace_chain(chain, drivers, aliases)
        except CheckError as error:
            problems[chain] = str(error)
            inversions.append(0)
            continue
        inversions.append(inverted)
        if registers != expected[chain]:
            position = next((i for i, pair in enumerate(zip(registers, expected[chain])) if pair[0] != pair[1]),
                            min(len(registers), len(expected[chain])))
            problems[chain] = (f"chain {chain}: the netlist holds {len(registers)} registers, the chain file "
                               f"{len(expected[chain])}; they part at position {position}")

    # SIMULATION
    cycles = 2 * max(lengths) + MARGIN
    write_chain_table(work / "chain_table.svh", lengths, inversions, cycles)
    files = write_cell_models(kit, work) + MACRO_MODELS + [netlist, BENCH]
    (work / "files.f").write_text("".join(f"{path}\n" for path in files))
    command = shlex.split(simulator) + ["--top", "scan_shift_tb", f"+incdir+{work}", "-f", str(work / "files.f")]
    start = time.time()
    log = work / "sim.log"
    try:
        with open(log, "w") as output:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=args.timeout,
                                    cwd=ROOT).returncode
    except subprocess.TimeoutExpired:
        raise CheckError(f"no result after {args.timeout} s, log {log}")
    seconds = time.time() - start

    # RESULTS
    verdicts = {}
    for line in log.read_text().splitlines():
        match = re.match(r"^chain (\d+) length (\d+) (inverted|direct) (PASS|FAIL)(.*)$", line)
        if match:
            verdicts[int(match.group(1))] = line
    failed = 0
    for chain in range(CHAINS):
        line = verdicts.get(chain)
        if line is None:
            line = f"chain {chain} length {lengths[chain]} FAIL (no result from the simulation)"
        if chain in problems:
            line = line.replace(" PASS", " FAIL") + f"; {problems[chain]}"
        if " FAIL" in line:
            failed += 1
        print(line)
    if failed == 0 and status != 0:
        tail = "".join(log.read_text().splitlines(True)[-20:])
        raise CheckError(f"the simulator exited {status}, log {log}\n{tail}")
    print(f"scan-shift: {CHAINS - failed} of {CHAINS} chains shift, {cycles} cycles in {seconds:.0f} s")
    if failed:
        print(f"scan-shift: FAIL ({failed} of {CHAINS} chains, log {log})")
        return 1
    print("scan-shift: PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"scan-shift: FAIL ({error})")
        sys.exit(1)
