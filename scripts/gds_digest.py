"""SHA-256 of a GDSII stream with the dates of its BGNLIB and BGNSTR records set to zero.

The GDS writer stamps the build time into those records, so two builds of one layout
differ there and nowhere else.
"""
import hashlib
import struct
import sys

HEADER = 0x00
BGNLIB = 0x01
ENDLIB = 0x04
BGNSTR = 0x05
LAST_RECORD_TYPE = 0x3B
LAST_DATA_TYPE = 0x06
DATES = bytes(24)


def fail(message):
    sys.exit(f"gds_digest: {message}")


def digest(path):
    try:
        with open(path, "rb") as stream:
            data = stream.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    sha = hashlib.sha256()
    hashed = 0
    offset = 0
    while True:
        if offset + 4 > len(data):
            fail(f"{path}: truncated at byte {offset}, before ENDLIB")
        length, record_type, data_type = struct.unpack_from(">HBB", data, offset)
        if length < 4 or length % 2 or record_type > LAST_RECORD_TYPE or data_type > LAST_DATA_TYPE:
            fail(f"{path}: malformed record at byte {offset} (length {length}, type {record_type:#04x}, data type {data_type})")
        if offset == 0 and record_type != HEADER:
            fail(f"{path}: not a GDSII stream, the first record is not HEADER")
        if offset + length > len(data):
            fail(f"{path}: truncated in the record at byte {offset}")
        if record_type in (BGNLIB, BGNSTR):
            if length != 4 + len(DATES):
                fail(f"{path}: date record of length {length} at byte {offset}")
            sha.update(data[hashed:offset + 4])
            sha.update(DATES)
            hashed = offset + length
        offset += length
        if record_type == ENDLIB:
            break
    sha.update(data[hashed:offset])
    return sha.hexdigest()


if len(sys.argv) != 2:
    sys.exit("usage: gds_digest.py GDS")
print(f"{digest(sys.argv[1])}  {sys.argv[1]}")
