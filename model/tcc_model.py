#!/usr/bin/env python3
"""Bit-exact reference model of the TCC clusterer, from the specification.
Turns the cell stream and ring events into the engine's cluster and trailer words."""

import argparse
import math
import sys
from collections import namedtuple
from dataclasses import dataclass, field

SIZE = 32
GROUP_CELLS = 8
LANES = 4
GROUP_CYCLES = GROUP_CELLS // LANES
GROUPS = SIZE * SIZE // GROUP_CELLS
BEATS = 128
MAX_LABELS = 128
MAX_RECORDS = 128
RESET_THRESHOLDS = (160, 80, 0)

EXP_TABLE = (
    1024, 797, 621, 484, 377, 293, 228, 178,
    139, 108, 84, 65, 51, 40, 31, 24,
    19, 15, 11, 9, 7, 5, 4, 3,
    3, 2, 2, 1, 1, 1, 1, 0,
) + (0,) * 32

# NW, N, NE, W, E, SW, S, SE
NEIGHBOURS = ((-1, -1), (-1, 0), (-1, 1), (0, -1), (0, 1), (1, -1), (1, 0), (1, 1))

# accumulator and update entry widths
S_BITS = 24
MOMENT_BITS = 27
UPDATE_ENERGY_BITS = 20
UPDATE_MPHI_BITS = 22

# sharing iteration cost beyond two cycles a record, and fixed allowance
SHARE_DRAIN = 40
PHASE_ALLOWANCE = 200

# stimulus entry kinds
BEAT = 0
BEAT_LAST = 1
THRESHOLDS = 2
CORE_RESET = 3
RING_RESET = 4
GAP = 5

Update = namedtuple("Update", "label addr energy mphi")


@dataclass
class Record:
    addr: int
    a: int
    b: int
    wa: int
    wb: int
    e: int

    def word(self):
        return (self.addr | self.a << 10 | self.b << 17 | self.wa << 24
                | self.wb << 36 | self.e << 48)


@dataclass
class Sums:
    em: int
    pm: int
    s: int = 0
    meta: int = 0
    mphi: int = 0
    low: list = field(default_factory=lambda: [0, 0, 0])
    high: list = field(default_factory=lambda: [0, 0, 0])


def exp_ratio(k):
    return EXP_TABLE[k] if k < len(EXP_TABLE) else 0


def address(eta, phi):
    return eta * SIZE + phi


def inside(eta, phi):
    return 0 <= eta < SIZE and 0 <= phi < SIZE


def neighbours(eta, phi):
    for d_eta, d_phi in NEIGHBOURS:
        n_eta, n_phi = eta + d_eta, phi + d_phi
        if inside(n_eta, n_phi):
            yield n_eta, n_phi


def best_neighbour(energy, labels, eta, phi, exclude=None):
    """Label of the highest-energy labelled neighbour, first in order on ties."""
    best_label, best_energy = None, -1
    for n_eta, n_phi in neighbours(eta, phi):
        label = labels[n_eta][n_phi]
        if label is None or label == exclude:
            continue
        if energy[n_eta][n_phi] > best_energy:
            best_label, best_energy = label, energy[n_eta][n_phi]
    return best_label


# Sweep 1

def is_local_maximum(energy, eta, phi):
    centre = energy[eta][phi]
    for index, (d_eta, d_phi) in enumerate(NEIGHBOURS):
        n_eta, n_phi = eta + d_eta, phi + d_phi
        other = energy[n_eta][n_phi] if inside(n_eta, n_phi) else 0
        if index < 4 and not centre > other:
            return False
        if index >= 4 and not centre >= other:
            return False
    return True


def find_maxima(energy, ts):
    seed = [[energy[eta][phi] > ts for phi in range(SIZE)] for eta in range(SIZE)]
    labels = [[None] * SIZE for _ in range(SIZE)]
    maxima = []
    overflow = False
    for eta in range(SIZE):
        for phi in range(SIZE):
            if not seed[eta][phi] or not is_local_maximum(energy, eta, phi):
                continue
            if len(maxima) < MAX_LABELS:
                labels[eta][phi] = len(maxima)
                maxima.append((eta, phi))
            else:
                overflow = True
    return seed, labels, maxima, overflow


# Sweeps 2 to 6

def label_sweep(energy, labels, eligible):
    """One Jacobi step: every decision reads the labels from the start of the sweep."""
    new_labels = [row[:] for row in labels]
    added = []
    for eta in range(SIZE):
        for phi in range(SIZE):
            if labels[eta][phi] is not None or not eligible(eta, phi):
                continue
            label = best_neighbour(energy, labels, eta, phi)
            if label is not None:
                new_labels[eta][phi] = label
                added.append((eta, phi))
    return new_labels, added


# Accumulator

