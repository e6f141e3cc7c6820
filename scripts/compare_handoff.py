#!/usr/bin/env python3
# Compare two hand-off folders

import argparse
import hashlib
import itertools
import os
import re
import sys

# Time stamp lines of the text views, by file type
TEXT_STAMPS = {
    ".lib": re.compile(rb"^\s*date\s*:"),
    ".spef": re.compile(rb"^\*DATE\b"),
}
TEXT_TYPES = {".lib", ".spef", ".lef", ".def", ".v", ".sdc"}

# GDS records whose payload is only the modification and access times (BGNLIB, BGNSTR)
GDS_DATES = {0x01, 0x05}
GDS_ENDLIB = 0x04
GDS_STRNAME = 0x06

LINES_SHOWN = 20


def files_under(root):
    found = []
    for folder, _, names in os.walk(root):
        for name in names:
            found.append(os.path.relpath(os.path.join(folder, name), root))
    return sorted(found)


def compare_text(first, second, stamp):
    # Compare line by line, letting lines that are time stamps on both sides differ
    first_lines = first.split(b"\n")
    second_lines = second.split(b"\n")
    problems = []
    differing = 0
    for number, (one, other) in enumerate(zip(first_lines, second_lines), 1):
        if one == other or (stamp and stamp.match(one) and stamp.match(other)):
            continue
        differing += 1
        if differing <= LINES_SHOWN:
            problems.append(f"line {number}: {one[:160].decode(errors='replace')!r}"
                            f" against {other[:160].decode(errors='replace')!r}")
    if differing > LINES_SHOWN:
        problems.append(f"{differing - LINES_SHOWN} more differing lines")
    if len(first_lines) != len(second_lines):
        problems.append(f"{len(first_lines)} lines against {len(second_lines)}")
    return problems


def gds_records(data):
    # Yield offset, record type, payload and the current structure name, up to ENDLIB
    position = 0
    structure = ""
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"record header cut short at byte {position}")
        length = (data[position] << 8) | data[position + 1]
        kind = data[position + 2]
        if length < 4 or position + length > len(data):
            raise ValueError(f"record of length {length} at byte {position} cannot be read")
        payload = data[position + 4:position + length]
        if kind == GDS_STRNAME:
            structure = payload.rstrip(b"\0").decode(errors="replace")
        yield position, kind, payload, structure
        position += length
        if kind == GDS_ENDLIB:
            yield position, None, data[position:], structure
            return
    raise ValueError("no ENDLIB record")


def compare_gds(first, second):
    # Compare record by record, letting the payloads of BGNLIB and BGNSTR differ
    problems = []
    differing = 0
    missing = (None, "missing", b"", "")
    for one, other in itertools.zip_longest(gds_records(first), gds_records(second), fillvalue=missing):
        offset, kind, payload, structure = one if one is not missing else other
        if one[1] == other[1] and (one[2] == other[2] or (kind in GDS_DATES and len(one[2]) == len(other[2]))):
            continue
        differing += 1
        if differing <= LINES_SHOWN:
            name = "padding after ENDLIB" if kind is None else f"record type 0x{kind:02x}"
            if one is missing or other is missing:
                name = "record missing on one side"
            where = f" in structure {structure}" if structure else ""
            problems.append(f"{name} at byte {offset}{where}")
    if differing > LINES_SHOWN:
        problems.append(f"{differing - LINES_SHOWN} more differing records")
    return problems


def compare_file(path, first, second):
    # Return the differences, and whether the bytes differed at all
    if first == second:
        return [], False
    extension = os.path.splitext(path)[1]
    if extension == ".gds":
        return compare_gds(first, second), True
    if extension in TEXT_TYPES:
        return compare_text(first, second, TEXT_STAMPS.get(extension)), True
    return ["contents differ"], True


def check_sums(root, sums, files):
    # Hold a SHA256SUMS list to the files in and below its own folder
    folder = os.path.dirname(sums)
    prefix = folder + os.sep if folder else ""
    present = {name[len(prefix):] for name in files
               if name.startswith(prefix) and os.path.basename(name) != "SHA256SUMS"}
    problems = []
    listed = {}
    with open(os.path.join(root, sums)) as handle:
        for number, line in enumerate(handle, 1):
            match = re.match(r"^([0-9a-f]{64})  \./(.+)$", line.rstrip("\n"))
            if not match:
                problems.append(f"line {number} cannot be read")
                continue
            listed[match.group(2)] = match.group(1)
    for name in sorted(present - set(listed)):
        problems.append(f"{name} is not listed")
    for name in sorted(set(listed) - present):
        problems.append(f"{name} is listed but missing")
    for name in sorted(present & set(listed)):
        with open(os.path.join(root, prefix + name), "rb") as handle:
            if hashlib.sha256(handle.read()).hexdigest() != listed[name]:
                problems.append(f"{name} does not match its checksum")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Compare two hand-off folders, file by file, except time stamps.")
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()

    for root in (args.first, args.second):
        if not os.path.isdir(root):
            sys.exit(f"compare_handoff: {root} is not a folder")
    first_files = files_under(args.first)
    second_files = files_under(args.second)
    if not first_files:
        sys.exit(f"compare_handoff: {args.first} holds no files")

    failed = 0
    for root, files, other in ((args.first, first_files, second_files), (args.second, second_files, first_files)):
        for name in sorted(set(files) - set(other)):
            print(f"MISSING    {name}: only in {root}")
            failed += 1

    # Check each checksum list against its own folder
    for root, files in ((args.first, first_files), (args.second, second_files)):
        for name in files:
            if os.path.basename(name) == "SHA256SUMS":
                problems = check_sums(root, name, files)
                for problem in problems:
                    print(f"DIFFERENT  {os.path.join(root, name)}: {problem}")
                failed += len(problems)
        if not any(os.path.basename(name) == "SHA256SUMS" for name in files):
            print(f"MISSING    SHA256SUMS: none in {root}")
            failed += 1

    # Compare the files that both folders hold
    compared = 0
    stamped = 0
    for name in sorted(set(first_files) & set(second_files)):
        if os.path.basename(name) == "SHA256SUMS":
            continue
        with open(os.path.join(args.first, name), "rb") as handle:
            first = handle.read()
        with open(os.path.join(args.second, name), "rb") as handle:
            second = handle.read()
        compared += 1
        try:
            problems, changed = compare_file(name, first, second)
        except ValueError as error:
            problems, changed = [f"cannot be read as GDS: {error}"], True
        if problems:
            failed += 1
            print(f"DIFFERENT  {name}")
            for problem in problems:
                print(f"           {problem}")
        elif changed:
            stamped += 1
            print(f"same       {name} (time stamps differ)")
        else:
            print(f"same       {name}")
        sys.stdout.flush()

    print(f"{compared} files compared, {stamped} differing only in time stamps, {failed} problems")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
