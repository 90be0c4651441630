#!/usr/bin/env python3
"""Writes the STIL (IEEE 1450) file of a pattern table."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from netlist import InputError, read_verilog
from model import read_chains, read_tester


def read_table(path):
    table = {"chains": [], "patterns": []}
    current = None
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if key in ("table", "product"):
            continue
        if key == "setup":
            table["setup"] = words[1:]
            continue
        if key == "chains":
            table["count"] = int(words[1])
        elif key == "chain":
            table["chains"].append((int(words[1]), int(words[2]), words[3], words[4]))
        elif key == "pattern":
            current = {"index": int(words[1]), "kind": words[2], "load": {}, "expect": {}, "event": None}
            table["patterns"].append(current)
        elif key in ("load", "expect"):
            current[key][int(words[1])] = words[2]
        elif key == "capture":
            current["event"] = ("capture", int(words[1]))
        elif key == "reset":
            current["event"] = ("reset", words[1])
        elif key == "end":
            break
        else:
            raise InputError("%s:%d: unread line" % (path, number))
    return table


def _quote(name):
    return '"%s"' % name


def port_widths(netlists, top):
    modules = read_verilog(netlists)
    if top not in modules:
        raise InputError("top module %s not found" % top)
    module = modules[top]
    return {name: module.widths.get(name) for name in module.ports}, module.directions


def write(table_path, chains_path, tester_path, out_path, widths, directions):
    table = read_table(table_path)
    chains = read_chains(chains_path)
    tester = read_tester(tester_path)
    lengths = {chain["index"]: chain["length"] for chain in chains}
    for index, length, scan_in, scan_out in table["chains"]:
        if lengths.get(index) != length:
            raise InputError("chain %d: the table and the chain file disagree on its length" % index)
    longest = max(lengths.values())
    count = len(chains)
    scan_ins = ["%s[%d]" % (tester["scan_in"], index) for index in range(count)]
    scan_outs = ["%s[%d]" % (tester["scan_out"], index) for index in range(count)]
    clock = tester["clock"][0]
    enable, enable_value = tester["scan_enable"]
    resets = tester["reset"]
    constants = tester["constant"]

    def bits(name):
        if name not in widths:
            raise InputError("the tester model names %s, which is not a port of the top" % name)
        width = widths[name]
        if not width:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, i) for i in range(high, low + step, step)]

    unknown_inputs = [bit for port in tester["xinput"] for bit in bits(port)]
    outputs = []
    for name in widths:
        if directions[name] == "output" and name != tester["scan_out"]:
            outputs.extend(bits(name))
    held = list(constants)
    driven = [clock, enable] + list(resets) + held + unknown_inputs + scan_ins

    lines = []
    emit = lines.append
    emit("STIL 1.0;")
    emit("")
    emit("Header {")
    emit('  Title "%s stuck-at scan patterns";' % tester["product"])
    emit('  Source "atpg/generate.py, from %s";' % os.path.basename(table_path))
    emit("  Ann {* scan strings are applied and compared leftmost first; each Call carries %d characters per"
         " scan signal, and a chain shorter than that gets its padding first on scan-in (shifted through and"
         " out of the chain) and last on scan-out (X) *}" % longest)
    emit("}")
    emit("")
    emit("Signals {")
    for name in driven:
        if name in scan_ins:
            emit('  %s In { ScanIn; }' % _quote(name))
        else:
            emit('  %s In;' % _quote(name))
    for name in scan_outs:
        emit('  %s Out { ScanOut; }' % _quote(name))
    for name in outputs:
        emit('  %s Out;' % _quote(name))
    emit("}")
    emit("")
    emit("SignalGroups {")
    emit('  "scan_inputs" = \'%s\';' % "+".join(_quote(n) for n in scan_ins))
    emit('  "scan_outputs" = \'%s\';' % "+".join(_quote(n) for n in scan_outs))
    emit('  "held_inputs" = \'%s\';' % "+".join(_quote(n) for n in held))
    emit('  "unknown_inputs" = \'%s\';' % "+".join(_quote(n) for n in unknown_inputs))
    emit('  "control_inputs" = \'%s\';' % "+".join(_quote(n) for n in [enable] + list(resets)))
    emit('  "other_outputs" = \'%s\';' % "+".join(_quote(n) for n in outputs))
    emit("}")
    emit("")
    emit("ScanStructures {")
    for chain in chains:
        emit('  ScanChain "chain%d" {' % chain["index"])
        emit("    ScanLength %d;" % chain["length"])
        emit("    ScanIn %s;" % _quote(chain["scan_in"]))
        emit("    ScanOut %s;" % _quote(chain["scan_out"]))
        emit("    ScanInversion 0;")
        emit("    ScanCells")
        for kind, name in chain["cells"]:
            if kind == "flop":
                emit("      %s" % _quote(name))
        emit("    ;")
        emit('    ScanMasterClock %s;' % _quote(clock))
        emit("  }")
    emit("}")
    emit("")
    shift_period = tester.get("shift_period_ns", 40.0)
    capture_period = tester.get("capture_period_ns", 8.5)

    def ns(value):
        return ("%.3f" % value).rstrip("0").rstrip(".") + "ns"

    emit("Timing {")
    # The shift clock rises 0.55 of a period into the cycle, so that the inputs, which change at
    # its start, change 0.45 of a period after the last edge: the budget of the scan constraints.
    for name, period, rise, fall, strobe in (("shift", shift_period, shift_period * 0.55, shift_period * 0.8, shift_period * 3 / 8),
                                             ("capture", capture_period, 0.0, capture_period / 2, None)):
        emit('  WaveformTable "%s" {' % name)
        emit("    Period '%s';" % ns(period))
        emit("    Waveforms {")
        if rise > 0:
            emit("      \"%s\" { 0P { '0ns' D; '%s' D/U; '%s' D; } }" % (clock, ns(rise), ns(fall)))
        else:
            emit("      \"%s\" { 0P { '0ns' D/U; '%s' D; } }" % (clock, ns(fall)))
        for group in ("scan_inputs", "held_inputs", "control_inputs"):
            emit("      \"%s\" { 01 { '0ns' D/U; } }" % group)
        emit("      \"unknown_inputs\" { N { '0ns' N; } }")
        if strobe is not None:
            emit("      \"scan_outputs\" { LHX { '0ns' X; '%s' L/H/X; } }" % ns(strobe))
        else:
            emit("      \"scan_outputs\" { X { '0ns' X; } }")
        emit("      \"other_outputs\" { X { '0ns' X; } }")
        emit("    }")
        emit("  }")
    emit("}")
    emit("")
    emit('PatternBurst "stuck_at_burst" { PatList { "stuck_at"; } }')
    emit('PatternExec { PatternBurst "stuck_at_burst"; }')
    emit("")

    zeros = "0" * count
    xs = "X" * count
    held_values = "".join(str(constants[name]) for name in held)
    resets_inactive = "".join(str(1 - resets[name]) for name in resets)

    # Every procedure states every input first, since a procedure does not inherit the states
    # of the pattern that calls it
    def condition(table_name):
        emit('    W "%s";' % table_name)
        emit('    C { "%s"=0; "held_inputs"=%s; "control_inputs"=%d%s; "unknown_inputs"=%s; "scan_inputs"=%s; '
             '"scan_outputs"=%s; "other_outputs"=%s; }'
             % (clock, held_values, 1 - enable_value, resets_inactive, "N" * len(unknown_inputs), zeros, xs,
                "X" * len(outputs)))

    emit("Procedures {")
    emit('  "load_unload" {')
    condition("shift")
    emit('    V { "%s"=0; "%s"=%d; "scan_outputs"=%s; }' % (clock, enable, enable_value, xs))
    shift = " ".join('%s=#;' % _quote(n) for n in scan_ins + scan_outs)
    emit('    Shift { V { "%s"=P; %s } }' % (clock, shift))
    emit('    V { "%s"=0; "%s"=%d; "scan_inputs"=%s; "scan_outputs"=%s; }' % (clock, enable, 1 - enable_value, zeros, xs))
    emit("  }")
    emit('  "capture" {')
    condition("capture")
    emit('    V { "%s"=P; "%s"=%d; "scan_inputs"=%s; "scan_outputs"=%s; }' % (clock, enable, 1 - enable_value, zeros, xs))
    emit("  }")
    for port, active in resets.items():
        emit('  "reset_%s" {' % port)
        condition("shift")
        emit('    V { "%s"=0; "%s"=%d; "%s"=%d; "scan_inputs"=%s; "scan_outputs"=%s; }'
             % (clock, enable, 1 - enable_value, port, active, zeros, xs))
        emit('    V { "%s"=%d; }' % (port, 1 - active))
        emit("  }")
    emit("}")
    emit("")
    emit("MacroDefs {")
    emit('  "test_setup" {')
    emit('    W "shift";')
    setup = table.get("setup", [])
    if setup[:1] != ["reset"] or sorted(setup[1:]) != sorted(resets):
        raise InputError("the table's setup line must pulse every reset of the tester model")
    resets_active = "".join(str(resets[name]) for name in resets)
    emit('    V { "%s"=0; "held_inputs"=%s; "control_inputs"=%d%s; "unknown_inputs"=%s; "scan_inputs"=%s; '
         '"scan_outputs"=%s; "other_outputs"=%s; }'
         % (clock, held_values, 1 - enable_value, resets_active, "N" * len(unknown_inputs), zeros, xs, "X" * len(outputs)))
    emit('    V { "control_inputs"=%d%s; }' % (1 - enable_value, resets_inactive))
    emit("  }")
    emit("}")
    emit("")

    def scan_in_string(chain, bits_text):
        length = lengths[chain]
        if len(bits_text) != length:
            raise InputError("load of chain %d has %d bits, the chain %d" % (chain, len(bits_text), length))
        return "0" * (longest - length) + bits_text[::-1]

    def scan_out_string(chain, bits_text):
        length = lengths[chain]
        if bits_text is None:
            return "X" * longest
        if len(bits_text) != length:
            raise InputError("expect of chain %d has %d bits, the chain %d" % (chain, len(bits_text), length))
        return bits_text[::-1].replace("0", "L").replace("1", "H") + "X" * (longest - length)

    def call(load, expect, label):
        parts = []
        for chain in range(count):
            parts.append('%s=%s;' % (_quote(scan_ins[chain]), scan_in_string(chain, load[chain]) if load else "0" * longest))
        for chain in range(count):
            parts.append('%s=%s;' % (_quote(scan_outs[chain]), scan_out_string(chain, expect[chain] if expect else None)))
        emit('  "%s": Call "load_unload" {' % label)
        for part in parts:
            emit("    " + part)
        emit("  }")

    emit('Pattern "stuck_at" {')
    emit('  W "shift";')
    emit('  "setup": Macro "test_setup";')
    previous = None
    for pattern in table["patterns"]:
        if len(pattern["load"]) != count or len(pattern["expect"]) != count:
            raise InputError("pattern %d does not give every chain" % pattern["index"])
        call(pattern["load"], previous["expect"] if previous else None, "pattern %d %s" % (pattern["index"], pattern["kind"]))
        event = pattern["event"]
        if event and event[0] == "capture":
            for _ in range(event[1]):
                emit('  Call "capture";')
        elif event and event[0] == "reset":
            if event[1] not in resets:
                raise InputError("pattern %d resets %s, which the tester model does not give" % (pattern["index"], event[1]))
            emit('  Call "reset_%s";' % event[1])
        elif pattern["kind"] != "chain":
            raise InputError("pattern %d has no event" % pattern["index"])
        previous = pattern
    call(None, previous["expect"], "unload")
    emit("}")
    with open(out_path, "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--tester", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        widths, directions = port_widths(args.netlist, args.top)
        write(args.table, args.chains, args.tester, args.out, widths, directions)
    except (InputError, OSError, ValueError, KeyError) as error:
        sys.exit("write_stil: %s" % error)


if __name__ == "__main__":
    main()
