import random

import workloads
from cle_model import (Params, Slice, bank_of, check, check_results, encode_row,
                       first_beat_latency, primary_row, run_slice, voxels_per_cycle)

HASHED_FRAMES = 24
CLUTTERED_FRAMES = 24
SHORT_FRAMES = 16


def hashed_run(params, frames, idle=None, result_ready=None):
    sim = Slice(params.edges, workloads.hashed_table(params, seed=1))
    run = run_slice(sim, frames, idle=idle, result_ready=result_ready)
    check_results(sim, frames, run)
    return sim, run


def cluttered_run(params, frames, loads=()):
    table, _ = workloads.cluttered_table(params, seed=3)
    sim = Slice(params.edges, table)
    run = run_slice(sim, frames, loads=loads)
    check_results(sim, frames, run)
    return sim, run


def minimum_frame_length(params):
    for length in range(1, params.beats + 10):
        frames = workloads.hashed_frames(seed=5, count=SHORT_FRAMES, min_beats=length,
                                         max_beats=length)
        _, run = hashed_run(params, frames)
        if voxels_per_cycle(frames, run) == 4.0:
            return length
    return None


def chain_then_short(params):
    rng = random.Random(7)
    table = workloads.empty_table()
    next_overflow = [0] * 8
    long_voxel = 0o123
    for voxel in range(1024):
        continuations = params.chain_rows - 1 if voxel == long_voxel else 0
        workloads.write_chain(table, params, rng, voxel, continuations, next_overflow)
    sim = Slice(params.edges, table)
    others = [v for v in range(1024) if bank_of(v) != bank_of(long_voxel)]
    frames = [[(others[0], others[1], others[2], long_voxel)],
              [(others[3], others[3], others[3], others[3])]]
    run = run_slice(sim, frames)
    check_results(sim, frames, run)
    return run


def table_error_run(params):
    rng = random.Random(9)
    table = workloads.hashed_table(params, seed=1)
    next_overflow = [0] * 8
    long_voxel = 0o017
    workloads.write_chain(table, params, rng, long_voxel, params.chain_rows, next_overflow,
                          segment_count=params.groups)
    bad_voxel = 0o210
    table[bank_of(bad_voxel)][primary_row(bad_voxel)] = encode_row(
        [(params.groups, 1), (31, 2), (0, 4)])
    sim = Slice(params.edges, table)
    frames = [[(long_voxel, bad_voxel, 0o001, 0o002)], [(0o003, 0o004, 0o005, 0o006)]]
    run = run_slice(sim, frames)
    check_results(sim, frames, run)
    return sim.counters["table_errors"], len(run["results"])


def loader_rows():
    return [(bank, 200 + k) for k in range(8) for bank in range(8)]


def figures(edges):
    params = Params(edges)
    result = {}

    frames = workloads.hashed_frames(seed=2, count=HASHED_FRAMES, min_beats=16, max_beats=64)
    _, run = hashed_run(params, frames)
    result["hashed_voxels_per_cycle"] = voxels_per_cycle(frames, run)
    result["hashed_first_beat_latency"] = first_beat_latency(run)

    rng = random.Random(12)
    pattern = [rng.random() < 0.5 for _ in range(1 << 14)]
    _, run = hashed_run(params, frames, result_ready=lambda cycle: pattern[cycle % len(pattern)])
    result["backpressure_voxels_per_cycle"] = voxels_per_cycle(frames, run)

    frames = workloads.cluttered_frames(seed=4, count=CLUTTERED_FRAMES, min_beats=32, max_beats=64)
    sim, run = cluttered_run(params, frames)
    result["cluttered_voxels_per_cycle"] = voxels_per_cycle(frames, run)
    result["continuation_latency"] = max(latency for latency, _ in sim.cont_latency)
    result["continuations"] = len(sim.cont_latency)

    words = workloads.loader_words(params, loader_rows(), seed=6)
    sim, run = cluttered_run(params, frames, loads=words)
    result["cluttered_with_loader"] = voxels_per_cycle(frames, run)
    result["continuation_latency_loader"] = max(latency for latency, _ in sim.cont_latency)

    frames = workloads.hashed_frames(seed=8, count=32, min_beats=1, max_beats=1)
    _, run = hashed_run(params, frames)
    result["back_to_back_latency"] = first_beat_latency(run)
    _, run = hashed_run(params, frames, idle=lambda index, beat: 12)
    result["isolated_latency"] = first_beat_latency(run)

    frames = workloads.hashed_frames(seed=10, count=16, min_beats=2, max_beats=2)
    _, run = hashed_run(params, frames, idle=lambda index, beat: 4 + index % 5 if beat else 0)
    result["end_after_gap_latency"] = first_beat_latency(run)

    frames = workloads.padded_frames(seed=11, count=32)
    _, run = hashed_run(params, frames)
    result["padded_latency"] = first_beat_latency(run)

    frames = workloads.hashed_frames(seed=5, count=SHORT_FRAMES, min_beats=4, max_beats=4)
    _, run = hashed_run(params, frames)
    result["short_voxels_per_cycle"] = voxels_per_cycle(frames, run)
    frames = workloads.hashed_frames(seed=5, count=48, min_beats=4, max_beats=4)
    _, run = hashed_run(params, frames)
    cycles = run["first_accept"][40] - run["first_accept"][8]
    result["short_steady_state"] = 32 * 16 / cycles

    result["minimum_frame_length"] = minimum_frame_length(params)

    run = chain_then_short(params)
    result["chain_order_latency"] = run["first_beat"][1] - run["last_accept"][1]

    result["table_errors"], _ = table_error_run(params)
    return params, result


