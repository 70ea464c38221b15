#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# release_guard.py : rebuilt databases against the release list
# -----------------------------------------------------------------------------
"""Compare rebuilt final databases with the digests of a release, or print a release's digest table.

    release_guard.py check   --list releases.toml --root build --prefix a0 FILE...
    release_guard.py digests --root build --prefix a0 FILE...
"""

import argparse
import hashlib
import os
import sys
import tomllib


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def key_of(path, root, prefix):
    return f"{prefix}/{os.path.relpath(path, root)}"


def load_release(list_path, name):
    with open(list_path, "rb") as stream:
        releases = tomllib.load(stream).get("release", [])
    if not releases:
        sys.exit(f"release guard: {list_path} lists no release")
    if not name:
        return releases[-1]
    for release in releases:
        if release.get("name") == name:
            return release
    sys.exit(f"release guard: {list_path} has no release {name}")


def check(args):
    release = load_release(args.list, args.release)
    listed = release.get("files", {})
    misses = 0

    for path in args.files:
        key = key_of(path, args.root, args.prefix)
        if key not in listed:
            print(f"release guard: {key} is not in release {release['name']} of {args.list}")
            misses += 1
            continue
        if not os.path.isfile(path):
            print(f"release guard: {path} is missing")
            misses += 1
            continue
        actual = sha256(path)
        if actual != listed[key]:
            print(f"release guard: {path} differs from release {release['name']}")
            print(f"    built  {actual}")
            print(f"    listed {listed[key]}")
            misses += 1

    if misses:
        print(f"release guard: {misses} of {len(args.files)} databases differ from release {release['name']} "
              f"(commit {release['commit']}). An input of the layout has changed since that release. Restore it, or "
              f"build a new design with RELEASE_GUARD=off and list it as a release of its own.")
        return 1
    print(f"release guard: {len(args.files)} databases equal release {release['name']}")
    return 0


def digests(args):
    for path in args.files:
        print(f'"{key_of(path, args.root, args.prefix)}" = "{sha256(path)}"')
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("command", choices=["check", "digests"])
    parser.add_argument("--list", default="releases.toml")
    parser.add_argument("--release", default="", help="release name; the newest by default")
    parser.add_argument("--root", required=True, help="build folder that the listed names count from")
    parser.add_argument("--prefix", required=True, help="revision folder name in the list (a0 or b1)")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()
    return check(args) if args.command == "check" else digests(args)


if __name__ == "__main__":
    sys.exit(main())
