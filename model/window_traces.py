import os
import random

import workloads
from cle_model import FREE, Params, Slice, bank_of, check

COLUMNS = ("rst_n offer_pending offer_bank offer_row offer_frame bank_blocked link_valid link_row "
           "link_frame link_depth frame_open frame_entered bank_busy take_count grant_valid "
           "grant_addr grant_frame grant_depth frame_complete entry_count frame_pending")


def pack(values, width):
    word = 0
    for index, value in enumerate(values):
        word |= (value & ((1 << width) - 1)) << (width * index)
    return word


def line(record):
    offers = record["offers"]
    links = record["links"]
    grants = record["grants"]
    fields = [
        (record["rst_n"], 1),
        (pack([o[0] for o in offers], 1), 8),
        (pack([o[1] for o in offers], 3), 24),
        (pack([o[2] for o in offers], 7), 56),
        (pack([o[3] for o in offers], 1), 8),
        (pack(record["bank_blocked"], 1), 8),
        (pack([l["valid"] for l in links], 1), 8),
        (pack([l["row"] for l in links], 7), 56),
        (pack([l["frame"] for l in links], 1), 8),
        (pack([l["depth"] for l in links], 3), 24),
        (pack(record["frame_open"], 1), 2),
        (pack(record["frame_entered"], 1), 2),
        (pack(record["bank_busy"], 1), 2),
        (record["take_count"], 4),
        (pack([int(g is not None) for g in grants], 1), 8),
        (pack([g["addr"] if g else 0 for g in grants], 8), 64),
        (pack([g["frame"] if g else 0 for g in grants], 1), 8),
        (pack([g["depth"] if g else 0 for g in grants], 3), 24),
        (pack(record["frame_complete"], 1), 2),
        (record["entry_count"], 4),
        (pack(record["frame_pending"], 1), 2),
    ]
    return " ".join(f"{value:0{(width + 3) // 4}x}" for value, width in fields)


def idle(sim):
    return (not sim.ingest.skid and not sim.window.entries
            and all(c is None for c in sim.window.cont)
            and sim.readout.state == [FREE, FREE] and not sim.readout.valid
            and sim.load.write is None)


def trace_run(sim, frames, loads=(), reset_at=None, reset_length=3, tail=8):
    sim.window_trace = []
    for _ in range(2):
        sim.step(core_rst_n=0)
    beats = [(voxels, int(k == len(frame) - 1)) for frame in frames for k, voxels in enumerate(frame)]
    position = 0
    load_index = 0
    start = sim.cycle
    quiet = 0
    while quiet < tail:
        check(sim.cycle - start < 5000, "trace run did not finish")
        relative = sim.cycle - start
        in_reset = reset_at is not None and reset_at <= relative < reset_at + reset_length
        if in_reset:
            while 0 < position < len(beats) and not beats[position - 1][1]:
                position += 1
        valid = int(position < len(beats) and not in_reset)
        voxels, end = beats[position] if valid else ((0, 0, 0, 0), 0)
        load = loads[load_index] if load_index < len(loads) else None
        out = sim.step(ingest_valid=valid, ingest_voxel=voxels, ingest_frame_end=end,
                       load_valid=int(load is not None), load_addr=load[0] if load else 0,
                       load_data=load[1] if load else 0, core_rst_n=int(not in_reset))
        if out["ingest_accepted"] is not None and not in_reset:
            position += 1
        pending_load = load_index < len(loads)
        if pending_load and (load is None or out["load_accepted"]) and not in_reset:
            load_index += 1
        done = position == len(beats) and load_index == len(loads) and idle(sim)
        quiet = quiet + 1 if done else 0
    return sim.window_trace


def features(trace):
    two_frames = 0
    depth = 0
    block_beside_link = 0
    for k, record in enumerate(trace):
        frames = {g["frame"] for g in record["grants"] if g}
        two_frames += len(frames) == 2
        depth = max([depth] + [g["depth"] for g in record["grants"] if g])
        for bank in range(8):
            if record["bank_blocked"][bank] and (
                    record["links"][bank]["valid"]
                    or (k >= 2 and trace[k - 2]["links"][bank]["valid"])):
                block_beside_link += 1
    return {"cycles": len(trace), "two_frame_cycles": two_frames, "deepest": depth,
            "blocks_beside_links": block_beside_link}


# SCENARIOS

def hashed(params):
    sim = Slice(params.edges, workloads.hashed_table(params, seed=1))
    frames = workloads.hashed_frames(seed=21, count=4, min_beats=10, max_beats=20)
    return sim, trace_run(sim, frames)


def cluttered(params):
    table, _ = workloads.cluttered_table(params, seed=3)
    sim = Slice(params.edges, table)
    frames = workloads.cluttered_frames(seed=22, count=5, min_beats=12, max_beats=24)
    return sim, trace_run(sim, frames, reset_at=60)


