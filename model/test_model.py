"""Unit tests of the reference model and the case generator.
Run with: python3 -m pytest -q model"""

import filecmp
import math
import os
import random
import sys
from fractions import Fraction

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import make_cases  # noqa: E402
import tcc_model as model  # noqa: E402

SIZE = model.SIZE


def blank():
    return [[0] * SIZE for _ in range(SIZE)]


def clusters(result):
    return [model.decode_cluster(data) for last, data in result["words"] if not last]


def trailer(result):
    last, data = result["words"][-1]
    assert last == 1
    return model.decode_trailer(data)


def label_at(result, eta, phi):
    return result["labels"][eta][phi]


def round_half_away(value):
    magnitude = math.floor(abs(value) + Fraction(1, 2))
    return -magnitude if value < 0 else magnitude


# Tables and arithmetic

def test_exp_table_listed_values():
    listed = [
        1024, 797, 621, 484, 377, 293, 228, 178,
        139, 108, 84, 65, 51, 40, 31, 24,
        19, 15, 11, 9, 7, 5, 4, 3,
        3, 2, 2, 1, 1, 1, 1, 0,
    ] + [0] * 32
    assert list(model.EXP_TABLE) == listed
    for k in range(64):
        assert model.exp_ratio(k) == round(math.exp(-k / 4) * 1024)
    for k in (64, 65, 200, 10000):
        assert model.exp_ratio(k) == 0


def test_weights_equal_clusters_split_evenly():
    assert model.weights(5000, 5000, 0) == (2048, 2048)


def test_weights_saturate():
    # r = 0 gives exactly 4096 for the nearer cluster before saturation
    assert model.weights(1000, 65535, 40) == (4095, 1)
    assert model.weights(1, 1, 31) == (4095, 1)

    # the nearer weight can round to 0, and the farther one then saturates
    assert model.weights(1, 65535, 0) == (0, 4095)


def test_weights_round_half_up():
    rng = random.Random(5)
    for _ in range(20000):
        e_near = rng.randrange(1, 65536)
        e_far = rng.randrange(1, 65536)
        x = rng.randrange(0, 40)
        exact = Fraction(4096 * e_near) / (e_near + Fraction(model.exp_ratio(x) * e_far, 1024))
        w_near, w_far = model.weights(e_near, e_far, x)
        assert w_near == min(4095, math.floor(exact + Fraction(1, 2)))
        assert w_far == min(4095, 4096 - w_near)


def test_weights_exact_half_rounds_up():
    # 4096 * 1 / (1 + 8191) is 0.5 exactly
    assert model.weights(1, 8191, 0) == (1, 4095)
    assert model.weights(3, 8189, 0) == (2, 4094)


def test_share_truncates():
    assert model.share(65535, 4095) == 65519
    assert model.share(3, 2048) == 1
    assert model.share(1, 4095) == 0


def test_centroid_rounds_halves_away_from_zero():
    sums = model.Sums(10, 10, s=8, meta=1, mphi=-1)
    assert model.centroid(sums) == (41, 39)
    sums = model.Sums(10, 10, s=8, meta=3, mphi=-3)
    assert model.centroid(sums) == (42, 38)
    sums = model.Sums(10, 10, s=8, meta=0, mphi=0)
    assert model.centroid(sums) == (40, 40)


def test_centroid_held_in_range():
    assert model.centroid(model.Sums(0, 31, s=100, meta=-600, mphi=600)) == (0, 127)
    assert model.centroid(model.Sums(5, 5, s=0)) == (20, 20)


def test_sum_width_assertions():
    sums = model.Sums(0, 0)
    with pytest.raises(AssertionError):
        model.apply_update(sums, model.Update(0, 0, -1, 0))
    sums = model.Sums(0, 0, s=(1 << 24) - 10)
    with pytest.raises(AssertionError):
        model.apply_update(sums, model.Update(0, 0, 10, 0))
    sums = model.Sums(0, 0, s=1000, mphi=(1 << 26) - 5)
    with pytest.raises(AssertionError):
        model.apply_update(sums, model.Update(0, 5, 1, 0))
    with pytest.raises(AssertionError):
        model.apply_update(model.Sums(0, 0), model.Update(0, 0, 1 << 19, 0))


