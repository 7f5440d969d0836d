#!/usr/bin/env python3
import argparse
import sys
import time
from collections import deque
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import tde_model  # noqa: E402
import workload  # noqa: E402

BEATS = 2048
BEATS_PER_ROW = 32
TABLE_ENTRIES = 8
SATURATE = 254
BUFFER_BEATS = 16
READY_FREE = 6
BANK_WORDS = 512
GLCM_LANES = 2
SWEEP_CYCLES = 2048 // GLCM_LANES
TARGET = 3700

# replacement rules, simplest first
RULES = ("round_robin", "oldest", "random", "least_recent", "smallest")
BIT_NAMES = ["j0", "j1", "j2", "j3", "j4", "i0", "i1", "i2", "i3", "i4"]
PARITY = np.array([bin(v).count("1") & 1 for v in range(1024)], dtype=np.int8)


# bank hash

def hash_mask(text):
    mask = 0
    for name in text.replace("^", ",").split(","):
        mask |= 1 << BIT_NAMES.index(name.strip())
    return mask


def hash_name(mask):
    names = [BIT_NAMES[b] for b in range(9, -1, -1) if mask >> b & 1]
    return "^".join(names)


def bank_of(bin_address, mask):
    return int(PARITY[bin_address & mask])


def word_of(bin_address, mask):
    # the lowest bit of the subset is dropped, so {i0, j0} gives word {i[4:0], j[4:1]}
    dropped = (mask & -mask).bit_length() - 1
    return ((bin_address >> (dropped + 1)) << dropped) | (bin_address & ((1 << dropped) - 1))


def bin_of(bank, word, mask):
    dropped = (mask & -mask).bit_length() - 1
    rest = ((word >> dropped) << (dropped + 1)) | (word & ((1 << dropped) - 1))
    return rest | ((bank ^ int(PARITY[rest & mask])) << dropped)


# pair forming

def beat_updates(q, partition):
    dr, dc = tde_model.OFFSETS[partition]
    beat = np.arange(BEATS)
    row = beat // BEATS_PER_ROW
    first = 2 * (beat % BEATS_PER_ROW) - (1 if partition == 0 else 0)
    updates = np.full((BEATS, 2), -1, dtype=np.int64)
    for slot in range(2):
        column = first + slot
        r2, c2 = row + dr, column + dc
        valid = (column >= 0) & (r2 >= 0) & (c2 >= 0) & (c2 < 64)
        i = q[row[valid], column[valid]]
        j = q[r2[valid], c2[valid]]
        updates[valid, slot] = i * 32 + j
    return updates


# pending-increment table

class PendingTable:
    def __init__(self, rule, entries=TABLE_ENTRIES):
        self.rule = rule
        self.entries = entries
        self.bins = [None] * entries
        self.counts = [0] * entries
        self.allocated = [0] * entries
        self.touched = [0] * entries
        self.pointer = 0
        self.lfsr = 0xACE1
        self.slot = {}

    def victim(self, busy):
        candidates = [s for s in range(self.entries) if s not in busy]
        if self.rule == "oldest":
            return min(candidates, key=lambda s: self.allocated[s])
        if self.rule == "least_recent":
            return min(candidates, key=lambda s: self.touched[s])
        if self.rule == "smallest":
            return min(candidates, key=lambda s: self.counts[s])
        if self.rule == "random":
            self.lfsr = (self.lfsr >> 1) ^ (0xB400 if self.lfsr & 1 else 0)
            return candidates[self.lfsr % len(candidates)]
        while self.pointer in busy:
            self.pointer = (self.pointer + 1) % self.entries
        slot = self.pointer
        self.pointer = (self.pointer + 1) % self.entries
        return slot

    def update(self, bin_address, amount, now, busy):
        if self.entries == 0:
            return [(bin_address, amount)], None
        out = []
        slot = self.slot.get(bin_address)
        if slot is None:
            free = [s for s in range(self.entries) if self.bins[s] is None]
            if free:
                slot = free[0]
            else:
                slot = self.victim(busy)
                out.append((self.bins[slot], self.counts[slot]))
                del self.slot[self.bins[slot]]
            self.bins[slot] = bin_address
            self.counts[slot] = amount
            self.allocated[slot] = now
            self.slot[bin_address] = slot
        else:
            self.counts[slot] += amount
            if self.counts[slot] >= SATURATE:
                out.append((bin_address, self.counts[slot]))
                del self.slot[bin_address]
                self.bins[slot] = None
                self.counts[slot] = 0
                slot = None
        if slot is not None:
            self.touched[slot] = now
        return out, slot

    def beat(self, first, second, now):
        if first >= 0 and first == second:
            out, _ = self.update(first, 2, 2 * now, ())
            return out
        out, busy = [], []
        for order, bin_address in enumerate((first, second)):
            if bin_address >= 0:
                written, slot = self.update(bin_address, 1, 2 * now + order, busy)
                out += written
                busy.append(slot)
        return out

    def flush(self):
        return [(b, c) for b, c in zip(self.bins, self.counts) if b is not None]


