#!/usr/bin/env python3
# Scan chain tracing for the shift run

import argparse
import os
import re
import sys

KIT_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
KIT_SUFFIX = "_ASAP7_75t_R"
VT_SUFFIXES = ["_ASAP7_75t_L", "_ASAP7_75t_SL"]
PROJECT_MODELS = ["models/bkr_sram_fault_pkg.sv", "models/fakeram_256x64.sv",
                  "models/ICGx1_ASAP7_75t_L.sv"]

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ]+|[.(){},]")
MODULE = re.compile(r"^\s*module\s+(\S+)\s*\((.*?)\);(.*?)^\s*endmodule", re.S | re.M)


class ChainError(Exception):
    pass


def log(message):
    print(f"scan chains: {message}", flush=True)


# Copy the kit's cell models under the LVT and SLVT names
# The project's own models replace cells of the same name, so those are left out of the copies.
def write_cell_models(out_dir, replaced):
    cell_dir = os.path.join(out_dir, "cells")
    os.makedirs(cell_dir, exist_ok=True)
    kit_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell")
    files = []
    directions = {}
    for group in KIT_GROUPS:
        matches = [name for name in sorted(os.listdir(kit_dir))
                   if name.startswith(f"asap7sc7p5t_{group}_RVT_") and name.endswith(".v")]
        if len(matches) != 1:
            raise ChainError(f"expected one {group} model file in {kit_dir}, found {matches}")
        with open(os.path.join(kit_dir, matches[0])) as handle:
            text = handle.read()
        for suffix in VT_SUFFIXES:
            mapped = text.replace(KIT_SUFFIX, suffix)
            for name in replaced:
                mapped = re.sub(rf"^module {re.escape(name)}\b.*?^endmodule\n", "", mapped,
                                flags=re.S | re.M)
            path = os.path.join(cell_dir, f"{group}{suffix}.v")
            with open(path, "w") as handle:
                handle.write(f"// Kit cell models renamed from {matches[0]}\n")
                handle.write(mapped)
            files.append(path)
            directions.update(cell_directions(mapped))
    return files, directions


# Read the pin directions of every module in a model file
def cell_directions(text):
    directions = {}
    for match in MODULE.finditer(text):
        pins = {}
        for statement in match.group(3).split(";"):
            words = statement.replace(",", " ").split()
            if words and words[0] in ("input", "output"):
                for word in words[1:]:
                    if not word.startswith("["):
                        pins[word] = words[0]
        directions[match.group(1)] = pins
    return directions


# Split a connection into its bits, most significant first
def connection_bits(tokens):
    if tokens and tokens[0] == "{":
        return [token for token in tokens[1:-1] if token != ","]
    return ["".join(tokens)] if tokens else []


def normalise(token):
    return token if token.startswith("\\") else re.sub(r"\s+", "", token)


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        modules = list(MODULE.finditer(self.text))
        if len(modules) != 1:
            raise ChainError(f"{path}: expected one module, found {len(modules)}")
        self.name = modules[0].group(1)
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.aliases = {}
        for statement in modules[0].group(3).split(";"):
            self.read_statement(statement.strip())

    def read_statement(self, statement):
        if not statement:
            return
        words = statement.split()
        if words[0] in ("input", "output"):
            width = None
            names = words[1:]
            if names[0].startswith("["):
                high, low = names[0][1:-1].split(":")
                width = (int(high), int(low))
                names = names[1:]
            for name in " ".join(names).split(","):
                self.widths[name.strip()] = width
                self.ports[name.strip()] = words[0]
            return
        if words[0] == "wire":
            return
        if words[0] == "assign":
            left, right = statement[len("assign"):].split("=")
            self.aliases[normalise(left.strip())] = normalise(right.strip())
            return
        tokens = TOKEN.findall(statement)
        cell, instance = tokens[0], tokens[1]
        pins = {}
        position = 3
        while position < len(tokens) - 1:
            if tokens[position] != ".":
                raise ChainError(f"cannot read instance {instance}")
            pin = tokens[position + 1]
            depth = 0
            end = position + 3
            while depth > 0 or tokens[end] != ")":
                depth += {"(": 1, ")": -1}.get(tokens[end], 0)
                end += 1
            pins[pin] = [normalise(bit) for bit in connection_bits(tokens[position + 3:end])]
            position = end + 1
            if tokens[position] == ",":
                position += 1
        self.instances[instance] = (cell, pins)

    def port_bits(self, name):
        if self.widths[name] is None:
            return [name]
        high, low = self.widths[name]
        return [f"{name}[{bit}]" for bit in range(high, low - 1, -1)]


