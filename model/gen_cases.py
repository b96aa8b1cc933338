#!/usr/bin/env python3
"""Writes the testbench cases in tests/cases/ from the reference model."""

import argparse
import math
import os
import random
import sys
from dataclasses import replace

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dsc_model as model  # noqa: E402

SEEDS = {
    "basic": 101,
    "workload": 202,
    "survivors": 303,
    "groups": 404,
    "errors": 505,
    "stall": 606,
    "reset": 707,
    "shell": 808,
    "tmin": 909,
    "swaps": 1010,
}

TILE_INTERVAL = 8
TRI_INPUT_CLOCKS = 45
GROUP_SWAP_CLOCKS = 16
PIPELINE_CLOCKS = 60
FIRST_LOAD_CLOCKS = 64

# view of a group
ORIGIN_SPREAD = (2, 24)
CONE = (0.003, 0.012)
DISTANCE = (8000, 24000)
LATERAL = 20.0
SIZE = (30.0, 100.0)

# Leaf height ranges in the survivors case are widened, so that every leaf box reaches a ray.
SURVIVOR_WIDEN = 128

# Shell case: flat triangles in z = 0 under vertical rays. With a displacement of 2048 one height step
# is 8 units and the culler's 64-unit step is 8 heights, so bit 3 of a node's maximum decides it.
SHELL_DISPLACEMENT = 2048
SHELL_ORIGIN_Z = 4096
SHELL_REACH_Z = 864
SHELL_LOW_HEIGHTS = range(97, 104)

# t_min case: every leaf box of a flat triangle spans the same 64 units in x, and each ray of tile 0
# stops or starts exactly at the far plane. Entries are (t_min bits, hit, exit distance) for slots 0 to 7.
# A hit ray has t_min equal to the exit distance and a missing one starts one unit beyond it.
TMIN_PLAN = [
    ((0,), True, 1500),
    ((0,), False, 3000),
    ((10,), False, 1101),
    ((11,), False, 2101),
    ((10,), True, 2999),
    ((11,), True, 1999),
    ((10, 11), False, 3999),
    ((0,), True, 3500),
]
TMIN_HEIGHTS = (64, 128)
TMIN_SPOTS = [(-97, -203), (-33, -141), (29, -187), (93, -229), (-61, -59), (7, -11), (71, -83), (-3, 77)]


# vector helpers

def add(u, v):
    return [u[k] + v[k] for k in range(3)]


def scale(u, factor):
    return [u[k] * factor for k in range(3)]


def normalize(u):
    length = math.sqrt(sum(x * x for x in u))
    return [x / length for x in u]


def cross(u, v):
    return [u[1] * v[2] - u[2] * v[1], u[2] * v[0] - u[0] * v[2], u[0] * v[1] - u[1] * v[0]]


def clamp16(value):
    return max(-32000, min(32000, int(round(value))))


# scene

