"""Hand-made cases for the traversal model."""

import pytest

from model.btu_model import (
    Beam, BeamWalk, Child, Config, Entry, FULL_MASK, Handoff, LeafRecord, Node,
    apex_in_grid, run, subtile_code, transform_offset,
)

# A plane that every point is inside
OPEN = (0, 0, 0, 1)


def make_beam(planes=(OPEN, OPEN, OPEN, OPEN), mask=FULL_MASK, tmax=0xFFFF,
              direction=(0, 0, 0), apex=(0, 0, 0), root=0, beam_id=7):
    return Beam(planes=tuple(planes), apex=apex, mask=mask, root=root,
                beam_id=beam_id, tmax=tmax, direction=direction)


def make_node(children, origin=(0, 0, 0), exponent=0, base=0x100):
    children = list(children) + [Child()] * (6 - len(children))
    return Node(children=children, origin=origin, exponent=exponent, base=base)


def box(lo=(0, 0, 0), hi=(255, 255, 255), leaf=True, tri_minus_one=0):
    return Child(lo=lo, hi=hi, valid=True, leaf=leaf, tri_minus_one=tri_minus_one)


def leaf_indices(result):
    return [record.index for record in result.leaves]


# Planes and rounding

def test_box_on_plane_boundary():
    # Inside the left plane means x >= 100, and hi x = 25 at exponent 2 is x = 100.
    beam = make_beam(planes=((1, 0, 0, -100), OPEN, OPEN, OPEN))
    node = make_node([box(hi=(25, 255, 255)), box(hi=(24, 255, 255))], exponent=2)
    result = run([node], [beam])[0]
    assert leaf_indices(result) == [0x100]


def test_negative_offset_rounds_down():
    # T = 8 * -17 = -136 and -136 / 16 = -8.5, which must become -9 and cull the box.
    assert transform_offset((8, 0, 0), -136, (0, 0, 0), 4) == -9
    beam = make_beam(planes=((1, 0, 0, -17), OPEN, OPEN, OPEN))
    node = make_node([box(hi=(1, 255, 255)), box(hi=(2, 255, 255))], exponent=4)
    result = run([node], [beam])[0]
    assert leaf_indices(result) == [0x101]


def test_apex_and_offset_saturate():
    assert apex_in_grid((-5, 5, -16), (0, 0, 0), 2) == (-2, 1, -4)
    assert apex_in_grid((1 << 20, -(1 << 20), 7), (0, 0, 8), 0) == (2047, -2048, -1)
    assert transform_offset((8, 0, 0), -(1 << 40), (0, 0, 0), 0) == -(1 << 30)
    assert transform_offset((8, 0, 0), 1 << 40, (0, 0, 0), 0) == (1 << 30) - 1


def test_slab_near_order_and_tmax():
    # Apex at grid x = 5 with x rays going positive, one grid step = 256 units.
    children = [
        box(lo=(10, 0, 0)),
        box(lo=(7, 0, 0)),
        box(lo=(7, 0, 0)),
        box(lo=(0, 0, 0), hi=(4, 255, 255)),
        box(lo=(2, 0, 0), hi=(9, 255, 255)),
    ]
    node = make_node(children, exponent=8)
    beam = make_beam(direction=(0b01, 0, 0), apex=(5 * 256, 0, 0))
    result = run([node], [beam])[0]
    assert [(r.index - 0x100, r.near) for r in result.leaves] == [(4, 0), (1, 1), (2, 1), (0, 4)]
    beam = make_beam(direction=(0b01, 0, 0), apex=(5 * 256, 0, 0), tmax=3)
    result = run([node], [beam])[0]
    assert leaf_indices(result) == [0x104, 0x101, 0x102]


# Stack and splits

def inner_node(count=6):
    return make_node([box(leaf=False) for _ in range(count)], base=0x40)


def walk_with_depth(depth, mask):
    walk = BeamWalk(make_beam(mask=mask))
    walk.stack = [Entry(0x999, FULL_MASK) for _ in range(depth)]
    return walk


def test_overflow_from_full_stack():
    walk = walk_with_depth(16, 0b111)
    following = walk.visit(inner_node(), Config(quad_limit=0, ray_limit=2))
    result = walk.result
    assert following == 0x40
    assert len(walk.stack) == 16 and result.max_depth == 16
    assert result.overflows == 5
    first = [(h.node, h.ray) for h in result.handoffs[:4]]
    assert first == [(0x45, 0), (0x45, 1), (0x45, 2), (0x44, 0)]
    assert [h.node for h in result.handoffs[::3]] == [0x45, 0x44, 0x43, 0x42, 0x41]
    assert all(h.cause == 1 for h in result.handoffs)
    assert result.leaves == []


def test_overflow_with_two_free_entries():
    walk = walk_with_depth(14, 0b111)
    walk.visit(inner_node(), Config(quad_limit=0, ray_limit=2))
    assert [entry.node for entry in walk.stack[14:]] == [0x42, 0x41]
    assert walk.result.overflows == 3
    assert [h.node for h in walk.result.handoffs[::3]] == [0x45, 0x44, 0x43]


