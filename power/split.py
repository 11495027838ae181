"""Power of a routed level by clock network, registers, units, hold buffers and macros."""
import collections
import json
import os
import sys

USAGE = """usage: split.py LEVEL=RUN:CHECK:WORK ...

CHECK holds the power check's power/ and activity/ folders and its report.json. WORK holds what power/split.tcl
and power/names.tcl wrote for the same database, and the report when CHECK has none."""

UNITS = ["u_walker", "u_mapper", "u_prefetch", "u_fill", "u_banks", "u_gather", "u_weights", "u_range",
         "u_azimuth", "u_elevation", "u_output", "u_ring", "resets"]


def unit_of(name):
    unit = name.split(".")[0]
    if unit in ("u_core_reset", "u_ring_reset"):
        return "resets"
    return unit if unit in UNITS else None


def read_table(path):
    rows = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "instance":
            continue
        rows[fields[0]] = (fields[1], *map(float, fields[2:5]))
    return rows


def read_names(path):
    return {line.split("\t")[0].replace("\\", "") for line in open(path)}


# DESIGN
class Design:
    def __init__(self, check, work):
        self.power = read_table(os.path.join(check, "power", "instances.tsv"))
        self.clock_pins = read_table(os.path.join(work, "clock_pins.tsv"))
        session = read_table(os.path.join(work, "base.tsv"))
        self.reproduced = sum(1 for name, row in session.items() if row == self.power[name])
        self.session_cells = len(session)
        report_path = os.path.join(check, "report.json")
        if not os.path.exists(report_path):
            report_path = os.path.join(work, "report.json")
        report = json.load(open(report_path))
        self.figures = {name: figure["value"] for name, figure in report["checks"]["power"]["figures"].items()}
        self.total_text = next(item["text"] for item in report["checks"]["power"]["items"] if item["name"] == "total")
        self.window_text = next(note for note in report["checks"]["power"]["notes"] if note.startswith("activity is"))

        self.registers = set()
        self.clock_cells = set()
        for line in open(os.path.join(check, "power", "clocks.log")):
            fields = line.split()
            if len(fields) == 3 and fields[0] == "GROUP":
                (self.registers if fields[1] == "sequential" else self.clock_cells).add(fields[2])
        self.macros = {name for name, row in self.power.items() if row[0].startswith("fakeram")}
        self.registers -= self.macros
        self.gates = {name for name in self.clock_cells if self.power[name][0].startswith("ICG")}

        # Hold buffers by the stage that added them
        final = read_names(os.path.join(work, "6_final.names"))
        after_tree = read_names(os.path.join(work, "4_cts.names"))
        before_eco = read_names(os.path.join(work, "5_3_fillcell.names"))
        after_eco = read_names(os.path.join(work, "5_4_eco.names"))
        hold = {name for name in final if name.startswith("hold")}
        self.hold_tree = hold & after_tree
        self.hold_eco = (hold & after_eco) - before_eco
        self.hold_other = hold - self.hold_tree - self.hold_eco

        self.read_pins(work)
        self.kinds = {name: self.kind(name) for name in self.power}
        self.clock_net = {}
        self.data_density = collections.Counter()
        for net, pins in list(self.loads.items()) + list(self.drivers.items()):
            for inst, pin, rate, _ in pins:
                if pin in ("CLK", "clk"):
                    self.clock_net[inst] = net
                elif inst:
                    self.data_density[inst] += rate
        still = [name for name in self.registers if self.data_density[name] == 0]
        self.still_registers = len(still)
        self.still_equal = sum(1 for name in still if self.clock_pins[name][1:] == self.power[name][1:])

    def read_pins(self, work):
        self.net_caps = {}
        for line in open(os.path.join(work, "nets.tsv")):
            name, pin_cap, wire_cap = line.rstrip("\n").split("\t")
            self.net_caps[name.replace("\\", "")] = (float(pin_cap), float(wire_cap))
        self.drivers = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        self.pin_duty = {}
        for line in open(os.path.join(work, "pins.tsv")):
            net, inst, pin, direction, density, duty, cap = line.rstrip("\n").split("\t")
            net = net.replace("\\", "")
            entry = (inst, pin, float(density), float(cap))
            self.pin_duty[inst, pin] = float(duty)
            port = inst == ""
            # A top-level input drives its net, and an output port loads it.
            if (direction == "output") != port:
                self.drivers[net].append(entry)
                if not port:
                    self.outputs[inst].append(net)
            else:
                self.loads[net].append(entry)
                if not port:
                    self.inputs[inst].append(net)

    def kind(self, name):
        if name in self.macros:
            return "macro"
        if name in self.registers:
            return "register"
        if name in self.clock_cells:
            return "gate" if name in self.gates else "tree"
        if name in self.hold_tree or name in self.hold_eco or name in self.hold_other:
            return "hold"
        if self.power[name][0].startswith(("FILLER", "DECAP", "TAPCELL")):
            return "physical"
        return "logic"

    # UNITS OF THE LOGIC
    # A logic cell belongs to the unit whose registers, clock gates or macros its output cone reaches. Where
    # that cone reaches several units, the units of its input cone decide, and then the unit that holds most
    # of the nearest endpoints. Hold buffers are passed through and kept apart.
    def endpoint_unit(self, inst):
        if inst and self.kinds[inst] in ("register", "macro", "gate"):
            return unit_of(inst)
        return None

    def attribute(self):
        logic = [name for name in self.power if self.kinds[name] in ("logic", "hold")]
        bit = {unit: 1 << index for index, unit in enumerate(UNITS)}
        sys.setrecursionlimit(100000)

        def cone(inst, nets, ends, masks):
            if inst in masks:
                return masks[inst]
            mask = 0
            for net in nets[inst]:
                for other, _, _, _ in ends[net]:
                    unit = self.endpoint_unit(other)
                    if unit:
                        mask |= bit[unit]
                    elif other and self.kinds[other] in ("logic", "hold"):
                        mask |= cone(other, nets, ends, masks)
            masks[inst] = mask
            return mask

        forward = {}
        backward = {}
        for name in logic:
            cone(name, self.outputs, self.loads, forward)
            cone(name, self.inputs, self.drivers, backward)

        def single(mask):
            units = [unit for unit in UNITS if mask & bit[unit]]
            return units[0] if len(units) == 1 else None

        self.units = {}
        self.rules = collections.Counter()
        self.crossing = collections.Counter()
        self.crossing_power = collections.Counter()
        for name in logic:
            if self.kinds[name] == "hold":
                continue
            unit = single(forward[name])
            rule = "output cone"
            if not unit and forward[name]:
                unit = single(forward[name] & backward[name])
                rule = "both cones"
            if not unit and forward[name]:
                unit = self.nearest(name)
                rule = "nearest endpoints"
            if not unit and not forward[name]:
                unit = single(backward[name])
                rule = "input cone"
            if not unit:
                rule = "unattributed"
            self.units[name] = unit
            self.rules[rule] += 1
            source = single(backward[name])
            if rule == "output cone" and source and source != unit:
                self.crossing[unit, source] += 1
                self.crossing_power[unit, source] += self.power[name][1] + self.power[name][2]

    def nearest(self, inst):
        seen = {inst}
        level = [inst]
        while level:
            counts = collections.Counter()
            following = []
            for current in level:
                for net in self.outputs[current]:
                    for load, _, _, _ in self.loads[net]:
                        unit = self.endpoint_unit(load) if load else None
                        if unit:
                            counts[unit] += 1
                        elif load and load not in seen and self.kinds[load] in ("logic", "hold"):
                            seen.add(load)
                            following.append(load)
            if counts:
                ranked = counts.most_common(2)
                if len(ranked) == 1 or ranked[0][1] > ranked[1][1]:
                    return ranked[0][0]
                return None
            level = following
        return None

    # CLOCK NETS
    # The timer charges a net's switching to its driver. On a clock net it is shared between the wire and
    # each load pin by capacitance.
    def clock_switching(self):
        shares = collections.Counter()
        for driver in self.clock_cells:
            for net in self.outputs[driver]:
                parts = collections.Counter()
                parts["wires"] = self.net_caps[net][1]
                for load, _, _, cap in self.loads[net]:
                    parts[self.kinds[load] if load else "port"] += cap
                total = sum(parts.values())
                for part, cap in parts.items():
                    shares[part] += self.power[driver][2] / len(self.outputs[driver]) * cap / total
        return shares

    def split(self):
        self.attribute()
        rows = collections.OrderedDict()
        internal = {name: row[1] for name, row in self.power.items()}
        switching = {name: row[2] for name, row in self.power.items()}
        leakage = {name: row[3] for name, row in self.power.items()}
        by_kind = collections.defaultdict(float)
        for name in self.power:
            by_kind[self.kinds[name]] += internal[name]
        sinks = self.clock_switching()

        register_clock = sum(self.clock_pins[name][1] for name in self.registers)
        macro_clock = sum(self.clock_pins[name][1] for name in self.macros)
        rows["clock tree cells"] = by_kind["tree"] + sinks["tree"]
        rows["clock wires"] = sinks["wires"]
        rows["clock gates"] = by_kind["gate"] + sinks["gate"]
        rows["register clock pins"] = register_clock + sinks["register"]
        rows["macro clock pins"] = macro_clock + sinks["macro"]
        rows["clock pins of other cells"] = sinks["logic"] + sinks["hold"] + sinks["port"]
        rows["register data"] = (by_kind["register"] - register_clock
                                 + sum(switching[name] for name in self.registers))
        unit_power = collections.Counter()
        unit_cells = collections.Counter()
        for name, unit in self.units.items():
            unit_power[unit or "unattributed"] += internal[name] + switching[name]
            unit_cells[unit or "unattributed"] += 1
        for unit in UNITS + ["unattributed"]:
            rows["logic " + unit] = unit_power[unit]
        self.unit_cells = unit_cells
        for stage, names in (("clock tree stage", self.hold_tree), ("ECO stage", self.hold_eco),
                             ("other", self.hold_other)):
            if names or stage != "other":
                rows["hold buffers, " + stage] = sum(internal[name] + switching[name] for name in names)
        rows["macros, Liberty without clock pins"] = (by_kind["macro"] - macro_clock
                                                      + sum(switching[name] for name in self.macros))
        total_cells = self.figures["internal_power_mw"] + self.figures["switching_power_mw"] \
            + self.figures["leakage_power_mw"]
        rows["macros, fixed allowance"] = self.figures["power_mw"] / 1e3 - total_cells / 1e3
        rows["leakage, macros"] = sum(leakage[name] for name in self.macros)
        rows["leakage, standard cells"] = sum(leakage.values()) - rows["leakage, macros"]
        return rows

    # CANDIDATES
    def candidates(self):
        found = collections.OrderedDict()
        clock_net = self.clock_net
        density = self.data_density

        def clock_pin(name):
            net = clock_net[name]
            parts = self.net_caps[net][1] + sum(cap for _, _, _, cap in self.loads[net])
            driver = self.drivers[net][0][0]
            cap = next(cap for inst, _, _, cap in self.loads[net] if inst == name)
            return self.clock_pins[name][1] + self.power[driver][2] * cap / parts

        macro_pins = sum(clock_pin(name) for name in self.macros)
        found["macro clock pins, every cycle"] = (len(self.macros), macro_pins)
        found["macro clock pins, cycles with ce_in high"] = (
            len(self.macros), sum(clock_pin(name) * self.pin_duty[name, "ce_in"] for name in self.macros))
        gated = [name for name in self.registers if self.drivers[clock_net[name]][0][0] in self.gates]
        ungated = list(self.registers - set(gated))
        found["registers behind a clock gate"] = (len(gated), sum(clock_pin(name) for name in gated))
        found["registers without a clock gate"] = (len(ungated), sum(clock_pin(name) for name in ungated))
        idle = [name for name in ungated if density[name] == 0]
        found["  of which no data pin toggles"] = (len(idle), sum(clock_pin(name) for name in idle))
        by_unit = collections.defaultdict(list)
        for name in idle:
            by_unit[unit_of(name)].append(name)
        for unit in ("u_fill", "u_ring", "u_prefetch", "u_walker"):
            found["    in " + unit] = (len(by_unit[unit]), sum(clock_pin(name) for name in by_unit[unit]))
        hold = self.hold_tree | self.hold_eco | self.hold_other
        found["hold buffers, with leakage"] = (len(hold), sum(sum(self.power[name][1:4]) for name in hold))
        scan = set()
        for name in hold:
            ends = self.hold_ends(name)
            if ends and all(pin == "SI" for pin in ends):
                scan.add(name)
        found["  of which only reach scan inputs"] = (len(scan), sum(sum(self.power[name][1:4]) for name in scan))
        return found

    def hold_ends(self, name):
        ends = []
        for net in self.outputs[name]:
            for inst, pin, _, _ in self.loads[net]:
                if inst in self.hold_tree or inst in self.hold_eco or inst in self.hold_other:
                    ends += self.hold_ends(inst)
                else:
                    ends.append(pin)
        return ends

    def row_cells(self):
        cells = {
            "clock tree cells": len(self.clock_cells - self.gates),
            "clock gates": len(self.gates),
            "register clock pins": len(self.registers),
            "register data": len(self.registers),
            "macro clock pins": len(self.macros),
            "macros, Liberty without clock pins": len(self.macros),
            "hold buffers, clock tree stage": len(self.hold_tree),
            "hold buffers, ECO stage": len(self.hold_eco),
            "hold buffers, other": len(self.hold_other),
            "leakage, macros": len(self.macros),
        }
        for unit, count in self.unit_cells.items():
            cells["logic " + unit] = count
        return cells


