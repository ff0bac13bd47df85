import re
import struct
import sys

# KIND SOURCE TARGET
# def: the first placed standard cell moves one site (0.48 um) east.
# gds: the first XY coordinate of the first BOUNDARY moves by one database unit.
kind, source, target = sys.argv[1:4]

if kind == "def":
    with open(source) as stream:
        text = stream.read()
    pattern = re.compile(r"(\+ PLACED \( )(\d+)( \d+ \))")
    match = pattern.search(text)
    if match is None:
        sys.exit(f"layout_fault: no placed cell in {source}")
    moved = f"{match.group(1)}{int(match.group(2)) + 480}{match.group(3)}"
    text = text[:match.start()] + moved + text[match.end():]
    with open(target, "w") as stream:
        stream.write(text)
elif kind == "gds":
    with open(source, "rb") as stream:
        data = bytearray(stream.read())
    offset = 0
    in_boundary = False
    while offset < len(data):
        length, record = struct.unpack(">HH", data[offset:offset + 4])
        if record == 0x0800:
            in_boundary = True
        if in_boundary and record == 0x1003:
            x = struct.unpack(">i", data[offset + 4:offset + 8])[0]
            data[offset + 4:offset + 8] = struct.pack(">i", x + 1)
            break
        if length == 0:
            sys.exit(f"layout_fault: bad record in {source}")
        offset += length
    else:
        sys.exit(f"layout_fault: no BOUNDARY in {source}")
    with open(target, "wb") as stream:
        stream.write(data)
else:
    sys.exit(f"layout_fault: unknown kind {kind}")
print(f"layout_fault: wrote {target}")