ONE_RAY_PER_QUADRANT = (1 << 0) | (1 << 4) | (1 << 32) | (1 << 36)


def test_quadrant_split_refused_without_room():
    walk = walk_with_depth(14, ONE_RAY_PER_QUADRANT)
    walk.visit(make_node([box()]), Config())
    record = walk.result.leaves[0]
    assert walk.result.splits == 0 and walk.result.refused_splits == 1
    assert record.subtile == 0 and record.mask == ONE_RAY_PER_QUADRANT
    assert len(walk.stack) == 13


def test_quadrant_split_with_room():
    walk = walk_with_depth(13, ONE_RAY_PER_QUADRANT)
    walk.visit(make_node([box()]), Config())
    record = walk.result.leaves[0]
    assert walk.result.splits == 1
    assert record.subtile == subtile_code(1, 0) and record.mask == 1
    assert [(e.subtile, e.mask) for e in walk.stack[13:]] == [
        (subtile_code(1, 3), 1 << 36), (subtile_code(1, 2), 1 << 32)]
    assert walk.entry.subtile == subtile_code(1, 1) and walk.entry.mask == 1 << 4


def test_later_limits_start_at_their_visit():
    beam = make_beam(mask=ONE_RAY_PER_QUADRANT)
    node = make_node([box()])
    old = Config(quad_limit=0)
    new = Config(quad_limit=16)
    assert run({0: node}, [beam], old, later=(0, new))[0].splits == 1
    assert run({0: node}, [beam], old, later=(1, new))[0].splits == 0


def test_ray_split_hands_off_every_inner_survivor():
    beam = make_beam(mask=(1 << 9) | (1 << 3))
    node = make_node([box(leaf=False), box(), box(leaf=False)], base=0x10)
    result = run({0: node}, [beam], Config(quad_limit=0, ray_limit=2))[0]
    assert result.visits == 1
    assert [(h.node, h.ray, h.cause) for h in result.handoffs] == [
        (0x10, 3, 0), (0x10, 9, 0), (0x12, 3, 0), (0x12, 9, 0)]
    assert leaf_indices(result) == [0x11] and result.leaves[0].last


# Beam end

def test_empty_mask_ends_with_one_empty_record():
    result = run([make_node([box(), box(leaf=False)])], [make_beam(mask=0, beam_id=42)])[0]
    assert result.visits == 1
    assert result.leaves == [LeafRecord(0, 0, True, True, 0, 0, 42, 0)]
    assert result.handoffs == []


def test_small_tree_order_and_last_flag():
    root = make_node([box(leaf=False), box(leaf=False)], base=1)
    first = make_node([box(tri_minus_one=2), box()], base=0x200)
    second = make_node([box()], base=0x300)
    result = run([root, first, second], [make_beam()])[0]
    assert result.visits == 3
    assert leaf_indices(result) == [0x200, 0x201, 0x300]
    assert [r.last for r in result.leaves] == [False, False, True]
    assert result.leaves[0].tri_minus_one == 2


# Record layouts

def test_records_round_trip():
    beam = make_beam(planes=((-3, 4, -5, -(1 << 46)), (1, 2, 3, 4), OPEN, (32767, -32768, 0, 5)),
                     mask=0x8000_0000_0000_0001, root=(1 << 42) - 1, beam_id=0xBEEF,
                     tmax=0x1234, direction=(1, 2, 3), apex=(-(1 << 31), 5, (1 << 31) - 1))
    value = beam.pack()
    assert value.bit_length() <= 768
    assert (value >> 586) & 0xFFFF == 0xBEEF
    assert Beam.unpack(value) == beam
    node = make_node([box(lo=(1, 2, 3), hi=(4, 5, 6), tri_minus_one=7)], origin=(-9, 8, -7),
                     exponent=31, base=(1 << 42) - 3)
    assert Node.unpack(node.pack()) == node
    record = LeafRecord((1 << 42) - 1, 7, True, False, FULL_MASK, 0xFFFF, 0xFFFF, 0x13)
    assert record.pack() >> 150 == 0 and (record.pack() >> 45) & 1 == 1
    assert LeafRecord.unpack(record.pack()) == record
    handoff = Handoff((1 << 42) - 1, 63, 0xABCD, 0x1234, 1)
    assert handoff.pack() >> 81 == 0
    assert Handoff.unpack(handoff.pack()) == handoff
    entry = Entry((1 << 42) - 1, FULL_MASK, 0x13, 0xFFFF)
    assert entry.pack() >> 128 == 0 and Entry.unpack(entry.pack()) == entry


def test_field_out_of_range_is_refused():
    with pytest.raises(ValueError):
        make_beam(planes=((40000, 0, 0, 0), OPEN, OPEN, OPEN)).pack()
