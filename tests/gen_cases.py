#!/usr/bin/env python3
"""Build the traversal case sets in tests/cases/ from seeded synthetic scenes."""

import argparse
import heapq
import itertools
import math
import random
import sys
import textwrap
from collections import deque
from dataclasses import dataclass
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model.btu_model import (  # noqa: E402
    Beam, Child, Config, FULL_MASK, Node, QUADRANT_MASKS, apex_in_grid, run, slab_test,
)

COMMAND = "python3 tests/gen_cases.py"
LEAF_RANGE = 1 << 40
WORLD_LIMIT = 1 << 23

# Bank balance: block slots, cycles from an answer to the next request without the
# cache latency, windows per run, time bins and weighting rounds of the search
SLOTS = 6 * 64
TURNAROUND = 24
WINDOWS = 20
BINS = 400
ROUNDS = 3


# Vectors

def add(a, b):
    return (a[0] + b[0], a[1] + b[1], a[2] + b[2])


def sub(a, b):
    return (a[0] - b[0], a[1] - b[1], a[2] - b[2])


def scale(a, s):
    return (a[0] * s, a[1] * s, a[2] * s)


def dot(a, b):
    return a[0] * b[0] + a[1] * b[1] + a[2] * b[2]


def cross(a, b):
    return (a[1] * b[2] - a[2] * b[1], a[2] * b[0] - a[0] * b[2], a[0] * b[1] - a[1] * b[0])


def normalize(a):
    return scale(a, 1.0 / math.sqrt(dot(a, a)))


# Scenes
#
# A primitive is the integer bounding box of one triangle, (lo x, y, z, hi x, y, z).

def box_of(points):
    lo = [math.floor(min(p[i] for p in points)) for i in range(3)]
    hi = [math.ceil(max(p[i] for p in points)) for i in range(3)]
    return tuple(lo + hi)


def height_field(rng, amplitude, size):
    turn = 2 * math.pi / size
    waves = [(rng.uniform(0.5, 3.0) * turn, rng.uniform(0.5, 3.0) * turn,
              rng.uniform(0, 2 * math.pi), amplitude * rng.uniform(0.2, 1.0)) for _ in range(4)]

    def height(x, y):
        return sum(a * math.sin(kx * x + ky * y + phase) for kx, ky, phase, a in waves)
    return height


def terrain(rng, centre, size, cells, amplitude):
    height = height_field(rng, amplitude, size)
    step = size / cells
    x0 = centre[0] - size / 2
    y0 = centre[1] - size / 2
    prims = []
    for row in range(cells):
        for col in range(cells):
            corners = []
            for dy in (0, 1):
                for dx in (0, 1):
                    x = x0 + (col + dx) * step
                    y = y0 + (row + dy) * step
                    corners.append((x, y, centre[2] + height(x, y)))
            prims.append(box_of([corners[0], corners[1], corners[2]]))
            prims.append(box_of([corners[1], corners[2], corners[3]]))
    return prims, height


def sphere(centre, radius, rings, segments):
    prims = []

    def point(ring, segment):
        theta = math.pi * ring / rings
        phi = 2 * math.pi * segment / segments
        return (centre[0] + radius * math.sin(theta) * math.cos(phi),
                centre[1] + radius * math.sin(theta) * math.sin(phi),
                centre[2] + radius * math.cos(theta))
    for ring in range(rings):
        for segment in range(segments):
            a = point(ring, segment)
            b = point(ring, segment + 1)
            c = point(ring + 1, segment)
            d = point(ring + 1, segment + 1)
            if ring > 0:
                prims.append(box_of([a, b, c]))
            if ring < rings - 1:
                prims.append(box_of([b, c, d]))
    return prims


def building(lo, hi, divisions):
    """Triangles of the four walls and the roof of an axis-aligned block."""
    prims = []
    for axis in (0, 1):
        other = 1 - axis
        for side in (lo[axis], hi[axis]):
            for k in range(divisions):
                for level in range(divisions):
                    a = [0, 0, 0]
                    b = [0, 0, 0]
                    a[axis] = b[axis] = side
                    a[other] = lo[other] + (hi[other] - lo[other]) * k / divisions
                    b[other] = lo[other] + (hi[other] - lo[other]) * (k + 1) / divisions
                    a[2] = lo[2] + (hi[2] - lo[2]) * level / divisions
                    b[2] = lo[2] + (hi[2] - lo[2]) * (level + 1) / divisions
                    prims.append(box_of([a, b]))
                    prims.append(box_of([a, b]))
    for k in range(divisions):
        x = lo[0] + (hi[0] - lo[0]) * k / divisions
        x1 = lo[0] + (hi[0] - lo[0]) * (k + 1) / divisions
        prims.append(box_of([(x, lo[1], hi[2]), (x1, hi[1], hi[2])]))
        prims.append(box_of([(x, lo[1], hi[2]), (x1, hi[1], hi[2])]))
    return prims


def rod(start, end, radius, segments):
    prims = []
    for k in range(segments):
        a = [start[i] + (end[i] - start[i]) * k / segments for i in range(3)]
        b = [start[i] + (end[i] - start[i]) * (k + 1) / segments for i in range(3)]
        lo = [min(a[i], b[i]) - radius for i in range(3)]
        hi = [max(a[i], b[i]) + radius for i in range(3)]
        prims.append(box_of([lo, hi]))
        prims.append(box_of([lo, hi]))
    return prims


