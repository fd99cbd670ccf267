#!/usr/bin/env python3
# =====================================================================
# scan_tb.py   scan shift testbench from a netlist and chain list
# =====================================================================

import argparse
import re
import sys

SHIFT_MARGIN = 128
PERIOD_NS    = 10.0


def fail(message):
    print(f"scan_tb.py: {message}", file=sys.stderr)
    sys.exit(1)


def read_ports(netlist, top):
    """Ports of module TOP, in declaration order, as (direction, msb, lsb, name)."""
    ports = []
    inside = False
    declaration = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);")
    with open(netlist) as source:
        for line in source:
            if not inside:
                if re.match(rf"^\s*module\s+{re.escape(top)}\b", line):
                    inside = True
                continue
            if re.match(r"^\s*endmodule\b", line):
                break
            match = declaration.match(line)
            if match:
                direction, msb, lsb, names = match.groups()
                for name in names.split(","):
                    name = name.strip()
                    if name:
                        ports.append((direction, msb, lsb, name))
            elif ports and re.match(r"^\s*[A-Za-z_\\]\S*\s+\S+\s*\(", line):
                break
    if not inside:
        fail(f"{netlist} has no module {top}")
    if not ports:
        fail(f"module {top} in {netlist} declares no ports")
    return ports


def count_scan_flops(netlist, top):
    """Scan flop instances in module TOP."""
    count = 0
    inside = False
    with open(netlist) as source:
        for line in source:
            if not inside:
                inside = re.match(rf"^\s*module\s+{re.escape(top)}\b", line) is not None
                continue
            if re.match(r"^\s*endmodule\b", line):
                break
            if re.match(r"^\s*SDF[HL]x\w+\s", line):
                count += 1
    return count


def read_chains(path):
    """Chains as (index, clock, length, inverting)."""
    chains = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words or words[0].startswith("#") or not words[0].isdigit():
                continue
            if len(words) < 3 or not words[2].isdigit():
                fail(f"{path}:{number}: expected index, clock and length")
            length = int(words[2])
            inversions = int(words[3]) if len(words) > 3 else length
            if length < 1:
                fail(f"{path}:{number}: chain of length {length}")
            chains.append((int(words[0]), words[1], length, inversions % 2 == 1))
    if not chains:
        fail(f"{path} lists no chains")
    return chains


def main():
    parser = argparse.ArgumentParser(description="Scan shift testbench of one level.")
    parser.add_argument("netlist")
    parser.add_argument("top")
    parser.add_argument("chains", help="chain list: index, clock, length, inversions")
    parser.add_argument("out_tb")
    parser.add_argument("--block", action="append", default=[], metavar="CHAINS:FIRST:COPIES",
                        help="a hardened block's chain list, copied from scan port FIRST on")
    arguments = parser.parse_args()
    netlist, top, chain_file, out_tb = arguments.netlist, arguments.top, arguments.chains, arguments.out_tb
    blocks = arguments.block

    ports = read_ports(netlist, top)
    widths = {name: (msb, lsb) for _, msb, lsb, name in ports}
    for name in ("scan_en", "scan_in", "scan_out"):
        if name not in widths:
            fail(f"module {top} has no port {name}")
    msb, lsb = widths["scan_in"]
    port_count = int(msb) - int(lsb) + 1 if msb is not None else 1

    # Chains of the level, then those of each block copy. A flop left out
    # of every chain would pass the shift, so the level's chains must hold
    # all of its scan flops.
    chains = [(index, clock, length, inverting, chain_file)
              for index, clock, length, inverting in read_chains(chain_file)]
    flops = count_scan_flops(netlist, top)
    listed = sum(length for _, _, length, _, _ in chains)
    if flops != listed:
        fail(f"{top} has {flops} scan flops, and {chain_file} lists {listed} in its chains")
    for block in blocks:
        try:
            path, first, copies = block.rsplit(":", 2)
            first, copies = int(first), int(copies)
        except ValueError:
            fail(f"--block {block}: expected CHAINS:FIRST:COPIES")
        block_chains = read_chains(path)
        span = max(index for index, _, _, _ in block_chains) + 1
        for copy in range(copies):
            for index, clock, length, inverting in block_chains:
                chains.append((first + copy * span + index, clock, length, inverting,
                               f"{path} copy {copy}"))

    used = {}
    for index, _, _, _, origin in chains:
        if index >= port_count:
            fail(f"chain {index} of {origin} has no scan port (scan_in has {port_count} bits)")
        if index in used:
            fail(f"scan port {index} is listed by {used[index]} and {origin}")
        used[index] = origin
    unused = sorted(set(range(port_count)) - set(used))
    if unused:
        fail(f"scan ports with no chain listed: {unused}")

    clocks = sorted({clock for _, clock, _, _, _ in chains})
    for clock in clocks:
        if clock not in widths or widths[clock][0] is not None:
            fail(f"chain clock {clock} is not a one-bit input of {top}")
    chains.sort()
    shifts = max(length for _, _, length, _, _ in chains) + SHIFT_MARGIN

    # Testbench text
    lines = []
    add = lines.append
    add("`timescale 1ns/1ps")
    add("")
    add("module scan_shift_tb;")
    add("")
    add(f"  localparam int CHAINS = {len(chains)};")
    add(f"  localparam int SHIFTS = {shifts};")
    add("  localparam int PORT   [CHAINS] = '{" + ", ".join(str(c[0]) for c in chains) + "};")
    add("  localparam int LENGTH [CHAINS] = '{" + ", ".join(str(c[2]) for c in chains) + "};")
    add("  localparam bit INVERT [CHAINS] = '{" + ", ".join(str(int(c[3])) for c in chains) + "};")
    add("")
    for direction, msb, lsb, name in ports:
        vector = f" [{msb}:{lsb}]" if msb is not None else ""
        if direction == "input":
            value = "1'b1" if name == "scan_en" else "'0"
            add(f"  logic{vector} {name} = {value};")
        else:
            add(f"  wire{vector} {name};")
    add("")
    add(f"  {top} dut (")
    add(",\n".join(f"    .{name} ({name})" for _, _, _, name in ports))
    add("  );")
    add("")
    add("  // Every chain clock toggles on the same edges")
    add("  initial begin")
    add(f"    #{PERIOD_NS / 2};")
    add("    forever begin")
    add("      " + " ".join(f"{clock} = 1'b1;" for clock in clocks))
    add(f"      #{PERIOD_NS / 2};")
    add("      " + " ".join(f"{clock} = 1'b0;" for clock in clocks))
    add(f"      #{PERIOD_NS / 2};")
    add("    end")
    add("  end")
    add("")
    add(SHIFT_BODY.rstrip("\n").replace("{clock}", clocks[0]).replace("{settle}", str(PERIOD_NS * 3 / 4)))
    add("")
    add("endmodule")

    with open(out_tb, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"scan_tb.py: {len(chains)} chains, {shifts} shifts, clocks {' '.join(clocks)}")


