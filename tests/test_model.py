import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import gen_cases  # noqa: E402
from lda_model import (  # noqa: E402
    COUNT_MAX, EGRESS, INGRESS, MASK32,
    Bucket, Case, Digest, Record, SliceBuckets,
    accepted, bucket_index, export_epochs, mean_delay, rebase, trailer_beat,
)

CASE = Case(epoch_ns=1500, guard_ns=200, tod_start=0, tod_step=1, disable_cycle=1200, epochs=3)


def digest(epoch, cycle, side, flow=1, offset=0, pipe=0, wrong_tag=False):
    return Digest(epoch, cycle, pipe, side, wrong_tag, flow, offset & MASK32)


def buckets_of(ingress, egress):
    buckets = SliceBuckets()
    for side, digests in ((INGRESS, ingress), (EGRESS, egress)):
        for flow, rebased in digests:
            buckets.update(side, flow, rebased)
    return buckets


# hashing
def test_hash_single_bits():
    assert bucket_index(0x0000, 0) == 0
    assert bucket_index(0x0001, 0) == 0x53
    assert bucket_index(0x0001, 1) == 0x5A
    assert bucket_index(0x0100, 1) == 0x63
    assert bucket_index(0x8000, 0) == 0x16


def test_hash_xor_of_columns():
    assert bucket_index(0x0003, 0) == 0x53 ^ 0x4A == 0x19
    assert bucket_index(0x8001, 1) == 0x5A ^ 0x52 == 0x08
    assert bucket_index(0xFFFF, 0) == 0x2D
    assert bucket_index(0xFFFF, 1) == 0x15


def test_hash_flows_meeting_in_one_row():
    # 0x58 ^ 0x6A ^ 0x32 is zero in row 0, and 0x5A ^ 0x2F ^ 0x75 is zero in row 1
    assert bucket_index(0x008D, 0) == bucket_index(0x0001, 0)
    assert bucket_index(0x008D, 1) != bucket_index(0x0001, 1)
    assert bucket_index(0x0030, 1) == bucket_index(0x0001, 1)
    assert bucket_index(0x0030, 0) != bucket_index(0x0001, 0)


# rebasing
def test_rebase_in_epoch():
    assert rebase(0x1000_0064, 0x1000_0000) == 25
    assert rebase(0x1000_0067, 0x1000_0000) == 25


def test_rebase_across_tod_wrap():
    assert rebase(0x0000_0010, 0xFFFF_FFF0) == 8


def test_rebase_just_before_base():
    base = 0x8000_0000
    assert rebase(base - 1, base) == (1 << 30) - 1
    assert rebase(base - 4, base) == (1 << 30) - 1
    assert rebase(base - 5, base) == (1 << 30) - 2


def test_delay_across_base_and_wrap():
    base = 0xFFFF_FF00
    ingress = rebase(base - 4, base)
    egress = rebase(0x0000_0010, base)
    assert egress == 68
    records = buckets_of([(1, ingress)], [(1, egress)]).export(0)
    assert [record.delay for record in records] == [69, 69]
    assert [record.mean() for record in records] == [69, 69]


def test_sum_wraps_modulo_2_32():
    ingress = [(1, (1 << 30) - 1)] * 8
    egress = [(1, 1)] * 8
    buckets = buckets_of(ingress, egress)
    assert buckets.table[INGRESS][0][0x53].sum == (8 * ((1 << 30) - 1)) & MASK32 == 0xFFFF_FFF8
    assert buckets.export(0)[0].delay == 16


# bucket update
def test_saturation():
    bucket = Bucket()
    for _ in range(COUNT_MAX + 3):
        bucket.update(7, 1)
    assert bucket.count == 32767
    assert bucket.sum == 32770
    assert not bucket.collided


def test_saturated_record():
    record = Record(slice=0, flow=7, count=32767, loss=0, delay=32767 * 2)
    assert record.mean() == 0
    assert record.beat() >> 33 & 0x7FFF == 32767
    assert Record(slice=0, flow=7, count=32766, loss=0, delay=32766 * 2).mean() == 2


