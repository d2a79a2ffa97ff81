#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "scripts"))
import scan_shift  # noqa: E402

CHAIN = 5
FIRST = 100
SECOND = 400


def fail(text):
    print(f"scan-shift-bad: FAIL ({text})")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?", default="build/flow/4_cts.v")
    parser.add_argument("--chains")
    parser.add_argument("--work", default="build/checks/scan_shift_bad")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    if args.chains is None:
        args.chains = scan_shift.chain_file_for(Path(args.netlist))
    try:
        members = scan_shift.read_chain_file(args.chains)[CHAIN]
    except (scan_shift.CheckError, OSError) as error:
        fail(str(error))
    if len(members) <= SECOND:
        fail(f"chain {CHAIN} holds only {len(members)} registers")
    targets = {members[FIRST]: None, members[SECOND]: None}

    # SWAP THE SCAN INPUTS OF TWO REGISTERS OF ONE CHAIN
    # Registers FIRST to SECOND - 1 then form a loop, and the chain comes out
    # shorter by SECOND - FIRST.
    statements = Path(args.netlist).read_text().split(";")
    places = {}
    for index, statement in enumerate(statements):
        match = scan_shift.STATEMENT.match(statement)
        if match and scan_shift.bare(match.group(2)) in targets:
            si = re.search(r"\.SI\(([^()]*)\)", statement)
            if not si:
                fail(f"{match.group(2).strip()} has no SI connection")
            targets[scan_shift.bare(match.group(2))] = si.group(1)
            places[scan_shift.bare(match.group(2))] = index
    if None in targets.values():
        fail("the two registers were not found in the netlist")
    first, second = members[FIRST], members[SECOND]
    for name, other in ((first, second), (second, first)):
        statement = statements[places[name]]
        statements[places[name]] = re.sub(r"\.SI\([^()]*\)", lambda _: f".SI({targets[other]})", statement)
    netlist = work / "swapped.v"
    netlist.write_text(";".join(statements))
    print(f"scan-shift-bad: chain {CHAIN}, SI of {first} and {second} swapped")

    # CHECK THAT MUST FAIL
    result = subprocess.run([sys.executable, str(ROOT / "scripts/scan_shift.py"), str(netlist), "--chains",
                             args.chains, "--work", str(work / "run")], cwd=ROOT, capture_output=True, text=True)
    print(result.stdout, end="")
    failing = re.findall(r"^chain (\d+) .* FAIL", result.stdout, re.M)
    if result.returncode == 0:
        fail("the check passed a netlist with a broken chain")
    if failing != [str(CHAIN)]:
        fail(f"expected chain {CHAIN} alone to fail, got {failing or 'no chain result'}")
    print(f"scan-shift-bad: PASS (the check failed on chain {CHAIN} alone)")


if __name__ == "__main__":
    main()
