import sys
from collections import Counter
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import ddu_model as model  # noqa: E402
import gen_cases  # noqa: E402

SAME_ID = 0x0123456789ABCDEF


def beats_of(ids, table=0, last=True):
    count = len(ids) // model.LANES
    return [model.Beat(tuple(ids[8 * beat:8 * beat + 8]), table, last and beat == count - 1) for beat in range(count)]


# hash

@pytest.mark.parametrize("identifier, salt, key", [
    (0, 0, 0x00000000),
    (1, 0, 0x9E3779B1),
    (0, 1, 0x9E3779B1),
    (0x0000000100000000, 0, 0x9E3779B1),
    (0x0000000100000001, 0, 0x00000000),
    (2, 0, 0x3C6EF362),
    (0xFFFFFFFF, 0, 0x61C8864F),
    (0x1234567812345678, 5, 0x17156075),
])
def test_hash_known_answers(identifier, salt, key):
    assert model.hash_key(identifier, salt) == key


def test_shard_and_sub_bucket():
    assert (model.shard_of(0x9E3779B1), model.sub_bucket_of(0x9E3779B1)) == (2, 7)
    assert (model.shard_of(0x3C6EF362), model.sub_bucket_of(0x3C6EF362)) == (0, 15)
    assert (model.shard_of(0x61C8864F), model.sub_bucket_of(0x61C8864F)) == (1, 8)
    assert (model.shard_of(0x17156075), model.sub_bucket_of(0x17156075)) == (0, 5)


def test_csd_recoding():
    digits = model.csd_digits(model.MULTIPLIER)
    assert len(digits) == 32
    assert model.csd_value(digits) == model.MULTIPLIER
    assert sum(1 for digit in digits if digit) == 11
    assert all(not (left and right) for left, right in zip(digits, digits[1:]))
    for identifier in (1, 0xDEADBEEF, 0xFFFFFFFF):
        product = sum(digit * (identifier << shift) for shift, digit in enumerate(digits)) & model.MASK32
        assert product == model.hash_key(identifier, 0)


# beats

def test_sub_bucket_beat_layout():
    low = 0x9E3779B1
    high = 0x9E3779B1 + 1
    records = [model.Record(high, 5), model.Record(low, 9), model.Record(low, 2)]
    beat = model.sub_bucket_beat(records, 7, table=5, batch=19, last=True)
    assert beat.uk == low | (high << 32)
    entries = 0x802 | (0x809 << 12) | (0x905 << 24)
    assert beat.im == entries | (2 << 96) | (3 << 100) | (7 << 104) | (1 << 109) | (5 << 110) | (3 << 116)


def test_empty_stack_beat():
    result = model.run_top(beats_of([SAME_ID] * 8, table=5), [0] * model.TABLES)
    stack = model.shard_of(model.hash_key(SAME_ID, 0))
    for other in set(range(model.STACKS)) - {stack}:
        assert result.streams()[other] == [model.OutputBeat(0, (1 << 109) | (5 << 110))]
    later = model.run_top(beats_of([SAME_ID] * 8, table=5) * 4, [0] * model.TABLES)
    assert later.streams()[(stack + 1) % 4][3] == model.OutputBeat(0, (1 << 109) | (5 << 110) | (3 << 116))


# framing

def test_full_batch_with_tlast():
    result = model.run_top(beats_of(list(range(256))))
    assert len(result.batches) == 1
    assert result.counters.protocol_errors == 0
    assert result.batches[0].beats == 32


def test_early_tlast():
    stimulus = beats_of(list(range(24))) + beats_of(list(range(16)))
    result = model.run_top(stimulus)
    assert [batch.beats for batch in result.batches] == [3, 2]
    assert result.counters.protocol_errors == 2
    assert sorted(record.position for stack in range(4) for record in result.batches[1].records(stack)) == list(range(16))


def test_missing_tlast_ends_at_32_beats():
    result = model.run_top(beats_of(list(range(320)), last=False))
    assert [batch.beats for batch in result.batches] == [32]
    assert result.open_batch.beats == 8
    assert result.counters.protocol_errors == 1
    assert result.counters.beats == 40
    assert result.counters.batches == 1


