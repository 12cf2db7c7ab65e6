#!/usr/bin/env python3
"""Check the TAP instruction list against the RTL and the interface specification, and write its table and hand-off file."""

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SOURCE = ROOT / "doc" / "tap_instructions.toml"
TAP_RTL = ROOT / "rtl" / "dpde_tap.sv"
MBIST_RTL = ROOT / "rtl" / "dpde_mbist.sv"
PACKAGE_RTL = ROOT / "rtl" / "dpde_pkg.sv"
INTERFACE = ROOT / "doc" / "interface.rst"


class ListError(Exception):
    pass


def expand_fields(register, macros):
    fields = []
    for field in register["fields"]:
        if field.get("per_macro"):
            for macro in macros:
                lsb = field["lsb"] + field["stride"] * macro["index"]
                fields.append({"name": f"{field['name']}[{macro['index']}]", "lsb": lsb,
                               "width": field["width"],
                               "meaning": field["meaning"].replace("macro m", f"macro {macro['index']} ({macro['use']})")})
        else:
            fields.append(dict(field))
    return sorted(fields, key=lambda field: field["lsb"])


def load(path):
    try:
        data = tomllib.loads(path.read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise ListError(f"{path}: {error}")
    problems = []
    ir_length = data["ir_length"]
    codes = {}
    for instruction in data["instruction"]:
        code = instruction["code"]
        if not re.fullmatch(f"[01]{{{ir_length}}}", code):
            problems.append(f"{instruction['name']}: code {code} is not {ir_length} bits")
        if code in codes:
            problems.append(f"{instruction['name']} and {codes[code]} share code {code}")
        codes[code] = instruction["name"]
    registers = {register["name"]: register for register in data["register"]}
    macros = sorted(data["macro"], key=lambda macro: macro["index"])
    if [macro["index"] for macro in macros] != list(range(len(macros))):
        problems.append("macros are not numbered 0 to N-1")
    for instruction in data["instruction"]:
        if instruction["register"] not in registers:
            problems.append(f"{instruction['name']} selects unknown register {instruction['register']}")
    for register in registers.values():
        used = set()
        for field in expand_fields(register, macros):
            bits = set(range(field["lsb"], field["lsb"] + field["width"]))
            if bits & used or max(bits) >= register["length"]:
                problems.append(f"{register['name']}.{field['name']} overlaps or leaves the register")
            used |= bits
    bist = data["bist"]
    if bist["clear_cycles"] + bist["march_cycles"] + bist["drain_cycles"] != bist["run_cycles"]:
        problems.append("the BIST cycle counts do not add up to run_cycles")
    if problems:
        raise ListError("; ".join(problems))
    return data, registers, macros


def code_of(data, name):
    for instruction in data["instruction"]:
        if instruction["name"] == name:
            return instruction["code"]
    raise ListError(f"no instruction {name}")


# The values the RTL holds, read from its declarations.
def compare_rtl(data, registers, macros):
    tap = TAP_RTL.read_text()
    problems = []

    def expect(what, found, wanted):
        if found != wanted:
            problems.append(f"{what}: RTL {found}, list {wanted}")

    match = re.search(r"logic \[(\d+):0\] ir;", tap)
    expect("instruction register length", int(match.group(1)) + 1 if match else None, data["ir_length"])
    for name, width, value in re.findall(r"localparam logic \[(?:\d+):0\] (\w+) = (\d+)'b([01]+);", tap):
        expect(f"{name} code", value, code_of(data, name))
    rtl_codes = set(re.findall(r"localparam logic \[3:0\] \w+ = 4'b([01]+);", tap))
    expect("BYPASS code among the decoded ones", code_of(data, "BYPASS") in rtl_codes, False)
    match = re.search(r"IDCODE_VALUE = 32'h([0-9A-Fa-f_]+);", tap)
    expect("IDCODE", int(match.group(1).replace("_", ""), 16) if match else None, int(data["idcode"], 16))
    match = re.search(r"state == CAPTURE_IR\) begin\s+ir_shift <= \d+'b([01]+);", tap)
    expect("Capture-IR value", match.group(1) if match else None, data["capture_ir"])
    match = re.search(r"select_idcode\) begin\s+dr_shifted\[(\d+)\]", tap)
    expect("IDCODE length", int(match.group(1)) + 1 if match else None, registers["IDCODE"]["length"])
    match = re.search(r"select_mode\) begin\s+dr_shifted\[(\d+)\]", tap)
    expect("MBIST_MODE length", int(match.group(1)) + 1 if match else None, registers["MBIST_MODE"]["length"])
    match = re.search(r"logic \[(\d+):0\]\s+status;", tap)
    expect("MBIST_STATUS length", int(match.group(1)) + 1 if match else None, registers["MBIST_STATUS"]["length"])
    match = re.search(r"assign status = done_sync \? \{([^}]+)\}", tap)
    order = [part.strip() for part in match.group(1).split(",")] if match else None
    expect("MBIST_STATUS fields, last bit first", order,
           ["bist_first_fail", "bist_fail", "bist_refused", "1'b1"])
    match = re.search(r"localparam int MACROS = (\d+);", PACKAGE_RTL.read_text())
    expect("macro count", int(match.group(1)) if match else None, len(macros))

    mbist = MBIST_RTL.read_text()
    mode_fields = {field["name"]: field for field in registers["MBIST_MODE"]["fields"]}
    for name, signal in (("inject", "inject"), ("macro", "inject_macro"), ("address", "inject_addr")):
        match = re.search(rf"bist\.{signal} <= mode\[(\d+)(?::(\d+))?\];", mbist)
        found = (int(match.group(2) or match.group(1)), int(match.group(1)) - int(match.group(2) or match.group(1)) + 1) if match else None
        expect(f"MBIST_MODE {name} bits", found, (mode_fields[name]["lsb"], mode_fields[name]["width"]))
    if problems:
        raise ListError("; ".join(problems))


def compare_interface(data, registers):
    text = INTERFACE.read_text()
    problems = []
    for instruction in data["instruction"]:
        if not re.search(rf"\|\s*{instruction['name']}\s*\|\s*{instruction['code']}\s*\|", text):
            problems.append(f"interface specification has no row {instruction['name']} {instruction['code']}")
    checks = [
        (f"{data['ir_length']}-bit instruction register", "instruction register length"),
        (data["idcode"], "IDCODE value"),
        (f"{data['bist']['run_cycles']:,} ``clk`` cycles", "BIST cycle count"),
    ]
    for name in ("IDCODE", "MBIST_STATUS", "MBIST_MODE"):
        checks.append((f"{registers[name]['length']} bits", f"{name} length"))
    for phrase, what in checks:
        if phrase not in text:
            problems.append(f"interface specification does not give the {what} ({phrase})")
    if problems:
        raise ListError("; ".join(problems))


def hand_off(data, registers, macros):
    return {
        "design": "dpde",
        "ir_length": data["ir_length"],
        "capture_ir": data["capture_ir"],
        "reset_instruction": data["reset_instruction"],
        "idcode": data["idcode"],
        "tck_period_ns": data["tck_period_ns"],
        "tdo_edge": data["tdo_edge"],
        "instructions": data["instruction"],
        "registers": [
            {"name": name, "length": register["length"], "fields": expand_fields(register, macros)}
            for name, register in registers.items()
        ],
        "macros": macros,
        "bist": data["bist"],
    }


def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "+" + "+".join("-" * (width + 2) for width in widths) + "+"
    lines = [rule, "| " + " | ".join(h.ljust(w) for h, w in zip(headers, widths)) + " |",
             rule.replace("-", "=")]
    for row in rows:
        lines.append("| " + " | ".join(str(cell).ljust(w) for cell, w in zip(row, widths)) + " |")
        lines.append(rule)
    return lines


def bits(field):
    high = field["lsb"] + field["width"] - 1
    return str(field["lsb"]) if field["width"] == 1 else f"{high}:{field['lsb']}"


def restructured_text(data, registers, macros):
    lines = [".. Generated by scripts/tap_list.py from doc/tap_instructions.toml; do not edit.", ""]
    lines += [f"The instruction register has {data['ir_length']} bits, and Capture-IR loads "
              f"{data['capture_ir']}. IDCODE ({data['idcode']}) is selected after reset. "
              f"Data registers shift bit 0 first.", ""]
    lines += table(["instruction", "code", "register", "length", "function"],
                   [[i["name"], i["code"], i["register"], registers[i["register"]]["length"], i["function"]]
                    for i in data["instruction"]])
    for name in ("MBIST_STATUS", "MBIST_MODE"):
        register = registers[name]
        rows = []
        for field in register["fields"]:
            if field.get("per_macro"):
                last = field["lsb"] + field["stride"] * (len(macros) - 1) + field["width"] - 1
                step = "m" if field["stride"] == 1 else f"{field['stride']}m"
                where = f"{field['lsb']} + {step}" if field["width"] == 1 else \
                    f"{field['lsb']} + {step} to {field['lsb'] + field['width'] - 1} + {step}"
                rows.append([where, f"{field['name']}[m]", f"{field['meaning']} (up to bit {last})"])
            else:
                rows.append([bits(field), field["name"], field["meaning"]])
        lines += ["", f"{name} ({register['length']} bits):", ""]
        lines += table(["bits", "field", "meaning"], rows)
    lines += ["", "Macro numbers:", ""]
    lines += table(["m", "macro", "instance", "words"],
                   [[m["index"], m["use"], f"``{m['instance']}``", m["depth"]] for m in macros])
    bist = data["bist"]
    lines += ["", f"BIST runs {bist['algorithm']} on ``{bist['clock']}``. A run takes "
              f"{bist['run_cycles']:,} cycles: {bist['clear_cycles']} to clear the results, "
              f"{bist['march_cycles']:,} of March operations and {bist['drain_cycles']} to drain the "
              f"compare stage. The procedure is:", ""]
    lines += [f"#. {step}" for step in bist["steps"]]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", type=Path, default=SOURCE, help="instruction list to read")
    parser.add_argument("--json", type=Path, help="hand-off file to write")
    parser.add_argument("--rst", type=Path, help="table to write for the integration notes")
    parser.add_argument("--check-rst", type=Path, help="committed table that must equal the generated one")
    args = parser.parse_args()

    try:
        data, registers, macros = load(args.source)
        compare_rtl(data, registers, macros)
        compare_interface(data, registers)
        text = restructured_text(data, registers, macros)
        if args.rst:
            args.rst.write_text(text)
        if args.check_rst and (not args.check_rst.is_file() or args.check_rst.read_text() != text):
            raise ListError(f"{args.check_rst} is not what {args.source.name} gives; run make tap-table")
        if args.json:
            args.json.parent.mkdir(parents=True, exist_ok=True)
            args.json.write_text(json.dumps(hand_off(data, registers, macros), indent=2) + "\n")
    except (ListError, KeyError) as error:
        print(f"FAIL tap list: {error}")
        return 1
    print(f"PASS tap list: {len(data['instruction'])} instructions agree with the RTL and the interface specification")
    return 0


if __name__ == "__main__":
    sys.exit(main())
