import subprocess
import sys
from pathlib import Path

import klayout.db as db
import pytest

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "lef_check"
SCRIPT = ROOT / "scripts" / "lef_check.py"

# pins of the small block: GDS layer, pin box and a wire into the core, in um
PINS = {
    "axi_rdata[0]": (40, (0, 4.992, 0.084, 5.016), (0, 4.992, 0.6, 5.016)),
    "core_clk": (50, (9.996, 9.916, 10.02, 10), (9.996, 9.4, 10.02, 10)),
    "desc_valid": (50, (4.992, 0, 5.016, 0.084), (4.992, 0, 5.016, 0.6)),
    "port_tx_valid[0]": (40, (19.916, 6.996, 20, 7.02), (19.4, 6.996, 20, 7.02)),
}
STRAPS = {
    "VDD": [(90, (3.2, 1, 4.8, 9)), (80, (1, 1.2, 19, 2.8))],
    "VSS": [(90, (11.2, 1, 12.8, 9)), (80, (1, 7.2, 19, 8.8))],
}


def write_gds(path, cell="block", no_label=None, no_metal=None, no_pin=None):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell(cell)
    top.shapes(layout.layer(235, 0)).insert(db.DBox(0, 0, 20, 10))
    for name, (number, pin, wire) in PINS.items():
        if name != no_pin:
            top.shapes(layout.layer(number, 251)).insert(db.DBox(*pin))
        if name != no_metal:
            top.shapes(layout.layer(number, 0)).insert(db.DBox(*wire))
        if name != no_label:
            center = db.DBox(*pin).center()
            top.shapes(layout.layer(number, 2)).insert(db.DText(name, db.DTrans(center.x, center.y)))
    for name, straps in STRAPS.items():
        for number, box in straps:
            top.shapes(layout.layer(number, 0)).insert(db.DBox(*box))
        number, box = straps[0]
        top.shapes(layout.layer(number, 251)).insert(db.DBox(*box))
        center = db.DBox(*box).center()
        top.shapes(layout.layer(number, 2)).insert(db.DText(name, db.DTrans(center.x, center.y)))
    layout.write(str(path))


def changed(name, old, new):
    text = (CASES / name).read_text()
    assert text.count(old) == 1, "%s holds %r %d times" % (name, old, text.count(old))
    return text.replace(old, new)


def run_check(tmp_path, lef=None, def_text=None, tech=None, layermap=CASES / "layers.lyt", **gds):
    (tmp_path / "block.lef").write_text(lef or (CASES / "block.lef").read_text())
    (tmp_path / "block.def").write_text(def_text or (CASES / "block.def").read_text())
    (tmp_path / "tech.lef").write_text(tech or (CASES / "tech.lef").read_text())
    write_gds(tmp_path / "block.gds", **gds)
    return subprocess.run([sys.executable, str(SCRIPT), "--lef", str(tmp_path / "block.lef"),
                           "--def", str(tmp_path / "block.def"), "--gds", str(tmp_path / "block.gds"),
                           "--layermap", str(layermap), "--tech-lef", str(tmp_path / "tech.lef")],
                          capture_output=True, text=True, timeout=60)


def misses(stdout, check):
    """Items and misses of one check in the report's table."""
    line = next(line for line in stdout.splitlines() if line.startswith(check))
    return [int(value) for value in line.split()[-2:]]


def test_good_block_passes(tmp_path):
    result = run_check(tmp_path)
    assert result.returncode == 0, result.stdout + result.stderr
    lines = result.stdout.splitlines()
    assert lines[-1] == "PASS"
    assert any(line.startswith("signal pins: name, direction and shapes") and line.split()[-2:] == ["4", "0"]
               for line in lines)
    assert any(line.startswith("supply pins:") and line.split()[-2:] == ["2", "0"] for line in lines)
    assert misses(result.stdout, "pin channels:") == [4, 0]


