"""Bit-exact reference model of beam traversal in toccoa-btu."""

from dataclasses import dataclass, field

CHILDREN = 6
STACK_DEPTH = 16
INDEX_BITS = 42
INDEX_MASK = (1 << INDEX_BITS) - 1
FULL_MASK = (1 << 64) - 1
NEAR_MAX = 0xFFFF

QUADRANT_MASKS = (
    0x0000_0000_0F0F_0F0F,
    0x0000_0000_F0F0_F0F0,
    0x0F0F_0F0F_0000_0000,
    0xF0F0_F0F0_0000_0000,
)

DIR_POSITIVE = 0b01
DIR_NEGATIVE = 0b10

CAUSE_SPLIT = 0
CAUSE_OVERFLOW = 1

OFFSET_MIN = -(1 << 30)
OFFSET_MAX = (1 << 30) - 1
APEX_MIN = -2048
APEX_MAX = 2047


# Bit fields

def get_field(value, lsb, width):
    return (value >> lsb) & ((1 << width) - 1)


def get_signed(value, lsb, width):
    raw = get_field(value, lsb, width)
    if raw >> (width - 1):
        raw -= 1 << width
    return raw


def put_field(value, lsb, width):
    if not 0 <= value < (1 << width):
        raise ValueError(f"{value} does not fit u{width} at bit {lsb}")
    return value << lsb


def put_signed(value, lsb, width):
    if not -(1 << (width - 1)) <= value < (1 << (width - 1)):
        raise ValueError(f"{value} does not fit s{width} at bit {lsb}")
    return (value & ((1 << width) - 1)) << lsb


def popcount(value):
    return bin(value).count("1")


def subtile_code(level, quadrant=0):
    return (level << 4) | quadrant


def subtile_level(code):
    return (code >> 4) & 3


def subtile_quadrant(code):
    return code & 3


# Records

@dataclass
class Beam:
    planes: tuple          # four (nx, ny, nz, d): left, right, top, bottom
    apex: tuple
    mask: int
    root: int
    beam_id: int
    tmax: int
    direction: tuple       # class per axis, 2 bits each

    def pack(self):
        value = 0
        for p, (nx, ny, nz, d) in enumerate(self.planes):
            base = 96 * p
            value |= put_signed(nx, base, 16)
            value |= put_signed(ny, base + 16, 16)
            value |= put_signed(nz, base + 32, 16)
            value |= put_signed(d, base + 48, 48)
        for i in range(3):
            value |= put_signed(self.apex[i], 384 + 32 * i, 32)
        value |= put_field(self.mask, 480, 64)
        value |= put_field(self.root, 544, 42)
        value |= put_field(self.beam_id, 586, 16)
        value |= put_field(self.tmax, 602, 16)
        for i in range(3):
            value |= put_field(self.direction[i], 618 + 2 * i, 2)
        return value

    @classmethod
    def unpack(cls, value):
        planes = []
        for p in range(4):
            base = 96 * p
            planes.append((get_signed(value, base, 16),
                           get_signed(value, base + 16, 16),
                           get_signed(value, base + 32, 16),
                           get_signed(value, base + 48, 48)))
        return cls(
            planes=tuple(planes),
            apex=tuple(get_signed(value, 384 + 32 * i, 32) for i in range(3)),
            mask=get_field(value, 480, 64),
            root=get_field(value, 544, 42),
            beam_id=get_field(value, 586, 16),
            tmax=get_field(value, 602, 16),
            direction=tuple(get_field(value, 618 + 2 * i, 2) for i in range(3)),
        )


@dataclass
class Child:
    lo: tuple = (0, 0, 0)
    hi: tuple = (0, 0, 0)
    valid: bool = False
    leaf: bool = False
    tri_minus_one: int = 0


