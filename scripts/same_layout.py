import argparse
import hashlib
import struct
import sys

# The GDS writer stamps each library and structure with the time of writing,
# so these records' dates are left out and every other byte must match
DATED_RECORDS = {0x0102: "BGNLIB", 0x0502: "BGNSTR"}


def gds_records(path):
    with open(path, "rb") as stream:
        data = stream.read()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: record header cut short at byte {offset}")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        body = data[offset + 4:offset + length]
        if kind in DATED_RECORDS:
            body = b"\0" * len(body)
        yield kind, body
        offset += length
        if kind == 0x0400:
            return
    raise ValueError(f"{path}: no ENDLIB record")


def compare_gds(built, released):
    count = 0
    for index, (left, right) in enumerate(zip(gds_records(built), gds_records(released))):
        count = index + 1
        if left != right:
            return f"GDS differs at record {index} (kinds 0x{left[0]:04x} and 0x{right[0]:04x})"
    built_count = sum(1 for _ in gds_records(built))
    released_count = sum(1 for _ in gds_records(released))
    if built_count != released_count:
        return f"GDS has {built_count} records against {released_count}"
    return None if count else "GDS has no records"


def digest(path):
    with open(path, "rb") as stream:
        return hashlib.sha256(stream.read()).hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_files", nargs=2, required=True, metavar=("BUILT", "RELEASED"))
    parser.add_argument("--gds", nargs=2, required=True, metavar=("BUILT", "RELEASED"))
    arguments = parser.parse_args()

    failures = []
    try:
        built, released = arguments.def_files
        if digest(built) == digest(released):
            print(f"same_layout: DEF {built} equals {released} byte for byte")
        else:
            failures.append(f"DEF {built} differs from {released}")
        built, released = arguments.gds
        difference = compare_gds(built, released)
        if difference is None:
            print(f"same_layout: GDS {built} equals {released} but for the dates of its records")
        else:
            failures.append(difference)
    except (OSError, ValueError) as error:
        failures.append(str(error))

    for failure in failures:
        print(f"same_layout: FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
