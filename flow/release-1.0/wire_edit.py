#!/usr/bin/env python3
"""Replace given paths of a routed net in a DEF, word for word.

wire_edit.py IN_DEF EDITS OUT_DEF

EDITS holds, after any '#' comment lines:

    net NAME
    replace OLD_PATH => NEW_PATH [| NEW_PATH ...]

NAME is the net's name as the database writes it in a DEF. OLD_PATH is one
path of that net's regular wiring as it stands in IN_DEF, from its NEW (or
from ROUTED for the first path) to its last point or via, for example
'NEW M4 ( 75825 76044 ) ( 80973 * )'; spacing does not count. Each OLD_PATH
must stand exactly once in the net's statement, and is replaced by the new
paths, each on a line of its own. Every other line of IN_DEF is copied as it
is. A net or a path that is not found, or found twice, stops the script with
an error and writes nothing, since an edit written for one database does
not hold for another.
"""
import re
import sys


def fail(message):
    sys.exit(f"wire_edit: {message}")


def words(text):
    return text.split()


def read_edits(path):
    edits = {}
    net = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            keyword, _, rest = line.partition(" ")
            if keyword == "net":
                net = rest.strip()
                if not net or net in edits:
                    fail(f"{path}:{number}: net missing or named twice")
                edits[net] = []
            elif keyword == "replace":
                if net is None:
                    fail(f"{path}:{number}: replace before any net")
                old, arrow, new = rest.partition("=>")
                news = [words(part) for part in new.split("|")]
                if not arrow or not words(old) or not all(news):
                    fail(f"{path}:{number}: expected 'replace OLD => NEW [| NEW ...]'")
                for path_words in [words(old)] + news:
                    if path_words[0] != "NEW":
                        fail(f"{path}:{number}: a path starts with NEW")
                edits[net].append((words(old), news))
            else:
                fail(f"{path}:{number}: unknown keyword '{keyword}'")
    if not edits:
        fail(f"{path}: no edits")
    for net, replaces in edits.items():
        if not replaces:
            fail(f"{path}: no replace for net {net}")
    return edits


def net_statements(lines):
    """Start and end line of each net's statement in the NETS section."""
    statements = {}
    inside = False
    start = None
    name = None
    for index, line in enumerate(lines):
        stripped = line.strip()
        if stripped.startswith("NETS "):
            inside = True
            continue
        if stripped.startswith("END NETS"):
            inside = False
            continue
        if not inside:
            continue
        if start is None and stripped.startswith("- "):
            start = index
            name = stripped.split()[1]
        if start is not None and stripped.endswith(";"):
            statements.setdefault(name, []).append((start, index))
            start = None
    return statements


def path_words(line):
    """The words of the path on a line, with ROUTED read as NEW."""
    found = words(line)
    if found[:2] == ["+", "ROUTED"]:
        return ["NEW"] + found[2:], "+ ROUTED"
    if found[:1] == ["NEW"]:
        return found, "NEW"
    return None, None


def main():
    if len(sys.argv) != 4:
        fail("usage: wire_edit.py IN_DEF EDITS OUT_DEF")
    in_def, edits_path, out_def = sys.argv[1:]
    edits = read_edits(edits_path)
    with open(in_def) as handle:
        lines = handle.readlines()
    statements = net_statements(lines)
    replaced = {}
    count = 0
    for net, replaces in edits.items():
        spans = statements.get(net, [])
        if len(spans) != 1:
            fail(f"net {net} found {len(spans)} times in {in_def}")
        start, end = spans[0]
        for old, news in replaces:
            hits = []
            for index in range(start, end + 1):
                found, lead = path_words(lines[index].rstrip(";\n"))
                if found is not None and found == old:
                    hits.append((index, lead))
            if len(hits) != 1:
                fail(f"net {net}: path '{' '.join(old)}' found {len(hits)} times")
            index, lead = hits[0]
            if index in replaced:
                fail(f"net {net}: line {index + 1} edited twice")
            indent = re.match(r"\s*", lines[index]).group(0)
            tail = " ;" if lines[index].rstrip().endswith(";") else ""
            new_lines = []
            for number, new in enumerate(news):
                text = " ".join(new)
                if number == 0 and lead == "+ ROUTED":
                    text = "+ ROUTED " + text[len("NEW "):]
                new_lines.append(indent + text)
            new_lines[-1] += tail
            replaced[index] = "".join(line + "\n" for line in new_lines)
            count += 1
    with open(out_def, "w") as handle:
        for index, line in enumerate(lines):
            handle.write(replaced.get(index, line))
    print(f"wire_edit: {count} paths replaced on {len(edits)} nets")


if __name__ == "__main__":
    main()