def test_zero_denominator_asserts():
    with pytest.raises(AssertionError):
        model.weights(0, 100, 70)


def test_sharing_reloads_snapshot_each_iteration():
    # worked by hand: the first iteration moves both centroids by two quarter
    # cells, so the second iteration sees distances 3 and 7 instead of 5 and 9
    energy = blank()
    for phi, e in zip(range(9, 15), (300, 1000, 600, 500, 700, 200)):
        energy[10][phi] = e
    result = model.cluster_region(energy)
    records = [(r.addr, r.a, r.b, r.wa, r.wb, r.e) for r in result["records"]]
    assert records == [(331, 0, 1, 3266, 830, 600), (332, 1, 0, 2671, 1425, 500)]
    assert [(c["energy"], c["eta"], c["phi"]) for c in clusters(result)] == [
        (1951, 40, 41), (1347, 40, 51)]
    assert result["sweep7_sums"] == [(1300, 0, -300), (900, 0, 200)]


# Word layouts

def test_record_word_layout():
    record = model.Record(1023, 127, 5, 4095, 1, 65535)
    assert record.word() == (1023 | 127 << 10 | 5 << 17 | 4095 << 24 | 1 << 36 | 65535 << 48)
    assert record.word() >> 10 & 0x7F == 127
    assert record.word() >> 48 == 65535


def test_cluster_word_layout():
    sums = model.Sums(31, 17, s=70000, meta=0, mphi=0)
    word = model.cluster_word(127, sums)
    assert word == (65535 | 124 << 16 | 68 << 23 | 127 << 30 | (31 * 32 + 17) << 37)
    assert word >> 47 == 0
    assert model.decode_cluster(word) == {
        "energy": 65535, "eta": 124, "phi": 68, "index": 127, "address": 1009}


def test_trailer_word_layout():
    word = model.trailer_word(128, 128, True, True, True, 1024, 1024 * 65535, 131)
    fields = model.decode_trailer(word)
    assert fields == {
        "clusters": 128, "records": 128, "maxima_overflow": 1, "record_overflow": 1,
        "framing": 1, "unreached": 1024, "unreached_energy": 1024 * 65535, "region": 3}
    assert word >> 19 & 1 == 0
    assert word < 1 << 64


# Sweep rules

def test_plateau_first_cell_wins():
    energy = blank()
    energy[4][4] = energy[4][5] = energy[5][4] = energy[5][5] = 900
    result = model.cluster_region(energy)
    assert result["maxima"] == [(4, 4)]
    assert trailer(result)["records"] == 0


def test_maximum_needs_strict_north_and_west():
    energy = blank()
    energy[4][4] = 900
    energy[4][3] = 900
    energy[3][5] = 300
    result = model.cluster_region(energy)
    assert result["maxima"] == [(4, 3)]


def test_growth_ties_take_first_neighbour():
    # the cell at (6,6) sees two maxima of equal energy, NW before SE
    energy = blank()
    energy[5][5] = 1000
    energy[7][7] = 1000
    energy[6][6] = 100
    result = model.cluster_region(energy)
    assert result["maxima"] == [(5, 5), (7, 7)]
    assert label_at(result, 6, 6) == 0
    assert [(r.addr, r.a, r.b) for r in result["records"]] == [(6 * 32 + 6, 0, 1)]


def test_growth_is_one_cell_per_sweep():
    energy = blank()
    energy[0][0] = 1000
    for phi in range(1, 12):
        energy[0][phi] = 500 - phi
    result = model.cluster_region(energy)
    assert result["added_per_sweep"] == [1, 1, 1, 1, 1]
    assert [label_at(result, 0, phi) for phi in range(8)] == [0] * 6 + [None] * 2


