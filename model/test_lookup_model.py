#!/usr/bin/env python3
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import lookup_model as model


def small(**options):
    settings = {"width": 48, "height": 8, "seed": 5, "check": True}
    settings.update(options)
    return model.Config(**settings)


def test_stored_width_and_beats():
    config = model.Config()
    assert config.stored == 216
    assert config.beats == 54


def test_bank_and_word_address():
    assert model.bank_of(model.FIELD_PAST, 3) == 0
    assert model.bank_of(model.FIELD_PAST, 4) == 1
    assert model.bank_of(model.FIELD_CURRENT, 12) == 3
    assert model.bank_of(model.FIELD_NEXT, 8) == 4
    assert model.word_address(9, 215) == (1 << 5) | 26
    assert model.word_address(7, 0) == 7 << 5


def test_window_clamp():
    config = model.Config(height=20)
    window = model.Window(config, 1, 8)
    assert window.clamp(-5, -2) == (0, 0)
    assert window.clamp(30, 9) == (16, 4)
    window = model.Window(config, 19, 207)
    assert window.clamp(300, 25) == (215, 19)
    edges = model.Window(model.Config(left_edge=True, right_edge=True), 5, 8)
    assert edges.clamp(0, 5) == (8, 5)
    edges = model.Window(model.Config(left_edge=True, right_edge=True), 5, 207)
    assert edges.clamp(215, 5) == (207, 5)


def test_chain_positions():
    config = model.Config(width=16, height=8)
    records = [[[(0, 0)] * config.stored for _ in range(config.height)] for _ in range(3)]
    records[model.FIELD_CURRENT][4][20] = (64, -40)
    records[model.FIELD_NEXT][3][22] = (-1024, 255)
    positions = model.chain_positions(config, records, 4, 20, 0)
    assert positions[0] == (20, 4)
    assert positions[1] == (22, 3)
    assert positions[2] == (28, 1)
    zero = model.chain_positions(config, records, 4, 20, model.ZERO_VECTOR_CANDIDATE)
    assert zero[1] == zero[0]


def test_single_lane_runs_stall_free():
    result = model.Simulator(small(lanes=1, slots=12)).run()
    assert result["score_time_no_wait"] == 16
    assert 36.0 <= result["cycles_per_block"] < 37.0
    assert result["lost_by_cause"]["credit"] < 0.01


def test_unwaited_candidates_take_sixteen_cycles():
    simulator = model.Simulator(small(lanes=4, slots=10))
    simulator.run()
    unwaited = [c[0] for c in simulator.candidates if not c[1] and not c[2]]
    assert unwaited
    assert min(unwaited) == 16 and max(unwaited) == 16
    assert all(c[0] >= 16 for c in simulator.candidates)


def test_every_candidate_scored_once():
    config = small(lanes=5, slots=8)
    simulator = model.Simulator(config)
    simulator.run()
    assert len(simulator.candidates) == config.height * config.width * model.CANDIDATES
    assert all(w is not None for w in simulator.written_at)
    assert len(simulator.row_finish) == config.height


def test_ingest_age_bound():
    result = model.Simulator(small(lanes=5, slots=12)).run()
    assert result["ingest_wait_max"] <= 8


def test_repeatable():
    first = model.Simulator(small(lanes=3, slots=8)).run()
    second = model.Simulator(small(lanes=3, slots=8)).run()
    other = model.Simulator(small(lanes=3, slots=8, seed=6)).run()
    assert first == second
    assert first["cycles"] != other["cycles"] or first["score_time_max"] != other["score_time_max"] \
        or first["request_wait_mean"] != other["request_wait_mean"]


def test_queues_beat_refusals():
    queued = model.Simulator(small(lanes=4, slots=12, width=80)).run()
    refused = model.Simulator(small(lanes=4, slots=12, width=80, queues=False)).run()
    assert refused["lost_by_cause"]["denied"] > 0.05
    assert queued["ratio"] + 0.1 < refused["ratio"]


def test_extra_credit_is_caught():
    simulator = model.Simulator(small(lanes=4, slots=12))
    simulator.lanes[0].credits = [3] * model.BANKS
    try:
        simulator.run()
    except AssertionError:
        return
    raise AssertionError("a third credit went unnoticed")


def test_tag_width_enforced():
    try:
        model.Config(slots=17)
    except ValueError:
        return
    raise AssertionError("17 slots accepted")


if __name__ == "__main__":
    failures = 0
    for name, function in sorted(globals().items()):
        if name.startswith("test_") and callable(function):
            try:
                function()
                print("pass", name)
            except Exception as error:
                failures += 1
                print("FAIL", name, repr(error))
    sys.exit(1 if failures else 0)