def grain(rng, centre, size, count, prim_size):
    prims = []
    for _ in range(count):
        p = [centre[i] + rng.uniform(-size / 2, size / 2) for i in range(3)]
        q = [p[i] + rng.uniform(0.3, 1.0) * prim_size for i in range(3)]
        prims.append(box_of([p, q]))
    return prims


def lattice(rng, centre, count, spacing, grain_size, prim_size):
    """count^3 grains of six triangles on a jittered cubic lattice."""
    prims = []
    for ix in range(count):
        for iy in range(count):
            for iz in range(count):
                point = [centre[0] + (ix - count / 2) * spacing,
                         centre[1] + (iy - count / 2) * spacing,
                         centre[2] + (iz - count / 2) * spacing]
                point = [v + rng.uniform(-0.2, 0.2) * spacing for v in point]
                prims += grain(rng, point, grain_size, 6, prim_size)
    return prims


AXES = ((1, 0, 0), (-1, 0, 0), (0, 1, 0), (0, -1, 0), (0, 0, 1), (0, 0, -1))


def fractal(rng, centre, size, levels, count, prim_size):
    """Six copies of a smaller fractal along the axes, down to grains of count triangles."""
    if levels == 0:
        return grain(rng, centre, size, count, prim_size)
    prims = []
    for axis in AXES:
        point = [centre[i] + axis[i] * size * 0.35 + rng.uniform(-0.03, 0.03) * size
                 for i in range(3)]
        prims += fractal(rng, point, size * 0.28, levels - 1, count, prim_size)
    return prims


def spine(rng, centre, size, levels, count, prim_size):
    """Five grains around a smaller copy of itself, which sits on the -y side."""
    prims = []
    for axis in ((1, 0, 0), (-1, 0, 0), (0, 0, 1), (0, 0, -1), (0, 1, 0)):
        point = [centre[i] + axis[i] * size * 0.35 for i in range(3)]
        prims += grain(rng, point, size * 0.1, count, prim_size * size / 400_000)
    if levels > 0:
        point = (centre[0], centre[1] - size * 0.3, centre[2])
        prims += spine(rng, point, size * 0.35, levels - 1, count, prim_size)
    return prims


# BVH build

@dataclass(eq=False)
class TreeLeaf:
    lo: tuple
    hi: tuple
    count: int


@dataclass(eq=False)
class TreeNode:
    lo: tuple
    hi: tuple
    children: list


def bounds(prims):
    lo = tuple(min(p[i] for p in prims) for i in range(3))
    hi = tuple(max(p[i + 3] for p in prims) for i in range(3))
    return lo, hi


def box_area(lo, hi):
    dx, dy, dz = (hi[i] - lo[i] for i in range(3))
    return dx * dy + dy * dz + dz * dx


def area(prims):
    return box_area(*bounds(prims))


def split_group(prims):
    centres = [[p[i] + p[i + 3] for p in prims] for i in range(3)]
    spans = [max(c) - min(c) for c in centres]
    axis = spans.index(max(spans))
    middle = (max(centres[axis]) + min(centres[axis])) / 2
    left = [p for p in prims if p[axis] + p[axis + 3] < middle]
    right = [p for p in prims if p[axis] + p[axis + 3] >= middle]
    if not left or not right:
        ordered = sorted(prims, key=lambda p: p[axis] + p[axis + 3])
        half = len(ordered) // 2
        left, right = ordered[:half], ordered[half:]
    return left, right


def build_tree(prims, leaf_size):
    # A node small enough for six leaves is split down to leaves, so that a compact
    # cluster becomes one node of leaf children. A larger one is cut into groups that
    # are still too large for that, largest area first.
    limit = leaf_size if len(prims) <= 6 * leaf_size else 6 * leaf_size
    groups = [prims]
    while len(groups) < 6:
        large = [g for g in groups if len(g) > limit]
        if not large:
            break
        group = max(large, key=area)
        groups.remove(group)
        groups.extend(split_group(group))
    children = []
    for group in groups:
        lo, hi = bounds(group)
        if len(group) <= leaf_size:
            children.append(TreeLeaf(lo, hi, len(group)))
        else:
            children.append(build_tree(group, leaf_size))

    # Pull up the children of a small internal child while they fit
    while True:
        fits = [c for c in children
                if isinstance(c, TreeNode) and len(children) + len(c.children) <= 7]
        if not fits:
            break
        child = max(fits, key=lambda c: box_area(c.lo, c.hi))
        children.remove(child)
        children.extend(child.children)
    lo, hi = bounds(prims)
    return TreeNode(lo, hi, children)


# Quantization and layout

def quantize(tree, slots, base):
    origin = tree.lo
    exponent = 0
    while any(-((origin[i] - tree.hi[i]) >> exponent) > 255 for i in range(3)):
        exponent += 1
    children = []
    for child in slots:
        if child is None:
            children.append(Child())
            continue
        lo = tuple((child.lo[i] - origin[i]) >> exponent for i in range(3))
        hi = tuple(-((origin[i] - child.hi[i]) >> exponent) for i in range(3))
        leaf = isinstance(child, TreeLeaf)
        children.append(Child(lo=lo, hi=hi, valid=True, leaf=leaf,
                              tri_minus_one=child.count - 1 if leaf else 0))
    return Node(children=children, origin=origin, exponent=exponent, base=base)


