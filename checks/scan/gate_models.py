import json
import os
import re
import shutil
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
MACRO_MODELS = sorted((ROOT / "tb" / "macros").glob("*.sv"))
FLAVOURS = ("R", "L", "SL")

# flop and latch outputs get 50 ps, so that a register behind a deeper clock
# buffer or a clock gate, which ticks some delta cycles later, still samples
# the old value of its neighbour. timing checks and the gates that only feed
# them are left out to shorten the run, and their delayed pin copies become
# the pins.
CLOCK_TO_OUTPUT_NS = 0.05


class CheckError(Exception):
    pass


def default_design():
    return os.environ.get("DESIGN") or "annaba_fls"


def read_design(design):
    # the design's settings name its design file, as the Makefile reads them
    settings = ROOT / "flow" / "designs" / f"{design}.tcl"
    if not settings.exists():
        raise CheckError(f"no settings {settings} for design {design}")
    match = re.search(r"(?m)^set design_file (\S+)$", settings.read_text())
    if match is None:
        raise CheckError(f"{settings} sets no design_file")
    path = ROOT / match.group(1)
    try:
        return path, json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise CheckError(f"design file {path} cannot be read ({error})")


def stdcell_folder():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    folder = Path(flow_home) / "platforms" / "asap7" / "verilog" / "stdcell"
    sources = sorted(folder.glob("asap7sc7p5t_*_RVT_*.v"))
    if len(sources) < 5 or not (folder / "empty.v").exists():
        raise CheckError(f"ASAP7 cell models not found under {folder}")
    return folder, sources + [folder / "empty.v"]


def defined_modules(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M))
    return names


def write_cell_library(work):
    # the kit ships RVT models only, and the LVT and SLVT cells have the same functions
    folder, sources = stdcell_folder()
    project = defined_modules(MACRO_MODELS)
    cells = work / "cells"
    cells.mkdir(parents=True, exist_ok=True)
    libraries = []
    for flavour in FLAVOURS:
        out = []
        for source in sources:
            text = source.read_text()
            text = text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}")

            def rewrite(match):
                body = match.group(0)
                if match.group(1) in project:
                    return ""
                body = re.sub(r"\bspecify\b.*?\bendspecify\b", "", body, flags=re.S)
                body = re.sub(r"// Additional timing wires.*?(?=\bendmodule\b)", "", body, flags=re.S)
                body = re.sub(r"\bdelayed_(\w+)", r"\1", body)
                if "altos_dff" in body or "altos_latch" in body:
                    body = re.sub(r"\bbuf\s*\((Q|QN),",
                                  rf"buf #({CLOCK_TO_OUTPUT_NS}) (\1,", body)
                return body

            out.append(re.sub(r"\bmodule\s+(\w+)\b.*?\bendmodule\b", rewrite, text, flags=re.S))
        library = cells / f"asap7_{flavour}.v"
        library.write_text("\n".join(out))
        libraries.append(library)
    return libraries


def tool(name):
    path = shutil.which(name)
    if path is None:
        raise CheckError(f"{name} not found on PATH")
    return path


def run_logged(command, log, timeout):
    with open(log, "w") as handle:
        handle.write(" ".join(str(part) for part in command) + "\n")
        handle.flush()
        try:
            result = subprocess.run([str(part) for part in command], cwd=ROOT, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{Path(command[0]).name} timed out after {timeout} s, see {log}")
    text = Path(log).read_text()
    if result.returncode != 0:
        tail = "\n".join(text.splitlines()[-15:])
        raise CheckError(f"{Path(command[0]).name} exited with {result.returncode}, see {log}\n{tail}")
    return text


def write_netlist(odb, netlist, log):
    script = Path(__file__).resolve().parent / "write_netlist.tcl"
    env = dict(os.environ, NETLIST_ODB=str(odb), NETLIST_OUT=str(netlist))
    command = [tool("openroad"), "-no_init", "-no_splash", "-exit", str(script)]
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, env=env, stdout=handle, stderr=subprocess.STDOUT,
                                timeout=1200)
    if result.returncode != 0 or not Path(netlist).exists():
        raise CheckError(f"openroad could not write {netlist} from {odb}, see {log}")
