#!/usr/bin/env python3
"""Prints the SHA-256 of a DEF as it stands and of a GDS with the dates of its library and structure
headers set to zero, so that two builds of one layout give the same digests."""
import hashlib
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502


def fail(reason):
    print(f"FAIL layout digest: {reason}")
    sys.exit(1)


def def_digest(path):
    with open(path, "rb") as stream:
        return hashlib.sha256(stream.read()).hexdigest()


def gds_digest(path):
    with open(path, "rb") as stream:
        data = stream.read()
    digest = hashlib.sha256()
    position = 0
    headers = 0
    while position < len(data):
        if position + 4 > len(data):
            fail(f"{path} ends inside a record header at byte {position}")
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            fail(f"{path} has a record of {length} bytes at byte {position}")
        record = data[position:position + length]
        # the writer stamps the time of the run into these two records, 12 two-byte fields each
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                fail(f"{path} has a header of {length} bytes at byte {position}")
            record = record[:4] + bytes(24)
            headers += 1
        digest.update(record)
        position += length
    if headers == 0:
        fail(f"{path} has no library or structure header")
    return digest.hexdigest()


if len(sys.argv) != 3:
    fail("usage: layout_digest.py DEF GDS")
try:
    print(f"{def_digest(sys.argv[1])}  def")
    print(f"{gds_digest(sys.argv[2])}  gds without its dates")
except OSError as error:
    fail(f"{error.filename}: {error.strerror}")
