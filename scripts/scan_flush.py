#!/usr/bin/env python3
# ============================================================================
# scan_flush.py : shift a pattern through every scan chain of a netlist
# ============================================================================
"""Usage: scan_flush.py TOP WORK MODELS NETLIST...

MODELS lists the cell and macro models, one file a line. Exits 0 only when
every chain is traced from scan_in to scan_out and shifts its pattern.
"""

import json
import os
import re
import subprocess
import sys
import time

# Bits checked at each scan_out once the chain is full
WINDOW = 256
SHIFT_PERIOD_NS = 10
THREADS = "4"
TIME_LIMIT_S = 3600

PASS_THROUGH = re.compile(r"^(BUF|HB|INV)")
INVERTING = re.compile(r"^INV")
SCAN_FLOP = re.compile(r"^SDF")


def fail(text):
    print(f"SCAN FLUSH FAIL: {text}")
    sys.exit(1)


def run(command, log_path):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                    env=dict(os.environ, TMPDIR="/tmp"), timeout=TIME_LIMIT_S)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} ran past {TIME_LIMIT_S} s, see {log_path}")
    if result.returncode != 0:
        with open(log_path) as log:
            tail = log.readlines()[-15:]
        sys.stdout.writelines(tail)
        fail(f"{command[0]} exited with {result.returncode}, see {log_path}")


# ============================================================================
# Flat netlist
# ============================================================================

def flatten(top, work, models, netlists):
    script = [f"read_verilog -sv -lib {model}" for model in models]
    script += [f"read_verilog {netlist}" for netlist in netlists]
    script += [f"hierarchy -check -top {top}", "flatten", f"write_json {work}/flat.json"]
    with open(f"{work}/flatten.ys", "w") as handle:
        handle.write("\n".join(script) + "\n")
    run(["yosys", "-q", "-s", f"{work}/flatten.ys"], f"{work}/flatten.log")
    with open(f"{work}/flat.json") as handle:
        return json.load(handle)["modules"][top]


# ============================================================================
# Chain trace
# ============================================================================

def trace_chains(module):
    loads = {}
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions")
        if directions is None:
            fail(f"cell {name} of type {cell['type']} has no model")
        for pin, bits in cell["connections"].items():
            if directions[pin] == "input":
                for bit in bits:
                    loads.setdefault(bit, []).append((name, pin))

    ports = module["ports"]
    for port in ("scan_in", "scan_out", "scan_en"):
        if port not in ports:
            fail(f"the netlist has no port {port}")
    scan_in = ports["scan_in"]["bits"]
    scan_out = {}
    for index, bit in enumerate(ports["scan_out"]["bits"]):
        scan_out.setdefault(bit, []).append(index)
    if len(scan_in) != len(ports["scan_out"]["bits"]):
        fail(f"{len(scan_in)} scan inputs and {len(ports['scan_out']['bits'])} scan outputs")

    # Scan loads of one bit through buffers and inverters, with their parity
    def reached(start):
        found = []
        pending = [(start, 0)]
        seen = set()
        while pending:
            bit, parity = pending.pop()
            if bit in seen:
                continue
            seen.add(bit)
            for index in scan_out.get(bit, []):
                found.append(("port", index, parity))
            for name, pin in loads.get(bit, []):
                cell = module["cells"][name]
                if PASS_THROUGH.match(cell["type"]) and pin == "A":
                    flip = 1 if INVERTING.match(cell["type"]) else 0
                    pending.append((cell["connections"]["Y"][0], parity ^ flip))
                elif SCAN_FLOP.match(cell["type"]) and pin == "SI":
                    found.append(("flop", name, parity))
        return found

    flops = [name for name, cell in module["cells"].items() if SCAN_FLOP.match(cell["type"])]
    chains = []
    faults = []
    on_chain = set()
    for chain, bit in enumerate(scan_in):
        length = 0
        parity = 0
        while True:
            found = reached(bit)
            if len(found) != 1:
                faults.append(f"chain {chain}: {len(found)} scan loads after {length} flops")
                break
            kind, target, flip = found[0]
            parity ^= flip
            if kind == "port":
                if target != chain:
                    faults.append(f"chain {chain} ends at scan_out[{target}]")
                elif length == 0:
                    faults.append(f"chain {chain} holds no flop")
                else:
                    chains.append((chain, length, parity))
                break
            if target in on_chain:
                faults.append(f"chain {chain} meets {target} a second time")
                break
            on_chain.add(target)
            length += 1
            parity ^= 1
            bit = module["cells"][target]["connections"]["QN"][0]

    if len(on_chain) != len(flops):
        faults.append(f"{len(flops) - len(on_chain)} of {len(flops)} scan flops on no chain")
    return chains, faults, len(flops)


# ============================================================================
# Bench
# ============================================================================

