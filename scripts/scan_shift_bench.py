#!/usr/bin/env python3
"""Write the scan shift testbench for a stitched netlist and its chain table."""
import re
import sys

CHAINS = 16
EXTRA_CYCLES = 16
TABLE_HEADER = ["chain", "domain", "position", "instance", "inversions"]
PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "module", "endmodule",
            "supply0", "supply1", "tri", "parameter", "localparam"}

BODY = """
  // shift mode, both clocks at 10 ns and rising together
  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  initial begin
    axi_clk = 1'b0;
    forever #5 axi_clk = ~axi_clk;
  end

  // pattern
  logic [CHAINS-1:0] history [CYCLES];
  logic [31:0] seed = 32'h2545f491;

  function automatic logic [CHAINS-1:0] next_word();
    seed = seed ^ (seed << 13);
    seed = seed ^ (seed >> 17);
    seed = seed ^ (seed << 5);
    return seed[CHAINS-1:0];
  endfunction

  int edges = 0;
  always @(posedge clk) edges <= edges + 1;

  // compare after every shift edge, then drive the next bit
  int out_checks [CHAINS];
  int out_errors [CHAINS];
  int flop_errors [CHAINS];
  int first_flop [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      out_checks[chain] = 0;
      out_errors[chain] = 0;
      flop_errors[chain] = 0;
      first_flop[chain] = -1;
    end
    history[0] = next_word();
    scan_in = history[0];
  end

  always @(negedge clk) begin
    logic [LONGEST-1:0] flops;
    logic expected;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (edges >= length[chain]) begin
        expected = history[edges - length[chain]][chain] ^ flip[chain][length[chain] - 1];
        out_checks[chain]++;
        if (scan_out[chain] !== expected) begin
          out_errors[chain]++;
        end
      end
      flops = state(chain);
      for (int position = 0; position < length[chain] && position < edges; position++) begin
        expected = history[edges - 1 - position][chain] ^ flip[chain][position];
        if (flops[position] !== expected) begin
          flop_errors[chain]++;
          if (first_flop[chain] < 0) begin
            first_flop[chain] = position;
          end
        end
      end
    end
    if (edges < CYCLES) begin
      history[edges] = next_word();
      scan_in = history[edges];
    end else begin
      report();
    end
  end

  // verdict
  task automatic report();
    int failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (out_checks[chain] > 0 && out_errors[chain] == 0 && flop_errors[chain] == 0) begin
        $display("PASS chain %0d domain %s length %0d parity %0d: %0d output checks", chain, domain[chain],
          length[chain], flip[chain][length[chain] - 1], out_checks[chain]);
      end else begin
        $display("FAIL chain %0d domain %s length %0d parity %0d: %0d of %0d outputs wrong, %0d flop values wrong, first at position %0d",
          chain, domain[chain], length[chain], flip[chain][length[chain] - 1], out_errors[chain], out_checks[chain],
          flop_errors[chain], first_flop[chain]);
        failed++;
      end
    end
    $display("SCAN SHIFT %0d passed, %0d failed", CHAINS - failed, failed);
    $finish;
  endtask
"""


