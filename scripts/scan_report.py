#!/usr/bin/env python3
# Flops on and off the scan chains of the final netlists

import argparse
import collections
import re
import sys

import scan_chains

REGISTER = re.compile(r"^(S?DFF|SDF|DHL|DLL|ASYNC_DFF)")


def log(message):
    print(f"scan report: {message}", flush=True)


def registers(netlist):
    return {name for name, (cell, _) in netlist.instances.items() if REGISTER.match(cell)}


def stem(name):
    return re.sub(r"\[\d+\]", "", name.lstrip("\\")).split("$")[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--partition-ports", default="0-3")
    parser.add_argument("--ports", default="0-19")
    arguments = parser.parse_args()

    # Trace the partition's chains and then the top's, which run through the partitions
    _, directions = scan_chains.write_cell_models("build/scan_report", [])
    child_netlist = scan_chains.Netlist(arguments.partition_netlist)
    child = scan_chains.Tracer(child_netlist, directions)
    top_netlist = scan_chains.Netlist(arguments.netlist)
    top = scan_chains.Tracer(top_netlist, directions, child)

    results = []
    for label, tracer, netlist, ports in (("bkr_layer", child, child_netlist, arguments.partition_ports),
                                          ("bkr_top", top, top_netlist, arguments.ports)):
        first, last = (int(value) for value in ports.split("-"))
        chains, failures = scan_chains.trace_all(tracer, range(first, last + 1))
        if failures:
            for failure in failures:
                log(f"FAIL {failure}")
            return 1
        own = {flop for flops, _ in chains.values() for flop in flops if "/" not in flop}
        lockups = {name for name in registers(netlist) if name.lstrip("\\").startswith("scan_lockup_")}
        spares = {name for name in registers(netlist) if name.lstrip("\\").startswith("spare_")}
        every = registers(netlist) - lockups - spares
        if not every:
            log(f"FAIL {label}: no registers in {arguments.netlist}")
            return 1
        stray = own - every - spares
        if stray:
            log(f"FAIL {label}: chain members that are not registers: {sorted(stray)[:5]}")
            return 1
        off = sorted(every - own)
        log(f"{label}: {len(own)} of {len(every)} registers on its own chains, {len(off)} off, "
            f"{len(lockups)} lockup latches")
        log(f"{label}: {len(spares & own)} of {len(spares)} spare flops on its own chains")
        for port in sorted(chains):
            flops, inversions = chains[port]
            log(f"{label} chain {port}: {len(flops)} flops, output {'inverted' if inversions % 2 else 'true'}")
        for name, count in sorted(collections.Counter(stem(name) for name in off).items()):
            log(f"{label} off chain: {name}, {count} flops")
        for name in sorted(spares - own):
            log(f"{label} off chain: spare flop {stem(name)}")
        results.append((label, len(own & every), len(every), len(own & spares), len(spares)))

    layer_on, layer_all, layer_spares_on, layer_spares = results[0][1:]
    top_on, top_all, top_spares_on, top_spares = results[1][1:]
    on = 4 * layer_on + top_on
    total = 4 * layer_all + top_all
    log(f"both levels: {on} of {total} registers on chains ({100.0 * on / total:.2f}%)")
    log(f"both levels: {4 * layer_spares_on + top_spares_on} of {4 * layer_spares + top_spares} spare flops on chains")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (scan_chains.ChainError, OSError, KeyError, ValueError) as error:
        log(f"FAIL {error}")
        sys.exit(1)