def test_collision_keeps_first_flow():
    bucket = Bucket()
    bucket.update(0x0001, 10)
    bucket.update(0x008D, 20)
    bucket.update(0x0001, 30)
    assert (bucket.count, bucket.sum, bucket.flow, bucket.collided) == (3, 60, 0x0001, True)
    assert bucket.word() == 3 | 60 << 15 | 0x0001 << 47 | 1 << 63


def test_collision_is_sticky_after_repeats():
    bucket = Bucket()
    for flow in (0x0001, 0x008D, 0x008D, 0x008D):
        bucket.update(flow, 0)
    assert bucket.flow == 0x0001
    assert bucket.collided


# pairing and sweep order
def test_lone_flows_give_two_records_in_sweep_order():
    buckets = buckets_of([(0x0001, 0), (0x0003, 0)], [(0x0001, 5), (0x0003, 9)])
    records = buckets.export(2)
    # flow 3 sits at 0x19 and 0x37, flow 1 at 0x53 and 0x5A
    assert [(record.flow, record.delay) for record in records] == [(3, 9), (3, 9), (1, 5), (1, 5)]
    assert all(record.slice == 2 for record in records)


def test_collision_in_one_row_leaves_the_other():
    buckets = buckets_of([(0x0001, 0), (0x008D, 0)], [(0x0001, 4), (0x008D, 8)])
    records = buckets.export(0)
    assert [(record.flow, record.count, record.delay) for record in records] == [(0x008D, 1, 8), (0x0001, 1, 4)]


def test_collision_in_both_rows_gives_nothing():
    other = 0x0001 ^ 0x6FE1
    assert bucket_index(other, 0) == 0x53 and bucket_index(other, 1) == 0x5A
    assert buckets_of([(0x0001, 0), (other, 0)], [(0x0001, 4)]).export(0) == []


def test_egress_collision_and_foreign_egress():
    # the egress bucket of row 0 is flagged, and row 1 holds only the foreign flow
    flagged = buckets_of([(0x0001, 0)], [(0x0001, 4), (0x008D, 4)]).export(0)
    assert [record.flow for record in flagged] == [0x0001]
    foreign = buckets_of([(0x0001, 0)], [(0x0030, 4)]).export(0)
    assert [(record.flow, record.loss) for record in foreign] == [(0x0001, 1)]


def test_loss():
    lost = buckets_of([(0x0001, 3)] * 4, []).export(0)
    assert [(record.count, record.loss, record.mean()) for record in lost] == [(4, 4, 0)] * 2
    partial = buckets_of([(0x0001, 0)] * 5, [(0x0001, 10)] * 3).export(0)
    assert [(record.loss, record.mean()) for record in partial] == [(2, 0)] * 2
    extra = buckets_of([(0x0001, 0)] * 2, [(0x0001, 10)] * 3).export(0)
    assert [(record.loss, record.mean()) for record in extra] == [(32767, 0)] * 2


def test_egress_only_gives_nothing():
    assert buckets_of([], [(0x0001, 4)]).export(0) == []


# divider
def test_divider_rounds_down():
    assert mean_delay(100, 3, 0) == 33
    assert mean_delay(20, 7, 0) == 2
    assert mean_delay(3 * 65535 - 1, 3, 0) == 65534


def test_divider_saturates():
    assert mean_delay(3 * 65535, 3, 0) == 65535
    assert mean_delay(3 * 65536, 3, 0) == 65535
    assert mean_delay((1 << 30) - 1, 1, 0) == 65535


def test_divider_blanked():
    assert mean_delay(100, 3, 1) == 0
    assert mean_delay(100, COUNT_MAX, 0) == 0


# beat formats
def test_record_beat():
    assert Record(slice=2, flow=0xABCD, count=3, loss=0, delay=100).beat() == 0xABCD_0006_0000_0086
    assert Record(slice=1, flow=0x0001, count=5, loss=2, delay=7).beat() == 0x0001_000A_0008_0001


