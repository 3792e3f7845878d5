import argparse
import random
import sys
from pathlib import Path

import ddu_model as model

CASES_DIRECTORY = Path(__file__).resolve().parents[1] / "tests" / "cases"


class IdSource:
    """Random 64-bit ids sorted by the shard and sub-bucket that their key takes under one salt."""

    def __init__(self, rng, salt):
        self.rng = rng
        self.salt = salt
        self.pools = {}

    def take(self, stack, sub_bucket):
        pool = self.pools.setdefault((stack, sub_bucket), [])
        while not pool:
            identifier = self.rng.getrandbits(64)
            key = model.hash_key(identifier, self.salt)
            self.pools.setdefault((model.shard_of(key), model.sub_bucket_of(key)), []).append(identifier)
        return pool.pop()


class Builder:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.salts = [self.rng.getrandbits(32) for _ in range(model.TABLES)]
        self.sources = {}
        self.beats = []

    def ids(self, table, targets, duplicates):
        source = self.sources.setdefault(table, IdSource(self.rng, self.salts[table]))
        ids = []
        earlier = {}
        for target in targets:
            seen = earlier.setdefault(target, [])
            if seen and self.rng.random() < duplicates:
                identifier = self.rng.choice(seen)
            else:
                identifier = source.take(*target)
            seen.append(identifier)
            ids.append(identifier)
        return ids

    def batch(self, table, targets, duplicates=0.1, tusers=None, last=True):
        if len(targets) % model.LANES:
            raise ValueError("targets must fill whole beats")
        ids = self.ids(table, targets, duplicates)
        count = len(ids) // model.LANES
        tusers = tusers or [table] * count
        for beat in range(count):
            lanes = tuple(ids[model.LANES * beat:model.LANES * (beat + 1)])
            self.beats.append(model.Beat(lanes, tusers[beat], last and beat == count - 1))

    # target lists: one (stack, sub-bucket) a position, never more than SLOTS a sub-bucket

    def balanced_targets(self):
        targets = []
        for stack in range(model.STACKS):
            counts = [4] * model.SUB_BUCKETS
            for _ in range(200):
                source = self.rng.randrange(model.SUB_BUCKETS)
                destination = self.rng.randrange(model.SUB_BUCKETS)
                if counts[source] > 0 and counts[destination] < model.SLOTS:
                    counts[source] -= 1
                    counts[destination] += 1
            for sub_bucket, count in enumerate(counts):
                targets.extend([(stack, sub_bucket)] * count)
        self.rng.shuffle(targets)
        return targets

    def random_targets(self, size, stacks=range(model.STACKS)):
        counts = {}
        targets = []
        for _ in range(size):
            while True:
                target = (self.rng.choice(list(stacks)), self.rng.randrange(model.SUB_BUCKETS))
                if counts.get(target, 0) < model.SLOTS:
                    break
            counts[target] = counts.get(target, 0) + 1
            targets.append(target)
        return targets

    def full_stack_targets(self, stack):
        targets = [(stack, sub_bucket) for sub_bucket in range(model.SUB_BUCKETS) for _ in range(model.SLOTS)]
        self.rng.shuffle(targets)
        return targets


def smoke(builder):
    builder.batch(1, builder.random_targets(16))
    builder.batch(2, builder.random_targets(24))


def balanced(builder):
    tables = [0, 9, 33, 62]
    for _ in range(32):
        builder.batch(builder.rng.choice(tables), builder.balanced_targets())


def short_batches(builder):
    # one beat, stack 2 left empty
    builder.batch(3, [(0, 5), (0, 5), (1, 0), (1, 15), (1, 7), (3, 2), (3, 2), (3, 9)], duplicates=0.5)

    # tuser changes on beat 3 of 5
    builder.batch(7, builder.random_targets(40), tusers=[7, 7, 8, 7, 7])

    # every key in stack 2, every sub-bucket exactly full
    builder.batch(12, builder.full_stack_targets(2), duplicates=0.3)

    # 32 beats without tlast, then a regular one on another table
    builder.batch(12, builder.balanced_targets(), last=False)
    builder.batch(40, builder.balanced_targets())

    # two beats, tuser changes on the second
    builder.batch(63, builder.random_targets(16), tusers=[63, 0])

    # eight copies of one id fill one sub-bucket
    builder.batch(0, [(1, 3)] * 8, duplicates=1.0)

    # one beat on stacks 0 and 3 only
    builder.batch(5, builder.random_targets(8, stacks=(0, 3)))


CASES = {
    "smoke": (smoke, 11),
    "balanced": (balanced, 22),
    "short_batches": (short_batches, 33),
}


def generate(name, directory):
    build, seed = CASES[name]
    builder = Builder(seed)
    build(builder)
    result = model.write_case(directory, builder.beats, builder.salts, "python3 model/gen_cases.py %s" % name)
    for partition in result.partitions:
        for batch in partition.batches:
            if batch.overflows():
                raise model.SubBucketOverflow("%s: batch %d overflows" % (name, batch.number))
    return builder.beats, result


def main(arguments):
    parser = argparse.ArgumentParser(description="Write the test vectors of tests/cases from the reference model.")
    parser.add_argument("names", nargs="*", help="cases to write: %s (default all)" % ", ".join(sorted(CASES)))
    parser.add_argument("--out", type=Path, default=CASES_DIRECTORY, help="folder that receives one folder per case")
    options = parser.parse_args(arguments)
    unknown = set(options.names) - set(CASES)
    if unknown:
        parser.error("unknown case %s" % ", ".join(sorted(unknown)))
    for name in options.names or sorted(CASES):
        beats, result = generate(name, options.out / name)
        sizes = [len(stream) for stream in result.streams()]
        print("%s: %d beats, %d batches, %d protocol errors, stack beats %s" % (
            name, len(beats), len(result.batches), result.counters.protocol_errors, sizes))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
