import filecmp
import os

import pytest

import gen_cases
import neman_pu_model as model
from neman_pu_model import DEFAULT_CONFIG, Cycle, NemanPU, element, event_words, process_event, subtraction

CASES = os.path.join(gen_cases.REPOSITORY, "tests", "cases")


def grid_with(*deposits):
    grid = gen_cases.empty_grid()
    for row, column, em, hadronic in deposits:
        grid[row][column] = element(em, hadronic)
    return grid


def run_event(grid, **changes):
    config = dict(DEFAULT_CONFIG, **changes)
    return process_event(event_words(grid), config)


# event functions

def test_single_deposit():
    result = run_event(grid_with((2, 10, 25, 15)))
    assert result["seeds"] == [(40, 1, 9)]
    assert result["rho2"] == [4, 4]
    assert result["jets"] == [(0, 1, 9, 35)]


def test_tie_between_rows_3_and_4():
    result = run_event(grid_with((3, 12, 20, 0), (4, 12, 20, 0)))
    assert result["seeds"] == [(40, 3, 11)]

    grid = grid_with((3, 11, 5, 0), (3, 12, 20, 0), (3, 13, 5, 0),
                     (4, 11, 5, 0), (4, 12, 20, 0), (4, 13, 5, 0))
    assert run_event(grid)["seeds"] == [(60, 3, 12)]


def test_single_deposit_in_row_4_gives_two_maxima():
    assert run_event(grid_with((4, 12, 30, 0)))["seeds"] == [(30, 3, 11), (30, 5, 11)]
    assert run_event(grid_with((3, 12, 30, 0)))["seeds"] == [(30, 2, 11)]


def test_tie_across_columns():
    result = run_event(grid_with((2, 10, 30, 0), (2, 11, 30, 0)))
    assert result["seeds"] == [(60, 1, 10)]


def test_equal_seeds_ordered_by_column_then_row():
    result = run_event(grid_with((7, 6, 50, 0), (0, 6, 50, 0), (0, 2, 50, 0)))
    assert [(r, c) for _, r, c in result["seeds"]] == [(0, 1), (0, 5), (7, 5)]


def test_phi_wrap():
    assert run_event(grid_with((3, 0, 60, 0)))["seeds"] == [(60, 2, 31)]
    assert run_event(grid_with((3, 1, 60, 0)))["seeds"] == [(60, 2, 0)]

    assert run_event(grid_with((3, 0, 60, 0)))["jets"] == [(0, 2, 31, 54)]

    # 5x5 sums at the wrap
    et = model.unpack_event(event_words(grid_with((2, 0, 5, 0), (2, 1, 3, 0), (2, 29, 2, 0), (2, 30, 11, 0))))
    assert model.sum_5x5(et, 2, 31) == 21
    assert model.sum_5x5(et, 2, 0) == 19


def test_flat_background_rho():
    flat = gen_cases.flat_grid(1, 1)
    result = run_event(flat)
    assert result["seeds"] == []
    assert result["rho2"] == [36, 36]
    assert run_event(flat, bin_shift=3)["rho2"] == [40, 40]


def test_subtraction_rounding():
    assert subtraction(36, 44) == 50
    assert subtraction(36, 36) == 41
    assert subtraction(36, 27) == 31
    assert subtraction(36, 32) == 36
    assert subtraction(4, 36) == 5
    assert subtraction(0, 255) == 0
    assert model.jet_et(40, 36, 44) == 0


def test_window_removal_counts_overlaps_once():
    sums = model.window_sums(model.unpack_event(event_words(gen_cases.empty_grid())))
    histograms = model.region_histograms(sums, 2)

    def remaining(seeds):
        return [sum(h) for h in model.remove_seed_windows(histograms, sums, seeds, 2)]

    assert remaining([(9, 1, 9), (9, 1, 11)]) == [113, 128]
    assert remaining([(9, 0, 0), (9, 0, 31)]) == [120, 128]
    assert remaining([(9, 3, 5)]) == [122, 125]
    assert remaining([(9, 1, 9), (9, 1, 9)]) == [119, 128]


