#!/usr/bin/env python3
"""Bad inputs for the serial runs: STIL copies with one call's data spoiled, and a chain file with two flops swapped."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import stil_reader  # noqa: E402


def fail(message):
    sys.exit(f"stil_bad_copy: {message}")


def call_data(tokens, path, call, signal):
    """Token range of the data passed for one signal in one load_unload call of the Pattern block."""
    calls = 0
    index = 0
    inside_pattern = False
    while index < len(tokens):
        token = tokens[index]
        if token.text == "Pattern":
            inside_pattern = True
        if (inside_pattern and token.text == "Call" and index + 1 < len(tokens)
                and tokens[index + 1].name == stil_reader.SCAN_PROCEDURE):
            if calls == call:
                break
            calls += 1
        index += 1
    else:
        fail(f"{path} has {calls} calls of {stil_reader.SCAN_PROCEDURE}, not {call + 1}")
    start = index
    while index < len(tokens) and tokens[index].text != "{":
        index += 1
    while index < len(tokens) and tokens[index].text != "}":
        if tokens[index].name == signal and tokens[index + 1].text == "=":
            break
        index += 1
    else:
        fail(f"call {call} passes no data for {signal}")
    first = index + 2
    last = first
    while tokens[last].text != ";":
        last += 1
    if any(not token.text.isalnum() for token in tokens[first:last]):
        fail(f"the data of {signal} in call {call} is not a plain string")
    return start, first, last


def edit(args):
    try:
        with open(args.stil) as handle:
            text = handle.read()
        tokens = stil_reader.tokenize(text, args.stil)
    except (OSError, stil_reader.StilError) as error:
        fail(str(error))
    call, first, last = call_data(tokens, args.stil, args.call, args.signal)
    data = "".join(token.text for token in tokens[first:last])
    start = tokens[first].start
    end = tokens[last - 1].end
    if args.command == "reverse":
        if data == data[::-1]:
            fail(f"the string of {args.signal} in call {args.call} reads the same both ways")
        text = text[:start] + data[::-1] + text[end:]
        change = f"the {len(data)}-character string of {args.signal} in call {args.call} reversed"
    elif args.command == "shorten":
        text = text[:start] + data[:-1] + text[end:]
        change = f"the string of {args.signal} in call {args.call} one character short"
    elif args.command == "character":
        text = text[:start] + "Q" + data[1:] + text[end:]
        change = f"the first character of {args.signal} in call {args.call} made 'Q'"
    else:
        position = tokens[call].start
        text = text[:position] + "Stop; " + text[position:]
        change = f"a Stop statement before call {args.call}"
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"stil_bad_copy: {args.out}: {change}")


def swap(args):
    try:
        with open(args.chains) as handle:
            lines = handle.readlines()
    except OSError as error:
        fail(f"cannot read {args.chains}: {error.strerror}")
    chain = None
    flops = []
    for number, line in enumerate(lines):
        words = line.split()
        if words and words[0] == "chain":
            chain = int(words[1])
        elif words and words[0] == "flop" and chain == args.chain:
            flops.append(number)
    if args.position + 1 >= len(flops):
        fail(f"chain {args.chain} has {len(flops)} flops, so no flop after position {args.position}")
    first, second = flops[args.position], flops[args.position + 1]
    if any(lines[number].split()[:1] == ["lockup"] for number in range(first + 1, second)):
        fail(f"a lockup latch lies between positions {args.position} and {args.position + 1} of chain {args.chain}")
    lines[first], lines[second] = lines[second], lines[first]
    with open(args.out, "w") as handle:
        handle.writelines(lines)
    print(f"stil_bad_copy: {args.out}: flops {args.position} and {args.position + 1} of chain {args.chain} swapped "
          f"({lines[second].split()[1]}, {lines[first].split()[1]})")


def swap_table(args):
    """The table as a writer that took the swapped chain file would give it: the two positions'
    bits exchanged in every load and expect line of the chain."""
    try:
        with open(args.table) as handle:
            lines = handle.readlines()
    except OSError as error:
        fail(f"cannot read {args.table}: {error.strerror}")
    changed = 0
    for number, line in enumerate(lines):
        words = line.split()
        if len(words) == 3 and words[0] in ("load", "expect") and int(words[1]) == args.chain:
            bits = list(words[2])
            if args.position + 1 >= len(bits):
                fail(f"chain {args.chain} has {len(bits)} bits, so no bit after position {args.position}")
            bits[args.position], bits[args.position + 1] = bits[args.position + 1], bits[args.position]
            lines[number] = f"{words[0]} {words[1]} {''.join(bits)}\n"
            changed += 1
    if not changed:
        fail(f"the table has no load or expect line of chain {args.chain}")
    with open(args.out, "w") as handle:
        handle.writelines(lines)
    print(f"stil_bad_copy: {args.out}: bits {args.position} and {args.position + 1} of chain {args.chain} exchanged "
          f"in {changed} lines")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    edits = {
        "reverse": "reverse one scan-in string of one load_unload call",
        "shorten": "drop the last character of one string",
        "character": "make the first character of one string 'Q', which no waveform defines",
        "statement": "put a Stop statement, which the reader does not take, before the call",
    }
    for command, text in edits.items():
        stil_edit = commands.add_parser(command, help=text)
        stil_edit.add_argument("stil")
        stil_edit.add_argument("out")
        stil_edit.add_argument("--call", type=int, default=0, help="load_unload call, in order from 0")
        stil_edit.add_argument("--signal", default="scan_in[0]")
        stil_edit.set_defaults(run=edit)
    swapped = commands.add_parser("swap", help="swap two adjacent flops of one chain in a chain file")
    swapped.add_argument("chains")
    swapped.add_argument("out")
    swapped.add_argument("--chain", type=int, default=3)
    swapped.add_argument("--position", type=int, default=5, help="the first of the two flops, from scan_in")
    swapped.set_defaults(run=swap)
    table = commands.add_parser("swap-table", help="exchange two adjacent bits of one chain in every load and expect")
    table.add_argument("table")
    table.add_argument("out")
    table.add_argument("--chain", type=int, default=3)
    table.add_argument("--position", type=int, default=5)
    table.set_defaults(run=swap_table)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