def test_tuser_change_keeps_first_table():
    stimulus = beats_of(list(range(32)), table=4)
    stimulus[2] = model.Beat(stimulus[2].ids, 9, False)
    stimulus += beats_of(list(range(8)), table=9)
    result = model.run_top(stimulus)
    assert [batch.table for batch in result.batches] == [4, 9]
    assert [batch.protocol_errors for batch in result.batches] == [2, 1]


def test_salt_write_applies_from_next_batch():
    first = beats_of([7] * 16, table=3)
    second = beats_of([7] * 8, table=3)
    stimulus = [first[0], model.RingWrite(3, 0x55), first[1]] + second
    result = model.run_top(stimulus, [0x11] * model.TABLES)
    assert [batch.salt for batch in result.batches] == [0x11, 0x55]
    assert result.batches[1].keys[0] == model.hash_key(7, 0x55)


def test_counter_clear_between_batches():
    stimulus = beats_of([1] * 8) + [model.RingWrite(0x40, 0), model.RingWrite(0x48 + 8 * 2, 0)] + beats_of([1] * 16)
    result = model.run_top(stimulus)
    assert result.counters.beats == 2
    assert result.counters.batches == 2
    assert result.counters.protocol_errors == 2
    stack = model.shard_of(model.hash_key(1, 0))
    assert stack == 2
    assert result.partitions[2].counters.records_in == 16
    assert result.partitions[2].counters.batches_drained == 2



# counters

@pytest.mark.parametrize("count, step, wrapped, saturated", [
    (5, 3, 8, 8),
    (model.MASK32 - 3, 3, model.MASK32, model.MASK32),
    (model.MASK32 - 3, 4, 0, model.MASK32),
    (model.MASK32 - 1, 8, 6, model.MASK32),
    (model.MASK32, 0, model.MASK32, model.MASK32),
    (model.MASK32, 1, 0, model.MASK32),
])
def test_counter_step(count, step, wrapped, saturated):
    assert model.counter_add(count, step) == wrapped
    assert model.counter_add(count, step, saturating=True) == saturated


def test_partition_counters_saturate():
    batch = {"records_in": 1 << 31, "unique_keys_low": 1 << 31, "unique_keys_high": 1 << 31,
             "pass_through_records": 3, "batches_drained": 1}
    wrapped = model.sum_counters([batch, batch])
    assert (wrapped.records_in, wrapped.unique_keys_out) == (0, 0)
    saturated = model.sum_counters([batch, batch], saturating=True)
    assert (saturated.records_in, saturated.unique_keys_out) == (model.MASK32, model.MASK32)
    assert saturated.pass_through_records == 6
    assert saturated.unique_keys_range == (1 << 32, 1 << 32)


def test_partition_counter_holds_until_cleared():
    total = model.PartitionCounters(records_in=model.MASK32 - 2)
    model.add_counters(total, {"records_in": 4, "unique_keys_low": 0, "unique_keys_high": 0,
                               "pass_through_records": 0}, saturating=True)
    assert total.records_in == model.MASK32
    model.add_counters(total, {"records_in": 4, "unique_keys_low": 0, "unique_keys_high": 0,
                               "pass_through_records": 0}, saturating=True)
    assert total.records_in == model.MASK32
    total.records_in = 0
    model.add_counters(total, {"records_in": 4, "unique_keys_low": 0, "unique_keys_high": 0,
                               "pass_through_records": 0}, saturating=True)
    assert total.records_in == 4


def test_saturating_counters_agree_below_the_top():
    stimulus = beats_of([1] * 8) + [model.RingWrite(0x40, 0), model.RingWrite(0x48 + 8 * 2, 0)] + beats_of([1] * 16)
    wrapping = model.run_top(stimulus)
    saturating = model.run_top(stimulus, saturating=True)
    assert saturating.counters == wrapping.counters
    assert [part.counters for part in saturating.partitions] == [part.counters for part in wrapping.partitions]


