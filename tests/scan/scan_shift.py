#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

PREAMBLE = "01" * 16 + "0011" * 8
SEARCH_WINDOW = 64
PROGRESS_EVERY = 2000
GATE_PINS = ("CLK", "ENA", "SE", "GCLK")
GATE_MODEL = """module {name} (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always @*
    if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def report(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1


class Cells:
    """Sort model cells into scan flops, latches, buffers and inverters."""

    def __init__(self, models):
        self.models = models
        self.kind = {}
        for name, model in models.items():
            inputs = [port for port, direction in model.direction.items() if direction == "input"]
            outputs = [port for port, direction in model.direction.items() if direction == "output"]
            body = re.sub(r"\s+", "", model.text)
            if "SI" in inputs and "SE" in inputs and "posedge" in body and len(outputs) == 1:
                self.kind[name] = ("flop", outputs[0], outputs[0].endswith("N"))
            elif set(inputs) == {"CLK", "D"} and len(outputs) == 1 and "posedge" not in body and "always" in body:
                self.kind[name] = ("latch", outputs[0], outputs[0].endswith("N"))
            elif len(inputs) == 1 and len(outputs) == 1:
                if f"assign{outputs[0]}={inputs[0]};" in body:
                    self.kind[name] = ("buffer", outputs[0], False, inputs[0])
                elif f"assign{outputs[0]}=~{inputs[0]};" in body:
                    self.kind[name] = ("buffer", outputs[0], True, inputs[0])

    def direction(self, master, pin, modules):
        if master in modules:
            return modules[master].direction.get(pin)
        if master in self.models:
            return self.models[master].direction.get(pin)
        return None


class Design:
    """Connectivity of each structural module, with assigns merged into one net."""

    def __init__(self, modules, cells, sub_scan):
        self.modules = modules
        self.cells = cells
        self.sub_scan = sub_scan
        self.views = {}

    def view(self, name):
        if name in self.views:
            return self.views[name]
        module = self.modules[name]
        parent = {}

        def find(bit):
            while parent.get(bit, bit) != bit:
                parent[bit] = parent.get(parent[bit], parent[bit])
                bit = parent[bit]
            return bit

        for left, right in module.assigns:
            for target, source in zip(reversed(left), reversed(right)):
                parent[find(target)] = find(source)

        loads = {}
        for master, instance, pins in module.instances:
            for pin, bits in pins.items():
                if master in self.modules:
                    high, low = self.modules[master].ranges.get(pin, (0, 0))
                    step = -1 if high >= low else 1
                    port_bits = ([f"{pin}[{bit}]" for bit in range(high, low + step, step)]
                                 if pin in self.modules[master].ranges else [pin])
                else:
                    port_bits = [pin]
                if self.cells.direction(master, pin, self.modules) == "output":
                    continue
                for port_bit, bit in zip(reversed(port_bits), reversed(bits)):
                    loads.setdefault(find(bit), []).append((master, instance, port_bit))
        ports = {}
        for port in module.ports:
            if module.direction.get(port) == "output":
                for bit in netlist.expand(module, port):
                    ports.setdefault(find(bit), []).append(bit)
        view = {"find": find, "loads": loads, "ports": ports,
                "pins": {instance: (master, pins) for master, instance, pins in module.instances}}
        self.views[name] = view
        return view

    def pin_net(self, module_name, instance, port_bit):
        view = self.view(module_name)
        master, pins = view["pins"][instance]
        name, _, index = port_bit.partition("[")
        bits = pins.get(name, [])
        if not index:
            return view["find"](bits[0]) if bits else None
        high, low = self.modules[master].ranges[name]
        position = (high - int(index.rstrip("]"))) if high >= low else (int(index.rstrip("]")) - high)
        return view["find"](bits[position]) if 0 <= position < len(bits) else None

    def trace(self, module_name, start, scan_out, visited):
        """Follow one chain from a net to a scan output bit of the module."""
        view = self.view(module_name)
        find = view["find"]
        net = find(start)
        length = 0
        parity = 0
        flops = []
        while True:
            # Gather the net and every net that buffers and inverters repeat it on
            frontier = [(net, 0)]
            seen = {net}
            successors = []
            for current, inverted in frontier:
                for master, instance, port_bit in view["loads"].get(current, []):
                    kind = self.cells.kind.get(master)
                    if kind and kind[0] == "buffer" and port_bit == kind[3]:
                        repeated = self.pin_net(module_name, instance, kind[1])
                        if repeated is not None and repeated not in seen:
                            seen.add(repeated)
                            frontier.append((repeated, inverted ^ kind[2]))
                    elif kind and kind[0] == "flop" and port_bit == "SI":
                        successors.append(("flop", master, instance, inverted))
                    elif kind and kind[0] == "latch" and port_bit == "D":
                        successors.append(("latch", master, instance, inverted))
                    elif master in self.sub_scan and port_bit.startswith(self.sub_scan[master][0] + "["):
                        successors.append(("block", master, instance, inverted, port_bit))
                for bit in view["ports"].get(current, []):
                    if bit.startswith(scan_out + "["):
                        successors.append(("out", None, bit, inverted))
            if len(successors) != 1:
                where = "ends" if not successors else f"forks into {len(successors)}"
                return {"error": f"{where} at net {net} after {length} flops", "length": length, "flops": flops}
            step = successors[0]
            parity ^= step[3]
            if step[0] == "out":
                return {"length": length, "parity": parity, "end": step[2], "flops": flops}
            if step[0] in ("flop", "latch"):
                instance = step[2]
                if instance in visited:
                    return {"error": f"loops back to {instance}", "length": length, "flops": flops}
                visited.add(instance)
                kind = self.cells.kind[step[1]]
                if step[0] == "flop":
                    length += 1
                    flops.append(instance)
                parity ^= kind[2]
                net = self.pin_net(module_name, instance, kind[1])
            else:
                master, instance, port_bit = step[1], step[2], step[4]
                inner = self.trace(master, port_bit, self.sub_scan[master][1], set())
                if "error" in inner:
                    return {"error": f"in {instance}: {inner['error']}", "length": length, "flops": flops}
                length += inner["length"]
                parity ^= inner["parity"]
                flops.extend(f"{instance}/{flop}" for flop in inner["flops"])
                net = self.pin_net(module_name, instance, inner["end"])
            if net is None:
                return {"error": f"output of {step[2]} is open after {length} flops", "length": length, "flops": flops}

    def scan_flops(self, module_name, prefix=""):
        flops = []
        for master, instance, _ in self.modules[module_name].instances:
            kind = self.cells.kind.get(master)
            if kind and kind[0] == "flop":
                flops.append(prefix + instance)
            elif master in self.modules:
                flops.extend(self.scan_flops(master, f"{prefix}{instance}/"))
        return flops


def summary(results):
    print(f"{results.passed} passed, {results.failed} failed")
    return 0 if results.failed == 0 else 1


def bench_text(top, ports, ranges, scan_in, scan_out, scan_enable, clock, chains, cycles, work):
    width = len(chains)
    lines = ["`timescale 1ns / 1ps", "", "module scan_bench;", ""]
    lines.append(f"  localparam int CYCLES = {cycles};")
    lines.append(f"  logic [{width - 1}:0] pattern [0:CYCLES-1];")
    lines.append(f"  logic [{width - 1}:0] chain_in;")
    lines.append(f"  wire [{width - 1}:0] chain_out;")
    lines.append("  logic clock = 1'b0;")
    lines.append("  integer response;")
    driven = []
    connections = []
    for port, direction in ports:
        bits = ranges.get(port)
        size = abs(bits[0] - bits[1]) + 1 if bits else 1
        declared = f"[{size - 1}:0] " if bits else ""
        if port == clock:
            connections.append(f".{port}(clock)")
        elif port == scan_enable:
            connections.append(f".{port}(1'b1)")
        elif port == scan_in:
            connections.append(f".{port}(chain_in)")
        elif port == scan_out:
            connections.append(f".{port}(chain_out)")
        elif direction == "input":
            lines.append(f"  logic {declared}input_{port};")
            connections.append(f".{port}(input_{port})")
            driven.append((port, size))
        else:
            connections.append(f".{port}()")
    lines.append("")
    lines.append(f"  {top} dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines.append("  );")
    lines.append("")
    lines.append("  always #5 clock = ~clock;")
    lines.append("")
    lines.append("  // Shift the pattern in and record the chain outputs")
    lines.append("  initial begin")
    lines.append(f'    $readmemb("{work}/pattern.txt", pattern);')
    lines.append(f'    response = $fopen("{work}/response.txt", "w");')
    lines.append(f"    chain_in = '0;")
    for port, size in driven:
        lines.append(f"    input_{port} = '0;")
    lines.append("    for (int cycle = 0; cycle < CYCLES; cycle++) begin")
    lines.append("      @(negedge clock);")
    lines.append("      #1;")
    lines.append('      $fwrite(response, "%b\\n", chain_out);')
    lines.append("      chain_in = pattern[cycle];")
    for port, size in driven:
        words = ", ".join(["$urandom"] * ((size + 31) // 32))
        lines.append(f"      input_{port} = {{{words}}};")
    lines.append(f"      if (cycle % {PROGRESS_EVERY} == 0)")
    lines.append('        $display("scan bench: cycle %0d of %0d", cycle, CYCLES);')
    lines.append("    end")
    lines.append("    $fclose(response);")
    lines.append('    $display("scan bench: done");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def compare(pattern, response, chain, length, parity):
    """Count mismatches at the traced length and find the delay at which the output does match."""
    sent = [row[-1 - chain] for row in pattern]
    seen = [row[-1 - chain] if len(row) > chain else "?" for row in response]
    flip = {"0": "1", "1": "0"}

    def mismatches(delay, invert):
        count = 0
        first = None
        for cycle in range(delay, len(seen)):
            wanted = flip[sent[cycle - delay]] if invert else sent[cycle - delay]
            if seen[cycle] != wanted:
                count += 1
                if first is None:
                    first = cycle
        return count, first

    count, first = mismatches(length, parity)
    checked = len(seen) - length
    found = None
    if count:
        for delay in range(max(0, length - SEARCH_WINDOW), length + SEARCH_WINDOW + 1):
            for invert in (0, 1):
                if delay < len(seen) and mismatches(delay, invert)[0] == 0:
                    found = (delay, invert)
                    break
            if found:
                break
    return count, first, checked, found


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
    parser.add_argument("--netlist", action="append", required=True, help="structural netlist, repeatable")
    parser.add_argument("--models", action="append", default=[], help="cell and memory models, repeatable")
    parser.add_argument("--top", required=True)
    parser.add_argument("--scan-in", required=True)
    parser.add_argument("--scan-out", required=True)
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--block", action="append", default=[],
                        help="MODULE:IN:OUT, a hardened block whose chains run from port IN to port OUT")
    parser.add_argument("--clock-gate", default=r"^ICGx",
                        help="pattern of clock gate cells (CLK, ENA, SE, GCLK) to model here when no model is given")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("command", nargs=argparse.REMAINDER, help="-- simulator command, to which -f FILES is added")
    arguments = parser.parse_args()
    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
    results = Results()
    work = Path(os.path.abspath(arguments.work))
    work.mkdir(parents=True, exist_ok=True)

    # Read the netlists and the cell models
    start = time.time()
    missing = [path for path in arguments.netlist + arguments.models if not Path(path).is_file()]
    if missing:
        results.report("inputs", False, f"cannot read {', '.join(missing)}")
        return summary(results)
    try:
        modules = netlist.read(arguments.netlist)
        models = netlist.read_models(arguments.models)
    except (ValueError, IndexError) as error:
        results.report("read", False, f"netlist not understood: {error}")
        return summary(results)
    print(f"scan: read {len(modules)} netlist modules and {len(models)} models in {time.time() - start:.1f} s",
          flush=True)
    if arguments.top not in modules:
        results.report("read", False, f"no module {arguments.top} in the netlists")
        return summary(results)
    blocks = {}
    for entry in arguments.block:
        master, inner_in, inner_out = entry.split(":")
        blocks[master] = (inner_in, inner_out)

    # Model pinless physical cells as empty and clock gates by their function, and fail on any other
    # master without a model. Cell libraries read from Liberty leave the clock gates out.
    physical = set()
    gates = set()
    absent = set()
    for name in [arguments.top] + list(blocks):
        if name not in modules:
            results.report("read", False, f"no module {name} in the netlists")
            continue
        for master, _, pins in modules[name].instances:
            if master in modules or master in models:
                continue
            if not pins:
                physical.add(master)
            elif re.match(arguments.clock_gate, master) and set(pins) == set(GATE_PINS):
                gates.add(master)
            else:
                absent.add(master)
    results.report("models", not absent, f"every cell has a model, {len(physical)} pinless physical cells, "
                   f"{len(gates)} clock gates modelled here" if not absent
                   else f"no model for {', '.join(sorted(absent)[:5])}")
    if absent or results.failed:
        return summary(results)
    extra_models = work / "extra_cells.v"
    extra_models.write_text("".join(f"module {name};\nendmodule\n" for name in sorted(physical))
                            + "".join(GATE_MODEL.format(name=name) for name in sorted(gates)))
    models.update(netlist.read_models([extra_models]))
    cells = Cells(models)
    design = Design(modules, cells, blocks)

    # Trace every chain from its input bit
    top = modules[arguments.top]
    if arguments.scan_in not in top.ranges or arguments.scan_out not in top.ranges:
        results.report("ports", False, f"{arguments.top} lacks bus ports {arguments.scan_in} and {arguments.scan_out}")
        return summary(results)
    high, low = top.ranges[arguments.scan_in]
    chains = []
    on_chains = set()
    for chain in range(min(high, low), max(high, low) + 1):
        found = design.trace(arguments.top, f"{arguments.scan_in}[{chain}]", arguments.scan_out, set())
        wanted_end = f"{arguments.scan_out}[{chain}]"
        on_chains.update(found["flops"])
        if "error" in found:
            results.report(f"trace chain {chain}", False, found["error"])
            chains.append(None)
            continue
        ok = found["end"] == wanted_end and found["length"] > 0
        results.report(f"trace chain {chain}", ok,
                       f"{found['length']} flops from {arguments.scan_in}[{chain}] to {found['end']}, "
                       f"{'inverting' if found['parity'] else 'not inverting'}")
        chains.append(found)

    # Check that no scan flop is left off the chains
    every_flop = design.scan_flops(arguments.top)
    off_chains = [flop for flop in every_flop if flop not in on_chains]
    results.report("every scan flop on a chain", not off_chains and bool(every_flop),
                   f"{len(every_flop)} scan flops, {len(off_chains)} off the chains"
                   + (f", first {off_chains[:3]}" if off_chains else ""))

    traced = [chain for chain in chains if chain is not None]
    if not traced:
        return summary(results)

    # Write a pattern longer than the longest chain: a fixed preamble, then random bits
    longest = max(chain["length"] for chain in traced)
    cycles = 2 * longest + SEARCH_WINDOW + len(PREAMBLE)
    generator = random.Random(arguments.seed)
    width = len(chains)
    columns = []
    for chain in range(width):
        bits = PREAMBLE + "".join(generator.choice("01") for _ in range(cycles - len(PREAMBLE)))
        columns.append(bits)
    pattern = ["".join(columns[chain][cycle] for chain in reversed(range(width))) for cycle in range(cycles)]
    (work / "pattern.txt").write_text("\n".join(pattern) + "\n")

    # Write the bench and its file list, then run the simulator
    ports = [(port, top.direction.get(port, "input")) for port in top.ports]
    bench = bench_text(arguments.top, ports, top.ranges, arguments.scan_in, arguments.scan_out,
                       arguments.scan_enable, arguments.clock, chains, cycles, work)
    (work / "scan_bench.sv").write_text(bench)
    files = [os.path.abspath(path) for path in arguments.models + arguments.netlist]
    files += [str(extra_models), str(work / "scan_bench.sv")]
    (work / "files.f").write_text("\n".join(files) + "\n")
    response_file = work / "response.txt"
    if response_file.exists():
        response_file.unlink()
    print(f"scan: simulating {cycles} shift cycles, log in {work / 'simulation.log'}", flush=True)
    start = time.time()
    with open(work / "simulation.log", "w") as log:
        process = subprocess.Popen(command + ["-f", str(work / "files.f")], stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if line.startswith("scan bench:"):
                print(f"  {line.strip()}", flush=True)
        code = process.wait()
    response = response_file.read_text().split() if response_file.exists() else []
    ran = code == 0 and len(response) == cycles
    results.report("simulation", ran, f"exit {code}, {len(response)} of {cycles} cycles recorded "
                   f"in {time.time() - start:.0f} s")
    if not ran:
        return summary(results)

    # Compare each chain's output with its input, delayed by its length
    for chain, found in enumerate(chains):
        if found is None:
            continue
        count, first, checked, seen = compare(pattern, response, chain, found["length"], found["parity"])
        detail = (f"{checked} bits out after {found['length']} cycles, "
                  f"{'inverted' if found['parity'] else 'true'}, {count} wrong")
        if count:
            detail += f", first in cycle {first}"
            detail += (f"; the output matches after {seen[0]} cycles, {'inverted' if seen[1] else 'true'}"
                       if seen else "; no delay within the window matches")
        results.report(f"shift chain {chain}", count == 0 and checked > found["length"], detail)

    return summary(results)


if __name__ == "__main__":
    sys.exit(main())
