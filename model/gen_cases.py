# -----------------------------------------------------------------------------
# gen_cases.py : writes the testbench's query tables and expected results
# -----------------------------------------------------------------------------

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import tks_model as model
from tks_model import (KIND_IDLE, KIND_NORMAL, KIND_SILENT, NO_BAND, PATTERN_ALTERNATE,
                       PATTERN_BAND, PATTERN_DESCEND, PATTERN_FALLING, PATTERN_LAST_DEAD,
                       PATTERN_MAX)

COMMAND = "python3 model/gen_cases.py"
CASE_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

# Must match the memory and record sizes in tks_tb.sv
CASE_WORDS = 16384
HEADER_WORDS = 16
RECORD_WORDS = 32


def query(tag, k, rows, seed, mask=0xFFFF, pattern=0, kind=KIND_NORMAL, band=NO_BAND):
    if isinstance(rows, int):
        rows = [rows] * model.NUM_BANKS
    return {"tag": tag, "k": k, "rows": list(rows), "seed": seed & model.MASK32,
            "mask": mask, "pattern": pattern, "kind": kind, "band": band}


def seed_of(run_seed, index):
    return (run_seed * 0x01000193 + (index + 1) * 0x9E3779B1) & model.MASK32


# -----------------------------------------------------------------------------
# Query tables, in the order in which tks_tb.sv uses them
# -----------------------------------------------------------------------------

# Sustained workload: four queries of 8,000 beats each, 1,000 on every bank
def workload(run_seed):
    return [query(tag, 100, 1000, seed_of(run_seed, tag)) for tag in range(4)]


def kvalues(run_seed):
    rng = random.Random(run_seed)
    if run_seed == 1:
        ks = [1, 127, 100, 2, 126, 64, 3, 127, 8, 50, 127, 1]
    else:
        ks = [127, 1, 99, 17] + [rng.randint(1, 127) for _ in range(8)]
    masks = [0xFFFF, 0x0FFF, 0x00FF, 0x000F, 0x0003]
    queries = []
    for index, k in enumerate(ks):
        rows = [rng.choice([1, rng.randint(1, 48)]) for _ in range(model.NUM_BANKS)]
        mask = masks[(index + run_seed) % len(masks)]
        queries.append(query(index % 4, k, rows, seed_of(run_seed, index), mask))

    # fewer candidates than k, and every score 0xFFFF
    queries[7]["rows"] = [1] * model.NUM_BANKS
    queries[5]["pattern"] = PATTERN_MAX
    return queries


# Fill: heap fills under random scores on random tags, two queries at k 127,
# four at k 100, and two again on the other tags. Each draw keeps its own seed.
FILL_DRAWS = 6


def fill(run_seed):
    rng = random.Random(run_seed)
    s = lambda index: seed_of(run_seed, index)
    spread = lambda: [rng.randint(150, 250) for _ in range(model.NUM_BANKS)]
    queries = [query(tag, 127, spread(), s(tag)) for tag in range(2)]
    queries += [query(tag, 100, spread(), s(2 + tag)) for tag in range(4)]
    queries += [query(tag, 127, spread(), s(4 + tag)) for tag in range(2, 4)]
    return queries


# Single: one query alone, then heap fills of two and of four queries, then a
# query whose every candidate wins on bank 0 beside one of poorer scores on
# bank 7. Those two send on no other bank, and the testbench ends them there.
# The random fills of draws 1 to FILL_DRAWS follow, from query 10 on.
OVERTAKE_BAND = (0xF800, 0, 0)


def single(run_seed):
    rng = random.Random(run_seed)
    s = lambda index: seed_of(run_seed, index)
    spread = lambda: [rng.randint(150, 250) for _ in range(model.NUM_BANKS)]
    queries = [query(2, 127, [400] + [1] * 7, s(0), pattern=PATTERN_DESCEND),
               query(1, 5, 30, s(1))]
    queries += [query(tag, 127, spread(), s(2 + tag)) for tag in range(2)]
    queries += [query(tag, 100, spread(), s(4 + tag)) for tag in range(4)]
    queries += [query(0, 127, [300] + [0] * 7, s(8), pattern=PATTERN_FALLING),
                query(1, 127, [0] * 7 + [40], s(9), mask=0x07FF, pattern=PATTERN_BAND,
                      band=OVERTAKE_BAND)]
    for draw in range(1, FILL_DRAWS + 1):
        queries += fill(draw)
    return queries


