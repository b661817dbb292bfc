#!/usr/bin/env python3
# ------------------------------------------------------------------
# scan_shift.py  trace scan chains, write a shift testbench
# ------------------------------------------------------------------

import argparse
import os
import re
import sys
from collections import defaultdict

CHAINS = 8
CHAIN_CLOCKS = ["clk_core"] * 6 + ["clk_fe", "clk_host"]

# Periods in ns of the shift mode's clocks
PERIODS = {"clk_core": 40.0, "clk_fe": 102.56, "clk_host": 31.25}

# Cells that pass a scan bit from A, and whether they invert it
THROUGH = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|bufbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*|inv|clkinv|bufinv)_\d+$")
INVERTING = re.compile(r"sky130_fd_sc_hd__(inv|clkinv|bufinv)_\d+$")
SCAN_FLOP = re.compile(r"sky130_fd_sc_hd__sdf\w+_\d+$")


class NetlistError(Exception):
    pass


# ==================================================================
# LEF pin directions
# ==================================================================

def read_directions(paths):
    directions = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions[master] = {}
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


# ==================================================================
# structural netlist
# ==================================================================

def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def read_netlist(path, directions):
    with open(path) as netlist_file:
        text = netlist_file.read()
    if text.count("\nmodule ") + text.startswith("module ") != 1:
        raise NetlistError(f"{path}: one flat module expected")

    body = text[text.index(";") + 1:text.rindex("endmodule")]
    instances = {}
    ports = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split()
        if words[0] in ("input", "output", "inout", "wire"):
            match = re.fullmatch(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(\S+)", statement)
            if not match:
                raise NetlistError(f"{path}: unparsed declaration '{statement[:80]}'")
            if match[1] in ("input", "output"):
                ports[match[5]] = match[1]
            continue
        match = re.fullmatch(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)", statement, re.S)
        if not match:
            raise NetlistError(f"{path}: unparsed statement '{statement[:80]}'")
        master, name, connections = match[1], net_name(match[2]), match[3]
        if master not in directions:
            raise NetlistError(f"{path}: instance {name} of unknown cell {master}")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections):
            if net:
                pins[pin] = net_name(net)
        instances[name] = (master, pins)
    return instances, ports


def build_loads(instances, directions):
    loads = defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if directions[master].get(pin) == "INPUT":
                loads[net].append((name, pin))
    return loads


# ==================================================================
# chain tracing
# ==================================================================

def next_stage(net, instances, loads, scan_out):
    """The scan flop or scan output behind buffers on a net, with the inversion on the way."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net == scan_out:
            found.append(("port", scan_out, inverted))
        for name, pin in loads.get(net, []):
            master, pins = instances[name]
            if SCAN_FLOP.match(master) and pin == "SCD":
                found.append(("flop", name, inverted))
            elif THROUGH.match(master) and pin == "A":
                output = pins.get("X", pins.get("Y"))
                if output:
                    pending.append((output, inverted ^ bool(INVERTING.match(master))))
    return found


def trace_chain(chain, instances, loads):
    scan_in = f"scan_in[{chain}]"
    scan_out = f"scan_out[{chain}]"
    flops = []
    inverted = 0
    net = scan_in
    visited = set()
    while True:
        stages = next_stage(net, instances, loads, scan_out)
        if len(stages) != 1:
            where = flops[-1] if flops else scan_in
            names = ", ".join(stage[1] for stage in stages) or "nothing"
            raise NetlistError(f"chain {chain}: {where} drives {names}, one scan stage expected")
        kind, name, flip = stages[0]
        inverted ^= flip
        if kind == "port":
            return flops, inverted
        if name in visited:
            raise NetlistError(f"chain {chain}: loops back to {name}")
        visited.add(name)
        master, pins = instances[name]
        if "Q" not in pins:
            raise NetlistError(f"chain {chain}: {name} has no Q net")
        flops.append(name)
        net = pins["Q"]


def clock_port(name, instances, drivers, ports):
    """The input port that clocks a flop, through buffers and clock gates."""
    net = instances[name][1].get("CLK")
    for _ in range(64):
        if net is None:
            return None
        if ports.get(net) == "input":
            return net
        driver = drivers.get(net)
        if driver is None:
            return None
        master, pins = instances[driver]
        if "sdlclkp" in master:
            net = pins.get("CLK")
        elif THROUGH.match(master):
            net = pins.get("A")
        else:
            return None
    return None


# ==================================================================
# testbench
# ==================================================================

TESTBENCH = """\
// ------------------------------------------------------------------
// scan_shift_tb.sv  shift mode flush of every scan chain
// ------------------------------------------------------------------

