#!/usr/bin/env python3
"""Compares two abstracts (LEF) of one macro: outline, pins and obstructions.

Usage: scripts/lef_compare.py BEFORE.lef AFTER.lef

For each pin it reads the die edge that the pin's shapes touch, their layers
and the pin's centre, and reports the pins whose edge or layers differ and how
far the others moved along their edge. Obstructions are compared layer by
layer (shapes and area). Exit status 0 when both files were read and compare
with the same outline, pin names, pin edges and pin layers (pins may move along
their edge, obstructions may differ); 1 when one of those differs; 2 when a
file can't be read, is cut short or holds no macro, pin or outline, or a pin
without a shape.
"""
import collections
import sys


def fail(message):
    print(f"lef_compare: {message}", file=sys.stderr)
    sys.exit(2)


def parse(path):
    try:
        lines = open(path, encoding="ascii").read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    macro = size = None
    pins = collections.OrderedDict()
    obs = collections.defaultdict(list)
    pin = layer = None
    in_obs = False
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            if macro is not None:
                fail(f"{path} holds more than one macro")
            macro = words[1]
        elif words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = []
            layer = None
        elif words[0] == "OBS":
            in_obs = True
            pin = None
            layer = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            if layer is None:
                fail(f"{path}:{number}: a RECT before any LAYER")
            rect = tuple(float(x) for x in words[-4:])
            if in_obs:
                obs[layer].append(rect)
            elif pin is not None:
                pins[pin].append((layer, rect))
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "END" and in_obs and len(words) == 1:
            in_obs = False
    if macro is None or size is None or not pins:
        fail(f"{path} holds no macro, outline or pin")
    if not any(line.split()[:2] == ["END", "LIBRARY"] for line in lines[-5:]):
        fail(f"{path} does not end with END LIBRARY (cut short?)")
    for name, shapes in pins.items():
        if not shapes:
            fail(f"{path}: pin {name} has no shape")
    return macro, size, pins, obs


def edge(size, shapes, tolerance=1e-3):
    """The die edge that a pin's shapes touch, and its centre."""
    width, height = size
    x0 = min(r[0] for _, r in shapes)
    y0 = min(r[1] for _, r in shapes)
    x1 = max(r[2] for _, r in shapes)
    y1 = max(r[3] for _, r in shapes)
    sides = [name for name, touches in (("W", x0 <= tolerance), ("E", x1 >= width - tolerance),
                                       ("S", y0 <= tolerance), ("N", y1 >= height - tolerance)) if touches]
    return "".join(sides) or "inside", ((x0 + x1) / 2, (y0 + y1) / 2)


def main():
    if len(sys.argv) != 3:
        fail("usage: scripts/lef_compare.py BEFORE.lef AFTER.lef")
    before = parse(sys.argv[1])
    after = parse(sys.argv[2])
    status = 0
    print(f"macro  {before[0]} / {after[0]}")
    if before[0] != after[0]:
        status = 1
    print(f"outline {before[1][0]} x {before[1][1]} / {after[1][0]} x {after[1][1]} um:"
          f" {'same' if before[1] == after[1] else 'DIFFERENT'}")
    if before[1] != after[1]:
        status = 1
    pins_before, pins_after = before[2], after[2]
    missing = [name for name in pins_before if name not in pins_after]
    added = [name for name in pins_after if name not in pins_before]
    print(f"pins   {len(pins_before)} / {len(pins_after)}, missing {len(missing)}, added {len(added)}")
    for name in missing[:10] + added[:10]:
        print(f"  {'missing' if name in missing else 'added'} {name}")
    if missing or added:
        status = 1
    moved = []
    changed = []
    same = 0
    for name, shapes in pins_before.items():
        if name not in pins_after:
            continue
        side_b, centre_b = edge(before[1], shapes)
        side_a, centre_a = edge(after[1], pins_after[name])
        layers_b = sorted({layer for layer, _ in shapes})
        layers_a = sorted({layer for layer, _ in pins_after[name]})
        if side_b != side_a or layers_b != layers_a:
            changed.append(f"{name}: {side_b} {','.join(layers_b)} -> {side_a} {','.join(layers_a)}")
            continue
        shift = abs(centre_a[1] - centre_b[1]) if side_b in ("W", "E") else abs(centre_a[0] - centre_b[0])
        if sorted(shapes) == sorted(pins_after[name]):
            same += 1
        else:
            moved.append((shift, name))
    print(f"pins with another edge or layer: {len(changed)}")
    for line in changed[:20]:
        print(f"  {line}")
    if changed:
        status = 1
    print(f"pins with the same shapes: {same}")
    if moved:
        shifts = sorted(shift for shift, _ in moved)
        print(f"pins moved along their edge: {len(moved)}, {shifts[0]:.3f} to {shifts[-1]:.3f} um,"
              f" median {shifts[len(shifts) // 2]:.3f} um")
        for shift, name in sorted(moved, reverse=True)[:5]:
            print(f"  {name} {shift:.3f} um")
    else:
        print("pins moved along their edge: 0")
    for layer in sorted(set(before[3]) | set(after[3])):
        rects_b, rects_a = before[3].get(layer, []), after[3].get(layer, [])
        area_b = sum((r[2] - r[0]) * (r[3] - r[1]) for r in rects_b)
        area_a = sum((r[2] - r[0]) * (r[3] - r[1]) for r in rects_a)
        print(f"obstruction {layer:8s} {len(rects_b):6d} / {len(rects_a):6d} shapes, {area_b:12.1f} / {area_a:12.1f} um2:"
              f" {'same' if sorted(rects_b) == sorted(rects_a) else 'differ'}")
    print("same outline, pin names, edges and layers" if status == 0 else "DIFFERENT outline, pin names, edges or layers")
    return status


if __name__ == "__main__":
    sys.exit(main())
