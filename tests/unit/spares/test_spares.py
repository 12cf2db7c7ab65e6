#!/usr/bin/env python3
"""Verdicts of the spare cell check and the spare list on a small layout and its faulty copies."""

import csv
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
CHECK = ROOT / "scripts" / "check_spares.py"
LIST = ROOT / "scripts" / "spare_list.py"

# cell name, width (um), input pins, output pins
CELLS = [
    ("TIELOx1", 0.162, [], ["L"]),
    ("TIEHIx1", 0.162, [], ["H"]),
    ("INVx1", 0.162, ["A"], ["Y"]),
    ("BUFx2", 0.27, ["A"], ["Y"]),
    ("NAND2xp5", 0.162, ["A", "B"], ["Y"]),
    ("AND2x2", 0.324, ["A", "B"], ["Y"]),
    ("SDFHx1", 1.35, ["CLK", "D", "SE", "SI"], ["QN"]),
    ("DFFASRHQNx1", 1.404, ["CLK", "D", "RESETN", "SETN"], ["QN"]),
    ("DLLx1", 0.81, ["CLK", "D"], ["Q"]),
]

TABLE = """\
# spare table of the test layout
kind control SDFHx1_ASAP7_75t_L 1
kind control INVx1_ASAP7_75t_L 1
kind control NAND2xp5_ASAP7_75t_L 1
kind control TIELOx1_ASAP7_75t_L 1

kind tap DFFASRHQNx1_ASAP7_75t_L 1
kind tap INVx1_ASAP7_75t_L 1
kind tap NAND2xp5_ASAP7_75t_L 1
kind tap TIELOx1_ASAP7_75t_L 1
kind tap TIEHIx1_ASAP7_75t_L 1

limit distance 25.0

region north_west control 0.0 0.0 30.0 20.0 clk
region tap tap 30.0 0.0 60.0 20.0 tck

group north_west 10.0 10.0
group tap 45.0 10.0
"""

SCAN_CHAINS = """\
# scan chains of the test layout
chain 0 scan_in[0] scan_out[0] 3 clk:3
0 0 u_core.held[0]$_DFF_P_ clk
0 1 spare_north_west_0_SDFHx1_0 clk
0 lockup scan_lockup_0 clk
0 2 u_core.held[1]$_DFF_P_ clk
"""

REG_A = r"u_core.held\[0\]$_DFF_P_"
REG_B = r"u_core.held\[1\]$_DFF_P_"


def lef_text():
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', ""]
    for short, width, pins_in, pins_out in CELLS:
        name = f"{short}_ASAP7_75t_L"
        lines += [f"MACRO {name}", "  CLASS CORE ;", f"  SIZE {width} BY 0.27 ;"]
        for pin, direction in [(pin, "INPUT") for pin in pins_in] + [(pin, "OUTPUT") for pin in pins_out]:
            lines += [f"  PIN {pin}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", "    PORT",
                      "      LAYER M1 ;", "        RECT 0.01 0.01 0.03 0.2 ;", "    END", f"  END {pin}"]
        for pin, use in (("VDD", "POWER"), ("VSS", "GROUND")):
            lines += [f"  PIN {pin}", "    DIRECTION INOUT ;", f"    USE {use} ;", f"  END {pin}"]
        lines += [f"END {name}", ""]
    lines.append("END LIBRARY")
    return "\n".join(lines) + "\n"


