#!/usr/bin/env python3
"""Plain constraints from the commands that the source ran"""

import argparse
import sys

EXCEPTIONS = {
    "set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path", "set_case_analysis",
    "set_logic_zero", "set_logic_one", "set_logic_dc", "set_disable_timing", "set_clock_groups",
    "create_generated_clock", "set_clock_sense", "set_sense",
}
WIDTH = 100


def fail(message):
    print(f"plain sdc: FAIL  {message}")
    sys.exit(1)


class Block:
    """A run of comment lines in the source."""

    def __init__(self, start, end, lines, paragraph):
        self.start = start
        self.end = end
        self.lines = lines
        self.paragraph = paragraph
        self.heading = "#" in lines


class Source:
    """Comment blocks and paragraphs of the source constraints, by line number from 1."""

    def __init__(self, path):
        try:
            with open(path) as stream:
                self.lines = stream.read().splitlines()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        self.paragraph = [0]
        number = 0
        for line in self.lines:
            if not line.strip():
                number += 1
            self.paragraph.append(number)
        self.blocks = []
        index = 0
        while index < len(self.lines):
            if not self.lines[index].strip().startswith("#"):
                index += 1
                continue
            end = index
            while end + 1 < len(self.lines) and self.lines[end + 1].strip().startswith("#"):
                end += 1
            lines = [line.strip() for line in self.lines[index:end + 1]]
            self.blocks.append(Block(index + 1, end + 1, lines, self.paragraph[index + 1]))
            index = end + 1

    def text(self, line):
        return self.lines[line - 1].strip()

    def attached(self, line):
        """Blocks above the line in its own paragraph."""
        return [block for block in self.blocks
                if block.end < line and block.paragraph == self.paragraph[line]]

    def heading(self, line):
        """The last heading above the line."""
        headings = [block for block in self.blocks if block.heading and block.end < line]
        return headings[-1] if headings else None


def read_calls(path):
    calls = []
    try:
        with open(path) as stream:
            for number, row in enumerate(stream, 1):
                line, _, text = row.rstrip("\n").partition("\t")
                if not line.isdigit() or not text:
                    fail(f"{path}:{number}: not a line number and a command")
                calls.append((int(line), text))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not calls:
        fail(f"{path} holds no command")
    return calls


def split_words(text):
    """Top-level words of a Tcl command, with brackets and braces kept whole."""
    words = []
    word = ""
    depth = 0
    for character in text:
        if character in "[{":
            depth += 1
        elif character in "]}":
            depth -= 1
        if character == " " and depth == 0:
            if word:
                words.append(word)
            word = ""
        else:
            word += character
    if word:
        words.append(word)
    return words


def wrap(text):
    """A command wider than the page over several lines, each object on a line of its own."""
    if len(text) <= WIDTH:
        return [text]
    words = split_words(text)
    units = []
    index = 0
    while index < len(words):
        if words[index].startswith("-") and index + 1 < len(words) and not words[index + 1].startswith("-"):
            units.append(f"{words[index]} {words[index + 1]}")
            index += 2
        else:
            units.append(words[index])
            index += 1
    lines = [units[0]]
    for unit in units[1:]:
        if "[" in unit:
            lines.append("    " + unit)
        else:
            lines[-1] += " " + unit
    return [line + " \\" for line in lines[:-1]] + [lines[-1]]


def plain_text(source, calls, title):
    out = [title]
    emitted = set()
    last_paragraph = None
    last_helper = None
    for line, text in calls:
        command = text.split()[0]
        paragraph = source.paragraph[line]
        blocks = source.attached(line)
        if command in EXCEPTIONS and not blocks:
            fail(f"line {line}: {command} has no comment above it in its paragraph")
        heading = source.heading(line)
        if heading and heading.start > 1:
            blocks = [heading] + blocks
        blocks = sorted({block.start: block for block in blocks if block.start not in emitted}.values(),
                        key=lambda block: block.start)
        blocks = [block for block in blocks if block.start > 1]
        helper = command not in source.text(line)
        for block in blocks:
            if block.paragraph != last_paragraph:
                out.append("")
            out.extend(block.lines)
            emitted.add(block.start)
            last_paragraph = block.paragraph
        if helper and last_helper != line:
            out.append("")
            out.append(f"# Set by the helper that line {line} of the source calls: {source.text(line)}")
            last_paragraph = paragraph
        if paragraph != last_paragraph:
            out.append("")
        out.extend(wrap(text))
        last_paragraph = paragraph
        last_helper = line if helper else None
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--calls", required=True, help="commands of the source, as the session wrote them")
    parser.add_argument("--source", required=True, help="source constraints")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    source = Source(args.source)
    calls = read_calls(args.calls)
    title = (f"# Generated from {args.source}, mode {args.mode}, by scripts/plain_sdc.tcl and "
             f"scripts/plain_sdc.py. Do not edit.")
    text = plain_text(source, calls, title)
    with open(args.output, "w") as stream:
        stream.write(text)
    exceptions = sum(1 for _, text in calls if text.split()[0] in EXCEPTIONS)
    print(f"plain sdc: wrote {args.output}, {len(calls)} commands, {exceptions} exceptions with their comments")


if __name__ == "__main__":
    main()
