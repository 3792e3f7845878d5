from collections import Counter
from dataclasses import dataclass, field
from pathlib import Path

LANES = 8
STACKS = 4
SUB_BUCKETS = 16
SLOTS = 8
BATCH_BEATS = 32
TABLES = 64
MULTIPLIER = 0x9E3779B1
MASK32 = (1 << 32) - 1
MASK64 = (1 << 64) - 1

ADDRESS_BEATS = 0x40
ADDRESS_BATCHES = 0x41
ADDRESS_STALLS = 0x42
ADDRESS_ERRORS = 0x43
ADDRESS_PARTITION_BASE = 0x48
PARTITION_COUNTER_NAMES = ("records_in", "unique_keys_out", "pass_through_records", "batches_drained")


class ModelError(Exception):
    pass


class SubBucketOverflow(ModelError):
    pass


# hash

def fold(identifier):
    return ((identifier >> 32) ^ identifier) & MASK32


def hash_key(identifier, salt):
    return ((fold(identifier) ^ salt) * MULTIPLIER) & MASK32


def counter_add(count, step, saturating=False):
    """A register-ring counter after a step: it wraps, or holds at all ones where it saturates."""
    total = count + step
    return min(total, MASK32) if saturating else total & MASK32


def shard_of(key):
    return (key >> 30) & 0x3


def sub_bucket_of(key):
    return (key >> 26) & 0xF


# The multiplier is recoded into canonical signed digits (A survey of multiplication and division
# methods, section 2.1), and the hardware sums the shifted copies in carry-save form (sections 2.4 and 2.5).
def csd_digits(value, width=32):
    """Canonical signed digits of value, least significant first, each -1, 0 or 1."""
    digits = []
    while value:
        if value & 1:
            digit = 2 - (value & 3)
            value -= digit
        else:
            digit = 0
        digits.append(digit)
        value >>= 1
    if len(digits) > width:
        raise ModelError("recoding needs more than %d digits" % width)
    return digits + [0] * (width - len(digits))


def csd_value(digits):
    return sum(digit << position for position, digit in enumerate(digits))


# stimulus

@dataclass(frozen=True)
class Beat:
    ids: tuple
    table: int
    last: bool

    def __post_init__(self):
        if len(self.ids) != LANES:
            raise ModelError("a beat carries %d ids" % LANES)


@dataclass(frozen=True)
class RingWrite:
    address: int
    data: int


@dataclass(frozen=True)
class Record:
    key: int
    position: int


@dataclass(frozen=True)
class PortRecord:
    key: int
    position: int
    table: int
    batch: int


@dataclass(frozen=True)
class Close:
    batch: int
    table: int


# output beats

@dataclass(frozen=True)
class ImBeat:
    entries: tuple = ()
    unique_count: int = 0
    record_count: int = 0
    sub_bucket: int = 0
    pass_through: bool = False
    last: bool = False
    table: int = 0
    batch: int = 0


@dataclass(frozen=True)
class OutputBeat:
    uk: int
    im: int


def pack_uk(keys):
    if len(keys) > SLOTS:
        raise ModelError("a uk beat holds %d keys" % SLOTS)
    word = 0
    for lane, key in enumerate(keys):
        word |= (key & MASK32) << (32 * lane)
    return word


def unpack_uk(word):
    return [(word >> (32 * lane)) & MASK32 for lane in range(SLOTS)]


def pack_im(beat):
    word = 0
    for index, (lane, position) in enumerate(beat.entries):
        word |= (0x800 | (lane << 8) | position) << (12 * index)
    word |= beat.unique_count << 96
    word |= beat.record_count << 100
    word |= beat.sub_bucket << 104
    word |= int(beat.pass_through) << 108
    word |= int(beat.last) << 109
    word |= beat.table << 110
    word |= (beat.batch % 16) << 116
    return word


