# Core clock tree picture

import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

REGION_COLORS = {
    "west": 0x1F77B4, "east": 0x17BECF,
    "north0": 0xD62728, "north1": 0x2CA02C, "north2": 0xFF7F0E, "north3": 0x9467BD,
    "channel0": 0x8C564B, "channel1": 0xE6AB02, "channel2": 0x1B9E77, "channel3": 0x7570B3,
    "south0": 0x66A61E, "south1": 0xE7298A, "south2": 0x4E79A7, "south3": 0xA6761D,
}
TRUNK_COLOR = 0x202020
SRAM_FEED_COLOR = 0xD000D0
SRAM_COLOR = 0xE4E4E4
OUTLINE_COLOR = 0x606060
TEXT_COLOR = 0x000000

TRUNK_WIDTH = 1.4
SRAM_FEED_WIDTH = 1.0
BRANCH_WIDTH = 0.35
LEAF_WIDTH = 0.12
FLOP_SIZE = 0.45
TAP_SIZE = 3.6
GATE_SIZE = 2.2
LABEL_HEIGHT = 3.6
LEGEND_HEIGHT = 30.0


def read_dump(path):
    tree = {"sram": [], "port": [], "tap": {}, "net": []}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind in ("die", "core"):
                tree[kind] = db.DBox(*map(float, fields[1:5]))
            elif kind == "sram":
                tree["sram"].append((fields[1], db.DBox(*map(float, fields[2:6]))))
            elif kind == "port":
                tree["port"].append((fields[1], db.DPoint(float(fields[2]), float(fields[3]))))
            elif kind == "mux":
                tree["mux"] = db.DPoint(float(fields[2]), float(fields[3]))
            elif kind == "tap":
                tree["tap"][fields[1]] = db.DPoint(float(fields[3]), float(fields[4]))
            elif kind == "net":
                driver = db.DPoint(float(fields[4]), float(fields[5]))
                tree["net"].append({"name": fields[1], "region": fields[2], "driver_name": fields[3],
                                    "driver": driver, "loads": []})
            elif kind == "load":
                point = db.DPoint(float(fields[3]), float(fields[4]))
                tree["net"][-1]["loads"].append((fields[1], fields[2], point))
            else:
                sys.exit(f"clock_picture: unknown line in {path}: {line.strip()}")
    for needed in ("die", "core", "mux"):
        if needed not in tree:
            sys.exit(f"clock_picture: no {needed} line in {path}")
    return tree


class Picture:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("clock_tree")
        self.styles = []
        self.font = db.TextGenerator.default_generator()

    # Layers are drawn in the order they are made, the last one on top
    def layer(self, name, fill, frame=None, hollow=False):
        index = self.layout.layer(len(self.styles) + 1, 0, name)
        self.styles.append((index, fill, fill if frame is None else frame, hollow))
        return self.top.shapes(index)

    # Draw text as polygons, so that it scales with the picture
    # The built-in font has capitals only, and lower case is drawn as capitals.
    def text(self, shapes, text, origin, height, rotate=False):
        region = self.font.text(text, self.layout.dbu, height / self.font.dheight())
        if rotate:
            region.transform(db.Trans(db.Trans.R90))
        box = region.bbox()
        offset = db.Vector(round(origin.x / self.layout.dbu) - box.left, round(origin.y / self.layout.dbu) - box.bottom)
        region.move(offset)
        shapes.insert(region)

    def text_size(self, text, height):
        box = self.font.text(text, self.layout.dbu, height / self.font.dheight()).bbox().to_dtype(self.layout.dbu)
        return box.width(), box.height()

    def save(self, path, frame, width):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        cellview = view.show_layout(self.layout, False)
        view.clear_layers()
        for index, fill, frame_color, hollow in self.styles:
            properties = lay.LayerPropertiesNode()
            properties.source_layer_index = index
            properties.source_cellview = cellview
            properties.fill_color = fill
            properties.frame_color = frame_color
            properties.dither_pattern = 1 if hollow else 0
            view.insert_layer(view.end_layers(), properties)
        view.max_hier()
        height = round(width * frame.height() / frame.width())
        view.save_image_with_options(path, width, height, 1, 3, 0, frame, False)
        return height


def segment(start, end, width):
    return db.DPath([start, end], width, width / 2, width / 2, True)


def marker(center, size):
    half = size / 2
    return db.DBox(center.x - half, center.y - half, center.x + half, center.y + half)


def triangle(center, size):
    half = size / 2
    points = [db.DPoint(center.x - half, center.y - half), db.DPoint(center.x + half, center.y - half),
              db.DPoint(center.x, center.y + half)]
    return db.DPolygon(points)