# overflow: 256 equal ids

@pytest.fixture
def equal_ids():
    result = model.run_top(beats_of([SAME_ID] * 256, table=6), [0x1234] * model.TABLES)
    key = model.hash_key(SAME_ID, 0x1234)
    return result, key, model.shard_of(key)


def equal_stream(key, stored_positions, table=6):
    sub_bucket = model.sub_bucket_of(key)
    stored = [model.Record(key, position) for position in stored_positions]
    passed = [model.Record(key, position) for position in range(256) if position not in stored_positions]
    beats = [model.pass_through_beat(passed[index:index + 8], table, 0, False) for index in range(0, len(passed), 8)]
    beats.append(model.sub_bucket_beat(stored, sub_bucket, table, 0, True))
    return beats


def test_equal_ids_counters(equal_ids):
    result, key, stack = equal_ids
    partition = result.partitions[stack]
    assert partition.overflow
    assert partition.stream is None
    assert partition.counters.records_in == 256
    assert partition.counters.unique_keys_out == 1
    assert partition.counters.pass_through_records == 248
    assert partition.counters.batches_drained == 1


def test_equal_ids_checker_accepts(equal_ids):
    result, key, stack = equal_ids
    for stored in (range(8), range(248, 256), range(0, 256, 32)):
        beats = equal_stream(key, list(stored))
        assert result.partitions[stack].check(beats) == []
        assert model.stream_counters(beats) == {"unique_keys_out": 1, "pass_through_records": 248, "batches_drained": 1}
    streams = [result.partitions[other].stream or equal_stream(key, list(range(8))) for other in range(4)]
    assert result.check(streams) == []


def test_equal_ids_checker_rejects(equal_ids):
    result, key, stack = equal_ids
    partition = result.partitions[stack]
    good = equal_stream(key, list(range(8)))

    missing = list(good)
    missing[0] = model.pass_through_beat([model.Record(key, position) for position in range(8, 15)], 6, 0, False)
    assert partition.check(missing) == ["batch 0: pass-through records: 1 missing, 0 extra"]

    duplicated = good[:-1] + [model.pass_through_beat([model.Record(key, 8)], 6, 0, False), good[-1]]
    assert partition.check(duplicated) == ["batch 0: pass-through records: 0 missing, 1 extra"]

    unflagged = good[:-1] + [model.sub_bucket_beat([model.Record(key, p) for p in range(8)], model.sub_bucket_of(key), 6, 0, False)]
    assert any("no last beat" in message for message in partition.check(unflagged))

    nine = good[:-1] + [model.sub_bucket_beat([model.Record(key, p) for p in range(7)], model.sub_bucket_of(key), 6, 0, True)]
    assert partition.check(nine)

    streams = [result.partitions[other].stream or missing for other in range(4)]
    assert result.check(streams)


def test_arrival_order_fixes_stored_records(equal_ids):
    result, key, stack = equal_ids
    partition = model.run_partition(model.port_events(result, stack))
    assert partition.counters.pass_through_records == 248
    assert partition.check(equal_stream(key, list(range(8)))) == []
    assert partition.check(equal_stream(key, list(range(248, 256))))


def test_malformed_beats_rejected():
    key = 0x9E3779B1
    good = model.sub_bucket_beat([model.Record(key, 1), model.Record(key + 1, 2)], 7, 0, 0, True)
    assert model.check_beat(good, 2)[0] == []
    assert model.check_beat(good, 1)[0]
    swapped = model.OutputBeat((key + 1) | (key << 32), good.im)
    assert model.check_beat(swapped, 2)[0]
    wide = model.OutputBeat(good.uk, good.im | (1 << 125))
    assert model.check_beat(wide, 2)[0]


# partition entry

