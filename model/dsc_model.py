#!/usr/bin/env python3
"""Bit-exact reference model of the displaced-shell culler."""

import argparse
import random
import sys
from dataclasses import dataclass, field
from fractions import Fraction

TRI_BEATS = 45
GROUP_RAYS = 64
LEAF_LEVEL = 4
LEVEL_BASE_BEAT = {2: 3, 3: 5, 4: 13}

ERROR_TRI_FRAMING = 1 << 0
ERROR_GROUP_OVERFLOW = 1 << 1
CTRL_CULL_BYPASS = 1 << 0

MASK128 = (1 << 128) - 1


# bit helpers

def field_of(word, low, width):
    """Unsigned field of `width` bits at bit `low`."""
    return (word >> low) & ((1 << width) - 1)


def signed(value, width):
    """Two's-complement value of an unsigned `width`-bit field."""
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def unsigned(value, width):
    """Unsigned encoding of a signed value in `width` bits."""
    return value & ((1 << width) - 1)


def floor_div(numerator, denominator):
    """Floor of numerator / denominator for a positive denominator."""
    return numerator // denominator


def ceil_div(numerator, denominator):
    """Ceiling of numerator / denominator for a positive denominator."""
    return -((-numerator) // denominator)


def saturate16(value):
    """Clamp to the signed 16-bit range."""
    return max(-32768, min(32767, value))


# ray record

@dataclass(frozen=True)
class Ray:
    origin: tuple
    mant: tuple
    shift: tuple
    t_min: int
    t_max: int

    def inv(self, axis):
        """Inverse direction of one axis as mantissa <<< shift (units of 2^-11)."""
        return self.mant[axis] << self.shift[axis]


def decode_ray(word):
    """Ray record (128-bit integer) to a Ray."""
    origin = tuple(signed(field_of(word, 16 * a, 16), 16) for a in range(3))
    mant = tuple(signed(field_of(word, 48 + 16 * a, 12), 12) for a in range(3))
    shift = tuple(field_of(word, 60 + 16 * a, 4) for a in range(3))
    return Ray(origin, mant, shift, field_of(word, 96, 16), field_of(word, 112, 16))


def encode_ray(ray):
    """Ray to its 128-bit record."""
    word = 0
    for a in range(3):
        word |= unsigned(ray.origin[a], 16) << (16 * a)
        word |= unsigned(ray.mant[a], 12) << (48 + 16 * a)
        word |= (ray.shift[a] & 15) << (60 + 16 * a)
    word |= (ray.t_min & 0xFFFF) << 96
    word |= (ray.t_max & 0xFFFF) << 112
    return word


def as_ray(ray):
    return decode_ray(ray) if isinstance(ray, int) else ray


# ray groups

@dataclass
class RayGroup:
    rays: list
    overflow: bool = False


def parse_rays(beats):
    """Ray beats [(word, ray_last)] to (closed groups, rays left open at the end, error bits)."""
    groups = []
    current = []
    error = 0
    for word, last in beats:
        current.append(decode_ray(word))
        if last:
            groups.append(RayGroup(current))
            current = []
        elif len(current) == GROUP_RAYS:
            groups.append(RayGroup(current, overflow=True))
            error |= ERROR_GROUP_OVERFLOW
            current = []
    return groups, current, error


# group descriptor

@dataclass(frozen=True)
class Descriptor:
    omin: tuple
    omax: tuple
    imin: tuple
    imax: tuple
    tmin: int
    tmax: int
    count: int

    def value(self, pair):
        """Signed value of one (mantissa, shift) pair."""
        return pair[0] << pair[1]


def build_descriptor(rays):
    """Interval frustum of a ray group (ties keep the earlier ray)."""
    rays = [as_ray(r) for r in rays]
    if not 1 <= len(rays) <= GROUP_RAYS:
        raise ValueError("a group holds 1 to 64 rays")
    omin = [min(r.origin[a] for r in rays) for a in range(3)]
    omax = [max(r.origin[a] for r in rays) for a in range(3)]
    imin = []
    imax = []
    for a in range(3):
        low = high = rays[0]
        for r in rays[1:]:
            if r.inv(a) < low.inv(a):
                low = r
            if r.inv(a) > high.inv(a):
                high = r
        imin.append((low.mant[a], low.shift[a]))
        imax.append((high.mant[a], high.shift[a]))
    return Descriptor(tuple(omin), tuple(omax), tuple(imin), tuple(imax),
                      min(r.t_min for r in rays), max(r.t_max for r in rays), len(rays))


def encode_descriptor(desc):
    """Descriptor to its 256-bit group bounds word."""
    word = 0
    for a in range(3):
        word |= unsigned(desc.omin[a], 16) << (16 * a)
        word |= unsigned(desc.omax[a], 16) << (48 + 16 * a)
        mant, shift = desc.imin[a]
        word |= (unsigned(mant, 12) | (shift << 12)) << (96 + 16 * a)
        mant, shift = desc.imax[a]
        word |= (unsigned(mant, 12) | (shift << 12)) << (144 + 16 * a)
    word |= (desc.tmin & 0xFFFF) << 192
    word |= (desc.tmax & 0xFFFF) << 208
    word |= (desc.count & 0x7F) << 224
    return word


def decode_descriptor(word):
    """256-bit group bounds word to a Descriptor."""
    omin = tuple(signed(field_of(word, 16 * a, 16), 16) for a in range(3))
    omax = tuple(signed(field_of(word, 48 + 16 * a, 16), 16) for a in range(3))
    imin = tuple((signed(field_of(word, 96 + 16 * a, 12), 12), field_of(word, 108 + 16 * a, 4))
                 for a in range(3))
    imax = tuple((signed(field_of(word, 144 + 16 * a, 12), 12), field_of(word, 156 + 16 * a, 4))
                 for a in range(3))
    return Descriptor(omin, omax, imin, imax, field_of(word, 192, 16), field_of(word, 208, 16),
                      field_of(word, 224, 7))


def as_descriptor(desc):
    return decode_descriptor(desc) if isinstance(desc, int) else desc


# triangle record

@dataclass
class TriRecord:
    beats: list
    framing_error: bool = False

    @property
    def header(self):
        return self.beats[0]

    @property
    def tag(self):
        return field_of(self.header, 0, 24)

    @property
    def last_of_group(self):
        return bool(field_of(self.header, 24, 1))

    @property
    def skip(self):
        return bool(field_of(self.header, 25, 1))

    @property
    def complete(self):
        return len(self.beats) == TRI_BEATS

    @property
    def walked(self):
        """True when the walker takes the record (full length and no skip flag)."""
        return self.complete and not self.skip


def parse_triangles(beats):
    """Triangle beats [(word, tri_last)] to (records, beats left open at the end, error bits)."""
    records = []
    current = []
    discarding = False
    error = 0
    for word, last in beats:
        if discarding:
            discarding = not last
            continue
        current.append(word)
        if last and len(current) < TRI_BEATS:
            records.append(TriRecord(current, framing_error=True))
            error |= ERROR_TRI_FRAMING
            current = []
        elif len(current) == TRI_BEATS:
            records.append(TriRecord(current, framing_error=not last))
            if not last:
                error |= ERROR_TRI_FRAMING
                discarding = True
            current = []
    return records, current, error


def triangle_lists(records):
    """Split records into per-group lists at last_of_group; returns (closed lists, open tail)."""
    lists = []
    current = []
    for record in records:
        current.append(record)
        if record.last_of_group:
            lists.append(current)
            current = []
    return lists, current


def tri_geometry(record):
    """Vertices (v0, v1, v2) and displacement direction of a record."""
    beats = record.beats if isinstance(record, TriRecord) else record
    words = [signed(field_of(beats[1], 16 * k, 16), 16) for k in range(8)]
    words.append(signed(field_of(beats[2], 0, 16), 16))
    vertices = (tuple(words[0:3]), tuple(words[3:6]), tuple(words[6:9]))
    disp = tuple(signed(field_of(beats[2], 16 + 16 * a, 16), 16) for a in range(3))
    return vertices, disp


def node_heights(record, level, index):
    """(hmin, hmax) of pyramid node `index` at `level`."""
    beats = record.beats if isinstance(record, TriRecord) else record
    if level == 0:
        return field_of(beats[0], 32, 8), field_of(beats[0], 40, 8)
    if level == 1:
        return field_of(beats[0], 48 + 8 * index, 8), field_of(beats[0], 80 + 8 * index, 8)
    beat = beats[LEVEL_BASE_BEAT[level] + (index >> 3)]
    lane = index & 7
    return field_of(beat, 8 * lane, 8), field_of(beat, 64 + 8 * lane, 8)


def build_triangle(tag, vertices, disp, pyramid, last_of_group=False, skip=False):
    """Record beats from fields; pyramid[L] is a list of (hmin, hmax) for the 4^L nodes."""
    header = (tag & 0xFFFFFF) | (int(last_of_group) << 24) | (int(skip) << 25)
    header |= pyramid[0][0][0] << 32 | pyramid[0][0][1] << 40
    for k in range(4):
        header |= pyramid[1][k][0] << (48 + 8 * k)
        header |= pyramid[1][k][1] << (80 + 8 * k)
    coords = list(vertices[0]) + list(vertices[1]) + list(vertices[2])
    beat1 = 0
    for k in range(8):
        beat1 |= unsigned(coords[k], 16) << (16 * k)
    beat2 = unsigned(coords[8], 16)
    for a in range(3):
        beat2 |= unsigned(disp[a], 16) << (16 + 16 * a)
    beats = [header, beat1, beat2]
    for level in (2, 3, 4):
        nodes = pyramid[level]
        for group in range(len(nodes) // 8):
            word = 0
            for lane in range(8):
                hmin, hmax = nodes[8 * group + lane]
                word |= hmin << (8 * lane) | hmax << (64 + 8 * lane)
            beats.append(word)
    assert len(beats) == TRI_BEATS
    return beats


def pyramid_from_leaves(leaves):
    """Full pyramid (levels 0..4) whose parents bound their four children."""
    levels = {LEAF_LEVEL: list(leaves)}
    for level in range(LEAF_LEVEL - 1, -1, -1):
        below = levels[level + 1]
        levels[level] = [(min(below[4 * n + c][0] for c in range(4)),
                          max(below[4 * n + c][1] for c in range(4)))
                         for n in range(4 ** level)]
    return levels


# pyramid geometry

def _child_weights(weights, child):
    a, b, c = weights
    ab = tuple((x + y) // 2 for x, y in zip(a, b))
    bc = tuple((x + y) // 2 for x, y in zip(b, c))
    ca = tuple((x + y) // 2 for x, y in zip(c, a))
    return ((a, ab, ca), (ab, b, bc), (ca, bc, c), (bc, ca, ab))[child]


def _weight_table():
    table = {(0, 0): ((16, 0, 0), (0, 16, 0), (0, 0, 16))}
    for level in range(LEAF_LEVEL):
        for index in range(4 ** level):
            for child in range(4):
                table[(level + 1, 4 * index + child)] = _child_weights(table[(level, index)], child)
    return table


NODE_WEIGHTS = _weight_table()


def node_weights(level, index):
    """Barycentric weights x16 of the node's vertices (A, B, C)."""
    return NODE_WEIGHTS[(level, index)]


def node_path(level, index):
    """Child digits from the root down to the node."""
    return [(index >> (2 * (level - 1 - k))) & 3 for k in range(level)]


def parent(level, index):
    return level - 1, index >> 2


def ancestors(level, index):
    """The node itself and every ancestor up to the root."""
    nodes = [(level, index)]
    while level > 0:
        level, index = parent(level, index)
        nodes.append((level, index))
    return nodes


def vertex_x16(vertices, weights):
    """Surface point scaled by 16 for barycentric weights x16."""
    return tuple(sum(weights[k] * vertices[k][a] for k in range(3)) for a in range(3))


def prism_box_x256(vertices, disp, weights, hmin, hmax):
    """Unrounded box (lo, hi) in coordinates x256."""
    points = [vertex_x16(vertices, w) for w in weights]
    lo = []
    hi = []
    for a in range(3):
        low_height = min(hmin * disp[a], hmax * disp[a])
        high_height = max(hmin * disp[a], hmax * disp[a])
        lo.append(16 * min(p[a] for p in points) + low_height)
        hi.append(16 * max(p[a] for p in points) + high_height)
    return tuple(lo), tuple(hi)


def round_box(lo256, hi256):
    """Outward rounding of an x256 box to the 16-bit exact box, with saturation."""
    lo = tuple(saturate16(floor_div(v, 256)) for v in lo256)
    hi = tuple(saturate16(ceil_div(v, 256)) for v in hi256)
    return lo, hi


def prism_box(tri_record, level, index):
    """Exact 16-bit box (lo, hi) of pyramid node `index` at `level`."""
    vertices, disp = tri_geometry(tri_record)
    hmin, hmax = node_heights(tri_record, level, index)
    return round_box(*prism_box_x256(vertices, disp, node_weights(level, index), hmin, hmax))


def encode_box(box):
    """(lo, hi) to the 96-bit box word."""
    lo, hi = box
    word = 0
    for a in range(3):
        word |= unsigned(lo[a], 16) << (16 * a)
        word |= unsigned(hi[a], 16) << (48 + 16 * a)
    return word


def decode_box(word):
    """96-bit box word to (lo, hi)."""
    lo = tuple(signed(field_of(word, 16 * a, 16), 16) for a in range(3))
    hi = tuple(signed(field_of(word, 48 + 16 * a, 16), 16) for a in range(3))
    return lo, hi


def as_box(box):
    return decode_box(box) if isinstance(box, int) else box


def prism_id(tag, leaf):
    """32-bit prism ID from triangle tag and leaf index."""
    return ((tag & 0xFFFFFF) << 8) | (leaf & 0xFF)


# frustum culler

AXIS_POSITIVE = 1
AXIS_NEGATIVE = -1
AXIS_STRADDLING = 0


def axis_class(desc, axis):
    """Sign class of one axis of a descriptor."""
    desc = as_descriptor(desc)
    if desc.value(desc.imin[axis]) >= 0:
        return AXIS_POSITIVE
    if desc.value(desc.imax[axis]) < 0:
        return AXIS_NEGATIVE
    return AXIS_STRADDLING


def cull_bounds(desc, box):
    """Per-axis (E, X) of the culler, None for a straddling axis, plus the t bounds x32."""
    desc = as_descriptor(desc)
    lo, hi = as_box(box)
    bounds = []
    for a in range(3):
        kind = axis_class(desc, a)
        if kind == AXIS_STRADDLING:
            bounds.append(None)
            continue
        lo10 = floor_div(lo[a], 64)
        hi10 = ceil_div(hi[a], 64)
        omin10 = floor_div(desc.omin[a], 64)
        omax10 = ceil_div(desc.omax[a], 64)
        d_low = lo10 - omax10
        d_high = hi10 - omin10
        if kind == AXIS_POSITIVE:
            d_enter, d_exit = d_low, d_high
        else:
            d_enter, d_exit = d_high, d_low
        m_enter, s_enter = desc.imin[a] if d_enter >= 0 else desc.imax[a]
        m_exit, s_exit = desc.imax[a] if d_exit >= 0 else desc.imin[a]
        bounds.append(((d_enter * m_enter) << s_enter, (d_exit * m_exit) << s_exit))
    return bounds, desc.tmin << 5, desc.tmax << 5


def cull(desc, box, bypass=False):
    """True when the prism survives the frustum culler."""
    if bypass:
        return True
    bounds, t_low, t_high = cull_bounds(desc, box)
    enter = max([t_low] + [b[0] for b in bounds if b is not None])
    exit_ = min([t_high] + [b[1] for b in bounds if b is not None])
    return enter <= exit_


# exact slab test

def slab_terms(ray, box):
    """Per-axis (enter, exit) of the slab test, in t x 2^11."""
    ray = as_ray(ray)
    lo, hi = as_box(box)
    terms = []
    for a in range(3):
        mant = ray.mant[a]
        near, far = (lo[a], hi[a]) if mant >= 0 else (hi[a], lo[a])
        terms.append((((near - ray.origin[a]) * mant) << ray.shift[a],
                      ((far - ray.origin[a]) * mant) << ray.shift[a]))
    return terms


def slab_test(ray, box, valid=True):
    """True when the ray may hit the box (exact)."""
    if not valid:
        return False
    ray = as_ray(ray)
    terms = slab_terms(ray, box)
    enter = max([ray.t_min << 11] + [t[0] for t in terms])
    exit_ = min([ray.t_max << 11] + [t[1] for t in terms])
    return enter <= exit_


def tile_mask(slots, box):
    """8-bit tile mask; slots holds 8 rays, None for a slot whose valid bit is clear."""
    mask = 0
    for k, ray in enumerate(slots):
        if ray is not None and slab_test(ray, box):
            mask |= 1 << k
    return mask


def group_mask(rays, box):
    """64-bit candidate mask of a group against an exact box."""
    mask = 0
    for k, ray in enumerate(rays):
        if slab_test(ray, box):
            mask |= 1 << k
    return mask


# pyramid walk

@dataclass
class WalkResult:
    prisms: list = field(default_factory=list)
    leaves: list = field(default_factory=list)


def walk(tri_record, desc, bypass=False):
    """Walk one record: prisms [(level, index, survived)] and surviving leaves [(index, box)]."""
    result = WalkResult()
    if not tri_record.walked:
        return result
    pending = [(0, 0)]
    while pending:
        level, index = pending.pop(0)
        box = prism_box(tri_record, level, index)
        survived = cull(desc, box, bypass)
        result.prisms.append((level, index, survived))
        if not survived:
            continue
        if level == LEAF_LEVEL:
            result.leaves.append((index, box))
        else:
            pending.extend((level + 1, 4 * index + c) for c in range(4))
    return result


# top level

@dataclass
class RunResult:
    groups: list
    counters: dict
    error: int
    prisms_per_level: list
    survivors_per_level: list
    leaves: int
    open_rays: int
    open_beats: int
    open_triangles: int
    unpaired_groups: int
    group_stats: list


def run(rays, tris, ctrl=0):
    """Run ray beats and triangle beats [(word, last)] through the culler; returns a RunResult."""
    bypass = bool(ctrl & CTRL_CULL_BYPASS)
    ray_groups, open_rays, ray_error = parse_rays(rays)
    records, open_beats, tri_error = parse_triangles(tris)
    lists, open_list = triangle_lists(records)

    prisms_per_level = [0] * (LEAF_LEVEL + 1)
    survivors_per_level = [0] * (LEAF_LEVEL + 1)
    leaves = candidates = dropped = 0
    results = []
    group_stats = []
    paired = min(len(ray_groups), len(lists))
    for number in range(paired):
        group = ray_groups[number]
        desc = build_descriptor(group.rays)
        found = set()
        stats = {"rays": len(group.rays), "triangles": len(lists[number]), "prisms": 0, "leaves": 0}
        for record in lists[number]:
            outcome = walk(record, desc, bypass)
            stats["prisms"] += len(outcome.prisms)
            stats["leaves"] += len(outcome.leaves)
            for level, _, survived in outcome.prisms:
                prisms_per_level[level] += 1
                survivors_per_level[level] += int(survived)
            for leaf, box in outcome.leaves:
                leaves += 1
                mask = group_mask(group.rays, box)
                if mask:
                    candidates += 1
                    found.add((prism_id(record.tag, leaf), mask))
                else:
                    dropped += 1
        stats["candidates"] = len(found)
        results.append(found)
        group_stats.append(stats)

    counters = {
        "PRISMS": sum(prisms_per_level),
        "SURVIVORS": sum(survivors_per_level),
        "CANDIDATES": candidates,
        "DROPPED": dropped,
    }
    return RunResult(results, counters, ray_error | tri_error, prisms_per_level,
                     survivors_per_level, leaves, len(open_rays), len(open_beats),
                     len(open_list), len(ray_groups) - len(lists), group_stats)


# self-check

def lattice_heights(rng, roughness):
    """Heights at the 153 points of the 1/16 barycentric lattice, keyed by (w0, w1, w2)."""
    base = rng.randrange(0, 256)
    heights = {}
    for w0 in range(17):
        for w1 in range(17 - w0):
            w2 = 16 - w0 - w1
            value = base + rng.randint(-roughness, roughness) + (w0 - w2) * rng.randint(-2, 2)
            heights[(w0, w1, w2)] = max(0, min(255, value))
    return heights


def leaf_heights(heights):
    """Leaf (hmin, hmax) that bound the piecewise linear surface over each leaf."""
    leaves = []
    for index in range(4 ** LEAF_LEVEL):
        corner = [heights[w] for w in node_weights(LEAF_LEVEL, index)]
        leaves.append((min(corner), max(corner)))
    return leaves


def random_triangle(rng, centre, size, disp_scale, tag, last_of_group=True):
    """Random displaced triangle with a consistent pyramid; returns (beats, lattice heights)."""
    vertices = tuple(tuple(max(-32000, min(32000, centre[a] + rng.randint(-size, size)))
                           for a in range(3)) for _ in range(3))
    disp = tuple(rng.randint(-disp_scale, disp_scale) for _ in range(3))
    heights = lattice_heights(rng, rng.choice((0, 4, 40)))
    pyramid = pyramid_from_leaves(leaf_heights(heights))
    return build_triangle(tag, vertices, disp, pyramid, last_of_group), heights


def quantize_inverse(value):
    """Nearest (mantissa, shift) for an inverse direction given in direction units."""
    scaled = value * 2048
    for shift in range(16):
        mant = round(scaled / (1 << shift))
        if -2048 <= mant <= 2047 and (abs(mant) >= 1024 or shift == 0):
            return mant, shift
    return (2047 if value > 0 else -2048), 15


def ray_towards(rng, origin, target, t_slack):
    """Ray from `origin` through a point near `target` (floats), or None when degenerate."""
    delta = [target[a] - origin[a] for a in range(3)]
    distance = max(1.0, sum(d * d for d in delta) ** 0.5)
    mant = []
    shift = []
    for a in range(3):
        direction = delta[a] / distance
        if abs(direction) < 1e-4:
            direction = 1e-4 if direction >= 0 else -1e-4
        m, s = quantize_inverse(1.0 / direction)
        if m == 0:
            return None
        mant.append(m)
        shift.append(s)
    t_min = max(0, int(distance) - rng.randint(0, t_slack))
    t_max = min(65535, int(distance) + rng.randint(0, t_slack))
    return Ray(tuple(origin), tuple(mant), tuple(shift), t_min, t_max)


def surface_hit(ray, corners):
    """Exact t where the ray meets the flat triangle `corners` inside [t_min, t_max], else None."""
    direction = [Fraction(2048, ray.mant[a] << ray.shift[a]) for a in range(3)]
    a, b, c = corners
    edge1 = [b[k] - a[k] for k in range(3)]
    edge2 = [c[k] - a[k] for k in range(3)]

    def cross(u, v):
        return [u[1] * v[2] - u[2] * v[1], u[2] * v[0] - u[0] * v[2], u[0] * v[1] - u[1] * v[0]]

    def dot(u, v):
        return u[0] * v[0] + u[1] * v[1] + u[2] * v[2]

    p = cross(direction, edge2)
    det = dot(edge1, p)
    if det == 0:
        return None
    offset = [ray.origin[k] - a[k] for k in range(3)]
    u = dot(offset, p) / det
    if u < 0 or u > 1:
        return None
    q = cross(offset, edge1)
    v = dot(direction, q) / det
    if v < 0 or u + v > 1:
        return None
    t = dot(edge2, q) / det
    if t < ray.t_min or t > ray.t_max:
        return None
    return t


def rough_slab_test(ray, box):
    """Floating-point slab test used only to skip exact surface tests far from the box."""
    lo, hi = box
    enter = float(ray.t_min)
    exit_ = float(ray.t_max)
    for a in range(3):
        inverse = (ray.mant[a] << ray.shift[a]) / 2048.0
        near, far = (lo[a], hi[a]) if inverse >= 0 else (hi[a], lo[a])
        enter = max(enter, (near - ray.origin[a]) * inverse)
        exit_ = min(exit_, (far - ray.origin[a]) * inverse)
    return enter <= exit_ + 1.0


def displaced_corner(vertices, disp, weights, height):
    """Exact displaced lattice point (Fractions) for weights x16 and a height."""
    point = vertex_x16(vertices, weights)
    return [Fraction(16 * point[a] + height * disp[a], 256) for a in range(3)]


def selftest(seed, trials):
    """Random check of culler conservativeness and of surface points against leaf boxes."""
    rng = random.Random(seed)
    stats = {"boxes": 0, "box_hits": 0, "samples": 0, "surface_hits": 0, "groups": 0}
    failures = []

    # culler on random boxes
    for _ in range(trials * 20):
        rays = random_group(rng, rng.randint(1, 64), rng.random() < 0.2)
        desc = build_descriptor(rays)
        for _ in range(8):
            ray = rng.choice(rays)
            t = rng.randint(ray.t_min, ray.t_max)
            near = [ray.origin[a] + t * 2048 / (ray.mant[a] << ray.shift[a]) if ray.mant[a] else 0.0
                    for a in range(3)]
            lo = [max(-32768, min(32767, int(near[a]) - rng.randint(0, 400))) for a in range(3)]
            hi = [max(-32768, min(32767, lo[a] + rng.randint(0, 800))) for a in range(3)]
            box = (tuple(lo), tuple(hi))
            stats["boxes"] += 1
            hits = [r for r in rays if slab_test(r, box)]
            if hits:
                stats["box_hits"] += 1
                if not cull(desc, box):
                    failures.append(f"culler drops a hit box {box}")

    # displaced triangles against aimed groups
    for trial in range(trials):
        centre = [rng.randint(-3000, 3000) for _ in range(3)]
        size = rng.choice((40, 300, 2000))
        beats, heights = random_triangle(rng, centre, size, rng.choice((8, 200, 3000)), trial)
        record = TriRecord(beats)
        vertices, disp = tri_geometry(record)

        # surface samples inside every box of the path
        for _ in range(24):
            leaf = rng.randrange(256)
            corners = node_weights(LEAF_LEVEL, leaf)
            bary = [rng.randint(0, 8) for _ in range(3)]
            if sum(bary) == 0:
                bary[0] = 1
            total = sum(bary)
            weights = [Fraction(sum(bary[k] * corners[k][j] for k in range(3)), total)
                       for j in range(3)]
            height = sum(Fraction(bary[k], total) * heights[corners[k]] for k in range(3))
            point = [(16 * sum(weights[j] * vertices[j][a] for j in range(3)) + height * disp[a]) / 256
                     for a in range(3)]
            stats["samples"] += 1
            for level, index in ancestors(LEAF_LEVEL, leaf):
                lo, hi = prism_box(record, level, index)
                if any(max(-32768, min(32767, point[a])) < lo[a] or
                       max(-32768, min(32767, point[a])) > hi[a] for a in range(3)):
                    failures.append(f"surface point outside box level {level} node {index}")

        # aimed rays through the walk and run
        origin_centre = [centre[a] + rng.choice((-1, 1)) * rng.randint(500, 6000) for a in range(3)]
        rays = []
        for _ in range(rng.randint(1, 64)):
            leaf = rng.randrange(256)
            corners = node_weights(LEAF_LEVEL, leaf)
            target = [sum(corners[k][j] * vertices[j][a] for k in range(3) for j in range(3)) / 48.0
                      + heights[corners[0]] * disp[a] / 256.0 for a in range(3)]
            origin = [max(-32768, min(32767, origin_centre[a] + rng.randint(-40, 40))) for a in range(3)]
            ray = ray_towards(rng, origin, target, 400)
            if ray is not None:
                rays.append(ray)
        if not rays:
            continue
        stats["groups"] += 1
        desc = build_descriptor(rays)
        tri_beats = [(w, k == TRI_BEATS - 1) for k, w in enumerate(beats)]
        ray_beats = [(encode_ray(r), k == len(rays) - 1) for k, r in enumerate(rays)]
        result = run(ray_beats, tri_beats, 0)
        found = {pid & 0xFF: mask for pid, mask in result.groups[0]}

        for leaf in range(256):
            leaf_box = prism_box(record, LEAF_LEVEL, leaf)
            corners = node_weights(LEAF_LEVEL, leaf)
            surface = [displaced_corner(vertices, disp, w, heights[w]) for w in corners]
            lo256, hi256 = prism_box_x256(vertices, disp, corners, *node_heights(record, LEAF_LEVEL, leaf))
            margin_box = (tuple(v // 256 - 2 for v in lo256), tuple(v // 256 + 3 for v in hi256))
            for k, ray in enumerate(rays):
                box_hit = slab_test(ray, leaf_box)
                if rough_slab_test(ray, margin_box) and surface_hit(ray, surface) is not None:
                    stats["surface_hits"] += 1
                    if not box_hit:
                        failures.append(f"ray {k} hits the surface of leaf {leaf} but not its box")
                if box_hit:
                    for level, index in ancestors(LEAF_LEVEL, leaf):
                        if not cull(desc, prism_box(record, level, index)):
                            failures.append(f"ray {k} hits leaf {leaf} but level {level} is culled")
                    if not (found.get(leaf, 0) >> k) & 1:
                        failures.append(f"ray {k} hits leaf {leaf} but its mask bit is clear")

    # round trips of the encoders
    for _ in range(200):
        ray = random_group(rng, 1, False)[0]
        if decode_ray(encode_ray(ray)) != ray:
            failures.append("ray record round trip")
        rays = random_group(rng, rng.randint(1, 64), True)
        desc = build_descriptor(rays)
        if decode_descriptor(encode_descriptor(desc)) != desc:
            failures.append("descriptor round trip")

    return stats, failures


def random_group(rng, count, straddle):
    """Random rays with shared direction signs (or mixed ones when `straddle`)."""
    signs = [rng.choice((-1, 1)) for _ in range(3)]
    centre = [rng.randint(-2000, 2000) for _ in range(3)]
    rays = []
    for _ in range(count):
        origin = tuple(centre[a] + rng.randint(-100, 100) for a in range(3))
        mant = []
        shift = []
        for a in range(3):
            sign = rng.choice((-1, 1)) if straddle else signs[a]
            magnitude = rng.randint(1, 2047)
            mant.append(sign * magnitude if sign > 0 else -min(2048, magnitude))
            shift.append(rng.randint(0, 6))
        t_min = rng.randint(0, 2000)
        rays.append(Ray(origin, tuple(mant), tuple(shift), t_min, min(65535, t_min + rng.randint(0, 20000))))
    return rays


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--trials", type=int, default=40)
    args = parser.parse_args()
    if not args.selftest:
        parser.error("nothing to do without --selftest")
    stats, failures = selftest(args.seed, args.trials)
    print("selftest " + " ".join(f"{k}={v}" for k, v in stats.items()))
    if stats["box_hits"] == 0 or stats["surface_hits"] == 0 or stats["samples"] == 0:
        print("SELFTEST FAIL: no hits were exercised")
        return 1
    if failures:
        for line in failures[:20]:
            print("  " + line)
        print(f"SELFTEST FAIL: {len(failures)} violations")
        return 1
    print("SELFTEST PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
