#!/usr/bin/env python3
"""Scan chains of a netlist, traced from each scan_in bit along SI and QN.

A chain is followed through buffers, inverters, assignments and the ports of
hardened blocks whose netlists are given, and must end on the scan_out bit of
its own index. Each stage that inverts (QN of a scan flop, an inverter) is
counted, so that a shift test knows both the length and the parity of every
chain. The clock of each flop is traced back to a port through buffers,
inverters and clock gates, and a chain must keep to one clock.
"""

import argparse
import re
import sys

import netlist

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
CONSTANTS = ("1'b0", "1'b1", "1'bx", "1'bz")


class ChainError(Exception):
    pass


class Level:
    """Connectivity of one module: the loads and drivers of each bit."""

    scan_in = "scan_in"
    scan_out = "scan_out"

    def __init__(self, module, modules):
        self.module = module
        self.modules = modules
        self.loads = {}
        self.drivers = {}
        for instance in module.instances:
            block = modules.get(instance.cell)
            for pin, bits in instance.pins.items():
                if block is not None:
                    inner = self.block_pin_bits(block, pin)
                    if len(inner) != len(bits):
                        raise ChainError(f"{instance.name}.{pin}: {len(bits)} bits for a port of {len(inner)}")
                    direction = block.directions.get(pin.split("[")[0])
                    for bit, inner_bit in zip(bits, inner):
                        entry = (instance, pin, inner_bit)
                        (self.drivers if direction == "output" else self.loads).setdefault(bit, []).append(entry)
                    continue
                for bit in bits:
                    entry = (instance, pin, None)
                    if self.is_output(instance.cell, pin):
                        self.drivers.setdefault(bit, []).append(entry)
                    else:
                        self.loads.setdefault(bit, []).append(entry)
        for left, right in module.assigns:
            for target, source in zip(left, right):
                self.loads.setdefault(source, []).append((None, "assign", target))
                self.drivers.setdefault(target, []).append((None, "assign", source))
        self.outputs = set()
        for port in module.outputs():
            self.outputs.update(module.port_bits(port))
        self.inputs = set()
        for port in module.inputs():
            self.inputs.update(module.port_bits(port))
        self.chain_memo = {}
        self.clock_memo = {}

    @staticmethod
    def block_pin_bits(block, pin):
        if "[" in pin:
            return [pin]
        return block.port_bits(pin)

    @staticmethod
    def is_output(cell, pin):
        if SCAN_FLOP.match(cell) or re.match(r"^(A?S?DFF|DHL|DLL)", cell):
            return pin in ("Q", "QN")
        if CLOCK_GATE.match(cell):
            return pin == "GCLK"
        if cell.startswith("TIE"):
            return True
        return pin in ("Y", "Q", "QN", "CON", "SN", "GCLK")

    def sinks(self, bit):
        """Scan loads reached from a bit through buffers, inverters and assignments."""
        found = []
        frontier = [(bit, 0, [])]
        seen = set()
        while frontier:
            net, parity, path = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.outputs:
                found.append(("port", net, parity, path))
            for instance, pin, target in self.loads.get(net, []):
                if instance is None:
                    frontier.append((target, parity, path))
                elif instance.cell in self.modules:
                    if target.split("[")[0] == self.scan_in:
                        found.append(("block", (instance, target), parity, path))
                elif SCAN_FLOP.match(instance.cell) and pin == "SI":
                    found.append(("flop", instance, parity, path))
                elif (BUFFER.match(instance.cell) or INVERTER.match(instance.cell)) and pin == "A":
                    inverts = 1 if INVERTER.match(instance.cell) else 0
                    for output in instance.pins.get("Y", []):
                        frontier.append((output, parity ^ inverts, path + [instance.name]))
        return found

    def trace(self, start):
        """(end port bit, flops, inversions, first, last, clocks) of the chain from an input bit."""
        if start in self.chain_memo:
            return self.chain_memo[start]
        net = start
        flops = 0
        inversions = 0
        first = last = None
        clocks = set()
        visited = set()
        while True:
            found = self.sinks(net)
            found = [entry for entry in found if entry[0] != "port" or entry[1].split("[")[0] == self.scan_out]
            if len(found) != 1:
                where = f"after {last}" if last else f"from {start}"
                if not found:
                    raise ChainError(f"{self.module.name}: chain {where} reaches no scan load or port (net {net})")
                names = ", ".join(describe(entry) for entry in found)
                raise ChainError(f"{self.module.name}: chain {where} forks to {names}")
            kind, target, parity, _ = found[0]
            inversions += parity
            if kind == "port":
                result = (target, flops, inversions, first, last, clocks)
                self.chain_memo[start] = result
                return result
            if kind == "flop":
                if target.name in visited:
                    raise ChainError(f"{self.module.name}: chain from {start} loops at {target.name}")
                visited.add(target.name)
                flops += 1
                inversions += 1
                first = first or target.name
                last = target.name
                clocks.add(self.clock(single(target, "CLK")))
                net = single(target, "QN")
                continue
            instance, inner_bit = target
            inner = level(self.modules, instance.cell)
            end, count, inverted, inner_first, inner_last, inner_clocks = inner.trace(inner_bit)
            flops += count
            inversions += inverted
            first = first or f"{instance.name}/{inner_first}"
            last = f"{instance.name}/{inner_last}" if inner_last else last
            for clock in inner_clocks:
                if clock.startswith("?"):
                    clocks.add(f"?{instance.name}/{clock[1:]}")
                else:
                    clocks.add(self.clock(instance_bit(instance, inner.module, clock, clock)))
            net = instance_bit(instance, inner.module, end, end)

    def clock(self, bit):
        """The input port that a clock bit comes from, or a mark of where the trace stopped."""
        if bit in self.clock_memo:
            return self.clock_memo[bit]
        net = bit
        seen = set()
        while net not in self.inputs:
            if net in seen or net in CONSTANTS:
                return f"?{net}"
            seen.add(net)
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return f"?{net}"
            instance, pin, source = drivers[0]
            if instance is None:
                net = source
            elif CLOCK_GATE.match(instance.cell):
                net = single(instance, "CLK")
            elif BUFFER.match(instance.cell) or INVERTER.match(instance.cell):
                net = single(instance, "A")
            else:
                return f"?{net}"
        self.clock_memo[bit] = net
        return net