def good_layout():
    """Two spare groups beside three registers, one scan chain through the
    scan spare, a clock tree on clk and none on tck."""
    components = {}

    def place(name, short, x, y, status="PLACED", orient="N"):
        components[name] = [f"{short}_ASAP7_75t_L", status, x, y, orient]

    place("spare_north_west_0_SDFHx1_0", "SDFHx1", 9.0, 10.0, "FIXED")
    place("spare_north_west_0_INVx1_0", "INVx1", 10.368, 10.0, "FIXED")
    place("spare_north_west_0_NAND2xp5_0", "NAND2xp5", 10.53, 10.0, "FIXED")
    place("spare_north_west_0_TIELOx1_0", "TIELOx1", 10.692, 10.0, "FIXED")
    place("spare_tap_0_DFFASRHQNx1_0", "DFFASRHQNx1", 44.0, 10.0, "FIXED", "FS")
    place("spare_tap_0_INVx1_0", "INVx1", 45.414, 10.0, "FIXED", "FS")
    place("spare_tap_0_NAND2xp5_0", "NAND2xp5", 45.576, 10.0, "FIXED", "FS")
    place("spare_tap_0_TIELOx1_0", "TIELOx1", 45.738, 10.0, "FIXED", "FS")
    place("spare_tap_0_TIEHIx1_0", "TIEHIx1", 45.9, 10.0, "FIXED", "FS")
    place(REG_A, "SDFHx1", 5.0, 5.0)
    place(REG_B, "SDFHx1", 24.0, 5.0)
    place("u_tap.state", "DFFASRHQNx1", 40.0, 15.0)
    place("u_core.next", "INVx1", 20.0, 5.0)
    place("hold1", "BUFx2", 8.0, 9.0)
    place("clkbuf_0_clk", "BUFx2", 20.0, 10.0)
    place("scan_en_buffer", "BUFx2", 25.0, 15.0)
    place("scan_lockup_0", "DLLx1", 28.0, 2.0)
    place("scan_out_gate_0", "AND2x2", 55.0, 2.0)

    ports = {"clk": "INPUT", "tck": "INPUT", "scan_en": "INPUT", "scan_in[0]": "INPUT", "tdi": "INPUT",
             "trst_n": "INPUT", "scan_out[0]": "OUTPUT", "tdo": "OUTPUT"}
    nets = {
        "clk": [("PIN", "clk"), ("clkbuf_0_clk", "A")],
        "clknet_leaf_0_clk": [("clkbuf_0_clk", "Y"), (REG_A, "CLK"), (REG_B, "CLK"),
                              ("spare_north_west_0_SDFHx1_0", "CLK"), ("scan_lockup_0", "CLK")],
        "tck": [("PIN", "tck"), ("u_tap.state", "CLK"), ("spare_tap_0_DFFASRHQNx1_0", "CLK")],
        "scan_en": [("PIN", "scan_en"), ("scan_en_buffer", "A")],
        "scan_en_leaf": [("scan_en_buffer", "Y"), (REG_A, "SE"), (REG_B, "SE"),
                         ("spare_north_west_0_SDFHx1_0", "SE"), ("scan_out_gate_0", "B")],
        "scan_in[0]": [("PIN", "scan_in[0]"), (REG_A, "SI")],
        "held_0": [(REG_A, "QN"), ("u_core.next", "A"), ("hold1", "A"), (REG_B, "D")],
        "next_0": [("u_core.next", "Y"), (REG_A, "D")],
        "hold_net": [("hold1", "Y"), ("spare_north_west_0_SDFHx1_0", "SI")],
        "spare_north_west_0_SDFHx1_0_qn": [("spare_north_west_0_SDFHx1_0", "QN"), ("scan_lockup_0", "D")],
        "lockup_0": [("scan_lockup_0", "Q"), (REG_B, "SI")],
        "held_1": [(REG_B, "QN"), ("scan_out_gate_0", "A")],
        "scan_out[0]": [("scan_out_gate_0", "Y"), ("PIN", "scan_out[0]")],
        "tdi": [("PIN", "tdi"), ("u_tap.state", "D")],
        "trst_n": [("PIN", "trst_n"), ("u_tap.state", "SETN"), ("u_tap.state", "RESETN")],
        "tdo": [("u_tap.state", "QN"), ("PIN", "tdo")],
        "spare_north_west_0_tie_lo": [("spare_north_west_0_TIELOx1_0", "L"), ("spare_north_west_0_SDFHx1_0", "D"),
                                      ("spare_north_west_0_INVx1_0", "A"), ("spare_north_west_0_NAND2xp5_0", "A"),
                                      ("spare_north_west_0_NAND2xp5_0", "B")],
        "spare_tap_0_tie_lo": [("spare_tap_0_TIELOx1_0", "L"), ("spare_tap_0_DFFASRHQNx1_0", "D"),
                               ("spare_tap_0_INVx1_0", "A"), ("spare_tap_0_NAND2xp5_0", "A"),
                               ("spare_tap_0_NAND2xp5_0", "B")],
        "spare_tap_0_tie_hi": [("spare_tap_0_TIEHIx1_0", "H"), ("spare_tap_0_DFFASRHQNx1_0", "SETN"),
                               ("spare_tap_0_DFFASRHQNx1_0", "RESETN")],
    }
    return {"components": components, "ports": ports, "nets": nets}


