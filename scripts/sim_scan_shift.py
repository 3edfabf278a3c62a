#!/usr/bin/env python3
"""Scan shift through every chain of the final netlist.

usage: sim_scan_shift.py NETLIST CHAIN_ORDER WORK_DIR
"""

import random
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from sim_netlist import CheckError, Netlist, fail, port_declarations, require, run_simulation

NAME = "scan shift"
PERIOD = 40
DRIVE_AT = 10
SAMPLE_AT = 35
PATTERN_BITS = 96
PASS_THROUGH = re.compile(r"sg13g2_(buf|dlygate|inv)\w*")
SCAN_FLOP = re.compile(r"sg13g2_sdf\w*")
LOCKUP = re.compile(r"sg13g2_dll\w*")


def read_order(path):
    """Chains of the order file that the scan stitching writes.

    Each chain starts with a line "chain N clock CLOCK in PORT out PORT length L",
    followed by its flops, one a line with its clock edge, in shift order from
    scan_in[N].
    """
    chains = {}
    edges = defaultdict(list)
    lengths = {}
    chain = None
    for number, line in enumerate(require(path, "chain order file").read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        header = re.match(r"chain\s+(\d+)\b.*\blength\s+(\d+)\s*$", line.strip())
        if header:
            chain = int(header.group(1))
            if chain in chains:
                raise CheckError(f"{path}:{number}: chain {chain} appears twice")
            chains[chain] = []
            lengths[chain] = int(header.group(2))
            continue
        fields = line.split()
        if chain is None or len(fields) > 2 or (len(fields) == 2 and fields[1] not in ("rise", "fall")):
            raise CheckError(f"{path}:{number}: expected a chain header or a flop and its edge")
        chains[chain].append(fields[0].replace("\\", ""))
        edges[chain].append(fields[1] if len(fields) == 2 else None)
    if not chains:
        raise CheckError(f"{path} lists no scan chain")
    for chain, flops in chains.items():
        if len(flops) != lengths[chain]:
            raise CheckError(f"{path}: chain {chain} gives length {lengths[chain]} but lists {len(flops)} flops")
    return chains, edges


def clock_edge(netlist, instance):
    """Rising (0) or falling (1) edge of a flop, from the inverters on its clock."""
    master, pins = netlist.instances[instance]
    net = pins.get("CLK")
    inversions = 0
    for _ in range(200):
        if net in netlist.ports:
            return inversions % 2
        driver = netlist.drivers.get(net)
        if driver is None:
            raise CheckError(f"clock of {instance} has no driver at {net}")
        name, pin = driver
        if name == "assign":
            net = pin
            continue
        cell, cell_pins = netlist.instances[name]
        if cell.startswith("sg13g2_inv"):
            inversions += 1
        if "CLK" in cell_pins and pin == "GCLK":
            net = cell_pins["CLK"]
        elif "A" in cell_pins:
            net = cell_pins["A"]
        else:
            raise CheckError(f"clock of {instance} passes {cell} {name}")
    raise CheckError(f"clock of {instance} does not reach a port")


def continues(netlist, net, end):
    if net is None:
        return False
    if net == end:
        return True
    for name, pin in netlist.loads.get(net, []):
        if name == "assign" or pin == "SCD":
            return True
        master = netlist.instances[name][0]
        if PASS_THROUGH.fullmatch(master) or (LOCKUP.fullmatch(master) and pin == "D"):
            return True
    return False


def leads_on(netlist, step, end, depth=0):
    """Whether a buffer or assign passes the chain on, through buffers only."""
    kind, name, _ = step
    if kind == "assign":
        net = name
    else:
        pins = netlist.instances[name][1]
        net = pins.get("X", pins.get("Y"))
    if net == end:
        return True
    if depth > 20 or net is None:
        return False
    for load, pin in netlist.loads.get(net, []):
        if load == "assign":
            if leads_on(netlist, ("assign", pin, None), end, depth + 1):
                return True
            continue
        master = netlist.instances[load][0]
        if (SCAN_FLOP.fullmatch(master) and pin == "SCD") or (LOCKUP.fullmatch(master) and pin == "D"):
            return True
        if PASS_THROUGH.fullmatch(master) and leads_on(netlist, ("buffer", load, master), end, depth + 1):
            return True
    return False


def trace_chain(netlist, chain):
    """Scan elements from scan_in[chain] to scan_out[chain], with the inversions."""
    net = f"scan_in[{chain}]"
    end = f"scan_out[{chain}]"
    elements = []
    inversions = 0
    visited = set()
    while True:
        if net == end:
            return elements, inversions % 2
        if net in visited:
            raise CheckError(f"chain {chain} loops at net {net}")
        visited.add(net)
        steps = []
        for name, pin in netlist.loads.get(net, []):
            if name == "assign":
                steps.append(("assign", pin, None))
                continue
            master = netlist.instances[name][0]
            if SCAN_FLOP.fullmatch(master) and pin == "SCD":
                steps.append(("flop", name, master))
            elif LOCKUP.fullmatch(master) and pin == "D":
                steps.append(("latch", name, master))
            elif PASS_THROUGH.fullmatch(master):
                steps.append(("buffer", name, master))
        # an assign or port alias may carry the end of the chain
        for kind, name, master in steps:
            if kind == "assign" and name == end:
                return elements, inversions % 2
        direct = [step for step in steps if step[0] in ("flop", "latch")]
        if not direct:
            direct = [step for step in steps if step[0] in ("buffer", "assign") and leads_on(netlist, step, end)]
        if len(direct) != 1:
            found = ", ".join(f"{kind} {name}" for kind, name, _ in direct or steps) or "nothing"
            raise CheckError(f"chain {chain} cannot be followed past net {net}: it reaches {found}")
        steps = direct
        kind, name, master = steps[0]
        if kind == "assign":
            net = name
            continue
        pins = netlist.instances[name][1]
        if kind == "buffer":
            if master.startswith("sg13g2_inv"):
                inversions += 1
            net = pins.get("X", pins.get("Y"))
            continue
        if kind == "latch":
            net = pins.get("Q")
            continue
        elements.append(name)
        if continues(netlist, pins.get("Q"), end):
            net = pins["Q"]
        elif continues(netlist, pins.get("Q_N"), end):
            net = pins["Q_N"]
            inversions += 1
        else:
            raise CheckError(f"chain {chain} ends at scan flop {name}")


def latency(edges):
    """Cycles from driving scan_in to sampling the bit at scan_out."""
    time = DRIVE_AT / PERIOD
    for edge in edges:
        capture = int(time) + edge * 0.5
        while capture <= time:
            capture += 1
        time = capture
    sample = SAMPLE_AT / PERIOD
    cycles = 0
    while cycles + sample <= time:
        cycles += 1
    return cycles


def main():
    if len(sys.argv) != 4:
        fail(NAME, "usage: sim_scan_shift.py NETLIST CHAIN_ORDER WORK_DIR")
    netlist_path, order_path, work = sys.argv[1:]
    try:
        netlist = Netlist(netlist_path)
        order, order_edges = read_order(order_path)
        scan_outputs = [bit for bit in netlist.port_bits("output") if bit.startswith("scan_out[")]
        if not scan_outputs:
            raise CheckError("the netlist has no scan_out port")
        chains = sorted(int(re.search(r"\[(\d+)\]", bit).group(1)) for bit in scan_outputs)
        if sorted(order) != chains:
            raise CheckError(f"chain order file lists chains {sorted(order)}, the netlist has {chains}")

        all_flops = {name for name, (master, _) in netlist.instances.items() if SCAN_FLOP.fullmatch(master)}
        stitched = set()
        plan = {}
        for chain in chains:
            elements, inverted = trace_chain(netlist, chain)
            if elements != order[chain]:
                position = next((index for index, (a, b) in enumerate(zip(elements, order[chain])) if a != b),
                                min(len(elements), len(order[chain])))
                raise CheckError(f"chain {chain}: the netlist has {len(elements)} flops, the order file "
                                 f"{len(order[chain])}, first difference at position {position}")
            if not elements:
                raise CheckError(f"chain {chain} holds no flop")
            stitched.update(elements)
            edges = [clock_edge(netlist, name) for name in elements]
            for name, edge, listed in zip(elements, edges, order_edges[chain]):
                if listed is not None and listed != ("fall" if edge else "rise"):
                    raise CheckError(f"chain {chain}: {name} is clocked on the {'falling' if edge else 'rising'} "
                                     f"edge, the order file says {listed}")
            plan[chain] = (len(elements), inverted, latency(edges))
        unstitched = all_flops - stitched
        if unstitched:
            raise CheckError(f"{len(unstitched)} scan flops lie on no chain, such as {sorted(unstitched)[0]}")

        # Flush a pattern through every chain at once, in shift mode at 40 ns
        generator = random.Random(2024)
        patterns = {chain: [generator.randint(0, 1) for _ in range(PATTERN_BITS)] for chain in chains}
        cycles = max(plan[chain][2] for chain in chains) + PATTERN_BITS + 2
        drive = []
        for chain in chains:
            bits = "".join(str(bit) for bit in reversed(patterns[chain]))
            drive.append(f"      scan_in[{chain}] = (cycle < {PATTERN_BITS}) ? {PATTERN_BITS}'b{bits} >> cycle : 1'b0;")
        drive_lines = "\n".join(drive)
        inputs = [name for name, (kind, _) in netlist.ports.items() if kind == "input"]
        idle = "\n".join(f"    {name} = '0;" for name in inputs
                         if name not in ("core_clk", "ring_clk", "scan_in", "scan_en", "test_mode", "core_rst_n", "ring_rst_n"))
        bench = f"""`timescale 1ns/10ps
module tb;
{port_declarations(netlist, inputs)}
  integer cycle;

  // Both clocks shift at 40 ns, rising together
  initial begin
    core_clk = 1'b0;
    ring_clk = 1'b0;
    forever begin
      #{PERIOD // 2};
      core_clk = ~core_clk;
      ring_clk = ~ring_clk;
    end
  end

  initial begin
{idle}
    test_mode = 1'b1;
    scan_en = 1'b1;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    scan_in = '0;
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      @(posedge core_clk);
      #{DRIVE_AT};
{drive_lines}
      #{SAMPLE_AT - DRIVE_AT};
      $display("SHIFT %0d %b", cycle, scan_out);
    end
    $display("SHIFT DONE");
    $finish;
  end
endmodule
"""
        _, output = run_simulation(NAME, work, netlist_path, netlist, bench)
        samples = {}
        for line in output.splitlines():
            match = re.match(r"\s*SHIFT (\d+) ([01xXzZ]+)", line)
            if match:
                samples[int(match.group(1))] = match.group(2)[::-1]
        if "SHIFT DONE" not in output or len(samples) != cycles:
            raise CheckError(f"the simulation ended after {len(samples)} of {cycles} cycles, see {work}/sim.log")

        problems = []
        for chain in chains:
            length, inverted, delay = plan[chain]
            for index, bit in enumerate(patterns[chain]):
                seen = samples[index + delay][chain]
                expected = str(bit ^ inverted)
                if seen != expected:
                    problems.append(f"chain {chain} ({length} flops) gave {seen} for bit {index}, expected {expected}")
                    break
        for chain in chains:
            length, inverted, delay = plan[chain]
            print(f"chain {chain}: {length} flops, latency {delay} cycles{', inverted' if inverted else ''}")
        if problems:
            for problem in problems:
                print(problem)
            fail(NAME, f"{len(problems)} of {len(chains)} chains did not shift")
        print(f"{NAME} PASS: {len(chains)} chains, {len(stitched)} flops, {PATTERN_BITS} bits flushed through each")
    except CheckError as error:
        fail(NAME, str(error))


if __name__ == "__main__":
    main()