@dataclass
class Node:
    children: list
    origin: tuple
    exponent: int
    base: int

    def pack(self):
        value = 0
        for c, child in enumerate(self.children):
            for i in range(3):
                value |= put_field(child.lo[i], 48 * c + 8 * i, 8)
                value |= put_field(child.hi[i], 48 * c + 24 + 8 * i, 8)
            meta = int(child.valid) | (int(child.leaf) << 1) | (child.tri_minus_one << 2)
            value |= put_field(meta, 288 + 8 * c, 8)
        for i in range(3):
            value |= put_signed(self.origin[i], 336 + 32 * i, 32)
        value |= put_field(self.exponent, 432, 5)
        value |= put_field(self.base, 440, 42)
        return value

    @classmethod
    def unpack(cls, value):
        children = []
        for c in range(CHILDREN):
            meta = get_field(value, 288 + 8 * c, 8)
            children.append(Child(
                lo=tuple(get_field(value, 48 * c + 8 * i, 8) for i in range(3)),
                hi=tuple(get_field(value, 48 * c + 24 + 8 * i, 8) for i in range(3)),
                valid=bool(meta & 1),
                leaf=bool(meta & 2),
                tri_minus_one=(meta >> 2) & 7,
            ))
        return cls(
            children=children,
            origin=tuple(get_signed(value, 336 + 32 * i, 32) for i in range(3)),
            exponent=get_field(value, 432, 5),
            base=get_field(value, 440, 42),
        )


@dataclass
class Entry:
    node: int
    mask: int
    subtile: int = 0
    near: int = 0

    def pack(self):
        return (put_field(self.node, 0, 42) | put_field(self.mask, 42, 64)
                | put_field(self.subtile, 106, 6) | put_field(self.near, 112, 16))

    @classmethod
    def unpack(cls, value):
        return cls(get_field(value, 0, 42), get_field(value, 42, 64),
                   get_field(value, 106, 6), get_field(value, 112, 16))


@dataclass
class LeafRecord:
    index: int
    tri_minus_one: int
    last: bool
    empty: bool
    mask: int
    near: int
    beam_id: int
    subtile: int

    def pack(self):
        return (put_field(self.index, 0, 42) | put_field(self.tri_minus_one, 42, 3)
                | put_field(int(self.last), 45, 1) | put_field(int(self.empty), 46, 1)
                | put_field(self.mask, 48, 64) | put_field(self.near, 112, 16)
                | put_field(self.beam_id, 128, 16) | put_field(self.subtile, 144, 6))

    @classmethod
    def unpack(cls, value):
        return cls(get_field(value, 0, 42), get_field(value, 42, 3),
                   bool(get_field(value, 45, 1)), bool(get_field(value, 46, 1)),
                   get_field(value, 48, 64), get_field(value, 112, 16),
                   get_field(value, 128, 16), get_field(value, 144, 6))


@dataclass
class Handoff:
    node: int
    ray: int
    near: int
    beam_id: int
    cause: int

    def pack(self):
        return (put_field(self.node, 0, 42) | put_field(self.ray, 42, 6)
                | put_field(self.near, 48, 16) | put_field(self.beam_id, 64, 16)
                | put_field(self.cause, 80, 1))

    @classmethod
    def unpack(cls, value):
        return cls(get_field(value, 0, 42), get_field(value, 42, 6),
                   get_field(value, 48, 16), get_field(value, 64, 16),
                   get_field(value, 80, 1))


@dataclass
class Config:
    quad_limit: int = 16
    ray_limit: int = 2


# Traversal arithmetic

def subtile_planes(planes, subtile):
    """Four visit planes (normal, offset) of a sub-tile, from the beam's L, R, T, B."""
    if subtile_level(subtile) == 0:
        x0, x1, y0, y1 = 0, 8, 0, 8
    else:
        q = subtile_quadrant(subtile)
        x0 = 4 * (q & 1)
        y0 = 4 * (q >> 1)
        x1 = x0 + 4
        y1 = y0 + 4
    left, right, top, bottom = planes

    def mix(a, first, b, second):
        return tuple(a * u - b * v for u, v in zip(first, second))

    rows = (
        mix(8 - x0, left, x0, right),
        mix(x1, right, 8 - x1, left),
        mix(8 - y0, top, y0, bottom),
        mix(y1, bottom, 8 - y1, top),
    )
    return [((nx, ny, nz), d) for nx, ny, nz, d in rows]


