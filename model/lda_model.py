from dataclasses import dataclass, field

MASK32 = (1 << 32) - 1
MASK30 = (1 << 30) - 1
MASK15 = (1 << 15) - 1

PIPES = 4
ROWS = 2
BUCKETS = 128
COUNT_MAX = 32767
MEAN_MAX = 65535

INGRESS = 0
EGRESS = 1

# one 7-bit column per flow bit, bit 0 first
HASH_COLUMNS = (
    (0x53, 0x4A, 0x58, 0x6A, 0x3A, 0x25, 0x5C, 0x32,
     0x72, 0x56, 0x2D, 0x03, 0x79, 0x3C, 0x2E, 0x16),
    (0x5A, 0x6D, 0x22, 0x43, 0x2F, 0x75, 0x16, 0x2E,
     0x63, 0x1D, 0x45, 0x46, 0x64, 0x41, 0x2B, 0x52),
)


def bucket_index(flow, row):
    index = 0
    for bit in range(16):
        if flow >> bit & 1:
            index ^= HASH_COLUMNS[row][bit]
    return index


def rebase(time, base):
    return ((time - base) & MASK32) >> 2


def mean_delay(delay, count, loss):
    if loss != 0 or count == 0 or count >= COUNT_MAX:
        return 0
    return min(delay // count, MEAN_MAX)


def trailer_beat(sequence, records):
    return (sequence & MASK32) << 32 | (records & MASK32)


@dataclass
class Bucket:
    count: int = 0
    sum: int = 0
    flow: int = 0
    collided: bool = False

    def update(self, flow, rebased):
        if self.count == 0:
            self.count = 1
            self.sum = rebased
            self.flow = flow
            self.collided = False
            return
        if self.count < COUNT_MAX:
            self.count += 1
        self.sum = (self.sum + rebased) & MASK32
        if flow != self.flow:
            self.collided = True

    def word(self):
        return self.count | self.sum << 15 | self.flow << 47 | int(self.collided) << 63


@dataclass(frozen=True)
class Record:
    slice: int
    flow: int
    count: int
    loss: int
    delay: int

    def slice_word(self):
        return self.flow | self.count << 16 | self.loss << 31 | self.delay << 46

    def mean(self):
        return mean_delay(self.delay, self.count, self.loss)

    def beat(self):
        return self.flow << 48 | self.count << 33 | self.loss << 18 | self.mean() << 2 | self.slice


@dataclass
class SliceBuckets:
    table: list = field(default_factory=lambda: [
        [[Bucket() for _ in range(BUCKETS)] for _ in range(ROWS)] for _ in (INGRESS, EGRESS)
    ])

    def update(self, side, flow, rebased):
        for row in range(ROWS):
            self.table[side][row][bucket_index(flow, row)].update(flow, rebased)

    def export(self, slice_index):
        records = []
        for index in range(BUCKETS):
            for row in range(ROWS):
                ingress = self.table[INGRESS][row][index]
                egress = self.table[EGRESS][row][index]
                if ingress.count == 0 or ingress.collided or egress.collided:
                    continue
                if egress.count != 0 and egress.flow != ingress.flow:
                    continue
                records.append(Record(
                    slice=slice_index,
                    flow=ingress.flow,
                    count=ingress.count,
                    loss=(ingress.count - egress.count) & MASK15,
                    delay=(egress.sum - ingress.sum) & MASK30,
                ))
        return records


@dataclass(frozen=True)
class Case:
    epoch_ns: int
    guard_ns: int
    tod_start: int
    tod_step: int
    disable_cycle: int
    epochs: int

    @property
    def epoch_cycles(self):
        return self.epoch_ns // self.tod_step

    @property
    def guard_cycles(self):
        return self.guard_ns // self.tod_step

    def close_cycle(self, epoch):
        if epoch == self.epochs - 1:
            return self.disable_cycle
        return self.epoch_cycles


@dataclass(frozen=True)
class Digest:
    epoch: int
    cycle: int
    pipe: int
    side: int
    wrong_tag: bool
    flow: int
    offset: int

    def key(self):
        return (self.epoch, self.cycle, self.pipe, self.side)


# a digest whose outcome would depend on the latency of the epoch switch is refused with an error
def accepted(case, digest):
    close = case.close_cycle(digest.epoch)
    guard = case.guard_cycles
    cycle = digest.cycle
    last = digest.epoch == case.epochs - 1
    if cycle < 1:
        raise ValueError(f"digest before its epoch opens: {digest}")

    # a wrong tag is epoch k + 2, which epoch k + 2 itself would accept
    if digest.wrong_tag:
        if cycle > close + guard - 20:
            raise ValueError(f"wrong-tag digest outside its epoch and guard: {digest}")
        return False

    # the disable switch comes some cycles after the write, and the guard covers that gap
    if last:
        if cycle <= close - 20:
            return True
        if digest.side == EGRESS and cycle <= close + guard - 20:
            return True
        raise ValueError(f"digest of the last epoch outside its windows: {digest}")

    if cycle <= close - 20:
        return True
    if digest.side == EGRESS:
        if close + 20 <= cycle <= close + guard - 20:
            return True
        if close + guard + 40 <= cycle <= close + case.epoch_cycles:
            return False
    raise ValueError(f"digest outside the windows of its epoch: {digest}")


# beats as (epoch, trailer, tdata), records of slice 0 to 3 in turn and then the trailer
def export_epochs(case, digests):
    keys = [digest.key() for digest in digests]
    if keys != sorted(keys) or len(set(keys)) != len(keys):
        raise ValueError("digests must be sorted by epoch and cycle, one per port and edge")
    if any(not 0 <= digest.epoch < case.epochs for digest in digests):
        raise ValueError("digest of an epoch that is never opened")
    if case.disable_cycle + 40 > case.epoch_cycles:
        raise ValueError("the last epoch would switch on its own before the disable")

    buckets = [[SliceBuckets() for _ in range(PIPES)] for _ in range(case.epochs)]
    for digest in digests:
        if accepted(case, digest):
            # time minus base is the offset itself, whatever the epoch's start
            buckets[digest.epoch][digest.pipe].update(digest.side, digest.flow, rebase(digest.offset, 0))

    beats = []
    for epoch in range(case.epochs):
        records = []
        for pipe in range(PIPES):
            records.extend(buckets[epoch][pipe].export(pipe))
        beats.extend((epoch, False, record.beat()) for record in records)
        beats.append((epoch, True, trailer_beat(epoch, len(records))))
    return beats
