"""rtl/core/carry_compare.sv equals the comparisons it stands for, proved with yosys's SAT solver.

Each case proves, for every input and every value of the open carry input
(setundef -anyseq makes it free), that the chain gives first >= second, or
first > second where STRICT is set. It is proved twice: with the CCU2C model
of yosys's ECP5 cell library, read where yosys installs it, which is the
model that synthesis and nextpnr follow, and with the simulation model in
sim/ecp5, which the testbenches use.
"""
import shutil
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]

CHECK = """
module carry_compare_check #(
  parameter int WIDTH = 10,
  parameter int COUNT = 3,
  parameter logic [COUNT-1:0] STRICT = '0,
  parameter logic [COUNT-1:0] EXPECT_STRICT = STRICT
) (
  input  logic [COUNT-1:0][WIDTH-1:0] first,
  input  logic [COUNT-1:0][WIDTH-1:0] second,
  output logic ok
);
  logic [COUNT-1:0] result, expected;
  carry_compare #(.WIDTH(WIDTH), .COUNT(COUNT), .STRICT(STRICT)) dut (.first, .second, .result);
  always_comb
    for (int k = 0; k < COUNT; k++)
      expected[k] = EXPECT_STRICT[k] ? first[k] > second[k] : first[k] >= second[k];
  assign ok = result == expected;
endmodule
"""

CASES = [
    {"WIDTH": 2, "COUNT": 1, "STRICT": "1'b0"},
    {"WIDTH": 10, "COUNT": 1, "STRICT": "1'b1"},
    {"WIDTH": 10, "COUNT": 6, "STRICT": "6'b000000"},
    {"WIDTH": 10, "COUNT": 7, "STRICT": "7'b0101010"},
    {"WIDTH": 21, "COUNT": 2, "STRICT": "2'b10"},
]


def prove(tmp_path, model, parameters):
    if shutil.which("yosys") is None:
        pytest.fail("yosys is missing")
    check = tmp_path / "carry_compare_check.sv"
    check.write_text(CHECK)
    options = " ".join(f"-G {name}={value}" for name, value in parameters.items())
    sources = f"{ROOT}/sim/ecp5/CCU2C.sv {ROOT}/rtl/core/carry_compare.sv {check}"
    if model == "yosys":
        datdir = subprocess.run(["yosys-config", "--datdir"], check=True, capture_output=True,
                                text=True).stdout.strip()
        library = Path(datdir) / "ecp5/cells_sim.v"
        assert library.is_file(), f"{library} is missing"
        read = (f"read_slang --blackboxed-module CCU2C {sources} --top carry_compare_check {options}; "
                f"read_verilog -overwrite {library}")
    else:
        read = f"read_slang {sources} --top carry_compare_check {options}"
    script = (f"{read}; hierarchy -top carry_compare_check; flatten -wb; setundef -anyseq; opt; "
              "select -assert-none t:CCU2C; sat -prove ok 1 -verify")
    result = subprocess.run(["yosys", "-p", script], cwd=tmp_path, capture_output=True, text=True)
    (tmp_path / f"{model}.log").write_text(result.stdout + result.stderr)
    if "SAT proof finished - model found: FAIL!" in result.stdout:
        return False
    assert result.returncode == 0 and "SAT proof finished - no model found: SUCCESS!" in result.stdout, \
        f"the proof did not run to an answer, see {tmp_path}/{model}.log"
    return True


@pytest.mark.parametrize("model", ["yosys", "simulation"])
@pytest.mark.parametrize("case", CASES, ids=lambda case: "w{WIDTH}_n{COUNT}".format(**case))
def test_chain_equals_comparison(tmp_path, model, case):
    assert prove(tmp_path, model, case), f"see {tmp_path}/{model}.log"


@pytest.mark.parametrize("model", ["yosys", "simulation"])
def test_a_wrong_expectation_fails(tmp_path, model):
    # A chain built for >= must not prove as >, so the proof can fail.
    case = {"WIDTH": 10, "COUNT": 3, "STRICT": "3'b000", "EXPECT_STRICT": "3'b010"}
    assert not prove(tmp_path, model, case)