def table_trace(updates, rule):
    table = PendingTable(rule, 0 if rule == "none" else TABLE_ENTRIES)
    writes = [table.beat(int(a), int(b), n) for n, (a, b) in enumerate(updates)]
    return writes, table.flush()


# schedules: one list of (matrix, bin, count) per cycle

def beat_schedule(writes_test, writes_ref, mask):
    if not writes_test and not writes_ref:
        return None
    cycles = [[], []]
    for matrix, writes in enumerate((writes_test, writes_ref)):
        seen = set()
        for bin_address, count in writes:
            bank = bank_of(bin_address, mask)
            cycles[bank in seen].append((matrix, bin_address, count))
            seen.add(bank)
    return cycles if cycles[1] else cycles[:1]


def flush_schedule(flush_test, flush_ref, mask):
    cycles = []
    for matrix, entries in enumerate((flush_test, flush_ref)):
        depth = [0, 0]
        for bin_address, count in entries:
            bank = bank_of(bin_address, mask)
            while len(cycles) <= depth[bank]:
                cycles.append([])
            cycles[depth[bank]].append((matrix, bin_address, count))
            depth[bank] += 1
    return cycles


# bank read-modify-write pipeline

class Banks:
    """Two banks of one matrix: read at R, data registered at R+1, written at R+2."""

    def __init__(self, mask):
        self.mask = mask
        self.memory = np.zeros((2, BANK_WORDS), dtype=np.int64)
        self.flight = ([], [])

    def commit(self, bank, before):
        keep = []
        for read, word, value in self.flight[bank]:
            if read + 2 < before:
                self.memory[bank, word] = value
            else:
                keep.append((read, word, value))
        self.flight[bank][:] = keep

    def update(self, read, bin_address, count):
        bank = bank_of(bin_address, self.mask)
        word = word_of(bin_address, self.mask)
        self.commit(bank, read)
        flight = self.flight[bank]
        assert not flight or flight[-1][0] < read, "two updates of one cycle in one bank"

        # the update written on the edge that reads is undefined in the macro, so it must be forwarded
        data = self.memory[bank, word]
        if any(r == read - 2 and w == word for r, w, _ in flight):
            data = None
        newer = [v for r, w, v in flight if w == word and r >= read - 2]
        base = newer[-1] if newer else data
        assert base is not None, "read during write without forwarding"
        assert base + count <= 0xFFFF
        flight.append((read, word, base + count))

    def sweep(self):
        for bank in range(2):
            self.commit(bank, 1 << 60)
        matrix = np.zeros(1024, dtype=np.int64)
        for bank in range(2):
            for word in range(BANK_WORDS):
                matrix[bin_of(bank, word, self.mask)] = self.memory[bank, word]
        self.memory[:] = 0
        return matrix.reshape(32, 32)


# one partition

class Partition:
    def __init__(self, index, pairs, mask):
        self.index = index
        self.pairs = pairs
        self.banks = (Banks(mask), Banks(mask))
        self.occupancy = 0
        self.ready = True
        self.phase = "stream"
        self.pair = 0
        self.beat = 0
        self.work = deque()
        self.countdown = 0
        self.stalls = [0] * len(pairs)
        self.flush_cycles = [0] * len(pairs)
        self.mismatches = 0

    def issue(self, now, writes):
        for matrix, bin_address, count in writes:
            self.banks[matrix].update(now + 1, bin_address, count)

    def step(self, now):
        if self.pair >= len(self.pairs):
            return
        schedules = self.pairs[self.pair]

        if self.phase == "stream":
            if not self.work and self.occupancy:
                self.work.extend(schedules["beats"][self.beat] or [[]])
                self.stalls[self.pair] += len(self.work) - 1
            if self.work:
                self.issue(now, self.work.popleft())
                if not self.work:
                    self.occupancy -= 1
                    self.beat += 1
                    if self.beat == BEATS:
                        self.phase = "flush"
                        self.work.extend(schedules["flush"])
                        self.flush_cycles[self.pair] = len(self.work)
            return

        if self.phase == "flush":
            if self.work:
                self.issue(now, self.work.popleft())
            if not self.work:
                self.phase = "drain"
                self.countdown = 3
            return

        if self.phase == "drain":
            self.countdown -= 1
            if self.countdown == 0:
                for matrix in range(2):
                    counts = self.banks[matrix].sweep()
                    if (counts.sum() != tde_model.COUNT_SUMS[self.index]
                            or not np.array_equal(counts, schedules["expected"][matrix])):
                        self.mismatches += 1
                self.phase = "sweep"
                self.countdown = SWEEP_CYCLES
            return

        self.countdown -= 1
        if self.countdown == 0:
            self.phase = "stream"
            self.pair += 1
            self.beat = 0