def layout(root, seed, placement=None):
    """Place the tree in a node image in breadth-first order.

    A node's internal children take slots from its base on, in shuffled order. A
    node with only leaf children gets its base in the leaf range, which is never
    fetched. The leaf slots of a mixed node stay empty entries of the image. A
    placement gives, per node, the slots of its internal children and the parity
    of its base, and an empty entry is put before the block where the parity asks.
    """
    rng = random.Random(seed)
    index_of = {root: 0}
    placed = {}
    next_free = 1
    next_leaf = LEAF_RANGE
    queue = deque([root])
    while queue:
        tree = queue.popleft()
        inner = [c for c in tree.children if isinstance(c, TreeNode)]
        leaves = [c for c in tree.children if isinstance(c, TreeLeaf)]
        rng.shuffle(inner)
        rng.shuffle(leaves)
        slots = [None] * 6
        if inner:
            if placement and tree in placement:
                inner_slots, parity = placement[tree]
            else:
                inner_slots, parity = tuple(range(len(inner))), next_free & 1
            base = next_free + ((next_free ^ parity) & 1)
            leaf_slots = [slot for slot in range(6) if slot not in inner_slots][:len(leaves)]
            for child, slot in zip(inner, inner_slots):
                slots[slot] = child
                index_of[child] = base + slot
                queue.append(child)
            for child, slot in zip(leaves, leaf_slots):
                slots[slot] = child
            next_free = base + max(inner_slots + tuple(leaf_slots)) + 1
        else:
            base = next_leaf
            next_leaf += 8
            for slot, child in zip(sorted(rng.sample(range(6), len(leaves))), leaves):
                slots[slot] = child
        placed[index_of[tree]] = quantize(tree, slots, base)
    image = [placed.get(index) for index in range(next_free)]
    return image, index_of


# Bank balance over time
#
# The node cache answers one request per cycle and bank, so the block only reaches two
# visits per cycle when both banks are asked about equally in every stretch of the run.
# We predict when each visit is answered, count each tree node's visits per time bin,
# and choose each block's slots so that the difference between the banks stays small
# in every window of a twentieth of the run.

def service_order(results, latency, seed):
    """Visits as (beam, step) in the order the node cache answers them, two per cycle.

    Beams enter one per two cycles into the block's slots in beam order. A slot asks
    for its next node a fixed turnaround plus a random cache latency after an answer.
    """
    rng = random.Random(seed)
    waiting = [(2 * beam, beam, 0) for beam in range(min(SLOTS, len(results)))]
    heapq.heapify(waiting)
    admitted = len(waiting)
    beam_port = 2 * (admitted - 1)
    order = []
    cycle = 0
    answers = 0
    while waiting:
        ready, beam, step = heapq.heappop(waiting)
        if ready > cycle:
            cycle, answers = ready, 0
        elif answers == 2:
            cycle, answers = cycle + 1, 0
        answers += 1
        order.append((beam, step))
        next_ask = cycle + TURNAROUND + rng.randint(*latency)
        if step + 1 < results[beam].visits:
            heapq.heappush(waiting, (next_ask, beam, step + 1))
        elif admitted < len(results):
            beam_port = max(beam_port + 2, next_ask)
            heapq.heappush(waiting, (beam_port, admitted, 0))
            admitted += 1
    return order


def tied_children(image, index_of, beams, results):
    """Pairs of internal child slots that a visiting beam may order by slot alone.

    The survivor order breaks near-distance ties by child index, so these pairs must
    keep their order for the traversal to stay the same. The plane tests are left out,
    which can only add pairs.
    """
    tree_of = {index: tree for tree, index in index_of.items()}
    ties = {}
    for beam, result in zip(beams, results):
        for index in set(result.trace):
            node = image[index]
            apex = apex_in_grid(beam.apex, node.origin, node.exponent)
            by_near = {}
            for slot, child in enumerate(node.children):
                if child.valid and not child.leaf:
                    culled, near = slab_test(child, apex, beam.direction, node.exponent)
                    if not culled:
                        by_near.setdefault(near, []).append(slot)
            pairs = ties.setdefault(tree_of[index], set())
            for group in by_near.values():
                pairs.update(itertools.combinations(group, 2))
    return ties


def bank_options(inner, leaves, ties):
    """Each bank pattern of a block's internal children, with the placement that gives it."""
    options = {}
    for inner_slots in itertools.permutations(range(6), inner):
        if any(inner_slots[a] > inner_slots[b] for a, b in ties):
            continue
        leaf_slots = [slot for slot in range(6) if slot not in inner_slots][:leaves]
        span = max(inner_slots + tuple(leaf_slots)) + 1
        for parity in (0, 1):
            banks = tuple((parity + slot) & 1 for slot in inner_slots)
            if banks not in options or span < options[banks][0]:
                options[banks] = (span, (inner_slots, parity))
    return options


