#!/usr/bin/env python3
"""The integration notes' list of hand-off files against the hand-off folders of a build.

The Views section of the notes names each folder in the table of targets and each file of a
folder in the table of views, one column a level. A name that begins with an underscore, such as
``_fast.lib``, follows the level's name. A row whose view is marked as of the ECO revision only
applies to the ECO folders alone. Every file under each folder must be listed, and
every listed file must be there. The ECO rounds that the notes list for a level must be those that
the level's ECO records give, round1 up to the last round.
"""

import argparse
import pathlib
import re
import sys

ROUND = re.compile(r"^eco/round(\d+)\.txt$")


class NotesError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description="Compare the notes' list of hand-off files with the hand-off folders.")
    parser.add_argument("--notes", required=True, help="integration notes, reStructuredText")
    parser.add_argument("--handoff", required=True, help="the build's hand-off folder")
    parser.add_argument("--records", required=True, help="folder of the ECO records, one folder a level")
    parser.add_argument("--level", action="append", required=True, metavar="COLUMN=LEVEL",
                        help="column of the table of views and the level it lists")
    parser.add_argument("--ignore", action="append", default=[], help="folder under the hand-off folder to pass over")
    return parser.parse_args()


def section(lines, title):
    """The lines of a section, from below its underline to the next heading."""
    for number in range(len(lines) - 1):
        if lines[number].strip() == title and re.fullmatch(r"-{3,}", lines[number + 1].strip()):
            body = []
            for index in range(number + 2, len(lines)):
                following = lines[index + 1].strip() if index + 1 < len(lines) else ""
                if lines[index].strip() and re.fullmatch(r"([-=~^])\1{2,}", following):
                    break
                body.append(lines[index])
            return body
    raise NotesError("no section '%s'" % title)


def tables(lines):
    """Every list-table as a list of rows, each row a list of cells in one line each."""
    found = []
    for index, line in enumerate(lines):
        if not line.startswith(".. list-table::"):
            continue
        rows = []
        for line in lines[index + 1:]:
            if line.strip() and not line.startswith(" "):
                break
            text = line.strip()
            if text.startswith("* - "):
                rows.append([text[4:]])
            elif text.startswith("- ") and rows:
                rows[-1].append(text[2:])
            elif text and not text.startswith(":") and rows:
                rows[-1][-1] += " " + text
        found.append(rows)
    return found


def literals(text):
    return re.findall(r"``([^`]+)``", text)


def read_notes(path, columns):
    lines = pathlib.Path(path).read_text().splitlines()
    views = section(lines, "Views")
    folders = None
    listed = None
    for rows in tables(views):
        header = rows[0] if rows else []
        if "Folder" in header:
            column = header.index("Folder")
            folders = [literals(row[column]) for row in rows[1:]]
        if header[:1] == ["View"]:
            listed = (header, rows[1:])
    if folders is None:
        raise NotesError("the Views section has no table with a Folder column")
    if listed is None:
        raise NotesError("the Views section has no table of views")

    named = []
    for cell in folders:
        if len(cell) != 1 or not re.fullmatch(r"build/handoff/[^/]+/[^/]+", cell[0]):
            raise NotesError("a folder of the table of targets is not given as build/handoff/<revision>/<level>: %s"
                             % cell)
        named.append(tuple(cell[0].split("/")[2:]))

    header, rows = listed
    files = {}
    for column, level in columns.items():
        if column not in header:
            raise NotesError("the table of views has no column %s" % column)
        position = header.index(column)
        for row in rows:
            if len(row) != len(header):
                raise NotesError("a row of the table of views has %d cells, not %d: %s" % (len(row), len(header), row[0]))
            revisions = ("eco",) if "ECO revision only" in row[0] else None
            names = literals(row[position])
            if not names:
                raise NotesError("the row %s lists no file for %s" % (row[0], column))
            for name in names:
                files.setdefault(level, []).append((level + name if name.startswith("_") else name, revisions))
    return named, files


def recorded_rounds(records, level):
    summary = pathlib.Path(records) / level / "summary.txt"
    if not summary.is_file():
        raise NotesError("%s is missing" % summary)
    found = re.search(r"^%s: ECO rounds (\d+)," % re.escape(level), summary.read_text(), re.M)
    if not found:
        raise NotesError("%s gives no count of ECO rounds" % summary)
    return int(found.group(1))


def main():
    arguments = parse_arguments()
    columns = dict(item.split("=", 1) for item in arguments.level)
    handoff = pathlib.Path(arguments.handoff)
    faults = []
    try:
        folders, files = read_notes(arguments.notes, columns)
        rounds = {level: recorded_rounds(arguments.records, level) for level in columns.values()}
    except (NotesError, OSError) as error:
        print("fault: %s" % error)
        print("handoff-list: FAIL")
        return 1

    for level, count in sorted(rounds.items()):
        listed = sorted(int(ROUND.match(name).group(1)) for name, _ in files.get(level, []) if ROUND.match(name))
        if listed != list(range(1, count + 1)):
            faults.append("%s: the notes list ECO rounds %s, and its ECO records give %d round%s"
                          % (level, ", ".join(map(str, listed)) or "none", count, "" if count == 1 else "s"))

    present = sorted(str(path.relative_to(handoff)) for path in handoff.glob("*/*") if path.is_dir()
                     and path.parent.name not in arguments.ignore) if handoff.is_dir() else []
    for folder in sorted(set(present) - {"/".join(item) for item in folders}):
        faults.append("build/handoff/%s is not in the notes' table of targets" % folder)

    for revision, level in folders:
        if level not in files:
            faults.append("build/handoff/%s/%s: no column of the table of views lists level %s"
                          % (revision, level, level))
            continue
        expected = {name for name, revisions in files[level] if revisions is None or revision in revisions}
        folder = handoff / revision / level
        if not folder.is_dir():
            faults.append("build/handoff/%s/%s is missing" % (revision, level))
            continue
        found = {str(path.relative_to(folder)) for path in folder.rglob("*") if path.is_file()}
        missing = sorted(expected - found)
        extra = sorted(found - expected)
        if missing:
            faults.append("build/handoff/%s/%s lacks %s, which the notes list" % (revision, level, ", ".join(missing)))
        if extra:
            faults.append("build/handoff/%s/%s holds %s, which the notes do not list"
                          % (revision, level, ", ".join(extra)))
        if not missing and not extra:
            print("build/handoff/%s/%s: %d files, as listed" % (revision, level, len(found)))

    for fault in faults:
        print("fault: %s" % fault)
    print("handoff-list: %s" % ("FAIL, %d differences" % len(faults) if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
