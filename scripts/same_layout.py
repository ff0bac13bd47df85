import argparse
import hashlib
import os
import re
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


def undated_digest(path):
    hasher = hashlib.sha256()
    for kind, body in gds_records(path):
        hasher.update(struct.pack(">HH", len(body) + 4, kind))
        hasher.update(body)
    return hasher.hexdigest()


# DIGEST LISTS
# One line a file: its SHA-256 and the path below the build folder. A GDS
# is digested with the dates of its records left out.
def file_digest(root, name):
    path = os.path.join(root, name)
    return undated_digest(path) if name.endswith(".gds") else digest(path)


def write_digests(path, root, names, source):
    lines = [
        f"# Release layouts by SHA-256, written by {source}",
        "# A GDS is digested with the dates of its records left out (scripts/same_layout.py)",
    ]
    lines += [f"{file_digest(root, name)}  {name}" for name in names]
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"same_layout: wrote {len(names)} digests of {root} to {path}")


def check_digests(path, root):
    failures = []
    entries = []
    with open(path) as stream:
        for line in stream:
            if line.strip() and not line.startswith("#"):
                fields = line.split()
                if len(fields) != 2 or not re.fullmatch(r"[0-9a-f]{64}", fields[0]):
                    failures.append(f"{path}: cannot read '{line.strip()}'")
                    continue
                entries.append(fields)
    if not entries:
        failures.append(f"{path}: no digests")
    for expected, name in entries:
        try:
            found = file_digest(root, name)
        except (OSError, ValueError) as error:
            failures.append(str(error))
            continue
        if found == expected:
            kind = "but for the dates of its records" if name.endswith(".gds") else "byte for byte"
            print(f"same_layout: {name} of {root} equals the release {kind}")
        else:
            failures.append(f"{name} of {root} differs from the release")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_files", nargs=2, metavar=("BUILT", "RELEASED"))
    parser.add_argument("--gds", nargs=2, metavar=("BUILT", "RELEASED"))
    parser.add_argument("--check-digests", metavar="LIST")
    parser.add_argument("--write-digests", metavar="LIST")
    parser.add_argument("--source", default="scripts/same_layout.py", help="the command named in a written list")
    parser.add_argument("--root", metavar="BUILD")
    parser.add_argument("names", nargs="*", metavar="FILE")
    arguments = parser.parse_args()

    if arguments.write_digests:
        if not arguments.root or not arguments.names:
            parser.error("--write-digests needs --root and the files")
        write_digests(arguments.write_digests, arguments.root, arguments.names, arguments.source)
        return 0
    if arguments.check_digests:
        if not arguments.root:
            parser.error("--check-digests needs --root")
        failures = check_digests(arguments.check_digests, arguments.root)
        for failure in failures:
            print(f"same_layout: FAIL {failure}")
        return 1 if failures else 0
    if not arguments.def_files or not arguments.gds:
        parser.error("--def and --gds are both needed")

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
