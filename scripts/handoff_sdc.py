#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from pathlib import Path

EXCEPTIONS = {"set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay", "set_case_analysis",
              "set_disable_timing", "set_clock_groups", "set_logic_zero", "set_logic_one", "set_logic_dc",
              "set_sense", "set_clock_sense"}
OBJECT_OPTIONS = {"-from", "-to", "-through", "-rise_from", "-fall_from", "-rise_to", "-fall_to",
                  "-rise_through", "-fall_through", "-group"}
FINDERS = {"get_ports", "get_pins", "get_cells", "get_clocks", "get_nets", "all_inputs", "all_outputs"}
ASSIGNMENT = re.compile(r"^set\s+(\w+)\s+(\[.*\])\s*$")
LABEL = re.compile(r"^#\s*[A-Z0-9 ,/()-]+$")


class SdcError(Exception):
    pass


# TCL WORDS
# Enough of Tcl for constraint lines: words, braces, brackets and variables.
def words(text):
    result = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        start = index
        if text[index] in "[{":
            opening = text[index]
            closing = "]" if opening == "[" else "}"
            depth = 0
            while index < len(text):
                if text[index] == opening:
                    depth += 1
                elif text[index] == closing:
                    depth -= 1
                    if depth == 0:
                        break
                index += 1
            if depth != 0:
                raise SdcError(f"unbalanced {opening} in '{text}'")
            index += 1
        else:
            while index < len(text) and not text[index].isspace():
                index += 1
        result.append(text[start:index])
    return result


# Each command with its continuation lines: first line number, the lines as written, and joined.
def logical_lines(text):
    blocks = []
    current = []
    start = 1
    for number, line in enumerate(text.splitlines(), start=1):
        if not current:
            start = number
        current.append(line)
        if not line.endswith("\\"):
            blocks.append((start, current, " ".join(item.rstrip("\\") for item in current)))
            current = []
    if current:
        blocks.append((start, current, " ".join(item.rstrip("\\") for item in current)))
    return blocks


# OBJECTS
# An object word becomes a set of (kind, name) pairs; names in the source may be patterns.
def objects(word, variables):
    if word.startswith("$"):
        name = word[1:].strip("{}")
        if name not in variables:
            raise SdcError(f"variable {word} is not set by a plain object assignment")
        return variables[name]
    if word.startswith("{") and word.endswith("}"):
        return {("name", item) for item in word[1:-1].split()}
    if not word.startswith("["):
        return {("name", word)}
    inner = words(word[1:-1])
    if not inner:
        raise SdcError(f"empty command {word}")
    if inner[0] == "list":
        found = set()
        for item in inner[1:]:
            found |= objects(item, variables)
        return found
    if inner[0] not in FINDERS:
        raise SdcError(f"cannot read the object command {word}")
    kind = inner[0].replace("get_", "").replace("all_", "")
    names = [item for item in inner[1:] if not item.startswith("-")]
    if inner[0].startswith("all_"):
        return {(kind, "*")}
    found = set()
    for item in names:
        for name in item.strip("{}").split():
            found.add((kind, name))
    return found


def exception(line, variables):
    parts = words(line)
    command = parts[0]
    options = {}
    values = []
    index = 1
    while index < len(parts):
        part = parts[index]
        if part in OBJECT_OPTIONS:
            options.setdefault(part, []).append(objects(parts[index + 1], variables))
            index += 2
        elif part.startswith("-") and not re.match(r"^-?\d", part):
            options[part] = True
            index += 1
        elif part.startswith("[") or part.startswith("$"):
            options.setdefault("objects", []).append(objects(part, variables))
            index += 1
        else:
            values.append(number(part))
            index += 1
    return {"command": command, "options": options, "values": values}


def number(text):
    try:
        return round(float(text), 6)
    except ValueError:
        return text


# A written object set matches a source one when every written name fits some source pattern.
def covered(written, source):
    for kind, name in written:
        if not any(kind == source_kind and fnmatch.fnmatchcase(name, pattern)
                   or source_kind == "name" and fnmatch.fnmatchcase(name, pattern)
                   for source_kind, pattern in source):
            return False
    return True


def matches(written, source):
    if written["command"] != source["command"] or written["values"] != source["values"]:
        return False
    if set(written["options"]) != set(source["options"]):
        return False
    for option, value in written["options"].items():
        if value is True:
            continue
        other = source["options"][option]
        if len(value) != len(other):
            return False
        if not all(covered(mine, theirs) for mine, theirs in zip(value, other)):
            return False
    return True


# SOURCE
# Each exception's reason is the comment block right above it (section labels aside) or a comment
# at the end of its line.
def source_exceptions(path):
    variables = {}
    found = []
    comments = []
    for number_, _, line in logical_lines(path.read_text()):
        stripped = line.strip()
        if not stripped:
            comments = []
            continue
        if stripped.startswith("#"):
            if not LABEL.match(stripped):
                comments.append(stripped)
            continue
        code, _, trailing = stripped.partition(";#")
        assignment = ASSIGNMENT.match(code.strip())
        if assignment:
            try:
                variables[assignment.group(1)] = objects(assignment.group(2), variables)
            except SdcError:
                pass
        command = code.split()[0]
        if command in EXCEPTIONS:
            reason = comments[:] if comments else ([f"# {trailing.strip()}"] if trailing.strip() else [])
            found.append({"line": number_, "text": code.strip(), "reason": reason,
                          "parsed": exception(code.strip(), variables), "used": False})
        comments = []
    return found


# WRITTEN FILE
def finish(source_path, written_path, out_path):
    sources = source_exceptions(source_path)
    problems = []
    for item in sources:
        if not item["reason"]:
            problems.append(f"{source_path}:{item['line']}: exception without a reason: {item['text']}")

    output = []
    carried = 0
    for start, original, line in logical_lines(written_path.read_text()):
        stripped = line.strip()
        command = stripped.split()[0] if stripped else ""

        # The timer names the library of the first loaded corner, slow, in every driving cell, so the
        # library is dropped and the reader takes the cell from the library of its own corner.
        if command == "set_driving_cell":
            original = [re.sub(r"\s-library\s+\S+", "", item) for item in original]

        if command in EXCEPTIONS:
            parsed = exception(stripped, {})
            match = next((item for item in sources if matches(parsed, item["parsed"])), None)
            if match is None:
                problems.append(f"{written_path}:{start}: written exception matches no exception of "
                                f"{source_path}: {stripped}")
            else:
                match["used"] = True
                output.extend(match["reason"])
                carried += 1
        output.extend(original)

    for item in sources:
        if not item["used"]:
            problems.append(f"{source_path}:{item['line']}: the reason of '{item['text']}' matches no "
                            f"written exception")
    if problems:
        raise SdcError("\n".join(problems))
    out_path.write_text("\n".join(output) + "\n")
    return carried, len(sources)


def main():
    parser = argparse.ArgumentParser(description="Carry the reasons of a source SDC's exceptions into the "
                                                 "SDC that the timer wrote from it.")
    parser.add_argument("source", type=Path)
    parser.add_argument("written", type=Path)
    parser.add_argument("out", type=Path)
    arguments = parser.parse_args()
    try:
        for path in (arguments.source, arguments.written):
            if not path.is_file():
                raise SdcError(f"no file {path}")
        carried, total = finish(arguments.source, arguments.written, arguments.out)
    except (SdcError, IndexError) as error:
        print(f"handoff_sdc: FAIL, {error}")
        return 1
    print(f"handoff_sdc: {arguments.out}, {carried} exceptions with reasons from {total} in {arguments.source}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