def test_covered_block_fails_on_the_channels(tmp_path):
    result = run_check(tmp_path, lef=(CASES / "block_covered.lef").read_text())
    assert result.returncode == 1, result.stdout + result.stderr
    assert misses(result.stdout, "pin channels:") == [4, 4]
    table = result.stdout.split("\n\n")[1].splitlines()[1:]
    assert [line for line in table if not line.startswith("pin channels:") and not line.endswith(" 0")] == []
    for pin, layer, channel in [("axi_rdata[0]", "M4", "(0 4.92 0.156 5.088)"),
                                ("core_clk", "M5", "(9.924 9.844 10.092 10)"),
                                ("desc_valid", "M5", "(4.92 0 5.088 0.156)"),
                                ("port_tx_valid[0]", "M4", "(19.844 6.924 20 7.092)")]:
        expected = "%s on %s: 0.0262 um2 of its channel %s under an obstruction" % (pin, layer, channel)
        assert expected in result.stdout


LEF_FAULTS = [
    ("pin_moved", "RECT  4.992 0 5.016 0.084 ;", "RECT  5.092 0 5.116 0.084 ;",
     "desc_valid on M5: LEF (5.092 0 5.116 0.084), DEF (4.992 0 5.016 0.084)"),
    ("pin_on_wrong_layer", "LAYER M4 ;\n        RECT  0 4.992", "LAYER M6 ;\n        RECT  0 4.992",
     "axi_rdata[0] on M4: LEF none, DEF (0 4.992 0.084 5.016)"),
    ("m3_obstruction_removed", "    LAYER M3 ;\n     RECT  0 0 20 10 ;\n", "",
     "M3: 200.000 um2 of the die open outside the pin channels"),
    ("cut_out_too_wide", "RECT  4.92 0.156 5.088 10 ;", "RECT  4.92 0.5 5.088 10 ;",
     "M5: 0.058 um2 of the die open outside the pin channels"),
    ("channel_of_one_pitch", "RECT  0 0 4.92 10 ;\n     RECT  4.92 0.156 5.088 10 ;\n     RECT  5.088 0 9.924 10 ;",
     "RECT  0 0 4.944 10 ;\n     RECT  4.944 0.132 5.064 10 ;\n     RECT  5.064 0 9.924 10 ;",
     "desc_valid on M5: 0.0104 um2 of its channel (4.92 0 5.088 0.156) under an obstruction"),
    ("supply_pin_on_m7", "LAYER M9 ;\n        RECT  3.2 1 4.8 9", "LAYER M7 ;\n        RECT  3.2 1 4.8 9",
     "LEF supply pin VDD on M7"),
    ("signal_pin_on_m8", "LAYER M5 ;\n        RECT  4.992", "LAYER M8 ;\n        RECT  4.992",
     "LEF signal pin desc_valid on M8"),
    ("direction", "DIRECTION INPUT ;\n    USE SIGNAL ;\n    PORT\n      LAYER M5",
     "DIRECTION OUTPUT ;\n    USE SIGNAL ;\n    PORT\n      LAYER M5", "desc_valid is OUTPUT in the LEF and INPUT in the DEF"),
    ("use", "USE CLOCK ;", "USE SIGNAL ;", "core_clk has USE SIGNAL in the LEF and CLOCK in the DEF"),
    ("size", "SIZE 20 BY 10 ;", "SIZE 20 BY 10.2 ;", "LEF SIZE (0 0 20 10.2) against DEF DIEAREA (0 0 20 10)"),
    ("foreign_offset", "FOREIGN block 0 0 ;", "FOREIGN block 0.1 0 ;",
     "GDS block box (0.1 0 20.1 10) against DEF DIEAREA (0 0 20 10)"),
    ("pin_missing", "  PIN core_clk\n    DIRECTION INPUT ;\n    USE CLOCK ;\n    PORT\n      LAYER M5 ;\n"
     "        RECT  9.996 9.916 10.02 10 ;\n    END\n  END core_clk\n", "", "DEF pin core_clk is not in the LEF"),
]


@pytest.mark.parametrize("old,new,expected", [fault[1:] for fault in LEF_FAULTS], ids=[f[0] for f in LEF_FAULTS])
def test_lef_fault_fails(tmp_path, old, new, expected):
    result = run_check(tmp_path, lef=changed("block.lef", old, new))
    assert result.returncode == 1, result.stdout + result.stderr
    assert expected in result.stdout
    assert result.stdout.splitlines()[-1] == "FAIL"


