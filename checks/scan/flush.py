#!/usr/bin/env python3
import argparse
import re
import sys
import time
import traceback
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))

from gate_models import (MACRO_MODELS, ROOT, CheckError, default_design, read_design, run_logged,
                         tool, write_cell_library, write_netlist)
from netlist import Netlist

CHAINS = 8
SCAN_FLOP = re.compile(r"^SDFHx\d+_ASAP7_75t_(R|L|SL)$")
OTHER_FLOP = re.compile(r"^(DFF|SDF|DHL|DLL)\w*_ASAP7_75t_")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INV|CKINVDC)\w*_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"^ICGx\w*_ASAP7_75t_(R|L|SL)$")


def reached(netlist, start):
    # scan inputs and scan outputs behind buffers and inverters
    endpoints = []
    stack = [(start, 0)]
    seen = set()
    while stack:
        net, parity = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for bit, direction in netlist.port_bits.get(net, []):
            if direction == "output" and bit.startswith("scan_out["):
                endpoints.append(("port", bit, parity))
        for instance, pin, _ in netlist.loads[net]:
            master = netlist.masters[instance]
            if SCAN_FLOP.match(master) and pin == "SI":
                endpoints.append(("flop", instance, parity))
            elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                out = netlist.net(instance, "Y")
                if out is not None:
                    stack.append((out, parity ^ bool(INVERTER.match(master))))
    return endpoints


def trace(netlist):
    chains = []
    for k in range(CHAINS):
        net = netlist.find(f"scan_in[{k}]")
        if net not in netlist.port_bits:
            raise CheckError(f"chain {k}: no port scan_in[{k}]")
        order = []
        parity = 0
        members = set()
        while True:
            endpoints = reached(netlist, net)
            if len(endpoints) != 1:
                where = order[-1] if order else f"scan_in[{k}]"
                found = ", ".join(name for _, name, _ in endpoints[:4]) or "nothing"
                raise CheckError(f"chain {k}: after {len(order)} flops the output of {where} "
                                 f"reaches {len(endpoints)} scan inputs or outputs ({found})")
            kind, name, inversion = endpoints[0]
            parity ^= inversion
            if kind == "port":
                if name != f"scan_out[{k}]":
                    raise CheckError(f"chain {k}: ends at {name}")
                break
            if name in members:
                raise CheckError(f"chain {k}: loops back to {name}")
            members.add(name)
            order.append(name)
            parity ^= 1
            net = netlist.net(name, "QN")
            if net is None:
                raise CheckError(f"chain {k}: {name} has no QN net")
        if not order:
            raise CheckError(f"chain {k}: no flops between scan_in and scan_out")
        chains.append((order, parity))
    return chains


def flop_census(netlist, chains):
    on_chain = set()
    for order, _ in chains:
        on_chain.update(order)
    scan = [name for name, master in netlist.masters.items() if SCAN_FLOP.match(master)]
    plain = [name for name, master in netlist.masters.items()
             if OTHER_FLOP.match(master) and not SCAN_FLOP.match(master)]
    missing = [name for name in scan if name not in on_chain]
    return len(scan), missing, plain


def instance_span(text, name):
    token = re.escape(name) + (r"\s" if name.startswith("\\") else r"\b")
    match = re.search(r"(?m)^\s*\w+\s+" + token + r"\s*\(", text)
    if match is None:
        raise CheckError(f"cannot find instance {name} in the netlist text")
    end = text.index(");", match.end())
    return match.start(), end + 2


def net_text(net):
    return net + " " if net.startswith("\\") else net


def clock_gate(netlist, flop):
    net = netlist.net(flop, "CLK")
    for _ in range(64):
        drivers = [(instance, pin) for instance, pin, _ in netlist.loads.get(net, [])
                   if pin in ("Y", "GCLK")]
        if len(drivers) != 1:
            return None
        instance, pin = drivers[0]
        if pin == "GCLK" and CLOCK_GATE.match(netlist.masters[instance]):
            return instance
        if not (BUFFER.match(netlist.masters[instance]) or INVERTER.match(netlist.masters[instance])):
            return None
        net = netlist.net(instance, "A")
    return None


