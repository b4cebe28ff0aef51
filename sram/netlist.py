#!/usr/bin/env python3
"""Write the macro's netlist for ngspice with one device model for each device size.

Each device of the kit's SPICE is a subcircuit that holds its own model cards, and
ngspice copies those cards for every instance. With 144,000 devices the parser then
spends hours on model lookups. Here every distinct device size gets a wrapper
subcircuit whose model cards stand at the top level, with the subcircuit's
parameters set to that size, so that the circuit and its equations are unchanged.
"""

import argparse
import os
import re
import sys

DEVICES = (
    "sky130_fd_pr__nfet_01v8",
    "sky130_fd_pr__pfet_01v8",
    "sky130_fd_pr__special_nfet_01v8",
    "sky130_fd_pr__special_nfet_latch",
    "sky130_fd_pr__special_pfet_latch",
)
DIFFUSION = ("ad", "as", "pd", "ps", "nrd", "nrs", "sa", "sb", "sd")


def logical_lines(path):
    lines = []
    with open(path, errors="replace") as handle:
        for raw in handle:
            raw = raw.rstrip("\n").rstrip("\r")
            stripped = raw.strip()
            if not stripped or stripped.startswith("*"):
                continue
            if stripped.startswith("+"):
                if lines:
                    lines[-1] = lines[-1] + " " + stripped[1:]
                continue
            lines.append(raw)
    return lines


def strip_comment(line):
    position = line.find("$ ")
    if position >= 0:
        line = line[:position]
    return line.split(";")[0] if line.lstrip().startswith(".") else line


def read_section(path, section, found, seen):
    """Follow .lib SECTION and its includes, collecting device subcircuits."""
    lines = logical_lines(path)
    inside = section is None
    index = 0
    while index < len(lines):
        line = strip_comment(lines[index])
        words = line.split()
        keyword = words[0].lower() if words else ""
        if section is not None:
            if keyword == ".lib" and len(words) == 2 and words[1].lower() == section:
                inside = True
                index += 1
                continue
            if keyword == ".endl" and inside:
                return
        if not inside:
            index += 1
            continue
        if keyword == ".include" or (keyword == ".lib" and len(words) == 3):
            target = words[1].strip("\"'")
            target = os.path.normpath(os.path.join(os.path.dirname(path), target))
            key = (target, words[2].lower() if keyword == ".lib" else None)
            if key not in seen:
                seen.add(key)
                read_section(target, key[1], found, seen)
        elif keyword == ".subckt" and words[1] in DEVICES:
            body = []
            index += 1
            while not lines[index].split()[0].lower().startswith(".ends"):
                body.append(strip_comment(lines[index]))
                index += 1
            if words[1] in found:
                sys.exit(f"{words[1]} is defined twice, in {found[words[1]]['file']} and {path}")
            found[words[1]] = {"file": path, "header": line, "body": body}
        index += 1


def assignments(text):
    """Split 'a = 1 b={x*2} c=3' into ordered (name, value) pairs."""
    text = re.sub(r"\s*=\s*", "=", text.strip())
    pairs = []
    for match in re.finditer(r"([A-Za-z_][\w]*)=(\{[^}]*\}|'[^']*'|\S+)", text):
        pairs.append((match.group(1), match.group(2)))
    return pairs


