#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\\\S+|\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)
LOG_LINE = re.compile(r"^scan chain (\d+): (\d+) flops", re.M)
BUFFER_MASTER = re.compile(r"^(BUF|HB)")
INVERTER_MASTER = re.compile(r"^(CK)?INV")
SCAN_MASTER = re.compile(r"^SDFH")
HEADER_KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text


def bits(text):
    text = text.strip()
    if text.startswith("{"):
        return [net_name(part) for part in text[1:-1].split(",")]
    return [net_name(text)] if text else []


class Netlist:
    def __init__(self, path, top):
        with open(path) as handle:
            text = handle.read()
        start = re.search(r"^module\s+" + re.escape(top) + r"\b", text, re.M)
        if not start:
            raise SystemExit(f"{path}: no module {top}")
        end = text.index("endmodule", start.end())
        body = text[start.end():end]
        header_end = body.index(";")
        body = body[header_end + 1:]

        self.instances = {}
        self.loads = {}
        self.drivers = {}
        for master, name, pins in INSTANCE.findall(body):
            if master in HEADER_KEYWORDS:
                continue
            name = net_name(name)
            connections = {pin: bits(nets) for pin, nets in PIN.findall(pins)}
            self.instances[name] = (master, connections)
            for pin, nets in connections.items():
                for index, net in enumerate(reversed(nets)):
                    port = pin if len(nets) == 1 and not self.is_bus(master, pin) else f"{pin}[{index}]"
                    self.loads.setdefault(net, []).append((name, port))

        self.aliases = {}
        for target, source in ASSIGN.findall(body):
            self.aliases.setdefault(net_name(source), []).append(net_name(target))

    @staticmethod
    def is_bus(master, pin):
        return not master.endswith(("_R", "_L", "_SL"))

    def pin(self, instance, port):
        master, connections = self.instances[instance]
        match = re.fullmatch(r"(\w+)\[(\d+)\]", port)
        if match:
            nets = connections.get(match.group(1), [])
            index = int(match.group(2))
            return nets[len(nets) - 1 - index] if index < len(nets) else None
        nets = connections.get(port, [])
        return nets[0] if nets else None


def next_stages(netlist, net, blocks):
    # the scan inputs, block scan inputs and scan outputs reached from a net
    # through buffers, inverters and assigns, with the inversions on the way
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inversions = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if re.fullmatch(r"scan_out\[\d+\]", current):
            found.append(("port", current, inversions))
        for target in netlist.aliases.get(current, []):
            pending.append((target, inversions))
        for instance, port in netlist.loads.get(current, []):
            master = netlist.instances[instance][0]
            if SCAN_MASTER.match(master) and port == "SI":
                found.append(("flop", instance, inversions))
            elif master in blocks and port.startswith("scan_in["):
                found.append(("block", (instance, port), inversions))
            elif BUFFER_MASTER.match(master) and port == "A":
                pending.append((netlist.pin(instance, "Y"), inversions))
            elif INVERTER_MASTER.match(master) and port == "A":
                pending.append((netlist.pin(instance, "Y"), inversions + 1))
    return found


def trace(netlist, chain, blocks, visited):
    # walks scan_in[chain] to scan_out[chain]; returns flops, inversions,
    # block segments and the fault, if any
    net = f"scan_in[{chain}]"
    flops = 0
    inversions = 0
    segments = []
    while True:
        stages = next_stages(netlist, net, blocks)
        if len(stages) != 1:
            names = ", ".join(str(stage[1]) for stage in stages[:4]) or "nothing"
            return flops, inversions, segments, f"net {net} reaches {len(stages)} stages ({names})"
        kind, stage, stage_inversions = stages[0]
        inversions += stage_inversions
        if kind == "port":
            if stage != f"scan_out[{chain}]":
                return flops, inversions, segments, f"ends at {stage}"
            return flops, inversions, segments, None
        if kind == "flop":
            if stage in visited:
                return flops, inversions, segments, f"meets {stage} a second time"
            visited.add(stage)
            flops += 1
            net = netlist.pin(stage, "QN")
            inversions += 1
        else:
            instance, port = stage
            master = netlist.instances[instance][0]
            block_chain = int(re.search(r"\[(\d+)\]", port).group(1))
            length, block_inversions = blocks[master][block_chain]
            segments.append((instance, block_chain))
            flops += length
            inversions += block_inversions
            net = netlist.pin(instance, f"scan_out[{block_chain}]")
        if net is None:
            return flops, inversions, segments, f"output of {stage} is open"