# Follow every chain from scan_out back to scan_in
class Tracer:
    def __init__(self, netlist, directions, child=None):
        self.latches = {}
        self.netlist = netlist
        self.child = child
        self.child_chains = {}
        self.drivers = {}
        for instance, (cell, pins) in netlist.instances.items():
            for pin, bits in pins.items():
                if self.is_partition(cell):
                    if child.netlist.ports.get(pin) == "output":
                        for bit, name in zip(bits, child.netlist.port_bits(pin)):
                            self.drivers[bit] = (instance, cell, name)
                elif directions.get(cell, {}).get(pin) == "output" and bits:
                    self.drivers[bits[0]] = (instance, cell, pin)

    def is_partition(self, cell):
        return self.child is not None and cell == self.child.netlist.name

    def pin_net(self, instance, pin):
        cell, pins = self.netlist.instances[instance]
        name = re.sub(r"\[\d+\]$", "", pin)
        if name not in pins:
            return None
        bits = pins[name]
        if name == pin:
            return bits[0] if bits else None
        order = self.child.netlist.port_bits(name)
        return bits[order.index(pin)]

    def trace(self, port):
        self.latches[port] = []
        net = f"scan_out[{port}]"
        flops = []
        inversions = 0
        visited = set()
        while net != f"scan_in[{port}]":
            if net in visited:
                raise ChainError(f"chain {port} loops at net {net}")
            visited.add(net)
            if net in self.netlist.aliases:
                net = self.netlist.aliases[net]
                continue
            if net not in self.drivers:
                raise ChainError(f"chain {port} is open: net {net} has no driver")
            instance, cell, pin = self.drivers[net]
            if cell.startswith("SDFH") and pin == "QN":
                flops.append(instance)
                inversions += 1
                net = self.pin_net(instance, "SI")
            elif re.match(r"(BUF|HB)", cell) and pin == "Y":
                net = self.pin_net(instance, "A")
            elif cell.startswith("DLL") and pin == "Q":
                self.latches.setdefault(port, []).append(instance)
                net = self.pin_net(instance, "D")
            elif re.match(r"(INV|CKINV)", cell) and pin == "Y":
                inversions += 1
                net = self.pin_net(instance, "A")
            elif self.is_partition(cell):
                inner = int(re.search(r"\[(\d+)\]", pin).group(1))
                if not pin.startswith("scan_out["):
                    raise ChainError(f"chain {port} reaches {instance}/{pin}")
                inner_flops, inner_inversions = self.child.trace(inner)
                self.latches[port].extend(f"{instance}/{latch}" for latch in self.child.latches[inner])
                flops.extend(f"{instance}/{flop}" for flop in reversed(inner_flops))
                inversions += inner_inversions
                net = self.pin_net(instance, f"scan_in[{inner}]")
            else:
                raise ChainError(f"chain {port} reaches {cell} {instance}/{pin}")
            if net is None:
                raise ChainError(f"chain {port} is open: {instance} has an unconnected input")
        flops.reverse()
        return flops, inversions


def trace_all(tracer, ports):
    chains = {}
    failures = []
    for port in ports:
        try:
            chains[port] = tracer.trace(port)
        except ChainError as error:
            failures.append(str(error))
    return chains, failures