def test_boundary_cells_do_not_propagate():
    energy = blank()
    energy[10][10] = 1000
    for phi in range(11, 15):
        energy[10][phi] = 200
    for phi in range(15, 18):
        energy[10][phi] = 20
    result = model.cluster_region(energy, thresholds=(160, 80, 10))
    assert label_at(result, 10, 15) == 0
    assert result["boundary"][10][15]
    assert label_at(result, 10, 16) is None
    assert trailer(result)["unreached"] == 0


def test_unnumbered_maxima_and_overflow():
    energy = blank()
    for eta in range(0, SIZE, 2):
        for phi in range(0, SIZE, 2):
            energy[eta][phi] = 500
    result = model.cluster_region(energy)
    fields = trailer(result)
    assert fields["clusters"] == 128
    assert fields["maxima_overflow"] == 1
    assert fields["unreached"] == 128
    assert fields["unreached_energy"] == 128 * 500
    assert [c["index"] for c in clusters(result)] == list(range(128))
    assert clusters(result)[127]["address"] == 14 * 32 + 30


def test_unreached_counts_seeds_below_growth_threshold():
    energy = blank()
    energy[4][0] = 1000
    for phi in range(1, 9):
        energy[4][phi] = 200
    result = model.cluster_region(energy, thresholds=(100, 300, 0))
    assert [label_at(result, 4, phi) for phi in range(9)] == [0] * 6 + [None] * 3
    fields = trailer(result)
    assert fields["unreached"] == 3
    assert fields["unreached_energy"] == 600


def test_no_seed_sends_trailer_alone():
    energy = blank()
    energy[3][3] = 160
    energy[3][4] = 90
    result = model.cluster_region(energy)
    assert len(result["words"]) == 1
    fields = trailer(result)
    assert fields["clusters"] == 0
    assert fields["unreached"] == 2
    assert fields["unreached_energy"] == 250


# Review cases

def test_r2_second_region_independent_of_first():
    first = make_cases.shower_region(random.Random(2), 10)
    second = make_cases.two_sharing_region()
    entries = model.region_beats(first) + model.region_beats(second)
    words, results = model.run_stream(entries)
    alone = model.cluster_region(second, region_number=1)
    assert results[1]["words"] == alone["words"]
    assert len(results[0]["maxima"]) > 3

    assert len(alone["maxima"]) == 3
    assert [(r.addr, r.a, r.b) for r in alone["records"]] == [(20 * 32 + 11, 1, 2)]
    energies = [c["energy"] for c in clusters(alone)]
    assert energies[0] == 2500 + 8 * 400


def test_r3_ridge_unreached():
    energy = make_cases.ridge_region()
    result = model.cluster_region(energy)
    growth = [phi for phi in range(11, 18)
              if label_at(result, 10, phi) == 0 and not result["boundary"][10][phi]]
    boundary = [phi for phi in range(11, 18) if result["boundary"][10][phi]]
    assert growth == [11, 12, 13, 14]
    assert boundary == [15]
    assert label_at(result, 10, 16) is None
    assert label_at(result, 10, 17) is None

    fields = trailer(result)
    assert fields["unreached"] == 1
    assert fields["unreached_energy"] == energy[10][16]
    cluster = clusters(result)[0]
    assert cluster["energy"] == sum(energy[10][phi] for phi in range(10, 16))


def test_r4_adjacent_maxima():
    result = model.cluster_region(make_cases.adjacent_maxima_region())
    assert result["maxima"] == [(10, 10), (10, 12)]
    shared = {divmod(r.addr, SIZE) for r in result["records"]}
    assert (10, 10) not in shared and (10, 12) not in shared
    assert (10, 11) in shared
    for cluster in clusters(result):
        assert cluster["energy"] > 0
    for item in result["sums"]:
        assert item.s > 0


