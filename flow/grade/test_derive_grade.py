import re
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).parent))
import derive_grade  # noqa: E402

SRAM = "RM_IHPSG13_1P_256x32_c2_bm_bist"
SRAM_64 = "RM_IHPSG13_1P_256x64_c2_bm_bist"
STDCELL = "sg13g2_stdcell"


@pytest.fixture(scope="module")
def kit_sram():
    return derive_grade.kit_library(SRAM)


def kit_and_aged(folder, name):
    kit = (derive_grade.expand(folder) / f"{name}_slow_1p08V_125C.lib").read_text()
    return kit, derive_grade.age(kit, 1.08)


@pytest.fixture(scope="module")
def sram_views():
    return kit_and_aged(derive_grade.SRAM_LIB, SRAM_64)


@pytest.fixture(scope="module")
def stdcell_views():
    return kit_and_aged(derive_grade.PLATFORM_LIB, STDCELL)


def first_values(text, table):
    match = re.search(rf"\b{table}\s*\([^)]*\)\s*\{{.*?values\s*\((.*?)\)\s*;", text, re.S)
    return derive_grade.numbers(match.group(1))


# WHOLE KIT

def test_kit_derives(tmp_path, capsys):
    assert derive_grade.main(["--out", str(tmp_path)]) == 0
    for name in derive_grade.LIBRARIES:
        kit = derive_grade.kit_library(name).read_text()
        aged = (tmp_path / f"{name}_aged_1p08V_125C.lib").read_text()
        assert re.search(r"library\s*\(\s*\w+_aged_1p08V_125C\s*\)", aged)
        assert "slow_1p08V_125C" not in aged
        for kit_value, value in zip(first_values(kit, "cell_rise"), first_values(aged, "cell_rise")):
            assert value == pytest.approx(kit_value * 1.08, rel=1e-6)
    sram = (tmp_path / f"{SRAM}_aged_1p08V_125C.lib").read_text()
    assert '"0.5952"' in sram
    grade = (tmp_path / "grade.tcl").read_text()
    assert "set grade_max_transition 0.8" in grade
    assert "set grade_max_clock_transition 0.35" in grade
    assert "set grade_trunk_width {Metal4 0.4 Metal5 0.4}" in grade
    assert "set grade_trunk_spacing {Metal4 0.42 Metal5 0.42}" in grade


# BAD INPUTS

def test_factor_below_one_fails(tmp_path, kit_sram, capsys):
    assert derive_grade.main(["--out", str(tmp_path), "--lib", str(kit_sram), "--factor", "0.95"]) == 1
    assert "below the kit's value" in capsys.readouterr().err
    assert not (tmp_path / f"{SRAM}_aged_1p08V_125C.lib").exists()


def test_missing_file_fails(tmp_path, capsys):
    missing = tmp_path / f"{SRAM}_slow_1p08V_125C.lib"
    assert derive_grade.main(["--out", str(tmp_path), "--lib", str(missing)]) == 1
    assert "no such Liberty file" in capsys.readouterr().err


def test_missing_table_fails(tmp_path, kit_sram, capsys):
    text = kit_sram.read_text()
    cut = re.sub(r"\brise_transition\s*\([^)]*\)\s*\{[^}]*\}", "", text, count=1)
    assert cut != text
    broken = tmp_path / kit_sram.name
    broken.write_text(cut)
    assert derive_grade.main(["--out", str(tmp_path / "out"), "--lib", str(broken)]) == 1
    assert "no rise_transition table" in capsys.readouterr().err


def test_scaled_down_table_is_caught(kit_sram):
    kit = kit_sram.read_text()
    aged = derive_grade.age(kit, 1.08)
    name, start, end = derive_grade.tables(aged)[0]
    shrunk = derive_grade.NUMBER.sub(lambda number: f"{float(number.group()) * 0.9:.9g}", aged[start:end])
    lowered = aged[:start] + shrunk + aged[end:]
    with pytest.raises(derive_grade.GradeError, match="below the kit's"):
        derive_grade.check_tightened(kit, lowered, kit_sram.name)


