# -----------------------------------------------------------------------------
# tks_model.py : reference model of the top-k selection block
# -----------------------------------------------------------------------------

import heapq
import sys

MASK32 = 0xFFFFFFFF

NUM_BANKS = 8
NUM_LANES = 8
NUM_TAGS = 4
CREDITS_PER_BANK = 14
BLOCK_DEPTH = 6

SCORE_NONE = 0xFFFF
ID_NONE = 0xFFFFFF

# Stimulus patterns, one bit each
PATTERN_LAST_DEAD = 0x01
PATTERN_ALTERNATE = 0x02
PATTERN_DESCEND = 0x04
PATTERN_MAX = 0x08
PATTERN_BAND = 0x10
PATTERN_FALLING = 0x20

# Band pattern: base of the band, gap of the poor scores, lanes that carry them
NO_BAND = (0, 0, 0)

# Query kinds
KIND_NORMAL = 0
KIND_SILENT = 1
KIND_IDLE = 2


# -----------------------------------------------------------------------------
# Stimulus generator
# -----------------------------------------------------------------------------

def xorshift32(state):
    state ^= (state << 13) & MASK32
    state ^= state >> 17
    state ^= (state << 5) & MASK32
    return state


def stream_state(seed, bank):
    state = (seed ^ ((0x9E3779B9 * (bank + 1)) & MASK32)) & MASK32
    if state == 0:
        state = 1
    for _ in range(4):
        state = xorshift32(state)
    return state


def beat_scores(state, row, rows, mask, pattern, band=NO_BAND):
    """Return (new state, eight scores) of one beat."""
    scores = []
    for _ in range(4):
        state = xorshift32(state)
        scores.append(state & 0xFFFF)
        scores.append(state >> 16)

    last = row == rows - 1
    for lane in range(NUM_LANES):
        value = scores[lane] & mask
        if pattern & PATTERN_DESCEND:
            value = 0xF000 - 16 * row + (scores[lane] & 0xF)
        if pattern & PATTERN_FALLING:
            value = 0xF000 - 8 * row - lane
        if pattern & PATTERN_BAND:
            base, gap, lanes = band
            value = base + (scores[lane] & mask)
            if lanes >> lane & 1:
                value += gap
            value &= 0xFFFF
        if pattern & PATTERN_MAX:
            value = SCORE_NONE
        if pattern & PATTERN_ALTERNATE and row % 2 == 1:
            value = SCORE_NONE
        if pattern & PATTERN_LAST_DEAD and last:
            value = SCORE_NONE
        scores[lane] = value
    return state, scores


def candidate_id(bank, row, lane):
    return (bank << 21) | (row << 3) | lane


def query_keys(query):
    """Every candidate key {score, ID} that the query's beats carry."""
    for bank in range(NUM_BANKS):
        state = stream_state(query["seed"], bank)
        rows = query["rows"][bank]
        for row in range(rows):
            state, scores = beat_scores(state, row, rows, query["mask"], query["pattern"],
                                        query.get("band", NO_BAND))
            for lane in range(NUM_LANES):
                yield (scores[lane] << 24) | candidate_id(bank, row, lane)


# -----------------------------------------------------------------------------
# Selection and results
# -----------------------------------------------------------------------------

def top_k(keys, k):
    """The k best keys, worst first and best last."""
    best = heapq.nsmallest(k, keys)
    return best[::-1]


def query_results(query):
    """Expected results, final threshold and candidate count of a query."""
    keys = list(query_keys(query))
    count = len(keys)
    if query["kind"] != KIND_NORMAL:
        return [], SCORE_NONE, count

    results = top_k(keys, query["k"])
    if not results:
        results = [(SCORE_NONE << 24) | ID_NONE]
    if count >= query["k"]:
        threshold = results[0] >> 24
    else:
        threshold = SCORE_NONE
    return results, threshold, count


def run_counters(queries):
    """BEATS, RESULTS, IDLE_DROPS and the least INSERTS of a run without core reset.

    A query that the run repeats appears here once for every time it runs.
    """
    beats = 0
    results = 0
    idle_drops = 0
    inserts = 0
    for query in queries:
        rows = sum(query["rows"])
        beats += rows
        if query["kind"] == KIND_IDLE:
            idle_drops += rows
        if query["kind"] == KIND_NORMAL:
            expected, _, count = query_results(query)
            results += len(expected)
            inserts += min(count, query["k"])
    return beats, results, idle_drops, inserts


# -----------------------------------------------------------------------------
# Self-test
# -----------------------------------------------------------------------------

def self_test():
    # xorshift32 reference values (Marsaglia, seed 1)
    state = 1
    sequence = []
    for _ in range(3):
        state = xorshift32(state)
        sequence.append(state)
    assert sequence == [270369, 67634689, 2647435461], sequence

    # top-k against a full sort, with heavy ties on score
    query = {"seed": 0x1234, "k": 37, "rows": [1, 5, 2, 9, 1, 3, 7, 4],
             "mask": 0x0007, "pattern": 0, "kind": KIND_NORMAL}
    keys = list(query_keys(query))
    ordered = sorted(keys)
    results, threshold, count = query_results(query)
    assert count == 8 * sum(query["rows"])
    assert results == ordered[:37][::-1]
    assert threshold == ordered[36] >> 24
    assert len(set(k & ID_NONE for k in keys)) == count

    # fewer candidates than k
    query = dict(query, k=127, rows=[1] * 8)
    results, threshold, count = query_results(query)
    assert len(results) == 64 and threshold == SCORE_NONE

    # k of 1 gives the best key
    query = dict(query, k=1, mask=0xFFFF)
    results, threshold, count = query_results(query)
    assert results == [min(query_keys(query))]

    # every score 0xFFFF is still a real candidate, ordered by ID
    query = dict(query, k=10, pattern=PATTERN_MAX, rows=[3] * 8)
    results, threshold, count = query_results(query)
    assert [r & ID_NONE for r in results] == list(range(9, -1, -1))
    assert threshold == SCORE_NONE

    # last beat fully dead
    query = dict(query, pattern=PATTERN_LAST_DEAD, rows=[3] * 8, mask=0xFFFF)
    state = stream_state(query["seed"], 0)
    for row in range(3):
        state, scores = beat_scores(state, row, 3, 0xFFFF, PATTERN_LAST_DEAD)
    assert scores == [SCORE_NONE] * 8

    # descending rows are each better than the row before
    state = stream_state(5, 0)
    previous = 0x10000
    for row in range(100):
        state, scores = beat_scores(state, row, 100, 0xFFFF, PATTERN_DESCEND)
        assert max(scores) < previous
        previous = min(scores)

    # falling: every score below all that the bank sent before it
    state = stream_state(5, 0)
    previous = 0x10000
    for row in range(300):
        state, scores = beat_scores(state, row, 300, 0xFFFF, PATTERN_FALLING)
        for value in scores:
            assert value < previous
            previous = value

    # band: poor scores on the odd lanes only, all within one band
    state = stream_state(9, 0)
    state, scores = beat_scores(state, 0, 5, 0x3F, PATTERN_BAND, (0x1000, 0x40, 0xAA))
    assert all(0x1000 <= value < 0x1040 for value in scores[0::2])
    assert all(0x1040 <= value < 0x1080 for value in scores[1::2])

    print("model self-test passed")


if __name__ == "__main__":
    if "--self-test" in sys.argv:
        self_test()
