"""Crossing check on small routed designs written here, and on broken copies of them."""

import importlib.util
import io
import json
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "check_crossings.py"

spec = importlib.util.spec_from_file_location("check_crossings", SCRIPT)
check_crossings = importlib.util.module_from_spec(spec)
spec.loader.exec_module(check_crossings)

CLOCKS = {"clk_sdram": 125.0, "clk_core": 75.0}

TABLE = """From,To,What crosses,Synchroniser,Instances,Bound
sdram,core,request FIFO,"FIFO, Gray pointers",fifo,8 ns
sdram,core,stripe events,handshake,events,8 ns
sdram,core,a level,two-flop,flag_sync,none
sdram,core,sdram reset,reset synchroniser,reset_sync,none
"""


class Design:
    """A routed netlist and its nextpnr report, built register by register"""

    def __init__(self):
        self.cells = {}
        self.nets = {}
        self.delays = {}
        self.flops = {}
        self.bits = 0

    def wire(self, name):
        if name not in self.nets:
            self.bits += 1
            self.nets[name] = self.bits
        return self.nets[name]

    def cell(self, name, kind, inputs, outputs, parameters=None, source=""):
        connections = {port: [self.wire(net)] for port, net in {**inputs, **outputs}.items()}
        directions = {port: "input" for port in inputs} | {port: "output" for port in outputs}
        self.cells[name] = {"type": kind, "parameters": parameters or {}, "attributes": {"src": source},
                            "port_directions": directions, "connections": connections}

    def register(self, name, clock, data, delay=(1.0, 1.1), reset=None, source=""):
        """A flop named after its output vector, as Yosys names them"""
        base = re.sub(r"\[\d+\]$", "", name)
        index = sum(cell.startswith(f"{base}_TRELLIS_FF_Q") for cell in self.cells)
        cell = f"{base}_TRELLIS_FF_Q" + (f"_{index}" if index else "")
        inputs = {"CLK": f"$glbnet${clock}", "M": data} | ({"LSR": reset} if reset else {})
        self.cell(cell, "TRELLIS_FF", inputs, {"Q": name}, source=source)
        self.flops[name] = cell
        self.delays[(cell, "M")] = delay

    def delay(self, name, low, high):
        self.delays[(self.flops[name], "M")] = (low, high)

    def netlist(self):
        names = {name: {"bits": [bit]} for name, bit in self.nets.items()}
        return {"modules": {"top": {"cells": self.cells, "netnames": names}}}

    def report(self):
        driver = {}
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                if cell["port_directions"][port] == "output":
                    driver[bits[0]] = (name, port)
        entries = {}
        for (name, port), (low, high) in self.delays.items():
            cell = self.cells[name]
            clock = cell["connections"]["CLK" if "CLK" in cell["connections"] else "WCK"][0]
            bit = cell["connections"][port][0]
            if bit not in driver:
                continue
            source, source_port = driver[bit]
            launch = self.launch_clock(source)
            net = next(net for net, number in self.nets.items() if number == bit)
            entry = entries.setdefault(net, {"net": net, "driver": source, "port": source_port,
                                             "event": f"posedge {launch}", "sources": [], "endpoints": []})
            entry["endpoints"].append({"cell": name, "port": port, "delay": [low, high],
                                       "event": f"posedge {self.clock_of(clock)}"})
        fmax = {f"$glbnet${clock}": {"achieved": mhz * 1.2, "constraint": mhz} for clock, mhz in CLOCKS.items()}
        return {"critical_paths": [], "fmax": fmax, "detailed_net_timings": list(entries.values())}

    def clock_of(self, bit):
        return next(net for net, number in self.nets.items() if number == bit)

    def launch_clock(self, source):
        cell = self.cells[source]
        if cell["type"] == "TRELLIS_FF":
            return self.clock_of(cell["connections"]["CLK"][0])
        address = cell["connections"]["A"][0]
        driver = next(name for name, other in self.cells.items()
                      if other["connections"].get("Q") == [address])
        return self.launch_clock(driver)