def unchained(netlist, visited, name):
    scan_flops = [instance for instance, (master, _) in netlist.instances.items() if SCAN_MASTER.match(master)]
    missing = [instance for instance in scan_flops if instance not in visited]
    print(f"{name}: {len(scan_flops)} scan flops, {len(missing)} on no chain")
    for instance in missing[:5]:
        print(f"  not on a chain: {instance}")
    return 1 if missing else 0


def read_log(paths):
    counts = {}
    for path in paths:
        with open(path) as handle:
            for chain, flops in LOG_LINE.findall(handle.read()):
                counts[int(chain)] = int(flops)
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--block", action="append", default=[],
                        help="NAME=NETLIST:CHAINS for a hardened block, traced first")
    parser.add_argument("--log", action="append", default=[], help="placement log of the netlist's design")
    parser.add_argument("--block-log", action="append", default=[], help="NAME=LOG")
    parser.add_argument("--lengths", required=True, help="memory file of the reference lengths")
    arguments = parser.parse_args()

    failures = 0
    blocks = {}
    block_logs = {}
    for item in arguments.block_log:
        name, path = item.split("=", 1)
        block_logs[name] = read_log([path])
    for item in arguments.block:
        name, rest = item.split("=", 1)
        path, count = rest.rsplit(":", 1)
        block = Netlist(path, name)
        blocks[name] = {}
        visited = set()
        for chain in range(int(count)):
            flops, inversions, _, fault = trace(block, chain, {}, visited)
            blocks[name][chain] = (flops, inversions % 2)
            print(f"{name} chain {chain}: {flops} flops, {inversions} inversions" + (f": FAIL {fault}" if fault else ""))
            failures += bool(fault)
        failures += unchained(block, visited, name)

    netlist = Netlist(arguments.netlist, arguments.top)
    top_log = read_log(arguments.log)
    references = []
    visited = set()
    for chain in range(arguments.chains):
        flops, inversions, segments, fault = trace(netlist, chain, blocks, visited)

        # the placement's counts where it printed every part of the chain,
        # else the netlist's own
        own_flops = flops - sum(blocks[netlist.instances[instance][0]][block_chain][0]
                                for instance, block_chain in segments)
        parts = [top_log.get(chain)] if own_flops or not segments else []
        for instance, block_chain in segments:
            parts.append(block_logs.get(netlist.instances[instance][0], {}).get(block_chain))
        source = "layout log"
        if None in parts:
            reference, source = flops, "netlist"
        else:
            reference = sum(parts)

        status = "ok"
        if fault:
            status = f"FAIL {fault}"
        elif reference != flops:
            status = f"FAIL netlist {flops} flops, layout log {reference}"
        elif inversions % 2 != flops % 2:
            status = f"FAIL {inversions} inversions on {flops} flops"
        if status != "ok":
            failures += 1
        through = " through " + ", ".join(f"{instance}/{block_chain}" for instance, block_chain in segments) \
            if segments else ""
        print(f"chain {chain}: {flops} flops, {inversions} inversions, reference {reference} ({source}){through}: {status}")
        references.append(reference)

    failures += unchained(netlist, visited, arguments.top)

    with open(arguments.lengths, "w") as output:
        for reference in references:
            output.write(f"{reference:x}\n")
    print(f"{arguments.chains} chains, {failures} faults")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
