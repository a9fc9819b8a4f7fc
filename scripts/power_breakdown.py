#!/usr/bin/env python3
"""Power breakdown by unit"""

import argparse
import json
import math
import re
import sys
from pathlib import Path

TOLERANCE = 0.005
GROUP_FLOOR_MW = 0.3
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
REQUIRED = ["placed_cells"]
PRINTED = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
           "pad_power_mw", "leakage_power_mw", "internal_power_mw", "switching_power_mw"]
FLOP = re.compile(r"sg13g2_(s?df\w+|dl[hl]\w*)")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp\w*")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)\w*")
CLOCK_PINS = {"CLK", "A_CLK", "clk"}
REGISTER = r"(\[\d+\])*\$_[A-Z0-9_]+_"

# Kinds: cells, clock (tree cells), macro (power in its rows), block (power from its own run), fill, antenna
TOP_UNITS = [
    ("configuration registers", "cells",
     r"u_regfile\.(g_channel\[\d+\]\.(delay_q|apod_q)|mask_low_q|mask_high_q|g_step\[\d+\]\.step_q|min_pulse(_q)?"
     r"|enable(_q)?)" + REGISTER),
    ("register file clock gates", "clock", r"u_regfile\..*gate\.u_cell"),
    ("register file, other", "cells", r"u_regfile\..+"),
    ("tile input registers", "cells", r"u_sequencer\.g_lane\[\d+\]\.(valid_q|first_q|slot_tag_q|phase_tag_q|apod_q)"
     + REGISTER),
    ("sequencer, other", "cells", r"u_sequencer\..+"),
    ("APB bridge", "cells", r"u_bridge\..+"),
    ("reset synchronizers", "cells", r"(u_core_reset|u_core_sync_reset|u_apb_reset)\..+"),
    ("SRAM wrappers", "cells", r"g_lane\[\d+\]\.u_(wave|carrier)_sram\.(?!u_macro$).+"),
    ("SRAM macros", "macro", r"g_lane\[\d+\]\.u_(wave|carrier)_sram\.u_macro"),
    ("tiles", "block", r"g_tile\[\d+\]\.u_tile"),
    ("output bank", "cells", r"u_output_bank\..+"),
    ("clock tree, builder", "clock", r"(clkbuf|delaybuf)_.+|clkload\d+"),
    ("output skew loop", "clock", r"output_skew_\d+_\d+"),
    ("SRAM data clock loop", "clock", r"\w+_data_clock_\d+_\d+"),
    ("tile clock loop", "clock", r"tile_clock_\d+_\d+"),
    ("ECO clock leaves", "clock", r"eco_mask_clock_leaf_\d+"),
    ("clock trunk, H-tree and feeds", "clock",
     r"clock_(trunk|root|branch_(west|east)|tap_\d|tile_\d|bank_feed_(west|east)|bank_(west|east))"),
    ("clock delay stages", "clock", r"clock_delay_[a-z_]+(_\d+)?_\d+"),
    ("clock region roots", "clock", r"clock_region_[a-z_]+(_\d+)?"),
    ("SRAM output buffers", "cells", r"sram_dout_buffer_\d+"),
]

TILE_UNITS = [
    ("lane input registers", "cells", r"g_lane\[\d+\]\.[a-z_]+" + REGISTER),
    ("apodization scale", "cells", r"g_lane\[\d+\]\.u_lane\.u_scale\..+"),
    ("interval bounds", "cells", r"g_lane\[\d+\]\.u_lane\.u_bounds\..+"),
    ("crossing dividers", "cells", r"g_lane\[\d+\]\.u_lane\.g_divide\[\d+\]\..+"),
    ("level state", "cells", r"g_lane\[\d+\]\.u_lane\.u_state\..+"),
    ("level prepare", "cells", r"g_lane\[\d+\]\.u_lane\.u_prepare\..+"),
    ("level select", "cells", r"g_lane\[\d+\]\.u_lane\.u_select\..+"),
    ("lane pipeline registers", "cells", r"g_lane\[\d+\]\.u_lane\..+"),
    ("reset synchronizer", "cells", r"u_reset_sync\..+"),
    ("clock tree, builder", "clock", r"(clkbuf|delaybuf)_.+|clkload\d+"),
]