def simulate(stream, mask):
    """stream: per pair, a list of four partition schedules. Returns first accepted beat per pair and stats."""
    partitions = [Partition(p, [pair[p] for pair in stream], mask) for p in range(4)]
    arrivals = deque()
    sent = 0
    total = BEATS * len(stream)
    first_beat = []
    idle = 0
    now = 0
    while any(p.pair < len(stream) for p in partitions):
        if sent < total:
            if all(p.ready for p in partitions):
                if sent % BEATS == 0:
                    first_beat.append(now)
                arrivals.append(now + 2)
                sent += 1
            elif all(p.phase == "stream" for p in partitions):
                idle += 1

        for partition in partitions:
            partition.step(now)

        landed = 0
        while arrivals and arrivals[0] == now:
            arrivals.popleft()
            landed += 1
        for partition in partitions:
            partition.occupancy += landed
            assert partition.occupancy <= BUFFER_BEATS, "input buffer overflow"
            partition.ready = BUFFER_BEATS - partition.occupancy >= READY_FREE
        now += 1

    return {
        "first_beat": first_beat,
        "end": now,
        "idle": idle,
        "stalls": [p.stalls for p in partitions],
        "flush": [p.flush_cycles for p in partitions],
        "mismatches": sum(p.mismatches for p in partitions),
    }


# workload preparation

def prepare_pair(test, reference, qoffset, rule):
    """Table traces of the eight matrices, independent of the bank hash."""
    traces = []
    for partition in range(4):
        matrices = []
        for patch in (test, reference):
            q = tde_model.quantize(patch, qoffset)
            writes, flush = table_trace(beat_updates(q, partition), rule)
            matrices.append((writes, flush, tde_model.glcm(q, partition)))
        traces.append(matrices)
    return traces


def schedule_pair(traces, mask):
    pair = []
    for (writes_t, flush_t, expected_t), (writes_r, flush_r, expected_r) in traces:
        pair.append({
            "beats": [beat_schedule(a, b, mask) for a, b in zip(writes_t, writes_r)],
            "flush": flush_schedule(flush_t, flush_r, mask),
            "expected": (expected_t, expected_r),
        })
    return pair


def conflict_keys(traces):
    """Per partition, the (test, reference) XOR of the two write-outs of each beat that has two (-1 if not)."""
    keys = []
    for (writes_t, _, _), (writes_r, _, _) in traces:
        xt = np.array([w[0][0] ^ w[1][0] if len(w) == 2 else -1 for w in writes_t])
        xr = np.array([w[0][0] ^ w[1][0] if len(w) == 2 else -1 for w in writes_r])
        both = (xt >= 0) | (xr >= 0)
        keys.append((xt[both], xr[both]))
    return keys


def stall_beats_all_hashes(keys):
    """Stalled beats of one partition for every subset mask 1..1023."""
    xt, xr = keys
    masks = np.arange(1, 1024)
    stall = np.zeros((len(xt), len(masks)), dtype=bool)
    for x in (xt, xr):
        has = x >= 0
        stall |= has[:, None] & (PARITY[(np.where(has, x, 0)[:, None]) & masks[None, :]] == 0)
    return stall.sum(axis=0)


def screen_job(job):
    seed, pairs_per_kind, kind, rule, qoffset = job
    screen = np.zeros((4, 1023), dtype=np.int64)
    for name, test, reference in workload.workload(seed, pairs_per_kind, (kind,)):
        for partition, keys in enumerate(conflict_keys(prepare_pair(test, reference, qoffset, rule))):
            screen[partition] += stall_beats_all_hashes(keys)
    return screen