def def_text(layout):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN dpde ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 60000 20000 ) ;",
             f"COMPONENTS {len(layout['components'])} ;"]
    for name, (master, status, x, y, orient) in layout["components"].items():
        lines.append(f"    - {name} {master} + SOURCE DIST + {status} ( {round(x * 1000)} {round(y * 1000)} ) {orient} ;")
    lines += ["END COMPONENTS", f"PINS {len(layout['ports'])} ;"]
    for name, direction in layout["ports"].items():
        escaped = name.replace("[", "\\[").replace("]", "\\]")
        lines += [f"    - {escaped} + NET {escaped} + DIRECTION {direction} + USE SIGNAL", "      + PORT",
                  "        + LAYER M4 ( -12 -12 ) ( 12 12 )", "        + PLACED ( 0 10000 ) N ;"]
    lines += ["END PINS", f"NETS {len(layout['nets'])} ;"]
    for name, connections in layout["nets"].items():
        words = [f"( {instance} {pin} )" for instance, pin in connections]
        # three connections a line and some routing, as the router writes them
        rows = [" ".join(words[start:start + 3]) for start in range(0, len(words), 3)] or [""]
        lines.append(f"    - {name.replace('[', chr(92) + '[').replace(']', chr(92) + ']')} {rows[0]}")
        lines += [f"      {row}" for row in rows[1:]]
        lines += ["      + USE SIGNAL", "      + ROUTED M2 ( 1000 2000 ) ( * 3000 )", "      NEW M3 ( 1000 3000 ) ( 4000 * ) ;"]
    lines += ["END NETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def remove_instance(layout, name):
    del layout["components"][name]
    for net, connections in layout["nets"].items():
        layout["nets"][net] = [item for item in connections if item[0] != name]


def move_pin(layout, instance, pin, net):
    for connections in layout["nets"].values():
        if (instance, pin) in connections:
            connections.remove((instance, pin))
    layout["nets"].setdefault(net, []).append((instance, pin))


class SpareCheckTest(unittest.TestCase):
    def setUp(self):
        self.scratch = tempfile.TemporaryDirectory()
        self.folder = Path(self.scratch.name)
        self.lef = self.folder / "cells.lef"
        self.lef.write_text(lef_text())
        self.table = self.folder / "spare_groups.txt"
        self.table.write_text(TABLE)

    def tearDown(self):
        self.scratch.cleanup()

    def run_check(self, layout, table=None, lefs=None):
        def_file = self.folder / "layout.def"
        def_file.write_text(layout if isinstance(layout, str) else def_text(layout))
        report = self.folder / "report.txt"
        result = subprocess.run([sys.executable, str(CHECK), "--def", str(def_file), "--table", str(table or self.table),
                                 "--lef", *(str(path) for path in (lefs or [self.lef])), "--out", str(report)],
                                capture_output=True, text=True)
        lines = result.stdout.splitlines()
        self.assertTrue(lines, result.stderr)
        self.assertEqual(lines[-1], report.read_text().splitlines()[-1])
        return result.returncode, lines

    def assert_fails_on(self, layout, item, detail, also=()):
        status, lines = self.run_check(layout)
        self.assertEqual(status, 1, lines)
        self.assertRegex(lines[-1], r"^FAIL spare cells: ")
        failed = {line.split(":")[0][5:]: line for line in lines[:-1] if line.startswith("FAIL ")}
        self.assertEqual(sorted(failed), sorted((item, *also)), lines)
        self.assertIn(detail, failed[item])

    def test_good_layout_passes(self):
        status, lines = self.run_check(good_layout())
        self.assertEqual(status, 0, lines)
        self.assertEqual(lines[-1][:36], "PASS spare cells: 9 cells in 2 group")
        self.assertIn("PASS clocks: 2 flop clocks on their region's clock, 1 on a tree leaf, 1 on a port", "\n".join(lines))

    def test_missing_spare(self):
        layout = good_layout()
        remove_instance(layout, "spare_north_west_0_INVx1_0")
        self.assert_fails_on(layout, "counts", "group north_west_0 has 0 INVx1_ASAP7_75t_L, the table 1",
                             also=("distance",))

    def test_input_not_tied(self):
        layout = good_layout()
        move_pin(layout, "spare_north_west_0_NAND2xp5_0", "B", "held_0")
        self.assert_fails_on(layout, "inputs tied", "spare_north_west_0_NAND2xp5_0/B is on net held_0")

    def test_input_tied_to_another_group(self):
        layout = good_layout()
        move_pin(layout, "spare_tap_0_INVx1_0", "A", "spare_north_west_0_tie_lo")
        self.assert_fails_on(layout, "inputs tied", "spare_tap_0_INVx1_0/A")

    def test_loaded_gate_output(self):
        layout = good_layout()
        move_pin(layout, "u_tap.state", "D", "spare_tap_0_nand")
        layout["nets"]["spare_tap_0_nand"].insert(0, ("spare_tap_0_NAND2xp5_0", "Y"))
        del layout["nets"]["tdi"]
        del layout["ports"]["tdi"]
        self.assert_fails_on(layout, "outputs", "spare_tap_0_NAND2xp5_0/Y drives 1 loads")

    def test_scan_spare_off_the_scan_path(self):
        layout = good_layout()
        move_pin(layout, "u_core.next", "A", "spare_north_west_0_SDFHx1_0_qn")
        self.assert_fails_on(layout, "outputs", f"SDFHx1_0/QN drives {REG_A.replace(chr(92), '')}/D, off the scan path")

    def test_spare_outside_its_region(self):
        layout = good_layout()
        layout["components"]["spare_tap_0_INVx1_0"][2] = 59.9
        self.assert_fails_on(layout, "places", "spare_tap_0_INVx1_0 at (59.9, 10) um lies outside region tap")

    def test_spare_not_fixed(self):
        layout = good_layout()
        layout["components"]["spare_north_west_0_TIELOx1_0"][1] = "PLACED"
        self.assert_fails_on(layout, "places", "spare_north_west_0_TIELOx1_0 is PLACED, not FIXED")

    def test_register_too_far(self):
        layout = good_layout()
        layout["components"][r"u_core.far\[3\]$_DFF_P_"] = ["SDFHx1_ASAP7_75t_L", "PLACED", 28.0, 19.5, "N"]
        layout["nets"]["clknet_leaf_0_clk"].append((r"u_core.far\[3\]$_DFF_P_", "CLK"))
        self.assert_fails_on(layout, "distance", "farther than 25 um from a spare INVx1_ASAP7_75t_L, worst u_core.far[3]$_DFF_P_ at")

    def test_register_far_from_a_flop_of_its_clock(self):
        layout = good_layout()
        layout["components"][r"u_core.near_tap\[0\]$_DFF_P_"] = ["SDFHx1_ASAP7_75t_L", "PLACED", 40.0, 5.0, "N"]
        layout["nets"]["clknet_leaf_0_clk"].append((r"u_core.near_tap\[0\]$_DFF_P_", "CLK"))
        self.assert_fails_on(layout, "distance", "from a spare flop on clk, worst u_core.near_tap[0]$_DFF_P_ at")

    def test_flop_on_port_beside_its_tree(self):
        layout = good_layout()
        move_pin(layout, "spare_north_west_0_SDFHx1_0", "CLK", "clk")
        self.assert_fails_on(layout, "clocks", "sits on the port net clk, not on a leaf of its tree")

    def test_flop_on_wrong_clock(self):
        layout = good_layout()
        move_pin(layout, "spare_tap_0_DFFASRHQNx1_0", "CLK", "clknet_leaf_0_clk")
        self.assert_fails_on(layout, "clocks", "group tap_0 flops take clk, the table tck in turn", also=("distance",))

    def test_flop_on_inverted_clock(self):
        layout = good_layout()
        layout["components"]["u_tap.clock_inverter"] = ["INVx1_ASAP7_75t_L", "PLACED", 40.0, 12.0, "N"]
        layout["nets"]["tck"].append(("u_tap.clock_inverter", "A"))
        move_pin(layout, "spare_tap_0_DFFASRHQNx1_0", "CLK", "tck_inverted")
        layout["nets"]["tck_inverted"].insert(0, ("u_tap.clock_inverter", "Y"))
        self.assert_fails_on(layout, "clocks", "spare_tap_0_DFFASRHQNx1_0/CLK takes tck inverted")

    def test_scan_enable_open(self):
        layout = good_layout()
        layout["nets"]["scan_en_leaf"].remove(("spare_north_west_0_SDFHx1_0", "SE"))
        self.assert_fails_on(layout, "scan inputs", "spare_north_west_0_SDFHx1_0/SE is open")

    def test_unread_table_line(self):
        table = self.folder / "bad_table.txt"
        table.write_text(TABLE + "limit spacing 2.0\n")
        status, lines = self.run_check(good_layout(), table=table)
        self.assertEqual(status, 1)
        self.assertRegex(lines[-1], r"^FAIL spare cells: .* line 20 is not read: limit spacing 2.0")

    def test_cut_def(self):
        text = def_text(good_layout())
        status, lines = self.run_check(text[:text.index("END NETS")])
        self.assertEqual(status, 1)
        self.assertRegex(lines[-1], r"^FAIL spare cells: .*NETS")

    def test_missing_lef(self):
        status, lines = self.run_check(good_layout(), lefs=[self.lef, self.folder / "missing.lef"])
        self.assertEqual(status, 1)
        self.assertRegex(lines[-1], r"^FAIL spare cells: .*missing.lef is missing")


class SpareListTest(unittest.TestCase):
    def test_rows(self):
        with tempfile.TemporaryDirectory() as scratch:
            folder = Path(scratch)
            (folder / "cells.lef").write_text(lef_text())
            (folder / "spare_groups.txt").write_text(TABLE)
            (folder / "layout.def").write_text(def_text(good_layout()))
            (folder / "scan_chains.txt").write_text(SCAN_CHAINS)
            out = folder / "spares.csv"
            result = subprocess.run([sys.executable, str(LIST), "--def", str(folder / "layout.def"),
                                     "--table", str(folder / "spare_groups.txt"), "--lef", str(folder / "cells.lef"),
                                     "--scan", str(folder / "scan_chains.txt"), "--out", str(out)],
                                    capture_output=True, text=True)
            self.assertEqual(result.returncode, 0, result.stderr)
            text = out.read_text().splitlines()
            self.assertTrue(text[0].startswith("# ") and text[1].startswith("# "))
            rows = {row["instance"]: row for row in csv.DictReader(text[2:])}
        self.assertEqual(len(rows), 9)
        scan = rows["spare_north_west_0_SDFHx1_0"]
        self.assertEqual((scan["group"], scan["x_um"], scan["y_um"], scan["orientation"]), ("north_west_0", "9.000", "10.000", "N"))
        self.assertEqual((scan["clock"], scan["chain"], scan["position"]), ("clk", "0", "1"))
        tap = rows["spare_tap_0_DFFASRHQNx1_0"]
        self.assertEqual((tap["region"], tap["clock"], tap["chain"], tap["orientation"]), ("tap", "tck", "", "FS"))
        self.assertEqual(rows["spare_tap_0_NAND2xp5_0"]["clock"], "")


if __name__ == "__main__":
    unittest.main()