# REPORT
OPTIONAL = ("clock pins of other cells", "hold buffers, other")
LAYOUT = [
    ("clock network", ["clock tree cells", "clock wires", "clock gates", "register clock pins", "macro clock pins",
                       "clock pins of other cells"]),
    ("registers", ["register data"]),
    ("logic by unit", ["logic " + unit for unit in UNITS] + ["logic unattributed"]),
    ("hold buffers", ["hold buffers, clock tree stage", "hold buffers, ECO stage", "hold buffers, other"]),
    ("macros", ["macros, Liberty without clock pins", "macros, fixed allowance"]),
    ("leakage", ["leakage, macros", "leakage, standard cells"]),
]


def main():
    levels = []
    for argument in sys.argv[1:]:
        level, rest = argument.split("=", 1)
        run, check, work = rest.split(":")
        levels.append((level, run, Design(check, work)))
    if not levels:
        sys.exit(USAGE)

    sources = " and ".join(f"{run} ({level})" for level, run, _ in levels)
    print(f"Generated by power/split.py from the power check files of {sources}.")
    for level, run, design in levels:
        print(f"{level} {run}: {design.total_text}, {design.window_text}")
        print(f"{level} {run}: the session of power/split.tcl reproduces {design.reproduced:,} of "
              f"{design.session_cells:,} cells of instances.tsv exactly")
        print(f"{level} {run}: the clock pin share equals the check's figure on {design.still_equal:,} of "
              f"{design.still_registers:,} registers whose other pins are still")
    tables = [design.split() for _, _, design in levels]
    cells = [design.row_cells() for _, _, design in levels]

    def line(label, values, counts=None):
        text = f"{label:38}"
        for index, value in enumerate(values):
            count = counts[index].get(label.strip()) if counts else None
            text += f"{count:>10,}" if count is not None else " " * 10
            text += f"{value * 1e3:10.3f}"
        print(text)

    print()
    print(f"{'mW (cells)':38}" + "".join(f"{level + ' ' + run:>20}" for level, run, _ in levels))
    for group, labels in LAYOUT:
        labels = [label for label in labels if label in tables[0]
                  and (label not in OPTIONAL or any(table[label] for table in tables))]
        line(group, [sum(table[label] for label in labels) for table in tables])
        for label in labels:
            shown = label.replace("logic ", "").replace("hold buffers, ", "").replace("macros, ", "").replace(
                "leakage, ", "")
            for count in cells:
                count[shown] = count.get(label)
            line("  " + shown, [table[label] for table in tables], cells)
    line("sum", [sum(table.values()) for table in tables])
    line("signoff power_mw", [design.figures["power_mw"] / 1e3 for _, _, design in levels])

    print()
    print(f"{'signoff groups, mW':38}" + "".join(f"{level:>20}" for level, _, _ in levels))
    for group in ("clock", "sequential", "combinational", "macro"):
        line(group, [design.figures[group + "_power_mw"] / 1e3 for _, _, design in levels])
    line("clock cells of this split", [sum(sum(design.power[name][1:4]) for name in design.clock_cells)
                                       for _, _, design in levels])

    print()
    print(f"{'logic cells by rule':38}" + "".join(f"{level:>20}" for level, _, _ in levels))
    for rule in ("output cone", "both cones", "nearest endpoints", "input cone", "unattributed"):
        print(f"{rule:38}" + "".join(f"{design.rules[rule]:20,}" for _, _, design in levels))

    for unit, source in [pair for pair, _ in levels[0][2].crossing.most_common(3)]:
        print(f"{unit + ', fed only by ' + source:38}" + "".join(
            f"{design.crossing[unit, source]:10,}{design.crossing_power[unit, source] * 1e3:10.3f}"
            for _, _, design in levels))

    print()
    print(f"{'candidates, mW (cells)':38}" + "".join(f"{level:>20}" for level, _, _ in levels))
    found = [design.candidates() for _, _, design in levels]
    for key in found[0]:
        print(f"{key:38}" + "".join(f"{entry[key][0]:10,}{entry[key][1] * 1e3:10.3f}" for entry in found))


if __name__ == "__main__":
    main()