def cycle_job(job):
    pairs, rule, mask, qoffset = job
    stream = [schedule_pair(prepare_pair(test, reference, qoffset, rule), mask) for test, reference in pairs]

    # one extra pair on each side, so that every pair of the list has a full interval
    result = simulate([stream[-1]] + stream + [stream[0]], mask)
    first = result["first_beat"]
    return {
        "intervals": [first[k + 1] - first[k] for k in range(1, len(first) - 1)],
        "stalls": np.array([s[1:-1] for s in result["stalls"]]),
        "flush": max(max(f[1:-1]) for f in result["flush"]),
        "idle": result["idle"],
        "mismatches": result["mismatches"],
    }


def adversarial_pairs(rng, mask, count):
    """Noise over every level, and noise over the levels whose bins all fall in bank 0."""
    allowed = [v for v in range(32) if not PARITY[(v << 5) & mask] and not PARITY[v & mask]]
    uniform = [(workload.uniform_noise(rng), workload.uniform_noise(rng)) for _ in range(count)]
    one_bank = [(workload.uniform_noise(rng, allowed), workload.uniform_noise(rng, allowed))
                for _ in range(count)]
    return {"noise": uniform, "noise_one_bank": one_bank}


def choose(totals, rules, margin):
    """Simplest rule, then fewest hash bits, whose stalls are within margin of the best."""
    best = min(totals[rule].min() for rule in rules)
    rule = next(r for r in rules if totals[r].min() <= best * (1 + margin))
    bits = np.array([bin(m).count("1") for m in range(1, 1024)])
    total = totals[rule]
    for width in range(1, 11):
        candidates = np.where((bits == width) & (total <= total.min() * (1 + margin)))[0]
        if len(candidates):
            return rule, int(candidates[np.argmin(total[candidates])]) + 1


