# Floorplan picture of a finished level

import os
import re
import sys

import pya

BACKGROUND = "#0e1013"
DIE_FILL = "#171a1f"
DIE_EDGE = "#6b717a"
CELL = "#3a3f47"
TEXT = "#e9ecef"
PARTITION_FILL = "#223041"
PARTITION_EDGE = "#8fb3d9"
MEMORY_FILL = "#2f2640"
MEMORY_EDGE = "#c6a6e8"
TRUNK = "#ffd43b"
STAGE_COLORS = {"bus stage 1": "#4dabf7", "bus stage 2": "#ff8787"}
REGION_COLORS = ["#f8f9fa", "#3bc9db", "#a9e34b", "#f783ac", "#da77f2", "#ffe066"]
UNIT_COLORS = {
    "picker": "#ffd43b",
    "rotator 0": "#339af0",
    "rotator 1": "#22b8cf",
    "rotator 2": "#51cf66",
    "rotator 3": "#ff922b",
    "phase 0": "#d0ebff",
    "phase 1": "#c5f6fa",
    "phase 2": "#d3f9d8",
    "phase 3": "#ffe8cc",
    "sideband": "#d9a066",
    "FIFO": "#ff6b6b",
    "config": "#b197fc",
    "status": "#94d82d",
    "ring": "#f783ac",
}
OTHER_UNIT = "#ced4da"
PIN_COLORS = ["#4dabf7", "#ff8787", "#ffd43b", "#69db7c", "#da77f2", "#3bc9db", "#ffa94d", "#f783ac"]
OTHER_PIN = "#dee2e6"
MARK_COLORS = {"patch": "#ff4dd2", "repair": "#69db7c", "resized": "#ffa94d", "spare": "#4dabf7"}
MARK_TEXT = {"patch": "ECO cells", "repair": "ECO repair cells", "resized": "resized by the ECO", "spare": "spare cells"}


def color(name, alpha=255):
    value = pya.QColor(name)
    value.setAlpha(alpha)
    return value


def pen(name, width, style=None, alpha=255):
    value = pya.QPen(color(name, alpha))
    value.setWidthF(width)
    value.setJoinStyle(pya.Qt.RoundJoin)
    value.setCapStyle(pya.Qt.RoundCap)
    if style is not None:
        value.setStyle(style)
    return value


def overlap(first, second, margin=0.0):
    return (first[0] < second[2] + margin and second[0] < first[2] + margin
            and first[1] < second[3] + margin and second[1] < first[3] + margin)


def inside(box, frame):
    return box[0] >= frame[0] and box[1] >= frame[1] and box[2] <= frame[2] and box[3] <= frame[3]


def union(first, second):
    return (min(first[0], second[0]), min(first[1], second[1]), max(first[2], second[2]), max(first[3], second[3]))


def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def stem(name):
    return re.sub(r"\s*\d+$", "", name)


def interface(pin):
    return re.sub(r"\d+$", "", re.split(r"[_\[]", pin)[0])


def read_drawing(path):
    design = {"macros": [], "regions": [], "gates": [], "stages": [], "trunk": [], "wires": [],
              "cells": [], "pins": [], "marks": []}
    with open(path) as stream:
        for line in stream:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "level":
                design["level"] = fields[1]
            elif kind in ("die", "core"):
                design[kind] = tuple(float(value) for value in fields[1:5])
            elif kind == "macro":
                design["macros"].append((fields[1], fields[2], tuple(float(value) for value in fields[3:7])))
            elif kind == "region":
                design["regions"].append((fields[1], tuple(float(value) for value in fields[2:6])))
            elif kind == "gate":
                design["gates"].append((fields[1], tuple(float(value) for value in fields[2:6])))
            elif kind == "stage":
                design["stages"].append((fields[1], tuple(float(value) for value in fields[2:6])))
            elif kind == "trunk":
                design["trunk"].append((fields[1], tuple(float(value) for value in fields[3:7])))
            elif kind == "wire":
                design["wires"].append((fields[1], fields[2], tuple(float(value) for value in fields[3:7])))
            elif kind == "cell":
                design["cells"].append((tuple(float(value) for value in fields[1:5]), fields[5], fields[6]))
            elif kind == "pin":
                design["pins"].append((fields[1], tuple(float(value) for value in fields[2:6])))
            elif kind == "mark":
                if fields[1] not in MARK_COLORS:
                    raise ValueError(f"unknown mark {fields[1]} in {path}")
                design["marks"].append((fields[1], tuple(float(value) for value in fields[3:7])))
            else:
                raise ValueError(f"unknown record {kind} in {path}")
    for kind in ("level", "die", "core"):
        if kind not in design:
            raise ValueError(f"no {kind} record in {path}")
    return design


