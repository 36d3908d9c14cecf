# Spare groups over the floorplan, painted from scripts/spare_outline.tcl's
# outline (klayout -zz -rd src=OUTLINE -rd dst=PNG -r).
# Macros grey, lane strips orange, registers as blue dots, each spare group
# a red square with its reach diamond (150 um, x plus y), and the register
# farthest from any group ringed in black; a bar under the die is 500 um.
import pya

REACH = 150.0
WIDTH = 900
MARGIN = 30
LEGEND = 60

die = core = None
macros, strips, registers, groups = [], [], [], []
with open(src) as outline:
    for number, line in enumerate(outline, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        kind = words[0]
        try:
            if kind == "die":
                die = [float(v) for v in words[1:5]]
            elif kind == "core":
                core = [float(v) for v in words[1:5]]
            elif kind == "macro":
                macros.append((words[1], [float(v) for v in words[2:6]]))
            elif kind == "strip":
                strips.append((words[1], [float(v) for v in words[2:6]]))
            elif kind == "register":
                registers.append((float(words[1]), float(words[2])))
            elif kind == "group":
                groups.append((words[1], float(words[2]), float(words[3]), int(words[4])))
            else:
                raise ValueError(kind)
        except (ValueError, IndexError):
            raise RuntimeError("spare picture: unreadable line %d of %s: %s" % (number, src, line.strip()))
if die is None or core is None or not registers or not groups:
    raise RuntimeError("spare picture: the outline lacks the die, the core, registers or groups")

scale = (WIDTH - 2 * MARGIN) / (die[2] - die[0])
height = int((die[3] - die[1]) * scale) + 2 * MARGIN + LEGEND

def px(x, y):
    return (MARGIN + (x - die[0]) * scale, MARGIN + (die[3] - y) * scale)

def rect(box):
    x0, y1 = px(box[0], box[1])
    x1, y0 = px(box[2], box[3])
    return pya.QRectF(x0, y0, x1 - x0, y1 - y0)

# Farthest register from its nearest group, x plus y
far, far_reg, far_group = -1.0, None, None
for rx, ry in registers:
    distance, name = min((abs(rx - gx) + abs(ry - gy), g) for g, gx, gy, _ in groups)
    if distance > far:
        far, far_reg, far_group = distance, (rx, ry), name

img = pya.QImage(WIDTH, height, pya.QImage.Format_RGB32)
img.fill(pya.QColor(255, 255, 255))
paint = pya.QPainter(img)
paint.setRenderHint(pya.QPainter.Antialiasing, True)

paint.setPen(pya.QPen(pya.QBrush(pya.QColor(0, 0, 0)), 1.5))
paint.drawRect(rect(die))
paint.setPen(pya.QPen(pya.QBrush(pya.QColor(150, 150, 150)), 1.0))
paint.drawRect(rect(core))

paint.setPen(pya.QPen(pya.QBrush(pya.QColor(90, 90, 90)), 1.0))
paint.setBrush(pya.QBrush(pya.QColor(200, 200, 200)))
for name, box in macros:
    paint.drawRect(rect(box))
paint.setPen(pya.QPen(pya.QBrush(pya.QColor(220, 120, 0)), 1.0))
paint.setBrush(pya.QBrush(pya.QColor(255, 200, 120)))
for name, box in strips:
    paint.drawRect(rect(box))

paint.setPen(pya.Qt.NoPen)
paint.setBrush(pya.QBrush(pya.QColor(70, 110, 200)))
for rx, ry in registers:
    x, y = px(rx, ry)
    paint.drawEllipse(pya.QRectF(x - 0.8, y - 0.8, 1.6, 1.6))

paint.setClipRect(rect(die))
paint.setBrush(pya.Qt.NoBrush)
paint.setPen(pya.QPen(pya.QBrush(pya.QColor(230, 90, 90, 110)), 1.0))
for name, gx, gy, cells in groups:
    points = [px(gx + dx, gy + dy) for dx, dy in ((REACH, 0), (0, REACH), (-REACH, 0), (0, -REACH))]
    paint.drawPolygon(pya.QPolygonF([pya.QPointF(x, y) for x, y in points]))
paint.setPen(pya.QPen(pya.QBrush(pya.QColor(120, 0, 0)), 1.0))
paint.setBrush(pya.QBrush(pya.QColor(220, 0, 0)))
for name, gx, gy, cells in groups:
    x, y = px(gx, gy)
    paint.drawRect(pya.QRectF(x - 3, y - 3, 6, 6))

paint.setClipping(False)
x, y = px(*far_reg)
paint.setBrush(pya.Qt.NoBrush)
paint.setPen(pya.QPen(pya.QBrush(pya.QColor(0, 0, 0)), 2.0))
paint.drawEllipse(pya.QRectF(x - 7, y - 7, 14, 14))

# Scale bar of 500 um under the die (no text: this klayout has no fonts
# without a display, so the run record carries the legend)
paint.setPen(pya.QPen(pya.QBrush(pya.QColor(0, 0, 0)), 2.0))
x0, y0 = px(die[0], die[1])
y0 += LEGEND / 2
paint.drawLine(pya.QPointF(x0, y0), pya.QPointF(x0 + 500 * scale, y0))
paint.drawLine(pya.QPointF(x0, y0 - 5), pya.QPointF(x0, y0 + 5))
paint.drawLine(pya.QPointF(x0 + 500 * scale, y0 - 5), pya.QPointF(x0 + 500 * scale, y0 + 5))
paint.end()
img.convertToFormat(pya.QImage.Format_Indexed8).save(dst, "PNG")
print("spare picture: %d groups, farthest register %.1f um from %s" % (len(groups), far, far_group))