def test_slice_record_word():
    record = Record(slice=0, flow=0x1234, count=3, loss=1, delay=0x2000_0001)
    assert record.slice_word() == 0x1234 | 3 << 16 | 1 << 31 | 0x2000_0001 << 46


def test_trailer_beat():
    assert trailer_beat(3, 200) == 0x0000_0003_0000_00C8


# acceptance windows
def test_windows_of_a_closed_epoch():
    assert accepted(CASE, digest(0, 1, INGRESS))
    assert accepted(CASE, digest(0, 1480, INGRESS))
    assert accepted(CASE, digest(0, 1520, EGRESS))
    assert accepted(CASE, digest(0, 1680, EGRESS))
    assert not accepted(CASE, digest(0, 1740, EGRESS))
    assert not accepted(CASE, digest(1, 5, INGRESS, wrong_tag=True))


def test_windows_of_the_last_epoch():
    assert accepted(CASE, digest(2, 1180, INGRESS))
    assert accepted(CASE, digest(2, 1380, EGRESS))


@pytest.mark.parametrize("epoch, cycle, side", [
    (0, 0, INGRESS), (0, 1481, INGRESS), (0, 1500, EGRESS), (0, 1700, EGRESS), (0, 1560, INGRESS),
    (2, 1181, INGRESS), (2, 1381, EGRESS), (2, 1740, EGRESS),
])
def test_windows_refuse_uncertain_cycles(epoch, cycle, side):
    with pytest.raises(ValueError):
        accepted(CASE, digest(epoch, cycle, side))


# whole epochs
def test_export_epochs():
    digests = [
        digest(0, 1, INGRESS, offset=-4),
        digest(0, 2, INGRESS, flow=0x0003, offset=0, wrong_tag=True),
        digest(0, 300, EGRESS, offset=100),
        digest(0, 1600, EGRESS, flow=0x0003, offset=1600),
        digest(2, 10, INGRESS, flow=0x0003, offset=40, pipe=3),
    ]
    beats = export_epochs(CASE, digests)
    lone = Record(slice=0, flow=1, count=1, loss=0, delay=26).beat()
    lost = Record(slice=3, flow=3, count=1, loss=1, delay=(-10) & ((1 << 30) - 1)).beat()
    assert beats == [
        (0, False, lone), (0, False, lone), (0, True, trailer_beat(0, 2)),
        (1, True, trailer_beat(1, 0)),
        (2, False, lost), (2, False, lost), (2, True, trailer_beat(2, 2)),
    ]


def test_unsorted_digests_refused():
    with pytest.raises(ValueError):
        export_epochs(CASE, [digest(0, 5, INGRESS), digest(0, 4, INGRESS)])


# case files
def test_case_text_round_trip():
    case, digests, beats = gen_cases.loss()
    assert gen_cases.parse_case(gen_cases.case_text(case, digests, beats)) == (case, digests, beats)


def test_committed_cases_are_reproduced(tmp_path):
    written = gen_cases.write_all(tmp_path)
    committed = sorted((ROOT / "tests" / "cases").glob("*.hex"))
    assert sorted(path.name for path in written) == [path.name for path in committed]
    for path in written:
        assert path.read_bytes() == (ROOT / "tests" / "cases" / path.name).read_bytes(), path.name


def test_committed_cases_fit():
    paths = sorted((ROOT / "tests" / "cases").glob("*.hex"))
    assert paths
    assert sum(path.stat().st_size for path in paths) < 1_000_000
    for path in paths:
        text = path.read_text()
        assert text.startswith(gen_cases.HEADER + "\n")
        case, digests, beats = gen_cases.parse_case(text)
        assert len(digests) <= gen_cases.MAX_DIGESTS
        assert export_epochs(case, digests) == beats
        assert sum(1 for beat in beats if beat[1]) == case.epochs