def test_median_bin():
    assert model.median_bin([10, 20, 30] + [0] * 29) == 1
    assert model.median_bin([10, 20, 29] + [0] * 29) == 1
    assert model.median_bin([10, 19, 30] + [0] * 29) == 2
    assert model.rho2_of_bin(31, 7) == 8064


# ports

def cycles(*records):
    return [Cycle(*record) for record in records]


IDLE = (1, 0, 0, 0, 0, 0, 0)


def test_reset_release_timing():
    outputs = NemanPU().run(cycles(*[(0, 0, 0, 0, 0, 0, 0)] * 4, *[IDLE] * 5))
    assert [output.in_ready for output in outputs] == [0, 0, 0, 0, 0, 0, 0, 1, 1]

    shift = (1, 1, 1, 0, 0, 0, 0xA5)
    outputs = NemanPU().run(cycles(*[(0, 0, 0, 0, 0, 0, 0)] * 4, *[IDLE] * 4, *[shift] * 3, *[IDLE] * 4))
    assert [output.check for output in outputs[8:11]] == [0, 0, 0]
    assert [output.in_ready for output in outputs[11:]] == [0, 0, 0, 1]


def test_packet_and_gap_order():
    packet = (1, 0, 0, 0, 0, 1, (7 << 16) | 2)
    start = (1, 0, 0, 1, 1, 0, 0)
    outputs = NemanPU().run(cycles(*[(0, 0, 0, 0, 0, 0, 0)] * 4, *[IDLE] * 3, start, packet, *[IDLE] * 4))
    words = [output.out_data for output in outputs if output.out_valid]
    assert words == [model.ack_word(2, 7), model.status_word(0, model.CAUSE_GAP)]
    assert outputs[11].out_data == model.ack_word(2, 7)
    assert words[0] == 0x3012_0007 and words[1] == 0x4000_0001


def test_beat_timing():
    run = gen_cases.Run("beats", 1)
    run.reset()
    start = run.event(grid_with((2, 10, 25, 15)))
    run.idle(60)
    outputs = NemanPU().run(run.cycles)
    beats = [n for n, output in enumerate(outputs) if output.out_valid]
    assert beats == [start + 49, start + 50]
    assert outputs[start + 50].out_last == 1
    assert outputs[start + 50].out_data == model.jet_word(0, 1, 9, 35)


def test_packet_between_back_to_back_events():
    run = gen_cases.Run("back_to_back", 1)
    run.reset()
    grid = gen_cases.flat_grid(3, 2)
    gen_cases.add_energy(grid, 3, 10, 90, 40)
    first = run.event(grid)
    run.idle()
    run.packet(1, 4)
    run.idle()
    second = run.event(grid)
    run.idle(70)
    pu = NemanPU()
    pu.run(run.cycles)
    assert second - first == 21
    assert [event["config"]["bin_shift"] for event in pu.events] == [2, 4]
    assert pu.events[0]["rho2"] == process_event(event_words(grid), DEFAULT_CONFIG)["rho2"]
    assert pu.events[0]["rho2"] != pu.events[1]["rho2"]


def test_queue_limit_is_checked(monkeypatch):
    monkeypatch.setattr(model, "QUEUE_DEPTH", 4)
    with pytest.raises(AssertionError):
        NemanPU().run(gen_cases.packets(104).cycles)


def test_checker_rejects_a_wrong_expectation(tmp_path):
    stim = os.path.join(CASES, "dr7.stim")
    assert model.main([stim, "--expect", os.path.join(CASES, "dr7.expect")]) == 0

    lines = open(os.path.join(CASES, "dr7.expect")).read().splitlines()
    lines[200] = "%017x" % (int(lines[200], 16) ^ 1)
    wrong = tmp_path / "dr7.expect"
    wrong.write_text("\n".join(lines) + "\n")
    assert model.main([stim, "--expect", str(wrong)]) == 1


# cases

