#!/usr/bin/env python3
import argparse
import re
import sys
import time
import traceback
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "scan"))

from gate_models import (MACRO_MODELS, ROOT, CheckError, default_design, read_design, run_logged,
                         tool, write_cell_library, write_netlist)
from netlist import Netlist

BENCH = Path(__file__).resolve().parent / "reset_x_tb.sv"
SUMMARY = re.compile(r"reset cycles (\d+), idle cycles (\d+), samples (\d+), "
                     r"samples with an unknown control output (\d+)$")

# Icarus 13 takes a variable index only in the last select of a packed array,
# so the word reads of the row buffer are simulated as a shift of the whole
# word. the copy is proved equal to the file that it replaces before it is used.
ICARUS_REWRITES = {
    "fls_row_buffer.sv": (re.compile(r"\bentry\[(\d)\]\[w\]\[l\]"), r"32'(entry[\1][w] >> (32 * l))",
                          "entry[h][w][l] read as 32'(entry[h][w] >> (32 * l))"),
}
PROVEN = re.compile(r"Of those cells (\d+) are proven and 0 are unproven")


def rtl_files(design):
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


def icarus_copy(files, defines, folder):
    folder.mkdir(parents=True, exist_ok=True)
    sources = []
    for path in files:
        if path.name not in ICARUS_REWRITES:
            sources.append(path)
            continue
        pattern, replacement, description = ICARUS_REWRITES[path.name]
        text, count = pattern.subn(replacement, path.read_text())
        if count == 0:
            sources.append(path)
            continue
        copy = folder / path.name
        copy.write_text(text)
        print(f"rtl: simulation copy of {path.name}, {count} times {description}")
        prove_copy(files, defines, path, copy, folder)
        sources.append(copy)
    return sources


def prove_copy(files, defines, original, copy, folder):
    module = original.stem
    others = [path for path in files if path != original] + MACRO_MODELS
    common = " ".join([*defines, *(str(path) for path in others)])
    lines = []
    for name, source in (("gold", original), ("gate", copy)):
        lines += [f"read_slang {common} {source} --top {module}",
                  "proc", "flatten", "async2sync", "opt -fast",
                  f"rename {module} {name}", f"design -stash {name}"]
    lines += ["design -copy-from gold -as gold gold", "design -copy-from gate -as gate gate",
              "equiv_make gold gate equiv", "hierarchy -top equiv", "equiv_struct", "equiv_simple",
              "equiv_induct", "equiv_status -assert"]
    script = folder / f"{module}_equiv.ys"
    script.write_text("\n".join(lines) + "\n")
    log = folder / f"{module}_equiv.log"
    started = time.time()
    run_logged([tool("yosys"), "-q", "-l", log, script], folder / f"{module}_equiv_run.log", 600)
    proven = PROVEN.search(log.read_text())
    if proven is None:
        raise CheckError(f"no equivalence result for {copy.name}, see {log}")
    print(f"rtl: copy of {original.name} proved equal to {original} by yosys, "
          f"{proven.group(1)} equivalence points, {time.time() - started:.0f} s")


def simulate(name, sources, defines, work, args):
    compiled = work / f"{name}.vvp"
    started = time.time()
    run_logged([tool("iverilog"), "-g2012", *defines, "-o", compiled, "-s", "reset_x_tb", BENCH, *sources],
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
    parser.add_argument("--design", default=default_design(),
                        help="design whose RTL, defines and top module are simulated "
                             "(DESIGN, else annaba_fls)")
    gates = parser.add_mutually_exclusive_group()
    gates.add_argument("--netlist", type=Path, help="also simulate this gate netlist")
    gates.add_argument("--odb", type=Path, help="also simulate the netlist of this database")
    parser.add_argument("--work", type=Path, help="run folder, by default build/DESIGN/checks/reset_x")
    parser.add_argument("--cycles", type=int, default=500)
    parser.add_argument("--reset-cycles", type=int, default=8)
    parser.add_argument("--period-ns", type=float, default=1.176)
    parser.add_argument("--broken", action="store_true",
                        help="simulate a copy of the RTL without the reset of m_axis_tlast, which must fail")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    if args.cycles < 1 or args.reset_cycles < 1:
        parser.error("--cycles and --reset-cycles must be positive")
    if args.work is None:
        args.work = Path(f"build/{args.design}/checks/reset_x")

    work = ROOT / args.work
    work.mkdir(parents=True, exist_ok=True)
    results = {}
    try:
        design_path, design = read_design(args.design)
        files = rtl_files(design)
        defines = [f"-D{name}={value}" for name, value in design.get("defines", {}).items()]
        if args.broken:
            files = break_rtl(files, work / "broken_rtl")
            print("broken copy: m_axis_tlast has no reset")
        sources = icarus_copy(files, defines, work / "icarus_rtl")
        copies = [path.name for path in sources if path not in files]
        print(f"rtl: {len(sources) - len(copies)} files as {design_path.name} lists them, "
              f"simulation copies of {', '.join(copies) or 'none'} and the models in tb/macros")
        if defines:
            print(f"rtl: defines {' '.join(defines)}")
        results["rtl"] = simulate("rtl", [*sources, *MACRO_MODELS], defines, work, args)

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
            Netlist(netlist_path, design["top"]).write_simulation_copy(simulated)
            libraries = write_cell_library(work)
            results["gates"] = simulate("gates", [*libraries, *MACRO_MODELS, simulated], [], work, args)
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