class Scene:
    """One group's view: origin region, mean direction and the plane across it."""

    def __init__(self, rng, spread=24, cone=0.03):
        self.rng = rng
        self.signs = [rng.choice((-1, 1)) for _ in range(3)]
        self.direction = normalize([self.signs[a] * rng.uniform(0.3, 1.0) for a in range(3)])
        self.centre = [rng.randint(-200, 200) for _ in range(3)]
        self.spread = spread
        self.cone = cone
        helper = [1.0, 0.0, 0.0] if abs(self.direction[0]) < 0.8 else [0.0, 1.0, 0.0]
        self.side = normalize(cross(self.direction, helper))
        self.up = cross(self.direction, self.side)

    def ray(self, t_min=0, t_max=40000, aim=None):
        """Ray from the origin region, in the cone or through `aim` (a point), signs kept."""
        rng = self.rng
        origin = [self.centre[a] + rng.randint(-self.spread, self.spread) for a in range(3)]
        if aim is None:
            direction = add(self.direction, add(scale(self.side, rng.uniform(-self.cone, self.cone)),
                                                scale(self.up, rng.uniform(-self.cone, self.cone))))
        else:
            direction = [aim[a] - origin[a] for a in range(3)]
        direction = normalize(direction)
        mant = []
        shift = []
        for a in range(3):
            component = direction[a]
            if component * self.signs[a] < 0.05:
                component = 0.05 * self.signs[a]
            m, s = model.quantize_inverse(1.0 / component)
            mant.append(m)
            shift.append(s)
        return model.Ray(tuple(origin), tuple(mant), tuple(shift), t_min, t_max)

    def point(self, distance, lateral, rise):
        """Point at `distance` along the mean direction, offset across it."""
        centre = add(self.centre, scale(self.direction, distance))
        return add(centre, add(scale(self.side, lateral), scale(self.up, rise)))

    def triangle(self, tag, distance, lateral, rise, size, thickness, roughness, last_of_group=False):
        """Displaced triangle facing the origin region, with a smooth random height field."""
        rng = self.rng
        centre = self.point(distance, lateral, rise)
        turn = rng.uniform(0, 2 * math.pi)
        vertices = []
        for k in range(3):
            angle = turn + 2 * math.pi * k / 3 + rng.uniform(-0.4, 0.4)
            radius = size * rng.uniform(0.7, 1.0)
            offset = add(scale(self.side, radius * math.cos(angle)), scale(self.up, radius * math.sin(angle)))
            tilt = scale(self.direction, rng.uniform(-0.3, 0.3) * size)
            vertices.append(tuple(clamp16(x) for x in add(add(centre, offset), tilt)))
        normal = normalize(add(scale(self.direction, -1.0), [rng.uniform(-0.2, 0.2) for _ in range(3)]))
        disp = tuple(clamp16(x * thickness) for x in normal)
        heights = smooth_heights(rng, roughness)
        pyramid = model.pyramid_from_leaves(model.leaf_heights(heights))
        return model.build_triangle(tag, tuple(vertices), disp, pyramid, last_of_group)


def smooth_heights(rng, roughness):
    """Heights on the 1/16 lattice from a few random waves plus noise, within 0..255."""
    waves = [(rng.uniform(-0.6, 0.6), rng.uniform(-0.6, 0.6), rng.uniform(0, 6.3), rng.uniform(10, 60))
             for _ in range(3)]
    heights = {}
    for w0 in range(17):
        for w1 in range(17 - w0):
            w2 = 16 - w0 - w1
            value = 128.0
            for fu, fv, phase, amplitude in waves:
                value += amplitude * math.sin(fu * w0 + fv * w1 + phase)
            value += rng.uniform(-roughness, roughness)
            heights[(w0, w1, w2)] = max(0, min(255, int(value)))
    return heights


# streams

class Stream:
    """Ray and triangle beats of one scenario, with the group bookkeeping for the summary."""

    def __init__(self):
        self.rays = []
        self.tris = []
        self.next_tag = 1

    def add_rays(self, rays, last=True):
        for k, ray in enumerate(rays):
            self.rays.append((model.encode_ray(ray), last and k == len(rays) - 1))

    def add_triangle(self, beats, tri_last_at=model.TRI_BEATS - 1):
        for k, word in enumerate(beats):
            if k > tri_last_at:
                break
            self.tris.append((word, k == tri_last_at))

    def tag(self):
        self.next_tag += 1
        return self.next_tag - 1


def uncertain_triangle(scene, stream, last_of_group, distance=DISTANCE, spread=LATERAL, size=SIZE):
    """Triangle somewhere around the group's view, culled or kept at any level."""
    rng = scene.rng
    distance = rng.uniform(*distance)
    reach = scene.cone * distance + scene.spread
    return scene.triangle(stream.tag(), distance, rng.uniform(-spread, spread) * reach,
                          rng.uniform(-spread, spread) * reach, rng.uniform(*size) * reach,
                          rng.uniform(8, 48), rng.uniform(0, 20), last_of_group)


def hidden_triangle(scene, stream, last_of_group, desc):
    """Triangle whose root prism the culler removes (behind the origin or far to the side)."""
    rng = scene.rng
    for _ in range(200):
        if rng.random() < 0.5:
            beats = scene.triangle(stream.next_tag, -rng.uniform(800, 4000), rng.uniform(-400, 400),
                                   rng.uniform(-400, 400), rng.uniform(100, 400), 20, 10, last_of_group)
        else:
            distance = rng.uniform(2000, 6000)
            beats = scene.triangle(stream.next_tag, distance, rng.choice((-1, 1)) * distance * 0.6,
                                   rng.uniform(-1, 1) * distance * 0.6, rng.uniform(100, 400), 20, 10,
                                   last_of_group)
        if not model.cull(desc, model.prism_box(beats, 0, 0)):
            stream.tag()
            return beats
    raise RuntimeError("no triangle culled at the root was found")