`timescale 1ns/1ps
module scan_shift_tb;

  localparam int LENGTH [{chains}]   = '{{{lengths}}};
  localparam bit INVERTED [{chains}] = '{{{inversions}}};

  logic       clk_core;
  logic       clk_fe;
  logic       clk_host;
  logic [7:0] scan_in;
  wire  [7:0] scan_out;
  int         errors;
  int         checked [{chains}];

  fellhorn_mdm dut (
    .clk_core           (clk_core),
    .clk_fe             (clk_fe),
    .clk_host           (clk_host),
    .rst_core_n         (1'b1),
    .rst_fe_n           (1'b1),
    .rst_host_n         (1'b1),
    .test_mode          (1'b1),
    .scan_en            (1'b1),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .fe_rx_i            (12'd0),
    .fe_rx_q            (12'd0),
    .fe_rx_valid        (1'b0),
    .fe_tx_i            (),
    .fe_tx_q            (),
    .fe_tx_valid        (),
    .fe_rx_on           (),
    .fe_tx_on           (),
    .fe_channel         (),
    .fe_retune          (),
    .host_s_axis_tdata  (32'd0),
    .host_s_axis_tvalid (1'b0),
    .host_s_axis_tlast  (1'b0),
    .host_s_axis_tready (),
    .host_m_axis_tdata  (),
    .host_m_axis_tvalid (),
    .host_m_axis_tlast  (),
    .host_m_axis_tready (1'b0),
    .mcu_wake           (),
    .mcu_irq            ()
  );

  // 0011 repeated past the chain's length, then one walking 1 in zeros
  function automatic logic pattern(int length, int cycle);
    int repeated;
    repeated = 4 * (length / 4) + 8;
    if (cycle < repeated)
      return cycle % 4 >= 2;
    return cycle == repeated + 16;
  endfunction

  function automatic int cycles(int length);
    return length + 4 * (length / 4) + 8 + 33;
  endfunction

  // Each chain's bit is driven on the falling edge and scan_out is
  // sampled just before the rising one, so that nothing races the clock.
  task automatic shift(input int first, input int last, input real period, ref logic clock);
    int longest;
    longest = 0;
    for (int chain = first; chain <= last; chain++)
      longest = cycles(LENGTH[chain]) > longest ? cycles(LENGTH[chain]) : longest;
    for (int cycle = 0; cycle < longest; cycle++) begin
      for (int chain = first; chain <= last; chain++)
        scan_in[chain] = pattern(LENGTH[chain], cycle);
      #(period / 2 - 1.0);
      for (int chain = first; chain <= last; chain++) begin
        if (cycle >= LENGTH[chain] && cycle < cycles(LENGTH[chain])) begin
          if (scan_out[chain] !== (pattern(LENGTH[chain], cycle - LENGTH[chain]) ^ INVERTED[chain])) begin
            errors++;
            if (errors <= 20)
              $display("scan_shift: chain %0d cycle %0d scan_out %b, expected %b", chain, cycle, scan_out[chain],
                       pattern(LENGTH[chain], cycle - LENGTH[chain]) ^ INVERTED[chain]);
          end
          checked[chain]++;
        end
      end
      #1.0;
      clock = 1'b1;
      #(period / 2);
      clock = 1'b0;
    end
  endtask

  initial begin
    clk_core = 1'b0;
    clk_fe   = 1'b0;
    clk_host = 1'b0;
    scan_in  = '0;
    errors   = 0;
    for (int chain = 0; chain < {chains}; chain++)
      checked[chain] = 0;
    #10;
    fork
      shift(0, 5, {period_core}, clk_core);
      shift(6, 6, {period_fe}, clk_fe);
      shift(7, 7, {period_host}, clk_host);
    join
    for (int chain = 0; chain < {chains}; chain++)
      $display("scan_shift: chain %0d length %0d, %0d cycles checked", chain, LENGTH[chain], checked[chain]);
    if (errors)
      $display("scan_shift: FAIL, %0d mismatches", errors);
    else
      $display("scan_shift: passed");
    $finish;
  end

endmodule
"""


def write_testbench(path, lengths, inversions):
    text = TESTBENCH.format(
        chains=CHAINS,
        lengths=", ".join(str(length) for length in lengths),
        inversions=", ".join(str(int(flag)) for flag in inversions),
        period_core=PERIODS["clk_core"], period_fe=PERIODS["clk_fe"], period_host=PERIODS["clk_host"])
    with open(path, "w") as testbench:
        testbench.write(text)


# ==================================================================
# main
# ==================================================================

def flow_lengths(path):
    # the placement log's line "scan: chain lengths ..."
    with open(path) as log:
        for line in log:
            match = re.match(r"scan: chain lengths((?: \d+)+)\s*$", line)
            if match:
                return [int(word) for word in match[1].split()]
    raise NetlistError(f"{path}: no chain lengths reported")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--flow-log", help="log whose chain lengths must match the traced ones")
    parser.add_argument("--testbench", required=True)
    arguments = parser.parse_args()

    try:
        directions = read_directions(arguments.lef)
        instances, ports = read_netlist(arguments.netlist, directions)
        loads = build_loads(instances, directions)
        drivers = {}
        for name, (master, pins) in instances.items():
            for pin, net in pins.items():
                if directions[master].get(pin) == "OUTPUT":
                    drivers[net] = name

        scan_flops = {name for name, (master, pins) in instances.items() if SCAN_FLOP.match(master)}
        lengths = []
        inversions = []
        chained = set()
        failures = 0
        for chain in range(CHAINS):
            flops, inverted = trace_chain(chain, instances, loads)
            clocks = defaultdict(int)
            for name in flops:
                clocks[clock_port(name, instances, drivers, ports)] += 1
            wanted = CHAIN_CLOCKS[chain]
            if set(clocks) != {wanted}:
                failures += 1
                print(f"scan_shift: FAIL chain {chain} is clocked by {dict(clocks)}, only {wanted} expected")
            overlap = chained & set(flops)
            if overlap:
                failures += 1
                print(f"scan_shift: FAIL chain {chain} shares {len(overlap)} flops with another chain")
            chained |= set(flops)
            lengths.append(len(flops))
            inversions.append(inverted)
            print(f"scan_shift: chain {chain} {wanted:8s} {len(flops):6d} flops{'  inverted' if inverted else ''}")

        missing = scan_flops - chained
        if missing:
            failures += 1
            print(f"scan_shift: FAIL {len(missing)} scan flops on no chain, e.g. {sorted(missing)[0]}")
        print(f"scan_shift: {len(instances)} cells, {len(scan_flops)} scan flops, {sum(lengths)} on chains")

        if arguments.flow_log:
            reported = flow_lengths(arguments.flow_log)
            if reported != lengths:
                failures += 1
                print(f"scan_shift: FAIL the flow reports chain lengths {reported}")
    except (NetlistError, OSError) as error:
        print(f"scan_shift: FAIL {error}")
        return 1

    if failures:
        return 1
    os.makedirs(os.path.dirname(os.path.abspath(arguments.testbench)), exist_ok=True)
    write_testbench(arguments.testbench, lengths, inversions)
    return 0


if __name__ == "__main__":
    sys.exit(main())