COMMON_UNITS = [
    ("hold buffers", "cells", r"hold\d+"),
    ("repair buffers", "cells", r"(fanout|wire|max_length|rebuffer|load_slew|input|output|split)\d+"),
    ("antenna diodes", "antenna", r"(ANTENNA|tile_antenna)_\d+"),
    ("fill and tap cells", "fill", r"(FILLER|TAP|PHY)_\d+(_\d+)*"),
    ("tie cells", "cells", r"sram_tie(hi|lo)_\d+"),
]

TOP_TAIL = [("ECO logic", "cells", r"eco_mask_.+")]
SYNTHESIZED = [("synthesized logic", "cells", r"_\d+_")]

# Tie cells are named after the cell that they feed, so they are matched ahead of that cell's unit.
TIE_AFTER_LOAD = ("tie cells", r".+\$_[A-Z0-9_]+__\d+|_\d+__\d+")

LEVELS = {
    "txpwm": TOP_UNITS + COMMON_UNITS + TOP_TAIL + SYNTHESIZED,
    "txpwm_tile": TILE_UNITS + COMMON_UNITS + SYNTHESIZED,
}


class Failure(Exception):
    pass


def agree(value, reference):
    return abs(value - reference) <= TOLERANCE * abs(reference) + 1e-9


def milliwatts(value, digits=3):
    text = f"{value:.{digits}f}"
    return text[1:] if text.startswith("-") and float(text) == 0 else text


def percent(value, reference):
    return 100.0 * (value - reference) / reference if reference else 0.0


