#!/usr/bin/env python3
"""Reference model of the repair-simulation engine, as seen at its ports.

Dies arrive as fail-link beats and candidate sets as candidate-link beats. The
k-th die since reset or march is scored with the k-th set, which lands in
table k mod 2, so a short set leaves words of set k-2 in place. Scoring,
the winner and the result message follow the interface specification.
"""

import sys

NUM_CANDIDATES = 3
NUM_LANES = 4
NUM_BANKS = 16
SLOTS = 8
SPARES = 8
MAX_RECORDS = 2048
SEQ_MODULO = 4096
MESSAGE_BEATS = 9

ROW_MASK = 0xFFFF
COL_MASK = 0xFFF
WORD_MASK = (1 << 240) - 1


def set_beats(num_candidates=NUM_CANDIDATES):
    return 64 * num_candidates


def winners(num_candidates=NUM_CANDIDATES):
    return NUM_LANES * num_candidates


# Fail records

def make_record(bank, row, col, mask):
    return ((bank & 0xF) << 60) | ((row & ROW_MASK) << 44) | ((col & COL_MASK) << 32) | (mask & 0xFFFFFFFF)


def record_fields(record):
    return ((record >> 60) & 0xF, (record >> 44) & ROW_MASK, (record >> 32) & COL_MASK, record & 0xFFFFFFFF)


def record_bank(record):
    return (record >> 60) & 0xF


def is_empty(record):
    return record & 0xFFFFFFFF == 0


def make_beat(slots):
    if len(slots) != SLOTS:
        raise ValueError("a beat has eight slots")
    data = 0
    for k, slot in enumerate(slots):
        data |= (slot & ((1 << 64) - 1)) << (64 * k)
    return data


def beat_slots(data):
    return [(data >> (64 * k)) & ((1 << 64) - 1) for k in range(SLOTS)]


# Table words

def make_word(rows, cols, row_valid, col_valid):
    word = 0
    for i in range(SPARES):
        word |= (rows[i] & ROW_MASK) << (16 * i)
        word |= (cols[i] & COL_MASK) << (128 + 12 * i)
    return word | ((row_valid & 0xFF) << 224) | ((col_valid & 0xFF) << 232)


def word_fields(word):
    rows = [(word >> (16 * i)) & ROW_MASK for i in range(SPARES)]
    cols = [(word >> (128 + 12 * i)) & COL_MASK for i in range(SPARES)]
    return rows, cols, (word >> 224) & 0xFF, (word >> 232) & 0xFF


def set_position(beat, num_candidates=NUM_CANDIDATES):
    """Lane, bank and candidate of beat n of a set, or None past the set's end."""
    if beat >= set_beats(num_candidates):
        return None
    side = beat % 2
    m = beat // 2
    candidate = m % num_candidates
    q = m // num_candidates
    return 2 * side + q % 2, q // 2, candidate


def set_order(num_candidates=NUM_CANDIDATES):
    return [set_position(n, num_candidates) for n in range(set_beats(num_candidates))]


# Capture

class Run:
    def __init__(self, bank):
        self.bank = bank
        self.records = []


class Capture:
    """A die as the capture stores it: runs in bank order and the die's flags."""

    def __init__(self):
        self.runs = []
        self.overflow = False
        self.order = False

    @property
    def mask(self):
        mask = 0
        for run in self.runs:
            mask |= 1 << run.bank
        return mask

    @property
    def records(self):
        return sum(len(run.records) for run in self.runs)


def capture(beats):
    """beats: list of (data, last) ending with last. Returns a Capture."""
    die = Capture()
    current = None
    kept = 0
    for index, (data, last) in enumerate(beats):
        if last != (index == len(beats) - 1):
            raise ValueError("fail_last must mark exactly the die's final beat")
        records = [slot for slot in beat_slots(data) if not is_empty(slot)]
        if not records:
            continue
        bank = record_bank(records[0])
        if any(record_bank(r) != bank for r in records):
            die.order = True
        if current is not None and bank < current:
            die.order = True
        if current is None or bank > current:
            current = bank

        # Records past the limit are dropped and open no run
        for record in records:
            if kept == MAX_RECORDS:
                die.overflow = True
                continue
            if not die.runs or die.runs[-1].bank != current:
                die.runs.append(Run(current))
            die.runs[-1].records.append(record)
            kept += 1
    return die


# Scoring

class Score:
    """One candidate over one die."""

    def __init__(self):
        self.words = {}
        self.covered = {}
        self.cost = 0
        self.residual = 0

    @property
    def key(self):
        return (self.residual != 0, self.cost)