def test_loosened_limit_is_caught(kit_sram):
    kit = kit_sram.read_text()
    aged = derive_grade.age(kit, 1.08)
    loosened = aged.replace('max_transition     : "0.5952"', 'max_transition     : "0.9"', 1)
    assert loosened != aged
    with pytest.raises(derive_grade.GradeError, match="max_transition value 0.9 is above the kit's 0.5952"):
        derive_grade.check_tightened(kit, loosened, kit_sram.name)


# COMPARISON WITH THE KIT

def scale_table(text, anchor, table, factor):
    start = re.search(anchor, text, re.S).end()
    match = re.compile(rf"\b{table}\s*\([^)]*\)\s*\{{[^{{}}]*?values\s*\((.*?)\)\s*;", re.S).search(text, start)
    scaled = derive_grade.NUMBER.sub(lambda number: f"{float(number.group()) * factor:.9g}", match.group(1))
    return text[:match.start(1)] + scaled + text[match.end(1):]


def scale_attribute(text, anchor, name, factor):
    start = re.search(anchor, text, re.S).end()
    match = re.compile(rf"\b{name}\s*:\s*\"?({derive_grade.NUMBER.pattern})").search(text, start)
    return text[:match.start(1)] + f"{float(match.group(1)) * factor:.9g}" + text[match.end(1):]


def cut_group(text, anchor, opening):
    start = re.search(anchor, text, re.S).end()
    match = re.compile(opening).search(text, start)
    end = derive_grade.group_end(text, match.end() - 1)
    return text[:match.start()] + text[end + 1:]


def test_kit_views_pass(sram_views, stdcell_views):
    tally = derive_grade.check_tightened(*stdcell_views, STDCELL)
    for kind in ("delay", "transition", "setup", "hold", "recovery", "removal", "min_pulse_width", "pin capacitance",
                 "min_capacitance", "max_capacitance", "max_transition", "internal_power", "leakage"):
        assert tally[kind][0] > 0, kind
    assert tally["delay"][1] == pytest.approx(1.08)
    assert tally["setup"][1] == pytest.approx(1.0)
    tally = derive_grade.check_tightened(*sram_views, SRAM_64)
    for kind in ("delay", "setup", "hold", "pin capacitance", "max_capacitance", "internal_power"):
        assert tally[kind][0] > 0, kind


