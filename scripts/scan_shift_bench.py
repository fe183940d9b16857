#!/usr/bin/env python3
"""Write the scan shift testbench for a stitched netlist and its chain table."""
import re
import sys

CHAINS = 16
EXTRA_CYCLES = 16
TABLE_HEADER = ["chain", "domain", "position", "instance", "inversions"]
PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
GATE = "ICGx1_ASAP7_75t_L"
GATE_PINS = {"CLK", "ENA", "SE", "GCLK"}
BUFFERS = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTERS = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
CONSTANT = re.compile(r"\d*'[bh][0-9a-fA-F]+")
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

  // Each chain's expected contents shift along with it, so all flops are
  // compared in one vector operation and only a mismatch is searched bit by bit.
  logic [LONGEST-1:0] shifted [CHAINS];

  always @(negedge clk) begin
    logic [LONGEST-1:0] wrong;
    logic expected;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (edges >= length[chain]) begin
        expected = history[edges - length[chain]][chain] ^ flip[chain][length[chain] - 1];
        out_checks[chain]++;
        if (scan_out[chain] !== expected) begin
          out_errors[chain]++;
        end
      end
      if (edges > 0) begin
        shifted[chain] = {shifted[chain][LONGEST-2:0], history[edges - 1][chain]};
      end
      wrong = (state(chain) ^ flip[chain] ^ shifted[chain]) & ~({LONGEST{1'b1}} << (edges < length[chain] ? edges : length[chain]));
      if (wrong !== '0) begin
        for (int position = 0; position < LONGEST; position++) begin
          if (wrong[position] !== 1'b0) begin
            flop_errors[chain]++;
            if (first_flop[chain] < 0) begin
              first_flop[chain] = position;
            end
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


def net_names(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [part.strip() for part in expression.strip("{}").split(",")]
    return [expression]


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
    wires = set()
    aliases = {}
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
        if kind == "wire":
            names = re.sub(r"^\s*wire\s*(\[[^\]]*\])?", "", statement)
            wires.update(name.strip().lstrip("\\") for name in names.split(","))
            continue
        if kind == "assign":
            alias = re.fullmatch(r"\s*assign\s+(\\\S+|[\w$\[\]]+)\s*=\s*(\\\S+|[\w$\[\]']+)\s*", statement)
            if not alias:
                fail(f"unparsed statement: {' '.join(words)[:120]}")
            aliases[alias.group(1)] = alias.group(2)
            continue
        if kind in KEYWORDS:
            continue
        cell = re.fullmatch(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*", statement, re.S)
        if not cell:
            fail(f"unparsed statement: {' '.join(words)[:120]}")
        name = cell.group(2)
        if name.startswith("\\"):
            name = name[1:]
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()\\])*)\)", cell.group(3)):
            pins[pin] = net_names(expression)
        instances[name] = (cell.group(1), pins)
    if not ports:
        fail(f"no ports in {top}: {header.strip()[:80]}")

    # Verilog keeps nets and instances in one name space, so Icarus rejects both.
    clashes = sorted(wires & set(instances))
    if clashes:
        fail(f"{len(clashes)} instances share their name with a net, first {clashes[0]}")
    return ports, instances, aliases


def output_pins(cell_models):
    outputs = {}
    text = open(cell_models).read()
    for module in re.finditer(r"^module\s+(\w+)\b(.*?)^endmodule", text, re.S | re.M):
        outputs[module.group(1)] = set(re.findall(r"^\s*output\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", module.group(2), re.M))
    for master, pins in outputs.items():
        if not pins:
            fail(f"no output pin read for model {master}")
    outputs[GATE] = {"GCLK"}
    outputs["fakeram_256x64"] = {"rd_out"}
    return outputs


class Netlist:
    def __init__(self, ports, instances, aliases, outputs):
        self.instances = instances
        self.aliases = aliases
        self.drivers = {}
        self.gates = set()
        for name, (direction, width) in ports.items():
            if direction == "input":
                for bit in range(width):
                    self.drive(port_bit(name, width, bit), ("port", name, bit))
        for name, (master, pins) in instances.items():
            for pin in outputs.get(master, ()):
                for net in pins.get(pin, ()):
                    self.drive(net, (name, master, pin))

    def net(self, name):
        seen = 0
        while name in self.aliases:
            name = self.aliases[name]
            seen += 1
            if seen > len(self.aliases):
                fail(f"assignments loop at {name}")
        return name

    def drive(self, net, driver):
        self.drivers.setdefault(self.net(net), []).append(driver)

    def driver(self, net):
        drivers = self.drivers.get(self.net(net), [])
        if len(drivers) > 1:
            fail(f"net {net} has {len(drivers)} drivers")
        return drivers[0] if drivers else None

    def pin(self, instance, pin):
        nets = self.instances[instance][1].get(pin)
        if not nets or len(nets) != 1:
            fail(f"{instance}: pin {pin} unconnected")
        return nets[0]

    # Back from a net through buffers and inverters, and through clock gates
    # when asked, to whatever else drives it
    def source(self, net, through_gates=False):
        inversions = 0
        for step in range(len(self.instances) + 1):
            driver = self.driver(net)
            if driver is None or driver[0] == "port":
                return driver, inversions, net, step
            instance, master, pin = driver
            if BUFFERS.match(master):
                net = self.pin(instance, "A")
            elif INVERTERS.match(master):
                net = self.pin(instance, "A")
                inversions += 1
            elif through_gates and master.startswith("ICG") and pin == "GCLK":
                self.gates.add(instance)
                net = self.pin(instance, "CLK")
            else:
                return driver, inversions, net, step
        fail(f"combinational loop through net {net}")


def port_bit(name, width, bit):
    return f"{name}[{bit}]" if width > 1 else name


def describe(driver, net):
    if driver is None and CONSTANT.fullmatch(net):
        return f"constant {net}"
    if driver is None:
        return f"undriven net {net}"
    if driver[0] == "port":
        return f"port {driver[1]}"
    return f"{driver[0]} ({driver[1]}) pin {driver[2]}"


def trace_chain(netlist, chain, flops):
    # Walk back from scan_out through QN, buffers and inverters to scan_in,
    # counting inversions from scan_out upward
    rows = []
    net = f"scan_out[{chain}]"
    inversions = 0
    cells = 0
    while True:
        if len(rows) > flops:
            fail(f"chain {chain}: more than {flops} flops traced, loop in the chain")
        driver, stages, reached, steps = netlist.source(net)
        inversions += stages
        cells += steps
        if driver is None and CONSTANT.fullmatch(reached):
            fail(f"chain {chain}: tied to {reached} after {len(rows)} flops from scan_out")
        if driver is None:
            fail(f"chain {chain}: net {reached} after {len(rows)} flops from scan_out has no driver")
        if driver[0] == "port":
            if driver[1:] != ("scan_in", chain):
                fail(f"chain {chain}: reaches port {driver[1]}[{driver[2]}] instead of scan_in[{chain}]")
            break
        instance, master, pin = driver
        if pin != "QN" or not {"SI", "SE", "CLK"} <= set(netlist.instances[instance][1]):
            fail(f"chain {chain}: net {reached} after {len(rows)} flops from scan_out is driven by "
                 f"{instance} ({master}) pin {pin}")
        inversions += 1
        rows.append([instance, inversions])
        net = netlist.pin(instance, "SI")

    # Inversions from scan_in to each flop's SI
    rows.reverse()
    return [(position, instance, inversions - upward) for position, (instance, upward) in enumerate(rows)], cells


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
    ports, instances, aliases = read_netlist(netlist, "parula_fgu")
    table_chains, domains = read_table(table)

    # ports and table
    if sorted(table_chains) != list(range(CHAINS)):
        fail(f"{len(table_chains)} chains found ({sorted(table_chains)}), expected 0 to {CHAINS - 1}")
    for port in ("clk", "axi_clk", "scan_en", "scan_in", "scan_out"):
        if port not in ports:
            fail(f"netlist has no port {port}")
    if ports["scan_in"][1] != CHAINS or ports["scan_out"][1] != CHAINS:
        fail(f"scan ports are not {CHAINS} bits wide")
    listed = set()
    for chain, rows in table_chains.items():
        for position, instance, inversions in rows:
            if instance not in instances:
                fail(f"chain {chain} position {position}: no instance {instance} in the netlist")
            if not {"SI", "SE", "QN"} <= instances[instance][1].keys():
                fail(f"chain {chain} position {position}: {instance} ({instances[instance][0]}) is not a scan flop")
            if instance in listed:
                fail(f"{instance} is in more than one chain")
            listed.add(instance)
    # Unused spare flops stay off the chains with SI on their group's tie net.
    # An ECO that uses one puts it in a chain and in the table.
    unlisted = [name for name, (master, pins) in instances.items() if "SI" in pins and name not in listed
                and not (name.startswith("spare_") and all(net.startswith("spare_") for net in pins["SI"]))]
    if unlisted:
        fail(f"{len(unlisted)} scan flops in no chain, first {unlisted[0]}")

    # models for every master
    models = set(re.findall(r"^module\s+(\w+)", open(cell_models).read(), re.M))
    models.add(GATE)
    outputs = output_pins(cell_models)
    blank = []
    gates = []
    for master in sorted({master for master, pins in instances.values()} - models):
        if master == "fakeram_256x64":
            continue
        used = [pins for m, pins in instances.values() if m == master]
        if PHYSICAL_CELLS.match(master) and all(not pins for pins in used):
            blank.append(master)
            continue
        if re.fullmatch(r"ICG\w+_ASAP7_75t_\w+", master) and all(pins.keys() <= GATE_PINS for pins in used):
            gates.append(master)
            outputs[master] = {"GCLK"}
            continue
        fail(f"no model for cell {master}")
    with open(stubs, "w") as out:
        out.write("// SRAM black box, empty physical cells, other clock gates on the ICGx1 model\n")
        out.write("module fakeram_256x64 (output [63:0] rd_out, input [7:0] addr_in, input we_in,\n")
        out.write("  input [63:0] wd_in, input clk, input ce_in);\n")
        out.write("endmodule\n")
        for master in blank:
            out.write(f"module {master};\nendmodule\n")
        for master in gates:
            out.write(f"module {master} (input CLK, input ENA, input SE, output GCLK);\n")
            out.write(f"  {GATE} gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\n")
            out.write("endmodule\n")

    # chains traced in the netlist against the table
    circuit = Netlist(ports, instances, aliases, outputs)
    chains = {}
    buffers = 0
    for chain in range(CHAINS):
        rows = table_chains[chain]
        traced, cells = trace_chain(circuit, chain, len(instances))
        buffers += cells
        for position in range(min(len(rows), len(traced))):
            if traced[position][1] != rows[position][1]:
                fail(f"chain {chain} position {position}: {traced[position][1]} in the netlist, "
                     f"{rows[position][1]} in the table")
            if traced[position][2] % 2 != rows[position][2] % 2:
                fail(f"chain {chain} position {position}: {traced[position][2]} inversions ahead of "
                     f"{traced[position][1]} in the netlist, {rows[position][2]} in the table")
        if len(traced) != len(rows):
            fail(f"chain {chain}: {len(traced)} flops from scan_in to scan_out, {len(rows)} in the table")
        chains[chain] = traced

    # clock and scan enable of every chain flop
    for chain, rows in chains.items():
        for position, instance, inversions in rows:
            driver, stages, reached, steps = circuit.source(circuit.pin(instance, "CLK"), through_gates=True)
            if driver != ("port", domains[chain], 0) or stages % 2:
                fail(f"chain {chain} position {position}: clock of {instance} comes from "
                     f"{describe(driver, reached)} with {stages} inversions, not from {domains[chain]}")
            driver, stages, reached, steps = circuit.source(circuit.pin(instance, "SE"))
            if driver != ("port", "scan_en", 0) or stages % 2:
                fail(f"chain {chain} position {position}: SE of {instance} comes from "
                     f"{describe(driver, reached)} with {stages} inversions, not from scan_en")
    for gate in sorted(circuit.gates):
        driver, stages, reached, steps = circuit.source(circuit.pin(gate, "SE"))
        if driver != ("port", "scan_en", 0) or stages % 2:
            fail(f"clock gate {gate}: SE comes from {describe(driver, reached)} with {stages} inversions, "
                 f"not from scan_en")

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
    print(f"scan_shift_bench: {CHAINS} chains traced, longest {longest}, {len(listed)} flops, "
          f"{buffers} buffers and inverters between them, {len(circuit.gates)} clock gates, {cycles} cycles")


main()