def test_cases_are_reproduced(tmp_path):
    assert gen_cases.main(["--out", str(tmp_path), "--quiet"]) == 0
    names = sorted(os.listdir(tmp_path))
    assert names == sorted(name for name in os.listdir(CASES) if name.endswith((".stim", ".expect")))
    match, mismatch, errors = filecmp.cmpfiles(tmp_path, CASES, names, shallow=False)
    assert mismatch == [] and errors == []

    total = 0
    for name in names:
        lines = open(os.path.join(tmp_path, name)).read().splitlines()
        assert lines[0] == gen_cases.HEADER.strip()
        total += len(lines) - 1
    assert total // 2 < 15000


@pytest.fixture(scope="module", params=[6, 8, 10])
def seeds(request):
    return request.param


@pytest.fixture(scope="module")
def runs(seeds):
    models = {}
    for run in gen_cases.build_runs(seeds):
        pu = NemanPU(seeds)
        pu.run(run.cycles)
        models[run.name] = (run, pu)
    return models


def kept(pu):
    return [event for event in pu.events if not event["dropped"]]


def test_workload_case(runs):
    run, pu = runs["workload"]
    starts = [event["start"] for event in pu.events]
    assert len(starts) >= 110
    assert {b - a for a, b in zip(starts, starts[1:])} == {21}
    jets = sum(len(event["jets"]) for event in pu.events)
    assert 0 < jets < sum(len(event["seeds"]) for event in pu.events)
    assert pu.counts["acks"] > 0 and pu.counts["status"] == 0


def test_malformed_case(runs):
    _, pu = runs["malformed"]
    starts = {event["number"]: event["start"] for event in pu.events}
    causes = {cause for _, _, cause in pu.messages}
    assert causes == {0, 1, 2, 3}
    early = {edge - starts[number] for edge, number, cause in pu.messages if cause == 2}
    assert early == set(range(1, 21))
    gaps = {edge - starts[number] for edge, number, cause in pu.messages if cause == 1}
    assert {1, 17} <= gaps and len(gaps) >= 3


def test_reset_case(runs, seeds):
    run, pu = runs["reset"]
    assert len(pu.resets) >= 4

    # beat out and words queued
    replay = NemanPU(seeds)
    seen = []
    for cycle in run.cycles:
        if not cycle.rst_n and replay.out_valid and replay.queue:
            seen.append(replay.edge)
        replay.step(cycle)
    assert seen

    # inputs held high as rst_n falls are ignored until in_ready rises, and taken in its first cycle
    falls = [n for n in range(1, len(run.cycles)) if run.cycles[n - 1].rst_n and not run.cycles[n].rst_n]
    held = [n for n in falls if run.cycles[n - 1].in_cfg or run.cycles[n - 1].in_valid]
    assert len(held) >= 4
    replay = NemanPU(seeds)
    outputs = replay.run(run.cycles)
    words = [output.out_data for output in outputs[held[-1]:] if output.out_valid and output.out_data >> 28 == 3]
    assert words == [model.ack_word(0, 0x24)]
    assert replay.events[-1]["config"]["jet_threshold"] == 0x24


def test_packets_case_fills_the_queue(seeds):
    pu = NemanPU(seeds)
    pu.run(gen_cases.packets(104, seeds).cycles)
    beats = 1 + (seeds + 1) // 2
    assert pu.largest_queue == 2 * beats + 2


def test_corners_case_ties(runs):
    _, pu = runs["corners"]
    covered = set()
    row_pairs = set()
    for event in kept(pu):
        sums = model.window_sums(model.unpack_event(event["words"]))
        for row in range(model.ROWS):
            for column in range(model.COLUMNS):
                value = model.sum_at(sums, row, column)
                for r, c in model.neighbours(row, column):
                    if value and model.sum_at(sums, r, c) == value:
                        covered.add((r - row, c - column, model.wins_against(sums, row, column, r, c)))
                        if c == column and model.is_maximum(sums, row, column):
                            row_pairs.add(tuple(sorted((row, r))))
    directions = {(dr, dc) for dr in (-1, 0, 1) for dc in (-1, 0, 1)} - {(0, 0)}
    assert {(dr, dc) for dr, dc, _ in covered} == directions
    assert {(1, 0, True), (1, 0, False), (-1, 0, True), (-1, 0, False)} <= covered
    assert row_pairs == {(row, row + 1) for row in range(model.ROWS - 1)}