def check_width(value, bits, signed, what):
    if signed:
        limit = 1 << (bits - 1)
        assert -limit <= value < limit, f"{what} {value} exceeds {bits} bits signed"
    else:
        assert 0 <= value < (1 << bits), f"{what} {value} exceeds {bits} bits"


def apply_update(sums, update):
    check_width(update.energy, UPDATE_ENERGY_BITS, True, "update energy")
    check_width(update.mphi, UPDATE_MPHI_BITS, False, "update mphi")
    ref_eta, ref_phi = divmod(update.addr, SIZE)
    sums.s += update.energy
    sums.meta += update.energy * (ref_eta - sums.em)
    sums.mphi += update.mphi + update.energy * (ref_phi - sums.pm)
    check_width(sums.s, S_BITS, False, f"S of label {update.label}")
    check_width(sums.meta, MOMENT_BITS, True, f"Meta of label {update.label}")
    check_width(sums.mphi, MOMENT_BITS, True, f"Mphi of label {update.label}")
    for index, value in enumerate((sums.s, sums.meta, sums.mphi)):
        sums.low[index] = min(sums.low[index], value)
        sums.high[index] = max(sums.high[index], value)


def round_quarter(moment, s):
    magnitude = (8 * abs(moment) + s) // (2 * s)
    return -magnitude if moment < 0 else magnitude


def centroid(sums):
    if sums.s == 0:
        return 4 * sums.em, 4 * sums.pm
    eta = 4 * sums.em + round_quarter(sums.meta, sums.s)
    phi = 4 * sums.pm + round_quarter(sums.mphi, sums.s)
    return min(127, max(0, eta)), min(127, max(0, phi))


def table_entry(sums):
    eta, phi = centroid(sums)
    return min(sums.s, 65535), eta, phi


# Sweep 7

def group_updates(contributions):
    """Merge one group's contributions by label, referenced at the leftmost cell."""
    by_label = {}
    for eta, phi, label, e in contributions:
        by_label.setdefault(label, []).append((eta, phi, e))
    updates = []
    for label, cells in by_label.items():
        ref_eta, ref_phi, _ = min(cells, key=lambda cell: cell[1])
        energy = sum(e for _, _, e in cells)
        mphi = sum(e * (phi - ref_phi) for _, phi, e in cells)
        updates.append(Update(label, address(ref_eta, ref_phi), energy, mphi))
    updates.sort(key=lambda update: update.addr)
    return updates


def settled_pass(energy, labels, is_max, seed, tg):
    records = []
    record_overflow = False
    shared_cells = 0
    unreached = 0
    unreached_energy = 0
    group_updates_list = []
    group_appends = [0] * GROUPS
    for group in range(GROUPS):
        eta = group // 4
        contributions = []
        for lane in range(GROUP_CELLS):
            phi = (group % 4) * GROUP_CELLS + lane
            label = labels[eta][phi]
            e = energy[eta][phi]
            if label is None:
                if seed[eta][phi] or e > tg:
                    unreached += 1
                    unreached_energy += e
                continue
            if not is_max[eta][phi]:
                other = best_neighbour(energy, labels, eta, phi, exclude=label)
                if other is not None:
                    shared_cells += 1
                    if len(records) < MAX_RECORDS:
                        records.append(Record(address(eta, phi), label, other, 0, 0, e))
                        group_appends[group] += 1
                        continue
                    record_overflow = True
            contributions.append((eta, phi, label, e))
        group_updates_list.append(group_updates(contributions))
    return {
        "records": records,
        "record_overflow": record_overflow,
        "shared_cells": shared_cells,
        "unreached": unreached,
        "unreached_energy": unreached_energy,
        "group_updates": group_updates_list,
        "group_appends": group_appends,
    }


# Sharing iterations