def main():
    parser = argparse.ArgumentParser(description="Bank hash and replacement study of the partition update path.")
    parser.add_argument("--seeds", default="1,2,3", help="workload seeds of the screening")
    parser.add_argument("--holdout", default="4,5,6", help="seeds that check the choice")
    parser.add_argument("--pairs", type=int, default=16, help="pairs per pattern kind")
    parser.add_argument("--qoffset", type=int, default=0)
    parser.add_argument("--margin", type=float, default=0.03, help="accepted stall excess over the best")
    parser.add_argument("--compare", default="i0^j0", help="hashes run through the cycle model besides the chosen one")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--output", type=Path, default=Path("build/model/update_path.txt"))
    parser.add_argument("--cases", type=Path, help="run the cases listed in DIR/cases.txt with the given hash and rule")
    parser.add_argument("--hash", default="i0^j4^j3^j0")
    parser.add_argument("--rule", default="least_recent", choices=RULES + ("none",))
    args = parser.parse_args()
    started = time.time()

    if args.cases:
        for line in tde_model.read_lines(args.cases / "cases.txt"):
            name, _, qoffset = line.split()[:3]
            prefix = args.cases / name
            test = tde_model.patch_from_beats(tde_model.read_hex(f"{prefix}.test.hex"))
            reference = tde_model.patch_from_reference(tde_model.read_hex(f"{prefix}.ref.hex"))
            run = cycle_job(([(test, reference)], args.rule, hash_mask(args.hash), int(qoffset)))
            print(f"{name:20s} cycles {run['intervals'][0]:5d} stalls "
                  + " ".join(f"{v:5d}" for v in run["stalls"].ravel()) + f" matrix mismatches {run['mismatches']}")
        return

    rules = list(RULES)
    seeds = [int(s) for s in args.seeds.split(",")]
    kinds = workload.KINDS
    lines = []
    say = lines.append
    say(f"seeds {args.seeds}, {args.pairs} pairs per kind, QOFFSET {args.qoffset}, "
        f"{TABLE_ENTRIES}-entry table, saturation at {SATURATE}, {GLCM_LANES} lanes")

    # screening: stalled beats for every hash, from the table traces
    jobs = [(seed, args.pairs, kind, rule, args.qoffset) for rule in rules + ["none"] for seed in seeds for kind in kinds]
    with ProcessPoolExecutor(args.jobs) as pool:
        screens = list(pool.map(screen_job, jobs))
    by_rule = {}
    for (seed, _, kind, rule, _), screen in zip(jobs, screens):
        by_rule.setdefault(rule, {}).setdefault(kind, np.zeros((4, 1023), dtype=np.int64))
        by_rule[rule][kind] += screen
    totals = {rule: sum(s.sum(axis=0) for s in kinds_screen.values()) for rule, kinds_screen in by_rule.items()}
    rule, mask = choose(totals, rules, args.margin)
    compare = [hash_mask(text) for text in args.compare.split(",")]

    pair_count = len(seeds) * len(kinds) * args.pairs
    say("")
    say(f"screened stall cycles, sum of four partitions over {pair_count} pairs")
    bits = np.array([bin(m).count("1") for m in range(1, 1024)])
    for r in rules + ["none"]:
        total = totals[r]
        best = int(np.argmin(total)) + 1
        row = [f"best {hash_name(best)} {total[best - 1]}"]
        for width in (1, 2, 3):
            m = int(np.where(bits == width)[0][np.argmin(total[bits == width])]) + 1
            row.append(f"{width} bit {hash_name(m)} {total[m - 1]}")
        row += [f"{hash_name(m)} {total[m - 1]}" for m in compare + [mask]]
        say(f"  {r:13s} " + ", ".join(row))
    say(f"chosen: rule {rule}, bank = {hash_name(mask)}, word drops {BIT_NAMES[(mask & -mask).bit_length() - 1]}")

    # the best of 1023 hashes is picked on the screening seeds, so it is checked on other seeds
    holdout = [int(s) for s in args.holdout.split(",")]
    named = [mask] + compare + [int(np.where(bits == w)[0][np.argmin(totals[rule][bits == w])]) + 1 for w in (1, 2, 3)]
    jobs = [(seed, args.pairs, kind, r, args.qoffset) for r in rules for seed in holdout for kind in kinds]
    with ProcessPoolExecutor(args.jobs) as pool:
        screens = list(pool.map(screen_job, jobs))
    say(f"check on seeds {args.holdout}:")
    for r in rules:
        total = sum(s.sum(axis=0) for job, s in zip(jobs, screens) if job[3] == r)
        best = int(np.argmin(total)) + 1
        say(f"  {r:13s} best {hash_name(best)} {total[best - 1]}, "
            + ", ".join(f"{hash_name(m)} {total[m - 1]}" for m in named))

    say("")
    say("screened stall cycles per pair by pattern and partition (0, 45, 90, 135 degrees)")
    for r, m in [(rule, mask)] + [("oldest", c) for c in compare]:
        say(f"  {r} {hash_name(m)}")
        for kind in kinds:
            per_pair = by_rule[r][kind][:, m - 1] / (len(seeds) * args.pairs)
            say(f"    {kind:18s} " + " ".join(f"{v:6.2f}" for v in per_pair))

    # cycle model on the first seed
    pairs = workload.workload(seeds[0], args.pairs)
    configs = [(rule, mask)] + [(r, m) for r in rules + ["none"] for m in compare + [mask] if (r, m) != (rule, mask)]
    jobs = [([(t, ref) for k, t, ref in pairs if k == kind], r, m, args.qoffset)
            for r, m in configs for kind in kinds]
    with ProcessPoolExecutor(args.jobs) as pool:
        runs = list(pool.map(cycle_job, jobs))

    say("")
    say(f"cycle model, seed {seeds[0]}: cycles per pair worst / mean against {TARGET}, "
        "partition stall cycles per pair (mean)")
    for n, (r, m) in enumerate(configs):
        block = runs[n * len(kinds):(n + 1) * len(kinds)]
        intervals = [v for run in block for v in run["intervals"]]
        mismatches = sum(run["mismatches"] for run in block)
        stalls = np.mean([run["stalls"].mean() for run in block])
        say(f"  {r:13s} {hash_name(m):12s} worst {max(intervals):5d} mean {np.mean(intervals):7.1f} "
            f"stalls {stalls:6.2f} flush {max(run['flush'] for run in block)} matrix mismatches {mismatches}")
        if n == 0:
            for kind, run in zip(kinds, block):
                say(f"      {kind:18s} worst {max(run['intervals']):5d} mean {np.mean(run['intervals']):7.1f} "
                    f"stalls " + " ".join(f"{v:6.2f}" for v in run["stalls"].mean(axis=1))
                    + f" front-end idle {run['idle'] / args.pairs:6.2f}")

    say("")
    say("adversarial patterns, not part of the workload")
    rng = np.random.default_rng(seeds[0] + 1000)
    for name, adv in adversarial_pairs(rng, mask, 2).items():
        run = cycle_job((adv, rule, mask, args.qoffset))
        say(f"  {name:15s} worst {max(run['intervals']):5d} mean {np.mean(run['intervals']):7.1f} stalls "
            + " ".join(f"{v:7.1f}" for v in run["stalls"].mean(axis=1)) + f" matrix mismatches {run['mismatches']}")

    say("")
    say(f"runtime {time.time() - started:.0f} s with {args.jobs} jobs")
    text = "\n".join(lines)
    print(text)
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text + "\n")


if __name__ == "__main__":
    main()