def knife_edges(events):
    # median bins reached exactly: the count up to the bin is (N + 1) >> 1, or the count below it one less
    edges = {(region, side): set() for region in (0, 1) for side in ("above", "below")}
    for event in events:
        sums = model.window_sums(model.unpack_event(event["words"]))
        shift = event["config"]["bin_shift"]
        remaining = model.remove_seed_windows(model.region_histograms(sums, shift), sums, event["seeds"], shift)
        for region, counts in enumerate(remaining):
            half = (sum(counts) + 1) >> 1
            median = model.median_bin(counts)
            if sum(counts[:median + 1]) == half:
                edges[region, "above"].add(median)
            if sum(counts[:median]) == half - 1:
                edges[region, "below"].add(median)
    return edges


def test_density_case(runs, seeds):
    _, pu = runs["density"]
    events = kept(pu)
    edges = knife_edges(events)
    for region in (0, 1):
        assert edges[region, "above"] == set(range(model.BINS - 1))
        assert edges[region, "below"] == set(range(1, model.BINS))
    assert {event["config"]["bin_shift"] for event in events} == set(range(8))
    assert all(len(event["jets"]) == seeds for event in events)

    # overlapping windows, windows across the wrap and across rows 3 and 4, and a jet in each region, in every event
    for event in events:
        windows = [set(model.seed_window_positions([seed])) for seed in event["seeds"]]
        assert any(a & b for i, a in enumerate(windows) for b in windows[i + 1:])
        assert any({0, 31} <= {column for _, column in window} for window in windows)
        assert any({3, 4} <= {row for row, _ in window} for window in windows)
        assert {model.region_of(jet[1]) for jet in event["jets"]} == {0, 1}


def test_knife_edge_count_needs_the_edges(monkeypatch, seeds):
    monkeypatch.setattr(gen_cases, "knife_errors", lambda *arguments: (0, 0))
    pu = NemanPU(seeds)
    pu.run(gen_cases.density(112, seeds).cycles)
    edges = knife_edges(kept(pu))
    assert all(len(bins) < 16 for bins in edges.values())


def rho2_with_twice(event, twice):
    # the given positions of a seed's window, with their arrived columns, are removed a second time
    sums = model.window_sums(model.unpack_event(event["words"]))
    shift = event["config"]["bin_shift"]
    histograms = model.remove_seed_windows(model.region_histograms(sums, shift), sums, event["seeds"], shift)
    for (row, _), arrived in twice:
        histograms[model.region_of(row)][model.histogram_bin(model.sum_at(sums, row, arrived), shift)] -= 1
    return [model.rho2_of_bin(model.median_bin(histogram), shift) for histogram in histograms]


def overlap_places_seen(events):
    # places of a later seed against an earlier one at which each row and each column of their windows' overlap,
    # removed a second time, moves a rho
    seen = set()
    for event in events:
        seeds = event["seeds"]
        for earlier, (_, row, column) in enumerate(seeds):
            first = set(model.seed_window_positions([seeds[earlier]]))
            for _, later_row, later_column in seeds[earlier + 1:]:
                shared = [(position, arrived) for position, arrived
                          in model.seed_window_positions([(0, later_row, later_column)]).items() if position in first]
                lines = [[entry for entry in shared if entry[0][axis] == value]
                         for axis in (0, 1) for value in {entry[0][axis] for entry in shared}]
                if lines and all(rho2_with_twice(event, line) != event["rho2"] for line in lines):
                    seen.add((later_row - row, (later_column - column + 16) % model.COLUMNS - 16))
    return seen


def test_overlap_places(runs):
    # a later seed at every place where its window overlaps an earlier seed's, two rows or two columns apart, in
    # dr17; the locked density run shows two of the sixteen
    places = {(dr, dc) for dr in range(-2, 3) for dc in range(-2, 3) if max(abs(dr), abs(dc)) == 2}
    _, pu = runs["dr17"]
    assert overlap_places_seen(kept(pu)) == places
    _, pu = runs["density"]
    assert len(overlap_places_seen(kept(pu))) < len(places)