LEVELS = {}


def level(modules, name):
    if name not in LEVELS:
        LEVELS[name] = Level(modules[name], modules)
    return LEVELS[name]


def single(instance, pin):
    bits = instance.pins.get(pin, [])
    if len(bits) != 1:
        raise ChainError(f"{instance.name} ({instance.cell}) has no single connection on {pin}")
    return bits[0]


def instance_bit(instance, block, port_bit, pin_name):
    """The outer net of an instance's port bit."""
    for pin, bits in instance.pins.items():
        inner = Level.block_pin_bits(block, pin)
        if port_bit in inner:
            return bits[inner.index(port_bit)]
    raise ChainError(f"{instance.name}: {pin_name} is not connected")


def count_flops(modules, name):
    count = 0
    for instance in modules[name].instances:
        if SCAN_FLOP.match(instance.cell):
            count += 1
        elif instance.cell in modules:
            count += count_flops(modules, instance.cell)
    return count


def describe(entry):
    kind, target, _, _ = entry
    if kind == "flop":
        return f"{target.name}/SI"
    if kind == "block":
        return f"{target[0].name}/{target[1]}"
    return target


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--max-length", type=int)
    parser.add_argument("--first-stage", help="glob of flops on which no chain may end")
    parser.add_argument("--output", "-o", required=True)
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    try:
        modules = netlist.read(arguments.netlists)
        if arguments.top not in modules:
            raise ChainError(f"no module {arguments.top}")
        Level.scan_in = arguments.scan_in
        Level.scan_out = arguments.scan_out
        top = level(modules, arguments.top)
        inputs = top.module.port_bits(arguments.scan_in)
        outputs = top.module.port_bits(arguments.scan_out)
    except (netlist.NetlistError, ChainError, OSError) as error:
        print(f"scan trace: {error}", file=sys.stderr)
        return 1

    first_stage = None
    if arguments.first_stage:
        first_stage = re.compile(arguments.first_stage.replace("*", ".*").replace("?", "."))
    problems = []
    rows = []
    total = 0
    for start in sorted(inputs, key=lambda bit: int(bit[bit.index("[") + 1:-1]) if "[" in bit else 0):
        index = start[start.index("[") + 1:-1] if "[" in start else ""
        try:
            end, flops, inversions, first, last, clocks = top.trace(start)
        except ChainError as error:
            problems.append(str(error))
            continue
        expected = f"{arguments.scan_out}[{index}]" if index else arguments.scan_out
        if end != expected:
            problems.append(f"chain from {start} ends on {end}, not {expected}")
        if flops == 0:
            problems.append(f"chain from {start} holds no flop")
        if arguments.max_length and flops > arguments.max_length:
            problems.append(f"chain from {start} holds {flops} flops, over {arguments.max_length}")
        if first_stage and last and first_stage.fullmatch(last.split("/")[-1]):
            problems.append(f"chain from {start} ends on a synchronizer first stage, {last}")
        if len(clocks) != 1 or any(clock.startswith("?") for clock in clocks):
            problems.append(f"chain from {start} has clocks {', '.join(sorted(clocks))}")
        total += flops
        rows.append((index, start, end, flops, inversions, inversions % 2, "+".join(sorted(clocks)), first, last))

    with open(arguments.output, "w") as handle:
        handle.write("chain\tscan_in\tscan_out\tflops\tinversions\tparity\tclock\tfirst\tlast\n")
        for row in rows:
            handle.write("\t".join(str(value) for value in row) + "\n")
    print(f"scan trace: {len(rows)} of {len(inputs)} chains, {total} flops, "
          f"lengths {min((row[3] for row in rows), default=0)} to {max((row[3] for row in rows), default=0)}")
    flop_count = count_flops(modules, arguments.top)
    if total != flop_count:
        problems.append(f"{flop_count - total} of {flop_count} scan flops are on no chain")
    reached = {row[2] for row in rows}
    for bit in outputs:
        if bit not in reached:
            problems.append(f"{bit} is reached by no chain")
    for problem in problems:
        print(f"scan trace: {problem}", file=sys.stderr)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