def test_r5_fronts_meet():
    energy = make_cases.fronts_region((5, 14))
    result = model.cluster_region(energy)
    assert result["maxima"] == [(5, 10), (14, 10)]
    assert label_at(result, 9, 10) == 0
    assert label_at(result, 10, 10) == 1

    # both meeting cells were labelled in the last growth sweep, sweep 5
    assert not result["boundary"][9][10] and not result["boundary"][10][10]
    assert result["added_per_sweep"][3] >= 2
    shared = sorted(divmod(r.addr, SIZE) for r in result["records"])
    assert shared == [(9, 10), (10, 10)]


def test_r5_far_fronts_leave_a_gap():
    energy = make_cases.fronts_region((3, 16))
    result = model.cluster_region(energy)
    assert label_at(result, 8, 10) == 0 and result["boundary"][8][10]
    assert label_at(result, 11, 10) == 1 and result["boundary"][11][10]
    assert label_at(result, 9, 10) is None and label_at(result, 10, 10) is None
    assert result["records"] == []


def test_r7_full_energy_span():
    energy = blank()
    make_cases.full_energy_cluster(energy, 10, 10)
    result = model.cluster_region(energy)
    s = sum(energy[eta][phi] for eta in range(5, 16) for phi in range(5, 16))
    meta = sum(energy[eta][phi] * (eta - 10) for eta in range(5, 16) for phi in range(5, 16))
    mphi = sum(energy[eta][phi] * (phi - 10) for eta in range(5, 16) for phi in range(5, 16))
    ceta = 40 + round_half_away(Fraction(4 * meta, s))
    cphi = 40 + round_half_away(Fraction(4 * mphi, s))
    expected = 65535 | ceta << 16 | cphi << 23 | 0 << 30 | (10 * 32 + 10) << 37
    assert result["words"][0] == (0, expected)
    assert result["words"][1] == (1, 1 | 0 << 20)
    assert result["sums"][0].s == s

    result = model.cluster_region(make_cases.full_energy_region())
    total = sum(sum(row) for row in make_cases.full_energy_region())
    sums = result["sums"]
    assert len(sums) == 4
    assert all(item.s > 8 * 65535 for item in sums)
    assert all(item.high[0] < 1 << 24 for item in sums)
    assert all(-(1 << 26) <= item.low[index] and item.high[index] < 1 << 26
               for item in sums for index in (1, 2))
    assert all(c["energy"] == 65535 for c in clusters(result))
    assert 0 <= total - sum(item.s for item in sums) <= 17 * len(result["records"])
    span = [abs(divmod(r.addr, SIZE)[1] - result["maxima"][r.b][1]) for r in result["records"]]
    assert max(span) == 6


def test_s1_wide_cluster_moments():
    result = model.cluster_region(make_cases.wide_cluster_region())
    assert result["maxima"] == [(10, 10), (10, 21)]
    wide = result["sums"][0]
    assert -830_000 < wide.low[1] < -815_000
    assert wide.low[1] < -(1 << 19)
    assert clusters(result)[0]["eta"] == 40
    assert clusters(result)[0]["phi"] == 40
    energy = make_cases.wide_cluster_region()
    shared = {r.addr for r in result["records"]}
    owned = sum(energy[eta][phi] for eta in range(5, 16) for phi in range(5, 16)
                if model.address(eta, phi) not in shared)
    assert result["sweep7_sums"][0][0] == owned
    assert len(shared) == 4

    far = [r for r in result["records"] if r.addr == 10 * 32 + 16]
    assert len(far) == 1
    assert (far[0].a, far[0].b) == (1, 0)
    eta, phi = divmod(far[0].addr, SIZE)
    other_eta, other_phi = result["maxima"][far[0].b]
    assert max(abs(eta - other_eta), abs(phi - other_phi)) == 6
    assert far[0].wb > 0


