#!/usr/bin/env python3
"""Checks the routed clock crossings of penacova_top against the crossing table."""

import argparse
import csv
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
TABLE = ROOT / "doc" / "crossings.csv"

# Domains by clock net, as the constraints file names them
DOMAINS = {
    "osc_clk": "osc",
    "clk_core": "core",
    "clk_sdram": "sdram",
    "clk_sdram_shift": "sdram clock pins",
    "clk_ingress": "ingress",
    "clk_return": "return",
    "clk_egress_a": "egress A",
    "clk_egress_b": "egress B",
}

# Cells whose outputs nextpnr does not time, by the domain name the table gives them
UNTIMED = {"EHXPLLL": "PLL"}

# nextpnr times a distributed RAM only from its read address. The Trellis
# timing database gives 0.823 ns from WCK to F for speed grade 7 (SDPRAME),
# which we add to the arrival at the read register to bound a stored word.
RAM_WRITE_TO_OUTPUT = 0.823

SYNCHRONISERS = {
    "FIFO, Gray pointers": "fifo",
    "handshake": "handshake",
    "Gray event counter": "counter",
    "two-flop": "bits",
    "reset synchroniser": "reset",
}

# Parts of each synchroniser: how a crossing is recognised, the name inside
# the instance, the direction against the table row, and the group it is
# bounded in
PARTS = {
    "fifo": [("cell", "write_pointer_sync.sync_stage", "forward", "write pointer"),
             ("cell", "read_pointer_sync.sync_stage", "backward", "read pointer"),
             ("cell", "read_handshake_sync.sync_stage", "forward", None),
             ("cell", "write_handshake_sync.sync_stage", "backward", None),
             ("ram", "memory", "forward", "words")],
    "handshake": [("cell", "request_sync.sync_stage", "forward", "request and data"),
                  ("source", "held_data", "forward", "request and data"),
                  ("cell", "acknowledge_sync.sync_stage", "backward", None)],
    "counter": [("cell", "gray_sync.sync_stage", "forward", "count")],
    "bits": [("cell", "sync_stage", "forward", None)],
    "reset": [("reset", "sync_stage", "forward", None)],
}

REGISTER_INPUTS = {"DI", "M", "CE", "LSR"}
RAM_WRITE_PORTS = {"WD", "WAD0", "WAD1", "WAD2", "WAD3", "WRE"}


class CheckError(Exception):
    pass