def score_run(run, word, weights):
    rows, cols, row_valid, col_valid = word_fields(word)
    used_rows = 0
    used_cols = 0
    covered = []
    residual = 0
    for record in run.records:
        bank, row, col, _ = record_fields(record)
        hit = False
        if bank == run.bank:
            for i in range(SPARES):
                if row_valid >> i & 1 and rows[i] == row:
                    used_rows |= 1 << i
                    hit = True
                if col_valid >> i & 1 and cols[i] == col:
                    used_cols |= 1 << i
                    hit = True
        covered.append(hit)
        if not hit:
            residual += 1
    result = (residual << 16) | (used_rows << 8) | used_cols
    cost = weights[0] * bin(used_rows).count("1") + weights[1] * bin(used_cols).count("1")
    return result, cost, residual, covered


def score_die(die, table, weights, num_candidates=NUM_CANDIDATES):
    """Score a captured die against one table: {(lane, bank, candidate): word}."""
    scores = []
    for lane in range(NUM_LANES):
        for candidate in range(num_candidates):
            score = Score()
            for run in die.runs:
                word = table.get((lane, run.bank, candidate))
                if word is None:
                    raise ValueError("bank %d of lane %d candidate %d reads a table word never written"
                                     % (run.bank, lane, candidate))
                result, cost, residual, covered = score_run(run, word, weights)
                score.words[run.bank] = result
                score.covered[run.bank] = covered
                score.cost += cost
                score.residual += residual
            scores.append(score)
    return scores


def pick_winner(scores):
    best = 0
    for index, score in enumerate(scores):
        if score.key < scores[best].key:
            best = index
    return best


# Result message

class Verdict:
    def __init__(self, die, scores, winner, set_length, sequence):
        self.die = die
        self.scores = scores
        self.winner = winner
        self.set_length = set_length
        self.sequence = sequence

    @property
    def errors(self):
        return self.die.overflow or self.die.order or self.set_length

    @property
    def repairable(self):
        return self.scores[self.winner].residual == 0 and not self.errors

    @property
    def summary(self):
        best = self.scores[self.winner]
        return (best.cost
                | best.residual << 16
                | self.winner << 28
                | self.die.mask << 32
                | int(self.repairable) << 48
                | int(self.die.overflow) << 49
                | int(self.die.order) << 50
                | int(self.set_length) << 51
                | (self.sequence % SEQ_MODULO) << 52)

    def message(self):
        """Nine (data, last) beats: the summary, then two result words a beat."""
        words = self.scores[self.winner].words
        beats = [(self.summary, False)]
        for i in range(8):
            data = words.get(2 * i, 0) | words.get(2 * i + 1, 0) << 32
            beats.append((data, i == 7))
        return beats


# Engine

class Engine:
    """Pairs dies with candidate sets and keeps the state that outlives a die."""

    def __init__(self, num_candidates=NUM_CANDIDATES):
        self.num_candidates = num_candidates
        self.reset()

    def reset(self):
        self.sequence = 0
        self.dies_in = 0
        self.sets_in = 0
        self.dies_out = 0
        self.repairable = [0] * winners(self.num_candidates)
        self.march()

    def march(self):
        # The march overwrites every table, and parity restarts at 0
        self.parity = 0
        self.tables = [{}, {}]

    def clear_counts(self):
        self.repairable = [0] * winners(self.num_candidates)

    def load_set(self, beats):
        """Write one candidate set into the table of the current parity."""
        for index, (_, last) in enumerate(beats):
            if last != (index == len(beats) - 1):
                raise ValueError("cand_last must mark exactly the set's final beat")
        table = self.tables[self.parity]
        for n, (data, _) in enumerate(beats):
            position = set_position(n, self.num_candidates)
            if position is not None:
                table[position] = data & WORD_MASK
        self.sets_in += 1
        return len(beats) != set_beats(self.num_candidates)

    def accept(self, die_beats, set_beats_list):
        """Capture die k and load set k. Returns the pending die for scoring."""
        set_length = self.load_set(set_beats_list)
        die = capture(die_beats)
        pending = (die, dict(self.tables[self.parity]), set_length, self.sequence)
        self.dies_in += 1
        self.sequence = (self.sequence + 1) % SEQ_MODULO
        self.parity ^= 1
        return pending

    def score(self, pending, weights):
        """Verdict of a pending die under one weighting (weight_row, weight_col)."""
        die, table, set_length, sequence = pending
        scores = score_die(die, table, weights, self.num_candidates)
        return Verdict(die, scores, pick_winner(scores), set_length, sequence)

    def report(self, verdict):
        self.dies_out += 1
        if verdict.repairable:
            self.repairable[verdict.winner] += 1

    def run(self, die_beats, set_beats_list, weights=(1, 1)):
        verdict = self.score(self.accept(die_beats, set_beats_list), weights)
        self.report(verdict)
        return verdict


# Self-test

def _full_set(words, num_candidates=NUM_CANDIDATES, default=None):
    """Set beats from {(lane, bank, candidate): word}; absent words take default."""
    blank = default if default is not None else make_word([0] * 8, [0] * 8, 0, 0)
    beats = []
    for n, position in enumerate(set_order(num_candidates)):
        beats.append((words.get(position, blank), n == set_beats(num_candidates) - 1))
    return beats


