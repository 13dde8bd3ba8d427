# ==============================================================================
# test_merge_spef.py
# Tests of flow/merge_spef.py, which gives the routed clock nets their
# extracted parasitics in the global-route stage (flow/route.tcl)
# ==============================================================================

import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
MERGE = ROOT / "flow" / "merge_spef.py"

HEADER = """*SPEF "ieee 1481-1999"
*DESIGN "top"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 {t}
*C_UNIT 1 {c}
*R_UNIT 1 {r}
*L_UNIT 1 HENRY
"""

# The global-route estimate: names in full, fF and kohm
BASE = HEADER.format(t="PS", c="FF", r="KOHM") + """
*PORTS
clk I

*D_NET clk 2.0
*CONN
*P clk I
*I b1:A I
*CAP
1 clk:1 1.0
2 b1:A 1.0
*RES
1 clk:1 b1:A 0.5
*END

*D_NET n1 3.0
*CONN
*I b1:Y O
*I f1:D I
*CAP
1 n1:1 3.0
*RES
1 b1:Y f1:D 0.25
*END
"""

# Extracted clock nets: a name map, pF and ohm
OVER = HEADER.format(t="NS", c="PF", r="OHM") + """
*NAME_MAP
*1 clk
*2 b1
*3 n1

*D_NET *1 0.004
*CONN
*P clk I
*I *2:A I
*CAP
1 *1:1 0.003
2 *1:1 *3:1 0.001
*RES
1 *1:1 *2:A 20.0
*END
"""


def run(tmp_path, base, over):
    (tmp_path / "base.spef").write_text(base)
    (tmp_path / "over.spef").write_text(over)
    out = tmp_path / "out.spef"
    result = subprocess.run(
        [sys.executable, str(MERGE), str(tmp_path / "base.spef"), str(tmp_path / "over.spef"), str(out)],
        capture_output=True, text=True)
    return result, out


def net(text, name):
    lines = text.split("\n")
    start = lines.index(next(line for line in lines if line.startswith(f"*D_NET {name} ")))
    end = lines.index("*END", start)
    return lines[start:end + 1]


def test_clock_net_replaced_and_scaled(tmp_path):
    result, out = run(tmp_path, BASE, OVER)
    assert result.returncode == 0, result.stderr
    text = out.read_text()
    clk = net(text, "clk")
    assert float(clk[0].split()[2]) == 4.0            # 0.004 pF is 4 fF
    assert "1 clk:1 3" in clk                         # grounded cap in fF
    assert "2 clk:1 n1:1 1" in clk                    # coupling cap, names in full
    assert "1 clk:1 b1:A 0.02" in clk                 # 20 ohm is 0.02 kohm
    assert net(text, "n1") == net(BASE, "n1")         # other nets unchanged
    assert "*PORTS" in text and "*NAME_MAP" not in text
    assert text.count("*D_NET") == 2


def test_net_missing_from_base_is_added(tmp_path):
    base = BASE[:BASE.index("*D_NET clk")] + BASE[BASE.index("*D_NET n1"):]
    result, out = run(tmp_path, base, OVER)
    assert result.returncode == 0, result.stderr
    text = out.read_text()
    assert text.count("*D_NET") == 2
    assert float(net(text, "clk")[0].split()[2]) == 4.0
    assert "0 replaced and 1 added" in result.stdout


def test_missing_unit_fails(tmp_path):
    result, _ = run(tmp_path, BASE, OVER.replace("*R_UNIT 1 OHM\n", ""))
    assert result.returncode != 0
    assert "*R_UNIT" in result.stderr


def test_truncated_net_fails(tmp_path):
    result, _ = run(tmp_path, BASE, OVER[:OVER.rindex("*END")])
    assert result.returncode != 0
    assert "no *END" in result.stderr


def test_unmapped_name_fails(tmp_path):
    result, _ = run(tmp_path, BASE, OVER.replace("*I *2:A I", "*I *9:A I"))
    assert result.returncode != 0
    assert "name map" in result.stderr