def load_json(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except ValueError as error:
        raise CheckError(f"{path}: unreadable JSON ({error})") from error


def clock_name(name):
    return name.removeprefix("$glbnet$").removesuffix("$TRELLIS_IO_IN")


def event_clock(event):
    if event == "<async>":
        return None
    edge, _, net = event.partition(" ")
    if edge not in ("posedge", "negedge") or not net:
        raise CheckError(f"unreadable clock event '{event}'")
    return clock_name(net)


def domain(clock):
    if clock not in DOMAINS:
        raise CheckError(f"clock {clock} belongs to no domain of the clock plan")
    return DOMAINS[clock]


def register_of(cell, instance, part):
    """Whether a cell is a register of one part of a synchroniser instance"""
    pattern = re.escape(f"{instance}.{part}") + r"(_TRELLIS_FF_Q(_\d+)?)?"
    return re.fullmatch(pattern, cell) is not None


# Crossing table

def read_table(path):
    if not path.exists():
        raise CheckError(f"no crossing table {path}")
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    columns = ["From", "To", "What crosses", "Synchroniser", "Instances", "Bound"]
    if not rows or list(rows[0].keys()) != columns:
        raise CheckError(f"{path}: the columns must be {', '.join(columns)}")

    table = []
    for number, row in enumerate(rows, start=2):
        where = f"{path.name} line {number}"
        if None in row or any(value is None for value in row.values()):
            raise CheckError(f"{where}: wrong number of fields")
        kind = next((value for text, value in SYNCHRONISERS.items()
                     if row["Synchroniser"].startswith(text)), None)
        if kind is None:
            raise CheckError(f"{where}: unknown synchroniser '{row['Synchroniser']}'")
        sources = [name.strip() for name in row["From"].split(",")]
        destinations = [name.strip() for name in row["To"].split(",")]
        for name in sources + destinations:
            if name not in DOMAINS.values() and name not in UNTIMED.values():
                raise CheckError(f"{where}: unknown domain '{name}'")
        pairs = [(source, destination) for source in sources for destination in destinations]
        instances = row["Instances"].split()
        if not instances or len(instances) % len(pairs):
            raise CheckError(f"{where}: {len(instances)} instances for {len(pairs)} domain pairs")

        bound = row["Bound"].strip()
        if bound == "none":
            bound = None
        else:
            match = re.fullmatch(r"([0-9.]+) ns", bound)
            if not match:
                raise CheckError(f"{where}: unreadable bound '{bound}'")
            bound = float(match.group(1))
        if (bound is None) != (kind in ("bits", "reset")):
            raise CheckError(f"{where}: a {row['Synchroniser']} crossing "
                             f"{'needs a' if bound is None else 'takes no'} bound")

        # The instances go to the domain pairs in order, as many to each
        share = len(instances) // len(pairs)
        for index, instance in enumerate(instances):
            source, destination = pairs[index // share]
            table.append({"line": number, "kind": kind, "source": source,
                          "destination": destination, "instance": instance, "bound": bound})
    return table


# Routed netlist

class Netlist:
    def __init__(self, path):
        if not path.exists():
            raise CheckError(f"no routed netlist {path}")
        design = load_json(path)
        modules = design.get("modules", {})
        if len(modules) != 1:
            raise CheckError(f"{path}: expected one module, found {len(modules)}")
        module = next(iter(modules.values()))
        self.cells = module["cells"]
        self.names = {}
        for name, net in module["netnames"].items():
            for bit in net["bits"]:
                if isinstance(bit, int):
                    self.names[bit] = name
        self.driver = {}
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "output":
                    for bit in bits:
                        if isinstance(bit, int):
                            self.driver[bit] = (name, port)
        self.launches = {}

    def net(self, cell, port):
        bits = self.cells[cell]["connections"].get(port, [])
        if len(bits) != 1 or not isinstance(bits[0], int):
            return None
        return bits[0]

    def clock(self, cell, port):
        bit = self.net(cell, port)
        if bit is None:
            raise CheckError(f"{cell}: no net on its clock {port}")
        return clock_name(self.names.get(bit, f"bit {bit}"))

    def endpoints(self):
        """Every register input as (cell, port, bit, capture clock)"""
        for name, cell in self.cells.items():
            kind = cell["type"]
            inputs = [port for port, bits in cell["connections"].items()
                      if bits and cell["port_directions"].get(port) == "input"]
            if kind == "TRELLIS_FF":
                clock = self.clock(name, "CLK")
                ports = [port for port in inputs if port in REGISTER_INPUTS]
            elif kind == "TRELLIS_COMB" and cell["parameters"].get("MODE") == "DPRAM":
                clock = self.clock(name, "WCK")
                ports = [port for port in inputs if port in RAM_WRITE_PORTS]
            elif kind in ("IOLOGIC", "SIOLOGIC"):
                clock = self.clock(name, "CLK")
                ports = [port for port in inputs if port not in ("CLK", "ECLK")]
            elif kind == "DP16KD":
                for port in inputs:
                    if not port.startswith("CLK"):
                        yield name, port, self.net(name, port), self.clock(name, ram_clock(cell, port))
                continue
            else:
                continue
            for port in ports:
                yield name, port, self.net(name, port), clock

    def launch(self, bit):
        """The starts of every path into a net: (kind, clock or domain, cell)"""
        if bit in self.launches:
            return self.launches[bit]
        self.launches[bit] = frozenset()
        found = set()
        if bit in self.driver:
            name, port = self.driver[bit]
            cell = self.cells[name]
            kind = cell["type"]
            if kind == "TRELLIS_FF":
                found.add(("clock", self.clock(name, "CLK"), name))
            elif kind == "DP16KD":
                found.add(("clock", self.clock(name, ram_clock(cell, port)), name))
            elif kind in ("IOLOGIC", "SIOLOGIC"):
                found.add(("clock", self.clock(name, "CLK"), name))
            elif kind in ("TRELLIS_COMB", "TRELLIS_RAMW"):
                ram = kind == "TRELLIS_COMB" and cell["parameters"].get("MODE") == "DPRAM"
                for source, bits in cell["connections"].items():
                    if cell["port_directions"].get(source) != "input" or source == "WCK":
                        continue
                    if ram and source in RAM_WRITE_PORTS:
                        continue
                    for source_bit in bits:
                        if isinstance(source_bit, int):
                            found |= self.launch(source_bit)
                if ram:
                    found.add(("ram", self.clock(name, "WCK"), name))
            elif kind == "TRELLIS_IO":
                found.add(("pin", None, name))
            elif kind in UNTIMED:
                found.add(("untimed", UNTIMED[kind], name))
            else:
                raise CheckError(f"{name}: a {kind} drives {self.names.get(bit)}, "
                                 f"and the check does not know how nextpnr times it")
        self.launches[bit] = frozenset(found)
        return self.launches[bit]


def ram_clock(cell, port):
    """The clock of a block RAM pin. A RAM 36 bits wide on port A writes on CLKA and reads on CLKB."""
    match = re.match(r"(DI|AD|CE|OCE|WE|CS|RST|DO)([AB])", port)
    if not match:
        raise CheckError(f"block RAM pin {port} has no known clock")
    width = cell["parameters"].get("DATA_WIDTH_A", "0")
    if int(width, 2 if len(width) > 8 else 10) == 36:
        reads = match.group(1) == "DO" or (match.group(2) == "B" and match.group(1) != "DI")
        return "CLKB" if reads else "CLKA"
    return "CLK" + match.group(2)


# Report

def read_report(path):
    if not path.exists():
        raise CheckError(f"no report {path}")
    report = load_json(path)
    if not isinstance(report, dict):
        raise CheckError(f"{path}: not a nextpnr report")
    if "detailed_net_timings" not in report:
        raise CheckError(f"{path}: no detailed_net_timings, so nextpnr ran without --detailed-timing-report")
    if "fmax" not in report:
        raise CheckError(f"{path}: no fmax section")

    periods = {}
    for net, entry in report["fmax"].items():
        constraint = entry.get("constraint") if isinstance(entry, dict) else None
        if isinstance(constraint, bool) or not isinstance(constraint, (int, float)) or constraint <= 0:
            raise CheckError(f"{path}: unreadable fmax entry for {net}")
        periods[clock_name(net)] = 1000.0 / constraint

    nets = report["detailed_net_timings"]
    if not isinstance(nets, list) or not nets:
        raise CheckError(f"{path}: detailed_net_timings is empty")
    timings = {}
    for entry in nets:
        try:
            net = entry["net"]
            launch = event_clock(entry["event"])
            if not isinstance(net, str) or not isinstance(entry["driver"], str) or not entry["endpoints"]:
                raise ValueError
            rows = []
            for endpoint in entry["endpoints"]:
                low, high = endpoint["delay"]
                if not all(isinstance(value, (int, float)) and not isinstance(value, bool)
                           for value in (low, high)) or not 0 <= low <= high:
                    raise ValueError
                rows.append((endpoint["cell"], endpoint["port"], event_clock(endpoint["event"]),
                             float(low), float(high)))
        except (KeyError, TypeError, ValueError) as error:
            raise CheckError(f"{path}: unreadable net entry {str(entry)[:160]}") from error
        for cell, port, capture, low, high in rows:
            timing = timings.setdefault((cell, port), {"net": net, "first": launch, "rows": []})
            if timing["net"] != net:
                raise CheckError(f"{path}: {cell}.{port} is on nets {timing['net']} and {net}")
            timing["rows"].append((capture, low, high))
    return periods, timings


# Check

def find_crossings(netlist, endpoints):
    """Every register input reached from another domain, one record per source domain"""
    crossings = []
    pins = 0
    for (cell, port), (bit, capture) in endpoints.items():
        if bit is None:
            continue
        launches = netlist.launch(bit)
        pins += any(kind == "pin" for kind, _, _ in launches)
        foreign = defaultdict(set)
        for kind, clock, source in launches:
            if kind == "untimed":
                foreign[(clock, kind)].add(source)
            elif kind in ("clock", "ram") and domain(clock) != domain(capture):
                foreign[(domain(clock), kind)].add(source)
        for (source_domain, kind), sources in sorted(foreign.items()):
            clocks = {clock for launch_kind, clock, source in launches if source in sources}
            crossings.append({"cell": cell, "port": port, "bit": bit, "net": netlist.names.get(bit, f"bit {bit}"),
                              "source": source_domain, "destination": domain(capture), "kind": kind,
                              "sources": sources, "clocks": clocks | {capture}, "capture": capture})
    return crossings, pins


def compare(netlist, endpoints, timings):
    """The report must time every endpoint as the netlist model expects"""
    problems = []
    for (cell, port), timing in sorted(timings.items()):
        captures = {capture for capture, _, _ in timing["rows"]}
        if captures == {None}:
            continue
        if (cell, port) not in endpoints:
            kind = netlist.cells.get(cell, {}).get("type", "missing cell")
            problems.append(f"{cell}.{port} ({kind}): timed in the report, unknown to the check")
            continue
        bit, capture = endpoints[(cell, port)]
        if netlist.names.get(bit) != timing["net"]:
            problems.append(f"{cell}.{port}: net {timing['net']} in the report, {netlist.names.get(bit)} in the netlist")
            continue
        if captures != {capture}:
            problems.append(f"{cell}.{port}: captured on {sorted(map(str, captures))} in the report, "
                            f"on {capture} in the netlist")
            continue
        launches = {clock for kind, clock, _ in netlist.launch(bit) if kind == "clock"}
        if any(kind in ("pin", "untimed") for kind, _, _ in netlist.launch(bit)):
            launches.add(None)
        if len(timing["rows"]) != len(launches) or timing["first"] not in launches:
            problems.append(f"{cell}.{port}: {len(timing['rows'])} launches in the report, first "
                            f"{timing['first']}, the netlist finds {sorted(map(str, launches))}")
    return problems


def owners(netlist, crossing, table):
    """The table entries and parts that a crossing belongs to"""
    found = []
    for index, entry in enumerate(table):
        instance = entry["instance"]
        for how, part, direction, group in PARTS[entry["kind"]]:
            if how == "cell":
                hit = crossing["kind"] != "ram" and register_of(crossing["cell"], instance, part)
            elif how == "source":
                hit = any(register_of(source, instance, part) for source in crossing["sources"])
            elif how == "ram":
                hit = crossing["kind"] == "ram" and all(source.startswith(f"{instance}.{part}.")
                                                       for source in crossing["sources"])
            else:
                hit = reset_member(netlist, crossing, instance)
            if hit:
                found.append((index, direction, group))
    return found


def reset_member(netlist, crossing, instance):
    """The first stage of a reset synchroniser, or a register that the same net sets with it"""
    if crossing["port"] != "LSR":
        return False
    if register_of(crossing["cell"], instance, "sync_stage"):
        return True
    first = [name for name in netlist.cells if register_of(name, instance, "sync_stage")]
    if len(first) != 1 or netlist.net(first[0], "LSR") != crossing["bit"]:
        return False
    source = netlist.cells[crossing["cell"]].get("attributes", {}).get("src", "")
    return "cdc_reset_sync.sv" in source or "reset_tree.sv" in source


def check(report_path, netlist_path, table_path, out=sys.stdout):
    table = read_table(table_path)
    periods, timings = read_report(report_path)
    netlist = Netlist(netlist_path)
    endpoints = {(cell, port): (bit, capture) for cell, port, bit, capture in netlist.endpoints()}

    failures = compare(netlist, endpoints, timings)
    crossings, pins = find_crossings(netlist, endpoints)

    # Every crossing belongs to exactly one part of one table entry
    members = defaultdict(list)
    for crossing in crossings:
        where = f"{crossing['cell']}.{crossing['port']} from {crossing['source']} to {crossing['destination']}"
        found = owners(netlist, crossing, table)
        matching = []
        for index, direction, group in found:
            entry = table[index]
            expected = (entry["source"], entry["destination"])
            if direction == "backward":
                expected = expected[::-1]
            if expected == (crossing["source"], crossing["destination"]):
                matching.append((index, group))
        if not found:
            failures.append(f"unlisted crossing {where} on net {crossing['net']}")
        elif not matching:
            lines = sorted({table[index]["line"] for index, _, _ in found})
            failures.append(f"{where}: the table gives other domains (line {', '.join(map(str, lines))})")
        elif len(matching) > 1:
            failures.append(f"{where}: in {len(matching)} table entries")
        else:
            index, group = matching[0]
            members[index].append((group, crossing))

    print(f"{'Crossing':<80}{'Bits':>5}{'Worst ns':>10}{'Limit ns':>10}  Result", file=out)
    for index, entry in enumerate(table):
        found = members.get(index)
        label = f"{entry['instance']} ({entry['source']} to {entry['destination']})"
        if not found:
            failures.append(f"line {entry['line']}: no crossing found for {label}")
            print(f"{label:<80}{0:>5}{'-':>10}{'-':>10}  MISSING", file=out)
            continue
        if entry["bound"] is None:
            print(f"{label:<80}{len(found):>5}{'-':>10}{'-':>10}  no bound", file=out)
            continue
        for line in bound_check(entry, found, periods, timings, failures):
            print(line, file=out)
    print(f"{len(crossings)} crossing endpoints in {len(table)} table entries; "
          f"{pins} register inputs fed from pins are left to the interface budgets", file=out)
    return failures


def bound_check(entry, found, periods, timings, failures):
    """Rows of the result table for one bounded entry"""
    label = f"{entry['instance']} ({entry['source']} to {entry['destination']})"
    clocks = set().union(*(crossing["clocks"] for _, crossing in found))
    missing = sorted(clock for clock in clocks if clock not in periods)
    if missing:
        failures.append(f"{label}: the report has no constraint for {', '.join(missing)}")
        return [f"{label:<80}{len(found):>5}{'-':>10}{'-':>10}  FAIL"]
    shorter = min(periods[clock] for clock in clocks)
    if abs(shorter - entry["bound"]) > 0.05:
        failures.append(f"{label}: the table gives {entry['bound']} ns, the clocks give {shorter:.2f} ns")

    # Earliest and latest arrival of every bit. A bit with several launches
    # keeps the widest range, which can only make the check stricter.
    groups = defaultdict(list)
    for group, crossing in found:
        if group is None:
            continue
        timing = timings.get((crossing["cell"], crossing["port"]))
        if timing is None:
            failures.append(f"{label}: no routed delay for {crossing['cell']}.{crossing['port']}")
            return [f"{label:<80}{len(found):>5}{'-':>10}{'-':>10}  FAIL"]
        low = min(row[1] for row in timing["rows"])
        high = max(row[2] for row in timing["rows"])
        role = "data" if any(source.endswith(".held_data") or ".held_data_" in source
                             for source in crossing["sources"]) else "bit"
        groups[group].append((low, high, crossing, role))

    lines = []
    for group, bits in sorted(groups.items()):
        name = f"{entry['instance']} {group}"
        if group == "words":
            continue
        spread = max(high for _, high, _, _ in bits) - min(low for low, _, _, _ in bits)
        result = "PASS" if spread < shorter else "FAIL"
        if result == "FAIL":
            failures.append(f"{name}: bits differ by {spread:.3f} ns, bound {shorter:.3f} ns")
        lines.append(f"{name:<80}{len(bits):>5}{spread:>10.3f}{shorter:>10.3f}  {result}")

        data = [bit for bit in bits if bit[3] == "data"]
        requests = [bit for bit in bits if bit[3] == "bit"]
        if entry["kind"] == "handshake" and data:
            if not requests:
                failures.append(f"{name}: data but no request")
                continue
            request = min(low for low, _, _, _ in requests)
            late, crossing = max((high, crossing["cell"]) for _, high, crossing, _ in data)
            result = "PASS" if late <= request else "FAIL"
            if result == "FAIL":
                failures.append(f"{name}: data {crossing} settles at {late:.3f} ns, "
                                f"after the request starts at {request:.3f} ns")
            lines.append(f"{entry['instance'] + ' data after request':<80}{len(data):>5}"
                         f"{late:>10.3f}{request:>10.3f}  {result}")

    if "words" in groups:
        pointer = groups.get("write pointer")
        if not pointer:
            failures.append(f"{label}: words but no write pointer")
            return lines
        write_clocks = {clock for _, _, crossing, _ in groups["words"] for clock in crossing["clocks"]
                        if clock != crossing["capture"]}
        limit = min(low for low, _, _, _ in pointer) + min(periods[clock] for clock in write_clocks)
        late, cell = max((high + RAM_WRITE_TO_OUTPUT, crossing["cell"]) for _, high, crossing, _ in groups["words"])
        result = "PASS" if late <= limit else "FAIL"
        if result == "FAIL":
            failures.append(f"{entry['instance']} words: {cell} settles at {late:.3f} ns, limit {limit:.3f} ns")
        lines.append(f"{entry['instance'] + ' words':<80}{len(groups['words']):>5}"
                     f"{late:>10.3f}{limit:>10.3f}  {result}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, type=Path,
                        help="JSON written by nextpnr --report with --detailed-timing-report")
    parser.add_argument("--netlist", required=True, type=Path, help="routed netlist written by nextpnr --write")
    parser.add_argument("--table", type=Path, default=TABLE, help="crossing table")
    args = parser.parse_args()
    try:
        failures = check(args.report, args.netlist, args.table)
    except CheckError as error:
        print(f"check_crossings: {error}", file=sys.stderr)
        return 1
    for failure in failures:
        print(f"FAIL {failure}")
    print("check_crossings: " + (f"{len(failures)} failures" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
