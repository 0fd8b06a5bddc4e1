#!/usr/bin/env python3
# ==============================================================================
# drc_rule_deck.py : one part of the kit's extra DRC rules
# ==============================================================================

import argparse
import os
import re
import sys
from pathlib import Path

KIT_DECK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / \
    "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc"

# Rule groups of the kit's extra deck. The device part is every rule of the
# deck that is neither a latch-up rule nor a rule of the metal stack.
LATCHUP_RULES = {"LU.c", "LU.c1"}
METAL_PREFIXES = ("M1", "M2", "M3", "M4", "M5", "M1Fil", "M2Fil", "M3Fil", "M4Fil", "M5Fil",
                  "TM1Fil", "TM2Fil", "V1", "V2", "V3", "V4", "Slt")

DEFINITION = re.compile(r"^([A-Za-z_]\w*) = (.*)$")
BLOCK_START = re.compile(r"^\s*->")
BLOCK_END = re.compile(r"^\s*end\.\(\)")
SWITCH_START = re.compile(r"^if (\$\w+)\s*$")
SWITCH_END = re.compile(r"^end\s*$")
RULE_NAME = re.compile(r'output\("([^"]+)"')
WORD = re.compile(r"\b[A-Za-z_]\w*\b")
STRING = re.compile(r'"[^"]*"')

TIMER = """
$mark_time = Time.now
def mark_time(label)
  now = Time.now
  puts("time %.2f %s" % [now - $mark_time, label])
  $stdout.flush
  $mark_time = now
end
"""


def in_part(rule, part):
    if part == "latchup":
        return rule in LATCHUP_RULES
    prefix = rule.split(".")[0]
    return prefix != "LU" and prefix not in METAL_PREFIXES


def parse(lines):
    """Split the kit's deck into its set-up, layer definitions, rule blocks and end."""
    start = next(index for index, line in enumerate(lines) if line.startswith("$start_time"))
    first_block = next(index for index in range(start, len(lines)) if BLOCK_START.match(lines[index]))
    tail = next(index for index in range(first_block, len(lines)) if lines[index].startswith("puts("))
    definitions = []
    for line in lines[start + 1:first_block]:
        found = DEFINITION.match(line)
        if found:
            definitions.append((found.group(1), line))
        elif line.strip():
            raise ValueError(f"unexpected line among the layer definitions: {line!r}")

    blocks = []
    switch = None
    index = first_block
    while index < tail:
        line = lines[index]
        if SWITCH_START.match(line):
            switch = SWITCH_START.match(line).group(1)
        elif SWITCH_END.match(line):
            switch = None
        elif BLOCK_START.match(line):
            end = index
            while not BLOCK_END.match(lines[end]):
                end += 1
            text = lines[index:end + 1]
            names = RULE_NAME.findall("".join(text))
            if not names:
                raise ValueError(f"rule block without a rule name at line {index + 1}")
            blocks.append((names, switch, text))
            index = end
        elif line.strip():
            raise ValueError(f"unexpected line among the rules at line {index + 1}: {line!r}")
        index += 1
    return lines[:start + 1], definitions, blocks, lines[tail:]


def build(part, kit_deck=KIT_DECK):
    lines = Path(kit_deck).read_text().splitlines(keepends=True)
    setup, definitions, blocks, tail = parse(lines)
    chosen = [block for block in blocks if any(in_part(name, part) for name in block[0])]
    rules = sorted({name for names, _, _ in chosen for name in names})

    # Layer definitions that the chosen rules need
    known = dict(definitions)
    needed = set()
    code = STRING.sub("", "".join(line for _, _, text in chosen for line in text))
    pending = [word for word in WORD.findall(code) if word in known]
    while pending:
        name = pending.pop()
        if name in needed:
            continue
        needed.add(name)
        right_side = known[name].split(" = ", 1)[1]
        pending.extend(word for word in WORD.findall(right_side) if word in known and word not in needed)

    out = list(setup)
    out.append(TIMER)
    for name, line in definitions:
        if name in needed:
            out.append(line)
            out.append(f'mark_time("layer {name}")\n')
    for names, switch, text in chosen:
        if switch:
            out.append(f"if {switch}\n")
        out.extend(text)
        out.append(f'mark_time("rule {" ".join(names)}")\n')
        if switch:
            out.append("end\n")
    out.extend(tail)
    return "".join(out), rules


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("--part", choices=["devices", "latchup"], required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--kit-deck", default=str(KIT_DECK))
    arguments = parser.parse_args()
    text, rules = build(arguments.part, arguments.kit_deck)
    Path(arguments.out).write_text(text)
    print(f"drc_rule_deck: {arguments.part}, {len(rules)} rules", file=sys.stderr)