def test_s4_record_overflow_group():
    energy = make_cases.s4_region()
    result = model.cluster_region(energy)
    fields = trailer(result)
    assert fields["records"] == 128
    assert fields["record_overflow"] == 1

    group = 27 * 4
    assert result["group_appends"][group] == 0
    assert result["group_updates"][group] == 8
    labels = [label_at(result, 27, phi) for phi in range(8)]
    assert len(set(labels)) == 8
    numbers = {position: index for index, position in enumerate(result["maxima"])}
    for phi in range(8):
        row = 26 if (phi + 1) % 2 == 0 else 28
        assert labels[phi] == numbers[(row, phi + 1)]

    # every such cell stays wholly with its own label
    words = clusters(result)
    for phi in range(9):
        row = 26 if phi % 2 == 0 else 28
        expected = energy[row][phi] + (300 if phi > 0 else 0)
        assert words[numbers[(row, phi)]]["energy"] == expected


# Four-lane review cases

def test_l1_maxima_either_side_of_a_group_edge():
    result = model.cluster_region(make_cases.group_edge_region())
    assert result["maxima"] == [(0, 31), (1, 0)]
    assert [(c["index"], c["energy"], c["address"]) for c in clusters(result)] == [
        (0, 300, 31), (1, 400, 32)]
    assert trailer(result)["unreached"] == 0


def test_l1_last_row_does_not_reach_first_row():
    result = model.cluster_region(make_cases.first_last_row_region())
    assert result["maxima"] == [(0, 25), (31, 25)]
    assert [c["energy"] for c in clusters(result)] == [300, 200]
    assert trailer(result)["unreached"] == 0


def test_l1_region_after_high_last_row():
    first = make_cases.last_row_region()
    second = make_cases.first_row_region()
    words, results = model.run_stream(model.region_beats(first) + model.region_beats(second))
    assert len(results[0]["maxima"]) == 16
    alone = model.cluster_region(second, region_number=1)
    assert results[1]["words"] == alone["words"]
    assert alone["maxima"] == [(0, phi) for phi in range(0, SIZE, 2)]
    assert len(alone["records"]) == 15
    assert trailer(alone)["unreached"] == 0


def test_l2_boundary_cell_beside_sweep7_group0():
    result = model.cluster_region(make_cases.sweep7_region(), (160, 80, 0))
    assert result["boundary"][0][5]
    assert label_at(result, 0, 5) == 1
    assert label_at(result, 0, 4) is None
    assert [c["energy"] for c in clusters(result)] == [300, 1410]
    assert trailer(result)["unreached"] == 0


def test_l2_growth_at_even_position_in_sweep2():
    # decided as sweep 1, (0,4) would wait a sweep and (0,8) would stay out
    result = model.cluster_region(make_cases.sweep2_region(), (160, 80, 0))
    assert [label_at(result, 0, phi) for phi in range(3, 10)] == [0] * 6 + [None]
    assert result["boundary"][0][8]
    assert [c["energy"] for c in clusters(result)] == [1500]
    assert trailer(result)["unreached"] == 0


def test_l2_boundary_rule_at_even_position_in_sweep6():
    # decided as sweep 5, (0,6) would be taken as a growth cell
    result = model.cluster_region(make_cases.sweep6_region(), (160, 80, 120))
    assert [label_at(result, 0, phi) for phi in range(6, 12)] == [None] + [0] * 5
    assert [c["energy"] for c in clusters(result)] == [1400]
    fields = trailer(result)
    assert (fields["unreached"], fields["unreached_energy"]) == (1, 100)

    result = model.cluster_region(make_cases.sweep6_region(), (160, 80, 0))
    assert [c["energy"] for c in clusters(result)] == [1500]


def test_l3_two_first_half_maxima_count_once():
    result = model.cluster_region(make_cases.first_half_maxima_region())
    assert result["maxima"] == [(0, 0), (0, 4)]
    assert trailer(result)["clusters"] == 2
    assert len(clusters(result)) == 2


def test_l5_four_maxima_in_each_of_32_groups():
    result = model.cluster_region(make_cases.maxima_rows_region())
    assert len(result["maxima"]) == 128
    assert not result["maxima_overflow"]
    counts = model.group_maxima(result)
    assert sorted(counts, reverse=True)[:33] == [4] * 32 + [0]
    phases = dict(model.cycle_budget(result))
    assert phases["sweep 1"] == 32 * 4 + 96 * 2 == 320


