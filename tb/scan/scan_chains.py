"""Scan chains of a netlist"""

import argparse
import os
import re
import sys

# Escaped names keep their backslash, so that \a[3] and bit 3 of bus a stay apart
TOKEN = re.compile(r"(\s+)|(\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=#])|(.)")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
BUFFER = re.compile(r"^sg13g2_(buf_\d+|dlygate4sd\d_1)$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
TILE = "txpwm_tile"
PIPELINE_FLOP = re.compile(r"^\\?u_reset_sync\.q\$")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = {}

    def bits(self, name):
        msb, lsb = self.width.get(name, (None, None))
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Tokens:
    def __init__(self, text, source):
        self.items = []
        for space, token, stray in TOKEN.findall(COMMENT.sub(" ", text)):
            if stray:
                raise NetlistError(f"{source}: unexpected character '{stray}' after token {len(self.items)}")
            if token:
                self.items.append(token)
        self.position = 0
        self.source = source

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def next(self):
        token = self.peek()
        if token is None:
            raise NetlistError(f"{self.source}: unexpected end of file")
        self.position += 1
        return token

    def expect(self, wanted):
        token = self.next()
        if token != wanted:
            raise NetlistError(f"{self.source}: expected '{wanted}', found '{token}' at token {self.position}")


def parse_range(tokens):
    tokens.expect("[")
    msb = int(tokens.next())
    tokens.expect(":")
    lsb = int(tokens.next())
    tokens.expect("]")
    return msb, lsb


def parse_expression(tokens, module):
    """Return the bits of a connection, most significant first"""
    token = tokens.peek()
    if token == ")":
        return []
    if token == "{":
        tokens.next()
        bits = []
        while True:
            bits.extend(parse_expression(tokens, module))
            if tokens.peek() == ",":
                tokens.next()
                continue
            tokens.expect("}")
            return bits
    token = tokens.next()
    if "'" in token:
        size, value = token.split("'")
        digits = value[1:].replace("_", "")
        if value[0] in "bB" and len(digits) == int(size):
            return [f"1'b{digit.lower()}" for digit in digits]
        raise NetlistError(f"{tokens.source}: constant {token} not bit-wise")
    if tokens.peek() == "[":
        tokens.next()
        first = int(tokens.next())
        if tokens.peek() == ":":
            tokens.next()
            second = int(tokens.next())
            tokens.expect("]")
            step = -1 if first >= second else 1
            return [f"{token}[{index}]" for index in range(first, second + step, step)]
        tokens.expect("]")
        return [f"{token}[{first}]"]
    return module.bits(token)


def parse_netlist(text, source, libraries, black_boxes=()):
    """Parse structural Verilog into modules of instances with bit-blasted pin connections"""
    tokens = Tokens(text, source)
    modules = {}
    while tokens.peek() is not None:
        token = tokens.next()
        if token != "module":
            raise NetlistError(f"{source}: expected 'module', found '{token}'")
        module = Module(tokens.next())
        tokens.expect("(")
        while tokens.peek() != ")":
            token = tokens.next()
            if token != ",":
                module.ports.append(token)
        tokens.expect(")")
        tokens.expect(";")
        assign_count = 0
        while True:
            token = tokens.next()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                width = parse_range(tokens) if tokens.peek() == "[" else (None, None)
                while True:
                    name = tokens.next()
                    module.width[name] = width
                    if token != "wire":
                        module.direction[name] = token
                    if tokens.peek() == ",":
                        tokens.next()
                        continue
                    tokens.expect(";")
                    break
            elif token == "assign":
                # Treat an assignment as a buffer from the right side to the left
                left = parse_expression(tokens, module)
                tokens.expect("=")
                right = parse_expression(tokens, module)
                tokens.expect(";")
                if len(left) != len(right):
                    raise NetlistError(f"{source}: assignment of {len(right)} bits to {len(left)}")
                for target, driver in zip(left, right):
                    module.instances[f"assign{assign_count}"] = ("assign", {"X": [target], "A": [driver]})
                    assign_count += 1
            else:
                cell = token
                if tokens.peek() == "#":
                    raise NetlistError(f"{source}: parameters on instance of {cell}")
                name = tokens.next()
                tokens.expect("(")
                pins = {}
                while tokens.peek() != ")":
                    tokens.expect(".")
                    pin = tokens.next()
                    tokens.expect("(")
                    pins[pin] = parse_expression(tokens, module)
                    tokens.expect(")")
                    if tokens.peek() == ",":
                        tokens.next()
                tokens.expect(")")
                tokens.expect(";")
                module.instances[name] = (cell, pins)
        modules[module.name] = module
    for module in modules.values():
        for name, (cell, pins) in module.instances.items():
            if cell != "assign" and cell not in libraries and cell not in modules and cell not in black_boxes:
                raise NetlistError(f"{source}: {module.name} instance {name} of unknown cell {cell}")
    return modules


def parse_library(text, source):
    """Return {cell: Module} with port directions and widths from behavioural models"""
    libraries = {}
    for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", COMMENT.sub(" ", text), re.S):
        module = Module(match.group(1))
        for declaration in re.finditer(r"\b(input|output|inout)\b\s*(?:wire\s*)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?([^;]*);",
                                       match.group(3)):
            width = (int(declaration.group(3)), int(declaration.group(4))) if declaration.group(2) else (None, None)
            for name in declaration.group(5).split(","):
                name = name.strip()
                if name:
                    module.direction[name] = declaration.group(1)
                    module.width[name] = width
        libraries[module.name] = module
    if not libraries:
        raise NetlistError(f"{source}: no cell models")
    return libraries


class Design:
    """One module flattened to pin level, with the drivers of its nets"""

    def __init__(self, module, modules, libraries):
        self.module = module
        self.modules = modules
        self.libraries = libraries
        self.connections = {}
        self.driver = {}
        for port, direction in module.direction.items():
            if direction == "input":
                for bit in module.bits(port):
                    self.driver[bit] = ("port", bit)
        for name, (cell, pins) in module.instances.items():
            pin_bits = {}
            if cell == "assign":
                directions = {"X": "output", "A": "input"}
                widths = {"X": ["X"], "A": ["A"]}
            else:
                child = modules.get(cell) or libraries[cell]
                directions = child.direction
                widths = {pin: child.bits(pin) for pin in pins}
            for pin, bits in pins.items():
                if pin not in directions:
                    raise NetlistError(f"{module.name} instance {name}: {cell} has no pin {pin}")
                if bits and len(bits) != len(widths[pin]):
                    raise NetlistError(f"{module.name} instance {name}: {len(bits)} bits on {cell}.{pin}")
                for pin_bit, net in zip(widths[pin], bits):
                    pin_bits[pin_bit] = net
                    if directions[pin] == "output":
                        if net in self.driver:
                            raise NetlistError(f"{module.name}: net {net} has two drivers")
                        self.driver[net] = (name, pin_bit)
            self.connections[name] = (cell, pin_bits)

    def cell(self, name):
        return self.connections[name][0]

    def net(self, name, pin):
        return self.connections[name][1].get(pin)

    def scan_flops(self):
        return [name for name, (cell, _) in self.connections.items()
                if cell in self.libraries and "SCD" in self.libraries[cell].direction]


def trace_chain(design, index, tile_chains):
    """Follow scan_out[index] back to scan_in[index]; return the stages from scan_in and the inversion"""
    net = design.module.bits("scan_out")[::-1][index]
    start = design.module.bits("scan_in")[::-1][index]
    stages = []
    inverted = False
    seen = set()
    while True:
        if net in seen:
            raise NetlistError(f"chain {index} loops at net {net}")
        seen.add(net)
        if net is None or net not in design.driver:
            raise NetlistError(f"chain {index}: net {net} has no driver")
        name, pin = design.driver[net]
        if name == "port":
            if pin != start:
                raise NetlistError(f"chain {index} starts at port {pin}, not {start}")
            return stages[::-1], inverted
        cell = design.cell(name)
        if cell in design.libraries and "SCD" in design.libraries[cell].direction:
            if pin not in ("Q", "Q_N"):
                raise NetlistError(f"chain {index} leaves flop {name} by pin {pin}")
            inverted ^= pin == "Q_N"
            stages.append(("flop", name))
            net = design.net(name, "SCD")
        elif cell == "assign" or BUFFER.match(cell):
            net = design.net(name, "A")
        elif INVERTER.match(cell):
            inverted ^= True
            net = design.net(name, "A")
        elif cell == TILE and pin.startswith("scan_out["):
            tile_chain = int(pin[len("scan_out["):-1])
            length, tile_inverted = tile_chains[tile_chain]
            inverted ^= tile_inverted
            stages.append(("tile", name, tile_chain, length))
            net = design.net(name, f"scan_in[{tile_chain}]")
        else:
            raise NetlistError(f"chain {index} passes through {cell} {name} pin {pin}")


def name_clashes(modules):
    """Names that are both an instance and a net of one module, which Verilog forbids"""
    clashes = set()
    for module in modules.values():
        clashes |= set(module.instances) & set(module.width)
    return clashes


def write_simulation_copy(text, clashes, path):
    # Rename clashing instances, so that the simulator can read the netlist at all
    def rename(match):
        return f"{match.group(1)}{match.group(2)}_cell{match.group(3)}"

    if clashes:
        pattern = re.compile(r"^(\s*\S+\s+)(" + "|".join(re.escape(name) for name in clashes) + r")(\s*\()", re.M)
        text = pattern.sub(rename, text)
    with open(path, "w") as copy:
        copy.write(text)


def chain_length(stages):
    return sum(1 if stage[0] == "flop" else stage[3] for stage in stages)


def describe(stage):
    if stage[0] == "flop":
        return stage[1]
    return f"{stage[1]} chain {stage[2]}"


def reset_nets(design):
    """Nets on flop resets that no tie cell drives"""
    nets = set()
    for name in design.scan_flops():
        net = design.net(name, "RESET_B")
        if net is None:
            raise NetlistError(f"flop {name} has no RESET_B")
        driver = design.driver.get(net)
        if driver is None:
            raise NetlistError(f"reset net {net} of flop {name} has no driver")
        if driver[0] != "port" and TIE.match(design.cell(driver[0])):
            continue
        nets.add(net)
    return sorted(nets)


def reference(path, name):
    # Close escaped identifiers with a space in hierarchical references
    parts = [f"{part} " if part.startswith("\\") else part for part in path + [name]]
    return ".".join(parts)


def write_header(path, level, chains, pipelines, resets):
    longest = max(length for _, length, _ in chains)
    with open(path, "w") as header:
        header.write(f"// Scan chains of {level}, written by tb/scan/scan_chains.py\n")
        header.write(f"localparam int CHAINS = {len(chains)};\n")
        header.write(f"localparam int LONGEST = {longest};\n")
        header.write(f"localparam int PIPELINES = {len(pipelines)};\n")
        header.write(f"localparam int RESET_NETS = {len(resets)};\n\n")
        for function, column in (("chain_length", 1), ("chain_inverted", 2)):
            header.write(f"function automatic int {function}(input int chain);\n  case (chain)\n")
            for index, chain in enumerate(chains):
                header.write(f"    {index}: return {int(chain[column])};\n")
            header.write("    default: return 0;\n  endcase\nendfunction\n\n")
        for function, column in (("pipeline_chain", 1), ("pipeline_position", 2)):
            header.write(f"function automatic int {function}(input int pipeline);\n  case (pipeline)\n")
            for index, pipeline in enumerate(pipelines):
                header.write(f"    {index}: return {pipeline[column]};\n")
            header.write("    default: return -1;\n  endcase\nendfunction\n\n")
        header.write("function automatic string pipeline_name(input int pipeline);\n  case (pipeline)\n")
        for index, pipeline in enumerate(pipelines):
            label = pipeline[0].replace("\\", "\\\\")
            header.write(f"    {index}: return \"{label}\";\n")
        header.write("    default: return \"\";\n  endcase\nendfunction\n\n")
        header.write("wire [PIPELINES-1:0] pipeline_q = {\n")
        header.write(",\n".join(f"  {pipeline[3]}" for pipeline in reversed(pipelines)) + "\n};\n\n")
        header.write("wire [RESET_NETS-1:0] reset_pins = {\n")
        header.write(",\n".join(f"  {net}" for net in reversed(resets)) + "\n};\n")


def report_clashes(modules, source, text, copy):
    clashes = name_clashes(modules)
    if clashes:
        print(f"FAIL netlist: {source} uses {len(clashes)} names for both an instance and a net, "
              f"such as {sorted(clashes)[0]}; its simulation copy renames the instances")
    if copy:
        write_simulation_copy(text, clashes, copy)
    return 1 if clashes else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True)
    parser.add_argument("--sram", required=True)
    parser.add_argument("--tile", required=True)
    parser.add_argument("--top")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulation-copies", action="store_true")
    parser.add_argument("--copies-only", action="store_true")
    arguments = parser.parse_args()
    failures = 0

    try:
        libraries = parse_library(open(arguments.cells).read(), arguments.cells)
        libraries.update(parse_library(open(arguments.sram).read(), arguments.sram))

        # Read the tile and write its simulation copy
        print(f"Reading {arguments.tile}", flush=True)
        tile_text = open(arguments.tile).read()
        tile_modules = parse_netlist(tile_text, arguments.tile, libraries)
        failures += report_clashes(tile_modules, arguments.tile, tile_text,
                                   f"{arguments.out}/txpwm_tile.v" if arguments.simulation_copies
                                   or arguments.copies_only else None)
        if TILE not in tile_modules:
            raise NetlistError(f"{arguments.tile}: no module {TILE}")
        if arguments.copies_only:
            if arguments.top:
                top_text = open(arguments.top).read()
                top_modules = parse_netlist(top_text, arguments.top, libraries, (TILE,))
                failures += report_clashes(top_modules, arguments.top, top_text, f"{arguments.out}/txpwm.v")
            return 1 if failures else 0

        # Trace the tile's chains
        tile = Design(tile_modules[TILE], tile_modules, libraries)
        tile_flops = tile.scan_flops()
        tile_chain_count = len(tile.module.bits("scan_out"))
        tile_chains = []
        tile_stages = []
        for index in range(tile_chain_count):
            stages, inverted = trace_chain(tile, index, None)
            tile_stages.append(stages)
            tile_chains.append((chain_length(stages), inverted))
        on_chains = [stage[1] for stages in tile_stages for stage in stages]
        pipeline = [name for name in tile_flops if PIPELINE_FLOP.match(name)]
        if len(pipeline) != 1:
            raise NetlistError(f"{TILE}: {len(pipeline)} flops named like the reset pipeline's last stage")
        pipeline = pipeline[0]
        pipeline_q = tile.net(pipeline, "Q")
        pipeline_chain = None
        for index, stages in enumerate(tile_stages):
            if ("flop", pipeline) in stages:
                pipeline_chain = (index, stages.index(("flop", pipeline)) + 1)
        levels = [("txpwm_tile", [inverted for _, inverted in tile_chains], tile_stages, tile_flops, on_chains,
                   [(pipeline, pipeline_chain[0] if pipeline_chain else -1,
                     pipeline_chain[1] if pipeline_chain else -1, reference(["dut"], pipeline_q))],
                   [reference(["dut"], net) for net in reset_nets(tile)])]
        if pipeline_chain is None:
            print(f"FAIL txpwm_tile: reset pipeline flop {pipeline} is on no chain")
            failures += 1

        # Trace the top's chains through the tiles
        if arguments.top:
            print(f"Reading {arguments.top}", flush=True)
            top_text = open(arguments.top).read()
            top_modules = parse_netlist(top_text, arguments.top, libraries, (TILE,))
            failures += report_clashes(top_modules, arguments.top, top_text,
                                       f"{arguments.out}/txpwm.v" if arguments.simulation_copies else None)
            if "txpwm" not in top_modules:
                raise NetlistError(f"{arguments.top}: no module txpwm")
            if TILE in top_modules:
                raise NetlistError(f"{arguments.top}: holds its own {TILE}, expected a black box")
            top_modules[TILE] = tile.module
            top = Design(top_modules["txpwm"], top_modules, libraries)
            top_stages = []
            top_inverted = []
            for index in range(len(top.module.bits("scan_out"))):
                stages, inverted = trace_chain(top, index, tile_chains)
                top_stages.append(stages)
                top_inverted.append(inverted)
            on_chains = [stage[1] for stages in top_stages for stage in stages if stage[0] == "flop"]
            tiles = sorted(name for name, (cell, _) in top.connections.items() if cell == TILE)
            pipelines = []
            for tile_name in tiles:
                passes = [(index, stages) for index, stages in enumerate(top_stages)
                          if any(stage[0] == "tile" and stage[1] == tile_name for stage in stages)]
                for index, stages in passes:
                    position = 0
                    for stage in stages:
                        if pipeline_chain and stage[0] == "tile" and stage[1] == tile_name \
                                and stage[2] == pipeline_chain[0]:
                            pipelines.append((f"{tile_name}.{pipeline}", index, position + pipeline_chain[1],
                                              reference(["dut", tile_name], pipeline_q)))
                        position += 1 if stage[0] == "flop" else stage[3]
                tile_passes = sorted(stage[2] for _, stages in passes for stage in stages if stage[0] == "tile"
                                     and stage[1] == tile_name)
                if tile_passes != list(range(tile_chain_count)):
                    print(f"FAIL txpwm: {tile_name} chains on top chains {tile_passes}")
                    failures += 1
            resets = [reference(["dut"], net) for net in reset_nets(top)]
            for tile_name in tiles:
                resets += [reference(["dut", tile_name], net) for net in reset_nets(tile)]
            levels.append(("txpwm", top_inverted, top_stages, top.scan_flops(), on_chains, pipelines, resets))
    except (NetlistError, OSError, ValueError, KeyError) as error:
        print(f"FAIL netlist: {error}")
        return 1

    # Report every chain and the flops on none
    for level, inversions, chains, flops, on_chains, pipelines, resets in levels:
        missing = sorted(set(flops) - set(on_chains))
        repeated = len(on_chains) - len(set(on_chains))
        summary = []
        for index, stages in enumerate(chains):
            inverted = inversions[index]
            summary.append((index, chain_length(stages), inverted))
            print(f"{level} chain {index}: {chain_length(stages)} flops{' inverted' if inverted else ''}, "
                  f"first {describe(stages[0]) if stages else '-'}, last {describe(stages[-1]) if stages else '-'}")
        print(f"{level}: {len(flops)} scan flops of its own, {len(on_chains)} on chains, "
              f"{len(resets)} reset nets watched")
        for name, chain, position, _ in pipelines:
            print(f"{level}: reset pipeline flop {name} is flop {position} of chain {chain}")
        if missing:
            print(f"FAIL {level}: {len(missing)} scan flops on no chain, such as {', '.join(missing[:3])}")
            failures += 1
        if repeated:
            print(f"FAIL {level}: {repeated} flops on two chains")
            failures += 1
        if any(length == 0 for _, length, _ in summary):
            print(f"FAIL {level}: a chain without flops")
            failures += 1
        if not pipelines:
            print(f"FAIL {level}: no reset pipeline flop on a chain")
            failures += 1
        os.makedirs(f"{arguments.out}/{level}", exist_ok=True)
        write_header(f"{arguments.out}/{level}/chains.svh", level, summary, pipelines, resets)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