def test_partition_events():
    key = 0x9E3779B1
    events = [
        model.PortRecord(key, 3, 1, 0),
        model.PortRecord(key, 4, 2, 1),
        model.Close(0, 1),
        model.PortRecord(key, 9, 2, 1),
        model.Close(1, 2),
        model.Close(2, 7),
    ]
    partition = model.run_partition(events)
    stream = partition.stream
    assert [model.unpack_im(beat.im)["batch"] for beat in stream] == [0, 1, 2]
    assert [model.unpack_im(beat.im)["table"] for beat in stream] == [1, 2, 7]
    assert model.unpack_im(stream[1].im)["record_count"] == 2
    assert model.unpack_im(stream[2].im)["record_count"] == 0
    assert partition.check(stream) == []
    assert partition.check(stream[:2])
    assert partition.check([stream[1], stream[0], stream[2]])
    with pytest.raises(model.ModelError):
        model.run_partition([model.PortRecord(key, 0, 0, 2)])


def test_next_batch_pass_through_may_lead():
    key = 0x9E3779B1
    events = [model.PortRecord(key, position, 0, 0) for position in range(9)]
    events += [model.PortRecord(key, position, 0, 1) for position in range(10)]
    events += [model.Close(0, 0), model.Close(1, 0)]
    partition = model.run_partition(events)
    sub_bucket = model.sub_bucket_of(key)
    first = [model.Record(key, position) for position in range(9)]
    second = [model.Record(key, position) for position in range(10)]
    early = model.pass_through_beat(second[8:], 0, 1, False)
    stream = [model.pass_through_beat(first[8:], 0, 0, False), early,
              model.sub_bucket_beat(first[:8], sub_bucket, 0, 0, True),
              model.sub_bucket_beat(second[:8], sub_bucket, 0, 1, True)]
    assert partition.check(stream) == []
    late_read = [stream[0], stream[3], stream[2]]
    assert partition.check(late_read)


# vector files

def test_case_round_trip(tmp_path):
    beats, result = gen_cases.generate("short_batches", tmp_path / "first")
    case = model.read_case(tmp_path / "first")
    assert case.beats == beats
    assert case.streams == result.streams()
    model.write_case(tmp_path / "second", case.beats, case.salts, "python3 model/gen_cases.py short_batches")
    for name in sorted(path.name for path in (tmp_path / "first").iterdir()):
        assert (tmp_path / "first" / name).read_bytes() == (tmp_path / "second" / name).read_bytes()


def test_overflowing_case_refused(tmp_path):
    with pytest.raises(model.SubBucketOverflow):
        model.write_case(tmp_path / "equal", beats_of([SAME_ID] * 72), [0] * model.TABLES, "none")


@pytest.mark.parametrize("name", sorted(gen_cases.CASES))
def test_committed_cases(name, tmp_path):
    directory = ROOT / "tests" / "cases" / name
    case = model.read_case(directory)
    result = model.run_top(case.beats, case.salts)
    assert not result.overflow
    assert result.open_batch is None
    assert case.streams == result.streams()
    assert case.sizes == [len(case.beats)] + [len(stream) for stream in case.streams]
    assert result.check(case.streams) == []
    gen_cases.generate(name, tmp_path)
    for path in directory.iterdir():
        assert path.read_bytes() == (tmp_path / path.name).read_bytes()


def test_balanced_case_shape():
    case = model.read_case(ROOT / "tests" / "cases" / "balanced")
    result = model.run_top(case.beats, case.salts)
    assert len(result.batches) >= 32
    assert result.counters.protocol_errors == 0
    for batch in result.batches:
        assert batch.beats == 32
        assert [len(batch.records(stack)) for stack in range(4)] == [64] * 4
        assert len(set(batch.ids)) < 256


def test_short_batches_case_shape():
    case = model.read_case(ROOT / "tests" / "cases" / "short_batches")
    result = model.run_top(case.beats, case.salts)
    lengths = [batch.beats for batch in result.batches]
    assert min(lengths) == 1 and max(lengths) == 32
    assert any(beat.table != result.batches[0].table for beat in case.beats)
    assert any(set(Counter(model.shard_of(key) for key in batch.keys)) == {2} and batch.beats == 16
               for batch in result.batches)
    empty = (1 << 109)
    assert any(beat.uk == 0 and beat.im & ((1 << 110) - 1) == empty for stream in case.streams for beat in stream)