# Tag pointer: in each draw, fills of two queries at k 127 on tags 1 and 2 and
# then on tags 3 and 0. A draw's rows and its first two streams are those of
# the same draw of fill().
POINTER_DRAWS = 6


def tag_pointer(run_seed):
    queries = []
    for index in range(POINTER_DRAWS):
        draw = POINTER_DRAWS * (run_seed - 1) + index + 1
        rng = random.Random(draw)
        spread = lambda: [rng.randint(150, 250) for _ in range(model.NUM_BANKS)]
        for position, tag in enumerate([1, 2, 3, 0]):
            queries.append(query(tag, 127, spread(), seed_of(draw, position)))
    return queries


def lastfilter(run_seed):
    rng = random.Random(run_seed)
    queries = []
    for index, k in enumerate([4, 16, 1, 50]):
        rows = [rng.randint(100, 200) for _ in range(model.NUM_BANKS)]
        queries.append(query(index, k, rows, seed_of(run_seed, index), pattern=PATTERN_LAST_DEAD))
    for index, k in enumerate([127, 2, 30, 100]):
        rows = [rng.randint(60, 120) for _ in range(model.NUM_BANKS)]
        queries.append(query(index, k, rows, seed_of(run_seed, index + 4), mask=0x00FF,
                             pattern=PATTERN_LAST_DEAD))
    return queries


def backpressure(run_seed):
    return [query(0, 20, 10, seed_of(run_seed, 0)),
            query(1, 100, 600, seed_of(run_seed, 1), pattern=PATTERN_ALTERNATE),
            query(2, 40, 300, seed_of(run_seed, 2), mask=0x0FFF, pattern=PATTERN_ALTERNATE)]


def commands(run_seed):
    s = lambda index: seed_of(run_seed, index)
    return [query(2, 100, 6, s(0), kind=KIND_IDLE),
            query(2, 10, 30, s(1)),
            query(0, 100, 50, s(2)),
            query(0, 7, 20, s(3)),
            query(1, 16, 20, s(4)),
            query(1, 12, 25, s(5)),
            query(3, 127, 400, s(6), pattern=PATTERN_DESCEND, kind=KIND_SILENT),
            query(3, 9, 30, s(7)),
            query(2, 60, 30, s(8)),
            query(1, 20, 150, s(9), kind=KIND_SILENT),
            query(1, 33, 40, s(10)),
            query(0, 100, 40, s(11)),
            query(1, 1, 40, s(12)),
            query(2, 127, 40, s(13)),
            query(3, 64, 40, s(14)),
            query(2, 100, 4, s(15), kind=KIND_IDLE),
            query(3, 50, 200, s(16), kind=KIND_SILENT),
            query(1, 5, 2, s(17)),
            query(1, 5, [2, 1, 3, 1, 2, 1, 1, 2], s(18)),
            query(0, 127, 16, s(19), pattern=PATTERN_DESCEND),
            query(1, 127, 16, s(20), pattern=PATTERN_DESCEND),
            query(2, 127, 16, s(21), pattern=PATTERN_DESCEND),
            query(3, 30, 40, s(22))]


def core_reset(run_seed):
    s = lambda index: seed_of(run_seed, index)
    return [query(0, 100, 400, s(0), kind=KIND_SILENT),
            query(1, 30, 400, s(1), kind=KIND_SILENT),
            query(0, 100, 40, s(2)),
            query(1, 5, 40, s(3)),
            query(2, 64, 300, s(4), kind=KIND_SILENT),
            query(3, 127, 300, s(5), kind=KIND_SILENT),
            query(2, 64, 30, s(6)),
            query(0, 100, 6, s(7), kind=KIND_IDLE)]


def cfg_reset(run_seed):
    s = lambda index: seed_of(run_seed, index)
    return [query(2, 10, 20, s(0)),
            query(0, 50, 100, s(1), kind=KIND_SILENT),
            query(0, 25, 300, s(2)),
            query(1, 90, 300, s(3)),
            query(2, 100, 40, s(4)),
            query(3, 3, 40, s(5)),
            query(1, 100, 200, s(6)),
            query(0, 100, 30, s(7))]