def transform_offset(normal, offset, origin, exponent):
    total = offset + normal[0] * origin[0] + normal[1] * origin[1] + normal[2] * origin[2]
    shifted = total >> exponent
    return min(max(shifted, OFFSET_MIN), OFFSET_MAX)


def apex_in_grid(apex, origin, exponent):
    return tuple(min(max((apex[i] - origin[i]) >> exponent, APEX_MIN), APEX_MAX)
                 for i in range(3))


def plane_value(normal, offset_grid, child):
    total = offset_grid
    for i in range(3):
        corner = child.hi[i] if normal[i] >= 0 else child.lo[i]
        total += normal[i] * corner
    return total


def slab_test(child, apex_grid, direction, exponent):
    """Return (culled, near) of one child."""
    near_grid = 0
    for i in range(3):
        if direction[i] == DIR_POSITIVE:
            if child.hi[i] < apex_grid[i]:
                return True, 0
            distance = max(0, child.lo[i] - apex_grid[i] - 1)
        elif direction[i] == DIR_NEGATIVE:
            if child.lo[i] > apex_grid[i]:
                return True, 0
            distance = max(0, apex_grid[i] - child.hi[i])
        else:
            distance = 0
        near_grid = max(near_grid, distance)
    return False, min(NEAR_MAX, (near_grid << exponent) >> 8)


def child_survivors(node, beam, subtile, mask):
    """Survivors of one visit as (near, child) in survivor order."""
    if mask == 0:
        return []
    planes = [(normal, transform_offset(normal, offset, node.origin, node.exponent))
              for normal, offset in subtile_planes(beam.planes, subtile)]
    apex_grid = apex_in_grid(beam.apex, node.origin, node.exponent)
    survivors = []
    for c, child in enumerate(node.children):
        if not child.valid:
            continue
        if any(plane_value(normal, offset, child) < 0 for normal, offset in planes):
            continue
        culled, near = slab_test(child, apex_grid, beam.direction, node.exponent)
        if culled or near > beam.tmax:
            continue
        survivors.append((near, c))
    survivors.sort()
    return survivors


# Visit semantics

@dataclass
class BeamResult:
    beam_id: int
    leaves: list = field(default_factory=list)
    handoffs: list = field(default_factory=list)
    visits: int = 0
    splits: int = 0
    overflows: int = 0
    ray_split_jobs: int = 0
    refused_splits: int = 0
    max_depth: int = 0
    trace: list = field(default_factory=list)


