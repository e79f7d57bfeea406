#!/usr/bin/env python3
"""Turns OpenROAD's abstract of the block into the hand-off LEF, or fails where it breaks the layer rules."""

import re
import sys

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"

# Minimum spacing on Metal2 to Metal5, kept free of obstruction beside each signal pin
PIN_CLEARANCE = 0.21

# Gap between the VDD and VSS straps of a pair, which the abstract fills with obstruction
STRAP_GAP = 2.2

RECT = re.compile(r"^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;")


def fail(message):
    sys.exit(f"FAIL {message}")


def shapes(lines):
    """(layer, [x0, y0, x1, y1]) for every RECT in a PIN or OBS body."""
    found = []
    layer = None
    for line in lines:
        match = LAYER.match(line)
        if match:
            layer = match.group(1)
            continue
        match = RECT.match(line)
        if match:
            found.append((layer, [float(value) for value in match.groups()]))
    return found


def number(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def rect_line(box, indent):
    return f"{indent}RECT  {' '.join(number(value) for value in box)} ;"


def subtract(low, high, cuts):
    """Pieces of [low, high] left after removing the intervals in cuts."""
    pieces = []
    start = low
    for cut_low, cut_high in sorted(cuts):
        if cut_low > start:
            pieces.append((start, min(cut_low, high)))
        start = max(start, cut_high)
    if start < high:
        pieces.append((start, high))
    return [piece for piece in pieces if piece[1] - piece[0] > 1e-6]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: handoff_lef.py RAW_LEF OUT_LEF")
    text = open(sys.argv[1]).read()
    lines = text.splitlines()

    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        fail("the abstract has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))

    # Split the macro into its header, pins and obstructions
    header, pins, obstruction, footer = [], [], None, []
    index = 0
    while index < len(lines) and not lines[index].strip().startswith("PIN "):
        header.append(lines[index])
        index += 1
    while index < len(lines):
        stripped = lines[index].strip()
        if stripped.startswith("PIN "):
            name = stripped.split()[1]
            body = []
            index += 1
            while lines[index].strip() != f"END {name}":
                body.append(lines[index])
                index += 1
            pins.append({"name": name, "body": body})
            index += 1
        elif stripped == "OBS":
            obstruction = []
            index += 1
            while lines[index].strip() != "END":
                obstruction.append(lines[index])
                index += 1
            index += 1
        else:
            footer.append(lines[index])
            index += 1
    if not pins:
        fail("the abstract has no pins")
    if obstruction is None:
        fail("the abstract has no obstructions")

    # Pins: supplies on TopMetal1 only, signals on Metal1 to Metal5 at the block's edge
    supply_shapes = {}
    notches = {layer: [] for layer in SIGNAL_LAYERS}
    for pin in pins:
        body = "\n".join(pin["body"])
        supply = "USE POWER" in body or "USE GROUND" in body
        pin_shapes = shapes(pin["body"])
        if not pin_shapes:
            fail(f"pin {pin['name']} has no shape")
        for layer, box in pin_shapes:
            if supply:
                if layer != SUPPLY_LAYER:
                    fail(f"supply pin {pin['name']} has a shape on {layer}")
                supply_shapes.setdefault(pin["name"], []).append(box)
                continue
            if layer not in SIGNAL_LAYERS:
                fail(f"signal pin {pin['name']} is on {layer}")
            x0, y0, x1, y1 = box
            if y0 <= 0.0:
                notches[layer].append(("south", x0 - PIN_CLEARANCE, x1 + PIN_CLEARANCE, y1))
            elif y1 >= height:
                notches[layer].append(("north", x0 - PIN_CLEARANCE, x1 + PIN_CLEARANCE, height - y0))
            elif x0 <= 0.0:
                notches[layer].append(("west", y0 - PIN_CLEARANCE, y1 + PIN_CLEARANCE, x1))
            elif x1 >= width:
                notches[layer].append(("east", y0 - PIN_CLEARANCE, y1 + PIN_CLEARANCE, width - x0))
            else:
                fail(f"signal pin {pin['name']} does not reach the block's edge")
    for name in ("VDD", "VSS"):
        if name not in supply_shapes:
            fail(f"no supply pin {name} on {SUPPLY_LAYER}")

    # Obstructions as written. On TopMetal1 they must be the supply straps, which the abstract
    # merges across the gap of each VDD and VSS pair. Nothing may lie outside the block.
    straps = [box for boxes in supply_shapes.values() for box in boxes]
    for layer, box in shapes(obstruction):
        x0, y0, x1, y1 = box
        if x0 < 0.0 or y0 < 0.0 or x1 > width or y1 > height:
            fail(f"obstruction on {layer} outside the block: {box}")
        if layer in SIGNAL_LAYERS:
            continue
        if layer != SUPPLY_LAYER:
            fail(f"obstruction on {layer}")
        covering = [(strap[0], strap[2]) for strap in straps
                    if strap[0] < x1 and strap[2] > x0 and strap[1] <= y0 + 1e-3 and strap[3] >= y1 - 1e-3]
        gaps = subtract(x0, x1, covering)
        if not covering or any(high - low > STRAP_GAP + 1e-3 for low, high in gaps):
            fail(f"{SUPPLY_LAYER} shape {box} lies outside the supply pins")
    if "LAYER " + CHIP_LAYER in text:
        fail(f"the abstract has shapes on {CHIP_LAYER}")

    # Whole-block obstructions on Metal1 to Metal5, open only at the signal pins
    depth = max([notch[3] for layer in SIGNAL_LAYERS for notch in notches[layer]] + [0.0])
    covers = {}
    for layer in SIGNAL_LAYERS:
        cuts = {side: [(low, high) for edge, low, high, _ in notches[layer] if edge == side]
                for side in ("south", "north", "west", "east")}
        if not any(cuts.values()):
            covers[layer] = [[0.0, 0.0, width, height]]
            continue
        boxes = [[depth, depth, width - depth, height - depth]]
        boxes += [[low, 0.0, high, depth] for low, high in subtract(0.0, width, cuts["south"])]
        boxes += [[low, height - depth, high, height] for low, high in subtract(0.0, width, cuts["north"])]
        boxes += [[0.0, low, depth, high] for low, high in subtract(depth, height - depth, cuts["west"])]
        boxes += [[width - depth, low, width, high] for low, high in subtract(depth, height - depth, cuts["east"])]
        covers[layer] = boxes

    with open(sys.argv[2], "w") as out:
        out.write("\n".join(header) + "\n")
        for pin in pins:
            out.write(f"  PIN {pin['name']}\n")
            out.write("\n".join(pin["body"]) + "\n")
            out.write(f"  END {pin['name']}\n")
        out.write("  OBS\n")
        for layer in SIGNAL_LAYERS:
            out.write(f"    LAYER {layer} ;\n")
            for box in covers[layer]:
                out.write(rect_line(box, "     ") + "\n")
        out.write("  END\n")
        out.write("\n".join(footer) + "\n")

    pin_count = sum(len(notches[layer]) for layer in SIGNAL_LAYERS)
    strap_counts = {name: len(boxes) for name, boxes in supply_shapes.items()}
    print(f"LEF: {len(pins)} pins, {pin_count} signal pin shapes on Metal1 to Metal5, supply straps {strap_counts} "
          f"on {SUPPLY_LAYER}, obstructions on {', '.join(SIGNAL_LAYERS)} with an opening {number(depth)} um deep at each pin")


if __name__ == "__main__":
    main()