def visible_triangle(scene, stream, last_of_group, rays, distance=DISTANCE, size=SIZE):
    """Triangle in the middle of the view that at least one ray of the group reaches."""
    rng = scene.rng
    for _ in range(200):
        distance_now = rng.uniform(*distance)
        reach = scene.cone * distance_now + scene.spread
        beats = scene.triangle(stream.next_tag, distance_now, rng.uniform(-0.5, 0.5) * reach,
                               rng.uniform(-0.5, 0.5) * reach, rng.uniform(*size) * reach,
                               rng.uniform(8, 48), rng.uniform(0, 20), last_of_group)
        record = model.TriRecord(beats)
        if any(model.group_mask(rays, box) for _, box in
               model.walk(record, model.build_descriptor(rays)).leaves):
            stream.tag()
            return beats
    raise RuntimeError("no visible triangle was found")


def covered_group(rng, stream, triangles):
    """Rays and triangles at a grazing view, so that every leaf box of every triangle is hit."""
    for _ in range(100):
        scene = Scene(rng, spread=2, cone=0.0)
        angle = math.radians(rng.uniform(65, 72))
        across = add(scale(scene.up, math.cos(angle)), scale(scene.direction, math.sin(angle)))
        normal = normalize(cross(scene.side, across))
        if sum(normal[a] * scene.direction[a] for a in range(3)) > 0:
            normal = scale(normal, -1.0)
        centre = scene.point(rng.uniform(2000, 3000), 0, 0)
        radius = rng.uniform(90, 120)
        turn = rng.uniform(0, 2 * math.pi)
        vertices = tuple(tuple(clamp16(x) for x in add(centre, add(
            scale(scene.side, radius * math.cos(turn + 2 * math.pi * k / 3)),
            scale(across, radius * math.sin(turn + 2 * math.pi * k / 3))))) for k in range(3))
        disp = tuple(clamp16(x * 100) for x in normal)
        records = []
        for k in range(triangles):
            heights = smooth_heights(rng, 20)
            leaves = [(max(0, low - SURVIVOR_WIDEN), min(255, high + SURVIVOR_WIDEN))
                      for low, high in model.leaf_heights(heights)]
            records.append(model.build_triangle(stream.next_tag + k, vertices, disp,
                                                model.pyramid_from_leaves(leaves), k == triangles - 1))

        # Rays cross the shell at a grazing angle, each sweeping one line across the triangle.
        rays = []
        for k in range(64):
            point = add(add(centre, scale(scene.side, radius * (k - 31.5) / 32)), scale(disp, 0.5))
            rays.append(scene.ray(t_max=60000, aim=point))
        if all(model.group_mask(rays, model.prism_box(beats, model.LEAF_LEVEL, leaf))
               for beats in records for leaf in range(256)):
            stream.add_rays(rays)
            for beats in records:
                stream.tag()
                stream.add_triangle(beats)
            return
    raise RuntimeError("no group with every leaf hit was found")


def mixed_group(rng, stream, ray_count, triangles, visible_share, hidden_share=0.0):
    """One group with rays in a cone and a mix of visible, hidden and uncertain triangles."""
    scene = Scene(rng, spread=rng.randint(*ORIGIN_SPREAD), cone=rng.uniform(*CONE))
    rays = [scene.ray(t_min=rng.randint(0, 40), t_max=rng.randint(20000, 60000)) for _ in range(ray_count)]
    stream.add_rays(rays)
    desc = model.build_descriptor(rays)
    for k in range(triangles):
        last = k == triangles - 1
        draw = rng.random()
        if draw < visible_share:
            beats = visible_triangle(scene, stream, last, rays)
        elif draw < visible_share + hidden_share:
            beats = hidden_triangle(scene, stream, last, desc)
        else:
            beats = uncertain_triangle(scene, stream, last)
        stream.add_triangle(beats)
    return scene, rays