def _die(beats_of_records):
    beats = []
    for index, records in enumerate(beats_of_records):
        slots = list(records) + [0] * (SLOTS - len(records))
        beats.append((make_beat(slots), index == len(beats_of_records) - 1))
    return beats


def self_test():
    failures = []

    def check(name, got, expected):
        if got != expected:
            failures.append("%s: expected %r, got %r" % (name, expected, got))

    # Set order from the specification's example
    check("beat 1", set_position(1), (2, 0, 0))
    check("beat 2", set_position(2), (0, 0, 1))
    check("beat 6", set_position(6), (1, 0, 0))
    check("beat 191", set_position(191), (3, 15, 2))
    check("beat 192", set_position(192), None)

    # Bank 2: two records on row 0x10, one single fail at (0x55, 0x77).
    # Candidate 4 (lane 1 c1) repairs with one row and one column, candidate 7
    # with one row only and leaves the single fail, candidate 0 covers nothing.
    records = [make_record(2, 0x10, 0x001, 1), make_record(2, 0x10, 0x002, 2), make_record(2, 0x55, 0x77, 4)]
    words = {
        (1, 2, 1): make_word([0x10] + [0] * 7, [0x77] + [0] * 7, 0x01, 0x01),
        (2, 2, 1): make_word([0x10] + [0] * 7, [0] * 8, 0x01, 0x00),
    }
    engine = Engine()
    verdict = engine.run(_die([records]), _full_set(words), weights=(3, 5))
    check("lane 1 c1 cost", verdict.scores[4].cost, 3 + 5)
    check("lane 2 c1 residual", verdict.scores[7].residual, 1)
    check("winner", verdict.winner, 4)
    check("summary", verdict.summary, 8 | 4 << 28 | 0x4 << 32 | 1 << 48)
    check("bank 2 word", verdict.message()[2][0], 0x0101)
    check("repairable count", engine.repairable[4], 1)

    # Banks 5, 3, 5 flag order; the bank-3 record is residual everywhere
    covering = make_word([0x20] + [0] * 7, [0] * 8, 0x01, 0x00)
    all_bank5 = {(lane, 5, c): covering for lane in range(NUM_LANES) for c in range(NUM_CANDIDATES)}
    order_die = _die([[make_record(5, 0x20, 1, 1)], [make_record(3, 0x20, 1, 1)], [make_record(5, 0x20, 2, 1)]])
    verdict = engine.run(order_die, _full_set(all_bank5))
    check("order flag", verdict.die.order, True)
    check("order residual", verdict.scores[0].residual, 1)
    check("order mask", verdict.die.mask, 1 << 5)
    check("order sequence", verdict.summary >> 52, 1)
    check("order repairable", verdict.repairable, False)

    # An empty die is one beat with garbage in empty slots
    garbage = make_record(0, 0x20, 0, 0)
    empty = engine.run([(make_beat([garbage] * 8), True)], _full_set({}))
    check("empty summary", empty.summary, 1 << 48 | 2 << 52)

    # 2,049 records: the last is discarded and the die is flagged
    big = [make_record(9, 0x30, n, 1) for n in range(2049)]
    beats = [big[i:i + 8] for i in range(0, len(big), 8)]
    verdict = engine.run(_die(beats), _full_set({}))
    check("overflow", verdict.die.overflow, True)
    check("overflow residual", verdict.scores[0].residual, 2048)

    # A short set leaves the previous same-parity word of its last position
    engine = Engine()
    old = make_word([0] * 8, [0x5] * 8, 0x00, 0x01)
    first = engine.accept(_die([[make_record(15, 1, 0x5, 1)]]), _full_set({(3, 15, 2): old}))
    engine.accept(_die([[make_record(15, 1, 0x5, 1)]]), _full_set({}))
    short = _full_set({})[:191]
    short[-1] = (short[-1][0], True)
    third = engine.score(engine.accept(_die([[make_record(15, 1, 0x5, 1)]]), short), (1, 1))
    check("short set flag", third.set_length, True)
    check("stale word", third.scores[11].words[15], 0x01)
    check("stale winner", third.winner, 11)
    check("stale repairable", third.repairable, False)
    check("first pending", engine.score(first, (1, 1)).winner, 11)

    # A one-beat set writes its word, and the words of set 0 stay behind it
    engine = Engine()
    engine.accept(_die([[]]), _full_set({}))
    engine.accept(_die([[]]), _full_set({}))
    records = [make_record(0, 0x300 + i, 0x30 + i, 1) for i in range(5)]
    one = [(make_word([0x300 + i for i in range(5)] + [0] * 3, [0] * 8, 0x1F, 0x00), True)]
    verdict = engine.score(engine.accept(_die([records]), one), (1, 1))
    check("one-beat set summary", verdict.summary, 0x0028_0001_0000_0005)
    check("one-beat set bank 0", verdict.message()[1][0], 0x1F00)

    return failures


def main():
    failures = self_test()
    for failure in failures:
        print("FAIL " + failure)
    print("model self-test %s" % ("failed" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
