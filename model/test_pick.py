import pytest

import gen_pick_cases
from allreduce_model import INTERIOR_CHILD0, INTERIOR_CHILD1, INTERIOR_PARENT, LEAF_PARENT, PickState, transmit_pick


def pick(credits, yield_rule, interior_turn=True, **candidates):
    state = PickState(interior_turn=interior_turn)
    return transmit_pick(state, credits, yield_rule=yield_rule, **candidates)


def credits(child0=0, child1=0, parent=0, leaf=0):
    return [child0, child1, parent, leaf]


# SWITCH

@pytest.mark.parametrize("interior, leaf, base, revised", [
    (3, 32, "forward1", "send"),
    (3, 4, "forward1", "send"),
    (4, 32, "forward1", "forward1"),
    (3, 3, "forward1", "forward1"),
    (32, 4, "forward1", "forward1"),
])
def test_interior_turn(interior, leaf, base, revised):
    counters = credits(child1=interior, leaf=leaf)
    assert pick(counters, False, forwards=(False, True), send=True) == base
    assert pick(counters, True, forwards=(False, True), send=True) == revised


@pytest.mark.parametrize("interior, leaf, revised", [
    (32, 3, "forward0"),
    (4, 3, "forward0"),
    (32, 4, "send"),
    (2, 3, "send"),
])
def test_leaf_turn(interior, leaf, revised):
    counters = credits(child0=interior, leaf=leaf)
    assert pick(counters, False, interior_turn=False, forwards=(True, False), send=True) == "send"
    assert pick(counters, True, interior_turn=False, forwards=(True, False), send=True) == revised


def test_bypass_never_yields():
    counters = credits(child0=1, child1=3, leaf=32)
    assert pick(counters, True, bypass=True, forwards=(False, True), send=True) == "bypass"
    assert pick(counters, True, interior_turn=False, bypass=True, send=True) == "bypass"


def test_drain_reads_the_parent_counter():
    assert pick(credits(parent=3, leaf=32), True, drain=True, send=True) == "send"
    assert pick(credits(parent=4, leaf=32), True, drain=True, send=True) == "drain"
    assert pick(credits(parent=0, leaf=0), True, drain=True, send=True) == "drain"


def test_interior_candidate_decides_its_counter():
    # child 1 has the child turn, so its counter decides, not child 0's
    state = PickState(interior_turn=True, child_turn=True)
    counters = credits(child0=32, child1=3, leaf=32)
    assert transmit_pick(state, counters, forwards=(True, True), send=True, yield_rule=True) == "send"
    state = PickState(interior_turn=True, child_turn=False)
    assert transmit_pick(state, counters, forwards=(True, True), send=True, yield_rule=True) == "forward0"


def test_a_lone_tree_never_yields():
    assert pick(credits(child1=1), True, forwards=(False, True)) == "forward1"
    assert pick(credits(leaf=1), True, send=True) == "send"


def test_turn_flags():
    state = PickState()
    counters = credits(child0=8, child1=8, leaf=8)
    picks = [transmit_pick(state, counters, forwards=(True, True), send=True) for _ in range(4)]
    assert picks == ["forward0", "send", "forward1", "send"]


# CASE FILE

def test_cases_fail_on_the_base_and_are_fit():
    for case in gen_pick_cases.CASES:
        assert gen_pick_cases.validate(case) == []


def test_case_file_is_current():
    assert gen_pick_cases.main(["--check", str(gen_pick_cases.OUTPUT)]) == 0


def test_case_check_fails_on_a_changed_pick(tmp_path):
    text = gen_pick_cases.OUTPUT.read_text().replace("cycle 0 0 0 0 S F1", "cycle 0 0 0 0 F1 F1", 1)
    assert text != gen_pick_cases.OUTPUT.read_text()
    changed = tmp_path / "picks.txt"
    changed.write_text(text)
    assert gen_pick_cases.main(["--check", str(changed)]) == 1


def test_validate_reports_a_case_blind_to_the_revision():
    blind = gen_pick_cases.PickCase("blind", "every counter at 32", credits=(32, 32, 0, 32), forwards=(4, 4),
                                    sends=4, cycles=12)
    assert gen_pick_cases.validate(blind) == ["blind: the base picks the same flits"]