def unpack_im(word):
    """Decode an im word; entries lists (valid, lane, position) for all eight slots."""
    entries = []
    for index in range(SLOTS):
        entry = (word >> (12 * index)) & 0xFFF
        entries.append((entry >> 11, (entry >> 8) & 0x7, entry & 0xFF))
    return {
        "entries": entries,
        "unique_count": (word >> 96) & 0xF,
        "record_count": (word >> 100) & 0xF,
        "sub_bucket": (word >> 104) & 0xF,
        "pass_through": (word >> 108) & 1,
        "last": (word >> 109) & 1,
        "table": (word >> 110) & 0x3F,
        "batch": (word >> 116) & 0xF,
        "spare": word >> 120,
    }


def sub_bucket_beat(records, sub_bucket, table, batch, last):
    ordered = sorted(records, key=lambda record: (record.key, record.position))
    keys = sorted({record.key for record in ordered})
    lane_of = {key: lane for lane, key in enumerate(keys)}
    entries = tuple((lane_of[record.key], record.position) for record in ordered)
    im = ImBeat(entries, len(keys), len(ordered), sub_bucket, False, last, table, batch)
    return OutputBeat(pack_uk(keys), pack_im(im))


def pass_through_beat(records, table, batch, last):
    entries = tuple((lane, record.position) for lane, record in enumerate(records))
    im = ImBeat(entries, len(records), len(records), 0, True, last, table, batch)
    return OutputBeat(pack_uk([record.key for record in records]), pack_im(im))


def empty_beat(table, batch):
    return OutputBeat(0, pack_im(ImBeat(last=True, table=table, batch=batch)))


# partition level

@dataclass
class PartitionBatch:
    number: int
    table: int
    records: list

    def by_sub_bucket(self):
        groups = {}
        for record in self.records:
            groups.setdefault(sub_bucket_of(record.key), []).append(record)
        return dict(sorted(groups.items()))

    def overflows(self):
        return any(len(group) > SLOTS for group in self.by_sub_bucket().values())


def stored_records(group, arrival_order):
    """Records of one sub-bucket that are stored, or None where the choice is free."""
    if len(group) <= SLOTS:
        return group
    if arrival_order:
        return group[:SLOTS]
    return None


def unique_range(group, arrival_order):
    stored = stored_records(group, arrival_order)
    if stored is not None:
        distinct = len({record.key for record in stored})
        return distinct, distinct
    counts = sorted(Counter(record.key for record in group).values(), reverse=True)
    taken = 0
    low = 0
    for count in counts:
        taken += count
        low += 1
        if taken >= SLOTS:
            break
    return low, min(SLOTS, len(counts))


def batch_counters(batch, arrival_order):
    groups = batch.by_sub_bucket().values()
    low = 0
    high = 0
    for group in groups:
        group_low, group_high = unique_range(group, arrival_order)
        low += group_low
        high += group_high
    passed = sum(max(0, len(group) - SLOTS) for group in groups)
    return {
        "records_in": len(batch.records),
        "unique_keys_low": low,
        "unique_keys_high": high,
        "pass_through_records": passed,
        "batches_drained": 1,
    }


def expected_stream(batches):
    """Beats of one stack's streams; raises SubBucketOverflow where a sub-bucket overflows."""
    beats = []
    for batch in batches:
        groups = batch.by_sub_bucket()
        if not groups:
            beats.append(empty_beat(batch.table, batch.number))
            continue
        for sub_bucket, group in groups.items():
            if len(group) > SLOTS:
                raise SubBucketOverflow("batch %d sub-bucket %d holds %d records" % (batch.number, sub_bucket, len(group)))
        final = list(groups)[-1]
        for sub_bucket, group in groups.items():
            beats.append(sub_bucket_beat(group, sub_bucket, batch.table, batch.number, sub_bucket == final))
    return beats


@dataclass
class PartitionCounters:
    records_in: int = 0
    unique_keys_out: int | None = 0
    unique_keys_range: tuple = (0, 0)
    pass_through_records: int = 0
    batches_drained: int = 0