@pytest.mark.parametrize("library, edit, message", [
    (SRAM_64, lambda text: scale_table(text, r"pin\(A_WEN\).*?setup_rising", "rise_constraint", 0.5),
     r"RM_IHPSG13_1P_256x64_c2_bm_bist/A_WEN setup_rising arc from A_CLK .*setup value 0\.\d+ is below the kit's"),
    (SRAM_64, lambda text: scale_attribute(text, r"bus\(A_DOUT\)", "max_capacitance", 1.5),
     r"RM_IHPSG13_1P_256x64_c2_bm_bist/A_DOUT max_capacitance: max_capacitance value 0.096 is above the kit's 0.064$"),
    (SRAM_64, lambda text: scale_attribute(text, r"pin\(A_WEN\)", "capacitance", 0.9),
     r"RM_IHPSG13_1P_256x64_c2_bm_bist/A_WEN capacitance: pin capacitance value .* is below the kit's 0.00313551"),
    (STDCELL, lambda text: scale_table(text, r"cell \(sg13g2_dfrbp_1\).*?hold_rising", "rise_constraint", 0.5),
     r"sg13g2_dfrbp_1/D hold_rising arc from CLK rise_constraint .*hold value 0.0172161 is below the kit's 0.0344321"),
    (STDCELL, lambda text: scale_attribute(text, r"cell \(sg13g2_dfrbp_1\)", "value", 0.9),
     r"sg13g2_dfrbp_1 leakage_power when !CLK&!D&!RESET_B&!Q&Q_N value: leakage value .* is below the kit's 2300.37"),
    (STDCELL, lambda text: scale_table(text, r"cell \(sg13g2_dfrbp_1\).*?pin \(D\)", "rise_power", 0.9),
     r"sg13g2_dfrbp_1/D internal_power .*internal_power value .* is below the kit's"),
    (STDCELL, lambda text: cut_group(text, r"cell \(sg13g2_dfrbp_1\).*?pin \(D\)", r"timing \(\) \{"),
     r"sg13g2_dfrbp_1/D hold_rising arc from CLK is in the kit but missing"),
    (STDCELL, lambda text: cut_group(text, r"cell \(sg13g2_dfrbp_1\)", r"pin \(Q_N\) \{"),
     r"sg13g2_dfrbp_1/Q_N is in the kit but missing"),
    (STDCELL, lambda text: cut_group(text, r"library", r"cell \(sg13g2_a21o_1\) \{"),
     r"sg13g2_a21o_1 is in the kit but missing"),
    (STDCELL, lambda text: cut_group(text, r"cell \(sg13g2_dfrbp_1\).*?setup_rising;", r"rise_constraint \([^)]*\) \{"),
     r"sg13g2_dfrbp_1/D setup_rising arc from CLK rise_constraint \(CONSTRAINT_4x4\) is in the kit but missing"),
    (STDCELL, lambda text: re.sub(r'(cell \(sg13g2_dfrbp_1\).*?setup_rising;.*?index_1 \("0.0186, 0.51636, 1.263, )2.5074', r"\g<1>1.5", text, count=1, flags=re.S),
     r"sg13g2_dfrbp_1/D setup_rising arc from CLK rise_constraint \(CONSTRAINT_4x4\): index_1 differs"),
    (STDCELL, lambda text: re.sub(r'(cell \(sg13g2_dfrbp_1\).*?setup_rising;.*?values \( \\\s*"[^"]*"), \\\s*"[^"]*"', r"\1", text, count=1, flags=re.S),
     r"sg13g2_dfrbp_1/D setup_rising arc from CLK rise_constraint \(CONSTRAINT_4x4\): the table has 3 rows"),
    (STDCELL, lambda text: text.replace("area : 52.6176;", "area 52.6176;", 1),
     r"aged view, line \d+: area is neither an attribute nor a group"),
    (STDCELL, lambda text: text.replace("area : 52.6176;", "area : 52.6176; }", 1),
     r"aged view, line \d+: unbalanced braces"),
])
def test_loosened_view_is_caught(sram_views, stdcell_views, library, edit, message):
    kit, aged = sram_views if library == SRAM_64 else stdcell_views
    bad = edit(aged)
    assert bad != aged
    with pytest.raises(derive_grade.GradeError, match=message):
        derive_grade.check_tightened(kit, bad, library)


def test_check_mode_reads_written_views(tmp_path, kit_sram, capsys):
    assert derive_grade.main(["--out", str(tmp_path), "--lib", str(kit_sram)]) == 0
    assert derive_grade.main(["--out", str(tmp_path), "--lib", str(kit_sram), "--check"]) == 0
    assert re.search(r"setup +\d+ +1\n", capsys.readouterr().out)
    view = tmp_path / f"{SRAM}_aged_1p08V_125C.lib"
    view.write_text(scale_attribute(view.read_text(), r"pin\(A_WEN\)", "capacitance", 0.5))
    assert derive_grade.main(["--out", str(tmp_path), "--lib", str(kit_sram), "--check"]) == 1
    assert "A_WEN capacitance: pin capacitance value" in capsys.readouterr().err


def test_narrow_trunk_spacing_fails():
    lef = """LAYER Metal4
  WIDTH 0.20 ;
  SPACINGTABLE
  PARALLELRUNLENGTH 0.00 1.00 10.00
  WIDTH 0.00 0.21 0.21 0.21
  WIDTH 0.39 0.21 0.24 0.50 ;
END Metal4
LAYER Metal5
  WIDTH 0.20 ;
  SPACING 0.21 ;
END Metal5
"""
    with pytest.raises(derive_grade.GradeError, match="Metal4: double spacing 0.42 is below the 0.5"):
        derive_grade.trunk_rule(lef)