def fail(message):
    sys.exit(f"scan_shift_bench: {message}")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def read_netlist(path, top):
    text = strip_comments(open(path).read())
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        fail(f"no module {top} in {path}")
    body = match.group(1)
    statements = body.split(";")
    header = statements.pop(0)

    ports = {}
    instances = {}
    for statement in statements:
        words = statement.split()
        if not words:
            continue
        kind = words[0]
        if kind in ("input", "output"):
            declaration = re.fullmatch(r"\s*(input|output)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.+?)\s*",
                                       statement, re.S)
            if not declaration:
                fail(f"unparsed port declaration: {statement.strip()}")
            width = 1
            if declaration.group(2):
                width = abs(int(declaration.group(3)) - int(declaration.group(4))) + 1
            for name in declaration.group(5).split(","):
                ports[name.strip()] = (declaration.group(1), width)
            continue
        if kind in KEYWORDS:
            continue
        cell = re.fullmatch(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*", statement, re.S)
        if not cell:
            fail(f"unparsed statement: {' '.join(words)[:120]}")
        name = cell.group(2)
        if name.startswith("\\"):
            name = name[1:]
        pins = set(re.findall(r"\.(\w+)\s*\(", cell.group(3)))
        instances[name] = (cell.group(1), pins)
    if not ports:
        fail(f"no ports in {top}: {header.strip()[:80]}")
    return ports, instances


def read_table(path):
    lines = open(path).read().splitlines()
    if not lines or lines[0].split("\t") != TABLE_HEADER:
        fail(f"unknown header in {path}: {lines[0] if lines else '(empty)'}")
    chains = {}
    domains = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(TABLE_HEADER) or not all(fields):
            fail(f"{path}:{number}: unparsed line: {line}")
        chain, domain, position, instance, inversions = fields
        try:
            chain, position, inversions = int(chain), int(position), int(inversions)
        except ValueError:
            fail(f"{path}:{number}: unparsed line: {line}")
        if domains.setdefault(chain, domain) != domain:
            fail(f"{path}:{number}: chain {chain} in two domains")
        chains.setdefault(chain, []).append((position, instance.replace("\\", ""), inversions))
    for chain, rows in chains.items():
        rows.sort()
        if [row[0] for row in rows] != list(range(len(rows))):
            fail(f"chain {chain}: positions are not 0 to {len(rows) - 1}")
    return chains, domains


def main():
    if len(sys.argv) != 6:
        fail("usage: scan_shift_bench.py NETLIST TABLE CELL_MODELS BENCH STUBS")
    netlist, table, cell_models, bench, stubs = sys.argv[1:]
    ports, instances = read_netlist(netlist, "parula_fgu")
    chains, domains = read_table(table)

    # chains against the netlist
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{len(chains)} chains found ({sorted(chains)}), expected 0 to {CHAINS - 1}")
    for port in ("clk", "axi_clk", "scan_en", "scan_in", "scan_out"):
        if port not in ports:
            fail(f"netlist has no port {port}")
    if ports["scan_in"][1] != CHAINS or ports["scan_out"][1] != CHAINS:
        fail(f"scan ports are not {CHAINS} bits wide")
    listed = set()
    for chain, rows in chains.items():
        for position, instance, inversions in rows:
            if instance not in instances:
                fail(f"chain {chain} position {position}: no instance {instance} in the netlist")
            if not {"SI", "SE", "QN"} <= instances[instance][1]:
                fail(f"chain {chain} position {position}: {instance} ({instances[instance][0]}) is not a scan flop")
            if instance in listed:
                fail(f"{instance} is in more than one chain")
            listed.add(instance)
    unlisted = [name for name, (master, pins) in instances.items() if "SI" in pins and name not in listed]
    if unlisted:
        fail(f"{len(unlisted)} scan flops in no chain, first {unlisted[0]}")

    # models for every master
    models = set(re.findall(r"^module\s+(\w+)", open(cell_models).read(), re.M))
    models.add("ICGx1_ASAP7_75t_L")
    blank = []
    for master in sorted({master for master, pins in instances.values()} - models):
        if master == "fakeram_256x64":
            continue
        if PHYSICAL_CELLS.match(master) and all(not pins for m, pins in instances.values() if m == master):
            blank.append(master)
            continue
        fail(f"no model for cell {master}")
    with open(stubs, "w") as out:
        out.write("// Black box of the SRAM and empty physical cells\n")
        out.write("module fakeram_256x64 (output [63:0] rd_out, input [7:0] addr_in, input we_in,\n")
        out.write("  input [63:0] wd_in, input clk, input ce_in);\n")
        out.write("endmodule\n")
        for master in blank:
            out.write(f"module {master};\nendmodule\n")

    longest = max(len(rows) for rows in chains.values())
    cycles = longest + EXTRA_CYCLES
    lines = []
    emit = lines.append
    emit("`timescale 1ns / 1ps")
    emit("")
    emit("module scan_shift_tb;")
    emit("")
    emit(f"  localparam int CHAINS = {CHAINS};")
    emit(f"  localparam int LONGEST = {longest};")
    emit(f"  localparam int CYCLES = {cycles};")
    emit("")

    # ports
    for name, (direction, width) in ports.items():
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input":
            emit(f"  logic {vector}{name};")
        else:
            emit(f"  wire  {vector}{name};")
    idle = {"clk": None, "axi_clk": None, "scan_in": None, "scan_en": "1'b1", "rst_n": "1'b1", "axi_rst_n": "1'b1"}
    emit("")
    emit("  initial begin")
    for name, (direction, width) in ports.items():
        if direction == "input" and idle.get(name, "'0") is not None:
            emit(f"    {name} = {idle.get(name, chr(39) + '0')};")
    emit("  end")
    connections = ",\n".join(f"    .{name} ({name})" for name in ports)
    emit("")
    emit("  parula_fgu dut (")
    emit(connections)
    emit("  );")
    emit("")

    # flop outputs by position
    for chain in range(CHAINS):
        rows = chains[chain]
        length = len(rows)
        emit(f"  wire [{length - 1}:0] chain_{chain};")
        for position, instance, inversions in rows:
            emit(f"  assign chain_{chain}[{position}] = dut.\\{instance} .QN;")
    emit("")

    # Inversions count the QN stages from scan_in to a flop's SI, so its own QN adds one more.
    emit("  int          length [CHAINS];")
    emit("  logic [LONGEST-1:0] flip [CHAINS];")
    emit("  initial begin")
    for chain in range(CHAINS):
        rows = chains[chain]
        bits = "".join(str((inversions + 1) % 2) for position, instance, inversions in reversed(rows))
        emit(f"    length[{chain}] = {len(rows)};")
        emit(f"    flip[{chain}] = LONGEST'({len(rows)}'b{bits});")
    emit("  end")
    emit("")
    emit("  function automatic logic [LONGEST-1:0] state (int chain);")
    emit("    case (chain)")
    for chain in range(CHAINS):
        emit(f"      {chain}: state = LONGEST'(chain_{chain});")
    emit("      default: state = 'x;")
    emit("    endcase")
    emit("  endfunction")
    emit("")
    emit("  string domain [CHAINS];")
    emit("  initial begin")
    for chain in range(CHAINS):
        emit(f"    domain[{chain}] = \"{domains[chain]}\";")
    emit("  end")
    emit("")
    emit(BODY)
    emit("")
    emit("endmodule")
    open(bench, "w").write("\n".join(lines) + "\n")
    print(f"scan_shift_bench: {CHAINS} chains, longest {longest}, {len(listed)} flops, {cycles} cycles")


main()
