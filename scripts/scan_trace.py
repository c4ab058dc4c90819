#!/usr/bin/env python3
"""Trace the scan chains of a flat Verilog netlist from scan_in[k] to scan_out[k]."""

import argparse
import re
import sys
from pathlib import Path

CHAINS = 8
CLOCK_PORTS = ("clk_px", "pclk")

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(\S+(?:\s*\[\d+\])?)\s*;", re.M)
MODULE = re.compile(r"^\s*module\s+(\w+)\s*\((.*?)\)\s*;(.*?)^\s*endmodule", re.S | re.M)
OUTPUT = re.compile(r"^\s*output\s+(?:\[[^\]]*\]\s*)?([\w\s,]+);", re.M)


class TraceError(Exception):
    pass


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return re.sub(r"\s+", "", text)


def cell_outputs(library_files):
    outputs = {}
    for path in library_files:
        for match in MODULE.finditer(Path(path).read_text()):
            pins = set()
            for declaration in OUTPUT.finditer(match.group(3)):
                pins.update(name.strip() for name in declaration.group(1).split(",") if name.strip())
            outputs[match.group(1)] = pins
    return outputs


class Netlist:
    def __init__(self, path, outputs):
        text = Path(path).read_text()
        body = text[text.index(";") + 1:]
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.loads = {}
        alias = {}
        for left, right in ASSIGN.findall(body):
            alias[net_name(left)] = net_name(right)
        self.alias = alias
        for match in INSTANCE.finditer(body):
            cell, name, connections = match.groups()
            if cell in ("module", "input", "output", "wire", "assign", "endmodule"):
                continue
            if cell not in outputs:
                raise TraceError(f"cell {cell} of {name} has no library model")
            name = net_name(name)
            self.cells[name] = cell
            pins = {}
            for pin, net in PIN.findall(connections):
                if not net or net.startswith("{"):
                    continue
                net = self.resolve(net_name(net))
                pins[pin] = net
                if pin in outputs[cell]:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
            self.pins[name] = pins

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def is_buffer(self, name):
        return re.match(r"sg13g2_(buf|dlygate)", self.cells[name]) is not None

    def is_output_gate(self, name, pin):
        """The AND with scan_en in front of each scan_out port; repair may swap its inputs."""
        return pin in ("A", "B") and "scan_out_gate" in name and self.cells[name].startswith("sg13g2_and2")

    def is_scan_flop(self, name):
        return "SCD" in self.pins[name] or re.match(r"sg13g2_sdf", self.cells[name]) is not None

    def scan_loads(self, net, port):
        """Scan inputs and the scan_out port reached from a net through buffers."""
        found = []
        reaches_port = False
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current == port:
                reaches_port = True
            for name, pin in self.loads.get(current, []):
                if pin == "SCD" and self.is_scan_flop(name):
                    found.append(name)
                elif self.is_buffer(name) or self.is_output_gate(name, pin):
                    out = self.pins[name].get("X")
                    if out:
                        pending.append(out)
        return found, reaches_port

    def clock_root(self, name):
        net = self.pins[name].get("CLK")
        for _ in range(64):
            if net is None:
                return None
            if net in CLOCK_PORTS:
                return net
            if net not in self.driver:
                return None
            source, _ = self.driver[net]
            pins = self.pins[source]
            if "CLK" in pins and "GCLK" in pins:
                net = pins["CLK"]
            elif "A" in pins and len(pins) == 2:
                net = pins["A"]
            else:
                return None
        return None

    def trace(self, index):
        net = f"scan_in[{index}]"
        port = f"scan_out[{index}]"
        if net not in self.loads:
            raise TraceError(f"chain {index}: scan_in[{index}] drives nothing")
        flops = []
        on_chain = set()
        while True:
            found, reaches_port = self.scan_loads(net, port)
            if len(found) > 1:
                raise TraceError(f"chain {index}: net {net} fans out to {len(found)} scan inputs after {len(flops)} flops")
            if not found:
                if reaches_port:
                    return flops
                where = flops[-1] if flops else f"scan_in[{index}]"
                raise TraceError(f"chain {index}: broken after {len(flops)} flops, {where} reaches neither a scan input nor {port}")
            flop = found[0]
            if flop in on_chain:
                raise TraceError(f"chain {index}: loop at {flop}")
            if reaches_port and flops:
                raise TraceError(f"chain {index}: {port} taps the chain inside, at {flops[-1]}")
            flops.append(flop)
            on_chain.add(flop)
            net = self.pins[flop].get("Q")
            if net is None:
                raise TraceError(f"chain {index}: {flop} has no Q connection")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--library", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--include", required=True)
    args = parser.parse_args()

    try:
        netlist = Netlist(args.netlist, cell_outputs(args.library))
    except TraceError as error:
        print(f"FAIL {error}")
        return 1

    scan_flops = [name for name in netlist.cells if netlist.is_scan_flop(name)]
    lines = []
    include = []
    failures = 0
    chained = set()
    for index in range(CHAINS):
        try:
            flops = netlist.trace(index)
        except TraceError as error:
            print(f"FAIL {error}")
            failures += 1
            continue
        domains = {netlist.clock_root(flop) for flop in flops}
        if None in domains:
            print(f"FAIL chain {index}: a flop's clock does not trace to a clock port")
            failures += 1
            continue
        if len(domains) != 1:
            print(f"FAIL chain {index}: mixes clock domains {sorted(domains)}")
            failures += 1
            continue
        domain = domains.pop()
        chained.update(flops)
        lines.append(f"chain {index} length {len(flops)} domain {domain} first {flops[0]} last {flops[-1]}")
        include.append(f"length[{index}] = {len(flops)};")
    if failures:
        return 1

    unchained = len(scan_flops) - len(chained)
    lines.append(f"scan flops {len(scan_flops)}, on chains {len(chained)}, off chains {unchained}")
    if unchained:
        print(f"FAIL {unchained} scan flops are on no chain")
        return 1

    Path(args.report).write_text("\n".join(lines) + "\n")
    Path(args.include).write_text("// Generated by scripts/scan_trace.py\n" + "\n".join(include) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
