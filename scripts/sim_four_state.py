#!/usr/bin/env python3
"""No control output of the final netlist is unknown after reset.

usage: sim_four_state.py NETLIST WORK_DIR
"""

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from sim_netlist import CheckError, Netlist, fail, port_declarations, run_simulation

NAME = "four-state"
CORE_PERIOD = 7.518
RING_PERIOD = 50.0
RESET_NS = 160.0
RUN_NS = 2000.0
# Checked at every falling core edge from the end of the minimum reset length on,
# with both clocks running and every other input at 0. scan_out is left out:
# outside scan it shows the last flop of a chain, which is data, and the ring
# chain ends on a register that the ring reset clears synchronously a few ring
# edges after the reset pin rises.
CONTROL = re.compile(r".*(valid|ready|last|frame)$|tap_tdo")


def main():
    if len(sys.argv) != 3:
        fail(NAME, "usage: sim_four_state.py NETLIST WORK_DIR")
    netlist_path, work = sys.argv[1:]
    try:
        netlist = Netlist(netlist_path)
        controls = [name for name, (kind, _) in netlist.ports.items() if kind == "output" and CONTROL.fullmatch(name)]
        if not controls:
            raise CheckError("the netlist has no control output")
        for clock in ("core_clk", "ring_clk", "core_rst_n", "ring_rst_n"):
            if clock not in netlist.ports:
                raise CheckError(f"the netlist has no port {clock}")
        inputs = [name for name, (kind, _) in netlist.ports.items() if kind == "input"]
        idle = "\n".join(f"    {name} = '0;" for name in inputs
                         if name not in ("core_clk", "ring_clk", "core_rst_n", "ring_rst_n"))
        watch = " || ".join(f"$isunknown({name})" for name in controls)
        report = "\n".join(f'        if ($isunknown({name})) $display("UNKNOWN %0t {name} %b", $time, {name});'
                           for name in controls)
        bench = f"""`timescale 1ns/1ps
module tb;
{port_declarations(netlist, inputs)}
  integer unknown_samples;

  initial begin
    core_clk = 1'b0;
    forever #{CORE_PERIOD / 2:.3f} core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    forever #{RING_PERIOD / 2:.3f} ring_clk = ~ring_clk;
  end

  initial begin
{idle}
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    unknown_samples = 0;
    #{RESET_NS};
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
  end

  always @(negedge core_clk) begin
    if ($time >= {RESET_NS}) begin
      if ({watch}) begin
        unknown_samples = unknown_samples + 1;
        if (unknown_samples <= 20) begin
{report}
        end
      end
    end
  end

  initial begin
    #{RUN_NS};
    $display("FOUR STATE DONE %0d", unknown_samples);
    $finish;
  end
endmodule
"""
        _, output = run_simulation(NAME, work, netlist_path, netlist, bench)
        match = re.search(r"FOUR STATE DONE (\d+)", output)
        if not match:
            raise CheckError(f"the simulation did not finish, see {work}/sim.log")
        unknown = [line.strip() for line in output.splitlines() if line.strip().startswith("UNKNOWN")]
        for line in unknown:
            print(line)
        if int(match.group(1)) != 0:
            fail(NAME, f"{match.group(1)} samples with a control output unknown after reset")
        print(f"{NAME} PASS: {len(controls)} control outputs known from {RESET_NS:.0f} ns to {RUN_NS:.0f} ns")
    except CheckError as error:
        fail(NAME, str(error))


if __name__ == "__main__":
    main()