class Picture:
    def __init__(self, design, width):
        self.design = design
        self.width = width
        self.font_size = 10.0 + width / 200.0
        self.line = max(1.5, self.font_size / 9.0)
        self.font_pixels = {}
        self.font = self.make_font(self.font_size, pya.QFont.DemiBold)
        self.big_font = self.make_font(self.font_size * 1.3, pya.QFont.Bold)
        self.small_font = self.make_font(self.font_size * 0.85, pya.QFont.Normal)
        self.labels = []
        self.dropped = []
        self.obstacles = []

        # Fit the die between the pin margins
        self.tick = self.font_size * 0.6
        self.side = self.tick + self.font_size * 0.8
        self.top = self.tick + self.font_size * 2.0
        x0, y0, x1, y1 = design["die"]
        self.scale = (width - 2 * self.side) / (x1 - x0)
        self.die = (self.side, self.top, width - self.side, self.top + (y1 - y0) * self.scale)

        # Give each region kind, unit and pin interface a colour
        stems = []
        for name, _ in design["regions"]:
            if stem(name) not in stems:
                stems.append(stem(name))
        self.region_color = {name: REGION_COLORS[stems.index(stem(name)) % len(REGION_COLORS)]
                             for name, _ in design["regions"]}
        order = list(UNIT_COLORS)
        self.units = sorted({unit for _, unit, _ in design["cells"] if unit and unit not in STAGE_COLORS},
                            key=lambda unit: order.index(unit) if unit in order else len(order))
        self.unit_color = {unit: UNIT_COLORS.get(unit, OTHER_UNIT) for unit in self.units}
        self.unit_color.update(STAGE_COLORS)
        counts = {}
        for name, _ in design["pins"]:
            counts[interface(name)] = counts.get(interface(name), 0) + 1
        self.interfaces = sorted((key for key, count in counts.items() if count >= 8), key=lambda key: -counts[key])
        self.pin_color = {key: PIN_COLORS[index % len(PIN_COLORS)] for index, key in enumerate(self.interfaces)}
        self.other_pins = len(self.interfaces) < len(counts)

        # Lay out the legend rows under the die
        self.swatch = self.font_size * 1.2
        self.entry_gap = self.font_size * 1.2
        self.row_height = self.font_size * 1.6
        self.legend_rows = [[]]
        row_width = self.text_size(design["level"], self.big_font)[0] + self.entry_gap
        for entry in self.legend():
            entry_width = (self.swatch + self.font_size * 0.4 + self.text_size(entry[0], self.small_font)[0]
                           + self.entry_gap)
            if row_width + entry_width > width - 2 * self.side and self.legend_rows[-1]:
                self.legend_rows.append([])
                row_width = 0
            self.legend_rows[-1].append(entry)
            row_width += entry_width
        self.legend_top = self.die[3] + self.tick + self.font_size * 2.0
        self.height = int(self.legend_top + len(self.legend_rows) * self.row_height + self.font_size)

    def make_font(self, size, weight):
        font = pya.QFont("DejaVu Sans")
        font.setPixelSize(round(size))
        font.setWeight(weight)
        self.font_pixels[id(font)] = round(size)
        return font

    def pixels(self, font):
        return self.font_pixels[id(font)]

    def legend(self):
        design = self.design
        entries = [("cells", "cells", CELL)]
        if any(kind == "partition" for kind, _, _ in design["macros"]):
            entries.append(("partition", "partition", PARTITION_EDGE))
        if any(kind == "memory" for kind, _, _ in design["macros"]):
            entries.append(("memory", "memory", MEMORY_EDGE))
        if design["regions"]:
            entries.append(("gated registers, their box and clock gate", "region", REGION_COLORS[0]))
        if design["trunk"]:
            entries.append(("core_clk trunk cells", "trunk", TRUNK))
        for kind in MARK_COLORS:
            count = sum(1 for mark, _ in design["marks"] if mark == kind)
            if count:
                entries.append((f"{MARK_TEXT[kind]} ({count})", "mark", MARK_COLORS[kind]))
        for key in self.interfaces:
            entries.append((f"{key}_* pins", "pin", self.pin_color[key]))
        if self.other_pins:
            entries.append(("other pins", "pin", OTHER_PIN))
        return entries

    def point(self, x, y):
        return (self.die[0] + (x - self.design["die"][0]) * self.scale,
                self.die[1] + (self.design["die"][3] - y) * self.scale)

    def box(self, coordinates):
        left, top = self.point(coordinates[0], coordinates[3])
        right, bottom = self.point(coordinates[2], coordinates[1])
        return (left, top, right, bottom)

    def text_size(self, text, font):
        metrics = pya.QFontMetricsF(font)
        return metrics.horizontalAdvance(text), metrics.ascent() + metrics.descent()

    def label_size(self, text, font, rotated=False):
        width, height = self.text_size(text, font)
        width += self.pixels(font) * 0.6
        height += self.pixels(font) * 0.15
        return (height, width) if rotated else (width, height)

    # Label placement

    def fits(self, box, own=None):
        if not inside(box, (1, 1, self.width - 1, self.legend_top)):
            return False
        for label in self.labels:
            if overlap(box, label["box"], 2.0):
                return False
        for obstacle in self.obstacles:
            if obstacle != own and overlap(box, obstacle, 1.0):
                return False
        return True

    def candidates_inside(self, text, font, anchor, rotated, where):
        width, height = self.label_size(text, font, rotated)
        pad_x = self.font_size * (0.1 if rotated else 0.3)
        pad_y = self.font_size * (0.3 if rotated else 0.1)
        if width > anchor[2] - anchor[0] - 2 * pad_x or height > anchor[3] - anchor[1] - 2 * pad_y:
            return []
        centre_x, centre_y = centre(anchor)
        places = {
            "centre": [(centre_x, centre_y)],
            "corners": [(anchor[0] + pad_x + width / 2, anchor[1] + pad_y + height / 2),
                        (anchor[2] - pad_x - width / 2, anchor[1] + pad_y + height / 2),
                        (anchor[0] + pad_x + width / 2, anchor[3] - pad_y - height / 2),
                        (anchor[2] - pad_x - width / 2, anchor[3] - pad_y - height / 2)],
        }[where]
        return [((x - width / 2, y - height / 2, x + width / 2, y + height / 2), rotated, None) for x, y in places]

    def candidates_around(self, text, font, anchor):
        width, height = self.label_size(text, font)
        centre_x, centre_y = centre(anchor)
        gap = self.font_size * 0.4
        result = []
        for step in range(12):
            distance = gap + step * self.font_size * 1.2
            for x, y in ((centre_x, anchor[1] - distance - height / 2),
                         (centre_x, anchor[3] + distance + height / 2),
                         (anchor[2] + distance + width / 2, centre_y),
                         (anchor[0] - distance - width / 2, centre_y),
                         (anchor[0] - distance - width / 2, anchor[1] - distance - height / 2),
                         (anchor[2] + distance + width / 2, anchor[1] - distance - height / 2),
                         (anchor[0] - distance - width / 2, anchor[3] + distance + height / 2),
                         (anchor[2] + distance + width / 2, anchor[3] + distance + height / 2)):
                box = (x - width / 2, y - height / 2, x + width / 2, y + height / 2)
                result.append((box, False, anchor if step > 0 else None))
        return result

    def candidates_point(self, text, font, x, y):
        width, height = self.label_size(text, font)
        result = []
        for radius in range(10):
            offset = radius * self.font_size * 0.6
            for dx, dy in ((0, 0), (0, -1), (0, 1), (1, 0), (-1, 0), (1, -1), (-1, -1), (1, 1), (-1, 1)):
                if radius == 0 and (dx or dy):
                    continue
                box = (x + dx * offset - width / 2, y + dy * offset - height / 2,
                       x + dx * offset + width / 2, y + dy * offset + height / 2)
                result.append((box, False, (x - 1, y - 1, x + 1, y + 1) if radius > 1 else None))
        return result

    def candidates_pin(self, text, side, tick):
        width, height = self.label_size(text, self.small_font)
        anchor = (min(tick[0], tick[2]) - 1, min(tick[1], tick[3]) - 1, max(tick[0], tick[2]) + 1,
                  max(tick[1], tick[3]) + 1)
        result = []
        for shift in range(12):
            for sign in (1, -1):
                offset = sign * shift * self.font_size * 0.8
                if side == "north":
                    x, y = tick[0] + offset, tick[1] - height / 2 - 2
                elif side == "south":
                    x, y = tick[0] + offset, tick[3] + height / 2 + 2
                elif side == "west":
                    x, y = tick[0] - width / 2 - 2, tick[1] + offset
                else:
                    x, y = tick[2] + width / 2 + 2, tick[1] + offset
                box = (x - width / 2, y - height / 2, x + width / 2, y + height / 2)
                result.append((box, False, anchor if shift else None))
        return result

    def place(self, text, color_name, font, candidates, own=None, last=True):
        for box, rotated, leader in candidates:
            if self.fits(box, own):
                self.labels.append({"text": text, "color": color_name, "font": font, "box": box,
                                    "rotated": rotated, "leader": leader})
                return True
        if last:
            self.dropped.append(text)
        return False

    # Try inside the object at full and at small size
    def label_inside(self, text, color_name, font, anchor, places):
        for size in (font, self.small_font):
            candidates = []
            for where in places:
                if where == "vertical":
                    candidates += self.candidates_inside(text, size, anchor, True, "centre")
                else:
                    candidates += self.candidates_inside(text, size, anchor, False, where)
            if self.place(text, color_name, size, candidates, anchor, last=False):
                return True
        return False

    def label_object(self, text, color_name, font, anchor, places):
        if not self.label_inside(text, color_name, font, anchor, places):
            self.place(text, color_name, font, self.candidates_around(text, font, anchor), anchor)

    def label_number(self, number, anchor):
        width, height = self.label_size(number, self.small_font)
        if width > anchor[2] - anchor[0] or height > anchor[3] - anchor[1]:
            return False
        x, y = centre(anchor)
        box = (x - width / 2, y - height / 2, x + width / 2, y + height / 2)
        return self.place(number, MEMORY_EDGE, self.small_font, [(box, False, None)], anchor, last=False)

    # Label a row of numbered memories too small for their names by number, and the row once
    def label_memories(self, memories):
        rows = []
        for name, anchor in memories:
            for row in rows:
                if stem(name) != name and row["stem"] == stem(name) and overlap(row["box"], anchor, self.font_size * 2):
                    row["members"].append((name, anchor))
                    row["box"] = union(row["box"], anchor)
                    break
            else:
                rows.append({"stem": stem(name), "members": [(name, anchor)], "box": anchor})
        for row in rows:
            members = sorted(row["members"])
            if len(members) > 1:
                numbered = len(self.labels)
                if all(self.label_number(name.split()[-1], anchor) for name, anchor in members):
                    text = f"{row['stem']}s {members[0][0].split()[-1]} to {members[-1][0].split()[-1]}"
                    self.place(text, MEMORY_EDGE, self.font, self.candidates_around(text, self.font, row["box"]))
                    continue
                del self.labels[numbered:]
            for name, anchor in members:
                self.place(name, MEMORY_EDGE, self.font, self.candidates_around(name, self.font, anchor), anchor)

    # Join numbered regions of one kind whose boxes touch, so that they share one label
    def region_groups(self):
        groups = []
        for name, coordinates in self.design["regions"]:
            for group in groups:
                if stem(name) != name and group["stem"] == stem(name) and overlap(group["box"], coordinates, 2.0):
                    group["names"].append(name)
                    group["box"] = union(group["box"], coordinates)
                    break
            else:
                groups.append({"stem": stem(name), "names": [name], "box": coordinates})
        return [(sorted(group["names"]), group["box"]) for group in groups]

    def place_labels(self, clock_pins):
        design = self.design
        for kind, name, coordinates in design["macros"]:
            if kind == "partition":
                self.label_object(name, PARTITION_EDGE, self.big_font, self.box(coordinates), ("centre",))
        crowded = []
        for kind, name, coordinates in design["macros"]:
            if kind == "memory" and not self.label_inside(name, MEMORY_EDGE, self.font, self.box(coordinates),
                                                          ("vertical", "centre")):
                crowded.append((name, self.box(coordinates)))
        self.label_memories(crowded)
        for name, coordinates in design["stages"]:
            self.label_object(name, STAGE_COLORS.get(name, OTHER_UNIT), self.font, self.box(coordinates),
                              ("vertical",))
        for name, side, tick in clock_pins:
            self.place(name, TEXT, self.small_font, self.candidates_pin(name, side, tick))
        for names, coordinates in self.region_groups():
            if len(names) > 1:
                text = f"{names[0]} to {names[-1].split()[-1]} regions"
            else:
                text = "gated region" if names[0] == "region" else f"{names[0]} region"
            self.label_object(text, self.region_color[names[0]], self.font, self.box(coordinates), ("corners",))
        roots = [coordinates for kind, coordinates in design["trunk"] if kind in ("root", "centre")]
        if roots:
            anchor = roots[0]
            for coordinates in roots[1:]:
                anchor = union(anchor, coordinates)
            text = "core_clk trunk"
            self.place(text, TRUNK, self.font, self.candidates_around(text, self.font, self.box(anchor)))
        for unit in self.units:
            points = [self.point(*centre(box)) for box, cell_unit, _ in design["cells"] if cell_unit == unit]
            x = sorted(point[0] for point in points)[len(points) // 2]
            y = sorted(point[1] for point in points)[len(points) // 2]
            self.place(unit, self.unit_color[unit], self.big_font, self.candidates_point(unit, self.big_font, x, y))

    # Drawing

    def outline(self, painter, box, edge, width, style=None, fill=None):
        painter.setPen(pen(edge, width, style))
        painter.setBrush(pya.QBrush(color(fill)) if fill else pya.Qt.NoBrush)
        painter.drawRect(pya.QRectF(box[0], box[1], box[2] - box[0], box[3] - box[1]))

    def marker(self, painter, x, y, size, fill, round_marker=False):
        painter.setPen(pen(BACKGROUND, 1.5))
        painter.setBrush(pya.QBrush(color(fill)))
        rectangle = pya.QRectF(x - size / 2, y - size / 2, size, size)
        if round_marker:
            painter.drawEllipse(rectangle)
        else:
            painter.drawRect(rectangle)

    def draw_text(self, painter, text, font, text_color, box, rotated=False, plate=True):
        width, _ = self.text_size(text, font)
        metrics = pya.QFontMetricsF(font)
        path = pya.QPainterPath()
        path.addText(pya.QPointF(-width / 2, (metrics.ascent() - metrics.descent()) / 2), font, text)
        painter.save()
        painter.translate(*centre(box))
        if rotated:
            painter.rotate(-90)
        if plate:
            plate_width, plate_height = self.label_size(text, font)
            radius = self.pixels(font) * 0.25
            painter.setPen(pya.Qt.NoPen)
            painter.setBrush(pya.QBrush(color(BACKGROUND, 200)))
            painter.drawRoundedRect(pya.QRectF(-plate_width / 2, -plate_height / 2, plate_width, plate_height),
                                    radius, radius)
        painter.strokePath(path, pen(BACKGROUND, max(2.0, self.pixels(font) / 5.0)))
        painter.fillPath(path, pya.QBrush(color(text_color)))
        painter.restore()

    def draw_leader(self, painter, label):
        box = label["box"]
        anchor = label["leader"]
        anchor_x, anchor_y = centre(anchor)
        start_x = min(max(anchor_x, box[0]), box[2])
        start_y = min(max(anchor_y, box[1]), box[3])
        end_x = min(max(start_x, anchor[0]), anchor[2])
        end_y = min(max(start_y, anchor[1]), anchor[3])
        for line_color, width in ((BACKGROUND, 3.5), (label["color"], 1.5)):
            painter.setPen(pen(line_color, width))
            painter.drawLine(pya.QLineF(start_x, start_y, end_x, end_y))

    def paint_layout(self, painter):
        design = self.design
        line = self.line

        # Draw the die and the cells, dim unless they belong to a unit, bus stage or gated region
        self.outline(painter, self.die, DIE_EDGE, line, fill=DIE_FILL)
        by_color = {}
        for coordinates, unit, region in design["cells"]:
            if unit:
                key = (self.unit_color[unit], 255)
            elif region and not self.units:
                key = (self.region_color[region], 150)
            else:
                key = (CELL, 255)
            by_color.setdefault(key, []).append(self.box(coordinates))
        painter.setPen(pya.Qt.NoPen)
        painter.setRenderHint(pya.QPainter.Antialiasing, False)
        for (fill, alpha), boxes in sorted(by_color.items(), key=lambda item: item[0][0] != CELL):
            painter.setBrush(pya.QBrush(color(fill, alpha)))
            painter.drawRects_f([pya.QRectF(box[0], box[1], max(1.0, box[2] - box[0]), max(1.0, box[3] - box[1]))
                                 for box in boxes])
        painter.setRenderHint(pya.QPainter.Antialiasing, True)

        # Draw the partitions, memories and bus stage columns
        for kind, name, coordinates in design["macros"]:
            box = self.box(coordinates)
            if kind == "partition":
                self.outline(painter, box, PARTITION_EDGE, line * 1.5, fill=PARTITION_FILL)
            else:
                self.outline(painter, box, MEMORY_EDGE, line, fill=MEMORY_FILL)
            self.obstacles.append(box)
        for name, coordinates in design["stages"]:
            box = self.box(coordinates)
            self.outline(painter, box, STAGE_COLORS.get(name, OTHER_UNIT), line)
            self.obstacles.append(box)

        # Draw the gated regions and their clock gates
        for name, coordinates in design["regions"]:
            self.outline(painter, self.box(coordinates), self.region_color[name], line, pya.Qt.DashLine)
        for name, coordinates in design["gates"]:
            self.marker(painter, *self.point(*centre(coordinates)), self.font_size * 0.55, self.region_color[name],
                        round_marker=True)

        # Draw the trunk from the clock pin down to the taps, and the wires to the leaves faintly when
        # the picture is large enough for them
        spine = {"port", "root", "centre", "branch", "tap"}
        for source, target, (x0, y0, x1, y1) in design["wires"]:
            if source in spine and target in spine:
                painter.setPen(pen(TRUNK, line, alpha=220))
            elif self.width >= 1500:
                painter.setPen(pen(TRUNK, 1.0, alpha=90))
            else:
                continue
            painter.drawLine(pya.QLineF(*self.point(x0, y0), *self.point(x1, y1)))
        sizes = {"root": 0.55, "centre": 0.55, "branch": 0.5, "tap": 0.5, "leaf": 0.4}
        for kind, coordinates in design["trunk"]:
            self.marker(painter, *self.point(*centre(coordinates)), self.font_size * sizes.get(kind, 0.25), TRUNK)

        # Ring the marked cells, which are too small to see at this scale
        for kind, coordinates in design["marks"]:
            x, y = self.point(*centre(coordinates))
            painter.setPen(pen(MARK_COLORS[kind], line))
            painter.setBrush(pya.Qt.NoBrush)
            radius = self.font_size * 0.3
            painter.drawEllipse(pya.QRectF(x - radius, y - radius, 2 * radius, 2 * radius))

        # Draw the pins as ticks outside the die edge
        clock_pins = []
        die = self.die
        for name, coordinates in design["pins"]:
            x, y = self.point(*centre(coordinates))
            distances = {"west": x - die[0], "east": die[2] - x, "north": y - die[1], "south": die[3] - y}
            side = min(distances, key=distances.get)
            tick = {"west": (die[0] - self.tick, y, die[0], y), "east": (die[2], y, die[2] + self.tick, y),
                    "north": (x, die[1] - self.tick, x, die[1]), "south": (x, die[3], x, die[3] + self.tick)}[side]
            painter.setPen(pen(self.pin_color.get(interface(name), OTHER_PIN), max(1.0, line * 0.8)))
            painter.drawLine(pya.QLineF(*tick))
            if re.search(r"clk\d*$", name):
                clock_pins.append((name, side, tick))
        return clock_pins

    def paint_labels(self, painter):
        for label in self.labels:
            if label["leader"] is not None:
                self.draw_leader(painter, label)
        for label in self.labels:
            self.draw_text(painter, label["text"], label["font"], label["color"], label["box"], label["rotated"])

    def paint_legend(self, painter):
        line = self.line
        for index, row in enumerate(self.legend_rows):
            y = self.legend_top + self.row_height * (index + 0.5)
            x = self.side
            if index == 0:
                width, _ = self.text_size(self.design["level"], self.big_font)
                self.draw_text(painter, self.design["level"], self.big_font, TEXT, (x, y, x + width, y), plate=False)
                x += width + self.entry_gap
            for text, kind, entry_color in row:
                box = (x, y - self.swatch / 2.5, x + self.swatch, y + self.swatch / 2.5)
                middle = x + self.swatch / 2
                if kind == "cells":
                    self.outline(painter, box, entry_color, 1.0, fill=entry_color)
                elif kind == "partition":
                    self.outline(painter, box, PARTITION_EDGE, line * 1.5, fill=PARTITION_FILL)
                elif kind == "memory":
                    self.outline(painter, box, MEMORY_EDGE, line, fill=MEMORY_FILL)
                elif kind == "region":
                    self.outline(painter, box, entry_color, line, pya.Qt.DashLine)
                    self.marker(painter, middle, y, self.font_size * 0.55, entry_color, round_marker=True)
                elif kind == "mark":
                    painter.setPen(pen(entry_color, line))
                    painter.setBrush(pya.Qt.NoBrush)
                    radius = self.font_size * 0.3
                    painter.drawEllipse(pya.QRectF(middle - radius, y - radius, 2 * radius, 2 * radius))
                elif kind == "trunk":
                    painter.setPen(pen(TRUNK, line * 0.7))
                    painter.drawLine(pya.QLineF(box[0], y, box[2], y))
                    self.marker(painter, middle, y, self.font_size * 0.5, TRUNK)
                else:
                    painter.setPen(pen(entry_color, line * 1.5))
                    for share in (0.2, 0.5, 0.8):
                        painter.drawLine(pya.QLineF(x + self.swatch * share, box[1], x + self.swatch * share, box[3]))
                x += self.swatch + self.font_size * 0.4
                width, _ = self.text_size(text, self.small_font)
                self.draw_text(painter, text, self.small_font, TEXT, (x, y, x + width, y), plate=False)
                x += width + self.entry_gap

    def save(self, path):
        image = pya.QImage(self.width, self.height, pya.QImage.Format_RGB32)
        image.fill(color(BACKGROUND))
        painter = pya.QPainter(image)
        try:
            painter.setRenderHint(pya.QPainter.Antialiasing, True)
            painter.setRenderHint(pya.QPainter.TextAntialiasing, True)
            clock_pins = self.paint_layout(painter)
            self.place_labels(clock_pins)
            self.paint_labels(painter)
            self.paint_legend(painter)
        finally:
            painter.end()
        image.setText("Software", f"scripts/layout_image.py, {self.design['level']} finish database")
        if not image.save(path, "PNG"):
            raise OSError(f"cannot write {path}")
        print(f"layout image: wrote {path}, {self.width} x {self.height} px, {len(self.design['cells'])} cells, "
              f"{len(self.labels)} labels")


def main():
    drawing = os.environ["DRAWING"]
    image = os.environ["IMAGE"]
    width = int(os.environ.get("WIDTH", "2000"))
    design = read_drawing(drawing)
    print(f"layout image: {design['level']} from {drawing}, {width} px wide")
    picture = Picture(design, width)
    picture.save(image)

    # Fail on a label that found no free place, after writing the picture so that it can be looked at
    if picture.dropped:
        raise ValueError(f"no free place for the labels {', '.join(picture.dropped)}")


try:
    main()
except Exception as error:
    print(f"layout image: FAIL, {type(error).__name__}: {error}")
    sys.exit(1)