def sum_counters(per_batch, saturating=False):
    low = sum(counts["unique_keys_low"] for counts in per_batch)
    high = sum(counts["unique_keys_high"] for counts in per_batch)
    return PartitionCounters(
        records_in=counter_add(0, sum(counts["records_in"] for counts in per_batch), saturating),
        unique_keys_out=counter_add(0, low, saturating) if low == high else None,
        unique_keys_range=(low, high),
        pass_through_records=counter_add(0, sum(counts["pass_through_records"] for counts in per_batch), saturating),
        batches_drained=counter_add(0, len(per_batch), saturating),
    )


@dataclass
class PartitionResult:
    batches: list
    pending: dict
    counters: PartitionCounters
    arrival_order: bool
    stack: int | None = None

    @property
    def overflow(self):
        return any(batch.overflows() for batch in self.batches)

    @property
    def stream(self):
        return None if self.overflow else expected_stream(self.batches)

    def check(self, beats):
        return check_stream(self.batches, beats, self.stack, self.arrival_order)


def partition_batches(events):
    """Group port records into batches by the close tokens; returns (batches, records of unclosed batches)."""
    closed = 0
    pending = {}
    batches = []
    for event in events:
        if isinstance(event, PortRecord):
            if event.batch == closed % 4:
                number = closed
            elif event.batch == (closed + 1) % 4:
                number = closed + 1
            else:
                raise ModelError("record of batch tag %d while batch %d is open" % (event.batch, closed))
            pending.setdefault(number, []).append(Record(event.key, event.position))
        elif isinstance(event, Close):
            if event.batch != closed % 4:
                raise ModelError("close of batch tag %d while batch %d is open" % (event.batch, closed))
            batches.append(PartitionBatch(closed, event.table, pending.pop(closed, [])))
            closed += 1
        else:
            raise ModelError("unknown partition event %r" % (event,))
    return batches, pending


def run_partition(events, arrival_order=True, saturating=False):
    batches, pending = partition_batches(events)
    counters = sum_counters([batch_counters(batch, arrival_order) for batch in batches], saturating)
    return PartitionResult(batches, pending, counters, arrival_order)


# stream checker

def check_beat(beat, stack):
    errors = []
    keys = unpack_uk(beat.uk)
    im = unpack_im(beat.im)
    count = im["record_count"]
    unique = im["unique_count"]
    entries = im["entries"]
    if beat.uk >> 256 or im["spare"]:
        errors.append("bits beyond the beat width")
    if count > SLOTS or unique > count:
        errors.append("counts %d unique of %d records" % (unique, count))
        return errors, []
    for index, (valid, lane, position) in enumerate(entries):
        if index < count and not valid:
            errors.append("entry %d not valid" % index)
        if index >= count and (valid or lane or position):
            errors.append("entry %d past the record count not zero" % index)
    if any(keys[unique:]):
        errors.append("uk lanes past the unique count not zero")
    records = [Record(keys[lane], position) for _, lane, position in entries[:count]]

    if im["pass_through"]:
        if im["sub_bucket"] or count == 0 or unique != count:
            errors.append("pass-through beat fields")
        if any(lane != index for index, (_, lane, _) in enumerate(entries[:count])):
            errors.append("pass-through entry lanes not in order")
    elif count == 0:
        if unique or im["sub_bucket"] or beat.uk or not im["last"]:
            errors.append("empty beat fields")
    else:
        distinct = keys[:unique]
        if any(left >= right for left, right in zip(distinct, distinct[1:])):
            errors.append("uk keys not strictly ascending")
        if {lane for _, lane, _ in entries[:count]} != set(range(unique)):
            errors.append("entries do not use every unique lane")
        order = [(record.key, record.position) for record in records]
        if order != sorted(order):
            errors.append("entries not in ascending key and position order")
        if any(sub_bucket_of(record.key) != im["sub_bucket"] for record in records):
            errors.append("key outside the beat's sub-bucket")
    if stack is not None and any(shard_of(record.key) != stack for record in records):
        errors.append("key of another stack")
    return errors, records