def break_netlist(source, target, netlist, chains, mode):
    order, _ = chains[3]
    if len(order) < 3:
        raise CheckError("chain 3 is too short to break")
    victim = order[len(order) // 2]
    if mode == "gate":
        gates = [(flop, clock_gate(netlist, flop)) for flop in order]
        gates = [(flop, gate) for flop, gate in gates if gate is not None]
        if not gates:
            raise CheckError("no flop of chain 3 is clocked through a clock gate")
        victim, gate = gates[len(gates) // 2]
    text = source.read_text()
    start, end = instance_span(text, gate if mode == "gate" else victim)
    statement = text[start:end]
    if mode == "gate":
        # registers behind a gate without its test enable get no clock in shift
        changed, count = re.subn(r"\.SE\([^()]*\)", ".SE(1'b0)", statement)
        change = f"SE of {gate}, which clocks {victim}, tied low"
    elif mode == "se":
        # a flop whose test enable is tied off captures its functional input in shift
        changed, count = re.subn(r"\.SE\([^()]*\)", ".SE(1'b0)", statement)
        change = f"SE of {victim} tied low"
    else:
        # the successor of the flop two stages back, so one output feeds two chain inputs
        earlier = order[len(order) // 2 - 2]
        source_net = net_text(netlist.net(earlier, "QN"))
        changed, count = re.subn(r"\.SI\([^()]*\)", lambda _: f".SI({source_net})", statement)
        change = f"SI of {victim} moved to the output of {earlier}"
    if count != 1:
        raise CheckError(f"cannot edit {victim} for the broken netlist")
    target.write_text(text[:start] + changed + text[end:])
    return change


def shown(path):
    return path.relative_to(ROOT) if path.is_relative_to(ROOT) else path


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation through every chain")
    parser.add_argument("--design", default=default_design(),
                        help="design whose netlist and top module are checked (DESIGN, else annaba_fls)")
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--netlist", type=Path, help="gate netlist of the block")
    source.add_argument("--odb", type=Path, help="database to write the netlist from")
    parser.add_argument("--work", type=Path, help="run folder, by default build/DESIGN/checks/scan_flush")
    parser.add_argument("--extra", type=int, default=128,
                        help="shift cycles beyond the longest chain (at least 64)")
    parser.add_argument("--period-ns", type=float, default=10.0)
    parser.add_argument("--broken", choices=("se", "si", "gate"),
                        help="break chain 3 in a copy of the netlist, which must then fail")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    if args.netlist is None and args.odb is None:
        args.netlist = Path(f"build/{args.design}/final/{args.design}.final.v")
    if args.work is None:
        args.work = Path(f"build/{args.design}/checks/scan_flush")
    if args.extra < 64:
        parser.error("--extra must be at least 64")

    started = time.time()
    work = ROOT / args.work
    work.mkdir(parents=True, exist_ok=True)
    try:
        top = read_design(args.design)[1]["top"]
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

        netlist = Netlist(netlist_path, top)
        if args.broken:
            good_chains = trace(netlist)
            broken_path = work / f"{netlist_path.stem}.broken_{args.broken}.v"
            change = break_netlist(netlist_path, broken_path, netlist, good_chains, args.broken)
            print(f"broken copy: {change}")
            netlist_path = broken_path
            netlist = Netlist(netlist_path, top)

        print(f"netlist {shown(netlist_path)}")
        try:
            chains = trace(netlist)
        except CheckError as error:
            print(f"trace: {error}")
            print("SCAN FLUSH FAIL")
            return 1
        scan_count, unchained, plain = flop_census(netlist, chains)
        lengths = [len(order) for order, _ in chains]
        print(f"scan flops {scan_count}, on the chains {sum(lengths)}, lengths {min(lengths)} to "
              f"{max(lengths)} ({100.0 * (max(lengths) - min(lengths)) / max(lengths):.1f}% spread)")
        if unchained or plain:
            for name in (unchained + plain)[:10]:
                print(f"not on a chain: {name} ({netlist.masters[name]})")
            print(f"{len(unchained)} scan flops on no chain, {len(plain)} flops without scan")
            print("SCAN FLUSH FAIL")
            return 1

        chain_file = work / "chains.txt"
        with open(chain_file, "w") as handle:
            for k, (order, parity) in enumerate(chains):
                handle.write(f"{k} {len(order)} {parity}\n")
        with open(work / "chain_order.txt", "w") as handle:
            for k, (order, parity) in enumerate(chains):
                handle.write(f"chain {k} length {len(order)} parity {parity}\n")
                handle.writelines(f"  {name}\n" for name in order)

        simulated = work / "netlist_sim.v"
        renamed = netlist.write_simulation_copy(simulated)
        print(f"instances renamed for simulation {renamed}")
        libraries = write_cell_library(work)
        compiled = work / "flush.vvp"
        compile_started = time.time()
        run_logged([tool("iverilog"), "-g2012", "-o", compiled, "-s", "scan_flush_tb",
                    Path(__file__).resolve().parent / "flush_tb.sv", *libraries, *MACRO_MODELS,
                    simulated], work / "compile.log", args.timeout)
        simulate_started = time.time()
        output = run_logged([tool("vvp"), "-n", compiled, f"+chains={chain_file}",
                             f"+extra={args.extra}", f"+period_ns={args.period_ns}"],
                            work / "simulate.log", args.timeout)
        finished = time.time()
    except CheckError as error:
        print(f"error: {error}")
        print("SCAN FLUSH FAIL (the check could not run)")
        return 2

    rows = {}
    for line in output.splitlines():
        match = re.match(r"chain (\d+) length (\d+) parity (\d) compared (\d+) mismatches (\d+)$", line)
        if match:
            rows[int(match.group(1))] = tuple(int(value) for value in match.groups()[1:])
        elif line.startswith("chain ") or line.startswith("shift cycles"):
            print(line)
    passed = "SCAN FLUSH PASS" in output.splitlines() and len(rows) == CHAINS

    print(f"{'chain':>5} {'length':>7} {'parity':>6} {'compared':>9} {'mismatches':>10}")
    for k in range(CHAINS):
        if k not in rows:
            print(f"{k:>5} no result")
            passed = False
            continue
        length, parity, compared, mismatches = rows[k]
        if (length != len(chains[k][0]) or parity != chains[k][1] or compared < args.extra + 1
                or mismatches):
            passed = False
        print(f"{k:>5} {length:>7} {parity:>6} {compared:>9} {mismatches:>10}")
    print(f"times: trace and models {compile_started - started:.0f} s, compile "
          f"{simulate_started - compile_started:.0f} s, simulation {finished - simulate_started:.0f} s")
    print("SCAN FLUSH PASS" if passed else "SCAN FLUSH FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        print("SCAN FLUSH FAIL (the check could not run)")
        sys.exit(2)