def build():
    design = Design()

    # FIFO: Gray pointers both ways and a word in distributed RAM
    for bit in range(3):
        design.register(f"fifo.publish_gray[{bit}]", "clk_sdram", f"fifo.next_gray[{bit}]")
        design.register(f"fifo.write_pointer_sync.sync_stage[{bit}]", "clk_core", f"fifo.publish_gray[{bit}]",
                        (0.9 + 0.1 * bit, 1.0 + 0.1 * bit))
        design.register(f"fifo.read_gray[{bit}]", "clk_core", f"fifo.next_read[{bit}]")
        design.register(f"fifo.read_pointer_sync.sync_stage[{bit}]", "clk_sdram", f"fifo.read_gray[{bit}]")
    design.register("fifo.read_pointer[0]", "clk_core", "fifo.next_pointer[0]")
    design.cell("fifo.memory.0.0$DPRAM_COMB0", "TRELLIS_COMB",
                {"A": "fifo.read_pointer[0]", "WCK": "$glbnet$clk_sdram", "WD": "fifo.store_data[0]"},
                {"F": "fifo.memory.0.0_DO[0]"}, {"MODE": "DPRAM"})
    design.register("fifo.read_data[0]", "clk_core", "fifo.memory.0.0_DO[0]", (2.0, 2.5))

    # Handshake: request, two data bits and the acknowledgement
    design.register("events.request", "clk_sdram", "events.request_next")
    design.register("events.request_sync.sync_stage[0]", "clk_core", "events.request", (1.2, 1.3))
    for bit in range(2):
        design.register(f"events.held_data[{bit}]", "clk_sdram", f"event_data[{bit}]")
        design.register(f"event_word[{bit}]", "clk_core", f"events.held_data[{bit}]", (0.8, 0.9))
    design.register("events.acknowledge", "clk_core", "events.acknowledge_next")
    design.register("events.acknowledge_sync.sync_stage[0]", "clk_sdram", "events.acknowledge")

    # A level through two flops, and a path inside one domain
    design.register("flag", "clk_sdram", "flag_next")
    design.register("flag_sync.sync_stage[0]", "clk_core", "flag")
    design.register("flag_seen", "clk_core", "flag_sync.sync_stage[0]")

    # Reset: the first stage, a second stage named after its output, and a copy
    design.register("sdram_reset", "clk_sdram", "sdram_reset_next")
    design.register("reset_sync.sync_stage[0]", "clk_core", "ground", reset="sdram_reset",
                    source="rtl/cdc/cdc_reset_sync.sv:12.3")
    design.register("memory_lost", "clk_core", "reset_sync.sync_stage[0]", reset="sdram_reset",
                    source="rtl/cdc/cdc_reset_sync.sv:12.3")
    design.register("core_reset_copy", "clk_core", "memory_lost", reset="sdram_reset",
                    source="rtl/clocking/reset_tree.sv:25.5")
    return design


def run(design, tmp_path, table=TABLE, report=None):
    (tmp_path / "report.json").write_text(json.dumps(report or design.report()))
    (tmp_path / "routed.json").write_text(json.dumps(design.netlist()))
    (tmp_path / "crossings.csv").write_text(table)
    out = io.StringIO()
    failures = check_crossings.check(tmp_path / "report.json", tmp_path / "routed.json",
                                     tmp_path / "crossings.csv", out)
    return failures, out.getvalue()


def test_clean_design_passes(tmp_path):
    failures, text = run(build(), tmp_path)
    assert failures == []
    assert "fifo write pointer" in text and "fifo words" in text and "events request and data" in text


def test_slow_gray_bit_fails(tmp_path):
    design = build()
    design.delay("fifo.write_pointer_sync.sync_stage[1]", 8.5, 9.0)
    failures, _ = run(design, tmp_path)
    assert any("fifo write pointer: bits differ by 8.100 ns" in failure for failure in failures)


def test_spread_just_under_the_period_passes(tmp_path):
    design = build()
    design.delay("fifo.write_pointer_sync.sync_stage[1]", 1.0, 8.8)
    failures, _ = run(design, tmp_path)
    assert failures == []


def test_crossing_missing_from_table_fails(tmp_path):
    table = "\n".join(line for line in TABLE.splitlines() if "flag_sync" not in line) + "\n"
    failures, _ = run(build(), tmp_path, table)
    assert failures == ["unlisted crossing flag_sync.sync_stage_TRELLIS_FF_Q.M from sdram to core on net flag"]


def test_table_entry_without_nets_fails(tmp_path):
    table = TABLE + "sdram,core,another level,two-flop,other_sync,none\n"
    failures, _ = run(build(), tmp_path, table)
    assert failures == ["line 6: no crossing found for other_sync (sdram to core)"]


def test_reset_reaching_other_logic_fails(tmp_path):
    design = build()
    design.register("stray", "clk_core", "ground", reset="sdram_reset", source="rtl/sdram/sdram.sv:90.3")
    failures, _ = run(design, tmp_path)
    assert failures == ["unlisted crossing stray_TRELLIS_FF_Q.LSR from sdram to core on net sdram_reset"]


