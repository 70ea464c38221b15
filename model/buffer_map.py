#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# buffer_map.py : instruction-buffer map of the case images
# ------------------------------------------------------------------------------
"""Usage: buffer_map.py [--fit SOURCE.s ...] [CASE ...]

Prints, for each case, which handler holds which words of each instruction
buffer and the words left free, from the handler sources as the generator
assembles them for that case. The image must equal the case's programs.hex.
The name ``all`` stands for the image of every handler, from which the
generator takes the entry table and which no case loads.

--fit assembles a further source on its own and lists the free runs of each
image that would hold its longest block.
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import asm  # noqa: E402
import gen_cases  # noqa: E402

DEFAULT_CASES = ("copy", "workload", "copy_unrolled", "all")


class MapError(Exception):
    pass


def handler_of(owner):
    return os.path.splitext(os.path.basename(owner.split(":")[0]))[0] if owner else None


def blocks(owners):
    """Runs of one buffer's words: (first word, words, handler or None)."""
    runs = []
    for word, owner in enumerate(owners):
        name = handler_of(owner)
        if runs and runs[-1][2] == name:
            runs[-1][1] += 1
        else:
            runs.append([word, 1, name])
    return [tuple(run) for run in runs]


def case_image(name):
    if name == "all":
        image, assembler = gen_cases.assemble_handlers()
    else:
        if name not in gen_cases.CASES:
            raise MapError(f"unknown case {name}")
        image, assembler = gen_cases.assemble_handlers(gen_cases.OPTIONAL_HANDLERS.get(name, ()))
    return list(image), list(assembler.owner)


def check_committed(name, image):
    path = os.path.join(gen_cases.CASES_FOLDER, name, "programs.hex")
    if not os.path.exists(path):
        raise MapError(f"{path} is missing")
    with open(path) as handle:
        words = [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]
    if words != image:
        differing = [index for index, (a, b) in enumerate(zip(words, image)) if a != b]
        where = f"word {differing[0] // asm.WORDS}:{differing[0] % asm.WORDS}" if differing \
            else f"{len(words)} words"
        raise MapError(f"{path} differs from the assembled image ({where})")
    return path


def source_blocks(path):
    """Blocks of one source assembled alone: (buffer, first word, words)."""
    _, assembler = asm.assemble_files([path])
    found = []
    for buffer in range(asm.BUFFERS):
        owners = assembler.owner[buffer * asm.WORDS:(buffer + 1) * asm.WORDS]
        found.extend((buffer, first, count) for first, count, name in blocks(owners) if name)
    return found


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def print_map(name, owners, source):
    print(f"Image of {'every handler' if name == 'all' else 'case ' + name}"
          f"{', equal to ' + os.path.relpath(source, gen_cases.ROOT) if source else ''}")
    print(f"  {'Buffer':6s}  {'Word':>4s}  {'Words':>5s}  Handler")
    free_runs = {}
    for buffer in range(asm.BUFFERS):
        runs = blocks(owners[buffer * asm.WORDS:(buffer + 1) * asm.WORDS])
        free_runs[buffer] = [(first, count) for first, count, handler in runs if handler is None]
        for first, count, handler in runs:
            print(f"  {buffer:6d}  {first:4d}  {count:5d}  {handler or '(free)'}")
    print(f"  {'Buffer':6s}  {'Used':>4s}  {'Free':>5s}  Longest free run")
    for buffer in range(asm.BUFFERS):
        free = sum(count for _, count in free_runs[buffer])
        longest = max(free_runs[buffer], key=lambda run: run[1], default=(0, 0))
        print(f"  {buffer:6d}  {asm.WORDS - free:4d}  {free:5d}  {longest[1]} words at {longest[0]}")
    return free_runs


def print_fit(path, free_runs_of):
    found = source_blocks(path)
    name = os.path.splitext(os.path.basename(path))[0]
    longest = max(count for _, _, count in found)
    placed = ", ".join(f"{buffer}:{first} ({count} words)" for buffer, first, count in found)
    print(f"Fit of {name}: {sum(count for _, _, count in found)} words, placed at {placed}")
    for image, free_runs in free_runs_of.items():
        room = [f"buffer {buffer} at {first} ({count})" for buffer in range(asm.BUFFERS)
                for first, count in free_runs[buffer] if count >= longest]
        label = "every handler" if image == "all" else f"case {image}"
        print(f"  {label}: {'; '.join(room) if room else 'no free run of ' + str(longest) + ' words'}")


def main(argv=None):
    parser = argparse.ArgumentParser(description="instruction-buffer map of the case images")
    parser.add_argument("cases", nargs="*", help=f"case names or all (default: {' '.join(DEFAULT_CASES)})")
    parser.add_argument("--fit", action="append", default=[], help="handler source to place")
    arguments = parser.parse_args(argv)
    try:
        free_runs_of = {}
        for name in arguments.cases or DEFAULT_CASES:
            image, owners = case_image(name)
            source = None if name == "all" else check_committed(name, image)
            free_runs_of[name] = print_map(name, owners, source)
            print()
        for path in arguments.fit:
            print_fit(path, free_runs_of)
    except (asm.AsmError, MapError, OSError) as error:
        print(f"buffer_map: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
