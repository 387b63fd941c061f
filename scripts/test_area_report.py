"""Seen to fail on bad input: the area report of scripts/area_report.py.

Writes small DEFs by hand with the flow's own cells: one whose every class is known must pass
with its areas, and one with a master that no view has, one cut short, one with a tree cell
off the clock nets and one with a component count that disagrees must each be refused.
"""
import os
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)

COMPONENTS = [
    ("u_unit.reg\\[0\\]$_DFF_P_", "sg13g2_sdfrbpq_1", ""),  # flip-flop of u_unit, 63.504 um2
    ("_100_", "sg13g2_nand2_1", ""),  # combinational, top level, 7.2576 um2
    ("u_unit._101_", "sg13g2_tielo", ""),  # combinational (tie) of u_unit, 7.2576
    ("rebuffer1", "sg13g2_buf_1", " + SOURCE TIMING"),  # buffer from repair, 7.2576
    ("hold1", "sg13g2_dlygate4sd3_1", " + SOURCE TIMING"),  # delay cell, a buffer, 16.3296
    ("clkbuf_0_clk", "sg13g2_buf_8", " + SOURCE TIMING"),  # clock tree, 23.5872
    ("u_unit.u_gate.u_cell", "sg13g2_slgcp_1", ""),  # clock gate of u_unit, 30.8448
    ("spare_b0_00_nand2_0", "sg13g2_nand2_1", ""),  # spare, 7.2576
    ("DECAP_1", "sg13g2_decap_8", " + SOURCE DIST"),  # decoupling, 12.7008
    ("FILLER_0_1", "sg13g2_fill_2", " + SOURCE DIST"),  # fill, 3.6288
]
NETS = [
    ("clk", "( PIN clk ) ( clkbuf_0_clk A )", " + USE CLOCK"),
    ("clk_0", "( clkbuf_0_clk X ) ( u_unit.u_gate.u_cell CLK )", " + USE CLOCK"),
    ("gclk", "( u_unit.u_gate.u_cell GCLK ) ( u_unit.reg\\[0\\]$_DFF_P_ CLK )", " + USE CLOCK"),
    ("n1", "( u_unit.reg\\[0\\]$_DFF_P_ Q ) ( _100_ A ) ( rebuffer1 A )", ""),
    ("n2", "( rebuffer1 X ) ( hold1 A )", ""),
    ("n3", "( hold1 X ) ( _100_ B )", ""),
    ("n4", "( _100_ Y ) ( u_unit.reg\\[0\\]$_DFF_P_ D )", ""),
]
EXPECTED = {
    "flip-flops": "63.5", "combinational": "14.5", "buffers and inverters": "23.6",
    "clock tree": "23.6", "clock gates": "30.8", "spares": "7.3", "standard cells": "163.3",
    "decoupling": "12.7", "fill": "3.6",
}


def layout(components=COMPONENTS, nets=NETS, declared=None, cut=None):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN tiny ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 100000 100000 ) ;",
             f"COMPONENTS {len(components) if declared is None else declared} ;"]
    for k, (name, master, extra) in enumerate(components):
        lines.append(f"    - {name} {master}{extra} + PLACED ( {k * 10000} 3780 ) N ;")
    lines += ["END COMPONENTS", f"NETS {len(nets)} ;"]
    for name, pins, extra in nets:
        lines.append(f"    - {name} {pins}{extra} ;")
    lines += ["END NETS", "END DESIGN"]
    text = "\n".join(lines) + "\n"
    return text[:cut] if cut else text


def run(path):
    result = subprocess.run([sys.executable, os.path.join(HERE, "area_report.py"), "--def", path,
                             "--views", os.path.join(ROOT, "flow/views.tcl"),
                             "--settings", os.path.join(ROOT, "flow/settings.tcl")],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    failures = []
    cases = {
        "good": layout(),
        "unknown_master": layout(COMPONENTS + [("_102_", "sg13g2_nand9_1", "")]),
        "cut_short": layout(cut=-40),
        "tree_off_clock": layout(COMPONENTS + [("clkbuf_1_clk", "sg13g2_buf_1", " + SOURCE TIMING")],
                                 NETS + [("n5", "( _100_ Y ) ( clkbuf_1_clk A )", "")]),
        "count": layout(declared=len(COMPONENTS) + 1),
    }
    refusals = {
        "unknown_master": "master sg13g2_nand9_1 is in no LEF",
        "cut_short": "cut",
        "tree_off_clock": "named as a tree cell",
        "count": "COMPONENTS declares",
    }
    with tempfile.TemporaryDirectory() as folder:
        for name, text in cases.items():
            path = os.path.join(folder, name + ".def")
            with open(path, "w") as output:
                output.write(text)
            code, output = run(path)
            if name == "good":
                if code != 0:
                    failures.append(f"a good layout was refused: {output.strip()[-300:]}")
                    continue
                for line in output.splitlines():
                    for title, area in EXPECTED.items():
                        if line.startswith(title + "  ") and line.split()[len(title.split()) + 1] != area:
                            failures.append(f"{title}: {line.split()[len(title.split()) + 1]} um2, "
                                            f"expected {area}")
                if "pass area_report" not in output:
                    failures.append("a good layout gave no pass line")
            elif code == 0 or "FAIL area_report" not in output or refusals[name] not in output:
                failures.append(f"{name}: exit {code}, expected a FAIL naming '{refusals[name]}'")
    for failure in failures:
        print(f"FAIL area_report_test: {failure}")
    if not failures:
        print("pass area_report_test: classes of a small layout, an unknown master, a DEF cut short, "
              "a tree cell off the clock nets and a wrong count refused")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
