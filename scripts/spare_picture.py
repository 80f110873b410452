"""Picture of a routed level with its spare clusters marked.

Usage: spare_picture.py FINAL.def OUT.png UM_PER_PIXEL LEF...

Reads the placed components of the DEF and the cell sizes of the LEFs, and
draws the die: standard cells in grey, macros and partitions in dark blue,
spare cells (``spare_*``) in red with a red frame around each cluster, and
the metal revision cells in cyan. Written with the standard library alone.
Exits 1 on a file that it cannot read or parse.
"""
import re
import struct
import sys
import zlib


def fail(message):
    print(f"ERROR {message}")
    sys.exit(1)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for block in re.split(r"^\s*MACRO\s+", text, flags=re.M)[1:]:
            name = block.split()[0]
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", block, re.M)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def main():
    if len(sys.argv) < 5:
        fail("usage: spare_picture.py FINAL.def OUT.png UM_PER_PIXEL LEF...")
    def_path, png_path, scale = sys.argv[1], sys.argv[2], float(sys.argv[3])
    sizes = lef_sizes(sys.argv[4:])
    try:
        text = open(def_path).read()
    except OSError as error:
        fail(f"cannot read {def_path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not (units and die and components):
        fail(f"{def_path} has no UNITS, DIEAREA or COMPONENTS")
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

    def frame(box, colour, thickness):
        bx0, by0, bx1, by1 = box
        t = thickness * scale
        for edge in ((bx0, by0, bx1, by0 + t), (bx0, by1 - t, bx1, by1), (bx0, by0, bx0 + t, by1), (bx1 - t, by0, bx1, by1)):
            fill(edge, colour)

    cells, spares, revision, clusters = [], [], [], {}
    pattern = re.compile(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", re.S)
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
        if re.match(r"spare_\d\d_", name):
            spares.append(box)
            cluster = clusters.setdefault(name[:8], list(box))
            cluster[0], cluster[1] = min(cluster[0], box[0]), min(cluster[1], box[1])
            cluster[2], cluster[3] = max(cluster[2], box[2]), max(cluster[3], box[3])
        elif re.search(r"u_metal_rev[./]rev\d_(lo|hi)$", name.replace("\\", "")):
            revision.append(box)
        elif w > 50 or h > 50:
            cells.append((box, (40, 50, 110)))
        elif not re.match(r"sg13g2_(fill|decap)", master):
            cells.append((box, (110, 110, 110)))
    if not spares:
        fail(f"{def_path} has no spare cells")
    for box, colour in cells:
        fill(box, colour)
    for box in spares:
        fill(box, (255, 40, 40))
    for box in clusters.values():
        margin = 3 * scale
        frame((box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin), (255, 40, 40), 2)
    for box in revision:
        margin = 2 * scale
        fill((box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin), (0, 230, 255))

    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(png_path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))
    print(f"{png_path}: {width} x {height} px, {len(clusters)} clusters, {len(spares)} spare cells, "
          f"{len(revision)} revision cells")


if __name__ == "__main__":
    main()
