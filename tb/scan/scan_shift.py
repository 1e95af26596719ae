# ---------------------------------------------------------------------------
# scan_shift.py  Scan chain trace and shift simulation
# ---------------------------------------------------------------------------

import argparse
import glob
import gzip
import os
import re
import subprocess
import sys
import time

TB_DIR      = os.path.dirname(os.path.abspath(__file__))
CHAIN_LIMIT = 400


def fail(message):
    print(f"SCAN SHIFT FAIL: {message}")
    sys.exit(1)


def run(command, log_path, environment=None):
    print("+ " + " ".join(command))
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=environment)
        except FileNotFoundError:
            fail(f"{command[0]} is not installed")
    with open(log_path) as log:
        output = log.read()
    return result.returncode, output


# ===========================================================================
# Liberty
# ===========================================================================

GROUP_HEAD = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{')
BRACE      = re.compile(r'[{}]')
ATTRIBUTE  = re.compile(r'(\w+)\s*:\s*("[^"]*"|[^;{}]+);')
CELL_HEAD  = re.compile(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{')
TYPE_HEAD  = re.compile(r'\btype\s*\(\s*"?(\w+)"?\s*\)\s*\{([^{}]*)\}')


def group_end(text, start):
    depth = 1
    for match in BRACE.finditer(text, start):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return match.end()
    raise ValueError("unbalanced Liberty group")


def children(text, start, end):
    position = start
    while True:
        match = GROUP_HEAD.search(text, position, end)
        if not match:
            return
        close = group_end(text, match.end())
        yield match.group(1), match.group(2).strip().strip('"'), match.end(), close - 1
        position = close


def attributes(text, start, end):
    pieces = []
    position = start
    for _, _, body_start, body_end in children(text, start, end):
        pieces.append(text[position:body_start])
        position = body_end + 1
    pieces.append(text[position:end])
    return {name: value.strip().strip('"') for name, value in ATTRIBUTE.findall("".join(pieces))}


class Cell:

    def __init__(self, name, text):
        self.name      = name
        self.text      = text
        self.pins      = {}
        self.functions = {}
        self.clocks    = []
        self.gate_pins = []
        self.state     = None
        self.gating    = None
        self.kind      = None

    def inputs(self):
        return [pin for pin, (direction, _, _) in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, (direction, _, _) in self.pins.items() if direction == "output"]

    def bits(self, pin):
        _, msb, lsb = self.pins[pin]
        if msb is None:
            return [pin]
        step = -1 if msb >= lsb else 1
        return [f"{pin}[{index}]" for index in range(msb, lsb + step, step)]


def read_cells(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        types = {}
        for name, body in TYPE_HEAD.findall(text):
            values = dict((key, value.strip()) for key, value in ATTRIBUTE.findall(body))
            types[name] = (int(values["bit_from"]), int(values["bit_to"]))
        for match in CELL_HEAD.finditer(text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            end  = group_end(text, match.end())
            cell = Cell(name, text[match.start():end])
            for kind, argument, body_start, body_end in children(text, match.end(), end - 1):
                values = attributes(text, body_start, body_end)
                if kind in ("pin", "bus"):
                    msb = lsb = None
                    if kind == "bus":
                        msb, lsb = types[values["bus_type"]]
                    cell.pins[argument] = (values.get("direction", "internal"), msb, lsb)
                    if "function" in values:
                        cell.functions[argument] = values["function"]
                    if values.get("clock") == "true":
                        cell.clocks.append(argument)
                    if values.get("clock_gate_enable_pin") == "true" or values.get("clock_gate_test_pin") == "true":
                        cell.gate_pins.append(argument)
                elif kind in ("ff", "latch"):
                    variables = [part.strip() for part in argument.split(",")]
                    cell.state = (kind, variables, values)
            cell.gating = attributes(text, match.end(), end - 1).get("clock_gating_integrated_cell")
            cells[name] = cell
    return cells


# ---- Boolean functions ----------------------------------------------------

def evaluate(expression, values):
    tokens   = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        value = both()
        while peek() in ("+", "|"):
            take()
            value |= both()
        return value

    def both():
        value = exclusive()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value &= exclusive()
        return value

    def exclusive():
        value = unary()
        while peek() == "^":
            take()
            value ^= unary()
        return value

    def unary():
        if peek() == "!":
            take()
            return 1 - unary()
        value = primary()
        while peek() == "'":
            take()
            value = 1 - value
        return value

    def primary():
        token = take()
        if token == "(":
            value = either()
            take()
            return value
        if token in ("0", "1"):
            return int(token)
        return values[token]

    return either()


def classify(cell):
    inputs  = cell.inputs()
    outputs = cell.outputs()
    if cell.gating:
        cell.kind = "gate"
    elif cell.state and cell.state[0] == "ff":
        cell.kind = "scan" if {"SI", "SE"} <= set(inputs) else "flop"
    elif cell.state:
        cell.kind = "latch"
    elif outputs and all(pin in cell.functions for pin in outputs):
        cell.kind = "logic"
        if len(inputs) == 1 and len(outputs) == 1 and cell.pins[inputs[0]][1] is None:
            function = cell.functions[outputs[0]]
            table = [evaluate(function, {inputs[0]: value}) for value in (0, 1)]
            if table == [0, 1]:
                cell.kind = "buffer"
            elif table == [1, 0]:
                cell.kind = "inverter"
    else:
        cell.kind = "macro"


def stage_polarity(cell):
    # Per output pin, 0 where it follows SI with SE high, 1 where it inverts
    # SI, and None where it depends on D
    _, variables, values = cell.state
    polarity = set()
    for shift_in in (0, 1):
        for data in (0, 1):
            state  = evaluate(values["next_state"], {"SE": 1, "SI": shift_in, "D": data})
            stored = {variables[0]: state, variables[1]: 1 - state}
            for pin in cell.outputs():
                polarity.add((pin, evaluate(cell.functions[pin], stored) ^ shift_in))
    result = {}
    for pin, inverted in polarity:
        result[pin] = inverted if result.get(pin, inverted) == inverted else None
    return result


def rising_edge(cell):
    clocked_on = cell.state[2]["clocked_on"]
    pin = re.findall(r"[A-Za-z_]\w*", clocked_on)[0]
    return pin, evaluate(clocked_on, {pin: 1}) == 1


# ===========================================================================
# Netlist
# ===========================================================================

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


class Netlist:

    def __init__(self, path):
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
        self.tokens    = []
        for escaped, name, constant, number, symbol in TOKEN.findall(text):
            if escaped or name:
                self.tokens.append(("name", escaped or name))
            elif constant:
                self.tokens.append(("constant", constant))
            elif number:
                self.tokens.append(("number", int(number)))
            else:
                self.tokens.append(("symbol", symbol))
        self.position  = 0
        self.module    = None
        self.ports     = {}
        self.buses     = {}
        self.instances = []
        self.assigns   = []
        self.parse()
        del self.tokens

    def peek(self):
        return self.tokens[self.position][1]

    def take(self):
        self.position += 1
        return self.tokens[self.position - 1][1]

    def expect(self, symbol):
        token = self.take()
        if token != symbol:
            raise ValueError(f"netlist: expected {symbol!r}, found {token!r}")

    def parse(self):
        while self.position < len(self.tokens):
            word = self.take()
            if word == "module":
                if self.module:
                    raise ValueError("netlist holds more than one module; a flat netlist is expected")
                self.module = self.take()
                while self.take() != ";":
                    pass
            elif word in ("input", "output", "inout", "wire"):
                self.declaration(word)
            elif word == "assign":
                left = self.expression()
                self.expect("=")
                right = self.expression()
                self.expect(";")
                self.assigns.append((left, right))
            elif word == "endmodule":
                continue
            else:
                self.instance(word)

    def declaration(self, word):
        msb = lsb = None
        if self.peek() == "[":
            self.take()
            msb = self.take()
            self.expect(":")
            lsb = self.take()
            self.expect("]")
        while True:
            name = self.take()
            if msb is not None:
                self.buses[name] = (msb, lsb)
            if word != "wire":
                self.ports[name] = (word, msb, lsb)
            if self.take() == ";":
                return

    def bits(self, name):
        if name not in self.buses:
            return [name]
        msb, lsb = self.buses[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def expression(self):
        kind, token = self.tokens[self.position]
        if token == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression()
                if self.take() == "}":
                    return bits
        self.take()
        if kind == "constant":
            width, digits = token.split("'")
            base  = {"b": 2, "h": 16, "d": 10, "o": 8}[digits[0].lower()]
            value = int(digits[1:].replace("_", ""), base)
            return [f"1'b{(value >> index) & 1}" for index in reversed(range(int(width)))]
        if self.peek() == "[":
            self.take()
            msb = self.take()
            if self.peek() == ":":
                self.take()
                lsb = self.take()
                self.expect("]")
                step = -1 if msb >= lsb else 1
                return [f"{token}[{index}]" for index in range(msb, lsb + step, step)]
            self.expect("]")
            return [f"{token}[{msb}]"]
        return self.bits(token)

    def instance(self, master):
        name = self.take()
        self.expect("(")
        connections = {}
        while self.peek() != ")":
            self.expect(".")
            pin = self.take()
            self.expect("(")
            connections[pin] = [] if self.peek() == ")" else self.expression()
            self.expect(")")
            if self.peek() == ",":
                self.take()
        self.expect(")")
        self.expect(";")
        self.instances.append((master, name, connections))


# ===========================================================================
# Connectivity
# ===========================================================================

class Design:

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells   = cells
        self.alias   = {}
        for left, right in netlist.assigns:
            for target, source in zip(left, right):
                self.alias[self.net(target)] = self.net(source)

        self.driver = {}
        self.loads  = {}
        for port, (direction, _, _) in netlist.ports.items():
            for bit in netlist.bits(port):
                if direction == "input":
                    self.driver[self.net(bit)] = ("port", bit)
                else:
                    self.loads.setdefault(self.net(bit), []).append(("port", bit))

        self.pins = []
        for index, (master, name, connections) in enumerate(netlist.instances):
            cell = cells[master]
            pins = {}
            for pin, nets in connections.items():
                if pin not in cell.pins:
                    raise ValueError(f"{name}: {master} has no pin {pin}")
                pin_bits = cell.bits(pin)
                if nets and len(nets) != len(pin_bits):
                    raise ValueError(f"{name}: {len(nets)} nets on {pin}, {len(pin_bits)} bits")
                direction = cell.pins[pin][0]
                for pin_bit, bit in zip(pin_bits, nets):
                    net = self.net(bit)
                    pins[pin_bit] = net
                    if direction == "output":
                        self.driver[net] = (index, pin_bit)
                    else:
                        self.loads.setdefault(net, []).append((index, pin_bit))
            self.pins.append(pins)

    def net(self, bit):
        while bit in self.alias:
            bit = self.alias[bit]
        return bit

    def master(self, index):
        return self.cells[self.netlist.instances[index][0]]

    def name(self, index):
        return self.netlist.instances[index][1]

    # ---- Clock roots ------------------------------------------------------

    def clock_root(self, net):
        inverted = 0
        seen     = set()
        while net not in seen:
            seen.add(net)
            source = self.driver.get(net)
            if source is None:
                return f"undriven net {net}", inverted
            index, pin = source
            if index == "port":
                return pin, inverted
            cell = self.master(index)
            if cell.kind in ("buffer", "inverter"):
                inverted ^= cell.kind == "inverter"
                net = self.pins[index][cell.inputs()[0]]
            elif cell.kind == "gate":
                net = self.pins[index][cell.clocks[0]]
            else:
                return f"{cell.name} {self.name(index)}", inverted
        return f"loop at {net}", inverted

    # ---- Chain successors -------------------------------------------------

    def successors(self, net, inverted, depth=0):
        found = []
        for index, pin in self.loads.get(net, []):
            if index == "port":
                match = re.fullmatch(r"scan_out\[(\d+)\]", pin)
                if match:
                    found.append(("out", int(match.group(1)), inverted))
                continue
            cell = self.master(index)
            if cell.kind == "scan" and pin == "SI":
                found.append(("flop", index, inverted))
            elif cell.kind in ("buffer", "inverter") and depth < 64:
                output = self.pins[index].get(cell.outputs()[0])
                if output is not None:
                    found += self.successors(output, inverted ^ (cell.kind == "inverter"), depth + 1)
            elif cell.kind == "block":
                match = re.fullmatch(r"scan_in\[(\d+)\]", pin)
                if match:
                    found.append(("block", (index, int(match.group(1))), inverted))
        return found


# ===========================================================================
# Trace
# ===========================================================================

def package_constants(path):
    constants = {}
    with open(path) as handle:
        for name, value in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", handle.read()):
            constants[name] = eval(value, {"__builtins__": {}}, constants)
    return constants


def trace_chains(design, constants):
    netlist  = design.netlist
    chains   = len(netlist.bits("scan_in")) if "scan_in" in netlist.ports else 0
    outputs  = len(netlist.bits("scan_out")) if "scan_out" in netlist.ports else 0
    on_chain = {}

    # Hardened blocks in channel order, for the port map of the level above
    blocks = sorted((index for index in range(len(netlist.instances)) if design.master(index).kind == "block"),
                    key=lambda index: int((re.findall(r"\d+", design.name(index)) or ["0"])[-1]))

    results = []
    for chain in range(chains):
        net      = design.net(f"scan_in[{chain}]")
        inverted = 0
        length   = 0
        flops    = 0
        domains  = set()
        edges    = set()
        seen_rising  = False
        seen_falling = False
        boundary     = False
        problems = []
        through  = []
        complete = False
        last     = f"scan_in[{chain}]"

        # Expected block and block chain of this port
        expected = None
        if blocks and chain >= constants["TOP_SCAN_CHAINS"]:
            offset   = chain - constants["TOP_SCAN_CHAINS"]
            block    = offset // constants["PART_SCAN_CHAINS"]
            if block < len(blocks):
                expected = (blocks[block], offset % constants["PART_SCAN_CHAINS"])

        while True:
            found = design.successors(net, inverted)
            if not found:
                problems.append(f"{last} reaches no scan input")
                break
            if len(found) > 1:
                problems.append(f"{last} reaches {len(found)} scan inputs")
                break
            kind, target, inverted = found[0]
            if kind == "out":
                complete = target == chain
                if not complete:
                    problems.append(f"{last} reaches scan_out[{target}]")
                break
            if kind == "block":
                index, block_chain = target
                if (index, block_chain) != expected:
                    problems.append(f"reaches {design.name(index)} scan_in[{block_chain}] against the RTL's port map")
                length += block_chain + 1
                through.append(f"{design.name(index)} scan_in[{block_chain}]")
                last    = f"{design.name(index)} scan_out[{block_chain}]"
                net     = design.pins[index].get(f"scan_out[{block_chain}]")
                continue
            if target in on_chain:
                problems.append(f"{design.name(target)} is already on chain {on_chain[target]}")
                break
            on_chain[target] = chain
            cell     = design.master(target)
            clock, edge = rising_edge(cell)
            root, clock_inverted = design.clock_root(design.pins[target].get(clock))
            rising = bool(edge ^ clock_inverted)
            domains.add(root)
            edges.add("rising" if rising else "falling")
            # Falling-edge flops stand at the head of their chain. The one
            # boundary from falling to rising passes a bit on in half a cycle,
            # so such a chain shifts out one cycle early.
            if rising:
                seen_rising = True
            elif seen_rising:
                problems.append(f"falling-edge flop {design.name(target)} after a rising-edge one")
            if rising and seen_falling and not boundary:
                boundary = True
            seen_falling |= not rising
            output   = cell.outputs()[0]
            polarity = stage_polarity(cell)[output]
            if polarity is None:
                problems.append(f"{design.name(target)} does not shift SI to {output}")
                break
            inverted ^= polarity
            length   += 1
            flops    += 1
            last      = design.name(target)
            net       = design.pins[target].get(output)

        if flops > CHAIN_LIMIT:
            problems.append(f"{flops} flops, over the limit of {CHAIN_LIMIT}")
        if len(domains) > 1:
            problems.append("mixed clocks: " + ", ".join(sorted(domains)))
        clock_text = ", ".join(f"{root} {'/'.join(sorted(edges, reverse=True))}" for root in sorted(domains))
        results.append({"chain": chain, "length": length, "flops": flops, "inverted": inverted,
                        "clock": clock_text or "-", "problems": problems,
                        "through": through, "complete": complete,
                        "shifts": length - int(boundary)})

    scan_flops = [index for index in range(len(netlist.instances)) if design.master(index).kind == "scan"]
    off_chain  = [design.name(index) for index in scan_flops if index not in on_chain]

    # Ports and blocks against the RTL
    mismatches = []
    if blocks:
        if len(blocks) != constants["CHANNELS"]:
            mismatches.append(f"{len(blocks)} hardened blocks, the RTL has {constants['CHANNELS']}")
        if chains != constants["TOP_SCAN_PORTS"]:
            mismatches.append(f"scan_in has {chains} bits, the RTL {constants['TOP_SCAN_PORTS']}")
    return chains, outputs, results, scan_flops, off_chain, mismatches


# ===========================================================================
# Models
# ===========================================================================

def declare(cell, pin):
    direction, msb, lsb = cell.pins[pin]
    width = "" if msb is None else f" [{msb}:{lsb}]"
    return f"  {direction}{width} {pin};"


def gate_model(cell):
    if cell.gating not in ("latch_posedge", "latch_posedge_precontrol", "latch_posedge_postcontrol"):
        raise ValueError(f"{cell.name}: no model for a {cell.gating} clock gate")
    clock  = cell.clocks[0]
    output = cell.outputs()[0]
    pins   = [pin for pin in cell.pins if cell.pins[pin][0] in ("input", "output")]
    lines  = [f"module {cell.name} ({', '.join(pins)});"]
    lines += [declare(cell, pin) for pin in pins]
    lines += ["  reg enable_latch;",
              f"  always @* if (!{clock}) enable_latch = {' | '.join(cell.gate_pins)};",
              f"  assign {output} = {clock} & enable_latch;",
              "endmodule", ""]
    return "\n".join(lines)


def tied_model(cell):
    pins   = [pin for pin in cell.pins if cell.pins[pin][0] in ("input", "output")]
    lines  = [f"module {cell.name} ({', '.join(pins)});"]
    lines += [declare(cell, pin) for pin in pins]
    lines += [f"  assign {pin} = 0;" for pin in cell.outputs()]
    lines += ["endmodule", ""]
    return "\n".join(lines)


def block_model(cell):
    # Chain k of a stand-in is k + 1 flops long, so that a port wired to the
    # wrong block chain shows a wrong length in simulation as well
    pins   = [pin for pin in cell.pins if cell.pins[pin][0] in ("input", "output")]
    lines  = [f"module {cell.name} ({', '.join(pins)});"]
    lines += [declare(cell, pin) for pin in pins]
    lines += [f"  assign {pin} = 0;" for pin in cell.outputs() if pin != "scan_out"]
    count  = len(cell.bits("scan_in"))
    clock  = "clk" if "clk" in cell.clocks else cell.clocks[0]
    lines += ["  genvar chain;",
              f"  for (chain = 0; chain < {count}; chain = chain + 1) begin : g_chain",
              "    reg [chain:0] stages;",
              f"    always @(posedge {clock}) stages <= #0.05 {{stages, scan_in[chain]}};",
              "    assign scan_out[chain] = stages[chain];",
              "  end",
              "endmodule", ""]
    return "\n".join(lines)


def wrapper(netlist, clocks, chains):
    lines = ["module scan_dut (clock, scan_en, scan_in, scan_out);",
             "  input clock;",
             "  input scan_en;",
             f"  input [{chains - 1}:0] scan_in;",
             f"  output [{chains - 1}:0] scan_out;",
             f"  {netlist.module} dut ("]
    connections = []
    for port, (direction, msb, lsb) in netlist.ports.items():
        if port in clocks:
            connections.append(f"    .{port}(clock)")
        elif port in ("scan_en", "scan_in", "scan_out"):
            connections.append(f"    .{port}({port})")
        elif direction == "input":
            width = 1 if msb is None else abs(msb - lsb) + 1
            connections.append(f"    .{port}({width}'d0)")
        else:
            connections.append(f"    .{port}()")
    lines += [",\n".join(connections), "  );", "endmodule", ""]
    return "\n".join(lines)


# ===========================================================================
# Main
# ===========================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", help="placed or routed OpenROAD database")
    parser.add_argument("--netlist", help="flat Verilog netlist, in place of --db")
    parser.add_argument("--work", required=True)
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--block", action="append", default=[], metavar="LIBERTY",
                        help="Liberty view of a hardened block, whose chains are taken as opaque")
    parser.add_argument("--package", default=os.path.join(TB_DIR, "..", "..", "rtl", "rfe_pkg.sv"))
    parser.add_argument("--threads", default="4")
    options = parser.parse_args()

    started = time.time()
    os.makedirs(options.work, exist_ok=True)
    work = os.path.abspath(options.work)

    # ---- Netlist ----------------------------------------------------------

    if options.netlist:
        netlist_path = options.netlist
    elif options.db:
        if not os.path.isfile(options.db):
            fail(f"no database {options.db}")
        netlist_path = os.path.join(work, "netlist.v")
        environment  = dict(os.environ, SCAN_DB=os.path.abspath(options.db), SCAN_NETLIST=netlist_path)
        status, output = run(["openroad", "-exit", "-no_init", "-threads", options.threads,
                              os.path.join(TB_DIR, "scan_netlist.tcl")],
                             os.path.join(work, "netlist.log"), environment)
        if status:
            fail(f"openroad could not write the netlist\n{output[-2000:]}")
    else:
        fail("give --db or --netlist")
    if not os.path.isfile(netlist_path):
        fail(f"no netlist {netlist_path}")

    try:
        netlist = Netlist(netlist_path)
    except (ValueError, IndexError) as error:
        fail(f"{netlist_path} cannot be read: {error}")
    masters = {master for master, _, _ in netlist.instances}

    # ---- Cells ------------------------------------------------------------

    library_dir = os.path.join(options.platform, "lib", "NLDM")
    libraries   = []
    for threshold in ("LVT", "RVT", "SLVT"):
        libraries += sorted(glob.glob(os.path.join(library_dir, f"asap7sc7p5t_*_{threshold}_SS_nldm_2*.lib*")))
    libraries  += sorted(glob.glob(os.path.join(library_dir, "fake*.lib")))
    if not libraries:
        fail(f"no Liberty files under {library_dir}")
    blocks = read_cells(options.block, masters)
    cells  = read_cells(libraries, masters - set(blocks))
    cells.update(blocks)

    # Tap, fill and other cells without pins need no Liberty view
    connected = {master for master, _, connections in netlist.instances if connections}
    for master in masters:
        if master in cells:
            classify(cells[master])
            if master in blocks:
                cells[master].kind = "block"
        elif master in connected:
            fail(f"no Liberty view of {master}")
        else:
            cells[master] = Cell(master, "")
            cells[master].kind = "physical"

    try:
        design = Design(netlist, cells)
    except ValueError as error:
        fail(f"netlist and Liberty views disagree: {error}")
    constants = package_constants(options.package) if blocks else {}

    # ---- Chains -----------------------------------------------------------

    chains, outputs, results, scan_flops, off_chain, mismatches = trace_chains(design, constants)
    if chains == 0:
        fail("the netlist has no scan_in port")
    if outputs != chains:
        fail(f"{chains} scan_in bits against {outputs} scan_out bits")
    if not scan_flops:
        fail("the netlist holds no scan flop")

    clocks = set()
    for index in range(len(netlist.instances)):
        cell = design.master(index)
        for clock in cell.clocks:
            if clock in design.pins[index]:
                root, _ = design.clock_root(design.pins[index][clock])
                if root in netlist.ports:
                    clocks.add(root)

    table_path = os.path.join(work, "chains.hex")
    with open(table_path, "w") as table:
        for result in results:
            table.write(f"{int(result['complete']):x}{result['inverted']:x}{result['shifts']:04x}\n")
    longest = max([CHAIN_LIMIT] + [result["length"] for result in results])

    # ---- Models -----------------------------------------------------------

    logic_cells = sorted(master for master in masters if master in cells and
                         cells[master].kind in ("logic", "buffer", "inverter", "flop", "scan", "latch"))
    with open(os.path.join(work, "cells.lib"), "w") as library:
        library.write("library (scan_cells) {\n")
        for master in logic_cells:
            library.write(cells[master].text + "\n")
        library.write("}\n")

    with open(os.path.join(work, "other_models.v"), "w") as models:
        for master in sorted(masters):
            cell = cells[master]
            if cell.kind == "physical":
                models.write(f"module {master} ();\nendmodule\n\n")
            elif cell.kind == "gate":
                models.write(gate_model(cell))
            elif cell.kind == "macro":
                models.write(tied_model(cell))
            elif cell.kind == "block":
                models.write(block_model(cell))
        models.write(wrapper(netlist, clocks, chains))

    commands = f"read_liberty {work}/cells.lib; write_verilog -noattr {work}/cell_models.v"
    status, output = run(["yosys", "-q", "-p", commands],
                         os.path.join(work, "yosys.log"), dict(os.environ, TMPDIR="/tmp"))
    if status:
        fail(f"yosys could not build the cell models\n{output[-2000:]}")

    # Flops update 50 ps after their clock edge. Clock buffers and gates
    # switch in zero time here, so without that delay a flop behind a deeper
    # branch of a routed clock tree samples its neighbour's new value in the
    # same time step, and the chain shifts through it (seen on the routed
    # partition: 13 chains one shift short).
    models_path = os.path.join(work, "cell_models.v")
    with open(models_path) as models:
        text = models.read()
    text, updates = re.subn(r"(always @\((?:posedge|negedge) [^)]*\)\s*\n\s*[^\s;]+ <=)", r"\1 #0.05", text)
    if updates == 0:
        fail("no flop update found in the cell models")
    with open(models_path, "w") as models:
        models.write("`timescale 1ns/1ps\n" + text)

    # ---- Simulation -------------------------------------------------------

    simulation = os.path.join(work, "scan_shift.vvp")
    status, output = run(["iverilog", "-g2012", "-o", simulation, "-s", "scan_shift_tb",
                          f"-Pscan_shift_tb.CHAINS={chains}", f"-Pscan_shift_tb.LONGEST={longest}",
                          os.path.join(TB_DIR, "scan_shift_tb.sv"), os.path.join(work, "other_models.v"),
                          os.path.join(work, "cell_models.v"), netlist_path],
                         os.path.join(work, "iverilog.log"))
    if status:
        fail(f"iverilog could not build the simulation\n{output[-2000:]}")
    status, output = run(["vvp", "-n", simulation, f"+chains={table_path}"], os.path.join(work, "vvp.log"))

    shifts = {}
    for chain, verdict in re.findall(r"^chain (\d+) length \d+ \w+ (pass|fail, .*)$", output, flags=re.M):
        shifts[int(chain)] = verdict
    if len(shifts) != chains:
        fail(f"the simulation reported {len(shifts)} of {chains} chains\n{output[-2000:]}")

    # ---- Report -----------------------------------------------------------

    print()
    print(f"{netlist.module}: {chains} chains, {len(scan_flops)} scan flops, clocks {', '.join(sorted(clocks))}")
    print()
    print(f"{'chain':>5}  {'length':>6}  {'polarity':<8}  {'clock':<24}  result")
    failures = 0
    for result in results:
        chain = result["chain"]
        notes = result["problems"] + ([] if shifts[chain] == "pass" else ["simulation " + shifts[chain][6:]])
        failures += bool(notes)
        polarity = "inverted" if result["inverted"] else "direct"
        verdict  = "; ".join(notes) if notes else "pass"
        if result["through"] and not notes:
            verdict += ", through " + ", ".join(result["through"])
        print(f"{chain:5d}  {result['length']:6d}  {polarity:<8}  {result['clock']:<24}  {verdict}")
    print()

    for mismatch in mismatches:
        failures += 1
        print(mismatch)
    if off_chain:
        failures += 1
        print(f"{len(off_chain)} scan flops are on no chain, for example {off_chain[0]}")
    seconds = time.time() - started
    if failures:
        print(f"SCAN SHIFT FAIL: {failures} problems, {seconds:.0f} s")
        sys.exit(1)
    print(f"SCAN SHIFT PASS: {chains} chains, {len(scan_flops)} scan flops, {seconds:.0f} s")


if __name__ == "__main__":
    main()