# Read the figures
def read_figures(folder):
    path = folder / "report.json"
    if not path.is_file():
        raise Failure(f"no file {path}")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Failure(f"{path} does not parse: {error}")
    figures = report.get("figures", {})
    missing = [name for name in PRINTED + REQUIRED if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise Failure(f"{path} lacks the figures {', '.join(missing)}")
    if figures["power_mw"] <= 0:
        raise Failure(f"{path} gives power_mw {figures['power_mw']}, not above zero")
    for name in ("top", "name"):
        if not isinstance(report.get(name), str):
            raise Failure(f"{path} lacks its {name}")
    return report, figures


# Read the instance table
def read_instances(folder):
    path = folder / "power" / "instances.tsv"
    if not path.is_file():
        raise Failure(f"no file {path}")
    lines = path.read_text().split("\n")
    if lines[-1] != "":
        raise Failure(f"{path} does not end with a newline, so its last line may be cut")
    if lines[0].split("\t") != COLUMNS:
        raise Failure(f"{path} line 1 is not the header {' '.join(COLUMNS)}")
    rows = {}
    for number, line in enumerate(lines[1:-1], 2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise Failure(f"{path} line {number} has {len(fields)} fields, not {len(COLUMNS)}: {line[:80]}")
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            raise Failure(f"{path} line {number} has a number that does not parse: {line[:80]}")
        if not all(math.isfinite(value) for value in values) or not fields[0] or not fields[1]:
            raise Failure(f"{path} line {number} is incomplete: {line[:80]}")
        if fields[0] in rows:
            raise Failure(f"{path} line {number} repeats the instance {fields[0]}")
        rows[fields[0]] = (fields[1], *[value * 1e3 for value in values])
    if not rows:
        raise Failure(f"{path} has no instance")
    return rows


# Read the flat netlist's cells and output ports
def read_netlist(folder):
    path = folder / "layout" / "final.v"
    if not path.is_file():
        raise Failure(f"no file {path}")
    text = re.sub(r"//[^\n]*", "", path.read_text())
    body = re.search(r"\bmodule\b(.*)\bendmodule\b", text, re.S)
    if not body:
        raise Failure(f"{path} holds no module")
    cells, ports, widths = {}, set(), {}
    for statement in body.group(1).split(";")[1:]:
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s+)?(.+)$", statement, re.S)
        if declaration:
            if declaration.group(1) == "output":
                for name in declaration.group(5).split(","):
                    name = name.strip().lstrip("\\")
                    if declaration.group(2):
                        low, high = sorted((int(declaration.group(3)), int(declaration.group(4))))
                        ports.update(f"{name}[{bit}]" for bit in range(low, high + 1))
                    else:
                        ports.add(name)
            continue
        cell = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not cell:
            raise Failure(f"{path}: a statement does not parse: {statement[:80]}")
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\s*\(([^()]*)\)", cell.group(3)):
            nets = nets.strip()
            if nets.startswith("{"):
                nets = [net.strip().lstrip("\\") for net in nets.strip("{} \n").split(",")]
                widths[(cell.group(1), pin)] = len(nets)
            else:
                nets = [nets.lstrip("\\")] if nets else []
            pins[pin] = nets
        cells[cell.group(2).lstrip("\\")] = (cell.group(1), pins)
    if not cells:
        raise Failure(f"{path} holds no cell")
    return cells, ports, widths


# Return the input ports of a level's own netlist, with their widths
def read_inputs(folder):
    path = folder / "layout" / "final.v"
    if not path.is_file():
        raise Failure(f"no file {path}")
    inputs = {}
    for high, low, names in re.findall(r"^\s*input\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", path.read_text(), re.M):
        for name in names.split(","):
            inputs[name.strip().lstrip("\\")] = abs(int(high) - int(low)) + 1 if high else 1
    if not inputs:
        raise Failure(f"{path} declares no input")
    return inputs


# Put each instance in the unit of the first rule that it matches
def assign_units(rows, units):
    rules = [(TIE_AFTER_LOAD[0], re.compile(TIE_AFTER_LOAD[1]))]
    rules += [(name, re.compile(pattern)) for name, _, pattern in units]
    unit_of, unmatched = {}, []
    for instance in rows:
        for name, pattern in rules:
            if pattern.fullmatch(instance):
                unit_of[instance] = name
                break
        else:
            unmatched.append(instance)
    if unmatched:
        shown = ", ".join(unmatched[:10])
        raise Failure(f"{len(unmatched)} of {len(rows)} instances match no unit rule: {shown}")
    return unit_of


def shortened(names):
    names = sorted(names)
    return names if len(names) <= 6 else names[:6] + [f"and {len(names) - 6} more"] if len(instances) <= 6 else instances[:6] + [f"and {len(instances) - 6} more"]


def table(header, lines, widths, left=1):
    formats = [f"{{:<{width}}}" for width in widths[:left]] + [f"{{:>{width}}}" for width in widths[left:]]
    print("  " + " ".join(form.format(text) for form, text in zip(formats, header)).rstrip())
    for line in lines:
        print("  " + " ".join(form.format(text) for form, text in zip(formats, line)).rstrip())


class Level:
    def __init__(self, folder, block=None):
        self.folder = folder
        self.report, self.figures = read_figures(folder)
        self.top = self.report["top"]
        if self.top not in LEVELS:
            raise Failure(f"{folder / 'report.json'}: no unit rules for the top {self.top}")
        self.units = LEVELS[self.top]
        self.kind = {name: kind for name, kind, _ in self.units}
        self.rows = read_instances(folder)
        self.unit_of = assign_units(self.rows, self.units)
        self.block = block
        self.failures = []
        self.netlist = None

    # Read the netlist once, and hold it to the instance table
    def cells(self):
        if self.netlist is None:
            cells, ports, widths = read_netlist(self.folder)
            physical = {instance for instance, unit in self.unit_of.items() if self.kind.get(unit) == "fill"}
            if set(cells) != set(self.rows) - physical:
                extra = sorted(set(cells) - set(self.rows))[:3] + sorted(set(self.rows) - physical - set(cells))[:3]
                raise Failure(f"layout/final.v and instances.tsv name different cells: {', '.join(extra)}")
            loads = {}
            for instance, (master, pins) in cells.items():
                for pin, nets in pins.items():
                    for position, net in enumerate(nets):
                        loads.setdefault(net, []).append((instance, pin, position))
            self.netlist = (cells, ports, widths, loads)
        return self.netlist

    # Return the buffers outside the clock units that drive a clock pin or a clock tree cell
    def clock_net_buffers(self):
        cells, _, _, loads = self.cells()
        found = []
        for instance, unit in self.unit_of.items():
            master, pins = cells.get(instance, ("", {}))
            if self.kind.get(unit) == "clock" or not BUFFER.fullmatch(master):
                continue
            for net in pins.get("X", []):
                for load, pin, _ in loads.get(net, []):
                    if pin in CLOCK_PINS or (pin == "A" and self.kind.get(self.unit_of[load]) == "clock"):
                        found.append(instance)
                        break
        return sorted(set(found))

    def members(self, unit):
        return [instance for instance, name in self.unit_of.items() if name == unit]

    def sums(self, instances):
        return [sum(self.rows[instance][column] for instance in instances) for column in (1, 2, 3, 4)]

    # Count each hardened block at its own run's power, as sign-off does
    def block_power(self):
        blocks = [instance for instance, unit in self.unit_of.items() if self.kind[unit] == "block"]
        if not blocks:
            return blocks, 0.0, None, "no hardened block"
        if self.block:
            masters = {self.rows[instance][0] for instance in blocks}
            if masters != {self.block.top}:
                raise Failure(f"the blocks are of {', '.join(sorted(masters))}, and --tile-report is of {self.block.top}")
            each = self.block.figures["power_mw"]
            return blocks, each, self.block.figures, f"its own run's power_mw ({self.block.folder / 'report.json'})"
        macros = [instance for instance, unit in self.unit_of.items() if self.kind[unit] in ("macro", "block")]
        each = (self.figures["macro_power_mw"] - self.sums(macros)[3]) / len(blocks)
        return blocks, each, None, "macro_power_mw less the macro rows, for want of --tile-report"

    def print_figures(self):
        print(f"Figures of {self.report['name']} (top {self.top}, {self.folder / 'report.json'})")
        table(["figure", "mW"], [[name, f"{self.figures[name]:.3f}"] for name in PRINTED], [24, 9])

    def print_units(self):
        blocks, each, block_figures, source = self.block_power()
        total = self.figures["power_mw"]
        own = total - each * len(blocks)
        lines, cells, sums = [], 0, [0.0] * 4
        for unit, kind, _ in self.units:
            instances = self.members(unit)
            values = self.sums(instances)
            if kind == "block" and instances:
                values[3] += each * len(instances)
                if block_figures:
                    for index, name in enumerate(("internal_power_mw", "switching_power_mw", "leakage_power_mw")):
                        values[index] += block_figures[name] * len(instances)
            shown = [milliwatts(value) for value in values]
            if kind == "block" and not block_figures:
                shown[:3] = ["-", "-", "-"]
            share = "-" if kind == "block" else f"{100 * values[3] / own:.1f}%"
            lines.append([unit, str(len(instances)), *shown, f"{100 * values[3] / total:.1f}%", share])
            cells += len(instances)
            sums = [old + new for old, new in zip(sums, values)]
        lines.append(["all units", str(cells), *[milliwatts(value) for value in sums],
                      f"{100 * sums[3] / total:.1f}%", f"{100 * (sums[3] - each * len(blocks)) / own:.1f}%"])
        print(f"Units of {self.report['name']} (mW; shares of power_mw, {total:.3f} mW, and of the level's own cells "
              f"without blocks, {own:.3f} mW)")
        table(["unit", "cells", "internal", "switching", "leakage", "total", "share", "own"], lines,
              [26, 6, 9, 9, 8, 8, 6, 6])
        if blocks:
            print(f"  Each of the {len(blocks)} {self.rows[blocks[0]][0]} instances has a row of "
                  f"{self.rows[blocks[0]][4]:.3f} mW in instances.tsv and counts with {each:.4f} mW,")
            print(f"  from {source}.")

    def print_clock_tree(self):
        lines, builder, sixteen = [], 0, 0
        for unit, kind, _ in self.units:
            if kind != "clock":
                continue
            masters = {}
            for instance in self.members(unit):
                cell = self.rows[instance][0]
                count, power = masters.get(cell, (0, 0.0))
                masters[cell] = (count + 1, power + self.rows[instance][4])
                if re.match(r"(clkbuf|delaybuf)_", instance):
                    builder += 1
                    sixteen += cell == "sg13g2_buf_16"
            for cell, (count, power) in sorted(masters.items(), key=lambda item: (-item[1][1], item[0])):
                lines.append([unit, cell, str(count), f"{power:.3f}"])
        print("Clock tree by master")
        table(["unit", "master", "cells", "total mW"], lines, [22, 16, 6, 9], 2)
        print(f"  The builder's buffers (clkbuf_*, delaybuf_*): {builder}, of which {sixteen} are sg13g2_buf_16.")
        pclk = [instance for instance in self.members("clock tree, builder") if instance.endswith("pclk")]
        if pclk:
            print(f"  The pclk tree's buffers: {len(pclk)}, {self.sums(pclk)[3]:.3f} mW.")

    # Compare sums by cell class with the report's groups
    def print_classes(self):
        on_clock = self.clock_net_buffers()
        groups = {"flops": ["sequential_power_mw"], "clock tree cells, gates and buffers": ["clock_power_mw"],
                  "macros and blocks": ["macro_power_mw"], "other cells": ["combinational_power_mw", "pad_power_mw"]}
        classes = {name: [] for name in groups}
        for instance, unit in self.unit_of.items():
            cell, kind = self.rows[instance][0], self.kind[unit]
            if kind in ("macro", "block"):
                classes["macros and blocks"].append(instance)
            elif FLOP.fullmatch(cell):
                classes["flops"].append(instance)
            elif kind == "clock" or CLOCK_GATE.fullmatch(cell) or instance in on_clock:
                classes["clock tree cells, gates and buffers"].append(instance)
            else:
                classes["other cells"].append(instance)
        blocks, each, _, _ = self.block_power()
        lines = []
        for name, instances in classes.items():
            power = self.sums(instances)[3] + (each * len(blocks) if name == "macros and blocks" else 0.0)
            reference = sum(self.figures[group] for group in groups[name])
            lines.append([name, str(len(instances)), f"{power:.3f}", " + ".join(groups[name]), f"{reference:.3f}",
                          f"{power - reference:+.3f}".replace("-0.000", "+0.000")])
        print("Cell classes against the report's groups (mW)")
        table(["class", "cells", "rows", "report group", "report", "rows-report"], lines, [35, 6, 8, 38, 8, 11])
        if on_clock:
            print(f"  Buffers on clock nets outside the clock tree units: {', '.join(shortened(on_clock))}, "
                  f"{self.sums(on_clock)[3]:.3f} mW.")
        flops = self.sums(classes["flops"])[3]
        if agree(flops, self.figures["sequential_power_mw"]):
            print(f"  The flops' rows make up sequential_power_mw ({percent(flops, self.figures['sequential_power_mw']):+.2f}%), "
                  "so the internal power at each flop's clock pin")
            print("  counts in sequential_power_mw, not in clock_power_mw.")
        else:
            print("  The flops' rows do not make up sequential_power_mw, so where their clock pin power goes is not decided.")
        registers = [instance for instance in self.members("configuration registers") if FLOP.fullmatch(self.rows[instance][0])]
        if registers and classes["flops"]:
            internal, switching = self.sums(registers)[:2]
            print(f"  Mean power a flop: {1e3 * self.sums(registers)[3] / len(registers):.2f} uW in the "
                  f"{len(registers)} configuration registers ({1e3 * internal / len(registers):.2f} uW internal, "
                  f"{1e3 * switching / len(registers):.3f} uW switching),")
            print(f"  {1e3 * flops / len(classes['flops']):.2f} uW in all {len(classes['flops'])} flops.")

    # List the register groups that take at least the floor, by name with the indices taken out
    def print_register_groups(self):
        groups = {}
        for instance, (cell, *_) in self.rows.items():
            if self.kind[self.unit_of[instance]] == "cells" and FLOP.fullmatch(cell):
                name = re.sub(r"\[\d+\]", "[*]", re.sub(r"\$_[A-Z0-9_]+_$", "", instance))
                groups.setdefault(name, []).append(instance)
        lines = []
        for name, instances in sorted(groups.items(), key=lambda item: (-self.sums(item[1])[3], item[0])):
            internal, switching, _, total = self.sums(instances)
            if total >= GROUP_FLOOR_MW:
                lines.append([name, self.unit_of[instances[0]], str(len(instances)), f"{total:.3f}",
                              f"{switching:.3f}", f"{1e3 * total / len(instances):.2f}"])
        print(f"Register groups of at least {GROUP_FLOOR_MW} mW (switching is the power of their output nets)")
        table(["register", "unit", "flops", "total mW", "switching", "uW a flop"], lines, [57, 23, 5, 8, 9, 9], 2)

    # Follow each hold buffer through buffers to the pins that it reaches
    def print_hold_buffers(self):
        cells, ports, widths, loads = self.cells()
        reach, bits, several = {}, {}, 0
        for hold in self.members("hold buffers"):
            master, pins = cells[hold]
            if not BUFFER.fullmatch(master) or len(pins.get("X", [])) != 1:
                raise Failure(f"layout/final.v: the hold buffer {hold} is a {master} without an output X")
            ends, seen, nets = set(), set(), list(pins["X"])
            while nets:
                net = nets.pop()
                if net in seen:
                    continue
                seen.add(net)
                if net in ports:
                    ends.add(("output ports", None, None, None))
                for instance, pin, position in loads.get(net, []):
                    master = cells[instance][0]
                    if BUFFER.fullmatch(master) and pin == "A":
                        nets.extend(cells[instance][1].get("X", []))
                    elif pin != "X" and self.kind.get(self.unit_of[instance]) != "antenna":
                        ends.add((self.unit_of[instance], instance, pin, position))
            for unit in {end[0] for end in ends} or {"nothing"}:
                count, power = reach.get(unit, (0, 0.0))
                reach[unit] = (count + 1, power + self.rows[hold][4])
            several += len({end[0] for end in ends}) > 1
            for unit, instance, pin, position in ends:
                if self.kind.get(unit) == "block":
                    bits.setdefault(pin, set()).add((instance, position))
        blocks = [instance for instance, unit in self.unit_of.items() if self.kind[unit] == "block"]
        for unit, kind, _ in self.units:
            if kind == "block":
                reach.setdefault(unit, (0, 0.0))
        total = len(self.members("hold buffers"))
        print(f"Hold buffers by the units that they lead to through buffers (layout/final.v; {total} hold buffers)")
        table(["unit reached", "buffers", "total mW"], [[unit, str(count), f"{power:.3f}"] for unit, (count, power) in
                                                        sorted(reach.items(), key=lambda item: (-item[1][0], item[0]))], [26, 8, 9])
        if several:
            print(f"  {several} hold buffers lead to more than one unit and count in each.")
        if not blocks:
            return

        # Count the block input bits behind hold buffers
        master = self.rows[blocks[0]][0]
        if not self.block and not bits:
            print(f"  No hold buffer leads to an input pin of the {len(blocks)} {master} instances.")
            return
        inputs = read_inputs(self.block.folder) if self.block else {pin: None for pin in bits}
        lines = []
        for pin, width in inputs.items():
            if pin == "clk":
                continue
            width = width or widths.get((master, pin), 1)
            lines.append([pin, str(width * len(blocks)), str(len(bits.get(pin, ())))])
        lines.append(["all", str(sum(int(line[1]) for line in lines)), str(sum(int(line[2]) for line in lines))])
        print(f"Input bits of the {len(blocks)} {master} instances, clk aside, and those behind a hold buffer")
        table(["pin", "bits", "with hold"], lines, [16, 6, 10])
        if not self.block:
            print("  Only the pins that a hold buffer reaches are listed; --tile-report lists every input pin.")

    # Check the sums against the report
    def check(self):
        blocks, each, block_figures, source = self.block_power()
        physical = [instance for instance, unit in self.unit_of.items() if self.kind.get(unit) == "fill"]
        macros = [instance for instance, unit in self.unit_of.items() if self.kind.get(unit) in ("macro", "block")]
        everything = self.sums(list(self.rows))
        cells = self.sums([instance for instance in self.rows if self.kind.get(self.unit_of[instance]) not in
                           ("macro", "block")])
        macro_rows = self.sums(macros)[3]
        results = []

        counted = len(self.rows) - len(physical) - len(macros)
        results.append((counted == self.figures.get("placed_cells"),
                        f"instances: {len(self.rows)} rows less {len(physical)} fill and {len(macros)} macros make "
                        f"{counted}, placed_cells is {self.figures.get('placed_cells')}"))
        for index, name in enumerate(("internal_power_mw", "switching_power_mw", "leakage_power_mw")):
            results.append((agree(everything[index], self.figures[name]),
                            f"{name}: rows {everything[index]:.4f} mW, report {self.figures[name]:.4f} mW "
                            f"({percent(everything[index], self.figures[name]):+.3f}%)"))
        groups = sum(self.figures[name] for name in
                     ("clock_power_mw", "sequential_power_mw", "combinational_power_mw", "pad_power_mw"))
        results.append((agree(cells[3], groups),
                        f"cells: rows without macros {cells[3]:.4f} mW, report clock + sequential + combinational + "
                        f"pad {groups:.4f} mW ({percent(cells[3], groups):+.3f}%)"))
        macro_total = macro_rows + each * len(blocks)
        if blocks and not block_figures:
            results.append((None, "macros: each block's power is taken from macro_power_mw, so the macros are not compared"))
        else:
            results.append((agree(macro_total, self.figures["macro_power_mw"]),
                            f"macros: rows {macro_rows:.4f} mW + {len(blocks)} blocks x {each:.4f} mW = "
                            f"{macro_total:.4f} mW, report macro_power_mw {self.figures['macro_power_mw']:.4f} mW "
                            f"({percent(macro_total, self.figures['macro_power_mw']):+.3f}%)"))
        total = everything[3] + each * len(blocks)
        results.append((agree(total, self.figures["power_mw"]),
                        f"total: rows {everything[3]:.4f} mW + {len(blocks)} blocks x {each:.4f} mW = {total:.4f} mW, "
                        f"report power_mw {self.figures['power_mw']:.4f} mW ({percent(total, self.figures['power_mw']):+.3f}%)"
                        + ("" if not blocks else f";\n       block power from {source}")))
        print(f"Agreement with report.json within {100 * TOLERANCE:.1f}%")
        for passed, text in results:
            print(f"  {'NOT COMPARED' if passed is None else 'PASS' if passed else 'FAIL'} {text}")
            if passed is False:
                self.failures.append(text)


def run(arguments):
    block = None
    if arguments.tile_report:
        print(f"Reading {arguments.tile_report}")
        block = Level(Path(arguments.tile_report))
        if block.top != "txpwm_tile":
            raise Failure(f"--tile-report is of {block.top}, not of txpwm_tile")
    print(f"Reading {arguments.report}")
    level = Level(Path(arguments.report), block)
    failures = []
    for shown in ([level, block] if block else [level]):
        print()
        print(f"== {shown.report['name']} ==")
        shown.print_figures()
        print()
        shown.print_units()
        print()
        shown.check()
        failures += [f"{shown.report['name']}: {text}" for text in shown.failures]
        print()
        shown.print_clock_tree()
        print()
        shown.print_classes()
        print()
        shown.print_register_groups()
        print()
        shown.print_hold_buffers()
    return failures


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off report by unit")
    parser.add_argument("--report", required=True, help="sign-off folder of the level (report.json, power/)")
    parser.add_argument("--tile-report", help="sign-off folder of the tile")
    arguments = parser.parse_args()
    try:
        failures = run(arguments)
    except Failure as error:
        print(f"POWER BREAKDOWN FAIL: {error}")
        return 1
    print()
    if failures:
        print(f"POWER BREAKDOWN FAIL: {len(failures)} sums disagree with report.json")
        return 1
    print("POWER BREAKDOWN PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
