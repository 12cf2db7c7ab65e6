#!/usr/bin/env python3
"""Make a mode's hand-off SDC from the constraints the timer wrote for the final layout."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

EXCEPTIONS = ("set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path",
              "set_case_analysis", "set_disable_timing", "set_timing_derate")
OBJECT = re.compile(r"\[get_(?:ports|pins|cells|clocks|lib_cells)\s+(?:-\S+\s+)*(?:\{([^\}]+)\}|([^\s\]]+))\]")


class SdcError(Exception):
    pass


def join_continued(text):
    return re.sub(r"\\\n\s*", " ", text).splitlines()


# Each paragraph of the mode's constraint files (split at blank lines) gives
# its comments, the commands it holds and the object patterns they name.
def source_paragraphs(path, seen=None):
    seen = seen if seen is not None else set()
    path = path.resolve()
    if path in seen:
        return []
    seen.add(path)
    paragraphs = []
    comments, commands, patterns = [], [], set()

    def close():
        if commands or comments:
            paragraphs.append((comments[:], commands[:], set(patterns)))
        comments.clear()
        commands.clear()
        patterns.clear()

    for line in join_continued(path.read_text()):
        stripped = line.strip()
        if not stripped:
            close()
            continue
        if stripped.startswith("#"):
            comments.append(stripped.lstrip("#").strip())
            continue
        sourced = re.match(r"source\s+\$constraints_dir/(\S+)", stripped)
        if sourced:
            close()
            paragraphs += source_paragraphs(path.parent / sourced.group(1), seen)
            continue
        word = stripped.split()[0]
        if word in EXCEPTIONS:
            commands.append((word, roles(stripped)))
        for braced, bare in OBJECT.findall(stripped):
            patterns.update((braced or bare).split())
    close()
    return paragraphs


# The objects of a command by the option that names them: from, to,
# through, or none for the objects it applies to.
def roles(line):
    found = {}
    for part in re.split(r"\s(?=-(?:from|to|through)\s)", line):
        role = part.split()[0] if part.startswith(("-from", "-to", "-through")) else ""
        for braced, bare in OBJECT.findall(part):
            found.setdefault(role, set()).update((braced or bare).split())
    return found


# A command's reason is the comment of the paragraph that holds a command of
# the same kind whose objects, option by option, match the written line. A
# command that takes its objects from a variable is matched by the patterns
# of its paragraph.
def reasons_for(line, paragraphs):
    kind = line.split()[0]
    written = {role: names | {name.split("/")[0] for name in names} for role, names in roles(line).items()}
    reasons = []
    for comments, commands, patterns in paragraphs:
        for command, source in commands:
            if command != kind or not comments:
                continue
            if not source and patterns:
                source = {"": patterns}
            if set(source) != set(written):
                continue
            if all(any(fnmatch.fnmatchcase(name, pattern) for name in written[role] for pattern in source[role])
                   for role in source):
                if comments not in reasons:
                    reasons.append(comments)
                break
    return reasons


def read_arrivals(path):
    arrivals = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) != 5:
            raise SdcError(f"{path} line {number}: not understood: {line}")
        pin, clock, corner, early, late = fields
        arrivals[(pin, corner)] = (clock, float(early), float(late))
    return arrivals


# A budget against a register's clock pin becomes a plain delay from the
# clock port: input delays add the pin's clock arrival at the corner and
# output delays take it away, late for -max lines and early for -min lines,
# as the timer takes them.
def resolve_reference(line, arrivals, corner):
    match = re.search(r"\s-reference_pin \[get_pins \{([^\}]+)\}\]", line)
    if not match:
        return line
    words = line.split()
    kind = words[0]
    if kind not in ("set_input_delay", "set_output_delay") or ("-max" in words) == ("-min" in words):
        raise SdcError(f"reference pin on a line without one of -max and -min: {line}")
    pin = match.group(1)
    if (pin, corner) not in arrivals:
        raise SdcError(f"no arrival at {pin} for {corner}")
    clock, early, late = arrivals[(pin, corner)]
    if f"[get_clocks {{{clock}}}]" not in line:
        raise SdcError(f"{pin} is clocked by {clock}, not by the clock of: {line}")
    arrival = late if "-max" in words else early
    delay = float(words[1])
    delay = delay + arrival if kind == "set_input_delay" else delay - arrival
    line = line[:match.start()] + line[match.end():]
    return line.replace(f"{kind} {words[1]} ", f"{kind} {delay:.4f} ", 1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("timer_sdc", type=Path)
    parser.add_argument("arrivals", type=Path)
    parser.add_argument("mode_sdc", type=Path, help="the committed constraints of the mode")
    parser.add_argument("corner", choices=["ss", "ff"])
    parser.add_argument("out", type=Path)
    args = parser.parse_args()

    try:
        for path in (args.timer_sdc, args.arrivals, args.mode_sdc):
            if not path.is_file():
                raise SdcError(f"{path} is missing")
        paragraphs = source_paragraphs(args.mode_sdc)
        arrivals = read_arrivals(args.arrivals)
        mode = re.sub(r"^dpde_", "", args.mode_sdc.stem)

        body = []
        last_reasons = None
        written = set()
        for line in join_continued(args.timer_sdc.read_text()):
            word = line.split()[0] if line.split() else ""
            if word == "set_driving_cell":
                raise SdcError("the timer wrote a set_driving_cell line")
            if word.startswith("#") and line.startswith("# libraries"):
                continue
            if word in ("source", "if", "foreach", "proc", "set"):
                raise SdcError(f"the timer wrote a Tcl line: {line}")
            # both corners' macro libraries give each macro derate twice
            if line in written:
                continue
            written.add(line)
            line = resolve_reference(line, arrivals, args.corner)
            if "reference_pin" in line:
                raise SdcError(f"unresolved reference pin: {line}")
            if word in EXCEPTIONS:
                reasons = reasons_for(line, paragraphs)
                if not reasons:
                    raise SdcError(f"no written reason in {args.mode_sdc.name} for: {line}")
                if reasons != last_reasons:
                    body.append("")
                    body += ["# " + comment for reason in reasons for comment in reason]
                last_reasons = reasons
            else:
                last_reasons = None
            body.append(line)

        header = [
            f"# dpde constraints, mode {mode} at {args.corner.upper()}, written by the timer from {args.mode_sdc.name} on the final layout",
            "# Port budgets count from the mean clock arrival at the registers, so they are",
            f"# written here as delays from the clock ports with the {args.corner.upper()} clock arrivals added.",
            "# The drivers of the inputs are left to the chip, so there is no set_driving_cell.",
        ]
        args.out.write_text("\n".join(header + body) + "\n")
    except SdcError as error:
        print(f"handoff sdc: FAIL, {error}")
        return 1
    print(f"handoff sdc: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
