#!/usr/bin/env python3
"""Testbench tops for netlist simulation, from the ports of the netlist's top.

scan-shift: every clock runs, scan_en and test_mode are held at 1, and
scan_shift_check shifts a stream through each chain of the table that
scan_trace.py wrote.

four-state: from all-X, the resets are held for a number of cycles with the
clocks running and then released, and every control output is checked for X
and Z on each falling clock edge after the release.
"""

import argparse
import fnmatch
import sys

import netlist


def width(module, port):
    bounds = module.ranges.get(port)
    return 0 if bounds is None else abs(bounds[0] - bounds[1]) + 1


def declaration(module, port, kind):
    bounds = module.ranges.get(port)
    packed = f" [{bounds[0]}:{bounds[1]}]" if bounds else ""
    return f"  {kind}{packed} {port};"


def ones(module, port):
    count = width(module, port)
    return "'1" if count else "1'b1"


def read_chains(path):
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        rows = [dict(zip(header, line.rstrip("\n").split("\t"))) for line in handle if line.strip()]
    return rows


def parse_pairs(items, what):
    pairs = {}
    for item in items:
        if "=" not in item:
            raise SystemExit(f"gate tb: {what} {item!r} is not NAME=VALUE")
        name, value = item.split("=", 1)
        pairs[name] = value
    return pairs


def harness(module, clocks, driven, lines_after):
    """Declarations, clocks and the design under test; the ports in `driven` are set elsewhere."""
    lines = ["`timescale 1ns/1ps", "", f"module {module.name}_tb;", ""]
    for port in module.port_order:
        direction = module.directions.get(port)
        if direction == "input":
            lines.append(declaration(module, port, "logic"))
        elif direction == "output":
            lines.append(declaration(module, port, "wire"))
        else:
            raise SystemExit(f"gate tb: port {port} is {direction}, which the testbench cannot drive")
    lines.append("")
    for clock, period in clocks.items():
        half = float(period) / 2
        lines.append(f"  initial {clock} = 1'b0;")
        lines.append(f"  always #{half:g} {clock} = ~{clock};")
    lines.append("")
    for port, value in driven.items():
        lines.append(f"  initial {port} = {value};")
    lines.append("")
    connections = ",\n".join(f"    .{port}({port})" for port in module.port_order)
    lines.append(f"  {module.name} u_dut (\n{connections}\n  );")
    lines.append("")
    lines += lines_after
    lines += ["", "endmodule", ""]
    return "\n".join(lines)


def idle_value(module, port, holds):
    if port in holds:
        return holds[port]
    if fnmatch.fnmatch(port, "*ready"):
        return ones(module, port)
    return "'0"


def scan_shift(module, arguments):
    clocks = parse_pairs(arguments.clock, "clock")
    holds = parse_pairs(arguments.hold, "hold")
    rows = read_chains(arguments.chains)
    count = width(module, arguments.scan_in) or 1
    if len(rows) != count:
        raise SystemExit(f"gate tb: {len(rows)} chains in {arguments.chains}, {arguments.scan_in} has {count} bits")
    lengths = {}
    parities = {}
    for row in rows:
        index = int(row["chain"])
        lengths[index] = int(row["flops"])
        parities[index] = int(row["parity"])
    missing = [index for index in range(count) if index not in lengths]
    if missing:
        raise SystemExit(f"gate tb: no chain {missing[0]} in {arguments.chains}")
    driven = {}
    for port in module.inputs():
        if port in clocks or port == arguments.scan_in:
            continue
        driven[port] = idle_value(module, port, holds)
    first_clock = next(iter(clocks))
    length_list = ", ".join(f"32'd{lengths[index]}" for index in range(count - 1, -1, -1))
    parity_list = "".join(str(parities[index]) for index in range(count - 1, -1, -1))
    body = [
        "  logic done;",
        "",
        "  scan_shift_check #(",
        f"    .CHAINS({count}),",
        f"    .LENGTH({{{length_list}}}),",
        f"    .INVERT({count}'b{parity_list}),",
        f"    .TAIL({arguments.tail}),",
        f"    .SEED({arguments.seed})",
        "  ) u_check (",
        f"    .clk({first_clock}),",
        f"    .scan_in({arguments.scan_in}),",
        f"    .scan_out({arguments.scan_out}),",
        "    .done(done)",
        "  );",
        "",
        "  initial begin",
        "    wait (done);",
        "    $finish;",
        "  end",
    ]
    return harness(module, clocks, driven, body)