# Stream, framing and thresholds

def shower(seed):
    return make_cases.shower_region(random.Random(seed), 3)


def test_framing_early_tlast_zero_fills():
    energy = shower(1)
    words, results = model.run_stream(model.region_beats(energy, last_beat=37))
    filled = [row[:] for row in energy]
    for k in range(38, 128):
        for eta, phi in model.beat_cells(k):
            filled[eta][phi] = 0
    expected = model.cluster_region(filled, framing=True)
    assert words == expected["words"]
    assert trailer(results[0])["framing"] == 1


def test_framing_missing_tlast_discards_through_next_tlast():
    rng = random.Random(3)
    first, second = shower(4), shower(5)
    junk = [(model.BEAT, rng.getrandbits(128)) for _ in range(9)] + [(model.BEAT_LAST, 7)]
    entries = model.region_beats(first, tlast=False) + junk + model.region_beats(second)
    words, results = model.run_stream(entries)
    assert len(results) == 2
    assert results[0]["words"] == model.cluster_region(first, framing=True)["words"]
    assert results[1]["words"] == model.cluster_region(second, region_number=1)["words"]


def test_framing_late_tlast():
    first, second = shower(6), shower(7)
    entries = (model.region_beats(first, tlast=False) + [(model.BEAT_LAST, 12345)]
               + model.region_beats(second))
    words, results = model.run_stream(entries)
    assert [trailer(r)["framing"] for r in results] == [1, 0]
    assert results[1]["words"] == model.cluster_region(second, region_number=1)["words"]


def test_tlast_on_beat_zero():
    energy = blank()
    energy[0][3] = 900
    energy[5][5] = 900
    words, results = model.run_stream(model.region_beats(energy, last_beat=0))
    assert results[0]["maxima"] == [(0, 3)]
    assert trailer(results[0])["framing"] == 1


def test_region_number_wraps_and_restarts_after_core_reset():
    energy = blank()
    entries = model.region_beats(energy) * 130 + [(model.CORE_RESET, 0)]
    entries += model.region_beats(energy)
    words, results = model.run_stream(entries)
    numbers = [model.decode_trailer(data)["region"] for _, data in words]
    assert numbers[:3] == [0, 1, 2]
    assert numbers[127:131] == [127, 0, 1, 0]


def test_threshold_holding_register_rules():
    energy = shower(9)
    stim = make_cases.Stimulus()
    stim.region(energy)
    stim.thresholds(300, 120, 30)
    stim.region(energy)
    stim.ring_reset()
    stim.region(energy)
    stim.core_reset()
    stim.region(energy)
    stim.thresholds(250, 100, 20)
    stim.core_reset()
    stim.region(energy)
    stim.ring_reset()
    stim.core_reset()
    stim.region(energy)
    words, results = model.run_stream(stim.entries)
    used = [r["thresholds"] for r in results]
    assert used == [
        (160, 80, 0),
        (300, 120, 30),
        (300, 120, 30),   # ring reset keeps the core's thresholds
        (160, 80, 0),     # core reset copies the holding register, restored by the ring reset
        (250, 100, 20),   # core reset copies the last update
        (160, 80, 0),
    ]
    assert [r["region_number"] for r in results] == [0, 1, 2, 0, 0, 0]


def test_threshold_update_changes_result():
    energy = make_cases.threshold_region(random.Random(80))
    low = model.cluster_region(energy, (160, 80, 0))
    high = model.cluster_region(energy, (300, 120, 30))
    assert len(low["maxima"]) > len(high["maxima"])


def test_gap_entries_change_nothing():
    energy = shower(11)
    plain, _ = model.run_stream(model.region_beats(energy) * 2)
    spaced, _ = model.run_stream(model.region_beats(energy) + [(model.GAP, 5272)]
                                 + model.region_beats(energy))
    assert plain == spaced


# Cycle estimate