class BeamWalk:
    """One beam slot: the current entry, the stack and what the beam produced so far."""

    def __init__(self, beam):
        self.beam = beam
        self.entry = Entry(beam.root, beam.mask, 0, 0)
        self.stack = []
        self.done = False
        self.result = BeamResult(beam.beam_id)

    def visit(self, node, config):
        beam = self.beam
        entry = self.entry
        result = self.result
        depth = len(self.stack)
        result.visits += 1
        result.trace.append(entry.node)

        # Quadrant split
        mask = entry.mask
        subtile = entry.subtile
        push_list = []
        if (subtile_level(entry.subtile) == 0 and entry.mask != 0
                and popcount(entry.mask) <= config.quad_limit):
            quadrants = [q for q in range(4) if entry.mask & QUADRANT_MASKS[q]]
            if STACK_DEPTH - depth >= len(quadrants) - 1:
                subtile = subtile_code(1, quadrants[0])
                mask = entry.mask & QUADRANT_MASKS[quadrants[0]]
                for q in reversed(quadrants[1:]):
                    push_list.append(Entry(entry.node, entry.mask & QUADRANT_MASKS[q],
                                           subtile_code(1, q), entry.near))
                result.splits += 1
            else:
                result.refused_splits += 1

        # Child tests
        survivors = child_survivors(node, beam, subtile, mask)
        leaf_survivors = [(near, c) for near, c in survivors if node.children[c].leaf]
        inner_survivors = [(near, c) for near, c in survivors if not node.children[c].leaf]

        # Leaf records
        records = []
        for near, c in leaf_survivors:
            records.append(LeafRecord((node.base + c) & INDEX_MASK,
                                      node.children[c].tri_minus_one, False, False,
                                      mask, near, beam.beam_id, subtile))

        # Descend, push or hand off
        jobs = []
        next_entry = None
        if inner_survivors:
            if popcount(mask) <= config.ray_limit:
                for near, c in inner_survivors:
                    jobs.append(((node.base + c) & INDEX_MASK, mask, near, CAUSE_SPLIT))
                    result.ray_split_jobs += 1
            else:
                near, c = inner_survivors[0]
                next_entry = Entry((node.base + c) & INDEX_MASK, mask, subtile, near)
                others = inner_survivors[1:]
                free = STACK_DEPTH - depth - len(push_list)
                spill = max(0, len(others) - free)
                for near, c in reversed(others[len(others) - spill:]):
                    jobs.append(((node.base + c) & INDEX_MASK, mask, near, CAUSE_OVERFLOW))
                    result.overflows += 1
                for near, c in reversed(others[:len(others) - spill]):
                    push_list.append(Entry((node.base + c) & INDEX_MASK, mask, subtile, near))

        # Next entry
        if next_entry is None:
            if push_list:
                next_entry = push_list.pop()
            elif self.stack:
                next_entry = self.stack.pop()
        self.stack.extend(push_list)
        if len(self.stack) > STACK_DEPTH:
            raise AssertionError("stack deeper than 16 entries")
        result.max_depth = max(result.max_depth, len(self.stack))

        # Beam end
        if next_entry is None:
            if records:
                records[-1].last = True
            else:
                records.append(LeafRecord(0, 0, True, True, 0, 0, beam.beam_id, 0))
            self.done = True
        else:
            self.entry = next_entry
        result.leaves.extend(records)

        # Hand-off sequencer
        for index, job_mask, near, cause in jobs:
            for ray in range(64):
                if job_mask >> ray & 1:
                    result.handoffs.append(Handoff(index, ray, near, beam.beam_id, cause))

        return None if self.done else self.entry.node


def walk_beam(nodes, beam, config, visit_limit=65535, later=None):
    """later is (visit, config): that visit of the beam and all after it use the second config."""
    walk = BeamWalk(beam)
    index = beam.root
    while index is not None:
        if walk.result.visits >= visit_limit:
            raise RuntimeError(f"beam {beam.beam_id} exceeds {visit_limit} visits")
        if later is not None and walk.result.visits >= later[0]:
            index = walk.visit(nodes[index], later[1])
        else:
            index = walk.visit(nodes[index], config)
    return walk.result


def run(nodes, beams, config=None, later=None):
    """Traverse every beam. nodes maps a node index to a Node or its packed 512-bit value."""
    config = config or Config()
    decoded = NodeImage(nodes)
    return [walk_beam(decoded, beam, config, later=later) for beam in beams]


class NodeImage:
    """Node lookup that unpacks packed values once and refuses unknown indices."""

    def __init__(self, nodes):
        self.nodes = nodes
        self.cache = {}

    def __getitem__(self, index):
        node = self.cache.get(index)
        if node is None:
            try:
                value = self.nodes[index]
            except (IndexError, KeyError):
                raise KeyError(f"node {index:#x} is not in the image") from None
            node = Node.unpack(value) if isinstance(value, int) else value
            self.cache[index] = node
        return node
