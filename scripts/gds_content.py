#!/usr/bin/env python3
"""Content digest of a GDSII stream, blind only to its time stamps."""

# We walk the records, zero the twelve date words of every BGNLIB and BGNSTR record and take the
# SHA-256 of the whole stream. Everything else counts, record order included, so a digest stays
# equal only while the writer streams the same layout the same way. We chose this over an XOR of
# shapes per layer because it also covers cell names, texts, properties and the hierarchy.

import hashlib
import struct
import sys

HEADER = 0x00
BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04
DATE_BYTES = 24


def content_digest(path):
    with open(path, "rb") as stream:
        data = bytearray(stream.read())

    offset = 0
    record_type = None
    first = True
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"truncated record header at byte {offset}")
        length, record_type = struct.unpack_from(">HB", data, offset)
        if length < 4 or length % 2:
            raise ValueError(f"record of length {length} at byte {offset}")
        if offset + length > len(data):
            raise ValueError(f"record at byte {offset} runs past the end of the file")
        if first and record_type != HEADER:
            raise ValueError("the stream does not begin with a HEADER record")
        first = False

        if record_type in (BGNLIB, BGNSTR):
            if length != 4 + DATE_BYTES:
                raise ValueError(f"date record of length {length} at byte {offset}")
            data[offset + 4:offset + 4 + DATE_BYTES] = bytes(DATE_BYTES)

        offset += length
        if record_type == ENDLIB:
            break

    if record_type != ENDLIB:
        raise ValueError("no ENDLIB record")

    # The writer may pad the stream after ENDLIB, and the padding must be zero.
    if any(data[offset:]):
        raise ValueError(f"non-zero bytes after ENDLIB at byte {offset}")
    return hashlib.sha256(data[:offset]).hexdigest()


def main():
    if len(sys.argv) < 2:
        print("usage: gds_content.py FILE.gds ...", file=sys.stderr)
        return 2
    status = 0
    for path in sys.argv[1:]:
        try:
            print(f"{content_digest(path)}  {path}")
        except (OSError, ValueError) as error:
            print(f"gds_content: {path}: {error}", file=sys.stderr)
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
