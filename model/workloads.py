import random

from cle_model import BANKS, bank_of, encode_row, primary_row

VOXELS = 1024


def voxels_by_bank():
    banks = [[] for _ in range(BANKS)]
    for voxel in range(VOXELS):
        banks[bank_of(voxel)].append(voxel)
    return banks


def random_mask(rng):
    return rng.getrandbits(64) & rng.getrandbits(64) & rng.getrandbits(64)


# TABLES

def empty_table():
    return [[0] * 256 for _ in range(BANKS)]


def write_chain(table, params, rng, voxel, continuations, next_overflow, segment_count=None):
    bank = bank_of(voxel)
    rows = continuations + 1
    if segment_count is None:
        segment_count = 3 * continuations + rng.randint(0 if continuations == 0 else 1, 3)
        segment_count = min(segment_count, params.groups)
    groups = rng.sample(range(params.groups), segment_count)
    addresses = [primary_row(voxel)]
    for _ in range(continuations):
        addresses.append(128 + next_overflow[bank])
        next_overflow[bank] += 1
    for k, address in enumerate(addresses):
        segments = [(g, random_mask(rng)) for g in groups[3 * k:3 * k + 3]]
        link = addresses[k + 1] - 128 if k + 1 < rows else None
        table[bank][address] = encode_row(segments, link)


def hashed_table(params, seed):
    rng = random.Random(seed)
    table = empty_table()
    next_overflow = [0] * BANKS
    for voxel in range(VOXELS):
        write_chain(table, params, rng, voxel, 0, next_overflow)
    return table


def cluttered_table(params, seed):
    rng = random.Random(seed)
    order = list(range(VOXELS))
    rng.shuffle(order)
    continuations = [0] * VOXELS
    for voxel in order[:VOXELS // 4]:
        continuations[voxel] = 1
    for voxel in order[VOXELS // 4:VOXELS // 4 + VOXELS // 16]:
        continuations[voxel] = 2
    table = empty_table()
    next_overflow = [0] * BANKS
    for voxel in range(VOXELS):
        write_chain(table, params, rng, voxel, continuations[voxel], next_overflow)
    return table, continuations


# FRAMES

def hashed_frames(seed, count, min_beats, max_beats):
    rng = random.Random(seed)
    frames = []
    for _ in range(count):
        pools = voxels_by_bank()
        for pool in pools:
            rng.shuffle(pool)
        beats = []
        for _ in range(rng.randint(min_beats, max_beats)):
            banks = rng.sample(range(BANKS), 4)
            beats.append(tuple(pools[b].pop() for b in banks))
        frames.append(beats)
    return frames


def cluttered_frames(seed, count, min_beats, max_beats):
    rng = random.Random(seed)
    frames = []
    for _ in range(count):
        length = rng.randint(min_beats, max_beats)
        voxels = rng.sample(range(VOXELS), 4 * length)
        frames.append([tuple(voxels[4 * k:4 * k + 4]) for k in range(length)])
    return frames


def padded_frames(seed, count):
    rng = random.Random(seed)
    return [[(v, v, v, v)] for v in rng.sample(range(VOXELS), count)]


def loader_words(params, bank_rows, seed):
    rng = random.Random(seed)
    words = []
    for bank, row in bank_rows:
        groups = rng.sample(range(params.groups), 3)
        data = encode_row([(g, random_mask(rng)) for g in groups])
        for word in range(4):
            words.append(((bank << 10) | (row << 2) | word, (data >> (64 * word)) & ((1 << 64) - 1)))
    return words
