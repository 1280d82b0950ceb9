import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "scripts" / "fold_gate_copies.py"

# One gate and its column copy. The copy's enable passes a buffer, its scan enable two
# inverters, and each clock pin its own leaf buffer off the trunk.
NETLIST = r"""module gated (clk,
    en,
    scan_en,
    d,
    q);
 input clk;
 input en;
 input scan_en;
 input [1:0] d;
 output [1:0] q;

 wire clk_trunk;
 wire clk_leaf_0;
 wire clk_leaf_1;
 wire en_buffered;
 wire scan_en_inverted;
 wire scan_en_restored;
 wire other;
 wire gclk;
 wire gclk_388000;

 BUFx4_ASAP7_75t_R clkbuf_trunk (.A(clk),
    .Y(clk_trunk));
 BUFx4_ASAP7_75t_R clkbuf_leaf_0 (.A(clk_trunk),
    .Y(clk_leaf_0));
 BUFx4_ASAP7_75t_R clkbuf_leaf_1 (.A(clk_trunk),
    .Y(clk_leaf_1));
 BUFx2_ASAP7_75t_R rebuffer_en (.A(en),
    .Y(en_buffered));
 INVx1_ASAP7_75t_R scan_en_inverter (.A(scan_en),
    .Y(scan_en_inverted));
 INVx1_ASAP7_75t_R scan_en_restorer (.A(scan_en_inverted),
    .Y(scan_en_restored));
 AND2x2_ASAP7_75t_R other_gate (.A(en),
    .B(scan_en),
    .Y(other));
 ICGx1_ASAP7_75t_L \u_stage.u_icg  (.ENA(en),
    .GCLK(gclk),
    .SE(scan_en),
    .CLK(clk_leaf_0));
 ICGx1_ASAP7_75t_L \u_stage.u_icg_388000  (.ENA(en_buffered),
    .GCLK(gclk_388000),
    .SE(scan_en_restored),
    .CLK(clk_leaf_1));
 DFFHQNx1_ASAP7_75t_R \q_reg[0]  (.CLK(gclk),
    .D(d[0]),
    .QN(q[0]));
 DFFHQNx1_ASAP7_75t_R \q_reg[1]  (.CLK(gclk_388000),
    .D(d[1]),
    .QN(q[1]));
endmodule
"""

COPY = r"\u_stage.u_icg_388000  (.ENA(en_buffered),"


def fold(tmp_path, text):
    source = tmp_path / "in.v"
    source.write_text(text)
    result = subprocess.run([sys.executable, str(SCRIPT), str(source), str(tmp_path / "out.v")],
                            capture_output=True, text=True)
    return result, tmp_path / "out.v"


def test_copy_folds(tmp_path):
    result, folded = fold(tmp_path, NETLIST)
    assert result.returncode == 0, result.stderr
    assert "1 clock gate copies folded" in result.stdout
    text = folded.read_text()
    assert "u_icg_388000" not in text
    assert "gclk_388000" not in text
    assert r"\q_reg[1]  (.CLK(gclk)," in text


def test_moved_enable_fails(tmp_path):
    result, _ = fold(tmp_path, NETLIST.replace(COPY, COPY.replace("en_buffered", "other")))
    assert result.returncode != 0
    assert "u_stage.u_icg_388000: ENA (other)" in result.stderr


def test_inverted_clock_fails(tmp_path):
    extra = (" INVx1_ASAP7_75t_R clk_extra (.A(clk_leaf_1),\n    .Y(clk_leaf_1_inverted));\n"
             " ICGx1_ASAP7_75t_L \\u_stage.u_icg_388000  ")
    text = NETLIST.replace(" ICGx1_ASAP7_75t_L \\u_stage.u_icg_388000  ", extra)
    text = text.replace(".CLK(clk_leaf_1));", ".CLK(clk_leaf_1_inverted));")
    result, _ = fold(tmp_path, text)
    assert result.returncode != 0
    assert "u_stage.u_icg_388000: CLK has 1 inversions from clk_trunk" in result.stderr


def test_copy_without_original_fails(tmp_path):
    result, _ = fold(tmp_path, NETLIST.replace(r"\u_stage.u_icg  ", r"\u_stage.u_gate  "))
    assert result.returncode != 0
    assert "match no original" in result.stderr


def with_inverted_enables(text, original_too):
    extra = (" INVx1_ASAP7_75t_R en_inverter_0 (.A(en),\n    .Y(en_inverted_0));\n"
             " INVx1_ASAP7_75t_R en_inverter_1 (.A(en),\n    .Y(en_inverted_1));\n"
             " ICGx1_ASAP7_75t_L \\u_stage.u_icg_388000  ")
    text = text.replace(" ICGx1_ASAP7_75t_L \\u_stage.u_icg_388000  ", extra)
    text = text.replace(COPY, COPY.replace("en_buffered", "en_inverted_1"))
    if original_too:
        text = text.replace(r"\u_stage.u_icg  (.ENA(en),", r"\u_stage.u_icg  (.ENA(en_inverted_0),")
    return text


def test_enables_inverted_alike_fold(tmp_path):
    result, _ = fold(tmp_path, with_inverted_enables(NETLIST, True))
    assert result.returncode == 0, result.stderr


def test_inverted_enable_fails(tmp_path):
    result, _ = fold(tmp_path, with_inverted_enables(NETLIST, False))
    assert result.returncode != 0
    assert "u_stage.u_icg_388000: ENA has 1 inversions from en" in result.stderr


# Copies made for one half of a column's group carry w or e after the column
def test_half_column_copy_folds(tmp_path):
    result, folded = fold(tmp_path, NETLIST.replace("388000", "388000e"))
    assert result.returncode == 0, result.stderr
    assert "1 clock gate copies folded" in result.stdout
    assert "u_icg_388000e" not in folded.read_text()


def test_half_column_copy_is_checked(tmp_path):
    text = NETLIST.replace(COPY, COPY.replace("en_buffered", "other")).replace("388000", "388000w")
    result, _ = fold(tmp_path, text)
    assert result.returncode != 0
    assert "u_stage.u_icg_388000w: ENA (other)" in result.stderr
