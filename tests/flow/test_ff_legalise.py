"""flow/ff_legalise.py on small hand-made placements."""
import importlib.util
import pathlib

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
spec = importlib.util.spec_from_file_location("ff_legalise", ROOT / "flow" / "ff_legalise.py")
ff_legalise = importlib.util.module_from_spec(spec)
spec.loader.exec_module(ff_legalise)

CLK, LSR_A, LSR_B, CE_A, CE_B = 10, 11, 12, 13, 14


def ff(di=None, lsr=None, ce=None, clk=CLK, m=1):
    connections = {"CLK": [clk], "Q": [900 + m]}
    if di is not None:
        connections["DI"] = [di]
    else:
        connections["M"] = [m]
    if lsr is not None:
        connections["LSR"] = [lsr]
    if ce is not None:
        connections["CE"] = [ce]
    return {"type": "TRELLIS_FF", "parameters": {"CLKMUX": "CLK", "LSRMUX": "LSR", "CEMUX": "CE",
                                                  "GSR": "DISABLED", "SRMODE": "LSR_OVER_CE"},
            "connections": connections}


def lut(f, mode=None):
    params = {"MODE": mode} if mode else {}
    return {"type": "TRELLIS_COMB", "parameters": params, "connections": {"F": [f], "A": [1]}}


def small_design():
    """Tile X1/Y1 holds flip-flops of two LSR groups and two clock enables in one slice;
    tiles X2/Y1 and X3/Y1 are empty; a LUT-fed and a carry-fed flip-flop sit with their drivers."""
    real = {
        "a0": ff(lsr=LSR_A, m=2), "a1": ff(lsr=LSR_A, m=3), "a2": ff(lsr=LSR_A, m=4),
        "b0": ff(lsr=LSR_B, m=5),                                   # other LSR group in the same tile
        "c0": ff(lsr=LSR_A, ce=CE_A, m=6), "c1": ff(lsr=LSR_A, ce=CE_B, m=7),   # two enables, one slice
        "lut": lut(50), "paired": ff(di=50, lsr=LSR_B, m=8),        # LUT-fed, other group
        "carry": lut(60, mode="CCU2"), "carry_ff": ff(di=60, lsr=LSR_A, m=9),
        "spare": lut(70),
    }
    place = {
        "a0": "X1/Y1/SLICEA.FF0", "a1": "X1/Y1/SLICEA.FF1", "a2": "X1/Y1/SLICEB.FF0",
        "b0": "X1/Y1/SLICEB.FF1", "c0": "X1/Y1/SLICEC.FF0", "c1": "X1/Y1/SLICEC.FF1",
        "lut": "X1/Y1/SLICED.K0", "paired": "X1/Y1/SLICED.FF0",
        "carry": "X1/Y1/SLICEA.K0", "carry_ff": "X1/Y1/SLICEA.FF0",
        "spare": "X2/Y1/SLICEA.K0",
    }
    # the carry-fed flip-flop starts away from its carry cell, where a0 was
    place["a0"] = "X3/Y1/SLICEA.FF0"
    return real, place


def test_conflicts_are_found():
    real, place = small_design()
    problems = ff_legalise.violations(real, place)
    text = "\n".join(problems)
    assert "clock or LSR groups" in text
    assert "clock enables" in text


def test_legalise_leaves_no_rule_broken():
    real, place = small_design()
    place["carry_ff"] = "X3/Y1/SLICEB.FF0"      # away from its carry cell
    result = ff_legalise.legalise(real, place, log=lambda *_: None)
    assert ff_legalise.violations(real, result) == []
    assert result["carry_ff"] == "X1/Y1/SLICEA.FF0"             # into the carry cell's logic cell
    lut_site = result["lut"].replace(".K", ".FF")
    assert result["paired"] == lut_site                          # LUT and flip-flop moved together
    assert len(set(result.values())) == len(result)
    for name in ("spare", "carry"):                              # other logic cells stay
        assert result[name] == place[name]


def test_a_paired_flip_flop_away_from_its_lut_is_a_violation():
    real, place = small_design()
    result = ff_legalise.legalise(real, place, log=lambda *_: None)
    result["paired"], result["a1"] = result["a1"], result["paired"]
    assert any("not in its logic cell" in p for p in ff_legalise.violations(real, result))