def shell_group(rng, stream, triangles):
    """Vertical rays that stop just above a thin shell, over triangles whose level-1 nodes 0 to 2 stay below them.

    Nodes 0 to 2 of every triangle have a maximum height with bit 3 clear, so their prisms are culled
    and would survive with that bit set. Node 3 rises through the rays' reach and gives the candidates.
    """
    rays = []
    for k in range(64):
        x = -240 + 60 * (k % 9) + rng.randint(-20, 20)
        y = -240 + 60 * (k // 9) + rng.randint(-20, 20)
        # x and y straddle, so that only z and t_max bound the group's frustum
        mant = (2047 if k % 2 else -2048, 2047 if (k // 2) % 2 else -2048, -2048)
        rays.append(model.Ray((x, y, SHELL_ORIGIN_Z), mant, (15, 15, 0), 0, SHELL_ORIGIN_Z - SHELL_REACH_Z))
    stream.add_rays(rays)
    desc = model.build_descriptor(rays)

    for number in range(triangles):
        vertices = ((rng.randint(-320, -200), rng.randint(-320, -200), 0),
                    (rng.randint(200, 320), rng.randint(-320, -200), 0),
                    (rng.randint(-60, 60), rng.randint(200, 320), 0))
        caps = [rng.choice(SHELL_LOW_HEIGHTS) for _ in range(3)]
        leaves = []
        for leaf in range(256):
            node = leaf >> 6
            if node < 3:
                top = caps[node] if leaf % 64 == 0 else rng.randint(40, caps[node])
                leaves.append((rng.randint(0, 30), top))
            else:
                leaves.append((rng.randint(60, 100), rng.randint(90, 150)))
        pyramid = model.pyramid_from_leaves(leaves)
        beats = model.build_triangle(stream.next_tag, vertices, (0, 0, SHELL_DISPLACEMENT), pyramid,
                                     number == triangles - 1)

        # nodes 0 to 2 culled, and kept once bit 3 of their maximum is set
        for node in range(3):
            raised = dict(pyramid)
            raised[1] = list(pyramid[1])
            raised[1][node] = (pyramid[1][node][0], pyramid[1][node][1] | 8)
            raised_beats = model.build_triangle(stream.next_tag, vertices, (0, 0, SHELL_DISPLACEMENT), raised)
            if pyramid[1][node][1] & 8 or model.cull(desc, model.prism_box(beats, 1, node)) \
                    or not model.cull(desc, model.prism_box(raised_beats, 1, node)):
                raise RuntimeError(f"shell triangle {number} node {node} does not sit just below the rays")
        if not model.cull(desc, model.prism_box(beats, 1, 3)):
            raise RuntimeError(f"shell triangle {number} node 3 does not reach the rays")
        stream.tag()
        stream.add_triangle(beats)


def tmin_group(stream, plane, direction, plan):
    """Eight rays along x (`direction` 1 or -1) whose hits against a flat triangle in x = `plane` are decided by t_min.

    Stops when a ray does not hit as planned in every leaf that it reaches, when flipping a planned
    bit of its t_min does not flip the hit there, or when the culler removes such a leaf.
    """
    far = plane + (TMIN_HEIGHTS[1] if direction > 0 else TMIN_HEIGHTS[0])
    rays = []
    for (bits, hit, distance), (y, z) in zip(plan, TMIN_SPOTS):
        origin = (far - direction * distance, y, z)
        t_min = distance if hit else distance + 1
        rays.append(model.Ray(origin, (1024 * direction, 2047 * direction, 2047 * direction), (1, 15, 15),
                              t_min, 60000))
    stream.add_rays(rays)
    desc = model.build_descriptor(rays)

    vertices = ((plane, -320, -320), (plane, 320, -320), (plane, 0, 320))
    pyramid = model.pyramid_from_leaves([TMIN_HEIGHTS] * 4 ** model.LEAF_LEVEL)
    beats = model.build_triangle(stream.next_tag, vertices, (256, 0, 0), pyramid, True)
    record = model.TriRecord(beats)
    kept = {leaf for leaf, _ in model.walk(record, desc).leaves}
    boxes = [model.prism_box(record, model.LEAF_LEVEL, leaf) for leaf in range(4 ** model.LEAF_LEVEL)]

    for slot, (ray, (bits, hit, _)) in enumerate(zip(rays, plan)):
        reached = [leaf for leaf, box in enumerate(boxes) if model.slab_test(replace(ray, t_min=0), box)]
        if not reached:
            raise RuntimeError(f"t_min ray {slot} reaches no leaf")
        for leaf in reached:
            if leaf not in kept:
                raise RuntimeError(f"t_min ray {slot}: the culler removes leaf {leaf}")
            if model.slab_test(ray, boxes[leaf]) != hit:
                raise RuntimeError(f"t_min ray {slot}: leaf {leaf} is not decided as planned")
            for bit in bits:
                flipped = replace(ray, t_min=ray.t_min ^ (1 << bit))
                if model.slab_test(flipped, boxes[leaf]) == hit:
                    raise RuntimeError(f"t_min ray {slot}: bit {bit} does not decide leaf {leaf}")
    stream.tag()
    stream.add_triangle(beats)


# scenarios

def scenario_basic(rng, stream):
    mixed_group(rng, stream, 8, 2, 1.0)
    mixed_group(rng, stream, 16, 3, 0.7)
    return 0


def scenario_workload(rng, stream):
    for number in range(12):
        mixed_group(rng, stream, 64 if number % 4 else rng.randint(24, 63), 58, 0.3, 0.1)
    return 0


def scenario_survivors(rng, stream):
    for _ in range(3):
        covered_group(rng, stream, 2)
    return model.CTRL_CULL_BYPASS


def scenario_groups(rng, stream):
    plan = [(64, "visible"), (1, "visible"), (64, "visible"), (10, "hidden"), (64, "visible"),
            (33, "hidden"), (5, "visible")]
    for ray_count, kind in plan:
        scene = Scene(rng, spread=16, cone=0.03)
        rays = [scene.ray(t_max=40000) for _ in range(ray_count)]
        stream.add_rays(rays)
        desc = model.build_descriptor(rays)
        for k in range(6):
            last = k == 5
            if kind == "hidden":
                beats = hidden_triangle(scene, stream, last, desc)
            else:
                beats = visible_triangle(scene, stream, last, rays)
            stream.add_triangle(beats)
    return 0


def scenario_errors(rng, stream):
    # early tri_last inside a group
    scene, rays = mixed_group(rng, stream, 8, 0, 1.0)
    stream.add_triangle(visible_triangle(scene, stream, False, rays))
    stream.add_triangle(visible_triangle(scene, stream, False, rays), tri_last_at=9)
    stream.add_triangle(visible_triangle(scene, stream, True, rays))

    # 65 rays without ray_last until the last one: a group of 64 and a group of 1
    scene = Scene(rng, spread=16, cone=0.03)
    rays = [scene.ray(t_max=40000) for _ in range(65)]
    stream.add_rays(rays)
    for k in range(2):
        stream.add_triangle(visible_triangle(scene, stream, k == 1, rays[:64]))
    for k in range(2):
        stream.add_triangle(visible_triangle(scene, stream, k == 1, rays[64:]))

    # skip record closes a group without triangles
    scene = Scene(rng)
    stream.add_rays([scene.ray() for _ in range(12)])
    flat = [(0, 0)]
    pyramid = {level: flat * 4 ** level for level in range(model.LEAF_LEVEL + 1)}
    stream.add_triangle(model.build_triangle(stream.tag(), ((0, 0, 0),) * 3, (0, 0, 0), pyramid,
                                             last_of_group=True, skip=True))

    # missing tri_last: the record is walked and the beats up to the next tri_last are dropped
    scene, rays = mixed_group(rng, stream, 20, 0, 1.0)
    missing = visible_triangle(scene, stream, False, rays)
    stream.tris.extend((word, False) for word in missing)
    stream.tris.extend((rng.getrandbits(128), k == 4) for k in range(5))
    stream.add_triangle(visible_triangle(scene, stream, True, rays))

    # early tri_last whose header closes the group
    scene, rays = mixed_group(rng, stream, 16, 0, 1.0)
    stream.add_triangle(visible_triangle(scene, stream, False, rays))
    stream.add_triangle(visible_triangle(scene, stream, True, rays), tri_last_at=20)

    # recovery
    mixed_group(rng, stream, 30, 3, 1.0)
    return 0


def scenario_stall(rng, stream):
    for ray_count in (64, 40, 64, 17):
        mixed_group(rng, stream, ray_count, 14, 0.6)
    return 0


def scenario_reset(rng, stream):
    for ray_count in (64, 9, 48, 64):
        mixed_group(rng, stream, ray_count, 8, 0.5)
    return 0


def scenario_shell(rng, stream):
    for triangles in (5, 3):
        shell_group(rng, stream, triangles)
    return 0


def scenario_tmin(rng, stream):
    # The second group swaps the halves, so that each tester sees both sides of every decision.
    tmin_group(stream, 1000, 1, TMIN_PLAN)
    tmin_group(stream, -1500, -1, TMIN_PLAN[4:] + TMIN_PLAN[:4])
    return 0


def scenario_swaps(rng, stream):
    # Every leaf of one triangle survives in each group, so candidates come at the tile interval up to each swap.
    for _ in range(25):
        covered_group(rng, stream, 1)
    return 0


SCENARIOS = {
    "basic": scenario_basic,
    "workload": scenario_workload,
    "survivors": scenario_survivors,
    "groups": scenario_groups,
    "errors": scenario_errors,
    "stall": scenario_stall,
    "reset": scenario_reset,
    "shell": scenario_shell,
    "tmin": scenario_tmin,
    "swaps": scenario_swaps,
}


# output

def estimate_clocks(result, tri_beats):
    """Clocks of work: each group is bound by triangle input, the culler or the tiles."""
    clocks = FIRST_LOAD_CLOCKS
    for stats in result.group_stats:
        clocks += max(TRI_INPUT_CLOCKS * stats["triangles"], stats["prisms"],
                      TILE_INTERVAL * stats["leaves"]) + GROUP_SWAP_CLOCKS
    extra_beats = tri_beats - TRI_INPUT_CLOCKS * sum(s["triangles"] for s in result.group_stats)
    return clocks + max(0, extra_beats) + PIPELINE_CLOCKS


def write_case(directory, name, seed, stream, ctrl, result):
    header = f"// written by model/gen_cases.py, scenario {name}, seed {seed}\n"
    os.makedirs(directory, exist_ok=True)

    def write(file_name, lines):
        with open(os.path.join(directory, file_name), "w") as handle:
            handle.write(header)
            for line in lines:
                handle.write(line + "\n")

    write("rays.hex", [f"{(int(last) << 128) | word:033x}" for word, last in stream.rays])
    write("tris.hex", [f"{(int(last) << 128) | (word & model.MASK128):033x}" for word, last in stream.tris])
    expected = []
    for number, found in enumerate(result.groups):
        for identifier, mask in sorted(found):
            expected.append(f"{(number << 96) | (identifier << 64) | mask:028x}")
    write("expect.hex", expected)
    meta = [len(stream.rays), len(stream.tris), len(expected), len(result.groups),
            result.counters["PRISMS"], result.counters["SURVIVORS"], result.counters["CANDIDATES"],
            result.counters["DROPPED"], result.error, ctrl] + [0] * 6
    write("meta.hex", [f"{value:08x}" for value in meta])
    return len(expected)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      "..", "tests", "cases"))
    parser.add_argument("scenarios", nargs="*", default=list(SCENARIOS))
    args = parser.parse_args()

    status = 0
    for name in args.scenarios:
        seed = SEEDS[name]
        rng = random.Random(seed)
        stream = Stream()
        ctrl = SCENARIOS[name](rng, stream)
        result = model.run(stream.rays, stream.tris, ctrl)
        if result.open_rays or result.open_beats or result.open_triangles or result.unpaired_groups:
            print(f"{name}: stream does not close every group", file=sys.stderr)
            status = 1
        expected = write_case(os.path.join(args.out, name), name, seed, stream, ctrl, result)
        clocks = estimate_clocks(result, len(stream.tris))
        levels = " ".join(f"{p}/{s}" for p, s in zip(result.prisms_per_level, result.survivors_per_level))
        print(f"{name:9s} groups {len(result.groups):3d}  triangles {sum(s['triangles'] for s in result.group_stats):4d}"
              f"  prisms {result.counters['PRISMS']:6d}  in/kept by level {levels}"
              f"  leaves {result.leaves:5d}  candidates {expected:5d}  dropped {result.counters['DROPPED']:5d}"
              f"  error {result.error}  clocks ~{clocks}")
    return status


if __name__ == "__main__":
    sys.exit(main())
