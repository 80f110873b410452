"""Picture of a routed level with the nets of a metal change drawn over it.

Usage: net_picture.py FINAL.def CHANGED_NETS.txt OUT.png UM_PER_PIXEL LEF...

Draws the die from the DEF's components and the LEFs' cell sizes, cells in
grey and macros in dark blue, the cells on the changed nets in red, and the
routed wires of every net that the change stage lists in CHANGED_NETS.txt,
coloured by layer. Written with the standard library alone. Exits 1 on a
file that it cannot read or parse, and on a listed net that the DEF lacks.
"""
import re
import struct
import sys
import zlib

from spare_picture import fail, lef_sizes

LAYER_COLOURS = {
    "Metal1": (120, 120, 255), "Metal2": (255, 220, 0), "Metal3": (0, 230, 80),
    "Metal4": (0, 220, 255), "Metal5": (255, 80, 255), "TopMetal1": (255, 140, 0),
}


def main():
    if len(sys.argv) < 6:
        fail("usage: net_picture.py FINAL.def CHANGED_NETS.txt OUT.png UM_PER_PIXEL LEF...")
    def_path, list_path, png_path, scale = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
    sizes = lef_sizes(sys.argv[5:])
    try:
        text = open(def_path).read()
        listed = re.findall(r"^net (\S+)", open(list_path).read(), re.M)
    except OSError as error:
        fail(f"cannot read: {error}")
    if not listed:
        fail(f"{list_path} names no net")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not (units and die and components and nets):
        fail(f"{def_path} has no UNITS, DIEAREA, COMPONENTS or NETS")
    dbu = int(units.group(1))
    x0, y0, x1, y1 = (int(value) / dbu for value in die.groups())
    width = int((x1 - x0) / scale) + 1
    height = int((y1 - y0) / scale) + 1
    pixels = [[(0, 0, 0)] * width for _ in range(height)]

    def fill(box, colour):
        bx0, by0, bx1, by1 = box
        for y in range(max(0, int((by0 - y0) / scale)), min(height, int((by1 - y0) / scale) + 1)):
            row = pixels[height - 1 - y]
            for x in range(max(0, int((bx0 - x0) / scale)), min(width, int((bx1 - x0) / scale) + 1)):
                row[x] = colour

    # NETS OF THE CHANGE
    wanted = set(listed)
    wires, touched = [], set()
    for statement in nets.group(1).split(";"):
        head = re.match(r"\s*- (\S+)", statement)
        if not head or head.group(1) not in wanted:
            continue
        wanted.discard(head.group(1))
        touched.update(re.findall(r"\( (\S+) \S+ \)", statement.split("+")[0]))
        for part in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
            layer = part.split()[0]
            points, last = [], None
            for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", part):
                if x == "*" and last:
                    x = last[0]
                if y == "*" and last:
                    y = last[1]
                try:
                    last = (int(x), int(y))
                except ValueError:
                    break
                points.append(last)
            for (ax, ay), (bx, by) in zip(points, points[1:]):
                wires.append((layer, min(ax, bx) / dbu, min(ay, by) / dbu, max(ax, bx) / dbu, max(ay, by) / dbu))
    if wanted:
        fail(f"{def_path} lacks {len(wanted)} listed nets, such as {sorted(wanted)[0]}")

    # CELLS
    pattern = re.compile(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", re.S)
    marked = []
    for statement in components.group(1).split(";"):
        match = pattern.search(statement)
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            fail(f"no LEF size for {master}")
        w, h = sizes[master]
        if orient in ("R90", "R270", "MXR90", "MYR90"):
            w, h = h, w
        box = (int(x) / dbu, int(y) / dbu, int(x) / dbu + w, int(y) / dbu + h)
        if name in touched and w < 50 and h < 50:
            marked.append(box)
        elif w > 50 or h > 50:
            fill(box, (40, 50, 110))
        elif not re.match(r"sg13g2_(fill|decap)", master):
            fill(box, (90, 90, 90))
    half = 1.5 * scale
    for layer, ax, ay, bx, by in wires:
        fill((ax - half, ay - half, bx + half, by + half), LAYER_COLOURS.get(layer, (255, 255, 255)))
    for box in marked:
        margin = 2 * scale
        fill((box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin), (255, 40, 40))

    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(png_path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))
    print(f"{png_path}: {width} x {height} px, {len(listed)} nets, {len(wires)} wire segments, "
          f"{len(marked)} cells on them")


main()