def diamond(center, size):
    half = size / 2
    points = [db.DPoint(center.x - half, center.y), db.DPoint(center.x, center.y + half),
              db.DPoint(center.x + half, center.y), db.DPoint(center.x, center.y - half)]
    return db.DPolygon(points)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dump", default=os.path.join(os.environ.get("BUILD_DIR", "."), "reports", "clock_tree.txt"))
    parser.add_argument("--output", default=os.path.join(os.environ.get("BUILD_DIR", "."), "reports", "clock_tree.png"))
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    tree = read_dump(args.dump)
    print(f"clock_picture: {len(tree['net'])} nets, {len(tree['tap'])} taps, {len(tree['sram'])} SRAMs from {args.dump}")
    missing = sorted(set(tree["tap"]) - set(REGION_COLORS))
    if missing:
        sys.exit(f"clock_picture: no colour for the regions {' '.join(missing)}")

    picture = Picture()
    die = tree["die"]
    core = tree["core"]

    # Make the layers, back to front
    outline_shapes = picture.layer("outline", OUTLINE_COLOR, hollow=True)
    sram_shapes = picture.layer("sram", SRAM_COLOR, OUTLINE_COLOR)
    sram_text_shapes = picture.layer("sram_text", 0x909090)
    flop_shapes = {region: picture.layer(f"{region}_flop", color) for region, color in REGION_COLORS.items()}
    leaf_shapes = {region: picture.layer(f"{region}_leaf", color) for region, color in REGION_COLORS.items()}
    branch_shapes = {region: picture.layer(f"{region}_branch", color) for region, color in REGION_COLORS.items()}
    sram_feed_shapes = picture.layer("sram_feed", SRAM_FEED_COLOR)
    trunk_shapes = picture.layer("trunk", TRUNK_COLOR)
    cell_shapes = picture.layer("trunk_cell", 0xFFFFFF, TRUNK_COLOR)
    label_back_shapes = picture.layer("label_back", 0xFFFFFF)
    tap_shapes = {region: picture.layer(f"{region}_tap", color, TRUNK_COLOR) for region, color in REGION_COLORS.items()}
    text_shapes = picture.layer("text", TEXT_COLOR)

    # Draw the die, the core and the SRAMs
    outline_shapes.insert(die)
    outline_shapes.insert(core)
    for name, box in tree["sram"]:
        sram_shapes.insert(box)
        lane = "".join(character for character in name.split(".")[0] if character.isdigit())
        kind = "payload" if "payload" in name else "control"
        label = f"{kind} {lane}"
        label_width, label_height = picture.text_size(label, 2.4)
        if box.width() > label_width + 2:
            origin = db.DPoint(box.center().x - label_width / 2, box.top - label_height - 2)
            picture.text(sram_text_shapes, label, origin, 2.4)
        else:
            origin = db.DPoint(box.center().x - label_height / 2, box.top - label_width - 2)
            picture.text(sram_text_shapes, label, origin, 2.4, rotate=True)

    # Draw every net from its driver to each load
    # The lines show connections, not routes. A net into an SRAM clock buffer
    # and the buffer's own net are drawn as SRAM feeds.
    drawn = {"trunk": 0, "branch": 0, "leaf": 0, "sram": 0}
    gate_points = []
    sram_buffers = set()
    for net in tree["net"]:
        if net["driver_name"].startswith("sram_clock_buffer"):
            sram_buffers.add(net["driver_name"])
    for net in tree["net"]:
        region = net["region"]
        driver = net["driver"]
        for load_name, load_kind, point in net["loads"]:
            if net["driver_name"] in sram_buffers or load_name in sram_buffers:
                sram_feed_shapes.insert(segment(driver, point, SRAM_FEED_WIDTH))
                drawn["sram"] += 1
            elif region == "trunk":
                trunk_shapes.insert(segment(driver, point, TRUNK_WIDTH))
                drawn["trunk"] += 1
            elif load_kind == "flop":
                leaf_shapes[region].insert(segment(driver, point, LEAF_WIDTH))
                flop_shapes[region].insert(marker(point, FLOP_SIZE))
                drawn["leaf"] += 1
            else:
                branch_shapes[region].insert(segment(driver, point, BRANCH_WIDTH))
                drawn["branch"] += 1
                if load_kind == "gate":
                    gate_points.append(point)
        if region == "trunk":
            cell_shapes.insert(marker(driver, 1.8))
    print("clock_picture: drew " + ", ".join(f"{count} {kind}" for kind, count in drawn.items()) + " connections")

    # Mark the clock gates
    for point in gate_points:
        trunk_shapes.insert(triangle(point, GATE_SIZE))
    print(f"clock_picture: marked {len(gate_points)} clock gates")

    # Mark the clock ports, the mux and the root buffer
    for _, point in tree["port"]:
        trunk_shapes.insert(db.DPolygon([db.DPoint(point.x - 1.0, point.y), db.DPoint(point.x + 1.0, point.y),
                                         db.DPoint(point.x, point.y + 1.6)]))
    mux = tree["mux"]
    trunk_shapes.insert(marker(mux, 2.4))
    placed = [marker(mux, 3.0)] + [marker(point, TAP_SIZE) for point in tree["tap"].values()]

    # Mark the taps and name their regions
    # Each label goes on the first side, of right, left, above and below,
    # where it meets no other label, tap or trunk line.
    trunk_region = db.Region(trunk_shapes)
    labels = [(region, point, TAP_SIZE) for region, point in sorted(tree["tap"].items())]
    labels.append(("clock ports, mux and root", mux, 3.0))
    for region, point in tree["tap"].items():
        tap_shapes[region].insert(diamond(point, TAP_SIZE * 1.4))
    for label, point, size in labels:
        width, height = picture.text_size(label, LABEL_HEIGHT)
        candidates = []
        for gap in (size / 2 + 1.0, size / 2 + 4.0):
            candidates += [
                db.DPoint(point.x + gap, point.y - height / 2),
                db.DPoint(point.x - gap - width, point.y - height / 2),
                db.DPoint(point.x - width / 2, point.y + gap),
                db.DPoint(point.x - width / 2, point.y - gap - height),
                db.DPoint(point.x + gap, point.y + gap),
                db.DPoint(point.x + gap, point.y - gap - height),
                db.DPoint(point.x - gap - width, point.y + gap),
                db.DPoint(point.x - gap - width, point.y - gap - height),
            ]
        chosen = None
        for origin in candidates:
            box = db.DBox(origin.x - 0.6, origin.y - 0.6, origin.x + width + 0.6, origin.y + height + 0.6)
            if not die.contains(box.p1) or not die.contains(box.p2):
                continue
            if any(box.overlaps(other) for other in placed):
                continue
            if not trunk_region.interacting(db.Region(box.to_itype(picture.layout.dbu))).is_empty():
                continue
            chosen = box
            break
        if chosen is None:
            print(f"clock_picture: the label {label} covers a line or another label")
            origin = candidates[0]
            chosen = db.DBox(origin.x - 0.6, origin.y - 0.6, origin.x + width + 0.6, origin.y + height + 0.6)
        placed.append(chosen)
        label_back_shapes.insert(chosen)
        picture.text(text_shapes, label, db.DPoint(chosen.left + 0.6, chosen.bottom + 0.6), LABEL_HEIGHT)

    # Draw the legend below the die
    # One row of line and mark samples, then a 50 um scale bar.
    legend_y = die.bottom - 9.0
    x = die.left + 2.0
    items = [
        ("trunk", lambda start, end: trunk_shapes.insert(segment(start, end, TRUNK_WIDTH))),
        ("region tree", lambda start, end: branch_shapes["north0"].insert(segment(start, end, BRANCH_WIDTH))),
        ("SRAM clock feed", lambda start, end: sram_feed_shapes.insert(segment(start, end, SRAM_FEED_WIDTH))),
        ("tap", lambda start, end: tap_shapes["north0"].insert(diamond((start + end) * 0.5, TAP_SIZE * 1.4))),
        ("flip-flop", lambda start, end: flop_shapes["north0"].insert(marker((start + end) * 0.5, FLOP_SIZE * 2))),
        ("clock gate", lambda start, end: trunk_shapes.insert(triangle((start + end) * 0.5, GATE_SIZE))),
    ]
    for label, draw in items:
        draw(db.DPoint(x, legend_y), db.DPoint(x + 10.0, legend_y))
        x += 12.0
        width, height = picture.text_size(label, LABEL_HEIGHT)
        picture.text(text_shapes, label, db.DPoint(x, legend_y - height / 2), LABEL_HEIGHT)
        x += width + 8.0
    legend_y -= 12.0
    scale_start = die.left + 2.0
    scale_end = scale_start + 50.0
    trunk_shapes.insert(db.DBox(scale_start, legend_y - 0.4, scale_end, legend_y + 0.4))
    for end in (scale_start, scale_end):
        trunk_shapes.insert(db.DBox(end - 0.3, legend_y - 1.5, end + 0.3, legend_y + 1.5))
    width, height = picture.text_size("50 um", LABEL_HEIGHT)
    picture.text(text_shapes, "50 um", db.DPoint(scale_end + 2.0, legend_y - height / 2), LABEL_HEIGHT)

    # Write the picture
    frame = db.DBox(die.left - 2.0, die.bottom - LEGEND_HEIGHT, die.right + 2.0, die.top + 2.0)
    os.makedirs(os.path.dirname(args.output) or ".", exist_ok=True)
    height = picture.save(args.output, frame, args.width)
    print(f"clock_picture: wrote {args.output} ({args.width} x {height})")


if __name__ == "__main__":
    main()