def test_budget_of_column_region():
    # 80 maxima, four in each of 20 groups
    result = model.cluster_region(make_cases.column_region())
    phases = dict(model.cycle_budget(result))
    assert phases["sweep 1"] == 20 * 4 + 108 * 2
    assert phases["sweeps 2 to 6"] == 5 * 256
    assert phases["sweep 7"] == 512
    assert phases["sharing"] == 3 * (2 * 128 + 41)
    assert phases["emit"] == 81
    assert phases["total"] == 296 + 1280 + 512 + 891 + 81 + 200 == 3260


def test_budget_of_blank_region_is_two_cycles_a_group():
    result = model.cluster_region(make_cases.blank())
    phases = dict(model.cycle_budget(result))
    assert phases["sweep 1"] == 256
    assert phases["sweep 7"] == 256
    assert phases["sharing"] == 3 * 41
    assert phases["total"] == 256 + 1280 + 256 + 123 + 1 + 200


def test_sweep7_group_takes_the_larger_of_two_cycles_and_its_entries():
    result = {"group_updates": [0, 1, 2, 3, 8] + [0] * 123,
              "group_appends": [1, 0, 2, 0, 5] + [0] * 123,
              "records": [], "maxima": []}
    phases = dict(model.cycle_budget(result))
    assert phases["sweep 7"] == 2 + 2 + 2 + 3 + 8 + 2 * 123


def test_sweep1_group_takes_one_cycle_a_maximum_beyond_two():
    result = {"group_updates": [0] * 128, "group_appends": [0] * 128, "records": [],
              "maxima": [(0, 0), (0, 2), (0, 4), (0, 6), (0, 9), (0, 11), (0, 13), (1, 0)]}
    phases = dict(model.cycle_budget(result))
    assert phases["sweep 1"] == 4 + 3 + 2 * 126


def test_worst_case_estimate_meets_the_interval():
    worst = 320 + 5 * 256 + 512 + 3 * (2 * 128 + 41) + 150 + 200
    assert worst == 3353
    assert worst <= make_cases.REGION_INTERVAL == 5400


def test_workload_regions_within_budget():
    words, results = model.run_stream(make_cases.workload_case().entries)
    assert len(results) == 10
    assert max(len(r["records"]) for r in results) == 128
    assert max(len(r["maxima"]) for r in results) == 128
    assert any(min(r["added_per_sweep"][:4]) > 0 for r in results)
    totals = [dict(model.cycle_budget(r))["total"] for r in results]
    assert max(totals) == 3260
    assert all(total <= 3353 <= make_cases.REGION_INTERVAL for total in totals)
    assert not any(r["record_overflow"] or r["maxima_overflow"] for r in results)


def test_budget_command_prints_every_region(capsys):
    path = os.path.join(make_cases.CASE_DIR, "workload.stim.hex")
    assert model.main(["--budget", path]) == 0
    lines = capsys.readouterr().out.splitlines()
    assert len(lines) == 10
    assert lines[0].endswith("total 3260")


def test_workload_regions_start_every_interval():
    entries = make_cases.workload_case().entries
    gaps = [value for kind, value in entries if kind == model.GAP]
    assert gaps == [5400 - 128] * 10


# Case files

def test_case_files_match_model():
    case_dir = make_cases.CASE_DIR
    for name in make_cases.CASES:
        stim = os.path.join(case_dir, f"{name}.stim.hex")
        expect = os.path.join(case_dir, f"{name}.expect.hex")
        for path in (stim, expect):
            with open(path) as handle:
                assert handle.readline() == make_cases.HEADER
        words, _ = model.run_stream(model.read_stim(stim))
        assert words == model.read_expect(expect)


def test_case_files_regenerate_identically(tmp_path):
    make_cases.main(["--output", str(tmp_path)])
    names = sorted(os.listdir(tmp_path))
    assert len(names) == 2 * len(make_cases.CASES)
    match, mismatch, errors = filecmp.cmpfiles(make_cases.CASE_DIR, tmp_path, names,
                                               shallow=False)
    assert mismatch == [] and errors == []