def test_two_carry_fed_flip_flops_with_different_enables_cannot_be_legalised():
    real, place = small_design()
    real["carry2"] = lut(61, mode="CCU2")
    real["carry2_ff"] = ff(di=61, lsr=LSR_A, ce=CE_B, m=10)
    real["carry_ff"] = ff(di=60, lsr=LSR_A, ce=CE_A, m=9)
    place["carry2"] = "X1/Y1/SLICEA.K1"
    place["carry2_ff"] = "X2/Y1/SLICEB.FF1"
    with pytest.raises(SystemExit):
        ff_legalise.legalise(real, place, log=lambda *_: None)


def chain_cell(fci=None, fco=None):
    connections = {"F": [], "A": [1]}
    if fci is not None:
        connections["FCI"] = [fci]
    if fco is not None:
        connections["FCO"] = [fco]
    return {"type": "TRELLIS_COMB", "parameters": {"MODE": "CCU2"}, "connections": connections}


def two_chains(first_feed, second_feed):
    """Two chains, each fed by a nextpnr feed cell pair whose number the caller picks."""
    cells = {}
    for feed, head, base in ((first_feed, "head_a", 200), (second_feed, "head_b", 300)):
        cells[f"$nextpnr_CCU2C_{feed}$CCU2_COMB0"] = chain_cell(fco=base)
        cells[f"$nextpnr_CCU2C_{feed}$CCU2_COMB1"] = chain_cell(fci=base, fco=base + 1)
        cells[head] = chain_cell(fci=base + 1, fco=base + 2)
        cells[head + "_next"] = chain_cell(fci=base + 2)
    return cells


def test_a_carry_link_between_distant_cells_is_a_violation():
    cells = two_chains(1, 2)
    place = {"$nextpnr_CCU2C_1$CCU2_COMB0": "X5/Y5/SLICED.K0", "$nextpnr_CCU2C_1$CCU2_COMB1": "X5/Y5/SLICED.K1",
             "head_a": "X6/Y5/SLICEA.K0", "head_a_next": "X6/Y5/SLICEA.K1",
             "$nextpnr_CCU2C_2$CCU2_COMB0": "X9/Y9/SLICEA.K0", "$nextpnr_CCU2C_2$CCU2_COMB1": "X9/Y9/SLICEA.K1",
             "head_b": "X9/Y9/SLICEB.K0", "head_b_next": "X9/Y9/SLICEB.K1"}
    assert ff_legalise.violations(cells, place) == []
    place["head_b"], place["head_b_next"] = "X2/Y2/SLICEB.K0", "X2/Y2/SLICEB.K1"
    assert any("carry link" in p for p in ff_legalise.violations(cells, place))


def test_feed_cells_are_matched_by_their_chain_not_their_number():
    base = two_chains(1, 2)
    real = two_chains(2, 1)              # the real packing numbered the chains the other way
    renamed = ff_legalise.feed_names(base, real)
    assert renamed["$nextpnr_CCU2C_1$CCU2_COMB0"] == "$nextpnr_CCU2C_2$CCU2_COMB0"
    assert renamed["$nextpnr_CCU2C_2$CCU2_COMB1"] == "$nextpnr_CCU2C_1$CCU2_COMB1"
    del real["$nextpnr_CCU2C_1$CCU2_COMB0"]
    with pytest.raises(SystemExit):
        ff_legalise.feed_names(base, real)


def test_a_hard_cell_away_from_its_mapped_bel_is_reported():
    cells = {"sync": {"type": "ECLKSYNCB", "attributes": {"NEXTPNR_BEL": "X0/Y46/ECLKSYNC0_BK7"}},
             "lut": {"type": "TRELLIS_COMB", "attributes": {"NEXTPNR_BEL": "X5/Y5/SLICEA.K0"}}}
    mapping = {"sync": "X0/Y46/ECLKSYNC0_BK7", "lut": "X6/Y6/SLICEA.K0"}
    assert ff_legalise.moved_cells(cells, mapping) == []          # logic cells may move
    mapping["sync"] = "X0/Y46/BRGECLKSYNC1"
    assert len(ff_legalise.moved_cells(cells, mapping)) == 1