def check_stream(batches, beats, stack=None, arrival_order=False):
    """Return the faults of one stack's stream against its batches; an empty list accepts it."""
    errors = []
    assigned = {batch.number: [] for batch in batches}
    current = 0
    for index, beat in enumerate(beats):
        beat_errors, records = check_beat(beat, stack)
        errors.extend("beat %d: %s" % (index, message) for message in beat_errors)
        im = unpack_im(beat.im)
        if current >= len(batches):
            errors.append("beat %d: after the last batch" % index)
            continue
        batch = batches[current]
        if im["batch"] == batch.number % 16:
            target = batch
        elif current + 1 < len(batches) and im["batch"] == (batch.number + 1) % 16:
            target = batches[current + 1]
            if not im["pass_through"] or im["last"]:
                errors.append("beat %d: batch %d beat before batch %d ended" % (index, target.number, batch.number))
        else:
            errors.append("beat %d: batch number %d while batch %d is draining" % (index, im["batch"], batch.number))
            continue
        if im["table"] != target.table:
            errors.append("beat %d: table %d, batch table %d" % (index, im["table"], target.table))
        assigned[target.number].append((index, im, records))
        if im["last"] and target is batch:
            current += 1
    for batch in batches[current:]:
        errors.append("batch %d: no last beat" % batch.number)

    for batch in batches:
        errors.extend("batch %d: %s" % (batch.number, message)
                      for message in check_batch(batch, assigned[batch.number], arrival_order))
    return errors


def check_batch(batch, assigned, arrival_order):
    errors = []
    groups = batch.by_sub_bucket()
    stored = {}
    passed = Counter()
    order = []
    kinds = []
    for _, im, records in assigned:
        if im["pass_through"]:
            passed.update(records)
            kinds.append("pass")
        elif im["record_count"] == 0:
            kinds.append("empty")
        else:
            if im["sub_bucket"] in stored:
                errors.append("sub-bucket %d read twice" % im["sub_bucket"])
            stored.setdefault(im["sub_bucket"], Counter()).update(records)
            order.append(im["sub_bucket"])
            kinds.append("read")
    if order != sorted(order):
        errors.append("sub-buckets not read in ascending order")

    if kinds:
        wanted = "read" if order else ("pass" if passed else "empty")
        if kinds[-1] != wanted:
            errors.append("last beat is a %s beat, expected a %s beat" % (kinds[-1], wanted))
        if "empty" in kinds and (batch.records or len(kinds) > 1):
            errors.append("empty beat in a batch with records")

    expected_passed = Counter()
    for sub_bucket, group in groups.items():
        observed = stored.pop(sub_bucket, Counter())
        everything = Counter(group)
        choice = stored_records(group, arrival_order)
        if choice is not None:
            if observed != Counter(choice):
                errors.append("sub-bucket %d stores the wrong records" % sub_bucket)
            expected_passed.update(everything - Counter(choice))
        else:
            if sum(observed.values()) != SLOTS or observed - everything:
                errors.append("sub-bucket %d stores other than %d of its records" % (sub_bucket, SLOTS))
            expected_passed.update(everything - observed)
    for sub_bucket in stored:
        errors.append("sub-bucket %d read without records" % sub_bucket)
    if passed != expected_passed:
        missing = sum((expected_passed - passed).values())
        extra = sum((passed - expected_passed).values())
        errors.append("pass-through records: %d missing, %d extra" % (missing, extra))
    return errors


def stream_counters(beats):
    """Counters implied by a stream: unique keys, pass-through records, last beats."""
    unique = 0
    passed = 0
    drained = 0
    for beat in beats:
        im = unpack_im(beat.im)
        if im["pass_through"]:
            passed += im["record_count"]
        else:
            unique += im["unique_count"]
        drained += im["last"]
    return {"unique_keys_out": unique, "pass_through_records": passed, "batches_drained": drained}