def chain_boundary(params):
    rng = random.Random(23)
    table = workloads.empty_table()
    next_overflow = [0] * 8
    long_voxel = 0o123
    short_chains = [v for v in range(1024) if bank_of(v) == 1][:6]
    for voxel in range(1024):
        continuations = 0
        if voxel == long_voxel:
            continuations = params.chain_rows - 1
        elif voxel in short_chains:
            continuations = 1
        workloads.write_chain(table, params, rng, voxel, continuations, next_overflow)
    sim = Slice(params.edges, table)
    others = [v for v in range(1024) if bank_of(v) not in (1, bank_of(long_voxel))]
    frames = [
        [(others[0], others[1], others[2], others[3]), (others[4], others[5], others[6], long_voxel)],
        [(short_chains[0], short_chains[1], others[7], others[8]),
         (short_chains[2], short_chains[3], others[9], others[10]), (others[11],) * 4],
        [(others[12], others[13], short_chains[4], others[14])],
        [(short_chains[5], others[15], others[16], others[17])],
    ]
    return sim, trace_run(sim, frames)


def loader_links(params):
    rng = random.Random(24)
    table = workloads.empty_table()
    next_overflow = [0] * 8
    chained = [v for v in range(1024) if bank_of(v) in (3, 5)]
    rng.shuffle(chained)
    chained = set(chained[:96])
    for voxel in range(1024):
        workloads.write_chain(table, params, rng, voxel, 1 if voxel in chained else 0, next_overflow)
    sim = Slice(params.edges, table)
    chain_voxels = sorted(chained)
    rng.shuffle(chain_voxels)
    plain = [v for v in range(1024) if v not in chained]
    rng.shuffle(plain)
    frames = []
    for length in (12, 10, 14):
        frame = []
        for _ in range(length):
            frame.append((chain_voxels.pop(), chain_voxels.pop(), plain.pop(), plain.pop()))
        frames.append(frame)
    rows = [(bank, 240 + k) for k in range(6) for bank in (3, 5, 3, 1)]
    words = workloads.loader_words(params, rows, seed=25)
    loads = []
    for k in range(0, len(words), 4):
        loads += [None] * rng.randint(0, 3) + words[k:k + 4]
    return sim, trace_run(sim, frames, loads=loads)


def two_frames(params):
    sim = Slice(params.edges, workloads.cluttered_table(params, seed=3)[0])
    by_bank = workloads.voxels_by_bank()
    frames = [
        [tuple(by_bank[0][0:4])],
        [(by_bank[1][0], by_bank[2][0], by_bank[3][0], by_bank[4][0])],
        [tuple(by_bank[5][0:4]), (by_bank[6][0], by_bank[6][1], by_bank[7][0], by_bank[0][4])],
        [(by_bank[5][4], by_bank[6][2], by_bank[7][1], by_bank[1][1])],
        [tuple(by_bank[2][1:5])],
        [(by_bank[3][1], by_bank[4][1], by_bank[2][5], by_bank[5][5])],
    ]
    return sim, trace_run(sim, frames)


SCENARIOS = [
    ("hashed", hashed, "hashed frames of 10 to 20 beats",
     lambda f, sim, p: f["deepest"] == 0),
    ("cluttered", cluttered, "cluttered frames with chains, core reset in mid-frame at cycle 60",
     lambda f, sim, p: f["deepest"] == 2 and f["two_frame_cycles"] > 0),
    ("chain_boundary", chain_boundary, "frame boundary inside a full-length chain",
     lambda f, sim, p: f["deepest"] == p.chain_rows - 1 and f["two_frame_cycles"] > 0),
    ("loader_links", loader_links, "loader writes to banks 3 and 5 beside back-to-back links",
     lambda f, sim, p: f["blocks_beside_links"] > 0 and sim.load.held_off > 0),
    ("two_frames", two_frames, "rows of two frames granted in one cycle",
     lambda f, sim, p: f["two_frame_cycles"] > 0),
]


def write_all(directory, edges=1024):
    params = Params(edges)
    os.makedirs(directory, exist_ok=True)
    for name, scenario, text, covered in SCENARIOS:
        sim, trace = scenario(params)
        found = features(trace)
        check(covered(found, sim, params), f"trace {name} misses its case: {found}")
        path = os.path.join(directory, f"window_{name}.txt")
        with open(path, "w") as handle:
            handle.write(f"# generated by python3 model/cle_model.py --traces {directory}"
                         f" (EDGES={edges}): {text}\n")
            handle.write(f"# {COLUMNS}\n")
            for record in trace:
                handle.write(line(record) + "\n")
        summary = ", ".join(f"{key} {value}" for key, value in found.items())
        print(f"{path}: {summary}, writes held off by a link {sim.load.held_off}")