def test_crossing_in_the_wrong_direction_fails(tmp_path):
    table = TABLE.replace("sdram,core,a level", "core,sdram,a level")
    failures, _ = run(build(), tmp_path, table)
    assert any("the table gives other domains" in failure for failure in failures)


def test_late_handshake_data_fails(tmp_path):
    design = build()
    design.delay("event_word[1]", 1.0, 1.25)
    failures, _ = run(design, tmp_path)
    assert any("data event_word_TRELLIS_FF_Q_1 settles at 1.250 ns, after the request starts at 1.200 ns"
               in failure for failure in failures)


def test_late_distributed_ram_word_fails(tmp_path):
    # Limit: the earliest pointer bit at 0.9 ns plus one 8 ns write period
    design = build()
    design.delay("fifo.read_data[0]", 2.0, 8.1)
    failures, _ = run(design, tmp_path)
    assert failures == ["fifo words: fifo.read_data_TRELLIS_FF_Q settles at 8.923 ns, limit 8.900 ns"]


def test_wrong_bound_in_table_fails(tmp_path):
    failures, _ = run(build(), tmp_path, TABLE.replace("fifo,8 ns", "fifo,13.3 ns"))
    assert failures == ["fifo (sdram to core): the table gives 13.3 ns, the clocks give 8.00 ns"]


def test_report_that_disagrees_with_the_netlist_fails(tmp_path):
    design = build()
    report = design.report()
    entry = next(entry for entry in report["detailed_net_timings"] if entry["net"] == "flag")
    entry["endpoints"].append(dict(entry["endpoints"][0]))
    failures, _ = run(design, tmp_path, report=report)
    assert any("2 launches in the report" in failure for failure in failures)


@pytest.mark.parametrize("damage", ["no_detailed", "empty_detailed", "no_delay", "bad_delay", "bad_event", "no_fmax"])
def test_unreadable_report_fails(tmp_path, damage):
    design = build()
    report = design.report()
    entry = report["detailed_net_timings"][0]
    if damage == "no_detailed":
        del report["detailed_net_timings"]
    elif damage == "empty_detailed":
        report["detailed_net_timings"] = []
    elif damage == "no_delay":
        del entry["endpoints"][0]["delay"]
    elif damage == "bad_delay":
        entry["endpoints"][0]["delay"] = [2.0, 1.0]
    elif damage == "bad_event":
        entry["event"] = "rising clk_core"
    else:
        del report["fmax"]
    with pytest.raises(check_crossings.CheckError):
        run(design, tmp_path, report=report)


def test_unknown_cell_on_a_path_fails(tmp_path):
    design = build()
    design.cell("mystery", "MULT18X18D", {"A0": "flag"}, {"P0": "product"})
    design.register("product_seen", "clk_core", "product")
    del design.delays[(design.flops["product_seen"], "M")]
    with pytest.raises(check_crossings.CheckError, match="MULT18X18D drives product"):
        run(design, tmp_path)


def test_missing_report_fails_from_the_command_line(tmp_path):
    design = build()
    (tmp_path / "routed.json").write_text(json.dumps(design.netlist()))
    result = subprocess.run([sys.executable, str(SCRIPT), "--report", str(tmp_path / "report.json"),
                             "--netlist", str(tmp_path / "routed.json")],
                            capture_output=True, text=True, timeout=60)
    assert result.returncode == 1
    assert "no report" in result.stderr


def test_committed_table_reads_and_is_in_the_plan():
    table = check_crossings.read_table(check_crossings.TABLE)
    assert len(table) > 40
    plan = (ROOT / "doc" / "clocking.rst").read_text()
    assert ":file: crossings.csv" in plan


def test_committed_instances_exist_in_the_rtl():
    # Every last name of an instance path is declared somewhere in rtl/
    sources = "\n".join(path.read_text() for path in (ROOT / "rtl").rglob("*.sv"))
    for entry in check_crossings.read_table(check_crossings.TABLE):
        name = entry["instance"].split(".")[-1]
        assert f" {name} (" in sources or f" {name}(" in sources, entry["instance"]


def test_broken_table_fails(tmp_path):
    for table in (TABLE.replace("two-flop", "three-flop"), TABLE.replace("fifo,8 ns", "fifo,none"),
                  TABLE.replace("From,To", "Source,To"), TABLE.replace("sdram,core,a", "sdram,kernel,a")):
        with pytest.raises(check_crossings.CheckError):
            run(build(), tmp_path, table)

