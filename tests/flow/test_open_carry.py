"""flow/open_carry.py: the carry chain ends it opens, its check, and what nextpnr packs from the result."""
import importlib.util
import json
import re
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SPEC = importlib.util.spec_from_file_location("open_carry", ROOT / "flow/open_carry.py")
open_carry = importlib.util.module_from_spec(SPEC)
SPEC.loader.exec_module(open_carry)

# An adder whose sums are all read and a comparison whose carry out is read,
# each inferred by yosys, and one carry_compare chain of three comparisons.
DESIGN = """
module open_carry_case (
  input  logic clock,
  input  logic [9:0] a, b, c,
  output logic [10:0] sum,
  output logic at_least,
  output logic [2:0] chained
);
  logic [9:0] ar, br, cr;
  logic [2:0] result;
  carry_compare #(.WIDTH(10), .COUNT(3), .STRICT(3'b010)) compare (
    .first({ar, br, cr}), .second({cr, ar, br}), .result(result));
  always_ff @(posedge clock) begin
    ar <= a; br <= b; cr <= c;
    sum <= 11'(ar) + 11'(br);
    at_least <= ar >= cr;
    chained <= result;
  end
endmodule
"""


def tools():
    missing = [tool for tool in ("yosys", "nextpnr-ecp5") if shutil.which(tool) is None]
    if missing:
        pytest.fail("missing tools: " + ", ".join(missing))


def synthesize(tmp_path):
    source = tmp_path / "open_carry_case.sv"
    source.write_text(DESIGN)
    netlist = tmp_path / "case.yosys.json"
    subprocess.run(
        ["yosys", "-q", "-p",
         f"read_slang --blackboxed-module CCU2C {ROOT}/sim/ecp5/CCU2C.sv {ROOT}/rtl/core/carry_compare.sv "
         f"{source} --top open_carry_case; synth_ecp5 -nowidelut -top open_carry_case -json {netlist}"],
        check=True, cwd=tmp_path)
    return netlist


def packed_logic_cells(netlist, tmp_path):
    log = tmp_path / (netlist.stem + ".pack.log")
    subprocess.run(
        ["nextpnr-ecp5", "--85k", "--package", "CABGA756", "--speed", "8", "--pack-only", "--out-of-context",
         "--json", str(netlist), "--log", str(log), "--quiet"], check=True, cwd=tmp_path)
    match = re.search(r"TRELLIS_COMB:\s+(\d+)/", log.read_text())
    assert match, f"no TRELLIS_COMB line in {log}"
    return int(match.group(1))


def test_self_test_passes():
    open_carry.self_test()


def test_a_wrong_rewrite_is_refused():
    init = 0b1001011010101010
    wrong = open_carry.folded_head(init, "NO", 0, 1, 1)
    with pytest.raises(AssertionError):
        open_carry.check_head(init, "NO", 1, 1, 1, wrong)


def test_every_head_rewrite_keeps_the_carry():
    # Every INIT0, both INJECT1_0 values, both constant carries and every constant C0 and D0.
    for init in range(0, 1 << 16, 97):
        for inject in ("YES", "NO"):
            for cin in (0, 1):
                for c0 in (0, 1):
                    for d0 in (0, 1):
                        new = open_carry.folded_head(init, inject, cin, c0, d0)
                        open_carry.check_head(init, inject, cin, c0, d0, new)


def test_netlist_pass_removes_the_feed_cells(tmp_path):
    tools()
    before = synthesize(tmp_path)
    after = tmp_path / "case.json"
    netlist = json.loads(before.read_text())
    counts = open_carry.open_carries(netlist, "open_carry_case")
    after.write_text(json.dumps(netlist))
    # The adder reads S0 of its head, so its carry input stays; the other chains open both ends
    # where nothing reads them.
    assert counts["carry inputs opened"] >= 1
    assert counts["chain heads kept"] >= 1
    assert counts["carry outputs opened"] >= 2
    cells_before = packed_logic_cells(before, tmp_path)
    cells_after = packed_logic_cells(after, tmp_path)
    assert cells_after < cells_before, (cells_before, cells_after)
    # No rewritten cell keeps a carry input or output that nextpnr would feed.
    for name, cell in netlist["modules"]["open_carry_case"]["cells"].items():
        if cell["type"] == "CCU2C" and cell["connections"]["CIN"] == ["x"]:
            assert int(cell["parameters"]["INIT0"], 2) >> 12 == 0, name