def write_bench(top, module, chains, path):
    count = len(module["ports"]["scan_in"]["bits"])
    lengths = {chain: length for chain, length, _ in chains}
    inverts = {chain: parity for chain, _, parity in chains}
    connections = []
    for port, info in module["ports"].items():
        width = len(info["bits"])
        if info["direction"] == "output":
            value = "scan_out" if port == "scan_out" else ""
        elif port == "scan_in":
            value = "scan_in"
        elif port in ("scan_en", "test_mode") or port.endswith("rst_n"):
            value = f"{width}'h1" if width == 1 else f"'1"
        elif port.endswith("clk"):
            value = "clock"
        else:
            value = f"{width}'h0"
        connections.append(f"    .{port}({value})")

    length_list = ", ".join(str(lengths[chain]) for chain in range(count))
    invert_list = ", ".join(str(inverts[chain]) for chain in range(count))
    cycles = max(lengths.values()) + WINDOW
    port_list = ",\n".join(connections)
    text = f"""// ============================================================================
// scan_flush_tb.sv : scan shift of {top}, written by scan_flush.py
// ============================================================================
module scan_flush_tb;

  localparam int CHAINS = {count};
  localparam int WINDOW = {WINDOW};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{length_list}}};
  localparam bit INVERT [CHAINS] = '{{{invert_list}}};

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  int   errors [CHAINS];

  always #({SHIFT_PERIOD_NS}ns / 2) clock = ~clock;

  {top} dut (
{port_list}
  );

  function automatic bit pattern(int chain, int cycle);
    int unsigned mixed;
    mixed = (cycle + 1) * 32'h9e3779b1 ^ (chain + 1) * 32'h85ebca77;
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h2c1b3c6d;
    mixed = mixed ^ (mixed >> 12);
    return mixed[7];
  endfunction

  initial begin
    int total;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int offset;
        offset = cycle - LENGTH[chain];
        if (offset >= 0 && offset < WINDOW) begin
          if (scan_out[chain] !== (pattern(chain, offset) ^ INVERT[chain])) begin
            errors[chain]++;
          end
        end
        scan_in[chain] = pattern(chain, cycle);
      end
    end

    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0s, %0d of %0d bits wrong", chain, LENGTH[chain],
               INVERT[chain] ? "inverting" : "not inverting", errors[chain], WINDOW);
      total += errors[chain];
    end
    if (total == 0) $display("FLUSH OK");
    else $display("FLUSH WRONG: %0d bits", total);
    $finish;
  end

endmodule
"""
    with open(path, "w") as handle:
        handle.write(text)


# ============================================================================
# Main
# ============================================================================

def main():
    if len(sys.argv) < 5:
        fail("usage: scan_flush.py TOP WORK MODELS NETLIST...")
    top, work, model_list = sys.argv[1:4]
    netlists = [os.path.abspath(path) for path in sys.argv[4:]]
    for path in [model_list] + netlists:
        if not os.path.isfile(path):
            fail(f"no file {path}")
    with open(model_list) as handle:
        models = [os.path.abspath(line.strip()) for line in handle if line.strip()]
    for path in models:
        if not os.path.isfile(path):
            fail(f"no model {path}")
    os.makedirs(work, exist_ok=True)
    work = os.path.abspath(work)
    start = time.time()

    module = flatten(top, work, models, netlists)
    chains, faults, flop_count = trace_chains(module)
    for chain, length, parity in chains:
        print(f"trace: chain {chain}, {length} flops, {'inverting' if parity else 'not inverting'}")
    if faults:
        for fault in faults:
            print(f"trace: {fault}")
        fail(f"{len(faults)} faults in the chains of {top}")

    bench = f"{work}/scan_flush_tb.sv"
    write_bench(top, module, chains, bench)

    # The shift runs for a few thousand cycles only, so the model is compiled
    # without C++ optimization, which takes the longest at the top.
    run(["verilator", "--binary", "--top-module", "scan_flush_tb", "--Mdir", f"{work}/obj",
         "-j", THREADS, "--build-jobs", THREADS, "--x-assign", "unique", "--x-initial", "unique",
         "-O1", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", bench] + models + netlists, f"{work}/build.log")
    run([f"{work}/obj/Vscan_flush_tb", "+verilator+rand+reset+2", "+verilator+seed+7"],
        f"{work}/run.log")

    with open(f"{work}/run.log") as handle:
        log = handle.read()
    print("".join(line + "\n" for line in log.splitlines() if line.startswith("chain ")), end="")
    seconds = time.time() - start
    if "FLUSH OK" not in log:
        fail(f"{top}: patterns lost or late, see {work}/run.log ({seconds:.0f} s)")
    print(f"SCAN FLUSH PASS: {top}, {len(chains)} chains, {flop_count} flops, "
          f"{WINDOW} bits each at exactly the traced length ({seconds:.0f} s)")


if __name__ == "__main__":
    main()