# top level

@dataclass
class Batch:
    number: int
    table: int
    salt: int
    ids: list = field(default_factory=list)
    beats: int = 0
    protocol_errors: int = 0
    end: int | None = None

    @property
    def keys(self):
        return [hash_key(identifier, self.salt) for identifier in self.ids]

    def records(self, stack):
        return [Record(key, position) for position, key in enumerate(self.keys) if shard_of(key) == stack]

    def port_records(self, stack):
        return [PortRecord(record.key, record.position, self.table, self.number % 4) for record in self.records(stack)]


@dataclass
class TopCounters:
    beats: int = 0
    batches: int = 0
    stall_cycles: int | None = None
    protocol_errors: int = 0


@dataclass
class TopResult:
    batches: list
    open_batch: Batch | None
    counters: TopCounters
    partitions: list
    salts: list

    @property
    def overflow(self):
        return any(partition.overflow for partition in self.partitions)

    def streams(self):
        return [partition.stream for partition in self.partitions]

    def check(self, streams):
        errors = []
        for stack, beats in enumerate(streams):
            errors.extend("stack %d %s" % (stack, message) for message in self.partitions[stack].check(beats))
        return errors


def frame(stimulus, salts=None, saturating=False):
    """Frame the input beats into batches; returns (batches, open batch, top counters, salts)."""
    salts = list(salts) if salts is not None else [0] * TABLES
    counters = TopCounters()
    batches = []
    current = None
    for index, event in enumerate(stimulus):
        if isinstance(event, RingWrite):
            apply_top_write(event, salts, counters)
            continue
        if current is None:
            current = Batch(len(batches), event.table, salts[event.table])
        errors = int(event.table != current.table)
        current.ids.extend(identifier & MASK64 for identifier in event.ids)
        current.beats += 1
        counters.beats = counter_add(counters.beats, 1, saturating)
        if event.last or current.beats == BATCH_BEATS:
            errors += int(event.last != (current.beats == BATCH_BEATS))
            current.end = index
            batches.append(current)
            counters.batches = counter_add(counters.batches, 1, saturating)
        current.protocol_errors += errors
        counters.protocol_errors = counter_add(counters.protocol_errors, errors, saturating)
        if current.end is not None:
            current = None
    return batches, current, counters, salts


def apply_top_write(write, salts, counters):
    if write.address < TABLES:
        salts[write.address] = write.data & MASK32
    elif write.address == ADDRESS_BEATS:
        counters.beats = 0
    elif write.address == ADDRESS_BATCHES:
        counters.batches = 0
    elif write.address == ADDRESS_ERRORS:
        counters.protocol_errors = 0


def partition_counter_clear(address):
    """(stack, counter name) cleared by a ring write, or None."""
    offset = address - ADDRESS_PARTITION_BASE
    if 0 <= offset < 8 * STACKS and offset % 8 < len(PARTITION_COUNTER_NAMES):
        return offset // 8, PARTITION_COUNTER_NAMES[offset % 8]
    return None


