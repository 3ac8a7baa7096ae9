#!/usr/bin/env python3
"""Four-state reset check of a netlist"""

import argparse
import os
import shlex
import subprocess
import sys
import time

from scan_shift import NetlistError, read_netlist


def split_pairs(entries, what):
    pairs = {}
    for entry in entries:
        if "=" not in entry:
            raise ValueError("%s '%s' has no '='" % (what, entry))
        name, value = entry.split("=", 1)
        pairs[name] = value
    return pairs


def testbench(module, clocks, resets, holds, watched, cycles, send):
    """Testbench that starts from X, resets, and logs the watched outputs."""
    lines = ["`timescale 1ns/1ps", "module xcheck_tb;"]
    connections = []
    for name, direction, msb, lsb in module.ports:
        width = "" if msb is None else "[%d:%d] " % (msb, lsb)
        lines.append("  %s %s%s;" % ("logic" if direction == "input" else "wire", width, name))
        connections.append("    .%s(%s)" % (name, name))
    lines.append("  %s dut (\n%s\n  );" % (module.name, ",\n".join(connections)))

    # Hold the controls and leave every other input unknown
    lines.append("  initial begin")
    for name, direction, _, _ in module.ports:
        if direction != "input" or name in clocks or name in resets:
            continue
        lines.append("    %s = '%s;" % (name, holds.get(name, "x")))
    lines.append("  end")

    # Run the clocks
    for name, period in clocks.items():
        lines.append("  initial begin %s = 1'b0; forever #%.4f %s = ~%s; end" % (name, period / 2, name, name))

    # Assert each reset at once and release it after its edges
    lines.append("  initial begin")
    lines.append("    fork")
    for name, (clock, edges) in resets.items():
        lines += [
            "      begin",
            "        %s = 1'b0;" % name,
            "        repeat (%d) @(posedge %s);" % (edges, clock),
            "        #%.4f %s = 1'b1;" % (clocks[clock] / 4, name),
            "        $display(\"XCHECK release %s %%0.3f ns\", $realtime);" % name,
            "      end",
        ]
    lines += ["    join", "  end"]

    # Send headers with known contents from the given edge after the release
    if send:
        valid, fields, clock, edge, count = send
        reset = [name for name, (domain, _) in resets.items() if domain == clock][0]
        widths = {name: (abs(msb - lsb) + 1 if msb is not None else 1) for name, _, msb, lsb in module.ports}
        scalars = {name: msb is None for name, _, msb, lsb in module.ports}
        lines += [
            "  initial begin",
            "    logic [31:0] state;",
            "    state = 32'h2545f491;",
            "    wait (%s === 1'b1);" % reset,
            "    repeat (%d) @(posedge %s);" % (edge - 1, clock),
            "    for (int header = 0; header < %d; header++) begin" % count,
            "      #%.4f;" % (clocks[clock] / 4),
            "      %s = 1'b1;" % valid,
        ]
        for field in fields:
            target = field if scalars[field] else "%s[bit_index]" % field
            lines += [
                "      for (int bit_index = 0; bit_index < %d; bit_index++) begin" % widths[field],
                "        state ^= state << 13; state ^= state >> 17; state ^= state << 5;",
                "        %s = state[0];" % target,
                "      end",
            ]
        lines += ["      @(posedge %s);" % clock, "    end", "    #%.4f;" % (clocks[clock] / 4),
                  "    %s = 1'b0;" % valid]
        lines += ["    %s = '%s;" % (field, holds.get(field, "x")) for field in fields]
        lines.append("  end")

    # Log the outputs of each domain in the middle of every cycle after the release
    lines.append("  initial begin")
    lines.append("    fork")
    for clock, ports in watched.items():
        reset = [name for name, (domain, _) in resets.items() if domain == clock]
        if len(reset) != 1:
            raise ValueError("%s needs exactly one reset, has %d" % (clock, len(reset)))
        lines += [
            "      begin",
            "        wait (%s === 1'b1);" % reset[0],
            "        for (int edge_count = 1; edge_count <= %d; edge_count++) begin" % cycles,
            "          @(posedge %s);" % clock,
            "          @(negedge %s);" % clock,
        ]
        lines.append("          $display(\"XCHECK %s %%0d%s\", edge_count, %s);"
                     % (clock, "".join(" %s=%%b" % port for port in ports), ", ".join(ports)))
        lines += ["        end", "      end"]
    lines += ["    join", "    $display(\"XCHECK done\");", "    $finish;", "  end", "endmodule", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--block", action="append", default=[], help="netlist of a hardened block")
    parser.add_argument("--model", action="append", default=[], help="macro model")
    parser.add_argument("--cells", required=True, help="folder of the cell models")
    parser.add_argument("--clock", action="append", default=[], help="PORT=PERIOD_NS")
    parser.add_argument("--reset", action="append", default=[], help="PORT=CLOCK:EDGES, active low")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE")
    parser.add_argument("--known", action="append", default=[], help="CLOCK=PORT,PORT: never unknown")
    parser.add_argument("--zero", action="append", default=[], help="PORT=VALID: 0 while VALID is 0")
    parser.add_argument("--cycles", type=int, default=64, help="cycles checked after each release")
    parser.add_argument("--send", help="CLOCK:VALID=PORT,PORT: headers sent after the release")
    parser.add_argument("--send-edge", type=int, default=8, help="release edge that takes the first header")
    parser.add_argument("--headers", type=int, default=0, help="headers sent in a burst")
    parser.add_argument("--simulator", required=True, help="command with {top} and {files}")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    started = time.time()

    # Read the ports and the settings
    cell_files = sorted(os.path.join(args.cells, name) for name in os.listdir(args.cells)
                        if name.endswith(".v")) if os.path.isdir(args.cells) else []
    try:
        if not cell_files:
            raise NetlistError("no cell models in %s" % args.cells)
        for path in args.block + args.model:
            if not os.path.isfile(path):
                raise NetlistError("no file %s" % path)
        print("xcheck: reading %s" % args.netlist)
        level = read_netlist([args.netlist])
        used = {master for module in level.values() for master, _ in module.instances.values()}
        tops = [name for name in level if name not in used]
        if len(tops) != 1:
            raise NetlistError("%s has %d top modules" % (args.netlist, len(tops)))
        module = level[tops[0]]
        clocks = {name: float(period) for name, period in split_pairs(args.clock, "clock").items()}
        resets = {}
        for name, value in split_pairs(args.reset, "reset").items():
            clock, edges = value.split(":")
            if clock not in clocks:
                raise ValueError("reset %s names the unknown clock %s" % (name, clock))
            resets[name] = (clock, int(edges))
        holds = split_pairs(args.hold, "hold")
        known = {clock: ports.split(",") for clock, ports in split_pairs(args.known, "known").items()}
        zero = split_pairs(args.zero, "zero")
        ports = {name for name, _, _, _ in module.ports}
        named = set(clocks) | set(resets) | set(holds) | set(zero) | set(zero.values())
        named |= {port for group in known.values() for port in group}
        missing = sorted(named - ports)
        if missing:
            raise NetlistError("%s has no port %s" % (module.name, ", ".join(missing)))
        watched = {clock: list(group) for clock, group in known.items()}
        for data, valid in zero.items():
            clock = [name for name, group in known.items() if valid in group]
            if not clock:
                raise ValueError("the valid %s of %s is not among the known outputs" % (valid, data))
            if data not in watched[clock[0]]:
                watched[clock[0]].append(data)
        send = None
        if args.headers:
            clock, rest = args.send.split(":", 1)
            valid, fields = rest.split("=", 1)
            fields = fields.split(",")
            if clock not in clocks or set(fields + [valid]) - ports:
                raise ValueError("cannot send on %s" % args.send)
            send = (valid, fields, clock, args.send_edge, args.headers)
    except (NetlistError, OSError, ValueError, AttributeError) as error:
        print("FAIL xcheck %s: %s" % (args.level, error))
        sys.exit(1)
    for name, (clock, edges) in resets.items():
        print("xcheck: %s low from the start for %d edges of %s" % (name, edges, clock))
    for clock, group in known.items():
        print("xcheck: on %s, %d cycles after its release: %s never unknown" % (clock, args.cycles, ", ".join(group)))
    for data, valid in zero.items():
        print("xcheck: %s is 0 while %s is 0" % (data, valid))

    # Write the testbench and the file list
    os.makedirs(args.out, exist_ok=True)
    bench_path = os.path.abspath(os.path.join(args.out, "xcheck_tb.sv"))
    with open(bench_path, "w") as file:
        file.write(testbench(module, clocks, resets, holds, watched, args.cycles, send))
    list_path = os.path.abspath(os.path.join(args.out, "files.f"))
    with open(list_path, "w") as file:
        for path in [bench_path, args.netlist] + args.block + args.model + cell_files:
            file.write(os.path.abspath(path) + "\n")
    if args.block:
        print("xcheck: blocks simulated as their netlists: %s" % " ".join(args.block))

    # Run the simulator
    command = args.simulator.replace("{top}", "xcheck_tb").replace("{files}", shlex.quote(list_path))
    log_path = os.path.join(args.out, "sim.log")
    print("xcheck: simulating from X, log in %s" % log_path)
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, shell=True, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout, cwd=args.out)
    except subprocess.TimeoutExpired:
        print("FAIL xcheck %s: the simulation ran past %d s" % (args.level, args.timeout))
        sys.exit(1)
    text = open(log_path, errors="replace").read()
    if result.returncode != 0 or "XCHECK done" not in text:
        print("\n".join(text.splitlines()[-15:]))
        print("FAIL xcheck %s: the simulation %s" % (args.level, "exited with %d" % result.returncode
                                                      if result.returncode else "ended early"))
        sys.exit(1)

    # Judge every logged cycle
    unknown = {}
    unqualified = {}
    rows = {clock: 0 for clock in watched}
    returned = 0
    for line in text.splitlines():
        words = line.split()
        if len(words) < 3 or words[0] != "XCHECK" or words[1] not in watched:
            continue
        clock, edge = words[1], int(words[2])
        values = dict(word.split("=", 1) for word in words[3:])
        if sorted(values) != sorted(watched[clock]):
            print("FAIL xcheck %s: cannot read '%s'" % (args.level, line))
            sys.exit(1)
        rows[clock] += 1
        if any(values.get(valid) == "1" for valid in set(zero.values())):
            returned += 1
        for port in known[clock]:
            if set(values[port].lower()) & set("xz"):
                unknown.setdefault(port, []).append(edge)
        for data, valid in zero.items():
            if valid in values and values[valid] == "0" and set(values[data].lower()) != {"0"}:
                unqualified.setdefault(data, []).append(edge)
    problems = []
    for clock, count in rows.items():
        if count != args.cycles:
            problems.append("the log holds %d cycles of %s, not %d" % (count, clock, args.cycles))
    if args.headers and returned != args.headers:
        problems.append("%d headers sent and %d returned" % (args.headers, returned))

    # Report each output
    print("xcheck: %-18s %-9s %s" % ("output", "clock", "result"))
    for clock, group in known.items():
        for port in group:
            edges = unknown.get(port, [])
            if edges:
                state = "unknown in %d cycles, first after release edge %d" % (len(edges), edges[0])
                problems.append("%s is unknown after release edge %d of %s" % (port, edges[0], clock))
            else:
                state = "known"
            print("xcheck: %-18s %-9s %s" % (port, clock, state))
    for data, valid in zero.items():
        edges = unqualified.get(data, [])
        state = "0 while %s is 0" % valid
        if edges:
            state = "not 0 in %d cycles with %s at 0, first after release edge %d" % (len(edges), valid, edges[0])
            problems.append("%s is not 0 while %s is 0, after release edge %d" % (data, valid, edges[0]))
        print("xcheck: %-18s %-9s %s" % (data, "", state))
    if args.headers:
        print("xcheck: %d headers sent from release edge %d, %d returned" % (args.headers, args.send_edge, returned))
    for problem in problems:
        print("xcheck: error: %s" % problem)
    print("xcheck: %.0f s" % (time.time() - started))
    if problems:
        print("FAIL xcheck %s: %d problem(s), first: %s" % (args.level, len(problems), problems[0]))
        sys.exit(1)
    print("PASS xcheck %s: every watched output known and qualified after reset" % args.level)

if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        print("FAIL xcheck: %s: %s" % (type(error).__name__, error))
        sys.exit(1)
