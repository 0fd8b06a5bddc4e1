#!/usr/bin/env python3
# ==============================================================================
# move_input.py : changed DEF with one stray spare input
# ==============================================================================
"""Copies a final DEF with a change file's edits made on its nets, and moves
one more spare input onto a logic net.

The edits are made on the connections alone, as a metal-only change leaves
them, and the wiring is kept as it was. The moved input belongs to a spare of
the first taken cluster that the change file does not name, and goes from its
tie net onto the first logic net that the change file does not name. The spare
check, given the same change file, must pass the taken spares and fail that
input on its inputs item.
"""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))
from spare_check import SPARE_NAME, TIE_NAME, TIE_NET, read_changes  # noqa: E402

OPTION_BREAK = re.compile(r"\s\+\s")


class Nets:
    def __init__(self, text):
        header = re.search(r"^NETS (\d+) ;", text, re.M)
        self.start = header.start()
        self.body_start = header.end()
        self.body_end = text.find("\nEND NETS", header.end())
        self.statements = text[self.body_start:self.body_end].split(";")
        self.index = {}
        self.pin_net = {}
        for number, statement in enumerate(self.statements):
            words = self.head(number).split()
            if len(words) < 2:
                continue
            self.index[words[1]] = number
            for instance, pin in zip(words[3::4], words[4::4]):
                self.pin_net[(instance, pin)] = words[1]

    def head(self, number):
        cut = OPTION_BREAK.search(self.statements[number])
        return self.statements[number][:cut.start()] if cut else self.statements[number]

    def connections(self, net):
        words = self.head(self.index[net]).split()
        return list(zip(words[3::4], words[4::4]))

    def remove(self, instance, pin):
        net = self.pin_net.pop((instance, pin))
        number = self.index[net]
        pattern = re.compile(rf"\(\s*{re.escape(instance)}\s+{re.escape(pin)}\s*\)")
        self.statements[number] = pattern.sub("", self.statements[number], count=1)
        return net

    def add(self, instance, pin, net):
        if net not in self.index:
            self.index[net] = len(self.statements) - 1
            self.statements.insert(-1, f"\n    - {net} + USE SIGNAL ")
        number = self.index[net]
        head = self.head(number)
        self.statements[number] = f"{head.rstrip()} ( {instance} {pin} ){self.statements[number][len(head):]}"
        self.pin_net[(instance, pin)] = net

    def write(self, text, path):
        count = sum(1 for statement in self.statements if statement.strip())
        Path(path).parent.mkdir(parents=True, exist_ok=True)
        Path(path).write_text(text[:self.start] + f"NETS {count} ;" + ";".join(self.statements)
                              + text[self.body_end:])


# Edits are made in order, as the change makes them on the database.
def apply_changes(nets, edits):
    for edit in edits:
        pin = (edit.instance, edit.pin)
        if edit.command in ("disconnect", "reconnect") and pin not in nets.pin_net:
            sys.exit(f"move_input: {edit.place}: {edit.instance}/{edit.pin} is on no net")
        if edit.command == "connect" and pin in nets.pin_net:
            sys.exit(f"move_input: {edit.place}: {edit.instance}/{edit.pin} is on {nets.pin_net[pin]} already")
        if edit.command in ("disconnect", "reconnect"):
            nets.remove(*pin)
        if edit.command in ("connect", "reconnect"):
            nets.add(*pin, edit.net.removeprefix("new:"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--changes", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    text = Path(arguments.def_file).read_text()
    nets = Nets(text)
    edits = read_changes([arguments.changes])
    apply_changes(nets, edits)

    # Stray input
    named = {edit.instance for edit in edits}
    named_nets = {edit.net.removeprefix("new:") for edit in edits if edit.net}
    clusters = [SPARE_NAME.match(name).group(1) for name in named if SPARE_NAME.match(name)]
    if not clusters:
        sys.exit(f"move_input: {arguments.changes} takes no spare")
    prefix = f"spare_c{min(clusters)}_"
    candidates = sorted((instance, pin) for (instance, pin), net in nets.pin_net.items()
                        if instance.startswith(prefix) and instance not in named and not TIE_NAME.match(instance)
                        and TIE_NET.match(net))
    if not candidates:
        sys.exit(f"move_input: no free spare input of cluster {prefix[:-1]} on a tie net")
    target = None
    for net, number in nets.index.items():
        connections = nets.connections(net)
        if (net not in named_nets and len(connections) >= 2 and "USE SIGNAL" in nets.statements[number]
                and not any(instance == "PIN" or instance.startswith("spare_c") for instance, _ in connections)):
            target = net
            break
    if target is None:
        sys.exit("move_input: no logic net outside the change")
    instance, pin = candidates[0]
    tie_net = nets.remove(instance, pin)
    nets.add(instance, pin, target)

    nets.write(text, arguments.out)
    print(f"move_input: {len(edits)} edits of {arguments.changes} made, {instance}/{pin} moved from {tie_net} "
          f"to {target}, written to {arguments.out}")


if __name__ == "__main__":
    main()