# Bit s of chain c goes in ahead of rising edge s and comes out of a
# chain of length L after edge s + L - 1, inverted where the chain
# inverts. Falling-edge flops lead a chain, so inputs change and outputs
# are read a quarter period before the rising edge, clear of both edges.
SHIFT_BODY = """
  function automatic bit pattern(int chain, int shift);
    int unsigned x = shift * 32'h9E37_79B1 ^ (chain + 1) * 32'h85EB_CA6B;
    x ^= x >> 15;
    x *= 32'h2C1B_3C6D;
    x ^= x >> 12;
    return x[7];
  endfunction

  int errors  = 0;
  int reports = 0;
  int compared [CHAINS];
  int wrong    [CHAINS];
  int broken  = 0;

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      compared[c] = 0;
      wrong[c]    = 0;
      scan_in[PORT[c]] = pattern(c, 1);
    end
    for (int edge_count = 1; edge_count <= SHIFTS; edge_count++) begin
      @(posedge {clock});
      #({settle});
      for (int c = 0; c < CHAINS; c++) begin
        if (edge_count >= LENGTH[c]) begin
          logic expected;
          expected = pattern(c, edge_count - LENGTH[c] + 1) ^ INVERT[c];
          compared[c]++;
          if (scan_out[PORT[c]] !== expected) begin
            errors++;
            wrong[c]++;
            if (reports < 20) begin
              reports++;
              $display("chain %0d (port %0d, length %0d): after edge %0d scan_out is %b, expected %b",
                       c, PORT[c], LENGTH[c], edge_count, scan_out[PORT[c]], expected);
            end
          end
        end
        scan_in[PORT[c]] = pattern(c, edge_count + 1);
      end
    end
    for (int c = 0; c < CHAINS; c++) begin
      if (compared[c] < SHIFTS - LENGTH[c] + 1) begin
        errors++;
        $display("chain %0d: %0d bits compared", c, compared[c]);
      end
      if (wrong[c] > 0) begin
        broken++;
        $display("chain %0d (port %0d): %0d of %0d bits wrong", c, PORT[c], wrong[c], compared[c]);
      end
    end
    $display("scan shift: %0d chains, %0d shifts, %0d failing chains, %0d wrong bits",
             CHAINS, SHIFTS, broken, errors);
    if (errors == 0) $display("SCAN SHIFT PASS");
    else $error("SCAN SHIFT FAIL");
    $finish;
  end
"""


if __name__ == "__main__":
    main()
