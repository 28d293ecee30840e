"""Tests of the reference model itself."""

import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import ge_model as gm  # noqa: E402


def test_hash_is_invertible_and_spreads_strides():
    assert sorted(gm.index_hash(x) for x in range(2048)) == list(range(2048))
    assert all(gm.index_unhash(gm.index_hash(x)) == x for x in range(2048))
    # the review's failing case: 0, 8, 16, 24 now sit in four record banks
    assert sorted(gm.record_bank_of(x) for x in (0, 8, 16, 24)) == [0, 1, 2, 3]


def test_bin_members_share_one_bin():
    for bin_number in (0, 17, 133, 255):
        members = gm.bin_members(bin_number)
        assert len(set(members)) == 8
        assert {gm.bin_of(x) for x in members} == {bin_number}


@pytest.mark.parametrize("base", [0, 0x1234567A40, 0x0087654320, 4096 - 32])
def test_bursts_cover_ceil_d_over_8_beats(base):
    """R4: a list of degree d takes ceil(d/8) beats, in bursts of at most four
    beats that never cross 4 KB, for every degree from 1 to 1023."""
    for start in (0, 1, 3, 125, 126, 127):
        for degree in range(1, 1024):
            bursts = gm.bursts(base, start, degree)
            assert sum(length for _, length in bursts) == (degree + 7) // 8
            address = base + 32 * start
            for burst_address, length in bursts:
                assert burst_address == address
                assert 1 <= length <= 4
                assert burst_address // 4096 == (burst_address + 32 * length - 1) // 4096
                address += 32 * length


def test_degree_zero_sends_nothing():
    assert gm.bursts(0, 5, 0) == []


def test_min_mode_shortest_path_and_order_free_counts():
    memory = gm.EdgeMemory()
    model = gm.Model(gm.MODE_MIN, cluster=3, tile=5, memory=memory)
    vid = lambda index: gm.vertex_id(3, 5, index)  # noqa: E731
    memory.put_list(0, [(vid(1), 4), (vid(2), 1)])
    memory.put_list(1, [(vid(3), 2)])
    memory.put_list(2, [(vid(3), 10), (gm.vertex_id(7, 0, 9), 1)])
    infinity = gm.VALUE_MAX
    model.write_record(5, 0, gm.Record(infinity, 0, 0, 2))
    model.write_record(5, 1, gm.Record(infinity, 0, 1, 1))
    model.write_record(5, 2, gm.Record(infinity, 0, 2, 2))
    model.write_record(5, 3, gm.Record(infinity, 0, 0, 0))
    model.inject(vid(0), 0)
    model.run()
    assert [model.record(5, i).value for i in range(4)] == [0, 4, 1, 6]
    # vertex 3 gets two events, but has no edges, so the counts are fixed
    assert model.order_free
    assert model.remote == [gm.event_word(gm.vertex_id(7, 0, 9), 2)]


def test_min_mode_saturates():
    memory = gm.EdgeMemory()
    model = gm.Model(gm.MODE_MIN, cluster=0, tile=0, memory=memory)
    memory.put_list(0, [(gm.vertex_id(0, 0, 1), 16383)])
    model.write_record(0, 0, gm.Record(gm.VALUE_MAX, 0, 0, 1))
    model.write_record(0, 1, gm.Record(gm.VALUE_MAX, 0, 0, 0))
    model.inject(gm.vertex_id(0, 0, 0), gm.VALUE_MAX - 5)
    model.run()
    assert model.record(0, 1).value == gm.VALUE_MAX


def test_add_mode_sweep_and_saturation():
    memory = gm.EdgeMemory()
    model = gm.Model(gm.MODE_ADD, cluster=1, tile=2, memory=memory)
    memory.put_list(4, [(gm.vertex_id(1, 2, 0), 16383), (gm.vertex_id(1, 2, 1), 8192)])
    model.write_record(2, 100, gm.Record(1000, 1, 4, 2))
    model.write_record(2, 1, gm.Record(gm.VALUE_MAX - 10, 0, 0, 0))
    model.inject(gm.vertex_id(1, 2, 0), 7)
    model.run()
    assert model.record(2, 0).value == (1000 * 16383 >> 14) + 7
    assert model.record(2, 1).value == gm.VALUE_MAX
    assert model.record(2, 100).pending == 0