def weights(e_near, e_far, x):
    """Weights of the nearer and the farther cluster, 0.12 rounded half up."""
    r = exp_ratio(x)
    den = e_near * 1024 + r * e_far
    assert den != 0, "zero sharing denominator"
    w_near = min(4095, (e_near * (1 << 23) + den) // (2 * den))
    w_far = min(4095, 4096 - w_near)
    return w_near, w_far


def share_record(record, snapshot):
    """New weights (wA, wB) of one record, from the snapshot."""
    cell_eta, cell_phi = divmod(record.addr, SIZE)
    p_eta, p_phi = 4 * cell_eta, 4 * cell_phi
    e_a, eta_a, phi_a = snapshot[record.a]
    e_b, eta_b, phi_b = snapshot[record.b]
    d_a = math.isqrt((p_eta - eta_a) ** 2 + (p_phi - phi_a) ** 2)
    d_b = math.isqrt((p_eta - eta_b) ** 2 + (p_phi - phi_b) ** 2)
    if d_a <= d_b:
        e_near, e_far = e_a, e_b
    else:
        e_near, e_far = e_b, e_a
    w_near, w_far = weights(e_near, e_far, abs(d_a - d_b))
    if d_a <= d_b:
        return w_near, w_far
    return w_far, w_near


def share(e, weight):
    return e * weight // 4096


def sharing_iteration(records, snapshot, sums):
    for record in records:
        w_a, w_b = share_record(record, snapshot)
        delta_a = share(record.e, w_a) - share(record.e, record.wa)
        delta_b = share(record.e, w_b) - share(record.e, record.wb)
        apply_update(sums[record.a], Update(record.a, record.addr, delta_a, 0))
        apply_update(sums[record.b], Update(record.b, record.addr, delta_b, 0))
        record.wa, record.wb = w_a, w_b


# Words

def cluster_word(index, sums):
    e, eta, phi = table_entry(sums)
    return (e | eta << 16 | phi << 23 | index << 30
            | address(sums.em, sums.pm) << 37)


def trailer_word(clusters, records, maxima_overflow, record_overflow, framing,
                 unreached, unreached_energy, region_number):
    check_width(unreached, 11, False, "unreached count")
    check_width(unreached_energy, 26, False, "unreached energy")
    return (clusters | records << 8 | int(maxima_overflow) << 16
            | int(record_overflow) << 17 | int(framing) << 18
            | unreached << 20 | unreached_energy << 31
            | (region_number % 128) << 57)


def decode_cluster(word):
    return {
        "energy": word & 0xFFFF,
        "eta": word >> 16 & 0x7F,
        "phi": word >> 23 & 0x7F,
        "index": word >> 30 & 0x7F,
        "address": word >> 37 & 0x3FF,
    }


def decode_trailer(word):
    return {
        "clusters": word & 0xFF,
        "records": word >> 8 & 0xFF,
        "maxima_overflow": word >> 16 & 1,
        "record_overflow": word >> 17 & 1,
        "framing": word >> 18 & 1,
        "unreached": word >> 20 & 0x7FF,
        "unreached_energy": word >> 31 & 0x3FFFFFF,
        "region": word >> 57 & 0x7F,
    }


# One region

def cluster_region(energy, thresholds=RESET_THRESHOLDS, framing=False, region_number=0):
    """Process one 32x32 region. Returns a dict with the words (clus_last, data)
    and the intermediate state that the tests and the cycle estimate use."""
    ts, tg, tb = thresholds
    for row in energy:
        for e in row:
            check_width(e, 16, False, "cell energy")

    seed, labels, maxima, maxima_overflow = find_maxima(energy, ts)
    is_max = [[labels[eta][phi] is not None for phi in range(SIZE)] for eta in range(SIZE)]
    sums = [Sums(eta, phi) for eta, phi in maxima]

    added_per_sweep = []
    for _ in range(2, 6):
        labels, added = label_sweep(
            energy, labels,
            lambda eta, phi: seed[eta][phi] or energy[eta][phi] > tg)
        added_per_sweep.append(len(added))
    labels, boundary = label_sweep(energy, labels, lambda eta, phi: energy[eta][phi] > tb)
    added_per_sweep.append(len(boundary))

    settled = settled_pass(energy, labels, is_max, seed, tg)
    for updates in settled["group_updates"]:
        for update in updates:
            apply_update(sums[update.label], update)

    records = settled["records"]
    snapshot = [table_entry(item) for item in sums]
    sweep7_sums = [(item.s, item.meta, item.mphi) for item in sums]
    for _ in range(3):
        sharing_iteration(records, snapshot, sums)
        snapshot = [table_entry(item) for item in sums]

    words = [(0, cluster_word(index, item)) for index, item in enumerate(sums)]
    words.append((1, trailer_word(
        len(maxima), len(records), maxima_overflow, settled["record_overflow"],
        framing, settled["unreached"], settled["unreached_energy"], region_number)))

    boundary_flags = [[False] * SIZE for _ in range(SIZE)]
    for eta, phi in boundary:
        boundary_flags[eta][phi] = True
    return {
        "words": words,
        "thresholds": thresholds,
        "maxima": maxima,
        "maxima_overflow": maxima_overflow,
        "labels": labels,
        "boundary": boundary_flags,
        "records": records,
        "record_overflow": settled["record_overflow"],
        "shared_cells": settled["shared_cells"],
        "unreached": settled["unreached"],
        "unreached_energy": settled["unreached_energy"],
        "sums": sums,
        "sweep7_sums": sweep7_sums,
        "added_per_sweep": added_per_sweep,
        "group_updates": [len(updates) for updates in settled["group_updates"]],
        "group_appends": settled["group_appends"],
    }


# Cycle estimate

def group_maxima(result):
    counts = [0] * GROUPS
    for eta, phi in result["maxima"]:
        counts[address(eta, phi) // GROUP_CELLS] += 1
    return counts


def cycle_budget(result):
    # A group of sweep 1 or 7 takes two cycles, or one for each of its
    # clearing updates, updates or appends beyond two.
    sweep1 = sum(max(GROUP_CYCLES, count) for count in group_maxima(result))
    sweep7 = sum(max(GROUP_CYCLES, updates, appends) for updates, appends
                 in zip(result["group_updates"], result["group_appends"]))
    iteration = 2 * len(result["records"]) + SHARE_DRAIN + 1
    phases = [
        ("sweep 1", sweep1),
        ("sweeps 2 to 6", 5 * GROUPS * GROUP_CYCLES),
        ("sweep 7", sweep7),
        ("sharing", 3 * iteration),
        ("emit", len(result["maxima"]) + 1),
        ("phase changes", PHASE_ALLOWANCE),
    ]
    phases.append(("total", sum(cycles for _, cycles in phases)))
    return phases


# Cell stream and events

def beat_cells(k):
    eta = k // 4
    return [(eta, 8 * (k % 4) + j) for j in range(GROUP_CELLS)]


def region_beats(energy, last_beat=BEATS - 1, tlast=True):
    """Beats 0 to last_beat of a region, with tlast on the final one if asked."""
    beats = []
    for k in range(last_beat + 1):
        data = 0
        for j, (eta, phi) in enumerate(beat_cells(k)):
            data |= energy[eta][phi] << (16 * j)
        kind = BEAT_LAST if (tlast and k == last_beat) else BEAT
        beats.append((kind, data))
    return beats


def pack_thresholds(ts, tg, tb):
    return ts | tg << 16 | tb << 32


def unpack_thresholds(value):
    return value & 0xFFFF, value >> 16 & 0xFFFF, value >> 32 & 0xFFFF


def run_stream(entries):
    """Run stimulus entries (kind, value) through the engine model.
    Returns the expected words and the per-region results in output order."""
    hold = RESET_THRESHOLDS
    pending = RESET_THRESHOLDS
    region_number = 0
    discarding = False
    cells = None
    beat_index = 0
    words = []
    results = []

    def finish(framing):
        nonlocal region_number, cells, beat_index
        result = cluster_region(cells, pending, framing, region_number)
        result["region_number"] = region_number
        words.extend(result["words"])
        results.append(result)
        region_number = (region_number + 1) % 128
        cells = None
        beat_index = 0

    for kind, value in entries:
        if kind in (BEAT, BEAT_LAST):
            last = kind == BEAT_LAST
            if discarding:
                discarding = not last
                continue
            if cells is None:
                cells = [[0] * SIZE for _ in range(SIZE)]
            for j, (eta, phi) in enumerate(beat_cells(beat_index)):
                cells[eta][phi] = value >> (16 * j) & 0xFFFF
            if last:
                finish(beat_index != BEATS - 1)
            elif beat_index == BEATS - 1:
                finish(True)
                discarding = True
            else:
                beat_index += 1
        elif kind == THRESHOLDS:
            assert cells is None, "threshold update inside a region"
            hold = unpack_thresholds(value)
            pending = hold
        elif kind == CORE_RESET:
            region_number = 0
            discarding = False
            cells = None
            beat_index = 0
            pending = hold
        elif kind == RING_RESET:
            hold = RESET_THRESHOLDS
        elif kind == GAP:
            pass
        else:
            raise ValueError(f"unknown stimulus kind {kind}")
    return words, results


# Case files

def read_hex_lines(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                values.append(int(line, 16))
    count, values = values[0], values[1:]
    assert count == len(values), f"{path}: count {count} but {len(values)} lines"
    return values


def read_stim(path):
    return [(value >> 128, value & ((1 << 128) - 1)) for value in read_hex_lines(path)]


def read_expect(path):
    return [(value >> 64, value & ((1 << 64) - 1)) for value in read_hex_lines(path)]


def main(argv=None):
    parser = argparse.ArgumentParser(description="TCC reference model")
    parser.add_argument("stim", help="stimulus file (NAME.stim.hex)")
    parser.add_argument("--budget", action="store_true",
                        help="print the cycle estimate of every region")
    args = parser.parse_args(argv)

    words, results = run_stream(read_stim(args.stim))
    if args.budget:
        for number, result in enumerate(results):
            phases = cycle_budget(result)
            text = ", ".join(f"{name} {cycles}" for name, cycles in phases)
            print(f"region {number}: maxima {len(result['maxima'])}, "
                  f"records {len(result['records'])}: {text}")
        return 0
    for last, data in words:
        print(f"{last:x}{data:016x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
