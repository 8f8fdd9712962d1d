import json
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / 'flow' / 'scripts' / 'power_breakdown.py'

FIGURES = {
    'power_mw': 0.0135, 'clock_power_mw': 0.004, 'sequential_power_mw': 0.0085,
    'combinational_power_mw': 0.001, 'macro_power_mw': 0.0, 'leakage_power_mw': 0.0,
    'period_ns': 7.14, 'period_clk_ns': 7.14,
}

INSTANCES = [
    ('clkbuf_0_clk', 'sg13g2_buf_16', 4e-6),
    ('u_core.count[0]$_DFF_PN0_', 'sg13g2_sdfrbpq_1', 6e-6),
    ('u_core.bank[0]$_DFF_PN0_', 'sg13g2_sdfrbpq_1', 1e-6),
    ('u_core.bank[1]$_DFF_PN0_', 'sg13g2_sdfrbpq_1', 2e-6),
    ('_101_', 'sg13g2_nand2_1', 1e-6),
    ('FILLER_0_0', 'sg13g2_fill_8', 0.0),
]

ACTIVITY = [
    ('clk', 2.80112e8, 0.5),
    ('u_core.count\\[0\\]\\$_DFF_PN0_.CLK', 2.80112e8, 0.5),
    ('u_core.count\\[0\\]\\$_DFF_PN0_.Q', 1e6, 0.5),
    ('u_core.bank\\[0\\]\\$_DFF_PN0_.CLK', 2.80112e6, 0.005),
    ('u_core.bank\\[0\\]\\$_DFF_PN0_.Q', 1e4, 0.5),
    ('u_core.bank\\[1\\]\\$_DFF_PN0_.CLK', 2.80112e6, 0.005),
    ('u_core.bank\\[1\\]\\$_DFF_PN0_.Q', 1e4, 0.5),
]


def make_level(root):
    (root / 'power').mkdir(parents=True)
    (root / 'activity').mkdir()
    (root / 'report.json').write_text(json.dumps({'name': 'tiny', 'figures': FIGURES}))
    lines = ['instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w']
    lines += [f'{name}\t{cell}\t{watts}\t0.0\t0.0\t{watts}' for name, cell, watts in INSTANCES]
    (root / 'power' / 'instances.tsv').write_text('\n'.join(lines) + '\n')
    lines = [f'set "::so::activity({pin})" {{{density} {duty}}}' for pin, density, duty in ACTIVITY]
    (root / 'activity' / 'activity.tcl').write_text('\n'.join(lines) + '\nforeach {objects setter} {\n}\n')
    (root / 'power' / 'power.log').write_text('PINS 10\nSCRIPT FINISHED\n')
    (root / 'power' / 'unannotated.txt').write_text('_101_/B\n')
    return root


def run(level, out):
    return subprocess.run([sys.executable, str(SCRIPT), '--signoff', str(level), '--out', str(out)],
                          capture_output=True, text=True)


def row(text, label):
    lines = text.splitlines()
    start = lines.index(f'   * - {label}')
    return [line.strip()[2:] for line in lines[start + 1:start + 6]]


def test_classes(tmp_path):
    level = make_level(tmp_path / 'tiny')
    result = run(level, tmp_path / 'out.rst')
    assert result.returncode == 0, result.stderr
    text = (tmp_path / 'out.rst').read_text()
    assert row(text, 'Registers, gated')[0] == '2'
    assert row(text, 'Registers, gated')[4] == '0.003'
    assert row(text, 'Clock tree buffers and inverters')[4] == '0.004'
    assert '9 of 10 pins (90.00%)' in text


def test_truncated_row(tmp_path):
    level = make_level(tmp_path / 'tiny')
    table = level / 'power' / 'instances.tsv'
    table.write_text(table.read_text() + '_102_\tsg13g2_inv_1\t1e-7\n')
    result = run(level, tmp_path / 'out.rst')
    assert result.returncode != 0
    assert 'instances.tsv:8' in result.stderr
    assert not (tmp_path / 'out.rst').exists()


def test_truncated_activity(tmp_path):
    level = make_level(tmp_path / 'tiny')
    activity = level / 'activity' / 'activity.tcl'
    activity.write_text('set "::so::activity(clk)" {2.8e8\n' + activity.read_text())
    result = run(level, tmp_path / 'out.rst')
    assert result.returncode != 0
    assert 'activity.tcl:1' in result.stderr


def test_missing_activity(tmp_path):
    level = make_level(tmp_path / 'tiny')
    (level / 'activity' / 'activity.tcl').unlink()
    result = run(level, tmp_path / 'out.rst')
    assert result.returncode != 0
    assert 'activity.tcl: no such file' in result.stderr
    assert not (tmp_path / 'out.rst').exists()
