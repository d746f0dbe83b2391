#!/usr/bin/env python3
import hashlib
import struct
import sys

# BGNLIB and BGNSTR records carry the dates of the stream, which differ
# between two streams of the same layout
DATED = (b"\x01\x02", b"\x05\x02")


def digest(path):
    data = open(path, "rb").read()
    result = hashlib.sha256()
    index = 0
    while index + 4 <= len(data):
        (length,) = struct.unpack(">H", data[index:index + 2])
        if length < 4:
            break
        kind = data[index + 2:index + 4]
        body = data[index + 4:index + length]
        if kind in DATED:
            body = bytes(len(body))
        result.update(data[index:index + 4])
        result.update(body)
        index += length
    if index != len(data) and data[index:].strip(b"\0"):
        sys.exit(f"gds_digest: {path} ends in a record it cannot read")
    return result.hexdigest()


for path in sys.argv[1:]:
    print(digest(path)[:16], path)