def test_narrow_strap_fails(tmp_path):
    def_text = changed("block.def", "ROUTED M9 1600 + SHAPE STRIPE ( 12000 1000 )", "ROUTED M9 800 + SHAPE STRIPE ( 12000 1000 )")
    result = run_check(tmp_path, def_text=def_text)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "VSS shape (11.2 1 12.8 9) on M9 is not on a strap of net VSS" in result.stdout


GDS_FAULTS = [
    ("label_missing", {"no_label": "core_clk"}, "core_clk has no GDS label core_clk inside its shape"),
    ("metal_missing", {"no_metal": "desc_valid"}, "desc_valid on M5: no metal over (4.992 0 5.016 0.084)"),
    ("pin_shape_missing", {"no_pin": "port_tx_valid[0]"},
     "port_tx_valid[0] on M4: DEF (19.916 6.996 20 7.02), GDS pin layer none"),
]


@pytest.mark.parametrize("gds,expected", [fault[1:] for fault in GDS_FAULTS], ids=[f[0] for f in GDS_FAULTS])
def test_gds_fault_fails(tmp_path, gds, expected):
    result = run_check(tmp_path, **gds)
    assert result.returncode == 1, result.stdout + result.stderr
    assert expected in result.stdout


UNREADABLE = [
    ("lef_unknown_statement", "block.lef", "  CLASS BLOCK ;\n", "  CLASS BLOCK ;\n  DENSITYX 1 ;\n",
     "unknown statement DENSITYX"),
    ("def_unknown_statement", "block.def", "PINS 6 ;", "PINZ 6 ;", "unknown statement PINZ"),
    ("def_pin_without_orientation", "block.def", "+ PLACED ( 5004 42 ) N ;", "+ PLACED ( 5004 42 ) ;",
     "statement is not read"),
    ("def_pin_count", "block.def", "PINS 6 ;", "PINS 7 ;", "PINS declares 7 items and holds 6"),
    ("def_cut_short", "block.def", "END NETS\nEND DESIGN\n", "END NETS\n", "ends before END DESIGN"),
]


@pytest.mark.parametrize("name,old,new,expected", [fault[1:] for fault in UNREADABLE], ids=[f[0] for f in UNREADABLE])
def test_unreadable_input_fails(tmp_path, name, old, new, expected):
    text = changed(name, old, new)
    result = run_check(tmp_path, **{"lef" if name.endswith(".lef") else "def_text": text})
    assert result.returncode == 2, result.stdout + result.stderr
    assert "cannot check" in result.stdout and expected in result.stdout


def test_missing_section_fails(tmp_path):
    text = (CASES / "block.def").read_text()
    start = text.index("SPECIALNETS 2 ;")
    end = text.index("END SPECIALNETS\n") + len("END SPECIALNETS\n")
    result = run_check(tmp_path, def_text=text[:start] + text[end:])
    assert result.returncode == 2, result.stdout + result.stderr
    assert "has no SPECIALNETS" in result.stdout


def test_tech_without_spacing_fails(tmp_path):
    tech = changed("tech.lef", "  WIDTH 0.024 ;\n  SPACING 0.024 ;\n  SPACINGTABLE\n    PARALLELRUNLENGTH 0.0\n"
                   "    WIDTH 0.0 0.024\n    WIDTH 0.025 0.072 ;\nEND M5", "  WIDTH 0.024 ;\nEND M5")
    result = run_check(tmp_path, tech=tech)
    assert result.returncode == 2, result.stdout + result.stderr
    assert "routing layer M5 lacks a PITCH, WIDTH or SPACING" in result.stdout


def test_gds_without_the_cell_fails(tmp_path):
    result = run_check(tmp_path, cell="other")
    assert result.returncode == 2, result.stdout + result.stderr
    assert "has no top cell block" in result.stdout


def test_layer_map_without_a_label_layer_fails(tmp_path):
    layermap = tmp_path / "layers.lyt"
    layermap.write_text(changed("layers.lyt", "'M5.LABEL : 50/2';", ""))
    result = run_check(tmp_path, layermap=layermap)
    assert result.returncode == 2, result.stdout + result.stderr
    assert "has no entry M5.LABEL" in result.stdout