def test_overlap_places_need_the_pairs(monkeypatch, seeds):
    monkeypatch.setattr(gen_cases, "PAIR_PLACES", [])
    pu = NemanPU(seeds)
    pu.run(gen_cases.dr17(115, seeds).cycles)
    assert not overlap_places_seen(kept(pu))


def rho2_with_bin_from(event, position, source_row):
    # one removed position takes the bin of another row of its column
    sums = model.window_sums(model.unpack_event(event["words"]))
    shift = event["config"]["bin_shift"]
    histograms = model.region_histograms(sums, shift)
    for (row, column), arrived in model.seed_window_positions(event["seeds"]).items():
        source = source_row if (row, column) == position else row
        histograms[model.region_of(row)][model.histogram_bin(model.sum_at(sums, source, arrived), shift)] -= 1
    return [model.rho2_of_bin(model.median_bin(histogram), shift) for histogram in histograms]


def wrong_rows_seen(events):
    # the seed row against the rows beside it, in each window column
    seen = set()
    for event in events:
        for _, row, column in event["seeds"]:
            for dr, source in ((-1, row), (1, row), (0, row - 1), (0, row + 1)):
                for dc in (-1, 0, 1):
                    position = (row + dr, (column + dc) % model.COLUMNS)
                    if not (0 <= position[0] < model.ROWS and 0 <= source < model.ROWS):
                        continue
                    if rho2_with_bin_from(event, position, source) != event["rho2"]:
                        seen.add((row, column % 2, dr, dc, source - position[0]))
    return seen


def test_design_review_cases(runs, seeds):
    _, pu = runs["dr1"]
    counts = [len(event["seeds"]) for event in pu.events]
    assert any(a == seeds and b <= 2 for a, b in zip(counts, counts[1:]))
    assert len({event["config"]["jet_threshold"] for event in pu.events}) > 1

    _, pu = runs["dr2"]
    windows = [[set(model.seed_window_positions([seed])) for seed in event["seeds"]] for event in kept(pu)]
    assert any(a & b for event in windows for i, a in enumerate(event) for b in event[i + 1:])
    assert any(seed[2] in (0, 31) for event in kept(pu) for seed in event["seeds"])
    assert any(seed[1] in (3, 4) for event in kept(pu) for seed in event["seeds"])
    assert any(sum(jet[1] < 4 for jet in event["jets"]) >= 3 for event in kept(pu))
    wanted = {(row, parity, dr, dc, source) for row in range(1, model.ROWS - 1) for parity in (0, 1)
              for dr, source in ((-1, 1), (1, -1), (0, -1), (0, 1)) for dc in (-1, 0, 1)}
    assert wanted <= wrong_rows_seen(kept(pu))

    _, pu = runs["dr6"]
    events = kept(pu)
    for top, bottom in zip(events[0:6:2], events[1:6:2]):
        assert [(s, 7 - r, c) for s, r, c in top["seeds"]] == bottom["seeds"]
        assert [jet[3] for jet in top["jets"]] == [jet[3] for jet in bottom["jets"]]

    _, pu = runs["dr7"]
    assert [len(event["jets"]) for event in pu.events] == [1] * len(pu.events)

    run, pu = runs["dr1"]
    starts = [event["start"] for event in pu.events]
    assert {b - a for a, b in zip(starts, starts[1:])} == {21}
    packets = [n for n, cycle in enumerate(run.cycles) if cycle.in_cfg and not cycle.in_valid]
    assert {(n - start) for n in packets for start in starts if 18 <= n - start <= 20} == {18, 19, 20}
    assert len({tuple(sorted(event["config"].items())) for event in pu.events}) >= 10

    run, pu = runs["dr9"]
    back = max(n for n, cycle in enumerate(run.cycles) if cycle.test_mode) + 1
    assert any(event["start"] == back + 3 and event["jets"] for event in kept(pu))