class Device:
    def __init__(self, name, entry):
        self.name = name
        header = entry["header"].split()
        count = 2
        while count < len(header) and "=" not in header[count]:
            count += 1
        self.ports = header[2:count]
        self.defaults = assignments(" ".join(header[count:]))
        self.models = []
        self.element = None
        for line in entry["body"]:
            words = line.split()
            keyword = words[0].lower()
            if keyword == ".param":
                self.defaults += assignments(line.split(None, 1)[1])
            elif keyword == ".model":
                self.models.append(line)
            elif keyword.startswith("m"):
                if self.element is not None:
                    sys.exit(f"{name}: more than one device in the subcircuit")
                self.element = line
            else:
                sys.exit(f"{name}: unexpected line in the subcircuit: {line[:80]}")
        if self.element is None:
            sys.exit(f"{name}: no device in the subcircuit")
        self.local = {key.lower() for key, _ in self.defaults}
        self.model_base = self.element.split()[5]

        # parameters that the model cards read, directly or through other parameters
        expressions = dict((key.lower(), value) for key, value in self.defaults)
        pending = set(self.names(" ".join(self.models)))
        self.bound = set()
        while pending:
            name = pending.pop()
            if name not in self.bound:
                self.bound.add(name)
                pending |= set(self.names(expressions[name]))

    def names(self, text):
        found = []
        for match in re.finditer(r"\{[^}]*\}|'[^']*'", text):
            found += [word.lower() for word in re.findall(r"(?<![\w.])([A-Za-z_]\w*)(?![\w(])", match.group(0))
                      if word.lower() in self.local]
        return found

    def rename(self, text, prefix, kept=()):
        def expression(match):
            def word(found):
                name = found.group(1).lower()
                if name in self.local and name not in kept:
                    return prefix + name
                return found.group(1)
            return re.sub(r"(?<![\w.])([A-Za-z_]\w*)(?![\w(])", word, match.group(0))
        return re.sub(r"\{[^}]*\}|'[^']*'", expression, text)

    def write(self, out, tag, given, free):
        prefix = tag + "_"
        values = {}
        for key, value in self.defaults:
            values[key.lower()] = value
        for key, value in given.items():
            if key.lower() not in values:
                sys.exit(f"{self.name}: instance parameter {key} is not a parameter of the subcircuit")
            values[key.lower()] = value
        for key, value in values.items():
            out.write(f".param {prefix}{key} = {self.rename(value, prefix)}\n")
        for card in self.models:
            words = card.split(None, 2)
            out.write(f".model {prefix}{words[1]} {self.rename(words[2], prefix)}\n")
        element = self.element.split(None, 6)
        header = "".join(f" {key}={{{prefix}{key}}}" for key in free)
        out.write(f".subckt {tag} {' '.join(self.ports)}{header}\n")
        model = prefix + element[5] if self.models else element[5]
        out.write(f"m0 {' '.join(element[1:5])} {model} {self.rename(element[6], prefix, free)}\n")
        out.write(f".ends {tag}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", required=True, help="the kit's combined sky130.lib.spice")
    parser.add_argument("--corner", required=True, help="process section of the library, such as ss")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    found = {}
    read_section(os.path.abspath(args.models), args.corner.lower(), found, set())

    devices = {name: Device(name, entry) for name, entry in found.items()}
    sizes = {}
    body = []
    for line in logical_lines(args.netlist):
        words = line.split()
        if words[0][0] in "Xx":
            positional = [word for word in words[1:] if "=" not in word]
            cell = positional[-1]
            if cell in DEVICES:
                if cell not in found:
                    sys.exit(f"{cell} is not in section {args.corner} of {args.models}")
                given = dict(assignments(" ".join(word for word in words[1:] if "=" in word)))
                multiplier = {key: value for key, value in given.items() if key.lower() == "m"}
                given = {key: value for key, value in given.items() if key.lower() != "m"}
                device = devices[cell]
                # parameters that reach only the device line, such as extracted diffusion
                # areas, are passed to the wrapper, so that sizes are not split by them
                free = tuple(sorted(key.lower() for key in given
                                    if key.lower() in DIFFUSION and key.lower() not in device.bound))
                fixed = {key: value for key, value in given.items() if key.lower() not in free}
                key = (cell, tuple(sorted((k.lower(), float(v)) for k, v in fixed.items())), free)
                if key not in sizes:
                    sizes[key] = (f"dev{len(sizes)}", fixed, free)
                line = " ".join([words[0]] + positional[:-1] + [sizes[key][0]] +
                                [f"{k.lower()}={v}" for k, v in given.items() if k.lower() in free] +
                                [f"m={value}" for value in multiplier.values()])
        body.append(line)

    with open(args.out, "w") as out:
        out.write(f"* {os.path.basename(args.netlist)} with one model set for each device size, "
                  f"section {args.corner} of the combined models\n")
        for (cell, _, _), (tag, given, free) in sizes.items():
            out.write(f"* {tag}: {cell} {' '.join(f'{k}={v}' for k, v in given.items())}\n")
            devices[cell].write(out, tag, given, free)
        for line in body:
            out.write(line + "\n")
    print(f"{len(sizes)} device sizes from {len(found)} device subcircuits")


if __name__ == "__main__":
    main()