# Disconnect the scan input of one flop, or the data input of a lockup latch, in a copy of the netlist
def write_cut_copy(netlist, path, instance, pin="SI"):
    pattern = re.compile(rf"({re.escape(instance)}\s*\((?:[^;]*?))\.{pin}\([^)]*\)", re.S)
    text, count = pattern.subn(rf"\1.{pin}()", netlist.text, count=1)
    if count != 1:
        raise ChainError(f"no {pin} pin found on {instance}")
    with open(path, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--partition-netlist")
    parser.add_argument("--ports", required=True, help="chain ports, for example 0-3")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cut", help="CHAIN:INDEX, the flop whose scan input is cut in a copy, or CHAIN:latch, "
                        "the chain's lockup latch whose data input is cut")
    arguments = parser.parse_args()
    first, last = (int(value) for value in arguments.ports.split("-"))
    ports = list(range(first, last + 1))
    os.makedirs(arguments.out, exist_ok=True)

    # Prepare the cell models
    replaced = [os.path.splitext(os.path.basename(path))[0] for path in PROJECT_MODELS
                if "_ASAP7_75t_" in path]
    cell_files, directions = write_cell_models(arguments.out, replaced)
    log(f"wrote {len(cell_files)} renamed kit model files")

    # Read the netlists and trace
    top = Netlist(arguments.netlist)
    child = None
    if arguments.partition_netlist:
        child = Tracer(Netlist(arguments.partition_netlist), directions)
    tracer = Tracer(top, directions, child)
    chains, failures = trace_all(tracer, ports)
    for failure in failures:
        log(f"FAIL {failure}")
    if failures:
        return 1

    # Print the chain table
    for port in ports:
        flops, inversions = chains[port]
        latches = tracer.latches.get(port, [])
        log(f"chain {port}: {len(flops)} flops, {inversions} inversions, {len(latches)} lockup latches, "
            f"from {flops[0]} to {flops[-1]}")

    # Cut one chain in a copy of the netlist for the negative run
    simulated = arguments.netlist
    if arguments.cut:
        chain, index = arguments.cut.split(":")
        chain = int(chain)
        simulated = os.path.join(arguments.out, f"{top.name}_cut.v")
        if index == "latch":
            latches = [latch for latch in tracer.latches.get(chain, []) if "/" not in latch]
            if not latches:
                raise ChainError(f"chain {chain} has no lockup latch of the level's own to cut")
            write_cut_copy(top, simulated, latches[0], "D")
            log(f"cut the data input of lockup latch {latches[0]} of chain {chain}, in {simulated}")
        else:
            victim = chains[chain][0][int(index)]
            if "/" in victim:
                raise ChainError("cut a flop of the level's own netlist")
            write_cut_copy(top, simulated, victim)
            log(f"cut the scan input of {victim}, flop {index} of chain {chain}, in {simulated}")
        _, cut_failures = trace_all(Tracer(Netlist(simulated), directions, child), ports)
        for failure in cut_failures:
            log(f"cut copy: {failure}")
        log("the run below checks the cut copy against the chain table of the intact netlist")

    # Write the chain table and the file list
    with open(os.path.join(arguments.out, "bkr_scan_chains.svh"), "w") as handle:
        handle.write(f"// Generated by scripts/scan_chains.py from {arguments.netlist}\n")
        handle.write(f"localparam int CHAINS = {len(ports)};\n")
        handle.write(f"localparam int CHAIN_PORT [CHAINS] = '{{{', '.join(map(str, ports))}}};\n")
        lengths = ", ".join(str(len(chains[port][0])) for port in ports)
        handle.write(f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n")
        inverts = ", ".join(str(chains[port][1] % 2) for port in ports)
        handle.write(f"localparam bit CHAIN_INVERT [CHAINS] = '{{{inverts}}};\n")
    with open(os.path.join(arguments.out, "sources.f"), "w") as handle:
        if child is not None:
            handle.write("+define+SCAN_TOP\n")
        handle.write(f"+incdir+{arguments.out}\n")
        for path in PROJECT_MODELS + cell_files:
            handle.write(f"{path}\n")
        if arguments.partition_netlist:
            handle.write(f"{arguments.partition_netlist}\n")
        handle.write(f"{simulated}\n")
        handle.write("tb/bkr_scan_tb.sv\n")
    log(f"wrote the chain table and file list in {arguments.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ChainError, OSError, KeyError, ValueError, IndexError) as error:
        log(f"FAIL {error}")
        sys.exit(1)
