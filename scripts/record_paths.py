#!/usr/bin/env python3
# Paths in generated records

import argparse
import os
import shlex
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD_LABEL = "<build>"

# Folders of the installed kit and flow, named by their variables
ENVIRONMENT_ROOTS = ("FLOW_HOME", "PDK_ROOT")


class PathError(Exception):
    pass


def inside(path, folder):
    """The part of path below folder, or None."""
    folder = os.path.normpath(folder)
    if path == folder:
        return ""
    if path.startswith(folder.rstrip("/") + "/"):
        return path[len(folder.rstrip("/")) + 1:]
    return None


def joined(head, tail):
    return f"{head}/{tail}" if tail else head


class Recorder:
    """Writes paths relative to the repository, its build link or a named build folder."""

    def __init__(self, build_root=None, build_note=None, repository=REPOSITORY):
        if build_root and not build_note:
            raise PathError(f"--build-root {build_root} needs --build-note, which names the checkout it was built from")
        self.repository = repository
        self.build_root = build_root
        self.build_note = build_note
        self.used_build = False

    def path(self, path):
        if path in (os.devnull, "-"):
            return path
        lexical = os.path.abspath(os.path.expanduser(path))
        real = os.path.realpath(lexical)

        # Keep a path that is reached through build/ as build/..., not as the folder the link names
        for repository in (os.path.abspath(self.repository), os.path.realpath(self.repository)):
            tail = inside(lexical, repository)
            if tail is not None:
                return tail or "."
        build = os.path.join(self.repository, "build")
        if os.path.isdir(build):
            tail = inside(real, os.path.realpath(build))
            if tail is not None:
                return joined("build", tail)
        tail = inside(real, os.path.realpath(self.repository))
        if tail is not None:
            return tail or "."

        # Name a path in another build folder as <build>/..., with the note of its checkout
        if self.build_root:
            for root in (os.path.abspath(self.build_root), os.path.realpath(self.build_root)):
                tail = inside(lexical, root)
                if tail is None:
                    tail = inside(real, root)
                if tail is not None:
                    self.used_build = True
                    return joined(BUILD_LABEL, tail)

        for variable in ENVIRONMENT_ROOTS:
            value = os.environ.get(variable)
            if not value:
                continue
            for root in (os.path.abspath(value), os.path.realpath(value)):
                tail = inside(lexical, root)
                if tail is None:
                    tail = inside(real, root)
                if tail is not None:
                    return joined(f"${variable}", tail)

        raise PathError(f"{path} lies outside the repository {self.repository} and its build folder, so a "
                        "record cannot name it. Give the build folder that holds it (--build-root, or "
                        "RECORD_BUILD_ROOT to make) and the checkout it was built from (--build-note, or "
                        "RECORD_BUILD_NOTE).")

    def note(self):
        """The checkout of the build folder, once a path in it was written."""
        return self.build_note if self.used_build else None

    def command(self, script, words, path_options, split_options=()):
        """A command line with the values of path options recorded.

        split_options hold NAME:PATH:PATH values, of which every field after the first is a path.
        """
        recorded = [script]
        expect = None
        for word in words:
            if expect:
                recorded.append(self.value(word, expect in split_options))
                expect = None
                continue
            option, equals, value = word.partition("=")
            if option in path_options or option in split_options:
                if equals:
                    recorded.append(f"{option}={self.value(value, option in split_options)}")
                else:
                    recorded.append(word)
                    expect = option
                continue
            recorded.append(word)
        return " ".join(shell_word(word) for word in recorded)

    def value(self, value, split):
        if not split:
            return self.path(value)
        fields = value.split(":")
        return ":".join(fields[:1] + [self.path(field) for field in fields[1:]])


def shell_word(word):
    """A word as a shell takes it, with a leading $VARIABLE/ left to expand."""
    for variable in ENVIRONMENT_ROOTS:
        head = f"${variable}/"
        if word.startswith(head):
            return head + shlex.quote(word[len(head):])
    return shlex.quote(word)


def add_options(parser):
    """Options of the build folder, which default to the environment that make passes on."""
    parser.add_argument("--build-root", default=os.environ.get("RECORD_BUILD_ROOT") or None,
                        help="build folder outside the repository whose paths are written as <build>/...")
    parser.add_argument("--build-note", default=os.environ.get("RECORD_BUILD_NOTE") or None,
                        help="the checkout that the build folder was built from, for the record")


def from_arguments(arguments):
    return Recorder(arguments.build_root, arguments.build_note)


def main():
    parser = argparse.ArgumentParser(description="Print a path as a generated record names it, and on a second "
                                     "line the build folder's note when the path lies in it.")
    parser.add_argument("path")
    add_options(parser)
    arguments = parser.parse_args()
    try:
        recorder = from_arguments(arguments)
        text = recorder.path(arguments.path)
    except PathError as error:
        print(f"record path: FAIL {error}", file=sys.stderr)
        return 1
    note = recorder.note()
    print(text)
    if note:
        print(f"{BUILD_LABEL} is {note}.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