def both_resets(run_seed):
    s = lambda index: seed_of(run_seed, index)
    return [query(0, 100, 300, s(0), kind=KIND_SILENT),
            query(1, 7, 300, s(1), kind=KIND_SILENT),
            query(0, 100, 30, s(2)),
            query(3, 100, 30, s(3)),
            query(2, 100, 300, s(4), kind=KIND_SILENT),
            query(2, 100, 20, s(5))]


def axil(run_seed):
    return [query(1, 5, 8, seed_of(run_seed, 0))]


# Drains: the table runs DRAIN_REPEATS times, so that RESULTS passes 2**15.
# Every other query has poor scores on its odd lanes and good ones on its even
# lanes, within one band, so the threshold falls through the poor scores while
# their beats wait in the tiles. The others are short queries of random scores.
DRAIN_REPEATS = 11
DRAIN_BAND = (0x1000, 0x40, 0xAA)


def drains(run_seed):
    queries = []
    for index in range(24):
        if index % 2 == 0:
            queries.append(query(index % 4, 127, 5, seed_of(run_seed, index), mask=0x3F,
                                 pattern=PATTERN_BAND, band=DRAIN_BAND))
        else:
            queries.append(query(index % 4, 127, 2, seed_of(run_seed, index)))
    return queries


RUNS = [("workload", 1, workload),
        ("kvalues", 1, kvalues),
        ("kvalues", 2, kvalues),
        ("single", 1, single),
        ("lastfilter", 1, lastfilter),
        ("backpressure", 1, backpressure),
        ("commands", 1, commands),
        ("core_reset", 1, core_reset),
        ("cfg_reset", 1, cfg_reset),
        ("both_resets", 1, both_resets),
        ("axil", 1, axil),
        ("drains", 1, drains),
        ("tag_pointer", 1, tag_pointer)]

REPEATS = {"drains": DRAIN_REPEATS}

# Queries that a run starts again beyond its table, for the counters
# (commands: the restart sweep runs 17 nine times and 18 eight times)
EXTRA = {"commands": [17] * 8 + [18] * 7}

# Runs whose core resets clear the counters part way
COUNTERS_CLEARED = {"core_reset", "both_resets", "axil"}


# -----------------------------------------------------------------------------
# Case files
# -----------------------------------------------------------------------------

def case_words(queries, counted, repeats=1, extra=()):
    words = [0] * HEADER_WORDS
    records = []
    results = []
    result_base = HEADER_WORDS + RECORD_WORDS * len(queries)
    for entry in queries:
        expected, threshold, count = model.query_results(entry)
        record = [entry["seed"], entry["tag"], entry["k"], entry["pattern"], entry["mask"],
                  entry["kind"], result_base + len(results), len(expected), threshold, count]
        record += entry["rows"]
        record += list(entry["band"])
        record += [0] * (RECORD_WORDS - len(record))
        records += record
        results += expected
    words[0] = len(queries)
    words[1] = result_base
    words[2] = result_base + len(results)
    if counted:
        words[3:7] = model.run_counters(queries * repeats + [queries[i] for i in extra])
        words[7] = 1
    words[8] = repeats
    words += records + results
    assert len(words) <= CASE_WORDS, "case file too large"
    return words


def write_case(name, seed, queries, counted, repeats=1, extra=()):
    path = os.path.join(CASE_DIR, f"{name}_s{seed}.hex")
    with open(path, "w") as handle:
        handle.write(f"// Generated by '{COMMAND}'. Do not edit.\n")
        for word in case_words(queries, counted, repeats, extra):
            handle.write(f"{word:016x}\n")
    return path


def main():
    os.makedirs(CASE_DIR, exist_ok=True)
    for name, seed, build in RUNS:
        counted = name not in COUNTERS_CLEARED
        path = write_case(name, seed, build(seed), counted, REPEATS.get(name, 1),
                          EXTRA.get(name, ()))
        print(os.path.relpath(path))


if __name__ == "__main__":
    main()
