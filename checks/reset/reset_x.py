#!/usr/bin/env python3
import argparse
import json
import re
import sys
import time
import traceback
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "scan"))

from gate_models import (MACRO_MODELS, ROOT, CheckError, run_logged, tool, write_cell_library,
                         write_netlist)
from netlist import Netlist

TOP = "annaba_fls"
BENCH = Path(__file__).resolve().parent / "reset_x_tb.sv"
SUMMARY = re.compile(r"reset cycles (\d+), idle cycles (\d+), samples (\d+), "
                     r"samples with an unknown control output (\d+)$")


def rtl_files():
    design = json.loads((ROOT / "design.json").read_text())
    files = [ROOT / name for name in design["files"]]
    missing = [str(path) for path in files if not path.exists()]
    if missing:
        raise CheckError(f"RTL files missing: {', '.join(missing)}")
    return files


def break_rtl(files, folder):
    folder.mkdir(parents=True, exist_ok=True)
    copies = []
    edited = 0
    for path in files:
        text = path.read_text()
        if path.name == "fls_egress.sv":
            text, edited = re.subn(r"(?m)^\s*m_axis_tlast\s*<=\s*1'b0;\s*\n", "", text)
        copy = folder / path.name
        copy.write_text(text)
        copies.append(copy)
    if edited != 1:
        raise CheckError("cannot find the reset of m_axis_tlast in fls_egress.sv")
    return copies


def simulate(name, sources, work, args):
    compiled = work / f"{name}.vvp"
    started = time.time()
    run_logged([tool("iverilog"), "-g2012", "-o", compiled, "-s", "reset_x_tb", BENCH, *sources],
               work / f"{name}_compile.log", args.timeout)
    output = run_logged([tool("vvp"), "-n", compiled, f"+reset_cycles={args.reset_cycles}",
                         f"+cycles={args.cycles}", f"+period_ns={args.period_ns}"],
                        work / f"{name}_simulate.log", args.timeout)
    seconds = time.time() - started
    summary = None
    for line in output.splitlines():
        if line.startswith("cycle ") or line.startswith("control outputs") or line.startswith("unknown bits"):
            print(f"{name}: {line}")
        match = SUMMARY.match(line)
        if match:
            summary = tuple(int(value) for value in match.groups())
    lines = output.splitlines()
    passed = (summary is not None and "RESET X PASS" in lines and "RESET X FAIL" not in lines
              and summary[0] == args.reset_cycles and summary[2] == args.cycles and summary[3] == 0)
    if summary is None:
        print(f"{name}: no summary line, see {work / (name + '_simulate.log')}")
    else:
        print(f"{name}: reset {summary[0]} cycles, {summary[2]} idle cycles checked, "
              f"{summary[3]} with an unknown control output, {seconds:.0f} s")
    return passed


def main():
    parser = argparse.ArgumentParser(description="four-state simulation of reset with idle inputs")
    gates = parser.add_mutually_exclusive_group()
    gates.add_argument("--netlist", type=Path, help="also simulate this gate netlist")
    gates.add_argument("--odb", type=Path, help="also simulate the netlist of this database")
    parser.add_argument("--work", type=Path, default=Path("build/checks/reset_x"))
    parser.add_argument("--cycles", type=int, default=500)
    parser.add_argument("--reset-cycles", type=int, default=8)
    parser.add_argument("--period-ns", type=float, default=1.176)
    parser.add_argument("--broken", action="store_true",
                        help="simulate a copy of the RTL without the reset of m_axis_tlast, which must fail")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    if args.cycles < 1 or args.reset_cycles < 1:
        parser.error("--cycles and --reset-cycles must be positive")

    work = ROOT / args.work
    work.mkdir(parents=True, exist_ok=True)
    results = {}
    try:
        files = rtl_files()
        if args.broken:
            files = break_rtl(files, work / "broken_rtl")
            print("broken copy: m_axis_tlast has no reset")
        results["rtl"] = simulate("rtl", [*files, *MACRO_MODELS], work, args)

        if args.netlist is not None or args.odb is not None:
            if args.odb is not None:
                odb = ROOT / args.odb
                if not odb.exists():
                    raise CheckError(f"no database {odb}")
                netlist_path = work / f"{odb.stem}.v"
                write_netlist(odb, netlist_path, work / "write_netlist.log")
            else:
                netlist_path = ROOT / args.netlist
                if not netlist_path.exists():
                    raise CheckError(f"no netlist {netlist_path}")
            simulated = work / "netlist_sim.v"
            Netlist(netlist_path, TOP).write_simulation_copy(simulated)
            libraries = write_cell_library(work)
            results["gates"] = simulate("gates", [*libraries, *MACRO_MODELS, simulated], work, args)
    except CheckError as error:
        print(f"error: {error}")
        print("RESET X FAIL (the check could not run)")
        return 2

    passed = bool(results) and all(results.values())
    print("RESET X PASS" if passed else "RESET X FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        print("RESET X FAIL (the check could not run)")
        sys.exit(2)