ROWS = [
    ("hashed_voxels_per_cycle", "hashed frames of 16 to 64 beats, voxels per cycle", ">= 4.0"),
    ("backpressure_voxels_per_cycle", "hashed frames, result_ready high half the time", ""),
    ("cluttered_voxels_per_cycle", "cluttered frames of 32 to 64 beats, voxels per cycle", ">= 3.0"),
    ("cluttered_with_loader", "cluttered frames with the loader streaming 64 rows", ""),
    ("continuation_latency", "continuation after its parent, cycles (cluttered)", "<= 6"),
    ("continuation_latency_loader", "continuation after its parent, cycles (with loader)", "<= 6"),
    ("hashed_first_beat_latency", "first beat after last voxel, hashed frames", "<= 10"),
    ("isolated_latency", "first beat, isolated one-beat frames (R1)", "<= 10"),
    ("end_after_gap_latency", "first beat, end beat after 4 to 8 idle cycles (R1)", "<= 10"),
    ("back_to_back_latency", "first beat, back-to-back one-beat frames (R4)", "<= 10"),
    ("padded_latency", "first beat, back-to-back padded one-voxel frames (R11)", "<= 10"),
    ("chain_order_latency", "first beat of a short frame behind a full chain (R3)", ""),
    ("short_voxels_per_cycle", "16 hashed frames of 4 beats, voxels per cycle (R6)", ""),
    ("short_steady_state", "4-beat frames in steady state (frames 8 to 39 of 48)", ""),
    ("minimum_frame_length", "shortest hashed frame at 4.0 voxels per cycle, beats", "B+6"),
    ("table_errors", "TABLE_ERRORS after the table-error frames", ""),
]

LIMITS = {
    "hashed_voxels_per_cycle": lambda v, p: v >= 4.0,
    "cluttered_voxels_per_cycle": lambda v, p: v >= 3.0,
    "continuation_latency": lambda v, p: v <= 6,
    "continuation_latency_loader": lambda v, p: v <= 6,
    "hashed_first_beat_latency": lambda v, p: v <= 10,
    "isolated_latency": lambda v, p: v <= 10,
    "end_after_gap_latency": lambda v, p: v <= 10,
    "back_to_back_latency": lambda v, p: v <= 10,
    "padded_latency": lambda v, p: v <= 10,
    "minimum_frame_length": lambda v, p: v == p.beats + 6,
}


def formatted(value):
    if isinstance(value, float):
        return f"{value:.3f}"
    return str(value)


def print_report(edge_list):
    columns = [figures(edges) for edges in edge_list]
    misses = []
    header = f"{'figure':<56}{'limit':>8}" + "".join(f"{'EDGES=' + str(e):>12}" for e in edge_list)
    print(header)
    print(f"{'B (beats), CHAIN_ROWS':<56}{'':>8}"
          + "".join(f"{str(p.beats) + ', ' + str(p.chain_rows):>12}" for p, _ in columns))
    for key, text, limit in ROWS:
        cells = ""
        for params, result in columns:
            value = result[key]
            mark = ""
            if key in LIMITS and not LIMITS[key](value, params):
                mark = " MISS"
                misses.append(f"{key} at EDGES={params.edges}")
            cells += f"{formatted(value) + mark:>12}"
        print(f"{text:<56}{limit:>8}{cells}")
    print("results of every frame equal the table's OR, frames left in order")
    print("MISSES: " + ", ".join(misses) if misses else "all targets met")
    check(not misses, "targets missed")


def dump(workload, edges):
    params = Params(edges)
    if workload == "hashed":
        frames = workloads.hashed_frames(seed=2, count=HASHED_FRAMES, min_beats=16, max_beats=64)
        sim, run = hashed_run(params, frames)
    else:
        frames = workloads.cluttered_frames(seed=4, count=CLUTTERED_FRAMES, min_beats=32,
                                            max_beats=64)
        sim, run = cluttered_run(params, frames)
    print(f"# {workload} workload at EDGES={edges}, core reset in cycles 0 and 1")
    for cycle, bank, addr, frame, depth in sim.grant_log:
        print(f"grant {cycle} bank {bank} addr {addr:02x} frame {frame} depth {depth}")
    for index in sorted(run["results"]):
        print(f"frame {index} last beat accepted {run['last_accept'][index]}")
        for cycle, beat, data in run["results"][index]:
            print(f"beat {cycle} frame {index} beat {beat} data {data:064x}")