def test_add_mode_rejects_a_source_that_is_also_a_destination():
    memory = gm.EdgeMemory()
    model = gm.Model(gm.MODE_ADD, cluster=0, tile=0, memory=memory)
    memory.put_list(0, [(gm.vertex_id(0, 0, 6), 100)])
    model.write_record(0, 5, gm.Record(10, 1, 0, 1))
    model.write_record(0, 6, gm.Record(10, 1, 0, 0))
    with pytest.raises(gm.CaseError, match="both a pending source and a destination"):
        model.run()


def test_add_mode_rejects_an_event_into_a_pending_source():
    model = gm.Model(gm.MODE_ADD, cluster=0, tile=0)
    model.write_record(0, 5, gm.Record(10, 1, 0, 0))
    model.inject(gm.vertex_id(0, 0, 5), 1)
    with pytest.raises(gm.CaseError):
        model.run()


@pytest.mark.parametrize(
    "record",
    [gm.Record(gm.VALUE_MAX + 1, 0, 0, 0), gm.Record(0, 2, 0, 0), gm.Record(0, 0, 0, 1024), gm.Record(0, 0, 1 << 22, 0)],
)
def test_bad_records_are_rejected(record):
    model = gm.Model(gm.MODE_MIN)
    with pytest.raises(gm.CaseError):
        model.write_record(0, 0, record)


def test_bad_configuration_is_rejected():
    with pytest.raises(gm.CaseError):
        gm.Model(2)
    with pytest.raises(gm.CaseError):
        gm.Model(gm.MODE_MIN, edge_base=0x10)
    with pytest.raises(gm.CaseError):
        gm.EdgeMemory().set_error(0, gm.RESP_OKAY)


def test_cluster_link_routing_and_counts():
    memory = gm.EdgeMemory()
    model = gm.Model(gm.MODE_MIN, cluster=6, slice_number=0x2A, memory=memory)
    memory.put_list(0, [(gm.vertex_id(6, 3, 9), 5), (gm.vertex_id(2, 1, 1), 7)])
    model.write_record(4, 8, gm.Record(gm.VALUE_MAX, 0, 0, 2))
    model.write_record(3, 9, gm.Record(gm.VALUE_MAX, 0, 0, 0))
    # kept whatever its cluster field, then one for another slice
    model.link_in(gm.link_word(0x2A, gm.vertex_id(11, 4, 8), 100))
    model.link_in(gm.link_word(0x2B, gm.vertex_id(6, 4, 8), 1))
    model.run()
    counters = model.expected_counters()
    assert model.record(4, 8).value == 100
    assert model.record(3, 9).value == 105
    assert model.remote == [gm.link_word(0x2A, gm.vertex_id(2, 1, 1), 107)]
    assert counters["link_received"] == 1
    assert counters["link_dropped"] == 1
    assert counters["link_sent"] == 1
    assert counters["evt_accepted"] == counters["evt_delivered"] == 3


def test_error_beats_drop_their_edges_and_count():
    memory = gm.EdgeMemory()
    model = gm.Model(gm.MODE_ADD, cluster=0, tile=0, memory=memory)
    edges = [(gm.vertex_id(0, 0, i), 8192) for i in range(20)]
    memory.put_list(10, edges)
    memory.set_error(11)
    model.write_record(0, 500, gm.Record(6, 1, 10, 20))
    model.run()
    assert [model.record(0, i).value for i in range(20)] == [3] * 8 + [0] * 8 + [3] * 4
    assert model.expected_counters()["axi_errors"] == 1
    assert model.expected_counters()["edge_beats"] == 3


def test_min_mode_with_many_events_into_a_vertex_with_edges_is_order_dependent():
    memory = gm.EdgeMemory()
    model = gm.Model(gm.MODE_MIN, cluster=0, tile=0, memory=memory)
    memory.put_list(0, [(gm.vertex_id(1, 0, 0), 1)])
    model.write_record(0, 0, gm.Record(gm.VALUE_MAX, 0, 0, 1))
    model.inject(gm.vertex_id(0, 0, 0), 9)
    model.inject(gm.vertex_id(0, 0, 0), 4)
    model.run()
    assert not model.order_free
    assert model.expected_counters()["lane_events"] is None
    kind, least = model.remote_summary()
    assert kind == "least"
    assert least == {gm.event_word(gm.vertex_id(1, 0, 0), 0): 5}
