import sys

from png_image import write_png

COLOURS = {
    "macro": (60, 60, 60), "tap": (200, 200, 200), "cell": (150, 150, 150),
    "syndrome": (70, 130, 200), "solver": (210, 60, 60), "chien": (230, 150, 40),
    "other_decoder": (150, 110, 190), "count": (60, 160, 90), "stats": (120, 190, 60),
    "capture": (40, 170, 170), "outcome": (190, 80, 160), "intake": (30, 60, 160),
    "axi": (200, 190, 40),
}

source, target = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 800
rows = [line.split() for line in open(source)]
_, x0, y0, x1, y1 = rows[0]
x0, y0, x1, y1 = map(int, (x0, y0, x1, y1))
scale = width / (x1 - x0)
height = int((y1 - y0) * scale) + 1
image = [[(255, 255, 255)] * width for _ in range(height)]

# cells first, macros on top
for layer in ("cells", "macros"):
    for kind, *box in rows[1:]:
        if (kind == "macro") != (layer == "macros"):
            continue
        bx0, by0, bx1, by1 = map(int, box)
        left = int((bx0 - x0) * scale)
        right = max(left + 1, int((bx1 - x0) * scale))
        top = height - 1 - int((by1 - y0) * scale)
        bottom = max(top + 1, height - 1 - int((by0 - y0) * scale))
        for row in range(max(top, 0), min(bottom, height)):
            for column in range(max(left, 0), min(right, width)):
                image[row][column] = COLOURS[kind]

write_png(target, image)
