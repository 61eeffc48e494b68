#!/usr/bin/env python3
import argparse
import hashlib
import os
import pathlib
import re


def config_sections(path, names):
    # Sections of config.mk open with a capitalised comment line.
    text = pathlib.Path(path).read_text()
    sections = re.split(r"^# ([A-Z][A-Z ]+)$", text, flags=re.M)
    picked = [f"{title}\n{body}" for title, body in zip(sections[1::2], sections[2::2]) if title in names]
    missing = set(names) - set(sections[1::2])
    if missing:
        raise SystemExit(f"stamp: {path} has no section {', '.join(sorted(missing))}")
    return "".join(picked)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("inputs", nargs="*", help="files whose content the stage reads")
    parser.add_argument("--config", help="flow configuration file")
    parser.add_argument("--sections", default="", help="config sections the stage reads")
    parser.add_argument("--values", default="", help="make-line values the stage reads")
    args = parser.parse_args()

    # Names count relative to the checkout, so that a build folder taken to another
    # checkout of the same commit keeps its stamps.
    digest = hashlib.sha256()
    for name in args.inputs:
        digest.update(os.path.relpath(os.path.abspath(name)).encode())
        digest.update(pathlib.Path(name).read_bytes())
    if args.config:
        digest.update(config_sections(args.config, args.sections.split()).encode())
    digest.update(args.values.encode())

    # Leave an unchanged stamp alone, so that make sees the old date.
    stamp = pathlib.Path(args.stamp)
    new = digest.hexdigest() + "\n"
    if stamp.exists() and stamp.read_text() == new:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(new)
    print(f"stamp: {stamp.name} changed")


if __name__ == "__main__":
    main()
