#!/usr/bin/env python3
"""Memory BIST of all twelve macros in the final netlist, started from the ring.

usage: sim_mbist.py NETLIST WORK_DIR [FAULTS]

FAULTS lists nets forced for the whole run, "INSTANCE/PIN VALUE" a line.
"""

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from sim_netlist import CheckError, Netlist, fail, port_declarations, require, run_simulation

NAME = "memory BIST"
CORE_PERIOD = 7.518
RING_PERIOD = 50.0
RESET_NS = 400.0
NODE = 5
BIST_CTRL = 0x003
BIST_FAIL = 0x004
MACROS = 12
POLL_LIMIT = 400
FAIL_ORDER = ["bank 0", "bank 1", "bank 2", "bank 3", "bank 4", "bank 5", "bank 6", "bank 7",
              "collocated L0", "collocated L1", "stage 0", "stage 1"]


def header(operation, address):
    return (operation << 14) | (NODE << 10) | address


def forced_nets(path, netlist):
    lines = []
    for number, line in enumerate(require(path, "fault file").read_text().splitlines(), 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        match = re.fullmatch(r"(\S+)/(\w+)(\[\d+\])?\s+([01])", line)
        if not match:
            raise CheckError(f"{path}:{number}: expected 'INSTANCE/PIN VALUE'")
        instance, pin, index, value = match.groups()
        if instance not in netlist.instances:
            raise CheckError(f"{path}:{number}: no instance {instance} in the netlist")
        lines.append(f"    force dut.\\{instance} .{pin}{index or ''} = 1'b{value};")
    return "\n".join(lines)


def main():
    if len(sys.argv) not in (3, 4):
        fail(NAME, "usage: sim_mbist.py NETLIST WORK_DIR [FAULTS]")
    netlist_path, work = sys.argv[1:3]
    try:
        netlist = Netlist(netlist_path)
        macros = [name for name, (master, _) in netlist.instances.items() if master.startswith("RM_IHPSG13")]
        if len(macros) != MACROS:
            raise CheckError(f"the netlist holds {len(macros)} SRAM macros, not {MACROS}")
        for port in ("ring_in_data", "ring_in_frame", "ring_out_data", "ring_out_frame", "test_mode", "scan_en"):
            if port not in netlist.ports:
                raise CheckError(f"the netlist has no port {port}")
        forces = forced_nets(sys.argv[3], netlist) if len(sys.argv) == 4 else ""
        inputs = [name for name, (kind, _) in netlist.ports.items() if kind == "input"]
        idle = "\n".join(f"    {name} = '0;" for name in inputs
                         if name not in ("core_clk", "ring_clk", "core_rst_n", "ring_rst_n"))
        bench = f"""`timescale 1ns/1ps
module tb;
{port_declarations(netlist, inputs)}
  logic [15:0] value;
  logic [15:0] last_data;
  logic        last_frame;
  integer      polls;

  initial begin
    core_clk = 1'b0;
    forever #{CORE_PERIOD / 2:.3f} core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    forever #{RING_PERIOD / 2:.3f} ring_clk = ~ring_clk;
  end

  // One packet, header then data, driven on falling ring edges
  task automatic ring_packet(input logic [15:0] head, input logic [15:0] data, output logic [15:0] answer);
    integer wait_cycles;
    @(negedge ring_clk);
    ring_in_frame = 1'b1;
    ring_in_data = head;
    @(negedge ring_clk);
    ring_in_frame = 1'b0;
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_data = 16'h0000;
    answer = 16'hxxxx;
    last_frame = 1'b0;
    last_data = 16'h0000;
    for (wait_cycles = 0; wait_cycles < 8; wait_cycles = wait_cycles + 1) begin
      if (last_frame === 1'b1 && last_data === head && ring_out_frame === 1'b0) begin
        answer = ring_out_data;
      end
      last_frame = ring_out_frame;
      last_data = ring_out_data;
      @(negedge ring_clk);
    end
  endtask

  initial begin
{idle}
{forces}
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #{RESET_NS};
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (8) @(negedge ring_clk);

    ring_packet(16'h{header(1, BIST_CTRL):04x}, 16'h0001, value);
    value = 16'h0001;
    for (polls = 0; polls < {POLL_LIMIT} && !(value[1] === 1'b1 && value[0] === 1'b0); polls = polls + 1) begin
      repeat (4) @(negedge ring_clk);
      ring_packet(16'h{header(2, BIST_CTRL):04x}, 16'h0000, value);
    end
    $display("BIST CTRL %b after %0d polls", value, polls);
    ring_packet(16'h{header(2, BIST_FAIL):04x}, 16'h0000, value);
    $display("BIST FAIL %b", value);
    $display("BIST DONE");
    $finish;
  end
endmodule
"""
        _, output = run_simulation(NAME, work, netlist_path, netlist, bench)
        control = re.search(r"BIST CTRL ([01xz]+) after (\d+) polls", output)
        result = re.search(r"BIST FAIL ([01xz]+)", output)
        if "BIST DONE" not in output or not control or not result:
            raise CheckError(f"the simulation did not finish, see {work}/sim.log")
        status = control.group(1)
        if status[-2:] != "10":
            fail(NAME, f"BIST_CTRL reads {status} after {control.group(2)} polls, not done")
        bits = result.group(1)[-MACROS:][::-1]
        if any(bit not in "01" for bit in bits):
            fail(NAME, f"BIST_FAIL reads {result.group(1)}, with unknown bits")
        failed = [FAIL_ORDER[index] for index, bit in enumerate(bits) if bit == "1"]
        if failed:
            fail(NAME, f"BIST_FAIL {result.group(1)}: {', '.join(failed)} failed")
        print(f"{NAME} PASS: March C- on {MACROS} macros, BIST_FAIL 0 after {control.group(2)} polls")
    except CheckError as error:
        fail(NAME, str(error))


if __name__ == "__main__":
    main()