def windowed(load, bins):
    """The whole run's sum, then sums over windows of a twentieth of the bins in the steady span."""
    width = max(1, bins // WINDOWS)
    prefix = [0]
    for value in load:
        prefix.append(prefix[-1] + value)
    first = bins // 10
    last = bins - bins // 10 - width
    return [prefix[-1]] + [prefix[k + width] - prefix[k] for k in range(first, last + 1)]


def series_dot(a, b, weights):
    return sum(w * x * y for w, x, y in zip(weights, a, b))


def balance_banks(root, image, index_of, beams, results, order):
    """Placement for every block that keeps the windowed bank difference small."""
    tree_of = {index: tree for tree, index in index_of.items()}
    bins = BINS
    load = {}
    for position, (beam, step) in enumerate(order):
        tree = tree_of[results[beam].trace[step]]
        load.setdefault(tree, [0] * bins)[position * bins // len(order)] += 1

    # Node 0 sits in bank 0, so the difference (bank 1 minus bank 0) starts at minus its load
    empty = windowed([0] * bins, bins)
    difference = [-value for value in windowed(load.get(root, [0] * bins), bins)]
    ties = tied_children(image, index_of, beams, results)
    blocks = []
    for tree in index_of:
        inner = sorted((c for c in tree.children if isinstance(c, TreeNode)), key=index_of.get)
        if not inner:
            continue
        leaves = len(tree.children) - len(inner)
        profiles = [windowed(load[c], bins) if c in load else empty for c in inner]
        blocks.append({"tree": tree, "profiles": profiles,
                       "options": bank_options(len(inner), leaves, ties.get(tree, ()))})

    def share(block, banks):
        signs = [1 if bank else -1 for bank in banks]
        total = [0] * len(difference)
        for sign, profile in zip(signs, block["profiles"]):
            total = [t + sign * p for t, p in zip(total, profile)]
        return total

    def best(block, rest):
        # Squared windowed difference with this block added, less the constant term
        towards = [series_dot(rest, profile, weights) for profile in block["profiles"]]
        gram = block["gram"]
        scores = []
        for banks in block["options"]:
            signs = [1 if bank else -1 for bank in banks]
            cross = sum(s * t for s, t in zip(signs, towards))
            square = sum(signs[j] * signs[k] * gram[j][k]
                         for j in range(len(signs)) for k in range(len(signs)))
            scores.append((2 * cross + square, block["options"][banks][0], banks))
        return min(scores)[2]

    def weight(block):
        return sum(row[k] for k, row in enumerate(block["gram"]))

    # Heaviest blocks first, then sweeps until no block changes. Each later round weighs
    # the windows by their squared miss, which pushes the worst ones down.
    weights = [1.0] * len(difference)
    chosen = {}
    for round_number in range(ROUNDS):
        for block in blocks:
            block["gram"] = [[series_dot(a, b, weights) for b in block["profiles"]]
                             for a in block["profiles"]]
        if round_number == 0:
            for block in sorted(blocks, key=weight, reverse=True):
                banks = best(block, difference)
                chosen[block["tree"]] = banks
                difference = [d + s for d, s in zip(difference, share(block, banks))]
        for _ in range(20):
            changed = False
            for block in blocks:
                tree = block["tree"]
                rest = [d - s for d, s in zip(difference, share(block, chosen[tree]))]
                banks = best(block, rest)
                if banks != chosen[tree]:
                    chosen[tree] = banks
                    changed = True
                difference = [r + s for r, s in zip(rest, share(block, banks))]
            if not changed:
                break
        scale = max(1.0, (sum(d * d for d in difference) / len(difference)) ** 0.5)
        weights = [w * (1 + (d / scale) ** 2) for w, d in zip(weights, difference)]
    return {block["tree"]: block["options"][chosen[block["tree"]]][1] for block in blocks}


def empty_node():
    return Node(children=[Child() for _ in range(6)], origin=(0, 0, 0), exponent=0, base=0)


# Beams

def camera_tiles(apex, target, up, fov, columns, rows):
    """Corner ray and per-pixel steps of each 8x8 tile, in row-major tile order."""
    forward = normalize(sub(target, apex))
    right = normalize(cross(forward, up))
    down = cross(forward, right)
    width = 8 * columns
    height = 8 * rows
    pixel = 2 * math.tan(math.radians(fov) / 2) / width
    step_right = scale(right, pixel)
    step_down = scale(down, pixel)
    tiles = []
    for row in range(rows):
        for col in range(columns):
            corner = add(forward, add(scale(step_right, 8 * col - width / 2),
                                      scale(step_down, 8 * row - height / 2)))
            tiles.append((corner, step_right, step_down))
    return tiles


def tile_planes(apex, corner, step_right, step_down):
    far_right = add(corner, scale(step_right, 8))
    far_down = add(corner, scale(step_down, 8))
    left = cross(step_down, corner)
    left = scale(left, 1 / dot(left, step_right))
    right = cross(far_right, step_down)
    right = scale(right, -1 / dot(right, step_right))
    top = cross(corner, step_right)
    top = scale(top, 1 / dot(top, step_down))
    bottom = cross(far_down, step_right)
    bottom = scale(bottom, -1 / dot(bottom, step_down))
    normals = (left, right, top, bottom)

    # Scale all four normals alike, because the sub-tile planes blend L with R and T with B.
    largest = max(abs(v) for n in normals for v in n)
    planes = []
    for n in normals:
        q = tuple(round(v * 32000 / largest) for v in n)
        planes.append(q + (-dot(q, apex),))
    return tuple(planes)


def direction_classes(corner, step_right, step_down, rng):
    rays = [add(corner, add(scale(step_right, 8 * u), scale(step_down, 8 * v)))
            for u in (0, 1) for v in (0, 1)]
    classes = []
    for i in range(3):
        if all(r[i] > 0 for r in rays):
            classes.append(0b01)
        elif all(r[i] < 0 for r in rays):
            classes.append(0b10)
        else:
            classes.append(rng.choice((0b00, 0b11)))
    return tuple(classes)


def make_beams(rng, apex, tiles, masks, tmax):
    apex = tuple(int(round(v)) for v in apex)
    beams = []
    for (corner, step_right, step_down), mask in zip(tiles, masks):
        beams.append(Beam(planes=tile_planes(apex, corner, step_right, step_down), apex=apex,
                          mask=mask, root=0, beam_id=0, tmax=tmax,
                          direction=direction_classes(corner, step_right, step_down, rng)))
    return beams


def sparse_mask(rng, rays):
    mask = 0
    for ray in rng.sample(range(64), rays):
        mask |= 1 << ray
    return mask


def quadrant_mask(rng, counts):
    """A mask with counts[q] rays in quadrant q."""
    mask = 0
    for q, count in enumerate(counts):
        rays = [r for r in range(64) if QUADRANT_MASKS[q] >> r & 1]
        for ray in rng.sample(rays, count):
            mask |= 1 << ray
    return mask


# Case sets

@dataclass
class CaseSet:
    name: str
    text: str
    config: Config
    latency: tuple
    image: list
    beams: list
    results: list
    order: list
    later: tuple = None


def finish(name, text, config, latency, root, beams, seed):
    """Lay out, traverse, lay out again for bank balance and check the traversal."""
    for beam_id, beam in enumerate(beams):
        beam.beam_id = beam_id
    image, index_of = layout(root, seed)
    results = run(lookup(image), beams, config)
    order = service_order(results, latency, seed)
    placement = balance_banks(root, image, index_of, beams, results, order)
    first_trees = {index: tree for tree, index in index_of.items()}
    image, index_of = layout(root, seed, placement)
    balanced = run(lookup(image), beams, config)
    trees = {index: tree for tree, index in index_of.items()}
    for before, after in zip(results, balanced):
        if [first_trees[i] for i in before.trace] != [trees[i] for i in after.trace]:
            raise AssertionError(f"{name}: relayout changed the traversal of beam {after.beam_id}")
    image = [node if node is not None else empty_node() for node in image]
    return CaseSet(name, text, config, latency, image, beams, balanced, order)


def lookup(image):
    return {index: node for index, node in enumerate(image) if node is not None}


def in_world(prims):
    for p in prims:
        if max(abs(v) for v in p) >= WORLD_LIMIT:
            raise ValueError("primitive outside the world limit")
    return prims


def smoke_set():
    rng = random.Random(101)
    ground, height = terrain(rng, (0, 0, 0), 200_000, 6, 4_000)
    prims = ground
    for _ in range(4):
        centre = (rng.uniform(-60_000, 60_000), rng.uniform(-60_000, 60_000), 0)
        centre = (centre[0], centre[1], height(centre[0], centre[1]) + 20_000)
        prims += sphere(centre, rng.uniform(12_000, 22_000), 5, 8)
    root = build_tree(in_world(prims), 4)
    apex = (0, -220_000, 60_000)
    tiles = camera_tiles(apex, (0, 0, 0), (0, 0, 1), 50, 4, 2)
    masks = [FULL_MASK, FULL_MASK, FULL_MASK, quadrant_mask(rng, (2, 1, 0, 5)),
             FULL_MASK, 0, sparse_mask(rng, 30), quadrant_mask(rng, (1, 3, 2, 0))]
    beams = make_beams(rng, apex, tiles, masks, 0xFFFF)
    text = ("Eight beams on a small scene of four spheres over a ground patch. Two beams have "
            "sparse masks, so they split into quadrants and hand single rays off, and one beam "
            "has an empty mask and ends with one empty record.")
    return finish("smoke", text, Config(), (4, 40), root, beams, 102)


def workload_set():
    rng = random.Random(201)
    ground, height = terrain(rng, (0, 0, 0), 2_000_000, 48, 30_000)
    prims = ground
    for _ in range(40):
        x = rng.uniform(-700_000, 700_000)
        y = rng.uniform(-700_000, 700_000)
        z = height(x, y)
        width = rng.uniform(30_000, 80_000)
        depth = rng.uniform(30_000, 80_000)
        top = z + rng.uniform(40_000, 200_000)
        prims += building((x, y, z - 10_000), (x + width, y + depth, top), 2)
    for _ in range(12):
        x = rng.uniform(-700_000, 700_000)
        y = rng.uniform(-700_000, 700_000)
        radius = rng.uniform(20_000, 60_000)
        prims += sphere((x, y, height(x, y) + radius), radius, 6, 10)
    for _ in range(400):
        x = rng.uniform(-800_000, 800_000)
        y = rng.uniform(-800_000, 800_000)
        start = (x, y, height(x, y) + rng.uniform(20_000, 150_000))
        way = normalize((rng.uniform(-1, 1), rng.uniform(-1, 1), rng.uniform(-0.5, 0.5)))
        prims += rod(start, add(start, scale(way, 200_000)), 2_000, 16)
    root = build_tree(in_world(prims), 8)

    # Primary view, with a few shadow beams from a light mixed in
    apex = (0, -1_100_000, 260_000)
    tiles = camera_tiles(apex, (0, 0, 0), (0, 0, 1), 62, 48, 32)
    primary = make_beams(rng, apex, tiles, [FULL_MASK] * len(tiles), 3500)
    light = (300_000, -200_000, 1_000_000)
    tiles = rng.sample(camera_tiles(light, (0, 0, 0), (0, 1, 0), 70, 16, 16), 64)
    masks = [sparse_mask(rng, rng.randint(8, 40)) for _ in tiles]
    shadow = make_beams(rng, light, tiles, masks, 4500)
    beams = []
    for k, beam in enumerate(primary):
        beams.append(beam)
        if k % 24 == 23:
            beams.append(shadow[k // 24])
    text = ("The sustained workload for the throughput measurement. Primary beams of a "
            "384 by 256 pixel view over a hilly terrain with blocks, spheres and thin rods, "
            "with one shadow beam from a light after every 24 primary beams. Primary masks are "
            "full and the shadow masks hold 8 to 40 rays, so splits and hand-offs are rare.")
    return finish("workload", text, Config(), (10, 40), root, beams, 202)


def dense_set():
    rng = random.Random(301)
    prims = lattice(rng, (0, 0, 0), 9, 20_000, 6_000, 2_000)
    root = build_tree(in_world(prims), 1)
    beams = []
    for apex, up in (((0, -1_500_000, 0), (0, 0, 1)), ((-1_200_000, 0, 900_000), (0, 1, 0))):
        tiles = camera_tiles(apex, (0, 0, 0), up, 12, 8, 8)
        beams += make_beams(rng, apex, tiles, [FULL_MASK] * len(tiles), 0xFFFF)
    text = ("A jittered lattice of grains, each of six single-triangle leaves, seen from two "
            "sides by wide beams. Most visits end in a grain whose leaves all survive, so the "
            "east port limits this set.")
    return finish("dense", text, Config(), (10, 40), root, beams, 302)


def split_set():
    rng = random.Random(401)
    prims = spine(rng, (0, 0, 0), 400_000, 5, 4, 1_500)
    root = build_tree(in_world(prims), 1)
    beams = []
    for k in range(96):
        way = normalize((rng.uniform(-0.2, 0.2), -1, rng.uniform(-0.2, 0.2)))
        apex = scale(way, 1_200_000)
        tiles = camera_tiles(apex, (0, -200_000, 0), (0, 0, 1), 25, 1, 1)
        kind = k % 4
        if kind == 0:
            mask = sparse_mask(rng, rng.randint(1, 12))
        elif kind == 1:
            mask = quadrant_mask(rng, [rng.randint(0, 3) for _ in range(4)])
        elif kind == 2:
            mask = sparse_mask(rng, rng.randint(13, 20))
        else:
            mask = quadrant_mask(rng, [rng.randint(4, 6), rng.randint(4, 6), rng.randint(0, 3), 0])
        beams += make_beams(rng, apex, tiles, [mask], 0xFFFF)
    text = ("Single-tile beams from near the -y axis onto a nest of grains, each level holding "
            "five grains and a smaller copy of itself on the side facing the beams. Its survivors "
            "fill the stack within three levels. The masks cycle through four kinds: up to 12 "
            "rays (quadrant split), up to three rays per quadrant (quadrant split, then single-ray "
            "split), 13 to 20 rays (no split, stack overflow) and two full quadrants with a "
            "sparse third. The limits differ from the reset values.")
    return finish("split", text, Config(quad_limit=12, ray_limit=3), (4, 60), root, beams, 402)


def long_set():
    rng = random.Random(501)
    prims = fractal(rng, (0, 0, 0), 400_000, 4, 1, 1_500)
    root = build_tree(in_world(prims), 1)
    beams = []
    for _ in range(6):
        way = normalize((rng.uniform(-1, 1), rng.uniform(-1, 1), rng.uniform(-1, 1)))
        apex = scale(way, 1_500_000)
        tiles = camera_tiles(apex, (0, 0, 0), (0, 0, 1), 20, 1, 1)
        beams += make_beams(rng, apex, tiles, [sparse_mask(rng, 24)], 0xFFFF)
    text = ("Six beams that each see the whole of a four-level fractal of single triangles, so "
            "every beam takes more than 300 visits. It keeps slots busy for a long time in reset "
            "tests.")
    return finish("long", text, Config(), (4, 40), root, beams, 502)


def refused_set():
    """A beam whose limits change while its stack is nearly full, so that quadrant splits are refused."""
    everything = dict(lo=(0, 0, 0), hi=(255, 255, 255), valid=True)
    inner = Child(leaf=False, **everything)

    def node(children, base):
        children = children + [Child()] * (6 - len(children))
        return Node(children=children, origin=(0, 0, 0), exponent=0, base=base)

    # Levels 1 to 3 are blocks of six nodes that share the block below as children, and
    # level 4 holds two nodes of leaves. Leaf slots of level 3 name the empty entries 21 and 22.
    image = [node([inner] * 6, 1)]
    image += [node([inner] * 6, 7) for _ in range(6)]
    image += [node([inner] * 6, 13) for _ in range(6)]
    image += [node([inner] * 2 + [Child(leaf=True, tri_minus_one=1, **everything)] * 2, 19)
              for _ in range(6)]
    image += [node([Child(leaf=True, tri_minus_one=2, **everything)] * 3, LEAF_RANGE + 8 * k)
              for k in range(2)]
    image += [empty_node(), empty_node()]

    # Planes that hold everything, and one ray in each quadrant
    open_plane = (0, 0, 0, 1)
    mask = 0
    for q in range(4):
        mask |= QUADRANT_MASKS[q] & -QUADRANT_MASKS[q]
    beams = [Beam(planes=(open_plane,) * 4, apex=(0, 0, 0), mask=mask, root=0, beam_id=0,
                  tmax=0xFFFF, direction=(0, 0, 0))]

    # The limits start at quad_limit 0, so the whole tile is pushed five entries per level down
    # to the first level-3 node at depth 15. Its visit is the fourth, and from the fifth on
    # quad_limit is 16, so every whole-tile entry written at depth 14 or more is refused.
    config = Config(quad_limit=0, ray_limit=2)
    later = (4, Config(quad_limit=16, ray_limit=2))
    latency = (4, 40)
    results = run(lookup(image), beams, config, later)
    if results[0].refused_splits == 0 or results[0].splits == 0:
        raise AssertionError("refused: the change of limits neither refuses nor makes a split")
    text = ("One beam with one ray in each quadrant through a tree whose first three levels have "
            "six internal children each. The set starts with quad_limit 0, so the whole tile is "
            "pushed and the stack reaches 15 at the first level-3 node. The testbench raises "
            "quad_limit to 16 while that visit waits for its node, so the later visits (from the "
            "fifth on) try to split the whole tile. Entries written at depth 14 or more are "
            "refused for want of room and those at 13 or less split. switch.hex gives the first "
            "visit with the new limits, the new quad_limit and ray_limit, and the split and "
            "refused split counts.")
    order = service_order(results, latency, 602)
    return CaseSet("refused", text, config, latency, image, beams, results, order, later)


SETS = (smoke_set, workload_set, dense_set, split_set, long_set, refused_set)


# Output

def worst_window(case):
    """Share of the busier bank in the worst window of a twentieth of the visits.

    Windows lie between a tenth and nine tenths of the visits, as the testbench's
    steady window does, because every beam starts at node 0 and the fill can't be
    balanced.
    """
    banks = [case.results[beam].trace[step] & 1 for beam, step in case.order]
    width = max(1, len(banks) // WINDOWS)
    prefix = [0]
    for bank in banks:
        prefix.append(prefix[-1] + bank)
    first = len(banks) // 10
    last = len(banks) - len(banks) // 10 - width
    ones = [prefix[k + width] - prefix[k] for k in range(first, max(first, last) + 1)]
    return max(max(count, width - count) for count in ones) * 1000 // width


def figures(case):
    results = case.results
    visits = sum(r.visits for r in results)
    leaves = sum(len(r.leaves) for r in results)
    bank_one = sum(index & 1 for r in results for index in r.trace)
    return {
        "beams": len(case.beams),
        "nodes": len(case.image),
        "visits": visits,
        "leaves": leaves,
        "handoffs": sum(len(r.handoffs) for r in results),
        "splits": sum(r.splits for r in results),
        "ray_split_jobs": sum(r.ray_split_jobs for r in results),
        "overflows": sum(r.overflows for r in results),
        "refused_splits": sum(r.refused_splits for r in results),
        "max_visits": max(r.visits for r in results),
        "leaf_per_visit_milli": leaves * 1000 // visits,
        "bank1_milli": bank_one * 1000 // visits,
        "worst_window_milli": worst_window(case),
    }


def check(case):
    size = len(case.image)
    real = {index for index, node in enumerate(case.image) if any(c.valid for c in node.children)}
    real.add(0)
    for result in case.results:
        for index in result.trace:
            if index >= size or index not in real:
                raise AssertionError(f"{case.name}: visit of {index:#x}, not a node")
        for record in result.leaves:
            if not record.empty and record.index in real:
                raise AssertionError(f"{case.name}: leaf index {record.index:#x} names a node")
        if len(result.leaves) > 0xFFFF or len(result.handoffs) > 0xFFFF or result.visits > 0xFFFF:
            raise AssertionError(f"{case.name}: beam {result.beam_id} counts overflow 16 bits")
        if sum(r.last for r in result.leaves) != 1 or not result.leaves[-1].last:
            raise AssertionError(f"{case.name}: beam {result.beam_id} has no single last record")
    if len(case.beams) > 0x10000:
        raise AssertionError(f"{case.name}: too many beams for 16-bit ids")


def write_hex(path, lines):
    with open(path, "w") as out:
        out.write(f"// Generated by tests/gen_cases.py with: {COMMAND}\n")
        for line in lines:
            out.write(line + "\n")


def write_case(case, folder):
    folder.mkdir(parents=True, exist_ok=True)
    results = case.results
    figure = figures(case)
    summary = [figure["beams"], figure["nodes"], figure["leaves"], figure["handoffs"],
               figure["visits"], case.config.quad_limit, case.config.ray_limit,
               case.latency[0], case.latency[1]]
    write_hex(folder / "summary.hex", (f"{v:016x}" for v in summary))
    write_hex(folder / "nodes.hex", (f"{n.pack():0128x}" for n in case.image))
    write_hex(folder / "beams.hex", (f"{b.pack():0192x}" for b in case.beams))
    write_hex(folder / "counts.hex",
              (f"{r.visits:04x}{len(r.handoffs):04x}{len(r.leaves):04x}" for r in results))
    write_hex(folder / "leaf.hex",
              (f"{record.pack():040x}" for r in results for record in r.leaves))
    write_hex(folder / "handoff.hex",
              (f"{h.pack():032x}" for r in results for h in r.handoffs))
    if case.later is not None:
        visit, config = case.later
        switch = [visit, config.quad_limit, config.ray_limit, figure["splits"],
                  sum(r.refused_splits for r in results)]
        write_hex(folder / "switch.hex", (f"{v:016x}" for v in switch))


def write_readme(cases, path):
    lines = [
        "Traversal case sets",
        "===================",
        "",
        "Each folder holds one case set for the testbenches, in the file layout that the",
        "specification gives for test cases: a node image, the beams, and the leaf records and",
        "hand-offs that the reference model (model/btu_model.py) expects for them. Every file is",
        "written by tests/gen_cases.py from fixed seeds, and all sets are regenerated with::",
        "",
        f"   {COMMAND}",
        "",
        "The scenes are integer triangle boxes within 2^23 world units of the origin. The",
        "generator builds a 6-wide BVH from them, quantizes it with lo rounded down and hi",
        "rounded up, and lays it out breadth first with node 0 as the root of every beam.",
        "Leaf indices never name a node of the image. A node with only leaf children points",
        "into a range from 2^40 up, and the leaf slots of a node with both kinds of children",
        "name empty entries of the image.",
        "",
        "Beams come from pinhole cameras. The four side planes of a tile pass through the",
        "integer apex, and a direction class is set on an axis only when all four corner rays",
        "agree on its sign. Mixed axes are written as 2'b00 or 2'b11 at random.",
        "",
        "Bank balance",
        "------------",
        "",
        "The node cache answers one request per cycle in each bank, and the bank is bit 0 of",
        "the node index. The block reaches two visits per cycle only when both banks are asked",
        "equally often in every part of the run, because the busier bank otherwise sets the",
        "rate. Balance over the whole run is not enough. The first layout of the workload",
        "balanced only the total, and in the testbench's steady window 51.6% of its visits went",
        "to bank 1, which was busy in 10170 of 10177 cycles. The workload then ran at 1935",
        "visits per 1,000 cycles.",
        "",
        "We therefore balance the banks over time. A simple model of the block predicts the",
        "order in which the node cache answers the visits: 384 slots filled in beam order, one",
        "beam every two cycles, two answers per cycle, and a slot that asks again 24 cycles plus",
        "a random cache latency after its answer. Each tree node's visits are counted in 400",
        "time bins. Every node then gets the slots of its internal children and the parity of",
        "its base (with an empty entry in front where needed), so that bank 1 less bank 0 stays",
        "small over the whole run and in every window of a twentieth of it. Two children keep",
        "their order wherever a beam could find them at the same near distance, and the",
        "generator checks that each beam visits the same tree nodes in the same order as in a",
        "plain layout.",
        "",
        "The rule is that every window of 5% of the visits between 10% and 90% of the run, in",
        "the model's order, gives each bank 50% +/- 1% of them. The first tenth is left out",
        "because every beam starts at node 0 in bank 0, and the testbench's steady window also",
        "starts there. The worst window column below gives the busier bank's share in the worst",
        "such window (worst_window_milli in the generator's output). The rule is meant for the",
        "workload, because the windows of the smaller sets hold only a few visits each. The",
        "layout alone brings the workload's worst window to just outside the rule, and the beams",
        "keep their order. In the testbench this layout gives 1997 visits per 1,000 cycles, and",
        "in a steady window of 9963 cycles bank 0 answered 9963 requests and bank 1 9935.",
        "",
    ]
    for case in cases:
        figure = figures(case)
        lines += [case.name, "-" * len(case.name), "", textwrap.fill(case.text, 88), "",
                  f"The set runs with quad_limit {case.config.quad_limit} and ray_limit "
                  f"{case.config.ray_limit}, and suggests a node latency of {case.latency[0]} "
                  f"to {case.latency[1]} cycles.", "",
                  f"leaf_per_visit_milli {figure['leaf_per_visit_milli']}", ""]
    header = ("set", "beams", "nodes", "visits", "leaf records", "per visit", "hand-offs",
              "splits", "refused", "ray-split jobs", "overflows", "bank 1 share", "worst window")
    rows = []
    for case in cases:
        figure = figures(case)
        rows.append((case.name, str(figure["beams"]), str(figure["nodes"]), str(figure["visits"]),
                     str(figure["leaves"]), f"{figure['leaves'] / figure['visits']:.3f}",
                     str(figure["handoffs"]), str(figure["splits"]), str(figure["refused_splits"]),
                     str(figure["ray_split_jobs"]),
                     str(figure["overflows"]), f"{figure['bank1_milli'] / 1000:.3f}",
                     f"{figure['worst_window_milli'] / 1000:.3f}"))
    widths = [max(len(header[k]), *(len(row[k]) for row in rows)) for k in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines += ["Figures", "-------", "",
              "Splits count quadrant splits and overflows count overflow hand-off jobs, as the",
              "SPLITS and OVERFLOWS counters do. Refused counts quadrant splits that the stack",
              "had no room for. A ray-split job sends one hand-off per ray of its mask, and so",
              "does an overflow job. Leaf records include the empty last record of a beam that",
              "found no leaf.", "", rule,
              "  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(v.ljust(w) for v, w in zip(row, widths)).rstrip())
    lines += [rule, ""]
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases")
    args = parser.parse_args()
    cases = []
    for make in SETS:
        case = make()
        check(case)
        write_case(case, args.out / case.name)
        figure = figures(case)
        print(case.name, " ".join(f"{key} {value}" for key, value in figure.items()))
        cases.append(case)
    write_readme(cases, args.out / "README.rst")


if __name__ == "__main__":
    main()