def run_top(stimulus, salts=None, saturating=False):
    stimulus = list(stimulus)
    batches, open_batch, counters, final_salts = frame(stimulus, salts, saturating)

    # partition counters take a batch at its last beat, so a clear between batches assumes a drained unit
    totals = [PartitionCounters() for _ in range(STACKS)]
    ending = {batch.end: batch for batch in batches}
    for index, event in enumerate(stimulus):
        if index in ending:
            batch = ending[index]
            for stack in range(STACKS):
                part = PartitionBatch(batch.number, batch.table, batch.records(stack))
                add_counters(totals[stack], batch_counters(part, False), saturating)
        if isinstance(event, RingWrite):
            target = partition_counter_clear(event.address)
            if target is not None:
                stack, name = target
                if name == "unique_keys_out":
                    totals[stack].unique_keys_range = (0, 0)
                    totals[stack].unique_keys_out = 0
                else:
                    setattr(totals[stack], name, 0)

    partitions = []
    for stack in range(STACKS):
        part_batches = [PartitionBatch(batch.number, batch.table, batch.records(stack)) for batch in batches]
        pending = {}
        if open_batch is not None and open_batch.records(stack):
            pending[open_batch.number] = open_batch.records(stack)
        partitions.append(PartitionResult(part_batches, pending, totals[stack], False, stack))
    return TopResult(batches, open_batch, counters, partitions, final_salts)


def add_counters(total, counts, saturating=False):
    total.records_in = counter_add(total.records_in, counts["records_in"], saturating)
    total.pass_through_records = counter_add(total.pass_through_records, counts["pass_through_records"], saturating)
    total.batches_drained = counter_add(total.batches_drained, 1, saturating)
    low = total.unique_keys_range[0] + counts["unique_keys_low"]
    high = total.unique_keys_range[1] + counts["unique_keys_high"]
    total.unique_keys_range = (low, high)
    total.unique_keys_out = counter_add(0, low, saturating) if low == high else None


def port_events(result, stack):
    """Port records and close tokens that the top sends one partition, batch by batch."""
    events = []
    for batch in result.batches:
        events.extend(batch.port_records(stack))
        events.append(Close(batch.number % 4, batch.table))
    return events


# vector files

def encode_beat(beat):
    word = 0
    for lane, identifier in enumerate(beat.ids):
        word |= (identifier & MASK64) << (64 * lane)
    return word | (beat.table << 512) | (int(beat.last) << 518)


def decode_beat(word):
    ids = tuple((word >> (64 * lane)) & MASK64 for lane in range(LANES))
    return Beat(ids, (word >> 512) & 0x3F, bool((word >> 518) & 1))


def write_lines(path, values, digits):
    path.write_text("".join("%0*x\n" % (digits, value) for value in values))


def read_lines(path):
    return [int(line, 16) for line in path.read_text().split()]


def write_case(directory, beats, salts, command):
    """Write one case; refuses a stimulus whose streams are not fully determined."""
    result = run_top(beats, salts)
    if result.open_batch is not None:
        raise ModelError("stimulus ends inside a batch")
    if result.overflow:
        raise SubBucketOverflow("a sub-bucket overflows, so the streams are not determined")
    directory = Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    streams = result.streams()
    write_lines(directory / "beats.hex", [encode_beat(beat) for beat in beats], 130)
    write_lines(directory / "salts.hex", salts, 8)
    for stack, stream in enumerate(streams):
        write_lines(directory / ("uk_%d.hex" % stack), [beat.uk for beat in stream], 64)
        write_lines(directory / ("im_%d.hex" % stack), [beat.im for beat in stream], 30)
    write_lines(directory / "sizes.hex", [len(beats)] + [len(stream) for stream in streams], 8)
    (directory / "README").write_text("Generated by the reference model with `%s`.\n" % command)
    return result


@dataclass
class Case:
    beats: list
    salts: list
    streams: list
    sizes: list


def read_case(directory):
    directory = Path(directory)
    beats = [decode_beat(word) for word in read_lines(directory / "beats.hex")]
    salts = read_lines(directory / "salts.hex")
    streams = []
    for stack in range(STACKS):
        uk = read_lines(directory / ("uk_%d.hex" % stack))
        im = read_lines(directory / ("im_%d.hex" % stack))
        if len(uk) != len(im):
            raise ModelError("stack %d has %d uk and %d im beats" % (stack, len(uk), len(im)))
        streams.append([OutputBeat(left, right) for left, right in zip(uk, im)])
    sizes = read_lines(directory / "sizes.hex")
    return Case(beats, salts, streams, sizes)