def four_state(module, arguments):
    clocks = parse_pairs(arguments.clock, "clock")
    resets = parse_pairs(arguments.reset, "reset")
    holds = parse_pairs(arguments.hold, "hold")
    for reset, clock in resets.items():
        if reset not in module.directions or clock not in clocks:
            raise SystemExit(f"gate tb: reset {reset} or its clock {clock} is not a port and clock")
    controls = [port for port in module.outputs()
                if any(fnmatch.fnmatch(port, pattern) for pattern in arguments.control)]
    if not controls:
        raise SystemExit("gate tb: no output matches the control patterns")
    driven = {}
    for port in module.inputs():
        if port in clocks:
            continue
        driven[port] = "1'b0" if port in resets else idle_value(module, port, holds)
    main_clock = next(iter(clocks))
    slowest = max(clocks, key=lambda clock: float(clocks[clock]))
    outputs = module.outputs()
    start = " + ".join(f"$countbits({port}, 1'bx, 1'bz)" for port in outputs)
    bits = sum(width(module, port) or 1 for port in outputs)
    body = ["  int unsigned unknown;", "  int unsigned checks;", "", "  initial begin",
            "    unknown = 0;", "    checks = 0;",
            f"    #{min(float(period) for period in clocks.values()) / 4:g};",
            f"    $display(\"four state: %0d of {bits} output bits unknown before the first clock edge\", {start});",
            f"    repeat ({arguments.reset_cycles}) @(negedge {slowest});",
            f"    @(negedge {main_clock});"]
    body += [f"    {reset} = 1'b1;" for reset in resets]
    body += [f"    repeat ({arguments.cycles}) begin", f"      @(negedge {main_clock});"]
    for port in controls:
        body += [
            f"      checks++;",
            f"      if ($isunknown({port})) begin",
            "        unknown++;",
            f"        if (unknown <= 20) $display(\"four state: %0t {port} = %b\", $time, {port});",
            "      end",
        ]
    body += [
        "    end",
        f"    $display(\"four state: {len(controls)} control outputs ({', '.join(controls)}), "
        f"{arguments.cycles} cycles after reset, %0d checks, %0d unknown\", checks, unknown);",
        f"    if (unknown != 0 || checks != {len(controls) * arguments.cycles}) $error(\"four state: failed\");",
        "    else $display(\"four state: passed\");",
        "    $finish;",
        "  end",
    ]
    return harness(module, clocks, driven, body)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("kind", choices=["scan-shift", "four-state"])
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", action="append", default=[], help="NAME=PERIOD in ns; the first times the test")
    parser.add_argument("--hold", action="append", default=[], help="NAME=VALUE for an input")
    parser.add_argument("--reset", action="append", default=[], help="NAME=CLOCK of an active-low reset")
    parser.add_argument("--control", action="append", default=[], help="glob of control outputs")
    parser.add_argument("--chains", help="chain table of scan_trace.py")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--tail", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--reset-cycles", type=int, default=16)
    parser.add_argument("--cycles", type=int, default=200)
    parser.add_argument("--output", "-o", required=True)
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()
    if not arguments.clock:
        parser.error("at least one --clock")

    try:
        modules = netlist.read(arguments.netlists)
    except (netlist.NetlistError, OSError) as error:
        print(f"gate tb: {error}", file=sys.stderr)
        return 1
    if arguments.top not in modules:
        print(f"gate tb: no module {arguments.top}", file=sys.stderr)
        return 1
    module = modules[arguments.top]
    if arguments.kind == "scan-shift":
        if not arguments.chains:
            parser.error("scan-shift needs --chains")
        text = scan_shift(module, arguments)
    else:
        text = four_state(module, arguments)
    with open(arguments.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
