import hashlib
import struct
import sys

# sha256 of a GDS with the dates of its library and structure headers zeroed, since every write stamps them
DATED = (0x0102, 0x0502)
END_LIBRARY = 0x0400

for path in sys.argv[1:]:
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        data = stream.read()
    position = 0
    kind = None
    while kind != END_LIBRARY:
        length, kind = struct.unpack(">HH", data[position:position + 4].ljust(4, b"\0"))
        if length < 4 or position + length > len(data):
            sys.exit("%s: broken record at byte %d" % (path, position))
        record = data[position:position + length]
        if kind in DATED:
            record = record[:4] + bytes(length - 4)
        digest.update(record)
        position += length
    print("%s  %s" % (digest.hexdigest(), path))
